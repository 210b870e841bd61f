#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ufd_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
DEFAULT_BUDGET = 0x400
ALL_PATCHES = list(range(model.PATCHES))

# the ring has no back-pressure, so a stimulus that outruns the pool loses rounds.
# every case must keep its ring clear with tile cycles from half to twice the cost model.
SCALES = (0.5, 1.0, 1.5, 2.0)

# pause before each wave of sat, so that a pool at half the modelled speed still keeps up
SAT_WAVE_GAP = 320
DENSE_WAVE_GAP = 3800
CARRY_WAVE_GAP = 700


def patch_rounds(patches, windows, p, rng):
    return {patch: model.noisy_rounds(windows * model.WINDOW_ROUNDS, p, rng) for patch in patches}


def interleave(checks, patches, rounds, idle):
    stimulus = []
    for n in rounds:
        for patch in patches:
            stimulus.append((idle(n, patch), model.syndrome_word(patch, n, checks[patch][n])))
    return stimulus


def config(patches, credit, threshold, budgets, windows):
    budget = [DEFAULT_BUDGET] * model.PATCHES
    for patch in patches:
        budget[patch] = budgets[patch]
    enable = 0
    for patch in patches:
        enable |= 1 << patch
    return {
        "enable": enable,
        "credit": credit,
        "threshold": threshold,
        "budget": budget,
        "windows": windows * len(patches),
    }


# cases

def case_sat():
    rng = random.Random(101)
    windows = 6
    checks = patch_rounds(ALL_PATCHES, windows, 0.01, rng)

    def idle(n, patch):
        starts_wave = n > 0 and n % model.WINDOW_ROUNDS == 0 and patch == 0
        return SAT_WAVE_GAP if starts_wave else 0

    stimulus = interleave(checks, ALL_PATCHES, range(windows * model.WINDOW_ROUNDS), idle)
    budgets = {patch: 100000 for patch in ALL_PATCHES}
    return stimulus, config(ALL_PATCHES, 0, 0, budgets, windows)


def case_load90():
    rng = random.Random(202)
    windows = 6
    checks = patch_rounds(ALL_PATCHES, windows, 0.01, rng)

    # a window of D words gives two jobs, so one word in 80 / D cycles is 90% of one job in 36
    spacing = 80 // model.WINDOW_ROUNDS
    stimulus = interleave(checks, ALL_PATCHES, range(windows * model.WINDOW_ROUNDS),
                          lambda n, patch: rng.randint(spacing - 9, spacing + 7))
    budgets = {patch: rng.randint(600, 3000) for patch in ALL_PATCHES}
    return stimulus, config(ALL_PATCHES, 50, 300, budgets, windows)


def case_preempt():
    rng = random.Random(303)
    windows = 4
    patches = list(range(0, model.PATCHES, 4))
    tight = patches[0::2]
    loose = patches[1::2]
    checks = patch_rounds(patches, windows, 0.02, rng)

    # loose windows fill the tiles, then the tight windows complete behind them
    stimulus = []
    for window in range(windows):
        rounds = range(window * model.WINDOW_ROUNDS, (window + 1) * model.WINDOW_ROUNDS)
        burst = interleave(checks, loose, rounds, lambda n, patch: 0)
        burst += interleave(checks, tight, rounds, lambda n, patch: 0)
        if window > 0:
            burst[0] = (600, burst[0][1])
        stimulus += burst

    budgets = {patch: 150 if patch in tight else 4000 for patch in patches}
    return stimulus, config(patches, 0, 2000, budgets, windows)


def case_dense():
    rng = random.Random(404)
    windows = 3
    patches = [3, 12, 21, 30]
    checks = patch_rounds(patches, windows, 0.05, rng)
    stimulus = interleave(checks, patches, range(windows * model.WINDOW_ROUNDS), lambda n, patch: 0)
    budgets = {patch: 4000 for patch in patches}
    return stimulus, config(patches, 0, 0, budgets, windows)


