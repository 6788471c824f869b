#!/usr/bin/env bash
# Revision-2 phase bench against broken copies of the sub-sweep's fade floor
# Usage from the repository root: tests/units/phase_floor_bad.sh REV2_SRC [WORK_DIR]
# REV2_SRC is revision 2's patched source tree (make rev2-sources).

set -euo pipefail

src=${1:?revision 2 source tree, as make rev2-sources writes it}
work=${2:-build/phase_floor_bad}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in rtl/phase_unit.sv tests/units/phase_tb.sv tests/models/sg13g2_slgcp_1.sv; do
  if [ ! -f "$src/$file" ]; then
    echo "PHASE FLOOR FAIL: $src/$file is missing"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work/good"
cp -r "$src/rtl" "$work/good/"

# Bench build and run
# Prints the bench's own lines and returns its exit status.
run_bench() {
  local name=$1
  local source=$work/$name
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      --timescale 1ns/1ps --top-module phase_tb -Mdir "$source/obj" -o phase_tb \
      "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$src/tests/models/sg13g2_slgcp_1.sv" \
      "$source"/rtl/{clock_gate,cordic,cordic_stage,phase_unit,sram_1p_512x64}.sv \
      "$src/tests/units/phase_tb.sv" >"$work/$name.build.log" 2>&1
  "$source/obj/phase_tb" >"$work/$name.log" 2>&1
}

if ! run_bench good || ! grep -q '^phase_tb: .*floor changes at a bin-0 edge.*PASS$' "$work/good.log"; then
  cat "$work/good.log"
  echo "PHASE FLOOR FAIL: the bench does not pass on the revision-2 RTL"
  exit 1
fi
echo "good: $(grep '^phase_tb: .*PASS$' "$work/good.log")"

# Broken copies
# The copy loads on every result, on bin 1's edge, or one edge after bin 0's;
# the compare reads the register file's floor instead of the copy; or the
# copy loses bit 13, which only the floors from 8192 up carry.
variants=(
  "load_every_result|assign floor_load = last_valid \&\& last_index == 8'd0;|assign floor_load = last_valid;"
  "load_bin1|assign floor_load = last_valid \&\& last_index == 8'd0;|assign floor_load = last_valid \&\& last_index == 8'd1;"
  "load_one_edge_late|assign floor_load = last_valid \&\& last_index == 8'd0;|assign floor_load = result_valid \&\& result_index == 8'd0;"
  "compare_live_floor|result_magnitude < subsweep_floor;|result_magnitude < fade_floor;"
  "copy_bit13_low|subsweep_floor <= fade_floor;|subsweep_floor <= fade_floor \& 16'hdfff;"
)

status=0
for variant in "${variants[@]}"; do
  IFS='|' read -r name pattern replacement <<<"$variant"
  mkdir -p "$work/$name"
  cp -r "$work/good/rtl" "$work/$name/"
  sed -i "s/$pattern/$replacement/" "$work/$name/rtl/phase_unit.sv"
  if cmp -s "$work/good/rtl/phase_unit.sv" "$work/$name/rtl/phase_unit.sv"; then
    echo "$name: the floor edit did not apply"
    status=1
    continue
  fi
  if run_bench "$name" || ! grep -q '^phase_tb: FAIL' "$work/$name.log"; then
    echo "$name: the bench did not report FAIL"
    status=1
  else
    echo "$name: $(grep '^phase_tb: FAIL' "$work/$name.log")"
    grep -m 1 -v '^phase_tb\|^- ' "$work/$name.log" | sed 's/^/  first: /'
  fi
done

if [ "$status" -ne 0 ]; then
  echo "PHASE FLOOR FAIL"
  exit 1
fi
echo "PHASE FLOOR PASS: the bench failed on every broken floor copy"
