#!/usr/bin/env python3
import os
import random
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ofe_model import sf  # noqa: E402

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(f"{name}: got {got:#x}, expected {expected:#x}")


def hand_cases():
    # conversions
    check("sf(1)", sf.sf(1), 0x1F800)
    check("sf(3)", sf.sf(3), 0x20400)
    check("sf(-3)", sf.sf(-3), 0x60400)
    check("sf(0)", sf.sf(0), 0x00000)
    check("1.5", sf.from_fraction(Fraction(3, 2)), 0x1FC00)
    check("sf(4097) tie down", sf.sf(4097), 0x25800)
    check("sf(4098)", sf.sf(4098), 0x25801)
    check("sf(4099) tie up", sf.sf(4099), 0x25802)
    check("sf(8191) carry", sf.sf(8191), 0x26000)
    check("sf(2^65) saturates", sf.sf(1 << 65), 0x3FFFF)
    check("sf(-2^65) saturates", sf.sf(-(1 << 65)), 0x7FFFF)

    # register defaults
    check("1024", sf.from_fraction(1024), 0x24800)
    check("0.5", sf.from_fraction(Fraction(1, 2)), 0x1F000)
    check("1/64", sf.from_fraction(Fraction(1, 64)), 0x1C800)

    # addition
    check("1 + 2^-12 tie to even", sf.add(0x1F800, 0x19800), 0x1F800)
    check("(1 + 2^-11) + 2^-12 tie to even", sf.add(0x1F801, 0x19800), 0x1F802)
    check("1 - 1 is +0", sf.add(0x1F800, 0x5F800), 0x00000)
    check("-0 + -0 is +0", sf.add(0x40000, 0x40000), 0x00000)
    check("-0 + 1", sf.add(0x40000, 0x1F800), 0x1F800)
    check("1 - 2^-40 rounds to 1", sf.sub(0x1F800, 0x0B800), 0x1F800)
    check("2 - 2^-13 rounds to 2", sf.sub(0x20000, 0x19000), 0x20000)
    check("2 - 2^-12 rounds to even below", sf.sub(0x20000, 0x19800), 0x20000)
    check("2 - 3*2^-13", sf.sub(0x20000, 0x19C00), 0x1FFFF)
    check("max + max saturates", sf.add(0x3FFFF, 0x3FFFF), 0x3FFFF)
    check("tiny difference flushes", sf.sub(0x00801, 0x00800), 0x00000)
    check("1.5 + 1.5", sf.add(0x1FC00, 0x1FC00), 0x20400)

    # multiplication
    check("1.5 * 1.5", sf.mul(0x1FC00, 0x1FC00), 0x20100)
    check("product carries into next exponent", sf.mul(0x1F801, 0x1FFFE), 0x20000)
    check("product rounds up to smallest normal", sf.mul(0x0F801, 0x107FE), 0x00800)
    check("product below smallest normal flushes", sf.mul(0x0F801, 0x0FFFE), 0x00000)
    check("2^-40 squared flushes", sf.mul(0x0B800, 0x0B800), 0x00000)
    check("negative flush keeps sign", sf.mul(0x4B800, 0x0B800), 0x40000)
    check("zero times negative", sf.mul(0x00000, 0x5F800), 0x40000)
    check("max * max saturates", sf.mul(0x3FFFF, 0x3FFFF), 0x3FFFF)
    check("negative saturation", sf.mul(0x7FFFF, 0x3FFFF), 0x7FFFF)
    check("e = 0 input reads as zero", sf.mul(0x00123, 0x1F800), 0x00000)

    # division
    check("1 / 3", sf.div(0x1F800, 0x20400), 0x1EAAB)
    check("3 / 3", sf.div(0x20400, 0x20400), 0x1F800)
    check("-1 / 2", sf.div(0x5F800, 0x20000), 0x5F000)
    check("0 / -1", sf.div(0x00000, 0x5F800), 0x40000)

    # scale and integer
    check("scale(1, 6)", sf.scale(0x1F800, 6), 0x22800)
    check("scale(1, -6)", sf.scale(0x1F800, -6), 0x1C800)
    check("scale saturates", sf.scale(0x3F800, 1), 0x3FFFF)
    check("scale flushes", sf.scale(0x40800, -1), 0x40000)
    for value, expected in ((Fraction(5, 2), 2), (Fraction(7, 2), 4), (Fraction(-5, 2), -2),
                            (Fraction(1, 2), 0), (Fraction(3, 4), 1), (5000, 2047),
                            (-5000, -2048), (2047, 2047), (2048, 2047), (-2048, -2048),
                            (Fraction(-3, 4), -1), (0, 0)):
        got = sf.to_int(sf.from_fraction(value))
        if got != expected:
            failures.append(f"to_int({value}): got {got}, expected {expected}")

    # variance codes
    check("var(128)", sf.var(128), 0x1F800)
    check("var(160)", sf.var(160), 0x21800)
    check("var(0)", sf.var(0), 0x17800)
    check("var(129)", sf.var(129), 0x1F8B9)
    check("code(1)", sf.code(0x1F800), 128)
    check("code(16)", sf.code(0x21800), 160)
    check("code(0)", sf.code(0x00000), 0)
    check("code(-1)", sf.code(0x5F800), 0)
    check("code(max)", sf.code(0x3FFFF), 254)
    check("code(2^-62)", sf.code(0x00800), 0)
    check("code below threshold", sf.code(0x1F800 | 90), 128)
    check("code at threshold", sf.code(0x1F800 | 91), 129)
    for c in range(255):
        check(f"code(var({c}))", sf.code(sf.var(c)), c)


