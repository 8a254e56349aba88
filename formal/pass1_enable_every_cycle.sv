// ----------------------------------------------------------------------
// pass1_enable_every_cycle.sv  miter for pass1_enable loaded in every cycle
// ----------------------------------------------------------------------

`include "reoc_ports.svh"

module pass1_enable_every_cycle (
    `REOC_SEQUENCER_INPUTS
);

    localparam LANES = 6;

    // Functional mode, as sign-off holds the clock gates' test pin
    always @(*) begin
        assume (!scan_en);
    end

    // ------------------------------------------------------------------
    // Original and mutant on the same inputs
    // ------------------------------------------------------------------

    `REOC_SEQUENCER_OUTPUTS(gold)

    `REOC_SEQUENCER_OUTPUTS(mutant)

    reoc_sequencer #(
        .LANES (LANES)
    ) u_gold (
        `REOC_SEQUENCER_PORTS(gold)
    );

    reoc_sequencer_mutant #(
        .LANES (LANES)
    ) u_mutant (
        `REOC_SEQUENCER_PORTS(mutant)
    );

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    always @(*) begin
        assert (gold_read_enable    == mutant_read_enable);
        assert (gold_read_address   == mutant_read_address);
        assert (gold_load_lane      == mutant_load_lane);
        assert (gold_load_shadow    == mutant_load_shadow);
        assert (gold_load_group     == mutant_load_group);
        assert (gold_context_copy   == mutant_context_copy);
        assert (gold_lane_enable    == mutant_lane_enable);
        assert (gold_symbol_select  == mutant_symbol_select);
        assert (gold_word_select    == mutant_word_select);
        assert (gold_phase_select   == mutant_phase_select);
        assert (gold_seg_valid      == mutant_seg_valid);
        assert (gold_seg_symbol     == mutant_seg_symbol);
        assert (gold_seg_word       == mutant_seg_word);
        assert (gold_seg_pass       == mutant_seg_pass);
        assert (gold_seg_final      == mutant_seg_final);
        assert (gold_cmp_start      == mutant_cmp_start);
        assert (gold_cmp_buffer     == mutant_cmp_buffer);
        assert (gold_cmp_sfn        == mutant_cmp_sfn);
        assert (gold_cmp_slot       == mutant_cmp_slot);
        assert (gold_cmp_n_prb      == mutant_cmp_n_prb);
        assert (gold_cmp_abort      == mutant_cmp_abort);
        assert (gold_grp_valid      == mutant_grp_valid);
        assert (gold_grp_index      == mutant_grp_index);
        assert (gold_evt_overrun    == mutant_evt_overrun);
        assert (gold_compile_valid  == mutant_compile_valid);
        assert (gold_compile_cycles == mutant_compile_cycles);
    end

    // ------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------

    // Every other register
    always @(*) begin
        assert (u_gold.setup         == u_mutant.setup);
        assert (u_gold.step          == u_mutant.step);
        assert (u_gold.running       == u_mutant.running);
        assert (u_gold.started       == u_mutant.started);
        assert (u_gold.divide_first  == u_mutant.divide_first);
        assert (u_gold.cycle_count   == u_mutant.cycle_count);
        assert (u_gold.numerology    == u_mutant.numerology);
        assert (u_gold.dividend      == u_mutant.dividend);
        assert (u_gold.read_state    == u_mutant.read_state);
        assert (u_gold.read_lane     == u_mutant.read_lane);
        assert (u_gold.read_shadow   == u_mutant.read_shadow);
        assert (u_gold.read_word     == u_mutant.read_word);
        assert (u_gold.read_group    == u_mutant.read_group);
        assert (u_gold.tag_state     == u_mutant.tag_state);
        assert (u_gold.tag_lane      == u_mutant.tag_lane);
        assert (u_gold.tag_shadow    == u_mutant.tag_shadow);
        assert (u_gold.tag_word      == u_mutant.tag_word);
        assert (u_gold.tag_group     == u_mutant.tag_group);
        assert (u_gold.stream_valid  == u_mutant.stream_valid);
        assert (u_gold.stream_pass   == u_mutant.stream_pass);
        assert (u_gold.stream_final  == u_mutant.stream_final);
        assert (u_gold.stream_symbol == u_mutant.stream_symbol);
        assert (u_gold.stream_word   == u_mutant.stream_word);
        assert (u_gold.s1_valid      == u_mutant.s1_valid);
        assert (u_gold.s1_pass       == u_mutant.s1_pass);
        assert (u_gold.s1_final      == u_mutant.s1_final);
        assert (u_gold.s1_symbol     == u_mutant.s1_symbol);
        assert (u_gold.s1_word       == u_mutant.s1_word);
    end

    genvar p;
    generate
        for (p = 0; p < 2 * LANES; p = p + 1) begin : gen_pattern
            always @(*) begin
                assert (u_gold.gen_pattern[p].period    == u_mutant.gen_pattern[p].period);
                assert (u_gold.gen_pattern[p].offset    == u_mutant.gen_pattern[p].offset);
                assert (u_gold.gen_pattern[p].remainder == u_mutant.gen_pattern[p].remainder);
            end

            if (p >= LANES) begin : gen_pass1
                always @(*) begin
                    assert (u_gold.gen_pattern[p].gen_pass1.present == u_mutant.gen_pattern[p].gen_pass1.present);
                end
            end
        end
    endgenerate

    // Headers are read in setup steps 2 to 13, so they are loaded by step 15
    localparam [2:0] READ_CONFIG = 3'd1;
    localparam [2:0] READ_HEADER = 3'd2;

    wire [5:0] read_step = 6'd2 + (u_gold.read_shadow ? 6'd6 : 6'd0) + {3'd0, u_gold.read_lane};
    wire [5:0] tag_step  = 6'd3 + (u_gold.tag_shadow ? 6'd6 : 6'd0) + {3'd0, u_gold.tag_lane};

    always @(*) begin
        if (u_gold.read_state == READ_CONFIG)
            assert (u_gold.setup && u_gold.step == 6'd1);
        if (u_gold.read_state == READ_HEADER)
            assert (u_gold.setup && u_gold.step == read_step);
        if (u_gold.tag_state == READ_CONFIG)
            assert (u_gold.setup && u_gold.step == 6'd2);
        if (u_gold.tag_state == READ_HEADER)
            assert (u_gold.setup && u_gold.step == tag_step);
        if (u_gold.load_group[0])
            assert (u_gold.setup && u_gold.step >= 6'd4 && u_gold.step <= 6'd15);
    end

    // pass1_enable is read only at the end of pass 0 and in the context
    // copy. From the decision on, no header or remainder changes, so the
    // pass 1 hits that the mutant loads in every cycle stay the ones that
    // the original took at the decision.
    wire stream = u_gold.stream_valid | u_gold.context_copy;

    always @(*) begin
        if (stream) begin
            assert (!u_gold.setup);
            assert (u_gold.pass1_enable == u_gold.pass1_hit);
            assert (u_mutant.pass1_enable == u_gold.pass1_enable);
        end
    end

endmodule
