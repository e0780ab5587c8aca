"""Reference model of the Yotei-DMAP datapath."""

import numpy as np

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01

BLOCK_TYPE_CODE = {
    0x1E: 0b0001, 0x2D: 0b0010, 0x33: 0b0111, 0x66: 0b1011,
    0x55: 0b1101, 0x78: 0b1110, 0x4B: 0b1000, 0x87: 0b0011,
    0x99: 0b0101, 0xAA: 0b1001, 0xB4: 0b1010, 0xCC: 0b1100,
    0xD2: 0b0110, 0xE1: 0b0000, 0xFF: 0b1111,
}
CODE_BLOCK_TYPE = {code: block_type for block_type, code in BLOCK_TYPE_CODE.items()}
MARKER_CODE = 0b0100

MARKER_OCTETS = (
    (0x90, 0x76, 0x47),
    (0xF0, 0xC4, 0xE6),
    (0xC5, 0x65, 0x9B),
    (0xA2, 0x79, 0x3D),
)

LANES = 4
SCRAMBLER_LENGTH = 58
SCRAMBLER_TAP = 39
HEADER_BITS = 3
PAYLOAD_BITS = 1024
BLOCK_1027_BITS = HEADER_BITS + PAYLOAD_BITS
WORD_BITS = 128
LOCK_COUNT = 64
UNLOCK_COUNT = 16

# Bit sequences are integers with the first transmitted bit in bit 0. Payload
# words and blk_data values are the exception, with the first bit on top.
MASK_64 = (1 << 64) - 1
MASK_58 = (1 << SCRAMBLER_LENGTH) - 1


def control_block(block_type, rest=0):
    return SYNC_CONTROL | (block_type << 2) | (rest << 10)


def data_block(payload):
    return SYNC_DATA | (payload << 2)


def octets_value(octets):
    value = 0
    for index, octet in enumerate(octets):
        value |= octet << (8 * index)
    return value


IDLE_BLOCK = control_block(0x1E)
ERROR_BLOCK = control_block(0x1E, sum(0x1E << (7 * k) for k in range(8)))


def marker_block(lane):
    """Marker of one lane with BIP3 and BIP7 left at zero."""
    m0, m1, m2 = MARKER_OCTETS[lane]
    octets = [m0, m1, m2, 0, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, 0]
    return SYNC_CONTROL | (octets_value(octets) << 2)


def marker_lane(block):
    """Lane whose M0, M1 and M2 the block carries, or None."""
    head = (block >> 2) & 0xFFFFFF
    for lane, octets in enumerate(MARKER_OCTETS):
        if head == octets_value(octets):
            return lane
    return None


def clear_bip(block):
    return block & ~((0xFF << 26) | (0xFF << 58))


def bip_of(block):
    """BIP3 contribution of one 66b block (IEEE 802.3 Table 82-4)."""
    payload = block >> 2
    folded = payload ^ (payload >> 32)
    folded ^= folded >> 16
    folded ^= folded >> 8
    folded &= 0xFF
    folded ^= (block & 1) << 3
    folded ^= ((block >> 1) & 1) << 4
    return folded


def reverse_bits(value, width):
    return int(format(value, "0%db" % width)[::-1], 2)


# Self-synchronous scrambler 1 + x^39 + x^58

