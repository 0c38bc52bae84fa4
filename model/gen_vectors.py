#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py  FP32 product and sum vectors from numpy
# ============================================================================

import argparse
import pathlib

import numpy as np

CANONICAL_NAN = 0x7FC00000
SCRIPT = "model/gen_vectors.py"

# ----------------------------------------------------------------------------
# Flush rules around numpy
# ----------------------------------------------------------------------------


def flush_inputs(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    subnormal = (bits & 0x7F800000) == 0
    return np.where(subnormal, bits & 0x80000000, bits).astype(np.uint32)


def result_bits(values):
    bits = values.view(np.uint32).copy()
    subnormal = (bits & 0x7F800000) == 0
    bits = np.where(subnormal, bits & 0x80000000, bits)
    bits = np.where(np.isnan(values), CANONICAL_NAN, bits)
    return bits.astype(np.uint32)


def bf16_product(act, grad):
    act32 = flush_inputs(np.asarray(act, dtype=np.uint32) << 16)
    grad32 = flush_inputs(np.asarray(grad, dtype=np.uint32) << 16)
    with np.errstate(all="ignore"):
        product = act32.view(np.float32) * grad32.view(np.float32)
    return result_bits(product)


def fp32_sum(left, right):
    left = flush_inputs(left)
    right = flush_inputs(right)
    with np.errstate(all="ignore"):
        total = left.view(np.float32) + right.view(np.float32)
    return result_bits(total)


# ----------------------------------------------------------------------------
# Product cases
# ----------------------------------------------------------------------------

BF16_EDGES = [
    0x0000, 0x8000, 0x0001, 0x007F, 0x8040, 0x0080, 0x8080, 0x00FF, 0x0100,
    0x3F80, 0xBF80, 0x3F00, 0x4000, 0x3FFF, 0x7F7F, 0xFF7F, 0x7F00, 0x5F80,
    0x1F80, 0x2000, 0x6000, 0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0xFFC1,
]


def product_cases(rng):
    edges = np.array(BF16_EDGES, dtype=np.uint32)
    act = [np.repeat(edges, len(edges))]
    grad = [np.tile(edges, len(edges))]

    # random patterns
    act.append(rng.integers(0, 1 << 16, 800, dtype=np.uint32))
    grad.append(rng.integers(0, 1 << 16, 800, dtype=np.uint32))

    # exponent sums near 2^-126 and near 2^128
    for centre in (127, 381):
        act_exponent = rng.integers(1, 255, 700)
        grad_exponent = np.clip(centre - act_exponent + rng.integers(-3, 4, 700), 1, 254)
        sign = rng.integers(0, 2, (2, 700))
        act.append((sign[0] << 15) | (act_exponent << 7) | rng.integers(0, 128, 700))
        grad.append((sign[1] << 15) | (grad_exponent << 7) | rng.integers(0, 128, 700))

    act = np.concatenate(act).astype(np.uint32)
    grad = np.concatenate(grad).astype(np.uint32)
    return act, grad, bf16_product(act, grad)


# ----------------------------------------------------------------------------
# Sum cases
# ----------------------------------------------------------------------------

FP32_EDGES = [
    0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x80400000, 0x00800000,
    0x80800000, 0x00800001, 0x80800001, 0x00FFFFFF, 0x3F800000, 0xBF800000,
    0x3F800001, 0x33800000, 0xB3800000, 0x33800001, 0x34000000, 0x4B800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x73800000, 0x73000000, 0x7F800000,
    0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF,
]


def random_normals(rng, count, low=1, high=255):
    sign = rng.integers(0, 2, count, dtype=np.uint32)
    exponent = rng.integers(low, high, count, dtype=np.uint32)
    fraction = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    return (sign << 31) | (exponent << 23) | fraction


def sum_cases(rng):
    edges = np.array(FP32_EDGES, dtype=np.uint32)
    left = [np.repeat(edges, len(edges))]
    right = [np.tile(edges, len(edges))]

    # random patterns
    left.append(rng.integers(0, 1 << 32, 800, dtype=np.uint32))
    right.append(rng.integers(0, 1 << 32, 800, dtype=np.uint32))

    # exponents within a few binades, both signs
    base = random_normals(rng, 800, 4, 251)
    offset = rng.integers(-26, 27, 800).astype(np.int64)
    exponent = np.clip(((base >> 23) & 0xFF).astype(np.int64) + offset, 1, 254).astype(np.uint32)
    other = (rng.integers(0, 2, 800, dtype=np.uint32) << 31) | (exponent << 23) | rng.integers(0, 1 << 23, 800, dtype=np.uint32)
    left.append(base)
    right.append(other)

    # exact ties: an operand of half the other's last place
    base = random_normals(rng, 400, 30, 250)
    exponent = ((base >> 23) & 0xFF) - 24
    left.append(base)
    right.append((rng.integers(0, 2, 400, dtype=np.uint32) << 31) | (exponent << 23))

    # opposite operands of equal magnitude
    base = random_normals(rng, 100)
    left.append(base)
    right.append(base ^ 0x80000000)

    # differences around 2^-126
    base = random_normals(rng, 300, 1, 3)
    other = (base ^ 0x80000000) + rng.integers(-300, 300, 300).astype(np.uint32)
    other = np.where((other & 0x7F800000) == 0, base ^ 0x80000000, other).astype(np.uint32)
    left.append(base)
    right.append(other)

    # sums near the top of the range
    left.append(random_normals(rng, 200, 252, 255) & 0x7FFFFFFF)
    right.append(random_normals(rng, 200, 250, 255) & 0x7FFFFFFF)

    left = np.concatenate(left).astype(np.uint32)
    right = np.concatenate(right).astype(np.uint32)
    return left, right, fp32_sum(left, right)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def write_cases(path, header, columns, widths):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        out.write(f"# Generated by {SCRIPT}. {header}\n")
        for row in zip(*columns):
            out.write(" ".join(f"{int(value):0{width}X}" for value, width in zip(row, widths)) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the FP32 product and sum vectors.")
    parser.add_argument("--out", default="tests/cases", help="folder for fp_mul.txt and fp_add.txt")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    folder = pathlib.Path(args.out)

    act, grad, product = product_cases(rng)
    write_cases(folder / "fp_mul.txt", f"Seed {args.seed}. Columns: BF16 activation, BF16 gradient, FP32 product.",
                (act, grad, product), (4, 4, 8))

    left, right, total = sum_cases(rng)
    write_cases(folder / "fp_add.txt", f"Seed {args.seed}. Columns: FP32 operand, FP32 operand, FP32 sum.",
                (left, right, total), (8, 8, 8))

    print(f"{len(act)} products, {len(left)} sums written to {folder}")


if __name__ == "__main__":
    main()
