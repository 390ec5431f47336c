// Fowey-ASU testbench model and traffic planner

`timescale 1ns / 1ps

package fowey_asu_tb_pkg;

  import fowey_asu_ref_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_MODE     = 12'h004;
  localparam logic [11:0] ADDR_LIMITS   = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_RESULTS  = 12'h010;
  localparam logic [11:0] ADDR_STALL    = 12'h014;
  localparam logic [11:0] ADDR_CONFLICT = 12'h018;

  localparam logic [31:0] ID_VALUE     = 32'hA5A0_0102;
  localparam logic [31:0] MODE_RESET   = 32'h0000_0021;
  localparam logic [31:0] LIMITS_RESET = 32'h0000_2020;

  // STATUS bits
  localparam logic [31:0] ST_BAD_DESC   = 32'h0000_0001;
  localparam logic [31:0] ST_VERT_TAG   = 32'h0000_0002;
  localparam logic [31:0] ST_COUNT      = 32'h0000_0004;
  localparam logic [31:0] ST_CREDIT     = 32'h0000_0008;
  localparam logic [31:0] ST_HELD_SLOT  = 32'h0000_0010;
  localparam logic [31:0] ST_PRIM_WAIT  = 32'h0000_0020;
  localparam logic [31:0] ST_ERRORS     = 32'h0000_003F;
  localparam logic [31:0] ST_CORE_RESET = 32'h0001_0000;
  localparam logic [31:0] ST_IDLE       = 32'h0002_0000;

  localparam int LANES = 2;
  localparam int SLOTS = 64;
  localparam int TAGS = 32;
  localparam int COMPONENTS = 32;
  localparam int MAX_REFS = 255;
  localparam int MAX_PRIMS = 8192;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam int STALL_LIMIT = 4000;

  // result port modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_LOW = 3;

  // one expected result word
  typedef struct packed {
    logic [31:0] value;
    logic        first;
    logic        last;
    logic        prim_first;
    int          prim;
    int          vert;
    int          component;
    longint      accepted;
  } word_t;

  typedef struct packed {
    logic [127:0] data;
    longint       accepted;
  } queued_desc_t;

  typedef struct packed {
    logic [5:0]   slot;
    logic [1:0]   beat;
    logic [255:0] data;
  } held_beat_t;

  // port driver items, each waiting for transfers on other ports
  typedef struct packed {
    logic [127:0] data;
    int           need_pw;
    int           need_words;
    int           gap;
  } desc_item_t;

  typedef struct packed {
    logic [5:0]   slot;
    logic [1:0]   beat;
    logic [255:0] data;
    int           need_cr;
    int           gap;
  } pw_item_t;

  typedef struct packed {
    logic [7:0] data;
    int         need_words;
    int         gap;
  } cr_item_t;

  // APB master requests and results
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        relaxed;
  } apb_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        slverr;
    logic        completed;
  } apb_result_t;

  // review and corner cases with their results by hand
  typedef struct packed {
    logic [31:0] a0;
    logic [31:0] a1;
    logic [31:0] a2;
    logic [31:0] u;
    logic [31:0] v;
    logic [31:0] result;
  } known_case_t;

  // The model, the planner and the test sequences live in a class. The
  // simulator compiles a method once but inlines a module task at every call.
  class fowey_asu_bench;

    longint now_cycle = 0;
    int     report_limit = 40;

    // -------------------------------------------------------------------------
    // random numbers

    // Two xorshift streams of the bench's own, so that runs repeat on any
    // simulator and the port drivers do not disturb the test's choices.
    logic [63:0] test_rng = 64'h243F_6A88_85A3_08D3;
    logic [63:0] drive_rng = 64'h1319_8A2E_0370_7344;

    function logic [31:0] step_rng(inout logic [63:0] state);
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function logic [31:0] rand32();
      return step_rng(test_rng);
    endfunction

    function int rand_range(input int low, input int high);
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function logic chance(input int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    function logic [31:0] drive32();
      return step_rng(drive_rng);
    endfunction

    function int drive_range(input int low, input int high);
      return low + int'(drive32() % 32'(high - low + 1));
    endfunction

    function logic drive_chance(input int percent);
      return int'(drive32() % 100) < percent;
    endfunction

    // -------------------------------------------------------------------------
    // verdict

    int   passes = 0;
    int   failures = 0;
    logic abort_requested = 1'b0;

    function void pass_check();
      passes++;
    endfunction

    function void fail(input string message);
      failures++;
      if (failures <= report_limit)
        $display("FAIL %0.1f ns (cycle %0d): %s", $realtime, now_cycle, message);
      if (failures == 10 * report_limit)
        abort_requested = 1'b1;
    endfunction

    function void check(input logic condition, input string message);
      if (condition)
        pass_check();
      else
        fail(message);
    endfunction

    // -------------------------------------------------------------------------
    // FP32 operands

    function logic [31:0] real_to_fp32(input real x);
      logic [63:0] bits;
      int          e;
      if (x == 0.0)
        return 32'h0;
      bits = $realtobits(x);
      e = int'(bits[62:52]) - 1023 + 127;
      if (e <= 0)
        return {bits[63], 31'h0};
      if (e >= 255)
        return {bits[63], 8'hFF, 23'h0};
      return {bits[63], e[7:0], bits[51:29]};
    endfunction

    function real rand_unit();
      return real'(rand32()) / 4294967296.0;
    endfunction

    int special_percent = 0;
    int wide_percent = 0;
    int outside_percent = 50;

    function logic [31:0] special_value();
      logic [31:0] r;
      r = rand32();
      case (rand_range(0, 13))
        0:  return 32'h0000_0000;
        1:  return 32'h8000_0000;
        2:  return {r[31], 8'h00, r[22:0] | 23'h1};
        3:  return 32'h7F80_0000;
        4:  return 32'hFF80_0000;
        5:  return 32'h7FC0_0000;
        6:  return {r[31], 8'hFF, r[22:0] | 23'h1};
        7:  return {r[31], 31'h7F7F_FFFF};
        8:  return {r[31], 31'h0080_0000};
        9:  return {r[31], 8'(rand_range(1, 8)), r[22:0]};
        10: return {r[31], 8'(rand_range(245, 254)), r[22:0]};
        11: return 32'h3F80_0000;
        12: return 32'hBF80_0000;
        default: return {r[31], 8'd127, 23'h0};
      endcase
    endfunction

    // attribute component
    function logic [31:0] make_attr();
      logic [31:0] r;
      if (special_percent > 0 && chance(special_percent))
        return special_value();
      r = rand32();
      if (wide_percent > 0 && chance(wide_percent))
        return {r[31], 8'(rand_range(1, 254)), r[22:0]};
      if (chance(15))
        return {r[31], 8'(rand_range(127, 137)), r[22:12], 12'h0};
      return {r[31], 8'(rand_range(112, 142)), r[22:0]};
    endfunction

    // barycentric weights inside or outside the triangle
    function void make_weights(output logic [31:0] u, output logic [31:0] v);
      real ur;
      real vr;
      int  pick;
      pick = rand_range(0, 99);
      if (pick < 8) begin
        case (rand_range(0, 5))
          0: u = 32'h0000_0000;
          1: u = 32'h3F80_0000;
          2: u = 32'h3F00_0000;
          3: u = 32'hBF00_0000;
          4: u = 32'h4000_0000;
          default: u = 32'h3E80_0000;
        endcase
        v = (rand_range(0, 1) == 0) ? 32'h0000_0000 : 32'h3E80_0000;
      end else if (pick < 8 + outside_percent) begin
        ur = -1.5 + 4.0 * rand_unit();
        vr = -1.5 + 4.0 * rand_unit();
        if (ur >= 0.0 && vr >= 0.0 && ur + vr <= 1.0)
          vr = -vr - 0.0625;
        u = real_to_fp32(ur);
        v = real_to_fp32(vr);
      end else begin
        ur = rand_unit();
        vr = rand_unit() * (1.0 - ur);
        u = real_to_fp32(ur);
        v = real_to_fp32(vr);
      end
      if (special_percent > 0 && chance(special_percent))
        u = special_value();
      if (special_percent > 0 && chance(special_percent))
        v = special_value();
    endfunction

    // -------------------------------------------------------------------------
    // descriptors

    function logic [127:0] noise128();
      return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    function logic [127:0] make_prim(input int tag, input int s0, input int s1, input int s2,
                                     input int count);
      logic [127:0] d;
      d = noise128();
      d[127:126] = 2'b01;
      d[4:0] = 5'(tag);
      d[10:5] = 6'(s0);
      d[16:11] = 6'(s1);
      d[22:17] = 6'(s2);
      d[27:23] = 5'(count - 1);
      return d;
    endfunction

    function logic [127:0] make_vert(input int tag, input logic last, input logic [31:0] u,
                                     input logic [31:0] v);
      logic [127:0] d;
      d = noise128();
      d[127:126] = 2'b10;
      d[4:0] = 5'(tag);
      d[5] = last;
      d[63:32] = u;
      d[95:64] = v;
      return d;
    endfunction

    // -------------------------------------------------------------------------
    // reference model of slots, tags and results

    word_t        expected[$];
    queued_desc_t model_queue[$];
    held_beat_t   held_beats[$];

    logic [31:0] slot_value [SLOTS][COMPONENTS];
    logic        slot_written [SLOTS][COMPONENTS];
    int          slot_refs [SLOTS];

    logic        tag_open [TAGS];
    logic        tag_started [TAGS];
    int          tag_slot [TAGS][3];
    int          tag_count [TAGS];
    int          tag_serial [TAGS];
    logic [31:0] tag_d1 [TAGS][COMPONENTS];
    logic [31:0] tag_d2 [TAGS][COMPONENTS];

    int          prim_serial = 0;
    int          vert_serial = 0;
    int          words_since_reset = 0;
    logic [31:0] status_must = '0;
    logic [31:0] status_may = ST_HELD_SLOT | ST_PRIM_WAIT;
    int          core_max_count = 32;
    int          lanes = LANES;
    int          id_lanes = LANES;
    int          active_lanes = LANES;
    int          lanes_allowed = LANES;
    int          lanes_old = LANES;
    int          lanes_grace = 0;

    // per-primitive timing of the result port
    longint prim_first_cycle [MAX_PRIMS];
    int     latencies[$];

    // beats that start a vertex above word 0
    int     shared_beats = 0;

    // density probe
    logic   probe_active = 1'b0;
    longint probe_cycles[$];
    int     probe_words[$];

    function void model_write_beat(input int slot, input int beat, input logic [255:0] data);
      for (int j = 0; j < 8; j++) begin
        slot_value[slot][8 * beat + j] = data[32 * j +: 32];
        slot_written[slot][8 * beat + j] = 1'b1;
      end
    endfunction

    function logic slot_has_held_beat(input int slot);
      foreach (held_beats[i])
        if (int'(held_beats[i].slot) == slot)
          return 1'b1;
      return 1'b0;
    endfunction

    function logic slot_held_in_model();
      return held_beats.size() > 0;
    endfunction

    function void model_release_held(input int slot);
      held_beat_t keep[$];
      foreach (held_beats[i]) begin
        if (int'(held_beats[i].slot) == slot)
          model_write_beat(slot, held_beats[i].beat, held_beats[i].data);
        else
          keep.push_back(held_beats[i]);
      end
      held_beats = keep;
    endfunction

    // PRIM at the head of the queue; returns 0 while it waits
    function logic model_prim(input logic [127:0] data);
      int tag;
      int count;
      int slots [3];
      int extra;
      tag = int'(data[4:0]);
      slots[0] = int'(data[10:5]);
      slots[1] = int'(data[16:11]);
      slots[2] = int'(data[22:17]);
      count = int'(data[27:23]) + 1;

      if (count > core_max_count) begin
        status_must |= ST_COUNT;
        return 1'b1;
      end
      if (tag_open[tag])
        return 1'b0;
      for (int i = 0; i < 3; i++) begin
        extra = 0;
        for (int j = 0; j < 3; j++)
          if (slots[j] == slots[i])
            extra++;
        if (slot_refs[slots[i]] + extra > MAX_REFS)
          return 1'b0;
      end
      for (int i = 0; i < 3; i++)
        if (slot_has_held_beat(slots[i])) begin
          status_must |= ST_PRIM_WAIT;
          return 1'b0;
        end

      // open the tag and form the differences
      for (int i = 0; i < 3; i++)
        slot_refs[slots[i]]++;
      for (int c = 0; c < count; c++) begin
        for (int i = 0; i < 3; i++)
          if (!slot_written[slots[i]][c])
            fail($sformatf("PRIM tag %0d reads slot %0d component %0d, not written since the core reset",
                           tag, slots[i], c));
        tag_d1[tag][c] = delta_sub(slot_value[slots[1]][c], slot_value[slots[0]][c]);
        tag_d2[tag][c] = delta_sub(slot_value[slots[2]][c], slot_value[slots[0]][c]);
      end
      tag_open[tag] = 1'b1;
      tag_started[tag] = 1'b0;
      for (int i = 0; i < 3; i++)
        tag_slot[tag][i] = slots[i];
      tag_count[tag] = count;
      tag_serial[tag] = prim_serial;
      prim_serial++;
      return 1'b1;
    endfunction

    function void model_vert(input logic [127:0] data, input longint accepted);
      int          tag;
      logic        last;
      logic [31:0] u;
      logic [31:0] v;
      word_t       word;
      int          a0_slot;
      tag = int'(data[4:0]);
      last = data[5];
      u = data[63:32];
      v = data[95:64];
      if (!tag_open[tag]) begin
        status_must |= ST_VERT_TAG;
        return;
      end
      a0_slot = tag_slot[tag][0];
      for (int c = 0; c < tag_count[tag]; c++) begin
        if (!slot_written[a0_slot][c])
          fail($sformatf("VERT tag %0d reads slot %0d component %0d, not written since the core reset",
                         tag, a0_slot, c));
        word.value = lane(slot_value[a0_slot][c], u, tag_d1[tag][c], v, tag_d2[tag][c]);
        word.first = (c == 0);
        word.last = last && (c == tag_count[tag] - 1);
        word.prim_first = (c == 0) && !tag_started[tag];
        word.prim = tag_serial[tag];
        word.vert = vert_serial;
        word.component = c;
        word.accepted = accepted;
        expected.push_back(word);
      end
      tag_started[tag] = 1'b1;
      vert_serial++;
      if (last)
        tag_open[tag] = 1'b0;
    endfunction

    // process queued descriptors in order until the head waits
    function void model_drain();
      while (model_queue.size() > 0) begin
        logic [1:0] kind;
        kind = model_queue[0].data[127:126];
        if (kind == 2'b01) begin
          if (!model_prim(model_queue[0].data))
            return;
        end else if (kind == 2'b10) begin
          model_vert(model_queue[0].data, model_queue[0].accepted);
        end else begin
          status_must |= ST_BAD_DESC;
        end
        void'(model_queue.pop_front());
      end
    endfunction

    function void model_descriptor(input logic [127:0] data, input longint accepted);
      queued_desc_t entry;
      entry.data = data;
      entry.accepted = accepted;
      model_queue.push_back(entry);
      model_drain();
    endfunction

    function void model_beat(input int slot, input int beat, input logic [255:0] data);
      held_beat_t entry;
      if (held_beats.size() > 0)
        status_may |= ST_PRIM_WAIT;
      if (slot_refs[slot] > 0) begin
        entry.slot = 6'(slot);
        entry.beat = 2'(beat);
        entry.data = data;
        held_beats.push_back(entry);
        status_must |= ST_HELD_SLOT;
      end else begin
        model_write_beat(slot, beat, data);
      end
    endfunction

    function void model_credit(input logic [7:0] data);
      int slot;
      int refs;
      slot = int'(data[5:0]);
      refs = int'(data[7:6]);
      if (refs == 0 || refs > slot_refs[slot]) begin
        status_must |= ST_CREDIT;
        return;
      end
      slot_refs[slot] -= refs;
      if (slot_refs[slot] == 0)
        model_release_held(slot);
      model_drain();
    endfunction

    desc_item_t desc_items[$];
    pw_item_t   pw_items[$];
    cr_item_t   cr_items[$];
    // transfers since the last core reset
    int desc_done = 0;
    int pw_done = 0;
    int cr_done = 0;
    int words_done = 0;
    longint desc_accept_cycles[$];
    function void clear_model();
      expected.delete();
      model_queue.delete();
      held_beats.delete();
      for (int s = 0; s < SLOTS; s++) begin
        slot_refs[s] = 0;
        for (int c = 0; c < COMPONENTS; c++)
          slot_written[s][c] = 1'b0;
      end
      for (int t = 0; t < TAGS; t++)
        tag_open[t] = 1'b0;
      words_since_reset = 0;
      desc_done = 0;
      pw_done = 0;
      cr_done = 0;
      words_done = 0;
      desc_items.delete();
      pw_items.delete();
      cr_items.delete();
      plan_clear();
    endfunction

    // one result beat taken at the last edge
    function void take_beat(input logic [127:0] data, input logic [3:0] mask, input logic [3:0] first,
                            input logic last, input longint appeared);
      int    n;
      logic  any_last;
      word_t word;
      int    prim;
      int    allowed;
      n = 0;
      while (n < 4 && mask[n])
        n++;
      if (n == 0 || mask != 4'((5'd1 << n) - 5'd1)) begin
        fail($sformatf("res_mask %b is not a run of words from word 0", mask));
        return;
      end
      allowed = lanes_allowed;
      if (lanes_grace > 0) begin
        lanes_grace--;
        if (lanes_old > allowed)
          allowed = lanes_old;
      end
      check(n <= allowed, $sformatf("beat of %0d words with %0d active lanes", n, allowed));
      if (expected.size() < n) begin
        fail($sformatf("result beat of %0d words (first word %h) with %0d words expected", n, data[31:0],
                       expected.size()));
        expected.delete();
        return;
      end
      if (probe_active) begin
        probe_cycles.push_back(appeared);
        probe_words.push_back(n);
      end
      any_last = 1'b0;
      prim = expected[0].prim;
      for (int w = 0; w < n; w++) begin
        word = expected.pop_front();
        if (data[32 * w +: 32] === word.value)
          pass_check();
        else
          fail($sformatf("primitive %0d vertex %0d component %0d: result %h, expected %h", word.prim,
                         word.vert,
                         word.component, data[32 * w +: 32], word.value));
        check(first[w] === word.first, $sformatf("vertex %0d component %0d: res_first[%0d] %b", word.vert,
                                                 word.component, w, first[w]));
        check(word.prim == prim, $sformatf("beat holds results of primitives %0d and %0d", prim, word.prim));
        any_last |= word.last;
        if (word.prim_first && word.prim < MAX_PRIMS)
          prim_first_cycle[word.prim] = appeared;
        if (word.first)
          latencies.push_back(int'(appeared - word.accepted));
        if (word.first && w > 0)
          shared_beats++;
      end
      for (int w = n; w < 4; w++)
        check(first[w] === 1'b0, $sformatf("res_first[%0d] set outside res_mask %b", w, mask));
      check(last === any_last, $sformatf("res_last %b, expected %b (primitive %0d)", last, any_last, prim));
      words_done += n;
      words_since_reset += n;
    endfunction

    // -------------------------------------------------------------------------
    // traffic planning

    int          plan_refs [SLOTS];
    int          plan_free_after [SLOTS];
    int          plan_ready_after [SLOTS];
    logic [3:0]  plan_beats [SLOTS];
    int          plan_slot_stamp [SLOTS];
    logic        plan_tag_open [TAGS];
    int          plan_tag_count [TAGS];
    int          plan_tag_slot [TAGS][3];
    int          plan_tag_stamp [TAGS];
    int          plan_stamp = 0;
    int          plan_pw = 0;
    int          plan_cr = 0;
    int          plan_words = 0;
    int          slot_writes [SLOTS];
    int          tag_uses [TAGS];
    logic        withhold_credits = 1'b0;
    logic [7:0]  withheld[$];

    // gap policy of each port: percent of items that wait, and the longest wait
    int desc_gap_percent = 0;
    int desc_gap_max = 0;
    int pw_gap_percent = 0;
    int pw_gap_max = 0;
    int cr_gap_percent = 0;
    int cr_gap_max = 0;
    int share_percent = 0;
    int repeat_percent = 0;

    function void plan_clear();
      for (int s = 0; s < SLOTS; s++) begin
        plan_refs[s] = 0;
        plan_free_after[s] = 0;
        plan_ready_after[s] = 0;
        plan_beats[s] = '0;
      end
      for (int t = 0; t < TAGS; t++)
        plan_tag_open[t] = 1'b0;
      plan_pw = 0;
      plan_cr = 0;
      plan_words = 0;
      withheld.delete();
    endfunction

    function int pick_gap(input int percent, input int most);
      if (percent > 0 && most > 0 && chance(percent))
        return rand_range(1, most);
      return 0;
    endfunction

    function void push_desc(input logic [127:0] data, input int need_pw, input int gap);
      desc_item_t item;
      item.data = data;
      item.need_pw = need_pw;
      item.need_words = 0;
      item.gap = gap;
      desc_items.push_back(item);
    endfunction

    function void push_beat(input int slot, input int beat, input logic [255:0] data, input int need_cr,
                            input int gap);
      pw_item_t item;
      item.slot = 6'(slot);
      item.beat = 2'(beat);
      item.data = data;
      item.need_cr = need_cr;
      item.gap = gap;
      pw_items.push_back(item);
      plan_pw++;
    endfunction

    function void push_credit(input int slot, input int refs, input int need_words, input int gap);
      cr_item_t item;
      item.data = {2'(refs), 6'(slot)};
      item.need_words = need_words;
      item.gap = gap;
      cr_items.push_back(item);
      plan_cr++;
    endfunction

    function logic [255:0] random_beat();
      logic [255:0] data;
      for (int j = 0; j < 8; j++)
        data[32 * j +: 32] = make_attr();
      return data;
    endfunction

    function void plan_beat(input int slot, input int beat, input logic [255:0] data);
      if (plan_refs[slot] != 0)
        fail($sformatf("bench planned a write of slot %0d with %0d references", slot, plan_refs[slot]));
      push_beat(slot, beat, data, plan_free_after[slot], pick_gap(pw_gap_percent, pw_gap_max));
      plan_beats[slot][beat] = 1'b1;
      plan_ready_after[slot] = plan_pw;
    endfunction

    // a beat for a slot that may still be held: it waits in the design until the slot is free
    function void plan_held_beat(input int slot, input int beat);
      push_beat(slot, beat, random_beat(), 0, 0);
      plan_beats[slot][beat] = 1'b1;
      plan_ready_after[slot] = plan_pw;
    endfunction

    function void plan_write_slot(input int slot, input int count);
      int beats;
      beats = (count + 7) / 8;
      if (chance(10))
        beats = 4;
      for (int b = 0; b < beats; b++)
        plan_beat(slot, b, random_beat());
      slot_writes[slot]++;
      plan_slot_stamp[slot] = ++plan_stamp;
    endfunction

    function logic slot_covers(input int slot, input int count);
      for (int b = 0; b < (count + 7) / 8; b++)
        if (!plan_beats[slot][b])
          return 1'b0;
      return 1'b1;
    endfunction

    // least recently written slot free of references, not in the exclusion mask
    function int alloc_slot(input logic [63:0] exclude);
      int best;
      best = -1;
      for (int s = 0; s < SLOTS; s++)
        if (plan_refs[s] == 0 && !exclude[s] && (best < 0 || plan_slot_stamp[s] < plan_slot_stamp[best]))
          best = s;
      return best;
    endfunction

    // the same among slots whose component pair 0 lies in the given bank
    function int alloc_bank_slot(input int bank, input logic [63:0] exclude);
      logic [63:0] others;
      for (int s = 0; s < SLOTS; s++)
        others[s] = (s % 4 != bank);
      return alloc_slot(exclude | others);
    endfunction

    function int alloc_tag();
      int best;
      best = -1;
      for (int t = 0; t < TAGS; t++)
        if (!plan_tag_open[t] && (best < 0 || plan_tag_stamp[t] < plan_tag_stamp[best]))
          best = t;
      return best;
    endfunction

    function void plan_prim_raw(input int tag, input int s0, input int s1, input int s2, input int count,
                                input int need, input int gap);
      int slots [3];
      slots[0] = s0;
      slots[1] = s1;
      slots[2] = s2;
      if (plan_tag_open[tag])
        fail($sformatf("bench planned a PRIM for open tag %0d", tag));
      for (int i = 0; i < 3; i++)
        if (!slot_covers(slots[i], count))
          fail($sformatf("bench planned a PRIM on unwritten components of slot %0d", slots[i]));
      push_desc(make_prim(tag, s0, s1, s2, count), need, gap);
      for (int i = 0; i < 3; i++) begin
        plan_refs[slots[i]]++;
        plan_tag_slot[tag][i] = slots[i];
      end
      plan_tag_open[tag] = 1'b1;
      plan_tag_count[tag] = count;
      plan_tag_stamp[tag] = ++plan_stamp;
      tag_uses[tag]++;
    endfunction

    function void plan_prim_gap(input int tag, input int s0, input int s1, input int s2, input int count,
                                input int gap);
      int need;
      need = plan_ready_after[s0];
      if (plan_ready_after[s1] > need)
        need = plan_ready_after[s1];
      if (plan_ready_after[s2] > need)
        need = plan_ready_after[s2];
      plan_prim_raw(tag, s0, s1, s2, count, need, gap);
    endfunction

    function void plan_prim(input int tag, input int s0, input int s1, input int s2, input int count);
      plan_prim_gap(tag, s0, s1, s2, count, pick_gap(desc_gap_percent, desc_gap_max));
    endfunction

    function void return_credits(input int slot, input int refs);
      int part;
      while (refs > 0) begin
        part = rand_range(1, refs);
        push_credit(slot, part, plan_words, pick_gap(cr_gap_percent, cr_gap_max));
        refs -= part;
      end
    endfunction

    function void plan_release(input int slot, input int refs);
      return_credits(slot, refs);
      plan_refs[slot] -= refs;
      plan_free_after[slot] = plan_cr;
    endfunction

    function void plan_close(input int tag);
      for (int i = 0; i < 3; i++) begin
        int slot;
        int refs;
        logic seen;
        slot = plan_tag_slot[tag][i];
        seen = 1'b0;
        for (int j = 0; j < i; j++)
          if (plan_tag_slot[tag][j] == slot)
            seen = 1'b1;
        if (!seen) begin
          refs = 0;
          for (int j = 0; j < 3; j++)
            if (plan_tag_slot[tag][j] == slot)
              refs++;
          if (withhold_credits)
            withheld.push_back({2'(refs), 6'(slot)});
          else
            plan_release(slot, refs);
        end
      end
    endfunction

    function void plan_vert_gap(input int tag, input logic [31:0] u, input logic [31:0] v, input logic last,
                                input int gap);
      if (!plan_tag_open[tag])
        fail($sformatf("bench planned a VERT for closed tag %0d", tag));
      push_desc(make_vert(tag, last, u, v), 0, gap);
      plan_words += plan_tag_count[tag];
      if (last) begin
        plan_tag_open[tag] = 1'b0;
        plan_close(tag);
      end
    endfunction

    function void plan_vert(input int tag, input logic last);
      logic [31:0] u;
      logic [31:0] v;
      make_weights(u, v);
      plan_vert_gap(tag, u, v, last, pick_gap(desc_gap_percent, desc_gap_max));
    endfunction

    // release withheld credits, oldest first
    function void release_withheld(input int n);
      while (n > 0 && withheld.size() > 0) begin
        logic [7:0] entry;
        entry = withheld.pop_front();
        plan_release(int'(entry[5:0]), int'(entry[7:6]));
        n--;
      end
    endfunction

    // choose three parents for a primitive, writing the new ones
    function void pick_parents(input int count, output int s0, output int s1, output int s2);
      int          slots [3];
      logic [63:0] chosen;
      logic [63:0] fresh;
      chosen = '0;
      fresh = '0;
      for (int i = 0; i < 3; i++) begin
        slots[i] = -1;
        if (i > 0 && chance(repeat_percent))
          slots[i] = slots[rand_range(0, i - 1)];
        if (slots[i] < 0 && chance(share_percent)) begin
          int start;
          start = rand_range(0, SLOTS - 1);
          for (int k = 0; k < SLOTS && slots[i] < 0; k++) begin
            int s;
            s = (start + k) % SLOTS;
            if (slot_covers(s, count) && !fresh[s] && plan_slot_stamp[s] > 0)
              slots[i] = s;
          end
        end
        if (slots[i] < 0) begin
          slots[i] = alloc_slot(chosen);
          if (slots[i] < 0)
            slots[i] = slots[0];
          else
            fresh[slots[i]] = 1'b1;
        end
        chosen[slots[i]] = 1'b1;
      end
      for (int s = 0; s < SLOTS; s++)
        if (fresh[s])
          plan_write_slot(s, count);
      s0 = slots[0];
      s1 = slots[1];
      s2 = slots[2];
    endfunction

    function int random_count();
      case (rand_range(0, 5))
        0: return rand_range(1, 4);
        1: return 32;
        2: return 16;
        default: return rand_range(1, 32);
      endcase
    endfunction

    // a group of primitives, PRIMs ahead of their VERTs, VERTs interleaved
    function void plan_group(input int prims, input int max_count);
      int tags [4];
      int left [4];
      int s0;
      int s1;
      int s2;
      int count;
      int total;
      for (int i = 0; i < prims; i++) begin
        tags[i] = alloc_tag();
        count = random_count();
        if (count > max_count)
          count = max_count;
        pick_parents(count, s0, s1, s2);
        plan_prim(tags[i], s0, s1, s2, count);
        left[i] = rand_range(1, 4);
      end
      total = 0;
      for (int i = 0; i < prims; i++)
        total += left[i];
      while (total > 0) begin
        int i;
        i = rand_range(0, prims - 1);
        while (left[i] == 0)
          i = (i + 1) % prims;
        left[i]--;
        total--;
        plan_vert(tags[i], left[i] == 0);
      end
    endfunction

    // a wide line: a PRIM of 16 components naming one parent twice and four VERTs
    function void plan_line(input int index);
      int tag;
      int a;
      int b;
      tag = alloc_tag();
      a = alloc_slot('0);
      b = alloc_slot(64'd1 << a);
      plan_write_slot(a, 16);
      plan_write_slot(b, 16);
      if (index % 2 == 0)
        plan_prim(tag, a, b, b, 16);
      else
        plan_prim(tag, b, a, a, 16);
      for (int k = 0; k < 4; k++)
        plan_vert(tag, k == 3);
    endfunction

    function void set_gaps(input int desc_percent, input int desc_most, input int pw_percent,
                           input int pw_most, input int cr_percent, input int cr_most);
      desc_gap_percent = desc_percent;
      desc_gap_max = desc_most;
      pw_gap_percent = pw_percent;
      pw_gap_max = pw_most;
      cr_gap_percent = cr_percent;
      cr_gap_max = cr_most;
    endfunction

    // A vertex of a formed primitive gives ACTIVE_LANES results a cycle.
    function void check_density(input int count, input string what);
      int total;
      total = 0;
      foreach (probe_words[i]) begin
        total += probe_words[i];
        if (i > 0 && probe_cycles[i] != probe_cycles[i - 1] + 1)
          fail($sformatf("%s: result beats %0d and %0d are %0d cycles apart", what, i - 1, i,
                         probe_cycles[i] - probe_cycles[i - 1]));
        if (i < probe_words.size() - 1)
          check(probe_words[i] == active_lanes,
                $sformatf("%s: beat %0d holds %0d words with %0d active lanes", what,
                          i, probe_words[i], active_lanes));
      end
      check(total == count, $sformatf("%s: %0d words in the probe, expected %0d", what, total, count));
    endfunction

    // clock edges and port state, kept by the module
    event   clk_edge;
    event   pclk_edge;
    real    clk_period_ns = 1.0;
    logic   rst_level = 1'b0;
    logic   ports_busy = 1'b0;

    // requests to the port drivers and what the module saw
    string  test_name = "workload";
    int     ready_mode = READY_ALWAYS;
    int     ready_percent = 100;
    logic   rst_request = 1'b0;
    int     core_resets = 0;
    longint core_release_cycle = 0;
    logic   desc_ready_seen = 1'b0;
    logic   desc_ready_due = 1'b0;
    longint desc_ready_deadline = 0;
    logic   desc_blocked = 1'b0;
    logic   mode_enable = 1'b1;

    function void note(input string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction
    function int pclk_in_clk(input int pclk_cycles);
      return int'($ceil(real'(pclk_cycles) * PCLK_PERIOD_NS / clk_period_ns));
    endfunction

    function logic busy();
      return desc_items.size() > 0 || pw_items.size() > 0 || cr_items.size() > 0 || expected.size() > 0 ||
             model_queue.size() > 0 || held_beats.size() > 0 || ports_busy;
    endfunction

    apb_request_t apb_requests[$];
    apb_result_t  apb_results[$];
    logic         presetn_request = 1'b0;
    logic         apb_start_in_reset = 1'b0;
    task apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                      input logic relaxed, output apb_result_t result);
      apb_request_t request;
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      request.relaxed = relaxed;
      apb_requests.push_back(request);
      while (apb_results.size() == 0)
        @(pclk_edge);
      result = apb_results.pop_front();
    endtask

    task apb_read(input logic [11:0] addr, output logic [31:0] data, output logic slverr);
      apb_result_t result;
      apb_transfer(1'b0, addr, 32'h0, 1'b0, result);
      if (!result.completed)
        fail($sformatf("APB read of %h aborted", addr));
      data = result.rdata;
      slverr = result.slverr;
    endtask

    task apb_write(input logic [11:0] addr, input logic [31:0] data, output logic slverr);
      apb_result_t result;
      apb_transfer(1'b1, addr, data, 1'b0, result);
      if (!result.completed)
        fail($sformatf("APB write of %h aborted", addr));
      slverr = result.slverr;
    endtask

    task read_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                     input string what);
      logic [31:0] data;
      logic        slverr;
      apb_read(addr, data, slverr);
      check(slverr === 1'b0, $sformatf("%s: apb_pslverr on a read of %h", what, addr));
      check((data & mask) === (value & mask), $sformatf("%s: read %h from %h, expected %h (mask %h)", what,
                                                        data, addr,
                                                        value, mask));
    endtask

    task write_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
      logic slverr;
      apb_write(addr, value, slverr);
      check(slverr === 1'b0, $sformatf("%s: apb_pslverr on a write of %h to %h", what, value, addr));
    endtask

    task read_value(input logic [11:0] addr, output logic [31:0] data, input string what);
      logic slverr;
      apb_read(addr, data, slverr);
      check(slverr === 1'b0, $sformatf("%s: apb_pslverr on a read of %h", what, addr));
    endtask

    // -------------------------------------------------------------------------
    // test steps

    task ticks(input int n);
      repeat (n) @(clk_edge);
    endtask

    // the longest time a register change takes to reach the other domain
    task settle();
      repeat (10) @(pclk_edge);
      @(clk_edge);
    endtask

    task wait_idle(input int extra);
      while (busy())
        @(clk_edge);
      lanes_grace = 0;
      ticks(extra);
    endtask

    task wait_queue_below(input int n);
      while (desc_items.size() > n)
        @(clk_edge);
    endtask

    task wait_core_ready();
      int waited;
      waited = 0;
      while (!(rst_level && desc_ready_seen) && waited < 400) begin
        @(clk_edge);
        waited++;
      end
      check(desc_ready_seen, "desc_ready never rose after the core reset");
    endtask

    task check_status(input string what, input logic expect_idle);
      logic [31:0] data;
      read_value(ADDR_STATUS, data, what);
      for (int i = 0; i < 6; i++) begin
        if (status_must[i])
          check(data[i], $sformatf("%s: STATUS bit %0d clear, expected set (read %h)", what, i, data));
        else if (!status_may[i])
          check(!data[i], $sformatf("%s: STATUS bit %0d set, expected clear (read %h)", what, i, data));
      end
      check(data[15:6] == 0 && data[31:18] == 0, $sformatf("%s: STATUS reserved bits set (read %h)", what,
                                                           data));
      check(!data[16], $sformatf("%s: STATUS.CORE_RESET set out of core reset (read %h)", what, data));
      if (expect_idle)
        check(data[17], $sformatf("%s: STATUS.IDLE clear with the core idle (read %h)", what, data));
    endtask

    task clear_status(input logic [31:0] bits, input string what);
      write_expect(ADDR_STATUS, bits, what);
      status_must &= ~bits;
    endtask

    task set_mode(input logic [31:0] value, input string what);
      int new_lanes;
      new_lanes = int'(value[5:4]);
      if (new_lanes == 0 || new_lanes > lanes)
        new_lanes = lanes;
      lanes_allowed = (new_lanes > active_lanes) ? new_lanes : active_lanes;
      if (value[0])
        desc_blocked = 1'b0;
      write_expect(ADDR_MODE, value, what);
      if (value[0] && !mode_enable) begin
        @(clk_edge);
        desc_ready_due = 1'b1;
        desc_ready_deadline = now_cycle + 4 + pclk_in_clk(8);
      end
      mode_enable = value[0];
      settle();

      // up to 10 beats issued before the change still leave with the old width
      lanes_old = active_lanes;
      lanes_grace = 10;
      active_lanes = new_lanes;
      lanes_allowed = new_lanes;
      if (!value[0])
        desc_blocked = 1'b1;
    endtask

    function logic [31:0] limits_clamped(input logic [31:0] value);
      int open_prims;
      int max_count;
      open_prims = int'(value[5:0]);
      max_count = int'(value[13:8]);
      if (open_prims < 1)
        open_prims = 1;
      if (open_prims > 32)
        open_prims = 32;
      if (max_count < 1)
        max_count = 1;
      if (max_count > 32)
        max_count = 32;
      return {18'h0, 6'(max_count), 2'b00, 6'(open_prims)};
    endfunction

    // change LIMITS with no descriptor in flight, so that the new MAX_COUNT has one meaning
    task set_limits(input logic [31:0] value, input string what);
      logic [31:0] clamped;
      clamped = limits_clamped(value);
      write_expect(ADDR_LIMITS, value, what);
      settle();
      core_max_count = int'(clamped[13:8]);
    endtask

    task check_counters(input string what);
      logic [31:0] results;
      logic [31:0] stalls;
      logic [31:0] conflicts;
      longint      elapsed;
      read_value(ADDR_RESULTS, results, what);
      check(results == 32'(words_since_reset), $sformatf("%s: RESULTS %0d, expected %0d", what, results,
                                                         words_since_reset));
      elapsed = now_cycle - core_release_cycle;
      read_value(ADDR_STALL, stalls, what);
      check(longint'(stalls) <= elapsed,
            $sformatf("%s: STALL_CYCLES %0d above %0d cycles since the core reset", what,
                      stalls, elapsed));
      read_value(ADDR_CONFLICT, conflicts, what);
      check(longint'(conflicts) <= elapsed,
            $sformatf("%s: CONFLICT_CYCLES %0d above %0d cycles since the core reset",
                      what, conflicts, elapsed));
      note($sformatf("%s: RESULTS %0d, STALL_CYCLES %0d, CONFLICT_CYCLES %0d", what, results, stalls,
                     conflicts));
    endtask

    task final_checks(input string what);
      wait_idle(20);
      settle();
      check_status(what, 1'b1);
      check_counters(what);
    endtask

    // Write every slot once its references are back and read it through a
    // primitive. A slot still held by a lost credit keeps the beat waiting,
    // which sets STATUS.HELD_SLOT and stops the primitive.
    task check_slots_released(input string what);
      logic [31:0] saved_may;
      int          tag;
      note($sformatf("%s: every slot released", what));
      wait_idle(20);
      settle();
      saved_may = status_may;
      clear_status(ST_HELD_SLOT | ST_PRIM_WAIT, what);
      status_may = status_may & ~(ST_HELD_SLOT | ST_PRIM_WAIT);
      for (int s = 0; s < SLOTS; s++) begin
        check(slot_refs[s] == 0, $sformatf("%s: slot %0d holds %0d references in the model", what, s,
                                           slot_refs[s]));
        plan_beat(s, 0, random_beat());
        slot_writes[s]++;
      end
      wait_idle(20);
      settle();
      check_status(what, 1'b1);
      for (int s = 0; s < SLOTS; s += 3) begin
        tag = alloc_tag();
        plan_prim(tag, s, (s + 1) % SLOTS, (s + 2) % SLOTS, 8);
        plan_vert(tag, 1'b1);
      end
      wait_idle(20);
      status_may = saved_may;
    endtask

    // -------------------------------------------------------------------------
    // start of every run

    task start_bench();
      logic [31:0] id;
      note($sformatf("%s: reset both domains", test_name));
      for (int p = 0; p < MAX_PRIMS; p++) begin
        prim_first_cycle[p] = 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_writes[s] = 0;
        plan_slot_stamp[s] = 0;
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_uses[t] = 0;
        plan_tag_stamp[t] = 0;
      end
      clear_model();
      presetn_request = 1'b0;
      rst_request = 1'b0;
      repeat (6) @(pclk_edge);
      presetn_request = 1'b1;
      repeat (2) @(pclk_edge);
      @(clk_edge);
      rst_request = 1'b1;
      wait_core_ready();
      read_value(ADDR_ID, id, "ID");
      check(id == ID_VALUE, $sformatf("ID %h, expected %h", id, ID_VALUE));
      id_lanes = int'(id[7:0]);
      lanes = LANES;
      active_lanes = lanes;
      lanes_allowed = lanes;
      core_max_count = 32;
    endtask

    // -------------------------------------------------------------------------
    // workload: sustained wide lines

    task run_workload();
      int  lines;
      int  skip;
      real line_cycles;
      lines = 120;
      skip = 12;
      note("workload: sustained wide lines with parent writes and credits alongside");
      $display("FIGURE lanes %0d", id_lanes);
      ready_mode = READY_ALWAYS;
      set_gaps(0, 0, 0, 0, 0, 0);
      outside_percent = 40;
      for (int i = 0; i < lines; i++)
        plan_line(i);
      wait_idle(20);
      line_cycles = real'(prim_first_cycle[lines - skip] - prim_first_cycle[skip]) / real'(lines - 2 * skip);
      note($sformatf("workload: lines %0d to %0d took %0d cycles", skip, lines - skip,
                     prim_first_cycle[lines - skip] - prim_first_cycle[skip]));
      $display("FIGURE wide_line_cycles %0.2f", line_cycles);
      final_checks("workload");
    endtask

    // -------------------------------------------------------------------------
    // latency: first result after a VERT accepted by an idle block

    task latency_case(input int count, input int distance, input logic density, input int tag_choice,
                      output int latency);
      int     tag;
      int     slots [3];
      int     first_desc;
      longint prim_accept;
      longint vert_accept;
      int     result_latency;
      logic [31:0] u;
      logic [31:0] v;
      wait_idle(4);
      tag = (tag_choice < 0) ? alloc_tag() : tag_choice;
      slots[0] = alloc_slot('0);
      slots[1] = alloc_bank_slot((slots[0] + 1) % 4, '0);
      slots[2] = alloc_bank_slot((slots[0] + 2) % 4, '0);
      for (int i = 0; i < 3; i++)
        plan_write_slot(slots[i], count);
      wait_idle(24);
      first_desc = desc_accept_cycles.size();
      latencies.delete();
      probe_cycles.delete();
      probe_words.delete();
      make_weights(u, v);
      plan_prim_gap(tag, slots[0], slots[1], slots[2], count, 0);
      if (density) begin
        wait_idle(100);
        probe_active = 1'b1;
        plan_vert_gap(tag, u, v, 1'b1, 0);
      end else begin
        plan_vert_gap(tag, u, v, 1'b1, distance - 1);
      end
      wait_idle(4);
      probe_active = 1'b0;
      prim_accept = desc_accept_cycles[first_desc];
      vert_accept = desc_accept_cycles[first_desc + 1];
      result_latency = (latencies.size() > 0) ? latencies[0] : 999;
      latency = result_latency;
      if (density) begin
        note($sformatf("latency: formed primitive of %0d, first result %0d edges after the VERT", count,
                       result_latency));
        check_density(count, "formed primitive");
        check(result_latency == 10,
              $sformatf("formed primitive: first result %0d edges after the VERT, expected 10", result_latency));
      end else begin
        note($sformatf("latency: %0d components, VERT %0d cycles after its PRIM, first result %0d edges after it",
                       count, vert_accept - prim_accept, result_latency));
        check(vert_accept - prim_accept == longint'(distance),
              $sformatf("VERT accepted %0d cycles after its PRIM, planned %0d", vert_accept - prim_accept,
                        distance));
        if (distance == 1)
          check(result_latency == 11,
                $sformatf("tag %0d: first result %0d edges after a VERT one cycle behind its PRIM, expected 11",
                          tag, result_latency));
      end
    endtask

    task run_latency();
      int worst;
      int latency;
      int counts [2];
      counts[0] = 16;
      counts[1] = 32;
      note("latency: VERT 1 to 8 cycles after its PRIM at 16 and 32 components");
      ready_mode = READY_ALWAYS;
      set_gaps(0, 0, 0, 0, 0, 0);
      worst = 0;
      foreach (counts[i])
        for (int distance = 1; distance <= 8; distance++) begin
          latency_case(counts[i], distance, 1'b0, -1, latency);
          if (latency > worst)
            worst = latency;
        end
      latency_case(1, 1, 1'b0, -1, latency);
      if (latency > worst)
        worst = latency;
      latency_case(5, 3, 1'b0, -1, latency);
      if (latency > worst)
        worst = latency;

      // tags away from the delta unit's tag order
      latency_case(16, 1, 1'b0, (alloc_tag() + 13) % TAGS, latency);
      if (latency > worst)
        worst = latency;
      latency_case(3, 1, 1'b0, (alloc_tag() + 22) % TAGS, latency);
      if (latency > worst)
        worst = latency;

      latency_case(32, 0, 1'b1, -1, latency);
      if (latency > worst)
        worst = latency;
      latency_case(16, 0, 1'b1, -1, latency);
      if (latency > worst)
        worst = latency;
      $display("FIGURE first_result_latency %0d", worst);
      check(worst <= 12, $sformatf("first result %0d edges after the VERT, above 12", worst));
      final_checks("latency");

      // no parent write meets a read here, and res_ready stays high
      read_expect(ADDR_CONFLICT, 32'h0, '1, "latency: CONFLICT_CYCLES");
      read_expect(ADDR_STALL, 32'h0, '1, "latency: STALL_CYCLES");
    endtask

    // -------------------------------------------------------------------------
    // triangles: random primitives, every slot and tag reused

    task hazard_case(input logic formed, input int second_count);
      int tag_b;
      int tag_a;
      int b_slots [3];
      int a_slots [3];
      int n_slots [3];
      logic [63:0] used;
      wait_idle(4);
      used = '0;
      for (int i = 0; i < 3; i++) begin
        b_slots[i] = alloc_slot(used);
        used[b_slots[i]] = 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        a_slots[i] = alloc_slot(used);
        used[a_slots[i]] = 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        n_slots[i] = alloc_slot(used);
        used[n_slots[i]] = 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        plan_write_slot(b_slots[i], 32);
        plan_write_slot(a_slots[i], 4);
        plan_write_slot(n_slots[i], second_count);
      end
      wait_idle(4);
      tag_b = alloc_tag();
      plan_prim_gap(tag_b, b_slots[0], b_slots[1], b_slots[2], 32, 0);
      if (formed)
        wait_idle(60);
      tag_a = alloc_tag();
      plan_prim_gap(tag_a, a_slots[0], a_slots[1], a_slots[2], 4, 0);
      plan_vert_gap(tag_a, 32'h3E80_0000, 32'h3F00_0000, 1'b1, 0);
      plan_vert_gap(tag_b, 32'h3F00_0000, 32'h3E80_0000, 1'b0, 0);
      plan_vert_gap(tag_b, 32'hBF00_0000, 32'h3FC0_0000, 1'b0, 0);
      plan_prim_gap(tag_a, n_slots[0], n_slots[1], n_slots[2], second_count, 0);
      plan_vert_gap(tag_a, 32'h3E80_0000, 32'h3F00_0000, 1'b1, 0);
      plan_vert_gap(tag_b, 32'h3E00_0000, 32'h3E00_0000, 1'b1, 0);
      wait_idle(4);
    endtask

    task run_triangles();
      int least_slot;
      int least_tag;
      int rounds;
      note("triangles: random primitives on every slot and tag, u and v inside and outside");
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      set_gaps(25, 4, 20, 3, 30, 16);
      share_percent = 30;
      repeat_percent = 10;
      outside_percent = 50;
      rounds = 0;
      do begin
        plan_group(rand_range(1, 3), 32);
        wait_queue_below(24);
        least_slot = 1000;
        least_tag = 1000;
        for (int s = 0; s < SLOTS; s++)
          if (slot_writes[s] < least_slot)
            least_slot = slot_writes[s];
        for (int t = 0; t < TAGS; t++)
          if (tag_uses[t] < least_tag)
            least_tag = tag_uses[t];
        rounds++;
      end while ((least_slot < 3 || least_tag < 3) && rounds < 400);
      wait_idle(10);
      note($sformatf("triangles: %0d groups, each slot written %0d times or more, each tag used %0d times or more",
                     rounds, least_slot, least_tag));
      check(least_slot >= 3 && least_tag >= 3, "triangles: slot and tag reuse not reached");

      note("triangles: tag reuse behind VERTs of another primitive");
      ready_mode = READY_ALWAYS;
      hazard_case(1'b1, 4);
      hazard_case(1'b0, 4);
      hazard_case(1'b1, 12);
      hazard_case(1'b0, 32);
      final_checks("triangles");
    endtask

    // -------------------------------------------------------------------------
    // backpressure: result stalls during sustained traffic

    task run_backpressure();
      logic [31:0] data;
      logic [31:0] stalls;
      note("backpressure: res_ready low for 1 to 50 cycles, credits and parent writes alongside");
      ready_mode = READY_STRETCH;
      set_gaps(10, 2, 10, 2, 50, 30);
      share_percent = 20;
      repeat_percent = 10;
      for (int i = 0; i < 100; i++) begin
        if (i % 3 == 0)
          plan_line(i);
        else
          plan_group(rand_range(1, 3), 32);
        wait_queue_below(30);
      end
      wait_idle(10);

      note("backpressure: result port held for 300 cycles");
      ready_mode = READY_LOW;
      for (int i = 0; i < 6; i++)
        plan_line(i);
      ticks(300);
      settle();
      read_value(ADDR_STATUS, data, "long stall");
      check(!data[17], $sformatf("STATUS.IDLE set with results waiting (read %h)", data));
      ready_mode = READY_STRETCH;
      wait_idle(10);
      settle();
      read_value(ADDR_STALL, stalls, "long stall");
      check(stalls != 0, "STALL_CYCLES 0 after 300 cycles of held results");
      final_checks("backpressure");
      check_slots_released("backpressure");
      final_checks("backpressure");
    endtask

    // -------------------------------------------------------------------------
    // reset_core: rst_n alone in mid-traffic

    task run_reset_core();
      logic [31:0] data;
      logic        slverr;
      logic [255:0] beat;
      int          resets_before;
      note("reset_core: MODE and LIMITS set before the reset");
      set_mode(32'h0000_0011, "reset_core");
      set_limits(32'h0000_1804, "reset_core");
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      set_gaps(0, 0, 0, 0, 0, 0);
      for (int i = 0; i < 40; i++)
        if (i % 2 == 0)
          plan_line(i);
        else
          plan_group(2, 24);
      ticks(400);

      note("reset_core: rst_n asserted with every valid held high");
      resets_before = core_resets;
      @(clk_edge);
      rst_request = 1'b0;
      while (core_resets == resets_before)
        @(clk_edge);
      status_may = ST_ERRORS;
      repeat (10) @(pclk_edge);

      note("reset_core: register access during the core reset");
      read_expect(ADDR_ID, ID_VALUE, '1, "ID in core reset");
      apb_read(ADDR_MODE, data, slverr);
      check(slverr === 1'b1, "MODE read in core reset without apb_pslverr");
      apb_read(ADDR_LIMITS, data, slverr);
      check(slverr === 1'b1, "LIMITS read in core reset without apb_pslverr");
      apb_read(ADDR_STATUS, data, slverr);
      check(slverr === 1'b1, "STATUS read in core reset without apb_pslverr");
      apb_read(ADDR_RESULTS, data, slverr);
      check(slverr === 1'b1, "RESULTS read in core reset without apb_pslverr");
      apb_write(ADDR_MODE, 32'h0000_0011, slverr);
      check(slverr === 1'b1, "MODE write in core reset without apb_pslverr");
      apb_write(ADDR_LIMITS, 32'h0000_0101, slverr);
      check(slverr === 1'b1, "LIMITS write in core reset without apb_pslverr");
      apb_read(12'h100, data, slverr);
      check(slverr === 1'b1 && data == 32'h0, "unmapped read in core reset");
      repeat (6) @(pclk_edge);

      // Offer new work in the first cycle after the reset: a beat, a PRIM on it,
      // a credit for an idle slot (dropped) and the result port ready. The PRIM
      // names one slot three times, because desc_ready may rise with pw_ready.
      note("reset_core: transfers offered in the first cycle after the reset");
      plan_held_beat(5, 0);
      plan_slot_stamp[5] = ++plan_stamp;
      push_credit(9, 1, 0, 0);
      plan_prim_raw(3, 5, 5, 5, 8, 0, 0);
      plan_vert_gap(3, 32'h3F80_0000, 32'h3E80_0000, 1'b1, 0);
      ready_mode = READY_ALWAYS;
      @(clk_edge);
      rst_request = 1'b1;
      wait_core_ready();
      ticks(20);
      check(pw_done >= 1 && desc_done >= 1 && cr_done >= 1,
            "first transfers after the core reset did not complete");
      wait_idle(10);
      settle();
      check(status_must[3], "model missed the dropped credit");
      check_status("after core reset", 1'b1);
      clear_status(ST_ERRORS, "after core reset");
      status_may = ST_HELD_SLOT | ST_PRIM_WAIT;
      settle();
      check_status("after core reset", 1'b1);

      note("reset_core: MODE and LIMITS kept through the reset");
      read_expect(ADDR_MODE, 32'h0000_0011, '1, "MODE after core reset");
      read_expect(ADDR_LIMITS, 32'h0000_1804, '1, "LIMITS after core reset");
      check_counters("after core reset");
      ready_mode = READY_ALWAYS;
      density_case("one lane after the core reset");
      ready_mode = READY_RANDOM;
      for (int i = 0; i < 12; i++)
        plan_group(rand_range(1, 3), 24);
      wait_idle(10);
      note("reset_core: MAX_COUNT of 24 still in force");
      begin
        int tag;
        int s0;
        int s1;
        int s2;
        tag = alloc_tag();
        pick_parents(32, s0, s1, s2);
        wait_idle(4);
        push_desc(make_prim(tag, s0, s1, s2, 25), plan_pw, 0);
        push_desc(make_vert(tag, 1'b1, 32'h3F80_0000, 32'h0), 0, 0);
        plan_prim(tag, s0, s1, s2, 24);
        plan_vert(tag, 1'b1);
      end
      final_checks("after core reset");
      check(status_must[2] && status_must[1], "model missed the dropped PRIM");
      clear_status(ST_ERRORS, "after core reset");
      check_status("after core reset", 1'b1);
      check_slots_released("reset_core");
      final_checks("reset_core");
    endtask

    // -------------------------------------------------------------------------
    // reset_apb: presetn alone in mid-traffic

    task run_reset_apb();
      apb_request_t request;
      apb_result_t  result;
      int           most_words;
      note("reset_apb: MODE, LIMITS and an error set before the reset");
      set_mode(32'h0000_0011, "reset_apb");
      set_limits(32'h0000_1810, "reset_apb");
      push_desc({2'b00, 126'(noise128())}, 0, 0);
      wait_idle(4);
      settle();
      check_status("reset_apb", 1'b1);

      ready_mode = READY_RANDOM;
      ready_percent = 90;
      set_gaps(10, 3, 10, 3, 20, 10);
      share_percent = 20;
      for (int i = 0; i < 30; i++)
        plan_group(rand_range(1, 3), 24);
      ticks(300);

      // The access starts with the reset, so that its second access cycle falls
      // on the third edge, where apb_pready must already be low.
      note("reset_apb: presetn asserted as an access starts");
      request.write = 1'b0;
      request.addr = ADDR_RESULTS;
      request.wdata = '0;
      request.relaxed = 1'b1;
      apb_start_in_reset = 1'b1;
      apb_requests.push_back(request);
      // the reset values may reach the core at any time from here on
      lanes_allowed = lanes;
      presetn_request = 1'b0;
      while (apb_results.size() == 0)
        @(pclk_edge);
      result = apb_results.pop_front();
      check(!result.completed, "APB access completed in the APB reset");
      apb_start_in_reset = 1'b0;
      repeat (12) @(pclk_edge);
      check(rst_level && busy(), "core traffic stopped during the APB reset");

      // the first access goes out in the cycle presetn rises
      note("reset_apb: access in the first cycle after the reset");
      request.addr = ADDR_MODE;
      request.relaxed = 1'b1;
      apb_requests.push_back(request);
      presetn_request = 1'b1;
      while (apb_results.size() == 0)
        @(pclk_edge);
      result = apb_results.pop_front();
      check(result.completed && !result.slverr && result.rdata == MODE_RESET,
            $sformatf("first access after the APB reset: completed %b pslverr %b MODE %h", result.completed,
                      result.slverr, result.rdata));
      lanes_allowed = lanes;
      read_expect(ADDR_LIMITS, LIMITS_RESET, '1, "LIMITS after APB reset");
      read_expect(ADDR_ID, ID_VALUE, '1, "ID after APB reset");
      read_expect(ADDR_STATUS, 32'h0, ~(ST_IDLE | ST_HELD_SLOT | ST_PRIM_WAIT), "STATUS after APB reset");
      status_must = '0;
      settle();
      active_lanes = lanes;
      core_max_count = 32;

      note("reset_apb: core takes the reset values");
      wait_idle(10);
      ready_mode = READY_ALWAYS;
      probe_words.delete();
      probe_cycles.delete();
      probe_active = 1'b1;
      for (int i = 0; i < 8; i++)
        plan_line(i);
      wait_idle(4);
      probe_active = 1'b0;
      most_words = 0;
      foreach (probe_words[i])
        if (probe_words[i] > most_words)
          most_words = probe_words[i];
      check(most_words == lanes, $sformatf("beats of at most %0d words after the APB reset", most_words));
      for (int i = 0; i < 6; i++)
        plan_group(1, 32);
      final_checks("reset_apb");
    endtask

    // -------------------------------------------------------------------------
    // limits: OPEN_PRIMS, ACTIVE_LANES, ENABLE and MAX_COUNT

    task ahead_case(input int prims);
      int tags [12];
      int s0;
      int s1;
      int s2;
      int count;
      for (int i = 0; i < prims; i++) begin
        tags[i] = alloc_tag();
        count = rand_range(8, 32);
        pick_parents(count, s0, s1, s2);
        plan_prim(tags[i], s0, s1, s2, count);
      end
      for (int i = 0; i < prims; i++) begin
        plan_vert(tags[i], 1'b0);
        plan_vert(tags[i], 1'b1);
      end
    endtask

    task density_case(input string what);
      int latency;
      latency_case(16, 0, 1'b1, -1, latency);
      check(latency <= 12, $sformatf("%s: first result %0d edges after the VERT", what, latency));
    endtask

    task run_limits();
      logic [31:0] data;
      int          done_before;
      note("limits: OPEN_PRIMS 1 with PRIMs well ahead of their VERTs");
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      set_gaps(10, 2, 10, 2, 20, 10);
      share_percent = 20;
      set_limits(32'h0000_2001, "limits");
      ahead_case(6);
      ahead_case(3);
      wait_idle(10);
      note("limits: OPEN_PRIMS 2");
      set_limits(32'h0000_2002, "limits");
      ahead_case(8);
      wait_idle(10);

      note("limits: OPEN_PRIMS changed in mid-traffic");
      for (int i = 0; i < 4; i++)
        ahead_case(5);
      ticks(60);
      write_expect(ADDR_LIMITS, 32'h0000_2003, "limits");
      ticks(80);
      write_expect(ADDR_LIMITS, 32'h0000_2001, "limits");
      ticks(80);
      write_expect(ADDR_LIMITS, 32'h0000_2020, "limits");
      wait_idle(10);

      note("limits: ACTIVE_LANES 1, 2, 0 and 3");
      ready_mode = READY_ALWAYS;
      set_mode(32'h0000_0011, "limits");
      density_case("one lane");
      for (int i = 0; i < 4; i++)
        plan_group(2, 32);
      wait_idle(4);
      set_mode(32'h0000_0021, "limits");
      density_case("two lanes");
      for (int i = 0; i < 4; i++)
        plan_group(2, 32);
      ticks(50);
      set_mode(32'h0000_0011, "limits");
      wait_idle(4);
      set_mode(32'h0000_0001, "limits");
      read_expect(ADDR_MODE, 32'h0000_0001, '1, "MODE with ACTIVE_LANES 0");
      density_case("ACTIVE_LANES 0");
      set_mode(32'h0000_0011, "limits");
      set_mode(32'h0000_0031, "limits");
      read_expect(ADDR_MODE, 32'h0000_0031, '1, "MODE with ACTIVE_LANES 3");
      density_case("ACTIVE_LANES 3");

      note("limits: MODE.ENABLE 0 stops descriptor acceptance");
      ready_mode = READY_RANDOM;
      for (int i = 0; i < 10; i++)
        plan_group(2, 32);
      ticks(40);
      set_mode(32'h0000_0030, "limits");
      read_expect(ADDR_MODE, 32'h0000_0030, '1, "MODE with ENABLE 0");
      done_before = desc_done;
      ticks(200);
      check(desc_done == done_before, "descriptors accepted while MODE.ENABLE is 0");
      set_mode(32'h0000_0031, "limits");
      wait_idle(10);

      note("limits: MAX_COUNT lowered to 12 and to 1");
      set_limits(32'h0000_0C20, "limits");
      max_count_case(12);
      max_count_case(13);
      max_count_case(1);
      wait_idle(4);
      set_limits(32'h0000_0120, "limits");
      max_count_case(1);
      max_count_case(2);
      wait_idle(4);
      set_limits(32'h0000_0000, "limits");
      read_expect(ADDR_LIMITS, 32'h0000_0101, '1, "LIMITS written 0");
      max_count_case(2);
      max_count_case(1);
      wait_idle(4);
      set_limits(32'h0000_3F3F, "limits");
      read_expect(ADDR_LIMITS, LIMITS_RESET, '1, "LIMITS written 3F3F");
      max_count_case(32);
      wait_idle(10);
      settle();
      check(status_must == (ST_COUNT | ST_VERT_TAG), "limits: model expected COUNT and VERT_TAG");
      check_status("limits", 1'b1);
      clear_status(ST_ERRORS, "limits");
      check_status("limits", 1'b1);
      final_checks("limits");
    endtask

    // a PRIM of the given count with one VERT, after the queue is empty
    task max_count_case(input int count);
      int tag;
      int s0;
      int s1;
      int s2;
      wait_idle(4);
      tag = alloc_tag();
      pick_parents(count, s0, s1, s2);
      if (count > core_max_count) begin
        push_desc(make_prim(tag, s0, s1, s2, count), plan_pw, 0);
        push_desc(make_vert(tag, 1'b1, 32'h3F80_0000, 32'h3F80_0000), 0, 0);
      end else begin
        plan_prim(tag, s0, s1, s2, count);
        plan_vert(tag, 1'b1);
      end
      wait_idle(4);
    endtask

    // -------------------------------------------------------------------------
    // errors: dropped descriptors and credits, held slots and the reference limit

    task expect_status(input string what);
      wait_idle(10);
      settle();
      check_status(what, 1'b1);
    endtask

    // one primitive left open for its slots' references: results taken, credits withheld
    task hold_slots(input int count, output int s0, output int s1, output int s2);
      int tag;
      withhold_credits = 1'b1;
      tag = alloc_tag();
      pick_parents(count, s0, s1, s2);
      plan_prim(tag, s0, s1, s2, count);
      plan_vert(tag, 1'b1);
      withhold_credits = 1'b0;
      wait_idle(10);
    endtask

    task run_errors();
      int tag;
      int done_before;
      int s0;
      int s1;
      int s2;
      int held;
      int fresh [4];
      logic [63:0] used;
      logic [31:0] data;
      note("errors: descriptor kinds 00 and 11");
      ready_mode = READY_ALWAYS;
      set_gaps(0, 0, 0, 0, 0, 0);
      status_may = '0;
      push_desc({2'b00, 126'(noise128())}, 0, 0);
      push_desc({2'b11, 126'(noise128())}, 0, 1);
      push_desc({2'b00, 120'h0, 1'b1, 5'd4}, 0, 0);
      expect_status("kinds 00 and 11");
      write_expect(ADDR_STATUS, 32'h0, "errors");
      write_expect(ADDR_STATUS, ST_VERT_TAG | ST_IDLE | ST_CORE_RESET, "errors");
      settle();
      check_status("W1C of other bits", 1'b1);
      clear_status(ST_BAD_DESC, "errors");
      settle();
      check_status("BAD_DESC cleared", 1'b1);

      note("errors: VERT for a tag that is not open");
      tag = alloc_tag();
      push_desc(make_vert(tag, 1'b0, 32'h3F80_0000, 32'h0), 0, 0);
      pick_parents(8, s0, s1, s2);
      plan_prim(tag, s0, s1, s2, 8);
      plan_vert(tag, 1'b1);
      push_desc(make_vert(tag, 1'b1, 32'h3F80_0000, 32'h0), 0, 0);
      expect_status("VERT for a closed tag");
      clear_status(ST_VERT_TAG, "errors");

      note("errors: PRIM above MAX_COUNT adds no references");
      set_limits(32'h0000_1420, "errors");
      wait_idle(4);
      used = '0;
      for (int i = 0; i < 3; i++) begin
        fresh[i] = alloc_slot(used);
        used[fresh[i]] = 1'b1;
        plan_write_slot(fresh[i], 32);
      end
      wait_idle(4);
      tag = alloc_tag();
      push_desc(make_prim(tag, fresh[0], fresh[1], fresh[2], 21), plan_pw, 0);
      push_desc(make_vert(tag, 1'b1, 32'h3F80_0000, 32'h0), 0, 0);
      wait_idle(30);
      for (int i = 0; i < 3; i++)
        plan_write_slot(fresh[i], 20);
      tag = alloc_tag();
      plan_prim(tag, fresh[0], fresh[1], fresh[2], 20);
      plan_vert(tag, 1'b1);
      expect_status("PRIM above MAX_COUNT");
      clear_status(ST_COUNT | ST_VERT_TAG, "errors");
      set_limits(32'h0000_2020, "errors");

      note("errors: credits of 0 references and below zero");
      hold_slots(8, s0, s1, s2);
      held = s0;
      push_credit(held, 0, 0, 0);
      push_credit(SLOTS - 1 - held, 0, 0, 4);
      expect_status("credit of 0 references");
      clear_status(ST_CREDIT, "errors");
      // a credit of more than the slot holds leaves its count alone
      for (int i = 0; i < withheld.size(); i++)
        if (int'(withheld[i][5:0]) == held)
          push_credit(held, int'(withheld[i][7:6]) + 1, 0, 0);
      expect_status("credit below zero");
      clear_status(ST_CREDIT, "errors");
      plan_held_beat(held, 0);
      ticks(20);
      settle();
      check(status_must[4], "model missed the held beat");
      check_status("beat for a slot still held", 1'b0);
      release_withheld(3);
      wait_idle(10);
      tag = alloc_tag();
      plan_prim(tag, held, held, s1, 8);
      plan_vert(tag, 1'b1);
      expect_status("slot released");
      clear_status(ST_HELD_SLOT, "errors");

      note("errors: beat for a held slot followed by back-to-back beats");
      hold_slots(8, s0, s1, s2);
      held = s0;
      used = (64'd1 << s0) | (64'd1 << s1) | (64'd1 << s2);
      for (int i = 0; i < 4; i++) begin
        fresh[i] = alloc_slot(used);
        used[fresh[i]] = 1'b1;
      end
      plan_held_beat(held, 0);
      for (int i = 0; i < 4; i++) begin
        plan_beat(fresh[i], 0, random_beat());
        plan_beat(fresh[i], 1, random_beat());
        slot_writes[fresh[i]]++;
        plan_slot_stamp[fresh[i]] = ++plan_stamp;
      end
      ticks(60);
      release_withheld(3);
      wait_idle(60);
      status_may = '0;
      tag = alloc_tag();
      plan_prim(tag, fresh[0], fresh[1], fresh[2], 16);
      plan_vert(tag, 1'b1);
      tag = alloc_tag();
      plan_prim(tag, fresh[3], fresh[0], fresh[1], 16);
      plan_vert(tag, 1'b1);
      tag = alloc_tag();
      plan_prim(tag, held, fresh[3], fresh[2], 8);
      plan_vert(tag, 1'b1);
      expect_status("held beat and back-to-back beats");
      clear_status(ST_HELD_SLOT, "errors");

      // the PRIM and its VERT wait for the credit, so its words join the plan after it
      note("errors: PRIM naming a slot with a waiting beat");
      hold_slots(8, s0, s1, s2);
      held = s0;
      plan_held_beat(held, 0);
      ticks(10);
      tag = alloc_tag();
      push_desc(make_prim(tag, held, held, held, 8), plan_pw, 0);
      push_desc(make_vert(tag, 1'b1, 32'h3F80_0000, 32'h3F80_0000), 0, 0);
      done_before = words_done;
      ticks(80);
      settle();
      check(status_must[5], "model missed the waiting PRIM");
      check_status("PRIM waiting for a beat", 1'b0);
      check(expected.size() == 0 && words_done == done_before, "results of the waiting PRIM came early");
      release_withheld(3);
      wait_idle(10);
      check(words_done == done_before + 8, "PRIM waiting for a beat did not resume");
      plan_words += 8;
      push_credit(held, 3, plan_words, 0);
      plan_free_after[held] = plan_cr;
      expect_status("PRIM after its beat");
      clear_status(ST_HELD_SLOT | ST_PRIM_WAIT, "errors");

      note("errors: 255 references on one slot with credits held back");
      fan_case();
      expect_status("reference limit");

      note("errors: traffic after the errors");
      status_may = ST_HELD_SLOT | ST_PRIM_WAIT;
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      set_gaps(20, 3, 20, 3, 30, 10);
      for (int i = 0; i < 12; i++)
        plan_group(rand_range(1, 3), 32);
      final_checks("errors");
      check_slots_released("errors");
      final_checks("errors");
    endtask

    // 85 PRIMs naming slot F three times reach 255 references; the next waits
    task fan_case();
      int fan;
      int other;
      int tag;
      int words_before;
      wait_idle(4);
      fan = alloc_slot('0);
      other = alloc_slot(64'd1 << fan);
      plan_write_slot(fan, 8);
      plan_write_slot(other, 8);
      withhold_credits = 1'b1;
      for (int i = 0; i < 84; i++) begin
        tag = alloc_tag();
        plan_prim(tag, fan, fan, fan, 1);
        plan_vert(tag, 1'b1);
      end
      tag = alloc_tag();
      plan_prim(tag, fan, fan, other, 2);
      plan_vert(tag, 1'b1);
      tag = alloc_tag();
      plan_prim(tag, fan, other, other, 2);
      plan_vert(tag, 1'b1);
      wait_idle(10);
      check(slot_refs[fan] == MAX_REFS, $sformatf("model holds %0d references on the fan slot",
                                                  slot_refs[fan]));

      // one more reference waits for a credit
      words_before = words_done;
      tag = alloc_tag();
      plan_prim(tag, fan, other, other, 3);
      plan_vert(tag, 1'b1);
      withhold_credits = 1'b0;
      ticks(120);
      check(words_done == words_before && expected.size() == 0, "PRIM above 255 references did not wait");
      push_credit(fan, 1, 0, 0);
      wait_idle(10);
      check(words_done == words_before + 3, "PRIM waiting on 255 references did not resume");

      // return the rest
      for (int i = 0; i < 85; i++)
        push_credit(fan, 3, 0, 1);
      push_credit(other, 2, 0, 0);
      push_credit(other, 2, 0, 0);
      push_credit(other, 1, 0, 0);
      plan_refs[fan] = 0;
      plan_refs[other] = 0;
      plan_free_after[fan] = plan_cr;
      plan_free_after[other] = plan_cr;
      withheld.delete();
      wait_idle(10);
      check(slot_refs[fan] == 0 && slot_refs[other] == 0, "fan slots not released in the model");
    endtask

    // -------------------------------------------------------------------------
    // fp: reference self-check and special values through the block

    logic [191:0] lane_vectors [4096];
    logic [95:0]  delta_vectors [2048];

    // a parent whose difference from a0 is d, where one exists
    function logic [31:0] parent_for(input logic [31:0] a0, input logic [31:0] d);
      return delta_sub(d, {~a0[31], a0[30:0]});
    endfunction

    // eight components on fresh slots and one VERT for each weight pair
    task plan_fixed(input logic [255:0] a0, input logic [255:0] a1, input logic [255:0] a2,
                    input logic [255:0] u, input logic [255:0] v, input int verts);
      int slots [3];
      int tag;
      logic [63:0] used;
      used = '0;
      for (int i = 0; i < 3; i++) begin
        slots[i] = alloc_slot(used);
        used[slots[i]] = 1'b1;
      end
      plan_beat(slots[0], 0, a0);
      plan_beat(slots[1], 0, a1);
      plan_beat(slots[2], 0, a2);
      for (int i = 0; i < 3; i++) begin
        slot_writes[slots[i]]++;
        plan_slot_stamp[slots[i]] = ++plan_stamp;
      end
      tag = alloc_tag();
      plan_prim(tag, slots[0], slots[1], slots[2], 8);
      for (int k = 0; k < verts; k++)
        plan_vert_gap(tag, u[32 * k +: 32], v[32 * k +: 32], k == verts - 1,
                      pick_gap(desc_gap_percent, desc_gap_max));
    endtask

    // Give every special value of u and of v to two vertices in a row of a
    // primitive with an odd count, so that one of them starts in a beat that
    // ends the vertex before it.
    task plan_boundary(input int count);
      logic [31:0] specials [12];
      logic [31:0] u;
      logic [31:0] v;
      logic [31:0] weight;
      int          slots [3];
      int          tag;
      logic [63:0] used;
      specials = '{32'h7FC0_0000, 32'hFFC0_0001, 32'h7F80_0001, 32'h7FFF_FFFF, 32'h7F80_0000,
                   32'hFF80_0000, 32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF,
                   32'h7F7F_FFFF, 32'h0080_0000};
      used = '0;
      for (int i = 0; i < 3; i++) begin
        slots[i] = alloc_slot(used);
        used[slots[i]] = 1'b1;
        plan_write_slot(slots[i], count);
      end
      tag = alloc_tag();
      plan_prim(tag, slots[0], slots[1], slots[2], count);
      for (int k = 0; k < 2 * $size(specials); k++) begin
        make_weights(u, v);
        weight = specials[k / 2];
        for (int copy = 0; copy < 2; copy++) begin
          if (k % 2 == 0)
            u = weight;
          else
            v = weight;
          plan_vert_gap(tag, u, v, k == 2 * $size(specials) - 1 && copy == 1, 0);
        end
      end
    endtask

    known_case_t known_cases [12];

    function void fill_known_cases();
      // R14: products cancel exactly, leaving a0
      known_cases[0] = {32'h3F80_0000, 32'h7180_0000, 32'h7180_0000, 32'h3F00_0000, 32'hBF00_0000,
                        32'h3F80_0000};
      // R5: products three binades apart, correctly rounded
      known_cases[1] = {32'h0000_0000, 32'h3F80_0000, 32'h3E00_0003, 32'h3F80_0000, 32'h3FC0_0000,
                        32'h3F98_0001};
      // tie to even, down and up
      known_cases[2] = {32'h0000_0000, 32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000, 32'h3F80_0000,
                        32'h3F80_0000};
      known_cases[3] = {32'h0000_0000, 32'h3F80_0000, 32'h3440_0000, 32'h3F80_0000, 32'h3F80_0000,
                        32'h3F80_0002};
      // overflow to infinity
      known_cases[4] = {32'h0000_0000, 32'h7F00_0000, 32'h0000_0000, 32'h4080_0000, 32'h3F80_0000,
                        32'h7F80_0000};
      // output flush
      known_cases[5] = {32'h0000_0000, 32'h1C80_0000, 32'h0000_0000, 32'h2180_0000, 32'h3F80_0000,
                        32'h0000_0000};
      // infinity times zero
      known_cases[6] = {32'h0000_0000, 32'h7F80_0000, 32'h3F80_0000, 32'h0000_0000, 32'h3F80_0000,
                        32'h7FC0_0000};
      // NaN parent
      known_cases[7] = {32'h0000_0000, 32'h7FA0_0001, 32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000,
                        32'h7FC0_0000};
      // opposite infinite terms
      known_cases[8] = {32'h0000_0000, 32'h7F80_0000, 32'h7F80_0000, 32'h3F80_0000, 32'hBF80_0000,
                        32'h7FC0_0000};
      // denormal parents are zeros
      known_cases[9] = {32'h3F80_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h3F00_0000, 32'h3F00_0000,
                        32'h0000_0000};
      // exact cancellation of nonzero terms gives +0
      known_cases[10] = {32'h0000_0000, 32'h3F80_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h3F80_0000,
                         32'h0000_0000};
      // infinite a0 with finite products
      known_cases[11] = {32'hFF80_0000, 32'h3F80_0000, 32'h4000_0000, 32'h3F80_0000, 32'h3F80_0000,
                         32'h7FC0_0000};
    endfunction

    task run_fp();
      int lane_count;
      int delta_count;
      int bad;
      int exact;
      logic [31:0] r;
      logic [31:0] d1;
      logic [31:0] d2;
      logic [255:0] a0_beat;
      logic [255:0] a1_beat;
      logic [255:0] a2_beat;
      logic [255:0] u_list;
      logic [255:0] v_list;

      note("fp: reference against tests/cases");
      for (int i = 0; i < 4096; i++)
        lane_vectors[i] = '1;
      for (int i = 0; i < 2048; i++)
        delta_vectors[i] = '1;
      $readmemh("tests/cases/lane_vectors.hex", lane_vectors);
      $readmemh("tests/cases/delta_vectors.hex", delta_vectors);
      lane_count = 0;
      bad = 0;
      while (lane_count < 4096 && lane_vectors[lane_count] !== '1) begin
        logic [191:0] t;
        t = lane_vectors[lane_count];
        r = lane(t[191:160], t[159:128], t[127:96], t[95:64], t[63:32]);
        if (r !== t[31:0]) begin
          bad++;
          fail($sformatf("reference lane vector %0d: %h gives %h", lane_count, t, r));
        end else begin
          pass_check();
        end
        lane_count++;
      end
      note($sformatf("fp: %0d lane vectors, %0d differ from the reference", lane_count, bad));
      check(lane_count >= 1000, $sformatf("only %0d lane vectors read", lane_count));
      delta_count = 0;
      bad = 0;
      while (delta_count < 2048 && delta_vectors[delta_count] !== '1) begin
        logic [95:0] t;
        t = delta_vectors[delta_count];
        r = delta_sub(t[95:64], t[63:32]);
        if (r !== t[31:0]) begin
          bad++;
          fail($sformatf("reference delta vector %0d: %h gives %h", delta_count, t, r));
        end else begin
          pass_check();
        end
        delta_count++;
      end
      note($sformatf("fp: %0d delta vectors, %0d differ from the reference", delta_count, bad));
      check(delta_count >= 500, $sformatf("only %0d delta vectors read", delta_count));

      fill_known_cases();
      foreach (known_cases[i]) begin
        d1 = delta_sub(known_cases[i].a1, known_cases[i].a0);
        d2 = delta_sub(known_cases[i].a2, known_cases[i].a0);
        r = lane(known_cases[i].a0, known_cases[i].u, d1, known_cases[i].v, d2);
        check(r === known_cases[i].result, $sformatf("reference case %0d gives %h, expected %h", i, r,
                                                     known_cases[i].result));
      end

      ready_mode = READY_RANDOM;
      ready_percent = 90;
      set_gaps(5, 2, 0, 0, 10, 4);

      note("fp: review and corner cases through the block");
      for (int k = 0; k < 8; k++) begin
        a0_beat[32 * k +: 32] = known_cases[k].a0;
        a1_beat[32 * k +: 32] = known_cases[k].a1;
        a2_beat[32 * k +: 32] = known_cases[k].a2;
        u_list[32 * k +: 32] = known_cases[k].u;
        v_list[32 * k +: 32] = known_cases[k].v;
      end
      plan_fixed(a0_beat, a1_beat, a2_beat, u_list, v_list, 8);
      for (int k = 0; k < 8; k++) begin
        int c;
        c = (k < 4) ? 8 + k : k - 4;
        a0_beat[32 * k +: 32] = known_cases[c].a0;
        a1_beat[32 * k +: 32] = known_cases[c].a1;
        a2_beat[32 * k +: 32] = known_cases[c].a2;
        u_list[32 * k +: 32] = known_cases[c].u;
        v_list[32 * k +: 32] = known_cases[c].v;
      end
      plan_fixed(a0_beat, a1_beat, a2_beat, u_list, v_list, 8);
      wait_idle(4);

      note("fp: special u and v on vertices that share a beat");
      shared_beats = 0;
      for (int count = 1; count <= 9; count += 2)
        plan_boundary(count);
      wait_idle(4);
      note($sformatf("fp: %0d beats start a vertex above word 0", shared_beats));
      check(shared_beats >= 60, $sformatf("only %0d beats start a vertex above word 0", shared_beats));

      note("fp: lane vectors through the block");
      exact = 0;
      for (int i = 0; i + 8 <= lane_count && i < 640; i += 8) begin
        for (int k = 0; k < 8; k++) begin
          logic [191:0] t;
          t = lane_vectors[i + k];
          a0_beat[32 * k +: 32] = t[191:160];
          a1_beat[32 * k +: 32] = parent_for(t[191:160], t[127:96]);
          a2_beat[32 * k +: 32] = parent_for(t[191:160], t[63:32]);
          u_list[32 * k +: 32] = t[159:128];
          v_list[32 * k +: 32] = t[95:64];
          if (delta_sub(a1_beat[32 * k +: 32], t[191:160]) == t[127:96] &&
              delta_sub(a2_beat[32 * k +: 32], t[191:160]) == t[63:32])
            exact++;
        end
        plan_fixed(a0_beat, a1_beat, a2_beat, u_list, v_list, 8);
        wait_queue_below(20);
      end
      wait_idle(4);
      note($sformatf("fp: %0d lane vectors reach the lane with their own d1 and d2", exact));

      note("fp: delta vectors through the block");
      for (int i = 0; i + 8 <= delta_count; i += 8) begin
        for (int k = 0; k < 8; k++) begin
          logic [95:0] t;
          t = delta_vectors[i + k];
          a0_beat[32 * k +: 32] = t[63:32];
          a1_beat[32 * k +: 32] = t[95:64];
          a2_beat[32 * k +: 32] = t[95:64] ^ 32'h0000_0001;
        end
        u_list = '0;
        v_list = '0;
        u_list[31:0] = 32'h3F80_0000;
        v_list[31:0] = 32'h0000_0000;
        u_list[63:32] = 32'h4B80_0000;
        v_list[63:32] = 32'hCB80_0000;
        plan_fixed(a0_beat, a1_beat, a2_beat, u_list, v_list, 2);
        wait_queue_below(20);
      end
      final_checks("fp");
    endtask

    // -------------------------------------------------------------------------
    // apb: registers, clamping, errors and counters

    task run_apb();
      logic [31:0] data;
      logic [31:0] first;
      logic        slverr;
      logic [11:0] unmapped [9];
      note("apb: reset values");
      read_expect(ADDR_ID, ID_VALUE, '1, "ID");
      read_expect(ADDR_MODE, MODE_RESET, '1, "MODE reset value");
      read_expect(ADDR_LIMITS, LIMITS_RESET, '1, "LIMITS reset value");
      read_expect(ADDR_STATUS, 32'h0, ~ST_IDLE, "STATUS reset value");
      read_expect(ADDR_RESULTS, 32'h0, '1, "RESULTS reset value");
      read_expect(ADDR_STALL, 32'h0, '1, "STALL_CYCLES reset value");
      read_expect(ADDR_CONFLICT, 32'h0, '1, "CONFLICT_CYCLES reset value");
      settle();
      check_status("idle after reset", 1'b1);

      note("apb: MODE read and write");
      write_expect(ADDR_MODE, 32'h0000_0020, "MODE");
      read_expect(ADDR_MODE, 32'h0000_0020, '1, "MODE");
      write_expect(ADDR_MODE, 32'h0000_0011, "MODE");
      read_expect(ADDR_MODE, 32'h0000_0011, '1, "MODE");
      write_expect(ADDR_MODE, 32'h0000_0000, "MODE");
      read_expect(ADDR_MODE, 32'h0000_0000, '1, "MODE");
      write_expect(ADDR_MODE, 32'hFFFF_FFFF, "MODE");
      read_expect(ADDR_MODE, 32'h0000_0031, '1, "MODE with reserved bits written");
      write_expect(ADDR_MODE, MODE_RESET, "MODE");
      read_expect(ADDR_MODE, MODE_RESET, '1, "MODE");

      note("apb: LIMITS clamping");
      write_expect(ADDR_LIMITS, 32'h0000_0000, "LIMITS");
      read_expect(ADDR_LIMITS, 32'h0000_0101, '1, "LIMITS written 0");
      write_expect(ADDR_LIMITS, 32'h0000_2121, "LIMITS");
      read_expect(ADDR_LIMITS, 32'h0000_2020, '1, "LIMITS written 33");
      write_expect(ADDR_LIMITS, 32'h0000_0A05, "LIMITS");
      read_expect(ADDR_LIMITS, 32'h0000_0A05, '1, "LIMITS");
      write_expect(ADDR_LIMITS, 32'h0000_1F3E, "LIMITS");
      read_expect(ADDR_LIMITS, 32'h0000_1F20, '1, "LIMITS written 62");
      write_expect(ADDR_LIMITS, 32'h0000_3F01, "LIMITS");
      read_expect(ADDR_LIMITS, 32'h0000_2001, '1, "LIMITS written 63");
      write_expect(ADDR_LIMITS, 32'hFFFF_FFFF, "LIMITS");
      read_expect(ADDR_LIMITS, 32'h0000_2020, '1, "LIMITS written all ones");
      write_expect(ADDR_LIMITS, 32'h0000_2020, "LIMITS");
      settle();

      note("apb: read-only registers");
      write_expect(ADDR_ID, 32'h0000_0000, "ID write");
      read_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
      write_expect(ADDR_RESULTS, 32'h1234_5678, "RESULTS write");
      write_expect(ADDR_STALL, 32'h1234_5678, "STALL_CYCLES write");
      write_expect(ADDR_CONFLICT, 32'h1234_5678, "CONFLICT_CYCLES write");
      settle();
      read_expect(ADDR_RESULTS, 32'h0, '1, "RESULTS after a write");

      note("apb: unmapped and unaligned addresses");
      unmapped[0] = 12'h01C;
      unmapped[1] = 12'h020;
      unmapped[2] = 12'h040;
      unmapped[3] = 12'h100;
      unmapped[4] = 12'h800;
      unmapped[5] = 12'hFFC;
      unmapped[6] = 12'h001;
      unmapped[7] = 12'h006;
      unmapped[8] = 12'h00B;
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], data, slverr);
        check(slverr === 1'b1 && data == 32'h0, $sformatf("unmapped read of %h: data %h pslverr %b",
                                                          unmapped[i], data,
                                                          slverr));
        apb_write(unmapped[i], 32'hFFFF_FFFF, slverr);
        check(slverr === 1'b1, $sformatf("unmapped write of %h without apb_pslverr", unmapped[i]));
      end
      read_expect(ADDR_MODE, MODE_RESET, '1, "MODE after unmapped writes");
      read_expect(ADDR_LIMITS, LIMITS_RESET, '1, "LIMITS after unmapped writes");

      note("apb: STATUS write-one-to-clear");
      status_may = '0;
      ready_mode = READY_ALWAYS;
      push_desc({2'b11, 126'(noise128())}, 0, 0);
      push_desc(make_vert(7, 1'b1, 32'h0, 32'h0), 0, 0);
      push_credit(11, 0, 0, 0);
      set_limits(32'h0000_0820, "apb");
      max_count_case(9);
      set_limits(32'h0000_2020, "apb");
      expect_status("four errors");
      check(status_must == (ST_BAD_DESC | ST_VERT_TAG | ST_COUNT | ST_CREDIT),
            "apb: model expected four errors");
      clear_status(ST_VERT_TAG | ST_CREDIT, "apb");
      settle();
      check_status("two cleared", 1'b1);
      clear_status(ST_BAD_DESC | ST_COUNT | ST_HELD_SLOT | ST_PRIM_WAIT, "apb");
      settle();
      check_status("all cleared", 1'b1);
      status_may = ST_HELD_SLOT | ST_PRIM_WAIT;

      note("apb: counters after a burst");
      ready_mode = READY_STRETCH;
      set_gaps(10, 2, 10, 2, 20, 10);
      share_percent = 20;
      for (int i = 0; i < 16; i++)
        if (i % 2 == 0)
          plan_line(i);
        else
          plan_group(2, 32);
      ticks(100);
      ready_mode = READY_LOW;
      ticks(200);
      ready_mode = READY_STRETCH;
      wait_idle(10);
      settle();
      check_counters("apb");
      read_value(ADDR_STALL, first, "apb");
      check(first != 0, "STALL_CYCLES 0 after 200 cycles of held results");
      ticks(50);
      read_expect(ADDR_STALL, first, '1, "STALL_CYCLES steady with the block idle");
      read_expect(ADDR_RESULTS, 32'(words_since_reset), '1, "RESULTS steady with the block idle");
      final_checks("apb");
    endtask

    // -------------------------------------------------------------------------
    // random mix of legal traffic

    task run_random(input int rounds);
      logic [31:0] data;
      note("random: mixed traffic with register changes");
      share_percent = 25;
      repeat_percent = 10;
      special_percent = 3;
      wide_percent = 5;
      for (int round = 0; round < rounds; round++) begin
        case (rand_range(0, 13))
          0, 1, 2, 3: plan_group(rand_range(1, 4), 32);
          4, 5: plan_line(round);
          6: begin
            ready_mode = rand_range(0, 2);
            ready_percent = rand_range(40, 100);
          end
          7: set_gaps(rand_range(0, 60), rand_range(1, 8), rand_range(0, 60), rand_range(1, 8),
                      rand_range(0, 80),
                      rand_range(1, 40));
          8: set_mode({26'h0, 2'(rand_range(0, 3)), 4'h1}, "random");
          9: write_expect(ADDR_LIMITS, {18'h0, 6'd32, 2'b00, 6'(rand_range(1, 32))}, "random");
          10: begin
            read_value(ADDR_STATUS, data, "random");
            check(data[3:0] == 4'h0, $sformatf("random: error bits in STATUS %h", data));
          end
          11: begin
            int n;
            n = rand_range(2, 5);
            for (int i = 0; i < n; i++)
              plan_group(1, 32);
          end
          default: ticks(rand_range(1, 60));
        endcase
        wait_queue_below(30);
      end
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      final_checks("random");
      check_slots_released("random");
      final_checks("random");
    endtask

  endclass

endpackage
