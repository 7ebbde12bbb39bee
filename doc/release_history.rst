.. ----------------------------------------------------------------------------
.. release_history.rst    mainmast_wsr releases, results and open items
.. ----------------------------------------------------------------------------

==============================
mainmast_wsr Release History
==============================

1 Releases
==========

mainmast_wsr is the write-splice and partial-sector recovery engine of a
hard-disk controller SoC, one flat block in ASAP7 with 36 SRAM macros, memory
BIST and full scan, built with LANES = 24 correlator lanes. The 1.5 GHz part
was released as 1.0 to 1.2, and a speed grade at 1.6 GHz with the same
function, outline and pins, which serves a read channel of 3.2 GS/s, as 1.3
and 1.4 (mainmast_wsr Specification and Plan, section 13). Release 1.4
recovers a fifth of the grade's logic power with clock gates at the avenue
taps and on the holding register banks (section 13.5 of the same document).
Release 1.5 is a square derivative at 1.5 GHz with release 1.2's function
and ports, laid out anew in a die of 209.844 x 209.250 um for an SoC floorplan
of square slots, and signed off against
``signoff/mainmast_wsr_square.limits.toml`` (section 8).

A release is named by its commit. The releases are given in the following
table.

======= ======= =========== ================ ================================== ====================
Release Grade   Commit      CAPABILITY       Verdict                            Runs
======= ======= =========== ================ ================================== ====================
1.0     1.5 GHz ``32508aa`` VERSION 1        SIGNOFF PASS with ``--release``    q (record), r
                                                                                (release)
1.1     1.5 GHz ``c220982`` VERSION 2,       SIGNOFF PASS with ``--release``    w (record), x
                            METAL_REVISION 0                                    (release)
1.2     1.5 GHz ``9f1781e`` VERSION 2,       base and revision SIGNOFF PASS     y (record), z
                            METAL_REVISION 1 with ``--release``                 (release)
1.3     1.6 GHz ``e4582c0`` VERSION 2,       base, revision and grade SIGNOFF   g7 (record), r13
                            METAL_REVISION 1 PASS with ``--release``            (release)
1.4     1.6 GHz ``dbfa78f`` VERSION 2,       base, revision and grade SIGNOFF   g8f (record), r14
                            METAL_REVISION 1 PASS with ``--release``, every own and s14 (release)
                                             check passes
1.5     1.5 GHz ``c832439`` VERSION 2,       base, revision, grade and square   sq15 (record), s15
        square              METAL_REVISION 1 SIGNOFF PASS with ``--release``,   (release)
                                             every own check passes
======= ======= =========== ================ ================================== ====================

What each release changed is given in the following table, with the run
records that describe it.

======= ============================================================== ================================
Release What changed                                                   Run records
======= ============================================================== ================================
1.0     first release                                                  release
1.1     75 spare cell clusters, revision cells for METAL_REVISION, a   release_1_1, release_1_1_views
        rehearsed metal revision, trunk spacing on M6
1.2     metal revision 1 on release 1.1's base layers, DISAGREE in     release_1_2, release_1_2_views
        decision record bit 23
1.3     new base layers at 625 ps from revision 1's sources, with      release_1_3
        release 1.1's outline and pins
1.4     power recovery of the grade: one common clock trunk with the   power_recovery
        clock gates cloned at the avenue taps, 20 register bank gates,
        scan chains by avenue
1.5     square derivative: nine macro columns of four, six avenues,    square_derivative
        three bump rows, the bank gates under their own define, clock
        trunks routed first, hold repaired again after routing
======= ============================================================== ================================

1.1 Building a Release
----------------------

A release is built from a fresh clone at its commit, with an empty build
folder, by the command that made its release run. The commits are
``c832439`` for release 1.5, ``dbfa78f`` for 1.4, ``e4582c0`` for 1.3, ``9f1781e`` for 1.2,
``c220982`` for 1.1 and ``32508aa`` for 1.0.

.. code-block:: sh

   git clone REPOSITORY mainmast-wsr && cd mainmast-wsr
   git checkout c832439
   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make views-only check-views view-record
   make grade-views check-grade-views    # releases 1.3 to 1.5
   make square-views check-square-views  # release 1.5

Release 1.2 keeps release 1.1's base layers, and its RTL, model, bench, cases
and layout scripts are release 1.1's. The change is a patch
(``eco/disagree.patch``) that make applies to a copy of the sources, and a
script on the routed base (``flow/eco_disagree.tcl``) that builds the new
logic from spare gates.

Each release was signed off beside the lock of its day. Releases 1.0 to 1.2
were signed off against ``signoff/mainmast_wsr.limits.toml``. Release 1.3
was also signed off against ``signoff/mainmast_wsr_1g6.limits.toml`` as it
stood at its commit and against the locked testbench (``tb/``, ``model/``,
``tests/gen_cases.py``, ``tests/run_bench.sh``, ``eco/disagree.patch``).
Release 1.4 was signed off against the same files with the grade's limits of
commit ``e44da11``, which add the logic power and cell area goals and fix the
power's mode as func. Release 1.5 was signed off against the same files and
``signoff/mainmast_wsr_square.limits.toml``. When an earlier release is rebuilt beside a later lock,
its lock check reports the files that were locked after it (for release 1.2,
the grade's limits), and its other checks stand.

1.2 What ``make signoff`` Builds
--------------------------------

At release 1.2, ``make signoff`` builds the base at METAL_REVISION 0 and
signs it off, and checks that its database, DEF and GDS equal release 1.1's
(``eco/base_1_1.txt``, the GDS with its header dates masked). It then makes
revision 1 on the base (``make eco``), signs that off with
``signoff/mainmast_wsr_metal1.toml`` and runs every own check on both.
``make eco-views check-eco-views`` then writes the revision's hand-off views
and holds them to the base's. Release 1.1's commit still builds release 1.1
alone.

At release 1.3, ``make signoff`` does all of that and then builds the
1.6 GHz grade from revision 1's patched sources with the grade's define
(``make grade``), signs it off with ``signoff/mainmast_wsr_1g6.toml``, runs
the grade's own checks (``make grade-checks``, among them its identity
against ``eco/grade_1_3.txt``) and prints the time of each part.

The grade of release 1.4 replaces release 1.3's in the build. It keeps the
grade's define, configuration and flow variant, so the checkout at 1.4 builds
the 1.4 grade and checks it against ``eco/grade_1_4.txt``. Release 1.3 stays
buildable from commit ``e4582c0``, and a metal revision of a release 1.3
part is made from that commit, on release 1.3's base, with
``eco/grade_1_3.txt`` (mainmast_wsr Specification and Plan, section 10.7).
The 1.5 GHz base and revision 1 are unchanged, and their identity checks
hold in ``make signoff`` and CI.

