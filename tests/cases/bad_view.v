// Netlists for make handoff-check-bad: bad_view links on the kit, bad_view_unresolved has a cell that the kit lacks
module bad_view (clk, data_in, enable, ready, data_out);
  input clk;
  input [1:0] data_in;
  input enable;
  output ready;
  output [1:0] data_out;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(data_in[1]), .QN(data_out[1]));
  INVx1_ASAP7_75t_R ready_driver (.A(enable), .Y(ready));
endmodule

module bad_view_unresolved (clk, data_in, enable, ready, data_out);
  input clk;
  input [1:0] data_in;
  input enable;
  output ready;
  output [1:0] data_out;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(data_in[1]), .QN(data_out[1]));
  READY_CELL_ASAP7_75t_R ready_driver (.A(enable), .Y(ready));
endmodule
