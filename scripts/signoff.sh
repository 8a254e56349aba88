#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh  every level to GDS, sign-off and own checks
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

# Run one named step, log it, and record its outcome.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "pass" > "$LOGS/$name.status"
        printf 'PASS  %-22s %6d s  (at %s)\n' "$name" $((SECONDS - start)) "$(date -u +%H:%M:%S)"
    else
        echo "fail" > "$LOGS/$name.status"
        printf 'FAIL  %-22s %6d s  (at %s, %s)\n' "$name" $((SECONDS - start)) \
            "$(date -u +%H:%M:%S)" "$LOGS/$name.log"
        tail -5 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

PART_DB=build/reoc_part/routed.odb
TOP_DB=build/reoc_top/routed.odb
REVB_PART_DB=build/revb/eco/reoc_part_eco.odb
# The top's targets name the partition's hand-off views, or make would
# build the top again on the placed partition's. Revision B's targets
# also leave out the base hand-off (HANDOFF_BASE=), which the base
# top's steps have built: without both, a revision B target rebuilt the
# base top from synthesis on the placed views while the base top's
# sign-off read it (release run R40).
TOP_VIEWS="REOC_VIEWS=build/reoc_part/handoff"

# After a new layout, REOC_RECORD=1 writes each level's figures to
# runs/signoff.csv in a short sign-off run ahead of the whole one, whose
# record check then compares with them. Revision B's partition is the
# exception: its goal eco_cells_changed comes only from a whole run, so
# its whole run writes its own record (the record item is then not
# compared). Revision B's figures go to the tree's copy, which a rebuild
# of the tree replaces, so they are copied back by hand after the run
# (R44).
RECORD_CHECKS=placement,routing,power,slack
record() {
    [ "${REOC_RECORD:-0}" = 1 ] || return 0
    step "$@"
}
REVB_PART_RECORD=
[ "${REOC_RECORD:-0}" = 1 ] && REVB_PART_RECORD=--record

# Two streams run side by side once the partition is routed (the top's
# layout beside the partition's sign-off and own checks), and two once
# the top is (the base top's sign-off beside the own checks and then
# beside revision B's top sign-off):
# thread counts are those of each target (the layout eight, the sign-off
# runs six or seven, the own checks four).

# ----------------------------------------------------------------------
# 1. Partition layout and hand-off views
# ----------------------------------------------------------------------

step part_layout        make --no-print-directory views-route-part

# ----------------------------------------------------------------------
# 2. Beside the top's layout: the partition's sign-off, revision B's
#    partition (the change ECO on the routed base partition) and the
#    own checks that read the partition alone
# ----------------------------------------------------------------------

part_chain() {
    record record_part      signoff run signoff/reoc_part.toml --only $RECORD_CHECKS --record \
                              --out build/signoff/reoc_part_record -j 6
    step signoff_part       signoff run signoff/reoc_part.toml --out build/signoff/reoc_part -j 6
    step revb_tree          make --no-print-directory revb-tree revb-synth-part
    step revb_eco           make --no-print-directory revb-eco
    step revb_eco_equiv     make --no-print-directory revb-eco-equiv
    step revb_eco_fault     make --no-print-directory revb-eco-count-fault
    step revb_views_part    make --no-print-directory revb-views-part
    step revb_signoff_part  make --no-print-directory revb-signoff-part REVB_SIGNOFF_CORES=6 \
                              REVB_SIGNOFF_ARGS="$REVB_PART_RECORD"
    rm -f build/checks/reoc_part.v
    step scan_part          make --no-print-directory scan-part CHECKS_PART_DB=$PART_DB
    step scan_fault         make --no-print-directory scan-fault CHECKS_PART_DB=$PART_DB
    step xcheck_rtl         make --no-print-directory xcheck-rtl
    step xcheck_part        make --no-print-directory xcheck-part CHECKS_PART_DB=$PART_DB
    step xcheck_fault       make --no-print-directory xcheck-fault
    step revb_scan_part     make --no-print-directory scan-part CHECKS=$PWD/build/checks/revb \
                              CHECKS_PART_DB=$REVB_PART_DB
    step formal             make --no-print-directory formal
    step formal_faults      make --no-print-directory formal-faults
}
part_chain &
part_job=$!
step top_layout         make --no-print-directory handoff-top "$TOP_VIEWS"
wait $part_job

