#!/bin/bash
# Content records of the flow's stages

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
scratch=${RECORDS_DIR:-$root/build/content_records}
faults=(tests/faults/content_record_rewritten.patch tests/faults/content_record_secondary.patch)

usage() {
  echo "usage: scripts/check_content_records.sh [--fault PATCH | --self-test]"
  echo "  (none)         a stage of the Makefile reruns on new content, and not on a new date: exit 0 pass, 1 fail,"
  echo "                 2 could not run"
  echo "  --fault PATCH  run it on a copy of the Makefile with a deliberate bug applied; it must end with exit 1"
  echo "  --self-test    check the Makefile (must pass) and ${faults[*]} (must fail)"
  echo "  RECORDS_DIR sets the scratch folder (default build/content_records)"
}

cannot_run() {
  echo "check_content_records: cannot run: $*" >&2
  exit 2
}

# Check one copy of the Makefile: name, optional fault patch
run_check() {
  local name=$1 fault=${2:-}
  local work=$scratch/$name
  echo "check_content_records: $name, scratch $work"
  for tool in make md5sum patch; do
    command -v $tool > /dev/null || cannot_run "$tool not found"
  done
  rm -rf "$work"
  mkdir -p "$work" || cannot_run "cannot create $work"
  cp Makefile tests/content_records.mk "$work/" || cannot_run "cannot copy the Makefile"

  # Apply the fault to the copy
  if [ -n "$fault" ]; then
    [ -f "$fault" ] || cannot_run "fault patch $fault not found"
    head -1 "$fault" | grep -q "deliberate test bug" || cannot_run "$fault does not start with 'deliberate test bug'"
    patch -s -d "$work" -p1 < "$fault" || cannot_run "$fault does not apply"
  fi

  # Build the test stage once
  local input=$work/input.txt runs=$work/build/record_test/runs
  echo "first content" > "$input"
  stage() {
    make -s -f "$work/Makefile" -f "$work/content_records.mk" BUILD_DIR="$work/build" RECORD_INPUT="$input" \
      RECORD_VALUE="$1" "${2:-$work/build/record_test/stage.out}" > "$work/make.log" 2>&1 \
      || { cat "$work/make.log"; cannot_run "make failed"; }
  }
  expect() {
    local count
    count=$(grep -c "^${3:-stage}$" "$runs") || [ "$count" = 0 ] || cannot_run "no run count in $runs"
    if [ "$count" -eq "$1" ]; then
      echo "  pass: $2 (${3:-stage} ran $count times)"
    else
      echo "  FAIL: $2 (${3:-stage} ran $count times, expected $1)"
      failed=1
    fi
  }
  failed=0
  stage one
  expect 1 "first build runs the stage"
  stage one
  expect 1 "nothing changed, nothing runs"

  # Give the input a later date and the same content
  touch -d "@$(( $(date +%s) + 5 ))" "$input"
  stage one
  expect 1 "same content with a later date, nothing runs"

  # Change the content
  echo "second content" > "$input"
  touch -d "@$(( $(date +%s) + 10 ))" "$input"
  stage one
  expect 2 "changed content, the stage runs"

  # Change a setting
  stage one
  expect 2 "same setting, nothing runs"
  stage two
  expect 3 "changed setting, the stage runs"

  # Add a later stage to the built one, with the input dated again
  touch -d "@$(( $(date +%s) + 15 ))" "$input"
  stage two record_test_later
  expect 1 "a new later stage runs" later
  expect 3 "a new later stage that shares records with the built one, the built one does not run"
  return $failed
}

case "${1:-}" in
  "")
    run_check makefile
    status=$?
    [ $status -eq 0 ] && echo "check_content_records: PASS" || echo "check_content_records: FAIL"
    exit $status
    ;;
  --fault)
    [ $# -eq 2 ] || { usage; exit 2; }
    run_check fault "$2"
    status=$?
    [ $status -eq 0 ] && echo "check_content_records: PASS" || echo "check_content_records: FAIL"
    exit $status
    ;;
  --self-test)
    run_check makefile || { echo "check_content_records: FAIL on the Makefile"; exit 1; }
    for fault in "${faults[@]}"; do
      run_check "$(basename "$fault" .patch)" "$fault"
      status=$?
      [ $status -eq 1 ] || { echo "check_content_records: $fault was not caught (exit $status)"; exit 1; }
      echo "check_content_records: $fault caught"
    done
    echo "check_content_records: self-test passed"
    ;;
  *)
    usage
    exit 2
    ;;
esac
