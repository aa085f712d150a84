#!/usr/bin/env python3
"""Write the kit's cell models for all three threshold flavours, with a small delay on stored outputs."""
import glob
import os
import re
import sys

# a flop or latch output gets 10 ps, so that a flop behind a clock gate, whose edge comes a few
# simulation steps after its neighbour's, still takes the neighbour's old value at a shared edge
STORED_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    source, target = sys.argv[1], sys.argv[2]
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(source, "empty.v"))
    if len(files) < 6:
        raise SystemExit(f"{source}: the kit's cell models are missing")
    text = ""
    for path in files:
        with open(path) as handle:
            text += handle.read() + "\n"
    text, count = STORED_OUTPUT.subn(r"\1buf #(0.01) (\2, \3);", text)
    if count == 0:
        raise SystemExit("no stored outputs found in the cell models")
    flavours = [text]
    for flavour in ("L", "SL"):
        flavours.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    with open(target, "w") as handle:
        handle.write("\n".join(flavours))
    print(f"{target}: {len(files)} files, {count} stored outputs delayed, three flavours")


if __name__ == "__main__":
    main()
