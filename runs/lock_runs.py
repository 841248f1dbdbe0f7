"""Lock runs beside the lock study, on the reference model of release 2.1's sources.

Run from the project's root after make lp-source: python3 runs/lock_runs.py STUDY PROCESSES, or STUDY report
to print the summary of a finished study again
"""

import json
import random
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "build/cowslip_tr_1200_lp/source/model"))

import lock_study
import qpsk_source
from cowslip_tr import DEFAULT_CONFIG
from lock_study import LOCK_RUN, TracingCore

FAST_LOCK = {
    4: {"window": 0x40, "kp": 0xF9E, "ki": 0x5C2, "lock_threshold": 0x1000},
    2: {"window": 0x100, "kp": 0xDDD, "ki": 0x2BF, "lock_threshold": 0x2000},
}

BLOCKS = 60000
CHUNK = 16384

# integrator LSB in ppm (FREQ_OFFSET is bits 39:8 at 2^-39 sample per sample)
INTEG_PPM = 1e6 / 2 ** 47

# the offset estimate's range in lock is taken from one table period after the first rise
SETTLE_BLOCKS = 4096

# zero samples of the loss study, from this many blocks after the first rise
LOSS_DELAY = 5000
LOSS_BLOCKS = 5000
LOSS_AFTER = 40000

# disturbances after lock: a jump of the signal timing by one sample, or random samples in place of
# the signal for as long as the loss study's zeros
JUMP = 1 << 35


