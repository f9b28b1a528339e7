#!/usr/bin/env python3
"""Test case generator"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import valemount_model as vm  # noqa: E402
import link_builder as lb  # noqa: E402

GENERATOR = "model/gen_cases.py"
FRAME = vm.PAYLOAD_WORDS


def check_word(index, mode=lb.MODE_READY, enable=0xF):
    return index | (mode << 8) | (enable << 12)


def checked_case(seed, **options):
    """Start a case with two frames of fill; return its random source, payload, stream, checkpoint count
    and checkpoint maker."""
    rng = random.Random(seed)
    payload = lb.Payload(rng)
    stream = lb.Stream(payload, rng, **options)
    payload.fill(2 * FRAME)
    checkpoint = [0]

    def check_here(mode=lb.MODE_READY, enable=0xF):
        payload.fill_to_frame()
        frame = len(payload.words) // FRAME
        checkpoint[0] += 1
        stream.change(frame, check=check_word(checkpoint[0], mode, enable))
        return frame

    return rng, payload, stream, checkpoint, check_here


def close_case(payload, length):
    """Close a case with one clean line on every channel and a frame of fill after the last check."""
    for channel in range(4):
        payload.video_line(channel, length + channel)
    payload.fill_to_frame()
    payload.fill(FRAME)


def pick_errors(rng, count, flagged):
    """Random error pattern of count symbols whose decode is flagged or not."""
    zero = [0] * vm.RS_N
    while True:
        errors = lb.random_errors(rng, count)
        received = list(zero)
        for position, value in errors:
            received[position] ^= value
        _, _, bad = vm.rs_decode(received)
        if bad == flagged:
            return errors


def codeword_of(position):
    return position // FRAME, (position % FRAME) // 32


def light_errors(rng):
    def policy(frame, codeword):
        count = rng.choice((0, 1, 1, 2, 2))
        return lb.random_errors(rng, count) if count else None
    return policy


# workload: four channels of 1,920-pixel lines at the full link rate
def build_workload(seed):
    rng = random.Random(seed)
    payload = lb.Payload(rng)
    payload.fill(2 * FRAME)

    def between(p):
        draw = rng.random()
        if draw < 0.25:
            p.response(rng.randint(1, 2))
        elif draw < 0.4:
            p.gpio(1)

    for round_number in range(3):
        for channel in range(4):
            payload.video_line(channel, 960, frame_start=int(round_number != 1),
                               packet_words=(150, 400), between=between)
    payload.fill_to_frame()
    stream = lb.Stream(payload, rng, error_policy=light_errors(rng), response_drain="continuous")
    return stream.build()


# errors: every restart rule, decoder outcome and aligner case
def build_errors(seed):
    rng, payload, stream, checkpoint, check_here = checked_case(seed, grant=lambda f: f % 2)

    # clean lines, short and long, odd and even
    payload.video_line(0, 100, frame_start=1)
    payload.response(2)
    payload.video_line(1, 57)
    payload.gpio(2)
    payload.video_line(2, 1)
    payload.video_line(3, 1024, frame_start=1, packet_words=(200, 300))
    payload.packet(vm.TYPE_FILL, [])
    payload.packet(7, [rng.getrandbits(32) for _ in range(9)])
    check_here()

    # zero-word line, repeated line start, continuation without a line start
    payload.packet(vm.TYPE_VIDEO, [], 0, line_start=1, line_end=1)
    payload.packet(vm.TYPE_VIDEO, payload.line_words(1, 30), 1, line_start=1)
    payload.video_line(1, 40)
    payload.packet(vm.TYPE_VIDEO, payload.line_words(3, 12), 3, line_end=1)
    payload.video_line(2, 31, frame_start=1)
    check_here()

    # correctable errors, parity symbols included
    start = len(payload.words)
    for channel in range(4):
        payload.video_line(channel, 150 + channel)
    payload.fill_to_frame()
    for frame in range(start // FRAME, len(payload.words) // FRAME):
        stream.change(frame, errors={
            0: [(0, 0x55)], 1: [(131, 0x01), (7, 0xFE)],
            2: pick_errors(rng, 2, False), 3: [(128, 0x80), (130, 0x3C)]})
    check_here()

    # uncorrectable codeword inside an open line
    payload.video_line(0, 20)
    packet_start = len(payload.words)
    payload.video_line(1, 300, packet_words=(300, 300))
    frame, codeword = codeword_of(packet_start + 150)
    stream.change(frame, errors={codeword: pick_errors(rng, 3, True)})
    payload.video_line(2, 64)
    check_here()

    # three-symbol errors that decode to another codeword, inside pixel words
    packet_start = len(payload.words)
    payload.video_line(3, 400, packet_words=(400, 400))
    frame, codeword = codeword_of(packet_start + 100)
    stream.change(frame, errors={codeword: pick_errors(rng, 3, False)})
    frame, codeword = codeword_of(packet_start + 250)
    stream.change(frame, errors={codeword: pick_errors(rng, 5, True)})
    payload.video_line(0, 33)
    check_here()

    # uncorrectable codeword holding a packet header between video packets
    payload.video_line(0, 10)
    payload.packet(vm.TYPE_VIDEO, payload.line_words(2, 120), 2, line_start=1)
    header_position = len(payload.words)
    payload.response(1)
    payload.packet(vm.TYPE_VIDEO, [rng.getrandbits(32) for _ in range(200)], 2, line_end=1)
    frame, codeword = codeword_of(header_position)
    stream.change(frame, errors={codeword: pick_errors(rng, 4, True)})
    payload.video_line(1, 50)
    check_here()

    # corrupted header word while a line is open across the frame boundary
    payload.fill_to(len(payload.words) + 60)
    payload.video_line(3, 140, packet_words=(140, 140))
    frame = len(payload.words) // FRAME
    stream.change(frame - 0, header_xor=0x00040000)
    payload.video_line(0, 70)
    check_here()

    # sequence gap with a line open
    payload.fill_to(len(payload.words) + 80)
    payload.video_line(1, 100, packet_words=(100, 100))
    frame = len(payload.words) // FRAME
    stream.change(frame, sequence_jump=3)
    payload.video_line(2, 44)
    check_here()

    # pointer mismatch: the pointer names a later header, then a pointer of 255
    payload.fill_to(len(payload.words) + 100)
    payload.video_line(0, 60, packet_words=(60, 60))
    payload.gpio(1)
    frame = len(payload.words) // FRAME
    second = None
    payload.video_line(3, 20)
    for position in payload.headers:
        if position // FRAME == frame and position % FRAME > payload.first_header(frame):
            second = position % FRAME
            break
    stream.change(frame, first_header=second)
    payload.video_line(1, 90)
    payload.fill_to(len(payload.words) + 50)
    payload.video_line(2, 100, packet_words=(100, 100))
    frame = len(payload.words) // FRAME
    stream.change(frame, first_header=255)
    payload.video_line(3, 25)
    check_here()

    # restart while an I2C packet is open between video packets of a line
    payload.packet(vm.TYPE_VIDEO, payload.line_words(0, 50), 0, line_start=1)
    response_start = len(payload.words)
    payload.response(60)
    payload.packet(vm.TYPE_VIDEO, [rng.getrandbits(32) for _ in range(30)], 0, line_end=1)
    frame, codeword = codeword_of(response_start + 40)
    stream.change(frame, errors={codeword: pick_errors(rng, 3, True)})
    payload.video_line(1, 22)
    check_here()

    # three corrupted markers in lock: frames still delivered
    start = len(payload.words) // FRAME
    for channel in range(4):
        payload.video_line(channel, 120)
    payload.fill_to_frame()
    for frame in range(start + 1, start + 4):
        stream.change(frame, marker_xor=rng.getrandbits(32) | 1)
    check_here()

    # four corrupted markers: loss, hunt, relock in mid-packet
    start = len(payload.words) // FRAME
    payload.video_line(2, 500, packet_words=(90, 110))
    payload.video_line(3, 400, packet_words=(300, 400))
    payload.video_line(0, 300)
    payload.video_line(1, 900, packet_words=(60, 90))
    for frame in range(start + 1, start + 5):
        stream.change(frame, marker_xor=rng.getrandbits(32) | 0x100)
    check_here()

    # bit offset shift by a fraction of a word plus whole garbage words
    payload.video_line(0, 40)
    payload.video_line(1, 41)
    payload.fill_to_frame()
    shift_frame = len(payload.words) // FRAME
    payload.video_line(2, 700, packet_words=(100, 300))
    payload.video_line(3, 800, packet_words=(700, 800))
    payload.video_line(0, 200)
    stream.change(shift_frame, insert_words=70, insert_bits=13)
    check_here()

    # fwd reset while paused inside a frame, with a line and a packet open
    payload.video_line(1, 30)
    payload.fill_to(len(payload.words) + 100)
    payload.packet(vm.TYPE_VIDEO, payload.line_words(2, 60), 2, line_start=1)
    payload.packet(vm.TYPE_VIDEO, [rng.getrandbits(32) for _ in range(100)], 2, line_end=1)
    frame = len(payload.words) // FRAME - 0
    payload.fill_to_frame()
    checkpoint[0] += 1
    stream.change(frame, check=check_word(checkpoint[0]), reset_after_codeword=0)
    for channel in range(4):
        payload.video_line(channel, 150 + channel, packet_words=(60, 100))
    check_here()

    # channel 2 disabled for one segment
    frame = len(payload.words) // FRAME
    stream.changes[frame]["check"] = check_word(checkpoint[0], lb.MODE_READY, 0xB)
    for channel in range(4):
        payload.video_line(channel, 30 + channel)
    check_here()

    # ten responses between two snapshots
    for _ in range(5):
        payload.response(2)
        payload.video_line(rng.randrange(4), 16)
    check_here()

    # line ended by a packet of zero words
    payload.packet(vm.TYPE_VIDEO, payload.line_words(0, 25), 0, line_start=1)
    payload.response(1)
    payload.packet(vm.TYPE_VIDEO, [], 0, line_end=1)
    check_here()

    # clean lines at the end
    for channel in range(4):
        payload.video_line(channel, 64 + channel, frame_start=1)
    payload.fill_to_frame()
    payload.fill(FRAME)
    return stream.build()


# traffic: looped by the reset and register runs
def build_traffic(seed):
    rng = random.Random(seed)
    payload = lb.Payload(rng)
    payload.fill(2 * FRAME)
    for block in range(12):
        for channel in range(4):
            payload.video_line(channel, rng.randint(30, 220), frame_start=int(block % 3 == 0),
                               packet_words=(30, 120))
            if rng.random() < 0.3:
                payload.response(1)
            if rng.random() < 0.3:
                payload.gpio(1)
        if block % 2 == 1:
            payload.fill_to_frame()
    stream = lb.Stream(payload, rng, loop=True)
    return stream.build()


def link_index(position):
    """Link word index of a payload word, counting markers, headers and parity."""
    frame, word = divmod(position, FRAME)
    return frame * vm.FRAME_WORDS + 2 + (word // 32) * vm.CODEWORD_WORDS + word % 32


# backpressure: TREADY patterns, held TREADY with overflow, least line gap
def build_backpressure(seed):
    rng, payload, stream, _, check_here = checked_case(seed)

    check_here(lb.MODE_PATTERN)
    for block in range(3):
        for channel in range(4):
            payload.video_line(channel, rng.randint(20, 400) | (block & 1), packet_words=(30, 200))
    check_here(lb.MODE_HELD)

    # held: room overflow, descriptor overflow, interleaved lines
    payload.video_line(0, 800, packet_words=(200, 400))
    payload.video_line(0, 600, packet_words=(200, 300))
    for _ in range(5):
        payload.video_line(1, 20)
    payload.video_line(2, 500)
    words2 = payload.line_words(2, 700)
    words3 = payload.line_words(3, 700)
    for i in range(7):
        flags = {"line_start": int(i == 0), "line_end": int(i == 6)}
        payload.packet(vm.TYPE_VIDEO, words2[100 * i:100 * (i + 1)], 2, **flags)
        payload.packet(vm.TYPE_VIDEO, words3[100 * i:100 * (i + 1)], 3, **flags)
    check_here(lb.MODE_HELD)

    # held again: round robin over channels 1 and 3, starting after the last grant
    for _ in range(2):
        payload.video_line(3, 40)
        payload.video_line(1, 41)
    payload.video_line(2, 42)
    check_here(lb.MODE_READY)

    # 2,048-pixel lines back to back at the least gap of 16 link words
    for line in range(3):
        payload.video_line(0, 1024, packet_words=(256, 256))
        if line < 2:
            end = len(payload.words) - 1
            count = 1
            while link_index(end + count + 1) - link_index(end) < 16:
                count += 1
            payload.fill(count)
    check_here(lb.MODE_READY)
    close_case(payload, 96)
    return stream.build()


# registers: unread responses, gate permits in traffic, channel enables
def build_registers(seed):
    rng, payload, stream, _, check_here = checked_case(seed)

    check_here()
    for i in range(9):
        payload.response(1)
        payload.video_line(i % 4, 12 + i)
    check_here()
    for block in range(4):
        for channel in range(4):
            payload.video_line(channel, rng.randint(100, 500), packet_words=(50, 200))
    check_here(enable=0x6)
    for channel in range(4):
        payload.video_line(channel, 50 + channel)
    check_here()
    close_case(payload, 70)
    return stream.build()


# pointer_high: first_header values from 128 to 254 over frames that a long packet covers
def build_pointer_high(seed):
    rng, payload, stream, _, check_here = checked_case(seed, grant=lambda f: f % 2)

    def split_line(channel, fill_words, count):
        words = payload.line_words(channel, count)
        payload.packet(vm.TYPE_VIDEO, words[:1], channel, line_start=1, frame_start=1)
        payload.packet(vm.TYPE_FILL, [rng.getrandbits(32) for _ in range(fill_words)])
        payload.packet(vm.TYPE_VIDEO, words[1:], channel, line_end=1)

    # one-word line start, fill of 300 to 1,500 words, line end, on every channel
    check_here()
    for channel, fill_words in enumerate((300, 1500, rng.randint(301, 1499), rng.randint(301, 1499))):
        split_line(channel, fill_words, rng.randint(20, 200))
        payload.video_line(channel, rng.randint(30, 90))
    check_here()

    # fill ending on the last word of a frame, so the next header is payload word 0
    payload.fill_to(len(payload.words) + 40)
    split_line(1, 4 * FRAME - 43, 77)
    payload.response(2)
    payload.video_line(2, 64)
    check_here()

    # failed check inside the fill: no resume until a frame with a real pointer
    words = payload.line_words(3, 90)
    payload.packet(vm.TYPE_VIDEO, words[:1], 3, line_start=1)
    fill_start = len(payload.words)
    payload.packet(vm.TYPE_FILL, [rng.getrandbits(32) for _ in range(1000)])
    stream.change(fill_start // FRAME + 2, header_xor=0x00040000)
    payload.packet(vm.TYPE_VIDEO, words[1:], 3, line_end=1)
    payload.video_line(0, 50)
    check_here()

    # pointer from 128 to 254 in a frame where a header starts: mismatch, then no resume there
    payload.video_line(2, 400, packet_words=(60, 100))
    frame = len(payload.words) // FRAME - 1
    stream.change(frame, first_header=rng.randint(128, 254))
    payload.video_line(1, 70)
    check_here()

    close_case(payload, 60)

    # give every delivered frame without a packet header a pointer from 128 to 254
    values = [128, 254]
    for frame in range(2, len(payload.words) // FRAME):
        if payload.first_header(frame) == 255 and "first_header" not in stream.changes.get(frame, {}):
            stream.change(frame, first_header=values.pop(0) if values else rng.randint(128, 254))
    return stream.build()


# overflow_abort: a line dropped for room and then aborted before its end packet
def build_overflow_abort(seed):
    _, payload, stream, _, check_here = checked_case(seed)

    # Three committed lines take 450 of the 512 entries, so a 600-word line finds no room
    # near its 125th word, well before any abort, which comes after its 150th.
    def dropped_line():
        for _ in range(3):
            payload.video_line(0, 300, packet_words=(100, 150))
        words = payload.line_words(0, 600)
        start = len(payload.words)
        payload.packet(vm.TYPE_VIDEO, words[:300], 0, line_start=1)
        return words, start

    def held_line(channel):
        words = payload.line_words(channel, 80)
        payload.packet(vm.TYPE_VIDEO, words[:40], channel, line_start=1)
        return words

    check_here(lb.MODE_HELD)

    # restart by a failed check, with a held line open on channel 1
    control = held_line(1)
    words, start = dropped_line()
    stream.change((start + 150) // FRAME + 1, header_xor=0x00040000)
    payload.packet(vm.TYPE_VIDEO, words[300:], 0, line_end=1)
    payload.packet(vm.TYPE_VIDEO, control[40:], 1, line_end=1)
    payload.video_line(2, 120)
    payload.video_line(3, 90)
    check_here(lb.MODE_HELD)

    # repeated line start on channel 0
    words, _ = dropped_line()
    payload.video_line(0, 40)
    payload.packet(vm.TYPE_VIDEO, words[300:], 0, line_end=1)
    payload.video_line(1, 60)
    check_here(lb.MODE_HELD)

    # video packets of channels 0 and 2 after CONFIG has disabled them
    control = held_line(2)
    words, _ = dropped_line()
    check_here(lb.MODE_HELD, enable=0xA)
    payload.video_line(1, 30)
    payload.packet(vm.TYPE_VIDEO, words[300:], 0, line_end=1)
    payload.packet(vm.TYPE_VIDEO, control[40:], 2, line_end=1)
    payload.video_line(3, 50)
    check_here(lb.MODE_READY)

    close_case(payload, 80)
    return stream.build()


# zero_packets: video packets of zero words that open, continue or end a line
def build_zero_packets(seed):
    _, payload, stream, _, check_here = checked_case(seed)

    # empty lines opened by an empty packet, with other packets between
    payload.packet(vm.TYPE_VIDEO, [], 1, line_start=1, frame_start=1)
    payload.response(1)
    payload.packet(vm.TYPE_VIDEO, [], 1, line_end=1)
    payload.packet(vm.TYPE_VIDEO, [], 3, line_start=1)
    payload.packet(vm.TYPE_VIDEO, [], 3)
    payload.gpio(1)
    payload.packet(vm.TYPE_VIDEO, [], 3, line_end=1)
    payload.packet(vm.TYPE_VIDEO, [], 2, line_end=1)
    payload.video_line(0, 40)
    check_here()

    # empty packets without line_end inside lines that carry words
    words = payload.line_words(2, 50)
    payload.packet(vm.TYPE_VIDEO, words[:20], 2, line_start=1)
    payload.packet(vm.TYPE_VIDEO, [], 2)
    payload.response(1)
    payload.packet(vm.TYPE_VIDEO, words[20:], 2, line_end=1)
    words = payload.line_words(1, 31)
    payload.packet(vm.TYPE_VIDEO, [], 1, line_start=1)
    payload.packet(vm.TYPE_VIDEO, words[:11], 1)
    payload.packet(vm.TYPE_VIDEO, [], 1)
    payload.packet(vm.TYPE_VIDEO, words[11:], 1)
    payload.packet(vm.TYPE_VIDEO, [], 1, line_end=1)
    check_here(lb.MODE_HELD)

    # empty line on a channel with four descriptors queued
    for _ in range(4):
        payload.video_line(0, 40, packet_words=(40, 40))
    payload.packet(vm.TYPE_VIDEO, [], 0, line_start=1)
    payload.packet(vm.TYPE_VIDEO, [], 0, line_end=1)
    payload.video_line(3, 30)
    check_here()

    close_case(payload, 50)
    return stream.build()


def register_table():
    lines = []
    for offset, name, access, reset, writable in vm.REGISTERS:
        code = {"RO": 0, "RW": 1, "WO": 2}[access]
        lines.append("%03x%01x%08x%08x" % (offset, code, reset, writable))
    return lines


def back_frames(rng):
    lines = []
    samples = [(vm.BACK_TYPE_COMMAND, 0x0123456789ABCDEF), (vm.BACK_TYPE_GPIO, vm.gpio_payload(0xA5, 0x0F))]
    samples += [(rng.choice((1, 2)), rng.getrandbits(64)) for _ in range(6)]
    for kind, payload in samples:
        frame = vm.back_frame(kind, payload)
        lines.append("".join("%02x" % b for b in frame))
    return lines


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    builders = [
        ("workload", build_workload, 11),
        ("errors", build_errors, 12),
        ("traffic", build_traffic, 13),
        ("backpressure", build_backpressure, 14),
        ("registers", build_registers, 15),
        ("pointer_high", build_pointer_high, 17),
        ("overflow_abort", build_overflow_abort, 18),
        ("zero_packets", build_zero_packets, 19),
    ]
    for name, builder, seed in builders:
        print("building %s" % name, flush=True)
        stream = builder(seed)
        outcome = stream.run_model()
        if name in ("backpressure", "overflow_abort"):
            other = builder(seed).run_model(prefetch=4)
            if other["lines"] != outcome["lines"] or other["checks"] != outcome["checks"]:
                raise SystemExit("backpressure case depends on the read-ahead depth")
        lb.write_stream(directory, name, stream, outcome, GENERATOR)
        final = outcome["final"]
        summary = ", ".join("%s %d" % (n, c) for n, c in zip(vm.COUNTER_NAMES, final["counters"]) if c)
        print("  %d entries, %d lines, %d checks: %s" % (
            len(stream.entries), len(outcome["lines"]), len(outcome["checks"]), summary), flush=True)
    title = "Generated by %s, do not edit" % GENERATOR
    lb.write_hex(os.path.join(directory, "registers_map.hex"), register_table(), title)
    lb.write_hex(os.path.join(directory, "back_frames.hex"), back_frames(random.Random(16)), title)
    print("cases written to %s" % directory)


if __name__ == "__main__":
    main()
