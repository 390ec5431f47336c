diff --git a/rtl/asu_lane.sv b/rtl/asu_lane.sv
index d8d63be..7355fd4 100644
--- a/rtl/asu_lane.sv
+++ b/rtl/asu_lane.sv
@@ -12,7 +12,8 @@ module asu_lane #(
   input  logic [TAG_WIDTH-1:0]    in_tag,
   output logic                    out_valid,
   output logic [31:0]             out_result,
-  output logic [TAG_WIDTH-1:0]    out_tag
+  output logic [TAG_WIDTH-1:0]    out_tag,
+  output logic                    out_overflow
 );
 
   // Clock every lane register through one gate. Reset also opens it, so the
@@ -290,4 +291,10 @@ module asu_lane #(
   assign out_valid = s4_valid;
   assign out_tag = s4_tag;
 
+  // flag a rounding overflow
+  // Outside the bypass only the overflow arm of the rounding gives exponent
+  // 255, so the flag is taken from the finished word and stays a few gates
+  // behind out_result.
+  assign out_overflow = s4_valid & ~s4_bypass & (&out_result[30:23]);
+
 endmodule
diff --git a/rtl/asu_regs.sv b/rtl/asu_regs.sv
index c3658fd..0f5ddec 100644
--- a/rtl/asu_regs.sv
+++ b/rtl/asu_regs.sv
@@ -24,7 +24,7 @@ module asu_regs #(
   output logic [2:0]  cfg_active_lanes,
   output logic [5:0]  cfg_open_prims,
   output logic [5:0]  cfg_max_count,
-  input  logic [5:0]  event_error,
+  input  logic [6:0]  event_error,
   input  logic [2:0]  event_result_words,
   input  logic        event_stall,
   input  logic        event_conflict,
@@ -41,7 +41,7 @@ module asu_regs #(
   localparam logic [11:0] ADDRESS_CONFLICT_CYCLES = 12'h018;
 
   // reset values
-  localparam logic [31:0] ID_VALUE = 32'hA5A0_0100 | LANES;
+  localparam logic [31:0] ID_VALUE = 32'hA5A0_0200 | LANES;
   localparam logic [1:0] RESET_LANES_FIELD = 2'(LANES);
   localparam logic [2:0] RESET_ACTIVE_LANES = 3'(LANES);
   localparam logic [5:0] RESET_LIMIT = 6'd32;
@@ -57,7 +57,7 @@ module asu_regs #(
   logic [2:0]  cfg_hold_active_lanes;
   logic [5:0]  cfg_hold_open_prims;
   logic [5:0]  cfg_hold_max_count;
-  logic [5:0]  status_hold_errors;
+  logic [6:0]  status_hold_errors;
   logic [31:0] status_hold_results;
   logic [31:0] status_hold_stall_cycles;
   logic [31:0] status_hold_conflict_cycles;
@@ -98,7 +98,7 @@ module asu_regs #(
   logic [1:0]  mode_lanes;
   logic [5:0]  limit_open_prims;
   logic [5:0]  limit_max_count;
-  logic [5:0]  status_sticky;
+  logic [6:0]  status_sticky;
   logic [31:0] copy_results;
   logic [31:0] copy_stall_cycles;
   logic [31:0] copy_conflict_cycles;
@@ -119,7 +119,7 @@ module asu_regs #(
       ADDRESS_ID: read_value = ID_VALUE;
       ADDRESS_MODE: read_value = {26'd0, mode_lanes, 3'd0, mode_enable};
       ADDRESS_LIMITS: read_value = {18'd0, limit_max_count, 2'd0, limit_open_prims};
-      ADDRESS_STATUS: read_value = {14'd0, copy_idle & copies_visible, core_in_reset, 10'd0, status_sticky};
+      ADDRESS_STATUS: read_value = {14'd0, copy_idle & copies_visible, core_in_reset, 9'd0, status_sticky};
       ADDRESS_RESULTS: read_value = copy_results & {32{copies_visible}};
       ADDRESS_STALL_CYCLES: read_value = copy_stall_cycles & {32{copies_visible}};
       ADDRESS_CONFLICT_CYCLES: read_value = copy_conflict_cycles & {32{copies_visible}};