class Twister:
    """std::mt19937_64 seeded with one value."""

    upper = np.uint64(0xFFFFFFFF80000000)
    lower = np.uint64(0x7FFFFFFF)
    matrix = np.uint64(0xB5026F5AA96619E9)

    def __init__(self, seed):
        mask = (1 << 64) - 1
        words = [seed & mask]
        for i in range(1, 312):
            words.append((6364136223846793005 * (words[-1] ^ (words[-1] >> 62)) + i) & mask)
        self.state = np.array(words, dtype=np.uint64)

    def twist(self):
        one = np.uint64(1)
        state = self.state
        y = (state & self.upper) | (np.roll(state, -1) & self.lower)
        twisted = np.empty_like(state)
        twisted[:156] = state[156:] ^ (y[:156] >> one) ^ (self.matrix * (y[:156] & one))
        y[311] = (state[311] & self.upper) | (twisted[0] & self.lower)
        twisted[156:] = twisted[:156] ^ (y[156:] >> one) ^ (self.matrix * (y[156:] & one))
        self.state = twisted
        return twisted

    def draws(self, count):
        """The next count outputs; count is a multiple of 312."""
        y = np.concatenate([self.twist() for _ in range(count // 312)])
        y ^= (y >> np.uint64(29)) & np.uint64(0x5555555555555555)
        y ^= (y << np.uint64(17)) & np.uint64(0x71D67FFFEDA60000)
        y ^= (y << np.uint64(37)) & np.uint64(0xFFF7EEE000000000)
        y ^= y >> np.uint64(43)
        return y


def raised_cosine_table(rolloff=0.2, span=16, points=1024):
    x = np.arange(-span * points, span * points + 1) / points
    with np.errstate(divide="ignore", invalid="ignore"):
        pulse = np.sinc(x) * np.cos(np.pi * rolloff * x) / (1 - (2 * rolloff * x) ** 2)
    edge = np.abs(x) == 1 / (2 * rolloff)
    pulse[edge] = np.pi / 4 * np.sinc(1 / (2 * rolloff))
    return pulse.astype(np.float32)


PULSE = raised_cosine_table()


class TwisterSource:
    """Raised-cosine QPSK from std::mt19937_64 symbol tables, built a chunk of blocks at a time.

    Sample n of a dimension is 14 times the pulse sum at t = (n + tau) / 2 / (1 + ppm 1e-6) symbols,
    over 32 symbols around t, rounded half away from zero and clamped to six bits.
    """

    def __init__(self, seed, ppm, tau, symbols=8192):
        self.symbols = symbols
        self.rate = 0.5 / (1 + ppm * 1e-6)
        self.tau = tau
        flat = np.empty(4 * symbols, dtype=np.int8)
        generator = Twister(seed)
        for first in range(0, 4 * symbols, 312 << 10):
            draws = generator.draws(312 << 10)[:4 * symbols - first]
            flat[first:first + len(draws)] = np.where(draws >> np.uint64(17) & np.uint64(1), 1, -1)
        self.table = flat.reshape(4, symbols)
        self.block = 0

    def samples(self, first, count):
        t = (np.arange(first, first + count, dtype=np.float64) + self.tau) * self.rate
        base = np.floor(t)
        fraction = t - base
        base = base.astype(np.int64)
        total = np.zeros((4, count))
        for j in range(-15, 17):
            position = (fraction - j + 16) * 1024
            index = position.astype(np.int64)
            weight = position - index
            low = PULSE[index].astype(np.float64)
            pulse = low + (PULSE[index + 1] - low) * weight
            total += self.table[:, (base + j) % self.symbols] * pulse
        total *= 14
        rounded = np.where(total < 0, -np.floor(0.5 - total), np.floor(total + 0.5))
        return np.clip(rounded, -32, 31).astype(np.int64)

    def next_blocks(self, count):
        values = self.samples(4 * self.block, 4 * count).reshape(4, count, 4)
        self.block += count
        buses = ((values & 0x3F) << (6 * np.arange(4))).sum(axis=2)
        return list(zip(*(bus.tolist() for bus in buses)))


class SlipCore(TracingCore):
    """Core that also unwraps its phase error, over the inside run that ends in the first rise and after it.

    A range of a turn or more after the rise is a cycle slip, so lock rose during a pull-in or held
    through a slip.
    """

    def reset(self):
        super().reset()
        self.tracking = True
        self.unwrapped = None
        self.run_range = None
        self.lock_range = None

    def filter(self, item):
        super().filter(item)
        _, _, phase, inside, empty = item
        if not self.tracking:
            return
        if empty:
            if not self.events:
                self.run_range = None
            return

        if self.unwrapped is None:
            self.unwrapped = phase
        else:
            self.unwrapped += ((phase - self.unwrapped + 0x8000) & 0xFFFF) - 0x8000

        if self.events:
            self.lock_range = widen(self.lock_range, self.unwrapped)
        elif inside:
            self.run_range = widen(self.run_range, self.unwrapped)
        else:
            self.run_range = None


def widen(bounds, value):
    if bounds is None:
        return value, value
    return min(bounds[0], value), max(bounds[1], value)


def turns(bounds):
    return None if bounds is None else (bounds[1] - bounds[0]) / 0x10000


def make_source(job):
    """Function returning the buses of the next count blocks, and the source."""
    if job["source"] == "qpsk":
        step = qpsk_source.step_for_ppm(job["ppm"])
        source = qpsk_source.Source(lock_study.table(job["seed"]), start=job["timing"] << 31, step=step)
        return (lambda count: [source.next_block()[0] for _ in range(count)]), source
    source = TwisterSource(job["seed"], job["ppm"], job["tau"], job["symbols"])
    return source.next_blocks, source


def run(job):
    started = time.time()
    next_blocks, source = make_source(job)
    disturbance = job.get("disturbance")
    noise = random.Random(job["seed"])
    core = SlipCore(job["lanes"])
    core.load(FAST_LOCK[job["lanes"]] if job["fast"] else {})

    blocks = job["blocks"]
    zeros = None
    settled = None
    low = high = None
    while core.blocks < blocks:
        # blocks are made ahead, so a jump needs chunks shorter than its delay after the rise
        count = min(CHUNK if disturbance != "jump" else LOSS_DELAY // 4, blocks - core.blocks)
        if zeros is not None and core.blocks + 1 < zeros:
            count = min(count, zeros - 1 - core.blocks)
        if disturbance == "jump" and zeros == core.blocks + 1:
            source.time = (source.time + JUMP) & ((1 << 64) - 1)
            core.tracking = False
        for buses in next_blocks(count):
            if zeros is not None and zeros <= core.blocks + 1 < zeros + LOSS_BLOCKS:
                if disturbance == "noise":
                    buses = tuple(noise.getrandbits(24) for _ in range(4))
                    core.tracking = False
                elif disturbance is None:
                    buses = (0, 0, 0, 0)
                    core.tracking = False
            core.clock(False, True, buses)

            if settled is None and core.events:
                settled = core.events[0][1] + SETTLE_BLOCKS
                if job["loss"]:
                    zeros = core.events[0][1] + LOSS_DELAY
                    blocks = max(blocks, zeros + LOSS_BLOCKS + LOSS_AFTER)
            if settled is not None and core.blocks >= settled:
                low = core.integ if low is None else min(low, core.integ)
                high = core.integ if high is None else max(high, core.integ)

    record = core.record()
    record["blocks"] = core.blocks
    record["zeros"] = zeros
    record["offset_at_rise"] = None if core.integ_at_rise is None else core.integ_at_rise * INTEG_PPM
    record["offset_range"] = None if low is None else (low * INTEG_PPM, high * INTEG_PPM)
    record["run_phase_range"] = turns(core.run_range) if core.events else None
    record["lock_phase_range"] = turns(core.lock_range)
    record["seconds"] = round(time.time() - started, 1)
    return {"job": job, **record}


def qpsk_job(study, lanes, seed, ppm, timing, blocks=BLOCKS, fast=False, loss=False, disturbance=None):
    return {"study": study, "lanes": lanes, "source": "qpsk", "seed": seed, "ppm": ppm, "timing": timing,
            "blocks": blocks, "fast": fast, "loss": loss, "disturbance": disturbance}


def twister_job(study, lanes, seed, ppm, tau, blocks=BLOCKS, symbols=8192):
    return {"study": study, "lanes": lanes, "source": "twister", "seed": seed, "ppm": ppm, "tau": tau,
            "symbols": symbols, "blocks": blocks, "fast": False, "loss": False}


def twister_draws(generator, count):
    for _ in range(count):
        seed = generator.getrandbits(64)
        ppm = round(generator.uniform(-200, 200), 1)
        yield seed, ppm, generator.randrange(33) / 16


def jobs_for(study):
    if study == "random":
        draw = random.Random(2033)
        return [qpsk_job(study, 2, 31 + i, round(draw.uniform(-200, 200), 1), draw.randrange(32)) for i in range(1000)]
    if study == "seeds2001":
        draw = random.Random(4242)
        return [qpsk_job(study, 2, seed, round(draw.uniform(-200, 200), 1), draw.randrange(32))
                for seed in range(2001, 4001)]
    if study == "named":
        return [
            qpsk_job(study, 2, 2599, 96.6, 17),
            qpsk_job(study, 2, 578, 106.0, 27),
            qpsk_job(study, 2, 2279, 155.9, 18),
            qpsk_job(study, 2, 2813, -8.3, 25),
            twister_job(study, 2, 3225982475552970875, -69.0, 1.1875),
            twister_job(study, 2, 14817165269712282013, 163.2, 1.5, blocks=120000),
        ]
    if study in ("mt2", "mt3", "mt4"):
        lanes = int(study[-1])
        count = {2: 3000, 3: 500, 4: 500}[lanes]
        draw = random.Random(75 + lanes)
        return [twister_job(study, lanes, *signal) for signal in twister_draws(draw, count)]
    if study == "long":
        jobs = []
        for lanes, count in ((2, 16), (4, 8)):
            draw = random.Random(78 + lanes)
            for i in range(count):
                seed = draw.getrandbits(64)
                tau = draw.randrange(33) / 16
                ppm = round(-200 + 400 * i / (count - 1), 1)
                jobs.append(twister_job(study, lanes, seed, ppm, tau, blocks=4000000, symbols=1 << 24))
        return jobs
    if study in ("fast2", "fast4"):
        lanes = int(study[-1])
        offsets = (-200, -100, -90, 0, 90, 100, 200)
        return [qpsk_job(study, lanes, s, p, t, fast=True) for p in offsets for s in range(1, 11) for t in range(0, 32, 4)]
    if study == "loss":
        draw = random.Random(2036)
        return [qpsk_job(study, 2, 5001 + i, round(draw.uniform(-200, 200), 1), draw.randrange(32), loss=True)
                for i in range(200)]
    if study in ("noise", "jump"):
        draw = random.Random(2037)
        return [qpsk_job(study, 2, 6001 + i, round(draw.uniform(-200, 200), 1), draw.randrange(32), loss=True,
                         disturbance=study) for i in range(200)]
    raise SystemExit(f"unknown study {study}")


def describe(job):
    if job["source"] == "qpsk":
        text = f"seed {job['seed']}, {job['ppm']:+.1f} ppm, timing {job['timing']}/16"
    else:
        text = f"S {job['seed']}, {job['ppm']:+.1f} ppm, tau {job['tau']}"
    return f"{text}, {job['lanes']} lanes"


def outside_range(value, bounds):
    low, high = bounds
    return max(low - value, value - high, 0.0)


def expected(result):
    """One rise and no fall, or for a loss run a rise, a fall in the zeros and one rise after them.

    After a jump, lock may also hold.
    """
    kinds = [kind for kind, _ in result["events"]]
    if not result["job"]["loss"]:
        return kinds == ["rise"]
    zeros = result["zeros"]
    if result["job"].get("disturbance") == "jump":
        if kinds == ["rise"]:
            return True
        return kinds == ["rise", "fall", "rise"] and result["events"][0][1] < zeros <= result["events"][1][1]
    if zeros is None or kinds != ["rise", "fall", "rise"]:
        return False
    rise, fall, again = (block for _, block in result["events"])
    return rise < zeros <= fall < zeros + LOSS_BLOCKS <= again


def main():
    study = sys.argv[1]
    jobs = jobs_for(study)
    folder = Path("build/lock_runs")
    if sys.argv[2] == "report":
        results = json.loads((folder / f"{study}.json").read_text())
        elapsed = None
    else:
        started = time.time()
        with Pool(int(sys.argv[2])) as pool:
            results = pool.map(run, jobs, chunksize=1)
        elapsed = time.time() - started
        folder.mkdir(parents=True, exist_ok=True)
        (folder / f"{study}.json").write_text(json.dumps(results))

    def kinds(result):
        return [kind for kind, _ in result["events"]]

    def largest(key, pool):
        return max(pool, key=key, default=None)

    rose = [result for result in results if result["first_rise"] is not None]
    unlocked = [result for result in results if kinds(result)[-1:] != ["rise"]]
    fell = [result for result in results if "fall" in kinds(result)]
    twice = [result for result in results if kinds(result).count("rise") > 1]
    latest = largest(lambda result: result["first_rise"], rose)
    mean = largest(lambda result: result["largest_mean"], rose)
    undone = largest(lambda result: result["undone_run"], results)
    settled = [result for result in rose if result["offset_range"]]
    drift = largest(lambda result: outside_range(result["offset_at_rise"], result["offset_range"]), settled)
    blocks = sorted({result["blocks"] for result in results})
    threshold = FAST_LOCK[jobs[0]["lanes"]]["lock_threshold"] if jobs[0]["fast"] else DEFAULT_CONFIG["lock_threshold"]

    took = "" if elapsed is None else f", {elapsed / 60:.1f} minutes"
    print(f"{study}: {len(results)} runs, {blocks[0]:,} to {blocks[-1]:,} blocks{took}")
    print(f"  not ending in lock {len(unlocked)}, with a fall {len(fell)}, more than one rise {len(twice)}, "
          f"never rose {len(results) - len(rose)}")
    if latest:
        print(f"  latest first rise {latest['first_rise']:,} ({describe(latest['job'])})")
        print(f"  largest mean after the first rise {mean['largest_mean']:,} against {threshold:,} "
              f"({describe(mean['job'])})")
    if drift:
        early = sum(1 for result in settled if outside_range(result["offset_at_rise"], result["offset_range"]) > 0)
        low, high = drift["offset_range"]
        print(f"  offset estimate at the first rise outside its later range in {early} runs, at most by "
              f"{outside_range(drift['offset_at_rise'], drift['offset_range']):.2f} ppm "
              f"({drift['offset_at_rise']:+.2f} against {low:+.2f} to {high:+.2f}, {describe(drift['job'])})")
    slips = [result for result in rose if result["lock_phase_range"] is not None]
    widest = largest(lambda result: result["lock_phase_range"], slips)
    if widest:
        stretch = largest(lambda result: result["run_phase_range"], rose)
        print(f"  phase error range over the inside run up to the first rise {stretch['run_phase_range']:.3f} turn "
              f"at most ({describe(stretch['job'])})")
        print(f"  phase error range after the first rise {widest['lock_phase_range']:.3f} turn at most "
              f"({describe(widest['job'])}), a turn or more in "
              f"{sum(1 for result in slips if result['lock_phase_range'] >= 1)} runs")
    print(f"  longest undone inside run {undone['undone_run']:,} against {LOCK_RUN:,} ({describe(undone['job'])})")
    print(f"  runs where a replay of the rule differs from the model: "
          f"{sum(1 for result in results if not result['replay_agrees'])}")
    if jobs[0]["loss"]:
        looped = [result for result in results if expected(result) and len(result["events"]) == 3]
        if looped:
            falls = sorted(result["events"][1][1] - result["zeros"] for result in looped)
            gap = 0 if jobs[0]["disturbance"] == "jump" else LOSS_BLOCKS
            again = max(result["events"][2][1] - result["zeros"] - gap for result in looped)
            held = sum(1 for result in results if len(result["events"]) == 1)
            print(f"  lock fell in {len(looped)} runs, {falls[0]:,} to {falls[-1]:,} blocks after the disturbance "
                  f"began, and rose again within {again:,} blocks of the signal's return or the jump; "
                  f"it held in {held}")
    for result in results:
        if not expected(result):
            print(f"  {describe(result['job'])}: {result['events']}")


if __name__ == "__main__":
    main()
