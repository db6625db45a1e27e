// =============================================================================
// uoc_sequencer.sv : lookup register, issue and stage copies of one thread
// =============================================================================

module uoc_sequencer
  import uoc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Fetch
  input  logic                lookup_valid,
  input  logic [ADDR_W-1:0]   lookup_addr,
  input  logic [MODE_W-1:0]   lookup_isa_mode,
  input  logic                lookup_fused,
  output logic                lookup_ready,

  // Compare address to the banks
  output logic                cmp_valid,
  output logic [ADDR_W-1:0]   cmp_addr,
  output logic [MODE_W-1:0]   cmp_isa_mode,
  output logic                cmp_fused,

  // Hit queue state and this cycle's grant
  input  logic [3:0]          queue_valid,
  input  logic                pop,
  input  logic                absorb,
  input  logic                absorb_variant,
  input  logic [COUNT_W-1:0]  absorb_count,
  input  logic [END_W-1:0]    absorb_end,
  input  logic                credit_flag_next,
  input  logic                inval_accepted,

  // L2a copy, written into the hit queue with the bank reports
  output logic                l2_valid,
  output logic [ADDR_W-1:0]   l2_addr,
  output logic [WINDOW_W-1:0] l2_window_next,
  output logic                l2_follows,
  output logic                l2_absorbed,
  output logic                l2_saved_variant,
  output logic [COUNT_W-1:0]  l2_saved_count,
  output logic [END_W-1:0]    l2_saved_end,

  // Lookups behind the L2a copy, in order
  output logic                l1_valid,
  output logic                l1_follows,
  output logic                l0_pending,
  output logic                l0_follows,
  output logic                accept,
  output logic                accepted_follows
);

  localparam int SET_LSB  = OFFSET_W;
  localparam int PAGE_LSB = OFFSET_W + SET_W;

  // ---------------------------------------------------------------------------
  // L0 register
  // ---------------------------------------------------------------------------

  // The L0 register keeps the last accepted lookup after it issues, so it
  // also serves as the reference for the next lookup's follows check.
  logic [ADDR_W-1:0]   l0_addr;
  logic [MODE_W-1:0]   l0_isa_mode;
  logic                l0_fused;
  logic                follows_match;
  logic                accepted;
  logic                follows_held;
  logic                chain_allowed;
  logic                issue;
  logic                ready;
  logic [WINDOW_W-1:0] window_next;
  logic                pending_next;
  logic                issue_ok_next;
  logic [2:0]          queue_count;
  logic                queue_full_next;

  assign accept = lookup_valid & ready;

  assign window_next = l0_addr[ADDR_W-1:OFFSET_W] + WINDOW_W'(1);

  // Follows check against the previous lookup
  // chain_allowed holds while no invalidation was accepted from the last
  // accept on. It takes the invalidation a cycle late, from the register
  // inval_accepted, so the port's late accept stays off this path, and the
  // check takes that register's own cycle in as well.
  // A lookup in set 63 has no probe, so its successor is never absorbed and
  // the check needs no carry into the page. It is registered every cycle
  // without the accept, which keeps the wide fan-out of the accept off this
  // input path, and its result is kept only in the cycle after an accept.
  assign follows_match = chain_allowed
                       & ~inval_accepted
                       & ~&l0_addr[SET_LSB +: SET_W]
                       & (lookup_addr[OFFSET_W-1:0] == '0)
                       & (lookup_addr[SET_LSB +: SET_W] == l0_addr[SET_LSB +: SET_W] + SET_W'(1))
                       & (lookup_addr[ADDR_W-1:PAGE_LSB] == l0_addr[ADDR_W-1:PAGE_LSB])
                       & (lookup_isa_mode == l0_isa_mode)
                       & (lookup_fused == l0_fused);

  assign l0_follows = accepted ? accepted_follows : follows_held;

  always_ff @(posedge clk) begin
    accepted_follows <= follows_match;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      l0_addr     <= lookup_addr;
      l0_isa_mode <= lookup_isa_mode;
      l0_fused    <= lookup_fused;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue accounting
  // ---------------------------------------------------------------------------

  // Queue entries, the L2a and L1 lookups and an issuing lookup may not
  // exceed four once this cycle's pop is taken off, so the hit queue never
  // overflows.
  assign queue_count     = queue_valid[3] ? 3'd4 : queue_valid[2] ? 3'd3 : queue_valid[1] ? 3'd2 : queue_valid[0] ? 3'd1 : 3'd0;
  assign queue_full_next = (queue_count + 3'(l2_valid) + 3'(l1_valid) + 3'(issue)) >= 3'd4;
  assign issue_ok_next   = pop | ~queue_full_next;
  assign pending_next    = accept | (l0_pending & ~issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_pending    <= 1'b0;
      accepted      <= 1'b0;
      follows_held  <= 1'b0;
      chain_allowed <= 1'b0;
      issue         <= 1'b0;
      ready         <= 1'b0;
    end else begin
      l0_pending    <= pending_next;
      accepted      <= accept;
      follows_held  <= l0_follows;
      chain_allowed <= accept | (chain_allowed & ~inval_accepted);
      issue         <= pending_next & issue_ok_next;
      ready         <= (~pending_next | issue_ok_next) & credit_flag_next;
    end
  end

  assign lookup_ready = ready;

  // ---------------------------------------------------------------------------
  // Compare address
  // ---------------------------------------------------------------------------

  assign cmp_valid    = issue;
  assign cmp_addr     = l0_addr;
  assign cmp_isa_mode = l0_isa_mode;
  assign cmp_fused    = l0_fused;

  // ---------------------------------------------------------------------------
  // Stage copies
  // ---------------------------------------------------------------------------

  // A crossing marks its absorbed lookup in the stage that holds it. The
  // queue marks its own entries and the L2a copy entering it, so only a
  // lookup in L1 or one issuing from L0 is marked here.
  logic absorb_issuing;
  logic absorb_l1;

  assign absorb_issuing = absorb & ~queue_valid[1] & ~l2_valid & ~l1_valid;
  assign absorb_l1      = absorb & ~queue_valid[1] & ~l2_valid & l1_valid;

  logic                l1_absorbed;
  logic [ADDR_W-1:0]   l1_addr;
  logic [WINDOW_W-1:0] l1_window_next;
  logic                l1_saved_variant;
  logic [COUNT_W-1:0]  l1_saved_count;
  logic [END_W-1:0]    l1_saved_end;

  // L1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid    <= 1'b0;
      l1_follows  <= 1'b0;
      l1_absorbed <= 1'b0;
    end else begin
      l1_valid    <= issue;
      l1_follows  <= l0_follows;
      l1_absorbed <= absorb_issuing;
    end
  end

  always_ff @(posedge clk) begin
    l1_addr          <= l0_addr;
    l1_window_next   <= window_next;
    l1_saved_variant <= absorb_variant;
    l1_saved_count   <= absorb_count;
    l1_saved_end     <= absorb_end;
  end

  // L2a
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid    <= 1'b0;
      l2_follows  <= 1'b0;
      l2_absorbed <= 1'b0;
    end else begin
      l2_valid    <= l1_valid;
      l2_follows  <= l1_follows;
      l2_absorbed <= l1_absorbed | absorb_l1;
    end
  end

  always_ff @(posedge clk) begin
    l2_addr          <= l1_addr;
    l2_window_next   <= l1_window_next;
    l2_saved_variant <= l1_absorbed ? l1_saved_variant : absorb_variant;
    l2_saved_count   <= l1_absorbed ? l1_saved_count : absorb_count;
    l2_saved_end     <= l1_absorbed ? l1_saved_end : absorb_end;
  end

endmodule
