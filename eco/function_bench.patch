diff --git a/model/block.py b/model/block.py
index d56231d..8d7ac30 100644
--- a/model/block.py
+++ b/model/block.py
@@ -26,7 +26,7 @@ REG_RESULTS = 0x010
 REG_STALL_CYCLES = 0x014
 REG_CONFLICT_CYCLES = 0x018
 
-ID_VALUE = 0xA5A00100 | LANES
+ID_VALUE = 0xA5A00200 | LANES
 MODE_RESET = 0x00000031
 LIMITS_RESET = 0x00002020
 MODE_MASK = 0x00000031          # ENABLE (0), ACTIVE_LANES (5:4)
@@ -39,9 +39,10 @@ COUNT = 1 << 2
 CREDIT = 1 << 3
 HELD_SLOT = 1 << 4
 PRIM_WAIT = 1 << 5
+OVERFLOW = 1 << 6
 CORE_RESET = 1 << 16
 IDLE = 1 << 17
-STATUS_W1C = 0x3F
+STATUS_W1C = 0x7F
 
 
 
@@ -97,6 +98,7 @@ class Word(NamedTuple):
     prim: int               # primitive serial number
     vert: int               # VERT serial number
     comp: int               # component
+    overflow: Optional[bool] = False    # rounding overflow, None where the value is unknown
 
 
 @dataclass
@@ -340,9 +342,14 @@ class Block:
         a0 = self.slots[open_prim.slots[0]].data
         for c in range(open_prim.count):
             operands = (a0[c], d.u, open_prim.d1[c], d.v, open_prim.d2[c])
-            value = None if open_prim.unknown or None in operands else fp32.lane(*operands)
+            if open_prim.unknown or None in operands:
+                value, overflow = None, None
+            else:
+                value, overflow = fp32.lane(*operands), fp32.lane_overflow(*operands)
+                if overflow:
+                    self.status |= OVERFLOW
             self.results.append(Word(value, c == 0, d.last and c == open_prim.count - 1,
-                                     open_prim.serial, self.vert_serial, c))
+                                     open_prim.serial, self.vert_serial, c, overflow))
         self.vert_serial += 1
         if d.last:
             del self.tags[d.tag]
diff --git a/model/fp32.py b/model/fp32.py
index 2b11eda..e11e500 100644
--- a/model/fp32.py
+++ b/model/fp32.py
@@ -267,6 +267,13 @@ def lane(a0: int, u: int, d1: int, v: int, d2: int, trace: dict | None = None) -
     return round_window(Z, t1 | t2 | ta, E)
 
 
+def lane_overflow(a0: int, u: int, d1: int, v: int, d2: int) -> bool:
+    """Whether the lane result is a rounding overflow, an infinity from operands that are all finite."""
+    if any(classify(x).cls in (NAN, INF) for x in (a0, u, d1, v, d2)):
+        return False
+    return lane(a0, u, d1, v, d2) in (POS_INF, NEG_INF)
+
+
 def value(x: Operand) -> Fraction:
     """Exact value of a finite classified operand."""
     if x.cls == ZERO:
diff --git a/tb/README.rst b/tb/README.rst
index 31666fd..d97ae27 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -73,6 +73,15 @@ STATUS reads are compared with the error bits that the model must see set.
 effect, so in random traffic they are allowed but not required. The error run
 checks them exactly, with the traffic arranged so that their value is defined.
 
+The model marks each result word that is a rounding overflow, an infinity
+from a0, u, d1, v and d2 that are all finite. ``STATUS.OVERFLOW`` is required
+once such a word has been taken and 8 ``pclk`` cycles have passed. It is
+allowed from the VERT that produces the word, and after a write of 1 when a
+word was taken within the 8 cycles before it. A core reset makes the bit
+allowed instead of required when the word was taken within those 8 cycles,
+and an APB reset clears it. Every other read of STATUS must show the bit
+clear, so every run checks it.
+
 Runs
 ----
 
@@ -112,7 +121,9 @@ Plusargs                          Checks
 ``+test=errors``                  Kinds 00 and 11, a VERT for a closed tag, a PRIM above      R11, R12,
                                   MAX_COUNT, credits of 0 and below zero, a beat for a held   R13
                                   slot followed by back-to-back beats, a PRIM waiting for a
-                                  beat, 255 references on one slot. STATUS and W1C.
+                                  beat, 255 references on one slot. STATUS and W1C. The
+                                  run goes on with the overflow cases below, because
+                                  sign-off takes at most 12 runs.
 ``+test=fp``                      The reference against every vector of                       R5, R14
                                   ``tests/cases``, then special values, flush, overflow,
                                   ties, the review cases, special u and v on vertices
@@ -121,6 +132,22 @@ Plusargs                          Checks
 ``+test=apb``                     ID and reset values, MODE and LIMITS with clamping,
                                   read-only, unmapped and unaligned addresses, W1C, the
                                   counters after a burst.
+``+test=overflow``                ID, STATUS.OVERFLOW from lane 0, lane 1 and both lanes
+                                  of one beat, of both signs, and from lane 0 alone with
+                                  one active lane. The rounding boundary, components past
+                                  the count, exponents one bit from 255, and infinite
+                                  results from an infinite or NaN parent, difference, a0
+                                  or weight, which leave the bit clear. An overflow that
+                                  a full result FIFO holds in the lanes, which sets the
+                                  bit only once it leaves them. One overflow at each of
+                                  20 cycles of the status round trip, each in STATUS
+                                  within 8 ``pclk`` cycles. A write of 1 one edge before,
+                                  at and after the edge at which a new overflow arrives.
+                                  BAD_DESC beside it and writes to bits 31:7. A core
+                                  reset (bit kept, write in reset refused, a VERT just
+                                  before it discarded, a result just before it at 30
+                                  offsets) and an APB reset (bit cleared, an overflow in
+                                  it lost, one after it kept).
 ``+test=random +seed=1`` and 2    A long mix of all legal traffic with ACTIVE_LANES,          R2 to R8
                                   OPEN_PRIMS and result port changes.
 ================================  ==========================================================  ========
@@ -137,6 +164,24 @@ value of u and of v is given to two VERTs in a row of a primitive with an
 odd count, and the run fails unless at least 60 beats start a vertex above
 word 0.
 
