#!/bin/sh
# Proves the lane equivalent to the lane of the RTL freeze, whose stage P
# registers were wider. Usage: lane_equiv.sh [LANE.sv]
# tests/cases/lane_frozen.sv is that lane as git show dfe6ac0:rtl/sce_lane.sv gives it.
set -e

frozen=tests/cases/lane_frozen.sv
lane=${1:-rtl/sce_lane.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

test -f "$frozen"
test -f "$lane"

# The kit's clock gate has no model that the SAT solver can read. Both
# lanes share it, so a plain AND with the enables stands in.
cat > "$work/gate.v" <<MODEL
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
MODEL

cat > "$work/equiv.ys" <<SCRIPT
read_verilog $work/gate.v
read_slang $frozen rtl/sce_clock_gate.sv --top sce_lane -D SYNTHESIS --ignore-assertions
hierarchy -top sce_lane
flatten
rename sce_lane gold
design -stash gold
read_verilog $work/gate.v
read_slang $lane rtl/sce_clock_gate.sv --top sce_lane -D SYNTHESIS --ignore-assertions
hierarchy -top sce_lane
flatten
rename sce_lane gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
memory -nomap
memory_map
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
SCRIPT

if yosys -q -s "$work/equiv.ys" > "$work/equiv.log" 2>&1; then
  echo "PASS lane_equiv: $lane is equivalent to the frozen lane"
else
  tail -n 5 "$work/equiv.log"
  echo "FAIL lane_equiv: $lane differs from the frozen lane, or the proof did not finish"
  exit 1
fi
