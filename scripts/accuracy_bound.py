#!/usr/bin/env python3
import argparse
import math
import sys
import time

import numpy

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
TURN = 2.0 ** 32
FULL_SCALE = 32767.0
HALF_SCALE = 16383.5
SETTLE_THRESHOLD = 0x0040_0000
SETTLE_COUNT = 8
RESUME = 21
RELOAD = 16
MINIMUM_DWELL = 64
BIN = 2.0 ** -11
VISITS = 4

SETTINGS = {
    "base": {"kp_shift": 2, "ki_shift": 12, "lengths": [0], "factor": 0.02},
    "gear": {"kp_shift": 4, "ki_shift": 12, "lengths": list(range(8, 32)), "factor": 0.07},
}

# table as software loads it: 256 words of the first quadrant at bin midpoints
TABLE_ANGLES = 2.0 * math.pi * (numpy.arange(256) + 0.5) / 1024.0
TABLE_COSINE = numpy.round(FULL_SCALE * numpy.cos(TABLE_ANGLES)).astype(numpy.int64)
TABLE_SINE = numpy.round(FULL_SCALE * numpy.sin(TABLE_ANGLES)).astype(numpy.int64)
UNFOLDED_COSINE = numpy.concatenate([TABLE_COSINE, -TABLE_SINE, -TABLE_COSINE, TABLE_SINE])
UNFOLDED_SINE = numpy.concatenate([TABLE_SINE, TABLE_COSINE, -TABLE_SINE, -TABLE_COSINE])

R_TABLE = numpy.array([round(512.0 / (math.pi * (1.0 + (m + 0.5) / 32.0))) for m in range(32)], dtype=numpy.int64)


def signed32(value):
    return ((value + (1 << 31)) & MASK32) - (1 << 31)


def signed40(value):
    return ((value + (1 << 39)) & MASK40) - (1 << 39)


def product32(word, count):
    # word * count modulo 2^32 in int64 without overflow
    low = word * (count & 0xFFFF)
    high = (word * (count >> 16)) & 0xFFFF
    return (low + (high << 16)) & MASK32


def wrap_turn(value):
    return value - numpy.floor(value + 0.5)


def detect(phase, sample_i, sample_q):
    index = phase >> 22
    cosine = UNFOLDED_COSINE[index]
    sine = UNFOLDED_SINE[index]
    in_phase = signed32(sample_i * cosine + sample_q * sine)
    quadrature = signed32(sample_q * cosine - sample_i * sine)
    d = numpy.where(in_phase >= 0, quadrature,
                    numpy.where(quadrature >= 0, quadrature - in_phase, quadrature + in_phase))
    return signed32(d >> 1), in_phase


def store_residual(error, in_phase, phase_then, phase_now, word):
    valid = (in_phase >= 1 << 27) & (in_phase < 1 << 31)
    clipped = numpy.clip(in_phase, 1 << 27, (1 << 31) - 1)
    lead = 27 + (clipped >= 1 << 28).astype(numpy.int64) + (clipped >= 1 << 29) + (clipped >= 1 << 30)
    mantissa = (clipped >> (lead - 5)) & 31
    estimate = numpy.clip(error >> 12, -2048, 2047) * R_TABLE[mantissa] * (1 << (35 - lead))
    residual = (((phase_then >> 22) << 22) + (1 << 21) + estimate + 5 * word - phase_now) & MASK32
    return numpy.where(valid, residual, 0), valid, ((error >> 12) > 2047) | ((error >> 12) < -2048)


