// =============================================================================
// uoc_line_builder.sv : line builder, fill frames and write request
// =============================================================================

module uoc_line_builder
  import uoc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Decoder fills
  input  logic                fill_valid,
  input  logic                fill_thread,
  input  logic                fill_first,
  input  logic                fill_last,
  input  logic [ADDR_W-1:0]   fill_addr,
  input  logic [MODE_W-1:0]   fill_isa_mode,
  input  logic                fill_fused,
  input  logic [2:0]          fill_count,
  input  logic [4*UOP_W-1:0]  fill_uop,
  input  logic [END_W-1:0]    fill_end_offset,
  output logic                fill_ready,
  input  logic                fill_disable,

  // Line write request
  output logic                wr_req,
  output logic [SET_W-1:0]    wr_set,
  output logic [TAG_W-1:0]    wr_tag,
  output logic [LINE_W-1:0]   wr_data,
  input  logic                wr_grant,

  // Invalidation
  input  logic                inval_valid,
  input  logic                inval_all,
  input  logic [PAGE_W-1:0]   inval_page
);

  localparam int BYTES      = UOP_W / 8;
  localparam int FILL_SLOTS = 4;

  // ---------------------------------------------------------------------------
  // Control input registers
  // ---------------------------------------------------------------------------

  // fill_disable is registered here, because it arrives late from the top's
  // control register and would otherwise lead the frame checks into fill_ready.
  logic              fill_disable_q;
  logic              inval_valid_q;
  logic              inval_all_q;
  logic [PAGE_W-1:0] inval_page_q;
  logic              granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_valid_q <= 1'b0;
      granted       <= 1'b0;
    end else begin
      inval_valid_q <= inval_valid;
      granted       <= wr_grant;
    end
  end

  always_ff @(posedge clk) begin
    fill_disable_q <= fill_disable;
    inval_all_q    <= inval_all;
    inval_page_q   <= inval_page;
  end

  // ---------------------------------------------------------------------------
  // Frames, one per thread
  // ---------------------------------------------------------------------------

  logic                          beat;
  logic [THREADS-1:0]            waiting_next;
  logic [THREADS-1:0]            still_waiting;
  logic [THREADS-1:0]            closing;
  logic [THREADS-1:0][COUNT_W-1:0] base_position;
  logic [THREADS-1:0][SLOTS-1:0] slot_write;
  logic [THREADS-1:0][SET_W-1:0] line_set;
  logic [THREADS-1:0][TAG_W-1:0] line_tag;

  assign beat = fill_valid & fill_ready;

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    uoc_fill_frame u_frame (
      .clk             (clk),
      .rst_n           (rst_n),
      .thread          (1'(t)),
      .beat            (beat),
      .fill_thread     (fill_thread),
      .fill_first      (fill_first),
      .fill_last       (fill_last),
      .fill_addr       (fill_addr),
      .fill_isa_mode   (fill_isa_mode),
      .fill_fused      (fill_fused),
      .fill_count      (fill_count),
      .fill_end_offset (fill_end_offset),
      .fill_disable    (fill_disable_q),
      .inval_valid     (inval_valid_q),
      .inval_all       (inval_all_q),
      .inval_page      (inval_page_q),
      .granted         (granted),
      .waiting_next    (waiting_next[t]),
      .still_waiting   (still_waiting[t]),
      .closing         (closing[t]),
      .base_position   (base_position[t]),
      .slot_write      (slot_write[t]),
      .line_set        (line_set[t]),
      .line_tag        (line_tag[t])
    );
  end

  // ---------------------------------------------------------------------------
  // Write request
  // ---------------------------------------------------------------------------

  // fill_ready is low while a line waits, so at most one line waits at a
  // time, the requests of the two threads need no arbiter and one write data
  // register serves both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      wr_req     <= 1'b0;
    end else begin
      fill_ready <= ~|waiting_next;
      wr_req     <= |still_waiting & ~wr_grant;
    end
  end

  // The tag is loaded in every cycle in which fill_ready is high, because the
  // last such cycle before a line waits is the one that closes it. This keeps
  // the late frame checks off the load enable.
  always_ff @(posedge clk) begin
    if (fill_ready) begin
      wr_set <= line_set[fill_thread];
      wr_tag <= line_tag[fill_thread];
    end
  end

  // The write data register loads the closed line one cycle after its last
  // beat, together with that beat's staged slots.
  logic [THREADS-1:0] write_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_load <= '0;
    else
      write_load <= closing;
  end

  // ---------------------------------------------------------------------------
  // Fill stage and line buffers
  // ---------------------------------------------------------------------------

  // Position of the beat's first micro-op in its line, one-hot
  logic [SLOTS-1:0] position_equal;

  always_ff @(posedge clk) begin
    for (int d = 0; d < SLOTS; d++)
      position_equal[d] <= base_position[fill_thread] == COUNT_W'(d);
  end

  for (genvar m = 0; m < BYTES; m++) begin : g_byte

    logic [FILL_SLOTS-1:0][7:0]         stage_byte;
    logic [SLOTS-1:0][7:0]              shift_byte;
    logic [THREADS-1:0][SLOTS-1:0][7:0] line_byte;
    logic [THREADS-1:0][SLOTS-1:0][7:0] line_next;
    logic [SLOTS-1:0][7:0]              write_byte;

    // Fill stage
    always_ff @(posedge clk) begin
      for (int j = 0; j < FILL_SLOTS; j++)
        stage_byte[j] <= fill_uop[UOP_W*j + 8*m +: 8];
    end

    // Shift to the line position
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      always_comb begin
        shift_byte[k] = '0;
        for (int j = 0; j < FILL_SLOTS && j <= k; j++)
          shift_byte[k] = shift_byte[k] | ({8{position_equal[k-j]}} & stage_byte[j]);
      end

      assign wr_data[UOP_W*k + 8*m +: 8] = write_byte[k];
    end

    // Line buffers
    always_comb begin
      for (int t = 0; t < THREADS; t++)
        for (int k = 0; k < SLOTS; k++)
          line_next[t][k] = slot_write[t][k] ? shift_byte[k] : line_byte[t][k];
    end

    always_ff @(posedge clk) begin
      line_byte <= line_next;
    end

    // Write data
    always_ff @(posedge clk) begin
      if (|write_load)
        write_byte <= write_load[1] ? line_next[1] : line_next[0];
    end

  end

endmodule
