#!/bin/bash
# Gate-level activity of the slice bench
set -euo pipefail

usage="usage: power_activity.sh build SIM_DIR SLICE_NETLIST TILE_NETLIST | run SIM_DIR RUN OUT_DIR"
platform_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
library_dir=$platform_dir/lib/NLDM
physical_models=$platform_dir/verilog/stdcell/empty.v
threads=${POWER_THREADS:-1}

fail() {
  echo "Power: FAIL $*"
  exit 1
}

# Build the bench around the two netlists
build() {
  local sim_dir=$1 slice_netlist=$2 tile_netlist=$3

  # Find the tools, the netlists and the kit's Liberty
  for tool in verilator python3 make; do
    command -v $tool >/dev/null || fail "$tool is not on PATH"
  done
  for file in "$slice_netlist" "$tile_netlist"; do
    [ -f "$file" ] || fail "missing netlist $file"
  done
  grep -q "^module navelwort_slice\b" "$slice_netlist" || fail "$slice_netlist holds no module navelwort_slice"
  grep -q "^module router_tile\b" "$tile_netlist" || fail "$tile_netlist holds no module router_tile"
  ! grep -q "^module router_tile\b" "$slice_netlist" || fail "$slice_netlist defines router_tile itself"
  local tile_count
  tile_count=$(grep -c "^\s*router_tile " "$slice_netlist" || true)
  [ "$tile_count" -eq 8 ] || fail "$slice_netlist instantiates router_tile $tile_count times, the slice has 8"
  local libraries=(
    "$library_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    "$library_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
    "$library_dir/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz"
    "$library_dir/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz"
    "$library_dir/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
  )
  for file in "${libraries[@]}" "$physical_models"; do
    [ -f "$file" ] || fail "missing kit file $file"
  done

  # Write the cell models, and simulation copies of the netlists with bus ports and RVT cell names.
  # The logic cells are modelled from the kit's Liberty with nonblocking state updates. With the kit's Verilog
  # models, whose flops are UDPs, the bench failed its AXI checks on the slice netlist (BVALID with no write
  # outstanding). The kit's empty modules stand for the tap, filler and decap cells.
  rm -rf "$sim_dir"
  mkdir -p "$sim_dir"
  python3 flow/checks/power_cells.py "$sim_dir/cells.v" "${libraries[@]}"
  python3 flow/checks/power_netlist.py "$slice_netlist" "$sim_dir/navelwort_slice.v" --rvt-models --wrap navelwort_slice
  python3 flow/checks/power_netlist.py "$tile_netlist" "$sim_dir/router_tile.v" --rvt-models

  # Take the bench, its include folders and the RTL packages that it imports from design.json
  local listing
  listing=$(python3 - <<'EOF'
import json
import re
design = json.load(open("design.json"))
bench = design["bench"]
packages = [name for name in design["files"] if re.search(r"^\s*package\s", open(name).read(), re.M)]
for name in packages + bench["files"]:
    print("file", name)
for name in bench["inc"]:
    print("inc", name)
print("top", bench["top"])
print("timescale", bench.get("timescale") or "1ns/1ps")
EOF
  ) || fail "cannot read the bench of design.json"
  local sources=() includes=() top="" timescale=""
  while read -r kind value; do
    case $kind in
      file) [ -f "$value" ] || fail "missing bench file $value"; sources+=("$value") ;;
      inc) includes+=("-I$value") ;;
      top) top=$value ;;
      timescale) timescale=$value ;;
    esac
  done <<< "$listing"
  [ "$top" = navelwort_slice_tb ] || fail "the bench top is $top, this script reads navelwort_slice_tb.window_open"
  echo "Power: bench $top from ${#sources[@]} files"

  # Expose the bench's window flag to the run loop, and trace the design alone.
  # Verilator fails on the traced bench with split functions, and a module that it inlines into an untraced
  # bench goes untraced, so the design is kept as a module of its own below its wrapper.
  cat > "$sim_dir/power.vlt" <<'EOF'
