# =============================================================================
# titanite_model.py: bit-exact reference model of Titanite-VTX
# =============================================================================

# -----------------------------------------------------------------------------
# Fit settings
# -----------------------------------------------------------------------------

RESET_BETA = [739, 1477, 2955, 5909, 11819, 47274]
RESET_CUT = [576] * 6
RESET_WSUM_MIN = 131072
RESET_DET_SHIFT = 16


def default_settings():
    return {
        "beta": list(RESET_BETA),
        "cut": list(RESET_CUT),
        "wsum_min": RESET_WSUM_MIN,
        "det_shift": RESET_DET_SHIFT,
    }


# -----------------------------------------------------------------------------
# Operators and bit fields
# -----------------------------------------------------------------------------

def rnd(x, n):
    assert n >= 1
    return (x + (1 << (n - 1))) >> n


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return min(max(x, low), high)


def clamp(x, a, b):
    return min(max(x, a), b)


def blen(x):
    assert x >= 0
    return x.bit_length()


def mag(x):
    return blen(x) if x >= 0 else blen(-x - 1)


def shift(x, n):
    return x >> n if n >= 0 else x << (-n)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(value, bits):
    return value & ((1 << bits) - 1)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

E = [65536, 64132, 62757, 61413, 60097, 58809, 57549, 56316, 55109, 53928,
     52773, 51642, 50535, 49452, 48393, 47356, 46341, 45348, 44376, 43425,
     42495, 41584, 40693, 39821, 38968, 38133, 37316, 36516, 35734, 34968,
     34219, 33486, 32768]


def _r1(i):
    h = (1 << 19) + i * (1 << 13) + (1 << 12)
    return ((1 << 36) + h // 2) // h


def _r2(i):
    h = (1 << 23) + i * (1 << 17) + (1 << 16)
    return ((1 << 47) + h // 2) // h


R1 = [_r1(i) for i in range(64)]
R2 = [_r2(i) for i in range(64)]


# -----------------------------------------------------------------------------
# Linearizer
# -----------------------------------------------------------------------------

TRACK_KEYS = ("d0", "z0", "phi", "sin_phi", "cos_phi", "cot_theta", "q_pt",
              "w00", "w01", "w11")

A_FRACTION = 20
B_FRACTION = 4
J_Z_FRACTION = 12


def linearize(trk):
    """Track fields (signed values or raw 16-bit codes) to a track-store
    row dict."""
    S = signed(trk["sin_phi"], 16)
    C = signed(trk["cos_phi"], 16)
    T = signed(trk["cot_theta"], 16)
    D = signed(trk["d0"], 16)
    Z = signed(trk["z0"], 16)
    w00 = signed(trk["w00"], 16)
    w01 = signed(trk["w01"], 16)
    w11 = signed(trk["w11"], 16)

    # Jacobian
    j0 = sat(-S, 16)
    j1 = C
    j2_exact = rnd(-T * C, 13)
    j3_exact = rnd(-T * S, 13)
    j2 = sat(j2_exact, 16)
    j3 = sat(j3_exact, 16)
    j_sat = j2 != j2_exact or j3 != j3_exact

    P0 = (j0, j1, 0)
    P1 = (4 * j2, 4 * j3, 16384)

    # information matrix
    M0 = [rnd(w00 * P0[k] + w01 * P1[k], 14) for k in range(3)]
    M1 = [rnd(w01 * P0[k] + w11 * P1[k], 14) for k in range(3)]

    a = []
    a_sat = False
    for (i, k) in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)):
        exact = rnd(P0[i] * M0[k] + P1[i] * M1[k], 10)
        a.append(sat(exact, 20))
        a_sat = a_sat or a[-1] != exact

    # information vector
    g0 = rnd(w00 * D + w01 * Z, 8)
    g1 = rnd(w01 * D + w11 * Z, 8)
    b = []
    b_sat = False
    for i in range(3):
        exact = rnd(P0[i] * g0 + P1[i] * g1, 18)
        b.append(sat(exact, 20))
        b_sat = b_sat or b[-1] != exact

    w_bad = w00 <= 0 or w11 <= 0 or w00 * w11 - w01 * w01 <= 0

    return {
        "j0": j0, "j1": j1, "j2": j2, "j3": j3,
        "d0": D, "z0": Z,
        "w00": w00, "w01": w01, "w11": w11,
        "a": a, "b": b,
        "flags": {"j_sat": int(j_sat), "a_sat": int(a_sat),
                  "b_sat": int(b_sat), "w_bad": int(w_bad)},
    }


