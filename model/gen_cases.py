# =============================================================================
# gen_cases.py: test cases from the reference model
# =============================================================================

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import titanite_model as tm  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")

UM_PER_U = 4.0


# -----------------------------------------------------------------------------
# Quantization of physical values into track fields
# -----------------------------------------------------------------------------

def q16(value):
    return tm.sat(int(round(value)), 16)


def make_track(d0_u, z0_u, phi, cot, sig_d0_u, sig_z0_u, rho, q_pt=0.5):
    """Track fields from physical values, lengths in u."""
    # weight matrix
    c00 = sig_d0_u ** 2
    c11 = sig_z0_u ** 2
    c01 = rho * sig_d0_u * sig_z0_u
    det = c00 * c11 - c01 * c01
    w00 = c11 / det
    w11 = c00 / det
    w01 = -c01 / det
    return {
        "d0": q16(d0_u),
        "z0": q16(z0_u),
        "phi": q16(phi * 8192),
        "sin_phi": q16(math.sin(phi) * 16384),
        "cos_phi": q16(math.cos(phi) * 16384),
        "cot_theta": q16(cot * 2048),
        "q_pt": q16(q_pt * 4096),
        "w00": q16(w00 * 65536),
        "w01": q16(w01 * 65536),
        "w11": q16(w11 * 65536),
    }


def predict(vx, vy, vz, phi, cot):
    """d0 and z0 of a straight track from (vx, vy, vz)."""
    s, c = math.sin(phi), math.cos(phi)
    return -s * vx + c * vy, vz - cot * (c * vx + s * vy)


def physics_track(rng, vtx, outlier=False):
    phi = rng.uniform(-math.pi, math.pi)
    eta = rng.uniform(-2.1, 2.1)
    cot = math.sinh(eta)                                # up to about 4
    sd_um = min(100.0, rng.uniform(20.0, 60.0) * (1.0 + 0.15 * abs(cot)))
    sz_um = min(100.0, sd_um * (1.0 + 0.3 * abs(cot)))
    rho = rng.uniform(-0.3, 0.3)
    sd, sz = sd_um / UM_PER_U, sz_um / UM_PER_U
    d0, z0 = predict(vtx[0], vtx[1], vtx[2], phi, cot)
    # measurement noise
    g0, g1 = rng.gauss(0, 1), rng.gauss(0, 1)
    d0 += sd * g0
    z0 += sz * (rho * g0 + math.sqrt(1 - rho * rho) * g1)
    if outlier:
        if rng.random() < 0.5:
            d0 += rng.choice((-1, 1)) * rng.uniform(300, 2000) / UM_PER_U
        else:
            z0 += rng.choice((-1, 1)) * rng.uniform(1000, 5000) / UM_PER_U
    q_pt = rng.uniform(-1.0, 1.0)
    return make_track(d0, z0, phi, cot, sd, sz, rho, q_pt)


def beam_vertices(rng, n):
    # beam spot of 20 um across and 40 mm along z
    out = []
    for _ in range(n):
        x = rng.gauss(0, 20.0 / UM_PER_U)
        y = rng.gauss(0, 20.0 / UM_PER_U)
        z = max(-28000.0, min(28000.0, rng.gauss(0, 40000.0 / UM_PER_U)))
        out.append((x, y, z))
    return out


def near_seed(rng, vtx):
    # within about 0.5 mm
    return (int(round(vtx[0] + rng.uniform(-12, 12))),
            int(round(vtx[1] + rng.uniform(-12, 12))),
            int(round(vtx[2] + rng.uniform(-125, 125))))


def physics_event(rng, n_tracks, n_vtx=8, outlier_frac=0.03):
    """(seeds, tracks, truth) of n_vtx beam-spot vertices."""
    truth = beam_vertices(rng, n_vtx)
    share = [rng.uniform(0.3, 1.0) for _ in range(n_vtx)]
    tracks = []
    for t in range(n_tracks):
        if t < 3 * n_vtx and n_tracks >= 3 * n_vtx:
            k = t % n_vtx
        else:
            k = rng.choices(range(n_vtx), weights=share)[0]
        tracks.append(physics_track(rng, truth[k],
                                    rng.random() < outlier_frac))
    rng.shuffle(tracks)
    seeds = [near_seed(rng, v) for v in truth]
    seeds += [near_seed(rng, truth[0])] * (8 - len(seeds))
    return seeds, tracks, truth

# -----------------------------------------------------------------------------
# Directed events
# -----------------------------------------------------------------------------

def good_track(rng, vtx, sigma_u=8.0, phi=None, cot=None):
    if phi is None:
        phi = rng.uniform(-math.pi, math.pi)
    if cot is None:
        cot = rng.uniform(-2.0, 2.0)
    d0, z0 = predict(vtx[0], vtx[1], vtx[2], phi, cot)
    d0 += rng.gauss(0, sigma_u)
    z0 += rng.gauss(0, sigma_u)
    return make_track(d0, z0, phi, cot, sigma_u, sigma_u, 0.0,
                      rng.uniform(-1, 1))


