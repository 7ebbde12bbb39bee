.. ----------------------------------------------------------------------------
.. release_1_3.rst    release 1.3, the 1.6 GHz grade
.. ----------------------------------------------------------------------------

=======================
Release 1.3 Run Record
=======================

1 Release 1.2 at 625 ps
=======================

Before any change, release 1.2's routed revision 1 (the database of runs y
and z, rebuilt here byte for byte) was timed with the grade's constraints
(run g0): ``signoff run signoff/mainmast_wsr_1g6.toml -D variant=metal1
--only slack,clocks``, every mode at SS with OCV and at FF, on the
sign-off's own extraction. ``make grade-families`` then groups the endpoints
by path family (``scripts/path_families``) and finds the avenue tap of each
register's clock (``scripts/clock_taps.tcl``). The sign-off's verdict was::

  fail setup/func/SS: -0.014916 ns (at least 0), u_scan_read.buffer[55]$_DFF_P_/QN
       to u_energy.square[6][12]$_DFF_P_/D; 126 of 25235 endpoints miss, by 0.4847 ns in all
  PASS  clocks       15 of 15 items passed
  figures: period_ns=0.625 setup_slack_ns=-0.014916 hold_slack_ns=0.006199

The families are given in the following table, setup at SS in func mode and
hold at FF. Bist mode gives the same endpoints and figures, since the two
modes differ only in the constant on ``bist_start``, which stops at its
synchronizer. Shift mode passes with +2,249 ps of setup. The worst endpoint
of each family is given with the taps of its launch and capture registers
and the clock skew between them (capture less launch, SS); a dash is a port.
The port families are timed at the unchanged budgets, 270 ps west and
330 ps east.

========== ======= ========= =============== =============== ======== ==============
Family     Failing Worst, ps Launch tap      Capture tap     Skew, ps Hold at FF, ps
========== ======= ========= =============== =============== ======== ==============
correlator 75      -11.3     correlator_av1s correlator_av1s -0.4     +9.2
energy     39      -14.9     scan_read_av3   energy_av3      -1.7     +9.8
macro      0       +38.0     ungated_av5     scan_read_av5   +2.7     +9.5
west       0       +114.5    --              ungated_av0              +23.1
east       3       -3.4      --              ungated_av6n             +14.0
bist       0       +43.1     bist_3_av5      ungated_av4n    -4.1     +11.1
decision   9       -8.9      energy_av5n     decision_av5    -9.6     +9.0
readout    0       +8.5      readout_av5     readout_av5     -0.3     +9.8
reset      0       +20.2     ungated_av4n    decision_av5    +1.0     +16.5
scan       0       +44.5     --              energy_av3               +6.2
other      0       +397.6    ungated_av5     ungated_av5     +1.0     +15.2
========== ======= ========= =============== =============== ======== ==============

The 126 failing endpoints lie in four families. The correlator's are the
lane's stage-1 quad sums behind the replica's coefficient registers, the
energy scanner's the squares behind the scan read buffer, the decision's
the agreement flags behind the energy position, launched 9.6 ps late from
the energy tap of AV5 into the decision tap, and the east port's the three
readout registers that ``e_ready`` enables. The macro paths keep +38.0 ps,
and hold is the release's +6.2 ps, at a scan input. The port registers lie
within 12.2 ps of the mean, under the 31 ps of the sign-off's bar at
625 ps. The trunk of ``bist_0`` runs 179.9 um for a span of 149.7 um
(``scripts/clock_trunks.tcl``).

2 Runs of the Grade
===================

Each run is a full layout of the grade from its own synthesis, signed off
with ``--only slack,clocks`` (g1 to g4) or whole (g5 and g7), and each added
one change to the one before. They are given in the following table; slack is
over all modes, setup at SS and hold at FF, and SLVT is the share of the
final cells.

===== ================================================ ======== ======= ======= ====== ========
Run   Change                                           Setup,   Hold,   Clock   SLVT   Hold
                                                       ps       ps      skew,          buffers
                                                                        ps
===== ================================================ ======== ======= ======= ====== ========
g0    release 1.2's routed revision 1, timed at 625 ps -14.9    +6.2    26.2    27.9%  2,352
g1    the grade's constraints and flow variant, the    +22.3    +8.4    25.2    31.4%  2,948
      revision 1 sources unchanged