def visit(word, amplitude, theta, store, hop_count, dwell, kp_shift, ki_shift, gear_length):
    # one dwell of a state on every case at once, from the hop's action cycle h to its close h + dwell
    cases = word.shape[0]
    phase = ((store & ~1) + product32(word, (hop_count + RELOAD) & MASK32)) & MASK32
    integrator = numpy.zeros(cases, dtype=numpy.int64)
    offset = numpy.zeros(cases, dtype=numpy.int64)
    run = numpy.zeros(cases, dtype=numpy.int64)
    settled = numpy.zeros(cases, dtype=bool)
    errors = numpy.zeros((8, cases), dtype=numpy.int64)
    in_phases = numpy.zeros((8, cases), dtype=numpy.int64)
    phases = numpy.zeros((8, cases), dtype=numpy.int64)
    closed_offset = numpy.zeros(cases, dtype=numpy.int64)
    closed_settled = numpy.zeros(cases, dtype=bool)
    candidate = numpy.zeros(cases, dtype=numpy.int64)
    applicable = numpy.zeros(cases, dtype=bool)
    clipped = numpy.zeros(cases, dtype=bool)
    advance = numpy.zeros(cases, dtype=numpy.int64)
    clamped = numpy.zeros(cases, dtype=bool)

    for cycle in range(RELOAD + 1, int(dwell.max()) + 1):
        closing = dwell == cycle
        if closing.any():
            closed_offset = numpy.where(closing, offset, closed_offset)
            closed_settled = numpy.where(closing, settled, closed_settled)
            kept = numpy.where(applicable, candidate, offset & MASK32)
            advance = numpy.where(closing, kept, advance)
            clamped = numpy.where(closing, clipped & applicable & settled, clamped)

        # sample at the pins in this cycle, derotated by this cycle's phase
        count = (hop_count + 1 + cycle) & MASK32
        angle = 2.0 * math.pi * (product32(word, count) / TURN + theta)
        sample_i = numpy.round(amplitude * numpy.cos(angle)).astype(numpy.int64)
        sample_q = numpy.round(amplitude * numpy.sin(angle)).astype(numpy.int64)
        slot = cycle % 8
        errors[slot], in_phases[slot] = detect(phase, sample_i, sample_q)
        phases[slot] = phase

        if cycle < RESUME:
            phase = (phase + word) & MASK32
            continue

        # pi update with e(k-4), and the store candidate O + r from the sample of the update before
        then = (cycle - 5) % 8
        value, valid, clip = store_residual(errors[then], in_phases[then], phases[then], phase, word)
        used = errors[(cycle - 4) % 8]
        candidate = ((offset & MASK32) + value) & MASK32
        applicable = valid
        clipped = clip
        proportional = used >> kp_shift
        boosted = (cycle - RESUME) < gear_length
        proportional = numpy.where(boosted, signed32(proportional << 2), proportional)
        integral = used >> ki_shift
        update = signed32(integrator + integral + proportional)
        integrator = signed32(integrator + integral)
        offset = signed40(offset + update)
        phase = (phase + word + update) & MASK32

        inside = numpy.abs(used) <= SETTLE_THRESHOLD
        run = numpy.where(inside, numpy.minimum(run + 1, 63), 0)
        settled = inside & (run >= SETTLE_COUNT)

    written = ((store & ~1) + advance) & MASK32
    written = (written & ~1) | 1
    new_store = numpy.where(closed_settled, written, store)
    return signed32(closed_offset & MASK32) / TURN, closed_settled, new_store, clamped


def frequency_words(random, count):
    kinds = random.integers(0, 8, count)
    bins = random.integers(0, 1024, count)
    near = random.integers(-3, 4, count)
    words = random.integers(0, 1 << 32, count, dtype=numpy.int64)
    words = numpy.where(kinds == 1, bins * (1 << 22) + near, words)
    words = numpy.where(kinds == 2, random.integers(0, 2048, count) * (1 << 21) + near, words)
    words = numpy.where(kinds == 3, bins * (1 << 22) + random.integers(-4096, 4097, count), words)
    # bin fractions whose sawtooth period (2 to 80 samples) meets the loop's ringing
    period = random.uniform(2.0, 80.0, count)
    words = numpy.where(kinds == 4, bins * (1 << 22) + numpy.round((1 << 22) / period).astype(numpy.int64), words)
    words = numpy.where(kinds == 5, bins * (1 << 22) - numpy.round((1 << 22) / period).astype(numpy.int64), words)
    words = numpy.where(kinds == 6, 0xBF02_EC4F + random.integers(-64, 65, count), words)
    words = numpy.where((kinds == 7) & (random.random(count) < 0.5), 0xBF02_EC4F, words)
    return words & MASK32


def return_errors(random, count):
    kinds = random.integers(0, 5, count)
    sign = numpy.where(random.random(count) < 0.5, -1.0, 1.0)
    small = sign * 10.0 ** random.uniform(-5.0, -2.0, count)
    large = random.uniform(-0.15, 0.15, count)
    delta = numpy.where(kinds == 0, 0.0, numpy.where(kinds == 1, small, large))
    return numpy.where(kinds == 4, sign * 0.15, delta)


def dwells(random, count, longest):
    short = numpy.where(random.random(count) < 0.5, MINIMUM_DWELL, random.integers(MINIMUM_DWELL, 129, count))
    if longest <= 128:
        return short
    return numpy.where(random.random(count) < 0.3, MINIMUM_DWELL, random.integers(MINIMUM_DWELL, longest + 1, count))


