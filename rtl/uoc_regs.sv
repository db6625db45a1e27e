// =============================================================================
// uoc_regs.sv : identifier, control, scratch and response counters
// =============================================================================

module uoc_regs
  import uoc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Access from the register port
  input  logic               access,
  input  logic               access_next,
  input  logic               access_write,
  input  logic [5:0]         access_addr,
  input  logic [31:0]        access_data,
  output logic [31:0]        read_data,

  // Responses to count
  input  logic [THREADS-1:0] resp_valid,
  input  logic [THREADS-1:0] resp_hit,

  // Control
  output logic               fill_disable,
  output logic               flush,
  output logic               flush_next
);

  // Register map
  localparam logic [5:0]  ADDR_ID      = 6'h00;
  localparam logic [5:0]  ADDR_CTRL    = 6'h01;
  localparam logic [5:0]  ADDR_FLUSH   = 6'h02;
  localparam logic [5:0]  ADDR_SCRATCH = 6'h03;
  localparam logic [5:0]  ADDR_HITS0   = 6'h04;
  localparam logic [5:0]  ADDR_HITS1   = 6'h05;
  localparam logic [5:0]  ADDR_MISSES0 = 6'h06;
  localparam logic [5:0]  ADDR_MISSES1 = 6'h07;
  localparam logic [31:0] ID_VALUE     = 32'h55C0_0A00;

  // ---------------------------------------------------------------------------
  // Control and flush
  // ---------------------------------------------------------------------------

  logic flush_write;

  assign flush_write = access_write & (access_addr == ADDR_FLUSH) & access_data[0];
  assign flush       = access & flush_write;
  assign flush_next  = access_next & flush_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_disable <= 1'b0;
    end else if (access & access_write & (access_addr == ADDR_CTRL)) begin
      fill_disable <= access_data[0];
    end
  end

  // Scratch word for software's test of the register path
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access & access_write & (access_addr == ADDR_SCRATCH)) begin
      scratch <= access_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Response counters
  // ---------------------------------------------------------------------------

  // Each counter is split in halves, the upper one stepping when the lower
  // wraps, to keep the carry within the cycle.
  logic [THREADS-1:0][31:0] hits;
  logic [THREADS-1:0][31:0] misses;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits   <= '0;
      misses <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (resp_valid[t] & resp_hit[t]) begin
          hits[t][15:0]  <= hits[t][15:0] + 16'd1;
          hits[t][31:16] <= hits[t][31:16] + 16'(&hits[t][15:0]);
        end
        if (resp_valid[t] & ~resp_hit[t]) begin
          misses[t][15:0]  <= misses[t][15:0] + 16'd1;
          misses[t][31:16] <= misses[t][31:16] + 16'(&misses[t][15:0]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  always_comb begin
    case (access_addr)
      ADDR_ID      : read_data = ID_VALUE;
      ADDR_CTRL    : read_data = {31'd0, fill_disable};
      ADDR_SCRATCH : read_data = scratch;
      ADDR_HITS0   : read_data = hits[0];
      ADDR_HITS1   : read_data = hits[1];
      ADDR_MISSES0 : read_data = misses[0];
      ADDR_MISSES1 : read_data = misses[1];
      default      : read_data = '0;
    endcase
  end

endmodule
