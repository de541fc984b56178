#!/usr/bin/env python3
"""Measurement for the run record *The all-hit rate with a full bank: attempts after release 1.3*,
section "The rate over arrangements". It is not a check: it passes no judgement and is not run
by make, continuous integration or the sign-off.

Each arrangement is the race case full_rate (thirty nodes of eight arcs at one hash set, BEAM
SHIFT 16, DECAY_SHIFT 4 and THRESHOLD_INIT N - 1, scores uniform from 0 to 2,000, memory
latency of one cycle, seven frames) drawn from a stream of its own, with arc weights

  A  uniform from 0 to 100,
  B  uniform from 0 to 4,000 or from 0 to 100, each with a chance of one half, arc by arc,
  C  uniform from 0 to 4,000, as in full_rate.

The reference model gives each frame's results and predicted cache misses; the race bench
(make build/races/Vbagley_race_bench) runs the arrangement with its full-rate test, which checks
every frame against the model and prints ARC_SUM, ARC_CYCLES, REPLACED, DROPPED_FULL, MOVED and
TOKEN_COUNT of each frame from the first all-hit frame that ends with a full bank. The bench's
own judgement of the rate and of the replacement count is ignored here; any other BENCH FAIL
line, a missing line or a failed run stops the probe with an error.

    python3 runs/rate_probe.py --bench build/races/Vbagley_race_bench --out build/rate_probe \\
        --weights A --arrangements 16 --jobs 8
"""
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(root / "tests" / "cases" / "races"))
sys.path.insert(0, str(root / "model"))

import gen_race_cases  # noqa: E402
from gen_cases import render  # noqa: E402

WEIGHTS = {
    "A": (100, lambda stream: stream.between(0, 100)),
    "B": (4000, lambda stream: stream.between(0, 4000) if stream.chance(50) else stream.between(0, 100)),
    "C": (4000, lambda stream: stream.between(0, 4000)),
}

# the race bench reads the case of its full-rate test from this folder below its working folder
TEST = "full_rate"
FRAME_LINE = re.compile(
    r"^full_rate frame (\d+): (\d+) arcs, (\d+) ARC_CYCLES, (\d+) arcs per 1,000 cycles, "
    r"REPLACED (\d+), DROPPED_FULL (\d+), MOVED (\d+), TOKEN_COUNT (\d+)$")
JUDGED = ("is below 990 arcs per 1,000 cycles", "not an all-hit frame into a full bank",
          "all-hit full-bank frames, at least 3 needed")


class ProbeError(Exception):
    pass


def build(weights, arrangement, folder):
    limit, weight = WEIGHTS[weights]
    case = gen_race_cases.build_full_rate(TEST, limit, f"rate_probe/{weights}/{arrangement}", weight=weight)
    case.goals = lambda case: None
    gen_race_cases.run(case)
    target = folder / "tests" / "cases" / "races" / TEST
    target.mkdir(parents=True, exist_ok=True)
    for name, lines in render(case).items():
        (target / name).write_text("".join(line + "\n" for line in lines))
    return case


def measure(bench, weights, arrangement, out, timeout):
    folder = out / f"{weights}{arrangement:02d}"
    case = build(weights, arrangement, folder)
    log = folder / "bench.log"
    with open(log, "w") as handle:
        status = subprocess.run([str(bench), f"+test={TEST}", "+verilator+quiet"], cwd=folder,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    text = log.read_text().splitlines()
    others = [line for line in text if line.startswith("BENCH FAIL") and not any(j in line for j in JUDGED)]
    if others:
        raise ProbeError(f"{log}: {others[0]}")
    if not any(line.startswith("BENCH") for line in text):
        raise ProbeError(f"{log}: the bench ended without a verdict (status {status})")
    rows = []
    for line in text:
        match = FRAME_LINE.match(line)
        if match:
            frame, arcs, cycles, rate, replaced, dropped, moved, tokens = map(int, match.groups())
            hits = case.misses[frame] == 0
            first = frame == 0 or case.results[frame - 1].token_count < gen_race_cases.BANK_TOKENS
            rows.append((frame, arcs, cycles, replaced, dropped, moved, tokens, hits, first))
    if not rows:
        raise ProbeError(f"{log}: no frame line")
    return weights, arrangement, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--weights", nargs="+", choices=sorted(WEIGHTS), required=True)
    parser.add_argument("--arrangements", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    bench = args.bench.resolve()
    out = args.out.resolve()
    work = [(w, a) for w in args.weights for a in range(args.arrangements)]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: measure(bench, item[0], item[1], out, args.timeout), work))

    # kind: 'steady' expands a full bank (the frame before ended with 2,048 tokens), 'first' is the
    # first frame that ends with a full bank and expands one that was not full
    print("weights arrangement frame arcs ARC_CYCLES per_1000 REPLACED DROPPED_FULL MOVED TOKEN_COUNT all_hit kind")
    for weights, arrangement, rows in results:
        for frame, arcs, cycles, replaced, dropped, moved, tokens, hits, first in rows:
            print(f"{weights} {arrangement} {frame} {arcs} {cycles} {1000 * arcs // cycles} {replaced} "
                  f"{dropped} {moved} {tokens} {'yes' if hits else 'no'} {'first' if first else 'steady'}")
    summarize(results, args.weights)


def rate(row):
    return 1000 * row[1] // row[2]


def summarize(results, weights_list):
    counted = [(w, a, r) for w, a, rows in results for r in rows if r[7]]
    print(f"summary: {len(results)} arrangements, {len(counted)} all-hit frames into a full bank")
    for weights in weights_list:
        for kind in ("steady", "first"):
            frames = [(a, r) for w, a, r in counted if w == weights and r[8] == (kind == "first")]
            if not frames:
                print(f"summary {weights} {kind}: no all-hit frame of this kind")
                continue
            arrangements = sorted({a for a, _ in frames})
            below = {a for a, r in frames if rate(r) < 990}
            worst_arrangement, worst = min(frames, key=lambda item: rate(item[1]))
            print(f"summary {weights} {kind}: {len(frames)} frames in {len(arrangements)} arrangements, "
                  f"{min(rate(r) for _, r in frames)} to {max(rate(r) for _, r in frames)} arcs per 1,000 cycles, "
                  f"{len(below)} arrangements with a frame below 990; the lowest: arrangement "
                  f"{weights}{worst_arrangement} frame {worst[0]}, {worst[1]} arcs in {worst[2]} cycles, "
                  f"REPLACED {worst[3]}, DROPPED_FULL {worst[4]}, MOVED {worst[5]}")
    steady = [r for _, _, r in counted if not r[8]]
    for low, high in ((0, 500), (500, 1000), (1000, 1500), (1500, 2000), (2000, 2500), (2500, 1 << 32)):
        frames = [r for r in steady if low <= r[3] < high]
        if frames:
            high_text = f"{high - 1}" if high < 1 << 32 else "up"
            mean = sum(rate(r) for r in frames) / len(frames)
            print(f"summary steady, REPLACED {low} to {high_text}: {len(frames)} frames, "
                  f"{min(rate(r) for r in frames)} to {max(rate(r) for r in frames)} arcs per 1,000 cycles, "
                  f"mean {mean:.1f}, {sum(1 for r in frames if rate(r) < 990)} below 990")

if __name__ == "__main__":
    try:
        main()
    except (ProbeError, subprocess.TimeoutExpired) as error:
        sys.exit(f"rate_probe: {error}")
