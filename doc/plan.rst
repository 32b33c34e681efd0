================================
Hula-FRLT plan and specification
================================

Hula-FRLT receives the four lanes of one HDMI fixed-rate-link input, finds the
character and block boundaries of each lane, decodes and descrambles it, and
corrects its RS(255,251) codewords. It then lines the four lanes up, cuts the
result into packets for capture memory and watches the packets with a set of
masked matchers that drive a trigger. The chip carries two copies, one for each
analyzer input.

The block is built in ASAP7 as two levels. The lane partition ``frlt_lane`` is
hardened once and placed four times (``u_lane0`` to ``u_lane3``). The top
``frlt_top`` holds the four partitions, four SRAM macros and the shared logic:
buffers, deskew, correction, parsing, matchers, sequencer, register file and the
AHB-Lite slave. Ports and registers are specified in the interface
specification, and this document explains how the design works and derives its
sizes and margins.

Data flow
=========

Each lane delivers a 36-bit word on its own recovered clock (``rclk``,
666.7 MHz at the full rate of 24 Gb/s). Inside the partition the word goes
through the lock search, the barrel shifter, the 16b/18b decoder and the
descrambler, all on ``rclk``. An 8-entry elastic buffer carries the decoded
bytes into ``core_clk`` (1.125 GHz), where the RS decoder computes a correction
record for every block. The decoded words go to the top straight away and the
record follows them.

At the top each lane's blocks are written in turn into the two halves of that
lane's SRAM. Once all four lanes hold the same block, with its record, the
deskew reads the four halves in step, one word a cycle. The read words are
corrected, merged into one 128-bit word and parsed into packets. Words 1 to 62
of every super-block leave on the capture port, and the same words feed the
matchers and the trigger sequencer.

.. table:: Units

   ==================================================  ==========  ==========================================================
   Unit                                                Clock       Work
   ==================================================  ==========  ==========================================================
   ``frlt_align``                                      rclk        input flops, window, checkers, run counters, lock, shifter
   ``frlt_decode``                                     rclk        symbol to byte with control and error flags
   ``frlt_descramble``                                 rclk        LFSR from framing word 0, write into the elastic buffer
   ``frlt_ebuf``                                       both        8-entry flop FIFO with 4-bit Gray pointers
   ``frlt_rs_syndrome``, ``_solve``, ``_search``       core        syndromes, error locator, positions, values, record
   ``frlt_buffer_write``, ``frlt_fix_queue``           core        transport, SRAM write, records and sequence numbers
   ``frlt_deskew``, ``frlt_sram``                      core        super-block assembly and the read (E0, E1)
   ``frlt_correct``, ``frlt_merge``, ``frlt_parse``    core        correction (E2), merge (E3), packet flags (E4, E5)
   ``frlt_matcher``, ``frlt_sequencer``                core        masked compare (E4, E5), levels and trigger (E6, E7)
   ``frlt_regs``, ``frlt_ahb``                         core, hclk  register file, AHB-Lite slave, toggle handshake
   ==================================================  ==========  ==========================================================


Line code
=========

Symbols
-------

The 16b/18b code is built from 9-bit symbols. The symbol value is the 9-bit
number whose bit 0 is first in time. A symbol is legal when it has three to
six ones and no run of four equal bits inside its nine bits. Runs across symbol
boundaries are not checked. There are exactly 286 legal symbols.

The code table is the list of legal symbols in ascending numeric order. The
first 256 entries are the data bytes 0 to 255, the next 16 are the control
symbols K0 to K15 and the last 14 are legal but invalid. The RTL package
``frlt_code_pkg`` and the reference model both compute the table from this rule
with a short loop, so no table is typed in anywhere. A few entries serve as a
check of any implementation:

=========  ==============  =============================
Entry      Symbol          Note
=========  ==============  =============================
data 0x00  0x023           lowest legal symbol
data 0xFF  0x1AE
K0         0x1B1           block marker
K15        0x1CA
invalid    0x1CB to 0x1DC  14 symbols, decoded as errors
=========  ==============  =============================

The decoder turns a data symbol into its byte, K\ *n* into byte *n* with the
control flag, and every other 9-bit value (illegal, or one of the 14 invalid
ones) into byte 0x00 with the error flag.

Three data symbols lie one bit away from K0: 0x0B1 (byte 0x5F), 0x131 (byte
0xA9) and 0x191 (byte 0xE6). K2, K4 and K7 are also one bit from K0. A one-bit
error can therefore turn a scrambled data byte into a false marker, or turn the
real marker into another control symbol. This is why a marker never restarts
the descrambler and never moves the boundary once the lane is framed (see
`Lock`_).

A character is two symbols, symbol 0 first in time. A lane word carries two
characters: slot 0 is ``rx_data[17:0]`` and slot 1 is ``rx_data[35:18]``, and
within slot 0 symbol 0 is ``rx_data[8:0]``.

Blocks
------

A lane's stream is cut into blocks of 128 characters, which is 64 lane words or
256 bytes. Byte *b* is symbol *b* mod 2 of character *b*/2, so lane word *j* of
a block carries bytes 4\ *j* to 4\ *j* + 3. After decoding, byte 4\ *j* + *k*
sits in bits [8\ *k* + 7 : 8\ *k*] of the 32-bit word.

.. table:: Block layout

   ==========  ===========  ==============================================================
   Bytes       Characters   Content
   ==========  ===========  ==============================================================
   0           0, symbol 0  K0 marker, neither scrambled nor covered by the code
   1           0, symbol 1  block sequence number, modulo 256, equal on all four lanes
   2, 3        1            map character: byte 2 is map bits [7:0], byte 3 is bits [15:8]
   4 to 251    2 to 125     payload
   252 to 255  126, 127     RS parity
   ==========  ===========  ==============================================================

At the full rate a block lasts 64 × 1.5 = 96 ns, which is 108 core cycles.

Super-blocks and the map
------------------------

The four lanes' blocks with one sequence number form a super-block. Super-block
word *j* is the 128-bit word {lane 3 word *j*, lane 2 word *j*, lane 1 word *j*,
lane 0 word *j*}, so lane 0 is in bits [31:0]. Word 0 holds the markers,
sequence numbers and map characters, words 1 to 62 hold 992 payload bytes and
word 63 holds parity.

The 64 map bits are lane *w*/16's map bit *w* mod 16. Read from word 0 of the
corrected super-block, they are {word0[127:112], word0[95:80], word0[63:48],
word0[31:16]}. Map bit *w* set means that a packet starts in payload word *w*.
Map bits 0 and 63 are ignored. No packet crosses a super-block, so word 1 always
starts a packet and word 62 always ends one:

* ``cap_sop`` on word *w* is map bit *w*, or 1 when *w* = 1;
* ``cap_eop`` on word *w* is map bit *w* + 1 for *w* = 1 to 61, and 1 on word 62.

As an example, a map with bits 1, 20 and 41 set gives three packets: words 1 to
19, 20 to 40 and 41 to 62. A map with no bit set gives one packet of 62 words.
The rule keeps the parser inside one super-block. Without it, ``cap_eop`` on
word 62 would depend on the next super-block's map, which may not exist yet.

Scrambler
---------

Every covered byte (1 to 255) is scrambled with a 16-bit Fibonacci LFSR with
polynomial x^16 + x^5 + x^4 + x^3 + 1. One step outputs ``s[15]`` and shifts
in ``s[15] ^ s[4] ^ s[3] ^ s[2]`` at bit 0. Bit *i* of a byte's keystream is
the output of step *i*, eight steps a byte. The transmitter computes parity
first and scrambles afterwards, so the receiver descrambles before the RS
decoder.

The LFSR is loaded with the lane's seed at framing word 0 of every block. Byte
0 neither uses nor advances it, and the first eight steps belong to byte 1.
The reset seeds are 0xFFFF - *N* for lane *N*. As a check, the first four
keystream bytes are 0xFF, 0xFF, 0x28, 0xC1 for seed 0xFFFF and 0xFF, 0x7F,
0x94, 0x60 for seed 0xFFFE. A seed of zero leaves the LFSR at zero, so the
lane then passes bytes through unchanged.

RS(255,251)
-----------

Bytes 1 to 255 of a block form one codeword over GF(2^8) with primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 2. The generator
has roots alpha^0 to alpha^3. Block byte *b* is the coefficient of
x^(255 - *b*), so byte 1 is the highest and byte 255 the lowest coefficient.
The code is systematic: bytes 252 to 255 are the remainder of m(x)·x^4 divided
by the generator, highest coefficient first. An error in block byte *b* has the
locator alpha^(255 - *b*).

Because the code is full length, any received word within two byte errors of a
codeword is corrected. A word with three or more errors is reported as
uncorrectable unless it lies within two bytes of another codeword, in which
case it is miscorrected and nothing can tell. About half of such words fall
into that case, since the spheres of radius 2 around the codewords cover 49% of
all 255-byte words. The design gives exactly the result of a
bounded-distance decoder, with one addition below, so the reference model
predicts every record, miscorrections included.

The addition is the flagged-byte rule. A codeword with more than two flagged
bytes (``dec_ctl`` or ``dec_err`` set) among bytes 1 to 255 gets a failed
record, whatever its syndromes say. A symbol hit by a line error often decodes
as an invalid or control symbol, so this catches many of the blocks with three
or more errors that the syndromes alone would miscorrect. Byte 0 is the marker
and is not counted.


Lane partition
==============

Lock
----

The search looks at a 53-bit window made of this word and the 17 latest bits
of the previous one, ``{cur[35:0], prev[35:19]}``. Alignment *a* (0 to 17)
takes window bits [*a* + 35 : *a*] as its aligned word. For every alignment and
slot a checker tests whether both symbols of the 18-bit character are data or
control symbols. That makes 36 checkers, all evaluated every ``rclk`` cycle,
because the lock rule counts codes at line rate.

**Code lock.** Run counter *a* counts consecutive words in which both slots of
alignment *a* are valid, and clears on any invalid one. Code lock is taken at
the lowest alignment whose counter reaches ``run_length`` (default 16). Both
symbol phases of a character decode to valid codes, so code lock fixes the
character boundary only up to 9 bits, and it says nothing about which slot
holds the first character of a block.

