=================
Integration notes
=================

Hula-FRLT takes the four FRL lanes of one analyzer input from the receive PHY
and gives capture memory a 128-bit packet stream and the instrument a trigger.
It is delivered as one hard block, ``frlt_top``, built in ASAP7 with 10
matchers. Inside it stand four copies of the lane partition ``frlt_lane``,
four ``fakeregfile_128x64`` SRAMs and the shared logic. The ports and
registers are specified in the interface specification, and the reasons for
the sizes below are in the plan and specification.

The chip places two instances of ``frlt_top``, one per analyzer input. One set
of views serves both. Each instance has its own four lanes with their clocks
and resets from its PHY, its own PLL keep-out, its own AHB-Lite select (a
4 KB window, since ``haddr`` is 12 bits), its own capture and trigger outputs
and its own 20 scan chains, so the chip carries 40 chains in all. Nothing in
the block ties the two instances together. They may share ``core_clk``,
``hclk``, ``test_clk``, ``test_mode``, ``scan_en``, ``core_rst_n`` and
``hresetn``, or take separate ones. Software reads the matcher count of each
instance from ``STATUS[19:16]`` (10).

Figures below name the run that produced them, as listed in the project's run
table. Both levels were built and signed off together in signoff-run-1, and
again from an empty folder in signoff-run-2, whose partition states 110 ps of
pin skew in shift and carries more shift hold buffers. signoff-run-3 built the
same inputs from an empty folder in one go and gave the same figures as
signoff-run-2, which these notes keep its name for. Figures not yet brought
to signoff-run-2 keep signoff-run-1's name, and the README gives the
signoff-run-3 figure of every target. The top, with 10 matchers and its own
test clock tree, was rebuilt from synthesis on each partition. A figure of the last top with 4 matchers (top-route-3) is
kept only where it explains a design choice, and it is labelled with its run.


Outline, pins and layers
========================

The top is 332.640 by 110.970 um (36,913 um²). Its core runs from 1.080 to
331.560 um in x and from 1.080 to 109.890 um in y, which is 330.48 by
108.81 um (35,960 um²), an inset of 1.08 um from every edge. The floorplan
was sized at 52% utilization from the synthesized areas (signoff-run-1). The
lane partition is 61.776 by 53.460 um (signoff-run-1).

The PLL keep-out is a sixth of the die's width by a quarter of its height,
centred on the south edge and snapped to the placement grid. On this die it
runs from x = 138.672 to 193.968 um and from y = 0 to 27.810 um, which is
55.296 by 27.810 um (signoff-run-1). The four partitions stand on the south
edge, two on each side of the keep-out, and the four SRAMs stand above it.
Their placement on signoff-run-1 is given below. Lanes 0 and 1, and lanes 2
and 3, are 3.888 um apart, and the channel between lanes 1 and 2 holds the
keep-out.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Partition
     - Orientation
     - x from (um)
     - x to (um)
     - y from (um)
     - y to (um)
   * - ``u_lane0``
     - R0
     - 6.480
     - 68.256
     - 6.480
     - 59.940
   * - ``u_lane1``
     - R0
     - 72.144
     - 133.920
     - 6.480
     - 59.940
   * - ``u_lane2``
     - R0
     - 198.720
     - 260.496
     - 6.480
     - 59.940
   * - ``u_lane3``
     - R0
     - 264.384
     - 326.160
     - 6.480
     - 59.940

The signal pins stand on three edges as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 72

   * - Edge
     - Layer
     - Pins
     - Order
   * - south
     - M5
     - 152
     - lanes 0 to 3 from west to east, in the PHY's pin order. Within a lane,
       ``laneN_data`` bits 0 to 17, ``rclkN``, bits 18 to 35, then
       ``laneN_rst_n``. Each pin stands directly below the partition pin it
       feeds.
   * - north
     - M5
     - 143
     - ``cap_data[63:0]``, ``cap_valid``, ``cap_sop``, ``cap_eop``,
       ``cap_err``, ``core_rst_n``, ``core_clk``, ``trig_pulse``,
       ``trig_code``, ``cap_data[127:64]``, west to east, with ``core_clk``
       on the centre line and 12 tracks (0.576 um) from pin to pin
   * - west
     - M6
     - 131
     - AHB-Lite in the north half (``hclk`` first), then ``test_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in the south
       half, 10 tracks (0.64 um) from pin to pin
   * - east
     -
     - 0
     - none

