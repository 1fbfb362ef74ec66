`timescale 1ns/1ps

module four_state_tb;

    localparam int RESET_CYCLES = 260;
    localparam int IDLE_CYCLES  = 20;
    localparam int DRAIN_CYCLES = 200;
    localparam int BEAT_WAIT    = 64;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [3:0]   req_valid = '0;
    logic [287:0] req_data = '0;
    logic [3:0]   req_ready;
    logic [3:0]   dsp_valid;
    logic [191:0] dsp_data;
    logic [3:0]   dsp_ready = '1;
    logic [3:0]   cpl_valid = '0;
    logic [31:0]  cpl_tag = '0;
    logic [3:0]   rel_valid;
    logic [127:0] rel_data;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    clapboard dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_valid (req_valid),
        .req_data  (req_data),
        .req_ready (req_ready),
        .dsp_valid (dsp_valid),
        .dsp_data  (dsp_data),
        .dsp_ready (dsp_ready),
        .cpl_valid (cpl_valid),
        .cpl_tag   (cpl_tag),
        .rel_valid (rel_valid),
        .rel_data  (rel_data),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #5 clk = ~clk;

    // packets
    function automatic logic [71:0] block(input logic [3:0] slot, input logic [5:0] index, input logic [5:0] planes);
        logic [71:0] packet;
        packet = '0;
        packet[5:2]   = slot;
        packet[11:6]  = index;
        packet[27:12] = 16'hffff;
        packet[51:28] = {18'd0, index};
        packet[57:52] = planes;
        packet[63:58] = planes;
        return packet;
    endfunction

    function automatic logic [71:0] plane_enable(input logic [5:0] mask);
        logic [71:0] packet;
        packet = '0;
        packet[1:0]   = 2'd1;
        packet[71:66] = mask;
        return packet;
    endfunction

    function automatic logic [71:0] flush(input logic [3:0] slot);
        logic [71:0] packet;
        packet = '0;
        packet[1:0]   = 2'd2;
        packet[67:64] = slot;
        return packet;
    endfunction

    // one beat, presented once req_ready is high and taken at the next edge
    task automatic send(input logic [3:0] valid, input logic [287:0] data);
        int waited;
        waited = 0;
        while (req_ready[0] !== 1'b1 && waited < BEAT_WAIT) begin
            @(negedge clk);
            waited++;
        end
        req_valid = valid;
        req_data  = data;
        @(negedge clk);
        req_valid = '0;
        req_data  = '0;
    endtask

    // every dispatched tag completes one cycle later on its own lane
    int dispatches = 0;
    int releases = 0;
    always @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            cpl_valid[lane] <= dsp_valid[lane] === 1'b1;
            cpl_tag[8*lane +: 8] <= dsp_valid[lane] === 1'b1 ? dsp_data[48*lane +: 8] : 8'd0;
            if (dsp_valid[lane] === 1'b1) dispatches++;
            if (rel_valid[lane] === 1'b1) releases++;
        end
    end

    // control outputs, from the first edge after reset on
    string names [4] = '{"req_ready", "dsp_valid", "rel_valid", "scan_out"};
    int unknown [4] = '{0, 0, 0, 0};
    int first [4] = '{-1, -1, -1, -1};
    int checked = 0;
    bit checking = 1'b0;
    always @(negedge clk) begin
        if (checking) begin
            logic [3:0] seen;
            checked++;
            seen = {$isunknown(scan_out), $isunknown(rel_valid), $isunknown(dsp_valid), $isunknown(req_ready)};
            for (int k = 0; k < 4; k++) begin
                if (seen[k]) begin
                    unknown[k]++;
                    if (first[k] < 0) first[k] = checked;
                end
            end
        end
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        checking = 1'b1;
        repeat (IDLE_CYCLES) @(negedge clk);

        // four positions, the same four again behind them, then configuration and a flush among blocks
        send(4'b1111, {block(4'd0, 6'd3, 6'h01), block(4'd0, 6'd2, 6'h01), block(4'd0, 6'd1, 6'h01), block(4'd0, 6'd0, 6'h01)});
        send(4'b1111, {block(4'd0, 6'd3, 6'h03), block(4'd0, 6'd2, 6'h03), block(4'd0, 6'd1, 6'h03), block(4'd0, 6'd0, 6'h03)});
        send(4'b1111, {block(4'd1, 6'd9, 6'h10), block(4'd1, 6'd8, 6'h10), flush(4'd0), plane_enable(6'h3f)});
        send(4'b0101, {72'd0, block(4'd2, 6'd63, 6'h20), 72'd0, block(4'd0, 6'd0, 6'h01)});
        repeat (DRAIN_CYCLES) @(negedge clk);

        $display("INFO %0d cycles checked after reset, %0d dispatches, %0d releases", checked, dispatches, releases);
        for (int k = 0; k < 4; k++) begin
            if (unknown[k] == 0) $display("PASS four_state/%s 0 0 (of %0d cycles)", names[k], checked);
            else $display("FAIL four_state/%s %0d 0 (cycles with X or Z of %0d, first at cycle %0d after reset)",
                          names[k], unknown[k], checked, first[k]);
        end
        $finish(0);
    end

endmodule
