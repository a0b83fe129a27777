#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import beam_model as model  # noqa: E402
from beam_model import COARSE, Chunk, PLANTED, SPARSE, UNIFORM  # noqa: E402

OUT = model.ROOT / "tests" / "cases"
MAGIC = 0xBEA0
VERSION = 1

# CASE FILE LAYOUT
CHUNK_BASE = 0x010
EVENT_BASE = 0x100
BEAT_BASE = 0x200
WORDS = 0x1000

# EVENTS
CORE_RESET = 1
REG_RESET = 2
STALL = 3
GAP = 4
STATUS = 5

ON_INPUT = 0
AFTER = 1
ON_OUTPUT = 2

ABANDON = 1                 # the encoder drops the step it was sending
READ_DURING = 2             # a register read is in flight when the reset asserts
READ_AFTER = 4              # a register read is raised in the first cycle after a core reset
WRITE_BEFORE = 8            # a MARGIN write of param[31:16] is in flight when a register reset asserts
POLL = 16                   # STATUS is read until it matches, while the base stream is stalled
RELEASE = 32                # STEPS must also come to rest at the event's step field, then the stall ends


def event(kind, trigger, chunk=0, step=0, beat=0, flags=0, delay=0, param=0):
    return dict(kind=kind, trigger=trigger, chunk=chunk, step=step, beat=beat, flags=flags, delay=delay, param=param)


def status(mask, first, second=None):
    return (mask << 24) | (first << 16) | ((first if second is None else second) << 8)


class Run:
    def __init__(self, name, gap=0, idle=0, measure=(0, 0)):
        self.name = name
        self.gap = gap              # chance of an idle cycle before a score beat, in 256ths
        self.idle = idle            # chance of bs_ready low in a cycle, in 256ths
        self.measure = measure      # stream steps between which cycles per step are measured
        self.chunks = []
        self.events = []

    def add(self, slot, length, head=True, tail=True, profile=UNIFORM, margin=128, sent=0, after=None, phase=0,
            lead=0):
        tag = 0x1000 * (slot + 1) + 0x11 * (len(self.chunks) + 1)
        chunk = Chunk(slot=slot, tag=tag, length=length, head=head, tail=tail,
                      seed=0x1000 + 17 * len(self.chunks) + sum(map(ord, self.name)),
                      profile=profile, margin=margin, sent=sent or length)
        chunk.after = 0 if after is None else after + 1
        chunk.phase = phase
        chunk.lead = lead           # the other slot's chunk sends this many steps before this chunk's first
        self.chunks.append(chunk)
        return len(self.chunks) - 1


