============================================================
empty-run-1: release 1.2 from an empty build folder, partial
============================================================

``make -k signoff NUM_CORES=14 HANDOFF_RUN=empty-run-1`` ran on a fresh clone
of commit c1f8876 with an empty build folder, to see whether the committed
files rebuild release 1.2's layout. That layout was built in steps and on two
thread counts: the partition and the top's synthesis and floorplan in
signoff-run-5 (12 threads), the top's placement and tree in signoff-run-6 and
its global routing on in signoff-run-7 (14 threads). The run was stopped in
the top's detailed routing so that the session could end with its work
landed, so it gives no sign-off of its own.

What was compared with the signed-off build, stage by stage:

* Partition, to its views (about 33 minutes): the same placement (final HPWL
  30,981.9 um), global route (74,358 um, 118,662 vias), the same violation
  counts in every detailed-routing pass (4,600, 554, 384, 3, 1, 1, 0), the
  same ECO stage (4 cells faster, +15.2 ps setup and +14.0 ps hold in its own
  timing). Its netlist, its slow and fast Liberty views and its LEF are
  byte-identical to signoff-run-5's, and KLayout's layout comparison finds
  the GDS identical (the files differ in bytes only).
* Top, to global routing: the same placement (final HPWL 284,646.4 um, design
  area 18,243 um2), the same tree (6,825 hold buffers), and the same global
  route: the same seven clock nets split, 420,898 um of wire, 49.2 ps of
  worst estimated clock slew and 242.3 ps of data slew.
* Top, detailed routing: its first pass ended with 8,963 violations, as in
  signoff-run-7, and the run was stopped at 06:58 UTC, 1 h 24 min after its
  start, in the second pass.

So the partition of signoff-run-5, built on 12 threads, comes out the same on
14, and the top repeats signoff-run-6's and signoff-run-7's stages as far as
the run went. Detailed routing, the ECO stage, the views and the sign-off
steps were not run to the end here.
