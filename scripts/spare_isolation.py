#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_isolation.py  Spare cell outputs kept off the functional logic
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import subprocess
import sys

SPARE_PREFIX = "spare_"
DRIVING = ("output", "inout")
READING = ("input", "inout")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_GROUP = re.compile(r'(\w+)\s*\(\s*([^()]*?)\s*\)\s*\{|(\{)|(\})|\bdirection\s*:\s*"?(\w+)')
PIN_GROUPS = ("pin", "bus", "bundle")


def setup_liberty(setup, corner):
    script = (f"source {{{setup}}}\n"
              f"puts [join [concat [corner_libs {corner} $layout_flavours] $macro_libs] \\n]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    files = result.stdout.split()
    if result.returncode != 0 or not files:
        raise Unreadable(f"no Liberty list from {setup}: {result.stderr.strip()}")
    return files


def read_liberty(paths):
    """Pin directions as {cell: {pin: direction}}, bus and bundle names
    included."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"can't read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        # Only lines that open or close a group or give a direction are
        # parsed. A pattern over the tables' strings took 26 s for the SS set.
        stack = []
        for line in text.split("\n"):
            if "{" not in line and "}" not in line and "direction" not in line:
                continue
            for match in LIBERTY_GROUP.finditer(line):
                kind, names, bare, close, direction = match.groups()
                if kind:
                    stack.append((kind, [name.strip().strip('"') for name in names.split(",")]))
                elif bare:
                    stack.append(("", []))
                elif close:
                    if not stack:
                        raise Unreadable(f"unbalanced braces in {path}")
                    stack.pop()
                elif len(stack) >= 3 and stack[-1][0] in PIN_GROUPS and stack[-2][0] in ("cell",) + PIN_GROUPS:
                    cell = next(group[1][0] for group in reversed(stack) if group[0] == "cell")
                    pins = cells.setdefault(cell, {})
                    for pin in stack[-1][1]:
                        if pins.get(pin, direction) != direction:
                            raise Unreadable(f"{cell}/{pin} is {pins[pin]} and {direction} in the Liberty files")
                        pins[pin] = direction
                if kind == "cell":
                    cells.setdefault(stack[-1][1][0], {})
        if stack:
            raise Unreadable(f"unbalanced braces in {path}")
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Netlist:
    """One flat module: its port bits, vectors, instances as (master,
    name, {pin: [bits]}, offset) and the bit pairs joined by assign."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise Unreadable(f"can't read {path}: {error}")
        self.tokens = [(match.lastgroup, match.group(), match.start())
                       for match in TOKEN.finditer(self.text) if match.lastgroup]
        self.position = 0
        self.module = None
        self.ended = False
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []
        self.parse()

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, what):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise Unreadable(f"{self.path}:{self.line(offset)}: {what}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, text=None):
        token = self.peek()
        if token[0] == "end" or (text is not None and token[1] != text):
            self.fail(f"expected {text or 'more text'}, found {token[1] or 'the end'}")
        self.position += 1
        return token

    def identifier(self):
        kind, text, _ = self.take()
        if kind == "name":
            return text
        if kind == "escaped":
            return text[1:]
        self.fail(f"expected a name, found {text}")

    def number(self):
        kind, text, _ = self.take()
        if kind != "number" or "'" in text:
            self.fail(f"expected an index, found {text}")
        return int(text)

    def parse(self):
        while self.peek()[0] != "end":
            kind, text, _ = self.peek()
            if kind == "other":
                self.fail(f"unreadable text {text!r}")
            if text == "module":
                self.header()
            elif text == "endmodule":
                self.take()
                self.ended = True
            elif text in DECLARATIONS:
                self.declaration()
            elif text == "assign":
                self.assign()
            elif kind in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped") and self.peek(2)[1] == "(":
                self.instance()
            else:
                self.fail(f"unparsed statement at {text}")
        if self.module is None or not self.ended:
            raise Unreadable(f"{self.path}: no module, or one without endmodule")

    def header(self):
        self.take("module")
        if self.module is not None:
            self.fail("a second module, and only flat netlists are read")
        self.ended = False
        self.module = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DECLARATIONS:
                    self.fail("ports declared in the header")
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

    def declaration(self):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.identifier()
            if span:
                self.vectors[name] = span
            if kind in ("input", "output", "inout"):
                for bit in self.bits(name):
                    self.ports[bit] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits(self, name, span=None):
        span = span or self.vectors.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, text, _ = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                self.fail("replication in a connection")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            size = re.match(r"(\d*)'", text)
            return [None] * (int(size.group(1)) if size and size.group(1) else 1)
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return self.bits(name, (high, low))

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        self.aliases += [(a, b) for a, b in zip(left, right) if a is not None and b is not None]

    def instance(self):
        master = self.identifier()
        while True:
            offset = self.peek()[2]
            name = self.identifier()
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    self.fail(f"connection of {name} by position")
                self.take(".")
                pin = self.identifier()
                if pin in pins:
                    self.fail(f"pin {pin} of {name} connected twice")
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression()
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
                elif self.peek()[1] != ")":
                    self.fail(f"unparsed connection of {name}")
            self.take(")")
            self.instances.append((master, name, pins, offset))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")


# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

USED_HEADER = ["instance", "cell", "cluster", "function"]
USED_INSTANCE = re.compile(rf"^{SPARE_PREFIX}(\d+)_\w+$")
USED_CELL = re.compile(r"^\w+$")


def read_used(path):
    """Rows of the metal ECO's change list as {instance: (cell, cluster,
    function)}, in the list's order."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Unreadable(f"can't read the change list: {error}")
    used = {}
    header = False
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        where = f"{path}:{number}"
        fields = line.split(None, 3)
        if not header:
            if line.split() != USED_HEADER:
                raise Unreadable(f"{where}: the first row must be the header '{' '.join(USED_HEADER)}'")
            header = True
            continue
        if len(fields) < 4:
            raise Unreadable(f"{where}: instance, cell, cluster and function expected, found '{line.strip()}'")
        instance, cell, cluster, function = fields
        named = USED_INSTANCE.match(instance)
        if not named:
            raise Unreadable(f"{where}: instance {instance} is not named {SPARE_PREFIX}NNN_KIND")
        if not USED_CELL.match(cell):
            raise Unreadable(f"{where}: cell {cell} is no master name")
        if not cluster.isdigit() or int(cluster) != int(named.group(1)):
            raise Unreadable(f"{where}: cluster {cluster} is not the number in {instance}")
        if instance in used:
            raise Unreadable(f"{where}: {instance} is listed twice")
        used[instance] = (cell, cluster, function.strip())
    if not header:
        raise Unreadable(f"{path}: no header row")
    return used


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def joined(aliases):
    parent = {}

    def root(bit):
        while bit in parent:
            bit = parent[bit]
        return bit

    for first, second in aliases:
        first, second = root(first), root(second)
        if first != second:
            parent[first] = second
    return root


def main():
    parser = argparse.ArgumentParser(description="Fails when a spare cell's output reaches a kept cell or a port.")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("liberty", nargs="*")
    parser.add_argument("--setup", help="the flow's setup, whose Liberty files of the corner are read")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--allow-none", action="store_true", help="a netlist without spare cells passes")
    parser.add_argument("--used", metavar="LIST", help="change list of the spare cells a metal ECO uses")
    parser.add_argument("--print-used", action="store_true",
                        help="print the instance and cell of every row of the --used list, and stop")
    args = parser.parse_args()

    # The layout scripts read the change list through this option, so that
    # one parser holds its format.
    if args.print_used:
        try:
            if not args.used:
                raise Unreadable("--print-used needs --used LIST")
            used = read_used(args.used)
        except Unreadable as error:
            print(f"FAIL: {error}")
            return 1
        for name, (cell, _, _) in used.items():
            print(name, cell)
        return 0
    if not args.netlist:
        parser.error("the netlist is required")

    try:
        used = read_used(args.used) if args.used else {}
        paths = list(args.liberty)
        if args.setup:
            paths += setup_liberty(args.setup, args.corner)
        if not paths:
            raise Unreadable("no Liberty file given, so no pin has a direction")
        library = read_liberty(paths)
        netlist = Netlist(args.netlist)
    except Unreadable as error:
        print(f"FAIL: {error}")
        print(f"spare isolation: FAIL, {args.netlist} not checked")
        return 1

    # Pin directions
    problems = []
    unknown = {}
    for master, name, pins, offset in netlist.instances:
        if master not in library:
            unknown.setdefault(master, (name, offset))
            continue
        for pin in pins:
            if library[master].get(pin) not in DRIVING + READING:
                problems.append(f"pin {pin} of {master} ({name}, line {netlist.line(offset)}) "
                                f"is neither input nor output in the Liberty files")
    for master, (name, offset) in sorted(unknown.items()):
        problems.append(f"cell {master} ({name}, line {netlist.line(offset)}) is in no Liberty file")

    # Listed cells
    masters = {name: master for master, name, _, _ in netlist.instances}
    for name, (cell, _, _) in used.items():
        if name not in masters:
            problems.append(f"{name} of the change list {args.used} is not in the netlist")
        elif masters[name] != cell:
            problems.append(f"{name} is {masters[name]} in the netlist but {cell} in the change list {args.used}")

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"spare isolation: FAIL, {args.netlist} not checked")
        return 1

    # Spare outputs. Cells of the change list count as kept cells.
    def spare(name):
        return name.startswith(SPARE_PREFIX) and name not in used

    root = joined(netlist.aliases)
    spares = 0
    open_outputs = 0
    driven = {}
    for master, name, pins, _ in netlist.instances:
        if not spare(name):
            continue
        spares += 1
        for pin, direction in library[master].items():
            if direction not in DRIVING:
                continue
            bits = [bit for bit in pins.get(pin, []) if bit is not None]
            if not bits:
                open_outputs += 1
            for bit in bits:
                driven.setdefault(root(bit), []).append((bit, f"{name}/{pin}"))

    if spares == 0 and not args.allow_none:
        unlisted = "unlisted " if args.used else ""
        print(f"FAIL: no {unlisted}instance named {SPARE_PREFIX}* in {args.netlist}, "
              f"and --allow-none is not given")
        print(f"spare isolation: FAIL, {args.netlist} not checked")
        return 1

    # Kept readers and drivers, and ports
    reached = []
    for master, name, pins, _ in netlist.instances:
        if spare(name):
            continue
        for pin, bits in pins.items():
            direction = library[master][pin]
            for bit in bits:
                if bit is None or root(bit) not in driven:
                    continue
                if direction in READING:
                    reached.append((root(bit), f"is read by {name}/{pin}"))
                if direction in DRIVING:
                    reached.append((root(bit), f"is also driven by {name}/{pin}"))
    for bit, direction in netlist.ports.items():
        if root(bit) in driven:
            reached.append((root(bit), f"is the {direction} port {bit}"))

    for net, what in reached:
        for bit, source in driven[net]:
            print(f"FAIL: spare output net {bit} ({source}) {what}")
    nets = len(driven)
    if reached:
        bad = len({net for net, _ in reached})
        print(f"spare isolation: FAIL, {bad} of {nets} spare output nets reach kept cells or ports ({args.netlist})")
        return 1
    counted = f"{spares} unused spare cells checked, {len(used)} used by the change list" if args.used \
        else f"{spares} spare cells"
    print(f"spare isolation: {counted}, {nets} output nets checked, {open_outputs} outputs open, "
          f"all isolated ({args.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
