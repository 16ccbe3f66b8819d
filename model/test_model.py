"""Self-tests of the reference model and the case sets"""

import filecmp
import math
import os
import random
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import ppe_format
import ppe_lane_cycles
import ppe_model
import ppe_workload
from ppe_format import CHUNK_BYTES, Token, decode_error_kind, encode_tokens

ZERO_CHUNK = bytes.fromhex("1f000100ffffffee1000")


def valid_chunk():
    """Four literals, a 1019-byte match at distance 4, one last literal."""
    return bytes([0x4F]) + b"abcd" + bytes([0x04, 0x00, 0xFF, 0xFF, 0xFF, 0xEB]) + bytes([0x10]) + b"z"


# Format

def test_round_trip_every_page_kind():
    for kind in ppe_workload.PAGE_KINDS:
        for seed in range(3):
            page = ppe_workload.make_page(kind, random.Random(seed))
            chunks = ppe_format.compress_page(page)
            rebuilt = b"".join(ppe_format.decompress_chunk(data, raw) for data, raw in chunks)
            assert rebuilt == page, f"{kind} page {seed} does not round-trip"
            for data, raw in chunks:
                assert raw == (len(data) == CHUNK_BYTES), f"{kind}: raw flag and size disagree"
                assert raw or len(data) < CHUNK_BYTES
            if kind == ppe_workload.INCOMPRESSIBLE:
                assert all(raw for _, raw in chunks)
            else:
                assert not any(raw for _, raw in chunks), f"{kind} page {seed} has a raw chunk"


def test_compressor_output_is_fixed():
    assert ppe_format.compress_chunk(bytes(CHUNK_BYTES)) == (ZERO_CHUNK, False)
    page = ppe_workload.make_page(ppe_workload.TEXT, random.Random(7))
    assert ppe_format.compress_page(page) == ppe_format.compress_page(page)


def test_valid_hand_made_chunks_decode():
    assert ppe_format.decompress_chunk(ZERO_CHUNK) == bytes(CHUNK_BYTES)
    assert ppe_format.decompress_chunk(valid_chunk()) == (b"abcd" * 256)[:1023] + b"z"

    # Distance equal to the bytes produced, extension bytes of 0 and 255
    tokens = [Token(b"q" * 15, 19, 15), Token(b"r" * 270, 4 + 15 + 255, 300), Token(b"s" * 446)]
    data = encode_tokens(tokens)
    assert data[1] == 0 and data[2 + 15 + 2] == 0
    assert ppe_format.parse_chunk(data)[0][:34] == b"q" * 34


def test_every_decode_error_is_detected():
    prefix = bytes([0x40]) + b"abcd"
    cases = [
        (prefix + bytes([0x00, 0x00]), ppe_format.DISTANCE_ZERO),
        (prefix + bytes([0x05, 0x00]), ppe_format.DISTANCE_BEYOND_OUTPUT),
        (prefix + bytes([0x04, 0x04]), ppe_format.OFFSET_HIGH_BITS),
        (prefix + bytes([0x04, 0x80]), ppe_format.OFFSET_HIGH_BITS),
        (bytes([0xF0, 0xFF, 0xFF, 0xFF, 0xFF, 0x10]), ppe_format.OUTPUT_OVERFLOW),
        (bytes([0x1F]) + b"a" + bytes([0x01, 0x00, 0xFF, 0xFF, 0xFF, 0xF0]), ppe_format.OUTPUT_OVERFLOW),
        (ZERO_CHUNK[:-1] + b"zz", ppe_format.INPUT_LEFTOVER),
        (b"", ppe_format.INPUT_UNDERRUN),
        (prefix[:3], ppe_format.INPUT_UNDERRUN),
        (prefix + bytes([0x04]), ppe_format.INPUT_UNDERRUN),
        (valid_chunk()[:-1], ppe_format.INPUT_UNDERRUN),
        (valid_chunk()[:8], ppe_format.INPUT_UNDERRUN),
        (ZERO_CHUNK + bytes([0x00]), ppe_format.INPUT_LEFTOVER),
    ]
    seen = set()
    for data, kind in cases:
        found = decode_error_kind(data)
        assert found == kind, f"{data.hex()} gives {found}, expected {kind}"
        seen.add(kind)
    assert seen == set(ppe_format.DECODE_ERROR_KINDS)
    assert decode_error_kind(valid_chunk()) is None


# Commands and pages

