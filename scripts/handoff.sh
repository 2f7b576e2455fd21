#!/usr/bin/env bash
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: $0 [--build DIR] [--out DIR]"

build=$root/build
out=
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$([ $# -ge 2 ] && cd "$2" 2> /dev/null && pwd) || { echo "$usage" >&2; exit 2; }; shift 2 ;;
    --out) out=${2:-}; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
out=${out:-$build/handoff}

fail() {
  echo "HANDOFF FAIL: $1"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || [ -n "${PLATFORM_DIR:-}" ] || fail "neither FLOW_HOME nor PLATFORM_DIR is set"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export FLOW_DIR=$root/flow
export THREADS=${THREADS:-8}

commit=$(git -C "$root" rev-parse HEAD)
git -C "$root" diff --quiet HEAD -- || commit="$commit, with local changes"

for level in sce_partition pekan_sce; do
  from=$build/$level
  folder=$out/$level
  for file in final.odb final.gds final.spef $level.lef ${level}_ss.lib ${level}_tt.lib ${level}_ff.lib; do
    [ -f "$from/$file" ] || fail "$from/$file not found"
  done
  rm -rf "$folder"
  mkdir -p "$folder" "$from/logs"

  # layout, abstract, timing views and parasitics as the flow wrote them
  cp "$from/final.gds" "$folder/$level.gds"
  cp "$from/$level.lef" "$from/${level}_ss.lib" "$from/${level}_tt.lib" "$from/${level}_ff.lib" "$folder/"
  cp "$from/final.spef" "$folder/$level.spef"

  # netlists, and the constraints of each mode and corner in a session of its own
  for mode in func shift mbist; do
    for corner in SS TT FF; do
      log=$from/logs/handoff_${mode}_$corner.log
      DESIGN=$level BUILD_DIR=$from MODE=$mode CORNER=$corner HANDOFF_DIR=$folder \
        openroad -exit -no_init "$FLOW_DIR/handoff.tcl" > "$log" 2>&1 || { tail -20 "$log"; fail "$level $mode $corner, see $log"; }
      grep -E "^$mode $corner: " "$log" || true
    done
  done

  # every view reads back
  log=$from/logs/handoff_read.log
  sta -exit -no_init > "$log" 2>&1 <<EOF || { tail -20 "$log"; fail "$level: a Liberty view does not read, see $log"; }
read_liberty $folder/${level}_ss.lib
read_liberty $folder/${level}_tt.lib
read_liberty $folder/${level}_ff.lib
EOF
  grep -q Error "$log" && fail "$level: a Liberty view does not read, see $log"
  openroad -exit -no_init >> "$log" 2>&1 <<EOF || { tail -20 "$log"; fail "$level: the abstract does not read, see $log"; }
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
read_lef -library $folder/$level.lef
EOF
  grep -q Error "$log" && fail "$level: the abstract does not read, see $log"

  merged=
  linked=
  if [ $level = pekan_sce ]; then
    merged=", with the partitions' layouts merged in"
    linked=" The partition instances were timed with the partition's view
of the same corner."
  fi
  {
    echo "$level hand-off views, written by make handoff from build/$level/final.odb"
    echo "at commit $commit."
    echo
    row() { printf '%-26s %s\n' "$1" "$2"; }
    row $level.gds "layout$merged"
    row $level.lef "abstract: outline, signal pins, supply pins, blockages"
    row ${level}_ss.lib "timing view at SS, 0.63 V, 100 C"
    row ${level}_tt.lib "timing view at TT, 0.70 V, 25 C"
    row ${level}_ff.lib "timing view at FF, 0.77 V, 0 C"
    row $level.spef "extracted parasitics of the final layout, for every corner"
    row $level.v "netlist without physical-only cells (fillers, taps)"
    row ${level}_pg.v "netlist with every cell and the supply pins"
    row "${level}_MODE_CORNER.sdc" "constraints of func, shift and mbist at ss, tt and ff"
    row MANIFEST "the commit and the md5 sum of each file"
    cat <<EOF

The ASAP7 platform has one extraction rule set for every corner, so one SPEF
serves SS, TT and FF.

Each timing view was written in a session with its corner alone loaded, from
the func constraints without their driving cells, with propagated clocks and
this SPEF.$linked

The constraints were written from the final database after this SPEF and
constraints/${level}_MODE.sdc at the commit above were read, one session for
each mode and corner. Each port budget counts from the register clocked
nearest the mean clock arrival at that corner, named as its -reference_pin,
so the files of one mode differ only in that pin. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries.
EOF
  } > "$folder/README"

  database=$(md5sum < "$from/final.odb" | cut -d' ' -f1)
  {
    echo "commit $commit"
    echo "database build/$level/final.odb $database"
    (cd "$folder" && md5sum $(ls | grep -v '^MANIFEST$'))
  } > "$folder/MANIFEST"
  echo "$level: views in $folder"
done
