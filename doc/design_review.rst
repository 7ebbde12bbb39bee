.. ----------------------------------------------------------------------------
.. design_review.rst    failing cases found in the plan and their cover
.. ----------------------------------------------------------------------------

===========================
mainmast_wsr Design Review
===========================

1 Findings
==========

Before design work the plan was examined against concrete failing cases,
worked step by step through its function, limits, mode changes and budgets.
This document holds the findings, each with its fix in mainmast_wsr
Specification and Plan and the test or run that covers it.

Severity is high where the block sends wrong data, stops or fails a test
requirement, medium where a case or a budget fails in some configuration, and
low where a corner of the sector is wrong. Testbench runs are named by their
``+test`` argument, as tests/run_bench.sh lists them. The findings are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 24

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 1
     - The kit's simulation model of fakeram_256x64 ORs write data into the
       stored word. March C- then reads 1 where it wrote 0, so BIST fails on
       all 36 macros, and a capture reads the OR of two sectors.
     - high
     - Simulations use the project's own model of the macro
       (sim/fakeram_256x64.v), with whole-word writes, read data one cycle
       after a read and X in every other cycle. Every consumer qualifies read
       data with a registered select.
     - ``+test=config``, with a word and then its complement in every store
       position read back through the readout, and ``+test=bist``, passing on
       all 36 macros
   * - 2
     - The five inner avenues held about 69,000 cells in 7,245 um2, 95% full,
       and the middle avenue alone about 126%, while the block averaged 62%.
     - high
     - Each region is sized from the cells assigned to it at no more than
       about 65%. Correlator lane groups also take the north and south strips,
       each with its own window and template replica. A lane has three stages,
       and each avenue has one slot register for its sample macros.
     - Placement density map and region utilization (scripts/check_floorplan)
   * - 3
     - Clock gates opened only in their unit's phase, so the synchronous reset
       never reached the readout and BIST flops. ``e_valid`` and the BIST
       status stayed X, the east port register stopped between sectors while
       responses waited, and a second test found its controller still done.
     - high
     - Every clock gate is open while reset is asserted. The east port
       register, skid buffer, response queue and ``e_valid`` run on the
       ungated clock, and the BIST gate stays open one cycle after
       ``bist_start`` falls. Every rising edge of the synchronized
       ``bist_start`` clears the fail flags and starts the controllers
       (section 7.2).
     - Four-state reset simulation, ``+test=config`` for reads with no sector
       in flight, ``+test=bist`` for two tests back to back and a test
       restarted while it runs, and ``+test=bist_fault`` for a test with a
       fault followed by one without
   * - 4
     - LGR A and RETRY A run, and ``e_ready`` held low stretches A's readout.
       LGR B arrives during it and is dropped, and RETRY B is captured. The
       valid flag, still set, gave B's old-data span A's soft values under a
       normal record.
     - high
     - The valid flag is cleared when an LGR start mark is accepted or
       dropped, and set only when a complete LGR load has been written
       (section 3.4). Substitution with the flag clear erases (section 4.5),
       and the record carries the flag in LGR_VALID (section 4.6).
     - ``+test=limits``, with that sequence and a RETRY of the same
       identifier after the drop, expecting erasure and LGR_VALID clear
   * - 5
     - With one maximum per W lags and energy groups of W samples, scores of
       40 at lag 1,010 and 36 at lag 1,020 gave two candidates at W = 8 and
       one at W = 16, and an energy step at 1,020 lay 12 samples from the
       nearest boundary at W = 24. The model matched the RTL at one W only.
     - medium
     - Peaks and energies use a fixed grid of 8 lags and 8 samples, with W/8
       groups a cycle, so the candidate list is the same for every W and the
       model has no W (sections 4.2, 4.3).
     - Bench at LANES = 8, 16 and 24, with ``+test=workload`` and
       ``+test=splice`` against the model's vectors at each
   * - 6
     - A standard cell was taken as 0.10 um2, 8,000 um2 in all. The flops
       alone take about 2,900 um2, and about 10,150 um2 after scan
       substitution fills the planned outline to 79%. The placer's
       utilization setting also counts the macros.
     - medium
     - Utilization is standard-cell area over the core area less the macros.
       The outline is sized from the area after scan substitution at 62%,
       about 288 x 144 um, and fixed at RTL freeze.
     - Placement density map and region utilization (scripts/check_floorplan)
   * - 7
     - M5 and M7 run north to south and M6 west to east, so only M6 crosses
       the macro columns, with about 1,960 tracks. The read data of the nine
       G banks (576 wires) and the lane traffic took 55% of it over one
       column pair.
     - medium
     - Each soft store's nine-way select is made beside its macros, so one
       word per store and half-beat crosses the columns, and west-to-east
       traffic over a column pair stays under half of M6. The source of each
       soft value is registered with the address, so the read cycle holds only
       the select (section 6.3).
     - Global-route congestion map, and the read cycle's slack in the routed
       runs
   * - 8
     - ``bist_start`` rising at readout beat 600 switched the collars while
       the readout went on sending test data as soft values. ``rst_n``
       reached ``e_valid`` only at the third edge, so beats transferred during
       reset.
     - medium
     - The first reset register clears ``e_valid`` and the west capture, and
       no beat transfers from the first edge at which ``rst_n`` is sampled
       low. A sector without ``e_eop`` is discarded at the next ``e_sop``
       (section 7.1). While the synchronized ``bist_start`` is high the engine
       is held in reset and ``e_valid`` is low (section 7.2).
     - ``+test=resets``, with resets in mid-capture, mid-scan and
       mid-readout, and ``+test=bist`` and ``+test=modes``, with tests in
       mid-readout while ``e_ready`` is high and low
   * - 9
     - An end mark at beat 18,000 left the scan and readout with words that
       the sector never wrote. A lost end mark let the next start mark either
       lose sector A uncounted or send A in place of B.
     - medium
     - A capture ends at its end mark or its last possible beat. Positions
       past the captured length read as zero in the scan and are erased in the
       readout, and a start mark always opens a new capture, cutting off and
       counting the open one (section 3.3).
     - ``+test=limits``, with an early, a late and a missing end mark
   * - 10
     - The last lag group needs sample words up to 4,611, beyond the store's
       last word 4,607. The row counter wrapped to row 0, so the last 31 lags
       correlated the sector's end with its start.
     - low
     - Samples at and beyond the sector's length are zero (section 4.1), row
       counters stop at their last row (section 7.2), and the scan time counts
       the prefetch (section 3.2).
     - ``+test=limits``, with a sync pattern at the sector's start, half a
       pattern at its end and no splice, expecting no candidate near the end
   * - 11
     - LGR A sets the valid flag, and RETRY B follows with no LGR of its own.
       B's old-data span is filled with A's last good read.
     - high
     - Each LGR and RETRY sector takes its identifier from SECTOR_ID at its
       start mark. Substitution needs LGR_ID to equal the retry identifier
       (sections 3.4, 4.5), and the record shows the comparison in ID_MATCH
       (section 4.6).
     - ``+test=modes``, with a matching identifier that substitutes and a
       differing one that erases
   * - 12
     - ``bist_start`` enters logic clocked at 1.5 GHz with no timing and no
       synchronizer, so flops of the engine can take its edge in different
       cycles.
     - medium
     - ``bist_start`` passes through a two-flop synchronizer and only its
       output is used. The pin has a minimum high and a minimum low time
       (section 7.2).
     - ``+test=modes``, with ``bist_start`` edges at any point of the cycle
       and pulses shorter than a cycle, ``+test=bist`` at the minimum high and
       low times, and the sign-off clock-domain crossing check
   * - 13
     - A readout that waits for ``e_ready`` before raising ``e_valid`` meets a
       decoder that waits for ``e_valid`` before raising ``e_ready``, and
       neither moves.
     - high
     - ``e_valid`` never waits for ``e_ready``, and a beat once offered stays
       on the port until it transfers. ``e_ready`` drives only the east port
       register's load enable, and reads are issued only against free places
       in the skid buffer (section 6.2).
     - ``+test=stalls``, with a decoder that raises ``e_ready`` only after
       ``e_valid``
   * - 14
     - The change from capture to scan has no defined place in the input
       stream, so a CONFIG write or a start mark just after a RETRY's end
       mark has no defined outcome, and the scan may read words still being
       written.
     - medium
     - The last beat of a RETRY capture freezes the active configuration and
       makes the engine busy, and scan reads start only after the capture's
       last memory write (sections 3.3, 5.2).
     - ``+test=config``, with writes during a capture and in the cycle after
       its last beat, and a start mark in that cycle

