.. ----------------------------------------------------------------------------
.. README.rst    table of layout runs
.. ----------------------------------------------------------------------------

===========
Layout Runs
===========

Each run that decided something is listed in the following table, with its
record. Slack is at the slow corner in func mode and hold at the fast corner
(at the slow one before run a of route_trial); before the clock tree it is
taken with ideal clocks and placement parasitics, after routing with
extracted wires. Area is that of the standard
cells, taps and repair buffers included. Overflow counts the gcell edges
short of tracks at the end of global routing; against its adjusted capacity
the global router still reported 1 or 2 tracks over in runs f to i. A dash
marks a figure that the stage does not give. ``signoff.csv`` holds the main figures of the last whole
sign-off, written by ``signoff run --record``; later runs are compared with
it. Runs d to g were rebuilt from the clock tree on, on a placement database
of an earlier state of the scripts (clock_trunk, section 2); runs h and i are
clean builds. Runs j to p were rebuilt from the clock tree on, on the
placement of one clean build of run j's scripts, and runs s and t on run
o's, with the sign-off's slack, clock, power and drop checks alone. Run q,
the clean build of run o's scripts in a fresh clone, gives the same routed
DEF byte for byte. Runs v0 to v2 are clean builds of release 1.1's first
scripts (v0 without the spares, clock skew 38.7 ps by the own report), the
fix on v2 rebuilt v2 from the tree with the trunk's new spacing rule, and
runs w and w1 are release 1.1's record run and its metal revision. Run y
is release 1.2's record run, which signs off the rebuilt base and revision 1
made on it; run w1's row in ``signoff.csv`` is replaced by revision 1's. Run
z is release 1.2's release run. Runs g0 to g7 belong to the 1.6 GHz grade
(release_1_3): g0 times release 1.2's revision at 625 ps, g1 to g6 are clean
builds of the grade's scripts as they grew, g5 was signed off whole, and g7
is the grade's record run; run r13 is release 1.3's release
run. Runs g8a to g8f belong to release 1.4's power recovery of the grade
(power_recovery): layout trials of one change each, g8a and g8f signed off in
part and g8f whole as the record run; run r14 is release 1.4's release run
of the grade. The grade's slack is taken over all modes, setup at SS and hold at FF. Run sc1
(scan_enable) signs off all four parts again, on layouts equal to their
records, with ``scan_en`` timed in shift; its slack is taken over all modes.
Run sc2 is its release run on a fresh clone, with the same figures.

The releases are given in the following table.

======= ============ ========================== ============ ============================
Release Commit       Verdict                    Runs         Record
======= ============ ========================== ============ ============================
1.0     32508aa      SIGNOFF PASS, release      q (record),  release, release_views
                                                r (release)
1.1     c220982      SIGNOFF PASS, release      w (record),  release_1_1, release_1_1_views,
                                                x (release)  metal_revision
1.2     9f1781e      SIGNOFF PASS, release      y (record),  release_1_2, release_1_2_views
                                                z (release)
1.3     e4582c0      SIGNOFF PASS, release      g7 record,   release_1_3,
        (1.6 GHz)                               r13 release  release_1_3_views
1.4     4e84f8f      grade SIGNOFF PASS,        g8f record,  power_recovery
        (1.6 GHz)    record                     r14 release
======= ============ ========================== ============ ============================