Signal pins are 0.024 by 0.288 um on M5 and 0.288 by 0.032 um on M6. The
block routes signals on M2 to M7 and uses M8 and M9 for its supply mesh only.
The partitions route on M2 to M6, with their signal pins on M5 and their
supply pins on their M6 straps. The LEF abstract marks every layer that the
block occupies as blocked over its whole outline, so the chip should route no
wire across the block.

The keep-out holds the PHY's PLL. The block puts no cell, no row and no wire,
signal or supply, on M1 to M7 inside it. Only the block's M8 and M9 supply
straps and the vias between them cross it, and the PLL's layout must allow for
them. Our floorplan check confirmed this on the routed top, with all 53 of its
checks passed (signoff-run-1).

The kit gives ``fakeregfile_128x64`` as an abstract and a typical timing view
only, with no layout. The block's GDS therefore holds the partitions' layout
but leaves the four SRAMs empty, and sign-off's LVS and DRC took them as their
LEF pins (signoff-run-1). The chip must supply the SRAM layout.

The kit has no LVS deck, so sign-off's LVS traced the GDS's metal and vias to
the cells' pins and extracted no device. It traced the partitions to their
pins without checking inside them, which the partition's own sign-off does.
The DRC deck ran its 258 rules on 82 of the die's 408 windows, not on the
whole die, and did not judge the 51,222 markers in the 18 rules that stock
blocks break too (signoff-run-1).


Supply
======

The block has one supply, VDD and VSS at 0.7 V, and its supply pins are the
straps of its M8 and M9 mesh over the whole die. The straps are 1.6 um wide,
VDD and VSS alternating with 0.4 um between them, so each rail has a strap
every 4.0 um. M9 takes the bumps. Below the mesh, M7 straps at a 10.8 um pitch
carry the top's M5 and M6 grid up and land on the partitions' M6 supply pins,
and the SRAM cluster has a denser grid of its own on M5 to M7.

The requirement of 3% static drop per rail, from the bump to the cells, is
split between the levels because their drops add:

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 24

   * - Level
     - Budget
     - Measured
     - Run
   * - ``frlt_top``, bump to the partitions' pins and the top's cells
     - 2.5%
     - 1.64% (11.4 mV) on VDD at the clock buffer of ``u_sram0``, 1.64%
       (11.5 mV) on VSS at the clock buffer of ``u_sram3`` (estimate, see
       below)
     - signoff-run-1
   * - ``frlt_lane``, its pins to its cells
     - 0.5%
     - 0.40% (2.78 mV) on VDD, 0.40% (2.78 mV) on VSS
     - signoff-run-1

The drop analysis assumed bumps 50 um apart on each rail in both directions,
with a 16 um pad each. A VDD bump stands on the die's centre and the VSS bumps
are offset from the VDD bumps by 25 um in x and in y. Only bumps whose pad lies
wholly inside the die were counted, which on the 332.640 um die gave 7 VDD
bumps in one row and 12 VSS bumps in two rows. Each bump fed every M9 strap of
its rail under its pad, at points every 1.6 um along the pad (240 points for
VDD and 420 for VSS in signoff-run-1). The chip's bump map must match this
pattern over each instance, or the drop must be analysed again with the real
map. The chip's own drop up to the bumps comes on top of the 3%.

Sign-off's power takes each partition at the 3.936 mW of its own sign-off
(signoff-run-1), and its power and drop take the SRAMs at the 5 mW each that
the specification assumes, since their view states no power. The top's drop
and its power of 73.71 mW on the bench workload at TT (signoff-run-1)
therefore rest on the SRAM figure and are estimates.


Clocks
======

