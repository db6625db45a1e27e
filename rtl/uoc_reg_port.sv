// =============================================================================
// uoc_reg_port.sv : four-phase register port between reg_clk and clk
// =============================================================================

module uoc_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Register port pins on reg_clk
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Access on clk, one cycle per request
  output logic        access,
  output logic        access_next,
  output logic        access_write,
  output logic [5:0]  access_addr,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  // ---------------------------------------------------------------------------
  // reg_clk side
  // ---------------------------------------------------------------------------

  // The request is registered before it crosses, so a master holding reg_req
  // through reg_rst_n is not seen by the clk side. Address and data are
  // captured as the registered request rises and stay stable until the
  // handshake ends. Writes use bit 0 alone, so only that bit is kept.
  logic        request;
  logic        request_sync;
  logic        done;
  logic        done_sync;
  logic        done_seen;
  logic [31:0] held_data;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request      <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_data  <= '0;
      done_seen    <= 1'b0;
      reg_rdata    <= '0;
      reg_ack      <= 1'b0;
    end else begin
      request <= reg_req;
      if (reg_req & ~request) begin
        access_write <= reg_write;
        access_addr  <= reg_addr;
        access_data  <= reg_wdata;
      end
      done_seen <= done_sync;
      if (done_sync & ~done_seen) begin
        reg_rdata <= held_data;
      end
      reg_ack <= done_seen;
    end
  end

  uoc_sync u_done_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (done),
    .sync_out (done_sync)
  );

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------

  uoc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Held read data only changes in the access cycle, well before the
  // acknowledge that qualifies it reaches reg_clk.
  assign access_next = request_sync & ~done & ~access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      done   <= 1'b0;
    end else begin
      access <= access_next;
      done   <= request_sync & (done | access);
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      held_data <= read_data;
    end
  end

endmodule
