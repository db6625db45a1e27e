// =============================================================================
// uoc_tag_entry.sv : one tag entry with clock gate and page compare
// =============================================================================

module uoc_tag_entry
  import uoc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Tag write
  input  logic              write_select,
  input  logic              write_valid,
  input  logic [TAG_W-1:0]  write_tag,

  // Invalidation
  input  logic              inval_valid,
  input  logic              inval_all,
  input  logic [PAGE_W-1:0] inval_page,

  // {valid, tag}
  output logic [TAG_W:0]    entry
);

  localparam int PAGE_LSB = TAG_W - PAGE_W;

  logic             valid;
  logic [TAG_W-1:0] tag;
  logic             page_match;
  logic             clear;
  logic             enable;
  logic             gated_clk;

  // Invalidation compare
  assign page_match = tag[PAGE_LSB +: PAGE_W] == inval_page;
  assign clear      = inval_valid & (inval_all | page_match);

  // Clock gate
  // The gate stays open in reset, because the valid bit is cleared by a
  // synchronous reset on the gated clock.
  assign enable = write_select | clear | ~rst_n;

  uoc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // Valid bit
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= write_select & write_valid;
    end
  end

  // Tag fields
  // The fields load the write bus whenever the gate opens. An entry that
  // opens for a clear alone is left invalid, so its fields are never read.
  always_ff @(posedge gated_clk) begin
    tag <= write_tag;
  end

  assign entry = {valid, tag};

endmodule
