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
equal. For an SoC floorplan that gives each instance a square slot, the
square derivative of release 1.5 has release 1.2's function, ports and clock
in a square outline of about the same area (section 8).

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
bist_start, scan_en, scan_in                       shift        2.5 ns       --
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

``test_mode`` is held constant in every mode and ``scan_en`` low in func and
bist (section 4), and ``bist_start`` is held high through a test in bist mode
and low in func mode.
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
the first edge at which it is sampled low, ``e_valid`` is low: a beat on the
port at that edge still transfers if ``e_ready`` is high; none transfers after
it. A west beat in the first cycle with ``rst_n`` high again is
taken. The behaviour of every port during and after reset is given in
mainmast_wsr Interface, section 5.1.

``bist_start`` must stay high until ``bist_done`` rises and for at least
8 cycles, and low for at least 16 cycles between tests (mainmast_wsr
Specification and Plan, section 7.2). The order of a test at the pins is given
in mainmast_wsr Interface, section 5.2. ``bist_start`` passes a two-flop
synchronizer, so the SoC may drive it from any source that is static during a
test.

``test_mode`` and ``scan_en`` are low in func and bist. In scan, with ``clk``
at 5.0 ns, ``test_mode`` is high, and ``scan_en`` is high while the chains
shift and low in a capture cycle, driven within its 2.5 ns budget of section
3.3 (mainmast_wsr Specification and Plan, section 7.3, and mainmast_wsr
Interface, section 5.3). The SoC must tie or drive both low in functional
operation, since ``test_mode`` opens every clock gate.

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
Scan capture                       Timed at the 5.0 ns shift clock within the shift mode, whose
                                   ``scan_en`` is free, and not at 666.7 ps (mainmast_wsr Memory
                                   BIST and Scan, section 2.4).
Timing in the SoC                  Only the block's own views were timed. Flat timing with the
                                   SoC is the SoC's to run, and the block's hold slack of
                                   +6.4 ps (+6.2 ps in release 1.2, +9.1 ps in the grade) is its
                                   margin there.
================================== =============================================================

8 Square Derivative
===================

The square derivative, release 1.5, serves an SoC floorplan that gives each
instance a square slot beside its read channel (mainmast_wsr Specification
and Plan, section 14). It is built on new base layers from the sources of
revision 1, so it has release 1.2's function and registers and reads the same
CAPABILITY, VERSION 2 and METAL_REVISION 1. Its ports, their edges, the
1.5 GHz clock, the modes and the port budgets are those of the 2:1 part. The
36 macros stand in nine columns of four, with the sample store in the western
columns and the soft stores in the eastern ones, so the west port still faces
the capture and the east port the readout.

``make square-views`` writes the square's hand-off views from its final
layout into ``build/flow/views_square``, the same set of files as
``make views`` (section 1), and ``make check-square-views`` checks them as
``make check-views`` checks the 2:1 part's. The cell in the LEF abstract and
in the Liberty views, and the netlist's module, are named ``mainmast_wsr``,
as in the 2:1 part, so a chip takes one part or the other under that name,
and both of its instances are the same part. The file names are also the
same, so the square's views must be kept apart from those of the 2:1 part.

The outline, pins, supply straps and clock figures in this section come
from run sq15, the final layout of the derivative, built with the geometry
of ``flow/floorplan_square.tcl``, ``flow/pins.tcl`` and ``flow/pdn.tcl`` and
the post-route hold repair of ``flow/eco_hold_square.tcl``. Power, static
drop and slack are given in run record square_derivative, not here.

8.1 Outline
-----------

The outline is given in the following table, in um from the lower left
corner of the die in orientation R0.

================= ========================= ============ =========================
Figure            Value                     Area, um2    Source
================= ========================= ============ =========================
Die               209.844 x 209.250         43,910       DEF DIEAREA, run sq15
Core              207.684 x 207.090         43,009       flow/floorplan_square.tcl
Core origin       (1.080, 1.080)            --           flow/floorplan_square.tcl
Margin            1.080 on every side       --           flow/floorplan_square.tcl
Rows              767 rows of 0.270, sites  --           DEF ROW, run sq15
                  of 0.054 (3,846 to a
                  full row)
================= ========================= ============ =========================

