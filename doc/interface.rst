=================================
Hula-FRLT interface specification
=================================

Hula-FRLT takes the four FRL lanes of one analyzer input and gives capture
memory a 128-bit packet stream and the instrument a trigger pulse with an event
code. It is built as the top ``frlt_top`` with four lane partitions
``frlt_lane``. This page fixes what is seen at the ports and registers of both
levels, and what happens wherever two requests meet on one register or
resource. The line code, the block format and the reasons behind the rules are
in the plan and specification. All cycle counts are in core cycles (888.9 ps)
unless a clock is named.


Top ports
=========

``frlt_top`` has one parameter, ``NUM_MATCHERS``. The design is built with 10
matchers, the default, and the legal range is 4 to 10.

==================  ====  =====  ==========  =========================================================
Port                Dir   Width  Clock       Meaning
==================  ====  =====  ==========  =========================================================
``rclk0..3``        in    1      none        lane N recovered clock, 666.7 MHz at the full rate
``lane0..3_rst_n``  in    1      async       lane N reset, active low
``lane0..3_data``   in    36     ``rclkN``   lane word, bit 0 first in time, slot 0 in [17:0]
``core_clk``        in    1      none        core clock, 1.125 GHz
``core_rst_n``      in    1      async       core reset, active low
``cap_valid``       out   1      core        a payload word is on ``cap_data``
``cap_sop``         out   1      core        this word starts a packet
``cap_eop``         out   1      core        this word ends a packet
``cap_err``         out   1      core        this word's super-block has a failed lane record, or the word is a miscorrection
``cap_data``        out   128    core        corrected super-block word, lane 0 in [31:0]
``trig_pulse``      out   1      core        trigger, one cycle
``trig_code``       out   8      core        event code of the level that fired, 0 otherwise
``hclk``            in    1      none        AHB clock, 250 MHz
``hresetn``         in    1      hclk        AHB reset, active low, synchronous
``hsel``            in    1      hclk        slave select
``haddr``           in    12     hclk        byte address
``htrans``          in    2      hclk        transfer type, only bit 1 is used
``hwrite``          in    1      hclk        1 for a write
``hsize``           in    3      hclk        transfer size, only 3'b010 is legal
``hwdata``          in    32     hclk        write data
``hready``          in    1      hclk        bus ready
``hrdata``          out   32     hclk        read data
``hreadyout``       out   1      hclk        slave ready
``hresp``           out   1      hclk        1 for ERROR
``test_clk``        in    1      none        scan clock, 200 MHz
``test_mode``       in    1      static      1 in test: all roots from ``test_clk``, reset synchronizers bypassed
``scan_en``         in    1      test_clk    scan shift enable, also the clock gates' test enable
``scan_in``         in    20     test_clk    chains 4N to 4N+3 for lane N, 16 to 19 for the top
``scan_out``        out   20     test_clk    chain outputs, driven 0 in RTL and stitched by the flow
==================  ====  =====  ==========  =========================================================

Every output of ``frlt_top`` comes from a flop, and no logic path runs from an
input to an output.


Lane partition ports
====================

``frlt_lane`` is placed as ``u_lane0`` to ``u_lane3``. Its ``core_clk``
outputs come from flops and its inputs are registered at the edge.

