#!/usr/bin/env bash
# usage: tb/expect_fail.sh PATCH MESSAGE [run ...]
# passes when the bench, built on a copy of rtl/ with PATCH applied, fails with MESSAGE in an ERROR line
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: tb/expect_fail.sh PATCH MESSAGE [run ...]"
  exit 2
fi
patch_file=$1
message=$2
shift 2
build=${BENCH_DIR:-build/bench_fault}

# patched copy of the RTL
rm -rf "$build/rtl"
mkdir -p "$build"
cp -r rtl "$build/rtl"
patch -s -p1 -d "$build" < "$patch_file" || {
  echo "FAIL: $patch_file does not apply to rtl/"
  exit 1
}

BENCH_DIR="$build" RTL_DIR="$build/rtl" tb/run.sh "$@"
status=$?
if [ $status -eq 0 ]; then
  echo "FAIL: the bench passed with $patch_file applied"
  exit 1
fi
if [ ! -x "$build/obj/plumbline_tb" ]; then
  echo "FAIL: the bench was not built with $patch_file applied"
  exit 1
fi

seen=$(grep -h "^ERROR.*$message" "$build"/*.log | head -n 1)
if [ -z "$seen" ]; then
  echo "FAIL: the bench failed, but no ERROR line says: $message"
  exit 1
fi
echo "expected failure seen: $seen"
