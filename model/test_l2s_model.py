import pytest

from l2s_model import (INPUT_FIFO_DEPTH, OP_FLUSH, OP_READ, OP_RESERVED, OP_WRITE, REG_CONTROL, REG_HIT,
                       REG_MARKS, REG_STATUS, STATUS_ERROR, STATUS_OK, Registers, Request, Response, Slice, bank_of,
                       line_of, main, measure_throughput, responses_by_source, set_of, slice_local_address,
                       slice_of)

LINE_A = 0x12_3456_7880
LINE_B = 0x00_0000_2020
PATTERN = int.from_bytes(bytes(range(0x40, 0x60)), "little")


def test_read_after_write_same_line():
    model = Slice({line_of(LINE_A): PATTERN})
    responses = model.run([
        Request(OP_WRITE, LINE_A, 1, mask=0x0000_0003, data=0xBEEF),
        Request(OP_READ, LINE_A + 0x1F, 1),
        Request(OP_WRITE, LINE_A, 1, mask=0x8000_0000, data=0xA5 << 248),
        Request(OP_READ, LINE_A, 1),
    ])

    first_write = (PATTERN & ~0xFFFF) | 0xBEEF
    second_write = (first_write & ~(0xFF << 248)) | (0xA5 << 248)
    assert [response.data for response in responses] == [0, first_write, 0, second_write]
    assert all(response.status == STATUS_OK for response in responses)

    # write-allocate reads the line once
    assert model.traffic_per_line() == {line_of(LINE_A): (0, 1)}
    assert (model.hits, model.misses) == (3, 1)


def test_per_source_order():
    model = Slice()
    requests = []
    for step in range(6):
        requests.append(Request(OP_WRITE, LINE_B, 7, mask=0x1, data=step))
        requests.append(Request(OP_READ, LINE_B, 7))
        requests.append(Request(OP_READ, LINE_A, 9))
    responses = model.run(requests)

    assert len(responses) == len(requests)
    by_source = responses_by_source(responses)
    assert [response.data for response in by_source[7]] == [value for step in range(6)
                                                              for value in (0, step)]
    assert [response.data for response in by_source[9]] == [0] * 6


def test_flush_of_dirty_line_writes_back():
    model = Slice()
    model.run([Request(OP_WRITE, LINE_A, 3, mask=0xFFFF_FFFF, data=PATTERN)])
    assert model.run([Request(OP_FLUSH, LINE_A, 3)]) == [Response(STATUS_OK, 3, 0)]

    assert model.traffic[-1] == ("write", line_of(LINE_A), PATTERN)
    assert model.memory[line_of(LINE_A)] == PATTERN
    assert model.lookup(LINE_A) is None

    # a clean hit and a miss send nothing
    model.run([Request(OP_READ, LINE_A, 3), Request(OP_FLUSH, LINE_A, 3), Request(OP_FLUSH, LINE_A, 3)])
    assert model.traffic_per_line() == {line_of(LINE_A): (1, 2)}
    assert (model.hits, model.misses) == (2, 2)


def test_reserved_opcode():
    model = Slice({line_of(LINE_A): PATTERN})
    model.run([Request(OP_WRITE, LINE_A, 4, mask=0x1, data=0x11)])
    before = (list(model.traffic), model.image(), model.hits, model.misses)

    response = model.access(Request(OP_RESERVED, LINE_A, 4, mask=0xFFFF_FFFF, data=PATTERN))

    assert (response.status, response.tag, response.data) == (STATUS_ERROR, 4, 0)
    assert (list(model.traffic), model.image(), model.hits, model.misses) == before


def test_victim_choice_and_way_mask():
    same_set = [LINE_B + (way << 13) for way in range(9)]
    model = Slice()
    model.run([Request(OP_WRITE, address, 0, mask=0x1, data=1) for address in same_set[:8]])
    assert [model.lookup(address) for address in same_set[:8]] == list(range(8))

    # ways touched 0 to 7 and then 0 again leave the tree pointing at way 4
    model.access(Request(OP_READ, same_set[0], 0))
    model.access(Request(OP_READ, same_set[8], 0))
    assert model.lookup(same_set[8]) == 4
    assert model.traffic[-2:] == [("write", line_of(same_set[4]), 1),
                                  ("read", line_of(same_set[8]), None)]

    model.way_mask = 0x20
    model.access(Request(OP_READ, same_set[4], 0))
    assert model.lookup(same_set[4]) == 5


