#!/usr/bin/env bash
# usage: tests/unit/expect_fail.sh PATCH MESSAGE COMMAND ...
# passes when COMMAND, run with RTL_DIR on a copy of rtl/ with PATCH applied, fails and prints MESSAGE
# PATCH - leaves the copy unchanged, for a fault given by COMMAND's own options
# FAULT_DIR holds the copies, build/unit_fault by default
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 3 ]; then
  echo "usage: tests/unit/expect_fail.sh PATCH MESSAGE COMMAND ..."
  exit 2
fi
patch_file=$1
message=$2
shift 2
name=$(basename "$patch_file" .patch)
if [ "$patch_file" = - ]; then
  name=unpatched
fi
build=${FAULT_DIR:-build/unit_fault}/$name

rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
if [ "$patch_file" != - ]; then
  patch -s -p1 -d "$build" < "$patch_file" || {
    echo "FAIL: $patch_file does not apply to rtl/"
    exit 1
  }
fi

RTL_DIR="$build/rtl" "$@" > "$build/run.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  tail -n 5 "$build/run.log"
  echo "FAIL: the test passed with $patch_file applied"
  exit 1
fi
seen=$(grep -m 1 -F -- "$message" "$build/run.log")
if [ -z "$seen" ]; then
  tail -n 20 "$build/run.log"
  echo "FAIL: the test failed, but no line says: $message"
  exit 1
fi
echo "expected failure seen: $seen"
