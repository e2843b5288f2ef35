#!/usr/bin/env bash
# Passes when a check fails with the expected line: expect_fail.sh PATTERN COMMAND...
set -uo pipefail

pattern=${1:?usage: $0 PATTERN COMMAND...}
shift
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output"
if [ $status -eq 0 ]; then
    echo "expected a failure, but the check passed: $*"
    exit 1
fi
if ! grep -qE -- "$pattern" <<<"$output"; then
    echo "the check failed (exit $status) without a line matching '$pattern': $*"
    exit 1
fi
echo "failed as expected"
