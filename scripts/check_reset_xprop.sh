#!/bin/bash
# Reset X-propagation check

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
scratch=$root/build/xprop
bench=tests/xprop/cfr_xprop_tb.sv
converter=tests/xprop/convert_module.py
compile_seconds=300
run_seconds=600

usage() {
  echo "usage: scripts/check_reset_xprop.sh [--fault PATCH | --self-test]"
  echo "  (none)         check the RTL: exit 0 pass, 1 unknown outputs found, 2 could not run"
  echo "  --fault PATCH  check a scratch copy with a deliberate bug applied; it must end with exit 1"
  echo "  --self-test    check the RTL (must pass) and every tests/faults/xprop_*.patch (each must fail)"
}

cannot_run() {
  echo "check_reset_xprop: cannot run: $*" >&2
  exit 2
}

# Check one copy of the design: name, optional fault patch
run_check() {
  local name=$1 fault=${2:-}
  local work=$scratch/$name
  echo "check_reset_xprop: $name, scratch $work"

  # Check the tools
  for tool in iverilog vvp yosys python3 patch timeout awk; do
    command -v $tool > /dev/null || cannot_run "$tool not found"
  done
  [ -n "${FLOW_HOME:-}" ] || cannot_run "FLOW_HOME is not set"
  local kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  [ -f "$kit" ] || cannot_run "kit model $kit not found"
  [ -f $bench ] || cannot_run "$bench not found"
  [ -f $converter ] || cannot_run "$converter not found"
  [ -z "$fault" ] || [ -f "$fault" ] || cannot_run "fault patch $fault not found"

  # Copy the design sources
  rm -rf "$work"
  mkdir -p "$work/src" "$work/kit" "$work/converted" || cannot_run "cannot create $work"
  cp -r rtl macros "$work/src/" || cannot_run "cannot copy rtl/ and macros/"

  # Apply the fault to the copy
  if [ -n "$fault" ]; then
    head -1 "$fault" | grep -q "deliberate test bug" || cannot_run "$fault does not start with 'deliberate test bug'"
    echo "  applying $fault (deliberate test bug) to the copy"
    patch -p1 --batch --forward -d "$work/src" < "$fault" > "$work/patch.log" 2>&1 \
      || { cat "$work/patch.log"; cannot_run "$fault does not apply to the current RTL"; }
  fi

  # List the design files in compile order
  local files
  files=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + [model for macro in design["macros"] for model in macro["model"]]))
