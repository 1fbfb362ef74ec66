// Sixteen chains of two to five SDFH stages. The upper eight are behind a
// clock gate that only scan_en opens. In the lower eight every second stage
// is clocked three buffers later than the stage before it.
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
      localparam N = 2 + k % 4;
      wire [N:0] link;
      assign link[0] = scan_in[k];
      for (s = 0; s < N; s = s + 1) begin : stage
        SDFHx1_ASAP7_75t_L u_flop (.CLK(k >= 8 ? gated_clk : s % 2 ? late_clk : clk), .D(rst_n), .SE(scan_en), .SI(link[s]), .QN(link[s + 1]));
      end
      assign scan_out[k] = link[N];
    end
  endgenerate
endmodule
