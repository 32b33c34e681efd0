==========================================================
signoff-run-5: release 1.2, a new layout of both levels
==========================================================

Release 1.2 is release 1.1's RTL with the drop count that counts every
distinct lost sequence number, and with four repairs: a failed lane block is
read only with its own super-block, the marker hunt restarts its invalid count
at a sighting, a disabled lane shows no lock, and after a core reset the
elastic buffer reads nothing until its write side has been reset. The top's
functional SDC also bounds the core reset's path into the AHB slave to 400 ps,
and the clock-tree and latency checks judge more than before. Three of the
repairs change the partition, so both levels were laid out again from an empty
build folder, on 12 threads, partition first.

The partition
=============

The first partition (at commit 48eb5f4's RTL and constraints) routed clean, but
its sign-off failed two checks::

    FAIL  slack        29 of 30 items passed
          fail setup/func/SS: -0.028323 ns (at least 0), u_ebuf/rd_bin[1]$_SDFFE_PP0P_/QN
          to u_ebuf/dec_ctl[3]$_SDFF_PP0_/D; 2 of 2658 endpoints miss, by 0.03948 ns in all
    FAIL  crossings    9 of 10 items passed
          fail synchroniser/cfg_enable_q: u_align.block_lock to u_lock_sync.sync_stage1[1]:
          logic between stage 1 (u_lock_sync.sync_stage1[1]) and u_lock_sync.q[1] takes
          cfg_enable_q (a clear or an enable goes under gated_by)

The setup path runs from the read pointer through the entry mux and then
through ten BUFx2 hold buffers (about 380 ps) into the output register. They
come from the tree step's shift hold repair, which leaves ``scan_en`` free and
so also times the entries' functional paths into the output register between
the two test clock roots. In sign-off's shift timing at FF the same endpoint
keeps 56.9 ps of hold from its worst entry and 133.9 ps through the chain, so
the chain is longer than shift needs. The release 1.1 partition had the same
structure with +64.8 ps, so this is placement, not the RTL change.

The fix is a new scripted stage on the routed database (``make eco-lane``,
``flow/lane/eco.tcl``), which gives the cells of each functional setup miss
their faster Vt twin with the top's Vt procedures, so no wire moves::

    [INFO FLW-0984] before Vt repair: worst setup slack -28.3 ps at slow
    [INFO FLW-0984] before Vt repair: worst hold slack 14.0 ps at fast
    [INFO FLW-0984] after Vt repair: worst setup slack 15.2 ps at slow
    [INFO FLW-0984] after Vt repair: worst hold slack 14.0 ps at fast
    [INFO FLW-0989] partition Vt repair: 4 cells faster for setup

The lock synchronizer's clear by the lane enable is intended (a disabled lane
shows no lock), so it is listed under ``gated_by`` in the crossing entry. The
partition then passed its sign-off with ``--record``, which renewed its
figures in runs/signoff.csv (SIGNOFF PASS, 27 checks).

=======================  ===================  ===================
Partition                release 1.1          release 1.2
=======================  ===================  ===================
Synthesized cells        12,809               12,657
Die                      3,302.5 um2          3,235.8 um2
Cell area                1,817.1 um2          1,802.7 um2
Setup (sign-off)         +37.2 ps             +15.2 ps
Hold (sign-off)          +13.6 ps             +13.7 ps
Mutants (all, control)   30 of 30, 20 of 20   29 of 30, 20 of 20
=======================  ===================  ===================

The new partition survivor is the write pointer synchronizer's reset value,
which the read side's wait for the write side now hides at the rated clocks
(the specification, section Mutants).

The top
=======

The top was built on the new partition's views (``make signoff
NUM_CORES=12``), with the partition now 52.4 um tall in place of 53.5 um, so
the floorplan script drew a die of 330.9 x 110.4 um. Global route ended with no
overflow and -20.2 ps at SS after repair (the register file's word clock
gates), as in earlier runs. Detailed routing took 64 passes in 1 h 45 min::

    [INFO DRT-0199]   Number of violations = 9494.
    [INFO DRT-0199]   Number of violations = 846.
    [INFO DRT-0199]   Number of violations = 413.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 4.     (passes 4 to 64)

The four markers are M4 spacing between each SRAM's ``rdata_out[0]`` pin and
the PLL keep-out's obstruction, which ends at y = 27.540 um::

    violation type: Metal Spacing
      srcs: obstruction: ... net:sram_read_data\[0\]
      bbox = (146.4240, 27.5400) - (146.5200, 27.6000) on Layer M4

