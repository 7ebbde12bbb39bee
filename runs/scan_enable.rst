.. ----------------------------------------------------------------------------
.. scan_enable.rst    scan_en timed in the shift mode, run sc1
.. ----------------------------------------------------------------------------

===========================
Scan Enable in Scan Shift
===========================

1 The Fault
===========

The specification gives the north scan and BIST pins a 2.5 ns input and
output delay in scan shift, and the locked limits of every part ask for a
2.5 ns input budget in shift on each port matching ``scan_*``. ``scan_en``
is such a pin. It drives the SE pin of each of the 11,308 scan flops, and the
tester changes it between shift and capture at the 5 ns shift clock.

In the constraints of commit 3e09d27 no path from ``scan_en`` was timed in
any mode:

* ``constraints/shift.sdc`` set ``scan_en`` to 1 by case analysis, and
  ``func.sdc`` and ``bist.sdc`` set it to 0. A port under case analysis
  starts no timed path.
* ``constraints/ports.sdc`` placed ``scan_en`` with ``rst_n`` among the north
  inputs at 330 ps in every mode, not with the scan and BIST pins at 2.5 ns in
  shift.
* ``constraints/flow.sdc`` removed the setup check from ``scan_en`` and
  ``test_mode`` in the layout flow, on the ground of a 2.5 ns budget that no
  constraint file gave.

Sign-off passed the pin's budget only because nothing was timed from it. The
1.6 GHz grade's ``shift_1g6.sdc`` sources ``shift.sdc``, and the square's
sign-off configuration reads ``shift.sdc``, so the same held in every part.
Only the layout flow's hold check at the functional clock saw the tree.

2 The Mend
==========

Commit 1257dba changes the constraints alone:

* ``shift.sdc`` holds only ``test_mode`` at 1. ``scan_en`` is free, so the
  shift mode times the SI and the D paths of the scan flops at the 5 ns
  clock with every clock gate open, and ``scan_en`` to every SE pin.
* ``ports.sdc`` puts ``scan_en`` among the scan and BIST inputs, with
  ``north_test_delay`` as its maximum input delay (2.5 ns in shift) and 0 as
  its minimum. In func and bist it stays held low.
* ``flow.sdc`` keeps its setup exception on ``test_mode`` and ``scan_en`` with
  a reason that is true: ``test_mode`` is constant in every mode, and
  ``scan_en``'s setup is timed at sign-off in the shift mode. Hold from both
  stays timed in the flow, so that the scan-enable tree gets hold repair.

The flow's constraints keep every value: ``scan_en`` has a 330 ps maximum and
0 minimum input delay there as before, from another line of ``ports.sdc``. The
layouts rebuilt from them are the recorded ones byte for byte (section 4).

3 The Check
===========

``scripts/check_scan_enable.tcl`` (``make check-scan-enable``, for any
``GRADE`` and, with ``SCAN_ENABLE_ODB``, for the revision) reads the final
database and the shift mode's constraints, extracts the wires with the flow's
rules, and asks for a timed path from ``scan_en`` to the SE pin of every scan
flop, the 75 spare flops apart: setup at the slow corner and hold at the fast
one, each pin timed and each slack zero or more. It also follows the
scan-enable tree from the pin and reports its cells, the depth of its deepest
branch and any sink other than an SE pin.

On the constraints of commit 3e09d27, copied from that commit beside each
rebuilt layout, it failed in every part, as the following table shows.

============ ==================== ==================== ==========
Part         Setup at slow        Hold at fast         Verdict
============ ==================== ==================== ==========
base         0 of 11,308 timed    0 of 11,308 timed    FAIL
grade        0 of 11,308 timed    0 of 11,308 timed    FAIL
square       0 of 11,308 timed    0 of 11,308 timed    FAIL
============ ==================== ==================== ==========

``make check-scan-enable-faults`` makes the same fault on a copy of the
present constraints, with the case analysis on ``scan_en`` put back in
``shift.sdc``, and passes only when the check fails with no pin timed. It runs
in CI in the base's lane and in the base's own checks.

