// ----------------------------------------------------------------------
// scan_protocol.sv  multicycle timing rule at the scan ports
// ----------------------------------------------------------------------

// The constraints time scan_en, scan_in and scan_out over CYCLES periods
// of clk_core with the hold check on the launch edge, so the stimulus
// must keep to that model. Every change of strobe is one sample of
// scan_out.
module scan_protocol #(
  parameter int  CHAINS     = 1,

  // clk_core period and port budgets of the constraints, in ps
  parameter real PERIOD     = 943.3,
  parameter int  CYCLES     = 10,
  parameter real INPUT_MIN  = 0.0,
  parameter real INPUT_MAX  = 300.0,
  parameter real OUTPUT_MIN = 0.0,
  parameter real OUTPUT_MAX = 300.0
) (
  input logic              clk,
  input logic              scan_en,
  input logic [CHAINS-1:0] scan_in,
  input logic              strobe
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int  SHOWN     = 4;
  localparam real SPAN      = CYCLES * PERIOD;
  localparam real SAMPLE_AT = SPAN - OUTPUT_MAX;

  typedef enum int {LAUNCH, NEXT_EDGE, EARLY_STROBE, LATE_STROBE, RULES} rule_t;

  realtime           last_edge;
  realtime           last_strobe;
  logic              clocked  = 1'b0;
  logic              launched = 1'b0;
  logic              sampled  = 1'b0;
  logic [CHAINS-1:0] last_scan_in;
  logic              last_scan_en;
  logic              last_strobe_level;

  int input_changes  = 0;
  int enable_changes = 0;
  int strobes        = 0;
  int launch_edges   = 0;
  int violations     = 0;
  int broken [RULES] = '{default: 0};

  function automatic void violation(rule_t rule, string message);
    if (broken[rule] < SHOWN)
      $display("FAIL scan_protocol: %s", message);
    broken[rule]++;
    violations++;
  endfunction

  // ====================================================================
  // Launch window
  // ====================================================================

  // With a minimum input delay of zero and the hold check on the launch
  // edge, a change in the same time step as the edge breaks the rule
  // whichever way the simulator orders the two.
  function automatic void launch(string name);
    realtime after;
    after = $realtime - last_edge;
    if (after <= 0.0 || after < INPUT_MIN || after > INPUT_MAX)
      violation(LAUNCH, $sformatf("%s changed %0.1f ps after the rising edge at %0.1f ps, outside %0.1f to %0.1f ps",
                                  name, after, last_edge, INPUT_MIN, INPUT_MAX));
    launched = 1'b1;
  endfunction

  // Levels set before the clock starts launch nothing, and the simulator
  // may report them as changes at time zero.
  always @(scan_in) begin
    if (clocked && scan_in != last_scan_in) begin
      input_changes += $countones(scan_in ^ last_scan_in);
      launch("scan_in");
    end
    last_scan_in = scan_in;
  end

  always @(scan_en) begin
    if (clocked && scan_en != last_scan_en) begin
      enable_changes++;
      launch(scan_en ? "scan_en rise" : "scan_en fall");
    end
    last_scan_en = scan_en;
  end

  // ====================================================================
  // Strobe window
  // ====================================================================

  always @(strobe) begin
    if (clocked && strobe != last_strobe_level) begin
      strobes++;
      if ($realtime - last_edge < SAMPLE_AT)
        violation(EARLY_STROBE, $sformatf("scan_out sampled %0.1f ps after the rising edge at %0.1f ps, before %0.1f ps",
                                          $realtime - last_edge, last_edge, SAMPLE_AT));
      last_strobe = $realtime;
      sampled     = 1'b1;
    end
    last_strobe_level = strobe;
  end

  // ====================================================================
  // Next rising edge
  // ====================================================================

  always @(posedge clk) begin
    if (launched) begin
      launch_edges++;
      if ($realtime - last_edge < SPAN)
        violation(NEXT_EDGE, $sformatf("rising edge at %0.1f ps follows its launch edge by %0.1f ps, under %0d periods (%0.1f ps)",
                                       $realtime, $realtime - last_edge, CYCLES, SPAN));
    end

    if (sampled && last_strobe >= $realtime - OUTPUT_MIN)
      violation(LATE_STROBE, $sformatf("scan_out sampled at %0.1f ps, not before the rising edge at %0.1f ps",
                                       last_strobe, $realtime));

    if (!clocked) begin
      last_scan_in      = scan_in;
      last_scan_en      = scan_en;
      last_strobe_level = strobe;
    end
    clocked   = 1'b1;
    launched  = 1'b0;
    sampled   = 1'b0;
    last_edge = $realtime;
  end

endmodule
