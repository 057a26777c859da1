#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summary.py  Verdict of the root gate checks over their runs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

LOCKSTEP_LINES = {
    "ports": re.compile(r"^LOCKSTEP ports: (\d+) core edges, (\d+) fabric edges, (\d+) mismatches$"),
    "memories": re.compile(r"^LOCKSTEP memories: 12 macros, (\d+) rows compared, (\d+) differ$"),
    "reference": re.compile(r"^LOCKSTEP reference gate closed at (\d+) edges$"),
    "state": re.compile(r"^LOCKSTEP state: (\d+) signals, (\d+) core edges, (\d+) fabric edges, (\d+) mismatches$"),
}
GATE = re.compile(r"^(?P<prefix>[A-Z ]+) gate: (\d+) cycles, (\d+) closed, (\d+) stretches, (\d+) odd, (\d+) even, "
                  r"shortest (\d+), longest (\d+), unknown (\d+)$")
CLOCK = re.compile(r"^(?P<prefix>[A-Z ]+) clock (\S+) closed (\d+) open (\d+)$")
WINDOWS = re.compile(r"^(?P<prefix>[A-Z ]+) windows: (\d+) missed open, (\d+) always-on missed, (\d+) unknown clocks$")
STOPS = re.compile(r"^(?P<prefix>[A-Z ]+) fabric stops: (\d+), (\d+) closed cycles stopped, (\d+) walks inside a stop, "
                   r"(\d+) closed after the walk$")
CASE = re.compile(r"^WAKE CASE (\S+): (PASS|FAIL)\b(.*)$")

# The directed cases of the wake bench, each of which must report.
WAKE_CASES = (
    "estimate", "estimate_readback", "stale", "strobe", "control_write", "readback",
    "core_reset_closed", "core_reset_closing", "fabric_reset_closed", "fabric_reset_closing",
    "both_resets_closed", "both_resets_closing", "fabric_stop_walk", "final_walk",
)
CLOCKS = 13


class CheckError(Exception):
    pass


def read_log(path, prefix):
    """Collect the lines of one run that start with prefix, and its status."""
    run = {"bench": False, "exit": None, "seconds": None, "errors": 0, "verdict": None, "gate": None,
           "clocks": {}, "windows": None, "stops": None, "cases": {}}
    for field in LOCKSTEP_LINES:
        run[field] = None
    with open(path) as log:
        for raw in log:
            line = raw.rstrip("\n").strip()
            if line == "BENCH PASS":
                run["bench"] = True
            elif line.startswith("EXIT "):
                run["exit"] = line.split()[1]
            elif line.startswith("SECONDS "):
                run["seconds"] = int(line.split()[1])
            elif line.startswith("ROOT GATE ERROR:"):
                run["errors"] += 1
            elif line.startswith("LOCKSTEP "):
                read_lockstep(run, line, path)
            elif line.startswith(prefix + " ") and prefix != "LOCKSTEP":
                read_monitor(run, line, prefix, path)
    if run["exit"] is None:
        raise CheckError(f"{path}: no exit status")
    return run


def read_lockstep(run, line, path):
    if line.startswith("LOCKSTEP ERROR:"):
        run["lockstep_errors"] = run.get("lockstep_errors", 0) + 1
        return
    if line == "LOCKSTEP PASS":
        run["lockstep"] = "PASS"
        return
    if line.startswith("LOCKSTEP FAIL"):
        run["lockstep"] = "FAIL"
        return
    found = GATE.match(line)
    if found and found.group("prefix") == "LOCKSTEP":
        run["gate"] = tuple(int(value) for value in found.groups()[1:])
        return
    for field, pattern in LOCKSTEP_LINES.items():
        found = pattern.match(line)
        if found:
            run[field] = tuple(int(value) for value in found.groups())
            return
    raise CheckError(f"{path}: line not understood: {line}")


def read_monitor(run, line, prefix, path):
    if line.startswith(prefix + " ERROR:"):
        run["errors"] += 1
        return
    if line == prefix + " PASS":
        run["verdict"] = "PASS"
        return
    if line.startswith(prefix + " FAIL"):
        run["verdict"] = "FAIL"
        return
    found = CASE.match(line)
    if found and prefix == "WAKE":
        run["cases"][found.group(1)] = (found.group(2), found.group(3).strip(" :"))
        return
    for pattern, field in ((GATE, "gate"), (WINDOWS, "windows"), (STOPS, "stops")):
        found = pattern.match(line)
        if found and found.group("prefix") == prefix:
            run[field] = tuple(int(value) for value in found.groups()[1:])
            return
    found = CLOCK.match(line)
    if found and found.group("prefix") == prefix:
        run["clocks"][found.group(2)] = (int(found.group(3)), int(found.group(4)))
        return
    raise CheckError(f"{path}: line not understood: {line}")


def run_name(path):
    return path.rsplit("/", 1)[-1].removesuffix(".log")


# ----------------------------------------------------------------------------
# Lockstep
# ----------------------------------------------------------------------------

def lockstep_failures(name, run, bench=True):
    failures = []
    for field in ("ports", "state", "memories", "reference", "gate"):
        if run[field] is None:
            failures.append(f"{name}: no lockstep {field} line")
    if run.get("lockstep") != "PASS":
        failures.append(f"{name}: no LOCKSTEP PASS")
    if run["ports"] is not None and (run["ports"][2] != 0 or run["ports"][0] == 0):
        failures.append(f"{name}: {run['ports'][2]} port mismatches")
    if run["state"] is not None and (run["state"][3] != 0 or run["state"][1] == 0):
        failures.append(f"{name}: {run['state'][3]} state mismatches")
    if run["memories"] is not None and run["memories"][1] != 0:
        failures.append(f"{name}: {run['memories'][1]} memory rows differ")
    if run["reference"] is not None and run["reference"][0] != 0:
        failures.append(f"{name}: the reference copy's gate closed")
    if bench and not run["bench"]:
        failures.append(f"{name}: no BENCH PASS")
    if run["exit"] != "0":
        failures.append(f"{name}: simulator exit {run['exit']}")
    return failures


def check_lockstep(runs):
    failures = []
    odd = even = 0
    print("run                              bench  lockstep  ports  state  rows  closed of cycles  stretches odd even  seconds")
    for path, run in runs.items():
        name = run_name(path)
        failures += lockstep_failures(name, run)
        gate = run["gate"] or (0,) * 8
        ports = run["ports"] or (0, 0, 0)
        memories = run["memories"] or (0, 0)
        state = run["state"] or (0, 0, 0, 0)
        odd += gate[3]
        even += gate[4]
        print(f"{name:<32} {'PASS' if run['bench'] else 'FAIL':<6} {run.get('lockstep', 'none'):<9} {ports[2]:>5}"
              f" {state[3]:>6} {memories[1]:>5} {gate[1]:>7} {gate[0]:>9} {gate[2]:>10} {gate[3]:>3} {gate[4]:>4}"
              f" {run['seconds'] if run['seconds'] is not None else '?':>8}")
    if odd == 0:
        failures.append("no gate-closed stretch of odd length in any run")
    if even == 0:
        failures.append("no gate-closed stretch of even length in any run")
    return failures, f"{len(runs)} runs in lockstep, stretches {odd} odd and {even} even"


# ----------------------------------------------------------------------------
# Idle edges
# ----------------------------------------------------------------------------

def edge_failures(name, run, prefix):
    failures = []
    if run["gate"] is None or run["windows"] is None or run["stops"] is None:
        failures.append(f"{name}: no {prefix} gate, windows or stops line")
        return failures
    if len(run["clocks"]) != CLOCKS:
        failures.append(f"{name}: {len(run['clocks'])} clocks reported, not {CLOCKS}")
    for clock, (closed, opened) in run["clocks"].items():
        if closed != 0:
            failures.append(f"{name}: {closed} edges at {clock} with the gate closed")
        if opened == 0:
            failures.append(f"{name}: no edge at {clock} with the gate open")
    if run["gate"][1] == 0:
        failures.append(f"{name}: the gate never closed")
    if run["gate"][7] != 0:
        failures.append(f"{name}: unknown gate enable at {run['gate'][7]} edges")
    if any(run["windows"]):
        failures.append(f"{name}: clock windows {run['windows']} (missed open, always-on missed, unknown)")
    if run["errors"] != 0:
        failures.append(f"{name}: {run['errors']} edge errors")
    if run["verdict"] != "PASS":
        failures.append(f"{name}: no {prefix} PASS")
    return failures


def check_idle_edges(runs):
    failures = []
    walks_then_closed = 0
    print("run                              bench  edges  closed of cycles  behind gate  stops  stopped walks  closed after  seconds")
    for path, run in runs.items():
        name = run_name(path)
        failures += edge_failures(name, run, "IDLE EDGES")
        if not run["bench"]:
            failures.append(f"{name}: no BENCH PASS")
        if run["exit"] != "0":
            failures.append(f"{name}: simulator exit {run['exit']}")
        gate = run["gate"] or (0,) * 8
        stops = run["stops"] or (0, 0, 0, 0)
        behind = sum(closed for closed, _ in run["clocks"].values())
        walks_then_closed += stops[3]
        print(f"{name:<32} {'PASS' if run['bench'] else 'FAIL':<6} {run['verdict'] or 'none':<6} {gate[1]:>6}"
              f" {gate[0]:>9} {behind:>12} {stops[0]:>6} {stops[2]:>14} {stops[3]:>13}"
              f" {run['seconds'] if run['seconds'] is not None else '?':>8}")
    if walks_then_closed == 0:
        failures.append("no run stops ahb_hclk across a walk with the gate closing before the restart")
    return failures, f"{len(runs)} runs without an edge behind the closed gate, {walks_then_closed} walks inside a stop"


# ----------------------------------------------------------------------------
# Wake cases
# ----------------------------------------------------------------------------

def check_wake(runs):
    failures = []
    for path, run in runs.items():
        name = run_name(path)
        failures += lockstep_failures(name, run, bench=False)
        failures += edge_failures(name, run, "WAKE")
        for case in WAKE_CASES:
            verdict, detail = run["cases"].get(case, ("none", "no report"))
            print(f"{case:<24} {verdict:<5} {detail}")
            if verdict != "PASS":
                failures.append(f"{name}: case {case}: {verdict}")
        for case in run["cases"]:
            if case not in WAKE_CASES:
                failures.append(f"{name}: case {case} is not in the list")
        gate = run["gate"] or (0,) * 8
        print(f"{name}: {gate[1]} of {gate[0]} cycles closed, {run['seconds']} s")
    return failures, f"{len(WAKE_CASES)} wake cases in lockstep"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("lockstep", "idle-edges", "wake"))
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    prefix = {"lockstep": "LOCKSTEP", "idle-edges": "IDLE EDGES", "wake": "WAKE"}[args.check]
    try:
        runs = {path: read_log(path, prefix) for path in args.logs}
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    check = {"lockstep": check_lockstep, "idle-edges": check_idle_edges, "wake": check_wake}[args.check]
    failures, summary = check(runs)
    print()
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
