// =============================================================================
// uoc_grant_checks.sv : bench checks bound into the bank grant
// =============================================================================

// The grant writes a line without looking at wr_req in the grant cycle, so
// the bench checks that the request is up whenever a bank is open for it.
module uoc_grant_checks
  import uoc_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             wr_req,
  input logic [BANKS-1:0] write_open
);

  always @(posedge clk) begin
    if (rst_n && |write_open && !wr_req) begin
      $error("BENCH FAIL: a bank is open for a write while wr_req is low (write_open %b)", write_open);
    end
  end

endmodule

bind uoc_grant uoc_grant_checks u_grant_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .wr_req     (wr_req),
  .write_open (write_open)
);
