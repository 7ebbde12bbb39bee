.. ----------------------------------------------------------------------------
.. release_1_2.rst    release 1.2, DISAGREE made in metal on the 1.1 base
.. ----------------------------------------------------------------------------

=======================
Release 1.2 Run Record
=======================

1 Runs
======

Release 1.2 is metal revision 1 of release 1.1. It sets DISAGREE in bit 23
of the decision record (Specification and Plan, sections 4.6 and 10.7) by
metal and vias alone, and reads VERSION 2 and METAL_REVISION 1. The runs are
given in the following table. Each started from a fresh clone beside the
specification's lock, with an empty build folder.

===== ======== ============================================== ==================================
Run   Commit   Command                                        Result
===== ======== ============================================== ==================================
y     276be10  ``make signoff SIGNOFF_FLAGS=--record          base and revision 1 both SIGNOFF
               THREADS=8``                                    PASS, every own check passes, 57.5 min
z     9f1781e  ``make signoff SIGNOFF_FLAGS=--release         base and revision 1 both SIGNOFF
               THREADS=8``                                    PASS with the release bars, record
                                                              and lock pass, own checks pass, 60 min
===== ======== ============================================== ==================================

``make signoff`` synthesizes and lays out the base, signs it off with
``signoff/mainmast_wsr.toml``, applies ``eco/disagree.patch`` to a copy of
the sources, synthesizes the copy, checks the rebuilt base against release
1.1, makes the change on it, signs off revision 1 with
``signoff/mainmast_wsr_metal1.toml`` and runs every own check on both.

2 Base Identity
===============

The ECO stage starts only on release 1.1's routed base. Its checksums, from
runs w and x (two fresh builds of commit 27d6608), are kept in
``eco/base_1_1.txt`` and given in the following table. The GDS carries its
write time in its library and structure headers, so its digest is taken with
those dates set to zero (``scripts/base_identity``). The raw GDS files of
runs w and x differ, and their undated digests are equal.

=============== ============ ====================================================================
File            Compared     SHA-256
=============== ============ ====================================================================
6_final.odb     bytes        867b724685dcc271c7f0c14b4b92c2d7d61d577913b4fb6a61a267be1caf8220
6_final.def     bytes        0de4772ee7e6999348f137cd7c22e7e7a06a1803be5fa9e710b63485039bdbcb
6_final.gds     dates zeroed 3ac59d5f64df1bcc677d5617677b4678f945d2fc315412af8d20f6f49f4339c1
=============== ============ ====================================================================

The base rebuilt from commit 276be10 equals them in all three, in the
development build and in run y::

  same  6_final.odb      sha256       867b724685dcc271c7f0c14b4b92c2d7d61d577913b4fb6a61a267be1caf8220
  same  6_final.def      sha256       0de4772ee7e6999348f137cd7c22e7e7a06a1803be5fa9e710b63485039bdbcb
  same  6_final.gds      gds-undated  3ac59d5f64df1bcc677d5617677b4678f945d2fc315412af8d20f6f49f4339c1
  BASE IDENTITY PASS (3 files)

``make check-base-faults`` was seen to pass a copy of the GDS with new header
dates and to fail a copy with one coordinate of the GDS moved by one unit and
one with the DEF's die corner moved by one unit::

  BASE IDENTITY FAIL (1 of 3 differ)
  BASE FAULT geometry SEEN
  BASE IDENTITY FAIL (1 of 3 differ)
  BASE FAULT def SEEN

3 What the Base Netlist Holds
=============================

Synthesis keeps every register as written, so the base netlist of release 1.1
was read first for bit 23. It holds every register of the bit, each loading
the record bit, which its D logic holds at 0. They are given in the following
table.

==================================== ============================== =====================================
Register                             Clock tap                      D in the base
==================================== ============================== =====================================
``u_decision.decision_record[23]``   decision gate, av5, leaf 0     ``_068135_`` = record[23] &
                                                                    ~stage_valid[4] & ~rst
``u_config.last_decision[23]``       ungated, av5, leaf 2           OAI22 of the record bit, loaded at
                                                                    decision_done (unchanged)
``u_readout.e_decision[23]``         ungated, av6s, leaf 15         AO32 of the record bit on a sector
                                                                    beat, 0 on a response (unchanged)
==================================== ============================== =====================================

DECISION_HI's read path already takes bit 7 from ``last_decision[23]``. Only
the record bit's D logic is missing, so no spare flop is needed and no
register changes its clock. The record bit's register stands at (240.2,
20.9) um, about 100 um south of the decision unit's registers (basis[0] at
242.5, 126.8 um), because in the base it fed only the two registers at the
readout and LAST_DECISION.

