// ----------------------------------------------------------------------
// xcheck_top.sv  unknown control outputs of reoc_top after reset
// ----------------------------------------------------------------------

module xcheck_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 8;

  // ====================================================================
  // Clocks
  // ====================================================================

  logic clk_core = 1'b0;
  logic pclk     = 1'b0;

  always #0.4717 clk_core = ~clk_core;

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // ====================================================================
  // Design under test
  // ====================================================================

  // Data inputs stay unknown whenever their valid is low, so that no
  // control output can depend on them.
  logic            rst_core_n   = 1'b1;
  logic            presetn      = 1'b1;
  logic [7:0]      req_valid    = '0;
  logic [7:0]      req_slot     = '0;
  logic [79:0]     req_sfn      = 'x;
  logic [55:0]     req_slot_num = 'x;
  logic [31:0]     req_symbol   = 'x;
  logic [39:0]     req_word     = 'x;
  logic [15:0]     req_rm_sel   = 'x;
  logic [31:0]     req_start    = 'x;
  logic [31:0]     req_length   = 'x;
  logic            desc_valid   = 1'b0;
  logic            desc_first   = 1'bx;
  logic [63:0]     desc_data    = 'x;
  wire             desc_ready;
  wire  [7:0]      mask_valid;
  wire  [1023:0]   mask_word;
  wire  [63:0]     mask_count;
  logic            apb_psel     = 1'b0;
  logic            apb_penable  = 1'b0;
  logic            apb_pwrite   = 1'bx;
  logic [11:0]     apb_paddr    = 'x;
  logic [31:0]     apb_pwdata   = 'x;
  wire  [31:0]     apb_prdata;
  wire             apb_pready;
  wire             apb_pslverr;
  logic            scan_en      = 1'b0;
  logic [33:0]     scan_in      = 'x;
  wire  [33:0]     scan_out;

  reoc_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .req_valid    (req_valid),
    .req_slot     (req_slot),
    .req_sfn      (req_sfn),
    .req_slot_num (req_slot_num),
    .req_symbol   (req_symbol),
    .req_word     (req_word),
    .req_rm_sel   (req_rm_sel),
    .req_start    (req_start),
    .req_length   (req_length),
    .desc_valid   (desc_valid),
    .desc_first   (desc_first),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .mask_valid   (mask_valid),
    .mask_word    (mask_word),
    .mask_count   (mask_count),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Partition ports, from paths that differ between RTL and netlist
  wire [7:0]  part_desc_ready;
  wire [7:0]  part_mask_valid;
  wire [23:0] part_stat_event;
  wire [7:0]  part_compile_valid;
  wire [7:0]  part_symbol_valid;

  `include "xcheck_probes.vh"

  // ====================================================================
  // Checker
  // ====================================================================

  logic checking       = 1'b0;
  int   samples        = 0;
  int   unknowns       = 0;
  int   mask_responses = 0;
  int   apb_ready      = 0;
  int   part_events    = 0;

  task automatic check(input string name, input logic [23:0] value);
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
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      for (int c = 0; c < 8; c++) begin
        check($sformatf("carrier %0d desc_ready", c), part_desc_ready[c]);
        check($sformatf("carrier %0d mask_valid", c), part_mask_valid[c]);
        check($sformatf("carrier %0d stat_event", c), part_stat_event[3*c +: 3]);
        check($sformatf("carrier %0d stat_compile_valid", c), part_compile_valid[c]);
        check($sformatf("carrier %0d stat_symbol_valid", c), part_symbol_valid[c]);
      end
      mask_responses  += mask_valid === 8'hff;
      apb_ready       += apb_pready === 1'b1;
      part_events     += part_stat_event !== 24'd0;
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  initial begin
    #20000;
    $display("FAIL xcheck reoc_top: time-out");
    $finish;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #0.1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 'x;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 32; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    #0.1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  task automatic requests(input int count, input logic [3:0] symbol);
    for (int r = 0; r < count; r++) begin
      req_valid  = 8'hff;
      req_symbol = {8{symbol}};
      req_word   = {8{5'(r)}};
      req_rm_sel = '0;
      core_cycles(1);
    end
    req_valid  = '0;
    req_symbol = 'x;
    req_word   = 'x;
    req_rm_sel = 'x;
  endtask

  initial begin
    // Both resets fall just after time zero, so that the asynchronous
    // reset synchronizers see an edge
    #0.05;
    rst_core_n = 1'b0;
    presetn    = 1'b0;
    core_cycles(8);
    checking = 1'b1;
    core_cycles(32);
    presetn    = 1'b1;
    rst_core_n = 1'b1;
    core_cycles(12);

    // Register reads and writes, a core register and an unaligned address
    apb_access(1'b0, 12'h000, 'x);
    apb_access(1'b1, 12'h004, 32'h0000_1234);
    apb_access(1'b0, 12'h008, 'x);
    apb_access(1'b0, 12'h100, 'x);
    apb_access(1'b0, 12'h102, 'x);

    // Requests before the first strobe, and out of range
    requests(4, 4'd0);
    requests(2, 4'd14);

    // Strobe, then requests of the slot that opens
    req_slot     = 8'hff;
    req_sfn      = '0;
    req_slot_num = '0;
    core_cycles(1);
    req_slot     = '0;
    req_sfn      = 'x;
    req_slot_num = 'x;
    requests(4, 4'd3);

    // COMMIT for carrier 0, refused because every shadow is torn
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

    $display("xcheck: %0d samples, %0d unknown, %0d cycles of mask_valid on every carrier, %0d of apb_pready, %0d of partition events",
             samples, unknowns, mask_responses, apb_ready, part_events);
    if (unknowns != 0)
      $display("FAIL xcheck reoc_top: %0d unknown control outputs", unknowns);
    else if (mask_responses == 0 || apb_ready == 0 || part_events == 0)
      $display("FAIL xcheck reoc_top: the stimulus did not reach the outputs");
    else
      $display("PASS xcheck reoc_top: no unknown control output in %0d cycles", samples);
    $finish;
  end

endmodule
