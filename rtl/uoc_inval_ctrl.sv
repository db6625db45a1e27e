// =============================================================================
// uoc_inval_ctrl.sv : page invalidation and flush control
// =============================================================================

module uoc_inval_ctrl
  import uoc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Instruction cache
  input  logic              inval_valid,
  input  logic [PAGE_W-1:0] inval_page,
  output logic              inval_ready,

  // Flush from the register block, and a flush due in the next cycle
  input  logic              flush,
  input  logic              flush_next,

  // To the banks and the line builder
  output logic              part_inval_valid,
  output logic              part_inval_all,
  output logic [PAGE_W-1:0] part_inval_page,

  // No write in the cycle after an invalidation reaches the partitions
  output logic              write_block_next
);

  logic inval_accept;

  // The pin is not ready in the cycle of a flush, so the two never meet.
  // A write granted at the accept edge's next edge is still cleared with
  // the page at the edge after, so the block starts from the register and
  // the pin's late accept stays off the write grant.
  assign inval_accept     = (inval_valid & inval_ready) | flush;
  assign write_block_next = part_inval_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_ready      <= 1'b0;
      part_inval_valid <= 1'b0;
      part_inval_all   <= 1'b0;
    end else begin
      inval_ready      <= ~flush_next;
      part_inval_valid <= inval_accept;
      part_inval_all   <= flush;
    end
  end

  always_ff @(posedge clk) begin
    part_inval_page <= inval_page;
  end

endmodule
