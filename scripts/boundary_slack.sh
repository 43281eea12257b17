#!/bin/bash
# Worst flat setup (SS) and hold (FF) paths across partition pins, each
# beside the top's slack on the same path through the partitions' views
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BOUNDARY_DIR:-$root/build/boundary}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

# flat sessions, side by side
for side in setup hold; do
  corner=$([ $side = setup ] && echo slow || echo fast)
  FLAT_MODE=func FLAT_CORNER=$corner FLAT_OUT=$out/flat BOUNDARY_SIDE=$side \
    BOUNDARY_OUT=$out/${side}_flat.txt \
    sta -threads 4 -no_init -no_splash -exit scripts/boundary_slack.tcl > "$out/${side}_flat.log" 2>&1 &
done
wait
for side in setup hold; do
  if ! grep -q "^boundary: [1-9]" "$out/${side}_flat.log"; then
    echo "boundary: FAIL, the flat $side session listed no path (see $out/${side}_flat.log)"
    exit 1
  fi
done

# the same paths through the views
for side in setup hold; do
  NUM_CORES=4 LEVEL=gimli_lpm FLOW_DIR=$root/flow BUILD_DIR=$root/build/gimli_lpm BOUNDARY_SIDE=$side \
    BOUNDARY_FLAT=$out/${side}_flat.txt BOUNDARY_OUT=$out/${side}_views.txt \
    openroad -exit -no_init -no_splash -threads 4 scripts/boundary_views.tcl > "$out/${side}_views.log" 2>&1 &
done
wait
for side in setup hold; do
  if ! grep -q "^boundary: [1-9]" "$out/${side}_views.log"; then
    echo "boundary: FAIL, the $side session through the views did not finish (see $out/${side}_views.log)"
    exit 1
  fi
done

python3 - "$out" <<'PYTHON'
import sys
import tkinter
out = sys.argv[1]
tcl = tkinter.Tcl()
lines = []
for side in ("setup", "hold"):
    lines.append(f"{side}: flat ps, views ps, views less flat, start, end, partition pins")
    for row in open(f"{out}/{side}_views.txt"):
        if row.startswith("#") or not row.strip():
            continue
        flat, views, start, end, crossings = tcl.call("lindex", row.strip(), 0), *[
            tcl.call("lindex", row.strip(), index) for index in range(1, 5)]
        difference = "" if views == "none" else f"{float(views) - float(flat):+.1f}"
        pins = " ".join(tcl.splitlist(crossings))
        lines.append(f"  {flat:>7} {views:>7} {difference:>7}  {start} -> {end}  [{pins}]")
open(f"{out}/boundary.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
PYTHON
