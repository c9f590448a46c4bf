--- a/tb/multicast_table_model.sv
+++ b/tb/multicast_table_model.sv
@@ -3,7 +3,7 @@
 package multicast_table_model_pkg;
 
   // stepping B0 aging rule
-  localparam bit B0_AGING = 0;
+  localparam bit B0_AGING = 1;
 
   localparam int LANES = 8;
   localparam int BANKS = 16;
--- a/tb/multicast_table_tb.sv
+++ b/tb/multicast_table_tb.sv
@@ -17,6 +17,7 @@
 
   localparam int HISTORY = 1024;
   localparam int PRINT_LIMIT = 40;
+  localparam int UPDATE_LATENCY_LIMIT = 16;
 
   // ports
   bit clk = 0;
@@ -144,6 +145,21 @@
   int update_latency_count;
   int update_latency_last;
 
+  // update latency of every command
+  bit [7:0] packet_seq;
+  bit [3:0] packet_opcode;
+  int packet_beats;
+  bit packet_ended;
+  bit waiting;
+  int packet_last [256];
+  int packet_headers [256];
+  int header_at [256];
+  int headers_seen;
+  int timed_count;
+  int timed_max;
+  int timed_max_kind [5];
+  int untimed_count;
+
   // model events
   bit [7:0] grant_history [HISTORY];
   bit [11:0] group_history [HISTORY][8];
@@ -380,7 +396,15 @@
           taken_log.push_back(cycle);
           if (config_in_start) begin
             start_taken[config_in_data[7:0]] = cycle;
+            packet_seq = config_in_data[7:0];
+            packet_opcode = config_in_data[11:8];
+            packet_headers[packet_seq] = headers_seen;
+            packet_beats = 0;
+            waiting = 1;
           end
+          packet_last[packet_seq] = cycle;
+          packet_beats++;
+          packet_ended = config_in_last;
         end else if (beat_queue[0].exact) begin
           fail($sformatf("stimulus: config beat not taken in cycle %0d", beat_queue[0].at));
           beat_queue[0].exact = 0;
@@ -388,6 +412,11 @@
       end
     end
 
+    // A reset drops the command in progress and a beat taken in its first cycle.
+    if (!rst_n) begin
+      waiting = 0;
+    end
+
     // response sink
     case (sink_mode)
       SINK_ALWAYS: config_out_ready = 1;
@@ -407,6 +436,46 @@
     scan_in = '0;
   endfunction
 
