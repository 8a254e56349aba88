// ----------------------------------------------------------------------
// reoc_top.v  eight carrier partitions and shared top logic
// ----------------------------------------------------------------------

module reoc_top (
    input  wire          clk_core,
    // reset synchronizer in clk_core, level synchronizer in pclk
    /* verilator lint_off SYNCASYNCNET */
    input  wire          rst_core_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire          pclk,
    input  wire          presetn,

    input  wire [7:0]    req_valid,
    input  wire [7:0]    req_slot,
    input  wire [79:0]   req_sfn,
    input  wire [55:0]   req_slot_num,
    input  wire [31:0]   req_symbol,
    input  wire [39:0]   req_word,
    input  wire [15:0]   req_rm_sel,
    input  wire [31:0]   req_start,
    input  wire [31:0]   req_length,

    input  wire          desc_valid,
    input  wire          desc_first,
    input  wire [63:0]   desc_data,
    output wire          desc_ready,

    output wire [7:0]    mask_valid,
    output wire [1023:0] mask_word,
    output wire [63:0]   mask_count,

    input  wire          apb_psel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          apb_penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          apb_pwrite,
    input  wire [11:0]   apb_paddr,
    input  wire [31:0]   apb_pwdata,
    output wire [31:0]   apb_prdata,
    output wire          apb_pready,
    output wire          apb_pslverr,

    input  wire          scan_en,
    // the top's own chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [33:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [33:0]   scan_out
);

    // ------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------

    wire core_reset_sync_n;
    reg  core_reset_a;
    reg  rst_n;

    reoc_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .rst_async_n (rst_core_n),
        .rst_sync_n  (core_reset_sync_n)
    );

    // Stage A feeds the partitions, which register it once more, so the
    // top's own stage B releases every clk_core register on one edge.
    always @(posedge clk_core) begin
        core_reset_a <= core_reset_sync_n;
        rst_n        <= core_reset_a;
    end

    // ------------------------------------------------------------------
    // APB reset and core state
    // ------------------------------------------------------------------

    wire apb_rst_n;
    wire apb_core_reset_n;

    reoc_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .rst_async_n (presetn),
        .rst_sync_n  (apb_rst_n)
    );

    // A level synchronizer, not a reset synchronizer, because the state
    // steers APB transfers and must change only on pclk edges.
    reoc_sync2 u_core_state_sync (
        .clk (pclk),
        .d   (rst_core_n),
        .q   (apb_core_reset_n)
    );

    // ------------------------------------------------------------------
    // Register access crossing
    // ------------------------------------------------------------------

    wire        access_request;
    wire        access_request_core;
    wire [6:0]  access_address;
    wire        access_write;
    wire [2:0]  access_wdata;
    wire        access_acknowledge;
    wire        access_acknowledge_apb;
    wire [27:0] access_rdata;
    wire        access_error;

    reoc_apb_slave u_apb_slave (
        .clk                (pclk),
        .rst_n              (apb_rst_n),
        .core_reset_n       (apb_core_reset_n),
        .psel               (apb_psel),
        .pwrite             (apb_pwrite),
        .paddr              (apb_paddr),
        .pwdata             (apb_pwdata),
        .prdata             (apb_prdata),
        .pready             (apb_pready),
        .pslverr            (apb_pslverr),
        .access_request     (access_request),
        .access_address     (access_address),
        .access_write       (access_write),
        .access_wdata       (access_wdata),
        .access_acknowledge (access_acknowledge_apb),
        .access_rdata       (access_rdata),
        .access_error       (access_error)
    );

    reoc_sync2 u_request_sync (
        .clk (clk_core),
        .d   (access_request),
        .q   (access_request_core)
    );

    reoc_sync2 u_acknowledge_sync (
        .clk (pclk),
        .d   (access_acknowledge),
        .q   (access_acknowledge_apb)
    );

    // ------------------------------------------------------------------
    // Status registers
    // ------------------------------------------------------------------

    wire [23:0] stat_event;
    wire [55:0] stat_flags;
    wire [7:0]  stat_compile_valid;
    wire [79:0] stat_compile_cycles;
    wire [7:0]  stat_symbol_valid;
    wire [31:0] stat_symbol_index;
    wire [95:0] stat_symbol_count;

    reoc_core_regs u_core_regs (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .stat_event          (stat_event),
        .stat_flags          (stat_flags),
        .stat_compile_valid  (stat_compile_valid),
        .stat_compile_cycles (stat_compile_cycles),
        .stat_symbol_valid   (stat_symbol_valid),
        .stat_symbol_index   (stat_symbol_index),
        .stat_symbol_count   (stat_symbol_count),
        .access_request      (access_request_core),
        .access_address      (access_address),
        .access_write        (access_write),
        .access_wdata        (access_wdata),
        .access_acknowledge  (access_acknowledge),
        .access_rdata        (access_rdata),
        .access_error        (access_error)
    );

    // ------------------------------------------------------------------
    // Descriptor distributor
    // ------------------------------------------------------------------

    wire [7:0]  part_desc_ready;
    wire [7:0]  part_desc_valid;
    wire        part_desc_first;
    wire [63:0] part_desc_data;

    reoc_desc_dist u_desc_dist (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .rst_stage_n     (core_reset_a),
        .desc_valid      (desc_valid),
        .desc_first      (desc_first),
        .desc_data       (desc_data),
        .desc_ready      (desc_ready),
        .part_desc_ready (part_desc_ready),
        .part_desc_valid (part_desc_valid),
        .part_desc_first (part_desc_first),
        .part_desc_data  (part_desc_data)
    );

    // ------------------------------------------------------------------
    // Carriers
    // ------------------------------------------------------------------

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_carrier

            wire         req_valid_e1;
            wire         req_slot_e1;
            wire [9:0]   req_sfn_e1;
            wire [6:0]   req_slot_num_e1;
            wire [3:0]   req_symbol_e1;
            wire [4:0]   req_word_e1;
            wire [1:0]   req_rm_sel_e1;
            wire [3:0]   req_start_e1;
            wire [3:0]   req_length_e1;
            wire         part_mask_valid;
            wire [127:0] part_mask_word;
            wire [7:0]   part_mask_count;

            // request input, west column
            reoc_req_stage u_req_stage (
                .clk             (clk_core),
                .rst_n           (rst_n),
                .req_valid       (req_valid[c]),
                .req_slot        (req_slot[c]),
                .req_sfn         (req_sfn[10*c +: 10]),
                .req_slot_num    (req_slot_num[7*c +: 7]),
                .req_symbol      (req_symbol[4*c +: 4]),
                .req_word        (req_word[5*c +: 5]),
                .req_rm_sel      (req_rm_sel[2*c +: 2]),
                .req_start       (req_start[4*c +: 4]),
                .req_length      (req_length[4*c +: 4]),
                .req_valid_e1    (req_valid_e1),
                .req_slot_e1     (req_slot_e1),
                .req_sfn_e1      (req_sfn_e1),
                .req_slot_num_e1 (req_slot_num_e1),
                .req_symbol_e1   (req_symbol_e1),
                .req_word_e1     (req_word_e1),
                .req_rm_sel_e1   (req_rm_sel_e1),
                .req_start_e1    (req_start_e1),
                .req_length_e1   (req_length_e1)
            );

            reoc_part u_part (
                .clk_core            (clk_core),
                .rst_core_n          (core_reset_a),
                .req_valid           (req_valid_e1),
                .req_slot            (req_slot_e1),
                .req_sfn             (req_sfn_e1),
                .req_slot_num        (req_slot_num_e1),
                .req_symbol          (req_symbol_e1),
                .req_word            (req_word_e1),
                .req_rm_sel          (req_rm_sel_e1),
                .req_start           (req_start_e1),
                .req_length          (req_length_e1),
                .desc_valid          (part_desc_valid[c]),
                .desc_first          (part_desc_first),
                .desc_data           (part_desc_data),
                .desc_ready          (part_desc_ready[c]),
                .mask_valid          (part_mask_valid),
                .mask_word           (part_mask_word),
                .mask_count          (part_mask_count),
                .stat_event          (stat_event[3*c +: 3]),
                .stat_flags          (stat_flags[7*c +: 7]),
                .stat_compile_valid  (stat_compile_valid[c]),
                .stat_compile_cycles (stat_compile_cycles[10*c +: 10]),
                .stat_symbol_valid   (stat_symbol_valid[c]),
                .stat_symbol_index   (stat_symbol_index[4*c +: 4]),
                .stat_symbol_count   (stat_symbol_count[12*c +: 12]),
                .scan_en             (scan_en),
                .scan_in             (scan_in[4*c +: 4]),
                .scan_out            (scan_out[4*c +: 4])
            );

            // mask output, east column
            reoc_mask_stage u_mask_stage (
                .clk             (clk_core),
                .rst_n           (rst_n),
                .part_mask_valid (part_mask_valid),
                .part_mask_word  (part_mask_word),
                .part_mask_count (part_mask_count),
                .mask_valid      (mask_valid[c]),
                .mask_word       (mask_word[128*c +: 128]),
                .mask_count      (mask_count[8*c +: 8])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    assign scan_out[33:32] = 2'b00;

endmodule