def raw_track(d0, z0, sin_phi, cos_phi, cot, w00, w01, w11, phi=0, q_pt=0):
    return {"d0": d0, "z0": z0, "phi": phi, "sin_phi": sin_phi,
            "cos_phi": cos_phi, "cot_theta": cot, "q_pt": q_pt,
            "w00": w00, "w01": w01, "w11": w11}


# flags that each track of excluded_tracks() sets
EXCLUDED_FLAGS = (
    {"w_bad"}, {"w_bad"}, {"w_bad"}, {"w_bad"},
    {"j_sat"}, {"j_sat"}, {"a_sat"}, {"a_sat", "b_sat"},
)


def excluded_tracks(vtx):
    """Flagged tracks near vtx (u), which would pull the fit if they were
    not excluded."""
    x, y, z = vtx
    d0, z0 = predict(x, y, z, 0.0, 0.5)
    d0, z0 = q16(d0), q16(z0)
    return [
        # w00 = 0
        raw_track(d0, z0, 0, 16384, 1024, 0, 0, 2621),
        # w11 < 0
        raw_track(d0, z0, 0, 16384, 1024, 2621, 0, -100),
        # zero determinant
        raw_track(d0, z0, 0, 16384, 1024, 1000, 1000, 1000),
        # negative determinant
        raw_track(d0, z0, 0, 16384, 1024, 2000, 3000, 2000),
        # cot_theta -16 at phi = 0 gives j2 = 16
        raw_track(q16(y), q16(z + 16 * x), 0, 16384, -32768, 2621, 0, 300),
        # cot_theta -16 at phi = 90 degrees gives j3 = 16
        raw_track(q16(-x), q16(z + 16 * y), 16384, 0, -32768, 2621, 0, 300),
        # A00 = w11 T^2, about 1.1 u^-2
        raw_track(q16(y), q16(z - 1.5 * x), 0, 16384, 3072, 2621, 0, 32767),
        # b0 = T w11 z0 at z0 = 32767 u, about 40,000 u^-1, and A00 of
        # about 4.9 u^-2: a track cannot reach b_sat alone
        raw_track(q16(-y), 32767, 0, -16384, 8192, 20000, 0, 20000),
    ]


def free_z(truth, z):
    """z, moved by steps of 1000 u until it is 1000 u from every vertex."""
    while any(abs(z - v[2]) < 1000 for v in truth):
        z += 1000
    return float(z)


def overflow_group(rng, z):
    """20 tracks from (32772, 0, z) u, just beyond the 24-bit vertex range:
    16 at phi of 82, 84, 96 and 98 degrees and 4 at 0 and 180 degrees,
    cot_theta 0, sigma 2 u."""
    x = 32772.0
    tracks = []
    for n in range(20):
        deg = (82, 84, 96, 98, 0, 180)[n % 4 if n < 16 else 4 + n % 2]
        phi = math.radians(deg)
        trk = make_track(0, 0, phi, 0.0, 2.0, 2.0, 0.0)
        # d0 from the rounded sine
        s = trk["sin_phi"] / 16384.0
        trk["d0"] = q16(-s * x + rng.uniform(-0.5, 0.5))
        trk["z0"] = q16(z + rng.uniform(-0.5, 0.5))
        tracks.append(trk)
    return tracks


def covariance_group(z):
    """Six tracks from (0, 0, z) at phi = 0 with cot_theta 1.000 to 1.015.
    x and z are nearly degenerate, so the covariance exceeds 24 bits while
    the determinant stays above its threshold."""
    rng = random.Random(5)
    tracks = []
    for n in range(6):
        cot = 1.0 + 0.003 * n
        d0, z0 = predict(0.0, 0.0, z, 0.0, cot)
        tracks.append(make_track(d0 + rng.gauss(0, 1), z0 + rng.gauss(0, 1),
                                 0.0, cot, 2.0, 2.0, 0.0))
    return tracks


