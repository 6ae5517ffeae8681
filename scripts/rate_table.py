#!/usr/bin/env python3
import argparse
import math
import sys
from fractions import Fraction

LANES = 16
BANKS = 8
SLOT_WORDS = 32
SCHEDULE_STEPS = 12

# vertices per primitive and new vertices per primitive
TOPOLOGIES = [
    ("points", 1, Fraction(1)),
    ("line list", 2, Fraction(2)),
    ("line strip", 2, Fraction(1)),
    ("triangle list", 3, Fraction(3)),
    ("triangle strip or fan", 3, Fraction(1)),
    ("indexed triangle list", 3, Fraction(1, 2)),
]

# hand-worked figures: (n, topology) -> cycles per primitive
HAND_WORKED = {
    (8, "triangle strip or fan"): 2,
    (16, "triangle strip or fan"): 3,
    (40, "triangle strip or fan"): 8,
    (16, "triangle list"): 6,
    (57, "triangle strip or fan"): 12,
    (14, "triangle strip or fan"): 6,
    (8, "points"): 1,
    (8, "line strip"): 1,
}


def fail(message):
    sys.exit(f"rate_table.py: {message}")


def head(x):
    return (BANKS - x % BANKS) % BANKS


def copies(w):
    # (position, length) of each copy of a vertex of W words; a copy that
    # would start on bank 0 is not written, because its vertex starts a read
    # cycle and reads its canonical words
    if w <= 7:
        return [(position, w) for position in (w, 2 * w) if position % BANKS]
    if w % BANKS == 0:
        return []
    if w <= 28:
        return [(w, max(head(w), head(2 * w)))]
    return [(w, head(w))]


def copy_words(w):
    return sum(length for _, length in copies(w))


# A buffer with a stride gap keeps vertex k out of the read cycle of vertex
# k-1 where it has components on both sides of that boundary. share gives,
# for vertices 1 and 2, whether each still shares a read cycle.
SHARES = [(True, True), (True, False), (False, False)]


def starts(w, share=(True, True)):
    aligned = BANKS * math.ceil(w / BANKS)
    first = w if share[0] else aligned
    if 29 <= w <= 31:
        return [0, first, 64]
    if share[1] or not share[0]:
        return [0, first, first + w if share[0] else 2 * aligned]
    return [0, first, BANKS * math.ceil(2 * w / BANKS)]


def physical(w, k, j, share=(True, True)):
    # slot word that the pack reads for word j of the primitive's vertex k
    start = starts(w, share)[k]
    if start % BANKS == 0:
        return j
    if w <= 7:
        return (w if start % BANKS == w else 2 * w) + j
    if j < head(start):
        return w + j
    return j


# LAYOUT CHECK

def check_layout(w, share):
    if w + copy_words(w) > SLOT_WORDS:
        fail(f"W = {w}: copies need {w + copy_words(w)} words of a {SLOT_WORDS}-word slot")

    written = set(range(w))
    for position, length in copies(w):
        written |= set(range(position, position + length))

    cycles = {}
    for k, start in enumerate(starts(w, share)):
        for j in range(w):
            position = start + j
            p = physical(w, k, j, share)
            if p not in written:
                fail(f"W = {w}, sharing {share}: vertex {k} word {j} read from slot word {p}, which is not written")
            cycle = position // BANKS
            rotation = (p - position) % BANKS
            banks, rotations = cycles.setdefault(cycle, (set(), set()))
            if p % BANKS in banks:
                fail(f"W = {w}, sharing {share}: read cycle {cycle} meets bank {p % BANKS} twice")
            banks.add(p % BANKS)
            rotations.add(rotation)
            if len(rotations) > 1:
                fail(f"W = {w}, sharing {share}: read cycle {cycle} needs more than one rotation")

    steps = math.ceil((starts(w, share)[2] + w) / BANKS)
    if steps > SCHEDULE_STEPS:
        fail(f"W = {w}, sharing {share}: {steps} read steps exceed the {SCHEDULE_STEPS}-step table")


# RATES

def write_cycles(n):
    # The write stage holds a beat until every bank has written its words and
    # copies, one a cycle. Every exported component is taken as captured, so
    # beat i brings words 4i to 4i+3.
    w = math.ceil(n / 2)
    cycles = 0
    for beat in range(math.ceil(n / 8)):
        writes = [0] * BANKS
        for j in range(4 * beat, min(4 * beat + 4, w)):
            writes[j % BANKS] += 1
            for position, length in copies(w):
                if j < length:
                    writes[(position + j) % BANKS] += 1
        cycles += max(writes)
    return cycles


