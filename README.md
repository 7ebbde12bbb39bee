<!-- ----------------------------------------------------------------------------
  README.md    mainmast_wsr write-splice recovery engine
----------------------------------------------------------------------------- -->

# mainmast_wsr

mainmast_wsr is the write-splice and partial-sector recovery engine of a
hard-disk controller SoC. It captures a retried sector's samples and soft values
into 36 on-block SRAM macros, scans the sector for the splice that an
interrupted write left, and streams the soft values to the LDPC decoder with the
old-data span erased or replaced by the last good read. It is one flat block in
ASAP7 at 1.5 GHz with memory BIST and full scan, built with LANES = 24
correlator lanes. The SoC carries two instances, one per actuator's read
channel (doc/integration.rst). A speed grade at 1.6 GHz with the same
function, outline and pins, release 1.3, serves a read channel of 3.2 GS/s
(doc/plan.rst, section 13), and release 1.4 recovers a fifth of its logic
power with clock gates at the avenue taps and on the holding register banks
(section 13.5).

![Floorplan of the routed layout](runs/floorplan.png)

The picture shows the routed layout of run w (`make floorplan-picture`). The
36 macros stand in six back-to-back column pairs, the sample store S0 to S17
in blue, the retry's soft values C0 to C8 in red and the last good read's
G0 to G8 in green, with the avenues AV0 to AV6 between the pairs and the north
and south strips above and below the macro rows. Registers are coloured by the
unit in their instance name and every other cell by the unit of the registers
that it feeds, as the legend gives. The 75 clusters of spare cells are the
pink marks along the avenues and strips. The white lines are the clock trunk
on M6 and M7: the root under the `clk` pin, a trunk for each clock domain
along the north strip with its taps above the avenues, and the macro trunk
across the middle row.

## Releases

A release is named by its commit. The releases are given in the following
table.

| Release | Grade | Commit | CAPABILITY | Verdict | Runs | What changed |
|---|---|---|---|---|---|---|
| 1.0 | 1.5 GHz | `32508aa` | VERSION 1 | SIGNOFF PASS with `--release` | q (record), r (release) | first release (runs/release.rst) |
| 1.1 | 1.5 GHz | `c220982` | VERSION 2, METAL_REVISION 0 | SIGNOFF PASS with `--release` | w (record), x (release) | 75 spare cell clusters, revision cells for METAL_REVISION, a rehearsed metal revision, trunk spacing on M6 (runs/release_1_1.rst, runs/release_1_1_views.rst) |
| 1.2 | 1.5 GHz | `9f1781e` | VERSION 2, METAL_REVISION 1 | base and revision SIGNOFF PASS with `--release` | y (record), z (release) | metal revision 1 on release 1.1's base layers: DISAGREE in decision record bit 23 (runs/release_1_2.rst, runs/release_1_2_views.rst) |
| 1.3 | 1.6 GHz | `e4582c0` | VERSION 2, METAL_REVISION 1 | base, revision and grade SIGNOFF PASS with `--release` | g7 (record), r13 (release) | new base layers at 625 ps from revision 1's sources, with release 1.1's outline and pins (runs/release_1_3.rst) |
| 1.4 | 1.6 GHz | `dbfa78f` | VERSION 2, METAL_REVISION 1 | base, revision and grade SIGNOFF PASS with `--release`; every own check passes | g8f (record), r14 and s14 (release) | power recovery of the grade: one shared trunk with the clock gates cloned at the avenue taps, 20 register bank gates, scan chains by avenue (runs/power_recovery.rst) |

Release 1.2 keeps release 1.1's base layers, and its RTL, model, bench,
cases and layout scripts are release 1.1's. The change is a patch
(eco/disagree.patch) that make applies to a copy of the sources, and a
script on the routed base (flow/eco_disagree.tcl) that builds the new logic
from spare gates. A release is built from a fresh clone at its commit, with
an empty build folder, by the command that made its release run:

    git clone REPOSITORY mainmast-wsr && cd mainmast-wsr
    git checkout dbfa78f          # release 1.4, e4582c0 for 1.3, 9f1781e for 1.2, c220982 for 1.1, 32508aa for 1.0
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make views-only check-views view-record
    make grade-views check-grade-views    # releases 1.3 and 1.4

