module clapboard #(
    parameter int WAIT_DEPTH = 48
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [3:0]   req_valid,
    input  logic [287:0] req_data,
    output logic [3:0]   req_ready,

    output logic [3:0]   dsp_valid,
    output logic [191:0] dsp_data,
    input  logic [3:0]   dsp_ready,

    input  logic [3:0]   cpl_valid,
    input  logic [31:0]  cpl_tag,

    output logic [3:0]   rel_valid,
    output logic [127:0] rel_data,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    logic reset;

    // i1 to i2
    logic [3:0]       i2_valid;
    logic [3:0][8:0]  i2_tag;
    logic [3:0][3:0]  i2_slot;
    logic [3:0][5:0]  i2_block;
    logic [3:0][15:0] i2_coverage;
    logic [3:0][23:0] i2_thread_group;
    logic [3:0][5:0]  i2_read_planes;
    logic [3:0][5:0]  i2_write_planes;
    logic [3:0]       i2_barrier_valid;
    logic [3:0][8:0]  i2_barrier_tag;

    // s to d
    logic [3:0]       d_valid;
    logic [3:0][8:0]  d_tag;
    logic [3:0][23:0] d_thread_group;
    logic [3:0][15:0] d_coverage;
    logic [3:0]       d_wait;
    logic [3:0][8:0]  d_wait_tag;

    // retire state
    logic [8:0]       retire_pointer;
    logic [2:0]       retire_count;
    logic [3:0]       clear_valid;
    logic [3:0][7:0]  clear_tag;
    logic [3:0][3:0]  clear_slot;
    logic [3:0][5:0]  clear_block;

    // dispatch feedback
    logic [3:0]       dispatched_valid;
    logic [3:0][7:0]  dispatched_tag;
    logic [2:0]       pool_return;
    logic [3:0]       reserve_request;
    logic [3:0]       reserve_made;

    clapboard_reset u_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    clapboard_ingress #(
        .WAIT_DEPTH (WAIT_DEPTH)
    ) u_ingress (
        .clk              (clk),
        .reset            (reset),
        .rst_n            (rst_n),
        .req_valid        (req_valid),
        .req_data         (req_data),
        .req_ready        (req_ready),
        .tag_return       (retire_count),
        .pool_return      (pool_return),
        .reserve_request  (reserve_request),
        .reserve_made     (reserve_made),
        .retire_pointer   (retire_pointer),
        .retire_count     (retire_count),
        .i2_valid         (i2_valid),
        .i2_tag           (i2_tag),
        .i2_slot          (i2_slot),
        .i2_block         (i2_block),
        .i2_coverage      (i2_coverage),
        .i2_thread_group  (i2_thread_group),
        .i2_read_planes   (i2_read_planes),
        .i2_write_planes  (i2_write_planes),
        .i2_barrier_valid (i2_barrier_valid),
        .i2_barrier_tag   (i2_barrier_tag)
    );

    clapboard_scoreboard u_scoreboard (
        .clk              (clk),
        .reset            (reset),
        .i2_valid         (i2_valid),
        .i2_tag           (i2_tag),
        .i2_slot          (i2_slot),
        .i2_block         (i2_block),
        .i2_coverage      (i2_coverage),
        .i2_thread_group  (i2_thread_group),
        .i2_read_planes   (i2_read_planes),
        .i2_write_planes  (i2_write_planes),
        .i2_barrier_valid (i2_barrier_valid),
        .i2_barrier_tag   (i2_barrier_tag),
        .retire_pointer   (retire_pointer),
        .clear_valid      (clear_valid),
        .clear_tag        (clear_tag),
        .clear_slot       (clear_slot),
        .clear_block      (clear_block),
        .d_valid          (d_valid),
        .d_tag            (d_tag),
        .d_thread_group   (d_thread_group),
        .d_coverage       (d_coverage),
        .d_wait           (d_wait),
        .d_wait_tag       (d_wait_tag)
    );

    clapboard_dispatch #(
        .WAIT_DEPTH (WAIT_DEPTH)
    ) u_dispatch (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .d_valid          (d_valid),
        .d_tag            (d_tag),
        .d_thread_group   (d_thread_group),
        .d_coverage       (d_coverage),
        .d_wait           (d_wait),
        .d_wait_tag       (d_wait_tag),
        .retire_pointer   (retire_pointer),
        .dsp_valid        (dsp_valid),
        .dsp_data         (dsp_data),
        .dsp_ready        (dsp_ready),
        .dispatched_valid (dispatched_valid),
        .dispatched_tag   (dispatched_tag),
        .pool_return      (pool_return),
        .reserve_request  (reserve_request),
        .reserve_made     (reserve_made)
    );

    clapboard_retire u_retire (
        .clk              (clk),
        .reset            (reset),
        .cpl_valid        (cpl_valid),
        .cpl_tag          (cpl_tag),
        .i2_valid         (i2_valid),
        .i2_tag           (i2_tag),
        .i2_slot          (i2_slot),
        .i2_block         (i2_block),
        .i2_coverage      (i2_coverage),
        .i2_write_planes  (i2_write_planes),
        .dispatched_valid (dispatched_valid),
        .dispatched_tag   (dispatched_tag),
        .rel_valid        (rel_valid),
        .rel_data         (rel_data),
        .retire_pointer   (retire_pointer),
        .retire_count     (retire_count),
        .clear_valid      (clear_valid),
        .clear_tag        (clear_tag),
        .clear_slot       (clear_slot),
        .clear_block      (clear_block)
    );

    // scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
