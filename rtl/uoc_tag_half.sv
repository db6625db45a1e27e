// =============================================================================
// uoc_tag_half.sv : even or odd sets of the tag file
// =============================================================================

module uoc_tag_half
  import uoc_pkg::*;
(
  input  logic                                                                    clk,
  input  logic                                                                    rst_n,
  input  logic                                                                    scan_en,

  // Tag write, registered in the bank
  input  logic                                                                    write_enable,
  input  logic [SET_W-2:0]                                                        write_row,
  input  logic [WAY_W-1:0]                                                        write_way,
  input  logic                                                                    write_valid,
  input  logic [TAG_W-1:0]                                                        write_tag,

  // Invalidation, registered in the bank, one copy per eight rows
  input  logic [SETS/16-1:0]                                                      inval_valid,
  input  logic [SETS/16-1:0]                                                      inval_all,
  input  logic [SETS/16-1:0][PAGE_W-1:0]                                          inval_page,

  // Read ports, one per thread
  input  logic [THREADS-1:0]                                                      read_valid,
  input  logic [THREADS-1:0][SETS/2-1:0]                                          read_rows,
  input  logic [THREADS-1:0][PAGE_W+OFFSET_W+MODE_W:0]                            read_key,
  output logic [THREADS-1:0][WAYS_PER_BANK-1:0]                                   read_live,
  output logic [THREADS-1:0][WAYS_PER_BANK-1:0][(PAGE_W+OFFSET_W+MODE_W+11)/12:0] read_mismatch,
  output logic [THREADS-1:0][WAYS_PER_BANK-1:0][END_W+COUNT_W:0]                  read_fields
);

  localparam int ROWS  = SETS / 2;
  localparam int WIDTH = WAYS_PER_BANK * (TAG_W + 1);

  logic [ROWS-1:0]               row_write;
  logic [WAYS_PER_BANK-1:0]      way_write;
  logic [ROWS-1:0][WIDTH-1:0]    rows;

  // Write decode
  for (genvar k = 0; k < ROWS; k++) begin : g_row_write
    assign row_write[k] = write_enable & (write_row == (SET_W-1)'(k));
  end

  for (genvar w = 0; w < WAYS_PER_BANK; w++) begin : g_way_write
    assign way_write[w] = write_way == WAY_W'(w);
  end

  // Entries
  for (genvar k = 0; k < ROWS; k++) begin : g_row
    for (genvar w = 0; w < WAYS_PER_BANK; w++) begin : g_way
      uoc_tag_entry u_entry (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_select (row_write[k] & way_write[w]),
        .write_valid  (write_valid),
        .write_tag    (write_tag),
        .inval_valid  (inval_valid[k/8]),
        .inval_all    (inval_all[k/8]),
        .inval_page   (inval_page[k/8]),
        .entry        (rows[k][w*(TAG_W+1) +: TAG_W+1])
      );
    end
  end

  // Read ports
  for (genvar t = 0; t < THREADS; t++) begin : g_read
    uoc_tag_read u_read (
      .clk          (clk),
      .rst_n        (rst_n),
      .rows         (rows),
      .lookup_valid (read_valid[t]),
      .row_select   (read_rows[t]),
      .key          (read_key[t]),
      .live         (read_live[t]),
      .mismatch     (read_mismatch[t]),
      .fields       (read_fields[t])
    );
  end

endmodule
