#!/bin/sh
# usage: tools/sim_gates.sh TOP [--random-start] [--activity SAIF SCOPE FROM UNTIL] FILE...
# Runs a bench on gate-level netlists in the four-state simulator, at the bench's timescale of
# 1ns/1ps, with the cells' specify blocks off, since they hold zero delays and their timing checks
# slow the bank's run more than tenfold. --random-start starts every flop of the cells at a
# random value rather than unknown. With --activity the switching activity of the instance SCOPE
# from FROM to UNTIL (ps) is written as SAIF.
top=$1
shift
options="--top $top --seed 1 --timescale 1ns/1ps -nospecify"
if [ "$1" = --random-start ]; then
  options="$options -initreg random:1"
  shift
fi
if [ "$1" != --activity ]; then
  exec poppy sim $options "$@"
fi
saif=$2
scope=$3
from=$4
until=$5
shift 5

# The run is cut at UNTIL, which the simulator reports as a time-out at its last event before
# it, so only that end passes.
rm -f "$saif" "$saif.status"
poppy sim $options --activity "$saif" --activity-scope "$scope" --activity-from "$from" -timeout "$until" \
  --status "$saif.status" --status-ended "$@"
end=$(sed -n 's/^timeout \([0-9]*\)$/\1/p' "$saif.status")
if [ -z "$end" ] || [ "$end" -gt "$until" ] || [ "$end" -le "$from" ]; then
  echo "sim_gates.sh: the run did not end at $until: $(tr '\n' ' ' < "$saif.status")"
  exit 1
fi
