# =============================================================================
# run_unit.py: builds and runs the datapath unit tests
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = os.path.join(ROOT, "rtl")

sys.path.insert(0, HERE)
import gen_vectors  # noqa: E402

SOURCES = {
    "solver": ["solver.sv"],
    "norm": ["norm.sv"],
    "lane": ["lane.sv"],
    "lin": ["lin.sv"],
}

# A run that hangs on a lost handshake ends here and fails.
TIMEOUT_S = 600


# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# One expected value per unit has its lowest bit inverted. The bench must
# fail, and every error line must name that entry and no other.

def read_lines(path):
    with open(path) as f:
        return f.read().split()


def flip_line(path, index):
    lines = read_lines(path)
    word = lines[index]
    lines[index] = word[:-1] + "%x" % (int(word[-1], 16) ^ 1)
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def spoil_lin(work):
    # Only written entries carry a row to compare.
    entries = read_lines(os.path.join(work, "lin_in.hex"))
    index = next(i for i in range(1000, len(entries))
                 if (int(entries[i], 16) >> 200) & 1)
    flip_line(os.path.join(work, "lin_exp.hex"), index)
    return r"ERROR entry %d: addr " % index


def spoil_norm(work):
    flip_line(os.path.join(work, "norm_exp.hex"), 1000)
    return r"ERROR track 1000: weights "


def spoil_solver(work):
    flip_line(os.path.join(work, "solver_exp.hex"), 8 * 100 + 3)
    return r"ERROR run 100 cand 3: addr "


def spoil_lane(work):
    flip_line(os.path.join(work, "lane_sums.hex"), 4 * 5 + 2)
    return r"ERROR step 5 cand 2: sums differ"


SPOIL = {"solver": spoil_solver, "norm": spoil_norm, "lane": spoil_lane,
         "lin": spoil_lin}


# -----------------------------------------------------------------------------
# One unit
# -----------------------------------------------------------------------------

def sim_command(template, file_list, top):
    words = shlex.split(template)
    return [w.replace("{files}", file_list).replace("{top}", top)
            for w in words]


def run_unit(unit, build, template, bad):
    # Vectors
    work = os.path.join(build, unit)
    os.makedirs(work, exist_ok=True)
    print(gen_vectors.UNITS[unit](work), flush=True)
    expect = SPOIL[unit](work) if bad else None

    # File list
    files = [os.path.join(RTL, "titanite_pkg.sv")]
    files += [os.path.join(RTL, f) for f in SOURCES[unit]]
    files.append(os.path.join(HERE, "tb_%s.sv" % unit))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as f:
        f.write("\n".join(files) + "\n")

    # Compile and run
    cmd = sim_command(template, file_list, "tb_" + unit)
    sim_log = os.path.join(work, "sim.log")
    start = time.monotonic()
    try:
        r = subprocess.run(cmd, cwd=work, stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True,
                           timeout=TIMEOUT_S)
        output, code = r.stdout, r.returncode
    except subprocess.TimeoutExpired as e:
        output = e.stdout.decode() if isinstance(e.stdout, bytes) else (e.stdout or "")
        output += "\ntimeout after %d s\n" % TIMEOUT_S
        code = None
    except OSError as e:
        output, code = "cannot start %s: %s\n" % (cmd[0], e), None
    seconds = time.monotonic() - start
    with open(sim_log, "w") as log:
        log.write(" ".join(shlex.quote(w) for w in cmd) + "\n" + output)

    # Verdict
    lines = output.splitlines()
    verdict = [l for l in lines if l.startswith(("PASS", "FAIL"))]
    errors = [l for l in lines if l.startswith("ERROR")]
    for l in errors[:10]:
        print("  " + l)
    for l in verdict:
        print(l)
    print("%s: %.1f s, log %s" % (unit, seconds, sim_log))
    if code is None or not verdict:
        print("%s: no verdict (exit %s), see %s" % (unit, code, sim_log))
        return False
    if not bad:
        return code == 0 and len(verdict) == 1 and verdict[0].startswith("PASS")

    # The changed entry must be the only one reported.
    named = [l for l in errors if re.match(expect, l)]
    if len(verdict) == 1 and verdict[0].startswith("FAIL") and named \
            and len(named) == len(errors):
        print("%s: the changed entry was found, as it must" % unit)
        return True
    print("%s: the changed entry was not found alone (%s)" % (unit, expect))
    return False


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--build", default=os.path.join(ROOT, "build", "unit"))
    ap.add_argument("--sim", default=os.environ.get("UNIT_SIM", ""),
                    help="simulator command with {files} and {top}; "
                    "UNIT_SIM by default")
    ap.add_argument("--bad", action="store_true",
                    help="change one expected value of each unit; each "
                    "must fail on it")
    ap.add_argument("units", nargs="*")
    args = ap.parse_args()
    if "{files}" not in args.sim or "{top}" not in args.sim:
        sys.exit("run_unit.py: the simulator command must hold {files} and "
                 "{top} (given: %r)" % args.sim)
    units = args.units or list(SOURCES)
    passed = 0
    failed = 0
    for u in units:
        if run_unit(u, os.path.abspath(args.build), args.sim, args.bad):
            passed += 1
        else:
            failed += 1
    if args.bad:
        print("%d failed on the changed entry, %d did not" % (passed, failed))
    else:
        print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
