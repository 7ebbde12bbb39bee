.. ----------------------------------------------------------------------------
.. signoff_final.rst    whole sign-off of run i, and the project's own checks
.. ----------------------------------------------------------------------------

==========================
Whole Sign-off of Run i
==========================

1 Run
=====

Run i is a clean build of the whole flow, from synthesis to GDS, with the
planned clock trunk (run record clock_trunk), the column buffers of the macro
clocks over the ground straps (supply_drop) and the macro view without the
kit's placeholder power. Its ``6_final.def`` and ``6_final.gds`` were given to
``signoff run signoff/mainmast_wsr.toml -j 8 --record`` with an empty pending
list. The run took 22 minutes and wrote ``runs/signoff.csv``.

2 Verdict
=========

The verdict was SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. The last lines of the report
read:

::

  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      3 of 3 items passed
  PASS  goals        5 of 5 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mainmast_wsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table.

=================================== =================================================
Figure                              Value
=================================== =================================================
Setup slack, all modes and corners  +27.8 ps
Hold slack, all modes and corners   +8.1 ps
Clock latency, func at SS           285.1 ps
Clock skew                          30.7 ps
Port registers from the mean        14.2 ps at SS, 21.3 ps at worst (limit 33.3)
Clock slew at TT                    23.3 ps (limit 60)
Power                               140.4 mW, of which 126.0 mW macros
Static drop                         VDD 1.57% (11 mV), VSS 2.15% (15 mV)
Cells                               65,814 synthesized, 83,266 placed
Cell area                           12,182 um2
Signal wire                         789,157 um
DRC                                 0 violations; 66,521 markers of stock rules
Coverage                            lines 1,048 of 1,048, branches 359 of 359
Mutants                             28 of 30 (93%), control 19 of 20 (95%)
=================================== =================================================

3 Own Checks
============

``make checks check-flow`` on the same layout gave the following results.

=================== ===============================================================
Check               Result
=================== ===============================================================
check-reset         no control output unknown after reset, RTL and final netlist
check-scan          16 chains of 706 to 707 flops, 11,308 flops, all flushed
check-equivalence   final netlist equivalent to the RTL, 20 s
check-vt            SLVT 22.1% of 83,266 cells (limit 35%)
check-clock         slow: 280.1 ps mean, 291.8 ps latest, skew 24.7 ps, port
                    registers within 8.9 ps; fast: 176.6 ps, 27.2 ps, 9.7 ps;
                    macro clocks 1.5 to 39.1 ps early at the slow corner
check-flow          0 router violations; func setup +20.6 ps, hold +8.2 ps
=================== ===============================================================

4 Survivors
===========

Two mutants of 30 and one of 20 in control logic survived: the scan-side clock
gate held open (two draws) and the peak tracker's last flag inverted during
reset. doc/test.rst, section 3, gives the reasons. The checkerboard mutant of
signoff_pass is caught since the bridged word of the ``bist_fault`` run.

5 Not Checked
=============

The drc deck ran on 96 of the die's 480 windows. Four further draws of the
deck (``--seed`` 2 to 5, 96 windows each) on run f passed; windows may repeat
between draws, so the whole die is not known to be covered. The macros are
black boxes in DRC and LVS. Power and drop are estimates, since the macro power
is the specification's assumption and the macro's timing view is typical only.
