#!/bin/bash
# usage: tools/eqcheck_netlists.sh GOLDEN CANDIDATE FOLDER [LIBERTY...]
# Proves the netlist CANDIDATE equal to the netlist GOLDEN, register by register (mode strict,
# --paired), with every port compared, the scan outputs included and scan_en free. The top of
# both is $TOP. Memories and partitions are compared at their pins, from the Liberty files
# given after FOLDER. FOLDER is a real path with no symbolic link, since the checker refuses
# those; the inputs go one folder below it. Only exit code 0 passes.
set -euo pipefail
golden=$1
candidate=$2
folder=$3
shift 3

if [[ $folder != /* ]]; then
  echo "eqcheck_netlists.sh: $folder is not an absolute path" >&2
  exit 1
fi
for file in "$golden" "$candidate"; do
  [[ -s $file ]] || { echo "eqcheck_netlists.sh: no netlist $file" >&2; exit 1; }
done
rm -rf "$folder"
mkdir -p "$folder/in/lib"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"

# run-time copies of the libraries, unpacked
libs=()
for lib in $STD_LIBS $MACRO_LIBS "$@"; do
  name=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then
    gunzip -c "$lib" > "$folder/in/lib/$name"
  else
    cp "$lib" "$folder/in/lib/$name"
  fi
  libs+=(--lib "in/lib/$name")
done

cd "$folder"
set +e
eqcheck in/golden.v in/candidate.v --top "$TOP" "${libs[@]}" --paired --clock clk \
  --threads "$THREADS" --wall 1800 --report report.json --log eqcheck.log
status=$?
set -e
case $status in
  0) echo "PASS equivalence $TOP: $candidate is equal to $golden, register by register" ;;
  1) echo "FAIL equivalence $TOP: $candidate is not equal to $golden (see $folder/eqcheck.log)" ;;
  *) echo "FAIL equivalence $TOP: no answer, exit $status (see $folder/eqcheck.log)" ;;
esac
exit $status
