#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import random
import re
import shutil
import statistics
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from plant_faults import Failure, NetlistText, output_pins, read_faults

TIES = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
BUFFER = ("BUFx2_ASAP7_75t_R", "A", "Y")
PROBE = "planted_probe"

# A slow-to-rise fault shows only as a 0 where the good value is 1, in some capture cycles,
# so the stuck-at-0 fault of its site covers it, and the stuck-at-1 fault covers slow to fall.
# A site that holds one value in every capture cycle never launches a transition, which
# covers both transition faults there. Either proof is enough.
STUCK_VALUE = {"sa0": 0, "str": 0, "sa1": 1, "stf": 1}


def claims(fault):
    value = STUCK_VALUE[fault["model"]]
    if fault["model"] in ("sa0", "sa1"):
        return [("stuck", value)]
    return [("stuck", value), ("constant", 0), ("constant", 1)]


def claim_name(claim):
    return f"sa{claim[1]}" if claim[0] == "stuck" else f"constant {claim[1]}"


# SAMPLE
def sample(faults, classes, count, seed):
    groups = collections.defaultdict(list)
    for fault in faults:
        if fault["class"] in classes:
            groups[(fault["class"], fault["cause"], fault["model"])].append(fault)
    available = {key: len(members) for key, members in groups.items()}
    generator = random.Random(seed)
    keys = sorted(groups)
    for key in keys:
        generator.shuffle(groups[key])
    chosen = []
    while len(chosen) < count and any(groups[key] for key in keys):
        for key in keys:
            if groups[key] and len(chosen) < count:
                chosen.append(groups[key].pop())
    return chosen, available


