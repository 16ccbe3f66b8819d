"""Page generators for the bench workload"""

import random

from ppe_format import PAGE_BYTES

TEXT = "text"
STRUCTURED = "structured"
RUN_LENGTH = "run_length"
INCOMPRESSIBLE = "incompressible"

PAGE_KINDS = (TEXT, STRUCTURED, RUN_LENGTH, INCOMPRESSIBLE)

# Pages of each kind in every 16 pages of the sustained run
WORKLOAD_MIX = {TEXT: 3, STRUCTURED: 6, RUN_LENGTH: 4, INCOMPRESSIBLE: 3}

WORDS = """
the of and to in is that for it as with was on be by at this are from or
have an they which one you had not but all were when we there can been has
more if will their so some what out about would up other into them time
could these two may then do first any now only its like over such our made
after also did many before must through back years where much your way well
down should because each just those people how too little state good very
make world still own see men work long here get both between life being under
never day same another know while last might great old year off come since
against go came right used take three states himself few house use during
without again place around however home small found thought went say part
once general high upon school every number case course war until always away
something fact though water less public put think almost hand enough far
engine page frame chunk lane memory channel write read command status region
slot offset length window token literal match distance cycle clock buffer
queue credit beat request return decode stream block address tracker remap
""".split()

PUNCTUATION = [". ", ". ", ". ", ", ", ", ", "; ", ": ", "? ", ".\n", ".\n\n"]

RECORD_NAMES = [b"alpha", b"bravo", b"charlie", b"delta", b"echo", b"foxtrot",
                b"golf", b"hotel", b"india", b"juliet"]
RECORD_STATES = [b"IDLE", b"BUSY", b"DONE", b"FAIL"]


def text_page(rng):
    # Draw words by rank, common words far more often, as in running text
    weights = [1.0 / (rank + 1) for rank in range(len(WORDS))]
    out = bytearray()
    capital = True
    while len(out) < PAGE_BYTES:
        sentence_words = rng.randint(5, 16)
        for position in range(sentence_words):
            word = rng.choices(WORDS, weights)[0]
            if rng.random() < 0.04:
                word = str(rng.randint(0, 9999))
            if capital:
                word = word[:1].upper() + word[1:]
                capital = False
            out += word.encode()
            if position == sentence_words - 1:
                out += rng.choice(PUNCTUATION).encode()
                capital = True
            elif rng.random() < 0.08:
                out += b", "
            else:
                out += b" "
    return bytes(out[:PAGE_BYTES])


def structured_page(rng):
    """Fixed-size records of a log table, fields repeating from record to record."""
    record_bytes = rng.choice([24, 32, 40, 48, 64])
    sequence = rng.randrange(1 << 24)
    timestamp = rng.randrange(1 << 30)
    tag = rng.randrange(1 << 16).to_bytes(2, "little")
    out = bytearray()
    while len(out) < PAGE_BYTES:
        sequence += 1
        timestamp += rng.choice([0, 0, 1, 1, 2, 16, 250])
        record = bytearray()
        record += b"\xa5\x5a" + tag
        record += sequence.to_bytes(4, "little")
        record += timestamp.to_bytes(4, "little")
        record += rng.choice(RECORD_STATES)
        name = RECORD_NAMES[rng.randrange(3)] if rng.random() < 0.8 else rng.choice(RECORD_NAMES)
        record += name.ljust(8, b"\0")
        value = rng.choice([0, 0, 0, 1, 100, rng.randrange(1 << 16)])
        record += value.to_bytes(4, "little")
        record = record[:record_bytes].ljust(record_bytes, b"\0")
        out += record
    return bytes(out[:PAGE_BYTES])


def run_length_page(rng):
    """Long runs of one byte or of a pattern shorter than 8 bytes."""
    out = bytearray()
    while len(out) < PAGE_BYTES:
        choice = rng.random()
        if choice < 0.45:
            out += bytes([rng.choice([0, 0, 0xFF, rng.randrange(256)])]) * rng.randint(48, 400)
        elif choice < 0.9:
            period = rng.randint(2, 7)
            pattern = bytes(rng.randrange(256) for _ in range(period))
            out += (pattern * 200)[:rng.randint(48, 400)]
        else:
            out += bytes(rng.randrange(256) for _ in range(rng.randint(1, 6)))
    return bytes(out[:PAGE_BYTES])


def incompressible_page(rng):
    return bytes(rng.randrange(256) for _ in range(PAGE_BYTES))


GENERATORS = {
    TEXT: text_page,
    STRUCTURED: structured_page,
    RUN_LENGTH: run_length_page,
    INCOMPRESSIBLE: incompressible_page,
}


def make_page(kind, rng):
    return GENERATORS[kind](rng)


def workload_kinds(pages, seed):
    """Page kinds of a sustained run in the mix's proportions, shuffled."""
    period = sum(WORKLOAD_MIX.values())
    if pages % period:
        raise ValueError(f"a workload takes a multiple of {period} pages")
    kinds = []
    for _ in range(pages // period):
        for kind in PAGE_KINDS:
            kinds += [kind] * WORKLOAD_MIX[kind]
    random.Random(seed).shuffle(kinds)
    return kinds
