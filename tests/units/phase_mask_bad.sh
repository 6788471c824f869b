#!/usr/bin/env bash
# Revision-1 phase bench against reference stores with a broken lane mask
# Usage from the repository root: tests/units/phase_mask_bad.sh [WORK_DIR]

set -euo pipefail

work=${1:-build/phase_mask_bad}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Revision-1 copy
rm -rf "$work"
mkdir -p "$work/good/tests"
cp -r rtl "$work/good/"
cp -r tests/units tests/models "$work/good/tests/"
patch -d "$work/good" -p1 --no-backup-if-mismatch --quiet <eco/rtl.patch
patch -d "$work/good" -p1 --no-backup-if-mismatch --quiet <eco/units.patch

# Bench build and run
# Prints the bench's own lines and returns its exit status.
run_bench() {
  local name=$1
  local source=$work/$name
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      --timescale 1ns/1ps --top-module phase_tb -Mdir "$source/obj" -o phase_tb \
      "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$work/good/tests/models/sg13g2_slgcp_1.sv" \
      "$source"/rtl/{clock_gate,cordic,cordic_stage,phase_unit,sram_1p_512x64}.sv \
      "$work/good/tests/units/phase_tb.sv" >"$work/$name.build.log" 2>&1
  "$source/obj/phase_tb" >"$work/$name.log" 2>&1
}

if ! run_bench good || ! grep -q '^phase_tb: .*PASS$' "$work/good.log"; then
  cat "$work/good.log"
  echo "PHASE MASK FAIL: the bench does not pass on the revision-1 RTL"
  exit 1
fi
echo "good: $(grep '^phase_tb: .*PASS$' "$work/good.log")"

# Broken copies
# Lane 2 is written even when its bin keeps its phase, and lane 0 takes the
# inverse of its bit. Lane 1 is left out of every write while the fade floor
# is 0, which only the bench's last sweep uses, so only the store comparison
# can see it.
variants=(
  "lane2_stuck|{16{store_lanes\[2\]}}|{16{1'b1}}"
  "lane0_inverted|{16{store_lanes\[0\]}}|{16{~store_lanes[0]}}"
  "lane1_last_sweep|{16{store_lanes\[1\]}}|{16{store_lanes[1] \&\& fade_floor != 16'd0}}"
)

status=0
for variant in "${variants[@]}"; do
  IFS='|' read -r name pattern replacement <<<"$variant"
  mkdir -p "$work/$name"
  cp -r "$work/good/rtl" "$work/$name/"
  sed -i "s/$pattern/$replacement/" "$work/$name/rtl/phase_unit.sv"
  if cmp -s "$work/good/rtl/phase_unit.sv" "$work/$name/rtl/phase_unit.sv"; then
    echo "$name: the mask edit did not apply"
    status=1
    continue
  fi
  if run_bench "$name" || ! grep -q '^phase_tb: FAIL' "$work/$name.log"; then
    echo "$name: the bench did not report FAIL"
    status=1
  else
    echo "$name:"
    grep -E '^(store|phase_tb: )' "$work/$name.log" | sed 's/^/  /'
  fi
done

if [ "$status" -ne 0 ]; then
  echo "PHASE MASK FAIL"
  exit 1
fi
echo "PHASE MASK PASS: the bench failed on every broken lane mask"
