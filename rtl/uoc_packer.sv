// =============================================================================
// uoc_packer.sv : micro-op packer and output register of one thread
// =============================================================================

module uoc_packer
  import uoc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Read descriptor counts, one cycle ahead of their lines
  input  logic               first_valid,
  input  logic [COUNT_W-1:0] first_count,
  input  logic               second_valid,
  input  logic [COUNT_W-1:0] second_count,

  // Line registers
  input  logic [LINE_W-1:0]  first_line,
  input  logic [LINE_W-1:0]  second_line,

  // Output register
  output logic               uop_valid,
  output logic [COUNT_W-1:0] uop_count,
  output logic [LINE_W-1:0]  uop_data
);

  localparam int BYTES    = UOP_W / 8;
  localparam int LEFTOVER = 2 * SLOTS - 1;
  localparam int STREAM   = LEFTOVER + SLOTS;
  localparam int TOTAL_W  = $clog2(STREAM + 1);

  // ---------------------------------------------------------------------------
  // Counts of the next packing
  // ---------------------------------------------------------------------------

  logic [TOTAL_W-1:0] pack_total;
  logic [COUNT_W-1:0] leftover_count;
  logic [COUNT_W-1:0] first_in;
  logic [COUNT_W-1:0] second_in;
  logic [TOTAL_W-1:0] joint_count;

  // The counts are forced to zero in reset, so every select clears and the
  // data registers need no reset of their own.
  assign leftover_count = (rst_n && pack_total > TOTAL_W'(SLOTS)) ? COUNT_W'(pack_total - TOTAL_W'(SLOTS)) : '0;
  assign first_in       = (rst_n && first_valid) ? first_count : '0;
  assign second_in      = (rst_n && second_valid) ? second_count : '0;
  assign joint_count    = TOTAL_W'(leftover_count) + TOTAL_W'(first_in);

  // Count decodes
  logic [SLOTS-1:0]    leftover_equal;
  logic [SLOTS-1:0]    first_above;
  logic [2*SLOTS-1:0]  joint_equal;
  logic [SLOTS-1:0]    second_above;

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      leftover_equal[c] = leftover_count == COUNT_W'(c);
      first_above[c]    = first_in > COUNT_W'(c);
      second_above[c]   = second_in > COUNT_W'(c);
    end

    for (int c = 0; c < 2 * SLOTS; c++)
      joint_equal[c] = joint_count == TOTAL_W'(c);
  end

  always_ff @(posedge clk) begin
    pack_total <= joint_count + TOTAL_W'(second_in);
  end

  // Output count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_valid <= 1'b0;
      uop_count <= '0;
    end else begin
      uop_valid <= pack_total != '0;
      uop_count <= (pack_total > TOTAL_W'(SLOTS)) ? COUNT_W'(SLOTS) : COUNT_W'(pack_total);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot selects
  // ---------------------------------------------------------------------------

  // Position p of the stream takes first-line slot s when the leftover holds
  // p - s micro-ops, and second-line slot s when the leftover and the first
  // line together hold p - s. Leftover slot p stays at position p without a
  // select, because every leftover slot past the leftover count is zero.
  // Stream positions past the total get no select, so they load zeros, and
  // the reset clears the register within three cycles.
  //
  // Each select is registered on its own, one cycle ahead of its lines, so
  // that a flop drives only the 64 bits of one slot.
  logic [STREAM-1:0][SLOTS-1:0] first_select;
  logic [STREAM-1:0][SLOTS-1:0] second_select;

  for (genvar p = 0; p < STREAM; p++) begin : g_position
    for (genvar s = 0; s < SLOTS; s++) begin : g_source

      if (p >= s && p - s < SLOTS) begin : g_first
        logic select;

        always_ff @(posedge clk) begin
          select <= leftover_equal[p-s] & first_above[s];
        end

        assign first_select[p][s] = select;
      end else begin : g_no_first
        assign first_select[p][s] = 1'b0;
      end

      if (p >= s && p - s < 2 * SLOTS) begin : g_second
        logic select;

        always_ff @(posedge clk) begin
          select <= joint_equal[p-s] & second_above[s];
        end

        assign second_select[p][s] = select;
      end else begin : g_no_second
        assign second_select[p][s] = 1'b0;
      end

    end
  end

  // ---------------------------------------------------------------------------
  // Byte slices
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < BYTES; m++) begin : g_byte

    logic [SLOTS-1:0][7:0]    first_byte;
    logic [SLOTS-1:0][7:0]    second_byte;
    logic [STREAM-1:0][7:0]   stream_byte;
    logic [LEFTOVER-1:0][7:0] leftover_byte;
    logic [SLOTS-1:0][7:0]    out_byte;

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign first_byte[k]                = first_line[UOP_W*k + 8*m +: 8];
      assign second_byte[k]               = second_line[UOP_W*k + 8*m +: 8];
      assign uop_data[UOP_W*k + 8*m +: 8] = out_byte[k];
    end

    // Stream of leftover, first line and second line
    always_comb begin
      for (int p = 0; p < STREAM; p++) begin
        stream_byte[p] = (p < LEFTOVER) ? leftover_byte[p] : '0;
        for (int s = 0; s < SLOTS; s++) begin
          stream_byte[p] = stream_byte[p] | ({8{first_select[p][s]}} & first_byte[s]);
          stream_byte[p] = stream_byte[p] | ({8{second_select[p][s]}} & second_byte[s]);
        end
      end
    end

    // First eight out, the rest kept
    always_ff @(posedge clk) begin
      out_byte      <= stream_byte[SLOTS-1:0];
      leftover_byte <= stream_byte[STREAM-1:SLOTS];
    end

  end

endmodule
