#!/usr/bin/env bash
# Whole sign-off of a fresh build
set -uo pipefail

log_dir=build/signoff_all
final=build/flow/results/asap7/demod/final
cores=${SIGNOFF_CORES:-8}
run=${SIGNOFF_RUN:?name this run, for example SIGNOFF_RUN=S4}
rm -rf "$log_dir"
mkdir -p "$log_dir"
summary=()

# Run one step into its log and note its result
step() {
  local name=$1
  shift
  echo "signoff: $name ($(date +%H:%M:%S))"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    summary+=("$name PASS")
    echo "signoff: $name passed"
  else
    summary+=("$name FAIL")
    echo "signoff: $name failed, see $log_dir/$name.log"
  fi
}

# Build from the RTL to the GDS in an emptied build folder, as every recorded run is built
if [ "${SIGNOFF_KEEP_BUILD:-0}" != 1 ]; then
  make --no-print-directory clean
fi
step build make --no-print-directory gds
if [ "${summary[0]}" != "build PASS" ]; then
  echo "SIGNOFF SCRIPTS: build FAIL, nothing else ran"
  exit 1
fi

# Start the sign-off command on the finished layout
echo "signoff: sign-off command, whole run with --record ($(date +%H:%M:%S))"
signoff run signoff/demod.toml --record -j "$cores" > "$log_dir/signoff.log" 2>&1 &
signoff_pid=$!

# Run the project's own checks beside it
step measure make --no-print-directory BUILD_LAYOUT= measure MEASURE_DESIGN=$final/6_final.odb MEASURE_SPEF=$final/6_final.spef
step capture-report make --no-print-directory BUILD_LAYOUT= capture-report CAPTURE_RUN=$run LAYOUT_RUN=$run
step interface-sheet make --no-print-directory BUILD_LAYOUT= interface-sheet INTERFACE_RUN=$run LAYOUT_RUN=$run
step scan make --no-print-directory BUILD_LAYOUT= scan
step four-state make --no-print-directory BUILD_LAYOUT= four-state
step prove-mutants make --no-print-directory prove-mutants
step equivalence make --no-print-directory BUILD_LAYOUT= equivalence
step views make --no-print-directory BUILD_LAYOUT= views
step layout-picture make --no-print-directory BUILD_LAYOUT= layout-picture

# Collect the sign-off verdict
wait "$signoff_pid"
verdict=$(grep -o '^SIGNOFF [A-Z]*' "$log_dir/signoff.log" | tail -n 1)
if [ -z "$verdict" ]; then
  verdict="SIGNOFF ERROR (no verdict line, see $log_dir/signoff.log)"
fi
tail -n 40 "$log_dir/signoff.log"

# Read the views back against the whole run's slack
step views-check make --no-print-directory views-check VIEWS_SIGNOFF=build/signoff/demod/report.json

# Static drop at the specification's macro power, on the whole run's power table
step ir-check make --no-print-directory ir-check IR_POWER=build/signoff/demod/power/instances.tsv

line=$(IFS=,; echo "${summary[*]}" | sed 's/,/, /g')
echo "$verdict | $line"
case "$verdict" in
  "SIGNOFF PASS"|"SIGNOFF OPEN") ;;
  *) exit 1 ;;
esac
case "$line" in
  *FAIL*) exit 1 ;;
esac
