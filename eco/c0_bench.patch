--- a/tb/multicast_table_model.sv
+++ b/tb/multicast_table_model.sv
@@ -9,18 +9,20 @@
   localparam int BANKS = 16;
   localparam int GROUPS = 4096;
   localparam int LANE_DEPTH = 8;
-  localparam int AGING_LIMIT = 4;
+  localparam int THRESHOLD_RESET = 4;
   localparam int RING = 8;
 
   localparam bit [3:0] OP_JOIN = 4'd1;
   localparam bit [3:0] OP_LEAVE = 4'd2;
   localparam bit [3:0] OP_WRITE = 4'd3;
   localparam bit [3:0] OP_READ = 4'd4;
+  localparam bit [3:0] OP_AGE = 4'd5;
 
   localparam bit [3:0] STATUS_OK = 4'd0;
   localparam bit [3:0] STATUS_OPCODE = 4'd1;
   localparam bit [3:0] STATUS_LENGTH = 4'd2;
   localparam bit [3:0] STATUS_GROUP = 4'd3;
+  localparam bit [3:0] STATUS_THRESHOLD = 4'd4;
 
   class multicast_table_model;
 
@@ -108,6 +110,10 @@
     bit write_on;
     int write_cycle;
 
+    // update age threshold
+    int threshold;
+    int threshold_next;
+
     // response
     bit response_on;
     int response_count;
@@ -195,6 +201,8 @@
       access_wait_from = 0;
       write_on = 0;
       write_cycle = 0;
+      threshold = THRESHOLD_RESET;
+      threshold_next = THRESHOLD_RESET;
       response_on = 0;
       response_count = 0;
       response_index = 0;
@@ -225,6 +233,10 @@
       return int'(group[3:0]) < BANKS;
     endfunction
 
+    function bit threshold_valid(bit [3:0] value);
+      return value >= 1 && value <= 7;
+    endfunction
+
     function bit idle();
       return !command_on && !collecting && !held && !beat_valid && !response_on;
     endfunction
@@ -254,6 +266,9 @@
       beat[15:12] = status;
       beat[27:16] = command_header[27:16];
       beat[38:32] = command_header[38:32];
+      if (command_opcode == OP_AGE) begin
+        beat[19:16] = 4'(threshold_next);
+      end
       return beat;
     endfunction
 
@@ -273,10 +288,12 @@
       command_group = header[27:16];
       command_port = header[38:32];
       length = (command_opcode == OP_WRITE) ? 3 : 1;
-      if (command_opcode < OP_JOIN || command_opcode > OP_READ) begin
+      if (command_opcode < OP_JOIN || command_opcode > OP_AGE) begin
         status = STATUS_OPCODE;
       end else if (cut || beat_count != length) begin
         status = STATUS_LENGTH;
+      end else if (command_opcode == OP_AGE) begin
+        status = threshold_valid(command_group[3:0]) ? STATUS_OK : STATUS_THRESHOLD;
       end else if (!group_valid(command_group)) begin
         status = STATUS_GROUP;
       end else begin
@@ -287,7 +304,11 @@
       event_status = status;
       event_opcode = command_opcode;
       event_command_group = command_group;
-      if (status != STATUS_OK) begin
+      // AGE uses no bank. Its value is loaded at the end of p, and it is answered like an error.
+      if (command_opcode == OP_AGE && status == STATUS_OK) begin
+        threshold_next = int'(command_group[3:0]);
+      end
+      if (status != STATUS_OK || command_opcode == OP_AGE) begin
         response_data[0] = response_header(status);
         response_mask[0] = '1;
         start_response(1, cycle + 1);
@@ -420,7 +441,7 @@
       access_bank = int'(command_group[3:0]);
       access_granted = 0;
       for (int b = 0; b < BANKS; b++) begin
