import numpy as np

from .crc import crc4_table, crc8

LANES = 9
PAYLOAD_LANES = 8
HEADER_LANE = 8
WORD_BITS = 16
FRAMES_PER_RADIO = 307200
GROUP = 32
SYNC = 0b110
SEED_LOW = 0xA5
LOCK_GOOD = 4
LOSS_BAD = 4

_CRC4 = crc4_table()


# SCRAMBLER

def prbs15_bits(seq, count=PAYLOAD_LANES * WORD_BITS):
    state = ((seq & 0x7F) << 8) | SEED_LOW
    bits = np.zeros(count, dtype=np.int64)
    for t in range(count):
        out = (state >> 14) & 1
        bits[t] = out
        state = ((state << 1) | (out ^ ((state >> 13) & 1))) & 0x7FFF
    return bits


def _mask_table():
    table = np.zeros((128, PAYLOAD_LANES), dtype=np.int64)
    weights = 1 << np.arange(WORD_BITS - 1, -1, -1)
    for seq in range(128):
        bits = prbs15_bits(seq).reshape(PAYLOAD_LANES, WORD_BITS)
        table[seq] = bits @ weights
    return table


SCRAMBLE_MASK = _mask_table()


def scramble(payload, seq):
    """XOR (frames, 8) payload words with the PRBS15 masks of each frame's seq; its own inverse."""
    payload = np.asarray(payload, dtype=np.int64) & 0xFFFF
    return payload ^ SCRAMBLE_MASK[np.asarray(seq, dtype=np.int64) & 0x7F]


# HEADER AND POSITION WORD

def position_word(sfn, group):
    body = ((int(sfn) & 0x3FF) << 14) | (int(group) & 0x3FFF)
    return (body << 8) | crc8(body)


def split_position_word(word):
    body = word >> 8
    return {"sfn": body >> 14, "group": body & 0x3FFF, "crc_ok": crc8(body) == (word & 0xFF)}


def header_words(fpos, sfn):
    """Header words for arrays of frame position and system frame number."""
    fpos = np.asarray(fpos, dtype=np.int64)
    sfn = np.asarray(sfn, dtype=np.int64)
    seq = fpos & 0x7F
    marker = (fpos == 0).astype(np.int64)
    group = fpos // GROUP
    words = {}
    pos_bit = np.empty_like(fpos)
    for index in range(fpos.size):
        key = (int(sfn.flat[index]), int(group.flat[index]))
        if key not in words:
            words[key] = position_word(*key)
        pos_bit.flat[index] = (words[key] >> (31 - int(fpos.flat[index]) % GROUP)) & 1
    value12 = (SYNC << 9) | (seq << 2) | (marker << 1) | pos_bit
    return (value12 << 4) | _CRC4[value12]


def header_fields(word):
    word = np.asarray(word, dtype=np.int64)
    value12 = word >> 4
    return {
        "sync": word >> 13,
        "seq": (word >> 6) & 0x7F,
        "marker": (word >> 5) & 1,
        "pos": (word >> 4) & 1,
        "check": word & 0xF,
        "good": ((word >> 13) == SYNC) & (_CRC4[value12] == (word & 0xF)),
    }


# FRAME STREAM

