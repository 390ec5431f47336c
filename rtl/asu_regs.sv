// APB registers and their clock crossing

module asu_regs #(
  parameter int LANES = 3
) (
  // APB domain
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,

  // core domain
  input  logic        clk,
  input  logic        rst,
  output logic        cfg_loaded,
  output logic        cfg_enable,
  output logic [2:0]  cfg_active_lanes,
  output logic [5:0]  cfg_open_prims,
  output logic [5:0]  cfg_max_count,
  input  logic [5:0]  event_error,
  input  logic [2:0]  event_result_words,
  input  logic        event_stall,
  input  logic        event_conflict,
  input  logic        core_idle
);

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_MODE = 12'h004;
  localparam logic [11:0] ADDRESS_LIMITS = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_RESULTS = 12'h010;
  localparam logic [11:0] ADDRESS_STALL_CYCLES = 12'h014;
  localparam logic [11:0] ADDRESS_CONFLICT_CYCLES = 12'h018;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'hA5A0_0100 | LANES;
  localparam logic [1:0] RESET_LANES_FIELD = 2'(LANES);
  localparam logic [2:0] RESET_ACTIVE_LANES = 3'(LANES);
  localparam logic [5:0] RESET_LIMIT = 6'd32;

  // crossing handshakes and held data
  logic        apb_pready_reg;
  logic        cfg_request;
  logic        cfg_ack;
  logic        status_request;
  logic        status_ack;
  logic        status_capture;
  logic        cfg_hold_enable;
  logic [2:0]  cfg_hold_active_lanes;
  logic [5:0]  cfg_hold_open_prims;
  logic [5:0]  cfg_hold_max_count;
  logic [5:0]  status_hold_errors;
  logic [31:0] status_hold_results;
  logic [31:0] status_hold_stall_cycles;
  logic [31:0] status_hold_conflict_cycles;
  logic        status_hold_idle;

  // core state seen from pclk
  logic core_in_reset;
  logic cfg_ack_sync;
  logic status_request_sync;

  asu_sync u_core_reset_sync (
    .clk      (pclk),
    .async_in (rst),
    .sync_out (core_in_reset)
  );

  asu_sync u_cfg_ack_sync (
    .clk      (pclk),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  asu_sync u_status_request_sync (
    .clk      (pclk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  // first cycle of the access phase
  logic access_first;
  logic read_access;

  assign access_first = apb_psel & apb_penable & ~apb_pready_reg;
  assign read_access = access_first & ~apb_pwrite;

  // address decode and read data
  logic        mode_enable;
  logic [1:0]  mode_lanes;
  logic [5:0]  limit_open_prims;
  logic [5:0]  limit_max_count;
  logic [5:0]  status_sticky;
  logic [31:0] copy_results;
  logic [31:0] copy_stall_cycles;
  logic [31:0] copy_conflict_cycles;
  logic        copy_idle;
  logic        address_mapped;
  logic [31:0] read_value;

  // The copies clear at the edge after core_in_reset rises, so the read path
  // masks them with core_in_reset itself, as CORE_RESET and the error rule do.
  logic copies_visible;

  assign copies_visible = ~core_in_reset;

  always_comb begin
    address_mapped = 1'b1;
    read_value = '0;
    case (apb_paddr)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_MODE: read_value = {26'd0, mode_lanes, 3'd0, mode_enable};
      ADDRESS_LIMITS: read_value = {18'd0, limit_max_count, 2'd0, limit_open_prims};
      ADDRESS_STATUS: read_value = {14'd0, copy_idle & copies_visible, core_in_reset, 10'd0, status_sticky};
      ADDRESS_RESULTS: read_value = copy_results & {32{copies_visible}};
      ADDRESS_STALL_CYCLES: read_value = copy_stall_cycles & {32{copies_visible}};
      ADDRESS_CONFLICT_CYCLES: read_value = copy_conflict_cycles & {32{copies_visible}};
      default: address_mapped = 1'b0;
    endcase
  end

  // error rules
  // An access that needs the core while it is in reset still returns the
  // register, so that STATUS.CORE_RESET can be read along with the error.
  logic access_error;

  assign access_error = ~address_mapped | (core_in_reset & (apb_paddr != ADDRESS_ID));

  // accepted writes
  logic write_accept;
  logic mode_write;
  logic limits_write;
  logic status_write;

  assign write_accept = access_first & apb_pwrite & ~access_error;
  assign mode_write = write_accept & (apb_paddr == ADDRESS_MODE);
  assign limits_write = write_accept & (apb_paddr == ADDRESS_LIMITS);
  assign status_write = write_accept & (apb_paddr == ADDRESS_STATUS);

  // APB response, one wait state
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready_reg <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready_reg <= access_first;
      apb_pslverr <= access_first & access_error;
    end
  end

  // Gate pready with the synchronized reset, so that no access completes at
  // the edge where the APB domain enters reset.
  assign apb_pready = apb_pready_reg & ~prst;

  // read data
  logic read_clk;

  asu_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (read_access | prst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (prst)
      apb_prdata <= '0;
    else
      apb_prdata <= read_value;
  end

  // MODE and LIMITS
  logic config_clk;
  logic [5:0] open_prims_clamped;
  logic [5:0] max_count_clamped;

  assign open_prims_clamped = clamp_limit(apb_pwdata[5:0]);
  assign max_count_clamped = clamp_limit(apb_pwdata[13:8]);

  asu_clock_gate u_config_gate (
    .clk         (pclk),
    .enable      (mode_write | limits_write | prst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (prst) begin
      mode_enable <= 1'b1;
      mode_lanes <= RESET_LANES_FIELD;
      limit_open_prims <= RESET_LIMIT;
      limit_max_count <= RESET_LIMIT;
    end else begin
      if (mode_write) begin
        mode_enable <= apb_pwdata[0];
        mode_lanes <= apb_pwdata[5:4];
      end
      if (limits_write) begin
        limit_open_prims <= open_prims_clamped;
        limit_max_count <= max_count_clamped;
      end
    end
  end

  // STATUS sticky bits
  // A capture and a clearing write at one edge leave the bit set.
  logic [5:0] status_clear;
  logic [5:0] status_set;

  assign status_clear = status_write ? apb_pwdata[5:0] : 6'd0;
  assign status_set = status_capture ? status_hold_errors : 6'd0;

  always_ff @(posedge pclk) begin
    if (prst)
      status_sticky <= '0;
    else
      status_sticky <= (status_sticky & ~status_clear) | status_set;
  end

  // configuration transfer to the core
  // A new transfer starts as soon as the last one is acknowledged, so the core
  // keeps receiving the current values and needs no resend request after its
  // own reset. The held values change only when a transfer starts.
  logic cfg_start;
  logic cfg_hold_clk;
  logic [2:0] lanes_mapped;

  assign cfg_start = (cfg_ack_sync == cfg_request) & ~prst;
  assign lanes_mapped = active_lanes(mode_lanes);

  always_ff @(posedge pclk) begin
    if (prst)
      cfg_request <= 1'b0;
    else if (cfg_start)
      cfg_request <= ~cfg_request;
  end

  asu_clock_gate u_cfg_hold_gate (
    .clk         (pclk),
    .enable      (cfg_start),
    .test_enable (scan_en),
    .gated_clk   (cfg_hold_clk)
  );

  // No reset on the held values, because a reset would change them under an
  // open request.
  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold_enable <= mode_enable;
    cfg_hold_active_lanes <= lanes_mapped;
    cfg_hold_open_prims <= limit_open_prims;
    cfg_hold_max_count <= limit_max_count;
  end

  // status transfer from the core
  // The acknowledge follows the synchronized request in every cycle, also in
  // reset, so a transfer that arrives during reset is dropped and not held
  // open. It has no reset of its own for the same reason.
  logic copy_clk;

  assign status_capture = status_request_sync != status_ack;

  always_ff @(posedge pclk)
    status_ack <= status_request_sync;

  asu_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (status_capture | core_in_reset | prst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (prst | core_in_reset) begin
      copy_results <= '0;
      copy_stall_cycles <= '0;
      copy_conflict_cycles <= '0;
      copy_idle <= 1'b0;
    end else begin
      copy_results <= status_hold_results;
      copy_stall_cycles <= status_hold_stall_cycles;
      copy_conflict_cycles <= status_hold_conflict_cycles;
      copy_idle <= status_hold_idle;
    end
  end

  // APB state seen from clk
  logic cfg_request_sync;
  logic status_ack_sync;

  asu_sync u_cfg_request_sync (
    .clk      (clk),
    .async_in (cfg_request),
    .sync_out (cfg_request_sync)
  );

  asu_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // configuration capture
  // The acknowledge follows the synchronized request like status_ack above.
  logic cfg_capture;
  logic cfg_clk;

  assign cfg_capture = cfg_request_sync != cfg_ack;

  always_ff @(posedge clk)
    cfg_ack <= cfg_request_sync;

  asu_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_capture | rst),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg_loaded <= 1'b0;
      cfg_enable <= 1'b1;
      cfg_active_lanes <= RESET_ACTIVE_LANES;
      cfg_open_prims <= RESET_LIMIT;
      cfg_max_count <= RESET_LIMIT;
    end else begin
      cfg_loaded <= 1'b1;
      cfg_enable <= cfg_hold_enable;
      cfg_active_lanes <= cfg_hold_active_lanes;
      cfg_open_prims <= cfg_hold_open_prims;
      cfg_max_count <= cfg_hold_max_count;
    end
  end

  // counters
  logic [31:0] results_count;
  logic [31:0] stall_count;
  logic [31:0] conflict_count;
  logic results_clk;
  logic stall_clk;
  logic conflict_clk;

  asu_clock_gate u_results_gate (
    .clk         (clk),
    .enable      ((event_result_words != 3'd0) | rst),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  asu_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (event_stall | rst),
    .test_enable (scan_en),
    .gated_clk   (stall_clk)
  );

  asu_clock_gate u_conflict_gate (
    .clk         (clk),
    .enable      (event_conflict | rst),
    .test_enable (scan_en),
    .gated_clk   (conflict_clk)
  );

  always_ff @(posedge results_clk) begin
    if (rst)
      results_count <= '0;
    else
      results_count <= results_count + 32'(event_result_words);
  end

  always_ff @(posedge stall_clk) begin
    if (rst)
      stall_count <= '0;
    else
      stall_count <= stall_count + 32'd1;
  end

  always_ff @(posedge conflict_clk) begin
    if (rst)
      conflict_count <= '0;
    else
      conflict_count <= conflict_count + 32'd1;
  end

  // status transfer to the APB domain
  // Errors gather here between transfers. An error in the cycle that starts
  // a transfer stays for the next one.
  logic status_start;
  logic [5:0] error_gather;

  assign status_start = (status_ack_sync == status_request) & ~rst;

  always_ff @(posedge clk) begin
    if (rst)
      status_request <= 1'b0;
    else if (status_start)
      status_request <= ~status_request;
  end

  always_ff @(posedge clk) begin
    if (rst)
      error_gather <= '0;
    else if (status_start)
      error_gather <= event_error;
    else
      error_gather <= error_gather | event_error;
  end

  // snapshot held while the request is open
  logic status_hold_clk;

  asu_clock_gate u_status_hold_gate (
    .clk         (clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  // No reset on the snapshot, for the reason given at cfg_hold.
  always_ff @(posedge status_hold_clk) begin
    status_hold_errors <= error_gather;
    status_hold_results <= results_count;
    status_hold_stall_cycles <= stall_count;
    status_hold_conflict_cycles <= conflict_count;
    status_hold_idle <= core_idle;
  end

  // take a limit to the range 1 to 32
  function automatic logic [5:0] clamp_limit(input logic [5:0] value);
    if (value == 6'd0)
      return 6'd1;
    else if (value > 6'd32)
      return 6'd32;
    else
      return value;
  endfunction

  // map the lane field, where 0 and values above LANES mean LANES
  function automatic logic [2:0] active_lanes(input logic [1:0] field);
    if ((field == 2'd0) || (32'(field) > LANES))
      return RESET_ACTIVE_LANES;
    else
      return {1'b0, field};
  endfunction

endmodule
