#!/bin/bash
# Flat timing of the slice, every mode and corner
set -uo pipefail

build=${FLAT_BUILD:?FLAT_BUILD is not set}
modes=${FLAT_MODES:-func shift capture}
corners=${FLAT_CORNERS:-ss ff}
threads=${FLAT_THREADS:-4}
session_limit=${FLAT_TIMEOUT:-3600}
tile_instances=()
for index in 0 1 2 3 4 5 6 7; do
  tile_instances+=("gen_tile[$index].u_tile")
done

fail() {
  echo "Flat timing: FAIL $*"
  exit 1
}

# Find the tools and the netlists
for tool in sta tclsh python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
for variable in FLAT_SLICE_NETLIST FLAT_TILE_NETLIST; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
  [ -f "${!variable}" ] || fail "missing $variable ${!variable}"
done
if [ "${FLAT_DEVELOPMENT:-0}" = 1 ]; then
  echo "Flat timing: DEVELOPMENT RUN, the results are not sign-off figures"
fi

rm -rf "$build/inputs" "$build/logs" "$build/reports" "$build/summary.txt"
mkdir -p "$build/inputs" "$build/logs" "$build/reports"

# Join the tile's port bits into buses
tclsh flow/checks/flat_timing_buses.tcl "$FLAT_TILE_NETLIST" "$build/inputs/router_tile.v" \
  || fail "cannot rewrite the ports of $FLAT_TILE_NETLIST"

# Prepare each corner's parasitics, once for each pair of files
declare -A slice_spef tile_spef prepared
for corner in $corners; do
  upper=${corner^^}
  slice_variable=FLAT_SLICE_SPEF_$upper
  tile_variable=FLAT_TILE_SPEF_$upper
  slice_input=${!slice_variable:-}
  tile_input=${!tile_variable:-}
  slice_spef[$corner]=$slice_input
  tile_spef[$corner]=""
  [ -z "$slice_input" ] || [ -f "$slice_input" ] || fail "missing $slice_variable $slice_input"
  [ -z "$tile_input" ] || [ -f "$tile_input" ] || fail "missing $tile_variable $tile_input"
  [ -n "$tile_input" ] || continue
  pair="$slice_input $tile_input"
  if [ -n "${prepared[$pair]:-}" ]; then
    slice_spef[$corner]=${slice_spef[${prepared[$pair]}]}
    tile_spef[$corner]=${tile_spef[${prepared[$pair]}]}
    echo "Flat timing: $corner reads the parasitics prepared for ${prepared[$pair]}"
    continue
  fi

  # Join the tile's port nets into the slice's nets, and rename the tile's port bits to bus bits
  arguments=(--tile-netlist "$build/inputs/router_tile.v" --tile-spef "$tile_input"
    --tile-output "$build/inputs/router_tile_$corner.spef")
  if [ -n "$slice_input" ]; then
    arguments+=(--slice-netlist "$FLAT_SLICE_NETLIST" --slice-spef "$slice_input"
      --slice-output "$build/inputs/navelwort_slice_$corner.spef")
    for instance in "${tile_instances[@]}"; do
      arguments+=(--instance "$instance")
    done
    slice_spef[$corner]=$build/inputs/navelwort_slice_$corner.spef
  fi
  echo "Flat timing: preparing the parasitics of $corner, log $build/logs/parasitics_$corner.log"
  python3 flow/checks/flat_timing_spef.py "${arguments[@]}" > "$build/logs/parasitics_$corner.log" 2>&1
  status=$?
  grep "^Flat timing:" "$build/logs/parasitics_$corner.log"
  if [ $status -ne 0 ]; then
    grep -q "^Flat timing: FAIL" "$build/logs/parasitics_$corner.log" || tail -n 5 "$build/logs/parasitics_$corner.log"
    fail "cannot prepare the parasitics of $corner"
  fi
  tile_spef[$corner]=$build/inputs/router_tile_$corner.spef
  prepared[$pair]=$corner
done

# Time each mode at each corner in a session of its own, as sign-off does
failed=()
for mode in $modes; do
  sdc_variable=FLAT_SDC_${mode^^}
  sdc=${!sdc_variable:-constraints/navelwort_slice_$mode.sdc}
  for corner in $corners; do
    log=$build/logs/${mode}_$corner.log
    echo "Flat timing: $mode $corner, log $log"
    start=$(date +%s)
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_REPORTS=$build/reports \
      FLAT_SLICE_NETLIST=$FLAT_SLICE_NETLIST FLAT_TILE_NETLIST=$build/inputs/router_tile.v \
      FLAT_SLICE_SPEF=${slice_spef[$corner]} FLAT_TILE_SPEF=${tile_spef[$corner]} \
      timeout "$session_limit" sta -no_init -no_splash -threads "$threads" -exit flow/checks/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep -E "^(Flat timing|METRIC)" "$log"
    if [ $status -eq 124 ]; then
      echo "Flat timing: FAIL $mode $corner: sta timed out after $session_limit s (FLAT_TIMEOUT)"
    elif [ $status -ne 0 ] && ! grep -q "^Flat timing: FAIL" "$log"; then
      tail -n 5 "$log"
      echo "Flat timing: FAIL $mode $corner: sta stopped with status $status"
    fi
    [ $status -eq 0 ] || failed+=("$mode $corner")
    echo "Flat timing: $mode $corner took $(( $(date +%s) - start )) s"
  done
done

# Tabulate the figures of every run
{
  printf "%-8s %-6s %10s %12s %6s %10s %12s %6s  %s\n" mode corner "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count result
  for mode in $modes; do
    for corner in $corners; do
      log=$build/logs/${mode}_$corner.log
      figure() {
        grep "^METRIC flat_$1_${mode}_$corner " "$log" | awk '{print $3}'
      }
      result=$(grep -oE "^Flat timing: (PASS|FAIL) $mode $corner" "$log" | awk '{print $3}')
      printf "%-8s %-6s %10s %12s %6s %10s %12s %6s  %s\n" $mode $corner "$(figure setup_wns_ps)" \
        "$(figure setup_tns_ps)" "$(figure setup_violations)" "$(figure hold_wns_ps)" "$(figure hold_tns_ps)" \
        "$(figure hold_violations)" "${result:-FAIL}"
    done
  done
} > "$build/summary.txt"
cat "$build/summary.txt"

note=""
[ "${FLAT_DEVELOPMENT:-0}" = 1 ] && note=" (development run, not a sign-off figure)"
if [ ${#failed[@]} -gt 0 ]; then
  fail "$(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')$note"
fi
echo "Flat timing: PASS every mode and corner$note"
