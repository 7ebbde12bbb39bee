.. ----------------------------------------------------------------------------
.. hold_repair.rst    hold buffers traced to their causes and removed
.. ----------------------------------------------------------------------------

===========
Hold Repair
===========

1 Hold Buffers of Run i
=======================

Run i signed off, but its repair had put 8,854 hold buffers into the routed
netlist, 6,124 after the clock tree and 2,880 more after global routing, a
tenth of the placed cells. ``scripts/hold_classes.tcl`` follows each chain of
hold buffers (cells named ``hold*``) to the pin that it serves and counts it
under that pin's class, and under the clock relation of the register that
launches into the chain and the one that captures. Its count on the final
netlist of run i is given in the following table.

====================== ========= =========
Endpoint class         Buffers   Chains
====================== ========= =========
macro address          1,679     438
macro chip enable      311       63
macro write data       1,278     364
macro write enable     165       40
scan input             4,037     2,009
register to register   1,202     644
port register          122       32
output port            60        33
total                  8,854     3,623
====================== ========= =========

By clock relation, 6,547 of the 8,854 lay on paths between registers of
different clock gates, or between a register and a macro, whose clock paths
share only the root buffer. Each such path carries the whole tree below the
root (about 255 ps at the slow corner and 155 ps at the fast one) with its
5% OCV into the hold check, and the skew between domains on top. Three
causes were found in the reports.

- Scan links. The chains ran down and up their band in placement order,
  whatever the flops' clock gates, so 1,429 of the 10,428 links joined two
  domains. Those links took 3,240 of the 4,037 buffers on scan inputs; the
  6,070 links within one leaf of the tree took 53.
- Macro clocks. One buffer drove the three macros of a column over up to
  70 um of wire into 75 fF, which spread their clocks over 57 ps at
  placement, and the macro trunk, mostly wire, kept more of its delay at the
  fast corner than the register tree did. The macros led the registers by
  1.5 to 39.1 ps at the slow corner but by -15.2 to +12.7 ps at the fast one,
  so the macros' 50 ps input hold was bought with 3,433 buffers.
- Tap balance at one corner. The delays ahead of the taps were buffers,
  which lose about 40% of their delay from the slow to the fast corner,
  while the trees below the large taps, with more wire, lose about a third.
  The taps with many delays (up to nine) came 10 to 20 ps early at the fast
  corner.

2 Changes
=========

- ``flow/scan_stitch.tcl`` takes the flops of one clock gate after another
  within each band, each group in a round trip from the north edge, so that
  a chain changes domain at most ten times. Chain lengths are unchanged (706
  or 707 flops).
- ``flow/clock_trunk.tcl`` gives each macro a buffer (BUFx8) of its own
  beside its clock pin, over the ground strap on the avenue side, fed by its
  avenue's macro tap. The macro trunk splits into a west and an east half
  at the macro rows, as the registers' trunks do. The macros' clock pins are
  connected while the trunk is built, and their delays are found with the
  taps', so ``flow/macro_clock.tcl`` is gone.
- The macro lead is one setting, ``::macro_clock_lead`` in
  ``flow/cts_pre.tcl``, 40 ps at the slow corner and 30 ps at the fast one.
  The 80 ps aim of the macro taps, which repeated the lead and the column
  buffer's delay, no longer exists.
- Each tap and macro clock is aimed at both corners. A delay goes in or out
  while that lessens the sum of the two corners' misses (the fast miss
  scaled by the ratio of the corners' insertion delays), and the delays then
  take the flavour and size that miss least, SLVT buffers included, whose
  delay falls less from the slow to the fast corner.
- The tree builder's own run builds other trees than its trials do, by up to
  30 ps at a tap (run j below), so ``flow/cts_post.tcl`` corrects the delays
  on the built tree before repair (``flow/clock_balance.tcl``).
- A region with more than 450 registers of one domain gets two taps, for its
  north and south halves. The tree below the largest tap (1,420 registers)
  took 90 ps and every other tap waited for it.
- Clock wires are estimated on M6, where they are routed, in place of M5.
- An input port's own buffer is inserted after the port. The old form asked
  for a buffer before the port's load pin, which an input does not have, and
  stopped the flow once a scan input lost its buffer to repair.

