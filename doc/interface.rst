.. ----------------------------------------------------------------------------
.. interface.rst    mainmast_wsr ports, registers and request ordering
.. ----------------------------------------------------------------------------

========================
mainmast_wsr Interface
========================

1 Boundary
==========

mainmast_wsr meets the SoC at three edges, all on the one clock ``clk``. The
west stream comes from the read channel's detector and has no ready, so the
block takes every beat that it is given. The east port is a valid and ready
stream to the LDPC decoder that carries soft values and read responses. The
north edge holds the clock, reset, scan and BIST pins. Configuration writes and
register reads travel in-band on the two streams, and the block has no other
register bus.

Formats, the register map and the limits are defined once, in mainmast_wsr
Specification and Plan. This document refers to its sections by number and
states what a device or a testbench sees at the pins.

1.1 Port timing
---------------

The ports are given in the following table with their timing at the boundary.
An input delay is the part of the cycle after the clock edge that the driver
outside the block takes, and an output delay is the part before the next edge
that the receiver takes. Widths and functions are those of section 9 of the
specification.

=========================== ====== ============ ================== =============================================
Ports                       Dir.   Modes timed  Delay              Register at the pin
=========================== ====== ============ ================== =============================================
w_valid, w_sos, w_eos,      in     func, bist   270 ps input       capture input register, the first flop
w_tag
w_sample0, w_sample1,       in     func, bist   270 ps input       capture input register, the first flop
w_soft0, w_soft1
e_valid, e_sop, e_eop,      out    func, bist   330 ps output      east port register, with no logic after it
e_resp, e_data, e_decision
e_ready                     in     func, bist   330 ps input       load enable of the east port register only
clk                         in     all          set by section 7.3 clock root
rst_n                       in     all          330 ps input       e_valid flop and the reset pipeline
test_mode                   in     all          constant per mode  clock gate test enables
scan_en                     in     shift        2.5 ns input       SE of every scan flop, by a buffer tree
scan_in                     in     shift        2.5 ns input       first flop of each chain
scan_out                    out    shift        2.5 ns output      last flop of each chain
bist_start                  in     shift        2.5 ns input       two-flop synchronizer
bist_done, bist_fail,       out    shift        2.5 ns output      BIST result registers
bist_fail_macro
=========================== ====== ============ ================== =============================================

Every west input and ``e_ready`` ends in the first flop after its pin, and
``rst_n`` ends in the reset pipeline's first flop and in the reset of the
``e_valid`` flop, and every east output leaves a flop with no logic after it. A registered
copy of ``e_ready`` serves all logic other than the east port register's load
enable. In the func and bist modes, ``bist_start`` is static during a test and
the BIST outputs are static while the tester reads them. ``test_mode`` is held
by the case analysis of section 7.3 of the specification in every mode, and
``scan_en`` is held low in func and bist. In shift ``scan_en`` is timed with its
2.5 ns budget to the SE pin of each of the 11,308 scan flops, setup at the slow
corner and hold at the fast one. Run sc1 gave setup slack of +581.9 ps or
more at sign-off and hold slack of +30.9 ps or more on the flow's extraction,
in every part (run record scan_enable).
The readout latency bound of section 6.2 is measured from the read address
register to the east port register.
The delays are the same for the 1.6 GHz grade, whose clock period is given in
section 13 of the specification.

2 West Stream
=============

A west beat is a cycle in which ``w_valid`` is high at the clock edge. The block
takes every beat in order, one a cycle, and ignores the other west inputs in a
cycle with ``w_valid`` low. The tag gives the kind of beat, and the fields of
each kind are laid out in section 3.1. The kinds behave at the boundary as the
following table shows.

====== ============== ============================================================ =============
Kind   Marks read     Effect                                                       Section
====== ============== ============================================================ =============
RETRY  w_sos, w_eos   opens, extends or ends a capture of samples and soft values  3.3
LGR    w_sos, w_eos   opens, extends or ends a load of last-good-read soft values  3.3, 3.4
CONFIG none           writes one register and never advances a capture             3.1, 5.1
READ   none           queues one response and never advances a capture             3.1, 5.3
====== ============== ============================================================ =============

A sector is a run of sample beats of one tag from a start mark to an end mark,
and CONFIG and READ beats may lie between its beats. Section 3.3 fixes the
outcome of every irregular sequence, such as an early, late or missing end mark
or a beat of the other tag. The sender must keep the minimum sector spacing of
section 3.2 after every RETRY sector, because the west stream cannot be stalled
and a sector that starts while the engine is busy is lost.

3 East Port
===========

3.1 Beats
---------

