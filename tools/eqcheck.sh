#!/bin/bash
# ============================================================================
# eqcheck.sh : proves the placed netlist equal to the RTL
# ============================================================================
# Scan is held off (scan_en 0) and the scan outputs are left out of both
# sides. eqcheck refuses paths through symbolic links and inputs in its
# working folder, so it runs in the real folder with inputs one level down.
#
# An x of the reference (an index or read past the end of an array, which
# the findings list) may take any value, as in synthesis. Under golden_x:
# free the netlist had to match every value of it, and the search for the
# invariant that keeps such a read unreachable ran past 11 minutes. The wall
# budget keeps CI bounded; a proof still open then exits 2 and fails here.
set -eo pipefail
EQUIV_WALL=${EQUIV_WALL:-300}
top=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")

rm -rf "$work"
mkdir -p "$work/in"
libs=()
for lib in $EQUIV_LIBS; do libs+=(--lib "$(realpath "$lib")"); done

gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $EQUIV_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
python3 tools/drop_port.py "$netlist" scan_out > "$work/in/net.v"

# An ECO is proved against the synthesis of its patched RTL, whose boxes
# the reference run above still gives. Its new registers carry the ECO's
# prefix before their RTL names, which the checked copy drops so that eqcheck
# pairs them by name.
if [[ -n "$EQUIV_REFERENCE" ]]; then
    python3 tools/drop_port.py "$EQUIV_REFERENCE" scan_out > "$work/in/ref.v"
fi
if [[ -n "$EQUIV_STRIP_PREFIX" ]]; then
    sed -i -E "s/\\\\${EQUIV_STRIP_PREFIX}(u_[A-Za-z0-9_.]+(\\[[0-9]+\\])?) /\\\\\\1 /g" "$work/in/net.v"
    grep -q "\\\\${EQUIV_STRIP_PREFIX}u_" "$work/in/net.v" && { echo "eqcheck.sh: ${EQUIV_STRIP_PREFIX} names left"; exit 1; }
fi
# A metal-only ECO keeps its spare flip-flops' names, so a table pairs them
# with the patched synthesis's registers.
if [[ -n "$EQUIV_RENAMES" ]]; then
    python3 scripts/rename_cells.py "$EQUIV_RENAMES" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

lib_list=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'axil_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, axil_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: $EQUIV_WALL
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
if [[ $status -ne 0 ]]; then
    echo "eqcheck: exit $status, see $work/run.log"
    exit 1
fi