def base_command():
    region = ppe_model.Region()
    page = ppe_workload.make_page(ppe_workload.STRUCTURED, random.Random(3))
    return region, region.place_chunks(ppe_format.compress_page(page), 0x1234), page


def test_command_checks():
    region, command, page = base_command()
    result = ppe_model.execute(command, region.image)
    assert result.status == ppe_model.STATUS_OK and result.page == page
    assert ppe_model.remap_word(command, 0x77) == (0x1234 << 32) | 0x77

    def broken(change):
        copy = ppe_model.Command.decode(command.encode())
        change(copy)
        return ppe_model.check_command(copy), ppe_model.execute(copy, region.image)

    changes = [
        (lambda c: c.offsets.__setitem__(1, c.offsets[0]), ppe_model.OFFSETS_NOT_INCREASING),
        (lambda c: c.offsets.__setitem__(3, c.offsets[2] - 1), ppe_model.OFFSETS_NOT_INCREASING),
        (lambda c: setattr(c, "length", c.offsets[3]), ppe_model.OFFSET_NOT_BELOW_LENGTH),
        (lambda c: c.raw.__setitem__(2, True), ppe_model.RAW_CHUNK_SIZE),
    ]
    for change, expected in changes:
        failed, result = broken(change)
        assert failed == expected, f"{failed} instead of {expected}"
        assert result.status == ppe_model.STATUS_COMMAND_ERROR and result.page == bytes(4096)


def test_offset_zero_need_not_be_zero():
    region = ppe_model.Region()
    page = ppe_workload.make_page(ppe_workload.TEXT, random.Random(4))
    command = region.place_chunks(ppe_format.compress_page(page), 9, gap=13)
    assert command.offsets[0] == 13
    assert ppe_model.execute(command, region.image).page == page


def test_command_fields():
    command = ppe_model.Command(host_page=0xDEADBEEF, slot=0xABCDEF1, length=0x1FFF,
                                offsets=[0x123, 0x456, 0x789, 0xABC], raw=[True, False, True, True],
                                expected_status=2)
    value = command.encode()
    assert value >> 127 == 0
    assert value & 3 == 2
    assert (value >> 2) & 0xF == 0b1101
    assert (value >> 6) & 0xFFF == 0x123 and (value >> 42) & 0xFFF == 0xABC
    assert (value >> 54) & 0x1FFF == 0x1FFF
    assert (value >> 67) & 0xFFFFFFF == 0xABCDEF1
    assert (value >> 95) & 0xFFFFFFFF == 0xDEADBEEF
    decoded = ppe_model.Command.decode(value)
    assert decoded.encode() == value


# Lane cycles

def repeating_chunk(literal_count, match_length, distances):
    tokens = [Token(bytes(i * 7 % 256 for i in range(264)), 8, 8)]
    position = 272
    index = 0
    while position + literal_count + match_length <= 1016:
        tokens.append(Token(b"x" * literal_count, match_length, distances[index % len(distances)]))
        position += literal_count + match_length
        index += 1
    tokens.append(Token(b"y" * (CHUNK_BYTES - position)))
    data = encode_tokens(tokens)
    ppe_format.parse_chunk(data)
    return data


def test_lane_cycle_rules():
    cycles = ppe_lane_cycles.isolated_chunk_cycles
    assert cycles(bytes(CHUNK_BYTES), raw=True) == 128
    assert cycles(ZERO_CHUNK) == 129

    # Short distance behind a literal of the same cycle waits a cycle, in each of 93 words
    assert cycles(repeating_chunk(1, 7, [2])) == 128 + 93
    assert cycles(repeating_chunk(1, 7, [7])) == 128 + 93
    assert cycles(repeating_chunk(1, 7, [9])) == 128

    # Unaligned far matches pay an extra read, but the first follows an idle port
    assert cycles(repeating_chunk(0, 8, [96, 200])) == 128
    assert cycles(repeating_chunk(0, 8, [100, 204])) == 128 + 92
    assert cycles(repeating_chunk(0, 8, [100, 200])) == 128 + 46


def test_workload_meets_the_page_rate():
    commands, region, _ = ppe_model.load_set(os.path.join(gen_cases.CASES, "workload"))
    engine = ppe_lane_cycles.simulate(commands, region)
    figure = ppe_lane_cycles.cycles_per_page(engine)
    print(f"    workload: {figure:.1f} cycles per page")
    assert len(engine.pages) >= 40
    assert 128 <= figure <= 160


