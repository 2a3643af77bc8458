# =============================================================================
# tsi_model.py: reference model of frame, GMP and lanes
# =============================================================================
# Usage: import tsi_model from a script in this folder. The module has no
# entry point and uses the standard library only.

from functools import lru_cache

# =============================================================================
# Constants
# =============================================================================

CLIENTS         = 32
WORD_BITS       = 128
LANE_BITS       = 64
LANES           = 4
ROWS            = 4
ROW_WORDS       = 255
FRAME_BLOCKS    = ROWS * ROW_WORDS
FEC_FIRST_WORD  = 239
PAYLOAD_ROW     = 238
FRAME_PAYLOAD   = ROWS * PAYLOAD_ROW
MF_FRAMES       = 16
MF_PAYLOAD      = MF_FRAMES * FRAME_PAYLOAD
MF_BLOCKS       = MF_FRAMES * FRAME_BLOCKS
SUBSLOT_WORDS   = MF_PAYLOAD // CLIENTS

FAS             = 0xF6F62828
CRC8_POLY       = 0x07
CRC5_POLY       = 0x05
SCRAMBLER_SEED  = 0xFFFF

BANK_WORDS      = 384
PACE_NUM        = 10919
PACE_DEN        = 12500
LINE_BLOCKS_PER_KCYCLE = 873.52

WORD_MASK       = (1 << WORD_BITS) - 1
LANE_MASK       = (1 << LANE_BITS) - 1

# =============================================================================
# CRC
# =============================================================================

def crc_bitwise(value, value_bits, poly, crc_bits):
    mask = (1 << crc_bits) - 1
    crc = 0
    for i in reversed(range(value_bits)):
        feedback = ((crc >> (crc_bits - 1)) ^ (value >> i)) & 1
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc8_cm(cm):
    return crc_bitwise(cm & 0x3FFF, 14, CRC8_POLY, 8)


def crc5_cnd(cnd):
    return crc_bitwise(cnd & 0xFF, 8, CRC5_POLY, 5)

# =============================================================================
# Scrambler keystream
# =============================================================================

@lru_cache(maxsize=1)
def frame_keystream():
    state = SCRAMBLER_SEED
    blocks = []
    for _ in range(FRAME_BLOCKS):
        word = 0
        for _ in range(WORD_BITS):
            out = (state >> 15) & 1
            feedback = ((state >> 15) ^ (state >> 11) ^ (state >> 2) ^ state) & 1
            state = ((state << 1) & 0xFFFF) | feedback
            word = (word << 1) | out
        blocks.append(word)
    return tuple(blocks)


def is_overhead(block):
    return block % ROW_WORDS == 0


def scramble_frame(blocks):
    keystream = frame_keystream()
    return [word if is_overhead(b) else word ^ keystream[b] for b, word in enumerate(blocks)]


descramble_frame = scramble_frame

# =============================================================================
# Overhead word
# =============================================================================

def jc_record_client(frame_in_mf, row):
    return frame_in_mf * ROWS + row


def overhead_word(mfas, row, cp=0, np_bit=0, cm=None, cnd=0):
    word = (FAS << 96) | ((mfas & 0xFF) << 88) | ((row & 3) << 86)
    if row == 0:
        word |= ((cp & 1) << 85) | ((np_bit & 1) << 84)
    if cm is not None:
        word |= (cm & 0x3FFF) << 70
        word |= crc8_cm(cm) << 62
        word |= (cnd & 0xFF) << 54
        word |= crc5_cnd(cnd) << 49
    return word


def parse_overhead(word):
    cm = (word >> 70) & 0x3FFF
    cnd = (word >> 54) & 0xFF
    return {
        "fas":    (word >> 96) & 0xFFFFFFFF,
        "mfas":   (word >> 88) & 0xFF,
        "row":    (word >> 86) & 3,
        "cp":     (word >> 85) & 1,
        "np":     (word >> 84) & 1,
        "cm":     cm,
        "cm_ok":  ((word >> 62) & 0xFF) == crc8_cm(cm),
        "cnd":    cnd,
        "cnd_ok": ((word >> 49) & 0x1F) == crc5_cnd(cnd),
        "spare":  word & ((1 << 49) - 1),
    }

