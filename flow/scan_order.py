"""Orders each scan chain again from the clock arrivals of its flops.

Reads a table of flops (chain, name, x, y, early arrival in ps, and the tree cells above the flop with their
arrivals) and the scan pins' points, and writes each chain's new order. A chain keeps its flops, its first point
at scan_in and its last flop. The path is shortened by 2-opt and segment moves on the sum of step length and a
charge for every picosecond of hold skew beyond the allowance. The charge is the highest that keeps the chain's
wire within the given growth over its order before the tree.
"""

import argparse
import math
import multiprocessing

# late over early derate of the constraints
DERATE_RATIO = 1.05 / 0.95


def read_table(path):
    chains = {}
    pins = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words:
                continue
            if words[0] == "pin":
                pins[int(words[1])] = (float(words[2]), float(words[3]))
            else:
                ancestors = [(name, float(value)) for name, value in
                             (pair.split("=") for pair in words[5].split(","))] if len(words) > 5 else []
                chains.setdefault(int(words[0]), []).append(
                    (words[1], float(words[2]), float(words[3]), float(words[4]), ancestors))
    return chains, pins


class Chain:
    def __init__(self, flops, pin):
        # point 0 is the scan pin, the rest the flops in stitched order; the last flop stays last
        self.names = ["pin"] + [flop[0] for flop in flops]
        self.x = [pin[0]] + [flop[1] for flop in flops]
        self.y = [pin[1]] + [flop[2] for flop in flops]
        self.arrival = [math.inf] + [flop[3] for flop in flops]
        self.ancestors = [[]] + [flop[4] for flop in flops]
        self.ancestor_arrival = [{}] + [dict(flop[4]) for flop in flops]
        self.count = len(self.names)
        self.neighbours = self.nearest(12)
        self.skews = {}

    def distance(self, a, b):
        return abs(self.x[a] - self.x[b]) + abs(self.y[a] - self.y[b])

    def skew(self, a, b):
        # Hold sees the capture clock late and the launch clock early, each derated below the last tree cell
        # that both share, so a step between branches pays the derate on the capture side's own path.
        key = (a, b)
        if key not in self.skews:
            common = 0.0
            for name, arrival in self.ancestors[b]:
                if name in self.ancestor_arrival[a]:
                    common = arrival
                    break
            self.skews[key] = self.arrival[b] - self.arrival[a] + (DERATE_RATIO - 1.0) * (self.arrival[b] - common)
        return self.skews[key]

    def late(self, a, b, allowance):
        # capture clock later than launch clock beyond the allowance; the scan pin launches at no clock
        if a == 0:
            return 0.0
        return max(0.0, self.skew(a, b) - allowance)

    def late_steps(self, order, threshold):
        return sum(1 for a, b in zip(order[1:], order[2:]) if self.skew(a, b) > threshold)

    def nearest(self, count):
        cells = {}
        size = 10.0
        for point in range(1, self.count):
            cells.setdefault((int(self.x[point] // size), int(self.y[point] // size)), []).append(point)
        found = {}
        for point in range(1, self.count):
            cx, cy = int(self.x[point] // size), int(self.y[point] // size)
            candidates = []
            reach = 1
            while len(candidates) <= count and reach < 64:
                candidates = [other for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                              for other in cells.get((cx + dx, cy + dy), []) if other != point]
                reach += 1
            candidates.sort(key=lambda other: (self.distance(point, other), other))
            found[point] = candidates[:count]
        return found

    def wire(self, order):
        return sum(self.distance(a, b) for a, b in zip(order, order[1:])) + self.distance(order[-1], 0)

    def lateness(self, order, allowance):
        return sum(self.late(a, b, allowance) for a, b in zip(order, order[1:]))

    def improve(self, order, allowance, charge):
        def step(a, b):
            return self.distance(a, b) + charge * self.late(a, b, allowance)

        order = list(order)
        last = self.count - 1
        for _ in range(200):
            gained = 0.0
            gained += self.two_opt(order, step, last)
            gained += self.move_segments(order, step, last)
            if gained < 1e-6:
                break
        return order

    def two_opt(self, order, step, last):
        # reversing positions i+1..j turns every step inside, so its cost comes from prefix sums both ways
        gained = 0.0

        def prefixes():
            forward = [0.0]
            backward = [0.0]
            for a, b in zip(order, order[1:]):
                forward.append(forward[-1] + step(a, b))
                backward.append(backward[-1] + step(b, a))
            return {point: index for index, point in enumerate(order)}, forward, backward

        position, forward, backward = prefixes()
        for i in range(1, last - 1):
            a, b = order[i], order[i + 1]
            for c in self.neighbours[a]:
                j = position[c]
                if j <= i + 1 or j >= last:
                    continue
                d = order[j + 1]
                before = step(a, b) + (forward[j] - forward[i + 1]) + step(c, d)
                after = step(a, c) + (backward[j] - backward[i + 1]) + step(b, d)
                if after < before - 1e-6:
                    order[i + 1:j + 1] = reversed(order[i + 1:j + 1])
                    gained += before - after
                    position, forward, backward = prefixes()
                    a, b = order[i], order[i + 1]
        return gained

    def move_segments(self, order, step, last):
        # a run of one to sixteen points moves, either way round, between two neighbours of its ends
        gained = 0.0
        position = {point: index for index, point in enumerate(order)}
        for length in range(1, 17):
            i = 1
            while i + length <= last:
                segment = order[i:i + length]
                p, n = order[i - 1], order[i + length]
                removed = step(p, segment[0]) + step(segment[-1], n) - step(p, n)
                inner = sum(step(a, b) for a, b in zip(segment, segment[1:]))
                reverse_inner = sum(step(b, a) for a, b in zip(segment, segment[1:]))
                best = None
                for anchor in set(self.neighbours[segment[0]] + self.neighbours[segment[-1]]):
                    k = position[anchor]
                    if i <= k < i + length:
                        continue
                    for a_index in (k - 1, k):
                        b_index = a_index + 1
                        if i <= a_index < i + length:
                            a_index = i - 1
                        if i <= b_index < i + length:
                            b_index = i + length
                        if a_index < 0 or b_index > last or a_index == i - 1 and b_index == i + length:
                            continue
                        a, b = order[a_index], order[b_index]
                        for turned, first, end, body in ((False, segment[0], segment[-1], inner),
                                                         (True, segment[-1], segment[0], reverse_inner)):
                            change = step(a, first) + body + step(end, b) - step(a, b) - removed - inner
                            if change < -1e-6 and (best is None or change < best[0]):
                                best = (change, a, turned)
                if best is None:
                    i += 1
                    continue
                change, a, turned = best
                piece = list(reversed(segment)) if turned else segment
                rest = order[:i] + order[i + length:]
                at = rest.index(a) + 1
                order[:] = rest[:at] + piece + rest[at:]
                position = {point: index for index, point in enumerate(order)}
                gained -= change
        return gained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("order")
    parser.add_argument("--allowance", type=float, required=True, help="ps of later capture clock a step may take")
    parser.add_argument("--growth", type=float, required=True, help="allowed wire growth, as a fraction")
    arguments = parser.parse_args()

    chains, pins = read_table(arguments.table)
    jobs = [(chains[number], pins[number], arguments.allowance, arguments.growth) for number in sorted(chains)]
    with multiprocessing.Pool(len(jobs)) as pool:
        results = pool.starmap(order_chain, jobs)
    with open(arguments.order, "w") as out:
        for number, (names, text) in zip(sorted(chains), results):
            print(f"chain {number}: {text}")
            for name in names:
                out.write(f"{number} {name}\n")


def order_chain(flops, pin, allowance, growth):
    chain = Chain(flops, pin)
    start = list(range(chain.count))
    limit = chain.wire(start) * (1.0 + growth)
    chosen = (0.0, start)
    for charge in (0.0, 0.5, 1.0, 2.0, 4.0, 8.0):
        order = chain.improve(start, allowance, charge)
        if chain.wire(order) > limit:
            break
        chosen = (charge, order)
    charge, order = chosen
    text = (f"{chain.count - 1} flops, charge {charge} um/ps, wire {chain.wire(start):.1f} -> {chain.wire(order):.1f} um, "
            f"late beyond allowance {chain.lateness(start, allowance):.1f} -> {chain.lateness(order, allowance):.1f} ps, "
            f"steps with skew over 4 ps {chain.late_steps(start, 4.0)} -> {chain.late_steps(order, 4.0)}")
    return [chain.names[point] for point in order[1:]], text


if __name__ == "__main__":
    main()
