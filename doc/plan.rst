.. ----------------------------------------------------------------------------
.. plan.rst    mainmast_wsr specification and physical plan
.. ----------------------------------------------------------------------------

=====================================
mainmast_wsr Specification and Plan
=====================================

1 Design
========

mainmast_wsr recovers a sector that an interrupted write left with new data up
to a splice point and old data after it. The retried sector's samples and soft
values are captured into on-block SRAM, the whole sector is scanned for the
splice, and the soft values are then streamed to the LDPC decoder with the
old-data span erased or replaced by the soft values of the sector's last good
read. The SoC carries two instances, one for each actuator's read channel.

The block is one flat level on one clock, ``clk``, at 1.5 GHz (666.7 ps). Its
width is set by the top-level parameter ``LANES`` (W), the number of correlator
lags scored in each cycle, which may be 8, 16 or 24 and is set to 24
(section 10.1). The splice result does not depend on W. A speed grade at
1.6 GHz (625 ps) with the same function is given in section 13.

A sector holds 36,864 channel samples, numbered n = 0 to 36,863. The west
stream delivers them as 18,432 beats of two samples and two soft values, and the
east port returns them as 1,152 beats of 32 soft values.

2 Data Formats
==============

The formats of the values that the engine handles are given in the following
table.

============== ====== ================================================================
Value          Bits   Format
============== ====== ================================================================
Sample x[n]    8      two's complement, -128 to +127, equalized to the channel target
Soft value     4      two's complement log-likelihood, -8 to +7; 0 means no information
Coefficient    3      two's complement, -2 to +2
Score          15     two's complement, sum of 32 coefficient-sample products
Group energy   18     unsigned, sum of eight squared samples
Window energy  21     unsigned, sum of eight group energies
============== ====== ================================================================

An erased soft value is 0. Sample beat m carries samples 2m and 2m + 1 and the
soft values with the same indices. Soft value n belongs to sample n.

3 Operation
===========

3.1 Input beats
---------------

Every west beat with ``w_valid`` high is taken in order, one a cycle. The tag
selects the meaning of the beat's fields, as the following table shows.

====== ========= =================== ================ ================= =================
Tag    Name      w_sample0           w_sample1        w_soft0           w_soft1
====== ========= =================== ================ ================= =================
0      RETRY     sample 2m           sample 2m + 1    soft value 2m     soft value 2m + 1
1      LGR       sample 2m (unused)  sample 2m + 1    soft value 2m     soft value 2m + 1
                                     (unused)
2      CONFIG    register address    data[7:0]        data[11:8]        data[15:12]
3      READ      register address    unused           unused            unused
====== ========= =================== ================ ================= =================

RETRY and LGR beats are sample beats. ``w_sos`` marks the first beat of a sector
and ``w_eos`` its last, and both are read only on sample beats. A beat may carry
both marks. CONFIG and READ beats are single-beat packets that may arrive at any
time, also between the beats of a sector, and they never advance a capture.

3.2 Phases
----------

A sector passes through the phases of the following table. Cycle counts are for
W = 16.

=================== ================================ ========================== ==========================
Phase               Started by                       Cycles                     Memories
=================== ================================ ========================== ==========================
LGR load            start mark on an LGR beat        one a beat, 18,432 at most G0 to G8 written
Capture             start mark on a RETRY beat       one a beat, 18,432 at most S0 to S17, C0 to C8 written
Scan                last capture write complete      36,864 / W plus prefetch   S0 to S17 read
Decision            last lag group scored            a few                      none
Readout             decision made                    1,152 beats                C0 to C8, G0 to G8 read
=================== ================================ ========================== ==========================

The engine is busy from the last beat of a RETRY capture until the last beat of
its readout has left the east port. With ``e_ready`` high at every edge from the
RETRY's last beat, a start mark at least 36,864 / W + 64 + 1,152 + 16 cycles
after that last beat is accepted (the minimum sector spacing). A start mark that
comes before 36,864 / W cycles have passed is dropped, and one that comes in
between may be either. The phase from a sector's last beat to the first beat of
its readout is bounded by 36,864 / W + 64 cycles, except while a response holds
the port (mainmast_wsr Interface, section 6), and the readout sends one beat a
cycle while ``e_ready`` is high.

3.3 Capture and limit cases
---------------------------

A start mark on a sample beat opens a capture of that tag when the engine is
not busy. The capture takes every later sample beat of the same tag until its end
mark or its 18,432nd beat, whichever comes first. The captured length L is twice
the number of captured beats. The west stream has no ready, so every limit case
has a fixed outcome:

- A start mark while a capture is open cuts that capture off. The cut-off
  capture is dropped and counted in CUT_COUNT, and the new one opens.
- A start mark of either tag while the engine is busy is dropped, together with
  the rest of that sector, and counted in DROP_COUNT.
- A sample beat without a start mark, whose tag is not that of the open capture
  or that arrives with no capture open, is ignored. Beats after the 18,432nd of a
  capture are ignored until the next start mark.
- A capture that ends on its end mark before 18,432 beats is a short sector, and
  one whose 18,432nd beat has no end mark is a long sector. Both flags go into the
  decision record. Samples and soft values at n >= L read as zero in the scan
  and are erased in the readout.
- The RETRY capture's last beat freezes the active configuration (section 5.2)
  and makes the engine busy. A CONFIG write in the next cycle applies to the next
  sector, and a start mark in the next cycle is dropped.
- Scan reads start only after the capture's last memory write has completed.

3.4 Last good read
------------------

An LGR capture writes only the soft values, into G0 to G8. The last-good-read
valid flag is cleared when an LGR start mark is accepted or dropped, and by
reset and by BIST. It is set when the 18,432nd beat of an LGR capture has been
written, and an LGR capture that is cut off or ends early leaves it clear. The
sector identifier in SECTOR_ID is copied into LGR_ID when an LGR start mark is
accepted, and into the retry identifier when a RETRY start mark is accepted.
The flag and the comparison of LGR_ID with the retry identifier are frozen at the
RETRY capture's last beat, together with the active configuration, so that an
LGR start mark dropped during the scan changes nothing for the sector in hand.
Substitution takes the stored soft values only when the frozen flag is set and
the identifiers matched. Otherwise the span is erased, so that a RETRY of one
sector never receives another sector's last good read.

4 Splice Detection
==================

4.1 Correlator
--------------

The correlator scores every lag l = 0 to 36,863 against the 32-coefficient
template c[0] to c[31]:

.. code-block:: text

   score[l] = sum over i = 0..31 of c[i] * x[l + i]

where x[n] = 0 for n >= L, and so also for n >= 36,864. W consecutive lags are
scored in each cycle, starting from lag 0.

4.2 Peak tracker
----------------

Lags are taken in groups of eight, g = 0 to 4,607, holding lags 8g to 8g + 7.
The group maximum m[g] is the largest score of the group, at its lowest lag when
scores are equal. A group maximum with m[g] >= PEAK_THRESHOLD is a candidate. The
tracker keeps the four best candidates of the sector, ordered by score from the
highest, with the lower lag first when scores are equal. The list is the same for
every W.

4.3 Energy scanner
------------------

Samples are taken in groups of eight, j = 0 to 4,607. For each group
e[j] = sum of x[n]^2 over n = 8j to 8j + 7. For each group boundary b, at sample
8b, the window energies are

.. code-block:: text

   before[b] = e[b-8] + ... + e[b-1]
   after[b]  = e[b]   + ... + e[b+7]
   step[b]   = |before[b] - after[b]|

over the boundaries 8 <= b <= floor(L / 8) - 8, so that both windows lie inside
the captured samples. The scanner keeps the largest step S and its position
E = 8b, at the lowest b when steps are equal. A sector with L < 128 has no
boundary and no step.

4.4 Splice decision
-------------------

A candidate at lag l marks a splice at Q = min(l + SPLICE_OFFSET, 36,863). The
energy step is found when S >= 32 x ENERGY_THRESHOLD. The splice position P and
the basis are chosen in this order:

1. The energy step is found and some candidate lies with \|Q - E\| <= 64. The first
   such candidate in list order gives P = Q, basis 3 (both agree).
2. The energy step is found. P = E, basis 1 (energy alone).
3. Some candidate exists. The first in list order gives P = Q, basis 2
   (correlator alone).
4. No splice is found, basis 0.

4.5 Spans
---------

Each soft value of the readout takes one of three sources: the retry value
captured in C0 to C8, erasure (0), or the last good read's value in G0 to G8. With
the guard length G from GUARD, the spans are given in the following table.

====================================== ==========================================
Positions                              Source
====================================== ==========================================
n >= L                                 erased
No splice found, n < L                 retry
n < P - G                              retry
P - G <= n < P + G                     erased (guard span)
n >= P + G, substitution allowed       last good read
n >= P + G, substitution not allowed   erased
====================================== ==========================================

Substitution is allowed when CONTROL.SUBSTITUTE is set in the active
configuration, the frozen last-good-read valid flag is set and the identifiers
matched (section 3.4). The sources and the record are fixed at the decision for
the whole readout. Bounds are clipped to 0 and L.

4.6 Decision record
-------------------

The 32-bit record goes out on ``e_decision`` with every beat of the sector's
readout, and is also held in LAST_DECISION. Its fields are given in the following
table, for METAL_REVISION 0 and for revision 1 and later.

======= ================= ======================================================
Bits    Field             Meaning
======= ================= ======================================================
15:0    POSITION          splice position P, 0 when no splice is found
17:16   BASIS             0 none, 1 energy alone, 2 correlator alone, 3 both
18      SUBSTITUTED       the old-data span took last-good-read values
19      LGR_VALID         the last-good-read valid flag, frozen at the last beat
20      ID_MATCH          LGR_ID equalled the retry identifier at the last beat
21      SHORT             the capture ended on its end mark before 18,432 beats
22      LONG              the 18,432nd beat had no end mark
23      DISAGREE          METAL_REVISION 0: 0. From METAL_REVISION 1: BASIS is 1
                          and the candidate list is not empty
31:24   SECTOR_ID         the retry identifier
======= ================= ======================================================

DISAGREE marks a sector in which the energy step was found and at least one
candidate existed, but no candidate's splice point Q lay within 64 of E, so that
rule 2 of section 4.4 gave the position. Note that the test is on Q, not on the
lag: a candidate whose lag lies within 64 of E while its Q does not still sets
DISAGREE. With BASIS 1 and DISAGREE 0 the correlator found nothing, and with
DISAGREE 1 it found a splice elsewhere, which calls for another template or
threshold on the next retry. The bit is taken when the record is fixed at the
decision, from BASIS and the valid flag of the first candidate in the list.

5 Configuration
===============

5.1 Register map
----------------

Registers are 16 bits wide. A CONFIG beat writes one register, and a READ beat
queues a response with its value. Unused bits and unused addresses read as 0,
and writes to them and to read-only registers are ignored. The registers are
given in the following table.

======= ================== ====== ======== ====================================================
Address Name               Access Reset    Fields
======= ================== ====== ======== ====================================================
0x00    CAPABILITY         RO     --       [7:0] LANES, [11:8] VERSION, [15:12] METAL_REVISION
0x01    CONTROL            RW     0x0000   [0] SUBSTITUTE
0x02    PEAK_THRESHOLD     RW     0x0D40   [13:0] candidate threshold on scores
0x03    ENERGY_THRESHOLD   RW     0x1100   [15:0] step threshold in units of 32
0x04    GUARD              RW     0x0028   [9:0] guard length G in samples
0x05    SPLICE_OFFSET      RW     0x001F   [4:0] splice position within the template
0x06    SECTOR_ID          RW     0x0000   [7:0] identifier of the next LGR or RETRY sector
0x08    TEMPLATE0 to 7     RW     0x0000   coefficient 4k + i in [4i+2:4i], k = address - 8
to 0x0F
0x10    STATUS             RO     0x0000   [0] BUSY, [1] LGR_VALID, [2] RESPONSE_DROPPED,
                                           [3] BIST_DONE, [4] BIST_FAIL
0x11    STATUS_CLEAR       WO     --       [2] writes 1 to clear RESPONSE_DROPPED, reads as 0
0x12    DROP_COUNT         RO     0x0000   [15:0] sectors dropped while busy, saturating
0x13    CUT_COUNT          RO     0x0000   [15:0] captures cut off, saturating
0x14    LAST_DECISION_LO   RO     0x0000   record bits [15:0] of the last decision
0x15    LAST_DECISION_HI   RO     0x0000   record bits [31:16] of the last decision,
                                           [7] DISAGREE from METAL_REVISION 1
0x16    LGR_ID             RO     0x0000   [7:0] identifier of the stored last good read
0x18    BIST_MAP0          RO     0x0000   fail flags of macros 0 to 15
0x19    BIST_MAP1          RO     0x0000   fail flags of macros 16 to 31
0x1A    BIST_MAP2          RO     0x0000   [3:0] fail flags of macros 32 to 35
======= ================== ====== ======== ====================================================

CAPABILITY is read-only and fixed by the layout. It names the function that
software sees, as a processor's revision register names its RTL, and the SoC's
own identification tells the speed grades apart. VERSION reads 2 from release
1.1 on (1 in release 1.0). METAL_REVISION gives the revision of the function
(section 10.7) and reads 0 in release 1.1. Release 1.2 is metal revision 1 on
the base layers of release 1.1 and reads VERSION 2 and METAL_REVISION 1. The
1.6 GHz grade, release 1.3, is a new base with the function of release 1.2
(section 13) and reads the same CAPABILITY as release 1.2.

A coefficient field written as +3, -3 or -4 is stored as +2, -2 or -2, and bit
4i + 3 of a template register reads as 0. The reset values of the thresholds are
those that the reference model uses at the channel's nominal SNR (section 8).

5.2 Active configuration
------------------------

CONTROL, the thresholds, GUARD, SPLICE_OFFSET and the template are copied into
active registers at the last beat of a RETRY capture, and the scan, decision and
readout of that sector use only the active copies. A write at any later beat
applies to the next sector. A read returns the programmed value, not the active
copy. A READ sees the effect of every earlier beat, and LAST_DECISION is written
before the first beat of the sector's readout.

5.3 Read responses
------------------

A READ beat places a response in a four-entry queue, in beat order. Responses
leave on the east port between sectors, never inside a readout. At most four
responses wait at a time, a response on the east port counting as waiting until
it transfers, and a response that transfers in the cycle of a READ beat no
longer counts. A READ beat that finds four waiting is dropped and sets
RESPONSE_DROPPED. Beats are taken in
order, so a READ that follows a CONFIG write to the same register returns the new
value. With no readout in progress and the port free, a response transfers at
the fourth edge after its READ beat when ``e_ready`` is high, and waiting
responses leave one a cycle. The response beat is given in the following table.

=========== =====================================
Port        Value
=========== =====================================
e_valid     1
e_resp      1
e_sop       0
e_eop       0
e_data      [15:0] data, [23:16] address, rest 0
e_decision  0
=========== =====================================

6 East Port and Readout
=======================

