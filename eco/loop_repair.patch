diff --git a/model/cowslip_tr.py b/model/cowslip_tr.py
index 9374591..61ca8a5 100644
--- a/model/cowslip_tr.py
+++ b/model/cowslip_tr.py
@@ -25,6 +25,9 @@ STAGE_L1 = 13
 STAGE_L2 = 14
 LOOP_STAGES = 15
 
+# terminal count of the lock detector's extension count
+EXTENSION_LIMIT = 12287
+
 # clk edges from the launch of a configuration request to its load
 LOAD_EDGES = 4
 
@@ -288,17 +291,17 @@ class Core:
         return self.sum_re, self.sum_im
 
     def filter(self, item):
-        prop, step, phase, inside = item
-        if not self.config["freeze"]:
+        prop, step, phase, inside, empty = item
+        if not self.config["freeze"] and not empty:
             self.freq = saturate((self.integ - prop) >> 16, 24)
             self.integ = saturate(self.integ - step, 40)
 
         self.last_phase = phase
         if inside:
             if self.inside_count == 255:
-                if self.extension_count == 4095:
+                if self.extension_count == EXTENSION_LIMIT:
                     self.lock = 1
-                self.extension_count = min(self.extension_count + 1, 4095)
+                self.extension_count = min(self.extension_count + 1, EXTENSION_LIMIT)
             self.inside_count = min(self.inside_count + 1, 255)
             self.outside_count = 0
         else:
@@ -351,12 +354,14 @@ class Core:
         if loop[STAGE_A1] is not None:
             loop[STAGE_A1] = self.average(loop[STAGE_A1])
         if loop[STAGE_C9] is not None:
-            loop[STAGE_C9] = cordic_phase(*normalize(*loop[STAGE_C9]))
+            # a zero sum carries no timing: its phase is 0 and flagged empty
+            empty = loop[STAGE_C9] == (0, 0)
+            loop[STAGE_C9] = (0 if empty else cordic_phase(*normalize(*loop[STAGE_C9])), empty)
         if loop[STAGE_L1] is not None:
-            phase = loop[STAGE_L1]
+            phase, empty = loop[STAGE_L1]
             loop[STAGE_L1] = (phase * gain(self.config["kp"]),
                               phase * gain(self.config["ki"]), phase,
-                              abs(phase) < self.config["lock_threshold"])
+                              not empty and abs(phase) < self.config["lock_threshold"], empty)
         if loop[STAGE_L2] is not None:
             self.filter(loop[STAGE_L2])
 
diff --git a/model/lock_study.py b/model/lock_study.py
index b91f16e..9deb994 100644
--- a/model/lock_study.py
+++ b/model/lock_study.py
@@ -1,7 +1,7 @@
-"""Lock figures of release 1.1 against release 1.0's set rule, measured on the reference model.
+"""Lock rule study on the reference model, default configuration, two lanes.
 
-The lock rule does not act on the loop, so each run's phases serve both rules: release 1.1's lock is the
-model's own, and release 1.0's is replayed from the same inside flags with a run of 255.
+The lock rule does not act on the loop, so one run's inside flags serve every rule: the run of the delivered
+extension count (4,351 phases) and the model's own are replayed from the same flags.
 """
 
 import argparse
@@ -12,114 +12,101 @@ from pathlib import Path
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 import qpsk_source
-from cowslip_tr import Core, DEFAULT_CONFIG
-from loop_design import TABLE, encode
+from cowslip_tr import Core, EXTENSION_LIMIT
 
-CHOSEN = (0, 3, 5, 7, 16, 19, 21, 23)
-CONFIRMING = (1, 2, 9, 11, 13, 17, 26, 30)
-RELEASE_1_0_RUN = 255
+OFFSETS = (-200, -175, -150, -125, -110, -100, -90, -75, -50, -25, 0, 25, 50, 75, 90, 100, 110, 125, 150, 175, 200)
+TIMINGS = range(32)
+SEEDS = tuple(range(1, 11))
+BLOCKS = 40000
+OUTSIDE_LIMIT = 15
+RULES = {"4,351": 256 + 4095, f"{256 + EXTENSION_LIMIT:,}": 256 + EXTENSION_LIMIT}
+
+TABLES = {}
+
+
+def table(seed):
+    if seed not in TABLES:
+        TABLES[seed] = qpsk_source.make_table(8192, seed)
+    return TABLES[seed]
 
 
 class TracingCore(Core):
-    """Core that keeps each phase's inside flag and its block."""
+    """Core that keeps each phase's inside flag."""
 
     def reset(self):
         super().reset()
-        self.block = 0
-        self.flags = []
+        self.flags = bytearray()
 
     def filter(self, item):
         super().filter(item)
-        self.flags.append((self.block, item[3]))
+        self.flags.append(1 if item[3] else 0)
 
 
-def release_1_0(flags):
-    """Lock rises of release 1.0's rule and whether it ends in lock."""
-    inside_run = 0
-    outside_run = 0
+def replay(flags, run):
+    """Blocks of each rise and fall of lock for a rule of run consecutive inside phases."""
+    inside = outside = 0
     lock = False
-    rises = []
-    for block, inside in flags:
-        if inside:
-            inside_run += 1
-            outside_run = 0
-            if inside_run >= RELEASE_1_0_RUN and not lock:
+    events = []
+    for block, flag in enumerate(flags):
+        if flag:
+            inside += 1
+            outside = 0
+            if inside >= run and not lock:
                 lock = True
-                rises.append(block)
+                events.append(("rise", block))
         else:
-            inside_run = 0
-            outside_run += 1
-            if outside_run >= 15:
+            inside = 0
+            outside += 1
+            if outside >= OUTSIDE_LIMIT and lock:
                 lock = False
-    return rises, lock
+                events.append(("fall", block))
+    return events
 
 
 def longest_run_lost(flags):
-    """Longest run of inside phases that a later stretch of 15 outside phases undoes.
-
-    Any rule on run length alone rises early unless its run is longer than this.
-    """
-    longest = 0
-    candidate = 0
-    inside_run = 0
-    outside_run = 0
-    for _, inside in flags:
-        if inside:
-            inside_run += 1
-            outside_run = 0
-            candidate = max(candidate, inside_run)
+    """Longest run of inside phases that a later stretch of 15 outside phases undoes."""
+    longest = candidate = inside = outside = 0
+    for flag in flags:
+        if flag:
+            inside += 1
+            outside = 0
+            candidate = max(candidate, inside)
         else:
-            inside_run = 0
-            outside_run += 1
-            if outside_run == 15:
+            inside = 0
+            outside += 1
+            if outside == OUTSIDE_LIMIT:
                 longest = max(longest, candidate)
     return longest
 
 
-def run(arguments):
-    config, ppm, timing, blocks = arguments
-    source = qpsk_source.Source(TABLE, start=timing << 31, step=qpsk_source.step_for_ppm(ppm))
+def run(job):
+    seed, ppm, timing = job
+    source = qpsk_source.Source(table(seed), start=timing << 31, step=qpsk_source.step_for_ppm(ppm))
     core = TracingCore(2)
-    core.load(config)
-    rises = []
-    for block in range(blocks):
-        core.block = block
+    core.load({})
+    for _ in range(BLOCKS):
         buses, _ = source.next_block()
-        was_locked = core.lock
         core.clock(False, True, buses)
-        if core.lock and not was_locked:
-            rises.append(block)
-    old_rises, old_lock = release_1_0(core.flags)
-    return {"1.1": (rises, bool(core.lock)), "1.0": (old_rises, old_lock), "lost": longest_run_lost(core.flags)}
+    flags = bytes(core.flags)
+    # the flags start at the first phase, LOCK_LATENCY blocks after the first block
+    offset = BLOCKS - len(flags)
+    events = {name: [(kind, block + offset) for kind, block in replay(flags, run)] for name, run in RULES.items()}
+    return job, longest_run_lost(flags), events
 
 
 def summary(results, rule):
-    locked = [r[rule][0] for r in results if r[rule][1]]
-    if not locked:
-        return f"0/{len(results)}", "none", "none"
-    times = [rises[-1] for rises in locked]
-    early = sum(len(r[rule][0]) - 1 for r in results if r[rule][1])
-    early += sum(len(r[rule][0]) for r in results if not r[rule][1])
-    return f"{len(locked)}/{len(results)}", f"{sum(times) / len(times):.0f} ({max(times)})", str(early)
-
-
-def fast_lock_config():
-    """The bench's fast-lock settings at two lanes (make_cases.fast_settings)."""
-    window = 256
-    delay = 20 + window / 2
-    kp = 2 ** 30 / (4 * delay)
-    return {"window": window, "kp": encode(kp), "ki": encode(kp * kp / 2 ** 32), "lock_threshold": 16384}
-
-
-def table(rows):
-    header = ("settings", "timings", "ppm", "longest lost run", "1.0 locked", "1.0 lock (blocks)", "1.0 early rises",
-              "1.1 locked", "1.1 lock (blocks)", "1.1 early rises")
-    widths = [max(len(h), *(len(row[i]) for row in rows)) for i, h in enumerate(header)]
-    rule = "  ".join("=" * w for w in widths)
-    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
-    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
-    lines.append(rule)
-    return "\n".join(lines)
+    """Runs ending in lock, their mean and longest lock time, and runs whose lock fell or never came."""
+    locked, times, broken = 0, [], 0
+    for _, _, events in results:
+        kinds = [kind for kind, _ in events[rule]]
+        if kinds and kinds[-1] == "rise":
+            locked += 1
+            times.append(events[rule][-1][1] + 1)
+        if kinds != ["rise"]:
+            broken += 1
+    mean = f"{sum(times) / len(times):,.0f}" if times else "none"
+    longest = f"{max(times):,}" if times else "none"
+    return f"{locked}/{len(results)}", mean, longest, str(broken)
 
 
 def main():
@@ -127,28 +114,30 @@ def main():
     parser.add_argument("--processes", type=int, default=4)
     args = parser.parse_args()
 
-    default = {}
-    groups = []
-    for name, timings in (("chosen", CHOSEN), ("confirming", CONFIRMING)):
-        for ppm in (-200, 0, 200):
-            groups.append(("default", default, name, timings, ppm, 50000))
-    for ppm in (-150, -125, -100, -90, -75, -60, 60, 75, 90, 100, 125, 150):
-        groups.append(("default", default, "both", CHOSEN + CONFIRMING, ppm, 50000))
-    for ppm in (-200, -100, 0, 100, 200):
-        groups.append(("fast-lock", fast_lock_config(), "chosen", CHOSEN, ppm, 20000))
-
-    jobs = [(config, ppm, timing, blocks) for _, config, _, timings, ppm, blocks in groups for timing in timings]
+    jobs = [(seed, ppm, timing) for ppm in OFFSETS for seed in SEEDS for timing in TIMINGS]
     with Pool(args.processes) as pool:
-        results = pool.map(run, jobs)
+        results = pool.map(run, jobs, chunksize=4)
 
+    header = ["ppm", "longest lost run"]
+    for rule in RULES:
+        header += [f"{rule} locked", f"{rule} mean", f"{rule} longest", f"{rule} other"]
     rows = []
-    start = 0
-    for settings, _, name, timings, ppm, _ in groups:
-        group = results[start:start + len(timings)]
-        start += len(timings)
-        lost = str(max(r["lost"] for r in group))
-        rows.append((settings, name, f"{ppm:+d}", lost, *summary(group, "1.0"), *summary(group, "1.1")))
-    print(table(rows))
+    for ppm in OFFSETS:
+        group = [result for result in results if result[0][1] == ppm]
+        row = [f"{ppm:+d}", f"{max(lost for _, lost, _ in group):,}"]
+        for rule in RULES:
+            row += summary(group, rule)
+        rows.append(row)
+    widths = [max(len(h), *(len(row[i]) for row in rows)) for i, h in enumerate(header)]
+    rule_line = "  ".join("=" * w for w in widths)
+    print(rule_line)
+    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
+    print(rule_line)
+    for row in rows:
+        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
+    print(rule_line)
+    worst = max(results, key=lambda result: result[1])
+    print(f"longest lost run {worst[1]:,} at seed {worst[0][0]}, {worst[0][1]:+d} ppm, timing {worst[0][2]}/16")
 
 
 if __name__ == "__main__":
diff --git a/model/make_cases.py b/model/make_cases.py
index acfea98..b4b0a2a 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -163,7 +163,7 @@ SAFE_CYCLES = 40
 # lock rises on the phase that finds both counts at their limits, the LOCK_RUN-th
 # consecutive phase inside, and falls on the OUTSIDE_LIMIT-th consecutive phase outside
 INSIDE_LIMIT = 255
-EXTENSION_LIMIT = 4095
+EXTENSION_LIMIT = cowslip_tr.EXTENSION_LIMIT
 OUTSIDE_LIMIT = 15
 LOCK_RUN = INSIDE_LIMIT + EXTENSION_LIMIT + 1
 
@@ -177,7 +177,7 @@ FAST_PULL_IN = 4096
 FAST_LOCK_LIMIT = FAST_PULL_IN + LOCK_RUN + LOCK_LATENCY
 
 # longest lock at the default configuration that a case accepts
-DEFAULT_LOCK_LIMIT = 16384
+DEFAULT_LOCK_LIMIT = 28672
 
 # output tie and range counts, over every case
 STATISTICS = {"ties": 0, "negative_ties": 0, "largest": 0, "smallest": 0}
@@ -637,7 +637,7 @@ def case_workload(table, lanes):
     with case.pause() as group:
         group.status_reads()
         group.config(window=64, kp=0xFFF, ki=0x2C4)
-    for _ in range(64):
+    for _ in range(512):
         case.cycle(True)
         reference = copy.deepcopy(case)
         reference.expected = []
@@ -881,14 +881,24 @@ def case_apb_map(table, lanes):
     with case.pause() as group:
         group.status_reads()
 
-    # lock comparison: with zero samples every phase is exactly 18183
-    zero_phase = cowslip_tr.cordic_phase(0, 0, 0)
+    # lock comparison: on a repeated block a frozen loop gives one phase once the window is full
+    pattern = 0x8207DF
     with case.pause() as group:
         group.core_reset(2)
         group.wait_ready()
-        group.write(LOCK_THRESHOLD, zero_phase)
+        group.config(freeze=1)
+    case.source_event(SRC_CONSTANT, (1 << 32) | pattern)
+    phases = []
+    for _ in range(2 * case.core.config["window"] + LOCK_LATENCY):
+        case.cycle(True)
+        phases.append(case.core.last_phase)
+    steady = phases[-case.core.config["window"]:]
+    if len(set(steady)) != 1 or steady[0] == 0:
+        raise RuntimeError(f"apb_map: the frozen loop gave phases {sorted(set(steady))}")
+    threshold = abs(steady[0])
+    with case.pause() as group:
+        group.write(LOCK_THRESHOLD, threshold)
         group.read(LOCK_THRESHOLD)
-    case.source_event(SRC_CONSTANT, 1 << 32)
     case.stream(LOCK_RUN + LOCK_LATENCY + 40)
     if case.core.lock:
         raise RuntimeError("apb_map: a phase equal to the threshold gave lock")
@@ -896,7 +906,7 @@ def case_apb_map(table, lanes):
         group.pins()
         group.read(STATUS)
         group.read(PHASE)
-        group.write(LOCK_THRESHOLD, zero_phase + 1)
+        group.write(LOCK_THRESHOLD, threshold + 1)
     case.stream(LOCK_RUN + LOCK_LATENCY + 40)
     if not case.core.lock:
         raise RuntimeError("apb_map: a phase below the threshold gave no lock")
@@ -904,17 +914,18 @@ def case_apb_map(table, lanes):
         group.pins()
         group.read(STATUS)
         group.write(LOCK_THRESHOLD, DEFAULT_CONFIG["lock_threshold"])
+        group.config(freeze=0)
     case.source_event(SRC_CONSTANT, 0)
     case.stream(200)
     with case.pause() as group:
         group.status_reads()
-    case.notes.append(f"zero-input phase {zero_phase}")
+    case.notes.append(f"frozen phase {steady[0]} on block {pattern:06x}")
 
     # integrator and frequency word at both limits, from the largest gains
     with case.pause() as group:
         group.config(kp=0xFFF, ki=0xFFF)
     limits = set()
-    for pattern in (0x000000, 0x8207DF):
+    for pattern in (0x7E081F, 0x8207DF):
         case.source_event(SRC_CONSTANT, (1 << 32) | pattern)
         for _ in range(300):
             case.cycle(True)
@@ -1446,6 +1457,23 @@ def release_lock(core, lock):
     return lock
 
 
+# release 1.1 sets lock on the 4,351st phase inside in a row
+RELEASE_1_1_RUN = INSIDE_LIMIT + 4096
+
+
+def run_lock(core, lock, run):
+    """Lock as a rule of the given run sets it, from the inside run that the counters hold."""
+    if run > LOCK_RUN:
+        raise ValueError(f"a run of {run} cannot be replayed from a run of {LOCK_RUN}")
+    if run == LOCK_RUN:
+        return core.lock
+    if inside_run(core) >= run:
+        return 1
+    if core.outside_count == OUTSIDE_LIMIT:
+        return 0
+    return lock
+
+
 def expect_lock(case, lock, irq_status):
     if case.core.lock != lock or case.irq_status != irq_status:
         raise RuntimeError(f"{case.name}: lock {case.core.lock}, IRQ_STATUS {case.irq_status} "
@@ -1592,6 +1620,112 @@ def case_pull_in_load(table, lanes):
     return case
 
 
+ZERO_BLOCKS = 20000
+ZERO_SETTLE = 1000
+
+# integ follows the decaying sum until it empties, so it can move this far from its value on the signal
+ZERO_DRIFT_PPM = 5.0
+
+
+def offset_ppm(integ):
+    return integ * 1e6 / 2 ** 47
+
+
+def case_zero_run(table, lanes):
+    case = Case("zero_run", table, lanes, ppm=-75, start=6 << 31, seed=22)
+    core = case.core
+    case.reset_pulse(2)
+    with case.pause() as group:
+        group.write(IRQ_ENABLE, 3)
+    lock = case.until_lock(DEFAULT_LOCK_LIMIT)
+    case.stream(2000)
+    expect_lock(case, 1, 1)
+    with case.pause() as group:
+        group.lock_reads()
+        group.status_reads()
+        group.write(IRQ_STATUS, 3)
+    before = core.integ
+
+    # all-zero blocks empty the sum within one window, and lock falls on its empty phases
+    case.source_event(SRC_CONSTANT, 1 << 32)
+    start = case.cycles
+    case.blocks(core.config["window"] + ZERO_SETTLE)
+    held = core.integ
+    drift = offset_ppm(held - before)
+    if abs(drift) > ZERO_DRIFT_PPM:
+        raise RuntimeError(f"zero_run: FREQ_OFFSET moved by {drift:+.1f} ppm as the sum emptied")
+    if (core.sum_re, core.sum_im) != (0, 0) or core.last_phase != 0:
+        raise RuntimeError(f"zero_run: PHASE {core.last_phase:#x} after the sum emptied")
+    expect_lock(case, 0, 2)
+    with case.pause() as group:
+        group.lock_reads()
+        group.status_reads()
+
+    # the rest of the zeros leave integ where the sum emptied
+    case.blocks(ZERO_BLOCKS - core.config["window"] - ZERO_SETTLE)
+    if core.integ != held:
+        raise RuntimeError(f"zero_run: FREQ_OFFSET moved by {offset_ppm(core.integ - held):+.1f} ppm "
+                           f"while the sum was zero")
+    expect_lock(case, 0, 2)
+    with case.pause() as group:
+        group.lock_reads()
+        group.status_reads()
+        group.write(IRQ_STATUS, 3)
+
+    # lock again on the signal, with one lock-acquired event
+    case.source_event(SRC_CONSTANT, 0)
+    resume = case.cycles
+    relock = case.until_lock(DEFAULT_LOCK_LIMIT)
+    case.stream(100)
+    expect_lock(case, 1, 1)
+    with case.pause() as group:
+        group.lock_reads()
+        group.status_reads()
+    case.notes.append(f"lock at cycle {lock}, zeros from cycle {start} with FREQ_OFFSET at "
+                      f"{offset_ppm(before):.2f} ppm and held at {offset_ppm(held):.2f} ppm, "
+                      f"signal again at cycle {resume}, lock at cycle {relock}")
+    return case
+
+
+def case_pull_in_default(table, lanes):
+    case = Case("pull_in_default", table, lanes, ppm=100, start=6 << 31, seed=23)
+    core = case.core
+    # a reset without blocks, since two more blocks of the source change this pull-in
+    case.reset_pulse(2, valid=False)
+    with case.pause() as group:
+        group.write(IRQ_ENABLE, 3)
+
+    # release 1.1's run rises early in this pull-in and falls again
+    release = 0
+    changes = []
+    blocks = 0
+    while not core.lock:
+        if blocks == DEFAULT_LOCK_LIMIT:
+            raise RuntimeError(f"pull_in_default: no lock within {DEFAULT_LOCK_LIMIT} blocks")
+        case.cycle(True)
+        blocks += 1
+        replayed = run_lock(core, release, RELEASE_1_1_RUN)
+        if replayed != release:
+            changes.append(f"{'rose' if replayed else 'fell'} at cycle {case.cycles}")
+        release = replayed
+    lock = case.cycles
+
+    # one lock-acquired event, and lock holds
+    case.stream(100)
+    expect_lock(case, 1, 1)
+    with case.pause() as group:
+        group.lock_reads()
+    case.stream(3000)
+    expect_lock(case, 1, 1)
+    with case.pause() as group:
+        group.lock_reads()
+        group.status_reads()
+    if len(changes) < 3:
+        raise RuntimeError("pull_in_default: release 1.1's run does not rise and fall in this pull-in")
+    case.notes.append(f"release 1.1 lock {', '.join(changes)}; lock at cycle {lock}")
+    return case
+
+
 def lock_time(job):
     """Blocks from a core reset to lock at the fast-lock settings."""
     lanes, ppm, start = job
@@ -1886,7 +2020,11 @@ def case_config_window(table, lanes):
         if index in (2, 3, 5):
             stream_tones(case, rng.randrange(value // 4, value - 8), rng.choice((0.0, 0.2)))
         else:
-            stream_tones(case, value + rng.choice((-1, 0)), rng.choice((0.0, 0.1, 0.3)))
+            count = value + rng.choice((-1, 0))
+            if index == 6:
+                # the window in force keeps its refill, which may have passed the count already
+                count = max(count, core.written + blocks_before(core, cowslip_tr.STAGE_A1))
+            stream_tones(case, count, rng.choice((0.0, 0.1, 0.3)))
     case.stream(300, gap_chance=0.1)
     with case.pause() as group:
         group.status_reads()
@@ -1987,6 +2125,8 @@ def main():
         "pull_in": lambda: case_pull_in(table, lanes),
         "lock_run": lambda: case_lock_run(table, lanes),
         "pull_in_load": lambda: case_pull_in_load(table, lanes),
+        "zero_run": lambda: case_zero_run(table, lanes),
+        "pull_in_default": lambda: case_pull_in_default(table, lanes),
         "check_default": lambda: check_case("check_default", table, lanes, DEFAULT_CONFIG["kp"]),
         "check_kp": lambda: check_case("check_kp", table, lanes, 0x0E80),
     }
diff --git a/rtl/cowslip_tr.sv b/rtl/cowslip_tr.sv
index 0d2e85f..dc78ab4 100644
--- a/rtl/cowslip_tr.sv
+++ b/rtl/cowslip_tr.sv
@@ -83,11 +83,13 @@ module cowslip_tr #(
   logic [17:0]        average_x;
   logic signed [17:0] average_y;
   logic               half_turn;
+  logic               average_empty;
   logic               average_valid;
   logic               refill_complete;
 
   logic signed [15:0] phase;
   logic               phase_valid;
+  logic               phase_empty;
 
   logic signed [39:0] integrator;
   logic signed [15:0] last_phase;
@@ -258,6 +260,7 @@ module cowslip_tr #(
     .x               (average_x),
     .y               (average_y),
     .half_turn       (half_turn),
+    .empty           (average_empty),
     .valid           (average_valid),
     .refill_complete (refill_complete)
   );
@@ -269,8 +272,10 @@ module cowslip_tr #(
     .x           (average_x),
     .y           (average_y),
     .half_turn   (half_turn),
+    .empty       (average_empty),
     .valid       (average_valid),
     .phase       (phase),
+    .phase_empty (phase_empty),
     .phase_valid (phase_valid)
   );
 