') || cannot_run "cannot read the file list from design.json"
  local sources=()
  for file in $files; do
    [ -f "$work/src/$file" ] || cannot_run "$file from design.json is not in rtl/ or macros/"
    sources+=("$work/src/$file")
  done
  echo "  ${#sources[@]} design files from design.json"

  # Copy the clock gate model under the RTL's cell name
  # The kit's Verilog carries only the _R cell names, and the RTL instantiates the _L cell.
  local gate=$work/kit/ICGx2_ASAP7_75t_L.v
  {
    echo '`timescale 1ns/10ps'
    awk '/^primitive altos_latch /,/^endprimitive/' "$kit"
    echo '`celldefine'
    awk '/^module ICGx2_ASAP7_75t_R /,/^endmodule/' "$kit" | sed 's/\bICGx2_ASAP7_75t_R\b/ICGx2_ASAP7_75t_L/'
    echo '`endcelldefine'
  } > "$gate"
  grep -q "^module ICGx2_ASAP7_75t_L " "$gate" && grep -q "^primitive altos_latch" "$gate" \
    || cannot_run "ICGx2_ASAP7_75t_R or altos_latch not found in $kit"
  echo "  clock gate model: $gate"

  # Declare the clock gate to Yosys as a black box
  local cells=$work/kit/cells.v
  printf '(* blackbox *)\nmodule ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > "$cells"

  # Compile, converting every module that Icarus rejects
  # Icarus cannot read some SystemVerilog in the RTL. Each module it rejects is converted to plain Verilog by
  # Yosys (read_slang), and the rest is simulated from the RTL as written.
  local round converted=()
  for round in 1 2 3 4; do
    echo "  compiling with iverilog -g2012 (round $round)"
    if timeout $compile_seconds iverilog -g2012 -s cfr_xprop_tb -o "$work/sim.vvp" \
        $bench "${sources[@]}" "$gate" > "$work/compile.log" 2>&1; then
      break
    fi
    [ $? -eq 124 ] && cannot_run "iverilog timed out after $compile_seconds s"
    local rejected
    rejected=$(grep -E ": (error|sorry): " "$work/compile.log" | grep -v "not fully supported" \
      | grep -oE "^$work/src/[^:]+\.sv" | sort -u)
    if [ -z "$rejected" ]; then
      grep -E "error|sorry" "$work/compile.log" | head -20
      cannot_run "iverilog failed outside the RTL, see $work/compile.log"
    fi
    local file module index
    for file in $rejected; do
      module=$(basename "$file" .sv)
      echo "  iverilog rejected $module:"
      grep -E "^$file:[0-9]+: (error|sorry): " "$work/compile.log" | grep -v "not fully supported" \
        | sed "s|^$work/src/||" | sort -t: -k2,2n -u | head -5 | sed 's/^/    /'
      timeout $compile_seconds python3 $converter --module "$module" --out "$work/converted/$module.v" \
        --log "$work/converted/yosys.log" --cells "$cells" "${sources[@]}" || cannot_run "conversion of $module failed"
      for index in "${!sources[@]}"; do
        [ "${sources[$index]}" = "$file" ] && sources[$index]=$work/converted/$module.v
      done
      converted+=("$module")
    done
  done
  [ -f "$work/sim.vvp" ] || { tail -20 "$work/compile.log"; cannot_run "iverilog still fails, see $work/compile.log"; }
  local notes
  notes=$(grep -c "not fully supported" "$work/compile.log")
  echo "  compiled; converted by Yosys: ${converted[*]:-none}; $notes sensitivity notes from iverilog"

  # Simulate
  echo "  running vvp (limit $run_seconds s)"
  timeout $run_seconds vvp -n "$work/sim.vvp" 2>&1 | tee "$work/sim.log" | grep -v "\$finish called" | sed 's/^/    /'
  local status=${PIPESTATUS[0]}
  [ $status -eq 124 ] && cannot_run "vvp timed out after $run_seconds s"
  [ $status -eq 0 ] || cannot_run "vvp exited with $status, see $work/sim.log"

  # Read the verdict
  if grep -q "^XPROP FAIL" "$work/sim.log"; then
    echo "check_reset_xprop: $name FAIL (unknown control or data outputs after reset)"
    return 1
  fi
  if grep -q "^XPROP ERROR" "$work/sim.log"; then
    cannot_run "the bench could not complete, see $work/sim.log"
  fi
  if ! grep -q "^XPROP PASS" "$work/sim.log"; then
    cannot_run "no verdict in $work/sim.log"
  fi
  echo "check_reset_xprop: $name PASS"
  return 0
}

# Run the RTL and every xprop fault, each in its own process
self_test() {
  local passed=0 failed=0 status fault name
  echo "check_reset_xprop: self-test"
  bash "$0"
  status=$?
  if [ $status -eq 0 ]; then
    echo "ok   rtl passes"
    passed=$((passed + 1))
  else
    echo "FAIL rtl exited $status, wanted 0"
    failed=$((failed + 1))
  fi
  local faults=(tests/faults/xprop_*.patch)
  [ -f "${faults[0]}" ] || { echo "FAIL no tests/faults/xprop_*.patch"; failed=$((failed + 1)); }
  for fault in "${faults[@]}"; do
    [ -f "$fault" ] || continue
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
