.. ----------------------------------------------------------------------------
.. integration.rst    mainmast_wsr integration notes for the SoC
.. ----------------------------------------------------------------------------

==================================
mainmast_wsr Integration Notes
==================================

1 Block
=======

mainmast_wsr is a flat hard block in ASAP7 on one clock, ``clk``, at 1.5 GHz,
or at 1.6 GHz in the speed grade of release 1.3. The SoC carries two
instances, one for each actuator's read channel. Each instance takes its
channel's detector stream at its west edge and sends soft values to that
channel's LDPC decoder from its east edge. The clock, reset, scan and BIST
pins lie on the north edge. Its function, ports and registers
are given in mainmast_wsr Specification and Plan and in mainmast_wsr
Interface, and its test in mainmast_wsr Memory BIST and Scan.

``clk`` runs at half the read channel's sample rate. The SoC places the
1.5 GHz part (release 1.2) beside a read channel of 3.0 GS/s, and the 1.6 GHz
grade (release 1.3, mainmast_wsr Specification and Plan, section 13) beside
one of 3.2 GS/s. Both parts have the outline of 290.20 x 151.47 um, the same
pins in the same order, and the same orientations, halo, layers, grid straps
and bump pattern, so one SoC floorplan takes either of them. The grade's LEF
abstract is that of release 1.1, and ``make check-grade-views`` holds the two
equal.

``make views`` writes the hand-off views from the final layout: the GDS, the
LEF abstract, Liberty timing views at the slow and fast corners, the SPEF,
the netlist, the SDC and the scan chain description. There is no
typical-corner timing view. ``make grade-views`` writes the same views for the
1.6 GHz grade from its final layout, in ``build/flow/views_1g6``, with
Liberty views at the grade's slow and fast corners.

The figures in this document come from run w (commit ``27d6608``), a clean
build of the whole flow for release 1.1 whose whole sign-off gave SIGNOFF
PASS (run record release_1_1). Each table names the source of its figures,
and every figure that rests on the macro's typical-only timing view or on the
assumed macro power is marked as an estimate.

The figures of the 1.6 GHz grade come from run g7, the record run of release
1.3. It built the layout of the committed flow with THREADS=8, and its
sign-off, ``signoff run signoff/mainmast_wsr_1g6.toml --record``, gave
SIGNOFF PASS (run record release_1_3). The grade's clock report and scan
shift simulation were run on run g7's layout too (``make grade-checks``).

2 Outline and Placement
=======================

2.1 Size
--------

The outline is fixed at RTL freeze (mainmast_wsr Specification and Plan,
section 10.2). Its figures, read from ``flow/floorplan.tcl`` and the routed
DEF of run w, are given in the following table. Coordinates in this document
are in um from the lower left corner of the die in orientation R0.

================= ========================= ============ =====================
Figure            Value                     Area, um2    Source
================= ========================= ============ =====================
Die               290.196 x 151.470         43,956       DEF DIEAREA, run w
Core              288.036 x 149.310         43,007       flow/floorplan.tcl
Core origin       (1.080, 1.080)            --           flow/floorplan.tcl
Margin            1.080 on every side       --           flow/floorplan.tcl
Rows              553 rows of 0.270, sites  --           DEF ROW, run w
                  of 0.054 (5,334 to a
                  full row)
================= ========================= ============ =====================

The 1.6 GHz grade has the same die and core, 290.196 x 151.470 um and
288.036 x 149.310 um in the sign-off of run g7. The outline is a rectangle.
Cells lie only inside the core. The supply straps and the pins reach into the
margin, as sections 3.1 and 5.1 give.

2.2 Orientation
---------------

The M8 and M9 straps of the block are the SoC's grid over its area, and they
repeat every 21.6 um for each supply, VSS and VDD half a pitch (10.8 um)
apart. An instance joins the grid when its VSS strap centres fall on the SoC's
VSS straps. The VDD straps then fall on the SoC's VDD straps in every
orientation, because the two supplies lie exactly half a pitch apart.

