"""Test case sets for the testbench"""

import argparse
import os
import random
import sys

from ppe_format import (CHUNK_BYTES, DECODE_ERROR_KINDS, DISTANCE_BEYOND_OUTPUT,
                        DISTANCE_ZERO, INPUT_LEFTOVER, INPUT_UNDERRUN, OFFSET_HIGH_BITS,
                        OUTPUT_OVERFLOW, Token, compress_chunk, compress_page,
                        compress_tokens, decode_error_kind, encode_tokens, parse_chunk)
from ppe_model import (OFFSET_NOT_BELOW_LENGTH, OFFSETS_NOT_INCREASING, RAW_CHUNK_SIZE,
                       STATUS_COMMAND_ERROR, STATUS_DECODE_ERROR, STATUS_OK, Region,
                       check_command, execute, write_set)
from ppe_workload import (INCOMPRESSIBLE, PAGE_KINDS, RUN_LENGTH, STRUCTURED, TEXT,
                          make_page, workload_kinds)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SET_NAMES = ("workload", "directed", "raw", "errors", "small")
WORKLOAD_PAGES = 64
REGION_LIMIT = 256 * 1024
SET_FILE_LIMIT = 1536 * 1024


class CaseSet:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.region = Region()
        self.commands = []
        self.host_pages = set()

    def host_page(self):
        while True:
            value = self.rng.randrange(1 << 32)
            if value not in self.host_pages:
                self.host_pages.add(value)
                return value

    def add_chunks(self, chunks, kinds, gap=0):
        command = self.region.place_chunks(chunks, self.host_page(), gap)
        command.kinds = kinds
        self.commands.append(command)
        return command

    def add_page(self, kind):
        page = make_page(kind, self.rng)
        return self.add_chunks(compress_page(page), [kind] * 4)

    def finish(self):
        pages = []
        for command in self.commands:
            result = execute(command, self.region.image)
            if result.status != command.expected_status:
                raise AssertionError(f"{self.name}: command {len(pages)} gives status {result.status}, "
                                     f"expected {command.expected_status} ({result.detail})")
            pages.append(result.page)
        if len(self.region.image) > REGION_LIMIT:
            raise AssertionError(f"{self.name}: region of {len(self.region.image)} bytes")
        return self.commands, bytes(self.region.image), pages


