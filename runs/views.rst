.. ----------------------------------------------------------------------------
.. views.rst    hand-off views of run i and their checks
.. ----------------------------------------------------------------------------

==============
Hand-off Views
==============

1 Views
=======

The SoC carries two instances of mainmast_wsr, and chip integration takes its
views from this repository alone. ``make views`` writes them from the final
database of a build (``6_final.odb`` and ``6_final.gds`` of ``BUILD``), and
``make views-only`` does the same without asking make to bring the layout up
to date, so that a signed-off build is never made again. ``VIEWS`` names the
output folder. Five sessions of the layout tool (``flow/views.tcl``) and the
scan chain tracer take 22 s with 4 threads at 83,266 cells.

The views are listed in the following table. All of them come from run i.

============================== =========================================================== =============
File                           Contents and source                                         Corner, mode
============================== =========================================================== =============
``mainmast_wsr.gds``           copy of the final GDS                                       all
``mainmast_wsr.lef``           abstract, ``write_abstract_lef -bloat_occupied_layers``     all
``mainmast_wsr.v``             gate netlist of the final database, physical cells included all
``mainmast_wsr.spef``          extracted wires of the final database                       slow and fast
``mainmast_wsr_slow.lib``      timing model, ``write_timing_model``                        slow
``mainmast_wsr_fast.lib``      timing model, ``write_timing_model``                        fast
``mainmast_wsr_func.sdc``      ``constraints/func.sdc`` resolved by ``write_sdc``          func
``mainmast_wsr_bist.sdc``      ``constraints/bist.sdc`` resolved by ``write_sdc``          bist
``mainmast_wsr_shift.sdc``     ``constraints/shift.sdc`` resolved by ``write_sdc``         shift
``mainmast_wsr_scan_chains``   ``.txt`` one line a chain, ``.csv`` one line a flop         shift
============================== =========================================================== =============

The netlist equals the ``6_final.v`` that the sign-off's own checks read
(sha256 ``cf581547...``). ``make view-record VIEWS_RUN=NAME RECORD=FILE``
writes the release record (``scripts/view_record``), a table of every view
with its size and sha256, the commit and the database's checksum. A sample for
run i lies in the build folder and is not committed.

2 Timing Models
===============

2.1 Constraints of the models
-----------------------------

