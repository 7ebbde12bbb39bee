.. ----------------------------------------------------------------------------
.. square_derivative.rst    layout runs and sign-off of the square derivative
.. ----------------------------------------------------------------------------

=========================
Square Derivative Record
=========================

The square derivative (level mainmast_wsr_square, release 1.5) is revision 1's
function with release 1.4's bank gates, built anew in a die of 209.844 x
209.250 um (mainmast_wsr Specification and Plan, section 14). Its record run
is sq15, signed off with ``--record`` on commit fab196f's flow, and the release
run s15 is a whole ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
fresh clone (section 8). Every layout ran at THREADS=8 from a clean build
folder. The 2:1 part is compared on run w's layout, rebuilt in this record as
run idb and held to ``eco/base_1_1.txt``.

1 Layout Trials
===============

Each trial changed one cause that the one before showed. The trials are given
in the following table with the figure that decided the next step.

===== ============================================== ===============================================
Run   Change                                         Result
===== ============================================== ===============================================
sq1   first floorplan, no bound on the strips        strips placed at 75.7% and 77.0%, AV4 and AV5
                                                     at 59.0% and 52.5%
sq2   strip density bound of 62%                     strips 58%, AV1 and AV3 at 79%, over the
                                                     floorplan check's 78%
sq3   bound of 70%                                   strips 62%, avenues 59.5% to 75.1%
sq4   south strip of 15.12 um                        no access point on any macro pin: the rows
                                                     must start a multiple of 2.16 um up
sq5   equal strips of 16.20 um, widths corrected     whole sign-off passed: setup +17.9 ps, hold
      on sq3                                         +6.9 ps; AV5's spare clusters spread 11 to
                                                     36 um, AV4's trunk 1.10 of its span
sq6   setup aimed at +25 ps, Vt recovery to 30%      setup +36.4 ps, hold +2.9 ps, SLVT 29.5%
sq7   hold aimed at +15 ps, AV5 7.56 um wide         setup +32.4 ps, hold +7.4 ps; spares and
                                                     trunks still failed
sq8   AV5's clusters in four rows                    two clusters still spread; AV4's trunk 1.17
sq9   clock nets on M5 to M7                         trunks of AV2 and AV4 at 1.12 and 1.11
sq10  AV5's clusters inside the east port fence,     spares within 4.3 um at the tree; trunks within
      in its group                                   1.05; at sign-off hold -4.8 ps at FF (21
                                                     ends), and one AV4 cluster 5.36 um apart
sq11  trunk rule without double spacing on M7        final DEF equal to sq10's: the rule's spacing
                                                     does not reach the routers
sq12  clusters held in place from the tree; hold     hold +6.4 ps, setup +18.5 ps: two of the
      repaired on the routed database at FF alone    repair's buffers on the worst setup path;
                                                     AV2's trunk 1.13
sq14  that repair at both corners, setup kept 20 ps  setup +27.3 ps, hold +7.6 ps; AV2's trunk 1.13
      past zero at SS
sq15  trunks bounded to 5% over their span, routed   every sign-off item and every own check
      first                                          passes (sections 5 and 6)
===== ============================================== ===============================================

Run sq13 was stopped when the repair's corners changed, and its folder was
deleted.

The trunk check failed in five of the first nine routed layouts, on AV2 or AV4,
by 1 to 7 points. In run sq14 AV2's trunk ran straight down M7 to y = 124 um,
then jogged 6 um west and back on M6 around 61 vertical M7 wires that cross
the avenue's middle between y = 106 and 123 um, most of them signals. The
global route's guide held the same jog, so the detailed router only followed
it. Routing the trunks first, within a bound of 5% over the shortest tree of
their pins (``tools/trunk_routing.tcl``), took AV2's trunk from 121.2 to
116.2 um and AV4's from 130.2 to 125.6 um on the same placement.

2 Placement and Global Route of Run sq15
========================================

The placed design was judged before the tree and the route. The regions'
utilization after scan substitution, from the floorplan check on the placed
DEF, is given in the following table.

====== ============== ========= ===========
Region Size, um       Cells,    Placed
                      um2
====== ============== ========= ===========
AV0    7.6 x 174.5    900       68.3%
AV1    11.9 x 174.5   1,572     75.9%
AV2    9.7 x 174.5    1,230     72.6%
AV3    11.4 x 174.5   1,484     74.9%
AV4    9.2 x 174.5    1,069     66.8%
AV5    7.5 x 174.5    751       57.0%
South  207.7 x 16.2   2,077     61.7%
North  207.7 x 16.4   2,113     62.0%
Whole  17,729 um2     11,196    63.1%
====== ============== ========= ===========

The slow-corner timing of the placed design, with scan flops, clock gates,
OCV and the clock uncertainty and before any tree (``make timing``), is given
in the following lines::

  func   slow  setup WNS     14.2 ps  TNS        0.0 ps  hold WNS     -3.1 ps
  bist   slow  setup WNS    -10.5 ps  TNS      -16.4 ps  hold WNS     -3.1 ps
  shift  slow  setup WNS   2248.1 ps  TNS        0.0 ps  hold WNS     -3.5 ps

The bist misses were two paths of the peak tracker (``u_peak.sorted_score``
into ``list_score`` and ``list_lag``), which func times at +14 ps or more.
Why bist times them slower was not traced. The setup repair after the tree
closed them: the tree's hook reported +26.75 ps
of setup and -40.71 ps of hold on placement estimates, before any hold
repair. The global route used 32.2% of the
resources. It ended with 11 gcell edges over the adjusted capacity, by one
track each, all with free tracks under the layers' reserve, and the tightest
area (160.7, 66.1) to (163.0, 68.4) um, in AV4, at 120% of what detailed
routing can fill. Detailed routing then ended with 0 violations. The global
route's congestion by layer is given in the following lines::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              436596        112458           25.76%             1 /  0 /  2
  M3              742798        307206           41.36%             0 /  1 /  4
  M4              537669        198717           36.96%             1 /  0 /  1
  M5             1218300        288037           23.64%             0 /  1 /  2
  M6              889557        378747           42.58%             1 /  0 /  2
  M7              918454        244068           26.57%             0 /  0 /  0
  Total          4743374       1529233           32.24%             3 /  2 / 11

The power estimate on the tree's netlist (``make square-power-estimate
STAGE=4_cts``) gave 11.845 mW of logic power, against about 14.5 mW for a
layout to go on to routing. The sign-off then measured 12.169 mW, 2.7% above
the estimate, within the 0.9% to 3.2% of runs g7, g8b and g8f. The placement
after the tree is shown in ``runs/square_placement.png``.

.. image:: square_placement.png
   :width: 480

3 Clock
=======

The clock figures of run sq15 are given in the following table, from the own
clock report on the routed database (extracted) and from the sign-off.

=========================================== ============ ============
Figure                                      Slow         Fast
=========================================== ============ ============
Insertion delay, mean (own report)          319.4 ps     199.7 ps
Insertion delay, latest register            332.6 ps     213.2 ps
Spread over the 11,383 registers            23.9 ps      21.0 ps
Port registers, worst from the mean         -3.2 ps      -5.6 ps
Macro clock lead before the mean            21.6 to      18.7 to
                                            47.2 ps      34.6 ps
Mean arrival at sign-off                    322.0 ps     202.4 ps
Port registers from the mean, sign-off      8.2 ps       7.1 ps
Skew at sign-off, worst corner              --           23.4 ps
=========================================== ============ ============

Every trunk lies within 1.09 of its span (``make check-square-trunks``), as
given in the following lines::

  clock_trunk_shared             wire   118.6 um  span   122.9 um  ratio 0.96
  clock_trunk_shared_west        wire    85.7 um  span    84.8 um  ratio 1.01
  clock_trunk_av0                wire   100.5 um  span    97.6 um  ratio 1.03
  clock_trunk_av1                wire   101.7 um  span   100.0 um  ratio 1.02
  clock_trunk_av2                wire   116.2 um  span   107.0 um  ratio 1.09
  clock_trunk_shared_east        wire    85.6 um  span    85.0 um  ratio 1.01
  clock_trunk_av3                wire   114.3 um  span   115.1 um  ratio 0.99
  clock_trunk_av4                wire   125.6 um  span   119.6 um  ratio 1.05
  clock_trunk_av5                wire   111.2 um  span   109.7 um  ratio 1.01

4 Hold Repair
=============

Hold is repaired twice, each time on the final clock. The first repair runs
after the tap correction at global routing, on the global routes' estimate,
aimed at +15 ps (``flow/tap_balance_route.tcl``). In the full avenues it
stopped short of that margin, and run sq10's sign-off found -4.8 ps at FF on
21 ends, scan links and replica loads that cross from one avenue's tap to the
next one's. The second repair (``flow/eco_hold_square.tcl``, ``make
square-hold-eco``) times the routed database on its own extraction at both
corners and adds buffers where a path has less than +10 ps at FF, as long as
setup keeps +20 ps at SS, with the clock cells held in place, then routes the
new and moved cells' nets again. In run sq15 it found +1.6 ps of hold and
+25.5 ps of setup, added 1,418 buffers, moved 106 cells, routed 3,003 nets
again and left +10.1 ps and +25.9 ps. The flow's extraction gave the worst
hold path of run sq10 3 ps more than the sign-off's, so the repair aims 4 ps
past the aim of +6 ps.

The hold buffers of run sq15 were charged to domain pairs by
``scripts/hold_pairs.tcl`` on the sign-off's database and extraction, each to
the worst hold path through it, at both corners with a margin of +10 ps, the
second repair's. Needed counts what the sign-off's extraction still asks for,
a buffer counted where either corner keeps it, and Second gives the buffers
that the repair on the routed database put in (those absent from the routed
DEF before it). The pairs with most buffers are given in the following
table.

=========================== =========== ============ ======= ====== ======
Kind                        Launch      Capture      Kept    Second Needed
=========================== =========== ============ ======= ====== ======
register to register scan   correlator  correlator   505     385    164
register to register        correlator  peak         217     18     36
register to register scan   energy      energy       194     151    28
register to register scan   peak        peak         159     135    49
register to register        scan_read   correlator   153     92     38
register to register scan   scan_read   scan_read    128     108    20
port to register            port        ungated      100     2      89
register to register        ungated     soft_write   90      87     58
register to macro           scan_read   macro        72      31     8
register to register        peak        peak         64      4      11
register to register        template    active       62      55     29
register to register        peak        decision     62      62     4
register to register        ungated     sample_write 58      58     14
other pairs                 --          --           543     230    109
total                       --          --           2,407   1,418  657
=========================== =========== ============ ======= ====== ======

Of the 989 buffers of the first repair 305 are needed, and of the second's
1,418, 352. Both thus put in about four buffers for each one that the final
extraction needs. The second repair reported 275 ends under its margin and
added 1,418 buffers for them, about five an end, where the sign-off's
extraction asks for about 1.3. Its own extraction and the sign-off's differ
by up to 3 ps on a path, which does not explain the factor, and the cause was
not traced. The aim by pair is compared in Specification and Plan, section
14.11: 2,407 kept against about 1,890.

The commands were::

  ODB_FILE=RUN/layout/final.odb SPEF_FILE=RUN/parasitics/SS.spef CORNER=slow \
    SDC_SUFFIX= EARLIER_DEF=PRE_ECO.def HOLD_MARGIN=10 PAIRS_FILE=pairs.slow.tsv \
    openroad -exit -no_init -threads 4 scripts/hold_pairs.tcl
  ODB_FILE=RUN/layout/final.odb SPEF_FILE=RUN/parasitics/FF.spef CORNER=fast \
    SDC_SUFFIX= EARLIER_DEF=PRE_ECO.def HOLD_MARGIN=10 PAIRS_FILE=pairs.fast.tsv \
    OTHER_PAIRS_FILE=pairs.slow.tsv openroad -exit -no_init -threads 4 scripts/hold_pairs.tcl

where RUN is run sq15's sign-off folder and PRE_ECO.def the DEF of its
``5_3_fillcell.odb``, the routed database before the second repair.

5 Sign-off of Run sq15
======================

Run sq15's sign-off with ``--record`` ended as given in the following lines::

  PASS  slack        54 of 54 items passed, 534 s
  PASS  corners      14 of 14 items passed, 534 s
  PASS  power        3 of 3 items passed, 937 s
  PASS  ir           2 of 2 items passed, 1072 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: bench_lanes=24 bench_scan_cycles=1565 bench_readout_cycles=1152
    bench_bist_cycles=5126 bench_bist_stop_latency=3 synth_cells=63047
    die_area_um2=43910 core_area_um2=43009 cell_area_um2=11739
    wire_length_um=8.6673e+05 power_mw=138.17 period_ns=0.6667
    setup_slack_ns=0.026272 hold_slack_ns=0.007641 timed_endpoints=76456
    exceptions=8 excepted_endpoints=0 scan_lag_rate=36024 logic_power_mw=12.169
  SIGNOFF PASS mainmast_wsr_square: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The slack by mode and corner is given in the following table, in ps. Func and
bist give the same figures, and every mode the same hold.

===== ======= ======= ======= ====== ====== ======
Mode  Setup   Setup   Setup   Hold   Hold   Hold
      SS      TT      FF      SS     TT     FF
===== ======= ======= ======= ====== ====== ======
func  +26.3   +114.4  +155.2  +22.5  +11.1  +7.6
bist  +26.3   +114.4  +155.2  +22.5  +11.1  +7.6
shift +2231.3 +2297.0 +2334.7 +22.5  +11.1  +7.6
===== ======= ======= ======= ====== ====== ======

