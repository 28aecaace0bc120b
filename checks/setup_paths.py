#!/usr/bin/env python3
import argparse
import pathlib
import sys

MODES = ["func", "shift", "capture", "bist", "tap"]


def fail(message):
    print(f"setup-paths: FAIL ({message})")
    sys.exit(1)


# A lockup latch is left out, since its time borrowing shows as zero slack on the
# paths through it.
def is_register_output(pin):
    return "/" in pin and pin.rsplit("/", 1)[1] in ("Q", "QN") and "scan_lockup" not in pin


def is_register_input(pin):
    return "/" in pin and pin.rsplit("/", 1)[1] in ("D", "SI") and "scan_lockup" not in pin


def is_macro_input(pin):
    return pin.startswith("u_sram_") and ".u_macro/" in pin


def worst_paths(table):
    register, macro = None, None
    count = 0
    with open(table) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                continue
            if len(fields) != 7:
                fail(f"{table}:{number} has {len(fields)} fields, not 7")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{table}:{number} has no slack")
            end, start = fields[5], fields[6]
            count += 1
            if not is_register_output(start):
                continue
            if is_register_input(end) and (register is None or slack < register[0]):
                register = (slack, start, end)
            if is_macro_input(end) and (macro is None or slack < macro[0]):
                macro = (slack, start, end)
    if count == 0:
        fail(f"{table} holds no setup slack")
    if register is None or macro is None:
        fail(f"{table} has no {'register' if register is None else 'macro'} endpoint")
    return register, macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    arguments = parser.parse_args()

    rows = []
    for mode in MODES:
        table = pathlib.Path(arguments.timing) / mode / "SS" / "sta.tsv"
        if not table.is_file():
            fail(f"{table} is missing")
        register, macro = worst_paths(table)
        for kind, (slack, start, end) in (("register", register), ("macro", macro)):
            rows.append((mode, kind, f"{slack * 1000:.0f}", start, end))

    headers = ("Mode", "Endpoint", "Slack (ps)", "Start", "End")
    cells = [headers] + [(mode, kind, slack, f"``{start}``", f"``{end}``")
                         for mode, kind, slack, start, end in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
