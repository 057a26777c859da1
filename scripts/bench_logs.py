#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_logs.py  Verdict over the bench's runs on one netlist
# ----------------------------------------------------------------------------
#
# Each log holds a first line "RUN <plusargs> ON <netlist> FROM <start>",
# the simulator's output, then "EXIT <status>" and "SECONDS <n>". A run
# passes when the simulator exited 0, its last output line is BENCH PASS and
# no line says BENCH FAIL. A missing or unreadable log, a log without those
# lines, a start other than --start, or a count of logs other than --runs
# fails.

import argparse
import sys


def judge(path, start):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        return None, f"cannot read the log: {error}"
    if not lines or not lines[0].startswith("RUN "):
        return None, "no RUN line"
    run, _, target = lines[0][len("RUN "):].partition(" ON ")
    logged_start = target.partition(" FROM ")[2]
    if not logged_start:
        return run, "the RUN line names no start"
    if logged_start != start:
        return run, f"started from {logged_start}, not {start}"
    tail = [line for line in lines if line.startswith(("EXIT ", "SECONDS "))]
    if len(tail) != 2 or lines[-2:] != tail:
        return run, "no EXIT and SECONDS lines at the end"
    status = tail[0].split()[1]
    output = [line for line in lines[1:-2] if line.strip()]
    fails = [line for line in output if line.startswith("BENCH FAIL")]
    if fails:
        return run, fails[0]
    if status != "0":
        return run, f"the simulator exited {status}"
    if not output or output[-1].strip() != "BENCH PASS":
        last = output[-1] if output else "(no output)"
        return run, f"last line is not BENCH PASS: {last}"
    return run, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="name printed in the verdict")
    parser.add_argument("--start", required=True, help="start state that every log must name")
    parser.add_argument("--runs", type=int, required=True, help="number of runs expected")
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()

    failed = 0
    for path in args.logs:
        run, problem = judge(path, args.start)
        seconds = "?"
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                for line in handle:
                    if line.startswith("SECONDS "):
                        seconds = line.split()[1]
        except OSError:
            pass
        if problem:
            failed += 1
            print(f"FAIL  {args.netlist:10} {args.start:8} {run or path}: {problem} ({path})")
        else:
            print(f"PASS  {args.netlist:10} {args.start:8} {run} ({seconds} s)")
    if len(args.logs) != args.runs:
        print(f"FAIL: {len(args.logs)} logs for {args.runs} runs on the {args.netlist} netlist from {args.start}")
        sys.exit(1)
    if failed:
        print(f"FAIL: {failed} of {args.runs} runs fail on the {args.netlist} netlist from {args.start}")
        sys.exit(1)
    print(f"PASS: all {args.runs} runs pass on the {args.netlist} netlist from {args.start}")


if __name__ == "__main__":
    main()
