.. ===========================================================================
.. specification.rst: Titanite-VTX block specification
.. ===========================================================================

=============================
Titanite-VTX specification
=============================

1. Design
=========

Titanite-VTX (``titanite_vtx``) is the adaptive primary-vertex fitter of one
detector sector of the track-trigger processor. It takes one event of up to
256 tracks and eight vertex seeds, fits eight vertex candidates by
deterministic annealing over six temperature steps, and returns the vertices,
their covariances and the per-track annealing weights. A new 256-track event
is accepted every 7,500 core cycles or less.

The fit follows the linearized method of "ATLAS FTK: a very complex custom
super computer", section 3.2: each track is linearized once, and every
annealing step then uses only products of stored terms with the current
vertex.

The block is one flat ASAP7 partition clocked at 850 MHz (1.176 ns) at the
SS, 0.63 V, 100 C corner. It holds 15 SRAM macros and 118,764 standard
cells (section 1.2). Every figure in this document that rests on the
typical-only SRAM views is an estimate.

1.1 Data flow
-------------

The units are listed below in data-flow order.

============  ================================================================
Unit          Function
============  ================================================================
trk_rx        Track link receiver: framing, header, seeds, track beats
lin           Linearizer: Jacobian, information matrix and vector per track
tstore        Track store: two banks of three 256x128 macros
lane (x2)     Residual and chi-square per candidate; weighted accumulation
norm          Annealing weights from the eight chi-squares of a track
solver        Fixed-point 3x3 inverse, new vertex and covariance
sched         Event start, bank swap, six steps, hand-over, readout start
wstore        Weight store: per lane two buffers of two 256x32 macros
vstate        Vertex state: one 64x256 macro
res_tx        Result link transmitter
regs          Register port, clock-domain crossing, fit settings, status
============  ================================================================

An event is loaded into the fill bank of the track store while the previous
event is fitted from the other bank. Each annealing step reads every track of
the event once and broadcasts it to both lanes. Each lane holds four of the
eight candidates (lane 0: candidates 0 to 3, lane 1: candidates 4 to 7).
The lanes form the chi-square of the track against each of their candidates,
the normalization unit turns the track's eight chi-squares into eight
weights, and each lane accumulates its weighted information matrices and
vectors. After the last track of a step, the solver inverts each candidate's
matrix and returns the new vertices to the lanes. After six steps the result
transmitter streams the vertices, their covariances and the final weights.

1.2 Size
--------

The plan estimated about 50,000 standard cells. The frozen netlist holds
118,764 cells in 16,987.2 um^2, 2.4 times the estimate. The share of each
group of units is given below (r13, which lists every unit).

=====================  ========  =============
Units                  Cells     Cell area
=====================  ========  =============
lane 0 and lane 1      55,731    47.5%
solver                 23,604    19.0%
lin                    17,413    14.4%
norm                   9,061     7.6%
all other units        12,955    11.5%
=====================  ========  =============

The lanes are sized by the event rate. An event of 256 tracks needs
6 x 256 x 8 chi-squares and accumulations, and at one candidate a cycle
per lane the two lanes spend 6,144 of the 7,500 cycles in issue.

Part of the rest is rate that the fit does not use. The linearizer takes a
track every two cycles, the link's rate, while the fit takes in a new track
every 27.3 cycles at the measured event interval (r08), about a fourteenth.
Both lanes receive the same track row, and each keeps its own buffer of the
track's A and b terms until the weights return (about 3,800 cells each).
The solver's Newton multipliers serve each candidate once, eight times in a
step, and normalization's final multipliers work in two cycles of the four
that a track takes.

2. Number formats
=================

All values are two's complement unless marked unsigned. ``Qn`` means n
fraction bits. The length unit ``u`` is 4 um.

2.1 Track fields
----------------

The following table gives the track and seed fields as they arrive on the
link. Every field is 16 bits.

==========  ========  ==========  ===================================================
Field       Format    Unit        Meaning
==========  ========  ==========  ===================================================
d0          Q0        u           transverse impact parameter
z0          Q0        u           longitudinal impact parameter
phi         Q13       rad         azimuth at the perigee (not used by the fit)
sin_phi     Q14       1           sine of phi
cos_phi     Q14       1           cosine of phi
cot_theta   Q11       1           cotangent of the polar angle
q_pt        Q12       1/GeV       signed curvature (not used by the fit)
w00         Q16       u^-2        weight matrix, d0 d0 term
w01         Q16       u^-2        weight matrix, d0 z0 term
w11         Q16       u^-2        weight matrix, z0 z0 term
seed x,y,z  Q0        u           vertex seed
==========  ========  ==========  ===================================================