def test_throughput_sanity():
    planned = measure_throughput(8, cycles=20_000, warmup=500)
    assert planned.first_latency == 9
    assert 0.99 < planned.hits_per_cycle <= 1.0

    # one bank: one start every second cycle, and an entry held five cycles
    assert measure_throughput(12, cycles=2_000, warmup=100, banks=1).hits_per_cycle == 0.5
    assert measure_throughput(1, cycles=2_000, warmup=100, banks=1).hits_per_cycle == 0.2

    # one line: each request waits for the previous outcome
    assert measure_throughput(12, cycles=2_000, warmup=100, lines=1).hits_per_cycle == 0.25

    # four return slots, each held seven cycles from admission to release
    assert 0.5 < measure_throughput(12, cycles=2_000, warmup=100, slots=4).hits_per_cycle <= 4 / 7


def test_release_order():
    single = []
    measure_throughput(8, cycles=2_000, warmup=0, sources=1, trace=single)
    assert [number for _, number, _ in single] == list(range(len(single)))

    mixed = []
    measure_throughput(8, cycles=2_000, warmup=0, sources=4, trace=mixed)
    numbers = [number for _, number, _ in mixed]
    assert numbers != sorted(numbers)
    for source in range(4):
        own = [number for _, number, tag in mixed if tag == source]
        assert own == sorted(own)


def test_help_lists_commands(capsys):
    with pytest.raises(SystemExit) as stop:
        main(["--help"])
    assert stop.value.code == 0
    output = capsys.readouterr().out
    assert "throughput" in output and "run" in output


def slice_share(slice_number, lines, interleave_lines, local):
    addresses = []
    chip_line = 0
    while len(addresses) < lines:
        chip_address = chip_line << 5
        if slice_of(chip_address, interleave_lines) == slice_number:
            addresses.append(slice_local_address(chip_address, interleave_lines) if local else chip_address)
        chip_line += 1
    return addresses


def read_twice(addresses):
    model = Slice()
    model.run([Request(OP_READ, address, 1) for address in addresses])
    first = (model.hits, model.misses)
    model.clear_counters()
    model.run([Request(OP_READ, address, 1) for address in addresses])
    return first, (model.hits, model.misses)


@pytest.mark.parametrize("interleave_lines", [1, 8])
def test_slice_local_addresses_fill_the_slice(interleave_lines):
    addresses = slice_share(5, 2048, interleave_lines, local=True)
    assert sorted(line_of(address) for address in addresses) == list(range(2048))
    places = {(bank_of(address), set_of(address)) for address in addresses}
    assert len(places) == 4 * 64
    assert read_twice(addresses) == ((0, 2048), (2048, 0))


# one bank and half its sets, or 8 sets of every bank: 8 KB either way
@pytest.mark.parametrize("interleave_lines, banks_used", [(1, 1), (8, 4)])
def test_chip_addresses_use_an_eighth(interleave_lines, banks_used):
    addresses = slice_share(5, 2048, interleave_lines, local=False)
    places = {(bank_of(address), set_of(address)) for address in addresses}
    assert len(places) == 32
    assert len({bank for bank, _ in places}) == banks_used
    _, (hits, _) = read_twice(addresses)
    assert hits <= 32 * 8



# queue demand marks

# a full queue stalls the input FIFO, which the crossbar's 8 credits fill
@pytest.mark.parametrize("depth", [6, 8, 12])
def test_burst_to_one_bank_marks_depth_and_fifo(depth):
    registers = Registers("B0")
    measure_throughput(depth, cycles=300, warmup=0, banks=1, registers=registers, hold_fills=True)
    assert registers.marks == [depth + INPUT_FIFO_DEPTH, 0, 0, 0]
    assert registers.read(REG_MARKS) == depth + INPUT_FIFO_DEPTH


def test_revision_a0_reads_register_5_as_zero():
    registers = Registers("A0")
    measure_throughput(8, cycles=300, warmup=0, banks=1, registers=registers, hold_fills=True)
    assert registers.marks[0] == 16
    assert registers.read(REG_MARKS) == 0
    with pytest.raises(ValueError):
        Registers("C0")


def test_mark_fields_and_unused_addresses():
    registers = Registers()
    registers.edge([16, 13, 10, 15])
    assert registers.read(REG_MARKS) == 16 | 13 << 5 | 10 << 10 | 15 << 15
    assert all(registers.read(address) == 0 for address in range(6, 256))
    registers.write(REG_MARKS, 0xFFFF_FFFF)
    assert registers.read(REG_MARKS) == 16 | 13 << 5 | 10 << 10 | 15 << 15


def test_marks_are_monotone_and_bounded():
    trace = []
    registers = Registers()
    measure_throughput(8, cycles=3_000, warmup=0, banks=2, registers=registers, marks_trace=trace)
    for before, after in zip(trace, trace[1:]):
        assert all(late >= early for early, late in zip(before, after))
    assert 8 <= trace[-1][0] <= 8 + INPUT_FIFO_DEPTH
    assert trace[-1][2:] == [0, 0]


