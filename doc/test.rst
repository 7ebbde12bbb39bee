.. ----------------------------------------------------------------------------
.. test.rst    mainmast_wsr memory BIST and scan description
.. ----------------------------------------------------------------------------

==========================================
mainmast_wsr Memory BIST and Scan
==========================================

1 Memory BIST
=============

mainmast_wsr holds 36 single-port SRAM macros of 256 words by 64 bits. Each
macro sits in a collar, and four BIST controllers in the north strip test the
macros by group at the functional clock of 1.5 GHz, or of 1.6 GHz in the
speed grade of release 1.3 (section 1.10). In the square derivative of
release 1.5 they stand in the avenues beside their macros (section 1.11). A
controller drives one set of buses to its nine collars, so that the nine
macros of a group are tested in parallel, and all four controllers start
together. The pins and the order of a test at the boundary are those of
mainmast_wsr Interface, section 5.2, and the limits on ``bist_start`` are
those of mainmast_wsr Specification and Plan, section 7.2.

1.1 Groups and macro numbers
----------------------------

The macro numbers that ``bist_fail_macro`` and BIST_MAP0 to BIST_MAP2 report
are those of the specification, section 7.2. Macro n is bit n mod 16 of
BIST_MAP(n div 16). The following table gives the controller of each group,
the instances of its collars and the register bits of its macros. Each macro
is the instance ``u_sram.u_macro`` inside its collar.

===== ========== ========= ========================== =============================== ====================================
Group Macros     Numbers   Register bits              Controller                      Collars
===== ========== ========= ========================== =============================== ====================================
0     S0 to S8   0 to 8    BIST_MAP0 [8:0]            g_bist[0].u_bist_controller     g_sample_bank[0] to [8].u_collar
1     S9 to S17  9 to 17   BIST_MAP0 [15:9],          g_bist[1].u_bist_controller     g_sample_bank[9] to [17].u_collar
                           BIST_MAP1 [1:0]
2     C0 to C8   18 to 26  BIST_MAP1 [10:2]           g_bist[2].u_bist_controller     g_retry_bank[0] to [8].u_collar
3     G0 to G8   27 to 35  BIST_MAP1 [15:11],         g_bist[3].u_bist_controller     g_good_bank[0] to [8].u_collar
                           BIST_MAP2 [3:0]
===== ========== ========= ========================== =============================== ====================================

1.2 Collar
----------

The collar places exactly one 2:1 multiplexer on each macro input: chip
enable, write enable, address and write data. A register on the ungated clock
selects the BIST side, one cycle after the controller asks for it. Read data
goes from the macro straight to the first functional register, which lies
outside the collar. The comparator taps each read data bit with one gate input
beside that path, compares the word with the expected word in the cycle after a
read and sets a sticky fail flag on any difference. The flag is cleared by the
controller at reset and at the start of a test, and holds while the BIST clock
is stopped.

1.3 Algorithm
-------------

Each controller runs March C- twice, first with a solid background and then
with a checkerboard. The macro is single port, so every read and every write
takes one cycle, and read data is compared in the cycle after the read. The
elements are given in the following table, where 0 and 1 stand for the
background word and its complement.

======= =============== ============ ===================
Element Address order   Operations   Cycles per pass
======= =============== ============ ===================
M0      0 to 255        w0           256
M1      0 to 255        r0, w1       512
M2      0 to 255        r1, w0       512
M3      255 to 0        r0, w1       512
M4      255 to 0        r1, w0       512
M5      0 to 255        r0           256
======= =============== ============ ===================

A pass takes 2,560 operations, and the two passes take 5,120. The background
words are given in the following table. The checkerboard alternates from bit to
bit and from address to address.

============= ================ ======================= =======================
Background    Address          Word 0                  Word 1
============= ================ ======================= =======================
Solid         every address    0x0000_0000_0000_0000   0xFFFF_FFFF_FFFF_FFFF
Checkerboard  even address     0xAAAA_AAAA_AAAA_AAAA   0x5555_5555_5555_5555
Checkerboard  odd address      0x5555_5555_5555_5555   0xAAAA_AAAA_AAAA_AAAA
============= ================ ======================= =======================

1.4 Procedure at the pins
-------------------------

A test runs in bist mode, with ``clk`` at 666.7 ps (1.5 GHz), or at 625 ps
(1.6 GHz) in the grade. The pins are held as the following table gives while
it runs.

================= ===================================================================
Pin               State during a test
================= ===================================================================
clk               666.7 ps, or 625 ps in the 1.6 GHz grade
rst_n             high, after a reset of at least 16 cycles
test_mode         low
scan_en           low
bist_start        high from the start of the test until after ``bist_done`` rises
w_*, e_ready      any; west beats are ignored and ``e_valid`` stays low
scan_in           any
================= ===================================================================

The tester runs a test in the following steps.

