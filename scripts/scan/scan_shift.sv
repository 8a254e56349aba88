// ----------------------------------------------------------------------
// scan_shift.sv  scan shift through every chain of a netlist
// ----------------------------------------------------------------------

module scan_shift;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths and polarity traced from the netlist
  `include "scan_chains.vh"

  localparam int PATTERN = 2048;
  localparam int CYCLES  = LONGEST + PATTERN;
  localparam int SHOWN   = 4;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic               clk     = 1'b0;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire  [ENABLES-1:0] sram_enable;

  `include "scan_dut.vh"

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // ====================================================================
  // SRAM enables
  // ====================================================================

  // scan_en is high from time zero, so any enable seen high at all is a
  // macro access during shift.
  int cycle         = 0;
  int enable_faults = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(sram_enable) begin
    for (int e = 0; e < ENABLES; e++) begin
      if (sram_enable[e]) begin
        if (enable_faults < SHOWN)
          $display("FAIL scan: %s high in shift cycle %0d", ENABLE_NAME[e], cycle);
        enable_faults++;
      end
    end
  end

  // ====================================================================
  // Shift
  // ====================================================================

  // One PRBS-31 source for each chain. Bit t goes in before rising edge
  // t and comes out before rising edge t + LENGTH, inverted when the
  // chain has an odd number of inversions.
  logic [30:0] lfsr [CHAINS];
  logic        sent [CHAINS][CYCLES];
  int          compared   [CHAINS];
  int          mismatches [CHAINS];
  int          total_mismatches;
  int          total_flops;
  logic        expected;
  string       polarity;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c]       = (31'h5A5A_1234 ^ (31'(c) * 31'h0123_4567)) | 31'h1;
      compared[c]   = 0;
      mismatches[c] = 0;
    end

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);

      // Compare
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c] && t < LENGTH[c] + PATTERN) begin
          expected = sent[c][t - LENGTH[c]] ^ INVERT[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < SHOWN)
              $display("FAIL scan: chain %0d bit %0d out %b, expected %b",
                       c, t - LENGTH[c], scan_out[c], expected);
            mismatches[c]++;
          end
        end
      end

      // Next bit
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c]    = {lfsr[c][29:0], lfsr[c][30] ^ lfsr[c][27]};
        sent[c][t] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end

    // ==================================================================
    // Result
    // ==================================================================

    total_mismatches = 0;
    total_flops      = 0;
    for (int c = 0; c < CHAINS; c++) begin
      polarity = INVERT[c] ? "inverting" : "not inverting";
      $display("scan: chain %0d, %0d flops, %s, %0d bits compared, %0d mismatches",
               c, LENGTH[c], polarity, compared[c], mismatches[c]);
      total_mismatches += mismatches[c];
      total_flops      += LENGTH[c];
      if (compared[c] != PATTERN)
        total_mismatches++;
    end

    if (total_mismatches == 0 && enable_faults == 0)
      $display("PASS scan: %0d chains, %0d flops, %0d bits each, SRAM enables low",
               CHAINS, total_flops, PATTERN);
    else
      $display("FAIL scan: %0d chains, %0d flops, %0d mismatches, %0d SRAM enable events",
               CHAINS, total_flops, total_mismatches, enable_faults);
    $finish;
  end

endmodule
