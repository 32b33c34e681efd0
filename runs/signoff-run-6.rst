===========================================================
signoff-run-6: release 1.2's top laid out again, signed off
===========================================================

signoff-run-5 left the top with three sign-off checks open (routing,
electrical, record) and one own check (the clock tree). This run lays out the
top again on signoff-run-5's partition, which is unchanged and which the build
folder kept, from the placement stage on, with three changes to the flow:

* The floorplan script keeps each SRAM's lowest read-data pin 72 nm from the
  PLL keep-out's obstruction (commit d3c45f8). This top is the first laid out
  from it.
* Design repair after placement and at global route holds a 35% slew margin
  in place of the stock step's 20% (commit 7f7339c). On signoff-run-5 the
  routed slew of the worst nets read about 1.3 times the global-route
  estimate (a register-file fanout of 74 loads, 271 ps estimated and 355 ps
  routed at FF, against Liberty's 320 ps).
* The shift tree moves each clock mux's test gate onto its output gate before
  laying out the test clock's tree to it (same commit). The tree builder had
  moved the core clock mux's output gate 51 um toward its registers and left
  the test gate at the pin, and the wire between them carried 66.8 ps at SS.

The run used 14 threads. The partition's release run, on the same partition,
passed first (below).

Placement to routing
====================

The test gates moved 62.3 um (core clock mux) and 31.4 um (hclk mux); the four
rclk muxes' gates stood within a micron of theirs. The test clock's tree came
out at 31.6 ps of slew as built. Global route ended with no overflow on any
layer (24.1% of the resources used), and the route stage's log gives the worst
estimated data slew after its repairs::

    [INFO FLW-0964] worst estimated data slew after global routing: 239.6 ps at u_write3/transport_data\[0\]\[35\]$_DFF_P_/SE

That is a scan-enable pin, which sign-off holds constant in both modes; the
worst functional net read 239.2 ps, and the register file's fanout 222.6 ps
(271.4 ps in signoff-run-5). Detailed routing took 1 h 15 min and ended clean::

    [INFO DRT-0199]   Number of violations = 9060.
    [INFO DRT-0199]   Number of violations = 1018.
    [INFO DRT-0199]   Number of violations = 370.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The route stage's repair step found no net to route again. The ECO stage read::

    [INFO FLW-0981] clock slew: 4 drivers faster, worst load slew 62.3 ps at SS on clknet_4_12_0_clk_regs
    [INFO FLW-0984] before Vt repair: worst setup slack -12.5 ps at slow
    [INFO FLW-0984] before Vt repair: worst hold slack -3.7 ps at fast
    [INFO FLW-0984] after Vt repair: worst setup slack 6.9 ps at slow
    [INFO FLW-0984] after Vt repair: worst hold slack 5.0 ps at fast
    [INFO FLW-0985] Vt repair: 4 cells faster for setup, 21 slower for hold
    [INFO FLW-0980] data slew: 0 cells faster, 0 nets still over 300 ps, worst 257.8 ps

First sign-off
==============

``make -k signoff NUM_CORES=14 HANDOFF_RUN=signoff-run-6`` at commit 7f7339c
ran every step. The top's sign-off passed every check but routing and
electrical, which failed only because their rows still stood in
``signoff/pending`` ("nothing fails under the pending row ... remove the
row"): the layout had no routing marker, and the worst pin read 256.2 ps of
slew (SS) against 320 ps. Record was open, as listed. With the three rows
removed, ``signoff run signoff/frlt_top.toml --record`` gave SIGNOFF PASS with
29 checks and renewed the top's figures in runs/signoff.csv.

Two own checks failed. Flat timing, with both netlists and all four partition
copies, read one setup miss in func at SS::

    SS     func   setup  core_clk             -19.2       -19.2      1     16824  u_lane3/u_ebuf/dec_data[16]$_SDFF_PP0_/SI

The path runs from the scan_in[13] port across the die through four top
buffers into u_lane3's scan_in[1] pin and its hold buffers to a scan flop's
SI, which functional timing times whatever scan_en holds. The last top buffer
(BUFx3, LVT) drives the partition pin with 115.7 ps of slew, and the first hold
buffer inside then takes 106.5 ps. Sign-off, which times the partition by its
view, passed the same path. In a flat session the fastest twin for every top
buffer on the scan-in paths into the partitions (52 cells) gave +22.8 ps at SS
on that endpoint and kept 39.0 ps of hold at FF through those pins. The ECO
stage now makes the same swaps, each kept only while hold keeps its margin
(commit 6172b83).

The clock-tree check failed on two nets at the fourth level of the core_clk
tree, each a BUFx16f SLVT driving 14 leaf buffers over about 25 um: 61.5 ps at
SS, 60.1 ps at TT and 62.3 ps at FF at clkbuf_leaf_119_clk_regs/A, with four,
one and three pins over 60 ps. The test clock's legs to the muxes, which
failed in signoff-run-5, are within the limit. See "Clock-tree slew" below.

Second sign-off
===============

``make -k signoff`` again at commit 6172b83 reran the ECO stage (50 of the 52
scan-in buffers took their fastest twin, 2 kept theirs for hold; worst slack
unchanged at +6.9 ps setup and +5.0 ps hold), the views, and every step after
them. 15 of the 16 steps passed (runs/frlt_top_signoff_run6.txt):

* Partition: SIGNOFF PASS, 28 checks, and its own checks.
* Top: SIGNOFF PASS, 30 checks, record included, with +6.9 ps of setup (func,
  SS), +5.04 ps of hold (FF), 2.07% of IR drop and 74.1 mW (both estimates,
  with the SRAMs at 5 mW each).
* Top's own checks: flat timing +6.9 ps setup at SS and +5.0 ps hold at FF;
  pin skew 76.6 ps at SS (u_lane1) against 110 ps; trigger latency 7 register
  stages counted, 6,851.6 ps at SS and 6,597.8 ps at FF against 7,111.2 ps;
  scan shift 20 chains in 2,222 cycles; SLVT 15.3%; floorplan 53 of 53;
  channels; hand-off views.
* Failed: the top's clock tree, as in the first sign-off (the ECO stage
  touches no clock net that the check names).

The release runs (``--release``): the partition's ran at commit 7f7339c on
signoff-run-5's partition, which this run reuses (SIGNOFF PASS, 28 checks,
runs/frlt_lane_release_run6.txt), and the top's at commit 6172b83 after the second sign-off
(see the end of this record).

