#!/bin/bash
# usage: tools/eqcheck.sh NETLIST FOLDER
# Proves NETLIST equal to the source of $TOP in FOLDER, a real path with no symbolic link,
# since the checker refuses those. Inputs go one folder below it, as the checker requires.
set -euo pipefail
netlist=$1
folder=$2

if [[ $folder != /* ]]; then
  echo "eqcheck.sh: $folder is not an absolute path" >&2
  exit 1
fi
rm -rf "$folder"
mkdir -p "$folder/in/lib"
cp "$netlist" "$folder/in/net.v"
cp -r "$LEVEL_DIR/stages" "$folder/in/stages"

# run-time copies of the libraries, unpacked
libs=()
for lib in $STD_LIBS $MACRO_LIBS; do
  name=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then
    gunzip -c "$lib" > "$folder/in/lib/$name"
  else
    cp "$lib" "$folder/in/lib/$name"
  fi
  libs+=("in/lib/$name")
done

boxes=()
for box in $BLACKBOXES; do
  boxes+=(--blackbox "$box")
done

cd "$folder"
gatesyn ref --top "$TOP" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" \
  --remove-port scan_out --findings in/findings.txt -o in/ref.v \
  $(for file in $RTL_FILES; do echo "$OLDPWD/$file"; done)

lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

eqcheck --config job.yaml
