#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/scan
partition=$root/build/sce_partition
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

mode=clean
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *) echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

fail() {
  echo "SCAN SHIFT FAIL: $1" >&2
  exit 1
}

# tools, kit and layout
for tool in openroad iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/empty.v"
)
for file in "${models[@]}" "$partition/7_detail_place.odb"; do
  [ -f "$file" ] || fail "$file not found"
done

mkdir -p "$build"

# placed netlist
DESIGN=sce_partition BUILD_DIR=$partition FLOW_DIR=$root/flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
  THREADS=${THREADS:-4} NETLIST=$build/sce_partition.v \
  openroad -exit -no_init "$root/flow/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
  || fail "write_verilog failed, see $build/write_netlist.log"

# chains as stitched, then the broken copy
python3 "$root/tests/scan/scan_chains.py" "$build/sce_partition.v" > "$build/chains.txt" \
  || fail "chains cannot be traced in the placed netlist"
netlist=$build/sce_partition.v
if [ "$mode" = bad ]; then
  python3 "$root/tests/scan/scan_chains.py" "$build/sce_partition.v" --break-chain 1 \
    --output "$build/bad_partition.v" > /dev/null || fail "chain 1 cannot be broken"
  netlist=$build/bad_partition.v
fi
plusargs=()
while read -r _ chain _ length _ polarity; do
  echo "chain $chain: $length flops, output $([ "$polarity" = 1 ] && echo inverted || echo true)"
  plusargs+=("+length$chain=$length" "+polarity$chain=$polarity")
done < "$build/chains.txt"

# the low and super-low Vt cells behave as the regular ones
sed -E \
  -e 's/^ SDFHx1_ASAP7_75t_[A-Z]+ / scan_flop /' \
  -e 's/^ ([A-Za-z0-9]+)_ASAP7_75t_(L|SL) / \1_ASAP7_75t_R /' \
  "$netlist" > "$build/$mode.v"
grep -qE '^ SDF[HL]x[2-4]' "$build/$mode.v" && fail "scan flops other than SDFHx1 have no wrapper"

# build and run
iverilog -g2012 -o "$build/$mode.vvp" -s sce_partition_scan_tb \
  "$root/tb/sce_fault_pkg.sv" "$root/tb/models/fakeram7_64x256.sv" "${models[@]}" \
  "$root/tests/scan/scan_flop.v" "$build/$mode.v" "$root/tests/scan/sce_partition_scan_tb.sv" \
  > "$build/$mode.build.log" 2>&1 \
  || { grep -i error "$build/$mode.build.log" | head -20; fail "build of the $mode netlist, see $build/$mode.build.log"; }

timeout 900 vvp -n "$build/$mode.vvp" "${plusargs[@]}" > "$build/$mode.log" 2>&1
status=$?
grep '^SCAN SHIFT' "$build/$mode.log"

# verdict
chains=$(wc -l < "$build/chains.txt")
if [ "$mode" = clean ]; then
  passed=$(grep -c '^SCAN SHIFT PASS' "$build/$mode.log")
  [ "$status" -eq 0 ] && [ "$chains" -gt 0 ] && [ "$passed" -eq "$chains" ] && exit 0
  fail "clean netlist, exit status $status, see $build/$mode.log"
fi

if [ "$status" -ne 0 ] && grep -q '^SCAN SHIFT FAIL chain 1:' "$build/$mode.log" \
  && grep -q '^SCAN SHIFT PASS chain 0 ' "$build/$mode.log"; then
  echo "netlist with chain 1 broken rejected, as expected"
  exit 0
fi
fail "netlist with chain 1 broken was not rejected, exit status $status, see $build/$mode.log"