Each release was signed off beside the lock of its day. Releases 1.0 to 1.2
were signed off against `signoff/mainmast_wsr.limits.toml`; release 1.3 also
against `signoff/mainmast_wsr_1g6.limits.toml` as it stood at its commit and
the locked testbench (`tb/`, `model/`, `tests/gen_cases.py`,
`tests/run_bench.sh`, `eco/disagree.patch`); release 1.4 against the same
files with the grade's limits of commit e44da11, which add the logic power
and cell area goals and fix the power's mode as func. Rebuilt beside a later lock, an earlier release's lock
check reports the files that were locked after it (for release 1.2, the
grade's limits), and its other checks stand.

At release 1.2, `make signoff` builds the base at METAL_REVISION 0 and signs
it off, checks that its database, DEF and GDS equal release 1.1's
(eco/base_1_1.txt; the GDS with its header dates masked), makes revision 1
on it (`make eco`), signs that off with signoff/mainmast_wsr_metal1.toml and
runs every own check on both. `make eco-views check-eco-views` then writes
the revision's hand-off views and holds them to the base's. Release 1.1's
commit still builds release 1.1 alone.

The grade of release 1.4 replaces release 1.3's in the build: it keeps the
grade's define, configuration and flow variant, so the checkout at 1.4 builds
the 1.4 grade and checks it against `eco/grade_1_4.txt`. Release 1.3 stays
buildable from commit e4582c0, and a metal revision of a release 1.3 part is
made from that commit, on release 1.3's base, with `eco/grade_1_3.txt`
(doc/plan.rst, section 10.7). The 1.5 GHz base and revision 1 are unchanged,
and their identity checks hold in `make signoff` and CI.

At release 1.3, `make signoff` does all of that and then builds the
1.6 GHz grade from revision 1's patched sources with the grade's define
(`make grade`), signs it off with `signoff/mainmast_wsr_1g6.toml`, runs the
grade's own checks (`make grade-checks`, among them its identity against
`eco/grade_1_3.txt`) and prints the time of each part.

**Release 1.3** is commit `e4582c0`. `make signoff SIGNOFF_FLAGS=--release
THREADS=8` on a fresh clone of it (run r13, 98 minutes) gives **SIGNOFF PASS**
with the release bars for all three configurations: release 1.2's base
(29 checks, 24 minutes after a 4-minute layout), its revision 1 (30 checks,
29 minutes with the change), and the 1.6 GHz grade (29 checks, the record
and lock among them; layout 5 minutes, sign-off and own checks 31 minutes).
Every own check passes, and the base, revision and grade layouts equal their
identity records (runs/release_1_3.rst, runs/release_1_3_views.rst). Run
g7, the grade's record run on the development build of the same design,
wrote its rows of runs/signoff.csv, and run r13's grade equals it byte for
byte.

