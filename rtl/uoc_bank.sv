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

  // Hit reports, registered at the top's inputs (L2)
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

  // Line store
  uoc_line_ram u_line_ram (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (wr_data),
    .rdata (rd_data)
  );

endmodule