The die is 46 um2 smaller than the 2:1 part's 43,956 um2, and its sides are
0.28% apart. The halo, the routing channels in front of the pin edges and the
layers inside the outline are those of section 2.3. The east port again needs
the widest channel, 165 pins over 126 um.

The M8 and M9 straps keep the SoC's pitch of 21.6 um for each supply, and an
instance joins the grid where its VSS strap centres fall on the SoC's VSS
straps, as in section 2.2. The die is 9 pitches and 15.444 um wide and
9 pitches and 14.850 um tall, so a mirror moves the straps against the edges
by other amounts than in the 2:1 part. The orientations are given in the
following table, with the VSS strap centres, modulo 21.6 um, from the west and
south edges of the placed instance.

=========== ================ =============== ================ ==============================
Orientation West port on     M9 VSS, from    M8 VSS, from     Use
                             the west edge   the south edge
=========== ================ =============== ================ ==============================
R0          west edge        5.080           5.080            recommended for both instances
MY          east edge        10.364          5.080            allowed, west edge 5.284 um
                                                              west of an R0 position
MX          west edge        5.080           9.770            allowed, south edge 4.690 um
                                                              south of an R0 position
R180        east edge        10.364          9.770            allowed, both offsets
Rotated     --               --              --               R90, R270, MXR90 and MYR90 not
                                                              allowed, M8 and M9 straps would
                                                              run across the SoC's
=========== ================ =============== ================ ==============================

The signal pins lie on the block's M4 and M5 tracks at 0.012 um plus
multiples of 0.048 um from the die origin, and each VSS strap centre lies
0.028 um beyond a track, as in the 2:1 part. A mirror changes that distance
to 0.020 um, so only R0 puts both the straps and the pins on the SoC's grids,
and both instances are best placed in R0.

8.2 Pins
--------

The square has the 239 signal pins of the 2:1 part, with the same names,
directions, edges, layers and shapes, in the same order along each edge, and
the same pitch within each group on the west and east edges and in the north
group of BIST, clock and control pins. The pins of run sq15 are given in the
following table, written by ``scripts/pin_table`` from its routed DEF, with
the centres of their shapes along the edge (y on the west and east edges, x
on the north edge and for the straps).

.. The table below is generated by scripts/pin_table from 6_final.def of run
.. sq15. Regenerate it rather than editing it.

==================== ====== ===== ====== ===== ================== ================
Pins                 Edge   Layer Dir.   Count Centres, um        Pitch, um
==================== ====== ===== ====== ===== ================== ================
w_soft1[3:0]         west   M4    input  4     77.628 to 83.388   1.920
w_soft0[3:0]         west   M4    input  4     85.308 to 91.068   1.920
w_sample1[7:0]       west   M4    input  8     92.988 to 106.428  1.920
w_sample0[7:0]       west   M4    input  8     108.348 to 121.788 1.920
w_tag[1:0]           west   M4    input  2     123.708 to 125.628 1.920
w_eos                west   M4    input  1     127.548            --
w_sos                west   M4    input  1     129.468            --
w_valid              west   M4    input  1     131.388            --
e_decision[31:0]     east   M4    output 32    41.532 to 65.340   0.768
e_data[127:0]        east   M4    output 128   66.108 to 163.644  0.768
e_resp               east   M4    output 1     164.412            --
e_eop                east   M4    output 1     165.180            --
e_sop                east   M4    output 1     165.948            --
e_valid              east   M4    output 1     166.716            --
e_ready              east   M4    input  1     167.484            --
scan_in[15:0]        north  M5    input  16    6.588 to 201.276   12.960 to 13.008
scan_out[15:0]       north  M5    output 16    8.556 to 203.292   12.960 to 13.008
bist_start           north  M5    input  1     98.700             --
bist_done            north  M5    output 1     99.660             --
bist_fail            north  M5    output 1     100.620            --
bist_fail_macro[5:0] north  M5    output 6     101.580 to 106.380 0.960
clk                  north  M5    input  1     107.340            --
rst_n                north  M5    input  1     108.300            --
test_mode            north  M5    input  1     109.260            --
scan_en              north  M5    input  1     110.220            --
VSS                  straps M9    inout  10    5.080 to 199.480   21.600
VDD                  straps M9    inout  9     15.880 to 188.680  21.600
==================== ====== ===== ====== ===== ================== ================

