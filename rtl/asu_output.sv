// Result FIFO and global stall

module asu_output #(
  parameter int LANES = asu_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0][31:0] lane_result,
  input  logic [LANES-1:0]      lane_first,
  input  logic [LANES-1:0]      lane_last,
  output logic                  stall,
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [127:0]          res_data,
  output logic [3:0]            res_mask,
  output logic [3:0]            res_first,
  output logic                  res_last,
  output logic [2:0]            event_result_words,
  output logic                  idle
);

  // The head register drives the port, so the FIFO holds RING beats behind it.
  localparam int RING = 3;
  localparam int CAPACITY = RING + 1;
  localparam int BEAT = 32 * LANES + 2 * LANES + 1;

  logic [BEAT-1:0]            beat_in;
  logic [RING-1:0][BEAT-1:0]  ring_beat;
  logic [RING-1:0]            ring_load;
  logic [RING-1:0]            ring_clk;
  logic [1:0]                 ring_write;
  logic [1:0]                 ring_read;
  logic [2:0]                 ring_count;
  logic [BEAT-1:0]            head_beat;
  logic                       head_valid;
  logic                       head_clk;

  logic push;
  logic pop;
  logic head_free;
  logic head_load;
  logic ring_push;
  logic ring_pop;
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;

  assign beat_in = {|lane_last, lane_first, lane_valid, lane_result};

  // move beats, straight into the head when the ring is empty
  assign push = lane_valid[0] & ~stall;
  assign pop = head_valid & res_ready;
  assign head_free = ~head_valid | pop;
  assign ring_pop = head_free & (ring_count != 3'd0);
  assign head_load = ring_pop | (head_free & push);
  assign ring_push = push & ~(head_free & (ring_count == 3'd0));

  // stall when the beat arriving now would fill the FIFO
  // Nothing is past the stall but the beat the lanes hand over in the same
  // cycle, so the threshold is the full capacity.
  assign occupancy = {2'b00, head_valid} + ring_count;
  assign occupancy_next = occupancy + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      ring_count <= 3'd0;
      ring_write <= 2'd0;
      ring_read <= 2'd0;
      stall <= 1'b0;
      event_result_words <= 3'd0;
    end else begin
      head_valid <= ~head_free | (ring_count != 3'd0) | push;
      ring_count <= ring_count + {2'b00, ring_push} - {2'b00, ring_pop};
      ring_write <= ring_push ? ((ring_write == 2'(RING - 1)) ? 2'd0 : ring_write + 2'd1) : ring_write;
      ring_read <= ring_pop ? ((ring_read == 2'(RING - 1)) ? 2'd0 : ring_read + 2'd1) : ring_read;
      stall <= (occupancy_next >= 3'(CAPACITY));
      event_result_words <= pop ? 3'($countones(res_mask)) : 3'd0;
    end
  end

  // ring entries
  for (genvar e = 0; e < RING; e++) begin : g_ring
    assign ring_load[e] = ring_push & (ring_write == 2'(e));

    asu_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_load[e]),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[e])
    );

    logic [BEAT-1:0] beat;

    always_ff @(posedge ring_clk[e])
      beat <= beat_in;

    assign ring_beat[e] = beat;
  end

  // head register, with its flags reset so the port is known after reset
  logic [BEAT-1:0] head_next;
  logic [BEAT-1:0] ring_head;

  // select the oldest ring entry
  // The read index never reaches 3, and the default arm keeps that code
  // from reading past the ring, which simulation would show as unknown.
  always_comb begin
    case (ring_read)
      2'd1:
        ring_head = ring_beat[1];
      2'd2:
        ring_head = ring_beat[2];
      default:
        ring_head = ring_beat[0];
    endcase
  end

  assign head_next = ring_pop ? ring_head : beat_in;

  asu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst)
      head_beat[BEAT-1:32*LANES] <= '0;
    else
      head_beat[BEAT-1:32*LANES] <= head_next[BEAT-1:32*LANES];
  end

  always_ff @(posedge head_clk)
    head_beat[32*LANES-1:0] <= head_next[32*LANES-1:0];

  // drive the port
  assign res_valid = head_valid & ~rst;
  assign res_data = 128'(head_beat[32*LANES-1:0]);
  assign res_mask = 4'(head_beat[32*LANES +: LANES]);
  assign res_first = 4'(head_beat[33*LANES +: LANES]);
  assign res_last = head_beat[BEAT-1];
  assign idle = ~head_valid & (ring_count == 3'd0);

endmodule
