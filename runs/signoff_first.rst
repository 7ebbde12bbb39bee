.. ----------------------------------------------------------------------------
.. signoff_first.rst    first whole sign-off of the routed layout
.. ----------------------------------------------------------------------------

==========================
First Whole Sign-off
==========================

1 Run
=====

The routed layout of run c in route_trial (``6_final.def`` and
``6_final.gds``) was given to ``signoff run signoff/mainmast_wsr.toml -j 8``,
which checks every mode at the slow and fast corners on its own extraction.
The macro's timing view is typical only, so every figure on a macro path is
an estimate, and its power is the specification's 3.5 mW a macro. The run
took 27 minutes.

2 Verdict
=========

The verdict was SIGNOFF FAIL. Every check that judges the layout passed
except two, and the rest of the failures were rows of the pending list under
which nothing failed any more, which must be removed. The findings are given
in the following table.

============ ====================================================== =================
Check        Finding                                                Status
============ ====================================================== =================
ir           drop/VDD 8.29% (58 mV at hold27824, 192.0, 96.9 um),   open, pending
             drop/VSS 7.27% (50.9 mV at 200.0, 17.3 um), limit 3%
electrical   port_buffers: 7 scan outputs meet logic with no        fixed in the flow
             buffer between
17 others    pending rows with nothing failing under them           rows removed
============ ====================================================== =================

The report's lines on the two findings read:

::

  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 8.2906 % (at most 3), 58 mV at hold27824 (191.997, 96.93)
        fail drop/VSS: 7.2746 % (at most 3), 50.9 mV at clkbuf_7_3_0_clk (200.016, 17.28)
  OPEN  electrical   18 of 19 items passed
        fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0],
             scan_out[10], scan_out[11], scan_out[12], scan_out[2] and 2 more

Its figures give a setup slack of +24.2 ps and a hold slack of +6.9 ps over
every mode and corner, 11,925 um2 of cells on a core of 43,007 um2 (die
43,956 um2), 750,050 um of signal wire and 289.5 mW. Setup, hold, clocks,
port skew, parasitics, corners, routing, antennas,
placement, macros, grid, DRC (3 of 4 items, the fourth the pending row), LVS,
equivalence, the RTL check, gate-level simulation, coverage and the
constraint checks all passed.

3 Diagnosis and fixes
=====================

The scan outputs are stitched after the flow buffers its ports, and setup
repair removed the buffers of others. ``flow/port_buffers.tcl`` now gives
every port whose net meets logic a buffer of its own after the tree's repair
and keeps it from later repair (run d of route_trial).

The supply drop follows from the power density: the workload and the macros'
126 mW give 289 mW on a die of 0.044 mm2, about 6.6 W/mm2. Cells beside the
bump rows already read 12 mV below the supply, so the rails and the vias from
M2 to M5 take a part, and the rest is spread from the two bump rows over M7
to M9. A trial with M7 straps twice as wide and M8 and M9 straps of 2 um
(the layers' widest) moved the flow's own worst drop by under 2 mV and left
three tracks of global-route overflow, so it was not kept.

4 Second run
============

Run d of route_trial, with the kept port buffers and the pending list cut to
its open rows, was given to a second whole run. In it each bump is modelled as
five points along its M9 strap, 4 um apart, since a bump's pad covers about
16 um of the strap; one point a bump had concentrated the bump's whole
current in a single spot of the 2 um strap. Electrical, slack, clocks,
corners, parasitics and the remaining layout checks passed, and the drop
came to the following figures.

::

  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.285 % (at most 3), 23 mV at hold27884 (192.051, 96.93)
        fail drop/VSS: 4.5279 % (at most 3), 31.7 mV at macro_clock_buffer_4 (192.078, 96.66)

Its verdict was SIGNOFF OPEN: 27 checks passed, and only ir and record stay
open, both on the pending list. The figures give a setup slack of +33.2 ps
and a hold slack of +8.5 ps over every mode and corner, 34.1 ps of clock
skew, port registers within 14.0 ps of the mean, 282 ps of clock latency,
11,958 um2 of cells and 289.6 mW.

The worst spot on both rails lies midway between the bump rows, beside the
column buffer of macros C3 to C5, where the macros' and the readout's current
meet. The drop stands on the pending list with these figures.

5 Not checked
=============

The drc deck ran on 96 of the die's 480 windows. The macros are black boxes
in DRC and LVS. The drop is an estimate, since the macros' power is assumed.