The west and east pins are centred on the macro rows (y = 104.52 um), and
the north group stands near the middle of the core. Against the 2:1 part's
pins of section 3.1 the groups have moved as the following table gives.

=============================== ====================== ====================== ==================
Pins                            2:1 part, um           Square, um             Move
=============================== ====================== ====================== ==================
West, y                         49.068 to 102.828      77.628 to 131.388      28.560 um north
East, y                         12.972 to 138.924      41.532 to 167.484      28.560 um north
North group, ``bist_start`` to  138.876 to 150.396     98.700 to 110.220      40.176 um west
``scan_en``, x
``clk``, x                      147.516                107.340                40.176 um west
``scan_in``, x                  9.084 to 279.132       6.588 to 201.276       chains 12.960 to
                                                                              13.008 um apart,
                                                                              not 18.000 to
                                                                              18.048 um
``scan_out``, x                 11.100 to 281.100      8.556 to 203.292       as ``scan_in``
=============================== ====================== ====================== ==================

Each chain's pins stand together above the middle of its sixteenth of the
core's width, ``scan_in[k]`` 1.968 to 2.016 um west of ``scan_out[k]``. The
pins of chains 7 and 8 fall into the north group, where the 2:1 part's stand
clear of it. From west to east the north edge runs ``scan_in[7]`` (97.452 um),
``bist_start``, ``scan_out[7]`` (99.420 um), ``bist_done`` and on to
``scan_en``, then ``scan_in[8]`` (110.412 um) and ``scan_out[8]``
(112.428 um). ``scan_out[7]`` lies 0.240 um from ``bist_done`` and
``scan_in[8]`` 0.192 um from ``scan_en``, so the SoC's wires to these pins
must keep that order. A list with one row a pin comes from the LEF abstract
or from ``scripts/pin_table -full``.

8.3 Supply pins and bump rows
-----------------------------

The power grid is that of the 2:1 part (``flow/pdn.tcl``, section 5.1), over
the square's core. The M9 straps are the supply pins, and the M8 straps lie at
the same offsets in y. The straps of run sq15 are given in the following
table, from the special nets of its routed DEF.

====== ====== ======= ========== ============================ ============================
Layer  Supply Straps  Width, um  Centres, um                  Extent, um
====== ====== ======= ========== ============================ ============================
M9     VSS    10      1.600      x = 5.080 to 199.480         y = 1.071 to 208.179
M9     VDD    9       1.600      x = 15.880 to 188.680        y = 1.071 to 208.179
M8     VSS    10      1.600      y = 5.080 to 199.480         x = 2.808 to 208.552
M8     VDD    9       1.600      y = 15.880 to 188.680        x = 3.768 to 198.712
====== ====== ======= ========== ============================ ============================

The straps of each supply repeat every 21.6 um, and VDD lies 10.8 um east of
VSS. The 2:1 part has 14 VSS and 13 VDD straps on M9.

The SoC's bumps land on the M9 straps in three rows 73.44 um apart, at the
2:1 part's spacing, centred on the die, with one bump on every strap of each
supply in each row: 19 bumps a row and 57 in all, 27 on VDD and 30 on VSS.
``scripts/bump_sources`` writes them into ``signoff/mainmast_wsr_square.toml``
([power] sources), each as five points 4 um apart for a pad that covers about
16 um of the strap, as in section 5.2. Run on the routed DEF of run sq15,
the script gives the same 285 points as the configuration holds. The rows are
given in the following table.

=========== =========== ===================== ================================
Row         Centre, um  Points, y in um       Straps
=========== =========== ===================== ================================
South       31.19       23.19 to 39.19        every VSS and every VDD strap
Middle      104.62      96.62 to 112.62       every VSS and every VDD strap
North       178.06      170.06 to 186.06      every VSS and every VDD strap
=========== =========== ===================== ================================

The rows are symmetric about the die's middle, so a mirrored instance keeps
them at the same heights. The SoC must feed every M9 strap at these rows, or
repeat the analysis with its own bumps. Two rows would stand about 105 um
apart in the square and roughly double the straps' drop between them
(mainmast_wsr Specification and Plan, section 14.5). The block's share of the
static drop is 3% per rail, as in section 5.4. The square's power and drop
are given in run record square_derivative.

