#!/usr/bin/env python3
"""A level's stage records (build/LEVEL/sources/STAGE.sha256) against the checkout."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

RECORD_COMMAND = re.compile(r"sha256sum\b([^>]*)>\s*(\S+)/sources/([\w.]+)\.sha256")
RECORD_LINE = re.compile(r"([0-9a-f]{64}) [ *](.+)")


# Each stage of a dry run of the flow's make files (make -n -B, the level moved to the plan folder)
# prints the sha256sum command that records its committed prerequisites.
def planned_stages(plan_text, plan_dir):
    stages = {}
    for match in RECORD_COMMAND.finditer(plan_text):
        files, folder, stage = match.groups()
        if folder.rstrip("/") != plan_dir.rstrip("/"):
            continue
        stages[stage] = files.split()
    return stages


def read_record(record):
    entries = []
    unread = []
    for line in record.read_text().splitlines():
        match = RECORD_LINE.fullmatch(line)
        if match:
            entries.append(match.groups())
        else:
            unread.append(line)
    return entries, unread


def check_stage(stage, files, record):
    if not record.is_file():
        return [f"{stage}: no record {record}"]
    entries, unread = read_record(record)
    problems = [f"{stage}: unread line in {record}: {line!r}" for line in unread]

    # sha256sum writes '-' for its standard input when a stage has no committed prerequisite.
    entries = [(digest, name) for digest, name in entries if name != "-"]
    recorded = [name for _, name in entries]
    for name in sorted(set(files) - set(recorded)):
        problems.append(f"{stage}: {name} is a prerequisite in the make files but not in {record}")
    for name in sorted(set(recorded) - set(files)):
        problems.append(f"{stage}: {name} is in {record} but no longer a prerequisite in the make files")
    if not entries:
        return problems

    text = "".join(f"{digest}  {name}\n" for digest, name in entries)
    result = subprocess.run(["sha256sum", "--check", "--strict", "--quiet", "-"],
                            input=text, capture_output=True, text=True)
    if result.returncode:
        named = 0
        for line in result.stdout.splitlines():
            if line.endswith(": FAILED open or read"):
                problems.append(f"{stage}: {line[:-21]} is missing from the checkout (record {record})")
            elif line.endswith(": FAILED"):
                problems.append(f"{stage}: {line[:-8]} differs from its content in {record}")
            else:
                problems.append(f"{stage}: sha256sum --check on {record}: {line}")
            named += 1
        if not named:
            problems.append(f"{stage}: sha256sum --check failed on {record}: {result.stderr.strip()}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, type=Path, help="output of the make dry run")
    parser.add_argument("--plan-dir", required=True, help="the level's folder in the dry run")
    parser.add_argument("--records", required=True, type=Path, help="the level's sources folder")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    stages = planned_stages(args.plan.read_text(), args.plan_dir)
    if not stages:
        print(f"handoff: FAIL: {args.name}: the dry run in {args.plan} names no stage record under {args.plan_dir}")
        return 1

    if not args.records.is_dir():
        print(f"handoff: FAIL: {args.name}: no folder {args.records}, so none of its {len(stages)} stage records"
              f" exist: {' '.join(stages)}")
        return 1

    problems = []
    for stage, files in stages.items():
        problems += check_stage(stage, files, args.records / f"{stage}.sha256")
    if problems:
        print(f"handoff: FAIL: {args.name}: the stage records under {args.records} ({len(stages)} stages)"
              f" do not match the checkout")
        for problem in problems:
            print(f"  {problem}")
        return 1

    without = [stage for stage, files in stages.items() if not files]
    note = f"; {', '.join(without)} read no committed file" if without else ""
    print(f"handoff: {args.name}: {len(stages)} stage records match the checkout{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
