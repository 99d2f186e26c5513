# =============================================================================
# probe_lengths.py: bit lengths reaching the solver's length function
# =============================================================================

import argparse
import glob
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import titanite_model as tm  # noqa: E402
import gen_cases  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")

# Lengths named after the specification's quantities (section 5), with the
# solver register that each call of the length function loads.
SITES = (
    ("sa", "shift_a"),
    ("sb", "shift_b"),
    ("sc", "shift_c"),
    ("ld", "len_dn"),
    ("lh", "len_h"),
    ("su", "shift_u"),
    ("final", "final_mag"),
)


# -----------------------------------------------------------------------------
# Solves as the model leaves them
# -----------------------------------------------------------------------------

def traced_fit(seeds, tracks, settings):
    """Locals of the model's solve, in call order (step, then candidate)."""
    solves = []
    solve = tm.solve

    def hook(frame, event, arg):
        if event == "return" and frame.f_code is solve.__code__:
            solves.append(dict(frame.f_locals))

    def traced(*args):
        sys.setprofile(hook)
        try:
            return solve(*args)
        finally:
            sys.setprofile(None)

    tm.solve = traced
    try:
        tm.fit_event_detail(seeds, tracks, settings)
    finally:
        tm.solve = solve
    if len(solves) != 48:
        raise RuntimeError("%d solves traced in one event" % len(solves))
    return solves


def lengths_of(s):
    """Argument lengths of one solve. ld and lh are kept only for dn and h
    above 0, since len_dn and len_h reach no output otherwise. sb, su and
    the final products exist only while low_det is clear."""
    out = {"sa": s["sa_shift"], "sc": s["sc"]}
    if s["dn"] > 0:
        out["ld"] = tm.blen(s["dn"])
    if s["h"] > 0:
        out["lh"] = tm.blen(s["h"])
    if not s["low_det"]:
        out["sb"] = s["sb_shift"]
        out["su"] = s["su"]
        products = [t * s["rq"] for t in list(s["c"]) + list(s["uu"])]
        out["final"] = [tm.mag(p) for p in products]
    return out


# -----------------------------------------------------------------------------
# Mutants 22 and 23 of the second draw
# -----------------------------------------------------------------------------

# Mutant 22 clears bit 0 of len_dn whenever dn[47:27] is 0, so an odd ld
# of 27 or less reads one less. Mutant 23 does the same to len_h when
# h[46:6] is 0, at lh of 1, 3 or 5.

def mutant_22_flips(s):
    """True when mutant 22 sets low_det where the model clears it."""
    if s["low_det"]:
        return False
    ld = tm.blen(s["dn"])
    lh = tm.blen(s["h"])
    if ld > 27 or ld % 2 == 0:
        return False
    return ld == 1 or (ld - 1) + s["sc"] + s["det_shift"] <= lh + 24


def mutant_23_flips(s):
    """True when mutant 23 changes low_det."""
    if s["dn"] <= 0 or s["h"] <= 0:
        return False
    ld = tm.blen(s["dn"])
    lh = tm.blen(s["h"])
    if lh not in (1, 3, 5):
        return False
    if lh == 1:
        return not s["low_det"]
    return ld + s["sc"] + s["det_shift"] == lh + 24


# -----------------------------------------------------------------------------
# Events
# -----------------------------------------------------------------------------

def bench_events(cases_dir):
    """(name, seeds, tracks, settings) of every event of the case files."""
    names = sorted(os.path.basename(p)[:-len(".cfg.hex")]
                   for p in glob.glob(os.path.join(cases_dir, "*.cfg.hex")))
    if not names:
        raise RuntimeError("no case files in %s" % cases_dir)
    out = []
    for name in names:
        words = gen_cases.read_hex(os.path.join(cases_dir, name + ".cfg.hex"))
        if len(words) != 19:
            raise RuntimeError("%s.cfg.hex holds %d words" % (name, len(words)))
        settings = {"beta": words[3:9], "cut": words[9:15],
                    "wsum_min": words[15], "det_shift": words[16]}
        beats = gen_cases.read_beats(os.path.join(cases_dir, name + ".trk.hex"))
        if len(beats) != words[0]:
            raise RuntimeError("%s.trk.hex holds %d beats" % (name, len(beats)))
        for ev in tm.parse_stream(beats):
            out.append((name, ev["seeds"], ev["tracks"], settings))
    return out


