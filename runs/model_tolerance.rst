.. ----------------------------------------------------------------------------
.. model_tolerance.rst    splice tolerance of the reference model
.. ----------------------------------------------------------------------------

================================
Reference Model Splice Tolerance
================================

1 Run
=====

The run measures the splice position error of the reference model over random
sectors of the channel model at its nominal SNR of 12 dB, with the reset
configuration of the specification and the signature template (section 8 of
mainmast_wsr Specification and Plan). It was made with the following command,
on one thread, in 20 seconds.

.. code-block:: text

   python3 -m model.tolerance --seed 1 --sectors 5000 --clean 1000

The 5,000 sectors with a splice draw it uniformly from sample 31 to 36,863, and
the old data's amplitude from 0.35 to 0.65 of the new amplitude. The 1,000
sectors without a splice are new data throughout. The output of the run is
given below.

.. code-block:: text

   command   python3 -m model.tolerance --seed 1 --sectors 5000 --clean 1000
   channel   SNR 12.0 dB, splice uniform over 31 to 36863, old amplitude 0.35 to 0.65
   config    PEAK_THRESHOLD 0x0D40  ENERGY_THRESHOLD 0x1100  GUARD 0x0028  SPLICE_OFFSET 0x001F
   template  +1 +1 -2 -2 +2 +2 -2 -2 +2 +2 -2 -2 +2 +2 -2 -2 +2 +2 -2 -2 +2 +2 -2 -2 +2 +2 -2 -2 +2 +2 -2 -2
   time      22.3 s

   ===============  =======  =======
   P - true splice  sectors  share %
   ===============  =======  =======
   below -64        1        0.02
   -64 to -9        0        0.00
   -8 to -5         2        0.04
   -4 to -1         107      2.14
   0                4870     97.40
   1 to 4           20       0.40
   5 to 8           0        0.00
   9 to 64          0        0.00
   above 64         0        0.00
   no splice found  0        0.00
   ===============  =======  =======

   ================  ===========  ==============
   basis             with splice  without splice
   ================  ===========  ==============
   none              0            994
   energy alone      1            0
   correlator alone  1086         6
   both agree        3913         0
   ================  ===========  ==============

   within +/-8                      4999 of 5000 (99.98 %)
   missed                           0 of 5000
   false                            6 of 1000
   largest step without a splice    135759
   largest score without a splice   3611
   error range                      -16771 to 4, mean -3.43

2 Result
========

The specification's tolerance of +/-8 samples is met by 4,999 of the 5,000
sectors (99.98%), and no splice is missed. The error is 0 in 97.4% of the
sectors. The other errors are -4 (107 sectors), +4 (20) and -8 (2), where the
template meets the tone one or two periods early or late and the noise lifts
that score above the peak. Of the
sectors without a splice, 6 (0.6%) are reported as a splice by the correlator
alone, and the energy step stays below its threshold in all of them.

The results are given in the following table.

============================================ =============
Figure                                       Value
============================================ =============
Sectors within +/-8 samples                  4,999 of 5,000
Missed splices                               0 of 5,000
False splices in sectors without a splice    6 of 1,000
Decided by both results                      3,913
Decided by the correlator alone              1,086
Decided by the energy step alone             1
============================================ =============

3 Sector Outside the Tolerance
==============================

In the one sector outside the tolerance (splice at 24,163) the correlator's
only candidate lay at the splice, with a score of 3,635. The old data was read
near 0.65 of the new amplitude, so the energy step at the splice was only
117,071. Random new data gave a step of 139,633 at sample 7,392, just above the
threshold of 139,264. Rule 2 of the splice decision takes the energy position
before a candidate that does not agree with it, so P became 7,392.

This follows from the order of the rules, not from the channel settings. A
higher energy threshold moves the failure to sectors with a weak step at the
splice, which the correlator alone then decides, and a lower one adds false
splices in sectors without one. The threshold stays at 0x1100.

4 Choices Behind the Defaults
=============================

The 31-cell 2T tone was chosen over aperiodic patterns of 30 and 31 cells,
which have lower correlation sidelobes. On the same channel their peak score
stood 5.0 to 5.2 deviations of random data above zero against 5.4 for the
tone, and their energy at the splice was lower, so that the false splices rose
for the same share within tolerance. The tone's sidelobes at 12 and 16 samples
were not seen to win in the run. The thresholds were set on a set of sectors
drawn with another seed, before this run.

5 Not Covered
=============

Only the nominal SNR was run. Old data read above 0.65 of the new amplitude
weakens the energy step, so that more sectors depend on the correlator alone,
and it was not run. Splices in the first 31 samples, where the tone is cut
short, were not drawn. The channel is a model and was not compared with
measured read-back signals.
