// ----------------------------------------------------------------------
// req_slot_e2_no_reset.sv  miter for req_slot_e2 without its reset
// ----------------------------------------------------------------------

`include "reoc_ports.svh"

module req_slot_e2_no_reset (
    `REOC_PART_INPUTS
);

    localparam LANES = 6;

    // Functional mode, as sign-off holds the clock gates' test pin
    always @(*) begin
        assume (!scan_en);
    end

    // ------------------------------------------------------------------
    // Original and mutant partitions on the same inputs
    // ------------------------------------------------------------------

    // The proof script cuts out the lanes and the SRAMs and gives the
    // mutant the original's lane segments and read data. Their inputs are
    // compared below, so that the cut stands for the real blocks.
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
        `REOC_SRAM_PINS(u_mask_buffer.u_m1)
        `REOC_SRAM_PINS(u_mask_buffer.u_m2)
        `REOC_SRAM_PINS(u_mask_buffer.u_m3)
    end

    // ------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------

    // Every register outside the strobe's own cone
    always @(*) begin
        assert (u_gold.rst_n                       == u_mutant.rst_n);
        assert (u_gold.req_valid_e2                == u_mutant.req_valid_e2);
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
        assert (u_gold.u_sequencer.running         == u_mutant.u_sequencer.running);
        assert (u_gold.u_sequencer.started         == u_mutant.u_sequencer.started);
        assert (u_gold.u_sequencer.divide_first    == u_mutant.u_sequencer.divide_first);
        assert (u_gold.u_sequencer.cycle_count     == u_mutant.u_sequencer.cycle_count);
        assert (u_gold.u_sequencer.numerology      == u_mutant.u_sequencer.numerology);
        assert (u_gold.u_sequencer.dividend        == u_mutant.u_sequencer.dividend);
        assert (u_gold.u_sequencer.read_state      == u_mutant.u_sequencer.read_state);
        assert (u_gold.u_sequencer.tag_state       == u_mutant.u_sequencer.tag_state);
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
        assert (u_gold.u_readout.mask_valid        == u_mutant.u_readout.mask_valid);
        assert (u_gold.u_readout.mask_word         == u_mutant.u_readout.mask_word);
        assert (u_gold.u_readout.mask_count        == u_mutant.u_readout.mask_count);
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

    // The strobe register differs only in the cycle after a reset edge,
    // when every register with a reset holds its reset value.
    always @(*) begin
        if (u_gold.req_slot_e2 != u_mutant.req_slot_e2) begin
            assert (!u_gold.req_slot_e2);
            assert (!u_gold.u_desc_bank.flag_active);
            assert (!u_gold.u_desc_bank.flag_pending);
            assert (!u_gold.u_sequencer.setup);
            assert (!u_gold.u_sequencer.running);
            assert (!u_gold.u_sequencer.started);
            assert (!u_gold.u_sequencer.read_enable);
            assert (u_gold.u_sequencer.read_state == 3'd0);
            assert (u_gold.u_sequencer.tag_state == 3'd0);
            assert (!u_gold.u_sequencer.stream_valid);
            assert (!u_gold.u_sequencer.context_copy);
            assert (u_gold.u_mask_buffer.buffer_state == 4'd0);
        end
    end

    // Registers that only a strobe clears in the mutant differ until the
    // next start loads them, and nothing reads them before that.
    wire read_differs = u_gold.u_sequencer.read_address != u_mutant.u_sequencer.read_address
                      || u_gold.u_sequencer.read_lane    != u_mutant.u_sequencer.read_lane
                      || u_gold.u_sequencer.read_shadow  != u_mutant.u_sequencer.read_shadow
                      || u_gold.u_sequencer.read_word    != u_mutant.u_sequencer.read_word
                      || u_gold.u_sequencer.read_group   != u_mutant.u_sequencer.read_group;

    wire tag_differs  = u_gold.u_sequencer.tag_lane   != u_mutant.u_sequencer.tag_lane
                      || u_gold.u_sequencer.tag_shadow != u_mutant.u_sequencer.tag_shadow
                      || u_gold.u_sequencer.tag_word   != u_mutant.u_sequencer.tag_word
                      || u_gold.u_sequencer.tag_group  != u_mutant.u_sequencer.tag_group;

    always @(*) begin
        if (u_gold.u_sequencer.step != u_mutant.u_sequencer.step)
            assert (!u_gold.u_sequencer.setup);
        if (read_differs)
            assert (u_gold.u_sequencer.read_state == 3'd0 && !u_gold.u_sequencer.read_enable);
        if (tag_differs)
            assert (u_gold.u_sequencer.tag_state == 3'd0);
        if (u_gold.u_sequencer.load_shadow != u_mutant.u_sequencer.load_shadow)
            assert (u_gold.u_sequencer.load_lane == {LANES{1'b0}} && u_gold.u_sequencer.load_group == 6'd0);
        if (u_gold.u_sequencer.grp_index != u_mutant.u_sequencer.grp_index)
            assert (!u_gold.u_sequencer.grp_valid);
    end

    // A current slot taken from such a strobe meets only empty buffers,
    // and no compile can start before the next real strobe replaces it.
    always @(*) begin
        if (u_gold.u_readout.current_slot != u_mutant.u_readout.current_slot) begin
            assert (u_gold.u_mask_buffer.buffer_state == 4'd0);
            assert (!u_gold.u_sequencer.setup);
            assert (!u_gold.u_sequencer.cmp_start);
        end
    end

endmodule