A mirror moves the straps against the instance's edges, because the die is no
whole number of pitches (290.196 um is 13 pitches and 9.396 um, 151.470 um is
7 pitches and 0.270 um). Mirrored in x, the first VSS strap at 5.080 um from
the west edge lands at 290.196 - 5.080 = 285.116 um, which is 4.316 um modulo
21.6 um. Mirrored in y, the first VSS strap at 5.080 um from the south edge
lands at 151.470 - 5.080 = 146.390 um, which is 16.790 um modulo 21.6 um. The
orientations are given in the following table, with the place of the VSS
strap centres, modulo 21.6 um, from the west and south edges of the placed
instance.

=========== ================ =============== ================ ==============================
Orientation West port on     M9 VSS, from    M8 VSS, from     Use
                             the west edge   the south edge
=========== ================ =============== ================ ==============================
R0          west edge        5.080           5.080            recommended for both instances
MY          east edge        4.316           5.080            allowed, west edge 0.764 um east
                                                              of an R0 position
MX          west edge        5.080           16.790           allowed, south edge 9.890 um
                                                              north of an R0 position
R180        east edge        4.316           16.790           allowed, both offsets
Rotated     --               --              --               R90, R270, MXR90 and MYR90 not
                                                              allowed, M8 and M9 straps would
                                                              run across the SoC's
=========== ================ =============== ================ ==============================

An R0 position is one at which an R0 instance joins the grid, and the offsets
hold modulo 21.6 um. MY and R180 swap the west and east edges. MX and R180 put
the north pins on the south edge.

In R0 the pins lie on the block's own M4 and M5 tracks, at a pitch of
0.048 um and 0.012 um from the die origin, and each VSS strap centre lies
0.028 um beyond a track, modulo 0.048 um. A mirror keeps the pitch and changes
that distance to 0.020 um, for the M5 tracks of the north pins in x and for
the M4 tracks of the west and east pins in y. For a SoC whose M4 and M5 tracks
keep the block's relation to its M8 and M9 straps, only R0 puts both the
straps and the pins on the SoC's grids, and the pins of a mirrored instance
lie 8 nm off the SoC's tracks. Both instances are therefore best placed in R0,
each with its west edge towards its detector.

2.3 Halo, keep-outs and layers
------------------------------

The block needs no halo of its own. Its cells lie at least 1.08 um inside the
die edge, and its pins and M9 straps end on or inside the outline. The SoC
keeps a routing channel in front of the west, east and north edges for the
wires to the pins, the widest one in front of the east port (165 pins over
126 um, section 3.1).

The layers inside the outline are given in the following table. The LEF
abstract obstructs M1 to M9 over the whole outline, apart from the pins.

=========== ================================================= ================================
Layers      Inside the outline                                SoC
=========== ================================================= ================================
M1 to M7    block signals, rails, straps on M5 to M7, macro   no routing over the block
            obstructions on M1 to M4
M8          the block's horizontal straps of the SoC grid,    the SoC's M8 straps stop at the
            joined to M9 inside the block                     outline
M9          the block's vertical straps, which are its        the SoC's M9 straps and bumps
            supply pins                                       land on them, no signals
=========== ================================================= ================================

3 Pins and Timing
=================

3.1 Pins
--------

Every signal pin is a shape on the die edge, 0.084 um deep and 0.024 um wide,
on M4 at the west and east edges and on M5 at the north edge. A bus runs with
bit 0 at its north end on the west and east edges and at its west end on the
north edge. The pins of run w are given in the following table, by group, with
the centres of their shapes along the edge (y on the west and east edges, x on
the north edge and for the straps). A list with one row a pin comes from the
LEF abstract or from ``scripts/pin_table -full``.

.. The table below is generated by scripts/pin_table (make pin-table) from
.. 6_final.def of run w. Regenerate it rather than editing it.

The following table was written by ``scripts/pin_table`` (``make pin-table``)
from the routed DEF of run w.

