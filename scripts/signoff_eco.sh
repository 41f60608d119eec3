#!/usr/bin/env bash
# Whole sign-off of the functional ECO layout
set -uo pipefail

log_dir=build/signoff_eco_all
eco=build/flow/results/asap7/demod/eco
report=build/signoff/demod_eco/report.json
cores=${SIGNOFF_CORES:-8}
run=${SIGNOFF_RUN:?name this run with SIGNOFF_RUN=NAME, which make sets to the commit of the checkout}
rm -rf "$log_dir"
mkdir -p "$log_dir"
summary=()

# Release 1.4 is a 1.40 GHz layout, so every step reads the constraints of that grade.

# Run one step into its log and note its result
step() {
  local name=$1
  shift
  echo "eco signoff: $name ($(date +%H:%M:%S))"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    summary+=("$name PASS")
    echo "eco signoff: $name passed"
  else
    summary+=("$name FAIL")
    echo "eco signoff: $name failed, see $log_dir/$name.log"
  fi
}

# Point the project's checks at the ECO layout
on_eco=(BUILD_LAYOUT= FINAL_RESULTS=$eco "FINAL_MAKE=\$(FLOW_MAKE) FLOW_VARIANT=eco")
# Its documents, picture and views go beside this run's logs and into a folder of their own,
# so that those of today's layout stay as they are
documents=(CAPTURE_REPORT=$log_dir/capture_report.rst MEASURE_SHEET=$log_dir/interface_sheet.rst
  LAYOUT_PICTURE=$log_dir/layout.png VIEWS=build/views_eco)
# The release's own RTL and bench, from its rebuild
release_tree=build/eco/release_1_4

# Rebuild release 1.3, rebuild and synthesize release 1.4's RTL, and apply the ECO
if [ "${SIGNOFF_KEEP_BUILD:-0}" != 1 ]; then
  make --no-print-directory SPEED_GRADE=1400 clean
fi
step build make --no-print-directory SPEED_GRADE=1400 eco-layout
if [ "${summary[0]}" != "build PASS" ]; then
  echo "SIGNOFF SCRIPTS: build FAIL, nothing else ran"
  exit 1
fi

# Start the sign-off command on the ECO layout
echo "eco signoff: sign-off command, whole run with --record ($(date +%H:%M:%S))"
signoff run signoff/demod_eco.toml --record -j "$cores" > "$log_dir/signoff.log" 2>&1 &
signoff_pid=$!

# Run the project's own checks beside it
step unchanged make --no-print-directory SPEED_GRADE=1400 eco-unchanged
# The measurements and the sheet write the sheet's tables into a copy of today's 1.40 GHz sheet
cp doc/interface_sheet.rst "$log_dir/interface_sheet.rst"
step measure make --no-print-directory SPEED_GRADE=1400 BUILD_LAYOUT= "${documents[@]}" measure MEASURE_DESIGN=$eco/6_final.odb \
  MEASURE_SPEF=$eco/6_final.spef
step capture-report make --no-print-directory SPEED_GRADE=1400 "${on_eco[@]}" "${documents[@]}" capture-report CAPTURE_RUN=$run LAYOUT_RUN=$run
step interface-sheet make --no-print-directory SPEED_GRADE=1400 "${on_eco[@]}" "${documents[@]}" interface-sheet INTERFACE_RUN=$run LAYOUT_RUN=$run
# The ECO stitched its 17 flops into the nearest chains, two of the core chains.
step scan make --no-print-directory SPEED_GRADE=1400 BUILD_LAYOUT= scan SCAN_DEF=$eco/6_final.def SCAN_CHAINS=$eco/scan_chains.txt \
  SCAN_DIR=build/scan_eco SCAN_SPREAD=10
step four-state make --no-print-directory SPEED_GRADE=1400 "${on_eco[@]}" SIM_BENCH_ROOT=$release_tree four-state
step prove-mutants make --no-print-directory SPEED_GRADE=1400 prove-mutants
# Prove the ECO layout against release 1.4's RTL and its netlist, not today's
step equivalence make --no-print-directory SPEED_GRADE=1400 "${on_eco[@]}" equivalence "EQUIV_RTL=\$(ECO_NEW_TREE)/rtl" \
  "EQUIV_SYNTH_NETLIST=\$(ECO_NEW_SYNTH)" "EQUIV_STAGES=\$(ECO_NEW_STAGES)" EQUIV_NETLIST=$eco/6_final.v
step equivalence-patched make --no-print-directory SPEED_GRADE=1400 eco-equivalence
step views make --no-print-directory SPEED_GRADE=1400 "${on_eco[@]}" "${documents[@]}" views
step layout-picture make --no-print-directory SPEED_GRADE=1400 "${on_eco[@]}" "${documents[@]}" layout-picture

# Collect the sign-off verdict
wait "$signoff_pid"
verdict=$(grep -o '^SIGNOFF [A-Z]*' "$log_dir/signoff.log" | tail -n 1)
if [ -z "$verdict" ]; then
  verdict="SIGNOFF ERROR (no verdict line, see $log_dir/signoff.log)"
fi
tail -n 40 "$log_dir/signoff.log"

# Read the views back against the whole run's slack
step views-check make --no-print-directory SPEED_GRADE=1400 views-check VIEWS=build/views_eco VIEWS_SIGNOFF=$report VIEWS_LAYOUT=$eco/6_final.def

# Static drop at the specification's macro power, on the whole run's power table
step ir-check make --no-print-directory SPEED_GRADE=1400 ir-check IR_DESIGN=$eco/6_final.odb \
  IR_POWER=build/signoff/demod_eco/power/instances.tsv

line=$(IFS=,; echo "${summary[*]}" | sed 's/,/, /g')
echo "$verdict | $line"
case "$verdict" in
  "SIGNOFF PASS"|"SIGNOFF OPEN") ;;
  *) exit 1 ;;
esac
case "$line" in
  *FAIL*) exit 1 ;;
esac