+The overflow run times its cases from a reference, the first ``clk`` edge
+after a ``pclk`` rising edge whose count is a multiple of 12. The status round
+trip lasts three ``pclk`` cycles, so it meets every reference at the same
+point, but ``clk`` can lie anywhere within one period of that ``pclk`` edge.
+An overflow whose VERT comes close to a status transfer start can therefore
+reach STATUS one round trip early or late. To avoid this, the run first
+measures with trains of reads the shortest delay after the reference at which
+the overflow waits for the next transfer, and it gives the VERT of every
+later train half a round trip more. It finds the ``pclk`` edge at which this
+overflow reaches STATUS with three trains of back-to-back reads that start one
+edge apart. It then writes 1 one edge before that edge, at it and one edge
+after it, which must leave the bit set, set and clear, and it fails if the
+edge has moved when it is found again. Of the 30 results taken two
+cycles before a core reset, at least 10 must be lost and at least one kept,
+because a status transfer starts only once in a round trip of about 15
+cycles. The case of the full result FIFO takes its depth of four beats from
+*Fowey-ASU microarchitecture*.
+
 Running a run
 -------------
 
@@ -164,5 +209,5 @@ each extra read of that bank, up to 14 edges with all three in one bank,
 which is above the bound of *Fowey-ASU interface*. Those cases are left out
 until the bound or the design is settled. How long ``pw_ready`` stays low
 for the a0 read reserve has no bound in the specification, so each run only
-prints the longest stretch seen. The error that arrives in the same
-``pclk`` cycle as its clearing write is not provoked.
+prints the longest stretch seen. An error that arrives in the same ``pclk``
+cycle as its clearing write is provoked for ``STATUS.OVERFLOW`` alone.
diff --git a/tb/fowey_asu_ref_pkg.sv b/tb/fowey_asu_ref_pkg.sv
index a65b96f..f495fe1 100644
--- a/tb/fowey_asu_ref_pkg.sv
+++ b/tb/fowey_asu_ref_pkg.sv
@@ -317,4 +317,15 @@ package fowey_asu_ref_pkg;
     return {s, er[7:0], sig[22:0]};
   endfunction
 
