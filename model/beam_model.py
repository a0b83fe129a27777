#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

# SIZES
STATES = 1024
BEATS = 128
ROWS = 128                  # backpointer rows a slot keeps
CONVERGE = 96
EMIT = 32
CUT = 64
BASES_PER_BEAT = 32
MIN_LENGTH = 129
MAX_LENGTH = 2048
MARGIN_FLOOR = 128

# SCORE PROFILES
UNIFORM = 0
SPARSE = 1
PLANTED = 2
COARSE = 3                  # four score levels, so equal scores often meet at the head of the list
PLANT_SCORE = 64

MASK32 = 0xFFFFFFFF


def read_k(path=ROOT / "rtl" / "beam_pkg.sv"):
    match = re.search(r"localparam\s+int\s+K\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise SystemExit(f"no K in {path}")
    return int(match.group(1))


def sat16(value):
    return np.clip(value, -32768, 32767)


def margin_register(value):
    value &= 0xFFFF
    return max(value, MARGIN_FLOOR)


# SCORE GENERATOR
# The bench computes the same hash in 32-bit logic, so every step must wrap at 32 bits.

def score_hash(seed, tag, step, dest, index):
    key = np.uint64(((seed & 0xFFFF) << 16) | (tag & 0xFFFF))
    low = (np.asarray(step, np.uint64) << np.uint64(13)) | (np.asarray(dest, np.uint64) << np.uint64(3)) \
        | np.asarray(index, np.uint64)
    h = (key * np.uint64(0x9E3779B1) + low) & np.uint64(MASK32)
    h ^= h >> np.uint64(16)
    h = (h * np.uint64(0x85EBCA6B)) & np.uint64(MASK32)
    h ^= h >> np.uint64(13)
    h = (h * np.uint64(0xC2B2AE35)) & np.uint64(MASK32)
    h ^= h >> np.uint64(16)
    return h


def plant_move(seed, tag, step):
    """Planted transition of a step: None for a stay, else the base."""
    h = int(score_hash(seed, tag, step, 0, 7))
    if h & 7 == 0:
        return None
    return (h >> 8) & 3


def plant_states(seed, tag, length):
    """State of the planted path after each step, from state 0."""
    state = 0
    states = []
    for step in range(length):
        base = plant_move(seed, tag, step)
        if base is not None:
            state = ((state << 2) | base) & (STATES - 1)
        states.append(state)
    return states


def step_scores(profile, seed, tag, step, plant=None):
    """Transition scores of one step as a 1024 x 5 array: [dest, 0] stay, [dest, 1 + j] move from {j, dest[9:2]}."""
    dest = np.arange(STATES, dtype=np.uint64)[:, None]
    index = np.arange(5, dtype=np.uint64)[None, :]
    h = score_hash(seed, tag, step, dest, index).astype(np.int64)
    if profile == UNIFORM:
        top = (h >> 24) & 0xFF
        return np.where(top >= 128, top - 256, top)
    if profile == SPARSE:
        good = (h & 7) == 0
        return np.where(good, -((h >> 8) & 31), -128 + ((h >> 16) & 31))
    if profile == COARSE:
        return -32 * (h & 3)
    if profile == PLANTED:
        scores = -1 - ((h >> 24) & 127)
        previous, state = plant
        if previous == state and plant_move(seed, tag, step) is None:
            scores[state, 0] = PLANT_SCORE
        else:
            scores[state, 1 + (previous >> 8)] = PLANT_SCORE
        return scores
    raise ValueError(f"unknown profile {profile}")


# SCORE BEATS AND LOADER LAYOUT

def beat_bytes(scores, beat):
    """The 40 bytes of sc_data for one beat, byte 0 first."""
    out = []
    for lane in range(8):
        dest = 8 * beat + lane
        out.extend(int(scores[dest, k]) & 0xFF for k in range(5))
    return out


def load_step(scores):
    """Moves and stays memories of a step buffer, as the loader writes them from the beats."""
    moves = np.zeros((BEATS, 32), np.int64)
    stays = np.zeros((BEATS, 8), np.int64)
    for beat in range(BEATS):
        data = beat_bytes(scores, beat)
        for lane in range(8):
            stays[beat, lane] = data[5 * lane]
            for j in range(4):
                moves[beat, 4 * (2 * j + (lane >> 2)) + (lane & 3)] = data[5 * lane + 1 + j]
    signed = lambda a: np.where(a >= 128, a - 256, a)
    return signed(moves), signed(stays)


def read_step(moves, stays, state):
    """Stay score and four move scores of a source state, read as the expansion addresses them."""
    word = (state & 255) >> 1
    lane = 2 * (state >> 8) + (state & 1)
    move = [int(moves[word, 4 * lane + base]) for base in range(4)]
    stay = int(stays[state >> 3, state & 7])
    return stay, move


# DECODING

@dataclass
class StepList:
    valid: np.ndarray
    score: np.ndarray
    state: np.ndarray
    parent: np.ndarray
    move: np.ndarray


def start_beam(k):
    index = np.arange(k)
    return StepList(np.ones(k, bool), np.zeros(k, np.int64), (index * STATES) // k,
                    np.zeros(k, np.int64), np.zeros(k, np.int64))


def arrival_order(k):
    """Hypothesis and kind (0 stay, 1 + base) of every candidate slot, in arrival order."""
    hyp = []
    kind = []
    for group in range(k // 4):
        for lane in range(4):
            hyp.append(4 * group + lane)
            kind.append(0)
        for lane in range(4):
            for base in range(4):
                hyp.append(4 * group + lane)
                kind.append(1 + base)
    return np.array(hyp), np.array(kind)


def candidates(beam, best, scores, margin, k):
    """Valid, score, state, parent and move of the 5K candidates, in arrival order."""
    hyp, kind = arrival_order(k)
    rebased = sat16(beam.score - best)
    source = beam.state[hyp]
    is_move = kind > 0
    base = np.where(is_move, kind - 1, 0)
    dest = np.where(is_move, ((source << 2) | base) & (STATES - 1), source)
    column = np.where(is_move, 1 + (source >> 8), 0)
    score = sat16(rebased[hyp] + scores[dest, column])
    valid = beam.valid[hyp] & (score >= -margin)
    move = np.where(is_move, 4 | base, 0)
    return valid, score, dest, hyp, move


def select(valid, score, state, parent, move, k):
    """Stable sort of the valid candidates, best first, cut at K."""
    order = np.flatnonzero(valid)
    order = order[np.argsort(-score[order], kind="stable")][:k]
    kept = len(order)
    pad = k - kept
    fill = lambda values: np.concatenate([values[order], np.zeros(pad, np.int64)])
    return StepList(np.concatenate([np.ones(kept, bool), np.zeros(pad, bool)]),
                    fill(score), fill(state), fill(parent), fill(move))


@dataclass
class Chunk:
    slot: int
    tag: int
    length: int
    head: bool = True
    tail: bool = True
    seed: int = 1
    profile: int = UNIFORM
    margin: int = MARGIN_FLOOR
    sent: int = 0               # steps the encoder sends, 0 for all
    beats: list = field(default_factory=list)
    sizes: list = field(default_factory=list)


def decode(chunk, k):
    """The step lists of a chunk."""
    margin = margin_register(chunk.margin)
    plant = plant_states(chunk.seed, chunk.tag, chunk.length) if chunk.profile == PLANTED else None
    beam = start_beam(k)
    best = 0
    lists = []
    for step in range(chunk.length):
        if plant is not None:
            previous = plant[step - 1] if step else 0
            scores = step_scores(PLANTED, chunk.seed, chunk.tag, step, (previous, plant[step]))
        else:
            scores = step_scores(chunk.profile, chunk.seed, chunk.tag, step)
        beam = select(*candidates(beam, best, scores, margin, k), k)
        best = int(beam.score[0])
        lists.append(beam)
    return lists


# TRACEBACK AND OUTPUT

def traceback(lists, newest, converge, emit):
    """Moves of the emitted rows, oldest first, as (step, move)."""
    if converge + emit > ROWS:
        raise AssertionError("traceback reads past the backpointer window")
    entry = 0
    moves = []
    for row in range(newest, newest - converge - emit, -1):
        if row < newest - converge + 1:
            moves.append((row, int(lists[row].move[entry])))
        entry = int(lists[row].parent[entry])
    return moves[::-1]


def traceback_jobs(length):
    """(newest, converge, emit, final) of every traceback of a chunk, in order."""
    jobs = []
    undecided = 0
    for step in range(length - 1):
        if step >= 127 and step % 32 == 31:
            jobs.append((step, CONVERGE, EMIT, False))
            undecided = step - CONVERGE + 1
    jobs.append((length - 1, 0, length - undecided, True))
    return jobs


def stitch(moves, chunk):
    low = 0 if chunk.head else CUT
    high = chunk.length if chunk.tail else chunk.length - CUT
    return [move & 3 for step, move in moves if move & 4 and low <= step < high]


def pack(bases, final):
    """Beats of one traceback as (count, data, last)."""
    if not final:
        if len(bases) > BASES_PER_BEAT:
            raise AssertionError("a regular traceback gave more than one beat")
        return [(len(bases), word(bases), False)] if bases else []
    beats = []
    while len(bases) > BASES_PER_BEAT:
        beats.append((BASES_PER_BEAT, word(bases[:BASES_PER_BEAT]), False))
        bases = bases[BASES_PER_BEAT:]
    beats.append((len(bases), word(bases), True))
    return beats


def word(bases):
    value = 0
    for position, base in enumerate(bases):
        value |= base << (2 * position)
    return value


def chunk_output(chunk, k):
    """Fill chunk.beats and chunk.sizes (valid entries after each step)."""
    if not MIN_LENGTH <= chunk.length <= MAX_LENGTH:
        raise ValueError(f"chunk length {chunk.length}")
    lists = decode(chunk, k)
    chunk.sizes = [int(step.valid.sum()) for step in lists]
    chunk.beats = []
    for newest, converge, emit, final in traceback_jobs(chunk.length):
        chunk.beats.extend(pack(stitch(traceback(lists, newest, converge, emit), chunk), final))
    return chunk.beats


def planted_bases(chunk):
    """Bases of a planted chunk after stitching, found without decoding."""
    moves = []
    for step in range(chunk.length):
        base = plant_move(chunk.seed, chunk.tag, step)
        moves.append((step, 0 if base is None else 4 | base))
    return stitch(moves, chunk)


# SELF TEST

def insert_groups(valid, score, k):
    """Order of entries that the list reaches by group insertion, as candidate numbers (-1 invalid)."""
    entries = [(-1, False, 0)] * k
    for first in range(0, len(valid), 4):
        group = list(range(first, first + 4))
        group.sort(key=lambda n: (not valid[n], -score[n] if valid[n] else 0))
        merged = []
        e = 0
        c = 0
        while len(merged) < k:
            entry = entries[e] if e < k else None
            cand = group[c] if c < 4 else None
            takes = cand is not None and valid[cand] and (entry is None or not entry[1] or score[cand] > entry[2])
            if takes:
                merged.append((cand, True, score[cand]))
                c += 1
            else:
                merged.append(entry)
                e += 1
        entries = merged
    return [n if ok else -1 for n, ok, _ in entries]


def self_test():
    checks = 0
    rng = np.random.default_rng(7)

    # saturation and margin floor
    assert sat16(np.array([40000, -40000, 5]))[0] == 32767
    assert sat16(np.array([40000, -40000, 5]))[1] == -32768
    assert margin_register(5) == 128 and margin_register(0x1FFFF) == 0xFFFF
    checks += 1

    # hash vector shared with the bench
    assert int(score_hash(0x1234, 0x5678, 1027, 777, 3)) == hash_check(), "hash vector"
    checks += 1

    # beat layout against the loader permutation and the expansion read
    scores = step_scores(UNIFORM, 3, 0x42, 9)
    moves, stays = load_step(scores)
    for state in rng.integers(0, STATES, 64):
        state = int(state)
        stay, move = read_step(moves, stays, state)
        assert stay == scores[state, 0], "stay lane"
        for base in range(4):
            dest = ((state << 2) | base) & (STATES - 1)
            assert move[base] == scores[dest, 1 + (state >> 8)], "move lane"
    checks += 1

    # group insertion equals the stable sort cut at K
    for k in (8, 16):
        for trial in range(50):
            count = 5 * k
            score = rng.integers(-3, 3, count)
            valid = rng.random(count) < 0.7
            order = np.flatnonzero(valid)
            order = list(order[np.argsort(-score[order], kind="stable")][:k])
            order += [-1] * (k - len(order))
            assert insert_groups(valid, score, k) == order, "insertion order"
    checks += 1

    # every step is emitted exactly once
    for length in (129, 160, 161, 192, 200, 2048):
        steps = []
        for newest, converge, emit, final in traceback_jobs(length):
            assert converge + emit <= ROWS
            steps.extend(range(newest - converge, newest - converge - emit, -1))
        assert sorted(steps) == list(range(length)), f"traceback cover {length}"
    checks += 1

    # packing
    assert pack([], True) == [(0, 0, True)]
    assert [b[0] for b in pack([1] * 64, True)] == [32, 32]
    assert [b[0] for b in pack([1] * 65, True)] == [32, 32, 1]
    assert pack([3, 1], False) == [(2, 0b0111, False)]
    checks += 1

    # a planted path decodes to its own bases
    k = read_k()
    for head, tail in ((True, True), (False, True), (True, False), (False, False)):
        chunk = Chunk(slot=0, tag=0x0300, length=200, head=head, tail=tail, seed=11, profile=PLANTED)
        chunk_output(chunk, k)
        got = [(data >> (2 * n)) & 3 for count, data, last in chunk.beats for n in range(count)]
        assert got == planted_bases(chunk), "planted path"
    checks += 1

    # a sparse profile at the margin floor prunes the list
    chunk = Chunk(slot=0, tag=0x0400, length=129, seed=5, profile=SPARSE, margin=128)
    chunk_output(chunk, k)
    assert min(chunk.sizes) < k // 2, "sparse margin does not prune"
    wide = Chunk(slot=0, tag=0x0400, length=129, seed=5, profile=SPARSE, margin=0xFFFF)
    chunk_output(wide, k)
    assert min(wide.sizes) == k, "wide margin prunes"
    checks += 1

    print(f"self-test: {checks} checks passed at K = {k}")


def hash_check():
    return 0xF5913E5D


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--length", type=int, default=200)
    parser.add_argument("--profile", type=int, default=UNIFORM)
    parser.add_argument("--margin", type=int, default=MARGIN_FLOOR)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    k = read_k()
    chunk = Chunk(slot=0, tag=1, length=args.length, seed=args.seed, profile=args.profile, margin=args.margin)
    chunk_output(chunk, k)
    for count, data, last in chunk.beats:
        print(f"{count:2d} {data:016x} {int(last)}")
    print(f"list sizes: min {min(chunk.sizes)} max {max(chunk.sizes)}", file=sys.stderr)


if __name__ == "__main__":
    main()
