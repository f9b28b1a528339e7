"""Valemount-DES reference model"""

MARKER = 0x1ACFFC1D
FRAME_WORDS = 134
CODEWORD_WORDS = 33
PAYLOAD_WORDS = 128
LINE_WORDS_MAX = 1024

TYPE_FILL = 0
TYPE_VIDEO = 1
TYPE_RESPONSE = 2
TYPE_GPIO = 3

COUNTER_NAMES = [
    "frames", "header_errors", "sequence_gaps", "locks",
    "codewords_corrected", "symbols_corrected", "codewords_uncorrectable",
    "pointer_mismatches", "packets_dropped", "lines_committed",
    "lines_dropped_error", "lines_dropped_overflow", "responses_dropped",
    "slots_granted", "slots_missed", "command_frames",
]

# GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
GF_POLY = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256


def _build_tables():
    value = 1
    for i in range(255):
        GF_EXP[i] = value
        GF_LOG[value] = i
        value <<= 1
        if value & 0x100:
            value ^= GF_POLY
    for i in range(255, 512):
        GF_EXP[i] = GF_EXP[i - 255]


_build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


# Reed-Solomon RS(132,128), generator roots alpha^0 .. alpha^3
RS_N = 132
RS_K = 128


def _generator():
    poly = [1]
    for j in range(4):
        root = GF_EXP[j]
        product = [0] * (len(poly) + 1)
        for i, coefficient in enumerate(poly):
            product[i] ^= coefficient
            product[i + 1] ^= gf_mul(coefficient, root)
        poly = product
    return poly


RS_GENERATOR = _generator()


def rs_encode(data):
    """Return the 132 symbols, data first, parity last (highest degree first)."""
    if len(data) != RS_K:
        raise ValueError("RS data must be 128 symbols")
    remainder = [0, 0, 0, 0]
    for symbol in data:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(4):
                remainder[i] ^= gf_mul(feedback, RS_GENERATOR[i + 1])
    return list(data) + remainder


def rs_syndromes(received):
    syndromes = []
    for j in range(4):
        root = GF_EXP[j]
        value = 0
        for symbol in received:
            value = gf_mul(value, root) ^ symbol
        syndromes.append(value)
    return syndromes


def _locator_position(x_value):
    """Symbol index (0 = first sent) of locator X = alpha^degree, or None."""
    degree = GF_LOG[x_value]
    if degree > RS_N - 1:
        return None
    return RS_N - 1 - degree


def rs_decode(received):
    """Return (corrected symbols, symbols corrected, uncorrectable)."""
    s0, s1, s2, s3 = rs_syndromes(received)
    if s0 == 0 and s1 == 0 and s2 == 0 and s3 == 0:
        return list(received), 0, False
    corrected = list(received)
    determinant = gf_mul(s1, s1) ^ gf_mul(s0, s2)

    # single error
    if determinant == 0:
        if s0 == 0 or s1 == 0:
            return list(received), 0, True
        x_value = gf_div(s1, s0)
        if gf_mul(s1, x_value) != s2 or gf_mul(s2, x_value) != s3:
            return list(received), 0, True
        position = _locator_position(x_value)
        if position is None:
            return list(received), 0, True
        corrected[position] ^= s0
        return corrected, 1, False

    # two errors, X^2 + sigma1 X + sigma2 = 0
    sigma1 = gf_div(gf_mul(s2, s1) ^ gf_mul(s0, s3), determinant)
    sigma2 = gf_div(gf_mul(s1, s3) ^ gf_mul(s2, s2), determinant)
    if sigma2 == 0:
        return list(received), 0, True
    roots = []
    for degree in range(RS_N):
        x_value = GF_EXP[degree]
        if gf_mul(x_value, x_value) ^ gf_mul(sigma1, x_value) ^ sigma2 == 0:
            roots.append(x_value)
    if len(roots) != 2:
        return list(received), 0, True
    x1, x2 = roots
    e1 = gf_div(s1 ^ gf_mul(s0, x2), x1 ^ x2)
    e2 = s0 ^ e1
    corrected[_locator_position(x1)] ^= e1
    corrected[_locator_position(x2)] ^= e2
    return corrected, 2, False


