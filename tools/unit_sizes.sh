#!/usr/bin/env bash
# Cells by unit at synthesis: Yosys with the hierarchy kept, mapped to the platform's cells
set -euo pipefail
level=$1
work=${UNIT_SIZES_WORK:-build/unit_sizes}/$level
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
liberty=$platform/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$work"

case $level in
    lane)
        top=arf_lane
        views=""
        files="$(ls rtl/lane/*_pkg.sv) $(ls rtl/lane/*.sv | grep -v _pkg.sv) rtl/common/arf_clock_gate.sv
            rtl/common/arf_reset_sync.sv rtl/common/arf_sram_sp512x64.sv"
        ;;
    top)
        # The lanes are macros at the top, so their module is read as a black box.
        top=arf_top
        views="read_liberty -lib views/arf_lane/arf_lane_typ.lib"
        files="$(ls rtl/top/*.sv) rtl/common/arf_clock_gate.sv rtl/common/arf_reset_sync.sv
            rtl/common/arf_sram_tp512x32.sv"
        ;;
    *)
        echo "usage: $0 lane|top" >&2
        exit 2
        ;;
esac

cat > "$work/synth.ys" <<SCRIPT
read_liberty -lib $liberty
read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
$views
read_slang --ignore-assertions --no-implicit-memories --best-effort-hierarchy --top $top $(echo $files)
hierarchy -top $top
synth -top $top
dfflibmap -liberty $liberty
abc -liberty $liberty
opt_clean
stat -liberty $liberty
SCRIPT
yosys -q -l "$work/synth.log" -s "$work/synth.ys" > /dev/null
python3 - "$work/synth.log" "$top" <<'PYTHON'
import collections
import re
import sys

# Each module's own cells, from the last statistics (after mapping), which exclude submodules
log, top = sys.argv[1], sys.argv[2]
lines = open(log).read().split("\n")
starts = [index for index, line in enumerate(lines) if "Printing statistics" in line]
if not starts:
    sys.exit("unit sizes: no statistics in the log")
own = {}
name = None
for line in lines[starts[-1]:]:
    if "design hierarchy" in line:
        break
    found = re.match(r"^=== (\S+) ===", line)
    if found:
        name = found.group(1)
        own[name] = None
        continue
    found = re.match(r"^ +(\d+) +(?:[\d.E+-]+ +)?cells$", line)
    if found and name is not None and own[name] is None:
        own[name] = int(found.group(1))
if top not in own or any(count is None for count in own.values()):
    sys.exit("unit sizes: the stat report was not read")

# Units are the top's own instances, each with every module below it
units = collections.Counter()
parts_of = collections.defaultdict(collections.Counter)
for module, count in own.items():
    path = module.split("$", 1)[1] if "$" in module else top
    parts = path.split(".")
    unit = parts[1] if len(parts) > 1 else "(glue)"
    units[unit] += count
    parts_of[unit][re.sub(r"\[\d+\]", "[*]", parts[2]) if len(parts) > 2 else "(own)"] += count
total = sum(units.values())
print(f"{'unit':32s} {'cells':>8s} {'share':>7s}")
for unit, count in units.most_common():
    print(f"{unit:32s} {count:8d} {100 * count / total:6.1f}%")
    # The larger units are split once more, with generate copies added up
    if count > total / 5:
        for part, part_count in parts_of[unit].most_common():
            if part_count > total / 100:
                print(f"  {part:30s} {part_count:8d} {100 * part_count / total:6.1f}%")
print(f"{'total':32s} {total:8d}")
PYTHON
