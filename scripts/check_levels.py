"""Which partition run each top variant read.

Each top variant must have read the partition's report of its own variant
from the same make signoff (build/signoff/ofe_strip-VARIANT/report.json),
and no other: sign-off's levels check judges that run, and the copies'
power in the top's power and drop is that run's. The file must still be the
one the top read (same SHA-256), and say PASS. The script fails on a missing
or unreadable report, on a top that read another variant's report or none,
and on a changed file.

usage: check_levels.py SIGNOFF_FOLDER [VARIANT ...]
"""
import hashlib
import json
import re
import sys
from pathlib import Path

PARTITION_REPORT = re.compile(r"(^|/)ofe_strip-([^/]+)/report\.json$")


def load(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL cannot read {path}: {error}")


def check(folder, variant):
    top_path = folder / f"ofe_top-{variant}" / "report.json"
    top = load(top_path)
    inputs = top.get("inputs")
    if not isinstance(inputs, dict):
        return [f"ofe_top-{variant}: {top_path} lists no inputs"]
    read = {path: digest for path, digest in inputs.items() if PARTITION_REPORT.search(path)}
    faults = []
    wanted = f"ofe_strip-{variant}"
    if not read:
        faults.append(f"ofe_top-{variant} read no partition report")
    for path, digest in sorted(read.items()):
        found = PARTITION_REPORT.search(path).group(2)
        if found != variant:
            faults.append(f"ofe_top-{variant} read {path}, the partition's {found} run, not {wanted}")
            continue
        file = Path(path)
        if not file.exists():
            faults.append(f"ofe_top-{variant} read {path}, which is gone")
            continue
        now = hashlib.sha256(file.read_bytes()).hexdigest()
        if now != digest:
            faults.append(f"ofe_top-{variant} read {path} at {digest[:12]}, which is now {now[:12]}")
            continue
        verdict = load(file).get("verdict")
        if verdict != "PASS":
            faults.append(f"ofe_top-{variant} read {path}, whose verdict is {verdict}")
            continue
        print(f"PASS ofe_top-{variant} read {path} (PASS, sha256 {digest[:12]})")
    levels = top.get("checks", {}).get("levels", {}).get("status")
    if levels != "pass":
        faults.append(f"ofe_top-{variant}: sign-off's levels check is {levels}")
    return faults


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    variants = sys.argv[2:] or ["func", "shift"]
    faults = []
    for variant in variants:
        faults += check(folder, variant)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        raise SystemExit(1)
    print(f"check_levels: each top variant read its own partition run ({', '.join(variants)})")


if __name__ == "__main__":
    main()
