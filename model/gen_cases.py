#!/usr/bin/env python3
"""Write the random token streams of the testbench and their expected output."""

import argparse
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import hb_model  # noqa: E402
from hb_model import Token  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
SEEDS = (1, 2)
SUMMARY_FIELDS = (
    "tokens",
    "words",
    "near_bytes",
    "corr_count",
    "uncorr_count",
    "proto_count",
    "status",
    "fp_valid",
    "fp_offset",
    "inj_bank",
    "inj_data",
    "inj_check",
    "bytes",
    "seed",
)


def near_bytes_from_package():
    package = ROOT / "rtl" / "hb_pkg.sv"
    if package.exists():
        found = re.search(r"NEAR_BYTES\s*=\s*(\d+)", package.read_text())
        if found:
            return int(found.group(1))
    return hb_model.NEAR_BYTES


# STREAMS

class StreamMaker:
    def __init__(self, rng, near_bytes):
        self.rng = rng
        self.near = near_bytes
        self.tokens = []
        self.gaps = []

    def add(self, token, gap=None):
        if gap is None:
            roll = self.rng.random()
            if roll < 0.86:
                gap = 0
            elif roll < 0.96:
                gap = self.rng.randint(1, 4)
            else:
                gap = self.rng.randint(5, 30)
        self.tokens.append(token)
        self.gaps.append(gap)

    def literal(self, count=None, last=False):
        if count is None:
            count = self.rng.randint(1, 8)
        data = bytes(self.rng.randrange(256) for _ in range(8))
        self.add(Token.literal(data, last=last, count=count))
        return min(count, 8)

    def distance(self, offset):
        rng = self.rng
        near = self.near
        choices = [lambda: rng.randint(1, min(15, offset))]
        if offset >= 16:
            choices.append(lambda: rng.randint(16, min(near, offset)))
        if offset >= near - 2:
            choices.append(lambda: rng.randint(near - 2, min(near + 2, offset)))
        if offset > near:
            choices.append(lambda: rng.randint(near + 1, offset))
            choices.append(lambda: rng.randint(near + 1, min(offset, near + 64)))
            choices.append(lambda: rng.randint(max(near + 1, offset - 64), offset))
        return rng.choice(choices)()

    def length(self, room):
        roll = self.rng.random()
        if roll < 0.70:
            length = self.rng.randint(1, 24)
        elif roll < 0.95:
            length = self.rng.randint(25, 200)
        else:
            length = self.rng.randint(201, 1500)
        return max(1, min(length, room))

    def error(self, offset):
        kind = self.rng.randrange(4)
        if kind == 0:
            self.add(Token.literal(bytes(self.rng.randrange(256) for _ in range(8)), count=self.rng.randint(9, 15)))
            return 8
        if kind == 1:
            self.add(Token.literal(bytes(8), count=0))
            return 0
        if kind == 2:
            self.add(Token.match(0, self.rng.randint(1, 65536)))
            return 0
        length = self.rng.randint(1, 40)
        self.add(Token.match(length, self.rng.randint(offset + 1, 65536)))
        return length

    def stream(self, target, reads_of=None):
        offset = 0
        if reads_of is not None:
            for _ in range(8):
                offset += self.literal(8)
        while offset < target:
            if reads_of is not None and offset > self.near + 4 * reads_of + 64:
                for _ in range(3):
                    self.add(Token.match(4 + self.rng.randrange(9), offset - 4 * reads_of))
                    offset += self.tokens[-1].length
                reads_of = None
                continue
            roll = self.rng.random()
            if roll < 0.012:
                offset += self.error(offset)
            elif roll < 0.47 or offset == 0:
                offset += self.literal()
            else:
                length = self.length(target - offset)
                self.add(Token.match(length, self.distance(offset)))
                offset += length
        roll = self.rng.random()
        if not self.tokens or roll < 0.12 or target == 0:
            self.add(Token.end())
        elif roll < 0.15:
            self.add(Token.match(0, 1, last=True))
        else:
            self.tokens[-1].last = True


