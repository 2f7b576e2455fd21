#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/behind_proof}
case_dir=$root/tests/cases/behind_proof

fail() {
  echo "BEHIND PROOF FAIL: $1" >&2
  exit 1
}

for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2 python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$build/fault"

# the task file with absolute sources, and a copy with the fault case's map generator
sed -e "s#^\.\./rtl/#$root/rtl/#" -e "s#^\([a-z_]*\.\(sv\|py\)\)\$#$root/formal/\1#" "$root/formal/behind.sby" \
  > "$build/behind.sby"
sed -f "$case_dir/fault.sed" "$root/rtl/sce_mapgen.sv" > "$build/fault/sce_mapgen.sv"
cmp -s "$root/rtl/sce_mapgen.sv" "$build/fault/sce_mapgen.sv" && fail "fault.sed no longer changes rtl/sce_mapgen.sv"
sed "s#^$root/rtl/sce_mapgen.sv\$#$build/fault/sce_mapgen.sv#" "$build/behind.sby" > "$build/fault.sby"
grep -q "^$build/fault/sce_mapgen.sv\$" "$build/fault.sby" || fail "the fault case does not read its own map generator"

# one task of a task file, reported with its status and wall time
run() {
  local start status
  start=$(date +%s)
  (cd "$build" && sby -f "$1" "$2") > "$build/${1%.sby}_$2.log" 2>&1
  status=$(sed -n 's/.* DONE (\([A-Z]*\).*/\1/p' "$build/${1%.sby}_$2.log" | tail -1)
  echo "${1%.sby} $2: ${status:-no status} after $(( $(date +%s) - start )) s"
}

# the fault case, with the release one past the smallest hold, must fail
result=$(run fault.sby bounded)
echo "$result"
expected=$(cat "$case_dir/expected")
case "$result" in
  *": FAIL "*) ;;
  *) fail "the fault case did not fail, see $build/fault_bounded.log" ;;
esac
grep "failed assertion" "$build/fault_bounded.log" | grep -qF "$expected" \
  || fail "the fault case failed, but not on $expected; see $build/fault_bounded.log"

# the clean map generator, bounded from reset
result=$(run behind.sby bounded)
echo "$result"
case "$result" in
  *": PASS "*) ;;
  *) fail "the bounded check did not pass, see $build/behind_bounded.log" ;;
esac

# the proof itself; only a pass counts
result=$(run behind.sby prove)
echo "$result"
case "$result" in
  *": PASS "*) echo "behind invariant proved" ;;
  *) fail "no proof, see $build/behind_prove.log" ;;
esac
