import argparse
import math
import random
import statistics
import sys
import time
from collections import deque
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pds_model import CONTEXTS, HASH_MASKS, ContextTable  # noqa: E402

LIVE_TARGETS = (64, 96, 120, 128)
STASH_SIZES = (32, 0)
KEY_BATCH = 1 << 16


# KEY STREAM

def hash_keys(keys):
    hashes = np.zeros(keys.shape, dtype=np.uint64)
    for bit, mask in enumerate(HASH_MASKS):
        folded = keys & np.uint64(mask)
        for shift in (32, 16, 8, 4, 2, 1):
            folded ^= folded >> np.uint64(shift)
        hashes |= (folded & np.uint64(1)) << np.uint64(bit)
    return hashes


def slice_keys(generator):
    """Yield (key, set0, set1) of random 48-bit keys that hash to slice 0."""
    while True:
        keys = generator.integers(0, 1 << 48, size=KEY_BATCH, dtype=np.uint64)
        hashes = hash_keys(keys)
        chosen = (hashes & np.uint64(3)) == 0
        keys = keys[chosen].tolist()
        set0 = ((hashes[chosen] >> np.uint64(2)) & np.uint64(0x7F)).tolist()
        set1 = ((hashes[chosen] >> np.uint64(9)) & np.uint64(0x7F)).tolist()
        yield from zip(keys, set0, set1)


# CHURN

def run_trial(job):
    """One slice under churn. Return (refused, counted, keys held summed)."""
    live_target, stash_entries, attempts, warmup, seed = job
    sequence = np.random.SeedSequence(seed)
    generator = np.random.default_rng(sequence)
    chooser = random.Random(int(sequence.generate_state(1)[0]))
    keys = slice_keys(generator)

    table = ContextTable(stash_entries=stash_entries)
    live = []
    closed = deque()
    attempt = 0
    counted = 0
    refused = 0
    held = 0
    while counted < attempts:
        if len(live) >= live_target:
            position = int(chooser.random() * len(live))
            live[position], live[-1] = live[-1], live[position]
            index = live.pop()
            table.close(index)
            closed.append(index)
            continue

        key, set0, set1 = next(keys)
        if table.lookup(key, set0, set1) is not None:
            continue
        index, cause = table.create(key, set0, set1)
        if cause == "index":
            # Refused for lack of an index: the oldest closed context is
            # reclaimed and the retransmitted open packet is tried again.
            table.remove(closed.popleft())
            index, cause = table.create(key, set0, set1)

        steady = attempt >= warmup and len(live) == live_target - 1
        attempt += 1
        if steady:
            counted += 1
            held += CONTEXTS - len(table.free_indices) - (index is not None)
            refused += index is None
        if index is not None:
            live.append(index)
    return refused, counted, held


# STATISTICS

def t_quantile(degrees):
    """Two-sided 95% quantile of Student's t, by the Cornish-Fisher expansion."""
    z = 1.959964
    return (z + (z ** 3 + z) / (4 * degrees)
            + (5 * z ** 5 + 16 * z ** 3 + 3 * z) / (96 * degrees ** 2)
            + (3 * z ** 7 + 19 * z ** 5 + 17 * z ** 3 - 15 * z) / (384 * degrees ** 3))


def summarize(results):
    rates = [refused / counted for refused, counted, _ in results]
    refused = sum(r for r, _, _ in results)
    counted = sum(c for _, c, _ in results)
    held = sum(h for _, _, h in results) / counted
    mean = refused / counted
    if refused == 0:
        return mean, 0.0, 3.0 / counted, held
    half = t_quantile(len(rates) - 1) * statistics.stdev(rates) / math.sqrt(len(rates))
    return mean, max(mean - half, 0.0), mean + half, held


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Refusal rate of new keys in one slice")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=32)
    parser.add_argument("--attempts", type=int, default=150000,
                        help="counted new keys per trial with the stash, a tenth without")
    parser.add_argument("--warmup", type=int, default=2000,
                        help="attempts per trial before counting starts")
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()

    start = time.monotonic()
    jobs = [(live, stash, arguments.attempts if stash else arguments.attempts // 10,
             arguments.warmup, [arguments.seed, live, stash, trial])
            for live in LIVE_TARGETS for stash in STASH_SIZES
            for trial in range(arguments.trials)]
    with ProcessPoolExecutor(max_workers=arguments.workers) as pool:
        outcomes = list(pool.map(run_trial, jobs, chunksize=1))

    table = {}
    for job, outcome in zip(jobs, outcomes):
        table.setdefault((job[0], job[1]), []).append(outcome)

    print("New keys refused for lack of a slot (TABLE_FULL), one slice of 128 contexts")
    print(f"seed {arguments.seed}, {arguments.trials} trials per cell, each counting "
          f"{arguments.attempts} new keys (stash 32) or {arguments.attempts // 10} (stash 0) "
          f"after {arguments.warmup} warm-up keys")
    print("rate per 10,000 new keys, 95% interval over the trials in brackets")
    print()
    print(f"{'live':>4}  {'held':>5}  {'stash 32':<22}  {'stash 0':<22}")
    for live in LIVE_TARGETS:
        cells = []
        for stash in STASH_SIZES:
            mean, low, high, held_here = summarize(table[(live, stash)])
            cells.append(f"{mean * 1e4:7.2f} [{low * 1e4:.2f}, {high * 1e4:.2f}]")
            if stash == STASH_SIZES[0]:
                held = held_here
        print(f"{live:>4}  {held:5.1f}  {cells[0]:<22}  {cells[1]:<22}")
    print()
    print("live: open contexts once the new key is in; held: keys in the ways and stash")
    print("(open and closed) when the new key is tried, mean over counted keys, stash 32")
    print(f"run time {time.monotonic() - start:.0f} s with {arguments.workers} workers",
          file=sys.stderr)


if __name__ == "__main__":
    main()
