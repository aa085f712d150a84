#!/usr/bin/env bash
# usage: tests/scan/prepare.sh strip|top [build folder]
set -euo pipefail

level=${1:?strip or top}
out=${2:-build/scan/$level}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

strip_netlist=${STRIP_NETLIST:-build/ofe_strip/final/ofe_strip.v}
top_netlist=${TOP_NETLIST:-build/ofe_top/final/ofe_top.v}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

rm -rf "$out"
mkdir -p "$out"

# the layout flow may rewrite a netlist at any time, so trace and simulate one copy
case $level in
  strip)
    [ -s "$strip_netlist" ] || { echo "FLUSH FAIL: $strip_netlist is missing (make final-strip)"; exit 1; }
    cp "$strip_netlist" "$out/netlist.v"
    python3 tests/scan/chains.py "$out/netlist.v" "$out" | tee "$out/chains.txt"
    sources=("$out/netlist.v")
    ;;
  top)
    [ -s "$strip_netlist" ] || { echo "FLUSH FAIL: $strip_netlist is missing (make final-strip)"; exit 1; }
    [ -s "$top_netlist" ] || { echo "FLUSH FAIL: $top_netlist is missing (make final-top)"; exit 1; }
    cp "$strip_netlist" "$out/copy.v"
    cp "$top_netlist" "$out/netlist.v"
    python3 tests/scan/chains.py "$out/netlist.v" "$out" --copy-netlist "$out/copy.v" | tee "$out/chains.txt"
    sources=("$out/netlist.v" "$out/copy_stub.v")
    ;;
  *)
    echo "usage: $0 strip|top [build folder]"
    exit 2
    ;;
esac

python3 tests/scan/cells.py "$cells" "$out/cells.v"

printf '%s\n' "-I$out" tests/scan/flush_tb.sv "${sources[@]}" "$out/cells.v" tb/models/fakeram_256x128.v \
  > "$out/files.f"