def define_runs():
    runs = []

    # WORKLOAD
    run = Run("workload", measure=(32, 480))
    run.add(0, 130, tail=False)
    run.add(1, 129)
    run.add(0, 129, head=False)
    run.add(1, 130, tail=False)
    runs.append(run)

    # RANDOM SCORES
    run = Run("random", gap=24, idle=64)
    ends = run.add(0, 129)
    run.add(1, 129, head=False, profile=COARSE)
    run.add(0, 130, tail=False, profile=SPARSE)
    run.add(1, 131, head=False, tail=False, profile=SPARSE)
    run.events.append(event(STALL, ON_OUTPUT, chunk=ends, beat=-1, param=3000))
    runs.append(run)

    # CHUNK EDGES AND PLANTED PATHS
    run = Run("edges", gap=8, idle=16)
    run.add(0, 129, profile=PLANTED)
    run.add(1, 161, head=False, tail=False, profile=PLANTED)
    run.add(0, 160, tail=False, profile=PLANTED)
    run.add(1, 129, head=False, profile=COARSE)
    runs.append(run)

    # MARGIN
    run = Run("margin", idle=32)
    run.add(0, 129, profile=SPARSE, margin=128)
    run.add(1, 129, profile=SPARSE, margin=160)
    run.add(0, 129, profile=SPARSE, margin=50)
    run.add(1, 130, profile=SPARSE, margin=0xFFFF)
    runs.append(run)

    # BACKPRESSURE
    run = Run("backpressure", gap=16, idle=24)
    run.add(0, 129)
    first = run.add(1, 129, tail=False)
    waits = run.add(1, 140, head=False)
    last = run.add(1, 129)
    busy = run.add(0, 130, head=False, after=waits)
    run.events.append(event(STALL, ON_OUTPUT, chunk=first, beat=-1, param=90000))
    rested = sum(run.chunks[n].length for n in (0, first, waits))
    run.events.append(event(STATUS, AFTER, delay=24000, step=rested, flags=POLL | RELEASE,
                            param=status(0x3F, 0x30, 0x20)))
    run.events.append(event(STALL, ON_INPUT, chunk=busy, step=40, beat=40, param=4000))
    run.events.append(event(GAP, AFTER, delay=6000, param=3000))
    run.events.append(event(STALL, ON_OUTPUT, chunk=last, beat=-1, param=3000))
    runs.append(run)

    # JOB QUEUED BEHIND A STALLED JOB
    # Slot 0 starts 16 steps behind, so its final job waits for the stack with slot 1's job at step 255 (the ninth
    # since reset) queued behind it. The drain of slot 1's step 256 writes a row that this job has still to read, so
    # the list must rest with that step in the shadow.
    run = Run("conflict")
    decoding = run.add(1, 320)
    ending = run.add(0, 223, lead=16)
    run.events.append(event(STALL, ON_OUTPUT, chunk=decoding, beat=1, param=90000))
    run.events.append(event(STATUS, AFTER, delay=20000, step=run.chunks[ending].length + 257,
                            flags=POLL | RELEASE, param=status(0x03, 0x00)))
    runs.append(run)

    # CORE RESET
    run = Run("core_reset")
    old = run.add(0, 300, sent=131)
    run.add(1, 300, sent=136)
    run.add(0, 129)
    run.add(1, 130, head=False)
    run.events.append(event(CORE_RESET, ON_INPUT, chunk=old, step=130, beat=57, flags=ABANDON | READ_DURING,
                            param=60))
    runs.append(run)

    # REGISTER RESET
    run = Run("reg_reset", idle=16)
    busy = run.add(0, 129, profile=SPARSE, margin=170)
    run.add(1, 129, profile=SPARSE, margin=170)
    run.add(0, 130, profile=SPARSE, margin=220)
    run.add(1, 129, profile=SPARSE, margin=220)
    run.events.append(event(REG_RESET, ON_INPUT, chunk=busy, step=30, flags=READ_DURING, param=150))
    run.events.append(event(REG_RESET, ON_INPUT, chunk=busy, step=60, flags=WRITE_BEFORE, param=(220 << 16) | 40))
    run.events.append(event(REG_RESET, ON_INPUT, chunk=busy, step=90, param=40))
    runs.append(run)

    # CORE RESET WITH A BASE BEAT WAITING
    # The spine holds bs_ready low while the core reset pin falls. In the first
    # reset it raises bs_ready in the cycle after the second edge, in the second
    # one cycle earlier, so that the waiting beat is taken at that edge and the
    # next beat is loaded. The third chunk shows the port working again.
    run = Run("base_reset")
    first = run.add(0, 129)
    second = run.add(0, 129, after=first)
    run.add(0, 129, after=second)
    run.events.append(event(STALL, ON_OUTPUT, chunk=first, beat=1, param=303))
    run.events.append(event(CORE_RESET, AFTER, delay=300, param=20))
    run.events.append(event(STALL, ON_OUTPUT, chunk=second, beat=1, param=302))
    run.events.append(event(CORE_RESET, AFTER, delay=300, param=20))
    runs.append(run)

    # REGISTER HANDSHAKE
    run = Run("regs")
    run.add(0, 129, phase=1)
    run.add(1, 129, head=False, phase=1)
    run.add(0, 130, tail=False, phase=2)
    run.add(1, 129, phase=2)
    runs.append(run)

    # FOUR-STATE RESET
    run = Run("xstate", idle=48)
    held = run.add(0, 129, phase=1)
    run.add(1, 129, phase=1)
    run.add(0, 129, phase=2)
    run.add(1, 130, head=False, phase=2)
    run.events.append(event(STALL, ON_INPUT, chunk=held, step=100, param=3000))
    run.events.append(event(CORE_RESET, AFTER, delay=300, flags=READ_AFTER, param=30))
    runs.append(run)

    # LONG CHUNK
    run = Run("long")
    run.add(0, 2048)
    run.add(1, 1024, tail=False)
    run.add(1, 1024, head=False)
    runs.append(run)

    return runs


