#!/usr/bin/env python3
import argparse
import random
import sys

WINDOW_ROUNDS = 4
CHECKS = 24
QUBITS = 49
SIDE = 7
PATCHES = 32
ENTRIES = 2 * PATCHES
TILES = 8
RING_ROUNDS = 16
STAMP_BITS = 20

EMPTY = 0
HALF = 1
FULL = 2
FOREST = 3


# patch layout

def check_corners():
    x_corners = []
    z_corners = []
    for i in range(SIDE + 1):
        for j in range(SIDE + 1):
            inner = 1 <= i <= SIDE - 1 and 1 <= j <= SIDE - 1
            if (i + j) % 2 == 0:
                if inner or (i in (0, SIDE) and 1 <= j <= SIDE - 1):
                    x_corners.append((i, j))
            else:
                if inner or (j in (0, SIDE) and 1 <= i <= SIDE - 1):
                    z_corners.append((i, j))
    return x_corners, z_corners


def check_qubits(corner):
    i, j = corner
    qubits = []
    for r in (i - 1, i):
        for c in (j - 1, j):
            if 0 <= r < SIDE and 0 <= c < SIDE:
                qubits.append(SIDE * r + c)
    return qubits


def qubit_checks(check_type):
    corners = check_corners()[check_type]
    touched = [[] for _ in range(QUBITS)]
    for check, corner in enumerate(corners):
        for q in check_qubits(corner):
            touched[q].append(check)
    return touched


def parity_matrix(check_type):
    rows = []
    for corner in check_corners()[check_type]:
        row = 0
        for q in check_qubits(corner):
            row |= 1 << q
        rows.append(row)
    return rows


def syndrome(error, check_type):
    bits = 0
    for check, row in enumerate(parity_matrix(check_type)):
        bits |= (bin(row & error).count("1") & 1) << check
    return bits


def in_row_space(vector, rows):
    pivots = {}
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top not in pivots:
                pivots[top] = row
                break
            row ^= pivots[top]
    while vector:
        top = vector.bit_length() - 1
        if top not in pivots:
            return False
        vector ^= pivots[top]
    return True


def is_stabilizer(error, check_type):
    # an error seen by checks of one type is trivial when the checks of the other type generate it
    return syndrome(error, check_type) == 0 and in_row_space(error, parity_matrix(1 - check_type))


# decoding graph

def pointer_bits(rounds):
    return (CHECKS * rounds).bit_length()


def edge_endpoints(rounds, check_type):
    boundary = CHECKS * rounds
    touched = qubit_checks(check_type)
    edges = []

    # space edges
    for k in range(rounds):
        for q in range(QUBITS):
            checks = touched[q]
            if len(checks) == 2:
                edges.append((CHECKS * k + checks[0], CHECKS * k + checks[1]))
            else:
                edges.append((CHECKS * k + checks[0], boundary))

    # time edges
    for k in range(rounds - 1):
        for c in range(CHECKS):
            edges.append((CHECKS * k + c, CHECKS * (k + 1) + c))

    # future edges
    for c in range(CHECKS):
        edges.append((CHECKS * (rounds - 1) + c, boundary))

    return edges


# growth engine

