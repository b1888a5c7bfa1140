#!/bin/bash
# Interface probes on the RTL: wait states, the access after setting BYPASS, and the hclk to clk ratio
# (tests/probes/cfr_probe_tb.sv gives what each probe does and what it requires)

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
scratch=${PROBE_DIR:-$root/build/probes}
threads=${THREADS:-4}
build_seconds=240
run_seconds=120
bench=tests/probes/cfr_probe_tb.sv
probes=(wait_states bypass_set clock_ratio)
faults=(tests/faults/bypass_active_late.patch tests/faults/table_load_stage.patch tests/faults/quiet_count_short.patch)

usage() {
  echo "usage: scripts/probe_interface.sh [--fault PATCH | --self-test]"
  echo "  (none)         run the probes on the RTL: exit 0 pass, 1 a probe failed, 2 could not run"
  echo "  --fault PATCH  run them on a scratch copy with a deliberate bug applied; it must end with exit 1"
  echo "  --self-test    check the RTL (must pass) and ${faults[*]} (must fail)"
  echo "  PROBE_DIR sets the scratch folder (default build/probes), THREADS the build threads (4)"
}

cannot_run() {
  echo "probe_interface: cannot run: $*" >&2
  exit 2
}

# Probe one copy of the design: name, optional fault patch
run_probes() {
  local name=$1 fault=${2:-}
  local work=$scratch/$name
  echo "probe_interface: $name, scratch $work"

  # Check the tools and inputs
  for tool in verilator python3 patch timeout make g++; do
    command -v $tool > /dev/null || cannot_run "$tool not found"
  done
  [ -f "$bench" ] || cannot_run "$bench not found"
  [ -z "$fault" ] || [ -f "$fault" ] || cannot_run "fault patch $fault not found"

  # Read the design files
  local design_files
  design_files=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + [model for macro in design["macros"] for model in macro["model"]]))
') || cannot_run "cannot read design.json"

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

  # Build the probe bench
  echo "  building cfr_probe_tb with $(verilator --version | head -1) from $(command -v verilator)"
  timeout $build_seconds verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "$threads" --Mdir "$work/obj" --top-module cfr_probe_tb -o probe \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" "$gate" "${sources[@]}" "$bench" \
    > "$work/build.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && cannot_run "verilator build timed out after $build_seconds s, see $work/build.log"
  [ $status -eq 0 ] && [ -x "$work/obj/probe" ] || { tail -20 "$work/build.log"; cannot_run "build failed, see $work/build.log"; }

  # Run each probe
  local failed=0 probe log verdict
  for probe in "${probes[@]}"; do
    log=$work/runs/$probe.log
    timeout $run_seconds "$work/obj/probe" +probe=$probe > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
      verdict="FAIL (no end after $run_seconds s)"
    elif grep -qE "^%Error|Assertion failed" "$log"; then
      verdict="FAIL ($(grep -m1 -E "^%Error|Assertion failed" "$log" | cut -c1-150))"
    elif [ $status -ne 0 ]; then
      verdict="FAIL (exit $status)"
    elif grep -q "^PROBE FAIL" "$log"; then
      verdict="FAIL ($(grep -m1 "^PROBE FAIL" "$log" | cut -c1-150))"
    elif ! grep -q "^PROBE $probe PASS" "$log"; then
      verdict="FAIL ($(grep -m1 "^PROBE $probe" "$log" || echo "no PROBE line"))"
    elif ! grep -q "^FIGURE $probe " "$log"; then
      verdict="FAIL (no FIGURE line)"
    else
      verdict="PASS"
    fi
    printf '  %-12s %s\n' "$probe" "$verdict"
    grep "^FIGURE $probe " "$log" | sed 's/^/    /'
    [ "$verdict" = "PASS" ] || failed=$((failed + 1))
  done

  # Report the verdict
  if [ $failed -gt 0 ]; then
    echo "probe_interface: $name FAIL ($failed of ${#probes[@]} probes failed, logs in $work/runs)"
    return 1
  fi
  echo "probe_interface: $name PASS (${#probes[@]} probes, logs in $work/runs)"
  return 0
}

# Run the RTL and every fault, each in its own process
self_test() {
  local passed=0 failed=0 status fault name
  echo "probe_interface: self-test"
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
    run_probes rtl
    ;;
  --fault)
    [ $# -eq 2 ] || { usage; exit 2; }
    run_probes "fault_$(basename "$2" .patch)" "$2"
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