def directed_events():
    rng = random.Random(1002)
    events = []
    far = (0, 0, -30000)

    # N = 0, seeds at the field extremes
    seeds = [(-100, 50, -20000), (32767, -32768, 1), (-32768, 32767, -1),
             (0, 0, 0), (1, -1, 32767), (-5, 7, -32768), (123, -456, 789),
             (-1, -1, -1)]
    events.append((seeds, []))

    # N = 1, one track at candidate 0
    v = (3.0, -2.0, 1500.0)
    seeds = [near_seed(rng, v)] + [far] * 7
    events.append((seeds, [good_track(rng, v, phi=0.7, cot=0.8)]))

    # N = 2, two crossing tracks shared by candidates 0 and 1
    v = (-4.0, 6.0, -2500.0)
    s = near_seed(rng, v)
    seeds = [s, s] + [far] * 6
    tracks = [good_track(rng, v, phi=0.3, cot=1.5),
              good_track(rng, v, phi=1.9, cot=-0.7)]
    events.append((seeds, tracks))

    # N = 3, three tracks at candidate 0, an empty candidate 1 mm away
    v = (2.0, 2.0, 8000.0)
    seeds = [(2, 2, 8000), (2, 2, 8250)] + [far] * 6
    tracks = [good_track(rng, v, sigma_u=3.0, phi=0.1, cot=0.3),
              good_track(rng, v, sigma_u=3.0, phi=2.2, cot=-1.2),
              good_track(rng, v, sigma_u=3.0, phi=-1.4, cot=1.9)]
    events.append((seeds, tracks))

    # N = 17
    tracks = []
    # one track three times at candidate 1, rank 2
    v1 = (0.0, 0.0, 4000.0)
    t = good_track(rng, v1, sigma_u=3.0, phi=0.4, cot=0.6)
    tracks += [t, dict(t), dict(t)]
    # eight tracks at candidate 2
    v2 = (-3.0, 4.0, -600.0)
    tracks += [good_track(rng, v2, sigma_u=6.0) for _ in range(8)]
    # far from every candidate
    tracks.append(make_track(20000, -12000, 0.2, 0.1, 5.0, 5.0, 0.0))
    tracks.append(make_track(-20000, 12000, -2.0, -1.0, 5.0, 5.0, 0.0))
    # bad weight matrices at candidate 2
    tracks += excluded_tracks(v2)[0:4]
    seeds = [far, (0, 0, 4000), (-3, 4, -600), (1, -1, -9000),
             far, far, far, far]
    events.append((seeds, tracks))

    # N = 255, seven vertices, covariance overflow at candidate 7 and the
    # eight flagged tracks at vertex 0
    seeds, tracks, truth = physics_event(rng, 255 - 6 - 8, n_vtx=7)
    vo = (0.0, 0.0, free_z(truth, 26000))
    tracks = tracks + covariance_group(vo[2]) + excluded_tracks(truth[0])
    seeds = seeds[:7] + [(0, 0, int(vo[2]))]
    events.append((seeds, tracks))

    # N = 256, candidates 0 and 1 on one vertex, a vertex without a seed,
    # vertex overflow at candidate 7 (seeded at x = 32767 u)
    seeds, tracks, truth = physics_event(rng, 232, n_vtx=6)
    lone = (0.0, 0.0, free_z(truth, -27000))
    tracks += [good_track(rng, lone, sigma_u=5.0) for _ in range(4)]
    tracks += overflow_group(rng, free_z(truth, -6000))
    seeds = [seeds[0], near_seed(rng, truth[0])] + seeds[1:6]
    seeds.append((32767, 0, int(free_z(truth, -6000))))
    events.append((seeds, tracks))
    return events


def check_directed(events):
    """Raises AssertionError when a directed event misses its target."""
    st = tm.default_settings()
    d = [tm.fit_event_detail(s, t, st) for s, t in events]

    def status(e, k, step=5):
        return tm.unpack_record(d[e]["records"][step][k])["status"]

    # N = 0: singular in every step, seeds returned
    for k in range(8):
        rec = tm.unpack_record(d[0]["records"][5][k])
        assert rec["status"] == 0x3F07
        assert rec["vtx"] == tm.seed_vertex(events[0][0][k])

    # N = 1: low det
    assert status(1, 0) & 0x4

    # N = 2: low weight alone at candidates 0 and 1
    assert status(2, 0) == 0x3F03 and status(2, 1) == 0x3F03

    # N = 3: singular in steps 0 to 3 only, candidate 1 empty
    assert status(3, 0) == 0x0F00 and status(3, 1) == 0x3F07
    assert not any(tm.row_excluded(r) for r in d[3]["rows"])

    # N = 17: low det alone, zero weights for far and flagged tracks
    assert status(4, 1) == 0x3F05
    for step in range(6):
        for t in (11, 12):
            assert d[4]["chi2"][step][t] == [65535] * 8
            assert d[4]["weights"][step][t] == [0] * 8
        for t in (13, 14, 15, 16):
            assert d[4]["rows"][t]["flags"]["w_bad"] == 1
            assert d[4]["weights"][step][t] == [0] * 8
    assert status(4, 2) & 1 == 0

    # N = 255: covariance overflow at candidate 7, each flag on its track
    sol = d[5]["solves"][5][7]
    assert sol["overflow"] and not sol["low_det"] and not sol["low_weight"]
    assert max(abs(c) for c in sol["raw_cov"]) >= 1 << 23
    assert max(abs(v) for v in sol["raw_vtx"]) < 1 << 23
    for row, want in zip(d[5]["rows"][-8:], EXCLUDED_FLAGS):
        assert {n for n, v in row["flags"].items() if v} == want
    assert sum(tm.row_excluded(r) for r in d[5]["rows"]) == 8

    # N = 256: vertex overflow at candidate 7
    sol = d[6]["solves"][5][7]
    assert sol["overflow"] and not sol["low_det"] and not sol["low_weight"]
    assert max(abs(v) for v in sol["raw_vtx"]) >= 1 << 23
    assert not any(tm.row_excluded(r) for r in d[6]["rows"])


# -----------------------------------------------------------------------------
# Solver bit lengths
# -----------------------------------------------------------------------------

# sigma of every track before its weights are scaled down, in u
LENGTH_SIGMA_D = 2.0
LENGTH_SIGMA_Z = 2.5


