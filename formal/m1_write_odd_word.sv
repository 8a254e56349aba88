// ----------------------------------------------------------------------
// m1_write_odd_word.sv  miter for M1 written on any odd wr_word
// ----------------------------------------------------------------------

`include "reoc_ports.svh"

module m1_write_odd_word (
    `REOC_PART_INPUTS,
    input  wire [7:0] tracked_address
);

    localparam LANES = 6;

    // Functional mode, as sign-off holds the clock gates' test pin
    always @(*) begin
        assume (!scan_en);
    end

    // One M1 address, any of the 256, taken in the first cycle and held
    reg [7:0] address_held;
    reg       address_taken;

    always @(posedge clk_core) begin
        address_taken <= 1'b1;
        if (!address_taken)
            address_held <= tracked_address;
    end

    wire [7:0] address = address_taken ? address_held : tracked_address;

    // ------------------------------------------------------------------
    // Original and mutant partitions on the same inputs
    // ------------------------------------------------------------------

    // The proof script cuts out the lanes and the six SRAMs. The mutant
    // reads the original's lane segments and read data, which are free.
    // The inputs of the lanes, the descriptor banks and M0, M2 and M3 are
    // proved equal. M1 is followed below at one address.
    `REOC_PART_OUTPUTS(gold)

    `REOC_PART_OUTPUTS(mutant)

    reoc_part #(
        .LANES (LANES)
    ) u_gold (
        `REOC_PART_PORTS(gold)
    );

    reoc_part_mutant #(
        .LANES (LANES)
    ) u_mutant (
        `REOC_PART_PORTS(mutant)
    );

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    always @(*) begin
        assert (gold_desc_ready          == mutant_desc_ready);
        assert (gold_mask_valid          == mutant_mask_valid);
        assert (gold_mask_word           == mutant_mask_word);
        assert (gold_mask_count          == mutant_mask_count);
        assert (gold_stat_event          == mutant_stat_event);
        assert (gold_stat_flags          == mutant_stat_flags);
        assert (gold_stat_compile_valid  == mutant_stat_compile_valid);
        assert (gold_stat_compile_cycles == mutant_stat_compile_cycles);
        assert (gold_stat_symbol_valid   == mutant_stat_symbol_valid);
        assert (gold_stat_symbol_index   == mutant_stat_symbol_index);
        assert (gold_stat_symbol_count   == mutant_stat_symbol_count);
        assert (gold_scan_out            == mutant_scan_out);
    end

    // ------------------------------------------------------------------
    // Inputs of the cut blocks
    // ------------------------------------------------------------------

    // A lane reads load_shadow only with its load select and a group
    always @(*) begin
        assert (u_gold.read_data     == u_mutant.read_data);
        assert (u_gold.load_lane     == u_mutant.load_lane);
        assert (u_gold.load_group    == u_mutant.load_group);
        assert (u_gold.context_copy  == u_mutant.context_copy);
        assert (u_gold.lane_enable   == u_mutant.lane_enable);
        assert (u_gold.symbol_select == u_mutant.symbol_select);
        assert (u_gold.word_select   == u_mutant.word_select);
        assert (u_gold.phase_select  == u_mutant.phase_select);
        if (u_gold.load_lane != {LANES{1'b0}} && u_gold.load_group != 6'd0)
            assert (u_gold.load_shadow == u_mutant.load_shadow);
    end

    // An SRAM reads its address and write data only when enabled
    `define REOC_SRAM_PINS(path) \
        assert (u_gold.path.macro_ce == u_mutant.path.macro_ce); \
        if (u_gold.path.macro_ce) begin \
            assert (u_gold.path.macro_we == u_mutant.path.macro_we); \
            assert (u_gold.path.addr     == u_mutant.path.addr); \
        end \
        if (u_gold.path.macro_ce && u_gold.path.macro_we) \
            assert (u_gold.path.wdata == u_mutant.path.wdata);

    always @(*) begin
        `REOC_SRAM_PINS(u_desc_bank.u_bank0)
        `REOC_SRAM_PINS(u_desc_bank.u_bank1)
        `REOC_SRAM_PINS(u_mask_buffer.u_m0)
        `REOC_SRAM_PINS(u_mask_buffer.u_m2)
        `REOC_SRAM_PINS(u_mask_buffer.u_m3)
    end

    // ------------------------------------------------------------------
    // M1 at the tracked address
    // ------------------------------------------------------------------

    // Each copy's word at the tracked address, written from its own pins.
    // The mutant's merges read the original's free read data, so its word
    // stands for the real one only after a write that both copies make
    // alike. joint records that the last write to the address was one.
    wire         gold_ce      = u_gold.u_mask_buffer.u_m1.macro_ce;
    wire         gold_we      = u_gold.u_mask_buffer.u_m1.macro_we;
    wire [7:0]   gold_addr    = u_gold.u_mask_buffer.u_m1.addr;
    wire [127:0] gold_wdata   = u_gold.u_mask_buffer.u_m1.wdata;
    wire         mutant_ce    = u_mutant.u_mask_buffer.u_m1.macro_ce;
    wire         mutant_we    = u_mutant.u_mask_buffer.u_m1.macro_we;
    wire [7:0]   mutant_addr  = u_mutant.u_mask_buffer.u_m1.addr;
    wire [127:0] mutant_wdata = u_mutant.u_mask_buffer.u_m1.wdata;

    wire gold_write   = gold_ce && gold_we && gold_addr == address;
    wire mutant_write = mutant_ce && mutant_we && mutant_addr == address;

    reg [127:0] gold_word;
    reg [127:0] mutant_word;
    reg         joint;

    always @(posedge clk_core) begin
        if (gold_write)
            gold_word <= gold_wdata;
        if (mutant_write)
            mutant_word <= mutant_wdata;
        if (gold_write || mutant_write)
            joint <= gold_write && mutant_write && gold_wdata == mutant_wdata;
    end

    always @(*) begin
        if (joint)
            assert (gold_word == mutant_word);
    end

    // The original reads M1 one edge before it uses rd_out, for a pass 1
    // merge or for the readout. Both copies must read the same address
    // then, holding the same word.
    wire owner     = u_gold.u_mask_buffer.g_pins[1].owner;
    wire write_hit = u_gold.u_mask_buffer.g_pins[1].write_hit;
    wire use_next  = (owner && write_hit && u_gold.u_union.wr_pass) || u_gold.u_mask_buffer.readout_read[1];

    always @(*) begin
        if (use_next) begin
            assert (gold_ce && mutant_ce);
            assert (gold_addr == mutant_addr);
            if (gold_addr == address)
                assert (joint);
        end
    end

    // The mutant's pins differ only by a write of its own. The merge flag
    // has no reset, so it is compared only where it is read, with a write
    // and in the final pass capture.
    wire extra = mutant_ce && mutant_we && !(gold_ce && gold_we);

    always @(*) begin
        if (!extra) begin
            assert (gold_ce == mutant_ce);
            assert (gold_we == mutant_we);
            if (gold_ce)
                assert (gold_addr == mutant_addr);
            if (gold_we || u_gold.u_mask_buffer.count_load)
                assert (u_gold.u_mask_buffer.macro_merge[1] == u_mutant.u_mask_buffer.macro_merge[1]);
        end
    end

    // ------------------------------------------------------------------
    // Cycles since the strobe of the running compile
    // ------------------------------------------------------------------

    // 0 after a reset or a strobe that starts nothing, 1 in the cycle after
    // a strobe that starts a compile, held at 1023 from then on
    localparam [9:0] SINCE_FULL = 10'd1023;

    reg [9:0] since;

    always @(posedge clk_core) begin
        if (!u_gold.rst_n)
            since <= 10'd0;
        else if (u_gold.req_slot_e2)
            since <= u_gold.u_sequencer.start ? 10'd1 : 10'd0;
        else if (since != 10'd0 && since != SINCE_FULL)
            since <= since + 10'd1;
    end

    // ------------------------------------------------------------------
    // Word stream against the count
    // ------------------------------------------------------------------

    // Pass 0 streams at 34 to 397. A pass 1 streams at 399 to 762, after
    // the context copy at 398. After a pass the stream rests on symbol 14,
    // word 0.
    localparam [9:0] PASS0_FIRST = 10'd34;
    localparam [9:0] PASS0_LAST  = 10'd397;
    localparam [9:0] COPY        = 10'd398;
    localparam [9:0] PASS1_FIRST = 10'd399;
    localparam [9:0] PASS1_LAST  = 10'd762;

    wire pass1 = u_gold.u_sequencer.pass1_enable != {LANES{1'b0}};

    // The last word of the final pass is on the bus at 400 or 765, and
    // the buffer is ready two cycles later
    wire [9:0] done_at = pass1 ? 10'd766 : 10'd401;

    function automatic [3:0] index_symbol(input [8:0] index);
        integer n;
        begin
            index_symbol = 4'd0;
            for (n = 1; n < 14; n = n + 1)
                if (index >= 26 * n)
                    index_symbol = n;
        end
    endfunction

    function automatic [8:0] symbol_base(input [3:0] symbol);
        symbol_base = {symbol, 4'd0} + {symbol, 3'd0} + {symbol, 1'b0};
    endfunction

    // {valid, pass, final, symbol, word} of the stream stage at a count
    // from PASS0_FIRST on
    function automatic [11:0] stream_plan(input [9:0] at, input has_pass1);
        reg [8:0] index;
        reg [3:0] symbol;
        reg [8:0] word;
        begin
            if (at <= PASS0_LAST) begin
                index       = at - PASS0_FIRST;
                symbol      = index_symbol(index);
                word        = index - symbol_base(symbol);
                stream_plan = {1'b1, 1'b0, !has_pass1, symbol, word[4:0]};
            end else if (has_pass1 && at >= PASS1_FIRST && at <= PASS1_LAST) begin
                index       = at - PASS1_FIRST;
                symbol      = index_symbol(index);
                word        = index - symbol_base(symbol);
                stream_plan = {1'b1, 1'b1, 1'b1, symbol, word[4:0]};
            end else if (has_pass1 && at >= PASS1_FIRST) begin
                stream_plan = {1'b0, 1'b1, 1'b1, 4'd14, 5'd0};
            end else begin
                stream_plan = {1'b0, 1'b0, !has_pass1, 4'd14, 5'd0};
            end
        end
    endfunction

    // The word bus holds the last valid word
    function automatic [9:0] bus_at(input [9:0] at, input has_pass1);
        if (at > PASS0_LAST && !has_pass1)
            bus_at = PASS0_LAST;
        else if (at > PASS0_LAST && at < PASS1_FIRST)
            bus_at = PASS0_LAST;
        else if (at > PASS1_LAST)
            bus_at = PASS1_LAST;
        else
            bus_at = at;
    endfunction

    `define STREAM_VALID(plan)  plan[11]
    `define STREAM_PASS(plan)   plan[10]
    `define STREAM_FINAL(plan)  plan[9]
    `define STREAM_SYMBOL(plan) plan[8:5]
    `define STREAM_WORD(plan)   plan[4:0]

    wire [11:0] plan0 = stream_plan(since, pass1);
    wire [11:0] plan1 = stream_plan(since - 10'd1, pass1);
    wire [11:0] plan2 = stream_plan(since - 10'd2, pass1);
    wire [11:0] plan3 = stream_plan(since - 10'd3, pass1);
    wire [11:0] plan_bus = stream_plan(bus_at(since - 10'd3, pass1), pass1);

    wire [8:0] plan3_row     = symbol_base(`STREAM_SYMBOL(plan3)) >> 1;
    wire [7:0] plan3_address = plan3_row[7:0] + {4'd0, `STREAM_WORD(plan3) >> 1};

    always @(*) begin
        if (u_gold.u_sequencer.setup)
            assert (since >= 10'd1 && since < PASS0_FIRST);
        if (u_gold.u_sequencer.cmp_start)
            assert (since == 10'd5);
        if (u_gold.u_sequencer.stream_valid || u_gold.u_sequencer.context_copy)
            assert (since >= PASS0_FIRST);
        if (u_gold.u_sequencer.s1_valid)
            assert (since > PASS0_FIRST);
        if (u_gold.u_sequencer.seg_valid)
            assert (since > PASS0_FIRST + 10'd1);
        if (u_gold.u_union.wr_valid)
            assert (since > PASS0_FIRST + 10'd2 || since <= 10'd1);
        if (u_gold.u_mask_buffer.count_load)
            assert (since > PASS0_FIRST + 10'd3 || since <= 10'd2);
        if (u_gold.u_mask_buffer.count_load && u_gold.u_mask_buffer.count_last)
            assert (since == done_at || since <= 10'd2);
        if (u_gold.u_mask_buffer.cmp_done)
            assert (since == done_at + 10'd1 || since <= 10'd3);
    end

    always @(*) begin
        if (since == 10'd0) begin
            assert (!u_gold.u_sequencer.setup);
            assert (!u_gold.u_sequencer.stream_valid);
            assert (!u_gold.u_sequencer.context_copy);
        end else if (since < PASS0_FIRST) begin
            assert (u_gold.u_sequencer.setup);
            assert (u_gold.u_sequencer.step == since[5:0]);
            assert (!u_gold.u_sequencer.stream_valid);
            assert (!u_gold.u_sequencer.context_copy);
        end else begin
            assert (!u_gold.u_sequencer.setup);
            assert (u_gold.u_sequencer.context_copy  == (since == COPY && pass1));
            assert (u_gold.u_sequencer.stream_valid  == `STREAM_VALID(plan0));
            assert (u_gold.u_sequencer.stream_pass   == `STREAM_PASS(plan0));
            assert (u_gold.u_sequencer.stream_final  == `STREAM_FINAL(plan0));
            assert (u_gold.u_sequencer.stream_symbol == `STREAM_SYMBOL(plan0));
            assert (u_gold.u_sequencer.stream_word   == `STREAM_WORD(plan0));
            if (u_gold.u_sequencer.stream_valid) begin
                assert (u_gold.u_sequencer.symbol_select == (14'd1 << u_gold.u_sequencer.stream_symbol));
                assert (u_gold.u_sequencer.word_select   == (26'd1 << u_gold.u_sequencer.stream_word));
            end
        end

        if (since >= 10'd1 && since <= PASS0_FIRST)
            assert (!u_gold.u_sequencer.s1_valid);
        if (since > PASS0_FIRST) begin
            assert (u_gold.u_sequencer.s1_valid  == `STREAM_VALID(plan1));
            assert (u_gold.u_sequencer.s1_pass   == `STREAM_PASS(plan1));
            assert (u_gold.u_sequencer.s1_final  == `STREAM_FINAL(plan1));
            assert (u_gold.u_sequencer.s1_symbol == `STREAM_SYMBOL(plan1));
            assert (u_gold.u_sequencer.s1_word   == `STREAM_WORD(plan1));
        end

        if (since >= 10'd1 && since <= PASS0_FIRST + 10'd1)
            assert (!u_gold.u_sequencer.seg_valid);
        if (since > PASS0_FIRST + 10'd1) begin
            assert (u_gold.u_sequencer.seg_valid  == `STREAM_VALID(plan2));
            assert (u_gold.u_sequencer.seg_pass   == `STREAM_PASS(plan2));
            assert (u_gold.u_sequencer.seg_final  == `STREAM_FINAL(plan2));
            assert (u_gold.u_sequencer.seg_symbol == `STREAM_SYMBOL(plan2));
            assert (u_gold.u_sequencer.seg_word   == `STREAM_WORD(plan2));
        end

        if (since >= 10'd2 && since <= PASS0_FIRST + 10'd2)
            assert (!u_gold.u_union.wr_valid);
        if (since > PASS0_FIRST + 10'd2) begin
            assert (u_gold.u_union.wr_valid  == `STREAM_VALID(plan3));
            assert (u_gold.u_mask_buffer.write_address == plan3_address);
            assert (u_gold.u_union.wr_pass   == `STREAM_PASS(plan_bus));
            assert (u_gold.u_union.wr_final  == `STREAM_FINAL(plan_bus));
            assert (u_gold.u_union.wr_symbol == `STREAM_SYMBOL(plan_bus));
            assert (u_gold.u_union.wr_word   == `STREAM_WORD(plan_bus));
        end
    end

    // ------------------------------------------------------------------
    // Buffer states against the count
    // ------------------------------------------------------------------

    // The claim is at step 5
    localparam [1:0] EMPTY     = 2'd0;
    localparam [1:0] COMPILING = 2'd1;
    localparam [1:0] READY     = 2'd2;

    wire [1:0] state0 = u_gold.u_mask_buffer.buffer_state[1:0];
    wire [1:0] state1 = u_gold.u_mask_buffer.buffer_state[3:2];
    wire       latest = u_gold.u_mask_buffer.latest_buffer;
    wire [1:0] state_latest = latest ? state1 : state0;
    wire [1:0] state_other  = latest ? state0 : state1;

    always @(*) begin
        assert (state0 != 2'd3 && state1 != 2'd3);
        if (state0 == COMPILING)
            assert (!latest && (u_gold.u_sequencer.started || u_gold.u_sequencer.cmp_abort));
        if (state1 == COMPILING)
            assert (latest && (u_gold.u_sequencer.started || u_gold.u_sequencer.cmp_abort));
        if (since >= 10'd2)
            assert (!u_gold.u_sequencer.cmp_abort);
        if (state_latest == COMPILING)
            assert (u_gold.u_sequencer.cmp_abort || (since >= 10'd6 && (since < PASS0_FIRST || since <= done_at)));
        if (since >= 10'd6 && since < PASS0_FIRST)
            assert (state_latest == COMPILING);
        if (since >= PASS0_FIRST && since <= done_at)
            assert (state_latest == COMPILING);
        if (since >= PASS0_FIRST && since > done_at)
            assert (state_latest == READY);
        if (since >= 10'd2)
            assert (state_other != COMPILING);
    end

    // ------------------------------------------------------------------
    // Pass 0 rewrites every word of M1
    // ------------------------------------------------------------------

    // M1 holds the odd words, symbol s word w at 13*s + (w-1)/2, so buffer
    // 0 uses addresses 0 to 181. The pass 0 write of the tracked address
    // is on the bus at 37 plus its stream index and reaches the array two
    // edges later. Its own writes reach only 182 after that.
    wire [3:0] address_symbol = (address >= 8'd169) ? 4'd13 :
                                (address >= 8'd156) ? 4'd12 :
                                (address >= 8'd143) ? 4'd11 :
                                (address >= 8'd130) ? 4'd10 :
                                (address >= 8'd117) ? 4'd9  :
                                (address >= 8'd104) ? 4'd8  :
                                (address >= 8'd91)  ? 4'd7  :
                                (address >= 8'd78)  ? 4'd6  :
                                (address >= 8'd65)  ? 4'd5  :
                                (address >= 8'd52)  ? 4'd4  :
                                (address >= 8'd39)  ? 4'd3  :
                                (address >= 8'd26)  ? 4'd2  :
                                (address >= 8'd13)  ? 4'd1  : 4'd0;

    wire [7:0] address_row    = address - (symbol_base(address_symbol) >> 1);
    wire [8:0] address_index  = symbol_base(address_symbol) + {address_row, 1'b1};
    wire [9:0] rewritten_at   = 10'd39 + {1'b0, address_index};
    wire       address_in_use = address <= 8'd181;

    always @(*) begin
        if (address_in_use && state0 == READY)
            assert (joint);
        if (address_in_use && state0 == COMPILING && since >= rewritten_at && since <= done_at)
            assert (joint);
        if (extra)
            assert (mutant_addr == 8'd182 || since < 10'd39);
    end

    // ------------------------------------------------------------------
    // Every other register
    // ------------------------------------------------------------------

    always @(*) begin
        assert (u_gold.rst_n                       == u_mutant.rst_n);
        assert (u_gold.req_valid_e2                == u_mutant.req_valid_e2);
        assert (u_gold.req_slot_e2                 == u_mutant.req_slot_e2);
        assert (u_gold.req_sfn_e2                  == u_mutant.req_sfn_e2);
        assert (u_gold.req_slot_num_e2             == u_mutant.req_slot_num_e2);
        assert (u_gold.req_symbol_e2               == u_mutant.req_symbol_e2);
        assert (u_gold.req_word_e2                 == u_mutant.req_word_e2);
        assert (u_gold.req_rm_sel_e2               == u_mutant.req_rm_sel_e2);
        assert (u_gold.desc_valid_e2               == u_mutant.desc_valid_e2);
        assert (u_gold.desc_first_e2               == u_mutant.desc_first_e2);
        assert (u_gold.desc_data_e2                == u_mutant.desc_data_e2);
        assert (u_gold.u_desc_bank.active_bank     == u_mutant.u_desc_bank.active_bank);
        assert (u_gold.u_desc_bank.write_open      == u_mutant.u_desc_bank.write_open);
        assert (u_gold.u_desc_bank.write_address   == u_mutant.u_desc_bank.write_address);
        assert (u_gold.u_desc_bank.write_end       == u_mutant.u_desc_bank.write_end);
        assert (u_gold.u_desc_bank.write_whole     == u_mutant.u_desc_bank.write_whole);
        assert (u_gold.u_desc_bank.error_owed      == u_mutant.u_desc_bank.error_owed);
        assert (u_gold.u_desc_bank.flag_active     == u_mutant.u_desc_bank.flag_active);
        assert (u_gold.u_desc_bank.flag_pending    == u_mutant.u_desc_bank.flag_pending);
        assert (u_gold.u_desc_bank.flag_torn       == u_mutant.u_desc_bank.flag_torn);
        assert (u_gold.u_desc_bank.evt_desc_error  == u_mutant.u_desc_bank.evt_desc_error);
        assert (u_gold.u_desc_bank.read_returning  == u_mutant.u_desc_bank.read_returning);
        assert (u_gold.u_desc_bank.read_data       == u_mutant.u_desc_bank.read_data);
        assert (u_gold.u_sequencer.setup           == u_mutant.u_sequencer.setup);
        assert (u_gold.u_sequencer.step            == u_mutant.u_sequencer.step);
        assert (u_gold.u_sequencer.running         == u_mutant.u_sequencer.running);
        assert (u_gold.u_sequencer.started         == u_mutant.u_sequencer.started);
        assert (u_gold.u_sequencer.divide_first    == u_mutant.u_sequencer.divide_first);
        assert (u_gold.u_sequencer.cycle_count     == u_mutant.u_sequencer.cycle_count);
        assert (u_gold.u_sequencer.numerology      == u_mutant.u_sequencer.numerology);
        assert (u_gold.u_sequencer.dividend        == u_mutant.u_sequencer.dividend);
        assert (u_gold.u_sequencer.read_state      == u_mutant.u_sequencer.read_state);
        assert (u_gold.u_sequencer.read_address    == u_mutant.u_sequencer.read_address);
        assert (u_gold.u_sequencer.read_lane       == u_mutant.u_sequencer.read_lane);
        assert (u_gold.u_sequencer.read_shadow     == u_mutant.u_sequencer.read_shadow);
        assert (u_gold.u_sequencer.read_word       == u_mutant.u_sequencer.read_word);
        assert (u_gold.u_sequencer.read_group      == u_mutant.u_sequencer.read_group);
        assert (u_gold.u_sequencer.tag_state       == u_mutant.u_sequencer.tag_state);
        assert (u_gold.u_sequencer.tag_lane        == u_mutant.u_sequencer.tag_lane);
        assert (u_gold.u_sequencer.tag_shadow      == u_mutant.u_sequencer.tag_shadow);
        assert (u_gold.u_sequencer.tag_word        == u_mutant.u_sequencer.tag_word);
        assert (u_gold.u_sequencer.tag_group       == u_mutant.u_sequencer.tag_group);
        assert (u_gold.u_sequencer.stream_valid    == u_mutant.u_sequencer.stream_valid);
        assert (u_gold.u_sequencer.stream_pass     == u_mutant.u_sequencer.stream_pass);
        assert (u_gold.u_sequencer.stream_final    == u_mutant.u_sequencer.stream_final);
        assert (u_gold.u_sequencer.stream_symbol   == u_mutant.u_sequencer.stream_symbol);
        assert (u_gold.u_sequencer.stream_word     == u_mutant.u_sequencer.stream_word);
        assert (u_gold.u_sequencer.pass1_enable    == u_mutant.u_sequencer.pass1_enable);
        assert (u_gold.u_sequencer.s1_valid        == u_mutant.u_sequencer.s1_valid);
        assert (u_gold.u_sequencer.s1_pass         == u_mutant.u_sequencer.s1_pass);
        assert (u_gold.u_sequencer.s1_final        == u_mutant.u_sequencer.s1_final);
        assert (u_gold.u_sequencer.s1_symbol       == u_mutant.u_sequencer.s1_symbol);
        assert (u_gold.u_sequencer.s1_word         == u_mutant.u_sequencer.s1_word);
        assert (u_gold.u_sequencer.read_enable     == u_mutant.u_sequencer.read_enable);
        assert (u_gold.u_sequencer.load_lane       == u_mutant.u_sequencer.load_lane);
        assert (u_gold.u_sequencer.load_shadow     == u_mutant.u_sequencer.load_shadow);
        assert (u_gold.u_sequencer.load_group      == u_mutant.u_sequencer.load_group);
        assert (u_gold.u_sequencer.context_copy    == u_mutant.u_sequencer.context_copy);
        assert (u_gold.u_sequencer.lane_enable     == u_mutant.u_sequencer.lane_enable);
        assert (u_gold.u_sequencer.symbol_select   == u_mutant.u_sequencer.symbol_select);
        assert (u_gold.u_sequencer.word_select     == u_mutant.u_sequencer.word_select);
        assert (u_gold.u_sequencer.phase_select    == u_mutant.u_sequencer.phase_select);
        assert (u_gold.u_sequencer.seg_valid       == u_mutant.u_sequencer.seg_valid);
        assert (u_gold.u_sequencer.seg_symbol      == u_mutant.u_sequencer.seg_symbol);
        assert (u_gold.u_sequencer.seg_word        == u_mutant.u_sequencer.seg_word);
        assert (u_gold.u_sequencer.seg_pass        == u_mutant.u_sequencer.seg_pass);
        assert (u_gold.u_sequencer.seg_final       == u_mutant.u_sequencer.seg_final);
        assert (u_gold.u_sequencer.cmp_start       == u_mutant.u_sequencer.cmp_start);
        assert (u_gold.u_sequencer.cmp_buffer      == u_mutant.u_sequencer.cmp_buffer);
        assert (u_gold.u_sequencer.cmp_sfn         == u_mutant.u_sequencer.cmp_sfn);
        assert (u_gold.u_sequencer.cmp_slot        == u_mutant.u_sequencer.cmp_slot);
        assert (u_gold.u_sequencer.cmp_n_prb       == u_mutant.u_sequencer.cmp_n_prb);
        assert (u_gold.u_sequencer.cmp_abort       == u_mutant.u_sequencer.cmp_abort);
        assert (u_gold.u_sequencer.grp_valid       == u_mutant.u_sequencer.grp_valid);
        assert (u_gold.u_sequencer.grp_index       == u_mutant.u_sequencer.grp_index);
        assert (u_gold.u_sequencer.evt_overrun     == u_mutant.u_sequencer.evt_overrun);
        assert (u_gold.u_sequencer.compile_valid   == u_mutant.u_sequencer.compile_valid);
        assert (u_gold.u_sequencer.compile_cycles  == u_mutant.u_sequencer.compile_cycles);
        assert (u_gold.u_union.edge_word           == u_mutant.u_union.edge_word);
        assert (u_gold.u_union.edge_bit            == u_mutant.u_union.edge_bit);
        assert (u_gold.u_union.wr_valid            == u_mutant.u_union.wr_valid);
        assert (u_gold.u_union.wr_symbol           == u_mutant.u_union.wr_symbol);
        assert (u_gold.u_union.wr_word             == u_mutant.u_union.wr_word);
        assert (u_gold.u_union.wr_pass             == u_mutant.u_union.wr_pass);
        assert (u_gold.u_union.wr_final            == u_mutant.u_union.wr_final);
        assert (u_gold.u_union.wr_data             == u_mutant.u_union.wr_data);
        assert (u_gold.u_mask_buffer.buffer_state  == u_mutant.u_mask_buffer.buffer_state);
        assert (u_gold.u_mask_buffer.buffer_slot   == u_mutant.u_mask_buffer.buffer_slot);
        assert (u_gold.u_mask_buffer.latest_buffer == u_mutant.u_mask_buffer.latest_buffer);
        assert (u_gold.u_mask_buffer.cmp_done      == u_mutant.u_mask_buffer.cmp_done);
        assert (u_gold.u_mask_buffer.write_address == u_mutant.u_mask_buffer.write_address);
        assert (u_gold.u_mask_buffer.write_data    == u_mutant.u_mask_buffer.write_data);
        assert (u_gold.u_mask_buffer.macro_address[7:0]   == u_mutant.u_mask_buffer.macro_address[7:0]);
        assert (u_gold.u_mask_buffer.macro_address[31:16] == u_mutant.u_mask_buffer.macro_address[31:16]);
        assert (u_gold.u_mask_buffer.macro_ce[0]      == u_mutant.u_mask_buffer.macro_ce[0]);
        assert (u_gold.u_mask_buffer.macro_ce[3:2]    == u_mutant.u_mask_buffer.macro_ce[3:2]);
        assert (u_gold.u_mask_buffer.macro_we[0]      == u_mutant.u_mask_buffer.macro_we[0]);
        assert (u_gold.u_mask_buffer.macro_we[3:2]    == u_mutant.u_mask_buffer.macro_we[3:2]);
        assert (u_gold.u_mask_buffer.macro_merge[0]   == u_mutant.u_mask_buffer.macro_merge[0]);
        assert (u_gold.u_mask_buffer.macro_merge[3:2] == u_mutant.u_mask_buffer.macro_merge[3:2]);
        assert (u_gold.u_mask_buffer.readout_read  == u_mutant.u_mask_buffer.readout_read);
        assert (u_gold.u_mask_buffer.read_select   == u_mutant.u_mask_buffer.read_select);
        assert (u_gold.u_mask_buffer.count_load    == u_mutant.u_mask_buffer.count_load);
        assert (u_gold.u_mask_buffer.count_first   == u_mutant.u_mask_buffer.count_first);
        assert (u_gold.u_mask_buffer.count_end     == u_mutant.u_mask_buffer.count_end);
        assert (u_gold.u_mask_buffer.count_last    == u_mutant.u_mask_buffer.count_last);
        assert (u_gold.u_mask_buffer.written       == u_mutant.u_mask_buffer.written);
        assert (u_gold.u_mask_buffer.word_valid    == u_mutant.u_mask_buffer.word_valid);
        assert (u_gold.u_mask_buffer.word_first    == u_mutant.u_mask_buffer.word_first);
        assert (u_gold.u_mask_buffer.word_end      == u_mutant.u_mask_buffer.word_end);
        assert (u_gold.u_mask_buffer.word_last     == u_mutant.u_mask_buffer.word_last);
        assert (u_gold.u_mask_buffer.partial_valid == u_mutant.u_mask_buffer.partial_valid);
        assert (u_gold.u_mask_buffer.partial_first == u_mutant.u_mask_buffer.partial_first);
        assert (u_gold.u_mask_buffer.partial_end   == u_mutant.u_mask_buffer.partial_end);
        assert (u_gold.u_mask_buffer.partial_last  == u_mutant.u_mask_buffer.partial_last);
        assert (u_gold.u_mask_buffer.partial       == u_mutant.u_mask_buffer.partial);
        assert (u_gold.u_mask_buffer.zeros_valid   == u_mutant.u_mask_buffer.zeros_valid);
        assert (u_gold.u_mask_buffer.zeros_first   == u_mutant.u_mask_buffer.zeros_first);
        assert (u_gold.u_mask_buffer.zeros_end     == u_mutant.u_mask_buffer.zeros_end);
        assert (u_gold.u_mask_buffer.zeros_last    == u_mutant.u_mask_buffer.zeros_last);
        assert (u_gold.u_mask_buffer.word_zeros    == u_mutant.u_mask_buffer.word_zeros);
        assert (u_gold.u_mask_buffer.symbol_zeros  == u_mutant.u_mask_buffer.symbol_zeros);
        assert (u_gold.u_mask_buffer.count_queue   == u_mutant.u_mask_buffer.count_queue);
        assert (u_gold.u_mask_buffer.symbol_valid  == u_mutant.u_mask_buffer.symbol_valid);
        assert (u_gold.u_mask_buffer.symbol_index  == u_mutant.u_mask_buffer.symbol_index);
        assert (u_gold.u_readout.current_slot      == u_mutant.u_readout.current_slot);
        assert (u_gold.u_readout.valid_e3          == u_mutant.u_readout.valid_e3);
        assert (u_gold.u_readout.evt_not_ready     == u_mutant.u_readout.evt_not_ready);
        assert (u_gold.u_readout.word_e3           == u_mutant.u_readout.word_e3);
        assert (u_gold.u_readout.group_select_e3   == u_mutant.u_readout.group_select_e3);
        assert (u_gold.u_readout.valid_e4          == u_mutant.u_readout.valid_e4);
        assert (u_gold.u_readout.not_ready_e4      == u_mutant.u_readout.not_ready_e4);
        assert (u_gold.u_readout.window_e4         == u_mutant.u_readout.window_e4);
        assert (u_gold.u_readout.phase_e4          == u_mutant.u_readout.phase_e4);
        assert (u_gold.u_readout.valid_e5          == u_mutant.u_readout.valid_e5);
        assert (u_gold.u_readout.word_e5           == u_mutant.u_readout.word_e5);
        assert (u_gold.u_readout.valid_e6          == u_mutant.u_readout.valid_e6);
        assert (u_gold.u_readout.word_e6           == u_mutant.u_readout.word_e6);
        assert (u_gold.u_readout.partial_e6        == u_mutant.u_readout.partial_e6);
    end

    genvar p;
    genvar b;
    genvar m;
    generate
        for (p = 0; p < 2 * LANES; p = p + 1) begin : gen_pattern
            always @(*) begin
                assert (u_gold.u_sequencer.gen_pattern[p].period    == u_mutant.u_sequencer.gen_pattern[p].period);
                assert (u_gold.u_sequencer.gen_pattern[p].offset    == u_mutant.u_sequencer.gen_pattern[p].offset);
                assert (u_gold.u_sequencer.gen_pattern[p].remainder == u_mutant.u_sequencer.gen_pattern[p].remainder);
            end

            if (p >= LANES) begin : gen_pass1
                always @(*) begin
                    assert (u_gold.u_sequencer.gen_pattern[p].gen_pass1.present == u_mutant.u_sequencer.gen_pattern[p].gen_pass1.present);
                end
            end
        end

        for (b = 0; b < 2; b = b + 1) begin : gen_copy
            for (m = 0; m < 10; m = m + 1) begin : gen_word
                always @(*) begin
                    assert (u_gold.u_mask_buffer.g_copy[b].g_word[m].bits == u_mutant.u_mask_buffer.g_copy[b].g_word[m].bits);
                end
            end
        end
    endgenerate

endmodule
