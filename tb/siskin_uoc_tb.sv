// =============================================================================
// siskin_uoc_tb.sv : self-checking testbench of the micro-op cache
// =============================================================================

`timescale 1ns / 1ps

module siskin_uoc_tb;

  import uoc_pkg::*;
  import uoc_model_pkg::*;
  import uoc_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real REG_PERIOD_NS = 10.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RESET_TRANSFER_LENGTHS[2] = '{24, 32};
  localparam int  TRANSFER_SWEEP    = 132;
  localparam int  REG_RESET_CYCLES  = 4;
  localparam int  WATCHDOG_CYCLES   = 60000;

  real  period_ns = 0.833;
  real  high_ns   = 0.417;
  real  low_ns    = 0.416;
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  // Every run starts in reset except the one that starts from the state that
  // random inputs leave behind.
  initial begin
    rst_n     = !$test$plusargs("test=reset_both");
    reg_rst_n = rst_n;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      low_ns  = period_ns - high_ns;
    end
  end

  always begin
    #(low_ns);
    clk = 1'b1;
    #(high_ns);
    clk = 1'b0;
  end

  // The register clock is offset so that its edges rarely meet the core's.
  initial begin
    #(3.1);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0]         lookup_valid    = '0;
  logic [THREADS*ADDR_W-1:0]  lookup_addr     = '0;
  logic [THREADS*MODE_W-1:0]  lookup_isa_mode = '0;
  logic [THREADS-1:0]         lookup_fused    = '0;
  logic [THREADS-1:0]         lookup_ready;
  logic [THREADS-1:0]         lookup_resp_valid;
  logic [THREADS-1:0]         lookup_resp_hit;
  logic [THREADS-1:0]         lookup_resp_fused;
  logic [THREADS*5-1:0]       lookup_resp_count;
  logic [THREADS*ADDR_W-1:0]  lookup_resp_next_addr;

  logic                       fill_valid      = 1'b0;
  logic                       fill_thread     = 1'b0;
  logic                       fill_first      = 1'b0;
  logic                       fill_last       = 1'b0;
  logic [ADDR_W-1:0]          fill_addr       = '0;
  logic [MODE_W-1:0]          fill_isa_mode   = '0;
  logic                       fill_fused      = 1'b0;
  logic [2:0]                 fill_count      = '0;
  logic [4*UOP_W-1:0]         fill_uop        = '0;
  logic [END_W-1:0]           fill_end_offset = '0;
  logic                       fill_ready;

  logic [THREADS-1:0]         uop_valid;
  logic [THREADS*COUNT_W-1:0] uop_count;
  logic [THREADS*LINE_W-1:0]  uop_data;
  logic [THREADS*COUNT_W-1:0] uop_credit      = '0;

  logic                       inval_valid     = 1'b0;
  logic [PAGE_W-1:0]          inval_page      = '0;
  logic                       inval_ready;

  logic                       reg_req         = 1'b0;
  logic                       reg_write       = 1'b0;
  logic [5:0]                 reg_addr        = '0;
  logic [31:0]                reg_wdata       = '0;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;

  logic                       scan_en         = 1'b0;
  logic [CHAINS-1:0]          scan_in         = '0;
  logic [CHAINS-1:0]          scan_out;

  siskin_uoc dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .lookup_valid          (lookup_valid),
    .lookup_addr           (lookup_addr),
    .lookup_isa_mode       (lookup_isa_mode),
    .lookup_fused          (lookup_fused),
    .lookup_ready          (lookup_ready),
    .lookup_resp_valid     (lookup_resp_valid),
    .lookup_resp_hit       (lookup_resp_hit),
    .lookup_resp_fused     (lookup_resp_fused),
    .lookup_resp_count     (lookup_resp_count),
    .lookup_resp_next_addr (lookup_resp_next_addr),
    .fill_valid            (fill_valid),
    .fill_thread           (fill_thread),
    .fill_first            (fill_first),
    .fill_last             (fill_last),
    .fill_addr             (fill_addr),
    .fill_isa_mode         (fill_isa_mode),
    .fill_fused            (fill_fused),
    .fill_count            (fill_count),
    .fill_uop              (fill_uop),
    .fill_end_offset       (fill_end_offset),
    .fill_ready            (fill_ready),
    .uop_valid             (uop_valid),
    .uop_count             (uop_count),
    .uop_data              (uop_data),
    .uop_credit            (uop_credit),
    .inval_valid           (inval_valid),
    .inval_page            (inval_page),
    .inval_ready           (inval_ready),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Delivery partition driven at its own ports
  // ---------------------------------------------------------------------------

  // The top never lets a leftover meet a new line, nor puts a second line
  // behind more than eight micro-ops, so a second copy of the partition takes
  // those packings from the bench. It is reset with the core, and idles
  // outside its phase.
  logic                         delivery_rst_n        = 1'b1;
  logic [BANKS-1:0][LINE_W-1:0] delivery_rd_data      = '0;
  logic [THREADS-1:0]           delivery_first_valid  = '0;
  logic [THREADS*BANK_W-1:0]    delivery_first_bank   = '0;
  logic [THREADS*COUNT_W-1:0]   delivery_first_count  = '0;
  logic [THREADS-1:0]           delivery_second_valid = '0;
  logic [THREADS*BANK_W-1:0]    delivery_second_bank  = '0;
  logic [THREADS*COUNT_W-1:0]   delivery_second_count = '0;
  logic [THREADS-1:0]           delivery_uop_valid;
  logic [THREADS*COUNT_W-1:0]   delivery_uop_count;
  logic [THREADS*LINE_W-1:0]    delivery_uop_data;

  uoc_delivery delivery (
    .clk              (clk),
    .rst_n            (rst_n && delivery_rst_n),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .rd_data0         (delivery_rd_data[0]),
    .rd_data1         (delivery_rd_data[1]),
    .rd_data2         (delivery_rd_data[2]),
    .rd_data3         (delivery_rd_data[3]),
    .rdd_first_valid  (delivery_first_valid),
    .rdd_first_bank   (delivery_first_bank),
    .rdd_first_count  (delivery_first_count),
    .rdd_second_valid (delivery_second_valid),
    .rdd_second_bank  (delivery_second_bank),
    .rdd_second_count (delivery_second_count),
    .uop_valid        (delivery_uop_valid),
    .uop_count        (delivery_uop_count),
    .uop_data         (delivery_uop_data),
    .fill_valid       (1'b0),
    .fill_thread      (1'b0),
    .fill_first       (1'b0),
    .fill_last        (1'b0),
    .fill_addr        ('0),
    .fill_isa_mode    ('0),
    .fill_fused       (1'b0),
    .fill_count       ('0),
    .fill_uop         ('0),
    .fill_end_offset  ('0),
    .fill_ready       (),
    .fill_disable     (1'b0),
    .wr_req           (),
    .wr_set           (),
    .wr_tag           (),
    .wr_data          (),
    .wr_grant         (1'b0),
    .inval_valid      (1'b0),
    .inval_all        (1'b0),
    .inval_page       ('0)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  string           test_name   = "workload";
  int              seed        = 1;
  int              cycle       = 0;
  bit              judging     = 1'b0;
  bit              scramble    = 1'b0;
  bit              core_in_reset = 1'b1;
  int              reset_at    = 0;
  int              reg_reset_epoch = 0;
  int              reg_reset_edges = 0;
  int              serial      = 0;
  int              stall_limit = 600;
  // The sweep of core resets through a register transfer, which ends the
  // reset_core run, makes 160 resets, each with four transfers, so that run
  // has three times the others' limit. The sweep run, which ends with the
  // pseudo-LRU steps, has twice the limit, and the regs run with the counter
  // carry (+counters), whose loops take about 131,000 cycles, four times.
  int              watchdog_cycles = WATCHDOG_CYCLES;
  int              trace_from  = 0;
  int              trace_to    = -1;

  uoc_model        model;
  uoc_random       rng;
  uoc_fetch_driver fetch[THREADS];
  uoc_fill_driver  filler;
  uoc_inval_driver invalidator;
  uoc_uop_queue    queue[THREADS];
  uoc_packing      packing[THREADS];
  bit              delivery_judged = 1'b0;
  int              uop_counts[THREADS][$];

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng         = new(seed);
    model       = new();
    model.verbose = $test$plusargs("verbose");
    model.revision_b0 = $test$plusargs("revision=B0");
    filler      = new(rng);
    invalidator = new();
    foreach (fetch[t]) begin
      fetch[t] = new(t, rng);
      queue[t] = new(t, rng);
      packing[t] = new(t);
    end
  end

  // ---------------------------------------------------------------------------
  // Failure and end of run
  // ---------------------------------------------------------------------------

  task automatic bench_fail(string text);
    model.fail(text);
    $fatal(1, "testbench stopped on a mismatch");
  endtask

  task automatic bench_pass();
    settle();
    foreach (queue[t]) begin
      if (queue[t].overflow) bench_fail($sformatf("micro-op queue %0d overflowed", t));
    end
    $display("summary: %s", model.summary());
    $display("summary: queue peaks %0d and %0d entries, latency checked on %0d lookups (worst %0d cycles)",
             queue[0].peak, queue[1].peak, model.latency_checked, model.latency_worst);
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Core clock edge: monitors, model and drivers
  // ---------------------------------------------------------------------------

  always @(posedge clk) clock_edge();

  task automatic clock_edge();
    bit [THREADS-1:0] accepted;
    bit               fill_accepted;
    bit               inval_accepted;

    cycle++;
    model.cycle = cycle;
    if (cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog: test '%s' still running after %0d cycles", test_name, watchdog_cycles));
    end
    accepted       = lookup_valid & lookup_ready;
    fill_accepted  = fill_valid && fill_ready;
    inval_accepted = inval_valid && inval_ready;

    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_at      = cycle;
        model.reset_core();
        foreach (fetch[t]) fetch[t].clear();
        filler.clear();
        invalidator.clear();
        foreach (queue[t]) queue[t].clear();
      end
      if (judging) check_quiet_in_reset();
      step_drivers('0, 1'b0, 1'b0);
      return;
    end

    if (core_in_reset) core_in_reset = 1'b0;

    if (!judging) begin
      step_drivers(accepted, fill_accepted, inval_accepted);
      return;
    end

    if (counting) begin
      count_edge(accepted);
      step_drivers(accepted, fill_accepted, inval_accepted);
      return;
    end

    check_known();
    model.begin_edge(cycle);
    if (cycle >= trace_from && cycle <= trace_to) trace_pins();

    // Responses
    for (int t = 0; t < THREADS; t++) begin
      if (lookup_resp_valid[t]) begin
        model.response(t, lookup_resp_hit[t], lookup_resp_fused[t], int'(lookup_resp_count[5*t +: 5]),
                       lookup_resp_next_addr[ADDR_W*t +: ADDR_W]);
      end
    end

    // Micro-ops and the queue
    for (int t = 0; t < THREADS; t++) begin
      int count;
      count = int'(uop_count[COUNT_W*t +: COUNT_W]);
      if (uop_valid[t] != (count != 0)) begin
        bench_fail($sformatf("thread %0d: uop_valid %0d with uop_count %0d", t, uop_valid[t], count));
      end
      if (count > SLOTS) bench_fail($sformatf("thread %0d: uop_count %0d", t, count));
      if (count != 0) model.uops(t, count, uop_data[LINE_W*t +: LINE_W]);
      if (count != 0) uop_counts[t].push_back(count);
      queue[t].step(count);
      if (queue[t].overflow) begin
        bench_fail($sformatf("thread %0d: micro-op queue overflow, %0d entries held in a queue of %0d",
                             t, queue[t].occupancy, QUEUE_ENTRIES));
      end
      if (queue[t].free_entries() < 40) model.disturb();
    end

    // Fills, lookups and invalidations accepted at this edge
    if (fill_accepted) begin
      model.fill_beat(fill_thread, fill_first, fill_last, fill_addr, fill_isa_mode, fill_fused,
                      fill_count, fill_uop, fill_end_offset);
    end
    if (fill_ready) model.fill_ready_seen();
    for (int t = 0; t < THREADS; t++) begin
      if (accepted[t]) begin
        void'(model.lookup(t, lookup_addr[ADDR_W*t +: ADDR_W], lookup_isa_mode[MODE_W*t +: MODE_W],
                           lookup_fused[t]));
      end
    end
    if (inval_accepted) model.invalidate(inval_page);
    model.end_edge();

    // Progress
    if (model.oldest_wait() > stall_limit) begin
      bench_fail($sformatf("no progress: oldest lookup or micro-op waiting %0d cycles", model.oldest_wait()));
    end
    if (filler.held > stall_limit) bench_fail("fill beat not accepted for too long");
    if (invalidator.held > stall_limit) bench_fail("invalidation not accepted for too long");
    if (model.failed) $fatal(1, "testbench stopped on a mismatch");

    step_drivers(accepted, fill_accepted, inval_accepted);
  endtask

  task automatic step_drivers(bit [THREADS-1:0] accepted, bit fill_accepted, bit inval_accepted);
    foreach (fetch[t]) fetch[t].step(accepted[t]);
    filler.step(fill_accepted);
    invalidator.step(inval_accepted);
    if (!rst_n) begin
      foreach (queue[t]) queue[t].credit = 0;
    end
  endtask

  // One line a cycle of pin activity, for +trace_from and +trace_to
  task automatic trace_pins();
    $display("trace %0d: lookup v%b r%b a0 %h a1 %h | resp v%b h%b n0 %0d n1 %0d | uop %0d %0d | credit %0d %0d | fill v%b r%b | inval v%b r%b",
             cycle, lookup_valid, lookup_ready, lookup_addr[ADDR_W-1:0], lookup_addr[2*ADDR_W-1:ADDR_W],
             lookup_resp_valid, lookup_resp_hit, lookup_resp_count[4:0], lookup_resp_count[9:5],
             uop_count[3:0], uop_count[7:4], uop_credit[3:0], uop_credit[7:4], fill_valid, fill_ready,
             inval_valid, inval_ready);
  endtask

  // Ready and valid outputs are gated from the cycle in which rst_n falls;
  // the count follows once the partitions see the reset, two edges later.
  task automatic check_quiet_in_reset();
    if (cycle >= reset_at + 3 && uop_count !== '0) bench_fail($sformatf("uop_count %h during core reset", uop_count));
    if (lookup_ready !== '0 || fill_ready !== 1'b0 || inval_ready !== 1'b0) begin
      bench_fail($sformatf("ready during core reset: lookup %b, fill %b, inval %b", lookup_ready,
                           fill_ready, inval_ready));
    end
    if (lookup_resp_valid !== '0 || uop_valid !== '0) begin
      bench_fail($sformatf("output during core reset: response %b, micro-ops %b", lookup_resp_valid,
                           uop_valid));
    end
  endtask

  task automatic check_known();
    if ($isunknown({lookup_ready, lookup_resp_valid, uop_valid, uop_count, fill_ready, inval_ready})) begin
      bench_fail($sformatf("unknown control output: lookup_ready %b, resp_valid %b, uop_valid %b, uop_count %h, fill_ready %b, inval_ready %b",
                           lookup_ready, lookup_resp_valid, uop_valid, uop_count, fill_ready, inval_ready));
    end
    for (int t = 0; t < THREADS; t++) begin
      if (lookup_resp_valid[t] && $isunknown({lookup_resp_hit[t], lookup_resp_fused[t],
                                              lookup_resp_count[5*t +: 5],
                                              lookup_resp_next_addr[ADDR_W*t +: ADDR_W]})) begin
        bench_fail($sformatf("thread %0d: unknown response field", t));
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (k < int'(uop_count[COUNT_W*t +: COUNT_W]) && $isunknown(uop_data[LINE_W*t + 64*k +: 64])) begin
          bench_fail($sformatf("thread %0d: unknown micro-op in slot %0d", t, k));
        end
      end
    end
  endtask

  // Inputs change on the falling edge, away from the sampling edge.
  always @(negedge clk) drive_pins();

  task automatic drive_pins();
    if (scramble) begin
      lookup_valid    = 2'(rng.next());
      lookup_addr     = {rng.next(), rng.next()};
      lookup_isa_mode = 4'(rng.next());
      lookup_fused    = 2'(rng.next());
      fill_valid      = rng.chance(30);
      fill_thread     = rng.chance(50);
      fill_first      = rng.chance(50);
      fill_last       = rng.chance(50);
      fill_addr       = 48'(rng.next());
      fill_isa_mode   = 2'(rng.next());
      fill_fused      = rng.chance(50);
      fill_count      = 3'(rng.next());
      fill_uop        = {rng.next(), rng.next(), rng.next(), rng.next()};
      fill_end_offset = 7'(rng.next());
      uop_credit      = 8'(rng.next()) & 8'h33;
      inval_valid     = rng.chance(10);
      inval_page      = 36'(rng.next());
      return;
    end
    for (int t = 0; t < THREADS; t++) begin
      lookup_valid[t]                        = fetch[t].valid && rst_n;
      lookup_addr[ADDR_W*t +: ADDR_W]        = fetch[t].current.addr;
      lookup_isa_mode[MODE_W*t +: MODE_W]    = fetch[t].current.mode;
      lookup_fused[t]                        = fetch[t].current.fused;
      uop_credit[COUNT_W*t +: COUNT_W]       = rst_n ? COUNT_W'(queue[t].credit) : '0;
    end
    fill_valid      = filler.valid && rst_n;
    fill_thread     = filler.current.thread;
    fill_first      = filler.current.first;
    fill_last       = filler.current.last;
    fill_addr       = filler.current.addr;
    fill_isa_mode   = filler.current.mode;
    fill_fused      = filler.current.fused;
    fill_count      = filler.current.count;
    fill_uop        = filler.current.uop;
    fill_end_offset = filler.current.end_offset;
    inval_valid     = invalidator.valid && rst_n;
    inval_page      = invalidator.current;
  endtask

  // ---------------------------------------------------------------------------
  // Register clock edge: acknowledge in reset
  // ---------------------------------------------------------------------------

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_reset_edges++;
    else            reg_reset_edges = 0;
    if (judging && reg_reset_edges >= 3 && reg_ack !== 1'b0) begin
      bench_fail($sformatf("reg_ack %b while the register port is in reset", reg_ack));
    end
    if (judging && reg_rst_n && reg_reset_edges == 0 && !core_in_reset && $isunknown(reg_ack)) begin
      bench_fail("reg_ack unknown");
    end
  end

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  // Four-phase transfer: request with stable address and data, wait for the
  // acknowledge, drop the request, wait for the acknowledge to fall. A reset
  // of the register port ends the transfer.
  task automatic reg_access(input bit write, input int address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit completed);
    int epoch;
    int waited;
    completed = 1'b0;
    rdata     = '0;
    @(negedge reg_clk);
    if (!reg_rst_n) return;
    epoch     = reg_reset_epoch;
    reg_write = write;
    reg_addr  = 6'(address);
    reg_wdata = data;
    reg_req   = 1'b1;
    model.reg_begin(write, address, data);

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_reset_epoch != epoch) begin
        model.reg_abort();
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > 400) bench_fail($sformatf("register %0d: no acknowledge", address));
    end
    rdata = reg_rdata;
    if (!write && $isunknown(rdata)) bench_fail($sformatf("register %0d read unknown data", address));
    model.reg_end(rdata);

    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_reset_epoch != epoch) return;
      if (reg_ack === 1'b0) break;
      waited++;
      if (waited > 400) bench_fail($sformatf("register %0d: acknowledge does not fall", address));
    end
    completed = 1'b1;
  endtask

  task automatic reg_write_word(int address, bit [31:0] data);
    bit [31:0] rdata;
    bit        completed;
    reg_access(1'b1, address, data, rdata, completed);
  endtask

  task automatic reg_read_word(int address, output bit [31:0] rdata);
    bit completed;
    reg_access(1'b0, address, '0, rdata, completed);
  endtask

  task automatic reg_check(int address, bit [31:0] expected);
    bit [31:0] rdata;
    reg_read_word(address, rdata);
    if (rdata !== expected) bench_fail($sformatf("register %0d read %h, expected %h", address, rdata, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Sweep of every tag entry
  // ---------------------------------------------------------------------------

  // Each page holds one global way of every set. Fills take the pattern or
  // its complement, so that every page bit is compared both as 1 and as 0 at
  // every way, read port and invalidation compare.
  localparam bit [PAGE_W-1:0] SWEEP_PATTERN = 36'hA_AAAA_AAAA;

  function automatic bit [PAGE_W-1:0] sweep_page(bit [PAGE_W-1:0] pattern, int way);
    return pattern ^ 36'(way);
  endfunction

  // The sweep follows the model's own tree of each set, which stays exact
  // while every step is settled before the next.
  function automatic void sweep_fail(string text);
    model.fail(text);
    $fatal(1, "testbench stopped on a mismatch");
  endfunction

  function automatic uoc_scenario sweep_state(int set);
    if (model.sets[set].scenarios.size() != 1 || model.sets[set].scenarios[0].loose) begin
      sweep_fail($sformatf("set %0d: the sweep lost its exact tree", set));
    end
    return model.sets[set].scenarios[0];
  endfunction

  function automatic int victim_of(plru_t state);
    int result[$];
    uoc_scenario::victims_of(state, result);
    if (result.size() != 1) sweep_fail("the tree gives more than one victim");
    return result[0];
  endfunction

  function automatic bit [ADDR_W-1:0] line_address(int set, key_t key);
    return {key.page, 6'(set), key.offset};
  endfunction

  // Shortest run of hits on valid ways after which the victim is in the
  // target mask; empty when no run of up to four hits reaches it.
  function automatic void steer(uoc_scenario scenario, bit [WAYS-1:0] target, ref int path[$]);
    int candidates[$];
    path = {};
    foreach (scenario.valid[g]) if (scenario.valid[g]) candidates.push_back(g);
    for (int depth = 1; depth <= 4; depth++) begin
      int total;
      total = 1;
      for (int d = 0; d < depth; d++) total *= candidates.size();
      for (int code = 0; code < total; code++) begin
        plru_t state;
        int    rest;
        state = scenario.plru;
        rest  = code;
        for (int d = 0; d < depth; d++) begin
          state = uoc_scenario::touched(state, candidates[rest % candidates.size()]);
          rest /= candidates.size();
        end
        if (target[victim_of(state)]) begin
          rest = code;
          for (int d = 0; d < depth; d++) begin
            path.push_back(candidates[rest % candidates.size()]);
            rest /= candidates.size();
          end
          return;
        end
      end
    end
  endfunction

  // One round over every set: a line is written into the victim when it is a
  // target, else hits steer the tree towards a target. Offset, mode, variant,
  // count and end offset all vary with the set, the way and the pass.
  task automatic sweep_round(ref bit [WAYS-1:0] targets[SETS], input int pass, input bit [PAGE_W-1:0] pattern,
                             output bit finished);
    finished = 1'b1;
    for (int s = 0; s < SETS; s++) begin
      uoc_scenario scenario;
      int          victim;
      int          path[$];
      int          offset;
      int          mix;
      if (targets[s] == '0) continue;
      finished = 1'b0;
      scenario = sweep_state(s);
      victim   = victim_of(scenario.plru);
      if (targets[s][victim]) begin
        mix    = s + victim + pass;
        offset = 1 + (13 * s + 7 * victim + 5 * pass) % 51;
        build(s % 2, address(sweep_page(pattern, victim), s, offset), 2'(mix), mix / 4 % 2 == 1, 1 + mix % 8,
              offset + 1 + (5 * s + victim + 11 * pass) % (64 - offset));
        targets[s][victim] = 1'b0;
      end else begin
        steer(scenario, targets[s], path);
        if (path.size() == 0) bench_fail($sformatf("set %0d: no run of hits reaches a target way", s));
        foreach (path[i]) begin
          key_t key;
          key = scenario.key_at[path[i]];
          look((s + pass) % 2, line_address(s, key), key.mode, key.variant);
        end
      end
    end
    settle();
  endtask

  task automatic sweep_fill(ref bit [WAYS-1:0] targets[SETS], input int pass, input bit [PAGE_W-1:0] pattern);
    bit finished;
    for (int round = 0; round < 200; round++) begin
      sweep_round(targets, pass, pattern, finished);
      if (finished) return;
    end
    bench_fail("the sweep does not reach every way");
  endtask

  task automatic sweep_fill_all(int pass, bit [PAGE_W-1:0] pattern);
    bit [WAYS-1:0] targets[SETS];
    foreach (targets[s]) targets[s] = '1;
    sweep_fill(targets, pass, pattern);
  endtask

  // Every line that the sweep wrote, present or not, is looked up again. The
  // thread alternates with the way and with bit 1 of the set, so both read
  // ports of each half see every way; both threads look up each line when
  // asked.
  task automatic sweep_check(ref fetch_t written[$], input bit both_threads = 1'b0,
                             input bit [WAYS-1:0] ways = '1);
    foreach (written[i]) begin
      int thread;
      if (!ways[i % WAYS]) continue;
      thread = (i + int'(written[i].addr[7])) % 2;
      look(thread, written[i].addr, written[i].mode, written[i].fused);
      if (both_threads) look(1 - thread, written[i].addr, written[i].mode, written[i].fused);
    end
    settle();
  endtask

  task automatic sweep_record(ref fetch_t written[$]);
    written = {};
    for (int s = 0; s < SETS; s++) begin
      uoc_scenario scenario;
      scenario = sweep_state(s);
      foreach (scenario.valid[g]) begin
        if (scenario.valid[g]) begin
          written.push_back(fetch_item(line_address(s, scenario.key_at[g]), scenario.key_at[g].mode,
                                       scenario.key_at[g].variant));
        end
      end
    end
    if (written.size() != SETS * WAYS) bench_fail($sformatf("sweep filled %0d entries", written.size()));
  endtask

  // Pages of the ways are invalidated one at a time, in the given order.
  // After each, the lines of that way must miss and the lines of the ways
  // still standing must hit.
  task automatic sweep_invalidate(ref fetch_t written[$], input bit [PAGE_W-1:0] pattern, input bit descending);
    bit [WAYS-1:0] standing;
    standing = '1;
    for (int i = 0; i < WAYS; i++) begin
      int g;
      g = descending ? WAYS - 1 - i : i;
      model.context_text = $sformatf("sweep: invalidation of the page of way %0d", g);
      invalidator.push(sweep_page(pattern, g));
      settle();
      sweep_check(written, 1'b0, standing);
      standing[g] = 1'b0;
    end
  endtask

  task automatic test_sweep();
    bit [WAYS-1:0] targets[SETS];
    fetch_t        written[$];
    fetch_t        replaced[$];
    int            order[WAYS];

    // Every way of every set, from the reset state of the trees
    model.context_text = "sweep: every way of every set";
    sweep_fill_all(0, SWEEP_PATTERN);
    sweep_record(written);
    sweep_check(written, 1'b1);
    sweep_invalidate(written, SWEEP_PATTERN, 1'b0);

    // New lines with the complementary pages, after the invalidations
    model.context_text = "sweep: refill after the invalidations";
    sweep_fill_all(1, ~SWEEP_PATTERN);
    sweep_record(written);
    sweep_check(written, 1'b1);

    // Each entry overwritten in turn, the third way of a bank ahead of the others
    model.context_text = "sweep: every entry overwritten";
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS_PER_BANK; w++) begin
        order[b * WAYS_PER_BANK + w] = b * WAYS_PER_BANK + (w + WAYS_PER_BANK - 1) % WAYS_PER_BANK;
      end
    end
    replaced = written;
    foreach (order[i]) begin
      foreach (targets[s]) targets[s] = '0;
      foreach (targets[s]) targets[s][order[i]] = 1'b1;
      sweep_fill(targets, 2 + i, ~SWEEP_PATTERN);
    end
    sweep_record(written);
    sweep_check(replaced);
    sweep_check(written);

    // A flush leaves nothing to hit.
    model.context_text = "sweep: flush";
    reg_write_word(REG_FLUSH, 32'h1);
    settle();
    sweep_check(written);

    // Invalidations of the complementary pages, the last way first, so that
    // the entries of way 0 also stand through the other pages' invalidations
    model.context_text = "sweep: refill with the complementary pages";
    sweep_fill_all(2 + WAYS, ~SWEEP_PATTERN);
    sweep_record(written);
    sweep_invalidate(written, ~SWEEP_PATTERN, 1'b1);

    // A core reset clears every entry through its clock gate.
    model.context_text = "sweep: core reset of a full cache";
    sweep_fill_all(3 + WAYS, SWEEP_PATTERN);
    sweep_record(written);
    pulse_core_reset();
    cycles(4);
    sweep_check(written);

    // Every record's update of every bank-tree bit, on the emptied cache
    tree_records();
  endtask

  // ---------------------------------------------------------------------------
  // Pseudo-LRU update of every record
  // ---------------------------------------------------------------------------

  // Each step has one record of every set hit a chosen bank, then writes
  // three lines into the set. With the tree exact, the first write lands in
  // the other half, the second in the accessed half, in the bank beside the
  // one hit, and the third in the other half again, so the three victims
  // read every bank-tree bit that the hit and the first write changed. The
  // lines displaced in the model's tree must then miss: a write that landed
  // anywhere else left one of them in place.
  localparam bit [PAGE_W-1:0] TREE_PAGE = 36'h0_7E00_0000;

  int tree_serial = 0;

  function automatic string record_text(int record);
    string line;
    line = record % 2 == 1 ? "second" : "first";
    return $sformatf("thread %0d %s lines", record / 2, line);
  endfunction

  // Even sets first, so that two lookups in a row never fall in adjacent
  // windows
  function automatic int tree_set(int index);
    return index < SETS / 2 ? 2 * index : 2 * (index - SETS / 2) + 1;
  endfunction

  // Lines start at offset 0 and end short of the window end, so that only
  // the bridge lines of a crossing chain into the next window.
  function automatic void tree_line(int set);
    int count;
    tree_serial++;
    count = 1 + tree_serial % 7;
    build(set % 2, address(TREE_PAGE + 36'(tree_serial), set, 0), 2'(tree_serial), 1'b0, count, 8 + 4 * count);
  endfunction

  function automatic bit tree_ready(plru_t state, int bank, bit bank2_way0);
    if (victim_of(state) / WAYS_PER_BANK != bank) return 1'b0;
    return !bank2_way0 || state.way_val[2][0];
  endfunction

  // Way hit in the bank. A thread 0 first line in bank 1 hits the way that
  // disagrees with bank 0's first way bit, and a thread 1 second line in
  // bank 3 the way that disagrees with bank 2's second way bit: a record that
  // also wrote the other bank's bit would flip it, and the second write, which
  // lands in that bank, shows it.
  function automatic int tree_way(plru_t state, int record, int bank, int set);
    if (record == 0 && bank == 1) return state.way_val[0][0] ? 1 + set % 2 : 0;
    if (record == 3 && bank == 3) return state.way_val[2][1] ? 2 * (set % 2) : 1;
    return (set + record) % WAYS_PER_BANK;
  endfunction

  task automatic tree_fill();
    bit [WAYS-1:0] targets[SETS];
    foreach (targets[s]) targets[s] = '1;
    for (int round = 0; round < 200; round++) begin
      bit finished;
      finished = 1'b1;
      for (int i = 0; i < SETS; i++) begin
        uoc_scenario scenario;
        int          set;
        int          victim;
        int          path[$];
        set = tree_set(i);
        if (targets[set] == '0) continue;
        finished = 1'b0;
        scenario = sweep_state(set);
        victim   = victim_of(scenario.plru);
        if (targets[set][victim]) begin
          tree_line(set);
          targets[set][victim] = 1'b0;
        end else begin
          steer(scenario, targets[set], path);
          if (path.size() == 0) bench_fail($sformatf("set %0d: no run of hits reaches a target way", set));
          foreach (path[p]) begin
            key_t key;
            key = scenario.key_at[path[p]];
            look((set + round) % 2, line_address(set, key), key.mode, key.variant);
          end
        end
      end
      settle();
      if (finished) return;
    end
    bench_fail("the pseudo-LRU fill does not reach every way");
  endtask

  // Two hits of the other thread aim the victim of each set at the bank to
  // be hit, one in the bank beside it and one in the other half, and for
  // bank 3 the first is way 0 of bank 2. They write the root and the pair bit
  // afresh, so that neither can already hold, from an earlier lost update,
  // the value that the record under test is to write.
  task automatic tree_aim(int sets[$], int bank, int thread);
    foreach (sets[i]) begin
      uoc_scenario scenario;
      int          ways[2];
      scenario = sweep_state(sets[i]);
      ways[0]  = (bank ^ 1) * WAYS_PER_BANK + (bank == 3 ? 0 : sets[i] % WAYS_PER_BANK);
      ways[1]  = ((bank < 2 ? 2 : 0) + sets[i] % 2) * WAYS_PER_BANK + sets[i] / 2 % WAYS_PER_BANK;
      foreach (ways[k]) begin
        key_t key;
        key = scenario.key_at[ways[k]];
        look(thread, line_address(sets[i], key), key.mode, key.variant);
      end
    end
    settle();
    foreach (sets[i]) begin
      uoc_scenario scenario;
      scenario = sweep_state(sets[i]);
      if (!tree_ready(scenario.plru, bank, bank == 3)) begin
        bench_fail($sformatf("set %0d: the hits do not aim the tree at bank %0d", sets[i], bank));
      end
    end
  endtask

  // A bridge line of one micro-op in the set below runs to the window end
  // with the second line's page, mode and variant, so that a lookup of it
  // followed by the second line makes a crossing. It lies in another bank
  // than the second line, so the two are read in one cycle.
  //
  // The line that each bridge displaced is looked up and must miss. Without
  // this, a bridge that a wrong way bit sent into the other of ways 1 and 2
  // leaves the two ways' lines swapped against the model and that bit
  // inverted, a state that no later victim or lookup tells apart.
  task automatic tree_bridges(int sets[$], key_t second_key[SETS], int bank);
    bit   pending[SETS];
    key_t before_key[SETS][WAYS];
    int   before_id[SETS][WAYS];
    foreach (sets[i]) pending[sets[i]] = 1'b1;
    for (int round = 0; round < 8; round++) begin
      bit placed;
      int built[$];
      placed = 1'b1;
      built  = {};
      foreach (sets[i]) begin
        uoc_scenario scenario;
        int          below;
        int          path[$];
        bit [WAYS-1:0] other_banks;
        below = sets[i] - 1;
        if (!pending[sets[i]]) continue;
        scenario = sweep_state(below);
        foreach (scenario.valid[g]) begin
          if (scenario.valid[g] && scenario.key_at[g] == second_key[sets[i]] &&
              g / WAYS_PER_BANK != bank) pending[sets[i]] = 1'b0;
        end
        if (!pending[sets[i]]) continue;
        placed = 1'b0;
        other_banks = '1;
        for (int w = 0; w < WAYS_PER_BANK; w++) other_banks[bank * WAYS_PER_BANK + w] = 1'b0;
        if (other_banks[victim_of(scenario.plru)]) begin
          foreach (scenario.valid[g]) begin
            before_key[below][g] = scenario.key_at[g];
            before_id[below][g]  = scenario.valid[g] ? scenario.id_at[g] : 0;
          end
          built.push_back(below);
          build(below % 2, line_address(below, second_key[sets[i]]), second_key[sets[i]].mode,
                second_key[sets[i]].variant, 1, 64);
        end else begin
          steer(scenario, other_banks, path);
          if (path.size() == 0) bench_fail($sformatf("set %0d: no run of hits moves the victim off bank %0d", below, bank));
          foreach (path[p]) begin
            key_t key;
            key = scenario.key_at[path[p]];
            look(below % 2, line_address(below, key), key.mode, key.variant);
          end
        end
      end
      settle();

      // Line displaced by each bridge
      foreach (built[i]) begin
        uoc_scenario scenario;
        int          displaced;
        scenario  = sweep_state(built[i]);
        displaced = 0;
        foreach (scenario.valid[g]) begin
          if (before_id[built[i]][g] == 0 || scenario.id_at[g] == before_id[built[i]][g]) continue;
          displaced++;
          look((built[i] + g) % 2, line_address(built[i], before_key[built[i]][g]), before_key[built[i]][g].mode,
               before_key[built[i]][g].variant);
        end
        if (displaced != 1) bench_fail($sformatf("set %0d: the bridge line displaced %0d lines, not 1", built[i], displaced));
      end
      if (built.size() != 0) settle();
      if (placed) return;
    end
    bench_fail("the bridge lines of the crossings are not placed");
  endtask

  // One record hits the chosen bank of each set; the writes and the check
  // of the displaced lines follow. Second lines are taken by crossings from
  // the set below, so their steps test sets of one parity at a time, and
  // set 0 has none, since no lookup chains out of set 63.
  task automatic tree_step(int record, int half, int parity);
    int          bank;
    int          thread;
    bit          second;
    int          sets[$];
    key_t        hit_key[SETS];
    int          hit_count[SETS];
    key_t        before_key[SETS][WAYS];
    int          before_id[SETS][WAYS];

    bank   = half == 0 ? 1 : 3;
    thread = record / 2;
    second = record % 2 == 1;
    model.context_text = $sformatf("pseudo-LRU: %s hit bank %0d%s", record_text(record), bank,
                                   second ? $sformatf(", sets of parity %0d", parity) : "");
    sets = {};
    for (int i = 0; i < SETS; i++) begin
      int set;
      set = tree_set(i);
      if (!second || (set % 2 == parity && set != 0)) sets.push_back(set);
    end

    // Victim in the bank to be hit
    tree_aim(sets, bank, 1 - thread);
    foreach (sets[i]) begin
      uoc_scenario scenario;
      int          way;
      scenario = sweep_state(sets[i]);
      way      = bank * WAYS_PER_BANK + tree_way(scenario.plru, record, bank, sets[i]);
      if (!scenario.valid[way] || scenario.key_at[way].offset != '0) begin
        bench_fail($sformatf("set %0d: way %0d holds no line at offset 0", sets[i], way));
      end
      hit_key[sets[i]]   = scenario.key_at[way];
      hit_count[sets[i]] = model.lines[scenario.id_at[way]].count;
    end

    // The hits
    if (second) begin
      tree_bridges(sets, hit_key, bank);
      foreach (sets[i]) begin
        int counts[$];
        uop_counts[thread] = {};
        look(thread, line_address(sets[i] - 1, hit_key[sets[i]]), hit_key[sets[i]].mode, hit_key[sets[i]].variant);
        look(thread, line_address(sets[i], hit_key[sets[i]]), hit_key[sets[i]].mode, hit_key[sets[i]].variant);
        settle();
        counts = uop_counts[thread];
        if (!carried(counts, 1 + hit_count[sets[i]])) begin
          bench_fail($sformatf("set %0d: the lookups of thread %0d did not make a crossing of %0d micro-ops",
                               sets[i], thread, 1 + hit_count[sets[i]]));
        end
      end
    end else begin
      foreach (sets[i]) look(thread, line_address(sets[i], hit_key[sets[i]]), hit_key[sets[i]].mode, hit_key[sets[i]].variant);
      settle();
    end

    // Three writes into every set
    foreach (sets[i]) begin
      uoc_scenario scenario;
      scenario = sweep_state(sets[i]);
      foreach (scenario.valid[g]) begin
        before_key[sets[i]][g] = scenario.key_at[g];
        before_id[sets[i]][g]  = scenario.valid[g] ? scenario.id_at[g] : 0;
      end
    end
    for (int n = 0; n < 3; n++) foreach (sets[i]) tree_line(sets[i]);
    settle();

    // Displaced lines miss, one in the bank beside the hit and two in the
    // other half
    foreach (sets[i]) begin
      uoc_scenario scenario;
      int          near;
      int          far;
      scenario = sweep_state(sets[i]);
      near = 0;
      far  = 0;
      foreach (scenario.valid[g]) begin
        if (before_id[sets[i]][g] == 0 || scenario.id_at[g] == before_id[sets[i]][g]) continue;
        if (g / WAYS_PER_BANK == (bank ^ 1)) near++;
        else if (g / WAYS_PER_BANK / 2 != half) far++;
        look((sets[i] + g) % 2, line_address(sets[i], before_key[sets[i]][g]), before_key[sets[i]][g].mode,
             before_key[sets[i]][g].variant);
      end
      if (near != 1 || far != 2) begin
        bench_fail($sformatf("set %0d: the writes displaced %0d lines beside bank %0d and %0d in the other half, not 1 and 2",
                             sets[i], near, bank, far));
      end
    end
    settle();
  endtask

  task automatic tree_records();
    model.context_text = "pseudo-LRU: every way of every set";
    tree_fill();
    for (int record = 0; record < 2 * THREADS; record++) begin
      for (int half = 0; half < 2; half++) begin
        if (record % 2 == 0) begin
          tree_step(record, half, 0);
        end else begin
          tree_step(record, half, 1);
          tree_step(record, half, 0);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic pulse_core_reset(int length = CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(int length = REG_RESET_CYCLES);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_reset_epoch++;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Both resets asserted at one instant; each is released after its own
  // minimum, or both after the longer one.
  task automatic pulse_both_resets(bit release_together);
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_reset_epoch++;
    fork
      begin
        if (release_together) #(REG_RESET_CYCLES * REG_PERIOD_NS);
        else                  repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(REG_RESET_CYCLES * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic start_run();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    judging   = 1'b1;
    #(REG_RESET_CYCLES * REG_PERIOD_NS + 1.0);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drivers_idle();
    return fetch[0].idle() && fetch[1].idle() && filler.idle() && invalidator.idle();
  endfunction

  // Wait until every transfer has been answered and every line written.
  task automatic settle(int limit = 4000);
    int waited;
    waited = 0;
    while (!(drivers_idle() && model.quiet())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) bench_fail("the design does not drain");
    end
    cycles(8);
  endtask

  function automatic bit [ADDR_W-1:0] address(bit [PAGE_W-1:0] page, int set, int offset);
    return {page, 6'(set), 6'(offset)};
  endfunction

  // One decoder frame; beats other than the first carry random start fields,
  // and beats other than the last a random end offset, which the cache ignores.
  function automatic void build(bit thread, bit [ADDR_W-1:0] addr, bit [MODE_W-1:0] mode, bit fused,
                                int count, int end_offset, int split = 4, int idle = 0);
    int done;
    serial++;
    done = 0;
    while (done < count) begin
      beat_t beat;
      int    size;
      size = (count - done) < split ? (count - done) : split;
      beat.thread     = thread;
      beat.first      = (done == 0);
      beat.last       = (done + size == count);
      beat.addr       = beat.first ? addr : 48'(rng.next());
      beat.mode       = beat.first ? mode : 2'(rng.next());
      beat.fused      = beat.first ? fused : rng.chance(50);
      beat.count      = 3'(size);
      beat.end_offset = beat.last ? 7'(end_offset) : 7'(rng.next());
      beat.uop        = {rng.next(), rng.next(), rng.next(), rng.next()};
      for (int k = 0; k < size; k++) beat.uop[64*k +: 64] = uop_value(serial, done + k);
      filler.push(beat, done == 0 ? idle : 0);
      done += size;
    end
  endfunction

  function automatic beat_t raw_beat(bit thread, bit first, bit last, bit [ADDR_W-1:0] addr,
                                     bit [MODE_W-1:0] mode, bit fused, int count, int end_offset);
    beat_t beat;
    serial++;
    beat.thread     = thread;
    beat.first      = first;
    beat.last       = last;
    beat.addr       = addr;
    beat.mode       = mode;
    beat.fused      = fused;
    beat.count      = 3'(count);
    beat.end_offset = 7'(end_offset);
    for (int k = 0; k < 4; k++) beat.uop[64*k +: 64] = uop_value(serial, k);
    return beat;
  endfunction

  function automatic fetch_t fetch_item(bit [ADDR_W-1:0] addr, bit [MODE_W-1:0] mode, bit fused);
    fetch_t item;
    item.addr  = addr;
    item.mode  = mode;
    item.fused = fused;
    return item;
  endfunction

  function automatic void look(int thread, bit [ADDR_W-1:0] addr, bit [MODE_W-1:0] mode, bit fused);
    fetch[thread].push(addr, mode, fused);
  endfunction

  function automatic longint uops_total();
    return model.uops_delivered[0] + model.uops_delivered[1];
  endfunction

  function automatic void set_credit_hold(int free_entries, bit random_rate);
    foreach (queue[t]) begin
      queue[t].hold_free   = free_entries;
      queue[t].random_rate = random_rate;
    end
  endfunction

  task automatic loop_programs(int length);
    foreach (fetch[t]) begin
      fetch[t].code_pc = 0;
      fetch[t].looping    = fetch[t].code.size() != 0;
    end
    cycles(length);
    foreach (fetch[t]) fetch[t].looping = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Dual-thread hit workload
  // ---------------------------------------------------------------------------

  // Each thread runs its own code of 'windows' windows in consecutive sets
  // from 'first_set' (wrapping past set 63), each window three lines of 8, 5
  // and 3 micro-ops, the last running to the window end.
  task automatic build_workload_code(int thread, bit [PAGE_W-1:0] page, int first_set, int windows,
                                     bit [MODE_W-1:0] mode, bit fused);
    fetch[thread].code = {};
    for (int w = 0; w < windows; w++) begin
      bit [ADDR_W-1:0] base;
      int              first_end;
      int              second_end;
      base       = address(page, (first_set + w) % SETS, 0);
      first_end  = 16 + 4 * (w % 4);
      second_end = 36 + 4 * (w % 5);
      build(thread, base, mode, fused, 8, first_end);
      build(thread, base + first_end, mode, fused, 5, second_end);
      build(thread, base + second_end, mode, fused, 3, 64);
      fetch[thread].code.push_back(fetch_item(base, mode, fused));
      fetch[thread].code.push_back(fetch_item(base + first_end, mode, fused));
      fetch[thread].code.push_back(fetch_item(base + second_end, mode, fused));
    end
  endtask

  // The workload run's placement is thread 0's code at sets 0 to 15 and
  // thread 1's at sets 32 to 47, both loops starting at their first window.
  // Plusargs place the codes elsewhere for the placement study
  // (scripts/workload_placements.py): +workload_windows=N,
  // +workload_set0=S, +workload_set1=S, +workload_lead=L (thread 1 starts L
  // lookups ahead), or +workload_random, which draws both first sets and the
  // lead from the seed.
  task automatic test_workload();
    longint start_uops;
    int     start_cycle;
    real    rate;
    int     windows = 16;
    int     first_set[THREADS] = '{0, 32};
    int     lead = 0;

    void'($value$plusargs("workload_windows=%d", windows));
    void'($value$plusargs("workload_set0=%d", first_set[0]));
    void'($value$plusargs("workload_set1=%d", first_set[1]));
    void'($value$plusargs("workload_lead=%d", lead));
    if ($test$plusargs("workload_random")) begin
      foreach (first_set[t]) first_set[t] = rng.below(SETS);
      lead = rng.below(3 * windows);
    end
    if (windows < 1 || windows > SETS) bench_fail($sformatf("workload_windows=%0d is outside 1 to %0d", windows, SETS));
    foreach (first_set[t])
      if (first_set[t] < 0 || first_set[t] >= SETS)
        bench_fail($sformatf("workload_set%0d=%0d is outside 0 to %0d", t, first_set[t], SETS - 1));
    if (lead < 0) bench_fail($sformatf("workload_lead=%0d is negative", lead));
    $display("MEASURE workload_placement windows %0d set0 %0d set1 %0d lead %0d",
             windows, first_set[0], first_set[1], lead);

    model.context_text = "building the workload's code";
    build_workload_code(0, 36'h00100, first_set[0], windows, 2'd1, 1'b0);
    build_workload_code(1, 36'h00200, first_set[1], windows, 2'd2, 1'b1);
    settle();

    model.context_text = "dual-thread hit workload";
    foreach (fetch[t]) fetch[t].looping = 1;
    fetch[0].code_pc = 0;
    fetch[1].code_pc = lead % fetch[1].code.size();
    cycles(100);
    start_uops  = uops_total();
    start_cycle = cycle;
    cycles(2000);
    rate = real'(uops_total() - start_uops) / real'(cycle - start_cycle);
    foreach (fetch[t]) fetch[t].looping = 0;
    $display("FIGURE uops_per_cycle %0.2f", rate);
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Crossings and packing
  // ---------------------------------------------------------------------------

  task automatic test_crossing();
    int counts[3] = '{3, 5, 8};

    // A crossing takes the next lookup with it, which is never delivered twice.
    model.context_text = "lookups of 0x1000 then 0x1040";
    build(0, 48'h1000, 2'd0, 1'b0, 3, 64);
    build(0, 48'h1040, 2'd0, 1'b0, 8, 40);
    settle();
    for (int t = 0; t < THREADS; t++) begin
      look(t, 48'h1000, 2'd0, 1'b0);
      look(t, 48'h1040, 2'd0, 1'b0);
      look(t, 48'h1040, 2'd0, 1'b0);
      look(t, 48'h1000, 2'd0, 1'b0);
      look(t, 48'h1040, 2'd0, 1'b0);
      look(t, 48'h1068, 2'd0, 1'b0);
    end
    settle();

    // Every pairing of lines of 3, 5 and 8
    model.context_text = "crossings of lines of 3, 5 and 8";
    for (int i = 0; i < 9; i++) begin
      int first_count;
      int second_count;
      first_count  = counts[i / 3];
      second_count = counts[i % 3];
      build(i % 2, address(36'h00002, 2 * i, 64 - 4 * first_count), 2'd1, 1'b0, first_count, 64);
      build(i % 2, address(36'h00002, 2 * i + 1, 0), 2'd1, 1'b0, second_count, 20 + 4 * second_count);
    end
    settle();
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 9; i++) begin
        int j;
        j = pass == 0 ? i : 8 - i;
        look(0, address(36'h00002, 2 * j, 64 - 4 * counts[j / 3]), 2'd1, 1'b0);
        look(0, address(36'h00002, 2 * j + 1, 0), 2'd1, 1'b0);
        if (pass != 0) begin
          look(1, address(36'h00002, 2 * i, 64 - 4 * counts[i / 3]), 2'd1, 1'b0);
          look(1, address(36'h00002, 2 * i + 1, 0), 2'd1, 1'b0);
        end
      end
      settle();
    end

    // A crossing of 7 + 8 leaves 7 behind, and a 16 micro-op crossing follows.
    model.context_text = "leftover of 7 then a crossing of 16";
    build(0, address(36'h00003, 20, 0), 2'd0, 1'b1, 7, 64);
    build(0, address(36'h00003, 21, 0), 2'd0, 1'b1, 8, 64);
    build(1, address(36'h00003, 22, 0), 2'd0, 1'b1, 8, 64);
    build(1, address(36'h00003, 23, 0), 2'd0, 1'b1, 8, 30);
    settle();
    for (int pass = 0; pass < 4; pass++) begin
      for (int s = 20; s < 24; s++) begin
        look(0, address(36'h00003, s, 0), 2'd0, 1'b1);
        if (pass >= 2) look(1, address(36'h00003, s, 0), 2'd0, 1'b1);
      end
    end
    settle();

    // Neighbours of the other variant never chain.
    model.context_text = "crossings beside lines of the other variant";
    build(0, address(36'h00004, 40, 10), 2'd0, 1'b0, 5, 64);
    build(0, address(36'h00004, 41, 0), 2'd0, 1'b1, 4, 30);
    build(0, address(36'h00004, 42, 8), 2'd0, 1'b1, 6, 64);
    build(0, address(36'h00004, 43, 0), 2'd0, 1'b0, 7, 40);
    settle();
    look(0, address(36'h00004, 40, 10), 2'd0, 1'b0);
    look(0, address(36'h00004, 41, 0), 2'd0, 1'b0);
    look(0, address(36'h00004, 41, 0), 2'd0, 1'b1);
    look(1, address(36'h00004, 42, 8), 2'd0, 1'b1);
    look(1, address(36'h00004, 43, 0), 2'd0, 1'b1);
    look(1, address(36'h00004, 43, 0), 2'd0, 1'b0);
    settle();
    build(1, address(36'h00004, 41, 0), 2'd0, 1'b0, 6, 50);
    settle();
    look(0, address(36'h00004, 40, 10), 2'd0, 1'b0);
    look(0, address(36'h00004, 41, 0), 2'd0, 1'b0);
    look(0, address(36'h00004, 40, 10), 2'd0, 1'b1);
    look(0, address(36'h00004, 41, 0), 2'd0, 1'b1);
    look(1, address(36'h00004, 40, 10), 2'd0, 1'b0);
    look(1, address(36'h00004, 41, 0), 2'd0, 1'b0);
    settle();

    // No probe from set 63, so no lookup chains into the next page.
    model.context_text = "set 63 at a page end";
    build(0, address(36'h00005, 63, 0), 2'd3, 1'b0, 4, 64);
    build(0, address(36'h00006, 0, 0), 2'd3, 1'b0, 5, 16);
    settle();
    for (int t = 0; t < THREADS; t++) begin
      look(t, address(36'h00005, 63, 0), 2'd3, 1'b0);
      look(t, address(36'h00006, 0, 0), 2'd3, 1'b0);
    end
    settle();

    test_latency();
    packing_steps();
    random_lookups(36'h00002, 600);
    packing_at_ports();
  endtask

  // Crossings from two banks with every first-line count against a second
  // line of eight, and every second-line count, on each thread. Each set pair
  // takes its lines in the same order from the reset state of its trees, so
  // the i-th lines of the two sets always lie in different banks.
  task automatic packing_steps();
    int first_counts[30];
    int second_counts[30];
    model.context_text = "split crossings of every first and second count";
    for (int n = 0; n < 30; n++) begin
      int step;
      step = n % 15;
      first_counts[n]  = step < 8 ? step + 1 : 1 + (3 * (step - 7)) % 8;
      second_counts[n] = step < 8 ? 8 : step - 7;
      build(n % 2, address(36'h00008 + 36'(n), 52 + 2 * (n / 10), 60 - 4 * first_counts[n]), 2'd1, 1'b0,
            first_counts[n], 64);
      build(n % 2, address(36'h00008 + 36'(n), 53 + 2 * (n / 10), 0), 2'd1, 1'b0, second_counts[n],
            20 + 4 * second_counts[n]);
    end
    settle();
    for (int t = 0; t < THREADS; t++) begin
      for (int n = 0; n < 30; n++) begin
        look(t, address(36'h00008 + 36'(n), 52 + 2 * (n / 10), 60 - 4 * first_counts[n]), 2'd1, 1'b0);
        look(t, address(36'h00008 + 36'(n), 53 + 2 * (n / 10), 0), 2'd1, 1'b0);
      end
      settle();
    end
  endtask

  // A single thread with prompt credits: one line in each of the unused sets
  // 24 to 39, each running to its window end, so that every crossing joins
  // the first lines of two sets, which the reset state of the tree puts in
  // different banks; and lines of sets 44 to 51 that do not cross.
  task automatic test_latency();
    int counts[3] = '{3, 5, 8};
    model.context_text = "latency of lookups without bank conflicts";
    foreach (fetch[t]) fetch[t].code = {};
    for (int s = 24; s < 40; s++) build(s % 2, address(36'h00007, s, 0), 2'd2, 1'b0, counts[s % 3], 64);
    for (int s = 44; s < 52; s++) build(s % 2, address(36'h00007, s, 0), 2'd2, 1'b0, 8, 40);
    settle();
    for (int s = 24; s < 52; s++) begin
      if (s < 40 || s >= 44) fetch[0].code.push_back(fetch_item(address(36'h00007, s, 0), 2'd2, 1'b0));
    end
    model.latency_check = 1;
    for (int t = 0; t < THREADS; t++) begin
      fetch[t].code    = fetch[0].code;
      fetch[t].code_pc = 0;
      fetch[t].looping    = 1;
      cycles(400);
      fetch[t].looping    = 0;
      settle();
      fetch[t].code    = {};
    end
    model.latency_check = 0;
    if (model.latency_checked < 200) begin
      bench_fail($sformatf("latency assertion applied to only %0d lookups", model.latency_checked));
    end
  endtask

  // Lookups of every line of a page in random order, with neighbours and misses.
  task automatic random_lookups(bit [PAGE_W-1:0] page, int length);
    model.context_text = "random lookups";
    repeat (length) begin
      for (int t = 0; t < THREADS; t++) begin
        if (fetch[t].queue.size() < 4) begin
          int offset;
          offset = rng.chance(50) ? 0 : 4 * rng.below(16);
          look(t, address(page, rng.below(20), offset), 2'd1, rng.chance(10));
        end
      end
      @(posedge clk);
    end
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Packing at the delivery partition's ports
  // ---------------------------------------------------------------------------

  // Line counts of one cycle of one thread, 0 for no line
  typedef struct {
    int first_count;
    int second_count;
  } delivery_step_t;

  delivery_step_t delivery_plan[THREADS][$];

  // Checked on the same edges as the top's pins
  always @(posedge clk) begin
    if (delivery_judged) delivery_edge();
  end

  task automatic delivery_edge();
    for (int t = 0; t < THREADS; t++) begin
      string text;
      int    first_bank;
      int    second_bank;
      if ($isunknown({delivery_uop_valid[t], delivery_uop_count[COUNT_W*t +: COUNT_W]})) begin
        bench_fail($sformatf("thread %0d at the delivery ports: uop_valid %b, uop_count %b", t,
                             delivery_uop_valid[t], delivery_uop_count[COUNT_W*t +: COUNT_W]));
      end
      text = packing[t].compare(delivery_uop_valid[t], int'(delivery_uop_count[COUNT_W*t +: COUNT_W]),
                                delivery_uop_data[LINE_W*t +: LINE_W]);
      if (text != "") bench_fail(text);
      if (!(rst_n && delivery_rst_n)) begin
        packing[t].reset();
        continue;
      end

      packing[t].pack();
      first_bank  = int'(delivery_first_bank[BANK_W*t +: BANK_W]);
      second_bank = int'(delivery_second_bank[BANK_W*t +: BANK_W]);
      text = packing[t].take(delivery_first_valid[t], int'(delivery_first_count[COUNT_W*t +: COUNT_W]),
                             delivery_rd_data[first_bank], delivery_second_valid[t],
                             int'(delivery_second_count[COUNT_W*t +: COUNT_W]), delivery_rd_data[second_bank]);
      if (text != "") bench_fail($sformatf("thread %0d: stimulus outside the partition's rules: %s", t, text));
    end
  endtask

  // Lines of 1 to 15 micro-ops in one cycle, as one line or two
  function automatic delivery_step_t split_lines(int total);
    delivery_step_t step;
    if (total == 1 || (total <= SLOTS && rng.chance(50))) begin
      step.first_count  = total;
      step.second_count = 0;
    end else begin
      step.first_count  = rng.range(total > SLOTS ? total - SLOTS : 1, total > SLOTS ? SLOTS : total - 1);
      step.second_count = total - step.first_count;
    end
    return step;
  endfunction

  // One case: idle cycles while the leftover P that the top would track is
  // above 7 (and now and then below), a cycle of lines that brings P to the
  // case's leftover, then the case's lines. Returns P after the case.
  function automatic int plan_case(int thread, int held, int leftover, int first_count, int second_count);
    delivery_step_t idle;
    delivery_step_t lines;
    idle  = '{0, 0};
    lines = '{first_count, second_count};
    while (held > SLOTS - 1 || rng.chance(10)) begin
      delivery_plan[thread].push_back(idle);
      held = held > SLOTS ? held - SLOTS : 0;
    end
    delivery_plan[thread].push_back(split_lines(SLOTS + leftover - held));
    delivery_plan[thread].push_back(lines);
    held = leftover + first_count + second_count;
    return held > SLOTS ? held - SLOTS : 0;
  endfunction

  // Every leftover of 0 to 7 meets a first line of every count, alone or
  // with a second line of every count, in an order shuffled per thread.
  function automatic int plan_all_cases(int thread, int held);
    int order[$];
    for (int n = 0; n < SLOTS * SLOTS * (SLOTS + 1); n++) order.push_back(n);
    for (int n = order.size() - 1; n > 0; n--) begin
      int other;
      int value;
      other        = rng.below(n + 1);
      value        = order[n];
      order[n]     = order[other];
      order[other] = value;
    end
    foreach (order[i]) begin
      held = plan_case(thread, held, order[i] / (SLOTS * (SLOTS + 1)), 1 + (order[i] / (SLOTS + 1)) % SLOTS,
                       order[i] % (SLOTS + 1));
    end
    return held;
  endfunction

  // Random data in every slot of every bank, so that a slot taken past a
  // line's count or from the wrong line shows
  task automatic drive_delivery(bit [THREADS-1:0] active);
    foreach (delivery_rd_data[b]) begin
      for (int k = 0; k < SLOTS; k++) delivery_rd_data[b][UOP_W*k +: UOP_W] = rng.next();
    end
    for (int t = 0; t < THREADS; t++) begin
      delivery_step_t step;
      int             first_bank;
      step = '{0, 0};
      if (active[t] && delivery_plan[t].size() != 0) step = delivery_plan[t].pop_front();
      first_bank = rng.below(BANKS);
      delivery_first_valid[t]                     = step.first_count != 0;
      delivery_first_count[COUNT_W*t +: COUNT_W]  = step.first_count != 0 ? COUNT_W'(step.first_count)
                                                                          : COUNT_W'(rng.next());
      delivery_first_bank[BANK_W*t +: BANK_W]     = BANK_W'(first_bank);
      delivery_second_valid[t]                    = step.second_count != 0;
      delivery_second_count[COUNT_W*t +: COUNT_W] = step.second_count != 0 ? COUNT_W'(step.second_count)
                                                                           : COUNT_W'(rng.next());
      delivery_second_bank[BANK_W*t +: BANK_W]    = BANK_W'((first_bank + rng.range(1, BANKS - 1)) % BANKS);
    end
  endtask

  task automatic run_delivery_plan();
    while (delivery_plan[0].size() != 0 || delivery_plan[1].size() != 0) begin
      @(negedge clk);
      drive_delivery('1);
    end
    @(negedge clk);
    drive_delivery('0);
  endtask

  // The phase runs with the top idle. The main plan ends with a leftover of
  // 15 and a reset, and the cases after it must find the leftover empty.
  task automatic packing_at_ports();
    int cases;
    int held[THREADS];
    settle();
    model.context_text = "packing at the delivery partition's ports";
    cases = SLOTS * SLOTS * (SLOTS + 1);
    foreach (delivery_plan[t]) begin
      held[t] = plan_all_cases(t, 0);
      void'(plan_case(t, held[t], SLOTS - 1, SLOTS, SLOTS));
    end
    delivery_judged = 1'b1;
    run_delivery_plan();

    model.context_text = "delivery partition reset with a leftover of 15";
    @(negedge clk);
    delivery_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    delivery_rst_n = 1'b1;
    model.context_text = "packing at the delivery partition's ports after its reset";
    foreach (delivery_plan[t]) begin
      held[t] = 0;
      for (int i = 0; i < 24; i++) begin
        held[t] = plan_case(t, held[t], rng.below(SLOTS), rng.range(1, SLOTS), rng.below(SLOTS + 1));
      end
    end
    run_delivery_plan();
    repeat (4) @(negedge clk);
    delivery_judged = 1'b0;

    $display("MEASURE delivery_port_packings %0d %0d", packing[0].packings, packing[1].packings);
    foreach (packing[t]) begin
      if (packing[t].cases_met() != cases) begin
        bench_fail($sformatf("thread %0d met %0d of the %0d cases of leftover and line counts", t,
                             packing[t].cases_met(), cases));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fills and replacement
  // ---------------------------------------------------------------------------

  task automatic test_fills();
    bit [ADDR_W-1:0] known[$];
    longint          start_uops;
    int              start_cycle;

    // First line of every set; the reset state of the tree spreads them over banks.
    model.context_text = "first line of every set";
    for (int s = 0; s < SETS; s++) build(s % 2, address(36'h00040, s, 0), 2'd0, 1'b0, 8, 32);
    settle();

    for (int aligned = 0; aligned < 2; aligned++) begin
      model.context_text = aligned ? "threads in sets 0-31 and 32-63, same banks"
                                   : "threads in sets 0-31 and 32-63, staggered";
      foreach (fetch[t]) fetch[t].code = {};
      for (int s = 0; s < 32; s++) begin
        fetch[0].code.push_back(fetch_item(address(36'h00040, s, 0), 2'd0, 1'b0));
        fetch[1].code.push_back(fetch_item(address(36'h00040, 32 + (s + (aligned ? 0 : 1)) % 32, 0),
                                              2'd0, 1'b0));
      end
      foreach (fetch[t]) begin
        fetch[t].code_pc = 0;
        fetch[t].looping    = 1;
      end
      cycles(50);
      start_uops  = uops_total();
      start_cycle = cycle;
      cycles(400);
      foreach (fetch[t]) fetch[t].looping = 0;
      $display("MEASURE %s_uops_per_cycle %0.2f", aligned ? "aligned" : "staggered",
               real'(uops_total() - start_uops) / real'(cycle - start_cycle));
      settle();
    end

    // Interleaved frames of the two threads
    model.context_text = "interleaved frames";
    filler.push(raw_beat(0, 1, 0, address(36'h00041, 50, 4), 2'd1, 1'b0, 4, 0));
    filler.push(raw_beat(1, 1, 0, address(36'h00041, 51, 8), 2'd1, 1'b1, 3, 0));
    filler.push(raw_beat(1, 0, 1, '0, 2'd0, 1'b0, 2, 40));
    filler.push(raw_beat(0, 0, 1, '0, 2'd0, 1'b0, 4, 52));
    filler.push(raw_beat(1, 1, 0, address(36'h00041, 52, 0), 2'd2, 1'b0, 2, 0));
    filler.push(raw_beat(0, 1, 0, address(36'h00041, 53, 0), 2'd2, 1'b1, 4, 0));
    filler.push(raw_beat(0, 0, 1, '0, 2'd0, 1'b0, 1, 20));
    filler.push(raw_beat(1, 0, 1, '0, 2'd0, 1'b0, 3, 64));
    settle();
    for (int t = 0; t < THREADS; t++) begin
      look(t, address(36'h00041, 50, 4), 2'd1, 1'b0);
      look(t, address(36'h00041, 51, 8), 2'd1, 1'b1);
      look(t, address(36'h00041, 52, 0), 2'd2, 1'b0);
      look(t, address(36'h00041, 53, 0), 2'd2, 1'b1);
    end
    settle();

    // Replacement: more lines than ways in a few sets, with lookups between
    model.context_text = "replacement in full sets";
    known = {};
    for (int i = 0; i < 3 * WAYS + 6; i++) begin
      int              set;
      int              offset;
      bit [ADDR_W-1:0] addr;
      set    = 10 + (i % 3);
      offset = 1 + i / 3;
      addr   = address(36'h00042, set, offset);
      build(rng.below(2), addr, 2'd0, 1'b0, rng.range(1, 8), offset + rng.range(1, 63 - offset));
      known.push_back(addr);
      if (i % 4 == 3) begin
        settle();
        for (int k = 0; k < 6; k++) look(rng.below(2), known[rng.below(known.size())], 2'd0, 1'b0);
        settle();
      end
    end
    settle();
    foreach (known[i]) look(i % 2, known[i], 2'd0, 1'b0);
    settle();
    foreach (known[i]) look(1 - i % 2, known[i], 2'd0, 1'b0);
    settle();

    // Fills and lookups together
    model.context_text = "fills among lookups";
    random_traffic(1200, 36'h00043, 8, 0);
  endtask

  // Random fills, lookups of what was built (and of neighbours), and, when
  // asked, invalidations of the pages in use.
  task automatic random_traffic(int length, bit [PAGE_W-1:0] first_page, int sets, int inval_percent);
    bit [ADDR_W-1:0] known[$];
    bit [MODE_W-1:0] modes[$];
    known = {};
    modes = {};
    repeat (length) begin
      if (filler.queue.size() < 2 && rng.chance(25)) begin
        bit [ADDR_W-1:0] addr;
        bit [MODE_W-1:0] mode;
        int              offset;
        int              count;
        offset = rng.chance(40) ? 0 : rng.below(60);
        count  = rng.range(1, 8);
        mode   = 2'(rng.below(2));
        addr   = address(first_page + 36'(rng.below(3)), rng.below(sets), offset);
        build(rng.below(2), addr, mode, 1'b0, count, rng.chance(40) ? 64 : offset + rng.range(1, 64 - offset),
              rng.range(1, 4));
        known.push_back(addr);
        modes.push_back(mode);
        if (known.size() > 48) begin
          void'(known.pop_front());
          void'(modes.pop_front());
        end
      end
      for (int t = 0; t < THREADS; t++) begin
        if (fetch[t].queue.size() < 3 && known.size() != 0 && rng.chance(70)) begin
          int i;
          i = rng.below(known.size());
          look(t, known[i], modes[i], 1'b0);
          if (rng.chance(50)) look(t, {known[i][47:6] + 42'd1, 6'b0}, modes[i], 1'b0);
        end
      end
      if (inval_percent != 0 && invalidator.idle() && rng.chance(inval_percent)) begin
        invalidator.push(first_page + 36'(rng.below(3)));
      end
      @(posedge clk);
    end
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Races
  // ---------------------------------------------------------------------------

  // The second line of a crossing is made the victim of its set (every other
  // way touched after it), then a fill of that set closes around the
  // crossing's lookups. Even rounds put the two lines in different banks, odd
  // rounds in one bank (two lines fill the next set first).
  task automatic race_fill_against_crossing(int round);
    bit [PAGE_W-1:0] page;
    int              set;
    int              offset;
    int              lead;
    bit [ADDR_W-1:0] first_line;
    bit [ADDR_W-1:0] second_line;
    bit [ADDR_W-1:0] newcomer;

    page        = 36'h00050 + 36'(round);
    set         = 2 * round;
    first_line  = address(page, set, 16);
    second_line = address(page, set + 1, 0);
    model.context_text = $sformatf("fill against a crossing, round %0d", round);

    build(0, first_line, 2'd0, 1'b0, 3 + round % 6, 64);
    if (round % 2) begin
      build(1, address(page, set + 1, 1), 2'd0, 1'b0, 2, 9);
      build(1, address(page, set + 1, 2), 2'd0, 1'b0, 2, 9);
    end
    build(0, second_line, 2'd0, 1'b0, 8 - round % 4, 48);
    for (int k = round % 2 ? 3 : 1; k < WAYS; k++) build(1, address(page, set + 1, k), 2'd0, 1'b0, 2, 9);
    settle();
    for (int k = 1; k < WAYS; k++) look(1, address(page, set + 1, k), 2'd0, 1'b0);
    settle();

    // Half the rounds refill the second line's own address with new contents.
    newcomer = (round % 4 >= 2) ? second_line : address(page, set + 1, 12);
    lead     = round - 5;
    offset   = newcomer == second_line ? 0 : 12;
    if (lead < 0) begin
      build(0, newcomer, 2'd0, 1'b0, 4, offset + 20);
      repeat (-lead) @(posedge clk);
      look(0, first_line, 2'd0, 1'b0);
      look(0, second_line, 2'd0, 1'b0);
    end else begin
      look(0, first_line, 2'd0, 1'b0);
      look(0, second_line, 2'd0, 1'b0);
      repeat (lead) @(posedge clk);
      build(0, newcomer, 2'd0, 1'b0, 4, offset + 20);
    end
    look(0, first_line, 2'd0, 1'b0);
    look(0, second_line, 2'd0, 1'b0);
    settle();
    for (int t = 0; t < THREADS; t++) begin
      look(t, first_line, 2'd0, 1'b0);
      look(t, second_line, 2'd0, 1'b0);
      look(t, newcomer, 2'd0, 1'b0);
    end
    settle();
  endtask

  // A crossing whose lines share a bank, with the page invalidated around its
  // two reads.
  task automatic race_inval_between_reads(int round);
    bit [PAGE_W-1:0] page;
    int              set;
    bit [ADDR_W-1:0] first_line;
    bit [ADDR_W-1:0] second_line;

    page        = 36'h00070 + 36'(round);
    set         = 24 + 2 * round;
    first_line  = address(page, set, 40);
    second_line = address(page, set + 1, 0);
    model.context_text = $sformatf("invalidation between the reads of a crossing, round %0d", round);

    build(0, first_line, 2'd1, 1'b1, 5, 64);
    build(1, address(36'h00090, set + 1, 1), 2'd1, 1'b1, 2, 9);
    build(1, address(36'h00090, set + 1, 2), 2'd1, 1'b1, 2, 9);
    build(0, second_line, 2'd1, 1'b1, 8, 36);
    settle();
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      look(repeat_index, first_line, 2'd1, 1'b1);
      look(repeat_index, second_line, 2'd1, 1'b1);
    end
    invalidator.push(page, round % 6);
    look(0, first_line, 2'd1, 1'b1);
    look(0, second_line, 2'd1, 1'b1);
    settle();
    look(0, first_line, 2'd1, 1'b1);
    look(1, second_line, 2'd1, 1'b1);
    settle();
  endtask

  // Frames of a page open while the page is invalidated, with lookups before,
  // at and after the invalidation.
  task automatic race_inval_against_fills(int round);
    bit [PAGE_W-1:0] page;
    page = 36'h000A0;
    model.context_text = $sformatf("invalidation against fills and lookups, round %0d", round);
    for (int s = 48; s < 52; s++) build(s % 2, address(page, s, 0), 2'd0, 1'b0, 6, 64);
    settle();
    for (int s = 48; s < 52; s++) build(s % 2, address(page, s, 20), 2'd0, 1'b0, 8, 44, 2);
    for (int t = 0; t < THREADS; t++) begin
      for (int s = 48; s < 52; s++) look(t, address(page, s, 0), 2'd0, 1'b0);
    end
    repeat (round) @(posedge clk);
    invalidator.push(page);
    for (int s = 48; s < 52; s++) look(s % 2, address(page, s, 20), 2'd0, 1'b0);
    cycles(10);
    build(0, address(page, 52, 0), 2'd0, 1'b0, 3, 30);
    settle();
    for (int t = 0; t < THREADS; t++) begin
      for (int s = 48; s < 53; s++) begin
        look(t, address(page, s, 0), 2'd0, 1'b0);
        look(t, address(page, s, 20), 2'd0, 1'b0);
      end
    end
    settle();
  endtask

  task automatic test_races();
    for (int round = 0; round < 12; round++) race_fill_against_crossing(round);
    for (int round = 0; round < 12; round++) race_inval_between_reads(round);
    for (int round = 0; round < 10; round++) race_inval_against_fills(round);
    model.context_text = "random fills, lookups and invalidations";
    random_traffic(1500, 36'h000B0, 6, 3);
  endtask

  // ---------------------------------------------------------------------------
  // Malformed frames
  // ---------------------------------------------------------------------------

  task automatic test_frames();
    bit [PAGE_W-1:0] page;
    bit [ADDR_W-1:0] dropped[$];
    bit [ADDR_W-1:0] kept[$];
    page    = 36'h000C0;
    dropped = {};
    kept    = {};
    model.context_text = "malformed frames";

    // Beat counts of 0 and above 4
    for (int count = 0; count < 8; count++) begin
      if (count >= 1 && count <= 4) continue;
      filler.push(raw_beat(count % 2, 1, 1, address(page, count, 0), 2'd0, 1'b0, count, 40));
      dropped.push_back(address(page, count, 0));
    end

    // More than eight micro-ops
    filler.push(raw_beat(0, 1, 0, address(page, 8, 0), 2'd0, 1'b0, 4, 0));
    filler.push(raw_beat(0, 0, 0, '0, 2'd0, 1'b0, 4, 0));
    filler.push(raw_beat(0, 0, 1, '0, 2'd0, 1'b0, 1, 60));
    dropped.push_back(address(page, 8, 0));

    // End offsets not above the start, or above 64
    filler.push(raw_beat(1, 1, 1, address(page, 9, 20), 2'd0, 1'b0, 3, 20));
    dropped.push_back(address(page, 9, 20));
    filler.push(raw_beat(1, 1, 1, address(page, 10, 20), 2'd0, 1'b0, 3, 10));
    dropped.push_back(address(page, 10, 20));
    filler.push(raw_beat(0, 1, 1, address(page, 11, 0), 2'd0, 1'b0, 3, 0));
    dropped.push_back(address(page, 11, 0));
    filler.push(raw_beat(0, 1, 1, address(page, 12, 8), 2'd0, 1'b0, 3, 65));
    dropped.push_back(address(page, 12, 8));
    filler.push(raw_beat(1, 1, 1, address(page, 13, 8), 2'd0, 1'b0, 3, 127));
    dropped.push_back(address(page, 13, 8));
    filler.push(raw_beat(1, 1, 1, address(page, 14, 63), 2'd0, 1'b0, 1, 63));
    dropped.push_back(address(page, 14, 63));

    // A first beat inside an open frame drops the open frame; the tail of the
    // dropped frame then finds no open frame and is ignored.
    filler.push(raw_beat(0, 1, 0, address(page, 15, 0), 2'd0, 1'b0, 4, 0));
    filler.push(raw_beat(0, 1, 1, address(page, 16, 0), 2'd0, 1'b0, 2, 24));
    filler.push(raw_beat(0, 0, 1, '0, 2'd0, 1'b0, 2, 50));
    dropped.push_back(address(page, 15, 0));
    kept.push_back(address(page, 16, 0));

    // A beat of the other thread between the beats of a frame
    filler.push(raw_beat(1, 1, 0, address(page, 17, 4), 2'd2, 1'b1, 4, 0));
    filler.push(raw_beat(0, 1, 1, address(page, 18, 0), 2'd0, 1'b0, 0, 30));
    filler.push(raw_beat(1, 0, 1, '0, 2'd0, 1'b0, 3, 36));
    kept.push_back(address(page, 17, 4));
    dropped.push_back(address(page, 18, 0));

    // Boundaries that are kept
    filler.push(raw_beat(0, 1, 0, address(page, 19, 0), 2'd0, 1'b0, 4, 0));
    filler.push(raw_beat(0, 0, 1, '0, 2'd0, 1'b0, 4, 64));
    kept.push_back(address(page, 19, 0));
    filler.push(raw_beat(1, 1, 1, address(page, 20, 63), 2'd0, 1'b0, 1, 64));
    kept.push_back(address(page, 20, 63));
    filler.push(raw_beat(0, 1, 1, address(page, 21, 7), 2'd0, 1'b0, 4, 8));
    kept.push_back(address(page, 21, 7));

    // An open frame left behind by one thread does not hold up the other.
    filler.push(raw_beat(0, 1, 0, address(page, 22, 0), 2'd0, 1'b0, 3, 0));
    filler.push(raw_beat(1, 1, 1, address(page, 23, 0), 2'd0, 1'b0, 2, 16));
    kept.push_back(address(page, 23, 0));
    dropped.push_back(address(page, 22, 0));
    settle();

    for (int t = 0; t < THREADS; t++) begin
      foreach (dropped[i]) look(t, dropped[i], 2'd0, 1'b0);
      foreach (kept[i]) look(t, kept[i], i == 1 ? 2'd2 : 2'd0, i == 1);
    end
    settle();
    if (model.misses[0] < dropped.size() || model.hits[0] < kept.size()) begin
      bench_fail($sformatf("thread 0 saw %0d misses and %0d hits, expected %0d and %0d", model.misses[0],
                           model.hits[0], dropped.size(), kept.size()));
    end

    // The open frame of thread 0 is closed by a new first beat; its lines work.
    filler.push(raw_beat(0, 1, 1, address(page, 22, 0), 2'd0, 1'b0, 3, 12));
    settle();
    look(0, address(page, 22, 0), 2'd0, 1'b0);
    look(1, address(page, 22, 0), 2'd0, 1'b0);
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // Hits steer the tree of a set until its victim is the given way.
  task automatic steer_victim(int set, int way);
    for (int round = 0; round < 8; round++) begin
      uoc_scenario scenario;
      int          path[$];
      scenario = sweep_state(set);
      if (victim_of(scenario.plru) == way) return;
      steer(scenario, WAYS'(1) << way, path);
      foreach (path[i]) begin
        key_t key;
        key = scenario.key_at[path[i]];
        look(set % 2, line_address(set, key), key.mode, key.variant);
      end
      settle();
    end
    bench_fail($sformatf("set %0d: way %0d does not become the victim", set, way));
  endtask

  // A crossing waits at the head of its hit queue for credits while a fill
  // replaces its second line. The second line is written into a different
  // way of a full set in each round and then made the victim, so that the
  // write meets a waiting probe hit at every bank and way. Seven lines of
  // eight use up the credits, and up to three more wait in the queue ahead
  // of the crossing, so that it waits at every queue position.
  task automatic held_crossing(int round);
    bit [PAGE_W-1:0] page;
    bit [WAYS-1:0]   targets[SETS];
    int              thread;
    int              set;
    bit [ADDR_W-1:0] first_line;
    bit [ADDR_W-1:0] second_line;
    bit [ADDR_W-1:0] newcomer;

    page        = 36'h00300 + 36'(round);
    thread      = round % 2;
    set         = 16 + 2 * round;
    first_line  = address(page, set, 16);
    second_line = address(page, set + 1, 0);
    newcomer    = round % 4 >= 2 ? second_line : address(page, set + 1, 12);
    model.context_text = $sformatf("fill against a crossing held by credits, round %0d", round);

    foreach (targets[s]) targets[s] = '0;
    targets[set + 1] = '1;
    sweep_fill(targets, 20 + round, SWEEP_PATTERN);
    build(thread, first_line, 2'd0, 1'b0, 1 + round % 8, 64);
    for (int k = 0; k < 7 + round / 2 % 4; k++) build(thread, address(page, 40 + k, 0), 2'd0, 1'b0, 8, 40);
    settle();
    steer_victim(set + 1, round);
    build(thread, second_line, 2'd0, 1'b0, 8, 48);
    settle();
    steer_victim(set + 1, round);

    set_credit_hold(0, 1'b0);
    for (int k = 0; k < 7 + round / 2 % 4; k++) look(thread, address(page, 40 + k, 0), 2'd0, 1'b0);
    look(thread, first_line, 2'd0, 1'b0);
    look(thread, second_line, 2'd0, 1'b0);
    cycles(30);
    build(1 - thread, newcomer, 2'd0, 1'b0, 4, newcomer == second_line ? 20 : 32);
    cycles(30);
    set_credit_hold(QUEUE_ENTRIES, 1'b0);
    settle();
    for (int t = 0; t < THREADS; t++) begin
      look(t, first_line, 2'd0, 1'b0);
      look(t, second_line, 2'd0, 1'b0);
      look(t, newcomer, 2'd0, 1'b0);
    end
    settle();
  endtask

  task automatic test_credits();
    int holds[10] = '{0, 4, 8, 12, 15, 16, 17, 20, 24, 64};
    for (int round = 0; round < WAYS; round++) held_crossing(round);
    model.context_text = "lines for the credit runs";
    foreach (fetch[t]) fetch[t].code = {};
    for (int s = 0; s < 8; s++) build(s % 2, address(36'h000D0, s, 0), 2'd0, 1'b0, 8, 64);
    for (int s = 8; s < 16; s++) build(s % 2, address(36'h000D0, s, 0), 2'd0, 1'b0, 8, 40);
    settle();
    for (int s = 0; s < 16; s++) begin
      fetch[0].code.push_back(fetch_item(address(36'h000D0, s, 0), 2'd0, 1'b0));
      fetch[1].code.push_back(fetch_item(address(36'h000D0, (s + 8) % 16, 0), 2'd0, 1'b0));
    end

    foreach (holds[i]) begin
      model.context_text = $sformatf("credits held at %0d", holds[i]);
      set_credit_hold(holds[i], 1'b1);
      stall_limit = 2000;
      loop_programs(150);
      set_credit_hold(QUEUE_ENTRIES, 1'b0);
      settle();
      stall_limit = 600;
    end

    model.context_text = "credits returned at random";
    foreach (fetch[t]) begin
      fetch[t].code_pc = 0;
      fetch[t].looping    = 1;
    end
    stall_limit = 2000;
    for (int step = 0; step < 30; step++) begin
      set_credit_hold(rng.range(0, 64), 1'b1);
      cycles(20);
    end
    foreach (fetch[t]) fetch[t].looping = 0;
    set_credit_hold(QUEUE_ENTRIES, 1'b0);
    settle();
    stall_limit = 600;
    $display("MEASURE queue_peak_entries %0d %0d", queue[0].peak, queue[1].peak);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic background_lines(bit [PAGE_W-1:0] page);
    for (int s = 0; s < 8; s++) build(s % 2, address(page, s, 0), 2'd1, 1'b0, 4 + s % 5, s % 2 ? 64 : 40);
  endtask

  task automatic background_lookups(bit [PAGE_W-1:0] page, int length);
    repeat (length) begin
      for (int t = 0; t < THREADS; t++) begin
        if (fetch[t].queue.size() < 3) look(t, address(page, rng.below(9), 0), 2'd1, 1'b0);
      end
      @(posedge clk);
    end
  endtask

  task automatic test_reset_core();
    for (int round = 0; round < 6; round++) begin
      bit [PAGE_W-1:0] page;
      page = 36'h000E0 + 36'(round);
      model.context_text = $sformatf("core reset in mid-traffic, round %0d", round);
      background_lines(page);
      settle();
      fork
        background_lookups(page, 40 + 17 * round);
        begin
          cycles(10);
          background_lines(page + 36'h100);
          invalidator.push(page + 36'h100, 20);
        end
      join

      // Traffic is still in flight when the reset starts; a register access
      // started during the reset completes only after it. Transfers are
      // presented from the first cycle after the reset ends.
      fork
        pulse_core_reset();
        begin
          bit [31:0] rdata;
          cycles(3);
          if (round % 2) begin
            reg_write_word(REG_CTRL, 32'h1);
            reg_write_word(REG_CTRL, 32'h0);
          end
          reg_read_word(REG_ID, rdata);
          if (core_in_reset) bench_fail("register access completed while the core was in reset");
        end
        begin
          wait (rst_n === 1'b0);
          cycles(2);
          for (int s = 0; s < 8; s++) look(s % 2, address(page, s, 0), 2'd1, 1'b0);
          build(0, address(page, 9, 0), 2'd1, 1'b0, 5, 64);
          invalidator.push(page + 36'h200);
        end
      join
      settle();
      background_lines(page);
      settle();
      background_lookups(page, 60);
      settle();
    end
    reset_trees(0);
    reset_trees(1);
    test_reset_transfer();
  endtask

  // A core reset returns every pseudo-LRU tree to its reset state
  // (specification, sections 4.8 and 9.1): the bank tree of set s points at
  // bank s mod 4 and each way tree at way 0. Twelve lines written into every
  // set from there, with no lookup between them, land in way 0, way 1 and
  // way 0 again of each bank, so that the third line of a bank displaces its
  // first. Lines 0 to 3 of every set must then miss and lines 4 to 11 hit.
  // The last write of each bank is to way 0, so every way tree's first bit
  // points away from way 0 when the second round's reset comes; a tree that
  // kept it would place that round's first line of the bank in way 1, and
  // its third line in way 2, and the first line would still hit.
  localparam bit [PAGE_W-1:0] RESET_TREE_PAGE = 36'h0_7D00_0000;
  localparam int              RESET_TREE_LINES = 12;

  task automatic reset_trees(int round);
    longint hits_before;
    longint misses_before;
    model.context_text = $sformatf("pseudo-LRU reset state, round %0d", round);
    settle();
    pulse_core_reset();
    cycles(12);
    for (int n = 0; n < RESET_TREE_LINES; n++) begin
      for (int i = 0; i < SETS; i++) begin
        int set;
        set = tree_set(i);
        build(set % 2, address(RESET_TREE_PAGE + 36'(RESET_TREE_LINES * round + n), set, 0), 2'(n), 1'b0,
              1 + (set + n) % 4, 24);
      end
      settle();
    end
    // The model's trees from the reset state must agree.
    for (int s = 0; s < SETS; s++) begin
      uoc_scenario scenario;
      scenario = sweep_state(s);
      for (int b = 0; b < BANKS; b++) begin
        if (!scenario.plru.way_val[b][0]) bench_fail($sformatf("set %0d: the model's way tree of bank %0d does not point away from way 0", s, b));
      end
    end
    hits_before   = model.hits[0] + model.hits[1];
    misses_before = model.misses[0] + model.misses[1];
    for (int n = 0; n < RESET_TREE_LINES; n++) begin
      for (int i = 0; i < SETS; i++) begin
        int set;
        set = tree_set(i);
        look((set + n) % 2, address(RESET_TREE_PAGE + 36'(RESET_TREE_LINES * round + n), set, 0), 2'(n), 1'b0);
      end
      settle();
    end
    if (model.misses[0] + model.misses[1] - misses_before != 4 * SETS ||
        model.hits[0] + model.hits[1] - hits_before != (RESET_TREE_LINES - 4) * SETS) begin
      bench_fail($sformatf("after the reset, %0d lookups missed and %0d hit, expected %0d and %0d",
                           model.misses[0] + model.misses[1] - misses_before,
                           model.hits[0] + model.hits[1] - hits_before, 4 * SETS, (RESET_TREE_LINES - 4) * SETS));
    end
  endtask

  // A core reset of the given length that falls the given number of clk
  // cycles after reg_req rises for a SCRATCH transfer, then transfers that
  // check their own acknowledge and data at once: a write of a new word, a
  // read of it, and a second write and read (interface, rules C15 and
  // C16). A write acknowledged before its own access, or a read answered
  // with the data of another access, reads back the wrong word.
  task automatic core_reset_in_transfer(int offset, int length, bit write, int serial_word);
    bit [31:0] rdata;
    bit [31:0] word;
    bit        completed;
    model.context_text = $sformatf("core reset of %0d cycles %0d cycles into a SCRATCH %s", length, offset,
                                   write ? "write" : "read");
    fork
      reg_access(write, REG_SCRATCH, 32'h5A00_0000 | 32'(serial_word), rdata, completed);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(negedge clk);
        pulse_core_reset(length);
      end
    join
    if (!completed) bench_fail("SCRATCH transfer under a core reset did not complete");
    word = 32'hC300_0000 | 32'(serial_word << 4);
    reg_write_word(REG_SCRATCH, word);
    reg_check(REG_SCRATCH, word);
    reg_write_word(REG_SCRATCH, ~word);
    reg_check(REG_SCRATCH, ~word);
  endtask

  task automatic test_reset_transfer();
    int points;
    int start;
    int length;
    points = 0;
    reg_write_word(REG_SCRATCH, 32'h0000_1111);
    // A plain transfer's length, which the sweep below must cover
    fork
      reg_check(REG_SCRATCH, 32'h0000_1111);
      begin
        wait (reg_req === 1'b1);
        start = cycle;
        wait (reg_req === 1'b0);
        wait (reg_ack === 1'b0);
        length = cycle - start;
      end
    join
    $display("note reset_transfer: a SCRATCH read takes %0d clk cycles from reg_req to the fall of reg_ack", length);
    if (length >= TRANSFER_SWEEP) bench_fail($sformatf("a transfer takes %0d cycles, more than the %0d of the sweep", length, TRANSFER_SWEEP));
    // Every clk cycle of a transfer at the minimum length, then the longer
    // resets over the cycles in which the answer is on its way
    for (int offset = 0; offset < TRANSFER_SWEEP; offset++) begin
      core_reset_in_transfer(offset, CORE_RESET_CYCLES, offset % 4 == 3, points++);
    end
    foreach (RESET_TRANSFER_LENGTHS[i]) begin
      for (int offset = 14; offset <= 40; offset += 2) begin
        core_reset_in_transfer(offset, RESET_TRANSFER_LENGTHS[i], offset % 4 == 2, points++);
      end
    end
    $display("note reset_transfer: %0d core resets inside register transfers, %0d cycles", points, cycle);
    background_lines(36'h000F8);
    settle();
    background_lookups(36'h000F8, 40);
    settle();
  endtask

  task automatic test_reset_reg();
    bit [31:0] rdata;
    model.context_text = "register port reset with the request held";
    background_lines(36'h000F0);
    settle();
    reg_check(REG_CTRL, 32'h0);

    fork
      background_lookups(36'h000F0, 400);
      begin
        // The master holds the request through the reset with changing
        // address and data; nothing may be written, and the request held
        // at release is a new access.
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_reset_epoch++;
        for (int k = 0; k < REG_RESET_CYCLES; k++) begin
          reg_req   = 1'b1;
          reg_write = 1'b1;
          reg_addr  = k % 2 ? 6'(REG_FLUSH) : 6'(REG_CTRL);
          reg_wdata = 32'(rng.next()) | 32'h1;
          @(negedge reg_clk);
        end
        reg_rst_n = 1'b1;
        reg_write = 1'b0;
        reg_addr  = 6'(REG_CTRL);
        reg_wdata = '0;
        model.reg_begin(1'b0, REG_CTRL, '0);
        begin
          int waited;
          waited = 0;
          while (reg_ack !== 1'b1) begin
            @(posedge reg_clk);
            waited++;
            if (waited > 400) bench_fail("no acknowledge after the register port reset");
          end
        end
        model.reg_end(reg_rdata);
        @(negedge reg_clk);
        reg_req = 1'b0;
        while (reg_ack !== 1'b0) @(posedge reg_clk);
        reg_check(REG_ID, ID_VALUE);
      end
    join
    settle();
    background_lookups(36'h000F0, 40);
    settle();

    // A reset in every cycle of a transfer; a write may take place or not.
    for (int k = 0; k < 12; k++) begin
      model.context_text = $sformatf("register port reset %0d cycles into a CTRL write", k);
      fork
        background_lookups(36'h000F0, 200);
        begin
          bit completed;
          fork
            reg_access(1'b1, REG_CTRL, 32'(k % 2), rdata, completed);
            begin
              repeat (k) @(posedge reg_clk);
              pulse_reg_reset();
            end
          join
          reg_read_word(REG_CTRL, rdata);
          reg_write_word(REG_CTRL, 32'h0);
          reg_check(REG_ID, ID_VALUE);
          reg_check(REG_CTRL, 32'h0);
        end
        begin
          cycles(30);
          build(k % 2, address(36'h000F1, k, 0), 2'd1, 1'b0, 3, 20);
        end
      join
      settle();
    end
    look(0, address(36'h000F0, 1, 0), 2'd1, 1'b0);
    settle();

    // A reset in every cycle of a SCRATCH read, and after it transfers that
    // check their own acknowledge and data at once (rule C17)
    reg_write_word(REG_SCRATCH, 32'h0000_2222);
    for (int k = 0; k < 12; k++) begin
      bit [31:0] word;
      bit        completed;
      model.context_text = $sformatf("register port reset %0d cycles into a SCRATCH read", k);
      fork
        reg_access(1'b0, REG_SCRATCH, '0, rdata, completed);
        begin
          repeat (k) @(posedge reg_clk);
          pulse_reg_reset();
        end
      join
      word = 32'hA500_0000 | 32'(k << 8);
      reg_write_word(REG_SCRATCH, word);
      reg_check(REG_SCRATCH, word);
      reg_write_word(REG_SCRATCH, ~word);
      reg_check(REG_SCRATCH, ~word);
      reg_check(REG_ID, ID_VALUE);
    end

    // The domain is still in reset at the second edge after the release, so
    // a write held then and cut off by a new reset is never performed.
    model.context_text = "register port reset again just after the second edge of its release";
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_reset_epoch++;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = 6'(REG_CTRL);
    reg_wdata = 32'h1;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_reset_epoch++;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_check(REG_CTRL, 32'h0);
    background_lookups(36'h000F0, 40);
    settle();
  endtask

  task automatic test_reset_both();
    // Random activity on every input before the first reset: the state it
    // leaves behind must not survive the reset.
    model.context_text = "resets from a random start";
    judging   = 1'b0;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    scramble  = 1'b1;
    cycles(60);
    scramble  = 1'b0;
    foreach (fetch[t]) fetch[t].clear();
    background_lines(36'h00110);
    cycles(80);
    judging = 1'b1;
    pulse_both_resets(1'b0);
    cycles(4);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CTRL, 32'h0);
    reg_check(REG_HITS0, 32'h0);
    reg_check(REG_MISSES1, 32'h0);
    for (int s = 0; s < 8; s++) look(s % 2, address(36'h00110, s, 0), 2'd1, 1'b0);
    settle();

    for (int k = 0; k < 11; k++) begin
      model.context_text = $sformatf("both resets %0d cycles into a register transfer", k);
      background_lines(36'h00120 + 36'(k));
      settle();
      fork
        background_lookups(36'h00120 + 36'(k), 30);
        begin
          bit [31:0] rdata;
          bit        completed;
          fork
            reg_access(1'b1, REG_CTRL, 32'h1, rdata, completed);
            begin
              repeat (k) @(posedge reg_clk);
              pulse_both_resets(k % 2);
            end
          join
        end
      join
      reg_check(REG_CTRL, 32'h0);
      reg_check(REG_ID, ID_VALUE);
      reg_check(REG_HITS0, 32'h0);
      for (int s = 0; s < 8; s++) look(s % 2, address(36'h00120 + 36'(k), s, 0), 2'd1, 1'b0);
      background_lines(36'h00120 + 36'(k));
      settle();
      background_lookups(36'h00120 + 36'(k), 30);
      settle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  task automatic test_regs();
    bit [31:0] rdata;
    int        hit_count[THREADS];
    int        miss_count[THREADS];

    model.context_text = "register map";
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CTRL, 32'h0);
    reg_write_word(REG_CTRL, 32'hFFFF_FFFF);
    reg_check(REG_CTRL, model.ctrl_mask());
    reg_write_word(REG_CTRL, 32'h0);
    reg_check(REG_CTRL, 32'h0);
    reg_write_word(REG_ID, 32'h1234_5678);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_SCRATCH, 32'h0);
    reg_write_word(REG_SCRATCH, 32'hA5C3_5A3C);
    reg_check(REG_SCRATCH, 32'hA5C3_5A3C);
    reg_write_word(REG_SCRATCH, 32'h5A3C_A5C3);
    reg_check(REG_SCRATCH, 32'h5A3C_A5C3);
    reg_write_word(REG_HITS0, 32'h5);
    reg_write_word(REG_MISSES1, 32'h7);
    reg_write_word(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_write_word(6'h3F, 32'hFFFF_FFFF);
    reg_check(REG_FLUSH, 32'h0);
    for (int a = 0; a < 64; a++) begin
      if (a == REG_ID || a == REG_CTRL) continue;
      reg_read_word(a, rdata);
    end
    reg_check(REG_CTRL, 32'h0);

    // Counters
    model.context_text = "hit and miss counters";
    for (int s = 0; s < 8; s++) build(s % 2, address(36'h00130, s, 0), 2'd0, 1'b0, 3 + s % 6, 40);
    settle();
    hit_count  = '{10, 7};
    miss_count = '{5, 9};
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < hit_count[t]; i++) look(t, address(36'h00130, i % 8, 0), 2'd0, 1'b0);
      for (int i = 0; i < miss_count[t]; i++) look(t, address(36'h00130, i % 8, 4), 2'd0, 1'b0);
    end
    settle();
    reg_check(REG_HITS0, 32'd10);
    reg_check(REG_HITS1, 32'd7);
    reg_check(REG_MISSES0, 32'd5);
    reg_check(REG_MISSES1, 32'd9);

    // Fill disable
    model.context_text = "CTRL.FILL_DISABLE";
    reg_write_word(REG_CTRL, 32'h1);
    for (int s = 10; s < 13; s++) build(s % 2, address(36'h00131, s, 0), 2'd0, 1'b0, 4, 64);
    settle();
    for (int s = 10; s < 13; s++) look(s % 2, address(36'h00131, s, 0), 2'd0, 1'b0);
    settle();
    reg_write_word(REG_CTRL, 32'h0);
    for (int s = 10; s < 13; s++) build(s % 2, address(36'h00131, s, 0), 2'd0, 1'b0, 4, 64);
    settle();
    for (int s = 10; s < 13; s++) look(s % 2, address(36'h00131, s, 0), 2'd0, 1'b0);
    settle();

    // Flush
    model.context_text = "FLUSH";
    reg_write_word(REG_FLUSH, 32'h0);
    for (int s = 0; s < 8; s++) look(s % 2, address(36'h00130, s, 0), 2'd0, 1'b0);
    settle();
    reg_write_word(REG_FLUSH, 32'h1);
    for (int s = 0; s < 8; s++) look(s % 2, address(36'h00130, s, 0), 2'd0, 1'b0);
    for (int s = 10; s < 13; s++) look(s % 2, address(36'h00131, s, 0), 2'd0, 1'b0);
    settle();

    // Flush and counter reads among traffic
    model.context_text = "FLUSH and counter reads during traffic";
    for (int round = 0; round < 3; round++) begin
      background_lines(36'h00132);
      settle();
      fork
        background_lookups(36'h00132, 300);
        begin
          cycles(20 + 30 * round);
          reg_read_word(REG_HITS0, rdata);
          reg_read_word(REG_MISSES1, rdata);
          reg_write_word(REG_FLUSH, 32'h1);
          reg_read_word(REG_HITS1, rdata);
          background_lines(36'h00132);
        end
      join
      settle();
    end

    // The carry of every counter, in the top's configuration only
    if ($test$plusargs("counters")) begin
      counter_carry(1'b1);
      counter_carry(1'b0);
    end

    test_fused();
  endtask

  // ---------------------------------------------------------------------------
  // Counter carry
  // ---------------------------------------------------------------------------

  // The counters are 32 bits wide and wrap only at 2^32 (interface, rule P4).
  // Both threads loop over lines that hit, or over lookups that miss, until
  // each count is a few short of 0xFFFF; single lookups then bring both
  // counts to 0xFFFF, 0x1_0000 and 0x1_0001, and each counter, read at a
  // settled point, must equal the count of responses seen at the pins.
  // A carry into bit 16 taken one response early reads 0x1_FFFF at 0xFFFF,
  // and one taken late or not at all reads 0x0 at 0x1_0000.
  //
  // The model about doubles the time of the loops' 131,000 cycles, so the
  // loops are judged by the bench alone (count_edge): every response must be
  // of the loop's kind, a hit must report the line's two micro-ops, every
  // lookup must be answered, and the micro-ops delivered must add up; their
  // contents are not compared. The model is told the counts afterwards, and
  // the single lookups around the carry and the reads are judged by the
  // model as in every other run.
  localparam int CARRY_MARGIN = 48;
  localparam int CARRY_COUNT  = 2;

  bit counting = 1'b0;
  bit counting_hits;
  int counting_accepted[THREADS];
  int counting_answered[THREADS];
  int counting_uops[THREADS];
  int counting_wait;

  task automatic count_edge(bit [THREADS-1:0] accepted);
    bit waiting;
    check_known();
    waiting = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      int count;
      if (lookup_resp_valid[t]) begin
        if (lookup_resp_hit[t] != counting_hits ||
            int'(lookup_resp_count[5*t +: 5]) != (counting_hits ? CARRY_COUNT : 0)) begin
          bench_fail($sformatf("thread %0d: counter loop answered hit %0d with count %0d, expected hit %0d",
                               t, lookup_resp_hit[t], lookup_resp_count[5*t +: 5], counting_hits));
        end
        counting_answered[t]++;
        counting_wait = 0;
      end
      count = int'(uop_count[COUNT_W*t +: COUNT_W]);
      if (uop_valid[t] != (count != 0)) begin
        bench_fail($sformatf("thread %0d: uop_valid %0d with uop_count %0d", t, uop_valid[t], count));
      end
      if (count > SLOTS) bench_fail($sformatf("thread %0d: uop_count %0d", t, count));
      counting_uops[t] += count;
      queue[t].step(count);
      if (queue[t].overflow) begin
        bench_fail($sformatf("thread %0d: micro-op queue overflow, %0d entries held in a queue of %0d",
                             t, queue[t].occupancy, QUEUE_ENTRIES));
      end
      if (accepted[t]) counting_accepted[t]++;
      if (counting_answered[t] < counting_accepted[t]) waiting = 1'b1;
    end
    if (waiting) counting_wait++;
    if (counting_wait > stall_limit) bench_fail($sformatf("counter loop: no response for %0d cycles", counting_wait));
  endtask

  function automatic int counted(bit hits, int thread);
    return hits ? model.hits[thread] : model.misses[thread];
  endfunction

  task automatic counter_carry(bit hits);
    bit [PAGE_W-1:0] page;
    string           name;
    int              waited;
    page = hits ? 36'h00134 : 36'h00135;
    name = hits ? "HITS" : "MISSES";
    model.context_text = $sformatf("%s counters through the carry into bit 16", name);

    // Eight lines of two micro-ops for each thread, in sets of their own; the
    // lookups of the misses use the same sets in a page that holds no line.
    if (hits) begin
      for (int s = 0; s < 16; s++) build(s / 8, address(page, s, 0), 2'd0, 1'b0, CARRY_COUNT, 24);
    end
    settle();

    // The loops, judged by the bench
    counting_hits = hits;
    counting_wait = 0;
    foreach (fetch[t]) begin
      counting_accepted[t] = 0;
      counting_answered[t] = 0;
      counting_uops[t]     = 0;
      fetch[t].code = {};
      for (int i = 0; i < 8; i++) fetch[t].code.push_back(fetch_item(address(page, 8 * t + i, 0), 2'd0, 1'b0));
      fetch[t].code_pc = 0;
      fetch[t].looping = 1'b1;
    end
    @(negedge clk);
    counting = 1'b1;
    while (fetch[0].looping || fetch[1].looping) begin
      @(posedge clk);
      foreach (fetch[t]) begin
        if (counted(hits, t) + counting_answered[t] >= 32'hFFFF - CARRY_MARGIN) fetch[t].looping = 1'b0;
      end
    end
    waited = 0;
    while (!(fetch[0].idle() && fetch[1].idle() && counting_answered == counting_accepted &&
             counting_uops[0] == (hits ? CARRY_COUNT * counting_answered[0] : 0) &&
             counting_uops[1] == (hits ? CARRY_COUNT * counting_answered[1] : 0))) begin
      @(posedge clk);
      if (++waited > stall_limit) begin
        bench_fail($sformatf("counter loop does not drain: %0d and %0d lookups, %0d and %0d responses, %0d and %0d micro-ops",
                             counting_accepted[0], counting_accepted[1], counting_answered[0], counting_answered[1],
                             counting_uops[0], counting_uops[1]));
      end
    end
    cycles(8);
    @(negedge clk);
    counting = 1'b0;
    foreach (fetch[t]) begin
      if (counting_uops[t] != (hits ? CARRY_COUNT * counting_answered[t] : 0)) begin
        bench_fail($sformatf("thread %0d: %0d micro-ops after %0d responses of the counter loop", t,
                             counting_uops[t], counting_answered[t]));
      end
      if (hits) model.hits[t] += counting_answered[t];
      else      model.misses[t] += counting_answered[t];
    end
    $display("note counters: the %s loops took %0d and %0d responses", name, counting_answered[0], counting_answered[1]);

    // Single lookups to each step, judged by the model
    for (int target = 32'hFFFF; target <= 32'h1_0001; target++) begin
      foreach (fetch[t]) begin
        if (counted(hits, t) > target) begin
          bench_fail($sformatf("thread %0d: %0d %s before the step to %h", t, counted(hits, t), name, target));
        end
        repeat (target - counted(hits, t)) look(t, address(page, 8 * t, 0), 2'd0, 1'b0);
      end
      settle();
      foreach (fetch[t]) begin
        if (counted(hits, t) != target) begin
          bench_fail($sformatf("thread %0d: %0d %s seen, expected %0d", t, counted(hits, t), name, target));
        end
        reg_check((hits ? REG_HITS0 : REG_MISSES0) + t, 32'(target));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fused lookups of cracked lines (CTRL.FUSED_HITS_CRACKED)
  // ---------------------------------------------------------------------------

  // The bit is stored in revision B0 only, and A0 runs the same steps with
  // the bit reading 0, so the model's answers differ by revision alone.
  localparam bit [31:0] CTRL_FUSED = 32'h2;

  // A line written into the given global way of its set. Hits steer the
  // tree there, and where no run of hits reaches the way, filler lines of
  // mode 3 near the window end take the victims until one does.
  task automatic place_line(int set, int way, bit [ADDR_W-1:0] addr, bit [MODE_W-1:0] mode, bit fused,
                            int count, int end_offset);
    uoc_scenario scenario;
    for (int filler = 0; filler < WAYS; filler++) begin
      int path[$];
      scenario = sweep_state(set);
      if (victim_of(scenario.plru) == way) break;
      steer(scenario, WAYS'(1) << way, path);
      if (path.size() != 0) begin
        steer_victim(set, way);
        break;
      end
      build(set % 2, {addr[47:6], 6'(62 - filler)}, 2'd3, 1'b0, 1, 64);
      settle();
    end
    build(set % 2, addr, mode, fused, count, end_offset);
    settle();
    scenario = sweep_state(set);
    if (!scenario.valid[way] || scenario.key_at[way] != key_of(addr, mode, fused)) begin
      bench_fail($sformatf("set %0d: line %h (%s) did not land in way %0d", set, addr,
                           fused ? "fused" : "cracked", way));
    end
  endtask

  // Every lookup of the resident lines, by both threads, in both variants
  // and in a mode that no line has
  task automatic fused_lookups(bit [ADDR_W-1:0] lines[$]);
    for (int t = 0; t < THREADS; t++) begin
      foreach (lines[i]) begin
        look(t, lines[i], 2'd1, 1'b1);
        look(t, lines[i], 2'd1, 1'b0);
        look(t, lines[i], 2'd3, 1'b1);
      end
    end
    settle();
  endtask

  // One thread looks up a line that runs to its window end and then the
  // next window. Two lines were chained exactly when one cycle carries
  // first_count + second_count micro-ops, since a lone line never leaves a
  // leftover in the packer.
  task automatic crossing_pair(int thread, bit [ADDR_W-1:0] first_line, bit [ADDR_W-1:0] second_line,
                               output int counts[$]);
    settle();
    uop_counts[thread] = {};
    look(thread, first_line, 2'd0, 1'b1);
    look(thread, second_line, 2'd0, 1'b1);
    settle();
    counts = uop_counts[thread];
  endtask

  function automatic bit carried(int counts[$], int joint_count);
    if (joint_count == 0) return 1'b0;
    foreach (counts[i]) if (counts[i] == joint_count) return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_fused();
    bit [PAGE_W-1:0]  page;
    bit [ADDR_W-1:0]  resident[$];
    bit [ADDR_W-1:0]  first_lines[10];
    bit [ADDR_W-1:0]  second_lines[10];
    int               allowed[10];
    int               barred[10][2];
    int               counts[$];
    int               chained;
    int               chances;
    bit [31:0]        rdata;
    int               resident_sets[6] = '{4, 9, 8, 13, 10, 11};

    // Read back, from the reset state of every tree
    model.context_text = "CTRL.FUSED_HITS_CRACKED read back";
    pulse_core_reset();
    cycles(4);
    reg_check(REG_CTRL, 32'h0);
    reg_write_word(REG_CTRL, CTRL_FUSED);
    reg_check(REG_CTRL, CTRL_FUSED & model.ctrl_mask());
    reg_write_word(REG_CTRL, 32'h3);
    reg_check(REG_CTRL, 32'h3 & model.ctrl_mask());
    reg_write_word(REG_CTRL, 32'h0);
    reg_check(REG_CTRL, 32'h0);

    // Both variants of one address in one bank and in two banks, each
    // order of way and bank, and either variant alone. A cracked line of
    // mode 2 stands below the one of mode 1 in set 10.
    model.context_text = "fused and cracked lines of one address";
    page = 36'h00150;
    place_line(4, 0, address(page, 4, 8), 2'd1, 1'b0, 3, 40);
    place_line(4, 1, address(page, 4, 8), 2'd1, 1'b1, 5, 44);
    place_line(9, 3, address(page, 9, 8), 2'd1, 1'b1, 6, 48);
    place_line(9, 4, address(page, 9, 8), 2'd1, 1'b0, 2, 20);
    place_line(8, 0, address(page, 8, 8), 2'd1, 1'b0, 4, 36);
    place_line(8, 9, address(page, 8, 8), 2'd1, 1'b1, 7, 60);
    place_line(13, 3, address(page, 13, 8), 2'd1, 1'b1, 8, 64);
    place_line(13, 6, address(page, 13, 8), 2'd1, 1'b0, 1, 12);
    place_line(10, 6, address(page, 10, 8), 2'd2, 1'b0, 5, 30);
    place_line(10, 0, address(page, 10, 8), 2'd1, 1'b0, 6, 50);
    place_line(11, 9, address(page, 11, 8), 2'd1, 1'b1, 2, 16);
    resident = {};
    foreach (resident_sets[i]) resident.push_back(address(page, resident_sets[i], 8));

    model.context_text = "lookups of both variants with the bit clear";
    fused_lookups(resident);
    model.context_text = "lookups of both variants with the bit set";
    reg_write_word(REG_CTRL, CTRL_FUSED);
    fused_lookups(resident);
    reg_write_word(REG_CTRL, 32'h0);

    // Crossings: the first line ends its window, and the second, at offset
    // 0 of the next window, is the probe's line of the lowest bank. It is
    // chained only when it has the first line's variant and is the line
    // that a lookup of the second address alone would get. Pairs 6 and 7
    // share a bank, where the second line takes a reservation. In pairs 4,
    // 8 and 9 the second set holds both variants in two banks, the cracked
    // line in the lower bank in pairs 4 and 8, so that a crossing that
    // chains the lowest bank's line by its variant alone answers the second
    // lookup with a cracked line where it gets the fused one alone (pair 4).
    model.context_text = "crossings of lines of either variant";
    page = 36'h00151;
    for (int p = 0; p < 10; p++) begin
      int set;
      set = 20 + 2 * p;
      first_lines[p]  = address(page, set, 52);
      second_lines[p] = address(page, set + 1, 0);
    end
    place_line(20, 0, first_lines[0], 2'd0, 1'b0, 3, 64);
    place_line(21, 3, second_lines[0], 2'd0, 1'b1, 4, 40);
    place_line(22, 6, first_lines[1], 2'd0, 1'b0, 3, 64);
    place_line(23, 9, second_lines[1], 2'd0, 1'b0, 4, 40);
    place_line(24, 0, first_lines[2], 2'd0, 1'b1, 3, 64);
    place_line(25, 3, second_lines[2], 2'd0, 1'b0, 4, 40);
    place_line(26, 6, first_lines[3], 2'd0, 1'b1, 3, 64);
    place_line(27, 9, second_lines[3], 2'd0, 1'b1, 4, 40);
    place_line(28, 0, first_lines[4], 2'd0, 1'b0, 3, 64);
    place_line(29, 3, second_lines[4], 2'd0, 1'b0, 4, 40);
    place_line(29, 9, second_lines[4], 2'd0, 1'b1, 5, 44);
    place_line(30, 6, first_lines[5], 2'd0, 1'b0, 3, 64);
    place_line(30, 0, first_lines[5], 2'd0, 1'b1, 2, 64);
    place_line(31, 9, second_lines[5], 2'd0, 1'b1, 4, 40);
    place_line(32, 0, first_lines[6], 2'd0, 1'b0, 3, 64);
    place_line(33, 0, second_lines[6], 2'd0, 1'b1, 4, 40);
    place_line(34, 6, first_lines[7], 2'd0, 1'b1, 3, 64);
    place_line(35, 6, second_lines[7], 2'd0, 1'b1, 4, 40);
    place_line(36, 3, first_lines[8], 2'd0, 1'b1, 2, 64);
    place_line(37, 0, second_lines[8], 2'd0, 1'b0, 4, 40);
    place_line(37, 6, second_lines[8], 2'd0, 1'b1, 5, 44);
    place_line(38, 0, first_lines[9], 2'd0, 1'b0, 3, 64);
    place_line(39, 3, second_lines[9], 2'd0, 1'b1, 4, 40);
    place_line(39, 9, second_lines[9], 2'd0, 1'b0, 2, 20);

    // Joint counts of the chain that the revision allows, and of chains it
    // forbids; 0 for none. In A0 the bit reads 0, a fused lookup misses every
    // cracked line, and pair 8 chains its fused second line.
    if (model.revision_b0) begin
      allowed = '{0, 7, 0, 7, 0, 6, 0, 7, 0, 0};
      barred  = '{'{7, 0}, '{0, 0}, '{7, 0}, '{0, 0}, '{7, 8}, '{0, 0}, '{7, 0}, '{0, 0}, '{6, 7}, '{7, 5}};
    end else begin
      allowed = '{0, 0, 0, 7, 0, 6, 0, 7, 7, 0};
      barred  = '{'{7, 0}, '{7, 0}, '{7, 0}, '{0, 0}, '{8, 7}, '{0, 0}, '{7, 0}, '{0, 0}, '{6, 0}, '{7, 5}};
    end

    reg_write_word(REG_CTRL, CTRL_FUSED);
    chained = 0;
    chances = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < 10; p++) begin
        crossing_pair((p + pass) % 2, first_lines[p], second_lines[p], counts);
        foreach (barred[p][k]) begin
          if (carried(counts, barred[p][k])) begin
            bench_fail($sformatf("crossing of %h and %h chained a line that the probe must not take (%0d micro-ops in one cycle)",
                                 first_lines[p], second_lines[p], barred[p][k]));
          end
        end
        if (allowed[p] != 0) chances++;
        if (carried(counts, allowed[p])) chained++;
      end
    end
    $display("note: %0d of %0d crossings that the revision allows chained", chained, chances);
    if (chained == 0) bench_fail("no crossing was chained, so the chain check saw nothing");

    // The bit changes while lookups of both threads are in flight.
    model.context_text = "CTRL.FUSED_HITS_CRACKED written during lookups";
    fork
      for (int i = 0; i < 240; i++) begin
        int t;
        t = rng.below(2);
        look(t, resident[rng.below(resident.size())], 2'd1, rng.chance(70));
        if (rng.chance(20)) look(t, first_lines[rng.below(8)], 2'd0, 1'b1);
        if (rng.chance(30)) cycles(1);
      end
      for (int k = 0; k < 6; k++) begin
        cycles(15 + 10 * k);
        reg_write_word(REG_CTRL, k % 2 ? 32'h0 : CTRL_FUSED);
        if (k == 3) reg_read_word(REG_CTRL, rdata);
      end
    join
    settle();

    // A core reset clears the bit, and a new cracked line does not hit a
    // fused lookup.
    model.context_text = "core reset with CTRL.FUSED_HITS_CRACKED set";
    reg_write_word(REG_CTRL, CTRL_FUSED);
    reg_check(REG_CTRL, CTRL_FUSED & model.ctrl_mask());
    pulse_core_reset();
    cycles(4);
    reg_check(REG_CTRL, 32'h0);
    build(0, address(36'h00152, 4, 8), 2'd1, 1'b0, 3, 40);
    settle();
    for (int t = 0; t < THREADS; t++) begin
      look(t, address(36'h00152, 4, 8), 2'd1, 1'b1);
      look(t, address(36'h00152, 4, 8), 2'd1, 1'b0);
    end
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Random mix
  // ---------------------------------------------------------------------------

  task automatic test_random();
    model.context_text = "random mix";
    fork
      random_traffic(3000, 36'h00140, 12, 2);
      begin
        bit [31:0] rdata;
        for (int k = 0; k < 4; k++) begin
          cycles(500);
          set_credit_hold(rng.range(8, 64), 1'b1);
          reg_read_word(REG_HITS0, rdata);
          if (k == 2) reg_write_word(REG_FLUSH, 32'h1);
          cycles(100);
          set_credit_hold(QUEUE_ENTRIES, 1'b0);
        end
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    #1;
    if (test_name == "reset_core" || test_name == "reset_transfer") watchdog_cycles = 3 * WATCHDOG_CYCLES;
    if (test_name == "sweep") watchdog_cycles = 2 * WATCHDOG_CYCLES;
    if (test_name == "regs" && $test$plusargs("counters")) watchdog_cycles = 4 * WATCHDOG_CYCLES;
    if (test_name != "reset_both") start_run();
    case (test_name)
      "workload":   test_workload();
      "crossing":   test_crossing();
      "fills":      test_fills();
      "races":      test_races();
      "frames":     test_frames();
      "credits":    test_credits();
      "reset_core": test_reset_core();
      "reset_reg":  test_reset_reg();
      "reset_both": test_reset_both();
      "reset_transfer": test_reset_transfer();
      "regs":       test_regs();
      "fused":      test_fused();
      "random":     test_random();
      "sweep":      test_sweep();
      default:      bench_fail($sformatf("unknown test '%s'", test_name));
    endcase
    bench_pass();
  end

endmodule