=========================  ====  =====  ==========  =================================================================
Port                       Dir   Width  Clock       Meaning
=========================  ====  =====  ==========  =================================================================
``rclk``                   in    1      none        lane recovered clock
``rclk_rst_n``             in    1      async       lane reset, active low, synchronized inside
``rx_data``                in    36     rclk        lane word
``core_clk``               in    1      none        core clock
``core_rst_n``             in    1      core        synchronous core reset from the top's synchronizer
``dec_valid``              out   1      core        one entry of the decoded stream
``dec_data``               out   32     core        four descrambled bytes, byte k in [8k+7:8k]
``dec_ctl``                out   4      core        per byte: control symbol
``dec_err``                out   4      core        per byte: invalid symbol
``dec_word0``              out   1      core        the entry is word 0 of a block
``dec_abort``              out   1      core        the entry carries no data and ends the open block early
``fix_valid``              out   1      core        one correction record
``fix_tag``                out   4      core        block count mod 16 since core reset (the first block is 0)
``fix_count``              out   2      core        0, 1 or 2 corrections, 3 for uncorrectable or cut short
``fix_fail``               out   1      core        uncorrectable or cut short
``fix_pos0``               out   8      core        block byte index (1 to 255) of the first correction, 0 when unused
``fix_pos1``               out   8      core        block byte index of the second correction, 0 when unused
``fix_val0``               out   8      core        error value to XOR into byte ``fix_pos0``, 0 when unused
``fix_val1``               out   8      core        error value to XOR into byte ``fix_pos1``, 0 when unused
``cfg_enable``             in    1      core        lane enable, synchronized into rclk inside
``cfg_run_length``         in    5      core        code-lock run, quasi-static
``cfg_miss_limit``         in    4      core        missed-marker limit, quasi-static
``cfg_invalid_limit``      in    8      core        invalid characters a block, quasi-static
``cfg_seed``               in    16     core        LFSR seed, quasi-static
``stat_code_lock``         out   1      core        code lock, synchronized
``stat_block_lock``        out   1      core        block lock, synchronized
``test_mode``              in    1      static      reset synchronizer bypass
``scan_en``                in    1      none        scan enable and clock gate test enable
``scan_in``                in    4      none        chain inputs, unused in RTL
``scan_out``               out   4      none        chain outputs, driven 0 in RTL
=========================  ====  =====  ==========  =================================================================

The partition registers ``core_rst_n`` once more at its edge, so its core side
enters and leaves reset one cycle after the top's.

Decoded stream
--------------

There is at most one entry a cycle. A ``dec_word0`` entry opens a block and
is followed by its 63 data entries, or by fewer and then one ``dec_abort``
entry. The data, control and error fields of a ``dec_abort`` entry have no
meaning. Every byte but byte 0 of a block is descrambled, control and invalid
bytes included, so a byte with ``dec_ctl`` or ``dec_err`` set carries its
decoded value (*n* for K\ *n*, 0x00 for an invalid symbol) XOR the keystream.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event in the middle of a block
     - Decoded stream
   * - Lock lost
     - one ``dec_abort`` entry
   * - ``cfg_enable`` low
     - one ``dec_abort`` entry, then nothing until the lane is enabled and
       has block lock again
   * - Lane reset
     - one ``dec_abort`` entry once the reset has left the partition's
       ``core_clk`` synchronizer, at the fourth or fifth ``core_clk`` edge
       after ``rclk_rst_n`` rises, and none if a core reset comes first

Apart from that abort entry, the partition sends nothing after any reset until
the next block's ``dec_word0``. The top still treats a ``dec_word0`` entry
that arrives while a block is open as the end of that block, cut short.
Entries before the first ``dec_word0`` after a core reset are ignored by the
partition's decoder and by the top.

A lane reset clears the lane's ``rclk`` side and both sides of its elastic
buffer. The partition's RS decoder runs on the core reset alone, so every
block that had left the partition whole still gets its record.

Records
-------

Every block opened by ``dec_word0`` gets exactly one record, and records come
in block order. ``fix_valid`` is high for one cycle per record. A complete
block's record comes at most 48 cycles after the ``dec_valid`` of its word 63.
A cut block gets a failed record (``fix_fail`` = 1, ``fix_count`` = 3, positions
and values 0) at most 48 cycles after the entry that ended it. If the record of
the block before it is still being computed at that time, the failed record
waits and follows that record, within 48 cycles of it. Up to three failed
records can wait this way.

For a complete block, the record is that of a bounded-distance decoder: when a
codeword lies within two byte errors of the received bytes, the record lists
the differences (``fix_count`` 0, 1 or 2, ``fix_fail`` = 0). Otherwise
``fix_count`` = 3 and ``fix_fail`` = 1. A block with more than two flagged
bytes (``dec_ctl`` or ``dec_err`` set) among bytes 1 to 255 gets a failed
record whatever its syndromes say. The order of the two corrections in a
two-error record is free.

The ``cfg_*`` fields other than ``cfg_enable`` may change only while
``cfg_enable`` is low. What the lane does when they change while it is
enabled is given under `Concurrent events`_.


Capture stream
==============

