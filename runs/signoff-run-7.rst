================================================================
signoff-run-7: release 1.2's top from global routing, signed off
================================================================

signoff-run-6 left one own check open: the top's clock-tree slew, with two
nets at the fourth level of the core_clk tree at up to 62.3 ps (FF) against
60 ps. This run lays the top out again from the global-route stage, on
signoff-run-5's partition and signoff-run-6's placement and tree, both of
which the build folder kept, with one change to the flow and, after the first
sign-off, one to the ECO stage:

* The global-route stage gives every buffer-driven clock net over 50 ps of
  estimated slew a second driver, fed from the same net as the first and
  taking the loads of the group whose centre lies farther from it, in rounds,
  each followed by a full global route (``flow/top/clock_split.tcl``;
  commits c7ed6c7, 41c794e and a1110b9). The threshold is
  50 ps, not the trial's 56 ps, since on signoff-run-6 this estimate read
  down to 0.82 times the routed slew, and the split follows timing repair.
* The ECO stage's clock-side hold repair (commit c0a32b3), below.

The run used 14 threads. ``make -k signoff NUM_CORES=14
HANDOFF_RUN=signoff-run-7`` ran twice: first at commit a1110b9, then at
commit c0a32b3, which reran the ECO stage, the views and every step after
them.

A first start of the stage at commit 41c794e, with the split ahead of timing
repair, stopped in the repair with ``EST-0104 inconsistent parasitics
state``: the cells that the split makes in the database directly are recorded
as changes that only a repair command's own update clears, so any later
repair command refuses to start. The split therefore follows timing repair, as in the trial, and the
ECO stage's Vt repair on the routed top takes what the new arrivals cost.

Global route to routing
=======================

The first round split seven nets, and none was left over 50 ps after it::

    [INFO FLW-0952] clock slew, round 1: 7 clock nets over 50 ps after global routing
    [INFO FLW-0945] clknet_2_3_0_clk (52.1 ps): clock_split_1 takes 2 of 4 loads at (187.0, 93.0) um
    [INFO FLW-0945] clknet_4_3_0_clk (59.4 ps): clock_split_2 takes 5 of 14 loads at (119.6, 86.0) um
    [INFO FLW-0945] clknet_4_5_0_clk (51.1 ps): clock_split_3 takes 7 of 13 loads at (34.4, 89.6) um
    [INFO FLW-0945] clknet_4_3_0_clk_regs (63.4 ps): clock_split_4 takes 5 of 15 loads at (145.0, 99.6) um
    [INFO FLW-0945] clknet_4_11_0_clk_regs (54.1 ps): clock_split_5 takes 3 of 7 loads at (218.5, 80.3) um
    [INFO FLW-0945] clknet_4_12_0_clk_regs (66.4 ps): clock_split_6 takes 7 of 14 loads at (259.4, 73.3) um
    [INFO FLW-0945] clock_repeater_net_25304 (58.1 ps): clock_split_7 takes 8 of 13 loads at (115.7, 66.7) um
    [INFO FLW-0952] clock slew, round 2: 0 clock nets over 50 ps after global routing
    [INFO FLW-0953] worst estimated clock slew after global routing: 49.2 ps on clknet_4_0_0_clk_regs
    [INFO FLW-0964] worst estimated data slew after global routing: 242.3 ps at u_lane3/cfg_seed[1]

Global route ended with no overflow on any layer (24.1% of the resources
used). Detailed routing took 1 h 26 min and ended clean::

    [INFO DRT-0199]   Number of violations = 8963.
    [INFO DRT-0199]   Number of violations = 872.
    [INFO DRT-0199]   Number of violations = 346.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The route stage's repair step found no net to route again.

First sign-off
==============

At commit a1110b9 the ECO stage read::

    [INFO FLW-0981] clock slew: 0 drivers faster, worst load slew 46.8 ps at SS on clknet_4_0_0_clk_regs
    [INFO FLW-0984] before Vt repair: worst setup slack 0.3 ps at slow
    [INFO FLW-0984] before Vt repair: worst hold slack -8.5 ps at fast
    [INFO FLW-0984] after Vt repair: worst setup slack 7.0 ps at slow
    [INFO FLW-0984] after Vt repair: worst hold slack -0.7 ps at fast

The partition signed off again (SIGNOFF PASS, 28 checks). The top's sign-off
passed 29 checks and failed slack, on one endpoint in both modes::

    FAIL  slack        34 of 36 items passed, 78 s
          fail hold/func/FF: -0.000733 ns (at least 0), u_fixq2/transport_val1[0][7]$_DFF_P_/QN to u_write3/transport_data[0][33]$_DFF_P_/SI; 1 of 13015 endpoints miss, by 0.000733 ns in all
          fail hold/shift/FF: -0.000733 ns (at least 0), u_fixq2/transport_val1[0][7]$_DFF_P_/QN to u_write3/transport_data[0][33]$_DFF_P_/SI; 1 of 13015 endpoints miss, by 0.000733 ns in all