2.2 Internal and result formats
-------------------------------

The following table gives the derived quantities.

============  ======  ========  ==========  =========================================
Quantity      Bits    Format    Unit        Notes
============  ======  ========  ==========  =========================================
j0, j1        16      Q14       1           Jacobian row of d0
j2, j3        16      Q12       1           Jacobian row of z0, saturating
A terms       20      Q20       u^-2        track information matrix, saturating
b terms       20      Q4        u^-1        track information vector, saturating
vertex        24      Q8        u           x, y, z
residual      20      Q4        u           saturating
chi2          16      Q6        1           unsigned, saturating at 65,535
weight        16      Q16       1           unsigned, at most 65,532
accumulator   48      Q36/Q20   u^-2/u^-1   A sums (Q36) and b sums (Q20)
weight sum    24      Q16       1           unsigned
covariance    24      Q12       u^2         six terms
beta          16      Q16       1           unsigned, log2(e) / (2 T)
cutoff        16      Q6        1           unsigned, chi-square units
============  ======  ========  ==========  =========================================

A seed becomes a vertex by appending eight zero fraction bits
(``x = seed_x << 8``).

2.3 Operators
-------------

The arithmetic in sections 3 to 5 is exact integer arithmetic on unbounded
values, with these operators only:

==================  ===========================================================
Operator            Definition
==================  ===========================================================
``x >> n``          arithmetic shift right (floor of x / 2^n)
``rnd(x, n)``       ``(x + 2^(n-1)) >> n``, for n of 1 or more
``satN(x)``         x clamped to [-2^(N-1), 2^(N-1) - 1]
``clamp(x, a, b)``  x clamped to [a, b]
``blen(x)``         bit length of a non-negative x (0 for 0)
``mag(x)``          ``blen(x)`` for x of 0 or more, ``blen(-x-1)`` below 0
==================  ===========================================================

3. Linearizer
=============

For each track the linearizer computes, with S = sin_phi, C = cos_phi,
T = cot_theta, D = d0 and Z = z0:

.. code-block:: text

   j0 = sat16(-S)
   j1 = C
   j2 = sat16(rnd(-T * C, 13))
   j3 = sat16(rnd(-T * S, 13))

   J row 0 (Q14): P0 = (j0, j1, 0)
   J row 1 (Q14): P1 = (4 * j2, 4 * j3, 16384)

   for each column k of 0..2:
       M0k = rnd(w00 * P0[k] + w01 * P1[k], 14)        Q16
       M1k = rnd(w01 * P0[k] + w11 * P1[k], 14)        Q16

   for (a, k) in (0,0) (0,1) (0,2) (1,1) (1,2) (2,2):
       Aak = sat20(rnd(P0[a] * M0k + P1[a] * M1k, 10)) Q20

   g0 = rnd(w00 * D + w01 * Z, 8)                      Q8
   g1 = rnd(w01 * D + w11 * Z, 8)                      Q8
   for a of 0..2:
       ba = sat20(rnd(P0[a] * g0 + P1[a] * g1, 18))    Q4

An A term must stay below 0.5 u^-2. The largest terms are about
w11 * cot_theta^2, so a track is fitted only when its z0 resolution is at
least 5.7 um times cot_theta (45 um at cot_theta 8); a finer track sets
a_sat and is excluded. b cannot saturate without A, so b_sat is always seen
together with a_sat. The fit is solved in absolute coordinates,
so the rounding of A is multiplied by the vertex position along z, and A
carries 20 fraction bits for that reason.

The linearizer also sets four flags. A flagged track is excluded from the
fit: its chi-square is 65,535 against every candidate, so every weight of
the track is 0.

========  =================================================================
Flag      Set when
========  =================================================================
j_sat     j2 or j3 saturated
a_sat     any A term saturated
b_sat     any b term saturated
w_bad     w00 <= 0, or w11 <= 0, or w00 * w11 - w01 * w01 <= 0
========  =================================================================

3.1 Track-store row
-------------------

Each track occupies one 384-bit row of the fill bank, at the track's index
within its event. Bits 383 to 328 are written as zero. Macro 0 of a bank
holds bits 127:0, macro 1 bits 255:128 and macro 2 bits 383:256.

