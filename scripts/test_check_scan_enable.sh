#!/bin/bash
# Scan enable check on broken constraints

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Drop scan_en's arrival on hclk, so that the hclk registers see it only across the clocks
broken=$scratch/cfr_shift.sdc
grep -v "fabric_arrival.*get_ports scan_en" constraints/cfr_shift.sdc > "$broken"
sed -i "s|\[file dirname \[info script\]\]|$root/constraints|" "$broken"
if cmp -s "$broken" constraints/cfr_shift.sdc; then
  echo "test_check_scan_enable: cannot run: the shift constraints give scan_en no arrival on hclk to drop"
  exit 2
fi

# The check must fail on them
echo "test_check_scan_enable: shift constraints without scan_en's arrival on hclk"
CHECK_SDC=$broken openroad -no_init -no_splash -exit scripts/check_scan_enable.tcl
status=$?
if [ $status -ne 1 ]; then
  echo "test_check_scan_enable: FAIL, the check exited $status on broken constraints, wanted 1"
  exit 1
fi
echo "test_check_scan_enable: PASS, the check caught the broken constraints"
