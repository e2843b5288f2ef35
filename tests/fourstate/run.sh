#!/usr/bin/env bash
# Four-state reset check in Icarus: run.sh lane|top [NETLIST...]
set -euo pipefail

usage="usage: $0 lane|top [NETLIST...]"
level=${1:?$usage}
shift
case $level in
    lane | arf_lane) design=arf_lane json=designs/arf_lane.json ;;
    top | arf_top) design=arf_top json=design.json ;;
    *) echo "$usage" >&2; exit 2 ;;
esac

netlists=()
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "FOURSTATE FAIL $design: $file is missing"
        exit 1
    fi
    netlists+=("$(realpath "$file")")
done

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/fourstate
work=${FOURSTATE_WORK:-$root/build/checks/fourstate}/$design
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# design sources
options=()
# Icarus 13 cannot parse the implication operator in the RTL's concurrent
# assertions, even with -gno-assertions, so we compile copies without them.
if [ $# -eq 0 ]; then
    mapfile -t rtl < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$json")
    mapfile -t sources < <(python3 "$here/strip_assertions.py" "$work/rtl" "${rtl[@]}")
    view=RTL
else
    # Icarus runs the kit's flop models with zero delay, so a flop behind a
    # deeper clock tree branch can take its neighbour's new value. The copies
    # put a small delay on every flop output.
    python3 tests/scan/netlist.py delay --kit "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$work/netlist" "${netlists[@]}" >"$work/sources.txt"
    mapfile -t sources <"$work/sources.txt"
    options+=(-P "${design}_fourstate_tb.CHECK_SCAN_OUT=0")
    view="netlist ${netlists[*]}"
fi

# kit models
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)

echo "four-state check of $design on $view"
if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -s "${design}_fourstate_tb" "${options[@]}" \
        -o "$work/sim.vvp" "$here/${design}_fourstate_tb.sv" "${sources[@]}" "${models[@]}" \
        >"$work/compile.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -40
    echo "FOURSTATE FAIL $design: compile failed, see $work/compile.log"
    exit 1
fi

status=0
(cd "$work" && vvp -n sim.vvp) >"$work/sim.log" 2>&1 || status=$?
grep -v "^VCD info" "$work/sim.log" | tail -40
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS $design" "$work/sim.log"; then
    grep -q "FOURSTATE FAIL" "$work/sim.log" || echo "FOURSTATE FAIL $design: simulation ended without a verdict (exit $status)"
    exit 1
fi
