#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

STIL_TOKEN = re.compile(r'"([^"]*)"|(//[^\n]*)|(/\*.*?\*/)|(\{\*.*?\*\})|(\'[^\']*\')|([{};!=+/])|([^\s{};!=+/"\']+)', re.DOTALL)


class Failure(Exception):
    pass


# SCAN STRUCTURES
def stil_tokens(text):
    for match in STIL_TOKEN.finditer(text):
        string, line_comment, block_comment, annotation, expression, symbol, word = match.groups()
        if line_comment or block_comment or annotation:
            continue
        if symbol:
            yield "symbol", symbol
        elif word:
            yield "word", word
        elif expression:
            yield "expression", expression
        else:
            yield "string", string


def read_chains(path):
    with open(path) as file:
        text = file.read()
    start = re.search(r"^\s*ScanStructures\b", text, re.MULTILINE)
    if not start:
        raise Failure(f"{path} has no ScanStructures block")
    tokens = stil_tokens(text[start.end():])

    def take():
        try:
            return next(tokens)
        except StopIteration:
            raise Failure(f"{path}: ScanStructures ends early")

    if take() != ("symbol", "{"):
        raise Failure(f"{path}: ScanStructures is not followed by a block")
    chains = []
    while True:
        kind, value = take()
        if (kind, value) == ("symbol", "}"):
            break
        if (kind, value) != ("word", "ScanChain"):
            raise Failure(f"{path}: unexpected {value!r} in ScanStructures")
        kind, name = take()
        if kind != "string" or take() != ("symbol", "{"):
            raise Failure(f"{path}: ScanChain needs a quoted name and a block")
        chain = {"name": name, "length": None, "cells": [], "out": None}
        while True:
            kind, value = take()
            if (kind, value) == ("symbol", "}"):
                break
            if kind != "word":
                raise Failure(f"{path}: unexpected {value!r} in ScanChain {name}")
            words = []
            while True:
                token = take()
                if token == ("symbol", ";"):
                    break
                words.append(token)
            if value == "ScanLength":
                chain["length"] = int(words[0][1])
            elif value == "ScanCells":
                chain["cells"] = [text for kind, text in words if kind == "string"]
            elif value == "ScanOut" and words:
                chain["out"] = words[0][1]
            elif value not in ("ScanIn", "ScanMasterClock", "ScanSlaveClock"):
                raise Failure(f"{path}: ScanChain {name} has the unsupported statement {value}")
        if chain["length"] != len(chain["cells"]):
            raise Failure(f"{path}: ScanChain {name} has ScanLength {chain['length']} "
                          f"and {len(chain['cells'])} cells")
        chains.append(chain)
    if not chains:
        raise Failure(f"{path}: ScanStructures holds no chain")
    return chains


