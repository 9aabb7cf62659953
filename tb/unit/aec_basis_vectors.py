# Rawson-AEC basis generator unit vectors
#
# Writes one line per cycle for tb_aec_basis:
#   V valid x0 x1 x1_0 x2_0 x3_0 x1_1 x2_1 x3_1
# where the last six are the reference model's terms of samples x0 and x1.

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import aec_model as model  # noqa: E402

EDGES = [-32768, -32767, -32766, -16384, -1, 0, 1, 16383, 16384, 32766, 32767, 181, -181, 182, -182]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    args = parser.parse_args()

    rng = random.Random(args.seed)

    # Pair every edge value with every other, then random samples with gaps
    samples = [(a, b) for a in EDGES for b in EDGES]
    samples += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(args.count)]
    lines = []
    for x0, x1 in samples:
        if rng.random() < 0.2:
            lines.append("V 0 %d %d 0 0 0 0 0 0" % (rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        terms = [model.basis(x) for x in (x0, x1)]
        expected = [int(term) for sample in terms for term in sample]
        lines.append("V 1 %d %d " % (x0, x1) + " ".join(str(v) for v in expected))
    args.output.write_text("\n".join(lines) + "\n")
    print("aec_basis_vectors: %d samples pairs in %d cycles written to %s" % (len(samples), len(lines), args.output))


if __name__ == "__main__":
    main()