def simulate(setting, count, seed, longest):
    random = numpy.random.default_rng(seed)
    word = frequency_words(random, count)
    amplitude = random.uniform(HALF_SCALE, FULL_SCALE, count)
    ends = random.random(count)
    amplitude = numpy.where(ends < 0.1, HALF_SCALE, numpy.where(ends < 0.2, FULL_SCALE, amplitude))
    amplitude = numpy.where(word == 0xBF02_EC4F, numpy.where(ends < 0.5, 0.995 * FULL_SCALE, amplitude), amplitude)
    lengths = numpy.array(setting["lengths"])
    gear_length = lengths[random.integers(0, len(lengths), count)]

    theta = random.random(count)
    store = numpy.zeros(count, dtype=numpy.int64)
    settled_theta = numpy.full(count, numpy.nan)
    records = []
    for number in range(VISITS):
        if number:
            theta = theta + return_errors(random, count)
        hop_count = random.integers(0, 1 << 32, count, dtype=numpy.int64)
        dwell = numpy.maximum(dwells(random, count, longest), 512) if number == 0 else dwells(random, count, longest)
        first = (store & 1) == 0
        error, settled, store, clamped = visit(word, amplitude, theta, store, hop_count, dwell,
                                               setting["kp_shift"], setting["ki_shift"], gear_length)
        judged = settled & ~first
        true = wrap_turn(theta - settled_theta)
        deviation = numpy.abs(wrap_turn(error - true))
        records.append((judged, true, deviation, word, amplitude, dwell, gear_length, clamped))
        settled_theta = numpy.where(settled, theta, settled_theta)

    judged, true, deviation, word, amplitude, dwell, gear_length, clamped = (
        numpy.concatenate([numpy.broadcast_to(r[i], (count,)) for r in records]) for i in range(8))
    return {"judged": judged, "true": numpy.where(judged, true, 0.0), "deviation": deviation, "word": word,
            "amplitude": amplitude, "dwell": dwell, "gear_length": gear_length, "clamped": clamped}


# linearized loop: x is the tone's phase less the loop's, in turns, sample by sample from the reload. Update k
# uses sample k and moves x from sample k + 5 on, and the close after N updates sees x(N + 4).
def loop_gains(kp_shift, ki_shift, scale):
    return scale * math.pi * 2.0 ** -kp_shift, scale * math.pi * 2.0 ** -ki_shift


def impulse_responses(kp_shift, ki_shift, windows, starts, scales, steps, entry):
    # x after a unit disturbance in update `start` of a dwell with gear window `window`, on the sample's angle,
    # on the proportional term or on the integral term (both in turns): rows are samples, columns are lanes
    proportional, integral = loop_gains(kp_shift, ki_shift, scales)
    x = numpy.zeros((steps + 5, len(scales)))
    integrator = numpy.zeros(len(scales))
    for k in range(steps):
        factor = numpy.where(k < windows, 4.0, 1.0)
        pulse = (starts == k).astype(float)
        seen = x[k] + (pulse if entry == "angle" else 0.0)
        integrator = integrator + integral * seen + (pulse if entry == "integral" else 0.0)
        x[k + 5] = x[k + 4] - integrator - factor * proportional * seen - (pulse if entry == "proportional" else 0.0)
    return x