Flat timing read the same -0.7 ps and failed. The path is a scan connection
from one register's QN through two BUFx2 hold buffers to the next register's
SI. The launching register and both buffers were RVT already, so the Vt
repair, which slows data cells and as a last resort the launching register,
had nothing left to swap. The launch clock comes from a leaf behind
clock_split_6, one of this run's second drivers, which clocks it earlier than
before. Every other own check passed, the clock tree among them, at 52.2 ps
at SS.

The ECO stage now repairs such a miss on the clock side (commit c0a32b3): the
capturing register's clock buffers get faster twins, then the launching
register's slower ones, up to three levels from the leaf, each kept only
while the endpoint gains, setup keeps its margin, no other hold endpoint
fails, the buffer's loads stay under 50 ps of slew at SS and every port
register stays within 38 ps of the mean arrival. A trial on a copy of the
build read what the second ECO then read::

    [INFO FLW-0954] hold at u_write3/transport_data[0][33]$_DFF_P_/SI: clkbuf_leaf_182_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, -0.7 to 2.1 ps
    [INFO FLW-0954] hold at u_write3/transport_data[0][33]$_DFF_P_/SI: clock_far_repeater_35318 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, 2.1 to 3.5 ps
    [INFO FLW-0954] hold at u_write3/transport_data[0][33]$_DFF_P_/SI: clock_repeater_115314 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, 3.5 to 5.2 ps
    [INFO FLW-0984] after clock hold repair: worst setup slack 7.0 ps at slow
    [INFO FLW-0984] after clock hold repair: worst hold slack 5.1 ps at fast

Second sign-off
===============

``make -k signoff`` again at commit c0a32b3 reran the ECO stage (the three
clock buffers above, hold +5.1 ps and setup +7.0 ps in the ECO's own timing),
the views and every step after them. All 16 steps passed
(runs/frlt_top_signoff_run7.txt):

* Partition: SIGNOFF PASS, 28 checks, and its own checks (signoff-run-5's
  partition, as in signoff-run-6).
* Top: SIGNOFF PASS, 30 checks, record included, with +7.0 ps of setup (func,
  SS), +5.07 ps of hold (FF), 2.07% of IR drop and 74.2 mW (both estimates,
  with the SRAMs at 5 mW each). The worst data slew read 243.3 ps at SS and
  226.2 ps at FF against Liberty's 320 ps.
* The top's clock tree: every tree pin within 60 ps at every corner and mode,
  worst 52.2 ps at SS, 40.5 ps at TT and 39.7 ps at FF; core_clk's registers
  at 430.0 to 519.1 ps at SS (89.1 ps of skew); hclk 2.5 ps of skew.
* Flat timing: +7.0 ps of setup at SS and +5.1 ps of hold at FF, in both
  modes. Pin skew 78.4 ps at SS (u_lane0) against 110 ps. Trigger latency 7
  register stages, 6,846.8 ps at SS and 6,588.1 ps at FF against
  7,111.2 ps. Scan shift 20 chains in 2,222 cycles. SLVT 15.3%. Floorplan
  53 of 53, channels, hand-off views.

``signoff run signoff/frlt_top.toml --record`` then renewed the top's figures in
runs/signoff.csv (cell area 5,185.6 um2, setup 6.996 ps, hold 5.071 ps,
74.18 mW).

=====================  ==================  ==================
Top                    signoff-run-6       signoff-run-7
=====================  ==================  ==================
Die                    36,543 um2          36,543 um2
Cell area              5,183.5 um2         5,185.6 um2
Placed cells           34,788              34,795
Setup (sign-off)       +6.9 ps             +7.0 ps
Hold (sign-off)        +5.04 ps            +5.07 ps
Routing markers        0                   0
Worst data slew, SS    256.2 ps            243.3 ps
Tree slew (worst)      62.3 ps (FF)        52.2 ps (SS)
core_clk skew, SS      88.3 ps             89.1 ps
Flat timing, setup     +6.9 ps             +7.0 ps
Trigger latency, SS    6,851.6 ps          6,846.8 ps
IR drop (estimate)     2.07%               2.07%
=====================  ==================  ==================

Release runs
============

At commit c0a32b3, after the second sign-off, ``signoff run
signoff/frlt_top.toml --release`` gave SIGNOFF PASS with 30 checks
(runs/frlt_top_release_run7.txt), and ``signoff run signoff/frlt_lane.toml
--release`` SIGNOFF PASS with 28 (runs/frlt_lane_release_run7.txt), each with
its own output folder. With every step of ``make signoff`` passed, both
release runs passed and ``signoff/pending`` empty, release 1.2 is tagged
v1.2.

The clock-tree row left ``signoff/pending``, which is now empty.

The layout was built in steps: the partition and the top's synthesis and
floorplan in signoff-run-5 (12 threads), the top's placement and tree in
signoff-run-6 and its global routing on in this run (14 threads). Every
stage's inputs match the committed files, but ``make signoff`` from an empty
build folder has not been run to the end on release 1.2. empty-run-1
(runs/empty-run-1.rst) rebuilt the partition on 14 threads identical to
signoff-run-5's, and the top identical to this build through global routing,
before it was stopped.
