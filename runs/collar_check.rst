.. ----------------------------------------------------------------------------
.. collar_check.rst    collar rule on the routed netlist of run i
.. ----------------------------------------------------------------------------

======================
Collar Check of Run i
======================

1 Rule
======

Each of the 36 fakeram_256x64 macros sits in a collar that selects between
the functional side and its group's BIST controller (mainmast_wsr Memory BIST
and Scan, section 1.2). The specification's second test requirement allows no
test logic between a macro's read data and its first functional register, at
most one 2:1 mux from the collars on each address, data and enable input, and
no negative functional-mode slack on any macro path. The sign-off command
does not measure this rule, so ``scripts/check_collar`` does. It reads the
structure from a routed stage's Verilog netlist, times the same stage's
database in the layout tool, prints one line a rule with its counts, and ends
with ``COLLAR CHECK PASS`` or ``COLLAR CHECK FAIL`` and exit status 1. A
missing file, a netlist statement that it cannot read, a cell in no library
read, a macro pin of no known kind, a macro count other than 36 or a database
without wires stops it with ``COLLAR CHECK FAIL``.

``make check-collar`` runs it on ``$(CHECK_NETLIST)`` and the database of the
same stage (``NETLIST_STAGE``, 6_final by default, 5_route for a routed build
without the final stage).

2 Method
========

2.1 Terms
---------

The check classifies cells and registers as the following table gives.

=========================== =====================================================================
Term                        Meaning in the netlist
=========================== =====================================================================
Repair buffer               a cell that Liberty marks as a buffer or an inverter (BUF*, INV*, HB*,
                            CKINVDC*)
Register                    a cell that Liberty marks sequential, or a macro
Functional input of a flop  the D pin, while SI and SE are scan inputs
Test register               the collars' ``select`` and ``bist_fail`` flops, every flop of
                            ``g_bist[k].u_bist_controller``, ``u_bist_start_sync``, the BIST clock
                            gates and the ``bist_*`` result flops, by the names kept from the RTL
Test port                   ``scan_en``, ``test_mode``, ``bist_start``, ``scan_in``
First functional register   a register other than a test register, reached at D from ``rd_out``
                            through combinational cells
Collar select register      the one flop ``COLLAR.select`` of the macro's collar
=========================== =====================================================================

2.2 Read data
-------------

Each ``rd_out`` pin is followed forward through combinational cells to the
registers. It must reach at least one functional register at D, and every
other end must be the D pin of a test register or a scan input, which count
as taps. Any other end (a clock gate, a macro pin, a port) is a violation.
Cells that lead only to taps, the comparator among them, may load the path
nets. A cell on the way to a functional register is test logic, and a
violation, when the fan-in cone of its output holds a test register or a test
port. Functional logic on the way is allowed and counted, and so are the pins
whose way holds repair buffers only.

2.3 Input select
----------------

The kit has no 2:1 mux cell. Synthesis built every collar mux from AND-OR
cells and folded the store's own select into them. The choice between the
write row and the read address, for one, shares an AO332 or OA332 cell with
the collar's select on 284 of the 288 address pins. The check
therefore finds the mux through the select register and not by cell type. The
mux of an address, write data, write enable or chip enable pin is the cone of
cells between the pin and the collar's select register whose outputs depend on
that register, and the nets that feed the cone are its inputs. A pin passes
when all of the following hold.

1. The collar's select register is fed at D from the controller of the
   macro's group, and the pin's cone holds it (else "no mux").
2. Each mux input comes only from that controller's registers (a BIST input),
   only from functional registers, macros and ports (a functional input), or
   from constants.
3. Evaluated over every value of the select state and of its inputs, the pin
   equals one BIST input, or its complement, in one select state whatever the
   functional inputs, and in the other state it depends on at least one
   functional input and on no BIST input.
4. No functional input passes more than two cells of the mux other than
   repair buffers. These are the AND-OR cell that drives the pin and, where
   synthesis merges the select into a functional bit first, one NAND, NOR or
   AND ahead of it. A third cell is a second mux level.

