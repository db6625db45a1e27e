// =============================================================================
// uoc_pkg.sv : sizes and field layouts of the micro-op cache
// =============================================================================

package uoc_pkg;

  // Sizing parameter
  // Sets the ways in each bank, within 1 to 3, and with it the macro type.
  localparam int WAYS_PER_BANK = 3;

  // Organisation
  localparam int BANKS       = 4;
  localparam int SETS        = 64;
  localparam int SET_W       = 6;
  localparam int SLOTS       = 8;
  localparam int UOP_W       = 64;
  localparam int LINE_W      = SLOTS * UOP_W;
  localparam int THREADS     = 2;
  localparam int ADDR_W      = 48;
  localparam int PAGE_W      = 36;
  localparam int OFFSET_W    = 6;
  localparam int WINDOW_W    = ADDR_W - OFFSET_W;
  localparam int MODE_W      = 2;
  localparam int END_W       = 7;
  localparam int COUNT_W     = 4;
  localparam int WAY_W       = (WAYS_PER_BANK > 2) ? 2 : 1;
  localparam int LINE_ADDR_W = SET_W + $clog2(WAYS_PER_BANK);
  localparam int BANK_W      = 2;

  // Tag entry without its valid bit
  // {page, offset, isa_mode, variant, end_offset, count}
  localparam int TAG_W = PAGE_W + OFFSET_W + MODE_W + 1 + END_W + COUNT_W;

  // Hit report of one bank for one thread and one probed set
  // {hit, way, variant, count, end_offset}
  localparam int REPORT_W = 1 + WAY_W + 1 + COUNT_W + END_W;

  // Credits
  localparam int QUEUE_ENTRIES = 64;
  localparam int CREDIT_W      = 7;

  // Scan chains
  localparam int BANK_CHAINS     = 3;
  localparam int DELIVERY_CHAINS = 2;
  localparam int CHAINS          = 16;

endpackage
