#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plant_faults  # noqa: E402
from plant_faults import Failure, NetlistText, Stil  # noqa: E402

# STALE VALUE
# Between the first capture pulse and the end of the capture, the pin sees the value its net
# had just before the previous pulse, so a change launched at one pulse arrives only after the
# next. The first pulse after a load sees the net as it is. The held value moves on 1 ps after
# each pulse, once every flop has sampled. With +stale_window_ps=N the pin is let go N ps after
# a pulse, for a generator that trusts a pulse that follows a long cycle. The counts are shared
# by all instances and shown once at the end of the run.
STALE_MODULE = """
module ragwort_stale_through #(parameter bit REPORT = 0) (input a, input clk, input scan_en, output y);
  timeunit 1ns;
  timeprecision 1ps;
  logic held;
  bit   holding = 1'b0;
  int   window_ps = 0;
  int   pulse = 0;
  initial
    void'($value$plusargs("stale_window_ps=%d", window_ps));
  assign y = holding ? held : a;
  always @(posedge clk)
    if (scan_en === 1'b0) begin
      logic sampled;
      sampled = a;
      if (holding) begin
        ragwort_stale_count::pulses++;
        if (held !== sampled)
          ragwort_stale_count::forced++;
      end
      #1ps;
      held = sampled;
      holding = 1'b1;
      pulse++;
      if (window_ps > 0)
        fork
          automatic int mine = pulse;
          begin
            #(window_ps * 1ps);
            if (pulse == mine)
              holding = 1'b0;
          end
        join_none
    end
  always @(scan_en)
    if (scan_en !== 1'b0)
      holding = 1'b0;
  final
    if (REPORT)
      $display("stale: %0d pin pulses after the first of a capture, %0d of them with a stale value",
               ragwort_stale_count::pulses, ragwort_stale_count::forced);
endmodule
"""
COUNT_PACKAGE = """package ragwort_stale_count;
  int pulses = 0;
  int forced = 0;
endpackage

"""


# THROUGH-PINS
# A masks file gives them as "through<TAB>instance/pin" among its other records, and a list
# file holds one instance/pin a line.
def read_through(path):
    if not os.path.exists(path):
        raise Failure(f"through-pin file {path} is missing")
    pins = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "through":
            if len(fields) != 2:
                raise Failure(f"{path} line {number}: cannot read {text!r}")
            text = fields[1].strip()
        elif len(fields) > 1:
            continue
        elif " " in text:
            raise Failure(f"{path} line {number}: cannot read {text!r}")
        name = text.replace("\\", "")
        instance, slash, pin = name.rpartition("/")
        if not slash or not instance or not pin:
            raise Failure(f"{path} line {number}: {text} is not instance/pin")
        pins.append((instance, pin))
    if not pins:
        raise Failure(f"{path} names no through-pin")
    if len(set(pins)) != len(pins):
        raise Failure(f"{path} names a through-pin twice")
    return pins


def write_netlist(arguments):
    pins = read_through(arguments.through)
    netlist = NetlistText(arguments.netlist, arguments.top)
    masters = {netlist.master(instance) for instance, _ in pins}
    outputs = plant_faults.output_pins(arguments.liberty, masters)
    spans = {}
    declarations = []
    statements = []
    for number, (instance, pin) in enumerate(pins):
        master = netlist.master(instance)
        if master not in outputs:
            raise Failure(f"no Liberty for {master} ({instance})")
        if pin in outputs[master]:
            raise Failure(f"{instance}/{pin} is an output of {master}")
        span = netlist.pin(instance, pin)
        net = netlist.net(instance, pin)
        if span is None or not net:
            raise Failure(f"{instance}/{pin} is not connected")
        wire = f"stale_{number:04d}"
        spans[span] = wire
        declarations.append(f" wire {wire};\n")
        statements.append(f" ragwort_stale_through #(.REPORT({int(number == 0)})) stale_through_{number:04d} "
                          f"(.a({net}), .clk({arguments.clock}), .scan_en({arguments.scan_enable}), .y({wire}));\n")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as file:
        file.write(COUNT_PACKAGE + netlist.edited(spans, declarations, statements) + STALE_MODULE)
    print(f"stale paths: {len(pins)} through-pins of {len(masters)} cell types held stale in {arguments.out}")

    if arguments.patterns:
        stil = Stil(arguments.stil)
        text = arguments.patterns
        if os.path.exists(text):
            text = " ".join(line.split("#")[0] for line in open(text))
        selection = [int(index) for index in text.replace(",", " ").split()]
        if not selection:
            raise Failure(f"no pattern index in {arguments.patterns}")
        missing = [index for index in selection if index not in stil.patterns]
        if missing:
            raise Failure(f"{arguments.stil} has no pattern {missing[0]}")
        with open(arguments.stil_out, "w") as file:
            file.write(stil.subset(selection))
        print(f"stale paths: patterns {', '.join(map(str, selection))} of {arguments.stil} in {arguments.stil_out}")


# RUN
STALE_LINE = re.compile(r"^stale: (\d+) pin pulses after the first of a capture, (\d+) of them with a stale value$", re.M)


def judge(arguments):
    start = time.time()
    try:
        result = subprocess.run(arguments.simulate, shell=True, capture_output=True, text=True,
                                timeout=arguments.timeout)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, status = f"timed out after {arguments.timeout} s\n", None
    with open(arguments.log, "w") as log:
        log.write(f"# {arguments.simulate}\n{output}")
    seconds = time.time() - start
    verdicts = re.findall(r"^PATTERNS (PASS|FAIL): (.*)$", output, re.M)
    counts = STALE_LINE.findall(output)
    for line in re.findall(r"^mismatch: .*$", output, re.M)[:8]:
        print(line)
    if status is None or len(verdicts) != 1:
        raise Failure(f"exit {status} and {len(verdicts)} verdict lines; log {arguments.log}")
    if len(counts) != 1:
        raise Failure(f"the run shows no count of stale values (log {arguments.log})")
    pulses, forced = map(int, counts[0])
    summary = f"{pulses} pin pulses after the first, {forced} with a stale value"
    if verdicts[0][0] == "FAIL" or status != 0:
        raise Failure(f"the patterns rely on a value launched at the pulse before: {verdicts[0][1]}; {summary}; "
                      f"log {arguments.log}")
    if pulses == 0:
        raise Failure(f"no capture pulse after the first reached a through-pin, so nothing was checked; "
                      f"log {arguments.log}")
    print(f"patterns-sim-stale: PASS ({verdicts[0][1]}; {summary}; {seconds:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description="Pattern run with the two-cycle through-pins held at stale values.")
    parser.add_argument("--through", help="masks file or list of instance/pin")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="ragwort_dbp")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--out", help="netlist with the stale holds")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--stil")
    parser.add_argument("--patterns", help="indices of the patterns to keep, written to --stil-out")
    parser.add_argument("--stil-out")
    parser.add_argument("--simulate", help="command that runs the patterns on the netlist written before")
    parser.add_argument("--log")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    try:
        if arguments.simulate:
            if not arguments.log:
                parser.error("--simulate needs --log")
            judge(arguments)
        else:
            for option in ("through", "netlist", "liberty", "out"):
                if not getattr(arguments, option):
                    parser.error(f"--{option} is needed to write the netlist")
            if arguments.patterns and not (arguments.stil and arguments.stil_out):
                parser.error("--patterns needs --stil and --stil-out")
            write_netlist(arguments)
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"patterns-sim-stale: FAIL ({error})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
