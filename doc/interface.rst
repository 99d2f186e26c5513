.. ===========================================================================
.. interface.rst: ports, link formats and registers
.. ===========================================================================

===========================
Titanite-VTX interface
===========================

1. Ports
========

The block has the ports below. Every port except clk, reg_clk and the
resets is sampled or driven on the rising edge of the clock in the third
column.

===============  =====  =========  =====  ====================================
Port             Dir    Clock      Edge   Function
===============  =====  =========  =====  ====================================
clk              in     -          south  core clock, 850 MHz
rst_n            in     async      south  core reset, active low
trk_data[95:0]   in     clk        west   track beat
trk_first        in     clk        west   first header beat of an event
trk_valid        in     clk        west   beat valid
trk_ready        out    clk        west   beat accepted when valid and ready
res_data[63:0]   out    clk        notch  result beat
res_first        out    clk        notch  first beat of a packet
res_last         out    clk        notch  last beat of a packet
res_valid        out    clk        notch  beat valid
res_ready        in     clk        notch  beat taken when valid and ready
reg_clk          in     -          south  register-port clock, 100 MHz
reg_rst_n        in     async      south  register-port reset, active low
reg_req          in     reg_clk    south  access request
reg_we           in     reg_clk    south  1 for a write
reg_addr[15:0]   in     reg_clk    south  byte address, multiple of 4
reg_wdata[31:0]  in     reg_clk    south  write data
reg_ack          out    reg_clk    south  access complete, one cycle
reg_rdata[31:0]  out    reg_clk    south  read data, valid with reg_ack
test_mode        in     static     south  scan test mode
scan_en          in     clk        south  scan shift enable
scan_in[7:0]     in     clk        south  scan chain inputs
scan_out[7:0]    out    clk        south  scan chain outputs, low in func
===============  =====  =========  =====  ====================================

2. Track link
=============

2.1 Handshake
-------------

A beat is transferred on a rising edge of clk where trk_valid and trk_ready
are both high. The sender holds trk_valid, trk_data and trk_first until
the beat is taken. trk_ready does not depend combinationally on
trk_valid. trk_ready is low while the core is in reset, while the control
register's enable bit is clear, and while no track bank is free.

2.2 Event format
----------------

An event is a header beat, four seed beats and two beats per track.
trk_first is high on the header beat and low on every other beat.

The header beat holds:

============  ==========================================================
Bits          Field
============  ==========================================================
8:0           track count N, 0 to 256
31:16         event number
95:32, 15:9   ignored
============  ==========================================================

Seed beat n (n = 0 to 3) holds seeds 2n and 2n + 1:

=========  ==========================================================
Bits       Field
=========  ==========================================================
15:0       seed 2n x
31:16      seed 2n y
47:32      seed 2n z
63:48      seed 2n + 1 x
79:64      seed 2n + 1 y
95:80      seed 2n + 1 z
=========  ==========================================================

Each track has two beats:

=========  ==============  =========  ==================================
Beat 0     Field           Beat 1     Field
=========  ==============  =========  ==================================
15:0       d0              15:0       q_pt
31:16      z0              31:16      w00
47:32      phi             47:32      w01
63:48      sin_phi         63:48      w11
79:64      cos_phi         95:64      ignored
95:80      cot_theta
=========  ==============  =========  ==================================

2.3 Framing errors
------------------

The receiver is in one of two states: in an event, or hunting. After a core
reset it hunts. While hunting it accepts and discards every beat that has
trk_first low, and takes a beat with trk_first high as a header.

============================================  ================================
Case                                          Outcome
============================================  ================================
header with N above 256                       header discarded, hunting
trk_first during the seed beats               event discarded, the beat is
                                              taken as a new header
trk_first during the track beats              the event ends short with the
                                              complete tracks received; the
                                              beat is taken as a new header
                                              once a bank is free
beats after the last track, trk_first low     discarded while hunting
============================================  ================================

A short event is fitted with the complete tracks that arrived, its result
header carries that number as the track count, and its short flag is set.
An event cut after its seed beats with no complete track is a short event of
0 tracks, and gives a packet.

