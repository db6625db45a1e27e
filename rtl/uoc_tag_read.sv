// =============================================================================
// uoc_tag_read.sv : registered 32:1 read port of one tag half
// =============================================================================

module uoc_tag_read
  import uoc_pkg::*;
(
  input  logic                                                       clk,
  input  logic                                                       rst_n,
  input  logic [SETS/2-1:0][WAYS_PER_BANK*(TAG_W+1)-1:0]             rows,

  // Lookup, registered here (L1)
  input  logic                                                       lookup_valid,
  input  logic [SETS/2-1:0]                                          row_select,
  input  logic [PAGE_W+OFFSET_W+MODE_W:0]                            key,

  // Read registers (L2a), mismatch bit 0 for the variant, then address groups
  output logic [WAYS_PER_BANK-1:0]                                   live,
  output logic [WAYS_PER_BANK-1:0][(PAGE_W+OFFSET_W+MODE_W+11)/12:0] mismatch,
  output logic [WAYS_PER_BANK-1:0][END_W+COUNT_W:0]                  fields
);

  localparam int ROWS      = SETS / 2;
  localparam int ENTRY_W   = TAG_W + 1;
  localparam int ADDRESS_W = PAGE_W + OFFSET_W + MODE_W;
  localparam int GROUPS    = (ADDRESS_W + 11) / 12;
  localparam int KEY_W     = ADDRESS_W + 1;
  localparam int KEY_LSB   = COUNT_W + END_W;
  localparam int VALID_BIT = TAG_W;

  logic                                  lookup_valid_q;
  logic [KEY_W-1:0]                      key_q;
  logic [WAYS_PER_BANK-1:0][ROWS-1:0]    row_select_q;
  logic [WAYS_PER_BANK-1:0]              live_q;
  logic [WAYS_PER_BANK-1:0][GROUPS:0]    mismatch_q;
  logic [WAYS_PER_BANK-1:0][KEY_LSB:0]   fields_q;

  // Lookup registers (L1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_q <= key;
  end

  // Row-select copies (L1)
  // Every way keeps its own copy of the one-hot select, so that each flop
  // drives only the 57 bits of its way and is placed beside them.
  for (genvar w = 0; w < WAYS_PER_BANK; w++) begin : g_select
    always_ff @(posedge clk) begin
      row_select_q[w] <= row_select;
    end
  end

  for (genvar w = 0; w < WAYS_PER_BANK; w++) begin : g_way
    logic [ROWS-1:0][ENTRY_W-1:0]   level0;
    logic [ROWS/2-1:0][ENTRY_W-1:0] level1;
    logic [ROWS/4-1:0][ENTRY_W-1:0] level2;
    logic [ROWS/8-1:0][ENTRY_W-1:0] level3;
    logic [1:0][ENTRY_W-1:0]        level4;
    logic [ENTRY_W-1:0]             entry;
    logic [KEY_W-1:0]               differ;
    logic [GROUPS:0]                groups;

    // Row masks
    for (genvar k = 0; k < ROWS; k++) begin : g_level0
      assign level0[k] = rows[k][w*ENTRY_W +: ENTRY_W] & {ENTRY_W{row_select_q[w][k]}};
    end

    // Balanced OR tree
    for (genvar k = 0; k < ROWS/2; k++) begin : g_level1
      assign level1[k] = level0[2*k] | level0[2*k+1];
    end

    for (genvar k = 0; k < ROWS/4; k++) begin : g_level2
      assign level2[k] = level1[2*k] | level1[2*k+1];
    end

    for (genvar k = 0; k < ROWS/8; k++) begin : g_level3
      assign level3[k] = level2[2*k] | level2[2*k+1];
    end

    for (genvar k = 0; k < 2; k++) begin : g_level4
      assign level4[k] = level3[2*k] | level3[2*k+1];
    end

    assign entry = level4[0] | level4[1];

    // First compare levels
    // The key is compared ahead of the read register and the address bits
    // are reduced in groups of twelve, to move three gate levels out of the
    // compare and report cycle. The variant compare is kept as a bit of its
    // own, so that a change of the variant rule touches only the compare.
    assign differ = entry[KEY_LSB +: KEY_W] ^ key_q;

    always_comb begin
      groups    = '0;
      groups[0] = differ[0];
      for (int i = 1; i < KEY_W; i++) begin
        groups[(i+11)/12] = groups[(i+11)/12] | differ[i];
      end
    end

    // Read registers (L2a)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live_q[w] <= 1'b0;
      end else begin
        live_q[w] <= lookup_valid_q & entry[VALID_BIT];
      end
    end

    always_ff @(posedge clk) begin
      mismatch_q[w] <= groups;
      fields_q[w]   <= entry[KEY_LSB:0];
    end
  end

  assign live     = live_q;
  assign mismatch = mismatch_q;
  assign fields   = fields_q;

endmodule
