#!/usr/bin/env bash
# Unit tests of arf_ifft. Usage: run.sh [run-name ...]; with no names every run is done.
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${ARF_IFFT_BUILD:-/var/cache/arf/ifft}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

# build
SOURCES=(
    "$ROOT"/rtl/common/arf_sram_tp512x32.sv
    "$ROOT"/rtl/common/arf_clock_gate.sv
    "$ROOT"/rtl/top/arf_ifft_twiddle_rom.sv
    "$ROOT"/rtl/top/arf_ifft_collect.sv
    "$ROOT"/rtl/top/arf_ifft_radix4.sv
    "$ROOT"/rtl/top/arf_ifft_rotator.sv
    "$ROOT"/rtl/top/arf_ifft_sdf.sv
    "$ROOT"/rtl/top/arf_ifft_delay_flops.sv
    "$ROOT"/rtl/top/arf_ifft_output.sv
    "$ROOT"/rtl/top/arf_ifft.sv
    "$ROOT"/tests/unit/ifft/sg13g2_slgcp_1.sv
    "$SRAM"/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    "$SRAM"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    "$ROOT"/tests/unit/ifft/tb_arf_ifft.sv
)
if ! verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        -j 4 --x-assign unique --x-initial unique --top-module tb_arf_ifft \
        -Mdir "$BUILD/obj" -o tb_arf_ifft "${SOURCES[@]}" > "$BUILD/build.log" 2>&1; then
    tail -30 "$BUILD/build.log"
    echo "FAIL build"
    exit 1
fi

# Icarus keeps X, so its runs also show that no unknown reaches the DMA port.
if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -s tb_arf_ifft -o "$BUILD/tb_arf_ifft.vvp" \
        "${SOURCES[@]}" > "$BUILD/icarus_build.log" 2>&1; then
    cat "$BUILD/icarus_build.log"
    echo "FAIL icarus build"
    exit 1
fi

# name | range samples | seed | expected outcome | plusargs
RUNS=(
    "full_rate|8|1|pass|+check_rate=1"
    "dma_stalls|8|2|pass|+stalls=1"
    "single_drain|1|3|pass|"
    "pause_restart|4|4|pass|+pause_a_at=1 +pause_a=6000 +pause_b_at=3 +pause_b=600"
    "slow_input|3|5|pass|+gap=23 +stalls=1"
    "reset_midway|4|7|pass|+reset_at=3000 +restart_sample=2 +stalls=1"
    "four_state_drain|1|8|pass|+simulator=icarus"
    "four_state_reset|3|9|pass|+simulator=icarus +reset_at=2500 +restart_sample=1 +stalls=1"
    "forced_grant_stall|2|6|fail|+force_stall_at=100"
    "lane_reload_after_transfer|8|2|fail|+stalls=1 +literal_lane=1"
)

failures=0

# The golden keeps every butterfly result in 16 bits; the model must agree slot for slot.
if [ $# -eq 0 ] || [[ " $* " == *" model_agreement "* ]]; then
    if python3 "$ROOT/tests/unit/ifft/ifft_golden.py" --samples 8 --seed 11 --compare-model \
            --out "$BUILD/model_agreement"; then
        echo "PASS model_agreement"
    else
        echo "FAIL model_agreement"
        failures=$((failures + 1))
    fi
fi

for entry in "${RUNS[@]}"; do
    IFS='|' read -r name samples seed outcome plusargs <<< "$entry"
    if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
        continue
    fi
    case_dir="$BUILD/$name"
    mkdir -p "$case_dir"
    if ! python3 "$ROOT/tests/unit/ifft/ifft_golden.py" --samples "$samples" --seed "$seed" --out "$case_dir"; then
        echo "FAIL $name (golden)"
        failures=$((failures + 1))
        continue
    fi
    if [[ "$plusargs" == *+simulator=icarus* ]]; then
        # shellcheck disable=SC2086
        vvp -n "$BUILD/tb_arf_ifft.vvp" +dir="$case_dir" +samples="$samples" $plusargs > "$case_dir/sim.log" 2>&1
    else
        # shellcheck disable=SC2086
        "$BUILD/obj/tb_arf_ifft" +dir="$case_dir" +samples="$samples" +verilator+seed+"$seed" \
            +verilator+rand+reset+2 $plusargs > "$case_dir/sim.log" 2>&1
    fi
    status=$?
    grep -E "^(LATENCY|PASS|FAIL|ERROR)" "$case_dir/sim.log" | head -12 | sed "s/^/  $name: /"
    if [ "$outcome" = pass ]; then
        if [ $status -eq 0 ] && grep -q "^PASS" "$case_dir/sim.log"; then
            echo "PASS $name"
        else
            echo "FAIL $name"
            failures=$((failures + 1))
        fi
    else
        fired=$(grep -c "was not captured within 3 cycles" "$case_dir/sim.log")
        if [ $status -ne 0 ] && [ "$fired" -eq 1 ]; then
            echo "PASS $name (failed as expected, assertion fired once)"
        else
            echo "FAIL $name (expected the capture assertion to fire once, saw $fired, exit $status)"
            failures=$((failures + 1))
        fi
    fi
done

if [ $failures -ne 0 ]; then
    echo "FAIL: $failures run(s)"
    exit 1
fi
echo "PASS: all runs"
