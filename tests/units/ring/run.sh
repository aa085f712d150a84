#!/bin/sh
# Ring unit tests: four copies of the prediction side joined by relays,
# compared word by word with the reference model's prediction field.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/units_ring}
seed=${SEED:-1}
mkdir -p "$out"

python3 "$root/tests/units/ring/gen_vectors.py" --out "$out" --seed "$seed"

rtl=${RTL:-$root/rtl}
sources="$root/tests/units/ring/tb_ring.sv $root/tests/units/ring/ring_copy.v
  $rtl/ofe_entry_pool.v $rtl/ofe_xlink.v $rtl/ofe_scatter.v
  $rtl/ofe_ring_bank.v $rtl/ofe_ring.v $rtl/ofe_sram_256x128.v
  $root/tb/models/fakeram_256x128.v"

build() {
  dir=$out/obj_q$1
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    -Wno-UNUSEDSIGNAL -Wno-INITIALDLY --top-module tb_ring -GQUEUE_DEPTH=$1 \
    -Mdir "$dir" -o tb_ring $sources > "$dir.log" 2>&1 \
    || { tail -20 "$dir.log"; exit 1; }
}

failures=0
run() {
  depth=$1
  name=$2
  shift 2
  log="$out/$name.q$depth.log"
  if "$out/obj_q$depth/tb_ring" +case="$out/$name" +seed="$seed" "$@" > "$log" 2>&1 \
     && grep -q "^PASS" "$log"; then
    grep -h "^PASS\|^FIGURE\|^COVER" "$log" | sed "s/^/q$depth /"
  else
    echo "FAIL q$depth $name $* ($log)"
    grep -h "^FAIL\|got\|started with" "$log" | head -5
    failures=$((failures + 1))
  fi
}

build 8
run 8 random8
run 8 random16
run 8 random24
run 8 random24 +stall=0 +gap=0 +skew=0
run 8 sparse +decouple=1 +pace=2 +kal_hold=20
run 8 sparse +decouple=1 +pace=2 +warp_hold=20
run 8 random24 +decouple=1 +pace=2 +kal_hold=20 +seed=3
run 8 drain +decouple=1 +pace=2 +kal_hold=60
run 8 collide +stall=5
run 8 ties
run 8 boundary6 +skew=1500
run 8 boundary6 +slow=1 +stall=0
run 8 boundary_up6 +slow=1 +stall=0 +skew=0
run 8 boundary_up6 +slow=2 +seed=2
run 8 uniform55 +stall=0 +gap=0 +skew=0
run 8 uniform55 +stall=0 +gap=0 +skew=0 +pace=4

for depth in 16 32; do
  build $depth
  run $depth random24
  run $depth collide +stall=5
  run $depth boundary6 +skew=1500
  run $depth uniform55 +stall=0 +gap=0 +skew=0
  run $depth uniform55 +stall=0 +gap=0 +skew=0 +pace=4
done

if [ "$failures" -ne 0 ]; then
  echo "$failures ring unit runs failed"
  exit 1
fi
echo "all ring unit runs passed"
