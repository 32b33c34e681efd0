"""Reference model of the FRLT line format, the RS(255,251) code and the capture and trigger outputs."""

# 16b/18b symbol code


def _symbol_is_legal(value):
    ones = bin(value).count("1")
    if ones < 3 or ones > 6:
        return False
    for shift in range(6):
        window = (value >> shift) & 0xF
        if window in (0x0, 0xF):
            return False
    return True


LEGAL_SYMBOLS = tuple(value for value in range(512) if _symbol_is_legal(value))
DATA_SYMBOLS = LEGAL_SYMBOLS[:256]
CONTROL_SYMBOLS = LEGAL_SYMBOLS[256:272]
INVALID_SYMBOLS = LEGAL_SYMBOLS[272:]
K0 = CONTROL_SYMBOLS[0]

_SYMBOL_RANK = {symbol: rank for rank, symbol in enumerate(LEGAL_SYMBOLS)}


def decode_symbol(symbol):
    """Return (byte, ctl, err) as the lane decoder gives it."""
    rank = _SYMBOL_RANK.get(symbol, -1)
    if 0 <= rank < 256:
        return rank, 0, 0
    if 256 <= rank < 272:
        return rank - 256, 1, 0
    return 0, 0, 1


def symbol_is_valid(symbol):
    return 0 <= _SYMBOL_RANK.get(symbol, -1) < 272


def near_marker_bytes():
    """Data bytes whose symbol is one bit away from K0, with the bit that turns them into K0."""
    found = []
    for bit in range(9):
        neighbour = K0 ^ (1 << bit)
        rank = _SYMBOL_RANK.get(neighbour, -1)
        if 0 <= rank < 256:
            found.append((rank, bit))
    return sorted(found)


# GF(2^8) with x^8+x^4+x^3+x^2+1

GF_POLY = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256
_element = 1
for _power in range(255):
    GF_EXP[_power] = _element
    GF_LOG[_element] = _power
    _element <<= 1
    if _element & 0x100:
        _element ^= GF_POLY
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def gf_alpha(power):
    return GF_EXP[power % 255]


# RS(255,251), codeword = block bytes 1..255, byte b is the coefficient of x^(255-b)

PARITY_BYTES = 4


def _poly_mul(p, q):
    product = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            product[i + j] ^= gf_mul(a, b)
    return product


# Coefficients from x^4 down to x^0
RS_GENERATOR = [1]
for _root in range(PARITY_BYTES):
    RS_GENERATOR = _poly_mul(RS_GENERATOR, [1, gf_alpha(_root)])


def rs_parity(message):
    """Parity of 251 message bytes (block bytes 1..251), as block bytes 252..255."""
    assert len(message) == 251
    remainder = [0] * PARITY_BYTES
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        for i in range(PARITY_BYTES):
            remainder[i] ^= gf_mul(feedback, RS_GENERATOR[i + 1])
    return remainder


def rs_syndromes(codeword):
    assert len(codeword) == 255
    syndromes = []
    for j in range(PARITY_BYTES):
        root = gf_alpha(j)
        value = 0
        for byte in codeword:
            value = gf_mul(value, root) ^ byte
        syndromes.append(value)
    return syndromes


def rs_failure_kind(codeword):
    """Why the decoder fails a codeword: "single" when the locator degree is below two and no
    single error fits, "roots" when a degree-two locator lacks two distinct roots, else None."""
    s0, s1, s2, _ = rs_syndromes(codeword)
    count, _ = rs_decode(codeword)
    if count != 3:
        return None
    determinant = gf_mul(s1, s1) ^ gf_mul(s0, s2)
    return "single" if determinant == 0 else "roots"


def rs_decode(codeword):
    """Bounded-distance decode of block bytes 1..255.

    Returns (count, corrections), count 0, 1 or 2 with [(block byte index, error value)],
    or (3, []) when no pattern of at most two byte errors gives the syndromes.
    """
    s0, s1, s2, s3 = rs_syndromes(codeword)
    if s0 == s1 == s2 == s3 == 0:
        return 0, []

    determinant = gf_mul(s1, s1) ^ gf_mul(s0, s2)
    if determinant == 0:
        if s0 == 0 or s1 == 0:
            return 3, []
        locator = gf_div(s1, s0)
        if gf_mul(s1, locator) != s2 or gf_mul(s2, locator) != s3:
            return 3, []
        position = 255 - GF_LOG[locator]
        return 1, [(position, s0)]

    lambda1 = gf_div(gf_mul(s2, s1) ^ gf_mul(s0, s3), determinant)
    lambda2 = gf_div(gf_mul(s1, s3) ^ gf_mul(s2, s2), determinant)
    locators = []
    for position in range(1, 256):
        locator = gf_alpha(255 - position)
        inverse = gf_div(1, locator)
        value = 1 ^ gf_mul(lambda1, inverse) ^ gf_mul(lambda2, gf_mul(inverse, inverse))
        if value == 0:
            locators.append((position, locator))
    if len(locators) != 2:
        return 3, []
    (position1, x1), (position2, x2) = locators
    y1 = gf_div(s1 ^ gf_mul(s0, x2), x1 ^ x2)
    y2 = s0 ^ y1
    return 2, sorted([(position1, y1), (position2, y2)])