1. Hold ``bist_start`` low for at least 16 cycles, the minimum low time. A
   ``bist_start`` held high through a reset starts no test until it has
   fallen.
2. Raise ``bist_start`` and keep it high.
3. Wait for ``bist_done`` to rise, 5,126 cycles after the first clock edge at
   which ``bist_start`` is sampled high (section 1.5). A tester that does not
   watch ``bist_done`` strobes it after at least 5,127 rising edges from
   raising ``bist_start``, and a test without ``bist_done`` after 40,000
   cycles has failed.
4. Read ``bist_fail`` and ``bist_fail_macro``, which stay static while
   ``bist_start`` is high.
5. Lower ``bist_start`` once ``bist_done`` is high. The functional
   engine returns to idle, and the results hold until the next rising edge of
   ``bist_start`` or a reset. BIST_MAP0 to BIST_MAP2 and STATUS can then be
   read in-band with READ beats (mainmast_wsr Interface, section 4).
6. Keep ``bist_start`` low for at least 16 cycles before the next test.

1.5 Sequence and test time
--------------------------

The controllers act on the rising edge of the synchronized ``bist_start``. At
the end of the cycle in which it is first seen high, every controller clears
its march state, its done flag and its fail map, whatever it was doing, so that
a test that follows a failing one starts clean. The steps that follow are given in the
following table, in cycles after that one.

======= ===========================================================================
Cycle   Step
======= ===========================================================================
1       The controllers raise their select and flag clear lines to the collars.
2       The collars select the BIST side and their flags are clear. The first
        write of M0 reaches the macros.
5,121   The last read of M5 with the checkerboard reaches the macros.
5,124   Every controller has its done flag high and its fail map final.
======= ===========================================================================

The testbench counts the cycles of a test from the first clock edge at which
``bist_start`` is sampled high to the edge after which ``bist_done`` is high.
It measures 5,126 cycles for every test of the bist, bist_fault and datapath
runs, passing or failing (figure ``bench_bist_cycles`` of the sign-off of run
q). Counting that first edge as the first, ``bist_done`` therefore rises at the
5,127th edge, which includes the two-flop synchronizer and the result register.
This is 3.4 us at 1.5 GHz and well within the specification's 40,000 cycles.
The counts come from simulation of the RTL and of the synthesized and final
netlists with the simulation model of section 1.8.

Reset clears the march state, the done flags, the fail maps and the collars'
flags, and returns the macros to the functional side. It does not start a test.

1.6 Results
-----------

A failing macro sets its collar's flag, which the controller copies into its
fail map. The results are read as the following table gives.

=================== ================ ===========================================================
Result              Where            Value
=================== ================ ===========================================================
bist_done           pin              1 when all four controllers have finished
bist_fail           pin              1 when any macro failed
bist_fail_macro     pins [5:0]       lowest failing macro number, 63 when none failed
STATUS              0x10, bits 3, 4  BIST_DONE and BIST_FAIL, as the pins
BIST_MAP0           0x18             fail flags of macros 0 to 15, macro n in bit n
BIST_MAP1           0x19             fail flags of macros 16 to 31, macro n in bit n - 16
BIST_MAP2           0x1A             fail flags of macros 32 to 35 in bits 3:0
=================== ================ ===========================================================

A test at the pins alone names the lowest failing macro. The registers give
every failing macro, and the number leads to the store, bank and instance
through the table of section 1.1. For example, with S8 and S17 failing,
``bist_fail_macro`` reads 8, BIST_MAP0 reads 0x0100 and BIST_MAP1 0x0002. The
test gives pass or fail for each macro, not the failing address or bit, and
the macros have no repair.

1.7 Hazards
-----------

``bist_start`` must stay high until ``bist_done`` rises. If it falls earlier,
the BIST clock stops one cycle later and the controllers keep their state. The
collars return the macros to the functional side, because they take the
controllers' select only while the synchronized ``bist_start`` is high. The
results of such a test are not valid. The next rising edge of ``bist_start``
starts a clean test.

After a test the macros hold the last checkerboard pattern, and after scan
shift their contents are undefined (section 2.3).

1.8 Simulation model and fault injection
----------------------------------------

RTL and netlist simulation use the project's own model of the macro, in
sim/fakeram_256x64.v, with the same module name and pins as the kit's macro.
It writes whole words, gives read data in the cycle after a read with chip
enable high and gives unknown read data in every other cycle. It has no initial
contents. An unknown chip enable, write enable or address in a cycle that can
write makes every word unknown. Inputs reach the array 10 ps after they change
and read data leaves 25 ps after the clock, so that a zero-delay netlist
simulation has no race between the macro and the cell flops. The model carries
a timescale of 1ns/1ps, which files compiled after it without their own
timescale inherit.

A testbench fails a macro without reaching into the design through the
plusargs of the following table.