Each corner's model is written in a session that loads that corner's
libraries alone, from copies of the constraints without ``set_driving_cell``
(the clock port's driver would be counted into every arc) and without
``set_case_analysis``. With func's case analysis the first form had no arcs
on ``scan_en``, ``test_mode`` and ``bist_start``. Every one of the 241 pins
now has its arcs at both corners, and the top applies its own case analysis
to the instance.

The comparison below shows how the tool builds the arcs, which the top must
know.

- Setup and hold arcs carry the block's OCV derates (5%, 10% on the macro)
  and no clock uncertainty, which the top adds for its own clock.
- Clock-to-output and clock tree arcs carry no derate. The top derates them as
  any cell, so that it must give the instance the 5% early and late cell
  delay derates of ``constraints/derates.sdc``. A ``-cell_check`` derate on
  the instance would count the block's derate twice.
- An output pin's ``capacitance`` holds the block's own net at that port
  (12.7 fF on ``bist_fail``), and STA adds it to the load.

2.2 Comparison with the routed block
------------------------------------

``scripts/liberty_arcs.tcl`` times every port arc of the routed database on
freshly extracted wires with the propagated tree, against the edge at the
``clk`` pin. It then times the model as the one instance of a top with the
same constraints (clock slew 40 ps, input slew 20 ps, 4 fF on each output,
the block's derates, no uncertainty). ``scripts/check_liberty`` compares the
952 arcs of each corner, 2 a pin and edge (setup and hold, or late and
early clock-to-output). The differences, model less routed, are given in the
following table for run i.

============== =================== ====== ======== ======== ======== ========
Interface      Arc                 Arcs   Slow,    Slow,    Fast,    Fast,
                                          mean ps  worst ps mean ps  worst ps
============== =================== ====== ======== ======== ======== ========
West inputs    setup                  58    -0.19    -0.97    -0.19    -0.99
West inputs    hold                   58    +0.00    +0.01    -0.00    -0.01
East inputs    setup (e_ready)         2    -0.03    -0.03    -0.04    -0.04
East inputs    hold (e_ready)          2    +0.00    +0.00    +0.00    +0.00
East outputs   clock-to-output max   328    +0.30    -0.57    +0.18    +0.32
East outputs   clock-to-output min   328    -0.13    -0.76    -0.09    -0.24
North inputs   setup                  40    -0.12    -0.98    -0.12    -1.00
North inputs   hold                   40    -0.00    +0.01    -0.00    -0.00
North outputs  clock-to-output max    48    +0.30    +0.57    +0.18    +0.33
North outputs  clock-to-output min    48    -0.14    -0.60    -0.10    -0.30
============== =================== ====== ======== ======== ======== ========

Some arcs at the slow corner read as follows.

::

  west inputs    setup    w_soft1[3] rise        model -119.00  routed -118.03 ps
  east outputs   max      e_decision[30] rise    model  463.06  routed  463.64 ps
  north inputs   setup    test_mode fall         model   77.36  routed   78.34 ps
  north outputs  max      scan_out[12] rise      model  475.15  routed  474.58 ps

The tolerance is 3 ps. It is under half of the 8 ps hold uncertainty, so that
a model error takes little of the hold margin that the top keeps, and three
times the largest difference measured. At a point between the tables' index
values (clock slew 25 ps, input slew 30 ps, 10 fF) the slow model stays
within 1.29 ps. Timed without the derate at the top, the late clock-to-output
arcs read about 21 ps short at the slow corner (23.8 ps at worst) and the early
ones about 20 ps long (22.4 ps at worst), both optimistic, which is the cost
of leaving the instance underated.

3 Parasitics
============

The kit has one set of extraction rules (``rcx_patterns.rules``, one model and
no temperature terms), so both corners get the same parasitics and one SPEF
is delivered for both. The first form extracted once a corner. Its two files
differ in 952 lines, only where 127 nets split their coupling capacitance
between other node pairs. Every resistance is equal, the total capacitance of
every net is equal except one at 1e-10 pF, and the sum of all capacitances
(150.25 pF) agrees to 1.5e-9 pF. The single extraction of ``make views`` is
identical to the first form's slow file.

4 Abstract
==========

``scripts/check_lef`` compares the LEF with ``6_final.def`` of run i, which
gives the following.

- Size 290.196 x 151.470 um, equal to the die.
- 241 pins with equal names, directions, uses and shapes. 29 west inputs and
  165 east pins sit on M4 at their edges, and 45 north pins on M5.
- VDD with 13 and VSS with 14 straps, all on M9, equal to the DEF.
- One obstruction a layer over the whole block on M1 to M9 (and the threshold
  implants), which covers all 2.8 million routed points of the DEF's nets and
  straps on M1 to M9, and every row on M1.

The M9 obstruction also covers the supply straps, and the M4 and M5
obstructions the signal pins at the edges. The top's router reaches the
signal pins from outside the block and the grid lands on the straps, as with
any abstract of this kind.

5 Constraints
=============

Each mode's SDC is its file in ``constraints/``, driving cells and case
analysis included, resolved by ``write_sdc`` after the tree is built. The
port budgets refer to the register nearest the mean clock arrival, which is
chosen at the slow corner. As a cross-check the views were timed together
(netlist, SPEF and each mode's SDC), which gave the following worst slacks.
The same figures come from ``scripts/check_flow.tcl`` on the routed database.

====== ================= ================= =====================================
Mode   Setup at slow, ps Hold at fast, ps  check_flow of run i, ps
====== ================= ================= =====================================
func   +20.6             +8.2              setup +20.6, hold +8.2
bist   +11.2             +8.2              setup +11.2, hold +8.2
shift  +2,229.2          +8.2              setup +2,230.8, hold +8.2
====== ================= ================= =====================================

6 Scan Chains
=============

``scripts/scan_chains`` traces each chain in the final netlist, back from
``scan_out[i]`` through buffers and inverters to the QN of its last flop and
on to ``scan_in[i]``. The repair left 4,613 buffers and 976 inverters on the
links, an even number of inverters on every chain, so the polarity follows the
length. The following table gives the chains of run i.

================ ======== ============== ============= ===============
Chains           Length   Link buffers   Link          Polarity
                                         inverters
================ ======== ============== ============= ===============
0, 4, 8, 12      706      180 to 288     8 to 204      non-inverting
the other 12     707      37 to 555      0 to 136      inverting
================ ======== ============== ============= ===============

``scripts/check_scan_chains`` follows each chain forward from ``scan_in[i]``
and holds the view to the netlist: the flop order, the inversions ahead of
each flop, the length and polarity of each chain, all 11,308 scan flops on
one chain each and the lengths within 5%. With ``SCAN_FLUSH_LOG`` naming the
chain lines of ``tools/scan_flush`` on the same netlist, the 16 lengths and
polarities of run i match the shift simulation's.

7 Checks on Broken Inputs
=========================

``make check-views`` runs the three checks in 30 s with 4 threads and ends
with ``VIEWS CHECK PASS`` on run i. Each check was seen to fail on a broken
input kept outside the repository, made as the following table gives.

======================== ============================================================= ===========================================
Check                    Broken input                                                  Result
======================== ============================================================= ===========================================
check_lef                view's LEF with ``w_valid`` 0.5 um north and the M8           FAIL on the pin's shape and the missing M8
                         obstruction deleted                                           obstruction
check_lef                LEF file missing                                              FAIL, file not read
check_liberty            slow model with the ``e_valid`` delay tables times 1.03 and   FAIL on 4 arcs of ``e_valid`` (+11.0 to
                         the hold group of ``w_sos`` deleted                           +13.7 ps) and 2 missing hold arcs
check_liberty            fast model's arcs against the slow routed arcs                FAIL, corners differ
check_scan_chains        view's ``.csv`` with flops 10 and 11 of chain 3 swapped       FAIL at chain 3, position 10
check_scan_chains        flush lines with chain 5 at 706 flops                         FAIL, chain 5 differs from the flush
scan_chains              netlist with chain 7's flop 100 taking SI from flop 98        FAIL, one scan flop on no chain
view_record              views folder without the SPEF                                 FAIL, view missing
======================== ============================================================= ===========================================

8 Unchecked
===========

The following were not checked.

- The GDS beyond its copy (its DRC and LVS are the sign-off's), and the
  LEF's antenna data, which the abstract does not carry.
- The macros' own obstructions inside the block, which the LEF covers only
  through the whole-block obstruction.
- The models' clock tree arcs, minimum period (643.5 ps slow, 467.0 ps fast)
  and pulse width, output slews, pin capacitances and limits, and arcs at
  loads and slews other than the two points above.
- The SDC views in a top, and the reference pin at the fast corner, which may
  differ from the slow one that the file names.
- A top that reads the views, and flat timing across both instances.