# OBSERVATION
# The tester sees the chain flops through the unload and nothing else, so every output but
# scan_out becomes an internal wire in both netlists.
def masked_outputs(text, top, kept):
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        raise Failure(f"no module {top} with a port list")
    declarations = list(re.finditer(r"^(\s*)output\s+(\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M))
    masked = {found.group(3) for found in declarations} - set(kept)
    if not masked:
        raise Failure(f"module {top} has no output to mask")
    ports = [port.strip() for port in header.group(1).split(",")]
    remaining = [port for port in ports if port not in masked]
    parts = [text[:header.start(1)], ", ".join(remaining)]
    position = header.end(1)
    for found in declarations:
        if found.group(3) in masked:
            parts.append(text[position:found.start()])
            parts.append(f"{found.group(1)}wire {found.group(2) or ''}{found.group(3)};")
            position = found.end()
    parts.append(text[position:])
    return "".join(parts), sorted(masked)


# FAULTY NETLIST
def faulty(netlist, fault, outputs):
    """The netlist with the site stuck: an input pin is tied, an output pin is cut from its
    net and the net is tied."""
    instance, pin = fault["instance"], fault["pin"]
    span = netlist.pin(instance, pin)
    net = netlist.net(instance, pin)
    is_output = pin in outputs.get(netlist.master(instance), ())
    if not net:
        # An output that drives nothing changes nothing when stuck, and the proof compares
        # the netlist with itself.
        if is_output:
            return netlist.text, "open output"
        raise Failure(f"fault {fault['id']}: input pin {instance}/{pin} is not connected")
    cell, tie_pin = TIES[STUCK_VALUE[fault["model"]]]
    if is_output:
        declarations = [" wire planted_open;\n"]
        statements = [f" {cell} planted_tie (.{tie_pin}({net}));\n"]
        return netlist.edited({span: "planted_open"}, declarations, statements), "output"
    declarations = [" wire planted_constant;\n"]
    statements = [f" {cell} planted_tie (.{tie_pin}(planted_constant));\n"]
    return netlist.edited({span: "planted_constant"}, declarations, statements), "input"


def constant_site(netlist, fault, value, top):
    """Both netlists get one more output: the site's net in the netlist as built, a tie cell
    of the value in the other. They are equal only where the site never leaves the value."""
    net = netlist.net(fault["instance"], fault["pin"])
    if not net:
        raise Failure(f"fault {fault['id']}: pin {fault['instance']}/{fault['pin']} is not connected")
    cell, tie_pin = TIES[value]
    master, input_pin, output_pin = BUFFER
    site = netlist.edited({}, [f" output {PROBE};\n"], [f" {master} planted_buffer (.{input_pin}({net}), .{output_pin}({PROBE}));\n"])
    tied = netlist.edited({}, [f" output {PROBE};\n"], [f" {cell} planted_tie (.{tie_pin}({PROBE}));\n"])
    return with_port(site, top), with_port(tied, top)


def with_port(text, top):
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    return text[:header.end()] + f"{PROBE}, " + text[header.end():]


def place_inputs(folder, good, text, note):
    """good is the path of the netlist as built, or the text of a netlist of its own."""
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    if "\n" not in good:
        try:
            os.link(good, os.path.join(inputs, "good.v"))
        except OSError:
            shutil.copyfile(good, os.path.join(inputs, "good.v"))
    else:
        with open(os.path.join(inputs, "good.v"), "w") as file:
            file.write(good)
    with open(os.path.join(inputs, "faulty.v"), "w") as file:
        file.write(text)
    with open(os.path.join(folder, "claim.txt"), "w") as file:
        file.write(note + "\n")


# PROOF RUNS
PROOF_LINE = re.compile(r"^proof: (equal|different|undecided)\b.*$", re.M)


def prove(command, folder, timeout):
    start = time.time()
    environment = dict(os.environ, FAULT_PROOF=os.path.abspath(folder))
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=timeout, env=environment)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"proof: undecided (no answer within {timeout} s)\n"
    seconds = time.time() - start
    with open(os.path.join(folder, "proof.log"), "w") as log:
        log.write(output)
    lines = PROOF_LINE.findall(output)
    if len(lines) != 1:
        return "undecided", f"proof: undecided ({len(lines)} verdict lines from the proof command)", seconds
    return lines[0], PROOF_LINE.search(output).group(0), seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ragwort_dbp")
    parser.add_argument("--observed", nargs="+", default=["scan_out"], help="outputs the tester strobes")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prove", required=True, help="command that proves the folder in $FAULT_PROOF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--classes", nargs="+", default=["UD", "AU"])
    parser.add_argument("--count", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    started = time.time()

    try:
        faults = read_faults(arguments.faults)
        chosen, available = sample(faults, set(arguments.classes), arguments.count, arguments.seed)
        if not chosen:
            raise Failure(f"{arguments.faults} has no fault classed {' or '.join(arguments.classes)}")
        if not os.path.exists(arguments.netlist):
            raise Failure(f"netlist {arguments.netlist} is missing")
        os.makedirs(arguments.work, exist_ok=True)
        with open(arguments.netlist) as file:
            text, masked = masked_outputs(file.read(), arguments.top, arguments.observed)
        good = os.path.abspath(os.path.join(arguments.work, "good.v"))
        with open(good, "w") as file:
            file.write(text)
        netlist = NetlistText(good, arguments.top)
        outputs = output_pins(arguments.liberty, {netlist.master(fault["instance"]) for fault in chosen})

        # Faults of one site share their proofs.
        proofs = {}
        for fault in chosen:
            if netlist.master(fault["instance"]) != fault["celltype"]:
                raise Failure(f"fault {fault['id']}: {fault['instance']} is a {netlist.master(fault['instance'])}, "
                              f"the list says {fault['celltype']}")
            fault["proofs"] = []
            for claim in claims(fault):
                if claim[0] == "constant" and not netlist.net(fault["instance"], fault["pin"]):
                    continue
                key = (fault["instance"], fault["pin"]) + claim
                if key not in proofs:
                    folder = os.path.join(arguments.work, f"proof_{len(proofs):03d}")
                    note = f"{fault['instance']}/{fault['pin']} {claim_name(claim)}"
                    if claim[0] == "stuck":
                        text, planted = faulty(netlist, fault, outputs)
                        place_inputs(folder, good, text, f"{note} ({planted})")
                    else:
                        site, tied = constant_site(netlist, fault, claim[1], arguments.top)
                        place_inputs(folder, tied, site, note)
                    proofs[key] = {"folder": folder, "claim": claim}
                fault["proofs"].append(proofs[key])
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"check-fault-proofs: FAIL ({error})")
        return 1
    print(f"observed: the chain flops' next states and {', '.join(arguments.observed)}; "
          f"{len(masked)} other outputs masked")

    folders = [proof["folder"] for proof in proofs.values()]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip(folders, pool.map(lambda folder: prove(arguments.prove, folder, arguments.timeout), folders)))

    print("id  model  class  cause  site  verdicts")
    tally = collections.defaultdict(collections.Counter)
    proved_by = collections.Counter()
    failed = []
    for fault in chosen:
        verdicts = [(proof["claim"], results[proof["folder"]]) for proof in fault["proofs"]]
        shown = ", ".join(f"{claim_name(claim)} {result[0]}" for claim, result in verdicts)
        print(f"{fault['id']}  {fault['model']}  {fault['class']}  {fault['cause']}  "
              f"{fault['instance']}/{fault['pin']}  {shown}")
        equal = [claim for claim, result in verdicts if result[0] == "equal"]
        # A proof that ends without an answer fails the fault even where another one holds.
        undecided = [result for _, result in verdicts if result[0] == "undecided"]
        verdict = "undecided" if undecided else "equal" if equal else "different"
        tally[(fault["class"], fault["cause"], fault["model"])][verdict] += 1
        if verdict == "equal":
            proved_by[equal[0][0]] += 1
        else:
            first = undecided[0] if undecided else verdicts[0][1]
            failed.append((fault, first[1]))
    # Netlists are kept only for the faults that failed.
    kept = {proof["folder"] for fault, _ in failed for proof in fault["proofs"]}
    for folder in results:
        if folder not in kept:
            shutil.rmtree(os.path.join(folder, "in"), ignore_errors=True)

    print("class cause model: proved of sampled, of all")
    for key in sorted(available):
        print(f"  {' '.join(key)}: {tally[key]['equal']} of {sum(tally[key].values())}, of {available[key]}")
    seconds = [result[2] for result in results.values()]
    timing = (f"{len(results)} proofs, {min(seconds):.0f} to {max(seconds):.0f} s a proof, median "
              f"{statistics.median(seconds):.0f} s, {time.time() - started:.0f} s in all, {arguments.jobs} at a time")
    print(f"time: {timing}")
    print(f"proved by a stuck-at proof: {proved_by['stuck']}, by a constant site: {proved_by['constant']}")
    for fault, line in failed:
        print(f"not proved: {fault['id']} {fault['model']} at {fault['instance']}/{fault['pin']} "
              f"({fault['class']} {fault['cause']}): {line}")
    if failed:
        different = sum(1 for _, line in failed if line.startswith("proof: different"))
        first = failed[0][0]
        print(f"check-fault-proofs: FAIL ({len(failed)} of {len(chosen)} faults not proved undetectable, "
              f"{different} of them not equal; {first['id']} {first['model']} at {first['instance']}/{first['pin']} first)")
        return 1
    print(f"check-fault-proofs: PASS ({len(chosen)} of {len(chosen)} faults proved undetectable; {timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