def case_dense_all():
    rng = random.Random(606)
    windows = 6
    checks = patch_rounds(ALL_PATCHES, windows, 0.25, rng)

    def idle(n, patch):
        starts_wave = n > 0 and n % model.WINDOW_ROUNDS == 0 and patch == 0
        return DENSE_WAVE_GAP if starts_wave else 0

    stimulus = interleave(checks, ALL_PATCHES, range(windows * model.WINDOW_ROUNDS), idle)
    budgets = {patch: 20000 for patch in ALL_PATCHES}
    return stimulus, config(ALL_PATCHES, 0, 0, budgets, windows)


def case_short():
    rng = random.Random(505)
    windows = 2
    patches = [0, 9, 18, 31]
    checks = patch_rounds(patches, windows, 0.01, rng)
    stimulus = interleave(checks, patches, range(windows * model.WINDOW_ROUNDS), lambda n, patch: 0)
    budgets = {patch: 4000 for patch in patches}
    return stimulus, config(patches, 0, 0, budgets, windows)


# check bits that change from round to round with the given probability, which is then the defect density
def random_words(rng, rounds, x_p, z_p):
    words = []
    x_checks = 0
    z_checks = 0
    for _ in range(rounds):
        for c in range(model.CHECKS):
            x_checks ^= int(rng.random() < x_p) << c
            z_checks ^= int(rng.random() < z_p) << c
        words.append(x_checks | (z_checks << model.CHECKS))
    return words


# one window of random defects, drawn again until each type's job takes at least the given model cycles
def long_window(rng, x_p, z_p, x_cycles, z_cycles):
    for _ in range(1000):
        words = random_words(rng, model.WINDOW_ROUNDS, x_p, z_p)
        jobs = model.decode_patch(words)[2]
        cycles = [engine.cycles() for _, _, engine in sorted(jobs, key=lambda job: job[1])]
        if cycles[0] >= x_cycles and cycles[1] >= z_cycles:
            return words, cycles
    raise RuntimeError("no window of %d and %d cycles" % (x_cycles, z_cycles))


def window_words(checks, patch, idle_before):
    stimulus = interleave(checks, [patch], range(model.WINDOW_ROUNDS), lambda n, patch: 0)
    stimulus[0] = (idle_before, stimulus[0][1])
    return stimulus


# preemptions of the last tile and of the first, from an empty pool. Windows come one at a time, so
# that each X job takes the lowest idle tile and its Z job the next. A window with no defects of one
# type frees that tile at once, and the victim is then the only running job with the latest deadline.
def case_preempt_tiles():
    rng = random.Random(707)
    checks = {}
    for patch in (1, 2, 3, 6):
        checks[patch] = long_window(rng, 0.85, 0.85, 560, 560)[0]
    checks[5] = long_window(rng, 0.3, 0, 150, 0)[0]
    checks[7] = long_window(rng, 0, 0.85, 0, 580)[0]
    checks[9] = long_window(rng, 0.85, 0, 580, 0)[0]
    for patch in (10, 11, 13, 14):
        checks[patch] = long_window(rng, 0.85, 0.85, 500, 500)[0]

    # 1 to 3 take tiles 0 to 5, 5 X tile 6, and 7 Z tile 7 once 5 Z and 7 X have ended; then 6 X takes
    # tile 6 after 5 X and 6 Z preempts 7 Z
    stimulus = []
    for patch in (1, 2, 3, 5, 7):
        stimulus += window_words(checks, patch, 60)
    stimulus += window_words(checks, 6, 80)

    # 9 X takes tile 0 and 9 Z ends at once, 10 to 14 fill tiles 1 to 7, and 14 Z preempts 9 X
    stimulus += window_words(checks, 9, 4000)
    for patch in (10, 11, 13, 14):
        stimulus += window_words(checks, patch, 60)

    budgets = {patch: 3000 for patch in (1, 2, 3, 5, 6)}
    budgets.update({7: 6000, 9: 8000})
    budgets.update({patch: 300 for patch in (10, 11, 13, 14)})
    return stimulus, config(sorted(checks), 0, 4000, budgets, 1)


