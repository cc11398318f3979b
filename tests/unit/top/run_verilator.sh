#!/usr/bin/env bash
# ============================================================================
# run_verilator.sh - lint the top and run its unit test
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=build/top/verilator
mkdir -p "$out"

# Lint waivers for files that are not ours
cat > "$out/waivers.vlt" <<VLT
\`verilator_config
lint_off -file "$cells/*"
lint_off -file "*/triangulum_pkg.sv"
lint_off -file "*/core_stub.sv"
VLT

rtl=$(grep '^rtl/' tests/unit/top/files.f)

# Lint
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$out/waivers.vlt" \
  $rtl tests/unit/top/core_stub.sv "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  --top-module triangulum

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --timescale 1ns/1ps --Mdir "$out/obj" -o tb_top \
  -f tests/unit/top/files.f "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  --top-module tb_top > "$out/build.log"

# Run from a random start and from all zeros and all ones
for start in "2 +verilator+seed+1" "2 +verilator+seed+7" "0" "1"; do
  set -- $start
  "$out/obj/tb_top" +verilator+rand+reset+$1 ${2:-} | tee "$out/run_$1${2:+_${2##*+}}.log" | tail -12
done

# Crossing test: the same top with a delay on each wire of the ring response
python3 tests/unit/top/delayed_top.py rtl/triangulum.sv "$out/triangulum_delayed.sv"
sed -e "s#^rtl/triangulum.sv\$#$out/triangulum_delayed.sv#" -e "s#^tests/unit/top/tb_top.sv\$#tests/unit/top/response_wires.sv\ntests/unit/top/tb_crossing.sv#" \
  tests/unit/top/files.f > "$out/crossing.f"
grep -qx "$out/triangulum_delayed.sv" "$out/crossing.f"
grep -qx "tests/unit/top/tb_crossing.sv" "$out/crossing.f"
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --timescale 1ns/1ps --Mdir "$out/crossing_obj" -o tb_crossing \
  -f "$out/crossing.f" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  --top-module tb_crossing > "$out/crossing_build.log"
status=0
"$out/crossing_obj/tb_crossing" +verilator+rand+reset+2 +verilator+seed+3 > "$out/crossing.log" 2>&1 || status=$?
grep -E "^(FIGURE|FAIL|crossing: )" "$out/crossing.log" | head -60 || true
grep -q "^crossing: " "$out/crossing.log" || { echo "crossing: no result line, see $out/crossing.log"; exit 1; }
exit $status
