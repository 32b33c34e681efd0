=============================================================
signoff-run-3: ``make signoff`` from an empty folder, in one go
=============================================================

This run built both levels from a fresh clone of commit 6bad800 into an empty
build folder, with ``make signoff NUM_CORES=14 HANDOFF_RUN=signoff-run-3``,
and was left alone from start to end. All 16 steps passed in one go: the
partition and the top to GDS, the top's ECO stage with its shift pass, the
views, ``signoff run`` at both levels (SIGNOFF PASS, partition 28 checks, top
30), every own check of both levels, and the hand-off of both levels. No step
was made by hand and no stage was reused from another folder.

Its inputs are those of signoff-run-2's final state: commits after 1d6e963
changed only the records, the README and the integration notes. Every result
came out the same as on signoff-run-2: the partition's views have the same
checksums, the top's detailed route went through the same violation counts,
the ECO stage made the same swaps, and the sign-off figures, own-check
figures, worst-path excerpt and layout picture are equal to signoff-run-2's.
At 14 threads the flow repeats exactly.

How it ran
==========

The times are UTC on 2026-12-25, from the files' write times in the build
folder.

=========  ==============================================================
Time       Event
=========  ==============================================================
15:06:49   ``make signoff`` started on an empty folder (commit 6bad800).
15:25:12   The partition's GDS and its views at SS, TT and FF, each
           written in a session of its own.
15:26:38   The top's synthesis done.
15:43:09   The top's tree stage done.
15:47:54   The top's global route: no overflow, 590 hold buffers.
17:25:21   Detailed routing done (1 h 37 min): 9,559, 892, 415, 2 and 0
           violations after passes 0 to 4.
17:30:00   ECO stage and final report: the functional pass read hold
           +4.9 ps at FF and ended at setup +8.3 ps (SS), hold +5.7 ps (FF)
           with 2 cells made faster and 1 slower; the shift pass read
           -1.5 ps and ended at +5.0 ps with 16 cells of the AHB slave made
           slower.
17:38:39   The partition's sign-off step: SIGNOFF PASS, 28 checks.
17:51:22   The top's sign-off step: SIGNOFF PASS, 30 checks.
18:05:22   The own checks of both levels and the hand-off of both levels;
           ``make signoff: all 16 steps passed``.
=========  ==============================================================

The whole run took 2 h 59 min.

Results
=======

=====================================  ===========================  ===========================
Figure                                 frlt_lane                    frlt_top
=====================================  ===========================  ===========================
Sign-off                               SIGNOFF PASS, 28 checks      SIGNOFF PASS, 30 checks
Setup, hold (sign-off, worst)          +37.2 ps, +13.6 ps           +9.46 ps (func SS),
                                                                    +5.01 ps (shift FF)
Placed cells                           14,830                       34,439 (partitions not
                                                                    counted)
Cell area                              1,817.1 um2                  5,116.9 um2
Wire                                   51,465 um                    370,371 um
Static drop (sign-off)                 0.41%                        1.64% (estimate)
Power (sign-off)                       3.99 mW                      74.2 mW (estimate, SRAMs
                                                                    at 5 mW each)
Die                                    3,302.5 um2                  36,913 um2, 332.64 x 110.97
Core                                   3,058.3 um2                  35,959.5 um2, 330.48 x 108.81
=====================================  ===========================  ===========================

Both sign-off runs' record checks passed against runs/signoff.csv, which was
written on signoff-run-2's build; the figures are equal. The top's worst hold
is set by the ECO stage's shift pass, which mends to a margin of 5 ps: an
AHB-to-core path (``u_ahb/req_address[8]`` to ``u_regs/cmd_address[8]``,
+5.0 ps at FF). In function the worst hold is +5.7 ps at FF, between two
registers of the fix queue and the SRAM writer (``u_fixq3`` to ``u_write3``),
set by the functional pass's margin. Hold is positive at every corner in both
modes.

Own checks
==========

======================  =======  =========================================================
Check                   Verdict  Figure
======================  =======  =========================================================
Clock trees, top        PASS     core_clk 470.1 ps insertion, 87.1 ps skew at SS (against
                                 595 and 100); worst slew at any tree pin 57.5 ps at SS,
                                 54.5 ps at TT (against 60)
Clock trees, partition  PASS     rclk 179.8 ps insertion, 18.9 ps skew at SS from the
                                 partition's pin; core_clk 174.2 ps, 16.7 ps; worst tree
                                 slew 41.9 ps at SS (core_clk's tree)
Flat timing             PASS     both modes at SS and FF; worst func setup +9.5 ps at SS,
                                 func hold +5.7 ps and shift hold +5.0 ps at FF
Partition pin skew      PASS     late less early at most 79.2 ps at SS (``u_lane0``) and
                                 61.6 ps at FF, against 110
Trigger latency         PASS     6,817.4 ps at SS (7 x 888.9 + 595.1), 6,580.4 ps at FF,
                                 against 7,111.2 ps
Gray pointers           PASS     380.0 ps and 397.0 ps longest at SS, spread at most
                                 40.8 ps; 195.4 ps and 14.0 ps at FF; against 500 and 100
Scan shift              PASS     20 chains on the top (2,202 cycles), 4 on the partition
                                 (1,063 cycles)
SLVT share              PASS     14.4% top, 17.5% partition, against 25%
Channels, floorplan     PASS     floorplan check 53 of 53
Hand-off                PASS     both levels; each SDC read back with no unconstrained
                                 endpoint
======================  =======  =========================================================

The worst path of each mode, corner and check is in
``runs/frlt_top_signoff_run3_paths.txt``, and the verdict lines of both
sign-off steps in ``runs/signoff_run3_verdicts.txt``. The layout picture that
``make image-top TOP_STAGE=6_final`` drew from this run's final database is
byte for byte the one committed from signoff-run-2 (``runs/frlt_top_layout.png``).

Release runs
============

``signoff run signoff/frlt_lane.toml --release`` and ``signoff run
signoff/frlt_top.toml --release`` ran on this build at commit 7321151, which
empties the pending list and changes nothing else, each into a folder of its
own. Both gave SIGNOFF PASS (partition 28 checks, top 30), with every record
item passed. Their verdict lines are at the end of
``runs/signoff_run3_verdicts.txt``. Commit 7321151 carries the tag v1.1.

What stays open
===============

Nothing stays in ``signoff/pending``. The listed weaknesses stand as the
README gives them, among them three top mutants that no test at the ports can
tell apart (the partition's own run catches all 30 of its mutants), and the
top's thin hold margin at FF, which rests on the SRAM's typical-only view
where an SRAM is on the path.