At release 1.5, ``make signoff`` builds the base, the grade and the square
side by side, each at THREADS, then signs off the base, revision 1, the grade
and the square in turn, each part's own checks running beside the next
part's sign-off, and ends with the square's own checks and its identity
against ``eco/square_1_5.txt``. The grade and the square share the bank
gates' define and the clock scripts, and the grade's identity against
``eco/grade_1_4.txt`` holds in ``make signoff`` and in CI.

2 The 1.5 GHz Part, Releases 1.0 to 1.2
=======================================

2.1 Layout
----------

The routed layout of run w (``make floorplan-picture``) is shown in the
following picture. The 36 macros stand in six back-to-back column pairs, the
sample store S0 to S17 in blue, the retry's soft values C0 to C8 in red and
the last good read's G0 to G8 in green, with the avenues AV0 to AV6 between
the pairs and the north and south strips above and below the macro rows.
Registers are coloured by the unit in their instance name and every other
cell by the unit of the registers that it feeds, as the legend gives. The 75
clusters of spare cells are the pink marks along the avenues and strips. The
white lines are the clock trunk on M6 and M7: the root under the ``clk``
pin, a trunk for each clock domain along the north strip with its taps above
the avenues, and the macro trunk across the middle row.

.. figure:: ../runs/floorplan.png
   :width: 90%

   Floorplan of the routed layout of run w, macros by store and cells by unit.

The routed layout of release 1.1 drawn from its final DEF
(``make layout-picture``), cells and macros over the lower metals with the
supply nets hidden, is shown in the following picture.

.. figure:: ../runs/layout.png
   :width: 70%

   Routed layout of release 1.1 without the supply nets.

The placed design of the placement trials (``make picture``, run record
placement_trial, run d) is shown in the following picture.

.. figure:: ../runs/placement.png
   :width: 80%

   Placement of run d, with the west and east port registers fenced beside
   their pins.

2.2 Sign-off of Release 1.2
---------------------------

Release 1.2 is commit ``9f1781e``. ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of it (run z) gives SIGNOFF PASS with the release bars for
both configurations: the base (29 checks, figures equal to release 1.1's)
and revision 1 against the routed base (30 checks, the record and lock among
them, 0 cells added, removed, resized or moved, 135 nets rerouted). Every own
check passes, and the hand-off views were built from run z's database and
pass their checks (run records release_1_2 and release_1_2_views). Run y,
the record run on commit ``276be10`` (the design of 1.2), wrote
``runs/signoff.csv``, and its databases equal run z's byte for byte.

2.3 Targets and Results
-----------------------

The targets are the specification's. The figures come from run w, the clean
build of release 1.1's design whose sign-off wrote ``runs/signoff.csv``, and
from run y, unless a row names another source. They are given in the
following table.

================================== ============================ ======================================== ===============================
Target                             Specification                Measured                                 Source
================================== ============================ ======================================== ===============================
Setup, func and bist               666.7 ps, slack >= 0, SS     +26.8 ps over all modes and corners      signoff, run w
                                   with OCV                     (flow: func +22.8 ps, bist +12.3 ps)
Hold                               slack >= 0, FF               +6.4 ps                                  signoff, run w
Shift                              5.0 ns                       +2,240 ps                                ``scripts/check_flow.tcl``,
                                                                                                         run w
Port registers from the mean clock 30 ps (sign-off: 5% of the   12.2 ps over all corners (own script     signoff, run w
                                   period)                      11.5 ps)
Clock skew, insertion delay        own report                   24.8 ps (17.5 ps fast), 273.1 ps mean    ``scripts/clock_report.tcl``,
                                                                (SS)                                     run w
Clock structure                    trunk from the north edge,   root at the clk pin, 53 avenue taps, a   run w
                                   branch down each avenue      buffer at each macro
Hold buffers                       repair at the cause          2,352                                    flow logs, run w
Routing                            no overflow, no DRC          0 edges short of tracks, 0 router        signoff, run w
                                                                violations, drc and lvs pass
Static IR drop                     3% per rail                  VDD 2.08%, VSS 2.57% at 141.0 mW         signoff, run w
SLVT share                         at most 35% of cells         28.0%                                    ``scripts/check_vt``, run w
Spare cells                        about 1.5% of placed cells,  1,125 cells (1.45%) in 75 clusters of    ``scripts/check_spares``, run w
                                   clusters of 10 to 15, every  15, worst register 13.1 um from a
                                   register within about 30 um  cluster
Release 1.2 in metal alone         base layers, pins and        0 cells added, removed, resized or       signoff frozen and goals,
                                   outline of 1.1 unchanged     moved, 135 nets rerouted (15 changed,    ``scripts/check_spares``, run y
                                                                120 neighbours), 5 spare gates used, LEF
                                                                equal to 1.1's
Release 1.2 changed paths          setup SS, hold FF, every     setup +61.7 ps, hold +81.5 ps at worst   ``make eco-paths``, run y
                                   mode
Release 1.2 hold                   slack >= 0, FF               +6.2 ps (setup +26.8 ps, port skew       signoff, run y
                                                                12.2 ps)
Correlator lanes                   8 to 24                      24                                       bench workload, ``FIGURE
                                                                                                         lanes``
Scan, end mark to first beat       (cycles - 64) x W <= 36,864  1,565 cycles, 36,024                     bench workload
Readout of one sector              1,152 cycles                 1,152                                    bench workload
Readout latency                    at most 4 cycles             assertion in wsr_readout, passes         bench, all runs
Splice tolerance                   +/-8 samples at nominal SNR  99.98% of 5,000 sectors at 12 dB         run record model_tolerance
BIST time                          36 macros within             5,126 cycles, all pass                   bench bist, goal
                                   40,000 cycles
BIST names a failing macro         by number                    macros 8, 17, 30, 35 in turn, bridged    bench bist_fault
                                                                word found
Collars (test requirement 2)       no test logic on read data,  36 macros pass, macro path slack         ``scripts/check_collar``, run w
                                   one 2:1 mux on each input,   +82.2 ps setup and +16.2 ps hold at
                                   macro slack >= 0             worst (estimates)
Cells                              about 80,000 planned         65,768 synthesized, 77,757 placed        signoff, run w
Utilization                        62% at the start             64.8% placed, 66.5% routed               ``scripts/check_floorplan.tcl``
                                                                                                         and signoff, run w
Outline                            about 2:1, fixed at RTL      die 290.20 x 151.47 um (43,956 um2)      signoff placement and goals,
                                   freeze, die area at most                                              run w
                                   43,957 um2
Scan chains                        16, ordered by placement,    16 of 706 to 707 flops, flushed, 75      ``tools/scan_flush``, run w
                                   lengths within 5%            spare flops apart
Equivalence                        netlist equal to RTL         equivalent (signoff equiv and rtl, own   signoff, run w
                                                                job)
Mutants                            85% of 30, 70% of 20 in      28 of 30, 19 of 20 (the two scan-gate    signoff, run w
                                   control                      survivors are seen by ``make
                                                                check-gating``)
Coverage                           90% of lines and branches    100% of 1,048 lines, 100% of 359         signoff, run w
                                                                branches
Power                              estimate                     141.0 mW, 126.0 mW of it the macros      signoff, run w
================================== ============================ ======================================== ===============================

The macro's timing view is typical only, and its power is the
specification's assumed 3.5 mW a macro. Sign-off reads a copy of the kit's
macro view without its placeholder power (``scripts/macro_power_view``), so
that the 3.5 mW is counted once. Figures on macro paths, power and IR drop
are therefore estimates.

2.4 What Moved from Release 1.0
-------------------------------

Run q (release 1.0) is compared with run w (release 1.1) in the following
table.

==================================== ========================================== ==========================================
Figure                               Release 1.0 (run q)                        Release 1.1 (run w)
==================================== ========================================== ==========================================
Synthesized cells                    65,814                                     65,768
Placed cells                         76,325                                     77,757, of them 1,125 spares
Cell area                            11,660 um2                                 11,795 um2, of it 126.8 um2 spares
Utilization, placed, whole           64.7%                                      64.8%
Utilization, placed, AV0 to AV6      63.1, 68.6, 69.5, 71.0, 66.2, 64.0, 51.2%  62.2, 68.6, 69.2, 71.1, 66.2, 64.5, 52.1%
Utilization, placed, south and north 73.3%, 72.0%                               73.5%, 72.4%
Hold buffers                         2,238                                      2,352
Setup slack                          +29.6 ps                                   +26.8 ps
Hold slack                           +8.6 ps                                    +6.4 ps
Clock skew (sign-off)                23.1 ps                                    26.2 ps
Port registers from the mean         9.2 ps                                     12.2 ps
Power                                140.6 mW (clock tree 5.1)                  141.0 mW (clock tree 5.3)
Static drop VDD, VSS                 1.86%, 2.48%                               2.08%, 2.57%
SLVT share                           26.7%                                      28.0%
Wire length                          772,314 um                                 776,333 um
==================================== ========================================== ==========================================

The spares' own share of power is 0.14 mW, nearly all of it in the clock
pins of the 75 spare flops. The new CAPABILITY field changed synthesis and so
the placement, and with it which clock trunks the global router sent south
over the macro columns to avoid the crowded M6 of the north strip. A build
without the spares had a skew of 38.7 ps. The trunk's spacing rule now leaves
M6 at its own spacing, which brought the skew from 40.3 ps back to 26.2 ps
(run record release_1_1). Hold slack is 2.2 ps lower, at a scan input into a
BIST collar flop.

2.5 What Moved from Release 1.1
-------------------------------

Run w (release 1.1) is compared with run y's revision 1 (release 1.2) in the
following table.

============================ ====================== ========================================================
Figure                       Release 1.1 (run w)    Release 1.2 (run y)
============================ ====================== ========================================================
Setup slack, overall         +26.8 ps               +26.8 ps
Hold slack, overall          +6.4 ps                +6.2 ps, the same path
New paths, setup and hold    none                   +61.7 ps, +81.5 ps
Port registers from the mean 12.2 ps                12.2 ps
Power                        141.0 mW               141.0 mW
Static drop VDD, VSS         2.08%, 2.57%           2.08%, 2.57%
Wire length                  776,333 um             776,539 um
Nets rerouted                none                   135
Spares used                  0                      2 NOR2, 1 NAND2, 1 INVx2 (spare_av5_5), 1 AO22 and its
                                                    tie-high (spare_av5_0)
Spares left                  975 gates, 75 flops    970 gates, 75 flops, every register within 19.0 um of a
                                                    free one of each type
============================ ====================== ========================================================

The revision's change is shown in the following picture (``make
eco-picture``, run y).