# =============================================================================
# Payload positions
# =============================================================================

def payload_block(index):
    frame, within = divmod(index, FRAME_PAYLOAD)
    row, word = divmod(within, PAYLOAD_ROW)
    return frame, row * ROW_WORDS + word + 1


def subslot(index, clients=CLIENTS):
    return index % clients


def server_words(n, clients=CLIENTS):
    return n * (MF_PAYLOAD // clients)


def spread_subslots(n, first=0, clients=CLIENTS):
    return sorted((first + i * clients // n) % clients for i in range(n))


def consecutive_subslots(n, first=0, clients=CLIENTS):
    return sorted((first + i) % clients for i in range(n))


def client_positions(subslots, clients=CLIENTS):
    chosen = set(subslots)
    return [k for k in range(MF_PAYLOAD) if k % clients in chosen]

# =============================================================================
# GMP sigma-delta
# =============================================================================

class GmpContext:
    def __init__(self, p, cm):
        if not 0 <= cm <= p:
            raise ValueError("Cm out of range")
        self.p = p
        self.cm = cm
        self.d = p - cm
        self.acc = 0

    def step(self):
        if self.acc >= self.d:
            self.acc -= self.d
            return True
        self.acc += self.cm
        return False


def gmp_pattern(p, cm):
    context = GmpContext(p, cm)
    return [context.step() for _ in range(p)]


def gmp_is_data(j, p, cm):
    return (j * cm) // p != ((j - 1) * cm) // p

# =============================================================================
# Egress Cm controller
# =============================================================================

def region_fill(write_pointer, read_pointer, size):
    write_lap, write_offset = write_pointer >> 9, write_pointer & 0x1FF
    read_lap, read_offset = read_pointer >> 9, read_pointer & 0x1FF
    if write_lap == read_lap:
        return write_offset - read_offset
    return size - read_offset + write_offset


def advance_pointer(pointer, size):
    lap, offset = pointer >> 9, pointer & 0x1FF
    offset += 1
    if offset == size:
        offset = 0
        lap ^= 1
    return (lap << 9) | offset


# The mapper takes a fill above size - lap_margin(P) as a lap, because its
# last_wp may be that many words old.
def lap_margin(p):
    return (p >> 9) + 2


# Set point of the fill, in the middle of the fills that take no lap
def set_point(size, p):
    return (size - lap_margin(p)) >> 1


# error is the fill less the set point, and cm the Cm of the MF that holds
# the record. The offset of that Cm from Cnom is taken off the error,
# because it still moves words until the new Cm applies.
def cm_step(cnom, error, cm, p):
    return max(0, min(p - 1, cnom + ((error - (cm - cnom)) >> 1)))


def cm_next(cnom, fill, size, p, cm=None):
    return cm_step(cnom, fill - set_point(size, p), cnom if cm is None else cm, p)

# =============================================================================
# Client words
# =============================================================================

def client_tag(client):
    return 0xCA00 | client


def client_word(client, seq):
    tag = client_tag(client)
    seq &= 0xFFFFFFFF
    return (tag << 112) | (seq << 80) | ((seq ^ 0xFFFFFFFF) << 48) | (seq << 16) | tag

# =============================================================================
# Mapper
# =============================================================================

class Client:
    def __init__(self, client, n, cm, cnd=0, clients=CLIENTS):
        self.client = client
        self.n = n
        self.p = server_words(n, clients)
        self.cm = cm
        self.cnd = cnd
        self.seq = 0

    def next_word(self):
        word = client_word(self.client, self.seq)
        self.seq += 1
        return word


# The calendar maps each sub-slot to a client id or None. Frames come out
# unscrambled, and the JC records carry cm_next_of(client) or the client's Cm.
def map_multiframe(first_mfas, calendar, clients, cp=0, np_bit=0, cm_next_of=None):
    size = len(calendar)
    by_id = {c.client: c for c in clients}
    contexts = {c.client: GmpContext(c.p, c.cm) for c in clients}
    frames = []
    index = 0
    for frame_in_mf in range(MF_FRAMES):
        mfas = (first_mfas + frame_in_mf) & 0xFF
        blocks = [0] * FRAME_BLOCKS

        # overhead with JC records
        for row in range(ROWS):
            j = jc_record_client(frame_in_mf, row)
            record = by_id.get(j) if j < size else None
            cm = None
            if record is not None:
                cm = cm_next_of(record) if cm_next_of else record.cm
            blocks[row * ROW_WORDS] = overhead_word(mfas, row, cp, np_bit, cm, record.cnd if record else 0)

        # payload
        for row in range(ROWS):
            for word in range(1, FEC_FIRST_WORD):
                owner = calendar[index % size]
                if owner is not None and contexts[owner].step():
                    blocks[row * ROW_WORDS + word] = by_id[owner].next_word()
                index += 1
        frames.append(blocks)
    return frames

# =============================================================================
# Lanes
# =============================================================================

def lane_of(block, mfas):
    return (block + mfas) % LANES


def distribute(frames, first_mfas):
    lanes = [[] for _ in range(LANES)]
    for f, blocks in enumerate(frames):
        mfas = (first_mfas + f) & 0xFF
        for b, word in enumerate(blocks):
            lane = lanes[lane_of(b, mfas)]
            lane.append(word >> LANE_BITS)
            lane.append(word & LANE_MASK)
    return lanes


# Lanes must be aligned and in logical order. MFAS is read from the row 0 OH.
def gather(lanes):
    lane_blocks = len(lanes[0]) // 2
    frames = []
    mfas_list = []
    for f in range(lane_blocks // (FRAME_BLOCKS // LANES)):
        start = f * (FRAME_BLOCKS // LANES)
        mfas = None
        for lane in range(LANES):
            high = lanes[lane][2 * start]
            row = (high >> 22) & 3
            if high >> 32 == FAS and row == 0:
                mfas = (high >> 24) & 0xFF
        if mfas is None:
            raise ValueError("no row 0 overhead in frame %d" % f)
        blocks = []
        for b in range(FRAME_BLOCKS):
            lane = lanes[lane_of(b, mfas)]
            i = 2 * (start + b // LANES)
            blocks.append((lane[i] << LANE_BITS) | lane[i + 1])
        frames.append(blocks)
        mfas_list.append(mfas)
    return frames, mfas_list

# =============================================================================
# Demapper
# =============================================================================

class Demapper:
    def __init__(self, calendar, sizes):
        self.calendar = calendar
        self.sizes = sizes
        self.cm_next = {}
        self.cm_errors = 0
        self.cnd_errors = 0
        self.words = {client: [] for client in sizes}
        self.aligned = False
        self.contexts = {}
        self.index = 0

    def frame(self, blocks):
        overheads = [parse_overhead(blocks[row * ROW_WORDS]) for row in range(ROWS)]
        frame_in_mf = overheads[0]["mfas"] & 0xF

        # multiframe start
        if frame_in_mf == 0:
            self.aligned = True
            self.index = 0
            self.contexts = {}
            for client, n in self.sizes.items():
                p = server_words(n, len(self.calendar))
                self.contexts[client] = GmpContext(p, self.cm_next.get(client, 0))

        # payload
        if self.aligned:
            for row in range(ROWS):
                for word in range(1, FEC_FIRST_WORD):
                    owner = self.calendar[self.index % len(self.calendar)]
                    if owner is not None and self.contexts[owner].step():
                        self.words[owner].append(blocks[row * ROW_WORDS + word])
                    self.index += 1

        # JC records for the next multiframe
        for row, overhead in enumerate(overheads):
            j = jc_record_client(frame_in_mf, row)
            if not overhead["cnd_ok"]:
                self.cnd_errors += 1
            if not overhead["cm_ok"]:
                self.cm_errors += 1
            elif j in self.sizes:
                self.cm_next[j] = overhead["cm"]
