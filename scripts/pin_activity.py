#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_activity.py  Net activity of a netlist run moved onto cell pins
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(module|endmodule|input|output|inout|wire)\b")
BIT_NAME = re.compile(r"^(\\\S+|[A-Za-z_]\w*(\[\d+\])?)$")

SAIF_INSTANCE = re.compile(r"^\(INSTANCE\s+(\S+)\s*$")
SAIF_NET_HEAD = re.compile(r"^\(NET\s*$")
SAIF_NET = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TC|IG|TB)\s+\d+\))+)\)$")
SAIF_FIELD = re.compile(r"\((T0|T1|TX|TZ|TC|IG|TB)\s+(\d+)\)")
SAIF_HEADER = re.compile(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION"
                         r"|DIVIDER|TIMESCALE|DURATION)\b")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# name as the netlist writes it, without Verilog's escape
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# name as SAIF writes it
def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


# OpenSTA matches an instance only by its plain name, so instance names are
# written without escapes and must not hold a character of SAIF's own.
def instance_name(name):
    if re.search(r"[\s()/\\]", name):
        fail(f"instance name {name} cannot stand in SAIF")
    return name


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Each cell pin is listed with the net it sits on. A bus pin joined to a
# concatenation is split into bits from its highest index down.
def read_netlist(path):
    pins = {}
    with open(path) as source:
        text = source.read()
    for statement in text.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"{path}: statement not understood: {statement.strip()[:80]}")
        name = plain(instance.group(2))
        connections = instance.group(3)
        found = CONNECTION.findall(connections + " ")
        if CONNECTION.sub("", connections + " ").replace(",", "").strip():
            fail(f"{path}: connections of {name} not understood")
        for pin, net in found:
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if not BIT_NAME.match(bit):
                        fail(f"{path}: bit {bit} of {name}.{pin} not understood")
                    pins.setdefault(name, []).append((f"{pin}[{len(bits) - 1 - index}]", plain(bit)))
            elif BIT_NAME.match(net):
                pins.setdefault(name, []).append((pin, plain(net)))
            else:
                fail(f"{path}: net {net} of {name}.{pin} not understood")
    return pins


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Only the nets of the scope itself are taken. The simulator leaves the
# kit's cells out of its file, because they are marked as cells, so their
# pins must come from the nets around them.
def read_activity(path, scope):
    header = []
    nets = {}
    levels = []
    in_nets = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line:
                continue
            if not levels and SAIF_HEADER.match(line):
                header.append(line)
                continue
            instance = SAIF_INSTANCE.match(line)
            if instance:
                levels.append(unescaped(instance.group(1)))
                in_nets = False
                continue
            if SAIF_NET_HEAD.match(line):
                in_nets = True
                continue
            if line == ")":
                if in_nets:
                    in_nets = False
                elif levels:
                    levels.pop()
                continue
            net = SAIF_NET.match(line)
            if net and in_nets:
                if levels == scope:
                    nets[unescaped(net.group(1))] = net.group(2).strip()
                continue
            fail(f"{path}:{number}: line not understood: {line[:80]}")
    return header, nets


def field(fields, key):
    for name, value in SAIF_FIELD.findall(fields):
        if name == key:
            return int(value)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="instance path of the design, with / between levels")
    parser.add_argument("--clock", required=True, help="clock port whose toggles must fill the window")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--window-ns", type=float, required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, nets = read_activity(args.activity, scope)
    if not nets:
        fail(f"{args.activity}: no net under {args.scope}")

    # window length and clock
    duration = None
    timescale_ps = None
    for line in header:
        if line.startswith("(DURATION"):
            duration = float(line.split()[1].rstrip(")"))
        timescale = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", line)
        if timescale:
            unit_ps = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[timescale.group(2)]
            timescale_ps = float(timescale.group(1)) * unit_ps
    if duration is None or timescale_ps is None:
        fail(f"{args.activity}: no DURATION or TIMESCALE")
    length_ns = duration * timescale_ps / 1000.0
    if abs(length_ns - args.window_ns) > 1.0:
        fail(f"{args.activity}: {length_ns:.1f} ns of activity, window is {args.window_ns:.1f} ns")
    if args.clock not in nets:
        fail(f"{args.activity}: no activity of {args.clock}")
    edges = field(nets[args.clock], "TC")
    expected = 2.0 * args.window_ns * 1000.0 / args.period_ps
    if abs(edges - expected) > 0.01 * expected:
        fail(f"{args.activity}: {args.clock} toggled {edges} times, {expected:.0f} expected")
    toggles = sum(field(fields, "TC") for name, fields in nets.items() if name != args.clock)
    if toggles == 0:
        fail(f"{args.activity}: nothing but {args.clock} toggled")

    # cell pins
    pins = read_netlist(args.netlist)
    missing = sorted({net for connections in pins.values() for _, net in connections if net not in nets})
    if missing:
        fail(f"{len(missing)} nets of the netlist have no activity, such as {' '.join(missing[:5])}")

    # pin activity
    with open(args.output, "w") as out:
        for line in header:
            if not line.startswith("(PROGRAM_NAME"):
                out.write(line + "\n")
        out.write('(PROGRAM_NAME "pin_activity.py")\n')
        for level in scope:
            out.write(f"(INSTANCE {escaped(level)}\n")
        out.write("(NET\n")
        for name, fields in nets.items():
            out.write(f"({escaped(name)} {fields})\n")
        out.write(")\n")
        for instance, connections in pins.items():
            out.write(f"(INSTANCE {instance_name(instance)}\n(NET\n")
            for pin, net in connections:
                out.write(f"({escaped(pin)} {nets[net]})\n")
            out.write(")\n)\n")
        out.write(")\n" * len(scope))
        out.write(")\n")

    count = sum(len(connections) for connections in pins.values())
    print(f"{args.output}: {count} pins of {len(pins)} instances, {length_ns:.0f} ns, "
          f"{edges} {args.clock} edges, {toggles} other toggles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
