#!/usr/bin/env bash
# Unit tests of the top's own logic: lint, simulation with stand-in lanes, synthesis count.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/top"
work=${ARF_TOP_WORK:-/var/cache/arf/top}
mkdir -p "$work"

rtl=("$root/rtl/common/arf_reset_sync.sv")
for file in "$root"/rtl/top/*.sv; do
    case "$(basename "$file")" in
        arf_ifft*) ;;
        *) rtl+=("$file") ;;
    esac
done
stubs=("$here/stub_arf_lane.sv" "$here/stub_arf_ifft.sv")

passed=0
failed=0

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1"
    fi
}

# lint of the RTL only; the unused protocol inputs and the synchronous clears are expected
verilator --lint-only -Wall -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL --top-module arf_top \
    "${rtl[@]}" "$here/shells.sv" > "$work/lint.log" 2>&1
findings=$(grep -E '^%(Warning|Error)[-A-Z]*: [^ ]*/rtl/' "$work/lint.log")
errors=$(grep -E '^%Error' "$work/lint.log" | grep -v 'Exiting due to')
[ -n "$findings$errors" ] && echo "$findings$errors"
[ -z "$findings$errors" ]
record lint $?

# the RTL must also read in Icarus, which the four-state simulation uses
iverilog -g2012 -gsupported-assertions -s arf_top -o "$work/icarus.vvp" \
    "${rtl[@]}" "$here/shells.sv" > "$work/icarus.log" 2>&1
status=$?
[ $status -ne 0 ] && head -5 "$work/icarus.log"
record icarus $status

# simulation
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_arf_top -I"$here" --Mdir "$work/obj" -o tb_arf_top \
    "${rtl[@]}" "${stubs[@]}" "$here/tb_arf_top.sv" > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -20 "$work/build.log"
    record build 1
else
    for test in regs priority steer irq snap snap_stall reset_clk reset_aclk reset_both; do
        seed=$((0x5EED + ${#test}))
        timeout 600 "$work/obj/tb_arf_top" +test=$test +verilator+seed+$seed > "$work/$test.log" 2>&1
        status=$?
        grep -q "^PASS $test" "$work/$test.log" && [ $status -eq 0 ]
        result=$?
        [ $result -ne 0 ] && grep -E 'ERROR|FAIL|Assertion|%Error' "$work/$test.log" | head -10
        record "$test" $result
    done
fi

# synthesis of the top's own logic, lanes and IFFT as black boxes
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
cat > "$work/synth.ys" <<YOSYS
read_slang --ignore-assertions ${rtl[*]} $here/shells.sv
hierarchy -top arf_top
synth -top arf_top -flatten
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
dfflibmap -liberty $liberty
abc -liberty $liberty -D 8620
opt_clean
stat -liberty $liberty
YOSYS
yosys -q -l "$work/synth.log" "$work/synth.ys" > /dev/null 2>&1
status=$?
cells=$(grep -E '^\s+[0-9]+ +[0-9.E+]+ +cells$' "$work/synth.log" | tail -1 | awk '{print $1}')
if [ $status -eq 0 ] && [ -n "$cells" ]; then
    echo "top cells including 5 black boxes: $cells"
fi
[ $status -eq 0 ] && [ -n "$cells" ]
record synth $?

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
