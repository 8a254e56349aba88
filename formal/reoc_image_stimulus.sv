// ----------------------------------------------------------------------
// reoc_image_stimulus.sv  descriptor traffic for partition fault runs
// ----------------------------------------------------------------------

`include "reoc_ports.svh"

// A compile starts only after a whole image and its commit, about 115
// cycles of descriptor traffic. A fault run binds this module into its
// miter, so that the solver follows one fixed trace of that traffic, an
// image of zeros, then the strobe that starts the compile, and no
// requests. Every trace that these assumptions allow is a trace of the
// miter without them, so a counterexample found here stands for the
// miter as it is proved.
module reoc_image_stimulus (
    `REOC_PART_INPUTS
);

    localparam [7:0] IMAGE_WORDS = 8'd112;
    localparam [7:0] COMMIT_AT   = IMAGE_WORDS + 8'd2;
    localparam [7:0] STROBE_AT   = COMMIT_AT + 8'd1;

    reg [7:0] cycle;

    always @(posedge clk_core) begin
        if (cycle != 8'hff)
            cycle <= cycle + 8'd1;
    end

    always @(*) begin
        assume (rst_core_n);
        assume (!req_valid);
        assume (req_slot == (cycle == STROBE_AT));

        if (cycle == 8'd1) begin
            assume (desc_valid && desc_first);
            assume (desc_data[63:60] == 4'd1);
            assume (desc_data[15:8] == IMAGE_WORDS);
            assume (desc_data[7:0] == 8'd0);
        end else if (cycle >= 8'd2 && cycle < COMMIT_AT) begin
            assume (desc_valid && !desc_first);
            assume (desc_data == 64'd0);
        end else if (cycle == COMMIT_AT) begin
            assume (desc_valid && desc_first);
            assume (desc_data[63:60] == 4'd2);
        end else begin
            assume (!desc_valid);
        end
    end

endmodule