A beat is discarded when it gives no packet: a beat received while hunting,
a header with N above 256, the header and seed beats of an event cut during
its seed beats, and the first beat of an incomplete track. The dropped flag
of an event's result header is set when at least one beat was discarded
between the header of the previous event that gave a packet and this
event's header, or, for the first event after a core reset, since the
reset. DROPPED_BEATS counts every discarded beat.

3. Result link
==============

3.1 Handshake
-------------

A beat is transferred on a rising edge of clk where res_valid and res_ready
are both high. Once res_valid is high it stays high, with res_data,
res_first and res_last held, until the beat is taken, unless a core reset
truncates the packet.

3.2 Packet format
-----------------

Each event gives one packet of 33 + 2N beats: a header, eight vertex
records of four beats, and two weight beats per track. res_first marks the
header and res_last the last beat. Packets leave in event order.

The header beat holds:

=========  ==========================================================
Bits       Field
=========  ==========================================================
15:0       event number
24:16      track count N
25         short flag
26         dropped flag
31:27      zero
39:32      settings generation used by the event
63:40      zero
=========  ==========================================================

Vertex record k (k = 0 to 7) is the step-5 vertex-state row of candidate k
(specification, section 7.3), sent as beat ``b`` = bits ``64b + 63`` to
``64b`` for b = 0 to 3.

Track t gives two beats. The first holds the weights of candidates 0 to 3
and the second those of candidates 4 to 7, 16 bits each, candidate 0 or 4
in bits 15:0.

4. Register port
================

4.1 Access
----------

An access starts on a rising edge of reg_clk where reg_req is high and the
port is idle and out of reset. The port takes reg_we, reg_addr and reg_wdata
at that edge;
the master holds all four until it sees reg_ack. reg_ack is high for exactly
one reg_clk cycle at the end of the access, with reg_rdata valid for a read
(zero for a write). The port ignores reg_req in the cycle where reg_ack is
high, and is idle again after it. An access that meets a core reset waits,
and is done again from the start once the core is out of reset (section
5.2).

An access takes at most

.. code-block:: text

   5 + floor(3 Tc / Tr) + floor((6 + w) Tc / Tr)   reg_clk cycles

counted from the reg_clk edge that starts it to the reg_clk edge at which
reg_ack is high, with or without events being fitted and sent, and with no
reset during it. Tc and Tr are the clk and reg_clk periods, and Tc < Tr
(specification, section 11). The port raises its request to the core at
the third reg_clk edge after the core has dropped the acknowledge of the
previous access, which the core does within 3 Tc of the edge that raised
the previous reg_ack. The core raises its acknowledge within (6 + w) Tc of
the request, and reg_ack is high at the fourth reg_clk edge after that.
w is 0 for every register. A read of the vertex-state window also waits
for the macro, where solver writes and result reads go first
(specification, section 7.3), and for its read data: w is 3 when nothing
else uses the macro, and 6 at most, since a solver write holds the macro
for one cycle in twelve and result reads hold it for two cycles in a row at
most. Each synchronizer is counted as taking its input at the first edge
after a change; a change within the setup time of its first register can
add one edge of its clock.

At the rated clocks (Tr = 8.5 Tc) an access takes at most 5 cycles, and a
window read at most 6. Every access other than a window read takes at most
12 cycles at any Tr above Tc. A window read takes at most 12 cycles when
Tr is at least 1.75 Tc, and at most 18 at any Tr above Tc.

The registers live in the core domain. The port passes each access to the
core through a four-phase request and acknowledge, each synchronized with
two registers.

4.2 Register map
----------------

Addresses are byte addresses. Unlisted addresses read as zero and ignore
writes. Reset values apply after a core reset. A register-port reset changes
no register except STATUS bit 31, which it clears only when no core reset
is seen during it (section 5.3).

==========  ==============  ====  ===========  ===========================================
Address     Name            Type  Reset        Function
==========  ==============  ====  ===========  ===========================================
0x0000      ID              RO    0x56540001   block identifier
0x0004      CTRL            RW    0            bit 0 enable; bit 1 apply (write 1, reads 0)
0x0008      STATUS          RO    see 4.4      fit and settings status
0x000C      EVENTS          RO    0            events fitted, 32 bits, wraps; an event
                                               counts when its sixth step ends
