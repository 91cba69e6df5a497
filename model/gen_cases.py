#!/usr/bin/env python3
import argparse
import pathlib
import random

import fjc_model as fjc

MAX_LINES = 400
FIRST_BLOCK = 10                   # the strobe on line 0 gives this block row 0
STIM_DIGITS = 196
EXPECT_DIGITS = 241


# CASE BUILDING
class Case:
    def __init__(self, name, seed, lines, jitter_enable, rows_m1):
        self.name = name
        self.random = random.Random(seed)
        self.lines = lines
        self.jitter_enable = jitter_enable
        self.rows_m1 = rows_m1
        self.table = [0] * fjc.TABLE_ENTRIES
        self.valid = [0] * lines
        self.data = [[(0, 0)] * fjc.SAMPLES for _ in range(lines)]
        self.word = [0] * lines
        self.word_valid = [0] * lines
        self.sync = [0] * lines
        self.sync[0] = 1

    def fill_table(self, draw):
        self.table = [draw() for _ in range(fjc.TABLE_ENTRIES)]

    def random_block(self, draw=None):
        draw = draw or (lambda: self.random.randint(-128, 127))
        return [(draw(), draw()) for _ in range(fjc.SAMPLES)]

    def set_word(self, line, word):
        self.word[line] = word
        self.word_valid[line] = 1

    def hold_words(self):
        """Keep the last written word on the bus where dly_valid is low."""
        for line in range(1, self.lines):
            if not self.word_valid[line]:
                self.word[line] = self.word[line - 1]

    def word_for_block(self, line):
        """Delay word that applies to the block on a line."""
        word = 0
        for earlier in range(line - fjc.DLY_LEAD + 1):
            if self.word_valid[earlier]:
                word = self.word[earlier]
        return word

    def check(self):
        assert self.lines <= MAX_LINES
        assert self.sync[0] == 1
        assert not any(self.valid[:FIRST_BLOCK])
        assert not any(self.valid[self.lines - fjc.LATENCY - 1:])


# STIMULUS AND EXPECTED RESULTS
def stimulus_word(case, line):
    word = fjc.pack_adc(case.data[line])
    word |= case.valid[line] << 768
    word |= fjc.to_unsigned(case.word[line], fjc.WORD_BITS) << 769
    word |= case.word_valid[line] << 779
    word |= case.sync[line] << 780
    return word


def simulate(case):
    model = fjc.PortModel(case.table)
    model.configure(case.jitter_enable, case.rows_m1)
    expected = []
    for line in range(case.lines):
        data, valid = model.step(case.data[line], case.valid[line], fjc.to_unsigned(case.word[line], fjc.WORD_BITS),
                                 case.word_valid[line], case.sync[line])
        expected.append(data | valid << 960)
    return expected


def write_case(case, folder):
    case.check()
    expected = simulate(case)
    folder = folder / case.name
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// written by model/gen_cases.py, case {case.name}\n"

    def write(name, lines):
        (folder / name).write_text(header + "".join(line + "\n" for line in lines))

    write("config.hex", [f"{case.jitter_enable:02x}", f"{case.rows_m1:02x}"])
    write("table.hex", [f"{fjc.to_unsigned(entry, fjc.WORD_BITS):03x}" for entry in case.table])
    write("stim.hex", [f"{stimulus_word(case, line):0{STIM_DIGITS}x}" for line in range(case.lines)])
    write("expect.hex", [f"{word:0{EXPECT_DIGITS}x}" for word in expected])
    return expected


# BASIC
def basic():
    case = Case("basic", 1, 240, 1, 3)
    case.fill_table(lambda: case.random.randint(-96, 95))
    for line in range(FIRST_BLOCK, case.lines - fjc.LATENCY - 1):
        case.valid[line] = 1
        case.data[line] = case.random_block()
    for line in range(0, case.lines, 24):
        case.set_word(line, case.random.randint(-160, 159))
    case.hold_words()
    return case, None


