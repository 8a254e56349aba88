// ----------------------------------------------------------------------
// reoc_req_stage.v  request input register, one carrier
// ----------------------------------------------------------------------

module reoc_req_stage (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       req_valid,
    input  wire       req_slot,
    input  wire [9:0] req_sfn,
    input  wire [6:0] req_slot_num,
    input  wire [3:0] req_symbol,
    input  wire [4:0] req_word,
    input  wire [1:0] req_rm_sel,
    input  wire [3:0] req_start,
    input  wire [3:0] req_length,

    output reg        req_valid_e1,
    output reg        req_slot_e1,
    output reg  [9:0] req_sfn_e1,
    output reg  [6:0] req_slot_num_e1,
    output reg  [3:0] req_symbol_e1,
    output reg  [4:0] req_word_e1,
    output reg  [1:0] req_rm_sel_e1,
    output reg  [3:0] req_start_e1,
    output reg  [3:0] req_length_e1
);

    // strobes
    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid_e1 <= 1'b0;
            req_slot_e1  <= 1'b0;
        end else begin
            req_valid_e1 <= req_valid;
            req_slot_e1  <= req_slot;
        end
    end

    // fields
    always @(posedge clk) begin
        req_sfn_e1      <= req_sfn;
        req_slot_num_e1 <= req_slot_num;
        req_symbol_e1   <= req_symbol;
        req_word_e1     <= req_word;
        req_rm_sel_e1   <= req_rm_sel;
        req_start_e1    <= req_start;
        req_length_e1   <= req_length;
    end

endmodule