def limits(n, vertices, new):
    w = math.ceil(n / 2)
    return {
        "pack": Fraction(math.ceil((starts(w)[vertices - 1] + w) / BANKS)),
        "varying port": new * math.ceil(n / 8),
        "bank writes": new * write_cycles(n),
        "assembly": Fraction(1),
        "write-out": Fraction(vertices * n * 4, 64),
    }


def rate(n, vertices, new):
    figures = limits(n, vertices, new)
    reached = max(figures.values())
    limiters = [name for name, value in figures.items() if value == reached]
    # banks that only follow the port's beats are not a limit of their own
    if "bank writes" in limiters and write_cycles(n) == math.ceil(n / 8):
        limiters.remove("bank writes")
    return math.ceil(vertices * n / LANES), reached, limiters


def cause(n, vertices, new, limiters):
    w = math.ceil(n / 2)
    reasons = []
    if "varying port" in limiters:
        reasons.append("varying port, ceil(n/8) beats for each new vertex")
    if "bank writes" in limiters:
        if w <= 7:
            reasons.append("bank writes, a beat and its two whole copies meet on a bank (W up to 7)")
        else:
            reasons.append("bank writes, a beat and its head copy meet on a bank")
    if "pack" in limiters:
        if vertices == 3 and 29 <= w <= 31:
            reasons.append("pack, vertex 2 starts a read cycle of its own (W from 29 to 31)")
        elif n % 2:
            reasons.append("pack, half of the last word of each vertex is empty (odd n)")
        else:
            reasons.append("pack read steps")
    return "; ".join(reasons)


def cycles_text(value):
    if value.denominator == 1:
        return str(value.numerator)
    return f"{float(value):.4f}".rstrip("0")


def ranges(values):
    text = []
    first = previous = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        text.append(str(first) if first == previous else f"{first}-{previous}")
        if value is not None:
            first = previous = value
    return ", ".join(text)


# BENCH RUNS
# The testbench's rate runs: figure, run, topology, capture mask, components
# and strides of buffers 0 to 3, and primitives. The figures reached are read
# from the runs' logs.
BENCH_RUNS = [
    ("triangle_cycles", "test=workload,seed=1", "triangle strip or fan", 0xFFFF,
     (4, 4, 4, 4), (16, 16, 16, 16), 1200),
    ("rate_strip_n16_gaps", "test=rates,seed=2", "triangle strip or fan", 0x00FFFF00,
     (5, 3, 6, 2), (20, 16, 24, 40), 440),
    ("rate_strip_n40", "test=rates,seed=2", "triangle strip or fan", (1 << 40) - 1,
     (16, 8, 8, 8), (64, 32, 40, 32), 216),
    ("rate_list_n16", "test=rates,seed=2", "triangle list", 0xFFFF,
     (4, 4, 4, 4), (16, 16, 16, 16), 240),
    ("rate_points_n8", "test=rates,seed=2", "points", 0xFF,
     (8, 0, 0, 0), (32, 0, 0, 0), 240),
    ("rate_line_strip_n24", "test=rates,seed=2", "line strip", (1 << 24) - 1,
     (8, 8, 8, 0), (32, 32, 32, 0), 160),
    ("rate_strip_n4", "test=rates,seed=2", "triangle strip or fan", 0xF,
     (0, 0, 4, 0), (0, 0, 16, 0), 240),
    ("rate_strip_stride64", "test=pressure,seed=11", "triangle strip or fan", 0xFFFF,
     (4, 4, 4, 4), (64, 64, 64, 64), 100),
    ("rate_strip_13_1_1_1", "test=pressure,seed=11", "triangle strip or fan", 0xFFFF,
     (13, 1, 1, 1), (52, 4, 4, 4), 1600),
]

MISS_MARGIN = Fraction(102, 100)

# causes of the figures that miss their goals
BENCH_MISSES = {}


def read_figures(paths):
    figures = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read the bench log {path}: {error.strerror}")
        if not any(line.startswith("BENCH PASS") for line in lines[-20:]):
            fail(f"{path} does not end in BENCH PASS")
        for line in lines:
            if line.startswith("FIGURE "):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: cannot read {line!r}")
                figures[fields[1]] = fields[2]
    return figures


def read_goals(path):
    import tomllib
    with open(path, "rb") as limits:
        goals = tomllib.load(limits).get("goal", [])
    return {goal["figure"]: Fraction(str(goal["max"])) for goal in goals if "max" in goal}


def burst_period(vertices, counts, strides):
    period = 8
    while any(count and period * vertices * stride % 1024 for count, stride in zip(counts, strides)):
        period += 8
    return period