class Engine:
    def __init__(self, defects, rounds, check_type):
        self.rounds = rounds
        self.check_type = check_type
        self.vertices = CHECKS * rounds
        self.edges = edge_endpoints(rounds, check_type)
        if len(defects) != self.vertices:
            raise ValueError("expected %d defects, got %d" % (self.vertices, len(defects)))

        # load
        self.defect = [int(bool(bit)) for bit in defects] + [0]
        self.defect_count = sum(self.defect)
        self.active = list(self.defect)
        self.parent = list(range(self.vertices + 1))
        self.parity = list(self.defect)
        self.boundary = [0] * self.vertices + [1]
        self.state = [EMPTY] * len(self.edges)
        self.correction = [0] * len(self.edges)
        self.grow_steps = 0
        self.new_edges = []
        self.peel_rounds = 0

    def busy(self):
        return any(self.active)

    def grow(self):
        new = []
        for e, (a, b) in enumerate(self.edges):
            if self.state[e] >= FULL:
                continue
            n = self.active[a] + self.active[b]
            if self.state[e] == EMPTY and n == 1:
                self.state[e] = HALF
            elif (self.state[e] == EMPTY and n == 2) or (self.state[e] == HALF and n >= 1):
                self.state[e] = FULL
                new.append(e)
        self.grow_steps += 1
        self.new_edges.append(len(new))
        return new

    def merge(self, new):
        for e in new:
            a, b = self.edges[e]
            ra = self.parent[a]
            rb = self.parent[b]
            if ra == rb:
                continue
            self.state[e] = FOREST
            s = min(ra, rb)
            l = max(ra, rb)
            self.parity[s] = self.parity[ra] ^ self.parity[rb]
            self.boundary[s] = self.boundary[ra] | self.boundary[rb]
            active = self.parity[s] & (1 - self.boundary[s])
            for v in range(self.vertices + 1):
                if self.parent[v] == l:
                    self.parent[v] = s
                if self.parent[v] == s:
                    self.active[v] = active

    def peel_round(self):
        forest = [e for e, state in enumerate(self.state) if state == FOREST]
        if not forest:
            return False
        degree = [0] * (self.vertices + 1)
        for e in forest:
            a, b = self.edges[e]
            degree[a] += 1
            degree[b] += 1

        # removal uses the defects from before the round
        before = list(self.defect)
        for e in forest:
            a, b = self.edges[e]
            a_leaf = a < self.vertices and degree[a] == 1
            b_leaf = b < self.vertices and degree[b] == 1
            if not (a_leaf or b_leaf):
                continue
            source, destination = (a, b) if a_leaf else (b, a)
            self.state[e] = FULL
            self.correction[e] = before[source]
            self.defect[destination] ^= before[source]
        self.peel_rounds += 1
        return True

    def finish(self):
        while self.busy():
            self.merge(self.grow())
        while self.peel_round():
            pass
        return self.result()

    def result(self):
        delta = 0
        for k in range(self.rounds):
            for q in range(QUBITS):
                delta ^= self.correction[QUBITS * k + q] << q
        future = QUBITS * self.rounds + CHECKS * (self.rounds - 1)
        carry = 0
        for c in range(CHECKS):
            carry |= self.correction[future + c] << c
        return delta, carry

    def cycles(self):
        load = 3 + 2
        grow = 2 * len(self.new_edges)
        merge = sum(2 + 2 * n for n in self.new_edges)
        peel = 2 * self.peel_rounds
        result = 3
        return load + grow + merge + peel + result


def decode_window(defects, rounds, check_type):
    return Engine(defects, rounds, check_type).finish()


# saved state

def state_fields(rounds):
    vertices = CHECKS * rounds
    pointer = pointer_bits(rounds)
    return [
        ("grow_steps", 8, 1),
        ("defect", 1, vertices),
        ("active", 1, vertices),
        ("state", 2, 73 * rounds),
        ("parent", pointer, vertices + 1),
        ("parity", 1, vertices + 1),
        ("boundary", 1, vertices + 1),
    ]


def state_bits(rounds):
    return sum(width * count for _, width, count in state_fields(rounds))


def state_beat_count(rounds):
    return (state_bits(rounds) + 63) // 64


def save_state(engine):
    values = {
        "grow_steps": [min(engine.grow_steps, 255)],
        "defect": engine.defect[:engine.vertices],
        "active": engine.active[:engine.vertices],
        "state": engine.state,
        "parent": engine.parent,
        "parity": engine.parity,
        "boundary": engine.boundary,
    }
    packed = 0
    offset = 0
    for name, width, count in state_fields(engine.rounds):
        for i in range(count):
            packed |= values[name][i] << (offset + i * width)
        offset += width * count
    return packed