def scaled_track(rng, vtx, scale_bits, ratio_bits):
    """A track from vtx whose weight matrix is divided by 2^scale_bits after
    quantization, and whose d0 terms (w00, w01) by a further 2^ratio_bits.
    The first moves the sums by powers of two, the second brings the
    information matrix towards rank one and so shortens the cofactors."""
    phi = rng.uniform(-math.pi, math.pi)
    cot = rng.uniform(-0.9, 0.9)
    rho = rng.uniform(-0.3, 0.3)
    d0, z0 = predict(vtx[0], vtx[1], vtx[2], phi, cot)
    d0 += rng.gauss(0, LENGTH_SIGMA_D)
    z0 += rng.gauss(0, LENGTH_SIGMA_Z)
    trk = make_track(d0, z0, phi, cot, LENGTH_SIGMA_D, LENGTH_SIGMA_Z, rho,
                     rng.uniform(-1, 1))
    for key, bits in (("w00", scale_bits + ratio_bits),
                      ("w01", scale_bits + ratio_bits),
                      ("w11", scale_bits)):
        if bits:
            trk[key] = tm.rnd(trk[key], bits)
    return trk


# (scale bits, ratio bits, tracks) of candidates 0 to 7, one line per event
LENGTH_PLAN = (
    ((0, 0, 40), (1, 0, 3), (2, 0, 12), (3, 0, 5),
     (4, 0, 24), (5, 0, 2), (6, 0, 9), (7, 0, 30)),
    ((8, 0, 16), (9, 0, 4), (10, 0, 6), (0, 0, 2),
     (1, 0, 28), (2, 0, 7), (3, 0, 3), (4, 0, 10)),
    ((5, 0, 36), (6, 0, 5), (7, 0, 14), (8, 0, 3),
     (9, 0, 20), (10, 0, 2), (0, 0, 8), (1, 0, 6)),
    ((0, 1, 12), (1, 2, 6), (0, 3, 20), (2, 4, 4),
     (0, 5, 9), (1, 6, 16), (0, 7, 5), (2, 8, 24)),
    ((0, 9, 8), (1, 10, 14), (0, 11, 4), (0, 12, 30),
     (1, 13, 6), (0, 14, 10), (2, 2, 3), (0, 6, 18)),
    ((10, 0, 12), (9, 2, 7), (8, 3, 20), (7, 4, 4),
     (6, 5, 9), (5, 6, 26), (4, 1, 5), (3, 8, 15)),
)


def length_events():
    """Candidates 7000 u apart along z, each with its own weight scale,
    ratio and track count."""
    rng = random.Random(1007)
    events = []
    for plan in LENGTH_PLAN:
        seeds = []
        tracks = []
        for k, (scale_bits, ratio_bits, count) in enumerate(plan):
            vtx = (rng.uniform(-10, 10), rng.uniform(-10, 10),
                   -24500.0 + 7000.0 * k + rng.uniform(-200, 200))
            seeds.append(near_seed(rng, vtx))
            tracks += [scaled_track(rng, vtx, scale_bits, ratio_bits)
                       for _ in range(count)]
        rng.shuffle(tracks)
        events.append((seeds, tracks))
    return events


def shaped_track(rng, vtx, phi, phi_spread, cot_max, scale_bits, ratio_bits):
    """A scaled track whose phi lies within phi_spread of phi and whose
    cot_theta lies within cot_max of 0."""
    phi += rng.uniform(-phi_spread, phi_spread)
    cot = rng.uniform(-cot_max, cot_max)
    d0, z0 = predict(vtx[0], vtx[1], vtx[2], phi, cot)
    d0 += rng.gauss(0, LENGTH_SIGMA_D)
    z0 += rng.gauss(0, LENGTH_SIGMA_Z)
    trk = make_track(d0, z0, phi, cot, LENGTH_SIGMA_D, LENGTH_SIGMA_Z, 0.0,
                     rng.uniform(-1, 1))
    for key, bits in (("w00", scale_bits + ratio_bits),
                      ("w01", scale_bits + ratio_bits),
                      ("w11", scale_bits)):
        if bits:
            trk[key] = tm.rnd(trk[key], bits)
    return trk


# seeds whose step-5 solves reach the corners that check_shaped() counts
SHAPED_SEEDS = (10, 33, 46, 60, 90)


def shaped_events():
    """Candidates 7000 u apart along z, each with tracks of a narrow phi and
    cot_theta range and a drawn weight scale and ratio. Narrow ranges leave
    one or two directions of the information matrix weak, so h can be 0
    while dn is positive, and the cofactor shift sc can be small while
    low_det stays clear."""
    events = []
    for seed in SHAPED_SEEDS:
        rng = random.Random(seed)
        seeds = []
        tracks = []
        for k in range(8):
            vtx = (rng.uniform(-10, 10), rng.uniform(-10, 10),
                   -24500.0 + 7000.0 * k + rng.uniform(-200, 200))
            seeds.append(near_seed(rng, vtx))
            shape = (rng.uniform(-3, 3),
                     rng.choice((0.01, 0.03, 0.1, 0.3, 1.0, 3.0)),
                     rng.choice((0.05, 0.2, 0.9)),
                     rng.randint(0, 8), rng.randint(0, 12))
            count = rng.randint(3, 16)
            tracks += [shaped_track(rng, vtx, *shape) for _ in range(count)]
        rng.shuffle(tracks)
        events.append((seeds, tracks))
    return events


