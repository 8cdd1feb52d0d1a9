# -----------------------------------------------------------------------------
# ilkn_model.py : reference model of the ilkn lane protocol
# -----------------------------------------------------------------------------

NUM_LANES = 16
NUM_CHANNELS = 8
CAL_ENTRIES_PER_WORD = 16

MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1

# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10

KIND_PAYLOAD = 0
KIND_SYNC = 1
KIND_SCRAM = 2
KIND_SKIP = 3
KIND_DIAG = 4

SYNC_WORD = 0x78F6_78F6_78F6_78F6
SKIP_WORD = 0x1E00_0000_0000_0000
SCRAM_TYPE = 0b001010
DIAG_TYPE = 0b011001

SCRAMBLER_SEED = 0x123_4567_89AB_CDEF
CRC24_POLY = 0x328B63
CRC32_POLY = 0x1EDC6F41


def frame_kind(position, mfl):
    if position == 0:
        return KIND_SYNC
    if position == 1:
        return KIND_SCRAM
    if position == 2:
        return KIND_SKIP
    if position == mfl - 1:
        return KIND_DIAG
    return KIND_PAYLOAD


# -----------------------------------------------------------------------------
# Scrambler, x^58 + x^39 + 1, additive
# -----------------------------------------------------------------------------

def scrambler_seed(lane):
    return SCRAMBLER_SEED ^ (lane << 8)


def scramble(state, word):
    """Return (word ^ key stream, state after 64 steps)."""
    out = 0
    for bit in range(63, -1, -1):
        key = ((state >> 57) ^ (state >> 38)) & 1
        state = ((state << 1) | key) & MASK58
        out |= ((((word >> bit) & 1) ^ key) << bit)
    return out, state


# -----------------------------------------------------------------------------
# CRCs, MSB first, not reflected
# -----------------------------------------------------------------------------

