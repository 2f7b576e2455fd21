#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
usage="usage: $0 [--level sce_partition|pekan_sce] [--stage final|placed] [--from DIR] [--bad]"

level=sce_partition
stage=final
from=$root/build
mode=clean
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=${2:-}; shift 2 || break ;;
    --stage) stage=${2:-}; shift 2 || break ;;
    --from) from=$([ $# -ge 2 ] && cd "$2" 2> /dev/null && pwd) || { echo "$usage" >&2; exit 2; }; shift 2 ;;
    --bad) mode=bad; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
case "$level" in sce_partition|pekan_sce) ;; *) echo "$usage" >&2; exit 2 ;; esac
case "$stage" in final|placed) ;; *) echo "$usage" >&2; exit 2 ;; esac

build=$root/build/scan/$level/$mode
verdict="$level, $stage netlist, $mode"

fail() {
  echo "SCAN SHIFT FAIL: $verdict: $1"
  exit 1
}

# tools and kit
for tool in iverilog vvp python3; do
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

netlist sce_partition
blocks=()
if [ "$level" = pekan_sce ]; then
  netlist pekan_sce
  blocks=(--block "$build/sce_partition.v")
fi

# chains as stitched, through the partitions at the top
python3 "$root/tests/scan/scan_chains.py" "$build/$level.v" "${blocks[@]}" > "$build/chains.txt" 2> "$build/chains.log" \
  || { cat "$build/chains.log"; fail "the chain trace failed"; }
chains=$(wc -l < "$build/chains.txt")
bench_chains=$([ "$level" = pekan_sce ] && echo 12 || echo 2)
[ "$chains" -eq "$bench_chains" ] || fail "$chains chains in the netlist, the bench shifts $bench_chains"
plusargs=()
while read -r line; do
  [[ $line =~ ^chain\ ([0-9]+)\ length\ ([0-9]+)\ latency\ ([0-9]+)\ polarity\ ([01])(\ through\ [^\ ]+)?$ ]] \
    && [ "${BASH_REMATCH[1]}" -eq $((${#plusargs[@]} / 2)) ] || fail "unparsed line in $build/chains.txt: $line"
  chain=${BASH_REMATCH[1]}
  echo "chain $chain: ${BASH_REMATCH[2]} flops, ${BASH_REMATCH[3]} cycles," \
    "output $([ "${BASH_REMATCH[4]}" = 1 ] && echo inverted || echo true)${BASH_REMATCH[5]}"
  plusargs+=("+latency$chain=${BASH_REMATCH[3]}" "+polarity$chain=${BASH_REMATCH[4]}")
done < "$build/chains.txt"

# the broken copy: chain 1 of the partition, and chain 9 of the top's own
partition=$build/sce_partition.v
top=$build/pekan_sce.v
expected=""
if [ "$mode" = bad ]; then
  python3 "$root/tests/scan/scan_chains.py" "$partition" --break-chain 1 --output "$build/sce_partition.bad.v" \
    > /dev/null 2>> "$build/chains.log" || fail "partition chain 1 cannot be broken"
  partition=$build/sce_partition.bad.v
  if [ "$level" = pekan_sce ]; then
    python3 "$root/tests/scan/scan_chains.py" "$top" "${blocks[@]}" --break-chain 9 --output "$build/pekan_sce.bad.v" \
      > /dev/null 2>> "$build/chains.log" || fail "top chain 9 cannot be broken"
    top=$build/pekan_sce.bad.v
    expected=$(awk '$2 == 9 || / through .*\/1(,|$)/ {print $2}' "$build/chains.txt" | sort -n | xargs)
  else
    expected=1
  fi
  echo "broken chains: $expected"
fi

# the low and super-low Vt cells behave as the regular ones
sources=()
for file in "$partition" $([ "$level" = pekan_sce ] && echo "$top"); do
  mapped=$build/$(basename "$file" .v).sim.v
  sed -E \
    -e 's/^ SDFHx1_ASAP7_75t_[A-Z]+ / scan_flop /' \
    -e 's/^ SDFLx1_ASAP7_75t_[A-Z]+ / scan_flop_falling /' \
    -e 's/^ ([A-Za-z0-9]+)_ASAP7_75t_(L|SL) / \1_ASAP7_75t_R /' \
    "$file" > "$mapped"
  grep -qE '^ SDF' "$mapped" && fail "scan flops other than SDFHx1 and SDFLx1 have no wrapper"
  sources+=("$mapped")
done

# build and run
defines=()
[ "$level" = pekan_sce ] && defines=(-DTOP_LEVEL)
iverilog -g2012 "${defines[@]}" -o "$build/$mode.vvp" -s scan_tb \
  "$root/tb/sce_fault_pkg.sv" "${models[@]}" "$root/tests/scan/scan_flop.v" "${sources[@]}" "$root/tests/scan/scan_tb.sv" \
  > "$build/$mode.build.log" 2>&1 \
  || { grep -i error "$build/$mode.build.log" | head -20; fail "build failed, see $build/$mode.build.log"; }

timeout "${SCAN_TIMEOUT:-1200}" vvp -n "$build/$mode.vvp" "${plusargs[@]}" > "$build/$mode.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out, see $build/$mode.log"
grep '^SCAN SHIFT' "$build/$mode.log"

# verdict: every chain passes, or exactly the broken ones fail
passed=$(sed -n 's/^SCAN SHIFT PASS chain \([0-9]*\) .*/\1/p' "$build/$mode.log" | sort -n | xargs)
failed=$(sed -n 's/^SCAN SHIFT FAIL chain \([0-9]*\):.*/\1/p' "$build/$mode.log" | sort -n | xargs)
all=$(seq 0 $((chains - 1)) | xargs)
if [ "$mode" = clean ]; then
  [ "$status" -eq 0 ] && [ "$passed" = "$all" ] && [ -z "$failed" ] \
    && { echo "SCAN SHIFT PASS: $verdict: chains $all flushed"; exit 0; }
  fail "exit status $status, passed chains '$passed', see $build/$mode.log"
fi

intact=$(comm -23 <(tr ' ' '\n' <<< "$all" | sort) <(tr ' ' '\n' <<< "$expected" | sort) | sort -n | xargs)
if [ "$status" -ne 0 ] && [ "$failed" = "$expected" ] && [ "$passed" = "$intact" ]; then
  echo "SCAN SHIFT PASS: $verdict: broken chains $expected rejected as expected, the others flushed"
  exit 0
fi
fail "broken chains $expected, failed '$failed', passed '$passed', exit status $status, see $build/$mode.log"