Each delivered super-block appears as words 1 to 62, in order, on 62
consecutive cycles with ``cap_valid`` high. ``cap_valid`` is low for at least
2 cycles between super-blocks, and at the full rate a super-block comes every
108 cycles. ``cap_sop``, ``cap_eop``, ``cap_err`` and ``cap_data`` have meaning
only while ``cap_valid`` is high. There is no backpressure.

* ``cap_data`` is the corrected super-block word. A lane whose record is
  uncorrectable passes its bytes as received.
* ``cap_sop`` is map bit *w* for word *w*, and always 1 on word 1.
* ``cap_eop`` is map bit *w* + 1 for words 1 to 61, and always 1 on word 62.
* ``cap_err`` is 1 on all 62 words when any lane's record for the
  super-block is uncorrectable. It is also 1 on a single word when one of its
  lanes holds a codeword byte that arrived as a control or invalid symbol and
  that lane's record claims success without correcting that byte. Such a
  record is a miscorrection, so the word's data can't be trusted. An invalid
  symbol is decoded as 0x00 before descrambling, so in 1 case of 256 that byte
  is in fact right and the word is still marked. The mark is made per word,
  so a flagged byte in word 0 (sequence number and map) or word 63 (parity)
  marks no delivered word.

A super-block is delivered whole or not at all. The one exception is a core
reset during its delivery, which stops the stream (see `Concurrent events`_).
The words already delivered stand, and the super-block has no ``cap_eop`` on
word 62.

Delivery and drops
------------------

A super-block is delivered when all four lanes received their blocks with its
sequence number complete, the corrected sequence numbers agree, and no lane
overwrote its block before the read began. A lane whose record is
uncorrectable does not vote on the sequence number, since its byte 1 may be
wrong. Its block takes the number after the lane's previous block instead,
provided that number is known and the lane has kept block lock since. Such a
block is delivered with the others, and ``cap_err`` is set. A failed block
without such a number, for example the first block after a lane regains block
lock, is discarded and its super-block dropped. A lane whose number is 1 to 127
behind another lane's (modulo 256) discards its block. Two numbers 128 apart
leave no lane behind, and every lane then discards its block. A
super-block that fails these conditions is dropped, which sets the error bits
of the ``ERRORS`` register and counts its sequence number once in
``CNT_DROPPED``, however many lanes lose it, within the rule given below. The
table gives the guarantees that tests can rely on.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Guarantee
   * - Lane enabled, clean traffic
     - ``STATUS`` shows block lock at most 333 lane words (500 ns at
       24 Gb/s) after the ``CTRL`` write that enabled the lane, from any bit
       offset of the lane word, when the search takes the true alignment.
       Each code lock at a wrong alignment adds a hunt of ``miss_limit``
       misses and a new search. A miss comes after a 64-word window without
       a sighting, or 64 words after a sighting that is not repeated, so it
       can take up to 128 words. A false K0 repeated 64 words later adds a
       window of up to 128 words without a miss as symbol 1 (the 9-bit
       move), and as symbol 0 gives block lock at the wrong boundary until
       ``miss_limit`` markers in a row are missed. Unscrambled traffic
       (seed 0) with a constant payload can need many such rounds. After a bit slip the lock
       first drops, within ``miss_limit`` blocks, and the bound then counts
       from the drop.
   * - All lanes locked, skew at most 60 characters, no errors beyond two
       bytes a codeword
     - every super-block is delivered and ``CNT_DROPPED`` does not change
   * - Recovery from a drop, a lock loss or a lane reset
     - once all four lanes have block lock and the skew is within 60
       characters, the second super-block whose four blocks start after the
       last lane's block lock is delivered at the latest, and every later one
   * - Skew above 60 characters
     - the super-blocks may be dropped as skew overflow. Above a threshold
       none is delivered while the skew stays there. The threshold depends on
       the record latency of the latest lane. It is 75 to 77 characters, by
       clock phase, when every block is corrected (41-cycle records), and 119
       to 122 characters with clean blocks (5-cycle records). With traffic
       between the two, each super-block is delivered or dropped according
       to its records (the plan and specification, section Skew arithmetic).
   * - One lane's block cut short
     - the super-block with that sequence number is not delivered

The number of drops counted during bring-up, or while a lane is out of lock,
depends on the order in which the lanes' blocks arrive. It is at least one per
disturbance and is otherwise not specified. Software clears ``ERRORS`` once
``STATUS.aligned`` is set.

The deskew remembers one sequence number, that of the last super-block
delivered or counted as dropped, and none after a core reset. In every core
cycle in which one or more lanes lose a block, it compares the lost numbers
with the remembered one. In both releases the lowest-numbered losing lane
decides ``ERRORS[4]``, ``STATUS.aligned`` and the remembered number. When its
number differs from the remembered one (or none is remembered), ``ERRORS[4]``
is set, ``STATUS.aligned`` is cleared and its number is remembered. A
super-block delivered in the same cycle takes precedence for
``STATUS.aligned`` and the remembered number. Release 1.2 changes only how
``CNT_DROPPED`` rises in that cycle:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Release
     - ``CNT_DROPPED`` in a cycle in which lanes lose blocks
   * - 1.1
     - rises by 1 when the lowest-numbered losing lane's number differs from
       the remembered one, and is otherwise unchanged
   * - 1.2
     - rises by the number of distinct lost numbers that differ from the
       remembered one, 0 to 4

As an example, with 16 remembered, lanes 1 and 2 lose 17 and 18 in one cycle.
Release 1.1 counts 1 and release 1.2 counts 2, and both then remember 17. If
lane 3 loses 18 in a later cycle, both releases count it, so release 1.2 has
counted 18 twice. With 17 remembered, lanes 0 and 3 losing 17 and 19 in one
cycle raise ``CNT_DROPPED`` by 1 in release 1.2 and leave it unchanged in
release 1.1. In both releases ``ERRORS[4]`` then stays as it was, though the
bit of the cause (overflow, mismatch or cut) is set.

``CNT_DELIVERED`` counts a super-block 4 cycles before its word 1 is on the
capture port, and ``STATUS.aligned`` is set one cycle earlier still.


Trigger
=======

``trig_pulse`` is high for one cycle, exactly 2 cycles after the ``cap_valid``
cycle of the payload word that completes the armed sequencer's final level.
``trig_code`` carries that level's event code in the same cycle and is 0 at
all other times. The word was read from the SRAMs 5 cycles before its
``cap_valid`` cycle, so the trigger flop is loaded exactly 7 cycles after the
read edge. The path from that flop to the pin is held by the trigger's output
budget (the integration notes, section Port budgets).

Matcher *m* hits on a word with ``cap_valid`` high when ((``cap_data`` XOR
value) AND mask) = 0. A mask bit of 1 compares that bit, so an all-zero mask
hits on every payload word. Matchers never hit on words 0 and 63, which the
capture port never carries. The compare for the word on the capture port in
cycle *t* uses the value and mask registers as they stand in cycle *t* - 2.

While the sequencer is armed at level *l*, each hit of the matcher selected by
level *l* increments the level's count. The decision for the word on the
capture port in cycle *t* is made in cycle *t* with the level registers as
they stand then. When the count, this hit included, reaches or passes the
level's occurrence count, the sequencer either fires the trigger with the
level's event code and disarms, or moves to the level's next level with the
count at 0. The new level starts with the following payload word. A selected
matcher number at or above ``NUM_MATCHERS`` (10 to 15) never hits. While
disarmed, the sequencer is at level 0 with count 0 and never triggers.


Registers
=========

The registers are 32-bit words at byte addresses on ``haddr[11:0]``. Bits not
listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46524C54
     - "FRLT"
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - [3:0] lane enable, bit N for lane N
   * - 0x008
     - ``LOCK_CFG``
     - RW
     - 0x00100410
     - [4:0] run length (16), [11:8] miss limit (4), [23:16] invalid limit
       (16). A value of 0 acts as 1. Shared by all lanes.
   * - 0x00C
     - ``SEED01``
     - RW
     - 0xFFFEFFFF
     - [15:0] lane 0 seed, [31:16] lane 1 seed
   * - 0x010
     - ``SEED23``
     - RW
     - 0xFFFCFFFD
     - [15:0] lane 2 seed, [31:16] lane 3 seed
   * - 0x014
     - ``STATUS``
     - RO
     - 0x000A0000
     - [3:0] code lock, [7:4] block lock, both 0 for a disabled lane, [8]
       aligned, [19:16] ``NUM_MATCHERS`` (10)
   * - 0x018
     - ``ERRORS``
     - W1C
     - 0x00000000
     - sticky: [0] skew overflow, [1] sequence mismatch, [2] lane block cut
       short, [3] failed record, [4] super-block dropped
   * - 0x020
     - ``CNT_DELIVERED``
     - RO
     - 0
     - super-blocks delivered
   * - 0x024
     - ``CNT_DROPPED``
     - RO
     - 0
     - super-blocks dropped, counted by sequence number as given under
       delivery and drops (release 1.1 at most 1 a cycle, release 1.2 up
       to 4)
   * - 0x028
     - ``CNT_CORRECTED``
     - RO
     - 0
     - records with 1 or 2 corrections, all lanes
   * - 0x02C
     - ``CNT_FAILED``
     - RO
     - 0
     - records with ``fix_fail``, all lanes
   * - 0x100 + 0x20·m + 4·i
     - ``MATCH_VALUE`` m, word i
     - RW
     - 0
     - value bits [32i+31:32i], i = 0 to 3, m = 0 to ``NUM_MATCHERS`` - 1
   * - 0x110 + 0x20·m + 4·i
     - ``MATCH_MASK`` m, word i
     - RW
     - 0
     - mask bits [32i+31:32i], 1 compares the bit, m = 0 to
       ``NUM_MATCHERS`` - 1
   * - 0x300
     - ``SEQ_CTRL``
     - RW
     - 0
     - [0] arm
   * - 0x304
     - ``SEQ_STATUS``
     - RO
     - 0
     - [2:0] level, [8] armed, [9] triggered since the last arm
   * - 0x340 + 4·l
     - ``SEQ_LEVEL`` l, l = 0 to 7
     - RW
     - 0
     - [3:0] matcher, [4] action (0 next level, 1 trigger), [7:5] next
       level, [15:8] event code, [31:16] occurrence count (0 acts as 1)

The ten matchers take one 32-byte block each:

=======  =====  =====  =======  =====  =====  =======  =====  =====  =======
Matcher  Value  Mask   Matcher  Value  Mask   Matcher  Value  Mask
=======  =====  =====  =======  =====  =====  =======  =====  =====  =======
0        0x100  0x110  4        0x180  0x190  8        0x200  0x210
1        0x120  0x130  5        0x1A0  0x1B0  9        0x220  0x230
2        0x140  0x150  6        0x1C0  0x1D0
3        0x160  0x170  7        0x1E0  0x1F0
=======  =====  =====  =======  =====  =====  =======  =====  =====  =======

Each value or mask is four words at the address given and the next three, word
0 holding bits [31:0]. The last matcher register is ``MATCH_MASK`` 9 word 3 at
0x23C. In general the matchers occupy the addresses from 0x100 up to, but not
including, 0x100 + 0x20·``NUM_MATCHERS``.

Every address that the tables do not list answers ERROR. With 10 matchers
these are 0x01C, 0x030 to 0x0FF, 0x240 to 0x2FF, 0x308 to 0x33F and 0x360 to
0xFFF, and any address with ``haddr[1:0]`` other than 0. With fewer than ten
matchers, the addresses from 0x100 + 0x20·``NUM_MATCHERS`` to 0x23F answer
ERROR too.

After reset ``STATUS`` reads 0x000A0000 (10 matchers, lanes disabled, nothing
locked). ``STATUS.aligned`` is set by a delivered super-block and cleared by a
drop and by reset. The counters are 32 bits wide and wrap, and only a core
reset clears them. ``CNT_CORRECTED`` and ``CNT_FAILED`` count every record as
it arrives from a partition, whether or not its super-block is later
delivered. ``ERRORS[2]`` is set when a block that the top had opened with its
``dec_word0`` is cut short. ``ERRORS[3]`` is set by every record with
``fix_fail``, so such a block sets bits 2 and 3.

Writing 1 to ``SEQ_CTRL.arm`` starts a search at level 0 with count 0, also
when the sequencer is already armed, and clears ``SEQ_STATUS[9]``. Writing 0
disarms it and leaves ``SEQ_STATUS[9]`` as it was. The hardware clears the arm
bit when the trigger fires and sets ``SEQ_STATUS[9]``. ``SEQ_CTRL`` reads back
the arm bit as it stands.

