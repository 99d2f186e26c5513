.. ===========================================================================
.. r05_reset_flags.rst: result flags unknown after reset
.. ===========================================================================

==================================
r05: result flags after reset
==================================

1. Failure
==========

The four-state simulation of the RTL, which starts every register unknown
and holds both resets for three cycles, found res_first and res_last
unknown in all 722 samples after reset. trk_ready, res_valid, reg_ack and
reg_rdata were known from the first edge.

2. Diagnosis and fix
====================

The result transmitter loaded both flags with the data bits only when a beat
left its queue, and gave them no reset. They now reset with res_valid; the
data bits keep no reset because res_valid qualifies them.

==========================  ====================  ====================
Check                       Before                After
==========================  ====================  ====================
unknown control outputs     res_first, res_last   none
four-state simulation       fails                 passes
==========================  ====================  ====================

The simulation is of the RTL only, with one seed.
