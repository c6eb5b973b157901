--- a/rtl/dir_tracker.sv
+++ b/rtl/dir_tracker.sv
@@ -198,6 +198,7 @@
   logic [63:0] ack_flagged;
   logic [2:0]  old_epoch_ack_drops;
   logic [2:0]  bad_ack_drops;
+  logic        stray_ack;
 
   trk_ack u_acks (
     .clk             (core_clk),
@@ -212,7 +213,8 @@
     .zero            (ack_zero),
     .flagged         (ack_flagged),
     .old_epoch_drops (old_epoch_ack_drops),
-    .bad_drops       (bad_ack_drops)
+    .bad_drops       (bad_ack_drops),
+    .stray           (stray_ack)
   );
 
   // INVALIDATIONS
@@ -316,6 +318,7 @@
     .flush_active            (flush_active),
     .epoch                   (epoch_in),
     .fabric_error            (fabric_error),
+    .stray_ack               (stray_ack),
     .old_epoch_ack_drops     (old_epoch_ack_drops),
     .bad_ack_drops           (bad_ack_drops),
     .old_epoch_response_drop (old_epoch_response_drop),
--- a/rtl/trk_ack.sv
+++ b/rtl/trk_ack.sv
@@ -18,7 +18,8 @@
 
   // DROPS
   output logic [2:0]       old_epoch_drops,
-  output logic [2:0]       bad_drops
+  output logic [2:0]       bad_drops,
+  output logic             stray           // an ack named an entry that accepts none
 );
 
   logic [3:0]        in_valid;
@@ -34,6 +35,7 @@
   logic [63:0][8:0]  counter;
   logic [63:0][9:0]  remaining;
   logic [63:0]       any_hit;
+  logic [63:0]       unexpected;
   logic [63:0]       refused;
   logic [63:0]       flag_seen;
   logic [63:0]       refused_before;
@@ -103,6 +105,7 @@
                        - {5'b0, hit[entry][3] ? hit_count[3] : 5'd0};
       any_hit[entry] = hit[entry] != 4'b0000;
       refused[entry] = any_hit[entry] && (!waiting[entry] || remaining[entry][9]);
+      unexpected[entry] = any_hit[entry] && !waiting[entry];
       flag_seen[entry] = (hit[entry] & hit_flag) != 4'b0000;
     end
   end
@@ -127,6 +130,11 @@
     end
   end
 
+  // STRAY ACKS
+  // The OR takes the entry match and not the subtraction, so it is short
+  // enough to set the status bit at the next edge without a register.
+  assign stray = |unexpected;
+
   // REFUSED ACK COUNT
   // The count looks up each channel's entry a cycle later, to keep the reduction
   // over all entries off the decrement path.
--- a/rtl/trk_config.sv
+++ b/rtl/trk_config.sv
@@ -7,13 +7,14 @@
   input  logic         cfg_valid,
   input  logic         cfg_write,
   input  logic [3:0]   cfg_reg,
-  input  logic [31:0]  cfg_data,  // only bit 0 is stored
+  input  logic [31:0]  cfg_data,  // only bits 1:0 are stored
   input  logic [7:0]   cfg_core,
 
   // STATUS SOURCES
   input  logic         flush_active,
   input  logic         epoch,
   input  logic         fabric_error,
+  input  logic         stray_ack,
   input  logic [2:0]   old_epoch_ack_drops,
   input  logic [2:0]   bad_ack_drops,
   input  logic         old_epoch_response_drop,
@@ -39,13 +40,16 @@
   logic        access_write;
   logic [3:0]  access_reg;
   logic        access_clear;    // bit 0 of the written value
+  logic        access_clear_stray;
   logic [7:0]  access_core;
 
   logic        fabric_error_seen;
+  logic        stray_ack_seen;
   logic [7:0]  old_epoch_acks;
   logic [7:0]  bad_acks;
   logic [7:0]  old_epoch_responses;
   logic        clear_status;
+  logic        clear_stray;
   logic        clear_counts;
   logic [31:0] status_value;
   logic [31:0] counts_value;
@@ -81,16 +85,19 @@
     access_write <= cfg_write;
     access_reg <= cfg_reg;
     access_clear <= cfg_data[0];
+    access_clear_stray <= cfg_data[1];
     access_core <= cfg_core;
   end
 
   // REGISTERS
   assign clear_status = access && access_write && access_reg == dir_pkg::REG_TRK_STATUS && access_clear;
+  assign clear_stray  = access && access_write && access_reg == dir_pkg::REG_TRK_STATUS && access_clear_stray;
   assign clear_counts = access && access_write && access_reg == dir_pkg::REG_TRK_COUNTS;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       fabric_error_seen <= 1'b0;
+      stray_ack_seen <= 1'b0;
       old_epoch_acks <= '0;
       bad_acks <= '0;
       old_epoch_responses <= '0;
@@ -100,6 +107,11 @@
       end else if (fabric_error) begin
         fabric_error_seen <= 1'b1;
       end
+      if (clear_stray) begin
+        stray_ack_seen <= 1'b0;
+      end else if (stray_ack) begin
+        stray_ack_seen <= 1'b1;
+      end
       if (clear_counts) begin
         old_epoch_acks <= '0;
         bad_acks <= '0;
@@ -112,8 +124,7 @@
     end
   end
 
-  // Bit 1 of the status register is kept free and reads zero.
-  assign status_value = {28'b0, epoch, flush_active, 1'b0, fabric_error_seen && !clear_status};
+  assign status_value = {28'b0, epoch, flush_active, stray_ack_seen && !clear_stray, fabric_error_seen && !clear_status};
   assign counts_value = clear_counts ? 32'd0 : {8'b0, old_epoch_responses, bad_acks, old_epoch_acks};
 
   always_comb begin