def words_to_symbols(words):
    symbols = []
    for word in words:
        symbols += [(word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]
    return symbols


def symbols_to_words(symbols):
    words = []
    for i in range(0, len(symbols), 4):
        words.append((symbols[i] << 24) | (symbols[i + 1] << 16) | (symbols[i + 2] << 8) | symbols[i + 3])
    return words


def encode_codeword(payload_words):
    return symbols_to_words(rs_encode(words_to_symbols(payload_words)))


def decode_codeword(words):
    corrected, count, bad = rs_decode(words_to_symbols(words))
    return symbols_to_words(corrected)[:32], count, bad


# CRCs, most significant bit first
def crc8(data_bytes, poly=0x07, init=0x00):
    crc = init
    for byte in data_bytes:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ poly) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def crc16(data_bytes, poly=0x1021, init=0xFFFF):
    crc = init
    for byte in data_bytes:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ poly) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc


def header_word(grant, sequence, first_header):
    upper = ((grant & 1) << 23) | ((sequence & 0x7FFF) << 8) | (first_header & 0xFF)
    check = crc8([(upper >> 16) & 0xFF, (upper >> 8) & 0xFF, upper & 0xFF])
    return (upper << 8) | check


def header_fields(word):
    upper = word >> 8
    good = crc8([(upper >> 16) & 0xFF, (upper >> 8) & 0xFF, upper & 0xFF]) == (word & 0xFF)
    return good, (word >> 31) & 1, (word >> 16) & 0x7FFF, (word >> 8) & 0xFF


def packet_header(kind, channel=0, line_start=0, line_end=0, frame_start=0, length=0):
    return ((kind & 0xF) << 28) | ((channel & 3) << 26) | ((line_start & 1) << 25) | \
        ((line_end & 1) << 24) | ((frame_start & 1) << 23) | (length & 0xFFF)


def packet_fields(word):
    return {
        "type": (word >> 28) & 0xF,
        "channel": (word >> 26) & 3,
        "line_start": (word >> 25) & 1,
        "line_end": (word >> 24) & 1,
        "frame_start": (word >> 23) & 1,
        "length": word & 0xFFF,
    }


# back channel
BACK_TYPE_COMMAND = 0x01
BACK_TYPE_GPIO = 0x02


def back_frame(frame_type, payload):
    body = [frame_type] + [(payload >> (56 - 8 * i)) & 0xFF for i in range(8)]
    check = crc16(body)
    return [0x7E] + body + [check >> 8, check & 0xFF]


def gpio_payload(value, mask):
    return ((value & 0xFF) << 56) | ((mask & 0xFF) << 48)


def command_entry(cmd_high, cmd_low):
    return ((cmd_high & 0xFFFFFFFF) << 32) | (cmd_low & 0xFFFFFFFF)


# AXI beats of a committed line
def line_beats(channel, frame_start, words):
    beats = []
    count = (len(words) + 1) // 2
    for k in range(count):
        even = words[2 * k]
        odd_present = 2 * k + 1 < len(words)
        odd = words[2 * k + 1] if odd_present else 0
        beats.append({
            "tdata": (odd << 32) | even,
            "tkeep": 0xFF if odd_present else 0x0F,
            "tlast": int(k == count - 1),
            "tuser": int(k == 0 and frame_start),
            "tdest": channel,
        })
    return beats


