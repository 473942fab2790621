#!/usr/bin/env bash
set -uo pipefail

usage="usage: activity.sh TEST NETLIST WORK"
test=${1:?$usage}
netlist=${2:?$usage}
work=${3:?$usage}
mkdir -p "$work"

fail() {
  echo "activity $test FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "simulator poppy not found"
[ -f "$netlist" ] || fail "no netlist $netlist"

# KIT MODELS
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=$work/models.f
{
  echo "+define+FUNCTIONAL"
  echo "-nospecify"
  echo "--timescale 1ns/1ps"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in ${SRAM_MACROS:?SRAM_MACROS is not set}; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
} > "$models"

bench="tb/paprika_tb_pkg.sv tb/paprika_spi_host.sv tb/paprika_sample_driver.sv tb/paprika_tb.sv tests/power_window.sv"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
simulate() {
  poppy sim -f "$models" --seed 1 --threads 1 "$netlist" $bench --top paprika_tb --top power_window \
    +test="$test" +period_ns="$period" "$@"
}

# WINDOWS
# A first run stops at the end of the last window. Each window then gets a run of its own, which
# counts from the window's start and ends at its end.
simulate +power_window_only > "$work/$test.window.log" 2>&1
windows=$(awk '/^POWER_WINDOW/ {print $2 ":" $3 ":" $4}' "$work/$test.window.log")
[ -n "$windows" ] || fail "no window in $work/$test.window.log"

# ACTIVITY
for window in $windows; do
  IFS=: read -r name from to <<< "$window"
  saif=$work/$name.saif
  rm -f "$saif"
  simulate --activity "$saif" --activity-scope paprika_tb.dut --activity-from "$from" -timeout "$to" \
    > "$work/$name.activity.log" 2>&1
  [ -s "$saif" ] || fail "no activity for $name, see $work/$name.activity.log"
  failures=$(grep -c "^BENCH FAIL" "$work/$name.activity.log")
  echo "activity $name: $(( (to - from) / 1000 )) ns from $from ps, $failures bench failures until then, $saif"
done