def row_excluded(row):
    f = row["flags"]
    return bool(f["j_sat"] or f["a_sat"] or f["b_sat"] or f["w_bad"])


# -----------------------------------------------------------------------------
# Track-store row
# -----------------------------------------------------------------------------

# (name, lsb, width)
ROW_LAYOUT = (
    ("j0", 0, 16), ("j1", 16, 16), ("j2", 32, 16), ("j3", 48, 16),
    ("d0", 64, 16), ("z0", 80, 16),
    ("w00", 96, 16), ("w01", 112, 16), ("w11", 128, 16),
)
ROW_A_LSB = (144, 164, 184, 204, 224, 244)    # A00 A01 A02 A11 A12 A22
ROW_B_LSB = (264, 284, 304)                    # b0 b1 b2
ROW_FLAG_BIT = (("j_sat", 324), ("a_sat", 325), ("b_sat", 326),
                ("w_bad", 327))


def pack_row(row):
    bits = 0
    for name, lsb, width in ROW_LAYOUT:
        bits |= field(row[name], width) << lsb
    for value, lsb in zip(row["a"], ROW_A_LSB):
        bits |= field(value, 20) << lsb
    for value, lsb in zip(row["b"], ROW_B_LSB):
        bits |= field(value, 20) << lsb
    for name, bit in ROW_FLAG_BIT:
        bits |= (1 if row["flags"][name] else 0) << bit
    return bits


def unpack_row(bits):
    row = {}
    for name, lsb, width in ROW_LAYOUT:
        row[name] = signed(bits >> lsb, width)
    row["a"] = [signed(bits >> lsb, 20) for lsb in ROW_A_LSB]
    row["b"] = [signed(bits >> lsb, 20) for lsb in ROW_B_LSB]
    row["flags"] = {name: (bits >> bit) & 1 for name, bit in ROW_FLAG_BIT}
    return row


# -----------------------------------------------------------------------------
# Residual and chi-square
# -----------------------------------------------------------------------------

CHI2_MAX = 65535


def chi2(row, vtx):
    """Chi-square (Q6) of a track row against a Q8 vertex (x, y, z)."""
    if row_excluded(row):
        return CHI2_MAX
    x, y, z = vtx
    j0, j1, j2, j3 = row["j0"], row["j1"], row["j2"], row["j3"]
    w00, w01, w11 = row["w00"], row["w01"], row["w11"]
    r0 = sat(rnd((row["d0"] << 22) - (j0 * x + j1 * y), 18), 20)
    r1 = sat(rnd((row["z0"] << 20) - (j2 * x + j3 * y) - (z << 12), 16), 20)
    t0 = sat(rnd(w00 * r0 + w01 * r1, 12), 24)
    t1 = sat(rnd(w01 * r0 + w11 * r1, 12), 24)
    return clamp(rnd(r0 * t0 + r1 * t1, 6), 0, CHI2_MAX)


# -----------------------------------------------------------------------------
# Annealing weights
# -----------------------------------------------------------------------------

def expo(d, beta):
    arg = min((d * beta) >> 12, 17408)
    i = arg >> 10
    f = arg & 1023
    j = f >> 5
    e = E[j] - (((E[j] - E[j + 1]) * (f & 31)) >> 5)
    return e >> i


def weights(chi2s, beta, cut):
    assert len(chi2s) == 8
    m = min([cut] + list(chi2s))
    phi = [0 if c == CHI2_MAX else expo(c - m, beta) for c in chi2s]
    phic = expo(cut - m, beta)
    s = phic + sum(phi)
    L = blen(s) - 1
    sn = s << (19 - L)
    y0 = R1[(sn >> 13) & 63]
    e1 = (sn * y0) >> 20
    y1 = (y0 * (131072 - e1)) >> 16
    return [min(65535, (p * y1) >> (L + 1)) for p in phi]


