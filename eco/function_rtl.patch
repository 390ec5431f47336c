diff --git a/doc/arithmetic.rst b/doc/arithmetic.rst
index db084ed..1c70ed8 100644
--- a/doc/arithmetic.rst
+++ b/doc/arithmetic.rst
@@ -121,7 +121,9 @@ Sum and rounding
    odd). An increment to 2^24 gives ``q = 2^23`` and ``n = n + 1``.
 5. The biased exponent is ``e_r = n + E - 200``.
 6. ``e_r >= 255`` gives the signed infinity, and ``e_r <= 0`` gives zero
-   with the result sign (output flush, judged after rounding).
+   with the result sign (output flush, judged after rounding). The
+   infinity is reported in STATUS.OVERFLOW (*Fowey-ASU interface*,
+   section Registers).
 7. Otherwise the result is ``{sign, e_r[7:0], q[22:0]}``.
 
 Deviation from the correctly rounded sum
diff --git a/doc/interface.rst b/doc/interface.rst
index b6c736e..afad5e3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -188,7 +188,7 @@ write is then ignored.
 =======  ================  ======  ==========================================
 Address  Register          Access  Reset
 =======  ================  ======  ==========================================
-0x000    ID                RO      0xA5A0_0102 (bits 7:0 are ``LANES``)
+0x000    ID                RO      0xA5A0_0202
 0x004    MODE              RW      0x0000_0021
 0x008    LIMITS            RW      0x0000_2020
 0x00C    STATUS            RW1C    0x0000_0000
@@ -200,6 +200,8 @@ Address  Register          Access  Reset
 =================  ======  ====================================================
 Field              Bits    Meaning
 =================  ======  ====================================================
+ID.LANES           7:0     ``LANES``
+ID.REVISION        15:8    Revision, 2 (1 in release 1.1, without OVERFLOW)
 MODE.ENABLE        0       Accept descriptors
 MODE.ACTIVE_LANES  5:4     Results per beat, 1 to ``LANES`` (0 and 3 act as ``LANES``)
 LIMITS.OPEN_PRIMS  5:0     Primitives the delta unit forms ahead of their VERTs, 1 to 32
@@ -210,6 +212,7 @@ STATUS.COUNT       2       PRIM with count above MAX_COUNT dropped
 STATUS.CREDIT      3       Credit dropped (0 references or below zero)
 STATUS.HELD_SLOT   4       Parent beat waited for a held slot
 STATUS.PRIM_WAIT   5       PRIM waited for a parent beat of its slots
+STATUS.OVERFLOW    6       Lane result rounded to an infinity
 STATUS.CORE_RESET  16      Core domain is in reset (read only)
 STATUS.IDLE        17      Core holds no descriptor, vertex or result (read only)
 RESULTS            31:0    Result words delivered, counting from the core reset
@@ -219,9 +222,19 @@ CONFLICT_CYCLES    31:0    Cycles in which a bank conflict held up issue
 
 A write of an out-of-range value to LIMITS is taken as the nearest value
 in range (0 gives 1, 33 to 63 give 32). The counters wrap at 2^32.
-Writing 1 to a STATUS bit 5:0 clears it. An error that arrives in the same
+Writing 1 to a STATUS bit 6:0 clears it. An error that arrives in the same
 ``pclk`` cycle as the clearing write leaves the bit set.
 
+STATUS.OVERFLOW is set by a lane result that is +infinity or -infinity
+while none of its operands a0, u, d1, v and d2 is an infinity or a NaN.
+This is the rounding overflow of *Lane and delta arithmetic* (section Sum
+and rounding, step 6). An overflow in the delta unit gives an infinite d1
+or d2, so the lane result that follows from it does not set the bit. The
+event is the ``clk`` edge at which the result is written into the result
+FIFO, so a result that a stall holds in the lanes sets the bit only when
+it leaves them. The bit joins the other errors one ``clk`` cycle after
+that edge.
+
 Register values reach the core through a request and acknowledge
 handshake, and status and counters come back the same way. A MODE or
 LIMITS write takes effect in the core at most 8 ``pclk`` cycles after its
diff --git a/doc/lane.rst b/doc/lane.rst
index 3a1ad1c..8030110 100644
--- a/doc/lane.rst
+++ b/doc/lane.rst
@@ -31,6 +31,8 @@ Port               Direction  Meaning
 ``out_valid``      out        Stage 5 holds a result
 ``out_result``     out        FP32 result, combinational from the stage-4 register
 ``out_tag``        out        Tag of ``out_result``
