#!/bin/bash
# Four-state reset simulation in Icarus, on the RTL or on a netlist or database given as the argument
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
build=build/scripts/reset_xsim
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $build

fail() {
  echo "RESET XSIM FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
sources=(scripts/reset_xsim_tb.sv models/fakeram_256x64.v models/fakeram_256x128.v)

if [ -z "$netlist" ]; then
  label=rtl
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
  sources+=($rtl $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v)
else
  # The kit's Verilog has RVT cells only, and LVT and SLVT cells have the
  # same function. Flops go through the wrappers in delayed_flops.v, and
  # taps, fillers and decaps, which have no model, are left out.
  label=$(basename "${netlist%.*}")
  [ -f "$netlist" ] || fail "no netlist or database $netlist"
  if [[ $netlist == *.odb ]]; then
    echo "write_verilog $build/$label.v" > $build/write.tcl
    openroad -no_init -no_splash -db "$netlist" -exit $build/write.tcl > $build/$label.write.log 2>&1 \
      || fail "openroad could not write a netlist of $netlist"
    netlist=$build/$label.v
  fi
  sed -E -e 's/\bSDFHx[1-4]_ASAP7_75t_(SL|L|R)\b/sdfh_delayed/' -e 's/\bDFFHQNx[1-3]_ASAP7_75t_(SL|L|R)\b/dffhqn_delayed/' \
    -e 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);/d' "$netlist" > $build/$label.rvt.v
  sources+=(scripts/delayed_flops.v $build/$label.rvt.v $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
            $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v)
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# compile and run
iverilog -g2012 -s reset_xsim_tb -o $build/$label.vvp "${sources[@]}" > $build/$label.compile.log 2>&1 \
  || { tail -n 20 $build/$label.compile.log; fail "iverilog could not build the $label harness"; }
status=0
timeout ${RESET_XSIM_SECONDS:-1800} vvp -n $build/$label.vvp > $build/$label.log 2>&1 || status=$?
[ $status -eq 124 ] && fail "time-out after ${RESET_XSIM_SECONDS:-1800} s"
[ $status -eq 0 ] || { tail -n 20 $build/$label.log; fail "vvp exited with $status"; }

# An assertion message or any other line beside the verdict is a failure.
grep '^RESET XSIM' $build/$label.log || fail "no verdict in $build/$label.log"
if grep -v -e '^RESET XSIM' -e '\$finish called' $build/$label.log; then
  fail "unexpected lines in $build/$label.log"
fi
grep -q '^RESET XSIM PASS' $build/$label.log || exit 1