@@ -212,11 +212,11 @@ module asu_regs #(
 
   // STATUS sticky bits
   // A capture and a clearing write at one edge leave the bit set.
-  logic [5:0] status_clear;
-  logic [5:0] status_set;
+  logic [6:0] status_clear;
+  logic [6:0] status_set;
 
-  assign status_clear = status_write ? apb_pwdata[5:0] : 6'd0;
-  assign status_set = status_capture ? status_hold_errors : 6'd0;
+  assign status_clear = status_write ? apb_pwdata[6:0] : 7'd0;
+  assign status_set = status_capture ? status_hold_errors : 7'd0;
 
   always_ff @(posedge pclk) begin
     if (prst)
@@ -394,7 +394,7 @@ module asu_regs #(
   // Errors gather here between transfers. An error in the cycle that starts
   // a transfer stays for the next one.
   logic status_start;
-  logic [5:0] error_gather;
+  logic [6:0] error_gather;
 
   assign status_start = (status_ack_sync == status_request) & ~rst;
 
diff --git a/rtl/fowey_asu.sv b/rtl/fowey_asu.sv
index f89010b..ed80dce 100644
--- a/rtl/fowey_asu.sv
+++ b/rtl/fowey_asu.sv
@@ -62,7 +62,7 @@ module fowey_asu (
   logic [2:0] cfg_active_lanes;
   logic [5:0] cfg_open_prims;
   logic [5:0] cfg_max_count;
-  logic [5:0] event_error;
+  logic [6:0] event_error;
   logic [2:0] event_result_words;
   logic       event_conflict;
   logic       event_bad_desc;
@@ -71,13 +71,14 @@ module fowey_asu (
   logic       event_prim_wait;
   logic       event_credit_error;
   logic       event_held_slot;
+  logic       event_overflow;
   logic       core_idle;
   logic       scheduler_idle;
   logic       output_idle;
   logic       parent_idle;
   logic       stall;
 
-  assign event_error = {event_prim_wait, event_held_slot, event_credit_error, event_count, event_vert_tag, event_bad_desc};
+  assign event_error = {event_overflow, event_prim_wait, event_held_slot, event_credit_error, event_count, event_vert_tag, event_bad_desc};
   assign core_idle = scheduler_idle & output_idle & parent_idle;
 
   asu_regs #(
@@ -260,6 +261,7 @@ module fowey_asu (
   logic [LANES-1:0][1:0]               lane_out_flags;
   logic [LANES-1:0]                    lane_out_first;
   logic [LANES-1:0]                    lane_out_last;
+  logic [LANES-1:0]                    lane_out_overflow;
 
   asu_scheduler #(
     .LANES (LANES)
@@ -338,13 +340,24 @@ module fowey_asu (
       .in_tag      (lane_in_flags[lane]),
       .out_valid   (lane_out_valid[lane]),
       .out_result  (lane_out_result[lane]),
-      .out_tag     (lane_out_flags[lane])
+      .out_tag     (lane_out_flags[lane]),
+      .out_overflow (lane_out_overflow[lane])
     );
 
     assign lane_out_first[lane] = lane_out_flags[lane][0];
     assign lane_out_last[lane] = lane_out_flags[lane][1];
   end
 
+  // count each overflowed result once, as it enters the output FIFO
+  // The flag is registered before it joins the other errors, so that the
+  // exponent compare behind the rounding stage has a cycle of its own.
+  always_ff @(posedge clk) begin
+    if (rst)
+      event_overflow <= 1'b0;
+    else
+      event_overflow <= ~stall & (|lane_out_overflow);
+  end
+
   // results
   asu_output #(
     .LANES (LANES)