The floorplan script stands each SRAM on the first M4 track phase above the
keep-out. With this die that put the SRAMs 12 nm above it, and their lowest
pins (48 nm above the macro edge) 60 nm from the obstruction, against M4's
72 nm spacing to wide metal. The pins are fixed, so no routing can clear it,
and the route stage's repair step, which reroutes the named nets, restarted
the router over the whole die (1,082 violations at half of its first pass
after 15 minutes) and was stopped. The floorplan script now keeps the lowest
pins at that spacing (commit d3c45f8, SRAMs at y 27.600 in place of 27.552),
and a new top from it had reached detailed routing when the session ended, so
it is not part of this record.

To judge everything else, the router's database with the four markers was
taken through fill, the final report, the ECO stage and the views in a copy
of the build folder, with the route stage's stamp made by hand. The ECO stage
read::

    [INFO FLW-0984] before Vt repair: worst setup slack -24.4 ps at slow
    [INFO FLW-0984] before Vt repair: worst hold slack -0.3 ps at fast
    [INFO FLW-0984] after Vt repair: worst setup slack 13.8 ps at slow
    [INFO FLW-0984] after Vt repair: worst hold slack 5.5 ps at fast
    [INFO FLW-0985] Vt repair: 3 cells faster for setup, 6 slower for hold

Its first sign-off run also failed ``electrical``: 27 pins over Liberty's
320 ps of slew at SS, 24 at TT and 35 at FF, on two nets. One is a write-data
bit of the register file that a BUFx10 drives to 88 registers (355 ps at FF),
the other a transport wire of lane 3's buffer writer behind an INVx1
(343 ps at SS). The ECO stage now has a data-slew pass that gives such drivers
faster twins (commit 150627e). A trial of the stage on the copy's routed
database, after the sign-off below, fixed the transport wire but not the
fanout, since the BUFx10 is already LVT and its input stage gains little::

    [INFO FLW-0979] data slew: 2 nets over 300.0 ps
    [INFO FLW-0980] data slew: 4 cells faster, 1 nets still over 300 ps, worst 353.1 ps
    [INFO FLW-0984] after slew repair: worst setup slack 13.8 ps at slow
    [INFO FLW-0984] after slew repair: worst hold slack 5.5 ps at fast

That net needs a stronger driver or a split load before routing, which
repair_design at global route gives with a slew margin. The trial's database
was not signed off. A first try to rerun the ECO stage in the copy with
make started a new top from the floorplan, because the stage keys had followed
the floorplan fix, and was stopped in detailed routing. The copy's final
database, GDS, netlist and views, which the sign-off below read, date from
before it.

Sign-off and own checks
=======================

The copy's sign-off steps ran at commit 150627e (runs/frlt_top_signoff_run5.txt).
The partition's sign-off step passed with 28 checks, and its own checks (clock
trees, Gray pointers, scan shift, SLVT share) passed. The top passed 27 of its
30 checks, with +43.0 ps of setup (func, SS), +5.45 ps of hold (FF), 1.86% of
IR drop and 74.3 mW, and failed routing and electrical as above and record,
whose figures moved from release 1.1's (setup +43.0 ps against +9.5 ps,
21,920 synthesized cells against 21,241). Its own checks passed flat timing
(+10.1 ps setup at SS, +5.5 ps hold at FF), pin skew, trigger latency (7
register stages counted in the database, 6,847.0 ps at SS), scan shift (20
chains), SLVT share (15.3%), the floorplan (53 of 53) and the channels.

The clock-tree check, which now holds every corner and mode, failed one row::

    SS     shift  test_clk   11276    711.5    799.7    752.1    88.2  19155     66.8  FAIL slew 66.8 > 60 at u_core_mux/_4_/B (2 pins over)

The test clock's own leg to the core clock mux carries 66.8 ps at SS, against
52.2 ps at TT, which the check held alone before. The ECO stage's clock-slew
pass times only the functional clocks, so it never saw this net. The fix is
the same pass in the stage's shift session. It was not written in this run.

=====================  ==================  ==================
Top                    release 1.1         release 1.2
=====================  ==================  ==================
Die                    36,913 um2          36,543 um2
Setup (sign-off)       +9.46 ps            +43.0 ps
Hold (sign-off)        +5.01 ps            +5.45 ps
Routing markers        0                   4
Pins over 320 ps slew  0                   27 at SS, 35 at FF
Tree slew, SS (worst)  57.5 ps             66.8 ps
Trigger latency, SS    6,817.4 ps          6,847.0 ps
=====================  ==================  ==================

Not checked in this run: the release runs (``--release``), since the top is
not signed off, and the top's hand-off views were written but not compared
with release 1.1's.