**Block lock.** After code lock the lane waits for K0 as symbol 0 of a
character, at the same slot in two words 64 words apart. That pair confirms the
framing, and the word of the second sighting becomes framing word 0. When K0
shows up as symbol 1 of a character in two words 64 apart instead, the
alignment is 9 bits off: it moves to (*a* + 9) mod 18 and confirmation starts
again. When the confirmed marker is in slot 1, the one-character slot swap
after the shifter is turned on, so that the marker's character is slot 0 of
word 0. While a sighting waits for its pair, later sightings are ignored. A
sighting that is not repeated 64 words later is discarded and the next
sighting starts a new pair. From block lock on, a 64-word counter frames the
lane.

Take a lane whose true boundary is at bit 3 of the PHY word. With the window
above, alignments 2 and 11 both give valid characters, and the search takes
the lower one. K0 then appears as symbol 0 and block lock follows after two
markers. With the true boundary at bit 12 the search would still take
alignment 2, see K0 as symbol 1, move to 11 and confirm it with two more
markers.

**Loss.** At each framing word 0 the lane expects K0 as symbol 0 of slot 0. A
miss increments a consecutive-miss counter, and a good marker clears it. The
lock drops when the counter reaches ``miss_limit`` (default 4). Invalid
characters are counted over the 128 characters of each block, so with the slot
swap slot 0 of the framing word counts with the block before. The lock drops
in the first ``rclk`` cycle in which the count is at or above
``invalid_limit`` (default 16). With the slot swap, a lock lost at a framing
word 0 also cuts the block before it, whose last character shares that word.
A dropped lock restarts the search on all 18 alignments. A missing or corrupted marker counts as a miss and
nothing else. It never moves the boundary and never restarts the LFSR.

Both limits already apply between code lock and block lock. The lane's 64-word
counter then starts at code lock and restarts at each marker sighting. Invalid
characters are counted over its windows. Each sighting that is not repeated
and each 64-word hunt window without a sighting count one miss. A lane that took code lock on noise or at a wrong boundary therefore
returns to the search after ``miss_limit`` empty windows instead of hunting
for ever.

All three limits are register fields. A value of 0 is treated as 1. With the
defaults and clean traffic, block lock comes at most 17 + 63 + 192 = 272 words
after the search starts, when the search takes the true alignment. It takes
17 words to fill the window and count the run and up to 63 words to the first
marker. Confirming that marker takes 64 words, or 192 when the 9-bit move is
needed, since the moved alignment needs a new pair of sightings. The interface
specification gives 333 words from the enabling write, which leaves room for
the enable's crossing. The bound counts lane words, so at lower line rates it
takes longer in time.

Where the data keep a wrong alignment valid for a whole run, code lock is
taken there. The hunt then counts ``miss_limit`` misses by the rules above and
the search starts again. A false K0 that is repeated 64 words later is taken
like a true one: as symbol 1 it moves the alignment by 9 bits, and as symbol 0
it gives block lock at the wrong boundary, which lasts until ``miss_limit``
markers in a row are missed. The interface specification, section Delivery
and drops, gives what such a round adds. With scrambled data this is rare, but
unscrambled traffic (seed 0) with a constant payload can need many rounds. After a bit slip the lock must first
drop, through the invalid count or after ``miss_limit`` missed markers, so up
to ``miss_limit`` blocks pass before the search starts.

While ``cfg_enable`` is low the search is held in its restart state and nothing
is written into the elastic buffer. When the enable falls in the middle of a
block, the lane first writes one abort entry to close that block.

Decode and descramble
---------------------

The barrel shifter works on a delayed copy of the window, so the select found
in stage 3 meets the word it was computed from. Stage 5 decodes the four
symbols to bytes with their control and error flags. Stage 6 descrambles bytes
1 to 255 and writes the word into the elastic buffer together with two flags:
``word0`` on framing word 0, and ``abort`` on a final entry that carries no data
when the lock drops in the middle of a block.

Control and invalid bytes are descrambled like data, and their flags pass
unchanged. For example, K5 in byte 7 leaves the lane as 0x05 XOR the keystream
byte of byte 7 with its ``dec_ctl`` bit set, and an invalid symbol leaves as
the keystream byte itself with its ``dec_err`` bit set.

Elastic buffer
--------------

The elastic buffer has 8 entries of flops and 4-bit Gray pointers, one bit
more than the address. Only the Gray pointer bits cross between the clocks,
each through two ``frlt_sync`` flops. The entry registers are read under the
read pointer once the synchronized write pointer shows them full.

At the full rate a word arrives every 1.5 ns and the core side reads one
entry in any core cycle, so it carries data in 666.7/1125 = 59.3% of the core
cycles. A written word becomes visible to the read side after two core flops
and is read 2 to 3 core cycles (1.8 to 2.7 ns) after the write. At most two
more words arrive in that time, so at most 3 entries hold data. The read
pointer returns through two ``rclk`` flops, which hides up to 3 ns or two more
reads from the write side. The write side therefore sees at most 5 entries in
use, and 3 of the 8 remain spare. A full buffer could only occur with a core
clock slower than ``rclk``. Should it happen, the rest of the open block is
dropped and closed with one abort entry as soon as an entry frees up.

The buffer is reset as a unit (see `Resets`_). A core reset also sets a hold
on the core side, which resets the write side through the same two-flop
synchronizer into ``rclk`` and keeps the read side from reading. ``rclkN`` may
be stopped through the core reset, so when it ends every ``rclk`` register can
still hold its power-up or stale value: the synchronizer stages, the write
pointer and entries, and the lane's pipeline ahead of the buffer. The hold
therefore lasts until a probe bit has made eight round trips into ``rclk`` and
back, each way through two flops, and the core side inverts the probe at each
return. Stale stages can return at most the first trip, and every later one
needs an ``rclk`` edge that moves the probe into the first stage and another
that moves it into the second, so the hold ends at least 13 ``rclk`` edges
after the core reset, at any ratio of the clocks. By the second edge the hold
is through its synchronizer and by the third the write side is reset. The
remaining edges drain a disabled lane's pipeline (its enable synchronizer,
the hunt and decode stages) while the write pointer, at zero, passes to the
core side. With ``rclk`` at the full rate the hold ends 32 ns after the core
reset (a simulation of the buffer alone), and at any rate well before a lane
enabled then can confirm its first marker, which takes 64 words.

A lane reset in the middle of a block loses that block's entries still in the buffer, so the core side sends
one ``dec_abort`` entry in their place once the reset has ended in both clock
domains. A core reset in the meantime cancels it, because it clears the top as
well. After any reset the write side stores nothing until the next framing
word 0, which keeps every block in the buffer whole from its word 0 on.

Each Gray bit is held to 500 ps from its launching register to the first
synchronizer flop, and the bits of one bus to 100 ps of spread. Consecutive
read pointer updates are at least one core period (889 ps) apart, so a sampled
pointer is never more than one step from the true value. The pointer registers
feed the synchronizers with no logic between them.

Record timing
-------------

A codeword ends every 64 entries. The read side gives at most one entry a core
cycle, so two complete codewords end at least 64 core cycles apart however the
buffer fills and drains. We design the decoder to accept one codeword every 56
core cycles, which keeps one buffer depth in hand. At the lane rate they come
every 108 cycles.

The record is due at most 48 core cycles after the ``dec_valid`` of the
block's word 63. With 48 under 56 only one codeword is being solved at a time
and the solver needs no queue for normal traffic. The RTL delivers a one- or
two-error record 41 cycles after that ``dec_valid``. A zero-error record, or
one that the solver finds uncorrectable, skips the search and leaves after 5
cycles.

An abort is the exception. It can end a block in any cycle, for example two
entries after the word 63 of the previous block, while that block's record is
still being computed. The cut block gets a failed record (``fix_fail`` = 1,
``fix_count`` = 3). When it lands while another record is in progress, it is
held and sent after that record, at worst about 40 cycles after its abort. At the
rated clocks a second abort cannot follow within 48 cycles, since the lane
must first regain block lock, so only one cut record ever waits. The RTL
counts up to three waiting cut records all the same, which covers a core
clock slower than the lane clock (the bench's overrun in the lock run queues
five cuts behind one record and sees the three that can wait).

The partition closes every block it opens with its word 63 or with one abort
entry, also across a lane reset or disable (see `Elastic buffer`_). The top
does not rely on this. A ``dec_word0`` entry that arrives while a block is
still open ends that block as cut short, and it gets a failed record in the
same way. Entries that arrive after a core reset and before the first
``dec_word0`` are ignored.

RS decoder
----------

``frlt_rs_syndrome`` accumulates S\ :sub:`0` to S\ :sub:`3` by Horner's rule,
four bytes an entry, with constant multipliers only. Word 0 contributes bytes
1 to 3, and the syndromes are complete with the entry of word 63.

``frlt_rs_solve`` decides between 0, 1 and 2 errors and forms the error
locator. One error needs S\ :sub:`1`/S\ :sub:`0` and two consistency checks.
Two errors need the determinant S\ :sub:`1`\ :sup:`2` + S\ :sub:`0`\ S\ :sub:`2`
and the two locator coefficients. Each stage holds at most one GF(2^8)
multiply, and the inverse is spread over several stages.

``frlt_rs_search`` runs a Chien search over the 255 positions, several a cycle,
then computes the error values and sends the record. Two distinct roots among
the 255 positions give a two-error record, and anything that does not check
out is uncorrectable.

The search tests eight positions a cycle, which takes 32 cycles. Syndromes,
solver, error values and the output register add 9 more, which gives the 41
cycles measured in the partition's simulation and leaves 7 cycles to the
48-cycle deadline.

``frlt_rs_syndrome`` also counts the flagged bytes of the codeword. At three it
marks the codeword uncorrectable, and ``frlt_rs_search`` then sends a failed
record whatever the solver found.

