#!/usr/bin/env bash
set -uo pipefail

usage="usage: sim_checks.sh reset_x WORK RTL_DIR SYNTH_NETLIST PLACED_ODB
       sim_checks.sh scan_shift WORK PLACED_ODB [NETLIST]"
check=${1:-}
work=${2:-}
if [ -z "$check" ] || [ -z "$work" ] || [ $# -lt 3 ]; then
  echo "$usage"
  exit 2
fi
shift 2
repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

fail() {
  echo "$check FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "simulator poppy not found"
[ -n "${SRAM_MACROS:-}" ] || fail "SRAM_MACROS is not set"

# KIT MODELS
# The SRAM models are zero-delay only with FUNCTIONAL. The cells run without their specify
# blocks, so that every register starts unknown and nothing is timed.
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
  for macro in $SRAM_MACROS; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
} > "$models"
for model in $(grep -v '^[-+]' "$models"); do
  [ -f "$model" ] || fail "no model $model"
done

# PLACED NETLIST
# The stitched netlist and the chain lengths are written again whenever the database is newer.
# The netlist is written before the chains are walked, so it is there even when the walk stops.
write_placed_netlist() {
  local odb=$1
  placed_netlist=$work/$(basename "$odb" .odb).v
  chain_lengths=$work/$(basename "$odb" .odb)_chains.f
  if [ "$placed_netlist" -nt "$odb" ] && [ "$placed_netlist" -nt "$repo/tools/scan_netlist.tcl" ] \
     && [ -f "$chain_lengths" ]; then
    return 0
  fi
  rm -f "$placed_netlist" "$chain_lengths"
  PLACED_ODB=$odb PLACED_NETLIST=$placed_netlist CHAIN_LENGTHS=$chain_lengths \
    ${LAYOUT_RUN:-laypnr -exit -no_splash} "$repo/tools/scan_netlist.tcl" > "$work/scan_netlist.log" 2>&1
  grep -E "^scan chain|ERROR" "$work/scan_netlist.log" | sed 's/^/    /'
  [ -f "$chain_lengths" ]
}

# One simulation. It passes on exit 0 with the testbench's own PASS line in its log.
simulate() {
  local log=$1
  local tag=$2
  shift 2
  poppy sim -f "$models" --seed 1 --threads 1 --build-threads 2 "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^$tag PASS" "$log"; then
    return 0
  fi
  grep -m 20 -E "^$tag |rror" "$log" | sed 's/^/    /'
  echo "    exit $status, log $log"
  return 1
}

case $check in

  # FOUR-STATE RESET
  reset_x)
    [ $# -eq 3 ] || { echo "$usage"; exit 2; }
    rtl_dir=$1
    synth_netlist=$2
    placed_odb=$3
    rtl_files=$(ls "$rtl_dir"/*.sv 2> /dev/null)
    [ -n "$rtl_files" ] || fail "no RTL in $rtl_dir"

    designs=(rtl)
    if [ -f "$synth_netlist" ]; then
      designs+=("$synth_netlist")
    else
      echo "reset_x: no synthesized netlist $synth_netlist, skipped"
    fi
    if [ -f "$placed_odb" ]; then
      write_placed_netlist "$placed_odb"
      [ -f "$placed_netlist" ] || fail "no netlist written from $placed_odb, see $work/scan_netlist.log"
      designs+=("$placed_netlist")
    else
      echo "reset_x: no placed database $placed_odb, skipped"
    fi

    runs=0
    failed=0
    for design in "${designs[@]}"; do
      if [ "$design" = rtl ]; then
        name=rtl
        files=$rtl_files
      else
        name=$(basename "$design" .v)
        files=$design
      fi
      for mode in 0 1; do
        runs=$((runs + 1))
        started=$SECONDS
        if simulate "$work/reset_x_${name}_test_mode$mode.log" RESET_X \
             $files "$repo/tests/reset_x_tb.sv" --top reset_x_tb +test_mode=$mode; then
          echo "reset_x $name test_mode=$mode: pass ($((SECONDS - started)) s)"
        else
          echo "reset_x $name test_mode=$mode: FAIL"
          failed=$((failed + 1))
        fi
      done
    done
    [ $failed -eq 0 ] || fail "$failed of $runs runs"
    echo "reset_x PASS: $runs runs"
    ;;

  # SCAN SHIFT
  scan_shift)
    placed_odb=$1
    [ -f "$placed_odb" ] || fail "no placed database $placed_odb (make place)"
    write_placed_netlist "$placed_odb" || fail "no chain lengths from $placed_odb, see $work/scan_netlist.log"
    netlist=${2:-$placed_netlist}
    [ -f "$netlist" ] || fail "no netlist $netlist"

    started=$SECONDS
    log=$work/scan_shift_$(basename "$netlist" .v).log
    simulate "$log" SCAN_SHIFT "$netlist" "$repo/tests/scan_shift_tb.sv" --top scan_shift_tb \
      -f "$chain_lengths" || fail "$netlist"
    grep "^SCAN_SHIFT chain" "$log"
    echo "scan_shift PASS: $(grep -c '^+chain_length' "$chain_lengths") chains in $((SECONDS - started)) s"
    ;;

  *)
    echo "$usage"
    exit 2
    ;;
esac
