# =============================================================================
# region_size.py: worst-case bank region fill per client
# =============================================================================

import argparse
import math
import sys
import time
from collections import deque
from functools import lru_cache
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tsi_model as tsi

# =============================================================================
# Model settings
# =============================================================================

CLIENTS          = tsi.CLIENTS
PPM_CASES        = (+20e-6, -20e-6)
FRACTIONS        = (-0.5, +0.5)
ALLOCATIONS      = (("spread", "spread"), ("consecutive", "consecutive"),
                    ("spread", "consecutive"), ("consecutive", "spread"))
CNOM_BELOW_P     = 3
WARMUP_MF        = 8
MEASURE_MF       = 24
TOTAL_MF         = WARMUP_MF + MEASURE_MF

# Cycles per four ingress blocks at nominal line rate
GROUP_CYCLES     = 4000.0 / tsi.LINE_BLOCKS_PER_KCYCLE

# Pipeline offsets in core cycles
INGRESS_LATENCY  = 12
VIEW_DELAY       = 7
READ_ACCESS      = 2
WRITE_COMMIT     = 1

QUICK_PHASES     = 4

# R(n) at CLIENTS = 32 with spread allocations, from the full run
STATED_REGION    = {1: 9, 2: 11, 4: 13, 8: 17, 16: 27, 32: 49}

ROW_CYCLES       = tsi.ROW_WORDS * 1000.0 / tsi.LINE_BLOCKS_PER_KCYCLE
GOLDEN           = (math.sqrt(5) - 1) / 2


def slot_cycles(multiframes):
    slots = np.arange(multiframes * tsi.MF_BLOCKS, dtype=np.int64)
    return ((slots + 1) * tsi.PACE_DEN + tsi.PACE_NUM - 1) // tsi.PACE_NUM


SLOT_CYCLE = slot_cycles(TOTAL_MF)


def subslot_counts(clients):
    counts = [1]
    while counts[-1] * 2 < clients:
        counts.append(counts[-1] * 2)
    return tuple(counts) + (clients,)

# =============================================================================
# Positions and patterns
# =============================================================================

def position_blocks(n, allocation, first):
    return positions_at(n, allocation, first, CLIENTS)


@lru_cache(maxsize=None)
def positions_at(n, allocation, first, clients):
    if allocation == "spread":
        subslots = tsi.spread_subslots(n, first, clients)
    else:
        subslots = tsi.consecutive_subslots(n, first, clients)
    positions = tsi.client_positions(subslots, clients)
    blocks = [f * tsi.FRAME_BLOCKS + b for f, b in map(tsi.payload_block, positions)]
    return np.array(blocks, dtype=np.int64)


@lru_cache(maxsize=None)
def data_mask(p, cm):
    j = np.arange(1, p + 1, dtype=np.int64)
    return (j * cm) // p != ((j - 1) * cm) // p


def far_cm(mfs, cnom, p, fraction):
    # The far end is a mapper like this one: a sigma-delta of the client's
    # fractional rate, plus a +-1 swing between multiframes from its own
    # fill controller.
    rate = cnom + fraction
    cm = np.floor((mfs + 1) * rate) - np.floor(mfs * rate)
    cm += np.where(mfs % 2 == 0, 1, -1)
    return np.clip(cm, 0, p - 1).astype(np.int64)