=========  ========  =========  ========  =========  ========
Bits       Field     Bits       Field     Bits       Field
=========  ========  =========  ========  =========  ========
15:0       j0        111:96     w00       243:224    A12
31:16      j1        127:112    w01       263:244    A22
47:32      j2        143:128    w11       283:264    b0
63:48      j3        163:144    A00       303:284    b1
79:64      d0        183:164    A01       323:304    b2
95:80      z0        203:184    A02       324        j_sat
                     223:204    A11       325        a_sat
                                          326        b_sat
                                          327        w_bad
=========  ========  =========  ========  =========  ========

4. Annealing step
=================

4.1 Residual and chi-square
---------------------------

Each lane computes, for a track and a candidate vertex (x, y, z):

.. code-block:: text

   r0 = sat20(rnd((d0 << 22) - (j0 * x + j1 * y), 18))                Q4
   r1 = sat20(rnd((z0 << 20) - (j2 * x + j3 * y) - (z << 12), 16))    Q4
   t0 = sat24(rnd(w00 * r0 + w01 * r1, 12))                           Q8
   t1 = sat24(rnd(w01 * r0 + w11 * r1, 12))                           Q8
   chi2 = clamp(rnd(r0 * t0 + r1 * t1, 6), 0, 65535)                  Q6

If any flag of the track is set, chi2 is 65,535.

4.2 Annealing weights
---------------------

The normalization unit takes the eight chi-squares chi2[k] of a track, and
the step's cutoff ``cut`` and ``beta``, and computes weights relative to the
smallest term so that the sum never underflows.

.. code-block:: text

   m = min(cut, chi2[0], ..., chi2[7])

   expo(d):
       arg = min((d * beta) >> 12, 17408)        Q10, at most 17.0
       i = arg >> 10
       f = arg & 1023
       j = f >> 5
       e = E[j] - (((E[j] - E[j+1]) * (f & 31)) >> 5)
       return e >> i                             Q16

   phi[k] = 0 if chi2[k] == 65535 else expo(chi2[k] - m)
   phic   = expo(cut - m)
   s      = phic + phi[0] + ... + phi[7]         65,536 to 589,824

   L  = blen(s) - 1                              16 to 19
   sn = s << (19 - L)                            2^19 to 2^20 - 1
   y0 = R1[(sn >> 13) & 63]
   e1 = (sn * y0) >> 20
   y1 = (y0 * (131072 - e1)) >> 16
   w[k] = min(65535, (phi[k] * y1) >> (L + 1))

The exponential table E has 33 entries, ``E[j] = round(65536 * 2^(-j/32))``:

.. code-block:: text

   65536 64132 62757 61413 60097 58809 57549 56316 55109 53928 52773
   51642 50535 49452 48393 47356 46341 45348 44376 43425 42495 41584
   40693 39821 38968 38133 37316 36516 35734 34968 34219 33486 32768

The reciprocal seed table R1 has 64 entries, ``R1[i] = (2^36 + h / 2) / h``
(integer division) with ``h = 2^19 + i * 2^13 + 2^12``. It runs from
``R1[0] = 130056`` to ``R1[63] = 65793``.

A track whose every chi-square is saturated has m = cut, phic = 65,536 and
weight 0 on every candidate, whatever the cutoff.

4.3 Accumulation
----------------

For each candidate k of a lane, over the tracks of the step:

.. code-block:: text

   SA[k][ab] += w[k] * A_ab          six terms, 48 bits, Q36
   SB[k][a]  += w[k] * b_a           three terms, 48 bits, Q20
   SW[k]     += w[k]                 24 bits, Q16

The sums start at zero in every step. They cannot overflow for 256 tracks.
Each lane writes the track's four weights to its weight store in every step
(section 7.2).

5. Solver
=========

For each candidate the solver takes SA (six terms a00, a01, a02, a11, a12,
a22 in that order), SB, SW, the candidate's current vertex, and the step's
thresholds ``wsum_min`` and ``det_shift``.

