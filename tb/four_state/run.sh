#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/../.."

verdict() {
  echo "FOUR-STATE $1${2:+: $2}"
  [ "$1" = PASS ]
  exit $?
}

# Check the tools
for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || verdict FAIL "$tool is not installed"
done
out=${OUT:-build/four_state}
mkdir -p "$out" || verdict FAIL "cannot create $out"

# List the design files. Each argument stands in for the design file of the same name.
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#files[@]} -gt 0 ] || verdict FAIL "design.json lists no files"
for replacement in "$@"; do
  [ -f "$replacement" ] || verdict FAIL "$replacement does not exist"
  found=0
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
      echo "four-state: $replacement stands in for ${files[$index]}"
      files[$index]=$replacement
      found=1
    fi
  done
  [ $found = 1 ] || verdict FAIL "no design file is named $(basename "$replacement")"
done

# Convert to plain Verilog, because Icarus does not read the RTL's unpacked array parameters.
# The macros and the clock gate cell stay black boxes here and get their models in the simulation.
models=(tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x256.sv tb/four_state/icg_model.v)
echo "four-state: converting ${#files[@]} RTL files with read_slang"
yosys -q -l "$out/convert.log" -p "read_verilog -sv -lib ${models[*]}; \
  read_slang --ignore-assertions --top pasodoble_sca ${files[*]}; \
  hierarchy -check -top pasodoble_sca; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/pasodoble_sca.v" >/dev/null 2>&1 \
  || verdict FAIL "yosys could not convert the RTL (see $out/convert.log)"

# Compile and run
echo "four-state: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$out/x_tb.vvp" -s pasodoble_sca_x_tb tb/four_state/pasodoble_sca_x_tb.sv "$out/pasodoble_sca.v" \
  "${models[@]}" >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; verdict FAIL "iverilog could not compile the bench"; }
echo "four-state: simulating"
vvp -n "$out/x_tb.vvp" 2>&1 | tee "$out/sim.log"
last=$(grep -a '^FOUR-STATE ' "$out/sim.log" | tail -1)
[ -n "$last" ] || verdict FAIL "the simulation ended without a verdict"
[ "$last" = "FOUR-STATE PASS" ]
