#!/bin/sh
# ============================================================================
# run.sh - lint and unit test of the MAC pass
# ============================================================================
set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/mac_pass/sim}
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PASSES=${PASSES:-12}
SEED=${SEED:-1}

RTL="$ROOT/rtl/triangulum_pkg.sv
     $ROOT/rtl/mac_booth_multiplier.sv
     $ROOT/rtl/mac_complex_multiplier.sv
     $ROOT/rtl/mac_lane.sv
     $ROOT/rtl/step_normalizer.sv
     $ROOT/rtl/stability_monitor.sv
     $ROOT/rtl/history_banks.sv
     $ROOT/rtl/coef_banks.sv
     $ROOT/rtl/sram_2p_256x32.sv
     $ROOT/rtl/sram_1p_64x64.sv
     $ROOT/rtl/mac_pass.sv"
MACROS="$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Lint
for LANES in 2 1 3; do
  verilator --lint-only -Wall -DFUNCTIONAL -GLANES=$LANES --top-module mac_pass \
    "$HERE/lint.vlt" $RTL $MACROS
done
echo "lint: LANES 1, 2 and 3 clean"

# Simulation
# The simulation is not piped through tee, because sh has no pipefail and
# the pipe would return the status of tee.
FAILED=""
for LANES in 2 1 3; do
  RUN=$OUT/lanes$LANES
  mkdir -p "$RUN"
  python3 "$HERE/gen_vectors.py" --lanes $LANES --passes $PASSES --seed $((SEED + LANES)) --out "$RUN/vectors"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -GLANES=$LANES -GPASSES=$PASSES --top-module tb_mac_pass -Mdir "$RUN/obj" \
    $RTL $MACROS "$HERE/tb_mac_pass.sv" > "$RUN/build.log" 2>&1 || { tail -20 "$RUN/build.log"; exit 1; }
  STATUS=0
  "$RUN/obj/Vtb_mac_pass" +vectors="$RUN/vectors" > "$RUN/sim.log" 2>&1 || STATUS=$?
  cat "$RUN/sim.log"
  if [ $STATUS -ne 0 ]; then
    echo "mac_pass: LANES $LANES failed with status $STATUS"
    FAILED="$FAILED $LANES"
  fi
done

if [ -n "$FAILED" ]; then
  echo "mac_pass: simulation failed for LANES$FAILED"
  exit 1
fi
