==================================================================
signoff-run-8: release 1.2 from a clean checkout, in one make run
==================================================================

Release 1.2's signed-off layout was built in three runs on one kept build
folder (signoff-run-5, -6 and -7). This run builds it once more from a clean
checkout of the release commit with an empty build folder, in one
``make signoff``, as the requirements ask of a sign-off.

``make -k signoff NUM_CORES=14 HANDOFF_RUN=signoff-run-8`` ran on a fresh
clone of commit 9a5ecf5 (tag v1.2), whose flow, constraints and RTL are those
of commit c0a32b3, on 14 threads, with the build folder a link to a new empty
folder. It started at 07:36 UTC and ended at 10:27 UTC (2 h 51 min) with all
16 steps passed:

=============================================  ================
Stage                                          Ended (UTC)
=============================================  ================
Partition synthesis                            07:37
Partition placement, tree, global route        07:44
Partition detailed routing                     07:54
Partition ECO stage and views (one corner a    07:58
session)
Top synthesis and floorplan                    08:00
Top placement and tree                         08:18
Top global route (7 clock nets split)          08:25
Top detailed routing                           09:47
Top final, ECO stage and views                 09:55
Sign-off steps, own checks and hand-off        10:27
=============================================  ================

Every stage repeated the signed-off build's log lines: the partition's
detailed-routing passes (4,600, 554, 384, 3, 1, 1, 0), the top's seven clock
splits and 49.2 ps of worst estimated clock slew after global routing, the
top's detailed-routing passes (8,963, 872, 346, 3, 0), and the top's ECO stage
(Vt repair to +7.0 ps of setup and -0.7 ps of hold, then three clock buffers
above the capturing register to +5.1 ps of hold)::

    [INFO FLW-0984] after Vt repair: worst hold slack -0.7 ps at fast
    [INFO FLW-0954] hold at u_write3/transport_data[0][33]$_DFF_P_/SI: clkbuf_leaf_182_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, -0.7 to 2.1 ps
    [INFO FLW-0954] hold at u_write3/transport_data[0][33]$_DFF_P_/SI: clock_far_repeater_35318 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, 2.1 to 3.5 ps
    [INFO FLW-0954] hold at u_write3/transport_data[0][33]$_DFF_P_/SI: clock_repeater_115314 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, 3.5 to 5.2 ps
    [INFO FLW-0984] after clock hold repair: worst setup slack 7.0 ps at slow
    [INFO FLW-0984] after clock hold repair: worst hold slack 5.1 ps at fast

Compared with the signed-off build of signoff-run-7: the partition's and the
top's final netlists and the partition's LEF and slow, typical and fast
Liberty views are byte-identical, and KLayout's layout comparison
(``klayout.db.LayoutDiff``) finds both GDS files identical; the same
comparison reports a difference against an earlier trial copy of the top, so
it does tell layouts apart. The sign-off figures are equal to the last digit.

Sign-off step
=============

All 16 steps of ``make signoff`` passed (runs/frlt_top_signoff_run8.txt):

* Partition: SIGNOFF PASS, 27 checks.
* Top: SIGNOFF PASS, 29 checks, with +7.0 ps of setup (func, SS), +5.07 ps of
  hold (FF), 2.07% of IR drop and 74.2 mW (both estimates, with the SRAMs at
  5 mW each), cell area 5,185.6 um2.
* Own checks: the top's clock tree within 60 ps at every corner and mode
  (52.2 ps at SS, 40.5 ps at TT, 39.7 ps at FF), core_clk's registers at 430.0
  to 519.1 ps at SS (89.1 ps of skew), hclk 2.5 ps; flat timing +7.0 ps of
  setup at SS and +5.1 ps of hold at FF in both modes; pin skew 78.4 ps at
  SS (u_lane0) and 61.2 ps at FF against 110 ps; trigger latency 7 register
  stages, 6,846.8 ps at SS and 6,588.1 ps at FF against 7,111.2 ps; 20 scan chains flushed in 2,222 cycles on the top and 4 in
  1,064 on the partition; SLVT 15.3% on the top and 16.3% on the partition;
  floorplan 53 of 53; channels; the Gray pointer report; hand-off views of
  both levels.

The clean checkout lay in a folder with no locked limits beside it, so both
sign-off runs of this step read the lock check as not applicable: 27 and 29
checks, against 28 and 30 in signoff-run-7, whose step ran in a checkout that
has them. The release runs below compare the lock.

Release and record runs
=======================

On this run's build folder, from a second clean clone of 9a5ecf5 placed where
the locked limits are found, each run with its own output folder and 5
threads:

* ``signoff run signoff/frlt_lane.toml --release``: SIGNOFF PASS, 28 checks,
  lock included (runs/frlt_lane_release_run8.txt).
* ``signoff run signoff/frlt_top.toml --release``: SIGNOFF PASS, 30 checks,
  lock included (runs/frlt_top_release_run8.txt).
* ``signoff run signoff/frlt_top.toml --record``: SIGNOFF PASS, 29 checks, with
  the record check not applicable, since the run writes the figures. It wrote
  runs/signoff.csv with the same 15 figures as signoff-run-7, so the committed
  file did not change.

So one ``make signoff`` from a clean checkout of the release commit gave
SIGNOFF PASS at both levels and passed every own script, and both release
runs passed on its build: release 1.2 is signed off by the requirements'
definition, and its row leaves ``signoff/pending``, which is empty again.
