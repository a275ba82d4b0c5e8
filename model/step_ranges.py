"""Legal ranges of the STEP register's dense and side exponents at every size, from runs of the model."""

import argparse
import concurrent.futures
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import loimaa_model  # noqa: E402

COMMAND = "python3 model/step_ranges.py --jobs 4 > runs/step_ranges.txt"
SIZES = range(6, 11)
DENSE_STEPS = range(1, 10)
SIDE_STEPS = range(2, 9)
DRIFT_SEEDS = (1212, 7, 8, 11, 12, 13, 14, 15, 16, 17, 18, 19)
WRAPS_SEEDS = (606, 1, 2, 3, 4, 5)
SIDE_SEEDS = (303, 304, 305)
CHUNK = 256
SETTLE_ERROR = 0.1
ROUND = 5 * loimaa_model.PERIOD
RUN = loimaa_model.CANCEL_EN | loimaa_model.ADAPT_EN


def drift_run(taps, dense, seed):
    """Worst tracker lag on an echo drifting two samples up and back at full rate, and the follow rule's misses."""
    session = gen_cases.drift_session(taps, seed, dense | 4 << 8)
    path = session.extras["path"]
    model = session.model
    tracked = np.array(model.trace_delay) + np.array(model.trace_frac) / 256 + taps // 2
    after = slice(session.extras["hold"], len(path))
    lag = np.max(np.abs(path[after] - tracked[after]))
    return float(lag), len(gen_cases.follow_misses(session.commands))


def wraps_run(taps, dense, seed):
    """Whether the tracker moves with both drifts of the wraps stimulus, up 50/256 and down 120/256."""
    session = gen_cases.wraps_session(taps, seed=seed, step=dense | 4 << 8)
    model = session.model
    tracked = np.array(model.trace_delay) + np.array(model.trace_frac) / 256 + taps // 2
    # 1,500 samples to catch up after the up drift, 1,000 after the down drift
    samples = len(tracked)
    moved_up = tracked[7000 - 1] - tracked[1500 - 1]
    moved_down = tracked[samples - 1] - tracked[7000 - 1]
    return bool(moved_up > 0 and moved_down < 0)