def solver_lengths(sa, sb):
    """Shifts and lengths of one solve (specification, section 5): sa, sc,
    ld, lh, sb, su, and the magnitudes of the final products against their
    24-bit limits, as (mag, limit) pairs."""
    sa_shift = max(0, max(tm.mag(t) for t in sa) - 23)
    a00, a01, a02, a11, a12, a22 = [t >> sa_shift for t in sa]
    k = (a11 * a22 - a12 * a12, a02 * a12 - a01 * a22,
         a01 * a12 - a02 * a11, a00 * a22 - a02 * a02,
         a01 * a02 - a00 * a12, a00 * a11 - a01 * a01)
    sc = max(0, max(tm.mag(t) for t in k) - 23)
    c = [t >> sc for t in k]
    dn = a00 * c[0] + a01 * c[1] + a02 * c[2]
    h = ((a00 * a11) >> 24) * a22
    out = {"sa": sa_shift, "sc": sc, "ld": tm.blen(max(dn, 0)),
           "lh": tm.blen(max(h, 0)), "sb": None, "su": None, "products": []}
    if dn <= 0:
        return out
    ld = tm.blen(dn)
    dnn = dn >> (ld - 24) if ld >= 24 else dn << (24 - ld)
    y0 = tm.R2[(dnn >> 17) & 63]
    e1 = (dnn * y0) >> 23
    y1 = (y0 * (33554432 - e1)) >> 24
    e2 = (dnn * y1) >> 23
    rq = (y1 * (33554432 - e2)) >> 24
    sb_shift = max(0, max(tm.mag(t) for t in sb) - 23)
    q = [t >> sb_shift for t in sb]
    u = (c[0] * q[0] + c[1] * q[1] + c[2] * q[2],
         c[1] * q[0] + c[3] * q[1] + c[4] * q[2],
         c[2] * q[0] + c[4] * q[1] + c[5] * q[2])
    su = max(0, max(tm.mag(t) for t in u) - 23)
    out["sb"], out["su"] = sb_shift, su
    cov_limit = sa_shift + ld - 25 + 24
    vtx_limit = sa_shift + ld - 1 - su - sb_shift + 24
    out["products"] = ([(tm.mag(t * rq), cov_limit) for t in c]
                       + [(tm.mag((t >> su) * rq), vtx_limit) for t in u])
    return out


def length_spread(events, settings):
    """Values taken by each shift and length over every solve of the
    events, and the count of final products within one bit of their limit."""
    spread = {name: set() for name in ("sa", "sc", "ld", "lh", "sb", "su")}
    near_limit = 0
    for seeds, tracks in events:
        d = tm.fit_event_detail(seeds, tracks, settings)
        for step in range(6):
            for k in range(8):
                sa = [0] * 6
                sb = [0] * 3
                for row, w in zip(d["rows"], d["weights"][step]):
                    for n in range(6):
                        sa[n] += w[k] * row["a"][n]
                    for n in range(3):
                        sb[n] += w[k] * row["b"][n]
                lengths = solver_lengths(sa, sb)
                for name in spread:
                    if lengths[name] is not None:
                        spread[name].add(lengths[name])
                near_limit += sum(abs(m - t) <= 1
                                  for m, t in lengths["products"])
    return spread, near_limit


def step5_sums(detail, k):
    """SA, SB of candidate k in step 5 of an event detail."""
    sa = [0] * 6
    sb = [0] * 3
    for row, w in zip(detail["rows"], detail["weights"][5]):
        for n in range(6):
            sa[n] += w[k] * row["a"][n]
        for n in range(3):
            sb[n] += w[k] * row["b"][n]
    return sa, sb


def shaped_corners(events, settings):
    """Step-5 solves of the events in two corners of section 5: h of 0 with
    dn positive, and sc below 12 with low_det clear. Both show in the
    record's status, as (event, candidate) lists."""
    h_zero = []
    sc_small = []
    for e, (seeds, tracks) in enumerate(events):
        d = tm.fit_event_detail(seeds, tracks, settings)
        for k in range(8):
            sa, sb = step5_sums(d, k)
            lengths = solver_lengths(sa, sb)
            a = [t >> lengths["sa"] for t in sa]
            h = ((a[0] * a[3]) >> 24) * a[5]
            low_det = d["solves"][5][k]["low_det"]
            if h == 0 and lengths["ld"] > 0:
                assert low_det
                h_zero.append((e, k))
            if lengths["sc"] < 12 and not low_det:
                sc_small.append((e, k))
    return h_zero, sc_small


def check_shaped(events):
    h_zero, sc_small = shaped_corners(events, tm.default_settings())
    assert len(h_zero) >= 2, h_zero
    assert len(sc_small) >= 3, sc_small
    return h_zero, sc_small


def check_lengths(events):
    """Raises AssertionError unless the shifts take many values."""
    spread, near_limit = length_spread(events, tm.default_settings())
    need = {"sa": 14, "sc": 10, "ld": 12, "lh": 12, "sb": 12, "su": 10}
    for name, count in need.items():
        assert len(spread[name]) >= count, (name, sorted(spread[name]))
    assert near_limit >= 100, near_limit
    return spread, near_limit


