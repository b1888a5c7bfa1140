#!/bin/bash
# RTL bench from random starts

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
scratch=${RANDOM_START_DIR:-$root/build/random_start}
threads=${THREADS:-4}
build_seconds=240
run_seconds=60

# Bench runs and starts
# These runs load the tables and clear BYPASS before the first sample, so a register without reset in the sample
# path shows in their first outputs (DR-18). All ones is no peak there, but it sets every control flop, which
# random values can miss.
tests=(core_reset_short_access fabric_reset_table_read dr3_full_scale_overlap)
start_names=("seed 11" "seed 29" "all ones")
start_args=("+verilator+rand+reset+2 +verilator+seed+11" "+verilator+rand+reset+2 +verilator+seed+29"
  "+verilator+rand+reset+1")
faults=(tests/faults/ingress_sample_no_reset.patch)

usage() {
  echo "usage: scripts/check_random_start.sh [--fault PATCH | --self-test]"
  echo "  (none)         run the bench on the RTL: exit 0 pass, 1 a run failed, 2 could not run"
  echo "  --fault PATCH  run it on a scratch copy with a deliberate bug applied; it must end with exit 1"
  echo "  --self-test    check the RTL (must pass) and ${faults[*]} (must fail)"
  echo "  RANDOM_START_DIR sets the scratch folder (default build/random_start), THREADS the build threads (4)"
}

cannot_run() {
  echo "check_random_start: cannot run: $*" >&2
  exit 2
}

