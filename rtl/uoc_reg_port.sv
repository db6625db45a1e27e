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

  // Three levels cross: the registered request to clk, and back to reg_clk
  // the clk side's view of it (seen) and the answer (done). The clk side
  // keeps seeing the request through a core reset, so a request that it has
  // answered keeps its held data and is never answered with other data, and
  // the reg_clk side starts a request only once the clk side has seen the
  // previous one fall and lowered done. Each answer then belongs to the
  // request that it acknowledges.
  logic        request;
  logic        request_sync;
  logic        seen_sync;
  logic        done;
  logic        done_sync;
  logic        answered;
  logic        held_valid;
  logic [31:0] held_data;

  // ---------------------------------------------------------------------------
  // reg_clk side
  // ---------------------------------------------------------------------------

  // The request is registered before it crosses, so a master holding reg_req
  // through reg_rst_n is not seen by the clk side. It rises only while both
  // returning levels are 0, and its address and data are captured at that
  // edge. They stay stable until the clk side has seen the request fall,
  // since no new request rises before, so they need no reset. Writes use
  // bit 0 alone, so only that bit is kept.
  logic start;

  assign start = reg_req & ~request & ~seen_sync & ~done_sync;

  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_data  <= reg_wdata;
    end
  end

  // The answer is taken once per request, at the first edge at which done is
  // seen, and the acknowledge holds until the request ends.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request   <= 1'b0;
      answered  <= 1'b0;
      reg_rdata <= '0;
      reg_ack   <= 1'b0;
    end else begin
      request  <= reg_req & (request | start);
      answered <= reg_req & request & (answered | done_sync);
      if (reg_req & request & done_sync & ~answered) begin
        reg_rdata <= held_data;
      end
      reg_ack <= reg_req & request & (answered | done_sync);
    end
  end

  // The returning levels take no reset of the register port, so that a
  // request held through one starts again only once the clk side has let
  // the previous one go, whatever the ratio of the clocks.
  uoc_sync u_seen_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (request_sync),
    .sync_out (seen_sync)
  );

  uoc_sync u_done_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (done),
    .sync_out (done_sync)
  );

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------

  // The request's synchronizer and held_valid take no core reset, so that a
  // request held through a core reset is still known to have been answered.
  // The access itself and done restart with the core (interface, rule C16):
  // a request still up when the core leaves reset is performed again, and
  // held_data keeps the answer of its first access.
  uoc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign access_next = rst_n & request_sync & ~done & ~access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      done   <= 1'b0;
    end else begin
      access <= access_next;
      done   <= request_sync & (done | access);
    end
  end

  // Held read data changes only at the first access of a request, before
  // done rises, and stays until the request falls
  always_ff @(posedge clk) begin
    held_valid <= request_sync & (held_valid | access);
    if (access & ~held_valid) begin
      held_data <= read_data;
    end
  end

endmodule