.. figure:: ../runs/eco_disagree.png
   :width: 30%

   New wires of revision 1 and the used spares over the AV5 column.

3 The 1.6 GHz Grade, Release 1.3
================================

3.1 Sign-off
------------

Release 1.3 is commit ``e4582c0``. ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` on a fresh clone of it (run r13, 98 minutes) gives SIGNOFF PASS
with the release bars for all three configurations. These are release 1.2's
base (29 checks, 24 minutes after a 4-minute layout), its revision 1
(30 checks, 29 minutes with the change), and the 1.6 GHz grade (29 checks,
the record and lock among them, layout 5 minutes, sign-off and own checks
31 minutes). Every own check passes, and the base, revision and grade
layouts equal their identity records (run records release_1_3 and
release_1_3_views). Run g7, the grade's record run on the development build
of the same design, wrote its rows of ``runs/signoff.csv``, and run r13's
grade equals it byte for byte.

3.2 Targets and Results
-----------------------

The grade's targets are the specification's (mainmast_wsr Specification and
Plan, section 13). Its figures come from run g7, the record run of release
1.3's design, and from the own checks on that layout (run record
release_1_3). They are given in the following table.

============================== ============================ ======================================== =============================
Target                         Specification                Measured                                 Source
============================== ============================ ======================================== =============================
Setup, func and bist           625 ps, slack >= 0, SS with  +21.3 ps in each of func and bist, shift signoff, run g7
                               OCV                          +2,233.8 ps
Hold                           slack >= 0, FF               +9.1 ps in every mode                    signoff, run g7
Port budgets                   270 ps west, 330 ps east, as met, worst port path +39.9 ps east and   signoff slack, runs g3 and g7
                               at 1.5 GHz                   +108.5 ps west
Port registers from the mean   31 ps (5% of the period, own 12.8 ps over all corners (own report     signoff,
                               check 30 ps)                 10.7 ps)                                 ``scripts/clock_report.tcl``,
                                                                                                     run g7
Clock skew, insertion delay    own report                   32.1 ps (22.0 ps fast), 289.4 ps mean    ``scripts/clock_report.tcl``,
                                                            (SS)                                     run g7
Clock trunks                   each within 10% of its span  25 trunks within 1.10 (bist_0 1.00)      ``scripts/clock_trunks.tcl``,
                                                                                                     run g7
Static IR drop                 3% per rail, 3.74 mW a macro VDD 2.08%, VSS 2.69% at 150.9 mW         signoff, run g7
SLVT share                     at most 35% of cells         32.7%                                    ``scripts/check_vt``, run g7
Readout latency, cycles        at most 4 cycles, scan lag   assertion passes, 1,565 cycles and       bench at 625 ps, run g7
                               (cycles - 64) x 24 <=        36,024, 1,152
                               36,864, readout 1,152
BIST                           36 macros within             5,126 cycles (3.2 us), macros 8, 17, 30, bench bist and bist_fault at
                               40,000 cycles at 1.6 GHz,    35 named                                 625 ps, run g7
                               failing macro named
Collars                        no test logic on read data,  36 macros pass, macro path slack         ``scripts/check_collar``,
                               one 2:1 mux on each input,   +18.5 ps setup and +30.4 ps hold at      run g7
                               macro slack >= 0             worst (estimates)
Scan chains                    16, within 5%                16 of 706 to 707 flops, flushed          ``tools/scan_flush``, run g7
Function                       release 1.2's                final netlist equal to revision 1's RTL  ``make
                                                            without the grade's define               check-grade-function``,
                                                                                                     run g7
Outline, pins                  release 1.1's                die 290.20 x 151.47 um, LEF checked      signoff goals, run g7
                                                            against 1.1's by ``make
                                                            check-grade-views``
Spares and revision            as release 1.1's plan,       1,125 spares, worst register 13.0 um     ``scripts/check_spares``,
                               METAL_REVISION 1             from a cluster, bits wired 0001          run g7
Equivalence, mutants, coverage as at 1.5 GHz                equivalent, 28 of 30 and 19 of 20, 100%  signoff, run g7
                                                            of lines and branches
Power                          estimate                     150.9 mW, 134.7 mW of it the macros      signoff, run g7
============================== ============================ ======================================== =============================

3.3 What Moved from Release 1.2
-------------------------------

Release 1.2's revision 1 (runs y and z, per mode from its sign-off's slack
check rerun on the same database) is compared with the 1.6 GHz grade (run
g7) in the following table.

==================================== ========================================== ==========================================
Figure                               Release 1.2, 666.7 ps                      Release 1.3, 625 ps
==================================== ========================================== ==========================================
Setup slack, func / bist / shift     +26.8 / +26.8 / +2,249.4 ps                +21.3 / +21.3 / +2,233.8 ps
Hold slack, func / bist / shift (FF) +6.2 / +6.2 / +6.2 ps                      +9.1 / +9.1 / +9.1 ps
Port registers from the mean         12.2 ps                                    12.8 ps
Clock skew (sign-off)                26.2 ps                                    31.1 ps
Insertion delay (sign-off mean, SS)  276.7 ps                                   292.5 ps
SLVT share                           27.9%                                      32.7%
Cells synthesized / placed           66,244 / 77,757                            68,394 / 81,653
Cell area                            11,795 um2                                 12,224 um2
Hold buffers                         2,352                                      3,801
Power                                141.0 mW                                   150.9 mW
Static drop VDD, VSS                 2.08%, 2.57%                               2.08%, 2.69%
Wire length                          776,539 um                                 785,120 um
Utilization, placed, whole           64.8%                                      66.2%
Utilization, placed, AV0 to AV6      62.2, 68.6, 69.2, 71.1, 66.2, 64.5, 52.1%  63.6, 70.1, 70.1, 72.3, 67.3, 66.8, 52.9%
Utilization, placed, south and north 73.5%, 72.4%                               75.2%, 74.0%
Utilization, routed                  66.5%                                      69.0%
==================================== ========================================== ==========================================

The routed utilization is the cell area over the area beside the macros.
The grade's changes and the path family that each serves are given in
mainmast_wsr Specification and Plan, section 13.3, and in run record
release_1_3.

4 Power Recovery of the Grade, Release 1.4
==========================================

4.1 Layout
----------

The grade's routed layout of run g8f (``make floorplan-picture GRADE=1g6``)
is shown in the following picture. The white lines are the clock: the root
under the ``clk`` pin, the one common trunk along the north strip with its
split, the avenue taps above AV0 to AV6 with the clusters of gate clones and
stage buffers beside each (the white squares), and each avenue tap's leg
south to its macro tap in the middle row, which feeds the macros' own
buffers. The branches below the clones are the tree builder's and are drawn
with the cells.

.. figure:: ../runs/grade_layout.png
   :width: 90%

   Routed layout of the 1.6 GHz grade of release 1.4, run g8f.

4.2 Sign-off
------------

The grade's figures come from run g8f, the record run of release 1.4's
design (``make grade THREADS=8`` and ``signoff run
signoff/mainmast_wsr_1g6.toml --record``, SIGNOFF PASS with 28 checks), and
from the own checks on that layout (run record power_recovery).

Release 1.4 is commit ``dbfa78f``, which holds the design, layout and
identity record of commit ``4e84f8f`` with the grade's proof against
revision 1's RTL closed. ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
on a fresh clone of it (run s14, 141 minutes, its first 25 beside CI) gives
SIGNOFF PASS with the release bars for release 1.2's base (29 checks,
30 minutes after a 6-minute layout), its revision 1 (30 checks, 30 minutes
with the change) and the 1.4 grade (29 checks, the lock and the record among
them, layout 5 minutes, sign-off and own checks 64 minutes). Every own check
passes, and the base, revision and grade equal their identity records (run
record power_recovery, section 6). Run r14 is release 1.4's release run of
the grade.

4.3 Targets and Results
-----------------------

The grade's targets are the specification's (mainmast_wsr Specification and
Plan, sections 13 and 13.5). The figures of run g8f are given in the
following table.

============================ ========================== ============================================ =============================
Target                       Specification              Measured                                     Source
============================ ========================== ============================================ =============================
Logic power                  power less 134.64 mW at    12.89 mW (147.53 mW in all)                  signoff power and goals,
                             most 14.62 mW                                                           run g8f
Cell area                    at most 12,224 um2         11,888 um2                                   signoff goals, run g8f
Setup, every mode            +15 ps or more at sign-off +19.4 ps func and bist, +2,231.5 ps shift    signoff slack, run g8f
Hold, every mode             +8 ps or more at sign-off  +8.8 ps                                      signoff slack, run g8f
Hold buffers                 aimed at 1,900 or fewer    1,850                                        cells named hold*, run g8f
SLVT share                   at most 35%                30.8%                                        ``scripts/check_vt``, run g8f
Static drop                  3% per rail                VDD 1.51%, VSS 1.98%, north strip (where the signoff ir, run g8f
                                                        clones stand) 8.1 and 9.4 mV worst, as in
                                                        run g7
Port registers from the mean 31 ps (own check 30 ps)    9.7 ps (own report 6.4 ps)                   signoff clocks,
                                                                                                     ``scripts/clock_report.tcl``,
                                                                                                     run g8f
Macro clock lead             40 ps slow, 30 ps fast     27.8 to 47.0 ps slow, 22.8 to 33.0 ps fast   ``scripts/clock_report.tcl``,
                                                                                                     run g8f
Clock trunks                 each within 10% of its     10 trunks within 1.09                        ``scripts/clock_trunks.tcl``,
                             span                                                                    run g8f
Function                     release 1.2's              equal to the grade's RTL (own proof, clones  ``make check-equivalence
                                                        merged after their enables are proved equal) GRADE=1g6``, ``make
                                                        and to revision 1's RTL without the define   check-grade-function``,
                                                        (packed arrays joined in the reference, bank run g8f's netlist
                                                        gates written as their enables)
Own checks                   every one passes           reset, scan flush, Vt, clock report,         ``make grade-checks``,
                                                        collars, spares, flow check in every mode,   ``grade-views``,
                                                        trunks, identity, gating probe, name faults, ``check-grade-views``,
                                                        clone enable fault, function against         run g8f
                                                        revision 1 with its fault, packing faults,
                                                        views pass
============================ ========================== ============================================ =============================

4.4 What Moved from Release 1.3
-------------------------------

The figures that moved from release 1.3 are given in the following table.

=========================================== ========================================== ==========================================
Figure                                      Release 1.3 (run g7)                       Release 1.4 (run g8f)
=========================================== ========================================== ==========================================
Logic power, clock                          5.65 mW                                    5.17 mW
Logic power, registers                      6.46 mW                                    3.75 mW
Logic power, combinational and hold buffers 4.08 mW                                    3.91 mW
Logic power                                 16.25 mW                                   12.89 mW
Leakage                                     0.49 mW                                    0.48 mW
Hold buffers                                3,801                                      1,850
Hold buffers, register to register          1,537                                      916
Hold buffers, scan input                    1,226                                      507
Hold buffers, macro input                   714                                        294
Hold buffers, port register                 115                                        129
Hold buffers, output port                   206                                        4
Clock buffers (clock cells without gates)   1,061                                      1,732
Clock gates                                 10                                         69 clones of 30 gates
Clock wire length                           28,422 um                                  30,454 um
Setup slack, func / bist / shift            +21.3 / +21.3 / +2,233.8 ps                +19.4 / +19.4 / +2,231.5 ps
Hold slack, every mode (FF)                 +9.1 ps                                    +8.8 ps
Clock skew (sign-off)                       31.1 ps                                    30.2 ps
Insertion delay (sign-off, SS)              292.5 ps                                   306.5 ps
Port registers from the mean                12.8 ps                                    9.7 ps
SLVT share                                  32.7%                                      30.8%
Cells synthesized / placed                  68,394 / 81,653                            65,145 / 76,540
Cell area                                   12,224 um2                                 11,888 um2
Static drop VDD, VSS                        2.08%, 2.69%                               1.51%, 1.98%
Utilization, placed, whole                  66.2%                                      64.7%
Utilization, placed, AV0 to AV6             63.6, 70.1, 70.1, 72.3, 67.3, 66.8, 52.9%  61.9, 68.4, 69.3, 70.7, 65.7, 65.1, 51.9%
Utilization, placed, south and north        75.2%, 74.0%                               73.6%, 72.2%
Utilization, routed                         69.0%                                      68.3% (north strip 79.0%)
=========================================== ========================================== ==========================================

The clock wire and the hold buffer classes come from
``scripts/hold_classes.tcl`` and a wire sum of the clock nets on the final
databases, and the utilization from ``scripts/check_floorplan.tcl`` on the
placed and final DEFs. The hold buffers by domain pair are given in run
record power_recovery. The bank gates saved 3.4 mW of the 4.7 mW derived,
because part of an ungated branch is its trunk and first level, which still
run (run record power_recovery, section 3).

5 Closed and Open Items
=======================

5.1 Release 1.4
---------------

Release 1.4 closed the following items.

* The grade's limits, with the logic power and cell area goals copied in.
* Run g7 measured by group, domain, clock level, bank, hold pair, common
  path and Vt (run record power_recovery, section 1, with
  ``scripts/power_groups`` and ``scripts/hold_pairs.tcl``).
* The power recovery, specified with its targets, clock structure, gates,
  derivation and power estimate (mainmast_wsr Specification and Plan,
  section 13.5).
* The power estimate after the tree (``make grade-power-estimate``), within
  0.2% of run g7's sign-off and seen to fail without activity.
* One common trunk with every gate cloned at the avenue taps and the macro
  taps on them, 20 register bank gates behind the grade's define, chains by
  avenue, and the tap correction on the placement's estimate.
* The record run g8f with SIGNOFF PASS (logic power 12.89 mW, cell area
  11,888 um2, setup +19.4 ps, hold +8.8 ps, 1,850 hold buffers, SLVT 30.8%,
  drop 1.51% and 1.98%), and every own check of the grade.
* The grade's equivalence with its gates merged after their enables are
  proved equal, seen failing with one clone's enable tied high.
* The grade's final netlist proved equal to revision 1's RTL without the
  define (``make check-grade-function``). The words of the two packed arrays
  are joined in the reference under their packed names, and the 20 bank
  gates, which revision 1's RTL lacks, are written as the enables that the
  proof reads them as. The proof was seen failing with both clones of the
  settings gate tied high, and the joining was seen failing on four bad
  inputs (Tools of the Flow, section 4.3).
* The scripts that follow cells by name, each seen failing on a renamed or
  missing cell (``make check-grade-names``).
* The gate probe on the new gates (``make check-grade-gating``), seen
  failing with a gate held open.
* The new identity record ``eco/grade_1_4.txt``.
* The review findings 34 to 38 (mainmast_wsr Design Review).
* The picture of the grade's layout.
* The whole ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh
  clone of commit ``dbfa78f`` (run s14), with base, revision 1 and grade
  SIGNOFF PASS with the release bars, every own check passing and the time
  of each part printed.
* CI in two lanes side by side, 15 minutes alone on this machine (commit
  ``a99088f``) and 25 minutes beside run s14 (commit ``dbfa78f``), within
  the 30-minute aim.

Release 1.4 leaves the following items open. The release 1.3 list below
stands.

* The function proof's fault in its final form (both clones of the settings
  gate, commit ``2efb9ec``) was run on run g8f's netlist, not inside a whole
  ``make signoff``. That run used its earlier form (the last decision's
  gate), which the proof left without an answer and so failed.
* The bank gates saved 3.4 mW of the 4.7 mW derived (run record
  power_recovery, section 3).
* The hold repair still keeps buffers of its earlier rounds. About 605 of
  the 1,850 are needed at the final extraction.
* The routed north strip is 79.0% full with the clones and delays.

5.2 Release 1.3
---------------

Release 1.3 closed the following items.

* The 1.6 GHz grade, specified in mainmast_wsr Specification and Plan,
  section 13, with CAPABILITY naming the function and one revision sequence
  for both grades in sections 5.1 and 10.7.
* Release 1.2 timed at 625 ps, with its failing endpoints grouped by path
  family (run g0).
* The grade's own changes in files of its own: carry-save correlator sums
  behind its define, tap delays corrected on the global routes, SLVT cells
  with slack to spare returned to LVT, and a stage on the routed database
  that mends bist-mode setup by swapping eight LVT cells to their SLVT twins.
* The grade's sign-off with ``--record`` (run g7) and with ``--release`` on
  a fresh clone (run r13), both SIGNOFF PASS, and every own check on its
  layout.
* Its function, proved equal to release 1.2's revision 1.
* Identity records for release 1.2's revision and for the grade.
* Section 3 of the review table.
* CI with the grade's bench at 625 ps and its layout through detailed
  routing.
* The collar and floorplan checks, mended where the grade's netlist showed
  false failures (inputs of a mux sharing a source, a chain ending on a flop
  that also drives a port). Each still fails on a real fault.

Release 1.3 leaves the following items open.

* Hold buffers rose from 2,352 to 3,801, and 468 of them come from the
  second repair after the taps are moved on the global routes.
* The energy scanner's squares are the grade's worst family (+21.3 ps), with
  no change of their own.
* The trunk of bist_0 runs straight in the grade's placement, but no change
  would keep it so in another placement beyond the trunk check.
* The repair's own power recovery changed no cell, so the Vt recovery is a
  script of the project's.
* With ``bist_start`` held at 1, the flow check's timer times some cells by
  slower conditional arcs than sign-off does (one path -4.9 ps there against
  +21.3 ps at sign-off in run g5). The bist stage mends that path rather than
  the difference between the two timers.

5.3 Release 1.2
---------------

Release 1.2 closed the following items.

* DISAGREE in decision record bit 23 at METAL_REVISION 1, specified in
  mainmast_wsr Specification and Plan (sections 4.6, 5.1 and 10.7), made as
  a patch in ``eco/`` and a script on release 1.1's routed base, which the
  ECO stage first proves equal to release 1.1's.
* Its sign-off with its own configuration (frozen, zero cell changes,
  equivalence, RTL check, bench and gatesim at revision 1).
* The spare ledger and the bench faults.
* Section 2 of the review table.
* The revision's views, with the LEF equal to release 1.1's.

Release 1.2 leaves the following items open.

* The router moved 120 neighbouring nets, which were not held.
* No spare flop rule is exercised, since the change needs none.

5.4 Releases 1.0 and 1.1
------------------------

Releases 1.0 and 1.1 closed the following items.

* The specification (mainmast_wsr Specification and Plan), the interface
  (mainmast_wsr Interface), the review table (mainmast_wsr Design Review),
  the integration notes (mainmast_wsr Integration Notes) and the BIST and
  scan description (mainmast_wsr Memory BIST and Scan).
* The reference model with its tolerance run.
* The RTL of every unit at full size, frozen but for the CAPABILITY field of
  release 1.1 (mainmast_wsr Specification and Plan, section 12).
* The self-checking testbench with twelve runs, all passing.
* Constraints for the three modes.
* The flow from synthesis to GDS with the designed floorplan, power grid,
  scan swap and stitching, port fences, spare cell clusters and revision
  cells, and the planned clock trunk with a buffer at each macro, with timing
  closed in every mode at both corners.
* The static drop within 3%.
* The collar rule, measured (run record collar_check).
* A metal revision made by script on the routed base and signed off against
  it (run record metal_revision).
* The hand-off views with their checks.
* The project's own checks (floorplan, clock, collars, spares and revision
  cells, clock gate activity, Vt mix, four-state reset, scan flush,
  equivalence).
* The sign-off record (``runs/signoff.csv``, rows of run y for the base and
  revision 1).

The following items are open and listed.

* Two mutants of the scan-side clock gate survive the sign-off's count,
  since its bench may read only the ports. ``make check-gating`` sees both,
  and the flag mutant of the peak tracker changes no output (mainmast_wsr
  Memory BIST and Scan, section 3).
* Paths between clock gates share only the root, and most hold buffers lie
  on them (run record hold_repair, section 6).
* The static drop on VSS is 2.57% at the macro trunk's east split buffer.
* The clock trunks are balanced on placement estimates, and the global
  router may still lengthen one (``clock_trunk_bist_0`` runs 183 um for a
  150 um span in run w).
* The testbench's METAL_REVISION define cannot differ from the RTL's in one
  sign-off build, so a mismatch is caught only where the testbench runs on a
  netlist (gatesim of the revision).
* The drc deck runs on 96 of the die's 480 windows, as the command samples
  them.
* No ATPG patterns or fault-coverage figure are delivered (mainmast_wsr
  Memory BIST and Scan, section 2).

6 Continuous Integration and Build Targets
==========================================

6.1 Continuous Integration
--------------------------

The test command, which CI runs, is ``make ci``. It builds the layout at full
size from a clean folder to GDS and runs ``signoff run
signoff/mainmast_wsr.toml --only
lock,design,bench,coverage,mutants,placement,goals`` on it. It then runs the
following steps.

* ``signoff run --early`` on the placed DEF.
* The floorplan and scan check (``scripts/check_floorplan.tcl``).
* The routed design against ``signoff/pending`` (``scripts/check_flow.tcl``),
  and ``scan_en`` timed to every SE pin in shift
  (``scripts/check_scan_enable.tcl``) with its fault.
* The equivalence of the routed netlist with the RTL.
* The collar check (``scripts/check_collar``) and the spare and revision cell
  check (``scripts/check_spares``) on the final database.
* The clock gate probe (``tests/gating``).
* The revision's bench with its faults.
* Revision 1, made on the base that CI has built, with the base identity,
  the revision's identity against release 1.2 and the spare checks.
* The 1.6 GHz grade's bench at 625 ps with its faults, its clock gate probe
  and the packing's faults (``make ci-grade-bench``).
* The grade's layout to GDS with its identity against ``eco/grade_1_4.txt``,
  flow check, scan enable check, early sign-off and equivalence (``make
  ci-grade-route``).
* The square's layout to GDS with its identity against
  ``eco/square_1_5.txt``, floorplan check with the square, scan enable
  check, early sign-off and equivalence (``make ci-square-route``).

The steps run in three lanes side by side, the base with its revision
(``CI_BASE_STEPS``), the grade with the benches (``CI_GRADE_STEPS``) and the
square (``CI_SQUARE_STEPS``). Each lane runs its steps in order, and each
layout is built in a build folder of its own (``build/ci``,
``build/ci_grade``, ``build/ci_square``). Each lane's log is printed when all
have ended, with the time of each step. CI passed its 14 steps in 21
minutes alone on a fresh clone of commit ``1cdd019`` with an empty HOME, the
grade's lane the longest at 20 minutes and the square's at 18. Earlier, with two lanes, CI passed its 13 steps in 15
minutes on this machine alone (commit ``a99088f``).

6.2 Build Targets
-----------------

The make targets are given in the following table.

======================================== ======================================================================
Target                                   Action
======================================== ======================================================================
``make ci``                              the test command that CI runs (section 6.1)
``make signoff``                         rebuilds the base, grade and square to GDS side by side from a clean
                                         checkout, runs the whole sign-off and the own checks of release 1.2's
                                         base and revision, the grade and the square, and prints the time of
                                         each part. ``SIGNOFF_FLAGS=--release`` or ``--record`` go to the
                                         sign-off command
``make eco-signoff``                     makes metal revision 1 on the routed base (``make eco``) and signs it
                                         off with ``signoff/mainmast_wsr_metal1.toml``, as part of ``make
                                         signoff``
``make views``                           writes the hand-off views (GDS, LEF, Liberty at the slow and fast
                                         corners, one SPEF, netlist, SDC of each mode, scan chain description)
``make check-views``                     checks the hand-off views
``make view-record``                     lists the views with their checksums
``make eco-sources``                     writes the revision's patched sources
``make check-base``                      runs the base identity check, and ``make check-base-faults`` shows it
                                         failing
``make eco-views check-eco-views``       write and check the revision's views and hold them to the base's
``make check-spares-faults``             with ``make check-eco-spares-faults`` and ``make
                                         check-eco-bench-faults``, shows the checks and the bench failing on
                                         damaged inputs
``make grade``                           builds the 1.6 GHz grade to GDS
``make grade-checks``                    runs the grade's own checks: reset, scan flush, equivalence with its
                                         RTL and with revision 1's, Vt share, clock report, trunks, collars,
                                         spares, flow check, identity against ``eco/grade_1_3.txt``
``make grade-views check-grade-views``   write the grade's views and hold its LEF to release 1.1's
``make grade-families FAMILY_RUN=...``   groups a sign-off run's endpoints by path family
``make check-grade-bench-faults``        runs the bench's faults on the grade's sources at 625 ps
``GRADE=1g6``                            taken by any target, to work on the grade's variant
``make square``                          builds the square derivative to GDS, with ``make square-hold-eco``
                                         after detailed routing
``make square-signoff``                  signs off the square and runs ``make square-checks``: reset, scan
                                         flush, both equivalences with the function proof's fault, gate
                                         probe, Vt share, clock report, trunks, collars, spares, floorplan
                                         with the square and its fault, flow check, views
``make check-square-identity``           holds the square's layout to ``eco/square_1_5.txt``
``make square-views check-square-views`` write and check the square's views
``make square-power-estimate STAGE=...`` typical-corner power of a stage of the square's layout
``GRADE=square``                         taken by any target, to work on the square's variant
``make bench``                           runs the testbench (``tests/run_bench.sh``)
``make cases``                           regenerates ``tests/cases`` from the reference model
other targets                            ``make synth``, ``make place``, ``make route``, ``make gds``, ``make
                                         checks``, ``make floorplan-picture``, ``make pin-table``, ``make
                                         power-modes``
======================================== ======================================================================

6.3 Tools
---------

The project needs the machine's EDA installation: the sign-off command
``signoff``, OpenROAD-flow-scripts with the ASAP7 platform in
``$FLOW_HOME``, openroad, Verilator, Yosys, KLayout's Python module in
``$PYTHON_EXE`` for the floorplan picture, and Python 3 with NumPy. The
synthesis, layout, simulation and equivalence programs are named in Tools of
the Flow, which lists their versions and the steps each one runs.

7 Layout of the Repository
==========================

The folders of the repository are given in the following table.

================ ====================================================================================
Folder           Contents
================ ====================================================================================
``rtl/``         SystemVerilog RTL, one module per file, file list ``rtl/files.f``
``sim/``         simulation models of the SRAM macro, the clock gate cell and the tie cells
``tb/``          the self-checking testbench and its run list (``tb/README.rst``)
``tests/``       case generator, generated cases, the clock gate probe, the spare check's fault
                 scripts, and the revision's fault patches
``eco/``         the change of release 1.2 as a patch, and the checksums of release 1.1's base,
                 release 1.2's revision, the grade of releases 1.3 and 1.4 and the square of
                 release 1.5
``model/``       bit-exact reference model and channel model
``constraints/`` SDC by mode
``flow/``        layout flow configuration and hooks
``tools/``       tool-specific scripts and their README
``scripts/``     the project's own checks and view scripts
``signoff/``     sign-off configurations of the base, of metal revision 1, of the 1.6 GHz grade
                 and of the square derivative, common settings, locked limits and pending list
``doc/``         specification, interface, review table, integration notes, BIST and scan
                 description, release history
``runs/``        table of runs and run records
================ ====================================================================================

8 Square Derivative, Release 1.5
================================

8.1 Layout
----------

The square's routed layout of run sq15 (``make floorplan-picture
GRADE=square``) is shown in the following picture. The 36 macros stand in
nine columns of four, the sample store in the west, the soft stores in the
east and S16, S17, C8 and G8 in the middle column. The white lines are the
clock: the root under the ``clk`` pin, the common trunk along the north strip
with its west and east splits, the avenue taps above AV0 to AV5 with their
clusters of gate clones, and each avenue tap's leg south to its macro tap
between the second and third macro rows.

.. figure:: ../runs/square_layout.png
   :width: 70%

   Routed layout of the square derivative of release 1.5, run sq15.

8.2 Sign-off
------------

The square's figures come from run sq15, the record run of release 1.5
(``make square THREADS=8`` and ``signoff run signoff/mainmast_wsr_square.toml
--record``, SIGNOFF PASS with 28 checks), and from the own checks on that
layout (run record square_derivative).

Release 1.5 is commit ``c832439``. ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` on a fresh clone of it (run s15, 142 minutes, 22 of them beside
CI) built the base, grade and square side by side in 8 minutes and gave
SIGNOFF PASS with the release bars for release 1.2's base (28 checks, 24
minutes), its revision 1 (29 checks, 30 minutes with the change), the 1.4
grade (28 checks, 30 minutes beside release 1.2's own checks) and the square
(28 checks, 30 minutes beside the grade's own checks), then ran the square's
own checks (18 minutes). Every own check passes, and the base, revision, grade
and square equal their identity records. The clone stood outside the project's
folder, so the lock check had nothing to compare and reported N/A there; it
passed in the record run sq15. The square's figures of run s15 equal run
sq15's.

8.3 Targets and Results
-----------------------

The square's targets are the specification's (mainmast_wsr Specification and
Plan, section 14). The figures of run sq15 are given in the following table.

============================ ========================== ============================================ =============================
Target                       Specification              Measured                                     Source
============================ ========================== ============================================ =============================
Die                          at most 43,957 um2, sides  209.844 x 209.250 um, 43,910 um2, sides      signoff goals, floorplan
                             within 1%                  within 0.28%                                 check, run sq15
Logic power                  power less 126.0 mW at     12.17 mW (138.17 mW in all); 11.85 mW        signoff power and goals,
                             most 15.0 mW               estimated after the tree                     ``make square-power-estimate``
Setup, every mode            +20 ps or more at sign-off +26.3 ps func and bist, +2,231.3 ps shift    signoff slack, run sq15
Hold, every mode             +6 ps or more at sign-off  +7.6 ps                                      signoff slack, run sq15
Hold buffers                 aim of about 1,890         2,407 kept, 657 needed at +10 ps             ``scripts/hold_pairs.tcl``
Utilization by region        about 65% sized, 78%       57.0% (AV5) to 75.9% (AV1) placed, 63.1% in  floorplan check, run sq15
                             placed                     all
SLVT share                   at most 35%                28.9%                                        ``scripts/check_vt``
Static drop                  3% per rail                VDD 2.53%, VSS 2.19%                         signoff ir, run sq15
Port registers from the mean 33 ps (own check 30 ps)    8.2 ps (own report 3.2 ps slow, 5.6 ps fast) signoff clocks, clock report
Clock trunks                 each within 10% of its     9 trunks within 1.09                         ``scripts/clock_trunks.tcl``
                             span
Spares                       about 1.5%, every register 1.49%, within 11.79 um, spread 3.62 um at    ``scripts/check_spares``
                             within about 30 um         most
Scan                         16 chains within 5%        706 and 707 flops                            scan flush, floorplan check
Memory BIST                  within 40,000 cycles       5,126 cycles                                 signoff goals, run sq15
Function                     release 1.2's              equal to its RTL, and to revision 1's RTL    ``make check-equivalence
                                                        without the define, with its fault           GRADE=square``, ``make
                                                                                                     check-square-function``
Own checks                   every one passes           every one of ``make square-checks`` passes   run sq15
============================ ========================== ============================================ =============================

8.4 What Differs from the 2:1 Part
----------------------------------

The square is compared with run w's layout, rebuilt from this checkout, in
run record square_derivative, section 7. Its registers draw 2.5 mW less with
the bank gates, its clock takes 1,739 cells against 1,093 and 34,715 um of
wire against 27,620 um, its insertion delay is 322.0 ps against 276.7 ps at
the slow corner, and its VDD drop 2.53% against 2.08%.

8.5 Closed and Open Items
-------------------------

Release 1.5 closes the square derivative: specification section, floorplan
and its trials, layout, sign-off with the record and release bars, own
checks, views, integration notes and the BIST and scan description. The
following items stay open.

- Of the 2,407 hold buffers, 657 are needed at the final extraction at +10
  ps, and the total is 27% over the aim; the repair on the routed database
  adds about five buffers for each end under its margin, and why was not
  traced (run sq15).
- AV2's trunk is 1.09 of its span, one point under the check's limit (run
  sq15).
- 17 flops of scan chain 14 and five write data multiplexers of the collars
  of G5 to G7 stand in AV4, across the G0 to G7 columns (run sq15).
- Bist times two peak tracker paths at least 24 ps slower than func at
  placement, and the cause was not traced (run sq15).
- The use of M6 over each column group was not measured.
- The items of release 1.4 (section 5.1) stand.

9 Scan Enable Timed in Shift, after Release 1.5
===============================================

9.1 Change
----------

From commit 1257dba on, the shift mode holds only ``test_mode`` by case
analysis. ``scan_en`` has the 2.5 ns input budget of the scan and BIST pins in
shift and is timed from its pin to the SE pin of each of the 11,308 scan
flops, setup at the slow corner and hold at the fast one, in every part; the
scan flops' D and SI paths are both timed at the shift clock. func and bist
still hold ``scan_en`` low. In release 1.5 and earlier, ``scan_en`` was held
high in shift as well, so no path from it was timed in any mode (run record
scan_enable, section 1). The layout flow's constraints keep their values, so
every layout is unchanged and equals its identity record.
``scripts/check_scan_enable.tcl`` (``make check-scan-enable``) holds every SE
pin to a timed path from ``scan_en`` with non-negative slack, and fails with no
pin timed on the constraints of release 1.5.

9.2 Sign-off
------------

Run sc1 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit
d2b95a2, on layouts rebuilt from that commit. It gave the following figures
for the shift mode; every other figure of the four parts equals its record
(sections 2.3, 4.3 and 8.3), and ``runs/signoff.csv`` changed only in the
timed endpoints (up by the 11,308 SE pins) and the exceptions (8 to 7).

============ ============= ============== ================ ================
Part         Verdict       Setup, shift   scan_en setup,   scan_en hold,
                           (SS, sign-off) slow (own check) fast (own check)
============ ============= ============== ================ ================
base         SIGNOFF PASS  +757.6 ps      +734.4 ps        +49.7 ps
revision 1   SIGNOFF PASS  +758.3 ps      +734.4 ps        +49.7 ps
grade        SIGNOFF PASS  +743.5 ps      +715.5 ps        +30.9 ps
square       SIGNOFF PASS  +581.9 ps      +551.8 ps        +42.2 ps
============ ============= ============== ================ ================

The worst setup path of the shift mode at the slow corner now runs from
``scan_en`` to an SE pin in every part. The own check reads the flow's
extraction, sign-off its own. ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` on a fresh clone of commit ``99c754f`` (run sc2, 139 minutes) gave
SIGNOFF PASS with the release bars for all four parts, with run sc1's figures
and every own check passing.

9.3 Open Items
--------------

- The scan-enable tree is the one that the flow's repair built on the
  high-fanout net. Its deepest branch passes 20 to 26 cells and takes about
  1.7 ns at the slow corner, within the budget but not balanced (run sc1).
- The scan shift simulation holds ``scan_en`` high, so the change into and out
  of capture is judged by timing alone.
