#!/usr/bin/env bash
# Whole sign-off of a fresh build: today's layout at both grades, then the functional ECO of
# release 1.4 and the metal-only ECO of release 1.6, each on the rebuilt layout it starts from
set -uo pipefail

log_dir=build/signoff_all
final=build/flow/results/asap7/demod/final
cores=${SIGNOFF_CORES:-8}
run=${SIGNOFF_RUN:?name this run with SIGNOFF_RUN=NAME, which make sets to the commit of the checkout}
rm -rf "$log_dir"
mkdir -p "$log_dir"
summary=()
verdicts=()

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

# Start the whole sign-off of one configuration in the background
# Each takes up to 36 GB, so the two configurations never run at once.
start_signoff() {
  config=$1
  echo "signoff: sign-off command, $config whole with --record ($(date +%H:%M:%S))"
  signoff run "signoff/$config.toml" --record -j "$cores" > "$log_dir/signoff_$config.log" 2>&1 &
  signoff_pid=$!
}

# Collect the verdict of the configuration started last
finish_signoff() {
  local verdict
  wait "$signoff_pid"
  verdict=$(grep -o '^SIGNOFF [A-Z]*' "$log_dir/signoff_$config.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="SIGNOFF ERROR (no verdict line, see $log_dir/signoff_$config.log)"
  fi
  tail -n 40 "$log_dir/signoff_$config.log"
  echo "signoff: $config $verdict ($(date +%H:%M:%S))"
  verdicts+=("$config $verdict")
}

# Measure the layout at one speed grade, with that grade's constraints
measure_grade() {
  local grade=$1
  step "capture-report-$grade" make --no-print-directory BUILD_LAYOUT= capture-report SPEED_GRADE="$grade" \
    CAPTURE_RUN="$run" LAYOUT_RUN="$run"
  step "interface-sheet-$grade" make --no-print-directory BUILD_LAYOUT= interface-sheet SPEED_GRADE="$grade" \
    INTERFACE_RUN="$run" LAYOUT_RUN="$run"
  step "views-$grade" make --no-print-directory BUILD_LAYOUT= views SPEED_GRADE="$grade"
}

# Check one grade against its own sign-off run
check_grade() {
  local grade=$1 signoff_folder=build/signoff/$2
  step "views-check-$grade" make --no-print-directory views-check SPEED_GRADE="$grade" \
    VIEWS_SIGNOFF="$signoff_folder/report.json"
  step "worst-paths-$grade" make --no-print-directory worst-paths SPEED_GRADE="$grade" \
    WORST_SIGNOFF="$signoff_folder" WORST_RUN="$run"

  # Static drop at the specification's macro power, on the grade's power table
  step "ir-check-$grade" make --no-print-directory ir-check SPEED_GRADE="$grade" \
    IR_POWER="$signoff_folder/power/instances.tsv"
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

# Write the bench and design description of the 1.50 GHz grade
step grade-bench make --no-print-directory grade-bench

# Sign off the 1.40 GHz grade, with the scripts that do not depend on the clock beside it
start_signoff demod
step measure make --no-print-directory BUILD_LAYOUT= measure MEASURE_DESIGN=$final/6_final.odb MEASURE_SPEF=$final/6_final.spef
step scan make --no-print-directory BUILD_LAYOUT= scan
step four-state make --no-print-directory BUILD_LAYOUT= four-state
step prove-mutants make --no-print-directory prove-mutants
step equivalence make --no-print-directory BUILD_LAYOUT= equivalence
step layout-picture make --no-print-directory BUILD_LAYOUT= layout-picture
measure_grade 1400
finish_signoff

# Sign off the 1.50 GHz grade on the same layout
start_signoff demod_fast
check_grade 1400 demod
measure_grade 1500
finish_signoff
check_grade 1500 demod_fast

# Sign off an earlier release's ECO layout with its own script, on this build folder
# Each script rebuilds what its layout starts from, and writes its documents into its own folder.
sign_off_eco() {
  local config=$1 script=$2 folder=$3 verdict
  step "$config" env SIGNOFF_KEEP_BUILD=1 bash "$script"
  verdict=$(grep -o '^SIGNOFF [A-Z]*' "$folder/signoff.log" 2>/dev/null | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="SIGNOFF ERROR (no verdict line, see $folder/signoff.log and $log_dir/$config.log)"
  fi
  tail -n 1 "$log_dir/$config.log"
  echo "signoff: $config $verdict ($(date +%H:%M:%S))"
  verdicts+=("$config $verdict")
}
sign_off_eco demod_eco scripts/signoff_eco.sh build/signoff_eco_all
sign_off_eco demod_metal scripts/signoff_metal.sh build/signoff_metal_all

line=$(IFS=,; echo "${summary[*]}" | sed 's/,/, /g')
verdict_line=$(IFS=,; echo "${verdicts[*]}" | sed 's/,/, /g')
echo "$verdict_line | $line"
for verdict in "${verdicts[@]}"; do
  case "${verdict#* }" in
    "SIGNOFF PASS"|"SIGNOFF OPEN") ;;
    *) exit 1 ;;
  esac
done
case "$line" in
  *FAIL*) exit 1 ;;
esac