6.1 Beats
---------

A readout sends the sector's 36,864 soft values as 1,152 beats. Beat k carries
soft values 32k to 32k + 31, with soft value 32k + i in ``e_data[4i+3:4i]``.
``e_sop`` marks beat 0 and ``e_eop`` beat 1,151, and ``e_resp`` is 0. A beat
transfers in a cycle with ``e_valid`` and ``e_ready`` both high.

6.2 Handshake
-------------

``e_valid`` never waits for ``e_ready``: the first beat of a readout is fetched
and offered whatever ``e_ready`` does, and a beat once offered stays on the port
unchanged until it transfers. While ``e_ready`` stays high, the readout sends one
beat a cycle with no gap, so that one sector takes exactly 1,152 cycles from its
first beat to its last. The read path holds at most 4 cycles from the read
address register to the east port register while ``e_ready`` is high. ``e_ready``
drives only the east port register's load enable and is registered for all other
logic. The east port register loads when it is empty or ``e_ready`` is high.
When a response and the first beat of a readout are both ready, the readout goes
first. A start mark in the cycle of the last beat's transfer is still dropped. A skid buffer of 6 beats takes the beats in flight when ``e_ready`` falls,
and reads are issued only against free places in it.

6.3 Memory reads
----------------

Beat k reads C words 2k and 2k + 1 and the G words of the same numbers. Word w of a
soft store lies in bank w mod 9 at row w div 9, so the two words lie in different
banks. The source of each soft value (retry, erased, last good read) is found one
cycle ahead of the read and registered with the address, so that the read cycle
holds only the select.

7 Reset, BIST and Modes
=======================

7.1 Reset
---------

``rst_n`` is active low and synchronous to ``clk``. It must be held low for at
least 16 cycles, which covers the two reset pipeline registers, the BIST
synchronizer, the six-beat skid buffer and the four-entry response queue with
margin. ``e_valid`` takes ``rst_n`` directly and is low from the first clock edge
at which ``rst_n`` is sampled low, and ``e_sop``, ``e_eop`` and ``e_resp`` are 0
from that edge while ``rst_n`` is low. The first reset register clears the west capture and the
configuration, and the second carries the reset to all other control registers. Reset returns every
register to its reset value, empties the queues, cuts off any capture, scan or
readout and clears the last-good-read valid flag. Memory contents are kept. No
beat transfers on the east port after the first clock edge at which ``rst_n`` is
sampled low. A west beat presented in the first cycle in which ``rst_n`` is high
again is taken. A sector cut off by reset reaches the decoder without ``e_eop``,
and the decoder discards it at the next ``e_sop``.

7.2 Memory BIST
---------------

Four BIST controllers test the 36 macros by group: S0 to S8, S9 to S17, C0 to C8
and G0 to G8. ``bist_start`` passes through a two-flop synchronizer, and only the
synchronizer's output is used. Its rising edge clears every fail flag and starts
all four controllers. Each runs March C- on its nine macros in parallel, once
with an all-zero background and once with a checkerboard, and compares each read
in a collar beside the macro. ``bist_done`` rises when all four have finished.
``bist_fail`` is high when any macro failed, and ``bist_fail_macro`` gives the
lowest failing macro number, 63 when none failed. BIST_MAP0 to BIST_MAP2 hold the
36 fail flags. The results hold until the next rising edge of ``bist_start`` or
reset.

While the synchronized ``bist_start`` is high, the functional engine is held in
reset, ``e_valid`` is low, west beats are ignored and the last-good-read valid
flag is cleared. Counting the first edge at which ``bist_start`` is sampled high
as edge 1, west beats from edge 3 on are ignored and ``e_valid`` is low after
edge 3, so a beat on the port can still transfer at edge 3. The test resets the capture, scan, readout, skid buffer,
response queue and east port, and the register file, the counters,
LAST_DECISION and LGR_ID keep their values. The collars follow the controllers
only while the synchronized ``bist_start`` is high, so a test ended early
returns every macro to the functional side. The synchronizer has no reset, so a
``bist_start`` held high through a reset starts no new test until it has
fallen. ``bist_start`` must stay high until ``bist_done`` rises and for
at least 8 cycles, and low for at least 16 cycles between tests. The engine
returns to idle when it falls. West beats are taken again from the second edge
at which ``bist_start`` is sampled low.

The macros are numbered as in the following table.

=========================== ========= ========= ==========================================
Store                       Macros    Numbers   Word w holds
=========================== ========= ========= ==========================================
Samples                     S0 to S17 0 to 17   samples 8w to 8w + 7, bank w mod 18, row w div 18
Soft values, retry          C0 to C8  18 to 26  soft values 16w to 16w + 15, bank w mod 9, row w div 9
Soft values, last good read G0 to G8  27 to 35  soft values 16w to 16w + 15, bank w mod 9, row w div 9
=========================== ========= ========= ==========================================

Sample 8w + i lies in bits [8i+7:8i] of word w, and soft value 16w + i in bits
[4i+3:4i]. Row counters stop at 255.

The kit's simulation model of fakeram_256x64 ORs write data into the old word
and can never clear a bit. Every simulation of the RTL and of netlists therefore
uses the project's own model, sim/fakeram_256x64.v, with the same pins, a
whole-word write, read data in the cycle after a read and X in every other
cycle. Every consumer qualifies read data with a registered select. The macro's
timing view is typical only, so its timing carries a 10% derate, and results that
rest on it are estimates.

7.3 Modes
---------

The three modes are set by case analysis, as the following table shows.

====== ========== ============= =========== =============
Mode   clk        scan_en       test_mode   bist_start
====== ========== ============= =========== =============
func   666.7 ps   0             0           0
bist   666.7 ps   0             0           1
shift  5.0 ns     timed, 2.5 ns 1           timed, 2.5 ns
====== ========== ============= =========== =============

In shift ``scan_en`` is not held, since the tester changes it between shift
and capture. It is timed from its pin with the 2.5 ns budget of the scan and
BIST pins to the SE pin of every scan flop, and the scan flops' D and SI
paths are both timed at the shift clock, with every clock gate open.

8 Reference Model and Channel
=============================

8.1 Reference model
-------------------

The reference model is the Python package in model/. It computes the function
of sections 2 to 6 bit for bit and is the source of every expected east beat in
the testbench. It has no W, because the peak tracker and the energy scanner
work on the fixed grids of 4.2 and 4.3. LANES enters only the CAPABILITY
register and the busy window. The model takes one west beat for each cycle and
returns the sector beats and the read responses as two lists, since their
interleaving on the east port depends on timing. Its timing assumptions are
given in the following table.

======================= ===========================================================
Item                    Model
======================= ===========================================================
e_ready                 high in every cycle
Busy window             36,864 / W + 64 + 1,152 + 16 cycles from a RETRY's last
                        beat, with start marks inside it dropped
Decision                taken 36,864 / W + 64 cycles after the RETRY's last beat
Response queue          never full, so RESPONSE_DROPPED stays 0
Register read           value at the READ beat, after every earlier beat
Reset and BIST          not modelled, BIST fields read as 0
======================= ===========================================================

An input whose outcome depends on timing that the model does not fix is listed
by the model and refused by the case writer. These inputs are a start mark or a
STATUS read from 36,864 / W + 1,152 cycles after a RETRY's last beat to the end
of the busy window, a dropped LGR start mark or a LAST_DECISION read from
36,864 / W to 36,864 / W + 64 cycles after it, and a STATUS read within 8
cycles of an LGR capture's last beat.

The model reads the points of sections 3 and 4 that leave a choice as given in
the following table, and the RTL must follow the same reading.

=========================== ===================================================
Point                       Reading
=========================== ===================================================
Candidate threshold         the signed score is compared with PEAK_THRESHOLD as
                            a non-negative integer
SUBSTITUTED                 set when a splice is found and substitution is
                            allowed, also when the span after P + G is empty
LGR_VALID, ID_MATCH         recorded in every record, also with basis 0
SHORT and LONG              both 0 when the 18,432nd beat carries the end mark
Span bounds                 P - G and P + G are each clipped to 0 to L
Retry identifier            taken at the accepted RETRY start mark
LGR_VALID frozen at a       set by an LGR load whose 18,432nd beat came on an
RETRY's last beat           earlier beat, also while its write completes
=========================== ===================================================

8.2 Channel model
-----------------

The channel model makes the test sectors. New data is random NRZ data with
levels +1 and -1, read through a PR4 target (1 - D^2), so that a sample is
32 x (a[n] - a[n-2]) and takes the levels 0, +64 and -64. White Gaussian noise
is added, and the sum is rounded and clipped to -128 to +127. The SNR is the
mean power of new-data samples (2 x 32^2) over the noise power. The nominal
SNR is 12 dB, which is a noise deviation of 11.4.

A write that is cut off ends with the write driver's shut-down sequence, 31 bit
cells of a 2T tone of fixed polarity (+1 +1 -1 -1 repeated, ending in -1). The
write current then stops, and the sector's old data follows. From the splice
on, the new write holds its last level (-1), so its PR4 samples end two samples
after the splice, and the old data is read as transitions from that level, the
first at the splice from -1 to the old data's first level times its amplitude.
The splice is the first sample of old data. Old data was written with its own clock and at
another radial offset, so it is read at a bit phase drawn uniformly from 0 to 1
bit cell and at 0.35 to 0.65 of the new amplitude, also drawn uniformly. Its
samples are formed with the band-limited PR4 transition response
sinc(t) + sinc(t - 1), truncated to 24 bit cells on each side. The last good
read is a read of the same old data on its own clock and at full amplitude.

The tone uses every cell of the signature at the largest PR4 level. This gives
the largest correlation against random data that 31 cells allow. The mean peak
score is about 3,875, and the score of random data has a deviation of about
700, against about 126 from the noise. Its energy is twice that of random data,
which sharpens the energy step at the splice.

Each soft value is a quantized log-likelihood ratio of the precoded bit of its
sample, whose value is 1 where the sample is +64 or -64 and 0 where it is 0.
With y the sample and s the noise deviation, the ratio is
L = ln cosh(64 y / s^2) - 2048 / s^2, and the soft value is L / 2 rounded to the
nearest integer and clipped to -8 to +7. A positive soft value means that a 1 is
more likely.

8.3 Template and defaults
-------------------------

The template is the mean signature in units of 32, over the 31 tone cells and
the first sample of old data. Coefficients c[0] to c[31] are given in the
following table.

======== ==============================
Taps     Coefficients
======== ==============================
0 to 3   +1 +1 -2 -2
4 to 31  +2 +2 -2 -2, repeated 7 times
======== ==============================

Written to TEMPLATE0 to TEMPLATE7, these are 0x6611 and then 0x6622 seven
times. The reset values of section 5.1 are set for this channel at the nominal
SNR, as the following table gives.

================== ======== ===================================================
Register           Reset    Reason
================== ======== ===================================================
SPLICE_OFFSET      0x001F   the first sample of old data is tap 31
GUARD              0x0028   40 samples cover the 31 tone cells with the 8-sample
                            tolerance and one sample of margin
PEAK_THRESHOLD     0x0D40   3,392, about 4.9 deviations of the score on random
                            data and 3.8 noise deviations below the mean peak
ENERGY_THRESHOLD   0x1100   a step of 139,264, above the largest step that
                            random data gave in the 1,000 sectors without a
                            splice of 8.4 (135,759)
CONTROL            0x0000   substitution stays off until the host enables it
================== ======== ===================================================

8.4 Splice tolerance
--------------------

The splice tolerance is +/-8 samples at the nominal SNR. It was measured with
``python3 -m model.tolerance --seed 1 --sectors 5000 --clean 1000`` over 5,000
sectors with the splice drawn uniformly from sample 31 to 36,863 and 1,000
sectors without a splice, in about 20 seconds. The error P minus the true
splice is given in the following table.

================== ======= ========
P - true splice    Sectors Share %
================== ======= ========
below -64          1       0.02
-8 to -5           2       0.04
-4 to -1           107     2.14
0                  4,870   97.40
1 to 4             20      0.40
other              0       0
================== ======= ========

Of the sectors with a splice, 4,999 (99.98%) lie within the tolerance and none
is missed. Both results agreed in 3,913, the correlator alone decided 1,086 in
which the energy step stayed below its threshold, and the energy step alone
decided one. In that sector the step at the splice was 117,071, with old data
near 0.65 of the new amplitude, and random new data gave a step of 139,633 at
sample 7,392, just above the threshold. Rule 2 of 4.4 then takes the energy
position before the correlator's candidate, which lay at the splice. Of the
sectors without a splice, 6 (0.6%) were reported as a splice by the
correlator alone. The run record in runs/ gives the full output.

9 RTL Structure
===============

The RTL has one module for each unit, as given in the following table.
Instance names of the macros follow the store and bank, so that the floorplan
finds each macro by query.

=========================== ============================================ ====================================
Module                      Function                                     Instances
=========================== ============================================ ====================================
mainmast_wsr                top level, stores and wiring                 --
wsr_capture                 input register, tag decode, write pipeline   u_capture
wsr_config                  registers, active copies, response queue     u_config
wsr_scan_read               sample reads, slot registers, window         u_scan_read
wsr_correlator              template replicas, lane groups               u_correlator
wsr_correlator_lane         one lag, 32 taps, three stages               u_correlator.g_lane[i].u_lane
wsr_peak                    group maxima, four best candidates           u_peak
wsr_energy                  squarers, group and window energies, step    u_energy
wsr_decision                splice position, spans, record               u_decision
wsr_readout                 addresses, sources, select, station, skid    u_readout
wsr_bist_controller         March C- on one group of nine macros         g_bist[k].u_bist_controller
wsr_bist_collar             input muxes and comparator of one macro      g_sample_bank[i].u_collar, g_retry_bank[i].u_collar, g_good_bank[i].u_collar
wsr_sram                    macro wrapper                                ...u_collar.u_sram (macro u_macro)
wsr_clock_gate              integrated clock gate wrapper                u_*_clock_gate
wsr_reset                   reset pipeline                               u_reset
wsr_sync                    two-flop synchronizer                        u_bist_start_sync
=========================== ============================================ ====================================

The ports are given in the following table. Every west input and ``e_ready`` is
registered in the first flop after its pin, and every east output leaves a flop.

====== ================== ====== ========= ==========================================
Edge   Port               Width  Direction Function
====== ================== ====== ========= ==========================================
West   w_valid            1      in        beat valid
West   w_sos, w_eos       1 each in        start and end marks of a sector
West   w_tag              2      in        0 RETRY, 1 LGR, 2 CONFIG, 3 READ
West   w_sample0, 1       8 each in        samples or register access
West   w_soft0, 1         4 each in        soft values or register data
East   e_valid            1      out       beat valid
East   e_ready            1      in        decoder ready
East   e_sop, e_eop       1 each out       first and last beat of a sector
East   e_resp             1      out       the beat is a read response
East   e_data             128    out       32 soft values or a response
East   e_decision         32     out       decision record
North  clk                1      in        clock, 1.5 GHz
North  rst_n              1      in        synchronous reset, active low
North  test_mode          1      in        clock gates open, scan mode
North  scan_en            1      in        scan shift enable
North  scan_in            16     in        scan chain inputs
North  scan_out           16     out       scan chain outputs, tied low in RTL
North  bist_start         1      in        start memory BIST
North  bist_done          1      out       BIST finished
North  bist_fail          1      out       some macro failed
North  bist_fail_macro    6      out       lowest failing macro, 63 for none
====== ================== ====== ========= ==========================================

