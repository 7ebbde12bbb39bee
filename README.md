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
channel (doc/integration.rst).

![Floorplan of the routed layout](runs/floorplan.png)

The picture shows the routed layout of run q (`make floorplan-picture`). The
36 macros stand in six back-to-back column pairs, the sample store S0 to S17
in blue, the retry's soft values C0 to C8 in red and the last good read's
G0 to G8 in green, with the avenues AV0 to AV6 between the pairs and the north
and south strips above and below the macro rows. Registers are coloured by the
unit in their instance name and every other cell by the unit of the registers
that it feeds, as the legend gives. The white lines are the clock trunk on M6
and M7: the root under the `clk` pin, a trunk for each clock domain along the
north strip with its taps above the avenues, and the macro trunk across the
middle row.

**Release 1.0** is commit `32508aa`, tagged `v1.0`. `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of it (run r) gives **SIGNOFF
PASS** with the release bars: 29 checks pass and five have nothing to judge,
every own check passes, and the hand-off views were built from that run's
database and pass their checks (runs/release.rst, runs/release_views.rst).
Its routed layout equals that of run q, the clean build of commit `c023099`
whose sign-off wrote runs/signoff.csv (runs/signoff_clean.rst), and its
figures equal run q's. The RTL is frozen (doc/plan.rst, section 12). The
figures below come from run q, and so from release 1.0, unless the table
names another source.

## Targets and results

The targets are the specification's. Each figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and bist | 666.7 ps, slack >= 0, SS with OCV | +29.6 ps over all modes and corners (flow: func +21.9 ps, bist +11.0 ps) | signoff, run q |
| Hold | slack >= 0, FF | +8.6 ps | signoff, run q |
| Shift | 5.0 ns | +2,249 ps | scripts/check_flow.tcl, run q |
| Port registers from the mean clock | 30 ps (sign-off: 5% of the period) | 9.2 ps over all corners (own script 6.7 ps) | signoff, run q |
| Clock skew, insertion delay | own report | 23.4 ps (14.8 ps fast), 269.7 ps mean (SS) | scripts/clock_report.tcl, run q |
| Clock structure | trunk from the north edge, branch down each avenue | root at the clk pin, 53 avenue taps, a buffer at each macro (runs/hold_repair.rst) | run q |
| Hold buffers | repair at the cause | 2,238 (8,854 in run i) | scripts/hold_classes.tcl, run q |
| Routing | no overflow, no DRC | 0 edges short of tracks, 0 router violations, drc and lvs pass | signoff, run q |
| Static IR drop | 3% per rail | VDD 1.86%, VSS 2.48% at 140.6 mW | signoff, run q |
| SLVT share | at most 35% of cells | 26.7% | scripts/check_vt, run q |
| Correlator lanes | 8 to 24 | 24 | bench workload, `FIGURE lanes` |
| Scan, end mark to first beat | (cycles - 64) x W <= 36,864 | 1,565 cycles, 36,024 | bench workload |
| Readout of one sector | 1,152 cycles | 1,152 | bench workload |
| Readout latency | at most 4 cycles | assertion in wsr_readout, passes | bench, all runs |
| Splice tolerance | +/-8 samples at nominal SNR | 99.98% of 5,000 sectors at 12 dB | runs/model_tolerance.rst |
| BIST time | 36 macros within 40,000 cycles | 5,126 cycles, all pass | bench bist, goal |
| BIST identifies a failing macro | by number | macros 8, 17, 30, 35 in turn, bridged word found | bench bist_fault |
| Collars (test requirement 2) | no test logic on read data, one 2:1 mux on each input, macro slack >= 0 | 36 macros pass; macro path slack +61.8 ps setup, +16.1 ps hold at worst (estimates) | scripts/check_collar, run q |
| Cells | about 80,000 planned | 65,814 synthesized, 76,325 placed | signoff, run q |
| Utilization | 62% at the start | 59.2% synthesized, 65.8% routed | doc/plan.rst 10.2, run q |
| Outline | about 2:1, fixed at RTL freeze, die area at most 43,957 um2 | die 290.20 x 151.47 um (43,956 um2) | signoff placement and goals, run q |
| Scan chains | 16, lengths within 5% | 16 of 706 to 707 flops, flushed | tools/scan_flush, run q |
| Equivalence | netlist equal to RTL | equivalent (signoff equiv and rtl, own job) | signoff, run q |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the two scan-gate survivors are seen by `make check-gating` | signoff, run q |
| Coverage | 90% of lines and branches | 100% of 1,048 lines, 100% of 359 branches | signoff, run q |
| Power | estimate | 140.6 mW, 126.0 mW of it the macros | signoff, run q |

The macro's timing view is typical only, and its power is the specification's
assumed 3.5 mW a macro. Sign-off reads a copy of the kit's macro view without
its placeholder power (scripts/macro_power_view), so that the 3.5 mW is
counted once; figures on macro paths, power and IR drop are estimates.

## What is closed and what is open

Closed: the specification (doc/plan.rst), interface (doc/interface.rst),
review table (doc/design_review.rst), integration notes (doc/integration.rst)
and BIST and scan description (doc/test.rst); the reference model with its
tolerance run; the RTL of every unit at full size, frozen; the self-checking
testbench with twelve runs, all passing; constraints for the three modes; the
flow from synthesis to GDS with the designed floorplan, power grid, scan swap
and stitching, port fences and the planned clock trunk with a buffer at each
macro, timing closed in every mode at both corners; hold repair traced to its
causes and cut from 8,854 to 2,238 buffers (runs/hold_repair.rst); the static
drop within 3%; the collar rule measured (runs/collar_check.rst); the hand-off
views with their checks (runs/views.rst); the project's own checks
(floorplan, clock, collars, clock gate activity, Vt mix, four-state reset,
scan flush, equivalence); the sign-off record (runs/signoff.csv, from run
q).

Open and listed: two mutants of the scan-side clock gate survive the
sign-off's count, since its bench may read only the ports; `make
check-gating` sees both, and the flag mutant of the peak tracker changes no
output (doc/test.rst, section 3). Paths between clock gates share only the
root, and 1,136 of the hold buffers lie on them (runs/hold_repair.rst,
section 6). The static drop on VSS rose from 2.15% to 2.48% at the macro
trunk's east split buffer; three other placements of it were tried and made
the clocks worse. The drc deck runs on 96 of the die's 480 windows, as the
command samples them. No ATPG patterns or fault-coverage figure are
delivered (doc/test.rst, section 2).

## Use

The test command, which CI runs, is

    make ci

It builds the layout at full size from a clean folder to GDS and runs
`signoff run signoff/mainmast_wsr.toml --only lock,design,bench,coverage,mutants,placement,goals`
on it, then `signoff run --early` on the placed DEF, the floorplan and scan
check (scripts/check_floorplan.tcl), the routed design against signoff/pending
(scripts/check_flow.tcl), the equivalence of the routed netlist with the RTL,
the collar check (scripts/check_collar) and the clock gate probe
(tests/gating). It took 15 to 17 minutes on this machine. `make signoff`
rebuilds everything to GDS from a clean checkout and runs the whole sign-off
and the own checks (`make checks check-flow`); `SIGNOFF_FLAGS=--release` or
`--record` go to the sign-off command. `make views` writes the hand-off views
(GDS, LEF, Liberty at the slow and fast corners, one SPEF, netlist, SDC of each
mode, scan chain description), `make check-views` checks them and
`make view-record` lists them with their checksums. Other targets:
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
| tests/ | case generator, generated cases and the clock gate probe |
| model/ | bit-exact reference model and channel model |
| constraints/ | SDC by mode |
| flow/ | layout flow configuration and hooks |
| tools/ | tool-specific scripts and their README |
| scripts/ | the project's own checks and view scripts |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, review table, integration notes, BIST and scan description |
| runs/ | table of runs and run records |