4 The Change in Metal
=====================

``flow/eco_disagree.tcl`` runs inside ``flow/eco_revision.tcl`` on the routed
base. Its log in run y reads::

  [INFO FLW-0074] bit 0: net _026401_ moved to u_config.g_revision\[0\].u_high, 2 loads
  [INFO FLW-0083] tap ~basis[0]            _000123_
  [INFO FLW-0083] tap ~candidate_valid[0]  _011107_
  [INFO FLW-0083] tap basis[1]             _026030_
  [INFO FLW-0083] tap ~load                net15329
  [INFO FLW-0083] tap hold                 _068135_
  [INFO FLW-0085] readers from spare_av5_5, 2.4 um from the taps; merge gate from spare_av5_0, 1.2 um from the register
  [INFO FLW-0088] spare_av5_5_nor2_0: A=_000123_, B=_011107_, Y=eco_disagree_candidate
  [INFO FLW-0088] spare_av5_5_nor2_1: A=_026030_, B=net15329, Y=eco_disagree_load
  [INFO FLW-0088] spare_av5_5_nand2_0: A=eco_disagree_candidate, B=eco_disagree_load, Y=eco_disagree_n
  [INFO FLW-0088] spare_av5_5_inverter_0: A=eco_disagree_n, Y=eco_disagree
  [INFO FLW-0088] spare_av5_0_mux2_0: A1=_068135_, A2=spare_av5_0_high, B1=eco_disagree, B2=spare_av5_0_high, Y=eco_record_23_d
  [INFO FLW-0089] u_decision.decision_record\[23\]$_SDFFE_PP0P_/D moved from _068135_ to eco_record_23_d
  [INFO FLW-0076] metal revision 1 written to .../metal1/6_1_fill.odb, 15 nets rerouted

The taps and why each equals the RTL's signal are given in section 10.7 of
the specification. The incremental global route stored no new congestion
marker, and the detailed router started from 42 violations and ended with 0.
The stage took 7.7 s and 0.6 GB in run y, the flow's report and GDS 19 s. Wire length
rose from 776,333 um to 776,538 um.

The stage destroys and routes 15 nets: the five new ones, the four taps, the
base's D net of the bit, the revision bit's net and the four tie nets of the
two clusters. The frozen check counts 135 rerouted nets, because the
detailed router also moved 120 neighbours of the new wires to clear its
violations, two clock leaf nets among them
(``clknet_1_2__f_clock_tap_scan_read_av5``,
``clknet_leaf_11_clock_tap_readout_av5``). Their wires changed on M2 to M7
only, and the sign-off timed them with the rest. Holding the neighbours as
special nets, which would keep them as they were, was not tried.

The change is shown in the following picture (``make eco-picture``, run y):
the AV5 column between the macro pairs, the new wires in orange, the five
spares in red, and the registers that the change reads and drives in blue,
with the decision unit's at the top and the record bit's at the bottom.

.. image:: eco_disagree.png

5 Changed Paths
===============

``make eco-paths`` times the worst path through every input of each used
spare on the revision sign-off's parasitics, setup at SS and hold at FF in
each mode with the mode's uncertainty and OCV. The worst slack from each
startpoint over the three modes is given in the following table (run y).

==================================== ========== ========== =====================================
Startpoint                           Setup, ps  Hold, ps   Through
==================================== ========== ========== =====================================
``u_reset.reset``                    +61.7      --         ~load, NOR2, NAND2, INVx2, AO22
``u_bist_start_sync.data_out``       +110.5     --         hold net, AO22 A1
``u_peak.list_valid[0]``             +282.2     +105.7     NOR2, NAND2, INVx2, AO22
``u_decision.basis[1]``              +263.6     +141.2     inverter, NOR2, NAND2, INVx2, AO22
``u_decision.basis[0]``              +324.2     +116.1     NOR2, NAND2, INVx2, AO22
``u_decision.stage_valid[4]``        --         +191.0     ~load, NOR2, NAND2, INVx2, AO22
``u_decision.decision_record[23]``   --         +81.5      hold net, AO22 A1
==================================== ========== ========== =====================================

The reset path binds. Of its 251 ps from the load enable to D, the INVx1 that
drives ``net15329`` takes 72 ps, because the change adds the NOR2 to its
load, and the INVx2 and the AO22 take 132 ps over the 95 um of wire between
the two clusters. A first estimate from the layout tool's own extraction gave
these paths about 250 ps more slack than the sign-off's parasitics do, so
``make eco-paths`` now refuses to run without the sign-off's parasitics.

