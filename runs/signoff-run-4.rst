====================================================================
signoff-run-4: release 1.1 rebuilt by ``make signoff`` from a clone
====================================================================

This run rebuilt release 1.1 from a fresh clone of commit 6c454e8, whose
release files are those of signoff-run-3 (commit 6bad800) with the locked
limits' new outline goal, into an empty build folder, with
``make signoff NUM_CORES=14 HANDOFF_RUN=signoff-run-4``. It is the base of
release 1.2's ECO (runs/eco-run-1.rst). All 16 steps passed in one go, and
no step was made by hand.

=========  ==============================================================
Time       Event (UTC, 2026-12-25 and 26, from the build folder's files)
=========  ==============================================================
23:01:20   ``make signoff`` started on an empty folder.
23:20:29   The partition's GDS and views.
23:21:27   The top's synthesis.
23:41:29   The top's tree stage.
23:48:22   The top's global route.
01:29:25   Detailed routing done (1 h 41 min).
01:37:09   The top's ECO stage (Vt twins) and final report.
01:38:47   The top's views.
01:46:19   The partition's sign-off step: SIGNOFF PASS, 28 checks.
02:03:58   The top's sign-off step: SIGNOFF PASS, 30 checks.
02:19:58   Own checks and hand-off of both levels;
           ``make signoff: all 16 steps passed``.
=========  ==============================================================

The run took 3 h 19 min, 20 minutes more than signoff-run-3, because from
00:35 on the machine also ran the ECO's trial placements, its test-eco
function checks and, from 01:37, its first layout attempt.

The figures compared here equal signoff-run-3's, and both record checks passed against
runs/signoff.csv (17 of 17 items at the top). The top's worst setup is
+9.457 ps (func, SS) and its worst hold +5.008 ps (shift, FF), the die is
36,913 um2 against the locked goal of at most 37,100 um2, and the own checks
read as before: flat timing, clock trees, pin skew, trigger latency
(6,817.4 ps at SS, 6,580.4 ps at FF), Gray pointers, scan shift (20 chains,
2,202 cycles), SLVT share 14.4%, floorplan 53 of 53 and channels all pass.
At 14 threads the flow repeats exactly.
