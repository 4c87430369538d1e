#!/bin/bash
# ============================================================================
# check_faults.sh : each own check must fail on a doctored copy
# ============================================================================
set -o pipefail
build=${BUILD:-build/sourwood_xse}
stage=${1:-placed}
work=$build/faults/$stage
rm -rf "$work"
mkdir -p "$work"
failed=0

expect_failure() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "check_faults: $name passed a doctored input"
        failed=1
    elif grep -q "^Traceback" "$work/$name.log"; then
        echo "check_faults: $name crashed instead of finding the fault: $(tail -1 "$work/$name.log")"
        failed=1
    else
        echo "check_faults: $name failed as it must: $(tail -1 "$work/$name.log")"
    fi
}

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
if [[ $stage == routed ]]; then
    # utilization and SLVT share over their caps
    expect_failure routed_utilization python3 scripts/routed_figures.py --def "$build/final.def" \
        --lef $KIT_CELL_LEFS $KIT_MACRO_LEFS --max-utilization 10 --max-slvt "$SLVT_SHARE_MAX" --max-hold-buffers "$HOLD_BUFFERS_MAX" --json "$work/figures.json"
    sed -E '/^COMPONENTS/,/^END COMPONENTS/s/(- \S+ [A-Za-z0-9]+_ASAP7_75t_)(R|L) /\1SL /' "$build/final.def" > "$work/slvt.def"
    expect_failure routed_slvt python3 scripts/routed_figures.py --def "$work/slvt.def" \
        --lef $KIT_CELL_LEFS $KIT_MACRO_LEFS --max-utilization "$UTILIZATION_MAX" --max-slvt "$SLVT_SHARE_MAX" \
        --max-hold-buffers "$HOLD_BUFFERS_MAX" --json "$work/figures.json"
    expect_failure routed_hold_buffers python3 scripts/routed_figures.py --def "$build/final.def" \
        --lef $KIT_CELL_LEFS $KIT_MACRO_LEFS --max-utilization "$UTILIZATION_MAX" --max-slvt "$SLVT_SHARE_MAX" \
        --max-hold-buffers 10 --json "$work/figures.json"

    # clock plan: one leaf of clk 60 ps late, the SRAMs at the register mean
    # at FF, axil_clk 80 ps early, and a table with an unread line
    bars="--max-insertion $CLOCK_INSERTION_MAX --max-spread $CLOCK_SPREAD_MAX --max-leaf-skew $CLOCK_LEAF_SKEW_MAX
          --leaf-distance $CLOCK_LEAF_DISTANCE --sram-lead-max $CLOCK_SRAM_LEAD_MAX --sram-lead-min $CLOCK_SRAM_LEAD_MIN
          --max-axil-offset $CLOCK_AXIL_OFFSET"
    slow="$build/reports/final_clock_sinks_SS.txt"
    fast="$build/reports/final_clock_sinks_FF.txt"
    leaf=$(awk '$2 == "clk" && $3 == "reg" { print $4; exit }' "$slow")
    awk -v leaf="$leaf" '$4 == leaf { $7 = $7 + 60 } { print }' "$slow" > "$work/late_leaf.txt"
    expect_failure clock_leaf_skew python3 scripts/check_clocks.py --sinks SS="$work/late_leaf.txt" FF="$fast" $bars
    awk '$3 == "sram" { $7 = $7 + 40 } { print }' "$fast" > "$work/late_sram.txt"
    expect_failure clock_sram_lead python3 scripts/check_clocks.py --sinks SS="$slow" FF="$work/late_sram.txt" $bars
    awk '$2 == "axil_clk" { $7 = $7 - 80 } { print }' "$slow" > "$work/early_axil.txt"
    expect_failure clock_axil python3 scripts/check_clocks.py --sinks SS="$work/early_axil.txt" FF="$fast" $bars
    expect_failure clock_insertion python3 scripts/check_clocks.py --sinks SS="$slow" FF="$fast" \
        --max-insertion 100 --max-spread 1000 --max-leaf-skew 1000 --leaf-distance 30 --sram-lead-max 1000 \
        --sram-lead-min -1000 --max-axil-offset 1000
    { head -n 200 "$slow"; echo "broken line"; } > "$work/unread.txt"
    expect_failure clock_unread python3 scripts/check_clocks.py --sinks SS="$work/unread.txt" FF="$fast" $bars

    # south-band macro stood upright and a chain missing, on the routed DEF
    sed -e '0,/\(u_data_h0_b0_w1.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FS/s//\1 N/' \
        "$build/final.def" > "$work/turned.def"
    expect_failure routed_macro_orient python3 scripts/check_layout.py --def "$work/turned.def" \
        --chains "$build/reports/scan_chains_tree.json" --settings flow/settings.mk \
        --floorplan "$build/reports/floorplan.json" --lef $KIT_CELL_LEFS $KIT_MACRO_LEFS
    python3 -c "import json,sys; c=json.load(open(sys.argv[1])); json.dump(c[:-1], open(sys.argv[2],'w'))" \
        "$build/reports/scan_chains_tree.json" "$work/chains.json"
    expect_failure routed_scan_chains python3 scripts/check_layout.py --def "$build/final.def" \
        --chains "$work/chains.json" --settings flow/settings.mk \
        --floorplan "$build/reports/floorplan.json" --lef $KIT_CELL_LEFS $KIT_MACRO_LEFS

    # feed points off the straps: the M9 straps of the DEF move by 2 um
    python3 - "$build/final.def" "$work/moved_straps.def" <<'MOVE'
