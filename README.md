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
correlator lanes.

![Routed layout](runs/layout.png)

The whole sign-off of the routed layout of run i, a clean build of the whole
flow, gives **SIGNOFF PASS**: 28 checks pass and six have nothing to judge
(runs/signoff_final.rst), and the project's own checks pass on the same
layout. The RTL is frozen (doc/plan.rst, section 12). The figures below come
from run i and its whole sign-off, at commit `5dd109d`.

## Targets and results

The targets are the specification's. Each figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and bist | 666.7 ps, slack >= 0, SS with OCV | +27.8 ps over all modes and corners (flow: func +20.6 ps) | signoff, run i |
| Hold | slack >= 0, FF | +8.1 ps | signoff, run i |
| Shift | 5.0 ns | +2,231 ps | scripts/check_flow.tcl, run i |
| Port registers from the mean clock | 30 ps (sign-off: 5% of the period) | 21.3 ps over all corners (own script 9.7 ps) | signoff, run i |
| Clock skew, insertion delay | own report | 24.7 ps (27.2 ps fast), 280.1 ps mean (SS) | scripts/clock_report.tcl, run i |
| Clock structure | trunk from the north edge, branch down each avenue | root at the clk pin, 44 avenue taps, macro taps (runs/clock_trunk.rst) | run i |
| Routing | no overflow, no DRC | 0 edges short of tracks, 0 router violations, drc and lvs pass | signoff, run i |
| Static IR drop | 3% per rail | VDD 1.57%, VSS 2.15% at 140.4 mW | signoff, run i |
| SLVT share | at most 35% of cells | 22.1% | scripts/check_vt, run i |
| Correlator lanes | 8 to 24 | 24 | bench workload, `FIGURE lanes` |
| Scan, end mark to first beat | (cycles - 64) x W <= 36,864 | 1,565 cycles, 36,024 | bench workload |
| Readout of one sector | 1,152 cycles | 1,152 | bench workload |
| Readout latency | at most 4 cycles | assertion in wsr_readout, passes | bench, all runs |
| Splice tolerance | +/-8 samples at nominal SNR | 99.98% of 5,000 sectors at 12 dB | runs/model_tolerance.rst |
| BIST time | 36 macros within 40,000 cycles | 5,126 cycles, all pass | bench bist, goal |
| Cells | about 80,000 planned | 65,814 synthesized, 83,266 placed | signoff, run i |
| Utilization | 62% at the start | 59.2% synthesized, 68.7% routed | doc/plan.rst 10.2 |
| Outline | about 2:1, fixed at RTL freeze | die 290.20 x 151.47 um (43,956 um2) | doc/plan.rst 10.2 |
| Scan chains | 16, lengths within 5% | 16 of 706 to 707 flops, flushed | tools/scan_flush, run i |
| Equivalence | netlist equal to RTL | equivalent (signoff equiv and rtl, own job) | signoff, run i |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff, run i |
| Coverage | 90% of lines and branches | 100% of 1,048 lines, 100% of 359 branches | signoff, run i |
| Power | estimate | 140.4 mW, 126.0 mW of it the macros | signoff, run i |

The macro's timing view is typical only, and its power is the specification's
assumed 3.5 mW a macro. Sign-off reads a copy of the kit's macro view without
its placeholder power (scripts/macro_power_view), so that the 3.5 mW is
counted once; figures on macro paths, power and IR drop are estimates.

## What is closed and what is open

Closed: the specification (doc/plan.rst), interface (doc/interface.rst),
review table (doc/design_review.rst) and BIST and scan description
(doc/test.rst); the reference model with its tolerance run; the RTL of every
unit at full size, frozen; the self-checking testbench with twelve runs, all
passing; constraints for the three modes; the flow from synthesis to GDS with
the designed floorplan, power grid, scan swap and stitching, port fences, the
planned clock trunk with its avenue taps and the macro clock feed, timing
closed in every mode at both corners; the static drop within 3%; the
project's own checks (floorplan, clock, Vt mix, four-state reset, scan flush,
equivalence); the sign-off record (runs/signoff.csv).

Open and listed: two mutants that no port can see survive (doc/test.rst,
section 3). The clock taps are balanced at the slow corner only, so the skew
between domains differs at the fast corner and hold repair adds about 1,000
buffers (runs/clock_trunk.rst, section 4). The drc deck runs on 96 of the
die's 480 windows, as the command samples them; four more draws passed.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/mainmast_wsr.toml --only lock,design,bench,mutants,goals`,
the layout flow at full size from a clean folder through detailed routing,
`signoff run --early` on the placed DEF, the floorplan and scan check
(scripts/check_floorplan.tcl), the routed design against signoff/pending
(scripts/check_flow.tcl) and the equivalence of the routed netlist with the
RTL. `make signoff` rebuilds everything to GDS from a clean checkout and runs
the whole sign-off and the own checks; `make views` writes the hand-off views
(GDS, LEF, Liberty and SPEF per corner, netlist, SDC). Other targets:
`make synth`, `make place`, `make route`, `make gds`, `make checks`,
`make bench` (tests/run_bench.sh), `make cases` (regenerates tests/cases from
the reference model). `CLOCK_TRUNK=0` on make's command line, with a `BUILD`
folder of its own, leaves the whole clock tree to the tree builder.

The project needs the machine's EDA installation: the sign-off command
`signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
openroad, Verilator, Yosys, Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence programs named in tools/README.rst, which lists
their versions and the steps each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, file list rtl/files.f |
| sim/ | simulation models of the SRAM macro and the clock gate cell |
| tb/ | the self-checking testbench and its run list (tb/README.rst) |
| tests/ | case generator and generated cases |
| model/ | bit-exact reference model and channel model |
| constraints/ | SDC by mode |
| flow/ | layout flow configuration and hooks |
| tools/ | tool-specific scripts and their README |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, review table, BIST and scan description |
| runs/ | table of runs and run records |
