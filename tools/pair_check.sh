#!/bin/bash
# Register-by-register equivalence of a patched netlist with the synthesis
# that it copies: pair_check.sh TOP GOLDEN CANDIDATE FOLDER. Exit 0 when
# equal, 1 with the differing points in FOLDER/points.txt, 2 or more when
# eqcheck gave no answer.
set -euo pipefail

top=$1
golden=$2
candidate=$3
folder=$4

mkdir -p "$folder/in"
folder=$(realpath "$folder")
rm -f "$folder/in/"* "$folder/points.txt" "$folder/pair.json"

python3 scripts/drop_ports.py "$golden" "$top" $EQ_SCAN_OUTPUTS > "$folder/in/golden.v"
python3 scripts/drop_ports.py "$candidate" "$top" $EQ_SCAN_OUTPUTS > "$folder/in/candidate.v"

quoted() {
  local out=() word
  for word in "$@"; do
    out+=("'$word'")
  done
  local IFS=,
  echo "[${out[*]}]"
}

held=()
for pair in $EQ_HELD; do
  held+=("${pair%=*}: ${pair#*=}")
done

# A job file that names no mode pairs the registers. Copied cones may read
# a register as a control where the synthesis does not, which the control
# rule would refuse; register-by-register equality does not depend on it.
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted $EQ_LIBS)"
  echo "clock: $(quoted $EQ_CLOCKS)"
  (IFS=,; echo "constants: {${held[*]}}")
  echo "control_rule: off"
  echo "budget_wall_s: $EQ_BUDGET_S"
  echo "threads: $EQ_THREADS"
  echo "report_json: pair.json"
  echo "log_file: pair.log"
} > "$folder/pair.yaml"

cd "$folder"
status=0
$EQCHECK --config pair.yaml > pair.out 2>&1 || status=$?
grep -E '^[A-Z-]+ \(mode|Verdict' pair.out | tail -n 1 || tail -n 5 pair.out
if [ $status -eq 1 ]; then
  python3 -c 'import json, sys; [print(point["golden"]) for point in json.load(open(sys.argv[1]))["diagnosis"]["failing"]]' \
    pair.json > points.txt
  test -s points.txt || { echo "eqcheck found a difference but listed no point"; exit 2; }
fi
exit $status