3 Runs
======

The runs that decided the changes are given in the following table. Runs j
to p start from one placement, made with the new scan order; the final run
is a clean build. Hold buffers are counted on the final netlist. Clock
figures are from ``scripts/clock_report.tcl`` on the extracted ``5_route.odb``,
slow corner first and fast corner in brackets, and slack from
``flow/report_timing.tcl`` (func, then bist).

===== ========================== ========= ============ ============ ============= ============ ==========
Run   Change                     Hold      Insertion    Skew, ps     Port          Macro lead,  Setup,
                                 buffers   mean, ps                  registers, ps ps           ps
===== ========================== ========= ============ ============ ============= ============ ==========
i     before                     8,854     280.1        24.7 (27.2)  +8.9 (-9.7)   1.5 to 39.1  +20.6,
                                                                                   (-15.2 to    +11.2
                                                                                   12.7)
j0    scan order, macro buffers, 3,671     283.7        54.8 (37.3)  -25.3 (-16.9) 48.1 to 73.3 +6.7,
      both corners                                                                 (18.4 to     +6.7
                                                                                   41.3)
j     correction on the built    2,814     284.2        24.4 (17.7)  -6.2 (-6.9)   47.8 to 64.9 +18.5,
      tree                                                                         (17.4 to     +10.1
                                                                                   33.1)
k     taps over 700 split        3,053     268.3        25.2 (18.9)  -8.3 (-8.6)   33.5 to 58.1 +14.4,
                                                                                   (8.8 to      +12.5
                                                                                   31.6)
m     macro trunk split          2,363     279.2        34.6 (19.5)  +6.0 (-3.2)   38.3 to 54.3 +12.6,
                                                                                   (21.1 to     +6.7
                                                                                   33.1)
n     delays by the summed       2,442     282.3        19.3 (15.7)  +3.8 (-3.0)   43.3 to 59.1 +20.2,
      misses                                                                       (25.1 to     +9.8
                                                                                   37.3)
o     taps over 450 split        2,238     269.7        23.4 (14.8)  +6.7 (+5.3)   30.1 to 46.4 +21.9,
                                                                                   (16.5 to     +11.0
                                                                                   30.6)
p     taps over 300 split        2,603     272.5        29.4 (19.0)  +6.6 (-4.4)   34.3 to 49.7 +3.6,
                                                                                   (20.7 to     +3.6
                                                                                   33.5)
===== ========================== ========= ============ ============ ============= ============ ==========

Run j0 had no correction on the built tree: the tree builder's own trees put
``clock_tap_correlator_av1`` 26 ps late and two taps of avenue 6 without
delays 25 ps early, and setup fell to +6.7 ps. A trial with each tap at the
centroid of its registers in place of the north strip (run l) aimed the
registers at 315 ps with 457 delays in its trial and was left out unrouted.
Run p split taps of 300 registers and more and made the skew and setup
worse, since its smaller taps waited for the trees of its unsplit ones
again. Run o is the committed form.

The whole sign-off's slack and clock checks on run j (``--only
slack,clocks,electrical``) gave setup +28.5 ps, hold +8.1 ps, skew 25.7 ps,
port registers within 10.3 ps and clock latency 289.6 ps, against +27.8,
+8.1, 30.7, 21.3 and 285.1 for run i.

4 Insertion Delay
=================

``scripts/clock_split.tcl`` splits each register's clock arrival into the
root buffer, the trunk from the clock gate to the split buffer, the delays
ahead of the tap, the tap and the branch that the tree builder built below
it, and weights each tap by its registers. The split for runs i and o is
given in the following table, in ps at the slow corner, with the fast corner
in brackets.

============ ============= ============= ============= ============= ============= =============
Run          Root          Gate to split Delays        Tap           Branch        Mean
============ ============= ============= ============= ============= ============= =============
i            39.2 (22.9)   96.7 (59.6)   30.6 (18.7)   23.4 (13.8)   90.2 (61.4)   280.1 (176.6)
o            40.9 (23.7)   96.8 (59.2)   42.3 (28.7)   23.1 (13.5)   66.6 (46.1)   269.7 (171.3)
============ ============= ============= ============= ============= ============= =============

