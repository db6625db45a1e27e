// =============================================================================
// uoc_fill_frame.sv : fill frame state and checks of one thread
// =============================================================================

module uoc_fill_frame
  import uoc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                thread,

  // Decoder beat, accepted when beat is set
  input  logic                beat,
  input  logic                fill_thread,
  input  logic                fill_first,
  input  logic                fill_last,
  input  logic [ADDR_W-1:0]   fill_addr,
  input  logic [MODE_W-1:0]   fill_isa_mode,
  input  logic                fill_fused,
  input  logic [2:0]          fill_count,
  input  logic [END_W-1:0]    fill_end_offset,
  input  logic                fill_disable,

  // Registered invalidation and write grant
  input  logic                inval_valid,
  input  logic                inval_all,
  input  logic [PAGE_W-1:0]   inval_page,
  input  logic                granted,

  // Line state
  output logic                waiting_next,
  output logic                still_waiting,
  output logic                closing,

  // Slot writes of the beat
  output logic [COUNT_W-1:0]  base_position,
  output logic [SLOTS-1:0]    slot_write,

  // Tag of the closing line
  output logic [SET_W-1:0]    line_set,
  output logic [TAG_W-1:0]    line_tag
);

  localparam int WINDOW_END = 1 << OFFSET_W;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------

  logic                open;
  logic                waiting;
  logic [COUNT_W-1:0]  position;
  logic [PAGE_W-1:0]   page;
  logic [SET_W-1:0]    set;
  logic [OFFSET_W-1:0] offset;
  logic [MODE_W-1:0]   isa_mode;
  logic                fused;

  logic own_beat;
  logic first_beat;
  logic next_beat;

  assign own_beat   = beat & (fill_thread == thread);
  assign first_beat = own_beat & fill_first;
  assign next_beat  = own_beat & ~fill_first & open;

  // Start fields come from the pins on a first beat
  logic [PAGE_W-1:0]   start_page;
  logic [SET_W-1:0]    start_set;
  logic [OFFSET_W-1:0] start_offset;
  logic [MODE_W-1:0]   start_mode;
  logic                start_fused;
  logic [COUNT_W-1:0]  end_position;

  assign start_page    = fill_first ? fill_addr[ADDR_W-1 -: PAGE_W] : page;
  assign start_set     = fill_first ? fill_addr[OFFSET_W +: SET_W] : set;
  assign start_offset  = fill_first ? fill_addr[OFFSET_W-1:0] : offset;
  assign start_mode    = fill_first ? fill_isa_mode : isa_mode;
  assign start_fused   = fill_first ? fill_fused : fused;
  assign base_position = fill_first ? '0 : position;
  assign end_position  = base_position + COUNT_W'(fill_count);

  // ---------------------------------------------------------------------------
  // Frame rules
  // ---------------------------------------------------------------------------

  logic count_bad;
  logic overflow;
  logic end_bad;
  logic beat_good;
  logic inval_hit;

  assign count_bad = (fill_count == 3'd0) | (fill_count > 3'd4);
  assign overflow  = end_position > COUNT_W'(SLOTS);
  assign end_bad   = (fill_end_offset <= END_W'(start_offset)) | (fill_end_offset > END_W'(WINDOW_END));
  assign beat_good = ~count_bad & ~overflow & ~(fill_last & end_bad) & ~fill_disable;
  assign inval_hit = inval_valid & (inval_all | (inval_page == page));

  // A first beat opens a new frame whatever the invalidation, which only
  // applies to the frame and line held before it.
  logic open_next;

  always_comb begin
    if (first_beat)
      open_next = beat_good & ~fill_last;
    else if (next_beat)
      open_next = beat_good & ~fill_last & ~inval_hit;
    else
      open_next = open & ~inval_hit & ~fill_disable;
  end

  assign closing       = fill_last & beat_good & (first_beat | (next_beat & ~inval_hit));
  assign still_waiting = waiting & ~granted & ~inval_hit;
  assign waiting_next  = closing | still_waiting;

  // Every slot from the beat's position on is written one cycle later from
  // the fill stage. Slots past its count take don't-care values, which a
  // later beat overwrites or which lie past the line's count.
  logic [SLOTS-1:0] slot_write_next;

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      slot_write_next[k] = own_beat & (COUNT_W'(k) >= base_position);
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open       <= 1'b0;
      waiting    <= 1'b0;
      slot_write <= '0;
    end else begin
      open       <= open_next;
      waiting    <= waiting_next;
      slot_write <= slot_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (own_beat)
      position <= end_position;

    if (first_beat) begin
      page     <= start_page;
      set      <= start_set;
      offset   <= start_offset;
      isa_mode <= start_mode;
      fused    <= start_fused;
    end
  end

  // Tag of the closing line
  assign line_set = start_set;
  assign line_tag = {start_page, start_offset, start_mode, start_fused, fill_end_offset, end_position};

endmodule
