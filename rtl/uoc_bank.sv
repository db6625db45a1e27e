// =============================================================================
// uoc_bank.sv : bank partition, tag file and data macros
// =============================================================================

module uoc_bank
  import uoc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [BANK_CHAINS-1:0]      scan_in,
  output logic [BANK_CHAINS-1:0]      scan_out,

  // Compare address, registered here (L1)
  input  logic [THREADS-1:0]          cmp_valid,
  input  logic [THREADS*ADDR_W-1:0]   cmp_addr,
  input  logic [THREADS*MODE_W-1:0]   cmp_isa_mode,
  input  logic [THREADS-1:0]          cmp_fused,

  // Hit reports, registered at the top's inputs (L2b)
  output logic [THREADS*REPORT_W-1:0] hit_main,
  output logic [THREADS*REPORT_W-1:0] hit_probe,

  // Macro access, combinational from the top's grant (L3)
  input  logic                        mem_ce,
  input  logic                        mem_we,
  input  logic [LINE_ADDR_W-1:0]      mem_addr,
  input  logic [LINE_W-1:0]           wr_data,
  output logic [LINE_W-1:0]           rd_data,

  // Tag write, registered here at the grant edge
  input  logic                        tagw_valid,
  input  logic [SET_W-1:0]            tagw_set,
  input  logic [WAY_W-1:0]            tagw_way,
  input  logic [TAG_W-1:0]            tagw_tag,

  // Invalidation, registered here
  input  logic                        inval_valid,
  input  logic                        inval_all,
  input  logic [PAGE_W-1:0]           inval_page
);

  localparam int ROWS         = SETS / 2;
  localparam int KEY_W        = PAGE_W + OFFSET_W + MODE_W + 1;
  localparam int GROUPS       = (PAGE_W + OFFSET_W + MODE_W + 11) / 12;
  localparam int SET_LSB      = OFFSET_W;
  localparam int PAGE_LSB     = SET_LSB + SET_W;
  localparam int TAG_PAGE_LSB = TAG_W - PAGE_W;
  localparam int CLEAR_GROUPS = SETS / 16;

  // ---------------------------------------------------------------------------
  // Lookup (L1)
  // ---------------------------------------------------------------------------

  // The lookup is registered in the read ports of both tag halves, each with
  // its own key, so that the row selects and the key compare stay beside the
  // tags. Only the set parity is registered here, for the swap at the pins.

  logic [THREADS-1:0][SET_W-1:0]    lookup_set;
  logic [THREADS-1:0][ROWS-1:0]     odd_rows;
  logic [THREADS-1:0][ROWS-1:0]     even_rows;
  logic [THREADS-1:0]               even_valid;
  logic [THREADS-1:0][KEY_W-1:0]    even_key;
  logic [THREADS-1:0][KEY_W-1:0]    odd_key;
  logic [THREADS-1:0]               odd_set_q;

  for (genvar t = 0; t < THREADS; t++) begin : g_lookup
    logic [PAGE_W-1:0]   page;
    logic [OFFSET_W-1:0] offset;
    logic [MODE_W-1:0]   isa_mode;

    assign lookup_set[t] = cmp_addr[ADDR_W*t+SET_LSB +: SET_W];
    assign page          = cmp_addr[ADDR_W*t+PAGE_LSB +: PAGE_W];
    assign offset        = cmp_addr[ADDR_W*t +: OFFSET_W];
    assign isa_mode      = cmp_isa_mode[MODE_W*t +: MODE_W];

    // Row decode
    // The odd half always reads row s/2. The even half reads the next row
    // for an odd set, and set 63 wraps to row 0, where its probe is forced
    // to miss.
    for (genvar k = 0; k < ROWS; k++) begin : g_row
      assign odd_rows[t][k] = lookup_set[t][SET_W-1:1] == (SET_W-1)'(k);
    end

    assign even_rows[t] = lookup_set[t][0] ? {odd_rows[t][ROWS-2:0], odd_rows[t][ROWS-1]} : odd_rows[t];

    // Keys of the two halves
    // An even set has its main read in the even half and its probe in the
    // odd half, an odd set the reverse. The probe key has offset 0.
    assign even_valid[t] = cmp_valid[t] & ~&lookup_set[t];
    assign even_key[t]   = {page, lookup_set[t][0] ? OFFSET_W'(0) : offset, isa_mode, cmp_fused[t]};
    assign odd_key[t]    = {page, lookup_set[t][0] ? offset : OFFSET_W'(0), isa_mode, cmp_fused[t]};

    always_ff @(posedge clk) begin
      odd_set_q[t] <= lookup_set[t][0];
    end
  end

  // ---------------------------------------------------------------------------
  // Tag write and invalidation
  // ---------------------------------------------------------------------------

  logic                                     tagw_valid_q;
  logic [SET_W-1:0]                         tagw_set_q;
  logic [WAY_W-1:0]                         tagw_way_q;
  logic [TAG_W-1:0]                         tagw_tag_q;
  logic [1:0][CLEAR_GROUPS-1:0]             inval_valid_q;
  logic [1:0][CLEAR_GROUPS-1:0]             inval_all_q;
  logic [1:0][CLEAR_GROUPS-1:0][PAGE_W-1:0] inval_page_q;
  logic [1:0]                               write_cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tagw_valid_q <= 1'b0;
    end else begin
      tagw_valid_q <= tagw_valid;
    end
  end

  always_ff @(posedge clk) begin
    tagw_set_q <= tagw_set;
    tagw_way_q <= tagw_way;
    tagw_tag_q <= tagw_tag;
  end

  // Invalidation copies
  // Every group of eight rows in each half has its own copy, so that no copy
  // fans out to more than 24 page compares.
  for (genvar h = 0; h < 2; h++) begin : g_inval
    for (genvar g = 0; g < CLEAR_GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          inval_valid_q[h][g] <= 1'b0;
        end else begin
          inval_valid_q[h][g] <= inval_valid;
        end
      end

      always_ff @(posedge clk) begin
        inval_all_q[h][g]  <= inval_all;
        inval_page_q[h][g] <= inval_page;
      end
    end

    // Write against a clear of the same edge
    // A line written while its page is being cleared is written invalid,
    // because the compare in the entry still sees the old tag at that edge.
    assign write_cleared[h] = inval_valid_q[h][0] & (inval_all_q[h][0] | (tagw_tag_q[TAG_PAGE_LSB +: PAGE_W] == inval_page_q[h][0]));
  end

  // ---------------------------------------------------------------------------
  // Tag file
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0][WAYS_PER_BANK-1:0]                  even_live;
  logic [THREADS-1:0][WAYS_PER_BANK-1:0][GROUPS:0]        even_mismatch;
  logic [THREADS-1:0][WAYS_PER_BANK-1:0][END_W+COUNT_W:0] even_fields;
  logic [THREADS-1:0][WAYS_PER_BANK-1:0]                  odd_live;
  logic [THREADS-1:0][WAYS_PER_BANK-1:0][GROUPS:0]        odd_mismatch;
  logic [THREADS-1:0][WAYS_PER_BANK-1:0][END_W+COUNT_W:0] odd_fields;

  uoc_tag_half u_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (tagw_valid_q & ~tagw_set_q[0]),
    .write_row     (tagw_set_q[SET_W-1:1]),
    .write_way     (tagw_way_q),
    .write_valid   (~write_cleared[0]),
    .write_tag     (tagw_tag_q),
    .inval_valid   (inval_valid_q[0]),
    .inval_all     (inval_all_q[0]),
    .inval_page    (inval_page_q[0]),
    .read_valid    (even_valid),
    .read_rows     (even_rows),
    .read_key      (even_key),
    .read_live     (even_live),
    .read_mismatch (even_mismatch),
    .read_fields   (even_fields)
  );

  uoc_tag_half u_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (tagw_valid_q & tagw_set_q[0]),
    .write_row     (tagw_set_q[SET_W-1:1]),
    .write_way     (tagw_way_q),
    .write_valid   (~write_cleared[1]),
    .write_tag     (tagw_tag_q),
    .inval_valid   (inval_valid_q[1]),
    .inval_all     (inval_all_q[1]),
    .inval_page    (inval_page_q[1]),
    .read_valid    (cmp_valid),
    .read_rows     (odd_rows),
    .read_key      (odd_key),
    .read_live     (odd_live),
    .read_mismatch (odd_mismatch),
    .read_fields   (odd_fields)
  );

  // ---------------------------------------------------------------------------
  // Compare and report (L2b)
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0]               odd_set_read_q;

  always_ff @(posedge clk) begin
    odd_set_read_q <= odd_set_q;
  end

  // Each half compares beside its own read registers, and only the main and
  // probe swap is left at the pins.
  for (genvar t = 0; t < THREADS; t++) begin : g_compare
    logic [REPORT_W-1:0] even_report;
    logic [REPORT_W-1:0] odd_report;

    uoc_bank_match u_even_match (
      .live     (even_live[t]),
      .mismatch (even_mismatch[t]),
      .fields   (even_fields[t]),
      .report   (even_report)
    );

    uoc_bank_match u_odd_match (
      .live     (odd_live[t]),
      .mismatch (odd_mismatch[t]),
      .fields   (odd_fields[t]),
      .report   (odd_report)
    );

    assign hit_main[REPORT_W*t +: REPORT_W]  = odd_set_read_q[t] ? odd_report : even_report;
    assign hit_probe[REPORT_W*t +: REPORT_W] = odd_set_read_q[t] ? even_report : odd_report;
  end

  // ---------------------------------------------------------------------------
  // Line store
  // ---------------------------------------------------------------------------

  uoc_line_ram u_line_ram (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (wr_data),
    .rdata (rd_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