# check 4 of both types reads 1 in the last round of every window and 0 in the first round of the next,
# so that nearly every job sends a carry with bit 4 set and the next window of its row depends on it.
def case_carry():
    rng = random.Random(909)
    windows = 6
    checks = patch_rounds(ALL_PATCHES, windows, 0.01, rng)
    toggle = (1 << 4) | (1 << (model.CHECKS + 4))
    for patch in ALL_PATCHES:
        for n in range(windows * model.WINDOW_ROUNDS):
            if n % model.WINDOW_ROUNDS == model.WINDOW_ROUNDS - 1:
                checks[patch][n] ^= toggle

    def idle(n, patch):
        starts_wave = n > 0 and n % model.WINDOW_ROUNDS == 0 and patch == 0
        return CARRY_WAVE_GAP if starts_wave else 0

    stimulus = interleave(checks, ALL_PATCHES, range(windows * model.WINDOW_ROUNDS), idle)
    budgets = {patch: 100000 for patch in ALL_PATCHES}
    return stimulus, config(ALL_PATCHES, 0, 0, budgets, windows)


# every tile busy when the staged job of patch 24 is dropped, with patch 23's Z job still running
# because its window is the longest. Patch 24 has no defects, so its frames stay zero either way.
def case_drop():
    rng = random.Random(808)
    fill = [20, 21, 22]
    checks = {patch: long_window(rng, 0.85, 0.85, 520, 520)[0] for patch in fill}
    checks[23] = long_window(rng, 0.85, 0.85, 520, 590)[0]
    checks[24] = [0] * model.WINDOW_ROUNDS
    stimulus = interleave(checks, fill + [23], range(model.WINDOW_ROUNDS), lambda n, patch: 0)
    stimulus += window_words(checks, 24, 200)
    budgets = {patch: 4000 for patch in checks}
    return stimulus, config(sorted(checks), 0, 0, budgets, 1)


# every tile busy while the X job of patch 27 waits in the loader and its Z job is next, then patch 19
# completes with the nearer deadline. Both windows hold the same single error, so their jobs take the same
# cycles and the order of their frame updates is the order of dispatch.
def case_order():
    rng = random.Random(1010)
    fill = [20, 21, 22, 23]
    checks = {patch: long_window(rng, 0.85, 0.85, 560, 560)[0] for patch in fill}
    error = 1 << 16
    single = model.syndrome(error, 0) | (model.syndrome(error, 1) << model.CHECKS)
    for patch in (19, 27):
        checks[patch] = [single] * model.WINDOW_ROUNDS
    stimulus = interleave(checks, fill, range(model.WINDOW_ROUNDS), lambda n, patch: 0)
    stimulus += window_words(checks, 27, 200)
    stimulus += window_words(checks, 19, 100)
    budgets = {patch: 8000 for patch in fill}
    budgets.update({19: 3000, 27: 6000})
    return stimulus, config(sorted(checks), 0, 0, budgets, 1)


# one window whose jobs take cycles within the given bounds, drawn again until they do
def sized_window(rng, x_p, z_p, x_cycles, z_cycles):
    for _ in range(5000):
        words = random_words(rng, model.WINDOW_ROUNDS, x_p, z_p)
        jobs = model.decode_patch(words)[2]
        cycles = [engine.cycles() for _, _, engine in sorted(jobs, key=lambda job: job[1])]
        if x_cycles[0] <= cycles[0] <= x_cycles[1] and z_cycles[0] <= cycles[1] <= z_cycles[1]:
            return words
    raise RuntimeError("no window of %s and %s cycles" % (x_cycles, z_cycles))


# Every tile busy, patch 21's jobs on tiles 2 and 3 ending 100 cycles apart. Patch 17's long X job waits
# in the loader when patch 19 completes four windows, and 19 X goes ahead of 17 Z. 17 X takes tile 2 and
# 19 X is staged with a backlog of four while tile 3 is still busy. Its effective deadline, budget less
# three credits, falls 16 cycles ahead of the deadline of 17, so 19 X preempts 17 X on tile 2. The Z jobs
# of 17 and 19 hold the same single error, so their frame updates show that 19 Z goes ahead of 17 Z.
CREDIT = 100
CREDIT_MARGIN = 16
CREDIT_GAP = 10