All four functional clocks are asynchronous to each other, and the block makes
every crossing itself. Each clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 26 18 18

   * - Clock
     - Source
     - Frequency
     - Insertion as built, block pin to registers (budget)
     - Skew as built (budget)
     - Run
   * - ``rclk0..3``
     - the lane's CDR in the PHY
     - 666.7 MHz at 24 Gb/s, lower at lower rates
     - 181.5 to 200.8 ps at SS, through the partition (350 ps)
     - 19.0 ps at SS (80 ps)
     - signoff-run-1
   * - ``core_clk``
     - chip PLL
     - 1.125 GHz
     - 389.7 to 474.5 ps at SS, mean 437.9 ps, partitions included (595 ps)
     - 84.8 ps at SS (100 ps)
     - signoff-run-1
   * - ``hclk``
     - AHB fabric
     - 250 MHz
     - 92.2 to 96.0 ps at SS, mean 93.5 ps (none)
     - 3.9 ps at SS (80 ps)
     - signoff-run-1
   * - ``test_clk``
     - tester
     - 200 MHz
     - 666.4 to 752.8 ps at SS, in shift (none)
     - 86.4 ps at SS (none)
     - signoff-run-1

These figures come from our clock-tree check of the routed top, which takes
the late rising arrival from the clock's pin with the constraints' derates,
the partitions' parasitics included. The check passes for every clock at SS,
TT and FF. The ``core_clk`` skew runs from ``u_correct3/data_e2[7]`` to
``u_regs/g_config[37].g_stored.stored[25]`` and leaves 15.2 ps of its
budget.

``test_clk`` is used only with ``test_mode`` high, and then it drives every
clock root through a multiplexer beside that root's pin. The same check gave
the insertion and skew of the routed top at TT and FF below (signoff-run-1).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Clock
     - TT, insertion and skew
     - FF, insertion and skew
   * - ``rclk0..3``
     - 134.7 to 149.6 ps, 14.7 ps
     - 107.9 to 120.7 ps, 12.6 ps
   * - ``core_clk``
     - 290.6 to 354.7 ps, mean 325.7 ps, 64.1 ps
     - 234.5 to 292.0 ps, mean 262.5 ps, 57.5 ps
   * - ``hclk``
     - 68.3 to 71.8 ps, 3.5 ps
     - 54.6 to 58.2 ps, 3.6 ps
   * - ``test_clk``, in shift
     - 502.6 to 570.5 ps, 68.0 ps
     - 399.4 to 466.9 ps, 67.5 ps

In shift the ``hclk`` registers are balanced against the core registers by
about 428 ps of delay on the ``test_clk`` leg of the ``hclk`` multiplexer. The
functional leg carries none of it. At the clock-tree stage, on placement
parasitics, the balance moved the core registers from 439.0 to 10.8 ps after
the ``hclk`` registers at SS, leaving 24.3 ps at FF (signoff-run-1). The
functional ``hclk`` insertion is therefore short, with a mean of 93.5 ps at
SS. The AHB inputs' hold counts from the ``hclk`` registers, so the chip's
``hclk`` tree must allow for that mean insertion or give the AHB inputs hold
delay. The block's timing views carry this insertion in their arcs.

The partition's shift constraints assume that ``test_clk`` reaches each
partition's ``rclk`` and ``core_clk`` pins within 110 ps of each other,
counted as the late arrival at one pin less the early arrival at the other.
The two pins are fed by two long paths that part at the ``test_clk`` root
(the core trunk to the ``core_clk`` pin and the south leg to the ``rclk``
pin). Timing applies the 5% derates to each path over its whole length, so
the derates alone part the two pins by about 55 ps at SS even when their
nominal arrivals match, and the rest of the 110 ps covers what the balance and
the route leave. The specification derives the figure in its section Clock
trees.

