import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from galangal_model import BURST_LENGTH, ELEMENTS, burst_products, engine_update, pack_weight  # noqa: E402

OUTPUT = Path(__file__).resolve().parent / "large_vectors.hex"

LARGE_COUNT = 56
NEAR_COUNT = 8
LARGE_N = 1 << 33
NEAR_N = 1 << 32

# Each recipe is a set of references drawn per snapshot, the largest part of one snapshot's product
# toward plus and toward minus for any element, and the block lengths in bursts that put those limits
# high in their octave.
RECIPES = (
    ("unit", ((1, 0),), 7, 8, (1, 2, 4, 8, 9, 18)),
    ("unit turned", ((1, 0), (-1, 0), (0, 1), (0, -1)), 7, 7, (1, 2, 4, 8, 9)),
    ("full scale", ((-8, 0),), 64, 56, (1, 2, 4)),
    ("full scale turned", ((-8, 0), (0, -8), (-8, -8), (7, 7), (-8, 7), (7, -8)), 56, 56, (1, 2, 4)),
)


def low(bits, value):
    return value & ((1 << bits) - 1)


def closest_sample(wanted, reference):
    """4+4-bit sample x whose product x·conj(r) lies nearest to the wanted complex value."""
    rr, ri = reference
    scale = rr * rr + ri * ri
    guess_re = (wanted.real * rr - wanted.imag * ri) / scale
    guess_im = (wanted.real * ri + wanted.imag * rr) / scale
    best = None
    for xr in range(round(guess_re) - 1, round(guess_re) + 2):
        for xi in range(round(guess_im) - 1, round(guess_im) + 2):
            xr_clipped = max(-8, min(7, xr))
            xi_clipped = max(-8, min(7, xi))
            product = complex(xr_clipped * rr + xi_clipped * ri, xi_clipped * rr - xr_clipped * ri)
            error = abs(product - wanted)
            if best is None or error < best[0]:
                best = (error, (xr_clipped, xi_clipped))
    return best[1]


def block_snapshots(rng, references, targets, bursts, noise):
    """Snapshots of a block whose sums track the targets, each sample chosen for the share still missing."""
    count = BURST_LENGTH * bursts
    totals = [0j] * ELEMENTS
    snapshots = []
    for index in range(count):
        reference = rng.choice(references)
        samples = []
        for e in range(ELEMENTS):
            if rng.random() < noise:
                sample = (rng.randint(-8, 7), rng.randint(-8, 7))
            else:
                sample = closest_sample((targets[e] - totals[e]) / (count - index), reference)
            xr, xi = sample
            rr, ri = reference
            totals[e] += complex(xr * rr + xi * ri, xi * rr - xr * ri)
            samples.append(sample)
        samples.append(reference)
        snapshots.append(samples)
    return snapshots


def target_part(rng, plus, minus, top, lowest):
    if rng.random() < 0.5:
        return rng.uniform(lowest, min(plus, top - 1))
    return -rng.uniform(lowest, min(minus, top - 1))


def signature_weights(rng, sums):
    """Weights near a turned multiple of the sums plus noise, which makes alpha large."""
    largest = max(abs(part) for element in sums for part in element)
    scale = rng.choice([-1, 1]) * rng.uniform(0.3, 0.95) * 2047 / largest
    turn = rng.choice([(1, 0), (0, 1), (-1, 0), (0, -1)])
    weights = []
    for re, im in sums:
        wr = scale * (re * turn[0] - im * turn[1]) + rng.randint(-40, 40)
        wi = scale * (re * turn[1] + im * turn[0]) + rng.randint(-40, 40)
        weights.append((max(-2048, min(2047, round(wr))), max(-2048, min(2047, round(wi)))))
    return weights


def candidate(rng, lowest_fraction):
    name, references, plus_step, minus_step, block_lengths = rng.choice(RECIPES)
    bursts = rng.choice(block_lengths)
    snapshots_per_block = BURST_LENGTH * bursts
    plus = plus_step * snapshots_per_block
    minus = minus_step * snapshots_per_block
    top = 1 << min(plus, minus).bit_length()
    lowest = lowest_fraction * top
    targets = [complex(target_part(rng, plus, minus, top, lowest), target_part(rng, plus, minus, top, lowest))
               for _ in range(ELEMENTS)]
    snapshots = block_snapshots(rng, references, targets, bursts, rng.choice([0.0, 0.05, 0.15]))
    sums, power = burst_products(snapshots)

    if rng.random() < 0.5:
        weights = signature_weights(rng, sums)
    else:
        weights = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(ELEMENTS)]
    threshold = power if rng.random() < 0.25 else rng.randint(0, power)
    return name, bursts, (sums, power, weights, threshold)


def build_vectors():
    """Mostly vectors with N of 2^33 or more, then a few just below, all from one seed."""
    rng = random.Random(20261230)
    groups = {"large": [], "near": []}
    while len(groups["large"]) < LARGE_COUNT or len(groups["near"]) < NEAR_COUNT:
        fraction = 0.7 if len(groups["large"]) < LARGE_COUNT else 0.5
        name, bursts, vector = candidate(rng, fraction)
        result = engine_update(*vector)
        if result.bypass:
            continue
        if result.n >= LARGE_N and len(groups["large"]) < LARGE_COUNT:
            groups["large"].append((name, bursts, vector, result))
        elif NEAR_N <= result.n < LARGE_N and len(groups["large"]) == LARGE_COUNT:
            groups["near"].append((name, bursts, vector, result))
    return groups["large"] + groups["near"]


def vector_words(vector, result):
    sums, power, weights, threshold = vector
    words = [(low(32, re) << 32) | low(32, im) for re, im in sums]
    words.append(low(32, power))
    words += [pack_weight(weight) for weight in weights]
    words.append(low(32, threshold))
    words += [pack_weight(weight) for weight in result.weights]
    words.append(result.shift)
    return words


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else OUTPUT
    vectors = build_vectors()
    lines = [len(vectors)]
    for _, _, vector, result in vectors:
        lines += vector_words(vector, result)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(f"{word:016x}\n" for word in lines))

    recipes = {}
    for name, bursts, _, _ in vectors:
        recipes.setdefault(name, set()).add(bursts)
    sizes = [result.n for _, _, _, result in vectors]
    large = sum(n >= LARGE_N for n in sizes)
    shifts = {0: 0, 1: 0, 2: 0}
    for _, _, _, result in vectors:
        shifts[result.shift] += 1
    print(f"{len(vectors)} vectors, {large} with N >= 2^33, N from {min(sizes):#x} to {max(sizes):#x}, "
          f"shifts {shifts}, written to {output}")
    for name, lengths in recipes.items():
        print(f"  {name}: blocks of {', '.join(str(b) for b in sorted(lengths))} bursts")


if __name__ == "__main__":
    main()