The east port carries sector beats and response beats, which ``e_resp`` tells
apart. The fields of a sector beat are given in section 6.1 of the
specification, its decision record in section 4.6, and the fields of a
response beat in section 5.3. The other east outputs carry a beat only in a
cycle with ``e_valid`` high.

3.2 Handshake
-------------

A beat transfers in a cycle in which ``e_valid`` and ``e_ready`` are both high
at the clock edge. The handshake follows section 6.2 of the specification, and
its rules are checked at the port as the following table shows.

================= ================================================================================
Rule              Check at the port
================= ================================================================================
No wait on ready  The first beat of a readout and every response are offered whatever ``e_ready``
                  does. A receiver that raises ``e_ready`` only after ``e_valid`` sees
                  ``e_valid`` rise.
Beat held         From the cycle in which a beat is offered until it transfers, ``e_valid`` stays
                  high and every other east output stays unchanged.
No gap            While ``e_ready`` stays high, a readout offers a new beat in every cycle, so a
                  sector takes one cycle a beat from ``e_sop`` to ``e_eop``.
Sector length     A complete sector has the beat count of section 6.1, with ``e_sop`` on its first
                  beat and ``e_eop`` on its last.
Record            ``e_decision`` carries the sector's record on every beat of the sector and is 0
                  on every response beat. LAST_DECISION_LO and LAST_DECISION_HI hold the same
                  record. Bit 23 (DISAGREE) is 0 at METAL_REVISION 0 and follows section 4.6 of
                  the specification from METAL_REVISION 1 on.
Responses         No response beat lies between a sector's ``e_sop`` and its ``e_eop``. Responses
                  leave in the order of their READ beats.
Cut-off sector    A sector that ends without ``e_eop`` was cut off by reset or BIST. The decoder
                  discards it when the next ``e_sop`` arrives.
================= ================================================================================

4 Registers
===========

The registers are those of the map in section 5.1 of the specification, which
also gives the rules for unused bits, unused addresses and read-only registers.
A CONFIG beat writes one register, with the address and the data bits placed
as in section 3.1, and a READ beat returns one register in a response beat. A
read of a configuration register returns the programmed value, not the active
copy that the sector in progress uses (section 5.2).

CAPABILITY (0x00) names the function that software sees, not the speed grade.
Release 1.2 at 1.5 GHz and the 1.6 GHz grade, release 1.3, both read LANES 24,
VERSION 2 and METAL_REVISION 1, and the SoC's own identification tells them
apart (section 5.1 of the specification).

Several registers change without a write. The events that change them are given
in the following table, so that a testbench can predict every value that a READ
returns.

======================= ============================================================= ==========
Register or field       Changed by                                                    Section
======================= ============================================================= ==========
STATUS.BUSY             set at the last beat of a RETRY capture, cleared at the edge  3.2
                        after the transfer of its readout's last beat, from which a
                        start mark is accepted
STATUS.LGR_VALID        set when the last beat of a complete LGR load is written,     3.4
                        cleared by an LGR start mark, accepted or dropped
STATUS.RESPONSE_DROPPED set by a READ beat that finds the response queue full,        5.1, 5.3
                        cleared by a write to STATUS_CLEAR
STATUS.BIST_DONE,       results of the last memory test, cleared by a rising edge of  7.2
STATUS.BIST_FAIL,       the synchronized ``bist_start``
BIST_MAP0 to BIST_MAP2
DROP_COUNT              a start mark dropped while the engine is busy                 3.3
CUT_COUNT               a capture cut off by a start mark                             3.3
LAST_DECISION_LO,       every splice decision                                         4.6
LAST_DECISION_HI
LGR_ID                  an accepted LGR start mark, from SECTOR_ID                    3.4
======================= ============================================================= ==========

Reset returns every register to its reset value. Reset and BIST also clear the
last-good-read valid flag (sections 7.1 and 7.2).

5 Reset, BIST and Scan
======================

5.1 Reset
---------

``rst_n`` is active low, sampled at each edge of ``clk``, and must stay low for
the minimum length of section 7.1. The ports behave as the following table
shows.

=============================== ============================================ ====================================
Port or state                   While rst_n is low                           First cycle with rst_n high again
=============================== ============================================ ====================================
e_valid                         low from the first edge at which rst_n is    low until a beat is ready
                                sampled low; a beat on the port at that edge
                                still transfers if e_ready is high; none
                                transfers after it
West beats                      not taken, and any capture is cut off        taken, whatever their kind
Response queue and skid buffer  emptied                                      empty
Registers                       reset values of section 5.1                  reset values, until a beat writes
Last-good-read valid flag       cleared                                      clear
Memories                        contents kept                                contents kept
bist_done, bist_fail            low from the third edge at which rst_n is    low
                                sampled low
