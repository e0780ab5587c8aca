#!/usr/bin/env python3
"""Self-test of the datapath reference model: python3 model/test_model.py"""

import pathlib
import sys

import numpy as np

import ydm_model as ydm

EXAMPLE_BLOCKS = [
    0x0201C1814100C0806, 0x00000000000000079, 0x0605C5854504C4846, 0x0A09C9894908C8886,
    0x0000001110D090731, 0x0E0DCD8D4D0CCC8C6, 0x355555555555555E1, 0x1A19D9995918D8986,
]
EXAMPLE_ROWS = [
    0x9100000000000000, 0xCC8242C222000000, 0x6EAAAAAAAAAAAAAB, 0x8040C020A060E010,
    0x8848C828A868E818, 0x8444C424A464E414, 0x8C4CCC2CAC6CEC1C, 0x8646C626A666E616,
]

BIP_POSITIONS = [
    [2, 10, 18, 26, 34, 42, 50, 58],
    [3, 11, 19, 27, 35, 43, 51, 59],
    [4, 12, 20, 28, 36, 44, 52, 60],
    [0, 5, 13, 21, 29, 37, 45, 53, 61],
    [1, 6, 14, 22, 30, 38, 46, 54, 62],
    [7, 15, 23, 31, 39, 47, 55, 63],
    [8, 16, 24, 32, 40, 48, 56, 64],
    [9, 17, 25, 33, 41, 49, 57, 65],
]


def bit_scramble(bits, history):
    """Bit-serial scrambler, history[-1] the latest output."""
    state = list(history)
    out = []
    for bit in bits:
        value = bit ^ state[-39] ^ state[-58]
        out.append(value)
        state.append(value)
    return out


def table_bip(blocks):
    bip = 0
    for block in blocks:
        for index, positions in enumerate(BIP_POSITIONS):
            parity = 0
            for position in positions:
                parity ^= (block >> position) & 1
            bip ^= parity << index
    return bip


def build_stream(seed, count, spacing, offset):
    rng = np.random.default_rng(seed)
    blocks, markers = ydm.client_stream(rng, count, spacing, marker_phase=40)
    blocks = ydm.add_client_bip(blocks, markers, int(rng.integers(0, 1 << 58)))
    mapper = ydm.Mapper(rng, int(rng.integers(0, 1 << 58)))
    coded = [mapper.scramble(*item) for item in mapper.transcode(blocks, markers)]
    bits = np.concatenate([rng.integers(0, 2, offset, dtype=np.uint8), ydm.serialize(coded)])
    return blocks, markers, coded, bits


def test_worked_example():
    markers = [False] * 8
    flag, rows = ydm.encode_513(EXAMPLE_BLOCKS, markers, lambda: 0)
    assert flag == 1
    assert [ydm.reverse_bits(row, 64) for row in rows] == EXAMPLE_ROWS
    blocks, flags, valid = ydm.decode_513(1, rows)
    assert valid and blocks == EXAMPLE_BLOCKS and not any(flags)

    header, payload = ydm.encode_1027((1, 0), rows, [0] * 8)
    assert header == (0, 1, 0)
    bus = ydm.blk_data_value(payload)
    assert (bus >> 896) & ydm.MASK_64 == EXAMPLE_ROWS[1]


def test_scrambler_against_bit_serial():
    rng = np.random.default_rng(1)
    history = [int(bit) for bit in rng.integers(0, 2, 58)]
    clear = [int(bit) for bit in rng.integers(0, 2, 1024)]
    expected = bit_scramble(clear, history)
    packed_history = sum(bit << index for index, bit in enumerate(history))
    scrambler = ydm.Scrambler(packed_history)
    first = scrambler.scramble(sum(bit << i for i, bit in enumerate(clear[:64])), 64)
    rest = scrambler.scramble(sum(bit << i for i, bit in enumerate(clear[64:])), 960)
    got = [(first >> i) & 1 for i in range(64)] + [(rest >> i) & 1 for i in range(960)]
    assert got == expected

    descrambler = ydm.Scrambler(packed_history)
    assert descrambler.descramble(first, 64) == sum(bit << i for i, bit in enumerate(clear[:64]))


def test_round_trip():
    blocks, markers, coded, bits = build_stream(seed=2, count=16 * 600, spacing=32, offset=77)
    datapath = ydm.Datapath().run(bits)
    assert datapath.gearbox.lock and datapath.gearbox.lock_losses == 0
    assert datapath.gearbox.header_errors == 0 and datapath.decode_errors == 0

    first_block = (len(bits) - 77) // ydm.BLOCK_1027_BITS - len(datapath.rowmap)
    decoded = datapath.decoded[16:]
    original = blocks[16 * (first_block + 1):16 * (first_block + 1) + len(decoded)]
    original_markers = markers[16 * (first_block + 1):]
    assert len(decoded) == len(original) > 5000
    for (block, marker), expected, expected_marker in zip(decoded, original, original_markers):
        assert marker == expected_marker
        assert block == (ydm.clear_bip(expected) if marker else expected)