# TOP PORTS
def read_ports(path, top):
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
    header = re.compile(rf"^\s*module\s+{re.escape(top)}\b")
    ports = []
    inside = False
    with open(path, errors="replace") as file:
        for line in file:
            if not inside:
                inside = bool(header.match(line))
                continue
            if re.match(r"^\s*(endmodule|assign)\b", line) or re.match(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, vector, high, low, names = match.groups()
            if direction == "inout":
                raise Failure(f"{path}: the bidirectional port {names.strip()} cannot be driven by the testbench")
            width = 1
            if vector:
                if int(low) != 0 or int(high) < int(low):
                    raise Failure(f"{path}: port {names.strip()} is not declared [N:0]")
                width = int(high) + 1
            for name in names.split(","):
                name = name.strip()
                if not re.fullmatch(r"[A-Za-z_]\w*", name):
                    raise Failure(f"{path}: port name {name!r} is not read")
                ports.append((name, direction, width, vector is not None))
    if not inside:
        raise Failure(f"{path} has no module {top}")
    if not any(direction == "input" for _, direction, _, _ in ports):
        raise Failure(f"{path}: module {top} declares no input")
    return ports


def port_lines(top, ports):
    inputs = [port for port in ports if port[1] == "input"]
    outputs = [port for port in ports if port[1] == "output"]

    def declared(kind, width, vector):
        return f"{kind} [{width - 1}:0]" if vector else kind

    lines = ["// PORTS"]
    lines += [f"{declared('logic', width, vector)} {name};" for name, _, width, vector in inputs]
    lines += [f"{declared('wire ', width, vector)} {name};" for name, _, width, vector in outputs]
    lines += ["", f"{top} dut (.*);", "",
              f"localparam int INPUTS = {len(inputs)};", f"localparam int OUTPUTS = {len(outputs)};", "",
              "function automatic void input_port(int port, output string name, output int width);",
              "  case (port)"]
    lines += [f'    {n}: begin name = "{name}"; width = {width}; end' for n, (name, _, width, _) in enumerate(inputs)]
    lines += ["  endcase", "endfunction", "",
              "task automatic drive_port(int port, int index, logic value);", "  case (port)"]
    lines += [f"    {n}: {name}{'[index]' if vector else ''} = value;" for n, (name, _, _, vector) in enumerate(inputs)]
    lines += ["  endcase", "endtask", "",
              "function automatic void output_port(int port, output string name, output int width);",
              "  case (port)"]
    lines += [f'    {n}: begin name = "{name}"; width = {width}; end' for n, (name, _, width, _) in enumerate(outputs)]
    lines += ["  endcase", "endfunction", "",
              "function automatic logic sense_port(int port, int index);", "  case (port)"]
    lines += [f"    {n}: return {name}{'[index]' if vector else ''};" for n, (name, _, _, vector) in enumerate(outputs)]
    lines += ["  endcase", "  return 1'bx;", "endfunction", ""]
    return lines


# NETLIST MASTERS
def read_masters(path, wanted):
    masters = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path, errors="replace") as file:
        for line in file:
            match = instance.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                if name in wanted:
                    masters[name] = match.group(1)
    missing = sorted(wanted - set(masters))
    if missing:
        raise Failure(f"{len(missing)} scan cells are not in {path}, {missing[0]} among them")
    return masters


# STATE IN THE CELL MODELS
# A flop model is accepted when QN comes straight from a register, or its complement, that an
# edge-triggered block writes with a nonblocking assignment.
def state_registers(path, masters):
    with open(path) as file:
        text = file.read()
    found = {}
    for master in sorted(set(masters)):
        match = re.search(rf"^module {re.escape(master)}\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
        if not match:
            raise Failure(f"no model of {master} in {path}")
        body = match.group(0)
        output = re.search(r"^\s*assign\s+QN\s*=\s*(~?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", body, re.MULTILINE)
        if not output:
            raise Failure(f"the model of {master} does not drive QN from a register")
        inverted, register = output.group(1) == "", output.group(2)
        if not re.search(rf"^\s*reg\s+{register}\s*;", body, re.MULTILINE):
            raise Failure(f"the model of {master} drives QN from {register}, which is not a register")
        if not re.search(rf"always\s*@\s*\(\s*posedge[^)]*\)(?:(?!always).)*?\b{register}\s*<=", body, re.DOTALL):
            raise Failure(f"the model of {master} does not clock {register} on an edge")
        found[master] = (register, inverted)
    return found


# MACRO STATE
# Every variable that a macro model keeps (output registers and word arrays) is set unknown at
# each parallel load, because the shift clocks of a real load read and write the macros.
def macro_state(models, netlist):
    kept = {}
    for path in models:
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            variables = []
            for words, array in re.findall(r"(?:^|[(,;])\s*((?:output\s+)?logic\s*(?:\[[^\]]+\])?\s*\w+)\s*(\[[^\]]+\])?\s*(?=[;,)])",
                                           body, re.MULTILINE):
                variable = words.split()[-1].split("]")[-1]
                if array:
                    low, high = sorted(int(bound) for bound in array.strip("[]").split(":"))
                    variables.append((variable, (low, high)))
                elif words.startswith("output"):
                    variables.append((variable, None))
            if variables:
                kept[name] = (variables, body)
    instances = []
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, kept)) + r")\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(") if kept else None
    if pattern:
        with open(netlist, errors="replace") as file:
            for line in file:
                match = pattern.match(line)
                if match:
                    variables, body = kept[match.group(1)]
                    instances.append((match.group(2).lstrip("\\"), variables, macro_ports(match.group(1), body)))
    return instances


# MACRO CONTROLS
# The macro models hold their output and their words when an enable or address pin is X at a
# clock edge, where a real macro can read or write anything. The bench makes the output, and
# the word or every word that may have been written, X after such an edge.
MACRO_PORTS = {
    "fakeram7_": [{"clock": "clk", "enable": "ce_in", "write": "we_in", "address": "addr_in", "out": "rd_out"}],
    "fakeregfile_": [{"clock": "rclk", "enable": "ren_in", "address": "raddr_in", "out": "rdata_out"},
                     {"clock": "wclk", "enable": "wen_in", "address": "waddr_in"}],
}


def macro_ports(module, body):
    for prefix, ports in MACRO_PORTS.items():
        if module.startswith(prefix):
            for port in ports:
                for pin in port.values():
                    if not re.search(rf"\b{pin}\b", body):
                        raise Failure(f"the model of {module} has no pin {pin}")
            return ports
    raise Failure(f"no pin roles are known for the macro model {module}")


def macro_lines(macros):
    lines = ["// MACRO CONTROLS", "int macro_unknown_edges = 0;", ""]
    for number, (name, variables, ports) in enumerate(macros):
        macro = f"dut.\\{name} "
        words = [bounds for variable, bounds in variables if variable == "mem"]
        if len(words) != 1:
            raise Failure(f"the model of {name} keeps no word array mem")
        low, high = words[0]
        lines += [f"task automatic macro_forget_{number}(int word);", "  case (word)"]
        for word in range(low, high + 1):
            lines.append(f"    {word}: begin force {macro}.mem[{word}] = 'x; release {macro}.mem[{word}]; end")
        lines += ["    default:", f"      for (int each = {low}; each <= {high}; each++)",
                  f"        macro_forget_{number}(each);", "  endcase", "endtask", ""]
        for side, port in enumerate(ports):
            enable, address = f"{macro}.{port['enable']}", f"{macro}.{port['address']}"
            write = f"{macro}.{port['write']}" if "write" in port else None
            if "out" in port and write:
                reads = f"$isunknown({enable}) || ({enable} === 1'b1 && $isunknown({write}))"
                writes = f"{enable} !== 1'b0 && {write} !== 1'b0 && $isunknown({{{enable}, {write}, {address}}})"
            elif "out" in port:
                reads, writes = f"$isunknown({enable})", None
            else:
                reads, writes = None, f"{enable} !== 1'b0 && $isunknown({{{enable}, {address}}})"
            label = f"macro_{number}_{side}"
            lines += [f"always @(posedge {macro}.{port['clock']}) begin : {label}",
                      "  bit read_unknown;", "  bit write_unknown;", "  int word;",
                      f"  read_unknown = {reads or '0'};", f"  write_unknown = {writes or '0'};",
                      f"  word = $isunknown({address}) ? -1 : int'({address});",
                      "  if (read_unknown || write_unknown) begin",
                      "    macro_unknown_edges++;",
                      "    #1ps;"]
            if "out" in port:
                lines += [f"    if (read_unknown) begin", f"      force {macro}.{port['out']} = 'x;",
                          f"      release {macro}.{port['out']};", "    end"]
            if writes:
                lines += [f"    if (write_unknown)", f"      macro_forget_{number}(word);"]
            lines += ["  end", "end", ""]
    return lines


def write_include(path, top, ports, chains, masters, registers, macros):
    longest = max(len(chain["cells"]) for chain in chains)
    lines = port_lines(top, ports) + [
        "// SCAN CELLS",
        f"localparam int CELL_CHAINS = {len(chains)};",
        f"localparam int CELL_LONGEST = {longest};",
        "",
        "string cell_name [CELL_CHAINS][CELL_LONGEST];",
        "int    cell_length [CELL_CHAINS];",
        "logic  cell_load [CELL_CHAINS][CELL_LONGEST];",
        "logic  cell_unload [CELL_CHAINS][CELL_LONGEST];",
        "",
        "function automatic void cell_setup();",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"  cell_length[{index}] = {len(chain['cells'])};")
        for position, name in enumerate(chain["cells"]):
            lines.append(f'  cell_name[{index}][{position}] = "{name}";')
    lines += ["endfunction", "", "task automatic cell_deposit();"]
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["cells"]):
            register, inverted = registers[masters[name]]
            value = f"cell_load[{index}][{position}]"
            lines.append(f"  dut.\\{name} .{register} = {'~' if inverted else ''}{value};")
    lines += ["endtask", "", "task automatic cell_read();"]
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["cells"]):
            register, inverted = registers[masters[name]]
            lines.append(f"  cell_unload[{index}][{position}] = {'~' if inverted else ''}dut.\\{name} .{register};")
    # The macro models write these variables in always_ff blocks, so a force and release stands
    # in for a second procedural writer.
    lines += ["endtask", "", "task automatic cell_forget_macros();"]
    for name, variables, _ in macros:
        for variable, words in variables:
            for target in ([variable] if words is None else [f"{variable}[{word}]" for word in range(words[0], words[1] + 1)]):
                lines.append(f"  force dut.\\{name} .{target} = 'x;")
                lines.append(f"  release dut.\\{name} .{target};")
    lines += ["endtask", ""] + macro_lines(macros)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# BAD COPY
# The first expected bit of the last unload that has one is flipped in a copy of the STIL.
def flip_copy(path, out, chains):
    outputs = {}
    for index, chain in enumerate(chains):
        outputs[chain["out"]] = index
    parameter = re.compile(r'^\s*"([^"]+)"\s*=\s*([^;]*);')
    annotation = re.compile(r"Ann\s*\{\*\s*pattern\s+(\d+)\s+(\S+)")
    found = None
    annotated = loaded = None
    in_call = False
    with open(path) as file:
        for number, line in enumerate(file):
            match = annotation.search(line)
            if match:
                annotated = (int(match.group(1)), match.group(2))
            elif re.match(r"^\s*Call\s", line):
                in_call = True
                unloaded, loaded = loaded, annotated
                annotated = None
                chosen = False
            elif in_call and re.match(r"^\s*}\s*$", line):
                in_call = False
            elif in_call and not chosen:
                match = parameter.match(line)
                if match and match.group(1) in outputs and unloaded is not None:
                    data = match.group(2)
                    spots = [spot for spot, c in enumerate(data) if c in "LH"]
                    if spots:
                        found = (number, match.start(2) + spots[0], unloaded, outputs[match.group(1)], spots[0])
                        chosen = True
    if found is None:
        raise Failure(f"{path} has no expected scan_out bit")
    number, column, (pattern, kind), chain, cycle = found
    cells = chains[chain]["cells"]
    if cycle >= len(cells):
        raise Failure(f"{path}: an expected bit beyond chain {chain}")
    with open(path) as source, open(out, "w") as copy:
        for index, line in enumerate(source):
            if index == number:
                line = line[:column] + ("L" if line[column] == "H" else "H") + line[column + 1:]
            copy.write(line)
    position = len(cells) - 1 - cycle
    return f"pattern {pattern} ({kind}) chain {chain} position {position} {cells[position]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="ragwort_dbp")
    parser.add_argument("--cells", help="Verilog models of the kit's cells")
    parser.add_argument("--out", help="SV include to write")
    parser.add_argument("--models", nargs="*", help="macro models (default: tb/models)")
    parser.add_argument("--flip", help="write a copy of the STIL with one expected bit flipped instead")
    arguments = parser.parse_args()
    if not arguments.flip and not (arguments.netlist and arguments.cells and arguments.out):
        parser.error("--netlist, --cells and --out are needed without --flip")
    try:
        chains = read_chains(arguments.stil)
        if arguments.flip:
            print(f"flipped: {flip_copy(arguments.stil, arguments.flip, chains)}")
            return 0
        names = [name for chain in chains for name in chain["cells"]]
        if len(set(names)) != len(names):
            raise Failure(f"{arguments.stil}: a cell stands on two chains or twice on one")
        ports = read_ports(arguments.netlist, arguments.top)
        masters = read_masters(arguments.netlist, set(names))
        registers = state_registers(arguments.cells, masters.values())
        models = arguments.models
        if models is None:
            models = sorted(glob.glob(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "models", "*.sv")))
        macros = macro_state(models, arguments.netlist)
        write_include(arguments.out, arguments.top, ports, chains, masters, registers, macros)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"patterns-cells: FAIL ({error})")
        return 1
    states = ", ".join(sorted({register for register, _ in registers.values()}))
    print(f"patterns-cells: {len(ports)} ports, {len(names)} flops in {len(chains)} chains, {len(registers)} flop cells, "
          f"state in {states}, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