def case_credit():
    rng = random.Random(1111)
    checks = {patch: long_window(rng, 0.85, 0.85, 560, 560)[0] for patch in (20, 22, 23)}
    checks[21] = sized_window(rng, 0.5, 0.6, (250, 300), (400, 450))
    error = 1 << 16
    z_single = model.syndrome(error, 1) << model.CHECKS
    checks[17] = [words | z_single for words in long_window(rng, 0.85, 0, 560, 0)[0]]
    checks[19] = [z_single] * (4 * model.WINDOW_ROUNDS)

    fill = [20, 21, 22, 23]
    stimulus = interleave(checks, fill, range(model.WINDOW_ROUNDS), lambda n, patch: 0)
    stimulus += window_words(checks, 17, 150)
    stimulus += interleave(checks, [19], range(4 * model.WINDOW_ROUNDS),
                           lambda n, patch: CREDIT_GAP if n == 0 else 0)

    # 19's first window ends CREDIT_GAP + WINDOW_ROUNDS cycles after 17's
    budgets = {patch: 2000 for patch in fill}
    budgets[17] = 4000
    budgets[19] = budgets[17] - (CREDIT_GAP + model.WINDOW_ROUNDS) + 3 * CREDIT - CREDIT_MARGIN
    return stimulus, config(sorted(checks), CREDIT, 100000, budgets, 1) | {"windows": 9}


# patch 8's X job holds tile 0 and its Z job, with no defects, frees tile 1 at once. Patch 9's X job then
# takes tile 1 and its Z job tile 2, with the single defect of patch 19's window 0 in case credit.
def case_probe():
    rng = random.Random(1212)
    checks = {8: long_window(rng, 0.85, 0, 560, 0)[0]}
    z_defect = 1 << (model.CHECKS + 16)
    x_words = long_window(rng, 0.5, 0, 150, 0)[0]
    checks[9] = [x_words[n] | (z_defect if n >= 2 else 0) for n in range(model.WINDOW_ROUNDS)]
    stimulus = window_words(checks, 8, 60) + window_words(checks, 9, 60)
    budgets = {8: 4000, 9: 4000}
    return stimulus, config(sorted(checks), 0, 0, budgets, 1)


# Patches 20 to 22 and 23 X hold tiles 0 to 6 with the nearer deadlines, and 23 Z, with no defects, frees
# tile 7 at once. 17 X then takes tile 7 and 17 Z waits in the loader with the same deadline, so the
# running job with the latest deadline is 17 X, whose deadline is not later than the waiting job's.
def case_tie():
    rng = random.Random(1313)
    fill = [20, 21, 22, 23]
    checks = {patch: long_window(rng, 0.85, 0.85, 560, 560)[0] for patch in (17, 20, 21, 22)}
    checks[23] = long_window(rng, 0.85, 0, 560, 0)[0]
    stimulus = interleave(checks, fill, range(model.WINDOW_ROUNDS), lambda n, patch: 0)
    stimulus += window_words(checks, 17, 150)
    budgets = {patch: 2000 for patch in fill}
    budgets[17] = 4000
    return stimulus, config(sorted(checks), 0, 100000, budgets, 1)


# Patches 20 to 22 hold tiles 0 to 5 with far deadlines, and 17, whose deadline is within the threshold,
# takes tiles 6 and 7 once they are dispatched. Patch 29, in the last tournament group, then completes with a far deadline
# while the loader is empty, so its X job is claimed in the cycle after its take and waits with a distance
# above the threshold.
def case_claim():
    rng = random.Random(1414)
    fill = [20, 21, 22]
    checks = {patch: long_window(rng, 0.85, 0.85, 560, 560)[0] for patch in fill + [17, 29]}
    stimulus = interleave(checks, fill, range(model.WINDOW_ROUNDS), lambda n, patch: 0)
    stimulus += window_words(checks, 17, 200)
    stimulus += window_words(checks, 29, 80)
    budgets = {patch: 8000 for patch in fill + [29]}
    budgets[17] = 1500
    return stimulus, config(sorted(checks), 0, 2000, budgets, 1)


