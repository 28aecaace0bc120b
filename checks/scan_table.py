#!/usr/bin/env python3
import argparse
import os
import sys

COLUMNS = ["chain", "position", "instance", "kind", "domain"]
EDGES = ("rise", "fall")


class Malformed(Exception):
    pass


# REPORT
def read_report(path):
    try:
        with open(path, newline="") as file:
            text = file.read()
    except FileNotFoundError:
        raise Malformed(f"{path} is missing")
    except OSError as error:
        raise Malformed(f"{path} cannot be read ({error.strerror})")

    # The stitch ends every row with a newline, so a file without one was cut short.
    if not text:
        raise Malformed(f"{path} is empty")
    if not text.endswith("\n"):
        raise Malformed(f"{path} does not end with a newline, so it may be cut short")
    lines = text[:-1].split("\n")
    if lines[0] != "\t".join(COLUMNS):
        raise Malformed(f"{path}: the header is not {' '.join(COLUMNS)}")

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}: line {number}"
        if len(fields) != len(COLUMNS):
            raise Malformed(f"{where} has {len(fields)} fields, not {len(COLUMNS)}")
        chain, position, instance, kind, domain = fields
        if not chain.isdigit() or not position.isdigit():
            raise Malformed(f"{where}: chain {chain!r} and position {position!r} must be numbers")
        if not instance or " " in instance:
            raise Malformed(f"{where}: no usable instance name")
        if kind not in ("flop", "lockup"):
            raise Malformed(f"{where}: kind {kind!r} is neither flop nor lockup")
        words = domain.split(" ")
        if len(words) != 2 or not words[0] or words[1] not in EDGES:
            raise Malformed(f"{where}: domain {domain!r} is not a clock and an edge")
        rows.append({"line": number, "chain": int(chain), "position": int(position),
                     "instance": instance, "kind": kind, "domain": domain})
    return rows


# CHAINS
def build_chains(rows, path, chain_count):
    chains = {}
    seen = set()
    for row in rows:
        where = f"{path}: line {row['line']}"
        if row["instance"] in seen:
            raise Malformed(f"{where}: {row['instance']} is listed twice")
        seen.add(row["instance"])
        if row["chain"] not in chains:
            if chains and row["chain"] < max(chains):
                raise Malformed(f"{where}: chain {row['chain']} comes back after chain {max(chains)}")
            chains[row["chain"]] = {"flops": [], "lockups": [], "pending": None}
        chain = chains[row["chain"]]
        flops = chain["flops"]

        if row["kind"] == "lockup":
            if not flops or chain["pending"] is not None:
                raise Malformed(f"{where}: lockup latch {row['instance']} does not follow a flop")
            if row["position"] != len(flops):
                raise Malformed(f"{where}: lockup latch at position {row['position']}, expected {len(flops)}")
            if row["domain"] != flops[-1]["domain"]:
                raise Malformed(f"{where}: lockup latch in {row['domain']} after a flop in {flops[-1]['domain']}")
            chain["pending"] = row
            continue

        if row["position"] != len(flops):
            raise Malformed(f"{where}: chain {row['chain']} jumps to position {row['position']} "
                            f"after {len(flops)} flops")
        latch = chain["pending"]
        if flops and flops[-1]["domain"] != row["domain"] and latch is None:
            raise Malformed(f"{where}: chain {row['chain']} changes from {flops[-1]['domain']} "
                            f"to {row['domain']} without a lockup latch")
        if latch is not None:
            if latch["domain"] == row["domain"]:
                raise Malformed(f"{path}: line {latch['line']}: lockup latch inside the {row['domain']} domain")
            chain["lockups"].append(latch)
        chain["pending"] = None
        flops.append(row)

    for number, chain in chains.items():
        if chain["pending"] is not None:
            raise Malformed(f"{path}: chain {number} ends on a lockup latch")
    if sorted(chains) != list(range(chain_count)):
        raise Malformed(f"{path} lists chains {sorted(chains)}, not 0 to {chain_count - 1}")

    # A report cut at a row boundary leaves its last chain short.
    lengths = [len(chain["flops"]) for chain in chains.values()]
    if max(lengths) - min(lengths) > 1:
        raise Malformed(f"{path}: chains hold {min(lengths)} to {max(lengths)} flops, more than one apart")
    return [chains[number] for number in range(chain_count)]


# TABLE
def plain(name):
    return name.replace("\\", "")


def domain_runs(flops):
    runs = []
    for flop in flops:
        if runs and runs[-1][0] == flop["domain"]:
            runs[-1][1] += 1
        else:
            runs.append([flop["domain"], 1])
    return ", ".join(f"{domain} ({count})" for domain, count in runs)


def simple_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])


def write_table(chains, source, command):
    body = []
    for number, chain in enumerate(chains):
        flops = chain["flops"]
        latches = ", ".join(f"``{latch['instance']}``" for latch in chain["lockups"]) or "none"
        body.append([
            str(number),
            str(len(flops)),
            "yes" if len(flops) % 2 else "no",
            f"``{plain(flops[0]['instance'])}``",
            f"``{plain(flops[-1]['instance'])}``",
            domain_runs(flops),
            latches,
        ])
    header = ["Chain", "Flops", "Inverts", "First flop (``scan_in``)", "Last flop (``scan_out``)",
              "Domains in shift order (flops)", "Lockup latches"]

    flop_total = sum(len(chain["flops"]) for chain in chains)
    latch_total = sum(len(chain["lockups"]) for chain in chains)
    lengths = [len(chain["flops"]) for chain in chains]
    return "\n".join([
        f".. Generated by {command} from {source}. Regenerate it with make scan-table, never by hand.",
        "",
        f"The report ``{source}`` lists {flop_total:,} flops and {latch_total} lockup latches "
        f"in {len(chains)} chains of {min(lengths)} to {max(lengths)} flops. "
        "Names are shown without the backslashes that the report puts before brackets.",
        "",
        simple_table(header, body),
        "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="scan_chains.tsv of the layout")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    try:
        rows = read_report(arguments.report)
        chains = build_chains(rows, arguments.report, arguments.chains)
    except Malformed as error:
        print(f"scan-table: FAIL ({error})", file=sys.stderr)
        return 1

    # Write beside the target and rename, so a failed run leaves the old table whole.
    text = write_table(chains, arguments.report, "checks/scan_table.py")
    partial = f"{arguments.output}.new"
    with open(partial, "w") as file:
        file.write(text)
    os.replace(partial, arguments.output)
    print(f"scan-table: wrote {arguments.output} from {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