.. code-block:: text

   sa = max(0, max(mag(SA terms)) - 23)
   a  = SA >> sa                                   24 bits each

   k00 = a11 * a22 - a12 * a12
   k01 = a02 * a12 - a01 * a22
   k02 = a01 * a12 - a02 * a11
   k11 = a00 * a22 - a02 * a02
   k12 = a01 * a02 - a00 * a12
   k22 = a00 * a11 - a01 * a01
   sc = max(0, max(mag(k terms)) - 23)
   c  = k >> sc                                    24 bits each

   dn = a00 * c00 + a01 * c01 + a02 * c02
   h  = ((a00 * a11) >> 24) * a22

   low_weight = SW < wsum_min
   low_det    = dn <= 0 or h <= 0 or blen(dn) + sc + det_shift <= blen(h) + 24

   ld  = blen(dn)                                  if dn > 0
   dnn = dn >> (ld - 24) if ld >= 24 else dn << (24 - ld)
   y0  = R2[(dnn >> 17) & 63]
   e1  = (dnn * y0) >> 23
   y1  = (y0 * (33554432 - e1)) >> 24
   e2  = (dnn * y1) >> 23
   rq  = (y1 * (33554432 - e2)) >> 24

   cov_ab = shift(c_ab * rq, sa + ld - 25)         Q12, same order as SA

   sb = max(0, max(mag(SB terms)) - 23)
   q  = SB >> sb
   u0 = c00 * q0 + c01 * q1 + c02 * q2
   u1 = c01 * q0 + c11 * q1 + c12 * q2
   u2 = c02 * q0 + c12 * q1 + c22 * q2
   su = max(0, max(mag(u terms)) - 23)
   uu = u >> su
   v_a = shift(uu_a * rq, sa + ld - 1 - su - sb)   Q8

   shift(x, n) = x >> n if n >= 0 else x << (-n)

The seed table R2 has 64 entries, ``R2[i] = (2^47 + h / 2) / h`` with
``h = 2^23 + i * 2^17 + 2^16``, from ``R2[0] = 16647160`` to
``R2[63] = 8421505``.

``overflow`` is set when any of the three vertex terms or six covariance
terms lies outside 24 bits, or when cov00, cov11 or cov22 is 0 or less. The
reciprocal, covariance and vertex are computed only when ``low_det`` is
clear; otherwise ``overflow`` is clear.

A candidate is singular when low_weight, low_det or overflow is set. A
singular candidate keeps its current vertex, and its covariance is recorded
as zero. Otherwise its vertex becomes (v0, v1, v2).

6. Scheduler and throughput
===========================

6.1 Event start
---------------

An event starts when all of the following hold:

1. The control register's enable bit is set.
2. A track bank holds a completely loaded event.
3. The weight buffer of the event's parity has been read out completely.
4. The previous event's sixth step has ended, which is the solver's write of
   its eighth step-6 row.

At the event start the scheduler swaps banks, loads the pending fit settings
into the shadow set if an apply is pending (interface description, section
4.3, Fit settings), and loads the eight seeds into the lanes. Events
alternate in parity, starting with parity 0 after a core reset.

6.2 Steps
---------

Each of the six steps s (0 to 5) uses ``beta[s]`` and ``cut[s]`` from the
shadow set. The scheduler reads tracks 0 to N-1 of the fit bank, one every
four cycles. When the last track's weights have been accumulated, the solver
processes the eight candidates and writes the new vertices into the lanes
and the vertex-state macro. The next step's first read follows. An event of
0 tracks runs its six steps with empty sums.

The turnaround is the number of cycles from the cycle after the last
accumulation of a step (for 0 tracks: from the step start) to the first read
of the next step, with all eight new vertices in the lanes. It is at most
224 cycles. After the sixth step, the turnaround ends at the solver's eighth
write.

6.3 Budget
----------

The table below is the design's budget at 256 tracks, not a bound that
the block promises. Its turnaround of 128 cycles is tighter than the 224
cycles of section 6.2, so that an event fits in the 7,500 cycles of
section 1.

=============================================  ===========
Phase                                          Cycles
=============================================  ===========
issue: 256 reads, 4 cycles each                1,024
drain: last read to last accumulation          48 at most
turnaround                                     128 at most
step                                           1,200 at most
event start: bank swap and seed load           24 at most
event: 6 steps and the event start             7,224 at most
=============================================  ===========

7. Memories
===========

7.1 Track store
---------------

Bank 0 is macros tstore_b0_m0 to tstore_b0_m2, bank 1 is tstore_b1_m0 to
tstore_b1_m2. The fill bank is written by the linearizer while the other
bank is read by the fit. The banks swap at each event start. A bank is never
written while its event is being fitted.

7.2 Weight store
----------------

Each lane has two buffers (parity 0 and 1) of two 256x32 macros. Row t of
the buffer holds the four weights of track t: macro 0 holds weights of local
candidates 0 (bits 15:0) and 1 (bits 31:16), macro 1 those of candidates 2
and 3. A step overwrites the rows that the previous step wrote, so at the
end of an event the buffer holds the sixth step's weights.

7.3 Vertex state
----------------

The solver writes one 256-bit record per candidate and step. The rows are
given below.