class Scrambler:
    """History bit k holds output bit -58+k, so bit 57 is the latest."""

    def __init__(self, history=0):
        self.history = history & MASK_58
        self.shift = SCRAMBLER_LENGTH - SCRAMBLER_TAP

    def scramble(self, clear, width):
        mask = (1 << width) - 1
        scrambled = 0
        for _ in range((width + SCRAMBLER_TAP - 1) // SCRAMBLER_TAP):
            line = self.history | (scrambled << SCRAMBLER_LENGTH)
            scrambled = (clear ^ (line >> self.shift) ^ line) & mask
        self._advance(scrambled, width)
        return scrambled

    def descramble(self, scrambled, width):
        mask = (1 << width) - 1
        line = self.history | (scrambled << SCRAMBLER_LENGTH)
        clear = (scrambled ^ (line >> self.shift) ^ line) & mask
        self._advance(scrambled, width)
        return clear

    def _advance(self, scrambled, width):
        line = self.history | (scrambled << SCRAMBLER_LENGTH)
        self.history = (line >> width) & MASK_58


# 513B transcoding (ITU-T G.709 Annex B and E.4)

def row_header(last, position, code):
    fc = 0 if last else 1
    bits = [fc, (position >> 2) & 1, (position >> 1) & 1, position & 1,
            (code >> 3) & 1, (code >> 2) & 1, (code >> 1) & 1, code & 1]
    return sum(bit << index for index, bit in enumerate(bits))


def encode_513(blocks, markers, filler):
    """Eight 66b blocks to (flag, rows). filler() gives 32 bits for marker rows."""
    controls = [index for index, block in enumerate(blocks) if block & 3 == SYNC_CONTROL]
    if not controls:
        return 0, [block >> 2 for block in blocks]

    rows = []
    for rank, position in enumerate(controls):
        block = blocks[position]
        last = rank == len(controls) - 1
        if markers[position]:
            head = row_header(last, position, MARKER_CODE)
            rows.append(head | (((block >> 2) & 0xFFFFFF) << 8) | (filler() << 32))
        else:
            code = BLOCK_TYPE_CODE[(block >> 2) & 0xFF]
            rows.append(row_header(last, position, code) | ((block >> 10) << 8))
    for block in blocks:
        if block & 3 == SYNC_DATA:
            rows.append(block >> 2)
    return 1, rows


def decode_513(flag, rows):
    """Returns (blocks, markers, valid)."""
    if flag == 0:
        return [data_block(row) for row in rows], [False] * 8, True

    controls = []
    for row in rows:
        controls.append(row)
        if row & 1 == 0:
            break
    else:
        return [ERROR_BLOCK] * 8, [False] * 8, False

    positions = [((row >> 1) & 1) << 2 | ((row >> 2) & 1) << 1 | ((row >> 3) & 1) for row in controls]
    if any(later <= earlier for earlier, later in zip(positions, positions[1:])):
        return [ERROR_BLOCK] * 8, [False] * 8, False

    blocks = [None] * 8
    markers = [False] * 8
    for row, position in zip(controls, positions):
        code = ((row >> 4) & 1) << 3 | ((row >> 5) & 1) << 2 | ((row >> 6) & 1) << 1 | ((row >> 7) & 1)
        if code == MARKER_CODE:
            lane = marker_lane(SYNC_CONTROL | (((row >> 8) & 0xFFFFFF) << 2))
            if lane is None:
                return [ERROR_BLOCK] * 8, [False] * 8, False
            blocks[position] = marker_block(lane)
            markers[position] = True
        else:
            blocks[position] = control_block(CODE_BLOCK_TYPE[code], row >> 8)

    data_rows = iter(rows[len(controls):])
    for position in range(8):
        if blocks[position] is None:
            blocks[position] = data_block(next(data_rows))
    return blocks, markers, True


# 1027b blocks (ITU-T G.709 Annex F)

def header_valid(header):
    return bin(header).count("1") % 2 == 1


def encode_1027(flags, rows_first, rows_second):
    """Header as (P, F1, F2) in transmission order, payload as 1024-bit integer."""
    first, second = flags
    parity = 1 ^ first ^ second
    payload = 0
    for index, row in enumerate(rows_first + rows_second):
        payload |= row << (64 * index)
    return (parity, first, second), payload


def split_rows(payload):
    rows = [(payload >> (64 * index)) & MASK_64 for index in range(16)]
    return rows[:8], rows[8:]


def decode_1027(header_bits, clear_payload):
    """Returns (sixteen blocks, marker flags, error)."""
    if not header_valid(header_bits[0] << 2 | header_bits[1] << 1 | header_bits[2]):
        return [ERROR_BLOCK] * 16, [False] * 16, True
    rows_first, rows_second = split_rows(clear_payload)
    blocks_a, markers_a, valid_a = decode_513(header_bits[1], rows_first)
    blocks_b, markers_b, valid_b = decode_513(header_bits[2], rows_second)
    return blocks_a + blocks_b, markers_a + markers_b, not (valid_a and valid_b)


def blk_data_value(payload):
    """The 1024-bit payload as it sits on blk_data (first bit in bit 1023)."""
    return reverse_bits(payload, PAYLOAD_BITS)


# Lane dealing, scrambling and marker recreation (IEEE 802.3 Clause 82)

class LaneDistributor:

    def __init__(self, history=0):
        self.scrambler = Scrambler(history)
        self.next_lane = 0
        self.bip = [0] * LANES

    def push(self, block, marker):
        if marker:
            lane = marker_lane(block)
            accumulated = self.bip[lane]
            block = clear_bip(block) | (accumulated << 26) | ((accumulated ^ 0xFF) << 58)
            self.bip[lane] = bip_of(block)
            self.next_lane = (lane + 1) % LANES
            return lane, block

        payload = self.scrambler.scramble(block >> 2, 64)
        block = (payload << 2) | (block & 3)
        lane = self.next_lane
        self.bip[lane] ^= bip_of(block)
        self.next_lane = (lane + 1) % LANES
        return lane, block


# Client traffic (40GBASE-R aggregate before transcoding)

def client_stream(rng, count, marker_spacing=0, marker_phase=0):
    """Returns (blocks, markers). Markers come as groups of four in lane order."""
    blocks = []
    markers = []
    period = LANES * marker_spacing

    def packet():
        for _ in range(int(rng.integers(1, 4))):
            yield IDLE_BLOCK
        if rng.random() < 0.05:
            yield control_block(0x4B, octets_value([0, 0, 1]))
        yield control_block(0x78, octets_value([0x55] * 6 + [0xD5]))
        for _ in range(int(rng.integers(2, 40))):
            yield data_block(int.from_bytes(rng.bytes(8), "little"))
        tail = int(rng.integers(0, 8))
        block_type = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)[tail]
        yield control_block(block_type, int.from_bytes(rng.bytes(tail), "little") if tail else 0)

    source = iter(())
    while len(blocks) < count:
        if period and len(blocks) % period == marker_phase % period:
            for lane in range(LANES):
                blocks.append(marker_block(lane))
                markers.append(True)
            continue
        block = next(source, None)
        if block is None:
            source = packet()
            continue
        blocks.append(block)
        markers.append(False)
    return blocks[:count], markers[:count]


