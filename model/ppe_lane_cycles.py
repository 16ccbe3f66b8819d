"""Cycle model of the lanes and the page flow"""

import argparse
import collections
import os
import random
import sys
from dataclasses import dataclass, field

from ppe_format import CHUNK_BYTES, parse_chunk

LANES = 4
MEMORY_LATENCY = 64
OVERTAKE_LIMIT = 2
REQUEST_CYCLES = 1
RETURN_LATENCY = 2
STAGING_BEATS = 3
BEAT_BYTES = 32
WORD_BYTES = 8
WORDS_PER_BEAT = BEAT_BYTES // WORD_BYTES
INPUT_WORDS = 64
INPUT_BUFFER_BEATS = INPUT_WORDS // WORDS_PER_BEAT
WINDOW_BYTES = 24
LITERALS_PER_STEP = 8
OPERATION_QUEUE = 4
RECENT_BYTES = 64
PACK_WORDS = 8
WRITES_PER_PAGE = 128
PAGES_IN_FLIGHT = 8
LANE_CHUNKS = 2

# One-beat reads as the fetch unit issues them
STAGING_CREDITS = 2
BUILT_STAGING_BEATS = 4

# The request queue and the output register put the handshake three cycles after the grant.
BUILT_REQUEST_CYCLES = 3

# Speed grades and the rate that the credit loop must carry
PAGE_RATE_CYCLES = 160
UNALIGNED_RAW_BEATS = CHUNK_BYTES // BEAT_BYTES + 1
ENGINE_LOOP_CYCLES = 10
RAW_WINDOW_CYCLES = 2
ORDER_WINDOW = 8
RAMP_PAGES = 8
RAW_REPEATS = 3
SPEED_GRADES = (("1.0 GHz", 64, 1.0), ("1.2 GHz", 128, 0.833))
SPEED_GRADE_LATENCY = 89


# Parser steps

@dataclass
class Step:
    input_bytes: int
    literal_count: int
    match_length: int
    distance: int


def _extension_bytes(count):
    return (count - 15) // 255 + 1 if count >= 15 else 0