def ingress_cycle(blocks, phase, group):
    return (phase + np.ceil((blocks // 4) * group) + blocks % 4).astype(np.int64) + INGRESS_LATENCY


# Counts events at or before each cycle: a table for dense event lists,
# a binary search for sparse ones, whichever is faster.
def counter(cycles, horizon):
    cycles = cycles[(cycles > 0) & (cycles < horizon)]
    if cycles.size * 8 > horizon:
        table = np.cumsum(np.bincount(cycles, minlength=horizon))
        return lambda at: table[at]
    return lambda at: np.searchsorted(cycles, at, "right")


def case_phase(k, phases):
    # Phase k starts the ingress multiframe k*64/phases rows after the egress
    # one, plus a row fraction spread by the golden ratio, because a plain
    # step of whole rows would repeat the same row phase in every case.
    return (k * tsi.MF_FRAMES * tsi.ROWS // phases + (k * GOLDEN) % 1.0) * ROW_CYCLES

# =============================================================================
# Event model of one client region
# =============================================================================

# Fill is kept relative to the controller's set point (size >> 1), so the
# result holds for every region size as long as the region neither
# overflows nor runs empty. Returns the highest true fill after a bank
# write and the lowest fill the mapper sees at a data position.
def simulate(n, allocation, ingress_first, egress_first, client, phase, ppm, cnom, fraction):
    p = tsi.server_words(n, CLIENTS)
    ingress_blocks = position_blocks(n, allocation[0], ingress_first)
    egress_blocks = position_blocks(n, allocation[1], egress_first)

    # ingress writes at the far end's data positions
    group = GROUP_CYCLES / (1.0 + ppm)
    far_mf_cycles = tsi.MF_BLOCKS / 4 * group
    first_mf = -int(phase // far_mf_cycles) - 2
    last_mf = int((SLOT_CYCLE[-1] - phase) // far_mf_cycles) + 2
    mfs = np.arange(first_mf, last_mf + 1, dtype=np.int64)
    mask = np.stack([data_mask(p, int(cm)) for cm in far_cm(mfs, cnom, p, fraction)])
    blocks = (mfs[:, None] * tsi.MF_BLOCKS + ingress_blocks[None, :])[mask]
    write_cycle = ingress_cycle(blocks, phase, group)
    horizon = int(SLOT_CYCLE[-1]) + 2

    # Writes up to cycle 0 form the starting fill, which is the set point.
    written = counter(write_cycle, horizon)

    # egress mapper, one multiframe at a time
    jc_block = (client // 4) * tsi.FRAME_BLOCKS + (client % 4) * tsi.ROW_WORDS
    request_cycles = []
    read_cycles = []
    reads_before = 0
    cm = cnom
    cm_used = []
    for mf in range(TOTAL_MF):
        cm_used.append(cm)
        requests = SLOT_CYCLE[mf * tsi.MF_BLOCKS + egress_blocks]
        reads = requests[data_mask(p, cm)]
        request_cycles.append(requests)
        read_cycles.append(reads)

        # Cm for the next multiframe at the JC slot
        jc_cycle = SLOT_CYCLE[mf * tsi.MF_BLOCKS + jc_block]
        seen = requests[requests <= jc_cycle - VIEW_DELAY]
        if seen.size == 0 and mf > 0:
            seen = request_cycles[-2]
        last_wp = written(seen[-1]) if seen.size else 0
        read_pointer = reads_before + np.searchsorted(reads, jc_cycle, "right")
        cm = tsi.cm_next(cnom, int(last_wp - read_pointer), 0, p)
        reads_before += reads.size

    request_cycle = np.concatenate(request_cycles)
    read_cycle = np.concatenate(read_cycles)
    start = SLOT_CYCLE[WARMUP_MF * tsi.MF_BLOCKS]
    end = SLOT_CYCLE[-1]

    # fill seen by the mapper at each data position
    requested = counter(request_cycle, horizon)
    first_read = np.searchsorted(read_cycle, start, "left")
    index = np.arange(first_read, read_cycle.size)
    latest = requested(read_cycle[index] - VIEW_DELAY) - 1
    last_wp = np.where(latest >= 0, written(request_cycle[np.maximum(latest, 0)]), 0)
    seen_fill = last_wp - index

    # true fill after each bank write
    read = counter(read_cycle, horizon)
    lo = np.searchsorted(write_cycle, start, "left")
    hi = np.searchsorted(write_cycle, end, "right")
    count = written(write_cycle[lo:hi])
    done = read(write_cycle[lo:hi] + WRITE_COMMIT - READ_ACCESS - 1)
    true_fill = count - done

    measured = cm_used[WARMUP_MF:]
    return int(true_fill.max()), int(seen_fill.min()), min(measured), max(measured)

# =============================================================================
# Plain cycle loop of the same region
# =============================================================================

def cycle_model(n, allocation, ingress_first, egress_first, client, phase, ppm, cnom, fraction):
    p = tsi.server_words(n, CLIENTS)
    group = GROUP_CYCLES / (1.0 + ppm)
    far_mf_cycles = tsi.MF_BLOCKS / 4 * group

    # far-end mapper, word by word
    arrivals = set()
    ingress_blocks = position_blocks(n, allocation[0], ingress_first).tolist()
    for mf in range(-int(phase // far_mf_cycles) - 2, TOTAL_MF + 3):
        cm = int(far_cm(np.array([mf]), cnom, p, fraction)[0])
        far = tsi.GmpContext(p, cm)
        for block in ingress_blocks:
            if far.step():
                g = mf * tsi.MF_BLOCKS + block
                cycle = int(phase + math.ceil((g // 4) * group) + g % 4) + INGRESS_LATENCY
                if cycle > 0:
                    arrivals.add(cycle)

    egress_blocks = set(position_blocks(n, allocation[1], egress_first).tolist())
    jc_block = (client // 4) * tsi.FRAME_BLOCKS + (client % 4) * tsi.ROW_WORDS
    start = int(SLOT_CYCLE[WARMUP_MF * tsi.MF_BLOCKS])
    end = int(SLOT_CYCLE[-1])

    writes = 0
    reads = 0
    accesses = deque()
    done = 0
    views = deque()
    last_wp = 0
    accumulator = 0
    slot = 0
    cm = cnom
    context = None
    high, low = -10**9, 10**9
    for cycle in range(1, end + 1):
        # bank write at the pins
        if cycle in arrivals:
            writes += 1
            while accesses and accesses[0] < cycle + WRITE_COMMIT:
                accesses.popleft()
                done += 1
            if start <= cycle:
                high = max(high, writes - done)

        # returned write pointers
        while views and views[0][0] <= cycle:
            last_wp = views.popleft()[1]

        # egress slot
        accumulator += tsi.PACE_NUM
        if accumulator < tsi.PACE_DEN:
            continue
        accumulator -= tsi.PACE_DEN
        block = slot % tsi.MF_BLOCKS
        slot += 1
        if block == 0:
            context = tsi.GmpContext(p, cm)
        if block == jc_block:
            cm = tsi.cm_next(cnom, last_wp - reads, 0, p)
        if block in egress_blocks:
            views.append((cycle + VIEW_DELAY, writes))
            if context.step():
                if cycle >= start:
                    low = min(low, last_wp - reads)
                reads += 1
                accesses.append(cycle + READ_ACCESS)
    return high, low

# =============================================================================
# Sweep
# =============================================================================

def region_for(fill_high, fill_low):
    size = 1
    while (size >> 1) + fill_low < 1 or size - (size >> 1) < fill_high:
        size += 1
    return size


def sweep(n, allocations, phases):
    p = tsi.server_words(n, CLIENTS)
    cnom = p - CNOM_BELOW_P
    high, low, swing = -10**9, 10**9, 0
    worst = {}
    for allocation in allocations:
        span_in = CLIENTS // n if allocation[0] == "spread" else CLIENTS
        span_out = CLIENTS // n if allocation[1] == "spread" else CLIENTS
        for k in range(phases):
            phase = case_phase(k, phases)
            client = (29 * k + 5) % CLIENTS
            for ppm in PPM_CASES:
                for fraction in FRACTIONS:
                    peak, empty, cm_low, cm_high = simulate(
                        n, allocation, (7 * k) % span_in, (13 * k + 3) % span_out,
                        client, phase, ppm, cnom, fraction)
                    case = "%s/%s k=%d ppm=%+d fraction=%+.1f" % (
                        allocation[0], allocation[1], k, round(ppm * 1e6), fraction)
                    if peak > high:
                        high, worst["peak"] = peak, case
                    if empty < low:
                        low, worst["empty"] = empty, case
                    swing = max(swing, cm_high - cm_low)
    return high, low, swing, worst


def check(phases, quick=False):
    if quick:
        steps, ppms, fractions = (1,), PPM_CASES[:1], FRACTIONS[1:]
    else:
        steps, ppms, fractions = range(0, phases, 3), PPM_CASES, FRACTIONS
    cases = 0
    for n, allocation in ((1, ("spread", "spread")), (4, ("consecutive", "spread"))):
        span_in = CLIENTS // n if allocation[0] == "spread" else CLIENTS
        p = tsi.server_words(n, CLIENTS)
        for k in steps:
            for ppm in ppms:
                for fraction in fractions:
                    arguments = (n, allocation, (7 * k) % span_in, (13 * k + 3) % (CLIENTS // n),
                                 (29 * k + 5) % CLIENTS, case_phase(k, phases), ppm,
                                 p - CNOM_BELOW_P, fraction)
                    event = simulate(*arguments)[:2]
                    loop = cycle_model(*arguments)
                    if event != loop:
                        print("check failed: n=%d k=%d ppm=%+d fraction=%+.1f event %s loop %s"
                              % (n, k, round(ppm * 1e6), fraction, event, loop))
                        return False
                    cases += 1
    print("check: event model and cycle loop agree on %d cases" % cases)
    return True

# =============================================================================
# Bank totals
# =============================================================================

# Largest sum of R(n) over client mixes that fill every sub-slot, using
# only the n values in the table.
def worst_mix(region):
    best = [(0, ())] + [None] * CLIENTS
    for total in range(1, CLIENTS + 1):
        for n, size in region.items():
            if n <= total and best[total - n] is not None:
                words = best[total - n][0] + size
                if best[total] is None or words > best[total][0]:
                    best[total] = (words, best[total - n][1] + (n,))
    words, mix = best[CLIENTS]
    counts = sorted(((mix.count(n), n) for n in set(mix)), key=lambda item: item[1])
    return words, " + ".join("%d x n=%d" % item for item in counts)


def bank_verdict(words):
    return "fits" if words <= tsi.BANK_WORDS else "does not fit"

# =============================================================================
# Runs
# =============================================================================

def full_run(phases, counts):
    rows = []
    for n in counts:
        spread = sweep(n, ALLOCATIONS[:1], phases)
        other = sweep(n, ALLOCATIONS[1:], phases) if 1 < n < CLIENTS else spread
        rows.append((n, spread, other))

    print("Region size per client at CLIENTS = %d" % CLIENTS)
    print("%d phases, ppm +20 and -20, Cnom = P - %d, far rate Cnom +-0.5, %d warm-up and %d measured multiframes"
          % (phases, CNOM_BELOW_P, WARMUP_MF, MEASURE_MF))
    print("peak: highest fill above size/2; empty: lowest fill seen at a data position, relative to size/2")
    print()
    print("    n       P   peak  empty  Cm swing   R(n)  R(n) any  R(n) x %d/n  best target" % CLIENTS)
    spread_region = {}
    any_region = {}
    for n, spread, other in rows:
        spread_region[n] = region_for(spread[0], spread[1])
        any_region[n] = region_for(max(spread[0], other[0]), min(spread[1], other[1]))
        best = spread[0] - spread[1] + 1
        print("%5d  %6d  %5d  %5d  %8d  %5d  %8d  %11d  %11d" % (
            n, tsi.server_words(n, CLIENTS), spread[0], spread[1], max(spread[2], other[2]),
            spread_region[n], any_region[n], spread_region[n] * (CLIENTS // n), best))
    print()
    print("Worst cases (allocation at ingress/egress, phase index, line offset, far rate fraction):")
    for n, spread, other in rows:
        print("%5d  %-5s %-48s  %-5s %s" % (n, "peak", spread[3]["peak"], "empty", spread[3]["empty"]))
    print()

    single = spread_region[1] * CLIENTS
    print("%d clients of n = 1 need %d words: %s in a bank of %d"
          % (CLIENTS, single, bank_verdict(single), tsi.BANK_WORDS))
    for name, region in (("spread", spread_region), ("any placement", any_region)):
        words, mix = worst_mix(region)
        print("worst mix of %d sub-slots, %s: %s, %d words: %s"
              % (CLIENTS, name, mix, words, bank_verdict(words)))


# A few phases and spread allocations only, so a region that grows past
# STATED_REGION shows up in seconds. A short sweep can only miss a worst
# case, never invent one.
def quick_run():
    passed = True
    print("quick sweep at CLIENTS = %d, %d phases, spread allocations" % (CLIENTS, QUICK_PHASES))
    print("    n   R(n)  stated")
    region = {}
    for n in subslot_counts(CLIENTS):
        high, low, _, _ = sweep(n, ALLOCATIONS[:1], QUICK_PHASES)
        region[n] = region_for(high, low)
        stated = STATED_REGION.get(n) if CLIENTS == tsi.CLIENTS else None
        if stated is not None and region[n] > stated:
            passed = False
        print("%5d  %5d  %6s" % (n, region[n], "-" if stated is None else stated))

    if CLIENTS == tsi.CLIENTS and STATED_REGION:
        region = STATED_REGION
    words, mix = worst_mix(region)
    passed = passed and words <= tsi.BANK_WORDS
    print("worst mix of %d sub-slots: %s, %d words: %s in a bank of %d"
          % (CLIENTS, mix, words, bank_verdict(words), tsi.BANK_WORDS))
    return passed

# =============================================================================
# Main
# =============================================================================

def main():
    global CLIENTS

    parser = argparse.ArgumentParser(description="Bank region size R(n) per client.")
    parser.add_argument("--clients", type=int, default=tsi.CLIENTS, help="sub-slots per period (S)")
    parser.add_argument("--phases", type=int, default=32, help="relative frame phases per case")
    parser.add_argument("--check", action="store_true", help="compare the event model with a cycle loop first")
    parser.add_argument("--quick", action="store_true", help="short check against the stated R(n), for CI")
    parser.add_argument("--every", action="store_true", help="sweep every n from 1 to CLIENTS")
    args = parser.parse_args()
    if tsi.MF_PAYLOAD % args.clients or not 1 <= args.clients <= 64:
        parser.error("CLIENTS must divide %d and be at most 64" % tsi.MF_PAYLOAD)
    CLIENTS = args.clients
    began = time.time()

    if args.quick:
        passed = check(args.phases, quick=True) and quick_run()
        print("region size quick: %s, run time %.1f s" % ("PASS" if passed else "FAIL", time.time() - began))
        sys.exit(0 if passed else 1)

    if args.check and not check(args.phases):
        sys.exit(1)

    counts = range(1, CLIENTS + 1) if args.every else subslot_counts(CLIENTS)
    full_run(args.phases, counts)
    print("run time %.0f s" % (time.time() - began))


if __name__ == "__main__":
    main()
