#!/usr/bin/env bash
# Hand mutants of the hold on carrier loss
set -u

bench_dir=${BENCH_DIR:-build/bench}
runs=${HAND_RUNS:-"registers reset_core reset_adc reset_bus soft_hold"}
period=${BENCH_PERIOD:-0.714}
hand_dir=$bench_dir/hand
reference=$bench_dir/obj/demod_tb

mutants="late write_wins both_invalid only_a only_b no_reset reads_zero written_bit ignored"

edit() {
  case $1 in
    late) echo 's/assign carrier_lost = \(.*\);/always_ff @(posedge clk) carrier_lost <= \1;/' ;;
    write_wins) echo 's/if (carrier_lost)/if (carrier_lost \& ~write_enable[1])/' ;;
    both_invalid) echo 's/~(link_valid_a & link_valid_b)/~(link_valid_a | link_valid_b)/' ;;
    only_a) echo 's/~(link_valid_a & link_valid_b)/~link_valid_a/' ;;
    only_b) echo 's/~(link_valid_a & link_valid_b)/~link_valid_b/' ;;
    no_reset) echo "/hold_on_loss <= 1'b0;/d" ;;
    reads_zero) echo "s/{24'd0, hold_on_loss, soft_hold/{24'd0, 1'b0, soft_hold/" ;;
    written_bit) echo 's/assign carrier_lost = hold_on_loss/assign carrier_lost = (hold_on_loss | (write_enable[1] \& write_data[1][7]))/' ;;
    ignored) echo "s/assign carrier_lost = /assign carrier_lost = 1'b0 \& /" ;;
  esac
}

# ERROR lines without their time and cycle, one per line, sorted
messages() {
  sed -n 's/^ERROR [0-9.]* ns (cycle [0-9]*): //p' "$1" | sort -u
}

run_all() {
  local binary=$1 folder=$2
  for run in $runs; do
    "$binary" +test="$run" +verilator+quiet +period_ns="$period" > "$folder/$run.log" 2>&1
  done
}

mkdir -p "$hand_dir/reference"
if [ ! -x "$reference" ]; then
  echo "FAIL no bench binary at $reference; make -f tb/bench.mk $reference first"
  exit 1
fi
echo "unchanged RTL: runs $runs"
run_all "$reference" "$hand_dir/reference"
for run in $runs; do
  echo "  $run: $(tail -n 1 "$hand_dir/reference/$run.log")"
done

failed=0
for mutant in $mutants; do
  folder=$hand_dir/$mutant
  rm -rf "$folder" && mkdir -p "$folder/obj"
  cp -r rtl "$folder/rtl"
  sed -i "$(edit "$mutant")" "$folder/rtl/cfg_registers.sv"
  if cmp -s rtl/cfg_registers.sv "$folder/rtl/cfg_registers.sv"; then
    echo "FAIL $mutant: the edit does not apply to rtl/cfg_registers.sv"
    failed=1
    continue
  fi
  echo "building $mutant: $(diff rtl/cfg_registers.sv "$folder/rtl/cfg_registers.sv" | grep '^[<>]' | head -n 1)"
  if ! verilator --binary --timing -j 4 --top-module demod_tb -Itb -Mdir "$folder/obj" -o demod_tb \
      "$folder/rtl/demod_pkg.sv" $(ls "$folder"/rtl/*.sv | grep -v '/demod_pkg.sv$') simlib/*.sv tb/demod_tb.sv \
      > "$folder/build.log" 2>&1; then
    echo "FAIL $mutant: build failed, see $folder/build.log"
    failed=1
    continue
  fi
  run_all "$folder/obj/demod_tb" "$folder"

  # A run that fails on the unchanged RTL catches nothing by failing alone, so
  # only an ERROR line that the unchanged RTL does not give counts.
  caught=""
  for run in $runs; do
    new=$(comm -13 <(messages "$hand_dir/reference/$run.log") <(messages "$folder/$run.log") | head -n 1)
    if [ "$(tail -n 1 "$folder/$run.log")" != "BENCH PASS" ] && [ -n "$new" ]; then
      caught="$caught $run"
      [ "${first_line:-}" ] || first_line="$run: $new"
    fi
  done
  if [ -n "$caught" ]; then
    echo "caught $mutant by$caught"
    echo "  $first_line"
  else
    echo "FAIL $mutant: no run gives a new ERROR line"
    failed=1
  fi
  unset first_line
done
exit $failed
