#!/usr/bin/env python3
"""Self-checks of the reference model on cases worked by hand."""

import sys
import traceback
from pathlib import Path

sys.path.append(str(Path(__file__).resolve().parent))

from shama3df_model import (  # noqa: E402
    ARC_CORRECTION, DRIFT_Z, GAIN, STEREO, SUPERLAYERS, WIRE_PITCH, Candidate, Constants,
    FitCoefficients, Segment, derived_geometry, fit_coefficients, fit_event, interpolate, line_fit,
    t0_step, table_address, table_word, unpack_result,
)
import gen_cases  # noqa: E402


def flat_word(bin_index):
    return table_word(40 * bin_index, 40 * bin_index, 40 * 256)


def flat_table(s, bin_index, iteration, lane):
    return flat_word(bin_index)


def realistic_table(s, bin_index, iteration, lane):
    return REALISTIC[s][bin_index]


REALISTIC = gen_cases.tables(gen_cases.DRIFT)


def test_geometry_constants():
    for s in range(SUPERLAYERS):
        assert derived_geometry(s) == (WIRE_PITCH[s], GAIN[s], DRIFT_Z[s], ARC_CORRECTION[s]), s


def test_worked_example():
    segments = tuple(Segment(1, 1, 0, 10) if not STEREO[s] else Segment() for s in range(SUPERLAYERS))
    track = Candidate(0, 0, segments)
    fit = fit_event([track], Constants(t0_init=0), 3, flat_table)

    # residuals of -400 um give a step of 640 (10 ns), then steps of 0
    d, velocity = interpolate(flat_word(10), 1, 0, False)
    assert (d, velocity) == (400, 10240)
    assert fit.t0 == [0, 640, 640, 640]
    fields = unpack_result(fit.words[0])
    assert fields.t0 == 40
    assert fields.last == 1 and fields.singular == 1 and fields.no_axial == 0


def test_step_sign():
    # T0 too low by e: every residual is -v * e, and the step must be +e
    velocity = 40 * 256
    e = 5 * 64
    residual = -velocity * e // 2**14
    step, clipped = t0_step(5 * residual * velocity, 5 * velocity * velocity)
    assert step == e and not clipped
    step, _ = t0_step(-5 * residual * velocity, 5 * velocity * velocity)
    assert step == -e

    # the same through a whole event
    rng = gen_cases.random.Random(7)
    track = gen_cases.random_track(rng)
    late = gen_cases.candidate(track, 6.0, rng, noise=0.0)
    early = gen_cases.candidate(track, -6.0, rng, noise=0.0)
    assert fit_event([late], Constants(), 3, realistic_table).t0[1] > 0
    assert fit_event([early], Constants(), 3, realistic_table).t0[1] < 0


def test_t0_error_shrinks():
    # review case R1: T0 errors of +10 and -10 ns shrink in every iteration,
    # down to the 1 ns resolution of the drift times. Events with a drift time
    # stuck at 0 are left out, because such a hit no longer moves with T0.
    rng = gen_cases.random.Random(11)
    for offset in (10.0, -10.0):
        events = 0
        while events < 20:
            tracks = [gen_cases.random_track(rng) for _ in range(6)]
            candidates = [gen_cases.candidate(track, offset, rng, noise=0.0) for track in tracks]
            if any(segment.drift == 0 for value in candidates for segment in value.segments):
                continue
            events += 1
            fit = fit_event(candidates, Constants(), 6, realistic_table)
            errors = [abs(t0 - round(offset * 64)) for t0 in fit.t0]
            for before, after in zip(errors, errors[1:]):
                assert after < before or after <= 32, (offset, fit.t0)
            assert errors[-1] <= 32, (offset, fit.t0)


def test_equal_sums_different_spread():
    # review case R2: equal weighted sums of z and of s * z, different spread
    arcs = [355, 566, 778, 990]
    weights = [16, 16, 16, 16]
    first = [1000, 1100, 1200, 1300]
    change = [arcs[2] - arcs[1], arcs[0] - arcs[2], arcs[1] - arcs[0], 0]
    second = [z + dz for z, dz in zip(first, change)]
    assert sum(w * z for w, z in zip(weights, first)) == sum(w * z for w, z in zip(weights, second))
    assert sum(w * s * z for w, s, z in zip(weights, arcs, first)) == sum(
        w * s * z for w, s, z in zip(weights, arcs, second))

    coefficients = fit_coefficients(arcs, weights, 4)
    line_first = line_fit(first, arcs, weights, coefficients, 4, 0)
    line_second = line_fit(second, arcs, weights, coefficients, 4, 0)
    assert (line_first.z0, line_first.cot) == (line_second.z0, line_second.cot)
    assert line_second.chi2 > line_first.chi2 + 1000


