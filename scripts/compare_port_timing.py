#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_port_timing.py  Port slacks of the block against its model
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_port_timing.tcl")
TOLERANCE = 0.02
WRAPPER_TOP = "views_check"

# held low by case analysis in functional mode
HELD = ("scan_en",)

# setup at SS and hold at FF, as sign-off judges them
CHECKS = (("setup", "ss", 1), ("hold", "ff", 2))

# Port groups by interface and clock. A port takes the first group whose
# direction and name match.
GROUPS = (
    ("ingress in",      "core_clk", "input",  r"ingress_(tvalid|tdata\[\d+\])"),
    ("ingress_tready",  "core_clk", "output", r"ingress_tready"),
    ("egress_tready",   "core_clk", "input",  r"egress_tready"),
    ("egress out",      "core_clk", "output", r"egress_(tvalid|tlast|tdata\[\d+\])"),
    ("slot_strobe",     "core_clk", "input",  r"slot_strobe"),
    ("core_rst_n",      "core_clk", "input",  r"core_rst_n"),
    ("ahb_hresetn",     "ahb_hclk", "input",  r"ahb_hresetn"),
    ("AHB-Lite in",     "ahb_hclk", "input",  r"ahb_\w+(\[\d+\])?"),
    ("AHB-Lite out",    "ahb_hclk", "output", r"ahb_\w+(\[\d+\])?"),
    ("scan_in",         "core_clk", "input",  r"scan_in\[\d+\]"),
    ("scan_out[0:14]",  "core_clk", "output", r"scan_out\[([0-9]|1[0-4])\]"),
    ("scan_out[15]",    "ahb_hclk", "output", r"scan_out\[15\]"),
    ("scan_en",         "core_clk", "input",  r"scan_en"),
)

faults = []


def fault(text):
    faults.append(text)
    print("FAIL: " + text)


def group_of(name, direction):
    for label, clock, wanted, pattern in GROUPS:
        if direction == wanted and re.fullmatch(pattern, name):
            return label, clock
    return None, None


def clock_periods(path):
    periods = {}
    with open(path) as handle:
        for line in handle:
            if not line.lstrip().startswith("create_clock"):
                continue
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([0-9.]+)", line)
            if name and period:
                periods[name.group(1)] = float(period.group(1))
            else:
                fault(f"unparsed create_clock in {path}: {line.strip()}")
    return periods


def number(word):
    return math.inf if word == "INF" else float(word)


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session(command, mode, corner, work, env):
    """Runs compare_port_timing.tcl once and returns its references and
    slacks, or None when the session did not reach its end."""
    out = os.path.join(work, f"{mode}_{corner}.txt")
    log = os.path.join(work, f"{mode}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_OUT=out, **env)
    with open(log, "w") as handle:
        result = subprocess.run(command + [TCL], env=env, stdout=handle, stderr=subprocess.STDOUT)
    lines = []
    if os.path.exists(out):
        with open(out) as handle:
            lines = [line.split() for line in handle if line.strip()]
    if result.returncode != 0 or not lines or lines[-1] != ["done"]:
        fault(f"the {mode} session at {corner.upper()} did not reach its end (see {log})")
        return None

    references = {}
    slacks = {}
    for words in lines[:-1]:
        try:
            if words[0] == "reference" and len(words) == 5:
                references[words[1]] = (float(words[2]), float(words[3]), words[4])
            elif words[0] == "slack" and len(words) == (7 if mode == "block" else 5):
                slacks[words[1]] = (words[2], *map(number, words[3:]))
            else:
                raise ValueError
        except ValueError:
            fault(f"unparsed line from the {mode} session at {corner.upper()}: {' '.join(words)}")
    return references, slacks


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(check, corner, index, block, model, ports, clocks, periods, rows, untimed):
    """Adds one row for each port group. The block's slacks without the
    credit for shared clock paths stand two places after its own."""
    results = {}
    for name, direction in sorted(ports.items()):
        if name in clocks:
            continue
        label, clock = group_of(name, direction)
        if label is None:
            fault(f"port {name} belongs to no group")
            continue
        found = []
        for side, slacks in (("block", block), ("model", model)):
            if name not in slacks:
                fault(f"{name} is missing from the {side} session at {corner.upper()}")
            elif slacks[name][0] != direction:
                fault(f"{name} is an {slacks[name][0]} in the {side} session, not an {direction}")
            else:
                found.append(slacks[name])
        if len(found) != 2:
            continue
        block_slack, model_slack = found[0][index], found[1][index]
        if block_slack == math.inf and model_slack == math.inf:
            untimed.setdefault(label, set()).add(name)
            results.setdefault(label, [])
            continue
        if math.inf in (block_slack, model_slack):
            timed = "block" if model_slack == math.inf else "model"
            fault(f"{name} has a {check} slack at {corner.upper()} in the {timed} only")
            continue
        results.setdefault(label, []).append((name, block_slack, model_slack, found[0][index + 2]))

    for label, clock, direction, _ in GROUPS:
        if label not in results:
            continue
        tolerance = TOLERANCE * periods[clock]
        found = results[label]
        if not found:
            rows.append((label, f"{corner.upper()} {check}", 0, None, None, None, None, None, tolerance, "untimed"))
            continue
        block_worst = min(entry[1] for entry in found)
        model_worst = min(entry[2] for entry in found)
        name, block_slack, model_slack, unshared = max(found, key=lambda entry: abs(entry[2] - entry[1]))
        difference = model_slack - block_slack
        credit = block_slack - unshared

        # A timing model has no clock path inside it to share with the
        # reference register, so it is held to the block's slack without
        # that credit. With the credit it may only be more pessimistic.
        rest_name, rest, rest_block, rest_model = max(
            ((entry[0], entry[2] - entry[3], entry[3], entry[2]) for entry in found), key=lambda item: abs(item[1]))
        kinder_name, kinder_block, kinder_model, _ = max(found, key=lambda entry: entry[2] - entry[1])
        verdict = "PASS"
        if abs(rest) > tolerance:
            verdict = "FAIL"
            fault(f"{label}, {corner.upper()} {check}: {rest_name} differs by {rest:+.1f} ps without the shared "
                  f"clock credit (block {rest_block:.1f}, model {rest_model:.1f}, tolerance {tolerance:.1f})")
        if kinder_model - kinder_block > tolerance:
            verdict = "FAIL"
            fault(f"{label}, {corner.upper()} {check}: the model gives {kinder_name} "
                  f"{kinder_model - kinder_block:+.1f} ps more slack than the block (tolerance {tolerance:.1f})")
        rows.append((label, f"{corner.upper()} {check}", len(found), block_worst, model_worst,
                     difference, credit, rest, tolerance, verdict))


def table(rows):
    head = f"{'port group':<16} {'check':<9} {'ports':>5} {'block':>7} {'model':>7} {'diff':>7} " \
           f"{'crpr':>6} {'rest':>6} {'tol':>5}  verdict"
    lines = [head, "-" * len(head)]
    for label, check, count, *figures, tolerance, verdict in rows:
        if figures[0] is None:
            values = f"{'-':>7} {'-':>7} {'-':>7} {'-':>6} {'-':>6}"
        else:
            block_worst, model_worst, difference, credit, rest = figures
            values = f"{block_worst:>7.1f} {model_worst:>7.1f} {difference:>+7.1f} {credit:>6.1f} {rest:>+6.1f}"
        lines.append(f"{label:<16} {check:<9} {count:>5} {values} {tolerance:>5.1f}  {verdict}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command line that runs a Tcl file in the router")
    parser.add_argument("--timer", default="sta -no_init -exit", help="command line of OpenSTA")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True, help="folder of the database and SPEF files")
    parser.add_argument("--models", required=True, help="folder of the Liberty models and netlist")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    design = options.design
    layout = {suffix: os.path.join(options.layout, f"{design}.{suffix}") for suffix in ("odb", "ss.spef", "ff.spef")}
    models = {suffix: os.path.join(options.models, f"{design}.{suffix}") for suffix in ("ss.lib", "ff.lib", "v")}
    for path in [*layout.values(), *models.values(), options.sdc]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault(f"{path} is missing or empty")
    if faults:
        return 1
    os.makedirs(options.work, exist_ok=True)

    ports, declarations, _, _ = check_views.read_netlist(models["v"], design)
    clocks = set(check_views.sdc_clocks(options.sdc))
    periods = clock_periods(options.sdc)
    faults.extend(check_views.faults)
    if faults:
        return 1
    wrapper = os.path.join(options.work, "wrapper.v")
    check_views.write_wrapper(wrapper, design, declarations)

    rows = []
    untimed = {}
    notes = []
    for check, corner, index in CHECKS:
        found = session(shlex.split(options.router), "block", corner, options.work,
                        {"CHECK_SETUP": options.setup, "CHECK_DB": layout["odb"],
                         "CHECK_SPEF": layout[f"{corner}.spef"], "CHECK_SDC": options.sdc})
        if found is None:
            continue
        references, block = found
        missing = sorted(set(periods) - set(references))
        if missing:
            fault(f"no reference arrival of {' '.join(missing)} at {corner.upper()}")
            continue
        for clock, (early, late, pin) in sorted(references.items()):
            notes.append(f"{corner.upper()} {clock:<9} budgets count from {pin}, "
                         f"early {early:.1f} ps, late {late:.1f} ps")

        reference = " ".join(f"{clock} {{{early} {late}}}" for clock, (early, late, _) in references.items())
        found = session(shlex.split(options.timer), "model", corner, options.work,
                        {"CHECK_LIB": models[f"{corner}.lib"], "CHECK_WRAPPER": wrapper, "CHECK_TOP": WRAPPER_TOP,
                         "CHECK_SDC": options.sdc, "CHECK_REFERENCE": reference,
                         "CHECK_HELD": " ".join(HELD)})
        if found is None:
            continue
        compare(check, corner, index, block, found[1], ports, clocks, periods, rows, untimed)

    lines = ["Port timing of the flat block against the Liberty model",
             f"block: {layout['odb']} with its SPEF; model: {options.models}/{design}.{{ss,ff}}.lib",
             f"constraints: {options.sdc}, scan_en held low",
             "slacks in ps; block and model are the worst slacks of the group",
             "diff: model less block at the port that differs most",
             "crpr: the block's credit there for clock paths shared with its reference register",
             "rest: the largest difference of model and block without that credit",
             "tolerance: " + ", ".join(f"{clock} {TOLERANCE * period:.1f} ps" for clock, period in sorted(periods.items())),
             ""]
    lines += table(rows)
    lines += [""] + notes
    if untimed:
        lines.append("untimed on both sides: " + ", ".join(
            f"{label} {len(names)}" for label, names in untimed.items()))
    lines += [""] + [f"FAIL: {text}" for text in faults]
    lines.append(f"FAIL: {len(faults)} faults" if faults else "PASS: port timing")

    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("FAIL: ") or line == lines[-1]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
