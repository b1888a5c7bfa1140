#!/bin/bash
# Floorplan check test

build=${1:-build/cfr}
placed=${CHECK_ODB:-$build/3_4_repair.odb}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

run_check() {
  CHECK_BUILD_DIR=$build CHECK_ODB=$2 CHECK_SETTINGS=$3 \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$scratch/$1.log" 2>&1
}

expect() {
  local name=$1 want=$2
  shift 2
  run_check "$name" "$@"
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "ok   $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, wanted $want)"
    grep -E "^(FAIL|check_floorplan)" "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# Placed design and the flow's settings
expect placed pass "$placed" flow/config.mk

# Settings that route above M7 and start the core fuller
sed -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M9/' \
  -e 's/^export CORE_UTILIZATION = .*/export CORE_UTILIZATION = 0.60/' flow/config.mk > "$scratch/broken.mk"
expect broken_settings fail "$placed" "$scratch/broken.mk"
grep -E "^FAIL" "$scratch/broken_settings.log" | sed 's/^/     /'

# A checkpoint that does not exist
expect missing_checkpoint fail "$scratch/none.odb" flow/config.mk

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