# register map: offset, name, access, reset value, writable bits
REGISTERS = [
    (0x000, "ID", "RO", 0x56440100, 0x00000000),
    (0x004, "CONFIG", "RW", 0x0000000F, 0x0000000F),
    (0x008, "CLOCK_GATE", "RW", 0x00000000, 0x000001FF),
    (0x00C, "STATUS", "RO", 0x00000000, 0x00000000),
    (0x010, "CMD_LOW", "RW", 0x00000000, 0xFFFFFFFF),
    (0x014, "CMD_HIGH", "WO", 0x00000000, 0xFFFFFFFF),
    (0x018, "RESPONSE", "RO", 0x00000000, 0x00000000),
    (0x01C, "SNAPSHOT", "WO", 0x00000000, 0xFFFFFFFF),
] + [(0x040 + 4 * i, "COUNTER%d" % i, "RO", 0, 0) for i in range(16)] + [
    (0x080, "CORE_STATUS", "RO", 0x00000000, 0x00000000),
    (0x084, "CAMERA_GPIO", "RO", 0x00000000, 0x00000000),
]


def register_response(offset, size, write, core_in_reset=False):
    """Return 'OKAY' or 'ERROR' for one AHB transfer."""
    entry = [r for r in REGISTERS if r[0] == offset]
    if size != 2 or offset & 3 or not entry:
        return "ERROR"
    _, name, access, _, _ = entry[0]
    if write and access == "RO":
        return "ERROR"
    core_bound = (write and name in ("CONFIG", "CLOCK_GATE", "CMD_HIGH", "SNAPSHOT")) or \
        (not write and name == "RESPONSE")
    if core_bound and core_in_reset:
        return "ERROR"
    return "OKAY"


# rx aligner over the bit stream
def bits_of(words):
    return "".join(format(w, "032b") for w in words)


MARKER_BITS = format(MARKER, "032b")


def word_at(bits, position):
    return int(bits[position:position + 32], 2)


def align(bits, true_positions=()):
    """Return the frames delivered: list of (marker position, lock_start, header, 132 words).

    Hunting resumes at the raw word after the one that saw a miss, and that
    depends on the bit offset, so the stream must hold no marker in the 64
    bits after a miss. The check below enforces that.
    """
    frames = []
    frame_bits = FRAME_WORDS * 32
    position = 0
    state = "hunt"
    seen = 0
    misses = 0
    expected = 0
    lock_start = False
    length = len(bits)
    while True:
        if state == "hunt":
            found = bits.find(MARKER_BITS, position)
            if found < 0:
                return frames
            state = "verify"
            seen = 1
            expected = found + frame_bits
            continue
        if expected + frame_bits > length:
            return frames
        hit = bits[expected:expected + 32] == MARKER_BITS
        if state == "verify":
            if hit:
                seen += 1
                if seen == 3:
                    state = "lock"
                    misses = 0
                    lock_start = True
                    frames.append(_frame_at(bits, expected, lock_start))
                    lock_start = False
                expected += frame_bits
                continue
            _check_miss_window(bits, expected)
            state = "hunt"
            position = expected + 64
            continue
        if hit:
            misses = 0
        else:
            misses += 1
            if misses == 4:
                _check_miss_window(bits, expected)
                state = "hunt"
                position = expected + 64
                continue
        frames.append(_frame_at(bits, expected, False))
        expected += frame_bits


def _check_miss_window(bits, expected):
    window = bits[expected + 1:expected + 64 + 31]
    if MARKER_BITS in window:
        raise ValueError("marker within 64 bits after a miss at bit %d" % expected)


def _frame_at(bits, position, lock_start):
    words = [word_at(bits, position + 32 * (i + 1)) for i in range(FRAME_WORDS - 1)]
    return {"position": position, "lock_start": lock_start, "header": words[0], "codewords": words[1:]}


def false_markers(bits, true_positions):
    """Positions of marker patterns that are not true frame starts."""
    result = []
    start = 0
    true_set = set(true_positions)
    while True:
        found = bits.find(MARKER_BITS, start)
        if found < 0:
            return result
        if found not in true_set:
            result.append(found)
        start = found + 1


