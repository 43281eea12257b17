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

# The stations' requests keep their value through both resets, so they start
# at each of their 32 combinations in turn. The run with them unknown is shown
# but not judged, because no reset can define a flop that every reset keeps.
vvp -n $out/xprop.vvp > $out/unknown_requests.log 2>&1 || true
echo "requests unknown (not judged): `grep -c 'XPROP FAIL' $out/unknown_requests.log` failure lines"

failed=0
for mask in `seq 0 31`; do
  log=$out/requests_$mask.log
  vvp -n $out/xprop.vvp +held_request=$mask > $log 2>&1 || true
  # the verdict is the bench's own last word, and nothing else passes
  if grep -q "^XPROP PASS$" $log && ! grep -q "XPROP FAIL" $log; then
    echo "requests $mask: XPROP PASS"
  else
    tail -12 $log
    echo "requests $mask: XPROP FAIL"
    failed=$((failed + 1))
  fi
done
echo "xprop: $failed of 32 request masks failed"
[ $failed -eq 0 ]