def worst_gains(kp_shift, ki_shift, lengths, scales, steps, entry="angle"):
    # sup over dwells of N = 43 to `steps` updates of sum_j |dx(N + 4) / d(disturbance j)| and of
    # sum_j |d(x(N - 1) - x(N)) / d(disturbance j)|. After the window the response is time invariant, so one
    # pulse at update 0 serves every later one, and the window's own updates are run one by one.
    pairs = [(length, j) for length in lengths for j in range(length)] + [(0, 0)]
    windows = numpy.repeat([p[0] for p in pairs], len(scales))
    starts = numpy.repeat([p[1] for p in pairs], len(scales))
    x = impulse_responses(kp_shift, ki_shift, windows, starts, numpy.tile(scales, len(pairs)), steps, entry)
    x = x.reshape(steps + 5, len(pairs), len(scales))
    plain = x[:, -1, :]
    difference = numpy.vstack([numpy.zeros((1, len(scales))), plain[:-1] - plain[1:]])
    cumulative = numpy.cumsum(numpy.abs(plain), axis=0)
    cumulative_difference = numpy.cumsum(numpy.abs(difference), axis=0)
    updates = numpy.arange(43, steps + 1)
    worst = numpy.zeros(len(scales))
    worst_step = numpy.zeros(len(scales))
    for length in lengths:
        chosen = [i for i, p in enumerate(pairs) if p[0] == length and length > 0]
        early = numpy.abs(x[updates + 4][:, chosen, :]).sum(axis=1) if chosen else 0.0
        early_step = numpy.abs(x[updates - 1][:, chosen, :] - x[updates][:, chosen, :]).sum(axis=1) if chosen else 0.0
        worst = numpy.maximum(worst, (cumulative[updates + 4 - length] + early).max(axis=0))
        worst_step = numpy.maximum(worst_step, (cumulative_difference[updates - length] + early_step).max(axis=0))
    # what dwells beyond `steps` can add, from the decay of the last two tenths
    tenth = steps // 10
    last = numpy.abs(plain[steps + 5 - tenth:steps + 5]).sum(axis=0)
    before = numpy.abs(plain[steps + 5 - 2 * tenth:steps + 5 - tenth]).sum(axis=0)
    rest = last * numpy.where(last < before, 1.0 / (1.0 - last / numpy.maximum(before, 1e-300)), numpy.inf)
    return worst + rest, worst_step + rest, rest


def detector_curve(angle):
    # detector output over the product of the magnitudes, for an angle in turns, with the yi < 0 branches
    sine = numpy.sin(2.0 * math.pi * angle)
    cosine = numpy.cos(2.0 * math.pi * angle)
    return numpy.where(cosine >= 0.0, sine, numpy.where(sine >= 0.0, sine - cosine, sine + cosine)) / 2.0


def detector_derivative(angle):
    sine = numpy.sin(2.0 * math.pi * angle)
    cosine = numpy.cos(2.0 * math.pi * angle)
    return math.pi * numpy.where(cosine >= 0.0, cosine, numpy.where(sine >= 0.0, cosine + sine, cosine - sine))


def nonlinear_loop(kp_shift, ki_shift, gear_length, scale, start, steps, depth):
    # the loop in exact arithmetic on the detector's curve, and its tangent against an angle disturbance on each
    # of the first `depth` samples: x at every sample and the noise gain sum_j |dx(N + 4) / d eta(j)| for N <= depth
    lanes = start.shape[0]
    x = numpy.zeros((steps + 5, lanes))
    x[:5] = start
    integrator = numpy.zeros(lanes)
    ring = numpy.zeros((5, depth, lanes))
    tangent_integrator = numpy.zeros((depth, lanes))
    noise = numpy.zeros((depth + 1, lanes))
    for k in range(steps):
        factor = numpy.where(k < gear_length, 4.0, 1.0)
        seen = scale * detector_curve(x[k])
        integrator = integrator + 2.0 ** -ki_shift * seen
        x[k + 5] = x[k + 4] - integrator - factor * 2.0 ** -kp_shift * seen
        if k < depth:
            drive = ring[k % 5].copy()
            drive[k] += 1.0
            pulse = scale * detector_derivative(x[k]) * drive
            tangent_integrator += 2.0 ** -ki_shift * pulse
            ring[(k + 5) % 5] = ring[(k + 4) % 5] - tangent_integrator - factor * 2.0 ** -kp_shift * pulse
            noise[k + 1] = numpy.abs(ring[(k + 5) % 5]).sum(axis=0)
    return x, noise


def table_errors():
    # angle and magnitude of each loaded word against its bin midpoint
    angle = numpy.arctan2(TABLE_SINE, TABLE_COSINE) - TABLE_ANGLES
    magnitude = numpy.hypot(TABLE_SINE, TABLE_COSINE)
    return numpy.abs(angle).max() / (2.0 * math.pi), magnitude.min(), magnitude.max()


def mantissa_error():
    # relative error of R * 2^(35 - s) / 4096 against 2^32 / (pi yi) over each mantissa's whole interval
    worst = 0.0
    for m in range(32):
        for y in (1.0 + m / 32.0, 1.0 + (m + 1) / 32.0):
            worst = max(worst, abs(R_TABLE[m] * math.pi * y / 512.0 - 1.0))
    return worst


