# =============================================================================
# float_fit.py: float64 annealing fit against the bit-exact model
# =============================================================================

import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import titanite_model as tm  # noqa: E402
import gen_cases  # noqa: E402

UM_PER_U = 4.0
CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")


# -----------------------------------------------------------------------------
# Float track terms
# -----------------------------------------------------------------------------

def float_terms_exact(trk):
    """J, W and m in u from the link fields, unrounded."""
    S = trk["sin_phi"] / 16384.0
    C = trk["cos_phi"] / 16384.0
    T = trk["cot_theta"] / 2048.0
    J = np.array([[-S, C, 0.0], [-T * C, -T * S, 1.0]])
    W = np.array([[trk["w00"], trk["w01"]], [trk["w01"], trk["w11"]]]) / 65536.0
    m = np.array([float(trk["d0"]), float(trk["z0"])])
    return J, W, m


def float_terms_rows(row):
    """J, W, m, A and b in u from a track-store row."""
    jz = float(1 << tm.J_Z_FRACTION)
    J = np.array([[row["j0"] / 16384.0, row["j1"] / 16384.0, 0.0],
                  [row["j2"] / jz, row["j3"] / jz, 1.0]])
    W = np.array([[row["w00"], row["w01"]],
                  [row["w01"], row["w11"]]]) / 65536.0
    m = np.array([float(row["d0"]), float(row["z0"])])
    a = [v / float(1 << tm.A_FRACTION) for v in row["a"]]
    A = np.array([[a[0], a[1], a[2]], [a[1], a[3], a[4]], [a[2], a[4], a[5]]])
    b = np.array(row["b"]) / float(1 << tm.B_FRACTION)
    return J, W, m, A, b


# -----------------------------------------------------------------------------
# Float annealing
# -----------------------------------------------------------------------------

CHI2_SAT = 65535 / 64.0


def float_weights(chi2s, beta, cut):
    """Unrounded weights, beta = log2(e) / (2 T)."""
    m = min([cut] + list(chi2s))
    phi = [0.0 if c >= CHI2_SAT else 2.0 ** (-beta * (c - m)) for c in chi2s]
    phic = 2.0 ** (-beta * (cut - m))
    s = phic + sum(phi)
    return [p / s for p in phi]


def float_fit(seeds, tracks, settings, use_rows=False):
    """Step-5 vertices (u), weights and singular flags."""
    rows = [tm.linearize(t) for t in tracks]
    terms = []
    for trk, row in zip(tracks, rows):
        if use_rows:
            J, W, m, A, b = float_terms_rows(row)
        else:
            J, W, m = float_terms_exact(trk)
            A = J.T @ W @ J
            b = J.T @ W @ m
        terms.append((J, W, m, A, b, tm.row_excluded(row)))
    vtx = [np.array([float(v) for v in tm.signed_seed(s)]) for s in seeds]
    wsum_min = settings["wsum_min"] / 65536.0
    det_shift = settings["det_shift"]
    singular = [False] * 8
    step_w = []
    for step in range(6):
        beta = settings["beta"][step] / 65536.0
        cut = settings["cut"][step] / 64.0
        SA = [np.zeros((3, 3)) for _ in range(8)]
        SB = [np.zeros(3) for _ in range(8)]
        SW = [0.0] * 8
        step_w = []
        for J, W, m, A, b, excluded in terms:
            if excluded:
                c2 = [CHI2_SAT] * 8
            else:
                c2 = []
                for k in range(8):
                    r = m - J @ vtx[k]
                    c2.append(float(r @ W @ r))
            w = float_weights(c2, beta, cut)
            for k in range(8):
                SA[k] += w[k] * A
                SB[k] += w[k] * b
                SW[k] += w[k]
            step_w.append(w)
        for k in range(8):
            A = SA[k]
            det = float(np.linalg.det(A))
            diag = A[0, 0] * A[1, 1] * A[2, 2]
            low_weight = SW[k] < wsum_min
            low_det = det <= 0 or diag <= 0 or det * 2.0 ** det_shift <= diag
            overflow = False
            if not low_det:
                cov = np.linalg.inv(A)
                v = cov @ SB[k]
                limit_v = 2.0 ** 15
                limit_c = 2.0 ** 11
                if np.any(np.abs(v) >= limit_v) or np.any(np.abs(cov) >= limit_c):
                    overflow = True
                if min(cov[0, 0], cov[1, 1], cov[2, 2]) <= 0:
                    overflow = True
            singular[k] = low_weight or low_det or overflow
            if not singular[k]:
                vtx[k] = v
    return vtx, step_w, singular


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(event, settings, use_rows):
    seeds, tracks = event["seeds"], event["tracks"]
    records, wfix = tm.fit_event(seeds, tracks, settings)
    vflt, wflt, sing = float_fit(seeds, tracks, settings, use_rows)
    dists = []
    for k in range(8):
        r = tm.unpack_record(records[k])
        vfix = np.array(r["vtx"]) / 256.0
        dists.append(float(np.linalg.norm(vfix - vflt[k])) * UM_PER_U)
    wdiff = 0.0
    for a, b in zip(wfix, wflt):
        for k in range(8):
            wdiff = max(wdiff, abs(a[k] / 65536.0 - b[k]))
    return dists, wdiff


def table(events, settings, use_rows):
    lines = ["event  max_um     rms_um     max_dw"]
    all_d = []
    all_w = 0.0
    for n, ev in enumerate(events):
        d, w = compare(ev, settings, use_rows)
        all_d += d
        all_w = max(all_w, w)
        lines.append("%5d  %9.3f  %9.3f  %.5f" % (
            n, max(d), math.sqrt(sum(x * x for x in d) / len(d)), w))
    lines.append("  all  %9.3f  %9.3f  %.5f" % (
        max(all_d), math.sqrt(sum(x * x for x in all_d) / len(all_d)), all_w))
    return lines, all_d, all_w


def workload_events():
    beats = gen_cases.read_beats(os.path.join(CASES_DIR, "workload.trk.hex"))
    return tm.parse_stream(beats)


def main():
    events = workload_events()
    settings = tm.default_settings()
    print("Step-5 vertex distance fixed vs float64 (um), largest weight "
          "difference (1.0 = weight 1)")
    print("float64 from the link fields (exact J, A, b):")
    print("\n".join(table(events, settings, False)[0]))
    print("float64 from the fixed-point rows (rounded j, A, b):")
    print("\n".join(table(events, settings, True)[0]))


if __name__ == "__main__":
    main()
