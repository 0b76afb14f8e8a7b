#!/bin/sh
# Builds the top-level testbench and runs it once for each run of the design file.
# Usage: tests/run_bench.sh [build folder] [run name ...]
set -u
cd "$(dirname "$0")/.."
build=${1:-build/bench}
[ $# -gt 0 ] && shift
mkdir -p "$build"

# sources in the order of the design file
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
models=$(ls models/*.sv)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module uoc_tb -Mdir "$build/obj" $files $models > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "bench build failed"
  exit 1
}

# one run for each plusargs entry
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$build/runs.txt"
failed=0
total=0
start=$(date +%s)
while read -r plusargs; do
  if [ $# -gt 0 ]; then
    case " $* " in
      *" $plusargs "*) ;;
      *) continue ;;
    esac
  fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  total=$((total + 1))
  "$build/obj/Vuoc_tb" $plusargs +period_ns=1.111 > "$build/$name.log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$build/$name.log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$build/$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name: $(grep -m1 'BENCH FAIL\|%Error' "$build/$name.log")"
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$build/$name.log"
done < "$build/runs.txt"
end=$(date +%s)

echo "$((total - failed)) of $total runs passed in $((end - start)) s"
[ $total -gt 0 ] && [ $failed -eq 0 ]
