#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/mapgen_unit}
cases=$root/tests/cases/mapgen

fail() {
  echo "MAPGEN UNIT FAIL: $1" >&2
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
rm -rf "$build"
mkdir -p "$build/fresh" "$build/bad" "$build/logs"

# committed cases equal a fresh generation
(cd "$root" && python3 tests/unit/sce_mapgen_cases.py --out "$build/fresh") > "$build/generate.log" 2>&1 \
  || fail "case generation, see $build/generate.log"
diff -r "$build/fresh" "$cases" > "$build/generate.diff" 2>&1 \
  || fail "the committed cases differ from a fresh generation, see $build/generate.diff"

cat > "$build/icg.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL
(cd "$root" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module sce_mapgen_tb --Mdir "$build/obj" -o unit -j 4 \
  -Irtl rtl/sce_pkg.sv rtl/sce_clock_gate.sv rtl/sce_mapgen_row.sv rtl/sce_mapgen_planes.sv \
  rtl/sce_mapgen.sv tests/unit/sce_mapgen_tb.sv "$build/icg.sv") > "$build/build.log" 2>&1 \
  || fail "build of the unit bench, see $build/build.log"

# every case passes on the cycle model's cycles
mapfile -t names < <(cd "$cases" && ls -- *_setup.hex | sed 's/_setup\.hex$//')
[ "${#names[@]}" -gt 0 ] || fail "no cases in $cases"
printf '%s\n' "${names[@]}" | (cd "$root" && xargs -P 4 -I{} sh -c \
  "timeout 900 '$build/obj/unit' +case={} +dir='$cases' > '$build/logs/{}.log' 2>&1")

missed=0
for name in "${names[@]}"; do
  log=$build/logs/$name.log
  if grep -qx 'PASS' "$log" && grep -q '^MODEL .*: *same cycles$' "$log"; then
    echo "$name: $(grep -m1 '^RESULT' "$log" | sed 's/^RESULT case [^:]*: //')"
  else
    echo "$name: does not pass, see $log"
    missed=$((missed + 1))
  fi
done
[ "$missed" -eq 0 ] || fail "$missed of ${#names[@]} cases"

# bad case: the dense case with the model's cycle count one higher
for part in .hex _expect.hex _setup.hex; do
  cp "$cases/dense$part" "$build/bad/dense$part"
done
python3 - "$build/bad/dense_setup.hex" <<'EDIT' || fail "bad case not written"
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
body = [i for i, line in enumerate(lines) if not line.startswith("//")]
lines[body[2]] = f"{int(lines[body[2]], 16) + 1:08x}"
open(path, "w").write("\n".join(lines) + "\n")
EDIT
(cd "$root" && timeout 900 "$build/obj/unit" +case=dense +dir="$build/bad") > "$build/bad/run.log" 2>&1
if grep -qx 'FAIL' "$build/bad/run.log" && grep -q 'cycles differ' "$build/bad/run.log"; then
  echo "bad case (dense, the model's cycles + 1): fails as expected"
else
  fail "the bad case was not rejected, see $build/bad/run.log"
fi
echo "MAPGEN UNIT PASS: ${#names[@]} cases"
