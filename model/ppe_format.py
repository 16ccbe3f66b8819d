"""Compressed chunk format"""

from dataclasses import dataclass

CHUNK_BYTES = 1024
PAGE_BYTES = 4096
CHUNKS_PER_PAGE = 4
WINDOW_DISTANCE = 1023
MIN_MATCH = 4
HASH_BITS = 12
CHAIN_LIMIT = 256

# Decode error kinds, as the specification lists them
DISTANCE_ZERO = "distance_zero"
DISTANCE_BEYOND_OUTPUT = "distance_beyond_output"
OFFSET_HIGH_BITS = "offset_high_bits"
OUTPUT_OVERFLOW = "output_overflow"
INPUT_UNDERRUN = "input_underrun"
INPUT_LEFTOVER = "input_leftover"

DECODE_ERROR_KINDS = (
    DISTANCE_ZERO,
    DISTANCE_BEYOND_OUTPUT,
    OFFSET_HIGH_BITS,
    OUTPUT_OVERFLOW,
    INPUT_UNDERRUN,
    INPUT_LEFTOVER,
)


class DecodeError(Exception):
    def __init__(self, kind, input_position, output_position):
        super().__init__(f"{kind} at input byte {input_position}, output byte {output_position}")
        self.kind = kind
        self.input_position = input_position
        self.output_position = output_position


@dataclass
class Token:
    literals: bytes
    match_length: int = 0
    distance: int = 0


@dataclass
class Operation:
    """One parsed token, with its place in the compressed and decoded chunk."""
    input_start: int
    input_end: int
    header_bytes: int
    output_start: int
    literal_count: int
    match_length: int
    distance: int


# Token encoding

def _length_extension(value):
    extension = bytearray()
    while value >= 255:
        extension.append(255)
        value -= 255
    extension.append(value)
    return bytes(extension)


def encode_tokens(tokens):
    out = bytearray()
    for token in tokens:
        literal_count = len(token.literals)
        if token.match_length:
            match_code = token.match_length - MIN_MATCH
            if match_code < 0:
                raise ValueError("match shorter than the minimum")
        else:
            match_code = 0
        out.append((min(literal_count, 15) << 4) | min(match_code, 15))
        if literal_count >= 15:
            out += _length_extension(literal_count - 15)
        out += token.literals
        if token.match_length:
            out += (token.distance & 0xFFFF).to_bytes(2, "little")
            if match_code >= 15:
                out += _length_extension(match_code - 15)
    return bytes(out)


# Decoder

def parse_chunk(data):
    """Decode one compressed chunk into (output, operations) or raise DecodeError."""
    out = bytearray()
    operations = []
    position = 0
    length = len(data)

    def read_byte():
        nonlocal position
        if position >= length:
            raise DecodeError(INPUT_UNDERRUN, position, len(out))
        value = data[position]
        position += 1
        return value

    def read_extension(value):
        if value != 15:
            return value
        while True:
            extra = read_byte()
            value += extra
            if extra != 255:
                return value

    while len(out) < CHUNK_BYTES:
        token_start = position
        token = read_byte()
        literal_count = read_extension(token >> 4)
        header_bytes = position - token_start
        output_start = len(out)
        if output_start + literal_count > CHUNK_BYTES:
            raise DecodeError(OUTPUT_OVERFLOW, position, output_start)
        if position + literal_count > length:
            raise DecodeError(INPUT_UNDERRUN, length, output_start + length - position)
        out += data[position:position + literal_count]
        position += literal_count

        # Literals that end at byte 1024 end the chunk, and the match count is unused
        if len(out) == CHUNK_BYTES:
            operations.append(Operation(token_start, position, header_bytes, output_start,
                                        literal_count, 0, 0))
            break

        low = read_byte()
        high = read_byte()
        offset = low | (high << 8)
        header_bytes += 2
        if offset >> 10:
            raise DecodeError(OFFSET_HIGH_BITS, position - 2, len(out))
        distance = offset & 0x3FF
        if distance == 0:
            raise DecodeError(DISTANCE_ZERO, position - 2, len(out))
        if distance > len(out):
            raise DecodeError(DISTANCE_BEYOND_OUTPUT, position - 2, len(out))
        extension_start = position
        match_length = read_extension(token & 15) + MIN_MATCH
        header_bytes += position - extension_start
        if len(out) + match_length > CHUNK_BYTES:
            raise DecodeError(OUTPUT_OVERFLOW, position, len(out))
        for _ in range(match_length):
            out.append(out[-distance])
        operations.append(Operation(token_start, position, header_bytes, output_start,
                                    literal_count, match_length, distance))

    if position != length:
        raise DecodeError(INPUT_LEFTOVER, position, len(out))
    return bytes(out), operations


def decompress_chunk(data, raw=False):
    if raw:
        if len(data) != CHUNK_BYTES:
            raise ValueError("a raw chunk holds exactly 1024 bytes")
        return bytes(data)
    return parse_chunk(data)[0]


def decode_error_kind(data):
    """Return the decode error kind of a chunk, or None when it decodes."""
    try:
        parse_chunk(data)
    except DecodeError as error:
        return error.kind
    return None


# Compressor

def _hash(data, i):
    value = data[i] | (data[i + 1] << 8) | (data[i + 2] << 16) | (data[i + 3] << 24)
    return ((value * 2654435761) & 0xFFFFFFFF) >> (32 - HASH_BITS)


def compress_tokens(data):
    """Greedy hash-chain LZ77 over one 1 KiB chunk, as a list of tokens."""
    if len(data) != CHUNK_BYTES:
        raise ValueError("a chunk holds exactly 1024 bytes")
    head = [-1] * (1 << HASH_BITS)
    previous = [-1] * CHUNK_BYTES
    tokens = []
    literal_start = 0
    i = 0

    def insert(position):
        if position + MIN_MATCH <= CHUNK_BYTES:
            key = _hash(data, position)
            previous[position] = head[key]
            head[key] = position

    # Keep at least one literal for the last token, so no match may reach byte 1024
    match_limit_end = CHUNK_BYTES - 1
    while i + MIN_MATCH <= match_limit_end:
        best_length = 0
        best_distance = 0
        candidate = head[_hash(data, i)]
        steps = 0
        longest_possible = match_limit_end - i
        while candidate >= 0 and i - candidate <= WINDOW_DISTANCE and steps < CHAIN_LIMIT:
            steps += 1
            length = 0
            while length < longest_possible and data[candidate + length] == data[i + length]:
                length += 1
            if length > best_length:
                best_length = length
                best_distance = i - candidate
                if length == longest_possible:
                    break
            candidate = previous[candidate]
        if best_length >= MIN_MATCH:
            tokens.append(Token(bytes(data[literal_start:i]), best_length, best_distance))
            for position in range(i, i + best_length):
                insert(position)
            i += best_length
            literal_start = i
        else:
            insert(i)
            i += 1
    tokens.append(Token(bytes(data[literal_start:CHUNK_BYTES])))
    return tokens


def compress_chunk(data):
    """Return (stored bytes, raw flag) for one 1 KiB chunk."""
    encoded = encode_tokens(compress_tokens(data))
    if len(encoded) >= CHUNK_BYTES:
        return bytes(data), True
    return encoded, False


def compress_page(page):
    if len(page) != PAGE_BYTES:
        raise ValueError("a page holds exactly 4096 bytes")
    return [compress_chunk(page[i * CHUNK_BYTES:(i + 1) * CHUNK_BYTES])
            for i in range(CHUNKS_PER_PAGE)]
