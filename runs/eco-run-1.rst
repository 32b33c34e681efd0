=================================================================
eco-run-1: release 1.2, the drop-count ECO on signoff-run-4's top
=================================================================

Release 1.2 changes one register's count. In release 1.1 ``CNT_DROPPED``
rises by at most one in a cycle, for the lowest-numbered lane that loses a
block. In release 1.2 it rises by the number of distinct lost sequence
numbers of the cycle that differ from the one the deskew remembers, 0 to 4.
``dropped``, ``ERRORS``, ``STATUS.aligned`` and ``last_seq`` are unchanged.
The specification gives the rule (section Drop count) and the interface
specification both releases' outcomes (section Delivery and drops).

The change is made as an ECO on signoff-run-4's routed top, which is release
1.1 rebuilt from a clean clone. Release 1.1's RTL, bench, constraints and
scripts stay as they are. ``eco/drop_count/`` holds the RTL, bench and model
patches, and ``make eco-drop-count`` applies them to a copy of the project,
synthesizes the copy's top on release 1.1's partition views, extracts the
fan-in cones of the 38 changed registers from the new netlist
(``flow/eco/cones.tcl``) and runs ``flow/eco/functional.tcl`` on a copy of
release 1.1's final database. The partition is not touched.

Function
========

``make test-eco`` ran on the patched copy at commit 4b7b10d, whose patches are
those of this release. Every step passed, in 24 min 37 s on two
pinned cores while signoff-run-4 shared the machine.

==========================================  =====================================
Check                                       Result
==========================================  =====================================
Model self-test, generated cases            passed, cases match the generator
Four-state simulation (Icarus)              XCHECK PASS
Sign-off lock, design                       1 of 1, 14 of 14
Sign-off bench (eight runs, drops added)    17 of 17, 96 Gb/s line rate
Sign-off coverage                           3 of 3
Sign-off mutants                            28 of 30 and 19 of 20 (bars 85% and
                                            70%), the three survivors of 1.1
==========================================  =====================================

On release 1.1's RTL the patched bench's drops run fails with

    BENCH FAIL at 1594.000 ns: drops after super-block 15637: CNT_DROPPED rose by 2, expected 3

and the errors run, whose uncorrectable pass now expects the model's count,
with ``uncorrectable: CNT_DROPPED rose by 1, expected 2``. Both pass on the
patched RTL.

Goals
=====

The ECO's own targets are goals on the frozen figures in
``signoff/frlt_top_eco.toml``, set before the layout ran from the new
netlist's cones.

==============  =====  ==============================================================
Figure          Goal   Why
==============  =====  ==============================================================
cells_added     320    239 cone gates and 6 registers, and 75 for repair buffers
cells_removed   130    93 gates in release 1.1's cones of the same registers,
                       ``dropped_q``, and buffers that the routed top put on them
cells_moved     0      every start cell is locked around legalization
cells_resized   0      every start cell is dont_touch in repair
nets_rerouted   700    239 new nets, 84 nets into the cones, the removed gates'
                       inputs, scan, clock and enable nets, repair buffers' nets
==============  =====  ==============================================================

Trials and what failed on the way
=================================

The layout script was first tried on this build's placed and post-tree
databases, with the routing steps left out, while the top was still being
routed. Each try stopped on something that the next one fixed:

* ``repair_design`` stopped with RSZ-3006, since it can't put a buffer in
  front of a dont_touch load (``count_dropped[1]/D``). Start cells with a pin
  on a new net now stay free, and their sizes are put back afterwards.
* ``repair_timing -setup`` stopped with ODB-0373 when a move would join a pin
  to a dont_touch net. repair_timing has no endpoint list, so hold is now
  mended by a buffer of the flow's hold kind in front of each ECO endpoint
  below the 15 ps margin, and setup is reported.
* ``check_placement`` failed its padding check (DPL-0033) on start cells that
  earlier stages legalized under other padding. Padding is now left out of
  the check.
* ``repair_design`` stopped again (RSZ-3006) on an old ``scan_en`` net, since
  it repairs every net. Old nets are now dont_touch while it runs.

On the post-tree trial the sign-off command's frozen check passed 7 of 7
items against that database, with the generated except list (7 clock-tree
and 99 placement changes allowed), and its equivalence check proved all 5,927
registers, 175 outputs and 912 macro inputs of the trial's netlist equal to
the new synthesis, with scan_en at 0.

The first run on the routed top (8 threads) was stopped in detailed routing
after 20 minutes. The router rips up and routes again every net that has
route guides, and the database holds guides for every net, so it was routing
the whole top (track assignment of 275,672 wires, 2,100 violations at 30% of
its first pass, as in a full route). ``nets_rerouted`` would have broken its
goal. ``functional.tcl`` now clears the guides of every net but the 360 it
reroutes.

