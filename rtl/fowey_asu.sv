// Fowey-ASU attribute extrapolation stage

module fowey_asu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         pw_valid,
  output logic         pw_ready,
  input  logic [5:0]   pw_slot,
  input  logic [1:0]   pw_beat,
  input  logic [255:0] pw_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [3:0]   res_mask,
  output logic [3:0]   res_first,
  output logic         res_last,
  input  logic         cr_valid,
  output logic         cr_ready,
  input  logic [7:0]   cr_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = asu_pkg::LANES;

  // resets
  logic rst;
  logic prst;

  asu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  asu_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst         (prst)
  );

  // configuration and events
  logic       cfg_loaded;
  logic       cfg_enable;
  logic [2:0] cfg_active_lanes;
  logic [5:0] cfg_open_prims;
  logic [5:0] cfg_max_count;
  logic [5:0] event_error;
  logic [2:0] event_result_words;
  logic       event_conflict;
  logic       event_bad_desc;
  logic       event_vert_tag;
  logic       event_count;
  logic       event_prim_wait;
  logic       event_credit_error;
  logic       event_held_slot;
  logic       core_idle;
  logic       scheduler_idle;
  logic       output_idle;
  logic       parent_idle;
  logic       stall;

  assign event_error = {event_prim_wait, event_held_slot, event_credit_error, event_count, event_vert_tag, event_bad_desc};
  assign core_idle = scheduler_idle & output_idle & parent_idle;

  asu_regs #(
    .LANES (LANES)
  ) u_regs (
    .pclk               (pclk),
    .prst               (prst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .clk                (clk),
    .rst                (rst),
    .cfg_loaded         (cfg_loaded),
    .cfg_enable         (cfg_enable),
    .cfg_active_lanes   (cfg_active_lanes),
    .cfg_open_prims     (cfg_open_prims),
    .cfg_max_count      (cfg_max_count),
    .event_error        (event_error),
    .event_result_words (event_result_words),
    .event_stall        (stall),
    .event_conflict     (event_conflict),
    .core_idle          (core_idle)
  );

  // parent buffer
  logic [2:0][5:0] prim_slots;
  logic            prim_blocked_count;
  logic            prim_blocked_beat;
  logic            prim_open;
  logic            open_valid;
  logic [4:0]      open_tag;
  logic [2:0][5:0] open_slots;
  logic [4:0]      open_count;
  logic            write_hold;
  logic            issue_waits;
  logic [3:0]      a_request;
  logic [3:0][7:0] a_row;
  logic [3:0]      a_grant;
  logic [3:0]      b_request;
  logic [3:0][7:0] b_row;
  logic [3:0]      b_grant;
  logic [3:0][63:0] parent_data;

  asu_parent_buffer u_parent_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .pw_valid           (pw_valid),
    .pw_ready           (pw_ready),
    .pw_slot            (pw_slot),
    .pw_beat            (pw_beat),
    .pw_data            (pw_data),
    .write_hold         (write_hold),
    .issue_waits        (issue_waits),
    .cr_valid           (cr_valid),
    .cr_ready           (cr_ready),
    .cr_data            (cr_data),
    .prim_slots         (prim_slots),
    .prim_blocked_count (prim_blocked_count),
    .prim_blocked_beat  (prim_blocked_beat),
    .prim_open          (prim_open),
    .a_request          (a_request),
    .a_row              (a_row),
    .a_grant            (a_grant),
    .b_request          (b_request),
    .b_row              (b_row),
    .b_grant            (b_grant),
    .read_data          (parent_data),
    .read_valid_a       (),
    .read_valid_b       (),
    .event_credit_error (event_credit_error),
    .event_held_slot    (event_held_slot),
    .idle               (parent_idle)
  );

  // delta unit
  logic [31:0]     tag_in_use;
  logic [4:0]      lookup_tag;
  logic [2:0][5:0] lookup_slots;
  logic [4:0]      lookup_count;
  logic            priority_valid;
  logic [4:0]      priority_tag;
  logic [2:0][5:0] priority_slots;
  logic [4:0]      priority_count;
  logic [31:0]     zero_tags;
  logic [31:0]     busy_tags;
  logic            delta_valid;
  logic [4:0]      delta_tag;
  logic [3:0]      delta_pair;
  logic [63:0]     delta_a0;
  logic [63:0]     delta_d1;
  logic [63:0]     delta_d2;
  logic            delta_room;
  logic            delta_hold;
  logic            plane_write;
  logic [7:0]      plane_write_row;
  logic [127:0]    plane_write_d1;
  logic [127:0]    plane_write_d2;
  logic            plane_write_room;
  logic [31:0]     buffer_tags;

  asu_delta u_delta (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall           (stall),
    .cfg_open_prims  (cfg_open_prims),
    .tag_in_use      (tag_in_use),
    .open_valid      (open_valid),
    .open_tag        (open_tag),
    .open_slots      (open_slots),
    .open_count      (open_count),
    .lookup_tag      (lookup_tag),
    .lookup_slots    (lookup_slots),
    .lookup_count    (lookup_count),
    .priority_valid  (priority_valid),
    .priority_tag    (priority_tag),
    .priority_slots  (priority_slots),
    .priority_count  (priority_count),
    .zero_tags       (zero_tags),
    .busy_tags       (busy_tags),
    .b_request       (b_request),
    .b_row           (b_row),
    .b_grant         (b_grant),
    .read_data       (parent_data),
    .out_valid       (delta_valid),
    .out_tag         (delta_tag),
    .out_pair        (delta_pair),
    .out_a0          (delta_a0),
    .out_d1          (delta_d1),
    .out_d2          (delta_d2),
    .out_room        (delta_room),
    .out_hold        (delta_hold),
    .write_valid     (plane_write),
    .write_row       (plane_write_row),
    .write_d1        (plane_write_d1),
    .write_d2        (plane_write_d2),
    .write_room      (plane_write_room),
    .buffer_tags     (buffer_tags)
  );

  // plane banks
  logic             plane_read;
  logic [7:0]       plane_row;
  logic [127:0]     plane_d1;
  logic [127:0]     plane_d2;
  logic [31:0][7:0] formed;

  asu_plane_buffer u_plane_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_request (plane_read),
    .read_row     (plane_row),
    .read_d1      (plane_d1),
    .read_d2      (plane_d2),
    .write_valid  (plane_write),
    .write_row    (plane_write_row),
    .write_d1     (plane_write_d1),
    .write_d2     (plane_write_d2),
    .write_room   (plane_write_room),
    .clear_valid  (open_valid),
    .clear_tag    (open_tag),
    .formed       (formed),
    .buffer_tags  (buffer_tags)
  );

  // scheduler
  logic [LANES-1:0]                    lane_in_valid;
  asu_pkg::lane_operands_t [LANES-1:0] lane_in_operands;
  logic [LANES-1:0][1:0]               lane_in_flags;
  logic [LANES-1:0]                    lane_out_valid;
  logic [LANES-1:0][31:0]              lane_out_result;
  logic [LANES-1:0][1:0]               lane_out_flags;
  logic [LANES-1:0]                    lane_out_first;
  logic [LANES-1:0]                    lane_out_last;

  asu_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stall              (stall),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .cfg_loaded         (cfg_loaded),
    .cfg_enable         (cfg_enable),
    .cfg_active_lanes   (cfg_active_lanes),
    .cfg_max_count      (cfg_max_count),
    .prim_slots         (prim_slots),
    .prim_blocked_count (prim_blocked_count),
    .prim_blocked_beat  (prim_blocked_beat),
    .prim_open          (prim_open),
    .open_valid         (open_valid),
    .open_tag           (open_tag),
    .open_slots         (open_slots),
    .open_count         (open_count),
    .a_request          (a_request),
    .a_row              (a_row),
    .a_grant            (a_grant),
    .parent_data        (parent_data),
    .write_hold         (write_hold),
    .issue_waits        (issue_waits),
    .plane_read         (plane_read),
    .plane_row          (plane_row),
    .plane_d1           (plane_d1),
    .plane_d2           (plane_d2),
    .formed             (formed),
    .tag_in_use         (tag_in_use),
    .lookup_tag         (lookup_tag),
    .lookup_slots       (lookup_slots),
    .lookup_count       (lookup_count),
    .priority_valid     (priority_valid),
    .priority_tag       (priority_tag),
    .priority_slots     (priority_slots),
    .priority_count     (priority_count),
    .zero_tags          (zero_tags),
    .busy_tags          (busy_tags),
    .delta_valid        (delta_valid),
    .delta_tag          (delta_tag),
    .delta_pair         (delta_pair),
    .delta_a0           (delta_a0),
    .delta_d1           (delta_d1),
    .delta_d2           (delta_d2),
    .delta_room         (delta_room),
    .delta_hold         (delta_hold),
    .lane_valid         (lane_in_valid),
    .lane_operands      (lane_in_operands),
    .lane_flags         (lane_in_flags),
    .lane_done          (lane_out_valid[0]),
    .event_bad_desc     (event_bad_desc),
    .event_vert_tag     (event_vert_tag),
    .event_count        (event_count),
    .event_prim_wait    (event_prim_wait),
    .event_conflict     (event_conflict),
    .idle               (scheduler_idle)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    asu_lane #(
      .TAG_WIDTH (2)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .advance     (~stall),
      .scan_en     (scan_en),
      .in_valid    (lane_in_valid[lane]),
      .in_operands (lane_in_operands[lane]),
      .in_tag      (lane_in_flags[lane]),
      .out_valid   (lane_out_valid[lane]),
      .out_result  (lane_out_result[lane]),
      .out_tag     (lane_out_flags[lane])
    );

    assign lane_out_first[lane] = lane_out_flags[lane][0];
    assign lane_out_last[lane] = lane_out_flags[lane][1];
  end

  // results
  asu_output #(
    .LANES (LANES)
  ) u_output (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lane_valid         (lane_out_valid),
    .lane_result        (lane_out_result),
    .lane_first         (lane_out_first),
    .lane_last          (lane_out_last),
    .stall              (stall),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_mask           (res_mask),
    .res_first          (res_first),
    .res_last           (res_last),
    .event_result_words (event_result_words),
    .idle               (output_idle)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
