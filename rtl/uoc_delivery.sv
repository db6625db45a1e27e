// =============================================================================
// uoc_delivery.sv : delivery crossbar, packers and line builder
// =============================================================================

module uoc_delivery
  import uoc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [DELIVERY_CHAINS-1:0]   scan_in,
  output logic [DELIVERY_CHAINS-1:0]   scan_out,

  // Read data of the four banks (L4)
  input  logic [LINE_W-1:0]            rd_data0,
  input  logic [LINE_W-1:0]            rd_data1,
  input  logic [LINE_W-1:0]            rd_data2,
  input  logic [LINE_W-1:0]            rd_data3,

  // Read descriptors, registered at the top at the grant edge
  input  logic [THREADS-1:0]           rdd_first_valid,
  input  logic [THREADS*BANK_W-1:0]    rdd_first_bank,
  input  logic [THREADS*COUNT_W-1:0]   rdd_first_count,
  input  logic [THREADS-1:0]           rdd_second_valid,
  input  logic [THREADS*BANK_W-1:0]    rdd_second_bank,
  input  logic [THREADS*COUNT_W-1:0]   rdd_second_count,

  // Micro-op queue (L5 registers drive the top's pins)
  output logic [THREADS-1:0]           uop_valid,
  output logic [THREADS*COUNT_W-1:0]   uop_count,
  output logic [THREADS*LINE_W-1:0]    uop_data,

  // Decoder fills, straight from the top's pins
  input  logic                         fill_valid,
  input  logic                         fill_thread,
  input  logic                         fill_first,
  input  logic                         fill_last,
  input  logic [ADDR_W-1:0]            fill_addr,
  input  logic [MODE_W-1:0]            fill_isa_mode,
  input  logic                         fill_fused,
  input  logic [2:0]                   fill_count,
  input  logic [4*UOP_W-1:0]           fill_uop,
  input  logic [END_W-1:0]             fill_end_offset,
  output logic                         fill_ready,
  input  logic                         fill_disable,

  // Line write request to the top's grant
  output logic                         wr_req,
  output logic [SET_W-1:0]             wr_set,
  output logic [TAG_W-1:0]             wr_tag,
  output logic [LINE_W-1:0]            wr_data,
  input  logic                         wr_grant,

  // Invalidation, registered here
  input  logic                         inval_valid,
  input  logic                         inval_all,
  input  logic [PAGE_W-1:0]            inval_page
);

  // Scan chains are stitched in the layout, so the RTL leaves them open.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Crossbar, one lane per thread
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < THREADS; t++) begin : g_thread

    logic [LINE_W-1:0] first_line;
    logic [LINE_W-1:0] second_line;

    // Line registers (L4)
    uoc_line_select u_line_select (
      .clk          (clk),
      .rd_data0     (rd_data0),
      .rd_data1     (rd_data1),
      .rd_data2     (rd_data2),
      .rd_data3     (rd_data3),
      .first_bank   (rdd_first_bank[BANK_W*t +: BANK_W]),
      .second_bank  (rdd_second_bank[BANK_W*t +: BANK_W]),
      .first_line   (first_line),
      .second_line  (second_line)
    );

    // Packer and output register (L5)
    uoc_packer u_packer (
      .clk          (clk),
      .rst_n        (rst_n),
      .first_valid  (rdd_first_valid[t]),
      .first_count  (rdd_first_count[COUNT_W*t +: COUNT_W]),
      .second_valid (rdd_second_valid[t]),
      .second_count (rdd_second_count[COUNT_W*t +: COUNT_W]),
      .first_line   (first_line),
      .second_line  (second_line),
      .uop_valid    (uop_valid[t]),
      .uop_count    (uop_count[COUNT_W*t +: COUNT_W]),
      .uop_data     (uop_data[LINE_W*t +: LINE_W])
    );

  end

  // ---------------------------------------------------------------------------
  // Line builder
  // ---------------------------------------------------------------------------

  uoc_line_builder u_line_builder (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_valid      (fill_valid),
    .fill_thread     (fill_thread),
    .fill_first      (fill_first),
    .fill_last       (fill_last),
    .fill_addr       (fill_addr),
    .fill_isa_mode   (fill_isa_mode),
    .fill_fused      (fill_fused),
    .fill_count      (fill_count),
    .fill_uop        (fill_uop),
    .fill_end_offset (fill_end_offset),
    .fill_ready      (fill_ready),
    .fill_disable    (fill_disable),
    .wr_req          (wr_req),
    .wr_set          (wr_set),
    .wr_tag          (wr_tag),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .inval_valid     (inval_valid),
    .inval_all       (inval_all),
    .inval_page      (inval_page)
  );

endmodule