def nearest_ok(name, result, exact):
    """Independent check that result is the correctly rounded exact value."""
    if exact == 0:
        return
    magnitude = abs(exact)
    if magnitude > sf.to_fraction(sf.MAX_MAG):
        expected_mag = sf.MAX_MAG
        if result & 0x3FFFF != expected_mag:
            failures.append(f"{name}: {result:#x} should saturate")
        return
    got = abs(sf.to_fraction(result))
    if got == 0:
        if magnitude >= Fraction(2) ** -62 * (1 - Fraction(1, 8192)):
            failures.append(f"{name}: {result:#x} flushed {float(exact)}")
        return
    if (result >> 18) != (1 if exact < 0 else 0):
        failures.append(f"{name}: {result:#x} has the wrong sign")
    low = abs(sf.to_fraction((result & 0x3FFFF) - 1)) if result & 0x3FFFF > 0x800 else None
    high = abs(sf.to_fraction((result & 0x3FFFF) + 1)) if result & 0x3FFFF < sf.MAX_MAG else None
    error = abs(got - magnitude)
    for neighbour in (low, high):
        if neighbour is None:
            continue
        other = abs(neighbour - magnitude)
        if other < error or (other == error and result & 1):
            failures.append(f"{name}: {result:#x} is not the nearest even to {float(exact)}")


def random_encoding(rng):
    kind = rng.random()
    sign = rng.randrange(2)
    if kind < 0.05:
        return sign << 18
    if kind < 0.08:
        return (sign << 18) | rng.randrange(2048)
    if kind < 0.20:
        return sf.encode(sign, rng.choice((1, 2, 3, 125, 126, 127)), rng.choice((0, 1, 2046, 2047, rng.randrange(2048))))
    if kind < 0.45:
        return sf.encode(sign, 60 + rng.randrange(8), rng.randrange(2048))
    return sf.encode(sign, rng.randrange(128), rng.randrange(2048))


def random_agreement(count):
    rng = random.Random(7)
    a = [random_encoding(rng) for _ in range(count)]
    b = [random_encoding(rng) for _ in range(count)]
    # close pairs for cancellation
    for i in range(0, count, 5):
        b[i] = (a[i] ^ sf.SIGN) + rng.randrange(-3, 4)
        b[i] = min(max(b[i], 0), (1 << 19) - 1)
    k = [rng.randrange(-70, 71) for _ in range(count)]
    n = [rng.choice((0, 1, -1, 4095, 4097, -8191, 1 << 61, -(1 << 61), rng.randrange(-(1 << 40), 1 << 40),
                     rng.randrange(-409600, 409601))) for _ in range(count)]
    codes = [rng.randrange(256) for _ in range(count)]
    array_a = np.array(a, dtype=np.int64)
    array_b = np.array(b, dtype=np.int64)
    array_k = np.array(k, dtype=np.int64)

    operations = {
        "add": (lambda x, y: sf.add(x, y), (a, b), (array_a, array_b)),
        "sub": (lambda x, y: sf.sub(x, y), (a, b), (array_a, array_b)),
        "mul": (lambda x, y: sf.mul(x, y), (a, b), (array_a, array_b)),
        "div": (lambda x, y: sf.div(x, y), (a, b), (array_a, array_b)),
        "scale": (lambda x, y: sf.scale(x, y), (a, k), (array_a, array_k)),
        "to_int": (lambda x: sf.to_int(x), (a,), (array_a,)),
        "code": (lambda x: sf.code(x), (a,), (array_a,)),
        "var": (lambda x: sf.var(x), (codes,), (np.array(codes, dtype=np.int64),)),
        "sf": (lambda x: sf.sf(x), (n,), (np.array(n, dtype=np.int64),)),
    }
    for name, (function, scalar_args, array_args) in operations.items():
        vector = function(*array_args)
        mismatches = 0
        for i in range(count):
            scalar = function(*(column[i] for column in scalar_args))
            if scalar != int(vector[i]):
                mismatches += 1
                if mismatches <= 3:
                    args = ", ".join(hex(column[i]) for column in scalar_args)
                    failures.append(f"{name}({args}): int {scalar:#x}, array {int(vector[i]):#x}")
        if mismatches:
            failures.append(f"{name}: {mismatches} of {count} differ")

    # exactness of the int path against Fraction
    for i in range(0, count, 10):
        if sf.is_zero(b[i]):
            continue
        x, y = sf.to_fraction(a[i]), sf.to_fraction(b[i])
        nearest_ok("add", sf.add(a[i], b[i]), x + y)
        nearest_ok("mul", sf.mul(a[i], b[i]), x * y)
        nearest_ok("div", sf.div(a[i], b[i]), x / y)
        nearest_ok("sf", sf.sf(n[i]), Fraction(n[i]))


def main():
    hand_cases()
    random_agreement(100000)
    for line in failures[:40]:
        print("FAIL", line)
    if failures:
        print(f"{len(failures)} failures")
        return 1
    print("short float: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