+  // Rounding overflow: an infinite lane result from operands that are all finite
+  function automatic logic rounding_overflow(input logic [31:0] a0, input logic [31:0] u,
+                                             input logic [31:0] d1, input logic [31:0] v,
+                                             input logic [31:0] d2, input logic [31:0] result);
+    /* verilator no_inline_task */
+    if (result[30:0] != 31'h7F80_0000)
+      return 1'b0;
+    return a0[30:23] != 8'hFF && u[30:23] != 8'hFF && d1[30:23] != 8'hFF && v[30:23] != 8'hFF &&
+           d2[30:23] != 8'hFF;
+  endfunction
+
 endpackage
diff --git a/tb/fowey_asu_tb.sv b/tb/fowey_asu_tb.sv
index f9998f5..adff90b 100644
--- a/tb/fowey_asu_tb.sv
+++ b/tb/fowey_asu_tb.sv
@@ -31,11 +31,14 @@ module fowey_asu_tb;
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
+    bench.clk_count++;
     -> bench.clk_edge;
   end
 
-  always @(posedge pclk)
+  always @(posedge pclk) begin
+    bench.pclk_count++;
     -> bench.pclk_edge;
+  end
 
   // ---------------------------------------------------------------------------
   // design
@@ -639,9 +642,13 @@ module fowey_asu_tb;
       "reset_core": bench.run_reset_core();
       "reset_apb": bench.run_reset_apb();
       "limits": bench.run_limits();
-      "errors": bench.run_errors();
+      "errors": begin
+        bench.run_errors();
+        bench.run_overflow();
+      end
       "fp": bench.run_fp();
       "apb": bench.run_apb();
+      "overflow": bench.run_overflow();
       "random": bench.run_random(400);
       default: bench.fail($sformatf("unknown test %s", bench.test_name));
     endcase
diff --git a/tb/fowey_asu_tb_pkg.sv b/tb/fowey_asu_tb_pkg.sv
index a8c06dd..c21073b 100644
--- a/tb/fowey_asu_tb_pkg.sv
+++ b/tb/fowey_asu_tb_pkg.sv
@@ -15,7 +15,7 @@ package fowey_asu_tb_pkg;
   localparam logic [11:0] ADDR_STALL    = 12'h014;
   localparam logic [11:0] ADDR_CONFLICT = 12'h018;
 
-  localparam logic [31:0] ID_VALUE     = 32'hA5A0_0102;
+  localparam logic [31:0] ID_VALUE     = 32'hA5A0_0202;
   localparam logic [31:0] MODE_RESET   = 32'h0000_0021;
   localparam logic [31:0] LIMITS_RESET = 32'h0000_2020;
 
@@ -26,7 +26,8 @@ package fowey_asu_tb_pkg;
   localparam logic [31:0] ST_CREDIT     = 32'h0000_0008;
   localparam logic [31:0] ST_HELD_SLOT  = 32'h0000_0010;
   localparam logic [31:0] ST_PRIM_WAIT  = 32'h0000_0020;
-  localparam logic [31:0] ST_ERRORS     = 32'h0000_003F;
+  localparam logic [31:0] ST_OVERFLOW   = 32'h0000_0040;
+  localparam logic [31:0] ST_ERRORS     = 32'h0000_007F;
   localparam logic [31:0] ST_CORE_RESET = 32'h0001_0000;
   localparam logic [31:0] ST_IDLE       = 32'h0002_0000;
 
@@ -51,6 +52,7 @@ package fowey_asu_tb_pkg;
     logic        first;
     logic        last;
     logic        prim_first;
+    logic        overflow;
     int          prim;
     int          vert;
     int          component;
@@ -336,6 +338,15 @@ package fowey_asu_tb_pkg;
     int          words_since_reset = 0;
     logic [31:0] status_must = '0;
     logic [31:0] status_may = ST_HELD_SLOT | ST_PRIM_WAIT;
+
+    // first and last overflow words taken, the last one lost in a core reset,
+    // and whether STATUS.OVERFLOW may be set at all
+    longint      overflow_first = 0;
+    longint      overflow_last = -1000000;
+    longint      overflow_lost = -1000000;
+    logic        overflow_may = 1'b0;
+    int          overflow_beats [4];
+
     int          core_max_count = 32;
     int          lanes = LANES;
     int          id_lanes = LANES;
@@ -459,6 +470,9 @@ package fowey_asu_tb_pkg;
           fail($sformatf("VERT tag %0d reads slot %0d component %0d, not written since the core reset",
                          tag, a0_slot, c));
         word.value = lane(slot_value[a0_slot][c], u, tag_d1[tag][c], v, tag_d2[tag][c]);
+        word.overflow = rounding_overflow(slot_value[a0_slot][c], u, tag_d1[tag][c], v, tag_d2[tag][c],
+                                          word.value);
+        overflow_may |= word.overflow;
         word.first = (c == 0);
         word.last = last && (c == tag_count[tag] - 1);
         word.prim_first = (c == 0) && !tag_started[tag];
@@ -539,6 +553,13 @@ package fowey_asu_tb_pkg;
     int words_done = 0;
     longint desc_accept_cycles[$];
     function void clear_model();
+      // An overflow that the core had not sent when the reset began may be lost.
+      foreach (expected[i])
+        if (expected[i].overflow)
+          overflow_lost = now_cycle;
+      if (status_must[6] && now_cycle - overflow_first < overflow_bound())
+        status_must &= ~ST_OVERFLOW;
+
       expected.delete();
       model_queue.delete();
       held_beats.delete();
@@ -568,6 +589,7 @@ package fowey_asu_tb_pkg;
       word_t word;
       int    prim;
       int    allowed;
+      logic [3:0] overflow_words;
       n = 0;
       while (n < 4 && mask[n])
         n++;
@@ -593,6 +615,7 @@ package fowey_asu_tb_pkg;
         probe_words.push_back(n);
       end
       any_last = 1'b0;
+      overflow_words = '0;
       prim = expected[0].prim;
       for (int w = 0; w < n; w++) begin
         word = expected.pop_front();
@@ -612,7 +635,16 @@ package fowey_asu_tb_pkg;
           latencies.push_back(int'(appeared - word.accepted));
         if (word.first && w > 0)
           shared_beats++;
+        if (word.overflow) begin
+          if (!status_must[6])
+            overflow_first = now_cycle;
+          status_must |= ST_OVERFLOW;
+          overflow_last = now_cycle;
+          overflow_words[w] = 1'b1;
+        end
       end
+      if (overflow_words != 0)
+        overflow_beats[overflow_words]++;
       for (int w = n; w < 4; w++)
         check(first[w] === 1'b0, $sformatf("res_first[%0d] set outside res_mask %b", w, mask));
       check(last === any_last, $sformatf("res_last %b, expected %b (primitive %0d)", last, any_last, prim));
@@ -1000,6 +1032,8 @@ package fowey_asu_tb_pkg;
     // clock edges and port state, kept by the module
     event   clk_edge;
     event   pclk_edge;
+    longint clk_count = 0;
+    longint pclk_count = 0;
     real    clk_period_ns = 1.0;
     logic   rst_level = 1'b0;
     logic   ports_busy = 1'b0;
@@ -1024,6 +1058,27 @@ package fowey_asu_tb_pkg;
       return int'($ceil(real'(pclk_cycles) * PCLK_PERIOD_NS / clk_period_ns));
     endfunction
 
+    // clk cycles within which an error event reaches STATUS
+    function int overflow_bound();
+      return pclk_in_clk(8);
+    endfunction
+
+    // an overflow event that may not have reached STATUS yet
+    function logic overflow_in_flight();
+      foreach (expected[i])
+        if (expected[i].overflow)
+          return 1'b1;
+      return now_cycle - overflow_last <= overflow_bound() || now_cycle - overflow_lost <= overflow_bound();
+    endfunction
+
+    function logic overflow_allowed();
+      return status_must[6] || status_may[6] || overflow_may || overflow_in_flight();
+    endfunction
+
+    function logic overflow_required();
+      return status_must[6] && now_cycle - overflow_first >= overflow_bound();
+    endfunction
+
     function logic busy();
       return desc_items.size() > 0 || pw_items.size() > 0 || cr_items.size() > 0 || expected.size() > 0 ||
              model_queue.size() > 0 || held_beats.size() > 0 || ports_busy;
@@ -1130,7 +1185,11 @@ package fowey_asu_tb_pkg;
         else if (!status_may[i])
           check(!data[i], $sformatf("%s: STATUS bit %0d set, expected clear (read %h)", what, i, data));
       end
-      check(data[15:6] == 0 && data[31:18] == 0, $sformatf("%s: STATUS reserved bits set (read %h)", what,
+      if (overflow_required())
+        check(data[6], $sformatf("%s: STATUS.OVERFLOW clear after an overflow (read %h)", what, data));
+      else if (!overflow_allowed())
+        check(!data[6], $sformatf("%s: STATUS.OVERFLOW set with no overflow (read %h)", what, data));
+      check(data[15:7] == 0 && data[31:18] == 0, $sformatf("%s: STATUS reserved bits set (read %h)", what,
                                                            data));
       check(!data[16], $sformatf("%s: STATUS.CORE_RESET set out of core reset (read %h)", what, data));
       if (expect_idle)
@@ -1140,6 +1199,8 @@ package fowey_asu_tb_pkg;
     task clear_status(input logic [31:0] bits, input string what);
       write_expect(ADDR_STATUS, bits, what);
       status_must &= ~bits;
+      if (bits[6])
+        overflow_may = overflow_in_flight();
     endtask
 
     task set_mode(input logic [31:0] value, input string what);
@@ -1702,6 +1763,7 @@ package fowey_asu_tb_pkg;
       read_expect(ADDR_ID, ID_VALUE, '1, "ID after APB reset");
       read_expect(ADDR_STATUS, 32'h0, ~(ST_IDLE | ST_HELD_SLOT | ST_PRIM_WAIT), "STATUS after APB reset");
       status_must = '0;
+      overflow_may = overflow_in_flight();
       settle();
       active_lanes = lanes;
       core_max_count = 32;
@@ -2104,11 +2166,10 @@ package fowey_asu_tb_pkg;
       return delta_sub(d, {~a0[31], a0[30:0]});
     endfunction
 
-    // eight components on fresh slots and one VERT for each weight pair
-    task plan_fixed(input logic [255:0] a0, input logic [255:0] a1, input logic [255:0] a2,
-                    input logic [255:0] u, input logic [255:0] v, input int verts);
+    // eight components on fresh slots and a PRIM on them, left open
+    task open_fixed(input logic [255:0] a0, input logic [255:0] a1, input logic [255:0] a2, input int count,
+                    output int tag);
       int slots [3];
-      int tag;
       logic [63:0] used;
       used = '0;
       for (int i = 0; i < 3; i++) begin
@@ -2123,7 +2184,14 @@ package fowey_asu_tb_pkg;
         plan_slot_stamp[slots[i]] = ++plan_stamp;
       end
       tag = alloc_tag();
-      plan_prim(tag, slots[0], slots[1], slots[2], 8);
+      plan_prim(tag, slots[0], slots[1], slots[2], count);
+    endtask
+
+    // the same with one VERT for each weight pair
+    task plan_fixed(input logic [255:0] a0, input logic [255:0] a1, input logic [255:0] a2,
+                    input logic [255:0] u, input logic [255:0] v, input int verts);
+      int tag;
+      open_fixed(a0, a1, a2, 8, tag);
       for (int k = 0; k < verts; k++)
         plan_vert_gap(tag, u[32 * k +: 32], v[32 * k +: 32], k == verts - 1,
                       pick_gap(desc_gap_percent, desc_gap_max));
@@ -2463,6 +2531,527 @@ package fowey_asu_tb_pkg;
       final_checks("apb");
     endtask
 
+    // -------------------------------------------------------------------------
+    // overflow: STATUS.OVERFLOW from each lane, around status transfers, clears and resets
+
+    localparam logic [31:0] WEIGHT_ONE = 32'h3F80_0000;
+    localparam logic [31:0] WEIGHT_TWO = 32'h4000_0000;
+    localparam logic [31:0] WEIGHT_MINUS_FOUR = 32'hC080_0000;
+
+    // pclk edges from one reference to the next, four status round trips
+    localparam int REFERENCE_EDGES = 12;
+
+    longint reference_cycle = 0;
+    int     train_delay = 20;
+
+    // Parents whose components in hot overflow with both weights at 2.0 or
+    // -4.0 and stay finite at 1.0. The others give small results.
+    function void overflow_parents(input logic [7:0] hot, output logic [255:0] a0, output logic [255:0] a1,
+                                   output logic [255:0] a2);
+      for (int c = 0; c < 8; c++) begin
+        a0[32 * c +: 32] = hot[c] ? 32'h7E80_0000 : 32'h3F80_0000;
+        a1[32 * c +: 32] = hot[c] ? 32'h7F00_0000 : 32'h4000_0000;
+        a2[32 * c +: 32] = hot[c] ? 32'h7F00_0000 : 32'h4040_0000;
+      end
+    endfunction
+
+    task open_overflow(input logic [7:0] hot, input int count, output int tag);
+      logic [255:0] a0;
+      logic [255:0] a1;
+      logic [255:0] a2;
+      overflow_parents(hot, a0, a1, a2);
+      open_fixed(a0, a1, a2, count, tag);
+    endtask
+
+    // Wait for a pclk rising edge whose count is a multiple of 12, and then
+    // for the next clk edge. Every such pclk edge meets the status round trip
+    // at the same point, but clk can lie anywhere within one period of it.
+    task wait_reference();
+      wait_pclk_edges(1);
+      while (pclk_count % REFERENCE_EDGES != 0)
+        wait_pclk_edges(1);
+      wait_clk_edges(1);
+      reference_cycle = now_cycle;
+    endtask
+
+    // Count the edges, because a wait on one clock's event alone can end at
+    // once in one simulator when it follows a wait on the other's.
+    task wait_pclk_edges(input int n);
+      longint target;
+      target = pclk_count + n;
+      while (pclk_count < target)
+        @(pclk_edge);
+    endtask
+
+    task wait_clk_edges(input int n);
+      longint target;
+      target = clk_count + n;
+      while (clk_count < target)
+        @(clk_edge);
+    endtask
+
+    task wait_cycle(input longint target);
+      while (now_cycle < target)
+        @(clk_edge);
+    endtask
+
+    // until every overflow taken so far must be in STATUS
+    task wait_overflow_bound();
+      wait_cycle(overflow_last + overflow_bound() + 1);
+    endtask
+
+    task expect_overflow(input logic set, input string what);
+      logic [31:0] data;
+      wait_idle(10);
+      settle();
+      read_value(ADDR_STATUS, data, what);
+      check(data[6] === set, $sformatf("%s: STATUS.OVERFLOW %b, expected %b (read %h)", what, data[6], set,
+                                       data));
+      check_status(what, 1'b1);
+    endtask
+
+    task clear_overflow(input string what);
+      logic [31:0] data;
+      wait_overflow_bound();
+      clear_status(ST_OVERFLOW, what);
+      read_value(ADDR_STATUS, data, what);
+      check(!data[6], $sformatf("%s: STATUS.OVERFLOW still set after a write of 1 (read %h)", what, data));
+    endtask
+
+    // A train of n back-to-back STATUS accesses pushed lead pclk edges after
+    // the reference, with one VERT of an overflow train_delay cycles after it.
+    // Access write_at writes 1 to OVERFLOW and the others read bit 6 into seen.
+    task overflow_train(input int tag, input int lead, input int write_at, input int n, output logic [15:0] seen);
+      apb_request_t request;
+      apb_result_t  result;
+      wait_reference();
+      wait_pclk_edges(lead);
+      for (int i = 0; i < n; i++) begin
+        request.write = (i == write_at);
+        request.addr = ADDR_STATUS;
+        request.wdata = ST_OVERFLOW;
+        request.relaxed = 1'b0;
+        apb_requests.push_back(request);
+      end
+      wait_cycle(reference_cycle + train_delay);
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      seen = '0;
+      for (int i = 0; i < n; i++) begin
+        while (apb_results.size() == 0)
+          @(pclk_edge);
+        result = apb_results.pop_front();
+        check(result.completed && !result.slverr, $sformatf("overflow train: access %0d of %0d failed", i, n));
+        if (i != write_at)
+          seen[i] = result.rdata[6];
+      end
+      wait_idle(4);
+    endtask
+
+    // first read of a train of ten reads that sees the overflow
+    task first_overflow_read(input int tag, input int lead, input string what, output int first);
+      logic [15:0] seen;
+      logic        steady;
+      overflow_train(tag, lead, -1, 10, seen);
+      first = -1;
+      for (int i = 9; i >= 0; i--)
+        if (seen[i])
+          first = i;
+      steady = first > 0;
+      for (int i = 0; i < 10; i++)
+        if (seen[i] != (i >= first))
+          steady = 1'b0;
+      check(steady, $sformatf("%s: train %0d read STATUS.OVERFLOW as %b, expected clear and then set", what, lead,
+                              seen[9:0]));
+      clear_overflow(what);
+    endtask
+
+    // A VERT close to a status transfer start can go with either transfer,
+    // depending on where clk lies against pclk. Find the shortest delay after
+    // the reference at which the overflow waits for the next transfer, and
+    // put the trains' VERT half a round trip of three pclk cycles later.
+    task place_overflow_vert(input int tag);
+      int span;
+      int low;
+      int high;
+      int middle;
+      int first_low;
+      int first_high;
+      int first;
+      span = pclk_in_clk(3);
+      low = 20;
+      high = low + span + 1;
+      train_delay = low;
+      first_overflow_read(tag, 0, "VERT placement", first_low);
+      train_delay = high;
+      first_overflow_read(tag, 0, "VERT placement", first_high);
+      check(first_low > 0 && first_high > first_low,
+            $sformatf("VERT placement: a VERT %0d cycles later was first seen at read %0d, not after read %0d",
+                      high - low, first_high, first_low));
+
+      // bisect for the first delay seen at a later read
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        train_delay = middle;
+        first_overflow_read(tag, 0, "VERT placement", first);
+        if (first > first_low)
+          high = middle;
+        else
+          low = middle;
+      end
+      train_delay = high + span / 2;
+      note($sformatf("overflow: a VERT %0d cycles after the reference waits for the next transfer, trains use %0d",
+                     high, train_delay));
+    endtask
+
+    // Find the access, counted in pclk edges of the trains, at which the
+    // train's overflow is in STATUS. Three trains start one edge apart, and
+    // access i of the train with lead j samples STATUS at edge j + 3i.
+    task find_overflow_edge(input int tag, input string what, output int found);
+      int first [3];
+      int least;
+      for (int j = 0; j < 3; j++)
+        first_overflow_read(tag, j, what, first[j]);
+
+      // The three trains must first see the bit at three consecutive edges.
+      // The earliest is found once every train has run, because a value kept
+      // across the trains' waits was lost in one simulator.
+      least = 1000;
+      for (int j = 0; j < 3; j++)
+        if (first[j] > 0 && j + 3 * first[j] < least)
+          least = j + 3 * first[j];
+      for (int j = 0; j < 3; j++)
+        check(first[j] > 0 && j + 3 * first[j] - least <= 2,
+              $sformatf("%s: train %0d first saw the overflow at edge %0d, the earliest train at %0d", what, j,
+                        j + 3 * first[j], least));
+      found = least - 1;
+      note($sformatf("%s: the overflow reaches STATUS at edge %0d of the trains", what, found));
+    endtask
+
+    task run_overflow();
+      logic [31:0] data;
+      logic        slverr;
+      logic [15:0] seen;
+      logic [255:0] a0;
+      logic [255:0] a1;
+      logic [255:0] a2;
+      int          tags [4];
+      int          tag;
+      int          accept_offset;
+      int          latest;
+      int          edge_first;
+      int          edge_again;
+      int          kept;
+      int          lost;
+      int          resets_before;
+      int          done_before;
+
+      note("overflow: ID");
+      read_expect(ADDR_ID, 32'hA5A0_0202, '1, "overflow: ID");
+      ready_mode = READY_ALWAYS;
+      set_gaps(0, 0, 0, 0, 0, 0);
+      status_may = '0;
+      expect_overflow(1'b0, "before any overflow");
+
+      note("overflow: lane 0, lane 1 and both lanes in one beat, of either sign");
+      open_overflow(8'h01, 2, tags[0]);
+      open_overflow(8'h02, 2, tags[1]);
+      open_overflow(8'h03, 2, tags[2]);
+      open_overflow(8'h00, 2, tags[3]);
+      wait_idle(60);
+      plan_vert_gap(tags[0], WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      expect_overflow(1'b1, "overflow in lane 0");
+      clear_overflow("lane 0");
+      plan_vert_gap(tags[1], WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      expect_overflow(1'b1, "overflow in lane 1");
+      clear_overflow("lane 1");
+      plan_vert_gap(tags[2], WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      expect_overflow(1'b1, "overflow in both lanes");
+      clear_overflow("both lanes");
+      plan_vert_gap(tags[2], WEIGHT_MINUS_FOUR, WEIGHT_MINUS_FOUR, 1'b0, 0);
+      expect_overflow(1'b1, "negative overflow in both lanes");
+      clear_overflow("negative overflow");
+      plan_vert_gap(tags[2], WEIGHT_ONE, WEIGHT_ONE, 1'b0, 0);
+      plan_vert_gap(tags[3], WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      expect_overflow(1'b0, "large finite results");
+
+      // components past the count that would overflow
+      open_overflow(8'hFE, 1, tag);
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b1, 0);
+      open_overflow(8'hF8, 3, tag);
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b1, 0);
+      expect_overflow(1'b0, "components past the count");
+      check(overflow_beats[1] > 0 && overflow_beats[2] > 0 && overflow_beats[3] > 0,
+            $sformatf("overflow: beats with an overflow in word 0 only %0d, word 1 only %0d, both %0d",
+                      overflow_beats[1], overflow_beats[2], overflow_beats[3]));
+
+      // results whose exponent differs from 255 in one bit
+      for (int c = 0; c < 8; c++) begin
+        a0[32 * c +: 32] = 32'h0;
+        a1[32 * c +: 32] = {c[0], ~(8'h01 << c), 23'h7F_FFFF};
+        a2[32 * c +: 32] = 32'h0;
+      end
+      open_fixed(a0, a1, a2, 8, tag);
+      plan_vert_gap(tag, WEIGHT_ONE, 32'h0, 1'b1, 0);
+      expect_overflow(1'b0, "finite results near an exponent of 255");
+
+      // Four beats fill the result FIFO while res_ready is low, so the fifth
+      // stays in the lanes and must not reach STATUS before it leaves them.
+      note("overflow: result held in the lanes by a full result FIFO");
+      ready_mode = READY_LOW;
+      for (int i = 0; i < 4; i++)
+        plan_vert_gap(tags[3], WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      plan_vert_gap(tags[0], WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      ticks(100);
+      settle();
+      read_value(ADDR_STATUS, data, "overflow held in the lanes");
+      check(!data[6], $sformatf("overflow held in the lanes reached STATUS (read %h)", data));
+      ready_mode = READY_ALWAYS;
+      expect_overflow(1'b1, "overflow once the lanes move");
+      clear_overflow("held in the lanes");
+
+      note("overflow: lane 1's component through lane 0 with one active lane");
+      set_mode(32'h0000_0011, "overflow");
+      plan_vert_gap(tags[1], WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      expect_overflow(1'b1, "overflow with one active lane");
+      clear_overflow("one active lane");
+      set_mode(MODE_RESET, "overflow");
+      for (int i = 0; i < 4; i++)
+        plan_vert_gap(tags[i], 32'h0, 32'h0, 1'b1, 0);
+      wait_idle(4);
+
+      // The sum rounds to infinity at its tie and stays at the largest
+      // finite value just below it, in both signs.
+      note("overflow: the rounding boundary");
+      for (int c = 0; c < 8; c++) begin
+        a0[32 * c +: 32] = {c[0], 31'h7F7F_FFFF};
+        a1[32 * c +: 32] = {c[0], 31'h7F7F_FFFE};
+        a2[32 * c +: 32] = {c[0], 31'h7F7F_FFFF};
+      end
+      open_fixed(a0, a1, a2, 2, tag);
+      plan_vert_gap(tag, 32'hBEFF_FFFF, 32'h0, 1'b0, 0);
+      expect_overflow(1'b0, "sum just below the rounding boundary");
+      plan_vert_gap(tag, 32'hBF00_0000, 32'h0, 1'b1, 0);
+      expect_overflow(1'b1, "sum on the rounding boundary");
+      clear_overflow("rounding boundary");
+
+      note("overflow: infinite results from an infinity or a NaN, without the bit");
+      for (int c = 0; c < 8; c++) begin
+        a0[32 * c +: 32] = c[0] ? 32'hFF7F_FFFF : 32'h3F80_0000;
+        a1[32 * c +: 32] = c[0] ? 32'h7F7F_FFFF : 32'h7F80_0000;
+        a2[32 * c +: 32] = a0[32 * c +: 32];
+      end
+      open_fixed(a0, a1, a2, 2, tag);
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b1, 0);
+      expect_overflow(1'b0, "infinite parent and a difference that overflows");
+      for (int c = 0; c < 8; c++) begin
+        a0[32 * c +: 32] = 32'h7F80_0000;
+        a1[32 * c +: 32] = 32'hFF80_0000;
+        a2[32 * c +: 32] = 32'hFF80_0000;
+      end
+      open_fixed(a0, a1, a2, 1, tag);
+      plan_vert_gap(tag, 32'hBF80_0000, 32'hBF80_0000, 1'b1, 0);
+      expect_overflow(1'b0, "infinite a0");
+      open_overflow(8'h03, 2, tag);
+      plan_vert_gap(tag, 32'h7F80_0000, WEIGHT_TWO, 1'b0, 0);
+      plan_vert_gap(tag, WEIGHT_TWO, 32'hFF80_0000, 1'b0, 0);
+      expect_overflow(1'b0, "infinite weight on components that overflow");
+      plan_vert_gap(tag, WEIGHT_TWO, 32'h7FC0_0000, 1'b0, 0);
+      plan_vert_gap(tag, 32'hFF80_0001, WEIGHT_TWO, 1'b1, 0);
+      expect_overflow(1'b0, "NaN weight on components that overflow");
+
+      note("overflow: one overflow at each of 20 cycles of the status round trip");
+      open_overflow(8'h01, 1, tag);
+      wait_idle(60);
+      latest = 0;
+      for (int k = 0; k < 20; k++) begin
+        longint delivered;
+        longint asked;
+        int     words_before;
+        logic   found;
+        wait_reference();
+        repeat (k) @(clk_edge);
+        words_before = words_done;
+        plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+        while (words_done == words_before)
+          @(clk_edge);
+        delivered = now_cycle;
+        if (k == 0)
+          accept_offset = int'(desc_accept_cycles[$] - reference_cycle);
+        check(desc_accept_cycles[$] - reference_cycle == longint'(accept_offset + k),
+              $sformatf("overflow %0d: VERT taken %0d cycles after the reference, expected %0d", k,
+                        desc_accept_cycles[$] - reference_cycle, accept_offset + k));
+
+        // poll STATUS until the bit is seen
+        found = 1'b0;
+        asked = now_cycle;
+        while (!found && asked - delivered < overflow_bound()) begin
+          asked = now_cycle;
+          read_value(ADDR_STATUS, data, "overflow round trip");
+          found = data[6];
+        end
+        check(found, $sformatf("overflow %0d: STATUS.OVERFLOW clear %0d cycles after its result", k,
+                               asked - delivered));
+        if (found && asked - delivered > latest)
+          latest = int'(asked - delivered);
+        clear_overflow("overflow round trip");
+      end
+      note($sformatf("overflow: found in STATUS by reads that began up to %0d cycles after the result", latest));
+
+      note("overflow: a write of 1 in the pclk cycle at which a new overflow arrives");
+      place_overflow_vert(tag);
+      find_overflow_edge(tag, "overflow edge", edge_first);
+      for (int shift = -1; shift <= 1; shift++) begin
+        int target;
+        plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+        expect_overflow(1'b1, "overflow before the clearing write");
+        target = edge_first + shift;
+        overflow_train(tag, target % 3, target / 3, target / 3 + 2, seen);
+        for (int i = 0; i < target / 3; i++)
+          check(seen[i], $sformatf("write at edge %0d: the earlier overflow read clear by access %0d", target, i));
+
+        // A write after the new overflow leaves the bit clear.
+        if (shift > 0) begin
+          status_must &= ~ST_OVERFLOW;
+          overflow_may = 1'b0;
+        end
+        expect_overflow(shift <= 0, $sformatf("write of 1 at edge %0d, overflow at edge %0d", target, edge_first));
+        if (shift <= 0)
+          clear_overflow("clearing write");
+        else
+          clear_status(ST_OVERFLOW, "clearing write");
+      end
+      find_overflow_edge(tag, "overflow edge again", edge_again);
+      check(edge_again == edge_first, $sformatf("overflow edge moved from %0d to %0d", edge_first, edge_again));
+      plan_vert_gap(tag, 32'h0, 32'h0, 1'b1, 0);
+      wait_idle(4);
+
+      note("overflow: other error bits beside it, and writes to bits 31:7");
+      push_desc({2'b00, 126'(noise128())}, 0, 0);
+      open_overflow(8'h01, 1, tag);
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b1, 0);
+      expect_overflow(1'b1, "overflow and BAD_DESC");
+      write_expect(ADDR_STATUS, 32'hFFFF_FF80, "bits 31:7");
+      read_expect(ADDR_STATUS, ST_OVERFLOW | ST_BAD_DESC, ST_ERRORS, "STATUS after a write to bits 31:7");
+      clear_status(ST_BAD_DESC, "overflow");
+      read_expect(ADDR_STATUS, ST_OVERFLOW, ST_ERRORS, "STATUS with BAD_DESC cleared");
+      clear_overflow("OVERFLOW cleared last");
+      check_status("overflow and BAD_DESC cleared", 1'b1);
+
+      note("overflow: kept through a core reset, and a clearing write refused in it");
+      open_overflow(8'h01, 1, tag);
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b1, 0);
+      expect_overflow(1'b1, "before the core reset");
+      status_may = ST_ERRORS & ~ST_OVERFLOW;
+      resets_before = core_resets;
+      rst_request = 1'b0;
+      while (core_resets == resets_before)
+        @(clk_edge);
+      repeat (4) @(pclk_edge);
+      apb_read(ADDR_STATUS, data, slverr);
+      check(slverr === 1'b1 && data[16] && data[6], $sformatf("STATUS in the core reset: %h, pslverr %b", data,
+                                                               slverr));
+      apb_write(ADDR_STATUS, ST_OVERFLOW, slverr);
+      check(slverr === 1'b1, "STATUS write in the core reset without apb_pslverr");
+      apb_read(ADDR_STATUS, data, slverr);
+      check(data[6], $sformatf("STATUS.OVERFLOW cleared by a write in the core reset (read %h)", data));
+      wait_reference();
+      rst_request = 1'b1;
+      wait_core_ready();
+      expect_overflow(1'b1, "after the core reset");
+      clear_status(ST_ERRORS & ~ST_OVERFLOW, "after the core reset");
+      clear_overflow("after the core reset");
+      status_may = '0;
+      check_status("after the core reset", 1'b1);
+
+      note("overflow: VERT taken just before a core reset");
+      open_overflow(8'h01, 1, tag);
+      wait_idle(60);
+      done_before = desc_done;
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b1, 0);
+      while (desc_done == done_before)
+        @(clk_edge);
+      status_may = ST_ERRORS & ~ST_OVERFLOW;
+      resets_before = core_resets;
+      rst_request = 1'b0;
+      while (core_resets == resets_before)
+        @(clk_edge);
+      repeat (6) @(pclk_edge);
+      wait_reference();
+      rst_request = 1'b1;
+      wait_core_ready();
+      settle();
+      read_value(ADDR_STATUS, data, "VERT before a core reset");
+      check(!data[6], $sformatf("overflow of a VERT discarded by the core reset reached STATUS (read %h)", data));
+      clear_status(ST_ERRORS, "VERT before a core reset");
+
+      // An overflow that the core gathered but had not sent when the reset
+      // began is lost, and one already sent stays. The reset begins a few
+      // cycles after the result, and a status transfer starts once in a round
+      // trip of about 15 cycles, so most offsets must lose it and some keep it.
+      note("overflow: result taken just before a core reset, at 30 cycles of the status round trip");
+      kept = 0;
+      lost = 0;
+      for (int k = 0; k < 30; k++) begin
+        int words_before;
+        open_overflow(8'h01, 1, tag);
+        wait_idle(60);
+        wait_reference();
+        repeat (k) @(clk_edge);
+        words_before = words_done;
+        plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b1, 0);
+        while (words_done == words_before)
+          @(clk_edge);
+        ticks(2);
+        resets_before = core_resets;
+        rst_request = 1'b0;
+        while (core_resets == resets_before)
+          @(clk_edge);
+        repeat (6) @(pclk_edge);
+        wait_reference();
+        rst_request = 1'b1;
+        wait_core_ready();
+        settle();
+        read_value(ADDR_STATUS, data, "result before a core reset");
+        if (data[6])
+          kept++;
+        else
+          lost++;
+        clear_status(ST_ERRORS, "result before a core reset");
+        check_status("result before a core reset", 1'b1);
+      end
+      note($sformatf("overflow: %0d kept and %0d lost by the core reset", kept, lost));
+      check(kept > 0 && lost >= 10,
+            $sformatf("overflow before a core reset: %0d kept and %0d lost, expected at least 1 and 10", kept, lost));
+      status_may = '0;
+
+      note("overflow: cleared by an APB reset, lost in it, and kept after it");
+      open_overflow(8'h01, 1, tag);
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      expect_overflow(1'b1, "before the APB reset");
+      presetn_request = 1'b0;
+      repeat (6) @(pclk_edge);
+      presetn_request = 1'b1;
+      repeat (4) @(pclk_edge);
+      status_must = '0;
+      overflow_may = overflow_in_flight();
+      read_expect(ADDR_STATUS, 32'h0, ST_ERRORS, "STATUS after the APB reset");
+      presetn_request = 1'b0;
+      repeat (4) @(pclk_edge);
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b0, 0);
+      wait_idle(4);
+      repeat (20) @(pclk_edge);
+      presetn_request = 1'b1;
+      repeat (4) @(pclk_edge);
+      status_must = '0;
+      overflow_may = overflow_in_flight();
+      expect_overflow(1'b0, "overflow in the APB reset");
+      plan_vert_gap(tag, WEIGHT_TWO, WEIGHT_TWO, 1'b1, 0);
+      expect_overflow(1'b1, "overflow after the APB reset");
+      clear_overflow("after the APB reset");
+      final_checks("overflow");
+    endtask
+
     // -------------------------------------------------------------------------
     // random mix of legal traffic
 
@@ -2489,6 +3078,8 @@ package fowey_asu_tb_pkg;
           10: begin
             read_value(ADDR_STATUS, data, "random");
             check(data[3:0] == 4'h0, $sformatf("random: error bits in STATUS %h", data));
+            check(!data[6] || overflow_allowed(), $sformatf("random: STATUS.OVERFLOW set with no overflow (read %h)",
+                                                           data));
           end
           11: begin
             int n;
diff --git a/tests/regs/asu_regs_tb.sv b/tests/regs/asu_regs_tb.sv
index 7190803..d824365 100644
--- a/tests/regs/asu_regs_tb.sv
+++ b/tests/regs/asu_regs_tb.sv
@@ -10,7 +10,7 @@ module asu_regs_tb;
   localparam logic [11:0] ADDRESS_RESULTS = 12'h010;
   localparam logic [11:0] ADDRESS_STALL_CYCLES = 12'h014;
   localparam logic [11:0] ADDRESS_CONFLICT_CYCLES = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'hA5A0_0103;
+  localparam logic [31:0] ID_VALUE = 32'hA5A0_0203;
   localparam int RESET_TUPLE = {1'b1, 3'd3, 6'd32, 6'd32};
 
   // Drive inputs 20 ps after a clock edge and sample 10 ps after it, so that
diff --git a/tests/test_model.py b/tests/test_model.py
index cbdac1c..321bbfb 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -128,6 +128,64 @@ def test_documented_deviations():
     assert fp32.lane(*ops) == p2(28)
 
 
+def test_lane_overflow():
+    cases = [
+        # finite operands whose sum rounds above the largest finite value
+        ((0, MAX_NORMAL, MAX_NORMAL, 0, 0), INF, True),
+        ((0, MAX_NORMAL | NEG, MAX_NORMAL, 0, 0), NEG_INF, True),
+        ((MAX_NORMAL, ONE, p2(103), 0, 0), INF, True),                      # tie, odd, up
+        ((MAX_NORMAL | NEG, ONE, p2(103, 1), 0, 0), NEG_INF, True),
+        ((0, p2(64), p2(63), p2(63), p2(64)), INF, True),                   # each product finite
+        ((0, p2(64, 1), p2(63), p2(64), p2(63, 1)), NEG_INF, True),
+        ((p2(127), p2(64), p2(62), p2(63), p2(63)), INF, True),             # the addend takes it over
+        # just below the rounding boundary, and large terms that cancel
+        ((MAX_NORMAL, ONE, p2(102, 0, 0x7FFFFF), 0, 0), MAX_NORMAL, False),
+        ((MAX_NORMAL | NEG, ONE, p2(102, 1, 0x7FFFFF), 0, 0), MAX_NORMAL | NEG, False),
+        ((0, MAX_NORMAL, MAX_NORMAL, MAX_NORMAL | NEG, MAX_NORMAL), 0, False),
+        ((MAX_NORMAL, ONE, MAX_NORMAL, MAX_NORMAL | NEG, ONE), MAX_NORMAL, False),
+        # an infinite or NaN operand
+        ((INF, ONE, ONE, 0, 0), INF, False),
+        ((ONE, NEG_INF, ONE, 0, 0), NEG_INF, False),
+        ((0, ONE, INF, ONE, ONE), INF, False),
+        ((MAX_NORMAL, MAX_NORMAL, MAX_NORMAL, ONE, NEG_INF), NEG_INF, False),
+        ((MAX_NORMAL, ONE, MAX_NORMAL, ONE, INF), INF, False),
+        ((QNAN, MAX_NORMAL, MAX_NORMAL, 0, 0), QNAN, False),
+    ]
+    boundary = Fraction(2) ** 128 - Fraction(2) ** 103
+    for ops, want, overflow in cases:
+        assert fp32.lane(*ops) == want, [hex(x) for x in ops]
+        assert fp32.correctly_rounded(*ops) == want, [hex(x) for x in ops]
+        assert fp32.lane_overflow(*ops) is overflow, [hex(x) for x in ops]
+
+        # the exact sum of finite operands lies at or beyond the boundary
+        if all(fp32.classify(x).cls not in ("nan", "inf") for x in ops):
+            a0, u, d1, v, d2 = (fp32.value(fp32.classify(x)) for x in ops)
+            assert (abs(a0 + u * d1 + v * d2) >= boundary) is overflow, [hex(x) for x in ops]
+
+
+def test_lane_overflow_random():
+    """Overflow against the correctly rounded sum, near the top of the range."""
+    rng = random.Random(13)
+    overflows = 0
+    finite = 0
+    for _ in range(3000):
+        # products from 2^121 to 2^130
+        u = stats.normal(rng, rng.randint(128, 254))
+        d1 = stats.normal(rng, min(254, rng.randint(248, 257) - ((u >> 23) & 0xFF) + 127))
+        v = stats.normal(rng, rng.randint(128, 254))
+        d2 = stats.normal(rng, min(254, rng.randint(248, 257) - ((v >> 23) & 0xFF) + 127))
+        a0 = stats.normal(rng, rng.randint(230, 254))
+        ops = (a0, u, d1 ^ (NEG if rng.randrange(3) == 0 else 0), v, d2 ^ (NEG if rng.randrange(3) == 0 else 0))
+        want = fp32.correctly_rounded(*ops)
+        if fp32.lane(*ops) != want:
+            continue
+        overflow = fp32.lane_overflow(*ops)
+        assert overflow == (want in (INF, NEG_INF)), [hex(x) for x in ops]
+        overflows += overflow
+        finite += not overflow
+    assert overflows > 500 and finite > 500
+
+
 def test_correctly_rounded_against_float64():
     """Correctly rounded a0 + u*d1 against numpy, on sums that float64 holds exactly."""
     rng = random.Random(5)
@@ -303,10 +361,71 @@ def test_block_error_drops():
     asu.apb_write(block.REG_STATUS, 0xFFFFFFFF)
     assert asu.apb_read(block.REG_STATUS)[0] == block.IDLE
     assert asu.apb_read(0x01C) == (0, True)
-    assert asu.apb_read(block.REG_ID) == (0xA5A00103, False)
+    assert asu.apb_read(block.REG_ID) == (0xA5A00203, False)
     assert asu.apb_read(block.REG_RESULTS) == (8, False)
 
 
+def _block_with_words(words):
+    """Block with slots 0 to 2 holding the given a0, a1 and a2 in components 0 to 7."""
+    asu = Block()
+    for slot, column in enumerate(zip(*words)):
+        asu.parent_write(slot, 0, list(column))
+    return asu
+
+
+def test_block_overflow():
+    big = p2(126)
+    words = [(big, p2(127), p2(127))] * 2 + [(ONE, INF, ONE), (MAX_NORMAL | NEG, MAX_NORMAL, MAX_NORMAL | NEG),
+                                              (MAX_NORMAL, MAX_NORMAL, MAX_NORMAL), (NEG, ONE, ONE),
+                                              (big | NEG, p2(127, 1), p2(127, 1)), (ONE, QNAN, ONE)]
+    asu = _block_with_words(words)
+    assert asu.status == 0
+
+    # components 0, 1 and 6 round above the largest finite value
+    asu.descriptor(prim(0, 0, 1, 2, 8))
+    asu.descriptor(vert(0, f(2.0), f(2.0)))
+    results = asu.take_results()
+    assert [w.value for w in results] == [INF, INF, INF, INF, MAX_NORMAL, f(4.0), NEG_INF, QNAN]
+    assert [w.overflow for w in results] == [True, True, False, False, False, False, True, False]
+    assert asu.status == block.OVERFLOW
+    assert asu.apb_read(block.REG_STATUS) == (block.OVERFLOW | block.IDLE, False)
+
+    # A parent infinity, or a difference that overflows, gives an infinity without the bit.
+    asu.apb_write(block.REG_STATUS, 0xFFFFFF80)
+    assert asu.status == block.OVERFLOW
+    asu.apb_write(block.REG_STATUS, block.OVERFLOW)
+    assert asu.status == 0
+    asu.descriptor(vert(0, ONE, 0, last=True))
+    results = asu.take_results()
+    assert results[2].value == INF and results[3].value == INF and results[7].value == QNAN
+    assert not any(w.overflow for w in results) and asu.status == 0
+
+    # STATUS keeps the bit through a core reset and loses it in an APB reset
+    asu = _block_with_words(words)
+    asu.descriptor(prim(1, 0, 1, 2, 1))
+    asu.descriptor(vert(1, f(-4.0), f(-4.0), last=True))
+    assert [w.value for w in asu.take_results()] == [NEG_INF]
+    asu.core_reset()
+    assert asu.apb_read(block.REG_STATUS)[0] & block.OVERFLOW
+    asu.apb_reset()
+    assert asu.apb_read(block.REG_STATUS)[0] & block.OVERFLOW == 0
+
+    # with other errors, each cleared on its own
+    asu = _block_with_words(words)
+    asu.descriptor(0)
+    asu.descriptor(prim(2, 0, 1, 2, 2))
+    asu.descriptor(vert(2, f(4.0), 0, last=True))
+    assert asu.status == block.BAD_DESC | block.OVERFLOW
+    asu.apb_write(block.REG_STATUS, block.BAD_DESC)
+    assert asu.status == block.OVERFLOW
+
+    # an unknown result has no overflow flag
+    asu = _block_with_words(words)
+    asu.descriptor(prim(3, 0, 1, 2, 9))
+    asu.descriptor(vert(3, f(2.0), f(2.0), last=True))
+    assert [w.overflow for w in asu.take_results()][7:] == [False, None]
+
+
 def test_block_waits():
     asu = _block_with_parents()
     asu.descriptor(prim(5, 0, 1, 2, 3))
