.. ----------------------------------------------------------------------------
.. clock_trunk.rst    the planned clock trunk against the tree builder's tree
.. ----------------------------------------------------------------------------

===========
Clock Trunk
===========

1 Structure
===========

This record describes the trunk as run i built it. The changes after it
(a buffer for each macro, taps split by size, delays aimed at both corners
and corrected on the built tree, ``flow/macro_clock.tcl`` and
``CLOCK_TRUNK`` removed) are given in the run record hold_repair.

``flow/clock_trunk.tcl`` runs in the hook before the tree and builds the
clock structure of the specification, section 11.1. Every object is found by
query: the ``clk`` pin, the macro columns and the avenues between them, the
clock gates and the registers that each gate drives. It builds the following.

- A root buffer (BUFx24) under the ``clk`` pin in the middle of the north edge.
- The ten clock gates beside the root. The ungated registers pass one BUFx2
  where the others pass their gate, so that every register lies equally deep.
- For each of the eleven domains (the ungated clock and the ten gates) a
  trunk in the north strip: a driver at the root, a split buffer in each half
  and a BUFx12f tap above each avenue that has registers of that domain, 44
  taps in all. Each tap takes the registers of its avenue and of the strips
  and macro gaps up to the middle of the column pairs beside it.
- A trunk of its own for the macro clocks, with one tap in each avenue at
  mid-height, aimed 80 ps ahead of the registers' mean, where the column
  buffers of ``flow/macro_clock.tcl`` attach.
- Delay buffers ahead of the early taps, found on a trial tree that is then
  taken back, since the tree builder builds each tap's tree on its own and the
  taps of a few registers led those of a thousand by up to 150 ps.

The trunk nets keep double spacing (rule ``clock_trunk``) and run on M6 and
M7, and every trunk cell is kept from later repair. The tree builder then
builds below the 44 taps alone (``-clk_nets``). ``CLOCK_TRUNK = 0`` in
``flow/config.mk`` leaves the whole tree to the tree builder, as in the runs
before run g.

2 Placement Database of Run f
=============================

Runs d to f rebuilt the flow from the clock tree on, on a placement database
that an earlier state of the scripts had made. A clean build of the same
commit places the design differently (run h), and the tree builder's tree on
that placement fails the port-register bound. Run f and its whole sign-off
(signoff_pass) therefore do not stand for the committed flow. Runs h and i
start from a clean build folder.

3 Results
=========

The clock figures of four routed layouts are given in the following table,
from ``scripts/clock_report.tcl`` on the extracted ``5_route.odb``, at the slow
corner with the fast corner in brackets. Hold buffers are those of the
repair after the tree.

=========== ============ ================ ============== =============== ================= ========
Run         Tree         Insertion, mean  Skew, ps       Port registers  Macro clock lead  Hold
            and          and latest, ps                  from the mean   ps                buffers
            placement
=========== ============ ================ ============== =============== ================= ========
f           builder,     279.6, 299.9     29.6 (18.2)    +13.6 (+7.4)    -5.3 to 37.3      4,499
            older
g           trunk,       268.5, 287.9     37.6 (22.7)    +8.2 (+6.9)     2.8 to 33.5       5,684
            older
h           builder,     279.7, 346.8     74.2           +66.8           -58.8 to 30.8     5,166
            clean
i           trunk,       280.1, 291.8     24.7 (27.2)    +8.9 (-9.7)     1.5 to 39.1       6,137
            clean                                                        (-15.2 to 12.7)
=========== ============ ================ ============== =============== ================= ========

Run h fails the project's own clock check (skew limit 60 ps, port registers
30 ps), and ``u_bist_start_sync.meta`` lies 66.8 ps from the mean. Run g passed
setup but missed hold at the fast corner by 2.4 ps on three scan inputs, where
a register of the ungated trunk launches into one of the correlator's: the two
clock paths part at the root, and at the fast corner the correlator tap's two
delay buffers put its registers 38 ps after the launching ones, which the
balance at the slow corner does not see. Run i meets both bounds at both
corners, and ``signoff --only slack,clocks`` passed on it before its whole
sign-off (signoff_final).

4 Weaknesses
============

The taps are balanced at the slow corner only, so the skew between domains
differs from corner to corner (27.2 ps at the fast corner against 24.7 ps at
the slow one), and the hold repair adds about 1,000 buffers more than on the
tree builder's tree. Clock paths of different domains share only the root,
which gives up common-path credit on every path between domains. The 80 ps
aim of the macro taps repeats the lead and buffer delay of
``flow/cts_post.tcl``. Between the trial tree and the real one the taps still
move by about 10 ps.
