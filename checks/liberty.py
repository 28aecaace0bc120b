import functools
import gzip
import itertools
import re

CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
TOKEN = re.compile(r'''
    (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<attr>(?P<name>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;)
  | (?P<complex>\w+\s*\([^)]*\)\s*;)
  | (?P<close>\})
''', re.VERBOSE | re.DOTALL)
TIME_UNIT = re.compile(r'\btime_unit\s*:\s*"?\s*1\s*(ps|ns)\s*"?\s*;')
DEFAULT_MAX_TRANSITION = re.compile(r'\bdefault_max_transition\s*:\s*([0-9.eE+-]+)\s*;')
PICOSECONDS = {"ps": 1.0, "ns": 1000.0}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as file:
        return file.read()


def parse_group(text, start, kind, args):
    root = Group(kind, args)
    stack = [root]
    for match in TOKEN.finditer(text, start):
        if match.group("open"):
            group = Group(match.group("group"), match.group("args").strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("attr"):
            stack[-1].attributes[match.group("name")] = match.group("value").strip().strip('"')
        elif match.group("close"):
            stack.pop()
            if not stack:
                return root
    raise ValueError(f"cell {args} is not closed")


class Library:
    # Where several files define a cell, the first one wins.

    def __init__(self, paths, wanted=None):
        self.cells = {}
        self.default_max_transition_ps = {}
        for path in paths:
            text = read_text(path)
            unit = TIME_UNIT.search(text)
            if not unit:
                raise ValueError(f"{path}: no time_unit of 1ps or 1ns")
            scale = PICOSECONDS[unit.group(1)]
            default = DEFAULT_MAX_TRANSITION.search(text)
            for match in CELL_HEADER.finditer(text):
                name = match.group(1)
                if name in self.cells or (wanted is not None and name not in wanted):
                    continue
                cell = parse_group(text, match.end(), "cell", name)
                cell.library = path
                cell.time_scale = scale
                cell.default_max_transition_ps = float(default.group(1)) * scale if default else None
                self.cells[name] = cell

    def cell(self, name):
        if name not in self.cells:
            raise KeyError(f"cell {name} is in none of the Liberty files")
        return self.cells[name]


def pins(cell):
    found = {}
    for group in cell.groups:
        if group.kind == "pin":
            found[group.args] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                found[pin.args] = pin
    return found


def max_transition_ps(cell, pin_name):
    pin = pins(cell).get(pin_name)
    if pin is not None and "max_transition" in pin.attributes:
        return float(pin.attributes["max_transition"]) * cell.time_scale
    return cell.default_max_transition_ps


# BOOLEAN FUNCTIONS
# Liberty writes NOT as a leading ! or a trailing ', AND as *, & or a space, OR as + or |,
# and XOR as ^. Values are 0, 1 or None for unknown.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, constant, symbol in FUNCTION_TOKEN.findall(text):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("constant", int(constant)))
            elif symbol.strip():
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read the function {text!r}")
        self.inputs = sorted({value for kind, value in self.tokens if kind == "name"})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in (("symbol", "+"), ("symbol", "|")):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == ("symbol", "^"):
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("symbol", "*"), ("symbol", "&")):
                self.take()
            elif not (kind in ("name", "constant") or (kind, value) in (("symbol", "!"), ("symbol", "("))):
                return node
            node = ("and", node, self.parse_not())

    def parse_not(self):
        if self.peek() == ("symbol", "!"):
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == ("symbol", "'"):
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        kind, value = self.take()
        if kind == "name":
            return ("name", value)
        if kind == "constant":
            return ("constant", value)
        if (kind, value) == ("symbol", "("):
            node = self.parse_or()
            if self.take() != ("symbol", ")"):
                raise ValueError(f"unbalanced brackets in {self.text!r}")
            return node
        raise ValueError(f"cannot read the function {self.text!r}")

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return values.get(node[1])
        if kind == "constant":
            return node[1]
        if kind == "not":
            value = self.evaluate(values, node[1])
            return None if value is None else 1 - value
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            if left == 0 or right == 0:
                return 0
            return None if left is None or right is None else 1
        if kind == "or":
            if left == 1 or right == 1:
                return 1
            return None if left is None or right is None else 0
        return None if left is None or right is None else left ^ right

    def settle(self, values):
        value = self.evaluate(values)
        if value is not None:
            return value
        unknown = [name for name in self.inputs if values.get(name) is None]
        if len(unknown) > 10:
            return None
        seen = set()
        for combination in itertools.product((0, 1), repeat=len(unknown)):
            trial = dict(values)
            trial.update(zip(unknown, combination))
            seen.add(self.evaluate(trial))
            if len(seen) > 1:
                return None
        return seen.pop()

    def follows(self, values):
        unknown = [name for name in self.inputs if values.get(name) is None]
        if len(unknown) > 10:
            return None
        for candidate in unknown:
            others = [name for name in unknown if name != candidate]
            senses = set()
            for combination in itertools.product((0, 1), repeat=len(others)):
                trial = dict(values)
                trial.update(zip(others, combination))
                trial[candidate] = 0
                low = self.evaluate(trial)
                trial[candidate] = 1
                high = self.evaluate(trial)
                senses.add((low, high))
            if senses == {(0, 1)}:
                return candidate, False
            if senses == {(1, 0)}:
                return candidate, True
        return None


@functools.lru_cache(maxsize=None)
def function(text):
    return Function(text)
