#!/bin/sh
# usage: tools/sim.sh TOP FILE...
# Compiles and runs a bench in the four-state simulator from an unknown start.
top=$1
shift
exec poppy sim --top "$top" --seed 1 "$@"
