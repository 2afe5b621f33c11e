#!/bin/bash
# Proves one level's netlist equal to its RTL: eqcheck.sh TOP NETLIST FOLDER
set -euo pipefail

top=$1
netlist=$2
folder=$3

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$folder/in"
folder=$(realpath "$folder")
rm -f "$folder/in/"* "$folder/eqcheck.pass"

# Reference without the scan outputs
options=()
for lib in $EQ_LIBS; do
  options+=(--lib "$lib")
done
for box in $EQ_BLACKBOXES; do
  options+=(--blackbox "$box")
done
for port in $EQ_SCAN_OUTPUTS; do
  options+=(--remove-port "$port")
done
$GATESYN ref --top "$top" "${options[@]}" -o "$folder/in/ref.v" --findings "$folder/in/ref.found" \
  --threads "$EQ_THREADS" $EQ_RTL > "$folder/ref.log" 2>&1 || { tail -n 20 "$folder/ref.log"; exit 1; }

# Netlist copy without the scan outputs
python3 scripts/drop_ports.py "$netlist" "$top" $EQ_SCAN_OUTPUTS > "$folder/in/net.v"

# An x in the RTL lets the netlist take any value there
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.found"; then
  golden_x=dont_care
fi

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

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted $EQ_LIBS)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted $EQ_CLOCKS)"
  if [ ${#held[@]} -gt 0 ]; then
    (IFS=,; echo "constants: {${held[*]}}")
  fi
  if [ "$(wc -w <<< "$EQ_CLOCKS")" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -d "$folder/stages" ]; then
    echo "hints: ['stages']"
  fi
  echo "budget_wall_s: $EQ_BUDGET_S"
  echo "threads: $EQ_THREADS"
  echo "report_json: eqcheck.json"
  echo "log_file: eqcheck.log"
} > "$folder/eqcheck.yaml"

cd "$folder"
status=0
$EQCHECK --config eqcheck.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|differ' eqcheck.out | tail -n 5
if [ $status -ne 0 ]; then
  echo "eqcheck: $top exit $status (0 equivalent, 1 not equivalent, 2 no answer)"
  exit 1
fi
touch eqcheck.pass
