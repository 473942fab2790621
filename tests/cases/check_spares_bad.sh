#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ -z "${LAYOUT_RUN:-}" ]; then
  echo "run through make check_spares_bad, which names the layout tool" >&2
  exit 2
fi
good=${CHECK_SPARES_DB:-build/eco/results/6_1_fill.odb}
scratch=build/scratch/check_spares_bad
rm -rf "$scratch"
mkdir -p "$scratch"

# BAD DATABASE
# One spare inverter moves into the reserved square, one spare NAND loses an input tie, one spare
# buffer drives a tie net of its cluster, and one low revision tie is deleted. These cells are
# dont_touch, which the database enforces, so the marks are taken off first.
cat > "$scratch/break.tcl" <<TCL
read_db $good
set block [ord::get_db_block]
set core [\$block getCoreArea]
set dbu [\$block getDbUnitsPerMicron]
set inverter [\$block findInst spare_logic_0_inv_2_0]
\$inverter setLocation [expr {[\$core xMax] - 100 * \$dbu}] [expr {[\$core yMax] - 100 * \$dbu}]
set nand [\$block findInst spare_logic_1_nand2_1_0]
\$nand setDoNotTouch 0
[\$nand findITerm A] disconnect
set buffer [\$block findInst spare_logic_2_buf_2_0]
\$buffer setDoNotTouch 0
[\$buffer findITerm X] connect [[\$buffer findITerm A] getNet]
set removed ""
foreach inst [\$block getInsts] {
  if {\$removed eq "" && [string match {$ECO_REVISION_TIES} [\$inst getName]] && [[\$inst getMaster] getName] eq "sg13g2_tielo"} {
    set removed [\$inst getName]
    \$inst setDoNotTouch 0
    odb::dbInst_destroy \$inst
  }
}
puts "broken: [\$inverter getName] in the reserved square, [\$nand getName]/A, [\$buffer getName]/X, \$removed deleted"
write_db $scratch/bad.odb
TCL
$LAYOUT_RUN "$scratch/break.tcl" > "$scratch/break.log" 2>&1 || { tail -20 "$scratch/break.log"; exit 1; }
grep broken: "$scratch/break.log"

# CHECK
status=0
${MAKE:-make} -s check_spares CHECK_SPARES_DB="$scratch/bad.odb" > "$scratch/check.log" 2>&1 || status=$?
cat "$scratch/check.log"
missed=0
for name in spare_places spare_inputs spare_outputs revision_ties; do
  if ! grep -qE "^$name +FAIL" "$scratch/check.log"; then
    echo "check_spares missed the fault for $name"
    missed=1
  fi
done
if [ $status = 0 ] || [ $missed = 1 ]; then
  echo "check_spares_bad: the check passed a bad input (exit $status)"
  exit 1
fi
echo "check_spares_bad: the check failed as it should (exit $status)"
