#!/usr/bin/env python3
"""Self-test of the reference model: code table, RS encoder against the decoder, scrambler, drop count."""

import random
import sys

import frlt_model as fm


def check_code_table():
    assert len(fm.LEGAL_SYMBOLS) == 286, len(fm.LEGAL_SYMBOLS)
    assert fm.K0 == 0x1B1, hex(fm.K0)
    assert len(fm.INVALID_SYMBOLS) == 14
    near = [byte for byte, _ in fm.near_marker_bytes()]
    assert near == [0x5F, 0xA9, 0xE6], near
    for byte, bit in fm.near_marker_bytes():
        assert fm.DATA_SYMBOLS[byte] ^ (1 << bit) == fm.K0
    assert fm.decode_symbol(fm.K0) == (0, 1, 0)
    assert fm.decode_symbol(0) == (0, 0, 1)
    assert fm.decode_symbol(fm.INVALID_SYMBOLS[0]) == (0, 0, 1)


def check_scrambler():
    stream = fm.keystream(0xFFFF, 4)
    # the all-ones state shifts out ones until the feedback zeros reach bit 15
    assert stream[0] == 0xFF and stream[1] == 0xFF, stream
    assert len(set(tuple(fm.keystream(seed, 8)) for seed in fm.RESET_SEEDS)) == 4

    # x^16+x^5+x^4+x^3+1 is primitive, so every nonzero seed runs through all 65535 states
    state = 1
    for period in range(1, 65536):
        feedback = ((state >> 15) ^ (state >> 4) ^ (state >> 3) ^ (state >> 2)) & 1
        state = ((state << 1) & 0xFFFF) | feedback
        if state == 1:
            break
    assert period == 65535, period


def check_rs(rng):
    for trial in range(300):
        message = [rng.getrandbits(8) for _ in range(251)]
        codeword = message + fm.rs_parity(message)
        assert fm.rs_syndromes(codeword) == [0, 0, 0, 0]
        errors = trial % 3
        positions = rng.sample(range(1, 256), errors)
        received = list(codeword)
        for position in positions:
            received[position - 1] ^= rng.randrange(1, 256)
        count, corrections = fm.rs_decode(received)
        assert count == errors, (trial, count, errors)
        for position, value in corrections:
            received[position - 1] ^= value
        assert received == codeword

    # three or more errors either fail or decode to another codeword, never to a non-codeword
    failed = 0
    for trial in range(300):
        message = [rng.getrandbits(8) for _ in range(251)]
        received = message + fm.rs_parity(message)
        for position in rng.sample(range(1, 256), 3 + trial % 4):
            received[position - 1] ^= rng.randrange(1, 256)
        count, corrections = fm.rs_decode(received)
        if count == 3:
            failed += 1
            continue
        for position, value in corrections:
            received[position - 1] ^= value
        assert fm.rs_syndromes(received) == [0, 0, 0, 0]
    assert 0 < failed < 300


def check_block(rng):
    payload = [rng.getrandbits(8) for _ in range(248)]
    block = fm.LaneBlock(0x42, 0x8005, payload, 0xACE1)
    words = block.words()
    assert len(words) == 64 and all(w < (1 << 36) for w in words)
    assert words[0] & 0x1FF == fm.K0
    count, data = fm.receive_block(words, 0xACE1)
    assert count == 0 and data[1:] == block.plain[1:]
    assert data[1] == 0x42 and data[2] == 0x05 and data[3] == 0x80


