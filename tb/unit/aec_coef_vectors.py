# Rawson-AEC coefficient update unit vectors
#
# usage: aec_coef_vectors.py OUT [--seed N] [--trials N]
#
# Writes trials of one correlation and one coefficient step each, with the
# results of the reference model. Each line is a key and decimal integers:
#
#   T n channel mu_coef coef_delta a2 a3 meet value
#                     a trial: the channel, the register values and the
#                     coefficients before the step; meet names what meets the
#                     step write in its cycle (0 nothing, 1 an APB write of a2,
#                     2 an APB write of a3, 3 a clear and an APB write of a2)
#                     and value is the APB write data
#   S n i e re im     sample i: the error and the transform output of s2, s3
#   K n g2 p2 g3 p3 a2 a3
#                     the correlations and the coefficients after the step

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import aec_model as model  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=40)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    lines = []
    clamped = 0
    moved = 0
    for n in range(args.trials):
        # Draw the registers and the start values
        channel = rng.randint(0, 3)
        mu_coef = rng.choice([0, 8, 15, rng.randint(0, 15)])
        coef_delta = rng.choice([0, 0x100000, rng.randint(0, 0xFFFFFFFF), rng.randint(0, 1 << 24)])
        a2 = rng.choice([0, 32767, -32768, rng.randint(-32768, 32767)])
        a3 = rng.choice([0, 32767, -32768, rng.randint(-32768, 32767)])
        meet = rng.choice([0, 0, 0, 1, 2, 3])
        value = rng.randint(-32768, 32767)

        # Draw the streams at a scale of the trial
        error_scale = rng.choice([0, 4, 10, 15])
        term_scale = rng.choice([3, 9, 15, 19])
        if n % 5 == 2:
            error_scale, term_scale, coef_delta = 15, 3, 0
        samples = []
        for i in range(model.BLOCK):
            e = rng.randint(-(1 << error_scale), (1 << error_scale) - 1) if error_scale else 0
            e = max(-32768, min(32767, e))
            re = rng.randint(-(1 << term_scale), (1 << term_scale) - 1)
            im = rng.randint(-(1 << term_scale), (1 << term_scale) - 1)
            if rng.random() < 0.02:
                re = -(1 << 19)
            samples.append((e, re, im))

        # Run the model
        errors = [s[0] for s in samples]
        s2 = [model.sat16(s[1]) for s in samples]
        s3 = [model.sat16(s[2]) for s in samples]
        g2, p2, g3, p3 = model.coefficient_correlation(errors, s2, s3)
        new_a2 = model.coefficient_step(a2, g2, p2, coef_delta, mu_coef)
        new_a3 = model.coefficient_step(a3, g3, p3, coef_delta, mu_coef)
        if min((abs(g2) << 13) // (p2 + coef_delta + 1), 32768) == 32768:
            clamped += 1
        moved += (new_a2 != a2) + (new_a3 != a3)
        if meet == 1:
            new_a2 = value
        elif meet == 2:
            new_a3 = value
        elif meet == 3:
            new_a2 = 0
            new_a3 = 0

        lines.append(f"T {n} {channel} {mu_coef} {coef_delta} {a2} {a3} {meet} {value}")
        for i, (e, re, im) in enumerate(samples):
            lines.append(f"S {n} {i} {e} {re} {im}")
        lines.append(f"K {n} {g2} {p2} {g3} {p3} {new_a2} {new_a3}")

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"aec_coef_vectors: seed {args.seed}, {args.trials} trials, {clamped} with a clamped quotient, {moved} coefficients moved")


if __name__ == "__main__":
    main()
