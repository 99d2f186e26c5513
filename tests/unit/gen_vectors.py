# =============================================================================
# gen_vectors.py: unit-test vectors from the reference model
# =============================================================================

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import titanite_model as tm  # noqa: E402
import gen_cases as gc  # noqa: E402


def fld(value, bits):
    return value & ((1 << bits) - 1)


def pack(fields):
    """fields: list of (value, bits), first in the low bits."""
    word = 0
    pos = 0
    for value, bits in fields:
        word |= fld(value, bits) << pos
        pos += bits
    return word, pos


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as f:
        for w in words:
            f.write("%0*x\n" % (digits, w))


def write_count(path, values):
    with open(path, "w") as f:
        for v in values:
            f.write("%08x\n" % v)


# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

def random_track(rng):
    """Any 16-bit field values, including flagged tracks."""
    return {k: rng.randrange(-32768, 32768) for k in tm.TRACK_KEYS}


def physics_tracks(rng, n, vtx=None):
    if vtx is None:
        vtx = gc.beam_vertices(rng, 1)[0]
    return [gc.physics_track(rng, vtx, rng.random() < 0.05) for _ in range(n)]


def corner_tracks(rng):
    out = []
    out += gc.excluded_tracks((10.0, -5.0, 300.0))
    for s in (-32768, 32767, 0, -1):
        for c in (-32768, 32767, 0, 16384):
            for t in (-32768, 32767, 0, 2048):
                out.append(gc.raw_track(rng.randrange(-32768, 32768),
                                        rng.randrange(-32768, 32768),
                                        s, c, t, 32767, -32768, 32767))
    for w in ((32767, 32767, 32767), (32767, -32768, 32767), (1, 0, 1),
              (32767, 0, 32767), (0, 0, 0), (-32768, -32768, -32768)):
        out.append(gc.raw_track(32767, -32768, 16384, 0, -32768, *w))
        out.append(gc.raw_track(-32768, 32767, -11585, 11585, 32767, *w))
        out.append(gc.raw_track(-32768, -32768, 0, 16384, 0, *w))
    return out


# -----------------------------------------------------------------------------
# Solver
# -----------------------------------------------------------------------------

SOLVER_IN_BITS = 288 + 144 + 24 + 72 + 3 + 1 + 24 + 6


def solver_word(sa, sb, sw, vtx, step, parity, wsum_min, det_shift):
    fields = [(t, 48) for t in sa] + [(t, 48) for t in sb] + [(sw, 24)]
    fields += [(v, 24) for v in vtx]
    fields += [(step, 3), (parity, 1), (wsum_min, 24), (det_shift, 6)]
    word, bits = pack(fields)
    assert bits == SOLVER_IN_BITS
    return word


def sums_from_tracks(rng, tracks, wmax=65535):
    rows = [tm.linearize(t) for t in tracks]
    sa = [0] * 6
    sb = [0] * 3
    sw = 0
    for row in rows:
        w = 0 if tm.row_excluded(row) else rng.randrange(0, wmax + 1)
        for n in range(6):
            sa[n] += w * row["a"][n]
        for n in range(3):
            sb[n] += w * row["b"][n]
        sw += w
    return sa, sb, sw


def rand_signed(rng, bits):
    n = rng.randrange(0, bits)
    return rng.randrange(-(1 << n), 1 << n)