def resolve(run):
    """Output triggers with beat -1 mean the chunk's last beat."""
    for item in run.events:
        if item["trigger"] == ON_OUTPUT and item["beat"] < 0:
            item["beat"] = len(run.chunks[item["chunk"]].beats) - 1


def watchdog(run):
    steps = [sum(c.sent for c in run.chunks if c.slot == slot) for slot in (0, 1)]
    stalls = sum(e["param"] for e in run.events if e["kind"] in (STALL, GAP))
    cycles = 2 * (max(steps) * 5 * model.read_k() // 4 * 2) + 2 * stalls + 40000
    return min(cycles, 0xFFFF_FFFF)


def word(*fields):
    value = 0
    for width, field in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def write_run(run, k, folder):
    for chunk in run.chunks:
        model.chunk_output(chunk, k)
    resolve(run)
    beats = sum(len(chunk.beats) for chunk in run.chunks)
    memory = {}
    memory[0] = word((16, MAGIC), (16, len(run.chunks)), (16, len(run.events)), (16, beats),
                     (32, model.hash_check()), (16, k), (16, VERSION))
    memory[1] = word((32, watchdog(run)), (16, run.measure[0]), (16, run.measure[1]),
                     (8, run.gap), (8, run.idle), (48, 0))
    beat = 0
    for n, chunk in enumerate(run.chunks):
        bases = sum(count for count, _, _ in chunk.beats)
        memory[CHUNK_BASE + 2 * n] = word(
            (16, chunk.tag), (16, chunk.seed), (16, chunk.margin), (16, chunk.length), (16, chunk.sent),
            (4, chunk.profile), (4, chunk.slot), (4, int(chunk.head)), (4, int(chunk.tail)),
            (8, chunk.phase), (8, chunk.after), (16, chunk.lead))
        memory[CHUNK_BASE + 2 * n + 1] = word((32, beat), (32, len(chunk.beats)), (32, bases), (32, 0))
        for count, data, last in chunk.beats:
            memory[BEAT_BASE + beat] = word((57, 0), (1, int(last)), (6, count), (64, data))
            beat += 1
    for n, item in enumerate(run.events):
        memory[EVENT_BASE + n] = word(
            (4, item["kind"]), (4, item["trigger"]), (8, item["chunk"]), (16, item["step"]), (16, item["beat"]),
            (16, item["flags"]), (32, item["delay"]), (32, item["param"]))
    if len(run.chunks) * 2 > EVENT_BASE - CHUNK_BASE or BEAT_BASE + beat > WORDS:
        raise SystemExit(f"{run.name}: case does not fit the bench's memory")

    lines = ["// generated by model/gen_cases.py"]
    for address in sorted(memory):
        lines.append(f"@{address:04x} {memory[address]:032x}")
    path = folder / f"{run.name}.hex"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--summary", action="store_true")
    args = parser.parse_args()
    k = model.read_k()
    args.out.mkdir(parents=True, exist_ok=True)
    for run in define_runs():
        if args.runs and run.name not in args.runs:
            continue
        path = write_run(run, k, args.out)
        if args.summary:
            for n, chunk in enumerate(run.chunks):
                print(f"{run.name:12s} chunk {n} slot {chunk.slot} tag {chunk.tag:04x} length {chunk.length:4d} "
                      f"sent {chunk.sent:4d} head {int(chunk.head)} tail {int(chunk.tail)} profile {chunk.profile} "
                      f"margin {chunk.margin:5d} beats {len(chunk.beats):3d} list min {min(chunk.sizes):3d}")
        print(f"wrote {path.relative_to(model.ROOT)} ({path.stat().st_size} bytes)")


if __name__ == "__main__":
    main()
