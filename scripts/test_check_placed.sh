#!/bin/bash
# Placed design check test

database=${1:?usage: test_check_placed.sh DATABASE}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/check_placed.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

expect() {
  local name=$1 want=$2
  shift 2
  scripts/check_placed.sh "$@" > "$scratch/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "ok   $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, wanted $want)"
    tail -5 "$scratch/$name.log"
    failed=$((failed + 1))
  fi
  grep -E "^FAIL|FAIL," "$scratch/$name.log" | head -3 | sed 's/^/     /'
}

# Placed database and the functional constraints
expect placed pass "$database"

# Constraints naming a port that does not exist
cp constraints/cfr_func.sdc "$scratch/func.sdc"
cp constraints/cfr_interface.sdc "$scratch/cfr_interface.sdc"
sed -i "s|constraints/cfr_interface.sdc|$scratch/cfr_interface.sdc|" "$scratch/func.sdc"
echo 'set_input_delay 100 -clock clk [get_ports s_axis_tready]' >> "$scratch/cfr_interface.sdc"
expect unmatched_port fail "$database" "$scratch/func.sdc"

# One macro moved onto another, and one cell taken off its supply
cat > "$scratch/break.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set macros {}
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    lappend macros \$inst
  }
}
set first [lindex \$macros 0]
set second [lindex \$macros 1]
\$first setPlacementStatus PLACED
\$first setLocation [lindex [\$second getLocation] 0] [lindex [\$second getLocation] 1]
foreach inst [\$block getInsts] {
  if {![[\$inst getMaster] isBlock] && [[\$inst getMaster] getType] eq "CORE"} {
    foreach iterm [\$inst getITerms] {
      if {[[\$iterm getMTerm] getSigType] eq "POWER"} {
        \$iterm disconnect
      }
    }
    break
  }
}
write_db $scratch/broken.odb
TCL
openroad -no_init -no_splash -exit "$scratch/break.tcl" > "$scratch/break.log" 2>&1
expect broken_database fail "$scratch/broken.odb"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