def random_bytes(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


def token_chunk(tokens):
    data = encode_tokens(tokens)
    parse_chunk(data)
    if len(data) >= CHUNK_BYTES:
        raise AssertionError("directed chunk does not compress")
    return data, False


# Sets

def workload_set():
    cases = CaseSet("workload", 0x5701)
    for kind in workload_kinds(WORKLOAD_PAGES, 0x5702):
        cases.add_page(kind)
    return cases.finish()


def small_set():
    cases = CaseSet("small", 0x5301)
    for kind in (TEXT, RUN_LENGTH, STRUCTURED, INCOMPRESSIBLE):
        cases.add_page(kind)
    return cases.finish()


def raw_set():
    cases = CaseSet("raw", 0x5201)
    cases.add_page(INCOMPRESSIBLE)

    # Every raw flag pattern, with the page moved off the slot boundary
    gaps = [0, 8, 13, 31, 32, 45, 1, 63, 7, 24, 2, 40, 17, 56, 5, 33]
    for mask in range(16):
        chunks = []
        kinds = []
        for index in range(4):
            if mask >> index & 1:
                data = random_bytes(cases.rng, CHUNK_BYTES)
                kinds.append(INCOMPRESSIBLE)
            else:
                kind = PAGE_KINDS[(mask + index) % 3]
                data = make_page(kind, cases.rng)[index * CHUNK_BYTES:(index + 1) * CHUNK_BYTES]
                kinds.append(kind)
            chunks.append(compress_chunk(data))
            if chunks[-1][1] != bool(mask >> index & 1):
                raise AssertionError("raw flag differs from the chunk's kind")
        cases.add_chunks(chunks, kinds, gaps[mask])

    cases.add_page(INCOMPRESSIBLE)
    return cases.finish()


def distance_tokens(rng, lengths, literal_extra):
    """Tokens covering every distance 1 to 24 at every output alignment."""
    chunks = []
    tokens = []
    position = 0
    for distance in range(1, 25):
        for alignment in range(8):
            length = lengths[(distance * 8 + alignment) % len(lengths)]
            literals = (alignment - position) % 8 + literal_extra
            while position + literals < distance:
                literals += 8
            if position + literals + length > CHUNK_BYTES - 24:
                tokens.append(Token(random_bytes(rng, CHUNK_BYTES - position)))
                chunks.append(token_chunk(tokens))
                tokens = []
                position = 0
                literals = alignment + literal_extra
                while literals < distance:
                    literals += 8
            tokens.append(Token(random_bytes(rng, literals), length, distance))
            position += literals + length
    tokens.append(Token(random_bytes(rng, CHUNK_BYTES - position)))
    chunks.append(token_chunk(tokens))
    return chunks


def far_tokens(rng, literal_count, match_length, distances):
    """Short tokens of far matches with alternating distances, sweeping both alignments."""
    preamble = max(distances) + 8
    tokens = []
    position = 0
    index = 0
    while position + literal_count + match_length + 40 < CHUNK_BYTES:
        # Shift the output alignment by one every eight tokens with a 9-byte token
        if index and index % 8 == 0:
            tokens.append(Token(random_bytes(rng, 1), 8, distances[1]))
            position += 9

        # Any 64 tokens in a row then meet every pair of source and output alignment
        literals = literal_count + (preamble if index == 0 else 0)
        start = position + literals
        base = distances[index % len(distances)]
        distance = base + (start - index % 8 - base) % 8
        tokens.append(Token(random_bytes(rng, literals), match_length, distance))
        position = start + match_length
        index += 1
    tokens.append(Token(random_bytes(rng, CHUNK_BYTES - position)))
    return token_chunk(tokens)


def joined_tokens(rng):
    """Literal-free short matches, so several operations meet in one output word."""
    tokens = [Token(random_bytes(rng, 160), 4, 150)]
    position = 164
    distances = [9, 17, 33, 70, 150, 12, 5, 3, 64, 63, 8, 7, 100, 1, 16, 15, 2, 120]
    index = 0
    while position < CHUNK_BYTES - 40:
        distance = distances[index % len(distances)]
        literal_count = (index // len(distances)) % 3
        length = 4 + (index % 5)
        tokens.append(Token(random_bytes(rng, literal_count), length, distance))
        position += literal_count + length
        index += 1
    tokens.append(Token(random_bytes(rng, CHUNK_BYTES - position)))
    return token_chunk(tokens)


def extension_tokens(rng, literal_counts, match_lengths, final_literals):
    """Literal runs and matches long enough to need extension bytes."""
    tokens = []
    position = 0
    for literal_count, (match_length, distance) in zip(literal_counts, match_lengths):
        literal_count = max(literal_count, distance - position)
        tokens.append(Token(random_bytes(rng, literal_count), match_length, distance))
        position += literal_count + match_length
    remaining = CHUNK_BYTES - position - final_literals
    while remaining > 0:
        if remaining < 5:
            final_literals += remaining
            break
        length = min(remaining - 1, 300)
        tokens.append(Token(random_bytes(rng, 1), length, 37))
        remaining -= length + 1
    tokens.append(Token(random_bytes(rng, final_literals)))
    return token_chunk(tokens)


def match_end_tokens(rng):
    """A chunk that ends with a far match reaching byte 1024, and no literal token after it."""
    tokens = [Token(random_bytes(rng, 300), 100, 7)]
    position = 400
    while position < CHUNK_BYTES - 200:
        tokens.append(Token(random_bytes(rng, 3), 13, 250))
        position += 16
    tokens.append(Token(random_bytes(rng, 5), CHUNK_BYTES - position - 5, 300))
    return token_chunk(tokens)


def directed_set():
    cases = CaseSet("directed", 0x5401)
    rng = cases.rng

    # Every distance 1 to 24 at every output alignment, three match lengths
    for lengths, extra in (([4, 5, 6, 7, 9, 12, 17, 19], 0), ([4, 20, 8, 33], 1), ([11, 4, 15, 26, 6], 3)):
        chunks = distance_tokens(rng, lengths, extra)
        while len(chunks) % 4:
            chunks.append(compress_chunk(make_page(STRUCTURED, rng)[:CHUNK_BYTES]))
        for start in range(0, len(chunks), 4):
            cases.add_chunks(chunks[start:start + 4], ["directed"] * 4)

    # Far matches with alternating distances at every alignment
    for shapes in (((2, 6, [100, 230]), (2, 6, [64, 300]), (2, 6, [71, 150]), (2, 6, [130, 131])),
                   ((0, 8, [64, 200]), (1, 5, [250, 71]), (3, 9, [96, 97]), (0, 4, [80, 300])),
                   ((2, 6, [517, 90]), (1, 5, [900, 65]), (0, 12, [700, 66]), (4, 4, [600, 333]))):
        chunks = [far_tokens(rng, literal_count, match_length, distances)
                  for literal_count, match_length, distances in shapes]
        cases.add_chunks(chunks, ["directed"] * 4)

    # Extension bytes, joined operations, and chunks ending at byte 1024
    chunks = [
        extension_tokens(rng, [15, 16, 270], [(4, 3), (19, 20), (20, 100)], 270),
        extension_tokens(rng, [1, 1, 2], [(274, 1), (529, 9), (34, 300)], 15),
        extension_tokens(rng, [14, 0], [(500, 300), (19, 64)], 205),
        joined_tokens(rng),
    ]
    cases.add_chunks(chunks, ["directed"] * 4)
    chunks = [
        extension_tokens(rng, [8], [(1000, 1)], 16),
        extension_tokens(rng, [30], [(18, 8)], 525),
        match_end_tokens(rng),
        extension_tokens(rng, [64], [(4, 64)], 1),
    ]
    cases.add_chunks(chunks, ["directed"] * 4)
    return cases.finish()


# Error cases

def bad_chunk(kind, variant, rng):
    """A chunk that breaks the format in one way, otherwise a valid chunk."""
    page = make_page(TEXT if variant == 0 else STRUCTURED, rng)
    tokens = compress_tokens(page[:CHUNK_BYTES])
    matches = [i for i, token in enumerate(tokens) if token.match_length]
    middle = matches[len(matches) // 3]
    data = bytearray(encode_tokens(tokens))

    def offset_position(index):
        before = len(encode_tokens(tokens[:index]))
        token = tokens[index]
        literal_count = len(token.literals)
        extension = (literal_count - 15) // 255 + 1 if literal_count >= 15 else 0
        return before + 1 + extension + literal_count

    def output_position(index):
        return sum(len(t.literals) + t.match_length for t in tokens[:index]) + len(tokens[index].literals)

    if kind == DISTANCE_ZERO:
        at = offset_position(middle)
        data[at:at + 2] = bytes(2)
    elif kind == DISTANCE_BEYOND_OUTPUT:
        first = next(i for i, token in enumerate(tokens) if token.match_length)
        at = offset_position(first)
        data[at:at + 2] = (output_position(first) + 1 + 5 * variant).to_bytes(2, "little")
    elif kind == OFFSET_HIGH_BITS:
        at = offset_position(middle)
        data[at + 1] |= 0x04 if variant == 0 else 0x80
    elif kind == OUTPUT_OVERFLOW:
        if variant == 0:
            tokens[-1] = Token(tokens[-1].literals + b"!")
        else:
            last = max(i for i, token in enumerate(tokens) if token.match_length)
            tokens[last] = Token(tokens[last].literals, tokens[last].match_length + 40, tokens[last].distance)
        data = bytearray(encode_tokens(tokens))
    elif kind == INPUT_UNDERRUN:
        data = data[:len(data) - 1 - 6 * variant]
    elif kind == INPUT_LEFTOVER:
        data += bytes([0x00]) if variant == 0 else random_bytes(rng, 5)
    found = decode_error_kind(bytes(data))
    if found != kind:
        raise AssertionError(f"bad chunk for {kind} decodes as {found}")
    return bytes(data), False


def errors_set():
    cases = CaseSet("errors", 0x5501)
    rng = cases.rng
    clean_kinds = [RUN_LENGTH, STRUCTURED]

    def clean():
        cases.add_page(clean_kinds[len(cases.commands) // 2 % 2])

    def good_chunks():
        page = make_page(RUN_LENGTH, rng)
        return [compress_chunk(page[i * CHUNK_BYTES:(i + 1) * CHUNK_BYTES]) for i in range(4)]

    # Each decode error kind, in chunk 0 and in chunk 3
    clean()
    for kind in DECODE_ERROR_KINDS:
        for chunk_index, variant in ((0, 0), (3, 1)):
            chunks = good_chunks()
            chunks[chunk_index] = bad_chunk(kind, variant, rng)
            command = cases.add_chunks(chunks, [kind if i == chunk_index else RUN_LENGTH for i in range(4)])
            command.expected_status = STATUS_DECODE_ERROR
            command.note = f"{kind} in chunk {chunk_index}"
            clean()

    # Each command check
    def broken(note, change):
        page = make_page(INCOMPRESSIBLE if "raw" in note else STRUCTURED, rng)
        command = cases.add_chunks(compress_page(page), ["command_error"] * 4)
        change(command)
        command.expected_status = STATUS_COMMAND_ERROR
        command.note = note
        clean()

    def equal_offsets(command):
        command.offsets[1] = command.offsets[0]

    def decreasing_offsets(command):
        command.offsets[2] = command.offsets[1] - 1

    def offset_at_length(command):
        command.length = command.offsets[3]

    def offset_beyond_length(command):
        command.length = command.offsets[2] - 3

    def raw_short(command):
        command.offsets[2] -= 1

    def raw_long(command):
        command.length += 1

    for note, change, check in (("offsets equal", equal_offsets, OFFSETS_NOT_INCREASING),
                                ("offsets decreasing", decreasing_offsets, OFFSETS_NOT_INCREASING),
                                ("offset at length", offset_at_length, OFFSET_NOT_BELOW_LENGTH),
                                ("offset beyond length", offset_beyond_length, OFFSET_NOT_BELOW_LENGTH),
                                ("raw chunk short", raw_short, RAW_CHUNK_SIZE),
                                ("raw chunk long", raw_long, RAW_CHUNK_SIZE)):
        broken(note, change)
        command = cases.commands[-2]
        if check_command(command) != check:
            raise AssertionError(f"{note} fails {check_command(command)}, not {check}")
    return cases.finish()


BUILDERS = {
    "workload": workload_set,
    "directed": directed_set,
    "raw": raw_set,
    "errors": errors_set,
    "small": small_set,
}


def generate(directory, names=SET_NAMES):
    for name in names:
        commands, region, pages = BUILDERS[name]()
        target = os.path.join(directory, name)
        write_set(target, commands, region, pages)
        sizes = {entry: os.path.getsize(os.path.join(target, entry)) for entry in os.listdir(target)}
        if max(sizes.values()) > SET_FILE_LIMIT:
            raise AssertionError(f"{name}: a file exceeds {SET_FILE_LIMIT} bytes")
        failed = sum(command.expected_status != STATUS_OK for command in commands)
        print(f"{name}: {len(commands)} commands ({failed} failing), region {len(region)} bytes")


def workload_report():
    """Print the workload's figures by page kind and for the whole mix."""
    from ppe_lane_cycles import cycles_per_page, isolated_chunk_cycles, simulate
    commands, region, _ = workload_set()
    kinds = [command.kinds[0] for command in commands]
    mixed = simulate(commands, region)
    print("kind            pages  bytes/page  chunk cycles alone  chunk cycles in the mix  cycles/page")
    for kind in PAGE_KINDS:
        subset = [command for command in commands if command.kinds[0] == kind]
        alone = []
        for command in subset:
            for (start, end), raw in zip(command.chunk_bounds(), command.raw):
                base = command.slot * 64
                alone.append(isolated_chunk_cycles(region[base + start:base + end], raw))
        in_mix = [chunk.decode_cycles for page, kind_of in zip(mixed.pages, kinds) if kind_of == kind
                  for chunk in page]
        stream = simulate(subset, region)
        size = sum(command.length for command in subset) / len(subset)
        print(f"{kind:15s} {len(subset):5d} {size:11.0f} {sum(alone) / len(alone):19.1f} "
              f"{sum(in_mix) / len(in_mix):24.1f} {cycles_per_page(stream):12.1f}")
    size = sum(command.length for command in commands) / len(commands)
    print(f"{'mix':15s} {len(commands):5d} {size:11.0f} {'':19s} {'':24s} {cycles_per_page(mixed):12.1f}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case sets.")
    parser.add_argument("--out", default=CASES, help="folder for the sets")
    parser.add_argument("--report", action="store_true", help="print the workload figures by page kind")
    parser.add_argument("sets", nargs="*", default=list(SET_NAMES))
    arguments = parser.parse_args(argv)
    if arguments.report:
        workload_report()
        return 0
    generate(arguments.out, arguments.sets)
    return 0


if __name__ == "__main__":
    sys.exit(main())