def test_lanes_and_bip():
    blocks, markers, coded, bits = build_stream(seed=3, count=16 * 400, spacing=16, offset=5)
    datapath = ydm.Datapath().run(bits)

    # Interleave lanes back into the aggregate and descramble
    cursors = [0] * 4
    lane = 0
    descrambler = ydm.Scrambler(0)
    for block, marker in datapath.decoded:
        if marker:
            lane = ydm.marker_lane(block)
        sent, sent_marker = datapath.lanes[lane][cursors[lane]]
        cursors[lane] += 1
        assert sent_marker == marker
        if marker:
            assert ydm.clear_bip(sent) == block
        else:
            assert sent & 3 == block & 3
            assert descrambler.descramble(sent >> 2, 64) == block >> 2
        lane = (lane + 1) % 4

    # BIP3 and BIP7 against the table, per lane
    checked = 0
    for lane_blocks in datapath.lanes:
        since = []
        for sent, marker in lane_blocks:
            if marker:
                bip3 = (sent >> 26) & 0xFF
                assert bip3 == table_bip(since)
                assert (sent >> 58) & 0xFF == bip3 ^ 0xFF
                since = []
                checked += 1
            since.append(sent)
    assert checked > 40


def test_lock_loss_and_regain():
    blocks, markers, coded, bits = build_stream(seed=4, count=16 * 500, spacing=32, offset=0)
    bits = bits.copy()
    for index in range(150, 170):
        bits[index * ydm.BLOCK_1027_BITS] ^= 1

    probe = ydm.Datapath().run(bits)
    assert probe.gearbox.lock_losses == 1
    assert probe.gearbox.header_errors == 16
    assert not probe.gearbox.lock

    # The same burst followed by a one-bit insertion regains lock
    lost_at = 150 + 15
    cut = (lost_at + 1) * ydm.BLOCK_1027_BITS
    healed = bits.copy()
    for index in range(lost_at + 1, 170):
        healed[index * ydm.BLOCK_1027_BITS] ^= 1
    healed = np.concatenate([healed[:cut], np.array([1], dtype=np.uint8), healed[cut:]])
    datapath = ydm.Datapath().run(healed)
    assert datapath.gearbox.lock and datapath.gearbox.lock_losses == 1
    assert datapath.gearbox.header_errors == 16
    assert datapath.decode_errors == 16
    before = lost_at + 1 - 64
    after = 500 - (lost_at + 1) - 64
    assert len(datapath.rowmap) == before + after, len(datapath.rowmap)


def test_decode_errors():
    rows = [ydm.row_header(False, 3, 0b0001), ydm.row_header(True, 3, 0b0001)] + [0] * 6
    assert not ydm.decode_513(1, rows)[2]
    rows = [ydm.row_header(False, position, 0b0001) for position in range(8)]
    assert not ydm.decode_513(1, rows)[2]
    bad_marker = ydm.row_header(True, 0, ydm.MARKER_CODE) | (0x123456 << 8)
    assert not ydm.decode_513(1, [bad_marker] + [0] * 7)[2]
    good_marker = ydm.row_header(True, 0, ydm.MARKER_CODE) | (ydm.octets_value((0xC5, 0x65, 0x9B)) << 8)
    blocks, flags, valid = ydm.decode_513(1, [good_marker] + [0] * 7)
    assert valid and flags[0] and blocks[0] == ydm.marker_block(2)
    blocks, flags, error = ydm.decode_1027((0, 0, 0), 0)
    assert error and blocks == [ydm.ERROR_BLOCK] * 16


def test_clock_recovery_settles():
    nominal_blocks = ydm.NOMINAL_RESET / 256
    assert abs(nominal_blocks - 1896.862) < 0.002
    for ppm in (0, 20):
        loop, history = ydm.run_loop(ppm, frames=400, gain_shift=8)
        errors = [frame_error for frame_error, _, _ in history[200:]]
        words = [freq_word for _, _, freq_word in history[300:]]
        mean_error = sum(errors) / len(errors)
        assert abs(mean_error - ppm * 1e-6 * ydm.NOMINAL_RESET) < 2.0
        assert max(words) - min(words) <= 64
        offset = sum(words) / len(words) - loop.center
        print("  %+d ppm: mean frame_error %.2f/256, freq_word settles at center %+.1f (swing %d)"
              % (ppm, mean_error, offset, max(words) - min(words)))


