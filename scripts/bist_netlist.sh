#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
usage="usage: $0 [--stage final|placed] [--from DIR] [--bad]"

stage=final
from=$root/build
mode=clean
while [ $# -gt 0 ]; do
  case "$1" in
    --stage) stage=${2:-}; shift 2 || break ;;
    --from) from=$([ $# -ge 2 ] && cd "$2" 2> /dev/null && pwd) || { echo "$usage" >&2; exit 2; }; shift 2 ;;
    --bad) mode=bad; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
case "$stage" in final|placed) ;; *) echo "$usage" >&2; exit 2 ;; esac

build=$root/build/bist/$mode
verdict="pekan_sce with sce_partition, $stage netlists, $mode"

fail() {
  echo "BIST NETLIST FAIL: $verdict: $1"
  exit 1
}

# tools and kit
for tool in iverilog vvp; do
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
  "$root/tb/models/fakeram7_64x256.sv"
  "$root/tb/models/fakeram7_256x32.sv"
  "$root/tb/models/fakeram_256x128.sv"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

rm -rf "$build"
mkdir -p "$build"

# netlists: the final one as the flow wrote it, or the placed one written here
netlist() {
  local design=$1
  if [ "$stage" = final ]; then
    [ -f "$from/$design/final.v" ] || fail "$from/$design/final.v not found"
    cp "$from/$design/final.v" "$build/$design.v"
    return
  fi
  [ -f "$from/$design/7_detail_place.odb" ] || fail "$from/$design/7_detail_place.odb not found"
  command -v openroad > /dev/null || fail "openroad not found"
  DESIGN=$design BUILD_DIR=$from/$design FLOW_DIR=$root/flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    THREADS=${THREADS:-4} NETLIST=$build/$design.v \
    openroad -exit -no_init "$root/flow/write_netlist.tcl" > "$build/$design.write.log" 2>&1 \
    || fail "write_verilog of $design failed, see $build/$design.write.log"
}

# the low and super-low Vt cells behave as the regular ones
sources=()
for design in sce_partition pekan_sce; do
  netlist $design
  sed -E \
    -e 's/^ SDFHx1_ASAP7_75t_[A-Z]+ / scan_flop /' \
    -e 's/^ SDFLx1_ASAP7_75t_[A-Z]+ / scan_flop_falling /' \
    -e 's/^ ([A-Za-z0-9]+)_ASAP7_75t_(L|SL) / \1_ASAP7_75t_R /' \
    "$build/$design.v" > "$build/$design.sim.v"
  grep -qE '^ SDF' "$build/$design.sim.v" && fail "scan flops other than SDFHx1 and SDFLx1 have no wrapper"
  grep -qE '^ sce_partition ' "$build/$design.sim.v" || [ $design = sce_partition ] \
    || fail "the top netlist has no sce_partition instance"
  sources+=("$build/$design.sim.v")
done

# fault types: last digit of OP_FAULT's data, stuck high then low, and fail bits
types=(weight key feature)
declare -A fault_data=([weight]=13 [key]=57 [feature]=9b)
declare -A fault_bits=([weight]=ff00 [key]=000f [feature]=00f0)

# fail bits of each run in bist_fault, a group of four for each type
fault_reads="ff00 0000 0400 ff00 000f 0000 0002 000f 00f0 0000 0040 00f0"