# Patches 24 to 26 and 27 X hold tiles 0 to 6 with far deadlines, 27 Z, with no defects, frees tile 7 at
# once, and 17 X takes it. 17 Z, whose deadline is within the threshold, is then staged with every tile busy
# and is decided to preempt in the cycle in which 24 X, drawn to a length that ends it there, frees tile 0.
# 17 Z takes tile 0 instead, and 21 X, far from its deadline and in the next tournament group, is claimed
# behind it. The two delays keep the takes of 17 and 21 in the same rounds, relative to the takes of 24
# to 27, whatever the cycle in which the case starts.
STALE_X_CYCLES = 182
STALE_DELAY = 151
STALE_GAP = 21


def case_stale():
    rng = random.Random(1515)
    fill = [24, 25, 26, 27]
    checks = {patch: long_window(rng, 0.85, 0.85, 560, 560)[0] for patch in (17, 25, 26, 21)}
    x_words = sized_window(rng, 0.3, 0, (STALE_X_CYCLES, STALE_X_CYCLES), (0, 10))
    z_words = long_window(rng, 0, 0.85, 0, 560)[0]
    checks[24] = [x | z for x, z in zip(x_words, z_words)]
    checks[27] = long_window(rng, 0.85, 0, 560, 0)[0]
    stimulus = interleave(checks, fill, range(model.WINDOW_ROUNDS), lambda n, patch: 0)
    stimulus += window_words(checks, 17, STALE_DELAY)
    stimulus += window_words(checks, 21, STALE_GAP)
    budgets = {patch: 8000 for patch in fill + [21]}
    budgets[17] = 1500
    return stimulus, config(sorted(checks), 0, 2000, budgets, 1)


# Patch 12 completes first with the latest deadline, so 12 X takes tile 0 and 12 Z, which is long, tile 1.
# 13 to 15 and 20 X fill the other tiles. 20 Z, far from its deadline, is then staged with every tile busy,
# and 22 X, within the threshold, waits behind it. 12 X, drawn to a length that ends it there, sends its
# FRAME one cycle after the target round has sampled tile 0, so that 20 Z takes tile 0 and 22 X is staged
# before that round's strobe. The running job with the latest deadline is then 12 Z. 12 X is taken at a
# fixed point of a round, so its FRAME keeps its place in the round whatever the cycle in which the case
# starts.
VICTIM_X_CYCLES = 288
VICTIM_FILL_GAP = 60
VICTIM_STAGED_GAP = 100
VICTIM_URGENT_GAP = 30


def case_victim():
    rng = random.Random(1616)
    fill = [13, 14, 15]
    checks = {patch: long_window(rng, 0.85, 0.85, 560, 560)[0] for patch in fill + [20, 22]}
    x_words = sized_window(rng, 0.4, 0, (VICTIM_X_CYCLES, VICTIM_X_CYCLES), (0, 10))
    z_words = long_window(rng, 0, 0.85, 0, 560)[0]
    checks[12] = [x | z for x, z in zip(x_words, z_words)]
    stimulus = window_words(checks, 12, 60)
    stimulus += interleave(checks, fill, range(model.WINDOW_ROUNDS),
                           lambda n, patch: VICTIM_FILL_GAP if n == 0 and patch == fill[0] else 0)
    stimulus += window_words(checks, 20, VICTIM_STAGED_GAP)
    stimulus += window_words(checks, 22, VICTIM_URGENT_GAP)
    budgets = {patch: 6000 for patch in fill}
    budgets.update({12: 8000, 20: 5000, 22: 1500})
    return stimulus, config(sorted(checks), 0, 2000, budgets, 1)


# Patch 5 completes first with the latest deadline, so 5 X takes tile 0 and 5 Z tile 1, and 8 to 10 fill
# the other tiles. 13, urgent, is then staged with every tile busy, and a round decides to preempt 5 X.
# The second window of 5 lowers the effective deadlines of both its jobs by one credit, below those of 8
# to 10, which lie below that of 13. Its gap lands that change two cycles before the round's sample of
# tile 0, and the bench delays it further, one cycle more in each trial.
BACKLOG_CREDIT = 2000
BACKLOG_FILL_GAP = 60
BACKLOG_STAGED_GAP = 180
BACKLOG_SECOND_GAP = 7