g2    carry-save quad sums in the correlator lane      +23.6    +8.7    28.2    34.6%  3,333
g3    tap delays corrected on the global routes,       +22.4    +9.0    29.4    36.5%  3,801
      then repaired
g4    SLVT cells with 60 ps to spare back to LVT       +21.3    +9.1    31.1    32.7%  3,801
g5    g4's scripts with the supplies of new cells      +21.3    +9.1    31.1    32.7%  3,801
      connected after global routing, THREADS=8;
      the flow check's bist mode misses by 4.9 ps
g6    a setup repair under bist_start = 1 after        --       --      --      --     3,885
      global routing; the flow check still misses
      by 3.1 ps, so the repair was taken out again
g7    g5 with bist-mode setup mended by Vt swaps on    +21.3    +9.1    31.1    32.7%  3,801
      the routed database (record run)
===== ================================================ ======== ======= ======= ====== ========

Run g1 shows that the flow alone, repairing against 625 ps from synthesis
on, closes every family that run g0 failed. The remaining changes serve the
families as follows.

- **Correlator.** The lane's stage 1 added its four products in two adders in
  series. The grade's lane adds them in two carry-save rows and one
  carry-propagate adder (``rtl/wsr_correlator_lane.sv``, behind
  WSR_GRADE_1G6), with no new register, so the scan lag stays at 1,565
  cycles. Repair brings every failing path to its margin, so the worst
  quad-sum endpoint moved little (+22.3 to +23.6 ps), while the median
  quad-sum slack rose from 308.7 to 341.1 ps. In run g1 the worst
  correlator path ran from tap ``correlator_av3n`` into ``correlator_av2n``
  with -6.3 ps of skew. After the taps were balanced on the global routes
  (run g3) the worst ran inside ``correlator_av4n`` with +0.4 ps.
- **Decision.** Run g1 launched the worst decision path from
  ``energy_av5s`` 15.6 ps after its capture tap ``decision_av5``; in run g3
  the worst lies inside ``peak_av3`` with -0.4 ps, +31.8 ps of slack.
- **BIST.** At sign-off bist mode times the same paths as func mode, and
  run g5 passed there with +21.3 ps. The flow's own check, which times each
  mode at the slow corner on its own extraction, gave bist mode -4.9 ps on
  one path from ``u_correlator.g_group[1].replica_samples[133]`` to a
  quad sum of lane 7, which it times at +19.1 ps in func mode on the same
  wires: with ``bist_start`` held at 1 two cells of the path take slower
  conditional arcs (an AO32 gives 61.8 ps in place of 49.7 ps), and with the
  pin left free the path has +19.1 ps again. A setup repair under that
  constant after global routing (run g6) found nothing to mend on the
  global-route estimates and left -3.1 ps, so it was taken out. The fix is
  a stage on the routed database (``flow/eco_bist_1g6.tcl``, ``make
  grade-bist-eco``): timed in bist mode at the slow corner, the LVT cells of
  each path under 5 ps take their SLVT twins, of the same footprint, so no
  wire changes. Six cells were swapped (five FAx1 and an AO22 of the
  path), and the flow check then gives bist +5.2 ps, func +16.4 ps and
  shift +2,232.0 ps, hold +9.0 ps. The
  trunk of ``bist_0`` that ran 179.9 um for 149.7 um in release 1.2 runs
  103.8 um for 103.4 um in the grade's placement, and every trunk of 20 um
  or more lies within 10% of its span (``make check-grade-trunks``, which
  fails on release 1.2's revision: ``bist_0`` 1.20, ``bist_1_east`` 1.24,
  ``scan_read_east`` 1.11). The placed design's worst bist path is -0.2 ps
  with ideal clocks, within 5% of the period.
- **Ports.** The east port's three failing registers of run g0 meet the
  budget with +39.9 ps in run g3, the west port keeps +108.5 ps, and the
  port registers lie within 12.8 ps of the mean (sign-off) and 10.7 ps (own
  report) in run g4, against the bar of 31 ps.
