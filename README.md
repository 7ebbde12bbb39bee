<!-- ----------------------------------------------------------------------------
  README.md    mainmast_wsr write-splice recovery engine
----------------------------------------------------------------------------- -->

# mainmast_wsr

mainmast_wsr is the write-splice and partial-sector recovery engine of a
hard-disk controller SoC. It captures a retried sector's samples and soft
values into 36 on-block SRAM macros, scans the sector for the splice that an
interrupted write left, and streams the soft values to the LDPC decoder with
the old-data span erased or replaced by the last good read. It is one flat
block in ASAP7 at 1.5 GHz with memory BIST and full scan, built with
LANES = 24 correlator lanes, and the SoC carries two instances, one per
actuator's read channel (doc/integration.rst). A 1.6 GHz grade with the same
function, outline and pins serves a read channel of 3.2 GS/s (doc/plan.rst,
section 13), and a square derivative at 1.5 GHz fits an SoC floorplan of
square slots (doc/plan.rst, section 14).

<img src="runs/floorplan.png" alt="Floorplan of the routed layout" width="480">

Routed layout of run w (`make floorplan-picture`), macros by store and cells
by unit. The key is in doc/release_history.rst, section 2.1.

## Targets and results

The targets are the specification's. Each figure names its run. Macro path,
power and IR drop figures rest on the typical-only macro view and the assumed
3.5 mW a macro, so they are estimates.

| Part | Target | Specification | Measured |
|---|---|---|---|
| 2:1 at 1.5 GHz, release 1.2 | Clock | 1.5 GHz (666.7 ps), SS with OCV | SIGNOFF PASS of base and revision 1 (run z) |
| | Setup, func and bist | slack >= 0 | +26.8 ps (run w, run y) |
| | Hold, FF | slack >= 0 | +6.4 ps (run w), +6.2 ps (run y) |
| | Power | estimate | 141.0 mW, 126.0 mW of it the macros (run w) |
| | Outline | about 2:1, die area at most 43,957 um2 | 290.20 x 151.47 um, 43,956 um2 (run w) |
| | Static IR drop | 3% per rail | VDD 2.08%, VSS 2.57% (run w) |
| | Cells | about 80,000 planned | 65,768 synthesized, 77,757 placed (run w) |
| | BIST | 36 macros within 40,000 cycles | 5,126 cycles (bench bist) |
| 1.6 GHz grade, release 1.4 | Clock | 1.6 GHz (625 ps) | SIGNOFF PASS of base, revision and grade (run s14) |
| | Setup, every mode | +15 ps or more | +19.4 ps func and bist (run g8f) |
| | Hold, every mode | +8 ps or more | +8.8 ps (run g8f) |
| | Logic power | power less 134.64 mW at most 14.62 mW | 12.89 mW, 147.53 mW in all (run g8f) |
| | Cell area | at most 12,224 um2 | 11,888 um2 (run g8f) |
| | Outline, pins | release 1.1's | LEF equal to 1.1's (`make check-grade-views`, run g8f) |
| | Static IR drop | 3% per rail | VDD 1.51%, VSS 1.98% (run g8f) |
| | Hold buffers | 1,900 or fewer | 1,850 (run g8f) |
| Square at 1.5 GHz, release 1.5 | Clock, LANES | 1.5 GHz (666.7 ps), 24 lanes | SIGNOFF PASS with `--record` (run sq15) and `--release` (run s15) |
| | Setup, hold, every mode | aim +20 ps, aim +6 ps | +26.3 ps, +7.6 ps (run sq15) |
| | Logic power, func | power_mw - 126.0 at most 15.0 mW | 12.17 mW, 138.17 mW in all (run sq15) |
| | Outline | die area at most 43,957 um2, width and height within 1% | 209.844 x 209.250 um, 43,910 um2, 0.28% (run sq15) |
| | Static IR drop | 3% per rail | VDD 2.53%, VSS 2.19% (run sq15) |
| | BIST | within 40,000 cycles | 5,126 cycles (run sq15) |
| | Cells, SLVT | about 80,000 planned, SLVT at most 35% | 75,691 of 11,739 um2, SLVT 28.9% (run sq15) |
| Every part, after 1.5 | `scan_en` in shift | 2.5 ns input, setup and hold at every SE pin | SIGNOFF PASS of all four, `--record` (run sc1) and `--release` (run sc2); setup +581.9 ps (square) to +758.3 ps; hold +30.9 ps or more, own check (run sc1) |

Every target with its figure, and what moved between releases, is in
doc/release_history.rst.

## Releases

A release is named by its commit.

| Release | Grade | Commit | CAPABILITY | Verdict | Runs | What changed |
|---|---|---|---|---|---|---|
| 1.0 | 1.5 GHz | `32508aa` | VERSION 1 | SIGNOFF PASS, `--release` | q, r | first release |
| 1.1 | 1.5 GHz | `c220982` | VERSION 2, METAL_REVISION 0 | SIGNOFF PASS, `--release` | w, x | 75 spare cell clusters, revision cells for METAL_REVISION, a rehearsed metal revision, trunk spacing on M6 |
| 1.2 | 1.5 GHz | `9f1781e` | VERSION 2, METAL_REVISION 1 | base and revision SIGNOFF PASS, `--release` | y, z | metal revision 1 on 1.1's base layers: DISAGREE in decision record bit 23 |
| 1.3 | 1.6 GHz | `e4582c0` | VERSION 2, METAL_REVISION 1 | base, revision and grade SIGNOFF PASS, `--release` | g7, r13 | new base layers at 625 ps from revision 1's sources, with release 1.1's outline and pins |
| 1.4 | 1.6 GHz | `dbfa78f` | VERSION 2, METAL_REVISION 1 | base, revision and grade SIGNOFF PASS, `--release`, every own check passes | g8f, r14 and s14 | power recovery of the grade: one common trunk with the clock gates cloned at the avenue taps, 20 register bank gates, scan chains by avenue |
| 1.5 | 1.5 GHz, square | `c832439` | VERSION 2, METAL_REVISION 1 | base, revision, grade and square SIGNOFF PASS, `--release`, every own check passes | sq15, s15 | square derivative in a 209.84 x 209.25 um die: nine macro columns, six avenues, three bump rows, hold repaired on the routed database |