def _crc_update(crc, word, poly, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for bit in range(63, -1, -1):
        feedback = bool(crc & top) ^ bool((word >> bit) & 1)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc24_update(crc, word):
    return _crc_update(crc, word, CRC24_POLY, 24)


def crc32_update(crc, word):
    return _crc_update(crc, word, CRC32_POLY, 32)


# -----------------------------------------------------------------------------
# 64b/67b encoder and decoder
# -----------------------------------------------------------------------------

def _balance(value, bits):
    ones = bin(value).count("1")
    return ones - (bits - ones)


def encode(disparity, header, payload):
    """Return (67-bit lane word, new running disparity)."""
    formed = (header << 64) | payload
    weight = _balance(formed, 66)
    invert = (disparity > 0 and weight > 0) or (disparity < 0 and weight < 0)
    if invert:
        formed ^= MASK64
    word = (int(invert) << 66) | formed
    return word, disparity + _balance(word, 67)


def decode(word):
    """Return (header, payload) with the inversion undone."""
    header = (word >> 64) & 3
    payload = word & MASK64
    if word >> 66:
        payload ^= MASK64
    return header, payload


# -----------------------------------------------------------------------------
# Framing, control words and calendar
# -----------------------------------------------------------------------------

def scram_word(state):
    return (SCRAM_TYPE << 58) | state


def diag_word(mask, lane_status, link_status, crc_register, num_lanes=NUM_LANES):
    """crc_register holds the CRC32 after every earlier word of the metaframe."""
    word = (DIAG_TYPE << 58) | (mask << (58 - num_lanes))
    word |= (lane_status << 33) | (link_status << 32)
    crc = crc32_update(crc_register, word)
    return word | (~crc & 0xFFFF_FFFF)


def calendar_bits(start, cal_len, xoff):
    bits = 0
    for offset in range(CAL_ENTRIES_PER_WORD):
        channel = ((start + offset) % cal_len) % NUM_CHANNELS
        bits = (bits << 1) | (((xoff >> channel) & 1) ^ 1)
    return bits


def control_word(burst, sop, eop, cal_start, cal_len, xoff, channel, crc_register):
    """eop is the 4-bit format; crc_register covers the data words before it."""
    word = (1 << 63) | (burst << 62) | (sop << 61) | (eop << 57)
    word |= int(cal_start == 0) << 56
    word |= calendar_bits(cal_start, cal_len, xoff) << 40
    word |= (channel if burst else 0) << 32
    crc = crc24_update(crc_register, word)
    return word | (~crc & 0xFF_FFFF)


def disabled_idle_word():
    """Idle control word of a disabled lane: not part of the stream, no calendar."""
    word = 1 << 63
    return word | (~crc24_update(0xFF_FFFF, word) & 0xFF_FFFF)


def eop_format(last_bytes, error):
    if error:
        return 0b0001
    return 0b1000 | (last_bytes % 8)


# -----------------------------------------------------------------------------
# Receive user bus view of the stream
# -----------------------------------------------------------------------------

class StreamReceiver:
    """Turns stream words, in order, into receive user bus segments.

    A burst control word sets the current channel. A data word may follow
    only a burst control word or another data word.
    """

    def __init__(self, channel=0):
        self.channel = channel
        self.in_burst = False

    def take(self, header, word):
        """Return (valid, sop, eop, err, bytes, channel) of the segment."""
        if header == HEADER_DATA:
            if not self.in_burst:
                raise ValueError("data word after an idle control word")
            return 1, 0, 0, 0, 0, self.channel
        if not word >> 63:
            return 0, 0, 0, 0, 0, 0
        burst = (word >> 62) & 1
        eop_format = (word >> 57) & 0xF
        sop = burst & (word >> 61) & 1
        eop = int(eop_format >= 8 or eop_format == 1)
        err = int(eop_format == 1)
        last_bytes = eop_format & 7 if eop_format >= 8 else 0
        if burst:
            self.channel = (word >> 32) & 7
        self.in_burst = bool(burst)
        channel = self.channel if sop or eop else 0
        return 0, sop, eop, err, last_bytes, channel


# -----------------------------------------------------------------------------
# Test data words
# -----------------------------------------------------------------------------

def data_word(channel, number, index, length, error):
    """Packet word with its own identity; bits 22:0 are a hash of the rest."""
    key = (channel << 38) | ((number & 0xFFFF) << 22) | ((index & 0x1FF) << 13)
    key |= ((length & 0xFFF) << 1) | error
    mixed = (key * 0x9E37_79B9_7F4A_7C15) & MASK64
    return (key << 23) | (mixed >> 41)


# -----------------------------------------------------------------------------
# Transmit lane
# -----------------------------------------------------------------------------

class LaneTransmitter:
    def __init__(self, lane, num_lanes=NUM_LANES):
        self.num_lanes = num_lanes
        self.state = scrambler_seed(lane)
        self.disparity = 0
        self.crc = 0xFFFF_FFFF

    def send(self, kind, header=HEADER_CONTROL, payload=0, mask=0,
             lane_status=0, link_status=0):
        if kind == KIND_SYNC:
            self.crc = crc32_update(0xFFFF_FFFF, SYNC_WORD)
            clear, self.state = SYNC_WORD, scramble(self.state, 0)[1]
            line = clear
        elif kind == KIND_SCRAM:
            clear = scram_word(self.state)
            self.crc = crc32_update(self.crc, clear & ~MASK58)
            line, self.state = clear, scramble(self.state, 0)[1]
        elif kind == KIND_DIAG:
            clear = diag_word(mask, lane_status, link_status, self.crc, self.num_lanes)
            line, self.state = scramble(self.state, clear)
        else:
            clear = SKIP_WORD if kind == KIND_SKIP else payload
            self.crc = crc32_update(self.crc, clear)
            line, self.state = scramble(self.state, clear)
        if kind != KIND_PAYLOAD:
            header = HEADER_CONTROL
        word, self.disparity = encode(self.disparity, header, line)
        return word


def idle_link(words, mfl=2048, cal_len=64, mask=None, xoff=0, lanes=None,
              num_lanes=NUM_LANES):
    """Lane words from reset of a link with nothing to send.

    Returns {lane: [67-bit words]}. The mask applies from reset, and the
    diagnostic words announce it. Lane and link status are 0, as they are
    before the receiver locks.
    """
    if mask is None:
        mask = (1 << num_lanes) - 1
    if lanes is None:
        lanes = range(num_lanes)
    enabled = [lane for lane in range(num_lanes) if (mask >> lane) & 1]
    transmitters = {lane: LaneTransmitter(lane, num_lanes) for lane in range(num_lanes)}
    result = {lane: [] for lane in lanes}
    stream_index = 0
    for slot in range(words):
        kind = frame_kind(slot % mfl, mfl)
        row = {}
        if kind == KIND_PAYLOAD:
            for position, lane in enumerate(enabled):
                start = ((stream_index + position) * CAL_ENTRIES_PER_WORD) % cal_len
                row[lane] = control_word(0, 0, 0, start, cal_len, xoff, 0, 0xFF_FFFF)
            stream_index += len(enabled)
        for lane in range(num_lanes):
            payload = row.get(lane, disabled_idle_word())
            word = transmitters[lane].send(kind, payload=payload, mask=mask)
            if lane in result:
                result[lane].append(word)
    return result


# -----------------------------------------------------------------------------
# Receive lane
# -----------------------------------------------------------------------------

class LaneReceiver:
    """Decodes one lane's words, starting at a synchronization word."""

    def __init__(self, mfl, num_lanes=NUM_LANES):
        self.mfl = mfl
        self.num_lanes = num_lanes
        self.position = None
        self.state = None
        self.crc = 0xFFFF_FFFF
        self.announced_mask = None

    def receive(self, word):
        """Return (kind, header, clear payload); raise ValueError on a fault."""
        header, line = decode(word)
        if header not in (HEADER_DATA, HEADER_CONTROL):
            raise ValueError("invalid sync header %d" % header)
        if self.position is None:
            if header != HEADER_CONTROL or line != SYNC_WORD:
                raise ValueError("stream does not start with a synchronization word")
            self.position = 0
        kind = frame_kind(self.position, self.mfl)
        if kind != KIND_PAYLOAD and header != HEADER_CONTROL:
            raise ValueError("framing word with a data header")
        if kind == KIND_SYNC:
            if line != SYNC_WORD:
                raise ValueError("synchronization word missing")
            clear = line
            self.crc = crc32_update(0xFFFF_FFFF, clear)
        elif kind == KIND_SCRAM:
            if line >> 58 != SCRAM_TYPE:
                raise ValueError("scrambler state word missing")
            if self.state is not None and self.state != line & MASK58:
                raise ValueError("scrambler state mismatch")
            self.state = line & MASK58
            clear = line
            self.crc = crc32_update(self.crc, clear & ~MASK58)
        else:
            if self.state is None:
                raise ValueError("no scrambler state yet")
            clear, _ = scramble(self.state, line)
            if kind == KIND_SKIP and clear != SKIP_WORD:
                raise ValueError("skip word missing")
            if kind == KIND_DIAG:
                if clear >> 58 != DIAG_TYPE:
                    raise ValueError("diagnostic word missing")
                crc = crc32_update(self.crc, clear & ~0xFFFF_FFFF)
                if clear & 0xFFFF_FFFF != ~crc & 0xFFFF_FFFF:
                    raise ValueError("CRC32 mismatch")
                self.announced_mask = (clear >> (58 - self.num_lanes)) & ((1 << self.num_lanes) - 1)
            else:
                self.crc = crc32_update(self.crc, clear)
        if self.state is not None:
            self.state = scramble(self.state, 0)[1]
        self.position = (self.position + 1) % self.mfl
        return kind, header, clear


def check_idle_stream(rows, cal_len, xoff):
    """Check CRC24 and calendar continuity of a stream of idle control words.

    rows holds the payload words of the enabled lanes, row by row in lane
    order. Returns the number of control words checked.
    """
    position = 0
    count = 0
    for row in rows:
        for word in row:
            if word >> 62 != 0b10:
                raise ValueError("payload slot of an idle link is not an idle control word")
            expected = control_word(0, 0, 0, position, cal_len, xoff, 0, 0xFF_FFFF)
            if word != expected:
                raise ValueError("control word %016x, expected %016x" % (word, expected))
            position = (position + CAL_ENTRIES_PER_WORD) % cal_len
            count += 1
    return count