def make_case(seed, near_bytes):
    rng = random.Random(seed)
    maker = StreamMaker(rng, near_bytes)
    bank = rng.randrange(8)
    if seed % 2:
        injection = (bank, 1 << rng.randrange(32), 0)
    else:
        injection = (bank, 1 << rng.randrange(32), 1 << rng.randrange(7))
    maker.stream(600, reads_of=bank)
    plan = [0, 3, 16, 17, 40, 200, 1000, 9000, 0, 5, 300, 2500, 12000, 64, 1]
    rng.shuffle(plan)
    for target in plan:
        maker.stream(target)
    return maker.tokens, maker.gaps, injection


# OUTPUT FILES

def check_unambiguous(tokens, near_bytes, injection):
    first = hb_model.run(tokens, near_bytes, injection, partial_write_all=False)
    second = hb_model.run(tokens, near_bytes, injection, partial_write_all=True)
    if first.summary() != second.summary() or first.injected != second.injected:
        raise SystemExit("injection depends on the write at a stream end; change the seed")
    if not first.injected:
        raise SystemExit("injection never hits a word")
    if any(word.undefined for word in first.words):
        raise SystemExit("an aliased syndrome lets out a byte of no defined value; change the seed")
    return first


def write_case(seed, near_bytes, directory):
    tokens, gaps, injection = make_case(seed, near_bytes)
    model = check_unambiguous(tokens, near_bytes, injection)
    header = "// generated by model/gen_cases.py from the reference model (seed %d, NEAR_BYTES %d); do not edit\n" % (
        seed,
        near_bytes,
    )
    stem = directory / ("random_%d" % seed)

    with open(stem.with_suffix(".tok"), "w") as handle:
        handle.write(header)
        for token, gap in zip(tokens, gaps):
            handle.write("%028x\n" % ((gap << 104) | token.encode()))

    with open(stem.with_suffix(".out"), "w") as handle:
        handle.write(header)
        for word in model.words:
            flags = int(word.last) | (int(word.last_later) << 1) | (int(word.empty) << 2)
            value = (flags << 160) | (word.poison << 144) | (word.keep << 128) | word.data_int()
            handle.write("%042x\n" % value)

    summary = model.summary()
    values = {
        "tokens": len(tokens),
        "words": len(model.words),
        "near_bytes": near_bytes,
        "corr_count": summary["corr_count"],
        "uncorr_count": summary["uncorr_count"],
        "proto_count": summary["proto_count"],
        "status": summary["status"],
        "fp_valid": int(summary["fp_offset"] is not None),
        "fp_offset": summary["fp_offset"] or 0,
        "inj_bank": injection[0],
        "inj_data": injection[1],
        "inj_check": injection[2],
        "bytes": sum(bin(word.keep).count("1") for word in model.words),
        "seed": seed,
    }
    with open(stem.with_suffix(".sum"), "w") as handle:
        handle.write(header)
        handle.write("// %s\n" % " ".join(SUMMARY_FIELDS))
        for name in SUMMARY_FIELDS:
            handle.write("%016x\n" % values[name])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, action="append", help="seed (repeatable); default: %s" % (SEEDS,))
    parser.add_argument("--near", type=int, default=None, help="NEAR_BYTES; default: from rtl/hb_pkg.sv")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    near_bytes = args.near or near_bytes_from_package()
    args.out.mkdir(parents=True, exist_ok=True)
    for seed in args.seed or SEEDS:
        values = write_case(seed, near_bytes, args.out)
        print(
            "seed %d: %d tokens, %d words, %d bytes, corr %d, uncorr %d, proto %d"
            % (
                seed,
                values["tokens"],
                values["words"],
                values["bytes"],
                values["corr_count"],
                values["uncorr_count"],
                values["proto_count"],
            )
        )


if __name__ == "__main__":
    main()
