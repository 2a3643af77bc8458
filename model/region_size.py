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
ALLOCATIONS      = (("spread", "spread"), ("consecutive", "consecutive"),
                    ("spread", "consecutive"), ("consecutive", "spread"))

# Cnom below P, and the far end's rate less Cnom in words per MF. The
# client's own rate stays at most P - 3 words per nominal period.
FAR_RATES        = ((4, -0.5), (4, +0.5), (3, -0.5))
WARMUP_MF        = 8
MEASURE_MF       = 24
TOTAL_MF         = WARMUP_MF + MEASURE_MF

# Egress pace trim per MF, in units of PACE_NUM (92 ppm of the line rate):
# one unit fast, one unit slow, and a square wave of four MF each way
TRIM_CASES       = ("fast", "slow", "square")

# Client start: the MF in which it is first held, the MFs followed after
# it, and the fill at its first held access as a share of the set point.
# An empty region waits for the writer, one and a half times the set point
# lies between it and size - M, as when the source writes before the client
# starts, and three times the set point lies above size - M.
START_MF         = 3
START_FOLLOW_MF  = 16
START_FILLS      = (0.0, 0.5, 1.5, 3.0)
START_ACCESSES   = 12
START_POINTS     = (0.1, 0.6)

# Cycles per four ingress blocks at nominal line rate
GROUP_CYCLES     = 4000.0 / tsi.LINE_BLOCKS_PER_KCYCLE

# Pipeline offsets in core cycles, counted at the mapper's step stage. A
# write of cycle w is in the pointer that a request of cycle w or later
# returns, and its word is stored at w + WRITE_COMMIT. A read of cycle t
# reaches the bank at t + READ_ACCESS, where a store in the same cycle may
# or may not be seen. The return of a request is used by the accesses
# VIEW_DELAY cycles or more after it.
INGRESS_LATENCY  = 12
VIEW_DELAY       = 9
READ_ACCESS      = 2
WRITE_COMMIT     = 1

QUICK_PHASES     = 4

# R(n) at CLIENTS = 32 with spread allocations, from the full run
STATED_REGION    = {1: 11, 2: 14, 4: 18, 8: 26, 16: 43, 32: 80}

# MF, counted from the one in which a client is first held, from which its
# words are carried without loss in a region of R(n)
STATED_START     = 0

ROW_CYCLES       = tsi.ROW_WORDS * 1000.0 / tsi.LINE_BLOCKS_PER_KCYCLE
GOLDEN           = (math.sqrt(5) - 1) / 2