def far_track(rng, vtx):
    """A track from vtx with cot_theta within 0.3 of 0, so that z0 stays
    within its field for a vertex far out along x."""
    phi = rng.uniform(-math.pi, math.pi)
    cot = rng.uniform(-0.3, 0.3)
    d0, z0 = predict(vtx[0], vtx[1], vtx[2], phi, cot)
    d0 += rng.gauss(0, LENGTH_SIGMA_D)
    z0 += rng.gauss(0, 2 * LENGTH_SIGMA_Z)
    return make_track(d0, z0, phi, cot, 6.0, 6.0, rng.uniform(-0.3, 0.3),
                      rng.uniform(-1, 1))


# seeds of the far events, whose solves reach the corner that check_far()
# counts
FAR_SEEDS = (1,)


def far_events():
    """Candidates 17000 u to 30000 u out along x and 2800 u apart along z.
    The new vertex x then lies in the top bit below its 24-bit limit
    (2^22 to 2^23 in Q8), where the solver's range check must still pass."""
    events = []
    for seed in FAR_SEEDS:
        rng = random.Random(seed)
        seeds = []
        tracks = []
        for k in range(8):
            vtx = (rng.uniform(17000, 30000), rng.uniform(-10, 10),
                   -9800.0 + 2800.0 * k + rng.uniform(-200, 200))
            seeds.append(near_seed(rng, vtx))
            tracks += [far_track(rng, vtx) for _ in range(rng.randint(3, 12))]
        rng.shuffle(tracks)
        events.append((seeds, tracks))
    return events


def far_corners(events, settings):
    """Solves that are not singular and whose new vertex x has a magnitude
    one bit below its limit, as (event, step, candidate, limit) tuples."""
    out = []
    for e, (seeds, tracks) in enumerate(events):
        d = tm.fit_event_detail(seeds, tracks, settings)
        for step in range(6):
            for k in range(8):
                sa = [0] * 6
                sb = [0] * 3
                for row, w in zip(d["rows"], d["weights"][step]):
                    for n in range(6):
                        sa[n] += w[k] * row["a"][n]
                    for n in range(3):
                        sb[n] += w[k] * row["b"][n]
                lengths = solver_lengths(sa, sb)
                if d["solves"][step][k]["singular"] or not lengths["products"]:
                    continue
                m, limit = lengths["products"][6]
                if m == limit - 1:
                    out.append((e, step, k, limit))
    return out


def check_far(events):
    """Raises AssertionError unless the corner is reached at limits of both
    parities."""
    corners = far_corners(events, tm.default_settings())
    assert sum(c[3] % 2 == 1 for c in corners) >= 4, corners
    assert sum(c[3] % 2 == 0 for c in corners) >= 4, corners
    return corners


# -----------------------------------------------------------------------------
# Determinant test decided by one bit
# -----------------------------------------------------------------------------

def lone_track():
    """A track of about 36 um in d0 and 1 mm in z0, at phi 66 degrees and
    cot_theta 1/16. Its w11 of 1 is the smallest code that a fitted track
    can have."""
    phi = math.radians(66)
    return raw_track(d0=0, z0=0, sin_phi=14968, cos_phi=6664, cot=128,
                     w00=789, w01=0, w11=1, phi=q16(phi * 8192))


def bit_length_event():
    """One track and eight seeds, for the reset settings. In step 5 the
    track's weight is 1 on candidate 0 and 368 on candidate 1. Candidate 0
    has h = 16 (lh 5) and fails the determinant test by one bit, candidate
    1 has ld 27 and passes it by one bit."""
    seeds = [(42, 0, 0), (26, 0, 0)] + [(0, 0, 0)] * 6
    return seeds, [lone_track()]


def det_margins(seeds, tracks, settings):
    """(ld, lh, margin) of each step-5 solve, where the determinant test
    passes for a margin ld + sc + det_shift - lh - 24 above 0. None where
    dn or h is not above 0."""
    d = tm.fit_event_detail(seeds, tracks, settings)
    out = []
    for k in range(8):
        sa, sb = step5_sums(d, k)
        lengths = solver_lengths(sa, sb)
        ld, lh = lengths["ld"], lengths["lh"]
        if ld == 0 or lh == 0:
            out.append(None)
            continue
        margin = ld + lengths["sc"] + settings["det_shift"] - lh - 24
        assert (margin <= 0) == bool(d["solves"][5][k]["low_det"]), k
        out.append((ld, lh, margin))
    return out


def check_bit_lengths(event):
    """Raises AssertionError unless candidate 0 fails the determinant test
    by one bit at an odd lh of 5 or less, and candidate 1 passes it by one
    bit at an odd ld of 27 or less."""
    margins = det_margins(*event, tm.default_settings())
    assert None not in margins[0:2], margins
    ld, lh, margin = margins[0]
    assert lh in (1, 3, 5) and margin == 0, margins[0]
    ld, lh, margin = margins[1]
    assert ld <= 27 and ld % 2 == 1 and margin == 1, margins[1]
    return margins


# -----------------------------------------------------------------------------
# Packets held while the next event is solved
# -----------------------------------------------------------------------------

