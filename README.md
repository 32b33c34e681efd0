# Hula-FRLT

Hula-FRLT is the HDMI fixed-rate-link decode and trigger block of a protocol analyzer's acquisition ASIC. It takes the
four FRL lanes of one analyzer input (36-bit words at up to 24 Gb/s a lane, each on its own recovered clock), finds each
lane's character and block boundaries, decodes the 16b/18b code, descrambles it and corrects its RS(255,251) codewords.
It then deskews the four lanes through four SRAM double buffers and delivers a 128-bit corrected packet stream to capture
memory, while ten masked matchers and a trigger sequencer drive a trigger pulse with an event code. Configuration is
AHB-Lite. It is built in ASAP7 at 1.125 GHz as two levels: the lane partition `frlt_lane`, hardened once and placed four
times, and the top `frlt_top` with the four partitions, four `fakeregfile_128x64` SRAMs and the shared logic.

![The routed top](runs/frlt_top_layout.png)

*Release 1.2's top as routed in signoff-run-8 (330.9 x 110.4 um): the four partitions on the south edge, the PLL
keep-out between lanes 1 and 2, the four SRAMs above it as two mirrored pairs, and the shared logic north of them. Power
straps are hidden. Final database after the ECO stage, commit 9a5ecf5; drawn from signoff-run-8's build, the picture is
byte-identical to the one that signoff-run-7's build gave.*

**Status.** Release 1.3 is **not yet signed off**. Release 1.3 is release 1.2's RTL with one repair: after a core
reset the elastic buffer holds its write side in reset, and reads nothing, until a probe has made eight round trips
into the lane clock and back, so it no longer trusts lane-clock registers that a stopped clock left at their power-up
values (the plan, section Elastic buffer). The top's global-route stage also runs design repair once more after timing
repair and splits clock nets with two or more loads. Its layout run, signoff-run-9 (runs/signoff-run-9.rst), finished
the partition, and was in the top's detailed routing (third pass) when this was written. On the partition the
sign-off command passes 27 checks and fails only its record check, since `runs/signoff.csv` still holds release 1.2's
figures (two more timing exceptions, 3.3% more wire) and no `--record` run was made; setup +12.1 ps, hold +13.5 ps, die
3,269.2 um2 against 3,320, mutants 30 of 30 (runs/frlt_lane_signoff_run9.txt). The project's own partition checks
pass. That row stands in `signoff/pending`.

The last finished layout is release 1.2's, of commit 9a5ecf5 (tag v1.2), which `make signoff` from a clean checkout
with an empty build folder signed off in signoff-run-8 (runs/signoff-run-8.rst): SIGNOFF PASS at both levels and in
both `--release` runs, every own script passed. The layout picture and the targets table below are of that layout,
except where a row names a later commit. Release 1.1 (tag v1.1, at commit 7321151) was also signed off from an empty
folder (runs/signoff-run-3.rst, runs/signoff-run-4.rst).

The drop count was first tried as a functional ECO on release 1.1's routed top (runs/eco-run-1.rst), whose detailed
routing did not converge. Its scripts and patches (`flow/eco/`, `eco/drop_count/`, `signoff/frlt_top_eco*.toml`) stay in
the tree outside the build and CI, and run at commit 90ea0c0, where the Makefile includes them and the patches apply
to release 1.1's RTL. Release 1.2 carries the change in its source instead.

## Targets and measured results