def parse_steps(data, raw):
    """Split a chunk into the parser's steps, one a cycle."""
    if raw:
        return [Step(LITERALS_PER_STEP, LITERALS_PER_STEP, 0, 0)
                for _ in range(CHUNK_BYTES // LITERALS_PER_STEP)]
    steps = []
    for operation in parse_chunk(data)[1]:
        literal_count = operation.literal_count
        head_bytes = 1 + _extension_bytes(literal_count)
        tail_bytes = operation.header_bytes - head_bytes
        if literal_count <= LITERALS_PER_STEP:
            steps.append(Step(head_bytes + literal_count + tail_bytes, literal_count,
                              operation.match_length, operation.distance))
            continue

        # Split a long literal run, the token byte riding with the first piece
        remaining = literal_count
        extra = head_bytes
        while remaining > LITERALS_PER_STEP:
            steps.append(Step(LITERALS_PER_STEP + extra, LITERALS_PER_STEP, 0, 0))
            remaining -= LITERALS_PER_STEP
            extra = 0
        steps.append(Step(remaining + tail_bytes, remaining, operation.match_length, operation.distance))
    return steps


@dataclass
class ChunkWork:
    page: int
    index: int
    address: int
    length: int
    raw: bool
    steps: list
    beats: int = 0
    words: dict = field(default_factory=dict)
    beats_requested: int = 0
    last_request_cycle: int = -1
    dispatch_cycle: int = -1
    first_word_cycle: int = -1
    last_word_cycle: int = -1

    def __post_init__(self):
        skip = self.address % BEAT_BYTES
        self.beats = -(-(skip + self.length) // BEAT_BYTES)

        # Bytes of each input-buffer word that belong to the chunk
        first_word = skip // WORD_BYTES
        last_word = (skip + self.length - 1) // WORD_BYTES
        for word in range(first_word, last_word + 1):
            start = max(word * WORD_BYTES, skip)
            end = min(word * WORD_BYTES + WORD_BYTES, skip + self.length)
            last_of_beat = word == last_word or word % WORDS_PER_BEAT == WORDS_PER_BEAT - 1
            self.words[word] = (end - start, last_of_beat)

    @property
    def decode_cycles(self):
        return self.last_word_cycle - self.first_word_cycle + 1


@dataclass
class Operation:
    chunk: ChunkWork
    push_cycle: int
    literals_left: int
    match_left: int
    distance: int
    match_started: bool = False
    touched: int = -1

    @property
    def far(self):
        return self.distance >= RECENT_BYTES


class Lane:
    def __init__(self, number, one_match=False, buffer_beats=INPUT_BUFFER_BEATS, extra_credits=0):
        self.number = number
        self.one_match = one_match
        self.buffer_beats = buffer_beats
        self.extra_credits = extra_credits

        # Chunk queue and fetch state
        self.chunks = collections.deque()
        self.chunk_frees = collections.deque()
        self.fetch_queue = collections.deque()
        self.beats_outstanding = 0
        self.releases = collections.deque()
        self.next_request = 0

        # Input side
        self.staging = collections.deque()
        self.buffer_held = 0
        self.buffer_releases = collections.deque()
        self.buffer_words = collections.deque()
        self.window_bytes = 0
        self.parse_chunks = collections.deque()
        self.parse_step = 0

        # Copy side
        self.operations = collections.deque()
        self.copy_chunks = collections.deque()
        self.position = 0
        self.kept_word = None
        self.word_done = {}
        self.pack_words = 0
        self.pack_frees = collections.deque()
        self.groups = collections.deque()

        # Counters
        self.history_reads = 0
        self.extra_reads = 0
        self.prefetches = 0
        self.stalls = collections.Counter()

    # Credits, chunk room and pack room, each seen one cycle after it changes
    def credits(self, cycle):
        while self.releases and self.releases[0] < cycle:
            self.releases.popleft()
            self.beats_outstanding -= 1
        return self.buffer_beats + self.extra_credits - self.beats_outstanding

    def chunk_room(self, cycle):
        while self.chunk_frees and self.chunk_frees[0] < cycle:
            self.chunk_frees.popleft()
            self.chunks.popleft()
        return len(self.chunks) < LANE_CHUNKS

    def fetch_done(self, cycle):
        return all(chunk.beats_requested == chunk.beats and chunk.last_request_cycle < cycle
                   for chunk in self.chunks)

    def pack_room(self, cycle):
        while self.pack_frees and self.pack_frees[0][0] < cycle:
            self.pack_words -= self.pack_frees.popleft()[1]
        return self.pack_words < PACK_WORDS

    def step(self, cycle):
        queued = len(self.operations)
        window_start = self.window_bytes
        self.copy(cycle)
        self.parse(cycle, queued)
        self.load_window(cycle, window_start)
        self.write_buffer(cycle)

    # Copy stage
    def copy(self, cycle):
        if not self.pack_room(cycle):
            self.stalls["pack_full"] += 1
            return
        start = self.position
        word_end = start - start % WORD_BYTES + WORD_BYTES
        joined = 0
        far_used = False
        matched = False
        read_word = None
        reason = None
        while self.position < word_end:
            if not self.operations or self.operations[0].push_cycle >= cycle:
                reason = "no_operation"
                break
            operation = self.operations[0]
            if operation.touched != cycle:
                operation.touched = cycle
                joined += 1
                if joined > 2:
                    reason = "two_operations"
                    break

            # Literals
            if operation.literals_left:
                count = min(operation.literals_left, word_end - self.position)
                self.position += count
                operation.literals_left -= count
                if operation.literals_left:
                    break

            # Match
            if operation.match_left:
                if self.position == word_end:
                    break
                distance = operation.distance
                count = min(operation.match_left, word_end - self.position)
                if self.one_match and matched:
                    reason = "one_match"
                    break
                if not operation.far:
                    if not operation.match_started:
                        if distance < count:
                            ready = self.position == start
                        else:
                            ready = self.position - distance + count - 1 < start
                        if not ready:
                            reason = "same_cycle_source"
                            break
                else:
                    if far_used:
                        reason = "two_far_matches"
                        break
                    first = (self.position - distance) // WORD_BYTES
                    last = (self.position - distance + count - 1) // WORD_BYTES
                    needed = [word for word in sorted({first, last}) if word != self.kept_word]
                    if len(needed) == 2 or (needed and read_word is not None):
                        if read_word is None:
                            read_word = self.read_history(needed[0], cycle)
                            self.extra_reads += 1
                        reason = "extra_read"
                        break
                    if needed:
                        read_word = self.read_history(needed[0], cycle)
                    far_used = True
                self.position += count
                operation.match_left -= count
                operation.match_started = True
                matched = True

            if operation.literals_left or operation.match_left:
                break
            self.operations.popleft()

        if self.position == word_end:
            self.finish_word(cycle)
        elif reason and self.position:
            self.stalls[reason] += 1
        if read_word is None:
            read_word = self.prefetch(cycle)
        if read_word is not None:
            self.kept_word = read_word

    def read_history(self, word, cycle):
        # A word completed in cycle c is written in c + 1 and readable from c + 2
        written = self.word_done.get(word)
        if written is None or written + 2 > cycle:
            raise AssertionError(f"lane {self.number} reads history word {word} before it is written")
        self.history_reads += 1
        return word

    def prefetch(self, cycle):
        """Read the first source word of the next far match while the port is idle."""
        if not self.operations:
            return None
        head = self.operations[0]
        if head.far and head.match_started and head.match_left:
            return None
        position = self.position
        for operation in self.operations:
            if operation.push_cycle >= cycle or operation.chunk is not head.chunk:
                return None
            position += operation.literals_left
            if operation.far and operation.match_left and not operation.match_started:
                word = (position - operation.distance) // WORD_BYTES
                written = self.word_done.get(word)
                if written is None or written + 2 > cycle:
                    return None
                self.prefetches += 1
                return self.read_history(word, cycle)
            position += operation.match_left
        return None

    def finish_word(self, cycle):
        chunk = self.copy_chunks[0]
        word = self.position // WORD_BYTES - 1
        self.word_done[word] = cycle
        if word == 0:
            chunk.first_word_cycle = cycle
        self.pack_words += 1
        if word % WORDS_PER_BEAT == WORDS_PER_BEAT - 1:
            self.groups.append((cycle, chunk))
        if self.position == CHUNK_BYTES:
            chunk.last_word_cycle = cycle
            self.chunk_frees.append(cycle)
            self.copy_chunks.popleft()
            self.position = 0
            self.kept_word = None
            self.word_done = {}

    # Parser
    def parse(self, cycle, queued):
        if queued >= OPERATION_QUEUE or not self.parse_chunks:
            return
        chunk = self.parse_chunks[0]
        step = chunk.steps[self.parse_step]
        if self.window_bytes < step.input_bytes:
            return
        self.window_bytes -= step.input_bytes
        self.operations.append(Operation(chunk, cycle, step.literal_count, step.match_length,
                                         step.distance))
        self.parse_step += 1
        if self.parse_step == len(chunk.steps):
            self.parse_chunks.popleft()
            self.parse_step = 0

    # Window load through the input buffer's read register
    def load_window(self, cycle, window_start):
        if window_start > WINDOW_BYTES - WORD_BYTES or not self.buffer_words:
            return
        written, useful, last_of_beat = self.buffer_words[0]
        if written + 2 > cycle:
            return
        self.buffer_words.popleft()
        self.window_bytes += useful
        if last_of_beat:
            self.releases.append(cycle)
            self.buffer_releases.append(cycle)

    # Staging into the input buffer, one word a cycle
    def write_buffer(self, cycle):
        if not self.staging:
            return
        beat = self.staging[0]
        if beat["ready"] > cycle:
            return

        # Start a beat only while the input buffer has a free beat
        if beat["left"] == WORDS_PER_BEAT:
            while self.buffer_releases and self.buffer_releases[0] < cycle:
                self.buffer_releases.popleft()
                self.buffer_held -= 1
            if self.buffer_held >= self.buffer_beats:
                self.stalls["buffer_full"] += 1
                return
            self.buffer_held += 1
        word = beat["chunk"].words.get(beat["beat"] * WORDS_PER_BEAT + WORDS_PER_BEAT - beat["left"])
        if word is not None:
            self.buffer_words.append((cycle, *word))
        beat["left"] -= 1
        if beat["left"] == 0:
            self.staging.popleft()


class Engine:
    def __init__(self, pages, lanes=LANES, memory_latency=MEMORY_LATENCY, jitter=0, seed=1,
                 one_match=False, staging=STAGING_BEATS, input_words=INPUT_WORDS, one_beat=False,
                 order_window=0):
        self.pages = pages
        self.staging_beats = staging
        self.lane_count = lanes
        self.memory_latency = memory_latency
        self.jitter = jitter
        self.random = random.Random(seed)
        self.one_beat = one_beat
        self.request_beats = 1 if one_beat else 2
        self.request_cycles = BUILT_REQUEST_CYCLES if one_beat else REQUEST_CYCLES
        self.order_window = order_window
        self.last_lane = None
        extra_credits = STAGING_CREDITS if one_beat else 0
        self.lanes = [Lane(number, one_match, input_words // WORDS_PER_BEAT, extra_credits)
                      for number in range(lanes)]
        self.cycle = 0

        # Tracker
        self.accepted = 0
        self.in_flight = 0
        self.retire_frees = collections.deque()
        self.pending_dispatch = collections.deque()
        self.dispatch_count = 0

        # Fetch and controller
        self.fetch_pointer = 0
        self.requests = []
        self.returning = None
        self.response_ready = True

        # Write port
        self.write_pointer = 0
        self.write_output = None
        self.full_buffers = collections.Counter()
        self.writes_accepted = collections.Counter()
        self.remap_cycle = {}
        self.retired = 0

    def run(self, limit=2_000_000):
        while self.retired < len(self.pages):
            self.step()
            self.cycle += 1
            if self.cycle > limit:
                raise RuntimeError("cycle model did not finish")
        return self

    def step(self):
        cycle = self.cycle
        self.write_port(cycle)
        for lane in self.lanes:
            lane.step(cycle)
        self.read_return(cycle)
        self.fetch(cycle)
        self.dispatch(cycle)
        self.accept(cycle)

    # Command accept
    def accept(self, cycle):
        while self.retire_frees and self.retire_frees[0] < cycle:
            self.retire_frees.popleft()
            self.in_flight -= 1
        if self.accepted < len(self.pages) and self.in_flight < PAGES_IN_FLIGHT:
            for chunk in self.pages[self.accepted]:
                self.pending_dispatch.append((cycle, chunk))
            self.accepted += 1
            self.in_flight += 1

    # Chunk dispatch in command order
    def dispatch(self, cycle):
        if not self.pending_dispatch or self.pending_dispatch[0][0] >= cycle:
            return
        chunk = self.pending_dispatch[0][1]
        lane = self.lanes[self.dispatch_count % self.lane_count]
        if not lane.chunk_room(cycle) or not lane.fetch_done(cycle):
            return
        self.pending_dispatch.popleft()
        self.dispatch_count += 1
        chunk.dispatch_cycle = cycle
        for queue in (lane.chunks, lane.fetch_queue, lane.parse_chunks, lane.copy_chunks):
            queue.append(chunk)

    # Read requests in lane rotation
    def fetch(self, cycle):
        for offset in range(self.lane_count):
            number = (self.fetch_pointer + offset) % self.lane_count
            lane = self.lanes[number]
            while lane.fetch_queue and lane.fetch_queue[0].beats_requested == lane.fetch_queue[0].beats:
                lane.fetch_queue.popleft()
            if not lane.fetch_queue or lane.fetch_queue[0].dispatch_cycle >= cycle:
                continue
            chunk = lane.fetch_queue[0]
            beats = min(self.request_beats, chunk.beats - chunk.beats_requested)
            if lane.credits(cycle) < beats or cycle < lane.next_request:
                continue

            # Pace each lane to its staging drain, four cycles a beat
            lane.next_request = cycle + WORDS_PER_BEAT * beats
            lane.beats_outstanding += beats
            first = chunk.beats_requested
            chunk.beats_requested += beats
            if chunk.beats_requested == chunk.beats:
                chunk.last_request_cycle = cycle
            due = cycle + self.request_cycles + self.memory_latency + self.random.randint(-self.jitter, self.jitter)
            self.requests.append({"due": due, "lane": lane, "chunk": chunk, "overtaken": 0,
                                  "beats": list(range(first, first + beats))})
            self.fetch_pointer = (number + 1) % self.lane_count
            return

    # Controller return, one beat a cycle
    def read_return(self, cycle):
        if self.returning is None:
            self.returning = self.pick_request(cycle)
        if self.response_ready and self.returning is not None:
            request = self.returning
            lane = request["lane"]
            beat = request["beats"].pop(0)
            lane.staging.append({"ready": cycle + RETURN_LATENCY, "chunk": request["chunk"],
                                 "beat": beat, "left": WORDS_PER_BEAT})
            if self.one_beat:
                overflow = sum(entry["left"] for entry in lane.staging) > self.staging_beats * WORDS_PER_BEAT
            else:
                overflow = len(lane.staging) > self.staging_beats
            if overflow:
                raise AssertionError(f"lane {lane.number} staging overflows")
            if not request["beats"]:
                self.returning = None

        if self.one_beat:
            self.response_ready = all(self.lane_room(lane) for lane in self.lanes)
            return

        # Ready for the next cycle while every lane holds at most two beats
        self.response_ready = all(len(lane.staging) < self.staging_beats for lane in self.lanes)

    def lane_room(self, lane):
        """Room for the beat that the present ready admits and the next, less three words drained."""
        held = sum(beat["left"] for beat in lane.staging)
        admitted = WORDS_PER_BEAT if self.response_ready else 0
        return max(held - 3, 0) + admitted <= (self.staging_beats - 1) * WORDS_PER_BEAT

    def pick_request(self, cycle):
        """Earliest due request that overtakes no request more than twice."""
        if self.order_window:
            return self.pick_worst_request(cycle)
        best = None
        for index, request in enumerate(self.requests[:OVERTAKE_LIMIT + 1]):
            if request["due"] > cycle:
                continue
            if any(earlier["overtaken"] >= OVERTAKE_LIMIT for earlier in self.requests[:index]):
                break
            if best is None or request["due"] < self.requests[best]["due"]:
                best = index
        if best is None:
            return None
        for earlier in self.requests[:best]:
            earlier["overtaken"] += 1
        return self.requests.pop(best)

    def pick_worst_request(self, cycle):
        """The testbench's worst order: a due request first, oldest first, else an early one that overtakes.

        A later request may start up to the order window before it is due, keeping the last lane while it
        can, so that one lane's beats come in runs. It never passes an older request of its own lane or
        one that has been overtaken twice.
        """
        due = []
        early = []
        blocked = set()
        saturated = False
        for index, request in enumerate(self.requests):
            lane = request["lane"].number
            if not saturated and lane not in blocked:
                if request["due"] <= cycle:
                    due.append(index)
                elif index > 0 and request["due"] - self.order_window <= cycle:
                    early.append(index)
            blocked.add(lane)
            if request["overtaken"] >= OVERTAKE_LIMIT:
                saturated = True
        if due:
            chosen = due[0]
        elif early:
            same_lane = [index for index in early if self.requests[index]["lane"].number == self.last_lane]
            chosen = same_lane[0] if same_lane else early[-1]
        else:
            return None
        for earlier in self.requests[:chosen]:
            earlier["overtaken"] += 1
        request = self.requests.pop(chosen)
        self.last_lane = request["lane"].number
        return request

    # Write arbiter and port
    def write_port(self, cycle):
        if self.write_output is not None:
            lane, chunk = self.write_output
            self.write_output = None
            lane.pack_frees.append((cycle, WORDS_PER_BEAT))
            self.writes_accepted[chunk.page] += 1
            if self.writes_accepted[chunk.page] == WRITES_PER_PAGE:
                self.remap_cycle[chunk.page] = cycle + 1
                self.retire_frees.append(cycle + 1)
                self.retired += 1
        for offset in range(self.lane_count):
            number = (self.write_pointer + offset) % self.lane_count
            lane = self.lanes[number]
            if not lane.groups or lane.groups[0][0] + 2 > cycle:
                continue
            chunk = lane.groups[0][1]

            # Hold a page's final write until the page before it has its remap
            if self.full_buffers[chunk.page] == WRITES_PER_PAGE - 1 and chunk.page > 0:
                previous = self.remap_cycle.get(chunk.page - 1)
                if previous is None or previous + 2 > cycle:
                    continue
            self.full_buffers[chunk.page] += 1
            lane.groups.popleft()
            self.write_output = (lane, chunk)
            self.write_pointer = (number + 1) % self.lane_count
            return


def isolated_chunk_cycles(data, raw=False):
    """Copy-stage cycles of one chunk with its input already buffered and no write stall."""
    chunk = ChunkWork(0, 0, 0, len(data), raw, parse_steps(data, raw))
    lane = Lane(0)
    for queue in (lane.chunks, lane.parse_chunks, lane.copy_chunks):
        queue.append(chunk)
    for word in sorted(chunk.words):
        lane.buffer_words.append((-2, *chunk.words[word]))
    first_copy = None
    cycle = 0
    while chunk.last_word_cycle < 0:
        if first_copy is None and lane.operations and lane.operations[0].push_cycle < cycle:
            first_copy = cycle
        lane.step(cycle)
        lane.pack_words = 0
        cycle += 1
        if cycle > 100_000:
            raise RuntimeError("chunk did not finish")
    return chunk.last_word_cycle - first_copy + 1


# Page flow from commands

def chunk_work(commands, region, region_base=0):
    """Chunks of every clean command, in dispatch order."""
    from ppe_model import STATUS_OK, chunk_addresses, execute
    pages = []
    for command in commands:
        if execute(command, region, region_base).status != STATUS_OK:
            continue
        chunks = []
        for index, ((address, length), raw) in enumerate(zip(chunk_addresses(command, region_base),
                                                             command.raw)):
            data = region[address - region_base:address - region_base + length]
            chunks.append(ChunkWork(len(pages), index, address, length, raw, parse_steps(data, raw)))
        pages.append(chunks)
    return pages


def cycles_per_page(engine, first=0):
    """Cycles from remap `first` to the last, per page after it."""
    remaps = [engine.remap_cycle[page] for page in range(first, len(engine.pages))]
    if len(remaps) < 2:
        return float(remaps[0]) if remaps else 0.0
    return (remaps[-1] - remaps[0]) / (len(remaps) - 1)


def simulate(commands, region, lanes=LANES, memory_latency=MEMORY_LATENCY, jitter=0, seed=1,
             one_match=False, staging=STAGING_BEATS, input_words=INPUT_WORDS, one_beat=False,
             order_window=0):
    pages = chunk_work(commands, region)
    return Engine(pages, lanes, memory_latency, jitter, seed, one_match, staging, input_words, one_beat,
                  order_window).run()


# Credit loop and rate of each speed grade

def credit_loop(input_words=INPUT_WORDS):
    """Credits of a lane, the longest credit loop that carries one page per 160 cycles, and its latency bound.

    An unaligned raw chunk is the most input a lane must take in one chunk time. The engine's own cycles
    (registers, staging and input buffer, and on raw pages the window and the grant spacing) come off the
    loop, and what is left is the read latency that the controller may take.
    """
    credits = input_words // WORDS_PER_BEAT + STAGING_CREDITS
    loop = PAGE_RATE_CYCLES * credits // UNALIGNED_RAW_BEATS
    return {"credits": credits, "credit_bytes": credits * BEAT_BYTES, "loop_cycles": loop,
            "latency_bound": loop - ENGINE_LOOP_CYCLES - RAW_WINDOW_CYCLES}


def raw_rate(commands, region, input_words=INPUT_WORDS, latency=SPEED_GRADE_LATENCY):
    """Cycles a page of the raw set sent three times at a fixed latency in request order, from the ninth page."""
    pages = chunk_work(commands * RAW_REPEATS, region)
    engine = Engine(pages, memory_latency=latency, staging=BUILT_STAGING_BEATS, input_words=input_words,
                    one_beat=True).run()
    return cycles_per_page(engine, RAMP_PAGES)


def order_rate(commands, region, input_words=INPUT_WORDS, latency=SPEED_GRADE_LATENCY):
    """Cycles a page of a set in the worst return order at a latency, from the ninth page."""
    pages = chunk_work(commands, region)
    engine = Engine(pages, memory_latency=latency, staging=BUILT_STAGING_BEATS, input_words=input_words,
                    one_beat=True, order_window=ORDER_WINDOW).run()
    return cycles_per_page(engine, RAMP_PAGES)


def speed_grade_figures(cases, latency=SPEED_GRADE_LATENCY):
    """Credit loop of each input buffer depth, and its rates at one read latency in cycles."""
    from ppe_model import load_set
    raw_commands, raw_region, _ = load_set(os.path.join(cases, "raw"))
    workload_commands, workload_region, _ = load_set(os.path.join(cases, "workload"))
    figures = {}
    for name, input_words, period_ns in SPEED_GRADES:
        row = {"part": name, "input_words": input_words, "period_ns": period_ns}
        row.update(credit_loop(input_words))
        print(f"  {input_words} words: raw pages at {latency} cycles", flush=True)
        row["raw_cycles_per_page"] = raw_rate(raw_commands, raw_region, input_words, latency)
        print(f"  {input_words} words: worst order on the workload at {latency} cycles", flush=True)
        row["order_cycles_per_page"] = order_rate(workload_commands, workload_region, input_words, latency)
        figures[name] = row
    return figures


def print_speed_grades(cases, latency):
    fast_period = min(period for _, _, period in SPEED_GRADES)
    print(f"credit loop, and rates at {latency} cycles of read latency ({latency * fast_period:.2f} ns at "
          f"{fast_period * 1000:.0f} ps), with one-beat reads and {BUILT_STAGING_BEATS} beats of staging")
    figures = speed_grade_figures(cases, latency)
    print("input words  part     credits  loop  latency bound  at its period  raw a page  worst order a page")
    for name, row in figures.items():
        bound = row["latency_bound"]
        print(f"{row['input_words']:11d}  {name:7s}  {row['credits']:7d}  {row['loop_cycles']:4d}  {bound:13d}  "
              f"{bound * row['period_ns']:10.2f} ns  {row['raw_cycles_per_page']:10.1f}  "
              f"{row['order_cycles_per_page']:18.1f}")
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Count the cycles of a case set in the lane model.")
    parser.add_argument("directory", nargs="?", help="case set, such as tests/cases/workload")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--latency", type=int, help=f"memory latency in cycles ({MEMORY_LATENCY}, "
                        f"or {SPEED_GRADE_LATENCY} with --speed-grades)")
    parser.add_argument("--jitter", type=int, default=0, help="latency varies by up to N cycles either way")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--staging", type=int, help=f"beats of staging per lane ({STAGING_BEATS}, "
                        f"or {BUILT_STAGING_BEATS} with --one-beat)")
    parser.add_argument("--one-match", action="store_true", help="allow one match segment a cycle")
    parser.add_argument("--first", type=int, default=0, help="measure from the remap of this page")
    parser.add_argument("--chunks", action="store_true", help="print every chunk")
    parser.add_argument("--input-words", type=int, default=INPUT_WORDS, choices=(64, 128),
                        help="input buffer words a lane")
    parser.add_argument("--one-beat", action="store_true",
                        help="one-beat reads with two credits beyond the input buffer, as the fetch unit issues them")
    parser.add_argument("--order-window", type=int, default=0,
                        help="worst return order, a read starting up to N cycles early")
    parser.add_argument("--speed-grades", metavar="CASES", nargs="?", const="tests/cases",
                        help="print the credit loop and rates of both speed grades from the raw and workload sets")
    arguments = parser.parse_args(argv)

    if arguments.speed_grades:
        latency = SPEED_GRADE_LATENCY if arguments.latency is None else arguments.latency
        print_speed_grades(arguments.speed_grades, latency)
        return 0
    if arguments.directory is None:
        parser.error("a case set or --speed-grades is needed")
    if arguments.latency is None:
        arguments.latency = MEMORY_LATENCY
    if arguments.staging is None:
        arguments.staging = BUILT_STAGING_BEATS if arguments.one_beat else STAGING_BEATS

    from ppe_model import load_set
    commands, region, _ = load_set(arguments.directory)
    print(f"running {arguments.directory}: {len(commands)} commands, {arguments.lanes} lanes, "
          f"latency {arguments.latency} +- {arguments.jitter}, staging {arguments.staging}, "
          f"input buffer {arguments.input_words} words")
    engine = simulate(commands, region, arguments.lanes, arguments.latency, arguments.jitter, arguments.seed,
                      arguments.one_match, arguments.staging, arguments.input_words, arguments.one_beat,
                      arguments.order_window)
    if arguments.chunks:
        print("page chunk raw bytes decode_cycles")
        for page in engine.pages:
            for chunk in page:
                print(f"{chunk.page:4d} {chunk.index:5d} {int(chunk.raw):3d} {chunk.length:5d} "
                      f"{chunk.decode_cycles:13d}")
    for lane in engine.lanes:
        stalls = ", ".join(f"{name} {count}" for name, count in sorted(lane.stalls.items()))
        print(f"lane {lane.number}: history reads {lane.history_reads}, extra {lane.extra_reads}, "
              f"prefetch {lane.prefetches}, stalls: {stalls or 'none'}")
    last = len(engine.pages) - 1
    print(f"clean pages {len(engine.pages)}, first remap at cycle {engine.remap_cycle[0]}, "
          f"last at cycle {engine.remap_cycle[last]}")
    print(f"cycles_per_page {cycles_per_page(engine, arguments.first):.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
