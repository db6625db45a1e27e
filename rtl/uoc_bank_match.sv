// =============================================================================
// uoc_bank_match.sv : tag compare and lowest-way report of one port
// =============================================================================

module uoc_bank_match
  import uoc_pkg::*;
(
  // Read registers of the port
  input  logic [WAYS_PER_BANK-1:0]                                   live,
  input  logic [WAYS_PER_BANK-1:0][(PAGE_W+OFFSET_W+MODE_W+11)/12:0] mismatch,
  input  logic [WAYS_PER_BANK-1:0][END_W+COUNT_W:0]                  fields,
  output logic [REPORT_W-1:0]                                        report
);

  // Fields, LSB first
  localparam int COUNT_LSB   = 0;
  localparam int END_LSB     = COUNT_LSB + COUNT_W;
  localparam int VARIANT_BIT = END_LSB + END_W;

  logic [WAYS_PER_BANK-1:0] match;
  logic [WAY_W-1:0]         way;
  logic [VARIANT_BIT:0]     chosen;

  // Compare
  for (genvar w = 0; w < WAYS_PER_BANK; w++) begin : g_compare
    assign match[w] = live[w] & ~|mismatch[w];
  end

  // Lowest way
  // The fields of a miss are don't-care, so the highest way is the default
  // and no hit gate is needed behind the priority select.
  always_comb begin
    way    = WAY_W'(WAYS_PER_BANK - 1);
    chosen = fields[WAYS_PER_BANK-1];
    for (int w = WAYS_PER_BANK - 2; w >= 0; w--) begin
      if (match[w]) begin
        way    = WAY_W'(w);
        chosen = fields[w];
      end
    end
  end

  assign report = {|match, way, chosen[VARIANT_BIT], chosen[COUNT_LSB +: COUNT_W], chosen[END_LSB +: END_W]};

endmodule