def solver_candidate(rng, kind):
    """One candidate's (sa, sb, sw)."""
    if kind == "physics":
        n = rng.choice((3, 5, 20, 64, 256))
        return sums_from_tracks(rng, physics_tracks(rng, n))
    if kind == "fewtracks":
        n = rng.choice((1, 2, 3))
        return sums_from_tracks(rng, physics_tracks(rng, n))
    if kind == "scaled":
        sa, sb, sw = sums_from_tracks(rng, physics_tracks(rng, 30))
        k = rng.randrange(-40, 8)
        if k >= 0:
            sa = [max(-(1 << 47), min((1 << 47) - 1, t << k)) for t in sa]
        else:
            sa = [t >> -k for t in sa]
        k = rng.randrange(-40, 8)
        if k >= 0:
            sb = [max(-(1 << 47), min((1 << 47) - 1, t << k)) for t in sb]
        else:
            sb = [t >> -k for t in sb]
        return sa, sb, sw
    if kind == "posdef":
        # Random positive-definite matrix
        m = [[rand_signed(rng, 24) for _ in range(3)] for _ in range(3)]
        full = [[sum(m[i][k] * m[j][k] for k in range(3)) for j in range(3)]
                for i in range(3)]
        scale = rng.randrange(0, 40)
        sa = [full[0][0], full[0][1], full[0][2], full[1][1], full[1][2],
              full[2][2]]
        sa = [max(-(1 << 47), min((1 << 47) - 1, t >> scale)) for t in sa]
        sb = [rand_signed(rng, 48) for _ in range(3)]
        return sa, sb, rng.randrange(0, 1 << 24)
    if kind == "raw":
        sa = [rand_signed(rng, 48) for _ in range(6)]
        sb = [rand_signed(rng, 48) for _ in range(3)]
        return sa, sb, rng.randrange(0, 1 << 24)
    if kind == "zero":
        return [0] * 6, [0] * 3, 0
    if kind == "extreme":
        vals = (-(1 << 47), (1 << 47) - 1, 0, -1, 1)
        sa = [rng.choice(vals) for _ in range(6)]
        sb = [rng.choice(vals) for _ in range(3)]
        return sa, sb, rng.choice((0, (1 << 24) - 1))
    if kind == "diag":
        d = [rng.randrange(1, 1 << rng.randrange(1, 47)) for _ in range(3)]
        sa = [d[0], 0, 0, d[1], 0, d[2]]
        sb = [rand_signed(rng, 48) for _ in range(3)]
        return sa, sb, rng.randrange(0, 1 << 24)
    if kind == "negdet":
        sa, sb, sw = sums_from_tracks(rng, physics_tracks(rng, 20))
        sa[0] = -abs(sa[0]) - 1
        return sa, sb, sw
    raise ValueError(kind)


SOLVER_KINDS = ("physics", "physics", "physics", "fewtracks", "scaled",
                "scaled", "posdef", "posdef", "raw", "zero", "extreme",
                "diag", "negdet")