# line buffers and output port, with TREADY either high (drained at once) or held low
MODE_READY = 0
MODE_HELD = 1
MODE_PATTERN = 2


class LineBuffers:
    """Entries are freed when read. prefetch is the number of entries the output
    port reads ahead of a held TREADY, so that a case can be built whose outcome
    does not depend on it."""

    def __init__(self, prefetch=0):
        self.prefetch = prefetch
        self.mode = MODE_READY
        self.used = [0, 0, 0, 0]
        self.queue = [[], [], [], []]
        self.open = [None, None, None, None]
        self.output = []
        self.overflows = 0
        self.committed = 0
        self.current = None
        self.last_granted = 3
        self.segment = 0

    def line_start(self, channel, frame_start):
        self.open[channel] = {"frame_start": frame_start, "words": [], "entries": 0, "dropped": False}

    def line_word(self, channel, word):
        line = self.open[channel]
        if line["dropped"]:
            return
        if len(line["words"]) % 2 == 0:
            if self.used[channel] == 512:
                line["dropped"] = True
                self.overflows += 1
                self.used[channel] -= line["entries"]
                return
            self.used[channel] += 1
            line["entries"] += 1
        line["words"].append(word)

    def line_abort(self, channel):
        """Return True when the buffer still held the line, which a drop for room has not."""
        line = self.open[channel]
        self.open[channel] = None
        if line["dropped"]:
            return False
        self.used[channel] -= line["entries"]
        return True

    def line_end(self, channel):
        """Return 'committed', 'overflow' or 'empty'."""
        line = self.open[channel]
        self.open[channel] = None
        if line["dropped"]:
            return "overflow"
        if not line["words"]:
            return "empty"
        if len(line["words"]) > LINE_WORDS_MAX:
            raise ValueError("line longer than 1024 words")
        if len(self.queue[channel]) == 4:
            self.overflows += 1
            self.used[channel] -= line["entries"]
            return "overflow"
        self.committed += 1
        record = [channel, line["frame_start"], line["words"], line["entries"], 0]
        if self.mode == MODE_HELD:
            if len(line["words"]) < 10:
                raise ValueError("held line shorter than 10 words")
            self.queue[channel].append(record)
            if self.current is None:
                self._grant()
        else:
            self.used[channel] -= line["entries"]
            self.output.append((channel, line["frame_start"], line["words"], self.segment, 0))
        return "committed"

    def _grant(self):
        for step in range(1, 5):
            channel = (self.last_granted + step) % 4
            if self.queue[channel]:
                self.current = self.queue[channel][0]
                self.last_granted = channel
                freed = min(self.prefetch, self.current[3])
                self.used[channel] -= freed
                self.current[4] = freed
                return

    def drain(self):
        """Send every queued line, as when TREADY rises after a held segment."""
        while self.current is not None:
            channel, frame_start, words, entries, freed = self.current
            self.queue[channel].pop(0)
            self.used[channel] -= entries - freed
            self.output.append((channel, frame_start, words, self.segment, 1))
            self.current = None
            self._grant()
        self.segment += 1

    def output_count(self):
        counts = [0, 0, 0, 0]
        for line in self.output:
            counts[line[0]] += 1
        return counts


