// Scan shift of a layout netlist: prints scan_in and scan_out in every cycle
`timescale 1ns/1ps
module scan_tb;

  logic          clk = 1'b0;
  logic [15:0]   scan_in = 16'd0;
  logic [15:0]   scan_out;
  logic [7:0]    lookup_credit;
  logic [63:0]   egress_valid;
  logic [511:0]  egress_tag;
  logic [1023:0] egress_ports;
  logic          config_in_ready;
  logic          config_out_valid;
  logic          config_out_start;
  logic          config_out_last;
  logic [63:0]   config_out_data;
  int            cycles = 1200;
  int            half;

  multicast_table dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .lookup_valid     (8'd0),
    .lookup_group     (96'd0),
    .lookup_tag       (64'd0),
    .lookup_credit    (lookup_credit),
    .egress_valid     (egress_valid),
    .egress_tag       (egress_tag),
    .egress_ports     (egress_ports),
    .config_in_valid  (1'b0),
    .config_in_start  (1'b0),
    .config_in_last   (1'b0),
    .config_in_data   (64'd0),
    .config_in_ready  (config_in_ready),
    .config_out_valid (config_out_valid),
    .config_out_start (config_out_start),
    .config_out_last  (config_out_last),
    .config_out_data  (config_out_data),
    .config_out_ready (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Walking one in the first half, walking zero in the second. Each chain
  // starts at its own phase, so that chains crossed over show up.
  function automatic logic [15:0] pattern(int cycle);
    for (int chain = 0; chain < 16; chain++) begin
      pattern[chain] = ((cycle + 5 * chain) % 13) == 0;
    end
    if (cycle >= half) begin
      pattern = ~pattern;
    end
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    half = cycles / 2;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern(cycle);
      #5 $display("SHIFT %0d in %h out %h", cycle, scan_in, scan_out);
      clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
