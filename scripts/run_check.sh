#!/usr/bin/env bash
# Runs one sign-off check and judges it from its exit status and its log.
#   run_check.sh pass LOG PATTERN -- COMMAND...   exit 0, PATTERN printed, no FAIL line
#   run_check.sh fail LOG PATTERN -- COMMAND...   a bad input: non-zero exit with PATTERN
#                                                 printed, so that it failed for the planted fault
# A time-out, a missing tool or a crash never passes either way.
set -u

mode=$1
log=$2
pattern=$3
shift 3
if [ "${1:-}" != "--" ] || [ $# -lt 2 ]; then
  echo "usage: run_check.sh pass|fail LOG PATTERN -- COMMAND..." >&2
  exit 2
fi
shift

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

if [ $status -eq 124 ]; then
  echo "CHECK FAIL: timed out, see $log"
  exit 1
fi
if [ $status -ge 126 ]; then
  echo "CHECK FAIL: command not run or killed (exit $status), see $log"
  tail -5 "$log"
  exit 1
fi

# A failure line has FAIL as a word of its own (MBIST_FAIL is a register name)
failure='(^| )FAIL( |:|$)'
grep -E "$failure"'|^chain|^phase|^MBIST|^start|^control|^fault|^planted' "$log" | head -60

case $mode in
  pass)
    if [ $status -ne 0 ]; then
      echo "CHECK FAIL: exit $status, see $log"
      exit 1
    fi
    if grep -qE "$failure" "$log"; then
      echo "CHECK FAIL: the log reports a failure, see $log"
      exit 1
    fi
    if ! grep -qE "$pattern" "$log"; then
      echo "CHECK FAIL: no '$pattern' in $log"
      exit 1
    fi
    echo "CHECK PASS: $log"
    ;;
  fail)
    if [ $status -eq 0 ]; then
      echo "CHECK FAIL: the bad input passed, see $log"
      exit 1
    fi
    if ! grep -qE "$pattern" "$log"; then
      echo "CHECK FAIL: the bad input failed without '$pattern', see $log"
      exit 1
    fi
    echo "CHECK PASS: the bad input failed as it must, see $log"
    ;;
  *)
    echo "run_check.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac
