"""Lock runs beside the lock study, on the reference model of release 2.1's sources.

Run from the project's root after make lp-source: python3 runs/lock_runs.py STUDY PROCESSES
"""

import json
import random
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "build/cowslip_tr_1200_lp/source/model"))

import lock_study
import qpsk_source
from lock_study import RULES, TracingCore, replay

FAST_LOCK = {
    4: {"window": 0x40, "kp": 0xF9E, "ki": 0x5C2, "lock_threshold": 0x1000},
    2: {"window": 0x100, "kp": 0xDDD, "ki": 0x2BF, "lock_threshold": 0x4000},
}


def run(job):
    _, lanes, seed, ppm, timing, blocks, fast = job
    source = qpsk_source.Source(lock_study.table(seed), start=timing << 31, step=qpsk_source.step_for_ppm(ppm))
    core = TracingCore(lanes)
    core.load(FAST_LOCK[lanes] if fast else {})
    for _ in range(blocks):
        buses, _ = source.next_block()
        core.clock(False, True, buses)
    flags = bytes(core.flags)
    offset = blocks - len(flags)
    events = {name: [(kind, block + offset) for kind, block in replay(flags, length)] for name, length in RULES.items()}
    return job, events


def jobs_for(study):
    if study in ("fast4", "fast2"):
        lanes = int(study[-1])
        offsets = (-200, -100, -90, 0, 90, 100, 200)
        return [(study, lanes, s, p, t, 45000, True) for p in offsets for s in range(1, 11) for t in range(0, 32, 4)]
    if study == "seeds11":
        offsets = (-200, -100, 0, 100, 200)
        return [(study, 2, s, p, t, 40000, False) for p in offsets for s in range(11, 31) for t in range(0, 32, 2)]
    if study == "random":
        draw = random.Random(2033)
        return [(study, 2, 31 + i, round(draw.uniform(-200, 200), 1), draw.randrange(32), 50000, False)
                for i in range(1000)]
    if study == "zero":
        draw = random.Random(2034)
        return [(study, 2, 1031 + i, 0, draw.randrange(32), 40000, False) for i in range(300)]
    if study == "long":
        return [(study, 2, s, p, t, 80000, False)
                for p in lock_study.OFFSETS for s in lock_study.SEEDS for t in lock_study.TIMINGS]
    raise SystemExit(f"unknown study {study}")


def main():
    study, processes = sys.argv[1], int(sys.argv[2])
    with Pool(processes) as pool:
        results = pool.map(run, jobs_for(study), chunksize=1)
    folder = Path("build/lock_runs")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{study}.json").write_text(json.dumps(results))

    print(f"{study}: {len(results)} runs")
    for rule in RULES:
        unlocked = [job for job, events in results if not events[rule] or events[rule][-1][0] != "rise"]
        fell = [(job, events[rule]) for job, events in results if any(kind == "fall" for kind, _ in events[rule])]
        first = sorted((events[rule][0][1] + 1, job[2:5]) for job, events in results if events[rule])
        last = sorted((events[rule][-1][1] + 1, job[2:5]) for job, events in results
                      if events[rule] and events[rule][-1][0] == "rise")
        print(f"rule {rule}: {len(unlocked)} not locked at the end, {len(fell)} with a fall")
        print(f"  latest first rise {first[-1] if first else None}, latest lock at the end {last[-1] if last else None}")
        for job, events in fell:
            print(f"  fall: seed {job[2]}, {job[3]:+} ppm, timing {job[4]}/16: {events}")


if __name__ == "__main__":
    main()