`verilator_config
public_flat_rd -module "navelwort_slice_tb" -var "window_open"
no_inline -module "navelwort_slice_core"
tracing_off -file "*/tb/*"
tracing_off -file "*/model/*"
tracing_off -file "*/rtl/*"
EOF

  # Compile the model without optimization. The flat netlists give about half a gigabyte of C++, on which the
  # compiler's optimization passes take hours, while the runs are a few thousand cycles long.
  echo "Power: compiling the gate-level bench on $threads threads, log $sim_dir/compile.log"
  local start=$SECONDS
  local absolute_sources=()
  for file in "${sources[@]}"; do
    absolute_sources+=("$PWD/$file")
  done
  verilator --cc --exe --build -j "$threads" --timing --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --trace-saif --trace-underscore \
    --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
    --Mdir "$sim_dir/obj" --prefix Vpower --top-module navelwort_slice_tb -o Vpower "${includes[@]}" \
    "$sim_dir/power.vlt" "$sim_dir/cells.v" "$physical_models" flow/checks/fakeram_256x64_model.v \
    "$sim_dir/router_tile.v" "$sim_dir/navelwort_slice.v" "${absolute_sources[@]}" "$PWD/flow/checks/power_main.cpp" \
    > "$sim_dir/compile.log" 2>&1 || { grep -E "%Error" "$sim_dir/compile.log" | head -n 20; fail "compilation failed"; }
  [ -x "$sim_dir/obj/Vpower" ] || fail "no simulator in $sim_dir/obj"
  echo "Power: gate-level bench built in $((SECONDS - start)) s"
}

# Run one bench run twice, to the start and to the end of its window, and keep the difference
run() {
  local sim_dir=$1 run_name=$2 out_dir=$3
  local binary=$sim_dir/obj/Vpower
  [ -x "$binary" ] || fail "no gate-level bench in $sim_dir, build it first"
  rm -rf "$out_dir"
  mkdir -p "$out_dir"

  # Start from random flop and memory values, as gate-level runs do, with a fixed seed so both runs agree
  local arguments=(+verilator+rand+reset+2 +verilator+seed+1 "+test=$run_name" +period_ns=1)
  echo "Power: $run_name runs to the start and to the end of its window, logs in $out_dir"
  local start=$SECONDS
  "$binary" "${arguments[@]}" "+power_saif=$out_dir/until_start.saif" +power_until=start > "$out_dir/until_start.log" 2>&1 &
  local first=$!
  "$binary" "${arguments[@]}" "+power_saif=$out_dir/until_end.saif" +power_until=end > "$out_dir/until_end.log" 2>&1 &
  local second=$!
  local status=0
  wait $first || status=$?
  wait $second || status=$?
  [ "$status" -eq 0 ] || { tail -n 5 "$out_dir/until_end.log"; fail "the $run_name bench run exited with status $status"; }
  echo "Power: $run_name simulated in $((SECONDS - start)) s"

  # Judge the bench and read its window
  local log=$out_dir/until_end.log
  grep -q "^BENCH PASS" "$log" || { grep -E "^(ERROR|BENCH)" "$log" | head -n 5; fail "the $run_name run on the netlists did not pass the bench"; }
  ! grep -qE "^BENCH FAIL|^ERROR|%Error|Assertion failed" "$log" || fail "the $run_name run reported errors"
  local figure_start figure_end start_ps end_ps first_start_ps
  figure_start=$(awk -v name="${run_name}_start_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
  figure_end=$(awk -v name="${run_name}_end_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
  start_ps=$(awk '$1 == "POWER" && $2 == "window_start_ps" { print $3 }' "$log")
  end_ps=$(awk '$1 == "POWER" && $2 == "window_end_ps" { print $3 }' "$log")
  first_start_ps=$(awk '$1 == "POWER" && $2 == "window_start_ps" { print $3 }' "$out_dir/until_start.log")
  [ -n "$figure_start" ] && [ -n "$figure_end" ] || fail "the $run_name run printed no FIGURE ${run_name}_start_ns and _end_ns"
  [ -n "$start_ps" ] && [ -n "$end_ps" ] && [ -n "$first_start_ps" ] || fail "the $run_name run never closed its window"
  [ "$start_ps" = "$first_start_ps" ] || fail "the two $run_name runs opened their windows at $first_start_ps and $start_ps ps"
  python3 - "$figure_start" "$figure_end" "$start_ps" "$end_ps" <<'EOF' || fail "the recorded window differs from the bench's figures"
import sys
figure_start, figure_end, start_ps, end_ps = map(float, sys.argv[1:])
if abs(figure_start * 1000 - start_ps) > 1 or abs(figure_end * 1000 - end_ps) > 1:
    print(f"Power: window {start_ps:.0f} to {end_ps:.0f} ps, figures {figure_start} to {figure_end} ns")
    sys.exit(1)
EOF
  echo "Power: $run_name window $figure_start to $figure_end ns"

  # Subtract the activity up to the window's start from that up to its end
  python3 flow/checks/power_window.py "$out_dir/until_start.saif" "$out_dir/until_end.saif" "$out_dir/activity.saif"
  rm -f "$out_dir/until_start.saif" "$out_dir/until_end.saif"
}

case ${1:-} in
  build) [ $# -eq 4 ] || fail "$usage"; build "$2" "$3" "$4" ;;
  run) [ $# -eq 4 ] || fail "$usage"; run "$2" "$3" "$4" ;;
  *) fail "$usage" ;;
esac