# Scrambler x^16+x^5+x^4+x^3+1, restarted with the seed at every block


def keystream(seed, count=255):
    """Keystream bytes for block bytes 1..count."""
    assert seed & 0xFFFF
    state = seed & 0xFFFF
    stream = []
    for _ in range(count):
        key = 0
        for bit in range(8):
            out = (state >> 15) & 1
            feedback = ((state >> 15) ^ (state >> 4) ^ (state >> 3) ^ (state >> 2)) & 1
            state = ((state << 1) & 0xFFFF) | feedback
            key |= out << bit
        stream.append(key)
    return stream


RESET_SEEDS = (0xFFFF, 0xFFFE, 0xFFFD, 0xFFFC)

# Block and super-block format

BLOCK_BYTES = 256
BLOCK_WORDS = 64
LANES = 4
PAYLOAD_WORDS = range(1, 63)


class LaneBlock:
    """One lane's block on the line: the plain bytes, the symbols sent, and any errors on them."""

    def __init__(self, sequence, map_bits, payload, seed):
        assert len(payload) == 248
        message = [sequence & 0xFF, map_bits & 0xFF, (map_bits >> 8) & 0xFF] + list(payload)
        self.plain = [0] + message + rs_parity(message)
        self.seed = seed
        self.key = [0] + keystream(seed)
        self.symbols = [K0] + [DATA_SYMBOLS[self.plain[b] ^ self.key[b]] for b in range(1, BLOCK_BYTES)]
        self.miscorrected = False

    def scrambled_byte(self, position):
        return self.plain[position] ^ self.key[position]

    def words(self):
        """The 64 aligned 36-bit lane words."""
        result = []
        for j in range(BLOCK_WORDS):
            word = 0
            for k in range(4):
                word |= self.symbols[4 * j + k] << (9 * k)
            result.append(word)
        return result


def receive_block(words, seed):
    """Lane receiver on an aligned block: decode, descramble and correct.

    Returns (record count, corrected bytes). The descrambler XORs every byte after the marker
    with the keystream whatever its flags. A failed record leaves the received bytes as they are.
    """
    count, corrected, _ = receive_block_flags(words, seed)
    return count, corrected


