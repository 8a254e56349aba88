// ----------------------------------------------------------------------
// reoc_readout.v  request pipeline, override and popcount
// ----------------------------------------------------------------------

module reoc_readout (
    input  wire           clk,
    input  wire           rst_n,

    input  wire           req_valid_e2,
    input  wire [3:0]     req_symbol_e2,
    input  wire [4:0]     req_word_e2,
    input  wire [1:0]     req_rm_sel_e2,
    input  wire           req_slot_e2,
    input  wire [9:0]     req_sfn_e2,
    input  wire [6:0]     req_slot_num_e2,

    input  wire [1:0]     buffer0_state,
    input  wire [1:0]     buffer1_state,
    input  wire [16:0]    buffer0_slot,
    input  wire [16:0]    buffer1_slot,
    input  wire           latest_buffer,
    input  wire [274:0]   buffer0_group1,
    input  wire [274:0]   buffer0_group2,
    input  wire [274:0]   buffer1_group1,
    input  wire [274:0]   buffer1_group2,

    output wire [3:0]     read_enable,
    output wire [7:0]     read_address,
    input  wire [127:0]   read_word,

    output reg            evt_not_ready,

    output reg            mask_valid,
    output reg  [127:0]   mask_word,
    output reg  [7:0]     mask_count
);

    localparam READY = 2'd2;

    // ------------------------------------------------------------------
    // E3  current slot and buffer selection
    // ------------------------------------------------------------------

    reg  [16:0] current_slot;
    wire [16:0] request_slot;
    wire        match0;
    wire        match1;
    wire        serve0;
    wire        serve1;
    wire        in_range;
    wire        served;
    wire [7:0]  symbol_base;

    always @(posedge clk) begin
        if (req_slot_e2)
            current_slot <= {req_sfn_e2, req_slot_num_e2};
    end

    // A request beside a strobe belongs to the slot that opens
    assign request_slot = req_slot_e2 ? {req_sfn_e2, req_slot_num_e2} : current_slot;

    assign match0 = (buffer0_state == READY) & (buffer0_slot == request_slot);
    assign match1 = (buffer1_state == READY) & (buffer1_slot == request_slot);

    // Both buffers can hold one slot number only after repeated strobe
    // numbers. The newer compile is then served.
    assign serve0 = match0 & ~(match1 & latest_buffer);
    assign serve1 = match1 & ~(match0 & ~latest_buffer);

    assign in_range = (req_symbol_e2 <= 4'd13) & (req_word_e2 <= 5'd25);
    assign served   = in_range & (serve0 | serve1);

    // Macro read request
    assign symbol_base  = {req_symbol_e2, 3'b000} + {1'b0, req_symbol_e2, 2'b00} + {4'b0000, req_symbol_e2};
    assign read_address = symbol_base + {4'b0000, req_word_e2[4:1]};

    assign read_enable[0] = req_valid_e2 & in_range & serve0 & ~req_word_e2[0];
    assign read_enable[1] = req_valid_e2 & in_range & serve0 & req_word_e2[0];
    assign read_enable[2] = req_valid_e2 & in_range & serve1 & ~req_word_e2[0];
    assign read_enable[3] = req_valid_e2 & in_range & serve1 & req_word_e2[0];

    reg       valid_e3;
    reg [4:0] word_e3;
    reg [3:0] group_select_e3;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_e3      <= 1'b0;
            evt_not_ready <= 1'b0;
        end
        else begin
            valid_e3      <= req_valid_e2;
            evt_not_ready <= req_valid_e2 & ~served;
        end
    end

    always @(posedge clk) begin
        word_e3         <= req_word_e2;
        group_select_e3 <= {req_rm_sel_e2[1] & serve1, req_rm_sel_e2[0] & serve1,
                            req_rm_sel_e2[1] & serve0, req_rm_sel_e2[0] & serve0};
    end

    // ------------------------------------------------------------------
    // E4  override window
    // ------------------------------------------------------------------

    // Selected groups of the read buffer
    wire [274:0] override_prb;
    wire [25:0]  word_onehot;
    wire [11:0]  window;
    wire [2:0]   phase;

    assign override_prb = (buffer0_group1 & {275{group_select_e3[0]}})
                        | (buffer0_group2 & {275{group_select_e3[1]}})
                        | (buffer1_group1 & {275{group_select_e3[2]}})
                        | (buffer1_group2 & {275{group_select_e3[3]}});

    genvar w;
    genvar p;
    generate
        for (w = 0; w < 26; w = w + 1) begin : g_onehot
            assign word_onehot[w] = word_e3 == w;
        end

        // Word w starts inside PRB 128*w/12. Its 12-PRB window is picked
        // by the word, and PRBs from 275 up read as 0.
        for (p = 0; p < 12; p = p + 1) begin : g_window
            wire [25:0] term;

            for (w = 0; w < 26; w = w + 1) begin : g_term
                localparam PRB = (128 * w) / 12 + p;

                if (PRB < 275) begin : g_inside
                    assign term[w] = word_onehot[w] & override_prb[PRB];
                end
                else begin : g_outside
                    assign term[w] = 1'b0;
                end
            end

            assign window[p] = |term;
        end
    endgenerate

    // Word phase, one-hot for offsets 0, 8 and 4 (word mod 3 = 0, 1, 2)
    assign phase[0] = word_onehot[0]  | word_onehot[3]  | word_onehot[6]  | word_onehot[9]
                    | word_onehot[12] | word_onehot[15] | word_onehot[18] | word_onehot[21]
                    | word_onehot[24];
    assign phase[1] = word_onehot[1]  | word_onehot[4]  | word_onehot[7]  | word_onehot[10]
                    | word_onehot[13] | word_onehot[16] | word_onehot[19] | word_onehot[22]
                    | word_onehot[25];
    assign phase[2] = ~(phase[0] | phase[1]);

    reg        valid_e4;
    reg        not_ready_e4;
    reg [11:0] window_e4;
    reg [2:0]  phase_e4;

    always @(posedge clk) begin
        if (!rst_n)
            valid_e4 <= 1'b0;
        else
            valid_e4 <= valid_e3;
    end

    always @(posedge clk) begin
        not_ready_e4 <= evt_not_ready;
        window_e4    <= window;
        phase_e4     <= phase;
    end

    // ------------------------------------------------------------------
    // E5  read word, override and not-ready fill
    // ------------------------------------------------------------------

    wire [127:0] override_word;

    genvar j;
    generate
        for (j = 0; j < 128; j = j + 1) begin : g_expand
            assign override_word[j] = (phase_e4[0] & window_e4[j / 12])
                                    | (phase_e4[1] & window_e4[(j + 8) / 12])
                                    | (phase_e4[2] & window_e4[(j + 4) / 12]);
        end
    endgenerate

    reg         valid_e5;
    reg [127:0] word_e5;

    always @(posedge clk) begin
        if (!rst_n)
            valid_e5 <= 1'b0;
        else
            valid_e5 <= valid_e4;
    end

    always @(posedge clk) begin
        word_e5 <= read_word | override_word | {128{not_ready_e4}};
    end

    // ------------------------------------------------------------------
    // E6  free REs of each 16-bit group
    // ------------------------------------------------------------------

    function [4:0] zeros16;
        input [15:0] bits;
        integer n;
        begin
            zeros16 = 5'd0;
            for (n = 0; n < 16; n = n + 1)
                zeros16 = zeros16 + {4'd0, ~bits[n]};
        end
    endfunction

    reg         valid_e6;
    reg [127:0] word_e6;
    reg [39:0]  partial_e6;

    always @(posedge clk) begin
        if (!rst_n)
            valid_e6 <= 1'b0;
        else
            valid_e6 <= valid_e5;
    end

    always @(posedge clk) begin
        word_e6 <= word_e5;
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_partial
            always @(posedge clk) begin
                partial_e6[5*g +: 5] <= zeros16(word_e5[16*g +: 16]);
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // E7  output register
    // ------------------------------------------------------------------

    // The count is finished here because a 128-bit popcount does not fit
    // one cycle at the slow corner
    wire [6:0] sum_a;
    wire [6:0] sum_b;

    assign sum_a = ({2'b00, partial_e6[4:0]} + {2'b00, partial_e6[9:5]}) + ({2'b00, partial_e6[14:10]} + {2'b00, partial_e6[19:15]});
    assign sum_b = ({2'b00, partial_e6[24:20]} + {2'b00, partial_e6[29:25]}) + ({2'b00, partial_e6[34:30]} + {2'b00, partial_e6[39:35]});

    always @(posedge clk) begin
        if (!rst_n)
            mask_valid <= 1'b0;
        else
            mask_valid <= valid_e6;
    end

    always @(posedge clk) begin
        mask_word  <= word_e6;
        mask_count <= {1'b0, sum_a} + {1'b0, sum_b};
    end

endmodule
