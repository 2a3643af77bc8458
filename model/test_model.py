# =============================================================================
# test_model.py: self-test of the reference model
# =============================================================================
# Usage: python3 -m pytest model/test_model.py, or python3 model/test_model.py
# where pytest is not installed.

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tsi_model as tsi
import vectors

# =============================================================================
# Helpers
# =============================================================================

def crc_table(poly, crc_bits, value_bits):
    # Byte-wide table form, fed with the value padded on the left to whole
    # bytes. Leading zero bits leave a zero-initialised CRC at zero.
    table = []
    for byte in range(256):
        crc = 0
        for i in reversed(range(8)):
            feedback = ((crc >> (crc_bits - 1)) ^ (byte >> i)) & 1
            crc = (crc << 1) & ((1 << crc_bits) - 1)
            if feedback:
                crc ^= poly
        table.append(crc)

    def compute(value):
        crc = 0
        padded = -(-value_bits // 8) * 8
        for shift in range(padded - 8, -1, -8):
            byte = (value >> shift) & 0xFF
            if crc_bits >= 8:
                crc = table[((crc >> (crc_bits - 8)) ^ byte) & 0xFF] ^ ((crc << 8) & ((1 << crc_bits) - 1))
            else:
                crc = table[((crc << (8 - crc_bits)) ^ byte) & 0xFF]
        return crc

    return compute


def loopback_case():
    return vectors.case_setup()

# =============================================================================
# Sub-slots
# =============================================================================

def test_period_at_32_clients():
    assert tsi.CLIENTS == 32
    assert tsi.SUBSLOT_WORDS == 476
    assert tsi.server_words(tsi.CLIENTS) == tsi.MF_PAYLOAD < 1 << 14
    for s in (0, 17, 31):
        positions = tsi.client_positions([s])
        assert len(positions) == 476
        assert all(tsi.subslot(k) == s for k in positions)


def test_spread_subslots():
    for n in range(1, tsi.CLIENTS + 1):
        for first in (0, 5):
            subslots = tsi.spread_subslots(n, first)
            assert len(set(subslots)) == n
            gaps = [(b - a) % tsi.CLIENTS for a, b in zip(subslots, subslots[1:] + subslots[:1])]
            if n > 1:
                assert max(gaps) - min(gaps) <= 1
                assert sum(gaps) == tsi.CLIENTS


def test_case_clients_fit():
    calendar, clients = loopback_case()
    assert len(calendar) == tsi.CLIENTS
    assert sum(owner is not None for owner in calendar) == sum(c.n for c in clients)
    for c in clients:
        assert 0 <= c.client < tsi.CLIENTS
        assert c.p == c.n * 476 and c.cm < c.p
    assert any(c.cm == c.p - 1 for c in clients)


def test_records_beyond_clients_are_zero():
    calendar, clients = loopback_case()
    frames = tsi.map_multiframe(0x40, calendar, clients)
    for j in range(tsi.MF_FRAMES * tsi.ROWS):
        frame, row = divmod(j, tsi.ROWS)
        record = (frames[frame][row * tsi.ROW_WORDS] >> 49) & ((1 << 35) - 1)
        if j >= tsi.CLIENTS:
            assert record == 0
        if j in {c.client for c in clients}:
            assert record != 0

# =============================================================================
# CRC
# =============================================================================

def test_crc8_matches_table():
    table = crc_table(tsi.CRC8_POLY, 8, 14)
    for cm in range(1 << 14):
        assert tsi.crc8_cm(cm) == table(cm)


def test_crc5_matches_table():
    table = crc_table(tsi.CRC5_POLY, 5, 8)
    for cnd in range(256):
        assert tsi.crc5_cnd(cnd) == table(cnd)


def test_crc8_catches_single_bit_errors():
    for cm in range(0, 1 << 14, 7):
        word = tsi.overhead_word(0x21, 1, cm=cm, cnd=cm & 0xFF)
        assert tsi.parse_overhead(word)["cm_ok"]

        # Cm and CRC-8 fields
        for bit in range(62, 84):
            assert not tsi.parse_overhead(word ^ (1 << bit))["cm_ok"]

        # sigma CnD and CRC-5 fields
        for bit in range(49, 62):
            fields = tsi.parse_overhead(word ^ (1 << bit))
            assert fields["cm_ok"] and not fields["cnd_ok"]


# =============================================================================
# Scrambler and overhead
# =============================================================================

def test_keystream_starts_at_seed():
    keystream = tsi.frame_keystream()
    assert len(keystream) == tsi.FRAME_BLOCKS
    assert keystream[0] >> 112 == tsi.SCRAMBLER_SEED
    assert len(set(keystream)) == tsi.FRAME_BLOCKS


def test_overhead_fields():
    word = tsi.overhead_word(0x9C, 0, cp=1, np_bit=0, cm=0x2ABC, cnd=0x5A)
    fields = tsi.parse_overhead(word)
    assert fields["fas"] == tsi.FAS
    assert (fields["mfas"], fields["row"], fields["cp"], fields["np"]) == (0x9C, 0, 1, 0)
    assert (fields["cm"], fields["cnd"]) == (0x2ABC, 0x5A)
    assert fields["cm_ok"] and fields["cnd_ok"] and fields["spare"] == 0
    assert tsi.overhead_word(0x9C, 2, cp=1, np_bit=1) >> 84 & 3 == 0

# =============================================================================
# GMP
# =============================================================================

def test_exactly_cm_data_words():
    rng = random.Random(5)
    for n in (1, 2, 3, 16, 31, 32):
        p = tsi.server_words(n)
        for cm in (0, 1, p // 2, p - 1, p, rng.randrange(p + 1)):
            pattern = tsi.gmp_pattern(p, cm)
            assert sum(pattern) == cm
            assert pattern == [tsi.gmp_is_data(j, p, cm) for j in range(1, p + 1)]


def test_accumulator_stays_below_p():
    for n in (17, 31, 32):
        p = tsi.server_words(n)
        context = tsi.GmpContext(p, p - 120)
        for _ in range(p):
            context.step()
            assert 0 <= context.acc < p


def test_cm_controller():
    assert tsi.set_point(20, 476) == 9
    assert tsi.cm_next(300, 9, 20, 476) == 300
    assert tsi.cm_next(300, 13, 20, 476) == 302
    assert tsi.cm_next(300, 8, 20, 476) == 299
    p = tsi.server_words(1)
    assert tsi.cm_next(p - 1, 6, 6, p) == p - 1
    assert tsi.cm_next(5, 0, 40, p) == 0
    assert tsi.cm_next(300, 9, 20, 476, 304) == 298
    assert tsi.cm_next(300, 9, 20, 476, 297) == 301
    assert tsi.cm_next(300, 15, 20, 476, 302) == 302


def test_lap_margin():
    margins = [tsi.lap_margin(tsi.server_words(n)) for n in (1, 2, 4, 8, 16, 32)]
    assert margins == [2, 3, 5, 9, 16, 31]
    assert max(tsi.lap_margin(p) for p in range(tsi.MF_PAYLOAD + 1)) < 32


def test_lap_aware_fill():
    size = 6
    write, read = 0, 0
    for _ in range(size):
        write = tsi.advance_pointer(write, size)
    assert tsi.region_fill(write, read, size) == size
    for _ in range(3):
        read = tsi.advance_pointer(read, size)
    for _ in range(50):
        assert tsi.region_fill(write, read, size) == 3
        write = tsi.advance_pointer(write, size)
        read = tsi.advance_pointer(read, size)


# =============================================================================
# Round trip
# =============================================================================

def test_lane_rotation_places_overhead():
    frames = [[0] * tsi.FRAME_BLOCKS for _ in range(4)]
    for f in range(4):
        for row in range(tsi.ROWS):
            frames[f][row * tsi.ROW_WORDS] = tsi.overhead_word(f + 0x3E, row)
    lanes = tsi.distribute(frames, 0x3E)
    for lane in range(tsi.LANES):
        assert len(lanes[lane]) == 4 * 510
        for f in range(4):
            mfas = 0x3E + f
            row = (mfas - lane) % 4
            index = 255 * f + (255 * row) // 4
            high = lanes[lane][2 * index]
            assert high >> 32 == tsi.FAS and (high >> 22) & 3 == row


def test_round_trip_recovers_every_word():
    calendar, clients = loopback_case()
    first_mfas = 0xF0
    frames = []
    for mf in range(2):
        frames += tsi.map_multiframe(first_mfas + 16 * mf, calendar, clients)
    lanes = tsi.distribute([tsi.scramble_frame(f) for f in frames], first_mfas)
    received, mfas_list = tsi.gather(lanes)
    assert mfas_list == [(first_mfas + f) & 0xFF for f in range(32)]

    demapper = tsi.Demapper(calendar, {c.client: c.n for c in clients})
    for blocks in received:
        demapper.frame(tsi.descramble_frame(blocks))
    assert demapper.cm_errors == 0 and demapper.cnd_errors == 0
    for c in clients:
        sent = [tsi.client_word(c.client, seq) for seq in range(c.cm, 2 * c.cm)]
        assert demapper.words[c.client] == sent
        assert c.seq == 2 * c.cm


def test_corrupted_cm_is_ignored():
    calendar, clients = loopback_case()
    frames = []
    for mf in range(2):
        frames += tsi.map_multiframe(16 * mf, calendar, clients)
    record = 27
    frame, row = divmod(record, tsi.ROWS)
    frames[frame][row * tsi.ROW_WORDS] ^= 1 << 75
    demapper = tsi.Demapper(calendar, {c.client: c.n for c in clients})
    for blocks in frames:
        demapper.frame(blocks)
    assert demapper.cm_errors == 1
    assert demapper.words[record] == []


if __name__ == "__main__":
    passes = 0
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passes += 1
                print("PASS", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    print(f"model: {passes} passed, {failures} failed")
    sys.exit(1 if failures or not passes else 0)
