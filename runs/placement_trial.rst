.. ----------------------------------------------------------------------------
.. placement_trial.rst    first placements of the full design at W = 24
.. ----------------------------------------------------------------------------

=================================
First Placements at Full Size
=================================

1 Runs
======

The synthesized netlist at LANES = 24 was taken through the floorplan, the
scan flop swap, global placement, scan stitching and detailed placement with
``make place timing check-floorplan``. Timing is that of the placed design at
the slow corner (SS, 0.63 V, 100 C), with ideal clocks, parasitics estimated
from placement, the scan flops and clock gates in, 5% OCV derates, 10% on the
macro and 20 ps setup uncertainty. The macro's view is typical only, so every
figure on a macro path is an estimate. The three runs are given in the
following table.

===== ================================================ ========== =========== ===========
Run   Change                                           WNS func   TNS func    TNS bist
===== ================================================ ========== =========== ===========
a     synthesis at default effort, no repair after     -84.1 ps   -6,676 ps   -8,812 ps
      placement
b     synthesis at high effort, setup repair on the    -31.2 ps   -2,142 ps   -4,155 ps
      detailed placement
c     the platform's barred cells also in the          -32.8 ps   -975 ps     -2,445 ps
      floorplan's and the placement hook's repair
d     west and east port registers fenced beside       -31.4 ps   -1,198 ps   -2,800 ps
      their pins
===== ================================================ ========== =========== ===========

Run d is the flow as committed. It ends at -31.4 ps in func and -35.2 ps in
bist, about the 5% of the period (-33 ps) aimed at for placement, with 11,308
scan flops on 16 chains of 706 and 707 flops.

2 Run a
=======

The flow repairs setup only after the clock tree, so the placed design showed
what global placement and synthesis alone reach. The worst paths were the
peak tracker's group maximum (``u_peak.pair_score`` to
``u_peak.group_candidate``, 23 cells, -84 ps), the energy scanner's group sum
(``u_energy.square`` to ``u_energy.group_energy``, -83 ps) and the correlator's
first adder stage, whose sample replica bits drive 22 loads through a slew
buffer of 85 ps (``u_correlator.g_group[1].replica_samples[106]`` to
``...g_lane[5].u_lane.quad_sum[2][9]``, -75 ps). Synthesis at high effort gave
6% fewer cells with the same estimate of the period, and a setup repair was
added after detailed placement (``flow/repair_place.tcl``), so that the tree
starts from a placement that meets the clock.

3 Run b
=======

Run b reached -31.2 ps, but the placed design held 22,276 cells of the
fractional sizes (INVxp33, XOR2xp5 and others) that the platform bars to ease
routing. The flow sets its barred cells only from global placement on, so the
floorplan's repair and the new hook took them. Both now set the list
(``flow/cell_use.tcl`` as the floorplan's first hook). Run c has none of those
cells, and its TNS fell from -2,142 to -975 ps.

4 Run c
=======

The worst paths of run c are given in the following table. Both are paths of
one pipeline stage that holds a full adder chain of nine to ten cells.

=================================================== ================================================ =========
Start                                               End                                              Slack
=================================================== ================================================ =========
``u_energy.square[5][1]``                           ``u_energy.group_energy[0][16]``                 -32.8 ps
``u_correlator.g_group[0].replica_count[5]``        ``u_correlator.g_group[0].g_lane[7].u_lane``     -31.0 ps
                                                    ``.score[14]``
``u_energy.square[9][1]``                           ``u_energy.group_energy[1][16]``                 -20.8 ps
=================================================== ================================================ =========

150 endpoints miss in func and 294 in bist, nearly all of them in the
correlator lanes and the energy scanner's group sums. The bist mode holds
``bist_start`` at 1, which leaves the same paths about 7 ps slower through
cells whose side inputs are then constant. Hold is -11.0 ps before the clock
tree, with ideal clocks and no hold repair.

The floorplan check gives the utilization of the following table, as cell
area (taps and repair buffers included) over each region's area. The whole
core is 68.0% full beside the macros (11,203 of 16,482 um2), against 59.7% for
the synthesized netlist after scan substitution. The density over 4.86 um bins
of the rows has a median of 0.78, a 99th percentile of 0.91 and 70 of 760
bins over 0.85, spread evenly over the avenues and strips.

========== ============== ============== ===========
Region     Size, um       Cells, um2     Utilization
========== ============== ============== ===========
AV0        9.7 x 126.0    862            70.4%
AV1        14.0 x 126.0   1,175          66.5%
AV2        14.0 x 126.0   1,179          66.7%
AV3        17.3 x 126.0   1,499          68.9%
AV4        11.9 x 126.0   950            63.5%
AV5        10.8 x 126.0   851            62.6%
AV6        9.7 x 126.0    845            69.1%
South      288.0 x 9.7    1,971          70.4%
North      288.0 x 9.3    1,872          70.1%
========== ============== ============== ===========

5 Run d
=======

In run c the west input registers stood about 190 um from their pins (for
example ``u_capture.in_valid`` at x = 195 um), pulled towards the capture's
write pipeline, although the plan registers every west input beside its pin.
``flow/regions.tcl`` now fences the 29 west input registers and the 164 east
output registers in exclusive columns 3.24 um wide along their edges, over
the span of their pins, and ``u_capture.in_valid`` stands at x = 2.7 um. The
fences take about 600 um2 that only these flops may use, so the rest is
denser: utilization beside the macros went from 68.0% to 69.7%, and the bins
over 0.85 from 70 to 220 of 760 (median 0.82, 99th percentile 0.94). The worst
paths stay in the correlator lanes and the energy scanner
(``u_correlator.g_group[2].replica_samples[114]`` to
``...g_lane[0].u_lane.quad_sum[3][11]``, -35.2 ps in bist). The utilization of
run d by region is given in the following table.

========== ============== ============== ===========
Region     Size, um       Cells, um2     Utilization
========== ============== ============== ===========
AV0        9.7 x 126.0    786            64.2%
AV1        14.0 x 126.0   1,248          70.6%
AV2        14.0 x 126.0   1,244          70.4%
AV3        17.3 x 126.0   1,583          72.8%
AV4        11.9 x 126.0   1,008          67.4%
AV5        10.8 x 126.0   896            65.9%
AV6        9.7 x 126.0    636            52.0%
South      288.0 x 9.7    2,119          75.7%
North      288.0 x 9.3    1,974          73.9%
========== ============== ============== ===========

6 Open
======

The clock tree, hold repair and routing have not run, so no figure of
overflow, DRC or hold after the tree exists yet. The region widths are the
starting table, taken from the plan's assignment of units to avenues. Only
the port registers are fenced, so the placer spreads the correlator lanes and
the other units over every region (the capture's registers, for example,
stand near x = 174 um). The check was seen to fail on a DEF with macro G3
turned to MY (``FAIL macro g_good_bank[3].u_collar.u_sram.u_macro is MY, its
column faces its avenue with R0``).
