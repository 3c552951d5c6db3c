import pytest

from l2s_model import (OP_FLUSH, OP_READ, OP_RESERVED, OP_WRITE, STATUS_ERROR, STATUS_OK,
                       Request, Response, Slice, bank_of, line_of, main, measure_throughput,
                       responses_by_source, set_of, slice_local_address, slice_of)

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

