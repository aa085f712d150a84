#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/units_frontend
mkdir -p "$out"
cd "$root"

sed "s#^#$root/#" tests/units/frontend/files.f > "$out/files.f"
verilator --binary --timing -Wno-fatal -Wno-lint --top-module tb_frontend \
  -Mdir "$out/obj" -o tb_frontend -f "$out/files.f" -j 2 > "$out/build.log" 2>&1

# the simulator's command line comes from tools/ or from the caller
if [ -z "${SIM_RUN:-}" ]; then
  SIM_RUN=$(sed -n 's/^SIM_RUN *:*= *//p' tools/tools.mk 2>/dev/null || true)
fi

status=0

run_case() {
  kind=$1
  height=$2
  frames=$3
  stress=$4
  folder="$out/${kind}_${height}_${frames}"
  python3 tests/units/frontend/gen_vectors.py --kind "$kind" --height "$height" --frames "$frames" --out "$folder" > /dev/null
  arguments="+height=$height +frames=$frames +stress=$stress +seed=3"
  for simulator in verilator simulator; do
    log="$folder/$simulator.stress$stress.log"
    if [ "$simulator" = verilator ]; then
      (cd "$folder" && "$out/obj/tb_frontend" $arguments) > "$log" 2>&1 || true
    elif [ -n "$SIM_RUN" ]; then
      (cd "$folder" && $SIM_RUN -f "$out/files.f" --top tb_frontend --seed 3 $arguments) > "$log" 2>&1 || true
    else
      echo "no simulator command: set SIM_RUN" > "$log"
    fi
    if grep -q '^PASS' "$log" && ! grep -q 'ERROR' "$log"; then
      result=PASS
    else
      result=FAIL
      status=1
    fi
    printf '%-4s %-9s %-8s H=%-3s frames=%s stress=%s  %s\n' "$result" "$simulator" "$kind" "$height" "$frames" "$stress" \
      "$(grep 'cycles per pass' "$log" || echo 'no pass time')"
  done
}

run_case smooth 12 1 0
run_case smooth 12 1 1
run_case straddle 12 1 0
run_case changing 16 1 0
run_case extreme 8 1 0
run_case changing 10 2 1

exit $status