# packet demux and decoder counters
class Receiver:
    def __init__(self, buffers, channel_enable=0xF):
        self.buffers = buffers
        self.counters = [0] * 16
        self.in_step = False
        self.waiting_next_frame = True
        self.previous_sequence = None
        self.packet = None
        self.open_lines = set()
        self.responses = []
        self.camera_gpio = 0
        self.channel_enable = channel_enable
        self.skip_words = 0

    def _restart(self):
        if self.packet is not None:
            self.counters[8] += 1
        self.packet = None
        for channel in sorted(self.open_lines):
            self._drop_line(channel)
        self.in_step = False

    def _drop_line(self, channel):
        self.open_lines.discard(channel)
        if self.buffers.line_abort(channel):
            self.counters[10] += 1

    def _resume(self, first_header):
        if first_header == 255:
            self.in_step = False
            self.waiting_next_frame = True
            return
        self.in_step = True
        self.waiting_next_frame = False
        self.skip_words = first_header

    def _expected_pointer(self):
        if self.packet is None:
            return 0
        remaining = self.packet["remaining"]
        return remaining if remaining < PAYLOAD_WORDS else 255

    def frame(self, delivered):
        """Take one delivered frame; return True when it grants a slot."""
        good, grant, sequence, first_header = header_fields(delivered["header"])
        if first_header > 127:
            first_header = 255
        slot = False
        if not good:
            self.counters[1] += 1
            self._restart()
            self.waiting_next_frame = True
        else:
            self.counters[0] += 1
            slot = bool(grant)
            gap = self.previous_sequence is not None and sequence != (self.previous_sequence + 1) & 0x7FFF
            if delivered["lock_start"]:
                self.counters[3] += 1
                self._restart()
                self._resume(first_header)
            elif gap:
                self.counters[2] += 1
                self._restart()
                self._resume(first_header)
            elif self.in_step and not self.waiting_next_frame:
                if first_header != self._expected_pointer():
                    self.counters[7] += 1
                    self._restart()
                    self._resume(first_header)
                else:
                    self.skip_words = 0
            else:
                self._resume(first_header)
            self.previous_sequence = sequence
        for c in range(delivered.get("codeword_count", 4)):
            words = delivered["codewords"][33 * c:33 * (c + 1)]
            data, count, bad = decode_codeword(words)
            if bad:
                self.counters[6] += 1
                self._restart()
                self.waiting_next_frame = True
                continue
            if count:
                self.counters[4] += 1
                self.counters[5] += count
            for i, word in enumerate(data):
                self._payload_word(word, 32 * c + i)
        self.skip_words = 0
        return slot

    def fwd_reset(self):
        """Restart as for a loss of lock; the partial frame is discarded."""
        self._restart()
        self.waiting_next_frame = True

    def _payload_word(self, word, index):
        if not self.in_step or self.waiting_next_frame:
            return
        if index < self.skip_words:
            return
        if self.packet is None:
            self._packet_header(word)
            return
        packet = self.packet
        kind = packet["type"]
        if kind == TYPE_VIDEO and packet["active"]:
            self.buffers.line_word(packet["channel"], word)
        elif kind == TYPE_RESPONSE:
            self.responses.append(word)
        elif kind == TYPE_GPIO:
            self.camera_gpio = word
        packet["remaining"] -= 1
        if packet["remaining"] == 0:
            self._packet_end()

    def _packet_header(self, word):
        fields = packet_fields(word)
        fields["remaining"] = fields["length"]
        fields["active"] = False
        channel = fields["channel"]
        enabled = (self.channel_enable >> channel) & 1
        if fields["type"] == TYPE_VIDEO and not enabled and channel in self.open_lines:
            self._drop_line(channel)
        if fields["type"] == TYPE_VIDEO and enabled:
            if fields["line_start"] and channel in self.open_lines:
                self._drop_line(channel)
            if fields["line_start"]:
                self.open_lines.add(channel)
                self.buffers.line_start(channel, fields["frame_start"])
            fields["active"] = channel in self.open_lines
        self.packet = fields
        if fields["remaining"] == 0:
            self._packet_end()

    def _packet_end(self):
        packet = self.packet
        self.packet = None
        if packet["type"] == TYPE_VIDEO and packet["active"] and packet["line_end"]:
            channel = packet["channel"]
            self.open_lines.discard(channel)
            result = self.buffers.line_end(channel)
            if result == "empty":
                self.counters[10] += 1
            elif result == "committed":
                self.counters[9] += 1