The register file performs each access in one core cycle, the perform cycle.
A write takes effect at the end of that cycle, so any compare or decision in
the cycle itself uses the old value. A read returns the value held during that
cycle. Seen from the bus, the perform cycle falls after the end of the
transfer's second data-phase cycle and before the ``hclk`` edge that ends the
transfer.

Software sequence
-----------------

To start the block: write the seeds and ``LOCK_CFG`` while the lanes are
disabled, enable the lanes in ``CTRL``, wait for ``STATUS`` to show block lock
on all four lanes and ``STATUS.aligned``, then clear ``ERRORS``. To set a
trigger: disarm, write the matchers and levels, then arm.


AHB-Lite slave
==============

The slave takes one transfer at a time. An address phase is accepted at the
``hclk`` edge where ``hsel``, ``htrans[1]`` and ``hready`` are all high, so
NONSEQ and SEQ transfers are handled alike. IDLE and BUSY transfers get a
zero-wait OKAY.

Every transfer that the slave refuses ends with the two-cycle ERROR response:
``hresp`` = 1 with ``hreadyout`` = 0, then ``hresp`` = 1 with ``hreadyout`` =
1. The slave refuses a transfer with ``hsize`` other than 3'b010 or with
``haddr[1:0]`` other than 0 at once, in its first data-phase cycle, and sends
nothing to the core. A transfer to an address that answers ERROR goes to the
register file like any other, and the two-cycle ERROR follows its wait states.
Nothing is written in either case.

Other transfers are passed to the core domain, and ``hreadyout`` stays low
with ``hresp`` = 0 until the core has performed the access. The transfer then
ends with ``hreadyout`` = 1 and ``hresp`` = 0. For a read, ``hrdata`` is valid
in that cycle, and at other times it has no meaning. With the core running at
1.125 GHz and ``hclk`` at 250 MHz, every transfer ends within 8 wait states.
Writes to read-only registers or fields end in OKAY and change nothing.

From the first ``hclk`` edge at which ``hresetn`` is low, ``hreadyout`` is 1
and ``hresp`` is 0. The slave accepts a transfer in the first ``hclk`` cycle
after ``hresetn`` rises.

While the slave sees the core in reset, it sends nothing to the core and
refuses every transfer at once with ERROR. It sees a falling ``core_rst_n``
and a rising one within 8 ``hclk`` cycles, so a transfer accepted 8 or more
``hclk`` cycles after ``core_rst_n`` rises is served normally.


Resets
======

=================  ==================================  ====================================================
Reset              Minimum length                      Effect alone
=================  ==================================  ====================================================
``laneN_rst_n``    32 ``rclkN`` cycles (48 ns)         lane N restarts its search, its open block is cut
``core_rst_n``     64 core cycles (57 ns)              all core state and registers to reset values
``hresetn``        16 ``hclk`` cycles (64 ns)          the AHB slave and the toggle pair only
=================  ==================================  ====================================================

Each reset may be asserted alone or together with the others, in any cycle and
from any state, and released in any order. These clocks must run while a
reset is low:

=================  ====================================================================
Reset              Clocks that must run
=================  ====================================================================
``laneN_rst_n``    ``rclkN``, and ``core_clk``, which takes the reset to the read side
                   of the lane's elastic buffer
``core_rst_n``     ``core_clk``, and ``hclk``, which clears the AHB request toggle
``hresetn``        ``hclk``
=================  ====================================================================

With ``hclk`` stopped through a whole core reset the slave keeps its toggle,
so after an odd number of transfers since the toggles were last cleared, the
core performs the last access again when the reset ends. With
``core_clk`` stopped during a lane reset the read side never sees the reset
and reads stale entries again. ``rclkN`` may be stopped during a core reset,
for example at power-up before the lane's CDR locks. The lane's elastic buffer
then holds its write side in reset and reads nothing until ``rclkN`` has run
at least 13 cycles after the core reset. Only the lane's own reset clears its
logic ahead of the buffer, so the lane must be reset for 32 cycles with its
clock running before it is enabled.
``core_clk`` may stop while no reset is low. Each lane's buffer then fills and
its open block is cut with one abort entry, an AHB transfer waits for the
clock (the bound of 8 wait states does not apply), and delivery resumes as
after a drop.

