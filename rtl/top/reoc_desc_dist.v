// ----------------------------------------------------------------------
// reoc_desc_dist.v  descriptor link input and carrier select
// ----------------------------------------------------------------------

module reoc_desc_dist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_stage_n,

    input  wire        desc_valid,
    input  wire        desc_first,
    input  wire [63:0] desc_data,
    output wire        desc_ready,

    input  wire [7:0]  part_desc_ready,
    output wire [7:0]  part_desc_valid,
    output wire        part_desc_first,
    output wire [63:0] part_desc_data
);

    reg        ready_q;
    reg        valid_e1;
    reg        first_e1;
    reg [63:0] data_e1;
    reg        packet_open;
    reg [2:0]  packet_carrier;

    // ------------------------------------------------------------------
    // Link handshake
    // ------------------------------------------------------------------

    // desc_ready is a register output, so it changes only after a clk
    // edge. rst_stage_n is the reset stage whose assertion is already
    // synchronized, one edge ahead of rst_n: ready_q falls on the same
    // edge as rst_n, and the words taken up to then are cut by the reset.
    assign desc_ready = ready_q;

    always @(posedge clk) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= rst_stage_n & (&part_desc_ready);
    end

    // ------------------------------------------------------------------
    // Input register E1
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            valid_e1 <= 1'b0;
        else
            valid_e1 <= desc_valid & desc_ready;
    end

    always @(posedge clk) begin
        first_e1 <= desc_first;
        data_e1  <= desc_data;
    end

    // ------------------------------------------------------------------
    // Packet framing
    // ------------------------------------------------------------------

    // No packet is open after reset, so payload words are dropped until
    // the next header.
    always @(posedge clk) begin
        if (!rst_n)
            packet_open <= 1'b0;
        else if (valid_e1 & first_e1)
            packet_open <= 1'b1;
    end

    always @(posedge clk) begin
        if (valid_e1 & first_e1)
            packet_carrier <= data_e1[18:16];
    end

    // ------------------------------------------------------------------
    // Carrier select
    // ------------------------------------------------------------------

    wire       word_routed = valid_e1 & (first_e1 | packet_open);
    wire [2:0] carrier     = first_e1 ? data_e1[18:16] : packet_carrier;

    assign part_desc_valid = {8{word_routed}} & (8'd1 << carrier);

    assign part_desc_first = first_e1;
    assign part_desc_data  = data_e1;

endmodule