The layout run
==============

The second run started at 02:09 on signoff-run-4's final top with 12
threads (``make eco-drop-count NUM_CORES=12`` in a clone at commit 7ca6ac2
whose build folder links signoff-run-4's partition and top). Everything up to
detailed routing took under three minutes:

==========================================  ====================================
Step                                        Result
==========================================  ====================================
Changed registers                           38: 32 ``count_dropped``, 3
                                            ``drop_count_q`` and 3 ``drop_count``
Registers added, removed                    6 added (scan flops), ``dropped_q``
                                            removed
Cells added, removed by the patch           245 added, 99 removed (the register
                                            and 98 gates that drove nothing)
Scan                                        ``drop_count_q`` takes ``dropped_q``'s
                                            place in its chain, ``drop_count``
                                            follows ``u_deskew/drop_event[0]``
Legalization                                start cells locked; the new cells
                                            moved at most 1.8 um
Inputs moved to a nearer buffer-tree net    87
Slew and fanout repair                      2 buffers on 1 net (the 226 um net
                                            from ``u_deskew`` to ``u_regs``)
Start cells resized                         0
Hold buffers at the ECO's endpoints         0 (worst ECO hold +26.4 ps at FF,
                                            ``drop_count_q[2]/SI``)
Worst ECO setup (placement parasitics)      +23.7 ps at SS, ``drop_count_q[2]``
                                            to ``count_dropped[8]``
Cells added after repair                    247
Nets routed again                           360; guides cleared on the other
                                            34,499 nets
==========================================  ====================================

The worst ECO setup path runs through an AO221 that drives 21 loads with a
211 ps slew at SS. The limit is the kit's 320 ps, so repair leaves it, and
no routed or extracted figure exists for it yet. Release 1.1's worst top
setup, +9.46 ps at sign-off, is set elsewhere (``u_regs/perform`` to a clock
gate) and is not measured alike.

Detailed routing keeps the held wires but still works over the whole die in
every pass, because each pass checks every region. Its first pass took 29 min
42 s and left 5,840 violations (spacing and shorts on M1 to M6), and the wire
grew from 370,371 um to 378,859 um.
The second pass took 32 min 19 s and left 3,034. Shorts fell from 1,384 to
73, but metal spacing on M1 stayed at 1,169 and on M2 fell only from 1,728 to
1,676. No signal is routed on M1, and the router may not move the held
wires, so we read those as conflicts between the held wires and the cells'
pins as this session's pin access sees them, which later passes can't clear.
We did not confirm that reading marker by marker: a rerun of the layout at
10 threads, meant to write the router's marker report after two passes,
reproduced the first pass exactly (5,840 violations) and was stopped in its
second pass before the report was written, to land the release. The run was stopped at
03:15 in its third pass, to leave the machine to the test command before the
release was landed.

==============================  ===================  ===========================
Figure                          Release 1.1          Release 1.2 (eco-run-1)
==============================  ===================  ===========================
Worst setup                     +9.46 ps (sign-off,  +23.7 ps at the ECO's
                                func SS)             endpoints, placement
                                                     parasitics; not signed off
Worst hold                      +5.01 ps (sign-off,  +26.4 ps at the ECO's
                                shift FF)            endpoints, placement
                                                     parasitics; not signed off
Top cells (placed, own)         34,439               34,439 + 247 - 99 = 34,587
                                                     before routing
Synthesized top cells           21,241               21,407
Router violations               0                    3,034 after pass 1
==============================  ===================  ===========================

Run times: synthesis of the patched copy 1.5 min, cone extraction 12 s,
placement and repair under 3 min, detailed routing stopped after 66 min.

What stays open
===============

Release 1.2 is not signed off, and release 1.1 stays the signed-off design.
Every sign-off check that needs the ECO's final database stands in
``signoff/pending`` under ``frlt_top_eco``, so do the own checks, the hand-off
views, the layout picture with the changed cells marked and the worst-path
excerpts, none of which exists yet. The ECO's goals were not measured by the
frozen check on a final layout. The figures above, 247 added, 99 removed,
none moved or resized and 360 nets to route, are the script's own count.

The next attempt keeps the held wiring out of the router's reach, as a
metal-only ECO does: in a scratch session the held nets become special nets
with their shapes as special wiring, the 360 nets are routed there, and their
wiring is spliced back. The first step is to confirm on this build that the
M1 and M2 spacing markers involve held wires, since the fix rests on it.

