.. ----------------------------------------------------------------------------
.. synthesis_width.rst    first synthesis at each correlator width
.. ----------------------------------------------------------------------------

==================================
First Synthesis and the Width W
==================================

The whole RTL was synthesized at W = 8, 16 and 24 with the project's
synthesis script at the slow corner (LVT, 666.7 ps), with the module borders
kept so that cells can be counted by unit. Each run was
``make units LANES=W BUILD=build/lead/wW`` at commit ``LANES set to 24``.
The counts are given in the following table, in cells of the synthesized
netlist. The area with scan is that after each flop is replaced by its scan
cell.

=========================== ======== ======== ======== ============
Unit                        W = 8    W = 16   W = 24   Flops at 24
=========================== ======== ======== ======== ============
Correlator                  11,290   23,495   35,315   4,638
Energy scanner              2,564    4,156    5,789    1,184
Readout                     5,328    5,350    5,355    1,563
Sample read                 2,992    2,928    3,214    1,989
Peak tracker                1,268    2,212    3,195    556
Collars (36)                6,754    6,796    6,835    72
Configuration               1,518    1,507    1,575    502
Capture                     1,197    1,218    1,212    434
Decision                    903      892      940      181
BIST controllers (4)        532      542      545      176
Top level and wrappers      1,271    1,365    1,332    13
Total                       35,617   50,461   65,307   11,308
Cell area, um2              5,370    7,499    9,668
Cell area with scan, um2    5,900    8,171    10,492
=========================== ======== ======== ======== ============

The plan estimated 3,000 cells a correlator lane and about 74,000 cells at
W = 16. A lane came out at about 1,470 cells, because each tap is a select of
0, x or 2x with its sign folded into a carry-save tree, so W = 16 gives only
50,461 cells. W = 24 comes nearest the planned 80,000 and is the top of the
range that the architects accept, so LANES is set to 24. The planned size is
corrected in the specification to about 65,000 synthesized cells at W = 24.
Neither padding nor any cut of function was made.

At W = 24 the scan takes 1,536 cycles, and the workload run of the testbench
measured 1,565 cycles from a sector's end mark to the first beat of its
readout, against the limit of 36,864 / 24 + 64 = 1,600.

The outline follows from the area with scan at W = 24. The core area is the
macro area plus the cell area over 0.62, 25,281 + 10,492 / 0.62 = 42,203 um2,
which is about 290 x 145 um at 2:1 before taps.