======================= ========================================================================
Plusarg                 Effect
======================= ========================================================================
+ram_fault=NAME         Every model instance whose hierarchical name contains the string NAME
                        reads bit 5 of every word as 1, and prints its name once at time 0.
+ram_fault_cycles=N     The fault holds for the first N rising edges of the macro clock and
                        then ends. Without it, or with N = 0, the fault holds for the whole run.
+ram_bridge=NAME        Every instance whose name contains NAME reads bits 4 and 5 of one word
                        as the AND of the two stored bits, a bridge that only a background
                        writing the two bits apart finds.
+ram_bridge_word=N      The bridged word, required with +ram_bridge.
+ram_bridge_cycles=N    The bridge holds for the first N rising edges, as for a fault.
======================= ========================================================================

Both plusargs also take comma-separated lists of equal length, such as
``+ram_fault=g_sample_bank[8],g_good_bank[8] +ram_fault_cycles=6000,12000``, in
which the k-th count ends the fault of the k-th name. An instance that several
names match keeps its fault until the last of their ends, and lists of
different lengths stop the simulation. Lists take at most 16 names.

A name should end with the closing bracket of the bank index, such as
``g_sample_bank[1]``, because ``g_sample_bank[1`` also matches banks 10 to 17.
The fault of ``+ram_fault_cycles`` lets one run test a failing macro and then,
after the fault has ended, a clean test that must pass. The hierarchical names
that the simulators give for G3 are listed in the following table for a
testbench ``tb`` with the design as ``dut``.

============================ ===================== ==============================================
Simulator                    Design                Name of G3's model instance
============================ ===================== ==============================================
Verilator                    RTL                   tb.dut.g_good_bank[3].u_collar.u_sram.u_macro
Verilator                    synthesized netlist   tb.dut.g_good_bank[3].u_collar.u_sram.u_macro
four-state event simulator   RTL                   tb.dut.g_good_bank[3].u_collar.u_sram.u_macro
four-state event simulator   synthesized netlist   tb.dut.g_good_bank[3].u_collar.u_sram.u_macro
============================ ===================== ==============================================

In the flat synthesized netlist the macro is the escaped instance
``\g_good_bank[3].u_collar.u_sram.u_macro`` of the top module. Both simulators
print it without the backslash and the closing space, so the same plusarg
selects the same macro in RTL and netlist runs. Netlist simulation in Verilator
takes the kit's flop models without UDP tables, because with the UDP flops a
bit passes two flops at one clock edge there.

1.9 Faults injected by the testbench
------------------------------------

Three runs of the testbench test BIST, and two of them inject faults with the
plusargs of section 1.8 (``design.json``, tests/cases/bist_fault and
tests/cases/datapath). The faults and the results are given in the following
table, as the sign-off of run q saw them on the RTL and on the synthesized and
final netlists.

========== ===================================================== ====================================
Run        Faults                                                Tests and results
========== ===================================================== ====================================
bist       none                                                  five tests, from idle with west
                                                                 traffic, two back to back at the
                                                                 minimum high and low times, one with
                                                                 ``e_ready`` low after an aborted
                                                                 start and one after a reset that
                                                                 stopped a test: all pass, macro 63
bist_fault bit 5 stuck at 1 in S8, S17, G3 and G8 until cycles   tests 1 to 4 report macros 8, 17,
           6,000, 12,000, 18,000 and 24,000; bits 4 and 5 of     30 and 35 with their BIST_MAP bits,
           word 85 of G8 bridged until cycle 30,000              test 5 reports macro 35 (the bridge,
                                                                 found by the checkerboard), test 6
                                                                 passes with its flags cleared
datapath   bit 5 stuck at 1 in all 36 macros until cycle 6,000   test 1 reports macro 0 and every
                                                                 BIST_MAP bit, test 2 passes
========== ===================================================== ====================================

The faults are stuck bits and one bridge within a word. No run injects an
address decoder fault, a fault between words or a fault that only a pause
would show. A failure of the controllers or collars themselves is not
injected; their flops are on the scan chains with the rest of the logic.

1.10 At 1.6 GHz
---------------

In the 1.6 GHz grade (release 1.3, mainmast_wsr Specification and Plan,
section 13) BIST runs in bist mode at the functional clock of 625 ps. The
algorithm, the groups, the macro numbers, the result registers and the
procedure at the pins are those of sections 1.1 to 1.7, and a test takes the
same number of cycles. The figures of the two parts are given in the
following table. Those of the grade come from the whole sign-off of run g7,
the grade's record run, in which every bench run takes ``+period_ns=0.625``.

================================== ================ ================ ==============================
Figure                             1.5 GHz          1.6 GHz          Source, 1.6 GHz
================================== ================ ================ ==============================
``clk`` in bist mode               666.7 ps         625 ps           the grade's mode files
``bist_start`` to ``bist_done``    5,126 cycles     5,126 cycles     bist run, run g7
Test time                          3.42 us          3.20 us          cycles times period
Limit                              40,000 cycles    40,000 cycles    specification
================================== ================ ================ ==============================

The 1.5 GHz count is that of run q (section 1.5). In run g7 every test of the
``bist``, ``bist_fault`` and ``datapath`` runs took 5,126 cycles, on the RTL
and in the simulations of the synthesized and final netlists. With the
faults of section 1.9, the ``bist_fault`` run reported macros 8, 17, 30 and 35
in its first four tests, macro 35 for the bridge in the fifth and a pass in
the sixth, and the ``datapath`` run reported macro 0 and then a pass, so a
failing macro is named by number as at 1.5 GHz. The sign-off of run g7 timed
bist mode at 625 ps with +21.3 ps of setup slack at the slow corner and
+9.1 ps of hold slack at the fast corner.

1.11 At the square derivative
-----------------------------

In the square derivative (release 1.5, mainmast_wsr Specification and Plan,
section 14) BIST runs in bist mode at 666.7 ps, as in the 1.5 GHz part. The
controllers and collars are revision 1's RTL without change, so the groups,
the macro numbers, the algorithm, the result registers and the procedure at
the pins are those of sections 1.1 to 1.7. Only the places differ, because
the 36 macros stand in nine columns of four, numbered 0 to 8 from west to
east (Specification and Plan, section 14.3). The following table gives the
columns of each group, the avenues of its collars, the avenues that held its
controller's 44 flops in run sq15 with the count in each, and the farthest
collars with their distance from the best place in an avenue (Specification
and Plan, section 14.7). The last two columns are the plan's, and the macros
of run sq15 stand at the plan's sites.

===== ========== ================= ========================== ====================== ========== ========
Group Macros     Columns           Collars in                 Controller in run sq15 Farthest   Distance
                                                                                     collars
===== ========== ================= ========================== ====================== ========== ========
0     S0 to S8   0 (S0 to S3),     AV0 (S0 to S3), AV1 (S4    AV0 37, AV1 4, AV2 3   S4, S7     109 um
                 1 (S4 to S7),     to S8)
                 2 (S8)
1     S9 to S17  2 (S9 to S11),    AV1 (S9 to S11), AV2 (S12  AV2 37, AV3 7          S11, S16   102 um
                 3 (S12 to S15),   to S15), AV3 (S16, S17)
                 4 (S16, S17)
2     C0 to C8   5 (C0 to C3),     AV3 (C0 to C3, C8), AV4    AV4 28, AV3 16         C4, C7     110 um
                 6 (C4 to C7),     (C4 to C7)
                 4 (C8)
3     G0 to G8   7 (G0 to G3),     AV3 (G8), AV4 (G0 to G3),  AV4 38, AV3 6          G8, G4, G7 109 um
                 8 (G4 to G7),     AV5 (G4 to G7)
                 4 (G8)
===== ========== ================= ========================== ====================== ========== ========

Column 4, between AV2 and AV3, holds the last two sample macros and the last
macro of each soft store, so groups 1 and 3 each span three avenues. The
controllers are not fenced, and placement draws each towards its collars, so
their places change from one layout to the next. The distances of the table
are 102 to 110 um, where the 2:1 part's controllers in the north strip stand
136 to 139 um from their farthest collars. In run sq15 the median place of
each controller's flops lay 100 to 149 um from the middle of its farthest
macro, the most for controller 0 to S8 and for controller 3 to G8.

In run sq15, 2,299 of the 2,304 write data multiplexers stood at their
macros' pins, within 8.5 um of the pin edge, in the avenue that the macro's
column faces or in the north strip just above a macro of the top row. The
other five, one of G5, three of G6 and one of G7, stood in AV4, 34.7 um west
of the pin edge, beyond the columns of G0 to G3 and G4 to G7. The collar
check of the same run gave +27.5 ps of setup slack at the slow corner and
+18.4 ps of hold slack at the fast corner on the func paths into the macros,
estimates since the macro's timing view is typical only. The plan's budget of
the path from a controller's register to a macro input leaves 239 ps of the
cycle even at 204 um (Specification and Plan, section 14.7). The sign-off of
run sq15 timed bist mode at 666.7 ps with +26.3 ps of setup slack at the slow
corner and +7.6 ps of hold slack at the fast corner, the figures of func
mode.

A test takes 5,126 cycles from the first edge at which ``bist_start`` is
sampled high to ``bist_done``, 3.42 us at 666.7 ps, as in the 1.5 GHz part
(section 1.5), because the controllers' RTL is the same. In the sign-off of
run sq15 every test of the ``bist``, ``bist_fault``, ``datapath`` and
``modes`` bench runs on the RTL took 5,126 cycles, and the ``bist_fault`` and
``datapath`` runs named the same macros as in section 1.10.

2 Scan
======

2.1 Chains
----------

Every flop of the block is on one of 16 scan chains, the BIST controllers and
the collars' select registers and fail flags included, except the spare flops
of section 2.5. The flops are replaced by SDFH scan flops after the floorplan,
and the chains are stitched in placement order after global placement, with
lengths within 5% of each other as the specification requires. The spare cells
are added after the stitching and leave the chains as they were, so the chains
still meet that requirement with the spares in place. The flops are cut from
west to east into 16 bands of equal count. Within its band a chain takes the
flops of one clock gate after another, and runs south down the west half of
each group and north up its east half, so that both its ends lie near its pins
on the north edge and few links join two clock domains.

An SDFH cell has only an inverting output, and each cell's QN drives the scan
input of the next. A bit therefore changes polarity at every flop, and also at
any inverter that the layout places between two flops. In run q repair left
10 to 162 buffers and 0 to 138 inverters on the links of a chain, with an even
number of inverters on every link, so a chain inverts exactly when its length
is odd. The chains of run q are given in the following table, from the scan
shift simulation of its final netlist (``tools/scan_flush``, 11,308 flops in
all) and the pin positions of its routed DEF.

====== ============ ============ ======== ================
Chain  scan_in x,   scan_out x,  Flops    At scan_out
       um           um
====== ============ ============ ======== ================
0      9.084        11.100       706      not inverted
1      27.084       29.100       707      inverted
2      45.084       47.100       707      inverted
3      63.084       65.100       707      inverted
4      81.084       83.100       706      not inverted
5      99.084       101.100      707      inverted
6      117.084      119.100      707      inverted
7      135.084      137.100      707      inverted
8      153.084      155.100      706      not inverted
9      171.084      173.100      707      inverted
10     189.084      191.100      707      inverted
11     207.084      209.100      707      inverted
12     225.132      227.100      706      not inverted
13     243.132      245.100      707      inverted
14     261.132      263.100      707      inverted
15     279.132      281.100      707      inverted
====== ============ ============ ======== ================

The lengths and the order of the flops are fixed by the stitching of each
placed design, so they change with every layout and are taken from the chain
description of section 2.2, never from this table.

2.2 Chain description
---------------------

The chain description is a hand-off view that ``make views`` writes from the
final netlist, in three files. ``mainmast_wsr_scan_chains.txt`` gives each
chain in a line, with its ``scan_in`` and ``scan_out`` pins, its length, the
buffers and inverters between its flops and whether it inverts at
``scan_out``. ``mainmast_wsr_scan_chains.csv`` gives each flop in a line, in
shift order from ``scan_in``, with its chain, its position, its instance and
cell, and the number of inversions from ``scan_in`` to the value that it holds
and from that value to ``scan_out``.
``mainmast_wsr_scan_chains_spare_flops.csv`` gives each spare flop in a line,
with its instance and cluster, and no place, because the netlist has none. The
instance names are those of the final netlist, in which the pattern generator
finds each flop's data input and output.

2.3 Shift
---------

In scan shift ``test_mode`` and ``scan_en`` are high and ``clk`` runs at
5.0 ns (200 MHz), the shift period of the specification, section 7.3.
``scan_en`` falls for a capture cycle and rises again after it.
``test_mode`` opens every clock gate, the BIST gates included, so every chain
shifts on every clock edge. ``rst_n`` is held high and ``bist_start`` low, and
the west inputs and ``e_ready`` are held at any constant value.

``scan_en``, ``scan_in`` and ``scan_out`` have 2.5 ns of the shift period
each, counted from the mean clock arrival at the block's registers (about 0.27
ns after the ``clk`` pin at the slow corner). The scan shift simulation
changes ``scan_in`` and strobes ``scan_out`` at the falling edge of ``clk``,
half a period from the rising edge at which the chains shift. The sign-off of
run sc1 gave +757.6 ps of setup slack in shift at the slow corner, on a path
from ``scan_en`` to an SE pin (run record scan_enable).