# the bench's own cases; in the bad runs each type's fault is turned on in the
# clean case and left out of the fault case, so all must report the wrong status
cases=(bist bist_fault)
run_dir=$root
if [ "$mode" = bad ]; then
  cases=()
  run_dir=$build
  for type in "${types[@]}"; do
    with=bist_with_${type}_fault
    without=bist_fault_without_${type}_fault
    cases+=("$with" "$without")
    mkdir -p "$build/tests/cases/$with" "$build/tests/cases/$without"
    fault_on=$(printf '10%046x' "0x${fault_data[$type]:0:1}")
    pattern="^10[0-9a-f]{45}[${fault_data[$type]}]\$"
    sed "2a $fault_on" "$root/tests/cases/bist/stim.hex" > "$build/tests/cases/$with/stim.hex"
    cp "$root/tests/cases/bist/expect.hex" "$build/tests/cases/$with/"
    sed -E "/$pattern/d" "$root/tests/cases/bist_fault/stim.hex" > "$build/tests/cases/$without/stim.hex"
    cp "$root/tests/cases/bist_fault/expect.hex" "$build/tests/cases/$without/"
    [ "$(grep -c "^$fault_on\$" "$build/tests/cases/$with/stim.hex")" -eq 1 ] \
      && [ "$(grep -cE "$pattern" "$root/tests/cases/bist_fault/stim.hex")" -ge 1 ] \
      && ! grep -qE "$pattern" "$build/tests/cases/$without/stim.hex" \
      || fail "the bad cases of the $type fault cannot be derived from tests/cases/bist and bist_fault"
  done
fi

# build once, run the cases side by side, at most BIST_JOBS at a time
iverilog -g2012 -o "$build/bench.vvp" -s pekan_sce_tb \
  "$root/rtl/sce_pkg.sv" "$root/tb/sce_fault_pkg.sv" "${models[@]}" "$root/tests/scan/scan_flop.v" \
  "${sources[@]}" "$root/tb/pekan_sce_tb.sv" > "$build/bench.build.log" 2>&1 \
  || { grep -i error "$build/bench.build.log" | head -20; fail "build failed, see $build/bench.build.log"; }

for name in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "${BIST_JOBS:-${#cases[@]}}" ]; do
    wait -n
  done
  (cd "$run_dir" && timeout "${BIST_TIMEOUT:-1200}" vvp -n "$build/bench.vvp" +test=$name > "$build/$name.log" 2>&1
   echo $? > "$build/$name.status") &
done
wait

# the status register as read through the test port, then the verdict
for name in "${cases[@]}"; do
  status=$(cat "$build/$name.status")
  [ "$status" -eq 124 ] && fail "$name timed out, see $build/$name.log"
  [ "$status" -eq 0 ] || fail "$name: vvp exit status $status, see $build/$name.log"
  reads=$(sed -n 's/^BIST run done after .*, fail bits \([0-9a-fx]*\)$/\1/p' "$build/$name.log" | xargs)
  echo "$name: fail bits read: ${reads:-none}"
  grep '^BENCH FAIL' "$build/$name.log" | head -5
done

if [ "$mode" = clean ]; then
  for name in "${cases[@]}"; do
    grep -qx 'BENCH PASS' "$build/$name.log" && ! grep -q '^BENCH FAIL' "$build/$name.log" \
      || fail "$name did not pass, see $build/$name.log"
  done
  [ "$(sed -n 's/^BIST run done after .*, fail bits //p' "$build/bist.log" | sort -u | xargs)" = 0000 ] \
    || fail "bist read no clean status, see $build/bist.log"
  [ "$(sed -n 's/^BIST run done after .*, fail bits //p' "$build/bist_fault.log" | xargs)" = "$fault_reads" ] \
    || fail "bist_fault did not read the expected fail bits, see $build/bist_fault.log"
  echo "BIST NETLIST PASS: $verdict: clean SRAMs read as passing, the injected faults of all three types read as failing"
  exit 0
fi

for type in "${types[@]}"; do
  with=bist_with_${type}_fault
  without=bist_fault_without_${type}_fault
  grep -q "^BENCH FAIL BIST fail bits ${fault_bits[$type]}, expected 0000" "$build/$with.log" \
    && ! grep -qx 'BENCH PASS' "$build/$with.log" \
    || fail "the clean case with the $type fault turned on was not rejected, see $build/$with.log"
  grep -q "^BENCH FAIL BIST fail bits 0000, expected ${fault_bits[$type]}" "$build/$without.log" \
    && ! grep -qx 'BENCH PASS' "$build/$without.log" \
    || fail "the fault case without its $type fault was not rejected, see $build/$without.log"
done
echo "BIST NETLIST PASS: $verdict: all six wrong status reads rejected as expected"
