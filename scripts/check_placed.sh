#!/bin/bash
# Placed design check
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.

database=${1:?usage: check_placed.sh DATABASE [SDC]}
sdc=${2:-constraints/cfr_func.sdc}
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# Run the database checks
echo "check_placed: $database with $sdc"
if [ ! -f "$database" ] || [ ! -f "$sdc" ]; then
  echo "check_placed: FAIL, missing $database or $sdc"
  exit 2
fi
CHECK_ODB=$database CHECK_SDC=$sdc timeout 900 openroad -no_init -no_splash -exit scripts/check_placed.tcl > "$log" 2>&1
status=$?
grep -E "^(check_placed|FAIL)" "$log"
if [ $status -ne 0 ]; then
  echo "check_placed: FAIL, openroad exited with $status"
  tail -5 "$log"
  exit 1
fi

# Fail on constraints that match nothing and on check_setup findings
problems=$(grep -E "not found|no (ports|pins|cells|nets|clocks) matched|[Uu]nconstrained|unclocked|no clock|multiple clocks|combinational loop" "$log" | grep -v "^check_placed")
if [ -n "$problems" ]; then
  echo "$problems" | head -20
  echo "check_placed: FAIL, $(echo "$problems" | wc -l) constraint or clocking findings"
  exit 1
fi
grep -q "check_placed: macros and supplies pass" "$log" || { echo "check_placed: FAIL, the check did not finish"; exit 1; }
echo "check_placed: PASS"
