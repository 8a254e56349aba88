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
  // Shift timing
  // ====================================================================

  // Inputs change just after the rising edge and scan_out is sampled
  // just before the next one, as scan_protocol.sv asks. The fault case
  // moves them with +shift_period and +drive_delay (ns).
  realtime shift_period = 10.0;
  realtime drive_delay  = 0.1;
  realtime strobe_lead  = 0.2;

  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("shift_period=%f", shift_period));
    void'($value$plusargs("drive_delay=%f", drive_delay));
    forever begin
      #(shift_period / 2) clk = 1'b1;
      #(shift_period / 2) clk = 1'b0;
    end
  end

  // ====================================================================
  // Design under test
  // ====================================================================

  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire  [ENABLES-1:0] sram_enable;
  logic               strobe  = 1'b0;

  `include "scan_dut.vh"

  scan_protocol #(
    .CHAINS (CHAINS)
  ) protocol (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .strobe  (strobe)
  );

  // ====================================================================
  // SRAM enables
  // ====================================================================

  // Any enable seen high while scan_en is high is a macro access during
  // shift. The capture cycle at the end may access the macros.
  int cycle         = 0;
  int enable_faults = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(sram_enable) begin
    for (int e = 0; e < ENABLES; e++) begin
      if (sram_enable[e] && scan_en) begin
        if (enable_faults < SHOWN)
          $display("FAIL scan: %s high in shift cycle %0d", ENABLE_NAME[e], cycle);
        enable_faults++;
      end
    end
  end

  // ====================================================================
  // Shift
  // ====================================================================

  // One PRBS-31 source for each chain. Bit t goes in after rising edge
  // t and comes out after rising edge t + LENGTH, inverted when the
  // chain has an odd number of inversions.
  logic [30:0] lfsr [CHAINS];
  logic        sent [CHAINS][CYCLES];
  int          compared   [CHAINS];
  int          mismatches [CHAINS];
  int          total_mismatches;
  int          total_flops;
  int          protocol_gaps;
  logic        expected;
  string       polarity;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c]       = (31'h5A5A_1234 ^ (31'(c) * 31'h0123_4567)) | 31'h1;
      compared[c]   = 0;
      mismatches[c] = 0;
    end

    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk);
      fork
        begin
          #(drive_delay);
          for (int c = 0; c < CHAINS; c++) begin
            lfsr[c]    = {lfsr[c][29:0], lfsr[c][30] ^ lfsr[c][27]};
            sent[c][t] = lfsr[c][0];
            scan_in[c] = lfsr[c][0];
          end
        end
        begin
          #(shift_period - strobe_lead);
          strobe = ~strobe;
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
        end
      join
    end

    // ==================================================================
    // Capture
    // ==================================================================

    // One capture edge with scan_en low, entered and left under the
    // same rule as the shift, so that the checker sees scan_en change.
    // The captured data is not compared.
    @(posedge clk);
    #(drive_delay) scan_en = 1'b0;
    @(posedge clk);
    #(drive_delay) scan_en = 1'b1;
    @(posedge clk);
    @(negedge clk);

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

    // A rule that saw fewer events than the bench made is not checked
    protocol_gaps = 0;
    if (protocol.input_changes == 0 || protocol.enable_changes != 2 ||
        protocol.strobes != CYCLES || protocol.launch_edges == 0) begin
      $display("FAIL scan_protocol: checked %0d scan_in changes, %0d scan_en changes, %0d strobes, %0d launch edges",
               protocol.input_changes, protocol.enable_changes, protocol.strobes, protocol.launch_edges);
      protocol_gaps = 1;
    end

    if (total_mismatches == 0 && enable_faults == 0 && protocol.violations == 0 && protocol_gaps == 0)
      $display("PASS scan: %0d chains, %0d flops, %0d bits each, SRAM enables low, port timing held on %0d scan_in changes, %0d scan_en changes and %0d strobes",
               CHAINS, total_flops, PATTERN, protocol.input_changes, protocol.enable_changes, protocol.strobes);
    else
      $display("FAIL scan: %0d chains, %0d flops, %0d mismatches, %0d SRAM enable events, %0d port timing violations",
               CHAINS, total_flops, total_mismatches, enable_faults, protocol.violations);
    $finish;
  end

endmodule