10 Physical Plan
================

10.1 Size
---------

The first synthesis of the whole RTL at each width gave the counts of the
following table (run record synthesis_width). A correlator lane came out at
about 1,470 cells, half of the first estimate, so W = 24 is the width nearest
the planned 80,000 cells, and the planned size is about 65,000 synthesized
cells.

=============================== ========== ========== ==========
Figure                          W = 8      W = 16     W = 24
=============================== ========== ========== ==========
Synthesized cells               35,617     50,461     65,307
Flops                           7,275      9,217      11,308
Cell area, um2                  5,370      7,499      9,668
Cell area after scan, um2       5,900      8,171      10,492
=============================== ========== ========== ==========

10.2 Outline
------------

Utilization is the standard-cell area, taps included, over the core area less
the macro area. The 36 macros take 25,281 um2 (16.72 x 42.00 um each). At 62%
the core must hold 25,281 + 10,492 / 0.62 = 42,203 um2. The macros stand in 12
columns of three, 200.6 um wide. The three macros of a column stand 2.16 um
apart, because pins of abutted macros broke the M4 spacing rule at the seams,
so a column is 130.3 um tall. The avenues and strips of section 10.3 bring the
core to 288.04 x 149.31 um (43,007 um2), close to 2:1, and the core lies
1.08 um inside the die. The synthesized cells after scan fill 59.2% of the
17,726 um2 beside the macros, and the routed design, with the clock tree,
repair and port buffers, 66.5% (11,795 um2 of cells without taps, spare cells
included, run record release_1_1, run w). Row height is 0.27 um, and the strips and macro rows fall on 2.16 um
steps, so that the macros' M4 pins meet the routing tracks.

The outline is fixed at RTL freeze (section 12) as given in the following
table.

============ ==================== ============
Outline      Size, um             Area, um2
============ ==================== ============
Die          290.20 x 151.47      43,956
Core         288.04 x 149.31      43,007
============ ==================== ============

10.3 Floorplan
--------------

The data flow runs from west to east: samples and soft values enter at the west
edge, the sample store feeds the scan in the west and middle, and the soft
stores feed the readout, which leaves at the east edge. The macro columns stand
in back-to-back pairs, so that each avenue between two pairs faces the pins of
both of its columns. Orientation R0 puts a macro's pins on its west edge and MY
on its east edge. The columns are given in the following table, from west to
east.

====== ============ =============== =========== ===================
Column Macros       Orientation     Faces       Numbers
====== ============ =============== =========== ===================
0      S0 to S2     R0              AV0         0 to 2
1      S3 to S5     MY              AV1         3 to 5
2      S6 to S8     R0              AV1         6 to 8
3      S9 to S11    MY              AV2         9 to 11
4      S12 to S14   R0              AV2         12 to 14
5      S15 to S17   MY              AV3         15 to 17
6      C0 to C2     R0              AV3         18 to 20
7      C3 to C5     MY              AV4         21 to 23
8      C6 to C8     R0              AV4         24 to 26
9      G0 to G2     MY              AV5         27 to 29
10     G3 to G5     R0              AV5         30 to 32
11     G6 to G8     MY              AV6         33 to 35
====== ============ =============== =========== ===================

Each avenue holds the collars and first registers of the macros that face it,
and the unit that the plan assigns to it. Its width is set from those cells at
no more than about 65%, and the strips of 9.7 um (south) and 9.2 um (north)
take the correlator lanes that the avenues cannot hold, with the BIST
controllers in the north strip. The regions with their utilization in the
placed design, port fences included, are given in the following table (run
record placement_trial, run d).

========== ============== ============================================ =============
Region     Size, um       Holds                                        Utilization
========== ============== ============================================ =============
AV0        9.7 x 126.0    west pins, capture, configuration            64.2%
AV1        14.0 x 126.0   sample slots, correlator lanes               70.6%
AV2        14.0 x 126.0   sample slots, window alignment, lanes        70.4%
AV3        17.3 x 126.0   energy scanner, peak tracker, decision       72.8%
AV4        11.9 x 126.0   readout addresses, sources, retry select     67.4%
AV5        10.8 x 126.0   readout station, last-good-read select       65.9%
AV6        9.7 x 126.0    skid buffer, east port, east pins            52.0%
South      288.0 x 9.7    correlator lane groups                       75.7%
North      288.0 x 9.3    correlator lane groups, BIST, north pins     73.9%
========== ============== ============================================ =============

The sizing rule counts the cells that the plan assigns to a region. The placed
figures lie above it in the strips and the inner avenues, because the placer
spreads the correlator lanes over every region, and the clock tree, repair and
port buffers add about eight points to the whole. The router met these regions
with no overflow (run records route_trial and supply_drop).

The 29 west input registers and the 164 east output registers are fenced in
columns of 3.24 um along their edges, so that each port register lies beside
its pin. Other regions are not fenced, and the placer spreads the correlator
lanes over every region.

10.4 Pins and layers
--------------------

The west stream's pins lie on the west edge, the east port's on the east edge,
and ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the BIST pins on the
north edge, with ``clk`` in its middle. Each scan chain's input and output lie
on the north edge above the chain's region. Signals are routed on M1 to M7.
The macros block M1 to M4, so M5 and M7 (north to south) and M6 (west to east)
are the layers over the columns, and M6 is the only one that carries traffic
across them. The readout's 9-way select is made beside each store's macros, so
that one word per store and half-beat crosses a column pair, not nine.

10.5 Power grid
---------------

The grid has M1 rails on every row, straps on M5, M6 and M7 over the whole core,
macros included, and the SoC's straps on M8 and M9, with the supply pins on M9.
The static drop is held to 3% per rail. For the analysis every macro is taken as
accessed every cycle, at 3.5 mW each (126 mW for all 36, the BIST case), added to
the logic power of the sustained workload, an estimate because the macro's power
figure is assumed. The kit's Liberty view of the macro carries placeholder power
of its own, about 4.2 mW a macro at 1.5 GHz, so sign-off reads a copy of the view
without it (``scripts/macro_power_view``) and counts the 3.5 mW once.

The avenue rails reach M5 only where an M5 strap of their net crosses them,
every 5.4 um, through one via stack of single cuts. A cell that draws a tenth of
a milliampere, such as a macro's clock buffer, therefore stands over a ground
strap, and no two such buffers share a rail pair (run record supply_drop). The
worst drop of run w, VSS 2.57% (VDD 2.08%), lies at the macro trunk's east
split buffer between two macro columns, whose rows are short (run records
hold_repair and release_1_1). The SoC's bumps land on the M9 straps in two rows, a quarter of the
height in from the north and south edges, one on every strap of each supply.

10.6 Spare cells
----------------

Spare cells let a logic fix after tape-out be made in metal alone. They stand
in 75 clusters of 15 cells, 1,125 cells or about 1.5% of the placed cells, and
every register lies within 30 um of a cluster's centre. The mix of a cluster is
given in the following table.

========== ====================== ===== ============================================
Function   Cell                   Count Inputs tied to
========== ====================== ===== ============================================
Inverter   INVx2_ASAP7_75t_L      2     tie-high
Buffer     BUFx4f_ASAP7_75t_L     2     tie-high
NAND2      NAND2x1_ASAP7_75t_L    2     tie-high
NOR2       NOR2x1_ASAP7_75t_L     2     tie-low
AOI21      AOI21x1_ASAP7_75t_L    1     tie-high
OAI21      OAI21x1_ASAP7_75t_L    1     tie-low
XOR2       XOR2x1_ASAP7_75t_L     1     tie-low
2:1 mux    AO22x1_ASAP7_75t_L     1     tie-low
Flop       SDFHx1_ASAP7_75t_L     1     D, SE and SI tie-low, CLK on the clock tree
Tie-high   TIEHIx1_ASAP7_75t_L    1     --
Tie-low    TIELOx1_ASAP7_75t_L    1     --
========== ====================== ===== ============================================

The kit has no 2:1 mux cell, so the AO22 serves as one, with one of the
cluster's inverters on its select. The gates are LVT at the drives above. At the
slow corner, with a 30 ps input slew and a load of 30 um of wire and two gate
inputs (6.4 fF), they take 28 ps (inverter) to 61 ps (AO22) from the kit's
Liberty, so a fix of two gates between registers 30 um apart needs about 250 ps
of the 667 ps cycle, clock to output, wire and setup uncertainty included. A
fix placed in a path of little slack has to be judged on that path. The tie
cells of a cluster can also serve an ECO as constants.

The clusters stand at equal steps along the middle line of each region, seven
along each avenue over the macro rows (eight in AV3, which holds the energy
scanner, the peak tracker and the decision), 12 along the south strip and 13
along the north strip, where the BIST controllers lie. AV0 and AV6 hold the
clusters beside the west and east port registers, and AV4 to AV6 those of the
readout. The regions are given in the following table, with their placed
utilization, spares included (run record release_1_1, run w).

========== ============== ======== =============
Region     Size, um       Clusters Utilization
========== ============== ======== =============
AV0        9.7 x 130.3    7        62.2%
AV1        14.0 x 130.3   7        68.6%
AV2        14.0 x 130.3   7        69.2%
AV3        17.3 x 130.3   8        71.1%
AV4        11.9 x 130.3   7        66.2%
AV5        10.8 x 130.3   7        64.5%
AV6        9.7 x 130.3    7        52.1%
South      288.0 x 9.7    12       73.5%
North      288.0 x 9.3    13       72.4%
========== ============== ======== =============

The spares take 126.8 um2, and every region stays within the floorplan check's
78% (72% for the whole placed design, 64.8% in run w). The clusters are placed
after global placement and after the scan chains are stitched, and the detailed placer legalizes them about their sites
(``flow/spare_plan.tcl``, ``flow/spare_cells.tcl``). The gates, the tie cells and
the tie nets are dont_touch, so that repair neither sizes nor removes them. The
flops are left free, because the tree builder stops on a dont_touch sink. Their
clock pins are on the clock net before the tree is built, so the tree takes each
spare flop as a sink of the ungated tap of its region and balances it with the
registers there. An ECO flop therefore needs no change of the clock tree and
costs no skew. A flop that must follow a gated domain takes its enable through
the cluster's AO22 as a hold mux, and its paths to and from the gated registers
are hold paths between two trees, which the ECO's timing must check, as for any
path between clock gates (section 11.1). The spare flops are on no scan chain
(section 11.3).

10.7 Metal revisions
--------------------

A metal revision changes only wires and vias. It keeps every cell in its place,
the pins, their order and the outline, so an SoC takes it with the same LEF and
floorplan. CAPABILITY.METAL_REVISION tells software which revision of the
function it runs on.

Each of its four bits is read from one cell of a pair, a tie-high and a tie-low
cell placed side by side in one row. The RTL instantiates both cells of each
pair (``rtl/wsr_config.sv``) and takes the bit from the one that the define
WSR_METAL_REVISION selects. Both cells are dont_touch from the floorplan on and
are fixed next to the gates that read the bit, so that synthesis and repair
keep the pair and the bit stays a net of its own.

A base carries the revision of the function that it is built from. The base
of release 1.1 is built at revision 0 and wires every bit to its tie-low cell.
The base of the 1.6 GHz grade (release 1.3, section 13) is built from the
sources of revision 1, so it wires bit 0 to its tie-high cell and the other
bits to their tie-low cells. A later change of function takes the next free
revision number on every part that receives it, whether in metal or in a new
base. The numbers form one sequence for both grades, and a part that takes
revision n takes every change below n first, so that a revision number names
one function on either grade and software may read "from revision n on" as it
does for DISAGREE.

The revisions are given in the following table.

======== ======= ========================== ====================================================
Revision Release Made in                    Change
======== ======= ========================== ====================================================
0        1.1     base layers                every bit on its tie-low cell
1        1.2     metal, on the 1.1 base     DISAGREE in decision record bit 23 (section 4.6)
1        1.3     base layers, 1.6 GHz grade the function of release 1.2, bit 0 on its tie-high
                                            cell
1        1.4     base layers, 1.6 GHz grade the function of release 1.2, with the power
                                            recovery of section 13.5
======== ======= ========================== ====================================================

The 1.6 GHz grade of release 1.4 replaces that of release 1.3 in the build: it
keeps the grade's define, configuration and flow variant, so the checkout of
release 1.4 no longer rebuilds release 1.3's grade. Release 1.3 stays
buildable from its own commit, and a metal revision of a release 1.3 part is
made from that commit, on release 1.3's base, with its identity record
``eco/grade_1_3.txt``. A metal revision of a release 1.4 grade part is made on
release 1.4's base with ``eco/grade_1_4.txt``. A metal revision of a square
part (release 1.5, section 14) is made on the square's own base with its
identity record ``eco/square_1_5.txt``.

A revision is made on the routed database of its base in the following steps
(``make eco``).

1. The change is written as a patch in ``eco/`` against the base's RTL, model,
   bench and case generator (``eco/disagree.patch`` for revision 1). make
   applies it to a copy (``build/eco/metal1``), writes the copy's cases from its
   model at the revision, and synthesizes the copy with the revision's define.
   The base's own files stay as they are, so that make rebuilds the base.
2. The base is rebuilt from the checkout at hand and compared with the
   released one, the database and DEF byte for byte and the GDS with the write
   dates of its headers set to zero (``scripts/base_identity`` against
   ``eco/base_1_1.txt``). The stage refuses to start on any difference. The
   revision's own result is then compared with release 1.2's in the same way
   (``eco/revision_1_2.txt``) before its sign-off.
3. Incremental global routing is started on the base's final database, and
   each changed connection is moved (``flow/eco_revision.tcl``). For the
   revision bits, the bit's net and the other cell's unread net trade cells. A
   change of function connects spare gates by a script of its own
   (``flow/eco_disagree.tcl``). No cell is added, removed, moved or resized.
4. The wires of every changed net are removed, incremental global routing is
   ended and the detailed router routes those nets on M2 to M7.
5. The result is the fill stage of a flow variant of its own (``metal1``),
   which the flow reports and streams to GDS.
6. Sign-off runs on the variant with its own configuration
   (``signoff/mainmast_wsr_metal1.toml``). The frozen check against the base's
   routed layout keeps the base layers, pins, pin order, outline and the M8 and
   M9 straps with their vias, and its goals allow no cell to be added, removed,
   resized or moved. Equivalence and the RTL check compare the variant with the
   revision's netlist and patched RTL, and the revision's bench runs on both.
   The project's own checks add the spare ledger (``scripts/check_spares``),
   the equivalence proof, the scan flush and the slack of every changed path
   (``make eco-paths``).