def bench_goal(vertices, new, mask, counts, strides):
    n = bin(mask).count("1")
    beats = (mask.bit_length() - 1) // 8 + 1
    blocks = Fraction(0)
    for count, stride in zip(counts, strides):
        if count:
            blocks += Fraction(vertices * stride, 64) if stride < 64 else vertices * math.ceil(4 * count / 64)
    figures = {
        "pack": Fraction(math.ceil(vertices * n / LANES)),
        "varying port": new * beats,
        "write-out": blocks,
    }
    goal = max(figures.values())
    return n, goal, [name for name, value in figures.items() if value == goal]


def bench_rows(figures, goals):
    by_name = {name: (vertices, new) for name, vertices, new in TOPOLOGIES}
    rows = []
    misses = []
    for figure, run, name, mask, counts, strides, primitives in BENCH_RUNS:
        vertices, new = by_name[name]
        n, goal, limiters = bench_goal(vertices, new, mask, counts, strides)
        period = burst_period(vertices, counts, strides)
        first = primitives // 5
        periods = (primitives - 2 * first) // period
        if periods < 1:
            fail(f"{figure}: {primitives} primitives hold no whole burst period of {period}")
        if figure not in figures:
            fail(f"{figure}: no FIGURE line in the bench logs")
        if f"bench_{figure}" not in goals:
            fail(f"{figure}: the limits hold no goal bench_{figure}")
        measured = figures[figure]
        limit = goals[f"bench_{figure}"]
        if not goal <= limit <= goal * MISS_MARGIN:
            fail(f"{figure}: the limit {limit} is not between the goal {cycles_text(goal)} and 2% above it")
        missed = Fraction(measured) > limit
        if missed != (figure in BENCH_MISSES):
            fail(f"{figure}: {measured} against the limit {float(limit):g}, "
                 + ("but no cause is given" if missed else "but a miss cause is given"))
        rows.append([f"``{figure}``", f"``{run}``", name, str(n), str(period),
                     f"{first} to {first + periods * period}",
                     f"{cycles_text(goal)} " + ", ".join(SHORT[limit_name] for limit_name in limiters),
                     f"{float(limit):g}", measured, "miss" if missed else "met"])
        if missed:
            misses.append([f"``{figure}``", f"{measured} against {float(limit):g}: {BENCH_MISSES[figure]}"])
    return rows, misses


# DOCUMENT