def case_backlog():
    rng = random.Random(1717)
    fill = [8, 9, 10]
    checks = {patch: long_window(rng, 0.85, 0.85, 560, 560)[0] for patch in fill + [13]}
    checks[5] = long_window(rng, 0.85, 0.85, 560, 560)[0] + long_window(rng, 0.85, 0.85, 560, 560)[0]
    stimulus = window_words(checks, 5, 60)
    stimulus += interleave(checks, fill, range(model.WINDOW_ROUNDS),
                           lambda n, patch: BACKLOG_FILL_GAP if n == 0 and patch == fill[0] else 0)
    stimulus += window_words(checks, 13, BACKLOG_STAGED_GAP)
    stimulus += interleave(checks, [5], range(model.WINDOW_ROUNDS, 2 * model.WINDOW_ROUNDS),
                           lambda n, patch: BACKLOG_SECOND_GAP if n == model.WINDOW_ROUNDS else 0)
    budgets = {patch: 6500 for patch in fill}
    budgets.update({5: 8000, 13: 7000})
    return stimulus, config(sorted(checks), BACKLOG_CREDIT, 100000, budgets, 1) | {"windows": 6}


# As in case backlog, 5 X holds tile 0 and 5 Z tile 1 with the latest deadline, 8 to 10 fill the other
# tiles, and 13, urgent, is staged with every tile busy. Here the three later windows of 5 complete before
# 13 arrives, so both jobs of 5 run with a backlog of four. With no credit a round decides to preempt 5 X.
# Three credits of BACKLOG_CREDIT_CHANGE, the value that the bench writes later, put the effective
# deadlines of 5 below those of 8 to 10, which lie below that of 13, so that no job may then be preempted.
# The later windows of 5 continue the first one at a low defect density, so that their jobs are short.
BACKLOG_CREDIT_CHANGE = 1000
CHANGE_FILL_GAP = 60
CHANGE_LATER_GAP = 20
CHANGE_STAGED_GAP = 180


def case_credit_change():
    rng = random.Random(1818)
    fill = [8, 9, 10]
    checks = {patch: long_window(rng, 0.85, 0.85, 560, 560)[0] for patch in fill}
    checks[13] = random_words(rng, model.WINDOW_ROUNDS, 0.1, 0.1)
    first = long_window(rng, 0.85, 0.85, 560, 560)[0]
    later = random_words(rng, 3 * model.WINDOW_ROUNDS, 0.02, 0.02)
    checks[5] = first + [first[-1] ^ words for words in later]
    stimulus = window_words(checks, 5, 60)
    stimulus += interleave(checks, fill, range(model.WINDOW_ROUNDS),
                           lambda n, patch: CHANGE_FILL_GAP if n == 0 and patch == fill[0] else 0)
    stimulus += interleave(checks, [5], range(model.WINDOW_ROUNDS, 4 * model.WINDOW_ROUNDS),
                           lambda n, patch: CHANGE_LATER_GAP if n == model.WINDOW_ROUNDS else 0)
    stimulus += window_words(checks, 13, CHANGE_STAGED_GAP)
    budgets = {patch: 6500 for patch in fill}
    budgets.update({5: 8000, 13: 7000})
    assert budgets[5] - 3 * BACKLOG_CREDIT_CHANGE < budgets[fill[0]]
    return stimulus, config(sorted(checks), 0, 100000, budgets, 1) | {"windows": 8}


# Every job holds the single-qubit errors on qubits 0 and 12 from round 2. Qubit 12 gives a defect pair across
# space edge 110, which merges in the first step, and qubit 0 a defect next to the boundary, whose boundary
# edge in group 6 merges a step later. The first job of each tile meets the peel unit's leaf flags as they
# came up at power-up, which must not touch an edge while the forest is written.
def case_cold_start():
    patches = list(range(8))
    error = (1 << 0) | (1 << 12)
    words = model.syndrome(error, 0) | (model.syndrome(error, 1) << model.CHECKS)
    checks = {patch: [words if n >= 2 else 0 for n in range(model.WINDOW_ROUNDS)] for patch in patches}
    stimulus = interleave(checks, patches, range(model.WINDOW_ROUNDS), lambda n, patch: 0)
    budgets = {patch: 4000 for patch in patches}
    return stimulus, config(patches, 0, 0, budgets, 1)


# Check 10 of both types reads wrong in two rounds running, so each window has a pair of defects two layers
# apart, joined through time edges that each grow from one side, half and then full. In the first window
# the pair sits in layers 1 and 3, in the second in layers 0 and 2.
def case_time_pairs():
    patches = list(range(8, 16))
    flip = (1 << 10) | (1 << (model.CHECKS + 10))
    wrong = {1, 2, model.WINDOW_ROUNDS, model.WINDOW_ROUNDS + 1}
    checks = {patch: [flip if n in wrong else 0 for n in range(2 * model.WINDOW_ROUNDS)] for patch in patches}
    stimulus = interleave(checks, patches, range(2 * model.WINDOW_ROUNDS), lambda n, patch: 0)
    budgets = {patch: 4000 for patch in patches}
    return stimulus, config(patches, 0, 0, budgets, 2)


CASES = {
    "sat": case_sat,
    "load90": case_load90,
    "preempt": case_preempt,
    "dense": case_dense,
    "dense_all": case_dense_all,
    "short": case_short,
    "preempt_tiles": case_preempt_tiles,
    "drop": case_drop,
    "carry": case_carry,
    "credit": case_credit,
    "probe": case_probe,
    "order": case_order,
    "tie": case_tie,
    "claim": case_claim,
    "stale": case_stale,
    "victim": case_victim,
    "backlog": case_backlog,
    "credit_change": case_credit_change,
    "cold_start": case_cold_start,
    "time_pairs": case_time_pairs,
}


# output

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(name, stimulus, settings, frames):
    directory = os.path.join(CASES_DIR, name)
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "rounds.hex"),
                ["%020x" % ((idle << 64) | word) for idle, word in stimulus])
    write_lines(os.path.join(directory, "frames.hex"), ["%016x" % frame for frame in frames])
    registers = [settings["enable"], settings["credit"], settings["threshold"], settings["windows"]]
    write_lines(os.path.join(directory, "config.hex"), ["%08x" % value for value in registers + settings["budget"]])


def check_case(name, stimulus, settings):
    failures = []
    results = {}
    for scale in SCALES:
        summary = model.simulate_pool(stimulus, settings, scale=scale)
        results[scale] = summary
        if summary["rounds_dropped"]:
            failures.append("%s: %d rounds dropped at %g times the tile cycles" % (name, summary["rounds_dropped"], scale))
        if summary["jobs"] != 2 * settings["windows"]:
            failures.append("%s: %d jobs answered, %d expected at %g times the tile cycles"
                            % (name, summary["jobs"], 2 * settings["windows"], scale))
    if name == "preempt" and not all(results[scale]["preemptions"] for scale in SCALES):
        failures.append("preempt: no preemption at some tile speed")
    return results, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    failures = []
    print("%-8s %5s %6s %6s %7s %7s %8s %7s %8s %7s" % (
        "case", "cost", "words", "jobs", "misses", "saves", "dropped", "backlog", "cyc/job", "job/cyc"))
    for name in args.cases:
        stimulus, settings = CASES[name]()
        frames, _ = model.decode_stimulus(stimulus)
        results, case_failures = check_case(name, stimulus, settings)
        failures += case_failures
        for scale, summary in results.items():
            print("%-8s %5g %6d %6d %7d %7d %8d %7d %8.1f %7.4f" % (
                name, scale, len(stimulus), summary["jobs"], summary["deadline_misses"],
                summary["preemptions"], summary["rounds_dropped"], summary["max_backlog"],
                summary["cycles_per_job"], summary["jobs_per_cycle"]))
        if not case_failures:
            write_case(name, stimulus, settings, frames)

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
