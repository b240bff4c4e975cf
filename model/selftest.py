# DMU model self-test

import random
import sys
import time

import numpy as np

import dmu_model as dm

failures = []


def expect(name, got, want):
    if got != want:
        failures.append(f"{name}: got {got}, expected {want}")


def check_hand_cases():
    print("checking hand-computed cases")
    linear = [2048 * i for i in range(33)]
    expect("gamma linear", dm.inverse_gamma(100, linear), 6400)
    falling = [1000, 0] + [0] * 31
    expect("gamma falling", dm.inverse_gamma(1, falling), 968)
    expect("gamma top", dm.inverse_gamma(1023, [0] * 32 + [65535]), 63487)
    expect("divide largest", dm.mobility_divide(65535, 0), 16776960)
    expect("divide smallest ratio", dm.mobility_divide(1000, 255), 85556)
    expect("divide neutral", dm.mobility_divide(6400, 128), 819200)
    expect("root largest", dm.square_root(16776960), 4095)
    expect("root neutral", dm.square_root(819200), 905)
    expect("threshold high", dm.threshold_sum(4095, 8191, 0x7F), 8191)
    expect("threshold low", dm.threshold_sum(0, 0, 0x80), 0)
    expect("threshold offset", dm.threshold_sum(100, 500, 0xFD), 588)
    expect("reciprocal 400", dm.reciprocal(400), (1342178, 23))
    expect("reciprocal 1", dm.reciprocal(1), (1 << 21, 15))
    expect("reciprocal 8191", dm.reciprocal(8191), (1048705, 27))

    taps = [500 + 400 * i for i in range(17)]
    mantissas, shifts = dm.reciprocals(taps)
    expect("code inside", dm.voltage_to_code(588, taps, mantissas, shifts), 14)
    expect("code below", dm.voltage_to_code(499, taps, mantissas, shifts), 0)
    expect("code top tap", dm.voltage_to_code(6900, taps, mantissas, shifts), 1023)
    expect("code clamp", dm.voltage_to_code(6899, taps, mantissas, shifts), 1023)
    expect("code segment 2", dm.voltage_to_code(1405, taps, mantissas, shifts), 145)

    unshifted = [5] * 16
    expect("code shift 0", dm.voltage_to_code(910, taps, unshifted, [0] * 16), 64 + 50)

    flat = [100] + [50] * 15 + [8000]
    expect("code taps below", dm.voltage_to_code(200, flat, [1 << 21] * 16, [15] * 16), 1023)
    crossed = [0, 300, 200] + [8000] * 13 + [8100]
    expect("code crossed taps", dm.voltage_to_code(250, crossed, [1 << 21] * 16, [15] * 16), 64)

    table = dm.LaneTable(linear, taps, mantissas, shifts, 500)
    expect("lane neutral", table.code(100, 128, 0), 145)
    expect("lane bypass", dm.lane_output(100, True, 0, 0, table), 100)


def check_reciprocals():
    print("checking the reciprocal of every width 1..8191 at every offset")
    started = time.time()
    widths = np.arange(1, 8192, dtype=np.int64)
    pairs = [dm.reciprocal(int(width)) for width in widths]
    mantissas = np.array([pair[0] for pair in pairs], dtype=np.int64)
    shifts = np.array([pair[1] for pair in pairs], dtype=np.int64)
    if mantissas.max() >= 1 << 22 or shifts.max() >= 1 << 5:
        failures.append("a reciprocal does not fit 22 bits of mantissa and 5 of shift")
    checked = 0
    wrong = 0
    first = None
    for start in range(0, len(widths), 512):
        group = slice(start, start + 512)
        width = np.repeat(widths[group], widths[group])
        mantissa = np.repeat(mantissas[group], widths[group])
        shift = np.repeat(shifts[group], widths[group])
        starts = np.repeat(np.cumsum(widths[group]) - widths[group], widths[group])
        excess = np.arange(len(width), dtype=np.int64) - starts
        got = (excess * mantissa + (np.int64(1) << (shift - 1))) >> shift
        want = (128 * excess + width) // (2 * width)
        bad = np.nonzero(got != want)[0]
        if len(bad) and first is None:
            index = bad[0]
            first = f"width {width[index]} offset {excess[index]}: {got[index]} against {want[index]}"
        wrong += len(bad)
        checked += len(width)
    print(f"  {checked} cases in {time.time() - started:.1f} s, {wrong} wrong")
    if checked != 8191 * 8192 // 2:
        failures.append(f"reciprocal sweep covered {checked} cases")
    if wrong:
        failures.append(f"reciprocal rounding wrong in {wrong} cases, first at {first}")

    generator = random.Random(7)
    for _ in range(2000):
        low = generator.randrange(0, 8000)
        width = generator.randrange(1, 8191 - low + 1)
        taps = [low] + [low + width] * 16
        mantissas, shifts = dm.reciprocals(taps)
        excess = generator.randrange(0, width)
        code = dm.voltage_to_code(low + excess, taps, mantissas, shifts)
        expect(f"code width {width} offset {excess}", code, (128 * excess + width) // (2 * width))


def check_monotonic():
    print("checking that the code never falls as the voltage rises")
    generator = random.Random(11)
    tap_sets = [
        [500 + 400 * i for i in range(17)],
        [0, 1, 3, 6, 10, 100, 1000, 1001, 2000, 3000, 4000, 5000, 6000, 7000, 8000, 8100, 8191],
        [i for i in range(17)],
        [0] + [8191] * 16,
    ]
    for _ in range(20):
        tap_sets.append(sorted(generator.sample(range(8192), 17)))
    for taps in tap_sets:
        mantissas, shifts = dm.reciprocals(taps)
        previous = -1
        for voltage in range(8192):
            code = dm.voltage_to_code(voltage, taps, mantissas, shifts)
            if code < previous:
                failures.append(f"code falls at {voltage} for taps {taps}")
                break
            previous = code


def main():
    check_hand_cases()
    check_reciprocals()
    check_monotonic()
    for failure in failures[:20]:
        print("  " + failure)
    if failures:
        print(f"SELFTEST FAIL ({len(failures)} failures)")
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