==================== ====== ===== ====== ===== ================== ================
Pins                 Edge   Layer Dir.   Count Centres, um        Pitch, um
==================== ====== ===== ====== ===== ================== ================
w_soft1[3:0]         west   M4    input  4     49.068 to 54.828   1.920
w_soft0[3:0]         west   M4    input  4     56.748 to 62.508   1.920
w_sample1[7:0]       west   M4    input  8     64.428 to 77.868   1.920
w_sample0[7:0]       west   M4    input  8     79.788 to 93.228   1.920
w_tag[1:0]           west   M4    input  2     95.148 to 97.068   1.920
w_eos                west   M4    input  1     98.988             --
w_sos                west   M4    input  1     100.908            --
w_valid              west   M4    input  1     102.828            --
e_decision[31:0]     east   M4    output 32    12.972 to 36.780   0.768
e_data[127:0]        east   M4    output 128   37.548 to 135.084  0.768
e_resp               east   M4    output 1     135.852            --
e_eop                east   M4    output 1     136.620            --
e_sop                east   M4    output 1     137.388            --
e_valid              east   M4    output 1     138.156            --
e_ready              east   M4    input  1     138.924            --
scan_in[15:0]        north  M5    input  16    9.084 to 279.132   18.000 to 18.048
scan_out[15:0]       north  M5    output 16    11.100 to 281.100  18.000
bist_start           north  M5    input  1     138.876            --
bist_done            north  M5    output 1     139.836            --
bist_fail            north  M5    output 1     140.796            --
bist_fail_macro[5:0] north  M5    output 6     141.756 to 146.556 0.960
clk                  north  M5    input  1     147.516            --
rst_n                north  M5    input  1     148.476            --
test_mode            north  M5    input  1     149.436            --
scan_en              north  M5    input  1     150.396            --
VSS                  straps M9    inout  14    5.080 to 285.880   21.600
VDD                  straps M9    inout  13    15.880 to 275.080  21.600
==================== ====== ===== ====== ===== ================== ================

Each scan chain's pins stand together, ``scan_in[k]`` about 2 um west of
``scan_out[k]``, each pair in the middle of one sixteenth of the core's
width.

3.2 Clock
---------

``clk`` enters at the north edge (x = 147.516 um, M5) and drives one tree,
rooted under the pin (mainmast_wsr Specification and Plan, section 11.1). The
SoC's tree must treat the pin as a sink with the insertion delay of the
following table and balance its own registers at the west and east ports
against the mean, since the port budgets of section 3.3 count from the mean
arrival at the block's registers. The figures come from
``scripts/clock_report.tcl`` on the extracted routed database (``make
check-clock``), of run w for the 1.5 GHz part and of run g7 for the 1.6 GHz
grade (``make grade-checks``), whose routed DEF is that of run g7. Both count
the 11,383 registers (the 75 spare flops included), macros and clock gates
left out.

================================= ========== ========== ========== ========== =====================================
Figure                            1.5 GHz,   1.5 GHz,   1.6 GHz,   1.6 GHz,   Source
                                  slow       fast       slow       fast
================================= ========== ========== ========== ========== =====================================
Insertion delay, mean             273.1 ps   173.6 ps   289.4 ps   184.5 ps   clock_report, runs w and g7
Insertion delay, latest           286.5 ps   183.4 ps   306.6 ps   196.8 ps   clock_report, runs w and g7
Insertion delay, earliest         261.7 ps   165.9 ps   274.5 ps   174.8 ps   latest less spread
Spread over all registers         24.8 ps    17.5 ps    32.1 ps    22.0 ps    clock_report, runs w and g7
Port registers from the mean      +11.5 ps   +8.4 ps    -10.7 ps   -9.0 ps    clock_report, runs w and g7 (limit
                                                                              30 ps)
Mean arrival, sign-off            276.7 ps   177.4 ps   292.5 ps   187.9 ps   signoff, runs w and g7 (typical
                                                                              212.6 ps and 224.8 ps)
================================= ========== ========== ========== ========== =====================================

The sign-off's mean arrival is taken on the final layout with its own
extraction. For the 1.5 GHz part it also gives a spread of 26.2 ps and port
registers within 12.2 ps of the mean over all corners. For the grade it gives
a spread of 31.1 ps and port registers within 12.8 ps of the mean, against
the sign-off's bar of 31 ps (5% of 625 ps) and the 30 ps limit of the clock
report. The grade's tree reaches its registers about 16 ps later at the slow
corner and 11 ps later at the fast one, so the SoC's tree must be balanced
against the insertion delay of the part that it carries. Every tap and macro
clock of the tree is aimed at the slow and fast corners together (run record
hold_repair, section 2), so neither corner is balanced exactly.

3.3 Port budgets
----------------

