"""Forward link stream builder"""

import random

import valemount_model as vm

FLAG_HEADER = 0x01
FLAG_SLOT = 0x02
FLAG_QUIET = 0x04
FLAG_END = 0x20
FLAG_CHECK = 0x40
FLAG_INSERT = 0x80
CHECK_FWD_RESET = 0x10000

MODE_READY = vm.MODE_READY
MODE_HELD = vm.MODE_HELD
MODE_PATTERN = vm.MODE_PATTERN


class Payload:
    """Packet stream, cut into frames of 128 payload words later."""

    def __init__(self, rng):
        self.rng = rng
        self.words = []
        self.headers = []
        self.line_count = [0, 0, 0, 0]
        self.packets = []

    def packet(self, kind, data=(), channel=0, line_start=0, line_end=0, frame_start=0):
        self.headers.append(len(self.words))
        self.packets.append((len(self.words), kind, channel, len(data)))
        self.words.append(vm.packet_header(kind, channel, line_start, line_end, frame_start, len(data)))
        self.words.extend(data)

    def fill(self, count):
        """Add fill packets that cover exactly count words."""
        while count > 0:
            length = min(count - 1, 4095)
            self.packet(vm.TYPE_FILL, [self.rng.getrandbits(32) for _ in range(length)])
            count -= length + 1

    def fill_to(self, position):
        if position < len(self.words):
            raise ValueError("payload already past %d" % position)
        self.fill(position - len(self.words))

    def fill_to_frame(self):
        self.fill_to(-(-len(self.words) // vm.PAYLOAD_WORDS) * vm.PAYLOAD_WORDS)

    def line_words(self, channel, count):
        number = self.line_count[channel]
        self.line_count[channel] += 1
        first = 0x5A000000 | (channel << 20) | (number & 0xFFFFF)
        return [first] + [self.rng.getrandbits(32) for _ in range(count - 1)]

    def video_line(self, channel, count, frame_start=0, packet_words=(64, 320), between=None):
        words = self.line_words(channel, count)
        sizes = []
        remaining = count
        while remaining:
            size = min(remaining, self.rng.randint(*packet_words))
            sizes.append(size)
            remaining -= size
        offset = 0
        for i, size in enumerate(sizes):
            self.packet(vm.TYPE_VIDEO, words[offset:offset + size], channel,
                        line_start=int(i == 0), line_end=int(i == len(sizes) - 1),
                        frame_start=frame_start if i == 0 else 0)
            offset += size
            if between is not None and i != len(sizes) - 1:
                between(self)
        return words

    def response(self, count=1):
        self.packet(vm.TYPE_RESPONSE, [self.rng.getrandbits(32) for _ in range(count)])

    def gpio(self, count=1):
        self.packet(vm.TYPE_GPIO, [self.rng.getrandbits(32) for _ in range(count)])

    def frame_of(self, position):
        return position // vm.PAYLOAD_WORDS

    def first_header(self, frame):
        low = frame * vm.PAYLOAD_WORDS
        for position in self.headers:
            if low <= position < low + vm.PAYLOAD_WORDS:
                return position - low
        return 255


def random_errors(rng, count):
    positions = rng.sample(range(vm.RS_N), count)
    return [(p, rng.randint(1, 255)) for p in positions]


def apply_errors(words, errors):
    symbols = vm.words_to_symbols(words)
    for position, value in errors:
        symbols[position] ^= value
    return vm.symbols_to_words(symbols)


class Stream:
    """Frames of one payload stream with per-frame changes, plus the model's outcome."""

    def __init__(self, payload, rng, first_sequence=0x7FFF, grant=lambda f: 1, idle_words=4,
                 loop=False, error_policy=None, response_drain="checkpoint"):
        self.payload = payload
        self.rng = rng
        self.first_sequence = first_sequence
        self.grant = grant
        self.idle_words = 0 if loop else idle_words
        self.loop = loop
        self.error_policy = error_policy
        self.changes = {}
        self.response_drain = response_drain

    def change(self, frame, **items):
        self.changes.setdefault(frame, {}).update(items)

    def build(self):
        if len(self.payload.words) % vm.PAYLOAD_WORDS:
            raise ValueError("payload does not fill its last frame")
        frame_count = len(self.payload.words) // vm.PAYLOAD_WORDS
        entries = [(0, 0)] * self.idle_words
        bit_chunks = ["0" * 32 * self.idle_words]
        bit_length = 32 * self.idle_words
        marker_positions = []
        header_entries = {}
        codeword_errors = {}
        reset_points = {}
        sequence = self.first_sequence
        for f in range(frame_count):
            change = self.changes.get(f, {})
            for _ in range(change.get("insert_words", 0)):
                garbage = self.rng.getrandbits(32)
                entries.append((0, garbage))
                bit_chunks.append(format(garbage, "032b"))
                bit_length += 32
            if "insert_bits" in change:
                count = change["insert_bits"]
                entries.append((FLAG_INSERT, count))
                bit_chunks.append("0" * count)
                bit_length += count
            sequence = (sequence + change.get("sequence_jump", 0)) & 0x7FFF
            marker = vm.MARKER ^ change.get("marker_xor", 0)
            marker_positions.append(bit_length)
            entries.append((0, marker))
            if "check" in change and "reset_after_codeword" not in change:
                entries.append((FLAG_CHECK, change["check"]))
            first_header = change.get("first_header", self.payload.first_header(f))
            header = vm.header_word(change.get("grant", self.grant(f)), sequence, first_header)
            header ^= change.get("header_xor", 0)
            header_entries[f] = len(entries)
            entries.append((FLAG_HEADER, header))
            words = []
            for c in range(4):
                data = self.payload.words[(4 * f + c) * 32:(4 * f + c + 1) * 32]
                codeword = vm.encode_codeword(data)
                errors = change.get("errors", {}).get(c)
                if errors is None and self.error_policy is not None:
                    errors = self.error_policy(f, c)
                if errors:
                    codeword = apply_errors(codeword, errors)
                    codeword_errors[(f, c)] = errors
                words += codeword
            if "reset_after_codeword" in change:
                # The pause comes one word into the next codeword, so that the
                # codeword before it is complete at every bit offset.
                count = change["reset_after_codeword"] + 1
                cut = count * vm.CODEWORD_WORDS + 1
                entries += [(0, w) for w in words[:cut]]
                entries.append((FLAG_CHECK, change["check"] | CHECK_FWD_RESET))
                entries += [(0, w) for w in words[cut:]]
                reset_points[f] = (bit_length + 32 * (2 + cut), count)
            else:
                entries += [(0, w) for w in words]
            bit_chunks.append(vm.bits_of([marker, header] + words))
            bit_length += 32 * vm.FRAME_WORDS
            sequence = (sequence + 1) & 0x7FFF
        if not self.loop:
            entries.append((0, vm.MARKER))
            bit_chunks.append(vm.MARKER_BITS)
            marker_positions.append(bit_length)
        entries.append((FLAG_END, 0))
        bits = "".join(bit_chunks)
        scan = bits + bits[:96] if self.loop else bits
        wanted = [p for p, f in zip(marker_positions, range(len(marker_positions)))
                  if f >= frame_count or "marker_xor" not in self.changes.get(f, {})]
        if self.loop:
            wanted.append(len(bits) + marker_positions[0])
        stray = vm.false_markers(scan, wanted)
        if stray:
            raise ValueError("stray marker pattern at bits %s" % stray[:4])
        self.entries = entries
        self.bits = bits
        self.marker_positions = marker_positions
        self.header_entries = header_entries
        self.frame_count = frame_count
        self.reset_points = reset_points
        return self

    def deliver(self):
        """Frames as the aligner delivers them, with fwd resets at paused checkpoints."""
        delivered = []
        start = 0
        for f in sorted(self.reset_points):
            position, count = self.reset_points[f]
            part = vm.align(self.bits[start:position])
            for frame in part:
                frame["position"] += start
            if not part or part[-1]["position"] != self.marker_positions[f - 1]:
                raise ValueError("fwd reset point at frame %d is not in lock" % f)
            delivered += part
            words = [vm.word_at(self.bits, self.marker_positions[f] + 32 * (i + 1)) for i in range(vm.FRAME_WORDS - 1)]
            delivered.append({"position": self.marker_positions[f], "lock_start": False, "header": words[0],
                              "codewords": words[1:], "codeword_count": count})
            delivered.append({"position": position, "reset": True})
            start = position
        tail = vm.align(self.bits[start:])
        for frame in tail:
            frame["position"] += start
        return delivered + tail

    def run_model(self, channel_enable=0xF, prefetch=0):
        """Return the expected outcome of one pass; marks slots and quiet headers."""
        delivered = self.deliver()
        frame_at = {p: f for f, p in enumerate(self.marker_positions)}
        buffers = vm.LineBuffers(prefetch)
        receiver = vm.Receiver(buffers, channel_enable)
        checks = []
        slots = 0
        index = 0
        responses_kept = []
        responses_since = []
        dropped_since_snapshot = 0
        quiet_headers = set()
        for f in range(self.frame_count + 1):
            position = self.marker_positions[f] if f < len(self.marker_positions) else len(self.bits)
            if f in self.reset_points:
                position = self.reset_points[f][0] + 1
            while index < len(delivered) and delivered[index]["position"] < position:
                frame = delivered[index]
                if frame.get("reset"):
                    receiver.fwd_reset()
                    index += 1
                    continue
                if frame["position"] + 32 * vm.FRAME_WORDS > position and "codeword_count" not in frame and \
                        "check" in self.changes.get(f, {}):
                    raise ValueError("checkpoint inside a misaligned frame")
                if frame["position"] not in frame_at:
                    good = vm.header_fields(frame["header"])[0]
                    if good:
                        raise ValueError("misaligned frame with a good header")
                before = len(receiver.responses)
                if receiver.frame(frame):
                    slots += 1
                    source = frame_at[frame["position"]]
                    entry = self.header_entries[source]
                    flags, word = self.entries[entry]
                    self.entries[entry] = (flags | FLAG_SLOT, word)
                new_responses = receiver.responses[before:]
                for word in new_responses:
                    if self.response_drain == "continuous" or len(responses_since) < 8:
                        responses_since.append(word)
                        responses_kept.append(word)
                    else:
                        receiver.counters[12] += 1
                        dropped_since_snapshot += 1
                index += 1
            if f < self.frame_count and receiver.packet is None and not receiver.open_lines and \
                    receiver.in_step and not receiver.waiting_next_frame:
                quiet_headers.add(f)
            change = self.changes.get(f, {})
            if "check" in change or f == self.frame_count:
                check = change.get("check", 0xFF) if f < self.frame_count else 0xFF
                buffers.drain()
                receiver.counters[11] = buffers.overflows
                receiver.counters[13] = slots
                checks.append({
                    "index": check & 0xFF,
                    "counters": list(receiver.counters),
                    "core_status": int(receiver.in_step and not receiver.waiting_next_frame) |
                    (int(dropped_since_snapshot > 0) << 1),
                    "camera_gpio": receiver.camera_gpio,
                    "responses": list(responses_since),
                    "lines": buffers.output_count(),
                })
                responses_since = []
                dropped_since_snapshot = 0
                receiver.channel_enable = (check >> 12) & 0xF if f < self.frame_count else 0xF
                buffers.mode = (check >> 8) & 0xF
        for f in quiet_headers:
            entry = self.header_entries[f]
            flags, word = self.entries[entry]
            self.entries[entry] = (flags | FLAG_QUIET, word)
        return {
            "lines": buffers.output,
            "responses": responses_kept,
            "checks": checks,
            "slots": slots,
            "final": checks[-1],
        }


def write_hex(path, lines, title):
    with open(path, "w") as handle:
        handle.write("// %s\n" % title)
        for line in lines:
            handle.write(line + "\n")


def write_stream(directory, name, stream, outcome, generator):
    title = "Generated by %s, do not edit" % generator
    write_hex("%s/%s_link.hex" % (directory, name),
              ["%02x%08x" % (flags, word) for flags, word in stream.entries], title)
    lines = ["%08x" % len(outcome["lines"])]
    for channel, frame_start, words, segment, ordered in outcome["lines"]:
        lines.append("%08x" % ((ordered << 31) | (segment << 16) | (channel << 12) | (frame_start << 11) | len(words)))
        lines += ["%08x" % w for w in words]
    write_hex("%s/%s_lines.hex" % (directory, name), lines, title)
    expect = []
    for check in outcome["checks"]:
        expect.append("%08x" % check["index"])
        expect += ["%08x" % c for c in check["counters"]]
        expect.append("%08x" % check["core_status"])
        expect.append("%08x" % check["camera_gpio"])
        expect += ["%08x" % n for n in check["lines"]]
        expect.append("%08x" % len(check["responses"]))
        expect += ["%08x" % w for w in check["responses"]]
    write_hex("%s/%s_expect.hex" % (directory, name), expect, title)
