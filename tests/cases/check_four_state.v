// The ports of clapboard around three registers: req_ready is loaded from
// rst_n, rel_valid is cleared by the reset, and dsp_valid comes from a flop
// that nothing resets or loads, so it stays unknown.
module clapboard (clk, rst_n, req_valid, req_data, req_ready, dsp_valid, dsp_data, dsp_ready,
                  cpl_valid, cpl_tag, rel_valid, rel_data, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [3:0] req_valid;
  input [287:0] req_data;
  output [3:0] req_ready;
  output [3:0] dsp_valid;
  output [191:0] dsp_data;
  input [3:0] dsp_ready;
  input [3:0] cpl_valid;
  input [31:0] cpl_tag;
  output [3:0] rel_valid;
  output [127:0] rel_data;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire ready_n, ready;
  DFFHQNx1_ASAP7_75t_L u_ready (.CLK(clk), .D(rst_n), .QN(ready_n));
  INVx1_ASAP7_75t_L u_ready_out (.A(ready_n), .Y(ready));
  assign req_ready = {4{ready}};

  wire held_n, held;
  DFFHQNx1_ASAP7_75t_L u_held (.CLK(clk), .D(held), .QN(held_n));
  INVx1_ASAP7_75t_L u_held_out (.A(held_n), .Y(held));
  assign dsp_valid = {4{held}};

  wire release_next, release_n, released;
  AND2x2_ASAP7_75t_L u_release_next (.A(rst_n), .B(cpl_valid[0]), .Y(release_next));
  DFFHQNx1_ASAP7_75t_L u_release (.CLK(clk), .D(release_next), .QN(release_n));
  INVx1_ASAP7_75t_L u_release_out (.A(release_n), .Y(released));
  assign rel_valid = {4{released}};

  assign dsp_data = 192'd0;
  assign rel_data = 128'd0;
  assign scan_out = 16'd0;
endmodule
