#!/usr/bin/env python3
# ===========================================================================
# equiv.py: eqcheck of a gate netlist against the RTL
# ===========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"equiv: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                              env=dict(os.environ, TMPDIR="/tmp")).returncode


def tail(path, count=15):
    with open(path, errors="replace") as stream:
        print("".join(stream.readlines()[-count:]), end="")


def strip_outputs(source, target, ports):
    # The named outputs become plain wires, so that the cells that drove them
    # are left without a load.
    text = open(source).read()
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{source}: no port {port}")
        names.remove(port)
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            fail(f"{source}: no output declaration of {port}")
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hints", help="stages folder written by synthesis")
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = dict(hold.split("=", 1) for hold in args.hold)

    # Work folder
    # eqcheck refuses paths through a link and inputs in its own folder, so
    # it runs in the resolved folder with its inputs one level down.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]
    for lib in libs:
        if not os.path.isfile(lib):
            fail(f"no library {lib}")

    # Reference
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads),
               "--findings", os.path.join(inputs, "ref.findings"), "-o", reference]
    for lib in libs:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += design["files"]
    log = os.path.join(work, "ref.log")
    if run(command, log) != 0 or not os.path.isfile(reference):
        tail(log)
        fail("the reference was not written")

    # Hints, copied below the work folder like every input
    hints_line = ""
    if args.hints:
        if not os.path.isdir(args.hints):
            fail(f"no stages folder {args.hints}")
        shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "stages"))
        hints_line = "hints: ['inputs/stages']\n"

    # Netlist without the removed outputs
    netlist = os.path.join(inputs, "netlist.v")
    strip_outputs(args.netlist, netlist, args.remove_port)

    # Job
    # Two clocks: control_rule is off, so glitches and clock-domain crossings
    # go unchecked here and are left to the sign-off's crossing check.
    # golden_x is dont_care because the reference reads past the end of the
    # lanes' seven-entry FIFO as x, which synthesis may fill with any value.
    resets = ", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}"
                       for reset in [design["reset"]] + design.get("more_resets", []))
    holds = ", ".join(f"{port}: {value}" for port, value in constants.items())
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as stream:
        stream.write(f"""\
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{", ".join(f"'{lib}'" for lib in libs)}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [{", ".join(clocks)}]
reset: {{{resets}}}
reset_cycles: {args.reset_cycles}
constants: {{{holds}}}
control_rule: off
budget_wall_s: {args.budget}
threads: {args.threads}
report_json: report.json
log_file: eqcheck.log
{hints_line}""")

    # Proof
    started = time.time()
    log = os.path.join(work, "run.log")
    code = run(["/usr/bin/time", "-f", "peak %M KB", "-o", os.path.join(work, "time.txt"),
                "eqcheck", "--config", "job.yaml"], log, cwd=work)
    seconds = time.time() - started
    peak = open(os.path.join(work, "time.txt")).read().strip().splitlines()[-1]
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
               4: "job or reference refused", 5: "eqcheck could not run"}.get(code, f"exit {code}")
    where = args.work
    if code != 0:
        tail(log, 25)
        fail(f"{args.netlist}: {verdict} (exit {code}) in {seconds:.0f} s, {peak}; see {where}")
    print(f"equiv: PASS {args.netlist} equals the RTL in functional mode, {seconds:.0f} s, {peak}")


if __name__ == "__main__":
    main()
