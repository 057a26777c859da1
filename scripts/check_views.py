#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Hand-off views read back against the netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

STREAM_PREFIXES = ("ingress_", "egress_")
STREAM_CLOCK = "core_clk"
SUPPLY_LAYER = "M9"
CORNERS = ("ss", "tt", "ff")
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")

faults = []


def fault(text):
    faults.append(text)
    print("FAIL: " + text)


def listed(names, limit=8):
    names = sorted(names)
    more = len(names) - limit
    return " ".join(names[:limit]) + (f" and {more} more" if more > 0 else "")


# ----------------------------------------------------------------------------
# Netlist and SDC
# ----------------------------------------------------------------------------

def read_netlist(path, design):
    """Port bits of the top module as {name: direction}, their declarations,
    the nets that reach any instance, and the nets held constant by tie
    cells, directly or through buffers and inverters."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{re.escape(design)}\b.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fault(f"no module {design} in {path}")
        return {}, [], set(), set()

    declaration = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)$")
    instance = re.compile(r"^(\S+)\s+(\S+)\s*\((.*)\)$", re.S)
    ports = {}
    declarations = []
    connected = set()
    drivers = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        if re.match(r"^(input|output|inout)\b", statement):
            found = declaration.match(statement)
            if not found:
                fault(f"unparsed port declaration in {path}: {statement}")
                continue
            declarations.append(found.groups())
            direction, msb, lsb, name = found.groups()
            if msb is None:
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
            continue
        found = instance.match(statement)
        if not found:
            fault(f"unparsed statement in {path}: {statement[:80]}")
            continue
        master, _, body = found.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body) if net.strip()}
        for pin, net in pins.items():
            connected.add(net)
            if pin in ("Y", "H", "L"):
                drivers[net] = (master, pins)

    constant = {net for net, (master, _) in drivers.items() if master.startswith("TIE")}
    grown = True
    while grown:
        grown = False
        for net, (master, pins) in drivers.items():
            if net not in constant and master.startswith(("BUF", "INV")) and pins.get("A") in constant:
                constant.add(net)
                grown = True

    if not ports:
        fault(f"no ports in module {design} of {path}")
    return ports, declarations, connected, constant


def sdc_clocks(path):
    clocks = []
    with open(path) as handle:
        for line in handle:
            if not line.lstrip().startswith("create_clock"):
                continue
            match = re.search(r"\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]", line)
            if match:
                clocks.append(match.group(1))
            else:
                fault(f"unparsed create_clock in {path}: {line.strip()}")
    if not clocks:
        fault(f"no clock in {path}")
    return clocks


def write_wrapper(path, design, declarations):
    names = [name for _, _, _, name in declarations]
    lines = [f"module views_check ({', '.join(names)});"]
    for direction, msb, lsb, name in declarations:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {design} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

def read_back(tool, mode, view, out, env):
    """Runs check_views.tcl on a view and returns its lines, split into words."""
    env = dict(os.environ, CHECK_MODE=mode, CHECK_OUT=out, **env)
    if os.path.exists(out):
        os.remove(out)
    log = out + ".log"
    with open(log, "w") as handle:
        result = subprocess.run([tool, "-no_init", "-exit", TCL], env=env, stdout=handle, stderr=subprocess.STDOUT)
    lines = []
    if os.path.exists(out):
        with open(out) as handle:
            lines = [line.split() for line in handle if line.strip()]
    if result.returncode != 0 or not lines or lines[-1] != ["done"]:
        fault(f"{tool} did not read {view} to the end (see {log})")
    return lines[:-1] if lines and lines[-1] == ["done"] else lines


def compare_pins(view, found, netlist):
    missing = set(netlist) - set(found)
    extra = set(found) - set(netlist)
    if missing:
        fault(f"{view} lacks {len(missing)} ports of the netlist: {listed(missing)}")
    if extra:
        fault(f"{view} has {len(extra)} pins that the netlist lacks: {listed(extra)}")
    turned = [name for name in set(found) & set(netlist) if found[name] != netlist[name]]
    if turned:
        fault(f"{view} gives {len(turned)} pins another direction than the netlist: {listed(turned)}")


def check_lef(path, design, setup, work, netlist):
    lines = read_back("openroad", "lef", path, os.path.join(work, "lef.txt"),
                      {"CHECK_LEF": path, "CHECK_DESIGN": design, "CHECK_SETUP": setup})
    levels = {}
    signals = {}
    supplies = {}
    blocked = set()
    size = None
    for words in lines:
        kind = words[0]
        if kind == "class" and len(words) == 2:
            if words[1] != "BLOCK":
                fault(f"{path} gives class {words[1]}, not BLOCK")
        elif kind == "size" and len(words) == 3:
            size = [float(words[1]), float(words[2])]
        elif kind == "routing_layer" and len(words) == 3:
            levels[words[1]] = int(words[2])
        elif kind == "pin" and len(words) == 5:
            name, direction, use, layers = words[1:]
            if layers == "-":
                fault(f"{path}: pin {name} has no shape")
            if use == "SIGNAL":
                signals[name] = direction.lower()
            elif use in ("POWER", "GROUND"):
                supplies[name] = (use, set(layers.split(",")))
            else:
                fault(f"{path}: pin {name} has use {use}")
        elif kind == "obstruction" and len(words) == 2:
            blocked.add(words[1])
        else:
            fault(f"unparsed line from {path}: {' '.join(words)}")

    if not lines:
        return
    if not size or min(size) <= 0:
        fault(f"{path} has no size")
        size = [0, 0]
    compare_pins(path, signals, netlist)

    uses = {use for use, _ in supplies.values()}
    for use in ("POWER", "GROUND"):
        if use not in uses:
            fault(f"{path} has no {use.lower()} pin")
    for name, (use, layers) in sorted(supplies.items()):
        if layers != {SUPPLY_LAYER}:
            fault(f"{path}: supply pin {name} lies on {','.join(sorted(layers))}, not {SUPPLY_LAYER} alone")

    if SUPPLY_LAYER not in levels:
        fault(f"the technology has no layer {SUPPLY_LAYER}")
        return
    open_layers = [layer for layer, level in levels.items() if level <= levels[SUPPLY_LAYER] and layer not in blocked]
    if open_layers:
        fault(f"{path} has no obstruction on {' '.join(sorted(open_layers))}")
    print(f"{path}: {len(signals)} signal pins, supply pins {' '.join(sorted(supplies))} on {SUPPLY_LAYER}, "
          f"size {size[0]} x {size[1]} um")


def check_lib(path, corner, design, work, wrapper, netlist, clocks, idle):
    lines = read_back("sta", "lib", path, os.path.join(work, f"{corner}.txt"),
                      {"CHECK_LIB": path, "CHECK_DESIGN": design, "CHECK_WRAPPER": wrapper})
    pins = {}
    clock_pins = set()
    arcs = set()
    arrivals = {}
    periods = {}
    for words in lines:
        kind = words[0]
        if kind == "pin" and len(words) == 4:
            pins[words[1]] = words[2]
            if words[3] == "1":
                clock_pins.add(words[1])
        elif kind == "arc" and len(words) == 4:
            arcs.add(tuple(words[1:]))
        elif kind == "arrival" and len(words) == 4:
            key = (words[1], words[2])
            arrivals[key] = max(float(words[3]), arrivals.get(key, float("-inf")))
        elif kind == "min_period" and len(words) == 3:
            periods[words[1]] = float(words[2])
        else:
            fault(f"unparsed line from {path}: {' '.join(words)}")

    if not lines:
        return arrivals, periods
    compare_pins(path, pins, netlist)

    for clock in clocks:
        if clock not in clock_pins:
            fault(f"{path}: {clock} is not a clock pin")
        if clock not in periods:
            fault(f"{path}: {clock} has no minimum period")

    # Unread inputs and constant outputs carry no arc.
    stream = [name for name in netlist if name.startswith(STREAM_PREFIXES) and name not in idle]
    for name in sorted(stream):
        if netlist[name] == "input":
            for role in ("setup", "hold"):
                if (role, STREAM_CLOCK, name) not in arcs:
                    fault(f"{path}: no {role} arc from {STREAM_CLOCK} on {name}")
        elif ("Reg_Clk_to_Q", STREAM_CLOCK, name) not in arcs:
            fault(f"{path}: no clock-to-output arc from {STREAM_CLOCK} to {name}")

    outputs = len({port for _, port in arrivals})
    print(f"{path}: {len(pins)} pins, clocks {' '.join(sorted(clock_pins))}, {len(stream)} stream ports, "
          f"clock-to-output at {outputs} outputs")
    return arrivals, periods


def compare_corners(slow, fast, results):
    slow_arrivals, slow_periods = results[slow]
    fast_arrivals, fast_periods = results[fast]
    common = set(slow_arrivals) & set(fast_arrivals)
    if not common:
        fault(f"no clock-to-output to compare between {slow} and {fast}")
    if set(slow_arrivals) != set(fast_arrivals):
        fault(f"{slow} and {fast} time clock-to-output at different outputs")
    late = [port for clock, port in common if fast_arrivals[(clock, port)] >= slow_arrivals[(clock, port)]]
    if late:
        fault(f"{fast} clock-to-output is not below {slow} at {len(late)} outputs: {listed(late)}")
    for clock in sorted(set(slow_periods) & set(fast_periods)):
        if fast_periods[clock] >= slow_periods[clock]:
            fault(f"{fast} minimum period of {clock} ({fast_periods[clock]:.1f} ps) is not below "
                  f"{slow} ({slow_periods[clock]:.1f} ps)")
    if common:
        gaps = [slow_arrivals[key] - fast_arrivals[key] for key in common]
        print(f"{fast} against {slow}: clock-to-output {min(gaps):.1f} to {max(gaps):.1f} ps faster at "
              f"{len(common)} outputs; minimum period "
              + ", ".join(f"{clock} {fast_periods[clock]:.1f} against {slow_periods[clock]:.1f} ps"
                          for clock in sorted(set(slow_periods) & set(fast_periods))))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--spef-corners", default="ss ff")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    corners = options.corners.split()
    for corner in corners:
        if corner not in CORNERS:
            fault(f"unknown corner {corner}")
    for corner in ("ss", "ff"):
        if corner not in corners:
            fault(f"corner {corner} is needed to compare FF against SS")

    design = options.design
    view = {suffix: os.path.join(options.views, f"{design}.{suffix}")
            for suffix in ["lef", "v", "func.sdc", "shift.sdc"]
            + [f"{corner}.lib" for corner in corners]
            + [f"{corner}.spef" for corner in options.spef_corners.split()]}
    for path in view.values():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault(f"{path} is missing or empty")
    if faults:
        return 1
    os.makedirs(options.work, exist_ok=True)

    for corner in options.spef_corners.split():
        with open(view[f"{corner}.spef"]) as handle:
            head = "".join(handle.readline() for _ in range(20))
        if not re.search(rf'^\*DESIGN\s+"{re.escape(design)}"', head, re.M):
            fault(f"{view[f'{corner}.spef']} does not name design {design}")

    netlist, declarations, connected, constant = read_netlist(view["v"], design)
    idle = {name for name, direction in netlist.items()
            if (direction == "input" and name not in connected) or (direction == "output" and name in constant)}
    clocks = sdc_clocks(view["func.sdc"])
    wrapper = os.path.join(options.work, "views_check.v")
    write_wrapper(wrapper, design, declarations)
    print(f"{view['v']}: {len(netlist)} port bits, clocks {' '.join(clocks)}, "
          f"{len(idle)} unread inputs or constant outputs")

    check_lef(view["lef"], design, options.setup, options.work, netlist)

    results = {}
    for corner in corners:
        results[corner] = check_lib(view[f"{corner}.lib"], corner, design, options.work, wrapper, netlist, clocks, idle)
    # FF against SS, and TT between them where it is written
    pairs = [("ss", "ff")] + ([("ss", "tt"), ("tt", "ff")] if "tt" in results else [])
    for slow, fast in pairs:
        compare_corners(slow, fast, results)

    if faults:
        print(f"{len(faults)} faults in the views")
        return 1
    print("PASS: views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
