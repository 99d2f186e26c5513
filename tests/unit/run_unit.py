# =============================================================================
# run_unit.py: builds and runs the datapath unit tests
# =============================================================================

import argparse
import os
import subprocess
import sys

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


def run_unit(unit, build):
    # Vectors
    work = os.path.join(build, unit)
    os.makedirs(work, exist_ok=True)
    print(gen_vectors.UNITS[unit](work), flush=True)

    # Build
    files = [os.path.join(RTL, "titanite_pkg.sv")]
    files += [os.path.join(RTL, f) for f in SOURCES[unit]]
    files.append(os.path.join(HERE, "tb_%s.sv" % unit))
    cmd = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-WIDTH",
           "-Wno-UNUSEDSIGNAL", "-Wno-UNUSEDPARAM", "--top-module",
           "tb_" + unit, "-Mdir", os.path.join(work, "obj"), "-o", "tb"]
    cmd += files
    build_log = os.path.join(work, "build.log")
    with open(build_log, "w") as log:
        r = subprocess.run(cmd, stdout=log, stderr=subprocess.STDOUT)
    if r.returncode != 0:
        print("%s: build failed, see %s" % (unit, build_log))
        return False

    # Run and verdict
    r = subprocess.run([os.path.join(work, "obj", "tb")], cwd=work,
                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                       text=True)
    lines = r.stdout.splitlines()
    verdict = [l for l in lines if l.startswith(("PASS", "FAIL"))]
    errors = [l for l in lines if l.startswith("ERROR")]
    for l in errors[:10]:
        print("  " + l)
    for l in verdict:
        print(l)
    return r.returncode == 0 and len(verdict) == 1 and \
        verdict[0].startswith("PASS")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--build", default=os.path.join(ROOT, "build", "rtl_dp", "unit"))
    ap.add_argument("units", nargs="*")
    args = ap.parse_args()
    units = args.units or list(SOURCES)
    passed = 0
    failed = 0
    for u in units:
        if run_unit(u, os.path.abspath(args.build)):
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