After any reset the block delivers no wrong word and
no partial super-block, apart from the cut described under the capture stream,
and traffic resumes as given under delivery and drops.

``core_rst_n`` passes a three-flop synchronizer. The top's core flops take the
reset at the fourth or fifth ``core_clk`` edge after the pin falls and leave
it at the fourth or fifth edge after it rises, and the partitions' core sides
one cycle later. Every output flop of the capture stream and the trigger is 0
while the core is in reset.


Concurrent events
=================

Where two requests meet on one register, buffer or resource, the outcome is
as follows. *P* is the perform cycle of a register access, and a word "in
cycle *t*" is the word on the capture port in that cycle.

Registers and the AHB slave
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Event
     - Outcome
   * - Write to a matcher's value or mask while payload words are compared
     - Words up to cycle *P* + 2 are compared with the old word, and words
       from cycle *P* + 3 on with the new one. Seen from the bus, every word
       on the capture port up to the end of the transfer's second data-phase
       cycle uses the old word, and every word after the transfer has ended
       uses the new one. A value or mask is written one 32-bit word at a time,
       so between the writes the matcher uses a mix of old and new words.
       Disarm the sequencer, or select another matcher, while changing one.
   * - Write to ``SEQ_LEVEL`` of the current level while armed
     - The decision for the word in cycle *P* uses the old level word, event
       code included, and the word in cycle *P* + 1 the new one. The count is
       kept, so a new occurrence count at or below the count already reached
       plus one completes the level at the next hit.
   * - Write to ``SEQ_CTRL`` in the cycle of a trigger, that is, *P* is the
       ``cap_valid`` cycle of the word that completes the final level (two
       cycles before ``trig_pulse``)
     - The trigger fires with its code. The write then sets the state: 1
       leaves the sequencer armed at level 0 with count 0 and
       ``SEQ_STATUS[9]`` at 0, while 0 leaves it disarmed with
       ``SEQ_STATUS[9]`` at 1.
   * - Write of 1 to ``SEQ_CTRL`` in one of the two cycles after a trigger
       decision
     - ``trig_pulse`` still comes with its code, and ``SEQ_STATUS[9]`` then
       reads 0, since the arm write clears it after the trigger set it.
   * - Write to ``SEQ_CTRL`` in the cycle of a hit that counts or moves to
       the next level
     - The write wins and the hit is lost. With 1 the search restarts at
       level 0 with the word in cycle *P* + 1.
   * - Two or more matchers hit on one word
     - Only the matcher selected by the current level counts. The others
       are ignored, so there is no order to decide.
   * - Read of a counter, ``STATUS``, ``ERRORS`` or ``SEQ_STATUS`` in the
       cycle it changes
     - The read returns the value before the change, and the change is kept.
   * - Records of several lanes in one cycle
     - Each lane has its own record queue and counter input. All are kept,
       and ``CNT_CORRECTED`` and ``CNT_FAILED`` add them together, up to 4
       in one cycle.
   * - Core reset in the cycle of a counter increment or a register write
     - The reset wins and the register takes its reset value.
   * - Write of 1 to an ``ERRORS`` bit in the cycle hardware sets it
     - The bit stays set. Bits written with 0 keep their value, and several
       events in one cycle set all their bits.
   * - A delivery and a drop in the same cycle
     - ``STATUS.aligned`` is set.
   * - Write to ``ID``, ``STATUS``, a counter or ``SEQ_STATUS``, or to bits
       that the tables do not list
     - OKAY, and nothing changes. ``SEQ_CTRL`` takes bit 0 only.
   * - Write of a seed while its lane is enabled
     - The register takes the value (OKAY). The lane takes the new seed
       into ``rclk`` without a synchronizer, within one ``rclk`` period of
       cycle *P* + 1, and reads it at every block's word 0. A block whose
       word 0 falls within that period may be descrambled with a mix of both
       seeds. Earlier blocks use the old seed and later ones the new.
   * - Write of ``LOCK_CFG`` while a lane is enabled
     - The register takes the value (OKAY), and every enabled lane compares
       against the new limits from one ``rclk`` period after *P* + 1 on. In
       the ``rclk`` cycle in which they change, a lane may compare against a
       mix of old and new bits, which can take or drop a lock once. An
       invalid limit written below the count already reached drops the lock
       in the first ``rclk`` cycle in which the count is at or above it, so
       at once. A miss limit written so drops it at the next missed marker.
   * - Write to ``CTRL`` that disables a lane in the middle of a block
     - The lane sends one ``dec_abort``, so the block is cut and its
       super-block dropped. The lane holds its search in reset until enabled
       again.
   * - Transfer while the slave sees the core in reset
     - Refused at once with the two-cycle ERROR, and nothing reaches the
       core. The slave sees ``core_rst_n`` fall at most 8 ``hclk`` cycles
       after the pin, so a transfer in that window may be served or end in
       ERROR.
   * - Core reset while a transfer is open
     - The transfer ends in ERROR if the slave sees the reset before the
       acknowledge, and in OKAY otherwise. A write may or may not have been
       performed, and the core reset clears the register either way. No
       access is performed after the reset.
   * - AHB reset while a transfer is open
     - The slave is idle from the first ``hclk`` edge with ``hresetn`` low.
       A write is performed once or not at all, and never after the reset
       ends. Read data is lost. No access is replayed afterwards.
   * - AHB reset and core reset ending in the same cycle
     - Both toggles start equal. No phantom or repeated access follows.
   * - AHB transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - Accepted and served normally.
   * - AHB transfer just after ``core_rst_n`` rises
     - ERROR until the slave sees the core out of reset, at most 8 ``hclk``
       cycles, then served normally.

