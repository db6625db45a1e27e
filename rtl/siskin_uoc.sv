// =============================================================================
// siskin_uoc.sv : micro-op cache top level
// =============================================================================

module siskin_uoc
  import uoc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,

  // Fetch, north edge
  input  logic [THREADS-1:0]          lookup_valid,
  input  logic [THREADS*ADDR_W-1:0]   lookup_addr,
  input  logic [THREADS*MODE_W-1:0]   lookup_isa_mode,
  input  logic [THREADS-1:0]          lookup_fused,
  output logic [THREADS-1:0]          lookup_ready,
  output logic [THREADS-1:0]          lookup_resp_valid,
  output logic [THREADS-1:0]          lookup_resp_hit,
  output logic [THREADS-1:0]          lookup_resp_fused,
  output logic [THREADS*5-1:0]        lookup_resp_count,
  output logic [THREADS*ADDR_W-1:0]   lookup_resp_next_addr,

  // Decoders, west edge
  input  logic                        fill_valid,
  input  logic                        fill_thread,
  input  logic                        fill_first,
  input  logic                        fill_last,
  input  logic [ADDR_W-1:0]           fill_addr,
  input  logic [MODE_W-1:0]           fill_isa_mode,
  input  logic                        fill_fused,
  input  logic [2:0]                  fill_count,
  input  logic [4*UOP_W-1:0]          fill_uop,
  input  logic [END_W-1:0]            fill_end_offset,
  output logic                        fill_ready,

  // Micro-op queue, south edge
  output logic [THREADS-1:0]          uop_valid,
  output logic [THREADS*COUNT_W-1:0]  uop_count,
  output logic [THREADS*LINE_W-1:0]   uop_data,
  input  logic [THREADS*COUNT_W-1:0]  uop_credit,

  // Instruction cache invalidation, east edge
  input  logic                        inval_valid,
  input  logic [PAGE_W-1:0]           inval_page,
  output logic                        inval_ready,

  // Register port on reg_clk, east edge
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [5:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // Scan
  input  logic                        scan_en,
  input  logic [CHAINS-1:0]           scan_in,
  output logic [CHAINS-1:0]           scan_out
);

endmodule