The constraints give every port a share of the cycle outside the block,
counted from the mean clock arrival at the block's registers. An input delay
is the time after that edge that the SoC's driver and wire take, and an output
delay is the time before the next edge that the SoC's receiver takes. The SoC
must meet the budgets of the following table (``constraints/ports.sdc`` and
the mode files). Every minimum delay is 0.

================================================== ============ ============ ============
Ports                                              Modes        Input delay  Output delay
================================================== ============ ============ ============
w_* (west stream)                                  func, bist   270 ps       --
w_* (west stream)                                  shift        330 ps       --
e_ready                                            all          330 ps       --
e_valid, e_sop, e_eop, e_resp, e_data, e_decision  all          --           330 ps
rst_n                                              all          330 ps       --
bist_start, scan_in                                func, bist   330 ps       --
bist_done, bist_fail, bist_fail_macro, scan_out    func, bist   --           330 ps
bist_start, scan_in                                shift        2.5 ns       --
bist_done, bist_fail, bist_fail_macro, scan_out    shift        --           2.5 ns
================================================== ============ ============ ============

The 1.6 GHz grade has the same budgets, with ``clk`` at 625 ps in func and
bist and at 5.0 ns in shift (the grade's mode files, ``constraints/*_1g6.sdc``).
A budget is the SoC's driver, receiver and wire time, which does not change
with the period, so the block's own share of the cycle is 41.7 ps shorter in
the grade. The shares are given in the following table.

====================================== ========== ================= =================
Ports, func and bist                   Budget     Block, 1.5 GHz    Block, 1.6 GHz
====================================== ========== ================= =================
w_* (west stream) input                270 ps     396.7 ps          355 ps
e_* (east port) input and output       330 ps     336.7 ps          295 ps
every other input and output           330 ps     336.7 ps          295 ps
====================================== ========== ================= =================

``test_mode`` and ``scan_en`` are held constant by each mode (section 4), and
``bist_start`` is held high through a test in bist mode and low in func mode.
The budgets assume that every input, ``clk`` included, is driven by a
BUFx2_ASAP7_75t_L and that every output drives 4.0 fF. The hand-off Liberty
views are written from constraints without the driving cell, so that the SoC's
own drivers count. Timing of paths through the macros rests on the macro's
typical-only view with a 10% derate, so the macro-path slack and the Liberty
views are estimates. The sign-off of run w gave setup slack of +26.8 ps and
hold slack of +6.4 ps over all modes and corners (run record release_1_1), and
that of release 1.2 (run z) +26.8 ps and +6.2 ps (run record release_1_2). The
sign-off of the grade's run g7 gave +21.3 ps of setup over all modes and
corners and +9.1 ps of hold at the fast corner (run record release_1_3).

The grade's Liberty views are its own, written by ``make grade-views`` from
its final layout at its slow and fast corners. The SoC must time the grade
with them, and not with the views of release 1.2.

4 Reset and Test Pins
=====================

``rst_n`` is active low and synchronous to ``clk``, and it must stay low for
at least 16 cycles (mainmast_wsr Specification and Plan, section 7.1). From
the first edge at which it is sampled low, ``e_valid`` is low and no beat
transfers, and a west beat in the first cycle with ``rst_n`` high again is
taken. The behaviour of every port during and after reset is given in
mainmast_wsr Interface, section 5.1.

``bist_start`` must stay high until ``bist_done`` rises and for at least
8 cycles, and low for at least 16 cycles between tests (mainmast_wsr
Specification and Plan, section 7.2). The order of a test at the pins is given
in mainmast_wsr Interface, section 5.2. ``bist_start`` passes a two-flop
synchronizer, so the SoC may drive it from any source that is static during a
test.

``test_mode`` and ``scan_en`` are low in func and bist, and both are high in
scan shift with ``clk`` at 5.0 ns (mainmast_wsr Specification and Plan,
section 7.3, and mainmast_wsr Interface, section 5.3). The SoC must tie or
drive both low in functional operation, since ``test_mode`` opens every clock
gate.

5 Power
=======

5.1 Grid
--------

The block has M1 and M2 rails on every row, its own straps on M5 to M7 and
the SoC's straps on M8 and M9, with its supply pins on M9 (mainmast_wsr
Specification and Plan, section 10.5). The straps of ``flow/pdn.tcl`` are
given in the following table. Offsets count from the core origin.