# ----------------------------------------------------------------------
# 3. The top's sign-off, revision B's top (the frozen base top with
#    revision B's partition views) and the own checks across the levels
# ----------------------------------------------------------------------

top_checks() {
    rm -f build/checks/reoc_top.v
    step scan_top           make --no-print-directory scan-top CHECKS_PART_DB=$PART_DB \
                              CHECKS_TOP_DB=$TOP_DB "$TOP_VIEWS"
    step xcheck_top         make --no-print-directory xcheck-top CHECKS_PART_DB=$PART_DB \
                              CHECKS_TOP_DB=$TOP_DB "$TOP_VIEWS"
    step measure            make --no-print-directory measure
    step measure_faults     make --no-print-directory measure-faults
    step flat_timing        make --no-print-directory flat-timing
    step flat_timing_fault  make --no-print-directory flat-timing-fault
    step revb_flat_timing   make --no-print-directory flat-timing FLAT_REPORTS=build/flat/revb \
                              FLAT_PART_NETLIST=build/revb/reoc_part/handoff/reoc_part.v \
                              FLAT_PART_SPEF_SS=build/revb/reoc_part/handoff/reoc_part_SS.spef \
                              FLAT_PART_SPEF_FF=build/revb/reoc_part/handoff/reoc_part_FF.spef
    step revb_latency       make --no-print-directory measure-latency MEASURE=build/measure/revb \
                              MEASURE_PART_DB=$REVB_PART_DB
}
top_checks &
checks_job=$!
# Revision B's top sign-off starts once the own checks have ended, beside
# the base top's: each one's routing check holds about 14 GB, and in
# release run R42 (47 GB) the base top's was ended by the kernel's
# out-of-memory killer with revision B's and two own checks beside it,
# while the two sign-off runs alone side by side passed (R42, stage 3
# run again).
step revb_views_top     make --no-print-directory revb-views-top HANDOFF_BASE= "$TOP_VIEWS"
top_signoff() {
    record record_top       signoff run signoff/reoc_top.toml -D views=build/reoc_part/handoff \
                              --only $RECORD_CHECKS --record --out build/signoff/reoc_top_record -j 7
    step signoff_top        signoff run signoff/reoc_top.toml -D views=build/reoc_part/handoff \
                              --out build/signoff/reoc_top -j 7
}
top_signoff &
top_job=$!
wait $checks_job
record record_revb_top  make --no-print-directory revb-signoff-top HANDOFF_BASE= "$TOP_VIEWS" \
                          REVB_SIGNOFF_CORES=6 REVB_SIGNOFF_ARGS="--only $RECORD_CHECKS --record"
step revb_signoff_top   make --no-print-directory revb-signoff-top HANDOFF_BASE= "$TOP_VIEWS" \
                          REVB_SIGNOFF_CORES=6
wait $top_job

# ----------------------------------------------------------------------
# 4. Hand-off of both revisions, accepted only from the runs above, and
#    its SDC read alone outside the repository
# ----------------------------------------------------------------------

step handoff            make --no-print-directory handoff HANDOFF_BASE= "$TOP_VIEWS"
step handoff_sdc        make --no-print-directory check-handoff-sdc
step handoff_sdc_revb   make --no-print-directory check-handoff-sdc-revb
step handoff_sdc_fault  make --no-print-directory check-handoff-sdc-fault

passed=$(grep -l pass "$LOGS"/*.status 2>/dev/null | wc -l)
failed=$(grep -l fail "$LOGS"/*.status 2>/dev/null | wc -l)
echo "signoff: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
