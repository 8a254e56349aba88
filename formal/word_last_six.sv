// ----------------------------------------------------------------------
// word_last_six.sv  miter for word_last at pattern word 6
// ----------------------------------------------------------------------

`include "reoc_ports.svh"

module word_last_six (
    `REOC_PART_INPUTS,
    input  wire [255:0] idle_data
);

    localparam LANES = 6;

    // Functional mode, as sign-off holds the clock gates' test pin
    always @(*) begin
        assume (!scan_en);
    end

    // ------------------------------------------------------------------
    // Original and mutant partitions on the same inputs
    // ------------------------------------------------------------------

    // The proof script cuts out the six SRAMs and the window and segment
    // registers of the lanes. The mutant reads the original's mask macros
    // and lane segments, which are free, and both copies read the shared
    // descriptor arrays below. The lanes keep their contexts. The inputs of
    // the cut blocks, which are the mask macros' pins and the lanes' active
    // contexts, enables and selects, are proved equal.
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
    // Descriptor banks D0 and D1
    // ------------------------------------------------------------------

    // One array a bank serves both copies, because the mutant reads the
    // image words later than the original. Only the original's pins write
    // it, and the mutant's write pins are proved equal below. The copies
    // also share the array's unknown start, which is safe because the
    // sequencer reads only words of an image that was written whole before
    // its commit. A read returns the word held before the edge, and a cycle
    // without an access leaves free data, as in the fakeram model.
    reg [63:0] bank0 [0:255];
    reg [63:0] bank1 [0:255];

    reg [63:0] bank0_gold_rdata;
    reg [63:0] bank1_gold_rdata;
    reg [63:0] bank0_mutant_rdata;
    reg [63:0] bank1_mutant_rdata;

    always @(posedge clk_core) begin
        if (u_gold.u_desc_bank.u_bank0.macro_ce && u_gold.u_desc_bank.u_bank0.macro_we)
            bank0[u_gold.u_desc_bank.u_bank0.addr] <= u_gold.u_desc_bank.u_bank0.wdata;
        if (u_gold.u_desc_bank.u_bank1.macro_ce && u_gold.u_desc_bank.u_bank1.macro_we)
            bank1[u_gold.u_desc_bank.u_bank1.addr] <= u_gold.u_desc_bank.u_bank1.wdata;
    end

    always @(posedge clk_core) begin
        bank0_gold_rdata   <= u_gold.u_desc_bank.u_bank0.macro_ce   ? bank0[u_gold.u_desc_bank.u_bank0.addr]   : idle_data[63:0];
        bank1_gold_rdata   <= u_gold.u_desc_bank.u_bank1.macro_ce   ? bank1[u_gold.u_desc_bank.u_bank1.addr]   : idle_data[127:64];
        bank0_mutant_rdata <= u_mutant.u_desc_bank.u_bank0.macro_ce ? bank0[u_mutant.u_desc_bank.u_bank0.addr] : idle_data[191:128];
        bank1_mutant_rdata <= u_mutant.u_desc_bank.u_bank1.macro_ce ? bank1[u_mutant.u_desc_bank.u_bank1.addr] : idle_data[255:192];
    end

    `define REOC_WRITE_PINS(path) \
        assert ((u_gold.path.macro_ce && u_gold.path.macro_we) == (u_mutant.path.macro_ce && u_mutant.path.macro_we)); \
        if (u_gold.path.macro_ce && u_gold.path.macro_we) begin \
            assert (u_gold.path.addr  == u_mutant.path.addr); \
            assert (u_gold.path.wdata == u_mutant.path.wdata); \
        end

    always @(*) begin
        `REOC_WRITE_PINS(u_desc_bank.u_bank0)
        `REOC_WRITE_PINS(u_desc_bank.u_bank1)
    end

    // The active bank, which the sequencer reads
    wire active_bank = u_gold.u_desc_bank.active_bank;

    function automatic [63:0] image(input [7:0] address);
        image = active_bank ? bank1[address] : bank0[address];
    endfunction

    wire [63:0] gold_rdata   = active_bank ? bank1_gold_rdata   : bank0_gold_rdata;
    wire [63:0] mutant_rdata = active_bank ? bank1_mutant_rdata : bank0_mutant_rdata;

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
        `REOC_SRAM_PINS(u_mask_buffer.u_m0)
        `REOC_SRAM_PINS(u_mask_buffer.u_m1)
        `REOC_SRAM_PINS(u_mask_buffer.u_m2)
        `REOC_SRAM_PINS(u_mask_buffer.u_m3)
    end

    // ------------------------------------------------------------------
    // Cycles since the strobe of the running compile
    // ------------------------------------------------------------------

    // 0 after a reset or a strobe that starts nothing, 1 in the cycle after
    // a strobe that starts a compile, held at 127 from then on
    localparam [6:0] SINCE_FULL = 7'd127;

    reg [6:0] since;

    always @(posedge clk_core) begin
        if (!u_gold.rst_n)
            since <= 7'd0;
        else if (u_gold.req_slot_e2)
            since <= u_gold.u_sequencer.start ? 7'd1 : 7'd0;
        else if (since != 7'd0 && since != SINCE_FULL)
            since <= since + 7'd1;
    end

    // ------------------------------------------------------------------
    // Image read schedule
    // ------------------------------------------------------------------

    // The configuration word at 1, the twelve headers at 2 to 13, then
    // every bitmap word of the pass 0 patterns lane by lane from 14, the
    // ten group words, and the pass 1 bitmaps. The original reads five
    // words a bitmap and the mutant seven.
    localparam [2:0] READ_IDLE   = 3'd0;
    localparam [2:0] READ_CONFIG = 3'd1;
    localparam [2:0] READ_HEADER = 3'd2;
    localparam [2:0] READ_BITMAP = 3'd3;
    localparam [2:0] READ_GROUP  = 3'd4;

    localparam [6:0] GOLD_WORDS   = 7'd5;
    localparam [6:0] MUTANT_WORDS = 7'd7;

    function automatic [2:0] sweep_word(input [6:0] index);
        sweep_word = (index >= 7'd36) ? 3'd6 :
                     (index >= 7'd30) ? 3'd5 :
                     (index >= 7'd24) ? 3'd4 :
                     (index >= 7'd18) ? 3'd3 :
                     (index >= 7'd12) ? 3'd2 :
                     (index >= 7'd6)  ? 3'd1 : 3'd0;
    endfunction

    function automatic [2:0] sweep_lane(input [6:0] index);
        reg [6:0] word;
        begin
            word       = {4'd0, sweep_word(index)};
            sweep_lane = index[2:0] - word[2:0] * 3'd6;
        end
    endfunction

    function automatic [6:0] group_first(input [6:0] words);
        group_first = 7'd14 + words * 7'd6;
    endfunction

    function automatic [6:0] shadow_first(input [6:0] words);
        shadow_first = 7'd24 + words * 7'd6;
    endfunction

    function automatic [6:0] read_end(input [6:0] words);
        read_end = 7'd24 + words * 7'd12;
    endfunction

    // {state, enable, lane, shadow, word, group, address}
    function automatic [22:0] read_plan(input [6:0] at, input [6:0] words);
        reg [2:0] state;
        reg       enable;
        reg [2:0] lane;
        reg       shadow;
        reg [2:0] word;
        reg [3:0] group;
        reg [7:0] address;
        reg [6:0] index;
        begin
            state   = READ_IDLE;
            enable  = 1'b0;
            lane    = 3'd0;
            shadow  = 1'b1;
            word    = 3'd0;
            group   = 4'd10;
            address = 8'd1;
            index   = 7'd0;
            if (at == 7'd1) begin
                state   = READ_CONFIG;
                enable  = 1'b1;
                shadow  = 1'b0;
                group   = 4'd0;
                address = 8'd0;
            end else if (at < 7'd14) begin
                index   = at - 7'd2;
                state   = READ_HEADER;
                enable  = 1'b1;
                lane    = (index >= 7'd6) ? index[2:0] - 3'd6 : index[2:0];
                shadow  = index >= 7'd6;
                group   = 4'd0;
                address = 8'd16 + {index[4:0], 3'b000};
            end else if (at < group_first(words)) begin
                index   = at - 7'd14;
                state   = READ_BITMAP;
                enable  = 1'b1;
                lane    = sweep_lane(index);
                shadow  = 1'b0;
                word    = sweep_word(index);
                group   = 4'd0;
                address = {2'd0, 3'd2 + sweep_lane(index), 3'd0} + {5'd0, sweep_word(index)} + 8'd1;
            end else if (at < shadow_first(words)) begin
                index   = at - group_first(words);
                state   = READ_GROUP;
                enable  = 1'b1;
                shadow  = 1'b0;
                group   = index[3:0];
                address = 8'd1 + {4'd0, index[3:0]};
            end else if (at < read_end(words)) begin
                index   = at - shadow_first(words);
                state   = READ_BITMAP;
                enable  = 1'b1;
                lane    = sweep_lane(index);
                word    = sweep_word(index);
                address = {1'b0, 4'd8 + {1'b0, sweep_lane(index)}, 3'd0} + {5'd0, sweep_word(index)} + 8'd1;
            end
            read_plan = {state, enable, lane, shadow, word, group, address};
        end
    endfunction

    `define PLAN_STATE(plan)   plan[22:20]
    `define PLAN_ENABLE(plan)  plan[19]
    `define PLAN_LANE(plan)    plan[18:16]
    `define PLAN_SHADOW(plan)  plan[15]
    `define PLAN_WORD(plan)    plan[14:12]
    `define PLAN_GROUP(plan)   plan[11:8]
    `define PLAN_ADDRESS(plan) plan[7:0]

    wire [22:0] gold_plan0   = read_plan(since, GOLD_WORDS);
    wire [22:0] gold_plan1   = read_plan(since - 7'd1, GOLD_WORDS);
    wire [22:0] gold_plan2   = read_plan(since - 7'd2, GOLD_WORDS);
    wire [22:0] mutant_plan0 = read_plan(since, MUTANT_WORDS);
    wire [22:0] mutant_plan1 = read_plan(since - 7'd1, MUTANT_WORDS);
    wire [22:0] mutant_plan2 = read_plan(since - 7'd2, MUTANT_WORDS);

    // The read, tag and load registers of one copy follow its plan, and
    // every word that reaches the load registers is the image word.
    `define REOC_READS(side, plan0, plan1, plan2) \
        if (since == 7'd0) begin \
            assert (u_``side.u_sequencer.read_state == READ_IDLE); \
            assert (!u_``side.u_sequencer.read_enable); \
            assert (u_``side.u_sequencer.tag_state == READ_IDLE); \
        end else begin \
            assert (u_``side.u_sequencer.read_state   == `PLAN_STATE(plan0)); \
            assert (u_``side.u_sequencer.read_enable  == `PLAN_ENABLE(plan0)); \
            assert (u_``side.u_sequencer.read_lane    == `PLAN_LANE(plan0)); \
            assert (u_``side.u_sequencer.read_shadow  == `PLAN_SHADOW(plan0)); \
            assert (u_``side.u_sequencer.read_word    == `PLAN_WORD(plan0)); \
            assert (u_``side.u_sequencer.read_group   == `PLAN_GROUP(plan0)); \
            assert (u_``side.u_sequencer.read_address == `PLAN_ADDRESS(plan0)); \
        end \
        if (since <= 7'd1) begin \
            assert (u_``side.u_sequencer.tag_state == READ_IDLE); \
        end else begin \
            assert (u_``side.u_sequencer.tag_state  == `PLAN_STATE(plan1)); \
            assert (u_``side.u_sequencer.tag_lane   == `PLAN_LANE(plan1)); \
            assert (u_``side.u_sequencer.tag_shadow == `PLAN_SHADOW(plan1)); \
            assert (u_``side.u_sequencer.tag_word   == `PLAN_WORD(plan1)); \
            assert (u_``side.u_sequencer.tag_group  == `PLAN_GROUP(plan1)); \
            assert (u_``side.u_desc_bank.read_returning == `PLAN_ENABLE(plan1)); \
            if (`PLAN_ENABLE(plan1)) \
                assert (side``_rdata == image(`PLAN_ADDRESS(plan1))); \
        end \
        if (since <= 7'd2) begin \
            assert (u_``side.u_sequencer.load_lane  == {LANES{1'b0}}); \
            assert (u_``side.u_sequencer.load_group == 6'd0); \
            assert (!u_``side.u_sequencer.grp_valid); \
        end else begin \
            assert (u_``side.u_sequencer.load_lane == ((`PLAN_STATE(plan2) == READ_HEADER || `PLAN_STATE(plan2) == READ_BITMAP) \
                                                       ? ({{(LANES-1){1'b0}}, 1'b1} << `PLAN_LANE(plan2)) : {LANES{1'b0}})); \
            assert (u_``side.u_sequencer.load_group == {`PLAN_STATE(plan2) == READ_BITMAP && `PLAN_WORD(plan2) == 3'd4, \
                                                        `PLAN_STATE(plan2) == READ_BITMAP && `PLAN_WORD(plan2) == 3'd3, \
                                                        `PLAN_STATE(plan2) == READ_BITMAP && `PLAN_WORD(plan2) == 3'd2, \
                                                        `PLAN_STATE(plan2) == READ_BITMAP && `PLAN_WORD(plan2) == 3'd1, \
                                                        `PLAN_STATE(plan2) == READ_BITMAP && `PLAN_WORD(plan2) == 3'd0, \
                                                        `PLAN_STATE(plan2) == READ_HEADER}); \
            assert (u_``side.u_sequencer.grp_valid   == (`PLAN_STATE(plan2) == READ_GROUP)); \
            assert (u_``side.u_sequencer.load_shadow == `PLAN_SHADOW(plan2)); \
            assert (u_``side.u_sequencer.grp_index   == `PLAN_GROUP(plan2)); \
            if (`PLAN_ENABLE(plan2)) \
                assert (u_``side.u_desc_bank.read_data == image(`PLAN_ADDRESS(plan2))); \
        end

    always @(*) begin
        `REOC_READS(gold, gold_plan0, gold_plan1, gold_plan2)
        `REOC_READS(mutant, mutant_plan0, mutant_plan1, mutant_plan2)
    end

    // ------------------------------------------------------------------
    // Compile steps and word stream against the count
    // ------------------------------------------------------------------

    wire [6:0] stream_index = since - 7'd34;

    function automatic [3:0] index_symbol(input [6:0] index);
        index_symbol = (index >= 7'd78) ? 4'd3 :
                       (index >= 7'd52) ? 4'd2 :
                       (index >= 7'd26) ? 4'd1 : 4'd0;
    endfunction

    function automatic [8:0] position(input [3:0] symbol, input [4:0] word);
        position = {symbol, 4'd0} + {symbol, 3'd0} + {symbol, 1'b0} + {4'd0, word};
    endfunction

    always @(*) begin
        if (u_gold.u_sequencer.setup)
            assert (since >= 7'd1 && since <= 7'd33);
        if (u_gold.u_sequencer.cmp_start)
            assert (since == 7'd5);
        if (u_gold.u_sequencer.stream_valid || u_gold.u_sequencer.context_copy)
            assert (since >= 7'd34);
        if (since >= 7'd2)
            assert (!u_gold.u_sequencer.cmp_abort);
    end

    always @(*) begin
        if (since == 7'd0) begin
            assert (!u_gold.u_sequencer.setup);
            assert (!u_gold.u_sequencer.stream_valid);
            assert (!u_gold.u_sequencer.context_copy);
        end else if (since <= 7'd33) begin
            assert (u_gold.u_sequencer.setup);
            assert (u_gold.u_sequencer.step == {1'b0, since[5:0]});
            assert (!u_gold.u_sequencer.stream_valid);
            assert (!u_gold.u_sequencer.context_copy);
        end else if (since != SINCE_FULL) begin
            assert (!u_gold.u_sequencer.setup);
            assert (u_gold.u_sequencer.stream_valid);
            assert (!u_gold.u_sequencer.stream_pass);
            assert (!u_gold.u_sequencer.context_copy);
            assert (position(u_gold.u_sequencer.stream_symbol, u_gold.u_sequencer.stream_word) == {2'd0, stream_index});
            assert (u_gold.u_sequencer.stream_symbol == index_symbol(stream_index));
            assert (u_gold.u_sequencer.symbol_select == (14'd1 << u_gold.u_sequencer.stream_symbol));
            assert (u_gold.u_sequencer.word_select == (26'd1 << u_gold.u_sequencer.stream_word));
        end else begin
            assert (!u_gold.u_sequencer.setup);
        end
    end

    // The stages behind the stream run 1, 2 and 3 cycles late, and the
    // word bus register holds a word from before the strobe at most one
    // cycle after it
    wire [8:0] s1_position  = position(u_gold.u_sequencer.s1_symbol, u_gold.u_sequencer.s1_word);
    wire [8:0] seg_position = position(u_gold.u_sequencer.seg_symbol, u_gold.u_sequencer.seg_word);
    wire [8:0] wr_position  = position(u_gold.u_union.wr_symbol, u_gold.u_union.wr_word);

    always @(*) begin
        if (u_gold.u_sequencer.s1_valid)
            assert (since >= 7'd35);
        if (u_gold.u_sequencer.seg_valid)
            assert (since >= 7'd36);
        if (u_gold.u_union.wr_valid)
            assert (since >= 7'd37 || since <= 7'd1);
        if (u_gold.u_mask_buffer.count_load)
            assert (since >= 7'd38 || since <= 7'd2);
        if (since >= 7'd35 && since != SINCE_FULL) begin
            assert (u_gold.u_sequencer.s1_valid && !u_gold.u_sequencer.s1_pass);
            assert (s1_position == {2'd0, since - 7'd35});
        end
        if (since >= 7'd36 && since != SINCE_FULL) begin
            assert (u_gold.u_sequencer.seg_valid && !u_gold.u_sequencer.seg_pass);
            assert (seg_position == {2'd0, since - 7'd36});
        end
        if (since >= 7'd37 && since != SINCE_FULL) begin
            assert (u_gold.u_union.wr_valid && !u_gold.u_union.wr_pass);
            assert (wr_position == {2'd0, since - 7'd37});
        end
        if (u_gold.u_mask_buffer.count_load && u_gold.u_mask_buffer.count_last)
            assert (since == SINCE_FULL || since <= 7'd2);
        if (u_gold.u_mask_buffer.cmp_done)
            assert (since == SINCE_FULL || since <= 7'd3);
    end

    // The claim is at step 5, so from 6 on the latest buffer is this
    // compile's own
    wire [1:0] state0 = u_gold.u_mask_buffer.buffer_state[1:0];
    wire [1:0] state1 = u_gold.u_mask_buffer.buffer_state[3:2];
    wire       latest = u_gold.u_mask_buffer.latest_buffer;

    localparam [1:0] EMPTY     = 2'd0;
    localparam [1:0] COMPILING = 2'd1;
    localparam [1:0] READY     = 2'd2;

    always @(*) begin
        assert (state0 != 2'd3 && state1 != 2'd3);
        if (state0 == COMPILING)
            assert (!latest && (u_gold.u_sequencer.started || u_gold.u_sequencer.cmp_abort));
        if (state1 == COMPILING)
            assert (latest && (u_gold.u_sequencer.started || u_gold.u_sequencer.cmp_abort));
        if ((latest ? state1 : state0) == COMPILING)
            assert (u_gold.u_sequencer.cmp_abort || since >= 7'd6);
        if (since >= 7'd6) begin
            if (latest)
                assert (state1 == COMPILING || state1 == READY);
            else
                assert (state0 == COMPILING || state0 == READY);
        end
        if (since >= 7'd6 && since != SINCE_FULL) begin
            if (latest)
                assert (state1 == COMPILING);
            else
                assert (state0 == COMPILING);
        end
    end

    // ------------------------------------------------------------------
    // Pass 1 contexts in the lanes
    // ------------------------------------------------------------------

    // Word m of lane l is read at shadow_first + 6*m + l and held from
    // three cycles later. From then until the next strobe it is the image
    // word, in both copies. The context copy comes only at SINCE_FULL.
    genvar l;
    genvar m;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_lane
            for (m = 0; m < 5; m = m + 1) begin : gen_word
                localparam WIDTH = (m == 4) ? 19 : 64;
                localparam [7:0] ADDRESS = 8 * (8 + l) + m + 1;
                localparam [6:0] OFFSET  = 6 * m + l + 3;

                wire [63:0] word = image(ADDRESS);

                always @(*) begin
                    if (since >= shadow_first(GOLD_WORDS) + OFFSET)
                        assert (u_gold.gen_lane[l].u_lane.gen_word[m].shadow_word == word[WIDTH-1:0]);
                    if (since >= shadow_first(MUTANT_WORDS) + OFFSET)
                        assert (u_mutant.gen_lane[l].u_lane.gen_word[m].shadow_word == word[WIDTH-1:0]);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Group bitmap copies
    // ------------------------------------------------------------------

    // Group word m is read at group_first + m and held from three cycles
    // later in the latest buffer. A copy that differs belongs to a buffer
    // that is empty, or compiling with the mutant's load still to come,
    // and no buffer in that state is read.
    wire early_stream = !u_gold.u_sequencer.context_copy
                      && !(u_gold.u_mask_buffer.count_load && u_gold.u_mask_buffer.count_last)
                      && (!u_gold.u_union.wr_valid || (!u_gold.u_union.wr_pass && wr_position < 9'd100))
                      && (!u_gold.u_sequencer.seg_valid || (!u_gold.u_sequencer.seg_pass && seg_position < 9'd100))
                      && (!u_gold.u_sequencer.s1_valid || (!u_gold.u_sequencer.s1_pass && s1_position < 9'd100));

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : gen_copy
            for (m = 0; m < 10; m = m + 1) begin : gen_word
                localparam WIDTH = (m % 5 == 4) ? 19 : 64;
                localparam [7:0] ADDRESS = m + 1;
                localparam [6:0] OFFSET  = m + 3;

                wire [63:0] word  = image(ADDRESS);
                wire [1:0]  state = u_gold.u_mask_buffer.buffer_state[2*b +: 2];
                wire        read  = u_gold.u_readout.group_select_e3[2*b +: 2] != 2'b00;

                wire [WIDTH-1:0] gold_bits   = u_gold.u_mask_buffer.g_copy[b].g_word[m].bits;
                wire [WIDTH-1:0] mutant_bits = u_mutant.u_mask_buffer.g_copy[b].g_word[m].bits;

                always @(*) begin
                    if (since >= 7'd6 && latest == b && since >= group_first(GOLD_WORDS) + OFFSET)
                        assert (gold_bits == word[WIDTH-1:0]);
                    if (since >= 7'd6 && latest == b && since >= group_first(MUTANT_WORDS) + OFFSET)
                        assert (mutant_bits == word[WIDTH-1:0]);
                    if (gold_bits != mutant_bits) begin
                        assert (state != READY);
                        assert (!read);
                        if (state == COMPILING) begin
                            assert (latest == b);
                            assert (since < group_first(MUTANT_WORDS) + OFFSET);
                            assert (early_stream);
                        end
                    end
                end
            end
        end
    endgenerate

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
        assert (u_gold.u_sequencer.setup           == u_mutant.u_sequencer.setup);
        assert (u_gold.u_sequencer.step            == u_mutant.u_sequencer.step);
        assert (u_gold.u_sequencer.running         == u_mutant.u_sequencer.running);
        assert (u_gold.u_sequencer.started         == u_mutant.u_sequencer.started);
        assert (u_gold.u_sequencer.divide_first    == u_mutant.u_sequencer.divide_first);
        assert (u_gold.u_sequencer.cycle_count     == u_mutant.u_sequencer.cycle_count);
        assert (u_gold.u_sequencer.numerology      == u_mutant.u_sequencer.numerology);
        assert (u_gold.u_sequencer.dividend        == u_mutant.u_sequencer.dividend);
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
        assert (u_gold.u_mask_buffer.macro_address == u_mutant.u_mask_buffer.macro_address);
        assert (u_gold.u_mask_buffer.macro_ce      == u_mutant.u_mask_buffer.macro_ce);
        assert (u_gold.u_mask_buffer.macro_we      == u_mutant.u_mask_buffer.macro_we);
        assert (u_gold.u_mask_buffer.macro_merge   == u_mutant.u_mask_buffer.macro_merge);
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

        for (l = 0; l < LANES; l = l + 1) begin : gen_lane_state
            always @(*) begin
                assert (u_gold.gen_lane[l].u_lane.shadow_on == u_mutant.gen_lane[l].u_lane.shadow_on);
                assert (u_gold.gen_lane[l].u_lane.shadow_re == u_mutant.gen_lane[l].u_lane.shadow_re);
                assert (u_gold.gen_lane[l].u_lane.active_on == u_mutant.gen_lane[l].u_lane.active_on);
                assert (u_gold.gen_lane[l].u_lane.active_re == u_mutant.gen_lane[l].u_lane.active_re);
            end

            for (m = 0; m < 5; m = m + 1) begin : gen_word
                always @(*) begin
                    assert (u_gold.gen_lane[l].u_lane.gen_word[m].active_word == u_mutant.gen_lane[l].u_lane.gen_word[m].active_word);
                end
            end
        end
    endgenerate

endmodule
