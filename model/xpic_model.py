import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction
from math import floor

# update delay in symbols, fixed by the pipeline of the rtl
D_FF = 6
D_FB = 4

# symbols one stream buffer holds before a write overflows it
DESKEW_CAPACITY = 256

FILTERS = ("ff_xx", "ff_yx", "ff_xy", "ff_yy", "fb_xx", "fb_yx", "fb_xy", "fb_yy")
FF_TAPS = 2
ACC_MIN = -(1 << 17)
ACC_MAX = (1 << 17) - 1
ACC_ONE_Q2_16 = 1 << 16
SOFT_MIN = -(1 << 13)
SOFT_MAX = (1 << 13) - 1
SAMPLE_MIN = -(1 << 11)
SAMPLE_MAX = (1 << 11) - 1


def saturate(value, low, high):
    return max(low, min(high, value))


def round_shift(value, shift):
    """value * 2^-shift, rounded half up; shift <= 0 is an exact left shift."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def sign_conj_product(s, v):
    return (s[0] * v[0] + s[1] * v[1], s[1] * v[0] - s[0] * v[1])


def soft_value(total):
    return saturate(round_shift(total, 5), SOFT_MIN, SOFT_MAX)


def slice_component(total, order):
    bits = order + 1
    index = (total >> (18 - bits)) + (1 << (bits - 1))
    index = saturate(index, 0, (1 << bits) - 1)
    level = (2 * index + 1 - (1 << bits)) << (5 - bits)
    return index, level


def coefficient(accumulator):
    return accumulator >> 10


def is_feedforward(filter_index):
    return filter_index < 4


def source(filter_index):
    return FILTERS[filter_index][3]


def destination(filter_index):
    return FILTERS[filter_index][4]


def taps_of(filter_index, fb_taps):
    return FF_TAPS if is_feedforward(filter_index) else fb_taps


def coefficient_address(filter_index, tap, part):
    return 0x100 + filter_index * 0x20 + tap * 0x8 + part * 0x4


def reset_accumulators(fb_taps):
    accumulators = {}
    for f in range(8):
        for t in range(taps_of(f, fb_taps)):
            accumulators[(f, t)] = [0, 0]
    accumulators[(0, 0)][0] = ACC_ONE_Q2_16
    accumulators[(3, 0)][0] = ACC_ONE_Q2_16
    return accumulators


@dataclass
class Symbol:
    frame: int
    order: tuple
    total: dict
    soft: dict
    index: dict
    level: dict
    decision: dict
    coefficients: dict
    accumulators: dict = field(repr=False)


class Xpic:
    """One symbol pair per step(), in the order in which pairs leave the deskew unit."""

    def __init__(self, fb_taps=1, freeze=0xFF, mu_ff=10, mu_fb=10, order_x=0, order_y=0,
                 accumulators=None):
        if not 1 <= fb_taps <= 3:
            raise ValueError("fb_taps must be 1 to 3")
        if D_FF < 1 or D_FB < 1:
            raise ValueError("update delays must be at least one symbol")
        self.fb_taps = fb_taps
        self.freeze = freeze
        self.mu_ff = mu_ff
        self.mu_fb = mu_fb
        self.active_order = {"x": order_x, "y": order_y}
        self.pending_order = {"x": None, "y": None}
        self.accumulators = reset_accumulators(fb_taps)
        if accumulators:
            for key, value in accumulators.items():
                self.accumulators[key] = list(value)
        self.data = {"x": deque([(0, 0)] * FF_TAPS, FF_TAPS),
                     "y": deque([(0, 0)] * FF_TAPS, FF_TAPS)}
        self.levels = {"x": deque([(0, 0)] * 3, 3), "y": deque([(0, 0)] * 3, 3)}
        self.pending_updates = {"ff": deque(), "fb": deque()}
        self.count = 0

    # configuration
    def set_order(self, x=None, y=None):
        if x is not None:
            self.pending_order["x"] = x
        if y is not None:
            self.pending_order["y"] = y

    def write_accumulator(self, filter_index, tap, part, value):
        self.accumulators[(filter_index, tap)][part] = ((value + (1 << 17)) & 0x3FFFF) - (1 << 17)

    def read_accumulator(self, filter_index, tap, part):
        return self.accumulators[(filter_index, tap)][part]

    def settled_accumulators(self):
        """accumulators with every update computed so far applied"""
        result = {key: list(value) for key, value in self.accumulators.items()}
        for queue in self.pending_updates.values():
            for _, updates in queue:
                apply_updates(result, updates)
        return result

    # one pair
    def step(self, pair):
        frame_x, xi, xq, frame_y, yi, yq = pair
        m = self.count

        for family, delay in (("ff", D_FF), ("fb", D_FB)):
            queue = self.pending_updates[family]
            while queue and queue[0][0] <= m - delay:
                apply_updates(self.accumulators, queue.popleft()[1])

        self.data["x"].appendleft((xi, xq))
        self.data["y"].appendleft((yi, yq))
        frames = {"x": frame_x, "y": frame_y}
        for pol in "xy":
            if frames[pol] and self.pending_order[pol] is not None:
                self.active_order[pol] = self.pending_order[pol]
                self.pending_order[pol] = None

        coefficients = {key: (coefficient(a[0]), coefficient(a[1]))
                        for key, a in self.accumulators.items()}
        total = {"x": [0, 0], "y": [0, 0]}
        for (f, t), c in coefficients.items():
            if is_feedforward(f):
                weight = 2 if t == 0 and f in (0, 3) else 1
                product = complex_product(c, self.data[source(f)][t])
            else:
                weight = -32
                product = complex_product(c, self.levels[source(f)][t])
            total[destination(f)][0] += weight * product[0]
            total[destination(f)][1] += weight * product[1]

        soft, index, level, decision, error_sign = {}, {}, {}, {}, {}
        for pol in "xy":
            order = self.active_order[pol]
            soft[pol] = tuple(soft_value(s) for s in total[pol])
            sliced = [slice_component(s, order) for s in total[pol]]
            index[pol] = (sliced[0][0], sliced[1][0])
            level[pol] = (sliced[0][1], sliced[1][1])
            decision[pol] = (index[pol][0] << 5) | index[pol][1]
            error_sign[pol] = tuple(1 if soft[pol][c] - (level[pol][c] << 7) >= 0 else -1
                                    for c in range(2))

        for family in ("ff", "fb"):
            updates = self.updates(family == "ff", error_sign)
            if updates:
                self.pending_updates[family].append((m, updates))

        for pol in "xy":
            self.levels[pol].appendleft(level[pol])
        self.count += 1

        return Symbol(frame=frame_x, order=(self.active_order["x"], self.active_order["y"]),
                      total={p: tuple(total[p]) for p in "xy"}, soft=soft, index=index,
                      level=level, decision=decision, coefficients=coefficients,
                      accumulators=self.settled_accumulators())

    def updates(self, feedforward, error_sign):
        updates = []
        for f in range(8):
            if is_feedforward(f) != feedforward or (self.freeze >> f) & 1:
                continue
            s = error_sign[destination(f)]
            for t in range(taps_of(f, self.fb_taps)):
                if feedforward:
                    u = sign_conj_product(s, self.data[source(f)][t])
                    shift = self.mu_ff - (6 if t == 0 and f in (0, 3) else 7)
                    delta = (round_shift(-u[0], shift), round_shift(-u[1], shift))
                else:
                    u = sign_conj_product(s, self.levels[source(f)][t])
                    shift = self.mu_fb - 12
                    delta = (round_shift(u[0], shift), round_shift(u[1], shift))
                updates.append(((f, t), delta))
        return updates

    def run(self, pairs):
        return [self.step(pair) for pair in pairs]


def apply_updates(accumulators, updates):
    for key, delta in updates:
        a = accumulators[key]
        a[0] = saturate(a[0] + delta[0], ACC_MIN, ACC_MAX)
        a[1] = saturate(a[1] + delta[1], ACC_MIN, ACC_MAX)


@dataclass
class Alignment:
    pairs: list
    events: list
    frame_offset: int
    frame_offset_valid: bool


def align(stream_x, stream_y, deskew_x=0, deskew_y=0, loads=None, capacity=DESKEW_CAPACITY):
    """Pairs two raw streams of (valid, frame, i, q) per cycle, counted from the first
    accepting cycle. loads maps a cycle to a new (deskew_x, deskew_y) that flushes and
    re-discards from that cycle on. Events are (kind, number of pairs formed before)."""
    loads = loads or {}
    buffers = {"x": deque(), "y": deque()}
    discard = {"x": deskew_x, "y": deskew_y}
    search = {"x": False, "y": False}
    counter = {"x": 0, "y": 0}
    latched = {"x": None, "y": None}
    pairs, events = [], []

    def flush(realign):
        for pol in "xy":
            buffers[pol].clear()
            search[pol] = realign

    for cycle in range(max(len(stream_x), len(stream_y))):
        if cycle in loads:
            flush(False)
            discard["x"], discard["y"] = loads[cycle]

        for pol, stream in (("x", stream_x), ("y", stream_y)):
            if cycle >= len(stream) or not stream[cycle][0]:
                continue
            _, frame, i, q = stream[cycle]
            if frame:
                latched[pol] = counter[pol]
            counter[pol] = (counter[pol] + 1) & 0xFFFF
            if discard[pol]:
                discard[pol] -= 1
                continue
            if search[pol] and not frame:
                continue
            search[pol] = False
            if len(buffers[pol]) >= capacity:
                events.append(("overflow", len(pairs)))
                flush(True)
                continue
            buffers[pol].append((frame, i, q))

        while buffers["x"] and buffers["y"]:
            x, y = buffers["x"].popleft(), buffers["y"].popleft()
            if x[0] != y[0]:
                events.append(("mismatch", len(pairs)))
                flush(True)
                break
            pairs.append(x + y)

    valid = latched["x"] is not None and latched["y"] is not None
    offset = 0
    if valid:
        offset = ((latched["x"] - latched["y"] + 0x8000) & 0xFFFF) - 0x8000
    return Alignment(pairs, events, offset, valid)


def qam_level(order, index):
    """level of an index as a Fraction of full scale"""
    bits = order + 1
    return Fraction(2 * index + 1 - (1 << bits), 1 << bits)


def quantize(value):
    return saturate(floor(value * 1024 + 0.5), SAMPLE_MIN, SAMPLE_MAX)


def channel(count, order_x=1, order_y=1, coupling=0.1, post_cursor=0.1, noise=0.0,
            frame_length=1000, seed=1):
    """Random QAM symbols through I + C, then 1 + p z^-1, with noise, quantized to Q2.10.
    coupling and post_cursor may be complex. Returns samples, frame markers and the sent indices."""
    generator = random.Random(seed)
    sent = {"x": [], "y": []}
    clean = {"x": [], "y": []}
    for pol, order in (("x", order_x), ("y", order_y)):
        size = 1 << (order + 1)
        for _ in range(count):
            index = (generator.randrange(size), generator.randrange(size))
            sent[pol].append(index)
            clean[pol].append(complex(qam_level(order, index[0]), qam_level(order, index[1])))

    mixed = {"x": [], "y": []}
    for n in range(count):
        mixed["x"].append(clean["x"][n] + coupling * clean["y"][n])
        mixed["y"].append(clean["y"][n] + coupling * clean["x"][n])

    samples = {"x": [], "y": []}
    for pol in "xy":
        previous = 0
        for value in mixed[pol]:
            received = value + post_cursor * previous
            received += complex(generator.gauss(0, noise), generator.gauss(0, noise)) if noise else 0
            samples[pol].append((quantize(received.real), quantize(received.imag)))
            previous = value

    frames = [1 if n % frame_length == 0 else 0 for n in range(count)]
    return {"x": samples["x"], "y": samples["y"], "frame": frames,
            "sent_x": sent["x"], "sent_y": sent["y"]}


def pairs_of(signal):
    return [(f, x[0], x[1], f, y[0], y[1])
            for f, x, y in zip(signal["frame"], signal["x"], signal["y"])]


def cycles_of(samples, frames, delay=0, gaps=()):
    """raw stream with delay idle cycles first and an idle cycle before each index in gaps"""
    stream = [(0, 0, 0, 0)] * delay
    gaps = set(gaps)
    for n, (sample, frame) in enumerate(zip(samples, frames)):
        if n in gaps:
            stream.append((0, 0, 0, 0))
        stream.append((1, frame, sample[0], sample[1]))
    return stream


# self-checks

def expected_index(total, order):
    """nearest level by distance, ties to the upper level"""
    bits = order + 1
    value = Fraction(total, 1 << 17)
    best = None
    for j in range(1 << bits):
        distance = abs(value - qam_level(order, j))
        if best is None or distance <= best[0]:
            best = (distance, j)
    return best[1]


def check_pass_through(failures):
    model = Xpic()
    generator = random.Random(3)
    for _ in range(2000):
        x = (generator.randint(SAMPLE_MIN, SAMPLE_MAX), generator.randint(SAMPLE_MIN, SAMPLE_MAX))
        y = (generator.randint(SAMPLE_MIN, SAMPLE_MAX), generator.randint(SAMPLE_MIN, SAMPLE_MAX))
        out = model.step((0, x[0], x[1], 0, y[0], y[1]))
        if out.soft["x"] != (4 * x[0], 4 * x[1]) or out.soft["y"] != (4 * y[0], 4 * y[1]):
            failures.append(f"pass-through {x} {y} gave {out.soft}")
            return
    for x in (SAMPLE_MIN, SAMPLE_MAX):
        out = model.step((0, x, x, 0, x, x))
        if out.soft["x"] != (4 * x, 4 * x):
            failures.append(f"pass-through at {x} gave {out.soft['x']}")


def check_slicer(failures):
    for order in range(5):
        bits = order + 1
        totals = [-(1 << 21), 1 << 21, 0, -1, 1]
        for m in range(-(1 << bits), (1 << bits) + 1):
            boundary = m << (18 - bits)
            totals += [boundary - 1, boundary, boundary + 1]
        for total in totals:
            index, level = slice_component(total, order)
            want = expected_index(total, order)
            if index != want or Fraction(level, 32) != qam_level(order, want):
                failures.append(f"slicer order {order} sum {total}: {index} {level}, want {want}")


def check_rounding(failures):
    for total in list(range(-200, 200)) + [(8191 << 5) + 15, (8191 << 5) + 16, -(8192 << 5) - 16,
                                           -(8192 << 5) - 17, 1 << 30, -(1 << 30)]:
        want = saturate(floor(Fraction(total, 32) + Fraction(1, 2)), SOFT_MIN, SOFT_MAX)
        if soft_value(total) != want:
            failures.append(f"soft of {total}: {soft_value(total)}, want {want}")
    for value in range(-70, 70):
        for shift in range(-3, 6):
            want = floor(Fraction(value, 1 << shift) + Fraction(1, 2)) if shift > 0 \
                else value * (1 << -shift)
            if round_shift(value, shift) != want:
                failures.append(f"round_shift({value}, {shift}): {round_shift(value, shift)}")
    for start, delta, want in ((ACC_MAX - 5, 64, ACC_MAX), (ACC_MIN + 5, -64, ACC_MIN),
                               (ACC_MAX, -1, ACC_MAX - 1)):
        accumulators = {(0, 0): [start, 0]}
        apply_updates(accumulators, [((0, 0), (delta, 0))])
        if accumulators[(0, 0)][0] != want:
            failures.append(f"accumulator {start} + {delta}: {accumulators[(0, 0)][0]}")


def check_update(failures):
    model = Xpic(freeze=0xFF & ~0x02, mu_ff=7)
    used = []
    for n in range(D_FF + 3):
        out = model.step((0, 512, 0, 0, 512, 256) if n == 0 else (0, 0, 0, 0, 0, 0))
        used.append(out.coefficients[(1, 0)])
    # symbol 0 sits on the 4-QAM level in I and below it in Q, so the signs are (+1, -1)
    want_delta = (-(1 * 512 + -1 * 256), -(-1 * 512 - 1 * 256))
    if model.read_accumulator(1, 0, 0) != want_delta[0] or model.read_accumulator(1, 0, 1) != want_delta[1]:
        failures.append(f"ff_yx update {model.accumulators[(1, 0)]}, want {want_delta}")
    first = next((n for n, c in enumerate(used) if c != (0, 0)), None)
    if first != D_FF:
        failures.append(f"ff update first used at symbol {first}, want {D_FF}")


def check_order_switch(failures):
    model = Xpic(order_x=0, order_y=0)
    model.set_order(x=4)
    sample = (0, 40, 40, 0, 40, 40)
    before = model.step(sample)
    marked = model.step((1, 40, 40, 1, 40, 40))
    if before.order != (0, 0) or marked.order != (4, 0) or marked.index["x"] != (16, 16):
        failures.append(f"order switch {before.order} {marked.order} {marked.index['x']}")


def check_convergence(failures):
    signal = channel(12000, order_x=1, order_y=1, coupling=0.1, post_cursor=0.1, seed=5)
    window = range(11000, 12000)

    def error_power(outputs):
        total = 0
        for n in window:
            for pol in "xy":
                for c in range(2):
                    total += (outputs[n].soft[pol][c] - (outputs[n].level[pol][c] << 7)) ** 2
        return total / len(window)

    frozen = Xpic(order_x=1, order_y=1).run(pairs_of(signal))
    adapted = Xpic(freeze=0, mu_ff=9, mu_fb=9, order_x=1, order_y=1).run(pairs_of(signal))
    errors = sum(adapted[n].index["x"] != signal["sent_x"][n] or
                 adapted[n].index["y"] != signal["sent_y"][n] for n in window)
    cross = adapted[-1].coefficients[(1, 0)][0]
    if not error_power(adapted) < error_power(frozen) / 10 or errors or not -16 <= cross <= -10:
        failures.append(f"convergence: error power {error_power(frozen):.0f} frozen, "
                        f"{error_power(adapted):.0f} adapted, {errors} wrong decisions, "
                        f"ff_yx tap 0 {cross}")


def check_alignment(failures):
    length = 2400
    content = [((n % 2000) - 1000, 7) for n in range(length)]
    frames = [1 if n % 600 == 0 else 0 for n in range(length)]
    prefix = [((n % 2000) - 1000, 7) for n in range(-100, 0)]
    stream_x = cycles_of(prefix + content, [0] * 100 + frames)
    stream_y = cycles_of(content, frames, gaps=(10, 500))

    result = align(stream_x, stream_y, deskew_x=100)
    if result.frame_offset != 100 or not result.frame_offset_valid or result.events:
        failures.append(f"alignment offset {result.frame_offset} events {result.events}")
    if any(p[1] != p[4] or p[0] != p[3] for p in result.pairs) or len(result.pairs) != length:
        failures.append(f"aligned pairs wrong, {len(result.pairs)} formed")

    result = align(stream_x, stream_y, deskew_x=99)
    kinds = [kind for kind, _ in result.events]
    if kinds[:1] != ["mismatch"] or any(p[1] != p[4] for p in result.pairs[result.events[-1][1]:]):
        failures.append(f"mismatch realignment: events {result.events}")

    faded = [(0, 0, 0, 0) if 400 <= n < 800 else c for n, c in enumerate(stream_y)]
    result = align(stream_x, faded, deskew_x=100)
    kinds = [kind for kind, _ in result.events]
    if "overflow" not in kinds or any(p[1] != p[4] for p in result.pairs):
        failures.append(f"overflow realignment: events {result.events}")


def selftest():
    failures = []
    for check in (check_pass_through, check_slicer, check_rounding, check_update,
                  check_order_switch, check_convergence, check_alignment):
        before = len(failures)
        check(failures)
        print(f"{check.__name__[6:]:14} {'ok' if len(failures) == before else 'FAILED'}")
    for failure in failures[:20]:
        print("  " + failure)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Kogelberg-XPIC reference model")
    parser.add_argument("--selftest", action="store_true", help="run the arithmetic self-checks")
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.print_help()
        return 2
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