- **Macro paths.** The worst macro path keeps +28.3 ps (run g3) at SS, and
  the collar check measures every macro path (section 4).
- **Hold at FF.** +6.2 ps in release 1.2, +9.1 ps in runs g4, g5 and g7, with
  3,801 hold buffers against 2,352. The second repair after the taps are
  moved on the global routes adds 468 of them.
- **Vt mix.** Repair against 625 ps raised SLVT to 36.5% in run g3, over the
  35% allowed. The flow's own power recovery step stops with two corners
  loaded, since it reports power without naming one, and the repair's
  power recovery changed no cell on this database. ``flow/vt_recover.tcl``
  swaps each SLVT cell whose output keeps 60 ps of setup slack to its LVT
  twin of the same footprint, timing each swap and taking back those that
  leave under 45 ps: 3,103 cells, 38 taken back, SLVT 32.7%, setup and hold
  unchanged. The energy scanner's squares are now the worst family, +21.3
  ps.

Placed timing of the grade, with scan flops, clock gates, OCV and
uncertainty and ideal clocks, is +12.8 ps in func, -0.2 ps in bist and
+2,274 ps in shift (``make timing GRADE=1g6``), within 5% of 625 ps before
the tree is built. Global routing ends with one gcell edge one track over
its adjusted capacity and free tracks left on it, so no edge is short of
tracks.

3 Sign-off of Run g7
====================

Run g7 is a clean build of the grade (``make grade THREADS=8``) from the
commit's scripts, with the bist-mode stage on the routed database (eight
cells to SLVT, flow check in bist +5.2 ps), signed off with ``signoff run
signoff/mainmast_wsr_1g6.toml --record`` in 26 minutes. Run g5, the same
build without that stage, had given the same figures at sign-off.
The last lines of its report read::

  PASS  bench        15 of 15 items passed, 374 s
  PASS  slack        54 of 54 items passed, 406 s
  PASS  coverage     3 of 3 items passed, 445 s
  PASS  clocks       15 of 15 items passed, 771 s
  PASS  power        3 of 3 items passed, 820 s
  PASS  rtl          7 of 7 items passed, 843 s
  PASS  ir           2 of 2 items passed, 1063 s
  PASS  drc          3 of 3 items passed, 1189 s
  PASS  gatesim      24 of 24 items passed, 1362 s
  PASS  mutants      3 of 3 items passed, 1490 s
  PASS  goals        7 of 7 items passed, 0 s
  figures: bench_lanes=24 bench_scan_cycles=1565 bench_readout_cycles=1152 bench_bist_cycles=5126
    synth_cells=68394 cell_area_um2=12224 wire_length_um=7.8512e+05 power_mw=150.89
    period_ns=0.625 setup_slack_ns=0.021278 hold_slack_ns=0.009078 scan_lag_rate=36024
  SIGNOFF PASS mainmast_wsr_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench ran its twelve runs at 625 ps (``+period_ns=0.625`` in each) on the
revision 1 sources with the grade's define, unchanged, and on the
synthesized and final netlists from four starts each. Mutants were caught
28 of 30 and 19 of 20; the survivors are release 1.2's (the scan-side clock
gate's two, seen by ``make check-gating``, and the peak tracker's flag).
The RTL check rests 63 of 36,772 compare points, the correlator replicas'
negative-tap counts, on 20,000 random cycles, as at 1.5 GHz. Static drop is
2.08% on VDD and 2.69% on VSS at 150.9 mW, with each macro taken at 3.74 mW
(estimates). The drc deck ran on 96 of the die's 480 windows.

4 Own Checks of Run g7
======================

``make grade-checks`` on run g7's layout gave the following lines.

=================== ====================================================================
Check               Result
=================== ====================================================================
four-state reset    X-RESET PASS on the final netlist
scan flush          SCAN FLUSH PASS, 16 chains of 706 to 707 flops
equivalence         EQUIVALENCE PASS against the grade's RTL and defines
function            EQUIVALENCE PASS against revision 1's RTL without WSR_GRADE_1G6
Vt share            VT PASS: SLVT 32.7% of 81653 cells, limit 35.0%
clock report        insertion 289.4 ps mean (SS), 184.5 ps (FF); skew 32.1 ps, 22.0 ps;
                    port registers within 10.7 ps and 9.0 ps of the mean
