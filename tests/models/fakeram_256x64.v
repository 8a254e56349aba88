// ----------------------------------------------------------------------
// fakeram_256x64.v  simulation model of the 256x64 SRAM macro
// ----------------------------------------------------------------------

module fakeram_256x64 (
    output reg  [63:0]  rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [63:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [63:0] mem [0:255];

    integer i;

    // A write replaces the word, and a read returns the word held before
    // the edge. An unknown control scrambles the whole array, and the read
    // data is unknown after any cycle without a valid access.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
            for (i = 0; i < 256; i = i + 1)
                mem[i] <= {64{1'bx}};
            rd_out <= {64{1'bx}};
        end
        else if (ce_in === 1'b1) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
        else if (ce_in === 1'b0) begin
            rd_out <= {64{1'bx}};
        end
        else begin
            for (i = 0; i < 256; i = i + 1)
                mem[i] <= {64{1'bx}};
            rd_out <= {64{1'bx}};
        end
    end

endmodule
