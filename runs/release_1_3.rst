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
with ``--only slack,clocks`` (g1 to g4) or whole (g5), and each added one
change to the one before. They are given in the following table; slack is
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
      connected after global routing, THREADS=8
      (record run)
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
- **BIST.** At sign-off bist mode times the same paths as func mode. The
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
- **Hold at FF.** +6.2 ps in release 1.2, +9.1 ps in runs g4 and g5, with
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