**Release 1.2** is commit `9f1781e`. `make signoff SIGNOFF_FLAGS=--release`
on a fresh clone of it (run z) gives **SIGNOFF PASS** with the release bars
for both configurations: the base (29 checks, figures equal to release 1.1's)
and revision 1 against the routed base (30 checks, the record and lock among
them, 0 cells added, removed, resized or moved, 135 nets rerouted). Every own
check passes, and the hand-off views were built from run z's database and
pass their checks (runs/release_1_2.rst, runs/release_1_2_views.rst). Run y,
the record run on commit 276be10 (the design of 1.2), wrote
runs/signoff.csv, and its databases equal run z's byte for byte. The
figures below come from run w (release 1.1) and run y unless the table names
another source.

## Targets and results

The targets are the specification's. Each figure names the run that made it.
Run w is the clean build of release 1.1's design, whose sign-off wrote
runs/signoff.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and bist | 666.7 ps, slack >= 0, SS with OCV | +26.8 ps over all modes and corners (flow: func +22.8 ps, bist +12.3 ps) | signoff, run w |
| Hold | slack >= 0, FF | +6.4 ps | signoff, run w |
| Shift | 5.0 ns | +2,240 ps | scripts/check_flow.tcl, run w |
| Port registers from the mean clock | 30 ps (sign-off: 5% of the period) | 12.2 ps over all corners (own script 11.5 ps) | signoff, run w |
| Clock skew, insertion delay | own report | 24.8 ps (17.5 ps fast), 273.1 ps mean (SS) | scripts/clock_report.tcl, run w |
| Clock structure | trunk from the north edge, branch down each avenue | root at the clk pin, 53 avenue taps, a buffer at each macro | run w |
| Hold buffers | repair at the cause | 2,352 | flow logs, run w |
| Routing | no overflow, no DRC | 0 edges short of tracks, 0 router violations, drc and lvs pass | signoff, run w |
| Static IR drop | 3% per rail | VDD 2.08%, VSS 2.57% at 141.0 mW | signoff, run w |
| SLVT share | at most 35% of cells | 28.0% | scripts/check_vt, run w |
| Spare cells | about 1.5% of placed cells, clusters of 10 to 15, every register within about 30 um | 1,125 cells (1.45%) in 75 clusters of 15, worst register 13.1 um from a cluster | scripts/check_spares, run w |
| Release 1.2 in metal alone | base layers, pins and outline of 1.1 unchanged | 0 cells added, removed, resized or moved; 135 nets rerouted (15 changed, 120 neighbours); 5 spare gates used; LEF equal to 1.1's | signoff frozen and goals, scripts/check_spares, run y |
| Release 1.2 changed paths | setup SS, hold FF, every mode | setup +61.7 ps, hold +81.5 ps at worst | make eco-paths, run y |
| Release 1.2 hold | slack >= 0, FF | +6.2 ps (setup +26.8 ps, port skew 12.2 ps) | signoff, run y |
| Correlator lanes | 8 to 24 | 24 | bench workload, `FIGURE lanes` |
| Scan, end mark to first beat | (cycles - 64) x W <= 36,864 | 1,565 cycles, 36,024 | bench workload |
| Readout of one sector | 1,152 cycles | 1,152 | bench workload |
| Readout latency | at most 4 cycles | assertion in wsr_readout, passes | bench, all runs |
| Splice tolerance | +/-8 samples at nominal SNR | 99.98% of 5,000 sectors at 12 dB | runs/model_tolerance.rst |
| BIST time | 36 macros within 40,000 cycles | 5,126 cycles, all pass | bench bist, goal |
| BIST identifies a failing macro | by number | macros 8, 17, 30, 35 in turn, bridged word found | bench bist_fault |
| Collars (test requirement 2) | no test logic on read data, one 2:1 mux on each input, macro slack >= 0 | 36 macros pass; macro path slack +82.2 ps setup, +16.2 ps hold at worst (estimates) | scripts/check_collar, run w |
| Cells | about 80,000 planned | 65,768 synthesized, 77,757 placed | signoff, run w |
| Utilization | 62% at the start | 64.8% placed, 66.5% routed | scripts/check_floorplan.tcl and signoff, run w |
| Outline | about 2:1, fixed at RTL freeze, die area at most 43,957 um2 | die 290.20 x 151.47 um (43,956 um2) | signoff placement and goals, run w |
| Scan chains | 16, ordered by placement, lengths within 5% | 16 of 706 to 707 flops, flushed; 75 spare flops apart | tools/scan_flush, run w |
| Equivalence | netlist equal to RTL | equivalent (signoff equiv and rtl, own job) | signoff, run w |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the two scan-gate survivors are seen by `make check-gating` | signoff, run w |
| Coverage | 90% of lines and branches | 100% of 1,048 lines, 100% of 359 branches | signoff, run w |
| Power | estimate | 141.0 mW, 126.0 mW of it the macros | signoff, run w |

The macro's timing view is typical only, and its power is the specification's
assumed 3.5 mW a macro. Sign-off reads a copy of the kit's macro view without
its placeholder power (scripts/macro_power_view), so that the 3.5 mW is
counted once; figures on macro paths, power and IR drop are estimates.

## Release 1.4: power recovery of the 1.6 GHz grade

![Routed layout of the 1.6 GHz grade, release 1.4](runs/grade_layout.png)

The picture shows the grade's routed layout of run g8f (`make
floorplan-picture GRADE=1g6`). The white lines are the clock: the root under
the `clk` pin, the one shared trunk along the north strip with its split,
the avenue taps above AV0 to AV6 with the clusters of gate clones and stage
buffers beside each (the white squares), and each avenue tap's leg south to
its macro tap in the middle row, which feeds the macros' own buffers. The
branches below the clones are the tree builder's and are drawn with the
cells.

The grade's targets are the specification's (doc/plan.rst, sections 13 and
13.5). Its figures come from run g8f, the record run of release 1.4's
design (`make grade THREADS=8` and `signoff run
signoff/mainmast_wsr_1g6.toml --record`: SIGNOFF PASS, 28 checks), and the
own checks on that layout (runs/power_recovery.rst).

**Release 1.4** is commit `dbfa78f`: the design, layout and identity record
of commit 4e84f8f, with the grade's proof against revision 1's RTL closed.
`make signoff SIGNOFF_FLAGS=--release THREADS=8` on a fresh clone of it (run
s14, 141 minutes, its first 25 beside CI) gives **SIGNOFF PASS** with the
release bars for release 1.2's base (29 checks, 30 minutes after a 6-minute
layout), its revision 1 (30 checks, 30 minutes with the change) and the 1.4
grade (29 checks, the lock and the record among them; layout 5 minutes,
sign-off and own checks 64 minutes). Every own check passes,
and the base, revision and grade equal their identity records
(runs/power_recovery.rst, section 6).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Logic power | power less 134.64 mW at most 14.62 mW | 12.89 mW (147.53 mW in all) | signoff power and goals, run g8f |
| Cell area | at most 12,224 um2 | 11,888 um2 | signoff goals, run g8f |
| Setup, every mode | +15 ps or more at sign-off | +19.4 ps func and bist, +2,231.5 ps shift | signoff slack, run g8f |
| Hold, every mode | +8 ps or more at sign-off | +8.8 ps | signoff slack, run g8f |
| Hold buffers | aimed at 1,900 or fewer | 1,850 | cells named hold*, run g8f |
| SLVT share | at most 35% | 30.8% | scripts/check_vt, run g8f |
| Static drop | 3% per rail | VDD 1.51%, VSS 1.98%; north strip, where the clones stand, 8.1 and 9.4 mV worst, as in run g7 | signoff ir, run g8f |
| Port registers from the mean | 31 ps (own check 30 ps) | 9.7 ps (own report 6.4 ps) | signoff clocks, scripts/clock_report.tcl, run g8f |
| Macro clock lead | 40 ps slow, 30 ps fast | 27.8 to 47.0 ps slow, 22.8 to 33.0 ps fast | scripts/clock_report.tcl, run g8f |
| Clock trunks | each within 10% of its span | 10 trunks within 1.09 | scripts/clock_trunks.tcl, run g8f |
| Function | release 1.2's | equal to the grade's RTL (own proof, clones merged after their enables are proved equal) and to revision 1's RTL without the define (packed arrays joined in the reference, bank gates written as their enables) | make check-equivalence GRADE=1g6, make check-grade-function, run g8f's netlist |
| Own checks | every one passes | reset, scan flush, Vt, clock report, collars, spares, flow check in every mode, trunks, identity, gating probe, name faults, clone enable fault, function against revision 1 with its fault, packing faults, views pass | make grade-checks, grade-views, check-grade-views, run g8f |

The figures that moved from release 1.3 are given in the following table.

| Figure | Release 1.3 (run g7) | Release 1.4 (run g8f) |
|---|---|---|
| Logic power: clock, registers, combinational with hold buffers | 5.65, 6.46, 4.08 mW | 5.17, 3.75, 3.91 mW |
| Logic power, leakage | 16.25 mW, 0.49 mW | 12.89 mW, 0.48 mW |
| Hold buffers | 3,801 | 1,850 |
| Hold buffers: register to register, scan input, macro input, port register, output port | 1,537, 1,226, 714, 115, 206 | 916, 507, 294, 129, 4 |
| Clock buffers (clock cells without gates), clock gates | 1,061, 10 | 1,732, 69 clones of 30 gates |
| Clock wire length | 28,422 um | 30,454 um |
| Setup slack, func / bist / shift | +21.3 / +21.3 / +2,233.8 ps | +19.4 / +19.4 / +2,231.5 ps |
| Hold slack, every mode (FF) | +9.1 ps | +8.8 ps |
| Clock skew, insertion (sign-off, SS) | 31.1 ps, 292.5 ps | 30.2 ps, 306.5 ps |
| Port registers from the mean | 12.8 ps | 9.7 ps |
| SLVT share | 32.7% | 30.8% |
| Cells synthesized / placed | 68,394 / 81,653 | 65,145 / 76,540 |
| Cell area | 12,224 um2 | 11,888 um2 |
| Static drop VDD, VSS | 2.08%, 2.69% | 1.51%, 1.98% |
| Utilization, placed, whole | 66.2% | 64.7% |
| Utilization, placed, AV0 to AV6 | 63.6, 70.1, 70.1, 72.3, 67.3, 66.8, 52.9% | 61.9, 68.4, 69.3, 70.7, 65.7, 65.1, 51.9% |
| Utilization, placed, south and north | 75.2%, 74.0% | 73.6%, 72.2% |
| Utilization, routed | 69.0% | 68.3% (north strip 79.0%) |

Clock wire and hold buffer classes come from scripts/hold_classes.tcl and a
wire sum of the clock nets on the final databases; utilization from
scripts/check_floorplan.tcl on the placed and final DEFs. The hold buffers
by domain pair are in runs/power_recovery.rst. The bank gates saved 3.4 mW
of the 4.7 mW derived, because part of an ungated branch is its trunk and
first level, which still run (runs/power_recovery.rst, section 3).

## Targets and results of the 1.6 GHz grade, release 1.3

The grade's targets are the specification's (doc/plan.rst, section 13).
Its figures come from run g7, the record run of release 1.3's design, and
the own checks on that layout (runs/release_1_3.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and bist | 625 ps, slack >= 0, SS with OCV | +21.3 ps in each of func and bist; shift +2,233.8 ps | signoff, run g7 |
| Hold | slack >= 0, FF | +9.1 ps in every mode | signoff, run g7 |
| Port budgets | 270 ps west, 330 ps east, as at 1.5 GHz | met; worst port path +39.9 ps east, +108.5 ps west | signoff slack, runs g3 and g7 |
| Port registers from the mean | 31 ps (5% of the period; own check 30 ps) | 12.8 ps over all corners (own report 10.7 ps) | signoff, scripts/clock_report.tcl, run g7 |
| Clock skew, insertion delay | own report | 32.1 ps (22.0 ps fast), 289.4 ps mean (SS) | scripts/clock_report.tcl, run g7 |
| Clock trunks | each within 10% of its span | 25 trunks within 1.10 (bist_0 1.00) | scripts/clock_trunks.tcl, run g7 |
| Static IR drop | 3% per rail, 3.74 mW a macro | VDD 2.08%, VSS 2.69% at 150.9 mW | signoff, run g7 |
| SLVT share | at most 35% of cells | 32.7% | scripts/check_vt, run g7 |
| Readout latency, cycles | at most 4 cycles; scan lag (cycles - 64) x 24 <= 36,864; readout 1,152 | assertion passes; 1,565 cycles, 36,024; 1,152 | bench at 625 ps, run g7 |
| BIST | 36 macros within 40,000 cycles at 1.6 GHz, failing macro named | 5,126 cycles (3.2 us); macros 8, 17, 30, 35 named | bench bist and bist_fault at 625 ps, run g7 |
| Collars | no test logic on read data, one 2:1 mux on each input, macro slack >= 0 | 36 macros pass; macro path slack +18.5 ps setup, +30.4 ps hold at worst (estimates) | scripts/check_collar, run g7 |
| Scan chains | 16, within 5% | 16 of 706 to 707 flops, flushed | tools/scan_flush, run g7 |
| Function | release 1.2's | final netlist equal to revision 1's RTL without the grade's define | make check-grade-function, run g7 |
| Outline, pins | release 1.1's | die 290.20 x 151.47 um; LEF checked against 1.1's by `make check-grade-views` | signoff goals, run g7 |
| Spares and revision | as release 1.1's plan, METAL_REVISION 1 | 1,125 spares, worst register 13.0 um from a cluster; bits wired 0001 | scripts/check_spares, run g7 |
| Equivalence, mutants, coverage | as at 1.5 GHz | equivalent; 28 of 30, 19 of 20; 100% lines and branches | signoff, run g7 |
| Power | estimate | 150.9 mW, 134.7 mW of it the macros | signoff, run g7 |

## What moved from release 1.2

The following table compares release 1.2's revision 1 (runs y and z, per
mode from its sign-off's slack check rerun on the same database) with the
1.6 GHz grade (run g7).

| Figure | Release 1.2, 666.7 ps | Release 1.3, 625 ps |
|---|---|---|
| Setup slack, func / bist / shift | +26.8 / +26.8 / +2,249.4 ps | +21.3 / +21.3 / +2,233.8 ps |
| Hold slack, func / bist / shift (FF) | +6.2 / +6.2 / +6.2 ps | +9.1 / +9.1 / +9.1 ps |
| Port registers from the mean | 12.2 ps | 12.8 ps |
| Clock skew (sign-off), insertion (sign-off mean, SS) | 26.2 ps, 276.7 ps | 31.1 ps, 292.5 ps |
| SLVT share | 27.9% | 32.7% |
| Cells synthesized / placed | 66,244 / 77,757 | 68,394 / 81,653 |
| Cell area | 11,795 um2 | 12,224 um2 |
| Hold buffers | 2,352 | 3,801 |
| Power | 141.0 mW | 150.9 mW |
| Static drop VDD, VSS | 2.08%, 2.57% | 2.08%, 2.69% |
| Wire length | 776,539 um | 785,120 um |
| Utilization, placed, whole | 64.8% | 66.2% |
| Utilization, placed, AV0 to AV6 | 62.2, 68.6, 69.2, 71.1, 66.2, 64.5, 52.1% | 63.6, 70.1, 70.1, 72.3, 67.3, 66.8, 52.9% |
| Utilization, placed, south and north | 73.5%, 72.4% | 75.2%, 74.0% |
| Utilization, routed (cell area over the area beside the macros) | 66.5% | 69.0% |

The grade's changes and the path family that each serves are in
doc/plan.rst, section 13.3, and runs/release_1_3.rst.

## What moved from release 1.1

The following table compares run w (release 1.1) with run y's revision 1
(release 1.2).

| Figure | Release 1.1 (run w) | Release 1.2 (run y) |
|---|---|---|
| Setup slack, overall | +26.8 ps | +26.8 ps |
| Hold slack, overall | +6.4 ps | +6.2 ps, the same path |
| New paths, setup and hold | -- | +61.7 ps, +81.5 ps |
| Port registers from the mean | 12.2 ps | 12.2 ps |
| Power | 141.0 mW | 141.0 mW |
| Static drop VDD, VSS | 2.08%, 2.57% | 2.08%, 2.57% |
| Wire length | 776,333 um | 776,539 um |
| Nets rerouted | -- | 135 |
| Spares used | 0 | 2 NOR2, 1 NAND2, 1 INVx2 (spare_av5_5), 1 AO22 and its tie-high (spare_av5_0) |
| Spares left | 975 gates, 75 flops | 970 gates, 75 flops, every register within 19.0 um of a free one of each type |

## What moved from release 1.0

The following table compares run q (release 1.0) with run w (release 1.1).

| Figure | Release 1.0 (run q) | Release 1.1 (run w) |
|---|---|---|
| Synthesized cells | 65,814 | 65,768 |
| Placed cells | 76,325 | 77,757, of them 1,125 spares |
| Cell area | 11,660 um2 | 11,795 um2, of it 126.8 um2 spares |
| Utilization, placed, whole | 64.7% | 64.8% |
| Utilization, placed, AV0 to AV6 | 63.1, 68.6, 69.5, 71.0, 66.2, 64.0, 51.2% | 62.2, 68.6, 69.2, 71.1, 66.2, 64.5, 52.1% |
| Utilization, placed, south and north | 73.3%, 72.0% | 73.5%, 72.4% |
| Hold buffers | 2,238 | 2,352 |
| Setup slack | +29.6 ps | +26.8 ps |
| Hold slack | +8.6 ps | +6.4 ps |
| Clock skew (sign-off) | 23.1 ps | 26.2 ps |
| Port registers from the mean | 9.2 ps | 12.2 ps |
| Power | 140.6 mW (clock tree 5.1) | 141.0 mW (clock tree 5.3) |
| Static drop VDD, VSS | 1.86%, 2.48% | 2.08%, 2.57% |
| SLVT share | 26.7% | 28.0% |
| Wire length | 772,314 um | 776,333 um |

The spares' own share of power is 0.14 mW, nearly all of it in the clock pins of
the 75 spare flops. The new CAPABILITY field changed synthesis and so the
placement, and with it which clock trunks the global router sent south over
the macro columns to avoid the crowded M6 of the north strip; a build without
the spares had a skew of 38.7 ps. The trunk's spacing rule now leaves M6 at
its own spacing, which brought the skew from 40.3 ps back to 26.2 ps
(runs/release_1_1.rst). Hold slack is 2.2 ps lower, at a scan input into a
BIST collar flop.

## What is closed and what is open

Release 1.4 closed: the grade's limits with the logic power and cell area
goals copied in; run g7 measured by group, domain, clock level, bank, hold
pair, common path and Vt (runs/power_recovery.rst, section 1, with
scripts/power_groups and scripts/hold_pairs.tcl); the power recovery
specified with its targets, clock structure, gates, derivation and power
estimate (doc/plan.rst, section 13.5); the power estimate after the tree
(`make grade-power-estimate`, within 0.2% of run g7's sign-off and seen to
fail without activity); one shared trunk with every gate cloned at the
avenue taps and the macro taps on them, 20 register bank gates behind the
grade's define, chains by avenue and the tap correction on the placement's
estimate; the record run g8f with SIGNOFF PASS (logic power 12.89 mW, cell
area 11,888 um2, setup +19.4 ps, hold +8.8 ps, 1,850 hold buffers, SLVT
30.8%, drop 1.51% and 1.98%); every own check of the grade;
the grade's equivalence with its gates merged after their enables are
proved equal, seen failing with one clone's enable tied high; the grade's
final netlist proved equal to revision 1's RTL without the define
(`make check-grade-function`: the words of the two packed arrays joined in
the reference under their packed names, and the 20 bank gates, which
revision 1's RTL lacks, written as the enables that the proof reads them as;
seen failing with both clones of the settings gate tied high, and the
joining seen failing on four bad inputs; tools/README.rst, section 4.3); the
scripts that follow cells by name, each seen failing on a renamed or missing
cell (`make check-grade-names`); the gate probe on the new gates
(`make check-grade-gating`, seen failing with a gate held open); the new
identity record `eco/grade_1_4.txt`; the review findings 34 to 38
(doc/design_review.rst); the picture of the grade's layout; the whole
`make signoff SIGNOFF_FLAGS=--release THREADS=8` on a fresh clone of commit
dbfa78f (run s14: base, revision 1 and grade SIGNOFF PASS with the release
bars, every own check passing, the time of each part printed); CI in two lanes side by side, 15 minutes
alone on this machine (commit a99088f) and 25 minutes beside run s14
(commit dbfa78f), within the 30-minute aim.

Release 1.4 leaves open: the function proof's fault in its final form (both
clones of the settings gate, commit 2efb9ec) was run on run g8f's netlist,
not inside a whole `make signoff`, which ran its earlier form (the last
decision's gate, which the proof left without an answer and so failed); the bank gates
saved 3.4 mW of the 4.7 mW derived (runs/power_recovery.rst, section 3), the
hold repair still keeps buffers of its earlier rounds (about 605 of 1,850
are needed at the final extraction), and the routed north strip is 79.0%
full with the clones and delays. The release 1.3 list below stands.

Release 1.3 closed: the 1.6 GHz grade, specified in doc/plan.rst (section 13,
with CAPABILITY naming the function and one revision sequence for both
grades in sections 5.1 and 10.7); release 1.2 timed at 625 ps and its
failing endpoints grouped by path family (run g0); the grade's own changes
(carry-save correlator sums behind its define, tap delays corrected on the
global routes, SLVT cells with slack to spare back to LVT, and a stage on
the routed database that mends bist-mode setup by swapping eight LVT cells
to their SLVT twins) in files of its own; the grade's sign-off with
`--record` (run g7) and with `--release` on a fresh clone (run r13), both
SIGNOFF PASS, and every
own check on its layout; its function proved equal to release 1.2's
revision 1; identity records for release 1.2's revision and the grade; the
review table's section 3; CI with the grade's bench at 625 ps and its
layout through detailed routing. The collar and floorplan checks were
mended where the grade's netlist showed false failures (inputs of a mux
sharing a source, a chain ending on a flop that also drives a port); each
still fails on a real fault. Open: hold buffers rose from 2,352 to 3,801,
468 of them from the second repair after the taps are moved on the global
routes; the energy scanner's squares are the grade's worst family
(+21.3 ps), with no change of their own; the trunk of bist_0 runs straight
in the grade's placement, with no change that would keep it so in another
placement beyond the trunk check; the repair's own power recovery changed
no cell, so the Vt recovery is a script of the project's; with `bist_start`
held at 1 the flow check's timer times some cells by slower conditional arcs
than sign-off does (one path -4.9 ps there against +21.3 ps at sign-off in
run g5), and the bist stage mends that path rather than the difference
between the two timers.

Release 1.2 closed: DISAGREE in decision record bit 23 at METAL_REVISION 1,
specified in doc/plan.rst (sections 4.6, 5.1, 10.7), made as a patch in eco/
and a script on release 1.1's routed base, which the ECO stage first proves
equal to release 1.1's; signed off with its own configuration (frozen, zero
cell changes, equivalence, RTL check, bench and gatesim at revision 1); the
spare ledger; the bench faults; the review table's section 2; the revision's
views, with the LEF equal to release 1.1's. Open: the router moved 120
neighbouring nets, which were not held; no spare flop rule is exercised,
since the change needs none.

Closed: the specification (doc/plan.rst), interface (doc/interface.rst),
review table (doc/design_review.rst), integration notes (doc/integration.rst)
and BIST and scan description (doc/test.rst); the reference model with its
tolerance run; the RTL of every unit at full size, frozen but for the
CAPABILITY field of release 1.1 (doc/plan.rst, section 12); the
self-checking testbench with twelve runs, all passing; constraints for the
three modes; the flow from synthesis to GDS with the designed floorplan,
power grid, scan swap and stitching, port fences, spare cell clusters and
revision cells, and the planned clock trunk with a buffer at each macro,
timing closed in every mode at both corners; the static drop within 3%; the
collar rule measured (runs/collar_check.rst); a metal revision made by
script on the routed base and signed off against it
(runs/metal_revision.rst); the hand-off views with their checks; the
project's own checks (floorplan, clock, collars, spares and revision cells,
clock gate activity, Vt mix, four-state reset, scan flush, equivalence); the
sign-off record (runs/signoff.csv, rows of run y for the base and revision 1).

Open and listed: two mutants of the scan-side clock gate survive the
sign-off's count, since its bench may read only the ports; `make
check-gating` sees both, and the flag mutant of the peak tracker changes no
output (doc/test.rst, section 3). Paths between clock gates share only the
root, and most hold buffers lie on them (runs/hold_repair.rst, section 6).
The static drop on VSS is 2.57% at the macro trunk's east split buffer. The
clock trunks are balanced on placement estimates, and the global router may
still lengthen one (clock_trunk_bist_0 runs 183 um for a 150 um span in run
w). The testbench's METAL_REVISION define cannot differ from the RTL's in
one sign-off build, so a mismatch is caught only where the testbench runs on
a netlist (gatesim of the revision). The drc deck runs on 96 of the die's
480 windows, as the command samples them. No ATPG patterns or
fault-coverage figure are delivered (doc/test.rst, section 2).

## Use

The test command, which CI runs, is

    make ci

It builds the layout at full size from a clean folder to GDS and runs
`signoff run signoff/mainmast_wsr.toml --only lock,design,bench,coverage,mutants,placement,goals`
on it, then `signoff run --early` on the placed DEF, the floorplan and scan
check (scripts/check_floorplan.tcl), the routed design against signoff/pending
(scripts/check_flow.tcl), the equivalence of the routed netlist with the RTL,
the collar check (scripts/check_collar), the spare and revision cell check
(scripts/check_spares) on the final database, the clock gate probe
(tests/gating), the revision's bench with its faults, revision 1 made on
the base it has built, with the base identity, the revision's identity
against release 1.2 and the spare checks, the 1.6 GHz grade's bench at
625 ps with its faults, its clock gate probe and the packing's faults
(`make ci-grade-bench`), and the grade's layout
through detailed routing with its flow check, early sign-off and
equivalence (`make ci-grade-route`). The steps run in two lanes side by
side, the base with its revision (`CI_BASE_STEPS`) and the grade with the
benches (`CI_GRADE_STEPS`), each in order and each layout in a build folder
of its own (`build/ci`, `build/ci_grade`); each lane's log is printed when
both have ended, with the time of each step. CI passed its 13 steps in 15 minutes on this
machine alone (commit a99088f, the grade's layout the longest step at 12
minutes) and in 25 minutes beside a whole sign-off run (commit dbfa78f). `make signoff`
rebuilds everything to GDS from a clean checkout and runs the whole sign-off
and the own checks (`make checks check-flow`) for release 1.2, then the
grade's (`make grade-signoff`), and prints the time of each part;
`SIGNOFF_FLAGS=--release` or `--record` go to the sign-off command. `make views` writes the hand-off views
(GDS, LEF, Liberty at the slow and fast corners, one SPEF, netlist, SDC of each
mode, scan chain description), `make check-views` checks them and
`make view-record` lists them with their checksums. `make signoff` also makes
metal revision 1 on the routed base (`make eco-signoff`: `make eco` and the
sign-off of signoff/mainmast_wsr_metal1.toml) and checks it;
`make eco-sources` writes the revision's patched sources, `make check-base`
and `make check-base-faults` run the base identity check,
`make eco-views check-eco-views` write and check the revision's views, and
`make check-spares-faults`, `make check-eco-spares-faults` and
`make check-eco-bench-faults` show the checks and the bench failing on
damaged inputs. For the grade, `make grade` builds it to GDS,
`make grade-checks` runs its own checks (reset, scan flush, equivalence with
its RTL and with revision 1's, Vt share, clock report, trunks, collars,
spares, flow check, identity against `eco/grade_1_3.txt`),
`make grade-views check-grade-views` write its views and hold its LEF to
release 1.1's, `make grade-families FAMILY_RUN=...` groups a sign-off run's
endpoints by path family, and `make check-grade-bench-faults` runs the
bench's faults on the grade's sources at 625 ps. Any target takes
`GRADE=1g6` to work on the grade's variant. CI also runs the revision's bench and its faults, and makes
the revision on the base that it has built. Other targets:
`make synth`, `make place`, `make route`, `make gds`, `make checks`,
`make floorplan-picture`, `make pin-table`, `make power-modes`, `make bench`
(tests/run_bench.sh) and `make cases` (regenerates tests/cases from the
reference model).

The project needs the machine's EDA installation: the sign-off command
`signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
openroad, Verilator, Yosys, KLayout's Python module in `$PYTHON_EXE` for the
floorplan picture, Python 3 with NumPy, and the synthesis, layout, simulation
and equivalence programs named in tools/README.rst, which lists their versions
and the steps each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, file list rtl/files.f |
| sim/ | simulation models of the SRAM macro, the clock gate cell and the tie cells |
| tb/ | the self-checking testbench and its run list (tb/README.rst) |
| tests/ | case generator, generated cases, the clock gate probe, the spare check's fault scripts, and the revision's fault patches |
| eco/ | the change of release 1.2 as a patch, and the checksums of release 1.1's base, release 1.2's revision and the grade of releases 1.3 and 1.4 |
| model/ | bit-exact reference model and channel model |
| constraints/ | SDC by mode |
| flow/ | layout flow configuration and hooks |
| tools/ | tool-specific scripts and their README |
| scripts/ | the project's own checks and view scripts |
| signoff/ | sign-off configurations of the base, of metal revision 1 and of the 1.6 GHz grade, shared settings, locked limits and pending list |
| doc/ | specification, interface, review table, integration notes, BIST and scan description |
| runs/ | table of runs and run records |
