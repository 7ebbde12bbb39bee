.. ----------------------------------------------------------------------------
.. signoff_clean.rst    make signoff on a fresh clone, run q
.. ----------------------------------------------------------------------------

===========================
Clean-Checkout Sign-off
===========================

1 Run
=====

Run q is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone
of commit ``c023099`` with no build folder, as a release is made. It
synthesized, laid out the block to GDS, ran the whole sign-off with an empty
pending list, which wrote ``runs/signoff.csv``, and then ran
``make checks check-flow``. It took 40.5 minutes, with CI running beside it
for 17 of them. The clone lay outside the folder that holds the
specification's lock, so the sign-off's lock check had nothing to compare
there; CI and the release run compare it.

Its routed DEF equals that of run o (run record hold_repair), built from the
same scripts on a placement database of run j's, byte for byte, so the flow
repeats from a clean folder.

2 Verdict
=========

The verdict was SIGNOFF PASS. The last lines of the report read:

::

  PASS  gatesim      24 of 24 items passed, 1655 s
  PASS  drc          3 of 3 items passed, 1685 s
  PASS  mutants      3 of 3 items passed, 1972 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mainmast_wsr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table.

=================================== =================================================
Figure                              Value
=================================== =================================================
Setup slack, all modes and corners  +29.6 ps
Hold slack, all modes and corners   +8.6 ps
Clock latency, func at SS           274.1 ps
Clock skew                          23.1 ps
Port registers from the mean        9.2 ps at worst (limit 33.3)
Clock slew at TT                    23.8 ps (limit 60)
Power                               140.6 mW, of which 126.0 mW macros
Static drop                         VDD 1.86% (13.0 mV), VSS 2.48% (17.4 mV)
Cells                               65,814 synthesized, 76,325 placed
Cell area                           11,660 um2
Signal wire                         772,314 um
Outline                             die 43,956 um2 (goal at most 43,957)
DRC                                 0 violations; 66,803 markers of stock rules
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
check-equivalence   final netlist equivalent to the RTL, 23 s
check-vt            SLVT 26.7% of 76,325 cells (limit 35%)
check-clock         slow: 269.7 ps mean, 283.0 ps latest, skew 23.4 ps, port
                    registers within 6.7 ps; fast: 171.3 ps, 14.8 ps, 5.3 ps;
                    macro clocks 30.1 to 46.4 ps early at the slow corner and
                    16.5 to 30.6 ps at the fast one
check-collar        read data of 36 macros with no test logic ahead of its first
                    register, one collar mux on each of 2,664 inputs; func slack
                    of macro paths +61.8 ps setup and +16.1 ps hold at worst
                    (estimates, typical-only macro view)
check-gating        no gated clock edge where the specification stops a gate,
                    workload and bist runs
check-flow          0 router violations; func setup +21.9 ps, bist +11.0 ps,
                    hold +9.1 ps
=================== ===============================================================

4 Against the README
====================

Every figure of the README's table that comes from a layout was compared with
this run, and the README now gives this run's figures. The figures of run i
that the README gave before differ as the run record hold_repair, section 5,
gives; none of them came from a stale database. The figures that do not come
from a layout (bench cycles, coverage, mutants, BIST time, outline) are
unchanged.

5 Unchecked
===========

The drc deck samples 96 of the die's 480 windows, as the command draws them.
The macro's timing view is typical only and its power is assumed, so figures
on macro paths, power and drop are estimates.
