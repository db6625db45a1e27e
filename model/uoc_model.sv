// =============================================================================
// uoc_model.sv : transaction-level reference model of the cache
// =============================================================================

package uoc_model_pkg;

  import uoc_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int WAYS       = BANKS * WAYS_PER_BANK;
  localparam int MAX_SCENARIOS = 4096;
  localparam int VICTIM_LAG = 3;
  localparam int NEVER      = 32'h3fff_ffff;
  localparam int ID_LIMIT   = 32767;
  localparam int LOOSE_LIMIT = 128;
  localparam int DIS_DEPTH  = 4;

  localparam bit [31:0] ID_VALUE = 32'h55C0_0A00;

  localparam int REG_ID      = 6'h00;
  localparam int REG_CTRL    = 6'h01;
  localparam int REG_FLUSH   = 6'h02;
  localparam int REG_SCRATCH = 6'h03;
  localparam int REG_HITS0   = 6'h04;
  localparam int REG_HITS1   = 6'h05;
  localparam int REG_MISSES0 = 6'h06;
  localparam int REG_MISSES1 = 6'h07;

  typedef bit [63:0] uop_t;
  localparam int REPORT_SLOTS = 16;

  typedef bit [16*REPORT_SLOTS-1:0] report_t;

  // Tag key compared by a lookup
  typedef struct packed {
    bit [PAGE_W-1:0]   page;
    bit [OFFSET_W-1:0] offset;
    bit [MODE_W-1:0]   mode;
    bit                variant;
  } key_t;

  // Pseudo-LRU of one set with unknown bits
  // bank bit 0 picks half {0,1} or {2,3}, bit 1 bank 0 or 1, bit 2 bank 2 or 3;
  // way bit 0 picks way 0 or the rest, bit 1 way 1 or way 2.
  typedef struct packed {
    bit [2:0]            bank_val;
    bit [2:0]            bank_unk;
    bit [BANKS-1:0][1:0] way_val;
    bit [BANKS-1:0][1:0] way_unk;
  } plru_t;

  function automatic key_t key_of(bit [ADDR_W-1:0] addr, bit [MODE_W-1:0] mode, bit variant);
    key_t key;
    key.page    = addr[47:12];
    key.offset  = addr[5:0];
    key.mode    = mode;
    key.variant = variant;
    return key;
  endfunction

  function automatic bit [ADDR_W-1:0] next_address(bit [ADDR_W-1:0] addr, int end_offset);
    bit [ADDR_W-1:0] base;
    base = {addr[47:6], 6'b0};
    return base + ADDR_W'(end_offset);
  endfunction

  function automatic string key_text(key_t key);
    return $sformatf("page %h offset %0d mode %0d %s", key.page, key.offset, key.mode,
                     key.variant ? "fused" : "cracked");
  endfunction

  // ---------------------------------------------------------------------------
  // Line built by the decoders
  // ---------------------------------------------------------------------------

  class uoc_line;
    int   id;
    int   thread;
    key_t key;
    int   set;
    int   end_offset;
    int   count;
    uop_t uop[SLOTS];
    int   closed;
    int   earliest;
    int   latest;
    bit   may_drop;

    function new(int id);
      this.id    = id;
      thread     = 0;
      key        = '0;
      set        = 0;
      end_offset = 0;
      count      = 0;
      foreach (uop[k]) uop[k] = '0;
      closed     = 0;
      earliest   = 0;
      latest     = NEVER;
      may_drop   = 0;
    endfunction

    function string text();
      return $sformatf("line %0d (set %0d, %s, %0d micro-ops, end %0d)", id, set, key_text(key),
                       count, end_offset);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Compare results of one lookup, as a scenario sees them
  // ---------------------------------------------------------------------------

  // Every report holds the line id that each bank would report (16 bits a bank,
  // 0 for none), and the value of CTRL.FUSED_HITS_CRACKED it was made under.
  // Reports are kept for every cycle of the lookup's window, and a write to a
  // reported entry clears that bank, as stale marking does.
  class uoc_tracker;
    key_t    key;
    bit      probe;
    bit      poisoned;
    bit      linked;
    report_t reports[$];
    bit      enabled[$];

    function new(key_t key, bit probe);
      this.key  = key;
      this.probe = probe;
      poisoned  = 0;
      linked    = 0;
      reports   = {};
      enabled   = {};
    endfunction

    function uoc_tracker copy();
      uoc_tracker other;
      other          = new(key, probe);
      other.poisoned = poisoned;
      other.linked   = linked;
      other.reports  = reports;
      other.enabled  = enabled;
      return other;
    endfunction

    function bit same(uoc_tracker other);
      if (key != other.key || probe != other.probe || poisoned != other.poisoned ||
          linked != other.linked || reports.size() != other.reports.size()) return 0;
      foreach (reports[i]) begin
        if (reports[i] != other.reports[i] || enabled[i] != other.enabled[i]) return 0;
      end
      return 1;
    endfunction

    function void add(report_t report, bit enable);
      foreach (reports[i]) if (reports[i] == report && enabled[i] == enable) return;
      reports.push_back(report);
      enabled.push_back(enable);
    endfunction

    // Line ids that a grant could deliver from the reports made under the
    // values in allowed (bit 0 for 0, bit 1 for 1); 0 stands for a miss. A
    // bank's report has bit 15 set for a cracked line that a fused lookup
    // matches under CTRL.FUSED_HITS_CRACKED. The main line and the probe
    // alike take any other bank's line first. A loose report lists lines that may be present, bit 15
    // marking those that certainly are; any of them may be delivered, and a
    // miss unless one is certain.
    function void outcomes(ref int result[$], input bit loose, input bit [1:0] allowed, input bit fused_first);
      result = {};
      foreach (reports[i]) begin
        if (!allowed[enabled[i]]) continue;
        if (!loose) begin
          int id;
          id = 0;
          for (int b = 0; b < BANKS && fused_first; b++) begin
            if (reports[i][16*b +: 16] != 0 && !reports[i][16*b + 15]) begin
              id = int'(reports[i][16*b +: 15]);
              break;
            end
          end
          for (int b = 0; b < BANKS && id == 0; b++) begin
            if (reports[i][16*b +: 16] != 0) id = int'(reports[i][16*b +: 15]);
          end
          insert(result, id);
        end else begin
          bit sure;
          sure = 0;
          for (int k = 0; k < REPORT_SLOTS; k++) begin
            if (reports[i][16*k +: 15] != 0) insert(result, int'(reports[i][16*k +: 15]));
            if (reports[i][16*k + 15]) sure = 1;
          end
          if (!sure) insert(result, 0);
        end
      end
    endfunction

    static function void insert(ref int result[$], input int id);
      foreach (result[j]) if (result[j] == id) return;
      result.push_back(id);
    endfunction

    function void forget_certainty();
      foreach (reports[i]) begin
        for (int k = 0; k < REPORT_SLOTS; k++) reports[i][16*k + 15] = 1'b0;
      end
    endfunction

    function void mark_stale(int id);
      foreach (reports[i]) begin
        for (int b = 0; b < BANKS; b++) begin
          if (int'(reports[i][16*b +: 15]) == id) reports[i][16*b +: 16] = '0;
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // One possible state of one set
  // ---------------------------------------------------------------------------

  class uoc_scenario;
    int         id_at[WAYS];
    key_t       key_at[WAYS];
    bit         valid[WAYS];
    plru_t      plru;
    plru_t      base;
    int         recent_way[$];
    int         recent_time[$];
    bit         recent_fill[$];
    int         pending[$];
    bit         flushed;
    bit         loose;
    int         maybe_id[$];
    key_t       maybe_key[$];
    bit         maybe_sure[$];
    uoc_tracker track[int];
    int         promised[int];
    int         absorbed[int];

    function new(int set);
      foreach (id_at[g]) begin
        id_at[g]  = 0;
        key_at[g] = '0;
        valid[g]  = 0;
      end
      plru        = reset_plru(set);
      base        = plru;
      recent_way  = {};
      recent_time = {};
      recent_fill = {};
      pending     = {};
      flushed     = 0;
      loose       = 0;
      maybe_id    = {};
      maybe_key   = {};
      maybe_sure  = {};
    endfunction

    static function plru_t reset_plru(int set);
      plru_t state;
      state = '0;
      state.bank_val[0] = ((set % BANKS) >= 2);
      state.bank_val[1] = set[0];
      state.bank_val[2] = set[0];
      return state;
    endfunction

    function uoc_scenario copy();
      uoc_scenario other;
      other = new(0);
      other.id_at     = id_at;
      other.key_at    = key_at;
      other.valid     = valid;
      other.plru        = plru;
      other.base        = base;
      other.recent_way  = recent_way;
      other.recent_time = recent_time;
      other.recent_fill = recent_fill;
      other.pending     = pending;
      other.flushed   = flushed;
      other.loose      = loose;
      other.maybe_id   = maybe_id;
      other.maybe_key  = maybe_key;
      other.maybe_sure = maybe_sure;
      foreach (track[k]) other.track[k] = track[k].copy();
      other.promised    = promised;
      other.absorbed  = absorbed;
      return other;
    endfunction

    function bit same(uoc_scenario other);
      if (plru != other.plru || base != other.base || flushed != other.flushed) return 0;
      if (id_at != other.id_at || valid != other.valid) return 0;
      if (loose != other.loose || maybe_id.size() != other.maybe_id.size()) return 0;
      foreach (maybe_id[i]) begin
        if (maybe_id[i] != other.maybe_id[i] || maybe_sure[i] != other.maybe_sure[i]) return 0;
      end
      if (pending.size() != other.pending.size()) return 0;
      foreach (pending[i]) if (pending[i] != other.pending[i]) return 0;
      if (recent_way.size() != other.recent_way.size()) return 0;
      foreach (recent_way[i]) begin
        if (recent_way[i] != other.recent_way[i] || recent_fill[i] != other.recent_fill[i]) return 0;
      end
      if (track.num() != other.track.num() || promised.num() != other.promised.num() ||
          absorbed.num() != other.absorbed.num()) return 0;
      foreach (track[k]) begin
        if (!other.track.exists(k)) return 0;
        if (!track[k].same(other.track[k])) return 0;
      end
      foreach (promised[k]) begin
        if (!other.promised.exists(k)) return 0;
        if (promised[k] != other.promised[k]) return 0;
      end
      foreach (absorbed[k]) begin
        if (!other.absorbed.exists(k)) return 0;
        if (absorbed[k] != other.absorbed[k]) return 0;
      end
      return 1;
    endfunction

    function bit busy();
      return pending.size() != 0 || track.num() != 0 || promised.num() != 0 ||
             absorbed.num() != 0 || recent_way.size() != 0;
    endfunction

    static function bit [63:0] mix(bit [63:0] hash, bit [63:0] value);
      hash ^= value + 64'h9E37_79B9_7F4A_7C15 + (hash << 6) + (hash >> 2);
      return hash * 64'h0000_0100_0000_01B3;
    endfunction

    function bit [63:0] digest();
      bit [63:0] hash;
      hash = mix(64'(plru), 64'(base));
      hash = mix(hash, {62'(0), loose, flushed});
      foreach (maybe_id[i]) hash = mix(hash, {31'(maybe_id[i]), maybe_sure[i]});
      foreach (id_at[g]) hash = mix(hash, {31'(id_at[g]), valid[g]});
      foreach (recent_way[i]) hash = mix(hash, {recent_way[i], 31'(0), recent_fill[i]});
      foreach (pending[i]) hash = mix(hash, 64'(pending[i]));
      foreach (track[k]) begin
        hash = mix(hash, {32'(k), 29'(0), track[k].probe, track[k].poisoned, track[k].linked});
        foreach (track[k].reports[i]) begin
          hash = mix(hash, 64'(track[k].enabled[i]));
          for (int c = 0; c < REPORT_SLOTS / 4; c++) hash = mix(hash, track[k].reports[i][64*c +: 64]);
        end
      end
      foreach (promised[k]) hash = mix(hash, {32'(k), 32'(promised[k])});
      foreach (absorbed[k]) hash = mix(hash, {32'(k), 32'(absorbed[k])} ^ 64'h5555);
      return hash;
    endfunction

    // Scenarios that differ only in when recent updates happened are joined; the
    // later times are kept, which allows every victim that either allowed.
    function void join_times(uoc_scenario other);
      foreach (recent_time[i]) begin
        if (other.recent_time[i] > recent_time[i]) recent_time[i] = other.recent_time[i];
      end
    endfunction

    // Pseudo-LRU
    static function plru_t touched(plru_t state, int g);
      int bank;
      int way;
      bank = g / WAYS_PER_BANK;
      way  = g % WAYS_PER_BANK;
      state.bank_val[0] = (bank < 2);
      state.bank_unk[0] = 0;
      if (bank < 2) begin
        state.bank_val[1] = (bank == 0);
        state.bank_unk[1] = 0;
      end else begin
        state.bank_val[2] = (bank == 2);
        state.bank_unk[2] = 0;
      end
      if (WAYS_PER_BANK == 2) begin
        state.way_val[bank][0] = (way == 0);
        state.way_unk[bank][0] = 0;
      end else if (WAYS_PER_BANK == 3) begin
        state.way_val[bank][0] = (way == 0);
        state.way_unk[bank][0] = 0;
        if (way != 0) begin
          state.way_val[bank][1] = (way == 1);
          state.way_unk[bank][1] = 0;
        end
      end
      return state;
    endfunction

    // Updates of lookups are kept for a few cycles, since the victim of a
    // write may have been taken before they landed. A write's own update is
    // always seen by the next write, which is several cycles behind it.
    function void touch(int g, int cycle, bit fill);
      if (loose) return;
      plru = touched(plru, g);
      if (fill && recent_way.size() == 0) begin
        base = plru;
        return;
      end
      recent_way.push_back(g);
      recent_time.push_back(cycle);
      recent_fill.push_back(fill);
    endfunction

    static function void victims_of(plru_t state, ref int result[$]);
      for (int bank = 0; bank < BANKS; bank++) begin
        bit bank_ok;
        bank_ok = state.bank_unk[0] || (state.bank_val[0] == (bank >= 2));
        if (bank < 2) bank_ok &= state.bank_unk[1] || (state.bank_val[1] == (bank == 1));
        else          bank_ok &= state.bank_unk[2] || (state.bank_val[2] == (bank == 3));
        if (!bank_ok) continue;
        for (int way = 0; way < WAYS_PER_BANK; way++) begin
          bit way_ok;
          int g;
          way_ok = 1;
          if (WAYS_PER_BANK == 2) begin
            way_ok = state.way_unk[bank][0] || (state.way_val[bank][0] == (way == 1));
          end else if (WAYS_PER_BANK == 3) begin
            way_ok = state.way_unk[bank][0] || (state.way_val[bank][0] == (way != 0));
            if (way != 0) way_ok &= state.way_unk[bank][1] || (state.way_val[bank][1] == (way == 2));
          end
          if (!way_ok) continue;
          g = bank * WAYS_PER_BANK + way;
          begin
            bit seen;
            seen = 0;
            foreach (result[i]) if (result[i] == g) seen = 1;
            if (!seen) result.push_back(g);
          end
        end
      end
    endfunction

    // The victim register samples the tree a few cycles before the write, and
    // the tree may take a lookup's update a cycle late, so a trailing run of
    // recent lookup updates may be missing from the state it samples.
    function void victims(int cycle, ref int result[$]);
      int    last_fill;
      plru_t state;
      result = {};
      if (loose) begin
        result = {0};
        return;
      end
      victims_of(plru, result);
      last_fill = -1;
      foreach (recent_fill[i]) if (recent_fill[i]) last_fill = i;
      for (int cut = recent_way.size() - 1; cut > last_fill; cut--) begin
        if (recent_time[cut] < cycle - VICTIM_LAG) break;
        state = base;
        for (int i = 0; i < cut; i++) state = touched(state, recent_way[i]);
        victims_of(state, result);
      end
    endfunction

    function void age(int cycle);
      while (recent_way.size() != 0 && (recent_fill[0] || recent_time[0] < cycle - VICTIM_LAG)) begin
        base = touched(base, recent_way[0]);
        void'(recent_way.pop_front());
        void'(recent_time.pop_front());
        void'(recent_fill.pop_front());
      end
    endfunction

    // A fused lookup under CTRL.FUSED_HITS_CRACKED also matches the cracked
    // line of its address and mode.
    static function bit relaxed_match(key_t line, key_t key, bit enable);
      key_t cracked;
      cracked         = key;
      cracked.variant = 1'b0;
      return enable && key.variant && line == cracked;
    endfunction

    // Bank reports for a key: the lowest matching way of every bank, a fused
    // line ahead of a cracked one
    function report_t report(key_t key, bit enable);
      report_t result;
      int      slot;
      result = '0;
      if (loose) begin
        slot = 0;
        foreach (maybe_id[i]) begin
          if (maybe_key[i] == key || relaxed_match(maybe_key[i], key, enable)) begin
            if (slot == REPORT_SLOTS) begin
              $display("BENCH FAIL: more than %0d copies of one line in a set", REPORT_SLOTS);
              $fatal(1, "model limit");
            end
            result[16*slot +: 16] = {maybe_sure[i], 15'(maybe_id[i])};
            slot++;
          end
        end
        return result;
      end
      for (int b = 0; b < BANKS; b++) begin
        int exact;
        int cracked;
        exact   = 0;
        cracked = 0;
        for (int w = 0; w < WAYS_PER_BANK; w++) begin
          int g;
          g = b * WAYS_PER_BANK + w;
          if (!valid[g]) continue;
          if (exact == 0 && key_at[g] == key) exact = id_at[g];
          if (cracked == 0 && relaxed_match(key_at[g], key, enable)) cracked = id_at[g];
        end
        if (exact != 0)        result[16*b +: 16] = 16'(exact);
        else if (cracked != 0) result[16*b +: 16] = {1'b1, 15'(cracked)};
      end
      return result;
    endfunction

    // Compare results under every value that the enable may hold
    function void add_reports(uoc_tracker tracker, bit [1:0] enables);
      for (int e = 0; e < 2; e++) begin
        if (enables[e]) tracker.add(report(tracker.key, e), e);
      end
    endfunction

    function void accumulate(bit [1:0] enables);
      foreach (track[k]) add_reports(track[k], enables);
    endfunction

    function int way_of(int id);
      foreach (id_at[g]) if (id_at[g] == id) return g;
      return -1;
    endfunction

    // Without the trees a write may replace any line, so every line of the
    // set becomes uncertain, and so does every compare result in flight.
    function void write_loose(uoc_line line);
      foreach (track[k]) track[k].forget_certainty();
      foreach (maybe_sure[i]) maybe_sure[i] = 0;
      maybe_id.push_back(line.id);
      maybe_key.push_back(line.key);
      maybe_sure.push_back(1);
    endfunction

    function void write(uoc_line line, int g, int cycle);
      if (loose) begin
        write_loose(line);
        return;
      end
      if (id_at[g] != 0) begin
        foreach (track[k]) track[k].mark_stale(id_at[g]);
      end
      id_at[g]  = line.id;
      key_at[g] = line.key;
      valid[g]  = 1;
      touch(g, cycle, 1);
    endfunction

    function void invalidate(bit all, bit [PAGE_W-1:0] page, uoc_line lines[int]);
      foreach (valid[g]) begin
        if (valid[g] && (all || key_at[g].page == page)) valid[g] = 0;
      end
      for (int i = maybe_id.size() - 1; i >= 0; i--) begin
        if (all || maybe_key[i].page == page) begin
          maybe_id.delete(i);
          maybe_key.delete(i);
          maybe_sure.delete(i);
        end
      end
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (all || lines[pending[i]].key.page == page) pending.delete(i);
      end
      foreach (track[k]) begin
        if (track[k].probe && !track[k].linked) track[k].poisoned = 1;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Every possible state of one set
  // ---------------------------------------------------------------------------

  class uoc_set;
    int       index;
    bit       loose;
    uoc_scenario scenarios[$];

    function new(int index);
      uoc_scenario scenario;
      this.index = index;
      loose = 0;
      scenario = new(index);
      scenarios = {scenario};
    endfunction

    function bit busy();
      if (scenarios.size() > 1) return 1;
      return scenarios[0].busy();
    endfunction

    // Too many possible states: give up the way positions and the trees and
    // keep, in one state, every line that may be present, as a testbench
    // that does not model the trees must. Lines present in every state stay
    // certain until the next write to the set.
    function bit can_loosen();
      foreach (scenarios[i]) begin
        if (scenarios[i].promised.num() != 0 || scenarios[i].absorbed.num() != 0) return 0;
      end
      return 1;
    endfunction

    function void loosen(uoc_line lines[int]);
      uoc_scenario merged;
      int       present[int];
      key_t     key_of_id[int];
      int       seen_pending[int];
      merged       = new(index);
      merged.loose = 1;
      merged.flushed = scenarios[0].flushed;
      foreach (scenarios[i]) begin
        uoc_scenario scenario;
        scenario = scenarios[i];
        if (scenario.loose) begin
          foreach (scenario.maybe_id[m]) begin
            present[scenario.maybe_id[m]] = (present.exists(scenario.maybe_id[m]) ? present[scenario.maybe_id[m]] : 0) +
                                         (scenario.maybe_sure[m] ? 1 : 0);
            key_of_id[scenario.maybe_id[m]] = scenario.maybe_key[m];
          end
        end else begin
          foreach (scenario.valid[g]) begin
            if (scenario.valid[g]) begin
              present[scenario.id_at[g]] = (present.exists(scenario.id_at[g]) ? present[scenario.id_at[g]] : 0) + 1;
              key_of_id[scenario.id_at[g]] = scenario.key_at[g];
            end
          end
        end
        foreach (scenario.pending[p]) begin
          if (!seen_pending.exists(scenario.pending[p])) begin
            seen_pending[scenario.pending[p]] = 0;
            merged.pending.push_back(scenario.pending[p]);
          end
          seen_pending[scenario.pending[p]]++;
        end
        foreach (scenario.track[k]) begin
          uoc_tracker mine;
          if (!merged.track.exists(k)) begin
            merged.track[k] = new(scenario.track[k].key, scenario.track[k].probe);
            merged.track[k].poisoned = 1;
          end
          mine = merged.track[k];
          if (scenario.track[k].linked && !scenario.track[k].poisoned) begin
            mine.linked   = 1;
            mine.poisoned = 0;
          end
          foreach (scenario.track[k].reports[r]) begin
            report_t converted;
            int      slot;
            converted = '0;
            slot      = 0;
            for (int b = 0; b < REPORT_SLOTS; b++) begin
              if (scenario.track[k].reports[r][16*b +: 15] != 0) begin
                converted[16*slot +: 16] = scenario.loose ? scenario.track[k].reports[r][16*b +: 16]
                                                          : {1'b1, scenario.track[k].reports[r][16*b +: 15]};
                slot++;
              end
            end
            mine.add(converted, scenario.track[k].enabled[r]);
          end
        end
      end
      // A line still waiting in some states and gone from others may have
      // been dropped.
      foreach (seen_pending[id]) begin
        if (seen_pending[id] != scenarios.size() && !present.exists(id)) lines[id].may_drop = 1;
      end
      foreach (present[id]) begin
        merged.maybe_id.push_back(id);
        merged.maybe_key.push_back(key_of_id[id]);
        merged.maybe_sure.push_back(present[id] == scenarios.size());
      end
      scenarios = {merged};
      loose  = 1;
    endfunction

    // Equal scenarios are found through a digest, so that merging stays linear.
    function void merge();
      uoc_scenario  kept[$];
      int        bucket[bit [63:0]][$];
      if (scenarios.size() < 2) return;
      kept = {};
      foreach (scenarios[i]) begin
        bit        twin;
        bit [63:0] digest;
        twin   = 0;
        digest = scenarios[i].digest();
        if (bucket.exists(digest)) begin
          int candidates[$];
          candidates = bucket[digest];
          foreach (candidates[j]) begin
            if (kept[candidates[j]].same(scenarios[i])) begin
              kept[candidates[j]].join_times(scenarios[i]);
              twin = 1;
              break;
            end
          end
        end
        if (!twin) begin
          bucket[digest].push_back(kept.size());
          kept.push_back(scenarios[i]);
        end
      end
      scenarios = kept;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Accepted lookup
  // ---------------------------------------------------------------------------

  class uoc_lookup;
    int              seq;
    int              thread;
    bit [ADDR_W-1:0] addr;
    bit [MODE_W-1:0] mode;
    bit              fused;
    key_t            key;
    int              set;
    int              accepted;
    int              prev_seq;
    bit              follows_prev;
    int              responded;
    bit              hit;
    int              count;
    int              candidates[$];
    bit [1:0]        enables;
    int              first_uop;
    int              done;

    function new();
      seq          = 0;
      thread       = 0;
      addr         = '0;
      mode         = '0;
      fused        = 0;
      key          = '0;
      set          = 0;
      accepted     = 0;
      prev_seq     = -1;
      follows_prev = 0;
      responded    = -1;
      hit          = 0;
      count        = 0;
      candidates   = {};
      enables      = '0;
      first_uop    = -1;
      done         = -1;
    endfunction

    function string text();
      return $sformatf("lookup %0d of thread %0d (addr %h, mode %0d, %s, accepted at cycle %0d)", seq,
                       thread, addr, mode, fused ? "fused" : "cracked", accepted);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Frame being built for one thread
  // ---------------------------------------------------------------------------

  class uoc_frame;
    bit              open;
    bit [ADDR_W-1:0] start;
    bit [MODE_W-1:0] mode;
    bit              fused;
    int              count;
    bit              bad;
    bit              must_drop;
    bit              may_drop;
    bit              beat_maybe_disabled;
    bit              beat_disabled;
    int              first_beat;
    uop_t            uop[SLOTS];

    function new();
      open         = 0;
      start        = '0;
      mode         = '0;
      fused        = 0;
      count        = 0;
      bad          = 0;
      must_drop    = 0;
      may_drop     = 0;
      beat_maybe_disabled  = 0;
      beat_disabled = 0;
      first_beat   = 0;
      foreach (uop[k]) uop[k] = '0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Packer of one thread at the delivery partition's ports
  // ---------------------------------------------------------------------------

  // Lines taken at the L4 edge are packed behind the leftover at the next
  // edge, which presents the first eight micro-ops and keeps the rest.
  class uoc_packing;
    int   thread;
    uop_t kept[$];
    uop_t taken[$];
    int   met_leftover;
    int   first_taken;
    int   second_taken;
    int   count;
    uop_t slot[SLOTS];
    int   packed_leftover;
    int   packed_first;
    int   packed_second;
    int   packings;
    bit   met[SLOTS][SLOTS+1][SLOTS+1];

    function new(int thread);
      this.thread = thread;
      packings    = 0;
      foreach (met[l, f, s]) met[l][f][s] = 0;
      reset();
    endfunction

    function void reset();
      kept            = {};
      taken           = {};
      met_leftover    = 0;
      first_taken     = 0;
      second_taken    = 0;
      count           = 0;
      packed_leftover = 0;
      packed_first    = 0;
      packed_second   = 0;
      foreach (slot[k]) slot[k] = '0;
    endfunction

    // Read descriptors and line registers of one edge. A line holds its
    // micro-ops in slots 0 to count-1, and a second line only comes with a
    // first. Lines may only meet a leftover of 7 or less.
    function string take(bit first_valid, int first_count, bit [LINE_W-1:0] first_line, bit second_valid,
                         int second_count, bit [LINE_W-1:0] second_line);
      taken        = {};
      met_leftover = kept.size();
      first_taken  = first_valid ? first_count : 0;
      second_taken = second_valid ? second_count : 0;
      if (!first_valid && !second_valid) return "";
      if (!first_valid) return "second line without a first";
      if (first_count < 1 || first_count > SLOTS || (second_valid && (second_count < 1 || second_count > SLOTS))) begin
        return $sformatf("line counts %0d and %0d", first_taken, second_taken);
      end
      if (met_leftover > SLOTS - 1) return $sformatf("lines against a leftover of %0d", met_leftover);
      for (int k = 0; k < first_taken; k++) taken.push_back(first_line[UOP_W*k +: UOP_W]);
      for (int k = 0; k < second_taken; k++) taken.push_back(second_line[UOP_W*k +: UOP_W]);
      met[met_leftover][first_taken][second_taken] = 1;
      return "";
    endfunction

    // Packing at the L5 edge
    function void pack();
      uop_t stream[$];
      packed_leftover = met_leftover;
      packed_first    = first_taken;
      packed_second   = second_taken;
      stream = {kept, taken};
      count  = stream.size() < SLOTS ? stream.size() : SLOTS;
      foreach (slot[k]) slot[k] = k < count ? stream[k] : '0;
      kept   = {};
      for (int k = SLOTS; k < stream.size(); k++) kept.push_back(stream[k]);
      taken        = {};
      met_leftover = 0;
      first_taken  = 0;
      second_taken = 0;
      if (count != 0) packings++;
    endfunction

    // Output register against the last packing; slots at and above the
    // count are undefined.
    function string compare(bit valid, int presented, bit [LINE_W-1:0] data);
      string text;
      text = "";
      if (valid !== (count != 0) || presented != count) begin
        text = $sformatf("uop_valid %b and uop_count %0d, expected %0d micro-ops", valid, presented, count);
      end else begin
        for (int k = 0; k < count; k++) begin
          if (data[UOP_W*k +: UOP_W] !== slot[k]) begin
            text = {text, $sformatf("\n  slot %0d: %h, expected %h", k, data[UOP_W*k +: UOP_W], slot[k])};
          end
        end
        if (text != "") text = {$sformatf("%0d micro-ops, not as packed", count), text};
      end
      if (text == "") return "";
      return $sformatf("thread %0d at the delivery ports: %s\n  packed: leftover %0d, first line %0d, second line %0d",
                       thread, text, packed_leftover, packed_first, packed_second);
    endfunction

    function int cases_met();
      int total;
      total = 0;
      foreach (met[l, f, s]) total += met[l][f][s];
      return total;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // The model
  // ---------------------------------------------------------------------------

  class uoc_model;

    // Run state
    int    cycle;
    bit    revision_b0;
    bit    failed;
    bit    verbose;
    string context_text;

    // Cache
    uoc_set  sets[SETS];
    uoc_line lines[int];
    int      next_line;
    int      unproven[$];

    // Lookups
    uoc_lookup lookups[int];
    int        next_seq;
    int        outstanding[THREADS][$];
    int        last_seq[THREADS];
    int        new_lookups[$];
    int        await_uops[THREADS][$];
    uop_t      received[THREADS][$];
    int        received_at[THREADS][$];

    // Invalidations
    bit              inval_seen;
    bit [PAGE_W-1:0] inval_page;
    int              inval_cycle[$];
    bit [PAGE_W-1:0] inval_pages[$];

    // Builder
    uoc_frame frames[THREADS];

    // Register flush and fill disable
    bit        flush_open;
    int        flush_from;
    int        flush_until;
    bit        flush_optional;
    int        risk_until;
    bit [31:0] ctrl_options[$];
    bit [31:0] scratch_options[$];
    int        disable_uncertain_until;
    bit        disable_may0[$];
    bit        disable_may1[$];

    // Register access in flight
    bit        reg_busy;
    bit        reg_is_write;
    int        reg_address;
    bit [31:0] reg_data;
    int        reg_from;
    bit        reg_crossed_reset;
    int        hits_at_start[THREADS];
    int        misses_at_start[THREADS];
    bit [31:0] ctrl_before[$];
    bit [31:0] scratch_before[$];

    // Counters and figures
    int      hits[THREADS];
    int      misses[THREADS];
    longint  uops_delivered[THREADS];
    int      max_scenarios;
    int      loose_sets;
    int      crossings_possible;

    // Latency check
    bit      latency_check;
    int      latency_limit;
    int      disturbed_at;
    int      conflict_at[THREADS];
    int      latency_queue[$];
    int      latency_checked;
    int      latency_worst;

    function new();
      cycle         = 0;
      revision_b0   = 0;
      failed        = 0;
      verbose       = 0;
      context_text  = "";
      next_line     = 1;
      next_seq      = 0;
      latency_check = 0;
      latency_limit = 8;
      latency_checked = 0;
      latency_worst = 0;
      max_scenarios    = 1;
      loose_sets    = 0;
      crossings_possible = 0;
      reg_busy      = 0;
      reg_is_write  = 0;
      reg_address   = 0;
      reg_data      = '0;
      reg_from      = 0;
      reg_crossed_reset = 0;
      flush_from    = 0;
      flush_until   = 0;
      inval_page    = '0;
      foreach (uops_delivered[t]) uops_delivered[t] = 0;
      foreach (frames[t]) frames[t] = new();
      reset_core();
    endfunction

    // -------------------------------------------------------------------------
    // Failure report
    // -------------------------------------------------------------------------

    function void fail(string text);
      if (failed) return;
      failed = 1;
      $display("BENCH FAIL at cycle %0d (%0t): %s", cycle, $realtime, text);
      if (context_text != "") $display("  test step: %s", context_text);
    endfunction

    // -------------------------------------------------------------------------
    // Revision
    // -------------------------------------------------------------------------

    // CTRL bits that a write stores: FILL_DISABLE, and FUSED_HITS_CRACKED in B0
    function bit [31:0] ctrl_mask();
      return revision_b0 ? 32'h3 : 32'h1;
    endfunction

    // Values that CTRL.FUSED_HITS_CRACKED may hold at this edge, bit 0 for 0
    // and bit 1 for 1
    function bit [1:0] fused_enables();
      bit [1:0] enables;
      enables = '0;
      foreach (ctrl_options[i]) enables[ctrl_options[i][1]] = 1'b1;
      return enables;
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    function void reset_core();
      foreach (sets[s]) sets[s] = new(s);
      lines.delete();
      unproven = {};
      lookups.delete();
      foreach (outstanding[t]) begin
        outstanding[t] = {};
        await_uops[t]  = {};
        received[t]    = {};
        received_at[t] = {};
        last_seq[t]    = -1;
        hits[t]        = 0;
        misses[t]      = 0;
        conflict_at[t] = -1000;
        frames[t]      = new();
      end
      new_lookups     = {};
      inval_seen      = 0;
      inval_cycle     = {};
      inval_pages     = {};
      flush_open      = 0;
      flush_optional  = 0;
      risk_until      = -1000;
      ctrl_options    = {32'h0};
      scratch_options = {32'h0};
      disable_uncertain_until = -1000;
      disable_may0    = {};
      disable_may1    = {};
      disturbed_at    = cycle;
      latency_queue   = {};
      if (reg_busy) begin
        reg_crossed_reset = 1;
        foreach (hits_at_start[t]) begin
          hits_at_start[t]   = 0;
          misses_at_start[t] = 0;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Edge processing
    // -------------------------------------------------------------------------

    function void begin_edge(int now);
      cycle      = now;
      inval_seen = 0;
      new_lookups = {};
    endfunction

    // Lookup accepted at this edge
    function int lookup(int thread, bit [ADDR_W-1:0] addr, bit [MODE_W-1:0] mode, bit fused);
      uoc_lookup entry;
      entry          = new();
      entry.seq      = next_seq++;
      entry.thread   = thread;
      entry.addr     = addr;
      entry.mode     = mode;
      entry.fused    = fused;
      entry.key      = key_of(addr, mode, fused);
      entry.set      = int'(addr[11:6]);
      entry.accepted = cycle;
      entry.prev_seq = last_seq[thread];
      if (entry.prev_seq >= 0 && lookups.exists(entry.prev_seq)) begin
        uoc_lookup prev;
        bit        inval_between;
        prev = lookups[entry.prev_seq];
        inval_between = 0;
        foreach (inval_cycle[i]) begin
          if (inval_cycle[i] >= prev.accepted && inval_cycle[i] < cycle) inval_between = 1;
        end
        entry.follows_prev = !inval_between && prev.set != SETS - 1 &&
                             addr == {prev.addr[47:6] + 42'd1, 6'b0} &&
                             mode == prev.mode && fused == prev.fused;
      end
      lookups[entry.seq] = entry;
      outstanding[thread].push_back(entry.seq);
      last_seq[thread] = entry.seq;
      new_lookups.push_back(entry.seq);
      if (thread < THREADS && last_seq[1 - thread] >= 0) begin
        if (outstanding[1 - thread].size() != 0) disturbed_at = cycle;
      end
      if (latency_check && outstanding[1 - thread].size() == 0) latency_queue.push_back(entry.seq);
      return entry.seq;
    endfunction

    function void start_lookup(uoc_lookup entry);
      uoc_set set;
      key_t   probe_key;
      set = sets[entry.set];
      foreach (set.scenarios[i]) begin
        uoc_tracker main;
        main = new(entry.key, 0);
        set.scenarios[i].track[2 * entry.seq] = main;
        if (entry.follows_prev && set.scenarios[i].track.exists(2 * entry.prev_seq + 1)) begin
          uoc_tracker probe;
          probe = set.scenarios[i].track[2 * entry.prev_seq + 1];
          if (!probe.poisoned) probe.linked = 1;
        end
        set.scenarios[i].add_reports(main, fused_enables());
      end
      if (entry.set != SETS - 1) begin
        probe_key        = entry.key;
        probe_key.offset = '0;
        set = sets[entry.set + 1];
        foreach (set.scenarios[i]) begin
          uoc_tracker probe;
          probe = new(probe_key, 1);
          set.scenarios[i].track[2 * entry.seq + 1] = probe;
          set.scenarios[i].add_reports(probe, fused_enables());
        end
      end
    endfunction

    // Invalidation accepted at this edge
    function void invalidate(bit [PAGE_W-1:0] page);
      if (verbose) $display("model %0d: invalidation of page %h", cycle, page);
      inval_seen = 1;
      inval_page = page;
      inval_cycle.push_back(cycle);
      inval_pages.push_back(page);
      while (inval_cycle.size() > 16) begin
        void'(inval_cycle.pop_front());
        void'(inval_pages.pop_front());
      end
      disturbed_at = cycle;
    endfunction

    function void end_edge();
      // Writes of closed frames
      foreach (sets[s]) begin
        if (sets[s].busy()) step_writes(sets[s]);
      end

      // Register flush
      if (flush_open) step_flush();

      // New lookups see the state before this edge's invalidation
      foreach (new_lookups[i]) start_lookup(lookups[new_lookups[i]]);

      // Port invalidation
      if (inval_seen) begin
        foreach (sets[s]) begin
          foreach (sets[s].scenarios[i]) sets[s].scenarios[i].invalidate(0, inval_page, lines);
        end
        foreach (frames[t]) begin
          if (frames[t].open && frames[t].start[47:12] == inval_page) frames[t].must_drop = 1;
        end
      end

      // Compare results of this cycle
      foreach (sets[s]) begin
        if (!sets[s].busy()) continue;
        foreach (sets[s].scenarios[i]) begin
          sets[s].scenarios[i].accumulate(fused_enables());
          sets[s].scenarios[i].age(cycle);
        end
        sets[s].merge();
        if (sets[s].scenarios.size() > LOOSE_LIMIT && !flush_open && sets[s].can_loosen()) begin
          sets[s].loosen(lines);
          loose_sets++;
          $display("note: set %0d followed without its trees from cycle %0d (%s)", s, cycle, context_text);
        end
        if (sets[s].scenarios.size() > max_scenarios) max_scenarios = sets[s].scenarios.size();
        if (sets[s].scenarios.size() > MAX_SCENARIOS) begin
          fail($sformatf("set %0d has %0d possible states; the model cannot follow this stimulus",
                         s, sets[s].scenarios.size()));
        end
      end

      // Fill disable history
      begin
        bit may0;
        bit may1;
        may0 = 0;
        may1 = 0;
        foreach (ctrl_options[i]) begin
          if (ctrl_options[i][0]) may1 = 1;
          else                    may0 = 1;
        end
        if (cycle <= disable_uncertain_until) begin
          may0 = 1;
          may1 = 1;
        end
        disable_may0.push_back(may0);
        disable_may1.push_back(may1);
        while (disable_may0.size() > DIS_DEPTH) begin
          void'(disable_may0.pop_front());
          void'(disable_may1.pop_front());
        end
      end

      if (flush_open) risk_until = cycle + 3;

      check_latency();
    endfunction

    // A write may land in any cycle of its window, in any victim that the
    // recent tree states give, and a frame that may have been dropped may also
    // never land.
    function void step_writes(uoc_set set);
      uoc_scenario result[$];
      result = {};
      foreach (set.scenarios[i]) begin
        uoc_scenario scenario;
        uoc_line  line;
        int       victims[$];
        scenario = set.scenarios[i];
        if (scenario.pending.size() == 0) begin
          result.push_back(scenario);
          continue;
        end
        line = lines[scenario.pending[0]];
        if (cycle < line.earliest) begin
          result.push_back(scenario);
          continue;
        end
        if (cycle < line.latest) result.push_back(scenario);
        if (line.may_drop) begin
          uoc_scenario dropped;
          dropped = scenario.copy();
          void'(dropped.pending.pop_front());
          result.push_back(dropped);
        end
        scenario.victims(cycle, victims);
        foreach (victims[v]) begin
          uoc_scenario written;
          written = scenario.copy();
          void'(written.pending.pop_front());
          written.write(line, victims[v], cycle);
          result.push_back(written);
        end
      end
      set.scenarios = result;
      if (set.scenarios.size() == 0) fail($sformatf("set %0d has no state left after a write", set.index));
    endfunction

    function void step_flush();
      bit all_done;
      all_done = 1;
      foreach (sets[s]) begin
        uoc_scenario result[$];
        result = {};
        foreach (sets[s].scenarios[i]) begin
          uoc_scenario scenario;
          scenario = sets[s].scenarios[i];
          if (scenario.flushed || cycle < flush_from) begin
            result.push_back(scenario);
            if (!scenario.flushed) all_done = 0;
            continue;
          end
          if (cycle < flush_until) begin
            result.push_back(scenario);
            all_done = 0;
          end else if (flush_optional) begin
            uoc_scenario skipped;
            skipped = scenario.copy();
            skipped.flushed = 1;
            result.push_back(skipped);
          end
          begin
            uoc_scenario flushed;
            flushed = scenario.copy();
            flushed.flushed = 1;
            flushed.invalidate(1, '0, lines);
            result.push_back(flushed);
          end
        end
        sets[s].scenarios = result;
        sets[s].merge();
      end
      if (all_done && cycle >= flush_until) begin
        flush_open = 0;
        foreach (sets[s]) begin
          foreach (sets[s].scenarios[i]) sets[s].scenarios[i].flushed = 0;
          sets[s].merge();
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Responses
    // -------------------------------------------------------------------------

    function void response(int thread, bit hit, bit fused, int count, bit [ADDR_W-1:0] next_addr);
      uoc_lookup entry;
      uoc_set    set;
      uoc_scenario  result[$];
      string     seen_text;
      string     allowed_text;

      seen_text = hit ? $sformatf("hit, %s, %0d micro-ops, next %h", fused ? "fused" : "cracked",
                                  count, next_addr)
                      : $sformatf("miss, fused %0d, count %0d, next %h", fused, count, next_addr);
      if (outstanding[thread].size() == 0) begin
        fail($sformatf("thread %0d: response with no lookup outstanding (%s)", thread, seen_text));
        return;
      end
      entry = lookups[outstanding[thread].pop_front()];
      entry.responded = cycle;

      // An answer is registered at the fourth edge after acceptance at the
      // earliest, so the bench sees it one edge later.
      if (cycle < entry.accepted + 5) begin
        fail($sformatf("thread %0d: %s answered %0d edges after acceptance (%s); the earliest is 5",
                       thread, entry.text(), cycle - entry.accepted, seen_text));
        return;
      end
      entry.hit       = hit;
      entry.count     = count;

      if (!hit && (fused || count != 0 || next_addr != entry.addr)) begin
        fail($sformatf("thread %0d: %s answered as a miss with fused %0d, count %0d, next %h; expected 0, 0, %h",
                       thread, entry.text(), fused, count, next_addr, entry.addr));
        return;
      end
      if (hit && (count < 1 || count > SLOTS)) begin
        fail($sformatf("thread %0d: %s answered as a hit with count %0d", thread, entry.text(), count));
        return;
      end

      set = sets[entry.set];
      result = {};
      allowed_text = "";
      foreach (set.scenarios[i]) begin
        uoc_scenario scenario;
        int       options[$];
        bit [1:0] under[$];
        bit       absorbed;
        scenario = set.scenarios[i];
        absorbed = scenario.absorbed.exists(entry.seq);
        options  = {};
        under    = {};
        if (absorbed) begin
          options = {scenario.absorbed[entry.seq]};
          under   = {2'b11};
        end else if (scenario.track.exists(2 * entry.seq)) begin
          // Outcomes under each value of the bit, so that the probe can be
          // held to a value that this answer allows
          for (int e = 0; e < 2; e++) begin
            int found[$];
            scenario.track[2 * entry.seq].outcomes(found, scenario.loose, 2'b01 << e, 1);
            foreach (found[f]) begin
              int k[$];
              k = options.find_first_index(x) with (x == found[f]);
              if (k.size() == 0) begin
                options.push_back(found[f]);
                under.push_back(2'b01 << e);
              end else begin
                under[k[0]] |= 2'b01 << e;
              end
            end
          end
        end
        foreach (options[k]) begin
          if (options[k] == 0) begin
            if (allowed_text.len() < 600) allowed_text = {allowed_text, "\n    miss"};
          end else if (allowed_text.len() < 600) begin
            allowed_text = {allowed_text, "\n    ", lines[options[k]].text()};
          end
        end
        foreach (options[k]) begin
          uoc_scenario branch;
          if (options[k] == 0) begin
            if (hit) continue;
            branch = scenario.copy();
            entry.enables |= under[k];
          end else begin
            uoc_line line;
            int      g;
            if (!hit) continue;
            line = lines[options[k]];
            if (line.key.variant != fused || line.count != count ||
                next_address(entry.addr, line.end_offset) != next_addr) continue;
            g = scenario.way_of(line.id);
            if (!absorbed && g < 0 && !scenario.loose) continue;
            branch = scenario.copy();
            entry.enables |= under[k];
            branch.promised[entry.seq] = line.id;
            if (!absorbed && !scenario.loose) branch.touch(g, cycle, 0);
            begin
              bit seen;
              seen = 0;
              foreach (entry.candidates[c]) if (entry.candidates[c] == line.id) seen = 1;
              if (!seen) entry.candidates.push_back(line.id);
            end
          end
          branch.track.delete(2 * entry.seq);
          branch.absorbed.delete(entry.seq);
          result.push_back(branch);
        end
      end
      if (result.size() == 0) begin
        fail($sformatf("thread %0d: %s\n  seen: %s\n  allowed in the lookup's window:%s", thread,
                       entry.text(), seen_text, allowed_text == "" ? " nothing" : allowed_text));
        return;
      end
      set.scenarios = result;
      set.merge();

      if (hit) begin
        hits[thread]++;
        await_uops[thread].push_back(entry.seq);
      end else begin
        misses[thread]++;
        entry.done = cycle;
      end

      absorb_next(entry, hit && next_addr == next_address(entry.addr, 64), fused);
      match_uops(thread);
    endfunction

    // A hit that runs to its window end may take the thread's next lookup
    // with it, decided at this grant from the probe of the next set. The
    // probe was compared under the same value of the bit as the first line,
    // its line is chosen as a lookup of its own would choose it, and it is
    // taken only when it has the variant of the first.
    function void absorb_next(uoc_lookup entry, bit to_window_end, bit first_variant);
      uoc_set    set;
      uoc_lookup next;
      uoc_scenario  result[$];
      int        key;
      if (entry.set == SETS - 1) return;
      set = sets[entry.set + 1];
      key = 2 * entry.seq + 1;
      next = null;
      if (outstanding[entry.thread].size() != 0) next = lookups[outstanding[entry.thread][0]];
      result = {};
      foreach (set.scenarios[i]) begin
        uoc_scenario scenario;
        int       options[$];
        scenario = set.scenarios[i];
        if (to_window_end && next != null && scenario.track.exists(key)) begin
          if (next.prev_seq == entry.seq && next.follows_prev && scenario.track[key].linked &&
              !scenario.track[key].poisoned) begin
            scenario.track[key].outcomes(options, scenario.loose, entry.enables, 1);
            foreach (options[k]) begin
              uoc_scenario branch;
              int       g;
              if (options[k] == 0) continue;
              if (lines[options[k]].key.variant != first_variant) continue;
              g = scenario.way_of(options[k]);
              if (g < 0 && !scenario.loose) continue;
              branch = scenario.copy();
              branch.absorbed[next.seq] = options[k];
              if (!scenario.loose) branch.touch(g, cycle, 0);
              branch.track.delete(key);
              result.push_back(branch);
              crossings_possible++;
              begin
                int first_bank;
                first_bank = same_bank_hint(entry);
                if (first_bank < 0 || first_bank == g / WAYS_PER_BANK || set.scenarios.size() > 1) begin
                  conflict_at[entry.thread] = cycle;
                end
              end
            end
          end
        end
        scenario.track.delete(key);
        result.push_back(scenario);
      end
      set.scenarios = result;
      set.merge();
    endfunction

    // Bank of the first line when the state is unique, else -2
    function int same_bank_hint(uoc_lookup entry);
      uoc_set set;
      set = sets[entry.set];
      if (set.scenarios.size() != 1 || set.loose) return -2;
      if (!set.scenarios[0].promised.exists(entry.seq)) return -2;
      begin
        int g;
        g = set.scenarios[0].way_of(set.scenarios[0].promised[entry.seq]);
        if (g < 0) return -2;
        return g / WAYS_PER_BANK;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Micro-ops
    // -------------------------------------------------------------------------

    function void uops(int thread, int count, bit [LINE_W-1:0] data);
      for (int k = 0; k < count; k++) begin
        received[thread].push_back(data[64*k +: 64]);
        received_at[thread].push_back(cycle);
      end
      uops_delivered[thread] += count;
      match_uops(thread);
    endfunction

    function void match_uops(int thread);
      while (await_uops[thread].size() != 0 && !failed) begin
        uoc_lookup entry;
        uoc_set    set;
        uoc_scenario  result[$];
        int        matching[$];
        string     text;
        entry = lookups[await_uops[thread][0]];
        if (received[thread].size() < entry.count) return;
        void'(await_uops[thread].pop_front());

        matching = {};
        foreach (entry.candidates[c]) begin
          uoc_line line;
          bit      equal;
          line  = lines[entry.candidates[c]];
          equal = 1;
          for (int k = 0; k < entry.count; k++) begin
            if (received[thread][k] != line.uop[k]) equal = 0;
          end
          if (equal) matching.push_back(line.id);
        end
        if (matching.size() == 0) begin
          text = $sformatf("thread %0d: micro-ops of %s match no line it may deliver\n  seen:", thread,
                           entry.text());
          for (int k = 0; k < entry.count; k++) text = {text, $sformatf(" %h", received[thread][k])};
          foreach (entry.candidates[c]) begin
            uoc_line line;
            line = lines[entry.candidates[c]];
            text = {text, "\n  allowed ", line.text(), ":"};
            for (int k = 0; k < line.count; k++) text = {text, $sformatf(" %h", line.uop[k])};
          end
          fail(text);
          return;
        end

        set = sets[entry.set];
        result = {};
        foreach (set.scenarios[i]) begin
          uoc_scenario scenario;
          bit       keep;
          scenario = set.scenarios[i];
          keep = 0;
          if (scenario.promised.exists(entry.seq)) begin
            foreach (matching[m]) if (matching[m] == scenario.promised[entry.seq]) keep = 1;
            scenario.promised.delete(entry.seq);
          end else begin
            keep = 1;
          end
          if (keep) result.push_back(scenario);
        end
        if (result.size() == 0) begin
          fail($sformatf("thread %0d: %s delivered line %0d, which no consistent state of set %0d holds",
                         thread, entry.text(), matching[0], entry.set));
          return;
        end
        set.scenarios = result;
        set.merge();

        entry.first_uop = received_at[thread][0];
        for (int k = 0; k < entry.count; k++) begin
          entry.done = received_at[thread][0];
          void'(received[thread].pop_front());
          void'(received_at[thread].pop_front());
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Decoder fills
    // -------------------------------------------------------------------------

    function void fill_beat(bit thread, bit first, bit last, bit [ADDR_W-1:0] addr,
                            bit [MODE_W-1:0] mode, bit fused, bit [2:0] count,
                            bit [4*UOP_W-1:0] data, bit [END_W-1:0] end_offset);
      uoc_frame frame;
      frame = frames[thread];
      disturbed_at = cycle;
      if (first) begin
        frame.open         = 1;
        frame.start        = addr;
        frame.mode         = mode;
        frame.fused        = fused;
        frame.count        = 0;
        frame.bad          = 0;
        frame.must_drop    = 0;
        frame.may_drop     = 0;
        frame.beat_maybe_disabled  = 0;
        frame.beat_disabled = 0;
        frame.first_beat   = cycle;
        // Invalidations of this page just before the frame opened
        foreach (inval_cycle[i]) begin
          if (inval_pages[i] == addr[47:12]) begin
            if (inval_cycle[i] >= cycle - 1) frame.must_drop = 1;
            else if (inval_cycle[i] >= cycle - 3) frame.may_drop = 1;
          end
        end
      end
      if (!frame.open) return;
      if (cycle <= risk_until) frame.may_drop = 1;
      // A beat taken while the builder acts on FILL_DISABLE is dropped, and
      // the open frame with it.
      begin
        bit may0;
        bit may1;
        may0 = 0;
        may1 = 0;
        foreach (disable_may0[i]) begin
          if (disable_may0[i]) may0 = 1;
          if (disable_may1[i]) may1 = 1;
        end
        if (may1 && !may0) frame.beat_disabled = 1;
        if (may1 && may0) frame.beat_maybe_disabled = 1;
      end

      if (count == 0 || count > 4 || frame.count + count > SLOTS) begin
        frame.bad = 1;
      end else begin
        for (int k = 0; k < count; k++) frame.uop[frame.count + k] = data[64*k +: 64];
        frame.count += count;
      end
      if (!last) return;

      frame.open = 0;
      if (end_offset <= frame.start[5:0] || end_offset > 64) frame.bad = 1;
      if (verbose) begin
        $display("model %0d: thread %0d frame %h closed: %0d micro-ops, end %0d%s%s%s%s", cycle, thread,
                 frame.start, frame.count, end_offset, frame.bad ? ", malformed" : "",
                 frame.must_drop ? ", dropped by an invalidation" : "",
                 frame.may_drop ? ", may be dropped" : "",
                 frame.beat_disabled ? ", fill disabled" : (frame.beat_maybe_disabled ? ", fill disable changing" : ""));
      end
      if (frame.bad || frame.must_drop || frame.beat_disabled) return;
      begin
        uoc_line line;
        if (next_line > ID_LIMIT) begin
          fail("more lines than the model can number");
          return;
        end
        line            = new(next_line++);
        line.thread     = thread;
        line.key        = key_of(frame.start, frame.mode, frame.fused);
        line.set        = int'(frame.start[11:6]);
        line.end_offset = int'(end_offset);
        line.count      = frame.count;
        line.uop        = frame.uop;
        line.closed     = cycle;
        line.earliest   = cycle + 1;
        line.latest     = NEVER;
        line.may_drop   = frame.may_drop || frame.beat_maybe_disabled;
        lines[line.id]  = line;
        unproven.push_back(line.id);
        foreach (sets[line.set].scenarios[i]) sets[line.set].scenarios[i].pending.push_back(line.id);
      end
    endfunction

    // fill_ready is low while a complete line waits for its write, so a high
    // value, two edges after a frame closed, shows that its write is done.
    function void fill_ready_seen();
      while (unproven.size() != 0) begin
        if (!lines.exists(unproven[0])) begin
          void'(unproven.pop_front());
          continue;
        end
        if (lines[unproven[0]].closed > cycle - 3) return;
        lines[unproven[0]].latest = cycle + 1;
        void'(unproven.pop_front());
      end
    endfunction

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    function void reg_begin(bit write, int address, bit [31:0] data);
      reg_busy          = 1;
      reg_is_write      = write;
      reg_address       = address;
      reg_data          = data;
      reg_from          = cycle;
      reg_crossed_reset = 0;
      hits_at_start     = hits;
      misses_at_start   = misses;
      ctrl_before       = ctrl_options;
      scratch_before    = scratch_options;
      if (!write) return;
      if (address == REG_SCRATCH) begin
        bit seen;
        seen = 0;
        foreach (scratch_options[i]) if (scratch_options[i] == data) seen = 1;
        if (!seen) scratch_options.push_back(data);
      end
      if (address == REG_CTRL) begin
        bit [31:0] value;
        bit        seen;
        value = data & ctrl_mask();
        seen  = 0;
        foreach (ctrl_options[i]) if (ctrl_options[i] == value) seen = 1;
        if (!seen) ctrl_options.push_back(value);
        disable_uncertain_until = NEVER;
      end else if (address == REG_FLUSH && data[0]) begin
        if (flush_open) fail("bench issued a flush while another was open");
        flush_open     = 1;
        flush_from     = cycle;
        flush_until    = NEVER;
        flush_optional = 0;
        risk_until     = NEVER;
        disturbed_at   = cycle;
      end
    endfunction

    function void reg_end(bit [31:0] rdata);
      reg_busy = 0;
      if (reg_is_write) begin
        if (reg_address == REG_CTRL) begin
          ctrl_options = {reg_data & ctrl_mask()};
          if (reg_crossed_reset && (reg_data & ctrl_mask()) != 0) ctrl_options.push_back(32'h0);
          disable_uncertain_until = cycle + 3;
        end else if (reg_address == REG_SCRATCH) begin
          scratch_options = {reg_data};
          if (reg_crossed_reset && reg_data != 0) scratch_options.push_back(32'h0);
        end else if (reg_address == REG_FLUSH && reg_data[0]) begin
          flush_until = cycle;
          risk_until  = cycle + 3;
        end
        return;
      end
      check_read(rdata);
    endfunction

    function void check_read(bit [31:0] rdata);
      bit [31:0] low;
      bit [31:0] high;
      case (reg_address)
        REG_ID: begin
          if (rdata != ID_VALUE) fail($sformatf("ID read %h, expected %h", rdata, ID_VALUE));
        end
        REG_CTRL: begin
          bit ok;
          ok = 0;
          foreach (ctrl_options[i]) if (ctrl_options[i] == rdata) ok = 1;
          if (reg_crossed_reset) begin
            foreach (ctrl_before[i]) if (ctrl_before[i] == rdata) ok = 1;
            if (rdata == 0) ok = 1;
          end
          if (!ok) begin
            string text;
            text = "";
            foreach (ctrl_options[i]) text = {text, $sformatf(" %h", ctrl_options[i])};
            fail($sformatf("CTRL read %h, expected one of%s", rdata, text));
          end else begin
            ctrl_options = {rdata};
            disable_uncertain_until = cycle + 3;
          end
        end
        REG_SCRATCH: begin
          bit ok;
          ok = 0;
          foreach (scratch_options[i]) if (scratch_options[i] == rdata) ok = 1;
          if (reg_crossed_reset) begin
            foreach (scratch_before[i]) if (scratch_before[i] == rdata) ok = 1;
            if (rdata == 0) ok = 1;
          end
          if (!ok) begin
            string text;
            text = "";
            foreach (scratch_options[i]) text = {text, $sformatf(" %h", scratch_options[i])};
            fail($sformatf("SCRATCH read %h, expected one of%s", rdata, text));
          end else begin
            scratch_options = {rdata};
          end
        end
        REG_HITS0, REG_HITS1, REG_MISSES0, REG_MISSES1: begin
          int t;
          t = reg_address & 1;
          if (reg_address < REG_MISSES0) begin
            low  = hits_at_start[t];
            high = hits[t];
          end else begin
            low  = misses_at_start[t];
            high = misses[t];
          end
          // A response seen at an edge was counted one edge earlier.
          if (low >= 2) low -= 2;
          else          low = 0;
          if (reg_crossed_reset) low = 0;
          if (rdata < low || rdata > high) begin
            fail($sformatf("register %0d read %0d, expected %0d to %0d", reg_address, rdata, low, high));
          end
        end
        default: begin
          if (rdata != 0) fail($sformatf("register %0d read %h, expected 0", reg_address, rdata));
        end
      endcase
    endfunction

    // The register port was reset during an access: a write may or may not
    // have taken place.
    function void reg_abort();
      if (!reg_busy) return;
      reg_busy = 0;
      if (!reg_is_write) return;
      if (reg_address == REG_FLUSH && reg_data[0]) begin
        flush_until    = cycle + 8;
        flush_optional = 1;
        risk_until     = cycle + 11;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Latency of lookups without conflicts
    // -------------------------------------------------------------------------

    // Checked only for a single thread with prompt credits and no fill,
    // invalidation or same-bank crossing near the lookup, where no lookup of
    // the thread waits for a bank. The first micro-op of a hit, and the
    // answer of a miss, must be taken by the queue at the eighth edge.
    function void check_latency();
      while (latency_queue.size() != 0) begin
        uoc_lookup entry;
        int        seq;
        int        taken;
        seq = latency_queue[0];
        if (!lookups.exists(seq)) begin
          void'(latency_queue.pop_front());
          continue;
        end
        entry = lookups[seq];
        if (cycle < entry.accepted + latency_limit + 2) return;
        void'(latency_queue.pop_front());
        if (disturbed_at >= entry.accepted - 16) continue;
        if (conflict_at[entry.thread] >= entry.accepted - 8) continue;
        if (entry.responded < 0 || entry.done < 0) begin
          fail($sformatf("%s has not reached the queue %0d cycles after acceptance", entry.text(),
                         cycle - entry.accepted));
          return;
        end
        taken = (entry.hit ? entry.first_uop : entry.done) - entry.accepted;
        latency_checked++;
        if (taken > latency_worst) latency_worst = taken;
        if (taken > latency_limit) begin
          fail($sformatf("%s reached the queue after %0d cycles, limit %0d", entry.text(), taken,
                         latency_limit));
          return;
        end
      end
    endfunction

    function void disturb();
      disturbed_at = cycle;
    endfunction

    // -------------------------------------------------------------------------
    // Queries for the bench
    // -------------------------------------------------------------------------

    function bit quiet();
      foreach (outstanding[t]) begin
        if (outstanding[t].size() != 0 || await_uops[t].size() != 0 || received[t].size() != 0) return 0;
      end
      foreach (sets[s]) begin
        foreach (sets[s].scenarios[i]) if (sets[s].scenarios[i].pending.size() != 0) return 0;
      end
      return !flush_open && !reg_busy;
    endfunction

    function int oldest_wait();
      int oldest;
      oldest = 0;
      foreach (outstanding[t]) begin
        if (outstanding[t].size() != 0) begin
          int waited;
          waited = cycle - lookups[outstanding[t][0]].accepted;
          if (waited > oldest) oldest = waited;
        end
        if (received[t].size() != 0) begin
          int waited;
          waited = cycle - received_at[t][0];
          if (waited > oldest) oldest = waited;
        end
      end
      return oldest;
    endfunction

    function string summary();
      return $sformatf("%0d lookups, %0d hits and %0d misses (thread 0), %0d hits and %0d misses (thread 1), %0d lines, %0d micro-ops, %0d possible crossings, most states of a set %0d, sets followed without their trees %0d",
                       next_seq, hits[0], misses[0], hits[1], misses[1], next_line - 1,
                       uops_delivered[0] + uops_delivered[1], crossings_possible, max_scenarios, loose_sets);
    endfunction

  endclass

endpackage
