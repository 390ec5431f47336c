// Plane buffer

module asu_plane_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             read_request,
  input  logic [7:0]       read_row,
  output logic [127:0]     read_d1,
  output logic [127:0]     read_d2,
  input  logic             write_valid,
  input  logic [7:0]       write_row,
  input  logic [127:0]     write_d1,
  input  logic [127:0]     write_d2,
  output logic             write_room,
  input  logic             clear_valid,
  input  logic [4:0]       clear_tag,
  output logic [31:0][7:0] formed,
  output logic [31:0]      buffer_tags
);

  // write buffer
  logic [1:0]        entry_valid;
  logic [1:0][7:0]   entry_row;
  logic [1:0][127:0] entry_d1;
  logic [1:0][127:0] entry_d2;
  logic [1:0]        entry_load;
  logic [1:0]        entry_clk;
  logic              write_pointer;
  logic              read_pointer;
  logic              buffered;
  logic              drain;
  logic              direct;
  logic              push;
  logic [1:0]        entry_valid_next;

  // bank port
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_d1;
  logic [127:0] bank_d2;

  // drain the oldest row in a cycle without a read, else write straight through
  assign buffered = |entry_valid;
  assign drain = ~read_request & buffered;
  assign direct = ~read_request & ~buffered & write_valid;
  assign push = write_valid & ~direct;

  always_comb begin
    entry_valid_next = entry_valid;
    if (drain)
      entry_valid_next[read_pointer] = 1'b0;
    if (push)
      entry_valid_next[write_pointer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      write_room <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ drain;
      write_room <= ~&entry_valid_next;
    end
  end

  // store waiting rows
  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_load[e] = push & (write_pointer == 1'(e));

    asu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [7:0]   row;
    logic [127:0] d1;
    logic [127:0] d2;

    always_ff @(posedge entry_clk[e]) begin
      row <= write_row;
      d1 <= write_d1;
      d2 <= write_d2;
    end

    assign entry_row[e] = row;
    assign entry_d1[e] = d1;
    assign entry_d2[e] = d2;
  end

  // report the tags still waiting here
  always_comb begin
    buffer_tags = 32'd0;
    for (int e = 0; e < 2; e++)
      if (entry_valid[e])
        buffer_tags[entry_row[e][7:3]] = 1'b1;
  end

  // steer the bank port
  assign bank_write = drain | direct;
  assign bank_address = bank_write ? (drain ? entry_row[read_pointer] : write_row) : read_row;
  assign bank_d1 = drain ? entry_d1[read_pointer] : write_d1;
  assign bank_d2 = drain ? entry_d2[read_pointer] : write_d2;

  // plane banks
  asu_sram_256x128 u_plane_d1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_enable  (read_request),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_d1),
    .read_data    (read_d1)
  );

  asu_sram_256x128 u_plane_d2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_enable  (read_request),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_d2),
    .read_data    (read_d2)
  );

  // formed flags, set as a row reaches the bank and cleared when its tag opens
  for (genvar t = 0; t < 32; t++) begin : g_formed
    logic       set_hit;
    logic       clear_hit;
    logic       flags_clk;
    logic [7:0] flags;

    assign set_hit = bank_write & (bank_address[7:3] == 5'(t));
    assign clear_hit = clear_valid & (clear_tag == 5'(t));

    asu_clock_gate u_flags_gate (
      .clk         (clk),
      .enable      (rst | set_hit | clear_hit),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      if (rst | clear_hit)
        flags <= 8'd0;
      else
        flags[bank_address[2:0]] <= 1'b1;
    end

    assign formed[t] = flags;
  end

endmodule