The first run named is the record run, the others are release runs.

## Build and sign-off

A release is built from a fresh clone at its commit, with an empty build
folder:

    git clone REPOSITORY mainmast-wsr && cd mainmast-wsr
    git checkout c832439          # release 1.5
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make views-only check-views view-record
    make grade-views check-grade-views    # releases 1.3 to 1.5
    make square-views check-square-views  # release 1.5

Each release was signed off against the locked limits of its day:
`signoff/mainmast_wsr.limits.toml` for 1.0 to 1.2,
`signoff/mainmast_wsr_1g6.limits.toml` for 1.3 and 1.4 (at commit e44da11
for 1.4), and `signoff/mainmast_wsr_square.limits.toml` for 1.5.

The test command, which CI runs (.ci/run), is `make ci`. It builds the
layout at full size from a clean folder to GDS, runs `signoff run
signoff/mainmast_wsr.toml --only
lock,design,bench,coverage,mutants,placement,goals`, `signoff run --early`
and the project's own checks, makes revision 1 on the base, runs the 1.6 GHz
grade's bench, and builds the grade and the square to GDS, each held to its
identity record, in three lanes side by side. CI passed its 14 steps in 21
minutes alone on a fresh clone of commit 1cdd019, the grade's lane the
longest.

`make signoff` rebuilds the base, grade and square to GDS side by side from
a clean checkout, runs the whole sign-off and the own checks of release
1.2's base and revision 1, the grade and the square, each part's checks
beside the next sign-off, and prints the time of each part. Run s15, on a
fresh clone of commit c832439 with `--release`, took 142 minutes: layouts 8,
base sign-off 24, revision 30, grade 30, square 30 and the square's own
checks 18. Run sc1 (`--record`, commit d2b95a2) signed off all four again
with `scan_en` timed in shift in 137 minutes, on layouts rebuilt just before
in 9 and equal to their records, and run sc2 with `--release` on a fresh
clone of commit 99c754f in 139 (runs/scan_enable.rst).
`make views` writes the hand-off views (GDS, LEF, Liberty, SPEF, netlist,
SDC, scan chains) and `make check-views` checks them. Any target takes
`GRADE=1g6` for the grade or `GRADE=square` for the square. The other
targets are listed in doc/release_history.rst, section 6.

The project needs the machine's EDA installation: the sign-off command
`signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
openroad, Verilator, Yosys, KLayout's Python module in `$PYTHON_EXE` for the
floorplan picture, Python 3 with NumPy, and the synthesis, layout, simulation
and equivalence programs named in tools/README.rst.

## Tools

tools/README.rst lists the tools' versions and the steps each one runs.

## Closed and open

Releases 1.0 to 1.5 are closed: specification, model, RTL, testbench,
constraints, the flow to GDS, metal revision 1, the 1.6 GHz grade and its
power recovery, and the square derivative, each signed off with the release
bars. After 1.5, `scan_en` is timed in shift in every part (run sc1). The
following items are open.

- The `scan_en` tree is the repair's own, 20 to 26 cells deep, about 1.7 ns of its 2.5 ns budget (run sc1).

- The square keeps 2,407 hold buffers, 657 of them needed at the final extraction at +10 ps, 27% over its aim; its repair on the routed database adds about five buffers an end, and why was not traced (run sq15).
- The square's AV2 trunk is 1.09 of its span, one point under the limit (run sq15).
- 17 flops of the square's scan chain 14 and five collar multiplexers of G5 to G7 stand in AV4, across the G columns (run sq15).
- The square's M6 use over each column group was not measured.

- The function proof's final fault (commit 2efb9ec) was run on run g8f's netlist, not inside a whole `make signoff`.
- The bank gates saved 3.4 mW of the 4.7 mW derived (run g8f).
- The grade's hold repair keeps buffers of earlier rounds (about 605 of 1,850 needed, run g8f).
- The grade's routed north strip is 79.0% full (run g8f).
- The grade's hold buffers rose from 2,352 to 3,801 at release 1.3 (run g7), 468 of them from the second repair.
- The energy scanner's squares are the grade's worst family (+21.3 ps, run g7), with no change of their own.
- bist_0's trunk runs straight in the grade's placement, but only the trunk check would catch it bending in another.
- The repair's power recovery changed no cell, so the Vt recovery is a project script.
- With `bist_start` at 1 the flow check times some cells by slower arcs than sign-off (-4.9 ps against +21.3 ps, run g5).
- The router moved 120 neighbouring nets of revision 1, which were not held.
- No spare flop rule is exercised.
- Two mutants of the scan-side clock gate survive the sign-off's count (`make check-gating` sees both), and the peak tracker's flag mutant changes no output.
- Paths between clock gates share only the root, and most hold buffers lie on them.
- The VSS drop is 2.57% at the macro trunk's east split buffer (run w).
- The global router may still lengthen a clock trunk (clock_trunk_bist_0 183 um for 150 um, run w).
- A METAL_REVISION mismatch between bench and RTL is caught only in the revision's gatesim.
- The drc deck runs on 96 of the die's 480 windows.
- No ATPG patterns or fault-coverage figure are delivered.

The full lists, release by release, are in doc/release_history.rst,
section 5.
