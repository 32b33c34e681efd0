=================================================
top-route-6: the shared logic over the whole band
=================================================

top-route-5 routed the ten-matcher top, but its sign-off missed setup by
666.1 ps, and the layout showed why: the top's own cells filled the north
band only from the west edge to about x 210 um, and the register file's nets
detoured through it. One read-select net with a 55 um bounding box had
372 um of wire, down the channel beside lane 1 to the south edge and back.
This run lowered the placement density target from 0.40 to 0.28 (commit
b9ed7b4) and changed nothing else in the layout flow. The partition is
lane-route-3 (built at commit e384c9d) in every stage.

The top ran from synthesis in a build folder of its own, with the
partition's build reused by content key. Placement, the tree and global
routing ran on 8 threads and the detailed route on 14 (the make default is 6;
a route repeats exactly only at the same count). The stages after it, the
ECO stage and ``make -k signoff HANDOFF_RUN=top-route-6`` ran on 14 threads
with the flow files of commit e3d52ac.

Placement and global routing
============================

Cell area in 10 um bins of the north band (y 60 to 110 um), after global
routing:

==================  ==========================  =============================
Run                 Densest bin                 Band filled
==================  ==========================  =============================
top-route-5 (0.40)  0.70                        x 50 to 210 um; empty east of
                                                x 220 um above y 80 um
top-route-6 (0.28)  0.58                        x 0 to 310 um at y 60 to 80 um,
                                                x 0 to about 280 um above
==================  ==========================  =============================

Global routing had no overflow, and after its repair the flow read setup
+6.4 ps at SS and hold +15.0 ps at FF (556 hold buffers), with 34,272 cells
and 432,037 um of estimated wire (413,641 um in top-route-5).

Detailed route
==============

==========  ===========  ========
Iteration   Violations   Elapsed
==========  ===========  ========
0           9,497        20 min
1           967          35 min
2           424          24 min
3           15           13 min
4           3            6 min
5           3            2 min
6           0            3 min
==========  ===========  ========

The router ended clean after 1 h 43 min with 368,109 um of wire and
344,557 vias. On its own extraction of the routed wires the top read setup
-0.4 ps at SS and hold +6.3 ps at FF, against -666.1 ps and -121.9 ps for
top-route-5 on the same extraction, so the detours were the whole of the
setup miss.

A repair in the router's own session was tried on this run and stopped. It
inserted 2 slew buffers, resized 4 cells and added 346 hold buffers for a
15 ps hold margin, which unrouted 671 nets, and the second detailed route
went 1,477, 36 and 10 violations over three passes in 59 minutes, then held
in its fourth pass at 30% for more than 25 minutes. It was stopped, and the
route stage was completed from the database that the router had written
before the repair, which is what the committed flow writes. The hook is not
part of the flow.

ECO stage and sign-off
======================

The ECO stage (``flow/top/eco.tcl``) found every core_clk port register
within 25.0 ps of the mean arrival at SS, so it changed no clock cell, and
its Vt repair made 2 cells faster, which took setup from -0.4 to +6.4 ps at
SS with hold unchanged at +6.3 ps at FF. No wire moved. Hold at FF is set
by the flow's 15 ps hold margin at global routing, less what the detailed
route's extraction took back; its worst path runs from
``u_deskew/read_word[4]`` into SRAM 3, whose view is typical only, so that
figure is an estimate.

``make -k signoff`` then ran every step. The partition gave SIGNOFF PASS
(28 checks), and the top's run failed only because the pending list still
held its rows for slack, electrical, clocks, routing and levels, which it
now passed. With those rows removed, a run with ``--record`` wrote the top's
figures to runs/signoff.csv and passed 29 checks, failing only on the
record row that it had itself closed. With that row removed too, the top's
run of its own (top-signoff-4) gave SIGNOFF PASS with 30 checks, with the
figures below (``runs/frlt_top_route6_signoff.txt``).

===================  ==================================================
Sign-off figure      top-route-6
===================  ==================================================
Setup, hold          +6.42 ps (func, SS), +6.30 ps (FF)
Port-register skew   25.0 ps at SS against 44.4 (0 of 147 over)
Clock-pin slew       27.0 ps at TT against 60
Static drop          1.49% VDD, 1.63% VSS against 2.5% (estimate)
Power                73.7 mW (estimate, SRAMs at 5 mW each)
Wire, cells          368,109 um; 21,241 synthesized cells of the top
Rule deck            clean on 82 of the die's 408 windows
===================  ==================================================

The worst path of each mode, corner and check is in
``runs/frlt_top_route6_paths.txt``. The mutants run passes and still reports
survivors 4 (the elastic buffer's read side left out of a core reset),
23 (an inverted rclk mux) and 100 (the cut-record order in
``frlt_rs_search``), each a listed weakness.

Own checks
==========

=====================  =======  =====================================================
Check                  Verdict  Figure
=====================  =======  =====================================================
Trigger latency        PASS     6,788.8 ps at SS (7 x 888.9 + 566.5), 6,551.7 ps at FF
                                (7 x 888.9 + 329.4), against 7,111.2 ps
Scan shift             PASS     20 chains, 2,202 cycles
SLVT share             PASS     14.4% of 34,272 cells
Channels, floorplan    PASS     53 floorplan checks
Hand-off               PASS     both levels; each SDC read back with no
                                unconstrained endpoint
Clock trees            FAIL     core_clk skew 101.5 ps at SS against 100; slew
                                69.2 ps at TT against 60 at the input of the leaf
                                buffer ``clkbuf_leaf_179_clk_regs``, in func and in
                                shift. rclk, hclk and the test_clk tree pass.
Flat timing            FAIL     shift hold -14.6 ps at FF over 54 endpoints inside
                                the partitions (worst
                                ``u_lane0/u_ebuf/u_wr_gray_sync/sync_stage1[2]``);
                                every other group passes, func hold +6.3 ps at FF
=====================  =======  =====================================================

The two failures stay on the pending list. The slew miss is on a trunk pin,
which sign-off's check of register clock pins does not read. The shift hold
miss is the known one: test_clk reaches each partition's rclk pin ahead of
its core_clk pin by more than the partition's shift constraints allow.

Not run
=======

``make signoff`` did not run from an empty build folder in one go. The
partition and the top's early stages were reused by content key, and the
global-route stamp was renamed by hand twice, once to add the repair hook to
the route stage's inputs and once to take it out, since global routing does
not read it. The route stage's last commands (route repair, which found no
marker, and the fill) ran by hand from the router's own database.
