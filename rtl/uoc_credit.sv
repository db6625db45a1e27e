// =============================================================================
// uoc_credit.sv : queue credits and packer leftover of one thread
// =============================================================================

module uoc_credit
  import uoc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Entries freed in the micro-op queue this cycle
  input  logic [COUNT_W-1:0]  returned,

  // This cycle's grant
  input  logic [COUNT_W-1:0]  first_count,
  input  logic [COUNT_W:0]    cross_count,
  input  logic                granted_first,
  input  logic                granted_cross,

  output logic                credit_flag_next,
  output logic                grant_ok
);

  // One cycle grants at most two full lines
  localparam int MOST_GRANTED = 2 * SLOTS;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W:0]   credits_none;
  logic [CREDIT_W:0]   credits_first;
  logic [CREDIT_W:0]   credits_cross;
  logic [CREDIT_W:0]   credits_next;

  // Each outcome of the grant is worked out ahead of it
  assign credits_none  = {1'b0, credits} + (CREDIT_W+1)'(returned);
  assign credits_first = credits_none - (CREDIT_W+1)'(first_count);
  assign credits_cross = credits_none - (CREDIT_W+1)'(cross_count);
  assign credits_next  = granted_cross ? credits_cross : granted_first ? credits_first : credits_none;

  assign credit_flag_next = credits_next >= (CREDIT_W+1)'(MOST_GRANTED);

  // ---------------------------------------------------------------------------
  // Packer leftover
  // ---------------------------------------------------------------------------

  // Copy of the packer's leftover as it will be once this cycle's lines
  // reach it. Eight slots leave the packer every cycle.
  logic [COUNT_W-1:0]  leftover;
  logic [COUNT_W:0]    stream_none;
  logic [COUNT_W:0]    stream_first;
  logic [COUNT_W:0]    stream_cross;
  logic [COUNT_W:0]    stream_next;
  logic                packer_flag_next;

  assign stream_none  = {1'b0, leftover};
  assign stream_first = {1'b0, leftover} + {1'b0, first_count};
  assign stream_cross = {1'b0, leftover} + cross_count;
  assign stream_next  = granted_cross ? stream_cross : granted_first ? stream_first : stream_none;

  // A thread is granted only while its leftover is at most 7, so that two
  // full lines later it still fits in 15 slots.
  assign packer_flag_next = stream_next < (COUNT_W+1)'(SLOTS + SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits  <= CREDIT_W'(QUEUE_ENTRIES);
      leftover <= '0;
      grant_ok <= 1'b1;
    end else begin
      credits  <= credits_next[CREDIT_W-1:0];
      leftover <= stream_next >= (COUNT_W+1)'(SLOTS) ? COUNT_W'(stream_next - (COUNT_W+1)'(SLOTS)) : '0;
      grant_ok <= credit_flag_next & packer_flag_next;
    end
  end

endmodule
