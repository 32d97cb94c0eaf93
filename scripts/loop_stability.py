#!/usr/bin/env python3
import argparse
import math
import sys
from fractions import Fraction

import numpy

# detector slope at full-scale amplitude, in phase units of e per phase unit of error: the products of a 15-bit
# sample and a 15-bit table value are halved into e, so e = A * 32767^2 / 2 * sin(2 pi x) for an error of x turn
DETECTOR_GAIN = math.pi / 4.0 * 32767.0 * 32767.0 / 2.0 ** 30
GEAR_FACTOR = 4
SHIFTS = range(32)
AMPLITUDES = [k / 32.0 for k in range(1, 33)]
DWELL_UPDATES = 43


def characteristic(proportional, integral):
    # error x = tone phase - ph: x(k+1) = x(k) - u(k), u(k) = I(k) + (kp + ki) x(k-4), I(k+1) = I(k) + ki x(k-4)
    return [1.0, -2.0, 1.0, 0.0, 0.0, proportional + integral, -proportional]


def radius(coefficients):
    return max(abs(numpy.roots(coefficients)))


def schur_stable(coefficients):
    # Schur-Cohn reduction on the exact values of the coefficients: True when every root is inside the unit circle
    fractions = [Fraction(c) for c in coefficients]
    scale = math.lcm(*[f.denominator for f in fractions])
    values = [int(f * scale) for f in fractions]
    while len(values) > 1:
        lead = values[0]
        last = values[-1]
        if abs(last) >= abs(lead):
            return False
        size = len(values)
        values = [lead * values[i] - last * values[size - 1 - i] for i in range(size - 1)]
        common = math.gcd(*values)
        values = [v // common for v in values]
    return True


def gains(kp_shift, ki_shift, amplitude, factor):
    slope = DETECTOR_GAIN * amplitude
    return factor * slope * 2.0 ** -kp_shift, slope * 2.0 ** -ki_shift


def stable(kp_shift, ki_shift, amplitude, factor):
    return schur_stable(characteristic(*gains(kp_shift, ki_shift, amplitude, factor)))


def proportional_bound(integral, coefficients=characteristic):
    # largest stable proportional gain: the last stable point of a scan, refined by bisection up to the next one
    low = None
    for step in range(1, 801):
        if schur_stable(coefficients(step / 1000.0, integral)):
            low = step / 1000.0
    if low is None:
        return 0.0
    high = low + 0.001
    for _ in range(40):
        middle = (low + high) / 2.0
        if schur_stable(coefficients(middle, integral)):
            low = middle
        else:
            high = middle
    return low


def amplitude_bound(kp_shift, ki_shift, factor):
    # largest amplitude up to which every checked amplitude is stable; 0 when the smallest is not, None for all
    previous = 0.0
    for amplitude in AMPLITUDES:
        if not stable(kp_shift, ki_shift, amplitude, factor):
            if previous == 0.0:
                return 0.0
            low, high = previous, amplitude
            for _ in range(12):
                middle = (low + high) / 2.0
                if stable(kp_shift, ki_shift, middle, factor):
                    low = middle
                else:
                    high = middle
            return low
        previous = amplitude
    return None


def residual(kp_shift, ki_shift, gear_length, amplitude, updates=DWELL_UPDATES):
    # error left of a phase step after the updates of a dwell, by the loop equations without quantization
    proportional, integral = gains(kp_shift, ki_shift, amplitude, 1)
    error = [1.0] * 5
    integrator = 0.0
    for k in range(updates):
        factor = GEAR_FACTOR if k < gear_length else 1
        integrator += integral * error[k]
        error.append(error[k + 4] - integrator - factor * proportional * error[k])
    return error[-1]


def main():
    parser = argparse.ArgumentParser(description="stability of the tracking loop for every KP_SHIFT and KI_SHIFT")
    parser.add_argument("--amplitude", type=float, default=1.0, help="tone amplitude of the table, full scale 1")
    parser.add_argument("--gear-kp", type=int, default=4, help="smallest KP_SHIFT claimed stable in the gear window")
    parser.add_argument("--base-kp", type=int, default=2, help="smallest KP_SHIFT claimed stable without the window")
    parser.add_argument("--ki-step", type=int, default=3, help="KI_SHIFT claimed stable from KP_SHIFT plus this")
    args = parser.parse_args()

    print(f"loop: z^4 (z - 1)^2 + kp (z - 1) + ki z, detector slope {DETECTOR_GAIN:.4f} x amplitude")
    print(f"proportional bound without the integral: 2 sin(pi/18) = {2.0 * math.sin(math.pi / 18.0):.4f}, "
          f"scanned {proportional_bound(0.0, lambda kp, ki: [1.0, -1.0, 0.0, 0.0, 0.0, kp]):.4f}")
    print(f"amplitude {args.amplitude}: kp = {DETECTOR_GAIN * args.amplitude:.4f} / 2^KP_SHIFT, "
          f"x{GEAR_FACTOR} in the window, ki = {DETECTOR_GAIN * args.amplitude:.4f} / 2^KI_SHIFT")

    # bound: the largest stable kp at this ki; stable to: the largest amplitude below which every one is stable
    print()
    print("KP_SHIFT KI_SHIFT      kp      ki   bound    radius  radius x4  stable to  stable to x4")
    bounds = {ki_shift: proportional_bound(gains(0, ki_shift, args.amplitude, 1)[1]) for ki_shift in SHIFTS}
    for kp_shift in SHIFTS:
        for ki_shift in SHIFTS:
            proportional, integral = gains(kp_shift, ki_shift, args.amplitude, 1)
            plain = radius(characteristic(proportional, integral))
            geared = radius(characteristic(GEAR_FACTOR * proportional, integral))
            limits = []
            for factor in (1, GEAR_FACTOR):
                limit = amplitude_bound(kp_shift, ki_shift, factor)
                limits.append("full scale" if limit is None else "none" if limit == 0.0 else f"{limit:.3f}")
            print(f"{kp_shift:8d} {ki_shift:8d} {proportional:7.5f} {integral:7.5f} {bounds[ki_shift]:7.4f} "
                  f"{plain:.7f} {geared:.7f} {limits[0]:>10} {limits[1]:>13}")

    # residual of a step after a minimum dwell, at KI_SHIFT 12, worst over half to full scale
    print()
    print(f"residual of a phase step after {DWELL_UPDATES} updates, KI_SHIFT 12, worst of amplitudes 0.5 to 1")
    lengths = [0, 1, 4, 8, 12, 16, 20, 24, 31]
    print("KP_SHIFT " + " ".join(f"{f'L={length}':>7}" for length in lengths) + "  L=8-31")
    for kp_shift in range(2, 7):
        worst = [max(abs(residual(kp_shift, 12, length, a / 100.0)) for a in range(50, 101)) for length in range(32)]
        print(f"{kp_shift:8d} " + " ".join(f"{worst[length]:7.3f}" for length in lengths) + f" {max(worst[8:]):7.3f}")

    # the rule: every claimed setting is stable at every checked amplitude
    claims = [(kp, ki, 1) for kp in SHIFTS for ki in SHIFTS if kp >= args.base_kp and ki >= kp + args.ki_step]
    claims += [(kp, ki, GEAR_FACTOR) for kp in SHIFTS for ki in SHIFTS if kp >= args.gear_kp and ki >= kp + args.ki_step]
    failures = []
    for kp_shift, ki_shift, factor in claims:
        for amplitude in AMPLITUDES:
            if not stable(kp_shift, ki_shift, amplitude, factor):
                spectral = radius(characteristic(*gains(kp_shift, ki_shift, amplitude, factor)))
                failures.append((kp_shift, ki_shift, factor, amplitude, spectral))
    print()
    print(f"claimed stable: KP_SHIFT >= {args.base_kp} without the window and >= {args.gear_kp} in it, "
          f"with KI_SHIFT >= KP_SHIFT + {args.ki_step}, at amplitudes {AMPLITUDES[0]:.4f} to {AMPLITUDES[-1]:.4f}")
    for kp_shift, ki_shift, factor, amplitude, spectral in failures[:10]:
        print(f"FAIL KP_SHIFT {kp_shift} KI_SHIFT {ki_shift} x{factor} amplitude {amplitude:.4f}: "
              f"a root outside the unit circle, radius {spectral:.6f}")
    if failures:
        print(f"loop stability: FAIL, {len(failures)} claimed cases unstable")
        return 1
    print(f"loop stability: PASS, {len(claims)} claimed settings stable at {len(AMPLITUDES)} amplitudes each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
