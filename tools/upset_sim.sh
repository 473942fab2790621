#!/usr/bin/env bash
set -uo pipefail

usage="usage: upset_sim.sh LOG CACHE RTL_DIR [PLUSARG...]"
log=${1:-}
cache=${2:-}
rtl_dir=${3:-}
if [ -z "$log" ] || [ -z "$cache" ] || [ -z "$rtl_dir" ]; then
  echo "$usage"
  exit 2
fi
shift 3
repo=$(cd "$(dirname "$0")/.." && pwd)

# The injector names the top, by default the one of the memory command path. An empty
# UPSET_INJECTOR runs the bench's own top.
injector=${UPSET_INJECTOR-tests/paprika_upset_tb.sv}
top=paprika_tb
[ -z "$injector" ] || top=$(basename "$injector" .sv)
mkdir -p "$(dirname "$log")" "$cache"

fail() {
  echo "$*" | tee "$log"
  echo "exit 1" >> "$log"
  exit 1
}

command -v poppy > /dev/null || fail "simulator poppy not found"
rtl_files=$(ls "$rtl_dir"/*.sv 2> /dev/null)
[ -n "$rtl_files" ] || fail "no RTL in $rtl_dir"

# KIT AND BENCH FILES
# The macros take the bench's own models around the kit's behavioral core, as in the sign-off's
# bench runs. The cell models keep their specify blocks.
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
files=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$repo/tb/paprika_sram_models.sv"
  "$repo/tb/paprika_sram_check.sv"
  $rtl_files
  "$repo/tb/paprika_tb_pkg.sv"
  "$repo/tb/paprika_spi_host.sv"
  "$repo/tb/paprika_sample_driver.sv"
  "$repo/tb/paprika_tb.sv"
  ${injector:+"$repo/$injector"}
)
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done

# One run. The exit status closes the log, so that a crash is told from a finished run.
poppy sim --timescale 1ns/1ps "${files[@]}" --top "$top" --seed 1 --threads 1 \
  --build-threads "${UPSET_THREADS:-3}" --cache "$cache" "$@" > "$log" 2>&1
status=$?
echo "exit $status" >> "$log"
exit $status