def restore_state(packed, rounds, check_type):
    engine = Engine([0] * (CHECKS * rounds), rounds, check_type)
    offset = 0
    for name, width, count in state_fields(rounds):
        mask = (1 << width) - 1
        values = [(packed >> (offset + i * width)) & mask for i in range(count)]
        offset += width * count
        if name == "grow_steps":
            engine.grow_steps = values[0]
        elif name in ("defect", "active"):
            getattr(engine, name)[:engine.vertices] = values
        else:
            setattr(engine, name, values)
    return engine


def state_beats(packed, rounds):
    return [(packed >> (64 * i)) & (2 ** 64 - 1) for i in range(state_beat_count(rounds))]


# link beats

KIND_JOB = 1
KIND_RELOAD = 2
KIND_PREEMPT = 3
KIND_FRAME = 4
KIND_CARRY = 5
KIND_SAVE = 6


def header(kind, patch=0, check_type=0):
    return (kind << 61) | (patch << 56) | (check_type << 55)


def pack_defects(defects):
    bits = 0
    for v, bit in enumerate(defects):
        bits |= int(bool(bit)) << v
    return bits


def job_beats(defects, patch, check_type):
    bits = pack_defects(defects)
    return [
        header(KIND_JOB, patch, check_type) | (bits & (2 ** 48 - 1)),
        (bits >> 48) & (2 ** 64 - 1),
        (bits >> 112) & (2 ** 64 - 1),
    ]


def answer_beats(delta, carry, patch, check_type):
    return [header(KIND_FRAME, patch, check_type) | delta, header(KIND_CARRY, patch, check_type) | carry]


def save_beats(engine, patch, check_type):
    return [header(KIND_SAVE, patch, check_type)] + state_beats(save_state(engine), engine.rounds)


# detection events

def type_checks(word, check_type):
    return (word >> (CHECKS * check_type)) & (2 ** CHECKS - 1)


def window_defects(syndromes, window, rounds, carry):
    defects = []
    for k in range(rounds):
        n = rounds * window + k
        previous = syndromes[n - 1] if n > 0 else 0
        bits = syndromes[n] ^ previous
        if k == 0:
            bits ^= carry
        defects.extend((bits >> c) & 1 for c in range(CHECKS))
    return defects