# EDGES
EXTREME_WORDS = [-512, -384, -257, -256, -255, -129, -128, -1, 0, 1, 127, 128, 254, 255, 256, 383, 511]
EXTREME_SAMPLES = [-128, -127, -1, 0, 1, 126, 127]


def edges():
    case = Case("edges", 2, 320, 1, 7)
    case.fill_table(lambda: case.random.choice(EXTREME_WORDS))
    last = case.lines - fjc.LATENCY - 1
    for line in range(FIRST_BLOCK, last):
        case.valid[line] = 1
        pattern = case.random.randrange(5)
        if pattern == 0:
            value = case.random.choice((-128, 127))
            case.data[line] = [(value, -1 - value)] * fjc.SAMPLES
        elif pattern == 1:
            case.data[line] = [(-128, 127) if index % 2 else (127, -128) for index in range(fjc.SAMPLES)]
        elif pattern == 2:
            case.data[line] = case.random_block(lambda: case.random.choice((-128, 127)))
        elif pattern == 3:
            case.data[line] = case.random_block(lambda: case.random.choice(EXTREME_SAMPLES))
        else:
            case.data[line] = case.random_block()

    # words held 12 lines each, then the list again in random order
    words = EXTREME_WORDS + case.random.sample(EXTREME_WORDS, len(EXTREME_WORDS))
    for number, line in enumerate(range(0, last, 12)):
        case.set_word(line, words[number % len(words)])
    case.hold_words()

    # worked example in sample 0 of one block, taps (-128, -128, 127, -128) at mu = 128
    example = 200
    case.data[example - 1][46] = (-128, -128)
    case.data[example - 1][47] = (127, 127)
    case.data[example][0] = (-128, -128)
    case.data[example][1] = (-128, -128)
    row = (example - FIRST_BLOCK) % (case.rows_m1 + 1)
    case.table[row * fjc.SAMPLES] = 128 - case.word_for_block(example)
    return case, (example, 0, (15, 15))


# GAPS
def gaps():
    case = Case("gaps", 3, 360, 1, 2)
    case.fill_table(lambda: case.random.randint(-128, 127))
    last = case.lines - fjc.LATENCY - 1

    # runs of valid blocks and the gaps after them, singles among them
    runs = [(30, 1), (20, 2), (1, 3), (1, 1), (25, 5), (1, 4), (3, 1), (40, 7), (1, 1), (2, 2), (30, 3), (17, 6)]
    line = FIRST_BLOCK
    for length, gap in runs:
        for offset in range(length):
            if line + offset < last:
                case.valid[line + offset] = 1
        line += length + gap
    while line < last:
        length = case.random.randint(1, 12)
        for offset in range(min(length, last - line)):
            case.valid[line + offset] = 1
        line += length + case.random.randint(1, 4)

    # junk in invalid cycles must not reach a tap
    for line in range(case.lines):
        case.data[line] = case.random_block()

    # strobes before the first block after a gap, twice in a row in mid-traffic, and with delay words
    for line in (151, 203, 204, 261):
        case.sync[line] = 1
    for line in range(case.lines):
        case.word[line] = case.random.randint(-300, 300)
        if case.random.random() < 0.2:
            case.word_valid[line] = 1
    for line in (203, 204, 205):
        case.word_valid[line] = 1
    return case, None


CASES = [basic, edges, gaps]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    for build in CASES:
        case, probe = build()
        expected = write_case(case, arguments.out)
        if probe:
            line, index, value = probe
            word = expected[line + fjc.LATENCY]
            assert word >> 960 & 1, "probe block is not valid at the output"
            found = fjc.unpack_out(word)[index]
            assert found == value, f"case {case.name}: block on line {line} sample {index} gives {found}"
        blocks = sum(case.valid)
        print(f"{case.name}: {case.lines} lines, {blocks} valid blocks")


if __name__ == "__main__":
    main()