6 Sign-off
==========

The revision's configuration includes the specification's limits and the
base's modes, and adds the frozen check against the base's routed DEF (base
layers, pins, pin order, outline, and V7 to M9 unchanged) with goals of no
cell added, removed, resized or moved. Equivalence compares the final netlist
with the synthesis of the patched copy at revision 1, the RTL check and the
bench compare it with the patched RTL at revision 1, and gatesim runs the
patched bench on both netlists. The last lines of run y's report read:

::

  PASS  frozen       8 of 8 items passed, 212 s
  PASS  slack        54 of 54 items passed, 384 s
  PASS  rtl          7 of 7 items passed, 1069 s
  PASS  gatesim      24 of 24 items passed, 1284 s
  PASS  drc          3 of 3 items passed, 1368 s
  PASS  mutants      3 of 3 items passed, 1562 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mainmast_wsr_metal1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The revision's sign-off took 26 minutes with ``-j 8``. The base's sign-off
in the same run gave ``SIGNOFF PASS mainmast_wsr: 28 passed``, and the own checks of both followed (``make checks check-flow``):
spares, equivalence, scan flush of 16 chains and changed paths of the
revision, and every check of the base as in release 1.1. The revision's
mutants were drawn from the patched RTL and caught 28 of 30 and 19 of 20, and
coverage reached 100% of 1,049 lines and 359 branches. The revision's final
database and DEF are the same byte for byte in run y and in the development
build, with the following SHA-256 sums::

  2eb6180248abe295b3f086d84a8b8aa7bc49ea94eb49eb43bfa5688742548745  metal1/6_final.odb
  54b7da960df5a07fdbde343e42f51df53cb1d9bec4897a2d73acde6a89410779  metal1/6_final.def

The frozen figures are given in the following table.

=================== ======
Figure              Count
=================== ======
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       135
=================== ======

The main figures of both configurations in run y are given in the following
table, against release 1.1 (run w).

=============================== ============== ============== ==============
Figure                          1.1 (run w)    1.2 base (y)   1.2 (y)
=============================== ============== ============== ==============
Setup slack                     +26.8 ps       +26.8 ps       +26.8 ps
Hold slack                      +6.4 ps        +6.4 ps        +6.2 ps
Port registers from the mean    12.2 ps        12.2 ps        12.2 ps
Clock skew                      26.2 ps        26.2 ps        26.2 ps
Power                           141.0 mW       141.0 mW       141.0 mW
Static drop VDD, VSS            2.08%, 2.57%   2.08%, 2.57%   2.08%, 2.57%
Wire length                     776,333 um     776,333 um     776,539 um
Mutants, all and control        28/30, 19/20   28/30, 19/20   28/30, 19/20
Synthesized cells               65,768         65,768         66,244
=============================== ============== ============== ==============

The worst hold path is the base's, from ``scan_in[14]`` into the BIST flag of
the collar of good bank 8, and lost 0.2 ps to a rerouted neighbour.

7 Synthesis Counts
==================

The revision's netlist serves equivalence alone; its layout is the base's.
Its cell count still differs from the base's, as given in the following
table (cells less the 36 macros).

=================================== ======== ========= ========= ======== ========= =========
Netlist                             Cells    Logic     Inverters Buffers  Area, um2 Effort
=================================== ======== ========= ========= ======== ========= =========
Base, release 1.1 (run w)           65,768   41,479    12,696    275      34,513.8  2
Define only, revision rehearsal     63,688   40,240    12,015    115      34,367.0  3
(run w1)
Patched copy, revision 1 (run y)    66,244   41,872    12,847    207      34,558.5  2
=================================== ======== ========= ========= ======== ========= =========

Each has 11,308 registers. Synthesis builds the netlist at two effort levels
and keeps the one that it rates better (tools/README.rst).
In run w1 the moved revision bit tipped that choice to effort 3, whose mapping
has 1,239 fewer gates, 681 fewer inverters and 160 fewer buffers in 0.4% less
area, with 933 fewer SLVT cells. The base and revision 1 both keep effort 2,
and revision 1's 476 more cells come from the small change of the logic that
the rest of the optimisation follows.

8 Spare Ledger
==============

``scripts/check_spares`` reads the revision's database (``make
check-eco-spares``). It passes, and its ledger gives the spares that this
change used, as the following table shows.

