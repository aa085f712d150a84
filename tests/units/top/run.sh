#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top_units}
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

memory="rtl/ofe_sram_256x128.v tb/models/fakeram_256x128.v"
gate="rtl/ofe_clock_gate.v tests/units/top/ICGx1_ASAP7_75t_R.v"
mux="tests/units/top/INVx1_ASAP7_75t_R.v tests/units/top/AO22x2_ASAP7_75t_R.v"
failed=0

run_bench() {
  bench=$1
  shift
  rm -rf "$build/$bench"
  if ! verilator --binary --timing -Wno-fatal -j 2 --Mdir "$build/$bench" --top-module "$bench" \
      "tests/units/top/$bench.sv" "$@" > "$build/$bench.build.log" 2>&1; then
    echo "$bench: BUILD FAILED (see $build/$bench.build.log)"
    failed=1
    return
  fi
  if "$build/$bench/V$bench" +verilator+seed+"$seed" > "$build/$bench.log" 2>&1; then
    grep "^$bench: PASS" "$build/$bench.log" || { echo "$bench: no PASS line"; failed=1; }
  else
    echo "$bench: FAILED (see $build/$bench.log)"
    grep -m 5 -E "FAIL|timeout" "$build/$bench.log"
    failed=1
  fi
}

run_bench tb_regs rtl/ofe_regs.v
run_bench tb_copy_status rtl/ofe_copy_status.v
run_bench tb_frame_ctrl rtl/ofe_frame_ctrl.v rtl/ofe_stream_in.v $gate
run_bench tb_row_dist rtl/ofe_row_dist.v rtl/ofe_rr_arbiter.v $memory $gate
run_bench tb_prior_dist rtl/ofe_prior_dist.v rtl/ofe_rr_arbiter.v $memory $gate
run_bench tb_post_merge rtl/ofe_post_merge.v rtl/ofe_rr_arbiter.v $memory $gate
run_bench tb_top tests/units/top/strip_model.sv rtl/ofe_top.v rtl/ofe_reset_ctrl.v rtl/ofe_regs.v \
  rtl/ofe_frame_ctrl.v rtl/ofe_stream_in.v rtl/ofe_row_dist.v rtl/ofe_prior_dist.v rtl/ofe_post_merge.v \
  rtl/ofe_copy_status.v rtl/ofe_xrelay.v rtl/ofe_scan_hop.v rtl/ofe_rr_arbiter.v rtl/ofe_sync.v \
  rtl/ofe_clock_mux.v $mux $memory $gate

exit $failed
