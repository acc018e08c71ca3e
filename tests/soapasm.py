#!/usr/bin/env python3
"""Assembler for Soapberry-DSP programs, writing packet files for the testbench."""

import argparse
import re
import sys

LANE_FUNCS = {"mac": 0, "msu": 1, "mpy": 2, "add": 3, "sub": 4, "shift": 5, "mov": 6}
QUAD_FUNCS = {"qmac": 0, "qmsu": 1, "qmpy": 2}
POSTS = {"": 0, "r": 1, "s": 2, "rs": 3}
BRANCHES = {"br": 0, "brz": 1, "brnz": 2, "brneg": 3}
MODES = {"": 0, "+": 1, "+m": 2, "+r": 3}
SETUP_KINDS = {"a": 0, "m": 1, "l": 2, "b": 3}

HALT_PARCEL = 0xA001


class AsmError(Exception):
    pass


class Word:
    """One slot word; encode() returns its 16 or 32 bits without the E bit."""

    def __init__(self, size, encode, text, slots=()):
        self.size = size
        self.encode = encode
        self.text = text
        self.slots = slots


class Bundle:
    def __init__(self, words, line_number, align, labels, no_end):
        self.words = words
        self.line_number = line_number
        self.align = align
        self.labels = labels
        self.no_end = no_end
        self.pads = 0
        self.address = 0

    def size(self):
        return sum(w.size for w in self.words) + self.pads


class Program:
    def __init__(self):
        self.symbols = {}
        self.segments = []          # [start parcel, [Bundle]]
        self.xdata = {}
        self.ydata = {}
        self.start = None
        self.out = None
        self.clear_flags = False
        self.data_target = None
        self.data_word = 0
        self.data_half = 0

    # EXPRESSIONS
    def value(self, text, line_number):
        text = text.strip()
        try:
            return int(eval(text, {"__builtins__": {}}, dict(self.symbols)))
        except NameError as error:
            raise AsmError(f"line {line_number}: unknown symbol in '{text}' ({error})")
        except Exception as error:
            raise AsmError(f"line {line_number}: bad expression '{text}' ({error})")