Lanes, buffers and records
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Event
     - Outcome
   * - Lane reset during a super-block read
     - The read finishes and the super-block is delivered whole, since its
       data and records are already at the top and the read half was
       released when the read began. If the lane had a block open, that block
       is cut and its super-block dropped.
   * - Resets of two or more lanes, together or overlapping
     - Each lane restarts through its own synchronizers, and each open block
       is cut. ``CNT_DROPPED`` counts at least one drop. When lanes lose
       different sequence numbers in the same cycle, release 1.1 counts at
       most the lowest-numbered lane's number then, and release 1.2 counts each
       distinct number that differs from the remembered one (see `Delivery
       and drops`_). Delivery resumes as given under delivery and drops,
       once the last lane has block lock.
   * - Lane reset and core reset overlapping
     - The core reset clears everything it reaches. If it comes before the
       lane's abort entry has been sent, no abort is sent.
   * - Record arriving for a half that is being read
     - It belongs to the next block in that half and is kept for it. The
       read in progress uses the records loaded with its word 0.
   * - Abort while the previous block's record is being computed
     - The failed record waits and follows that record. No record is lost.
   * - ``dec_word0`` arriving while a block is open at the top
     - The open block ends cut short, sets ``ERRORS[2]`` and gets a failed
       record, and its super-block is dropped.
   * - Lane writing word 0 into a half in or before the cycle its read
       starts
     - Skew overflow: the old block is discarded and its super-block
       dropped. Once a read has started, a write into the half being read
       comes at least one cycle after the read of the same address, so a
       read and a write of one SRAM address never meet in a cycle.

Resets and test
---------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Event
     - Outcome
   * - Core reset during delivery
     - The stream stops when the top's flops take the reset (see
       `Resets`_). Words already delivered stand, and the super-block has no
       ``cap_eop`` on word 62.
   * - ``test_mode`` changes
     - ``test_mode`` is static. The clock muxes are plain multiplexers, so a
       change while the clocks run can clip a pulse at every clock root, and
       it also switches each reset between its synchronizer and its pin.
       After a change, every register is undefined until ``core_rst_n``,
       every ``laneN_rst_n`` and ``hresetn`` have been applied in the new
       mode.
   * - ``scan_en`` high with ``test_mode`` low
     - Every scan flop takes its scan input and every clock gate opens, so
       the state is lost. ``scan_en`` must be 0 in functional operation.
   * - Reset pins with ``test_mode`` high
     - The synchronizers are bypassed, so ``core_rst_n`` and ``laneN_rst_n``
       act directly as synchronous resets on ``test_clk``.
