module clapboard_ingress #(
    parameter int WAIT_DEPTH = 48
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             rst_n,

    input  logic [3:0]       req_valid,
    input  logic [287:0]     req_data,
    output logic [3:0]       req_ready,

    input  logic [2:0]       tag_return,
    input  logic [2:0]       pool_return,
    input  logic [3:0]       reserve_request,
    output logic [3:0]       reserve_made,
    input  logic [8:0]       retire_pointer,
    input  logic [2:0]       retire_count,

    output logic [3:0]       i2_valid,
    output logic [3:0][8:0]  i2_tag,
    output logic [3:0][3:0]  i2_slot,
    output logic [3:0][5:0]  i2_block,
    output logic [3:0][15:0] i2_coverage,
    output logic [3:0][23:0] i2_thread_group,
    output logic [3:0][5:0]  i2_read_planes,
    output logic [3:0][5:0]  i2_write_planes,
    output logic [3:0]       i2_barrier_valid,
    output logic [3:0][8:0]  i2_barrier_tag
);

    localparam int POOL_WIDTH = $clog2(WAIT_DEPTH + 1);

    logic ready;

    assign req_ready = {4{ready}};

    // incoming beat
    // a lane is kept in 64 bits: the slot of a flush or barrier moves to bits 5:2 and the
    // plane-enable mask to bits 11:6, where a block keeps its slot and block index.
    logic [3:0]       accepted;
    logic [3:0][63:0] incoming;
    logic [3:0]       incoming_block;
    logic [2:0]       incoming_blocks;

    assign accepted = req_valid & {4{ready}};

    for (genvar k = 0; k < 4; k++) begin : g_incoming
        logic [71:0] packet;

        assign packet = req_data[72*k +: 72];
        assign incoming[k][63:12] = packet[63:12];
        assign incoming[k][11:2] = (packet[1:0] == 2'd0) ? packet[11:2] : {packet[71:66], packet[67:64]};
        assign incoming[k][1:0] = packet[1:0];
        assign incoming_block[k] = accepted[k] & (packet[1:0] == 2'd0);
    end

    assign incoming_blocks = 3'(incoming_block[0]) + 3'(incoming_block[1]) + 3'(incoming_block[2]) + 3'(incoming_block[3]);

    // tag and pool credits
    logic [8:0]            tag_credit;
    logic [9:0]            tag_total;
    logic                  tag_room;
    logic [POOL_WIDTH-1:0] pool_credit;
    logic [POOL_WIDTH:0]   pool_total;
    logic                  pool_room;

    assign tag_total = 10'(tag_credit) + 10'(tag_return);
    assign pool_total = (POOL_WIDTH + 1)'(pool_credit) + (POOL_WIDTH + 1)'(pool_return);

    // the room tests are made for every possible beat size ahead of the late request lanes.
    always_comb begin
        tag_room = 1'b0;
        pool_room = 1'b0;
        for (int n = 0; n <= 4; n++) begin
            if (incoming_blocks == 3'(n)) begin
                tag_room = tag_total >= 10'(n + 4);
                pool_room = pool_total >= (POOL_WIDTH + 1)'(n + 4);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tag_credit <= 9'd256;
            pool_credit <= POOL_WIDTH'(WAIT_DEPTH);
        end else begin
            tag_credit <= 9'(tag_total - 10'(incoming_blocks));
            pool_credit <= POOL_WIDTH'(pool_total - (POOL_WIDTH + 1)'(incoming_blocks));
        end
    end

    // request register and skid buffer
    logic [3:0]       pending;
    logic [3:0][63:0] request;
    logic [3:0]       skid_valid;
    logic [3:0][63:0] skid;

    // decode
    logic [3:0]       lane_block;
    logic [3:0]       lane_enable;
    logic [3:0]       lane_barrier;
    logic [3:0][3:0]  lane_slot;
    logic [3:0][5:0]  block_index;
    logic [3:0][1:0]  lane_bank;
    logic [3:0][5:0]  lane_word;

    for (genvar k = 0; k < 4; k++) begin : g_decode
        assign lane_block[k] = pending[k] & (request[k][1:0] == 2'd0);
        assign lane_enable[k] = pending[k] & (request[k][1:0] == 2'd1);
        assign lane_barrier[k] = pending[k] & request[k][1];
        assign lane_slot[k] = request[k][5:2];
        assign block_index[k] = request[k][11:6];
        assign lane_bank[k] = {request[k][10], request[k][7]};
        assign lane_word[k] = {request[k][5:2], request[k][11], request[k][8]};
    end

    // tags in lane order
    logic [8:0]      allocation;
    logic [3:0][1:0] older_blocks;
    logic [3:0][8:0] lane_tag;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            older_blocks[k] = 2'd0;
            for (int j = 0; j < k; j++) begin
                older_blocks[k] = older_blocks[k] + 2'(lane_block[j]);
            end
            lane_tag[k] = allocation + 9'(older_blocks[k]);
        end
    end

    // dispatch reservation
    logic reserved_last;
    logic reservation;

    assign reservation = (|reserve_request) & ~reserved_last;
    assign reserve_made = reservation ? reserve_request : 4'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            reserved_last <= 1'b0;
        end else begin
            reserved_last <= reservation;
        end
    end

    // issue group
    logic [3:0] conflict;
    logic [3:0] stop;
    logic [3:0] issue;
    logic       cut;
    logic       drained;

    always_comb begin
        cut = 1'b0;
        for (int k = 0; k < 4; k++) begin
            conflict[k] = 1'b0;
            for (int j = 0; j < k; j++) begin
                if (lane_block[j] && lane_bank[j] == lane_bank[k] && lane_word[j] != lane_word[k]) begin
                    conflict[k] = 1'b1;
                end
            end
            stop[k] = lane_block[k] & (conflict[k] | reserve_made[lane_tag[k][1:0]]);
            cut = cut | stop[k];
            issue[k] = pending[k] & ~cut;
        end
    end

    assign drained = (pending & ~issue) == 4'd0;

    // plane enables in lane order
    logic [5:0]      plane_enable;
    logic [5:0]      plane_enable_next;
    logic [3:0][5:0] lane_plane_enable;

    always_comb begin
        plane_enable_next = plane_enable;
        for (int k = 0; k < 4; k++) begin
            lane_plane_enable[k] = plane_enable_next;
            if (lane_enable[k] && issue[k]) begin
                plane_enable_next = request[k][11:6];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            plane_enable <= 6'h3f;
        end else begin
            plane_enable <= plane_enable_next;
        end
    end

    // slot youngest and barrier tags
    logic [3:0]      barrier_valid;
    logic [3:0][8:0] barrier_tag;

    clapboard_slot_state u_slot_state (
        .clk            (clk),
        .reset          (reset),
        .lane_block     (lane_block & issue),
        .lane_barrier   (lane_barrier & issue),
        .lane_slot      (lane_slot),
        .lane_tag       (lane_tag),
        .retire_pointer (retire_pointer),
        .retire_count   (retire_count),
        .barrier_valid  (barrier_valid),
        .barrier_tag    (barrier_tag)
    );

    // register and skid updates
    logic [2:0] issued_blocks;
    logic       skid_empty_next;

    assign issued_blocks = 3'(lane_block[0] & issue[0]) + 3'(lane_block[1] & issue[1]) + 3'(lane_block[2] & issue[2]) + 3'(lane_block[3] & issue[3]);
    assign skid_empty_next = drained | ((skid_valid == 4'd0) & (accepted == 4'd0));

    always_ff @(posedge clk) begin
        if (reset) begin
            allocation <= 9'd0;
            pending <= 4'd0;
            skid_valid <= 4'd0;
        end else begin
            allocation <= allocation + 9'(issued_blocks);
            if (drained) begin
                if (skid_valid != 4'd0) begin
                    pending <= skid_valid;
                    skid_valid <= 4'd0;
                end else begin
                    pending <= accepted;
                end
            end else begin
                pending <= pending & ~issue;
                if (accepted != 4'd0) begin
                    skid_valid <= accepted;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (drained) begin
            if (skid_valid != 4'd0) begin
                request <= skid;
            end else begin
                request <= incoming;
            end
        end
        if (skid_valid == 4'd0) begin
            skid <= incoming;
        end
    end

    // req_ready is loaded straight from rst_n, one stage ahead of the reset register
    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= rst_n;
        end else begin
            ready <= rst_n & skid_empty_next & tag_room & pool_room;
        end
    end

    // i1 to i2
    always_ff @(posedge clk) begin
        if (reset) begin
            i2_valid <= 4'd0;
        end else begin
            i2_valid <= lane_block & issue;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            i2_tag[k] <= lane_tag[k];
            i2_slot[k] <= lane_slot[k];
            i2_block[k] <= block_index[k];
            i2_coverage[k] <= request[k][27:12];
            i2_thread_group[k] <= request[k][51:28];
            i2_read_planes[k] <= request[k][57:52] & lane_plane_enable[k];
            i2_write_planes[k] <= request[k][63:58] & lane_plane_enable[k];
            i2_barrier_valid[k] <= barrier_valid[k];
            i2_barrier_tag[k] <= barrier_tag[k];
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

    logic [8:0] tags_live;
    logic [2:0] request_blocks;
    logic [2:0] skid_blocks;

    assign tags_live = allocation - retire_pointer;

    always_comb begin
        request_blocks = 3'd0;
        skid_blocks = 3'd0;
        for (int k = 0; k < 4; k++) begin
            request_blocks = request_blocks + 3'(lane_block[k]);
            skid_blocks = skid_blocks + 3'(skid_valid[k] & (skid[k][1:0] == 2'd0));
        end
    end

    // every accepted block that has not retired holds one tag credit, so i1 never runs out of tags
    tag_credit_balance: assert property (@(posedge clk) disable iff (reset || !checks_on)
        10'(tag_credit) + 10'(tags_live) + 10'(request_blocks) + 10'(skid_blocks) == 10'd256);

    pool_credit_limit: assert property (@(posedge clk) disable iff (reset || !checks_on)
        (pool_credit <= POOL_WIDTH'(WAIT_DEPTH)) && (pool_total >= (POOL_WIDTH + 1)'(incoming_blocks)));

    skid_never_overrun: assert property (@(posedge clk) disable iff (reset || !checks_on)
        !((accepted != 4'd0) && (skid_valid != 4'd0)));

endmodule