def receive_block_flags(words, seed):
    """As receive_block, and also the block words that hold a flagged byte the record left alone.

    A codeword with more than two control or invalid bytes among bytes 1..255 fails whatever its
    syndromes say. When the record claims success, a flagged byte that it does not correct marks
    its word, so only a miscorrection can mark a word.
    """
    key = [0] + keystream(seed)
    received = []
    flagged = []
    for word in words:
        for k in range(4):
            byte, ctl, err = decode_symbol((word >> (9 * k)) & 0x1FF)
            received.append(byte)
            flagged.append(bool(ctl or err))
    received = [received[0]] + [received[b] ^ key[b] for b in range(1, BLOCK_BYTES)]
    if sum(flagged[1:]) > 2:
        count, corrections = 3, []
    else:
        count, corrections = rs_decode(received[1:])
    corrected = list(received)
    for position, value in corrections:
        corrected[position] ^= value
    marked = set()
    if count != 3:
        touched = {position for position, _ in corrections}
        for position in range(1, BLOCK_BYTES):
            if flagged[position] and position not in touched:
                marked.add(position // 4)
    return count, corrected, marked


def lane_word_value(block_bytes, word):
    return sum(block_bytes[4 * word + k] << (8 * k) for k in range(4))


def superblock_word(lane_bytes, word):
    return sum(lane_word_value(lane_bytes[lane], word) << (32 * lane) for lane in range(LANES))


def map_bit(lane_bytes, bit):
    lane, index = divmod(bit, 16)
    value = lane_bytes[lane][2] | (lane_bytes[lane][3] << 8)
    return (value >> index) & 1


def capture_words(lane_bytes, failed, marked=()):
    """Capture port words 1..62 of one delivered super-block: (data, sop, eop, err).

    cap_err is set on every word when a lane's record failed, and on the words in marked.
    """
    result = []
    for w in PAYLOAD_WORDS:
        sop = 1 if w == 1 else map_bit(lane_bytes, w)
        eop = 1 if w == 62 else map_bit(lane_bytes, w + 1)
        err = 1 if failed or w in marked else 0
        result.append((superblock_word(lane_bytes, w), sop, eop, err))
    return result


# Deskew vote and drop count


def deskew_vote(heads):
    """Vote on the four head blocks, each given as (number, known).

    A clean head's number is its corrected sequence number. A failed head takes the number after
    its lane's previous block when that is known and the lane kept block lock since (it is tied),
    and is not known otherwise. Returns (agree, discard), discard being the lanes that drop their
    heads. A failed head that is not tied is discarded. A numbered head that another leads by 1 to
    127 discards. When the numbers disagree and none is behind another, as with two numbers 128
    apart, every lane discards.
    """
    numbered = [lane for lane, (_, known) in enumerate(heads) if known]
    untied = [lane for lane, (_, known) in enumerate(heads) if not known]
    behind = set()
    agree = True
    for k in numbered:
        for m in numbered:
            distance = (heads[m][0] - heads[k][0]) & 0xFF
            if distance:
                agree = False
                if distance < 0x80:
                    behind.add(k)
    if agree:
        return not untied, untied
    if behind:
        return False, sorted(behind | set(untied))
    return False, list(range(LANES))


class DropCounter:
    """CNT_DROPPED and the remembered sequence number.

    Release 1.1 adds 1 when the lowest-numbered losing lane's number differs from the remembered
    one. Release 1.2 adds the number of distinct lost numbers that differ from it. In both, that
    first lane's number decides the drop (ERRORS[4], STATUS.aligned) and is then remembered.
    """

    def __init__(self, release="1.2"):
        assert release in ("1.1", "1.2")
        self.release = release
        self.remembered = None
        self.count = 0

    def deliver(self, sequence):
        self.remembered = sequence & 0xFF

    def lose(self, lost):
        """Numbers lost in one cycle, lowest-numbered lane first; returns (step, dropped)."""
        if not lost:
            return 0, False
        dropped = lost[0] != self.remembered
        if self.release == "1.1":
            step = int(dropped)
        else:
            step = len({number for number in lost if number != self.remembered})
        if dropped:
            self.remembered = lost[0]
        self.count += step
        return step, dropped


# Register file

ID_VALUE = 0x46524C54
MAX_MATCHERS = 16
# NUM_MATCHERS of the design as built
NUM_MATCHERS = 10

# name: (address, access, reset value, implemented bits)
REGISTERS = {
    "ID": (0x000, "RO", ID_VALUE, 0xFFFFFFFF),
    "CTRL": (0x004, "RW", 0x00000000, 0x0000000F),
    "LOCK_CFG": (0x008, "RW", 0x00100410, 0x00FF0F1F),
    "SEED01": (0x00C, "RW", 0xFFFEFFFF, 0xFFFFFFFF),
    "SEED23": (0x010, "RW", 0xFFFCFFFD, 0xFFFFFFFF),
    "STATUS": (0x014, "RO", NUM_MATCHERS << 16, 0x000F01FF),
    "ERRORS": (0x018, "W1C", 0x00000000, 0x0000001F),
    "CNT_DELIVERED": (0x020, "RO", 0x00000000, 0xFFFFFFFF),
    "CNT_DROPPED": (0x024, "RO", 0x00000000, 0xFFFFFFFF),
    "CNT_CORRECTED": (0x028, "RO", 0x00000000, 0xFFFFFFFF),
    "CNT_FAILED": (0x02C, "RO", 0x00000000, 0xFFFFFFFF),
    "SEQ_CTRL": (0x300, "RW", 0x00000000, 0x00000001),
    "SEQ_STATUS": (0x304, "RO", 0x00000000, 0x00000307),
}
for _level in range(8):
    REGISTERS["SEQ_LEVEL%d" % _level] = (0x340 + 4 * _level, "RW", 0, 0xFFFFFFFF)


def matcher_registers(matcher):
    """(address, name) of a matcher's eight registers."""
    base = 0x100 + 0x20 * matcher
    names = []
    for i in range(4):
        names.append((base + 4 * i, "MATCH_VALUE%d_%d" % (matcher, i)))
    for i in range(4):
        names.append((base + 0x10 + 4 * i, "MATCH_MASK%d_%d" % (matcher, i)))
    return names


def status_reset_value(num_matchers):
    return num_matchers << 16


# Matchers and trigger sequencer


def matcher_hit(word, value, mask):
    return ((word ^ value) & mask) == 0


class Sequencer:
    """Sequencer state as seen on the payload words of the capture port."""

    def __init__(self, num_matchers):
        self.num_matchers = num_matchers
        self.values = [0] * MAX_MATCHERS
        self.masks = [0] * MAX_MATCHERS
        self.levels = [0] * 8
        self.armed = 0
        self.triggered = 0
        self.level = 0
        self.count = 0

    def arm(self):
        self.armed = 1
        self.triggered = 0
        self.level = 0
        self.count = 0

    def disarm(self):
        self.armed = 0
        self.level = 0
        self.count = 0

    def status(self):
        return self.level | (self.armed << 8) | (self.triggered << 9)

    def step(self, word):
        """One payload word; returns the event code when the trigger fires on it, else None."""
        if not self.armed:
            return None
        setting = self.levels[self.level]
        select = setting & 0xF
        if select >= self.num_matchers:
            return None
        if not matcher_hit(word, self.values[select], self.masks[select]):
            return None
        occurrences = (setting >> 16) or 1
        self.count += 1
        if self.count < occurrences:
            return None
        if (setting >> 4) & 1:
            code = (setting >> 8) & 0xFF
            self.disarm()
            self.triggered = 1
            return code
        self.level = (setting >> 5) & 0x7
        self.count = 0
        return None


def level_word(select, trigger=False, next_level=0, code=0, count=1):
    return (select & 0xF) | (int(trigger) << 4) | ((next_level & 7) << 5) | ((code & 0xFF) << 8) | ((count & 0xFFFF) << 16)
