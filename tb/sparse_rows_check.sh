#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/sparse_rows}
cases=sparse_rows,sparse_rows_lone,sparse_rows_random,sparse_rows_seek

fail() {
  echo "SPARSE ROWS FAIL: $1" >&2
  exit 1
}

command -v python3 > /dev/null || fail "python3 not found"
mkdir -p "$build"
. "$root/tb/bench_build.sh"
build_bench "$build" || fail "build of the bench, see $build/build.log"

# Lists D to I, three random-row lists and the cycle model's lone 1 and lone 2,
# each held to 1.01 times 16n/C. The first three cases are also in sign-off's
# bench runs; sparse_rows_seek is not, as its lists miss 1.01 on the present
# map generator.
log=$build/run.log
(cd "$root" && timeout 600 "$build/obj/bench" +test=$cases +period_ns=0.941) > "$log" 2>&1
status=$?
grep '^RATIO ' "$log"
lists=$(grep -c '^RATIO ' "$log")
[ "$lists" -eq 11 ] || fail "$lists of 11 lists measured (status $status), see $log"
if grep -qx 'BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
  echo "SPARSE ROWS PASS"
  exit 0
fi
grep '^BENCH FAIL' "$log" | head -10
fail "see $log"
