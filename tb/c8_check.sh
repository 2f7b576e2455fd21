#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/c8_check}
runs=(parked_status,sparse_paced,order,edges sparse,sparse_rows,sparse_rows_lone,sparse_rows_random sparse_rows_seek,partial_lines)

fail() {
  echo "C8 CHECK FAIL: $1" >&2
  exit 1
}

command -v python3 > /dev/null || fail "python3 not found"
rm -rf "$build"
mkdir -p "$build"
. "$root/tb/bench_build.sh"
build_bench "$build" -DSCE_IC_PER_CYCLE=8 || fail "build of the bench, see $build/build.log"

# every result exact, every list within 4n a center (specification, Sizing parameter)
for number in "${!runs[@]}"; do
  log=$build/run$number.log
  (cd "$root" && timeout 1200 "$build/obj/bench" +test=${runs[$number]} +period_ns=0.941) > "$log" 2>&1
  status=$?
  grep -q '^BENCH run .*, C = 8$' "$log" || fail "${runs[$number]}: the bench did not run at C = 8, see $log"
  grep '^RATIO ' "$log"
  if ! grep -qx 'BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    grep -m5 '^BENCH FAIL' "$log"
    fail "${runs[$number]}: status $status, see $log"
  fi
done

# bad case: the first result of parked_status with its lowest data bit flipped
mkdir -p "$build/bad/tests/cases"
cp -r "$root/tests/cases/parked_status" "$build/bad/tests/cases/"
python3 - "$build/bad/tests/cases/parked_status/expect.hex" <<'EDIT' || fail "bad case not written"
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
first = next(i for i, line in enumerate(lines) if not line.startswith("//"))
lines[first] = lines[first][:-1] + f"{int(lines[first][-1], 16) ^ 1:x}"
open(path, "w").write("\n".join(lines) + "\n")
EDIT
(cd "$build/bad" && timeout 600 "$build/obj/bench" +test=parked_status +period_ns=0.941) > "$build/bad/run.log" 2>&1
if grep -q '^BENCH FAIL result 0:' "$build/bad/run.log" && ! grep -qx 'BENCH PASS' "$build/bad/run.log"; then
  echo "bad case (parked_status, result 0 changed): fails as expected"
else
  fail "the bad case was not rejected, see $build/bad/run.log"
fi
echo "C8 CHECK PASS"
