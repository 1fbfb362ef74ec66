// The chains of the good case with three faults: chain 5 is cut after its
// first stage, chain 11 has one stage more than the chain list gives, and
// chain 14 ends in an inverter.
module clapboard (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire gated_clk, late_1, late_2, late_clk;
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_L u_late_1 (.A(clk), .Y(late_1));
  BUFx2_ASAP7_75t_L u_late_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_L u_late_3 (.A(late_2), .Y(late_clk));

  genvar k, s;
  generate
    for (k = 0; k < 16; k = k + 1) begin : chain
      localparam N = 2 + k % 4 + (k == 11);
      wire [N:0] link;
      assign link[0] = scan_in[k];
      for (s = 0; s < N; s = s + 1) begin : stage
        SDFHx1_ASAP7_75t_L u_flop (.CLK(k >= 8 ? gated_clk : s % 2 ? late_clk : clk), .D(rst_n), .SE(scan_en),
                                   .SI(k == 5 && s == 1 ? 1'b0 : link[s]), .QN(link[s + 1]));
      end
      if (k == 14) begin : inverted
        INVx1_ASAP7_75t_L u_inverter (.A(link[N]), .Y(scan_out[k]));
      end else begin : plain
        assign scan_out[k] = link[N];
      end
    end
  endgenerate
endmodule
