// =============================================================================
// uoc_line_select.sv : first and second line registers of one thread
// =============================================================================

module uoc_line_select
  import uoc_pkg::*;
(
  input  logic              clk,

  // Bank read data
  input  logic [LINE_W-1:0] rd_data0,
  input  logic [LINE_W-1:0] rd_data1,
  input  logic [LINE_W-1:0] rd_data2,
  input  logic [LINE_W-1:0] rd_data3,

  // Read descriptor banks
  input  logic [BANK_W-1:0] first_bank,
  input  logic [BANK_W-1:0] second_bank,

  // Line registers
  output logic [LINE_W-1:0] first_line,
  output logic [LINE_W-1:0] second_line
);

  localparam int BYTES = UOP_W / 8;

  // ---------------------------------------------------------------------------
  // Byte slices
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < BYTES; m++) begin : g_byte

    logic [BANKS-1:0][SLOTS-1:0][7:0] bank_byte;
    logic [SLOTS-1:0][7:0]            first_byte;
    logic [SLOTS-1:0][7:0]            second_byte;

    // Byte m of every slot
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign bank_byte[0][k] = rd_data0[UOP_W*k + 8*m +: 8];
      assign bank_byte[1][k] = rd_data1[UOP_W*k + 8*m +: 8];
      assign bank_byte[2][k] = rd_data2[UOP_W*k + 8*m +: 8];
      assign bank_byte[3][k] = rd_data3[UOP_W*k + 8*m +: 8];

      assign first_line[UOP_W*k + 8*m +: 8]  = first_byte[k];
      assign second_line[UOP_W*k + 8*m +: 8] = second_byte[k];
    end

    // Bank select
    always_ff @(posedge clk) begin
      first_byte  <= bank_byte[first_bank];
      second_byte <= bank_byte[second_bank];
    end

  end

endmodule
