#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter, deque
from dataclasses import dataclass, field

OP_READ = 0
OP_WRITE = 1
OP_FLUSH = 2
OP_RESERVED = 3
OPCODES = {"read": OP_READ, "write": OP_WRITE, "flush": OP_FLUSH, "reserved": OP_RESERVED}

STATUS_OK = 0
STATUS_ERROR = 1

NUM_BANKS = 4
SETS = 64
WAYS = 8
LINE_BYTES = 32
INPUT_FIFO_DEPTH = 8
SLOTS = 64
QUEUE_DEPTHS = range(6, 13)

# t0 is the grant cycle, the outcome is applied at the end of t3
OUTCOME_STAGE = 3

# ring registers
REG_CONTROL = 0
REG_STATUS = 1
REG_HIT = 2
REG_MISS = 3
REG_CONFLICT = 4
REG_MARKS = 5
CONTROL_DEFAULT = 0x0000_0001
CONTROL_READABLE = 0x0000_FF05
CONTROL_ENABLE = 0x1
CONTROL_CLEAR = 0x2
CONTROL_ERROR_CLEAR = 0x8
STATUS_INIT_DONE = 0x1
STATUS_FILL_ERROR = 0x2
MARK_BITS = 5

# register 5 reads 0 in revision A0, and control bit 3 is ignored before B1
REVISIONS = ("A0", "B0", "B1")

CUSTOMER_FIGURES = {6: 0.85, 8: 0.90, 12: 0.95}


def line_of(address):
    return address >> 5


def bank_of(address):
    return (address >> 5) & 0x3


def set_of(address):
    return (address >> 7) & 0x3F


def tag_of(address):
    return address >> 13


# slice-local addresses
# The crossbar divides the slice selection out of the chip's address, so a
# slice sees its lines numbered densely from 0.
SLICES = 24


