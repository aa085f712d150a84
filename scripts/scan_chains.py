#!/usr/bin/env python3
"""Chain file and chain tables of the routed netlists, and their check against the scan flush logs."""
import argparse
import csv
import gzip
import hashlib
import io
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
import chains as tracer  # noqa: E402

COLUMNS = ["level", "chain", "position", "instance", "cell", "flops", "clock", "phase",
           "inverters", "inverts", "lockup"]
LEVELS = {"ofe_strip": 7, "ofe_top": 32}
GZIP_ABOVE = 2_000_000
PHASE_NS = 1.25
FLUSH_CHAIN = re.compile(r"FLUSH chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops, latency (\d+), "
                         r"parity ([01]), (\d+) bits checked, (\d+) mismatches$")
FLUSH_MISMATCH = re.compile(r"FLUSH mismatch: chain (\d+), cycle \d+, scan_out\[\d+\] = \S+, expected \S+$")


class Failure(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def name(instance):
    return instance[1:] if instance.startswith("\\") else instance


def phase_of(clock):
    if clock in ("clk", "axil_clk"):
        return 0
    match = re.fullmatch(r"scan_clk([123])", clock)
    if not match:
        raise Failure(f"shift clock {clock} is none of clk, axil_clk or scan_clk1 to 3")
    return int(match.group(1))


def layout(path, label):
    fields = label.split()
    if len(fields) != 3:
        raise Failure(f"layout label '{label}' is not 'RUN COMMIT SHA256-PREFIX'")
    run, commit, prefix = fields
    sha = digest(path)
    if not sha.startswith(prefix):
        raise Failure(f"{path} (sha256 {sha[:12]}) is not the netlist of layout {run} ({prefix}); "
                      "name its layout run, commit and sha256 prefix")
    return {"path": path, "run": run, "commit": commit, "sha": sha}


# chain file rows

def rows(level, chains, copy_chains=None):
    for chain in chains:
        position = 1
        for element in chain["elements"]:
            lockup = " ".join(element["lockups"])
            if "copy" in element:
                inner = copy_chains[element["copy_in"]]
                phase = phase_of(element["clock"])
                if phase * PHASE_NS != element["phase_ns"]:
                    raise Failure(f"{element['instance']} shifts on {element['clock']}, "
                                  f"but the flush takes it at {element['phase_ns']} ns")
                yield [level, chain["in"], position, f"{name(element['instance'])}/scan_in[{element['copy_in']}]",
                       element["cell"], element["count"], element["clock"], phase,
                       element["inverters"], inner["parity"], lockup]
            else:
                phase = phase_of(element["clock"]) if level == "ofe_top" else "k"
                yield [level, chain["in"], position, name(element["instance"]), element["cell"], 1,
                       element["clock"], phase, element["inverters"], 1, lockup]
            position += element["count"]
        yield [level, chain["in"], position, f"scan_out[{chain['out']}]", "port", 0, "", "",
               chain["tail"]["inverters"], 0, " ".join(chain["tail"]["lockups"])]


def header(strip, top):
    return [f"# scripts/scan_chains.py from {strip['path']} (layout {strip['run']}, commit {strip['commit']}) "
            f"and {top['path']} (layout {top['run']}, commit {top['commit']})",
            f"# sha256 {os.path.basename(strip['path'])} {strip['sha']} {os.path.basename(top['path'])} {top['sha']}"]


def write_chain_file(path, lines, records):
    buffer = io.StringIO()
    buffer.write("\n".join(lines) + "\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(records)
    data = buffer.getvalue().encode()
    target, other = (path + ".gz", path) if len(data) > GZIP_ABOVE else (path, path + ".gz")
    if target.endswith(".gz"):
        data = gzip.compress(data, mtime=0)
    if os.path.exists(other):
        os.remove(other)
    old = open(target, "rb").read() if os.path.exists(target) else None
    with open(target, "wb") as handle:
        handle.write(data)
    print(f"{target}: {len(records)} rows, {len(data)} bytes, {'unchanged' if old == data else 'written'}")
    return target


# chain file reader

def open_chain_file(path):
    found = [candidate for candidate in (path, path + ".gz") if os.path.exists(candidate)]
    if len(found) != 1:
        raise Failure(f"{path}: expected exactly one of {path} and {path}.gz, found {len(found)}")
    if found[0].endswith(".gz"):
        return found[0], gzip.open(found[0], "rt").read().splitlines()
    return found[0], open(found[0]).read().splitlines()


def read_chain_file(path):
    source, lines = open_chain_file(path)
    first = re.fullmatch(r"# scripts/scan_chains\.py from (\S+) \(layout (\S+), commit (\w+)\) "
                         r"and (\S+) \(layout (\S+), commit (\w+)\)", lines[0] if lines else "")
    second = re.fullmatch(r"# sha256 (\S+) ([0-9a-f]{64}) (\S+) ([0-9a-f]{64})", lines[1] if len(lines) > 1 else "")
    if not first or not second:
        raise Failure(f"{source}: the first two lines do not name the generator, netlists and hashes")
    if len(lines) < 3 or lines[2] != ",".join(COLUMNS):
        raise Failure(f"{source}:3: no column line '{','.join(COLUMNS)}'")
    netlists = {"ofe_strip": {"path": first.group(1), "run": first.group(2), "commit": first.group(3),
                              "sha": second.group(2)},
                "ofe_top": {"path": first.group(4), "run": first.group(5), "commit": first.group(6),
                            "sha": second.group(4)}}

    chains = {}
    for number, fields in enumerate(csv.reader(lines[3:]), start=4):
        where = f"{source}:{number}"
        if len(fields) != len(COLUMNS):
            raise Failure(f"{where}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("chain", "position", "flops", "inverters", "inverts"):
                row[key] = int(row[key])
        except ValueError:
            raise Failure(f"{where}: a count is not a number: {','.join(fields)}")
        if row["level"] not in LEVELS or not 0 <= row["chain"] < LEVELS[row["level"]]:
            raise Failure(f"{where}: no chain {row['chain']} at level {row['level']}")
        if row["inverts"] not in (0, 1) or row["inverters"] < 0:
            raise Failure(f"{where}: inverts must be 0 or 1, inverters not negative")
        if row["cell"] == "port":
            if not re.fullmatch(r"scan_out\[\d+\]", row["instance"]) or row["flops"] or row["clock"] or row["phase"]:
                raise Failure(f"{where}: a port row names scan_out and nothing else")
        elif row["cell"] == "ofe_strip":
            if row["level"] != "ofe_top" or not re.fullmatch(r"u_strip\d+/scan_in\[\d+\]", row["instance"]):
                raise Failure(f"{where}: a copy row is u_stripN/scan_in[i] at the top")
        elif tracer.is_scan_flop(row["cell"]):
            if row["flops"] != 1 or row["inverts"] != 1:
                raise Failure(f"{where}: a scan flop counts 1 and inverts (QN)")
        else:
            raise Failure(f"{where}: cell {row['cell']} is no scan flop, copy or port")
        if row["cell"] != "port":
            if row["level"] == "ofe_strip" and row["clock"] != "clk":
                raise Failure(f"{where}: a partition flop shifts on clk, not on {row['clock']}")
            expected = "k" if row["level"] == "ofe_strip" else str(phase_of(row["clock"]))
            if row["phase"] != expected:
                raise Failure(f"{where}: phase {row['phase']} on {row['clock']}, {expected} expected")
        chain = chains.setdefault((row["level"], row["chain"]), [])
        position = chain[-1]["position"] + chain[-1]["flops"] if chain else 1
        if chain and chain[-1]["cell"] == "port":
            raise Failure(f"{where}: row after the scan_out pin of chain {row['chain']}")
        if row["position"] != position:
            raise Failure(f"{where}: position {row['position']}, {position} expected")
        chain.append(row)

    for level, width in LEVELS.items():
        for bit in range(width):
            chain = chains.get((level, bit))
            if not chain or chain[-1]["cell"] != "port":
                raise Failure(f"{source}: {level} chain {bit} is missing or has no scan_out row")
    return source, netlists, summarize(chains)


def summarize(chains):
    summary = {}
    for (level, bit), chain in sorted(chains.items()):
        cells = chain[:-1]
        elements = []
        for row in cells:
            phase = 0 if row["phase"] == "k" else int(row["phase"])
            elements.append({"phase_ns": phase * PHASE_NS, "count": row["flops"]})
        lockups = [(latch, row["instance"]) for row in chain for latch in row["lockup"].split()]
        copies = [row for row in cells if row["cell"] == "ofe_strip"]
        summary[(level, bit)] = {
            "out": int(re.search(r"\d+", chain[-1]["instance"]).group()),
            "flops": sum(row["flops"] for row in cells),
            "parity": sum(row["inverters"] + row["inverts"] for row in chain) % 2,
            "latency": tracer.latency(elements),
            "lockups": lockups,
            "head": cells[0]["instance"],
            "tail": cells[-1]["instance"],
            "inverters": sum(row["inverters"] for row in chain),
            "copy": copies[0] if copies else None,
        }

    # a copy row must carry the length and parity of the partition chain it enters
    for (level, bit), chain in summary.items():
        row = chain["copy"]
        if row is None:
            continue
        inner = summary[("ofe_strip", int(re.search(r"scan_in\[(\d+)\]", row["instance"]).group(1)))]
        if (row["flops"], row["inverts"]) != (inner["flops"], inner["parity"]):
            raise Failure(f"top chain {bit}: {row['instance']} carries {row['flops']} flops, inverts "
                          f"{row['inverts']}; the partition chain has {inner['flops']}, parity {inner['parity']}")
    return summary


# tables for the document

def literal(text):
    return f"``{text}``"


def simple_table(head, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return lines


def write_table(path, source, netlists, summary):
    strip, top = netlists["ofe_strip"], netlists["ofe_top"]
    lines = [f".. scripts/scan_chains.py from {source}: {strip['path']} (layout {strip['run']}, "
             f"commit {strip['commit']}) and {top['path']} (layout {top['run']}, commit {top['commit']})", ""]

    body = []
    for bit in range(LEVELS["ofe_top"]):
        chain = summary[("ofe_top", bit)]
        copy = chain["copy"]
        if copy is None:
            where, phase = "top", "0"
        else:
            number = re.match(r"u_strip(\d+)", copy["instance"]).group(1)
            inner = re.search(r"scan_in\[(\d+)\]", copy["instance"]).group(1)
            where, phase = f"copy {number} chain {inner}", copy["phase"]
        body.append([bit, literal(f"scan_in[{bit}]"), literal(f"scan_out[{chain['out']}]"), where,
                     chain["flops"], chain["latency"], phase, literal(chain["head"]), literal(chain["tail"]),
                     len(chain["lockups"]), chain["parity"]])
    lines += [f"Top chains, layout {top['run']} (partition {strip['run']}):", ""]
    lines += simple_table(["chain", "input", "output", "level", "flops", "latency", "phase", "head flop",
                           "tail flop", "lockups", "parity"], body)

    body = []
    for bit in range(LEVELS["ofe_strip"]):
        chain = summary[("ofe_strip", bit)]
        body.append([bit, literal(f"scan_in[{bit}]"), literal(f"scan_out[{chain['out']}]"), chain["flops"],
                     literal(chain["head"]), literal(chain["tail"]), chain["inverters"],
                     len(chain["lockups"]), chain["parity"]])
    lines += ["", f"Partition chains, layout {strip['run']}, the same in every copy:", ""]
    lines += simple_table(["chain", "input", "output", "flops", "head flop", "tail flop", "inverters",
                           "lockups", "parity"], body)

    latches = [[level, bit, literal(latch), literal(before)] for (level, bit), chain in sorted(summary.items())
               for latch, before in chain["lockups"]]
    if latches:
        lines += ["", "Lockup latches:", ""]
        lines += simple_table(["level", "chain", "latch", "in front of"], latches)

    text = "\n".join(lines) + "\n"
    old = open(path).read() if os.path.exists(path) else None
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: {'unchanged' if old == text else 'written'}")


# flush logs

def read_flush(folder, level, netlists, width):
    log = os.path.join(folder, "flush.log")
    if not os.path.isfile(log):
        raise Failure(f"{log} is missing (make scan-flush)")
    copies = {"ofe_strip": ["netlist.v"], "ofe_top": ["netlist.v", "copy.v"]}[level]
    for copy in copies:
        path = os.path.join(folder, copy)
        expected = netlists["ofe_top" if level == "ofe_top" and copy == "netlist.v" else "ofe_strip"]
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing, so the flush cannot be tied to a netlist")
        if digest(path) != expected["sha"]:
            raise Failure(f"{path} is not the netlist of layout {expected['run']}: the flush ran on another netlist")

    chains = {}
    passed = False
    problems = []
    with open(log) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = FLUSH_CHAIN.fullmatch(line)
            if match:
                values = [int(value) for value in match.groups()]
                if values[0] in chains:
                    problems.append(f"{log}:{number}: chain {values[0]} reported twice")
                chains[values[0]] = dict(zip(["chain", "in", "out", "flops", "latency", "parity", "checked",
                                              "mismatches"], values))
            elif line == "FLUSH PASS":
                passed = True
            elif FLUSH_MISMATCH.fullmatch(line):
                problems.append(f"{log}:{number}: {line}")
            else:
                problems.append(f"{log}:{number}: unparsed line '{line}'")
    if not passed:
        problems.append(f"{log}: no FLUSH PASS line")
    if sorted(chains) != list(range(width)):
        problems.append(f"{log}: chains {sorted(chains)} reported, 0 to {width - 1} expected")
    return chains, problems


def check(arguments):
    source, netlists, summary = read_chain_file(arguments.chains)
    print(f"{source}: layouts {netlists['ofe_strip']['run']} and {netlists['ofe_top']['run']}")
    failures = 0
    for level, folder in (("ofe_strip", "strip"), ("ofe_top", "top")):
        try:
            logged, problems = read_flush(os.path.join(arguments.flush, folder), level, netlists, LEVELS[level])
        except Failure as failure:
            print(f"FAIL {failure}")
            failures += 1
            continue
        for problem in problems:
            print(f"FAIL {problem}")
        failures += len(problems)
        for bit in range(LEVELS[level]):
            chain = summary[(level, bit)]
            flush = logged.get(bit)
            if flush is None:
                continue
            differences = [f"{key} {chain[key]} against {flush[key]}" for key in ("out", "flops", "parity", "latency")
                           if chain[key] != flush[key]]
            if flush["in"] != bit:
                differences.append(f"scan_in[{flush['in']}] in the log")
            if flush["mismatches"] or flush["checked"] < 64:
                differences.append(f"{flush['mismatches']} mismatches in {flush['checked']} bits")
            state = "FAIL" if differences else "ok"
            detail = "; ".join(differences) or f"{chain['flops']} flops, parity {chain['parity']}, " \
                                                  f"latency {chain['latency']}"
            print(f"{state:4s} {level} chain {bit:2d}: {detail}")
            failures += bool(differences)
    if failures:
        print(f"SCAN CHAINS FAIL: {failures} differences or problems")
        return 1
    print("SCAN CHAINS PASS")
    return 0


def write(arguments):
    strip = layout(arguments.strip_netlist, arguments.strip_layout)
    top = layout(arguments.top_netlist, arguments.top_layout)
    _, top_chains, _, copy_chains = tracer.load(top["path"], strip["path"])
    for record in (strip, top):
        if digest(record["path"]) != record["sha"]:
            raise Failure(f"{record['path']} changed while it was traced")
    records = list(rows("ofe_strip", copy_chains)) + list(rows("ofe_top", top_chains, copy_chains))
    target = write_chain_file(arguments.chains, header(strip, top), records)
    source, netlists, summary = read_chain_file(arguments.chains)
    write_table(arguments.table, target, netlists, summary)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="trace both netlists, write the chain file and the tables")
    writer.add_argument("--strip-netlist", required=True)
    writer.add_argument("--top-netlist", required=True)
    writer.add_argument("--strip-layout", required=True, help="'RUN COMMIT SHA256-PREFIX' of the partition")
    writer.add_argument("--top-layout", required=True, help="'RUN COMMIT SHA256-PREFIX' of the top")
    writer.add_argument("--chains", required=True, help="chain file, .gz added above 2 MB")
    writer.add_argument("--table", required=True, help="rst include with the chain tables")
    checker = commands.add_parser("check", help="compare the chain file with the scan flush logs")
    checker.add_argument("--chains", required=True)
    checker.add_argument("--flush", required=True, help="scan flush folder with strip/ and top/")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except Failure as failure:
        print(f"SCAN CHAINS FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
