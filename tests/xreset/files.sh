#!/usr/bin/env bash
# usage: tests/xreset/files.sh FILE.f
set -euo pipefail

list=${1:?file list to write}
mkdir -p "$(dirname "$list")"

python3 -c 'import json, sys; print("\n".join(json.load(open("designs/ofe_top.json"))["files"]))' > "$list"
# kit cells that the RTL instantiates come from the kit's own models
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
{
  echo tb/models/fakeram_256x128.v
  ls "$cells"/asap7sc7p5t_*_RVT_*.v
  echo tests/xreset/xreset_tb.sv
} >> "$list"