Figures are from signoff-run-8: `make signoff` on 14 threads from a clean checkout of commit 9a5ecf5 with an empty
build folder, both levels, and its release runs, except where a row names another run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the clean checkout) | signoff-run-8 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock not applicable in the clean checkout) | signoff-run-8 | met |
| Release runs (`--release`) | SIGNOFF PASS at each level | partition SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30 checks; lock compared in both | signoff-run-8 | met |
| `make signoff` from a clean checkout with an empty build folder | every step passes | all 16 steps pass, in 2 h 51 min on 14 threads | signoff-run-8 | met |
| Partition outline | at most 3,320 um2 | 3,235.8 um2 | signoff-run-8 | met |
| Top outline | at most 37,100 um2 (goal on die_area_um2 in the locked limits) | die 36,543 um2 (330.91 x 110.43 um), core 35,594 um2; goals pass | signoff-run-8 | met |
| Partition setup, hold (sign-off, all modes and corners) | no negative slack | +15.2 ps, +13.7 ps | signoff-run-8 | met |
| Top setup, hold (sign-off, both modes, SS, TT, FF) | no negative slack | +7.0 ps (func, SS), +5.07 ps (FF) | signoff-run-8 | met |
| Top routing (sign-off) | no marker | 0 markers, 0 opens, 0 shorts | signoff-run-8 | met |
| Slew, capacitance, fanout (sign-off) | Liberty's limits | top: worst slew 243.3 ps at SS, 226.2 ps at FF (limit 320 ps), capacitance met, no fanout limit in Liberty or the SDC; partition: met | signoff-run-8 | met |
| Flat timing, top with four partitions (own script) | no negative slack | every group passes; worst func setup +7.0 ps (SS), hold +5.1 ps (FF, func and shift) | signoff-run-8 | met |
| Partition pin skew in shift (own script) | the 110 ps that the partition states | 78.4 ps at SS (u_lane0), 61.2 ps at FF | signoff-run-8 | met |
| core_clk insertion and skew, top pin to every register (own script) | 595 ps, 100 ps | 519.1 ps, 89.1 ps at SS | signoff-run-8 | met |
| hclk skew, top (own script) | 80 ps | 2.5 ps at SS and TT, 2.6 ps at FF, 88 registers | signoff-run-8 | met |
| Clock-tree slew, top (own script, every tree pin at SS, TT and FF in func and shift) | 60 ps | 52.2 ps at SS, 40.5 ps at TT, 39.7 ps at FF, in both modes | signoff-run-8 | met |
| Clock-tree slew, partition (own script, same scope) | 60 ps | 42.7 ps (SS, core_clk's and test_clk's trees; rclk's 40.6 ps) | signoff-run-8 | met |
| rclk insertion, skew in the partition | 350 ps, 80 ps | 181.7 ps, 19.0 ps (SS) | signoff-run-8 | met |
| Trigger latency (register stages from the SRAM read counted in the top's database, plus routed output path) | 8 core cycles, 7,111 ps | 7 stages + 624.5 ps = 6,846.8 ps (SS); 6,588.1 ps (FF) | signoff-run-8 | met |
| Static IR drop, top | 2.5% | 2.07% (estimate, SRAMs at 5 mW each) | signoff-run-8 | met |
| Static IR drop, partition | 0.5% | 0.39% | signoff-run-8 | met |
| Gray pointer bits | 500 ps, 100 ps spread | PASS at SS and FF (table in the hand-off) | signoff-run-8 | met |
| SLVT share | at most 25% a level | 16.3% partition, 15.3% top | signoff-run-8 | met |
| Scan chains flushed (own simulation) | every chain | 4 of 4 on the partition; 20 of 20 on the top (2,222 cycles) | signoff-run-8 | met |
| Floorplan and channels, top (own scripts) | every item | floorplan 53 of 53, channels pass | signoff-run-8 | met |
| Mutants (sign-off, on the RTL) | bars 85% and 70% | release 1.3: partition 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | `make test` on a clean clone of 478fdb3 | met |
| The top's surviving mutants | a test that catches each, where one can | release 1.3: 3, the rs_search cut tag and the read side without the core reset, both caught by the partition bench, and the inverted rclk mux, stopped by flat timing on a netlist copy (signoff-run-3) | `make test` on a clean clone of 478fdb3 | met, outside the sign-off count |
| New runs for the repairs | each fails on the earlier RTL and passes on the repaired one | release 1.3: stopped_counters at seed 106 fails on release 1.2's RTL and passes, bench 21 of 21; the partition bench's stopped_power_up and late_clock fail 21 and 20 of 200 seeds on release 1.2's RTL and none on release 1.3's. Release 1.2: failed_heads, hunt, stopped_status and stopped_counters failed on commit 46e598b's RTL | bench runs of both RTLs | met |
| Sustained line rate (bench) | at least 96 Gb/s | 96 Gb/s (payload 93) | signoff-run-8 bench | met |
| `make test` (CI) on a clean checkout with an empty HOME | passes | `.ci/run` on a clean clone of 478fdb3 with an empty HOME passed in 41 min on 3 threads beside a 12-thread layout run; on release 1.2 (f2eb38e) it passed in 17 min 41 s on an idle machine | 478fdb3, f2eb38e | met |

Figures that rest on the typical-only SRAM view are estimates: every top timing figure that involves an SRAM path, and
the SRAMs' 5 mW each in the power (74.2 mW in signoff-run-8) and the drop. In release 1.1 (signoff-run-3) the partition held
14,830 placed cells and the top 34,439 of its own at the final stage, so the placed total is about 93,800 against the 111,000 that the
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
  entries follow the reset and hold no word 0 in any run), and an inverted rclk mux (a 50% duty cycle puts the falling
  edge inside the data's valid window). The partition testbench (`tb/frlt_lane_tb.sv`, run by `make test`) catches
  the first two at the partition's own ports, and the flat timing check stops on a copy of a final netlist with that
  mux inverted. The sign-off mutant check counts only the top's bench, so all three stay survivors there. The
  partition's own sign-off run catches all 30 of its mutants.
* A lane whose rclk was stopped through a core reset keeps its power-up or stale state ahead of the elastic buffer until
  its own reset, and only a disabled lane's hunt is cleared while its clock runs. The integration notes require such a
  lane to be reset for 32 cycles with its clock running before it is enabled, and nothing at the ports tells that it
  missed the reset. A lane enabled before its clock starts was not simulated.
* A failed block that can't be tied to its lane's previous block is dropped with its super-block, so after a lane
  regains lock its failed blocks are dropped until one of its blocks passes, and traffic in which every lane fails
  is never delivered.
* A word-0 miscorrection does not reach `cap_err`, since word 0 never reaches the capture port.
* An arm write in the trigger cycle or the two cycles after it keeps `trig_pulse` but clears `SEQ_STATUS` bit 9, and any
  `SEQ_CTRL` write loses a hit of the current level in the same cycle.
* Release 1.2 counts each distinct lost number of a cycle, but the deskew still remembers one number, so a number lost again by
  another lane in a later cycle can be counted twice, and a cycle in which lane 0 loses the remembered number and
  another lane a new one raises `CNT_DROPPED` without setting `ERRORS[4]` (the specification, section Weaknesses).
* A fourth waiting failed record in `frlt_rs_search` would be dropped silently; the specification argues it cannot occur.
* The RTL top ties `scan_out` low, and the flow wires the chains.
* The committed SDC needs the sign-off command's `sdc.tcl` for the mean clock arrival; the hand-off SDC is written from
  the final database with those arrivals as numbers.
* The stock ASAP7 ICG Liberty disables the clock gate's rising arc when `scan_en` holds SE high, so an STA that reads the
  kit's file leaves every register behind a gate untimed in shift. The project's own scripts read a run-time copy
  without that condition, and the hand-off says which line to drop.
* The top's slow and fast views time the SRAM at typical, and the top's margins are thin: +5.07 ps of hold at FF
  (the ECO stage's 5 ps margin) and +7.0 ps of setup at SS on signoff-run-8, from the core reset synchronizer to a
  register-file word clock gate's enable.
* Sign-off times the partitions by their views, which read the top's scan-in paths into them with slack to spare
  where flat timing read -19.2 ps on signoff-run-6 before the ECO stage's scan-in pass. Flat timing is the check
  that sees such paths; the difference between the two was not traced further.
* The tree stage judges clock slew on the placement estimate, which reads low; the global-route stage's second drivers
  then hold the estimate to 50 ps, which on signoff-run-6 read 0.82 to 1.03 times the routed slew (signoff-run-7:
  49.2 ps estimated, 52.2 ps routed at SS). They come after timing repair, so the ECO stage's Vt passes alone take what
  their new arrivals cost (one hold miss of -0.7 ps on signoff-run-7, mended on the clock side).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the reference model's self-test and case check, the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL of both levels (the partition's mutants included), the four-state simulation, the partition
testbench at the partition's own ports with its two mutant trials (`scripts/lane_bench.sh --mutants`), the partition through
global placement with its floorplan and scan check, and the early sign-off runs of both levels (the top on a netlist
synthesized against a pins-only view of the partition, since CI builds no partition views). With the twelve bench
runs of release 1.2 it passed in 17 min 41 s on a clean clone of commit f2eb38e with an empty HOME, on a machine
that was otherwise idle. The top's floorplan check (`make check-floorplan-top`) needs
the partition's views and runs outside CI.

`make abstract-lane` builds the partition to GDS, runs its ECO stage (faster Vt twins for the last functional setup
misses, `flow/lane/eco.tcl`) and writes its views, and `make final-top eco-top views-top` builds the top.
Every stage is redone when the content of its inputs changes, whatever the file dates, and every result is rebuilt from
the committed files into `build/`. The thread count is `NUM_CORES` (6 by default); results repeat exactly only at a
fixed count, and signoff-run-1 to signoff-run-3 ran every stage on 14. After global placement the top splits every clock gate whose
registers spread wider than 30 um into regional copies (`flow/top/icg_clone.tcl`). Its clock-tree stage puts a repeater
halfway to every clock cell more than 48 um from its driver, builds the test clock's own tree to the six clock muxes, each mux's test gate moved onto its output gate, and
balances it in shift (`flow/top/cts_hook.tcl`, `flow/top/shift_balance.tcl`). Its global routing takes less of M2 to M4
than the platform's default (`flow/top/fastroute.tcl`) and routes in full after each repair (`flow/top/grt_hook.tcl`);
after timing repair it then gives every buffer-driven clock net over 50 ps of estimated slew a second driver, in
rounds, each with a full route (`flow/top/clock_split.tcl`).
The ECO stage on the routed top gives Vt twins, which move no wire, to the drivers of slow clock nets, to the clock
cells of core_clk's early and late tails until its registers spread over at most 84 ps at SS, and to the clock cells of
port registers more than 38 ps from the mean arrival, and then mends the last setup and hold misses the same way
(`flow/top/eco.tcl`); a hold miss whose data cells are all at their slowest twin gets faster clock buffers above its
capturing register or slower ones above its launching register. It then gives faster twins to the drivers of signal nets whose load slew is over 300 ps (none
on signoff-run-6 or signoff-run-7), and the fastest twin to every top buffer on the scan-in paths into the partitions, while hold keeps
its margin. Design repair after placement and at global route holds a 35% slew margin, since the routed slew of the
worst nets read about 1.3 times the global-route estimate. A second pass in shift mode mends shift hold by slowing cells of the AHB slave, whose registers
run at hclk in function (`flow/top/eco_shift.tcl`).

`make signoff` rebuilds both levels from a clean checkout, runs `signoff run` on each level into `build/signoff/`, runs
the project's own scripts on the routed layouts into `build/checks/`, and collects the hand-off views of each level into
`build/handoff/` (GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, the SDC of both modes written from
the final database and read back in a fresh OpenSTA session, the Gray pointer and trigger latency reports, and a
MANIFEST). On 14 threads, from an empty build folder (signoff-run-8), the partition took 22 minutes to its views, the top 1 h 57 min to its views (1 h 22 min of it in detailed routing), and the sign-off steps, checks and hand-off 32 minutes in series: 2 h 51 min in all. `make -k signoff` runs every step and ends by naming each step that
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
| `tb/` | top-level testbench `frlt_tb`, partition testbench `frlt_lane_tb`, four-state and scan benches, cell and SRAM simulation models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes and the generated Gray pointer table |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations, hooks and floorplan scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |
