#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/behind_check}
case_dir=$root/tests/cases/behind_fault

mode=clean
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *) echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

fail() {
  echo "BEHIND CHECK FAIL: $1" >&2
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
mkdir -p "$build/$mode"

# the top's bench, with the row checks, and in the bad case the rows' copy of
# the release moved past a pointer
. "$root/tb/bench_build.sh"
defines=()
[ "$mode" = bad ] && defines=(-DSCE_BEHIND_FAULT)
build_bench "$build/$mode" tb/sce_mapgen_row_checks.sv "${defines[@]}" \
  || fail "build of the $mode bench, see $build/$mode/build.log"

# clean: every run of the bench passes with the checks in
if [ "$mode" = clean ]; then
  mapfile -t runs < <(cd "$root" && python3 -c '
import json
print("\n".join(json.load(open("designs/pekan_sce.json"))["bench"]["plusargs"]))
')
  for run in "${runs[@]}"; do
    read -r -a plusargs <<< "$run"
    log=$build/clean/$(echo "$run" | tr -c 'a-z0-9_\n' '_').log
    (cd "$root" && timeout 600 "$build/clean/obj/bench" "${plusargs[@]}" +period_ns=0.941) > "$log" 2>&1
    if grep -qx 'BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
      continue
    fi
    grep -m3 '^BENCH FAIL' "$log"
    fail "$run does not pass, see $log"
  done
  echo "behind checks pass on ${#runs[@]} runs"
  exit 0
fi

# bad: the run fails, for the reason that the case was written for
read -r -a plusargs < "$case_dir/plusargs"
(cd "$root" && timeout 600 "$build/bad/obj/bench" "${plusargs[@]}" +period_ns=0.941) > "$build/bad/run.log" 2>&1
status=$?
expected=$(cat "$case_dir/expected")
if grep -qx 'BENCH PASS' "$build/bad/run.log"; then
  fail "the bad case passed, a failure was expected; see $build/bad/run.log"
elif ! grep -q '^BENCH FAIL' "$build/bad/run.log"; then
  fail "the bad case ended with status $status and no BENCH FAIL; see $build/bad/run.log"
elif ! grep -qF "$expected" "$build/bad/run.log"; then
  fail "the bad case failed, but not with: $expected; see $build/bad/run.log"
fi
grep -m1 -F "$expected" "$build/bad/run.log"
echo "bad case rejected for the release passing a pointer, as expected"