def test_speed_grades_hold_the_rate_at_89_cycles():
    figures = ppe_lane_cycles.speed_grade_figures(gen_cases.CASES)
    base = figures["1.0 GHz"]
    fast = figures["1.2 GHz"]
    for row in (base, fast):
        print(f"    {row['part']}: {row['input_words']} words, {row['credits']} credits, loop {row['loop_cycles']}, "
              f"bound {row['latency_bound']}, raw {row['raw_cycles_per_page']:.1f}, "
              f"worst order {row['order_cycles_per_page']:.1f}")

    # 16 or 32 beats in the buffer and 2 in staging, for 33 beats in 160 cycles less 12 of the engine's own
    assert (base["input_words"], base["credits"]) == (64, 18), "1.0 GHz parts keep the 64-word buffer"
    assert (fast["input_words"], fast["credits"]) == (128, 34), "the 1.2 GHz part has the 128-word buffer"
    assert (base["loop_cycles"], base["latency_bound"]) == (87, 75)
    assert (fast["loop_cycles"], fast["latency_bound"]) == (164, 152)

    # 74 ns at 833 ps, which the 64-word buffer cannot carry
    latency = ppe_lane_cycles.SPEED_GRADE_LATENCY
    assert latency == math.ceil(74 / fast["period_ns"]) == 89
    assert base["latency_bound"] < latency <= fast["latency_bound"]
    assert fast["raw_cycles_per_page"] <= 160, f"raw pages at {fast['raw_cycles_per_page']:.1f} cycles a page"
    assert fast["order_cycles_per_page"] <= 160, f"worst order at {fast['order_cycles_per_page']:.1f} cycles a page"
    assert base["raw_cycles_per_page"] > 160, "64 words hold the rate at 89 cycles, so the loop is not measured"


# Case sets

def test_sets_are_consistent():
    for name in gen_cases.SET_NAMES:
        directory = os.path.join(gen_cases.CASES, name)
        for entry in ("commands.hex", "region.hex", "pages.hex"):
            path = os.path.join(directory, entry)
            with open(path) as handle:
                assert handle.readline().rstrip("\n") == ppe_model.HEX_HEADER, f"{path} header"
            assert os.path.getsize(path) < gen_cases.SET_FILE_LIMIT
        commands, region, pages = ppe_model.load_set(directory)
        assert len(pages) == len(commands) and len(region) <= gen_cases.REGION_LIMIT
        for index, (command, page) in enumerate(zip(commands, pages)):
            result = ppe_model.execute(command, region)
            assert result.status == command.expected_status, f"{name} command {index}"
            assert result.page == page, f"{name} page {index}"


def test_directed_set_covers_the_lane_corners():
    commands, region, _ = ppe_model.load_set(os.path.join(gen_cases.CASES, "directed"))
    near = set()
    far = set()
    match_ends = 0
    literal_runs = set()
    match_lengths = set()
    for command in commands:
        for (address, length), raw in zip(ppe_model.chunk_addresses(command), command.raw):
            operations = ppe_format.parse_chunk(region[address:address + length])[1]
            match_ends += operations[-1].match_length > 0
            for operation in operations:
                start = operation.output_start + operation.literal_count
                literal_runs.add(operation.literal_count)
                match_lengths.add(operation.match_length)
                if 0 < operation.distance <= 24:
                    near.add((operation.distance, start % 8))
                if operation.distance >= 64 and (operation.literal_count, operation.match_length) == (2, 6):
                    far.add(((start - operation.distance) % 8, start % 8))
    assert len(near) == 24 * 8, "a distance and alignment pair is missing"
    assert len(far) == 64, "a far alignment pair of two-literal tokens is missing"
    assert {15, 270, 525} <= literal_runs and {19, 274, 529, 1000} <= match_lengths
    assert match_ends == 1, "no chunk ends with a match"


def test_regenerated_sets_equal_the_committed_files():
    with tempfile.TemporaryDirectory() as directory:
        gen_cases.generate(directory)
        for name in gen_cases.SET_NAMES:
            for entry in ("commands.hex", "region.hex", "pages.hex"):
                fresh = os.path.join(directory, name, entry)
                committed = os.path.join(gen_cases.CASES, name, entry)
                assert os.path.exists(committed), f"{committed} is missing"
                assert filecmp.cmp(fresh, committed, shallow=False), f"{name}/{entry} differs"


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        print(f"running {name}")
        try:
            test()
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"FAIL {name}")
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