A load takes as many shift edges as the longest chain, 707 in run q, and a
chain of 706 flops takes one leading filler bit. Counting the flops of a chain
of length L from 1 at ``scan_in``, the following rules give the place and
polarity of each bit.

- After a load of L edges, flop m holds the bit applied before edge
  L - m + 1, so the first bit applied ends in the flop nearest ``scan_out``.
  The bit is inverted when the chain description's inversions from
  ``scan_in`` are odd, which in run q is when m is even.
- The value held in flop m reaches ``scan_out`` after L - m edges, inverted
  when the inversions to ``scan_out`` are odd, which in run q is when L - m
  is even. Before the first edge ``scan_out`` shows flop L, inverted.
- A bit applied at ``scan_in`` reaches ``scan_out`` after L edges, inverted
  when the chain inverts.

Unload overlaps the next load. The collars' select registers shift with the
rest, and the macros see changing inputs from both sides of the collar
multiplexers, so memory contents are lost in scan shift. The macros
themselves are tested only by BIST.

2.4 Capture
-----------

A capture cycle has ``scan_en`` low and ``test_mode`` high, so that every
clock gate stays open. The shift mode holds only ``test_mode`` (mainmast_wsr
Specification and Plan, section 7.3), so it times the capture cycle as well:
the scan flops' D paths, which are the functional ones, at the 5.0 ns shift
clock with every clock gate open, setup at the slow corner and hold at the
fast one, beside the SI paths, and ``scan_en`` with its 2.5 ns budget to every
SE pin. The same functional paths are timed at 1.5 GHz in func, with the clock
gates under their enables. In a capture cycle the read data of the macros
are unknown to the pattern generator, which masks the flops that take them,
the first functional registers after each macro and the collars' fail flags.