def test_clear_skips_its_own_edge():
    registers = Registers()
    registers.edge([3, 1, 0, 0])
    registers.count(REG_HIT, 5)
    registers.write(REG_CONTROL, 0x3)
    assert registers.read(REG_CONTROL) == 0x1
    registers.edge([7, 0, 0, 0])
    assert registers.marks == [0, 0, 0, 0]
    assert registers.read(REG_HIT) == 0
    registers.edge([2, 0, 0, 0])
    assert registers.marks == [2, 0, 0, 0]


def test_counter_enable_leaves_marks():
    registers = Registers()
    registers.edge([4, 0, 0, 0])
    registers.write(REG_CONTROL, 0x0)
    registers.edge([9, 9, 0, 0])
    assert registers.marks == [4, 0, 0, 0]

    # demand held over the switch is taken at the first edge with counting on
    registers.write(REG_CONTROL, 0x1)
    registers.edge([1, 9, 0, 0])
    assert registers.marks == [4, 9, 0, 0]


def test_clear_in_a_held_burst():
    registers = Registers()
    measure_throughput(8, cycles=100, warmup=0, banks=1, registers=registers, hold_fills=True)
    registers.write(REG_CONTROL, 0x3)
    registers.edge([16, 0, 0, 0])
    assert registers.marks == [0, 0, 0, 0]
    registers.edge([16, 0, 0, 0])
    assert registers.marks == [16, 0, 0, 0]
    registers.core_reset()
    assert registers.read(REG_MARKS) == 0


# fill-id error and its clear

@pytest.mark.parametrize("revision", ["A0", "B0"])
def test_error_clear_ignored_before_b1(revision):
    registers = Registers(revision)
    registers.edge([0] * 4, fill_dropped=True)
    registers.write(REG_CONTROL, 0x9)
    registers.edge([0] * 4)
    assert registers.read(REG_STATUS) == 0x3
    assert registers.read(REG_CONTROL) == 0x1
    registers.core_reset()
    assert registers.read(REG_STATUS) == 0x1


def test_error_clear_acts_once():
    registers = Registers("B1")
    registers.edge([0] * 4, fill_dropped=True)
    registers.write(REG_CONTROL, 0x9)
    assert registers.read(REG_CONTROL) == 0x1
    assert registers.read(REG_STATUS) == 0x3
    registers.edge([0] * 4)
    assert registers.read(REG_STATUS) == 0x1
    registers.edge([0] * 4, fill_dropped=True)
    assert registers.read(REG_STATUS) == 0x3


def test_fill_dropped_at_the_clear_edge_is_kept():
    registers = Registers("B1")
    registers.edge([0] * 4, fill_dropped=True)
    registers.write(REG_CONTROL, 0x9)
    registers.edge([0] * 4, fill_dropped=True)
    assert registers.read(REG_STATUS) == 0x3


def test_counter_clear_and_error_clear_are_apart():
    registers = Registers("B1")
    registers.count(REG_HIT, 7)
    registers.edge([5, 0, 0, 0], fill_dropped=True)
    registers.write(REG_CONTROL, 0x3)
    registers.edge([0] * 4)
    assert registers.read(REG_STATUS) == 0x3
    assert registers.read(REG_HIT) == 0
    registers.count(REG_HIT, 4)
    registers.edge([2, 0, 0, 0])
    registers.write(REG_CONTROL, 0x9)
    registers.edge([0] * 4)
    assert registers.read(REG_STATUS) == 0x1
    assert registers.read(REG_HIT) == 4
    assert registers.marks == [2, 0, 0, 0]

    # both bits in one write act at the same edge
    registers.edge([0] * 4, fill_dropped=True)
    registers.write(REG_CONTROL, 0xB)
    registers.edge([6, 0, 0, 0])
    assert registers.read(REG_STATUS) == 0x1
    assert registers.read(REG_HIT) == 0
    assert registers.marks == [0, 0, 0, 0]


def test_error_clear_over_resets():
    registers = Registers("B1")
    registers.edge([0] * 4, fill_dropped=True)
    registers.write(REG_CONTROL, 0x9)
    registers.ring_reset()
    registers.edge([0] * 4)
    assert registers.read(REG_STATUS) == 0x3
    assert registers.read(REG_CONTROL) == 0x1

    # a clear held over a core reset acts at the first edge after it
    registers.write(REG_CONTROL, 0x9)
    registers.core_reset()
    assert registers.read(REG_STATUS) == 0x1
    assert registers.error_clear_pending
    registers.edge([0] * 4)
    assert not registers.error_clear_pending
    registers.edge([0] * 4, fill_dropped=True)
    assert registers.read(REG_STATUS) == 0x3