Revision 1 changes the D logic of one register. Because synthesis keeps every
register as written, the base netlist already holds the three registers of
bit 23, the record's (``u_decision.decision_record[23]``), LAST_DECISION's
(``u_config.last_decision[23]``) and the east port's
(``u_readout.e_decision[23]``), and the read path of DECISION_HI bit 7. All of
them load the record bit, which the base holds at 0. The change therefore
builds the record bit's D input alone, and every register keeps its own clock.
No spare flop is used, so the scan chains and their descriptions stay as they
are. The record bit's D input becomes

.. code-block:: text

   D = hold | (basis[0] & ~basis[1] & candidate_valid[0] & load)

where hold is the base's D net, which keeps the bit between loads and clears
it on reset, and load is the record's load enable. The taps that the change
reads are given in the following table, with the reason why each equals the
RTL's signal. The scan flops have only a QN output, and synthesis keeps each
register's own polarity, so QN is the complement of the RTL's register.

=================== ========================================= ===============================
Base net            Driver                                    RTL signal
=================== ========================================= ===============================
``_000123_``        QN of ``u_decision.basis[0]``             ~basis[0]
``_011107_``        QN of ``u_peak.list_valid[0]``            ~candidate_valid[0] (the list's
                                                              valid flag 0)
``_026030_``        inverter on QN of ``u_decision.basis[1]`` basis[1]
``net15329``        inverter on the D net of                  ~(stage_valid[4] & ~rst), the
                    ``u_decision.decision_done``              record's load enable
``_068135_``        D net of the record bit in the base       record[23] & ~stage_valid[4] &
                                                              ~rst
=================== ========================================= ===============================

The script finds each tap by its register and pin, prints the net names, and
the equivalence proof of the revision checks the function. The gates are
given in the following table.

========================= ======== ================================ ========================
Spare                     Cell     Inputs                           Output
========================= ======== ================================ ========================
spare_av5_5_nor2_0        NOR2x1   ~basis[0], ~candidate_valid[0]   basis[0] & valid[0]
spare_av5_5_nor2_1        NOR2x1   basis[1], ~load                  ~basis[1] & load
spare_av5_5_nand2_0       NAND2x1  the two above                    ~disagree
spare_av5_5_inverter_0    INVx2    ~disagree                        disagree
spare_av5_0_mux2_0        AO22x1   hold and tie-high, disagree and  D of the record bit
                                   tie-high
========================= ======== ================================ ========================

The placer set the record bit's register about 100 um south of the decision
unit, beside the readout, because in the base it only loaded a constant for
the east port and LAST_DECISION. The four gates that read the unit therefore
come from the cluster nearest their taps (spare_av5_5, 2.4 um from their
centre), and the AO22 from the cluster beside the register (spare_av5_0,
1.2 um away), with the INVx2 driving the wire between them. The tie-high cell
of spare_av5_0 holds the AO22's A2 and B2 inputs, as section 10.6 allows. The
script chooses both clusters by distance and marks each used spare with the
change's name and the pins that it ties, which the spare check reads.

11 Clocking and Scan
====================

11.1 Clock tree
---------------

One tree is rooted at the ``clk`` pin in the middle of the north edge, and the
port registers at the west and east edges must lie within 30 ps of the mean
arrival. A root buffer stands under the pin, with the ten clock gates beside
it. The ungated clock and each gate drive a trunk of their own west and east
along the north strip, split in the middle of each half, with a tap above each
avenue that holds registers of that domain. A tap feeds its avenue and the
strips and macro gaps up to the middle of the column pairs beside it, and a
region with more than 450 registers of one domain gets two taps, one for its
north half and one for its south half (53 taps). The tree builder builds the
branches below the taps alone. The trunk runs on M6 and M7, and clock
wires are estimated on M6. Since each tap's branch is
built on its own, delay buffers ahead of the early taps balance them at both
corners, found on a trial tree and corrected on the built one
(``flow/clock_trunk.tcl``, ``flow/clock_balance.tcl``). The trunk keeps double
spacing on every layer but M6, which the correlator's wires fill in the north
strip: at double spacing there, the global router sent some trunks south over
the macro columns, and their taps came out up to 15 ps later than the balance
had aimed (run record release_1_1).

The macros' clock pins are taken off the clock net before the tree is built.
A trunk of their own from the root splits west and east at the macro rows,
with a tap in each avenue, and each macro has a buffer of its own beside its
clock pin. Each macro clock is aimed 40 ps ahead of the registers' mean at
the slow corner and 30 ps at the fast one, so that most of the macros' 50 ps
input hold is covered and the read cycle of section 6 carries that time. The
measured figures are given in the following table (run record release_1_1,
run w, scripts/clock_report.tcl).

================================ ================ ================
Figure                           Slow corner      Fast corner
================================ ================ ================
Insertion delay, mean            273.1 ps         173.6 ps
Insertion delay, latest          286.5 ps         183.4 ps
Skew over all registers          24.8 ps          17.5 ps
Port registers from the mean     +11.5 ps         +8.4 ps
Macro clock ahead of registers   36.7 to 52.4 ps  20.1 to 33.0 ps
================================ ================ ================

Paths between registers of different clock gates, and between registers and
macros, share only the root buffer, so they carry the OCV of the whole tree
below it, and most of the remaining hold buffers lie on them.

Clock gates (wsr_clock_gate) stop the scan side outside the scan and decision,
the BIST controllers outside a test and one cycle after it, and the readout's
address and select stages outside a readout. Every gate is open while reset is
asserted, and ``test_mode`` opens every gate. The east port register, the skid
buffer, the response queue and ``e_valid`` run on the ungated clock.

The 1.6 GHz grade of release 1.4 shares one trunk between all domains, clones
each gate at the avenue taps of its registers and gates the holding banks of
the ungated clock (section 13.5).

11.2 Read-cycle budget
----------------------

The soft-value read is the tightest cycle. Its budget at the slow corner is given
in the following table.

============================================ ======
Item                                         ps
============================================ ======
Clock to read data, with the 10% derate      240
Wire from the farthest macro, about 100 um   40
9-way AND-OR beside each store's macros      70
Final OR of the two stores, erasure folded   35
Register setup                               25
Setup uncertainty                            20
Skew allowance                               20
Early macro clock                            40
Total                                        490
============================================ ======

The scan's read path has no latency limit, so each sample macro is read into a
register of its own beside it (no logic between the macro and that register),
and the words are aligned in the next stage.

11.3 Scan
---------

Every flop of the RTL, the BIST controllers' and collars' included, is on one
of 16 scan chains. Flops are replaced by SDFH cells after the floorplan, and the chains are
stitched by placement after global placement, 706 or 707 flops each. Each chain
takes a band of the die, and within it the flops of one clock gate after
another, each group in a round trip from the north edge, so that few links
join two clock domains. In the 1.6 GHz grade of release 1.4 a chain takes one
avenue after another within its band, and the gates' groups within each
avenue, since each avenue has clock branches of its own (section 13.5.1).
SDFH cells have only an inverted output, so each chain
inverts, which the scan shift simulation allows for. ``scan_en`` reaches the
flops through a buffer tree, which the shift mode times from the pin
(section 7.3). The 75 spare flops of section 10.6 are placed after
the chains are stitched and are on no chain. They hold a tied 0 and drive
nothing, so they need no test until an ECO uses one, and an ECO that does can
link it into the chain beside it in metal as well.

12 RTL Freeze
=============

The RTL is frozen at the commit that declares it in this section. The last
changes before the freeze and their reasons are given in the following table.

=================================== ==============================================================
Change                              Reason
=================================== ==============================================================
LANES set to 24                     first synthesis (run record synthesis_width)
Flag and identifier match frozen    testbench modes run, a dropped LGR start during a scan
at the RETRY's last beat            changed the sector in hand (section 3.4)
Collars follow the select only      a test ended early left the macros on the BIST side
while bist_start is high
Constant part-selects in capture    the open synthesizer's Verilog read the variable part-selects
and configuration                   as zero, so the mutant runs failed with no mutant on
Skid buffer head by constant index  synthesis warned that reads could pass the buffer's end,
                                    and equivalence needed unknowns treated as free
=================================== ==============================================================

A later change of the RTL needs a reason from a report, a review finding or a
failing test. The freeze was lifted once, for release 1.1, and only for the
CAPABILITY field of section 5.1, as given in the following table.

=================================== ==============================================================
Change                              Reason
=================================== ==============================================================
CAPABILITY VERSION 2, and           release 1.1 is a new base for two SoC instances, which must
METAL_REVISION read from revision   take a fix after tape-out in metal alone: the constant field
cells (section 10.7)                was folded into the read select, so software could not tell a
                                    metal revision from its base
=================================== ==============================================================

Release 1.1's RTL stays frozen for release 1.2. Its change, DISAGREE in
decision record bit 23 at METAL_REVISION 1, is the patch ``eco/disagree.patch``
on a copy of the RTL (section 10.7), because BASIS 1 could not tell a
correlator that found nothing from one that found a splice elsewhere, which
decides the next retry. RTL that only the 1.6 GHz grade takes stands behind its
define (section 13.3), so the design that the 1.5 GHz releases build stays as
frozen.

13 Speed Grade at 1.6 GHz
=========================

The 1.6 GHz grade serves an SoC whose read channel samples at 3.2 GS/s, with
``clk`` at half the sample rate, 1.6 GHz (625 ps). It has the function and the
cycle counts of release 1.2, with LANES 24 and DISAGREE in decision record
bit 23, and it keeps the outline, the pins and the pin order of release 1.1. It
is a new base-layer build, released as 1.3. Release 1.2 at 1.5 GHz stays as it
is.

The grade's targets are given in the following table with their sources. The
grade limits are those of ``signoff/mainmast_wsr_1g6.limits.toml``, and the
port budgets are those of mainmast_wsr Integration Notes, section 3.3
(Integration 3.3 in the table). The grade's measured results, each with its run, are given in runs/release_1_3.rst.

========================= ================================================= ==============================
Target                    Value                                             Source
========================= ================================================= ==============================
Clock, func and bist      625 ps (1.6 GHz)                                  grade limits
Clock, shift              5.0 ns                                            grade limits
Clock uncertainty         20 ps setup, 8 ps hold                            grade limits
Corner                    SS, 0.63 V, 100 C, with hold also at FF           as at 1.5 GHz
OCV                       5% on cells and nets, 10% on the typical-only     as at 1.5 GHz
                          macro
West port                 270 ps input delay in func and bist, as at        grade limits, Integration 3.3
                          1.5 GHz
East port                 330 ps input and output delay in func and bist,   grade limits, Integration 3.3
                          as at 1.5 GHz
North edge in shift       2.5 ns input and output delay                     grade limits, Integration 3.3
Other ports               330 ps input and output delay                     grade limits, Integration 3.3
Port registers            within 5% of the period (31 ps) of the mean       sign-off bars; own clock
                          clock arrival; the own clock check holds both     check, section 11.1
                          grades to 30 ps
Readout latency           at most 4 cycles (2.5 ns) from the read address   as at 1.5 GHz
                          register to the east port register
Scan lag                  (cycles - 64) x W <= 36,864 with W = 24, so at    grade limits
                          most 1,600 cycles from end mark to first beat
Readout                   1,152 cycles a sector                             grade limits
Memory BIST               at 1.6 GHz on all 36 macros within 40,000         grade limits, section 7.2
                          cycles, naming a failing macro by number
Collars                   no test logic between a macro's read data and     as at 1.5 GHz
                          its first register, at most one 2:1 mux on
                          address, data and enable inputs, func slack of
                          every macro path >= 0 at 625 ps
Scan                      16 chains with lengths within 5% of each other    as at 1.5 GHz
Static drop               at most 3% per rail                               grade limits
Macro power for the drop  3.74 mW a macro accessed every cycle, 0.2 mW      grade limits, as at 1.5 GHz
                          idle, an estimate
Vt mix                    SLVT at most 35% of cells, LVT unrestricted       as at 1.5 GHz
Layers                    signals on M1 to M7 (the router uses M2 to M7),   grade limits, as at 1.5 GHz
                          M8 and M9 carry the SoC's grid
Outline                   die 290.20 x 151.47 um, pins and pin order of     grade limits, section 10.2
                          release 1.1
Size                      LANES 24, die area at most 43,957 um2             grade limits
Spare and revision cells  as in sections 10.6 and 10.7                      sections 10.6 and 10.7
========================= ================================================= ==============================

The test requirements hold at 625 ps as they do at 666.7 ps. The port budgets
are the SoC's driver, receiver and wire times, which do not change with the
period, so the block absorbs the whole 41.7 ps by which the cycle shortens. A
west input leaves the block 355 ps of the cycle (396.7 ps at 1.5 GHz), and an
east input or output 295 ps (336.7 ps).

13.1 Shared with the 1.5 GHz part
---------------------------------

The grade takes from release 1.2 its function, the RTL source of every unit,
the reference model, the testbench, the cases and the cycle counts, all from
the sources of revision 1 (section 10.7). It reads the same CAPABILITY as
release 1.2 (section 5.1). It takes from release 1.1 the outline, the pins and
their order, the floorplan scripts, the power grid and the spare clusters
(sections 10.2 to 10.6), the clock structure with the macro clock lead of
40 ps slow and 30 ps fast (section 11.1) and the scan plan (section 11.3), so
an SoC floorplan made for the 1.5 GHz part takes the grade in the same place.

13.2 Differences
----------------

The grade differs from the 1.5 GHz part in the period of the func and bist
modes, 625 ps against 666.7 ps, and in the macro power that the static drop
analysis assumes. That power keeps the energy of an access. 3.5 mW at 1.5 GHz
is 2.33 pJ an access, which gives 3.73 mW a macro at 1.6 GHz, taken as
3.74 mW, and 134.6 mW for all 36 in the BIST case (126 mW at 1.5 GHz). The figure is an estimate, as the
3.5 mW is. The idle figure stays at 0.2 mW. The read-cycle estimate of section
11.2, 490 ps, leaves 135 ps of the 625 ps cycle (177 ps at 1.5 GHz). The design
changes that only the grade takes are given in section 13.3.

13.3 Grade-only changes
-----------------------

A change that only the grade takes keeps to the following rules, so that the
1.5 GHz releases build as before:

- RTL changes stand behind the define WSR_GRADE_1G6, outside the lines that
  ``eco/disagree.patch`` touches, so that the patch still applies.
- Flow settings stand in ``flow/config_1g6.mk``, and steps of the grade enter
  the flow through its hook variables.
- Constraints stand in the grade's mode files.
- A shared file may gain a variable only where its default leaves the 1.5 GHz
  databases byte for byte as they are. The identity checks of the base and of
  revision 1 (section 10.7, step 2) prove this in every ``make signoff``, and
  CI makes the same comparison on the base and revision that it builds.
