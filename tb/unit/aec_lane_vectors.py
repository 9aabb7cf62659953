# Rawson-AEC lane and delay-line unit vectors
#
# usage: aec_lane_vectors.py OUT [--seed N] [--lane L] [--channels C]
#
# Writes the data of one block for tb_aec_lane and tb_aec_delay, with the
# results that the reference model gives. Each line is a key and decimal
# integers:
#
#   P a2 a3 mu_w delta block select lane channels adapt_en
#   W p k re im       weight before the block (32-bit parts)
#   X t s k re im     transform output of term t, slot s, bin word k (20-bit parts)
#   L t s k re im     the same bin word as the delay line stores it
#   E k re im         error bin word
#   C k re im         constrained bin word for the cw port
#   Y k re im         filter result
#   S2 k re im        filtered x squared
#   S3 k re im        filtered x cubed
#   R k re im         normalization of the real and imaginary part
#   G k re im         gain
#   U p k re im       weight after the update
#   V k re im         WREAD output of partition b mod 32 after the update
#   Q k re im         weight after the constrained bin word is written

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import aec_model as model  # noqa: E402

PARTITIONS = model.PARTITIONS
BINS = model.BINS


def signed_value(rng, bits, scale_bits, extreme=0.03):
    """A signed value of at most scale_bits magnitude bits, clipped to bits."""
    choice = rng.random()
    if choice < extreme:
        return -(1 << (bits - 1))
    if choice < 2 * extreme:
        return (1 << (bits - 1)) - 1
    if choice < 3 * extreme:
        return 0
    value = rng.randint(-(1 << scale_bits), (1 << scale_bits) - 1)
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--channels", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Choose the block parameters
    a2 = rng.choice([0, 8192, -32768, 32767, rng.randint(-32768, 32767), rng.randint(-2048, 2048)])
    a3 = rng.choice([0, -8192, -32768, 32767, rng.randint(-32768, 32767), rng.randint(-2048, 2048)])
    mu_w = rng.choice([0, 15, rng.randint(0, 15), 4])
    delta = rng.choice([0, 1, 0x10000, rng.randint(0, 0xFFFFFFFF), rng.randint(0, 1 << 20)])
    block = rng.randint(0, 1000)
    select = rng.randint(0, args.channels - 1)

    # Draw every bin word at one of three scales
    bin_scale = [rng.choice([6, 14, 19]) for _ in range(BINS)]
    bin_weight_scale = [rng.choice([8, 11, 14, 17, 31]) for _ in range(BINS)]
    weight_scale = [[31 if rng.random() < 0.003 else bin_weight_scale[k] for k in range(BINS)] for _ in range(PARTITIONS)]
    spectrum = np.zeros((3, PARTITIONS, BINS, 2), dtype=np.int64)
    for t in range(3):
        for s in range(PARTITIONS):
            for k in range(BINS):
                for part in range(2):
                    spectrum[t, s, k, part] = signed_value(rng, 20, bin_scale[k])
    w_re = np.zeros((PARTITIONS, BINS), dtype=np.int64)
    w_im = np.zeros((PARTITIONS, BINS), dtype=np.int64)
    for p in range(PARTITIONS):
        for k in range(BINS):
            w_re[p, k] = signed_value(rng, 32, weight_scale[p][k], 0.002)
            w_im[p, k] = signed_value(rng, 32, weight_scale[p][k], 0.002)
    e_re = np.array([signed_value(rng, 20, rng.choice([4, 12, 19])) for _ in range(BINS)], dtype=np.int64)
    e_im = np.array([signed_value(rng, 20, rng.choice([4, 12, 19])) for _ in range(BINS)], dtype=np.int64)
    c_re = np.array([signed_value(rng, 20, 19) for _ in range(BINS)], dtype=np.int64)
    c_im = np.array([signed_value(rng, 20, 19) for _ in range(BINS)], dtype=np.int64)

    # Store the delay lines and pick the slot of every partition
    line_re = model.sat16(model.rsh(spectrum[..., 0], 4))
    line_im = model.sat16(model.rsh(spectrum[..., 1], 4))
    slots = (block - np.arange(PARTITIONS)) % PARTITIONS
    terms = [(line_re[t, slots, :], line_im[t, slots, :]) for t in range(3)]

    # Run the lane functions of the model
    z_re, z_im = model.combined_input(*terms, a2, a3)
    y = model.lane_filter(w_re, w_im, z_re, z_im)
    s2 = model.lane_filter(w_re, w_im, *terms[1])
    s3 = model.lane_filter(w_re, w_im, *terms[2])
    energy_re, energy_im = model.lane_energy(z_re, z_im)
    r_re = model.normalization(energy_re, delta)
    r_im = model.normalization(energy_im, delta)
    g_re, g_im = model.weight_gain(e_re, e_im, r_re, r_im)
    u_re, u_im = model.weight_step(w_re, w_im, g_re, g_im, z_re, z_im, mu_w)
    part = block % PARTITIONS
    v_re = model.sat20(model.rsh(u_re[part], 12))
    v_im = model.sat20(model.rsh(u_im[part], 12))
    q_re = model.sat32(c_re * 4096)
    q_im = model.sat32(c_im * 4096)

    # Write the vector file
    lines = [f"P {a2} {a3} {mu_w} {delta} {block} {select} {args.lane} {args.channels} 1"]
    for p in range(PARTITIONS):
        for k in range(BINS):
            lines.append(f"W {p} {k} {w_re[p, k]} {w_im[p, k]}")
    for t in range(3):
        for s in range(PARTITIONS):
            for k in range(BINS):
                lines.append(f"X {t} {s} {k} {spectrum[t, s, k, 0]} {spectrum[t, s, k, 1]}")
                lines.append(f"L {t} {s} {k} {line_re[t, s, k]} {line_im[t, s, k]}")
    for k in range(BINS):
        lines.append(f"E {k} {e_re[k]} {e_im[k]}")
        lines.append(f"C {k} {c_re[k]} {c_im[k]}")
        lines.append(f"Y {k} {y[0][k]} {y[1][k]}")
        lines.append(f"S2 {k} {s2[0][k]} {s2[1][k]}")
        lines.append(f"S3 {k} {s3[0][k]} {s3[1][k]}")
        lines.append(f"R {k} {r_re[k]} {r_im[k]}")
        lines.append(f"G {k} {g_re[k]} {g_im[k]}")
        lines.append(f"V {k} {v_re[k]} {v_im[k]}")
        lines.append(f"Q {k} {q_re[k]} {q_im[k]}")
    for p in range(PARTITIONS):
        for k in range(BINS):
            lines.append(f"U {p} {k} {u_re[p, k]} {u_im[p, k]}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    saturated_y = int(np.sum(np.abs(y[0]) == (1 << 19)) + np.sum(np.abs(y[1]) == (1 << 19)))
    saturated_u = int(np.sum(np.abs(u_re) >= (1 << 31) - 1) + np.sum(np.abs(u_im) >= (1 << 31) - 1))
    changed = int(np.sum(u_re != w_re) + np.sum(u_im != w_im))
    print(f"aec_lane_vectors: seed {args.seed}, block {block}, a2 {a2}, a3 {a3}, mu_w {mu_w}, delta {delta}, "
          f"{saturated_y} of 128 Y parts clipped, {changed} of 4096 weight parts changed, {saturated_u} clipped")


if __name__ == "__main__":
    main()
