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
spread over the band at a placement density of 0.28. Power straps are hidden. Run signoff-run-1, final database after
the ECO stage, flow files of commit c40b61e.*

**Release 1.0 (tag v1.0).** Its figures come from signoff-run-1, built by `make signoff` with the flow files of commit c40b61e
(checks at 78c5644), and the release runs at commit f43e075. Both levels give SIGNOFF PASS (partition 28 checks, top 30),
and so do the release runs (`signoff run signoff/NAME.toml --release` at each level, the record check compared with
runs/signoff.csv). Every own check passes on the routed layouts: the clock trees at every corner and mode, flat timing of
the top with its four partitions in both modes at SS and FF, the trigger latency, the Gray pointers, scan shift, the
SLVT share, the floorplan and channels, and the hand-off of both levels. Two items stay open in `signoff/pending`. The routed top delivers test_clk to a partition's two clock pins up to 94.2 ps
apart at SS (late against early, with derates) against the 85 ps that the partition's shift constraints state, although
flat timing of the real paths passes. And `make signoff` did not run from an empty build folder in one go. It stopped twice in the top's global-route stage and
once on a 0.1 ps hold miss, and the ECO stage and one check were made again after fixes to their scripts, each time in
the same build folder with the earlier stages reused by content key. The design is therefore not signed off,
which needs one such run to pass every step in one go with nothing pending. The RTL has ten matchers and RTL freeze stands at commit 8ac21ba. The run record is
runs/signoff-run-1.rst.

## Targets and measured results

All figures are from signoff-run-1 (flow files of commit c40b61e), the sign-off runs and own checks of its
`make signoff` and the release runs at commit f43e075, except where a row names another run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff-run-1 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | signoff-run-1 | met |
| Release runs (`--release`) | SIGNOFF PASS at each level | SIGNOFF PASS, partition 28 checks, top 30 | f43e075 on signoff-run-1 | met |
| `make signoff` from an empty folder in one go | every step passes | all 15 steps pass, but not in one go (see above) | signoff-run-1 | open |
| Partition outline | at most 3,320 um2 | 3,302.5 um2 | signoff-run-1 | met |
| Top outline | stated at hand-off | die 36,913 um2 (332.64 x 110.97 um), core 35,960 um2 | signoff-run-1 | stated |
| Partition setup, hold (sign-off, all modes and corners) | no negative slack | +58.7 ps, +12.4 ps | signoff-run-1 | met |
| Top setup, hold (sign-off, both modes, SS, TT, FF) | no negative slack | +6.18 ps (func, SS), +5.08 ps (FF; its worst path ends at an SRAM, an estimate) | signoff-run-1 | met |
| Flat timing, top with four partitions (own script) | no negative slack | every group passes; worst func setup +6.2 ps (SS), shift hold +5.1 ps (FF) | signoff-run-1 | met |
| Partition pin skew in shift | stated and met | 85 ps stated (late against early, with derates); the routed top delivers up to 94.2 ps at SS and 65.6 ps at FF; flat shift timing passes (+19.0 ps SS, +5.1 ps FF) | signoff-run-1 | open (SS) |
| core_clk port-register skew (sign-off) | 44.4 ps | 30.3 ps at SS (0 of 147 over) | signoff-run-1 | met |
| core_clk insertion and skew, top pin to every register (own script) | 595 ps, 100 ps | 474.5 ps, 84.8 ps at SS | signoff-run-1 | met |
| Clock-tree slew, top (own script, every tree pin) | 60 ps | 50.4 ps at TT | signoff-run-1 | met |
| Trigger latency (bench cycles plus routed output path) | 8 core cycles, 7,111 ps | 7 cycles + 578.3 ps = 6,800.6 ps (SS); 6,563.4 ps (FF) | signoff-run-1 | met |
| Static IR drop, top | 2.5% | 1.64% (estimate, SRAMs at 5 mW each) | signoff-run-1 | met |
| Static IR drop, partition | 0.5% | 0.40% | signoff-run-1 | met |
| rclk insertion, skew in the partition | 350 ps, 80 ps | 179.9 ps, 19.0 ps (SS) | signoff-run-1 | met |
| Clock-tree slew, partition (every corner and mode) | 60 ps | 41.9 ps (SS) | signoff-run-1 | met |
| Gray pointer bits | 500 ps, 100 ps spread | 337.1 ps, 22.4 ps (SS); 167.0 ps, 11.4 ps (FF) | signoff-run-1 | met |
| SLVT share | at most 25% a level | 17.9% partition; 14.7% top | signoff-run-1 | met |
| Scan chains flushed (own simulation) | every chain | 4 of 4 on the partition; 20 of 20 on the top | signoff-run-1 | met |
| Mutants (sign-off, on the RTL) | bars 85% and 70% | partition 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | signoff-run-1 | met |
| Sustained line rate (bench) | at least 96 Gb/s | 96 Gb/s (payload 93) | signoff-run-1 bench | met |
| Starting utilization | 54% partition, 52% top | 53.8%, 52.0% | floorplans of signoff-run-1 | met |