The record carries the count (0, 1, 2, or 3 for uncorrectable or cut short),
two block byte positions (1 to 255, or 0 when unused) and two error values that
are XORed into the received bytes. Position 0 is the marker, which is never
covered, so it can serve as "unused". The order of the two corrections is free.
The record also carries ``fix_tag``, the lane's block count modulo 16 since core
reset, which the top uses to find the SRAM half that holds the block.


Top
===

Write side
----------

Each lane's ``dec_*`` and ``fix_*`` outputs pass two register stages for
transport across the top. Then ``frlt_buffer_write`` writes the lane's words
into its SRAM at address {half, word index}, where the half is bit 0 of the
lane's block count. The count steps on every ``dec_word0`` entry, so the blocks
go into the two halves in turn. The sequence number does not choose the half,
because the write side sees it before correction. An SRAM word is
{24'b0, ``dec_err``, ``dec_ctl``, ``dec_data``}, 40 bits used of 64.

``frlt_fix_queue`` keeps, for each half, the block's record and its corrected
sequence number. The raw sequence number is taken from byte 1 of word 0 as it
is written, and corrected with the record when a correction names position 1.
A record is filed under half ``fix_tag[0]``, and only when its tag matches the
block count of the block in that half. A record for a block that was already
discarded is dropped.

A record arriving for a half that is being read belongs to the next block in
that half. ``frlt_correct`` loads each lane's record as word 0 leaves the SRAM,
two cycles after the read starts, and keeps it for the whole read. No record
of the next block can arrive before then, because that block's word 0 would
have come before the read start and counted as an overflow.

Deskew
------

The deskew keeps, for every lane, the half to be read next. It starts a read
when, on every lane, that half holds a complete block with its record and the
corrected sequence numbers agree. The read takes word *j* = 0 to 63 from all
four halves together, one word a cycle (stage E0). The decision runs on a
two-stage registered copy of the heads. With the record's two transport
stages and its filing in ``frlt_fix_queue``, the read starts 5 cycles after
the last record leaves its partition.

A lane whose record is uncorrectable does not vote on the sequence number,
because its byte 1 may be wrong. Its head takes the expected number instead,
the number after the lane's last consumed head, provided that number is known
and the lane's block lock has held since that head's block started. We keep
the expected number for each lane and a follows flag for each half, set when
the half's block starts with block lock unbroken since the block before. The
expected number is known after a read, and after a discard of a head whose
number was known. An overflow, a cut or a discarded head without a number
clears it. A failed head with its expected number is read with the others
and the super-block goes out with ``cap_err`` set. A failed head without one
is discarded, because it cannot be tied to the other lanes' block. If every
lane fails, the four blocks are read together when their expected numbers
agree.

A super-block is dropped in three cases:

* a block is cut short (abort, or stopped without word 63);
* the numbers of the lanes disagree, or a failed head has no expected number;
* a lane starts writing word 0 of a block into a half whose earlier block has
  not yet started its read (skew overflow).

Once a read has started it stays ahead of the writer, because it reads one
word a cycle and the writer writes at most one. We do not rely on a read and a
write of one address in the same cycle, so a write of word 0 in the cycle the
read starts also counts as an overflow.

On a drop the deskew sets the matching sticky error bits and recovers without
software help. ``CNT_DROPPED`` counts a lost sequence number once, however
many lanes lose it, within the limits given under `Drop count`_.
``ERRORS[2]`` is set only for a block that the top had opened with its word 0,
so an abort entry that closes a block the top never saw sets nothing. The
recovery is as follows:

* a cut block is discarded and its lane moves on to its other half;
* an overflowed block is discarded and its lane moves on to its other half,
  which holds the next block;
* a failed head without an expected number is discarded;
* on a mismatch, each lane whose number is behind another lane's (by 1 to 127
  modulo 256) discards its block and moves on. When the numbers disagree and
  no lane is behind, as with two numbers 128 apart, every lane discards its
  block.

The comparison is then made again on the new heads. Lanes within the skew
limit therefore meet again on the next super-block that all four carry
complete, and delivery resumes.

Drop count
----------

The drop count runs one cycle behind the deskew's decisions. A lane has a
drop event when its block overflows, or when it discards its head block in a
cycle that starts no read, and the event carries the lost sequence number.
That is the overflowed block's received byte 1, or the head's number (its
corrected number, its expected number when its record failed, or its received
byte 1 when it has no expected number). The deskew remembers one number,
``last_seq``, with a valid bit that the core reset clears. It is the last
sequence number delivered or counted. A read start loads it with the read
super-block's number, and otherwise a cycle that raises ``dropped`` loads it
with ``drop_first_seq``.

``drop_first_seq`` is the number of the lowest-numbered lane with an event.
``dropped`` is raised when any lane has an event and ``drop_first_seq``
differs from ``last_seq``, or no number is remembered. In both releases
``dropped`` sets ``ERRORS[4]`` and clears ``STATUS.aligned``.

In release 1.1 ``dropped`` is also the count. The register block registers it
in the 1-bit ``dropped_q`` and adds it to ``CNT_DROPPED`` with the counter's
3-bit add, so in a cycle in which lanes lose different numbers only the
lowest-numbered lane's is counted.

Release 1.2 keeps ``dropped`` and ``last_seq`` exactly as they are and counts
every distinct number. Lane *k*'s distinct flag is set when the lane has an
event, its number differs from ``last_seq`` (or none is remembered), and no
lower-numbered lane with an event lost the same number in that cycle. The
number of flags set, 0 to 4, is registered as the 3-bit ``drop_count`` beside
``dropped``. The register block registers it in the 3-bit ``drop_count_q``,
which takes the place of ``dropped_q``, and adds it with the counter's
existing 3-bit add, as ``CNT_CORRECTED`` and ``CNT_FAILED`` already do. The
counter therefore moves in the same cycle as in release 1.1. The two releases
count differently only when two or more lanes lose blocks with different
numbers in one cycle, for example in overlapping lane resets, or when one
lane's block overflows while another lane's block is cut. Because the deskew
still remembers one number only, release 1.2 has the two weaknesses marked
as such under `Weaknesses`_.

Skew arithmetic
---------------

Let block *n* end on the earliest lane at *t* = 0, in core cycles. The latest
lane ends it at *s*. Its record leaves the partition at *s* + *L* and the read
starts 5 cycles later (see `Deskew`_). Meanwhile the earliest lane writes block
*n* + 1 into its other half and, 64 words later at *t* = 108, starts block
*n* + 2 in the half that holds block *n*. The read must have started by then:

.. math::

   s + L + 5 < 108

With records at their 48-cycle deadline this gives *s* = 54 at most, which is
48.0 ns, 32 lane words or 64 characters. The requirement is 32 characters of
skew (the requirements, section Function), which is 16 words, 24 ns or 27
core cycles, so the buffer absorbs it with 27 cycles to spare. We guarantee
60 characters, which leaves about 3 cycles of the bound unused.

The records measured at 41 cycles raise the bound to *s* = 61, which is
54.2 ns, 36 words or 72 characters. The bound is a little conservative, since
word 0 of block *n* + 2 comes one word (1.7 cycles) after *t* = 108 and counts
as an overflow only after the writer's two transport stages. The top's own
testbench, with the lanes modelled and every record held to 48 cycles,
delivered every super-block at 58 cycles of skew and dropped every one at 60,
where the bound gives 54 and the bound with those 3.7 cycles added gives 58.7.
The threshold therefore depends on the record latency of the latest lane. With
every block corrected (41-cycle records) it lies near 65 cycles, and with clean
blocks, whose records take 5 cycles, near 101 cycles. On the real partitions
that is 75 to 77 and 119 to 122 characters, by clock phase. With traffic
between the two, each super-block is delivered or dropped according to its
records.

Read pipeline and trigger latency
---------------------------------

Let edge 0 be the SRAM read edge at the end of E0. Stage E\ *k* is the register
loaded at edge *k*.

=====  ================================  ================================================================
Stage  Unit                              Work
=====  ================================  ================================================================
E0     ``frlt_deskew``                   read address and enable for all four SRAMs
E1     ``frlt_sram``                     read data registered beside each SRAM, no logic in front
E2     ``frlt_correct``                  error values XORed into the bytes at the record's positions
E3     ``frlt_merge``                    128-bit word and its position in the super-block
E4     ``frlt_parse``, ``frlt_matcher``  packet flags from the map; masked compare in 16-bit chunks
E5     ``frlt_parse``, ``frlt_matcher``  capture output flops; matcher hit, qualified by the payload word
E6     ``frlt_sequencer``                level, count and trigger decision
E7     ``frlt_sequencer``                ``trig_pulse`` and ``trig_code`` output flops
=====  ================================  ================================================================

A word is therefore on the capture port 5 cycles after its read, and the
trigger flop is loaded 7 cycles after the read of the word that completes the
sequence, which puts ``trig_pulse`` 2 cycles after that word's ``cap_valid``
cycle. The top's testbench checks the last 2 of those cycles on every trigger
but cannot see the SRAM read. The latency check therefore counts the 7 in the
top's final database: every register path from the four SRAMs' read data to
each trigger pin must pass the same number of registers, the trigger flop
included, and that number must be 7. Registers on a loop, which are the
sequencer's level, hit count and arming state, carry earlier words' hits and
are left out of the count, but no path through them may be shorter. The
synthesized top has 7 on every path to ``trig_pulse`` and ``trig_code``. The
trigger reaches its pin one clock-to-output plus output path after edge 7. The
output budget gives the chip 445 ps of the cycle, which leaves the block
888.9 - 445 = 443.9 ps for that, so the latency from the read to the trigger
pin is at most 7 × 888.9 + 443.9 = 6,666 ps against the requirement of 8
cycles (7,111 ps), which leaves 445 ps, half a cycle. The margin is small, so the
latency is checked on the placed design at SS and FF.

The E1 registers take the SRAM's clock-to-output (about 240 ps with its
derate) and nothing else, and they sit in the channel the SRAM pins face.

Capture
-------

The capture stream carries words 1 to 62 of every delivered super-block on 62
consecutive core cycles, then nothing until the next super-block. At the full
rate that is 62 words every 108 cycles. There is no backpressure. ``cap_err``
is set on every word of a super-block in which any lane's record is
uncorrectable. The uncorrectable lane's bytes then pass as received, and the
other lanes are corrected as usual.

