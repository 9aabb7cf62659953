# Rawson-AEC transform engine unit vectors
#
# Writes the cycle-by-cycle stimulus of tb_aec_fft with the expected read data
# from the reference model. Each line is one of:
#
#   C <36 integers>   the inputs of one cycle, in this order:
#                     cmd_start cmd_bank cmd_inverse cmd_scaled
#                     ld_en ld_bank ld_index ld_re0 ld_re1
#                     for each port b = 0, 1: sw_en sw_bin sw_add sw_a_en
#                     sw_a_re sw_a_im sw_b_en sw_b_re sw_b_im
#                     rd_en rd_bank rd_spectrum rd_index
#                     expected rd_re0 rd_im0 rd_re1 rd_im1, and 1 where
#                     rd_re1 and rd_im1 are compared
#   J                 hold the inputs idle until the transform has ended
#
# The schedule keeps the spacing of the unit reference on each bank and lets
# the two banks' operations overlap. While a transform runs, only the other
# bank is touched.

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import aec_model as model  # noqa: E402

FIELDS = 36

# cycles from an operation to the next one on the same bank
GAP_LOAD = 1
GAP_SET = 2
GAP_ADD = 4
GAP_READ = 1


class Schedule:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.segment = []
        self.bank_free = [0, 0]
        self.bank_last = [0, 0]
        self.banks = [model.new_bank(), model.new_bank()]
        self.transform_bank = None
        self.reads = 0
        self.transforms = 0

    def cycle(self, index):
        while len(self.segment) <= index:
            self.segment.append({})
        return self.segment[index]

    def place(self, bank, resource, gap, fields):
        time = self.bank_free[bank]
        while resource in self.cycle(time):
            time += 1
        record = self.cycle(time)
        record[resource] = fields
        self.bank_free[bank] = time + gap
        self.bank_last[bank] = time + 1
        if self.rng.random() < 0.1:
            self.bank_free[bank] += self.rng.randint(1, 3)

    # Operations in program order
    def load(self, bank, index, enable, value0, value1):
        assert bank != self.transform_bank
        re, im = self.banks[bank]
        if enable & 1:
            re, im = model.time_load(re, im, index, value0)
        if enable & 2:
            re, im = model.time_load(re, im, index + 1, value1)
        self.banks[bank] = (re, im)
        self.place(bank, "ld", GAP_LOAD, [enable, bank, index, value0, value1])

    def spectrum_write(self, bank, k, add, a, b):
        assert bank != self.transform_bank
        re, im = self.banks[bank]
        self.banks[bank] = model.spectrum_write(re, im, k, a, b, add=add)
        fields = [1, k, int(add)]
        for word in (a, b):
            fields += [0, 0, 0] if word is None else [1, word[0], word[1]]
        self.place(bank, "sw%d" % bank, GAP_ADD if add else GAP_SET, fields)

    def read(self, bank, spectrum, index):
        assert bank != self.transform_bank
        re, im = self.banks[bank]
        if spectrum:
            word_re, word_im = model.spectrum_read(re, im, index)
            expected = [int(word_re), int(word_im), 0, 0, 0]
        else:
            expected = [int(re[index]), int(im[index]), int(re[index + 1]), int(im[index + 1]), 1]
        self.reads += 1
        self.place(bank, "rd", GAP_READ, [bank, int(spectrum), index] + expected)

    def start(self, bank, inverse, scaled):
        assert self.transform_bank is None
        self.flush(self.bank_last[bank])
        re, im = self.banks[bank]
        self.banks[bank] = model.fft_engine(re, im, inverse=inverse, scaled=scaled)
        self.cycle(0)["cmd"] = [bank, int(inverse), int(scaled)]
        self.transform_bank = bank
        self.bank_free[bank] = 1 << 30
        self.transforms += 1

    def join(self):
        self.flush(len(self.segment))
        self.lines.append("J")
        self.bank_free[self.transform_bank] = 0
        self.transform_bank = None

    def flush(self, count):
        for record in self.segment[:count]:
            values = [1] + record["cmd"] if "cmd" in record else [0, 0, 0, 0]
            values += record["ld"] if "ld" in record else [0] * 5
            for port in (0, 1):
                values += record["sw%d" % port] if "sw%d" % port in record else [0] * 9
            values += [1] + record["rd"] if "rd" in record else [0] * 9
            assert len(values) == FIELDS
            self.lines.append("C " + " ".join(str(v) for v in values))
        self.segment = self.segment[count:]
        self.bank_free = [max(0, free - count) for free in self.bank_free]
        self.bank_last = [max(0, last - count) for last in self.bank_last]