# -----------------------------------------------------------------------------
# Solver
# -----------------------------------------------------------------------------

def solve(sa, sb, sw, vtx, wsum_min, det_shift):
    """One candidate: SA (a00 a01 a02 a11 a12 a22, Q36), SB (Q20), SW (Q16)
    and the current Q8 vertex.

    raw_vtx and raw_cov hold the values before the singular check, or None
    when low_det is set."""
    sa_shift = max(0, max(mag(t) for t in sa) - 23)
    a00, a01, a02, a11, a12, a22 = [t >> sa_shift for t in sa]

    # adjugate
    k00 = a11 * a22 - a12 * a12
    k01 = a02 * a12 - a01 * a22
    k02 = a01 * a12 - a02 * a11
    k11 = a00 * a22 - a02 * a02
    k12 = a01 * a02 - a00 * a12
    k22 = a00 * a11 - a01 * a01
    k = (k00, k01, k02, k11, k12, k22)
    sc = max(0, max(mag(t) for t in k) - 23)
    c = tuple(t >> sc for t in k)
    c00, c01, c02, c11, c12, c22 = c

    # determinant test
    dn = a00 * c00 + a01 * c01 + a02 * c02
    h = ((a00 * a11) >> 24) * a22

    low_weight = sw < wsum_min
    low_det = dn <= 0 or h <= 0 or blen(dn) + sc + det_shift <= blen(h) + 24

    overflow = False
    new_vtx = None
    cov = None
    if not low_det:
        # reciprocal
        ld = blen(dn)
        dnn = dn >> (ld - 24) if ld >= 24 else dn << (24 - ld)
        y0 = R2[(dnn >> 17) & 63]
        e1 = (dnn * y0) >> 23
        y1 = (y0 * (33554432 - e1)) >> 24
        e2 = (dnn * y1) >> 23
        rq = (y1 * (33554432 - e2)) >> 24

        cov = [shift(t * rq, sa_shift + ld - 25) for t in c]

        # vertex
        sb_shift = max(0, max(mag(t) for t in sb) - 23)
        q0, q1, q2 = [t >> sb_shift for t in sb]
        u0 = c00 * q0 + c01 * q1 + c02 * q2
        u1 = c01 * q0 + c11 * q1 + c12 * q2
        u2 = c02 * q0 + c12 * q1 + c22 * q2
        su = max(0, max(mag(t) for t in (u0, u1, u2)) - 23)
        uu = [t >> su for t in (u0, u1, u2)]
        new_vtx = [shift(t * rq, sa_shift + ld - 1 - su - sb_shift)
                   for t in uu]

        # range
        low, high = -(1 << 23), (1 << 23) - 1
        overflow = any(t < low or t > high for t in new_vtx + cov)
        if cov[0] <= 0 or cov[3] <= 0 or cov[5] <= 0:
            overflow = True

    singular = low_weight or low_det or overflow
    if singular:
        out_vtx = tuple(vtx)
        out_cov = [0] * 6
    else:
        out_vtx = tuple(new_vtx)
        out_cov = cov
    status = (int(singular) | (int(low_weight) << 1) | (int(low_det) << 2)
              | (int(overflow) << 3))
    return {
        "vtx": out_vtx, "cov": out_cov,
        "singular": int(singular), "low_weight": int(low_weight),
        "low_det": int(low_det), "overflow": int(overflow),
        "status": status,
        "raw_vtx": new_vtx, "raw_cov": cov,
    }


# -----------------------------------------------------------------------------
# Vertex record
# -----------------------------------------------------------------------------

def pack_record(vtx, cov, sw, status):
    bits = 0
    for n, value in enumerate(list(vtx) + list(cov)):
        bits |= field(value, 24) << (24 * n)
    bits |= field(sw, 24) << 216
    bits |= field(status, 16) << 240
    return bits