def case_bit_lengths():
    """Case in the convention of the bench's case generator: beats,
    settings, generation and apply."""
    seeds, tracks = gen_cases.bit_length_event()
    return (gen_cases.stream_of([(seeds, tracks)], 0x0900),
            tm.default_settings(), 0, False)


def seed_sweep_events(label, settings):
    """The lone track with seed 0 moved along x in 1 u steps and the other
    seeds on the track, so that candidate 0 takes every weight that the
    annealing gives."""
    out = []
    for x in range(0, 121):
        seeds = [(x, 0, 0)] + [(0, 0, 0)] * 7
        out.append((label, seeds, [gen_cases.lone_track()], settings))
    return out


def full_sum_events():
    """256 tracks through seed 0 with A or b terms near 2^19, each at a
    weight of nearly 1 on candidate 0 and 0 elsewhere. The first event
    spreads the tracks in phi, the second alternates two tracks at right
    angles whose b terms are the largest."""
    settings = {"beta": [65535] * 6, "cut": [65535] * 6, "wsum_min": 0,
                "det_shift": 63}
    far = [(30000, 30000, 0)] * 7

    # spread in phi
    tracks = []
    for t in range(256):
        phi = math.pi * t / 256
        tracks.append(gen_cases.raw_track(
            d0=0, z0=30000,
            sin_phi=gen_cases.q16(16383 * math.sin(phi)),
            cos_phi=gen_cases.q16(16383 * math.cos(phi)),
            cot=0, w00=32767, w01=0, w11=32767))
    spread = ("full", [(0, 0, 30000)] + far, tracks, settings)

    # largest b, from two directions
    tracks = []
    for sin_phi, cos_phi in ((16383, 0), (0, 16383)) * 128:
        tracks.append(gen_cases.raw_track(
            d0=32767, z0=32767, sin_phi=sin_phi, cos_phi=cos_phi, cot=0,
            w00=32767, w01=4000, w11=32767))
    large_b = ("full_b", [(-32767, 32767, 32767)] + far, tracks, settings)
    return [spread, large_b]


def empty_event():
    seeds = [(0, 0, 0)] * 8
    return [("empty", seeds, [], tm.default_settings())]


def constructed_events():
    reset = tm.default_settings()
    widest = dict(reset, det_shift=63, wsum_min=0)
    return (empty_event() + full_sum_events()
            + seed_sweep_events("sweep", reset)
            + seed_sweep_events("sweep_63", widest)
            + [("case", *gen_cases.bit_length_event(), reset)])


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

class Spread:
    def __init__(self):
        self.solves = 0
        self.low = {name: None for name, _ in SITES}
        self.high = {name: None for name, _ in SITES}
        self.ld_clear = None
        self.lh_shifted = None
        self.changed = {22: 0, 23: 0}
        self.flips = {22: [], 23: []}

    def add(self, tag, step, k, s):
        self.solves += 1
        for name, value in lengths_of(s).items():
            values = value if isinstance(value, list) else [value]
            for v in values:
                if self.low[name] is None or v < self.low[name]:
                    self.low[name] = v
                if self.high[name] is None or v > self.high[name]:
                    self.high[name] = v
        if not s["low_det"]:
            ld = tm.blen(s["dn"])
            if self.ld_clear is None or ld < self.ld_clear:
                self.ld_clear = ld
        if s["h"] > 0 and s["sa_shift"] > 0:
            lh = tm.blen(s["h"])
            if self.lh_shifted is None or lh < self.lh_shifted:
                self.lh_shifted = lh
        if s["dn"] > 0 and s["h"] > 0:
            ld = tm.blen(s["dn"])
            lh = tm.blen(s["h"])
            self.changed[22] += ld <= 27 and ld % 2 == 1
            self.changed[23] += lh in (1, 3, 5)
        if mutant_22_flips(s):
            self.flips[22].append((tag, step, k))
        if mutant_23_flips(s):
            self.flips[23].append((tag, step, k))

    def row(self, label):
        cells = []
        for name, _ in SITES:
            if self.low[name] is None:
                cells.append("-")
            else:
                cells.append("%d..%d" % (self.low[name], self.high[name]))
        extra = ["-" if v is None else str(v)
                 for v in (self.ld_clear, self.lh_shifted)]
        return "%-12s %6d  %s  %5s %5s" % (
            label, self.solves, "  ".join("%-7s" % c for c in cells), *extra)