============================ ============ ========== ========== ========= ========== ========= ===========
Record                       Stage        WNS, ps    TNS, ps    Hold, ps  Overflow   DRC       Area, um2
============================ ============ ========== ========== ========= ========== ========= ===========
placement_trial, run a       placement    -84.1      -6,676     -11.4     --         --        --
placement_trial, run b       placement    -31.2      -2,142     -11.3     --         --        11,454
placement_trial, run c       placement    -32.8      -975       -11.0     --         --        11,203
placement_trial, run d       placement    -31.4      -1,198     -12.0     --         --        11,495
route_trial, trial           route        -106       --         --        281        32        --
route_trial, run a           global route -74.8      --         +0.9      157        0         --
route_trial, run b           route        -3.8       -15.4      +9.5      0          0         --
route_trial, run c           route        +17.8      0          +4.6      0          0         12,139
signoff_first (run c)        sign-off     +24.2      0          +6.9      --         0         11,925
route_trial, run d           route        +23.0      0          +8.8      0          0         12,172
signoff_first (run d)        sign-off     +33.2      0          +8.5      --         0         11,958
supply_drop, run f           route        +15.7      0          +8.9      0          0         --
signoff_pass (run f)         sign-off     +28.3      0          +8.7      --         0         11,953
clock_trunk, run g           route        +13.4      0          +9.4      0          0         --
clock_trunk, run h           route        +19.0      0          +7.6      0          0         --
clock_trunk, run i           route        +20.6      0          +8.2      0          0         --
signoff_final (run i)        sign-off     +27.8      0          +8.1      --         0         12,182
hold_repair, run j0          route        +6.7       0          +2.9      0          0         --
hold_repair, run j           route        +18.5      0          +2.9      0          0         --
hold_repair, slack of run j  sign-off     +28.5      0          +8.1      --         --        --
hold_repair, run k           route        +14.4      0          +9.4      0          0         --
hold_repair, run m           route        +12.6      0          +9.3      0          0         --
hold_repair, run n           route        +20.2      0          +7.9      0          0         --
hold_repair, run o           route        +21.9      0          +9.1      0          0         --
hold_repair, run p           route        +3.6       0          +9.1      0          0         --
hold_repair, run s           sign-off     +24.1      0          +8.6      --         --        --
hold_repair, run t           sign-off     +29.5      0          +8.5      --         --        --
signoff_clean, run q         route        +21.9      0          +9.1      0          0         --
signoff_clean (run q)        sign-off     +29.6      0          +8.6      --         0         11,660
release (run r, 1.0)         sign-off     +29.6      0          +8.6      --         0         11,660
release_1_1, run v0          sign-off     --         --         --        --         --        --
release_1_1, run v1          sign-off     +19.8      0          +8.3      --         --        --
release_1_1, run v2          sign-off     +24.1      0          +8.9      --         --        --
release_1_1, fix on v2       sign-off     +26.8      0          +6.4      --         --        --
release_1_1 (run w)          sign-off     +26.8      0          +6.4      --         0         11,795
metal_revision (run w1)      sign-off     +26.8      0          +6.4      --         0         11,795
release_1_1 (run x, 1.1)     sign-off     +26.8      0          +6.4      --         0         11,795
release_1_2 (run y, base)    sign-off     +26.8      0          +6.4      --         0         11,795
release_1_2 (run y, rev. 1)  sign-off     +26.8      0          +6.2      --         0         11,795
release_1_2 (run z, 1.2)     sign-off     +26.8      0          +6.2      --         0         11,795
release_1_3, run g0          sign-off     -14.9      -484.7     +6.2      --         --        --
release_1_3, run g1          sign-off     +22.3      0          +8.4      0          0         --
release_1_3, run g2          sign-off     +23.6      0          +8.7      0          0         --
release_1_3, run g3          sign-off     +22.4      0          +9.0      0          0         12,224
release_1_3, run g4          sign-off     +21.3      0          +9.1      0          0         --
release_1_3 (run g7)         sign-off     +21.3      0          +9.1      0          0         12,224
release_1_3 (run r13, 1.3)   sign-off     +21.3      0          +9.1      --         0         12,224
power_recovery, run g8a      sign-off     +21.8      0          +8.0      0          --        12,052
power_recovery (run g8f)     sign-off     +19.4      0          +8.8      0          0         11,888
scan_enable (run sc1, base)  sign-off     +26.8      0          +6.4      --         0         11,795
scan_enable (run sc1, rev.)  sign-off     +26.8      0          +6.2      --         0         11,795
scan_enable (run sc1, grade) sign-off     +19.4      0          +8.8      --         0         11,888
scan_enable (run sc1, sq.)   sign-off     +26.3      0          +7.6      --         0         11,739
============================ ============ ========== ========== ========= ========== ========= ===========
