# =============================================================================
# test_model.py: checks of the bit-exact model
# =============================================================================

import math
import os
import random
import sys
from fractions import Fraction

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import titanite_model as tm  # noqa: E402
import gen_cases  # noqa: E402
import float_fit  # noqa: E402
import check_final_mag  # noqa: E402


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def test_e_table_formula_and_ends():
    assert len(tm.E) == 33
    for j in range(33):
        # exact rounding of 65536 * 2^(-j/32), no value is near a half
        exact = 65536 * 2 ** (-j / 32)
        assert abs(exact - round(exact)) < 0.49
        assert tm.E[j] == round(exact)
    assert tm.E[0] == 65536 and tm.E[32] == 32768


def test_r1_table_formula_and_ends():
    assert len(tm.R1) == 64
    for i in range(64):
        h = 2 ** 19 + i * 2 ** 13 + 2 ** 12
        assert tm.R1[i] == (2 ** 36 + h // 2) // h
    assert tm.R1[0] == 130056 and tm.R1[63] == 65793


def test_r2_table_formula_and_ends():
    assert len(tm.R2) == 64
    for i in range(64):
        h = 2 ** 23 + i * 2 ** 17 + 2 ** 16
        assert tm.R2[i] == (2 ** 47 + h // 2) // h
    assert tm.R2[0] == 16647160 and tm.R2[63] == 8421505


def test_operators():
    assert tm.rnd(5, 1) == 3 and tm.rnd(-5, 1) == -2 and tm.rnd(-6, 2) == -1
    assert tm.sat(40000, 16) == 32767 and tm.sat(-40000, 16) == -32768
    assert tm.mag(0) == 0 and tm.mag(-1) == 0 and tm.mag(-2) == 1
    assert tm.mag(255) == 8 and tm.mag(-256) == 8 and tm.mag(-257) == 9
    assert tm.shift(5, -2) == 20 and tm.shift(-5, 1) == -3


# -----------------------------------------------------------------------------
# Linearizer
# -----------------------------------------------------------------------------

# phi = 0, cot_theta = 1, w00 = w11 = 1/16 u^-2, d0 = 10 u, z0 = -20 u
HAND_TRACK = {"d0": 10, "z0": -20, "phi": 0, "sin_phi": 0, "cos_phi": 16384,
              "cot_theta": 2048, "q_pt": 0, "w00": 4096, "w01": 0,
              "w11": 4096}


def test_linearize_hand_worked():
    r = tm.linearize(HAND_TRACK)
    # j2 = -T C = -1.0 in Q12
    assert (r["j0"], r["j1"], r["j2"], r["j3"]) == (0, 16384, -4096, 0)
    # J rows (0, 1, 0) and (-1, 0, 1), W = I/16: A00 = A11 = A22 = 1/16,
    # A02 = -1/16, in Q20
    assert r["a"] == [65536, 0, -65536, 65536, 0, 65536]
    # g = (10/16, -20/16); b = J^T g = (1.25, 0.625, -1.25) in Q4
    assert r["b"] == [20, 10, -20]
    assert r["flags"] == {"j_sat": 0, "a_sat": 0, "b_sat": 0, "w_bad": 0}
    assert (r["d0"], r["z0"], r["w00"], r["w01"], r["w11"]) == \
        (10, -20, 4096, 0, 4096)


def with_fields(**kw):
    t = dict(HAND_TRACK)
    t.update(kw)
    return t


def test_linearize_flags():
    f = lambda **kw: tm.linearize(with_fields(**kw))["flags"]  # noqa: E731
    assert f(w00=0)["w_bad"] == 1
    assert f(w11=-3)["w_bad"] == 1
    assert f(w00=1000, w01=1000, w11=1000)["w_bad"] == 1      # det = 0
    assert f(w00=1000, w01=-1001, w11=1001)["w_bad"] == 1     # det < 0
    assert f(w00=1000, w01=-999, w11=1000)["w_bad"] == 0      # det > 0
    # j2 = rnd(-T C, 13) at phi = 0 leaves 16 bits beyond T = +-8
    assert f(cot_theta=-16384)["j_sat"] == 1
    assert f(cot_theta=-16383)["j_sat"] == 0
    assert f(cot_theta=16384)["j_sat"] == 0
    assert f(cot_theta=16385)["j_sat"] == 1
    assert tm.linearize(with_fields(cot_theta=16384))["j2"] == -32768
    # j3 at phi = 90 degrees
    assert f(sin_phi=16384, cos_phi=0, cot_theta=-16384)["j_sat"] == 1
    # j0 saturates without a flag
    r = tm.linearize(with_fields(sin_phi=-32768))
    assert r["j0"] == 32767 and r["flags"]["j_sat"] == 0
    # A00 = w11 T^2 against 0.5 u^-2
    a = f(cot_theta=2048, w11=32767)
    assert a["a_sat"] == 0 and a["j_sat"] == 0
    assert tm.linearize(with_fields(cot_theta=2048, w11=32767))["a"][0] == \
        524272
    a = f(cot_theta=3072, w11=32767)
    assert a["a_sat"] == 1 and a["j_sat"] == 0
    # b0 = T w11 z0, about 40,000 u^-1
    b = f(cos_phi=-16384, cot_theta=8192, z0=32767, w00=20000, w11=20000)
    assert b["b_sat"] == 1 and b["j_sat"] == 0


def test_b_sat_needs_a_sat():
    # |b_a| < sqrt(A_aa m^T W m), so b stays inside 20 bits while A does
    rng = random.Random(11)
    largest = 0
    for _ in range(20000):
        t = {k: rng.randrange(-32768, 32768) for k in tm.TRACK_KEYS}
        t["d0"] = rng.choice((-32768, 32767))
        t["z0"] = rng.choice((-32768, 32767))
        t["w00"] = rng.randrange(16384, 32768)
        t["w11"] = rng.randrange(16384, 32768)
        t["w01"] = rng.randrange(-16384, 16384)
        f = tm.linearize(t)
        if tm.row_excluded(f):
            assert f["flags"]["b_sat"] == 0 or f["flags"]["a_sat"] or \
                f["flags"]["j_sat"]
            continue
        largest = max(largest, max(abs(v) for v in f["b"]))
    assert 1 << 18 < largest < 1 << 19


def test_raw_16bit_codes_accepted():
    a = tm.linearize(with_fields(d0=-7, w01=-5))
    b = tm.linearize(with_fields(d0=0xFFF9, w01=0xFFFB))
    assert a == b


def test_pack_row_bit_positions():
    row = tm.linearize(HAND_TRACK)
    bits = tm.pack_row(row)
    assert bits < 1 << 328
    assert (bits >> 16) & 0xFFFF == 16384                  # j1
    assert (bits >> 32) & 0xFFFF == (-4096) & 0xFFFF       # j2
    assert (bits >> 64) & 0xFFFF == 10                     # d0
    assert (bits >> 184) & 0xFFFFF == (-65536) & 0xFFFFF   # A02
    assert (bits >> 244) & 0xFFFFF == 65536                # A22
    assert (bits >> 284) & 0xFFFFF == 10                   # b1
    assert (bits >> 304) & 0xFFFFF == (-20) & 0xFFFFF      # b2
    assert (bits >> 324) == 0                              # flags
    bad = tm.linearize(with_fields(w00=0))
    assert tm.pack_row(bad) >> 324 == 0b1000               # w_bad bit 327
    assert tm.unpack_row(bits) == row
    assert tm.unpack_row(tm.pack_row(bad)) == bad


# -----------------------------------------------------------------------------
# Chi-square
# -----------------------------------------------------------------------------

def q8(x, y, z):
    return (int(x * 256), int(y * 256), int(z * 256))


def test_chi2_hand_worked():
    row = tm.linearize(HAND_TRACK)
    # the track passes through (x, 10, -20 + x) for any x
    assert tm.chi2(row, q8(8, 10, -12)) == 0
    # 1 u off in z: chi2 = 1/16 -> Q6 4
    assert tm.chi2(row, q8(8, 10, -13)) == 4
    # 4 u off in y: chi2 = 16/16 = 1.0 -> Q6 64
    assert tm.chi2(row, q8(0, 6, -20)) == 64
    # 1/4 u off in y: r0 = 0.25 u, chi2 = 1/256 -> Q6 0.25 -> 0
    assert tm.chi2(row, q8(0, 9.75, -20)) == 0


def test_chi2_saturates_and_excludes():
    row = tm.linearize(HAND_TRACK)
    assert tm.chi2(row, q8(0, 10, 2000)) == 65535
    bad = tm.linearize(with_fields(w11=0))
    assert tm.chi2(bad, q8(8, 10, -12)) == 65535


# -----------------------------------------------------------------------------
# Weights
# -----------------------------------------------------------------------------

def test_expo_hand_worked():
    assert tm.expo(0, 47274) == 65536
    assert tm.expo(128, 32768) == 32768      # arg = 1.0
    assert tm.expo(64, 32768) == 46341       # arg = 0.5: E[16]
    # arg = 15/1024: 65536 - ((65536 - 64132) * 15 >> 5) = 65536 - 658
    assert tm.expo(1, 65535) == 64878
    assert tm.expo(65535, 65535) == 0        # arg capped at 17.0


def test_weights_equal_chi2_hand_worked():
    # m = 0, phi = 65536 each, phic = expo(65535) = 0, s = 2^19, L = 19,
    # y0 = R1[0] = 130056, e1 = 65028, y1 = 130056 * 66044 >> 16 = 131064,
    # w = 65536 * 131064 >> 20 = 8191
    assert tm.weights([0] * 8, 65535, 65535) == [8191] * 8


def test_weights_single_track_hand_worked():
    # phic = expo(576, 47274): arg = 6647, i = 6, j = 15, f & 31 = 23,
    # e = 47356 - (1015 * 23 >> 5) = 46627, >> 6 = 728; s = 66264, L = 16,
    # sn = 530112, y0 = 130056, e1 = 65750, y1 = 129631, w = 129631 >> 1
    w = tm.weights([0] + [65535] * 7, 47274, 576)
    assert w == [64815] + [0] * 7
    assert abs(w[0] - 65536 * 65536 / 66264) < 2


def test_weights_all_saturated_are_zero():
    for cut in (0, 576, 65535):
        for beta in (0, 739, 65535):
            assert tm.weights([65535] * 8, beta, cut) == [0] * 8


def test_weights_sum_to_one():
    rng = random.Random(3)
    for _ in range(300):
        c2 = [rng.randrange(0, 4000) for _ in range(8)]
        beta = rng.choice([0, 739, 5909, 47274, 65535])
        cut = rng.choice([0, 576, 2000, 65535])
        w = tm.weights(c2, beta, cut)
        m = min([cut] + c2)
        phic = tm.expo(cut - m, beta)
        s = phic + sum(tm.expo(c - m, beta) for c in c2)
        # the eight weights and the cutoff's share make 1.0
        assert abs(sum(w) + 65536 * phic / s - 65536) <= 9
        if phic == 0:
            assert abs(sum(w) - 65536) <= 9


def test_weights_float_agreement():
    rng = random.Random(4)
    for _ in range(300):
        c2 = [rng.randrange(0, 3000) for _ in range(8)]
        beta = rng.choice([739, 1477, 2955, 5909, 11819, 47274])
        w = tm.weights(c2, beta, 576)
        wf = float_fit.float_weights([c / 64 for c in c2], beta / 65536, 9.0)
        for a, b in zip(w, wf):
            assert abs(a / 65536 - b) < 0.002


# -----------------------------------------------------------------------------
# Solver
# -----------------------------------------------------------------------------

def test_solve_diagonal_hand_worked():
    # information 1/16 u^-2 on each axis, so covariance 16 u^2;
    # b = A v for v = (10, -4, 100) u
    sa = [2 ** 32, 0, 0, 2 ** 32, 0, 2 ** 32]
    sb = [10 * 2 ** 16, -4 * 2 ** 16, 100 * 2 ** 16]
    r = tm.solve(sa, sb, 10 * 65536, (0, 0, 0), 131072, 16)
    assert r["status"] == 0 and r["singular"] == 0
    assert r["cov"][1] == 0 and r["cov"][2] == 0 and r["cov"][4] == 0
    for n in (0, 3, 5):
        assert abs(r["cov"][n] - 65536) <= 1
    for got, want in zip(r["vtx"], (2560, -1024, 25600)):
        assert abs(got - want) <= 1


def test_solve_matches_exact_inverse():
    rng = random.Random(5)
    solved = 0
    for _ in range(50):
        # a positive definite information matrix G G^T + diag, in u^-2
        g = [[Fraction(rng.randrange(-300, 300), 1000) for _ in range(3)]
             for _ in range(3)]
        a = [[sum(g[i][k] * g[j][k] for k in range(3)) +
              (Fraction(1, 20) if i == j else 0) for j in range(3)]
             for i in range(3)]
        v = [Fraction(rng.randrange(-2000, 2000)) for _ in range(3)]
        bvec = [sum(a[i][j] * v[j] for j in range(3)) for i in range(3)]
        idx = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]
        sa = [round(a[i][j] * 2 ** 36) for i, j in idx]
        sb = [round(x * 2 ** 20) for x in bvec]
        r = tm.solve(sa, sb, 5 * 65536, (0, 0, 0), 131072, 16)
        if r["singular"]:
            assert r["low_det"] or r["overflow"]
            continue
        A = np.array([[float(x) for x in row] for row in a])
        cov = np.linalg.inv(A)
        for n, (i, j) in enumerate(idx):
            assert abs(r["cov"][n] / 4096 - cov[i, j]) <= \
                1e-4 * abs(cov).max() + 2 / 4096
        solved += 1
        for n in range(3):
            assert abs(r["vtx"][n] / 256 - float(v[n])) <= \
                1e-4 * max(abs(x) for x in v) + 0.02
    assert solved >= 40


def test_solve_low_weight():
    sa = [2 ** 32, 0, 0, 2 ** 32, 0, 2 ** 32]
    r = tm.solve(sa, [0, 0, 0], 131071, (5, 6, 7), 131072, 16)
    assert (r["singular"], r["low_weight"], r["low_det"], r["overflow"]) == \
        (1, 1, 0, 0)
    assert r["vtx"] == (5, 6, 7) and r["cov"] == [0] * 6
    assert r["status"] == 0b0011
    r = tm.solve(sa, [0, 0, 0], 131072, (5, 6, 7), 131072, 16)
    assert r["status"] == 0 and r["vtx"] == (0, 0, 0)


def test_solve_low_det():
    # x and y fully correlated: determinant 0
    sa = [2 ** 24, 2 ** 24, 0, 2 ** 24, 0, 2 ** 24]
    r = tm.solve(sa, [0, 0, 0], 10 * 65536, (1, 2, 3), 131072, 16)
    assert r["low_det"] == 1 and r["overflow"] == 0 and r["status"] == 0b0101
    assert r["vtx"] == (1, 2, 3)
    # all-zero sums: low weight and low det
    r = tm.solve([0] * 6, [0] * 3, 0, (1, 2, 3), 131072, 16)
    assert r["status"] == 0b0111
    # det / (a00 a11 a22) of about 2^-9: low det when det * 2^det_shift
    # is at or below the diagonal product, so at det_shift 4, not at 16
    d = 2 ** 24 - 2 ** 14
    sa = [2 ** 24, d, 0, 2 ** 24, 0, 2 ** 24]
    assert tm.solve(sa, [0] * 3, 10 * 65536, (0, 0, 0), 131072, 16)["low_det"] == 0
    assert tm.solve(sa, [0] * 3, 10 * 65536, (0, 0, 0), 131072, 4)["low_det"] == 1
    # h = ((a00 a11) >> 24) a22 is 0 for a small diagonal: low det
    sa = [2 ** 10, 0, 0, 2 ** 10, 0, 2 ** 10]
    assert tm.solve(sa, [0] * 3, 10 * 65536, (0, 0, 0), 131072, 16)["low_det"] == 1


def test_solve_overflow():
    # information 2^-15 u^-2: covariance 2^15 u^2, beyond 24 bits in Q12
    sa = [2 ** 21, 0, 0, 2 ** 21, 0, 2 ** 21]
    r = tm.solve(sa, [0, 0, 0], 10 * 65536, (1, 2, 3), 131072, 16)
    assert r["status"] == 0b1001 and r["vtx"] == (1, 2, 3)
    assert r["cov"] == [0] * 6
    assert abs(r["raw_cov"][0] - 2 ** 27) <= 2 ** 8
    # just inside: 2^-11 u^-2 gives 2^11 u^2, one step beyond 2^23 - 1
    sa = [2 ** 25 + 2 ** 6, 0, 0, 2 ** 25 + 2 ** 6, 0, 2 ** 25 + 2 ** 6]
    r = tm.solve(sa, [0, 0, 0], 10 * 65536, (1, 2, 3), 131072, 16)
    assert r["status"] == 0 and 2 ** 23 - 2 ** 10 < r["cov"][0] < 2 ** 23
    # vertex at x = 40000 u, beyond 2^15 u
    sa = [2 ** 32, 0, 0, 2 ** 32, 0, 2 ** 32]
    r = tm.solve(sa, [40000 * 2 ** 16, 0, 0], 10 * 65536, (1, 2, 3), 131072,
                 16)
    assert r["status"] == 0b1001 and r["vtx"] == (1, 2, 3)
    assert abs(r["raw_vtx"][0] - 40000 * 256) <= 2


def test_solve_overflow_with_low_weight():
    sa = [2 ** 21, 0, 0, 2 ** 21, 0, 2 ** 21]
    r = tm.solve(sa, [0, 0, 0], 65536, (1, 2, 3), 131072, 16)
    assert r["status"] == 0b1011 and r["vtx"] == (1, 2, 3)
    # low det hides the overflow
    r = tm.solve([2 ** 10, 0, 0, 2 ** 10, 0, 2 ** 10], [0, 0, 0], 0,
                 (1, 2, 3), 131072, 16)
    assert r["status"] == 0b0111 and r["raw_cov"] is None


# -----------------------------------------------------------------------------
# Events, records and the stream
# -----------------------------------------------------------------------------

SEEDS = [(-100, 50, -20000), (32767, -32768, 1), (-32768, 32767, -1),
         (0, 0, 0), (1, -1, 32767), (-5, 7, -32768), (123, -456, 789),
         (-1, -1, -1)]


def test_zero_track_event_returns_extended_seeds():
    records, wts = tm.fit_event(SEEDS, [], tm.default_settings())
    assert wts == []
    for k in range(8):
        rec = tm.unpack_record(records[k])
        assert rec["vtx"] == tuple(v * 256 for v in SEEDS[k])
        assert rec["cov"] == [0] * 6 and rec["sw"] == 0
        # singular, low weight, low det in this step; history of six steps
        assert rec["status"] == 0x3F07
    # sign extension of seed x = -100 into 24 bits
    assert records[0] & 0xFFFFFF == (-100 * 256) & 0xFFFFFF


def test_record_layout():
    bits = tm.pack_record((1, -1, 2), [3, -4, 5, 6, -7, 8], 0xABCDEF, 0x2A0B)
    assert bits & 0xFFFFFF == 1
    assert (bits >> 24) & 0xFFFFFF == 0xFFFFFF
    assert (bits >> 96) & 0xFFFFFF == (-4) & 0xFFFFFF     # cov01
    assert (bits >> 192) & 0xFFFFFF == 8                  # cov22
    assert (bits >> 216) & 0xFFFFFF == 0xABCDEF
    assert bits >> 240 == 0x2A0B
    assert tm.unpack_record(bits)["cov"] == [3, -4, 5, 6, -7, 8]


def small_event(rng, n):
    v = (0.0, 0.0, 500.0)
    tracks = [gen_cases.good_track(rng, v, sigma_u=5.0) for _ in range(n)]
    return [(0, 0, 500)] + [(0, 0, -30000)] * 7, tracks


def test_single_vertex_event_fits():
    rng = random.Random(6)
    seeds, tracks = small_event(rng, 40)
    records, wts = tm.fit_event(seeds, tracks, tm.default_settings())
    rec = tm.unpack_record(records[0])
    assert rec["status"] == 0
    assert all(abs(a / 256 - b) < 4 for a, b in zip(rec["vtx"], (0, 0, 500)))
    assert len(wts) == 40 and all(w[1:] == [0] * 7 for w in wts)
    assert tm.unpack_record(records[1])["status"] == 0x3F07


def test_stream_framing():
    rng = random.Random(7)
    s1, t1 = small_event(rng, 3)
    s2, t2 = small_event(rng, 4)
    s3, t3 = small_event(rng, 2)
    beats = [(1, tm.header_beat(257, 1)), (0, 123)]           # N > 256
    beats += tm.event_beats(2, s1, t1)                        # good, dropped
    beats += tm.event_beats(3, s2, t2)[0:3]                   # cut in seeds
    beats += tm.event_beats(4, s2, t2)[0:5 + 2 * 2 + 1]       # short: 2 + half
    beats += tm.event_beats(5, s3, t3) + [(0, 9)]             # long
    beats += tm.event_beats(6, s1, t1)                        # good, dropped
    out = tm.run_stream(beats, tm.default_settings(), 7)
    headers = [d for f, l, d in out if f]
    got = [(h & 0xFFFF, (h >> 16) & 0x1FF, (h >> 25) & 1, (h >> 26) & 1,
            (h >> 32) & 0xFF) for h in headers]
    assert got == [(2, 3, 0, 1, 7), (4, 2, 1, 1, 7), (5, 2, 0, 1, 7),
                   (6, 3, 0, 1, 7)]
    assert len(out) == 4 * 33 + 2 * (3 + 2 + 2 + 3)
    assert sum(l for f, l, d in out) == 4
    # the short event is fitted with its two complete tracks
    rec, w = tm.fit_event(s2, t2[0:2], tm.default_settings())
    assert [d for f, l, d in out[33 + 6:33 + 6 + 33 + 4]] == \
        [d for f, l, d in tm.packet(4, 2, 1, 1, 7, rec, w)]


def test_stream_discards_and_dropped_flag():
    rng = random.Random(10)
    s1, t1 = small_event(rng, 2)
    s2, t2 = small_event(rng, 3)
    # a header alone, cut by the next header
    beats = tm.event_beats(1, s1, t1)
    beats += tm.event_beats(2, s2, t2)[0:1]
    beats += tm.event_beats(3, s1, t1)
    events, discarded = tm.receive(beats)
    assert [(e["number"], e["dropped"]) for e in events] == \
        [(1, False), (3, True)]
    assert discarded == [9]
    # cut right after the seeds: a short event of 0 tracks, nothing
    # discarded; cut after the first track beat: that beat is discarded
    beats = tm.event_beats(4, s2, t2)[0:5]
    beats += tm.event_beats(5, s2, t2)[0:6]
    beats += tm.event_beats(6, s1, t1)
    events, discarded = tm.receive(beats)
    assert [(e["number"], len(e["tracks"]), e["short"], e["dropped"])
            for e in events] == [(4, 0, True, False), (5, 0, True, False),
                                 (6, 2, False, True)]
    assert discarded == [10]
    out = tm.run_stream(beats, tm.default_settings(), 0)
    assert len(out) == 3 * 33 + 4
    assert out[0] == (1, 0, 4 | (1 << 25))
    # N = 256 is taken, N = 257 is discarded with the beats after it
    seeds = tm.seed_beats(s1)
    beats = [(1, tm.header_beat(256, 7))] + [(0, d) for d in seeds]
    beats += [(1, tm.header_beat(257, 8))] + [(0, d) for d in seeds]
    beats += tm.event_beats(9, s1, t1)
    events, discarded = tm.receive(beats)
    assert [(e["number"], len(e["tracks"]), e["short"], e["dropped"])
            for e in events] == [(7, 0, True, False), (9, 2, False, True)]
    assert discarded == [5, 6, 7, 8, 9]
    assert tm.discarded_beats(beats) == 5
    # beats after the last event while hunting count, an open event not
    beats = tm.event_beats(1, s1, t1) + [(0, 1), (0, 2)]
    beats += tm.event_beats(2, s2, t2)[0:7]
    events, discarded = tm.receive(beats)
    assert [e["number"] for e in events] == [1] and discarded == [9, 10]


def test_stream_clean_and_ignored_bits():
    rng = random.Random(8)
    s1, t1 = small_event(rng, 3)
    beats = tm.event_beats(9, s1, t1)
    clean = tm.run_stream(beats, tm.default_settings(), 0)
    # set every ignored bit: header bits 15:9 and 95:32, track beat 1
    # bits 95:64
    junk = list(beats)
    junk[0] = (1, beats[0][1] | (0x7F << 9) | (((1 << 64) - 1) << 32))
    for n in range(6, len(beats), 2):
        junk[n] = (0, beats[n][1] | (0xFFFFFFFF << 64))
    assert tm.run_stream(junk, tm.default_settings(), 0) == clean
    assert clean[0] == (1, 0, 9 | (3 << 16))
    assert clean[-1][1] == 1 and len(clean) == 33 + 6
    # weight beats: candidate 0 in bits 15:0 of the first beat of a track
    _, w = tm.fit_event(s1, t1, tm.default_settings())
    assert clean[33][2] & 0xFFFF == w[0][0]


def test_shaped_events_reach_solver_corners():
    h_zero, sc_small = gen_cases.check_shaped(gen_cases.shaped_events())
    for e, k in h_zero + sc_small:
        assert 0 <= e < len(gen_cases.SHAPED_SEEDS) and 0 <= k < 8

    # the bit-length plan has neither corner
    try:
        gen_cases.check_shaped(gen_cases.length_events())
    except AssertionError:
        pass
    else:
        raise AssertionError("check_shaped passed events without the corners")


def test_far_events_reach_range_corner():
    corners = gen_cases.check_far(gen_cases.far_events())
    for e, step, k, limit in corners:
        assert 0 <= e < len(gen_cases.FAR_SEEDS) and 0 <= step < 6 and 0 <= k < 8

    # the bit-length plan keeps every vertex x near 0
    try:
        gen_cases.check_far(gen_cases.length_events())
    except AssertionError:
        pass
    else:
        raise AssertionError("check_far passed events without the corner")


def test_case_files_are_current(tmp_path):
    gen_cases.write_all(str(tmp_path))
    for name in sorted(os.listdir(tmp_path)):
        with open(os.path.join(tmp_path, name)) as f:
            fresh = f.read()
        with open(os.path.join(gen_cases.CASES_DIR, name)) as f:
            assert f.read() == fresh, name


def test_case_files_format():
    for name, _ in gen_cases.CASES:
        base = os.path.join(gen_cases.CASES_DIR, name)
        lines = {}
        for kind in ("trk", "res", "cfg"):
            with open("%s.%s.hex" % (base, kind)) as f:
                text = f.read().splitlines()
            assert text[0] == gen_cases.FIRST_LINE.strip()
            lines[kind] = text[1:]
        cfg = [int(x, 16) for x in lines["cfg"]]
        assert len(cfg) == 19
        assert cfg[0] == len(lines["trk"]) and cfg[1] == len(lines["res"])
        assert cfg[18] == tm.discarded_beats(
            [((v >> 96) & 1, v & ((1 << 96) - 1))
             for v in (int(x, 16) for x in lines["trk"])])
        assert all(len(x) == 25 for x in lines["trk"])
        assert all(len(x) == 17 for x in lines["res"])
        assert all(len(x) == 8 for x in lines["cfg"])
        assert int(lines["trk"][0], 16) >> 96 == 1
        assert int(lines["res"][-1], 16) >> 64 & 1 == 1
        assert gen_cases.read_hex(base + ".cfg.hex") == cfg


def test_framing_case_content():
    beats = gen_cases.read_beats(
        os.path.join(gen_cases.CASES_DIR, "framing.trk.hex"))
    events, discarded = tm.receive(beats)
    got = [(e["number"], len(e["tracks"]), e["short"], e["dropped"])
           for e in events]
    assert got == [(0x0601, 5, False, True), (0x0603, 3, True, True),
                   (0x0604, 4, False, False), (0x0605, 5, False, True),
                   (0x0607, 0, True, True), (0x0608, 0, True, False),
                   (0x0609, 4, False, True), (0x060A, 255, True, False),
                   (0x060B, 4, False, True)]
    assert len(discarded) == 15
    cfg = gen_cases.read_hex(
        os.path.join(gen_cases.CASES_DIR, "framing.cfg.hex"))
    assert cfg[18] == 15
    # 0x0606 is cut before any seed beat
    cut = [n for n, (f, d) in enumerate(beats)
           if f and (d >> 16) & 0xFFFF == 0x0606][0]
    assert beats[cut + 1][0] == 1 and cut in discarded


def test_directed_check_fails_on_a_bad_event():
    events = gen_cases.directed_events()
    gen_cases.check_directed(events)
    seeds, tracks = events[4]
    # a different third track at candidate 1 gives it full rank
    extra = gen_cases.good_track(random.Random(9), (0.0, 0.0, 4000.0),
                                 sigma_u=3.0, phi=1.9, cot=-0.6)
    events[4] = (seeds, tracks[0:2] + [extra] + tracks[3:])
    try:
        gen_cases.check_directed(events)
    except AssertionError:
        return
    raise AssertionError("check_directed passed a bad event")


def test_lengths_spread():
    spread, near_limit = gen_cases.check_lengths(gen_cases.length_events())
    assert min(spread["sa"]) == 0 and max(spread["sa"]) >= 14
    assert len(spread["sc"] - {0}) >= 9 and len(spread["ld"] - {0}) >= 12


def test_lengths_check_fails_without_scaling():
    # the same track counts with unscaled weights
    rng = random.Random(11)
    events = []
    for plan in gen_cases.LENGTH_PLAN:
        seeds, tracks = [], []
        for k, (_, _, count) in enumerate(plan):
            vtx = (0.0, 0.0, -24500.0 + 7000.0 * k)
            seeds.append(gen_cases.near_seed(rng, vtx))
            tracks += [gen_cases.scaled_track(rng, vtx, 0, 0)
                       for _ in range(count)]
        events.append((seeds, tracks))
    try:
        gen_cases.check_lengths(events)
    except AssertionError:
        return
    raise AssertionError("check_lengths passed unscaled events")


def test_bit_length_event():
    margins = gen_cases.check_bit_lengths(gen_cases.bit_length_event())
    assert margins[0][1] == 5 and margins[1][0] == 27


def test_bit_length_check_fails_off_the_edge():
    # seed 0 moved by 1 u and by 2 u leaves the determinant test of
    # candidate 0 away from its one-bit edge
    seeds, tracks = gen_cases.bit_length_event()
    for x in (41, 44):
        try:
            gen_cases.check_bit_lengths(([(x, 0, 0)] + seeds[1:], tracks))
        except AssertionError:
            continue
        raise AssertionError("check_bit_lengths passed seed 0 at x = %d" % x)


def test_meet_case_content():
    beats = gen_cases.read_beats(
        os.path.join(gen_cases.CASES_DIR, "meet.trk.hex"))
    counts = [len(e["tracks"]) for e in tm.parse_stream(beats)]
    assert len(counts) == 16 and counts.count(0) >= 10 and max(counts) <= 4


# -----------------------------------------------------------------------------
# Fixed point against float64
# -----------------------------------------------------------------------------

def near_origin_event(seed):
    """Eight vertices 400 u (1.6 mm) apart with |z| at most 1400 u."""
    rng = random.Random(seed)
    truth = [(rng.gauss(0, 5), rng.gauss(0, 5), -1400 + 400 * k)
             for k in range(8)]
    tracks = [gen_cases.physics_track(rng, truth[t % 8]) for t in range(128)]
    seeds = [gen_cases.near_seed(rng, v) for v in truth]
    return seeds, tracks


def test_fixed_point_close_to_float():
    # The float fit of the rounded rows checks the annealing and solver
    # arithmetic, the fit from the link fields adds the stored terms.
    st = tm.default_settings()
    for seed in (0, 1):
        seeds, tracks = near_origin_event(seed)
        records, wfix = tm.fit_event(seeds, tracks, st)
        v_rows, w_rows, _ = float_fit.float_fit(seeds, tracks, st, True)
        v_exact, _, _ = float_fit.float_fit(seeds, tracks, st, False)
        for k in range(8):
            v = np.array(tm.unpack_record(records[k])["vtx"]) / 256
            assert np.linalg.norm(v - v_rows[k]) * 4 < 0.5
            assert np.linalg.norm(v - v_exact[k]) * 4 < 15.0
        for a, b in zip(wfix, w_rows):
            for k in range(8):
                assert abs(a[k] / 65536 - b[k]) < 0.02


def test_workload_close_to_float():
    events = float_fit.workload_events()
    assert len(events) == 6
    lines, distances, weight_diff = float_fit.table(
        events, tm.default_settings(), False)
    rms = math.sqrt(sum(d * d for d in distances) / len(distances))
    assert len(distances) == 48
    assert rms < 10.0 and max(distances) < 20.0
    _, distances, weight_diff = float_fit.table(
        events, tm.default_settings(), True)
    assert max(distances) < 0.5 and weight_diff < 0.02


# -----------------------------------------------------------------------------
# Final-product lengths
# -----------------------------------------------------------------------------

def test_hidden_product_edges():
    # 2^28 + 2 has a stuck length of 2
    assert check_final_mag.hidden((1 << 28) + 2, 3)
    assert not check_final_mag.hidden((1 << 28) + 2, 2)
    assert check_final_mag.hidden(-(1 << 28) - 3, 3)
    assert not check_final_mag.hidden((1 << 29) + 2, 3)
    assert check_final_mag.hidden_factors(9) == [-18, 18]


def test_cofactor_search_finds_a_known_matrix():
    # a = [[2 1 0] [1 2 0] [0 0 1]], det 3
    k = check_final_mag.adjugate((2, 1, 0, 2, 0, 1))
    assert k == (2, -1, 0, 2, 0, 3)
    assert k in check_final_mag.cofactor_matrices(3, [2, -1, 3])
    assert k not in check_final_mag.cofactor_matrices(4, [2, -1, 3])


def test_solver_rq_matches_model_on_a_sample():
    dnn = np.arange(1 << 23, 1 << 24, 4099, dtype=np.int64)
    assert (check_final_mag.solver_rq(dnn) == check_final_mag.model_rq(dnn)).all()