2.5 Spare flops
---------------

The layout holds 75 clusters of spare cells, placed along the avenues and the
north and south strips after the chains are stitched (mainmast_wsr
Specification and Plan, section 10.6). Each cluster contains one spare flop,
an SDFHx1 named ``spare_<region>_<index>_flop_0``. Its D, SE and SI inputs
are tied low by the cluster's tie-low cell, and its clock comes from the
clock tree at the ungated tap of its avenue. Its output drives no net.

The spare flops are on no chain. The chain description lists them apart
(section 2.2), and the scan shift simulation and the check of the description
against the netlist count them apart and fail when one is found on a chain.
Both tell a spare flop by its name, an SDFH instance whose name starts with
``spare_``.

An ECO that uses a spare flop may also link it into a chain by a change of
metal, with SI on the link between two flops of the chain and SE on the
``scan_en`` tree. That chain grows by one flop and stays within 5% of the others.
The flop must then be renamed without the ``spare_`` prefix, so that the
checks count it as a scan flop, and the chain description is written again
from the ECO's netlist.

2.6 Not delivered
-----------------

ATPG patterns and a fault-coverage figure are not delivered, because no
installed tool produces them at this size. OpenROAD has scan commands and no
ATPG, the open fault tool is not installed, and ABC's ``&fftest`` gave 49
patterns in 200 s at 14,000 cells, against 76,325 cells here (``signoff help
closing``, section Scan). The same notes report that a 64-pattern fault
simulator of one's own, with a SAT solver on the faults left over, settled all
stuck-at faults of 65,000 cells in 11 s. The project has written no such tool,
so the patterns and their coverage are left to the SoC test team's ATPG, which
works from the final netlist, the chain description of section 2.2 and the
shift and capture rules above.