def frame_positions(count, fpos0=0, sfn0=0):
    absolute = fpos0 + np.arange(count, dtype=np.int64)
    return absolute % FRAMES_PER_RADIO, (sfn0 + absolute // FRAMES_PER_RADIO) % 1024


def lane_words(samples):
    """(4, frames) complex integer samples to (frames, 8) lane words I0 Q0 I1 Q1 ..."""
    samples = np.asarray(samples)
    re = np.real(samples).astype(np.int64)
    im = np.imag(samples).astype(np.int64)
    words = np.empty((samples.shape[1], PAYLOAD_LANES), dtype=np.int64)
    words[:, 0::2] = re.T & 0xFFFF
    words[:, 1::2] = im.T & 0xFFFF
    return words


def build_frames(payload, fpos0=0, sfn0=0):
    """Link frames (frames, 9) of 16-bit words for (frames, 8) lane words starting at fpos0."""
    payload = np.asarray(payload, dtype=np.int64)
    fpos, sfn = frame_positions(payload.shape[0], fpos0, sfn0)
    frames = np.empty((payload.shape[0], LANES), dtype=np.int64)
    frames[:, :PAYLOAD_LANES] = scramble(payload, fpos)
    frames[:, HEADER_LANE] = header_words(fpos, sfn)
    return frames


# IMPAIRMENTS

class Impairments:
    """Impairments keyed by frame index of the clean stream.

    header_errors: {frame: 16-bit mask XORed into the header word}
    bit_errors: {frame: (lane, mask)}
    slips: {frame: +1 (a bit gained before the frame) or -1 (its first bit lost)}
    gaps: {frame: n} the clock stops for frames frame to frame + n - 1, which are never sent
    """

    def __init__(self, header_errors=None, bit_errors=None, slips=None, gaps=None):
        self.header_errors = dict(header_errors or {})
        self.bit_errors = dict(bit_errors or {})
        self.slips = dict(slips or {})
        self.gaps = dict(gaps or {})

    @classmethod
    def from_dict(cls, spec):
        spec = spec or {}
        return cls(
            header_errors={int(k): int(v) for k, v in spec.get("header_errors", {}).items()},
            bit_errors={int(k): (int(v[0]), int(v[1])) for k, v in spec.get("bit_errors", {}).items()},
            slips={int(k): int(v) for k, v in spec.get("slips", {}).items()},
            gaps={int(k): int(v) for k, v in spec.get("gaps", {}).items()},
        )

    def lost(self, count):
        keep = np.ones(count, dtype=bool)
        for frame, length in self.gaps.items():
            keep[frame:frame + length] = False
        return ~keep


CONTROL_HEADER_ERROR = 0x1
CONTROL_BIT_ERROR = 0x2
CONTROL_SLIP = 0x4
CONTROL_SLIP_LOSE = 0x8
CONTROL_GAP = 0x10


def impair_frames(frames, impairments):
    """Apply word-level errors and return (frames sent, control words, clean frame index of each)."""
    frames = np.array(frames, dtype=np.int64)
    control = np.zeros(frames.shape[0], dtype=np.int64)
    for frame, mask in impairments.header_errors.items():
        frames[frame, HEADER_LANE] ^= mask & 0xFFFF
        control[frame] |= CONTROL_HEADER_ERROR
    for frame, (lane, mask) in impairments.bit_errors.items():
        frames[frame, lane] ^= mask & 0xFFFF
        control[frame] |= CONTROL_BIT_ERROR
    for frame, step in impairments.slips.items():
        control[frame] |= CONTROL_SLIP | (CONTROL_SLIP_LOSE if step < 0 else 0)

    # a gap is reported on the first frame sent after it
    lost = impairments.lost(frames.shape[0])
    for frame, length in impairments.gaps.items():
        after = frame + length
        if after < frames.shape[0]:
            control[after] |= CONTROL_GAP | (length << 16)
    index = np.flatnonzero(~lost)
    return frames[index], control[index], index


def serial_lanes(frames, control, fill_bit=1):
    """Serial bits (9, n) per lane, most significant bit first, with slips applied.

    Returns the bits, the bit offset of every frame's first bit and a list of
    (bit index, frames) where the clock stops.
    """
    shifts = np.arange(WORD_BITS - 1, -1, -1)
    bits = ((np.asarray(frames, dtype=np.int64)[:, :, None] >> shifts) & 1).astype(np.uint8)
    pieces = []
    gaps = []
    starts = np.zeros(bits.shape[0], dtype=np.int64)
    length = 0
    for index in range(bits.shape[0]):
        word_bits = bits[index].T
        c = int(control[index])
        if c & CONTROL_GAP:
            gaps.append((length, c >> 16))
        if c & CONTROL_SLIP:
            if c & CONTROL_SLIP_LOSE:
                word_bits = word_bits[1:]
            else:
                pieces.append(np.full((1, LANES), fill_bit, dtype=np.uint8))
                length += 1
        starts[index] = length
        pieces.append(word_bits)
        length += word_bits.shape[0]
    return np.concatenate(pieces, axis=0).T.copy(), starts, gaps


def stream(samples, fpos0=0, sfn0=0, impairments=None):
    """Front-end frame stream for (4, frames) samples: dict of frames, control, index, bits, gaps."""
    impairments = impairments or Impairments()
    clean = build_frames(lane_words(samples), fpos0, sfn0)
    frames, control, index = impair_frames(clean, impairments)
    bits, starts, gaps = serial_lanes(frames, control)
    return {"clean": clean, "frames": frames, "control": control, "index": index,
            "bits": bits, "starts": starts, "gaps": gaps}


def captured(link_stream, first, count):
    """Samples the reference receiver delivers for clean frames first to first + count - 1.

    Returns (4, count) samples with zeros on every frame not received good, the count of
    such frames, and how many of them the receiver never reported (lost in a gap or passed
    in the hunt), which the link zero-fills. A frame is good when the receiver was locked on
    its own first bit and its header passed.
    """
    records, _ = receive(link_stream["bits"])
    by_offset = {r["offset"]: r for r in records if r["good"]}
    samples = np.zeros((4, count), dtype=complex)
    good = np.zeros(count, dtype=bool)
    span = [None, None]
    for sent, clean in enumerate(link_stream["index"]):
        if first <= clean < first + count:
            offset = int(link_stream["starts"][sent])
            span = [offset if span[0] is None else span[0], offset + WORD_BITS]
            record = by_offset.get(offset)
            if record is not None:
                samples[:, clean - first] = payload_samples(record["payload"][None, :])[:, 0]
                good[clean - first] = True
    errors = int(np.count_nonzero(~good))
    reported_bad = sum(1 for r in records if not r["good"] and span[0] is not None and
                       span[0] <= r["offset"] < span[1])
    return samples, errors, max(errors - reported_bad, 0)


# DECODER

def decode_frames(frames):
    """Judge and descramble aligned frames: header fields, payload words and position words."""
    frames = np.asarray(frames, dtype=np.int64)
    fields = header_fields(frames[:, HEADER_LANE])
    payload = scramble(frames[:, :PAYLOAD_LANES], fields["seq"])
    return {"header": fields, "payload": payload}


def signed16(words):
    words = np.asarray(words, dtype=np.int64) & 0xFFFF
    return words - ((words & 0x8000) << 1)


def payload_samples(payload):
    """(frames, 8) lane words to (4, frames) complex samples."""
    payload = signed16(payload)
    return (payload[:, 0::2] + 1j * payload[:, 1::2]).T


def position_words(pos_bits, seq):
    """Collect position words from runs of 32 frames starting at seq[4:0] = 0."""
    words = []
    pos_bits = np.asarray(pos_bits)
    seq = np.asarray(seq)
    starts = np.flatnonzero((seq & 0x1F) == 0)
    for start in starts:
        if start + GROUP > len(seq):
            break
        if not np.array_equal(seq[start:start + GROUP] & 0x1F, np.arange(GROUP)):
            continue
        word = 0
        for bit in pos_bits[start:start + GROUP]:
            word = (word << 1) | int(bit)
        words.append((int(start), word))
    return words


def receive(bits, lock_good=LOCK_GOOD, loss_bad=LOSS_BAD):
    """Reference receiver on the serial bits: hunt, lock and judge every frame.

    Returns a list of frame records (bit offset, seq, good, payload words) emitted while
    locked, plus lock and loss events. Records start with the frame after the one whose header
    completes lock, so the lock_good frames of the hunt count as missed. After a loss of lock an
    alignment that has already shown lock_good good headers is taken at its next frame.
    """
    bits = np.asarray(bits, dtype=np.int64)
    total = bits.shape[1]
    weights = 1 << np.arange(WORD_BITS - 1, -1, -1)

    def word(lane, offset):
        return int(bits[lane, offset:offset + WORD_BITS] @ weights)

    def good_header(offset):
        fields = header_fields(word(HEADER_LANE, offset))
        return bool(fields["good"]), int(fields["seq"])

    records = []
    events = []
    offset = 0
    locked = False
    expected = 0
    bad_run = 0
    while offset + WORD_BITS <= total:
        if not locked:
            # hunt: first bit offset with lock_good good headers in sequence
            found = False
            for start in range(offset, min(offset + WORD_BITS, total)):
                if start + lock_good * WORD_BITS > total:
                    break
                checks = [good_header(start + k * WORD_BITS) for k in range(lock_good)]
                if all(g for g, _ in checks) and all(
                        checks[k][1] == (checks[0][1] + k) & 0x7F for k in range(lock_good)):
                    found = True
                    break
            if not found:
                offset += WORD_BITS
                continue
            # lock is taken after the frame that completes it, and the next frame is the first reported
            locked = True
            bad_run = 0
            offset = start + lock_good * WORD_BITS
            expected = (checks[0][1] + lock_good) & 0x7F
            events.append(("lock", offset, expected))

        good, seq = good_header(offset)
        good = good and seq == expected
        payload = np.array([word(lane, offset) for lane in range(PAYLOAD_LANES)], dtype=np.int64)
        if good:
            payload = scramble(payload, seq)
            bad_run = 0
        else:
            payload = np.zeros(PAYLOAD_LANES, dtype=np.int64)
            bad_run += 1
        records.append({"offset": offset, "seq": expected, "good": good, "payload": payload})
        expected = (expected + 1) & 0x7F
        offset += WORD_BITS
        if bad_run >= loss_bad:
            locked = False
            events.append(("loss", offset, expected))

            # The hunt trackers keep running in lock. After the loss the first frame, at any
            # alignment within one frame of the old one, that ends after the last judged frame
            # and completes lock_good good headers in sequence takes lock, and the frame after it
            # is the first reported.
            retake = None
            for end in range(offset + 1, offset + WORD_BITS + 1):
                start = end - lock_good * WORD_BITS
                if start < 0 or end > total:
                    continue
                checks = [good_header(start + k * WORD_BITS) for k in range(lock_good)]
                if all(g for g, _ in checks) and all(
                        checks[k][1] == (checks[0][1] + k) & 0x7F for k in range(lock_good)):
                    retake = (end, (checks[-1][1] + 1) & 0x7F)
                    break
            if retake is not None:
                offset, seq = retake
                # A slip that adds a bit retakes a frame already written as bad. Frames behind
                # the next position are dropped, so no position is written twice.
                behind = (expected - seq) & 0x7F
                if 0 < behind < 64:
                    offset += behind * WORD_BITS
                    seq = expected
                expected = seq
                locked = True
                bad_run = 0
                events.append(("lock", offset, expected))
    return records, events
