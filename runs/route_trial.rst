.. ----------------------------------------------------------------------------
.. route_trial.rst    first routed layouts with the designed clock tree
.. ----------------------------------------------------------------------------

==================================
First Routed Layouts
==================================

1 Runs
======

The committed flow was taken from synthesis through detailed routing with
``make gds`` at LANES = 24. Timing below is that of the routed design, with
extracted wires and propagated clocks, in one session per mode and corner
(``make timing-route``): setup at the slow corner (SS, 0.63 V, 100 C) and
hold at the fast corner (FF), 5% OCV derates, 10% on the macro, whose view
is typical only, so that every figure on a macro path is an estimate. Skew
is that of ``scripts/clock_report.tcl`` at the slow corner. The runs are
given in the following table.

===== =============================================== ========= ========= ========= ========= ========= ========
Run   Change                                          WNS func  WNS bist  Hold      Overflow  DRC       Skew
===== =============================================== ========= ========= ========= ========= ========= ========
trial stock tree, no hooks after placement            -106 ps   --        --        281       32        --
a     macro gap, macro clocks on tree nets, port      -74.8 ps  --        +0.9 ps   157       0         --
      budgets read after the tree, two corners        (route)
b     test controls' setup out of the flow SDC,       -3.8 ps   -7.0 ps   +9.5 ps   0         0         65.7 ps
      global-route capacities, a buffer per macro
c     one buffer per macro column beside the column,  +17.8 ps  +11.2 ps  +4.6 ps   0         0         31.1 ps
      setup margin of 15 ps in repair
d     a kept buffer at every port, M2 reserve of 15%  +23.0 ps  +17.3 ps  +8.8 ps   0         0         32.7 ps
===== =============================================== ========= ========= ========= ========= ========= ========

Run d is the flow as committed. Run c went to the first whole sign-off
(signoff_first), and run d mends what that found in the layout.

2 Trial
=======

The stock flow through ``make route`` left 281 tracks of overflow after
global routing and 32 violations after detailed routing (24 M4 spacing, 8
shorts), all on M4 at y = 52.8 and 94.8 um, where two macros of a column
abutted. The macro's pins lie on its west edge from 0.048 um above its foot
to its clock pin 0.312 um below its head, and its M4 obstruction covers the
whole outline, so the wires to the lowest pin of the upper macro and to the
clock pin of the lower one met the neighbour's obstruction. The macros of a
column now stand 2.16 um apart (``macro_gap`` in ``flow/floorplan.tcl``), one
step of the grid on which rows and M4 tracks agree. The core grew from 144.9
to 149.3 um in height; the strips keep their size.

3 Run a
=======

The macros' clock pins were taken off the clock net before the tree
(``flow/cts_pre.tcl``) and hung afterwards on ungated nets of the register
tree (``flow/macro_clock.tcl``). Connected directly, the pins' 25 fF each
slowed their nets and every register behind them, and the macros came out
between 243 ps early and 254 ps late. The worst path after the tree was
``test_mode`` to the correlator's clock gate (-74.8 ps): the flow's SDC timed
the test controls at 1.5 GHz against a clock gate clocked 220 ps before the
registers, a path that is constant in func and bist and has 2.5 ns in shift.
Global routing ended with 157 tracks of overflow, mostly horizontal over the
north strip beside the clock pin (x 100 to 140 um) and in the avenues AV1 and
AV5, while the detailed router left no violation.

4 Run b
=======

The flow's SDC now leaves out the setup of ``test_mode`` and ``scan_en``
(their hold stays timed, so the shift paths get hold repair), and global
routing keeps 20% of M2 and 10% of M3 to M7 in reserve instead of the
platform's 25% (``flow/global_route.tcl``); the overflow went to zero and the
router still left no violation. Each macro had a buffer of its own beside
its pin. Routed, func missed by 3.8 ps (the energy scanner's group sum) and
bist by 7.0 ps (the correlator's quad sum), and the clock report failed:

::

  skew               65.7 ps over all registers (limit 120)
  port registers     203, worst +48.2 ps from the mean (limit 30), u_capture.in_sample1[4]$_DFF_P_
  FAIL  port register u_capture.in_sample1[4]$_DFF_P_ 48.2 ps from the mean, over 30

Without the macros the tree had 12.2 ps of skew and its port registers lay
within 8.1 ps of the mean, so the macros' buffers, each with a long wire on a
tree net, caused it. The macro's delay behind its buffer grew by about a
picosecond a micron of the wire between buffer and pin.

5 Run c
=======

The three macros of a column now share one buffer (BUFx16f) at the column,
fed from the nearest ungated tree net whose driver, with the wire to the
buffer, arrives near the aim; the tree nets see twelve small loads. Repair
aims 15 ps past zero for setup, since routing took about 8 ps from the global
route's estimate in run b. The routed timing is given in the following
table.

====== ============ ============= ============
Mode   Setup, slow  Hold, fast    Hold, slow
====== ============ ============= ============
func   +17.8 ps     +4.6 ps       +13.4 ps
bist   +11.2 ps     +4.6 ps       +13.4 ps
shift  +2,209 ps    +4.6 ps       +13.4 ps
====== ============ ============= ============

The clock report (``make check-clock``) gives the following figures.

=========================== ============ ============
Figure                      Slow         Fast
=========================== ============ ============
Insertion delay, mean       279.8 ps     171.3 ps
Insertion delay, latest     301.4 ps     180.0 ps
Skew over all registers     31.1 ps      18.7 ps
Worst port register         +14.1 ps     +8.7 ps
Macro clock lead            -6.4 to 39.1 ps  -2.8 to 24.3 ps
=========================== ============ ============

The report was seen to fail with limits below these figures (skew 25 ps,
port registers 10 ps). Global routing ended with no overflow, the detailed
router with no violation. The final netlist holds 80,829 cells beside the
macros, against 65,574 synthesized, and SLVT holds 27.5% of them.

6 Run d
=======

The first sign-off found seven scan outputs that met logic with no buffer
between: the outputs are stitched after the flow buffers its ports, and setup
repair removes port buffers where that gains time. After the tree's repair
every port whose net meets logic now gets a BUFx4 of its own, kept from later
repair (``flow/port_buffers.tcl``); all 16 scan outputs took one. Global
routing then ended with two tracks of overflow on M2 and M4 in the avenue AV1
(58 to 60 um, 90 um up), and with 15% of M2 in reserve instead of 20% it
ended with none; the router again left no violation. Routed, func has
+23.0 ps, bist +17.3 ps and hold at the fast corner +8.8 ps; the clock report
gives 32.7 ps of skew, port registers within 14.5 ps of the mean and macro
clocks 6.8 ps late to 39.0 ps early at the slow corner.

7 Open
======

The macros are clocked between 6 ps late and 39 ps early, not 40 ps early
throughout: the macros that are far from an ungated tree net of the right
arrival get their buffer's input over a long wire. The tree builder takes no
guidance for a trunk along the north strip and branches down the avenues,
so the tree is its own, bounded to 25 ps of skew, with the macros hung on it
as above. The macros' input hold is met by repair at the fast corner.
