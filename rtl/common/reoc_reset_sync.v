// ----------------------------------------------------------------------
// reoc_reset_sync.v  reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------

module reoc_reset_sync (
    input  wire clk,
    input  wire rst_async_n,
    output reg  rst_sync_n
);

    reg stage1;

    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            stage1     <= 1'b0;
            rst_sync_n <= 1'b0;
        end else begin
            stage1     <= 1'b1;
            rst_sync_n <= stage1;
        end
    end

endmodule