2.7 At 1.6 GHz
--------------

In the 1.6 GHz grade scan shift keeps the period of 5.0 ns (200 MHz), the
2.5 ns of ``scan_in`` and ``scan_out`` and the rules of sections 2.3 and 2.4.
At the slow corner the sign-off of run g7 gave a mean clock arrival at the
registers of 292.5 ps after the ``clk`` pin and +2,233.8 ps of setup slack in
shift. The functional paths that a capture uses are timed at 625 ps in func,
and at the shift period they have eight times that time.

The grade is placed anew, and its chains are stitched from its placement.
The scan shift simulation of its final netlist (``tools/scan_flush`` in
``make grade-checks``) found 16 chains of 706 to 707 flops, 11,308 scan flops
in all, with the 75 spare flops apart, on run g7's final netlist. The order of the flops and the length of each
chain are the grade's, so the SoC test team must take the grade's chain
description and not that of release 1.2. ``make grade-views`` writes it, as
the ``mainmast_wsr_scan_chains`` files of section 2.2, in
``build/flow/views_1g6``. ATPG patterns are not delivered for the grade
either (section 2.6).

Release 1.4 of the grade stitches each band's chain one avenue after
another, and within an avenue one clock gate's flops after another, since
each avenue has clock branches of its own (mainmast_wsr Specification and
Plan, section 13.5.1). The chain lengths stay 706 and 707 flops, and the
order is release 1.4's own, so its chain description replaces release 1.3's.
The scan shift simulation of run g8f's final netlist found the 16 chains
with 11,308 scan flops and the 75 spare flops apart. ``test_mode`` opens
every clock gate, the 20 register bank gates of release 1.4 and every clone
included, so shift and capture clock every flop as before. BIST keeps its
5,126 cycles (3.2 us) at 625 ps in run g8f.

2.8 At the square derivative
----------------------------

In the square derivative scan shift keeps the period of 5.0 ns (200 MHz),
the 2.5 ns of ``scan_in`` and ``scan_out`` and the rules of sections 2.3 to
2.5. Every flop, the controllers' and collars' included, is stitched from
the square's own placement, which cuts the flops from west to east into 16
bands of equal count. Within its band a chain takes one avenue region after
another, and within a region the registers of one clock branch after
another, each in a round trip from the north edge (mainmast_wsr
Specification and Plan, section 14.8). The 75 spare flops are on no chain.
Their clusters stand 8 in each avenue, 13 in the south strip and 14 in the
north strip, and the flops are named by region and index as in section 2.5
(``spare_av0_0_flop_0`` to ``spare_south_12_flop_0``).