+``out_overflow``   out        ``out_result`` is a rounding overflow (valid result,
+                              no bypass, exponent 255)
 =================  =========  ======================================================
 
 The multipliers u and v arrive Booth encoded. The scheduler encodes them
@@ -66,7 +68,8 @@ Stage  Work                                                                    R
 3      Last 4:2 level, low 51 bits of the add, both sums of the high 51 bits           203
 4      Carry select of the add, leading-digit count, normalizing shift by              155
        multiples of 8
-5      Rest of the normalizing shift, rounding, exponent, special results         (FIFO)
+5      Rest of the normalizing shift, rounding, exponent, special results,       (FIFO)
+       overflow flag
 =====  ======================================================================  =========
 
 The register column counts flip-flops per lane (1200 in all). Stage 5 has
diff --git a/doc/registers.rst b/doc/registers.rst
index adc8652..4b81922 100644
--- a/doc/registers.rst
+++ b/doc/registers.rst
@@ -32,15 +32,24 @@ Handshake      Sender                       Held data
 Configuration  APB (``cfg_request``)        ``cfg_hold_*`` (enable, active       Core (``cfg_ack``), captures into the
                                             lanes, open primitives, largest      ``cfg_*`` outputs and sets
                                             count), 16 bits                      ``cfg_loaded``
-Status         Core (``status_request``)    ``status_hold_*`` (errors since the  APB (``status_ack``), ORs the errors into
-                                            last transfer, three counters,       STATUS and copies the counters and IDLE
-                                            idle), 103 bits
+Status         Core (``status_request``)    ``status_hold_*`` (seven errors      APB (``status_ack``), ORs the errors into
+                                            since the last transfer, three       STATUS and copies the counters and IDLE
+                                            counters, idle), 104 bits
 =============  ===========================  ===================================  ========================================
 
 The lane field is mapped before it is held (0 and values above ``LANES``
 become ``LANES``), and LIMITS already holds clamped values, so the held
-data is exactly what the core uses. Errors that arrive in the core in the
-cycle that starts a status transfer are kept for the next transfer.
+data is exactly what the core uses.
+
+The core gathers the seven error bits of STATUS in ``error_gather``
+between transfers. Six come from the error events of the units, and the
+seventh is set when either lane hands a result flagged ``out_overflow`` to
+the result FIFO, in a cycle without stall. That flag passes the register
+``event_overflow`` first, so it reaches ``error_gather`` one ``clk`` cycle
+after the FIFO write, and its bound below is one Tc longer (34 ns).
+Errors that arrive in the core
+in the cycle that starts a status transfer are kept for the next transfer.
+All seven bits follow the same reset rules and latency bounds below.
 
 Why the held data is stable
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -147,7 +156,7 @@ These points complete the access rules in *Fowey-ASU interface*:
 * The decode uses all 12 address bits, so an address that is not a
   multiple of 4 is unmapped.
 * A write to ID, RESULTS, STALL_CYCLES or CONFLICT_CYCLES is ignored and is
-  not an error. Writes to bits 31:6 of STATUS are ignored.
+  not an error. Writes to bits 31:7 of STATUS are ignored.
 * An access that fails because the core is in reset still returns the
   register, so STATUS reads with CORE_RESET set.
 * ``apb_pslverr`` is high only in the cycle in which ``apb_pready`` is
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
index 6327250..e55d138 100644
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
@@ -113,7 +113,7 @@ module asu_regs #(
       ADDRESS_ID: read_value = ID_VALUE;
       ADDRESS_MODE: read_value = {26'd0, mode_lanes, 3'd0, mode_enable};
       ADDRESS_LIMITS: read_value = {18'd0, limit_max_count, 2'd0, limit_open_prims};
-      ADDRESS_STATUS: read_value = {14'd0, copy_idle, core_in_reset, 10'd0, status_sticky};
+      ADDRESS_STATUS: read_value = {14'd0, copy_idle, core_in_reset, 9'd0, status_sticky};
       ADDRESS_RESULTS: read_value = copy_results;
       ADDRESS_STALL_CYCLES: read_value = copy_stall_cycles;
       ADDRESS_CONFLICT_CYCLES: read_value = copy_conflict_cycles;
@@ -206,11 +206,11 @@ module asu_regs #(
 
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
@@ -388,7 +388,7 @@ module asu_regs #(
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
