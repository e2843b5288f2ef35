#!/bin/bash
# Lane smoke tests: stand-in solver runs, real solver runs against the model's
# vectors, and with "synth" a Yosys cell count of arf_lane.
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=/var/cache/arf/lane
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
HERE=tests/unit/lane
cd "$ROOT"
mkdir -p "$BUILD"

failures=0
passes=0

record() {
    if [ "${2%% *}" = PASS ]; then
        passes=$((passes + 1))
    else
        failures=$((failures + 1))
    fi
    printf '%-22s %s\n' "$1" "$2"
}

build() {
    local name=$1
    shift
    verilator --binary --timing -Wno-fatal --assert -DFUNCTIONAL -j 4 \
        --top-module lane_tb -Mdir "$BUILD/$name" -o simv \
        $HERE/lane_tb.sv $HERE/sg13g2_slgcp_1.sv rtl/common/*.sv "$@" \
        "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        > "$BUILD/$name.build.log" 2>&1
}

run() {
    local name=$1
    shift
    "$@" > "$BUILD/$name.log" 2>&1
    if [ "$(grep -c '^LANE PASS' "$BUILD/$name.log")" = 1 ] && ! grep -q 'LANE FAIL\|Assertion failed\|%Error' "$BUILD/$name.log"; then
        record "$name" PASS
    else
        record "$name" FAIL
        grep -m 3 'LANE FAIL\|Assertion failed\|%Error' "$BUILD/$name.log"
    fi
    grep '^LANE snapshots' "$BUILD/$name.log"
}

# a run that must stop on the named assertion
expect_assertion() {
    local name=$1
    local assertion=$2
    local binary=$3
    shift 3
    "$binary" "$@" > "$BUILD/$name.log" 2>&1
    if grep -q "Assertion failed.*$assertion" "$BUILD/$name.log"; then
        record "$name" "PASS (stopped on $assertion)"
    else
        record "$name" "FAIL ($assertion did not fire)"
    fi
}

lane_rtl=$(ls rtl/lane/arf_lane*.sv rtl/lane/arf_updater.sv rtl/lane/arf_combiner.sv)

# stand-in solver
for case in lane_basic lane_illcond lane_disabled; do
    python3 $HERE/standin_expect.py tests/cases/$case "$BUILD/${case}_standin.hex" > "$BUILD/${case}_standin.faults"
done
if build standin $HERE/arf_solver_standin.sv $lane_rtl; then
    simv=$BUILD/standin/simv
    run standin_basic "$simv" +case=tests/cases/lane_basic +expect=$BUILD/lane_basic_standin.hex +faults=$(cat $BUILD/lane_basic_standin.faults)
    run standin_illcond "$simv" +case=tests/cases/lane_illcond +expect=$BUILD/lane_illcond_standin.hex +faults=$(cat $BUILD/lane_illcond_standin.faults)
    run standin_disabled "$simv" +case=tests/cases/lane_disabled +expect=$BUILD/lane_disabled_standin.hex +faults=0
    run standin_stall "$simv" +case=tests/cases/lane_basic +expect=$BUILD/lane_basic_standin.hex +faults=$(cat $BUILD/lane_basic_standin.faults) +stall=1 +seed=7
    run standin_reset "$simv" +case=tests/cases/lane_basic +expect=$BUILD/lane_basic_standin.hex +faults=$(cat $BUILD/lane_basic_standin.faults) +stall=1 +seed=11 +reset_at=300
    expect_assertion slow_solver start_when_idle "$simv" +case=tests/cases/lane_basic +expect=$BUILD/lane_basic_standin.hex +standin_compute=400
    expect_assertion stray_weight_write weights_stable "$simv" +case=tests/cases/lane_basic +expect=$BUILD/lane_basic_standin.hex +standin_stray
else
    record standin_build FAIL
    grep -m 5 '%Error' "$BUILD/standin.build.log"
fi

# four-state run in Icarus, where the concurrent assertions are skipped
if iverilog -g2012 -gno-assertions -DFUNCTIONAL -s lane_tb -o "$BUILD/icarus.vvp" \
        $HERE/lane_tb.sv $HERE/sg13g2_slgcp_1.sv $HERE/arf_solver_standin.sv rtl/common/*.sv $lane_rtl \
        "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        > "$BUILD/icarus.build.log" 2>&1; then
    run icarus_stall vvp -n "$BUILD/icarus.vvp" +case=tests/cases/lane_basic +expect=$BUILD/lane_basic_standin.hex +faults=$(cat $BUILD/lane_basic_standin.faults) +stall=1 +seed=3
else
    record icarus_build FAIL
    grep -m 5 'error' "$BUILD/icarus.build.log"
fi

# real solver against the model's vectors
if [ ! -f rtl/lane/arf_solver.sv ]; then
    record solver_build "FAIL (rtl/lane/arf_solver.sv missing)"
elif build solver $(ls rtl/lane/*_pkg.sv) $(ls rtl/lane/arf_solver*.sv | grep -v _pkg.sv) $lane_rtl; then
    simv=$BUILD/solver/simv
    run basic "$simv" +case=tests/cases/lane_basic
    run illcond "$simv" +case=tests/cases/lane_illcond
    run disabled "$simv" +case=tests/cases/lane_disabled
    run stall "$simv" +case=tests/cases/lane_basic +stall=1 +seed=7
    run reset "$simv" +case=tests/cases/lane_basic +stall=1 +seed=11 +reset_at=300
else
    record solver_build FAIL
    grep -m 5 '%Error' "$BUILD/solver.build.log"
fi

# only one multiply-accumulate unit is built, so a second must stop the bench
rejection="SOLVER_CMACS = 2 is not built"
if build cmacs_two -GSOLVER_CMACS=2 $(ls rtl/lane/*_pkg.sv) $(ls rtl/lane/arf_solver*.sv | grep -v _pkg.sv) $lane_rtl; then
    "$BUILD/cmacs_two/simv" +case=tests/cases/lane_basic > "$BUILD/cmacs_two.log" 2>&1
    status=$?
else
    status=1
fi
if [ "$status" != 0 ] && grep -q "$rejection" "$BUILD/cmacs_two.build.log" "$BUILD/cmacs_two.log" 2>/dev/null; then
    record cmacs_two "PASS (stopped: $rejection)"
else
    record cmacs_two "FAIL (SOLVER_CMACS = 2 was not rejected)"
fi

# cell count
if [ "${1:-}" = synth ]; then
    if [ -f rtl/lane/arf_solver.sv ]; then
        yosys -q -l "$BUILD/synth.log" -p "
            read_liberty -lib $LIB/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
            read_liberty -lib $LIB/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
            read_liberty -lib $LIB/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
            read_slang --ignore-assertions rtl/lane/*.sv rtl/common/*.sv
            synth -flatten -top arf_lane
            dfflibmap -liberty $LIB/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
            abc -liberty $LIB/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
            opt_clean
            stat -liberty $LIB/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" > /dev/null 2>&1
        if grep -qE '^ +[0-9]+ +[0-9.E+-]+ +cells$' "$BUILD/synth.log"; then
            record synth PASS
            grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$' "$BUILD/synth.log" | tail -1
        else
            record synth FAIL
        fi
    else
        record synth "FAIL (rtl/lane/arf_solver.sv missing)"
    fi
fi

echo "passed $passes, failed $failures"
[ "$failures" = 0 ]