0x0010      TURNAROUND      RO    0            largest step turnaround since reset, 16 bits,
                                               saturating
0x0014      INTERVAL        RO    0            cycles between the last two event starts,
                                               32 bits, saturating; 0 until the second
                                               start
0x0018      SHORT_EVENTS    RO    0            events ended short, saturating at 2^32 - 1
0x001C      DROPPED_BEATS   RO    0            beats discarded, saturating at 2^32 - 1
0x0020+4s   BETA[s]         RW    table 4.3    staged beta of step s (s = 0 to 5), 16 bits
0x0040+4s   CUT[s]          RW    576          staged cutoff of step s, 16 bits (9.0)
0x0060      WSUM_MIN        RW    131072       staged weight-sum threshold, 24 bits (2.0)
0x0064      DET_SHIFT       RW    16           staged determinant threshold, 6 bits
0x1000 to   VSTATE          RO    none         vertex-state window, section 4.5
0x17FC
==========  ==============  ====  ===========  ===========================================

Writes to fields narrower than 32 bits keep the low bits; the other bits
read as zero.

4.3 Fit settings
----------------

The fit settings are BETA[0..5], CUT[0..5], WSUM_MIN and DET_SHIFT. Each
exists three times: staged (the registers above), pending, and shadow (used
by the fit).

1. A write to a settings register changes the staged value only.
2. A write of 1 to CTRL bit 1 (apply) copies the whole staged set into the
   pending set and marks it pending. An apply while a set is pending
   replaces the pending set.
3. At the next event start, a pending set is copied into the shadow set, the
   settings generation (8 bits, wrapping) is incremented, and the pending
   mark is cleared.

An event uses one shadow set from its start to its last step. The reset
values of BETA[s], for temperatures 64, 32, 16, 8, 4 and 1, are 739, 1477,
2955, 5909, 11819 and 47274. The shadow and pending sets reset to the same
values, and the generation to 0.

4.4 STATUS
----------

STATUS has the following fields.

========  ================================================================
Bits      Field
========  ================================================================
0         an event is being fitted
1         an apply is pending
2         a bank holds a loaded event waiting to start
3         a result packet is being sent
15:8      settings generation of the shadow set
31        core reset seen: set by every core reset, held in the register-
          port domain, cleared by a read of STATUS that returns it as 1
          and by a register-port reset during which no core reset is seen
          (section 5.3)
========  ================================================================

Other bits read as zero.

4.5 Vertex-state window
-----------------------

A read at ``0x1000 + 32 * row + 4 * word`` returns bits ``32 * word + 31``
to ``32 * word`` of vertex-state row ``row`` (row 0 to 63, word 0 to 7). The
window is read-only.

5. Requests that meet
=====================

5.1 Requests
------------

The outcome of each pair of requests that can meet on one register or
resource is listed below.

===============================================  =============================================
Case                                             Outcome
===============================================  =============================================
settings write during a fit                      staged only; the running event is unchanged
apply during a fit                               takes effect at the next event start
apply at the cycle of an event start             order free: the set is used by this event
                                                 or by the next one, and the header's
                                                 generation tells which
settings write while an apply is pending         staged only; the pending set is unchanged
CTRL enable cleared during a fit                 the running event completes; a loaded event
                                                 waits for the bit; trk_ready falls
CTRL enable cleared while an event is partly     trk_ready is low from the second clk edge
loaded                                           after the edge that clears the bit; the
                                                 receiver keeps the beats taken and its place
                                                 in the event, and loading continues when the
                                                 bit is set again
CTRL enable cleared at the cycle an event        order free: the start takes the bit as it was
would start                                      before the edge that clears it; an event that
                                                 starts at that edge runs to its end, otherwise
                                                 it stays loaded (STATUS bit 2) until the bit
                                                 is set again
solver write and result read on vertex state     solver write first; the read waits
solver write and window read on one row          order free: old or new row
loading a bank and the fit                       never the same bank (specification, 6.1)
core reset during a register access              the access completes with the value from
                                                 before the reset, or is repeated after it
                                                 (section 5.2); STATUS bit 31 records the
                                                 reset
