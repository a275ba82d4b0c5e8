"""Prints the model's figures for the design documents."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import loimaa_model as lm  # noqa: E402

BLOCK = 64


def decibels(ratio):
    return 10 * np.log10(ratio)


def residual_db(session, start, end):
    """Residual echo power over [start, end) against the uncancelled echo there."""
    residual = session.outputs()[start:end] - session.extras["other"][start:end]
    echo = session.extras["echo"][start:end]
    return decibels(np.mean(np.abs(residual) ** 2) / np.mean(np.abs(echo) ** 2))


def blocks_around(session, sample, before=4, after=12):
    first = sample - before * BLOCK
    last = min(sample + after * BLOCK, session.received)
    return [(start, residual_db(session, start, start + BLOCK))
            for start in range(first, last - BLOCK + 1, BLOCK)]


def wraps_of(session):
    return [(event[0], event[2]) for event in session.model.events if event[1] == "wrap"]


def print_blocks(title, session, limit=None):
    wraps = wraps_of(session)
    print(f"{title}: {len(wraps)} wraps")
    for sample, step in wraps[:limit]:
        first = residual_db(session, sample, sample + 16)
        print(f"  wrap {step:+d} at sample {sample}, first 16 samples after it {first:5.1f} dB")
        row = blocks_around(session, sample)
        print("    from " + " ".join(f"{start - sample:+5d}" for start, _ in row))
        print("    dB   " + " ".join(f"{value:5.1f}" for _, value in row))


def workload():
    session = gen_cases.build("workload")
    settle = session.extras["settle"]
    print("Workload residual echo (dB against the uncancelled echo)")
    for start in range(0, session.received, 1000):
        print(f"  samples {start:5d}-{start + 999:5d}: {residual_db(session, start, start + 1000):6.1f}")
    print(f"  after convergence ({settle} on): {residual_db(session, settle, session.received):6.1f}")


def wrap_rule():
    taps = lm.DEFAULT_DENSE_TAPS
    kept = gen_cases.wraps_session(taps)
    shifted = gen_cases.wraps_session(taps, name="wraps_shifted", shift_weights_at_wrap=True)
    print("DR-5 residual per 64 samples around each wrap (dB against the uncancelled echo)")
    print_blocks(" weights keep their taps (specified)", kept)
    print_blocks(" weights shift one tap at a wrap (rejected)", shifted, limit=2)


def side_offsets():
    taps = lm.DEFAULT_DENSE_TAPS
    sessions = {
        "compensated": gen_cases.wraps_session(taps),
        "uncompensated": gen_cases.wraps_session(taps, name="wraps_fixed", compensate_side_offsets=False),
    }
    print("Review case 2: residual after a wrap with side echoes at 170 and 80")
    for label, session in sessions.items():
        for sample, step in wraps_of(session):
            before = residual_db(session, sample - 1024, sample)
            after = residual_db(session, sample + 256, sample + 1280)
            print(f"  {label:13s} wrap {step:+d} at {sample}: {before:6.1f} before, {after:6.1f} after")


def centre_tap():
    taps = lm.DEFAULT_DENSE_TAPS
    centre = taps // 2
    delay = 100 + centre
    rng = np.random.default_rng(111)
    samples = 6000
    ref_i, ref_q, ref = gen_cases.reference(rng, samples)
    echo = 0.35 * np.exp(0.9j) * gen_cases.delayed(ref, float(delay))
    rx_i, rx_q, other = gen_cases.received(rng, echo)
    print(f"Review case 1: converged residual for an echo at {delay} with the bulk delay at 100")
    for label, frac in ((f"tap {centre - 0.5}, fraction 128", 128), (f"centre tap {centre}, fraction 0", 0)):
        session = gen_cases.Session("centre", ref_i, ref_q, rx_i, rx_q, 0, taps)
        session.extras.update(echo=echo, other=other)
        session.write(lm.ADDR_STEP, 2 | 4 << 8)
        session.write(lm.ADDR_DELAY, gen_cases.delay_word(100, frac))
        session.write(lm.ADDR_CTRL, lm.CANCEL_EN | lm.ADAPT_EN)
        session.stream(samples)
        print(f"  {label:25s}: {residual_db(session, 3000, samples):6.1f} dB")


def peak_heights():
    session = gen_cases.build("corr_echoes")
    reports = session.model.reports
    highest = max(report["magnitude"] for report in reports)
    print("DR-3 correlation peaks, one segment each")
    for delay, report in zip(session.extras["delays"], reports):
        height = 20 * np.log10(report["magnitude"] / highest)
        print(f"  echo at {delay:3d}: peak at {report['delay']:3d}, "
              f"magnitude {report['magnitude']:5d}, {height:5.2f} dB")
    spread = 20 * np.log10(highest / min(report["magnitude"] for report in reports))
    print(f"  spread {spread:.2f} dB")


def main():
    workload()
    print()
    wrap_rule()
    print()
    centre_tap()
    print()
    side_offsets()
    print()
    peak_heights()


if __name__ == "__main__":
    main()