On the four-matcher top the two pins stood about 160 ps apart at SS
(top-route-3). The ten-matcher top gives ``test_clk`` a tree of its own from
the west pin to the six multiplexers, with a balancing delay on each test
leg. At the clock-tree stage, on placement parasitics and with the leg
buffers placed, each partition's ``rclk`` pin was within 8.9 ps of its
``core_clk`` pin at SS and within 9.0 ps at FF. Late less early came to at
most 80.8 ps at SS and 52.6 ps at FF, both on ``u_lane3``, and the new
tree's worst slew was 32.4 ps (signoff-run-1). On the routed top, read with
sign-off's extraction and one corner a session, routing had moved the nominal
pin difference by up to 23 ps, and late less early came to 94.2 ps at SS
(``u_lane3``, its ``rclk`` pin late) and 65.6 ps at FF, over the 85 ps
stated then, although flat timing still passed shift hold. The partition now
states 110 ps. On signoff-run-2 our pin-skew check of the routed top read at
most 79.2 ps at SS (``u_lane0``) and 61.6 ps at FF, and flat timing passes
shift hold with +5.0 ps at FF, on an AHB-to-core path (see Margins). In shift our clock-tree check sees the
whole tree as ``test_clk``'s and reports one worst slew for it, which on
signoff-run-1 was the 50.4 ps at TT inside the ``core_clk`` tree given below.

Every register clock pin of the top saw at most 25.65 ps of slew at TT,
against 60 ps, in both modes (signoff-run-1). Our clock-tree check holds every
pin of each tree, buffers, gates and muxes included, to the same 60 ps at SS,
TT and FF in both modes. On signoff-run-1 it found at most 50.4 ps at TT, at
the input of ``clkbuf_leaf_82_clk_regs``, a buffer inside the ``core_clk``
tree, where the same pin saw 53.4 ps at SS. On signoff-run-3 the worst pin saw
57.5 ps at SS, and on signoff-run-7, release 1.2's top, 52.2 ps at SS.

The registers on the port paths stood within the spread below of their
clock's mean arrival (signoff-run-1). The ``core_clk`` limit of 44.4 ps is 5%
of the period.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk``
     - 147
     - 30.3 ps
     - 29.0 ps
     - 28.9 ps
     - 44.4 ps
   * - ``hclk``
     - 86
     - 2.2 ps
     - 2.1 ps
     - 2.1 ps
     - 200 ps
   * - ``test_clk``, in shift
     - 3,774
     - 41.5 ps
     - 30.3 ps
     - 31.7 ps
     - 250 ps


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Reset
     - Type
     - Minimum length
     - Clears
   * - ``laneN_rst_n``
     - asynchronous, active low, synchronized in the partition in ``rclkN``
       and in ``core_clk``
     - 32 ``rclkN`` cycles (48 ns at the full rate)
     - lane N's search, decoder and descrambler and both sides of its elastic
       buffer. The lane's open block is cut and its super-block dropped. The
       lane's RS decoder, the other lanes and the top keep running.
   * - ``core_rst_n``
     - asynchronous, active low, synchronized by three ``core_clk`` flops
     - 64 ``core_clk`` cycles (57 ns)
     - every core flop of the top and the partitions, every register (the
       lanes are disabled and the sequencer disarmed), the write sides of
       the elastic buffers through their synchronizers, and the AHB
       handshake. The AHB slave answers ERROR while it sees the core in reset.
   * - ``hresetn``
     - synchronous to ``hclk``, active low
     - 16 ``hclk`` cycles (64 ns)
     - the AHB slave and the handshake only

The chip may assert the resets in any cycle and release them in any order,
alone or together, with these rules:

* The clocks named for each reset in the interface specification, section
  Resets, must run while it is asserted. A lane whose ``rclkN`` was stopped
  during a core reset, for example at power-up before its CDR locks, must be
  reset itself for 32 cycles with its clock running before it is enabled.
* ``hresetn`` is asserted and released in step with ``hclk``, as AHB-Lite
  requires.
* After ``core_rst_n`` rises, the slave answers ERROR for up to 8 ``hclk``
  cycles, and software must set the block up again, since the core reset
  leaves the lanes disabled.
* ``test_mode`` and ``scan_en`` stay low throughout functional operation. A
  change of ``test_mode`` needs all three resets afterwards.


Port budgets
============