Figures that rest on the typical-only SRAM view are estimates: every top timing figure that involves an SRAM path, and
the SRAMs' 5 mW each in the power (73.7 mW) and the drop. At ten matchers the partition holds 14,471 placed cells and
the top 33,662 of its own at the final stage, so the placed total is about 91,500 against the 111,000 that the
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
  inside the data's valid window; only static timing sees it). The partition's own run catches all 30 of its mutants.
* The elastic buffer's write side sees a core reset only through its rclk, so a core reset while rclk is stopped would
  leave the pointers mismatched; no run stops rclk.
* A word-0 miscorrection does not reach `cap_err`, since word 0 never reaches the capture port.
* An arm write in the trigger cycle or the two cycles after it keeps `trig_pulse` but clears `SEQ_STATUS` bit 9, and any
  `SEQ_CTRL` write loses a hit of the current level in the same cycle.
* When two lanes drop different sequence numbers in the same cycle, only one is counted.
* A fourth waiting failed record in `frlt_rs_search` would be dropped silently; the specification argues it cannot occur.
* The RTL top ties `scan_out` low, and the flow wires the chains.
* The committed SDC needs the sign-off command's `sdc.tcl` for the mean clock arrival; the hand-off SDC is written from
  the final database with those arrivals as numbers.
* The stock ASAP7 ICG Liberty disables the clock gate's rising arc when `scan_en` holds SE high, so an STA that reads the
  kit's file leaves every register behind a gate untimed in shift. The project's own scripts read a run-time copy
  without that condition, and the hand-off says which line to drop.
* The top's slow and fast views time the SRAM at typical, and the top's hold margin at FF is thin (+5.08 ps on
  signoff-run-1, on a path into an SRAM, so an estimate).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the reference model's self-test and case check, the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL of both levels (the partition's mutants included), the four-state simulation, the partition through
global placement with its floorplan and scan check, and the early sign-off runs of both levels (the top on a netlist
synthesized against a pins-only view of the partition, since CI builds no partition views). It took 16 minutes (964 s)
on a clean checkout of commit de9024d with an empty HOME. The top's floorplan check (`make check-floorplan-top`) needs
the partition's views and runs outside CI.

`make abstract-lane` builds the partition to GDS and its views, and `make final-top eco-top views-top` builds the top.
Every stage is redone when the content of its inputs changes, whatever the file dates, and every result is rebuilt from
the committed files into `build/`. The thread count is `NUM_CORES` (6 by default); results repeat exactly only at a
fixed count, and the release build ran every stage on 14. After global placement the top splits every clock gate whose
registers spread wider than 30 um into regional copies (`flow/top/icg_clone.tcl`). Its clock-tree stage puts a repeater
halfway to every clock cell more than 48 um from its driver, builds the test clock's own tree to the six clock muxes and
balances it in shift (`flow/top/cts_hook.tcl`, `flow/top/shift_balance.tcl`). Its global routing takes less of M2 to M4
than the platform's default (`flow/top/fastroute.tcl`) and routes in full after each repair (`flow/top/grt_hook.tcl`).
The ECO stage on the routed top gives Vt twins, which move no wire, to the drivers of slow clock nets, to the clock
cells of core_clk's early and late tails until its registers spread over at most 84 ps at SS, and to the clock cells of
port registers more than 38 ps from the mean arrival, and then mends the last setup and hold misses the same way
(`flow/top/eco.tcl`).

`make signoff` rebuilds both levels from a clean checkout, runs `signoff run` on each level into `build/signoff/`, runs
the project's own scripts on the routed layouts into `build/checks/`, and collects the hand-off views of each level into
`build/handoff/` (GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, the SDC of both modes written from
the final database and read back in a fresh OpenSTA session, the Gray pointer and trigger latency reports, and a
MANIFEST). On 14 threads the partition takes about 20 minutes to its views, the top about 2.5 hours to its views (1 h 25 min of it in detailed routing), and the sign-off steps about an hour in series (signoff-run-1). `make -k signoff` runs every step and ends by naming each step that
did not pass. Only SIGNOFF PASS counts as passed. Note that the flow's own makefile clears `MAKEFLAGS`, so `make -n` on a
flow target builds for real; only `make -n signoff` is guarded.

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
| `tb/` | top-level testbench `frlt_tb`, four-state and scan benches, cell and SRAM simulation models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes and the generated Gray pointer table |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations, hooks and floorplan scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |
