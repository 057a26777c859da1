#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stock_timing.py  Hand-off set timed alone in stock OpenSTA
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import time

from spare_isolation import Unreadable, read_used

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stock_timing.tcl")
CLOCKS = ("core_clk", "ahb_hclk")
KIT_CORNERS = {"ss": "SS", "ff": "FF"}
SESSION_PATH = "/usr/local/bin:/usr/bin:/bin"
LISTED = 5

faults = []


def fault(text):
    faults.append(text)
    print("FAIL: " + text)


def listed(names, total):
    more = total - len(names[:LISTED])
    return " ".join(names[:LISTED]) + (f" and {more} more" if more > 0 else "")


def inside(path, folder):
    return path == folder or path.startswith(folder.rstrip("/") + "/")


# ----------------------------------------------------------------------------
# Kit and folders
# ----------------------------------------------------------------------------

def kit_libraries(setup, corner):
    """The kit's Liberty files of a corner, as the flow's setup lists them."""
    script = (f"source {{{setup}}}\n"
              f"puts [join [concat [corner_libs {KIT_CORNERS[corner]} $layout_flavours] $macro_libs] \\n]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    files = result.stdout.split()
    if result.returncode != 0 or not files:
        fault(f"no Liberty list from {setup} at {corner}: {result.stderr.strip()}")
        return []
    for path in files:
        if not os.path.isfile(path):
            fault(f"kit Liberty {path} is missing")
    return files


def hidden_folders(names):
    """Real paths to cover, without those that lie inside another one."""
    folders = sorted({os.path.realpath(name) for name in names if name})
    kept = []
    for folder in folders:
        if not os.path.isdir(folder):
            fault(f"{folder} can't be hidden, since it is no folder")
        elif not any(inside(folder, outer) for outer in kept):
            kept.append(folder)
    return kept


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def start(work, design, mode, corner, libraries, hidden, used):
    name = f"{mode}.{corner}"
    with open(os.path.join(work, f"{name}.tcl"), "w") as handle:
        handle.write(f"set design {design}\nset mode {mode}\nset corner {corner}\n")
        handle.write("set libraries {\n" + "".join(f"  {{{path}}}\n" for path in libraries) + "}\n")
        handle.write("set hidden {" + " ".join(f"{{{path}}}" for path in hidden) + "}\n")
        handle.write("set used {" + " ".join(used) + "}\n")
        handle.write("source stock_timing.tcl\n")

    # Each folder is covered by an empty tmpfs in a mount namespace of the
    # session's own, so that sta reads nothing but the copies and the kit.
    covers = " && ".join(f"mount -t tmpfs none {shlex.quote(folder)}" for folder in hidden)
    inner = (f"{covers} && cd {shlex.quote(work)} && exec env -i PATH={SESSION_PATH} HOME={shlex.quote(work)} "
             f"sta -no_init -no_splash -threads 1 -exit {name}.tcl")
    log = open(os.path.join(work, f"{name}.log"), "w")
    process = subprocess.Popen(["unshare", "--mount", "--fork", "sh", "-c", inner], stdout=log,
                               stderr=subprocess.STDOUT, start_new_session=True)
    return name, process, log


def finish(sessions, timeout):
    deadline = time.time() + timeout
    codes = {}
    for name, process, log in sessions:
        try:
            codes[name] = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            codes[name] = None
        log.close()
    return codes


def read_result(work, name, code):
    """Lines of the session's result, split into words, and its log."""
    with open(os.path.join(work, f"{name}.log"), errors="replace") as handle:
        log = handle.read().splitlines()
    lines = []
    path = os.path.join(work, f"{name}.txt")
    if os.path.exists(path):
        with open(path, errors="replace") as handle:
            lines = [line.split(" ", 2) for line in handle.read().splitlines() if line.strip()]
    if code is None:
        fault(f"{name}: sta did not finish in time")
    elif code != 0 or not lines or lines[-1] != ["done"]:
        last = next((line for line in reversed(log) if line.strip()), "no output")
        fault(f"{name}: sta stopped with code {code} before the end ({last})")
    return (lines[:-1] if lines and lines[-1] == ["done"] else lines), log


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(name, sdc, lines, log):
    row = {"name": name, "warnings": [], "slack": {}}
    missing = {clock: [] for clock in CLOCKS}
    unclocked = []
    for words in lines:
        kind = words[0]
        rest = " ".join(words[1:])
        if kind == "visible":
            fault(f"{name}: {rest} is visible to the session")
        elif kind == "sdc_message":
            if rest.startswith("Error"):
                fault(f"{name}: {sdc} gives {rest}")
            else:
                row["warnings"].append(rest)
        elif kind == "sdc_error":
            fault(f"{name}: {sdc} stops with an error: {rest}")
        elif kind == "no_clock":
            fault(f"{name}: {sdc} defines no clock {rest}")
        elif kind == "no_rise" and len(words) == 3 and words[1] in missing:
            missing[words[1]].append(words[2])
        elif kind == "unclocked" and len(words) == 2:
            unclocked.append(words[1])
        elif kind == "sinks" and len(words) == 3 and len(words[2].split()) == 2:
            rising, without = words[2].split()
            row[words[1]] = (int(rising), int(without))
        elif kind == "spare" and len(words) == 2:
            row["spare"] = int(words[1])
        elif kind == "used" and len(words) == 2:
            row["used"] = int(words[1])
        elif kind == "used_missing" and len(words) == 2:
            fault(f"{name}: {words[1]} of the change list is not in the netlist")
        elif kind == "unclocked_total" and len(words) == 2:
            row["unclocked"] = int(words[1])
        elif kind == "slack" and len(words) == 3:
            row["slack"][words[1]] = words[2]
        else:
            fault(f"{name}: unparsed line from sta: {' '.join(words)}")

    errors = [line for line in log if line.startswith("Error")]
    if errors:
        fault(f"{name}: {len(errors)} errors in the session, the first: {errors[0]}")
    kinds = {}
    for line in log:
        found = re.match(r"Warning (\d+):", line)
        if found:
            count, first = kinds.get(found.group(1), (0, line))
            kinds[found.group(1)] = (count + 1, first)
    row["log_warnings"] = kinds

    for clock in CLOCKS:
        rising, without = row.get(clock, (0, 0))
        if without:
            fault(f"{name}: {without} sinks of {clock} without a rising edge: {listed(missing[clock], without)}")
        if not rising and not without and lines:
            fault(f"{name}: no register clock pin sees {clock}")
    if row.get("unclocked"):
        fault(f"{name}: {row['unclocked']} registers unclocked: {listed(unclocked, row['unclocked'])}")
    row["missing"] = missing
    row["unclocked_names"] = unclocked
    return row


def write_report(path, folder, rows):
    lines = [f"Stock OpenSTA check of the hand-off set in {folder}", ""]
    head = ["mode.corner"] + [f"{clock} {part}" for clock in CLOCKS for part in ("rising", "without")] + \
           ["unclocked", "spare", "used", "setup_ps", "hold_ps"]
    table = [head]
    for row in rows:
        cells = [row["name"]]
        for clock in CLOCKS:
            cells += [str(value) for value in row.get(clock, ("-", "-"))]
        cells += [str(row.get("unclocked", "-")), str(row.get("spare", "-")), str(row.get("used", "-")),
                  row["slack"].get("setup", "-"), row["slack"].get("hold", "-")]
        table.append(cells)
    widths = [max(len(cells[column]) for cells in table) for column in range(len(head))]
    lines += ["  ".join(value.ljust(width) for value, width in zip(cells, widths)).rstrip() for cells in table]

    for row in rows:
        notes = [f"  {clock} without a rising edge: {listed(names, len(names))}"
                 for clock, names in row["missing"].items() if names]
        if row["unclocked_names"]:
            notes.append(f"  unclocked: {listed(row['unclocked_names'], len(row['unclocked_names']))}")
        notes += [f"  {warning}" for warning in row["warnings"]]
        if notes:
            lines += ["", f"{row['name']}:"] + notes
    lines += ["", "Warnings in each session's log, the kit's Liberty, the netlist and SPEF included, by number:"]
    for row in rows:
        lines.append(f"  {row['name']}:")
        lines += [f"    {count:5d}  {first}" for _, (count, first) in sorted(row["log_warnings"].items())]
    lines += ["", f"{len(faults)} faults"] + [f"  {text}" for text in faults]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the hand-off set")
    parser.add_argument("--design", required=True)
    parser.add_argument("--setup", required=True, help="flow setup that lists the kit's Liberty files")
    parser.add_argument("--hide", required=True, help="folders the sessions must not see")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="ss ff")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", metavar="LIST", default=os.environ.get("CHECK_USED") or None,
                        help="change list of the spare cells a metal ECO uses, CHECK_USED by default")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for all sessions")
    options = parser.parse_args()

    design = options.design
    folder = os.path.realpath(options.handoff)
    modes = options.modes.split()
    corners = options.corners.split()
    names = [f"{design}.v"] + [f"{design}.{corner}.spef" for corner in corners] + \
            [f"{design}.{mode}.sdc" for mode in modes]
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault(f"{path} is missing or empty")
    for corner in corners:
        if corner not in KIT_CORNERS:
            fault(f"unknown corner {corner}")
    used = []
    if options.used:
        try:
            used = list(read_used(options.used))
        except Unreadable as error:
            fault(str(error))
    if faults:
        return 1

    libraries = {corner: kit_libraries(options.setup, corner) for corner in corners}
    hidden = hidden_folders(options.hide.split() + [folder])
    work = tempfile.mkdtemp(prefix="stock_timing.")
    for path in [work] + [path for files in libraries.values() for path in files]:
        for cover in hidden:
            if inside(os.path.realpath(path), cover):
                fault(f"{path} lies in {cover}, which the sessions must not see")
    if faults:
        shutil.rmtree(work)
        return 1

    try:
        for name in names:
            shutil.copy(os.path.join(folder, name), work)
        shutil.copy(TCL, work)
        sessions = [start(work, design, mode, corner, libraries[corner], hidden, used)
                    for mode in modes for corner in corners]
        codes = finish(sessions, options.timeout)

        rows = []
        for mode in modes:
            for corner in corners:
                name = f"{mode}.{corner}"
                lines, log = read_result(work, name, codes[name])
                rows.append(judge(name, f"{design}.{mode}.sdc", lines, log))
        for row in rows:
            summary = ", ".join(f"{clock} {row[clock][0]} rising {row[clock][1]} without"
                                for clock in CLOCKS if clock in row)
            print(f"{row['name']}: {summary or 'no sinks read'}, {row.get('unclocked', '-')} unclocked, "
                  f"{row.get('spare', '-')} spare skipped, {row.get('used', '-')} used spare timed, "
                  f"worst setup {row['slack'].get('setup', '-')} ps, "
                  f"hold {row['slack'].get('hold', '-')} ps, {len(row['warnings'])} SDC warnings")
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        write_report(options.report, folder, rows)
    finally:
        shutil.rmtree(work, ignore_errors=True)

    if faults:
        print(f"FAIL: stock timer check of the hand-off set, {len(faults)} faults (see {options.report})")
        return 1
    print(f"PASS: stock timer reads the hand-off set alone and every register clock pin sees a rising edge "
          f"({options.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
