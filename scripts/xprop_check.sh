#!/bin/sh
# Four-state reset check in Icarus: no control output is unknown after reset.
#   scripts/xprop_check.sh [RTL_DIR]     (default rtl)
set -eu
rtl=${1:-rtl}
out=build/xprop
mkdir -p $out

# The clock gate instantiates a kit cell, whose Verilog model comes from the platform.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "XPROP FAIL: $tool not found"; exit 1; }
done
[ -f "$cells" ] || { echo "XPROP FAIL: no cell models at $cells"; exit 1; }

sources="$rtl/gimli_pkg.sv $(ls $rtl/*.sv | grep -v gimli_pkg.sv)"
iverilog -g2012 -o $out/xprop.vvp -s gimli_lpm_xprop_tb $sources tb/models/*.v "$cells" tb/gimli_lpm_xprop_tb.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; echo "XPROP FAIL: the simulation does not build"; exit 1; }
vvp -n $out/xprop.vvp > $out/run.log 2>&1 || true
tail -12 $out/run.log

# the verdict is the bench's own last word, and nothing else passes
grep -q "^XPROP PASS$" $out/run.log && ! grep -q "XPROP FAIL" $out/run.log
