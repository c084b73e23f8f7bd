diff --git a/rtl/tic_bank.sv b/rtl/tic_bank.sv
index f3114c2..73c9743 100644
--- a/rtl/tic_bank.sv
+++ b/rtl/tic_bank.sv
@@ -128,6 +128,7 @@ module tic_bank
   logic [FILL_ENTRIES-1:0][1:0][255:0] entry_data;
   logic [FILL_ENTRIES-1:0][1:0][7:0]   entry_parity;
   logic [FILL_ENTRIES-1:0]             entry_retire;
+  logic [FILL_ENTRIES-1:0]             entry_drop;
 
   // FILL SEQUENCE SIGNALS
   logic             fill_busy;
@@ -153,6 +154,7 @@ module tic_bank
 
   // PROBE SIGNALS
   logic             probe_fresh;
+  logic             probe_drop;
   logic [29:0]      match_tag;
   logic [4:0]       match_set;
   logic             probe_wait;
@@ -324,7 +326,7 @@ module tic_bank
     .fill_data       (fill_data),
     .sweep           (sweep_mark),
     .sweep_asid      (sweep_asid),
-    .drop            (drop_all),
+    .drop            (entry_drop | {FILL_ENTRIES{drop_all}}),
     .retire          (entry_retire),
     .header          (entry_header),
     .complete        (entry_complete),
@@ -348,6 +350,7 @@ module tic_bank
     .clk         (clk),
     .rst_n       (rst_n),
     .probe_fresh (probe_fresh),
+    .probe_drop  (probe_drop),
     .probe_tag   (match_tag),
     .probe_set   (match_set),
     .probe_wait  (probe_wait),
@@ -355,7 +358,8 @@ module tic_bank
     .header      (entry_header),
     .paddr       (entry_paddr),
     .set         (entry_set),
-    .retire      (entry_retire)
+    .retire      (entry_retire),
+    .drop        (entry_drop)
   );
 
   tic_bank_miss #(
@@ -438,6 +442,7 @@ module tic_bank
     .probe_done           (probe_done),
     .probe_status         (probe_status),
     .probe_fresh          (probe_fresh),
+    .probe_drop           (probe_drop),
     .match_tag            (match_tag),
     .match_set            (match_set),
     .probe_wait           (probe_wait),
diff --git a/rtl/tic_bank_probe.sv b/rtl/tic_bank_probe.sv
index 72d57b4..20b4ded 100644
--- a/rtl/tic_bank_probe.sv
+++ b/rtl/tic_bank_probe.sv
@@ -20,6 +20,7 @@ module tic_bank_probe
 
   // FILL BUFFER
   output logic            probe_fresh,
+  output logic            probe_drop,
   output logic [29:0]     match_tag,
   output logic [4:0]      match_set,
   input  logic            probe_wait,
@@ -114,6 +115,7 @@ module tic_bank_probe
 
   assign match_tag = tag;
   assign match_set = set;
+  assign probe_drop = probe_fresh && state == PROBE_READ && !inject;
 
   // REVERSE LOOKUP
   logic [3:0] good;
@@ -233,8 +235,10 @@ module tic_bank_probe
     end
   end
 
-  // Fills start only while the probe is idle or waits for a buffered fill.
-  assign fill_allowed = state == PROBE_IDLE || (state == PROBE_READ && probe_wait);
+  // Fills start only while the probe is idle or an injection waits for a buffered fill. No
+  // fill starts on the edge that takes a probe, so an invalidate waits at most two cycles for
+  // the reverse macros.
+  assign fill_allowed = (state == PROBE_IDLE && !probe_valid) || (state == PROBE_READ && probe_wait);
 
   // DONE
   logic       done;
diff --git a/rtl/tic_fill_buffer.sv b/rtl/tic_fill_buffer.sv
index 864dfa7..be9077e 100644
--- a/rtl/tic_fill_buffer.sv
+++ b/rtl/tic_fill_buffer.sv
@@ -33,7 +33,7 @@ module tic_fill_buffer #(
   // MARKS AND RETIREMENT
   input  logic                            sweep,
   input  logic [15:0]                     sweep_asid,
-  input  logic                            drop,
+  input  logic [ENTRIES-1:0]              drop,
   input  logic [ENTRIES-1:0]              retire,
 
   // ENTRIES
@@ -98,7 +98,7 @@ module tic_fill_buffer #(
       .beat_parity     (beat_parity),
       .sweep           (sweep),
       .sweep_asid      (sweep_asid),
-      .drop            (drop),
+      .drop            (drop[e]),
       .allocated       (allocated[e]),
       .header          (header[e]),
       .complete        (complete[e]),
diff --git a/rtl/tic_fill_match.sv b/rtl/tic_fill_match.sv
index 78657e3..4e61c0d 100644
--- a/rtl/tic_fill_match.sv
+++ b/rtl/tic_fill_match.sv
@@ -1,4 +1,4 @@
-// Match of a probe against buffered fills of its physical line, and the wait it causes.
+// Match of a probe against buffered fills of its physical line, with the drop or the wait it causes.
 module tic_fill_match #(
   parameter int ENTRIES = 2
 ) (
@@ -7,6 +7,7 @@ module tic_fill_match #(
 
   // PROBE
   input  logic                      probe_fresh,     // first cycle of a probe
+  input  logic                      probe_drop,      // first cycle of an invalidate
   input  logic [29:0]               probe_tag,
   input  logic [4:0]                probe_set,
   output logic                      probe_wait,
@@ -16,7 +17,8 @@ module tic_fill_match #(
   input  logic [ENTRIES-1:0]        header,
   input  logic [ENTRIES-1:0][31:0]  paddr,
   input  logic [ENTRIES-1:0][4:0]   set,
-  input  logic [ENTRIES-1:0]        retire
+  input  logic [ENTRIES-1:0]        retire,
+  output logic [ENTRIES-1:0]        drop             // drop mark for the matching entries
 );
 
   logic [ENTRIES-1:0] match;
@@ -28,20 +30,26 @@ module tic_fill_match #(
     assign match[e] = header[e] && paddr[e] == {probe_tag, probe_set[4:3]} && set[e][2:0] == probe_set[2:0];
   end
 
+  // DROP
+  // An invalidate marks every entry found in its first cycle and goes on to the reverse
+  // macros without waiting. The mark reaches the fill's last check in the same cycle, so a
+  // fill that is writing never sets its valid bit.
+  assign drop = {ENTRIES{probe_drop}} & match;
+
   // WAIT
-  // The entries found in the first cycle are waited for, and a fill whose first beat comes
-  // later is not.
+  // Only an injection waits. The entries found in the first cycle are waited for, and a fill
+  // whose first beat comes later is not.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       waiting <= '0;
     end else if (probe_fresh) begin
-      waiting <= match & ~retire;
+      waiting <= {ENTRIES{!probe_drop}} & match & ~retire;
     end else begin
       waiting <= waiting & ~retire;
     end
   end
 
-  assign probe_wait = probe_fresh ? |match : |waiting;
+  assign probe_wait = probe_fresh ? |match && !probe_drop : |waiting;
   assign probe_held = |waiting;
 
 endmodule
