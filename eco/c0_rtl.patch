--- a/rtl/update_engine.sv
+++ b/rtl/update_engine.sv
@@ -2,7 +2,8 @@
 // them, the sequencer runs one command at a time through its bank's switch and
 // pending row, and the response builder drives config_out. A start beat that
 // cuts a packet short is held in the beat register until its response is taken.
-// The sequencer counts the cycles that an access waits, and after four it
+// The sequencer counts the cycles that an access waits, and once the count
+// reaches the threshold register (4 after reset, set by the AGE command) it
 // raises update_urgent, which makes the bank's switch serve it ahead of the lanes.
 module update_engine #(
   parameter int BANKS = 16
@@ -42,6 +43,8 @@
   localparam logic [3:0] LEAVE = 4'd2;
   localparam logic [3:0] WRITE = 4'd3;
   localparam logic [3:0] READ = 4'd4;
+  localparam logic [3:0] AGE = 4'd5;
+  localparam logic [2:0] THRESHOLD_RESET = 3'd4;
   localparam logic [15:0] PRESENT = 16'((17'd1 << BANKS) - 17'd1);
 
   logic        ready;
@@ -74,6 +77,12 @@
   logic        asking_write;
   logic        granted;
   logic [2:0]  age;
+  logic [2:0]  age_next;
+  logic [2:0]  threshold;
+  logic [2:0]  threshold_next;
+  logic        threshold_good;
+  logic        threshold_set;
+  logic        urgent;
   logic        header_due;
   logic        acknowledge_due;
   logic        out_valid;
@@ -84,6 +93,7 @@
   logic        was_taken;
   logic [1:0]  read_step;
   logic        load_error;
+  logic        load_age;
   logic        load_header;
   logic        load_low;
   logic        load_high;
@@ -152,12 +162,17 @@
   assign check_port = collecting ? header_port : beat_data[38:32];
   assign length_good = (check_opcode == WRITE) ? (collecting & (beats_seen == 2'd2)) : ~collecting;
 
+  // AGE carries the threshold in the group field's low four bits: 1 to 7.
+  assign threshold_good = (check_group[2:0] != 3'd0) & ~check_group[3];
+
   // A packet cut short by a start beat has the wrong length, after the opcode check.
   always_comb begin
-    if ((check_opcode < JOIN) | (check_opcode > READ)) begin
+    if ((check_opcode < JOIN) | (check_opcode > AGE)) begin
       status = 4'd1;
     end else if (collect_start | ~length_good) begin
       status = 4'd2;
+    end else if (check_opcode == AGE) begin
+      status = threshold_good ? 4'd0 : 4'd4;
     end else if (~PRESENT[check_group[3:0]]) begin
       status = 4'd3;
     end else begin
@@ -165,8 +180,11 @@
     end
   end
 
-  assign command_start = packet_end & (status == 4'd0);
+  // AGE is done when its packet is checked, and answered at once like an error.
+  assign command_start = packet_end & (status == 4'd0) & (check_opcode != AGE);
+  assign threshold_set = packet_end & (status == 4'd0) & (check_opcode == AGE);
   assign load_error = packet_end & (status != 4'd0);
+  assign load_age = threshold_set;
 
   // ready
   assign busy = packet_end | in_progress | held;
@@ -209,17 +227,58 @@
 
   // access age
   // A grant shows here one cycle late, and a JOIN or LEAVE write-back already
-  // waits in that cycle, so the count restarts at 1 rather than 0.
+  // waits in that cycle, so the count restarts at 1 after the read of a JOIN or
+  // LEAVE. After the last access it restarts at 0, because the engine stops
+  // asking in the next cycle and a count of 1 would still hold the bank's lanes
+  // off at threshold 1. It stops at 7, the largest threshold.
   always_ff @(posedge clk) begin
     if (reset | ~update_request) begin
       age <= 3'd0;
     end else if (granted) begin
-      age <= 3'd1;
-    end else if (~age[2]) begin
+      age <= {2'd0, asking_read & (header_opcode != READ)};
+    end else if (age != 3'd7) begin
       age <= age + 3'd1;
     end
   end
 
+  always_comb begin
+    if (reset | ~update_request) begin
+      age_next = 3'd0;
+    end else if (granted) begin
+      age_next = {2'd0, asking_read & (header_opcode != READ)};
+    end else if (age != 3'd7) begin
+      age_next = age + 3'd1;
+    end else begin
+      age_next = age;
+    end
+  end
+
+  // threshold register, set by AGE from the cycle after its packet ends
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      threshold <= THRESHOLD_RESET;
+    end else if (threshold_set) begin
+      threshold <= check_group[2:0];
+    end
+  end
+
+  always_comb begin
+    if (reset) begin
+      threshold_next = THRESHOLD_RESET;
+    end else if (threshold_set) begin
+      threshold_next = check_group[2:0];
+    end else begin
+      threshold_next = threshold;
+    end
+  end
+
+  // The compare is made a cycle ahead on the next count and threshold, so the
+  // flag that reaches the switches comes straight from a register, as B0's did:
+  // urgent equals (age >= threshold) in every cycle.
+  always_ff @(posedge clk) begin
+    urgent <= age_next >= threshold_next;
+  end
+
   // broadcast to banks
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
@@ -228,9 +287,9 @@
   end
 
   assign update_request = asking_read | asking_write;
-  // The age itself is the urgent flag. It still reads 4 in the cycle after the
-  // urgent grant, and each switch leaves that cycle out by its grant register.
-  assign update_urgent = age[2];
+  // The flag still stands in the cycle after the urgent grant, and each switch
+  // leaves that cycle out by its grant register.
+  assign update_urgent = urgent;
   assign update_write = asking_write;
   assign update_row = header_group[11:4];
   assign update_port = header_port;
@@ -250,11 +309,15 @@
   assign load_header = header_due | acknowledge_due;
   assign load_low = was_taken & (read_step == 2'd1);
   assign load_high = was_taken & (read_step == 2'd2);
-  assign load_any = load_error | load_header | load_low | load_high;
+  assign load_any = load_error | load_age | load_header | load_low | load_high;
 
+  // An AGE response, error or not, returns the threshold in effect after it in
+  // the group field's low four bits.
   always_comb begin
-    if (load_error) begin
-      response_data = {25'd0, check_port, 4'd0, check_group, status, check_opcode, check_seq};
+    if (load_error | load_age) begin
+      response_data = {25'd0, check_port, 4'd0, check_group[11:4],
+                       (check_opcode == AGE) ? {1'b0, threshold_next} : check_group[3:0],
+                       status, check_opcode, check_seq};
     end else if (load_header) begin
       response_data = {25'd0, header_port, 4'd0, header_group, 4'd0, header_opcode, header_seq};
     end else begin
@@ -279,8 +342,8 @@
         out_valid <= 1'b1;
       end
       if (load_any) begin
-        out_start <= load_error | load_header;
-        out_last <= load_error | acknowledge_due | load_high;
+        out_start <= load_error | load_age | load_header;
+        out_last <= load_error | load_age | acknowledge_due | load_high;
       end
       was_taken <= taken;
       if (header_due) begin
