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

endmodule
