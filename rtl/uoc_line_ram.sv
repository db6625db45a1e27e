// =============================================================================
// uoc_line_ram.sv : line store of one bank, byte-sliced macros
// =============================================================================

module uoc_line_ram
  import uoc_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [LINE_ADDR_W-1:0] addr,
  input  logic [LINE_W-1:0]      wdata,
  output logic [LINE_W-1:0]      rdata
);

  // Macro m holds byte m of every slot, so each macro column lines up
  // with its byte slice in the delivery partition.
  if (WAYS_PER_BANK == 1) begin : g_wide

    logic [1:0][255:0] slice_wdata;
    logic [1:0][255:0] slice_rdata;

    for (genvar m = 0; m < 2; m++) begin : g_macro
      for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        assign slice_wdata[m][32*k +: 32] = wdata[64*k + 32*m +: 32];
        assign rdata[64*k + 32*m +: 32]   = slice_rdata[m][32*k +: 32];
      end

      fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (slice_wdata[m]),
        .rd_out  (slice_rdata[m])
      );
    end

  end else begin : g_byte

    logic [7:0][63:0] slice_wdata;
    logic [7:0][63:0] slice_rdata;

    for (genvar m = 0; m < 8; m++) begin : g_macro
      for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        assign slice_wdata[m][8*k +: 8] = wdata[64*k + 8*m +: 8];
        assign rdata[64*k + 8*m +: 8]   = slice_rdata[m][8*k +: 8];
      end

      if (WAYS_PER_BANK == 2) begin : g_128
        fakeram7_128x64 u_macro (
          .clk     (clk),
          .ce_in   (ce),
          .we_in   (we),
          .addr_in (addr),
          .wd_in   (slice_wdata[m]),
          .rd_out  (slice_rdata[m])
        );
      end else begin : g_256
        fakeram_256x64 u_macro (
          .clk     (clk),
          .ce_in   (ce),
          .we_in   (we),
          .addr_in (addr),
          .wd_in   (slice_wdata[m]),
          .rd_out  (slice_rdata[m])
        );
      end
    end

  end

endmodule