@@ -279,6 +284,7 @@ module cowslip_tr #(
     .reset_n        (core_reset_n),
     .scan_en        (scan_en),
     .phase          (phase),
+    .phase_empty    (phase_empty),
     .phase_valid    (phase_valid),
     .kp_mantissa    (kp_mantissa),
     .kp_shift       (kp_shift),
diff --git a/rtl/tr_average.sv b/rtl/tr_average.sv
index 5b1ec3b..99c20b9 100644
--- a/rtl/tr_average.sv
+++ b/rtl/tr_average.sv
@@ -9,6 +9,7 @@ module tr_average (
   output logic [17:0]        x,
   output logic signed [17:0] y,
   output logic               half_turn,
+  output logic               empty,
   output logic               valid,
   output logic               refill_complete
 );
@@ -133,7 +134,7 @@ module tr_average (
   assign folded_im = fold ? -sum_im : sum_im;
 
   // reach[k] is set when x OR (y or NOT y) has a bit at k or above. it is read from the sums before
-  // the fold, so the shift does not wait for the negation. bit 27 stays clear because |sum| <= 2^26.
+  // the fold, so the shift does not wait for the negation. bit 27 stays clear because |sum| < 2^27.
   for (genvar k = 17; k <= 26; k++) begin : g_reach
     logic re_plain;
     logic re_folded;
@@ -183,6 +184,7 @@ module tr_average (
     x         <= shifted_re;
     y         <= shifted_im;
     half_turn <= fold;
+    empty     <= ~|{sum_re, sum_im};
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/tr_cordic.sv b/rtl/tr_cordic.sv
index 7a4ca92..3d5d9ca 100644
--- a/rtl/tr_cordic.sv
+++ b/rtl/tr_cordic.sv
@@ -5,8 +5,10 @@ module tr_cordic (
   input  logic [17:0]        x,
   input  logic signed [17:0] y,
   input  logic               half_turn,
+  input  logic               empty,
   input  logic               valid,
   output logic signed [15:0] phase,
+  output logic               phase_empty,
   output logic               phase_valid
 );
 
@@ -61,6 +63,7 @@ module tr_cordic (
     logic signed [19:0] z_out;
 
     logic               q_in;
+    logic               e_in;
     logic               v_in;
     logic               v_reg;
 
@@ -69,12 +72,14 @@ module tr_cordic (
       assign y_in = 20'(y);
       assign z_in = '0;
       assign q_in = half_turn;
+      assign e_in = empty;
       assign v_in = valid;
     end else begin : g_chain
       assign x_in = g_stage[k-1].g_rotate.x_reg;
       assign y_in = g_stage[k-1].g_rotate.y_reg;
       assign z_in = g_stage[k-1].g_rotate.z_reg;
       assign q_in = g_stage[k-1].g_rotate.q_reg;
+      assign e_in = g_stage[k-1].g_rotate.e_reg;
       assign v_in = g_stage[k-1].v_reg;
     end
 
@@ -132,17 +137,20 @@ module tr_cordic (
       logic signed [19:0] y_reg;
       logic signed [19:0] z_reg;
       logic               q_reg;
+      logic               e_reg;
 
       always_ff @(posedge stage_clk) begin
         x_reg <= x_out;
         y_reg <= y_out;
         z_reg <= z_out;
         q_reg <= q_in;
+        e_reg <= e_in;
       end
     end else begin : g_round
       // the angle sums of c9 already carry the rounding offset
       always_ff @(posedge stage_clk) begin
-        phase <= {z_out[19] ^ q_in, z_out[18:4]};
+        phase       <= {z_out[19] ^ q_in, z_out[18:4]};
+        phase_empty <= e_in;
       end
     end
   end
diff --git a/rtl/tr_loop_filter.sv b/rtl/tr_loop_filter.sv
index 599e4ef..fb3fcc4 100644
--- a/rtl/tr_loop_filter.sv
+++ b/rtl/tr_loop_filter.sv
@@ -3,6 +3,7 @@ module tr_loop_filter (
   input  logic               reset_n,
   input  logic               scan_en,
   input  logic signed [15:0] phase,
+  input  logic               phase_empty,
   input  logic               phase_valid,
   input  logic [7:0]         kp_mantissa,
   input  logic [3:0]         kp_shift,
@@ -27,6 +28,7 @@ module tr_loop_filter (
   logic signed [38:0] step;
   logic [15:0]        phase_magnitude;
   logic               phase_inside;
+  logic               l1_empty;
   logic signed [15:0] l1_phase;
 
   assign proportional_product = phase * signed'({1'b0, kp_mantissa});
@@ -43,8 +45,10 @@ module tr_loop_filter (
   always_ff @(posedge l1_clk) begin
     proportional <= 39'(proportional_product) <<< kp_shift;
     step         <= 39'(integral_product) <<< ki_shift;
-    phase_inside <= phase_magnitude < lock_threshold;
-    l1_phase     <= phase;
+    // a phase from a zero sum reads as 0, moves neither integ nor f, and counts outside
+    phase_inside <= ~phase_empty & (phase_magnitude < lock_threshold);
+    l1_empty     <= phase_empty;
+    l1_phase     <= phase_empty ? 16'sd0 : phase;
   end
 
   // l2: integrator and frequency word
@@ -56,7 +60,7 @@ module tr_loop_filter (
   logic signed [23:0] next_frequency;
   logic signed [39:0] next_integrator;
 
-  assign update                = l1_valid & ~freeze;
+  assign update                = l1_valid & ~freeze & ~l1_empty;
   assign frequency_difference  = 41'(integrator) - 41'(proportional);
   assign frequency_floor       = frequency_difference[40:16];
   assign integrator_difference = 41'(integrator) - 41'(step);
@@ -87,18 +91,20 @@ module tr_loop_filter (
     end
   end
 
-  // l2: lock detector and status phase
+  // l2: lock detector and status phase. lock takes 12,543 consecutive phases inside, 255 on the inside
+  // count and 12,288 on the extension count, about 1.5 times the longest inside run that the lock study
+  // saw a pull-in lose to a slip
+  localparam logic [13:0] EXTENSION_LAST = 14'd12287;
+
   logic        lock_clk;
   logic [7:0]  inside_count;
   logic [3:0]  outside_count;
-  logic [11:0] extension_count;
+  logic [13:0] extension_count;
   logic        extension_done;
   logic        acquire;
   logic        release_lock;
 
-  // lock takes 4,351 consecutive phases inside, 255 on the inside count and 4,096 more on the
-  // extension count, which outlasts the inside runs of a pull-in between two slips
-  assign extension_done = &extension_count;
+  assign extension_done = extension_count == EXTENSION_LAST;
   assign acquire        = l1_valid & phase_inside & (inside_count >= 8'd254) & extension_done & ~lock;
   assign release_lock   = l1_valid & ~phase_inside & (outside_count >= 4'd14) & lock;
 
@@ -124,7 +130,7 @@ module tr_loop_filter (
           inside_count <= inside_count + 8'd1;
         end
         if (inside_count == 8'd255 && !extension_done) begin
-          extension_count <= extension_count + 12'd1;
+          extension_count <= extension_count + 14'd1;
         end
         if (inside_count >= 8'd254 && extension_done) begin
           lock <= 1'b1;
diff --git a/tb/cowslip_tr_tb.sv b/tb/cowslip_tr_tb.sv
index 1aceabf..816d3d4 100644
--- a/tb/cowslip_tr_tb.sv
+++ b/tb/cowslip_tr_tb.sv
@@ -2,8 +2,8 @@
 
 module cowslip_tr_tb;
 
-  localparam int SCRIPT_WORDS = 131072;
-  localparam int EXPECTED_ROWS = 262144;
+  localparam int SCRIPT_WORDS = 262144;
+  localparam int EXPECTED_ROWS = 524288;
   localparam int ACTION_ROWS = 16384;
   localparam int SETTING_ROWS = 256;
   localparam int REFERENCE_ROWS = 64;
@@ -88,7 +88,7 @@ module cowslip_tr_tb;
 
   // runs of several cases
   string slip_cases [$] = '{"slips_plus", "slips_minus", "wrap_noise"};
-  string lock_cases [$] = '{"pull_in", "lock_run", "pull_in_load"};
+  string lock_cases [$] = '{"pull_in", "lock_run", "pull_in_load", "zero_run", "pull_in_default"};
   string config_cases [$] = '{"config_gains", "config_freeze", "config_window", "config_threshold"};
 
   // release 1.0 cases after the workload, each from both resets
@@ -1331,7 +1331,8 @@ module cowslip_tr_tb;
         run_workload();
       end
       "slips_plus", "slips_minus", "wrap_noise", "lock_irq", "apb_map", "reset_core",
-      "reset_apb", "one_sided", "reset_sweep", "pull_in", "lock_run", "pull_in_load": begin
+      "reset_apb", "one_sided", "reset_sweep", "pull_in", "lock_run", "pull_in_load", "zero_run",
+      "pull_in_default": begin
         run_case(test_name);
       end
       "config_gains", "config_freeze", "config_window", "config_threshold": begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 14d3728..a5d0528 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -48,7 +48,8 @@ run              cases                                                       cas
 ``workload``     ``workload``                                                release 1.1's
 ``slips``        ``slips_plus``, ``slips_minus``, ``wrap_noise``             release 1.1's
 ``lock_irq``     ``lock_irq``                                                release 1.1's
-``lock_rule``    ``pull_in``, ``lock_run``, ``pull_in_load``                 release 1.1's
+``lock_rule``    ``pull_in``, ``lock_run``, ``pull_in_load``,                release 1.1's
+                 ``zero_run``, ``pull_in_default``
 ``apb_map``      ``apb_map``                                                 release 1.1's
 ``reset_core``   ``reset_core``                                              release 1.1's
 ``reset_apb``    ``reset_apb``                                               release 1.1's
@@ -64,9 +65,9 @@ run              cases                                                       cas
 Lock detector
 -------------
 
-Lock rises on the 4,351st consecutive phase inside the threshold (255 steps
-of the inside count and 4,096 of the extension count) and falls on the 15th
-consecutive phase outside. The phase of a block presented at the input
+Lock rises on the 12,543rd consecutive phase inside the threshold (255 steps
+of the inside count and 12,288 of the extension count) and falls on the 15th
+consecutive phase outside. A phase from an empty sum counts outside. The phase of a block presented at the input
 updates the lock detector 21 cycles later (7 cycles to D1 and 14 more to L2).
 Every wait for a lock event in ``model/make_cases.py`` is derived from these
 three numbers. A wait counts blocks, so that gaps cannot shorten it.
@@ -74,39 +75,42 @@ three numbers. A wait counts blocks, so that gaps cannot shorten it.
 ===========================================  ==================  ========================================
 wait                                         blocks              cases
 ===========================================  ==================  ========================================
-lock rise at a threshold of 0xFFFF           4,351 + 21          ``lock_irq``, ``config_threshold``
+lock rise at a threshold of 0xFFFF           12,543 + 21         ``lock_irq``, ``config_threshold``
 lock fall at a threshold of 0                15 + 21             ``lock_irq``
-stream before lock is read                   4,351 + 21 + 40     ``lock_irq``, ``apb_map``, ``one_sided``
-pull-in and lock, fast-lock settings         4,096 + 4,351 + 21  every case that locks from a core reset
-pull-in and lock, default configuration      16,384              ``workload``, ``pull_in_load``
+stream before lock is read                   12,543 + 21 + 40    ``lock_irq``, ``apb_map``, ``one_sided``
+pull-in and lock, fast-lock settings         4,096 + 12,543 + 21 every case that locks from a core reset
+pull-in and lock, default configuration      28,672              ``workload``, ``pull_in_load``,
+                                                                 ``zero_run``, ``pull_in_default``
 ===========================================  ==================  ========================================
 
 The fast-lock settings are a window of 256 with the gains that
 ``gains_for_window`` gives for it (KP 0xDDD, KI 0x2BF) and a threshold of
 16384 at two or three lanes, and a window of 64 with a threshold of 4096 at
-four. A window of 128, as in release 1.0, seldom holds a run of 4,351 phases
+four. A window of 128, as in release 1.0, seldom holds a long run of phases
 at +-200 ppm with two lanes. ``python3 model/make_cases.py --lock-times`` locks
 the model at these settings from a core reset, on the cases' own source (a
 table of 1,024 symbols), at eight signal timings (0,
 3/16, 5/16 and 7/16 sample and the same plus one sample) for each offset.
-At two lanes the longest lock time is 7,349 blocks (+150 ppm), of which 2,977
-are pull-in before the run that gives lock. The cases allow a pull-in of
+At two lanes the longest lock time is 15,541 blocks (+150 ppm), of which
+2,977 are pull-in before the run that gives lock. The cases allow a pull-in of
 4,096 blocks, so a case stops with an error when lock has not risen after
-8,468 blocks.
+16,660 blocks. At the default configuration the cases allow 28,672 blocks,
+above the longest lock time of the lock study (*Lock qualification* in the
+specification).
 
 =======  =====================  =======
 ppm      longest lock (blocks)  pull-in
 =======  =====================  =======
--200     7,093                  2,721
--150     4,761                  389
--120     4,762                  390
--90      4,764                  392
--50      4,795                  423
-0        4,937                  565
-+50      5,045                  673
-+100     6,375                  2,003
-+150     7,349                  2,977
-+200     6,928                  2,556
+-200     15,285                 2,721
+-150     12,953                 389
+-120     12,954                 390
+-90      12,956                 392
+-50      12,988                 424
+0        13,324                 760
++50      13,237                 673
++100     14,567                 2,003
++150     15,541                 2,977
++200     15,120                 2,556
 =======  =====================  =======
 
 The run ``lock_rule`` holds the new rule to its numbers. Each case enables
@@ -123,30 +127,55 @@ IRQ_STATUS with the pipeline drained.
      - A pull-in at +200 ppm from a signal timing of one sample, at the
        fast-lock settings. Release 1.0's rule raises lock twice and loses it
        twice by cycle 2,609. The case checks there that lock is 0 and
-       IRQ_STATUS is 0, then that lock rises once (cycle 7,531) with
+       IRQ_STATUS is 0, then that lock rises once (cycle 15,726) with
        IRQ_STATUS 1, and after a clear that 3,000 more cycles leave lock at 1
-       and IRQ_STATUS at 0. Played on release 1.0's RTL, the case fails from
-       cycle 793 on, where ``sts_lock`` is 1 against the model's 0.
+       and IRQ_STATUS at 0.
    * - ``lock_run``
      - Threshold 0xFFFF puts every phase inside and 0 every phase outside.
-       4,350 inside phases give no lock, one outside phase follows, and 4,350
-       more still give no lock, so the outside phase cleared the extension
+       12,542 inside phases give no lock, one outside phase follows, and
+       12,542 more still give no lock, so the outside phase cleared the extension
        count as well. The next phase sets lock with one lock-acquired event,
-       and after a clear 4,351 more inside phases raise no second event.
+       and after a clear 12,543 more inside phases raise no second event.
        Then 14 outside phases keep lock, one inside phase clears the outside
        count, 14 more keep lock and the 15th loses it with a lock-lost
        event. Blocks come with a gap chance of 0.2.
    * - ``pull_in_load``
      - A pull-in at 0 ppm at the fast-lock settings, in which a
        LOCK_THRESHOLD write of 0x6000 is placed as under *Configuration
-       loads* once the run has counted 2,175 phases. Lock must rise on the
-       4,351st phase of the run, counted across the load, and the generator
+       loads* once the run has counted 6,271 phases. Lock must rise on the
+       12,543rd phase of the run, counted across the load, and the generator
        stops with an error if any phase of the run falls outside. Then, at
        the default configuration, a core reset from lock and a second one
-       after 2,175 phases of the next run. Neither raises an event. 2,397
+       after 6,271 phases of the next run. Neither raises an event. 6,493
        cycles after the second reset, where a run kept across the reset
        would have given lock, lock is still 0, and it rises only after a
        whole new run.
+   * - ``zero_run``
+     - The default configuration and a signal at -75 ppm from a signal
+       timing of 6/16 sample. Lock is followed by 2,000 more blocks, then by
+       20,000 blocks of zero samples and the signal again. The zeros empty
+       the moving sum after one window, and the phase of an empty sum reads
+       0 in PHASE, holds ``integ`` and ``f`` and counts outside. STATUS,
+       FREQ_OFFSET, PHASE and IRQ_STATUS are read 1,512 blocks into the
+       zeros, about 1,000 after the sum has emptied, and again at the end of
+       the zeros. Lock must have fallen with one lock-lost event, PHASE must
+       be 0, and FREQ_OFFSET must be equal in both reads and within 5 ppm of
+       its value before the zeros. While the sum decays it moves by less
+       than 2 ppm. Once the signal is back, lock must rise within the
+       pull-in limit of the default configuration, with one lock-acquired
+       event.
+   * - ``pull_in_default``
+     - A pull-in at +100 ppm from a signal timing of 6/16 sample, at the
+       default configuration. The core reset carries no blocks, because two
+       more blocks of the source would change the pull-in. Replayed from the
+       same phases, release 1.1's run of 4,351 raises lock at cycle 4,412,
+       loses it at cycle 4,924 and raises it again at cycle 9,292. The case
+       checks that lock rises within the pull-in limit of the default
+       configuration with IRQ_STATUS 1, and that 3,000 blocks later lock and
+       IRQ_STATUS are still 1. The generator stops with an error unless the
+       replayed rule still rises and falls. Among offsets of +-60 to +-150
+       ppm in steps of 5 ppm and timings of 0 to 31/16 sample, this is the
+       only pull-in of the case table in which that rule rises and falls.
 
 Reset coverage
 --------------
@@ -382,7 +411,7 @@ stops with an error when a stage is missed.
 A threshold of 0 puts every phase outside and one of 0xFFFF every phase
 inside, so that the lock counters count valid phases alone. After the first
 write of a threshold trial the case sends blocks until the inside run stands
-short of 4,351 phases, or the outside count short of 15, with nothing in
+short of 12,543 phases, or the outside count short of 15, with nothing in
 flight. The
 second write is placed so that the phase that completes the count is either
 the one in L1 at the load edge, which still counts, or the one in C9, which
