// Top-level testbench of the multicast group table
`timescale 1ns/1ps
module multicast_table_tb;

  import multicast_table_model_pkg::*;

  localparam int OFFER_UNIFORM = 0;
  localparam int OFFER_POOL = 1;
  localparam int OFFER_BANK = 2;
  localparam int OFFER_LANE_BANK = 3;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_TOGGLE = 2;
  localparam int SINK_STALL = 3;
  localparam int SINK_NEVER = 4;

  localparam int HISTORY = 1024;
  localparam int PRINT_LIMIT = 40;

  // ports
  bit clk = 0;
  logic rst_n;
  logic [7:0] lookup_valid;
  logic [95:0] lookup_group;
  logic [63:0] lookup_tag;
  wire [7:0] lookup_credit;
  wire [63:0] egress_valid;
  wire [511:0] egress_tag;
  wire [1023:0] egress_ports;
  logic config_in_valid;
  logic config_in_start;
  logic config_in_last;
  logic [63:0] config_in_data;
  wire config_in_ready;
  wire config_out_valid;
  wire config_out_start;
  wire config_out_last;
  wire [63:0] config_out_data;
  logic config_out_ready;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  multicast_table dut (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(lookup_valid),
    .lookup_group(lookup_group),
    .lookup_tag(lookup_tag),
    .lookup_credit(lookup_credit),
    .egress_valid(egress_valid),
    .egress_tag(egress_tag),
    .egress_ports(egress_ports),
    .config_in_valid(config_in_valid),
    .config_in_start(config_in_start),
    .config_in_last(config_in_last),
    .config_in_data(config_in_data),
    .config_in_ready(config_in_ready),
    .config_out_valid(config_out_valid),
    .config_out_start(config_out_start),
    .config_out_last(config_out_last),
    .config_out_data(config_out_data),
    .config_out_ready(config_out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  multicast_table_model model;

  // run control
  string test_name;
  int unsigned seed;
  real period_ns;
  int cycle;
  int cycle_limit;
  int mismatches;
  int failures;
  bit running = 0;

  // stimulus
  typedef struct {
    bit [11:0] group;
    int at;
    bit exact;
  } request_t;

  typedef struct {
    bit start;
    bit last;
    bit [63:0] data;
    int at;
    bit exact;
  } beat_t;

  bit rst_next;
  bit reset_q;
  int reset_t;
  request_t lane_queue [8][$];
  int credit_count [8];
  bit [7:0] tag_count [8];
  bit [7:0] sent;
  int offer_permille [8];
  int offer_mode;
  int offer_bank;
  bit [11:0] offer_pool [$];
  bit [7:0] offer_rows [$];
  beat_t beat_queue [$];
  bit beat_shown;
  int source_gap_permille;
  int sink_mode;
  int sink_left;
  bit sink_level;
  bit junk_on;
  bit [7:0] seq_count;
  int unsigned rng_state;
  bit trace;

  // observation
  int present_fifo [8][$];
  int egress_log [8][$];
  int credit_log [8][$];
  int ready_log [$];
  int header_cycle [$];
  bit [63:0] header_data [$];
  int taken_log [$];
  int start_taken [256];
  int ack_taken [256];
  bit [7:0] response_seq;
  bit out_valid_prev;
  bit in_response;
  int dropped_responses;
  int latency_max;
  bit latency_exact;
  int latency_checked;
  bit window_on;
  int window_cycles;
  longint completed;
  longint offered;
  longint blocked;
  bit update_measure;
  int update_latency_max;
  int update_latency_count;
  int update_latency_last;

  // model events
  bit [7:0] grant_history [HISTORY];
  bit [11:0] group_history [HISTORY][8];
  bit track_on;
  bit [3:0] track_opcode;
  bit [11:0] track_group;
  int track_p;
  int track_r;
  int track_w;
  int track_eval;
  int edge_hits [8][6];
  int interior_hits;
  int writeback_at_t;
  int writeback_after_t;

  // port bit sweep
  bit bit_set [16][128];
  bit bit_cleared [16][128];
  bit change_on;
  bit [3:0] change_opcode;
  bit [11:0] change_group;
  bit [6:0] change_port;
  bit change_before;
  bit change_after;
  int change_r;
  int change_lookups;

  // clock
  initial begin
    realtime high_time;
    realtime low_time;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $rtoi(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time);
      clk = 1;
      #(high_time);
      clk = 0;
    end
  end

  // random numbers
  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int n);
    return int'(random32() % n);
  endfunction

  function automatic bit chance(int permille);
    return random_below(1000) < permille;
  endfunction

  function automatic bit [127:0] random_row();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // reporting
  function automatic void fail(string text);
    failures++;
    if (failures + mismatches <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void check(bit ok, string text);
    if (!ok) begin
      fail(text);
    end
  endfunction

  function automatic void check_equal(int got, int expected, string text);
    if (got != expected) begin
      fail($sformatf("%s: got %0d, expected %0d", text, got, expected));
    end
  endfunction

  function automatic void mismatch(string port, logic [127:0] dut_value, logic [127:0] model_value);
    mismatches++;
    if (failures + mismatches <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d port %s: dut %0h, model %0h", cycle, port, dut_value, model_value);
    end
  endfunction

  // per-cycle comparison
  function automatic void compare_outputs();
    logic [15:0] dut_slice;
    logic [15:0] mask;
    if (!model.known) begin
      return;
    end
    if (lookup_credit !== model.lookup_credit) begin
      mismatch("lookup_credit", 128'(lookup_credit), 128'(model.lookup_credit));
    end
    if (egress_valid !== model.egress_valid) begin
      mismatch("egress_valid", 128'(egress_valid), 128'(model.egress_valid));
    end
    for (int i = 0; i < 64; i++) begin
      if (model.egress_seen[i]) begin
        if (egress_tag[8*i +: 8] !== model.egress_tag[8*i +: 8]) begin
          mismatch($sformatf("egress_tag[slice %0d]", i), 128'(egress_tag[8*i +: 8]), 128'(model.egress_tag[8*i +: 8]));
        end
        mask = model.egress_mask[16*i +: 16];
        dut_slice = egress_ports[16*i +: 16];
        if ((dut_slice & mask) !== (model.egress_ports[16*i +: 16] & mask)) begin
          mismatch($sformatf("egress_ports[slice %0d]", i), 128'(dut_slice & mask), 128'(model.egress_ports[16*i +: 16] & mask));
        end
      end
    end
    if (config_in_ready !== model.config_in_ready) begin
      mismatch("config_in_ready", 128'(config_in_ready), 128'(model.config_in_ready));
    end
    if (config_out_valid !== model.config_out_valid) begin
      mismatch("config_out_valid", 128'(config_out_valid), 128'(model.config_out_valid));
    end
    if (config_out_start !== model.config_out_start) begin
      mismatch("config_out_start", 128'(config_out_start), 128'(model.config_out_start));
    end
    if (config_out_last !== model.config_out_last) begin
      mismatch("config_out_last", 128'(config_out_last), 128'(model.config_out_last));
    end
    if (model.config_out_seen) begin
      if ((config_out_data & model.config_out_mask) !== (model.config_out_data & model.config_out_mask)) begin
        mismatch("config_out_data", 128'(config_out_data & model.config_out_mask), 128'(model.config_out_data & model.config_out_mask));
      end
    end
  endfunction

  // generated lookup group
  function automatic bit [11:0] offered_group(int lane);
    bit [7:0] row;
    row = 8'(random32());
    if (offer_rows.size() > 0) begin
      row = offer_rows[random_below(offer_rows.size())];
    end
    case (offer_mode)
      OFFER_POOL: return offer_pool[random_below(offer_pool.size())];
      OFFER_BANK: return {row, offer_bank[3:0]};
      OFFER_LANE_BANK: return {row, 4'(lane + offer_bank)};
      default: return 12'(random32());
    endcase
  endfunction

  // inputs of this cycle
  function automatic void drive_inputs();
    bit accept;
    bit [11:0] group;
    bit generated;
    rst_n = rst_next;
    if (!rst_next && reset_q) begin
      reset_t = cycle;
    end
    if (cycle == reset_t + 2) begin
      for (int p = 0; p < 8; p++) begin
        present_fifo[p].delete();
      end
    end
    accept = rst_next && reset_q;

    // lookups
    sent = '0;
    for (int p = 0; p < 8; p++) begin
      lookup_group[12*p +: 12] = 12'(random32());
      lookup_tag[8*p +: 8] = 8'(random32());
      generated = offer_permille[p] > 0 && chance(offer_permille[p]);
      if (lane_queue[p].size() > 0) begin
        if (lane_queue[p][0].at <= cycle && credit_count[p] > 0) begin
          if (lane_queue[p][0].exact && lane_queue[p][0].at != cycle) begin
            fail($sformatf("stimulus: lane %0d lookup due in cycle %0d", p, lane_queue[p][0].at));
          end
          group = lane_queue[p][0].group;
          void'(lane_queue[p].pop_front());
          sent[p] = 1;
        end else if (lane_queue[p][0].exact && lane_queue[p][0].at <= cycle) begin
          fail($sformatf("stimulus: lane %0d has no credit for cycle %0d", p, lane_queue[p][0].at));
        end
      end else if (generated && credit_count[p] > 0) begin
        group = offered_group(p);
        sent[p] = 1;
      end else if (generated) begin
        if (window_on) begin
          blocked++;
        end
      end
      if (sent[p]) begin
        tag_count[p]++;
        lookup_group[12*p +: 12] = group;
        lookup_tag[8*p +: 8] = tag_count[p];
        if (accept) begin
          present_fifo[p].push_back(cycle);
        end
        if (window_on) begin
          offered++;
        end
      end
    end
    lookup_valid = sent;
    for (int p = 0; p < 8; p++) begin
      if (!reset_q) begin
        credit_count[p] = 8;
      end else begin
        credit_count[p] = credit_count[p] - int'(sent[p]) + int'(lookup_credit[p] === 1'b1);
      end
      if (credit_count[p] > 8) begin
        fail($sformatf("lane %0d credit counter above 8", p));
        credit_count[p] = 8;
      end
    end

    // configuration source
    config_in_valid = 0;
    config_in_start = random32() % 2 == 1;
    config_in_last = random32() % 2 == 1;
    config_in_data = {random32(), random32()};
    if (beat_queue.size() > 0 && beat_queue[0].at <= cycle) begin
      if (beat_shown || beat_queue[0].exact || !chance(source_gap_permille)) begin
        config_in_valid = 1;
        config_in_start = beat_queue[0].start;
        config_in_last = beat_queue[0].last;
        config_in_data = beat_queue[0].data;
        beat_shown = 1;
        if (config_in_ready === 1'b1) begin
          if (beat_queue[0].exact && beat_queue[0].at != cycle) begin
            fail($sformatf("stimulus: config beat due in cycle %0d", beat_queue[0].at));
          end
          void'(beat_queue.pop_front());
          beat_shown = 0;
          taken_log.push_back(cycle);
          if (config_in_start) begin
            start_taken[config_in_data[7:0]] = cycle;
          end
        end else if (beat_queue[0].exact) begin
          fail($sformatf("stimulus: config beat not taken in cycle %0d", beat_queue[0].at));
          beat_queue[0].exact = 0;
        end
      end
    end

    // response sink
    case (sink_mode)
      SINK_ALWAYS: config_out_ready = 1;
      SINK_RANDOM: config_out_ready = chance(500);
      SINK_TOGGLE: config_out_ready = !config_out_ready;
      SINK_STALL: begin
        if (sink_left <= 0) begin
          sink_level = !sink_level;
          sink_left = sink_level ? 1 + random_below(4) : 8 + random_below(40);
        end
        sink_left--;
        config_out_ready = sink_level;
      end
      default: config_out_ready = 0;
    endcase
    scan_en = 0;
    scan_in = '0;
  endfunction

  // outputs of this cycle seen from outside
  function automatic void observe();
    int latency;
    bit [3:0] opcode;
    bit [3:0] status;
    for (int p = 0; p < 8; p++) begin
      if (egress_valid[p] === 1'b1) begin
        egress_log[p].push_back(cycle);
        if (window_on) begin
          completed++;
        end
        if (present_fifo[p].size() > 0) begin
          latency = cycle - present_fifo[p].pop_front();
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency_exact) begin
            check_equal(latency, 6, $sformatf("lane %0d latency without conflict", p));
            latency_checked++;
          end
        end
      end
      if (lookup_credit[p] === 1'b1) begin
        credit_log[p].push_back(cycle);
      end
    end
    if (config_in_ready === 1'b1) begin
      ready_log.push_back(cycle);
    end
    if (config_out_valid === 1'b1 && !out_valid_prev && config_out_start === 1'b1) begin
      header_cycle.push_back(cycle);
      header_data.push_back(config_out_data);
      response_seq = config_out_data[7:0];
      opcode = config_out_data[11:8];
      status = config_out_data[15:12];
      if ((opcode == OP_JOIN || opcode == OP_LEAVE) && status == STATUS_OK && start_taken[response_seq] >= 0) begin
        latency = cycle - start_taken[response_seq];
        update_latency_last = latency;
        if (update_measure) begin
          update_latency_count++;
          if (latency > update_latency_max) begin
            update_latency_max = latency;
          end
        end
      end
    end
    if (config_out_valid === 1'b1 && config_out_ready === 1'b1) begin
      if (config_out_start === 1'b1 && in_response) begin
        dropped_responses++;
      end
      in_response = config_out_last !== 1'b1;
      if (config_out_last === 1'b1) begin
        ack_taken[response_seq] = cycle;
      end
    end
    out_valid_prev = config_out_valid === 1'b1;
  endfunction

  // lookups of the tracked row at the edges of its window
  function automatic int hits_at(int when, bit [11:0] group);
    int count;
    int slot;
    count = 0;
    if (when < 0 || cycle - when >= HISTORY) begin
      return 0;
    end
    slot = when % HISTORY;
    for (int p = 0; p < 8; p++) begin
      if (grant_history[slot][p] && group_history[slot][p] == group) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int hits_bank(int when, int bank);
    int count;
    int slot;
    count = 0;
    if (when < 0 || cycle - when >= HISTORY) begin
      return 0;
    end
    slot = when % HISTORY;
    for (int p = 0; p < 8; p++) begin
      if (grant_history[slot][p] && int'(group_history[slot][p][3:0]) == bank) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void evaluate_edges();
    int op;
    op = int'(track_opcode);
    if (track_opcode == OP_WRITE) begin
      edge_hits[op][4] += hits_at(track_p - 1, track_group);
      edge_hits[op][5] += hits_at(track_p, track_group);
    end else begin
      edge_hits[op][0] += hits_at(track_r - 1, track_group);
      edge_hits[op][1] += hits_at(track_r + 1, track_group);
      edge_hits[op][2] += hits_at(track_w - 1, track_group);
      edge_hits[op][3] += hits_at(track_w + 1, track_group);
      for (int c = track_r + 2; c < track_w - 1; c++) begin
        interior_hits += hits_at(c, track_group);
      end
    end
  endfunction

  function automatic void collect_events();
    int slot;
    slot = cycle % HISTORY;
    grant_history[slot] = model.event_grant;
    for (int p = 0; p < 8; p++) begin
      group_history[slot][p] = model.event_group[p];
    end
    if (model.event_packet_end) begin
      track_on = model.event_status == STATUS_OK && model.event_opcode != OP_READ;
      track_opcode = model.event_opcode;
      track_group = model.event_command_group;
      track_p = cycle;
      track_r = -1;
      track_w = -1;
      track_eval = -1;
    end
    if (model.event_read_grant) begin
      track_r = cycle;
    end
    if (model.event_writeback_grant) begin
      track_w = cycle;
      track_eval = cycle + 1;
      if (cycle == reset_t) begin
        writeback_at_t++;
      end
      if (cycle == reset_t + 1) begin
        writeback_after_t++;
      end
    end
    if (track_on && cycle == track_eval) begin
      evaluate_edges();
      track_on = 0;
    end
    if (!reset_q) begin
      track_on = 0;
    end
  endfunction

  // one clock cycle
  event tick_done;

  always @(negedge clk) begin
    if (running) begin
      tick();
      -> tick_done;
    end
  end

  function automatic void tick();
    cycle++;
    compare_outputs();
    drive_inputs();
    if (model.known) begin
      observe();
    end
    model.step(rst_n, lookup_valid, lookup_group, lookup_tag, config_in_valid, config_in_start,
               config_in_last, config_in_data, config_out_ready);
    collect_events();
    reset_q = rst_n;
    if (trace) begin
      $display("trace %0d rst %b lv %h lc %h ev %h in %b%b%b %h rdy %b out %b%b%b %h ordy %b",
               cycle, rst_n, lookup_valid, lookup_credit, egress_valid[7:0], config_in_valid, config_in_start,
               config_in_last, config_in_data, config_in_ready, config_out_valid, config_out_start, config_out_last,
               config_out_data, config_out_ready);
    end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      $display("watchdog: %0d beats queued, engine idle %0d, lanes quiet %0d, sink %0d",
               beat_queue.size(), model.idle(), lanes_quiet(), sink_mode);
      finish_run();
    end
  endfunction

  task automatic next_cycle();
    @(tick_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  task automatic wait_until(int when);
    while (cycle < when) begin
      next_cycle();
    end
  endtask

  task automatic wait_config_idle();
    do begin
      next_cycle();
    end while (beat_queue.size() > 0 || !model.idle());
  endtask

  function automatic bit requests_done();
    for (int p = 0; p < 8; p++) begin
      if (lane_queue[p].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit lanes_quiet();
    return requests_done() && model.lanes_empty();
  endfunction

  task automatic wait_lookups_idle();
    do begin
      next_cycle();
    end while (!lanes_quiet());
  endtask

  task automatic wait_requests_done();
    do begin
      next_cycle();
    end while (beat_queue.size() > 0 || !model.idle() || !requests_done());
    wait_cycles(10);
  endtask

  task automatic wait_all_idle();
    do begin
      next_cycle();
    end while (!lanes_quiet() || beat_queue.size() > 0 || !model.idle());
  endtask

  function automatic void finish_run();
    int errors;
    errors = mismatches + failures + model.errors;
    $display("run %s: %0d cycles, %0d mismatches, %0d check failures, %0d model errors",
             test_name, cycle, mismatches, failures, model.errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // stimulus tasks
  function automatic void clear_logs();
    for (int p = 0; p < 8; p++) begin
      egress_log[p].delete();
      credit_log[p].delete();
    end
    ready_log.delete();
    header_cycle.delete();
    header_data.delete();
    taken_log.delete();
  endfunction

  function automatic void request(int lane, bit [11:0] group, int at = 0, bit exact = 0);
    request_t item;
    item.group = group;
    item.at = at;
    item.exact = exact;
    lane_queue[lane].push_back(item);
  endfunction

  function automatic void push_beat(bit start, bit last, bit [63:0] data, int at = 0, bit exact = 0);
    beat_t beat;
    beat.start = start;
    beat.last = last;
    beat.data = data;
    beat.at = at;
    beat.exact = exact;
    beat_queue.push_back(beat);
  endfunction

  function automatic bit [63:0] command(bit [3:0] opcode, bit [11:0] group, bit [6:0] port);
    bit [63:0] beat;
    beat = '0;
    if (junk_on) begin
      beat = {random32(), random32()};
    end
    seq_count++;
    beat[7:0] = seq_count;
    beat[11:8] = opcode;
    beat[27:16] = group;
    beat[38:32] = port;
    return beat;
  endfunction

  function automatic void send_join(bit [11:0] group, bit [6:0] port, int at = 0, bit exact = 0);
    push_beat(1, 1, command(OP_JOIN, group, port), at, exact);
  endfunction

  function automatic void send_leave(bit [11:0] group, bit [6:0] port, int at = 0, bit exact = 0);
    push_beat(1, 1, command(OP_LEAVE, group, port), at, exact);
  endfunction

  function automatic void send_read(bit [11:0] group, int at = 0, bit exact = 0);
    push_beat(1, 1, command(OP_READ, group, 7'(random32())), at, exact);
  endfunction

  function automatic void send_write(bit [11:0] group, bit [127:0] row, int at = 0, bit exact = 0);
    push_beat(1, 0, command(OP_WRITE, group, 7'(random32())), at, exact);
    push_beat(0, 0, row[63:0], exact ? at + 2 : 0, exact);
    push_beat(0, 1, row[127:64], exact ? at + 4 : 0, exact);
  endfunction

  // a ready cycle at least two cycles ahead, with the engine idle
  function automatic int plan_beat();
    return model.config_in_ready ? cycle + 5 : cycle + 4;
  endfunction

  function automatic void offer(int permille, int mode);
    for (int p = 0; p < 8; p++) begin
      offer_permille[p] = permille;
    end
    offer_mode = mode;
  endfunction

  function automatic int last_status();
    if (header_data.size() == 0) begin
      return -1;
    end
    return int'(header_data[header_data.size() - 1][15:12]);
  endfunction

  function automatic int last_header_cycle();
    if (header_cycle.size() == 0) begin
      return -1;
    end
    return header_cycle[header_cycle.size() - 1];
  endfunction

  task automatic start_run(int reset_cycles = 4);
    rst_next = 0;
    wait_cycles(reset_cycles);
    rst_next = 1;
    wait_cycles(3);
  endtask

  task automatic write_groups(bit [11:0] groups [$]);
    foreach (groups[k]) begin
      send_write(groups[k], random_row());
    end
    wait_config_idle();
  endtask

  task automatic check_lane_log(int lane, int expected [$], bit credits, string what);
    int got [$];
    if (credits) begin
      got = credit_log[lane];
    end else begin
      got = egress_log[lane];
    end
    if (got.size() != expected.size()) begin
      fail($sformatf("%s lane %0d: %0d events, expected %0d", what, lane, got.size(), expected.size()));
    end else begin
      foreach (expected[k]) begin
        check_equal(got[k], expected[k], $sformatf("%s lane %0d event %0d", what, lane, k));
      end
    end
  endtask

  // all lanes at once, each to its own bank, in t and t+1
  task automatic test_burst();
    bit [11:0] groups [$];
    int t;
    start_run();
    sink_mode = SINK_ALWAYS;
    for (int p = 0; p < 8; p++) begin
      groups.push_back({8'd1, 4'(p)});
      groups.push_back({8'd2, 4'(p + 8)});
    end
    write_groups(groups);
    wait_cycles(4);

    // two in a row on idle lanes
    clear_logs();
    t = cycle + 2;
    for (int p = 0; p < 8; p++) begin
      request(p, {8'd1, 4'(p)}, t, 1);
      request(p, {8'd2, 4'(p + 8)}, t + 1, 1);
    end
    wait_until(t + 12);
    for (int p = 0; p < 8; p++) begin
      check_lane_log(p, '{t + 6, t + 7}, 0, "burst egress");
      check_lane_log(p, '{t + 3, t + 4}, 1, "burst credit");
    end

    // three in a row and a gap on one lane
    clear_logs();
    t = cycle + 2;
    request(3, {8'd1, 4'd3}, t, 1);
    request(3, {8'd1, 4'd3}, t + 1, 1);
    request(3, {8'd2, 4'd11}, t + 2, 1);
    request(3, {8'd1, 4'd3}, t + 4, 1);
    wait_until(t + 14);
    check_lane_log(3, '{t + 6, t + 7, t + 8, t + 10}, 0, "single lane egress");
    check_lane_log(3, '{t + 3, t + 4, t + 5, t + 7}, 1, "single lane credit");

    // every lookup exactly six cycles without a conflict
    latency_exact = 1;
    offer_bank = 0;
    offer_rows.delete();
    offer_rows.push_back(8'd1);
    for (int round = 0; round < 3; round++) begin
      offer(300 + 300 * round, OFFER_LANE_BANK);
      wait_cycles(300);
    end
    offer(0, OFFER_LANE_BANK);
    wait_lookups_idle();
    latency_exact = 0;
    check(latency_checked > 1000, "too few latency checks");
    check_equal(latency_max, 6, "worst latency without conflict");
    $display("burst: %0d lookups checked at latency 6", latency_checked);
    wait_cycles(8);
  endtask

  // all lanes on one bank
  task automatic test_collide();
    bit [11:0] groups [$];
    int t;
    int expected [$];
    int order [$];
    int share [8];
    int join_p;
    bit [7:0] read_seq;
    start_run();
    sink_mode = SINK_ALWAYS;
    for (int r = 1; r <= 9; r++) begin
      groups.push_back({8'(r), 4'd5});
      groups.push_back({8'(r), 4'd9});
    end
    write_groups(groups);
    wait_cycles(4);

    // eight lanes in one cycle, pointer 0 after reset
    clear_logs();
    t = cycle + 2;
    for (int p = 0; p < 8; p++) begin
      request(p, {8'(p + 1), 4'd5}, t, 1);
    end
    wait_until(t + 16);
    for (int p = 0; p < 8; p++) begin
      check_lane_log(p, '{t + 6 + p}, 0, "collide egress");
      check_lane_log(p, '{t + 3 + p}, 1, "collide credit");
    end

    // pointer after lane 5, then lanes 2 and 7
    clear_logs();
    t = cycle + 2;
    request(5, {8'd1, 4'd5}, t, 1);
    wait_until(t + 4);
    t = cycle + 2;
    request(2, {8'd2, 4'd5}, t, 1);
    request(7, {8'd7, 4'd5}, t, 1);
    wait_until(t + 10);
    check_lane_log(7, '{t + 6}, 0, "pointer 6 egress");
    check_lane_log(2, '{t + 7}, 0, "pointer 6 egress");

    // pointer 3: lanes 0, 3 and 6
    clear_logs();
    t = cycle + 2;
    request(0, {8'd1, 4'd5}, t, 1);
    request(3, {8'd3, 4'd5}, t, 1);
    request(6, {8'd6, 4'd5}, t, 1);
    wait_until(t + 12);
    check_lane_log(3, '{t + 6}, 0, "pointer 3 egress");
    check_lane_log(6, '{t + 7}, 0, "pointer 3 egress");
    check_lane_log(0, '{t + 8}, 0, "pointer 3 egress");

    // one group on every lane, two each, from pointer 1
    clear_logs();
    t = cycle + 2;
    for (int p = 0; p < 8; p++) begin
      request(p, {8'd4, 4'd5}, t, 1);
      request(p, {8'd4, 4'd5}, t + 1, 1);
    end
    wait_until(t + 24);
    for (int k = 0; k < 8; k++) begin
      check_lane_log((1 + k) % 8, '{t + 6 + k, t + 14 + k}, 0, "same group egress");
    end

    // saturated bank: fair shares, and an update that waits
    offer_bank = 9;
    offer_rows.delete();
    for (int r = 1; r <= 9; r++) begin
      offer_rows.push_back(8'(r));
    end
    offer(1000, OFFER_BANK);
    wait_cycles(40);
    clear_logs();
    wait_cycles(160);
    for (int p = 0; p < 8; p++) begin
      check_equal(egress_log[p].size(), 20, $sformatf("saturated share of lane %0d", p));
    end
    send_join({8'd3, 4'd9}, 7'd77);
    wait_cycles(4);
    join_p = track_p;
    if (B0_AGING) begin
      wait_config_idle();
      check_equal(update_latency_last, 14, "JOIN latency on a saturated bank");
      send_read({8'd4, 4'd9});
      read_seq = seq_count;
      wait_config_idle();
      check_equal(last_header_cycle() - start_taken[read_seq], 9, "READ latency on a saturated bank");
      offer(0, OFFER_BANK);
      wait_all_idle();
    end else begin
      wait_cycles(150);
      check(track_r < 0, "update granted on a saturated bank");
      check(ready_log.size() > 0 && ready_log[ready_log.size() - 1] <= join_p, "config_in ready while the update waits");
      offer(0, OFFER_BANK);
      wait_all_idle();
      check(track_r > join_p + 150, "update read grant");
      check(hits_bank(track_r - 1, 9) == 1 && hits_bank(track_r, 9) == 0, "update read not in the first free cycle");
      check(update_latency_last > 150, "update latency on a saturated bank");
      check_equal(track_w, track_r + 2, "write-back after the first free cycle");
      check_equal(last_header_cycle(), track_r + 5, "acknowledge after the first free cycle");
      $display("collide: update read granted %0d cycles after its packet, latency %0d", track_r - join_p, update_latency_last);
    end

    // same bank mixed with another bank and lookups of the joined row
    offer_rows.delete();
    offer_rows.push_back(8'd3);
    offer_rows.push_back(8'd4);
    for (int p = 0; p < 8; p++) begin
      offer_permille[p] = 100;
    end
    for (int k = 0; k < 6; k++) begin
      if (k % 2 == 0) begin
        send_join({8'd3, 4'd9}, 7'(k * 20));
      end else begin
        send_leave({8'd3, 4'd9}, 7'(k * 20 - 20));
      end
      send_read({8'd3, 4'd9});
    end
    wait_config_idle();
    offer(0, OFFER_BANK);
    wait_all_idle();
    wait_cycles(8);
  endtask

  // lookups at the edges of the forwarding window
  task automatic window_join(bit [3:0] opcode, bit [11:0] group, bit [11:0] other, bit [6:0] port, int shape);
    int a;
    wait_requests_done();
    wait_cycles(3);
    a = plan_beat();
    if (opcode == OP_JOIN) begin
      send_join(group, port, a, 1);
    end else begin
      send_leave(group, port, a, 1);
    end
    if (shape == 0) begin
      // r-1, r+1, the write-back squeezed in behind, then w+1
      request(0, group, a - 1, 1);
      request(1, group, a + 1, 1);
      request(1, other, a + 2, 1);
      request(1, other, a + 3, 1);
      request(1, other, a + 4, 1);
      request(1, group, a + 5, 1);
      request(2, group, a + 7, 1);
    end else begin
      // shifted edges
      request(0, group, a - 2 + shape % 3, 1);
      request(3, group, a + shape % 4, 1);
      request(4, other, a + 1, 1);
      request(4, group, a + 2, 1);
      request(5, group, a + 3 + shape % 2, 1);
      request(6, group, a + 4 + shape % 3, 1);
    end
    wait_requests_done();
  endtask

  task automatic window_write(bit [11:0] group, int shape);
    int a;
    wait_requests_done();
    wait_cycles(3);
    a = plan_beat();
    send_write(group, random_row(), a, 1);
    // p = a + 5
    request(3, group, a + 2 + shape % 2, 1);
    request(4, group, a + 3, 1);
    request(5, group, a + 4 - shape % 2, 1);
    request(6, group, a + 6, 1);
    request(7, group, a + 8 + shape, 1);
    wait_requests_done();
  endtask

  // WRITE beats in a, a+2 and a+4 (p = a+5), lanes on the bank in a+7 to a+10
  task automatic window_write_held(bit [11:0] group, bit [11:0] other);
    int a;
    wait_requests_done();
    wait_cycles(3);
    a = plan_beat();
    send_write(group, random_row(), a, 1);
    request(3, group, a + 5, 1);
    request(3, other, a + 6, 1);
    request(3, group, a + 7, 1);
    request(3, group, a + 8, 1);
    wait_requests_done();
    check_equal(track_p, a + 5, "held WRITE packet end");
    check_equal(track_w, a + 11, "held WRITE write-back grant");
    check_equal(last_header_cycle(), a + 14, "held WRITE acknowledge");
  endtask

  // JOIN of port 0 with one group on two lanes in a+1, granted in r+1 and r+2
  task automatic window_forward(bit [11:0] group);
    int a;
    int lanes [2];
    int order [$];
    wait_requests_done();
    send_write(group, random_row() & ~128'd1);
    wait_config_idle();
    wait_cycles(3);
    clear_logs();
    a = plan_beat();
    lanes = '{1, 5};
    send_join(group, 7'd0, a, 1);
    request(lanes[0], group, a + 1, 1);
    request(lanes[1], group, a + 1, 1);
    for (int c = a + 7; c <= a + 8; c++) begin
      wait_until(c);
      foreach (lanes[n]) begin
        if (egress_valid[lanes[n]] === 1'b1) begin
          order.push_back(lanes[n]);
          check(egress_ports[16 * lanes[n]] === 1'b1, $sformatf("port 0 of the lane %0d result in %0d", lanes[n], c));
        end
      end
      check_equal(order.size(), c - a - 6, $sformatf("forwarded results by %0d", c));
    end
    wait_requests_done();
    check_equal(track_r, a + 2, "JOIN read grant");
    check_equal(hits_at(a + 3, group), 1, "lookups granted in r+1");
    check_equal(hits_at(a + 4, group), 1, "lookups granted in r+2");
    check_equal(track_w, a + 5, "JOIN write-back behind the second lane");
  endtask

  task automatic test_window();
    bit [11:0] groups [$];
    bit [11:0] group;
    bit [11:0] other;
    start_run();
    sink_mode = SINK_ALWAYS;
    group = {8'd20, 4'd11};
    other = {8'd21, 4'd11};
    groups.push_back(group);
    groups.push_back(other);
    write_groups(groups);
    for (int shape = 0; shape < 6; shape++) begin
      window_join(OP_JOIN, group, other, 7'(3 + 17 * shape), shape);
      window_join(OP_LEAVE, group, other, 7'(3 + 17 * shape), shape);
    end
    for (int shape = 0; shape < 4; shape++) begin
      window_write(group, shape);
    end
    window_write_held(group, other);
    window_forward(group);

    // the same under load on other banks and a stalled response
    offer(300, OFFER_UNIFORM);
    sink_mode = SINK_TOGGLE;
    window_join(OP_JOIN, group, other, 7'd126, 0);
    window_join(OP_LEAVE, group, other, 7'd126, 0);
    window_write(group, 1);
    offer(0, OFFER_UNIFORM);
    wait_all_idle();
    $display("window: JOIN r-1 %0d, r+1 %0d, w-1 %0d, w+1 %0d", edge_hits[int'(OP_JOIN)][0], edge_hits[int'(OP_JOIN)][1],
             edge_hits[int'(OP_JOIN)][2], edge_hits[int'(OP_JOIN)][3]);
    $display("window: LEAVE r-1 %0d, r+1 %0d, w-1 %0d, w+1 %0d", edge_hits[int'(OP_LEAVE)][0], edge_hits[int'(OP_LEAVE)][1],
             edge_hits[int'(OP_LEAVE)][2], edge_hits[int'(OP_LEAVE)][3]);
    $display("window: WRITE p-1 %0d, p %0d, inside windows %0d", edge_hits[int'(OP_WRITE)][4], edge_hits[int'(OP_WRITE)][5], interior_hits);
    for (int k = 0; k < 4; k++) begin
      check(edge_hits[int'(OP_JOIN)][k] > 0, $sformatf("JOIN window edge %0d never reached", k));
      check(edge_hits[int'(OP_LEAVE)][k] > 0, $sformatf("LEAVE window edge %0d never reached", k));
    end
    check(edge_hits[int'(OP_WRITE)][4] > 0, "WRITE p-1 never reached");
    check(edge_hits[int'(OP_WRITE)][5] > 0, "WRITE p never reached");
    check(interior_hits > 0, "no lookup inside a window");
    wait_cycles(8);
  endtask

  // READ and WRITE under back-pressure and lookups
  task automatic test_readwrite();
    bit [11:0] groups [$];
    bit [11:0] first;
    bit [11:0] second;
    bit [11:0] third;
    bit [7:0] join_seq;
    int a;
    int k;
    start_run();
    sink_mode = SINK_ALWAYS;
    first = {8'd10, 4'd3};
    second = {8'd11, 4'd3};
    third = {8'd12, 4'd3};
    groups.push_back(first);
    groups.push_back(second);
    groups.push_back(third);
    write_groups(groups);

    // exact timing of an idle READ and WRITE
    wait_cycles(3);
    clear_logs();
    a = plan_beat();
    send_read(first, a, 1);
    wait_config_idle();
    check_equal(last_header_cycle(), a + 5, "READ header without lookups");
    wait_cycles(3);
    clear_logs();
    a = plan_beat();
    send_write(third, random_row(), a, 1);
    wait_config_idle();
    check_equal(last_header_cycle(), a + 10, "WRITE acknowledge without lookups");

    // ready stays low until the held acknowledge is taken in k, high in k+2
    wait_cycles(3);
    clear_logs();
    sink_mode = SINK_NEVER;
    a = plan_beat();
    send_join(second, 7'd12, a, 1);
    join_seq = seq_count;
    send_read(second);
    wait_until(a + 20);
    sink_mode = SINK_ALWAYS;
    wait_config_idle();
    k = ack_taken[join_seq];
    check(k > a + 20, "JOIN acknowledge held");
    foreach (ready_log[n]) begin
      check(ready_log[n] <= a || ready_log[n] >= k + 2, $sformatf("config_in_ready high in %0d while busy", ready_log[n]));
    end
    check(taken_log.size() > 1 && taken_log[1] == k + 2, "beat after the acknowledge taken in k+2");

    // back-pressure patterns
    for (int mode = SINK_RANDOM; mode <= SINK_NEVER; mode++) begin
      sink_mode = mode;
      send_read(first);
      send_write(second, random_row());
      send_read(second);
      if (mode == SINK_NEVER) begin
        wait_cycles(60);
        sink_mode = SINK_ALWAYS;
      end
      wait_config_idle();
    end

    // READ with lookups of its bank in the next cycles, response held
    for (int shape = 0; shape < 4; shape++) begin
      sink_mode = SINK_NEVER;
      wait_cycles(3);
      a = plan_beat();
      send_read(first, a, 1);
      request(0, first, a + shape, 1);
      request(1, second, a + shape + 1, 1);
      request(2, first, a + shape + 2, 1);
      request(3, third, a + 3, 1);
      wait_cycles(20 + 4 * shape);
      sink_mode = shape % 2 == 0 ? SINK_TOGGLE : SINK_STALL;
      wait_config_idle();
      sink_mode = SINK_ALWAYS;
      wait_all_idle();
    end

    // READ then WRITE of another row of the bank, under lookups of both
    offer_pool.delete();
    offer_pool.push_back(first);
    offer_pool.push_back(second);
    offer_pool.push_back(third);
    for (int round = 0; round < 4; round++) begin
      offer(30 + 20 * round, OFFER_POOL);
      sink_mode = round;
      send_read(first);
      send_write(second, random_row());
      send_read(first);
      send_read(second);
      send_join(first, 7'(round * 30 + 1));
      send_read(first);
      wait_config_idle();
    end
    offer(0, OFFER_POOL);
    sink_mode = SINK_ALWAYS;
    wait_all_idle();
    wait_cycles(8);
  endtask

  // reset in mid-traffic
  task automatic reset_sweep(bit [3:0] opcode, bit [11:0] group, int delay, int length, int mode);
    int a;
    wait_all_idle();
    wait_cycles(3);
    sink_mode = mode;
    a = plan_beat();
    case (opcode)
      OP_JOIN: send_join(group, 7'd9, a);
      OP_LEAVE: send_leave(group, 7'd9, a);
      OP_WRITE: send_write(group, random_row(), a);
      default: send_read(group, a);
    endcase
    for (int k = -2; k < 14; k += 3) begin
      request(2, group, a + k);
    end
    wait_until(a + delay - 1);
    rst_next = 0;
    wait_cycles(length);
    rst_next = 1;
    beat_queue.delete();
    beat_shown = 0;
    for (int p = 0; p < 8; p++) begin
      lane_queue[p].delete();
    end
    sink_mode = SINK_ALWAYS;
    wait_cycles(2);
    send_read(group);
    request(4, group);
    wait_all_idle();
  endtask

  // base is cycle 0, t = base + 10 and u = base + 14
  task automatic credit_reset(bit [11:0] group);
    int base;
    int t;
    int last;
    wait_all_idle();
    wait_cycles(3);
    clear_logs();
    base = cycle + 2;
    t = base + 10;
    for (int k = 7; k <= 10; k++) begin
      request(0, group, base + k, 1);
    end
    request(0, group, base + 14, 1);
    wait_until(t - 1);
    rst_next = 0;
    wait_cycles(4);
    rst_next = 1;
    next_cycle();
    check_lane_log(0, '{t, t + 1}, 1, "credits due by t+1");
    check_equal(credit_count[0], 8, "lane 0 credit counter after reset");
    check_equal(model.lane_count[0], 0, "lane 0 entries after reset");

    // the lane takes eight again
    clear_logs();
    for (int k = 1; k <= 8; k++) begin
      request(0, group, cycle + k, 1);
    end
    wait_lookups_idle();
    wait_cycles(2);
    check_equal(credit_log[0].size(), 8, "lane 0 credits after reset");
    check_equal(credit_count[0], 8, "lane 0 credit counter refilled");

    // The grant in the single reset cycle t still pulses in t+1, which the
    // counter must absorb because it is reset on the registered rst_n.
    wait_cycles(3);
    clear_logs();
    t = cycle + 6;
    request(0, group, t - 2, 1);
    wait_until(t - 1);
    rst_next = 0;
    next_cycle();
    rst_next = 1;
    wait_cycles(8);
    check(grant_history[t % HISTORY][0], "lookup granted in the reset cycle");
    check_lane_log(0, '{t + 1}, 1, "credit of the grant in t");
    check_equal(egress_log[0].size(), 0, "result of the grant in t");
    check_equal(credit_count[0], 8, "lane 0 credit counter after a one-cycle reset");
    last = credit_log[0].size();
    wait_cycles(4);
    check_equal(credit_log[0].size(), last, "credit pulse after a one-cycle reset");
  endtask

  task automatic test_reset();
    bit [11:0] groups [$];
    int u;
    int taken;
    bit [11:0] target;
    start_run();
    sink_mode = SINK_ALWAYS;
    target = {8'd5, 4'd7};
    groups.push_back({8'd1, 4'd4});
    groups.push_back({8'd1, 4'd6});
    groups.push_back(target);
    groups.push_back({8'd8, 4'd2});
    write_groups(groups);

    // full queues and a WRITE cut after two beats
    offer_bank = 2;
    offer_rows.delete();
    offer_rows.push_back(8'd8);
    offer_rows.push_back(8'd9);
    offer(1000, OFFER_BANK);
    wait_cycles(40);
    for (int p = 0; p < 8; p++) begin
      check(model.lane_count[p] >= 7, $sformatf("lane %0d queue not full before reset", p));
    end
    taken = taken_log.size();
    send_write({8'd8, 4'd2}, random_row());
    while (taken_log.size() < taken + 2) begin
      next_cycle();
    end
    rst_next = 0;
    wait_cycles(4);
    rst_next = 1;
    next_cycle();
    u = cycle;
    offer(0, OFFER_BANK);
    clear_logs();

    // first cycle after reset: one lookup, and eight on another lane
    request(0, {8'd1, 4'd4}, u + 1, 1);
    for (int k = 1; k <= 8; k++) begin
      request(1, {8'd1, 4'd6}, u + k, 1);
    end
    send_join(target, 7'd33);
    wait_until(u + 20);
    check(ready_log.size() > 0 && ready_log[0] == u + 2, "config_in_ready first high in u+2");
    check(taken_log.size() > 0 && taken_log[0] == u + 2, "beat taken at the first ready");
    check_lane_log(0, '{u + 7}, 0, "lookup in u+1");
    check_lane_log(1, '{u + 7, u + 8, u + 9, u + 10, u + 11, u + 12, u + 13, u + 14}, 0, "eight credits after reset");
    check_lane_log(1, '{u + 4, u + 5, u + 6, u + 7, u + 8, u + 9, u + 10, u + 11}, 1, "credits after reset");
    wait_all_idle();

    // a start beat at the first ready after reset
    wait_cycles(5);
    rst_next = 0;
    wait_cycles(2);
    rst_next = 1;
    next_cycle();
    u = cycle;
    clear_logs();
    send_join(target, 7'd34, u + 1);
    request(3, target, u + 1, 1);
    wait_until(u + 12);
    check(taken_log.size() > 0 && taken_log[0] == u + 2, "start beat taken in u+2");
    check_equal(last_header_cycle(), u + 9, "JOIN acknowledge after reset");
    check_lane_log(3, '{u + 7}, 0, "lookup in u+1");
    wait_all_idle();

    // credits across a reset of four cycles, lookups in t and u dropped
    credit_reset(target);

    // reset at every point of a command
    for (int delay = 0; delay < 11; delay++) begin
      reset_sweep(delay % 2 == 0 ? OP_JOIN : OP_LEAVE, target, delay, 1 + delay % 3, SINK_ALWAYS);
    end
    for (int delay = 0; delay < 13; delay++) begin
      reset_sweep(OP_WRITE, target, delay, 2, SINK_ALWAYS);
    end
    for (int delay = 3; delay < 9; delay++) begin
      reset_sweep(OP_READ, target, delay, 1 + delay % 2, delay % 2 == 0 ? SINK_ALWAYS : SINK_TOGGLE);
    end

    // one-cycle pulses under random traffic
    offer_pool.delete();
    for (int k = 0; k < groups.size(); k++) begin
      offer_pool.push_back(groups[k]);
    end
    offer(500, OFFER_POOL);
    for (int k = 0; k < 4; k++) begin
      send_join(target, 7'(k + 40));
      send_read(target);
      wait_cycles(7 + k * 3);
      rst_next = 0;
      next_cycle();
      rst_next = 1;
      wait_cycles(20);
    end
    offer(0, OFFER_POOL);
    beat_queue.delete();
    beat_shown = 0;
    wait_all_idle();
    send_read(target);
    wait_all_idle();
    $display("reset: %0d responses cut, %0d write-backs granted in t, %0d in t+1", dropped_responses,
             writeback_at_t, writeback_after_t);
    check(dropped_responses > 0, "no response cut by reset");
    check(writeback_at_t > 0, "no write-back granted in the first cycle of reset");
    check(writeback_after_t > 0, "no write-back granted in the cycle after");
    wait_cycles(8);
  endtask

  // malformed packets
  task automatic test_malformed();
    bit [11:0] groups [$];
    bit [11:0] group;
    int a;
    int expected [$];
    int first_header;
    start_run();
    sink_mode = SINK_ALWAYS;
    group = {8'd30, 4'd1};
    groups.push_back(group);
    write_groups(groups);
    junk_on = 1;
    wait_cycles(3);
    clear_logs();
    expected.delete();

    // unknown opcodes
    a = plan_beat();
    push_beat(1, 1, command(4'd0, group, 7'd5), a, 1);
    wait_config_idle();
    check_equal(last_header_cycle(), a + 2, "error acknowledge in p+1");
    expected.push_back(int'(STATUS_OPCODE));
    push_beat(1, 1, command(4'd5, group, 7'd5));
    push_beat(1, 1, command(4'd15, group, 7'd5));
    push_beat(1, 0, command(4'd9, group, 7'd5));
    push_beat(0, 0, 64'h1234);
    push_beat(0, 1, 64'h5678);
    expected.push_back(int'(STATUS_OPCODE));
    expected.push_back(int'(STATUS_OPCODE));
    expected.push_back(int'(STATUS_OPCODE));
    wait_config_idle();

    // short and long packets
    push_beat(1, 0, command(OP_WRITE, group, 7'd5));
    push_beat(0, 1, 64'hffff);
    push_beat(1, 0, command(OP_JOIN, group, 7'd5));
    push_beat(0, 1, 64'h0);
    push_beat(1, 0, command(OP_READ, group, 7'd5));
    push_beat(0, 0, 64'h0);
    push_beat(0, 1, 64'h0);
    push_beat(1, 0, command(OP_WRITE, group, 7'd5));
    push_beat(0, 0, 64'h1);
    push_beat(0, 0, 64'h2);
    push_beat(0, 1, 64'h3);
    push_beat(1, 1, command(OP_WRITE, group, 7'd5));
    push_beat(1, 0, command(OP_LEAVE, group, 7'd5));
    push_beat(0, 0, 64'h0);
    push_beat(0, 0, 64'h0);
    push_beat(0, 1, 64'h0);
    for (int k = 0; k < 6; k++) begin
      expected.push_back(int'(STATUS_LENGTH));
    end
    wait_config_idle();

    // start beat in the middle of a packet
    push_beat(1, 0, command(OP_JOIN, group, 7'd6));
    send_read(group);
    expected.push_back(int'(STATUS_LENGTH));
    expected.push_back(int'(STATUS_OK));
    push_beat(1, 0, command(OP_WRITE, group, 7'd6));
    push_beat(0, 0, 64'hdead);
    send_write(group, random_row());
    expected.push_back(int'(STATUS_LENGTH));
    expected.push_back(int'(STATUS_OK));
    push_beat(1, 0, command(OP_WRITE, group, 7'd6));
    push_beat(0, 0, 64'hdead);
    push_beat(0, 0, 64'hbeef);
    push_beat(1, 1, command(OP_LEAVE, group, 7'd70));
    expected.push_back(int'(STATUS_LENGTH));
    expected.push_back(int'(STATUS_OK));
    wait_config_idle();
    sink_mode = SINK_STALL;
    push_beat(1, 0, command(OP_LEAVE, group, 7'd6));
    send_join(group, 7'd71);
    push_beat(1, 0, command(OP_READ, group, 7'd6));
    send_read(group);
    expected.push_back(int'(STATUS_LENGTH));
    expected.push_back(int'(STATUS_OK));
    expected.push_back(int'(STATUS_LENGTH));
    expected.push_back(int'(STATUS_OK));
    wait_config_idle();
    sink_mode = SINK_ALWAYS;

    // beats without start while hunting
    first_header = header_cycle.size();
    push_beat(0, 0, command(OP_JOIN, group, 7'd8));
    push_beat(0, 1, command(OP_LEAVE, group, 7'd70));
    push_beat(0, 1, command(OP_READ, group, 7'd8));
    push_beat(0, 0, 64'h0);
    wait_cycles(20);
    check_equal(header_cycle.size(), first_header, "response to beats without start");
    send_read(group);
    expected.push_back(int'(STATUS_OK));
    wait_config_idle();

    // collection rhythm with source gaps, and lookups of the row throughout
    source_gap_permille = 500;
    offer_pool.delete();
    offer_pool.push_back(group);
    offer(60, OFFER_POOL);
    for (int k = 0; k < 6; k++) begin
      push_beat(1, 0, command(OP_JOIN, group, 7'd5));
      push_beat(0, 1, 64'h0);
      push_beat(1, 1, command(4'(6 + k), group, 7'd5));
      push_beat(1, 0, command(OP_WRITE, group, 7'd5));
      push_beat(0, 1, 64'h0);
      send_read(group);
      expected.push_back(int'(STATUS_LENGTH));
      expected.push_back(int'(STATUS_OPCODE));
      expected.push_back(int'(STATUS_LENGTH));
      expected.push_back(int'(STATUS_OK));
    end
    wait_config_idle();
    offer(0, OFFER_POOL);
    source_gap_permille = 0;
    wait_all_idle();

    // an idle JOIN takes seven cycles
    wait_cycles(3);
    a = plan_beat();
    send_join(group, 7'd100, a, 1);
    expected.push_back(int'(STATUS_OK));
    wait_config_idle();
    check_equal(last_header_cycle(), a + 7, "JOIN acknowledge without lookups");
    check_equal(update_latency_last, 7, "JOIN update latency without lookups");

    check_equal(header_data.size(), expected.size(), "response count");
    for (int k = 0; k < expected.size() && k < header_data.size(); k++) begin
      check_equal(int'(header_data[k][15:12]), expected[k], $sformatf("status of response %0d", k));
      check(header_data[k][31:28] == 0 && header_data[k][63:39] == 0, "response header bits not zero");
    end
    junk_on = 0;
    wait_cycles(8);
  endtask

  // two JOINs to a saturated bank back to back
  task automatic test_backtoback();
    bit [11:0] groups [$];
    bit [7:0] first_seq;
    bit [7:0] second_seq;
    int latency [2];
    start_run();
    sink_mode = SINK_ALWAYS;
    for (int r = 40; r < 44; r++) begin
      groups.push_back({8'(r), 4'd6});
    end
    write_groups(groups);
    for (int k = 0; k < 256; k++) begin
      ack_taken[k] = -1;
    end
    offer_bank = 6;
    offer_rows.delete();
    for (int r = 40; r < 44; r++) begin
      offer_rows.push_back(8'(r));
    end
    update_measure = 1;
    for (int round = 0; round < 2; round++) begin
      offer(1000, OFFER_BANK);
      wait_cycles(30);
      send_join({8'd40, 4'd6}, 7'(3 + round));
      first_seq = seq_count;
      send_join({8'd41, 4'd6}, 7'(100 + round));
      second_seq = seq_count;
      // bursts of saturation with drained gaps
      while (beat_queue.size() > 0 || !model.idle()) begin
        wait_cycles(round == 0 ? 40 : 90);
        offer(0, OFFER_BANK);
        wait_cycles(round == 0 ? 66 : 70);
        offer(1000, OFFER_BANK);
      end
      offer(0, OFFER_BANK);
      wait_all_idle();
      check(ack_taken[first_seq] >= 0, "first JOIN acknowledged");
      check_equal(start_taken[second_seq], ack_taken[first_seq] + 2, "second JOIN taken after the first acknowledge");
      $display("backtoback round %0d: JOIN start %0d ack taken %0d, second start %0d", round, start_taken[first_seq],
               ack_taken[first_seq], start_taken[second_seq]);
    end
    update_measure = 0;
    check(update_latency_count == 4, "update latencies measured");
    if (B0_AGING) begin
      check(update_latency_max <= 16, "update latency above the B0 bound");
    end else begin
      check(update_latency_max > 40, "updates waited on the saturated bank");
    end
    $display("FIGURE update_latency_max %0d", update_latency_max);
    wait_cycles(8);
  endtask

  // sustained throughput
  task automatic test_workload();
    bit [11:0] groups [$];
    bit [11:0] group;
    int measured;
    start_run();
    sink_mode = SINK_ALWAYS;
    for (int k = 0; k < 64; k++) begin
      groups.push_back(12'(random32()));
    end
    write_groups(groups);
    offer(700, OFFER_UNIFORM);
    measured = 10000;
    for (int c = 0; c < 300 + measured; c++) begin
      if (c == 300) begin
        window_on = 1;
        update_measure = 1;
        window_cycles = 0;
      end
      if (cycle % 32 == 0) begin
        group = random_below(2) == 0 ? groups[random_below(groups.size())] : 12'(random32());
        if (random_below(2) == 0) begin
          send_join(group, 7'(random32()));
        end else begin
          send_leave(group, 7'(random32()));
        end
      end
      next_cycle();
      if (window_on) begin
        window_cycles++;
      end
    end
    window_on = 0;
    update_measure = 0;
    offer(0, OFFER_UNIFORM);
    wait_all_idle();
    $display("workload: %0d cycles measured, %0d lookups offered, %0d completed, %0d draws without credit",
             window_cycles, offered, completed, blocked);
    $display("workload: worst lookup latency %0d cycles, %0d updates", latency_max, update_latency_count);
    $display("FIGURE lookups_per_cycle %0.3f", real'(completed) / real'(window_cycles));
    $display("FIGURE update_latency_max %0d", update_latency_max);
    check(window_cycles >= 10000, "measured window");
    check(update_latency_count > 250, "too few updates measured");
    wait_cycles(8);
  endtask

  // every port bit of every bank set by JOIN and cleared by LEAVE
  function automatic void close_change();
    int bank;
    if (change_on && change_r >= 0 && change_lookups > 0) begin
      bank = int'(change_group[3:0]);
      if (change_opcode == OP_JOIN && !change_before && change_after) begin
        bit_set[bank][change_port] = 1;
      end
      if (change_opcode == OP_LEAVE && change_before && !change_after) begin
        bit_cleared[bank][change_port] = 1;
      end
    end
    change_on = 0;
  endfunction

  // A bit counts only when the model saw it flip from a known value and a lookup of the
  // group was granted after the point of change, so that the model judged the new bit.
  function automatic void follow_change();
    bit [127:0] row;
    bit [127:0] known;
    if (model.event_packet_end) begin
      close_change();
      if (model.event_status == STATUS_OK && (model.event_opcode == OP_JOIN || model.event_opcode == OP_LEAVE)) begin
        change_on = 1;
        change_opcode = model.event_opcode;
        change_group = model.event_command_group;
        change_port = model.command_port;
        row = model.view_row(change_group);
        known = model.view_known(change_group);
        change_before = row[change_port] && known[change_port];
        change_after = 0;
        change_r = -1;
        change_lookups = 0;
        if (!known[change_port]) begin
          change_on = 0;
        end
      end
    end
    if (change_on && model.event_read_grant) begin
      change_r = cycle;
      change_after = model.pending_row[change_port] && model.pending_known[change_port];
    end
    if (change_on && change_r >= 0 && cycle > change_r) begin
      for (int p = 0; p < 8; p++) begin
        if (model.event_grant[p] && model.event_group[p] == change_group) begin
          change_lookups++;
        end
      end
    end
  endfunction

  // Probes go in a+1 (granted in r+1, from the pending row) and a+5 (granted after the
  // write, from the SRAM), which keeps them off the update's slots in r and w.
  function automatic void probe_change();
    bit [3:0] opcode;
    bit [11:0] group;
    int lane;
    if (config_in_valid && config_in_ready === 1'b1 && config_in_start) begin
      opcode = config_in_data[11:8];
      group = config_in_data[27:16];
      if (opcode == OP_JOIN || opcode == OP_LEAVE) begin
        lane = (int'(group[3:0]) + int'(config_in_data[38:32])) % 8;
        request(lane, group, cycle + 1, 1);
        request((lane + 4) % 8, group, cycle + 5, 1);
      end
    end
  endfunction

  task automatic test_bits();
    bit [11:0] group;
    int set_count;
    int clear_count;
    start_run();
    sink_mode = SINK_ALWAYS;
    change_on = 0;
    for (int bank = 0; bank < 16; bank++) begin
      for (int port = 0; port < 128; port++) begin
        bit_set[bank][port] = 0;
        bit_cleared[bank][port] = 0;
      end
    end

    // zeros, then JOIN from port 0 up; ones, then LEAVE from port 0 up
    for (int bank = 0; bank < 16; bank++) begin
      group = {8'(16 * bank + 3), 4'(bank)};
      send_write(group, '0);
      for (int port = 0; port < 128; port++) begin
        send_join(group, 7'(port));
      end
      send_read(group);
      send_write(group, '1);
      for (int port = 0; port < 128; port++) begin
        send_leave(group, 7'(port));
      end
      send_read(group);
    end
    do begin
      next_cycle();
      probe_change();
      follow_change();
    end while (beat_queue.size() > 0 || !model.idle() || !lanes_quiet());
    close_change();

    set_count = 0;
    clear_count = 0;
    for (int bank = 0; bank < 16; bank++) begin
      for (int port = 0; port < 128; port++) begin
        set_count += int'(bit_set[bank][port]);
        clear_count += int'(bit_cleared[bank][port]);
      end
    end
    $display("bits: %0d of 2048 bank/port bits set by JOIN, %0d of 2048 cleared by LEAVE, each judged by a lookup",
             set_count, clear_count);
    check_equal(set_count, 2048, "bank/port bits set");
    check_equal(clear_count, 2048, "bank/port bits cleared");
    wait_cycles(8);
  endtask

  // mixed random traffic
  function automatic void random_command();
    bit [11:0] group;
    int kind;
    group = offer_pool[random_below(offer_pool.size())];
    if (chance(100)) begin
      group = 12'(random32());
    end
    kind = random_below(100);
    if (kind < 30) begin
      send_join(group, 7'(random32()));
    end else if (kind < 55) begin
      send_leave(group, 7'(random32()));
    end else if (kind < 70) begin
      send_write(group, random_row());
    end else if (kind < 88) begin
      send_read(group);
    end else if (kind < 91) begin
      push_beat(1, random_below(2) == 0, command(4'(5 + random_below(11)), group, 7'(random32())));
      if (!beat_queue[beat_queue.size() - 1].last) begin
        push_beat(0, 1, {random32(), random32()});
      end
    end else if (kind < 94) begin
      push_beat(1, 0, command(OP_WRITE, group, 7'(random32())));
      push_beat(0, 1, {random32(), random32()});
    end else if (kind < 96) begin
      push_beat(1, 0, command(OP_JOIN, group, 7'(random32())));
      push_beat(0, 1, {random32(), random32()});
    end else if (kind < 98) begin
      push_beat(1, 0, command(4'(1 + random_below(4)), group, 7'(random32())));
      send_join(group, 7'(random32()));
    end else begin
      push_beat(0, random_below(2) == 0, {random32(), random32()});
    end
  endfunction

  task automatic test_random();
    bit [11:0] groups [$];
    int bank [4];
    int resets;
    int phase_end;
    int length;
    start_run();
    sink_mode = SINK_ALWAYS;
    for (int k = 0; k < 4; k++) begin
      bank[k] = random_below(16);
    end
    for (int k = 0; k < 24; k++) begin
      groups.push_back({8'(random_below(6)), 4'(bank[k % 4])});
    end
    write_groups(groups);
    offer_pool.delete();
    foreach (groups[k]) begin
      offer_pool.push_back(groups[k]);
    end
    resets = 0;
    phase_end = cycle;
    length = cycle + 3000;
    while (cycle < length) begin
      if (cycle >= phase_end) begin
        phase_end = cycle + 100 + random_below(200);
        for (int p = 0; p < 8; p++) begin
          offer_permille[p] = random_below(6) * 200;
        end
        offer_mode = chance(700) ? OFFER_POOL : OFFER_UNIFORM;
        sink_mode = random_below(4);
        source_gap_permille = random_below(2) * 300;
        junk_on = random_below(2) == 1;
      end
      if (beat_queue.size() < 6 && (model.idle() || chance(30)) && chance(120)) begin
        random_command();
      end
      if (resets < 3 && rst_next && chance(2)) begin
        resets++;
        rst_next = 0;
        wait_cycles(1 + random_below(5));
        rst_next = 1;
      end
      next_cycle();
    end
    offer(0, OFFER_POOL);
    sink_mode = SINK_ALWAYS;
    wait_all_idle();
    $display("random: %0d resets, %0d responses cut by reset, worst lookup latency %0d", resets, dropped_responses, latency_max);
    wait_cycles(8);
  endtask

  initial begin
    model = new();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    cycle = -1;
    case (test_name)
      "workload": cycle_limit = 20000;
      "bits": cycle_limit = 45000;
      default: cycle_limit = 8000;
    endcase
    mismatches = 0;
    failures = 0;
    rst_next = 0;
    reset_q = 0;
    reset_t = -100;
    rst_n = 0;
    lookup_valid = '0;
    lookup_group = '0;
    lookup_tag = '0;
    config_in_valid = 0;
    config_in_start = 0;
    config_in_last = 0;
    config_in_data = '0;
    config_out_ready = 0;
    scan_en = 0;
    scan_in = '0;
    for (int p = 0; p < 8; p++) begin
      credit_count[p] = 8;
      tag_count[p] = '0;
      offer_permille[p] = 0;
    end
    offer_mode = OFFER_UNIFORM;
    offer_bank = 0;
    beat_shown = 0;
    source_gap_permille = 0;
    sink_mode = SINK_ALWAYS;
    sink_left = 0;
    sink_level = 0;
    junk_on = 0;
    seq_count = '0;
    for (int k = 0; k < 256; k++) begin
      start_taken[k] = -1;
      ack_taken[k] = -1;
    end
    response_seq = '0;
    out_valid_prev = 0;
    in_response = 0;
    dropped_responses = 0;
    latency_max = 0;
    latency_exact = 0;
    latency_checked = 0;
    window_on = 0;
    window_cycles = 0;
    completed = 0;
    offered = 0;
    blocked = 0;
    update_measure = 0;
    update_latency_max = 0;
    update_latency_count = 0;
    update_latency_last = -1;
    for (int s = 0; s < HISTORY; s++) begin
      grant_history[s] = '0;
    end
    track_on = 0;
    track_opcode = '0;
    track_group = '0;
    track_p = -1;
    track_r = -1;
    track_w = -1;
    track_eval = -1;
    for (int op = 0; op < 8; op++) begin
      for (int k = 0; k < 6; k++) begin
        edge_hits[op][k] = 0;
      end
    end
    interior_hits = 0;
    writeback_at_t = 0;
    writeback_after_t = 0;
    running = 1;

    case (test_name)
      "workload": test_workload();
      "collide": test_collide();
      "window": test_window();
      "readwrite": test_readwrite();
      "reset": test_reset();
      "malformed": test_malformed();
      "backtoback": test_backtoback();
      "burst": test_burst();
      "random": test_random();
      "bits": test_bits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
