=================
Integration notes
=================

Hula-FRLT takes the four FRL lanes of one analyzer input from the receive PHY
and gives capture memory a 128-bit packet stream and the instrument a trigger.
The chip carries two instances, one per input, and each instance needs its
own set of the clocks, resets and supplies below. The ports are listed in the
interface specification.

Clocks
======

==============  =====================  ==========  ==========================================================
Clock           Source                 Frequency   Notes
==============  =====================  ==========  ==========================================================
``rclk0..3``    PHY CDR, one per lane  666.7 MHz   lower line rates only slow it, must run during lane reset
``core_clk``    chip PLL               1.125 GHz   595 ps insertion from the block's pin to its registers
``hclk``        fabric                 250 MHz     AHB-Lite
``test_clk``    tester                 200 MHz     scan only, may stay still in functional mode
==============  =====================  ==========  ==========================================================

All four functional clocks are asynchronous to each other, and the block
makes every crossing itself. The chip's ``core_clk`` tree must account for the
block's 595 ps of insertion.

Each lane's data must be valid from 0.05 ns to 0.60 ns after the rising edge
of its ``rclk`` at the block's pin, with bit 0 of ``laneN_data`` first in time.
The lanes may be skewed by up to 60 characters against each other, which is
more than the 32 characters the requirements ask for.

The outputs are launched from flops. The capture stream is valid 490 ps and
the trigger 445 ps after the ``core_clk`` edge (mean arrival at the block's
registers), and the AHB outputs 1.8 ns after ``hclk``. The AHB inputs must be
valid 1.8 ns after ``hclk``. Timing assumes a BUFx4_ASAP7_75t_L driving each
input and 5 fF on each output.

Resets
======

===============  =================  ===================  ================================================
Reset            Type               Minimum length       Effect
===============  =================  ===================  ================================================
``laneN_rst_n``  asynchronous, low  32 ``rclkN`` cycles  one lane restarts, the others keep running
``core_rst_n``   asynchronous, low  64 core cycles       all core state and registers, lanes disabled
``hresetn``      synchronous, low   16 ``hclk`` cycles   the AHB slave only
===============  =================  ===================  ================================================

The asynchronous resets are synchronized inside the block, and ``hresetn``
must be released in step with ``hclk`` as AHB requires. Any order and any
overlap of the three is allowed. A core reset leaves the lanes disabled, so
software must set the block up again afterwards.

Trigger and capture
===================

``trig_pulse`` comes exactly 2 core cycles after the ``cap_valid`` cycle of the
word that completes the trigger sequence, and 7 core cycles plus the output
path after that word leaves the block's codeword buffer. The instrument can use
this fixed relation to place its trigger point in the captured data. The
capture stream has no backpressure, so capture memory must take one 128-bit
word on every cycle in which ``cap_valid`` is high, 62 words in every 108
cycles at the full rate.

Programming
===========

Before enabling a lane, software must write the lane's scrambler seed
(``SEED01``, ``SEED23``) to match the transmitter, and ``LOCK_CFG`` if the
defaults (run of 16 words, 4 missed markers, 16 invalid characters a block) do
not suit. The reset seeds are 0xFFFF - N for lane N. These fields may only be
changed while the lanes that use them are disabled. Software then sets the
lane enables in ``CTRL``, waits until ``STATUS`` shows block lock on all four
lanes and the aligned bit, and clears ``ERRORS``, which collects drops during
bring-up.

Matchers and sequencer levels are written while the sequencer is disarmed, and
the sequencer is then armed through ``SEQ_CTRL``. ``STATUS[19:16]`` gives the
number of matchers built into this instance, 4 by default.

Scan
====

=========================  ===============================================================
Port                       Use
=========================  ===============================================================
``test_mode``              1 for the whole test: every clock root takes ``test_clk`` and
                           the reset synchronizers pass their pin through
``scan_en``                1 while shifting, also enables every clock gate
``scan_in``, ``scan_out``  20 chains: 4N to 4N+3 in lane N's partition, 16 to 19 in the top
``test_clk``               shift and capture clock, 200 MHz
=========================  ===============================================================

Shift runs with ``test_mode`` and ``scan_en`` high. The chains cross clock
domains only through lockup latches, and they invert because the scan flop
has only an inverted output. The chain order comes out of the flow with the
netlist. Pattern generation is left to the chip's test flow.

Physical
========

The top is 323.136 by 107.730 um.
Lane pins are on the south edge, lanes 0 to 3 from west to east in the PHY's
pin order, with each lane's clock between its data bits 17 and 18. The north
edge carries ``core_clk``, the capture stream and the trigger, and the west
edge the AHB-Lite and scan ports.

The PHY's shared PLL goes into the keep-out at the centre of the south edge,
a sixth of the block's width by a quarter of its height (about 54 by 27 um).
The block puts no cells and no signal wires into it on M1 to M7. Its M8 and
M9 power straps cross the keep-out, and the PLL must allow for them.

The block routes signals on M1 to M7 and uses M8 and M9 for power. The supply
is one VDD and one VSS. The static drop inside the block is held to 3% per
rail, 0.5% in each lane partition and 2.5% at the top, assuming the chip feeds
each rail through bumps 50 um apart with their pads over the block's M9
straps. The chip's own drop up to the bumps comes on top. The SRAMs are taken
at 5 mW each.

Hand-off
========

The repository's Makefile builds these views from a clean checkout:

* GDS and LEF of the lane partition and of the top;
* Liberty timing views of both levels at the slow, typical and fast corners,
  each written in a session that has only its corner loaded, with the clock
  ports undriven;
* the netlists and extracted parasitics (SPEF);
* SDC for the functional and shift modes at each level;
* the Gray-bus report of the elastic buffers' pointer timing.

``make signoff`` collects them under ``build/handoff/``. Note that the SDC
places the port delays at the registers' mean clock arrival through
``at_mean_arrival``, a procedure of the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), which a reader of the SDC must load too. The top's
slow and fast views time the SRAM's arcs at typical, because the SRAM has a
typical timing view only, and figures that rest on it are estimates.
