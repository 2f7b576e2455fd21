#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/reset
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mode=clean
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *) echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

fail() {
  echo "RESET CHECK FAIL: $1" >&2
  exit 1
}

# tools and kit
for tool in iverilog vvp patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$kit" ] || fail "$kit not found"

mkdir -p "$build"

# sources under test
rtl=$root/rtl
if [ "$mode" = bad ]; then
  rm -rf "$build/bad"
  mkdir -p "$build/bad"
  cp -r "$root/rtl" "$build/bad/rtl"
  patch -p1 -s -d "$build/bad" < "$root/tests/reset/bad_reset.patch" || fail "bad_reset.patch does not apply"
  rtl=$build/bad/rtl
fi

# icarus 13 turns a bare genvar in a port connection into an implicit net and
# then rejects it as a part-select bound, so implicit nets are switched off
# ahead of every source
echo '`default_nettype none' > "$build/default_nettype.v"

sources=("$build/default_nettype.v" "$rtl/sce_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = sce_pkg.sv ] || sources+=("$file")
done
sources+=(
  "$root/tb/sce_fault_pkg.sv"
  "$root/tb/models/fakeram7_64x256.sv"
  "$root/tb/models/fakeram7_256x32.sv"
  "$root/tb/models/fakeram_256x128.sv"
  "$kit"
  "$root/tests/reset/pekan_sce_reset_tb.sv"
)

# build and run
iverilog -g2012 -o "$build/$mode.vvp" -s pekan_sce_reset_tb "${sources[@]}" > "$build/$mode.build.log" 2>&1 \
  || { grep -i error "$build/$mode.build.log" | head -20; fail "build of the $mode design, see $build/$mode.build.log"; }

timeout 600 vvp -n "$build/$mode.vvp" > "$build/$mode.log" 2>&1
status=$?
grep '^RESET CHECK' "$build/$mode.log"

# verdict
if [ "$mode" = clean ]; then
  [ "$status" -eq 0 ] && grep -qx 'RESET CHECK PASS' "$build/$mode.log" && exit 0
  fail "clean design, exit status $status, see $build/$mode.log"
fi

if [ "$status" -ne 0 ] && grep -q '^RESET CHECK FAIL: vox_in_ready at' "$build/$mode.log"; then
  echo "bad design rejected for vox_in_ready, as expected"
  exit 0
fi
fail "bad design was not rejected for vox_in_ready, exit status $status, see $build/$mode.log"
