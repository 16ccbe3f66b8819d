#!/usr/bin/env python3
"""Lane test vectors"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ppe_format import (CHUNK_BYTES, MIN_MATCH, Token, compress_chunk,  # noqa: E402
                        encode_tokens)
from ppe_model import check_command, chunk_addresses, load_set  # noqa: E402
from ppe_workload import PAGE_KINDS, make_page  # noqa: E402

BEAT_BYTES = 32
WORD_BYTES = 8


def partial_decode(data):
    """Decode a chunk up to its first error, as (output, failed)."""
    out = bytearray()
    position = 0

    def take():
        nonlocal position
        if position >= len(data):
            raise IndexError
        position += 1
        return data[position - 1]

    def extend(value):
        if value != 15:
            return value
        while True:
            extra = take()
            value += extra
            if extra != 255:
                return value

    try:
        while len(out) < CHUNK_BYTES:
            token = take()
            literal_count = extend(token >> 4)
            if len(out) + literal_count > CHUNK_BYTES:
                return bytes(out), True
            if position + literal_count > len(data):
                return bytes(out), True
            out += data[position:position + literal_count]
            position += literal_count
            if len(out) == CHUNK_BYTES:
                break
            offset = take() | (take() << 8)
            distance = offset & 0x3FF
            if offset >> 10 or distance == 0 or distance > len(out):
                return bytes(out), True
            length = extend(token & 15) + MIN_MATCH
            if len(out) + length > CHUNK_BYTES:
                return bytes(out), True
            for _ in range(length):
                out.append(out[-distance])
    except IndexError:
        return bytes(out), True
    return bytes(out), position != len(data)


def words(data):
    data = bytes(data) + bytes(-len(data) % WORD_BYTES)
    return [int.from_bytes(data[i:i + WORD_BYTES], "little") for i in range(0, len(data), WORD_BYTES)]


class Vectors:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.chunks = 0
        self.errors = 0

    def add(self, stored, raw, skip, name):
        if raw:
            output, failed = bytes(stored), False
        else:
            output, failed = partial_decode(stored)
        beats = -(-(skip + len(stored)) // BEAT_BYTES)
        filler = bytes(self.rng.randrange(256) for _ in range(beats * BEAT_BYTES))
        image = bytearray(filler)
        image[skip:skip + len(stored)] = stored
        expected = words(output[:len(output) - len(output) % WORD_BYTES])
        header = (len(stored) & 0x1FFF) | (skip << 13) | (int(raw) << 18) | (int(failed) << 19)
        header |= len(expected) << 20
        header |= beats << 28
        header |= (self.chunks % 8) << 40
        header |= (self.chunks % 4) << 43
        self.lines.append(f"{header:016x} // chunk {self.chunks} {name}")
        self.lines += [f"{word:016x}" for word in words(image)]
        self.lines += [f"{word:016x}" for word in expected]
        self.chunks += 1
        self.errors += int(failed)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(f"{self.chunks:016x}\n")
            handle.write("\n".join(self.lines) + "\n")


# Directed chunks

def directed(vectors, rng):
    def tokens_chunk(tokens):
        return encode_tokens(tokens)

    def random_bytes(count):
        return bytes(rng.randrange(256) for _ in range(count))

    # every short distance at every output alignment
    for distance in range(1, 16):
        for alignment in range(8):
            head = random_bytes(distance + alignment)
            tokens = [Token(head, 40 + alignment, distance)]
            used = len(head) + 40 + alignment
            tokens.append(Token(random_bytes(CHUNK_BYTES - used)))
            vectors.add(tokens_chunk(tokens), False, rng.randrange(32), f"distance {distance} alignment {alignment}")

    # alternating far and near matches with short literals, every alignment
    for alignment in range(8):
        tokens = [Token(random_bytes(200 + alignment))]
        used = 200 + alignment
        while used < CHUNK_BYTES - 40:
            literal_count = rng.choice([0, 1, 2, 3, 5])
            length = rng.choice([4, 5, 6, 7, 9, 12, 20])
            distance = rng.choice([64, 65, 70, 100, 150, 199, 8, 9, 17, 33, 63])
            distance = min(distance, used + literal_count)
            tokens.append(Token(random_bytes(literal_count), length, distance))
            used += literal_count + length
        tokens.append(Token(random_bytes(CHUNK_BYTES - used)))
        vectors.add(tokens_chunk(tokens), False, rng.randrange(32), f"far and near, alignment {alignment}")

    # long literal runs and long match extensions
    tokens = [Token(random_bytes(300)), Token(random_bytes(7), 270, 5), Token(random_bytes(17), 19 + 255 + 10, 300)]
    used = 300 + 7 + 270 + 17 + 284
    tokens.append(Token(random_bytes(CHUNK_BYTES - used)))
    vectors.add(tokens_chunk(tokens), False, 3, "long runs and extensions")

    # a last match that ends at byte 1024
    tokens = [Token(random_bytes(100), CHUNK_BYTES - 100, 1)]
    vectors.add(tokens_chunk(tokens), False, 31, "match to the end")

    # far matches right behind long runs, so the history reads wait for the copy stage
    for distance in (64, 65, 71, 80):
        tokens = [Token(random_bytes(16), 300, 1), Token(b"", 20, distance), Token(b"", 9, distance + 3)]
        used = 16 + 300 + 29
        tokens.append(Token(random_bytes(CHUNK_BYTES - used)))
        vectors.add(tokens_chunk(tokens), False, rng.randrange(32), f"far after a run, distance {distance}")

    # a chunk whose early far match follows the previous chunk's long last match
    for distance in (64, 72):
        vectors.add(tokens_chunk([Token(random_bytes(24), CHUNK_BYTES - 24, 3)]), False, 5, "run to the end")
        tokens = [Token(random_bytes(8), 100, 1), Token(b"", 10, distance), Token(random_bytes(2), 12, distance + 6)]
        used = 8 + 100 + 10 + 2 + 12
        tokens.append(Token(random_bytes(CHUNK_BYTES - used)))
        vectors.add(tokens_chunk(tokens), False, 17, f"early far match, distance {distance}")

    # raw chunks at every skip class
    for skip in (0, 5, 8, 31):
        vectors.add(random_bytes(CHUNK_BYTES), True, skip, f"raw skip {skip}")

    # decode errors
    good = tokens_chunk([Token(random_bytes(20), 30, 10), Token(random_bytes(CHUNK_BYTES - 50))])
    bad = bytearray(good)
    bad[21] = 0
    bad[22] = 0
    vectors.add(bytes(bad), False, 7, "error distance zero")
    bad = bytearray(good)
    bad[21] = 25
    vectors.add(bytes(bad), False, 7, "error distance beyond output")
    bad = bytearray(good)
    bad[22] = 0x04
    vectors.add(bytes(bad), False, 7, "error offset high bits")
    vectors.add(tokens_chunk([Token(random_bytes(20), 30, 10), Token(random_bytes(CHUNK_BYTES - 40))]), False, 0,
                "error output past 1024")
    vectors.add(good[:-30], False, 12, "error input ends early")
    vectors.add(good + b"\x00\x11", False, 30, "error input left over")
    vectors.add(tokens_chunk([Token(random_bytes(400), 700, 399)]), False, 1, "error match past 1024")
    vectors.add(random_bytes(600), False, 9, "error random bytes")


def workload(vectors, rng, pages):
    for number in range(pages):
        page = make_page(PAGE_KINDS[number % len(PAGE_KINDS)], rng)
        for index in range(4):
            stored, raw = compress_chunk(page[index * CHUNK_BYTES:(index + 1) * CHUNK_BYTES])
            vectors.add(stored, raw, rng.randrange(32), f"{PAGE_KINDS[number % len(PAGE_KINDS)]} page {number}")


def case_set(vectors, directory):
    commands, region, _ = load_set(directory)
    for command in commands:
        if check_command(command):
            continue
        for (address, length), raw in zip(chunk_addresses(command), command.raw):
            vectors.add(region[address:address + length], raw, address % BEAT_BYTES, f"{directory} slot {command.slot}")


def main():
    parser = argparse.ArgumentParser(description="Write lane test vectors for the lane testbench.")
    parser.add_argument("output")
    parser.add_argument("--set", help="case set directory, such as tests/cases/workload")
    parser.add_argument("--directed", action="store_true", help="directed chunks")
    parser.add_argument("--workload", type=int, default=0, help="pages of the workload mix")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    vectors = Vectors(rng)
    if arguments.set:
        case_set(vectors, arguments.set)
    if arguments.directed:
        directed(vectors, rng)
    if arguments.workload:
        workload(vectors, rng, arguments.workload)
    vectors.write(arguments.output)
    print(f"{vectors.chunks} chunks, {vectors.errors} with decode errors, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
