#!/bin/sh
# Runs the floorplan check on small layouts of the training level. The good one must pass, and
# each bad one must fail with its own fault.
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../flow/check_floorplan.tcl
run=${CHECK_RUN:-openroad -no_init -exit}
lefs=$FLOW_HOME/platforms/asap7/lef
export LEVEL=uoc_train
export TECH_LEF=$lefs/asap7_tech_1x_201209.lef
export CELL_LEFS=$lefs/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS=
unset PARTITION_LEFS
log=$(mktemp)
passed=0
failed=0

# case, layout, settings, expected result
while read -r name def settings expected; do
  [ -z "$name" ] && continue
  CHECK_DEF=$here/$def CHECK_SETTINGS=$here/$settings $run "$check" > "$log" 2>&1
  status=$?
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q "^check_floorplan: uoc_train passed" "$log"; then
      result=ok
    else
      result=wrong
    fi
  elif [ "$expected" = unreadable ]; then
    if [ $status -ne 0 ] && grep -q "cannot read" "$log"; then
      result=ok
    else
      result=wrong
    fi
  elif [ $status -ne 0 ] && grep -q "^check_floorplan: uoc_train FAILED, 1 faults" "$log" \
      && grep -qF "FAIL $expected" "$log"; then
    result=ok
  else
    result=wrong
  fi
  if [ $result = ok ]; then
    passed=$((passed + 1))
    echo "ok   $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status)"
    grep -E '^(FAIL|Error|check_floorplan)' "$log" | head -10
  fi
done <<CASES
good train_good.def train_settings.tcl pass
pin_side train_pin_south.def train_settings.tcl pin scan_out[3] is on the south edge
over_utilized train_over_utilized.def train_settings.tcl utilization
unstitched train_unstitched.def train_settings.tcl scan chain 2 breaks
layer_limit train_good.def train_settings_m7.tcl settings signal_layers is M2-M7
missing_layout no_such.def train_settings.tcl unreadable
CASES

rm -f "$log"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
