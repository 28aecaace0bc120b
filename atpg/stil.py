#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from model import Failure, ModelFile  # noqa: E402

SHIFT_CYCLES = 320                      # the longest chain of the model, see shift_cycles
CHAINS = 16
CONTROLS = ("clk", "reg_clk", "tck", "test_mode", "scan_en", "rst_n", "reg_rst_n", "trst_n")
CLOCK_PERIOD_NS = {"clk": 1.0, "reg_clk": 5.0, "tck": 20.0}
SHIFT_PERIOD_NS = 10.0
DEAD_VECTORS = 3
CLASS_PULSES = {"chain": "-", "stuck": "F", "transition": "FF", "macro": "SFF"}


# PATTERNS
class Pattern:
    __slots__ = ("index", "cls", "clock", "pulses", "reset", "driven", "load", "expect", "toggles", "line")

    def __init__(self, index, cls, clock, pulses, line):
        self.index, self.cls, self.clock, self.pulses, self.line = index, cls, clock, pulses, line
        self.reset = None
        self.driven = {}
        self.load = {}
        self.expect = {}
        self.toggles = None


# A driven record names every driven input of the model and stands only in the patterns of a
# model that has them.
def read_patterns(path, lengths, driven=()):
    current = None
    expected_index = 0
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            key = fields[0]

            def fail(message):
                raise Failure(f"{path} line {number}: {message}: {line.strip()[:100]}")
            if key == "pattern":
                if current is not None:
                    fail("pattern before the end of the previous one")
                if len(fields) != 5:
                    fail("expected: pattern <index> <class> <clock> <pulses>")
                try:
                    index = int(fields[1])
                except ValueError:
                    fail("bad index")
                cls, clock, pulses = fields[2], fields[3], fields[4]
                if index != expected_index:
                    fail(f"pattern index {index}, expected {expected_index}")
                if cls not in CLASS_PULSES:
                    fail(f"unknown class {cls}")
                if pulses != CLASS_PULSES[cls]:
                    fail(f"class {cls} takes the pulses {CLASS_PULSES[cls]}")
                if cls == "chain":
                    if clock != "none":
                        fail("the chain test has clock none")
                elif clock not in CLOCK_PERIOD_NS:
                    fail(f"unknown clock {clock}")
                if cls == "macro" and clock != "clk":
                    fail("macro patterns pulse clk")
                if (index == 0) != (cls == "chain"):
                    fail("pattern 0 and only pattern 0 is the chain test")
                current = Pattern(index, cls, clock, pulses, number)
                continue
            if current is None:
                fail("record outside a pattern")
            if key == "reset":
                if len(fields) != 3 or any(value not in ("0", "1") for value in fields[1:]):
                    fail("expected: reset <rst_n 0|1> <reg_rst_n 0|1>")
                current.reset = (fields[1], fields[2])
            elif key == "driven":
                if not driven:
                    fail("the model has no driven input")
                values = dict(item.partition("=")[::2] for item in fields[1:])
                if len(fields) != len(driven) + 1 or sorted(values) != sorted(driven) \
                        or any(value not in ("0", "1") for value in values.values()):
                    fail(f"expected: driven {' '.join(f'{bit}=<0|1>' for bit in driven)}")
                if current.driven:
                    fail("second driven record")
                current.driven = values
            elif key in ("load", "expect"):
                if len(fields) != 3:
                    fail(f"expected: {key} <chain> <string>")
                try:
                    chain = int(fields[1])
                except ValueError:
                    fail("bad chain")
                if chain not in lengths:
                    fail(f"no chain {chain}")
                data = fields[2]
                if len(data) != lengths[chain]:
                    fail(f"chain {chain} has {lengths[chain]} flops, the string {len(data)} characters")
                allowed = "01" if key == "load" else "01X"
                if data.strip(allowed):
                    fail(f"{key} characters must be {'/'.join(allowed)}")
                target = current.load if key == "load" else current.expect
                if chain in target:
                    fail(f"second {key} of chain {chain}")
                target[chain] = data
            elif key == "toggles":
                if len(fields) != 2 or not fields[1].isdigit():
                    fail("expected: toggles <number>")
                current.toggles = int(fields[1])
            elif key == "end":
                if current.reset is None:
                    fail("pattern without reset")
                if driven and not current.driven:
                    fail("pattern without driven record")
                if len(current.load) != len(lengths) or len(current.expect) != len(lengths):
                    fail(f"pattern {current.index} lacks load or expect of some chain")
                if current.toggles is None:
                    fail(f"pattern {current.index} without toggles")
                if current.cls == "chain":
                    for chain, data in current.load.items():
                        if current.expect[chain] != data:
                            fail(f"chain test: expect of chain {chain} differs from its load")
                yield current
                current = None
                expected_index += 1
            else:
                fail(f"unknown record {key}")
    if current is not None:
        raise Failure(f"{path}: pattern {current.index} has no end")