Clock-tree slew
===============

Three attempts have missed the limit on these nets:

1. The tree stage's hook upsizes every clock driver with a load over 45 ps to
   BUFx16f and gives loads more than 25 um away a repeater. It judges the
   placement estimate, which reads low; these nets got the BUFx16f, and their
   loads lie within 25 um of it, so no repeater.
2. The ECO stage's clock-slew pass gave the drivers their fastest twin (SLVT),
   and a trial with every load buffer at its slowest twin (RVT) read 60.5 ps,
   which also moves those leaves later in the tree.
3. A second driver for each net on the routed database, fed from the same net
   and taking the loads of the group whose centre lies farther from the first
   (``flow/top/eco_clock.tcl``, kept outside the make flow). A trial in a copy
   of the build split three nets (the database before the ECO stage still had
   LVT drivers, so a third net read over its target), but the router, asked to route the touched nets, took every net
   again: 2,758 markers after its first pass (42 min on 8 threads, mostly M1
   and M2 spacing), and 30% of its second pass 15 minutes later, when it was
   stopped.

The split belongs ahead of detailed routing, where it costs no route of its
own. The tree stage's placement estimate is a poor guide: on this run it read
0.48 to 1.3 times the routed slew of the clock nets over 40 ps, while the
global-route estimate read 0.82 to 1.03 times it (median 0.94), and the two
nets over 60 ps read 66.4 and 59.4 ps there. So the global-route stage now
gives every buffer-driven clock net over 56 ps a second driver, in rounds
until none is left, each round followed by a full global route (commit
c7ed6c7; ``flow/top/clock_split.tcl``, shared with the ECO script). A
trial of that stage in a copy of this run's build, from its tree stage, split
four nets in the first round and one in the second (a repeater net that the
first round's new driver had taken from 43.1 to 63.2 ps), and then read::

    [INFO FLW-0953] worst estimated clock slew after global routing: 53.2 ps on clknet_4_11_0_clk_regs
    [INFO FLW-0964] worst estimated data slew after global routing: 250.5 ps at u_write1/_465_/A

On the global-route estimate with sign-off's clock arrivals, the trial's
worst setup read -10.9 ps and hold -5.0 ps (4 endpoints each), against
-24.6 ps and -2.3 ps for this run's own global route, which the ECO stage
took to +6.9 ps and +5.0 ps; core_clk's registers spread 85.9 ps at SS
against 86.6 ps. The trial was not routed. Laying the top out again from the
global-route stage (about 2.5 hours to its sign-off here) was left to the next
run, and the row stays in ``signoff/pending``.

=====================  ==================  ==================
Top                    signoff-run-5       signoff-run-6
=====================  ==================  ==================
Die                    36,543 um2          36,543 um2
Cell area              5,156.4 um2         5,183.5 um2
Setup (sign-off)       +43.0 ps            +6.9 ps
Hold (sign-off)        +5.45 ps            +5.04 ps
Routing markers        4                   0
Worst data slew, SS    343.5 ps            256.2 ps
Worst data slew, FF    354.9 ps            212.8 ps
Tree slew (worst)      66.8 ps (SS)        62.3 ps (FF)
Flat timing, setup     +10.1 ps            +6.9 ps
Trigger latency, SS    6,847.0 ps          6,851.6 ps
IR drop (estimate)     1.86%               2.07%
=====================  ==================  ==================

The setup margin fell from +43.0 ps to +6.9 ps. The worst path runs from the
core reset synchronizer to a register-file word clock gate's enable, as the
global-route repair reported in earlier runs, and the ECO stage's Vt pass
took the worst setup slack from -12.5 ps to +6.9 ps.

Release runs
============

``signoff run signoff/frlt_top.toml --release`` at commit 6172b83, after the
second sign-off, gave SIGNOFF PASS with 30 checks
(runs/frlt_top_release_run6.txt), and the partition's at commit 7f7339c
SIGNOFF PASS with 28 (runs/frlt_lane_release_run6.txt). The own clock-tree
check is not among the sign-off command's checks, so it stays open beside
them, and no tag was made.