A pin tied to a constant is listed with its value and counted apart, and an
unconnected pin is a violation. fakeram_256x64 has no ``w_mask_in`` pin, and
the check says so.

2.4 Timing
----------

The database is read with the slow and fast libraries, its wires are
extracted once with the kit's one set of rules, and the SPEF is read at both
corners, with ``constraints/func.sdc`` and propagated clocks, as
``flow/report_timing.tcl`` does with CLOCK_TREE=1 and EXTRACT=1. At each
corner the worst setup and hold path end is found for the paths through the
``rd_out`` pins and for the paths into the other macro pins (``clk``
excepted). Every negative path end is a violation, and so is a macro pin on
no timed path unless the netlist ties it. The select is not constant in func
mode, so the BIST side of each mux is timed as well. The macro's Liberty view
is typical only at both corners, with the macro derate of
``constraints/derates.sdc``, so these slack figures are estimates, and the
check prints that.

3 Results on Run i
==================

The check ran on run i's ``6_final.odb`` and the netlist written from it
(``6_final.v``), built at commit 5dd109d, and passed in 12 to 18 s with 4
threads.
On ``5_route.odb`` and a netlist written from it, which is the same netlist,
it gave the same lines. The rule lines read:

::

  read data          36 macros  2304 pins    0 violations
  input select       36 macros  2664 pins    0 violations
  macro timing       36 macros  4968 pins    0 violations
  COLLAR CHECK PASS

The results by rule are given in the following table.

============== ====== ====== ========== ====================================================
Rule           Macros Pins   Violations Detail
============== ====== ====== ========== ====================================================
Read data      36     2304   0          1152 pins of the sample store straight to
                                        ``u_scan_read.slot_data``, 1152 of the two soft
                                        value stores through the readout unit's source
                                        select to ``u_readout.data_soft``, all 2304
                                        tapped by the comparator
Input select   36     2664   0          288 address, 2304 write data, 36 write enable and
                                        36 chip enable pins, none tied. All 36 select
                                        registers are fed by their group's controller, and
                                        state 1 selects the BIST side on every pin.
Macro timing   36     4968   0          2304 read data and 2664 input pins, all timed
============== ====== ====== ========== ====================================================

The read data of the soft value stores passes an AND-OR of bank and source
selects before its first register, as the readout unit's RTL writes it. That
is functional logic, which the rule allows. Section 1.2 of mainmast_wsr Memory
BIST and Scan says that read data goes straight to the first functional
register, which holds for the sample store only.

The cells of the mux by pin kind are given in the following table, with the
number of mux cells that the functional inputs pass.

========== ========================== ================ =======
Pin        Cell that drives the pin   Functional cells Pins
========== ========================== ================ =======
wd_in      AO21x1, AO21x2             1                2304
we_in      AO21, after a NOR2          2                27
we_in      AO32                       1                9
ce_in      AO221                      2                23
ce_in      AO32                       1                13
addr_in    AO332, OA332               2                284
addr_in    AO32, AO22                 1                4
========== ========================== ================ =======

The check prints the totals of the cells and the counts by kind and depth.
The split of cell types between pin kinds in this table was read from the
netlist by hand.

The worst func slack of the macro paths at each corner is given in the
following table, in ps.

====== ============ ========== =========== ==========
Corner Setup from   Setup to   Hold from   Hold to
====== ============ ========== =========== ==========
slow   +70.9        +37.6      +114.3      +99.5
fast   +200.5       +287.0     +151.9      +14.9
====== ============ ========== =========== ==========

The worst setup path into a macro is a BIST path, from
``g_bist[0].u_bist_controller.bist_addr[6]`` through six hold buffers, an
inverter, an AO332 and eight hold buffers to ``addr_in[6]`` of
``g_sample_bank[2]``. The worst hold path into a macro runs from
``g_sample_bank[16].u_collar.select`` through one AO332 and a buffer to
``addr_in[1]``. The worst setup path out of a macro ends at a collar's
``bist_fail`` flop. These figures rest on the typical-only macro view and are
estimates.