=============  ===================================================
Rows           Contents
=============  ===================================================
0 to 39        steps 0 to 4: row ``8 * s + k``
40 to 47       step 5 of events of parity 0: row ``40 + k``
48 to 55       step 5 of events of parity 1: row ``48 + k``
56 to 63       not written
=============  ===================================================

The vertex record is laid out as follows.

=========  ======================  =========  ========================
Bits       Field                   Bits       Field
=========  ======================  =========  ========================
23:0       x                       167:144    cov11
47:24      y                       191:168    cov12
71:48      z                       215:192    cov22
95:72      cov00                   239:216    weight sum SW
119:96     cov01                   255:240    status
143:120    cov02
=========  ======================  =========  ========================

The status field holds:

========  ==============================================================
Bit       Meaning
========  ==============================================================
0         singular in this step
1         low weight sum in this step
2         determinant at or below its threshold in this step
3         vertex or covariance overflow in this step
7:4       zero
13:8      bit 8 + s set when the candidate was singular in step s, for
          the steps up to the record's own
15:14     zero
========  ==============================================================

The macro has one port. In a cycle where several units use it, a solver
write goes first, then a result-transmitter read, then a register-port read.

8. Interfaces
=============

The ports, beat formats and registers are given in the Titanite-VTX
interface description. Section headings there are referred to by title,
and the exact reset edges of every handshake are given in its section 5.

9. Resets and modes
===================

Both resets are active low and asserted asynchronously. Each clock runs at
least three cycles while its reset is asserted. Inside each domain, the
reset is taken through a synchronizer and one more register, so that the
logic of the domain sees assertion and release on its own clock edge. All
logic uses synchronous reset. The logic is in reset from the second clock
edge after its pin falls and out of reset from the fourth edge after the
pin rises.

The handshake outputs trk_ready, res_valid and reg_ack are registers masked
by the synchronized reset of their domain, so that no transfer completes at
an edge where the logic behind the port is in reset. The masking is a gate
after the registers, and no path leads from a reset pin to an output
without a register.

A core reset clears the fit, both banks, the shadow, pending and staged
settings (to their reset values), the counters and the result transmitter.
A packet in flight on the result link is truncated: res_valid falls and the
next packet starts with res_first. The track receiver drops beats until the
next trk_first. While the core is in reset, trk_ready and res_valid are low.

The register port sees a core reset through its own synchronizer on
reg_clk, which is asserted asynchronously and so catches a reset of any
length. While it sees the reset, the port drops its request to the core and
takes no acknowledge. After the reset it raises the request again once the
core's acknowledge is low, so the access caught by the reset is done again
from the start. Leaving reset, the core waits for the synchronized request
to be low before it takes one, so it never serves a request raised before
its reset, and its read data changes only for a request raised after it. A
read therefore returns one register value, either that of an access that
the core completed before its reset or that after the reset. The port
records the reset in STATUS bit 31.

A reset of the register port returns reg_ack and reg_rdata to zero and
drops the access in progress. While in reset the port takes nothing from
reg_req, reg_we, reg_addr and reg_wdata. The core side ends the access that
it has already started, if any, without an acknowledge, because its
request falls first. The port raises the next request only once the core's
acknowledge is low. The core's registers keep their values. A port reset
clears STATUS bit 31 only when no core reset is seen during it, so the bit
is 1 after any core reset whatever the order and overlap of the two
resets.

test_mode holds both reset synchronizers released and forces scan_out low
when it is clear. Leaving test mode requires a reset of both domains.

10. Floorplan
=============

10.1 Outline
------------

The outline is an L: a 4:3 rectangle of width W and height H whose north-east
corner, W/3 by H/2, is left to the output merger. The L's area is
5/6 W H = 5/8 W^2. It was sized once for a starting utilization of 53% and is
frozen. The notch carries placement and routing blockages on every layer and
no grid.

The starting utilization is the area of the synthesized standard cells and
of the macros, both by their LEF sizes, over the L as drawn. The scan flops
are swapped in after the floorplan and are not counted. The floorplan stage
stops when the netlist that it reads leaves 53% by more than one point. The
frozen netlist gives the figures below.

==============================================  ==================
Quantity                                        Value
==============================================  ==================
cells, synthesized                              118,779
standard-cell area, synthesized                 16,987.2 um^2
standard-cell area with 19,953 scan flops       18,441.3 um^2
macro area (6 + 8 + 1 macros)                   12,791.9 um^2
L area at 53%, synthesized cells and macros     56,187 um^2
W = sqrt(8/5 x L area)                          299.8 um
die, on the row and site grid                   300.024 x 225.180 um
notch                                           100.008 x 112.590 um
L area as drawn                                 56,299.5 um^2
starting utilization over the L                 52.9%
the same with the scan flops                    55.5%
==============================================  ==================

