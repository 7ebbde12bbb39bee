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
macros by group at the functional clock of 1.5 GHz. A controller drives one set
of buses to its nine collars, so that the nine macros of a group are tested in
parallel, and all four controllers start together. The pins and the order of a
test at the boundary are those of mainmast_wsr Interface, section 5.2, and the
limits on ``bist_start`` are those of mainmast_wsr Specification and Plan,
section 7.2.

1.1 Groups and macro numbers
----------------------------

The macro numbers that ``bist_fail_macro`` and BIST_MAP0 to BIST_MAP2 report
are those of the specification, section 7.2. The following table gives the
controller of each group and the instances of its collars. Each macro is the
instance ``u_sram.u_macro`` inside its collar.

===== ========== ========= =============================== ====================================
Group Macros     Numbers   Controller                      Collars
===== ========== ========= =============================== ====================================
0     S0 to S8   0 to 8    g_bist[0].u_bist_controller     g_sample_bank[0] to [8].u_collar
1     S9 to S17  9 to 17   g_bist[1].u_bist_controller     g_sample_bank[9] to [17].u_collar
2     C0 to C8   18 to 26  g_bist[2].u_bist_controller     g_retry_bank[0] to [8].u_collar
3     G0 to G8   27 to 35  g_bist[3].u_bist_controller     g_good_bank[0] to [8].u_collar
===== ========== ========= =============================== ====================================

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

1.4 Sequence and test time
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

Counting the first clock edge at which ``bist_start`` is sampled high as the
first, ``bist_done`` rises at the 5,127th edge, which includes the two-flop
synchronizer and the result register. This is 3.4 us at 1.5 GHz and well within
the specification's 40,000 cycles. The cycle counts were measured in simulation
of the RTL with the simulation model of section 1.6.

Reset clears the march state, the done flags, the fail maps and the collars'
flags, and returns the macros to the functional side. It does not start a test.

1.5 Results and hazards
-----------------------

A failing macro sets its collar's flag, which the controller copies into its
fail map. ``bist_fail`` is high when any flag is set, and ``bist_fail_macro``
gives the lowest failing macro number, with BIST_MAP0 to BIST_MAP2 holding all
36 flags.

``bist_start`` must stay high until ``bist_done`` rises. If it falls earlier,
the BIST clock stops one cycle later and the controllers keep their state. The
collars then keep the macros on the BIST side, and the macros repeat the last
operation in every cycle, until the next rising edge of ``bist_start`` or a
reset. The functional engine has no access to the memories in that state.

After a test the macros hold the last checkerboard pattern, and after scan
shift their contents are undefined (section 2.2).

1.6 Simulation model and fault injection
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
different lengths stop the simulation.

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

2 Scan
======

2.1 Chains
----------

Every flop of the block is on one of 16 scan chains, the BIST controllers and
the collars' select registers and fail flags included. The flops are replaced
by SDFH scan flops after the floorplan, and the chains are stitched in
placement order after global placement, with lengths within 5% of each other
as the specification requires. The lengths of the chains are fixed by the
stitching of each placed design and are listed with it.

An SDFH cell has only an inverting output, and each cell's QN drives the scan
input of the next. A bit therefore changes polarity at every flop, and it
leaves a chain of odd length inverted at ``scan_out``. Tester patterns and the
scan shift simulation allow for this.

2.2 Shift and capture
---------------------

In scan shift ``test_mode`` and ``scan_en`` are high and ``clk`` runs at the
shift period of the specification, section 7.3. ``test_mode`` opens every clock
gate, the BIST gates included, so every chain shifts on every clock edge. The
collars' select registers shift with the rest, and the macros see changing
inputs from both sides of the collar multiplexers, so memory contents are lost
in scan shift. The macros themselves are tested only by BIST. In a capture
cycle their read data are unknown to the pattern generator, which masks the
flops that take them.

3 Mutants
=========

The sign-off command draws 30 mutants of the RTL and 20 more in its control
logic, and the bench runs must catch at least 85% and 70% of them. The whole
sign-off of run f caught 27 of 30 and 19 of 20 (run record signoff_pass), and
that of run i, with the bench as it stands, 28 of 30 and 19 of 20 from the same
draw (signoff_final). The survivors of run f and what was done about each are
given in the following table.

=========================================== ===================================================
Survivor                                    Finding
=========================================== ===================================================
``engine_reset | scan_start`` stuck at 1    The scan-side clock gate stays open. The gated
in ``scan_clock_enable`` (two draws)        registers either hold by their own enables or
                                            carry data that valid flags qualify, so the
                                            clock power changes and no run saw a difference
                                            at the ports.
``sorted_last`` loaded with the inverse of  The flag is read only together with
``group_last`` during reset (wsr_peak)      ``sorted_valid``, which is 0 during reset and
                                            loads normally in the first cycle after it; no
                                            output can differ.
``address[0]`` stuck at 0 in the            The even bits took the solid background at odd
checkerboard of ``g_bist[3]``               addresses, which a stuck bit does not show. The
                                            ``bist_fault`` run now bridges bits 4 and 5 of
                                            word 85 of G8 (section 1.6), which only the
                                            checkerboard finds; with the mutant applied by hand
                                            its fifth test passes and the run fails.
=========================================== ===================================================

The first two are not caught by any run and stay listed here. The third was
caught in the whole sign-off of run i.
