// ----------------------------------------------------------------------
// reoc_mask_stage.v  mask output register, one carrier
// ----------------------------------------------------------------------

module reoc_mask_stage (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         part_mask_valid,
    input  wire [127:0] part_mask_word,
    input  wire [7:0]   part_mask_count,

    output reg          mask_valid,
    output reg  [127:0] mask_word,
    output reg  [7:0]   mask_count
);

    always @(posedge clk) begin
        if (!rst_n)
            mask_valid <= 1'b0;
        else
            mask_valid <= part_mask_valid;
    end

    always @(posedge clk) begin
        mask_word  <= part_mask_word;
        mask_count <= part_mask_count;
    end

endmodule
