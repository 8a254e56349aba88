// ----------------------------------------------------------------------
// xcheck_part.sv  unknown control outputs of reoc_part after reset
// ----------------------------------------------------------------------

module xcheck_part;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 8;

  logic clk_core = 1'b0;

  always #0.4717 clk_core = ~clk_core;

  // ====================================================================
  // Design under test
  // ====================================================================

  // Data inputs stay unknown whenever their valid is low, so that no
  // control output can depend on them.
  logic          rst_core_n   = 1'b0;
  logic          req_valid    = 1'b0;
  logic          req_slot     = 1'b0;
  logic [9:0]    req_sfn      = 'x;
  logic [6:0]    req_slot_num = 'x;
  logic [3:0]    req_symbol   = 'x;
  logic [4:0]    req_word     = 'x;
  logic [1:0]    req_rm_sel   = 'x;
  logic [3:0]    req_start    = 'x;
  logic [3:0]    req_length   = 'x;
  logic          desc_valid   = 1'b0;
  logic          desc_first   = 1'bx;
  logic [63:0]   desc_data    = 'x;
  wire           desc_ready;
  wire           mask_valid;
  wire  [127:0]  mask_word;
  wire  [7:0]    mask_count;
  wire  [2:0]    stat_event;
  wire  [6:0]    stat_flags;
  wire           stat_compile_valid;
  wire  [9:0]    stat_compile_cycles;
  wire           stat_symbol_valid;
  wire  [3:0]    stat_symbol_index;
  wire  [11:0]   stat_symbol_count;
  logic          scan_en      = 1'b0;
  logic [3:0]    scan_in      = 'x;
  wire  [3:0]    scan_out;

  reoc_part dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .req_valid           (req_valid),
    .req_slot            (req_slot),
    .req_sfn             (req_sfn),
    .req_slot_num        (req_slot_num),
    .req_symbol          (req_symbol),
    .req_word            (req_word),
    .req_rm_sel          (req_rm_sel),
    .req_start           (req_start),
    .req_length          (req_length),
    .desc_valid          (desc_valid),
    .desc_first          (desc_first),
    .desc_data           (desc_data),
    .desc_ready          (desc_ready),
    .mask_valid          (mask_valid),
    .mask_word           (mask_word),
    .mask_count          (mask_count),
    .stat_event          (stat_event),
    .stat_flags          (stat_flags),
    .stat_compile_valid  (stat_compile_valid),
    .stat_compile_cycles (stat_compile_cycles),
    .stat_symbol_valid   (stat_symbol_valid),
    .stat_symbol_index   (stat_symbol_index),
    .stat_symbol_count   (stat_symbol_count),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ====================================================================
  // Checker
  // ====================================================================

  logic checking       = 1'b0;
  int   samples        = 0;
  int   unknowns       = 0;
  int   mask_responses = 0;
  int   events         = 0;

  task automatic check(input string name, input logic [2:0] value);
    if (^value === 1'bx) begin
      if (unknowns < SHOWN)
        $display("FAIL xcheck: %s is %0b at %0.3f ns", name, value, $realtime);
      unknowns++;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      check("desc_ready", desc_ready);
      check("mask_valid", mask_valid);
      check("stat_event", stat_event);
      check("stat_compile_valid", stat_compile_valid);
      check("stat_symbol_valid", stat_symbol_valid);
      mask_responses += mask_valid === 1'b1;
      events         += stat_event !== 3'd0;
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  initial begin
    #20000;
    $display("FAIL xcheck reoc_part: time-out");
    $finish;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic requests(input int count, input logic [3:0] symbol);
    for (int r = 0; r < count; r++) begin
      req_valid  = 1'b1;
      req_symbol = symbol;
      req_word   = 5'(r);
      req_rm_sel = '0;
      core_cycles(1);
    end
    req_valid  = 1'b0;
    req_symbol = 'x;
    req_word   = 'x;
    req_rm_sel = 'x;
  endtask

  initial begin
    // Reset from time zero
    core_cycles(8);
    checking = 1'b1;
    core_cycles(24);
    rst_core_n = 1'b1;
    core_cycles(12);

    // Requests before the first strobe, and out of range
    requests(4, 4'd0);
    requests(2, 4'd14);

    // Strobe, then requests of the slot that opens
    req_slot     = 1'b1;
    req_sfn      = '0;
    req_slot_num = '0;
    core_cycles(1);
    req_slot     = 1'b0;
    req_sfn      = 'x;
    req_slot_num = 'x;
    requests(4, 4'd3);

    // COMMIT, refused because the shadow is torn
    wait (desc_ready === 1'b1);
    #0.1;
    desc_valid = 1'b1;
    desc_first = 1'b1;
    desc_data  = {4'd2, 41'd0, 3'd0, 16'd0};
    core_cycles(1);
    desc_valid = 1'b0;
    desc_first = 1'bx;
    desc_data  = 'x;

    core_cycles(40);

    // ==================================================================
    // Result
    // ==================================================================

    $display("xcheck: %0d samples, %0d unknown, %0d cycles of mask_valid, %0d of stat_event",
             samples, unknowns, mask_responses, events);
    if (unknowns != 0)
      $display("FAIL xcheck reoc_part: %0d unknown control outputs", unknowns);
    else if (mask_responses == 0 || events == 0)
      $display("FAIL xcheck reoc_part: the stimulus did not reach the outputs");
    else
      $display("PASS xcheck reoc_part: no unknown control output in %0d cycles", samples);
    $finish;
  end

endmodule
