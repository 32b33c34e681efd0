===============================================================
signoff-run-9: the elastic buffer's hold after a core reset
===============================================================

Release 1.2's elastic buffer, after a core reset, read nothing until it had
seen its write side in reset and out of it again. It took that from rclk
registers (an unreset copy of the write side's reset, the stages of the rclk
synchronizers of the core and lane resets, and the lane's pipeline ahead of
the buffer), which keep their power-up values while rclk is stopped through the
reset. In the first rclk cycles after the clock started, the read side could
open on those values and send stale entries before the lane reset reached it:
a word 0 and a cut, counted as a failed record and a drop on lanes that were
never enabled, or a word 0 carrying the abort flag too, which put the top's
block count two ahead of the partition's record tags until the next core
reset.

The mend (commit f671fe1) holds the write side in reset from the core reset
until a probe bit has made eight round trips into rclk and back through
two-flop synchronizers, and the read side reads nothing while the hold lasts.
Stale stages can return at most the first trip and every later one needs two
rclk edges, so the hold lasts at least 13 rclk edges after the reset at any
clock ratio (32 ns at the full rate in a simulation of the buffer alone). The
plan, section Elastic buffer, gives the argument.

Tests
=====

Both benches gained a power-up with the lane clocks stopped and a late lane
clock, from random initial values. The top bench folds them into
stopped_counters, at seed 106, since the sign-off design check allows twelve
runs; the partition's sign-off list takes the same line. ``scripts/lane_bench.sh``
runs the partition's two runs over 200 seeds each.

=====================================================  ===================  ====================
Run                                                    Release 1.2's RTL    Mended RTL
=====================================================  ===================  ====================
top, sign-off bench, stopped_counters at seed 106      fails (both parts)   passes
top, stopped_counters at seeds 1 to 60                 14 fail              none fail
partition bench, stopped_power_up, seeds 1 to 200      21 fail              none fail
partition bench, late_clock, seeds 1 to 200            20 fail              none fail
partition sign-off mutants                             (not run)            30 of 30, 20 of 20
=====================================================  ===================  ====================

On release 1.2's RTL, the sign-off bench fails the new line with::

    BENCH FAIL at 1458.000 ns: power-up once lanes 0, 1 and 3 have been reset: ERRORS 0000001c,
    CNT_DELIVERED 0, CNT_DROPPED 1, CNT_CORRECTED 0, CNT_FAILED 1, expected all 0

and its log shows the late lane 2 part failing as well (``STATUS`` 000a00ff,
no delivery, 19 drops). With the partition's list extended, its mutant run
catches the hold's removal and the inverted reset bit of the write pointer's
synchronizer, which had survived every earlier partition run.

First top build
===============

``make -k signoff NUM_CORES=12`` on commit f671fe1 built the partition and the
top through global routing. The top's global-route stage ended with::

    [INFO FLW-0953] worst estimated clock slew after global routing: 105.0 ps on clknet_3_4_0_clk_regs
    [INFO FLW-0964] worst estimated data slew after global routing: 390.6 ps at u_regs/_12924_/A2

against 49.2 ps and 242.3 ps on signoff-run-8. The data net was a BUFx5_SL
driving 43 OAI21 loads over 60 um, with 12 pins over Liberty's 320 ps, after
timing repair had removed six buffers. The clock net had taken the second
driver of the first split round, 39 um from its BUFx12 driver, and with three
loads it lay below the split's four-load floor. Neither would have closed in
the ECO stage, whose Vt twins move no wire and could not speed up a driver
that was already SLVT, so detailed routing was stopped in its first pass.

The global-route hook now runs design repair once more on the routed estimate
after timing repair, and the split takes any buffer-driven clock net with two
or more loads (commit 478fdb3). The stage then found 18 slew misses, inserted
22 buffers and split ten clock nets in six rounds::

    [INFO FLW-0953] worst estimated clock slew after global routing: 51.0 ps on clk
    [INFO FLW-0964] worst estimated data slew after global routing: 243.9 ps at u_correct2/_531_/A

Where the run stands
====================

``make -k signoff NUM_CORES=12 HANDOFF_RUN=signoff-run-9`` was started again
on commit 478fdb3 at 16:45 UTC on the same build folder, so the partition and
the top through the clock tree came from the first invocation (identical
inputs, content-keyed stamps) and the top was rebuilt from global routing.
Detailed routing of the top ran far slower than on signoff-run-8 (14
threads, 82 minutes in all): the first pass took 53 minutes and left 8,884
violations (signoff-run-8: 8,963), the second about 100 minutes for 775
(signoff-run-8: 872), and the third pass was under way when the session had
to land. The top therefore has no routed
layout from this RTL yet, and nothing of the top below was measured.

Partition
=========

The partition's layout is finished. The sign-off command ran on it outside
``make signoff``, with its own output folder and 3 threads, and every check
that ended passed except crossings (the run was stopped in its mutant check),
which failed on the crossing list, not on the
design: the echo's launching register goes by its output net
(``u_ebuf.u_probe_sync.q``), so the entry that named ``sync_stage2`` matched
nothing, and the read pointer's synchronizer in rclk is now cleared by the
hold's synchronizer, which must be named under ``gated_by``. With both
corrected (commit 54e18f6), the crossings check alone passed on the same
layout, 10 of 10, and a whole run of the sign-off command on it at 54e18f6
(runs/frlt_lane_signoff_run9.txt) passed 27 checks, crossings included,
and failed one:

::

    FAIL  record       14 of 17 items passed, 0 s
            fail excepted_endpoints: 774, recorded as 772 (within 0.02)
            fail exceptions: 24, recorded as 22 (within 0.02)
            fail wire_length_um: 53096, recorded as 51375 (within 1.03e+03)
    SIGNOFF FAIL frlt_lane (not signed off): 27 passed; failed: record; ...

The record holds release 1.2's figures, and release 1.3's partition has two
more timing exceptions (the probe and echo crossings in place of the write
reset's) and 3.3% more wire. A ``--record`` run, which writes the new figures,
was not made, so the partition is not signed off either. Its figures from
that run:

==========================  =================  =================
Figure                      Release 1.2        Release 1.3
==========================  =================  =================
Setup slack (sign-off)      +15.2 ps           +12.1 ps
Hold slack (sign-off)       +13.7 ps           +13.5 ps
Die area                    3,235.8 um2        3,269.2 um2
Cell area                   1,802.7 um2        1,811.4 um2
Synthesized cells           12,657             12,702
Wire length                 51,375 um          53,096 um
Power                       4.01 mW            4.04 mW
Mutants                     29/30, 20/20       30/30, 20/20
==========================  =================  =================

The die stays within the specification's 3,320 um2.

The project's own checks of the partition, run by ``make`` on that run's
parasitics: the Gray pointer report passes at SS and FF; the clock tree
passes at every corner and mode (core_clk 29.1 ps of skew and 40.6 ps of
slew at SS, rclk 172.8 ps mean insertion and 19.5 ps of skew); the scan shift
flushes all 4 chains in 1,065 cycles; SLVT share 19.6% (14,877 cells).

Open
====

* The top: detailed routing, the ECO stage, views and every sign-off step.
* One ``make signoff`` on the final commit that passes all 16 steps, and the
  release runs; release 1.3 is signed off only then.
* The partition's SLVT share is 19.6%, against 16.3% on signoff-run-8. The
  rise was not traced.