def test_corrected_time_clipping():
    # review case R11: t is clipped before it is split into bin and fraction
    cases = {
        -16: (0, 0, True),          # -0.25 ns
        0: (0, 0, False),           # 0 ns
        32736: (511, 32, False),    # 511.5 ns
        32768: (511, 63, True),     # 512.0 ns
        32998: (511, 63, True),     # 515.6 ns
    }
    for t, expected in cases.items():
        drift, t0 = (511, 32704 - t) if t > 64 else (0, -t)
        assert table_address(drift, t0) == expected, t

    # a clipped hit enters the T0 sums with v = 0
    word = table_word(100, 120, 9000)
    assert interpolate(word, 0, 0, True) == (100, 0)
    assert interpolate(word, 1, 32, False) == (120 + (9000 * 32 + 2**13) // 2**14, 9000)
    segments = tuple(Segment(1, 0, 0, 0) if s in (0, 4) else Segment() for s in range(SUPERLAYERS))
    fit = fit_event([Candidate(0, 0, segments)], Constants(t0_init=16), 3, flat_table)
    fields = unpack_result(fit.words[0])
    assert fit.t0 == [16, 16, 16, 16] and fields.no_axial == 1 and fields.hit_saturated == 1


def float_chi2(zs, arcs, weights, pseudo_weight, pseudo_z):
    points = list(zip(arcs, zs, weights)) + [(0.0, pseudo_z, pseudo_weight)]
    sum_w = sum(w for _, _, w in points)
    sum_s = sum(w * s for s, _, w in points)
    sum_ss = sum(w * s * s for s, _, w in points)
    sum_z = sum(w * z for _, z, w in points)
    sum_sz = sum(w * s * z for s, z, w in points)
    det = sum_w * sum_ss - sum_s * sum_s
    z0 = (sum_ss * sum_z - sum_s * sum_sz) / det
    slope = (sum_w * sum_sz - sum_s * sum_z) / det
    return sum(w * (z - z0 - slope * s) ** 2 for s, z, w in points), z0, slope


def test_straight_track_chi2():
    # four stereo hits on a line, against a floating-point fit of the same values
    arcs = [356, 567, 779, 991]
    for weights, pseudo_weight, pseudo_z, slope, noise in (
            ([16, 16, 16, 16], 0, 0, 1.3, (0, 0, 0, 0)),
            ([10, 12, 14, 16], 2, 300, 0.85, (0, 0, 0, 0)),
            ([10, 12, 14, 16], 2, 300, 0.85, (3, -5, 4, -2)),
            ([40, 40, 40, 40], 9, -120, -2.2, (-7, 9, -8, 6))):
        zs = [round(pseudo_z + slope * s) + dz for s, dz in zip(arcs, noise)]
        coefficients = fit_coefficients(arcs, weights, pseudo_weight)
        line = line_fit(zs, arcs, weights, coefficients, pseudo_weight, pseudo_z)
        reference, z0, cot = float_chi2(zs, arcs, weights, pseudo_weight, pseudo_z)
        assert abs(line.z0 - z0) <= 1
        assert abs(line.cot / 2**16 - cot / 16) <= 2**-14

        # z0 and cot are rounded, which moves each residual by at most 1.5 u
        residuals = [abs(z - z0 - cot * s) for z, s in zip(zs, arcs)]
        bound = sum(w * (3 * e + 2.25) for w, e in zip(weights, residuals))
        bound += pseudo_weight * (3 * abs(pseudo_z - z0) + 2.25)
        assert abs(line.chi2 - reference) <= bound, (line.chi2, reference, bound)
        if noise == (0, 0, 0, 0):
            assert line.chi2 <= 2 * sum(weights) + pseudo_weight


def test_singular_record():
    assert fit_coefficients([], [], 4) == FitCoefficients(True)
    assert fit_coefficients([500], [16], 0) == FitCoefficients(True)
    assert not fit_coefficients([500], [16], 1).singular


def main():
    failures = 0
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception:
            failures += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
