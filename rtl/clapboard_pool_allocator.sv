module clapboard_pool_allocator #(
    parameter int DEPTH = 64
) (
    input  logic [DEPTH-1:0]      free,
    output logic [3:0][DEPTH-1:0] pick
);

    localparam int STAGES = $clog2(DEPTH);
    localparam int SIZE = 1 << STAGES;

    // saturating prefix counts (at least one, at least two), Sklansky tree
    function automatic logic [1:0][SIZE-1:0] prefix_counts(input logic [SIZE-1:0] bits);
        logic [SIZE-1:0] one;
        logic [SIZE-1:0] two;
        logic [SIZE-1:0] one_next;
        logic [SIZE-1:0] two_next;
        logic [STAGES-1:0] low;
        one = bits;
        two = '0;
        for (int s = 0; s < STAGES; s++) begin
            one_next = one;
            two_next = two;
            for (int e = 0; e < SIZE; e++) begin
                if (((e >> s) & 1) == 1) begin
                    low = STAGES'(((e >> (s + 1)) << (s + 1)) + (1 << s) - 1);
                    one_next[e] = one[e] | one[low];
                    two_next[e] = two[e] | two[low] | (one[e] & one[low]);
                end
            end
            one = one_next;
            two = two_next;
        end
        return {two, one};
    endfunction

    logic [SIZE-1:0]      from_bottom;
    logic [SIZE-1:0]      from_top;
    logic [1:0][SIZE-1:0] bottom_counts;
    logic [1:0][SIZE-1:0] top_counts;

    always_comb begin
        from_bottom = '0;
        from_top = '0;
        for (int e = 0; e < DEPTH; e++) begin
            from_bottom[e] = free[e];
            from_top[e] = free[DEPTH-1-e];
        end
    end

    assign bottom_counts = prefix_counts(from_bottom);
    assign top_counts = prefix_counts(from_top);

    // free entries strictly below and strictly above each entry
    logic [DEPTH-1:0] one_below;
    logic [DEPTH-1:0] two_below;
    logic [DEPTH-1:0] one_above;
    logic [DEPTH-1:0] two_above;

    always_comb begin
        for (int e = 0; e < DEPTH; e++) begin
            if (e == 0) begin
                one_below[e] = 1'b0;
                two_below[e] = 1'b0;
            end else begin
                one_below[e] = bottom_counts[0][e-1];
                two_below[e] = bottom_counts[1][e-1];
            end
            if (e == DEPTH - 1) begin
                one_above[e] = 1'b0;
                two_above[e] = 1'b0;
            end else begin
                one_above[e] = top_counts[0][DEPTH-2-e];
                two_above[e] = top_counts[1][DEPTH-2-e];
            end
        end
    end

    // first and second free entry from each end
    logic [DEPTH-1:0] bottom_first;
    logic [DEPTH-1:0] bottom_second;
    logic [DEPTH-1:0] top_first;
    logic [DEPTH-1:0] top_second;

    assign bottom_first = free & ~one_below;
    assign bottom_second = free & one_below & ~two_below;
    assign top_first = free & ~one_above;
    assign top_second = free & one_above & ~two_above;

    // with n free entries the first n picks are distinct, and the pool credit never presents more
    // blocks than free entries. Picks 2 and 3 are not in index order, which is harmless because
    // blocks written together hold consecutive tags and never share a group.
    assign pick[0] = bottom_first;
    assign pick[1] = bottom_second;
    assign pick[2] = top_first;
    assign pick[3] = top_second;

endmodule