- A grade-only change keeps every register and its next state. The grade's
  final netlist is proved equal to the RTL of revision 1 without the grade's
  define (``make check-grade-function``), so its function and every cycle
  count at the ports are release 1.2's.
- Lines of ``eco/disagree.patch`` and its context lines count as touched.

The grade's own changes are given in the following table, each with the
path family that it serves (runs/release_1_3.rst).

=================================== ================================================ ============
Change                              Where                                            Family
=================================== ================================================ ============
Carry-save quad sums in the         ``rtl/wsr_correlator_lane.sv``, behind           correlator
correlator lane's stage 1           WSR_GRADE_1G6
Tap delays corrected again on the   ``flow/tap_balance_route.tcl``, from the hook    correlator,
global routes of the built tree,    ``flow/global_route_1g6.tcl``                    decision,
then setup and hold repaired                                                         hold
SLVT cells with 60 ps to spare back ``flow/vt_recover.tcl``, from the same hook      Vt mix
to LVT, to a share of 33%
LVT cells of bist-mode paths under  ``flow/eco_bist_1g6.tcl``, a stage of its own    bist
5 ps to SLVT, on the routed         on the routed database (``make grade-bist-eco``)
database
Period of 625 ps in func and bist   ``constraints/*_1g6.sdc``                        every family
=================================== ================================================ ============

The shared files gained only variables whose defaults keep the 1.5 GHz
databases: the mode files set their period only where none is set, the
balance takes its wire estimate from ``::clock_balance_estimate``
(placement unless set), and the scripts that read mode constraints take the
grade's suffix from SDC_SUFFIX.

13.4 Builds
-----------

Each part is built as given in the following table.

================== ============================================ ============================================
Item               1.5 GHz, release 1.2                         1.6 GHz grade, releases 1.3 and 1.4
================== ============================================ ============================================
Sources            base from ``rtl/``, revision 1 from the      the revision 1 sources in
                   patched copy in ``build/eco/metal1``         ``build/eco/metal1`` (``make eco-sources``)
Defines            none for the base (METAL_REVISION 0),        WSR_METAL_REVISION=1 and WSR_GRADE_1G6
                   WSR_METAL_REVISION=1 for the revision
Flow settings      ``flow/config.mk``                           ``flow/config_1g6.mk``, which includes
                                                                ``flow/config.mk``
Mode constraints   ``func.sdc``, ``bist.sdc``, ``shift.sdc``    ``func_1g6.sdc``, ``bist_1g6.sdc``,
                   and ``flow.sdc`` in ``constraints/``         ``shift_1g6.sdc`` and ``flow_1g6.sdc``,
                                                                which set the period and read the shared
                                                                files
Flow variant       base, then metal1                            1g6
Sign-off files     ``signoff/mainmast_wsr.toml`` and            ``signoff/mainmast_wsr_1g6.toml``
                   ``signoff/mainmast_wsr_metal1.toml``
Design file        ``design.json`` and ``design_metal1.json``   ``design_1g6.json``
Build              ``make gds`` for the base, then ``make eco`` ``make grade``, to GDS
                   for revision 1 on its routed database
Sign-off run       ``make signoff``, base and revision 1        ``make grade-signoff``; ``make signoff``
                                                                runs it after release 1.2
Views              ``make views``, ``make eco-views``           ``make grade-views check-grade-views``
Identity record    ``eco/base_1_1.txt``,                        ``eco/grade_1_4.txt`` (release 1.4);
                   ``eco/revision_1_2.txt``                     ``eco/grade_1_3.txt`` for release 1.3,
                                                                from its commit
================== ============================================ ============================================

The testbench runs its clock at 0.6667 ns unless it is given ``+period_ns``.
The sign-off holds the bench's clock and the activity of the sustained workload,
from which power is taken, to the stated period, so the grade's design file
gives ``+period_ns=0.625`` in every run, and make and CI run the grade's bench
with the same argument.

13.5 Power Recovery
-------------------

Release 1.4 of the grade recovers logic power at its causes and keeps the
function, the cycle counts, the outline, the pins and every limit of release
1.3. Only the grade changes. The 1.5 GHz base and revision 1 stay byte for
byte as they are, and the grade of release 1.4 replaces that of release 1.3 in
the build (section 13.4). Run g7, release 1.3's record run, spends 16.25 mW in
logic beside the 36 macros' 134.64 mW: 5.65 mW in the clock tree, 6.46 mW in
the registers and 4.08 mW in combinational cells and hold buffers. Its
measurement is given in runs/power_recovery.rst, section 1.

The targets are given in the following table with their sources.

============================ ============================================ =============================
Target                       Value                                        Source
============================ ============================================ =============================
Logic power                  power less 134.64 mW at most 14.62 mW, 90%   grade limits
                             of run g7's 16.25 mW, func mode, typical
                             corner, whole sustained workload at 625 ps
Cell area                    at most 12,224 um2, release 1.3's            grade limits
Setup and hold               +15 ps and +8 ps or more in every mode at    power recovery, so that no
                             sign-off                                     margin is spent on power
Hold buffers                 aimed at 1,900 or fewer, half of run g7's    power recovery
                             3,801, derived by domain pair
SLVT share                   at most 35% of the cells                     as at 1.5 GHz
Static drop                  at most 3% per rail                          grade limits
Port registers               within 31 ps of the mean clock arrival,      sign-off bars, section 11.1
                             30 ps by the own clock check
Macro clock lead             40 ps slow and 30 ps fast ahead of the       section 11.1
                             registers' mean
============================ ============================================ =============================

13.5.1 Clock structure
~~~~~~~~~~~~~~~~~~~~~~

The grade has one trunk for every domain. The root buffer under the ``clk``
pin drives a trunk driver, which feeds a west and an east split in the north
strip, and each split feeds a tap above each avenue of its half (seven avenue
taps). At each avenue tap, every clock gate whose registers lie in that avenue
has a clone, and the ungated registers have a stage buffer. Each clone or
stage drives a branch tap, below which the tree builder builds the branch to
the registers. An avenue with more than 450 registers of one domain has two
branches for it, a north and a south half, whose clones stand at the same
avenue tap. Registers of different domains in one avenue therefore share the
root, the trunk driver, the split and the avenue tap, and part only at the
clone. Registers in different avenues of one half share the root, the driver
and the split. In release 1.3 registers of different domains shared only the
root buffer (section 11.1).

The taps are balanced as in section 11.1, with delay buffers between each
clone or stage and its branch tap, found on a trial tree and corrected on the
built tree and again after global routing. A branch of a few registers and one
of several hundred below the same avenue tap are thus evened out by delays
below the clone, and such a pair of domains keeps the avenue tap as its common
path. Taps of their own on the shared trunk for each domain would even them
out as well, but would leave only the root, the driver and the split in
common. Measured on run g7's stages, the clone form gives two domains in one
avenue 14.1 ps more reconvergence credit at SS and 8.7 ps at FF than release
1.3, against 10.5 ps and 6.3 ps for taps of their own (runs/power_recovery.rst,
section 1.7). The correction after global routing takes the placement's
estimate of the clock wires, because that estimate of the routed branches
came within 3 ps of extraction, where the global routes' missed by up to 25 ps
(section 13.5.5).

The macro taps hang on the avenue taps, so that register-to-macro paths share
the avenue tap as well. Each macro keeps a buffer of its own beside its clock
pin, and the balance aims each macro clock 40 ps ahead of the registers' mean
at the slow corner and 30 ps at the fast one, as in section 11.1. The port
registers at the west and east edges are ungated registers on the stage
branches of AV0 and AV6, balanced with every other branch, and the own clock
check holds them within 30 ps of the mean.

Within each band, the scan chains take one avenue after another and, within an
avenue, the registers of one gate after another (section 11.3). A band that
straddles a seam would otherwise cross it at most links, and each such link
joins two branches that share only the trunk.

13.5.2 Clock gates
~~~~~~~~~~~~~~~~~~

The kit has no flop with a load enable, so a register that loads on a
condition is clocked in every cycle and holds through a feedback mux. In run
g7, an ungated register took 2.0 uW at its clock pin and about 1.4 uW of its
branch, against 0.1 to 0.3 uW for a register behind a domain gate, whose
enable is high in 5.7% of cycles at most. The grade therefore gates the banks
of ungated registers that hold most of the time with clock gates of their own
(``wsr_clock_gate``, behind WSR_GRADE_1G6). The gates of the grade are given
in the following table. Each bank gate's enable is its registers' load
condition in the RTL of revision 1, and the load share is the fraction of the
workload's cycles in which the gate opens (``make check-grade-gating``).

========================== ========= ======= ================================= ========= ===========
Gate                       Unit      Flops   Enable, stops the clock when low  Reset     Load share
========================== ========= ======= ================================= ========= ===========
scan_read, correlator,     top       8,548   ``scan_clock_enable``: scan side  opens     5.7%
peak, energy, decision                       outside the scan and decision
readout                    top       473     ``read_clock_enable``: address    opens     4.2%
                                             and select stages
bist_0 to bist_3           top       212     ``bist_clock_enable``: BIST       opens     0.02%
                                             controllers outside a test
skid_0 to skid_5           readout   6 x 130 ``station_valid`` and             none      0.7% each
                                             ``skid_tail`` at the place
settings                   config    54      ``rst | config_write``            opens     0.02%
template                   config    96      ``rst | template_write``          opens     0.01%
active                     config    142     ``rst | retry_end``               opens     0.01%
identifier                 config    16      ``rst | retry_start | lgr_start`` opens     0.01%
counter                    config    32      ``rst | sector_dropped |          opens     0.004%
                                             capture_cut``
last_decision              config    32      ``rst | decision_done``           opens     0.01%
result                     config    24      ``read_accepted``                 none      0.01%
queue_0 to queue_3         config    4 x 24  ``result_valid`` and              none      0.004% each
                                             ``queue_tail`` at the entry
sector                     capture   18      ``rst | retry_last``              opens     0.01%
sample_write               capture   72      ``sample_request``                none      16.8%
soft_write                 capture   72      ``soft_request``                  none      11.2%
========================== ========= ======= ================================= ========= ===========

Every gate opens while ``test_mode`` is high. A bank with a synchronous reset
takes ``rst`` into its enable and keeps its reset term, so the gate opens in
reset. A bank without a reset holds through a reset in the RTL unless it is
loaded, so its gate does not take ``rst``. Where the registers of one bank
have different load conditions, the gate opens on any of them and each
register keeps its own condition in front of its D input. Every register
keeps its name and its next state, so a gated register is the same function
as revision 1's enabled one, and the grade's final netlist is proved equal to
revision 1's RTL without the define with the gates taken as enables and
the words of the two packed arrays joined under their packed names (``make
check-grade-function``). The registers left on the ungated clock load in
nearly every cycle (the east port register, the station register, the
capture's word assembly) or are a few flops to a condition.

A bank gate is part of the clock structure in the same way as a domain gate.
The layout clones it at the avenue taps of its registers, where it stands in
the avenue that holds them, and its branch is listed for the tree builder and
balanced against the other branches of that avenue tap, so the balance covers
the gate's delay (32 to 50 ps at SS and 17 to 25 ps at FF). Banks whose
registers launch paths with little slack, such as the active configuration
(+37.5 ps) and the capture's write registers (+52.6 ps), are therefore gated
with no loss of slack. A clone takes its gate's enable and test enable, so
each clone opens in reset and under ``test_mode`` exactly as its gate does.
The enable of a gate now reaches every clone of that gate, up to 11 for the
correlator's, along the north strip. The clones carry no dont_touch, so
that repair buffers the enable net as any other, and its setup at 625 ps at
SS and its hold at FF are timed by the flow and at sign-off. The clone's
clock arrives at the avenue tap, about 100 ps after the root, which leaves
the enable more of the cycle than the gate beside the root had.

13.5.3 Expected savings
~~~~~~~~~~~~~~~~~~~~~~~

The saving of each change is derived from run g7's tables before the change
is laid out, as given in the following table (power at the typical corner in
the sustained workload, section 1 of the run record).

================================ ============================================ ============ ============ =============
Change                           Derivation                                   Logic power  Hold buffers Cell area
================================ ============================================ ============ ============ =============
Bank gates                       1,408 flops at full clock (1,434 less their  -4.7 mW      none         -131 um2
                                 load shares) x 3.4 uW (2.0 uW clock pin,
                                 1.4 uW branch), less 30 clones' clock pins
                                 (about 0.03 mW); 1,235 feedback muxes
                                 removed (units kept apart)
Clones at the avenue taps        gated trunks of run g7 (0.19 mW at 5.7%)     about 0      -308 on the  +18 um2 for 66
                                 and the macro trunk's driver and splits                   inserted     more gates,
                                 (0.11 mW) give way to one shared trunk                    basis, -57   less about
                                 (0.48 mW, as the ungated one) and the                     on the       20 trunk
                                 clones' clock pins                                        sign-off     buffers
                                                                                           basis
Scan chains by avenue            scan links within one domain that change                  most of 651
                                 taps need 544 buffers on the sign-off                     on the
                                 basis, 651 with the clones, which chains                  sign-off
                                 that keep to one avenue do not cross                      basis
Hold repair on the new clocks    fewer buffers at 0.07 um2 and 0.04 uW each   -0.08 mW     see above    -130 um2
================================ ============================================ ============ ============ =============

The credit of the shared common path alone, set against each hold buffer's
delay of 14 ps at FF, removes about 300 of run g7's buffers on the basis of
every buffer inserted and about 60 on the basis of what the final extraction
needs (run record, section 1.7). The derivation therefore does not reach
1,900 by the common path alone. The larger parts are the scan links that
change taps and the buffers of repairs made before the clocks were final,
and the run record compares the built layouts with this derivation. The logic power expected is about
11.5 mW, under the 14.62 mW target, and the cell area about 11,980 um2.

13.5.4 Power estimate after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's power needs the routed and extracted layout. The flow's own
power step loads two corners, and ``scripts/power_modes.tcl`` takes every
clock net at the full clock, so neither judges gating. ``make
grade-power-estimate`` simulates the sustained workload on the netlist of a
stage of the grade (``STAGE=4_cts`` by default, ``tools/power_activity``) and
reports its power at the typical corner alone with that activity
(``scripts/power_estimate.tcl``). On run g7's routed database it came within
0.2% of the sign-off's logic power with placement-estimated wires and within
0.1% with the sign-off's extraction, and it fails without its activity
(runs/power_recovery.rst, section 2).

13.5.5 Grade-only changes of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changes keep the rules of section 13.3 and are given in the following
table.

=================================== ================================================ ==================
Change                              Where                                            Serves
=================================== ================================================ ==================
Register bank gates                 ``rtl/wsr_readout.sv``, ``wsr_config.sv``,       register clock
                                    ``wsr_capture.sv``, ``mainmast_wsr.sv``,         power
                                    behind WSR_GRADE_1G6
Shared trunk, clones at the avenue  ``flow/clock_gate_taps.tcl``, from               hold buffers,
taps, macro taps on the avenue taps ``flow/clock_trunk.tcl`` with                    common path
                                    CLOCK_GATES_AT_TAPS in ``flow/config_1g6.mk``
Scan chains by avenue               ``flow/scan_stitch.tcl`` with SCAN_BY_AVENUE     scan hold buffers
Tap correction after global routing ``flow/tap_balance_route.tcl``                   skew between
on the placement's wire estimate                                                     branches
Equivalence with gates as enables   ``tools/equivalence`` with                       function proof
and cloned gates                    CLOCK_GATES=enables_cloned, grade jobs only
=================================== ================================================ ==================

The revision cells' placement (``flow/spare_cells.tcl``) now keeps the pair
inside the row piece that it chooses, which the grade's readers, placed over a
macro column, needed. The base's pairs lie inside their pieces, so its
database is unchanged, as the identity checks show.

14 Square Derivative
====================

The square derivative serves an SoC floorplan that gives each instance a
square slot beside its read channel. It is a new base-layer build, released as
1.5 (level mainmast_wsr_square), with the function of release 1.2, the 1.5 GHz
clock and the ports, their pin edges, the port budgets, modes, macros and test
requirements of the 2:1 part. Its 36 macros stand in nine columns of four in a
square of the 2:1 part's die area. The 1.5 GHz part of release 1.2 and the 1.6
GHz grade stay as they are.

The targets are given in the following table with their sources. The limits
are those of ``signoff/mainmast_wsr_square.limits.toml`` (square limits in the
table).

========================= ================================================= ==============================
Target                    Value                                             Source
========================= ================================================= ==============================
Clock, func and bist      666.7 ps (1.5 GHz)                                square limits
Clock, shift              5.0 ns                                            square limits
Clock uncertainty         20 ps setup, 8 ps hold                            square limits
Port budgets              west 270 ps, east 330 ps, other ports 330 ps,     square limits, Integration 3.3
                          north edge 2.5 ns in shift
Port registers            within 5% of the period (33 ps) of the mean       sign-off bars, own clock check
                          clock arrival, 30 ps by the own clock check
Size                      LANES 24                                          square limits
Outline                   die area at most 43,957 um2, width and height     square limits, floorplan check
                          within 1% of each other
Memory BIST               all 36 macros within 40,000 cycles at 1.5 GHz,    square limits, section 7.2
                          naming a failing macro by number
Static drop               at most 3% per rail, 3.5 mW a macro accessed      square limits
                          every cycle, 0.2 mW idle, an estimate
Logic power               power less 126 mW at most 15.0 mW, func mode,     square limits
                          whole sustained workload
Layers                    signals on M1 to M7, M8 and M9 the SoC's grid     square limits
Vt mix                    SLVT at most 35% of cells                         as the 2:1 part
Utilization               regions sized at about 65%, placed design at      as the 2:1 part, section 14.2
                          most 72% and each region 78%
Collars and scan          as the 2:1 part (sections 7.2 and 11.3)           as the 2:1 part
Setup and hold            +20 ps and +6 ps or more in every mode at         aims of the derivative
                          sign-off
========================= ================================================= ==============================

14.1 Kept, changed and built
----------------------------

The derivative takes release 1.2's function from the sources of revision 1
(section 10.7) and reads the same CAPABILITY, VERSION 2 and METAL_REVISION 1.
Its base is built from those sources, so bit 0 of METAL_REVISION is wired to
its tie-high cell and the other bits to their tie-low cells, as in the grade.
A later change of function takes the next free revision number, as section
10.7 gives for both grades.

It carries release 1.4's register bank gates and packed skid and queue arrays
(section 13.5.2) from its first build, under the define WSR_BANK_GATES, which
WSR_GRADE_1G6 also sets. The grade's carry-save quad sums stay under
WSR_GRADE_1G6 alone. Its final netlist is proved equal to revision 1's RTL
without the define, with the bank gates taken as enables, as the grade's is.
It takes release 1.4's clock structure (section 13.5.1), with the tap
correction after global routing on the placement's estimate, and the scan
chains by avenue (section 11.3).

The outline, the macro arrangement, the avenues and strips, the pin positions,
the bump rows, the trunk's geometry, the spare clusters' sites and the scan
bands are the derivative's own (sections 14.2 to 14.9). The derivative is
built as given in the following table.

================== ===================================================================
Item               Square derivative, release 1.5
================== ===================================================================
Sources            the revision 1 sources in ``build/eco/metal1`` (``make
                   eco-sources``)
Defines            WSR_METAL_REVISION=1 and WSR_BANK_GATES
Flow settings      ``flow/config_square.mk``, which includes ``flow/config.mk``, with
                   the geometry ``flow/floorplan_square.tcl``, the strip bound
                   ``flow/regions_square.tcl``, lifted after global placement by
                   ``flow/global_place_square.tcl``, the tap correction,
                   repair and Vt recovery ``flow/global_route_square.tcl``,
                   the trunks' routing bound ``tools/trunk_routing.tcl`` and
                   the hold repair on the routed database
                   ``flow/eco_hold_square.tcl``
Mode constraints   the 1.5 GHz part's ``func.sdc``, ``bist.sdc``, ``shift.sdc`` and
                   ``flow.sdc`` in ``constraints/``
Flow variant       square
Sign-off files     ``signoff/mainmast_wsr_square.toml``, with the square limits
Design file        ``design_square.json``
Build and sign-off ``make square`` to GDS, ``make square-signoff``, which runs
                   ``make square-checks`` after it
Views              ``make square-views check-square-views``
Identity record    ``eco/square_1_5.txt`` (``make check-square-identity``)
================== ===================================================================

A metal revision of a square part is made on the square's base by the steps of
section 10.7, with the identity record ``eco/square_1_5.txt``. A revision made
for the 2:1 part does not apply to it, because its cells, spares and revision
cells stand elsewhere.

14.2 Outline and utilization
----------------------------

The 36 macros take 25,281 um2 (16.72 x 42.00 um each). The 2:1 part's cells
after scan, 10,492 um2 (section 10.1), at the starting utilization of 62% ask
for a core of 25,281 + 10,492 / 0.62 = 42,203 um2, and the limits allow a die
of 43,957 um2, a square of 209.66 um at most. In such a square four macro rows
(4 x 42.00 + 3 x 2.16 = 174.48 um) leave about 33 um of height for the strips,
and nine columns (9 x 16.72 = 150.48 um) about 57 um of width for the avenues.
Three rows would take twelve columns, 200.6 um, which leave 7 um for the
avenues, and five rows (218.64 um) do not fit, so the macros stand in nine
columns of four.

The core lies 1.08 um inside the die on every side. The width is then 152.64
um plus the avenues and the height 176.64 um plus the strips, so a square
requires the avenues to total the strips plus 24.0 um. At a side of 209.6 um
the avenues take 56.96 um and the strips 32.96 um. A micron more of avenue
widens the die, the strips must then grow by a micron to keep the square, and
the area limit caps the side, so neither can be widened at the other's
expense. The floorplan takes avenues of 57.24 um (57.20 um after each avenue's
east edge is snapped to the 0.054 um site) and two strips of 16.20 um (the
north strip 16.41 um after the core's height is rounded up to whole rows). The
die is then 209.844 um wide and 209.250 um tall, 0.28% apart against the 1%
allowed, and its 43,910 um2 lie under the limit. The last 0.54 um of AV5
(section 14.9) is taken from the 1% that the sides may differ.

The split of the strips is set by the macros' pins. The macros' M4 pins meet
the tracks only where the macro rows start a multiple of 2.16 um (a whole
number of 0.27 um rows and of 0.048 um M4 tracks) from the die's edge, as in
the 2:1 part. With a south strip of 15.12 um the rows started at 16.20 um,
half a track off, and the router of run sq4 found no access point on any
macro pin (5,004 pins). With 16.20 um the rows start at 17.28 um, and equal
strips centre the macro rows (y = 104.52 um) on the middle bump row (104.62
um, section 14.5). The outline is given in the following table.

==================================== ==================== ============
Outline                              Size, um             Area, um2
==================================== ==================== ============
Die                                  209.844 x 209.250    43,910
Core                                 207.684 x 207.090    43,009
Macros                               36 x 16.72 x 42.00   25,281
Beside the macros                    --                   17,729
Gaps between the macros of a column  27 x 16.72 x 2.16    975
Regions (avenues and strips)         --                   16,754
==================================== ==================== ============

The gaps hold no cells, since the macros' halos of 1 um leave 0.16 um of each.
The avenues offer 9,981 um2 (56% of the area beside the macros, 64% in the 2:1
part) and the strips 6,773 um2 (38%, against 31%).

Run sq1's netlist has 63,083 cells of 8,980 um2 without the macros. Scan
substitution replaces each of its 11,308 flops by an SDFHx1 cell, 0.0729 um2
larger than DFFHQNx1, which adds 824 um2, for 9,804 um2 after scan, 6.6% below
section 10.1's first synthesis. The whole is sized at 9,804 / 17,729 = 55.3%
(59.2% at section 10.1's figure), and 58.5% of the regions. Run sq1's placed
design holds 11,206 um2 (63.6% of its 17,617 um2 beside the macros, with AV5
at 8.10 um). Placement adds 14.3% to the netlist: 516 um2 in the netlist's own
cells after repair, 510 um2 of repair and port buffers, 249 um2 of tap cells
and 127 um2 of spare clusters. The 2:1 part's routed cells (11,795 um2, run w)
would fill 66.5% of the square's area beside the macros, under the floorplan
check's 72%. Run sq5, on the geometry of this section but with AV5 at 7.02 um
(17,617 um2 beside the macros), synthesized 63,047 cells and placed at 63.8%,
and its routed layout holds 74,908 cells of 11,556 um2 (65.6%). Run sq15, the
record run, placed at 63.1% of 17,729 um2, and its routed layout holds 75,691
cells of 11,739 um2 (66.2%), 1,418 of them the hold buffers of the repair on
the routed database (section 14.11).

Each region is sized from the units that the plan assigns to it. The units'
areas after scan are derived from the cell and flop counts of the first
synthesis (run record synthesis_width), each flop taken as SDFHx1 (0.3645 um2)
and every other cell at the mean of the rest (0.118 um2), and are scaled to
run sq1's 9,804 um2, as given in the following table.

=================================================== ========= =========================
Unit                                                Area, um2 Regions
=================================================== ========= =========================
Correlator, 24 lanes of 187 um2 and three lane      4,961     strips, AV1, AV2
group replicas of 159 um2
Readout                                             950       AV4, AV5
Energy scanner                                      911       AV3, AV4, north strip
Sample read, 18 slot and address banks of 24.5 um2  812       AV0 to AV3
and the window alignment (371 um2)
Collars, 36 of 21.4 um2                             770       beside their macros
Peak tracker                                        480       AV3
Configuration                                       289       AV0
Capture                                             234       AV0
Top level, reset and BIST status                    150       north strip
Decision                                            145       AV3
BIST controllers, four of 25 um2                    101       AV0, AV2, AV3, AV4
Total                                               9,804
=================================================== ========= =========================

The lane groups take half of the netlist, and the strips cannot hold them. At
the sizing rule's 65% the strips hold 4,402 um2, 559 um2 less than the lanes,
so at least three lanes must stand in avenues. Without a bound, the placer of
run sq1 filled the strips to 75.7% and 77.0% with cells of the avenues' units
besides the lanes: 968 of the energy scanner's 1,184 flops, 470 of the
configuration's 502, 538 of the readout's 1,563, 255 of the peak tracker's 556
and 106 of the decision's 181 stood in the strips, while AV4 and AV5 stood at
59.0% and 52.5%. A density bound over each strip (``flow/regions_square.tcl``)
sends those cells back to the avenues beside their macros. The bound is a
placement blockage with a maximum density over each strip, and it is taken off
after global placement (``flow/global_place_square.tcl``), because the
detailed placer takes such a blockage for a full one. The bound was set from
the trials given in the following table, all three with the first avenue
widths (AV1 11.34, AV3 10.80 and AV5 8.10 um, the others as now) and the
first strips.

===== =========== ============ ============ ================================
Run   Strip bound South strip  North strip  Avenues
===== =========== ============ ============ ================================
sq1   none        75.7%        77.0%        52.5% to 65.4%
sq2   62%         57.9%        58.6%        62.3% to 79.2%, AV1 and AV3 over
                                            the floorplan check's 78%
sq3   70%         62.2%        62.7%        59.5% to 75.1%
===== =========== ============ ============ ================================

The floorplan takes the bound of 70%. At run sq1's growth of 14.3% it admits
about 4,150 um2 of the netlist to the strips, 61% of their area. With the top
level and the rest of the energy scanner there (250 um2), 1,060 um2 of lanes,
at least six of the 24, must stand in avenues. They stand in AV1 and AV2, the
sample store's avenues, beside the window alignment that feeds them, since a
lane in any other avenue would take its 32 samples (256 bits) across a column
group (section 14.10). At the sizing rule's 65% these two avenues take seven
lanes, five in AV1 and two in AV2. The strips are then sized at 55% of their
area, about 63% at run sq1's growth, which leaves the bound 7 points.

The regions are given in the following table. Sized gives the area that the
assigned units take after scan and its share of the region. The first trial
column gives run sq1's placed utilization, made without the strip bound, and
the last column that of run sq15, the record run, made with the 70% bound and
the widths of the table.

====== ================ =========================================== ============= =========== ===========
Region Size, um         Holds                                       Sized, um2    First trial Placed
                                                                                  (run sq1)   (run sq15)
====== ================ =========================================== ============= =========== ===========
AV0    7.56 x 174.48    west port registers (fence of 3.24 x 55.8   732, 55.5%    59.6%       68.3%
                        um), capture, configuration, collars and
                        slots of S0 to S3, BIST controller 0
AV1    11.87 x 174.48   collars and slots of S4 to S11, five lanes  1,301, 62.8%  65.4%       75.9%
                        of lane group 2
AV2    9.71 x 174.48    collars and slots of S12 to S15, window     1,113, 65.7%  63.0%       72.6%
                        alignment, replica and two lanes of lane
                        group 2, BIST controller 1
AV3    11.36 x 174.48   slots of S16 and S17, collars of S16, S17,  1,227, 61.9%  64.4%       74.9%
                        C0 to C3, C8 and G8, peak tracker,
                        decision, energy squarers, BIST
                        controller 2
AV4    9.17 x 174.48    collars of C4 to C7 and G0 to G3, read      1,040, 65.0%  59.0%       66.8%
                        addresses, sources, retry select,
                        last-good-read select of G0 to G3 and G8,
                        energy window sums and step, BIST
                        controller 3
AV5    7.55 x 174.48    east port registers (fence of 3.24 x 128.0  646, 49.1%    52.5%       57.0%
                        um), collars of G4 to G7, last-good-read
                        select of G4 to G7, final OR, station, skid
                        buffer
South  207.68 x 16.20   lane group 0                                1,654, 49.2%  75.7%       61.7%
North  207.68 x 16.41   lane group 1, one lane of group 2, the      2,091, 61.4%  77.0%       62.0%
                        rest of the energy scanner, reset and BIST
                        status, clock trunk, clones
Whole  17,729 um2       --                                          9,804, 55.3%  63.6%       63.1%
====== ================ =========================================== ============= =========== ===========

The fences of AV0 and AV5 take 181 um2 and 415 um2 for 11 um2 and 60 um2 of
port registers, so outside them AV0 is sized at 63% and AV5 at 65%. At run
sq1's growth AV1 to AV4 come to 71% to 75% placed, under the floorplan check's
78%, the north strip to about 70%, at the bound, and the south strip to 56%.

The avenue widths were first set from the sized shares and then corrected on
run sq3's placement. There AV1 and AV3 stood at 75.0% and 75.1%, 3 points
under the check's 78%, and AV5 at 59.5% (AV0, AV2 and AV4 at 69.5%, 73.2% and
67.9%), so 1.08 um of AV5's width went to AV1 and AV3, 0.54 um each, which
keeps the avenues' total and the die. In run sq5, with these widths and the
equal strips, AV1 and AV3 placed at 76.7% and 75.8%, 1.3 and 2.2 points under
the check's limit, and AV5 at 53.1%. AV5 was then widened by 0.54 um to 7.56
um, to give its spare clusters room beside the east port fence (section
14.9). In run sq15 AV1 stands highest, at 75.9%, 2.1 points under the check's
limit, and the whole at 63.1%.

14.3 Macro arrangement
----------------------

The data flow sets the order of the stores from west to east, as in the 2:1
part. The capture in AV0 writes the samples, so the sample store takes the
four western columns and the upper half of the middle one, and the soft
stores, which the readout reads for the east port, take the four eastern
columns, the retry store (C) ahead of the last-good-read store (G). The
columns stand back to back in pairs, so that AV1, AV3 and AV4 each face two
columns and AV0, AV2 and AV5 one, and the middle column stands alone between
AV2 and AV3. The columns are given in the following table, with the x of each
column's west edge. The macros' lower edges lie at y = 149.76, 105.60, 61.44
and 17.28 um from north to south.

====== ======== ==================== ================ =========== =====
Column x, um    Macros, north to     Numbers          Orientation Faces
                south
====== ======== ==================== ================ =========== =====
0      8.640    S0 to S3             0 to 3           R0          AV0
1      25.360   S4 to S7             4 to 7           MY          AV1
2      53.946   S8 to S11            8 to 11          R0          AV1
3      70.666   S12 to S15           12 to 15         MY          AV2
4      97.092   S16, S17, C8, G8     16, 17, 26, 35   MY          AV3
5      125.172  C0 to C3             18 to 21         R0          AV3
6      141.892  C4 to C7             22 to 25         MY          AV4
7      167.778  G0 to G3             27 to 30         R0          AV4
8      184.498  G4 to G7             31 to 34         MY          AV5
====== ======== ==================== ================ =========== =====

The middle column faces AV3 because its soft macros C8 and G8 belong to the
read cycle (section 11.2), which allows no register between a macro and the
station, while its sample macros S16 and S17 are read into slot registers
beside them, and their words reach the window alignment in AV2 in the next
cycle, since the scan has no latency limit. Facing AV3, C8's and G8's collars
stand with C0 to C3's, and only the slot words of S16 and S17 (128 bits) cross
the column westward. Facing AV2 would put C8's and G8's read data across three
columns within the read cycle.

G8 is the read cycle's farthest macro. Its word travels about 164 um to the
final OR beside the station in AV5 (85.5 um east and 78 um north), about 65 ps
at 0.4 ps/um against the 40 ps of section 11.2, so the read cycle's estimate
grows to 515 ps and leaves 152 ps of the 666.7 ps cycle.

14.4 Pins
---------

The pins keep the edges and layers of ``flow/pins.tcl`` (section 10.4) and the
order within each group, at positions computed from the square's geometry. The
west and east pins are centred on the macro rows (y = 104.52 um), the west
pins at 40 tracks of 0.048 um and the east pins at 16, and the north pins
stand around ``clk`` near the middle of the core at 20 tracks. Each scan
chain's pins stand above the middle of its sixteenth of the core's width,
12.98 um apart. The positions are given in the following table, on the M4 and
M5 tracks, as the floorplans of runs sq7 and sq15 placed them (y on the west
and east edges, x on the north edge).

=============== ======= =========================================== ================ ================ ===========
Group           Edge,   Pins, in order                              First, um        Last, um         Pitch, um
                layer
=============== ======= =========================================== ================ ================ ===========
West control    west,   ``w_valid``, ``w_sos``, ``w_eos``,          131.388          123.708          1.920
                M4      ``w_tag[0:1]``
West samples    west,   ``w_sample0[0:7]``, ``w_sample1[0:7]``      121.788          92.988           1.920
                M4
West soft       west,   ``w_soft0[0:3]``, ``w_soft1[0:3]``          91.068           77.628           1.920
values          M4
East handshake  east,   ``e_ready``, ``e_valid``, ``e_sop``,        167.484          164.412          0.768
                M4      ``e_eop``, ``e_resp``
East data       east,   ``e_data[0:127]``                           163.644          66.108           0.768
                M4
East decision   east,   ``e_decision[0:31]``                        65.340           41.532           0.768
                M4
North BIST      north,  ``bist_start``, ``bist_done``,              98.700           106.380          0.960
                M5      ``bist_fail``, ``bist_fail_macro[0:5]``
North clock     north,  ``clk``                                     107.340          --               --
                M5
North control   north,  ``rst_n``, ``test_mode``, ``scan_en``       108.300          110.220          0.960
                M5
Scan chains     north,  ``scan_in[k]`` and ``scan_out[k]``,         6.588 and 8.556  201.276 and      12.98 a
                M5      k = 0 to 15                                                  203.292          chain
=============== ======= =========================================== ================ ================ ===========

The west pins span 53.8 um and the east pins 126.0 um, as in the 2:1 part.
``clk`` stands 2.42 um east of the core's middle (104.922 um), about as in the
2:1 part. The scan pins of chains 7 and 8 fall into the north group, where
they stood clear of it in the 2:1 part. ``scan_out[7]`` (99.420 um) lies
between ``bist_start`` and ``bist_done``, five M5 tracks (0.240 um) from
``bist_done``, and ``scan_in[8]`` (110.412 um) beside ``scan_en``, four tracks
(0.192 um) from it.

14.5 Power grid
---------------

The grid is the 2:1 part's (``flow/pdn.tcl``, section 10.5). M1 and M2 rails
run on every row, straps on M5 (0.120 um every 5.4 um), M6 (0.288 um every 5.4
um) and M7 (0.544 um every 10.8 um) cover the core, and the SoC's straps on M8
and M9 (1.6 um) repeat every 21.6 um for each supply. The M9 straps are the
supply pins: 9 of VDD at x = 15.88 + 21.6k um (k = 0 to 8) and 10 of VSS at
x = 5.08 + 21.6k um (k = 0 to 9), each over the core's height. The M8 straps
lie at the same offsets in y.

The SoC's bumps land on the M9 straps in three rows 73.44 um apart, centred on
the die at y = 31.19, 104.62 and 178.06 um, one bump on every strap of each
supply in each row, 27 of VDD and 30 of VSS. ``scripts/bump_sources`` writes
them into ``signoff/mainmast_wsr_square.toml`` as five points 4 um apart for
each bump's pad. Each VSS bump carries about 6.7 mA and each VDD bump 7.4 mA,
against 7.2 mA and 7.7 mA in the 2:1 part's 28 and 26.

The rows were chosen from the drop that the straps give before the floorplan
was fixed. The square takes the 2:1 part's power, 141.0 mW at 0.70 V (run w),
so each rail carries 201 mA, and a 21.6 um column of one supply carries j =
0.099 mA for each um of height. Its upright straps in parallel give r = 0.121
ohm for each um of height: M9 of 1.6 um at 0.36 ohm a square (the 8.9 ohm/um
at 0.04 um that ``flow/final_report.tcl`` sets), two M7 straps of 0.544 um at
0.40 ohm a square and four M5 straps of 0.12 um at 0.46 ohm a square (the
kit's RC table). Midway between two rows L apart the straps drop j r L^2 / 8,
and beyond an outer row a from the edge j r a^2 / 2. In run w the worst point,
VSS 18.0 mV (2.57%), lies at a macro clock trunk buffer midway between the
rows (y = 76.1 um, the rows' middle 73.44 um), where the straps give 8.1 mV,
so the buffer's rails and vias add about 10 mV. The rows compare as given in
the following table, the drop with such a buffer midway.

======================================== ========== ========== ================ ===============
Rows                                     Spacing,   Straps,    With a buffer    Measured
                                         um         mV         midway
======================================== ========== ========== ================ ===============
2:1 part, two rows (36.72, 110.16 um)    73.44      8.1        18.0 mV, 2.57%   VSS 2.57%, VDD
                                                                                2.08% (run w)
Square, two rows a quarter in            104.6      16.4       about 26 mV,     --
(52.3, 156.9 um)                                                3.8%
Square, three rows (31.19, 104.62,       73.44      8.1 (5.8   about 18 mV,     VDD 2.53%, VSS
178.06 um)                                          at the     2.6%             2.19% (run sq15)
                                                    edges)
======================================== ========== ========== ================ ===============

With two rows a quarter in, the rows stand about 105 um apart, the straps'
drop midway doubles with the square of the spacing, and a macro clock buffer
there passes the 21 mV of 3%. With three rows the spacing is the 2:1 part's.
The macro taps stand at y = 104.52 um, 0.10 um from the middle row, and the
clock buffers of the second macro row (y = 147.3 um) about 6 um from the
middle between two rows (141.34 um), where run w's worst point stood. The
expected drop is therefore run w's at most, VSS 2.57% and VDD 2.08%. Run g8f,
with the clock structure that the square takes, gave VSS 1.98% and VDD 1.51%.

Run sq5 drew 137.36 mW, 126.07 mW of it in the macros, so its logic power (the
power less 126 mW) is 11.36 mW. Its drop, VDD 2.75% and VSS 2.47%, is above
the expected VDD figure but under the 3%. The worst point is not midway
between two rows but the first clock buffer of the ungated branch of AV5
(x = 203.0, y = 103.4 um), beside the middle row, in AV5 beside the east port
fence, then 7.02 um wide. It lies 14.3 um east of the last VDD strap on M9
(x = 188.68 um) and 3.5 um east of the last VSS strap (x = 199.48 um).

Run sq15, the record run, drew 138.17 mW, so its logic power is 12.17 mW. Its
drop is VDD 2.53% (17.7 mV) and VSS 2.19% (15.3 mV). The worst VDD point is a
tree buffer of AV2's ungated branch (x = 88.99, y = 146.07 um), 4.7 um north
of the middle between the middle and north rows, beside the clock buffers of
the second macro row, as derived above, and the worst VSS point a cell in AV2
at y = 91.26 um. The VDD figure lies 0.45 points above run w's and under the
3%.

14.6 Clock structure
--------------------

The clock structure is release 1.4's (section 13.5.1). The root buffer under
``clk`` (x = 107.340 um) drives the trunk driver, which feeds a west split for
AV0 to AV2 and an east split for AV3 to AV5 in the north strip (y = 199.97
um), and each split feeds a tap above each avenue of its half. An avenue's
region reaches to the middle of the column groups beside it (x = 25.36, 70.67,
105.45, 141.89 and 184.50 um), strips included. At each avenue tap, every gate
with registers in the region has a clone and the ungated registers have a
stage buffer, each driving a branch tap through its delays, and an avenue with
more than 450 registers of one domain has a north and a south branch. Each
avenue tap also feeds a macro tap at the middle of the macro rows (y = 104.52
um), which feeds the BUFx8 beside each macro's clock pin. The taps and macro
clocks are balanced on a trial tree, corrected on the built tree and corrected
again after global routing on the placement's estimate
(``flow/clock_trunk.tcl``, ``flow/clock_gate_taps.tcl``,
``flow/clock_balance.tcl``, ``flow/tap_balance_route.tcl``).

The figures are derived from run g8f, release 1.4's grade, whose clock
structure and cells are the square's, since the period does not enter the
insertion delay. The trunk to the farthest avenue tap is 39 um shorter than in
the 2:1 part, and a branch, from its tap in the north strip to the middle of
the south strip, 51 um longer. At 0.4 ps/um (section 11.2) the latest register
comes about 16 ps earlier on the trunk and 20 ps later on the branch, so the
insertion delay grows by about 4 ps. The latest macro clock is that of the top
row, whose clock runs down to the macro tap and back up, 182.4 um from the
avenue tap against 134.6 um, about 19 ps later. The registers' mean moves with
the latest branch by about 20 ps, so the lead keeps run g8f's range. The port
registers stand on the stage branches of AV0 and AV5. The correction's
estimate of a branch came within 3.1 ps of the extraction at the 2:1 part's
length (run record power_recovery, section 3), about 4.2 ps at 190.8 um, which
adds about 1 ps to run g8f's figures. The figures are given in the following
table.

======================================= ================= ================= =================
Figure                                  Run g8f           Square, derived   Square, run sq15
======================================= ================= ================= =================
Root to the farthest avenue tap         141.6 um          102.5 um          --
Avenue tap to the middle of the south   139.8 um          190.8 um          --
strip
Avenue tap to the farthest macro clock  134.6 um          182.4 um          --
pin
Insertion delay, sign-off mean at SS    306.5 ps          about 310 ps      322.0 ps
Port registers from the mean, own       6.4 ps, 9.7 ps    about 8 ps,       3.2 ps, 8.2 ps
report and sign-off                                       about 11 ps
Macro clock lead, slow                  27.8 to 47.0 ps   about 28 to 47 ps 21.6 to 47.2 ps
Macro clock lead, fast                  22.8 to 33.0 ps   about 23 to 33 ps 18.7 to 34.6 ps
======================================= ================= ================= =================

Run sq15's own clock report gave an insertion delay of 319.4 ps on average and
332.6 ps at the latest register at the slow corner, with 23.9 ps of spread,
and its sign-off 23.4 ps of skew. The insertion delay is 12 ps over the
derivation, which took run g8f's trunk and branch cells, while the square's
tap correction put 419 delay cells into its branches against 178 in the 2:1
part (run record square_derivative, section 7). The port registers' figure
stands well within the 33 ps of 5% of the period and the own check's 30 ps.
The SoC's tree must balance against 322.0 ps, 45 ps more than the 2:1 part's
276.7 ps at 1.5 GHz (run w). Each clock trunk is routed first, within 5% of
its span (``tools/trunk_routing.tcl``), since the avenues' middle carries some
60 vertical M7 wires, and the global router sent AV2's trunk around them in
run sq14.

14.7 Memory BIST
----------------

The four controllers test the macros by group as in the 2:1 part (mainmast_wsr
Memory BIST and Scan, section 1), and the test takes the same 5,126 cycles, as
the sign-offs of runs sq5 and sq15 measured. The middle column widens two
groups: S16 and S17 take group 1 into AV3, and G8 stands in AV3, 44 um west
of the nearest avenue of its group and 85.5 um west of AV5, so group 3 spans
three avenues. C8
stands in AV3 with C0 to C3. The controllers are not fenced, and the placer
draws each towards its collars (in run sq1, 152 of the controllers' 176 flops
lay in the avenues). The farthest collar of each group is given in the
following table, as the Manhattan distance from the place in an avenue that
makes it least to the middle of the collar's macro, and from the best place in
the north strip, where the 2:1 part's controllers stand 136 to 139 um from
their farthest collars.

===== ============ ============================= ================ ================ =========== ===========
Group Macros       Collars in                    Controller in    Farthest         Distance    From the
                                                                  collars                      north strip
===== ============ ============================= ================ ================ =========== ===========
0     S0 to S8     AV0 (S0 to S3), AV1 (S4 to    AV0, y = 105 um  S4, S7           109 um      183 um
                   S8)
1     S9 to S17    AV1 (S9 to S11), AV2 (S12 to  AV2, y = 96 um   S11, S16         102 um      184 um
                   S15), AV3 (S16, S17)
2     C0 to C8     AV3 (C0 to C3, C8), AV4 (C4   AV3, y = 105 um  C4, C7           110 um      184 um
                   to C7)
3     G0 to G8     AV3 (G8), AV4 (G0 to G3),     AV4, y = 104 um  G8, G4, G7       109 um      204 um
                   AV5 (G4 to G7)
===== ============ ============================= ================ ================ =========== ===========

The longest path runs from a controller's data register through the collar's
mux to a macro input. Its budget at the slow corner is given in the following
table, for 110 um of wire and, in brackets, for 204 um from the north strip.

============================================================== ==========
Item                                                           ps
============================================================== ==========
Clock to output of the controller's register (52 to 67 ps in   60
run sq1's placed timing)
Fan-out of a data register to 288 mux inputs, three buffer     90
levels of about 30 ps (section 10.6)
Wire to the farthest collar at 0.4 ps/um                       44 (82)
Collar's 2:1 mux (AO22, section 10.6)                          61
Macro setup with the 10% derate                                55
Setup uncertainty                                              20
Skew allowance                                                 20
Early macro clock                                              40
Total                                                          390 (428)
============================================================== ==========

The path leaves 277 ps (239 ps) of the 666.7 ps cycle, so the controllers'
places are free within their groups' avenues and the north strip. In run sq1,
at placement with ideal clocks, the worst bist-mode path (-13.3 ps) ran inside
the peak tracker, not from a controller. At sign-off, run sq5's worst setup
slack in the bist mode equalled that of func (section 14.11).

14.8 Scan
---------

Every flop of the RTL, the controllers' and collars' included, is on one of 16
chains. 11,308 scan flops give 706.75 a chain, so 12 chains take 707 flops and
4 take 706, a spread of 0.14% against the 5% allowed, as runs sq1 and sq5 gave
(16 chains of 706 to 707 flops). The flops are cut west to east into 16 bands
of equal count by their placed x (``flow/scan_stitch.tcl`` with
SCAN_BY_AVENUE = 1). Within its band a chain takes one avenue region after
another, the regions of the clock (section 14.6), and within a region the
registers of one branch after another, each in a round trip from the north
edge. A link therefore joins two avenue regions only where a band straddles
one of the five seams, and two branches only where the chain moves on from one
branch's group. The 75 spare flops are on no chain. Shift runs at 200 MHz, and
run sq1's shift paths kept +2,204.5 ps of setup at placement.

14.9 Spare cells
----------------

The 75 clusters of 15 cells (1,125 cells, 126.8 um2) keep the 2:1 part's mix
(section 10.6) and are 1.6% of run sq1's 70,585 placed cells without taps.
They are shared out by the cells that each region holds. The avenues hold 62%
of the sized cells and take 48 clusters (64%), 8 in each, and the strips hold
38% and take 27, 13 in the south strip and 14 in the north strip, which holds
more of the sized cells. The clusters stand at the middles of equal steps
along each region's middle line (``flow/spare_cells.tcl``), except in AV5.
At the avenue's middle line five of them overlapped the exclusive fence and
spread 11 to 36 um in run sq5, against the spare check's 5 um. At x = 203.10
um, with AV5 7.02 um wide, four still spread 8 to 36 um in run sq6, and with
AV5 widened to 7.56 um, in two rows or four between the pin keep-out and the
fence, the readout's cells still pushed two of them apart (runs sq7 and sq8).
The fence itself is about 15% full, so AV5's clusters stand inside it, at x =
207.14 um in four rows, and join its group, which the detailed placer keeps
them in. From the tree on every cluster keeps its placed cells
(SPARE_CELLS_FIRM in ``flow/config_square.mk``), since in run sq10 the hold
buffers that repair put into AV4 after global routing pushed one cluster 5.4
um apart. A register's worst distance to the nearest cluster's centre lies
at a region's edge midway between two clusters, the hypotenuse of half the
step and the distance from the clusters' line to the farther edge, as the
following table gives.

========== ======== =================================== ================
Region     Clusters Step, um                            Worst distance,
                                                        um
========== ======== =================================== ================
AV0        8        21.81, over the macro rows          11.5
AV1        8        21.81                               12.4
AV2        8        21.81                               11.9
AV3        8        21.81                               12.3
AV4        8        21.81                               11.8
AV5        8        21.81, at x = 207.14 um             12.4
South      13       15.98, at y = 9.18 um               11.4
North      14       14.83, at y = 200.07 um             11.1
========== ======== =================================== ================

Every register lies within 12.4 um of a cluster's centre, against the 30 um of
the reach. A register midway along an avenue has both neighbouring clusters
within 12.4 um, and one beside a cluster has the next ones within 22.6 um, so
at least two clusters lie within reach of every register and an ECO can take a
cell from the second when the first has spent it. On run sq15's routed layout
the spare check found every register within 11.79 um of a cluster and no
cluster spread over 3.62 um.

14.10 Traffic over the columns
------------------------------

M6 is the only layer that crosses the macro columns (section 10.4). Its tracks
are 0.064 um apart, 2,726 over the 174.48 um of the columns. The M6 straps, a
VDD and VSS pair of 0.288 um every 5.4 um with the wide-metal spacing of 0.072
um, close 13 tracks in each pair's 84, about 420 over the columns, which
leaves about 2,300 tracks for each column group (1,720 over the 2:1 part's
130.3 um). The signals that cross each group are counted from the interfaces
between the units in ``rtl/mainmast_wsr.sv`` and the regions of section 14.2,
as the following table gives.

===== ======== ================================================================== ======= ======
Group Columns  Signals that cross                                                 Count   Share
===== ======== ================================================================== ======= ======
A     0 and 1  sample writes (64 + 8 + 14), soft writes (64 + 8 + 18), slot       692     30%
               words of S0 to S3 (256), template to lane group 2 (102),
               settings for the peak tracker and decision (62), decision record
               to the configuration (33), responses (27), control and resets
               (25), read rows of S0 to S3 (11)
B     2 and 3  sample writes (78), soft writes (90), slot words of S0 to S11      1,560   68%
               (768), samples and template to lane group 2's five lanes in AV1
               (288 + 102) and their scores (75), settings, record, responses
               and control (147), read rows (12)
C     4        sample writes to S16 and S17 (74), soft writes (90), slot words    791     34%
               of S16 and S17 (128), window samples to the energy squarers
               (192 + 15), lane group 2's scores (120 + 15), settings, record,
               responses and control (147), read rows (10)
D     5 and 6  soft writes (84), decision to the readout (82), group              551     24%
               energies and the energy result (69 + 39), read addresses of C0
               to C3, C8 and G8 (54), retry store's select of C0 to C3 and C8
               (128), G8's word (64), responses and control (31)
E     7 and 8  soft writes (76), retry select (128), last-good-read select of     501     22%
               G0 to G3 and G8 (128), sources (64), read addresses of G4 to G7
               (36), decision record to the east port (32), responses and
               control (37)
===== ======== ================================================================== ======= ======

Group B carries most, because the slot words of the western banks meet the
window alignment in AV2 and the lanes in AV1 take their samples from AV2.
Where the alignment's AND-OR first combines each avenue's slot words by slot,
each avenue sends at most three words (192 bits), and group B carries 984
signals (43%). The lane groups in the strips take their samples up and down
AV2 and send their scores along the strips to AV3, so no column group carries
them. In run sq15 the global router used 42.6% of M6 over the whole die and
ended with 11 gcell edges over the adjusted capacity, by one track each and
with free tracks in the layers' reserve, the tightest at (160.7, 66.1) um in
AV4, and the detailed router finished with no violation. The use of M6 over
each column group was not measured.

14.11 Hold aim
--------------

Two registers share the clock down to the stage where their paths part. Two of
one branch share all of it. Two domains in one avenue share the root, the
trunk driver, the split and the avenue tap, with a credit of 22.5 ps at SS and
13.2 ps at FF, two avenues of one half share the root, driver and split (18.9
ps and 10.8 ps), and the two halves the root and driver (12.5 ps and 6.5 ps),
by run g7's stage means (run record power_recovery, section 1.7). Register and
macro paths share the avenue tap, on which the macro tap hangs, and a port
shares nothing. The balance aims every branch tap at one arrival, and in run
g8f the taps' mean arrivals spread over 20.5 ps at SS after extraction, about
13 ps at FF by the corners' ratio of insertion delay (0.64 in run g7). A hold
buffer gives 14 ps at FF.

The square keeps run g8f's domains and the form of its clock, so run g8f's
hold buffers by domain pair (run record power_recovery, section 5.1) are the
base of the aim. At 1.5 GHz the data paths keep more LVT cells than at 1.6 GHz
(release 1.2 needed 2,352 hold buffers with 27.9% SLVT cells against release
1.3's 3,801 with 32.7%, on the same floorplan and clock trunks), so run g8f's
counts are taken as an upper bound.

The square repairs hold once, on the clock corrected after global routing
(HOLD_REPAIR_AT_ROUTE = 1 in ``flow/config_square.mk``). The tree's hook
(``flow/cts_post.tcl``) repairs setup only, the flow's own repair after global
routing is skipped (SKIP_INCREMENTAL_REPAIR = 1), and
``flow/tap_balance_route.tcl`` repairs slew and load, then setup and then hold
after the tap correction. Release 1.4's grade kept the buffers of three
rounds, after the tree, in the flow's repair after global routing and after
the tap correction, and about 605 of its 1,850 were needed at the final
extraction (run record power_recovery, section 5.1). A buffer added for a
clock that later moves stays in the netlist, so the square adds them only for
the final clock. The repair aims hold at +15 ps (HOLD_SLACK_MARGIN), where the
2:1 part aims at +10 ps, because it works on the global routes' estimate, and
run sq6 met +9.9 ps there and +2.9 ps at sign-off.

The square adds one pair. The energy scanner's group sums in AV3 feed its
window sums in AV4 over 69 paths, which lose the avenue tap's share of the
common path (5.4 ps at FF) and may see the two branches' 13 ps of spread, 18
ps in all. Their wire across columns 5 and 6 (about 44 um) gives each path
about 12 ps of its own at FF, so each needs about half a buffer, about 40 in
all. The aim by pair is given in the following table.

================================================= ========================= ======== ============ ==============
Pair                                              Clock shared in the       Run g8f  Square, aim  Run sq15,
                                                  square                                          kept, needed
================================================= ========================= ======== ============ ==============
Input ports into the port registers               none                      155      155          100, 89
Scan links within a branch, correlator and energy the branch                240      240          699, 192
Peak tracker into peak tracker                    the branch                122      122          64, 11
Scan read into the correlator's replicas          AV2's avenue tap          108      108          153, 38
Readout (AV4) into the station and skid (AV5)     root, driver, east split  144      144          34, 10
Correlator into peak tracker                      root and driver, or the   80       80           217, 36
                                                  east split
Registers into macros (scan read 87, soft writes  avenue tap, or root and   228      228          133, 16
84, readout 57)                                   driver from AV0
Ungated registers into the write and skid banks   the avenue tap            148      148          148, 72
Energy group sums (AV3) into window sums (AV4)    root, driver, east split  --       about 40     38, 1
Other pairs                                       --                        625      625          821, 192
Total                                             --                        1,850    about 1,890  2,407, 657
================================================= ========================= ======== ============ ==============

The aim is 1,900 hold buffers or fewer, the grade's aim, of which about 600
are needed at the final extraction. At sign-off the derivative aims at +20 ps
of setup and +6 ps of hold or more in every mode. Run sq5 gave +17.9 ps of
setup at the slow corner, in func and bist, and +6.9 ps of hold at the fast
corner in every mode. Its repair aimed setup at +15 ps, as the 2:1 part's
does, and met +19.7 ps after global routing, so the square's repair aims
at +25 ps (SETUP_SLACK_MARGIN in ``flow/config_square.mk``). Run sq5 left
33.7% of its cells SLVT against the 35% allowed. After the repair that follows
global routing, SLVT cells whose outputs keep 60 ps of setup therefore go back
to LVT while each keeps 45 ps, the 1.6 GHz grade's rule, until 30% of the
cells are SLVT (``flow/global_route_square.tcl``). At placement with ideal
clocks, run sq1 gave +11.3 ps of setup in func and -13.3 ps in bist at the
slow corner.

The repair after global routing stops short of its margin where the avenues
are full. Run sq10's flow reported +0.7 ps of hold after it, and its sign-off
-4.8 ps at FF on 21 ends, scan links and replica loads that cross from one
avenue's tap to the next. The routed database is therefore repaired once
more, on its own extraction (``flow/eco_hold_square.tcl``, ``make
square-hold-eco``). It is timed at both corners, hold buffers go in where a
path has less than +10 ps at FF while setup keeps +20 ps at SS, the clock
cells keep their places, and the nets of new and moved cells are routed
again. The flow's extraction gave run sq10's worst hold path 3 ps more than
the sign-off's, so the repair aims 4 ps past the aim of +6 ps. Without the
setup bound, in run sq12, two of its buffers took 12 ps from the worst setup
path, and sign-off gave +18.5 ps.

Run sq15 met +26.3 ps of setup and +7.6 ps of hold at sign-off, in every
mode. It keeps 2,407 hold buffers: 989 from the repair after global routing
and 1,418 from the repair on the routed database. The table above gives them
by pair, with the number that the sign-off's extraction still needs at the
repair's margin of +10 ps (``scripts/hold_pairs.tcl`` at both corners, a
buffer counted where either corner keeps it): 657 in all, 305 of the first
repair's and 352 of the second's. Both repairs thus put in about four
buffers for each one needed, where the grade of release 1.4 kept 1,850 and
needed about 605. Scan links within a branch take 699 buffers, three times
the aim, of which 192 are needed, and why so many more than the grade's was
not traced. The port paths and the readout into AV5 take fewer than the aim.
The total stands 27% over the aim of 1,890.
