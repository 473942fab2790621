#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ -z "${LAYOUT_RUN:-}" ]; then
  echo "run through make check_place_bad, which names the layout tool" >&2
  exit 2
fi
placed=${CHECK_PLACE_DB:-build/flow/results/3_3_place_gp.odb}
scratch=build/scratch/check_place_bad
rm -rf "$scratch"
mkdir -p "$scratch/constraints"

# BAD CONSTRAINTS
# The SDC files find each other by their own folder, so all of them are copied.
# A misspelt port is added, and irq and fault lose their only constraint.
cp constraints/*.sdc "$scratch/constraints/"
echo 'set_input_delay 2.0 -clock clk_spi [get_ports spi_clk]' >> "$scratch/constraints/interfaces.sdc"
sed -i '/-to \[get_ports {irq fault}\]/d' "$scratch/constraints/interfaces.sdc"

# BAD DATABASE
# One standard cell loses its power pin, one SRAM is turned to R180, and a loose VDD strap is
# drawn on Metal4 in the reserved square, which holds no other metal below TopMetal1.
cat > "$scratch/break.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isCore] && ![info exists cell]} {
    set cell \$inst
  }
  if {[[\$inst getMaster] isBlock] && ![info exists macro]} {
    set macro \$inst
  }
}
[\$cell findITerm VDD] disconnect
\$macro setPlacementStatus PLACED
\$macro setOrient R180
\$macro setPlacementStatus FIRM
set core [\$block getCoreArea]
set x [expr {[\$core xMax] - 100 * [\$block getDbUnitsPerMicron]}]
set y [expr {[\$core yMax] - 100 * [\$block getDbUnitsPerMicron]}]
set strap [lindex [[\$block findNet VDD] getSWires] 0]
odb::dbSBox_create \$strap [[[ord::get_db] getTech] findLayer Metal4] \$x \$y [expr {\$x + 2000}] [expr {\$y + 20000}] STRIPE
puts "broken: [\$cell getName]/VDD, [\$macro getName] R180, VDD strap at \$x \$y"
write_db $scratch/bad.odb
TCL
$LAYOUT_RUN "$scratch/break.tcl" > "$scratch/break.log" 2>&1 || { tail -20 "$scratch/break.log"; exit 1; }
grep broken: "$scratch/break.log"

# CHECK
status=0
${MAKE:-make} -s check_place CHECK_PLACE_DB="$scratch/bad.odb" \
  CHECK_PLACE_SDC="$scratch/constraints/flow.sdc" REPORTS="$scratch" > "$scratch/check.log" 2>&1 || status=$?
grep -E '^\S+ +(ok|FAIL) ' "$scratch/check.log"
missed=0
for name in unmatched_objects unconstrained macros supply_pins grid_VDD; do
  if ! grep -qE "^$name +FAIL" "$scratch/check.log"; then
    echo "check_place missed the fault for $name"
    missed=1
  fi
done
if [ $status = 0 ] || [ $missed = 1 ]; then
  echo "check_place_bad: the check passed a bad input (exit $status)"
  exit 1
fi
echo "check_place_bad: the check failed as it should (exit $status)"
