// ----------------------------------------------------------------------
// reoc_lane.v  pattern expander lane with two contexts
// ----------------------------------------------------------------------

module reoc_lane (
    input  wire         clk,
    input  wire         scan_en,

    input  wire [63:0]  load_data,
    input  wire         load_select,
    input  wire         load_shadow,
    input  wire [5:0]   load_group,
    input  wire         context_copy,

    input  wire         lane_enable,
    input  wire [13:0]  symbol_select,
    input  wire [25:0]  word_select,
    input  wire [2:0]   phase_select,

    output reg  [127:0] segment
);

    // ------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------

    wire        enable       = load_data[0];
    wire        prb_granular = load_data[1];
    wire [1:0]  fd_cdm       = load_data[3:2];
    wire [11:0] re_start     = load_data[15:4];
    wire [13:0] symbols      = load_data[29:16];

    // CDM groups of 2 or 4 REs, cut at RE 11
    wire [11:0] re_pair = (fd_cdm != 2'd0) ? {re_start[10:0], 1'b0} : 12'd0;
    wire [11:0] re_quad = fd_cdm[1] ? ({re_start[9:0], 2'b00} | {re_start[8:0], 3'b000}) : 12'd0;

    wire [11:0] header_re = prb_granular ? 12'hFFF : (re_start | re_pair | re_quad);
    wire [13:0] header_on = enable ? symbols : 14'd0;

    // ------------------------------------------------------------------
    // Context load enables
    // ------------------------------------------------------------------

    // group 0 is the header, groups 1 to 5 the bitmap words
    wire [5:0] shadow_load = {6{load_select & load_shadow}} & load_group;
    wire [5:0] active_load = ({6{load_select & ~load_shadow}} & load_group) | {6{context_copy}};

    wire [5:0] shadow_clk;
    wire [5:0] active_clk;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : gen_gate
            reoc_clock_gate u_shadow_gate (
                .clk       (clk),
                .enable    (shadow_load[g]),
                .scan_en   (scan_en),
                .gated_clk (shadow_clk[g])
            );

            reoc_clock_gate u_active_gate (
                .clk       (clk),
                .enable    (active_load[g]),
                .scan_en   (scan_en),
                .gated_clk (active_clk[g])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Header contexts
    // ------------------------------------------------------------------

    reg [13:0] shadow_on;
    reg [11:0] shadow_re;
    reg [13:0] active_on;
    reg [11:0] active_re;

    always @(posedge shadow_clk[0]) begin
        shadow_on <= header_on;
        shadow_re <= header_re;
    end

    always @(posedge active_clk[0]) begin
        active_on <= context_copy ? shadow_on : header_on;
        active_re <= context_copy ? shadow_re : header_re;
    end

    // ------------------------------------------------------------------
    // PRB bitmap contexts
    // ------------------------------------------------------------------

    wire [274:0] active_bitmap;

    genvar m;
    generate
        for (m = 0; m < 5; m = m + 1) begin : gen_word
            localparam LOW   = 64 * m;
            localparam WIDTH = (m == 4) ? 19 : 64;

            reg [WIDTH-1:0] shadow_word;
            reg [WIDTH-1:0] active_word;

            always @(posedge shadow_clk[m + 1]) begin
                shadow_word <= load_data[WIDTH-1:0];
            end

            always @(posedge active_clk[m + 1]) begin
                active_word <= context_copy ? shadow_word : load_data[WIDTH-1:0];
            end

            assign active_bitmap[LOW +: WIDTH] = active_word;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Window register
    // ------------------------------------------------------------------

    // Word w covers PRBs 32*w/3 to 32*w/3 + 11. PRBs from 275 up read 0.
    wire [277:0] bitmap_padded = {3'd0, active_bitmap};
    wire         symbol_on     = lane_enable & ((symbol_select & active_on) != 14'd0);
    wire [11:0]  window_next;
    reg  [11:0]  window;

    genvar k;
    genvar w;
    generate
        for (k = 0; k < 12; k = k + 1) begin : gen_window
            wire [25:0] hits;

            for (w = 0; w < 26; w = w + 1) begin : gen_hit
                assign hits[w] = word_select[w] & bitmap_padded[(32 * w) / 3 + k];
            end

            assign window_next[k] = symbol_on & (hits != 26'd0);
        end
    endgenerate

    always @(posedge clk) begin
        window <= window_next;
    end

    // ------------------------------------------------------------------
    // Segment register
    // ------------------------------------------------------------------

    // Bit j of word w is RE (8*w + j) mod 12 of window PRB (8*w mod 12 + j) / 12
    wire [127:0] segment_next;

    genvar j;
    generate
        for (j = 0; j < 128; j = j + 1) begin : gen_segment
            assign segment_next[j] = (phase_select[0] & window[j / 12]       & active_re[j % 12])
                                   | (phase_select[1] & window[(j + 8) / 12] & active_re[(j + 8) % 12])
                                   | (phase_select[2] & window[(j + 4) / 12] & active_re[(j + 4) % 12]);
        end
    endgenerate

    always @(posedge clk) begin
        segment <= segment_next;
    end

endmodule
