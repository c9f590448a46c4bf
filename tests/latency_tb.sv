// Lookup latency without bank conflicts, from lookup_valid to egress_valid
`timescale 1ns/1ps
module latency_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [7:0]    lookup_valid = '0;
  logic [95:0]   lookup_group = '0;
  logic [63:0]   lookup_tag = '0;
  logic [7:0]    lookup_credit;
  logic [63:0]   egress_valid;
  logic [511:0]  egress_tag;
  logic [1023:0] egress_ports;
  logic          config_in_ready;
  logic          config_out_valid;
  logic          config_out_start;
  logic          config_out_last;
  logic [63:0]   config_out_data;
  logic [15:0]   scan_out;

  multicast_table dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_valid     (lookup_valid),
    .lookup_group     (lookup_group),
    .lookup_tag       (lookup_tag),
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
    .config_out_ready (1'b1),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  int limit = 7;
  int cycle;
  int presented [8][$];
  int measured;
  int shortest;
  int longest;
  int split_slices;
  int lost;
  int failures;

  // The bench clocks one cycle: inputs set, outputs read mid-cycle, then the edge.
  task automatic step();
    #5;
    for (int p = 0; p < 8; p++) begin
      logic [7:0] slices;
      for (int e = 0; e < 8; e++) slices[e] = egress_valid[8*e + p] === 1'b1;
      if (slices != 0 && slices != 8'hff) split_slices++;
      if (slices[0]) begin
        if (presented[p].size() == 0) begin
          lost++;
        end else begin
          int latency = cycle - presented[p].pop_front();
          measured++;
          shortest = latency < shortest ? latency : shortest;
          longest = latency > longest ? latency : longest;
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (lookup_valid[p]) presented[p].push_back(cycle);
    end
    clk = 1'b1;
    #5 clk = 1'b0;
    lookup_valid = '0;
    cycle++;
  endtask

  task automatic present(int lane, int bank, int row);
    lookup_valid[lane] = 1'b1;
    lookup_group[12*lane +: 12] = {8'(row), 4'(bank)};
    lookup_tag[8*lane +: 8] = 8'(cycle);
  endtask

  task automatic drain();
    for (int i = 0; i < 12; i++) step();
  endtask

  task automatic report(string name);
    $display("%s %6d %6d %6d", name, measured, shortest, longest);
    if (measured == 0 || longest > limit) failures++;
    measured = 0;
    shortest = 1000;
    longest = 0;
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    shortest = 1000;
    for (int i = 0; i < 4; i++) step();
    rst_n = 1'b1;
    drain();
    $display("case                      count    min    max");

    // one lookup at a time, every lane against every bank
    for (int lane = 0; lane < 8; lane++) begin
      for (int bank = 0; bank < 16; bank++) begin
        present(lane, bank, lane * 16 + bank);
        step();
        drain();
      end
    end
    report("single lookups           ");

    // every lane in the same cycle, each to its own bank
    for (int round = 0; round < 16; round++) begin
      for (int lane = 0; lane < 8; lane++) present(lane, (lane + 2 * round) % 16, round);
      step();
      drain();
    end
    report("eight lanes, eight banks ");

    // an idle lane with lookups in consecutive cycles, to other banks
    for (int lane = 0; lane < 8; lane++) begin
      for (int burst = 2; burst <= 8; burst++) begin
        for (int i = 0; i < burst; i++) begin
          present(lane, (lane + i) % 16, burst);
          step();
        end
        drain();
      end
    end
    report("one lane, back to back   ");

    for (int p = 0; p < 8; p++) lost += presented[p].size();
    $display("limit %0d cycles, %0d results split across egress pipes, %0d lookups lost or unexpected",
             limit, split_slices, lost);
    if (split_slices > 0 || lost > 0) failures++;
    if (failures == 0) begin
      $display("PASS latency");
    end else begin
      $error("FAIL latency: %0d findings", failures);
    end
    $finish;
  end

endmodule
