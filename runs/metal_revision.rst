.. ----------------------------------------------------------------------------
.. metal_revision.rst    metal revision 1 rehearsed on release 1.1
.. ----------------------------------------------------------------------------

=========================
Metal Revision Rehearsal
=========================

1 Run
=====

The rehearsal sets CAPABILITY.METAL_REVISION to 1 on the routed database of
release 1.1 by metal and vias alone, as a fix after tape-out would be made
(Specification and Plan, section 10.7). It is not a release. Release 1.2
later made revision 1 with DISAGREE in the decision record on the same base,
and its run y replaced this run's row of ``signoff.csv`` (release_1_2). Run w1 is
``make eco-signoff SIGNOFF_FLAGS=--record THREADS=8`` in the clone of run w,
after run w's own sign-off: it synthesized the RTL with
``WSR_METAL_REVISION=1`` (``make eco-synth``), ran ``flow/eco_revision.tcl`` on
run w's ``6_final.odb``, let the flow write the report and GDS of variant
``metal1``, ran the whole sign-off of ``signoff/mainmast_wsr_metal1.toml`` and
checked the revision cells (``make check-eco-spares``).

The change itself took 1.9 s, and the flow's report and GDS steps
17 s (report 7 s, GDS merge 10 s). The stage's log reads:

::

  [INFO FLW-0074] bit 0: net _026401_ moved to u_config.g_revision\[0\].u_high, 2 loads
  [INFO FLW-0073] bit 1: wired 0 already
  [INFO FLW-0073] bit 2: wired 0 already
  [INFO FLW-0073] bit 3: wired 0 already
  [INFO FLW-0076] metal revision 1 written to .../metal1/6_1_fill.odb, 1 nets rerouted

2 Verdict
=========

The configuration takes the base's modes, constraints, macros and limits,
and adds a frozen check against run w's routed DEF that keeps the base
layers, the pins, their order and the outline, and leaves the wires and vias
on M1 to M7 free and the supply straps on M8 and M9 frozen. Equivalence and the
RTL check compare the variant with the RTL and netlist of revision 1
(``design_metal1.json`` sets the define for the RTL and the testbench, so the
testbench expects METAL_REVISION 1, and gatesim runs it on the variant's
netlist). The last lines of the report read:

::

  PASS  frozen       8 of 8 items passed, 230 s
  PASS  rtl          7 of 7 items passed, 942 s
  PASS  gatesim      24 of 24 items passed, 1157 s
  PASS  drc          3 of 3 items passed, 1191 s
  PASS  mutants      3 of 3 items passed, 1396 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mainmast_wsr_metal1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures are given in the following table.

=================== ======
Figure              Count
=================== ======
Cells added         0
Cells removed       0
Cells resized       0
Cells moved         0
Nets rerouted       1
=================== ======

Every cell keeps its place and both cells of each pair keep a net: the bit's
net and the tie-high cell's unread net traded cells. A first version of the
stage left the tie-low cell with no net, which the frozen check counted as one
cell removed although the base layers were unchanged; trading the nets keeps
the connections of both cells as in the base. The whole sign-off of the
variant took 24.5 minutes.

3 Against Release 1.1
=====================

The variant's figures against run w are given in the following table.

=================== ============ ============
Figure              Run w        Run w1
=================== ============ ============
Setup slack         +26.8 ps     +26.8 ps
Hold slack          +6.4 ps      +6.4 ps
Clock skew          26.2 ps      26.2 ps
Power               141.0 mW     141.0 mW
Static drop, VSS    2.57%        2.57%
Placed cells        77,757       77,757
Wire length         776,333 um   776,333 um
=================== ============ ============

``make check-eco-spares`` found the revision cells wired to the new value:

::

  revision           4 bits wired 0001, EXPECTED_REVISION 1 is 0001
    bit 0  1  u_config.g_revision[0].u_high drives 2 pins, pair 0.16 um apart in the row at y 96.660
  SPARES CHECK PASS

4 Not Covered
=============

The rehearsal moves one net between two existing cells. A logic fix moves
more nets and uses spare gates, and its timing has to be judged on the paths
that it changes; the steps are the same. The variant's hand-off views were
not written.