2 Release 1.2 Change
====================

DISAGREE in decision record bit 23, made in metal on the base layers of
release 1.1 (mainmast_wsr Specification and Plan, sections 4.6 and 10.7), was
examined in the same way before the patch and the metal change were written.
Runs of the revision's bench are named by their ``+test`` argument and run on
the patched RTL and on the revision's netlists at METAL_REVISION 1. The
findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 24

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 15
     - A flag that compares a candidate's lag with E
       is 0 on a sector whose candidate lag lies within 64 of E while its
       splice point Q (lag plus SPLICE_OFFSET) does not. Rule 2 then gives the
       position, and software reads "the correlator found nothing".
     - medium
     - DISAGREE is BASIS 1 with a non-empty candidate list, so it follows the
       decision's own test on Q (section 4.6 says so).
     - ``+test=splice``, with a candidate whose lag lies within 64 of E and
       whose Q does not, and sectors of basis 0, 1 with and without
       candidates, 2 and 3
   * - 16
     - A change that added registers for bit 23 would need spare flops on the
       decision unit's gated clock, their enables and new scan links, where
       the base netlist already holds the record's, LAST_DECISION's and the
       east port's register of bit 23, each loading a constant 0.
     - medium
     - The registers are listed from the base netlist first, and only the
       record bit's D logic changes. Every register keeps its own clock, and
       no spare flop is used (section 10.7).
     - frozen check of the revision (0 cells added, clock tree unchanged),
       equivalence and RTL check against the patched RTL, the ECO stage's log
   * - 17
     - A spare flop that stands in for a register of a gated domain is
       clocked by the ungated tap. Without its gate's enable in the hold mux it
       loads in cycles where the RTL's register holds, and a new chain link to
       it adds a shift path that no hold repair saw.
     - medium
     - A used spare flop takes its gate's enable through the AO22, is linked
       beside a flop of the same tap, and its link meets hold at FF in shift
       mode (section 10.6). Revision 1 uses no spare flop.
     - ``scripts/check_spares`` (used flop on the tree with D, SE and SI
       driven; ledger of used flops, 0 in revision 1), scan flush of the
       revision's netlist. The flop rules are not exercised by revision 1.
   * - 18
     - The GDS carries its write time, so a byte compare of a rebuilt base
       always fails, and a stage that then took the rebuilt base as its start
       could build a revision on layers that differ from the released masks.
     - high
     - The database and DEF are compared byte for byte, the GDS with its
       header dates set to zero, against the checksums of release 1.1's runs,
       and the stage refuses to start on a difference (section 10.7).
     - ``make check-base-faults`` (new dates pass, a moved GDS or DEF
       coordinate fails), ``scripts/base_identity`` in every ``make eco``
   * - 19
     - A response beat that leaves right after a DISAGREE sector could carry
       bit 23, where ``e_decision`` must be 0.
     - medium
     - The change is in the record's D logic alone, and the east port's
       register zeroes every record bit on a response beat as before.
     - ``+test=splice``, with a response right after a DISAGREE sector; the
       response-leak fault (``make check-eco-bench-faults``)
   * - 20
     - BIST holds the engine in reset. If LAST_DECISION cleared with the
       record, a read after a test between two sectors would lose DISAGREE.
     - low
     - The record clears with the engine's reset, and LAST_DECISION keeps its
       value, as for every other record field.
     - ``+test=bist``, with a test between a DISAGREE sector and a clear one,
       one in mid-readout of a DISAGREE sector, and a LAST_DECISION read after
       each
   * - 21
     - A reset in mid-readout of a DISAGREE sector, or a read during the next
       capture, could show a stale bit 23.
     - low
     - Reset clears the record and LAST_DECISION, and LAST_DECISION changes
       only at the next decision.
     - ``+test=resets``, with a reset in mid-readout of a DISAGREE sector and
       a LAST_DECISION read in the first cycle after it, and ``+test=config``,
       with a read during the capture after a DISAGREE sector