def decode_patch(check_words, rounds=WINDOW_ROUNDS):
    frames = [0, 0]
    carries = [0, 0]
    jobs = []
    for check_type in (0, 1):
        syndromes = [type_checks(word, check_type) for word in check_words]
        for window in range(len(check_words) // rounds):
            defects = window_defects(syndromes, window, rounds, carries[check_type])
            engine = Engine(defects, rounds, check_type)
            delta, carry = engine.finish()
            frames[check_type] ^= delta
            carries[check_type] = carry
            jobs.append((window, check_type, engine))
    jobs.sort(key=lambda job: (job[0], job[1]))
    return frames, carries, jobs


# phenomenological noise

def noisy_rounds(rounds, p, rng):
    x_error = 0
    z_error = 0
    words = []
    for _ in range(rounds):
        for q in range(QUBITS):
            if rng.random() < p:
                x_error ^= 1 << q
            if rng.random() < p:
                z_error ^= 1 << q
        x_checks = syndrome(z_error, 0)
        z_checks = syndrome(x_error, 1)
        for c in range(CHECKS):
            if rng.random() < p:
                x_checks ^= 1 << c
            if rng.random() < p:
                z_checks ^= 1 << c
        words.append(x_checks | (z_checks << CHECKS))
    return words


# self-check

def correction_defects(engine):
    flips = [0] * (engine.vertices + 1)
    for e, (a, b) in enumerate(engine.edges):
        if engine.correction[e]:
            flips[a] ^= 1
            flips[b] ^= 1
    return flips[:engine.vertices]


def decode_stream(words, rounds, check_type):
    syndromes = [type_checks(word, check_type) for word in words]
    frame = 0
    carry = 0
    misses = 0
    for window in range(len(words) // rounds):
        defects = window_defects(syndromes, window, rounds, carry)
        engine = Engine(defects, rounds, check_type)
        delta, carry = engine.finish()
        frame ^= delta
        if correction_defects(engine) != defects:
            misses += 1
    return frame, carry, misses


def check_single_errors(rounds):
    # errors go into the first two of three windows, so that a carry has a window to settle in
    misses = 0
    cases = 0
    windows = 3
    for check_type in (0, 1):
        for n in range(2 * rounds):
            for q in range(QUBITS):
                error = 1 << q
                words = [syndrome(error, check_type) << (CHECKS * check_type) if m >= n else 0
                         for m in range(windows * rounds)]
                frame, carry, _ = decode_stream(words, rounds, check_type)
                cases += 1
                if carry or not is_stabilizer(frame ^ error, check_type):
                    misses += 1
            for c in range(CHECKS):
                words = [0] * (windows * rounds)
                words[n] = 1 << (CHECKS * check_type + c)
                frame, carry, _ = decode_stream(words, rounds, check_type)
                cases += 1
                if carry or not is_stabilizer(frame, check_type):
                    misses += 1
    return cases, misses


def check_random_windows(rounds, p, patches, windows, seed):
    rng = random.Random(seed)
    window_misses = 0
    stream_misses = 0
    jobs = 0
    for _ in range(patches):
        words = noisy_rounds(rounds * windows, p, rng)
        for check_type in (0, 1):
            frame, carry, misses = decode_stream(words, rounds, check_type)
            jobs += windows
            window_misses += misses
            if syndrome(frame, check_type) ^ carry != type_checks(words[-1], check_type):
                stream_misses += 1
    return jobs, window_misses, stream_misses


def check_save_restore(rounds, p, jobs, seed):
    rng = random.Random(seed)
    misses = 0
    for job in range(jobs):
        check_type = job % 2
        defects = [int(rng.random() < p) for _ in range(CHECKS * rounds)]
        reference = decode_window(defects, rounds, check_type)
        engine = Engine(defects, rounds, check_type)
        while True:
            packed = save_state(engine)
            engine = restore_state(packed, rounds, check_type)
            if save_state(engine) != packed:
                misses += 1
                break
            if not engine.busy():
                break
            engine.merge(engine.grow())
        if engine.finish() != reference:
            misses += 1
    return misses


def self_check(rounds_list=(4, 5, 6)):
    failed = False
    for rounds in rounds_list:
        cases, misses = check_single_errors(rounds)
        print("D=%d single errors: %d cases, %d misses" % (rounds, cases, misses))
        failed |= misses > 0
        for p in (0.01, 0.05):
            jobs, window_misses, stream_misses = check_random_windows(rounds, p, 100, 6, 1000 + rounds)
            print("D=%d p=%.2f random windows: %d jobs, %d windows with defects left, %d streams with defects left"
                  % (rounds, p, jobs, window_misses, stream_misses))
            failed |= window_misses > 0 or stream_misses > 0
        misses = check_save_restore(rounds, 0.04, 400, 2000 + rounds)
        print("D=%d save and restore at every step boundary: 400 jobs, %d misses" % (rounds, misses))
        failed |= misses > 0
    print("SELF-CHECK %s" % ("FAIL" if failed else "PASS"))
    return not failed


# cycle report

def job_statistics(rounds, p, patches, windows, seed):
    rng = random.Random(seed)
    engines = []
    for _ in range(patches):
        words = noisy_rounds(rounds * windows, p, rng)
        engines.extend(job[2] for job in decode_patch(words, rounds)[2])
    return engines


def cycle_report(p=0.01, patches=200, windows=6, seed=7):
    rows = []
    for rounds in (4, 5, 6):
        engines = job_statistics(rounds, p, patches, windows, seed + rounds)
        count = len(engines)
        cycles = sorted(engine.cycles() for engine in engines)
        rows.append((
            rounds,
            count,
            sum(engine.defect_count for engine in engines) / count,
            sum(engine.grow_steps for engine in engines) / count,
            sum(sum(engine.new_edges) for engine in engines) / count,
            sum(engine.peel_rounds for engine in engines) / count,
            sum(cycles) / count,
            cycles[int(0.99 * (count - 1))],
            cycles[-1],
        ))
    return rows


def print_cycle_report(p=0.01):
    print("cost model: load 3 beats + 2, grow step 2, merge phase 2 + 2 per new edge, "
          "peel round 2, result 3; pool turnaround 8 per job")
    print("phenomenological noise, p = %g on data and measurement" % p)
    print("%3s %6s %8s %6s %9s %6s %11s %6s %6s %11s" % (
        "D", "jobs", "defects", "grows", "new_edges", "peels", "cycles_mean", "p99", "max", "jobs/cycle"))
    for rounds, count, defects, grows, new_edges, peels, mean, p99, worst in cycle_report(p):
        print("%3d %6d %8.2f %6.2f %9.2f %6.2f %11.1f %6d %6d %11.4f" % (
            rounds, count, defects, grows, new_edges, peels, mean, p99, worst, TILES / (mean + 8)))


# transaction-level pool

PREEMPT_LATENCY = 3
TURNAROUND = 8
DISPATCH_INTERVAL = 4


def signed_stamp(value):
    value &= 2 ** STAMP_BITS - 1
    return value - 2 ** STAMP_BITS if value >= 2 ** (STAMP_BITS - 1) else value


def job_timeline(engine, first_step, load):
    boundaries = [load]
    for n in engine.new_edges[first_step:]:
        boundaries.append(boundaries[-1] + 2 + 2 + 2 * n)
    return boundaries, boundaries[-1] + 2 * engine.peel_rounds + 3


class Run:
    def __init__(self, entry, engine, start, first_step, reload, scale):
        load = 1 + state_beat_count(engine.rounds) + 2 if reload else 3 + 2
        boundaries, total = job_timeline(engine, first_step, load)
        self.entry = entry
        self.engine = engine
        self.first_step = first_step
        self.reload = reload
        self.boundaries = [start + int(round(scale * b)) for b in boundaries]
        self.carry_time = start + int(round(scale * total))
        self.reload_done = start + load
        self.preempt_arrival = None
        self.save_time = None
        self.save_step = None


class Pool:
    def __init__(self, config, jobs, rounds=WINDOW_ROUNDS, scale=1.0):
        self.rounds = rounds
        self.scale = scale
        self.enable = config["enable"]
        self.credit = config["credit"]
        self.threshold = config["threshold"]
        self.budget = config["budget"]
        self.jobs = jobs

        self.expected_round = [0] * PATCHES
        self.accepted = [0] * PATCHES
        self.error = [False] * PATCHES
        self.stamps = [[] for _ in range(PATCHES)]
        self.loaded = [[0, 0] for _ in range(PATCHES)]
        self.decoded = [[0, 0] for _ in range(PATCHES)]
        self.slot_busy = [False] * PATCHES

        self.state = ["idle"] * ENTRIES
        self.saved = [None] * ENTRIES
        self.tiles = [None] * TILES
        self.tile_free = [0] * TILES
        self.last_dispatch = -DISPATCH_INTERVAL

        self.done = 0
        self.misses = 0
        self.preemptions = 0
        self.dropped = 0
        self.max_backlog = 0
        self.job_cycles = []
        self.first_job = None
        self.last_carry = 0
        self.busy_cycles = 0

    def backlog(self, entry):
        patch, check_type = divmod(entry, 2)
        return len(self.stamps[patch]) - self.decoded[patch][check_type]

    def deadline(self, entry):
        patch, check_type = divmod(entry, 2)
        stamp = self.stamps[patch][self.decoded[patch][check_type]]
        return (stamp + self.budget[patch]) % 2 ** STAMP_BITS

    def distance(self, entry, now):
        effective = self.deadline(entry) - self.credit * (self.backlog(entry) - 1)
        return signed_stamp(effective - now)

    # ingress
    def offer(self, word, now):
        patch = (word >> 56) & 31
        round_number = (word >> 48) & 255
        if not (self.enable >> patch) & 1:
            return
        # round n overwrites round n - 16, which the oldest window not yet loaded for both types may still read
        n = self.accepted[patch]
        oldest_needed = max(0, self.rounds * min(self.loaded[patch]) - 1)
        overwrites_needed = n >= RING_ROUNDS and n - RING_ROUNDS >= oldest_needed
        if self.error[patch] or round_number != self.expected_round[patch] or overwrites_needed:
            self.error[patch] = True
            self.dropped += 1
            return
        self.accepted[patch] += 1
        self.expected_round[patch] = (round_number + 1) % 256
        if self.accepted[patch] % self.rounds == 0:
            self.stamps[patch].append(now + 1)
            for entry in (2 * patch, 2 * patch + 1):
                if self.state[entry] == "idle":
                    self.state[entry] = "ready"
                self.max_backlog = max(self.max_backlog, self.backlog(entry))

    # tile answers
    def answer(self, tile, now):
        run = self.tiles[tile]
        patch, check_type = divmod(run.entry, 2)
        if run.reload and now == run.reload_done:
            self.slot_busy[patch] = False
        if run.save_time is not None and now == run.save_time:
            self.saved[run.entry] = (run.engine, run.save_step)
            self.state[run.entry] = "saved"
            self.preemptions += 1
            self.tiles[tile] = None
            self.tile_free[tile] = now + TURNAROUND
            return
        if run.save_time is None and now == run.carry_time:
            if run.preempt_arrival is not None:
                self.slot_busy[patch] = False
            if signed_stamp(self.deadline(run.entry) - now) < 0:
                self.misses += 1
            self.decoded[patch][check_type] += 1
            self.state[run.entry] = "ready" if self.backlog(run.entry) > 0 else "idle"
            self.done += 1
            self.last_carry = now
            self.tiles[tile] = None
            self.tile_free[tile] = now + TURNAROUND

    def preempt(self, tile, now):
        run = self.tiles[tile]
        run.preempt_arrival = now + PREEMPT_LATENCY
        self.state[run.entry] = "preempting"

        # the boundary after the last merge phase still takes a save, so only a preempt arriving in peel is ignored
        for step, boundary in enumerate(run.boundaries):
            if boundary >= run.preempt_arrival:
                beats = 1 + state_beat_count(self.rounds)
                run.save_time = boundary + beats + PREEMPT_LATENCY
                run.save_step = run.first_step + step
                return

    # dispatcher
    def dispatch(self, now):
        if now - self.last_dispatch < DISPATCH_INTERVAL:
            return
        eligible = [entry for entry in range(ENTRIES)
                    if self.state[entry] in ("ready", "saved") and self.backlog(entry) > 0]
        if not eligible:
            return
        winner = min(eligible, key=lambda entry: (self.distance(entry, now), entry))
        patch, check_type = divmod(winner, 2)
        idle = [tile for tile in range(TILES) if self.tiles[tile] is None and self.tile_free[tile] <= now]
        if idle:
            tile = idle[0]
            if self.state[winner] == "saved":
                engine, step = self.saved[winner]
                self.saved[winner] = None
                run = Run(winner, engine, now, step, True, self.scale)
            else:
                engine = self.jobs[(patch, check_type, self.decoded[patch][check_type])]
                self.loaded[patch][check_type] += 1
                run = Run(winner, engine, now, 0, False, self.scale)
                self.job_cycles.append(run.carry_time - now)
            self.tiles[tile] = run
            self.state[winner] = "running"
            self.last_dispatch = now
            if self.first_job is None:
                self.first_job = now
            return
        if self.distance(winner, now) >= self.threshold:
            return
        running = [tile for tile in range(TILES)
                   if self.tiles[tile] is not None and self.state[self.tiles[tile].entry] == "running"]
        if not running:
            return
        latest = max(running, key=lambda tile: (self.distance(self.tiles[tile].entry, now), tile))
        victim = self.tiles[latest].entry
        if self.distance(victim, now) <= self.distance(winner, now) or self.slot_busy[victim // 2]:
            return
        self.slot_busy[victim // 2] = True
        self.preempt(latest, now)
        self.last_dispatch = now

    def simulate(self, stimulus):
        now = 0
        position = 0
        next_offer = stimulus[0][0] if stimulus else None
        while position < len(stimulus) or any(state != "idle" for state in self.state):
            for tile in range(TILES):
                if self.tiles[tile] is not None:
                    self.busy_cycles += 1
                    self.answer(tile, now)
            if position < len(stimulus) and now == next_offer:
                self.offer(stimulus[position][1], now)
                position += 1
                if position < len(stimulus):
                    next_offer = now + 1 + stimulus[position][0]
            self.dispatch(now)
            now += 1
            if now > 10 ** 7:
                raise RuntimeError("pool model does not drain")
        return self.summary(now)

    def summary(self, now):
        span = max(1, self.last_carry - (self.first_job or 0))
        return {
            "jobs": self.done,
            "preemptions": self.preemptions,
            "deadline_misses": self.misses,
            "rounds_dropped": self.dropped,
            "max_backlog": self.max_backlog,
            "cycles_per_job": sum(self.job_cycles) / max(1, len(self.job_cycles)),
            "span": span,
            "jobs_per_cycle": self.done / span,
            "tile_busy": self.busy_cycles / (TILES * span),
        }


def decode_stimulus(stimulus, rounds=WINDOW_ROUNDS):
    words = [[] for _ in range(PATCHES)]
    for _, word in stimulus:
        words[(word >> 56) & 31].append(word & (2 ** 48 - 1))
    frames = [0] * ENTRIES
    jobs = {}
    for patch in range(PATCHES):
        patch_frames, _, patch_jobs = decode_patch(words[patch], rounds)
        frames[2 * patch] = patch_frames[0]
        frames[2 * patch + 1] = patch_frames[1]
        for window, check_type, engine in patch_jobs:
            jobs[(patch, check_type, window)] = engine
    return frames, jobs


def simulate_pool(stimulus, config, rounds=WINDOW_ROUNDS, scale=1.0):
    _, jobs = decode_stimulus(stimulus, rounds)
    return Pool(config, jobs, rounds, scale).simulate(stimulus)


def syndrome_word(patch, round_number, checks):
    return (patch << 56) | ((round_number % 256) << 48) | checks


def read_case(directory):
    def hex_lines(name):
        with open("%s/%s" % (directory, name)) as handle:
            return [int(line, 16) for line in handle.read().split()]

    stimulus = [(line >> 64, line & (2 ** 64 - 1)) for line in hex_lines("rounds.hex")]
    registers = hex_lines("config.hex")
    config = {
        "enable": registers[0],
        "credit": registers[1],
        "threshold": registers[2],
        "windows": registers[3],
        "budget": registers[4:4 + PATCHES],
    }
    return stimulus, config, hex_lines("frames.hex")


def print_pool_report(directory):
    stimulus, config, frames = read_case(directory)
    if decode_stimulus(stimulus)[0] != frames:
        print("%s: frames.hex differs from the model" % directory)
        return False
    summary = simulate_pool(stimulus, config)
    for key, value in summary.items():
        print("%-16s %s" % (key, round(value, 4) if isinstance(value, float) else value))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", action="store_true")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--pool", metavar="CASE_DIR")
    parser.add_argument("-p", type=float, default=0.01)
    args = parser.parse_args()
    if not (args.cycles or args.check or args.pool):
        parser.error("give --cycles, --check or --pool")
    status = 0
    if args.cycles:
        print_cycle_report(args.p)
    if args.check and not self_check():
        status = 1
    if args.pool and not print_pool_report(args.pool):
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