register-port reset during an access             the access is dropped or completes in the
                                                 core; no reg_ack is given for it
access in the first cycle after a core reset     waits until the core side is out of reset,
ends                                             then completes normally
access in the first cycle after a register-      completes normally
port reset ends
reg_req held high through a register-port reset  nothing is taken while the port is in reset;
                                                 one access starts at reg_clk edge 4 after
                                                 reg_rst_n rises, with reg_we, reg_addr and
                                                 reg_wdata as they are at that edge, and
                                                 completes normally
reg_addr with bits 1:0 not zero                  completes normally as an unlisted address: a
                                                 read returns zero and a write changes nothing,
                                                 in the vertex-state window too
beat in the first cycle after a core reset ends  trk_ready is low; hunting starts once the
                                                 enable bit is set again
===============================================  =============================================

5.2 Reset edges
---------------

Edge k after a pin falls or rises is the k-th rising edge of that domain's
clock after the change: clk for rst_n, reg_clk for reg_rst_n. Both resets
take effect inside the domain through a synchronizer and one more register,
so the logic of a domain is in reset from edge 2 after its reset pin falls
and out of reset from edge 4 after it rises. The register port sees a core
reset through a synchronizer of its own on reg_clk, and counts it as seen
at every reg_clk edge from edge 2 after rst_n falls to edge 3 after rst_n
rises. A pin that changes within the setup time of the first synchronizer
register can add one edge to a release.

The handshake outputs are masked by the reset of their own domain, so that
no transfer completes at an edge where the logic behind the port is in
reset. A transfer at edge 1 after a reset pin falls is still allowed, and
whatever it carried is then lost with the reset. The outputs behave as
follows.

==========  =========================================  ==========================================
Output      Low at every edge                          Afterwards
==========  =========================================  ==========================================
trk_ready   clk edge 2 after rst_n falls to clk edge   low until the enable bit is set and a
            4 after rst_n rises                        bank is free
res_valid   clk edge 2 after rst_n falls to clk edge   low until a result beat is ready
            4 after rst_n rises
reg_ack     reg_clk edge 2 after reg_rst_n falls to    low until an access completes
            reg_clk edge 4 after reg_rst_n rises
reg_ack     reg_clk edge 2 after rst_n falls until     high for one cycle when the access is
            the access caught by the reset completes   complete
==========  =========================================  ==========================================

A register access that meets a core reset is handled as follows.

1. If reg_ack is high at reg_clk edge 1 after rst_n falls or earlier, the
   access is complete. A read returns the value that the core read before
   its reset.
2. Otherwise the port gives no reg_ack from reg_clk edge 2 after rst_n
   falls. reg_ack never rises for an access that needs the core while the
   core is in reset.
3. Once the core is out of reset and its acknowledge is low, the port
   repeats the access from the start, and it completes normally. A read
   returns the value after the reset, and a write takes effect after it.

A read therefore returns exactly one register value, never a mix of two.
The port takes nothing from reg_req, reg_we, reg_addr and reg_wdata while it
is in reset. A reg_req held high through a port reset starts one new access
at reg_clk edge 4 after reg_rst_n rises.

5.3 STATUS bit 31 and the order of the resets
---------------------------------------------

The port is in reset at every reg_clk edge from edge 2 after reg_rst_n falls
to edge 3 after reg_rst_n rises. A port reset clears STATUS bit 31 only if a
core reset is seen (section 5.2) at none of these edges. A core reset sets
the bit from reg_clk edge 2 after rst_n falls, whatever the port does. The
value read after both resets is given below for each order.

=================================================  ===============================
Order of the resets                                STATUS bit 31 afterwards
=================================================  ===============================
core reset alone                                   1
port reset alone, no core reset seen during it     0
both asserted, rst_n released first                1
both asserted, reg_rst_n released first            1
both asserted, released together                   1
port reset starting inside the core reset and      1
ending after it
core reset starting inside the port reset and      1
ending after it
core reset inside a port reset                     1
port reset inside a core reset                     1
port reset starting after a core reset is no       0, as for a port reset alone
longer seen
core reset starting after a port reset has ended   1
=================================================  ===============================

The bit then stays 1 until a STATUS read returns it.