def meet_events():
    """Empty and small events: an empty event is solved in about 600 cycles
    with 48 vertex-state writes, while the packet before it is read."""
    rng = random.Random(1008)
    counts = (0, 2, 0, 0, 3, 0, 1, 0, 0, 4, 0, 0, 2, 0, 0, 0)
    events = []
    for n in counts:
        vtx = (rng.uniform(-10, 10), rng.uniform(-10, 10),
               rng.uniform(-20000, 20000))
        seeds = [near_seed(rng, vtx)]
        seeds += [(rng.randint(-200, 200), rng.randint(-200, 200),
                   rng.randint(-30000, 30000)) for _ in range(7)]
        tracks = [good_track(rng, vtx, sigma_u=4.0) for _ in range(n)]
        events.append((seeds, tracks))
    return events


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

FIRST_LINE = "// generated by model/gen_cases.py, do not edit\n"


def settings_words(settings):
    return (list(settings["beta"]) + list(settings["cut"])
            + [settings["wsum_min"], settings["det_shift"]])


def write_case(name, beats, settings, generation, apply, out_dir):
    results = tm.run_stream(beats, settings, generation)
    with open(os.path.join(out_dir, name + ".trk.hex"), "w") as f:
        f.write(FIRST_LINE)
        for first, data in beats:
            f.write("%025x\n" % ((first << 96) | data))
    with open(os.path.join(out_dir, name + ".res.hex"), "w") as f:
        f.write(FIRST_LINE)
        for first, last, data in results:
            f.write("%017x\n" % ((first << 65) | (last << 64) | data))
    words = [len(beats), len(results), generation]
    words += settings_words(settings) + [1 if apply else 0]
    words += [tm.discarded_beats(beats)]
    with open(os.path.join(out_dir, name + ".cfg.hex"), "w") as f:
        f.write(FIRST_LINE)
        for w in words:
            f.write("%08x\n" % w)
    return results


def read_hex(path):
    """Values of a case file, comment lines skipped."""
    values = []
    with open(path) as f:
        for line in f:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_beats(path):
    return [((v >> 96) & 1, v & ((1 << 96) - 1)) for v in read_hex(path)]


def stream_of(events, first_number, rng=None):
    """Beats of well-formed events, with rng junk in the ignored bits."""
    beats = []
    for n, (seeds, tracks) in enumerate(events):
        header_junk = 0
        track_junk = None
        if rng is not None:
            header_junk = rng.getrandbits(96)
            track_junk = [rng.getrandbits(32) for _ in tracks]
        beats += tm.event_beats(first_number + n, seeds, tracks,
                                header_junk, track_junk)
    return beats


def case_workload():
    rng = random.Random(1001)
    events = [physics_event(rng, 256)[0:2] for _ in range(6)]
    return stream_of(events, 0x0100), tm.default_settings(), 0, False


def case_directed():
    rng = random.Random(2002)
    events = directed_events()
    check_directed(events)
    return (stream_of(events, 0x0200, rng),
            tm.default_settings(), 0, False)


def case_lengths():
    events = length_events()
    check_lengths(events)
    shaped = shaped_events()
    check_shaped(shaped)
    bit = bit_length_event()
    check_bit_lengths(bit)
    far = far_events()
    check_far(far)
    return (stream_of(events + shaped + [bit] + far, 0x0700),
            tm.default_settings(), 0, False)


def case_meet():
    return stream_of(meet_events(), 0x0800), tm.default_settings(), 0, False


def case_settings():
    rng = random.Random(1003)
    settings = {"beta": [1000, 2200, 4100, 7000, 15000, 30000],
                "cut": [1024, 900, 800, 700, 600, 320],
                "wsum_min": 3 * 65536, "det_shift": 12}
    events = [physics_event(rng, 48)[0:2], physics_event(rng, 40)[0:2]]
    return stream_of(events, 0x0300), settings, 1, True


def small_events(rng, count, n_tracks):
    events = []
    for _ in range(count):
        seeds, tracks, truth = physics_event(rng, n_tracks - 2, n_vtx=4)
        # two tracks far from every candidate
        tracks = tracks + [make_track(25000, -500, 0.5, 0.0, 5.0, 5.0, 0.0),
                           make_track(-40, -31000, 1.0, 0.2, 5.0, 5.0, 0.0)]
        events.append((seeds, tracks))
    return events


def case_beta_min():
    rng = random.Random(1004)
    settings = {"beta": [0] * 6, "cut": [0, 65535, 0, 65535, 0, 65535],
                "wsum_min": 65536, "det_shift": 16}
    return stream_of(small_events(rng, 3, 24), 0x0400), settings, 1, True


def case_beta_max():
    rng = random.Random(1005)
    settings = {"beta": [65535] * 6, "cut": [65535, 0, 65535, 0, 65535, 0],
                "wsum_min": 131072, "det_shift": 16}
    return stream_of(small_events(rng, 3, 24), 0x0500), settings, 1, True


