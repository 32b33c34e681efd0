# Hula-FRLT

Hula-FRLT is the HDMI fixed-rate-link decode and trigger block of a protocol analyzer's acquisition ASIC. It takes the
four FRL lanes of one analyzer input (36-bit words at up to 24 Gb/s a lane, each on its own recovered clock), finds each
lane's character and block boundaries, decodes the 16b/18b code, descrambles it and corrects its RS(255,251) codewords.
It then deskews the four lanes through four SRAM double buffers and delivers a 128-bit corrected packet stream to capture
memory, while masked matchers and a trigger sequencer drive a trigger pulse with an event code. Configuration is AHB-Lite.
It is built in ASAP7 at 1.125 GHz as two levels: the lane partition `frlt_lane`, hardened once and placed four times,
and the top `frlt_top` with the four partitions, four `fakeregfile_128x64` SRAMs and the shared logic.

![The top after placement](runs/frlt_top_layout.png)

*The top (324.9 x 108.3 um) after placement: the four partitions on the south edge, the PLL keep-out between them, and
the SRAMs as two mirrored pairs above it. Run top-place-2, commit da3cb7e and later flow commits.*

**The lane partition is signed off (SIGNOFF PASS); the top and the design as a whole are not.** The top has been placed,
given its clock tree and globally routed, but its detailed routing had not converged when work stopped, so the top has not
been run through sign-off. RTL freeze is declared at commit 4385844: later RTL changes need a reason from a report, a
review or a failing test. The status below is that of the commit named in each row.

## Targets and measured results

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks | lane-signoff-1, 5e99646 | met |
| Sign-off, top | SIGNOFF PASS | not run whole (no routed database) | top-grt-1, 5b88fb6 | open |
| Top setup at SS after global route | no negative slack | -22.5 ps on scan_out[15] | top-grt-1, 5b88fb6 | open |
| Sustained line rate (bench) | at least 96 Gb/s | 96 Gb/s (payload 93) | bench workload, a771063 | met |
| Partition setup, hold (sign-off, all modes and corners) | no negative slack | +64 ps, +12.7 ps | lane-signoff-1, 5e99646 | met |
| rclk insertion, skew in the partition | 350 ps, 80 ps | 179.5 ps, 18.6 ps (SS) | lane-signoff-1, 5e99646 | met |
| Clock-tree slew, partition | 60 ps | 41.7 ps SS, 32.7 ps TT | lane-signoff-1, 5e99646 | met |
| Gray pointer bits | 500 ps, 100 ps spread | 128.2 ps, 6.4 ps (SS); 68.2 ps, 4.4 ps (FF) | lane-signoff-1, 5e99646 | met |
| Static IR drop, partition | 0.5% | 0.39% | lane-signoff-1, 5e99646 | met |
| SLVT share | at most 25% a level | 18.8% partition, 15.0% top after global route | lane-signoff-1, top-grt-1 | met (top not final) |
| Starting utilization | 54% partition, 52% top | 53.8%, 51.9% | lane-route-2, top-place-2, 5b88fb6 | met |
| Channels between partitions | at most 12 um | 3.9 um | top-place-2, 5b88fb6 | met |
| Scan chains flushed (own simulation) | every chain | 20 of 20 on the placed top, 4 of 4 on the final partition | top-place-2, lane-route-2 | met |
| core_clk insertion and skew | 595 ps, 100 ps | 386 ps, 65.6 ps at SS (global-route parasitics) | top-grt-1, 5b88fb6 | estimate |
| hclk skew | 80 ps | 1.7 ps | top-grt-1, 5b88fb6 | estimate |
| Trigger latency | 8 core cycles | 7 cycles plus the output path, 6.77 of 7.11 ns (SS, placement parasitics) | top-cts-1 | estimate |
| Static IR drop, top | 2.5% | 1.80% VDD, 1.42% VSS (assumed cell power) | top-place-2, 5b88fb6 | estimate |

Figures that rest on the typical-only SRAM view are estimates. What is open is listed in `signoff/pending` and
`tb/pending`, each with its figure, and in the run records under `runs/`. The partition holds 13,799 placed cells and the
top about 15,300 of its own at synthesis, so the placed total is near 71,000, well under the 111,000 that the requirements
estimate. No logic was added to reach a size (see the specification, section Size and matcher count).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the reference model's self-test and case check, the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the four-state simulation, the partition through global placement with its floorplan and scan check,
and the early sign-off runs of both levels (the top on a netlist synthesized against a pins-only view of the partition,
since CI builds no partition views). It took 17 minutes on a clean checkout with an empty HOME. The top's floorplan check
(`make check-floorplan-top`) needs the partition's views and runs outside CI. `make synth-lane place-lane cts-lane route-lane final-lane abstract-lane` builds the
partition to GDS and its views, and the matching `-top` targets (through `final-top views-top`) build the top. Every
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
