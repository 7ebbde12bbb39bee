.. ----------------------------------------------------------------------------
.. release_1_1.rst    release 1.1 of mainmast_wsr, runs w and x
.. ----------------------------------------------------------------------------

===========
Release 1.1
===========

1 Release
=========

Release 1.1 is a new base: the same outline, pins and targets as release 1.0,
with 75 clusters of spare cells, revision cells for CAPABILITY.METAL_REVISION
and CAPABILITY.VERSION 2 (Specification and Plan, sections 5.1, 10.6 and 10.7).
Run w is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a fresh clone of
commit ``27d6608``, the design of release 1.1, with an empty build folder. It
synthesized, laid out the block to GDS, ran the whole sign-off with an empty
pending list, which wrote run w's row of ``runs/signoff.csv``, and then ran the
own checks (``make checks check-flow``), in 32 minutes. The clone lay beside the
specification's lock, so the lock check compared it. Run w1, the metal
revision rehearsed on run w's database, is recorded in metal_revision.

2 Trunk Spacing
===============

The first builds with the spares (runs v1 and v2) and one without them (run
v0) gave a sign-off skew of 38 to 42 ps, against 23.1 ps in release 1.0, with
setup and hold still met. Within each tap the registers' clocks lay within 1
to 5 ps, but the taps' means spread from 252 to 292 ps. The placement
estimates that balance the taps matched the routed extraction within about
5 ps for most taps, while every tap of the ungated domain came out 9 to 15 ps
later. The routed trunk from the ungated domain's east split ran 173.7 um for
a span of 133.8 um, jogging south on M7 from the north strip and running on M6
over the macro columns, and the global router's tightest area lay on that
detour:

::

  Tightest area (156.2, 122.0) (158.5, 124.3) um: 123%

The trunks' non-default rule doubled their spacing on every layer, and in the
north strip M6 was nearly full with the correlator's wires (80 signal nets
against 9 clock nets across x = 170 um above the macros), so the router sent
the trunks it could not fit south. Which trunks detoured changed from build to
build with the placement, which the new CAPABILITY field had moved. With M6
left at its own spacing and the other layers doubled
(``flow/clock_trunk.tcl``), the trunks stayed in the strip. Rebuilt from the
tree of run v2 and then as run w, the figures moved as the following table
gives.

==================================== ========= ========= =========
Figure                               Run v2    Fix, v2   Run w
==================================== ========= ========= =========
Sign-off clock skew                  40.3 ps   26.2 ps   26.2 ps
Port registers from the mean         20.7 ps   12.2 ps   12.2 ps
Setup slack                          +24.1 ps  +26.8 ps  +26.8 ps
Hold slack, fast corner              +8.9 ps   +6.4 ps   +6.4 ps
Hold buffers after the tree          1,245     1,245     1,245
Hold buffers after global routing    1,314     1,105     1,105
==================================== ========= ========= =========

Hold slack fell by 2.5 ps, at a func-mode hold check from ``scan_in[14]`` into
``g_good_bank[8].u_collar.bist_fail``, whose clock comes from a late tap of the
BIST domain. The trunk of ``bist_0`` still runs 183 um for a span of 150 um.

3 Verdict
=========

The verdict of run w was SIGNOFF PASS. The last lines of the report read:

::

  PASS  rtl          7 of 7 items passed, 1140 s
  PASS  gatesim      24 of 24 items passed, 1168 s
  PASS  drc          3 of 3 items passed, 1243 s
  PASS  mutants      3 of 3 items passed, 1512 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mainmast_wsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures against release 1.0 are given in the following table.

==================================== ================== ==================
Figure                               Run q (1.0)        Run w (1.1)
==================================== ================== ==================
Setup slack                          +29.6 ps           +26.8 ps
Hold slack                           +8.6 ps            +6.4 ps
Clock skew, sign-off                 23.1 ps            26.2 ps
Port registers from the mean         9.2 ps             12.2 ps
Mean clock arrival, slow             274.1 ps           276.7 ps
Power                                140.6 mW           141.0 mW
Static drop, VDD and VSS             1.86%, 2.48%       2.08%, 2.57%
Synthesized cells                    65,814             65,768
Placed cells                         76,325             77,757
Cell area                            11,660 um2         11,795 um2
Wire length                          772,314 um         776,333 um
Hold buffers                         2,238              2,352
SLVT share                           26.7%              28.0%
Mutants, all and control             28/30, 19/20       28/30, 19/20
Coverage, lines and branches         100%, 100%         100%, 100%
==================================== ================== ==================

4 Own Checks
============

The own checks of run w are given in the following table.

=================== ===============================================================
Check               Result
=================== ===============================================================
check-reset         X-RESET PASS on the RTL and on the final netlist
check-scan          SCAN FLUSH PASS, 16 chains of 706 to 707 flops, 11,308 flops,
                    75 spare flops apart, each spare's SI low on every shift
check-equivalence   EQUIVALENCE PASS, final netlist against the RTL, 21 s
check-vt            VT PASS, SLVT 28.0% of 77,757 cells (limit 35%)
check-clock         pass at both corners: skew 24.8 ps slow, 17.5 ps fast
check-collar        COLLAR CHECK PASS, macro paths +82.2 ps setup and +16.2 ps
                    hold at worst (estimates)
check-spares        SPARES CHECK PASS, 1,125 cells (1.45% of the placed cells) in
                    75 clusters, every register within 13.1 um of a cluster,
                    revision bits wired 0000
check-gating        GATING PASS (workload, bist)
check-flow          FLOW CHECK PASS in func (+22.8 ps), bist (+12.3 ps) and shift,
                    0 router violations
=================== ===============================================================

``make check-spares-faults`` on run v1's database failed the check on a copy
with one spare input left floating and on one with a revision bit moved onto
a spare inverter, each with its fault line:

::

  FAIL  ties: spare_av3_4_nand2_1/B is unconnected
  SPARES FAULT input SEEN
  FAIL  revision: bit 1: neither u_config.g_revision[1].u_high nor u_config.g_revision[1].u_low drives a load
  SPARES FAULT revision SEEN

5 Release Run
=============

Release 1.1 is commit ``c220982``. Run x is
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone of that
commit beside the lock, with an empty build folder, in 35 minutes with CI
running beside it for 17. Its final database and routed DEF equal run w's byte
for byte. The verdict was SIGNOFF PASS with the release bars, the lock and the
record compared. The last lines of the report read:

::

  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mainmast_wsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of section 4 passed again with the same figures. ``make
views-only``, ``make check-views`` and ``make view-record`` then wrote and
checked the hand-off views from run x's database (VIEWS CHECK PASS: LEF 241 pins, Liberty 952 arcs at each corner within 3 ps, scan view of 16 chains and 75 spare flops against the netlist and the flush), listed in
the generated record release_1_1_views. CI (``.ci/run`` with an empty HOME)
passed 9 of 9 steps on a fresh clone of the same commit in 16.7 minutes.

6 Not Covered
=============

The drc deck ran on 96 of the die's 480 windows, as the command samples them.
The macro's timing view is typical only and its power is assumed, so figures
on macro paths, power, drop and the timing models' macro paths are
estimates. The spare gates' timing in an ECO rests on the Liberty figures of
the Specification and Plan, section 10.6, not on a routed fix.
