// ----------------------------------------------------------------------
// reoc_sync2.v  two-flop level synchronizer
// ----------------------------------------------------------------------

module reoc_sync2 (
    input  wire clk,
    input  wire d,
    output reg  q
);

    reg stage1;

    always @(posedge clk) begin
        stage1 <= d;
        q      <= stage1;
    end

endmodule