Each chain's pins stand above the middle of its sixteenth of the core's
width, about 13 um apart (mainmast_wsr Integration Notes, section 8.2). In
run sq15 repair left 43 to 177 buffers and 4 to 154 inverters on a chain,
with an even number of inverters on every link, so a chain inverts exactly
when its length is odd, and the polarity rules of section 2.3 hold for every
flop. The chains of run sq15 are given in the following table, traced in its
final netlist by ``scripts/scan_chains`` (11,308 scan flops, with the 75
spare flops apart) and with the pin positions of its routed DEF. The scan
shift simulation of the same netlist found the same lengths and polarities.

====== ============ ============ ======== ================
Chain  scan_in x,   scan_out x,  Flops    At scan_out
       um           um
====== ============ ============ ======== ================
0      6.588        8.556        706      not inverted
1      19.548       21.564       707      inverted
2      32.508       34.524       707      inverted
3      45.516       47.532       707      inverted
4      58.476       60.492       706      not inverted
5      71.484       73.452       707      inverted
6      84.444       86.460       707      inverted
7      97.452       99.420       707      inverted
8      110.412      112.428      706      not inverted
9      123.372      125.388      707      inverted
10     136.380      138.396      707      inverted
11     149.340      151.356      707      inverted
12     162.348      164.316      706      not inverted
13     175.308      177.324      707      inverted
14     188.316      190.284      707      inverted
15     201.276      203.292      707      inverted
====== ============ ============ ======== ================

The chains follow the bands and regions of the global placement at which
they are stitched, and later steps move some flops. In run sq15 a chain
changes region at 0 to 34 links. Each such link of chains 1, 5, 7, 10 and 13
has a flop in a strip, and both of its flops lie within 21 um of a seam.
Chain 14 was stitched wholly in AV5, but 17 of its flops stand in AV4 in the
final layout, 15 of the readout's skid buffer, one of its data registers and
one of the configuration's queue. Five of them moved there in the clock tree
step and 12 in the routing steps. The chain crosses the columns of G0 to G7
34 times, and its links measure 4,917 um from flop to flop, against 1,431 to
4,556 um on the other chains.

The order of the flops is that of run sq15, since each layout stitches its
chains from its own placement, so the SoC test team must take the square's
own chain description, which ``make square-views`` writes as the
``mainmast_wsr_scan_chains`` files of section 2.2 in
``build/flow/views_square``, and not that of release 1.2 or of the grade.
``make check-square-views`` checks that description against the final
layout's netlist, and ``make square-checks`` also runs the scan shift
simulation through every chain of it. The functional paths that a capture
uses are timed at 666.7 ps in func, as in the 1.5 GHz part. At the slow
corner the sign-off of run sq15 gave a mean clock arrival at the registers of
322.0 ps after the ``clk`` pin and +2,231.3 ps of setup slack in shift. ATPG
patterns are not delivered for the square either (section 2.6).

3 Mutants
=========

The sign-off command draws 30 mutants of the RTL and 20 more in its control
logic, and the bench runs must catch at least 85% and 70% of them. The whole
sign-off of run f caught 27 of 30 and 19 of 20 (run record signoff_pass), and
those of run i and run q, with the bench as it stands, 28 of 30 and 19 of 20
from the same draw (signoff_final, signoff_clean). The survivors of both runs and what was found about each
are given in the following table, with the sign-off's mutant numbers.

=========================================== ===================================================
Survivor                                    Finding
=========================================== ===================================================
``engine_reset | scan_start`` stuck at 1    The scan-side clock gates stay open. The
in ``scan_clock_enable`` (mutant 11), and   specification stops these clocks outside the scan
``engine_reset`` stuck at 1 there           and the decision (mainmast_wsr Specification and
(mutant 111)                                Plan, section 11.1), which saves clock power only.
                                            The gated registers either hold by their own
                                            enables or carry data that valid flags qualify,
                                            so no port and no register of the map differs.
                                            The clock gate check of section 3.1 fails on both.
``sorted_last`` takes the inverse of        The flag is inverted outside reset, so
``group_last`` outside reset (wsr_peak,     ``peak_done`` rises after every block of a scan
mutant 24)                                  but the last. The decision also waits for
                                            ``energy_done``, which only the last block raises.
                                            Both pipelines take eight cycles from the window
                                            register, so ``energy_done`` comes at the edge of
                                            the correct ``peak_done``, when the candidate list
                                            is final. The list loads on ``sorted_valid``
                                            alone and ``peak_done`` has no other reader, so
                                            every decision starts in the same cycle with the
                                            same list, and no output can differ.