The outline follows from the synthesized area. W is rounded to a multiple of
0.648 um and H to 0.54 um, so that the notch's corner lies on the site and
row grid. The synthesis report gives 29,512.1 um^2 for the whole netlist, in
which the macros count with their Liberty area of 12,524.9 um^2. Earlier
figures of 16,720.2 um^2 for the synthesized cells subtracted the macros'
LEF area from that total instead. The first synthesis (17,002.8 um^2) rounds
to the same die.

The plan's estimate of 8,000 um^2 of cells (about 50,000 cells) was low: the
multipliers that the stated rates need make up about half of the datapath,
and the first synthesis at LANES = 2 gave 119,057 cells. LANES = 4 was not
synthesized. A lane's chi-square and accumulation paths take one pair a
cycle whatever its number of candidates, so four lanes hold twice the lane
multipliers and the count can only rise. LANES = 2 is therefore the value
nearest the planned size. The die's width, height and area are sign-off
goals from the freeze on.

10.2 Regions and macros
-----------------------

The floorplan is planned from the connections of the netlist. ``make
connections`` counts, for each pair of units, macro groups and pin groups,
the bits of a register, macro output or input pin of one that reach a
register, macro input or output pin of the other through logic alone, and
gives the standard-cell area of each unit. The widest connections are
listed below (run r17).

==========  ==========  ======  ====================================================
From        To          Bits    Carries
==========  ==========  ======  ====================================================
tstore      lane0/1     658     row_data of both banks, 2 x 329, to each lane
lane0/1     solver      528     the registered hand-over of one candidate
trk_rx      sched       417     event header fields and seed vertices
lin         tstore      337     fill_row, fill_addr and fill_we
solver      vstate      263     vertex-state rows
vstate      regs        257     register-port reads of the vertex state
vstate      res_tx      256     step-5 rows for the result packet
regs        sched       202     settings
sched       regs        150     status and counters
wstore0/1   res_tx      129     weights for the result packet
solver      lane0/1     78      vertex loads and ho_cand
lane0/1     wstore0/1   73      weight writes
norm        lane0/1     65      weights
lane0/1     norm        19      chi-squares
==========  ==========  ======  ====================================================

Before the hand-over was registered in the lanes (design review, R38),
each lane sent the sums of all four candidates, 1,968 bits, and no plan
with lane 1 in the east arm routed (r17).

The solver takes both lanes' hand-overs, so it lies between them in the
hub, north of the track store and west of the notch. norm collects the
chi-squares of both lanes and stands at the notch's inner corner, in the
east arm beside lane 1. res_tx sits at the corner too, beside the result
pins. The track store feeds both lanes from its pin channels' mouths: lane
0 lies north of the first pair, and lane 1 takes the strip east of the
track store as well as the east arm. sched takes the event header from
trk_rx and its settings from regs, so it lies in the west column with
them. The vertex state stands against the notch's west edge at the core's
north edge, with its pins towards the hub. Below it, the hub's east part
from the result pins up is left to the read data that leave its pin strip
southwards, to res_tx and the register port; placed lower, at y = 137 um,
it left 17 global-route edges over the reserve at its face (r20, r21).

Every macro has its pins on its west edge on M4 and blocks M1 to M4. Macros
are therefore placed in pairs, one mirrored, with their pins facing a
channel of 8 um. Back-to-back track-store pairs and the two pairs of a
weight-store stack stand 2 um apart, since abutted macros break the M4
spacing rule between their blockages. The macros' lower-left corners are
listed below in um from the die's south-west corner. Each has a halo of
1 um.

==================  ====================  ====================  ========================
Macros              x                     y                     Orientation
==================  ====================  ====================  ========================
track store         46.656, 71.388,       1.104                 MY, R0 in each pair
                    90.126, 114.858,
                    133.596, 158.328
                    (A0 B0 A1 B1 A2 B2)
lane 0 weights      45.684, 62.046        138.048, 182.064      MY, R0
lane 1 weights      274.158, 290.520      1.104, 45.120         MY, R0
vertex state        165.672               177.264               R0
==================  ====================  ====================  ========================

The pin channels and their mouths, 6 um beyond the macros, keep a partial
placement blockage of 30% in global placement, and so do an 8 um strip
in front of the vertex state's 523 pins and the notch's inner corner, x =
196 to 214 um and y = 92 to 111.5 um, where lane 1's hand-over and norm's
exchange with lane 0 turn the corner (r21).

