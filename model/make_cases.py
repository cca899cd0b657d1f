import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from galangal_model import engine_update, pack_weight  # noqa: E402

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "engine_vectors.hex"


def low(bits, value):
    return value & ((1 << bits) - 1)


def random_sums(rng, bursts):
    return [(rng.randint(-128 * bursts, 112 * bursts), rng.randint(-128 * bursts, 112 * bursts)) for _ in range(8)]


def random_weights(rng):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(8)]


def corner_weights(rng):
    return [(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(8)]


def find_shift(rng, wanted, count):
    """Vectors from one-burst blocks with full-scale weights whose update needs the given shift."""
    found = []
    while len(found) < count:
        bursts = rng.randint(1, 4)
        sums = [(rng.choice([-128, -64, 0, 64, 112]) * bursts, rng.choice([-128, -64, 0, 64, 112]) * bursts)
                for _ in range(8)]
        weights = corner_weights(rng)
        if any(part for element in sums for part in element):
            result = engine_update(sums, 16 * bursts, weights, 0)
            if result.shift == wanted:
                found.append((sums, 16 * bursts, weights, 0))
    return found


def build_vectors():
    rng = random.Random(20261222)
    vectors = []

    # threshold boundary and bypass
    sums = random_sums(rng, 2)
    weights = random_weights(rng)
    vectors.append((sums, 32, weights, 33))
    vectors.append((sums, 32, weights, 32))
    vectors.append(([(0, 0)] * 8, 16, random_weights(rng), 0))
    vectors.append((random_sums(rng, 4), 64, random_weights(rng), 0xFFFFFFFF))

    # tiny signatures, shifted left by 14 and 13
    vectors.append(([(1, 0)] + [(0, 0)] * 7, 16, random_weights(rng), 0))
    vectors.append(([(0, 0)] * 5 + [(-1, 1), (0, -1), (1, 0)], 16, random_weights(rng), 16))
    vectors.append(([(2, -3)] + [(0, 0)] * 6 + [(-1, 0)], 48, random_weights(rng), 1))

    # c = 2^14 (1 + j) everywhere makes alpha an exact half, and these weights let its rounding show in W'
    for weight in ((-2044, -3), (2044, 3)):
        weights = [(0, 0)] * 8
        weights[3] = weight
        vectors.append(([(64, 64)] * 8, 16, weights, 0))

    # full-scale weights that need the common shift
    vectors.append(([(112, 0)] * 7 + [(-128, 0)], 16, [(2047, 2047)] * 8, 0))
    vectors.append(([(-512, 0)] * 7 + [(448, 0)], 64, [(-2048, -2048)] * 8, 0))
    vectors += find_shift(rng, 1, 2)
    vectors += find_shift(rng, 2, 3)

    # extremes of the sum range and sign mixes
    vectors.append(([(-512, 448), (448, -512)] * 4, 64, corner_weights(rng), 64))
    vectors.append(([(112, 112)] * 8, 16, [(-2048, 2047)] * 8, 0))
    for bursts in (1, 2, 3, 4, 1, 2, 3):
        vectors.append((random_sums(rng, bursts), 16 * bursts, random_weights(rng), rng.randint(0, 16 * bursts)))
    return vectors


def main():
    vectors = build_vectors()
    lines = [len(vectors)]
    shifts = {0: 0, 1: 0, 2: 0}
    bypasses = 0
    for sums, power, weights, threshold in vectors:
        result = engine_update(sums, power, weights, threshold)
        shifts[result.shift] += 1
        bypasses += result.bypass
        lines += [(low(32, re) << 32) | low(32, im) for re, im in sums]
        lines.append(low(32, power))
        lines += [pack_weight(weight) for weight in weights]
        lines.append(low(32, threshold))
        lines += [pack_weight(weight) for weight in result.weights]
        lines.append(result.shift)

    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text("".join(f"{word:016x}\n" for word in lines))
    print(f"{len(vectors)} vectors, {bypasses} bypassed, shifts {shifts}, written to {OUTPUT}")


if __name__ == "__main__":
    main()