The static drop is 2.53% (17.7 mV) on VDD and 2.19% (15.3 mV) on VSS. The
worst VDD point is the tree buffer clkbuf_2_1__f_clock_tap_ungated_av2 at
(88.99, 146.07) um in AV2, 5 um north of the midpoint between the middle and
north bump rows (104.62 and 178.06 um), beside the upper macro row's clock
buffers. The worst VSS point is cell _105907_ at (88.67, 91.26) um, in AV2
below the middle row. With two rows a quarter in, the plan derived about 26
mV with a buffer midway between the rows (Specification and Plan, section
14.5). The logic power is 12.169 mW of 138.169 mW,
against the goal of 15.0 mW.

6 Own Checks on Run sq15
========================

``make square-checks`` passed on run sq15, with the results given in the
following table.

====================================== =======================================================
Check                                  Result
====================================== =======================================================
Reset (four-state)                     X-RESET PASS
Scan flush                             16 chains of 706 and 707 flops, SCAN FLUSH PASS
Equivalence with its own RTL           EQUIVALENCE PASS, 73 clones folded into 30 gates
Function against revision 1's RTL      EQUIVALENCE PASS, packed arrays joined, bank gates
                                       as enables
Its fault                              the proof fails with the enable of
                                       clock_gate_settings_av3 tied high (GATE CLONE CHECK PASS)
Gate probe on the bank gates           GATING PASS on eight tests
Vt share                               SLVT 28.9% of 75,705 cells, limit 35%
Clock report                           pass at both corners (section 3)
Trunks                                 TRUNK CHECK PASS, 1.09 at most
Collars                                COLLAR CHECK PASS, 36 macros, 0 violations
Spares and their reach                 SPARES CHECK PASS, spread 3.62 um at most, every
                                       register within 11.79 um of a cluster
Floorplan with the square              FLOORPLAN CHECK PASS, sides within 0.28%, and its
                                       fault on the 2:1 outline seen
Flow check, every mode                 FLOW CHECK PASS in func, bist and shift
Views                                  VIEWS CHECK PASS (LEF, Liberty at both corners,
                                       netlist, SPEF, SDC, scan chains)
====================================== =======================================================

7 Comparison with the 2:1 Part
==============================

The 2:1 part is measured on run idb, the base rebuilt from this checkout and
equal to run w's layout by ``eco/base_1_1.txt``, and on its sign-off, which
repeats run w's figures. The same scripts measured both parts
(``scripts/check_floorplan.tcl``, ``scripts/clock_cells.tcl``,
``scripts/hold_pairs.tcl``, ``scripts/power_groups`` and the sign-off). The
figures are given in the following table.

============================================= ======================== ========================
Figure                                        2:1 part, run w's layout Square, run sq15
                                              (rebuilt as run idb)
============================================= ======================== ========================
Die                                           290.20 x 151.47 um,      209.844 x 209.250 um,
                                              43,956 um2               43,910 um2
Placed utilization beside the macros          64.8%                    63.1%
AV0, AV1, AV2                                 62.2%, 68.6%, 69.2%      68.3%, 75.9%, 72.6%
AV3, AV4, AV5                                 71.1%, 66.2%, 64.5%      74.9%, 66.8%, 57.0%
AV6                                           52.1%                    --
South and north strips                        73.5%, 72.4%             61.7%, 62.0%
Routed wire                                   776,333 um               866,725 um
Clock buffers and their area                  905, 227.4 um2           1,247, 297.4 um2
Clock delay cells                             178                      419
Clock gates                                   10                       73 (clones at the taps)
Clock wire                                    27,620 um                34,715 um
Insertion delay, mean at SS and FF            276.7 ps, 177.4 ps       322.0 ps, 202.4 ps
Skew at sign-off                              26.2 ps                  23.4 ps
Port registers from the mean, SS and FF       12.2 ps, 8.4 ps          8.2 ps, 7.1 ps
Setup, func and bist, SS                      +26.8 ps                 +26.3 ps
Setup, shift, SS                              +2,248.7 ps              +2,231.3 ps
Hold, every mode, SS, TT and FF               +24.7, +14.6, +6.4 ps    +22.5, +11.1, +7.6 ps
Hold buffers kept, needed at +10 ps           2,352, 714               2,407, 657
Correlator scan links, kept and needed        422, 195                 505, 164
Scan read into the correlator                 380, 30                  153, 38
Correlator into the peak tracker              292, 23                  217, 36
Readout into the ungated registers            231, 53                  34, 10
Energy scan links                             131, 90                  194, 28
Scan read into the macros                     184, 14                  72, 8
Peak tracker scan links                       55, 42                   159, 49
Input ports into the port registers           123, 91                  100, 89
Logic power                                   14.997 mW                12.169 mW
Clock tree cells and gates                    5.350 mW                 5.134 mW
Registers                                     5.985 mW                 3.500 mW
Combinational cells, hold buffers included    3.615 mW                 3.465 mW
Macro pins                                    0.047 mW                 0.069 mW
Static drop, VDD                              2.08%, 14.6 mV           2.53%, 17.7 mV
Static drop, VSS                              2.57%, 18.0 mV           2.19%, 15.3 mV
SLVT share of the standard cells              28.0%                    28.9%
Standard cells and their area                 77,757, 11,795 um2       75,691, 11,739 um2
============================================= ======================== ========================