# VECTORS
def shift_cycles(model):
    global SHIFT_CYCLES
    SHIFT_CYCLES = max(length for length, _, _ in model.chains.values())
    return SHIFT_CYCLES


# These lists follow the writer below vector by vector, because the report takes its tester
# time from them.
def pattern_vectors(pattern):
    vectors = [("dead", SHIFT_PERIOD_NS), ("shift", SHIFT_PERIOD_NS)]
    vectors += [("shift", SHIFT_PERIOD_NS)] * SHIFT_CYCLES
    if pattern.pulses != "-":
        vectors += [("dead", SHIFT_PERIOD_NS)] * DEAD_VECTORS
        for pulse in pattern.pulses:
            if pulse == "S":
                vectors.append(("shift", SHIFT_PERIOD_NS))
            else:
                vectors.append((f"capture_{pattern.clock}", CLOCK_PERIOD_NS[pattern.clock]))
    return vectors


def closing_vectors():
    return [("dead", SHIFT_PERIOD_NS)] + [("dead", SHIFT_PERIOD_NS), ("shift", SHIFT_PERIOD_NS)] + \
        [("shift", SHIFT_PERIOD_NS)] * SHIFT_CYCLES


# WRITER
class Writer:
    def __init__(self, model):
        self.model = model
        ports = model.ports
        self.inputs = [bit for bit, direction, _ in ports if direction == "in"]
        self.outputs = [bit for bit, direction, _ in ports if direction == "out"]
        roles = {bit: role for bit, _, role in ports}
        for name in CONTROLS:
            if name not in roles:
                raise Failure(f"model has no port {name}")
        self.free = [bit for bit, direction, role in ports if direction == "in" and role == "free"]
        self.driven = [bit for bit, direction, role in ports if direction == "in" and role == "driven"]
        self.scan_ins = [f"scan_in[{k}]" for k in range(CHAINS)]
        self.scan_outs = [f"scan_out[{k}]" for k in range(CHAINS)]
        for bit in self.scan_ins + self.scan_outs:
            if bit not in roles:
                raise Failure(f"model has no port {bit}")
        self.lengths = {}
        self.in_mask = {}
        self.out_mask = {}
        for k in range(CHAINS):
            if k not in model.chains:
                raise Failure(f"model has no chain {k}")
            flops = model.flops(k)
            n = len(flops)
            if n != model.chains[k][0] or n > SHIFT_CYCLES or n == 0:
                raise Failure(f"chain {k}: {n} flops listed, length {model.chains[k][0]}")
            if [position for position, _, _, _ in flops] != list(range(n)):
                raise Failure(f"chain {k}: flop positions are not 0..{n - 1}")
            self.lengths[k] = n
            # bit j of a mask is position n-1-j, the order of the Call strings
            self.in_mask[k] = int("".join(str(flops[n - 1 - j][2]) for j in range(n)), 2)
            self.out_mask[k] = int("".join(str(flops[n - 1 - j][3]) for j in range(n)), 2)

    def header(self, write):
        model = self.model

        def joined(names):
            return " + ".join(f'"{name}"' for name in names)
        write("STIL 1.0;\n")
        write('Header { Title "Ragwort-DBP production patterns"; }\n')
        write("Signals {\n")
        for bit, direction, role in model.ports:
            if role.startswith("scan_in:"):
                write(f'  "{bit}" In {{ ScanIn; }}\n')
            elif role.startswith("scan_out:"):
                write(f'  "{bit}" Out {{ ScanOut; }}\n')
            else:
                write(f'  "{bit}" {"In" if direction == "in" else "Out"};\n')
        write("}\n")
        write("SignalGroups {\n")
        write(f"  \"_pi\" = '{joined(self.inputs)}';\n")
        write(f"  \"_po\" = '{joined(self.outputs)}';\n")
        write(f"  \"_ctl\" = '{joined(CONTROLS)}';\n")
        write(f"  \"_si\" = '{joined(self.scan_ins)}';\n")
        write(f"  \"_so\" = '{joined(self.scan_outs)}';\n")
        write(f"  \"_free\" = '{joined(self.free)}';\n")
        write("}\n")
        write("ScanStructures {\n")
        for k in range(CHAINS):
            flops = model.flops(k)
            lockups = [(position, name) for position, name, kind, _, _ in model.scancells[k] if kind == "lockup"]
            if lockups:
                write(f"  // chain{k} lockup latches (not cells): "
                      + ", ".join(f"{name} before position {position}" for position, name in lockups) + "\n")
            clocks = []
            for _, name, _, _ in flops:
                port = model.domains.get(name, ("clk",))[0]
                if port not in clocks:
                    clocks.append(port)
            cells = []
            previous = 0
            for _, name, inv_in, _ in flops:
                cells.append(("! " if inv_in != previous else "") + f'"{name}"')
                previous = inv_in
            last = " !" if flops[-1][3] else ""
            write(f'  ScanChain "chain{k}" {{ ScanLength {len(flops)}; ScanIn "scan_in[{k}]"; '
                  f'ScanOut "scan_out[{k}]"; ScanMasterClock {" ".join(chr(34) + c + chr(34) for c in clocks)}; '
                  f'ScanCells {" ".join(cells)}{last}; }}\n')
        write("}\n")
        write("Timing {\n")
        write("  WaveformTable \"shift\" { Period '10ns'; Waveforms {\n")
        write("    \"_pi\" { 01N { '0ns' D/U/N; } }\n")
        write("    \"_ctl\" { P { '0ns' D; '4ns' U; '8ns' D; } }\n")
        write("    \"_po\" { LHX { '0ns' X; '3ns' L/H/X; } } } }\n")
        # Only the shift table strobes, so the L and H that outputs keep after a shift compare nothing.
        write("  WaveformTable \"dead\" { Period '10ns'; Waveforms {\n")
        write("    \"_pi\" { 01N { '0ns' D/U/N; } }\n")
        write("    \"_po\" { LHX { '0ns' X; } } } }\n")
        for clock, (period, rise, fall) in (("clk", ("1ns", "250ps", "750ps")),
                                            ("reg_clk", ("5ns", "1250ps", "3750ps")),
                                            ("tck", ("20ns", "5ns", "15ns"))):
            write(f"  WaveformTable \"capture_{clock}\" {{ Period '{period}'; Waveforms {{\n")
            write("    \"_pi\" { 01N { '0ns' D/U/N; } }\n")
            write(f"    \"{clock}\" {{ P {{ '0ns' D; '{rise}' U; '{fall}' D; }} }}\n")
            write("    \"_po\" { LHX { '0ns' X; } } } }\n")
        write("}\n")
        write('PatternBurst "production_burst" { PatList { "production"; } }\n')
        write('PatternExec { PatternBurst "production_burst"; }\n')
        # The procedure leaves rst_n and reg_rst_n as the pattern set them before the Call, and
        # its first vector turns the strobes off, which the last shift of the previous Call left on.
        write("Procedures {\n")
        write('  "load_unload" {\n')
        write('    W "shift";\n')
        write('    V { "clk"=0; "reg_clk"=0; "tck"=0; "test_mode"=1; "scan_en"=1; "trst_n"=1; '
              f'"_so"={"X" * CHAINS}; }}\n')
        write(f'    Shift {{ V {{ "_si"={"#" * CHAINS}; "_so"={"#" * CHAINS}; "clk"=P; "reg_clk"=P; "tck"=P; }} }}\n')
        write("  }\n")
        write("}\n")

    def first_vector(self, write):
        values = []
        for bit, direction, role in self.model.ports:
            if direction != "in":
                continue
            if role.startswith("clock:"):
                values.append("0")
            elif role in ("test_mode", "scan_en", "trst") or role.startswith("reset:"):
                values.append("1")
            elif role.startswith("scan_in:") or role == "driven":
                values.append("0")
            else:
                values.append("N")
        write('Pattern "production" {\n')
        write('  W "dead";\n')
        write(f'  V {{ "_pi"={"".join(values)}; "_po"={"X" * len(self.outputs)}; }}\n')

    def scan_in(self, k, load):
        n = self.lengths[k]
        if load is None:
            return "0" * SHIFT_CYCLES
        value = int(load[::-1], 2) ^ self.in_mask[k]
        return "0" * (SHIFT_CYCLES - n) + format(value, f"0{n}b")

    def scan_out(self, k, expect):
        n = self.lengths[k]
        if expect is None:
            return "X" * SHIFT_CYCLES
        reverse = expect[::-1]
        value = int(reverse.replace("X", "0"), 2) ^ self.out_mask[k]
        text = format(value, f"0{n}b").translate(STROBE)
        if "X" in reverse:
            text = "".join("X" if e == "X" else c for e, c in zip(reverse, text))
        return text + "X" * (SHIFT_CYCLES - n)

    def call(self, write, loads, expects):
        write('  Call "load_unload" {\n')
        for k in range(CHAINS):
            write(f'    "scan_in[{k}]"={self.scan_in(k, loads.get(k) if loads else None)};\n')
        for k in range(CHAINS):
            write(f'    "scan_out[{k}]"={self.scan_out(k, expects.get(k) if expects else None)};\n')
        write("  }\n")

    @staticmethod
    def ctl(clock_pulse, scan_en, reset):
        chars = ["P" if clock_pulse == name else "0" for name in CONTROLS[:3]]
        return "".join(chars) + "1" + scan_en + reset[0] + reset[1] + "1"

    def pattern(self, write, pattern, previous_expect):
        write(f"  Ann {{* pattern {pattern.index} {pattern.cls} {pattern.clock} {pattern.pulses} *}}\n")
        write('  W "dead";\n')
        # The driven inputs take the pattern's values ahead of its load and keep them to the end
        # of its capture.
        driven = "".join(f' "{bit}"={pattern.driven[bit]};' for bit in self.driven)
        write(f'  V {{ "_ctl"={self.ctl(None, "1", pattern.reset)};{driven} }}\n')
        self.call(write, pattern.load, previous_expect)
        if pattern.pulses == "-":
            return
        write('  W "dead";\n')
        idle = self.ctl(None, "0", pattern.reset)
        for _ in range(DEAD_VECTORS):
            write(f'  V {{ "_ctl"={idle}; }}\n')
        pulse = self.ctl(pattern.clock, "0", pattern.reset)
        table = None
        for kind in pattern.pulses:
            wanted = "shift" if kind == "S" else f"capture_{pattern.clock}"
            if wanted != table:
                write(f'  W "{wanted}";\n')
                table = wanted
            write(f'  V {{ "_ctl"={pulse}; }}\n')

    def closing(self, write, previous_expect, reset):
        write("  Ann {* unload of the last pattern *}\n")
        write('  W "dead";\n')
        write(f'  V {{ "_ctl"={self.ctl(None, "1", reset)}; }}\n')
        self.call(write, None, previous_expect)
        write("}\n")


