.. ----------------------------------------------------------------------------
.. signoff_pass.rst    whole sign-off of run f, and the project's own checks
.. ----------------------------------------------------------------------------

==========================
Whole Sign-off of Run f
==========================

1 Run
=====

Run f is the layout of run d with the column buffers of the macro clocks placed
as described in supply_drop. Its ``6_final.def`` and ``6_final.gds`` were given
to ``signoff run signoff/mainmast_wsr.toml -j 6 --record``, with the macro view
without the kit's placeholder power, the BIST fault run of four staggered
faults, and an empty pending list. The run took 29 minutes and wrote
``runs/signoff.csv``.

Run f was rebuilt from the clock tree on, on a placement database that an
earlier state of the scripts had made, and a clean build places the design
differently (run record clock_trunk, section 2). This sign-off therefore does
not stand for the committed flow; signoff_final replaces it.

2 Verdict
=========

The verdict was SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. The last lines of the report
read:

::

  PASS  ir           2 of 2 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      3 of 3 items passed
  PASS  goals        5 of 5 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mainmast_wsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table.

=================================== =================================================
Figure                              Value
=================================== =================================================
Setup slack, all modes and corners  +28.3 ps
Hold slack, all modes and corners   +8.7 ps
Clock latency, func at SS           281.3 ps
Clock skew                          30.6 ps
Port registers from the mean        12.7 ps at SS (limit 33.3)
Clock slew at TT                    30.6 ps (limit 60)
Power                               139.4 mW, of which 126.0 mW macros
Static drop                         VDD 1.70% (11.9 mV), VSS 2.39% (16.7 mV)
Cells                               65,814 synthesized, 81,179 placed
Cell area                           11,953 um2
Signal wire                         749,313 um
DRC                                 0 violations; 66,064 markers of stock rules
Coverage                            lines 1,048 of 1,048, branches 359 of 359
Mutants                             27 of 30 (90%), control 19 of 20 (95%)
=================================== =================================================

3 Own Checks
============

``make checks check-flow`` on the same layout gave the following results.

=================== ===============================================================
Check               Result
=================== ===============================================================
check-reset         no control output unknown after reset, RTL and final netlist
check-scan          16 chains of 706 to 707 flops, 11,308 flops, all flushed
check-equivalence   final netlist equivalent to the RTL, 21 s
check-vt            SLVT 28.3% of 81,179 cells (limit 35%)
check-clock         slow: 279.6 ps mean, 299.9 ps latest, skew 29.6 ps, port
                    registers within 13.6 ps; fast: 171.3 ps, 18.2 ps, 7.4 ps;
                    macro clocks 5.3 ps late to 37.3 ps early at the slow corner
check-flow          0 router violations; func setup +15.7 ps, hold +8.9 ps
=================== ===============================================================

4 Survivors
===========

Three mutants of 30 and one of 20 in control logic survived. None is seen at
the ports by the present runs, and each is listed in doc/test.rst with the
reason.

5 Not Checked
=============

The drc deck ran on 96 of the die's 480 windows. The macros are black boxes in
DRC and LVS. Power and drop are estimates, since the macro power is the
specification's assumption and the macro's timing view is typical only.
