#!/bin/bash
# Short runs of the RTL and the top-level bench at 4, 6 and 8 groups: the
# reference model's directed cases of that group count (CASES names another
# folder of cases), and the runs whose checks depend on the group count.
set -euo pipefail
work=${1:-build/groups}
mkdir -p "$work"

files=$(python3 -c "
import json
design = json.load(open('designs/rbf_tx.json'))
print(' '.join(design['files'] + design['bench']['files']))")

status=0
for groups in ${GROUP_COUNTS:-4 6 8}; do
  objects="$work/g$groups"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -DRBF_GROUPS=$groups --Mdir "$objects" --cc --main --exe --prefix Vbench --top-module rbf_tx_tb -o bench \
    --x-initial unique --x-assign unique -Irtl/common -Itb tb/models/*.sv $files > "$objects.build.log" 2>&1 \
    || { echo "groups $groups: the bench does not build, see $objects.build.log"; status=1; continue; }
  make -s -C "$objects" -f Vbench.mk -j4 >> "$objects.build.log" 2>&1 \
    || { echo "groups $groups: the bench does not compile, see $objects.build.log"; status=1; continue; }

  for run in "+test=vectors" "+test=workload" "+test=traffic +seed=1" "+test=full_scale" "+test=disable_load"; do
    log="$objects/$(echo "$run" | tr -d '+ =').log"
    "$objects/bench" +verilator+seed+1 $run ${CASES:+"+cases=$CASES"} +period_ns=0.90422 > "$log" 2>&1 || true
    if [ "$(grep -c 'BENCH FAIL' "$log")" -eq 0 ] && [ "$(grep 'BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "groups $groups $run: pass"
    else
      echo "groups $groups $run: FAIL, see $log"
      status=1
    fi
  done
done
exit $status
