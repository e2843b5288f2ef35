#!/bin/bash
# Two-level parasitics: the flat session against one merged SPEF, from the repository root.
# An optional argument replaces the block's SPEF of the flat session.
set -u
case_dir=tests/cases/flat_parasitics
block_spef=${1:-$case_dir/block.spef}

measure() {
    CASE_WAY=$1 FLAT_BLOCK_SPEF=$block_spef sta -no_init -exit $case_dir/measure.tcl 2>&1
}
flat_log=$(measure flat)
merged_log=$(measure merged)
flat=$(grep '^figures flat ' <<<"$flat_log")
merged=$(grep '^figures merged ' <<<"$merged_log")
if [ -z "$flat" ] || [ -z "$merged" ]; then
    grep -h -e 'FAIL' -e 'reaches no parasitics' <<<"$flat_log
$merged_log"
    echo "CASE FAIL: a session gave no figures"
    exit 1
fi

# Figures agree within 0.1%
python3 - "$flat" "$merged" <<'PYTHON'
import sys
flat = dict(item.split("=") for item in sys.argv[1].split()[2:])
merged = dict(item.split("=") for item in sys.argv[2].split()[2:])
if flat.keys() != merged.keys():
    print("CASE FAIL: the sessions give different figures")
    sys.exit(1)
apart = []
print(f"{'figure':16} {'flat':>10} {'merged':>10}")
for name in flat:
    a, b = float(flat[name]), float(merged[name])
    mark = ""
    if abs(a - b) > 1e-3 * max(abs(b), 1e-3):
        apart.append(name)
        mark = "  differs"
    print(f"{name:16} {a:10.4f} {b:10.4f}{mark}")
if apart:
    print(f"CASE FAIL: flat and merged differ on {', '.join(apart)}")
    sys.exit(1)
print("CASE PASS: the flat session reads both levels' parts of each net as one")
PYTHON
