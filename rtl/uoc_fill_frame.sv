// =============================================================================
// uoc_fill_frame.sv : fill frame state and checks of one thread
// =============================================================================

module uoc_fill_frame
  import uoc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                thread,

  // Beat from the fill input stage, valid when beat is set
  input  logic                beat,
  input  logic                beat_thread,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic [ADDR_W-1:0]   beat_addr,
  input  logic [MODE_W-1:0]   beat_isa_mode,
  input  logic                beat_fused,
  input  logic [2:0]          beat_count,
  input  logic [END_W-1:0]    beat_end_offset,
  input  logic                fill_disable,

  // Registered invalidation and write grant
  input  logic                inval_valid,
  input  logic                inval_all,
  input  logic [PAGE_W-1:0]   inval_page,
  input  logic                granted,

  // Line state
  output logic                waiting_next,
  output logic                still_waiting,

  // Slot writes of the beat
  output logic [COUNT_W-1:0]  base_position,
  output logic [SLOTS-1:0]    slot_write,

  // Start fields and count of the frame, held while its line waits
  output logic [SET_W-1:0]    line_set,
  output logic [TAG_W-END_W-COUNT_W-1:0] line_start,
  output logic [COUNT_W-1:0]  line_count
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

  assign own_beat   = beat & (beat_thread == thread);
  assign first_beat = own_beat & beat_first;
  assign next_beat  = own_beat & ~beat_first & open;

  // Start fields come from the stage on a first beat
  logic [PAGE_W-1:0]   start_page;
  logic [SET_W-1:0]    start_set;
  logic [OFFSET_W-1:0] start_offset;
  logic [MODE_W-1:0]   start_mode;
  logic                start_fused;
  logic [COUNT_W-1:0]  end_position;

  assign start_page    = first_beat ? beat_addr[ADDR_W-1 -: PAGE_W] : page;
  assign start_set     = first_beat ? beat_addr[OFFSET_W +: SET_W] : set;
  assign start_offset  = first_beat ? beat_addr[OFFSET_W-1:0] : offset;
  assign start_mode    = first_beat ? beat_isa_mode : isa_mode;
  assign start_fused   = first_beat ? beat_fused : fused;
  assign base_position = beat_first ? '0 : position;
  assign end_position  = base_position + COUNT_W'(beat_count);

  // ---------------------------------------------------------------------------
  // Frame rules
  // ---------------------------------------------------------------------------

  logic count_bad;
  logic overflow;
  logic end_bad;
  logic beat_good;
  logic inval_hit;

  assign count_bad = (beat_count == 3'd0) | (beat_count > 3'd4);
  assign overflow  = end_position > COUNT_W'(SLOTS);
  assign end_bad   = (beat_end_offset <= END_W'(start_offset)) | (beat_end_offset > END_W'(WINDOW_END));
  assign beat_good = ~count_bad & ~overflow & ~(beat_last & end_bad) & ~fill_disable;

  // The beat was accepted one edge before the invalidation's drop edge, so the
  // frame it leaves behind is checked, the one it opens included. This drops
  // the same frames as checking at the pins would.
  assign inval_hit = inval_valid & (inval_all | (inval_page == start_page));

  logic open_next;
  logic closing;

  always_comb begin
    if (first_beat | next_beat)
      open_next = beat_good & ~beat_last & ~inval_hit;
    else
      open_next = open & ~inval_hit & ~fill_disable;
  end

  // No beat is taken while a line waits, so the start page is the waiting
  // line's page whenever waiting is set.
  assign closing       = beat_last & beat_good & (first_beat | next_beat) & ~inval_hit;
  assign still_waiting = waiting & ~granted & ~inval_hit;
  assign waiting_next  = closing | still_waiting;

  // Every slot from the beat's position on is written one cycle later from
  // the beat data register. Slots past its count take don't-care values,
  // which a later beat overwrites or which lie past the line's count.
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

  // Line fields
  assign line_set   = set;
  assign line_start = {page, offset, isa_mode, fused};
  assign line_count = position;

endmodule