# Check one copy of the design: name, optional fault patch
run_check() {
  local name=$1 fault=${2:-}
  local work=$scratch/$name
  echo "check_random_start: $name, scratch $work"

  # Check the tools and inputs
  for tool in verilator python3 patch timeout make g++; do
    command -v $tool > /dev/null || cannot_run "$tool not found"
  done
  [ -z "$fault" ] || [ -f "$fault" ] || cannot_run "fault patch $fault not found"

  # Read the design and bench files
  local listing
  listing=$(python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(" ".join(design["files"] + [model for macro in design["macros"] for model in macro["model"]]))
print(" ".join(bench["files"]))
print(bench["top"])
print(design["clocks"][0]["period_ns"])
print(bench.get("timescale", "1ns/1ps"))
print(" ".join(bench["plusargs"]))
') || cannot_run "cannot read design.json"
  local design_files bench_files bench_top period timescale plusargs
  design_files=$(sed -n 1p <<< "$listing")
  bench_files=$(sed -n 2p <<< "$listing")
  bench_top=$(sed -n 3p <<< "$listing")
  period=$(sed -n 4p <<< "$listing")
  timescale=$(sed -n 5p <<< "$listing")
  plusargs=$(sed -n 6p <<< "$listing")
  local test
  for test in "${tests[@]}"; do
    grep -qw -- "+test=$test" <<< "$plusargs" || cannot_run "+test=$test is not a bench run in design.json"
  done

  # Copy the design sources
  rm -rf "$work"
  mkdir -p "$work/src" "$work/kit" "$work/runs" || cannot_run "cannot create $work"
  cp -r rtl macros "$work/src/" || cannot_run "cannot copy rtl/ and macros/"

  # Apply the fault to the copy
  if [ -n "$fault" ]; then
    head -1 "$fault" | grep -q "deliberate test bug" || cannot_run "$fault does not start with 'deliberate test bug'"
    echo "  applying $fault (deliberate test bug) to the copy"
    patch -p1 --batch --forward -d "$work/src" < "$fault" > "$work/patch.log" 2>&1 \
      || { cat "$work/patch.log"; cannot_run "$fault does not apply to the current RTL"; }
  fi

  local sources=() file
  for file in $design_files; do
    [ -f "$work/src/$file" ] || cannot_run "$file from design.json is not in rtl/ or macros/"
    sources+=("$work/src/$file")
  done
  for file in $bench_files; do
    [ -f "$file" ] || cannot_run "bench file $file not found"
  done

  # Model the clock gate cell
  # The kit's Verilog model of the cell needs UDPs and timing checks, which Verilator does not simulate, so a
  # behavioural latch with the same function stands in.
  local gate=$work/kit/ICGx2_ASAP7_75t_L.sv
  cat > "$gate" << 'EOF'
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

  # Build the bench with unique initial values
  echo "  building $bench_top with $(verilator --version | head -1) from $(command -v verilator)"
  echo "  --x-initial unique, ${#sources[@]} design files, $threads threads"
  timeout $build_seconds verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "$threads" --Mdir "$work/obj" --top-module "$bench_top" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" "$gate" "${sources[@]}" $bench_files \
    > "$work/build.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && cannot_run "verilator build timed out after $build_seconds s, see $work/build.log"
  [ $status -eq 0 ] && [ -x "$work/obj/bench" ] || { tail -20 "$work/build.log"; cannot_run "build failed, see $work/build.log"; }

  # Run each test from each start
  local failed=0 index log verdict
  for index in "${!start_names[@]}"; do
    for test in "${tests[@]}"; do
      log=$work/runs/${test}.${start_names[$index]// /_}.log
      echo "$work/obj/bench ${start_args[$index]} +test=$test +period_ns=$period" > "$log.cmd"
      timeout $run_seconds "$work/obj/bench" ${start_args[$index]} +test=$test +period_ns=$period > "$log" 2>&1
      status=$?
      if [ $status -eq 124 ]; then
        verdict="FAIL (no end after $run_seconds s)"
      elif grep -q "^BENCH FAIL" "$log"; then
        verdict="FAIL ($(grep -m1 "^BENCH FAIL" "$log" | cut -c1-150))"
      elif grep -qE "^%Error|Assertion failed" "$log"; then
        verdict="FAIL ($(grep -m1 -E "^%Error|Assertion failed" "$log" | cut -c1-150))"
      elif [ $status -ne 0 ]; then
        verdict="FAIL (exit $status)"
      elif [ "$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)" != "BENCH PASS" ]; then
        verdict="FAIL (no BENCH PASS)"
      else
        verdict="PASS"
      fi
      printf '  %-9s %-24s %s\n' "${start_names[$index]}" "$test" "$verdict"
      [ "$verdict" = "PASS" ] || failed=$((failed + 1))
    done
  done

  # Report the verdict
  if [ $failed -gt 0 ]; then
    echo "check_random_start: $name FAIL ($failed of $(( ${#tests[@]} * ${#start_names[@]} )) runs failed, logs in $work/runs)"
    return 1
  fi
  echo "check_random_start: $name PASS ($(( ${#tests[@]} * ${#start_names[@]} )) runs)"
  return 0
}

# Run the RTL and every fault, each in its own process
self_test() {
  local passed=0 failed=0 status fault name
  echo "check_random_start: self-test"
  bash "$0"
  status=$?
  if [ $status -eq 0 ]; then
    echo "ok   rtl passes"
    passed=$((passed + 1))
  else
    echo "FAIL rtl exited $status, wanted 0"
    failed=$((failed + 1))
  fi
  for fault in "${faults[@]}"; do
    name=$(basename "$fault" .patch)
    bash "$0" --fault "$fault"
    status=$?
    if [ $status -eq 1 ]; then
      echo "ok   $name is caught"
      passed=$((passed + 1))
    else
      echo "FAIL $name exited $status, wanted 1 (caught)"
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}

case "${1:-}" in
  "")
    run_check rtl
    ;;
  --fault)
    [ $# -eq 2 ] || { usage; exit 2; }
    run_check "fault_$(basename "$2" .patch)" "$2"
    ;;
  --self-test)
    self_test
    ;;
  -h | --help)
    usage
    ;;
  *)
    usage
    exit 2
    ;;
esac