def frame(loop, cycles, valid=0b1111, lock_out=False, enabled=True):
    """Cycles of lane traffic, then a frame start. Returns True for a new word."""
    for _ in range(cycles):
        loop.cycle(valid, False, lock_out, enabled)
    return loop.cycle(0, True, lock_out, enabled)


def test_clock_recovery_holdover():
    loop = ydm.ClockRecovery(nominal=40 * 256, filter_shift=0, gain_shift=8, center=1 << 20)

    # After reset, lock out and then three lanes only
    assert loop.holdover
    assert not frame(loop, 10, lock_out=True)
    assert not frame(loop, 10, valid=0b0111)
    assert loop.holdover and loop.freq_word == 0

    # The lane that completes the set in a frame start cycle counts from the next
    loop.cycle(0b1000, True)
    assert loop.holdover

    # A stale phase restarts at the resume point
    loop.phase = 77
    assert not frame(loop, 3, valid=0)
    assert not loop.holdover and loop.phase == 0 and loop.frame_error == 0

    # The frame that began at the resume point is the first one taken
    assert frame(loop, 12)
    assert loop.frame_error == (48 - 40) * 256 and loop.freq_word == (1 << 20) + 8 * 256

    # Lock lost and regained within one frame, after the lanes had delivered
    for _ in range(5):
        loop.cycle(0b1111, False)
    loop.cycle(0b1111, False, lock_out=True)
    assert loop.holdover and loop.delivered == 0
    assert not frame(loop, 4)
    assert not loop.holdover
    loop.cycle(0b1111, False, lock_out=True)
    assert not frame(loop, 6, valid=0b1011)
    assert loop.holdover and loop.freq_word == (1 << 20) + 8 * 256

    # Disabled at the resume point: holdover ends, the phase keeps 0 until enabled
    loop.cycle(0b0100, False, enabled=False)
    assert not frame(loop, 2, enabled=False)
    assert not loop.holdover and loop.phase == 0
    assert not frame(loop, 8, enabled=False)
    for _ in range(5):
        loop.cycle(0b1111, False, enabled=False)
    assert frame(loop, 9)
    assert loop.frame_error == (36 - 40) * 256 and loop.freq_word == (1 << 20) - 4 * 256


def test_run_loop_skips_first_frame():
    loop, history = ydm.run_loop(0, frames=5, gain_shift=8)
    assert len(history) == 4

def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_cases_replay():
    """Every generated case, replayed from its rx.hex alone."""
    # A patched copy of the sources keeps no vectors, so it is run from the
    # project root and takes them from there
    cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    if not cases.is_dir():
        cases = pathlib.Path("tests") / "cases"
    assert cases.is_dir(), "no tests/cases beside the model or in the working directory"
    folders = sorted(folder for folder in cases.iterdir() if (folder / "rx.hex").exists())
    assert folders, "no generated cases under tests/cases"
    for folder in folders:
        lines = read_hex(folder / "rx.hex")
        words = [line & ((1 << 128) - 1) for line in lines if (line >> 128) & 1]
        bits = np.concatenate([ydm.int_to_bits(ydm.reverse_bits(word, 128), 128) for word in words])
        datapath = ydm.Datapath().run(bits)
        meta = read_hex(folder / "meta.hex")
        assert meta[0] == len(lines) and meta[1] == len(words), folder.name
        assert meta[11] == sum(1 for line in lines if (line >> 129) & 1), folder.name
        for lane in range(4):
            expected = read_hex(folder / ("lane%d.hex" % lane))
            got = [(int(marker) << 66) | block for block, marker in datapath.lanes[lane]]
            assert got == expected and meta[3 + lane] == len(expected), (folder.name, lane)
        rowmap = [(word << 28) | (lane << 24) | index for word, lane, index in datapath.rowmap]
        assert rowmap == read_hex(folder / "rowmap.hex") and meta[7] == len(rowmap), folder.name
        counts = [datapath.gearbox.header_errors, datapath.gearbox.lock_losses, datapath.decode_errors]
        assert meta[8:11] == counts, folder.name

        # Decoded blocks against the original stream, away from lock gains and errors
        original = read_hex(folder / "blocks.hex")
        assert meta[2] == len(original), folder.name
        compared = 0
        previous = None
        for row, (start, error) in enumerate(zip(datapath.starts, datapath.errors)):
            fresh = previous is None or start - previous != ydm.BLOCK_1027_BITS
            previous = start
            if fresh or error:
                continue
            index = (start - meta[12]) // ydm.BLOCK_1027_BITS
            for position in range(16):
                block, marker = datapath.decoded[16 * row + position]
                expected = original[16 * index + position]
                assert block == (ydm.clear_bip(expected) if marker else expected), (folder.name, row)
            compared += 1
        assert compared >= len(datapath.starts) - 40, folder.name


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("PASS", test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL", test.__name__, error)
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