``address[0]`` stuck at 0 in the            The even bits took the solid background at odd
checkerboard of ``g_bist[3]`` (run f)       addresses, which a stuck bit does not show. The
                                            ``bist_fault`` run now bridges bits 4 and 5 of
                                            word 85 of G8 (section 1.8), which only the
                                            checkerboard finds; with the mutant applied by hand
                                            its fifth test passes and the run fails.
=========================================== ===================================================

Mutants 11, 111 and 24 are not caught by any bench run and stay in the
sign-off's count of survivors. Only the gated clocks and ``peak_done`` show
them, and the bench cannot reach either, because the sign-off's design check
holds it to the ports and the mutant runs simulate a flattened netlist that
lacks the RTL's internal names. Mutants 11 and 111 are caught by the clock gate
check of section 3.1, which looks inside the design from a probe top outside
the bench and is not part of the sign-off. Mutant 24 was seen in RTL
simulation of a copy with the mutant applied and a probe on ``peak_done``,
which rose 1,535 times in each scan, while every decision of the
``workload``, ``resets`` and ``datapath`` runs came in the same cycle with the
same record as without the mutant. The ``address[0]`` mutant was caught in the
whole sign-off of run i.

3.1 Clock gate check
--------------------

``make check-gating`` simulates the RTL under the probe top
tests/gating/gating_probe.sv in the four-state simulator
(``tools/gating_sim``). The probe instantiates the testbench
``mainmast_wsr_tb`` unchanged, with the plusargs of its run in
tests/run_bench.sh, and counts the rising edges at the output of each of the
ten clock gates through hierarchical names inside ``dut``. It tells the phase
of every clock edge from the ports alone, by the sector rules of mainmast_wsr
Specification and Plan, section 3, as the following table gives.

=========== ==========================================================================
Phase       Clock edges
=========== ==========================================================================
before      before the 16th edge of the first reset, not judged
reset       with ``rst_n`` sampled low, and the two edges after it (reset pipeline)
test        with ``bist_start`` sampled high two edges earlier (synchronizer output)
tail        the edge after the last edge of a test
idle        engine not busy: after reset or a test, in captures and LGR loads, and
            after a readout
scan        the first 36,864 / W edges from the last beat of a RETRY capture
decision    from the end of the scan phase until the first beat of the readout is
            offered
readout     from the first beat offered to the transfer of the last beat
=========== ==========================================================================

Section 11.1 of the specification stops each gate in the phases of the
following table. An edge of a gate in one of them fails the run with
``$error``, and the first five such edges of each gate are printed with their
cycle.

====================================== ============================= ===================================
Gates                                  Stopped in                    Rule
====================================== ============================= ===================================
u_scan_read_clock_gate,                tail, idle, readout           scan side runs only in the scan and
u_correlator_clock_gate,                                             the decision
u_peak_clock_gate,
u_energy_clock_gate,
u_decision_clock_gate
u_readout_clock_gate                   tail, idle, scan              address and select stages run only
                                                                     in a readout
g_bist[0] to [3].u_bist_clock_gate     idle, scan, decision, readout BIST clocks run only in a test and
                                                                     one cycle after it
====================================== ============================= ===================================

A run also fails when a gate has no edge outside its stop phases or no edge of
``clk`` in them, when the bench does not end with BENCH PASS, or when the
simulator stops with an error. By default the check takes the ``workload`` and
``bist`` runs, which hold scans, decisions, readouts, idle time after reset
and memory tests, in under 2 s. ``GATING_RUNS`` names other runs of
tests/run_bench.sh, and a run with two seeds is taken with its first.

The edges of the scan-side gates in their stop phases are given in the
following table for ten runs (``stalls`` and ``resets`` with seed 1), on the
RTL and on copies with mutant 11 or 111 applied by hand. The judged edges are
those of ``clk`` in the stop phases of the scan side. Both mutants hold the enable at 1 and gave the same counts on
all five scan-side gates, which therefore rose at every judged edge, and the
bench passed every run with either mutant.

============ ============== ======== ================== ====================
Run          Judged edges   RTL      Mutant 11 or 111   Of which in readouts
============ ============== ======== ================== ====================
workload     77,608         0        77,608             3,456
stalls       42,948         0        42,948             8,174
config       20,865         0        20,865             5,760
resets       50,689         0        50,689             5,578
limits       70,897         0        70,897             7,295
splice       41,524         0        41,524             6,912
bist         8,552          0        8,552              2,028
bist_fault   7,765          0        7,765              1,152
modes        50,288         0        50,288             5,198
datapath     280,169        0        280,169            133,632
============ ============== ======== ================== ====================

On the RTL the readout gate and the BIST gates had no edge in their stop
phases in any of these runs. Copies that held the readout gate's enable or the
BIST gates' enable at 1 failed the check in both default runs. The check judges
only the stop phases and never requires a gate to be open. A copy whose BIST
gates stop one cycle early at the end of a test passed both the check and the
bench in the two default runs.
