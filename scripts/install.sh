#!/bin/bash
# Arguments: the flow's own tools, as named by its make include.
set -e

# python packages of the model and scripts
python3 -c "import numpy" 2>/dev/null || python3 -m pip install --quiet numpy

# every command the steps need
for command in "$@" signoff verilator openroad yosys make python3 sha256sum; do
  command -v "$command" >/dev/null || { echo "missing tool: $command"; exit 1; }
done