The chip must meet the budgets below. Except for the lane words, each is
counted from the mean arrival of its clock at the block's registers, not from
the block's pin. An input budget says when the chip's data may reach the pin:
no earlier than the minimum and no later than the maximum after that arrival.
An output budget is the chip's share of the cycle: the path from the block's
pin to the chip's capturing register, its setup and any difference of the two
clocks may take up to the maximum, and for hold it may need no more than the
minimum. Every input is timed as driven by a BUFx4_ASAP7_75t_L and every output
as loaded with 5 fF.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Counted from
   * - ``laneN_data``
     - ``rclkN``
     - 0.05 to 0.60
     -
     - ``rclkN`` at the block's pin
   * - ``cap_valid``, ``cap_sop``, ``cap_eop``, ``cap_err``, ``cap_data``
     - ``core_clk``
     -
     - 0 to 0.490
     - mean arrival
   * - ``trig_pulse``, ``trig_code``
     - ``core_clk``
     -
     - 0 to 0.445
     - mean arrival
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``hclk``
     - 0 to 1.8
     -
     - mean arrival
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     - 0 to 1.8
     - mean arrival
   * - ``scan_in[4N]``, ``scan_out[4N]``
     - ``rclkN``
     - 0 to 0.600
     - 0 to 0.600
     - mean arrival
   * - ``scan_in``, ``scan_out`` of chains 4N + 1 to 4N + 3 and 16 to 18,
       ``test_mode``, ``scan_en``
     - ``core_clk``
     - 0 to 0.356
     - 0 to 0.356
     - mean arrival
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 0 to 1.6
     - 0 to 1.6
     - mean arrival

The scan and test budgets are 40% of their clock's period. In functional mode
``test_mode`` and ``scan_en`` are held low, so they matter only for a scan
capture at speed. ``core_rst_n`` and ``laneN_rst_n`` are asynchronous and need
only their minimum length.

In shift every input and every output, the idle functional clock pins
included, has a budget of 0 to 2.0 ns (40% of the 5 ns period) counted from
the mean arrival of ``test_clk``.


Scan
====

Shift runs at 200 MHz on ``test_clk`` with ``test_mode`` and ``scan_en`` high.
``test_mode`` stays high for the whole test, and ``scan_en`` is low for each
capture. In test mode every clock root takes ``test_clk`` and the reset
synchronizers are bypassed, so ``core_rst_n`` and ``laneN_rst_n`` act directly
as synchronous resets on ``test_clk``. Each chain stays within one clock
domain, so no chain needs a lockup latch. The scan flop has only an inverted
output, so a chain with an odd number of flops inverts from ``scan_in`` to
``scan_out`` and one with an even number does not.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 12 20

   * - Chains
     - Ports
     - Domain
     - Flops
     - Run
   * - 4N, lane N = 0 to 3
     - ``scan_in[4N]``, ``scan_out[4N]``
     - ``rclkN``
     - 807
     - signoff-run-1
   * - 4N + 1
     - ``scan_in[4N+1]``, ``scan_out[4N+1]``
     - ``core_clk``
     - 175
     - signoff-run-1
   * - 4N + 2, 4N + 3
     - ``scan_in[4N+2]`` and ``[4N+3]``, the same ``scan_out``
     - ``core_clk``
     - 168 each
     - signoff-run-1
   * - 16, 17, 18
     - ``scan_in[16]`` to ``[18]``, the same ``scan_out``
     - ``core_clk``
     - 1,943, 1,945, 1,946
     - signoff-run-1
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 88
     - signoff-run-1

The longest chain sets a load at 1,946 shift cycles. Our own shift simulation
flushed all 20 chains of the routed top in 2,202 cycles and compared every bit
that came out (signoff-run-1). The chains are stitched by placement and can be
traced in the hand-off netlist. Pattern generation is left to the chip's test
flow.


Views and the SRAM
==================

``make signoff`` rebuilds both levels from a clean checkout and collects the
hand-off views of each level in one folder:

* GDS and the LEF abstract;
* Liberty timing views at the slow, typical and fast corners, each written in
  a session that has only its corner loaded, with the clock ports undriven and
  no source latency, since the chip's tree supplies it;
* the netlist and sign-off's extracted parasitics (SPEF) at SS, TT and FF;
* an SDC for each mode, functional and shift.

The chip times the block through the views of ``frlt_top``. Those of
``frlt_lane`` are needed only to time the top flat from its netlist, which
instantiates the partition as a macro.

The partition gives SIGNOFF PASS with 28 checks, and the top gives SIGNOFF
PASS with 30 checks (both signoff-run-1). The hand-off of both levels was made
from signoff-run-1 and passed, and its views carry the stamp of commit
78c5644.

The SRAM has a typical timing view only. The top's slow and fast views time
its arcs at typical, and the constraints give it a 10% derate either way. Every
figure that rests on that view is an estimate:

* every timing figure of the top on a path into or out of an SRAM, that is,
  from the read and write registers to the SRAM and from the SRAM to the E1
  read registers;
* the trigger latency, which starts at the SRAM read;
* the top's power and its static drop, which take the SRAMs at 5 mW each.

No arc of the block's own timing views passes through an SRAM, since every
port of ``frlt_top`` is registered.


Margins
=======

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Check
     - SS
     - TT
     - FF
     - Run
   * - Top, setup, functional (sign-off)
     - +6.18 ps, the worst
     - +158.83 ps
     - +231.20 ps
     - signoff-run-1
   * - Top, setup, shift (sign-off)
     - +1,806 ps
     - +2,092 ps
     - +2,250 ps
     - signoff-run-1
   * - Top, hold, both modes (sign-off)
     - +19.05 ps
     - +14.70 ps
     - +5.08 ps, the worst, on an SRAM write enable (estimate)
     - signoff-run-1
   * - Top with partitions, flat, functional setup
     - +6.2 ps
     - not run
     - +218.6 ps
     - signoff-run-1
   * - Top with partitions, flat, functional hold
     - +19.0 ps
     - not run
     - +5.1 ps, on an SRAM write enable (estimate)
     - signoff-run-1
   * - Top with partitions, flat, shift hold
     - +19.0 ps
     - not run
     - +5.1 ps, on an SRAM write enable (estimate)
     - signoff-run-1
   * - Trigger latency, read to pin, against 7,111.2 ps (estimate)
     - 6,800.6 ps, 310.6 ps left
     - not run
     - 6,563.4 ps, 547.8 ps left
     - signoff-run-1
   * - Partition, setup, functional
     - +58.7 ps
     - +175.6 ps
     - +241.0 ps
     - signoff-run-1
   * - Partition, hold, functional
     - +38.7 ps
     - +21.7 ps
     - +12.8 ps
     - signoff-run-1
   * - Partition, shift
     - setup +2,032 ps, hold +38.7 ps
     - setup +2,263 ps, hold +21.7 ps
     - setup +2,388 ps, hold +12.4 ps
     - signoff-run-1
   * - Partition, Gray pointer bits, against 500 ps and 100 ps spread
     - 337.1 ps, spread 22.4 ps
     - not run
     - 167.0 ps, spread 11.4 ps
     - signoff-run-1

The trigger latency is 7 core cycles of 888.9 ps from the SRAM read edge,
one for each register stage that the latency check counts from the SRAMs' read
data to the trigger pins in the final database, plus the routed path from the
``core_clk`` pin to the worst trigger pin,
``trig_code[5]``, which took 578.3 ps at SS and 341.1 ps at FF.

Sign-off times the partitions inside the top by their views, so the flat
figures come from our own flat timing of the top with the partitions'
netlists and parasitics. It was run at SS and FF only, and on signoff-run-2
it passes in both modes at both corners (worst func setup +9.5 ps at SS,
worst shift hold +5.0 ps at FF). The paths between each partition's two
trees, which see the ``rclk`` to ``core_clk`` pin skew in shift, meet hold.
The top delivers at most 79.2 ps at SS and 61.6 ps at FF against the 110 ps
that the partition's repair covers. The worst hold in shift is an AHB-to-core
path at FF, which the ECO stage's shift pass holds at its 5 ps margin. On
signoff-run-1 the worst hold was the write enable of ``u_sram2`` at FF,
which rests on the SRAM's typical view and is an estimate.

The other margins are those of the clock table (insertion and skew against
their budgets) and of the drop table above.


Hand-off SDC
============

The hand-off holds, for each level and each mode, an SDC written by OpenSTA's
``write_sdc`` from the final database, with the parasitics of one corner. All
four files of the current hand-off were written at SS from signoff-run-1, and
the file's head states its corner. The file needs no helper. The project's
constraints count each port budget from a reference pin, the register clock
pin nearest the clock's mean arrival, and the written file carries that pin's
arrival at the writing corner as a number instead. A comment at the head of
each file names the corner and lists every arrival it folded in, with its
clock, its side (min or max) and its reference pin.

Each file holds the clocks with their periods and uncertainties, propagated,
the 5% derates on cells and nets and the SRAM's 10%, the case analysis of the
mode (``test_mode`` and ``scan_en`` low in functional mode, high in shift), the
driving cell and load of every port, the port delays and the exceptions. Each
clock-domain crossing and each asynchronous reset input has a maximum delay
that ignores clock latency, with its hold check removed.

A port delay on a lane word or an asynchronous reset is stated against the
clock at the block's pin, and for a lane word it is the budget itself. Every
other input delay is the budget of the table above plus the folded arrival,
and every other output delay is the budget less the arrival. The early arrival
serves the ``-min`` delays and the late one the ``-max`` delays. To read a
budget, take the arrival from the file's head and undo the sum.

A folded arrival is right at its own corner only, while the real arrival moves
with the corner. On the routed top the mean ``core_clk`` arrival at the top's
registers was 406.7 ps at SS and 244.9 ps at FF (signoff-run-1). A file
used at another corner therefore shifts every budget by that difference, so
the block's Liberty views, not the SDC, are the chip's timing model at every
corner.

To read a file back as the hand-off does, load these into a fresh OpenSTA
session, in this order:

#. the ASAP7 Liberty of the corner, the SRAM's typical view and, for the top,
   the partition's view of the corner;
#. the hand-off netlist, linked as ``frlt_top`` or ``frlt_lane``;
#. the SDC;
#. the SPEF of the same corner.

The SDC goes before the SPEF because OpenSTA times a load set after the
parasitics wrongly until they are read again. The hand-off passes a
file only when every step reads it, ``check_setup -verbose`` finds no
unconstrained endpoint, and the worst setup and hold slack agree with
the writing session within 0.5 ps.

All four files passed the read-back, each with no unconstrained endpoint
(signoff-run-1). The top's functional file reads back with one ``check_setup``
warning, that ``test_clk`` has no input delay, which is expected, since that
pin only clocks the block in shift. The slack read back matched the writing
session as below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - File
     - Setup at SS
     - Hold at SS
     - Read-back
   * - ``frlt_top``, functional
     - +6.18 ps
     - +19.05 ps
     - PASS
   * - ``frlt_top``, shift
     - +1,806.19 ps
     - +19.05 ps
     - PASS
   * - ``frlt_lane``, functional
     - +58.66 ps
     - +38.71 ps
     - PASS
   * - ``frlt_lane``, shift
     - +2,031.66 ps
     - +38.71 ps
     - PASS

In shift mode the kit's SEQ Liberty as shipped lets no rising clock edge
through the ICG clock gates, because ``scan_en`` high makes a ``when``
condition on their CLK to GCLK arc disable the arc that times both edges, and
every register behind a gate goes unconstrained. The read-back therefore
drops that one line from each ICG cell in a copy of the Liberty, and
``LIBERTY_NOTE.txt`` in each hand-off folder names the line and the reason.


Capture, trigger and programming
================================

The capture stream has no backpressure. Capture memory must take one 128-bit
word in every cycle in which ``cap_valid`` is high, which at the full rate is
62 words in every 108 cycles. ``trig_pulse`` comes exactly 2 core cycles after
the ``cap_valid`` cycle of the word that completes the trigger sequence, so
the instrument can place its trigger point in the captured data from that
fixed relation.

Software must write each lane's scrambler seed to match the transmitter before
it enables the lane. The reset seeds are 0xFFFF - N for lane N. The start-up
sequence and the rules for changing settings are in the interface
specification, section Software sequence.
