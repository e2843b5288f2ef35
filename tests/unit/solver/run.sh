#!/usr/bin/env bash
# Solver unit tests: model cases under three grant patterns, and the solve-bound assertion.
set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${ARF_SOLVER_WORK:-/var/cache/arf/solver}"
mkdir -p "$work"

python3 "$here/gen_vectors.py" "$work/cases.txt" --count 2000 --seed 1 || exit 1

verilator --binary --timing --assert -j 4 \
    -Wno-fatal -Wno-TICKCOUNT -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module tb_arf_solver -Mdir "$work/obj" -o tb_arf_solver \
    "$root/rtl/common/arf_clock_gate.sv" \
    "$here/sg13g2_slgcp_1.sv" \
    "$root/rtl/lane/arf_solver_pkg.sv" \
    "$root/rtl/lane/arf_solver_normalize.sv" \
    "$root/rtl/lane/arf_solver_divider.sv" \
    "$root/rtl/lane/arf_solver_cmac.sv" \
    "$root/rtl/lane/arf_solver_sequencer.sv" \
    "$root/rtl/lane/arf_solver.sv" \
    "$here/tb_arf_solver.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

failures=0

run_case() {
    local name="$1"
    shift
    "$work/obj/tb_arf_solver" +cases="$work/cases.txt" "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E "^(FIGURE|RESULT)" "$work/$name.log" | sed "s/^/$name: /"
    if [ $status -eq 0 ] && grep -q "^PASS" "$work/$name.log"; then
        echo "PASS $name"
    else
        grep -E "ERROR|Error" "$work/$name.log" | head -5
        echo "FAIL $name"
        failures=$((failures + 1))
    fi
}

run_case random_grants +min_delay=0 +max_delay=2
run_case immediate_grants +min_delay=0 +max_delay=0
run_case late_grants +min_delay=2 +max_delay=2

# Grants only every 8th cycle must trip the 256-cycle solve bound.
"$work/obj/tb_arf_solver" +cases="$work/cases.txt" +slow_grants=1 > "$work/slow_grants.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "Assertion failed in tb_arf_solver.dut.solve_bound" "$work/slow_grants.log"; then
    echo "PASS slow_grants_bound_fires (expected failure seen)"
else
    echo "FAIL slow_grants_bound_fires: the solve-bound assertion did not fire"
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "solver unit tests: $failures failed"
    exit 1
fi
echo "solver unit tests: all passed"
