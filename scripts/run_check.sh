#!/bin/sh
# usage: scripts/run_check.sh [--fail [--naming TEXT]] NAME LOG COMMAND...
# Runs one check with its output in LOG and prints its verdict line. With --fail the check is
# given a bad input, and only its own FAIL verdict counts, naming TEXT where that is given: a
# crash or a pass is a fault.
expect=pass
naming=
if [ "$1" = --fail ]; then
  expect=fail
  shift
fi
if [ "$1" = --naming ]; then
  naming=$2
  shift 2
fi
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
verdict=$(grep -E '^(PASS|FAIL) ' "$log")

if [ $expect = fail ]; then
  if [ $status -ne 0 ] && [ -n "$verdict" ] && ! echo "$verdict" | grep -q '^PASS' \
      && echo "$verdict" | grep -qF -- "$naming"; then
    echo "ok   $name fails as it must: $(echo "$verdict" | head -1)"
    exit 0
  fi
  echo "FAIL $name: the bad input gave exit $status and '${verdict:-no verdict}', see $log"
  exit 1
fi

if [ -z "$verdict" ]; then
  echo "FAIL $name: no verdict (exit $status), see $log"
  exit 1
fi
echo "$verdict"
[ $status -eq 0 ] && ! echo "$verdict" | grep -q '^FAIL'
