#!/bin/sh
# usage: scripts/check_b0_limits.sh SDC...
# Each B0 constraint file must set a hold uncertainty of at least 10 ps on every clock and a
# data transition limit of at most 90 ps, since sign-off reads these limits from the file alone.
status=0
for sdc in "$@"; do
  if [ ! -r "$sdc" ]; then
    echo "FAIL b0_limits cannot read $sdc"
    exit 1
  fi
  hold=$(sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) .*/\1/p' "$sdc")
  transition=$(sed -n 's/^set_max_transition \([0-9.]*\) \[current_design\].*/\1/p' "$sdc")
  if [ -z "$hold" ] || [ -z "$transition" ]; then
    echo "FAIL b0_limits $sdc sets no hold uncertainty or no data transition limit"
    exit 1
  fi
  for value in $hold; do
    if ! awk "BEGIN { exit !($value >= 10) }"; then
      echo "FAIL b0_limits $sdc holds with $value ps of uncertainty, under 10 ps"
      status=1
    fi
  done
  if ! awk "BEGIN { exit !($transition <= 90) }"; then
    echo "FAIL b0_limits $sdc allows $transition ps of data transition, over 90 ps"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS b0_limits $# constraint files hold 10 ps hold uncertainty and 90 ps data transition"
exit $status