import re, sys
text = open(sys.argv[1]).read()
move = lambda match: f"M9 {match.group(1)} + SHAPE STRIPE ( {int(match.group(2)) + 2000} {match.group(3)} ) ( {int(match.group(4)) + 2000} "
open(sys.argv[2], "w").write(re.sub(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) ", move, text))
MOVE
    expect_failure power_sources python3 scripts/power_sources.py --def "$work/moved_straps.def" \
        --config signoff/sourwood_xse.toml --pitch "$BUMP_PITCH"

    # congestion over its bound stops the flow at global route, and so does
    # overflow that the pending list does not name
    grt_build=${GRT_BUILD:-$build}
    grt_log=${GRT_LOG:-$build/logs/global_route.log}
    [[ $grt_build == "$build" ]] || echo "check_faults: congestion fault on the global routes of $grt_build"
    if [[ ! -f $grt_build/grt.def ]]; then
        echo "check_faults: no global-route DEF in $grt_build"
        failed=1
    else
        expect_failure congestion python3 scripts/congestion_map.py --guides "$grt_build/grt.guide" --def "$grt_build/grt.def" \
            --lef "$KIT_TECH_LEF" --adjustment "$ROUTING_ADJUSTMENT" --adjustment-upper "$ROUTING_ADJUSTMENT_UPPER" --max-overfull 0.5 \
            --report "$work/congestion.txt" --out "$work/congestion.png"
    fi
    : > "$work/no_pending"
    expect_failure route_overflow python3 tools/route_overflow.py --log "$grt_log" --max -1 \
        --report "$work/overflow.txt" --pending "$work/no_pending"

    # withdrawn macro in the GDS
    python3 -c "import sys; open(sys.argv[2], 'wb').write(open(sys.argv[1], 'rb').read().replace(b'fakeram_256x128', b'fakeram7_256x256', 1))" \
        "$build/final.gds" "$work/withdrawn.gds"
    expect_failure withdrawn_gds python3 scripts/check_withdrawn.py "$work/withdrawn.gds"
    exit $failed
fi

# ----------------------------------------------------------------------------
# Placed layout
# ----------------------------------------------------------------------------
# withdrawn macro in a DEF and in a netlist
sed '0,/ fakeram_256x128 /s// fakeram7_256x256 /' "$build/placed.def" > "$work/withdrawn.def"
expect_failure withdrawn_def python3 scripts/check_withdrawn.py "$work/withdrawn.def"
sed '0,/^  fakeram_256x128 /s//  fakeram7_256x256 /' "$build/synth/synth.v" > "$work/withdrawn.v"
expect_failure withdrawn_netlist python3 scripts/check_withdrawn.py "$work/withdrawn.v"
expect_failure withdrawn_missing python3 scripts/check_withdrawn.py "$work/no_such.def"

# south-band macro stood upright
sed -e '0,/\(u_data_h0_b0_w1.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FS/s//\1 N/' \
    "$build/placed.def" > "$work/turned.def"
expect_failure macro_orient python3 scripts/check_layout.py --def "$work/turned.def" \
    --chains "$build/reports/scan_chains.json" --settings flow/settings.mk \
    --floorplan "$build/reports/floorplan.json" --lef $KIT_CELL_LEFS $KIT_MACRO_LEFS

# one chain missing
python3 -c "import json,sys; c=json.load(open(sys.argv[1])); json.dump(c[:-1], open(sys.argv[2],'w'))" \
    "$build/reports/scan_chains.json" "$work/chains.json"
expect_failure scan_chains python3 scripts/check_layout.py --def "$build/placed.def" \
    --chains "$work/chains.json" --settings flow/settings.mk \
    --floorplan "$build/reports/floorplan.json" --lef $KIT_CELL_LEFS $KIT_MACRO_LEFS

# SLVT share over its cap
expect_failure slvt_share python3 scripts/cell_figures.py --netlist "$build/synth/synth.v" \
    --libs $KIT_LIBS_SS --max-slvt 0.01 --json "$work/figures.json"

# an equivalence proof that runs out of time must fail, not pass
expect_failure equiv_undecided env EQUIV_WALL=2 $EQUIV_HOOK "$DESIGN_NAME" "$build/placed.v" "$build/synth/stages" \
    "$work/equiv"

# a constraint that matches nothing
printf '%s\n' '[WARNING STA-0363] pin m_axis_tdata_x not found.' > "$work/unmatched.log"
expect_failure unmatched_constraint tools/check_log.sh "$work/unmatched.log"

# an endpoint without constraints: the stream outputs lose their delays
grep -v 'stream_outputs$' "$SDC_FILE" > "$work/unconstrained.sdc"
mkdir -p "$work/reports"
expect_failure unconstrained_endpoint env SDC_FILE="$work/unconstrained.sdc" REPORTS="$work/reports" \
    BUILD="$work" $LAYOUT_CHECK flow/check_constraints.tcl

exit $failed
