#!/usr/bin/env bash
# flat setup and hold across the hierarchy on the final netlists and SPEF,
# every mode at the slow and fast corners
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/flat_timing
sdc_dir=$root/constraints

modes="func shift mbist"
while [ $# -gt 0 ]; do
  case "$1" in
    --sdc-dir) sdc_dir=$(cd "$2" && pwd); build=$build/$(basename "$sdc_dir"); shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    *) echo "usage: $0 [--sdc-dir DIR] [--modes LIST]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FLAT TIMING FAIL: $1" >&2
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in build/sce_partition/final.v build/sce_partition/final.spef build/pekan_sce/final.v build/pekan_sce/final.spef; do
  [ -f "$root/$file" ] || fail "$file not found"
done
mkdir -p "$build"
boundary=$build/boundary.rpt
echo "mode corner check group direction endpoints budget top_side top_margin flat_slack" > "$boundary"

status=0
for mode in $modes; do
  sdc=$sdc_dir/pekan_sce_$mode.sdc
  [ -f "$sdc" ] || fail "$sdc not found"
  for corner in SS FF; do
    log=$build/${mode}_$corner.log
    (cd "$root" && ROOT=$root BUILD=$build MODE=$mode CORNER=$corner SDC=$sdc PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      timeout 1800 sta -no_init -exit "$root/scripts/flat_timing.tcl") > "$log" 2>&1
    line=$(grep '^RESULT ' "$log")
    if [ -z "$line" ]; then
      reason=$(grep -m1 '^FLAT TIMING FAIL: ' "$log" | sed 's/^FLAT TIMING FAIL: //')
      echo "$mode $corner: ${reason:-no result}, see $log"
      status=1
      continue
    fi
    grep '^REFERENCE ' "$log" | while read -r _ clock pin rest; do
      echo "$mode $corner: $clock port budgets from $pin $rest"
    done
    grep '^BOUNDARY ' "$log" | cut -d' ' -f2- >> "$boundary"
    grep '^SCAN_EN ' "$log" | cut -d' ' -f2-
    read -r _ _ _ _ setup _ hold _ unannotated <<< "$line"
    verdict=pass
    # setup binds at the slow corner and hold at the fast one; both are read at both
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
      verdict=FAIL
    fi
    [ "$unannotated" -eq 0 ] || verdict=FAIL
    echo "$mode $corner: setup $setup ps, hold $hold ps, unannotated drivers $unannotated: $verdict"
    [ "$verdict" = pass ] || status=1
  done
done

# paths across the partition boundary
column -t "$boundary" > "$boundary.tmp" && mv "$boundary.tmp" "$boundary"
cat "$boundary"

if [ $status -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $status