STROBE = str.maketrans("01", "LH")


def write_stil(model_path, patterns_path, out_path):
    model = ModelFile(model_path)
    shift_cycles(model)
    writer = Writer(model)
    temporary = f"{out_path}.tmp{os.getpid()}"
    counts = {}
    cycles = 0
    time_ns = 0.0
    try:
        with open(temporary, "w", buffering=1 << 20) as out:
            write = out.write
            writer.header(write)
            writer.first_vector(write)
            previous = None
            reset = ("1", "1")
            for pattern in read_patterns(patterns_path, writer.lengths, writer.driven):
                writer.pattern(write, pattern, previous)
                previous = pattern.expect
                reset = pattern.reset
                counts[pattern.cls] = counts.get(pattern.cls, 0) + 1
                for _, period in pattern_vectors(pattern):
                    cycles += 1
                    time_ns += period
            if previous is None:
                raise Failure(f"{patterns_path} holds no pattern")
            writer.closing(write, previous, reset)
            for _, period in closing_vectors():
                cycles += 1
                time_ns += period
        os.replace(temporary, out_path)
    finally:
        if os.path.exists(temporary):
            os.remove(temporary)
    return counts, cycles, time_ns


def main():
    parser = argparse.ArgumentParser(description="Write the ATPG patterns as STIL.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        counts, cycles, time_ns = write_stil(arguments.model, arguments.patterns, arguments.out)
    except (Failure, OSError) as error:
        print(f"stil: FAIL ({error})")
        return 1
    total = sum(counts.values())
    print(f"stil: {arguments.out} written: {total} patterns ("
          + ", ".join(f"{cls} {counts[cls]}" for cls in CLASS_PULSES if cls in counts)
          + f"), {cycles} vectors, {time_ns / 1000:.1f} us per block copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