def side_run(taps, side, seed):
    """The sample from which both side weights stay within 10% of their echoes, and the residual once settled."""
    generator = np.random.default_rng(seed)
    lead = 1
    samples = 61440
    bulk = 120
    reference_i, reference_q, reference = gen_cases.reference(generator, samples + lead)
    main_echo = 0.35 * np.exp(2.0j) * gen_cases.delayed(reference, bulk + taps // 2 + 0.3)
    side_echoes = 0.15j * gen_cases.delayed(reference, bulk + 50) + 0.07 * gen_cases.delayed(reference, bulk - 40)
    echo = (main_echo + side_echoes)[:samples]
    received_i, received_q, other = gen_cases.received(generator, echo)
    session = gen_cases.Session("side", reference_i, reference_q, received_i, received_q, lead, taps)

    session.write(loimaa_model.ADDR_STEP, 4 | side << 8)
    session.write(loimaa_model.ADDR_DELAY, gen_cases.delay_word(bulk, 0))
    session.write(loimaa_model.ADDR_SIDE + 0, gen_cases.side(50))
    session.write(loimaa_model.ADDR_SIDE + 1, gen_cases.side(-40))
    session.write(loimaa_model.ADDR_CTRL, RUN)
    targets = (0.15j * 2 ** 22, 0.07 * 2 ** 22)
    errors = []
    while session.count < samples:
        session.stream(CHUNK)
        worst = 0
        for tap, target in enumerate(targets):
            weight_i = loimaa_model.signed(session.model.read(loimaa_model.ADDR_WSIDE + 2 * tap), 32)
            weight_q = loimaa_model.signed(session.model.read(loimaa_model.ADDR_WSIDE + 2 * tap + 1), 32)
            worst = max(worst, abs(weight_i + 1j * weight_q - target) / abs(target))
        errors.append((session.count, worst))

    settled = None
    for count, error in reversed(errors):
        if error >= SETTLE_ERROR:
            break
        settled = count
    tail = slice(samples // 2, samples)
    residual = session.outputs()[tail] - other[tail]
    decibels = 10 * np.log10(np.mean(np.abs(residual) ** 2) / np.mean(np.abs(echo[tail]) ** 2))
    return settled, float(decibels)


RUNS = {"drift": drift_run, "wraps": wraps_run, "side": side_run}


def planned_runs():
    runs = []
    for taps in SIZES:
        runs += [("drift", taps, dense, seed) for dense in DENSE_STEPS for seed in DRIFT_SEEDS]
        runs += [("side", taps, side, seed) for side in SIDE_STEPS for seed in SIDE_SEEDS]
        runs += [("wraps", taps, dense, seed) for dense in DENSE_STEPS for seed in WRAPS_SEEDS]
    return runs


def run_all(runs, jobs):
    results = {}
    failures = []
    with concurrent.futures.ProcessPoolExecutor(jobs) as pool:
        futures = {pool.submit(RUNS[kind], taps, step, seed): (kind, taps, step, seed)
                   for kind, taps, step, seed in runs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Exception as error:
                failures.append(f"{' '.join(map(str, futures[future]))}: {error!r}")
    missing = [run for run in runs if run not in results]
    for failure in failures:
        print(f"step_ranges: run failed: {failure}", file=sys.stderr)
    if failures or missing:
        sys.exit(f"step_ranges: {len(failures)} runs failed, {len(missing)} of {len(runs)} without a result")
    return results


def spans(values):
    """3, 4, 5, 7 reads '3 to 5, 7'."""
    groups = []
    for value in values:
        if groups and value == groups[-1][-1] + 1:
            groups[-1].append(value)
        else:
            groups.append([value])
    return ", ".join(f"{group[0]} to {group[-1]}" if len(group) > 1 else str(group[0])
                     for group in groups) or "none"


def table(title, steps, cell):
    print(title)
    print("taps " + "".join(f"{step:>8}" for step in steps))
    for taps in SIZES:
        print(f"{taps:4} " + "".join(f"{cell(taps, step):>8}" for step in steps))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="model runs at a time (default 4)")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be at least 1")

    results = run_all(planned_runs(), args.jobs)

    def drift(taps, dense):
        return [results["drift", taps, dense, seed] for seed in DRIFT_SEEDS]

    def against(taps, dense):
        return sum(not results["wraps", taps, dense, seed] for seed in WRAPS_SEEDS)

    def side(taps, step):
        return [results["side", taps, step, seed] for seed in SIDE_SEEDS]

    def lagging(taps, dense):
        return sum(lag > 1 for lag, _ in drift(taps, dense))

    def missing_follow(taps, dense):
        return sum(misses > 0 for _, misses in drift(taps, dense))

    def settled(taps, step):
        samples = [settle for settle, _ in side(taps, step)]
        return None if None in samples else max(samples)

    def dense_legal(taps, dense):
        return not lagging(taps, dense) and not against(taps, dense) and not missing_follow(taps, dense)

    def side_legal(taps, step):
        return settled(taps, step) is not None and settled(taps, step) <= ROUND

    print(f"Generated by model/step_ranges.py ({COMMAND}); not edited by hand.")
    print()
    print("Dense exponent, side exponent 4. Drift runs: an echo drifting two samples up and back at the")
    print(f"tracker's full rate, seeds {' '.join(map(str, DRIFT_SEEDS))}. Wraps runs: the wraps case's")
    print(f"stimulus, drifting up 50/256 and down 120/256, TRACK 4, seeds {' '.join(map(str, WRAPS_SEEDS))}.")
    print("Legal at a size when no drift run lags more than one sample after the first hold, no drift run")
    print("misses the bench's follow rule (gen_cases.follow_misses) and no wraps run moves against a drift.")
    print()
    table("Drift runs: worst lag in samples, highest over the seeds", DENSE_STEPS,
          lambda taps, dense: f"{max(lag for lag, _ in drift(taps, dense)):.2f}")
    table(f"Drift runs lagging more than one sample, of {len(DRIFT_SEEDS)}", DENSE_STEPS, lagging)
    table(f"Drift runs missing the follow rule, of {len(DRIFT_SEEDS)}", DENSE_STEPS, missing_follow)
    table(f"Wraps runs moving against a drift, of {len(WRAPS_SEEDS)}", DENSE_STEPS, against)

    print("Side exponent, dense exponent 4: a main echo and side echoes at +50 and -40, no tracking,")
    print(f"seeds {' '.join(map(str, SIDE_SEEDS))}. Legal at a size when at every seed both side weights are within")
    print(f"{SETTLE_ERROR:.0%} of their echoes from sample {ROUND} on (one correlator round at four segments).")
    print()
    table(f"Side runs: sample from which both side weights stay within {SETTLE_ERROR:.0%}, latest over the seeds",
          SIDE_STEPS, lambda taps, step: "never" if settled(taps, step) is None else settled(taps, step))
    table("Side runs: residual echo over the second half in dB, highest over the seeds", SIDE_STEPS,
          lambda taps, step: f"{max(decibels for _, decibels in side(taps, step)):.1f}")

    print(f"Legal exponents (dense run {DENSE_STEPS[0]} to {DENSE_STEPS[-1]}, side {SIDE_STEPS[0]} to {SIDE_STEPS[-1]})")
    print("taps  dense           side")
    for taps in SIZES:
        dense = spans([step for step in DENSE_STEPS if dense_legal(taps, step)])
        sides = spans([step for step in SIDE_STEPS if side_legal(taps, step)])
        print(f"{taps:4}  {dense:15} {sides}")


if __name__ == "__main__":
    main()
