#!/bin/bash
# Scan shift simulation of every chain of a netlist or database (argument), in Icarus with the kit's cells
set -euo pipefail
cd "$(dirname "$0")/.."

input=${1:-}
build=build/scripts/shift_sim
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $build

fail() {
  echo "SHIFT SIM FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
[ -f "$input" ] || fail "no netlist or database '$input'"
label=$(basename "${input%.*}")

# netlist from a database
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$build/$label.v
  echo "write_verilog $netlist" > $build/write.tcl
  openroad -no_init -no_splash -db "$input" -exit $build/write.tcl > $build/$label.write.log 2>&1 \
    || fail "openroad could not write $netlist"
fi

python3 scripts/scan_chains.py "$netlist" $build/$label.chains $build/$label.flops || exit 1

# The kit's Verilog has RVT cells only, and LVT and SLVT cells have the same
# function. Flops go through the wrappers in delayed_flops.v, and taps,
# fillers and decaps, which have no model, are left out.
sed -E -e 's/\bSDFHx[1-4]_ASAP7_75t_(SL|L|R)\b/sdfh_delayed/' -e 's/\bDFFHQNx[1-3]_ASAP7_75t_(SL|L|R)\b/dffhqn_delayed/' \
  -e 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);/d' "$netlist" > $build/$label.rvt.v
sources=(scripts/shift_sim_tb.sv scripts/delayed_flops.v models/fakeram_256x64.v models/fakeram_256x128.v
         $build/$label.rvt.v $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

iverilog -g2012 -s shift_sim_tb -o $build/$label.vvp "${sources[@]}" > $build/$label.compile.log 2>&1 \
  || { tail -n 20 $build/$label.compile.log; fail "iverilog could not build the harness"; }
status=0
timeout ${SHIFT_SIM_SECONDS:-1800} vvp -n $build/$label.vvp +chains=$build/$label.chains +flops=$build/$label.flops > $build/$label.log 2>&1 || status=$?
[ $status -eq 124 ] && fail "time-out after ${SHIFT_SIM_SECONDS:-1800} s"
[ $status -eq 0 ] || { tail -n 20 $build/$label.log; fail "vvp exited with $status"; }

# An assertion message or any other line beside the verdict is a failure.
grep '^SHIFT SIM' $build/$label.log || fail "no verdict in $build/$label.log"
if grep -v -e '^SHIFT SIM' -e '\$finish called' $build/$label.log; then
  fail "unexpected lines in $build/$label.log"
fi
grep -q '^SHIFT SIM PASS' $build/$label.log || exit 1
