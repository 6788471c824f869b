#!/usr/bin/env bash
# Revision-2 phase bench against broken copies of the sub-sweep's fade floor
# Usage from the repository root, as make rev2-units-bad runs it:
#   tests/units/phase_floor_bad.sh prepare REV2_SRC WORK_DIR
#   (the simulator runs WORK_DIR/NAME/files.f for each NAME in WORK_DIR/variants,
#    writing WORK_DIR/NAME.log)
#   tests/units/phase_floor_bad.sh judge WORK_DIR

set -euo pipefail

mode=${1:?prepare or judge}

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

prepare() {
  local src=$1
  local work=$2
  local sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  local file

  for file in rtl/phase_unit.sv tests/units/phase_tb.sv tests/models/sg13g2_slgcp_1.sv; do
    if [ ! -f "$src/$file" ]; then
      echo "PHASE FLOOR FAIL: $src/$file is missing"
      exit 1
    fi
  done
  src=$(realpath "$src")

  rm -rf "$work"
  mkdir -p "$work"
  work=$(realpath "$work")
  echo good >"$work/variants"

  local name pattern replacement variant
  for variant in good "${variants[@]}"; do
    IFS='|' read -r name pattern replacement <<<"$variant"
    mkdir -p "$work/$name/rtl"
    cp "$src"/rtl/{clock_gate,cordic,cordic_stage,phase_unit,sram_1p_512x64}.sv "$work/$name/rtl/"
    if [ "$name" != good ]; then
      sed -i "s/$pattern/$replacement/" "$work/$name/rtl/phase_unit.sv"
      if cmp -s "$src/rtl/phase_unit.sv" "$work/$name/rtl/phase_unit.sv"; then
        echo "PHASE FLOOR FAIL: the edit of $name did not apply"
        exit 1
      fi
      echo "$name" >>"$work/variants"
    fi
    printf '%s\n' +define+FUNCTIONAL \
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$src/tests/models/sg13g2_slgcp_1.sv" \
        "$work/$name"/rtl/{clock_gate,cordic,cordic_stage,phase_unit,sram_1p_512x64}.sv \
        "$src/tests/units/phase_tb.sv" >"$work/$name/files.f"
  done
}

judge() {
  local work=$1
  local name status=0

  if [ ! -f "$work/variants" ]; then
    echo "PHASE FLOOR FAIL: $work/variants is missing"
    exit 1
  fi
  while read -r name; do
    if [ ! -f "$work/$name.log" ]; then
      echo "$name: no bench log"
      status=1
    elif [ "$name" = good ]; then
      if ! grep -q '^phase_tb: .*floor changes at a bin-0 edge.*PASS$' "$work/good.log" || \
         grep -q 'FAIL\|simulator exit status' "$work/good.log"; then
        echo "good: the bench does not pass on the revision-2 RTL"
        status=1
      else
        echo "good: $(grep '^phase_tb: .*PASS$' "$work/good.log")"
      fi
    elif ! grep -q '^phase_tb: FAIL' "$work/$name.log"; then
      echo "$name: the bench did not report FAIL"
      status=1
    else
      echo "$name: $(grep -m 1 '^phase_tb: FAIL' "$work/$name.log")"
    fi
  done <"$work/variants"

  if [ "$(wc -l <"$work/variants")" -ne $(( ${#variants[@]} + 1 )) ]; then
    echo "the variant list does not hold the good copy and ${#variants[@]} broken ones"
    status=1
  fi
  if [ "$status" -ne 0 ]; then
    echo "PHASE FLOOR FAIL"
    exit 1
  fi
  echo "PHASE FLOOR PASS: the bench failed on every broken floor copy"
}

case "$mode" in
  prepare) prepare "${2:?revision 2 source tree}" "${3:?work folder}" ;;
  judge) judge "${2:?work folder}" ;;
  *) echo "unknown mode $mode" >&2; exit 2 ;;
esac
