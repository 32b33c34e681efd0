# Hula-FRLT

Hula-FRLT is the HDMI fixed-rate-link decode and trigger block of a protocol analyzer's acquisition ASIC. It takes the
four FRL lanes of one analyzer input (36-bit words at up to 24 Gb/s a lane, each on its own recovered clock), finds each
lane's character and block boundaries, decodes the 16b/18b code, descrambles it and corrects its RS(255,251) codewords.
It then deskews the four lanes through four SRAM double buffers and delivers a 128-bit corrected packet stream to capture
memory, while ten masked matchers and a trigger sequencer drive a trigger pulse with an event code. Configuration is
AHB-Lite. It is built in ASAP7 at 1.125 GHz as two levels: the lane partition `frlt_lane`, hardened once and placed four
times, and the top `frlt_top` with the four partitions, four `fakeregfile_128x64` SRAMs and the shared logic.

![The routed top](runs/frlt_top_layout.png)

*The ten-matcher top as routed (332.6 x 111.0 um, core 330.5 x 108.8 um): the four partitions on the south edge, the
PLL keep-out between lanes 1 and 2, the four SRAMs above it as two mirrored pairs, and the shared logic north of them,
spread over the band at a placement density of 0.28. Power straps are hidden. Run signoff-run-3, final database after
the ECO stage, commit 6bad800 (the picture is byte for byte the one that signoff-run-2 drew).*

