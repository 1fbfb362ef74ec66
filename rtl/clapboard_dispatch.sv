module clapboard_dispatch #(
    parameter int WAIT_DEPTH = 48
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,

    input  logic [3:0]       d_valid,
    input  logic [3:0][8:0]  d_tag,
    input  logic [3:0][23:0] d_thread_group,
    input  logic [3:0][15:0] d_coverage,
    input  logic [3:0]       d_wait,
    input  logic [3:0][8:0]  d_wait_tag,
    input  logic [8:0]       retire_pointer,

    output logic [3:0]       dsp_valid,
    output logic [191:0]     dsp_data,
    input  logic [3:0]       dsp_ready,

    output logic [3:0]       dispatched_valid,
    output logic [3:0][7:0]  dispatched_tag,
    output logic [2:0]       pool_return,
    output logic [3:0]       reserve_request,
    input  logic [3:0]       reserve_made
);

    // hazard-free stage d block of each group
    logic [3:0][3:0]  group_lane;
    logic [3:0]       direct;
    logic [3:0][47:0] direct_data;

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            direct[g] = 1'b0;
            direct_data[g] = '0;
            for (int k = 0; k < 4; k++) begin
                group_lane[g][k] = d_valid[k] & (d_tag[k][1:0] == 2'(g));
                direct[g] = direct[g] | (group_lane[g][k] & ~d_wait[k]);
                direct_data[g] = direct_data[g] | ({d_coverage[k], d_thread_group[k], d_tag[k][7:0]} & {48{group_lane[g][k]}});
            end
        end
    end

    // output register loads
    logic [3:0]       load;
    logic [3:0]       from_stage;
    logic [3:0]       from_pool;
    logic [3:0]       group_ready;
    logic [3:0][7:0]  pool_tag;
    logic [3:0][23:0] pool_thread_group;
    logic [3:0][15:0] pool_coverage;

    assign load = ~dsp_valid | dsp_ready;
    assign from_stage = load & direct;
    assign from_pool = load & ~direct & group_ready;

    clapboard_wait_pool #(
        .WAIT_DEPTH (WAIT_DEPTH)
    ) u_wait_pool (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .retire_pointer      (retire_pointer),
        .lane_valid          (d_valid),
        .lane_tag            (d_tag),
        .lane_thread_group   (d_thread_group),
        .lane_coverage       (d_coverage),
        .lane_wait           (d_wait),
        .lane_wait_tag       (d_wait_tag),
        .group_ready         (group_ready),
        .oldest_tag          (pool_tag),
        .oldest_thread_group (pool_thread_group),
        .oldest_coverage     (pool_coverage),
        .group_blocked       (~load),
        .group_leave         (from_pool)
    );

    // output registers
    always_ff @(posedge clk) begin
        for (int g = 0; g < 4; g++) begin
            if (reset) begin
                dsp_valid[g] <= 1'b0;
            end else if (load[g]) begin
                dsp_valid[g] <= direct[g] | group_ready[g];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 4; g++) begin
            if (from_stage[g]) begin
                dsp_data[48*g +: 48] <= direct_data[g];
            end else if (from_pool[g]) begin
                dsp_data[48*g +: 48] <= {pool_coverage[g], pool_thread_group[g], pool_tag[g]};
            end
        end
    end

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            dispatched_valid[g] = dsp_valid[g] & dsp_ready[g];
            dispatched_tag[g] = dsp_data[48*g +: 8];
        end
    end

    // pool credit, one cycle after the load
    logic [2:0] load_count;

    always_comb begin
        load_count = '0;
        for (int g = 0; g < 4; g++) begin
            load_count = load_count + 3'(from_stage[g] | from_pool[g]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pool_return <= '0;
        end else begin
            pool_return <= load_count;
        end
    end

    // refusal counts
    logic [3:0][3:0] refusal_count;
    logic [3:0][3:0] refusal_next;

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            if (from_pool[g] || reserve_made[g]) begin
                refusal_next[g] = '0;
            end else if (from_stage[g] && group_ready[g] && refusal_count[g] != 4'd8) begin
                refusal_next[g] = refusal_count[g] + 4'd1;
            end else begin
                refusal_next[g] = refusal_count[g];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            refusal_count <= '0;
            reserve_request <= '0;
        end else begin
            refusal_count <= refusal_next;
            for (int g = 0; g < 4; g++) begin
                reserve_request[g] <= refusal_next[g] == 4'd8;
            end
        end
    end

    // checks, which start after the first reset
    logic checks_on;

    initial begin
        checks_on = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            checks_on <= 1'b1;
        end
    end

    // invariants
    for (genvar g = 0; g < 4; g++) begin : gen_group_check
        one_stage_block_per_group: assert property (@(posedge clk) disable iff (reset || !checks_on)
            (group_lane[g] & (group_lane[g] - 1'b1)) == '0);
        output_lane_matches_group: assert property (@(posedge clk) disable iff (reset || !checks_on)
            !dsp_valid[g] || dsp_data[48*g +: 2] == 2'(g));
        refusal_count_in_range: assert property (@(posedge clk) disable iff (reset || !checks_on)
            refusal_count[g] <= 4'd8);
    end

endmodule
