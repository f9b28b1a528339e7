#!/usr/bin/env python3
"""Reference model self-test"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import valemount_model as vm  # noqa: E402
import link_builder as lb  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print("pass  %s" % name, flush=True)
    else:
        results["failed"] += 1
        print("FAIL  %s %s" % (name, detail), flush=True)


def distance(a, b):
    return sum(1 for x, y in zip(a, b) if x != y)


# field and generator
check("alpha^255 is 1", vm.GF_EXP[255] == 1 and len(set(vm.GF_EXP[:255])) == 255)
check("alpha^8 reduces by 0x11D", vm.GF_EXP[8] == 0x1D)
check("multiply and divide agree", all(vm.gf_div(vm.gf_mul(a, b), b) == a
                                       for a in range(256) for b in (1, 2, 0x53, 0xFF)))


def poly_eval(poly, x):
    value = 0
    for coefficient in poly:
        value = vm.gf_mul(value, x) ^ coefficient
    return value


check("generator roots alpha^0..3", all(poly_eval(vm.RS_GENERATOR, vm.GF_EXP[j]) == 0 for j in range(4)))
check("generator coefficients", vm.RS_GENERATOR == [1, 0x0F, 0x36, 0x78, 0x40], str(vm.RS_GENERATOR))

# known codeword: one data symbol of 1 at the last data position gives g(x) itself
unit = [0] * 127 + [1]
check("unit codeword carries g(x)", vm.rs_encode(unit)[127:] == [1, 0x0F, 0x36, 0x78, 0x40])

# decode random 0, 1 and 2 symbol errors
rng = random.Random(7)
decode_ok = True
for trial in range(600):
    data = [rng.getrandbits(8) for _ in range(128)]
    codeword = vm.rs_encode(data)
    if any(vm.rs_syndromes(codeword)):
        decode_ok = False
    count = trial % 3
    received = list(codeword)
    positions = rng.sample(range(132), count)
    if trial % 50 == 1:
        positions = [131] if count == 1 else positions
    if trial % 50 == 2:
        positions = [0, 131]
    for position in positions:
        received[position] ^= rng.randint(1, 255)
    corrected, fixed, bad = vm.rs_decode(received)
    if bad or corrected != codeword or fixed != len(positions):
        decode_ok = False
        print("  decode trial %d positions %s fixed %d bad %s" % (trial, positions, fixed, bad))
check("RS decode of 600 words with 0, 1 and 2 errors", decode_ok)

# three-symbol errors: flagged, or a valid codeword within two symbols
miscorrected = 0
consistent = True
trials = 3000
for trial in range(trials):
    data = [rng.getrandbits(8) for _ in range(128)]
    codeword = vm.rs_encode(data)
    received = list(codeword)
    for position in rng.sample(range(132), 3):
        received[position] ^= rng.randint(1, 255)
    corrected, fixed, bad = vm.rs_decode(received)
    if not bad:
        miscorrected += 1
        if any(vm.rs_syndromes(corrected)) or distance(corrected, received) > 2 or corrected == codeword:
            consistent = False
check("three-symbol errors decode only to a codeword within two symbols", consistent)
rate = miscorrected / trials
check("three-symbol miscorrection rate near 12.7%% (%.1f%%)" % (100 * rate), 0.10 < rate < 0.155)

# syndromes of one error beyond the 132 sent positions, made by four parity errors
def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rows[column][column]
        rows[column] = [vm.gf_div(v, scale) for v in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [v ^ vm.gf_mul(factor, w) for v, w in zip(rows[r], rows[column])]
    return [rows[i][size] for i in range(size)]


target = [vm.GF_EXP[(200 * j) % 255] for j in range(4)]
values = solve([[vm.GF_EXP[(d * j) % 255] for d in range(4)] for j in range(4)], target)
received = [0] * 128 + [values[3], values[2], values[1], values[0]]
_, _, bad = vm.rs_decode(received)
check("single-error locator beyond the shortened length is flagged",
      vm.rs_syndromes(received) == target and bad)

# CRCs
check("CRC-16/CCITT of 123456789 is 0x29B1", vm.crc16(b"123456789") == 0x29B1, hex(vm.crc16(b"123456789")))
check("CRC-8/SMBUS of 123456789 is 0xF4", vm.crc8(b"123456789") == 0xF4, hex(vm.crc8(b"123456789")))
header = vm.header_word(1, 0x1234, 5)
good, grant, sequence, first = vm.header_fields(header)
check("header word round trip", good and grant == 1 and sequence == 0x1234 and first == 5)
check("header check catches one flipped bit", all(not vm.header_fields(header ^ (1 << b))[0] for b in range(32)))

# back-channel frame
frame = vm.back_frame(vm.BACK_TYPE_GPIO, vm.gpio_payload(0xA5, 0x0F))
check("GPIO frame layout", frame[:4] == [0x7E, 0x02, 0xA5, 0x0F] and frame[4:10] == [0] * 6 and len(frame) == 12)
check("frame check over bytes 1 to 9", vm.crc16(frame[1:10]) == (frame[10] << 8 | frame[11]))

# register outcomes
check("register ERROR rules", vm.register_response(0x004, 2, True) == "OKAY" and
      vm.register_response(0x000, 2, True) == "ERROR" and vm.register_response(0x020, 2, False) == "ERROR" and
      vm.register_response(0x004, 1, False) == "ERROR" and vm.register_response(0x006, 2, False) == "ERROR" and
      vm.register_response(0x014, 2, True, core_in_reset=True) == "ERROR" and
      vm.register_response(0x010, 2, True, core_in_reset=True) == "OKAY" and
      vm.register_response(0x018, 2, False, core_in_reset=True) == "ERROR")
entry = vm.command_entry(0x01234567, 0x89ABCDEF)
check("command frame carries CMD_HIGH first", vm.back_frame(vm.BACK_TYPE_COMMAND, entry)[2:10] ==
      [0x01, 0x23, 0x45, 0x67, 0x89, 0xAB, 0xCD, 0xEF])

# AXI beats of an odd line
beats = vm.line_beats(2, 1, [1, 2, 3])
check("odd line beats", beats[1]["tkeep"] == 0x0F and beats[1]["tdata"] == 3 and beats[0]["tuser"] == 1 and
      beats[1]["tlast"] == 1 and beats[0]["tdata"] == (2 << 32) | 1)

# aligner: lock on the third marker at any bit offset, loss on the fourth miss
payload = lb.Payload(random.Random(3))
payload.fill(10 * 128)
stream = lb.Stream(payload, random.Random(4))
for f in (5, 6, 7, 8):
    stream.change(f, marker_xor=0x10)
stream.build()
delivered = vm.align(stream.bits)
frames = [(d["position"] - 128) // (32 * 134) for d in delivered]
check("lock on the third marker, flywheel for three misses", frames == [2, 3, 4, 5, 6, 7], str(frames))
shifted = "0" * 13 + stream.bits
check("lock independent of the bit offset", [d["header"] for d in vm.align(shifted)] ==
      [d["header"] for d in delivered])

# demux: one line across two frames and a restart on a failed header
payload = lb.Payload(random.Random(5))
payload.fill(2 * 128)
payload.video_line(1, 300, packet_words=(100, 100))
payload.fill_to_frame()
stream = lb.Stream(payload, random.Random(6)).build()
outcome = stream.run_model()
check("one committed line", len(outcome["lines"]) == 1 and len(outcome["lines"][0][2]) == 300)
stream = lb.Stream(payload, random.Random(6))
stream.change(3, header_xor=1)
outcome = stream.build().run_model()
counters = outcome["final"]["counters"]
check("failed header drops the open line", counters[1] == 1 and counters[10] == 1 and counters[8] == 1 and
      not outcome["lines"], str(counters))

# demux: first_header values from 128 to 254 read as 255
def high_pointer_outcome(header_xor_frame=None):
    payload = lb.Payload(random.Random(8))
    payload.fill(2 * 128)
    words = payload.line_words(2, 50)
    payload.packet(vm.TYPE_VIDEO, words[:1], 2, line_start=1)
    payload.packet(vm.TYPE_FILL, [0] * 600)
    payload.packet(vm.TYPE_VIDEO, words[1:], 2, line_end=1)
    payload.video_line(3, 40)
    payload.fill_to_frame()
    stream = lb.Stream(payload, random.Random(9))
    for frame in range(3, 6):
        stream.change(frame, first_header=(128, 254, 200)[frame - 3])
    if header_xor_frame is not None:
        stream.change(header_xor_frame, header_xor=1)
    try:
        return stream.build().run_model()
    except ValueError as error:
        print("  model refused the stream: %s" % error)
        return None


outcome = high_pointer_outcome()
check("pointers from 128 to 254 match an open packet beyond the frame", outcome is not None and
      outcome["final"]["counters"][7] == 0 and len(outcome["lines"]) == 2,
      outcome and str(outcome["final"]["counters"]))
outcome = high_pointer_outcome(4)
check("pointers from 128 to 254 give no resume point", outcome is not None and
      outcome["final"]["counters"][2] == 1 and outcome["final"]["counters"][10] == 1 and
      len(outcome["lines"]) == 1, outcome and str(outcome["final"]["counters"]))


# line buffer: a line dropped for room and then aborted counts once
def aborted_overflow_outcome(abort):
    payload = lb.Payload(random.Random(10))
    payload.fill(2 * 128)
    stream = lb.Stream(payload, random.Random(11))
    stream.change(2, check=1 | (vm.MODE_HELD << 8) | (0xF << 12))
    for _ in range(3):
        payload.video_line(0, 300, packet_words=(300, 300))
    words = payload.line_words(0, 600)
    payload.packet(vm.TYPE_VIDEO, words[:300], 0, line_start=1)
    if abort == "restart":
        stream.change(len(payload.words) // 128, header_xor=1)
    if abort == "line start":
        payload.video_line(0, 20)
    if abort == "disable":
        payload.fill_to_frame()
        stream.change(len(payload.words) // 128, check=2 | (vm.MODE_HELD << 8) | (0xE << 12))
    payload.packet(vm.TYPE_VIDEO, words[300:], 0, line_end=1)
    payload.fill_to_frame()
    stream.change(len(payload.words) // 128, check=3 | (vm.MODE_READY << 8) | (0xF << 12))
    payload.video_line(0, 30)
    payload.fill_to_frame()
    try:
        return stream.build().run_model()
    except ValueError as error:
        print("  model refused the stream: %s" % error)
        return None


for abort in ("restart", "line start", "disable"):
    outcome = aborted_overflow_outcome(abort)
    check("line dropped for room, then by a %s, counts once" % abort, outcome is not None and
          outcome["final"]["counters"][11] == 1 and outcome["final"]["counters"][10] == 0 and
          len(outcome["lines"]) == (5 if abort == "line start" else 4),
          outcome and str(outcome["final"]["counters"]))

print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
