==========================================================
top-route-5: the ten-matcher top's detailed-routing cause
==========================================================

top-route-4 reached global routing, and its detailed route had 498 violations
after five passes of 36 to 58 minutes each when it was stopped. This record
gives what was read on that run, the three fixes that followed, each judged
on a trial of its own, and the run that carried all three. The partition is
lane-route-3 in every run (built at commit e384c9d). Each trial ran in a build
folder of its own, from synthesis.

What was read
=============

The violations of the first pass were spread over the die: metal spacing on
M3 (1,602) and M4 (972), shorts on M2 (1,716), end-of-line spacing on M2
(650) and cut spacing on V3 and V4 (403 and 299). Three causes were found:

* **Cell density.** The top's own cells fill only a fifth of the free area
  (3,649 um² of 18,782 um² at global placement), but at a target density of
  0.62 the register file and the matchers packed 5 um bins to 0.71 after
  placement. The tree, hold and repair buffers then filled them to 0.9 to
  1.0, over x 95 to 165 um and y 60 to 100 um; in one 65 by 25 um window
  6,756 of the 9,194 cells were the register file's.
* **Gated clock trees.** Each of the register file's 92 configuration words
  has its own clock gate, and a word's 32 to 35 registers sit beside the
  matcher logic of their byte lanes, over up to 125 um of the die's width.
  Every gate stood within about 10 um of x 134, y 90, so the 92 gated trees
  started in one spot. Global routing's congestion report of its fifth
  iteration named those word clocks in every overflowing gcell, with usage up
  to 214 against a capacity of 19 to 24.
* **Layer use.** With the platform's flat adjustment of 0.25, global routing
  used 23% of M2's tracks, 18.5% of M3's and 24% of M4's, but 7% of M5's and
  0.3% of M7's, while detailed routing failed on M2 to M4.

Trials
======

==========================  ==========  ===========  ============  ==============  ===================
Run                         Commit      Setup (GRT)  Hold (GRT)    Wire (um)       First pass
==========================  ==========  ===========  ============  ==============  ===================
top-route-4                 5664766     -23.8        unfinished    360,885         20,058 (38 min, 6)
top-trial-2: density 0.40   da926af     +0.4         +15.0         381,687         14,678 (35 min, 6)
top-trial-3: gates split    50108ed     +12.9        +14.5         356,959         13,563 (28 min, 8)
top-route-5: layers         2f05c3c     -32.1 [1]_   +15.0         413,641         12,337 (21 min, 14)
==========================  ==========  ===========  ============  ==============  ===================

Setup and hold are the flow's own figures after its repair at global
routing, in ps; the first pass gives the detailed router's violations after
its first pass, its time and the thread count.

.. [1] ``u_lane3/scan_in[3]``, the hop of a scan chain into the east
   partition, which the flow's constraints time at the core clock because
   the scan enable is left free there. Sign-off's function mode holds the
   enable low, and its shift mode times the hop at the 5 ns test clock.

* top-trial-2 set the target density to 0.40 with one site of padding on each
  side of every cell in detailed placement. The densest bin fell to 0.50 after
  placement and 0.85 at global routing.
* top-trial-3 added the regional split of clock gates after global placement
  (``flow/top/icg_clone.tcl``): 99 gates got 282 copies, and no gated tree is
  wider than 30 um. Global routing needed no fifth iteration, and its hold
  repair found 218 endpoints (967 in top-trial-2).
* top-route-5 added the layer adjustments (``flow/top/fastroute.tcl``): 0.50
  on M2, 0.45 on M3 and M4, 0.25 on M5 and M6 and 0.15 on M7. Usage rose to
  17.7% on M5 and 4.8% on M7. At 60% of the first pass it had 4,316
  violations, against 6,998 in top-trial-3.

The two trials were stopped in their second pass once top-route-5's first
pass showed fewer violations, so that its route could have all 14 threads.

Detailed route
==============

top-route-5 ran from commit 2f05c3c on 14 threads (the make default is 6; a
route repeats exactly only at the same count).

==========  ==============  ========
Iteration   Violations      Elapsed
==========  ==============  ========
0           12,337          21 min
1           1,236           37 min
2           603             27 min
3           10              14 min
4           2               5 min
5 to 64     1 to 3          under 1 min each
==========  ==============  ========

The router ended after 1 h 49 min with 3 markers, all end-of-line keep-out
on M4 at SRAM 0's read-data pins (``sram_read_data[47]``, ``[54]`` and
``[62]``, at x 147.311 um, the mirrored macro's pin edge), and 344,779 um of
wire. The route-repair step then stopped at its first net name, because a
bus bit of the top keeps its escaped brackets in the database (fixed in
commit 79563b5). Run again with the fix, its incremental detailed route
reopened the whole die (847 violations at 30% of its first pass after
6 minutes) and was stopped, so as to reach sign-off within the session.
**The three markers therefore stand in this layout.** The fix does not
change the global route, so the global-route stamp was renamed to the new
content key by hand rather than routing again; a fresh build reruns both.

Final database and sign-off
===========================

