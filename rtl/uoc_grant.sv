// =============================================================================
// uoc_grant.sv : hit select, bank grant, response and read descriptors
// =============================================================================

module uoc_grant
  import uoc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Hit queue heads
  input  logic [THREADS-1:0]                 head_valid,
  input  logic [THREADS-1:0]                 head_absorbed,
  input  logic [THREADS*ADDR_W-1:0]          head_addr,
  input  logic [THREADS*WINDOW_W-1:0]        head_window_next,
  input  logic [THREADS-1:0]                 head_saved_variant,
  input  logic [THREADS*COUNT_W-1:0]         head_saved_count,
  input  logic [THREADS*END_W-1:0]           head_saved_end,
  input  logic [THREADS*BANKS*REPORT_W-1:0]  head_main,
  input  logic [THREADS*BANKS*REPORT_W-1:0]  head_probe,
  input  logic [THREADS-1:0]                 head_chain,
  input  logic [THREADS-1:0]                 grant_ok,

  // Line write request and its victim
  input  logic                               wr_req,
  input  logic [TAG_W-1:0]                   wr_tag,
  input  logic [BANKS-1:0]                   victim_bank_next,
  input  logic [WAY_W-1:0]                   victim_way,
  input  logic [SET_W-1:0]                   victim_set,
  input  logic                               write_block_next,

  // Macro access and tag write per bank
  output logic [BANKS-1:0]                   mem_ce,
  output logic [BANKS-1:0]                   mem_we,
  output logic [BANKS*LINE_ADDR_W-1:0]       mem_addr,
  output logic [BANKS-1:0]                   tagw_valid,
  output logic [SET_W-1:0]                   tagw_set,
  output logic [WAY_W-1:0]                   tagw_way,
  output logic [TAG_W-1:0]                   tagw_tag,
  output logic                               wr_grant,

  // Outcome per thread
  output logic [THREADS-1:0]                 pop,
  output logic [THREADS-1:0]                 absorb,
  output logic [THREADS-1:0]                 absorb_variant,
  output logic [THREADS*COUNT_W-1:0]         absorb_count,
  output logic [THREADS*END_W-1:0]           absorb_end,
  output logic [THREADS-1:0]                 granted_first,
  output logic [THREADS-1:0]                 granted_cross,
  output logic [THREADS*COUNT_W-1:0]         first_count,
  output logic [THREADS*(COUNT_W+1)-1:0]     cross_count,

  // Line written in the previous cycle
  output logic                               written_valid,
  output logic [BANKS-1:0]                   written_bank,
  output logic [SET_W-1:0]                   written_set,
  output logic [WAY_W-1:0]                   written_way,

  // Line written in one of the two previous cycles
  output logic                               recent_valid,
  output logic [BANKS-1:0]                   recent_bank,
  output logic [SET_W-1:0]                   recent_set,
  output logic [WAY_W-1:0]                   recent_way,

  // Lines read in the previous cycle, thread 0 first line first
  output logic [2*THREADS-1:0]               read_valid,
  output logic [2*THREADS*SET_W-1:0]         read_set,
  output logic [2*THREADS*BANK_W-1:0]        read_bank,
  output logic [2*THREADS*WAY_W-1:0]         read_way,

  // Response (L3 register)
  output logic [THREADS-1:0]                 resp_valid,
  output logic [THREADS-1:0]                 resp_hit,
  output logic [THREADS-1:0]                 resp_fused,
  output logic [THREADS*5-1:0]               resp_count,
  output logic [THREADS*ADDR_W-1:0]          resp_next_addr,

  // Read descriptors (L3 register)
  output logic [THREADS-1:0]                 rdd_first_valid,
  output logic [THREADS*BANK_W-1:0]          rdd_first_bank,
  output logic [THREADS*COUNT_W-1:0]         rdd_first_count,
  output logic [THREADS-1:0]                 rdd_second_valid,
  output logic [THREADS*BANK_W-1:0]          rdd_second_bank,
  output logic [THREADS*COUNT_W-1:0]         rdd_second_count
);

  // Report fields
  localparam int COUNT_LSB   = END_W;
  localparam int VARIANT_BIT = END_W + COUNT_W;
  localparam int WAY_LSB     = VARIANT_BIT + 1;
  localparam int HIT_BIT     = REPORT_W - 1;
  localparam int SET_LSB     = OFFSET_W;

  function automatic logic [LINE_ADDR_W-1:0] line_address(input logic [WAY_W-1:0] way, input logic [SET_W-1:0] set);
    logic [WAY_W+SET_W-1:0] way_set;
    way_set = {way, set};
    return way_set[LINE_ADDR_W-1:0];
  endfunction

  function automatic logic [BANK_W-1:0] bank_number(input logic [BANKS-1:0] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // Lowest bank first, which is also the lowest global way
  function automatic logic [BANKS-1:0] lowest_bank(input logic [BANKS-1:0] hits);
    logic [BANKS-1:0] below;
    below = '0;
    for (int b = 1; b < BANKS; b++) begin
      below[b] = below[b-1] | hits[b-1];
    end
    return hits & ~below;
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Busy banks were written in the previous cycle or are reserved for the
  // second line of a crossing. The thread named by priority_thread wins the
  // next conflict, and the bit flips at every conflict.
  logic [BANKS-1:0]                   busy;
  logic [BANKS-1:0]                   reserved;
  logic [BANKS-1:0][LINE_ADDR_W-1:0]  reserved_addr;
  logic [THREADS-1:0]                 reserved_thread;
  logic [THREADS-1:0][BANK_W-1:0]     reserved_bank;
  logic [THREADS-1:0][COUNT_W-1:0]    reserved_count;
  logic                               priority_thread;

  // A bank is open for the waiting line's write when it is the victim's
  // bank, the request has been up for two cycles, no invalidation is being
  // applied, no write was granted and the bank will not be busy. The request
  // is held once it was up and not granted in the cycle before, and only
  // then is the victim taken from its set. The builder lowers a held request
  // only after a grant or an invalidation, and both close the bank first, so
  // the grant needs no term of the late request pin.
  logic [BANKS-1:0]                   write_open;
  logic                               write_held;

  // ---------------------------------------------------------------------------
  // Hit select across banks
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0][BANKS-1:0]                  main_hit;
  logic [THREADS-1:0][BANKS-1:0]                  probe_hit;
  logic [THREADS-1:0][BANKS-1:0]                  first_main;
  logic [THREADS-1:0][BANKS-1:0]                  first_probe;
  logic [THREADS-1:0][BANKS-1:0]                  claim;
  logic [THREADS-1:0][BANKS-1:0]                  first_claim;
  logic [THREADS-1:0][BANKS-1:0]                  probe_claim;
  logic [THREADS-1:0][BANKS-1:0]                  second_claim;
  logic [THREADS-1:0][BANKS-1:0][LINE_ADDR_W-1:0] read_addr;
  logic [THREADS-1:0]                             main_any;
  logic [THREADS-1:0]                             same_bank;
  logic [THREADS-1:0]                             cross_wanted;
  logic [THREADS-1:0][SET_W-1:0]                  head_set;
  logic [THREADS-1:0][SET_W-1:0]                  head_set_next;

  // Lines selected by the hit select
  logic [THREADS-1:0][WAY_W-1:0]                  first_way;
  logic [THREADS-1:0]                             first_variant;
  logic [THREADS-1:0][COUNT_W-1:0]                first_lines;
  logic [THREADS-1:0][END_W-1:0]                  first_end;
  logic [THREADS-1:0][WAY_W-1:0]                  second_way;
  logic [THREADS-1:0]                             second_variant;
  logic [THREADS-1:0][COUNT_W-1:0]                second_lines;
  logic [THREADS-1:0][END_W-1:0]                  second_end;

  for (genvar t = 0; t < THREADS; t++) begin : g_select

    logic [BANKS-1:0][REPORT_W-1:0] main;
    logic [BANKS-1:0][REPORT_W-1:0] probe;
    logic [BANKS-1:0]               ends_window;
    logic                           probe_any;

    assign main  = head_main[BANKS*REPORT_W*t +: BANKS*REPORT_W];
    assign probe = head_probe[BANKS*REPORT_W*t +: BANKS*REPORT_W];

    assign head_set[t]      = head_addr[ADDR_W*t+SET_LSB +: SET_W];
    assign head_set_next[t] = head_window_next[WINDOW_W*t +: SET_W];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign main_hit[t][b]    = main[b][HIT_BIT];
      assign probe_hit[t][b]   = probe[b][HIT_BIT];
      assign ends_window[b]    = main[b][END_W-1];
      assign read_addr[t][b]   = main_hit[t][b] ? line_address(main[b][WAY_LSB +: WAY_W], head_set[t]) : line_address(probe[b][WAY_LSB +: WAY_W], head_set_next[t]);
    end

    assign first_main[t]  = lowest_bank(main_hit[t]);
    assign first_probe[t] = lowest_bank(probe_hit[t]);
    assign main_any[t]    = |main_hit[t];
    assign probe_any      = |probe_hit[t];
    assign same_bank[t]   = |(first_main[t] & first_probe[t]);

    // Crossing into the next window
    assign cross_wanted[t] = grant_ok[t] & head_chain[t] & probe_any & |(first_main[t] & ends_window);

    // Claims are taken from the raw hit bits, so that neither the lowest-bank
    // select nor the end offset is on the path to the macro pins. A bank is
    // then granted to a thread that may not use it, which costs an idle macro
    // read. The grant itself checks the selected lines below.
    //
    // A second line gives way to a first line of the other thread, so the
    // priority bit only decides between claims of the same kind. Losing a
    // second line cancels the crossing, while losing a first line costs the
    // thread a cycle. The chain bit comes last, since it arrives last.
    assign first_claim[t]  = {BANKS{grant_ok[t]}} & main_hit[t];
    assign probe_claim[t]  = {BANKS{grant_ok[t]}} & probe_hit[t] & ~first_claim[1-t];
    assign second_claim[t] = {BANKS{head_chain[t]}} & probe_claim[t];
    assign claim[t]        = first_claim[t] | second_claim[t];

    // Fields of the selected lines
    always_comb begin
      first_way[t]      = '0;
      first_variant[t]  = 1'b0;
      first_lines[t]    = '0;
      first_end[t]      = '0;
      second_way[t]     = '0;
      second_variant[t] = 1'b0;
      second_lines[t]   = '0;
      second_end[t]     = '0;
      for (int b = 0; b < BANKS; b++) begin
        first_way[t]      |= {WAY_W{first_main[t][b]}} & main[b][WAY_LSB +: WAY_W];
        first_variant[t]  |= first_main[t][b] & main[b][VARIANT_BIT];
        first_lines[t]    |= {COUNT_W{first_main[t][b]}} & main[b][COUNT_LSB +: COUNT_W];
        first_end[t]      |= {END_W{first_main[t][b]}} & main[b][END_W-1:0];
        second_way[t]     |= {WAY_W{first_probe[t][b]}} & probe[b][WAY_LSB +: WAY_W];
        second_variant[t] |= first_probe[t][b] & probe[b][VARIANT_BIT];
        second_lines[t]   |= {COUNT_W{first_probe[t][b]}} & probe[b][COUNT_LSB +: COUNT_W];
        second_end[t]     |= {END_W{first_probe[t][b]}} & probe[b][END_W-1:0];
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Bank grant
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                   write_win;
  logic [BANKS-1:0]                   available;
  logic [BANKS-1:0]                   prefer_first_thread;
  logic [THREADS-1:0][BANKS-1:0]      win;
  logic [LINE_ADDR_W-1:0]             write_addr;

  assign write_addr = line_address(victim_way, victim_set);

  // Reservation, then the write, then the threads
  assign write_win           = write_open;
  assign available           = ~busy & ~write_win;
  assign prefer_first_thread = claim[0] & (~claim[1] | {BANKS{~priority_thread}});
  assign win[0]              = available & prefer_first_thread;
  assign win[1]              = available & claim[1] & ~prefer_first_thread;

  // The thread select comes last, since the claims settle after the write
  // and the reservation.
  for (genvar b = 0; b < BANKS; b++) begin : g_macro
    logic [LINE_ADDR_W-1:0] first_thread_addr;
    logic [LINE_ADDR_W-1:0] second_thread_addr;

    assign first_thread_addr  = write_win[b] ? write_addr : reserved[b] ? reserved_addr[b] : read_addr[0][b];
    assign second_thread_addr = write_win[b] ? write_addr : reserved[b] ? reserved_addr[b] : read_addr[1][b];

    assign mem_ce[b]                              = reserved[b] | write_win[b] | (available[b] & (claim[0][b] | claim[1][b]));
    assign mem_we[b]                              = write_win[b];
    assign mem_addr[LINE_ADDR_W*b +: LINE_ADDR_W] = prefer_first_thread[b] ? first_thread_addr : second_thread_addr;
  end

  // Tag write
  assign tagw_valid = write_win;
  assign tagw_set   = victim_set;
  assign tagw_way   = victim_way;
  assign tagw_tag   = wr_tag;
  assign wr_grant   = |write_win;

  // ---------------------------------------------------------------------------
  // Outcome per thread
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0] second_won;
  logic [THREADS-1:0] cross_same;
  logic [THREADS-1:0] cross_split;
  logic               conflict;

  for (genvar t = 0; t < THREADS; t++) begin : g_outcome
    assign granted_first[t] = |(first_main[t] & win[t]);

    // A bank that also holds a main hit reads that line's address, so it
    // cannot serve as the second line's bank.
    assign second_won[t]    = |(first_probe[t] & ~main_hit[t] & win[t]);
    assign cross_same[t]    = granted_first[t] & cross_wanted[t] & same_bank[t];
    assign cross_split[t]   = granted_first[t] & cross_wanted[t] & ~same_bank[t] & second_won[t];

    assign granted_cross[t] = cross_same[t] | cross_split[t];

    // A miss or an absorbed head leaves without a bank
    assign pop[t] = head_valid[t] & (~main_any[t] | granted_first[t]);

    assign absorb[t]                           = granted_cross[t];
    assign absorb_variant[t]                   = second_variant[t];
    assign absorb_count[COUNT_W*t +: COUNT_W]  = second_lines[t];
    assign absorb_end[END_W*t +: END_W]        = second_end[t];

    assign first_count[COUNT_W*t +: COUNT_W]       = first_lines[t];
    assign cross_count[(COUNT_W+1)*t +: COUNT_W+1] = {1'b0, first_lines[t]} + {1'b0, second_lines[t]};
  end

  assign conflict = |(available & claim[0] & claim[1]);

  // ---------------------------------------------------------------------------
  // Bank state
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0] reserve_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_reserve
    assign reserve_next[b] = (cross_same[0] & first_main[0][b]) | (cross_same[1] & first_main[1][b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy            <= '0;
      reserved        <= '0;
      reserved_thread <= '0;
      priority_thread <= 1'b0;
      written_valid   <= 1'b0;
      written_bank    <= '0;
      recent_valid    <= 1'b0;
      recent_bank     <= '0;
      write_open      <= '0;
      write_held      <= 1'b0;
    end else begin
      busy            <= reserve_next | write_win;
      reserved        <= reserve_next;
      reserved_thread <= cross_same;
      priority_thread <= priority_thread ^ conflict;
      written_valid   <= |write_win;
      written_bank    <= write_win;
      recent_valid    <= |write_win | written_valid;
      recent_bank     <= |write_win ? write_win : written_bank;
      write_open      <= {BANKS{wr_req & write_held & ~write_block_next & ~|write_win}} & victim_bank_next & ~reserve_next;
      write_held      <= wr_req & ~|write_win;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      reserved_addr[b] <= (cross_same[0] & first_main[0][b]) ? line_address(second_way[0], head_set_next[0]) : line_address(second_way[1], head_set_next[1]);
    end
    for (int t = 0; t < THREADS; t++) begin
      reserved_bank[t]  <= bank_number(first_main[t]);
      reserved_count[t] <= second_lines[t];
    end
    written_set  <= victim_set;
    written_way  <= victim_way;
    recent_set   <= |write_win ? victim_set : written_set;
    recent_way   <= |write_win ? victim_way : written_way;
  end

  // ---------------------------------------------------------------------------
  // Replacement records
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        read_valid[2*t]   <= granted_first[t];
        read_valid[2*t+1] <= granted_cross[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      read_set[SET_W*2*t +: SET_W]         <= head_set[t];
      read_set[SET_W*(2*t+1) +: SET_W]     <= head_set_next[t];
      read_bank[BANK_W*2*t +: BANK_W]      <= bank_number(first_main[t]);
      read_bank[BANK_W*(2*t+1) +: BANK_W]  <= bank_number(first_probe[t]);
      read_way[WAY_W*2*t +: WAY_W]         <= first_way[t];
      read_way[WAY_W*(2*t+1) +: WAY_W]     <= second_way[t];
    end
  end

  // ---------------------------------------------------------------------------
  // Response and read descriptors
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0]              answer_hit;
  logic [THREADS-1:0][END_W-1:0]   answer_end;
  logic [THREADS-1:0][ADDR_W-1:0]  answer_next_addr;

  // A hit's next address is its window plus the line's end offset, where 64
  // carries into the next window.
  for (genvar t = 0; t < THREADS; t++) begin : g_answer
    logic [ADDR_W-1:0]   addr;
    logic [WINDOW_W-1:0] window_next;

    assign addr        = head_addr[ADDR_W*t +: ADDR_W];
    assign window_next = head_window_next[WINDOW_W*t +: WINDOW_W];

    assign answer_hit[t]       = head_absorbed[t] | granted_first[t];
    assign answer_end[t]       = head_absorbed[t] ? head_saved_end[END_W*t +: END_W] : first_end[t];
    assign answer_next_addr[t] = ~answer_hit[t] ? addr : answer_end[t][END_W-1] ? {window_next, OFFSET_W'(0)} : {addr[ADDR_W-1:OFFSET_W], answer_end[t][OFFSET_W-1:0]};
  end

  // The response fields are reset along with their valid bit, so that no
  // fetch-side output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid       <= '0;
      resp_hit         <= '0;
      resp_fused       <= '0;
      resp_count       <= '0;
      rdd_first_valid  <= '0;
      rdd_second_valid <= '0;
    end else begin
      resp_valid       <= pop;
      resp_hit         <= answer_hit;
      for (int t = 0; t < THREADS; t++) begin
        resp_fused[t]        <= head_absorbed[t] ? head_saved_variant[t] : granted_first[t] & first_variant[t];
        resp_count[5*t +: 5] <= head_absorbed[t] ? 5'(head_saved_count[COUNT_W*t +: COUNT_W]) : granted_first[t] ? 5'(first_lines[t]) : 5'd0;
      end
      rdd_first_valid  <= granted_first | reserved_thread;
      rdd_second_valid <= cross_split;
    end
  end

  // A reserved second line is read as the thread's only line of its cycle
  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      resp_next_addr[ADDR_W*t +: ADDR_W]     <= answer_next_addr[t];
      rdd_first_bank[BANK_W*t +: BANK_W]     <= reserved_thread[t] ? reserved_bank[t] : bank_number(first_main[t]);
      rdd_first_count[COUNT_W*t +: COUNT_W]  <= reserved_thread[t] ? reserved_count[t] : first_lines[t];
      rdd_second_bank[BANK_W*t +: BANK_W]    <= bank_number(first_probe[t]);
      rdd_second_count[COUNT_W*t +: COUNT_W] <= second_lines[t];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The write grant does not look at wr_req, so the simulation stops if a
  // bank is ever open while the request is low. The check starts with the
  // grant's first reset: before it, the registers hold their power-up
  // values, which a gate-level run draws at random.
`ifndef SYNTHESIS
  logic check_armed;
  initial check_armed = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
    if (check_armed && rst_n && |write_open && !wr_req) begin
      $error("BENCH FAIL: a bank is open for a write while wr_req is low (write_open %b)", write_open);
    end
  end
`endif

endmodule
