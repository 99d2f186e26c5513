.. ===========================================================================
.. microarchitecture.rst: units, internal interfaces and pipeline timing
.. ===========================================================================

================================
Titanite-VTX microarchitecture
================================

1. Conventions
==============

Every unit but the register port's reg_clk side runs on clk. ``rst`` is the
core's synchronous reset, active high, taken from the reset synchronizer
through one more register. Lanes run on their gated clocks. Valid signals
are one-cycle pulses unless stated otherwise. Widths follow the
specification's number formats. The package ``titanite_pkg`` holds the
shared sizes: ``LANES = 2``, ``CANDS = 8``, ``CPL = CANDS / LANES = 4``.
The top builds exactly two lanes with their clock gates and weight stores,
so LANES = 2 is the only value, and an elaboration check in the top
(``g_lanes_check``) stops elaboration for any other.

SRAM wrappers register every macro input (chip enable, write enable,
address, write data) in a register beside the macro. A request presented
to a wrapper before edge n is registered at edge n, taken by the macro at
edge n + 1, and its read data is valid after edge n + 1 on the wrapper's
output. The consumer registers the read data at edge n + 2.

2. Unit interfaces
==================

2.1 trk_rx to lin
-----------------

==================  =====  ==================================================
Signal              Bits   Meaning
==================  =====  ==================================================
lin_valid           1      a track or an end marker
lin_write           1      the entry carries a track to be written
lin_last            1      the entry ends the event's load
lin_index           8      track index within the event
lin_track           192    {beat 1, beat 0}
==================  =====  ==================================================

trk_rx sends at most one entry every two cycles. An event of 0 tracks, or
one that ends short, is closed by an entry with lin_write low and lin_last
high.

2.2 lin to tstore and sched
---------------------------

lin has a fixed latency LIN_LAT (at most 16 cycles) from lin_valid to its
outputs, and no stall.

==================  =====  ==================================================
Signal              Bits   Meaning
==================  =====  ==================================================
fill_we             1      write row fill_addr of the fill bank
fill_addr           8      track index
fill_row            328    track-store row (specification, 3.1)
fill_done           1      the event's load is complete
==================  =====  ==================================================

2.3 sched to tstore to lanes
----------------------------

sched drives ``fit_re`` and ``fit_addr[7:0]`` and the bank selects
``fill_bank`` and ``fit_bank``. tstore returns ``row_valid`` and
``row_data[327:0]`` on its macro outputs two cycles after fit_re, and both
lanes register them.

2.4 Vertex loads into the lanes
-------------------------------

==================  =====  ==================================================
Signal              Bits   Meaning
==================  =====  ==================================================
vtx_we              1      load a candidate vertex
vtx_cand            3      candidate 0 to 7; lane l takes 4l to 4l + 3
vtx_data            72     {z, y, x}, Q8
acc_clear           1      clear the sums of every candidate
==================  =====  ==================================================

sched drives these at the event start (seeds, acc_clear), the solver after
each candidate (new or kept vertex), and sched again at each step start
(acc_clear). The top multiplexes the two sources; they never coincide.

2.5 lane to norm and back
-------------------------

A lane registers a track row when row_valid is high, and over the next
four cycles starts one candidate per cycle through its chi-square pipeline.
Both lanes are in lockstep.

==================  =====  ==================================================
Signal              Bits   Meaning
==================  =====  ==================================================
chi_valid           1      per lane, a chi-square leaves the pipeline
chi_cand            2      local candidate 0 to 3
chi_value           16     chi-square
wt_valid            1      from norm: the four weights of a lane's track
wt_data             64     per lane, local candidate 0 in bits 15:0
==================  =====  ==================================================

norm collects the eight chi-squares of a track and returns both lanes'
weights in one cycle, in track order, with a fixed latency. It takes
``beta`` and ``cut`` of the current step from sched.

Each lane keeps the A, b and flag fields of a track in a first-in first-out
buffer from the row's arrival until its weights return, and pops it on
wt_valid. The lane then accumulates one candidate per cycle, and writes the
four weights to its weight store (``wst_we``, ``wst_addr[7:0]``,
``wst_data[63:0]``) at the row of the track, counting tracks from 0 at
acc_clear.

``lane_busy`` is high while a track is anywhere in the lane or in norm.

2.6 Hand-over to the solver
---------------------------

sched pulses ``sol_start`` with ``sol_step[2:0]`` and ``sol_parity`` when
the step's last accumulation is done. The solver reads each candidate's
sums through ``ho_cand[2:0]``. Each lane registers the sums of its
candidate ``ho_cand[1:0]`` every cycle and returns them as ``ho_sa``
(6 x 48), ``ho_sb`` (3 x 48), ``ho_sw`` (24) and ``ho_vtx`` (72), and the
top selects the lane by ``ho_cand[2]``. The sums of a candidate therefore
reach the solver one cycle after ``ho_cand`` shows it, and only 528 bits
leave each lane, which lets the lanes stand in the arms of the floorplan
(specification, section 10.2). The solver starts a candidate every 12
cycles, 23 cycles before its write, and for each candidate
writes the vertex (section 2.4) and its vertex-state row (``vs_we``,
``vs_addr[5:0]``, ``vs_data[255:0]``). It pulses ``sol_done`` with the
eighth write, and keeps each candidate's singular history for the status
field.

The hand-over is the first cycle that shows the lanes idle. sched raises
``sol_start`` in the next cycle, and the solver starts its first candidate
two cycles after ``sol_start``, its eighth 7 x 12 cycles later, and pulses
``sol_done`` 23 cycles after that. The next step's first read follows in
the cycle after ``sol_done``. None of this depends on the tracks or the
data, so the turnaround of each step but the sixth (specification, section
6.2) is 3 + 7 x 12 + 23 + 1 = 111 cycles, and the sixth step's, which ends
at ``sol_done``, is 110. After any whole event the TURNAROUND register
(interface description, section 4.2) reads 111.

2.7 sched to res_tx
-------------------

At the end of an event sched pulses ``rd_start`` with the event's parity
and header fields. res_tx reads the eight step-5 rows from vstate (lowest
priority but the window) and the weight buffers of that parity from both
lanes' weight stores, and pulses ``rd_done`` when the packet's last beat is
taken. A core reset ends the packet.

2.8 regs to the core
--------------------

regs holds the staged, pending and shadow settings and drives the shadow set
to sched, norm and solver. sched pulses ``ev_start`` at each event start,
which loads a pending set. sched provides the counters and status bits.

2.9 Register-port crossing
--------------------------

The port registers an access (``port_we``, ``port_addr``, ``port_wdata``)
when it starts, and raises ``port_req`` once the synchronized acknowledge is
low. The core loads the fields in ``WAIT_REQ`` when it sees the synchronized
request, then passes ``DECODE``, ``ACCESS``, ``WINDOW`` for a vertex-state
read, and ``ACKNOWLEDGE``. In ``ACKNOWLEDGE`` it raises ``core_ack`` only
while the synchronized request is high, and holds it until the request is
low. An access whose request fell on the way is ended without an
acknowledge (``req_dropped``).

A core reset puts the core in ``WAIT_DROP``, where it waits for the
synchronized request to be low before it goes to ``WAIT_REQ``. On the port
side ``core_reset_seen`` drops ``port_req`` and blocks ``port_done``; the
request rises again after the reset once the acknowledge is low. The
outputs ``trk_ready``, ``res_valid`` and ``reg_ack`` are the registers
masked by ``rst``, ``rst`` and ``reg_rst`` (with ``core_reset_seen``).
