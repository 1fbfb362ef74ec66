module clapboard_slot_state (
    input  logic            clk,
    input  logic            reset,

    input  logic [3:0]      lane_block,
    input  logic [3:0]      lane_barrier,
    input  logic [3:0][3:0] lane_slot,
    input  logic [3:0][8:0] lane_tag,

    input  logic [8:0]      retire_pointer,
    input  logic [2:0]      retire_count,

    output logic [3:0]      barrier_valid,
    output logic [3:0][8:0] barrier_tag
);

    logic [15:0]      slot_youngest_valid;
    logic [15:0][8:0] slot_youngest_tag;
    logic [15:0]      slot_barrier_valid;
    logic [15:0][8:0] slot_barrier_tag;

    // tags that retire at this edge, as masks over the pointer's quad and the next one
    logic [5:0] retire_quad;
    logic [5:0] next_quad;
    logic [3:0] retire_first;
    logic [3:0] retire_second;

    assign retire_quad = retire_pointer[7:2];
    assign next_quad = retire_pointer[7:2] + 6'd1;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            retire_first[i] = (3'(i) >= 3'(retire_pointer[1:0])) && (3'(i) - 3'(retire_pointer[1:0]) < retire_count);
            retire_second[i] = 3'(i) + 3'd4 - 3'(retire_pointer[1:0]) < retire_count;
        end
    end

    function automatic logic retiring(
        input logic [7:0] tag,
        input logic [5:0] first_quad,
        input logic [5:0] second_quad,
        input logic [3:0] first,
        input logic [3:0] second
    );
        retiring = ((tag[7:2] == first_quad) && first[tag[1:0]]) || ((tag[7:2] == second_quad) && second[tag[1:0]]);
    endfunction

    logic [15:0] youngest_kept;
    logic [15:0] barrier_kept;

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            youngest_kept[s] = slot_youngest_valid[s] & ~retiring(slot_youngest_tag[s][7:0], retire_quad, next_quad, retire_first, retire_second);
            barrier_kept[s] = slot_barrier_valid[s] & ~retiring(slot_barrier_tag[s][7:0], retire_quad, next_quad, retire_first, retire_second);
        end
    end

    // a barrier lane reads the youngest tag of its slot and a block lane reads the barrier tag.
    // a block takes the barrier valid bit before this edge's retire clear, which the pending test covers.
    logic [3:0]      read_valid;
    logic [3:0][8:0] read_tag;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (lane_barrier[k]) begin
                read_valid[k] = youngest_kept[lane_slot[k]];
                read_tag[k] = slot_youngest_tag[lane_slot[k]];
            end else begin
                read_valid[k] = slot_barrier_valid[lane_slot[k]];
                read_tag[k] = slot_barrier_tag[lane_slot[k]];
            end
        end
    end

    // forwarding from older lanes of the group
    logic [3:0]      before_valid;
    logic [3:0][8:0] before_tag;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            before_valid[k] = read_valid[k];
            before_tag[k] = read_tag[k];
            barrier_valid[k] = read_valid[k];
            barrier_tag[k] = read_tag[k];
            for (int j = 0; j < k; j++) begin
                if (lane_block[j] && lane_slot[j] == lane_slot[k]) begin
                    before_valid[k] = 1'b1;
                    before_tag[k] = lane_tag[j];
                end
                if (lane_barrier[j] && lane_slot[j] == lane_slot[k]) begin
                    barrier_valid[k] = before_valid[j];
                    barrier_tag[k] = before_tag[j];
                end
            end
        end
    end

    // slot updates, the last lane of the group for a slot wins
    logic [15:0]      youngest_valid_next;
    logic [15:0][8:0] youngest_tag_next;
    logic [15:0]      barrier_valid_next;
    logic [15:0][8:0] barrier_tag_next;

    for (genvar s = 0; s < 16; s++) begin : g_slot
        logic [3:0] block_hit;
        logic [3:0] barrier_hit;
        logic [3:0] block_last;
        logic [3:0] barrier_last;
        logic [8:0] block_tag;
        logic [8:0] copy_tag;
        logic       copy_valid;

        for (genvar k = 0; k < 4; k++) begin : g_lane
            assign block_hit[k] = lane_block[k] & (lane_slot[k] == 4'(s));
            assign barrier_hit[k] = lane_barrier[k] & (lane_slot[k] == 4'(s));
        end

        for (genvar k = 0; k < 4; k++) begin : g_last
            assign block_last[k] = block_hit[k] & ((block_hit >> (k + 1)) == 4'd0);
            assign barrier_last[k] = barrier_hit[k] & ((barrier_hit >> (k + 1)) == 4'd0);
        end

        always_comb begin
            block_tag = 9'd0;
            copy_tag = 9'd0;
            copy_valid = 1'b0;
            for (int k = 0; k < 4; k++) begin
                block_tag = block_tag | (lane_tag[k] & {9{block_last[k]}});
                copy_tag = copy_tag | (before_tag[k] & {9{barrier_last[k]}});
                copy_valid = copy_valid | (before_valid[k] & barrier_last[k]);
            end
        end

        assign youngest_valid_next[s] = (block_hit != 4'd0) | youngest_kept[s];
        assign youngest_tag_next[s] = (block_hit != 4'd0) ? block_tag : slot_youngest_tag[s];
        assign barrier_valid_next[s] = (barrier_hit != 4'd0) ? copy_valid : barrier_kept[s];
        assign barrier_tag_next[s] = (barrier_hit != 4'd0) ? copy_tag : slot_barrier_tag[s];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_youngest_valid <= 16'd0;
            slot_barrier_valid <= 16'd0;
        end else begin
            slot_youngest_valid <= youngest_valid_next;
            slot_barrier_valid <= barrier_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        slot_youngest_tag <= youngest_tag_next;
        slot_barrier_tag <= barrier_tag_next;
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

    // a valid slot tag has not retired
    for (genvar s = 0; s < 16; s++) begin : g_check
        logic [8:0] youngest_age;
        logic [8:0] barrier_age;

        assign youngest_age = slot_youngest_tag[s] - retire_pointer;
        assign barrier_age = slot_barrier_tag[s] - retire_pointer;

        youngest_live: assert property (@(posedge clk) disable iff (reset || !checks_on) !slot_youngest_valid[s] || youngest_age < 9'd256);
        barrier_live: assert property (@(posedge clk) disable iff (reset || !checks_on) !slot_barrier_valid[s] || barrier_age < 9'd256);
    end

endmodule