def derive(name, setting, steps, depth):
    kp_shift, ki_shift, lengths = setting["kp_shift"], setting["ki_shift"], setting["lengths"]
    factor = setting["factor"]
    table_angle, smallest, largest = table_errors()
    rounding = math.sqrt(0.5)
    sample_angle = math.asin(rounding / HALF_SCALE) / (2.0 * math.pi)
    angle_error = BIN + table_angle + sample_angle

    # noise gain of the linear loop over every dwell and every amplitude of the range
    scales = numpy.linspace((HALF_SCALE - rounding) * smallest, (FULL_SCALE + rounding) * largest, 33) / TURN
    gain, gain_step, rest = (value.max() for value in worst_gains(kp_shift, ki_shift, lengths, scales, steps))
    proportional = worst_gains(kp_shift, ki_shift, lengths, scales, steps, "proportional")[0].max()
    integral = worst_gains(kp_shift, ki_shift, lengths, scales, steps, "integral")[0].max()
    # the shifts floor: at most one count of p (four when boosted) and one of i in every update
    floor_term = (4.0 * proportional + integral + 2.0) / TURN

    # the loop on the detector's curve, from steps of up to 0.16 turn (returns) and up to 0.5 turn (first visits)
    amplitudes = numpy.linspace(HALF_SCALE, FULL_SCALE, 9)
    starts = numpy.concatenate([numpy.linspace(0.0005, 0.16, 33), numpy.linspace(0.17, 0.5, 34)])
    shape = (len(lengths), len(amplitudes), len(starts))
    lane_length = numpy.broadcast_to(numpy.array(lengths)[:, None, None], shape).ravel()
    lane_amplitude = numpy.broadcast_to(amplitudes[None, :, None], shape).ravel()
    lane_start = numpy.broadcast_to(starts[None, None, :], shape).ravel()
    returns = lane_start <= 0.16
    x, noise = nonlinear_loop(kp_shift, ki_shift, lane_length, lane_amplitude * largest / TURN, lane_start,
                              steps, depth)
    trajectory_gain = noise[43:, returns].max()
    gain = max(gain, trajectory_gain)

    # a close can be settled after N updates only if samples N - 8 to N - 1 were within the threshold
    product = (lane_amplitude - rounding) * smallest
    threshold_angle = numpy.arcsin((2 * SETTLE_THRESHOLD + 2) / product) / (2.0 * math.pi)
    limit = threshold_angle + (gain + 1.0) * angle_error
    residual_excess = 0.0
    residual_settled = 0.0
    residual_any = 0.0
    step_clean = numpy.zeros(len(amplitudes))
    for updates in range(43, steps + 1):
        recent = numpy.abs(x[updates - 8:updates]).max(axis=0)
        possible = recent <= limit
        final = numpy.abs(x[updates + 4])
        residual_any = max(residual_any, (final / lane_start)[returns].max())
        chosen = possible & returns
        if chosen.any():
            residual_settled = max(residual_settled, (final / lane_start)[chosen].max())
            residual_excess = max(residual_excess, (final - factor * lane_start)[chosen].max())
        moved = numpy.where(possible, numpy.abs(x[updates - 1] - x[updates]), 0.0).reshape(shape)
        step_clean = numpy.maximum(step_clean, moved.max(axis=(0, 2)))

    # the store's angle: a judged sample, bounded here as if it were one sample on from the last
    mantissa = mantissa_error()
    store_error = 0.0
    clamp_excess = 0.0
    close_angle = 0.0
    for amplitude, moved in zip(amplitudes, step_clean):
        samples = math.asin(rounding / amplitude) / (2.0 * math.pi)
        judged = math.asin((2 * SETTLE_THRESHOLD + 2) / ((amplitude - rounding) * smallest)) / (2.0 * math.pi)
        angle = judged + 2.0 ** -10 + 2.0 * (table_angle + samples) + moved + gain_step * angle_error
        tangent = math.tan(2.0 * math.pi * angle) / (2.0 * math.pi)
        truncation = 4097.0 / (math.pi * (amplitude - rounding) * smallest * math.cos(2.0 * math.pi * angle))
        clamp = (1.0 - mantissa) * 2047.0 * 4096.0 / (math.pi * (amplitude + rounding) * largest)
        excess = max(0.0, tangent - clamp)
        error = mantissa * tangent + (1.0 + mantissa) * truncation + (tangent - angle) + excess + table_angle + samples
        if error > store_error:
            store_error = error
        clamp_excess = max(clamp_excess, excess)
        close_angle = max(close_angle, angle)

    bound = (1.0 + factor) * store_error + gain * angle_error + floor_term + residual_excess
    window = f"gear window {lengths[0]} to {lengths[-1]} updates" if lengths[-1] else "no gear window"
    print(f"{name}: KP_SHIFT {kp_shift}, KI_SHIFT {ki_shift}, {window}, k = {factor}")
    print(f"  angle error per sample      {angle_error / BIN:.4f} (half a bin 1, table {table_angle / BIN:.4f}, "
          f"sample at half scale {sample_angle / BIN:.4f})")
    print(f"  noise gain                  {gain:.4f} (linear, every dwell, {rest:.1e} of it beyond {steps} updates; "
          f"on the curve from a step {trajectory_gain:.4f})")
    print(f"  loop noise                  {gain * angle_error / BIN:.4f}")
    print(f"  store angle at the close    {close_angle:.5f} turn (step to it: noise gain {gain_step:.4f}, "
          f"clean {step_clean.max():.5f} turn), clamp of E costs {clamp_excess / BIN:.4f}")
    print(f"  store error                 {store_error / BIN:.4f} (R table {mantissa:.4f} of the angle)")
    print(f"  floors of the shifts        {floor_term / BIN:.5f}")
    print(f"  residual beyond k |step|    {residual_excess / BIN:.4f} (residual of a step that can settle "
          f"{residual_settled:.4f}, of any step {residual_any:.4f})")
    print(f"  bound                       {bound / BIN:.4f} x 2^-11 turn = {bound / 2.0 ** -12:.3f} x 2^-12 turn")
    return bound, residual_settled