def gen_solver(outdir, events=60):
    rng = random.Random(5001)
    words_in = []
    words_exp = []
    counts = []
    singular_seen = {"low_weight": 0, "low_det": 0, "overflow": 0, "ok": 0}
    for ev in range(events):
        parity = ev & 1
        vtx = [tuple(rand_signed(rng, 24) for _ in range(3)) for _ in range(8)]
        history = [0] * 8
        for step in range(6):
            wsum_min = rng.choice((0, 0, 131072, rng.randrange(0, 1 << 20),
                                   (1 << 24) - 1 if step == 5 else 0))
            det_shift = rng.choice((0, 16, 16, rng.randrange(0, 30),
                                    63 if step == 4 else 8))
            for k in range(8):
                kind = rng.choice(SOLVER_KINDS)
                sa, sb, sw = solver_candidate(rng, kind)
                if rng.random() < 0.1:
                    sw = rng.choice((wsum_min, max(0, wsum_min - 1)))
                words_in.append(solver_word(sa, sb, sw, vtx[k], step, parity,
                                            wsum_min, det_shift))
                r = tm.solve(sa, sb, sw, vtx[k], wsum_min, det_shift)
                if r["singular"]:
                    history[k] |= 1 << step
                for key in ("low_weight", "low_det", "overflow"):
                    singular_seen[key] += r[key]
                singular_seen["ok"] += 1 - r["singular"]
                vtx[k] = r["vtx"]
                status = r["status"] | (history[k] << 8)
                rec = tm.pack_record(r["vtx"], r["cov"], sw, status)
                if step < 5:
                    addr = 8 * step + k
                else:
                    addr = 40 + 8 * parity + k
                words_exp.append(rec | (addr << 256))
    counts.append(len(words_in) // 8)
    write_hex(os.path.join(outdir, "solver_in.hex"), words_in,
              SOLVER_IN_BITS)
    write_hex(os.path.join(outdir, "solver_exp.hex"), words_exp, 264)
    write_count(os.path.join(outdir, "solver_n.hex"), counts)
    return "solver: %d runs of 8 candidates; %s" % (counts[0], singular_seen)


# -----------------------------------------------------------------------------
# norm
# -----------------------------------------------------------------------------

NORM_IN_BITS = 8 * 16 + 16 + 16 + 4


def norm_track_chi(rng, kind):
    if kind == "random":
        return [rng.randrange(0, 65536) for _ in range(8)]
    if kind == "small":
        return [rng.randrange(0, 1 << rng.randrange(1, 12)) for _ in range(8)]
    if kind == "saturated":
        return [65535] * 8
    if kind == "someset":
        return [rng.choice((65535, rng.randrange(0, 2000))) for _ in range(8)]
    if kind == "equal":
        v = rng.randrange(0, 65536)
        return [v] * 8
    if kind == "edges":
        return [rng.choice((0, 1, 65534, 65535, 576, 575, 577))
                for _ in range(8)]
    raise ValueError(kind)


NORM_KINDS = ("random", "small", "small", "saturated", "someset", "equal",
              "edges")


def physics_chi(rng, n):
    """Chi-squares of physics tracks against eight candidate vertices."""
    seeds, tracks, _ = gc.physics_event(rng, n)
    vtx = [tm.seed_vertex(s) for s in seeds]
    out = []
    for t in tracks:
        row = tm.linearize(t)
        out.append([tm.chi2(row, v) for v in vtx])
    return out


def gen_norm(outdir):
    rng = random.Random(5002)
    words_in = []
    words_exp = []
    betas = [0, 65535, 1, 739, 1477, 2955, 5909, 11819, 47274, 1088, 1087]
    cuts = [0, 65535, 576, 1, 65534, 100]
    segments = []
    for beta in betas:
        segments.append((beta, rng.choice(cuts)))
    for _ in range(120):
        segments.append((rng.randrange(0, 1 << rng.randrange(1, 17)),
                         rng.choice(cuts + [rng.randrange(0, 65536)])))
    for beta, cut in segments:
        ntr = rng.randrange(1, 40)
        tracks = [norm_track_chi(rng, rng.choice(NORM_KINDS)) for _ in range(ntr)]
        if rng.random() < 0.5:
            tracks += physics_chi(rng, rng.randrange(4, 24))
        for chis in tracks:
            gap = rng.choice((0, 0, 0, 1, 2, 7))
            fields = [(c, 16) for c in chis] + [(beta, 16), (cut, 16), (gap, 4)]
            w, bits = pack(fields)
            assert bits == NORM_IN_BITS
            words_in.append(w)
            wts = tm.weights(chis, beta, cut)
            we, _ = pack([(x, 16) for x in wts])
            words_exp.append(we)
    write_hex(os.path.join(outdir, "norm_in.hex"), words_in, NORM_IN_BITS)
    write_hex(os.path.join(outdir, "norm_exp.hex"), words_exp, 128)
    write_count(os.path.join(outdir, "norm_n.hex"), [len(words_in)])
    return "norm: %d tracks in %d segments" % (len(words_in), len(segments))


# -----------------------------------------------------------------------------
# lane
# -----------------------------------------------------------------------------

LANE_ROW_BITS = 328 + 64 + 4
LANE_STEP_BITS = 4 * 72 + 16
LANE_SUM_BITS = 288 + 144 + 24


def lane_vertex(rng, kind, center):
    if kind == "near":
        return tuple((c << 8) + rng.randrange(-4096, 4096) for c in center)
    if kind == "far":
        return tuple(rand_signed(rng, 24) for _ in range(3))
    if kind == "extreme":
        return tuple(rng.choice((-(1 << 23), (1 << 23) - 1, 0))
                     for _ in range(3))
    raise ValueError(kind)


# Clamp at zero
# These (w00, w01, w11, r0, r1) are valid weights whose rounded chi-square sum
# is negative.
NEGATIVE_CHI = ((168, 1580, 15153, 119, -14), (1550, -6690, 28892, 238, 53),
                (49, 1127, 26281, 824, -31), (5193, 9919, 18954, -297, 152),
                (7531, -385, 22, 17, 351), (1293, 2298, 4100, -187, 108))


def gen_lane(outdir, steps=24):
    rng = random.Random(5003)
    step_words = []
    row_words = []
    chi_words = []
    sum_words = []
    corners = corner_tracks(rng)
    for st in range(steps):
        center = tuple(int(v) for v in gc.beam_vertices(rng, 1)[0])
        kinds = ("near", "near", "far", "extreme")
        vtx = [lane_vertex(rng, rng.choice(kinds) if st else kinds[c], center)
               for c in range(4)]
        n = rng.choice((0, 1, 5, 40, 256)) if st > 2 else (256, 0, 17)[st]
        tracks = []
        for _ in range(n):
            r = rng.random()
            if r < 0.5:
                tracks.append(gc.physics_track(rng, center, rng.random() < 0.1))
            elif r < 0.8:
                tracks.append(random_track(rng))
            else:
                tracks.append(rng.choice(corners))
        if st == 3:
            # With sin 0, cos 1, cot 0 and d0 = z0 = 0, the residuals are
            # r0 = -y / 16 and r1 = -z / 16.
            vtx = [(0, -16 * c[3], -16 * c[4]) for c in NEGATIVE_CHI[:4]]
            tracks = [gc.raw_track(0, 0, 0, 16384, 0, c[0], c[1], c[2])
                      for c in NEGATIVE_CHI] + tracks[:10]
            n = len(tracks)
        sa = [[0] * 6 for _ in range(4)]
        sb = [[0] * 3 for _ in range(4)]
        sw = [0] * 4
        for t in tracks:
            row = tm.linearize(t)
            w = [rng.choice((0, 65535, rng.randrange(0, 65536)))
                 for _ in range(4)]
            gap = rng.choice((0, 0, 0, 1, 3, 9))
            word, _ = pack([(tm.pack_row(row), 328)] + [(x, 16) for x in w]
                           + [(gap, 4)])
            row_words.append(word)
            chis = [tm.chi2(row, v) for v in vtx]
            cw, _ = pack([(x, 16) for x in chis])
            chi_words.append(cw)
            for c in range(4):
                for i in range(6):
                    sa[c][i] += w[c] * row["a"][i]
                for i in range(3):
                    sb[c][i] += w[c] * row["b"][i]
                sw[c] += w[c]
        sword, _ = pack([(v, 24) for xyz in vtx for v in xyz] + [(n, 16)])
        step_words.append(sword)
        for c in range(4):
            w, bits = pack([(x, 48) for x in sa[c]] + [(x, 48) for x in sb[c]]
                           + [(sw[c], 24)])
            sum_words.append(w)
    write_hex(os.path.join(outdir, "lane_steps.hex"), step_words,
              LANE_STEP_BITS)
    write_hex(os.path.join(outdir, "lane_rows.hex"), row_words, LANE_ROW_BITS)
    write_hex(os.path.join(outdir, "lane_chi.hex"), chi_words, 64)
    write_hex(os.path.join(outdir, "lane_sums.hex"), sum_words, LANE_SUM_BITS)
    write_count(os.path.join(outdir, "lane_n.hex"), [steps, len(row_words)])
    return "lane: %d steps, %d rows" % (steps, len(row_words))


# -----------------------------------------------------------------------------
# lin
# -----------------------------------------------------------------------------

LIN_IN_BITS = 192 + 8 + 1 + 1 + 4


def track_bits(trk, rng):
    """192-bit {beat 1, beat 0} with junk in the ignored bits."""
    beat0, _ = pack([(trk[k], 16) for k in ("d0", "z0", "phi", "sin_phi",
                                             "cos_phi", "cot_theta")])
    beat1, _ = pack([(trk[k], 16) for k in ("q_pt", "w00", "w01", "w11")]
                    + [(rng.getrandbits(32), 32)])
    return beat0 | (beat1 << 96)


def gen_lin(outdir):
    rng = random.Random(5004)
    tracks = []
    tracks += corner_tracks(rng)
    tracks += physics_tracks(rng, 1500)
    tracks += [random_track(rng) for _ in range(1500)]
    for _ in range(300):
        t = random_track(rng)
        for k in ("sin_phi", "cos_phi", "cot_theta", "w00", "w01", "w11",
                  "d0", "z0"):
            if rng.random() < 0.5:
                t[k] = rng.choice((-32768, 32767, 0, -1, 1))
        tracks.append(t)
    words_in = []
    words_exp = []
    flags = {"j_sat": 0, "a_sat": 0, "b_sat": 0, "w_bad": 0}
    index = 0
    for t in tracks:
        r = rng.random()
        write = 0 if r < 0.03 else 1
        last = 1 if r < 0.06 else 0
        gap = rng.choice((0, 0, 0, 1, 2, 5))
        row = tm.linearize(t)
        for k in flags:
            flags[k] += row["flags"][k]
        w, bits = pack([(track_bits(t, rng), 192), (index, 8), (write, 1),
                        (last, 1), (gap, 4)])
        assert bits == LIN_IN_BITS
        words_in.append(w)
        words_exp.append(tm.pack_row(row))
        index = 0 if last else (index + 1) & 255
    write_hex(os.path.join(outdir, "lin_in.hex"), words_in, LIN_IN_BITS)
    write_hex(os.path.join(outdir, "lin_exp.hex"), words_exp, 328)
    write_count(os.path.join(outdir, "lin_n.hex"), [len(words_in)])
    return "lin: %d entries, flags %s" % (len(words_in), flags)


UNITS = {"solver": gen_solver, "norm": gen_norm, "lane": gen_lane,
         "lin": gen_lin}


def main():
    outdir = sys.argv[1]
    units = sys.argv[2:] or list(UNITS)
    os.makedirs(outdir, exist_ok=True)
    for u in units:
        print(UNITS[u](outdir))


if __name__ == "__main__":
    main()
