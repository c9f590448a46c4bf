--- a/rtl/update_engine.sv
+++ b/rtl/update_engine.sv
@@ -2,6 +2,8 @@
 // them, the sequencer runs one command at a time through its bank's switch and
 // pending row, and the response builder drives config_out. A start beat that
 // cuts a packet short is held in the beat register until its response is taken.
+// The sequencer counts the cycles that an access waits, and after four it
+// raises update_urgent, which makes the bank's switch serve it ahead of the lanes.
 module update_engine #(
   parameter int BANKS = 16
 ) (
@@ -20,6 +22,7 @@
   input  logic             config_out_ready,
   output logic [BANKS-1:0] update_select,
   output logic             update_request,
+  output logic             update_urgent,
   output logic             update_write,
   output logic [7:0]       update_row,
   output logic [6:0]       update_port,
@@ -70,6 +73,7 @@
   logic        asking_read;
   logic        asking_write;
   logic        granted;
+  logic [2:0]  age;
   logic        header_due;
   logic        acknowledge_due;
   logic        out_valid;
@@ -203,6 +207,19 @@
     end
   end
 
+  // access age
+  // A grant shows here one cycle late, and a JOIN or LEAVE write-back already
+  // waits in that cycle, so the count restarts at 1 rather than 0.
+  always_ff @(posedge clk) begin
+    if (reset | ~update_request) begin
+      age <= 3'd0;
+    end else if (granted) begin
+      age <= 3'd1;
+    end else if (~age[2]) begin
+      age <= age + 3'd1;
+    end
+  end
+
   // broadcast to banks
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
@@ -211,6 +228,9 @@
   end
 
   assign update_request = asking_read | asking_write;
+  // The age itself is the urgent flag. It still reads 4 in the cycle after the
+  // urgent grant, and each switch leaves that cycle out by its grant register.
+  assign update_urgent = age[2];
   assign update_write = asking_write;
   assign update_row = header_group[11:4];
   assign update_port = header_port;
--- a/rtl/bank_switch.sv
+++ b/rtl/bank_switch.sv
@@ -4,7 +4,8 @@
 // it, so the order between any two lanes is one gate on registers. Each won bit
 // is one AND of the lane's request with the inverted OR of the requests ahead
 // of it, and the mask, the update grant and the grant register depend on the
-// won bits only, so a bank-wide hold can be added as one more input of that AND.
+// won bits only. An urgent update of this bank holds every won bit low, so the
+// cycle goes to the update and the pointer stays where it was.
 module bank_switch (
   input  logic        clk,
   input  logic        reset,
@@ -12,6 +13,7 @@
   input  logic [63:0] head_row,
   input  logic        update_select,
   input  logic        update_request,
+  input  logic        update_urgent,
   input  logic        update_write,
   input  logic [7:0]  update_row,
   output logic [7:0]  won,
@@ -28,6 +30,7 @@
   logic       won_any;
   logic [7:0] lane_row;
   logic       update_grant;
+  logic       hold;
 
   // Bit q of the mask is set when lane q is at or after the pointer. Lane 7
   // always is, so its bit is not stored.
@@ -46,7 +49,9 @@
     end
   end
 
-  assign won = request & ~ahead;
+  // urgent update first, unless it was granted in the cycle before
+  assign hold = update_select & update_urgent & ~grant_update;
+  assign won = request & ~ahead & ~{8{hold}};
   assign won_any = won != 8'd0;
 
   // mask after a win
--- a/rtl/switch_cluster.sv
+++ b/rtl/switch_cluster.sv
@@ -8,6 +8,7 @@
   input  logic [63:0]        head_row,
   input  logic [BANKS-1:0]   update_select,
   input  logic               update_request,
+  input  logic               update_urgent,
   input  logic               update_write,
   input  logic [7:0]         update_row,
   output logic [8*BANKS-1:0] won,
@@ -34,6 +35,7 @@
       .head_row       (head_row),
       .update_select  (update_select[b]),
       .update_request (update_request),
+      .update_urgent  (update_urgent),
       .update_write   (update_write),
       .update_row     (update_row),
       .won            (lane_won),
--- a/rtl/multicast_table.sv
+++ b/rtl/multicast_table.sv
@@ -42,6 +42,7 @@
   logic [64*BANKS+63:0]    chain;
   logic [BANKS-1:0]        update_select;
   logic                    update_request;
+  logic                    update_urgent;
   logic                    update_write;
   logic [7:0]              update_row;
   logic [6:0]              update_port;
@@ -93,6 +94,7 @@
     .head_row       (head_row),
     .update_select  (update_select),
     .update_request (update_request),
+    .update_urgent  (update_urgent),
     .update_write   (update_write),
     .update_row     (update_row),
     .won            (won),
@@ -172,6 +174,7 @@
     .config_out_ready (config_out_ready),
     .update_select    (update_select),
     .update_request   (update_request),
+    .update_urgent    (update_urgent),
     .update_write     (update_write),
     .update_row       (update_row),
     .update_port      (update_port),
