.. ===========================================================================
.. r07_first_signoff.rst: first whole sign-off run
.. ===========================================================================

==============================
r07: first whole sign-off run
==============================

1. Run
======

``make signoff`` rebuilt every stage from a clean build folder to GDS (the
layout of r06, commit 25e8172, with the RTL of that commit) and ran the
whole sign-off with four cores. The run took about 2 h 25 min, most of it in
the routing trace (2 h 8 min of tiles) and the IR-drop analysis; the
sign-off process held 11.7 GB.

2. Verdict
==========

The verdict was SIGNOFF FAIL. The checks that passed are lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, placement, macros,
grid, power, drc, lvs, corners, parasitics, clocks, sdc, constrained,
exceptions and goals. The misses are quoted below from the report.

.. code-block:: text

   structure    8 unread inputs not listed under [[allow]]: reg_wdata[24] ...
   crossings    75 crossings with no [[crossing]] entry: u_regs.core_ack (clk)
                to u_regs.u_ack_sync.first (reg_clk) ...
   routing      rules/Metal_Spacing/M4: 4 markers, _020984_ and
                inst:u_wstore0.buffer0_m0.u_macro at 55.976 182.088 um ...
   ir           drop/VDD 4.8521 % (at most 3), 34 mV at u_wstore1.buffer0_m1
                (294.7, 22.272); drop/VSS 4.3967 %
   slack        hold/shift/SS -0.12794 ns, u_regs.port_req to
                u_regs.u_req_sync.first; 42 of 41228 endpoints miss
   electrical   27 ports meet logic with no buffer or pad between: scan_out[0] ...
   record       runs/signoff.csv has no row for titanite_vtx

3. Diagnosis
============

The func mode meets setup and hold at every corner. The shift-mode hold
misses are the register-port crossing: the flow times the two clocks apart,
so its hold repair never saw these paths, while shift mode clocks both in
phase. The drop peaks at the east arm's south-east corner, which the bump
points of power.sources do not reach as closely as the rest of the die;
plan finding R6 is therefore not yet closed. The structure and crossing
misses need configuration entries with their reasons, and the scan outputs
need port buffers. The four routing markers sit at weight-store pin edges.
The router's own report before the sign-off counted 1,022 markers (r06);
the sign-off's checker, which leaves out false markers at its tile edges,
counts 4.

4. Figures
==========

The main figures of the run are given below. Slack, power and IR drop rest
on the SRAMs' typical-only views and are estimates.

=====================================  =============
Figure                                 Value
=====================================  =============
setup slack, func, SS (estimate)       +49.3 ps
hold slack, func, FF / SS (estimate)   +7.0 / +26.8 ps
hold slack, shift, SS (estimate)       -127.9 ps
IR drop VDD / VSS (estimate)           4.85 / 4.40%
power on the workload (estimate)       134.1 mW
lines / branches covered               98.7 / 96.8%
wire length                            924,202 um
DRC markers beyond a stock block's     0
=====================================  =============

The run was not made with --record, so runs/signoff.csv does not exist yet.
