#!/bin/bash
# Scan enable check on broken constraints

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Drop the exceptions that keep scan_en on each register's own clock
broken=$scratch/cfr_shift.sdc
grep -v "through \[get_ports scan_en\]" constraints/cfr_shift.sdc > "$broken"
sed -i "s|\[file dirname \[info script\]\]|$root/constraints|" "$broken"
if cmp -s "$broken" constraints/cfr_shift.sdc; then
  echo "test_check_scan_enable: cannot run: the shift constraints have no scan_en exception to drop"
  exit 2
fi

# The check must fail on them
echo "test_check_scan_enable: shift constraints without the scan_en exceptions"
CHECK_SDC=$broken openroad -no_init -no_splash -exit scripts/check_scan_enable.tcl
status=$?
if [ $status -ne 1 ]; then
  echo "test_check_scan_enable: FAIL, the check exited $status on broken constraints, wanted 1"
  exit 1
fi
echo "test_check_scan_enable: PASS, the check caught the broken constraints"