def slice_of(chip_address, interleave_lines=1, slices=SLICES):
    return ((chip_address >> 5) // interleave_lines) % slices


def slice_local_address(chip_address, interleave_lines=1, slices=SLICES):
    line = chip_address >> 5
    local_line = (line // (slices * interleave_lines)) * interleave_lines + line % interleave_lines
    return (local_line << 5) | (chip_address & 0x1F)


def merge_bytes(old, new, mask):
    result = old
    for byte in range(LINE_BYTES):
        if (mask >> byte) & 1:
            field_mask = 0xFF << (8 * byte)
            result = (result & ~field_mask) | (new & field_mask)
    return result


# functional model

@dataclass(frozen=True)
class Request:
    opcode: int
    address: int
    tag: int
    mask: int = 0
    data: int = 0


@dataclass(frozen=True)
class Response:
    status: int
    tag: int
    data: int


@dataclass
class Way:
    tag: int = 0
    valid: bool = False
    dirty: bool = False
    data: int = 0


def plru_touch(bits, way):
    node = 0
    low = 0
    size = WAYS
    while size > 1:
        size //= 2
        upper = way >= low + size
        if upper:
            bits &= ~(1 << node)
            low += size
        else:
            bits |= 1 << node
        node = 2 * node + 1 + upper
    return bits


def plru_victim(bits, allowed):
    node = 0
    low = 0
    size = WAYS
    while size > 1:
        size //= 2
        upper = bool((bits >> node) & 1)
        half = range(low + size, low + 2 * size) if upper else range(low, low + size)
        if not any(way in allowed for way in half):
            upper = not upper
        if upper:
            low += size
        node = 2 * node + 1 + upper
    return low


def allowed_ways(way_mask):
    if (way_mask & 0xFF) == 0:
        return set(range(WAYS))
    return {way for way in range(WAYS) if (way_mask >> way) & 1}


class Slice:

    def __init__(self, memory=None, way_mask=0):
        self.memory = dict(memory or {})
        self.way_mask = way_mask
        self.ways = [[[Way() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(NUM_BANKS)]
        self.plru = [[0] * SETS for _ in range(NUM_BANKS)]
        self.traffic = []
        self.hits = 0
        self.misses = 0

    def clear_counters(self):
        self.hits = 0
        self.misses = 0

    def lookup(self, address):
        ways = self.ways[bank_of(address)][set_of(address)]
        for number, way in enumerate(ways):
            if way.valid and way.tag == tag_of(address):
                return number
        return None

    def choose_victim(self, address):
        ways = self.ways[bank_of(address)][set_of(address)]
        allowed = allowed_ways(self.way_mask)
        for number in sorted(allowed):
            if not ways[number].valid:
                return number
        return plru_victim(self.plru[bank_of(address)][set_of(address)], allowed)

    def touch(self, address, number):
        bank = bank_of(address)
        index = set_of(address)
        self.plru[bank][index] = plru_touch(self.plru[bank][index], number)

    def install(self, address, data=0, dirty=False):
        number = self.lookup(address)
        if number is None:
            number = self.choose_victim(address)
        way = self.ways[bank_of(address)][set_of(address)][number]
        way.tag = tag_of(address)
        way.valid = True
        way.dirty = dirty
        way.data = data
        self.touch(address, number)
        return number

    def allocate(self, address):
        bank = bank_of(address)
        index = set_of(address)
        number = self.choose_victim(address)
        way = self.ways[bank][index][number]

        # write-back before the read
        if way.valid and way.dirty:
            victim_line = (way.tag << 8) | (index << 2) | bank
            self.traffic.append(("write", victim_line, way.data))
            self.memory[victim_line] = way.data

        line = line_of(address)
        self.traffic.append(("read", line, None))
        way.tag = tag_of(address)
        way.valid = True
        way.dirty = False
        way.data = self.memory.get(line, 0)
        self.misses += 1
        return number

    def access(self, request):
        address = request.address
        if request.opcode == OP_RESERVED:
            return Response(STATUS_ERROR, request.tag, 0)

        number = self.lookup(address)
        if request.opcode == OP_FLUSH:
            if number is not None:
                self.hits += 1
                way = self.ways[bank_of(address)][set_of(address)][number]
                if way.dirty:
                    self.traffic.append(("write", line_of(address), way.data))
                    self.memory[line_of(address)] = way.data
                way.valid = False
                way.dirty = False
            return Response(STATUS_OK, request.tag, 0)

        if number is None:
            number = self.allocate(address)
        else:
            self.hits += 1
        self.touch(address, number)
        way = self.ways[bank_of(address)][set_of(address)][number]

        if request.opcode == OP_WRITE:
            way.data = merge_bytes(way.data, request.data, request.mask)
            way.dirty = True
            return Response(STATUS_OK, request.tag, 0)
        return Response(STATUS_OK, request.tag, way.data)

    def run(self, requests):
        return [self.access(request) for request in requests]

    def image(self):
        contents = dict(self.memory)
        for bank in range(NUM_BANKS):
            for index in range(SETS):
                for way in self.ways[bank][index]:
                    if way.valid and way.dirty:
                        contents[(way.tag << 8) | (index << 2) | bank] = way.data
        return contents

    def traffic_per_line(self):
        writes = Counter(line for kind, line, _ in self.traffic if kind == "write")
        reads = Counter(line for kind, line, _ in self.traffic if kind == "read")
        return {line: (writes[line], reads[line]) for line in sorted(set(writes) | set(reads))}


def responses_by_source(responses):
    order = {}
    for response in responses:
        order.setdefault(response.tag, []).append(response)
    return order


# ring registers, as the core holds them

class Registers:

    def __init__(self, revision="B0"):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {', '.join(REVISIONS)}")
        self.revision = revision
        self.control = CONTROL_DEFAULT
        self.counts = {REG_HIT: 0, REG_MISS: 0, REG_CONFLICT: 0}
        self.marks = [0] * NUM_BANKS
        self.clear_pending = False
        self.fill_error = False
        self.error_clear_pending = False

    @property
    def enabled(self):
        return bool(self.control & CONTROL_ENABLE)

    # a clear takes effect at the next edge, with the counters
    def write(self, address, value):
        if address != REG_CONTROL:
            return
        if value & CONTROL_CLEAR:
            self.clear_pending = True
        if value & CONTROL_ERROR_CLEAR and self.revision == "B1":
            self.error_clear_pending = True
        self.control = value & CONTROL_READABLE

    def count(self, address, amount=1):
        if self.enabled:
            self.counts[address] = (self.counts[address] + amount) & 0xFFFF_FFFF

    # The clear's own edge includes no demand. Demand is given whether
    # counting is on or off, and only the edges with counting on take it.
    # A fill dropped in one cycle sets the error bit at the edge that ends the
    # next cycle, so fill_dropped is the drop of the cycle before the one that
    # this edge ends, and an error clear's edge keeps it.
    def edge(self, demand, fill_dropped=False):
        if self.error_clear_pending:
            self.error_clear_pending = False
            self.fill_error = False
        self.fill_error |= fill_dropped
        if self.clear_pending:
            self.clear_pending = False
            self.counts = dict.fromkeys(self.counts, 0)
            self.marks = [0] * NUM_BANKS
        elif self.enabled:
            self.marks = [max(mark, count) for mark, count in zip(self.marks, demand)]

    # a clear that the core has not taken is held in the ring node over a core
    # reset, and a ring reset drops it
    def core_reset(self):
        self.counts = dict.fromkeys(self.counts, 0)
        self.marks = [0] * NUM_BANKS
        self.fill_error = False

    def ring_reset(self):
        self.control = CONTROL_DEFAULT
        self.clear_pending = False
        self.error_clear_pending = False

    def read(self, address):
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return STATUS_INIT_DONE | (STATUS_FILL_ERROR if self.fill_error else 0)
        if address in self.counts:
            return self.counts[address]
        if address == REG_MARKS and self.revision != "A0":
            return sum(mark << (MARK_BITS * bank) for bank, mark in enumerate(self.marks))
        return 0


# throughput model

@dataclass(eq=False)
class Entry:
    number: int
    line: int
    source: int
    sent: int
    depends: list = field(default_factory=list)
    granted: int = None
    done: bool = False


@dataclass
class Throughput:
    depth: int
    cycles: int
    responses: int
    head_stalled: int
    first_latency: int

    @property
    def hits_per_cycle(self):
        return self.responses / self.cycles


# With hold_fills every entry is a miss whose fill never comes, so no entry completes.
# registers, when given, take each cycle's demand: a bank's queue entries and its
# requests in the input FIFO.
def measure_throughput(depth, cycles=200_000, warmup=2_000, seed=1, sources=1, lines=0,
                       banks=NUM_BANKS, slots=SLOTS, outcome_stage=OUTCOME_STAGE, trace=None,
                       registers=None, hold_fills=False, marks_trace=None):
    rng = random.Random(seed)
    queues = [[] for _ in range(NUM_BANKS)]
    last_start = [None] * NUM_BANKS
    waiting = deque()
    credits = INPUT_FIFO_DEPTH
    credit_returns = deque()
    return_buffer = deque()
    sent = 0
    responses = 0
    head_stalled = 0
    first_latency = None

    for cycle in range(warmup + cycles):
        measuring = cycle >= warmup

        # select
        winner = None
        for bank in range(NUM_BANKS):
            if last_start[bank] == cycle - 1:
                continue
            for entry in queues[bank]:
                if entry.granted is None and all(older.done for older in entry.depends):
                    if winner is None or entry.number < winner.number:
                        winner = entry
                    break
        if winner is not None:
            winner.granted = cycle
            last_start[winner.line % NUM_BANKS] = cycle

        # outcome
        completing = None
        for bank in range(NUM_BANKS):
            for entry in queues[bank]:
                if entry.granted is not None and entry.granted + outcome_stage == cycle and not hold_fills:
                    completing = entry

        # admission
        admitted = None
        if waiting:
            bank = waiting[0].line % NUM_BANKS
            if len(queues[bank]) < depth and len(return_buffer) < slots:
                admitted = waiting.popleft()
                admitted.depends = [older for older in queues[bank] if older.line == admitted.line]
                return_buffer.append([admitted, None])
                credit_returns.append(cycle + 1)
        if waiting and admitted is None and measuring:
            head_stalled += 1

        # release
        seen = set()
        for position, (entry, written) in enumerate(return_buffer):
            if written is not None and written < cycle and entry.source not in seen:
                del return_buffer[position]
                if measuring:
                    responses += 1
                if trace is not None:
                    trace.append((cycle, entry.number, entry.source))

                # the response register and the port follow the release choice
                if first_latency is None:
                    first_latency = cycle + 2 - entry.sent
                break
            seen.add(entry.source)
            if len(seen) >= sources:
                break

        # end of cycle
        if completing is not None:
            completing.done = True
            queues[completing.line % NUM_BANKS].remove(completing)
            for slot in return_buffer:
                if slot[0] is completing:
                    slot[1] = cycle + 1
        if admitted is not None:
            queues[admitted.line % NUM_BANKS].append(admitted)
        if registers is not None:
            demand = [len(queue) for queue in queues]
            for entry in waiting:
                demand[entry.line % NUM_BANKS] += 1
            registers.edge(demand)
            if marks_trace is not None:
                marks_trace.append(list(registers.marks))

        # crossbar, which sends on a credit the cycle after its pulse
        while credit_returns and credit_returns[0] < cycle:
            credit_returns.popleft()
            credits += 1
        if credits > 0:
            credits -= 1
            line = rng.randrange(lines) if lines else sent * NUM_BANKS + rng.randrange(banks)
            waiting.append(Entry(sent, line, rng.randrange(sources), cycle))
            sent += 1

    return Throughput(depth, cycles, responses, head_stalled, first_latency)


# command line

def print_throughput(arguments):
    print(f"{'depth':>5}  {'hits/cycle':>10}  {'customer':>8}  {'head stalled':>12}")
    for depth in arguments.depths:
        result = measure_throughput(depth, arguments.cycles, arguments.warmup, arguments.seed,
                                    arguments.sources, arguments.lines)
        customer = CUSTOMER_FIGURES.get(depth)
        customer_text = f"{customer:.2f}" if customer is not None else "-"
        print(f"{depth:>5}  {result.hits_per_cycle:>10.4f}  {customer_text:>8}"
              f"  {result.head_stalled / result.cycles:>12.4f}")
    print(f"seed {arguments.seed}, {arguments.cycles} cycles measured after {arguments.warmup},"
          f" sources {arguments.sources}, lines {arguments.lines or 'all distinct'}")


def print_marks(arguments):
    print(f"{'depth':>5}  {'register 5':>10}  {'bank marks':>14}")
    for depth in arguments.depths:
        registers = Registers(arguments.revision)
        measure_throughput(depth, arguments.cycles, 0, arguments.seed, banks=arguments.banks,
                           registers=registers, hold_fills=arguments.hold_fills)
        marks = " ".join(f"{mark:>2}" for mark in registers.marks)
        print(f"{depth:>5}  {registers.read(REG_MARKS):#010x}  {marks:>14}")
    print(f"revision {arguments.revision}, seed {arguments.seed}, {arguments.cycles} cycles,"
          f" banks {arguments.banks}, fills {'held' if arguments.hold_fills else 'at once'}")


def read_requests(path):
    requests = []
    memory = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split("#")[0].split()
            if not fields:
                continue
            try:
                if fields[0] == "memory":
                    memory[int(fields[1], 0)] = int(fields[2], 0)
                    continue
                opcode = OPCODES[fields[0]] if fields[0] in OPCODES else int(fields[0], 0)
                values = [int(value, 0) for value in fields[1:]]
                if not 0 <= opcode <= 3 or not 2 <= len(values) <= 4:
                    raise ValueError("expected: opcode address tag [mask [data]]")
                for value, width in zip(values, (40, 8, 32, 256)):
                    if not 0 <= value < 1 << width:
                        raise ValueError(f"{value:#x} is wider than {width} bits")
            except (IndexError, KeyError, ValueError) as error:
                sys.exit(f"{path}:{number}: cannot parse line ({error})")
            requests.append(Request(opcode, *values))
    return requests, memory


def print_run(arguments):
    requests, memory = read_requests(arguments.file)
    model = Slice(memory, arguments.way_mask)
    for response in model.run(requests):
        print(f"response {response.tag:#04x} {response.status} {response.data:#066x}")
    for kind, line, data in model.traffic:
        print(f"memory {kind} {line:#011x}" + (f" {data:#066x}" if kind == "write" else ""))
    print(f"counters hit {model.hits} miss {model.misses}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Fennec-L2S reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    throughput = commands.add_parser("throughput", help="hits per cycle against QUEUE_DEPTH")
    throughput.add_argument("--depths", type=int, nargs="+", default=list(QUEUE_DEPTHS))
    throughput.add_argument("--cycles", type=int, default=200_000, help="measured cycles")
    throughput.add_argument("--warmup", type=int, default=2_000)
    throughput.add_argument("--seed", type=int, default=1)
    throughput.add_argument("--sources", type=int, default=1, help="request tags in use")
    throughput.add_argument("--lines", type=int, default=0,
                            help="distinct lines in the workload, 0 for no same-line requests")
    throughput.set_defaults(action=print_throughput)

    marks = commands.add_parser("marks", help="queue demand marks of one request a cycle against QUEUE_DEPTH")
    marks.add_argument("--depths", type=int, nargs="+", default=list(QUEUE_DEPTHS))
    marks.add_argument("--cycles", type=int, default=2_000)
    marks.add_argument("--seed", type=int, default=1)
    marks.add_argument("--banks", type=int, default=1, help="banks that the requests go to, from bank 0")
    marks.add_argument("--hold-fills", action="store_true", help="every request misses and no fill comes")
    marks.add_argument("--revision", choices=REVISIONS, default="B0")
    marks.set_defaults(action=print_marks)

    run = commands.add_parser("run", help="responses and memory traffic for a request file")
    run.add_argument("file", help="lines of 'opcode address tag [mask [data]]' or 'memory line data'")
    run.add_argument("--way-mask", type=lambda text: int(text, 0), default=0)
    run.set_defaults(action=print_run)

    arguments = parser.parse_args(argv)
    arguments.action(arguments)


if __name__ == "__main__":
    main()
