"""Framer: NRZI decoding, destuffing, flags, CRC-16, sent list and message words."""

BURST_LEVELS = 256
FLAG_POSITION = 24
FLAG_BITS = [0, 1, 1, 1, 1, 1, 1, 0]
DATA_START = FLAG_POSITION + len(FLAG_BITS)
FLAG_DELAY = 6
FCS_BITS = 16
MAX_PAYLOAD_BYTES = 32
CRC_PRESET = 0xFFFF
CRC_POLY_REFLECTED = 0x8408
CRC_RESIDUE = 0xF0B8
SENT_ENTRIES = 32
RING_SAMPLES = 4096
REPEAT_DISTANCE = 2
MESSAGE_WORDS_MAX = 10

EMPTY = 0
CURRENT = 1
PREVIOUS = 2


class SentList:
    """Bursts sent from the current window and the one before, oldest first."""

    def __init__(self):
        # each entry is [state, channel, crc, ring_start]
        self.entries = [[EMPTY, 0, 0, 0] for _ in range(SENT_ENTRIES)]

    def window_start(self):
        for entry in self.entries:
            entry[0] = (entry[0] << 1) & 3

    def is_repeat(self, channel, crc, ring_start):
        for state, entry_channel, entry_crc, entry_start in self.entries:
            if state == EMPTY or entry_channel != channel or entry_crc != crc:
                continue
            distance = (entry_start - ring_start + REPEAT_DISTANCE) % RING_SAMPLES
            if distance <= 2 * REPEAT_DISTANCE:
                return True
        return False

    def insert(self, channel, crc, ring_start):
        # drop the oldest entry, which is empty unless the list is full
        self.entries.pop(0)
        self.entries.append([CURRENT, channel, crc, ring_start])


def crc_update(crc, bit):
    feedback = (crc ^ bit) & 1
    crc >>= 1
    if feedback:
        crc ^= CRC_POLY_REFLECTED
    return crc


def decode(levels):
    """Return (ok, data_bits, fcs, length) for 256 decided levels."""
    bits = []
    previous = 1
    for level in levels:
        bits.append(1 if level == previous else 0)
        previous = level

    flag_ok = bits[FLAG_POSITION:DATA_START] == FLAG_BITS

    # destuff up to the end flag
    pushed = []
    ones = 0
    length = 0
    failed = False
    for index in range(DATA_START, len(bits)):
        bit = bits[index]
        if bit:
            ones += 1
            if ones <= 5:
                pushed.append(1)
            elif ones == 7:
                failed = True
                break
        else:
            if ones == 6:
                length = index + 1
                break
            if ones != 5:
                pushed.append(0)
            ones = 0

    # drop the flag's first six bits, which were taken as data
    committed = pushed[:-FLAG_DELAY] if len(pushed) > FLAG_DELAY else []
    crc = CRC_PRESET
    for bit in committed:
        crc = crc_update(crc, bit)
    fcs = 0
    for position, bit in enumerate(committed[-FCS_BITS:]):
        fcs |= bit << position

    data_bits = len(committed) - FCS_BITS
    ok = flag_ok and not failed and length > 0
    ok = ok and data_bits >= 0 and data_bits % 8 == 0 and data_bits <= 8 * MAX_PAYLOAD_BYTES
    ok = ok and crc == CRC_RESIDUE
    data = committed[:data_bits] if data_bits > 0 else []
    return ok, data, fcs, length


def message_words(data, fcs, channel, pass_number, ring_start, metric, freq):
    payload_bytes = len(data) // 8
    words = []
    header = (channel & 1) << 31
    header |= (pass_number & 7) << 28
    header |= (ring_start & 0xFFF) << 16
    header |= (payload_bytes & 0xFF) << 8
    header |= (metric >> 3) & 0xFF
    words.append(header)
    words.append(((freq & 0xFFFF) << 16) | (fcs & 0xFFFF))
    for first in range(0, len(data), 32):
        word = 0
        for position, bit in enumerate(data[first:first + 32]):
            word |= bit << position
        words.append(word)
    return words


def frame(levels, channel, pass_number, ring_start, metric, freq, sent_list):
    """Decode one burst; list and build a message for a passing frame that is not a repeat."""
    levels = [int(level) & 1 for level in levels]
    assert len(levels) == BURST_LEVELS
    ok, data, fcs, length = decode(levels)
    new = False
    words = []
    if ok and not sent_list.is_repeat(channel, fcs, ring_start):
        new = True
        words = message_words(data, fcs, channel, pass_number, ring_start, metric, freq)
        sent_list.insert(channel, fcs, ring_start)
    return dict(ok=ok, new=new, words=words, levels=levels, length=length)


def crc_fcs(data):
    """FCS bits to send after the data, for building test frames."""
    crc = CRC_PRESET
    for bit in data:
        crc = crc_update(crc, bit)
    crc ^= 0xFFFF
    return [(crc >> position) & 1 for position in range(FCS_BITS)]


def stuff(bits):
    out = []
    ones = 0
    for bit in bits:
        out.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            out.append(0)
            ones = 0
    return out