def table(rows, header, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


SHORT = {
    "pack": "pack",
    "varying port": "port",
    "bank writes": "banks",
    "assembly": "assembly",
    "write-out": "write-out",
}


def document(figures, goals):
    rows = []
    misses = {}
    previous = None
    for n in range(1, 65):
        cells = []
        for name, vertices, new in TOPOLOGIES:
            required, reached, limiters = rate(n, vertices, new)
            cells.append(f"{cycles_text(reached)} / {required} "
                         + ", ".join(SHORT[limit] for limit in limiters))
            if reached > required:
                key = (name, cause(n, vertices, new, limiters))
                misses.setdefault(key, []).append(n)
        if cells == previous:
            rows[-1][0].append(n)
        else:
            rows.append(([n], cells))
        previous = cells

    lines = [
        ".. Generated by scripts/rate_table.py. Edit the script, not this file.",
        "",
        "Throughput by topology",
        "======================",
        "",
        f"The pack moves LANES = {LANES} components a cycle, so the throughput that the",
        "requirements ask for is ceil(V n / LANES) cycles per primitive, for V vertices",
        "per primitive and n captured components per vertex. The design reaches the",
        "slowest of five rates, in cycles per primitive:",
        "",
        "- pack: ceil((S\\ :sub:`V-1` + W) / 8) read steps, with W = ceil(n/2) words per",
        "  vertex and the stream positions S\\ :sub:`k` of the read schedule",
        "  (S\\ :sub:`2` = 64 for W from 29 to 31)",
        "- varying port (port): N ceil(n/8), for N new vertices per primitive",
        "- window bank writes (banks): N times the write-stage cycles of a vertex,",
        "  where each beat takes as many cycles as the most writes (its words and",
        "  their copies) that fall on one bank",
        "- assembly: 1",
        "- write-out: 4 V n / 64, one 64-byte beat a cycle",
        "",
        "We assume that every exported component is captured (so the exported count is",
        "n and beat i brings words 4i to 4i+3), that the four buffers are packed (no",
        "stride gap, so every vertex may share a read cycle with the one before), and",
        "that an indexed triangle list brings half a new vertex per triangle, as a",
        "regular grid does. Strips and fans bring one new vertex per primitive.",
        "Fractions are averages over many primitives. The figures hold for every split",
        "of the n components over the four packed buffers. The ports bench holds every",
        "split of 16 components, and a spread of splits of 32, 48 and 64, to the",
        "requirement's figure in strips, fans and indexed lists at 16 and at 8 lanes,",
        "where the write-out's own figure equals it (TFW testbench, Split sweeps).",
        "",
        "Rates",
        "-----",
        "",
        "Each entry gives the cycles per primitive reached, the cycles required and the",
        "rates that set the figure reached.",
        "",
    ]
    header = ["n"] + [name for name, _, _ in TOPOLOGIES]
    lines += table([[ranges(counts)] + cells for counts, cells in rows], header, [6] + [15] * 6)
    lines += [
        "",
        "Misses",
        "------",
        "",
        "A primitive misses where the design needs more cycles than required.",
        "",
    ]
    order = [name for name, _, _ in TOPOLOGIES]
    miss_rows = [[name, ranges(counts), reason]
                 for (name, reason), counts in sorted(misses.items(), key=lambda item: order.index(item[0][0]))]
    lines += table(miss_rows, ["topology", "n", "cause"], [22, 20, 58])

    run_rows, run_misses = bench_rows(figures, goals)
    lines += [
        "",
        "Testbench runs",
        "--------------",
        "",
        "The rate runs of the testbench use declarations with stride gaps and unequal",
        "buffers as well. Their goal is the slowest of the pack, the varying port (one",
        "beat a cycle up to the highest exported component) and the write-out with the",
        "gaps of every buffer. Each figure is measured over the window of whole burst",
        "periods P that the specification gives (Throughput, Measuring a rate). The",
        "reached column is read from the rate runs of the committed RTL, and",
        "``make rate-table-check`` holds the table to a fresh run. The sign-off holds",
        "each figure to its limit, the requirement's ceil(3n/16) where the pack sets",
        "the goal and the goal plus 2% elsewhere.",
        "",
    ]
    lines += table(run_rows, ["figure", "run", "topology", "n", "P", "window", "goal", "limit", "reached", "status"],
                   [16, 14, 12, 4, 5, 10, 13, 6, 8, 6])
    if run_misses:
        lines += ["", "Runs that miss their goal:", ""]
        lines += table(run_misses, ["figure", "cause"], [24, 76])
    return "\n".join(lines) + "\n"


def readme_text(figures, goals):
    missed = [figure for figure, *_ in BENCH_RUNS if Fraction(figures[figure]) > goals[f"bench_{figure}"]]
    text = (f"{figures['triangle_cycles']} cycles a triangle over whole bursts; "
            f"{len(BENCH_RUNS) - len(missed)} of {len(BENCH_RUNS)} rate figures within their limits")
    if missed:
        text += ", " + ", ".join(f"``{figure}`` at {figures[figure]} against {float(goals['bench_' + figure]):g}"
                                 for figure in missed) + " listed"
    return text


def check_readme(path, text):
    # the list-table row whose first cell names the throughput target
    row = []
    for line in open(path).read().splitlines():
        if line.startswith("   * - "):
            if row:
                break
            if line[7:].startswith("throughput"):
                row.append(line)
        elif row:
            row.append(line)
    if not row:
        fail(f"{path} has no throughput row")
    if text not in " ".join(" ".join(row).split()):
        fail(f"{path}: the throughput row does not read '{text}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="the rate table to write")
    parser.add_argument("--bench-logs", nargs="+", required=True, metavar="LOG",
                        help="logs of the bench's rate runs")
    parser.add_argument("--limits", required=True, help="the limits file that holds the rate goals")
    parser.add_argument("--readme", help="a README whose throughput row must carry the figures of the logs")
    parser.add_argument("--expect", nargs=3, action="append", default=[],
                        metavar=("N", "TOPOLOGY", "CYCLES"),
                        help="a further hand-worked figure to hold the table to")
    args = parser.parse_args()

    for w in range(1, SLOT_WORDS + 1):
        for share in SHARES:
            check_layout(w, share)

    expected = dict(HAND_WORKED)
    for n, name, cycles in args.expect:
        expected[(int(n), name)] = Fraction(cycles)
    by_name = {name: (vertices, new) for name, vertices, new in TOPOLOGIES}
    for (n, name), cycles in expected.items():
        if name not in by_name:
            fail(f"no topology named {name!r}")
        reached = rate(n, *by_name[name])[1]
        if reached != cycles:
            fail(f"n = {n} {name}: table gives {cycles_text(reached)} cycles, hand-worked {cycles}")

    figures = read_figures(args.bench_logs)
    goals = read_goals(args.limits)
    with open(args.output, "w") as output:
        output.write(document(figures, goals))
    if args.readme:
        check_readme(args.readme, readme_text(figures, goals))


if __name__ == "__main__":
    main()