def trim_profile(case, multiframes):
    mfs = np.arange(multiframes)
    if case == "fast":
        return np.ones(multiframes, dtype=np.int64)
    if case == "slow":
        return -np.ones(multiframes, dtype=np.int64)
    if case == "square":
        return np.where((mfs // 4) % 2 == 0, 1, -1).astype(np.int64)
    return np.zeros(multiframes, dtype=np.int64)


# Cycle of every egress slot. The accumulator carries over from one MF to
# the next while the trim changes only at MF starts.
@lru_cache(maxsize=None)
def slot_cycles(case, multiframes):
    within = np.arange(1, tsi.MF_BLOCKS + 1, dtype=np.int64) * tsi.PACE_DEN
    cycles = []
    base, accumulator = 0, 0
    for trim in trim_profile(case, multiframes):
        pace = tsi.PACE_NUM + int(trim)
        ends = (within - accumulator + pace - 1) // pace
        cycles.append(base + ends)
        accumulator += int(ends[-1]) * pace - tsi.MF_BLOCKS * tsi.PACE_DEN
        base += int(ends[-1])
    return np.concatenate(cycles)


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


# Rounded down, also before cycle 0, so that no two writes share a cycle
def ingress_cycle(blocks, phase, group):
    return np.floor(phase + np.ceil((blocks // 4) * group) + blocks % 4).astype(np.int64) + INGRESS_LATENCY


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
# Far end and egress timing of one client
# =============================================================================

def far_writes(n, allocation, ingress_first, phase, ppm, cnom, fraction, last_cycle):
    p = tsi.server_words(n, CLIENTS)
    ingress_blocks = position_blocks(n, allocation[0], ingress_first)
    group = GROUP_CYCLES / (1.0 + ppm)
    far_mf_cycles = tsi.MF_BLOCKS / 4 * group
    first_mf = -int(phase // far_mf_cycles) - 2
    last_mf = int((last_cycle - phase) // far_mf_cycles) + 2
    mfs = np.arange(first_mf, last_mf + 1, dtype=np.int64)
    mask = np.stack([data_mask(p, int(cm)) for cm in far_cm(mfs, cnom, p, fraction)])
    blocks = (mfs[:, None] * tsi.MF_BLOCKS + ingress_blocks[None, :])[mask]
    return ingress_cycle(blocks, phase, group)


# Every egress position issues a request, so the write pointer that an
# access sees depends on the timing alone: the one returned for the latest
# request at least VIEW_DELAY cycles before it.
def seen_pointer(request_cycle, written):
    requested = counter(request_cycle, int(request_cycle[-1]) + 2)

    def at(cycles):
        latest = requested(np.maximum(cycles - VIEW_DELAY, 0)) - 1
        return np.where(latest >= 0, written(request_cycle[np.maximum(latest, 0)]), 0)
    return at

# =============================================================================
# Event model of one client region in steady state
# =============================================================================

# Fill is kept relative to the controller's set point, so the
# result holds for every region size as long as the region neither trips
# the lap margin nor runs empty. Returns the highest true fill after a bank
# write, the lowest fill the mapper sees at a data position, the highest it
# sees at any access, the largest pointer age in words at a read, and the
# range of Cm.
def simulate(n, allocation, ingress_first, egress_first, client, phase, ppm, cnom, fraction, trim):
    p = tsi.server_words(n, CLIENTS)
    slot_cycle = slot_cycles(trim, TOTAL_MF)
    egress_blocks = position_blocks(n, allocation[1], egress_first)
    horizon = int(slot_cycle[-1]) + 2

    # Writes up to cycle 0 form the starting fill, which is the set point.
    write_cycle = far_writes(n, allocation, ingress_first, phase, ppm, cnom, fraction, slot_cycle[-1])
    written = counter(write_cycle, horizon)

    mfs = np.arange(TOTAL_MF, dtype=np.int64)
    request_cycle = slot_cycle[(mfs[:, None] * tsi.MF_BLOCKS + egress_blocks[None, :]).ravel()]
    seen = seen_pointer(request_cycle, written)
    jc_block = (client // 4) * tsi.FRAME_BLOCKS + (client % 4) * tsi.ROW_WORDS
    jc_cycle = slot_cycle[mfs * tsi.MF_BLOCKS + jc_block]
    jc_seen = seen(jc_cycle)

    # egress mapper, one multiframe at a time
    read_cycles = []
    jc_fill = []
    reads_before = 0
    cm = cnom
    cm_used = []
    for mf in range(TOTAL_MF):
        cm_used.append(cm)
        requests = request_cycle[mf * egress_blocks.size:(mf + 1) * egress_blocks.size]
        reads = requests[data_mask(p, cm)]
        read_cycles.append(reads)

        # Cm for the next multiframe at the JC slot
        fill = int(jc_seen[mf] - reads_before - np.searchsorted(reads, jc_cycle[mf], "right"))
        jc_fill.append(fill)
        cm = tsi.cm_step(cnom, fill, cm, p)
        reads_before += reads.size

    read_cycle = np.concatenate(read_cycles)
    start = slot_cycle[WARMUP_MF * tsi.MF_BLOCKS]
    end = slot_cycle[-1]

    # fill seen by the mapper at each data position and at every access
    first_read = np.searchsorted(read_cycle, start, "left")
    index = np.arange(first_read, read_cycle.size)
    seen_fill = seen(read_cycle[index]) - index
    first_request = np.searchsorted(request_cycle, start, "left")
    accesses = request_cycle[first_request:]
    access_fill = seen(accesses) - np.searchsorted(read_cycle, accesses, "left")
    access_high = max(int(access_fill.max()), max(jc_fill[WARMUP_MF:]))

    # pointer age: words the bank holds at a read beyond the seen last_wp
    age = written(read_cycle[index] + READ_ACCESS - WRITE_COMMIT) - index - seen_fill

    # true fill after each bank write
    read = counter(read_cycle, horizon)
    lo = np.searchsorted(write_cycle, start, "left")
    hi = np.searchsorted(write_cycle, end, "right")
    count = written(write_cycle[lo:hi])
    done = read(write_cycle[lo:hi] + WRITE_COMMIT - READ_ACCESS - 1)
    true_fill = count - done

    measured = cm_used[WARMUP_MF:]
    return (int(true_fill.max()), int(seen_fill.min()), access_high, int(age.max()),
            min(measured), max(measured))

# =============================================================================
# Client start in a region of a given size
# =============================================================================

# The client is held from a position at START_POINTS of MF START_MF, with
# start_fill words in its region as the first held access sees it. Each
# access tests the fill for the next one. Once the client has been held for
# START_ACCESSES positions and the fill has reached the set point, the next
# position starts it, with its read pointer unchanged if the fill has just
# risen to the set point (at the previous access and not the one before).
# A fill that stood at or above the set point longer, or one outside
# 0..size - M, recentres the pointer to the set point instead. The
# starting position is held too, and records before the start carry Cnom.
# A running client recentres to the set point behind last_wp at every access
# that finds the fill outside 0..size - M, and a data position that finds
# the region empty or lapped gets a replacement word. Returns per MF from
# the start's MF: laps taken and replacement words while running, the
# highest and lowest fill seen, and whether the client runs.
def start_run(n, allocation, ingress_first, egress_first, client, phase, ppm, cnom, fraction, trim,
              size, start_fill, start_point):
    p = tsi.server_words(n, CLIENTS)
    total = START_MF + START_FOLLOW_MF
    slot_cycle = slot_cycles(trim, total)
    egress_blocks = position_blocks(n, allocation[1], egress_first)
    horizon = int(slot_cycle[-1]) + 2
    write_cycle = far_writes(n, allocation, ingress_first, phase, ppm, cnom, fraction, slot_cycle[-1])
    written = counter(write_cycle, horizon)

    mfs = np.arange(total, dtype=np.int64)
    request_cycle = slot_cycle[(mfs[:, None] * tsi.MF_BLOCKS + egress_blocks[None, :]).ravel()]
    seen = seen_pointer(request_cycle, written)
    jc_block = (client // 4) * tsi.FRAME_BLOCKS + (client % 4) * tsi.ROW_WORDS

    point = tsi.set_point(size, p)
    limit = size - tsi.lap_margin(p)
    start_cycle = slot_cycle[START_MF * tsi.MF_BLOCKS + int(start_point * tsi.MF_BLOCKS)]
    rp = None
    running = False
    held = 0
    crossed, filled, deep = False, False, False
    cm = cnom
    rows = []
    for mf in range(START_MF, total):
        positions = request_cycle[mf * egress_blocks.size:(mf + 1) * egress_blocks.size]
        jc = slot_cycle[mf * tsi.MF_BLOCKS + jc_block]
        cycles = np.concatenate((positions, [jc]))
        order = np.argsort(cycles, kind="stable")
        cycles = cycles[order]
        is_jc = order == positions.size
        is_data = np.concatenate((data_mask(p, cm), [False]))[order]
        pointer = seen(cycles)
        cm_now = cm
        laps, replaced, high, low = 0, 0, -10**9, 10**9
        i = 0
        while i < cycles.size:
            if rp is None:
                if cycles[i] < start_cycle:
                    if is_jc[i]:
                        cm = cnom
                    i += 1
                    continue
                rp = int(pointer[i]) - start_fill

            # held accesses, one at a time
            if not running:
                if not is_jc[i] and held >= START_ACCESSES and (filled or deep):
                    running = True
                    if deep or not crossed:
                        rp = int(pointer[i]) - point
                elif not is_jc[i]:
                    held = min(held + 1, START_ACCESSES)
                fill = int(pointer[i]) - rp
                crossed = fill >= point and not filled
                filled, deep = fill >= point, fill > limit or fill < 0
                if is_jc[i]:
                    cm = cnom
                i += 1
                continue

            # vector step up to the next lap or empty data position
            chunk = slice(i, min(i + 512, cycles.size))
            data = is_data[chunk]
            before = rp + np.concatenate(([0], np.cumsum(data)[:-1]))
            fill = pointer[chunk] - before
            bad = (fill > limit) | (fill < 0) | (data & (fill == 0))
            stop = int(np.argmax(bad)) if bad.any() else data.size
            if stop:
                high = max(high, int(fill[:stop].max()))
                if data[:stop].any():
                    low = min(low, int(fill[:stop][data[:stop]].min()))
                rp += int(data[:stop].sum())
                jc_hit = np.flatnonzero(is_jc[chunk][:stop])
                if jc_hit.size:
                    cm = tsi.cm_step(cnom, int(fill[jc_hit[0]]) - point, cm_now, p)
            if stop == data.size:
                i = chunk.stop
                continue

            # the access that stops the step
            j = i + stop
            value = int(fill[stop])
            high = max(high, value)
            if value > limit or value < 0:
                laps += 1
                rp = int(pointer[j]) - point
                value = point
            if is_data[j]:
                replaced += 1
                low = min(low, value)
            if is_jc[j]:
                cm = tsi.cm_step(cnom, value - point, cm_now, p)
            i = j + 1
        rows.append((laps, replaced, high, low, running))
    return rows

# =============================================================================
# Plain cycle loop of the same region
# =============================================================================

def cycle_model(n, allocation, ingress_first, egress_first, client, phase, ppm, cnom, fraction, trim):
    p = tsi.server_words(n, CLIENTS)
    group = GROUP_CYCLES / (1.0 + ppm)
    far_mf_cycles = tsi.MF_BLOCKS / 4 * group
    slot_cycle = slot_cycles(trim, TOTAL_MF)
    paces = tsi.PACE_NUM + trim_profile(trim, TOTAL_MF)

    # far-end mapper, word by word
    arrivals = set()
    ingress_blocks = position_blocks(n, allocation[0], ingress_first).tolist()
    for mf in range(-int(phase // far_mf_cycles) - 2, TOTAL_MF + 3):
        cm = int(far_cm(np.array([mf]), cnom, p, fraction)[0])
        far = tsi.GmpContext(p, cm)
        for block in ingress_blocks:
            if far.step():
                g = mf * tsi.MF_BLOCKS + block
                cycle = math.floor(phase + math.ceil((g // 4) * group) + g % 4) + INGRESS_LATENCY
                if cycle > 0:
                    arrivals.add(cycle)

    egress_blocks = set(position_blocks(n, allocation[1], egress_first).tolist())
    jc_block = (client // 4) * tsi.FRAME_BLOCKS + (client % 4) * tsi.ROW_WORDS
    start = int(slot_cycle[WARMUP_MF * tsi.MF_BLOCKS])
    end = int(slot_cycle[-1])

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
    high, low, seen_high = -10**9, 10**9, -10**9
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

        # egress slot, at the pace of its MF
        accumulator += int(paces[min(slot // tsi.MF_BLOCKS, TOTAL_MF - 1)])
        if accumulator < tsi.PACE_DEN:
            continue
        accumulator -= tsi.PACE_DEN
        block = slot % tsi.MF_BLOCKS
        slot += 1
        if block == 0:
            context = tsi.GmpContext(p, cm)
        if block == jc_block:
            cm = tsi.cm_step(cnom, last_wp - reads, context.cm, p)
            if cycle >= start:
                seen_high = max(seen_high, last_wp - reads)
        if block in egress_blocks:
            views.append((cycle + VIEW_DELAY, writes))
            if cycle >= start:
                seen_high = max(seen_high, last_wp - reads)
            if context.step():
                if cycle >= start:
                    low = min(low, last_wp - reads)
                reads += 1
                accesses.append(cycle + READ_ACCESS)
    return high, low, seen_high

# =============================================================================
# Sweep
# =============================================================================

# Smallest region whose mapper never sees it empty at a data position, never
# sees a fill above size - M, and whose writer never overwrites an unread
# word, all about the set point (size - M) >> 1
def region_for(n, fill_high, fill_low, seen_high):
    p = tsi.server_words(n, CLIENTS)
    margin = tsi.lap_margin(p)
    size = margin + 1
    while (tsi.set_point(size, p) + fill_low < 1 or size - tsi.set_point(size, p) < fill_high
           or size - margin - tsi.set_point(size, p) < seen_high):
        size += 1
    return size


def case_arguments(n, allocation, k, phases, ppm, far, trim):
    below, fraction = far
    span_in = CLIENTS // n if allocation[0] == "spread" else CLIENTS
    span_out = CLIENTS // n if allocation[1] == "spread" else CLIENTS
    p = tsi.server_words(n, CLIENTS)
    return (n, allocation, (7 * k) % span_in, (13 * k + 3) % span_out, (29 * k + 5) % CLIENTS,
            case_phase(k, phases), ppm, p - below, fraction, trim)


def case_name(allocation, k, ppm, far, trim):
    return "%s/%s k=%d ppm=%+d Cnom=P-%d far %+.1f trim %s" % (
        allocation[0], allocation[1], k, round(ppm * 1e6), far[0], far[1], trim)


def sweep(n, allocations, phases, trims=TRIM_CASES):
    high, low, seen_high, age, swing = -10**9, 10**9, -10**9, 0, 0
    worst = {}
    for allocation in allocations:
        for k in range(phases):
            for ppm in PPM_CASES:
                for far in FAR_RATES:
                    for trim in trims:
                        peak, empty, crowd, lag, cm_low, cm_high = simulate(
                            *case_arguments(n, allocation, k, phases, ppm, far, trim))
                        case = case_name(allocation, k, ppm, far, trim)
                        if peak > high:
                            high, worst["peak"] = peak, case
                        if empty < low:
                            low, worst["empty"] = empty, case
                        if crowd > seen_high:
                            seen_high, worst["seen"] = crowd, case
                        age = max(age, lag)
                        swing = max(swing, cm_high - cm_low)
    return high, low, seen_high, age, swing, worst


# Starts of a client of n sub-slots in a region of the given size. Returns
# the first MF, counted from the start's MF, from which no case takes a lap
# or sends a replacement word, the MFs in which laps were taken, and the
# worst case. With first_fault it returns at the first case that does.
def start_sweep(n, size, phases, steps=None, trims=TRIM_CASES, fills=START_FILLS, points=START_POINTS,
                first_fault=False):
    settled, laps, worst = 0, set(), ""
    for k in range(phases) if steps is None else steps:
        for ppm in PPM_CASES:
            for far in FAR_RATES:
                for trim in trims:
                    arguments = case_arguments(n, ("spread", "spread"), k, phases, ppm, far, trim)
                    for share in fills:
                        for point in points:
                            fill = int(share * tsi.set_point(size, tsi.server_words(n, CLIENTS)))
                            rows = start_run(*arguments, size, fill, point)
                            last = max((mf + 1 for mf, row in enumerate(rows) if row[0] or row[1]), default=0)
                            if not rows[-1][4]:
                                last = len(rows)
                            laps |= {mf for mf, row in enumerate(rows) if row[0]}
                            if last > settled:
                                settled = last
                                worst = "%s start fill %d at %.1f MF" % (
                                    case_name(("spread", "spread"), k, ppm, far, trim),
                                    fill, point)
                            if last > START_FOLLOW_MF - 4 or (first_fault and last > STATED_START):
                                return settled, laps, worst
    return settled, laps, worst


def check(phases, quick=False):
    if quick:
        steps, ppms, fars, trims = (1,), PPM_CASES[:1], FAR_RATES[1:2], TRIM_CASES[2:]
    else:
        steps, ppms, fars, trims = range(0, phases, 3), PPM_CASES, FAR_RATES, TRIM_CASES[2:]
    cases = 0
    for n, allocation in ((1, ("spread", "spread")), (4, ("consecutive", "spread"))):
        for k in steps:
            for ppm in ppms:
                for far in fars:
                    for trim in trims:
                        arguments = case_arguments(n, allocation, k, phases, ppm, far, trim)
                        event = simulate(*arguments)[:3]
                        loop = cycle_model(*arguments)
                        if event != loop:
                            print("check failed: n=%d %s event %s loop %s"
                                  % (n, case_name(allocation, k, ppm, far, trim), event, loop))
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

# Smallest region from the steady-state size up in which no start of the
# sweep takes a lap or sends a replacement word once the client runs
def start_region(n, steady, phases):
    clean = lambda size: start_sweep(n, size, phases, first_fault=True)[0] <= STATED_START
    if clean(steady):
        return steady
    low, step = steady, 2
    while not clean(steady + step):
        low, step = steady + step, step * 2
    high = steady + step
    while high - low > 1:
        middle = (low + high) // 2
        if clean(middle):
            high = middle
        else:
            low = middle
    return high


def full_run(phases, counts):
    rows = []
    for n in counts:
        spread = sweep(n, ALLOCATIONS[:1], phases)
        other = sweep(n, ALLOCATIONS[1:], phases) if 1 < n < CLIENTS else spread
        rows.append((n, spread, other))

    start_phases = max(1, phases // 2)
    print("Region size per client at CLIENTS = %d" % CLIENTS)
    print("%d phases, ppm +20 and -20, Cnom and far rate %s, pace trim %s, %d warm-up and %d measured multiframes"
          % (phases, ", ".join("P-%d%+.1f" % far for far in FAR_RATES), ", ".join(TRIM_CASES), WARMUP_MF,
             MEASURE_MF))
    print("peak: highest true fill; seen: highest fill seen at an access; empty: lowest fill seen at a data")
    print("position; all relative to the set point. age: largest pointer age at a read, spread allocations.")
    print("steady: region from these. R(n): smallest region from steady up in which no start takes a lap or")
    print("sends a replacement word once running, over %d phases, start fills %s of the set point at %s of an MF"
          % (start_phases, ", ".join("%.1f" % share for share in START_FILLS),
             ", ".join("%.1f" % point for point in START_POINTS)))
    print()
    print("    n       P   M  age   peak   seen  empty  Cm swing  steady   R(n)  R(n) any")
    spread_region = {}
    any_region = {}
    passed = True
    for n, spread, other in rows:
        p = tsi.server_words(n, CLIENTS)
        steady = region_for(n, spread[0], spread[1], spread[2])
        spread_region[n] = start_region(n, steady, start_phases)
        any_region[n] = max(spread_region[n], region_for(n, max(spread[0], other[0]), min(spread[1], other[1]),
                                                         max(spread[2], other[2])))
        passed = passed and spread[3] <= tsi.lap_margin(p)
        print("%5d  %6d  %2d  %3d  %5d  %5d  %5d  %8d  %6d  %5d  %8d" % (
            n, p, tsi.lap_margin(p), spread[3], spread[0], spread[2], spread[1],
            max(spread[4], other[4]), steady, spread_region[n], any_region[n]), flush=True)
    print()
    print("Worst cases (allocation at ingress/egress, phase index, line offset, Cnom and far rate, trim):")
    for n, spread, other in rows:
        for name in ("peak", "seen", "empty"):
            print("%5d  %-5s %s" % (n, name, spread[5][name]))
    print()

    single = spread_region[1] * CLIENTS
    print("%d clients of n = 1 need %d words: %s in a bank of %d"
          % (CLIENTS, single, bank_verdict(single), tsi.BANK_WORDS))
    for name, region in (("spread", spread_region), ("any placement", any_region)):
        words, mix = worst_mix(region)
        print("worst mix of %d sub-slots, %s: %s, %d words: %s"
              % (CLIENTS, name, mix, words, bank_verdict(words)))
    if not passed:
        print("pointer age above the lap margin")
    return passed


# A few phases and spread allocations only, so a region that grows past
# STATED_REGION shows up in seconds. A short sweep can only miss a worst
# case, never invent one.
def quick_run():
    passed = True
    print("quick sweep at CLIENTS = %d, %d phases, spread allocations" % (CLIENTS, QUICK_PHASES))
    print("    n  steady  stated  start")
    region = {}
    for n in subslot_counts(CLIENTS):
        high, low, seen_high, age, _, _ = sweep(n, ALLOCATIONS[:1], QUICK_PHASES, TRIM_CASES[2:])
        region[n] = region_for(n, high, low, seen_high)
        passed = passed and age <= tsi.lap_margin(tsi.server_words(n, CLIENTS))
        stated = STATED_REGION.get(n) if CLIENTS == tsi.CLIENTS else None
        settled = "-"
        if stated is not None:
            passed = passed and region[n] <= stated
            settled, _, _ = start_sweep(n, stated, QUICK_PHASES, (1,), TRIM_CASES[1:2], START_FILLS[:1],
                                        START_POINTS[:1])
            passed = passed and settled <= STATED_START
        print("%5d  %6d  %6s  %5s" % (n, region[n], "-" if stated is None else stated, settled))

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
    passed = full_run(args.phases, counts)
    print("run time %.0f s" % (time.time() - began))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