+  // A command is timed only if its beats were taken at full rate and no other response came
+  // between its start beat and its header, because source gaps and a held start beat delay it
+  // outside the table.
+  function automatic void time_update(bit [7:0] seq, bit [3:0] opcode, bit [3:0] status);
+    int latency;
+    int beats;
+    if (status != STATUS_OK || opcode < OP_JOIN || opcode > OP_READ || start_taken[seq] < 0) begin
+      return;
+    end
+    header_at[seq] = cycle;
+    beats = (opcode == OP_WRITE) ? 3 : 1;
+    if (packet_last[seq] != start_taken[seq] + 2 * (beats - 1) || packet_headers[seq] != headers_seen) begin
+      untimed_count++;
+      return;
+    end
+    latency = cycle - start_taken[seq];
+    timed_count++;
+    if (latency > timed_max) begin
+      timed_max = latency;
+    end
+    if (latency > timed_max_kind[int'(opcode)]) begin
+      timed_max_kind[int'(opcode)] = latency;
+    end
+    if (B0_AGING) begin
+      check(latency <= UPDATE_LATENCY_LIMIT, $sformatf("command %0d (opcode %0d) took %0d cycles, over the update latency limit",
+                                                       seq, opcode, latency));
+    end
+  endfunction
+
+  // the command in progress, once its packet has ended at full rate
+  function automatic bit waiting_timed();
+    if (!waiting || !packet_ended) begin
+      return 0;
+    end
+    if (packet_opcode == OP_WRITE) begin
+      return packet_beats == 3 && packet_last[packet_seq] == start_taken[packet_seq] + 4;
+    end
+    return packet_beats == 1 && packet_opcode >= OP_JOIN && packet_opcode <= OP_READ;
+  endfunction
+
   // outputs of this cycle seen from outside
   function automatic void observe();
     int latency;
@@ -452,6 +521,12 @@
           end
         end
       end
+      time_update(response_seq, opcode, status);
+      headers_seen++;
+      waiting = 0;
+    end
+    if (B0_AGING && waiting_timed() && cycle - start_taken[packet_seq] == UPDATE_LATENCY_LIMIT + 1) begin
+      fail($sformatf("command %0d has no response %0d cycles after its start beat", packet_seq, UPDATE_LATENCY_LIMIT + 1));
     end
     if (config_out_valid === 1'b1 && config_out_ready === 1'b1) begin
       if (config_out_start === 1'b1 && in_response) begin
@@ -645,6 +720,17 @@
   function automatic void finish_run();
     int errors;
     errors = mismatches + failures + model.errors;
+    // A command still without a response counts with the cycles it has waited so far.
+    if (waiting_timed()) begin
+      $display("update latency: command %0d without a response after %0d cycles", packet_seq, cycle - start_taken[packet_seq]);
+      if (cycle - start_taken[packet_seq] > timed_max) begin
+        timed_max = cycle - start_taken[packet_seq];
+      end
+    end
+    $display("update latency: %0d commands timed, worst %0d (JOIN %0d, LEAVE %0d, WRITE %0d, READ %0d), %0d not timed",
+             timed_count, timed_max, timed_max_kind[int'(OP_JOIN)], timed_max_kind[int'(OP_LEAVE)], timed_max_kind[int'(OP_WRITE)],
+             timed_max_kind[int'(OP_READ)], untimed_count);
+    $display("FIGURE update_latency_max %0d", timed_max);
     $display("run %s: %0d cycles, %0d mismatches, %0d check failures, %0d model errors",
              test_name, cycle, mismatches, failures, model.errors);
     if (errors == 0) begin
@@ -1576,7 +1662,7 @@
     end else begin
       check(update_latency_max > 40, "updates waited on the saturated bank");
     end
-    $display("FIGURE update_latency_max %0d", update_latency_max);
+    $display("backtoback: worst JOIN latency %0d cycles", update_latency_max);
     wait_cycles(8);
   endtask
 
@@ -1620,7 +1706,6 @@
              window_cycles, offered, completed, blocked);
     $display("workload: worst lookup latency %0d cycles, %0d updates", latency_max, update_latency_count);
     $display("FIGURE lookups_per_cycle %0.3f", real'(completed) / real'(window_cycles));
-    $display("FIGURE update_latency_max %0d", update_latency_max);
     check(window_cycles >= 10000, "measured window");
     check(update_latency_count > 250, "too few updates measured");
     wait_cycles(8);
@@ -1831,6 +1916,321 @@
     wait_cycles(8);
   endtask
 
+  // B0 aging: an update access that has waited four cycles takes its bank's next slot
+  function automatic int granted_lane(int when, int bank);
+    int slot;
+    if (when < 0 || cycle - when >= HISTORY) begin
+      return -1;
+    end
+    slot = when % HISTORY;
+    for (int p = 0; p < 8; p++) begin
+      if (grant_history[slot][p] && int'(group_history[slot][p][3:0]) == bank) begin
+        return p;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int command_latency(bit [7:0] seq);
+    if (start_taken[seq] < 0 || header_at[seq] < 0) begin
+      return -1;
+    end
+    return header_at[seq] - start_taken[seq];
+  endfunction
+
+  // a lane granted in every cycle from first to last, except in the update's slots
+  function automatic void check_bank_busy(int bank, int first, int last, int update_a, int update_b, string what);
+    for (int c = first; c <= last; c++) begin
+      check_equal(hits_bank(c, bank), (c == update_a || c == update_b) ? 0 : 1,
+                  $sformatf("%s: lane grants of bank %0d in cycle %0d", what, bank, c));
+    end
+  endfunction
+
+  // After the update's slot the round robin goes on with the lane that the slot passed over.
+  function automatic void check_pointer_held(int bank, int when, string what);
+    int previous;
+    previous = granted_lane(when - 1, bank);
+    check(previous >= 0, $sformatf("%s: no lane granted before the update's slot", what));
+    check_equal(granted_lane(when + 1, bank), (previous + 1) % 8, $sformatf("%s: lane granted after the update's slot", what));
+  endfunction
+
+  function automatic bit [7:0] send_command(bit [3:0] opcode, bit [11:0] group, int at = 0, bit exact = 0);
+    case (opcode)
+      OP_JOIN: send_join(group, 7'(random32()), at, exact);
+      OP_LEAVE: send_leave(group, 7'(random32()), at, exact);
+      OP_WRITE: send_write(group, random_row(), at, exact);
+      default: send_read(group, at, exact);
+    endcase
+    return seq_count;
+  endfunction
+
+  function automatic string opcode_name(bit [3:0] opcode);
+    case (opcode)
+      OP_JOIN: return "JOIN";
+      OP_LEAVE: return "LEAVE";
+      OP_WRITE: return "WRITE";
+      default: return "READ";
+    endcase
+  endfunction
+
+  // One command on a bank that all eight lanes keep asking, beat taken in a. JOIN and LEAVE
+  // are read in a+6 and written back in a+11, WRITE (p = a+5) is written back in a+11, and READ
+  // is read in a+6.
+  task automatic aging_saturated(bit [3:0] opcode, bit [11:0] group, output int latency);
+    int a;
+    int bank;
+    bit [7:0] seq;
+    string what;
+    bank = int'(group[3:0]);
+    what = $sformatf("saturated %s", opcode_name(opcode));
+    wait_cycles(3);
+    a = plan_beat();
+    seq = send_command(opcode, group, a, 1);
+    wait_config_idle();
+    wait_cycles(4);
+    latency = command_latency(seq);
+    case (opcode)
+      OP_WRITE: begin
+        check_equal(track_p, a + 5, {what, " packet end"});
+        check_equal(track_w, a + 11, {what, " write-back grant"});
+        check_equal(latency, 14, {what, " latency"});
+        check_bank_busy(bank, a + 7, a + 13, a + 11, -1, what);
+        check_pointer_held(bank, a + 11, what);
+      end
+      OP_READ: begin
+        check_equal(track_r, a + 6, {what, " read grant"});
+        check_equal(latency, 9, {what, " latency"});
+        check_bank_busy(bank, a + 2, a + 8, a + 6, -1, what);
+        check_pointer_held(bank, a + 6, what);
+      end
+      default: begin
+        check_equal(track_r, a + 6, {what, " read grant"});
+        check_equal(track_w, a + 11, {what, " write-back grant"});
+        check_equal(latency, 14, {what, " latency"});
+        check_bank_busy(bank, a + 2, a + 13, a + 6, a + 11, what);
+        check_pointer_held(bank, a + 6, what);
+        check_pointer_held(bank, a + 11, what);
+      end
+    endcase
+  endtask
+
+  // JOIN or LEAVE read in the first cycle it asks (a+2), then eight lanes on the bank from a+3:
+  // the write-back ages and is granted in r+5 = a+7.
+  task automatic aging_read_at_once(bit [3:0] opcode, bit [11:0] group, output int latency);
+    int a;
+    int bank;
+    bit [7:0] seq;
+    bank = int'(group[3:0]);
+    wait_all_idle();
+    wait_cycles(3);
+    a = plan_beat();
+    seq = send_command(opcode, group, a, 1);
+    for (int p = 0; p < 8; p++) begin
+      for (int k = 1; k <= 8; k++) begin
+        request(p, {8'(k), 4'(bank)}, a + k, 1);
+      end
+    end
+    wait_config_idle();
+    latency = command_latency(seq);
+    wait_all_idle();
+    check_equal(track_r, a + 2, "read at once: read grant");
+    check_equal(track_w, a + 7, "read at once: aged write-back grant");
+    check_equal(latency, 10, "read at once: latency");
+    check_bank_busy(bank, a + 2, a + 12, a + 2, a + 7, "read at once");
+    check_pointer_held(bank, a + 7, "read at once");
+  endtask
+
+  // JOIN read after two cycles behind two lanes (r = a+4), then six lanes on the bank from a+5.
+  // The write-back's count starts afresh in r+1, so it is granted in r+5 = a+9, not earlier.
+  task automatic aging_read_waited(bit [11:0] group, output int latency);
+    int a;
+    int bank;
+    bit [7:0] seq;
+    bank = int'(group[3:0]);
+    wait_all_idle();
+    wait_cycles(3);
+    a = plan_beat();
+    seq = send_command(OP_JOIN, group, a, 1);
+    request(0, {8'd1, 4'(bank)}, a, 1);
+    request(1, {8'd2, 4'(bank)}, a, 1);
+    for (int p = 2; p < 8; p++) begin
+      for (int k = 3; k <= 10; k++) begin
+        request(p, {8'(k), 4'(bank)}, a + k, 1);
+      end
+    end
+    wait_config_idle();
+    latency = command_latency(seq);
+    wait_all_idle();
+    check_equal(track_r, a + 4, "read waited: read grant");
+    check_equal(track_w, a + 9, "read waited: aged write-back grant");
+    check_equal(latency, 12, "read waited: latency");
+    check_bank_busy(bank, a + 2, a + 14, a + 4, a + 9, "read waited");
+  endtask
+
+  // LEAVE with five lanes on the bank from a+2: the read ages (r = a+6), the fifth lane goes in
+  // r+1, and the write-back takes the free cycle r+2 = a+8.
+  task automatic aging_read_aged(bit [11:0] group, output int latency);
+    int a;
+    int bank;
+    bit [7:0] seq;
+    bank = int'(group[3:0]);
+    wait_all_idle();
+    wait_cycles(3);
+    a = plan_beat();
+    seq = send_command(OP_LEAVE, group, a, 1);
+    for (int p = 0; p < 5; p++) begin
+      request(p, {8'(p + 1), 4'(bank)}, a, 1);
+    end
+    wait_config_idle();
+    latency = command_latency(seq);
+    wait_all_idle();
+    check_equal(track_r, a + 6, "read aged: read grant");
+    check_equal(track_w, a + 8, "read aged: write-back grant");
+    check_equal(latency, 11, "read aged: latency");
+    check_bank_busy(bank, a + 2, a + 7, a + 6, -1, "read aged");
+    check_equal(hits_bank(a + 8, bank), 0, "read aged: lane grant with the write-back");
+  endtask
+
+  // READ behind three lanes: it waits three cycles and takes the free cycle a+5, not aged.
+  task automatic aging_read_three(bit [11:0] group, output int latency);
+    int a;
+    int bank;
+    bit [7:0] seq;
+    bank = int'(group[3:0]);
+    wait_all_idle();
+    wait_cycles(3);
+    a = plan_beat();
+    seq = send_command(OP_READ, group, a, 1);
+    for (int p = 0; p < 3; p++) begin
+      request(p, {8'(p + 1), 4'(bank)}, a, 1);
+    end
+    wait_config_idle();
+    latency = command_latency(seq);
+    wait_all_idle();
+    check_equal(track_r, a + 5, "READ behind three lanes: read grant");
+    check_equal(latency, 8, "READ behind three lanes: latency");
+  endtask
+
+  // WRITE (p = a+5) whose write-back waits three cycles behind lanes and takes the free cycle a+10
+  task automatic aging_write_three(bit [11:0] group, output int latency);
+    int a;
+    int bank;
+    bit [7:0] seq;
+    bank = int'(group[3:0]);
+    wait_all_idle();
+    wait_cycles(3);
+    a = plan_beat();
+    seq = send_command(OP_WRITE, group, a, 1);
+    for (int p = 0; p < 3; p++) begin
+      request(p, {8'(p + 1), 4'(bank)}, a + 5, 1);
+    end
+    wait_config_idle();
+    latency = command_latency(seq);
+    wait_all_idle();
+    check_equal(track_w, a + 10, "WRITE behind three lanes: write-back grant");
+    check_equal(latency, 13, "WRITE behind three lanes: latency");
+  endtask
+
+  // Lanes 0 to 3 keep the command's bank asked and lanes 4 to 7 another bank. The urgent
+  // update takes the slots of its own bank only.
+  task automatic aging_two_banks(bit [11:0] group, int other_bank, output int latency);
+    int a;
+    int bank;
+    bit [7:0] seq;
+    bank = int'(group[3:0]);
+    wait_all_idle();
+    wait_cycles(3);
+    a = plan_beat();
+    seq = send_command(OP_JOIN, group, a, 1);
+    for (int k = 0; k < 8; k++) begin
+      for (int p = 0; p < 4; p++) begin
+        request(p, {8'(k + 1), 4'(bank)}, a - 2 + k, 1);
+        request(p + 4, {8'(k + 1), 4'(other_bank)}, a - 2 + k, 1);
+      end
+    end
+    wait_config_idle();
+    latency = command_latency(seq);
+    check_equal(track_r, a + 6, "two banks: read grant");
+    check_equal(track_w, a + 11, "two banks: write-back grant");
+    check_equal(latency, 14, "two banks: latency");
+    wait_all_idle();
+    check_bank_busy(bank, a, a + 13, a + 6, a + 11, "two banks, command's bank");
+    check_bank_busy(other_bank, a, a + 31, -1, -1, "two banks, other bank");
+  endtask
+
+  task automatic test_aging();
+    bit [11:0] groups [$];
+    bit [11:0] group;
+    bit [3:0] kinds [5];
+    bit [7:0] seqs [5];
+    int expected [5];
+    int saturated [4];
+    int chained [5];
+    int at_once [2];
+    int waited;
+    int aged;
+    int read_three;
+    int write_three;
+    int two_banks;
+    start_run();
+    sink_mode = SINK_ALWAYS;
+    group = {8'd5, 4'd12};
+    for (int r = 1; r <= 10; r++) begin
+      groups.push_back({8'(r), 4'd12});
+      groups.push_back({8'(r), 4'd4});
+    end
+    write_groups(groups);
+
+    // every kind on a bank that all lanes keep asking
+    offer_bank = 12;
+    offer_rows.delete();
+    for (int r = 1; r <= 8; r++) begin
+      offer_rows.push_back(8'(r));
+    end
+    offer(1000, OFFER_BANK);
+    wait_cycles(40);
+    kinds = '{OP_JOIN, OP_LEAVE, OP_WRITE, OP_READ, OP_JOIN};
+    for (int k = 0; k < 4; k++) begin
+      aging_saturated(kinds[k], group, saturated[k]);
+    end
+
+    // back to back, each start beat taken two cycles after the previous response
+    expected = '{14, 14, 14, 9, 14};
+    wait_cycles(3);
+    for (int k = 0; k < 5; k++) begin
+      seqs[k] = send_command(kinds[k], group);
+    end
+    wait_config_idle();
+    wait_cycles(4);
+    for (int k = 0; k < 5; k++) begin
+      chained[k] = command_latency(seqs[k]);
+      check_equal(chained[k], expected[k], $sformatf("back to back: latency of command %0d (%s)", k, opcode_name(kinds[k])));
+      if (k > 0) begin
+        check_equal(start_taken[seqs[k]], ack_taken[seqs[k - 1]] + 2, $sformatf("back to back: start of command %0d", k));
+      end
+    end
+    offer(0, OFFER_BANK);
+
+    // the age already counting when the next access asks, or reset by an early grant
+    aging_read_at_once(OP_JOIN, group, at_once[0]);
+    aging_read_at_once(OP_LEAVE, group, at_once[1]);
+    aging_read_waited(group, waited);
+    aging_read_aged(group, aged);
+    aging_read_three(group, read_three);
+    aging_write_three(group, write_three);
+    aging_two_banks(group, 4, two_banks);
+
+    $display("aging: saturated JOIN %0d, LEAVE %0d, WRITE %0d, READ %0d cycles", saturated[0], saturated[1], saturated[2],
+             saturated[3]);
+    $display("aging: back to back JOIN %0d, LEAVE %0d, WRITE %0d, READ %0d, JOIN %0d cycles", chained[0], chained[1],
+             chained[2], chained[3], chained[4]);
+    $display("aging: read at once then write-back aged: JOIN %0d, LEAVE %0d cycles", at_once[0], at_once[1]);
+    $display("aging: read after two waits then write-back aged %0d, read aged then write-back free %0d cycles", waited, aged);
+    $display("aging: READ after three waits %0d, WRITE after three waits %0d, JOIN with the next bank saturated too %0d cycles",
+             read_three, write_three, two_banks);
+    wait_cycles(8);
+  endtask
+
   initial begin
     model = new();
     test_name = "workload";
@@ -1881,6 +2281,21 @@
     for (int k = 0; k < 256; k++) begin
       start_taken[k] = -1;
       ack_taken[k] = -1;
+      packet_last[k] = -1;
+      packet_headers[k] = -1;
+      header_at[k] = -1;
+    end
+    packet_seq = '0;
+    packet_opcode = '0;
+    packet_beats = 0;
+    packet_ended = 0;
+    waiting = 0;
+    headers_seen = 0;
+    timed_count = 0;
+    timed_max = 0;
+    untimed_count = 0;
+    for (int k = 0; k < 5; k++) begin
+      timed_max_kind[k] = 0;
     end
     response_seq = '0;
     out_valid_prev = 0;
@@ -1929,6 +2344,7 @@
       "burst": test_burst();
       "random": test_random();
       "bits": test_bits();
+      "aging": test_aging();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/design.json
+++ b/design.json
@@ -46,7 +46,8 @@
       "+test=burst",
       "+test=bits",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=aging"
     ]
   },
   "spec": "doc/interface.rst",
