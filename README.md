# Hula-FRLT

Hula-FRLT is the HDMI fixed-rate-link decode and trigger block of a protocol analyzer's acquisition ASIC. It takes the
four FRL lanes of one analyzer input (36-bit words at up to 24 Gb/s a lane, each on its own recovered clock), finds each
lane's character and block boundaries, decodes the 16b/18b code, descrambles it and corrects its RS(255,251) codewords.
It then deskews the four lanes through four SRAM double buffers and delivers a 128-bit corrected packet stream to capture
memory, while masked matchers and a trigger sequencer drive a trigger pulse with an event code. Configuration is AHB-Lite.
It is built in ASAP7 at 1.125 GHz as two levels: the lane partition `frlt_lane`, hardened once and placed four times,
and the top `frlt_top` with the four partitions, four `fakeregfile_128x64` SRAMs and the shared logic.

![The routed top](runs/frlt_top_layout.png)

*The routed top (323.1 x 107.7 um): the four partitions on the south edge, the PLL keep-out between lanes 1 and 2, the
four SRAMs above it as two mirrored pairs, and the shared logic north of them. Power straps are hidden. Run top-route-3
with its ECO, commits 3b677dd and 7189333.*

**Both levels give SIGNOFF PASS: the lane partition (27 checks) and the top (29 checks, run top-signoff-3 on commit
7189333). The design as a whole is not signed off yet,** because two of the project's own checks still fail on the
routed top, both in scan shift only. Flat timing across the hierarchy misses shift-mode hold by 161.5 ps at SS inside the
partitions, where test_clk reaches each partition's rclk and core_clk pins about 160 ps apart, and the test_clk wires from
the west pin to the clock muxes reach 96.1 ps of slew at TT against 60 ps. Both are listed in `signoff/pending` with their
causes and the planned fix. RTL freeze is declared at commit 4385844: later RTL changes need a reason from a report, a
review or a failing test, and none was made since.

## Targets and measured results

The figures below come from the runs and commits named in each row. Sign-off figures of the top are from run
top-signoff-3 (commit 7189333); those of the partition from lane-signoff-1 (commit 5e99646), whose whole run was repeated
on the same layout (lane-signoff-2, commit 1743879) with the same verdict.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lane-signoff-2, 1743879 (layout of 5e99646) | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-signoff-3, 7189333 | met |
| Top setup, hold (sign-off, both modes, SS, TT, FF) | no negative slack | +70.9 ps (func, SS), +5.2 ps (FF) | top-signoff-3, 7189333 | met (SRAM paths estimates) |
| Flat timing, top with four partitions (own script) | no negative slack | func met (hold +5.2 ps FF); shift hold -161.5 ps SS, -99.5 ps FF | top-signoff-3, 7189333 | open |
| core_clk insertion and skew, top pin to every register | 595 ps, 100 ps | 387.9 ps, 79.2 ps (SS) | top-signoff-3, 7189333 | met |
| rclk insertion, skew from the top pin | 350 ps, 80 ps | 200.7 ps, 18.6 ps (SS) | top-signoff-3, 7189333 | met |
| hclk skew | 80 ps | 1.8 ps (SS) | top-signoff-3, 7189333 | met |
| Clock-tree slew at TT, top (own script, every tree pin) | 60 ps | 40.3 ps functional; 96.1 ps on the test_clk wires in shift | top-signoff-3, 7189333 | open |
| Trigger latency (bench cycles plus routed output path) | 8 core cycles, 7,111 ps | 7 cycles + 497.8 ps = 6,720 ps (SS), 6,516 ps (FF) | top-signoff-3, 7189333 | met (estimate, SRAM read) |
| Static IR drop, top (bumps 50 um apart, 5 mW per SRAM) | 2.5% | 1.58% VDD, 1.91% VSS | top-signoff-3, 7189333 | met |
| SLVT share | at most 25% a level | 18.8% partition, 14.9% top | lane-signoff-1, top-signoff-3 | met |
| Channels between partitions | at most 12 um | 3.9 um | top-signoff-3, 7189333 | met |
| Scan chains flushed (own simulation) | every chain | 20 of 20 on the final top, 4 of 4 on the final partition | top-signoff-3, lane-route-2 | met |
| Power on the bench workload, top with partitions | reported | 69.0 mW | top-signoff-3, 7189333 | reported |
| Sustained line rate (bench) | at least 96 Gb/s | 96 Gb/s (payload 93) | bench workload, a771063 | met |
| Partition setup, hold (sign-off, all modes and corners) | no negative slack | +64 ps, +12.7 ps | lane-signoff-1, 5e99646 | met |
| rclk insertion, skew in the partition | 350 ps, 80 ps | 179.5 ps, 18.6 ps (SS) | lane-signoff-1, 5e99646 | met |
| Clock-tree slew, partition | 60 ps | 41.7 ps SS, 32.7 ps TT | lane-signoff-1, 5e99646 | met |
| Gray pointer bits | 500 ps, 100 ps spread | 128.2 ps, 6.4 ps (SS); 68.2 ps, 4.4 ps (FF) | lane-signoff-1, 5e99646 | met |
| Static IR drop, partition | 0.5% | 0.39% | lane-signoff-1, 5e99646 | met |
| Starting utilization | 54% partition, 52% top | 53.8%, 52.0% | lane-route-2, top-route-3 | met |

Figures that rest on the typical-only SRAM view are estimates: every top timing figure that involves an SRAM path, and
the SRAMs' 5 mW each in the drop. What is open is listed in `signoff/pending` with its figure, and in the run records
under `runs/`. The partition holds 13,799 placed cells and the top 21,421 of its own after routing, so the placed total is
76,617, below the 111,000 that the requirements estimate. No logic was added to reach a size (see the specification,
section Size and matcher count).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the reference model's self-test and case check, the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the four-state simulation, the partition through global placement with its floorplan and scan check,
and the early sign-off runs of both levels (the top on a netlist synthesized against a pins-only view of the partition,
since CI builds no partition views). It took 17 minutes on a clean checkout with an empty HOME. The top's floorplan check
(`make check-floorplan-top`) needs the partition's views and runs outside CI. `make synth-lane place-lane cts-lane route-lane final-lane abstract-lane` builds the
partition to GDS and its views, and the matching `-top` targets (through `final-top eco-top views-top`) build the top. The ECO stage swaps the earliest
core_clk leaf buffers for their RVT twins on the routed database, to hold the port registers within 44.4 ps of the
clock's mean arrival. Every
result is rebuilt from the committed files into `build/`.

`make signoff` rebuilds both levels from a clean checkout, runs `signoff run` on each level into `build/signoff/`, runs
the project's own scripts on the routed layouts into `build/checks/`, and copies the hand-off views of each level (GDS,
LEF, Liberty for each corner, netlist, SPEF, and the SDC of both modes) into `build/handoff/`. It takes a few hours.
`make -k signoff` runs every step and ends by naming each step that did not pass. Only SIGNOFF PASS counts as passed.
Note that the flow's own makefile clears `MAKEFLAGS`, so `make -n` on a flow target builds for real; only `make -n
signoff` is guarded.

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
| `doc/` | specification (`plan.rst`), interface, review table and integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations, hooks and floorplan scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |
