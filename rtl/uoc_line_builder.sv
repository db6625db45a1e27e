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
  localparam int START_W    = TAG_W - END_W - COUNT_W;

  // ---------------------------------------------------------------------------
  // Fill input stage
  // ---------------------------------------------------------------------------

  // Every fill pin ends at this stage or at the accept term, so the frame
  // checks run from registers, one cycle after the beat is accepted.
  logic                accept;
  logic                beat;
  logic                beat_thread;
  logic                beat_first;
  logic                beat_last;
  logic [ADDR_W-1:0]   beat_addr;
  logic [MODE_W-1:0]   beat_isa_mode;
  logic                beat_fused;
  logic [2:0]          beat_count;
  logic [END_W-1:0]    beat_end_offset;

  assign accept = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat <= 1'b0;
    else
      beat <= accept;
  end

  always_ff @(posedge clk) begin
    beat_thread     <= fill_thread;
    beat_first      <= fill_first;
    beat_last       <= fill_last;
    beat_addr       <= fill_addr;
    beat_isa_mode   <= fill_isa_mode;
    beat_fused      <= fill_fused;
    beat_count      <= fill_count;
    beat_end_offset <= fill_end_offset;
  end

  // Thread and end offset of the last beat taken, held until the next beat.
  // No beat is taken while a line waits, so they belong to that line.
  logic             line_thread;
  logic [END_W-1:0] line_end_offset;

  always_ff @(posedge clk) begin
    if (beat) begin
      line_thread     <= beat_thread;
      line_end_offset <= beat_end_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Control input registers
  // ---------------------------------------------------------------------------

  // fill_disable arrives late from the top's control register. It passes two
  // registers, the second keeping it in step with the fill input stage, so
  // that it acts on the beats accepted one edge after the pin changes.
  logic              disable_stage;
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
    disable_stage  <= fill_disable;
    fill_disable_q <= disable_stage;
    inval_all_q    <= inval_all;
    inval_page_q   <= inval_page;
  end

  // ---------------------------------------------------------------------------
  // Frames, one per thread
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0]              waiting_next;
  logic [THREADS-1:0]              still_waiting;
  logic [THREADS-1:0][COUNT_W-1:0] base_position;
  logic [THREADS-1:0][SLOTS-1:0]   slot_write;
  logic [THREADS-1:0][SET_W-1:0]   line_set;
  logic [THREADS-1:0][START_W-1:0] line_start;
  logic [THREADS-1:0][COUNT_W-1:0] line_count;

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    uoc_fill_frame u_frame (
      .clk             (clk),
      .rst_n           (rst_n),
      .thread          (1'(t)),
      .beat            (beat),
      .beat_thread     (beat_thread),
      .beat_first      (beat_first),
      .beat_last       (beat_last),
      .beat_addr       (beat_addr),
      .beat_isa_mode   (beat_isa_mode),
      .beat_fused      (beat_fused),
      .beat_count      (beat_count),
      .beat_end_offset (beat_end_offset),
      .fill_disable    (fill_disable_q),
      .inval_valid     (inval_valid_q),
      .inval_all       (inval_all_q),
      .inval_page      (inval_page_q),
      .granted         (granted),
      .waiting_next    (waiting_next[t]),
      .still_waiting   (still_waiting[t]),
      .base_position   (base_position[t]),
      .slot_write      (slot_write[t]),
      .line_set        (line_set[t]),
      .line_start      (line_start[t]),
      .line_count      (line_count[t])
    );
  end

  // ---------------------------------------------------------------------------
  // Write request
  // ---------------------------------------------------------------------------

  // fill_ready is low while a line waits, so at most one line waits at a
  // time, the requests of the two threads need no arbiter and one write data
  // register serves both. An accepted last beat lowers fill_ready at once,
  // before its frame is checked, to keep a second line from closing behind
  // it. A last beat of a dropped frame therefore holds fill_ready low for one
  // cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      wr_req     <= 1'b0;
    end else begin
      fill_ready <= ~|waiting_next & ~(accept & fill_last);
      wr_req     <= |still_waiting & ~wr_grant;
    end
  end

  // The request fields load in every cycle and drive the pins directly. Their
  // sources hold still while a line waits.
  always_ff @(posedge clk) begin
    wr_set <= line_set[line_thread];
    wr_tag <= {line_start[line_thread], line_end_offset, line_count[line_thread]};
  end

  // ---------------------------------------------------------------------------
  // Fill data and line buffers
  // ---------------------------------------------------------------------------

  // Position of the beat's first micro-op in its line, one-hot
  logic [SLOTS-1:0] position_equal;

  always_ff @(posedge clk) begin
    for (int d = 0; d < SLOTS; d++)
      position_equal[d] <= base_position[beat_thread] == COUNT_W'(d);
  end

  for (genvar m = 0; m < BYTES; m++) begin : g_byte

    logic [FILL_SLOTS-1:0][7:0]         stage_byte;
    logic [FILL_SLOTS-1:0][7:0]         beat_byte;
    logic [SLOTS-1:0][7:0]              shift_byte;
    logic [THREADS-1:0][SLOTS-1:0][7:0] line_byte;
    logic [THREADS-1:0][SLOTS-1:0][7:0] line_next;
    logic [SLOTS-1:0][7:0]              write_byte;

    // Fill input stage, then in step with the slot writes
    always_ff @(posedge clk) begin
      for (int j = 0; j < FILL_SLOTS; j++)
        stage_byte[j] <= fill_uop[UOP_W*j + 8*m +: 8];
      beat_byte <= stage_byte;
    end

    // Shift to the line position
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      always_comb begin
        shift_byte[k] = '0;
        for (int j = 0; j < FILL_SLOTS && j <= k; j++)
          shift_byte[k] = shift_byte[k] | ({8{position_equal[k-j]}} & beat_byte[j]);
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

    // Write data, loaded in every cycle from the thread of the last beat. It
    // holds the closed line from the rise of wr_req.
    always_ff @(posedge clk) begin
      write_byte <= line_next[line_thread];
    end

  end

endmodule
