// ----------------------------------------------------------------------
// word_select_strobe_bit6.sv  miter for word_select bit 6 set by a strobe
// ----------------------------------------------------------------------

`include "reoc_ports.svh"

module word_select_strobe_bit6 (
    `REOC_SEQUENCER_INPUTS,
    input  wire        load_select,
    input  wire        lane_enable
);

    localparam LANES = 6;

    // Functional mode, as sign-off holds the clock gates' test pin
    always @(*) begin
        assume (!scan_en);
    end

    // ------------------------------------------------------------------
    // Original and mutant on the same inputs, each with its lanes
    // ------------------------------------------------------------------

    // word_select and phase_select go to the lanes alone, so the lanes'
    // segments stand for them at the partition's outputs. One lane stands
    // for all six, with its own load select and enable left free.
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

    wire [127:0] gold_segment;

    reoc_lane u_gold_lane (
        .clk           (clk),
        .scan_en       (scan_en),
        .load_data     (read_data),
        .load_select   (load_select),
        .load_shadow   (gold_load_shadow),
        .load_group    (gold_load_group),
        .context_copy  (gold_context_copy),
        .lane_enable   (lane_enable),
        .symbol_select (gold_symbol_select),
        .word_select   (gold_word_select),
        .phase_select  (gold_phase_select),
        .segment       (gold_segment)
    );

    wire [127:0] mutant_segment;

    reoc_lane u_mutant_lane (
        .clk           (clk),
        .scan_en       (scan_en),
        .load_data     (read_data),
        .load_select   (load_select),
        .load_shadow   (mutant_load_shadow),
        .load_group    (mutant_load_group),
        .context_copy  (mutant_context_copy),
        .lane_enable   (lane_enable),
        .symbol_select (mutant_symbol_select),
        .word_select   (mutant_word_select),
        .phase_select  (mutant_phase_select),
        .segment       (mutant_segment)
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
        assert (gold_segment == mutant_segment);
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
        assert (u_gold.pass1_enable  == u_mutant.pass1_enable);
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

    // Lane contexts and window
    always @(*) begin
        assert (u_gold_lane.shadow_on == u_mutant_lane.shadow_on);
        assert (u_gold_lane.shadow_re == u_mutant_lane.shadow_re);
        assert (u_gold_lane.active_on == u_mutant_lane.active_on);
        assert (u_gold_lane.active_re == u_mutant_lane.active_re);
        assert (u_gold_lane.window    == u_mutant_lane.window);
    end

    genvar m;
    generate
        for (m = 0; m < 5; m = m + 1) begin : gen_word
            always @(*) begin
                assert (u_gold_lane.gen_word[m].shadow_word == u_mutant_lane.gen_word[m].shadow_word);
                assert (u_gold_lane.gen_word[m].active_word == u_mutant_lane.gen_word[m].active_word);
            end
        end
    endgenerate

    // A phase that differs meets an empty window
    always @(*) begin
        if (gold_phase_select != mutant_phase_select)
            assert (u_gold_lane.window == 12'd0);
    end

    // The selects differ only from a strobe to the next start of the
    // stream, while the symbol select is 0 and no window can be set.
    always @(*) begin
        if (gold_word_select != mutant_word_select) begin
            assert (gold_word_select == 26'd0);
            assert (mutant_word_select == 26'd64);
            assert (gold_symbol_select == 14'd0);
            assert (!u_gold.stream_valid);
            assert (!gold_context_copy);
        end
    end

endmodule