def random_value(rng, bits):
    if rng.random() < 0.05:
        return rng.choice([-(1 << 19), (1 << 19) - 1])
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def random_word(rng, bits):
    if rng.random() < 0.2:
        return None
    return (random_value(rng, bits), random_value(rng, bits))


def fill_time(schedule, rng, bank):
    bits = rng.choice([20, 19, 17, 12])
    for pair in rng.sample(range(64), 64):
        schedule.load(bank, 2 * pair, 3, random_value(rng, bits), random_value(rng, bits))


def fill_spectrum(schedule, rng, bank):
    bits = rng.choice([20, 19, 16, 10])
    for k in rng.sample(range(64), 64):
        schedule.spectrum_write(bank, k, False, random_word(rng, bits), random_word(rng, bits))
    for k in rng.sample(range(64), rng.randint(0, 64)):
        schedule.spectrum_write(bank, k, True, random_word(rng, bits), random_word(rng, bits))


def read_all(schedule, rng, bank):
    for pair in rng.sample(range(64), 64):
        schedule.read(bank, False, 2 * pair)
    for k in rng.sample(range(64), 64):
        schedule.read(bank, True, k)


def random_operations(schedule, rng, bank, count):
    for _ in range(count):
        choice = rng.random()
        if choice < 0.25:
            schedule.load(bank, 2 * rng.randrange(64), 3, random_value(rng, 20), random_value(rng, 20))
        elif choice < 0.35:
            enable = rng.choice([1, 2])
            index = rng.randrange(128) if enable == 1 else rng.randrange(127)
            schedule.load(bank, index, enable, random_value(rng, 20), random_value(rng, 20))
        elif choice < 0.55:
            schedule.spectrum_write(bank, rng.randrange(64), False, random_word(rng, 20), random_word(rng, 20))
        elif choice < 0.75:
            schedule.spectrum_write(bank, rng.randrange(64), True, random_word(rng, 20), random_word(rng, 20))
        elif choice < 0.9:
            schedule.read(bank, False, 2 * rng.randrange(64))
        else:
            schedule.read(bank, True, rng.randrange(64))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected value, to see the bench fail")
    parser.add_argument("--misuse", action="store_true", help="load into the bank under transform")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    schedule = Schedule(rng)

    # Fill both banks at once
    print("aec_fft_vectors: filling both banks")
    fill_time(schedule, rng, 0)
    fill_spectrum(schedule, rng, 1)
    read_all(schedule, rng, 0)
    read_all(schedule, rng, 1)

    # Run every kind of transform on both banks
    for round_index in range(args.rounds):
        print("aec_fft_vectors: round %d" % round_index)
        kinds = [(bank, inverse, scaled) for bank in (0, 1) for inverse in (False, True) for scaled in (False, True)]
        rng.shuffle(kinds)
        for bank, inverse, scaled in kinds:
            source = rng.random()
            if source < 0.4:
                fill_time(schedule, rng, bank)
            elif source < 0.7:
                fill_spectrum(schedule, rng, bank)
            elif source < 0.8:
                random_operations(schedule, rng, bank, 20)
            schedule.start(bank, inverse, scaled)
            if args.misuse:
                schedule.cycle(1)["ld"] = [1, bank, 0, 5, 0]
            random_operations(schedule, rng, 1 - bank, rng.randint(0, 200))
            schedule.join()
            if rng.random() < 0.7:
                read_all(schedule, rng, bank)
            else:
                for _ in range(16):
                    schedule.read(bank, rng.random() < 0.5, 2 * rng.randrange(32))
    schedule.flush(len(schedule.segment))

    if args.corrupt:
        for number, line in enumerate(schedule.lines):
            fields = line.split()
            if fields[0] == "C" and fields[28] == "1":
                fields[32] = str(int(fields[32]) ^ 1)
                schedule.lines[number] = " ".join(fields)
                break

    args.output.write_text("\n".join(schedule.lines) + "\n")
    print("aec_fft_vectors: %d cycles, %d transforms, %d reads written to %s"
          % (sum(1 for line in schedule.lines if line[0] == "C"), schedule.transforms, schedule.reads, args.output))


if __name__ == "__main__":
    main()
