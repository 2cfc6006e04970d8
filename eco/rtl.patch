--- a/rtl/psm_masks.sv
+++ b/rtl/psm_masks.sv
@@ -13,6 +13,7 @@
   input  logic [8:0]      upd_bin,
   input  logic [5:0]      upd_row,
   input  logic            count_enable,
+  input  logic            ack,
 
   // TRIGGER
   output logic            mask_trigger,
@@ -65,7 +66,8 @@
 
   // TRIGGER
   // trig_pulse is a flop of its own, because it is placed at the east edge
-  // next to its port, away from mask_trigger's loads.
+  // next to its port, away from mask_trigger's loads. It holds until an ack. An ack in
+  // the trigger's first cycle (mask_trigger high) has not seen it, so it is kept.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mask_trigger <= 1'b0;
@@ -74,7 +76,7 @@
     end else begin
       mask_trigger <= |fire;
       mask_source <= fire;
-      trig_pulse <= |fire;
+      trig_pulse <= (|fire) | mask_trigger | (trig_pulse & ~ack);
     end
   end
 
--- a/rtl/psm.sv
+++ b/rtl/psm.sv
@@ -106,6 +106,7 @@
   );
 
   // MASKS
+  logic [COMMANDS-1:0] command;
   logic       count_enable;
   logic       mask_trigger;
   logic [3:0] mask_source;
@@ -113,12 +114,11 @@
   psm_masks u_masks (
     .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en), .masks(cfg.masks),
     .upd_valid(upd_valid), .upd_first(upd_first), .upd_bin(upd_bin), .upd_row(upd_row),
-    .count_enable(count_enable),
+    .count_enable(count_enable), .ack(command[CMD_ACK]),
     .mask_trigger(mask_trigger), .mask_source(mask_source), .trig_pulse(trig_pulse)
   );
 
   // HISTOGRAM
-  logic [COMMANDS-1:0] command;
   logic                rdo_start;
   logic                rdo_done;
   logic                rdo_issue;