4 Run sc1
=========

Run sc1 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit
d2b95a2, whose constraints are those of commit 1257dba, in a build folder in
which ``make signoff-layouts`` had just rebuilt the base, grade and square
from the same commit (9 minutes side by side). Each layout equals its identity
record: the base release 1.1's (``eco/base_1_1.txt``), the revision release
1.2's (``eco/revision_1_2.txt``, checked by ``make eco-signoff``), the grade
release 1.4's (``eco/grade_1_4.txt``) and the square release 1.5's
(``eco/square_1_5.txt``), each in its database, DEF and undated GDS.

The scan-enable check on each final layout gave the following figures, on the
flow's extraction.

============ ============ ========== ============= ============= ==========
Part         Tree cells   Deepest    Setup at slow Hold at fast  Verdict
============ ============ ========== ============= ============= ==========
base         340          23 cells   +734.4 ps     +49.7 ps      PASS
revision 1   340          23 cells   +734.4 ps     +49.7 ps      PASS
grade        294          20 cells   +715.5 ps     +30.9 ps      PASS
square       332          26 cells   +551.8 ps     +42.2 ps      PASS
============ ============ ========== ============= ============= ==========

Every part signed off, as the following table shows. Setup in shift is the
worst at the slow corner, which is now a path from ``scan_en`` to an SE pin
in each part; hold in shift is the worst at the fast corner over all paths of
the mode. Timed endpoints rose by the 11,308 SE pins in each part, and the
exceptions fell from 8 to 7 with the case analysis that was removed.

============ ============ ============ ============ ============ ========== ============ ==========
Part         Verdict      Setup, shift Hold, shift  Setup, all   Hold, all  Timed ends   Minutes
                          (SS)         (FF)         modes                   (before)
============ ============ ============ ============ ============ ========== ============ ==========
base         SIGNOFF PASS +757.6 ps    +6.4 ps      +26.8 ps     +6.4 ps    87,578       27
                                                                            (76,270)
revision 1   SIGNOFF PASS +758.3 ps    +6.2 ps      +26.8 ps     +6.2 ps    87,578       29
                                                                            (76,270)
grade        SIGNOFF PASS +743.5 ps    +8.8 ps      +19.4 ps     +8.8 ps    87,752       33
                                                                            (76,444)
square       SIGNOFF PASS +581.9 ps    +7.6 ps      +26.3 ps     +7.6 ps    87,764       30
                                                                            (76,456)
============ ============ ============ ============ ============ ========== ============ ==========

The whole run took 137 minutes: the parts above and the square's own checks
(18 minutes), every own check passing. In ``runs/signoff.csv`` only the timed
endpoints and the exceptions of each part changed. The base's hand-off views,
written again from its final layout (``make views-only check-views``), pass
their checks, and the shift mode's SDC view now gives ``scan_en`` its 2.5 ns
budget.

5 The Scan-Enable Tree
======================

The tree is the one that the layout flow's repair built on the high-fanout
net, not a planned one. Its deepest branch passes 20 to 26 buffers and
inverters, and at the slow corner it takes about 1.7 ns of the 2.5 ns that the
budget leaves inside the shift period, so that the setup slack from the pin
is 0.55 to 0.76 ns. It meets its budget in every part, so it was not
repaired. Its hold is repaired by the flow at the functional clock, against
the same minimum input delay of 0 that the shift mode gives.

5.1 Release Run sc2
-------------------

Run sc2 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone
of commit 99c754f, made beside the project's folder so that the lock check
compared the locked limits, with an empty build folder. It took 139 minutes:
layouts 7, base 25, revision 1 28, grade 28, square 29 and the square's own
checks 18. All four parts gave SIGNOFF PASS with the release bars, with the
figures of run sc1, every own check passed, and each layout equals its
identity record.

6 Not Run
=========

* The scan shift simulation does not change ``scan_en``: it shifts with
  ``scan_en`` high, so the transition into and out of capture is judged by
  timing alone.