collars             COLLAR CHECK PASS; macro paths +18.5 ps setup, +30.4 ps hold at worst
                    (estimates)
spares              SPARES CHECK PASS; revision bits wired 0001; worst register 12.98 um
                    from a cluster
flow check          FLOW CHECK PASS in func, bist and shift; 0 router violations
clock trunks        TRUNK CHECK PASS, 25 trunks within 1.10 of their span
identity            BASE IDENTITY PASS against ``eco/grade_1_3.txt``
views               GRADE VIEWS CHECK PASS; LEF equal to release 1.1's; Liberty within
                    3 ps of the routed block at both corners
=================== ====================================================================

The grade's own checks found two faults of their own on the way. The collar
check took the inputs of a mux as free of each other where synthesis had fed
two of them from one register (the BIST write enable behind two hold
buffers, and a write enable beside its OR with the read enable), and failed
two pins whose muxes were sound; it now follows buffers and one gate fed by
registers, and still fails a copy of the netlist with a BIST enable in a
functional term. The floorplan check failed chain 8, whose last flop also
drives the port ``bist_fail_macro[5]`` through the inverter shared with
``scan_out[8]``; it now asks for ``scan_out`` among the chain's end loads, and
still fails a copy of the placed DEF with ``scan_out[8]`` cut off.

5 Views
=======

``make grade-views check-grade-views`` wrote the grade's hand-off views from
run g7's database and checked them: the LEF against the grade's routed DEF
and against release 1.1's (byte-equal to the 1.5 GHz base's LEF), each
corner's Liberty against the routed block's own arcs (952 arcs at each
corner, none beyond 3 ps), and the scan chain description against the
netlist. The views and their checksums are listed in
runs/release_1_3_views.rst::

  LIBERTY PASS: 952 arcs compared at slow, 0 beyond 3 ps or unmatched
  LIBERTY PASS: 952 arcs compared at fast, 0 beyond 3 ps or unmatched
  SCAN VIEW PASS: build/flow/views_1g6/mainmast_wsr_scan_chains against build/flow/views_1g6/mainmast_wsr.v
  LEF equal to release 1.1's
  GRADE VIEWS CHECK PASS

6 Continuous Integration
========================

``HOME= bash .ci/run`` on a fresh clone of commit e4582c0 passed all 13 steps
in 25 minutes, run beside the release run. The grade's two steps gave::

  PASS  ci-grade-bench
  FLOW CHECK PASS (func)
  FLOW CHECK PASS (bist)
  FLOW CHECK PASS (shift)
  EQUIVALENCE PASS (.../build/ci/layout/results/asap7/mainmast_wsr/1g6/5_route.v, 23 s)
  PASS  ci-grade-route
  13 passed, 0 failed

7 Release Run
=============

Run r13 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone
of commit e4582c0 beside the specification's lock, with an empty build
folder. It took 98 minutes, and ``make signoff`` printed the time of each
part::

  release 1.2 base layout: 4 min
  release 1.2 base sign-off: 24 min
  release 1.2 revision 1 layout and sign-off: 29 min
  release 1.2 own checks: 2 min
  1.6 GHz grade layout: 5 min
  1.6 GHz grade sign-off and own checks: 31 min

Each configuration passed with the release bars, the lock and record among
its checks::

  SIGNOFF PASS mainmast_wsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mainmast_wsr_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mainmast_wsr_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base equalled release 1.1's, revision 1 release 1.2's and the grade run
g7's (``BASE IDENTITY PASS (3 files)`` against ``eco/base_1_1.txt``,
``eco/revision_1_2.txt`` and ``eco/grade_1_3.txt``), and every own check of
release 1.2 and of the grade passed, the flow check in each mode among them.
The pending lists were empty.

8 Not Checked
=============

The grade's power, static drop and macro paths rest on the macro's
typical-only timing view and the specification's assumed macro power, and
are estimates. The drc deck ran on 96 of the die's 480 windows. The bist
stage mends the one path that the flow check's timer times slower under
``bist_start`` = 1, not the difference between that timer and sign-off's.
No ATPG patterns are delivered for the grade.
