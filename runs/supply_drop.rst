.. ----------------------------------------------------------------------------
.. supply_drop.rst    static supply drop, its causes and the layouts e and f
.. ----------------------------------------------------------------------------

================
Static Supply Drop
================

1 Macro Power
=============

The second whole sign-off of run d (signoff_first) gave a static drop of
3.29% on VDD and 4.53% on VSS against the specification's 3%, at 289.6 mW.
Of that power, 276.1 mW was the macros'. The kit's Liberty view of
fakeram_256x64 gives each macro 1.345 pJ on each clock edge and 128.9 uW of
leakage, about 4.2 mW at 1.5 GHz, and the sign-off configuration adds the
specification's 3.5 mW to each instance on top of it. The specification takes
3.5 mW as the whole of a macro accessed every cycle, so the analysis counted
the macros' power about twice.

``scripts/macro_power_view`` writes the kit's view without its
``internal_power`` groups and with zero leakage, and fails if anything else in
the view differs. The sign-off configuration names that view for the macro, so
each macro counts 3.5 mW once. The logic's own 13.4 mW is unchanged. On the
same layout of run d, ``signoff run --only power,ir`` then gave the figures of
the first row of the table in section 3.

2 Column Buffers
================

At 139 mW the worst point of each rail lay on one rail pair in each avenue, at
y = 96.66 um, where the two column buffers of the avenue's macro columns stood
(BUFx16f, 75 uW each). The avenue's rails are 0.018 um wide on M1 and M2 and
reach M5 through a single via stack where an M5 strap of their net crosses
them, 5.4 um apart. The ground rail under both buffers carried 0.22 mA to its
stack, and its drop was 23.2 mV against about 10 mV on the rails beside it.

Two changes to ``flow/macro_clock.tcl`` followed from that report. Run e put
the two buffers of an avenue four rows apart, so that each has a rail pair of
its own; the worst point moved to a buffer 4 um from its rail's stack, at
22.2 mV. Run f also places each buffer over the nearest M5 ground strap on its
avenue side, next to the stacks of both rails.

3 Results
=========

The drop on each rail in the three analyses is given in the following table.
Each row is ``signoff run --only power,ir`` on the layout named, with the macro
view of section 1, at 139.4 mW.

=========== ===================== ===================== ==============================
Layout      VDD                   VSS                   Worst point
=========== ===================== ===================== ==============================
run d       2.71% (19.0 mV)       3.32% (23.2 mV)       macro_clock_buffer_4, VSS
run e       2.57% (18.0 mV)       3.16% (22.2 mV)       macro_clock_buffer_10, VSS
run f       1.70% (11.9 mV)       2.39% (16.7 mV)       clkbuf_leaf_122_clk, VSS
=========== ===================== ===================== ==============================

In run f the worst points are clock-tree buffers at the edges of avenue AV4,
between 2 and 3 um from their rails' stacks. Setup, hold and the electrical
checks of run e passed (``--only slack,clocks,electrical``); run f went to the
whole sign-off (signoff_pass).

Runs d to f share a placement database that an earlier state of the scripts
had made (run record clock_trunk, section 2). The changes of this record are
in the scripts and hold for any placement; the drop of the clean build is
given in signoff_final.

4 Not Checked
=============

The drop is static and its macro power is the specification's estimate. The
current density of the rails and vias is not judged by the sign-off command,
and no check of it is made here.
