// ----------------------------------------------------------------------
// reoc_union.v  lane OR, carrier edge and write bus
// ----------------------------------------------------------------------

module reoc_union #(
    parameter LANES = 6
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 cmp_start,
    input  wire                 cmp_abort,
    input  wire [8:0]           cmp_n_prb,

    input  wire [LANES*128-1:0] lane_seg,
    input  wire                 seg_valid,
    input  wire [3:0]           seg_symbol,
    input  wire [4:0]           seg_word,
    input  wire                 seg_pass,
    input  wire                 seg_final,

    output reg                  wr_valid,
    output reg  [3:0]           wr_symbol,
    output reg  [4:0]           wr_word,
    output reg                  wr_pass,
    output reg                  wr_final,
    output reg  [127:0]         wr_data
);

    // ------------------------------------------------------------------
    // Carrier edge position
    // ------------------------------------------------------------------

    // 12 * n_prb splits into the word that holds the edge and the first
    // unused bit inside that word
    wire [11:0] edge_position;
    reg  [4:0]  edge_word;
    reg  [6:0]  edge_bit;

    assign edge_position = {cmp_n_prb, 3'b000} + {1'b0, cmp_n_prb, 2'b00};

    always @(posedge clk) begin
        if (cmp_start) begin
            edge_word <= edge_position[11:7];
            edge_bit  <= edge_position[6:0];
        end
    end

    // ------------------------------------------------------------------
    // Edge mask of the word on the bus
    // ------------------------------------------------------------------

    wire         beyond_edge;
    wire         at_edge;
    wire [127:0] edge_fill;
    wire [127:0] edge_mask;

    assign beyond_edge = seg_word > edge_word;
    assign at_edge     = seg_word == edge_word;

    genvar j;
    generate
        for (j = 0; j < 128; j = j + 1) begin : g_edge
            assign edge_fill[j] = edge_bit <= j;
            assign edge_mask[j] = beyond_edge | (at_edge & edge_fill[j]);
        end
    endgenerate

    // ------------------------------------------------------------------
    // Lane OR
    // ------------------------------------------------------------------

    wire [127:0] lane_or [0:LANES];

    assign lane_or[0] = edge_mask;

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            assign lane_or[i+1] = lane_or[i] | lane_seg[i*128 +: 128];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Write bus register
    // ------------------------------------------------------------------

    wire bus_clk;

    reoc_clock_gate u_bus_gate (
        .clk       (clk),
        .enable    (seg_valid),
        .scan_en   (scan_en),
        .gated_clk (bus_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            wr_valid <= 1'b0;
        else
            wr_valid <= seg_valid & ~cmp_abort;
    end

    always @(posedge bus_clk) begin
        wr_symbol <= seg_symbol;
        wr_word   <= seg_word;
        wr_pass   <= seg_pass;
        wr_final  <= seg_final;
        wr_data   <= lane_or[LANES];
    end

endmodule
