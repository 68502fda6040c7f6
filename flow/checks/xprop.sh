#!/bin/bash
# Four-state simulation of the slice
set -euo pipefail

# Take the build folder, then optionally a folder whose copy of rtl/ replaces the checkout's own
build_dir=${1:?usage: xprop.sh BUILD_DIR [RTL_ROOT]}
rtl_root=${2:-.}
cell_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

fail() {
  echo "xprop: FAIL $*"
  exit 1
}

# Find the tools and the kit's cell models
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
cell_files=(
  "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cell_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cell_models/asap7sc7p5t_AO_RVT_TT_201020.v"
)
for file in "${cell_files[@]}"; do
  [ -f "$file" ] || fail "missing kit model $file"
done

# Take the RTL file list from design.json
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl_files[@]}" -gt 0 ] || fail "cannot read the RTL file list of design.json"
sources=()
for file in "${rtl_files[@]}"; do
  [ -f "$rtl_root/$file" ] || fail "missing RTL file $rtl_root/$file"
  sources+=("$rtl_root/$file")
done
echo "xprop: ${#sources[@]} RTL files from $rtl_root, cell models from $cell_models"

# Compile. Icarus keeps the immediate assertions and leaves out the concurrent ones, which it cannot run.
mkdir -p "$build_dir"
echo "xprop: compiling, log $build_dir/compile.log"
library_options=()
for file in "${cell_files[@]}"; do
  library_options+=(-l "$file")
done
iverilog -g2012 -gsupported-assertions -s xprop_tb -o "$build_dir/xprop.vvp" \
  "${sources[@]}" flow/checks/fakeram_256x64_model.v flow/checks/xprop_tb.sv "${library_options[@]}" \
  > "$build_dir/compile.log" 2>&1 || { grep -E "error" "$build_dir/compile.log" | head -n 20; fail "compilation failed"; }

# Simulate
echo "xprop: simulating, log $build_dir/simulation.log"
vvp -n "$build_dir/xprop.vvp" > "$build_dir/simulation.log" 2>&1 || { tail -n 20 "$build_dir/simulation.log"; fail "simulation failed"; }
grep "^xprop:" "$build_dir/simulation.log" || true

# Judge the figure, the bench and the RTL's assertions
metric=$(grep "^METRIC xprop_unknown_control_outputs " "$build_dir/simulation.log" || true)
[ -n "$metric" ] || fail "no METRIC line in the simulation log"
echo "$metric"
assertion_errors=$(grep -c "^ERROR" "$build_dir/simulation.log" || true)
[ "$assertion_errors" -eq 0 ] || { grep "^ERROR" "$build_dir/simulation.log" | head -n 5; fail "$assertion_errors RTL assertion errors"; }
grep -q "^xprop: error" "$build_dir/simulation.log" && fail "bench errors, the run is not valid"
unknown=${metric##* }
[ "$unknown" -eq 0 ] || fail "$unknown control outputs unknown after reset, target 0"
echo "xprop: PASS no control output unknown after reset"