3 Release 1.3 Speed Grade
=========================

The 1.6 GHz grade (mainmast_wsr Specification and Plan, section 13) was
examined in the same way before its layout, from the requirements and the
plan alone. Runs of the grade are named as in runs/release_1_3.rst. The
findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 24

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 22
     - Release 1.2's +26.8 ps of setup slack less 41.7 ps gives -14.9 ps at
       625 ps, and the plan named no path family or budget that would close
       it within the SLVT limit and the regions' room.
     - medium
     - Release 1.2's routed revision was timed at 625 ps first, and the
       failing endpoints were grouped by family with their taps and skew; each
       change names its family (section 13.3).
     - run g0 (126 endpoints in four families, worst -14.9 ps), runs g1 to g4,
       ``make grade-families``
   * - 23
     - With one revision given to the 1.5 GHz part only and the next to the
       grade only, either the numbers collide or a part reads a number whose
       lower changes it lacks.
     - medium
     - Revision numbers form one sequence for both grades, and a part that
       takes revision n takes every change below n (section 10.7).
     - the revision table of section 10.7; ``make check-spares`` at revision 1
       on the grade
   * - 24
     - RTL behind the grade's define could add a pipeline stage, so that the
       readout latency or the decision cycle moves while CAPABILITY still
       names release 1.2's function.
     - medium
     - A grade-only change keeps every register and its next state: the
       grade's final netlist is proved equal to revision 1's RTL without the
       define (section 13.3).
     - ``make check-grade-function``; the bench at 625 ps with its readout
       latency assertion and cycle figures
   * - 25
     - The identity check held only the 1.1 base, so a shared setting that
       reaches only the revision stage, or a shared sign-off file, could move
       release 1.2's revision unseen, and CI would not see it.
     - medium
     - The revision's result is compared with release 1.2's
       (``eco/revision_1_2.txt``) before its sign-off, the base stage is
       rebuilt from the checkout at hand, and the patch's context lines count
       as touched (sections 10.7 and 13.3).
     - ``make eco-signoff`` in every ``make signoff``; ``make ci-eco`` (base
       identity on CI's base)
   * - 26
     - Nothing held the grade's own base after its release, so a later
       grade-only edit could change release 1.3's layers unseen.
     - medium
     - The grade's released database, DEF and undated GDS are kept in
       ``eco/grade_1_3.txt`` and compared at each grade build.
     - ``make check-grade-identity`` in ``make grade-checks``
   * - 27
     - With the grade outside ``make signoff`` and CI, a shared default could
       leave the 1.5 GHz layers identical and break the grade unseen.
     - medium
     - ``make signoff`` builds and signs off the grade after release 1.2, and
       CI runs the grade's bench and its layout through detailed routing with
       the flow check, early sign-off and equivalence.
     - ``make signoff``; ``make ci-grade-bench``, ``make ci-grade-route``
   * - 28
     - The plan gave the port registers' bar as 5% of the period and cited a
       section that states 30 ps, so the SoC would read two limits.
     - medium
     - The sign-off bar is 5% of the period (31 ps at 625 ps); the own clock
       check holds both grades to 30 ps (section 13).
     - ``make check-clock`` (limit 30 ps); signoff clocks
   * - 29
     - 2.33 pJ at 1.6 GHz is 3.73 mW, which the plan gave as 3.74 mW.
     - low
     - 3.73 mW is taken as the specification's 3.74 mW (section 13.2).
     - signoff power and ir with ``macro_mw`` 3.74
   * - 30
     - The plan gave no power or static drop for the grade, whose margin to
       the 3% limit shrinks with the clock and the macro figure.
     - low
     - The grade's power and drop are measured and given with the run that
       made them.
     - signoff power and ir of the grade's record run
   * - 31
     - The read-cycle budget of section 11.2 leaves out the macro clock's
       real lead and the derates on the clock paths, so its 135 ps of spare
       at 625 ps is optimistic.
     - low
     - The budget stays an estimate; the macro paths' slack is measured on
       the extracted layout at 625 ps.
     - ``make check-collar`` on the grade (macro path slack at both corners)
   * - 32
     - The integration notes said that software tells releases apart by
       VERSION, gave no release 1.3 and no grade figures.
     - low
     - CAPABILITY names the function, the SoC's own identification names the
       grade, and the notes give the grade's release, ports and figures.
     - mainmast_wsr Integration Notes, sections 1, 3 and 6
   * - 33
     - Section 13.1 did not say that the grade keeps the clock structure with
       its macro clock lead and the scan plan, on which hold at FF rests, and
       the build table had no views or identity record.
     - low
     - Section 13.1 names the clock structure and scan plan; the build table
       names the views and the grade's identity record.
     - signoff slack at FF in every mode; ``make grade-views
       check-grade-views``

4 Release 1.4 Power Recovery
============================

The power recovery of the 1.6 GHz grade (mainmast_wsr Specification and Plan,
section 13.5) was examined before its layout, from the requirements, the plan,
the grade's limits and the repository at release 1.3. The findings were
checked against the equivalence program's options, the clock scripts, the
sign-off's power settings and the run records. Runs are named as in
runs/power_recovery.rst. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 24

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 34
     - The project's equivalence jobs compare clock gates as cells and refuse
       copies of them, so a gated register of the grade fails against
       revision 1's enabled one, and the clones at the taps are refused in
       CI's grade route step, where every next state is the same.
     - high
     - The grade's jobs alone take gates as enables and allow cloned gates;
       the base and revision jobs stay as they are, and tools/README.rst
       says what a pass then claims. The clock gate probe covers the new
       gates (section 13.5.2).
     - ``make check-grade-equivalence-faults`` (fails with one clone's
       enable tied high, passes on the true netlist); ``make
       check-grade-function``; ``make check-grade-gating``; signoff equiv
       and rtl of the record run
   * - 35
     - Only the tap nets reach the tree builder, and a gate cell counts as a
       register, so a bank gate below a tap gets no tree and one on the
       ungated clock is taken for a domain gate at the root. Built as a
       sink, its 32 to 50 ps at SS would make the registers that it clocks
       launch late.
     - high
     - Bank gates are part of the clock structure: each is cloned at the
       avenue taps of its registers, its branch is listed for the tree
       builder, and the balance counts its delay against the other branches
       of the tap, so no bank is gated without the balance covering it
       (section 13.5.2).
     - signoff slack and clocks of the record run; the clock split by branch
       (``scripts/clock_split.tcl``) in the run record
   * - 36
     - Sharing the trunk adds only 8 to 12 ps of credit to a path between
       domains, register-to-macro pairs gain nothing while the macro trunk
       leaves the root alone, and a shared tap cannot balance branches of
       different size, so a fixed target of half the hold buffers is not
       reached by the common path alone.
     - medium
     - The hold aim is derived by domain pair from measured common paths,
       with macro pairs apart; the macro taps hang on the avenue taps; delays
       below each clone even out the branches, and the form's common path is
       stated (sections 13.5.1 and 13.5.3).
     - ``scripts/hold_pairs.tcl`` on run g7 and on the record run; hold
       buffers by domain pair and the clock split in runs/power_recovery.rst
   * - 37
     - The sign-off's power needs the routed layout, the flow's own power
       step loads two corners, and ``scripts/power_modes.tcl`` takes every
       gate as open, so no change could be judged before routing.
     - medium
     - A power estimate at the typical corner with the workload simulated on
       the netlist after the tree, calibrated against run g7's sign-off
       within 3% and seen to fail without activity (section 13.5.4). Routed
       trials confirm it with the sign-off's power.
     - ``make grade-power-estimate`` on run g7 and on each build; signoff
       power of the routed trials and the record run
   * - 38
     - Release 1.4 reuses the grade's define, configuration and variant, so
       the grade identity check against ``eco/grade_1_3.txt`` fails, and
       release 1.3's base, which carries spares for metal revisions, can no
       longer be rebuilt from the current checkout.
     - medium
     - The grade of release 1.4 replaces that of release 1.3 in the build;
       release 1.3 stays buildable from its commit with its identity record,
       and release 1.4 has its own (sections 10.7 and 13.4).
     - README build steps; ``make signoff`` at release 1.4 with
       ``eco/grade_1_4.txt``

5 Release 1.5 Square Derivative
===============================

The plan for the square derivative (mainmast_wsr Specification and Plan,
section 14) was examined before its layout, from the requirements, the plan,
the derivative's limits and the repository at release 1.4. The findings were
checked against the power grid script, the sign-off's supply sources, the
power recovery record and the Makefile's CI targets. Runs are named as in
runs/square_derivative.rst. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 24

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 39
     - Two bump rows a quarter in from the north and south edges stand
       about 105 um apart, against 73.44 um over the 2:1 part. The grid
       drop midway between them grows from about 6 mV to about 15 mV, and
       the clock buffer of the second macro of each column, near that
       point, adds about 10 mV, so the drop passes 3% (21 mV).
     - high
     - The bump rows keep their pitch of 73.44 um, so three rows fall on
       the square, centred on it. The drop is derived from the straps and
       rows before the floorplan is fixed, and the sign-off's supply
       sources follow the three rows (section 14.5,
       ``scripts/bump_sources``).
     - signoff irdrop of runs sq10 and s15, with the worst point and the
       cells beside it in the run record
   * - 40
     - The 2:1 part's logic power is 3 uW inside the 15.0 mW goal, and
       release 1.4's trunk and clones raised the grade's by about 0.05 mW
       on unchanged RTL. Without bank gates the square would miss the goal,
       and the estimate after the tree reads up to 3.2% low.
     - high
     - The derivative carries release 1.4's bank gates and packed arrays
       under ``WSR_BANK_GATES``, which the grade's define also sets, with
       the grade's identity held. Its function proof against revision 1's
       RTL is release 1.4's, with its fault, and the estimate after the
       tree is judged against about 14.5 mW (section 14.1).
     - signoff power and goals of runs sq10 and s15; ``make
       check-square-function`` and ``check-square-function-faults``;
       ``make check-square-gating``; ``make check-grade-identity`` in
       ``make signoff`` and CI; ``make square-power-estimate``
   * - 41
     - CI's grade lane stopped at detailed routing and never compared the
       grade with its identity record, so a change to the shared clock
       scripts or defines that moved the grade passed CI.
     - medium
     - CI's grade lane builds the final stage and checks the grade's
       identity, as the base lane does for the base and revision. The
       README gives CI's time.
     - CI on a fresh clone (``ci-grade-route``, with the identity step in
       its log)
   * - 42
     - With every correlator lane group in the strips, the strips would be
       about 79% full, above the 65% sizing rule and the floorplan check's
       78% placed limit, while the avenues are about half full.
     - medium
     - Lane groups also stand in the sample store's avenues until no
       region is above about 65% after scan, and the strips hold a 70%
       density bound during global placement (section 14.2).
     - the region table of section 14.2; ``make check-floorplan
       GRADE=square`` on the placed square of runs sq10 and s15