bist_fail_macro                 no failing macro (section 7.2) from the      no failing macro
                                third edge at which rst_n is sampled low
=============================== ============================================ ====================================

A sector that was in readout reaches the decoder without ``e_eop`` and is
discarded at the next ``e_sop``. A READ taken in the first cycle after reset
returns the reset value of its register.

5.2 Memory BIST
---------------

``bist_start`` passes through a two-flop synchronizer, and only the
synchronizer's output acts on the block (section 7.2). A test runs at the
boundary in the following order:

1. ``bist_start`` rises. It stays high until ``bist_done`` rises and for at
   least the minimum high time of section 7.2.
2. The functional engine is held in reset and the last-good-read valid flag
   is cleared. Counting the first edge at which ``bist_start`` is sampled high
   as edge 1, west beats from edge 3 on are ignored and ``e_valid`` is low after
   edge 3, so a beat on the port can still transfer at edge 3. A sector in
   readout is cut off without ``e_eop``. The register file, the counters,
   LAST_DECISION and LGR_ID keep their values.
3. ``bist_done`` rises when all four controllers have finished. The tester then
   reads ``bist_fail`` and ``bist_fail_macro``.
4. ``bist_start`` falls, and the engine returns to idle. West beats are taken
   again from the second edge at which ``bist_start`` is sampled low. The
   results hold until the next rising edge of ``bist_start`` or reset, and
   BIST_MAP0 to BIST_MAP2 can be read in-band.
5. ``bist_start`` stays low for at least the minimum low time of section 7.2
   before the next test.

After a test the macros hold test patterns. These never reach the decoder,
because a new capture writes the sample and retry stores before they are read,
positions beyond the captured length read as zero or erased (section 3.3), and
the cleared valid flag keeps the last-good-read store out of the readout until
a complete LGR load has rewritten it.

5.3 Scan
--------

In scan shift ``test_mode`` is high and ``clk`` runs at the shift period of
section 7.3. ``test_mode`` opens every clock gate. ``scan_en`` is high while
the chains shift and low in a capture cycle, and may change at the shift
clock within the 2.5 ns budget of the port table. The chains
shift from ``scan_in`` to ``scan_out`` with the delays of the port table. In
the RTL ``scan_out`` is tied low, and the chains exist only after scan
insertion.

6 Concurrent Requests
=====================

Requests meet where two beats, a beat and a phase of the engine, or a beat and
a reset or test act on one register, memory or port. The west stream carries
one beat a cycle and the block takes its beats in order, so two west requests
never meet in one cycle, and requests on consecutive beats act in beat order.
The following table gives the outcome wherever requests meet, or says where the
order is free, with the sections of the specification that fix it.