The SRAM word keeps each byte's control and invalid flags, and ``frlt_correct``
uses them to catch miscorrections. About half of all codewords with three byte
errors decode to a wrong codeword within distance two, and the record then
claims success. When a flagged byte of the codeword is left uncorrected by
such a record, the byte is known to be wrong, so the word gets ``cap_err``.
This also covers most of the block in progress at a CDR bit slip, whose
shifted characters are partly invalid.

Matchers and sequencer
----------------------

There are ``NUM_MATCHERS`` matchers (default 10, legal 4 to 10, see `Size and
matcher count`_), each with a 128-bit value and a 128-bit mask. Matcher *m*
hits on a payload word when ((word XOR value) AND mask) is zero. The compare
is split into eight 16-bit chunks registered at E4, and the hit is the AND of
the chunks and the payload qualifier, registered at E5. Words 0 and 63 never
reach the capture port and never produce a hit. The matchers therefore count
the same words that capture memory sees, and a matcher with an all-zero mask
counts 62 hits a super-block.

The sequencer has eight levels. Each level selects a matcher, an occurrence
count, and either a next level or a trigger with an 8-bit event code. While
armed at level *l*, each hit of the selected matcher increments the count.
When the count reaches the occurrence count, the sequencer either fires the
trigger and disarms, or moves to the next level with the count cleared. The new
level starts with the following word, so one word advances at most one level.

Writing 1 to the arm bit starts a search at level 0 with count 0, also when
the sequencer is already armed, and writing 0 disarms it. A trigger clears the
arm bit. Without the arm bit the sequencer could not be stopped or restarted
once it left level 0.

As an example, level 0 selects matcher 2 with an occurrence count of 3 and
action "next level 1", and level 1 selects matcher 5 with count 1 and action
"trigger, code 0x42". The trigger then fires on the first word that matches
matcher 5 after the third word that matched matcher 2, and ``trig_code`` is
0x42 for that one cycle.

Register file and AHB
---------------------

``frlt_regs`` holds the registers in the core domain. ``frlt_ahb`` on ``hclk``
holds one transfer at a time and passes it to the core with a request toggle,
``req_toggle``, which the core answers with ``ack_toggle``. Both cross through
two-flop synchronizers. The slave inserts wait states until the acknowledge
returns.

The two toggles sit in two reset domains and are reset as one unit. Either
reset, synchronized into the other domain, clears both toggles. Otherwise a
reset of one side alone after an odd number of transfers would leave the
toggles unequal, and the core would replay the last write, or both resets
ending together could swap the pair's order and produce a phantom write. While
the slave sees the core in reset it sends no request and answers ERROR, and a
transfer that is open when the core reset arrives ends in ERROR.

After a core reset the slave answers ERROR until it sees the core out of
reset, which takes at most 8 ``hclk`` cycles, so the first access after a core
reset can end in ERROR. A normal access ends within 8 wait states, and at
most 6 were seen in simulation.

``hresetn`` is released in step with ``hclk`` and is used directly as the
slave's synchronous reset, so the slave accepts a transfer in the first
``hclk`` cycle after it. This works because the core sees the release through
its synchronizer within 3 core cycles (2.7 ns), before the first request can
reach it, at least one ``hclk`` period (4 ns) plus two core cycles later.


Throughput
==========

Each lane carries two 18-bit characters every 1.5 ns, which is 24 Gb/s, so the
block takes 96 Gb/s on four lanes (the requirements, section Function). Each
lane's core side takes one entry in 59.3% of the core cycles, and the capture
port is busy in 62 of every 108 cycles.

The sustained workload run measures ``line_gbps``: the line characters of
every super-block that reaches the capture port complete and intact (all 512,
markers and parity included), times 18 bits, over a window of whole
super-blocks after lock, divided by the line time of the window. The sum is
kept in integers, so a lossless run gives exactly 96. The payload rate, 62
words of 64, is printed as ``payload_gbps`` and reads 93.0 for a lossless run.


Clocks and modes
================

======================  =========  =================  ===========================================================
Clock                   Period     Setup uncertainty  Domain
======================  =========  =================  ===========================================================
``rclk0`` to ``rclk3``  1.5 ns     45 ps              one lane's search, decode, descramble and buffer write side
``core_clk``            0.8889 ns  26.67 ps           RS decoder, buffers, deskew, parsing, matchers, registers
``hclk``                4.0 ns     120 ps             AHB-Lite slave only
``test_clk``            5.0 ns     150 ps             every root in scan shift
======================  =========  =================  ===========================================================

The functional clocks are asynchronous to each other. Hold uncertainty is 8 ps
everywhere, and timing carries 5% OCV derates on cells and nets. The SRAM has
a typical view only, so it gets a 10% derate, and any figure that rests on it
is an estimate.

There are two sign-off modes. In ``func`` the test inputs are held low. In
``shift`` ``test_mode`` is high and every root comes from ``test_clk`` through
a ``frlt_clock_mux`` placed beside its pin (``u_rclk_mux0`` to ``u_rclk_mux3``,
``u_core_mux``, ``u_hclk_mux``). The partition then sees ``test_clk`` on both
its clock ports. Its shift constraints give each port a clock of its own with
the same waveform (``test_clk`` on ``core_clk``, ``test_rclk`` on ``rclk``), so
that the skew that the top guarantees between the two pins, 110 ps, can be
stated as inter-clock uncertainty (see `Clock trees`_). Lower
line rates only slow ``rclk``, so the functional mode is constrained at the
full rate.

Clock gates (``frlt_clock_gate`` on ICGx1) sit on register banks with a
common enable: configuration registers, elastic-buffer entries and record
registers. Every gate takes ``scan_en`` on its test enable.


Resets
======

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Each asynchronous reset input goes through a three-flop
``frlt_reset_sync`` in its own domain. In ``test_mode`` the synchronizer is
bypassed so that the tester controls the reset directly.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Domain
     - Effect when asserted alone
   * - ``laneN_rst_n``
     - lane N ``rclk``
     - The lane's search, decoder and descrambler restart. Its elastic buffer
       is reset as a unit and gives no entries while either side is in reset.
       The lane's open block stops and is dropped at the top, and the other
       lanes' blocks of the super-blocks it misses are dropped with it.
       Delivery resumes after the lane regains block lock. The core domain
       keeps running, apart from the read side of that lane's buffer.
   * - ``core_rst_n``
     - ``core_clk``
     - All core state is cleared, configuration included, so the lanes are
       disabled again. The elastic buffers are held empty until their
       ``rclk`` has run at least 13 cycles after the reset (see `Elastic
       buffer`_). The AHB slave
       answers ERROR while it sees the core in reset and ends an open
       transfer with ERROR.
   * - ``hresetn``
     - ``hclk``
     - The AHB slave alone. Both toggles are cleared. A write that was open
       is performed once or not at all.

No port accepts a transfer while the logic behind it is in reset: the elastic
buffer holds ``dec_valid`` low while either of its sides is in reset, and the
AHB slave sends no request to a core in reset.

Minimum lengths
---------------

Each reset must be held long enough for its synchronizers into the other
domains and one full handshake, so that both ends of every crossing are in
reset together for at least one cycle.

**Lane reset, 32 rclk cycles (48 ns).** The reset takes 3 ``rclk`` cycles to
pass the partition's synchronizer, and the six-stage lane pipeline is clean one
cycle later. The buffer's core side sees the reset after two core flops
(2.7 ns, 2 ``rclk`` cycles), clears its read pointer and sends it back through
two ``rclk`` flops (2 more cycles). That is about 9 ``rclk`` cycles, and the
reset is held more than three times as long.

**Core reset, 64 core cycles (57 ns).** The top's synchronizer and the
partition's edge register take 4 cycles. The slowest receiver is the AHB
slave: the core reset reaches it through a synchronizer of up to 3 ``hclk``
cycles (12 ns, 14 core cycles), after which the slave clears its toggle and
ends an open transfer in the two-cycle ERROR (8 ns, 9 core cycles). The
elastic buffers' write sides see it within 3 ``rclk`` cycles (5 core cycles).
The longest chain is therefore about 27 core cycles, and 64 gives more than
twice that.

**AHB reset, 16 hclk cycles (64 ns).** The core sees ``hresetn`` within 3 core
cycles, well under one ``hclk`` cycle, and clears ``ack_toggle``. A request
that was already on its way is performed or discarded within one more
``hclk`` cycle. Two cycles would do, and the 16 cycles that the testbench uses
leave a wide margin.

The clocks that must run during each reset are given in the interface
specification, section Resets.


Partition port budgets
======================

The partition is timed on its own, so the top's budgets are split between the
top and the partition. All figures are in ns and, except for ``rx_data``, are
counted from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 8 8 32

   * - Ports
     - Clock
     - Direction
     - Min
     - Max
     - Basis
   * - ``rx_data[35:0]``
     - ``rclk``
     - input, against the partition's ``rclk`` pin
     - 0.03
     - 0.62
     - top pin valid 0.05 to 0.60, with up to 20 ps of difference between the
       top's data and clock paths
   * - ``core_rst_n``, ``cfg_*``
     - ``core_clk``
     - input
     - 0.03
     - 0.45
     - launched by top flops, half the period left for the top's wire
   * - ``dec_*``, ``fix_*``, ``stat_*``
     - ``core_clk``
     - output
     - -0.10
     - 0.45
     - captured by the top's first transport stage
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - any
     - both
     - 0%
     - 40%
     - of the clock's period, as at the top

The lane inputs are valid 0.60 ns max and 0.05 ns min after ``rclk`` at the top
pin (the requirements, section Targets). The top adds 0.02 to 0.07 ns of input
buffer and wire to the data, and 0.03 to 0.08 ns of clock mux and buffer to the
clock. If the two top paths were unrelated, the data could arrive at the partition
from 0.05 + 0.02 - 0.08 = -0.01 to 0.60 + 0.07 - 0.03 = 0.64 ns after the
partition's clock pin. The budget of 0.03 to 0.62 ns instead asks the top to
keep its data path at most 20 ps longer than its clock path at the slow
corner, and its clock path at most 20 ps longer than its data path at the fast
corner. The short routes across the south strip allow it.

The core-domain inputs are launched by top flops and the outputs captured by
top flops, so each side gets about half the 0.889 ns period. An output at 0.45
leaves the partition about 0.41 ns after uncertainty for its last flop's
clock-to-output and its wire. The minimum of -0.10 on outputs covers a top
capture flop clocked up to 100 ps after the partition's registers, the full
``core_clk`` skew budget.

The quasi-static ``cfg_*`` fields other than ``cfg_enable`` reach the ``rclk``
domain without synchronizers. They are bounded by a maximum delay of one
``rclk`` period (1.5 ns) without clock latency, and their hold checks are
dropped, because they are written only while the lane is disabled.

In shift mode every partition port is budgeted at 0% to 40% of the 5 ns test
period, counted from the clock of the tree that it serves. Chain 0 and
``rx_data`` count from ``test_rclk``, every other port from ``test_clk``.
Every input is driven by a
BUFx4_ASAP7_75t_L and every output loaded with 5 fF, as at the top.

The lane inputs need hold delay. At the slow corner the capture flops' clock
arrives about 300 ps after the pin, while the data may change 50 ps after it,
so each data bit needs about 300 ps of delay, or about 325 ps at SS to cover
FF, where delay cells speed up more than clock buffers. Setup then keeps about
0.77 ns. The capture flops sit at the south edge on the shortest branch of the
tree that the port-register skew allows, and the flow adds the delay cells on
the data inputs.


Floorplan
=========

Outline
-------

Both outlines come from the synthesized areas through the floorplan scripts.
The partition is placed at 54% utilization and the top at 52%, where the top
counts partitions and SRAMs as macros and takes the core area less the
keep-out. The figures below are those of the first synthesis, and the top's
are to be confirmed by its first placement.

========================  ============  =================================================================
Item                      Figure        Derivation
========================  ============  =================================================================
Partition cell area       1,661 um²     12,981 cells
Partition outline         62 × 54 um    1,661 / 0.54 = 3,076 um² of core at 62 um width, 1.1 um margins
Partition area            3,336 um²     outline
Top cell area             2,570 um²     15,114 cells at 4 matchers
SRAM area                 4 × 281 um²   8.36 × 33.6 um each
Area to place at the top  17,040 um²    4 × 3,336 + 1,124 + 2,570
Core less keep-out        32,770 um²    17,040 / 0.52
Die                       325 × 108 um  3:1, keep-out 1/24 of the die: W·H = 32,770 × 24/23, plus margins
PLL keep-out              54 × 27 um    a sixth of the width by a quarter of the height
========================  ============  =================================================================

The die follows from the 52% target, and the partition takes the width that
fits beside the keep-out. Each side of the keep-out is (325 - 54)/2 = 135 um
wide. Two 62 um partitions and a channel of 4 um take 128 um, which leaves
about 7 um for the core margin and the gaps to the die edge and the keep-out.
The channel between partitions carries no signals, so 4 um is enough, and the
requirement of at most 12 um (the requirements, section Targets) holds. A
12 um channel would not fit.

We had planned 74 um from the estimated area. At the first synthesis the
partition came out at little more than half that area, and at 74 um two
partitions a side would have set the die width and left the top at 40%
utilization. At 62 um the partition's height follows from its area at 54%
(53.8% as built).

Placement
---------

All four partitions stand in R0 on the south edge, lanes 0 and 1 west of the
keep-out and lanes 2 and 3 east of it, in the PHY's pin order. A strip of top
rows between the die edge and the partitions holds the lane input buffers and
the ``rclk`` muxes.

The keep-out is centred on the south edge. It has a placement blockage and
routing blockages on M1 to M7, so no cell and no signal wire enters it. Power
straps on M8 and M9 may cross it.

The SRAMs stand above the keep-out as two mirrored pairs. Every pin of
``fakeregfile_128x64`` is on its west edge, one 33.6 um side, so in each pair
the west macro is mirrored (MY) and faces the east one (R0) across a channel.
The channels take what the keep-out's width leaves, up to 10 um. Above the
54 um keep-out they are 9.4 um, so the two pairs with a 2.2 um gap between
them are 4 × 8.36 + 2 × 9.4 + 2.2 = 54.2 um wide. Stacking four SRAMs rotated
to face north would need 134 um of width. The channels hold the E1 read
registers and the last write stage.

``frlt_deskew``, ``frlt_correct``, ``frlt_merge``, ``frlt_parse``, the matchers
and the sequencer lie between the SRAMs and the north pins, and ``frlt_ahb``
at the west end of the north strip. Data thus runs north out of the partitions
and inwards to the SRAMs. The write side has two transport stages and no
latency target, while the latency-bound read path stays in the centre.

The top's own cells fill only about a fifth of the area that the partitions
and SRAMs leave (3,649 um² of 18,782 um² at global placement), so the
placement density target is set low, at 0.28, with one site of padding on
each side of every cell in detailed placement. At 0.62 the register file and
the matchers packed 5 um bins to 0.71 after placement, and the tree, hold and
repair buffers then filled them to 0.9 to 1.0, where detailed routing
started from about 20,000 violations. At 0.40 the logic still filled the
north band only as far east as about x 210 um, and the detailed router
detoured the register file's nets through it, one read-select net to seven
times its bounding box, which cost 666 ps of setup at SS. At 0.28 the band is
used from the west edge to about x 310 um, the densest 10 um bin is 0.58
instead of 0.70 at global routing, and the routed top met setup with the
detours gone (top-route-6).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Level
     - Edge
     - Pins, in order
   * - top
     - south
     - lanes 0 to 3 west to east. Within a lane, ``laneN_data`` bits 0 to 35
       run west to east with ``rclkN`` between bits 17 and 18, and
       ``laneN_rst_n`` sits beside them.
   * - top
     - north
     - ``core_clk`` and ``trig_*`` in the centre, ``core_rst_n`` and ``cap_*``
       on either side
   * - top
     - west
     - AHB-Lite, then ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - partition
     - south
     - ``rx_data`` with ``rclk`` between bits 17 and 18, ``rclk_rst_n``
   * - partition
     - north
     - ``core_clk`` in the centre, ``core_rst_n``, ``dec_*``, ``fix_*``,
       ``cfg_*``, ``stat_*`` and the scan ports

North and south pins are on M5 at both levels, and the west pins of the top on
M6, a horizontal layer. The partition has 38 south and 131 north pins, one
every 0.47 um of its 62 um edge against an M5 pitch of 0.048 um. The top has
152 south, 143 north and 131 west pins.

Routing layers and power
------------------------

Partitions route M1 to M6. The top routes signals up to M7, and M8 and M9
carry power only.

The top's global routing takes less of M2 to M4 than the platform's flat
0.25 allows (adjustments of 0.50 on M2, 0.45 on M3 and M4, 0.25 on M5 and M6
and 0.15 on M7). With the flat setting M5 carried 7% of its tracks and M7
0.3%, while detailed routing's violations at ten matchers were mostly metal
spacing on M3 and M4 and cut spacing on V3 and V4. With the adjustments M5
carries 18% and M7 5%, for 16% more wire.

At these settings the first global route of the top needs a few of its
overflow iterations, and the stock stage then routes the nets that its repairs
changed incrementally, with none. On one build that ended congested after
724 hold buffers, while a full route of the same database cleared in four
iterations. The top's global-route stage therefore follows each of its two
repairs (design rules, then setup and hold) with a full global route.

The partition grid is M1 and M2 rails with M5 and M6 straps, and its M6 straps
are its supply pins. The top grid has rails in its own rows, the same M5 and
M6 straps, and M8 and M9 straps over the whole die that reach the partitions
through via stacks onto their M6 pins. The SRAMs' M4 supply stripes are
crossed by M5 straps in a macro grid.

The requirement of 3% static drop per rail (the requirements, section Targets)
is split into 0.5% inside the partition and 2.5% at the top, since the two
drops add. The partition's own drop is near 0.2%, so 0.5% is not tight, while
the top carries the bump spacing. The chip feeds each rail through bumps 50 um
apart, and each bump is modelled by feed points on the M9 straps under its
16 um pad. The SRAMs are taken at 5 mW each. The four draw 20 mW in about
54 × 34 um, nearly 11 W/mm², which is almost seven times the 1.6 W/mm² we plan
for the logic, so the top grid is denser over them (M5 to M7 straps at 1.08,
2.7 and 2.7 um pitch over the cluster). The M8 and M9 mesh has 1.6 um straps at
a 4 um pitch. At 8 um the first routed top read 2.76% on VSS at the cluster,
which lies about 30 um from the nearest VSS bumps. The drop is checked on the
floorplanned top before the RTL is frozen.


Clock trees
===========

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Insertion
     - Skew
   * - ``rclkN``
     - 350 ps, top pin to partition registers
     - 80 ps within the partition
   * - ``core_clk``
     - 595 ps, top pin to any core register, partitions included
     - 100 ps across all partitions and the top
   * - ``hclk``
     - no budget
     - 80 ps

Each ``rclk`` runs from its south pin through its mux in the south strip into
its partition. The capture flops of ``rx_data`` hang on the shortest branch.

``core_clk`` enters at the north centre, and its mux drives a trunk along the
north strip with taps at the four partitions' ``core_clk`` pins and at the
top's register groups. The outer partitions' pins are about 175 um of wire
from the clock pin. We split the 595 ps as up to 300 ps inside the partition,
from its pin, and up to 295 ps from the top pin to the partition pins. The
top's own registers are balanced against the partition latency given by the
partition's timing views. The 100 ps skew across the partitions is what the
partition's output hold budget of -0.10 ns assumes.

The SRAM clock pins (``wclk`` and ``rclk``, both on ``core_clk``) are taken off
the clock net before the tree is built and joined to the register tree after
it. The tree builder would otherwise put them on a separate macro tree with
its own arrival, and the E0 to E1 paths would lose the skew.

Each configuration word of the register file has its own clock gate, and a
word's bits sit beside the matcher logic of their byte lanes, so one gate
clocks 32 to 35 registers spread over up to 125 um of the die's width.
Global placement puts the 92 word gates together in the middle of the
register file, and the tree builder then ran 92 gated trees out of one spot,
where global routing's early iterations carried ten times the clock layers'
capacity. After global placement every gate whose registers spread wider than
30 um is therefore split by region: its registers are taken in order of x
and cut into groups no wider than 30 um, and each further group gets a copy
of the gate on the same clock, enable and test-enable nets, at the group's
centre. Every copy gates the same clock by the same enable, so the function
is unchanged and the equivalence check proves the copies as enables. At ten
matchers 99 gates get 282 copies.

The tree builder's result is repaired in two places. In the tree stage,
drivers whose loads see more than 45 ps in the placement estimate become
BUFx16f, far loads of slow nets get one repeater, and every clock cell that
stands more than 48 um from its net's driver gets a repeater of its own
halfway, whatever the estimate says. The estimate reads low on a single long
edge: on top-route-6 a leaf buffer 65 um below its driver, beside its
registers in the south strip, came out of routing with 69.2 ps of slew at TT.
Then, on the routed wires, the ECO stage gives the driver of every clock net
with a load over 55 ps at SS its faster Vt twin, and narrows core_clk's
spread. While the top registers' arrivals at SS (midway between early and
late) spread over more than 84 ps, the clock cells that drive only registers
in the late tail get a faster twin and those that drive only registers in the
early tail a slower one, one step a round. The twins share a footprint, so no
wire moves. The late tail is the register file behind its gated branches,
which the tree builder balances only coarsely. On top-route-6 57 cells took
the skew from 101.5 to 83.4 ps at SS on sign-off's extraction. On the
release build (signoff-run-1) the tree stage placed 3 far-load repeaters, the
ECO stage swapped 51 cells, and our check of the routed top read 84.8 ps of
core_clk skew at SS and 50.4 ps of slew at TT at worst.

``hclk`` drives only ``frlt_ahb`` and the slave's side of the synchronizers,
from the west edge. Its own tree is short (about 95 ps at SS).

``test_clk`` enters on the west edge and reaches the six clock muxes through a
tree of its own, built in the clock-tree stage after the functional trees. Its
root stands beside the pin. One branch runs down the west edge and along the
south strip to the two western ``rclk`` muxes, and one runs along the row
above the partitions to the core mux and on to the channel between the eastern
partitions, where it drops to their ``rclk`` muxes. BUFx16f repeaters stand at
most 40 um apart, which keeps the slew at every tree pin near 30 ps at SS in
the placement estimate against the 60 ps limit. Each mux has a leg buffer of
its own on its test input, and the shift balance below is delay on those legs,
so the functional legs and trees carry none of it.

In shift ``test_clk`` reaches a partition's ``core_clk`` pin after the core
trunk (about 450 ps at SS) but its ``rclk`` pin after the short south leg.
The paths between the partition's two trees (the pointer and lock
synchronizers, the reset synchronizer and the elastic buffer's read side)
would see the difference as skew, which missed hold by 161.5 ps at SS in flat
timing before the legs were balanced. Delay on each ``rclk`` mux's test leg now
brings the ``rclk`` pin to the ``core_clk`` pin's arrival at SS. The steps are
BUFx4 and then BUFx2, so the balance ends within about 10 ps in the placement
estimate.

The skew that the partition's shift constraints state is not that nominal
residue. Flat timing takes the launching pin's early arrival and the capturing
pin's late one, and the two paths part at the ``test_clk`` root, so each
carries its 5% derate over its whole length. The pin-to-pin figure that the
partition must absorb is therefore the late arrival at one pin less the early
arrival at the other:

* the derates alone give 5% of the sum of the two paths. On the release
  build (signoff-run-1) each path took about 550 to 575 ps at SS and 325 to
  360 ps at FF, so the derates give about 0.05 x (555 + 570) = 56 ps at SS
  and 0.05 x (330 + 350) = 34 ps at FF;
* the balance stops once the pins are within 8 ps at SS in the placement
  estimate, and it ended within 9 ps at both corners;
* routing then moves the nominal difference, since the core trunk is mostly
  wire and the ``rclk`` leg mostly buffers. On signoff-run-1 it moved by up
  to 23 ps, in either direction from one partition to the next.

Late less early therefore came to at most 80.8 ps in the placement estimate
and to 94.2 ps on the routed top (``u_lane3``, its ``rclk`` pin late) at SS,
and to 65.6 ps at FF. The partition's shift constraints state 110 ps, which is
the 56 ps of derate, 9 ps of residue and 23 ps of routing with 22 ps left for
a different route. An earlier figure of 85 ps (75.2 ps measured on an earlier
top with 10 ps of margin) was exceeded at SS on signoff-run-1, although flat
timing of that top still passed shift hold. Our own check of the routed top
(``scripts/pin_skew.tcl``) measures the figure at each partition's two pins
at SS and FF against the one in the partition's shift constraints. The
figure is stated as inter-clock uncertainty on top of the 8 ps
hold uncertainty, and the partition's own shift hold repair and sign-off
cover it. The repair leaves ``scan_en`` free, because with the kit's Liberty OpenSTA
passes no clock edge through a clock gate whose test enable is held at 1. With the enable
held, the elastic buffer's entries and output stage sat behind gates and went
unrepaired, and sign-off, which times them, missed shift hold by 33.6 ps at
FF on 161 endpoints with a stated skew of 85 ps. Our own scripts read
run-time copies of the kit's SEQ Liberty without that condition, so flat
timing holds ``scan_en`` and still times those registers. An earlier figure of 30 ps counted the nominal residue only, and
flat timing then missed shift hold by 14.6 ps at FF inside the partitions on
top-route-6. The tree stage reports the same late-less-early figure at SS and
FF for each partition, and flat timing of the routed top checks it on the real
paths. A tap from the core trunk near each partition's ``core_clk`` pin would
shorten the parted paths and the derate with them, but it would load the
functional tree, which the shift balance leaves alone.

The ``hclk`` leg gets the same treatment. The core tree reaches its registers
about 575 ps after ``test_clk`` at SS, so without delay the AHB-to-core paths
would miss hold by about 400 ps and the AHB port registers would stand far
from the clock's mean arrival. Delay on the ``hclk`` mux's test leg brings the
``hclk`` registers to within 15 ps of the core registers' mean in shift, at
SS. In function ``hclk`` keeps its short tree.


Scan
====

The design has full scan. Each partition has 4 chains, chain 0 on ``rclk``
and chains 1 to 3 on ``core_clk``, so no chain changes domain and none needs
a lockup latch. The top has 4 chains of
its own, so its 20 scan ports carry chains 4\ *N* to 4\ *N* + 3 for lane *N*
and chains 16 to 19 for the top. No chain ends on a synchronizer's first stage,
because the scan output would then add a second load to a flop that can go
metastable, and the crossing check rejects it.

The flops are swapped for scan flops after floorplanning and stitched by
location after global placement. ASAP7's SDFHx1 has only a QN output, so the
chains invert, and the scan shift simulation accounts for it. The RTL declares
the scan ports and drives ``scan_out`` low, so that the RTL and the abstract
agree.

Shift runs at 200 MHz with ``test_mode`` and ``scan_en`` high. On
signoff-run-3 the partition has four chains of 807, 175, 168 and 168 scan
flops (the 807 registers of the ``rclk`` tree in the first, the 511 of the
``core_clk`` tree in the other three), and the top's own logic four chains of
1,943, 1,946, 1,945 and 88. Each partition's chains reach the top's scan ports
on their own, so the top has 20 chains, and the longest sets the shift: the
scan shift check flushes them in 2,202 cycles.


Size and matcher count
======================

The requirements estimate 24,000 cells for a partition and 15,000 for the
top's own logic, which makes 39,000 unique and about 111,000 placed (the
requirements, section Function). ``NUM_MATCHERS``, legal from 4 to 10, is the
only sizing parameter, and it is set to 10, the count that brings the whole
block nearest that size. The counts below are from the signed-off build,
signoff-run-3. Synthesized counts are from each level's synthesis report.
Placed counts are without fill and tap cells and are counted in the
databases at global route. Neither level's count changes after that stage
(the top's ECO stage only swaps Vt twins), so the final databases hold the
same numbers.

.. table:: Cell counts at ten matchers, signoff-run-3

   ==============================  ========  ===========  ===============
   Level                           Estimate  Synthesized  Placed
   ==============================  ========  ===========  ===============
   ``frlt_lane``                   24,000    12,809       14,830
   ``frlt_top`` own cells          15,000    21,241       34,439
   Unique (one partition and top)  39,000    34,050       49,269
   Total (4 partitions and top)    111,000   72,477       93,759
   ==============================  ========  ===========  ===============

The design is smaller than estimated, by about 16% in placed cells. The
partition is about half its estimate at synthesis and three fifths once
placed, and the table of its units below shows where its cells go. The top
is above its estimate, since each matcher with its value and mask registers
and readback costs about 1,000 cells at synthesis (21,241 at ten matchers
against 15,114 at four in an earlier build) where we had planned 750.

Hold buffers are the largest part of the growth from synthesis to placement.
The top's final database holds 7,903 of them, of which the functional repair
after the clock tree inserted 6,899, the shift repair 414 and the repair at
global route 590. The partition's holds 2,495 (1,354, 1,130 and 11 at the
same three steps), more than its whole growth, because global placement
first removes the buffers that synthesis put in (1,167 in the partition,
1,155 in the top). No logic was added to reach a size and no function was
cut.

.. table:: Partition cells by unit, synthesis of signoff-run-3

   =====================  =====
   Unit                   Cells
   =====================  =====
   ``u_align``            5,142
   ``u_rs_solve``         2,003
   ``u_decode``           1,589
   ``u_rs_search``        1,584
   ``u_ebuf``             1,411
   ``u_descramble``         494
   ``u_rs_syndrome``        481
   rest of the partition    105
   =====================  =====

A unit's count includes its clock gates and synchronizers. The lock search
``u_align`` is the largest unit, because it checks 45 symbol sites and keeps
18 run counters on every ``rclk`` cycle. The rest is the partition's edge
registers (81 cells) and its synchronizers for the ``rclk`` reset, the enable
and the lock status (24 cells).

The earlier rule set ``NUM_MATCHERS`` from the top's own estimate alone, which
gave 4, the lowest legal count, and a placed total of 76,617, about 31% under
the requirements' size. The matcher count moves only the top.

===============  ==========  ==========  ==========  ==================================
Matchers         10          8           4           Source
===============  ==========  ==========  ==========  ==================================
Top own cells    21,241      19,082      15,114      synthesis with the flow's settings
Top own cells    34,439      not built   21,421      placed (10: signoff-run-3)
===============  ==========  ==========  ==========  ==================================

Throughput does not depend on the count, only the number of trigger
conditions does. The SLVT-share check counts the same 34,439 and 14,830
cells in the final databases of signoff-run-3.


Verification
============

The testbench ``frlt_tb`` drives ``frlt_top`` at its ports and checks
everything it can see there against the traffic sets that the reference
model generates. The partition is tested where it stands, in all four places,
and also on its own (see `Partition testbench`_). The sign-off rules keep the
bench at the ports, so nothing inside the design is probed. Each run is named
by its ``+test=`` plusarg.

.. table:: Bench runs

   ==========  ===========================================================================
   Run         Checks
   ==========  ===========================================================================
   workload    every super-block at 0 to 2 byte errors a codeword, counters, line rate
   lock        all 36 bit offsets, bit slips, lock loss, blocks cut just after a codeword,
               five blocks cut behind one record with the core clock at 20 ns
   errors      near-marker symbols, missed markers, limits, the hunt after a loss to missed
               markers, a run length of 0 on invalid words, uncorrectable and miscorrected
               codewords
   skew        60 characters delivered, overflow above the threshold, recovery
   resets      each reset alone and together at its minimum length, AHB and core resets
               over an open write, a clean restart after every core reset
   ahb         reset values, read-back of every register of all ten matchers, ERROR for
               matchers 10 to 15, unmapped and refused transfers, wait states
   trigger     scenarios through matchers 0 to 9 and selects 10 and 15, arm races, every
               mask bit of every matcher walked alone
   ==========  ===========================================================================

The seven runs simulate 442 us together, which took 20 to 28 s of simulation
in our bench checks, depending on the build machine's load. With drops and the
four runs described below, the twelve runs simulate 515 us. They took 65 s
of simulation with the machine fully loaded by a layout run, and release
1.2's twelve runs, 511 us, took about 28 s on an idle one. In
the mask walk the trigger comes on the fourth word that has the matcher's
value in the walked bit, so a mask bit that compares nothing fires early on
any super-block whose words 1 to 4 don't all share that value.

The drops run checks release 1.2's drop count. The drops set has 19 super-blocks. In six of
them the lanes carry different sequence numbers as valid codewords, so the
vote makes the lanes that are behind discard their heads together in one
cycle. Clean super-blocks lie between, so the bench reads ``CNT_DROPPED`` and
``ERRORS`` before and after each, and ``ERRORS`` and ``STATUS`` just after
the first loss. The model gives every expected figure.

.. table:: The drops run, counts of ``CNT_DROPPED`` in each window

   ==========================================================  ===========  ===========
   Lanes at the first vote                                     Release 1.1  Release 1.2
   ==========================================================  ===========  ===========
   0 and 1 lose different numbers, then 2 and 3 one more       +2           +3
   0, 1 and 2 lose different numbers, then 3 one more          +2           +4
   All four, two voting lanes 128 apart and two failed lanes   +1           +2
   tied to one of their numbers
   2 and 3 lose one number, then 0 and 1 another               +2           +2
   0 loses the remembered number and 2 a new one, then 1 and   +1           +2
   3 another (``ERRORS[4]`` stays clear)
   2 and 3 lose the remembered number, then 0 and 1 a new one  +1           +1
   (``STATUS.aligned`` stays set)
   ==========================================================  ===========  ===========

On release 1.1's RTL the run stops at its first window with ``CNT_DROPPED
rose by 2, expected 3``. The uncorrectable pass of the errors run, whose
check expected one drop a pass in release 1.1, now expects the model's count
of 2, because lanes 0 and 2 lose 0x88 and 0x08 in the same cycle.

Four runs check failed records at the deskew, the invalid count of the hunt
and lanes whose clock stops.

.. table:: Runs for failed heads, the hunt and stopped lane clocks

   ================  ===================================================================
   Run               Checks
   ================  ===================================================================
   failed_heads      a failed lane block beside a mismatch, lane 0 12, 35 and 58
                     characters late; a failed block held across lane resets; twelve
                     failed blocks after a cut on a leading lane; one failed lane in
                     steady traffic, delivered with ``cap_err``
   hunt              eight invalid characters in every 64 words, none at the marker,
                     under invalid limits of 9 to 16: block lock within 500 ns, and kept
   stopped_status    ``STATUS`` at its reset value after a power-up with no lane clock
                     running, and after core resets with locked lanes' clocks stopped;
                     ``ERRORS`` and the counters at 0 after that power-up and once the
                     four clocks run with their resets low
   stopped_counters  after a power-up with no lane clock and a core reset of 158 cycles,
                     lanes 0, 1 and 3 started and each reset two edges later for 40
                     cycles, no lane enabled: ``ERRORS``, the counters and ``cap_valid``
                     at 0, ``STATUS`` at its reset value. Then those lanes enabled, lane
                     2's clock started 2 to 10 super-blocks later and its reset low
                     within 3 of its edges for 32 to 52 cycles, all four enabled: lane 2
                     locks, a super-block is delivered within 600 ns of the lock, and
                     the counters and ``ERRORS`` show clean traffic. Then core resets
                     with one lane's clock stopped, the lane reset once its clock runs:
                     ``ERRORS`` and the counters at 0
   ================  ===================================================================

The failed_heads set carries, in super-block 0xD1, a lane 0 block with four
invalid symbols and a lane 2 block with three byte errors at bytes 3 to 5 that
lie within two bytes of a codeword whose byte 1 is 0xD9. Lane 2 then claims two
corrections and votes 0xD9, so 0xD1 is dropped. Lane 2 keeps that head until
its own writer overflows it, which the model does not follow, so 0xD2 may be
dropped too, and every later super-block must arrive. In 0xD4 lane 3 fails
alone, and the super-block must arrive with ``cap_err``. The scoreboard looks
up each lane's columns of word 1 among the set's super-blocks and fails any
super-block whose lanes name different ones, with or without ``cap_err``.
A deskew
whose failed heads neither vote nor are ever discarded sends 0xD2 with lane
0's failed block of 0xD1 at lags of 12, 35 and 58 characters, the first
super-block that the other lanes agree on after the lane resets with lane 0's
failed block of three super-blocks earlier, and, after the cut on the leading
lane, each super-block with lane 0's failed block of the next.

In the hunt run each lane takes code lock on runs of seven valid words between
the invalid characters. A hunt whose invalid count carries on across a marker
sighting adds the characters before the sighting to the next window. With
such a hunt, two or more lanes still had no block lock 500 ns after the enable
at every limit from 9 to 16.

The bench stops a lane clock by holding it low while the lane's line time goes
on, so the lane comes back where the other lanes are. The two stopped runs
start from random initial values, which their plusargs ask of the simulator;
every other run starts from zeros. In stopped_counters, lane 2's first clock
edges since power-up come only after its neighbours have been reset and
locked, so its first part covers three lanes. The run is fixed at seed 106,
at which release 1.2's RTL fails both of its first two parts: its elastic
buffer opened its read side on ``rclk`` values left from the power-up, and
gave ``ERRORS`` 0x1C with one failed record and one drop on lanes never
enabled, then no alignment and no delivery after lane 2 joined (``STATUS``
0x000A00FF). At seeds 1 to 60 of the sign-off command's bench build, release
1.2's RTL failed the run at 14 seeds and the RTL with the hold at none. Core-side lock synchronizers that follow
the lane's ``rclk`` side whatever the enable show random lock bits after that
power-up (0x000A006E) and each stopped lane's old lock bits after a core reset.
An elastic buffer that reads after a core reset before its write side has been
reset reads the stale entries under the stopped write pointer. After the
power-up ``ERRORS`` then read 0x1C with ``CNT_FAILED`` at 4 and
``CNT_DROPPED`` at 13, and in 8 of the 12 rounds the lane reset cut a stale
block and left 0x1C with one failed record and one drop.


Two checks of the errors run watch the lock state machine through ``STATUS``.
After lanes 0 and 2 in turn have lost lock to four missed markers, their
markers stay away for six more blocks. The miss count starts again at the next
code lock, so the lane must hold code lock, without block lock, for four hunt
windows (384 ns). ``STATUS`` is read back to back for 250 ns of that time, at a
run length of 31, so that a return to the search would show for about 50 ns,
longer than one read. With a run length of 0 and nothing but invalid words on
the lanes, no lane may show code lock, since the 0 acts as 1 and no word is
valid.

The overrun at the end of the lock run is the one test outside the rated
clocks. At those clocks the elastic buffer never fills, and every other cut
needs a lock loss, a disable or a lane reset, after which the lane needs at
least 64 words to regain block lock. So at most one cut record ever waits
behind a record in progress. To reach more, lane 0 runs alone with a two-byte
error in block *n*, and the core clock slows to 20 ns from just after block
*n* has been read until block *n* + 5 has started, then returns to full
speed. The buffer fills, the lane cuts blocks *n* + 1 to *n* + 5, and all five
cuts come within the 41 cycles of block *n*'s record. The run expects the
corrected record of block *n*, at least the three failed records that can
wait (the interface specification, section Records), the cut and
failed-record bits in ``ERRORS``, and normal delivery once all lanes are
enabled again.

Partition testbench
-------------------

