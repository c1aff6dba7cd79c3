#!/bin/bash
# Usage: tb/run.sh [--four-state] [--only NAME] [--seed N], from the repository root.
# The four-state run goes through tools/four_state_sim.sh.
set -u

simulator=verilator
only=""
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) simulator=four-state ;;
    --only) only="$2"; shift ;;
    --seed) seed="$2"; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done

out=${BUILD:-build}/bench
mkdir -p "$out/logs"
period=0.952

# SOURCES
# Packages come first, the testbench's own packages ahead of the modules that import them.
files="$out/files.f"
{
  echo rtl/frb_pkg.sv
  ls rtl/*_pkg.sv | grep -v '^rtl/frb_pkg.sv$'
  ls rtl/*.sv | grep -v "_pkg.sv$"
  ls tb/macros/*.sv
  echo tb/cells/ICGx1_ASAP7_75t_R.sv
  echo tb/frb_tb_page_table.sv
  echo tb/frb_tb_traffic.sv
  echo tb/frb_ref_model.sv
  echo tb/frb_ref_registers.sv
  echo tb/frb_tb_scoreboard.sv
  echo tb/frb_tb_scheduler.sv
  echo tb/frb_tb_coalescer.sv
  echo tb/frb_tb_ahb_master.sv
  echo tb/frb_tb_handler.sv
  echo tb/frb_tb.sv
} > "$files"

# RUNS
# Each entry is a build (32 or 16 lanes per cycle) and the run's plusargs.
runs=(
  "32 +test=workload"
  "32 +test=replay"
  "32 +test=pages"
  "32 +test=append"
  "32 +test=dedup"
  "32 +test=full"
  "32 +test=ecc"
  "32 +test=core_reset"
  "32 +test=fabric_reset"
  "32 +test=both_resets"
  "32 +test=cut_write"
  "32 +test=reset_seen"
  "32 +test=reset_faults"
  "32 +test=random +seed=$seed"
  "16 +test=workload"
  "16 +test=append"
)

# A run listed in tb/misses is a known miss: it must fail, and it is counted apart.
pending=tb/misses

# BUILDS
build() {
  local lanes=$1
  local defines=""
  if [ "$lanes" = 16 ]; then
    defines="-DFRB_LANES_16"
  fi
  verilator --binary --timing -Wno-fatal --top-module frb_tb $defines -f "$files" \
    --Mdir "$out/obj$lanes" -o sim --build-jobs 2 > "$out/logs/build$lanes.log" 2>&1
}

if [ "$simulator" = verilator ]; then
  build 32 &
  build32=$!
  build 16 &
  build16=$!
  wait $build32 || { echo "FAIL build at 32 lanes per cycle, see $out/logs/build32.log"; echo "0 passed, 1 failed"; exit 1; }
  wait $build16 || { echo "FAIL build at 16 lanes per cycle, see $out/logs/build16.log"; echo "0 passed, 1 failed"; exit 1; }
fi

# EXECUTION
passed=0
failed=0
missed=0
total_seconds=0
for entry in "${runs[@]}"; do
  lanes=${entry%% *}
  plusargs=${entry#* }
  name="$(echo "$plusargs" | sed 's/+//g; s/ /,/g')"
  if [ "$lanes" = 16 ]; then
    name="$name,lanes=16"
  fi
  if [ -n "$only" ] && [ "$name" != "$only" ] && [[ "$plusargs" != *"test=$only"* ]]; then
    continue
  fi
  log="$out/logs/$simulator-$name.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$out/obj$lanes/sim" $plusargs +period_ns=$period > "$log" 2>&1
  else
    defines=""
    if [ "$lanes" = 16 ]; then
      defines="FRB_LANES_16"
    fi
    tools/four_state_sim.sh "$files" "$out/four_state$lanes" "$seed" $defines -- \
      $plusargs +period_ns=$period > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  last=$(grep '^BENCH ' "$log" | tail -1)
  listed=0
  if [ -f "$pending" ] && grep -q "^$name " "$pending"; then
    listed=1
  fi
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
    if [ $listed = 1 ]; then
      printf "FAIL %-34s %7.1f s  passes, so its row in %s must go\n" "$name" "$seconds" "$pending"
      failed=$((failed + 1))
    else
      printf "PASS %-34s %7.1f s\n" "$name" "$seconds"
      passed=$((passed + 1))
    fi
  else
    reason=$(grep -m1 'BENCH FAIL' "$log" || echo "$last")
    if [ $listed = 1 ]; then
      printf "MISS %-34s %7.1f s  %s (listed in %s)\n" "$name" "$seconds" "$reason" "$pending"
      missed=$((missed + 1))
    else
      printf "FAIL %-34s %7.1f s  %s\n" "$name" "$seconds" "$reason"
      failed=$((failed + 1))
    fi
  fi
done
printf "total run time %.1f s in %s\n" "$total_seconds" "$simulator"
echo "$passed passed, $failed failed, $missed listed misses"
[ $failed -eq 0 ]
