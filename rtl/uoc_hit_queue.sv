// =============================================================================
// uoc_hit_queue.sv : four-entry hit queue of one thread
// =============================================================================

module uoc_hit_queue
  import uoc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // L2a copy and the bank reports of the same lookup
  input  logic                       in_valid,
  input  logic [ADDR_W-1:0]          in_addr,
  input  logic [WINDOW_W-1:0]        in_window_next,
  input  logic                       in_follows,
  input  logic                       in_absorbed,
  input  logic                       in_saved_variant,
  input  logic [COUNT_W-1:0]         in_saved_count,
  input  logic [END_W-1:0]           in_saved_end,
  input  logic [BANKS*REPORT_W-1:0]  in_main,
  input  logic [BANKS*REPORT_W-1:0]  in_probe,

  // Lookups behind the L2a copy, in order
  input  logic                       l1_valid,
  input  logic                       l1_follows,
  input  logic                       l0_pending,
  input  logic                       l0_follows,
  input  logic                       accept,
  input  logic                       accepted_follows,

  // Line written in the previous cycle, checked against the queue
  input  logic                       written_valid,
  input  logic [BANKS-1:0]           written_bank,
  input  logic [SET_W-1:0]           written_set,
  input  logic [WAY_W-1:0]           written_way,

  // Line written in one of the two previous cycles, checked against the
  // incoming reports
  input  logic                       recent_valid,
  input  logic [BANKS-1:0]           recent_bank,
  input  logic [SET_W-1:0]           recent_set,
  input  logic [WAY_W-1:0]           recent_way,

  // This cycle's grant
  input  logic                       pop,
  input  logic                       absorb,
  input  logic                       absorb_variant,
  input  logic [COUNT_W-1:0]         absorb_count,
  input  logic [END_W-1:0]           absorb_end,

  // Queue state and head
  output logic [3:0]                 queue_valid,
  output logic [ADDR_W-1:0]          head_addr,
  output logic [WINDOW_W-1:0]        head_window_next,
  output logic                       head_absorbed,
  output logic                       head_saved_variant,
  output logic [COUNT_W-1:0]         head_saved_count,
  output logic [END_W-1:0]           head_saved_end,
  output logic [BANKS*REPORT_W-1:0]  head_main,
  output logic [BANKS*REPORT_W-1:0]  head_probe,
  output logic                       head_chain
);

  localparam int ENTRIES = 4;
  localparam int INFO_W  = REPORT_W - 1;
  localparam int WAY_LSB = INFO_W - WAY_W;
  localparam int SET_LSB = OFFSET_W;

  // Control bits carry a reset, the payload does not
  typedef struct packed {
    logic             valid;
    logic             follows;
    logic             absorbed;
    logic [BANKS-1:0] main_hit;
    logic [BANKS-1:0] probe_hit;
  } control_t;

  typedef struct packed {
    logic [ADDR_W-1:0]              addr;
    logic [WINDOW_W-1:0]            window_next;
    logic                           saved_variant;
    logic [COUNT_W-1:0]             saved_count;
    logic [END_W-1:0]               saved_end;
    logic [BANKS-1:0][INFO_W-1:0]   main_info;
    logic [BANKS-1:0][INFO_W-1:0]   probe_info;
  } payload_t;

  control_t [ENTRIES-1:0] control;
  payload_t [ENTRIES-1:0] payload;
  control_t [ENTRIES-1:0] control_next;
  payload_t [ENTRIES-1:0] payload_next;

  // ---------------------------------------------------------------------------
  // Stale marking
  // ---------------------------------------------------------------------------

  // A hit on the entry written in the previous cycle is dropped in the queue.
  // The reports being registered now were read from the tags at the last
  // edge or the one before, so they are checked against a write of either of
  // the two previous cycles. The bank is blocked for the cycle after a write,
  // so no read of the new line can pair with the old tag.
  control_t [ENTRIES-1:0] control_marked;
  control_t               incoming_control;
  payload_t               incoming_payload;
  logic [ENTRIES-1:0]     main_set_written;
  logic [ENTRIES-1:0]     probe_set_written;
  logic [BANKS-1:0]       incoming_main_stale;
  logic [BANKS-1:0]       incoming_probe_stale;
  logic                   incoming_main_set;
  logic                   incoming_probe_set;

  // Queue entries
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      main_set_written[k]  = written_valid & (payload[k].addr[SET_LSB +: SET_W] == written_set);
      probe_set_written[k] = written_valid & (payload[k].window_next[SET_W-1:0] == written_set);
      control_marked[k]    = control[k];
      for (int b = 0; b < BANKS; b++) begin
        if (main_set_written[k] & written_bank[b] & (payload[k].main_info[b][WAY_LSB +: WAY_W] == written_way)) begin
          control_marked[k].main_hit[b] = 1'b0;
        end
        if (probe_set_written[k] & written_bank[b] & (payload[k].probe_info[b][WAY_LSB +: WAY_W] == written_way)) begin
          control_marked[k].probe_hit[b] = 1'b0;
        end
      end
    end
  end

  // Incoming lookup
  // Only the way compare waits for the bank reports, so the set compare is
  // kept apart from it.
  assign incoming_main_set  = recent_valid & (in_addr[SET_LSB +: SET_W] == recent_set);
  assign incoming_probe_set = recent_valid & (in_window_next[SET_W-1:0] == recent_set);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      incoming_main_stale[b]  = incoming_main_set & recent_bank[b] & (in_main[REPORT_W*b+WAY_LSB +: WAY_W] == recent_way);
      incoming_probe_stale[b] = incoming_probe_set & recent_bank[b] & (in_probe[REPORT_W*b+WAY_LSB +: WAY_W] == recent_way);
    end
  end

  // An absorbed lookup is answered from its saved fields, so its own hits
  // are dropped.
  always_comb begin
    incoming_control.valid    = in_valid;
    incoming_control.follows  = in_follows;
    incoming_control.absorbed = in_absorbed;
    for (int b = 0; b < BANKS; b++) begin
      incoming_control.main_hit[b]  = in_main[REPORT_W*b+INFO_W] & in_valid & ~in_absorbed & ~incoming_main_stale[b];
      incoming_control.probe_hit[b] = in_probe[REPORT_W*b+INFO_W] & in_valid & ~in_absorbed & ~incoming_probe_stale[b];
    end
  end

  always_comb begin
    incoming_payload.addr          = in_addr;
    incoming_payload.window_next   = in_window_next;
    incoming_payload.saved_variant = in_saved_variant;
    incoming_payload.saved_count   = in_saved_count;
    incoming_payload.saved_end     = in_saved_end;
    for (int b = 0; b < BANKS; b++) begin
      incoming_payload.main_info[b]  = in_main[REPORT_W*b +: INFO_W];
      incoming_payload.probe_info[b] = in_probe[REPORT_W*b +: INFO_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Next state for both outcomes of the grant
  // ---------------------------------------------------------------------------

  // Invalid entries hold no hits, so a slot that is neither refilled nor
  // shifted can take its neighbour or itself without a clear.
  logic     [ENTRIES-1:0] valid;
  logic     [ENTRIES-1:0] take_kept;
  logic     [ENTRIES-1:0] take_popped;
  control_t [ENTRIES-1:0] control_kept;
  control_t [ENTRIES-1:0] control_popped;
  payload_t [ENTRIES-1:0] payload_kept;
  payload_t [ENTRIES-1:0] payload_popped;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_valid
    assign valid[k] = control[k].valid;
  end

  // Slot taking the incoming lookup
  assign take_kept[0]   = ~valid[0];
  assign take_popped[0] = ~valid[1];

  for (genvar k = 1; k < ENTRIES; k++) begin : g_take
    assign take_kept[k] = valid[k-1] & ~valid[k];
    if (k < ENTRIES - 1) begin : g_inner
      assign take_popped[k] = valid[k] & ~valid[k+1];
    end else begin : g_last
      assign take_popped[k] = valid[k];
    end
  end

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      control_kept[k] = take_kept[k] ? incoming_control : control_marked[k];
      payload_kept[k] = take_kept[k] ? incoming_payload : payload[k];
    end
    for (int k = 0; k < ENTRIES - 1; k++) begin
      control_popped[k] = take_popped[k] ? incoming_control : control_marked[k+1];
      payload_popped[k] = take_popped[k] ? incoming_payload : payload[k+1];
    end
    control_popped[ENTRIES-1] = take_popped[ENTRIES-1] ? incoming_control : '0;
    payload_popped[ENTRIES-1] = incoming_payload;

    // Absorbed by a crossing of the head, which always pops
    if (absorb) begin
      control_popped[0].absorbed  = 1'b1;
      control_popped[0].main_hit  = '0;
      control_popped[0].probe_hit = '0;
      payload_popped[0].saved_variant = absorb_variant;
      payload_popped[0].saved_count   = absorb_count;
      payload_popped[0].saved_end     = absorb_end;
    end
  end

  assign control_next = pop ? control_popped : control_kept;
  assign payload_next = pop ? payload_popped : payload_kept;

  // ---------------------------------------------------------------------------
  // Follower of the next head
  // ---------------------------------------------------------------------------

  // The lookups behind the queue are the L2a copy, the L1 copy, L0 and the
  // one accepted now. The head's chain bit is the follows bit of the lookup
  // right behind it. The follows check of the lookup accepted now is only
  // registered at this edge, so where that lookup comes right behind the
  // next head, its bit is joined to the chain bit one gate after the
  // registers.
  logic       chain_queued;
  logic       accepted_behind;
  logic [2:0] behind_valid;
  logic [2:0] behind_follows;
  logic [1:0] behind_nth;
  logic [3:0] ahead;
  logic       chain_kept;
  logic       chain_popped;
  logic       accept_behind;

  // Follows bits of the first and second lookup behind the queue
  assign behind_valid   = {l0_pending, l1_valid, in_valid};
  assign behind_follows = {l0_follows, l1_follows, in_follows};

  assign behind_nth[0] = behind_valid[0] ? behind_follows[0] : behind_valid[1] ? behind_follows[1] : behind_valid[2] & behind_follows[2];
  assign behind_nth[1] = behind_valid[0] ? (behind_valid[1] ? behind_follows[1] : behind_valid[2] & behind_follows[2])
                                         : behind_valid[1] & behind_valid[2] & behind_follows[2];

  assign ahead         = 4'(valid[0]) + 4'(valid[1]) + 4'(valid[2]) + 4'(valid[3]) + 4'(in_valid) + 4'(l1_valid) + 4'(l0_pending);
  assign chain_kept    = valid[1] ? control[1].follows : valid[0] ? behind_nth[0] : behind_nth[1];
  assign chain_popped  = valid[2] ? control[2].follows : valid[1] ? behind_nth[0] : behind_nth[1];
  assign accept_behind = pop ? ahead == 4'd2 : ahead == 4'd1;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control         <= '0;
      chain_queued    <= 1'b0;
      accepted_behind <= 1'b0;
    end else begin
      control         <= control_next;
      chain_queued    <= pop ? chain_popped : chain_kept;
      accepted_behind <= accept_behind & accept;
    end
  end

  always_ff @(posedge clk) begin
    payload <= payload_next;
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  assign head_chain         = chain_queued | (accepted_behind & accepted_follows);
  assign queue_valid        = valid;
  assign head_addr          = payload[0].addr;
  assign head_window_next   = payload[0].window_next;
  assign head_absorbed      = control[0].absorbed;
  assign head_saved_variant = payload[0].saved_variant;
  assign head_saved_count   = payload[0].saved_count;
  assign head_saved_end     = payload[0].saved_end;

  for (genvar b = 0; b < BANKS; b++) begin : g_head
    assign head_main[REPORT_W*b +: REPORT_W]  = {control[0].main_hit[b], payload[0].main_info[b]};
    assign head_probe[REPORT_W*b +: REPORT_W] = {control[0].probe_hit[b], payload[0].probe_info[b]};
  end

endmodule
