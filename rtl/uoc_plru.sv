// =============================================================================
// uoc_plru.sv : pseudo-LRU trees per set and write victim
// =============================================================================

module uoc_plru
  import uoc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Lines read in the previous cycle, thread 0 first line first
  input  logic [2*THREADS-1:0]        read_valid,
  input  logic [2*THREADS*SET_W-1:0]  read_set,
  input  logic [2*THREADS*BANK_W-1:0] read_bank,
  input  logic [2*THREADS*WAY_W-1:0]  read_way,

  // Line written in the previous cycle
  input  logic                        written_valid,
  input  logic [BANKS-1:0]            written_bank,
  input  logic [SET_W-1:0]            written_set,
  input  logic [WAY_W-1:0]            written_way,

  // Set of the line waiting in the line builder
  input  logic [SET_W-1:0]            wr_set,

  // Victim of the waiting line, its bank one cycle ahead of the rest
  output logic [BANKS-1:0]            victim_bank_next,
  output logic [WAY_W-1:0]            victim_way,
  output logic [SET_W-1:0]            victim_set
);

  // Bank tree bits: the root picks banks 0 and 1 against 2 and 3
  localparam int ROOT       = 0;
  localparam int LOWER_PAIR = 1;
  localparam int UPPER_PAIR = 2;
  localparam int RECORDS    = 2 * THREADS + 1;

  // ---------------------------------------------------------------------------
  // Access records in update order
  // ---------------------------------------------------------------------------

  logic [RECORDS-1:0]             record_valid;
  logic [RECORDS-1:0][SET_W-1:0]  record_set;
  logic [RECORDS-1:0][BANK_W-1:0] record_bank;
  logic [RECORDS-1:0][WAY_W-1:0]  record_way;

  // Thread 0 first and second line, thread 1, then the fill
  for (genvar r = 0; r < 2 * THREADS; r++) begin : g_read
    assign record_valid[r] = read_valid[r];
    assign record_set[r]   = read_set[SET_W*r +: SET_W];
    assign record_bank[r]  = read_bank[BANK_W*r +: BANK_W];
    assign record_way[r]   = read_way[WAY_W*r +: WAY_W];
  end

  assign record_valid[RECORDS-1] = written_valid;
  assign record_set[RECORDS-1]   = written_set;
  assign record_bank[RECORDS-1]  = {written_bank[3] | written_bank[2], written_bank[3] | written_bank[1]};
  assign record_way[RECORDS-1]   = written_way;

  // ---------------------------------------------------------------------------
  // Record decode
  // ---------------------------------------------------------------------------

  // Each record is decoded once into a one-hot set and, for each tree bit of
  // a set, whether it writes that bit and with what value. A tree bit then
  // takes the value of the last record that writes it, and only the one-hot
  // set and these few enables run out to the tree flops.
  logic [RECORDS-1:0][SETS-1:0]  record_hot;
  logic [RECORDS-1:0][2:0]       bank_writes;
  logic [RECORDS-1:0][2:0]       bank_value;
  logic [RECORDS-1:0][BANKS-1:0] first_writes;
  logic [RECORDS-1:0]            first_value;
  logic [RECORDS-1:0][BANKS-1:0] second_writes;
  logic [RECORDS-1:0]            second_value;

  for (genvar r = 0; r < RECORDS; r++) begin : g_decode
    logic [BANKS-1:0] bank_hot;

    assign record_hot[r] = {SETS{record_valid[r]}} & (SETS'(1) << record_set[r]);
    assign bank_hot      = BANKS'(1) << record_bank[r];

    assign bank_writes[r][ROOT]       = 1'b1;
    assign bank_writes[r][LOWER_PAIR] = ~record_bank[r][1];
    assign bank_writes[r][UPPER_PAIR] = record_bank[r][1];
    assign bank_value[r][ROOT]        = ~record_bank[r][1];
    assign bank_value[r][LOWER_PAIR]  = ~record_bank[r][0];
    assign bank_value[r][UPPER_PAIR]  = ~record_bank[r][0];

    assign first_writes[r]  = bank_hot;
    assign first_value[r]   = record_way[r] == WAY_W'(0);
    assign second_writes[r] = bank_hot & {BANKS{record_way[r] != WAY_W'(0)}};
    assign second_value[r]  = record_way[r] == WAY_W'(1);
  end

  // ---------------------------------------------------------------------------
  // Bank trees
  // ---------------------------------------------------------------------------

  // An access points the bits on its path away from its bank. Set s starts
  // pointing at bank s mod 4, which spreads the first fills of a page.
  logic [SETS-1:0][2:0] bank_tree;
  logic [SETS-1:0][2:0] bank_tree_next;

  always_comb begin
    bank_tree_next = bank_tree;
    for (int r = 0; r < RECORDS; r++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int k = 0; k < 3; k++) begin
          if (record_hot[r][s] && bank_writes[r][k]) begin
            bank_tree_next[s][k] = bank_value[r][k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        bank_tree[s][ROOT]       <= s[1];
        bank_tree[s][LOWER_PAIR] <= s[0];
        bank_tree[s][UPPER_PAIR] <= s[0];
      end
    end else begin
      bank_tree <= bank_tree_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Victim
  // ---------------------------------------------------------------------------

  // The waiting line's set is registered here, one-hot as well, since it
  // arrives late from the delivery partition. The victim is read from the
  // registered set, so the write grant waits one cycle for it.
  logic [SET_W-1:0]  wr_set_q;
  logic [SETS-1:0]   wr_set_hot;
  logic [2:0]        victim_tree;
  logic [BANK_W-1:0] victim_number;
  logic [WAY_W-1:0]  victim_way_next;

  always_ff @(posedge clk) begin
    wr_set_q   <= wr_set;
    wr_set_hot <= SETS'(1) << wr_set;
  end

  always_comb begin
    victim_tree = '0;
    for (int s = 0; s < SETS; s++) begin
      victim_tree = victim_tree | (bank_tree[s] & {3{wr_set_hot[s]}});
    end
  end

  assign victim_number = victim_tree[ROOT] ? {1'b1, victim_tree[UPPER_PAIR]} : {1'b0, victim_tree[LOWER_PAIR]};

  // ---------------------------------------------------------------------------
  // Way trees
  // ---------------------------------------------------------------------------

  if (WAYS_PER_BANK == 3) begin : g_three_ways

    // Bit first picks way 0 against ways 1 and 2, bit second way 1 against 2
    logic [SETS-1:0][BANKS-1:0] first;
    logic [SETS-1:0][BANKS-1:0] second;
    logic [SETS-1:0][BANKS-1:0] first_next;
    logic [SETS-1:0][BANKS-1:0] second_next;
    logic [BANKS-1:0]           first_row;
    logic [BANKS-1:0]           second_row;

    always_comb begin
      first_next  = first;
      second_next = second;
      for (int r = 0; r < RECORDS; r++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int b = 0; b < BANKS; b++) begin
            if (record_hot[r][s] && first_writes[r][b]) begin
              first_next[s][b] = first_value[r];
            end
            if (record_hot[r][s] && second_writes[r][b]) begin
              second_next[s][b] = second_value[r];
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first  <= '0;
        second <= '0;
      end else begin
        first  <= first_next;
        second <= second_next;
      end
    end

    always_comb begin
      first_row  = '0;
      second_row = '0;
      for (int s = 0; s < SETS; s++) begin
        first_row  = first_row | (first[s] & {BANKS{wr_set_hot[s]}});
        second_row = second_row | (second[s] & {BANKS{wr_set_hot[s]}});
      end
    end

    assign victim_way_next = ~first_row[victim_number] ? WAY_W'(0) : second_row[victim_number] ? WAY_W'(2) : WAY_W'(1);

  end else if (WAYS_PER_BANK == 2) begin : g_two_ways

    logic [SETS-1:0][BANKS-1:0] pick;
    logic [SETS-1:0][BANKS-1:0] pick_next;
    logic [BANKS-1:0]           pick_row;

    always_comb begin
      pick_next = pick;
      for (int r = 0; r < RECORDS; r++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int b = 0; b < BANKS; b++) begin
            if (record_hot[r][s] && first_writes[r][b]) begin
              pick_next[s][b] = first_value[r];
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick <= '0;
      end else begin
        pick <= pick_next;
      end
    end

    always_comb begin
      pick_row = '0;
      for (int s = 0; s < SETS; s++) begin
        pick_row = pick_row | (pick[s] & {BANKS{wr_set_hot[s]}});
      end
    end

    assign victim_way_next = pick_row[victim_number];

  end else begin : g_one_way

    assign victim_way_next = '0;

  end

  // ---------------------------------------------------------------------------
  // Victim register
  // ---------------------------------------------------------------------------

  // The victim is taken one cycle before the write can be granted. Its bank
  // is registered in the grant, together with the bank's other write
  // conditions.
  assign victim_bank_next = BANKS'(1) << victim_number;

  always_ff @(posedge clk) begin
    victim_way <= victim_way_next;
    victim_set <= wr_set_q;
  end

endmodule