4 Failing Inputs
================

Each case below was made outside the repository, on a copy of run i's
``6_final.v`` or a scratch SDC, and run on run i's ``6_final.odb``. Every case
ended with exit status 1, and each printed the lines given in the following
table besides its rule lines.

================ ============================================= ==============================================================
Case             Made by                                       Printed
================ ============================================= ==============================================================
Read data        an AND2x2 inserted between S3's ``rd_out[0]`` ``FAIL  read: g_sample_bank[3].u_collar.u_sram.u_macro/rd_out[0]
                 and ``u_scan_read.slot_data[192]`` D, its     passes AND2x2_ASAP7_75t_L demo_read_gate, whose inputs come
                 other input on the collar's select QN         from test logic (M, S:g_sample_bank[3].u_collar)``
Second mux level an INVx1 and an AO22x1 inserted before G1's   ``FAIL  input: g_good_bank[1].u_collar.u_sram.u_macro/addr_in[7]:
                 ``addr_in[7]``, selecting by the same select  its functional inputs pass 3 cells of the mux, a second mux
                 between the old mux and ``bist_addr[7]``      level``
No mux           C0's ``addr_in[0]`` connected to the QN of    ``FAIL  input: g_retry_bank[0].u_collar.u_sram.u_macro/addr_in[0]
                 ``u_readout.read_address[0]``                 has no mux on the select of g_retry_bank[0].u_collar (its cone
                                                               holds F)``
Negative slack   scratch SDC, func.sdc with a 610 ps period    ``FAIL  timing: setup to the macros at slow: 12 path ends
                 and 25 ps hold uncertainty                    negative, worst -19.1 ps at ...g_sample_bank[2]...addr_in[6]``,
                                                               ``FAIL  timing: hold to the macros at fast: 2 path ends negative,
                                                               worst -2.1 ps at ...g_sample_bank[16]...addr_in[1]``
Untimed pins     scratch SDC, func.sdc with false paths        ``FAIL  timing: g_good_bank[4].u_collar.u_sram.u_macro/rd_out[5]
                 through G4's ``rd_out[5]`` and ``addr_in[3]`` is on no timed path``, and the same for ``addr_in[3]``
Missing file     a netlist name that does not exist            ``cannot run: no file .../no_such.v``
Placed database  ``3_place.odb`` in place of the routed one    ``cannot run: the database has no routed wires``
Unknown cell     one INVx1 of the L flavour renamed to R       ``cannot run: cell INVx1_ASAP7_75t_R of _077838_ is in no
                                                               library read``
================ ============================================= ==============================================================

A copy with C0's ``wd_in[0]`` tied to ``1'b0`` passed, as it should, and
listed the pin as
``1 constant pins: g_retry_bank[0].u_collar.u_sram.u_macro/wd_in[0]=0``.

5 Not Checked
=============

The check confirms that the BIST input which a pin follows comes from its
group's controller, not that it is the matching bit (``bist_addr[3]`` to
``addr_in[3]``). The BIST simulation of all 36 macros covers that. Test
registers are known by the instance names that synthesis keeps from the RTL,
so a test flop renamed outside those patterns would count as functional. A
second mux on the same select that synthesis folds into the same two cells
would not be seen, since the depth rule counts cells and the evaluation sees
one 2:1 selection. A functional gate inserted on the read data path passes the
first rule and only moves a pin from the straight count to the count through
functional logic. The taps are known to end at test registers or scan inputs,
not to be the collar's own comparator. The structure is read from the netlist
and the timing from the database, and the check compares only their macro
names, so the two must come from one stage, as ``make check-collar`` takes
them. Timing is checked in func mode only. Setup and hold of both corners use
one extraction and the typical-only macro view, so the slack figures are
estimates.
