// =============================================================================
// siskin_uoc.sv : micro-op cache top level
// =============================================================================

module siskin_uoc
  import uoc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,

  // Fetch, north edge
  input  logic [THREADS-1:0]          lookup_valid,
  input  logic [THREADS*ADDR_W-1:0]   lookup_addr,
  input  logic [THREADS*MODE_W-1:0]   lookup_isa_mode,
  input  logic [THREADS-1:0]          lookup_fused,
  output logic [THREADS-1:0]          lookup_ready,
  output logic [THREADS-1:0]          lookup_resp_valid,
  output logic [THREADS-1:0]          lookup_resp_hit,
  output logic [THREADS-1:0]          lookup_resp_fused,
  output logic [THREADS*5-1:0]        lookup_resp_count,
  output logic [THREADS*ADDR_W-1:0]   lookup_resp_next_addr,

  // Decoders, west edge
  input  logic                        fill_valid,
  input  logic                        fill_thread,
  input  logic                        fill_first,
  input  logic                        fill_last,
  input  logic [ADDR_W-1:0]           fill_addr,
  input  logic [MODE_W-1:0]           fill_isa_mode,
  input  logic                        fill_fused,
  input  logic [2:0]                  fill_count,
  input  logic [4*UOP_W-1:0]          fill_uop,
  input  logic [END_W-1:0]            fill_end_offset,
  output logic                        fill_ready,

  // Micro-op queue, south edge
  output logic [THREADS-1:0]          uop_valid,
  output logic [THREADS*COUNT_W-1:0]  uop_count,
  output logic [THREADS*LINE_W-1:0]   uop_data,
  input  logic [THREADS*COUNT_W-1:0]  uop_credit,

  // Instruction cache invalidation, east edge
  input  logic                        inval_valid,
  input  logic [PAGE_W-1:0]           inval_page,
  output logic                        inval_ready,

  // Register port on reg_clk, east edge
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [5:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // Scan
  input  logic                        scan_en,
  input  logic [CHAINS-1:0]           scan_in,
  output logic [CHAINS-1:0]           scan_out
);

  localparam int TOP_CHAINS_LSB = BANKS * BANK_CHAINS + DELIVERY_CHAINS;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic               core_rst_n;
  logic               south_core_rst_n;
  logic               fill_core_rst_n;
  logic               reg_rst_sync_n;
  logic               reset_stage_n;
  logic [BANKS-1:0]   bank_rst_n;
  logic               delivery_rst_n;
  logic [THREADS-1:0] fetch_rst_n;
  logic [THREADS-1:0] queue_rst_n;
  logic               top_rst_n;
  logic               plru_rst_n;
  logic               port_rst_n;
  logic               south_rst_n;

  uoc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // Further synchronizers at the south edge and at the fill port gate the
  // queue and fill pins, so that no gate signal crosses the die to them.
  uoc_reset_sync u_south_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (south_core_rst_n)
  );

  uoc_reset_sync u_fill_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (fill_core_rst_n)
  );

  uoc_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_rst_sync_n)
  );

  // Registered tree, one leaf per partition and one per region of the top's
  // own logic, so that no reset net spans the die
  always_ff @(posedge clk) begin
    reset_stage_n  <= core_rst_n;
    bank_rst_n     <= {BANKS{reset_stage_n}};
    delivery_rst_n <= reset_stage_n;
    fetch_rst_n    <= {THREADS{reset_stage_n}};
    queue_rst_n    <= {THREADS{reset_stage_n}};
    top_rst_n      <= reset_stage_n;
    plru_rst_n     <= reset_stage_n;
    port_rst_n     <= reset_stage_n;
    south_rst_n    <= reset_stage_n;
  end

  // ---------------------------------------------------------------------------
  // Signals between the units
  // ---------------------------------------------------------------------------

  // Compare address
  logic [THREADS-1:0]                  cmp_valid;
  logic [THREADS*ADDR_W-1:0]           cmp_addr;
  logic [THREADS*MODE_W-1:0]           cmp_isa_mode;
  logic [THREADS-1:0]                  cmp_fused;

  // Bank reports and macro access
  logic [BANKS-1:0][THREADS*REPORT_W-1:0] bank_hit_main;
  logic [BANKS-1:0][THREADS*REPORT_W-1:0] bank_hit_probe;
  logic [BANKS-1:0][LINE_W-1:0]        bank_rd_data;
  logic [BANKS-1:0]                    mem_ce;
  logic [BANKS-1:0]                    mem_we;
  logic [BANKS*LINE_ADDR_W-1:0]        mem_addr;
  logic [BANKS-1:0]                    tagw_valid;
  logic [SET_W-1:0]                    tagw_set;
  logic [WAY_W-1:0]                    tagw_way;
  logic [TAG_W-1:0]                    tagw_tag;

  // Hit queue heads
  logic [THREADS-1:0][3:0]             queue_valid;
  logic [THREADS-1:0]                  head_valid;
  logic [THREADS-1:0]                  head_absorbed;
  logic [THREADS*ADDR_W-1:0]           head_addr;
  logic [THREADS*WINDOW_W-1:0]         head_window_next;
  logic [THREADS-1:0]                  head_saved_variant;
  logic [THREADS*COUNT_W-1:0]          head_saved_count;
  logic [THREADS*END_W-1:0]            head_saved_end;
  logic [THREADS*BANKS*REPORT_W-1:0]   head_main;
  logic [THREADS*BANKS*REPORT_W-1:0]   head_probe;
  logic [THREADS-1:0]                  head_chain;

  // Grant outcome
  logic [THREADS-1:0]                  pop;
  logic [THREADS-1:0]                  absorb;
  logic [THREADS-1:0]                  absorb_variant;
  logic [THREADS*COUNT_W-1:0]          absorb_count;
  logic [THREADS*END_W-1:0]            absorb_end;
  logic [THREADS-1:0]                  granted_first;
  logic [THREADS-1:0]                  granted_cross;
  logic [THREADS*COUNT_W-1:0]          first_count;
  logic [THREADS*(COUNT_W+1)-1:0]      cross_count;
  logic [THREADS-1:0]                  grant_ok;
  logic [THREADS-1:0]                  credit_flag_next;

  // Writes and replacement
  logic                                wr_req;
  logic [SET_W-1:0]                    wr_set;
  logic [TAG_W-1:0]                    wr_tag;
  logic [LINE_W-1:0]                   wr_data;
  logic                                wr_grant;
  logic                                written_valid;
  logic [BANKS-1:0]                    written_bank;
  logic [SET_W-1:0]                    written_set;
  logic [WAY_W-1:0]                    written_way;
  logic                                recent_valid;
  logic [BANKS-1:0]                    recent_bank;
  logic [SET_W-1:0]                    recent_set;
  logic [WAY_W-1:0]                    recent_way;
  logic [2*THREADS-1:0]                read_valid;
  logic [2*THREADS*SET_W-1:0]          read_set;
  logic [2*THREADS*BANK_W-1:0]         read_bank;
  logic [2*THREADS*WAY_W-1:0]          read_way;
  logic [BANKS-1:0]                    victim_bank_next;
  logic [WAY_W-1:0]                    victim_way;
  logic [SET_W-1:0]                    victim_set;

  // Pins behind their reset gates
  logic [THREADS-1:0]                  sequencer_ready;
  logic [THREADS-1:0]                  resp_valid;
  logic                                inval_port_ready;
  logic                                delivery_fill_ready;
  logic [THREADS-1:0]                  delivery_uop_valid;
  logic [THREADS*COUNT_W-1:0]          delivery_uop_count;
  logic [THREADS*COUNT_W-1:0]          credit_returned;

  // Read descriptors
  logic [THREADS-1:0]                  rdd_first_valid;
  logic [THREADS*BANK_W-1:0]           rdd_first_bank;
  logic [THREADS*COUNT_W-1:0]          rdd_first_count;
  logic [THREADS-1:0]                  rdd_second_valid;
  logic [THREADS*BANK_W-1:0]           rdd_second_bank;
  logic [THREADS*COUNT_W-1:0]          rdd_second_count;

  // Invalidation and registers
  logic                                part_inval_valid;
  logic                                part_inval_all;
  logic [PAGE_W-1:0]                   part_inval_page;
  logic                                delivery_inval_valid;
  logic                                delivery_inval_all;
  logic [PAGE_W-1:0]                   delivery_inval_page;
  logic                                inval_block_next;
  logic                                write_block_next;
  logic                                access;
  logic                                access_next;
  logic                                access_write;
  logic [5:0]                          access_addr;
  logic [31:0]                         access_data;
  logic [31:0]                         read_data;
  logic                                fill_disable;
  logic                                delivery_fill_disable;
  logic                                flush;
  logic                                flush_next;

  // ---------------------------------------------------------------------------
  // Lookup sequencers and hit queues
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < THREADS; t++) begin : g_thread

    logic                       l2_valid;
    logic [ADDR_W-1:0]          l2_addr;
    logic [WINDOW_W-1:0]        l2_window_next;
    logic                       l2_follows;
    logic                       l2_absorbed;
    logic                       l2_saved_variant;
    logic [COUNT_W-1:0]         l2_saved_count;
    logic [END_W-1:0]           l2_saved_end;
    logic                       l1_valid;
    logic                       l1_follows;
    logic                       l0_pending;
    logic                       l0_follows;
    logic                       accept;
    logic                       accepted_follows;
    logic [BANKS*REPORT_W-1:0]  in_main;
    logic [BANKS*REPORT_W-1:0]  in_probe;

    uoc_sequencer u_sequencer (
      .clk              (clk),
      .rst_n            (fetch_rst_n[t]),
      .lookup_valid     (lookup_valid[t]),
      .lookup_addr      (lookup_addr[ADDR_W*t +: ADDR_W]),
      .lookup_isa_mode  (lookup_isa_mode[MODE_W*t +: MODE_W]),
      .lookup_fused     (lookup_fused[t]),
      .lookup_ready     (sequencer_ready[t]),
      .cmp_valid        (cmp_valid[t]),
      .cmp_addr         (cmp_addr[ADDR_W*t +: ADDR_W]),
      .cmp_isa_mode     (cmp_isa_mode[MODE_W*t +: MODE_W]),
      .cmp_fused        (cmp_fused[t]),
      .queue_valid      (queue_valid[t]),
      .pop              (pop[t]),
      .absorb           (absorb[t]),
      .absorb_variant   (absorb_variant[t]),
      .absorb_count     (absorb_count[COUNT_W*t +: COUNT_W]),
      .absorb_end       (absorb_end[END_W*t +: END_W]),
      .credit_flag_next (credit_flag_next[t]),
      .inval_accepted   (part_inval_valid),
      .l2_valid         (l2_valid),
      .l2_addr          (l2_addr),
      .l2_window_next   (l2_window_next),
      .l2_follows       (l2_follows),
      .l2_absorbed      (l2_absorbed),
      .l2_saved_variant (l2_saved_variant),
      .l2_saved_count   (l2_saved_count),
      .l2_saved_end     (l2_saved_end),
      .l1_valid         (l1_valid),
      .l1_follows       (l1_follows),
      .l0_pending       (l0_pending),
      .l0_follows       (l0_follows),
      .accept           (accept),
      .accepted_follows (accepted_follows)
    );

    // Reports of this thread, bank 0 lowest
    for (genvar b = 0; b < BANKS; b++) begin : g_report
      assign in_main[REPORT_W*b +: REPORT_W]  = bank_hit_main[b][REPORT_W*t +: REPORT_W];
      assign in_probe[REPORT_W*b +: REPORT_W] = bank_hit_probe[b][REPORT_W*t +: REPORT_W];
    end

    uoc_hit_queue u_hit_queue (
      .clk                (clk),
      .rst_n              (queue_rst_n[t]),
      .in_valid           (l2_valid),
      .in_addr            (l2_addr),
      .in_window_next     (l2_window_next),
      .in_follows         (l2_follows),
      .in_absorbed        (l2_absorbed),
      .in_saved_variant   (l2_saved_variant),
      .in_saved_count     (l2_saved_count),
      .in_saved_end       (l2_saved_end),
      .in_main            (in_main),
      .in_probe           (in_probe),
      .l1_valid           (l1_valid),
      .l1_follows         (l1_follows),
      .l0_pending         (l0_pending),
      .l0_follows         (l0_follows),
      .accept             (accept),
      .accepted_follows   (accepted_follows),
      .written_valid      (written_valid),
      .written_bank       (written_bank),
      .written_set        (written_set),
      .written_way        (written_way),
      .recent_valid       (recent_valid),
      .recent_bank        (recent_bank),
      .recent_set         (recent_set),
      .recent_way         (recent_way),
      .pop                (pop[t]),
      .absorb             (absorb[t]),
      .absorb_variant     (absorb_variant[t]),
      .absorb_count       (absorb_count[COUNT_W*t +: COUNT_W]),
      .absorb_end         (absorb_end[END_W*t +: END_W]),
      .queue_valid        (queue_valid[t]),
      .head_addr          (head_addr[ADDR_W*t +: ADDR_W]),
      .head_window_next   (head_window_next[WINDOW_W*t +: WINDOW_W]),
      .head_absorbed      (head_absorbed[t]),
      .head_saved_variant (head_saved_variant[t]),
      .head_saved_count   (head_saved_count[COUNT_W*t +: COUNT_W]),
      .head_saved_end     (head_saved_end[END_W*t +: END_W]),
      .head_main          (head_main[BANKS*REPORT_W*t +: BANKS*REPORT_W]),
      .head_probe         (head_probe[BANKS*REPORT_W*t +: BANKS*REPORT_W]),
      .head_chain         (head_chain[t])
    );

    assign head_valid[t] = queue_valid[t][0];

    uoc_credit u_credit (
      .clk              (clk),
      .rst_n            (top_rst_n),
      .returned         (credit_returned[COUNT_W*t +: COUNT_W]),
      .first_count      (first_count[COUNT_W*t +: COUNT_W]),
      .cross_count      (cross_count[(COUNT_W+1)*t +: COUNT_W+1]),
      .granted_first    (granted_first[t]),
      .granted_cross    (granted_cross[t]),
      .credit_flag_next (credit_flag_next[t]),
      .grant_ok         (grant_ok[t])
    );

  end

  // ---------------------------------------------------------------------------
  // Hit select and bank grant
  // ---------------------------------------------------------------------------

  uoc_grant u_grant (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .head_valid         (head_valid),
    .head_absorbed      (head_absorbed),
    .head_addr          (head_addr),
    .head_window_next   (head_window_next),
    .head_saved_variant (head_saved_variant),
    .head_saved_count   (head_saved_count),
    .head_saved_end     (head_saved_end),
    .head_main          (head_main),
    .head_probe         (head_probe),
    .head_chain         (head_chain),
    .grant_ok           (grant_ok),
    .wr_req             (wr_req),
    .wr_tag             (wr_tag),
    .victim_bank_next   (victim_bank_next),
    .victim_way         (victim_way),
    .victim_set         (victim_set),
    .write_block_next   (write_block_next),
    .mem_ce             (mem_ce),
    .mem_we             (mem_we),
    .mem_addr           (mem_addr),
    .tagw_valid         (tagw_valid),
    .tagw_set           (tagw_set),
    .tagw_way           (tagw_way),
    .tagw_tag           (tagw_tag),
    .wr_grant           (wr_grant),
    .pop                (pop),
    .absorb             (absorb),
    .absorb_variant     (absorb_variant),
    .absorb_count       (absorb_count),
    .absorb_end         (absorb_end),
    .granted_first      (granted_first),
    .granted_cross      (granted_cross),
    .first_count        (first_count),
    .cross_count        (cross_count),
    .written_valid      (written_valid),
    .written_bank       (written_bank),
    .written_set        (written_set),
    .written_way        (written_way),
    .recent_valid       (recent_valid),
    .recent_bank        (recent_bank),
    .recent_set         (recent_set),
    .recent_way         (recent_way),
    .read_valid         (read_valid),
    .read_set           (read_set),
    .read_bank          (read_bank),
    .read_way           (read_way),
    .resp_valid         (resp_valid),
    .resp_hit           (lookup_resp_hit),
    .resp_fused         (lookup_resp_fused),
    .resp_count         (lookup_resp_count),
    .resp_next_addr     (lookup_resp_next_addr),
    .rdd_first_valid    (rdd_first_valid),
    .rdd_first_bank     (rdd_first_bank),
    .rdd_first_count    (rdd_first_count),
    .rdd_second_valid   (rdd_second_valid),
    .rdd_second_bank    (rdd_second_bank),
    .rdd_second_count   (rdd_second_count)
  );

  uoc_plru u_plru (
    .clk              (clk),
    .rst_n            (plru_rst_n),
    .read_valid       (read_valid),
    .read_set         (read_set),
    .read_bank        (read_bank),
    .read_way         (read_way),
    .written_valid    (written_valid),
    .written_bank     (written_bank),
    .written_set      (written_set),
    .written_way      (written_way),
    .wr_set           (wr_set),
    .victim_bank_next (victim_bank_next),
    .victim_way       (victim_way),
    .victim_set       (victim_set)
  );

  // ---------------------------------------------------------------------------
  // Invalidation and register port
  // ---------------------------------------------------------------------------

  uoc_inval_ctrl u_inval_ctrl (
    .clk              (clk),
    .rst_n            (port_rst_n),
    .inval_valid      (inval_valid),
    .inval_page       (inval_page),
    .inval_ready      (inval_port_ready),
    .flush            (flush),
    .flush_next       (flush_next),
    .part_inval_valid (part_inval_valid),
    .part_inval_all   (part_inval_all),
    .part_inval_page  (part_inval_page),
    .write_block_next (inval_block_next)
  );

  uoc_reg_port u_reg_port (
    .clk          (clk),
    .rst_n        (port_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access       (access),
    .access_next  (access_next),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_data  (access_data),
    .read_data    (read_data)
  );

  uoc_regs u_regs (
    .clk          (clk),
    .rst_n        (port_rst_n),
    .access       (access),
    .access_next  (access_next),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_data  (access_data),
    .read_data    (read_data),
    .resp_valid   (resp_valid),
    .resp_hit     (lookup_resp_hit),
    .fill_disable (fill_disable),
    .flush        (flush),
    .flush_next   (flush_next)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  uoc_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_CHAINS*0 +: BANK_CHAINS]),
    .scan_out     (scan_out[BANK_CHAINS*0 +: BANK_CHAINS]),
    .cmp_valid    (cmp_valid),
    .cmp_addr     (cmp_addr),
    .cmp_isa_mode (cmp_isa_mode),
    .cmp_fused    (cmp_fused),
    .hit_main     (bank_hit_main[0]),
    .hit_probe    (bank_hit_probe[0]),
    .mem_ce       (mem_ce[0]),
    .mem_we       (mem_we[0]),
    .mem_addr     (mem_addr[LINE_ADDR_W*0 +: LINE_ADDR_W]),
    .wr_data      (wr_data),
    .rd_data      (bank_rd_data[0]),
    .tagw_valid   (tagw_valid[0]),
    .tagw_set     (tagw_set),
    .tagw_way     (tagw_way),
    .tagw_tag     (tagw_tag),
    .inval_valid  (part_inval_valid),
    .inval_all    (part_inval_all),
    .inval_page   (part_inval_page)
  );

  uoc_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_CHAINS*1 +: BANK_CHAINS]),
    .scan_out     (scan_out[BANK_CHAINS*1 +: BANK_CHAINS]),
    .cmp_valid    (cmp_valid),
    .cmp_addr     (cmp_addr),
    .cmp_isa_mode (cmp_isa_mode),
    .cmp_fused    (cmp_fused),
    .hit_main     (bank_hit_main[1]),
    .hit_probe    (bank_hit_probe[1]),
    .mem_ce       (mem_ce[1]),
    .mem_we       (mem_we[1]),
    .mem_addr     (mem_addr[LINE_ADDR_W*1 +: LINE_ADDR_W]),
    .wr_data      (wr_data),
    .rd_data      (bank_rd_data[1]),
    .tagw_valid   (tagw_valid[1]),
    .tagw_set     (tagw_set),
    .tagw_way     (tagw_way),
    .tagw_tag     (tagw_tag),
    .inval_valid  (part_inval_valid),
    .inval_all    (part_inval_all),
    .inval_page   (part_inval_page)
  );

  uoc_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_CHAINS*2 +: BANK_CHAINS]),
    .scan_out     (scan_out[BANK_CHAINS*2 +: BANK_CHAINS]),
    .cmp_valid    (cmp_valid),
    .cmp_addr     (cmp_addr),
    .cmp_isa_mode (cmp_isa_mode),
    .cmp_fused    (cmp_fused),
    .hit_main     (bank_hit_main[2]),
    .hit_probe    (bank_hit_probe[2]),
    .mem_ce       (mem_ce[2]),
    .mem_we       (mem_we[2]),
    .mem_addr     (mem_addr[LINE_ADDR_W*2 +: LINE_ADDR_W]),
    .wr_data      (wr_data),
    .rd_data      (bank_rd_data[2]),
    .tagw_valid   (tagw_valid[2]),
    .tagw_set     (tagw_set),
    .tagw_way     (tagw_way),
    .tagw_tag     (tagw_tag),
    .inval_valid  (part_inval_valid),
    .inval_all    (part_inval_all),
    .inval_page   (part_inval_page)
  );

  uoc_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_CHAINS*3 +: BANK_CHAINS]),
    .scan_out     (scan_out[BANK_CHAINS*3 +: BANK_CHAINS]),
    .cmp_valid    (cmp_valid),
    .cmp_addr     (cmp_addr),
    .cmp_isa_mode (cmp_isa_mode),
    .cmp_fused    (cmp_fused),
    .hit_main     (bank_hit_main[3]),
    .hit_probe    (bank_hit_probe[3]),
    .mem_ce       (mem_ce[3]),
    .mem_we       (mem_we[3]),
    .mem_addr     (mem_addr[LINE_ADDR_W*3 +: LINE_ADDR_W]),
    .wr_data      (wr_data),
    .rd_data      (bank_rd_data[3]),
    .tagw_valid   (tagw_valid[3]),
    .tagw_set     (tagw_set),
    .tagw_way     (tagw_way),
    .tagw_tag     (tagw_tag),
    .inval_valid  (part_inval_valid),
    .inval_all    (part_inval_all),
    .inval_page   (part_inval_page)
  );

  // ---------------------------------------------------------------------------
  // Delivery
  // ---------------------------------------------------------------------------

  uoc_delivery u_delivery (
    .clk              (clk),
    .rst_n            (delivery_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BANKS*BANK_CHAINS +: DELIVERY_CHAINS]),
    .scan_out         (scan_out[BANKS*BANK_CHAINS +: DELIVERY_CHAINS]),
    .rd_data0         (bank_rd_data[0]),
    .rd_data1         (bank_rd_data[1]),
    .rd_data2         (bank_rd_data[2]),
    .rd_data3         (bank_rd_data[3]),
    .rdd_first_valid  (rdd_first_valid),
    .rdd_first_bank   (rdd_first_bank),
    .rdd_first_count  (rdd_first_count),
    .rdd_second_valid (rdd_second_valid),
    .rdd_second_bank  (rdd_second_bank),
    .rdd_second_count (rdd_second_count),
    .uop_valid        (delivery_uop_valid),
    .uop_count        (delivery_uop_count),
    .uop_data         (uop_data),
    .fill_valid       (fill_valid),
    .fill_thread      (fill_thread),
    .fill_first       (fill_first),
    .fill_last        (fill_last),
    .fill_addr        (fill_addr),
    .fill_isa_mode    (fill_isa_mode),
    .fill_fused       (fill_fused),
    .fill_count       (fill_count),
    .fill_uop         (fill_uop),
    .fill_end_offset  (fill_end_offset),
    .fill_ready       (delivery_fill_ready),
    .fill_disable     (delivery_fill_disable),
    .wr_req           (wr_req),
    .wr_set           (wr_set),
    .wr_tag           (wr_tag),
    .wr_data          (wr_data),
    .wr_grant         (wr_grant),
    .inval_valid      (delivery_inval_valid),
    .inval_all        (delivery_inval_all),
    .inval_page       (delivery_inval_page)
  );

  // ---------------------------------------------------------------------------
  // South edge registers
  // ---------------------------------------------------------------------------

  // Returned credits are registered at their pins and counted one cycle
  // late, which only holds the credit flag low for longer. The delivery's
  // invalidation and fill disable take one more stage on their way from the
  // north strip, and the delivery registers them once more at its pins.
  // Writes are held off for two more cycles after an invalidation to match,
  // so the delivery drops every waiting line of the page before it could be
  // written, and no bank is open for a line that the delivery has dropped.
  logic delivery_inval_seen;

  always_ff @(posedge clk) begin
    if (!south_rst_n) begin
      credit_returned       <= '0;
      delivery_inval_valid  <= 1'b0;
      delivery_inval_seen   <= 1'b0;
      delivery_fill_disable <= 1'b0;
    end else begin
      credit_returned       <= uop_credit;
      delivery_inval_valid  <= part_inval_valid;
      delivery_inval_seen   <= delivery_inval_valid;
      delivery_fill_disable <= fill_disable;
    end
  end

  always_ff @(posedge clk) begin
    delivery_inval_all  <= part_inval_all;
    delivery_inval_page <= part_inval_page;
  end

  assign write_block_next = inval_block_next | delivery_inval_valid | delivery_inval_seen;

  // ---------------------------------------------------------------------------
  // Reset gates
  // ---------------------------------------------------------------------------

  // The partitions see the reset two edges after rst_n falls and run on
  // until then, so the handshake and valid pins are gated by the
  // synchronizers, whose outputs fall with rst_n.
  assign lookup_ready      = sequencer_ready & {THREADS{core_rst_n}};
  assign lookup_resp_valid = resp_valid & {THREADS{core_rst_n}};
  assign inval_ready       = inval_port_ready & core_rst_n;
  assign fill_ready        = delivery_fill_ready & fill_core_rst_n;
  assign uop_valid         = delivery_uop_valid & {THREADS{south_core_rst_n}};
  assign uop_count         = delivery_uop_count & {THREADS*COUNT_W{south_core_rst_n}};

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chains (clk and reg_clk) are stitched in the layout
  assign scan_out[TOP_CHAINS_LSB +: CHAINS-TOP_CHAINS_LSB] = '0;

endmodule