The square's registers draw 2.5 mW less, because it carries release 1.4's
bank gates, which the 2:1 part does not. Its clock takes 59% more cells and
26% more wire, for the clones at six avenue taps and the tap correction's
delay cells, and still draws 0.2 mW less. Its routed wire is 12% longer.
The 2:1 part's hold counts rest on its repair margin of +10 ps, the same as
the square's second repair, so the needed counts compare.

8 Release Run
=============

Release 1.5 is commit ``c832439``, which holds run sq15's flow and its
identity record. Run s15 ran ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` on a fresh clone of it, 22 of its minutes beside CI on another
clone. The times of its parts are given in the following lines::

  sources and macro view: 0 min
  layouts of the base and grade and square side by side: 8 min
  release 1.2 base sign-off: 24 min
  release 1.2 revision 1 layout and sign-off: 30 min
  1.6 GHz grade sign-off beside release 1.2's own checks: 30 min
  square sign-off beside the grade's own checks: 30 min
  square own checks: 18 min
  real    142m18.752s

The verdicts were::

  SIGNOFF PASS mainmast_wsr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mainmast_wsr_metal1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS mainmast_wsr_1g6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mainmast_wsr_square: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check of release 1.2, the grade and the square passed, and the
base, revision, grade and square equal ``eco/base_1_1.txt``,
``eco/revision_1_2.txt``, ``eco/grade_1_4.txt`` and ``eco/square_1_5.txt``.
The square's sign-off figures equal run sq15's, figure for figure. The clone
stood outside the project's folder, so the lock check had no locked files to
compare and reported N/A; in run sq15 it passed, 3 of 3. Layouts of 8
minutes put the base, grade and square side by side at 8 threads each on a
machine of 15 cores, and the sign-offs run one at a time, each beside the
previous part's own checks.

CI (``HOME= bash .ci/run`` on a fresh clone of commit ``b4ff5f7``, the same
flow with the updated specification) passed its 14 steps in 22 minutes
beside run s15, the square's lane at 20 minutes, with the grade's and the
square's identity steps in their lanes.

9 Open and Not Checked
======================

The following items stay open or were not checked.

- Of the 2,407 hold buffers, 657 are needed at the final extraction at +10
  ps, and the total stands 27% over the aim of about 1,890. The repair on the
  routed database adds about five buffers for each end under its margin, and
  why was not traced.
- AV2's trunk is 1.09 of its span, one point under the check's limit. The
  routers did not reach the bound of 5% on it.
- 17 flops of scan chain 14, stitched in AV5, stand in AV4 after the tree and
  the routing steps moved them, so the chain crosses the G0 to G7 columns 34
  times, with 4,917 um of links against 1,431 to 4,556 um on the others
  (mainmast_wsr Memory BIST and Scan, section 2.8). The scan flush passes.
- Five write data multiplexers of the collars of G5 to G7 stand in AV4, 34.7
  um from their macros' pins. The collar check passes with +27.5 ps of setup.
- At placement bist times two peak tracker paths at -10.5 ps, which func
  times at +14 ps or more, and the cause was not traced.
- The use of M6 over each column group was not measured.
- The repair on the routed database allows 4 ps for the difference between
  the flow's extraction and the sign-off's, measured on one path of run sq10.
- Run sq15's sign-off began while the own checks' make, in the same build
  folder, rebuilt the layout from global routing, because the path of a hook
  file had changed. The rebuilt files are those of ``eco/square_1_5.txt``,
  and the release run s15 signed off the same layout from a fresh clone.
- The farthest collars' distances in mainmast_wsr Memory BIST and Scan,
  section 1.11, are the plan's and were not measured again on run sq15.