``frlt_lane_tb`` drives one ``frlt_lane`` at its own ports with lane 0 of the
clean traffic set and checks what the top can't see: the order and tags of
the records, and the outputs during a core reset. It counts ``dec_word0``
entries since the last core reset, and every record must carry the tag of the
oldest block still owed one, arrive within the 48 cycles of the interface
specification, section Records, and list exactly the bytes that differed
(none on a clean block, two on the block where the bench swaps two symbols).
A block ended by ``dec_abort`` must get a failed record with count 3 and
zeros. The decoded stream must form whole blocks, and words 1 to 62 must
equal the set's.

.. table:: Partition bench runs

   ================  ==========================================================================
   Run               Checks
   ================  ==========================================================================
   records           lock, clean and two-error records, then the core clock at 20 ns from just
                     after a two-error block's word 63, so three blocks end in ``dec_abort``
                     while its record is computed and their failed records follow it
   core_reset        eight core resets of 64 cycles, at words 0, 17, 40 and 62 of a block,
                     3 cycles after word 63, and 12, 30 and 38 cycles into a two-error record,
                     each followed by a new enable, block lock and records from tag 0
   stopped_power_up  random initial values, ``rclk`` stopped with ``rclk_rst_n`` high, a core
                     reset of 160 cycles, ``rclk`` started and ``rclk_rst_n`` low two edges
                     later for 40 cycles, the lane never enabled: no output valid
   late_clock        as stopped_power_up, with the clock started 2 to 10 blocks after the
                     core reset and the lane reset within 3 of its edges for 32 to 52 cycles,
                     then the lane enabled: six clean records
   ================  ==========================================================================

``scripts/lane_bench.sh`` runs stopped_power_up and late_clock at seeds 1 to
200 and fails if any seed fails. Release 1.2's RTL failed 21 and 20 of them,
each with a valid output before the enable, and the RTL with the hold fails
none.

During a core reset ``dec_valid`` and ``fix_valid`` must be low from the third
``core_clk`` edge, counting as the first the edge that samples ``core_rst_n``
low. That edge loads the partition's edge register, and the next one resets
the core flops, including the elastic buffer's output register. The bound is
exact: checked one edge earlier, the unchanged RTL fails.

``scripts/lane_bench.sh --mutants``, which ``make test`` runs, also builds
the bench on two copies of the RTL, each with one of the top's surviving
mutants below written in, and requires a failing run on each. Both are caught:

.. table:: Mutant trials of the partition bench

   ==========================================  ===========  ==============================================
   Mutant                                      Run          Message
   ==========================================  ===========  ==============================================
   ``cut_head`` not stepped after a waiting    records      record with tag 15, expected 0 (2 blocks owed
   cut record (``emit_cut`` stuck at 0)                     a record, the first cut)
   elastic buffer read side without the core   core_reset   data entry with no block open
   reset (``core_reset`` stuck at 0 in
   ``rd_reset``)
   ==========================================  ===========  ==============================================

The partition bench runs only in ``make test``. The sign-off command's mutant
check counts the top's bench alone, so at sign-off these two stay survivors.

Mutants
-------

The mutant counts below come from the sign-off command's mutant check of each
level, with its default draw, run on the RTL with the bench as described
here. At ten matchers the top's run catches 28 of 30 mutants over all
modules, with one set aside, and 19 of 20 in control logic, with two proved
equivalent (bars 26 and 14). The partition's own run, whose list adds
stopped_counters to seven of the top's runs, catches 30 of 30 and 20 of 20,
with one control mutant proved equivalent. Three mutants survive at the top, and none of
them can be told apart at the top's ports. The top's bench can't look
further in, because the sign-off design check refuses any reference into the
design, and the mutant check simulates a flattened netlist in which the
partitions' ports no longer exist. They are the first three weaknesses
below, and the partition bench catches the first two at the partition's own
ports (see `Partition testbench`_).

Until the hold, the partition's run kept one more survivor, a bit of the
reset value of the write pointer's synchronizer inverted, because the read
side waited for the write side's reset to end before its first read. The
read side now leaves a lane reset three core cycles after the pin without
that wait, so a wrong reset value reads as a buffer that is not empty until
the synchronizer takes the true pointer two cycles later, and
stopped_counters catches it. The same run catches the hold removed after the
core reset.

The drop count's mutants (``dropped`` stuck at 0, and bit 5 of lane 2's lost
number stuck at 0 in its comparison with ``last_seq``) are caught by the drops
run. The second survived the drops set's first version, whose numbers did not
tell bit 5 apart, and the set was moved to 0x60 to 0x72 with a window in which
two lanes lose the remembered number.

Weaknesses
----------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Weakness
     - Figure
     - Covered by
   * - The tag of a cut block's failed record, when two or more such records
       wait behind a record in progress, is not checked at the top's ports, so
       the top's mutant check keeps it as a survivor. With the increment of
       the waiting tag removed, every waiting cut record takes the first one's
       tag.
     - At the rated clocks only one cut record ever waits, since a lane needs
       at least 64 words (about 108 core cycles) after a cut to regain block
       lock, while a record is in progress for at most 41 cycles. The lock
       run's overrun, with the core clock at 20 ns, has five cuts behind one
       record, three of them waiting. The wrong tags then name blocks that the
       top has already discarded on their abort entries, so no port changes.
     - The partition bench's records run, which checks every record's tag
       at ``fix_tag`` and catches the mutant (see `Partition testbench`_).
       The top's sign-off mutant check does not count that bench. At the
       top's ports, the overrun checks how many of the waiting records
       arrive, and the cuts just after a codeword in the lock run check the
       single waiting record.
   * - A read side of the elastic buffer that ignores the core reset is not
       seen at the top's ports, so the top's mutant check keeps it as a
       survivor. Its pointer keeps its value through the reset, and once the
       hold after the core reset ends it reads the entries from there up to
       the write side's zero, and then stands where a cleared one would.
     - At most 15 stale entries, read just after the core reset ends. The
       partition's decoder and the top ignore entries before the first word 0,
       so only a stale word 0 among them would act. This is reasoned from the
       RTL and was not measured on it.
     - The partition bench's core_reset run catches the mutant at its first
       reset (see `Partition testbench`_), and ``make test`` runs it. No run
       of the top's bench produced a stale word 0.
   * - A lane clocked on the falling edge of its ``rclk`` is not seen.
     - The lane word is valid from 0.60 ns after a rising edge to 0.05 ns after
       the next one, so with a 50% duty cycle the falling edge at 0.75 ns takes
       a settled word, the one that the next rising edge would take. The lane
       then sees the same words in the same order half a period early.
       ``rclkN`` is asynchronous to ``core_clk`` and the lanes' phases differ
       anyway, so nothing at the ports depends on that half period. Only a
       duty cycle under 40% with the data changing under the falling edge
       would show it, and the constraints describe no such clock.
     - Static timing of the netlist. A capture on the falling edge would be a
       half-cycle path with about 0.02 ns of the 0.77 ns setup margin that the
       lane inputs keep (see `Partition port budgets`_), so slack alone is not
       sure to flag it. The top's constraints do: they place the scan ports of
       chain 4N at the mean arrival of ``rclkN`` (the sign-off command's
       ``at_mean_arrival``), which stops with an error when a clock reaches
       every register inverted. On a copy of signoff-run-3's final netlist
       with the mux's AO21 cell swapped for an AOI21, the flat timing check
       failed in func at SS and FF with "rclk3 reaches every register
       inverted". The sign-off timing check reads the same constraints, but
       it was not run on that copy.
   * - A lane whose ``rclk`` was stopped through a core reset keeps its
       power-up or stale state ahead of the elastic buffer until its own
       reset. Only the hunt of a disabled lane is cleared while its clock
       runs, so a lane enabled before its clock starts can send blocks from
       that state.
     - With the lane reset left out of the stopped_counters run's rounds, the
       run passed at 30 seeds: the lane, still disabled when its clock ran
       again, locked and delivered with the others. A lane enabled before its
       clock starts was not run.
     - The integration notes' rule that such a lane is reset for 32 cycles
       with its clock running before it is enabled, which the stopped runs
       follow. Nothing at the top's ports tells a lane that missed it.
   * - Release 1.2: a sequence number lost again in a later cycle, after
       another number has been counted or delivered, is counted again, as in
       release 1.1. A cycle that counts several numbers remembers only
       ``drop_first_seq``, so the others can be counted again in the next
       cycle.
     - With 16 remembered, lanes 1 and 2 losing 17 and 18 in one cycle and
       lane 3 losing 18 in a later cycle raise ``CNT_DROPPED`` by 3 for two
       lost super-blocks (by 2 in release 1.1, which missed 18 in the first
       cycle).
     - No run checks an exact count here. The interface specification
       states the count after a disturbance only as at least one, and the
       resets run expects ``CNT_DROPPED`` to rise. Release 1.2 counts at
       least as much as release 1.1 in every cycle, since the flag of the
       lowest-numbered lane with an event is the condition that raises
       ``dropped``.
   * - Release 1.2: in a cycle in which the lowest-numbered losing lane's
       number equals ``last_seq`` and another lane's does not,
       ``CNT_DROPPED`` rises while ``dropped`` stays low. ``ERRORS[4]`` is
       not set, ``STATUS.aligned`` is not cleared and ``last_seq`` keeps its
       value.
     - With 17 remembered, lanes 0 and 3 losing 17 and 19 in one cycle raise
       ``CNT_DROPPED`` by 1 with ``ERRORS[4]`` unchanged. Release 1.1 counts
       nothing there. The bit of the cause (overflow, mismatch or cut) is
       still set.
     - The drops run checks it with lane 0 losing the remembered number.
       Lanes 1 and 3 never lose it alone there, since a lower lane loses the
       same number in the same cycle, so their comparison with ``last_seq``
       is not told apart by any run.
   * - After a mismatch the leading lanes keep their block one block longer
       and usually lose it as a skew overflow, so ``ERRORS[0]`` is set with
       the skew well inside 60 characters, in both releases.
     - Seen in the drops run at skews of 2 to 30 characters.
     - The bench does not judge ``ERRORS[0]`` in the drops run. The number
       lost is the same either way, so the count does not depend on it.