**Status.** Release 1.1 is the signed-off design. signoff-run-3 ran `make signoff` from a fresh clone of commit 6bad800
into an empty build folder, on 14 threads, in one go and untouched: both levels to GDS, the top's ECO stage, `signoff
run` at both levels (SIGNOFF PASS, partition 28 checks, top 30), every own check on the routed layouts (the clock trees
at every corner and mode, flat timing of the top with its four partitions in both modes at SS and FF, the partition pin
skew in shift, the trigger latency, the Gray pointers, scan shift, the SLVT share, the floorplan and channels) and the
hand-off of both levels. All 16 steps passed in 2 h 59 min. The release runs (`--release`) of both levels followed on
the same build at commit 7321151, which only empties the pending list (SIGNOFF PASS at both levels, 28 and 30 checks).
This is release 1.1 (tag v1.1, at commit 7321151); release 1.0 (tag v1.0) stays as recorded in runs/signoff-run-1.rst.
signoff-run-4 rebuilt it from a fresh clone of commit 6c454e8, which adds only the locked outline goal: all 16 steps
passed again with the same figures (runs/signoff-run-4.rst). The RTL has ten matchers and RTL freeze stands at commit
8ac21ba.

Release 1.2 is a functional ECO on release 1.1's routed top: `CNT_DROPPED` counts every distinct sequence number lost
in a cycle, up to four, instead of the lowest-numbered lane's alone. It is **not signed off**. Its RTL, bench and model
patches pass the sign-off command's lock, design, bench, coverage and mutant checks on the patched copy (`make
test-eco`, 28 of 30 and 19 of 20 mutants), and the new drops run fails on release 1.1's RTL. Its layout (eco-run-1, on
signoff-run-4's top) placed and repaired the 247 new cells and removed 99, but its detailed routing, which works over
the whole die in every pass, did not converge (3,034 violations after its second pass, with M1 and M2 spacing
markers not falling) and was stopped, so there is no final database, and every
check that needs one stands in `signoff/pending` under `frlt_top_eco`. No tag v1.2 was made. The run record is
runs/eco-run-1.rst.

What else stays open is the list of weaknesses below, none of which fails a check of release 1.1.

## Targets and measured results

All figures are from signoff-run-3 (commit 6bad800, from an empty build folder in one go), its sign-off runs and own
checks, except where a row names another run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff-run-3 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | signoff-run-3 | met |
| Release runs (`--release`) | SIGNOFF PASS at each level | SIGNOFF PASS, partition 28 checks, top 30 | 7321151 on signoff-run-3 | met |
| `make signoff` from an empty folder in one go | every step passes | all 16 steps passed in one go, 2 h 59 min on 14 threads | signoff-run-3 | met |
| Partition outline | at most 3,320 um2 | 3,302.5 um2 | signoff-run-3 | met |
| Top outline | at most 37,100 um2 (goal on die_area_um2 in the locked limits) | die 36,913 um2 (332.64 x 110.97 um), core 35,960 um2; `signoff run signoff/frlt_top.toml --only lock` passes with the goal | signoff-run-3; lock at 6c454e8 | met |
| Partition setup, hold (sign-off, all modes and corners) | no negative slack | +37.2 ps, +13.6 ps | signoff-run-3 | met |
| Top setup, hold (sign-off, both modes, SS, TT, FF) | no negative slack | +9.46 ps (func, SS), +5.01 ps (shift, FF) | signoff-run-3 | met |
| Flat timing, top with four partitions (own script) | no negative slack | every group passes; worst func setup +9.5 ps (SS), shift hold +5.0 ps (FF) | signoff-run-3 | met |
| Partition pin skew in shift (own script) | the 110 ps that the partition states | 79.2 ps at SS, 61.6 ps at FF (late against early, with derates) | signoff-run-3 | met |
| core_clk port-register skew (sign-off) | 44.4 ps | 30.6 ps at SS (0 of 147 over) | signoff-run-3 | met |
| core_clk insertion and skew, top pin to every register (own script) | 595 ps, 100 ps | 470.1 ps, 87.1 ps at SS | signoff-run-3 | met |
| hclk skew, top (own script) | 80 ps | 2.8 ps at SS (3.0 ps at TT, 3.2 ps at FF), 88 registers | signoff-run-3 | met |
| Clock-tree slew, top (own script, every tree pin at SS, TT and FF in func and shift) | 60 ps | 57.5 ps at SS (54.5 ps at TT) | signoff-run-3 | met |
| Trigger latency (register stages from the SRAM read counted in the top's netlist, plus routed output path) | 8 core cycles, 7,111 ps | 7 stages + 595.1 ps = 6,817.4 ps (SS); 6,580.4 ps (FF) | signoff-run-3; stages on the synthesized top at 61777b6 | met |
| Static IR drop, top | 2.5% | 1.64% (estimate, SRAMs at 5 mW each) | signoff-run-3 | met |
| Static IR drop, partition | 0.5% | 0.41% | signoff-run-3 | met |
| rclk insertion, skew in the partition | 350 ps, 80 ps | 179.8 ps, 18.9 ps (SS) | signoff-run-3 | met |
| Clock-tree slew, partition (own script, every tree pin at SS, TT and FF in func and shift) | 60 ps | 41.9 ps (SS, core_clk's tree; rclk's 38.7 ps) | signoff-run-3 | met |
| Gray pointer bits | 500 ps, 100 ps spread | 397.0 ps, 40.8 ps (SS); 195.4 ps, 14.0 ps (FF) | signoff-run-3 | met |
| SLVT share | at most 25% a level | 17.5% partition; 14.4% top | signoff-run-3 | met |
| Scan chains flushed (own simulation) | every chain | 4 of 4 on the partition; 20 of 20 on the top | signoff-run-3 | met |
| Mutants (sign-off, on the RTL) | bars 85% and 70% | partition 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | signoff-run-3 | met |
| The top's surviving mutants (partition bench, `make test`) | a test that catches each | 3 of 3: two by the partition bench at its ports; the inverted rclk mux by flat timing on a netlist copy, at no port | make test; signoff-run-3 netlist | met, outside the sign-off count |
| Sustained line rate (bench) | at least 96 Gb/s | 96 Gb/s (payload 93) | signoff-run-3 bench | met |
| Starting utilization | 54% partition, 52% top | 53.8%, 52.0% | floorplans of signoff-run-1 | met |
| `make signoff` again, from a fresh clone | every step passes | all 16 steps passed, figures as signoff-run-3's | signoff-run-4, 6c454e8 | met |
| Release 1.2 function checks (sign-off, on the patched RTL) | pass, mutant bars 85% and 70% | lock, design 14 of 14, bench 17 of 17, coverage 3 of 3, mutants 28 of 30 and 19 of 20 | `make test-eco` at 4b7b10d | met |
| Release 1.2 drops run | fails on release 1.1's RTL, passes on 1.2's | fails on 1.1 (`CNT_DROPPED rose by 2, expected 3`), passes on 1.2 | `make test-eco` and bench runs of both RTLs | met |
| Release 1.2 ECO goals (cells added, removed, moved, resized; nets rerouted) | at most 320, 130, 0, 0, 700 | before routing, by the ECO script's own count: 247, 99, 0, 0, 360 (not measured by the frozen check) | eco-run-1 | open |
| Release 1.2 sign-off, top (`signoff/frlt_top_eco.toml`) | SIGNOFF PASS | not run: detailed routing of the ECO did not converge (3,034 violations after two passes), so there is no final database | eco-run-1 | open |
| Release 1.2 timing, own checks and hand-off | no negative slack, every own check | not run; at the ECO's endpoints on placement parasitics +23.7 ps setup (SS), +26.4 ps hold (FF) | eco-run-1 | open |

Figures that rest on the typical-only SRAM view are estimates: every top timing figure that involves an SRAM path, and
the SRAMs' 5 mW each in the power (74.2 mW) and the drop. At ten matchers the partition holds 14,830 placed cells and
the top 34,439 of its own at the final stage, so the placed total is about 93,800 against the 111,000 that the
requirements estimate (see the specification, section Size and matcher count). No logic was added to reach a size.

## Weaknesses

These are known and listed, with the figures that measure them (the specification, section Verification, holds the
mutant results):

* About 49% of three-error codewords miscorrect, and the marking of such words catches only most of them.
* The marker hunt follows one candidate, so a false K0 ahead of the marker can starve it.
* Detection of a bit slip takes about 1.5 blocks.
* Three mutants of the top's run survive, each with no test at the ports that can tell it apart: the tag of waiting
  cut records in `frlt_rs_search` (two wait only with the core clock slower than the lane clock, and the wrong tags
  name blocks that the top has already discarded), the elastic buffer's read side left out of a core reset (its stale
  reads end 21 cycles into the 64-cycle minimum reset), and an inverted rclk mux (a 50% duty cycle puts the falling edge
  inside the data's valid window). The partition's own run catches all 30 of its mutants. The partition testbench
  (`tb/frlt_lane_tb.sv`, run by `make test`) catches the first two at the partition's own ports, and the flat timing
  check stops on a copy of the final netlist with that mux inverted, since the top's constraints refuse a clock that
  reaches every register inverted. The sign-off mutant check counts only the top's bench, so all three stay survivors
  there.
* The elastic buffer's write side sees a core reset only through its rclk, so a core reset while rclk is stopped would
  leave the pointers mismatched; no run stops rclk.
* A word-0 miscorrection does not reach `cap_err`, since word 0 never reaches the capture port.
* An arm write in the trigger cycle or the two cycles after it keeps `trig_pulse` but clears `SEQ_STATUS` bit 9, and any
  `SEQ_CTRL` write loses a hit of the current level in the same cycle.
* In release 1.1, when two lanes drop different sequence numbers in the same cycle, only one is counted. Release 1.2
  counts each distinct number of the cycle, but the deskew still remembers one number, so a number lost again by
  another lane in a later cycle can be counted twice, and a cycle in which lane 0 loses the remembered number and
  another lane a new one raises `CNT_DROPPED` without setting `ERRORS[4]` (the specification, section Weaknesses).
* A fourth waiting failed record in `frlt_rs_search` would be dropped silently; the specification argues it cannot occur.
* The RTL top ties `scan_out` low, and the flow wires the chains.
* The committed SDC needs the sign-off command's `sdc.tcl` for the mean clock arrival; the hand-off SDC is written from
  the final database with those arrivals as numbers.
* The stock ASAP7 ICG Liberty disables the clock gate's rising arc when `scan_en` holds SE high, so an STA that reads the
  kit's file leaves every register behind a gate untimed in shift. The project's own scripts read a run-time copy
  without that condition, and the hand-off says which line to drop.
* The top's slow and fast views time the SRAM at typical, and the top's hold margin at FF is thin (+5.01 ps in shift on
  signoff-run-3, the ECO stage's 5 ps margin on an AHB-to-core path; +5.7 ps in function).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the reference model's self-test and case check, the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL of both levels (the partition's mutants included), the four-state simulation, the partition
testbench at the partition's own ports with its two mutant trials (`scripts/lane_bench.sh --mutants`), the partition through
global placement with its floorplan and scan check, and the early sign-off runs of both levels (the top on a netlist
synthesized against a pins-only view of the partition, since CI builds no partition views). It took 16 minutes (964 s)
on a clean checkout of commit de9024d with an empty HOME, and passed again in about 17 minutes at commit c1b69b3 and in 14 minutes at 4a70381 and at dcf4d63 (with the partition testbench). The top's floorplan check (`make check-floorplan-top`) needs
the partition's views and runs outside CI.

`make abstract-lane` builds the partition to GDS and its views, and `make final-top eco-top views-top` builds the top.
Every stage is redone when the content of its inputs changes, whatever the file dates, and every result is rebuilt from
the committed files into `build/`. The thread count is `NUM_CORES` (6 by default); results repeat exactly only at a
fixed count, and signoff-run-1 to signoff-run-3 ran every stage on 14. After global placement the top splits every clock gate whose
registers spread wider than 30 um into regional copies (`flow/top/icg_clone.tcl`). Its clock-tree stage puts a repeater
halfway to every clock cell more than 48 um from its driver, builds the test clock's own tree to the six clock muxes and
balances it in shift (`flow/top/cts_hook.tcl`, `flow/top/shift_balance.tcl`). Its global routing takes less of M2 to M4
than the platform's default (`flow/top/fastroute.tcl`) and routes in full after each repair (`flow/top/grt_hook.tcl`).
The ECO stage on the routed top gives Vt twins, which move no wire, to the drivers of slow clock nets, to the clock
cells of core_clk's early and late tails until its registers spread over at most 84 ps at SS, and to the clock cells of
port registers more than 38 ps from the mean arrival, and then mends the last setup and hold misses the same way
(`flow/top/eco.tcl`). A second pass in shift mode mends shift hold by slowing cells of the AHB slave, whose registers
run at hclk in function (`flow/top/eco_shift.tcl`).

`make signoff` rebuilds both levels from a clean checkout, runs `signoff run` on each level into `build/signoff/`, runs
the project's own scripts on the routed layouts into `build/checks/`, and collects the hand-off views of each level into
`build/handoff/` (GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, the SDC of both modes written from
the final database and read back in a fresh OpenSTA session, the Gray pointer and trigger latency reports, and a
MANIFEST). On 14 threads the partition takes about 20 minutes to its views, the top about 2 hours to its views (1 h 37 min of it in detailed routing), and the sign-off steps, checks and hand-off about 35 minutes in series; signoff-run-3 took 2 h 59 min in all. `make -k signoff` runs every step and ends by naming each step that
did not pass. Only SIGNOFF PASS counts as passed. Note that the flow's own makefile clears `MAKEFLAGS`, so `make -n` on a
flow target builds for real; only `make -n signoff` is guarded.

Release 1.2 is a functional ECO on release 1.1's routed top, and its RTL, bench and model changes are patches in
`eco/drop_count/`. After `make signoff`, `make eco-drop-count` applies them to a copy of the project, synthesizes the
copy's top, copies the changed registers' fan-in cones into release 1.1's final database, removes the gates that no
longer drive anything, places the new cells with every other cell locked, reroutes only the nets whose pins changed
and writes the GDS and views (`flow/eco/`). Its routing step did not converge in eco-run-1, so the stages after it
have not yet run on a real ECO layout. `make signoff-eco` then runs `signoff run signoff/frlt_top_eco.toml`,
the top's own checks and its hand-off on that layout, into `build/signoff_eco/`, `build/checks_eco/` and
`build/handoff_eco/`, and `make release-eco` runs the release bars. `make test-eco` runs the patched copy's model
self-test, four-state simulation and the sign-off command's function checks. The partition is release 1.1's.
`make test-eco` stays out of `make test` and CI: it took 25 minutes on two cores of a busy machine, and `make test`
already takes 14 of CI's 20-minute aim.

## Tools the project needs

* `signoff`, the installed sign-off command, which judges every level (`signoff run signoff/frlt_lane.toml`,
  `signoff run signoff/frlt_top.toml`). Only its SIGNOFF PASS counts as signed off.
* OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD and OpenSTA.
* Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3.
* KLayout for the layout pictures.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench `frlt_tb`, partition testbench `frlt_lane_tb`, four-state and scan benches, cell and SRAM simulation models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes and the generated Gray pointer table |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations, hooks and floorplan scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |
