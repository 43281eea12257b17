#!/bin/bash
# Flat timing of gimli_lpm in every mode and corner, one sta session each
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FLAT_OUT:-$root/build/flat}
corners=${FLAT_CORNERS:-slow fast}
modes=${FLAT_MODES:-func shift}
jobs=${FLAT_JOBS:-1}
if [ "$jobs" != 1 ] && [ "$jobs" != 2 ]; then
  echo "flat timing: FAIL (FLAT_JOBS is $jobs, not 1 or 2)"
  exit 1
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
export FLAT_OUT=$out

# each session in the background, at most $jobs at once
run_session() {
  local mode=$1 corner=$2
  local log=$out/${mode}_$corner.log
  local begin=$SECONDS
  rm -f "$out/${mode}_$corner/summary.txt"
  FLAT_MODE=$mode FLAT_CORNER=$corner \
    sta -threads 4 -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1
  echo "$? $((SECONDS - begin))" > "$out/${mode}_$corner.status"
}

sessions=()
for corner in $corners; do
  for mode in $modes; do
    sessions+=("$mode $corner")
  done
done
if [ ${#sessions[@]} -eq 0 ]; then
  echo "flat timing: FAIL (no mode or corner to run)"
  exit 1
fi
running=0
for session in "${sessions[@]}"; do
  rm -f "$out/${session/ /_}.status"
  run_session $session &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# verdict
verdict=PASS
figures=()
: > "$out/summary.txt"
for session in "${sessions[@]}"; do
  name=${session/ /_}
  summary=$out/$name/summary.txt
  status=$(cat "$out/$name.status" 2>/dev/null)
  code=${status%% *}
  seconds=${status##* }
  if [ -z "$status" ] || [ ! -s "$summary" ]; then
    verdict=FAIL
    figures+=("${session/ //} did not finish (see $name.log)")
    echo "flat $session: FAIL, no summary (exit ${code:-none}, see $name.log)" >> "$out/summary.txt"
    continue
  fi
  cat "$summary" >> "$out/summary.txt"
  echo >> "$out/summary.txt"
  if [ "$code" != 0 ] || ! head -1 "$summary" | grep -q ': PASS$'; then
    verdict=FAIL
  fi
  setup=$(sed -n 's/^setup WNS \(\S*\) ps, TNS \(\S*\) ps$/setup \1 (TNS \2)/p' "$summary")
  hold=$(sed -n 's/^hold WNS \(\S*\) ps.*/hold \1/p' "$summary")
  result=$(head -1 "$summary" | sed 's/.*: //')
  if [ -n "$setup" ]; then
    figures+=("${session/ //} $result $setup $hold ps, ${seconds} s")
  else
    figures+=("${session/ //} $result, $(sed -n 's/^failure: //p' "$summary" | head -1)")
  fi
done

note=""
if [ -n "${FLAT_DEVELOPMENT:-}" ]; then
  note=" [development run without SPEF for $FLAT_DEVELOPMENT, not a flat sign-off]"
fi
joined=$(printf '%s; ' "${figures[@]}")
line="flat timing: $verdict$note ${joined%; }"
echo "$line" >> "$out/summary.txt"
echo "$line"
[ "$verdict" = PASS ]
