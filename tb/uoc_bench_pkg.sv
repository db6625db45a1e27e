// =============================================================================
// uoc_bench_pkg.sv : stimulus drivers and micro-op queue of the testbench
// =============================================================================

package uoc_bench_pkg;

  import uoc_pkg::*;

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------

  typedef struct packed {
    bit [ADDR_W-1:0] addr;
    bit [MODE_W-1:0] mode;
    bit              fused;
  } fetch_t;

  typedef struct packed {
    bit              thread;
    bit              first;
    bit              last;
    bit [ADDR_W-1:0] addr;
    bit [MODE_W-1:0] mode;
    bit              fused;
    bit [2:0]        count;
    bit [4*UOP_W-1:0] uop;
    bit [END_W-1:0]  end_offset;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // A private generator keeps a run's stimulus the same in every simulator.
  class uoc_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Micro-op contents: a mix of the line serial number and the slot over all
  // 64 bits, so that a wrong line, slot, byte lane or bit shows in the
  // comparison.
  function automatic bit [UOP_W-1:0] uop_value(int serial, int slot);
    bit [63:0] mix;
    mix = 64'(serial) * 64'h2545_F491_4F6C_DD1D + 64'(slot) * 64'h9E37_79B9_7F4A_7C15;
    mix ^= mix >> 29;
    mix *= 64'hBF58_476D_1CE4_E5B9;
    mix ^= mix >> 31;
    return mix ^ {16'(serial), 4'(slot), 44'd0};
  endfunction

  // ---------------------------------------------------------------------------
  // Fetch driver of one thread
  // ---------------------------------------------------------------------------

  class uoc_fetch_driver;
    int        thread;
    fetch_t    queue[$];
    fetch_t    code[$];
    int        code_pc;
    bit        looping;
    int        gap_percent;
    bit        valid;
    fetch_t    current;
    longint    issued;
    uoc_random rng;

    function new(int thread, uoc_random rng);
      this.thread = thread;
      this.rng    = rng;
      queue       = {};
      code     = {};
      code_pc  = 0;
      looping     = 0;
      gap_percent = 0;
      valid       = 0;
      current     = '0;
      issued      = 0;
    endfunction

    function void clear();
      queue   = {};
      looping = 0;
      valid   = 0;
    endfunction

    function bit idle();
      return !valid && queue.size() == 0 && !looping;
    endfunction

    function void push(bit [ADDR_W-1:0] addr, bit [MODE_W-1:0] mode, bit fused);
      fetch_t item;
      item.addr  = addr;
      item.mode  = mode;
      item.fused = fused;
      queue.push_back(item);
    endfunction

    // A lookup stays valid until it is accepted.
    function void step(bit accepted);
      if (valid && accepted) begin
        valid = 0;
        issued++;
      end
      if (valid) return;
      if (queue.size() == 0 && looping && code.size() != 0) begin
        queue.push_back(code[code_pc]);
        code_pc = (code_pc + 1) % code.size();
      end
      if (queue.size() != 0 && !rng.chance(gap_percent)) begin
        current = queue.pop_front();
        valid   = 1;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Decoder fill driver
  // ---------------------------------------------------------------------------

  class uoc_fill_driver;
    beat_t     queue[$];
    int        delay[$];
    int        gap_percent;
    bit        valid;
    beat_t     current;
    int        wait_count;
    int        held;
    uoc_random rng;

    function new(uoc_random rng);
      this.rng    = rng;
      queue       = {};
      delay       = {};
      gap_percent = 0;
      valid       = 0;
      current     = '0;
      wait_count  = 0;
      held        = 0;
    endfunction

    function void clear();
      queue = {};
      delay = {};
      valid = 0;
      wait_count = 0;
    endfunction

    function bit idle();
      return !valid && queue.size() == 0;
    endfunction

    function void push(beat_t beat, int idle_cycles = 0);
      queue.push_back(beat);
      delay.push_back(idle_cycles);
    endfunction

    function void step(bit accepted);
      if (valid && accepted) begin
        valid = 0;
        held  = 0;
      end
      if (valid) begin
        held++;
        return;
      end
      if (queue.size() == 0) return;
      if (wait_count < delay[0]) begin
        wait_count++;
        return;
      end
      if (rng.chance(gap_percent)) return;
      wait_count = 0;
      void'(delay.pop_front());
      current = queue.pop_front();
      valid   = 1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Invalidation driver
  // ---------------------------------------------------------------------------

  class uoc_inval_driver;
    bit [PAGE_W-1:0] queue[$];
    int              delay[$];
    bit              valid;
    bit [PAGE_W-1:0] current;
    int              wait_count;
    int              held;

    function new();
      queue      = {};
      delay      = {};
      valid      = 0;
      current    = '0;
      wait_count = 0;
      held       = 0;
    endfunction

    function void clear();
      queue = {};
      delay = {};
      valid = 0;
      wait_count = 0;
    endfunction

    function bit idle();
      return !valid && queue.size() == 0;
    endfunction

    function void push(bit [PAGE_W-1:0] page, int idle_cycles = 0);
      queue.push_back(page);
      delay.push_back(idle_cycles);
    endfunction

    function void step(bit accepted);
      if (valid && accepted) begin
        valid = 0;
        held  = 0;
      end
      if (valid) begin
        held++;
        return;
      end
      if (queue.size() == 0) return;
      if (wait_count < delay[0]) begin
        wait_count++;
        return;
      end
      wait_count = 0;
      void'(delay.pop_front());
      current = queue.pop_front();
      valid   = 1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Micro-op queue of one thread
  // ---------------------------------------------------------------------------

  // Entries are freed at up to 'rate' a cycle, but never so many that more
  // than 'hold_free' entries stand free. Each freed entry returns one credit
  // in the next cycle.
  class uoc_uop_queue;
    int        thread;
    int        occupancy;
    int        hold_free;
    int        rate;
    bit        random_rate;
    int        credit;
    int        peak;
    bit        overflow;
    uoc_random rng;

    function new(int thread, uoc_random rng);
      this.thread = thread;
      this.rng    = rng;
      clear();
      hold_free   = QUEUE_ENTRIES;
      rate        = SLOTS;
      random_rate = 0;
    endfunction

    function void clear();
      occupancy = 0;
      credit    = 0;
      peak      = 0;
      overflow  = 0;
    endfunction

    function void step(int arrived);
      int limit;
      int freed;
      occupancy += arrived;
      if (occupancy > peak) peak = occupancy;
      if (occupancy > QUEUE_ENTRIES) overflow = 1;
      limit = random_rate ? rng.below(rate + 1) : rate;
      freed = occupancy < limit ? occupancy : limit;
      if (QUEUE_ENTRIES - occupancy + freed > hold_free) begin
        freed = hold_free - (QUEUE_ENTRIES - occupancy);
        if (freed < 0) freed = 0;
      end
      occupancy -= freed;
      credit = freed;
    endfunction

    function int free_entries();
      return QUEUE_ENTRIES - occupancy;
    endfunction
  endclass

endpackage
