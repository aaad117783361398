#!/usr/bin/env bash
# Usage: scripts/expect_failure.sh NAME LOG PATTERN COMMAND...
# The command is a check run on a bad input: it must fail, and its output
# must show the failure that the bad input was made to cause.
set -u
name=$1
log=$2
pattern=$3
shift 3

mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  cat "$log"
  echo "$name: the check passed a bad input"
  exit 1
fi
if ! grep -E -- "$pattern" "$log"; then
  cat "$log"
  echo "$name: the check failed, but not on the bad input"
  exit 1
fi
echo "$name: the check rejected the bad input, as it must (log $log)"
