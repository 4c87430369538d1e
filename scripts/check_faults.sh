#!/bin/bash
# ============================================================================
# check_faults.sh : each own check must fail on a doctored copy
# ============================================================================
set -o pipefail
build=${BUILD:-build/sourwood_xse}
work=$build/faults
rm -rf "$work"
mkdir -p "$work"
failed=0

expect_failure() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "check_faults: $name passed a doctored input"
        failed=1
    else
        echo "check_faults: $name failed as it must: $(tail -1 "$work/$name.log")"
    fi
}

# withdrawn macro in a DEF and in a netlist
sed '0,/ fakeram_256x128 /s// fakeram7_256x256 /' "$build/placed.def" > "$work/withdrawn.def"
expect_failure withdrawn_def python3 scripts/check_withdrawn.py "$work/withdrawn.def"
sed '0,/^  fakeram_256x128 /s//  fakeram7_256x256 /' "$build/synth/synth.v" > "$work/withdrawn.v"
expect_failure withdrawn_netlist python3 scripts/check_withdrawn.py "$work/withdrawn.v"
expect_failure withdrawn_missing python3 scripts/check_withdrawn.py "$work/no_such.def"

# macro turned R180
sed -e '0,/\(u_data_h0_b0_w1.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) N/s//\1 S/' \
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

# a constraint that matches nothing
printf '%s\n' '[WARNING STA-0363] pin m_axis_tdata_x not found.' > "$work/unmatched.log"
expect_failure unmatched_constraint tools/check_log.sh "$work/unmatched.log"

# an endpoint without constraints: the stream outputs lose their delays
grep -v 'stream_outputs$' "$SDC_FILE" > "$work/unconstrained.sdc"
mkdir -p "$work/reports"
expect_failure unconstrained_endpoint env SDC_FILE="$work/unconstrained.sdc" REPORTS="$work/reports" \
    BUILD="$work" $LAYOUT_CHECK flow/check_constraints.tcl

exit $failed
