// =============================================================================
// scan_shift_tb.sv : shifts a random pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_setup_pkg::*;

  // Each chain is compared over at least one full length of known data
  localparam int SHIFTS = 2 * MAX_LENGTH + 16;

  logic              clock    = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [SHIFTS];
  logic [31:0]       state    = SEED;
  int                compared [CHAINS];
  int                errors   [CHAINS];
  int                first    [CHAINS];
  int                failed   = 0;

  scan_dut u_dut (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clock = ~clock;

  initial begin
    // Pattern
    for (int shift = 0; shift < SHIFTS; shift++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      stimulus[shift] = state[CHAINS-1:0];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      errors[chain]   = 0;
      first[chain]    = 0;
    end

    // Shift and compare
    // Every flop inverts (QN only), so a chain of odd length returns the
    // complement of what went in.
    scan_in = stimulus[0];
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain]) begin
          logic expected;
          expected = stimulus[shift - LENGTH[chain]][chain] ^ LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first[chain] = shift;
            end
            errors[chain]++;
          end
        end
      end
      if (shift < SHIFTS) begin
        scan_in = stimulus[shift];
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] > MAX_LENGTH) begin
        $display("chain %2d: length %5d, %5d bits compared, pass", chain, LENGTH[chain], compared[chain]);
      end else begin
        $display("chain %2d: length %5d, %5d bits compared, %5d wrong from shift %0d, FAIL",
                 chain, LENGTH[chain], compared[chain], errors[chain], first[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
