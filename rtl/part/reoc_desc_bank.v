// ----------------------------------------------------------------------
// reoc_desc_bank.v  descriptor packet checks and image banks
// ----------------------------------------------------------------------

module reoc_desc_bank #(
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        desc_valid_e2,
    input  wire        desc_first_e2,
    input  wire [63:0] desc_data_e2,
    input  wire        req_slot_e2,

    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output reg  [63:0] read_data,

    output reg         flag_active,
    output reg         flag_pending,
    output reg         flag_torn,
    output reg         evt_desc_error
);

    localparam [8:0] IMAGE_WORDS = 9'd16 + {LANES[4:0], 4'b0000};

    reg       active_bank;
    reg       write_open;
    reg [7:0] write_address;
    reg [7:0] write_end;
    reg       write_whole;
    reg       error_owed;

    // ------------------------------------------------------------------
    // Swap
    // ------------------------------------------------------------------

    // The swap is resolved before the header of the same cycle is checked,
    // so a header sampled with the strobe sees the state after the swap.
    wire swap        = req_slot_e2 & flag_pending;
    wire pending_now = flag_pending & ~req_slot_e2;

    // ------------------------------------------------------------------
    // Header checks
    // ------------------------------------------------------------------

    wire       header  = desc_valid_e2 & desc_first_e2;
    wire       payload = desc_valid_e2 & ~desc_first_e2;
    wire [3:0] opcode  = desc_data_e2[63:60];
    wire [7:0] length  = desc_data_e2[15:8];
    wire [7:0] address = desc_data_e2[7:0];
    wire [8:0] end_sum = address + length;

    wire write_cut = header & write_open;

    wire write_ok  = (opcode == 4'd1) & (length != 8'd0) & (end_sum <= IMAGE_WORDS);
    wire commit_ok = (opcode == 4'd2) & ~(flag_torn | swap | write_cut);

    wire accept_write  = header & ~pending_now & write_ok;
    wire accept_commit = header & ~pending_now & commit_ok;
    wire header_error  = header & ~accept_write & ~accept_commit;

    // An image is one WRITE packet of every word from address 0. Any other
    // packet refused for this carrier tears the shadow as well, so that a
    // commit can activate only an image whose every packet was stored.
    wire torn_now  = flag_torn | swap | write_cut | header_error;

    // ------------------------------------------------------------------
    // Payload
    // ------------------------------------------------------------------

    wire [7:0] address_next = write_address + 8'd1;
    wire       write_word   = payload & write_open;
    wire       write_last   = write_word & (address_next == write_end);

    always @(posedge clk) begin
        if (!rst_n)
            write_open <= 1'b0;
        else if (header)
            write_open <= accept_write;
        else if (write_last)
            write_open <= 1'b0;
    end

    always @(posedge clk) begin
        if (accept_write) begin
            write_address   <= address;
            write_end       <= end_sum[7:0];
            write_whole     <= (address == 8'd0) & (end_sum == IMAGE_WORDS);
        end else if (write_word) begin
            write_address   <= address_next;
        end
    end

    // ------------------------------------------------------------------
    // Image state
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            active_bank  <= 1'b0;
            flag_active  <= 1'b0;
            flag_pending <= 1'b0;
            flag_torn    <= 1'b1;
        end else begin
            active_bank  <= active_bank ^ swap;
            flag_active  <= flag_active | swap;
            flag_pending <= pending_now | accept_commit;
            flag_torn    <= torn_now & ~(write_last & write_whole);
        end
    end

    // ------------------------------------------------------------------
    // Error events
    // ------------------------------------------------------------------

    // A cut WRITE and a refused header can meet in one cycle. The second
    // pulse is sent in the next cycle, and the header after a refused one
    // never finds a cut, so one owed pulse is enough.
    wire error_now  = write_cut | header_error;
    wire error_pair = write_cut & header_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            evt_desc_error <= 1'b0;
            error_owed     <= 1'b0;
        end else begin
            evt_desc_error <= error_now | error_owed;
            error_owed     <= error_pair | (error_owed & error_now);
        end
    end

    // ------------------------------------------------------------------
    // Banks D0 and D1
    // ------------------------------------------------------------------

    wire [63:0] bank0_data;
    wire [63:0] bank1_data;

    reoc_sram_256x64 u_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (active_bank ? write_word : read_enable),
        .we      (active_bank & write_word),
        .addr    (active_bank ? write_address : read_address),
        .wdata   (desc_data_e2),
        .rdata   (bank0_data)
    );

    reoc_sram_256x64 u_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (active_bank ? read_enable : write_word),
        .we      (~active_bank & write_word),
        .addr    (active_bank ? read_address : write_address),
        .wdata   (desc_data_e2),
        .rdata   (bank1_data)
    );

    // ------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------

    // A swap between a read and its data selects the other bank, but every
    // strobe restarts the sequencer, which drops the reads in flight.
    reg  read_returning;
    wire read_clk;

    always @(posedge clk) begin
        if (!rst_n)
            read_returning <= 1'b0;
        else
            read_returning <= read_enable;
    end

    reoc_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_returning),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= active_bank ? bank1_data : bank0_data;
    end

endmodule
