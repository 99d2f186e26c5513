# =============================================================================
# lane_hold.py: lane registers at the edges the lane gates hold back
# =============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = os.path.join(ROOT, "tests", "gate", "lane_hold.sv")
OPEN_ICG = os.path.join(ROOT, "tests", "gate", "open_icg.sv")
SRAM_MODELS = ["tb/sram/fakeram_256x128.sv", "tb/sram/fakeram7_256x32.sv",
               "tb/sram/fakeram7_64x256.sv"]

SUMMARY = re.compile(r"LANE HOLD (\S+): (\d+) held edges, changed "
                     r"(\d+) (\d+) (\d+) (\d+) (\d+)")


# -----------------------------------------------------------------------------
# Register list
# -----------------------------------------------------------------------------

def lane_registers(lane_path):
    """Names on the left of a nonblocking assignment in the lane."""
    names = set()
    with open(lane_path) as f:
        for line in f:
            match = re.match(r"\s*([A-Za-z_]\w*)\s*(\[[^=]*\])?\s*<=", line)
            if match:
                names.add(match.group(1))
    return names


def bound_names(monitor_path):
    with open(monitor_path) as f:
        text = f.read()
    bind = text[text.index("bind lane"):]
    return set(re.findall(r"\b([A-Za-z_]\w*)(?=\s*[\[,}])", bind))


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def judge(log_text):
    """Problems of one run's log, or an empty list."""
    problems = []
    bench = re.findall(r"^BENCH (PASS|FAIL)", log_text, re.M)
    if not bench or bench[-1] != "PASS" or "FAIL" in bench:
        problems.append("the bench did not pass")
    lanes = SUMMARY.findall(log_text)
    if len(lanes) != 2:
        problems.append("%d lane summaries, 2 expected" % len(lanes))
    for name, held, *changed in lanes:
        if int(held) == 0:
            problems.append("%s saw no held edge" % name)
        if any(int(c) for c in changed):
            problems.append("%s: registers changed at held edges (%s)"
                            % (name, " ".join(changed)))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True,
                        help="simulator command that compiles and runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", default="",
                        help="plusargs added to every run")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=FILE: FILE takes the place of RTL")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as f:
        design = json.load(f)
    sources = list(design["files"])
    for item in args.replace:
        old, new = item.split("=", 1)
        if old not in sources:
            sys.exit("lane-hold: %s is not a design file" % old)
        sources[sources.index(old)] = new

    missing = lane_registers(os.path.join(ROOT, "rtl", "lane.sv")) \
        - bound_names(MONITOR)
    if missing:
        sys.exit("lane-hold: lane registers not monitored: %s"
                 % " ".join(sorted(missing)))

    os.makedirs(args.out, exist_ok=True)
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as f:
        f.write("\n".join(SRAM_MODELS + [OPEN_ICG] + sources
                          + design["bench"]["files"] + [MONITOR]) + "\n")

    period = design["clocks"][0]["period_ns"]
    failed = 0
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        log = os.path.join(args.out, name + ".log")
        command = (shlex.split(args.sim) + ["-f", files, "--top",
                   design["bench"]["top"]] + plusargs.split()
                   + args.extra.split() + ["+period_ns=%g" % period])
        with open(log, "w") as f:
            subprocess.run(command, cwd=ROOT, stdout=f,
                           stderr=subprocess.STDOUT, check=False)
        with open(log) as f:
            text = f.read()
        problems = judge(text)
        held = " ".join(h for _, h, *_ in SUMMARY.findall(text))
        if problems:
            failed += 1
            print("lane-hold: %-28s FAIL: %s" % (name, "; ".join(problems)))
        else:
            print("lane-hold: %-28s held edges %s, no register changed"
                  % (name, held))

    if failed:
        print("lane-hold: %d of %d runs failed"
              % (failed, len(design["bench"]["plusargs"])))
        return 1
    print("lane-hold: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
