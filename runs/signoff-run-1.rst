=====================================================
signoff-run-1: release 1.0, both levels to sign-off
=====================================================

This run built both levels with the fixes for the two own checks that had
failed on top-route-6. The partition's shift constraints now state 85 ps
between its clock pins (late arrival at one pin against early arrival at the
other, with the 5% derates), and its shift hold repair leaves ``scan_en``
free so that the registers behind its clock gates are repaired too. The
top's tree stage puts a repeater halfway to every clock cell more than 48 um
from its driver, its global-route stage routes in full after each repair, and
its ECO stage narrows core_clk's spread and mends the last hold miss by Vt
twins. Every stage ran on 14 threads (``make signoff NUM_CORES=14
HANDOFF_RUN=signoff-run-1``). All 15 steps of ``make signoff`` passed, and
both levels give SIGNOFF PASS, but the run did not go through in one piece.

How it ran
==========

Everything ran in one build folder, started empty at 05:06 from a clean
checkout. The times are UTC on 2026-12-25.

=======  ========  ================================================================
Time     Commit    Event
=======  ========  ================================================================
04:35    e8c17a2   A first start from an empty folder. The partition was ready
                   at 04:54, and an early sign-off run of it missed shift hold
                   by 33.6 ps at FF on 161 endpoints behind the elastic
                   buffer's clock gates. The run was stopped.
05:06    a86516e   Second start from an empty folder, with the partition's
                   shift hold repair leaving ``scan_en`` free. The partition
                   was ready at 05:26.
05:36              The partition's figures were recorded on this build
                   (``signoff run --record``, SIGNOFF PASS), since its cell
                   area and wire had moved by 2.8% and 3.0%.
05:44    a6ac51c   The checkout moved forward. The commits in between changed
                   the bench, the documents, the partition's recorded figures
                   and reverted a redundant flat-timing change. Every stage's
                   content key was the same at both commits.
06:00              The top's global-route stage stopped with GRT-0116: after
                   724 hold buffers the stock incremental route ended
                   congested, while a full route of the same repaired database
                   cleared in four overflow iterations.
06:20    c4b1fb6   ``make signoff`` again in the same folder, which reused the
                   partition and the top up to its tree by content key. The
                   global-route stage now stopped on its antenna step's
                   placement check (DPL-0033).
06:27    9feeed6   Again; the top routed and ran through its ECO stage and
                   views, and the partition's sign-off step passed.
08:10              The top's sign-off step failed hold at FF by 0.098 ps on one
                   path into SRAM 3, whose every data cell was already at RVT.
                   The run was stopped.
08:39    c40b61e   The ECO stage and the views made again, with the hold
                   repair free to slow a path's launching register. Then every
                   remaining step, by hand, in parallel where they do not
                   share inputs.
08:55    78c5644   The top's scan shift check was made again after models for
                   the clock gate's RVT and SLVT twins were added (the ECO
                   stage had made clock gates SLVT, and the check had no model
                   for them).
=======  ========  ================================================================

``make signoff-summary`` then read every step as passed. The release runs
(``signoff run ... --release``) followed at commit f43e075, on this build.

Results
=======

=====================================  ===========================  ===========================
Figure                                 frlt_lane                    frlt_top
=====================================  ===========================  ===========================
Sign-off                               SIGNOFF PASS, 28 checks      SIGNOFF PASS, 30 checks
Setup, hold (sign-off, worst)          +58.7 ps, +12.4 ps           +6.18 ps (func SS),
                                                                    +5.08 ps (FF, into SRAM 2,
                                                                    an estimate)
Placed cells                           14,471                       33,662 (partitions not
                                                                    counted)
Cell area, utilization                 1,790.9 um2, 59.1%           5,045.4 um2, 54.2%
Wire                                   47,511 um                    364,887 um
Static drop (sign-off)                 0.40%                        1.64% (estimate)
Power (sign-off)                       3.94 mW                      73.7 mW (estimate, SRAMs
                                                                    at 5 mW each)
Die                                    3,302.5 um2                  36,913 um2, 332.64 x 110.97
=====================================  ===========================  ===========================

The top's detailed route ran 1 h 25 min on 14 threads, with 8,921, 1,003,
469, 9 and 0 violations after passes 0 to 4. Global routing ended with no
overflow and 429,860 um of estimated wire after 498 hold buffers. The ECO
stage read setup -32.3 ps and hold -2.3 ps on the flow's extraction after its
clock swaps, and +6.2 ps and +5.1 ps after 3 cells were made faster and 17
slower. Hold at FF is set by that repair on a write path into SRAM 2.

Own checks
==========

======================  =======  =========================================================
Check                   Verdict  Figure
======================  =======  =========================================================
Clock trees, top        PASS     core_clk 474.5 ps insertion, 84.8 ps skew at SS (against
                                 595 and 100); worst slew at any tree pin 50.4 ps at TT
                                 (against 60); the ECO stage swapped 51 clock cells and
                                 took the spread from 101.7 to 79.1 ps midway at SS
Clock trees, partition  PASS     rclk 179.9 ps insertion, 19.0 ps skew at SS from the
                                 partition's pin; worst tree slew 41.9 ps
Flat timing             PASS     both modes at SS and FF; worst func setup +6.2 ps at SS,
                                 shift hold +5.1 ps at FF
Trigger latency         PASS     6,800.6 ps at SS (7 x 888.9 + 578.3), 6,563.4 ps at FF,
                                 against 7,111.2 ps
Gray pointers           PASS     296.2 ps and 337.1 ps longest at SS, spread at most
                                 22.4 ps, against 500 and 100
Scan shift              PASS     20 chains on the top, 4 on the partition
SLVT share              PASS     14.7% top, 17.9% partition, against 25%
Channels, floorplan     PASS
Hand-off                PASS     both levels; each SDC read back with no unconstrained
                                 endpoint
======================  =======  =========================================================

At the tree stage, in the placement estimate, late arrival at one partition
pin less early arrival at the other came to at most 80.8 ps at SS and 52.6 ps
at FF against the 85 ps that the partition's constraints state. On the routed
top, with sign-off's extraction and one corner a session, it came to 94.2 ps
at SS (lane 3, its ``rclk`` pin late) and 65.6 ps at FF, because routing moved
the nominal pin difference by up to 23 ps. That is over the stated figure at
SS, and it stays on the pending list. No path fails from it: flat timing of the
real paths passes shift hold with +19.0 ps at SS and +5.1 ps at FF.

The worst path of each mode, corner and check is in
``runs/frlt_top_signoff_run1_paths.txt`` and the verdict lines of both
sign-off runs in ``runs/signoff_run1_verdicts.txt``.

What stays open
===============

``make signoff`` did not run in one go from an empty folder: it stopped
twice in the top's global-route stage and once on the top's hold, and the ECO
stage and one check were made again after their scripts changed, each time
in the same folder with the earlier stages reused by content key. The
pending list keeps that row, and the pin skew row above. The mutant run at the top still leaves three
survivors, each a listed weakness.