def unpack_record(bits):
    terms = [signed(bits >> (24 * n), 24) for n in range(9)]
    return {
        "vtx": tuple(terms[0:3]), "cov": terms[3:9],
        "sw": (bits >> 216) & 0xFFFFFF, "status": (bits >> 240) & 0xFFFF,
    }


# -----------------------------------------------------------------------------
# Event fit
# -----------------------------------------------------------------------------

def signed_seed(seed):
    return tuple(signed(v, 16) for v in seed)


def seed_vertex(seed):
    return tuple(v << 8 for v in signed_seed(seed))


def fit_event_detail(seeds, tracks, settings):
    """Every step of an event: rows, records[s][k], solves[s][k],
    weights[s][t] and chi2[s][t]."""
    assert len(seeds) == 8
    rows = [linearize(t) for t in tracks]
    vtx = [seed_vertex(s) for s in seeds]
    history = [0] * 8
    out = {"rows": rows, "records": [], "solves": [], "weights": [],
           "chi2": []}
    for step in range(6):
        beta = settings["beta"][step]
        cut = settings["cut"][step]

        # accumulation
        SA = [[0] * 6 for _ in range(8)]
        SB = [[0] * 3 for _ in range(8)]
        SW = [0] * 8
        step_weights = []
        step_chi2 = []
        for row in rows:
            c2 = [chi2(row, vtx[k]) for k in range(8)]
            w = weights(c2, beta, cut)
            for k in range(8):
                for n in range(6):
                    SA[k][n] += w[k] * row["a"][n]
                for n in range(3):
                    SB[k][n] += w[k] * row["b"][n]
                SW[k] += w[k]
            step_weights.append(w)
            step_chi2.append(c2)

        # solve and record
        records = []
        solves = []
        for k in range(8):
            r = solve(SA[k], SB[k], SW[k], vtx[k], settings["wsum_min"],
                      settings["det_shift"])
            if r["singular"]:
                history[k] |= 1 << step
            vtx[k] = r["vtx"]
            status = r["status"] | (history[k] << 8)
            records.append(pack_record(r["vtx"], r["cov"], SW[k], status))
            solves.append(r)
        out["records"].append(records)
        out["solves"].append(solves)
        out["weights"].append(step_weights)
        out["chi2"].append(step_chi2)
    return out


def fit_event(seeds, tracks, settings):
    """The eight step-5 records and the step-5 weights of every track."""
    d = fit_event_detail(seeds, tracks, settings)
    return d["records"][5], d["weights"][5]


# -----------------------------------------------------------------------------
# Track link beats
# -----------------------------------------------------------------------------

HEADER_IGNORED = (0x7F << 9) | (((1 << 64) - 1) << 32)


def header_beat(n_tracks, event_number, junk=0):
    data = (n_tracks & 0x1FF) | ((event_number & 0xFFFF) << 16)
    return data | (junk & HEADER_IGNORED)


def seed_beats(seeds):
    beats = []
    for n in range(4):
        data = 0
        for i, v in enumerate(list(seeds[2 * n]) + list(seeds[2 * n + 1])):
            data |= field(v, 16) << (16 * i)
        beats.append(data)
    return beats


BEAT0_KEYS = ("d0", "z0", "phi", "sin_phi", "cos_phi", "cot_theta")
BEAT1_KEYS = ("q_pt", "w00", "w01", "w11")


def track_beats(trk, junk=0):
    beat0 = 0
    for i, key in enumerate(BEAT0_KEYS):
        beat0 |= field(trk[key], 16) << (16 * i)
    beat1 = 0
    for i, key in enumerate(BEAT1_KEYS):
        beat1 |= field(trk[key], 16) << (16 * i)
    beat1 |= (junk & 0xFFFFFFFF) << 64
    return beat0, beat1


def decode_seed_beat(data):
    v = [signed(data >> (16 * i), 16) for i in range(6)]
    return (v[0], v[1], v[2]), (v[3], v[4], v[5])


