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

    vectors += random_vectors(random.Random(20261223), 256)
    vectors += long_block_vectors(random.Random(20261224), 24)
    return vectors


def random_vectors(rng, count):
    """Blocks of 1 to 4 bursts with random sums and weights, about one in ten under the threshold."""
    vectors = []
    for _ in range(count):
        bursts = rng.randint(1, 4)
        power = 16 * bursts
        threshold = power + rng.randint(1, 8) if rng.random() < 0.1 else rng.randint(0, power)
        vectors.append((random_sums(rng, bursts), power, random_weights(rng), threshold))
    return vectors


def long_block_vectors(rng, count):
    """Blocks of 64 bursts with one part at -8192, the only value of 2^13 or more that a reference of 1
    gives. The signature is then shifted left by one bit only, so its low bits reach the projection.
    Every other vector has weights close to a multiple of the signature, which makes alpha large."""
    vectors = []
    for index in range(count):
        sums = random_sums(rng, 64)
        place = rng.randrange(16)
        element = list(sums[place // 2])
        element[place % 2] = -8192
        sums[place // 2] = tuple(element)
        if index % 2:
            scale = rng.choice([-1, 1]) * rng.uniform(0.1, 0.25)
            turn = rng.choice([(1, 0), (0, 1), (-1, 0), (0, -1)])
            weights = []
            for re, im in sums:
                wr = scale * (re * turn[0] - im * turn[1]) + rng.randint(-40, 40)
                wi = scale * (re * turn[1] + im * turn[0]) + rng.randint(-40, 40)
                weights.append((max(-2048, min(2047, round(wr))), max(-2048, min(2047, round(wi)))))
        else:
            weights = random_weights(rng)
        vectors.append((sums, 16 * 64, weights, 0))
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