The units are held by fences in global placement, because the placer
keeps every other cell out of a region. The fences are removed after it,
so that the clock tree and the repairs may place cells anywhere. A fence
holds a unit's registers and clock gates, and the logic whose output
reaches only that unit's registers. Logic that a macro's read data reach
joins the fence of the unit that owns the macro, and the wrappers'
registers do too: lane 0 and lane 1 own their weight stores and the solver
owns the vertex state. The track store's readers go with the lane that
they feed, and its shared bank muxes stay free. The regions are listed
below in um, with the area that each fence held in r17 and the free area
of its boxes.

=====================  ==================================================  ==========  ==========  =======
Units                  Boxes (x1 y1 x2 y2)                                 Held        Free        Share
=====================  ==================================================  ==========  ==========  =======
trk_rx, lin, sched     1.08 40 45.6 190                                    3,190 um^2  6,629 um^2  0.48
regs, synchronizers    1.08 1.08 45.6 40                                   486 um^2    1,733 um^2  0.28
lane0                  72.4 112.59 130 224.1; 45.6 100 80 136              4,798 um^2  7,484 um^2  0.64
lane1                  176.5 1.08 200.016 96; 200.016 1.08 273.1 55;       4,814 um^2  8,161 um^2  0.59
                       245 55 273.1 111.51; 273.1 96 298.944 111.51
norm                   200.016 55 245 111.51                               1,375 um^2  2,541 um^2  0.54
solver, res_tx         130 112.59 198.936 224.1; 80 100 200.016 112.59     3,892 um^2  7,525 um^2  0.52
=====================  ==================================================  ==========  ==========  =======

The held area counts the scan flops as placed. Outside the fences lie
6,349 um^2 of the 40,423 um^2 that the macros leave, for the free logic,
the track store's wrappers and the pin channels. The band from y = 86 to
100 above the track store is left free as the mouths' zone, for the bank
muxes and the wires that leave the channels. The lanes are packed
densest, at up to 0.64 against the placement density of 0.62, and they
hold their timing there (r17).

Signals route on M2 to M7, and over a macro only M5 to M7 are free. After
the power straps and the 25% reserve, the global router has about 12.8
(M2), 19.8 (M3), 14.7 (M4), 14.1 (M5), 8.9 (M6) and 9.2 (M7) tracks per
um, 36.4 horizontal and 43.1 vertical in all, and 8.9 horizontal and 23.3
vertical over a macro. The main crossings are listed below.

=========================================  ==============================  ===========
Crossing                                   Bits                            Tracks
=========================================  ==============================  ===========
lane 1 into the mouths' zone and the hub,  528 hand-over, 658 track rows,  2,330
y = 96 (x 176.5 to 200), x = 200.016 (y    78 vertex loads, 64 weights
96 to 111.5), and M6 over the track store  read out, 54 from sched
lane 0 to the hub, x = 130                 528, 78, 84 to and from norm    4,060
track rows to lane 0, from the mouths      658                             3,600
north into lane 0, x 45.6 to 130
=========================================  ==============================  ===========

The buses that turn the inner corner are lane 1's hand-over to the solver
and norm's exchange with lane 0. They cross the band north of the track
store.

Synthesis names only the registers, clock gates and macro wrappers after
their unit, so a unit's place is judged by those cells. A unit is in its
region when its centroid lies within 10 um of the region's boxes and at
least 80% of its cells lie within 20 um of them. A unit may therefore
spread into its neighbours' edges but not settle in another region.

10.3 Pins
---------

Pins sit on routing tracks, M4 on vertical edges and M5 on horizontal ones,
at a pitch of 0.384 um.

=================  ==========================================================
Edge               Ports
=================  ==========================================================
west               track link, centred at mid-height
notch, inner       result link, half on each inner edge, starting near the
                   inner corner
south              register port and resets in the west, clk below the L's
                   centroid, test and scan ports east of the track store
=================  ==========================================================

The result pins end 0.096 um (two tracks) short of the notch's inner
edges. The router counts the notch as an obstruction of wide metal, which
wants 0.072 um of space on M4 and M5. The output merger's wires therefore
enter the block's outline by that much to reach them.

10.4 Power grid
---------------

Signals route on M2 to M7. M1 and M2 follow the cell rails, M5 and M6 carry
the platform's strap pattern, and M7 ties them to a mesh on M8 and M9, which
carry only supply. The block's supply pins are its M9 straps. The straps are
listed below, with the pitch of each rail. VDD and VSS straps alternate at
half that pitch.

