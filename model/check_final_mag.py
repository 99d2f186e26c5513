# =============================================================================
# check_final_mag.py: reach of the final products' bit lengths
# =============================================================================

import itertools
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import titanite_model as tm  # noqa: E402

RQ_LOW = 1 << 23
RQ_HIGH = (1 << 24) - 1


# -----------------------------------------------------------------------------
# Reciprocal as the solver's Newton stages build it
# -----------------------------------------------------------------------------

def field_of(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed_of(value, bits):
    value = value & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def solver_rq(dnn):
    """rq of the solver's E14 to E17 registers for normalized dnn (scalar or
    int64 array), with their field widths."""
    y0 = np.asarray(tm.R2, dtype=np.int64)[field_of(dnn, 22, 17)]
    d1 = signed_of(field_of(dnn * y0, 40, 23), 18)
    y1 = field_of((y0 << 24) - y0 * d1, 47, 24)
    d2 = signed_of(field_of(dnn * y1, 33, 23), 11)
    return field_of((y1 << 24) - y1 * d2, 47, 24)


def model_rq(dnn):
    y0 = np.asarray(tm.R2, dtype=np.int64)[(dnn >> 17) & 63]
    e1 = (dnn * y0) >> 23
    y1 = (y0 * (33554432 - e1)) >> 24
    e2 = (dnn * y1) >> 23
    return (y1 * (33554432 - e2)) >> 24


def normalized(dn):
    ld = dn.bit_length()
    return dn << (24 - ld) if ld <= 24 else dn >> (ld - 24)


def check_reciprocal():
    """rq over every normalized dnn: its range, and agreement with the
    model's formula."""
    dnn = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    rq = solver_rq(dnn)
    differ = int(np.count_nonzero(rq != model_rq(dnn)))
    return int(rq.min()), int(rq.max()), differ


# -----------------------------------------------------------------------------
# Bit lengths with bit 28 stuck at 0
# -----------------------------------------------------------------------------

STUCK_BIT = 28
DN_MAX = 1 << 13
FACTOR_MAX = 64


def magnitude(p):
    return p if p >= 0 else -p - 1


def hidden(p, limit):
    """True when the product overflows at the limit and the length function
    with STUCK_BIT held at 0 hides it."""
    stuck = (magnitude(p) & ~(1 << STUCK_BIT)).bit_length()
    return p != 0 and tm.mag(p) >= limit and stuck < limit


def hidden_factors(dn):
    """Every c with 0 < |c| <= FACTOR_MAX whose product c * rq is hidden at
    the covariance limit of dn, taken with shift_a of 0."""
    rq = int(solver_rq(np.int64(normalized(dn))))
    limit = dn.bit_length() - 1
    return [c for c in range(-FACTOR_MAX, FACTOR_MAX + 1)
            if c != 0 and hidden(c * rq, limit)]


# -----------------------------------------------------------------------------
# Cofactor matrices
# -----------------------------------------------------------------------------

def adjugate(m):
    m00, m01, m02, m11, m12, m22 = m
    return (m11 * m22 - m12 * m12, m02 * m12 - m01 * m22,
            m01 * m12 - m02 * m11, m00 * m22 - m02 * m02,
            m01 * m02 - m00 * m12, m00 * m11 - m01 * m01)


def determinant(m):
    k = adjugate(m)
    return m[0] * k[0] + m[1] * k[1] + m[2] * k[2]


def cofactor_matrices(dn, values):
    """Symmetric K (k00 k01 k02 k11 k12 k22) with its diagonal in values and
    the rest in values or 0, that can be the cofactors of an integer matrix
    of determinant dn: det K = dn^2 and adj K = dn a."""
    out = []
    for k00, k11, k22 in itertools.product(values, repeat=3):
        for k01, k02, k12 in itertools.product(list(values) + [0], repeat=3):
            k = (k00, k01, k02, k11, k12, k22)
            if determinant(k) != dn * dn:
                continue
            if any(t % dn for t in adjugate(k)):
                continue
            out.append(k)
    return out


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    low, high, differ = check_reciprocal()
    print("rq over 2^23 dnn: %d to %d, %d differ from the model"
          % (low, high, differ))
    print("shortest nonzero product: %d bits" % tm.mag(-low))
    failed = low < RQ_LOW or high > RQ_HIGH or differ != 0

    hidden_dn = 0
    matrices = []
    for dn in range(1, DN_MAX + 1):
        values = hidden_factors(dn)
        if values:
            hidden_dn += 1
            matrices += [(dn, k) for k in cofactor_matrices(dn, values)]
    print("dn 1 to %d with a hidden product: %d" % (DN_MAX, hidden_dn))
    print("cofactor matrices of hidden products only: %d" % len(matrices))
    for dn, k in matrices[:10]:
        print("  dn %d  K %s" % (dn, k))
    failed = failed or bool(matrices)

    print("CHECK FAIL" if failed else "CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