def decode_track(beat0, beat1):
    trk = {}
    for i, key in enumerate(BEAT0_KEYS):
        trk[key] = signed(beat0 >> (16 * i), 16)
    for i, key in enumerate(BEAT1_KEYS):
        trk[key] = signed(beat1 >> (16 * i), 16)
    return trk


def event_beats(event_number, seeds, tracks, header_junk=0, track_junk=None):
    """Beats (first, data96) of one well-formed event."""
    beats = [(1, header_beat(len(tracks), event_number, header_junk))]
    beats += [(0, d) for d in seed_beats(seeds)]
    for t, trk in enumerate(tracks):
        junk = track_junk[t] if track_junk else 0
        beat0, beat1 = track_beats(trk, junk)
        beats += [(0, beat0), (0, beat1)]
    return beats


# -----------------------------------------------------------------------------
# Result packet
# -----------------------------------------------------------------------------

def packet(event_number, n_tracks, short, dropped, generation, records,
           wts):
    """Result beats (first, last, data64) of one event."""
    header = ((event_number & 0xFFFF) | ((n_tracks & 0x1FF) << 16)
              | (int(short) << 25) | (int(dropped) << 26)
              | ((generation & 0xFF) << 32))
    data = [header]
    for rec in records:
        for b in range(4):
            data.append((rec >> (64 * b)) & ((1 << 64) - 1))
    for w in wts:
        data.append(w[0] | (w[1] << 16) | (w[2] << 32) | (w[3] << 48))
        data.append(w[4] | (w[5] << 16) | (w[6] << 32) | (w[7] << 48))
    n = len(data)
    return [(int(i == 0), int(i == n - 1), d) for i, d in enumerate(data)]


# -----------------------------------------------------------------------------
# Track link receiver
# -----------------------------------------------------------------------------

def receive(beats):
    """Framing of a beat list (first, data96).

    Returns (events, discarded): the events that give a packet, in order,
    and the indices of the discarded beats. An event still open when the
    beats run out is in neither list."""
    events = []
    discarded = []
    state = "hunt"
    cur = None

    def close(short):
        events.append({"number": cur["number"], "seeds": cur["seeds"],
                       "tracks": cur["tracks"], "short": short,
                       "header": cur["header"]})

    for index, (first, data) in enumerate(beats):
        if first:
            # the open event ends here
            if state == "seeds":
                discarded += cur["beats"]
            elif state == "tracks":
                if cur["half"] is not None:
                    discarded.append(cur["half"][0])
                close(short=True)
            state = "hunt"
            cur = None

            n = data & 0x1FF
            if n > 256:
                discarded.append(index)
                continue
            cur = {"number": (data >> 16) & 0xFFFF, "n": n, "seeds": [],
                   "tracks": [], "half": None, "header": index,
                   "beats": [index]}
            state = "seeds"

        elif state == "hunt":
            discarded.append(index)

        elif state == "seeds":
            cur["seeds"] += list(decode_seed_beat(data))
            cur["beats"].append(index)
            if len(cur["seeds"]) == 8:
                if cur["n"] == 0:
                    close(short=False)
                    state = "hunt"
                else:
                    state = "tracks"

        elif cur["half"] is None:
            cur["half"] = (index, data)

        else:
            cur["tracks"].append(decode_track(cur["half"][1], data))
            cur["half"] = None
            if len(cur["tracks"]) == cur["n"]:
                close(short=False)
                state = "hunt"

    # dropped flag: a discarded beat since the previous packet's header
    previous = -1
    for ev in events:
        ev["dropped"] = any(previous < d < ev["header"] for d in discarded)
        previous = ev["header"]
    return events, discarded


def parse_stream(beats):
    return receive(beats)[0]


def discarded_beats(beats):
    """Value of DROPPED_BEATS after the beats, from a core reset."""
    return len(receive(beats)[1])


def run_stream(beats, settings, generation):
    """Result beats (first, last, data64) of a beat list, every event with
    the same settings and generation."""
    out = []
    for ev in parse_stream(beats):
        records, wts = fit_event(ev["seeds"], ev["tracks"], settings)
        out += packet(ev["number"], len(ev["tracks"]), ev["short"],
                      ev["dropped"], generation, records, wts)
    return out