def field(value, bits, line_number, name, signed=False):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << bits) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if not low <= value <= high:
        raise AsmError(f"line {line_number}: {name} {value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def register(text, line_number, prefix="r"):
    match = re.fullmatch(prefix + r"(\d+)", text.strip())
    if not match:
        raise AsmError(f"line {line_number}: expected {prefix}N, got '{text}'")
    return int(match.group(1))


def half_register(text, line_number):
    match = re.fullmatch(r"r(\d+)\.([lh])", text.strip())
    if not match:
        raise AsmError(f"line {line_number}: expected rN.l or rN.h, got '{text}'")
    return int(match.group(1)), 1 if match.group(2) == "h" else 0


def address_register(text, line_number):
    match = re.fullmatch(r"a([0-3])(\+m|\+r|\+)?", text.strip())
    if not match:
        raise AsmError(f"line {line_number}: expected aN, aN+, aN+m or aN+r, got '{text}'")
    return int(match.group(1)), MODES[match.group(2) or ""]


def operands(text):
    return [part.strip() for part in text.split(",")] if text.strip() else []


def parse_word(program, text, line_number):
    """Returns a Word; values that need labels are resolved at encode time."""
    text = text.strip()
    mnemonic, _, rest = text.partition(" ")
    base, _, suffix = mnemonic.partition(".")
    args = operands(rest)

    def need(count):
        if len(args) != count:
            raise AsmError(f"line {line_number}: '{text}' needs {count} operands")

    if base in ("pad", "nop", "halt"):
        need(0)
        code = {"pad": 0x3000, "nop": 0x2000, "halt": 0x2001}[base]
        return Word(1, lambda: code, text, () if base == "pad" else ("control",))

    if base in ("raw16", "raw32"):
        need(1)
        size = 1 if base == "raw16" else 2
        return Word(size, lambda: program.value(args[0], line_number), text)

    if base in LANE_FUNCS:
        func = LANE_FUNCS[base]
        if suffix not in POSTS:
            raise AsmError(f"line {line_number}: unknown post '{suffix}'")
        post = POSTS[suffix]
        lane_text, _, first = args[0].partition(" ") if args else ("", "", "")
        lane = register(lane_text, line_number, "l")
        if lane > 3:
            raise AsmError(f"line {line_number}: lane {lane}")
        args[0] = first
        if func in (0, 1, 2):
            need(3)
            d = register(args[0], line_number)
            a, ah = half_register(args[1], line_number)
            b, bh = half_register(args[2], line_number)
        elif func in (3, 4):
            need(3)
            d = register(args[0], line_number)
            a, ah = register(args[1], line_number), 0
            b, bh = register(args[2], line_number), 0
        elif func == 5:
            need(3)
            d = register(args[0], line_number)
            a, ah = register(args[1], line_number), 0
            shift_text = args[2]
            b, bh = None, 0
        else:
            need(2)
            d = register(args[0], line_number)
            a, ah = register(args[1], line_number), 0
            b, bh = 0, 0

        def encode_lane():
            shift = b
            if shift is None:
                shift = field(program.value(shift_text, line_number), 6, line_number, "shift", signed=True)
            return (field(d, 6, line_number, "d") | func << 6 | post << 9 | 1 << 14
                    | field(a, 6, line_number, "a") << 16 | ah << 22
                    | field(shift, 6, line_number, "b") << 23 | bh << 29 | lane << 30)
        return Word(2, encode_lane, text, (f"lane{lane}",))

    if base in QUAD_FUNCS:
        need(3)
        if suffix not in POSTS:
            raise AsmError(f"line {line_number}: unknown post '{suffix}'")
        post = POSTS[suffix]
        group = register(args[0], line_number, "g")
        pair = register(args[1], line_number, "p")
        b, bh = half_register(args[2], line_number)
        code = (field(group, 4, line_number, "g") | QUAD_FUNCS[base] << 4 | post << 7 | 1 << 14 | 1 << 12
                | field(pair, 5, line_number, "p") << 16 | field(b, 6, line_number, "b") << 21 | bh << 27)
        return Word(2, lambda: code, text, ("lane0", "lane1", "lane2", "lane3"))

    if base in ("xld", "yld"):
        need(2)
        memory = 0 if base == "xld" else 1
        pair = register(args[0], line_number, "p")
        n, mode = address_register(args[1], line_number)
        code = memory << 12 | field(pair, 5, line_number, "p") << 2 | n << 7 | mode << 9
        return Word(1, lambda: code, text, ("xy"[memory],))

    if base in ("xst", "yst"):
        need(2)
        if suffix not in ("", "h"):
            raise AsmError(f"line {line_number}: unknown store suffix '{suffix}'")
        memory = 0 if base == "xst" else 1
        source = register(args[0], line_number)
        n, mode = address_register(args[1], line_number)
        rs = 1 if suffix == "h" else 0
        code = memory << 12 | 1 << 11 | mode << 9 | n << 7 | field(source, 6, line_number, "register") << 1 | rs
        return Word(1, lambda: code, text, ("xy"[memory],))

    if base in BRANCHES:
        cond = BRANCHES[base]
        if cond == 0:
            need(1)
            r, target = 0, args[0]
        else:
            need(2)
            r, target = register(args[0], line_number), args[1]
        return Word(2, lambda: (1 << 14 | 2 << 12 | cond << 8 | field(r, 6, line_number, "r") << 2
                                | field(program.value(target, line_number), 12, line_number, "target") << 16), text,
                    ("control",))

    if base == "loop":
        need(3)

        def encode_loop():
            level = field(program.value(args[0], line_number), 1, line_number, "level")
            start = program.value(args[1], line_number)
            if start % 8:
                raise AsmError(f"line {line_number}: loop start {start} is not on a line boundary")
            end = program.value(args[2], line_number) - 1
            return (1 << 14 | 2 << 12 | 1 << 10 | level << 9 | field(start // 8, 9, line_number, "start line")
                    | field(end, 12, line_number, "end parcel") << 16)
        return Word(2, encode_loop, text, ("control",))

    if base == "lcount":
        need(2)
        return Word(2, lambda: (1 << 14 | 2 << 12 | 2 << 10
                                | field(program.value(args[0], line_number), 1, line_number, "level") << 9
                                | field(program.value(args[1], line_number), 16, line_number, "count") << 16), text,
                    ("control",))

    if base == "set":
        need(2)
        match = re.fullmatch(r"([xy])([amlb])([0-3])", args[0])
        if not match:
            raise AsmError(f"line {line_number}: unknown AGU register '{args[0]}'")
        agu = 0 if match.group(1) == "x" else 1
        kind = SETUP_KINDS[match.group(2)]
        n = int(match.group(3))

        def encode_setup():
            value = program.value(args[1], line_number)
            if kind == 1:
                value = field(value, 12, line_number, "modifier", signed=True)
            else:
                value = field(value, 12 if kind == 0 else 9, line_number, "value")
            return 1 << 14 | 3 << 12 | agu << 11 | kind << 9 | n << 7 | value << 16
        return Word(2, encode_setup, text, ("setup " + match.group(1),))

    raise AsmError(f"line {line_number}: unknown slot word '{text}'")


def parse(program, source_lines):
    segment = [0, []]
    program.segments.append(segment)
    labels = []
    align = False
    for line_number, raw in enumerate(source_lines, 1):
        line = raw.split(";", 1)[0].strip()
        while True:
            match = re.match(r"([A-Za-z_]\w*):\s*(.*)$", line)
            if not match:
                break
            labels.append(match.group(1))
            line = match.group(2)
        if not line:
            continue
        if line.startswith("."):
            directive, _, rest = line.partition(" ")
            args = operands(rest)
            if directive == ".equ":
                program.symbols[args[0]] = program.value(args[1], line_number)
            elif directive == ".org":
                if labels:
                    raise AsmError(f"line {line_number}: label before .org")
                segment = [program.value(args[0], line_number), []]
                program.segments.append(segment)
            elif directive == ".line":
                align = True
            elif directive == ".nops":
                # Bundles of one NOP and seven pads, a line each, to keep a LOOP far enough ahead.
                for _ in range(program.value(args[0], line_number)):
                    filler = Bundle([parse_word(program, "nop", line_number)], line_number, align, labels, False)
                    filler.pads = 7
                    segment[1].append(filler)
                    labels = []
                    align = False
            elif directive in (".xdata", ".ydata"):
                program.data_target = program.xdata if directive == ".xdata" else program.ydata
                program.data_word = program.value(args[0], line_number)
                program.data_half = 0
            elif directive == ".half":
                for arg in args:
                    put_half(program, field(program.value(arg, line_number), 16, line_number, "halfword",
                                            signed=True), line_number)
            elif directive == ".word":
                for arg in args:
                    if program.data_half:
                        raise AsmError(f"line {line_number}: .word after an odd number of halfwords")
                    put_word(program, program.value(arg, line_number) & (1 << 64) - 1, line_number)
            elif directive == ".zero":
                for _ in range(program.value(args[0], line_number)):
                    put_word(program, 0, line_number)
            elif directive == ".clearflags":
                program.clear_flags = True
            elif directive == ".start":
                program.start = (args[0], line_number)
            elif directive == ".out":
                program.out = (args, line_number)
            else:
                raise AsmError(f"line {line_number}: unknown directive {directive}")
            continue
        parts = [part.strip() for part in line.split("|")]
        no_end = "noend" in parts
        duplicates_wanted = "dupok" in parts
        parts = [part for part in parts if part and part not in ("noend", "dupok")]
        words = [parse_word(program, part, line_number) for part in parts]
        taken = [slot for word in words for slot in word.slots]
        if len(taken) != len(set(taken)) and not duplicates_wanted:
            raise AsmError(f"line {line_number}: two words for one slot in '{line}'")
        segment[1].append(Bundle(words, line_number, align, labels, no_end))
        labels = []
        align = False
    if labels:
        raise AsmError(f"labels {labels} at the end of the source")


def put_half(program, value, line_number):
    if program.data_target is None:
        raise AsmError(f"line {line_number}: data before .xdata or .ydata")
    word = program.data_word % 1024
    program.data_target[word] = program.data_target.get(word, 0) & ~(0xFFFF << 16 * program.data_half) \
        | value << 16 * program.data_half
    program.data_half += 1
    if program.data_half == 4:
        program.data_half = 0
        program.data_word += 1


def put_word(program, value, line_number):
    if program.data_target is None:
        raise AsmError(f"line {line_number}: data before .xdata or .ydata")
    program.data_target[program.data_word % 1024] = value
    program.data_word += 1


def layout(program):
    """Places bundles; pads earlier bundles so that aligned bundles start a line."""
    for segment in program.segments:
        start, bundles = segment
        index = 0
        anchor = 0
        while index < len(bundles):
            address = start + sum(b.size() for b in bundles[:index])
            bundle = bundles[index]
            if bundle.align and address % 8:
                deficit = 8 - address % 8
                for j in range(index - 1, anchor - 1, -1):
                    if deficit == 0:
                        break
                    if bundles[j].no_end:
                        continue
                    add = min(8 - bundles[j].size(), deficit)
                    bundles[j].pads += add
                    deficit -= add
                if deficit:
                    filler = Bundle([parse_word(program, "nop", bundle.line_number)], bundle.line_number,
                                    False, [], False)
                    filler.pads = deficit - 1
                    bundles.insert(index, filler)
                    index += 1
                anchor = index
            elif bundle.align:
                anchor = index
            index += 1
        address = start
        for bundle in bundles:
            bundle.address = address
            for label in bundle.labels:
                if label in program.symbols:
                    raise AsmError(f"line {bundle.line_number}: label {label} defined twice")
                program.symbols[label] = address
            address += bundle.size()
        # A label after the last bundle marks the end of the segment.
        segment.append(address)


def encode(program):
    parcels = {}
    for start, bundles, _ in program.segments:
        for bundle in bundles:
            codes = []
            for word in bundle.words:
                code = word.encode()
                codes.append([code & 0xFFFF] if word.size == 1 else [code & 0xFFFF, code >> 16 & 0xFFFF])
            codes.extend([[0x3000] for _ in range(bundle.pads)])
            if not bundle.no_end:
                codes[-1][0] |= 0x8000
            address = bundle.address
            for word in codes:
                for part in word:
                    if address % 4096 in parcels:
                        raise AsmError(f"line {bundle.line_number}: parcel {address % 4096} used twice")
                    parcels[address % 4096] = part
                    address += 1
    return parcels


def packets(program, parcels):
    """Program, X and Y data and register writes as stream words, ended by a zero header word."""
    words = []
    halflines = {}
    for address, part in parcels.items():
        halflines.setdefault(address // 4, [HALT_PARCEL] * 4)[address % 4] = part
    last = max(halflines) if halflines else -1
    # Two half-lines of HALT words behind the program keep fetch inside written memory.
    for extra in (last + 1, last + 2):
        halflines.setdefault(extra % 1024, [HALT_PARCEL] * 4)
    images = [(1, {k: sum(p << 16 * i for i, p in enumerate(v)) for k, v in halflines.items()}),
              (2, program.xdata), (3, program.ydata)]
    for kind, image in images:
        for first, run in runs(image):
            words.append(kind << 60 | len(run) << 32 | first)
            words.extend(run)
    registers = []
    if program.clear_flags:
        registers.append((0, 4))
    if program.start is not None:
        registers.append((1, field(program.value(*program.start), 12, program.start[1], "start")))
    if program.out is not None:
        args, line_number = program.out
        if len(args) != 3 or args[0] not in ("x", "y"):
            raise AsmError(f"line {line_number}: .out x|y, word, count")
        word = field(program.value(args[1], line_number), 10, line_number, "out word")
        count = program.value(args[2], line_number)
        if not 0 <= count <= 1024:
            raise AsmError(f"line {line_number}: out count {count}")
        registers.append((2, (1024 if args[0] == "y" else 0) | word))
        registers.append((3, count))
    for index, value in registers:
        words.append(4 << 60 | 1 << 32 | index)
        words.append(value)
    words.append(0)
    return words


def runs(image):
    """Splits a sparse image into runs of consecutive addresses, one run across the end of memory."""
    result = []
    for address in sorted(image):
        if result and address == result[-1][0] + len(result[-1][1]):
            result[-1][1].append(image[address])
        else:
            result.append((address, [image[address]]))
    if len(result) > 1 and result[0][0] == 0 and result[-1][0] + len(result[-1][1]) == 1024:
        last = result.pop()
        first = result.pop(0)
        result.append((last[0], last[1] + first[1]))
    return result


def sections(source_text):
    """Splits a source at its .section lines; line numbers stay those of the file."""
    parts = [[]]
    for index, line in enumerate(source_text.splitlines()):
        if line.split(";", 1)[0].strip() == ".section":
            parts.append([""] * (index + 1))
        else:
            parts[-1].append(line)
    return [part for part in parts if any(line.split(";", 1)[0].strip() for line in part)]


def assemble(source_text, source_name):
    """Each section is a program of its own, sent and run in turn by the testbench."""
    lines = [f"// generated by tests/soapasm.py from {source_name}, do not edit"]
    programs = []
    for part in sections(source_text):
        program = Program()
        parse(program, part)
        layout(program)
        parcels = encode(program)
        lines.extend(f"{word:016x}" for word in packets(program, parcels))
        programs.append(program)
    return "\n".join(lines) + "\n", programs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--listing", action="store_true", help="print bundle addresses")
    options = parser.parse_args()
    with open(options.source) as handle:
        text = handle.read()
    try:
        output, programs = assemble(text, options.source)
    except AsmError as error:
        sys.exit(f"{options.source}: {error}")
    with open(options.output, "w") as handle:
        handle.write(output)
    for number, program in enumerate(programs if options.listing else []):
        print(f"section {number}")
        for start, bundles, _ in program.segments:
            for bundle in bundles:
                text = " | ".join(word.text for word in bundle.words)
                print(f"{bundle.address:4d} {bundle.address // 8:3d}.{bundle.address % 8} "
                      f"+{bundle.size()} {text}{' +%d pad' % bundle.pads if bundle.pads else ''}")


if __name__ == "__main__":
    main()
