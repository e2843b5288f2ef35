#!/usr/bin/env bash
# Expect one bench run to fail on a patched copy of the sources: run.sh PATCH PATTERN PLUSARGS...
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/cases/reset_check_mutants"
patch_file=${1:?usage: $0 PATCH PATTERN PLUSARGS...}
pattern=${2:?usage: $0 PATCH PATTERN PLUSARGS...}
shift 2
name=$(basename "$patch_file" .patch)
work=${ARF_CASE_WORK:-/var/cache/arf/cases}/$name
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

case "$name" in
    lane_*) design="$root/designs/arf_lane.json" ;;
    *) design="$root/design.json" ;;
esac
read -r top bench < <(python3 -c "import json,sys; d=json.load(open(sys.argv[1])); print(d['top'], d['bench']['top'])" "$design")
mapfile -t files < <(python3 -c "import json,sys; d=json.load(open(sys.argv[1])); print('\n'.join(d['files'] + d['bench']['files']))" "$design")

# patched copy
rm -rf "$work"
mkdir -p "$work/src"
cp -r "$root/rtl" "$root/tb" "$work/src/"
patch -s -p1 -d "$work/src" < "$here/$patch_file" || exit 1

# build as the sign-off bench is built
models=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$root/tests/unit/lane/sg13g2_slgcp_1.sv")
if [ "$top" = arf_top ]; then
    models+=("$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi
sources=()
for file in "${files[@]}"; do sources+=("$work/src/$file"); done
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module "$bench" -I"$work/src/tb" --Mdir "$work/obj" -o bench \
    "${models[@]}" "${sources[@]}" > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -20 "$work/build.log"
    echo "the patched bench does not build"
    exit 1
fi

# the run must stop with the expected line
cd "$root"
"$root/tests/scan/expect_fail.sh" "BENCH FAIL .*$pattern" \
    timeout 600 "$work/obj/bench" +verilator+seed+1 "$@" +period_ns=8.62 | grep -E 'BENCH|expected|failed as|without'
