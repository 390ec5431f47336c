// Expansion scheduler

module asu_scheduler #(
  parameter int LANES = asu_pkg::LANES
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                stall,
  input  logic                                desc_valid,
  output logic                                desc_ready,
  input  logic [127:0]                        desc_data,
  input  logic                                cfg_loaded,
  input  logic                                cfg_enable,
  input  logic [2:0]                          cfg_active_lanes,
  input  logic [5:0]                          cfg_max_count,
  output logic [2:0][5:0]                     prim_slots,
  input  logic                                prim_blocked_count,
  input  logic                                prim_blocked_beat,
  output logic                                prim_open,
  output logic                                open_valid,
  output logic [4:0]                          open_tag,
  output logic [2:0][5:0]                     open_slots,
  output logic [4:0]                          open_count,
  output logic [3:0]                          a_request,
  output logic [3:0][7:0]                     a_row,
  input  logic [3:0]                          a_grant,
  input  logic [3:0][63:0]                    parent_data,
  output logic                                write_hold,
  output logic                                issue_waits,
  output logic                                plane_read,
  output logic [7:0]                          plane_row,
  input  logic [127:0]                        plane_d1,
  input  logic [127:0]                        plane_d2,
  input  logic [31:0][7:0]                    formed,
  output logic [31:0]                         tag_in_use,
  input  logic [4:0]                          lookup_tag,
  output logic [2:0][5:0]                     lookup_slots,
  output logic [4:0]                          lookup_count,
  output logic                                priority_valid,
  output logic [4:0]                          priority_tag,
  output logic [2:0][5:0]                     priority_slots,
  output logic [4:0]                          priority_count,
  input  logic [31:0]                         zero_tags,
  input  logic [31:0]                         busy_tags,
  input  logic                                delta_valid,
  input  logic [4:0]                          delta_tag,
  input  logic [3:0]                          delta_pair,
  input  logic [63:0]                         delta_a0,
  input  logic [63:0]                         delta_d1,
  input  logic [63:0]                         delta_d2,
  input  logic                                delta_room,
  output logic                                delta_hold,
  output logic [LANES-1:0]                    lane_valid,
  output asu_pkg::lane_operands_t [LANES-1:0] lane_operands,
  output logic [LANES-1:0][1:0]               lane_flags,
  input  logic                                lane_done,
  output logic                                event_bad_desc,
  output logic                                event_vert_tag,
  output logic                                event_count,
  output logic                                event_prim_wait,
  output logic                                event_conflict,
  output logic                                idle
);

  localparam int DESC_DEPTH = 4;
  localparam int VERT_DEPTH = 8;
  localparam int GROUP_DEPTH = 8;
  localparam int RESERVE = 6;
  localparam int VB = $clog2(VERT_DEPTH);
  localparam int GB = $clog2(GROUP_DEPTH);

  typedef struct packed {
    logic [4:0]      tag;
    logic            last;
    logic            cont;
    logic [31:0]     u;
    logic [31:0]     v;
    logic [2:0][5:0] slots;
    logic [4:0]      count;
  } vertex_t;

  typedef struct packed {
    logic [1:0] count;
    logic       first;
    logic       last;
  } group_t;

  // descriptor queue
  logic [DESC_DEPTH-1:0][97:0] desc_entry;
  logic [1:0]                  desc_write;
  logic [1:0]                  desc_read;
  logic [2:0]                  desc_count;
  logic [2:0]                  desc_count_next;
  logic                        desc_ready_reg;
  logic                        desc_push;
  logic                        desc_pop;

  assign desc_push = desc_valid & desc_ready;

  for (genvar e = 0; e < DESC_DEPTH; e++) begin : g_desc
    logic entry_clk;

    asu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (desc_push & (desc_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [97:0] entry;

    always_ff @(posedge entry_clk)
      entry <= {desc_data[127:126], desc_data[95:0]};

    assign desc_entry[e] = entry;
  end

  // decode the head descriptor
  logic [97:0] head;
  logic        head_valid;
  logic        head_prim;
  logic        head_vert;
  logic        head_bad;
  logic [4:0]  head_tag;
  logic        head_last;
  logic [4:0]  head_count;
  logic        prim_too_big;
  logic        prim_waits;
  logic        prim_go;
  logic        vert_known;
  logic        vert_room;
  logic        vert_push;

  // tag table
  logic [31:0]           tag_open;
  logic [31:0]           tag_closing;
  logic [31:0][2:0][5:0] table_slots;
  logic [31:0][4:0]      table_count;
  logic [31:0]           close_set;
  logic [31:0]           freeing;

  // vertex queue
  vertex_t [VERT_DEPTH-1:0] vertex;
  logic [VERT_DEPTH-1:0]    vertex_bypass;
  logic [VB:0]              vq_write;
  logic [VB:0]              vq_issue;
  logic [VB:0]              plane_vert;
  logic [VB:0]              a0_vert;
  logic                     prev_valid;
  logic [4:0]               prev_tag;
  logic                     prev_last;

  assign head = desc_entry[desc_read];
  assign head_valid = (desc_count != 3'd0);
  assign head_prim = (head[97:96] == asu_pkg::KIND_PRIM);
  assign head_vert = (head[97:96] == asu_pkg::KIND_VERT);
  assign head_bad = ~head_prim & ~head_vert;
  assign head_tag = head[4:0];
  assign head_last = head[5];
  assign head_count = head[27:23];
  assign prim_slots[0] = head[10:5];
  assign prim_slots[1] = head[16:11];
  assign prim_slots[2] = head[22:17];

  // open a PRIM, drop one that is too long, or wait
  assign prim_too_big = ({1'b0, head_count} >= cfg_max_count);
  assign prim_waits = tag_in_use[head_tag] | prim_blocked_count | prim_blocked_beat;
  assign prim_go = head_valid & head_prim & ~prim_too_big & ~prim_waits;
  assign prim_open = prim_go;

  // queue a VERT of an open tag, drop one of a closed tag
  assign vert_known = tag_open[head_tag];
  assign vert_room = ((vq_write - vq_issue) != (VB+1)'(VERT_DEPTH));
  assign vert_push = head_valid & head_vert & vert_known & vert_room;

  assign desc_pop = head_valid & (head_bad | (head_prim & (prim_too_big | prim_go)) | (head_vert & (~vert_known | vert_room)));
  assign desc_count_next = desc_count + {2'd0, desc_push} - {2'd0, desc_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write <= 2'd0;
      desc_read <= 2'd0;
      desc_count <= 3'd0;
      desc_ready_reg <= 1'b0;
      event_bad_desc <= 1'b0;
      event_count <= 1'b0;
      event_vert_tag <= 1'b0;
      event_prim_wait <= 1'b0;
    end else begin
      desc_write <= desc_write + {1'b0, desc_push};
      desc_read <= desc_read + {1'b0, desc_pop};
      desc_count <= desc_count_next;
      desc_ready_reg <= cfg_enable & cfg_loaded & (desc_count_next != 3'(DESC_DEPTH));
      event_bad_desc <= head_valid & head_bad;
      event_count <= head_valid & head_prim & prim_too_big;
      event_vert_tag <= head_valid & head_vert & ~vert_known;
      event_prim_wait <= head_valid & head_prim & ~prim_too_big & ~tag_in_use[head_tag] & ~prim_blocked_count & prim_blocked_beat;
    end
  end

  assign desc_ready = desc_ready_reg & ~rst;

  // pass each opened PRIM on to the delta unit and the plane buffer
  logic open_clk;

  always_ff @(posedge clk) begin
    if (rst)
      open_valid <= 1'b0;
    else
      open_valid <= prim_go;
  end

  asu_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (prim_go),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_tag <= head_tag;
    open_slots <= prim_slots;
    open_count <= head_count;
  end

  // record the slots and count of each opened tag
  for (genvar t = 0; t < 32; t++) begin : g_tag
    logic entry_clk;

    asu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (prim_go & (head_tag == 5'(t))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [2:0][5:0] slots;
    logic [4:0]      count;

    always_ff @(posedge entry_clk) begin
      slots <= prim_slots;
      count <= head_count;
    end

    assign table_slots[t] = slots;
    assign table_count[t] = count;
  end

  assign lookup_slots = table_slots[lookup_tag];
  assign lookup_count = table_count[lookup_tag];

  // keep a tag in use until its last VERT has read everything and no
  // difference of it is left in the delta unit
  // A difference still held there would otherwise be written after the tag
  // opens again, marking a row of the new primitive as formed with old data.
  assign freeing = tag_closing & ~busy_tags;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_in_use <= 32'd0;
      tag_open <= 32'd0;
      tag_closing <= 32'd0;
    end else begin
      tag_in_use <= (tag_in_use & ~freeing) | (prim_go ? (32'd1 << head_tag) : 32'd0);
      tag_open <= (tag_open | (prim_go ? (32'd1 << head_tag) : 32'd0)) & ~((vert_push & head_last) ? (32'd1 << head_tag) : 32'd0);
      tag_closing <= (tag_closing & ~freeing) | close_set;
    end
  end

  // vertex queue entries
  vertex_t vertex_in;

  assign vertex_in.tag = head_tag;
  assign vertex_in.last = head_last;
  assign vertex_in.cont = prev_valid & (prev_tag == head_tag) & ~prev_last;
  assign vertex_in.u = head[63:32];
  assign vertex_in.v = head[95:64];
  assign vertex_in.slots = table_slots[head_tag];
  assign vertex_in.count = table_count[head_tag];

  for (genvar e = 0; e < VERT_DEPTH; e++) begin : g_vertex
    logic entry_clk;

    asu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (vert_push & (vq_write[VB-1:0] == VB'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    vertex_t entry;

    always_ff @(posedge entry_clk)
      entry <= vertex_in;

    assign vertex[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= 1'b0;
    end else if (vert_push) begin
      prev_valid <= 1'b1;
      prev_tag <= head_tag;
      prev_last <= head_last;
    end
  end

  // group queue, four components of one vertex an entry
  group_t [GROUP_DEPTH-1:0]        group;
  logic [GROUP_DEPTH-1:0][127:0]   group_d1;
  logic [GROUP_DEPTH-1:0][127:0]   group_d2;
  logic [GROUP_DEPTH-1:0][127:0]   group_a0;
  logic [GROUP_DEPTH-1:0]          plane_valid;
  logic [GROUP_DEPTH-1:0]          a0_valid;
  logic [GB:0]                     plane_seq;
  logic [GB:0]                     a0_seq;
  logic [GB:0]                     issue_seq;
  logic [2:0]                      plane_group;
  logic [2:0]                      a0_group;

  // read each formed plane row in order
  vertex_t    pf;
  logic       pf_has;
  logic       pf_formed;
  logic       pf_room;
  logic       pf_last_group;
  logic       plane_launch;
  logic       at_head;
  logic       join_pass;
  logic       restart;
  logic       bypass_start;
  logic       bypass_mode;

  assign pf = vertex[plane_vert[VB-1:0]];
  assign pf_has = (plane_vert != vq_write);
  assign pf_formed = formed[pf.tag][plane_group];
  assign pf_room = ((plane_seq - issue_seq) != (GB+1)'(GROUP_DEPTH));
  assign pf_last_group = (plane_group == pf.count[4:2]);
  assign plane_launch = pf_has & pf_formed & pf_room;
  assign plane_read = plane_launch;
  assign plane_row = {pf.tag, plane_group};

  // send a starving head vertex down the bypass
  // It joins the delta unit's pairs of its primitive while pair 0 is still
  // ahead of the subtractor output, waits while the delta unit holds other
  // differences of it, and otherwise asks for a restart at component 0.
  assign at_head = pf_has & (plane_vert == vq_issue) & (plane_group == 3'd0) & ~pf_formed;
  assign join_pass = zero_tags[pf.tag];
  assign restart = ~join_pass & ~busy_tags[pf.tag];
  assign bypass_start = at_head & (join_pass | restart);

  for (genvar e = 0; e < GROUP_DEPTH; e++) begin : g_group_meta
    logic meta_clk;

    asu_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (plane_launch & (plane_seq[GB-1:0] == GB'(e))),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    group_t meta;

    always_ff @(posedge meta_clk) begin
      meta.count <= pf_last_group ? pf.count[1:0] : 2'd3;
      meta.first <= (plane_group == 3'd0);
      meta.last <= pf_last_group;
    end

    assign group[e] = meta;
  end

  // fetch the two a0 pairs of each group, never ahead of the plane fetch
  vertex_t    af;
  logic       af_has;
  logic       af_skip;
  logic       af_ready;
  logic       af_last_group;
  logic       af_two;
  logic [1:0] af_bank0;
  logic [1:0] af_bank1;
  logic       a0_launch;
  logic       a0_refused;

  assign af = vertex[a0_vert[VB-1:0]];
  assign af_has = (a0_vert != vq_write);
  assign af_skip = af_has & vertex_bypass[a0_vert[VB-1:0]];
  assign af_ready = af_has & ~vertex_bypass[a0_vert[VB-1:0]] & ((a0_seq != plane_seq) | plane_launch);
  assign af_last_group = (a0_group == af.count[4:2]);
  assign af_two = ~af_last_group | af.count[1];
  assign af_bank0 = {a0_group[0], 1'b0} + af.slots[0][1:0];
  assign af_bank1 = af_bank0 + 2'd1;

  always_comb begin
    a_request = 4'd0;
    if (af_ready) begin
      a_request[af_bank0] = 1'b1;
      a_request[af_bank1] = af_two;
    end
    for (int b = 0; b < 4; b++)
      a_row[b] = {af.slots[0], a0_group[2:1]};
  end

  assign a0_launch = af_ready & a_grant[af_bank0] & (~af_two | a_grant[af_bank1]);
  assign a0_refused = af_ready & ~a0_launch;

  // follow each launched read to its group entry
  logic          plane_read1;
  logic          plane_read2;
  logic [GB-1:0] plane_read_seq1;
  logic [GB-1:0] plane_read_seq2;
  logic          a0_read1;
  logic          a0_read2;
  logic [GB-1:0] a0_read_seq1;
  logic [GB-1:0] a0_read_seq2;
  logic [1:0]    a0_read_bank1;
  logic [1:0]    a0_read_bank2;

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_read1 <= 1'b0;
      plane_read2 <= 1'b0;
      a0_read1 <= 1'b0;
      a0_read2 <= 1'b0;
    end else begin
      plane_read1 <= plane_launch;
      plane_read2 <= plane_read1;
      a0_read1 <= a0_launch;
      a0_read2 <= a0_read1;
    end
  end

  always_ff @(posedge clk) begin
    plane_read_seq1 <= plane_seq[GB-1:0];
    plane_read_seq2 <= plane_read_seq1;
    a0_read_seq1 <= a0_seq[GB-1:0];
    a0_read_seq2 <= a0_read_seq1;
    a0_read_bank1 <= af_bank0;
    a0_read_bank2 <= a0_read_bank1;
  end

  // stage the rows as the bank registers present them
  for (genvar e = 0; e < GROUP_DEPTH; e++) begin : g_group_data
    logic plane_clk;
    logic a0_clk;

    asu_clock_gate u_plane_gate (
      .clk         (clk),
      .enable      (plane_read2 & (plane_read_seq2 == GB'(e))),
      .test_enable (scan_en),
      .gated_clk   (plane_clk)
    );

    logic [127:0] d1;
    logic [127:0] d2;
    logic [127:0] a0;

    always_ff @(posedge plane_clk) begin
      d1 <= plane_d1;
      d2 <= plane_d2;
    end

    assign group_d1[e] = d1;
    assign group_d2[e] = d2;

    asu_clock_gate u_a0_gate (
      .clk         (clk),
      .enable      (a0_read2 & (a0_read_seq2 == GB'(e))),
      .test_enable (scan_en),
      .gated_clk   (a0_clk)
    );

    always_ff @(posedge a0_clk)
      a0 <= {parent_data[a0_read_bank2 + 2'd1], parent_data[a0_read_bank2]};

    assign group_a0[e] = a0;
  end

  // issue up to the active lane count, across two vertices of one primitive
  vertex_t       cur;
  vertex_t       nxt;
  logic          vq_has;
  logic [2:0]    lanes;
  logic [GB-1:0] g0;
  logic [GB-1:0] g1;
  logic [GB:0]   queued;
  logic          g0_ready;
  logic          g1_ready;
  logic [1:0]    offset;
  logic [2:0]    n0;
  logic [2:0]    n1;
  logic          spill;
  logic [3:0]    available;
  logic [2:0]    issue_count;
  logic          normal_issue;
  logic          g0_done;
  logic          g1_done;

  assign cur = vertex[vq_issue[VB-1:0]];
  assign nxt = vertex[VB'(vq_issue[VB-1:0] + VB'(1))];
  assign vq_has = (vq_issue != vq_write);
  assign lanes = cfg_active_lanes;
  assign g0 = issue_seq[GB-1:0];
  assign g1 = g0 + GB'(1);
  assign queued = plane_seq - issue_seq;
  assign g0_ready = (queued != '0) & plane_valid[g0] & a0_valid[g0];
  assign g1_ready = (queued > (GB+1)'(1)) & plane_valid[g1] & a0_valid[g1];
  assign n0 = {1'b0, group[g0].count} + 3'd1 - {1'b0, offset};
  assign spill = g1_ready & (~group[g0].last | nxt.cont);
  assign n1 = spill ? ({1'b0, group[g1].count} + 3'd1) : 3'd0;
  assign available = {1'b0, n0} + {1'b0, n1};
  assign issue_count = (available > {1'b0, lanes}) ? lanes : available[2:0];
  assign normal_issue = ~stall & ~bypass_mode & g0_ready;
  assign g0_done = (issue_count >= n0);
  assign g1_done = spill & (issue_count == 3'(n0 + n1));

  // take the delta unit's pairs as they leave the subtractors
  logic [3:0] bypass_pair;
  logic       bypass_half;
  logic       bypass_match;
  logic       bypass_two;
  logic       bypass_split;
  logic       bypass_take;
  logic       bypass_pair_done;
  logic       bypass_end;

  assign bypass_match = bypass_mode & delta_valid & (delta_tag == cur.tag) & (delta_pair == bypass_pair);
  assign bypass_two = (bypass_pair != cur.count[4:1]) | cur.count[0];
  assign bypass_split = (lanes == 3'd1) & bypass_two & ~bypass_half;
  assign bypass_take = bypass_match & delta_room;
  assign delta_hold = bypass_take & bypass_split;
  assign bypass_pair_done = bypass_take & ~bypass_split;
  assign bypass_end = bypass_pair_done & (bypass_pair == cur.count[4:1]);

  // encode u and v of both vertices a beat can hold
  asu_pkg::booth_operand_t cur_u;
  asu_pkg::booth_operand_t cur_v;
  asu_pkg::booth_operand_t nxt_u;
  asu_pkg::booth_operand_t nxt_v;

  asu_booth_encode u_booth_cur_u (.value (cur.u), .operand (cur_u));
  asu_booth_encode u_booth_cur_v (.value (cur.v), .operand (cur_v));
  asu_booth_encode u_booth_next_u (.value (nxt.u), .operand (nxt_u));
  asu_booth_encode u_booth_next_v (.value (nxt.v), .operand (nxt_v));

  // select each lane's component
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic          from_g1;
    logic [1:0]    word;
    logic [GB-1:0] entry;
    logic          vert_next;
    logic          vert_last;
    logic [4:0]    bypass_component;
    logic          bypass_word;
    logic          valid;
    asu_pkg::lane_operands_t operands;
    logic [1:0]    flags;

    assign from_g1 = (3'(i) >= n0);
    assign word = from_g1 ? 2'(3'(i) - n0) : 2'(offset + 2'(i));
    assign entry = from_g1 ? g1 : g0;
    assign vert_next = from_g1 & group[g0].last;
    assign vert_last = vert_next ? nxt.last : cur.last;
    assign bypass_word = (i == 0) ? bypass_half : 1'b1;
    assign bypass_component = {bypass_pair, bypass_word};

    always_comb begin
      if (bypass_mode) begin
        if (i == 0)
          valid = bypass_take;
        else if (i == 1)
          valid = bypass_take & ~bypass_half & ~bypass_split & bypass_two;
        else
          valid = 1'b0;
        operands.a0 = delta_a0[32*bypass_word +: 32];
        operands.d1 = delta_d1[32*bypass_word +: 32];
        operands.d2 = delta_d2[32*bypass_word +: 32];
        operands.u = cur_u;
        operands.v = cur_v;
        flags[0] = (bypass_component == 5'd0);
        flags[1] = (bypass_component == cur.count) & cur.last;
      end else begin
        valid = normal_issue & (3'(i) < issue_count);
        operands.a0 = group_a0[entry][32*word +: 32];
        operands.d1 = group_d1[entry][32*word +: 32];
        operands.d2 = group_d2[entry][32*word +: 32];
        operands.u = vert_next ? nxt_u : cur_u;
        operands.v = vert_next ? nxt_v : cur_v;
        flags[0] = group[entry].first & (word == 2'd0);
        flags[1] = group[entry].last & (word == group[entry].count) & vert_last;
      end
    end

    // zero an idle lane, so that its word and flags on the port are 0
    // With a0, d1 and d2 zero the lane returns +0 whatever u and v are.
    assign lane_valid[i] = valid;
    assign lane_operands[i] = valid ? operands : '0;
    assign lane_flags[i] = valid ? flags : 2'b00;
  end

  // retire issued groups and vertices
  logic [1:0] verts_done;
  logic [1:0] groups_done;

  always_comb begin
    verts_done = 2'd0;
    groups_done = 2'd0;
    if (normal_issue) begin
      verts_done = {1'b0, g0_done & group[g0].last} + {1'b0, g1_done & group[g1].last};
      groups_done = {1'b0, g0_done} + {1'b0, g1_done};
    end else if (bypass_end) begin
      verts_done = 2'd1;
    end
  end

  // close tags whose last vertex has read everything
  always_comb begin
    close_set = 32'd0;
    if (plane_launch & pf_last_group & pf.last)
      close_set[pf.tag] = 1'b1;
    if (bypass_end & cur.last)
      close_set[cur.tag] = 1'b1;
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      vq_write <= '0;
      vq_issue <= '0;
      plane_vert <= '0;
      a0_vert <= '0;
      plane_group <= 3'd0;
      a0_group <= 3'd0;
      plane_seq <= '0;
      a0_seq <= '0;
      issue_seq <= '0;
      offset <= 2'd0;
      bypass_mode <= 1'b0;
      bypass_pair <= 4'd0;
      bypass_half <= 1'b0;
      vertex_bypass <= '0;
    end else begin
      vq_write <= vq_write + (VB+1)'(vert_push);
      vq_issue <= vq_issue + (VB+1)'(verts_done);

      if (vert_push)
        vertex_bypass[vq_write[VB-1:0]] <= 1'b0;
      if (bypass_start)
        vertex_bypass[plane_vert[VB-1:0]] <= 1'b1;

      if (plane_launch) begin
        plane_seq <= plane_seq + (GB+1)'(1);
        plane_group <= pf_last_group ? 3'd0 : plane_group + 3'd1;
        plane_vert <= plane_vert + (VB+1)'(pf_last_group);
      end else if (bypass_start) begin
        plane_vert <= plane_vert + (VB+1)'(1);
      end

      if (a0_launch) begin
        a0_seq <= a0_seq + (GB+1)'(1);
        a0_group <= af_last_group ? 3'd0 : a0_group + 3'd1;
        a0_vert <= a0_vert + (VB+1)'(af_last_group);
      end else if (af_skip) begin
        a0_vert <= a0_vert + (VB+1)'(1);
      end

      if (normal_issue) begin
        issue_seq <= issue_seq + (GB+1)'(groups_done);
        if (g1_done)
          offset <= 2'd0;
        else if (g0_done)
          offset <= 2'(issue_count - n0);
        else
          offset <= offset + issue_count[1:0];
      end

      if (bypass_start) begin
        bypass_mode <= 1'b1;
        bypass_pair <= 4'd0;
        bypass_half <= 1'b0;
      end else if (bypass_take) begin
        bypass_mode <= ~bypass_end;
        bypass_pair <= bypass_pair + {3'd0, bypass_pair_done};
        bypass_half <= bypass_split;
      end
    end
  end

  // mark staged rows valid and free issued ones
  always_ff @(posedge clk) begin
    if (rst) begin
      plane_valid <= '0;
      a0_valid <= '0;
    end else begin
      for (int e = 0; e < GROUP_DEPTH; e++) begin
        if (plane_read2 && plane_read_seq2 == GB'(e))
          plane_valid[e] <= 1'b1;
        else if (normal_issue && ((g0_done && g0 == GB'(e)) || (g1_done && g1 == GB'(e))))
          plane_valid[e] <= 1'b0;
        if (a0_read2 && a0_read_seq2 == GB'(e))
          a0_valid[e] <= 1'b1;
        else if (normal_issue && ((g0_done && g0 == GB'(e)) || (g1_done && g1 == GB'(e))))
          a0_valid[e] <= 1'b0;
      end
    end
  end

  // ask the delta unit for a restart
  logic priority_clk;

  always_ff @(posedge clk) begin
    if (rst)
      priority_valid <= 1'b0;
    else
      priority_valid <= bypass_start & restart;
  end

  asu_clock_gate u_priority_gate (
    .clk         (clk),
    .enable      (bypass_start),
    .test_enable (scan_en),
    .gated_clk   (priority_clk)
  );

  always_ff @(posedge priority_clk) begin
    priority_tag <= pf.tag;
    priority_slots <= pf.slots;
    priority_count <= pf.count;
  end

  // hold parent writes back while the a0 reserve is short
  // Only hold while the a0 fetch has a launched plane row to follow, because a
  // write costs it nothing while it waits for the plane fetch.
  logic [GB:0] reserve;

  assign reserve = a0_seq - issue_seq;

  always_ff @(posedge clk) begin
    if (rst)
      write_hold <= 1'b0;
    else
      write_hold <= af_has & (a0_seq != plane_seq) & (reserve < (GB+1)'(RESERVE));
  end

  // count conflict cycles and beats in the lanes
  logic       issue_blocked;
  logic       conflict_seen;
  logic [2:0] lane_beats;
  logic       beat_issued;
  logic       beat_retired;
  logic [2:0] lane_beats_next;

  assign issue_blocked = ~stall & vq_has & ~bypass_mode & ~g0_ready;
  assign beat_issued = lane_valid[0] & ~stall;
  assign beat_retired = lane_done & ~stall;
  assign lane_beats_next = lane_beats + {2'd0, beat_issued} - {2'd0, beat_retired};

  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_seen <= 1'b0;
      event_conflict <= 1'b0;
      lane_beats <= 3'd0;
      idle <= 1'b0;
    end else begin
      conflict_seen <= (conflict_seen | a0_refused) & ~normal_issue;
      event_conflict <= issue_blocked & (conflict_seen | a0_refused);
      lane_beats <= lane_beats_next;
      idle <= (desc_count == 3'd0) & (vq_write == vq_issue) & (lane_beats == 3'd0);
    end
  end

  // tell the parent buffer that issue waits on the parent banks' readers
  always_ff @(posedge clk) begin
    if (rst)
      issue_waits <= 1'b0;
    else
      issue_waits <= bypass_mode | issue_blocked;
  end

endmodule
