#!/usr/bin/env bash
# Scan shift simulation in Icarus: run.sh lane NETLIST CHAINS | run.sh top NETLIST CHAINS LANE_NETLIST LANE_CHAINS
set -euo pipefail

usage="usage: $0 lane NETLIST CHAINS | $0 top NETLIST CHAINS LANE_NETLIST LANE_CHAINS"
level=${1:?$usage}
shift
case $level in
    lane) design=arf_lane; [ $# -eq 2 ] || { echo "$usage" >&2; exit 2; } ;;
    top) design=arf_top; [ $# -eq 4 ] || { echo "$usage" >&2; exit 2; } ;;
    *) echo "$usage" >&2; exit 2 ;;
esac

for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "scan shift: FAIL, $file is missing"
        exit 1
    fi
done

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
work=${SCAN_WORK:-$root/build/scan_sim/scan}/$design
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
netlist=$(realpath "$1")
chains=$(realpath "$2")
rm -rf "$work"
mkdir -p "$work"

# chain tables and netlist copies
if [ "$level" = top ]; then
    lane_netlist=$(realpath "$3")
    lane_chains=$(realpath "$4")
    python3 "$here/chains.py" header "$work" "$netlist" "$chains" \
        --lane-netlist "$lane_netlist" --lane-chains "$lane_chains"
    netlists=("$netlist" "$lane_netlist")
else
    python3 "$here/chains.py" header "$work" "$netlist" "$chains"
    netlists=("$netlist")
fi
# Icarus runs the kit's flop models with zero delay, so a flop behind a deeper
# clock tree branch takes its neighbour's new value and the chain loses a bit.
# The copies put a small delay on every flop output.
python3 "$here/netlist.py" delay --kit "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$work/netlist" "${netlists[@]}" >"$work/sources.txt"
mapfile -t sources <"$work/sources.txt"

# kit models
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)

echo "scan shift of $design on $*"
if ! iverilog -g2012 -DFUNCTIONAL -I "$work" -I "$here" -s "${design}_scan_tb" -o "$work/sim.vvp" \
        "$here/${design}_scan_tb.sv" "${sources[@]}" "${models[@]}" >"$work/compile.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -40
    echo "scan shift: FAIL, compile failed, see $work/compile.log"
    exit 1
fi

status=0
(cd "$work" && vvp -n sim.vvp) >"$work/sim.log" 2>&1 || status=$?
grep "^scan shift" "$work/sim.log" | head -60 || true
if [ $status -ne 0 ] || ! grep -q "^scan shift: .* PASS$" "$work/sim.log"; then
    [ -s "$work/scan_trace.txt" ] && python3 "$here/chains.py" diagnose "$work/scan_trace.txt"
    grep -q "FAIL" "$work/sim.log" || echo "scan shift: FAIL, the simulation ended without a verdict (exit $status), see $work/sim.log"
    exit 1
fi