8.4 Clock, port budgets and test pins
-------------------------------------

``clk`` runs at 666.7 ps in func and bist and at 5.0 ns in shift, with the
uncertainties of the 2:1 part. The square takes the 1.5 GHz part's mode
files, so the port budgets are those of section 3.3 and the reset and test
pins behave as section 4 gives. ``clk`` enters at the north edge
(x = 107.340 um, M5) and drives the clock structure of release 1.4, one trunk
with a tap above each avenue (mainmast_wsr Specification and Plan, sections
13.5.1 and 14.6). Its branches run from the north strip to the south strip,
which is farther than in the 2:1 part, and the plan derives a mean insertion
delay of about 310 ps at the slow corner, against the 2:1 part's 276.7 ps
(section 3.2). The square's own figures are given in the following table,
measured as in section 3.2 over the same 11,383 registers, on the final
layout of run sq15 by its own clock check (``make square-checks``) and its
sign-off. The SoC's tree must be balanced against them and not against the
2:1 part's.

================================= ========== ========== =====================================
Figure                            Slow       Fast       Source
================================= ========== ========== =====================================
Insertion delay, mean             319.4 ps   199.7 ps   clock_report, run sq15
Insertion delay, latest           332.6 ps   213.2 ps   clock_report, run sq15
Spread over all registers         23.9 ps    21.0 ps    clock_report, run sq15
Port registers from the mean      -3.2 ps    -5.6 ps    clock_report, run sq15 (limit 30 ps)
Mean arrival, sign-off            322.0 ps   202.4 ps   signoff, run sq15 (typical 244.8 ps)
================================= ========== ========== =====================================

The sign-off's mean arrival at the slow corner is 45.3 ps later than the 2:1
part's and 12 ps later than the plan's estimate. The sign-off also gives a
spread of 23.4 ps and port registers within 8.2 ps of the mean over all
corners, against its bar of 33 ps (5% of 666.7 ps). The port registers are
held within 30 ps of the mean by the block's own clock check, as in the 2:1
part.

The square's Liberty views are its own, written from its final layout at the
slow and fast corners, and the SoC must time the square with them.

8.5 Parts by slot
-----------------

A chip takes one part for its two instances, by the shape of the slots that
its floorplan gives and the sample rate of its read channels, as the
following table gives. Each part's views are written by the command in the
last column at that release's commit (mainmast_wsr Release History,
section 1.1).

=========== ============ ======== ========================================= ================== ==================================
Slot        Read channel ``clk``  Part                                      Outline, um        Views
=========== ============ ======== ========================================= ================== ==================================
2:1         3.0 GS/s     1.5 GHz  release 1.2, metal revision 1 on the      290.196 x 151.470  ``make eco-views``,
                                  base layers of release 1.1                                   ``build/flow/views_metal1``
2:1         3.2 GS/s     1.6 GHz  release 1.4, the 1.6 GHz grade            290.196 x 151.470  ``make grade-views``,
                                                                                               ``build/flow/views_1g6``
Square      3.0 GS/s     1.5 GHz  release 1.5, the square derivative        209.844 x 209.250  ``make square-views``,
                                                                                               ``build/flow/views_square``
=========== ============ ======== ========================================= ================== ==================================

No square part is built for a read channel of 3.2 GS/s. The three parts read
LANES 24, VERSION 2 and METAL_REVISION 1 in CAPABILITY, and the square has
the function, registers and port behaviour of release 1.2 (mainmast_wsr
Interface), so software is the same for every part and slot. CAPABILITY does
not tell the parts apart, and the SoC's own identification does.

A metal revision of the square is made on the square's own base layers, with
the identity record ``eco/square_1_5.txt``, since its cells, spares and
revision cells stand elsewhere than in the 2:1 part (mainmast_wsr
Specification and Plan, section 14.1). A revision made for the 2:1 part does
not apply to it. A later change of function takes the next free revision
number, which then names the same function on every part.

The estimates and open points of section 7 hold for the square as well, with
its own figures in run record square_derivative.