====== ============ ========== ============ ========== ========= ==========================================
Layer  Direction    Width, um  Spacing, um  Pitch, um  Offset    Strap centres in run w, um
====== ============ ========== ============ ========== ========= ==========================================
M5     vertical     0.120      0.072        5.40       0.300     --
M6     horizontal   0.288      0.096        5.40       0.513     --
M7     vertical     0.544      0.416        10.80      2.000     --
M8     horizontal   1.600      9.200        21.60      4.000     VSS y = 5.080 to 134.680 (7),
                                                                 VDD y = 15.880 to 145.480 (7)
M9     vertical     1.600      9.200        21.60      4.000     VSS x = 5.080 to 285.880 (14),
                                                                 VDD x = 15.880 to 275.080 (13)
====== ============ ========== ============ ========== ========= ==========================================

The M9 straps run from y = 1.071 to 150.399 um, and the M8 straps from
x = 2.808 to 286.680 um (VSS) and 3.768 to 285.112 um (VDD).

5.2 Supply sources
------------------

The static drop of section 5.4 rests on the supply sources of
``signoff/mainmast_wsr.toml`` ([power] sources): one bump on every M9 strap of
each supply in each of two rows, 27 straps and 54 bumps. Each bump is modelled
as five points along its strap, 4 um apart, for a pad that covers about 16 um
of the strap. The rows are given in the following table.

=========== ===================== ================================
Row         Points, y in um       Straps
=========== ===================== ================================
South       28.72 to 44.72        every VSS and every VDD strap
North       102.16 to 118.16      every VSS and every VDD strap
=========== ===================== ================================

The SoC must feed every M9 strap at these rows, or repeat the analysis with
its own bumps, because fewer or farther sources raise the drop.

5.3 Power by mode and corner
----------------------------

The macro's Liberty view in the kit carries placeholder power of its own,
1.345 pJ on each clock edge and 128.9 uW of leakage, about 4.2 mW a macro at
1.5 GHz. ``scripts/macro_power_view`` writes a copy of the view without its
internal power groups and with its leakage at zero, timing unchanged, and
the specification's 3.5 mW for an accessed macro is added to each of the 36
instances once. The sign-off adds it from the limits, and
``scripts/power_modes.tcl`` adds it in its own report. All macro power is the
specification's assumption, so every power figure below is an estimate.

In the 1.6 GHz grade an access keeps its energy, so an accessed macro is
taken at 3.74 mW and an idle one at 0.2 mW (mainmast_wsr Specification and
Plan, section 13.2). This is an estimate, as the 3.5 mW is.

The whole sign-off gives one mode and corner, func at the typical corner
with the activity of the testbench's sustained workload, run at the part's own
clock. Its figures are given in the following table (run records release_1_1,
release_1_3 and power_recovery). Release 1.4 of the grade gates the clock of
its holding register banks and clones its clock gates at the avenue taps
(mainmast_wsr Specification and Plan, section 13.5).

=================================== ============ ============= ============= ==========================
Part                                1.5 GHz, mW  1.6 GHz, 1.3, 1.6 GHz, 1.4, Source
                                                 mW            mW
=================================== ============ ============= ============= ==========================
Logic, clock tree                   5.3          5.7           5.2           signoff, runs w, g7, g8f
Logic, registers                    6.0          6.5           3.7           signoff, runs w, g7, g8f
Logic, combinational                3.6          4.1           3.9           signoff, runs w, g7, g8f
Logic, of that leakage              0.4          0.5           0.5           signoff, runs w, g7, g8f
Macros, 36 x 3.5 mW or 3.74 mW      126.0        134.7         134.7         signoff, runs w, g7, g8f
Total                               141.0        150.9         147.5         signoff, runs w, g7, g8f
=================================== ============ ============= ============= ==========================

``make power-modes`` runs ``scripts/power_modes.tcl`` on the final layout
with its own extraction, once for each mode at the slow, typical and fast
corners, with the macro view without power. Its activity is stated, not
simulated. Every net that the mode does not hold toggles 0.1 times a cycle in
func and bist and 0.5 times a cycle in shift (random fill passes every flop),
with a duty of 0.5, ``rst_n`` and ``e_ready`` stay high, and the timer takes
every clock net at the full clock, as if every clock gate were open. Every
macro is taken as accessed in every cycle: 3.5 mW in func and bist, and in
shift the 0.2 mW of an idle macro plus the 3.3 mW above it scaled to 200 MHz
(0.64 mW). The results for run w are given in the following table. All are
estimates.

