.. ===========================================================================
.. r01_model_formats.rst: information-matrix format against the float fit
.. ===========================================================================

====================================
r01: information-matrix format
====================================

1. Cause
========

The first reference model stored the track information matrix A at Q12 and
the vector b at Q2, both 20 bits. The model's float64 comparison of the
workload placed the fixed-point vertices 1 to 16 mm from the exact fit, and
many real candidates were flagged singular. For track resolutions of 20 to
100 um the weights are 1/625 to 1/25 u^-2, so A held only 6 to 164 steps
of 1/4096. The fit is solved in absolute coordinates, so that error grows
with the vertex position along z. Rounding one stored term at a time showed
A as the cause (largest error 14.9 mm), with b and the Jacobian below 1 mm.

2. Fix
======

A moved to Q20, b to Q4 and the z0 row of the Jacobian to Q12, within the
same 328-bit track-store row. A track whose A terms would exceed 0.5 u^-2
is excluded by its a_sat flag.

3. Figures
==========

The workload distances from the float64 fit of the same events are given
below, as printed by the model's float comparison.

==============================  ===============  ===============
Format                          Largest (um)     rms (um)
==============================  ===============  ===============
A Q12, b Q2, z0 row Q11         15,806           3,591
A Q20, b Q4, z0 row Q12         8.5              3.7
==============================  ===============  ===============

With the new formats, rounding b at Q4 accounts for most of what is left
(3.74 um rms falls to 0.98 um with b alone rounded). No workload track sets
a flag. The comparison covers the workload's four events of that commit
only.