def case_framing():
    rng = random.Random(1006)
    beats = []

    # header with N above 256, then beats while hunting
    beats.append((1, tm.header_beat(300, 0x0600)))
    beats += [(0, rng.getrandbits(96)) for _ in range(5)]

    # good event
    s, t, _ = physics_event(rng, 5, n_vtx=2)
    beats += tm.event_beats(0x0601, s, t)

    # cut after two seed beats
    s, t, _ = physics_event(rng, 6, n_vtx=2)
    beats += tm.event_beats(0x0602, s, t)[0:3]

    # cut after three complete tracks
    s, t, _ = physics_event(rng, 7, n_vtx=2)
    beats += tm.event_beats(0x0603, s, t)[0:5 + 2 * 3]

    # long event, three beats after its last track
    s, t, _ = physics_event(rng, 4, n_vtx=2)
    beats += tm.event_beats(0x0604, s, t)
    beats += [(0, rng.getrandbits(96)) for _ in range(3)]

    # good event
    s, t, _ = physics_event(rng, 5, n_vtx=2)
    beats += tm.event_beats(0x0605, s, t)

    # cut before its first seed beat
    s, t, _ = physics_event(rng, 3, n_vtx=2)
    beats += tm.event_beats(0x0606, s, t)[0:1]

    # cut right after its seed beats: short, 0 tracks
    s, t, _ = physics_event(rng, 3, n_vtx=2)
    beats += tm.event_beats(0x0607, s, t)[0:5]

    # cut after the first beat of its first track: short, 0 tracks
    s, t, _ = physics_event(rng, 3, n_vtx=2)
    beats += tm.event_beats(0x0608, s, t)[0:6]

    # good event
    s, t, _ = physics_event(rng, 4, n_vtx=2)
    beats += tm.event_beats(0x0609, s, t)

    # N = 256, cut after the first beat of its last track: short, 255
    # tracks. The receiver's track count then wraps to row 0, where the end
    # marker must write nothing.
    s, t, _ = physics_event(rng, 256, n_vtx=4)
    beats += tm.event_beats(0x060A, s, t)[0:5 + 2 * 255 + 1]

    # good event
    s, t, _ = physics_event(rng, 4, n_vtx=2)
    beats += tm.event_beats(0x060B, s, t)
    return beats, tm.default_settings(), 0, False


CASES = [
    ("workload", case_workload),
    ("directed", case_directed),
    ("settings", case_settings),
    ("beta_min", case_beta_min),
    ("beta_max", case_beta_max),
    ("framing", case_framing),
    ("lengths", case_lengths),
    ("meet", case_meet),
]

GENERATED_NOTE = """\
Generated by model/gen_cases.py from model/titanite_model.py, do not edit.

Regenerate from the repository root:

    python3 model/gen_cases.py

Each case NAME has three files, and the first line of each is a comment.

NAME.trk.hex holds the track beats, 25 hex digits each:
{3'b000, trk_first, trk_data[95:0]}.

NAME.res.hex holds the expected result beats, 17 hex digits each:
{2'b00, res_first, res_last, res_data[63:0]}.

NAME.cfg.hex holds 32-bit words: [0] track beats, [1] result beats,
[2] settings generation, [3..8] beta[0..5], [9..14] cut[0..5],
[15] wsum_min, [16] det_shift, [17] 1 when the settings are written and
applied once before the enable bit is set, else 0 (reset values,
generation 0), [18] DROPPED_BEATS after the whole case.

Every case starts right after a core reset.
"""


def summary(name, beats, results):
    """One line per packet with the step-5 status of each candidate."""
    lines = ["%-9s %d beats discarded" % (name, tm.discarded_beats(beats))]
    i = 0
    while i < len(results):
        header = results[i][2]
        n = (header >> 16) & 0x1FF
        records = []
        for k in range(8):
            rec = 0
            for b in range(4):
                rec |= results[i + 1 + 4 * k + b][2] << (64 * b)
            records.append(tm.unpack_record(rec))
        lines.append("%-9s ev %04x N=%3d short=%d dropped=%d gen=%d  "
                     "status %s" % (
                         name, header & 0xFFFF, n, (header >> 25) & 1,
                         (header >> 26) & 1, (header >> 32) & 0xFF,
                         " ".join("%04x" % r["status"] for r in records)))
        i += 33 + 2 * n
    return lines


def write_all(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    lines = []
    for name, case in CASES:
        beats, settings, generation, apply = case()
        results = write_case(name, beats, settings, generation, apply,
                             out_dir)
        lines += summary(name, beats, results)
    with open(os.path.join(out_dir, "GENERATED.txt"), "w") as f:
        f.write(GENERATED_NOTE)
    return lines


def main():
    lines = write_all(CASES_DIR)
    if "--summary" in sys.argv:
        print("\n".join(lines))
        spread, near_limit = length_spread(length_events(),
                                           tm.default_settings())
        for name, values in spread.items():
            print("lengths   %-2s %2d values: %s" % (
                name, len(values), " ".join(map(str, sorted(values)))))
        print("lengths   %d final products within one bit of their limit"
              % near_limit)
        h_zero, sc_small = shaped_corners(shaped_events(),
                                          tm.default_settings())
        print("lengths   h = 0 with dn > 0 at %s" % h_zero)
        print("lengths   sc < 12 with low_det clear at %s" % sc_small)
        print("lengths   vertex x one bit below its limit at %s"
              % far_corners(far_events(), tm.default_settings()))


if __name__ == "__main__":
    main()