-        aged = B0_AGING && access_ok && access_bank == b && cycle - access_wait_from >= AGING_LIMIT;
+        aged = B0_AGING && access_ok && access_bank == b && cycle - access_wait_from >= threshold;
         if (aged) begin
           access_granted = 1;
         end else if (asks[b] != '0) begin
@@ -578,6 +599,8 @@
         result_valid[slot][p] = 0;
       end
 
+      threshold = threshold_next;
+
       // reset at the end of t+1 to u
       if (in_reset) begin
         clear_control();
--- a/tb/multicast_table_tb.sv
+++ b/tb/multicast_table_tb.sv
@@ -17,7 +17,12 @@
 
   localparam int HISTORY = 1024;
   localparam int PRINT_LIMIT = 40;
-  localparam int UPDATE_LATENCY_LIMIT = 16;
+
+  // latency on a saturated bank, and the bound, by threshold
+  localparam int JOIN_SATURATED [8] = '{0, 8, 10, 12, 14, 16, 18, 20};
+  localparam int WRITE_SATURATED [8] = '{0, 11, 12, 13, 14, 15, 16, 17};
+  localparam int READ_SATURATED [8] = '{0, 6, 7, 8, 9, 10, 11, 12};
+  localparam int UPDATE_BOUND [8] = '{0, 11, 12, 13, 14, 16, 18, 20};
 
   // ports
   bit clk = 0;
@@ -72,6 +77,8 @@
 
   // run control
   string test_name;
+  string tests [$];
+  int lookup8_expect;
   int unsigned seed;
   real period_ns;
   int cycle;
@@ -153,13 +160,47 @@
   bit waiting;
   int packet_last [256];
   int packet_headers [256];
+  int packet_threshold [256];
   int header_at [256];
   int headers_seen;
-  int timed_count;
-  int timed_max;
-  int timed_max_kind [5];
+  int timed_count [8];
+  int timed_max [8];
+  int timed_max_kind [8][5];
   int untimed_count;
 
+  // AGE commands
+  typedef struct {
+    bit [7:0] seq;
+    bit [3:0] status;
+    int threshold;
+    int delay;
+  } age_check_t;
+
+  bit [63:0] age_sent [256];
+  age_check_t age_checks [$];
+  int age_checked;
+
+  // AGE under random traffic, judged against its shape and the threshold in effect
+  localparam int SHAPE_NONE = 0;
+  localparam int SHAPE_ONE_BEAT = 1;
+  localparam int SHAPE_LONG = 2;
+  localparam int SHAPE_CUT = 3;
+
+  bit age_phase;
+  bit age_ran;
+  bit plain_timing;
+  int age_shape [256];
+  bit age_behind_update [256];
+  bit age_with_lookups [256];
+  int age_shadow;
+  int age_judged;
+  int age_status_count [5];
+  int age_zero_count;
+  int age_set_behind_update;
+  int age_set_with_lookups;
+  int age_timed_count [8];
+  int age_timed_max [8];
+
   // model events
   bit [7:0] grant_history [HISTORY];
   bit [11:0] group_history [HISTORY][8];
@@ -399,6 +440,7 @@
             packet_seq = config_in_data[7:0];
             packet_opcode = config_in_data[11:8];
             packet_headers[packet_seq] = headers_seen;
+            packet_threshold[packet_seq] = model.threshold;
             packet_beats = 0;
             waiting = 1;
           end
@@ -442,6 +484,7 @@
   function automatic void time_update(bit [7:0] seq, bit [3:0] opcode, bit [3:0] status);
     int latency;
     int beats;
+    int threshold;
     if (status != STATUS_OK || opcode < OP_JOIN || opcode > OP_READ || start_taken[seq] < 0) begin
       return;
     end
@@ -452,16 +495,26 @@
       return;
     end
     latency = cycle - start_taken[seq];
-    timed_count++;
-    if (latency > timed_max) begin
-      timed_max = latency;
+    threshold = packet_threshold[seq];
+    if (B0_AGING) begin
+      check(latency <= UPDATE_BOUND[threshold], $sformatf("command %0d (opcode %0d) took %0d cycles, over the bound of %0d at threshold %0d",
+                                                          seq, opcode, latency, UPDATE_BOUND[threshold], threshold));
+    end
+
+    // The AGE phase keeps its own figures, so the plain ones stay those of the reset threshold.
+    if (age_phase) begin
+      age_timed_count[threshold]++;
+      if (latency > age_timed_max[threshold]) begin
+        age_timed_max[threshold] = latency;
+      end
+      return;
     end
-    if (latency > timed_max_kind[int'(opcode)]) begin
-      timed_max_kind[int'(opcode)] = latency;
+    timed_count[threshold]++;
+    if (latency > timed_max[threshold]) begin
+      timed_max[threshold] = latency;
     end
-    if (B0_AGING) begin
-      check(latency <= UPDATE_LATENCY_LIMIT, $sformatf("command %0d (opcode %0d) took %0d cycles, over the update latency limit",
-                                                       seq, opcode, latency));
+    if (latency > timed_max_kind[threshold][int'(opcode)]) begin
+      timed_max_kind[threshold][int'(opcode)] = latency;
     end
   endfunction
 
@@ -476,6 +529,50 @@
     return packet_beats == 1 && packet_opcode >= OP_JOIN && packet_opcode <= OP_READ;
   endfunction
 
+  // An AGE of one beat with 1 to 7 sets the threshold. Another value gives status 4 and a longer
+  // or cut packet status 2, and both return the threshold in effect.
+  function automatic void judge_age(bit [7:0] seq, logic [63:0] header);
+    int status;
+    int value;
+    if (age_shape[seq] == SHAPE_NONE) begin
+      return;
+    end
+    value = int'(age_sent[seq][19:16]);
+    if (age_shape[seq] != SHAPE_ONE_BEAT) begin
+      status = int'(STATUS_LENGTH);
+    end else if (value >= 1 && value <= 7) begin
+      status = int'(STATUS_OK);
+    end else begin
+      status = int'(STATUS_THRESHOLD);
+    end
+    check_equal(int'(header[15:12]), status, $sformatf("status of AGE %0d with value %0d", seq, value));
+    if (status == int'(STATUS_OK)) begin
+      age_shadow = value;
+      age_set_behind_update += int'(age_behind_update[seq]);
+      age_set_with_lookups += int'(age_with_lookups[seq]);
+    end
+    check_equal(int'(header[19:16]), age_shadow, $sformatf("threshold returned by AGE %0d", seq));
+    age_status_count[status]++;
+    age_zero_count += int'(status == int'(STATUS_THRESHOLD) && value == 0);
+    age_judged++;
+    age_shape[seq] = SHAPE_NONE;
+  endfunction
+
+  // AGE start beats offered while an update access waits, and taken with lookups in the lanes
+  function automatic void watch_age();
+    bit [7:0] seq;
+    if (config_in_valid !== 1'b1 || config_in_start !== 1'b1 || config_in_data[11:8] != OP_AGE) begin
+      return;
+    end
+    seq = config_in_data[7:0];
+    if (model.access_on) begin
+      age_behind_update[seq] = 1;
+    end
+    if (config_in_ready === 1'b1 && !model.lanes_empty()) begin
+      age_with_lookups[seq] = 1;
+    end
+  endfunction
+
   // outputs of this cycle seen from outside
   function automatic void observe();
     int latency;
@@ -522,11 +619,15 @@
         end
       end
       time_update(response_seq, opcode, status);
+      if (opcode == OP_AGE) begin
+        judge_age(response_seq, config_out_data);
+      end
       headers_seen++;
       waiting = 0;
     end
-    if (B0_AGING && waiting_timed() && cycle - start_taken[packet_seq] == UPDATE_LATENCY_LIMIT + 1) begin
-      fail($sformatf("command %0d has no response %0d cycles after its start beat", packet_seq, UPDATE_LATENCY_LIMIT + 1));
+    if (B0_AGING && waiting_timed() && cycle - start_taken[packet_seq] == UPDATE_BOUND[packet_threshold[packet_seq]] + 1) begin
+      fail($sformatf("command %0d has no response %0d cycles after its start beat at threshold %0d", packet_seq,
+                     UPDATE_BOUND[packet_threshold[packet_seq]] + 1, packet_threshold[packet_seq]));
     end
     if (config_out_valid === 1'b1 && config_out_ready === 1'b1) begin
       if (config_out_start === 1'b1 && in_response) begin
@@ -642,9 +743,13 @@
     cycle++;
     compare_outputs();
     drive_inputs();
+    watch_age();
     if (model.known) begin
       observe();
     end
+    if (!reset_q) begin
+      age_shadow = THRESHOLD_RESET;
+    end
     model.step(rst_n, lookup_valid, lookup_group, lookup_tag, config_in_valid, config_in_start,
                config_in_last, config_in_data, config_out_ready);
     collect_events();
@@ -719,18 +824,52 @@
 
   function automatic void finish_run();
     int errors;
+    int threshold;
+    int latency;
+    int worst;
     errors = mismatches + failures + model.errors;
     // A command still without a response counts with the cycles it has waited so far.
     if (waiting_timed()) begin
-      $display("update latency: command %0d without a response after %0d cycles", packet_seq, cycle - start_taken[packet_seq]);
-      if (cycle - start_taken[packet_seq] > timed_max) begin
-        timed_max = cycle - start_taken[packet_seq];
+      threshold = packet_threshold[packet_seq];
+      latency = cycle - start_taken[packet_seq];
+      $display("update latency: command %0d without a response after %0d cycles at threshold %0d", packet_seq,
+               latency, threshold);
+      if (age_phase) begin
+        age_timed_max[threshold] = latency > age_timed_max[threshold] ? latency : age_timed_max[threshold];
+      end else if (latency > timed_max[threshold]) begin
+        timed_max[threshold] = latency;
+      end
+    end
+    for (int t = 1; t < 8; t++) begin
+      if (timed_count[t] > 0 || t == THRESHOLD_RESET) begin
+        $display("update latency at threshold %0d: %0d commands timed, worst %0d (JOIN %0d, LEAVE %0d, WRITE %0d, READ %0d)",
+                 t, timed_count[t], timed_max[t], timed_max_kind[t][int'(OP_JOIN)], timed_max_kind[t][int'(OP_LEAVE)],
+                 timed_max_kind[t][int'(OP_WRITE)], timed_max_kind[t][int'(OP_READ)]);
       end
     end
-    $display("update latency: %0d commands timed, worst %0d (JOIN %0d, LEAVE %0d, WRITE %0d, READ %0d), %0d not timed",
-             timed_count, timed_max, timed_max_kind[int'(OP_JOIN)], timed_max_kind[int'(OP_LEAVE)], timed_max_kind[int'(OP_WRITE)],
-             timed_max_kind[int'(OP_READ)], untimed_count);
-    $display("FIGURE update_latency_max %0d", timed_max);
+    $display("update latency: %0d commands not timed", untimed_count);
+
+    // The plain figure keeps to the threshold after reset, so that it compares with B0's. A run of
+    // the AGE phase alone prints none, because its commands are timed at any threshold.
+    if (plain_timing) begin
+      $display("FIGURE update_latency_max %0d", timed_max[THRESHOLD_RESET]);
+    end
+    for (int t = 1; t < 8; t++) begin
+      if (t != THRESHOLD_RESET && timed_max[t] > 0) begin
+        $display("FIGURE update_latency_max_t%0d %0d", t, timed_max[t]);
+      end
+    end
+
+    // AGE phase
+    if (age_ran) begin
+      worst = 0;
+      for (int t = 1; t < 8; t++) begin
+        $display("agerandom: threshold %0d, %0d commands timed, worst %0d cycles, bound %0d", t, age_timed_count[t],
+                 age_timed_max[t], UPDATE_BOUND[t]);
+        worst = age_timed_max[t] > worst ? age_timed_max[t] : worst;
+      end
+      $display("FIGURE update_latency_max_agerandom %0d", worst);
+    end
     $display("run %s: %0d cycles, %0d mismatches, %0d check failures, %0d model errors",
              test_name, cycle, mismatches, failures, model.errors);
     if (errors == 0) begin
@@ -778,6 +917,9 @@
       beat = {random32(), random32()};
     end
     seq_count++;
+    age_shape[seq_count] = SHAPE_NONE;
+    age_behind_update[seq_count] = 0;
+    age_with_lookups[seq_count] = 0;
     beat[7:0] = seq_count;
     beat[11:8] = opcode;
     beat[27:16] = group;
@@ -803,6 +945,74 @@
     push_beat(0, 1, row[127:64], exact ? at + 4 : 0, exact);
   endfunction
 
+  // AGE carrying the threshold in the group field's low four bits
+  function automatic bit [7:0] send_age(bit [3:0] value, int beats = 1, int at = 0, bit exact = 0);
+    bit [63:0] beat;
+    beat = command(OP_AGE, {8'(random32()), value}, 7'(random32()));
+    age_sent[seq_count] = beat;
+    push_beat(1, beats == 1, beat, at, exact);
+    for (int k = 2; k <= beats; k++) begin
+      push_beat(0, k == beats, {random32(), random32()}, exact ? at + 2 * (k - 1) : 0, exact);
+    end
+    return seq_count;
+  endfunction
+
+  // delay counts from the start beat to the response header
+  function automatic void expect_age(bit [7:0] seq, bit [3:0] status, int threshold, int delay);
+    age_check_t item;
+    item.seq = seq;
+    item.status = status;
+    item.threshold = threshold;
+    item.delay = delay;
+    age_checks.push_back(item);
+  endfunction
+
+  function automatic int header_of(bit [7:0] seq);
+    for (int k = header_data.size() - 1; k >= 0; k--) begin
+      if (header_data[k][7:0] == seq) begin
+        return k;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic void check_ages(string what);
+    int k;
+    bit [63:0] sent;
+    bit [63:0] expected;
+    foreach (age_checks[n]) begin
+      k = header_of(age_checks[n].seq);
+      if (k < 0) begin
+        fail($sformatf("%s: no response to AGE %0d", what, age_checks[n].seq));
+        continue;
+      end
+      sent = age_sent[age_checks[n].seq];
+      expected = '0;
+      expected[7:0] = sent[7:0];
+      expected[11:8] = OP_AGE;
+      expected[15:12] = age_checks[n].status;
+      expected[19:16] = 4'(age_checks[n].threshold);
+      expected[27:20] = sent[27:20];
+      expected[38:32] = sent[38:32];
+      if (header_data[k] != expected) begin
+        fail($sformatf("%s: AGE %0d response %h, expected %h", what, age_checks[n].seq, header_data[k], expected));
+      end
+      check_equal(header_cycle[k] - start_taken[age_checks[n].seq], age_checks[n].delay,
+                  $sformatf("%s: cycles from AGE %0d to its response", what, age_checks[n].seq));
+      age_checked++;
+    end
+    age_checks.delete();
+  endfunction
+
+  task automatic set_threshold(int value);
+    bit [7:0] seq;
+    clear_logs();
+    seq = send_age(4'(value));
+    expect_age(seq, STATUS_OK, value, 2);
+    wait_config_idle();
+    check_ages($sformatf("threshold %0d", value));
+  endtask
+
   // a ready cycle at least two cycles ahead, with the engine idle
   function automatic int plan_beat();
     return model.config_in_ready ? cycle + 5 : cycle + 4;
@@ -1505,7 +1715,8 @@
     push_beat(1, 0, command(4'd9, group, 7'd5));
     push_beat(0, 0, 64'h1234);
     push_beat(0, 1, 64'h5678);
-    expected.push_back(int'(STATUS_OPCODE));
+    // Opcode 5 is AGE in C0, and this group field sets the threshold to 1.
+    expected.push_back(int'(STATUS_OK));
     expected.push_back(int'(STATUS_OPCODE));
     expected.push_back(int'(STATUS_OPCODE));
     wait_config_idle();
@@ -1666,17 +1877,16 @@
     wait_cycles(8);
   endtask
 
-  // sustained throughput
-  task automatic test_workload();
-    bit [11:0] groups [$];
+  // sustained throughput at the threshold in effect
+  task automatic workload_phase(bit [11:0] groups [$], string suffix);
     bit [11:0] group;
     int measured;
-    start_run();
-    sink_mode = SINK_ALWAYS;
-    for (int k = 0; k < 64; k++) begin
-      groups.push_back(12'(random32()));
-    end
-    write_groups(groups);
+    offered = 0;
+    completed = 0;
+    blocked = 0;
+    latency_max = 0;
+    update_latency_max = 0;
+    update_latency_count = 0;
     offer(700, OFFER_UNIFORM);
     measured = 10000;
     for (int c = 0; c < 300 + measured; c++) begin
@@ -1702,15 +1912,36 @@
     update_measure = 0;
     offer(0, OFFER_UNIFORM);
     wait_all_idle();
-    $display("workload: %0d cycles measured, %0d lookups offered, %0d completed, %0d draws without credit",
-             window_cycles, offered, completed, blocked);
-    $display("workload: worst lookup latency %0d cycles, %0d updates", latency_max, update_latency_count);
-    $display("FIGURE lookups_per_cycle %0.3f", real'(completed) / real'(window_cycles));
+    $display("workload at threshold %0d: %0d cycles measured, %0d lookups offered, %0d completed, %0d draws without credit",
+             model.threshold, window_cycles, offered, completed, blocked);
+    $display("workload at threshold %0d: worst lookup latency %0d cycles, %0d updates, worst JOIN or LEAVE %0d cycles",
+             model.threshold, latency_max, update_latency_count, update_latency_max);
+    $display("FIGURE lookups_per_cycle%s %0.3f", suffix, real'(completed) / real'(window_cycles));
     check(window_cycles >= 10000, "measured window");
     check(update_latency_count > 250, "too few updates measured");
     wait_cycles(8);
   endtask
 
+  task automatic test_workload();
+    bit [11:0] groups [$];
+    start_run();
+    sink_mode = SINK_ALWAYS;
+    for (int k = 0; k < 64; k++) begin
+      groups.push_back(12'(random32()));
+    end
+    write_groups(groups);
+
+    // The first phase keeps B0's stimulus and timing, so that its figures compare with B0's.
+    workload_phase(groups, "");
+    $display("FIGURE workload_end_ns %0.3f", $realtime);
+
+    // the same load at the lowest and the highest threshold
+    set_threshold(1);
+    workload_phase(groups, "_t1");
+    set_threshold(7);
+    workload_phase(groups, "_t7");
+  endtask
+
   // every port bit of every bank set by JOIN and cleared by LEAVE
   function automatic void close_change();
     int bank;
@@ -1916,6 +2147,127 @@
     wait_cycles(8);
   endtask
 
+  // AGE value, 1 to 7 in six draws of ten and otherwise 0 or 8 to 15
+  function automatic bit [3:0] age_value();
+    int pick;
+    pick = random_below(10);
+    if (pick < 6) begin
+      return 4'(1 + random_below(7));
+    end else if (pick < 8) begin
+      return 4'd0;
+    end
+    return 4'(8 + random_below(8));
+  endfunction
+
+  function automatic void age_random_command();
+    bit [11:0] group;
+    bit [7:0] seq;
+    int kind;
+    group = offer_pool[random_below(offer_pool.size())];
+    kind = random_below(100);
+    if (kind < 64) begin
+      void'(send_command(4'(1 + kind % 4), group));
+    end else if (kind < 90) begin
+      seq = send_age(age_value());
+      age_shape[seq] = SHAPE_ONE_BEAT;
+    end else if (kind < 95) begin
+      seq = send_age(4'(random32()), 2 + random_below(2));
+      age_shape[seq] = SHAPE_LONG;
+    end else begin
+      seq = send_age(4'(random32()), 2);
+      void'(beat_queue.pop_back());
+      age_shape[seq] = SHAPE_CUT;
+      if (chance(500)) begin
+        seq = send_age(age_value());
+        age_shape[seq] = SHAPE_ONE_BEAT;
+      end else begin
+        void'(send_command(4'(1 + random_below(4)), group));
+      end
+    end
+
+    // An AGE queued right behind an update is offered while the update's accesses wait.
+    if (kind < 64 && chance(400)) begin
+      seq = send_age(age_value());
+      age_shape[seq] = SHAPE_ONE_BEAT;
+    end
+  endfunction
+
+  // random lookups and updates with AGE commands among them, the threshold changing under load
+  task automatic test_agerandom();
+    bit [11:0] groups [$];
+    int bank [4];
+    int resets;
+    int phase_end;
+    int length;
+    int mode;
+    start_run();
+    age_phase = 1;
+    age_ran = 1;
+    sink_mode = SINK_ALWAYS;
+    for (int k = 0; k < 4; k++) begin
+      bank[k] = random_below(16);
+    end
+    for (int k = 0; k < 24; k++) begin
+      groups.push_back({8'(random_below(6)), 4'(bank[k % 4])});
+    end
+    write_groups(groups);
+    offer_pool.delete();
+    foreach (groups[k]) begin
+      offer_pool.push_back(groups[k]);
+    end
+    offer_rows.delete();
+
+    // Phases of uniform lookups, lookups of the pool, and all lanes on one of the pool's banks,
+    // which makes updates to that bank age.
+    resets = 0;
+    phase_end = cycle;
+    length = cycle + 6000;
+    while (cycle < length) begin
+      if (cycle >= phase_end) begin
+        phase_end = cycle + 100 + random_below(200);
+        mode = random_below(10);
+        offer_mode = mode < 4 ? OFFER_POOL : mode < 7 ? OFFER_BANK : OFFER_UNIFORM;
+        offer_bank = bank[random_below(4)];
+        for (int p = 0; p < 8; p++) begin
+          offer_permille[p] = offer_mode == OFFER_BANK ? 400 + random_below(4) * 200 : random_below(6) * 200;
+        end
+        sink_mode = random_below(4);
+        source_gap_permille = random_below(2) * 300;
+        junk_on = random_below(2) == 1;
+      end
+      if (beat_queue.size() < 6 && (model.idle() || chance(30)) && chance(150)) begin
+        age_random_command();
+      end
+      if (resets < 2 && rst_next && chance(1)) begin
+        resets++;
+        rst_next = 0;
+        wait_cycles(1 + random_below(5));
+        rst_next = 1;
+      end
+      next_cycle();
+    end
+    offer(0, OFFER_POOL);
+    sink_mode = SINK_ALWAYS;
+    wait_all_idle();
+    age_phase = 0;
+
+    $display("agerandom: %0d resets, %0d AGE responses judged: %0d status 0, %0d status 2, %0d status 4 (%0d of them for 0)",
+             resets, age_judged, age_status_count[int'(STATUS_OK)], age_status_count[int'(STATUS_LENGTH)],
+             age_status_count[int'(STATUS_THRESHOLD)], age_zero_count);
+    $display("agerandom: %0d thresholds set with lookups in the lanes, %0d set by an AGE offered while an update waited",
+             age_set_with_lookups, age_set_behind_update);
+    for (int t = 1; t < 8; t++) begin
+      check(age_timed_count[t] > 0, $sformatf("agerandom: no command timed at threshold %0d", t));
+    end
+    check(age_status_count[int'(STATUS_OK)] > 0, "agerandom: no threshold set");
+    check(age_zero_count > 0, "agerandom: no AGE of 0 answered");
+    check(age_status_count[int'(STATUS_THRESHOLD)] > age_zero_count, "agerandom: no AGE of 8 to 15 answered");
+    check(age_status_count[int'(STATUS_LENGTH)] > 0, "agerandom: no AGE of the wrong length answered");
+    check(age_set_with_lookups > 0, "agerandom: no threshold set with lookups in the lanes");
+    check(age_set_behind_update > 0, "agerandom: no threshold set by an AGE offered behind an update");
+    wait_cycles(8);
+  endtask
+
   // B0 aging: an update access that has waited four cycles takes its bank's next slot
   function automatic int granted_lane(int when, int bank);
     int slot;
@@ -1973,47 +2325,81 @@
     endcase
   endfunction
 
-  // One command on a bank that all eight lanes keep asking, beat taken in a. JOIN and LEAVE
-  // are read in a+6 and written back in a+11, WRITE (p = a+5) is written back in a+11, and READ
-  // is read in a+6.
-  task automatic aging_saturated(bit [3:0] opcode, bit [11:0] group, output int latency);
+  // One command on a bank that all eight lanes keep asking, beat taken in a, at threshold T.
+  // JOIN and LEAVE are read in a+2+T and written back in a+3+2T, WRITE (p = a+5) is written back
+  // in a+7+T, and READ is read in a+2+T. At 4 these are a+6, a+11, a+11 and a+6.
+  task automatic aging_saturated(bit [3:0] opcode, bit [11:0] group, int threshold, output int latency);
     int a;
     int bank;
+    int read_at;
+    int write_at;
     bit [7:0] seq;
     string what;
     bank = int'(group[3:0]);
-    what = $sformatf("saturated %s", opcode_name(opcode));
+    what = $sformatf("saturated %s at threshold %0d", opcode_name(opcode), threshold);
     wait_cycles(3);
     a = plan_beat();
     seq = send_command(opcode, group, a, 1);
     wait_config_idle();
     wait_cycles(4);
     latency = command_latency(seq);
+    read_at = a + 2 + threshold;
+    write_at = a + 3 + 2 * threshold;
     case (opcode)
       OP_WRITE: begin
+        write_at = a + 7 + threshold;
         check_equal(track_p, a + 5, {what, " packet end"});
-        check_equal(track_w, a + 11, {what, " write-back grant"});
-        check_equal(latency, 14, {what, " latency"});
-        check_bank_busy(bank, a + 7, a + 13, a + 11, -1, what);
-        check_pointer_held(bank, a + 11, what);
+        check_equal(track_w, write_at, {what, " write-back grant"});
+        check_equal(latency, WRITE_SATURATED[threshold], {what, " latency"});
+        check_bank_busy(bank, a + 7, write_at + 2, write_at, -1, what);
+        check_pointer_held(bank, write_at, what);
       end
       OP_READ: begin
-        check_equal(track_r, a + 6, {what, " read grant"});
-        check_equal(latency, 9, {what, " latency"});
-        check_bank_busy(bank, a + 2, a + 8, a + 6, -1, what);
-        check_pointer_held(bank, a + 6, what);
+        check_equal(track_r, read_at, {what, " read grant"});
+        check_equal(latency, READ_SATURATED[threshold], {what, " latency"});
+        check_bank_busy(bank, a + 2, read_at + 2, read_at, -1, what);
+        check_pointer_held(bank, read_at, what);
       end
       default: begin
-        check_equal(track_r, a + 6, {what, " read grant"});
-        check_equal(track_w, a + 11, {what, " write-back grant"});
-        check_equal(latency, 14, {what, " latency"});
-        check_bank_busy(bank, a + 2, a + 13, a + 6, a + 11, what);
-        check_pointer_held(bank, a + 6, what);
-        check_pointer_held(bank, a + 11, what);
+        check_equal(track_r, read_at, {what, " read grant"});
+        check_equal(track_w, write_at, {what, " write-back grant"});
+        check_equal(latency, JOIN_SATURATED[threshold], {what, " latency"});
+        check_bank_busy(bank, a + 2, write_at + 2, read_at, write_at, what);
+        check_pointer_held(bank, read_at, what);
+        check_pointer_held(bank, write_at, what);
       end
     endcase
   endtask
 
+  // JOIN, LEAVE, WRITE, READ and JOIN back to back on the saturated bank, each start beat taken
+  // two cycles after the previous response was taken
+  task automatic aging_back_to_back(bit [11:0] group, int threshold, output int latency [5]);
+    bit [3:0] kinds [5];
+    bit [7:0] seqs [5];
+    int expected;
+    string what;
+    kinds = '{OP_JOIN, OP_LEAVE, OP_WRITE, OP_READ, OP_JOIN};
+    wait_cycles(3);
+    for (int k = 0; k < 5; k++) begin
+      seqs[k] = send_command(kinds[k], group);
+    end
+    wait_config_idle();
+    wait_cycles(4);
+    for (int k = 0; k < 5; k++) begin
+      what = $sformatf("back to back at threshold %0d", threshold);
+      case (kinds[k])
+        OP_WRITE: expected = WRITE_SATURATED[threshold];
+        OP_READ: expected = READ_SATURATED[threshold];
+        default: expected = JOIN_SATURATED[threshold];
+      endcase
+      latency[k] = command_latency(seqs[k]);
+      check_equal(latency[k], expected, $sformatf("%s: latency of command %0d (%s)", what, k, opcode_name(kinds[k])));
+      if (k > 0) begin
+        check_equal(start_taken[seqs[k]], ack_taken[seqs[k - 1]] + 2, $sformatf("%s: start of command %0d", what, k));
+      end
+    end
+  endtask
+
   // JOIN or LEAVE read in the first cycle it asks (a+2), then eight lanes on the bank from a+3:
   // the write-back ages and is granted in r+5 = a+7.
   task automatic aging_read_at_once(bit [3:0] opcode, bit [11:0] group, output int latency);
@@ -2162,8 +2548,6 @@
     bit [11:0] groups [$];
     bit [11:0] group;
     bit [3:0] kinds [5];
-    bit [7:0] seqs [5];
-    int expected [5];
     int saturated [4];
     int chained [5];
     int at_once [2];
@@ -2191,24 +2575,11 @@
     wait_cycles(40);
     kinds = '{OP_JOIN, OP_LEAVE, OP_WRITE, OP_READ, OP_JOIN};
     for (int k = 0; k < 4; k++) begin
-      aging_saturated(kinds[k], group, saturated[k]);
+      aging_saturated(kinds[k], group, THRESHOLD_RESET, saturated[k]);
     end
 
     // back to back, each start beat taken two cycles after the previous response
-    expected = '{14, 14, 14, 9, 14};
-    wait_cycles(3);
-    for (int k = 0; k < 5; k++) begin
-      seqs[k] = send_command(kinds[k], group);
-    end
-    wait_config_idle();
-    wait_cycles(4);
-    for (int k = 0; k < 5; k++) begin
-      chained[k] = command_latency(seqs[k]);
-      check_equal(chained[k], expected[k], $sformatf("back to back: latency of command %0d (%s)", k, opcode_name(kinds[k])));
-      if (k > 0) begin
-        check_equal(start_taken[seqs[k]], ack_taken[seqs[k - 1]] + 2, $sformatf("back to back: start of command %0d", k));
-      end
-    end
+    aging_back_to_back(group, THRESHOLD_RESET, chained);
     offer(0, OFFER_BANK);
 
     // the age already counting when the next access asks, or reset by an early grant
@@ -2228,10 +2599,331 @@
     $display("aging: read after two waits then write-back aged %0d, read aged then write-back free %0d cycles", waited, aged);
     $display("aging: READ after three waits %0d, WRITE after three waits %0d, JOIN with the next bank saturated too %0d cycles",
              read_three, write_three, two_banks);
+
+    // C0's threshold register
+    threshold_commands();
+    threshold_saturated(group);
+    wait_cycles(8);
+  endtask
+
+  // AGE on its own: status, the value returned and the cycle of the response
+  task automatic threshold_commands();
+    bit [7:0] seq;
+    bit [3:0] invalid [9];
+    int old;
+    int length_cases;
+    wait_all_idle();
+    junk_on = 1;
+    clear_logs();
+    for (int value = 1; value <= 7; value++) begin
+      seq = send_age(4'(value));
+      expect_age(seq, STATUS_OK, value, 2);
+    end
+    wait_config_idle();
+    check_ages("valid thresholds");
+
+    // invalid values, each after a different valid one
+    invalid = '{4'd0, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
+    foreach (invalid[k]) begin
+      old = 1 + k % 7;
+      seq = send_age(4'(old));
+      expect_age(seq, STATUS_OK, old, 2);
+      seq = send_age(invalid[k]);
+      expect_age(seq, STATUS_THRESHOLD, old, 2);
+      seq = send_age(4'd0);
+      expect_age(seq, STATUS_THRESHOLD, old, 2);
+    end
+    wait_config_idle();
+    check_ages("invalid thresholds");
+
+    // Wrong length comes before the threshold check. Each case is followed by an AGE of 0,
+    // whose response shows that the threshold stayed.
+    length_cases = 0;
+    old = 3;
+    seq = send_age(4'(old));
+    expect_age(seq, STATUS_OK, old, 2);
+    for (int beats = 2; beats <= 3; beats++) begin
+      seq = send_age(4'd6, beats);
+      expect_age(seq, STATUS_LENGTH, old, 2 * beats);
+      seq = send_age(4'd0);
+      expect_age(seq, STATUS_THRESHOLD, old, 2);
+      seq = send_age(4'd9, beats);
+      expect_age(seq, STATUS_LENGTH, old, 2 * beats);
+      seq = send_age(4'd0);
+      expect_age(seq, STATUS_THRESHOLD, old, 2);
+      length_cases += 2;
+    end
+    wait_config_idle();
+
+    // cut short by a start beat, which is processed after the response
+    seq = send_age(4'd6, 2);
+    void'(beat_queue.pop_back());
+    expect_age(seq, STATUS_LENGTH, old, 4);
+    seq = send_age(4'd0);
+    expect_age(seq, STATUS_THRESHOLD, old, 4);
+    seq = send_age(4'd1, 2);
+    void'(beat_queue.pop_back());
+    expect_age(seq, STATUS_LENGTH, old, 4);
+    send_read({8'd3, 4'd4});
+    seq = send_age(4'd0);
+    expect_age(seq, STATUS_THRESHOLD, old, 2);
+    seq = send_age(4'd12, 2);
+    void'(beat_queue.pop_back());
+    expect_age(seq, STATUS_LENGTH, old, 4);
+    seq = send_age(4'd5);
+    expect_age(seq, STATUS_OK, 5, 4);
+    length_cases += 3;
+    wait_config_idle();
+    check_ages("wrong length");
+
+    // an AGE cutting a WRITE short sets the threshold from the hold
+    clear_logs();
+    push_beat(1, 0, command(OP_WRITE, {8'd3, 4'd4}, 7'd0));
+    push_beat(0, 0, {random32(), random32()});
+    seq = send_age(4'd2);
+    expect_age(seq, STATUS_OK, 2, 4);
+    seq = send_age(4'd0);
+    expect_age(seq, STATUS_THRESHOLD, 2, 2);
+    wait_config_idle();
+    check_ages("AGE from the hold");
+    check(header_data.size() == 3 && header_data[0][15:12] == STATUS_LENGTH, "WRITE cut by an AGE");
+    junk_on = 0;
+    $display("aging: %0d AGE responses checked (thresholds 1 to 7, 0 and 8 to 15, %0d packets of the wrong length)",
+             age_checked, length_cases);
+  endtask
+
+  // AGE sent while a JOIN waits at the saturated bank. It stays at config_in until the JOIN's
+  // acknowledge is taken, the JOIN keeps the old threshold, and the next JOIN has the new one.
+  task automatic threshold_held(bit [11:0] group, int old_threshold, int new_threshold, output int latency [2]);
+    int a;
+    int join_taken;
+    bit [7:0] join_seq;
+    bit [7:0] seq;
+    string what;
+    what = $sformatf("AGE %0d behind a JOIN at %0d", new_threshold, old_threshold);
+    set_threshold(old_threshold);
+    wait_cycles(3);
+    clear_logs();
+    a = plan_beat();
+    join_seq = send_command(OP_JOIN, group, a, 1);
+    seq = send_age(4'(new_threshold));
+    expect_age(seq, STATUS_OK, new_threshold, 2);
+    wait_config_idle();
+    check_ages(what);
+    latency[0] = command_latency(join_seq);
+    check_equal(latency[0], JOIN_SATURATED[old_threshold], {what, ": JOIN latency"});
+    check_bank_busy(int'(group[3:0]), a + 2, a + 5 + 2 * old_threshold, a + 2 + old_threshold, a + 3 + 2 * old_threshold, what);
+    check_equal(start_taken[seq], ack_taken[join_seq] + 2, {what, ": AGE taken after the acknowledge"});
+    join_taken = 0;
+    foreach (taken_log[k]) begin
+      join_taken += int'(taken_log[k] == a);
+      check(taken_log[k] == a || taken_log[k] == start_taken[seq], $sformatf("%s: beat taken in %0d", what, taken_log[k]));
+    end
+    check_equal(join_taken, 1, {what, ": JOIN start beat"});
+    aging_saturated(OP_JOIN, group, new_threshold, latency[1]);
+  endtask
+
+  // Reset in cycle a+delay around an AGE whose beat is taken in a (checked in a+1, response in
+  // a+2). The register is 4 afterwards, whichever AGE came before.
+  task automatic threshold_reset(bit [11:0] group, int old_threshold, int value, int delay, int length, int mode,
+                                 output int latency);
+    int a;
+    bit [7:0] seq;
+    string what;
+    what = $sformatf("reset %0d cycles after AGE %0d", delay, value);
+    set_threshold(old_threshold);
+    wait_cycles(3);
+    clear_logs();
+    sink_mode = mode;
+    a = plan_beat();
+    seq = send_age(4'(value), 1, a, 1);
+    wait_until(a + delay - 1);
+    rst_next = 0;
+    wait_cycles(length);
+    rst_next = 1;
+    sink_mode = SINK_ALWAYS;
+    wait_cycles(3);
+
+    // A beat taken in t is dropped. One taken before has its response presented in a+2 <= t+1.
+    if (delay == 0) begin
+      check_equal(header_of(seq), -1, {what, ": response to a beat taken in t"});
+    end else begin
+      expect_age(seq, STATUS_OK, value, 2);
+      check_ages(what);
+    end
+    clear_logs();
+    seq = send_age(4'd0);
+    expect_age(seq, STATUS_THRESHOLD, THRESHOLD_RESET, 2);
+    wait_config_idle();
+    check_ages({what, ", then AGE 0"});
+    wait_cycles(10);
+    aging_saturated(OP_JOIN, group, THRESHOLD_RESET, latency);
+  endtask
+
+  // every threshold on the saturated bank, and AGE against a JOIN, reset and the next access
+  task automatic threshold_saturated(bit [11:0] group);
+    bit [3:0] kinds [4];
+    int latency [8][4];
+    int chained [5];
+    int held [2];
+    int after_reset;
+    int worst;
+    int best;
+    int sweeps;
+    offer_bank = int'(group[3:0]);
+    offer_rows.delete();
+    for (int r = 1; r <= 8; r++) begin
+      offer_rows.push_back(8'(r));
+    end
+    offer(1000, OFFER_BANK);
+    wait_cycles(40);
+
+    // the update latency table, cycle by cycle
+    kinds = '{OP_JOIN, OP_LEAVE, OP_WRITE, OP_READ};
+    for (int t = 1; t <= 7; t++) begin
+      set_threshold(t);
+      for (int k = 0; k < 4; k++) begin
+        aging_saturated(kinds[k], group, t, latency[t][k]);
+      end
+      $display("aging: threshold %0d, saturated JOIN %0d, LEAVE %0d, WRITE %0d, READ %0d cycles, bound %0d", t,
+               latency[t][0], latency[t][1], latency[t][2], latency[t][3], UPDATE_BOUND[t]);
+    end
+
+    // back to back at the lowest and the highest threshold
+    foreach (chained[k]) begin
+      chained[k] = 0;
+    end
+    for (int t = 1; t <= 7; t += 6) begin
+      set_threshold(t);
+      aging_back_to_back(group, t, chained);
+      $display("aging: threshold %0d, back to back JOIN %0d, LEAVE %0d, WRITE %0d, READ %0d, JOIN %0d cycles", t, chained[0],
+               chained[1], chained[2], chained[3], chained[4]);
+    end
+
+    // a change between commands counts from the next one
+    threshold_held(group, 7, 1, held);
+    $display("aging: AGE 1 held behind a JOIN at 7, which took %0d cycles, the next JOIN %0d", held[0], held[1]);
+    threshold_held(group, 1, 7, held);
+    $display("aging: AGE 7 held behind a JOIN at 1, which took %0d cycles, the next JOIN %0d", held[0], held[1]);
+
+    // reset from the AGE's beat to after its response, with the response taken or held
+    worst = 0;
+    best = 1000;
+    sweeps = 0;
+    for (int delay = 0; delay <= 5; delay++) begin
+      for (int stall = 0; stall < 2; stall++) begin
+        threshold_reset(group, stall == 0 ? 7 : 1, stall == 0 ? 1 : 7, delay, 1 + (delay + stall) % 3,
+                        stall == 0 ? SINK_ALWAYS : SINK_NEVER, after_reset);
+        worst = after_reset > worst ? after_reset : worst;
+        best = after_reset < best ? after_reset : best;
+        sweeps++;
+      end
+    end
+    $display("aging: %0d resets around an AGE, threshold 4 after each, saturated JOIN after reset %0d to %0d cycles", sweeps,
+             best, worst);
+
+    // reset well after the AGE: the first access after reset ages against 4
+    for (int t = 1; t <= 7; t += 6) begin
+      set_threshold(t);
+      wait_cycles(10);
+      rst_next = 0;
+      wait_cycles(2);
+      rst_next = 1;
+      wait_cycles(12);
+      aging_saturated(OP_JOIN, group, THRESHOLD_RESET, after_reset);
+      $display("aging: first JOIN after a reset from threshold %0d took %0d cycles", t, after_reset);
+    end
+    offer(0, OFFER_BANK);
+    wait_all_idle();
+  endtask
+
+  // One lane alone at the JOIN's bank presents a lookup in each cycle from a, the cycle in which
+  // the JOIN's start beat is taken. The read takes the bank's slot in a+2+T and the write-back
+  // the one in a+3+2T, so lookup 2T is the first that both push back.
+  task automatic lookup_behind_join(bit [11:0] group, int threshold, int count, output int latency [$]);
+    int a;
+    int lane;
+    bit [7:0] seq;
+    string what;
+    what = $sformatf("%0d lookups behind a JOIN at threshold %0d", count, threshold);
+    lane = 5;
+    wait_all_idle();
+    wait_cycles(3);
+    clear_logs();
+    a = plan_beat();
+    seq = send_command(OP_JOIN, group, a, 1);
+    for (int k = 0; k < count; k++) begin
+      request(lane, {8'(k + 1), group[3:0]}, a + k, 1);
+    end
+    wait_all_idle();
+    wait_cycles(4);
+    check_equal(track_r, a + 2 + threshold, {what, ": read grant"});
+    check_equal(track_w, a + 3 + 2 * threshold, {what, ": write-back grant"});
+    check_equal(command_latency(seq), JOIN_SATURATED[threshold], {what, ": JOIN latency"});
+    check_equal(egress_log[lane].size(), count, {what, ": results"});
+    latency.delete();
+    for (int k = 0; k < egress_log[lane].size(); k++) begin
+      latency.push_back(egress_log[lane][k] - (a + k));
+    end
+  endtask
+
+  task automatic test_lookup8();
+    bit [11:0] groups [$];
+    bit [11:0] group;
+    int latency [$];
+    string what;
+    start_run();
+    sink_mode = SINK_ALWAYS;
+    group = {8'd100, 4'd10};
+    groups.push_back(group);
+    for (int r = 1; r <= 15; r++) begin
+      groups.push_back({8'(r), 4'd10});
+    end
+    write_groups(groups);
+
+    // a stream at 4 and 7 first sees 8 cycles with its ninth and its fifteenth lookup
+    for (int t = 4; t <= 7; t += 3) begin
+      if (t != THRESHOLD_RESET) begin
+        set_threshold(t);
+      end
+      lookup_behind_join(group, t, 2 * t + 1, latency);
+      what = $sformatf("stream behind a JOIN at threshold %0d", t);
+      for (int k = 0; k < latency.size(); k++) begin
+        if (k < 2 * t) begin
+          check(latency[k] <= 7, $sformatf("%s: lookup %0d took %0d cycles", what, k + 1, latency[k]));
+        end else begin
+          check_equal(latency[k], 8, $sformatf("%s: lookup %0d", what, k + 1));
+        end
+      end
+      $display("lookup8: threshold %0d, lookup %0d of a stream left %0d cycles after it was presented", t, 2 * t + 1,
+               latency.size() > 2 * t ? latency[2 * t] : -1);
+    end
+
+    // lookups presented in a, a+1 and a+2 at threshold 1, granted in a+2, a+4 and a+6
+    set_threshold(1);
+    lookup_behind_join(group, 1, 3, latency);
+    if (latency.size() == 3) begin
+      check_equal(latency[0], 6, "threshold 1: first lookup behind the JOIN");
+      check_equal(latency[1], 7, "threshold 1: second lookup behind the JOIN");
+      check_equal(latency[2], lookup8_expect, "threshold 1: third lookup behind the JOIN");
+      $display("lookup8: threshold 1, lookups presented in a, a+1 and a+2 left after %0d, %0d and %0d cycles", latency[0],
+               latency[1], latency[2]);
+    end
     wait_cycles(8);
   endtask
 
+  // a chained test starts from the stimulus settings of a fresh run
+  function automatic void quiet_stimulus();
+    offer(0, OFFER_UNIFORM);
+    offer_rows.delete();
+    offer_bank = 0;
+    sink_mode = SINK_ALWAYS;
+    source_gap_permille = 0;
+    junk_on = 0;
+  endfunction
+
   initial begin
+    int from;
     model = new();
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
@@ -2243,11 +2935,28 @@
       rng_state = 1;
     end
     cycle = -1;
-    case (test_name)
-      "workload": cycle_limit = 20000;
-      "bits": cycle_limit = 45000;
-      default: cycle_limit = 8000;
-    endcase
+
+    // Tests joined by + run one after another in one run, each from its own reset.
+    from = 0;
+    for (int k = 0; k <= test_name.len(); k++) begin
+      if (k == test_name.len() || test_name[k] == "+") begin
+        tests.push_back(test_name.substr(from, k - 1));
+        from = k + 1;
+      end
+    end
+    cycle_limit = 0;
+    plain_timing = 0;
+    foreach (tests[k]) begin
+      case (tests[k])
+        "workload": cycle_limit += 40000;
+        "bits": cycle_limit += 45000;
+        "agerandom": cycle_limit += 12000;
+        default: cycle_limit += 8000;
+      endcase
+      plain_timing |= tests[k] != "agerandom";
+    end
+    lookup8_expect = 8;
+    void'($value$plusargs("lookup8_expect=%d", lookup8_expect));
     mismatches = 0;
     failures = 0;
     rst_next = 0;
@@ -2283,7 +2992,12 @@
       ack_taken[k] = -1;
       packet_last[k] = -1;
       packet_headers[k] = -1;
+      packet_threshold[k] = THRESHOLD_RESET;
       header_at[k] = -1;
+      age_sent[k] = '0;
+      age_shape[k] = SHAPE_NONE;
+      age_behind_update[k] = 0;
+      age_with_lookups[k] = 0;
     end
     packet_seq = '0;
     packet_opcode = '0;
@@ -2291,11 +3005,29 @@
     packet_ended = 0;
     waiting = 0;
     headers_seen = 0;
-    timed_count = 0;
-    timed_max = 0;
     untimed_count = 0;
+    for (int t = 0; t < 8; t++) begin
+      timed_count[t] = 0;
+      timed_max[t] = 0;
+      for (int k = 0; k < 5; k++) begin
+        timed_max_kind[t][k] = 0;
+      end
+    end
+    age_checks.delete();
+    age_checked = 0;
+    age_phase = 0;
+    age_ran = 0;
+    age_shadow = THRESHOLD_RESET;
+    age_judged = 0;
+    age_zero_count = 0;
+    age_set_behind_update = 0;
+    age_set_with_lookups = 0;
     for (int k = 0; k < 5; k++) begin
-      timed_max_kind[k] = 0;
+      age_status_count[k] = 0;
+    end
+    for (int t = 0; t < 8; t++) begin
+      age_timed_count[t] = 0;
+      age_timed_max[t] = 0;
     end
     response_seq = '0;
     out_valid_prev = 0;
@@ -2333,20 +3065,27 @@
     writeback_after_t = 0;
     running = 1;
 
-    case (test_name)
-      "workload": test_workload();
-      "collide": test_collide();
-      "window": test_window();
-      "readwrite": test_readwrite();
-      "reset": test_reset();
-      "malformed": test_malformed();
-      "backtoback": test_backtoback();
-      "burst": test_burst();
-      "random": test_random();
-      "bits": test_bits();
-      "aging": test_aging();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[k]) begin
+      if (k > 0) begin
+        quiet_stimulus();
+      end
+      case (tests[k])
+        "workload": test_workload();
+        "collide": test_collide();
+        "window": test_window();
+        "readwrite": test_readwrite();
+        "reset": test_reset();
+        "malformed": test_malformed();
+        "backtoback": test_backtoback();
+        "burst": test_burst();
+        "random": test_random();
+        "bits": test_bits();
+        "aging": test_aging();
+        "agerandom": test_agerandom();
+        "lookup8": test_lookup8();
+        default: fail($sformatf("unknown test %s", tests[k]));
+      endcase
+    end
     finish_run();
   end
 
--- a/design.json
+++ b/design.json
@@ -45,9 +45,9 @@
       "+test=backtoback",
       "+test=burst",
       "+test=bits",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
-      "+test=aging"
+      "+test=random+agerandom +seed=1",
+      "+test=random+agerandom +seed=2",
+      "+test=aging+lookup8"
     ]
   },
   "spec": "doc/interface.rst",