.. list-table::
   :header-rows: 1
   :widths: 28 58 14

   * - Requests that meet
     - Outcome
     - Section
   * - CONFIG write to CONTROL, a threshold, GUARD, SPLICE_OFFSET or the
       template, and the active copy taken at the last beat of a RETRY capture
     - A write on a beat before that last beat is in the copy, and the sector's
       scan, decision and readout use it. A write on any later beat, the next
       cycle included, applies to the next sector. A READ returns the
       programmed value in both cases.
     - 3.3, 5.2
   * - CONFIG write to SECTOR_ID and a start mark
     - The accepted start mark takes the identifier written before its beat,
       into LGR_ID or the retry identifier. A write on a later beat applies to
       the next sector.
     - 3.4
   * - CONFIG write and READ of one register on consecutive beats
     - Beat order. A READ after the write returns the new value, and a READ
       before it returns the old one. The two cannot fall in one cycle.
     - 3.1, 5.3
   * - STATUS_CLEAR write and a READ that finds the response queue full
     - Beat order. A READ dropped after the clear sets RESPONSE_DROPPED again.
     - 5.1, 5.3
   * - READ beat while four responses wait
     - The READ is dropped without a response, and RESPONSE_DROPPED is set. A
       response on the east port counts as waiting until it transfers.
     - 5.3
   * - Waiting responses and a readout
     - Responses leave only between sectors. No response is offered from the
       cycle in which a readout's first beat is offered until its last beat has
       transferred. A response already on the port when the readout is ready
       stays there until it transfers, and the first beat is offered in the
       cycle after it transfers; the bound of section 3.2 does not hold while
       such a response waits. Responses
       to READ beats taken during a readout leave after its last beat, in beat
       order.
     - 5.3, 6.2
   * - Start mark of either tag while a capture is open and the engine is not
       busy
     - The open capture is cut off, dropped and counted in CUT_COUNT, and a
       capture of the new tag opens. A cut-off LGR load leaves the valid flag
       clear.
     - 3.3, 3.4
   * - RETRY start mark during a scan, decision or readout
     - The start mark is dropped with the rest of its sector and counted in
       DROP_COUNT. The sector in progress is not changed.
     - 3.3
   * - LGR start mark during a scan or decision
     - The start mark is dropped with the rest of its sector and counted in
       DROP_COUNT, LGR_ID is kept and the valid flag is cleared. The sector in
       progress keeps the flag and the identifier match frozen at its last
       beat, so its decision does not change.
     - 3.3, 3.4, 4.5
   * - LGR start mark during a readout
     - The start mark is dropped with the rest of its sector and counted in
       DROP_COUNT, and the valid flag is cleared. The sector in readout keeps
       the record made at its decision. Later RETRY sectors erase their
       old-data span until a complete LGR load sets the flag again.
     - 3.4, 4.6
   * - LGR load and the readout of the previous sector, both on G0 to G8
     - They never overlap. An LGR start mark while the engine is busy is
       dropped, so the last-good-read store is written only after the last
       beat of the readout has left the east port.
     - 3.2, 3.3
   * - Start mark in the cycle after the last beat of a RETRY capture
     - Dropped and counted in DROP_COUNT, because that last beat made the
       engine busy.
     - 3.3
   * - Start mark after a RETRY sector, by spacing
     - Accepted at the minimum sector spacing or later with ``e_ready`` high
       at every edge from the RETRY's last beat, and dropped when it comes
       before the lower bound of section 3.2. Between the two, the outcome
       follows STATUS.BUSY, which is cleared at the edge after the transfer
       of the readout's last beat, from which a start mark is accepted.
     - 3.2
   * - Sample beat without a start mark whose tag differs from the open
       capture's, or that arrives with no capture open
     - Ignored. Beats after the last beat of a full-length capture are also
       ignored until the next start mark.
     - 3.3
   * - CONFIG or READ beat between the sample beats of a sector
     - Taken as usual. It does not advance the capture, whose beat count and
       marks are unchanged.
     - 3.1
   * - Capture writes and scan reads of S0 to S17
     - Scan reads start only after the last memory write of the capture has
       completed.
     - 3.3
   * - Readout reads and a falling ``e_ready``
     - The skid buffer takes the beats in flight, and reads are issued only
       against free places in it, so no beat is lost or sent twice.
     - 6.2
   * - ``bist_start`` and a transfer on the east port
     - Counting the first edge at which ``bist_start`` is sampled high as edge 1,
       west beats from edge 3 on are ignored and ``e_valid`` is low after edge
       3, so a beat on the port can still transfer at edge 3. The sector in
       readout is cut off without ``e_eop`` and is discarded by the decoder at
       the next ``e_sop``. Waiting responses are emptied with the engine's
       reset.
     - 7.1, 7.2
   * - ``bist_start`` and west beats
     - Counting the first edge at which ``bist_start`` is sampled high as edge 1,
       west beats from edge 3 on are ignored and ``e_valid`` is low after edge
       3, so a beat on the port can still transfer at edge 3. Any open
       capture is cut off.
     - 7.1, 7.2
   * - Memory BIST and functional access to the macros
     - They never meet, because the functional engine is held in reset for the
       whole test. The valid flag is cleared, so no test pattern is
       substituted into a readout.
     - 7.2
   * - ``rst_n`` and a transfer on the east port
     - At the first clock edge at which ``rst_n`` is sampled low, a beat on
       the port at that edge still transfers if ``e_ready`` is high; none
       transfers after it. A sector cut off this way lacks ``e_eop`` and is discarded
       by the decoder at the next ``e_sop``. Waiting responses are emptied.
     - 7.1
   * - ``rst_n`` and west beats
     - No beat is taken while ``rst_n`` is low, and any open capture is cut
       off. A beat of any kind in the first cycle with ``rst_n`` high again is
       taken.
     - 7.1
   * - ``bist_start`` rising while a test runs
     - The rising edge of the synchronized ``bist_start`` clears every fail
       flag and starts all four controllers again from the beginning. Such a
       sequence is outside the timing rule of section 7.2, since
       ``bist_start`` fell before ``bist_done`` rose.
     - 7.2
   * - ``rst_n`` while a test runs
     - Reset returns the controllers and the results to their reset values, so
       the test stops and its results are cleared.
     - 7.1, 7.2
   * - ``rst_n`` and ``bist_start`` together
     - Either one holds the functional engine in reset. The engine leaves
       reset only when ``rst_n`` is high and the synchronized ``bist_start``
       is low.
     - 7.1, 7.2
