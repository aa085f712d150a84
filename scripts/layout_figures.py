"""Figures of both routed levels that sign-off does not report, from the
layout flow's logs under BUILD: hold cells (all, on scan hops, their area),
hops between clock-tree leaves, total routed wire length and global routing
overflow. Every figure must be found, or the script fails."""
import re
import sys
from pathlib import Path

# the stages that route, in flow order; the last one found gives the wire length
ROUTING_STAGES = {
    "ofe_strip": ["route"],
    "ofe_top": ["route", "eco", "testsetup"],
}


def last_match(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise SystemExit(f"FAIL no {what}")
    return found[-1]


def level_figures(build, level):
    figures = {}
    hops = (build / level / "hold_cells.log").read_text()
    all_cells, area = last_match(
        rf"^hops {level}: hold buffers in the block (\d+), ([\d.]+) um2", hops, f"hold cell count of {level}")
    figures["hold cells"] = int(all_cells)
    figures["hold cell area (um2)"] = float(area)
    on_hops, hop_area = last_match(
        rf"^hops {level}: \d+ cells on hops, (\d+) of them hold buffers, ([\d.]+) um2", hops, f"hop hold cells of {level}")
    figures["hold cells on scan hops"] = int(on_hops)
    figures["their area (um2)"] = float(hop_area)
    same, across = last_match(
        rf"^hops {level}: (\d+) within one leaf net, (\d+) across leaves", hops, f"hop counts of {level}")
    figures["hops within one leaf"] = int(same)
    figures["hops across leaves"] = int(across)
    wire = None
    for stage in ROUTING_STAGES[level]:
        log = build / level / stage / f"{stage}.log"
        if log.exists():
            found = re.findall(r"^Total wire length = (\d+) um", log.read_text(), re.M)
            if found:
                wire = int(found[-1])
    if wire is None:
        raise SystemExit(f"FAIL no routed wire length of {level}")
    figures["routed wire length (um)"] = wire
    grt = (build / level / "grt" / "grt.log").read_text()
    report = grt[grt.rfind("Final congestion report"):]
    if not report:
        raise SystemExit(f"FAIL no congestion report of {level}")
    total = last_match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", report, f"overflow of {level}")
    figures["global route overflow"] = int(total[2])
    return figures


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: layout_figures.py BUILD")
    build = Path(sys.argv[1])
    for level in ROUTING_STAGES:
        for name, value in level_figures(build, level).items():
            print(f"{level}\t{name}\t{value}")


if __name__ == "__main__":
    main()
