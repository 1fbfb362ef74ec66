`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS     = 16;
    localparam int PATTERN    = 64;
    localparam int MAX_CYCLES = 8192;

    logic        clk = 1'b0;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    // functional inputs are left open, since with scan_en high the scan flops take only SI
    clapboard dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    always #5 clk = ~clk;

    int   length [CHAINS];
    logic shifted_in [CHAINS][MAX_CYCLES];
    logic shifted_out [CHAINS][MAX_CYCLES];
    int   cycles;

    // After edge t, stage s of a chain holds the bit applied before edge
    // t - s + 1, inverted s times, because each SDFH stage has only QN.
    function automatic bit explains(input int chain, input int stages, input logic polarity);
        for (int t = stages; t <= cycles; t++) begin
            if (shifted_out[chain][t] !== (shifted_in[chain][t - stages + 1] ^ polarity)) return 1'b0;
        end
        return 1'b1;
    endfunction

    initial begin
        int longest;
        int listed;
        bit [31:0] lfsr [CHAINS];
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), listed)) begin
                $display("ERROR no length for chain %0d", k);
                $finish(0);
            end
            length[k] = listed;
            if (length[k] > longest) longest = length[k];
            lfsr[k] = 32'h1234_5677 + 32'h0101_0101 * k;
        end
        cycles = longest + PATTERN + 32;
        if (cycles >= MAX_CYCLES) begin
            $display("ERROR chains of %0d stages are longer than this testbench holds", longest);
            $finish(0);
        end

        // bits change at the falling edge, scan_out is read there too
        for (int t = 1; t <= cycles; t++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                if (t > 1) shifted_out[k][t - 1] = scan_out[k];
                lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
                shifted_in[k][t] = lfsr[k][0];
                scan_in[k] = lfsr[k][0];
            end
        end
        @(negedge clk);
        for (int k = 0; k < CHAINS; k++) shifted_out[k][cycles] = scan_out[k];

        // the shortest chain that explains every bit seen, with any polarity
        for (int k = 0; k < CHAINS; k++) begin
            int found;
            logic polarity;
            found = 0;
            for (int stages = 1; stages + PATTERN <= cycles && found == 0; stages++) begin
                for (int p = 0; p < 2 && found == 0; p++) begin
                    if (explains(k, stages, p[0])) begin
                        found = stages;
                        polarity = p[0];
                    end
                end
            end
            if (found == 0) begin
                $display("FAIL scan_shift/chain%0d broken %0d (no shift seen within %0d cycles)", k, length[k], cycles);
            end else if (polarity != found[0]) begin
                $display("FAIL scan_shift/chain%0d %0d %0d (inverted once more than its stages)", k, found, length[k]);
            end else if (found != length[k]) begin
                $display("FAIL scan_shift/chain%0d %0d %0d (wrong length)", k, found, length[k]);
            end else begin
                $display("PASS scan_shift/chain%0d %0d %0d", k, found, length[k]);
            end
        end
        $finish(0);
    end

endmodule
