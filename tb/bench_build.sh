# build_bench DIR [SOURCE | -DNAME ...]: the top's bench into DIR/obj/bench
build_bench() {
  local dir=$1
  shift
  local root
  root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
  local extra=() defines=() word
  for word in "$@"; do
    case "$word" in
      -D*) defines+=("$word") ;;
      *) extra+=("$word") ;;
    esac
  done
  command -v verilator > /dev/null || { echo "verilator not found" > "$dir/build.log"; return 1; }
  mkdir -p "$dir"

  local sources
  mapfile -t sources < <(cd "$root" && python3 -c '
import json, sys
design = json.load(open("designs/pekan_sce.json"))
names = design["files"] + design["bench"]["files"]
names += [name for name in sys.argv[1:] if name not in names]
print("\n".join(names))
' "${extra[@]}")
  [ "${#sources[@]}" -gt 1 ] || { echo "no sources in designs/pekan_sce.json" > "$dir/build.log"; return 1; }

  # the kit's clock gate, modelled from its Liberty function
  cat > "$dir/icg.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

  rm -rf "$dir/obj"
  (cd "$root" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
    --x-initial unique --x-assign unique --top-module pekan_sce_tb --Mdir "$dir/obj" -o bench -j 4 \
    -Irtl -Itb "${sources[@]}" tb/models/*.sv "$dir/icg.sv") > "$dir/build.log" 2>&1
}