====== ======== ========= ========= ========== ========== ==========
Mode   Corner   Clock     Activity  Logic, mW  Macros,    Total, mW
                                               mW
====== ======== ========= ========= ========== ========== ==========
func   slow     666.7 ps  0.1       54.2       126.0      180.2
func   typical  666.7 ps  0.1       61.5       126.0      187.5
func   fast     666.7 ps  0.1       80.7       126.0      206.7
bist   slow     666.7 ps  0.1       54.2       126.0      180.2
bist   typical  666.7 ps  0.1       61.5       126.0      187.5
bist   fast     666.7 ps  0.1       80.7       126.0      206.7
shift  slow     5.0 ns    0.5       18.4       23.0       41.4
shift  typical  5.0 ns    0.5       19.4       23.0       42.5
shift  fast     5.0 ns    0.5       25.2       23.0       48.2
====== ======== ========= ========= ========== ========== ==========

Leakage is 1.92 mW at the slow corner (0.63 V, 100 C), 0.28 mW at the typical
and 0.18 mW at the fast one. The stated activity gives func and bist the same
logic figure, although BIST holds the functional engine in reset, and at the
typical corner it gives about four times the logic power of the sign-off's
workload, because every clock gate is taken as open. The figures are bounds
for planning, and the sign-off's 141.0 mW stands for func. In func only a few
macros are accessed in a cycle (the capture writes, the scan reads and the
readout's four words), so 126 mW is the macros' bound, and it is their figure
in bist. ``make power-modes`` has not been run on the 1.6 GHz grade, so its
power is given only for func at the typical corner. Its macros' bound, and
their figure in bist, is 36 x 3.74 mW, or 134.6 mW.

5.4 Static drop
---------------

The block's own share of the static drop is 3% per rail, from the M9 source
points of section 5.2 to its cells. The drop in the SoC's grid from its
supply to the bumps comes on top, and the two must stay within the SoC's own
limit. The results of the sign-off of run w, at 141.0 mW, and of run g7 for
the 1.6 GHz grade, at 150.9 mW, both at the typical corner (0.70 V) with the
sources of section 5.2, are given in the following table. They are
estimates, since they rest on the assumed macro power.

======== ====== ============ ============ ========= ===========================================
Part     Rail   Worst drop   Share        Limit     Worst point
======== ====== ============ ============ ========= ===========================================
1.5 GHz  VDD    14.6 mV      2.08%        3%        cell beside the macro clock trunk buffer at
                                                    (199.9, 75.9)
1.5 GHz  VSS    18.0 mV      2.57%        3%        macro clock trunk buffer at (200.0, 76.1)
1.6 GHz  VDD    14.6 mV      2.08%        3%        macro clock trunk buffer at (200.0, 75.9)
1.6 GHz  VSS    18.8 mV      2.69%        3%        cell beside the macro clock trunk buffer at
                                                    (200.1, 76.1)
======== ====== ============ ============ ========= ===========================================

The drop was computed at the sign-off's one power figure of each part. A
static drop grows with the current, so a mode or corner whose power is higher
than 141.0 mW (150.9 mW in the grade) gives a larger drop, which has not been
analysed.

6 Releases and Revisions
========================

A release is a new set of base layers or a metal revision of one, which
changes only wires and vias. CAPABILITY (register 0x00, mainmast_wsr
Specification and Plan, section 5.1) names the function that software sees,
by VERSION and METAL_REVISION together. METAL_REVISION gives the revision of
the function, whether it was made in metal or in new base layers, and the
revision numbers form one sequence for both speed grades (Specification and
Plan, section 10.7), so a number names one function on either grade.
CAPABILITY does not name the speed grade. Release 1.2 and the 1.6 GHz grade
both read LANES 24, VERSION 2 and METAL_REVISION 1, and the SoC's own
identification tells them apart. The releases are given in the following
table.

======= ======= ============== ============================================================
Release VERSION METAL_REVISION Base layers
======= ======= ============== ============================================================
1.0     1       0              no spare cells, CAPABILITY a constant
1.1     2       0              75 spare cell clusters, revision cells for METAL_REVISION
1.2     2       1              those of release 1.1, with DISAGREE in decision record bit 23
                               made in metal and vias
1.3     2       1              new base layers of the 1.6 GHz grade, with the function of
                               release 1.2 and revision bit 0 on its tie-high cell
======= ======= ============== ============================================================

Release 1.2 is metal revision 1 of release 1.1. It sets bit 23 of the decision
record, DISAGREE, when BASIS is 1 and the candidate list is not empty, both on
``e_decision`` with the sector's beats and in LAST_DECISION_HI bit 7
(Specification and Plan, section 4.6). Release 1.1 reads the bit as 0, so
software that decides its next retry on the bit reads CAPABILITY first and
takes METAL_REVISION 0 as "not known". Response beats carry 0 on
``e_decision`` in both releases, and every other field, register and port is
the same.

A metal revision of release 1.1 keeps the outline, every cell in its place, the
pins and their order (Specification and Plan, section 10.7), so its LEF
abstract is that of its base and an SoC floorplan built for the base takes it
unchanged. Its GDS, netlist, SPEF and Liberty views are written again from the
revision's own layout and differ from the base's where wires changed, so the
SoC must time it with the revision's views. The supply straps on M8 and M9
stay as they are.

Release 1.3 is built from the sources of revision 1 with the grade's own
changes, which keep every register and its next state (Specification and
Plan, section 13.3). Its function, its cycle counts at the ports and its
DISAGREE bit are those of release 1.2. Its cells are placed anew, but the
outline, the pins and their order, the supply straps and the spare clusters
are those of release 1.1, and so is its LEF abstract. Its GDS, netlist, SPEF,
Liberty views and scan chain description are its own (``make grade-views``).

The spare cells add 1,125 cells, 126.8 um2, in clusters along every
avenue and both strips. Their gates hold tied inputs, so they draw leakage
only. The 75 spare flops are clocked by the ungated taps, and the spares draw
142 uW in all, nearly all of it in those clock pins (an estimate from the
sign-off's power run of run w).

7 Estimates and Open Points
===========================

The figures that rest on assumptions, and what the sign-offs of run w and of
the grade's run g7 did not cover, are given in the following table (run
records release_1_1 and release_1_3).

================================== =============================================================
Item                               Status
================================== =============================================================
Macro timing                       The kit's view is typical only, so every macro path carries a
                                   10% derate and its slack is an estimate, as are the Liberty
                                   views of the block.
Macro power                        The specification's 3.5 mW an accessed macro (3.74 mW in the
                                   1.6 GHz grade) and 0.2 mW idle, an assumption, so power and
                                   static drop are estimates.
