.. ----------------------------------------------------------------------------
.. release.rst    release 1.0 of mainmast_wsr, run r
.. ----------------------------------------------------------------------------

===========
Release 1.0
===========

1 Release
=========

Release 1.0 is commit ``32508aa``, tagged ``v1.0``. Run r is
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone of that
commit with an empty build folder. It synthesized, laid out the block to GDS,
ran the whole sign-off with the release bars and an empty pending list, and
then ran the own checks (``make checks check-flow``), in 34 minutes with CI
running beside it for 17. ``make views-only``, ``make check-views`` and
``make view-record`` then wrote and checked the hand-off views from the same
database. CI (``.ci/run`` with an empty HOME) passed on a fresh clone of the
same commit in 16.9 minutes.

The routed DEF of run r equals that of run q (run record signoff_clean) byte
for byte, and the sign-off's record check found every main figure equal to
``runs/signoff.csv``, which run q wrote.

2 Verdict
=========

The verdict was SIGNOFF PASS with the release bars. The last lines of the
report read:

::

  PASS  drc          3 of 3 items passed, 1403 s
  PASS  gatesim      24 of 24 items passed, 1442 s
  PASS  mutants      3 of 3 items passed, 1614 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mainmast_wsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run q (signoff_clean, section 2): setup +29.6 ps,
hold +8.6 ps, power 140.6 mW, static drop VDD 1.86% and VSS 2.48%, 76,325
placed cells, cell area 11,660 um2.

3 Own Checks
============

The own checks of run r are given in the following table.

=================== ===============================================================
Check               Result
=================== ===============================================================
check-reset         X-RESET PASS on the RTL and on the final netlist
check-scan          SCAN FLUSH PASS, 16 chains of 706 to 707 flops, 11,308 flops
check-equivalence   EQUIVALENCE PASS, final netlist against the RTL, 16 s
check-vt            VT PASS, SLVT 26.7% of 76,325 cells (limit 35%)
check-clock         clock report pass at the slow and fast corners
check-collar        COLLAR CHECK PASS
check-gating        GATING PASS on the workload and bist runs
check-flow          FLOW CHECK PASS in func, bist and shift, 0 router violations
check-views         LEF PASS (241 pins), LIBERTY PASS at both corners (952 arcs
                    each, worst 1.96 ps against 3 ps), SCAN VIEW PASS (16 chains
                    against the netlist and the shift simulation)
=================== ===============================================================

4 Views
=======

The views, with their sizes and checksums, are listed in the generated
record release_views (``scripts/view_record``). They are the GDS, the LEF
abstract, the gate netlist, one SPEF for both corners (the kit has one set
of extraction rules), the timing models at the slow and fast corners, the SDC
of func, bist and shift, and the scan chain description (one line a chain,
and one line a flop in shift order). The netlist view equals the
``6_final.v`` that the equivalence job proved (sha256 ``b50c1cfa...``). None
of them is committed. ``make views`` rebuilds them from a checkout of
``v1.0``.

5 Not Covered
=============

The drc deck ran on 96 of the die's 480 windows, as the command samples them.
The macro's timing view is typical only and its power is assumed, so figures
on macro paths, power, drop and the timing models' macro paths are
estimates. The views were not read by an SoC top, and the two instances were
not timed together. No ATPG patterns or fault-coverage figure are delivered
(doc/test.rst, section 2).
