#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/units_solve
jobs=${JOBS:-2}
mkdir -p "$out"

python3 "$here/vectors.py" "$out" --count "${COUNT:-240000}" --frames "${FRAMES:-12}" --seed "${SEED:-1}"

units="$root/rtl/ofe_sf_pack.v $root/rtl/ofe_sf_add.v $root/rtl/ofe_sf_mul.v $root/rtl/ofe_sf_div.v
       $root/rtl/ofe_sf_from_int.v $root/rtl/ofe_sf_to_int.v $root/rtl/ofe_var_to_sf.v $root/rtl/ofe_sf_to_code.v"
chain="$units $root/rtl/ofe_delay.v $root/rtl/ofe_word_store.v $root/rtl/ofe_clock_gate.v $here/ICGx1_ASAP7_75t_R.v
       $root/rtl/ofe_solve.v $root/rtl/ofe_kalman.v $root/rtl/ofe_reduce.v"

build() {
  local top=$1
  shift
  rm -rf "$out/$top"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$out/$top" "$here/$top.v" "$@" > "$out/$top.build.log" 2>&1 || {
    tail -30 "$out/$top.build.log"
    exit 1
  }
}

build tb_sf_units $units
build tb_chain $chain

cd "$out"
read -r frames pixels words posts < chain.count
"$out/tb_sf_units/Vtb_sf_units" +vectors=sf.hex +count="$(cat sf.count)"
"$out/tb_chain/Vtb_chain" +frames="$frames" +pixels="$pixels" +words="$words" +posts="$posts"