============= ======== ===== ===== ====== ===== ======= =====================================
Cluster       Inverter NAND2 NOR2  AO22   Flop  Tie-hi  Nets
============= ======== ===== ===== ====== ===== ======= =====================================
spare_av5_5   1        1     2     --     --    --      taps in, eco_disagree out
spare_av5_0   --       --    --    1      --    A2, B2  hold and eco_disagree in, D out
============= ======== ===== ===== ====== ===== ======= =====================================

970 of the 975 spare gates and all 75 spare flops are left. AV5 has 13
inverters, 14 buffers, 13 NAND2, 12 NOR2, 7 AOI21, 7 OAI21, 7 XOR2, 6 AO22
and 7 flops left, and every other region is full. Every register still lies
within 30 um of a cluster with a free spare of each type. The worst reach is
19.0 um for a NOR2 (``u_decision.position[5]`` to spare_av5_6) and 17.9 um
for an AO22 (``u_energy.block_step[17]`` to spare_av5_1), and 13.1 um for
every other type. The next change starts from this ledger. The check was seen
to fail on a copy of the database with NOR2 input A of spare_av5_5 put back
on its tie net (``make check-eco-spares-faults``)::

  FAIL  used: spare_av5_5_nor2_0/A is still on its tie net spare_av5_5_low
  SPARES FAULT used SEEN

9 Testbench
===========

The patched bench checks bit 23 on ``e_decision`` with every sector beat and
on every LAST_DECISION_HI read, and counts the DISAGREE beats and reads that
it sees against the vectors. The new cases stand in the existing runs, as
the following table shows, since the sign-off allows twelve runs.

======== ================================================================ ==============
Run      Cases                                                            DISAGREE
======== ================================================================ ==============
splice   basis 1 with a far candidate; the same samples with no            7 of 19
         candidate, basis 2 and basis 0; a lag 40 after E whose Q is 71     records, 2 of 3
         after it; a full list of four such lags; Q - E of +/-65 and        reads
         +/-64; a short sector; a 63-beat sector; Q clamped at 36,863;
         a response right after a DISAGREE sector
config   LAST_DECISION_HI read during the next capture, after a DISAGREE   1 of 8, 1 of 7
         sector and after a clear one
resets   reset in mid-readout of a DISAGREE sector, LAST_DECISION_HI in   2 of 9, 1 of 5
         the first cycle after it, then a DISAGREE sector read out whole
bist     a test between a DISAGREE sector and a basis-3 sector, and one    2 of 6, 3 of 5
         in mid-readout of a DISAGREE sector, with LAST_DECISION kept
datapath existing sectors whose basis is 1 with candidates                 39 of 116, 0 of 1
======== ================================================================ ==============

The revision's twelve runs take 22.3 s together (16.0 s for release 1.1).
``make check-eco-bench-faults`` applies two faults to the patched copy, and
the bench caught both::

  BENCH FAULT force_zero SEEN (6 runs)
  BENCH FAULT response_leak SEEN (5 runs)

Release 1.1's bench passes unchanged on release 1.1's RTL in run y's base
sign-off.

10 Views
========

The revision's views were written from its own database (``make eco-views``)
and checked as the base's are (``make check-eco-views``). The LEF equals the
base's byte for byte. At the views' operating point, 71 of the 952 arcs at
SS and 49 at FF differ from the base's, by at most 0.012 ps (``scan_out[12]``).
The scan chain view lists the same 16 chains and 75 spare flops, since no
spare flop was used. These figures come from the development build, whose
database equals runs y and z, and were repeated on run z's database
(section 11).

11 Release Run
==============

Run z is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone
of commit 9f1781e, the release 1.2 commit, with signoff/pending empty. Its
sign-off lines read::

  SIGNOFF PASS mainmast_wsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  BASE IDENTITY PASS (3 files)
  [INFO FLW-0076] metal revision 1 written to .../metal1/6_1_fill.odb, 15 nets rerouted
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mainmast_wsr_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both records matched runs/signoff.csv, and every own check of ``make checks
check-flow`` passed again. The revision's final database and DEF equal run
y's byte for byte (the SHA-256 sums of section 6). The hand-off views were
then written from run z's database (``make views-only check-views``, ``make
eco-views check-eco-views``) and listed with their checksums in
runs/release_1_2_views.rst.

12 Not Checked
===============

The two RTL details that no port shows are not tested by the bench: the
record bit takes candidate 0's flag as it loads, not a copy registered with
the basis, and clears with the engine's reset. The equivalence proofs cover
both. No DISAGREE sector comes from the channel model or runs with
``e_ready`` low or random. The 120 neighbours that the router moved were not
held. The spare flop's rules (enable, link, shift-mode hold) are written but
not exercised, since this change uses no flop.
