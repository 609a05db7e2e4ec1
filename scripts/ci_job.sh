#!/usr/bin/env bash
# ============================================================================
# ci_job.sh : run one CI job into its own log
# ============================================================================
# scripts/ci_job.sh NAME COMMAND...
# The console gets one line, or the tail of the log when the command fails,
# so that jobs running side by side stay readable.

set -uo pipefail

name=$1
shift
mkdir -p build/ci
log=build/ci/$name.log

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ]; then
  echo "$name: passed in $seconds s ($(tail -n 1 "$log" | cut -d";" -f1)), log in $log"
  exit 0
fi
tail -n 40 "$log" >&2
echo "$name: FAILED with exit $status after $seconds s, see $log" >&2
exit 1