def probe(events):
    spreads = {}
    for index, (label, seeds, tracks, settings) in enumerate(events):
        spread = spreads.setdefault(label, Spread())
        for n, s in enumerate(traced_fit(seeds, tracks, settings)):
            spread.add("%s#%d" % (label, index), n // 8, n % 8, s)
    return spreads


def print_table(title, spreads):
    print(title)
    print("%-12s %6s  %s  %5s %5s" % (
        "events", "solves", "  ".join("%-7s" % n for n, _ in SITES),
        "ld*", "lh*"))
    for label, spread in spreads.items():
        print(spread.row(label))
    print()


def print_flips(spreads):
    """Solves with dn and h above 0 whose length each mutant changes, those
    where it also changes low_det, and those among them in step 5."""
    print("%-12s %10s %10s %10s %10s %10s %10s" % (
        "events", "22 length", "22 flag", "22 step 5",
        "23 length", "23 flag", "23 step 5"))
    for label, spread in spreads.items():
        cells = []
        for mutant in (22, 23):
            flips = spread.flips[mutant]
            cells += [spread.changed[mutant], len(flips),
                      sum(1 for p in flips if p[1] == 5)]
        print("%-12s %10d %10d %10d %10d %10d %10d" % (label, *cells))
    print()


def check_rows(tracks):
    """Raises unless every fitted track has A22 = 16 w11 and no A term
    above 2^15 A22 in magnitude, the two facts behind the lower bound of
    lh."""
    fitted = 0
    for trk in tracks:
        row = tm.linearize(trk)
        if tm.row_excluded(row):
            continue
        a22 = row["a"][5]
        assert a22 == 16 * row["w11"], row
        assert all(abs(t) <= a22 << 15 for t in row["a"]), row
        fitted += 1
    print("A22 = 16 w11 and |A| <= 2^15 A22 on all %d fitted tracks" % fitted)
    print()


def largest_reciprocal():
    """Largest y1 and rq of section 5 over every normalized dnn."""
    table = np.array(tm.R2, dtype=np.int64)
    largest = 0
    for base in range(1 << 23, 1 << 24, 1 << 20):
        dnn = np.arange(base, base + (1 << 20), dtype=np.int64)
        y0 = table[(dnn >> 17) & 63]
        e1 = (dnn * y0) >> 23
        y1 = (y0 * (33554432 - e1)) >> 24
        e2 = (dnn * y1) >> 23
        rq = (y1 * (33554432 - e2)) >> 24
        largest = max(largest, int(y1.max()), int(rq.max()))
    return largest


def check_case():
    """Raises unless the case's step-5 solves are as its event says."""
    seeds, tracks = gen_cases.bit_length_event()
    solves = traced_fit(seeds, tracks, tm.default_settings())
    zero, one = solves[40], solves[41]
    assert zero["h"] == 16 and zero["low_det"], zero
    assert mutant_23_flips(zero), zero
    assert tm.blen(one["dn"]) == 27 and not one["low_det"], one
    assert mutant_22_flips(one), one
    for k, s in enumerate((zero, one)):
        print("case step 5 candidate %d: SW %d, dn %d (ld %d), h %d (lh %d), "
              "sc %d, det_shift %d, low_det %d, overflow %d"
              % (k, s["sw"], s["dn"], tm.blen(s["dn"]), s["h"],
                 tm.blen(s["h"]), s["sc"], s["det_shift"], s["low_det"],
                 s["overflow"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=CASES_DIR)
    parser.add_argument("--write", metavar="DIR",
                        help="write the case as NAME.*.hex into DIR")
    parser.add_argument("--name", default="bit_lengths")
    args = parser.parse_args()

    if args.write:
        os.makedirs(args.write, exist_ok=True)
        beats, settings, generation, apply = case_bit_lengths()
        gen_cases.write_case(args.name, beats, settings, generation, apply,
                             args.write)
        return

    events = bench_events(args.cases)
    bench_tracks = [t for e in events for t in e[2]]
    bench = probe(events)
    print("lengths and their registers: %s" % ", ".join(
        "%s %s" % site for site in SITES))
    print()
    print_table("bench cases (%s)" % os.path.relpath(args.cases), bench)
    events = constructed_events()
    constructed_tracks = [t for e in events for t in e[2]]
    built = probe(events)
    print_table("constructed events", built)
    print("ld* is the smallest ld with low_det clear, lh* the smallest lh "
          "with sa above 0.")
    print()
    check_rows(bench_tracks + constructed_tracks)
    largest = largest_reciprocal()
    assert largest < 1 << 24, largest
    print("largest y1 or rq over every dnn: %d" % largest)
    print()
    print_flips({**bench, **built})
    check_case()


if __name__ == "__main__":
    main()