The routed database went through fill and the final stage (GDS, netlist)
from commit 79563b5. The views were not made. ``signoff run
signoff/frlt_top.toml`` on that final database (not recorded) failed on slack,
electrical, clocks, routing, levels and record; every other check passed, equivalence, LVS, IR drop, power and the
constraint checks included. The excerpt is in ``runs/frlt_top_route5_signoff.txt``.

* **slack**: setup -666.1 ps at SS in func (35 of 12,760 endpoints, 7.15 ns
  in all; -345 ps at TT, -125 ps at FF). The worst path runs from
  ``u_regs/select[45]`` to ``u_regs/resp_rdata[7]``: the select flop's QN
  drives 84.8 fF over eight loads, so it switches in 0.55 ns and the INVx1
  after it takes 0.99 ns. At global routing the same net was estimated far
  shorter. Hold -123.9 ps at SS in func and shift (2 to 50 endpoints), from
  ``u_regs/cmd_wdata[28]`` into ``u_regs/g_config[4].g_stored.stored[28]``,
  whose clock pin has 389 ps of slew at TT (the clocks check below).
  Output setup -16.6 ps on ``scan_out[15]`` from ``u_lane3/scan_out[3]``.
* **electrical**: slew over 320 ps on 86 pins at SS (worst 1.372 ns on
  ``u_regs/_10520_/B2``, a load of the same select net) and 49.8 fF on
  ``u_correct0/record_val0[3]`` QN against 46.1 fF.
* **clocks**: port-register skew on core_clk 62.8 ps at SS against 44.4 ps
  (26 of 147 port registers over), and clock-pin slew 389.4 ps at TT on six
  pins of one configuration word, ``g_config[4]``.
* **routing**: the three end-of-line keep-out markers above.
* **levels**: the partition's GDS had no sign-off run of its own in the same
  build folder (lane-signoff-3 judged it in the clean checkout's folder), and
  **record**: runs/signoff.csv holds the four-matcher top.

The rule deck passed (on 82 of the die's 408 windows, as the command draws
them), and so did gatesim and the mutants run, which still reports survivor 4,
the elastic buffer's read side left out of a core reset (a listed weakness).

The project's own checks ran on the same database with the sign-off run's
parasitics (``make -k checks-top``):

=====================  =======  =====================================================
Check                  Verdict  Figure
=====================  =======  =====================================================
Trigger latency        PASS     6,824.1 ps at SS (7 x 888.9 + 601.8), 6,576.7 ps at FF
                                (7 x 888.9 + 354.4), against 7,111.2 ps
Scan shift             PASS     20 chains, 2,202 cycles
SLVT share             PASS     14.8% of 33,413 cells
Channels, floorplan    PASS
Clock trees            FAIL     core_clk at SS: insertion 611.3 ps against 595, skew
                                239.8 ps against 100, slew 400.7 ps; all at the
                                registers of one leaf net of ``g_config[4]`` (three
                                registers over about 30 um behind a BUFx12). Every
                                rclk, hclk and the test clock's own tree passed.
Flat timing            FAIL     func setup -666.1 ps (SS), -124.6 ps (FF); hold
                                -123.9 ps (SS), -121.9 ps (FF); shift hold -123.9 ps
                                (SS, 93 endpoints), -121.9 ps (FF, 162 endpoints),
                                worst at the same ``g_config[4]`` registers
=====================  =======  =====================================================

The flat-timing report names only the worst endpoint of each group, so
whether any shift-mode hold miss inside the partitions is left was not read.

The ECO stage then ran on this database: it made 11 early core_clk leaf
drivers RVT, which left the earliest port register 49.1 ps ahead of the
mean (limit 44.4 ps), and its Vt repair took the worst setup slack from
-666.1 to -359.1 ps at SS in its own timing, with hold unchanged at
-121.6 ps at FF. No wire moved, so neither the detours nor the slow leaf net
changed.

A second ``signoff run`` on the database after the ECO stage (flow files
of commit 79563b5; not recorded) read: setup -359.1 ps at SS
(26 endpoints), -130.7 ps at TT and -12.0 ps at FF, all from
``u_regs/select[45]``; hold -106.0 ps at SS and -121.5 ps at FF, into the SI
pin of ``g_config[4].stored[28]``, whose clock arrives late through the slow
leaf net; core_clk port-register skew 62.7 ps at SS (``u_parse/cap_data[31]``
is the late one, which the ECO's swap of early leaves does not move); clock
slew and electrical as before.

The layout picture (``runs/frlt_top_layout.png``, drawn from this run's
final database) shows why: the top's own cells fill the north band only
from the west edge to about x 210 um, north of lanes 0 and 1 and the SRAMs,
while the band north of lanes 2 and 3 holds filler. The register file and
the matchers thus stay packed into about two thirds of the band, and their
long nets detour in the detailed route. The density target of 0.40 lowered
the peaks but did not pull the logic east.

Next
====

Spread the top's own logic over the whole north band before anything
else: a lower density target or a placement region per unit, read at
global routing by each register-file net's routed length against its
estimate, then the ECO stage for what remains, and ``make signoff``.