def main():
    parser = argparse.ArgumentParser(description="accuracy of the recorded return error against the true one")
    parser.add_argument("--cases", type=int, default=40000, help="simulated cases per setting, four visits each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--longest", type=int, default=512, help="longest simulated dwell in cycles")
    parser.add_argument("--steps", type=int, default=2000, help="longest dwell in PI updates for the bound")
    parser.add_argument("--depth", type=int, default=120, help="updates followed on the detector's curve")
    parser.add_argument("--figure", default="2^-9", help="quantization term stated, in turns (2^-N or a number)")
    parser.add_argument("--check", action="store_true", help="exit 1 when a simulated case exceeds the figure")
    args = parser.parse_args()
    figure = 2.0 ** float(args.figure[2:]) if args.figure.startswith("2^") else float(args.figure)
    started = time.time()

    failures = []
    for name, setting in SETTINGS.items():
        bound, residual = derive(name, setting, args.steps, args.depth)
        factor = setting["factor"]
        if residual > factor:
            failures.append(f"{name}: residual {residual:.4f} of a settled step above the factor {factor}")
        if bound > figure:
            failures.append(f"{name}: derived bound {bound / BIN:.4f} x 2^-11 turn above the figure")

        result = simulate(setting, args.cases, args.seed, args.longest)
        judged = result["judged"]
        excess = result["deviation"] - factor * numpy.abs(result["true"])
        excess = numpy.where(judged, excess, -1.0)
        worst = int(numpy.argmax(excess))
        bigger = numpy.abs(result["true"]) >= 0.01
        implied = numpy.where(judged & bigger,
                              (result["deviation"] - bound) / numpy.maximum(numpy.abs(result["true"]), 1e-9), -1.0)
        print(f"  simulated                   {judged.sum()} settled returns of {judged.size} visits, "
              f"{int((result['clamped'] & judged).sum())} with E clamped")
        print(f"  worst |record - true| - {factor:.2f} |true|: {excess[worst] / BIN:.4f} x 2^-11 turn "
              f"(F 0x{int(result['word'][worst]):08X}, amplitude {result['amplitude'][worst] / FULL_SCALE:.4f}, "
              f"dwell {int(result['dwell'][worst])}, window {int(result['gear_length'][worst])}, true "
              f"{result['true'][worst]:+.5f} turn)")
        print(f"  worst (|record - true| - bound) / |true| for |true| >= 0.01 turn: {implied.max():.4f}")
        print(f"  derived bound over the worst simulated case: {bound / max(excess[worst], 1e-12):.3f}")
        print()
        over = judged & (excess > figure)
        if over.any():
            failures.append(f"{name}: {int(over.sum())} simulated records beyond {factor:.2f} |true| + figure")
        if excess[worst] > bound:
            failures.append(f"{name}: a simulated record beyond the derived bound")

    print(f"figure {args.figure} = {figure / BIN:.4f} x 2^-11 turn, run time {time.time() - started:.1f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"accuracy bound: FAIL, {len(failures)} findings")
        return 1 if args.check else 0
    print("accuracy bound: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
