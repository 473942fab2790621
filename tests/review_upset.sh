#!/usr/bin/env bash
set -uo pipefail

upset=${1:?usage: review_upset.sh engine_enable|sequencer_step|update_channel|bist_enable|wrapper_address [WORK]}
repo=$(cd "$(dirname "$0")/.." && pwd)
work=${2:-$repo/build/review_upset}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

command -v verilator > /dev/null || { echo "REVIEW FAIL: verilator not found"; exit 1; }

# BUILD
# One binary serves every upset, and it is built again when a source is newer.
binary=$work/obj/review_upset_tb
sources=(
  "$repo"/tests/review_cells.sv
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$repo"/tb/paprika_sram_check.sv
  "$repo"/tb/paprika_sram_models.sv
  "$repo"/rtl/*.sv
  "$repo"/tb/paprika_tb_pkg.sv
  "$repo"/tb/paprika_spi_host.sv
  "$repo"/tb/paprika_sample_driver.sv
  "$repo"/tb/paprika_tb.sv
  "$repo"/tests/review_upset_tb.sv
)
stale=0
[ -x "$binary" ] || stale=1
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "REVIEW FAIL: no source $source"; exit 1; }
  [ "$source" -nt "$binary" ] && stale=1
done
if [ $stale -eq 1 ]; then
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DFUNCTIONAL --top-module review_upset_tb --Mdir "$work/obj" -o review_upset_tb \
    "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "REVIEW FAIL: build"; exit 1; }
fi

# RUN
# The track case gives a steady stream of updates for the upset to land in. The macro model's
# enable rule may fire after an upset, so its errors are printed and do not stop the run.
cd "$repo"
log=$work/$upset.log
timeout 600 "$binary" +test=track +upset="$upset" +verilator+error+limit+100 > "$log" 2>&1
status=$?
grep -E "^REVIEW|BENCH FAIL|A_BIST_EN|A_MEN" "$log" | head -20
grep -q "^REVIEW PASS" "$log" && [ $status -eq 0 ]