=====  ===========  ===========  =========================================
Layer  Width (um)   Pitch (um)   Direction and use
=====  ===========  ===========  =========================================
M1     0.018        row          horizontal, on the cell rails
M2     0.018        row          horizontal, on the cell rails
M5     0.12         5.4          vertical, platform pattern
M6     0.288        5.4          horizontal, platform pattern
M7     0.544        10.8         vertical, ties M6 to the mesh
M8     1.8          7.0          horizontal mesh
M9     1.8          7.0          vertical mesh and supply pins
=====  ===========  ===========  =========================================

The chip's bump array feeds both rails on M9. It is a square lattice of
16 um pads with a pitch of 40 um in x and y for each rail, and each VSS pad
stands at the centre of a square of four VDD pads, so that neighbouring pads
are 4 um apart. This lattice maps onto itself under both mirrors about a
VDD pad. The block's place under the array is therefore fully given by the
offset (dx, dy) of one VDD pad from the die's origin, with 0 <= dx, dy < 40 um,
and every orientation (R0, MX, MY, R180) gives the same pads as R0 at the
same offset. The nominal offset is (0, 0).

Only pads that lie wholly on the die feed the block. None overhangs an edge
or lies in the notch, so 26 to 39 pads of each rail remain, depending on the
offset. Twice the M9 pitch of a rail (7 um) plus a strap's width (1.8 um)
is less than the pad's width, so every pad lies over two whole M9 straps
of its own rail wherever the array falls. Each of these straps enters the
IR-drop analysis as four points 4 um apart under the pad, because one point
a bump overstates the drop. A load near a die edge can be up to 48 um in x
and in y from the nearest pad of a rail.

The drop limit is 3% of the supply per rail at every offset and
orientation, with 5 mW for each 256x128 macro (all six taken as active),
2 mW for each 256x32 and 4 mW for the 64x256.

11. Clocking
============

All flops and the 15 macros are on clk, which enters on the south edge. One
tree balances the flops and the macros' clock pins together. The macros'
clock pins are targeted 20 ps ahead of the register mean. The earlier edge
eases hold into the macros' inputs, which need 50 ps of hold. It takes the
same time from hold on the read data into the lane registers, which the
macros' clock-to-output delay of about 200 ps covers. The skew limit is
80 ps and the insertion-delay limit 350 ps, both with the macro pins
included, so the macros' lead counts as skew. The lead was 30 ps up to
r08; with the flops spread over 59 ps at SS after the RTL changes, 30 ps
gave 82.4 ps of skew, and 20 ps is what the limit leaves. Clock wires use the low-resistance layers from M5 up.

Each lane is clocked through one clock gate whose test enable is scan_en.
The gate is open from the event start to the end of the sixth hand-over and
while the core reset is asserted. The weight store and its input registers
stay on the ungated tree, since readout runs while the lanes idle.

reg_clk clocks only the register port's side of the crossing, the reset
synchronizer of that domain and the synchronizer of the core reset's sticky
bit. Every path between the two clocks is a qualified crossing or a
two-register synchronizer, and is bounded by a maximum delay of one core
period with no hold check. In shift and capture both clocks must come from
one source and run at 100 MHz in phase, and a chain that passes from reg_clk
flops to clk flops does so through a lockup latch. The capture edge is
clocked at the same rate, and scan_en must change within 5 ns of the edge
before it, the budget of every test input.

In mission mode the two clocks are asynchronous, but the crossing needs the
clk period Tc to be shorter than the reg_clk period Tr. The derivation takes
the reset edges of section 9 and allows one extra edge in each two-register
synchronizer.

=============================================  ===========================================
Event                                          Bound
=============================================  ===========================================
core leaves reset                              clk edge 4 after rst_n rises, by 4 Tc
port raises the caught access again            after reg_clk edge 4 after rst_n rises,
                                               3 Tr or more after the rise
core sees the request low again                needs a clk edge with the request low
                                               between those two, 3 Tc < 3 Tr
request low during a port reset                reg_clk edge 2 after reg_rst_n falls to
                                               edge 5 after it rises, 5 Tr or more
last edge at which the core can take the       3 Tc after the request falls, before the
dropped request and its fields                 fields can change: 3 Tc < 5 Tr
=============================================  ===========================================

The condition 3 Tc < 3 Tr is the tighter of the two, so Tc < Tr covers
both. At 1.176 ns against 10 ns the margin is a factor of 8.5. The minimum reset lengths are
those of section 9. A core reset of any length is seen by the port.