Power in other modes and corners   Stated activity, not simulation (section 5.3). Not run on
                                   the 1.6 GHz grade.
Glitch power                       Left out, since the workload's activity comes from a
                                   simulation without cell delays.
Static drop                        Analysed only at 141.0 mW (150.9 mW in the grade), with ideal
                                   supplies at the 130 VDD and 140 VSS points of section 5.2. No
                                   dynamic drop and no electromigration analysis.
DRC                                The deck ran on 96 of the die's 480 windows. Four more draws
                                   of 96 windows on run f passed, but windows may repeat, so the
                                   whole die is not known to be clean. 67,264 markers in 15
                                   rules that stock blocks also break are not judged. On the
                                   grade, run g7 drew 96 windows only, and 67,099 such markers
                                   are not judged.
LVS                                The kit has no LVS deck. The GDS's metal and vias were traced
                                   to the cells' pins, with no device extracted.
Macros in DRC and LVS              Black boxes, taken as their LEF pins.
Antennas                           Not checked, since the kit has no antenna rules.
Clock at the fast corner           The taps are aimed at both corners together, so neither is
                                   balanced exactly, and hold repair covers what is left.
Scan capture                       Capture with ``test_mode`` high and ``scan_en`` low is not a
                                   sign-off mode (mainmast_wsr Memory BIST and Scan,
                                   section 2.4).
Timing in the SoC                  Only the block's own views were timed. Flat timing with the
                                   SoC is the SoC's to run, and the block's hold slack of
                                   +6.4 ps (+6.2 ps in release 1.2, +9.1 ps in the grade) is its
                                   margin there.
================================== =============================================================
