// Control outputs from an unknown start: known from the second cycle of reset on
`timescale 1ns/1ps
module xreset_tb;

  localparam int RESET_CYCLES = 4;
  localparam int FIRST_CHECKED = 2;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [7:0]    lookup_valid = '0;
  logic [95:0]   lookup_group = '0;
  logic [63:0]   lookup_tag = '0;
  logic [7:0]    lookup_credit;
  logic [63:0]   egress_valid;
  logic [511:0]  egress_tag;
  logic [1023:0] egress_ports;
  logic          config_in_valid = 1'b0;
  logic          config_in_start = 1'b0;
  logic          config_in_last = 1'b0;
  logic [63:0]   config_in_data = '0;
  logic          config_in_ready;
  logic          config_out_valid;
  logic          config_out_start;
  logic          config_out_last;
  logic [63:0]   config_out_data;
  logic          config_out_ready = 1'b0;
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
    .config_in_valid  (config_in_valid),
    .config_in_start  (config_in_start),
    .config_in_last   (config_in_last),
    .config_in_data   (config_in_data),
    .config_in_ready  (config_in_ready),
    .config_out_valid (config_out_valid),
    .config_out_start (config_out_start),
    .config_out_last  (config_out_last),
    .config_out_data  (config_out_data),
    .config_out_ready (config_out_ready),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  string names [6] = '{"lookup_credit   ", "egress_valid    ", "config_in_ready ", "config_out_valid",
                       "config_out_start", "config_out_last "};
  int cycles = 400;
  int seed = 1;
  int credits [8];
  int unknown [6];
  int raised [6];
  int first_unknown [6];
  int lookups_sent;
  int lookups_returned;
  int beats_sent;
  int beats_received;
  int failures;
  logic [65:0] beats [$];
  logic [7:0] sequence_number = 8'd0;

  function automatic logic [63:0] header(int opcode);
    logic [63:0] beat = '0;
    beat[7:0] = sequence_number;
    beat[11:8] = 4'(opcode);
    beat[27:16] = 12'($urandom);
    beat[38:32] = 7'($urandom);
    sequence_number++;
    return beat;
  endfunction

  // one bit a signal: lookup_credit, egress_valid, config_in_ready, config_out_valid, _start, _last
  function automatic logic [5:0] is_unknown();
    return {$isunknown(config_out_last), $isunknown(config_out_start), $isunknown(config_out_valid),
            $isunknown(config_in_ready), $isunknown(egress_valid), $isunknown(lookup_credit)};
  endfunction

  function automatic logic [5:0] is_raised();
    return {config_out_last === 1'b1, config_out_start === 1'b1, config_out_valid === 1'b1,
            config_in_ready === 1'b1, egress_valid !== '0, lookup_credit !== '0};
  endfunction

  initial begin
    logic [5:0] unknown_now;
    logic [5:0] raised_now;
    logic beat_taken;
    logic response_taken;
    logic [7:0] sent;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (credits[p]) credits[p] = 8;
    foreach (first_unknown[i]) first_unknown[i] = -1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // inputs of this cycle
      rst_n = cycle >= RESET_CYCLES;
      sent = '0;
      if (cycle > RESET_CYCLES) begin
        for (int p = 0; p < 8; p++) begin
          if (credits[p] > 0 && $urandom_range(99) < 60) begin
            sent[p] = 1'b1;
            lookup_group[12*p +: 12] = 12'($urandom);
            lookup_tag[8*p +: 8] = 8'($urandom);
          end
        end
        if (beats.size() == 0 && cycle % 40 == 0) begin
          case ($urandom_range(2))
            0: beats.push_back({2'b11, header(1)});
            1: beats.push_back({2'b11, header(4)});
            default: begin
              beats.push_back({2'b10, header(3)});
              beats.push_back({2'b00, 32'($urandom), 32'($urandom)});
              beats.push_back({2'b01, 32'($urandom), 32'($urandom)});
            end
          endcase
        end
        config_out_ready = $urandom_range(3) != 0;
      end
      lookup_valid = sent;
      config_in_valid = beats.size() > 0;
      {config_in_start, config_in_last, config_in_data} = beats.size() > 0 ? beats[0] : '0;

      // outputs of this cycle
      #5;
      unknown_now = is_unknown();
      raised_now = is_raised();
      if (cycle >= FIRST_CHECKED) begin
        for (int i = 0; i < 6; i++) begin
          if (unknown_now[i]) begin
            unknown[i]++;
            if (first_unknown[i] < 0) first_unknown[i] = cycle;
          end
          if (raised_now[i] && cycle <= RESET_CYCLES + 1) raised[i]++;
        end
      end
      beat_taken = config_in_valid && config_in_ready === 1'b1;
      response_taken = config_out_ready && config_out_valid === 1'b1;

      clk = 1'b1;
      #5 clk = 1'b0;

      // state after the edge
      for (int p = 0; p < 8; p++) begin
        if (sent[p]) credits[p]--;
        if (lookup_credit[p] === 1'b1 && cycle > RESET_CYCLES) credits[p]++;
        if (egress_valid[p] === 1'b1 && cycle > RESET_CYCLES) lookups_returned++;
      end
      lookups_sent += $countones(sent);
      if (beat_taken) begin
        void'(beats.pop_front());
        beats_sent++;
      end
      if (response_taken) beats_received++;
    end

    // table
    $display("output            unknown  first unknown  high in reset");
    for (int i = 0; i < 6; i++) begin
      $display("%s %8d %14d %14d", names[i], unknown[i], first_unknown[i], raised[i]);
      if (unknown[i] > 0 || raised[i] > 0) failures++;
    end
    $display("cycles %0d to %0d checked, reset in cycles 0 to %0d, %0d lookups sent, %0d returned, %0d beats in, %0d out",
             FIRST_CHECKED, cycles - 1, RESET_CYCLES - 1, lookups_sent, lookups_returned, beats_sent, beats_received);
    if (lookups_returned == 0 || beats_received == 0) begin
      $display("no traffic came back");
      failures++;
    end
    if (failures == 0) begin
      $display("PASS xreset");
    end else begin
      $error("FAIL xreset: %0d findings", failures);
    end
    $finish;
  end

endmodule