def add_client_bip(blocks, markers, history):
    """Fill in the BIP octets that the client transmitter would have sent."""
    transmitter = LaneDistributor(history)
    filled = []
    for block, marker in zip(blocks, markers):
        _, sent = transmitter.push(block, marker)
        filled.append(sent if marker else block)
    return filled


# Mapper: 66b stream to a serial 1027b bit stream

class Mapper:

    def __init__(self, rng, history):
        self.rng = rng
        self.scrambler = Scrambler(history)

    def filler(self):
        return int(self.rng.integers(0, 1 << 32))

    def transcode(self, blocks, markers):
        """Returns a list of (header, clear payload), one per sixteen blocks."""
        coded = []
        for start in range(0, len(blocks) - 15, 16):
            flag_a, rows_a = encode_513(blocks[start:start + 8], markers[start:start + 8], self.filler)
            flag_b, rows_b = encode_513(blocks[start + 8:start + 16], markers[start + 8:start + 16], self.filler)
            coded.append(encode_1027((flag_a, flag_b), rows_a, rows_b))
        return coded

    def scramble(self, header, clear_payload):
        return header, self.scrambler.scramble(clear_payload, PAYLOAD_BITS)


def int_to_bits(value, width):
    raw = value.to_bytes((width + 7) // 8, "little")
    return np.unpackbits(np.frombuffer(raw, dtype=np.uint8), bitorder="little")[:width]


def bits_to_int(bits):
    return int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")


def serialize(coded_blocks):
    """List of (header, scrambled payload) to a bit array in transmission order."""
    bits = np.zeros(len(coded_blocks) * BLOCK_1027_BITS, dtype=np.uint8)
    for index, (header, payload) in enumerate(coded_blocks):
        start = index * BLOCK_1027_BITS
        bits[start:start + 3] = header
        bits[start + 3:start + BLOCK_1027_BITS] = int_to_bits(payload, PAYLOAD_BITS)
    return bits


def to_words(bits, rng):
    """Bit array to 128-bit words, rx_data[127] first. Pads the tail with random bits."""
    tail = (-len(bits)) % WORD_BITS
    padded = np.concatenate([bits, rng.integers(0, 2, tail, dtype=np.uint8)])
    packed = np.packbits(padded.reshape(-1, WORD_BITS), axis=1, bitorder="big")
    return [int.from_bytes(row.tobytes(), "big") for row in packed]


# Block lock (IEEE 802.3 Figure 49-12 on the 1027b header)

class Gearbox:

    def __init__(self):
        self.position = 0
        self.lock = False
        self.header_count = 0
        self.invalid_count = 0
        self.header_errors = 0
        self.lock_losses = 0
        self.loss_positions = []

    def run(self, bits):
        """Yields (start bit, header bits, scrambled payload) for each block written."""
        while self.position + BLOCK_1027_BITS <= len(bits):
            start = self.position
            header = tuple(int(bit) for bit in bits[start:start + 3])
            valid = header_valid(header[0] << 2 | header[1] << 1 | header[2])
            locked = self.lock
            if locked:
                if not valid:
                    self.header_errors += 1
                yield start, header, bits_to_int(bits[start + 3:start + BLOCK_1027_BITS])

            slip = self._count(valid)
            self.position += BLOCK_1027_BITS + (1 if slip else 0)

    def _count(self, valid):
        self.header_count += 1
        if valid:
            if self.header_count == LOCK_COUNT:
                if self.invalid_count == 0:
                    self.lock = True
                self._restart()
            return False

        self.invalid_count += 1
        if self.invalid_count == UNLOCK_COUNT or not self.lock:
            if self.lock:
                self.lock_losses += 1
                self.loss_positions.append(self.position)
            self.lock = False
            self._restart()
            return True
        if self.header_count == LOCK_COUNT:
            self._restart()
        return False

    def _restart(self):
        self.header_count = 0
        self.invalid_count = 0


# Whole datapath, as the block sees it

class Datapath:
    """Gearbox, decoder and lane distributor from datapath reset onwards."""

    def __init__(self):
        self.gearbox = Gearbox()
        self.descrambler = Scrambler(0)
        self.distributor = LaneDistributor(0)
        self.lanes = [[] for _ in range(LANES)]
        self.decoded = []
        self.rowmap = []
        self.starts = []
        self.errors = []
        self.decode_errors = 0

    def run(self, bits):
        for start, header, scrambled in self.gearbox.run(bits):
            clear = self.descrambler.descramble(scrambled, PAYLOAD_BITS)
            blocks, markers, error = decode_1027(header, clear)
            if error:
                self.decode_errors += 1
            self.starts.append(start)
            self.errors.append(error)

            last_bit = start + BLOCK_1027_BITS - 1
            first = None
            for block, marker in zip(blocks, markers):
                self.decoded.append((block, marker))
                lane, sent = self.distributor.push(block, marker)
                if first is None:
                    first = (lane, len(self.lanes[lane]))
                self.lanes[lane].append((sent, marker))
            self.rowmap.append((last_bit // WORD_BITS, first[0], first[1]))
        return self


# Clock recovery arithmetic (block specification, Clock recovery)

NOMINAL_RESET = 485597


def saturate(value, low, high):
    return max(low, min(high, value))


def signed_limits(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


ALL_LANES = (1 << LANES) - 1


class ClockRecovery:
    """Loop of revision 2, one core cycle per call.

    The filter and the word are updated in the frame start cycle itself,
    while the block takes them 2 and 4 cycles later. The testbench models
    those steps and the steps that a hold drops.
    """

    def __init__(self, nominal=NOMINAL_RESET, filter_shift=4, gain_shift=0, center=1 << 31):
        self.nominal = nominal
        self.filter_shift = filter_shift
        self.gain_shift = gain_shift
        self.center = center
        self.phase = 0
        self.filter = 0
        self.frame_error = 0
        self.freq_word = 0
        self.holdover = True
        self.delivered = 0

    def cycle(self, valid, frame_start, lock_out=False, enabled=True):
        """valid holds the four tx_lane_valid bits. Returns True for a new word."""
        if lock_out:
            self.holdover = True
            self.delivered = 0
            return False

        # Resume point
        if self.holdover:
            if frame_start and self.delivered == ALL_LANES:
                self.holdover = False
                self.phase = 0
            else:
                self.delivered |= valid
            return False

        if not enabled:
            return False

        count = bin(valid & ALL_LANES).count("1")
        total = self.phase + count * 256 - (self.nominal if frame_start else 0)
        total = saturate(total, *signed_limits(24))
        if not frame_start:
            self.phase = total
            return False

        self.frame_error = total
        self.phase = 0
        difference = saturate(self.frame_error * 256 - self.filter, *signed_limits(33))
        self.filter = saturate(self.filter + (difference >> self.filter_shift), *signed_limits(32))
        word = self.center + ((self.filter << self.gain_shift) >> 16)
        self.freq_word = saturate(word, 0, (1 << 32) - 1)
        return True


def frame_counts(frames, ppm, blocks_per_frame=NOMINAL_RESET / 256, phase=0.5):
    """Whole 66b blocks seen in each frame for a client offset of ppm."""
    rate = blocks_per_frame * (1 + ppm * 1e-6)
    counts = []
    for frame in range(frames):
        start = int(np.floor(phase + rate * frame))
        end = int(np.floor(phase + rate * (frame + 1)))
        counts.append(end - start)
    return counts


def run_loop(ppm, frames=400, **settings):
    """Frame-level run: a frame's blocks land in one cycle, then frame_start.

    The first frame start ends the holdover after reset, so the history has
    one entry less than there are frames.
    """
    loop = ClockRecovery(**settings)
    history = []
    for count in frame_counts(frames, ppm):
        while count > 0:
            step = min(count, LANES)
            loop.cycle((1 << step) - 1, False)
            count -= step
        if loop.cycle(0, True):
            history.append((loop.frame_error, loop.filter, loop.freq_word))
    return loop, history


if __name__ == "__main__":
    for offset_ppm in (0, 20):
        for gain in (0, 8, 15):
            loop, history = run_loop(offset_ppm, frames=400, gain_shift=gain)
            settled = [freq_word for _, _, freq_word in history[300:]]
            print("%+3d ppm, GAIN_SHIFT %2d: freq_word settles at FREQ_CENTER %+.1f, swing %d"
                  % (offset_ppm, gain, sum(settled) / len(settled) - loop.center, max(settled) - min(settled)))
