#!/usr/bin/env bash
# SRAM activity checks unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD_DIR:-$root/build/activity}"
mkdir -p "$build"
cd "$root"

for file in tb/fakeram_256x128.sv tb/activity_checks.sv tests/unit/activity_checks_tb.sv; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

echo "building activity_checks_tb with Verilator"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -Itb --top-module activity_checks_tb --Mdir "$build/obj_activity_checks_tb" \
  -o activity_checks_tb tb/fakeram_256x128.sv tb/activity_checks.sv tests/unit/activity_checks_tb.sv \
  > "$build/verilate_activity_checks_tb.log" 2>&1 \
  || { tail -n 40 "$build/verilate_activity_checks_tb.log"; echo "FAIL: build"; exit 1; }

# Pass the good case, and fail each bad case with its own message alone
messages=("is not used: no spectrum partner" "read 5 times for one window" "access in cycle [0-9]* got no clock edge")
failed=0
for test in good unused fiveread lategate; do
  case $test in
    good) expected="" ;;
    unused) expected=${messages[0]} ;;
    fiveread) expected=${messages[1]} ;;
    lategate) expected=${messages[2]} ;;
  esac

  echo "running case $test"
  case_failed=0
  log="$build/run_$test.log"
  timeout 60 "$build/obj_activity_checks_tb/activity_checks_tb" +test="$test" +verilator+quiet > "$log" 2>&1 || true
  grep -v "^- " "$log" || true

  last=$(grep -v "^- " "$log" | tail -n 1)
  if grep -q "BENCH ERROR counts" "$log"; then
    echo "case $test: the checks counted other accesses or edges than the bench presented"
    case_failed=1
  fi
  if [ -z "$expected" ]; then
    if [ "$last" != "BENCH PASS" ] || grep -q "BENCH ERROR" "$log"; then
      echo "case $test: expected BENCH PASS with no errors"
      case_failed=1
    fi
  else
    if [ "$last" != "BENCH FAIL" ]; then
      echo "case $test: expected BENCH FAIL"
      case_failed=1
    fi
    if ! grep -q "BENCH ERROR activity: .*$expected" "$log"; then
      echo "case $test: no error matching \"$expected\""
      case_failed=1
    fi
    for message in "${messages[@]}"; do
      if [ "$message" != "$expected" ] && grep -q "$message" "$log"; then
        echo "case $test: unexpected error matching \"$message\""
        case_failed=1
      fi
    done
  fi

  if [ "$case_failed" -ne 0 ]; then
    failed=1
  elif [ -z "$expected" ]; then
    echo "case $test passed as expected"
  else
    echo "case $test failed with its own message, as expected"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: SRAM activity checks unit test"
  exit 1
fi
echo "PASS: SRAM activity checks unit test"