The branches are 24 ps shorter at the slow corner, since no tap has more
than 450 registers. The delays grew by 12 ps, since the taps are now aimed
at both corners and the small ones still wait for the latest tap, so the mean
fell by 10 ps at the slow corner and 5 ps at the fast one. The root, the
clock gate, the trunk driver and the split buffer with the north strip's
wire take 138 ps, half the insertion delay, and are unchanged.

5 Result
========

Run q is a clean build of commit ``c023099`` (run o's scripts, with the
trunk's supplies connected where its cells are made) in a fresh clone with an
empty build folder. Its routed DEF equals run o's byte for byte. Its whole
sign-off (run record signoff_clean) is compared with run i's in the
following table.

=================================== ==================== ====================
Figure                              Run i                Run q
=================================== ==================== ====================
Hold buffers in the final netlist   8,854                2,238
Of them on macro inputs             3,433                402
Of them on scan inputs              4,037                796
Placed cells                        83,266               76,325
Cell area                           12,182 um2           11,660 um2
Signal wire                         789,157 um           772,314 um
Setup slack, all modes and corners  +27.8 ps             +29.6 ps
Hold slack, all modes and corners   +8.1 ps              +8.6 ps
Clock latency, func at SS           285.1 ps             274.1 ps
Clock skew (sign-off)               30.7 ps              23.1 ps
Port registers from the mean        21.3 ps              9.2 ps
Power                               140.4 mW             140.6 mW
Of it the clock tree                4.7 mW               5.1 mW
Static drop, VDD and VSS            1.57%, 2.15%         1.86%, 2.48%
SLVT share                          22.1%                26.7%
=================================== ==================== ====================

Power is all but unchanged: the tree's 36 macro buffers and the SLVT delays
take 0.4 mW more than the hold buffers gave back. The SLVT share rose with
the low-Vt delays and with repair. The static drop rose, and is still within
the 3% per rail: its worst point is the east split buffer of the macro trunk
(``clock_trunk_macro_east_buffer``, at 200.0, 75.9 um), which stands between
two macro columns.

Three placements of that buffer were tried on run o's placement, each with
the sign-off's slack, clock, power and drop checks. They are given in the
following table. Each that lowered the drop made the clocks or setup worse,
so none was taken, and the drop of run q stands.

===== ================================ ============= ============= ========== ========== ========
Run   Split buffer and macro taps      Drop, VDD     Skew, ps      Macro lead Setup, ps  Hold
                                       and VSS       slow (fast)   fast, ps              buffers
===== ================================ ============= ============= ========== ========== ========
s     in the middle tap's avenue, taps 1.63%, 1.99%  33.6 (21.4)   3.9 to     +24.1      3,031
      over straps, 1.08 um higher                                  23.7
t     over the nearest strap, in place 1.83%, 2.47%  21.2 (15.3)   18.1 to    +29.5      2,340
                                                                   31.0
u     in the middle tap's avenue       not run       25.6 (19.2)   10.7 to    --         --
                                                                   28.9
===== ================================ ============= ============= ========== ========== ========

The split buffer of run t sat over a strap already, at the same place; the
drop there comes from its position between the macro columns, whose rows
are short. Moving it into an avenue lengthens the macro trunk, and the macro
clocks then arrive later than the delays can correct, since a macro clock
without delays cannot be made earlier. Run u's sign-off checks were stopped
once its clock report showed that.

6 Open
======

The static drop on VSS is 2.48% against 2.15% in run i, at the macro trunk's
east split buffer (section 5).

Paths between clock gates still share only the root, and 1,136 of the
2,238 hold buffers of run q lie on them, most on the correlator's samples
from the scan reader's registers and on the readout's registers into the
ungated ones. Cloning the gates to the taps would let domains share the
trunk, which was not tried. The taps are aimed at both corners, so a tap
whose tree is mostly wire stays up to 13 ps early at the slow corner where
a delay would put it as far out at the fast corner. The macro lead still
spreads over 16 ps at each corner, from the wire of each avenue's macro
tap. The own scripts follow cells by their names (``hold*``, ``clock_*``),
so a renamed cell would be missed.
