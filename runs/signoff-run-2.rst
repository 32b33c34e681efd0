=====================================================
signoff-run-2: both levels from an empty build folder
=====================================================

This run rebuilt both levels from an empty folder with the partition's shift
constraints stating 110 ps between its two clock pins (85 ps before), and with
an own check of that figure on the routed top (``make check-pin-skew-top``).
Every stage ran on 14 threads (``make signoff NUM_CORES=14
HANDOFF_RUN=signoff-run-2``). All 16 steps now pass and both levels give
SIGNOFF PASS, but ``make signoff`` stopped once, on a 1.5 ps shift hold miss
at the top, and the steps after it were made by hand in the same folder once
the ECO stage had a shift-mode pass.

How it ran
==========

The times are UTC on 2026-12-25.

=======  ========  ================================================================
Time     Commit    Event
=======  ========  ================================================================
09:59    fd9961f   First start from an empty folder. The partition was ready
                   at 10:20. An early sign-off run of it failed only its record
                   check: at 110 ps the shift hold repair inserts 1,130 buffers
                   (770 at 85 ps), and cell area, wire and setup slack moved by
                   1.5%, 8.3% and 21.4 ps from the recorded figures. Its four
                   own checks passed. The run was stopped at 10:40, in the
                   top's tree stage.
10:45    cef680f   The partition's figures recorded on that build
                   (``signoff run --record``, SIGNOFF PASS with 27 checks).
10:46    cef680f   Second start from an empty folder. The partition was ready
                   at 11:09, with the same netlist and timing views as the
                   first start (equal checksums).
11:37              The top's global route ended with no overflow after 590
                   hold buffers. Detailed routing ran 1 h 38 min, with 9,559,
                   892, 415, 2 and 0 violations after passes 0 to 4.
13:23              ECO stage and views done: setup +8.3 ps and hold +5.7 ps in
                   the flow's extraction, with 71 clock cells swapped for
                   core_clk's spread (100.3 to 82.4 ps at SS).
13:25              The partition's sign-off step: SIGNOFF PASS, 28 checks.
13:47              The top's sign-off step failed hold in shift at FF by 1.45 ps
                   on 3 endpoints, ``u_ahb/req_wdata[11]`` to
                   ``u_regs/cmd_wdata[11]`` the worst. ``make signoff`` stopped
                   there and its summary listed every later step as not run.
13:48    1d6e963   ``make eco-top views-top`` in the same folder, which reused
                   the routed top by content key. The ECO stage has a second
                   pass in shift mode, since the first times only the
                   functional clocks, for which the AHB-to-core paths are
                   crossings. It read -1.5 ps and ended at +5.0 ps after 16
                   cells of the AHB slave were made slower.
13:48              The partition's four checks and its hand-off, which the
                   ECO change does not touch, made by hand.
13:55              The top's sign-off step, its eight checks and its hand-off
                   made by hand, then ``make signoff-summary``: all 16 steps
                   passed.
=======  ========  ================================================================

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
=====================================  ===========================  ===========================

The top's worst hold is now the shift pass's own margin on an AHB-to-core
path (``u_ahb/req_address[8]`` to ``u_regs/cmd_address[8]``, +5.0 ps at FF).
In function it is +5.7 ps at FF, between two registers of the fix queue and
the SRAM writer, and no longer at an SRAM. The figures were written to
runs/signoff.csv by ``signoff run --record`` on this build.

Own checks
==========

======================  =======  =========================================================
Check                   Verdict  Figure
======================  =======  =========================================================
Clock trees, top        PASS     core_clk 470.1 ps insertion, 87.1 ps skew at SS (against
                                 595 and 100); worst slew at any tree pin 57.5 ps at SS,
                                 54.5 ps at TT (against 60)
Clock trees, partition  PASS     rclk 179.8 ps insertion, 18.9 ps skew at SS from the
                                 partition's pin; worst tree slew 38.7 ps
Flat timing             PASS     both modes at SS and FF; worst func setup +9.5 ps at SS,
                                 shift hold +5.0 ps at FF
Partition pin skew      PASS     late less early at most 79.2 ps at SS (``u_lane0``) and
                                 61.6 ps at FF, against 110
Trigger latency         PASS     6,817.4 ps at SS (7 x 888.9 + 595.1), 6,580.4 ps at FF,
                                 against 7,111.2 ps
Gray pointers           PASS     380.0 ps and 397.0 ps longest at SS, spread at most
                                 40.8 ps, against 500 and 100
Scan shift              PASS     20 chains on the top, 4 on the partition
SLVT share              PASS     14.4% top, 17.5% partition, against 25%
Channels, floorplan     PASS
Hand-off                PASS     both levels; each SDC read back with no unconstrained
                                 endpoint
======================  =======  =========================================================

The pin skew came out lower than on signoff-run-1 (94.2 ps at SS), because
routing moved the nominal pin difference less on this top. At the tree stage,
in the placement estimate, it read at most 79.8 ps at SS and 47.0 ps at FF.

The worst path of each mode, corner and check is in
``runs/frlt_top_signoff_run2_paths.txt`` and the verdict lines of both
sign-off runs, the failed one included, in ``runs/signoff_run2_verdicts.txt``.

What stays open
===============

``make signoff`` did not run in one go: it stopped on the top's shift hold,
and the top's steps after it were made by hand in the same folder once the
ECO stage was changed. The partition's steps that follow the top's sign-off
were also made by hand, on the unchanged partition. A run from an empty
folder at commit 1d6e963 or later has not been made. The mutant run at the
top still leaves three survivors, each a listed weakness.