def check_flags(rng):
    payload = [rng.getrandbits(8) for _ in range(248)]
    block = fm.LaneBlock(0x42, 0x8005, payload, 0xACE1)
    clean = block.words()

    # a corrected control symbol marks nothing
    block.symbols[37] = fm.CONTROL_SYMBOLS[5]
    count, data, marked = fm.receive_block_flags(block.words(), 0xACE1)
    assert count == 1 and data[1:] == block.plain[1:] and not marked

    # three flagged bytes fail whatever the syndromes say
    block.symbols[38] = fm.INVALID_SYMBOLS[0]
    block.symbols[90] = 0
    count, _, marked = fm.receive_block_flags(block.words(), 0xACE1)
    assert count == 3 and not marked

    # a miscorrection that leaves a flagged byte alone marks its word
    found = 0
    for _ in range(200):
        words = list(clean)
        positions = rng.sample(range(4, 252), 3)
        symbols = [(words[p // 4] >> (9 * (p % 4))) & 0x1FF for p in positions]
        replacement = [fm.INVALID_SYMBOLS[1]] + [fm.DATA_SYMBOLS[rng.getrandbits(8)] for _ in range(2)]
        for position, old, new in zip(positions, symbols, replacement):
            words[position // 4] ^= (old ^ new) << (9 * (position % 4))
        count, _, marked = fm.receive_block_flags(words, 0xACE1)
        if count in (1, 2):
            corrected = {p for p, _ in fm.rs_decode(_received(words, 0xACE1))[1]}
            expected = set() if positions[0] in corrected else {positions[0] // 4}
            assert marked == expected, (positions, corrected, marked)
            found += 1
    assert found > 0


def _received(words, seed):
    key = [0] + fm.keystream(seed)
    data = []
    for word in words:
        for k in range(4):
            data.append(fm.decode_symbol((word >> (9 * k)) & 0x1FF)[0])
    return [data[b] ^ key[b] for b in range(1, fm.BLOCK_BYTES)]


def check_sequencer():
    sequencer = fm.Sequencer(8)
    sequencer.masks[0] = 0xFF
    sequencer.values[0] = 0x11
    sequencer.levels[0] = fm.level_word(0, trigger=True, code=0x5A, count=2)
    sequencer.arm()
    assert sequencer.step(0x11) is None
    assert sequencer.step(0x22) is None
    assert sequencer.step(0x311) == 0x5A
    assert sequencer.status() == 0x200
    assert sequencer.step(0x11) is None


def check_drop_count():
    # lanes 1 and 2 lose 17 and 18 with 16 remembered, then lane 3 loses 18
    for release, first, total in (("1.1", 1, 2), ("1.2", 2, 3)):
        counter = fm.DropCounter(release)
        counter.deliver(16)
        assert counter.lose([17, 18]) == (first, True)
        assert counter.remembered == 17
        assert counter.lose([18]) == (1, True)
        assert counter.count == total, (release, counter.count)

    # lanes 0 and 3 lose 17 and 19 with 17 remembered: counted in 1.2 without a drop
    for release, step in (("1.1", 0), ("1.2", 1)):
        counter = fm.DropCounter(release)
        counter.deliver(17)
        assert counter.lose([17, 19]) == (step, False)
        assert counter.remembered == 17

    # one number lost by several lanes counts once, and nothing is remembered after reset
    counter = fm.DropCounter("1.2")
    assert counter.lose([5, 5, 9, 5]) == (2, True)
    assert counter.lose([]) == (0, False)
    assert counter.lose([3, 4, 6, 7]) == (4, True)

    # vote: lanes behind the newest discard, untied failed heads discard, 128 apart discards all
    assert fm.deskew_vote([(9, True)] * 4) == (True, [])
    assert fm.deskew_vote([(5, True), (7, True), (9, True), (9, True)]) == (False, [0, 1])
    assert fm.deskew_vote([(5, True), (9, False), (9, True), (2, False)]) == (False, [0, 1, 3])
    assert fm.deskew_vote([(9, True), (9, False), (9, True), (9, True)]) == (False, [1])
    assert fm.deskew_vote([(0x47, True), (0xC7, True), (1, False), (2, False)]) == (False, [0, 1, 2, 3])
    assert fm.deskew_vote([(1, False), (2, False), (3, False), (4, False)]) == (False, [0, 1, 2, 3])


def main():
    rng = random.Random(1)
    check_code_table()
    check_scrambler()
    check_rs(rng)
    check_block(rng)
    check_flags(rng)
    check_sequencer()
    check_drop_count()
    print("model self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
