"""Tests of the reference model, its code tables, vectors and traces."""

import itertools
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import addrmap, gen_vectors, mdc_model, run, secded  # noqa: E402

CASES = ROOT / "tests" / "cases"
TRACES = sorted(CASES.glob("*.trace"))


# checks, each returning a list of what is wrong

def column_errors(columns):
    errors = []
    if len(set(columns)) != 64:
        errors.append("columns not distinct")
    errors += [f"h[{i}] has even weight" for i, column in enumerate(columns) if column.bit_count() % 2 == 0]
    errors += [f"h[{i}] has weight 1" for i, column in enumerate(columns) if column.bit_count() == 1]
    if set(columns[:56]) != {value for value in range(256) if value.bit_count() == 3}:
        errors.append("h[0] to h[55] are not the weight-3 bytes")
    if list(columns[:56]) != sorted(columns[:56]) or list(columns[56:]) != sorted(columns[56:]):
        errors.append("columns out of order")
    return errors


def make_encoder(columns):
    masks = [sum(1 << i for i in range(64) if columns[i] >> j & 1) for j in range(8)]
    return lambda word: sum(((word & mask).bit_count() & 1) << j for j, mask in enumerate(masks))


def code_errors(encode, decode, words):
    """Every single error corrected, every double error detected."""
    errors = []
    for word in words:
        check = encode(word)
        if decode(word, check)[:2] != (secded.NONE, word):
            errors.append(f"{word:016x}: clean word not accepted")
        for bit in range(72):
            received, received_check = flip(word, check, bit)
            outcome, corrected, _ = decode(received, received_check)
            expected = secded.DATA_BIT if bit < 64 else secded.CHECK_BIT
            if (outcome, corrected) != (expected, word):
                errors.append(f"{word:016x}: single error at {bit} not corrected")
        for first, second in itertools.combinations(range(72), 2):
            received, received_check = flip(word, check, first)
            received, received_check = flip(received, received_check, second)
            if decode(received, received_check)[0] != secded.UNCORRECTABLE:
                errors.append(f"{word:016x}: double error at {first},{second} not detected")
    return errors


def flip(word, check, bit):
    if bit < 64:
        return word ^ 1 << bit, check
    return word, check ^ 1 << (bit - 64)


def parity_errors(encode, words):
    """The parity of a check byte equals the parity of its data word."""
    return [f"{word:016x}" for word in words
            if encode(word).bit_count() % 2 != word.bit_count() % 2]


def tag_column_errors(columns):
    errors = []
    if len(columns) != 21 or len(set(columns)) != len(columns):
        errors.append("not 21 distinct columns")
    if list(columns[:20]) != sorted(value for value in range(64) if value.bit_count() == 3):
        errors.append("g[0] to g[19] are not the weight-3 values in order")
    if columns[20:] != (0b011111,):
        errors.append("g[20] is not 6'b011111")
    return errors


def tag_code_errors(width, tags):
    """Every single error in a tag row corrected, every double error detected."""
    errors = []
    bits = width + secded.TAG_CHECK_BITS
    for tag in tags:
        row = secded.tag_row(tag, width)
        if secded.decode_tag_row(row, width)[:2] != (secded.NONE, row):
            errors.append(f"{tag:06x}: clean row not accepted")
        for bit in range(bits):
            expected = secded.DATA_BIT if bit < width else secded.CHECK_BIT
            if secded.decode_tag_row(row ^ 1 << bit, width)[:2] != (expected, row):
                errors.append(f"{tag:06x}: single error at {bit} not corrected")
        for first, second in itertools.combinations(range(bits), 2):
            if secded.decode_tag_row(row ^ 1 << first ^ 1 << second, width)[0] != secded.UNCORRECTABLE:
                errors.append(f"{tag:06x}: double error at {first},{second} not detected")
    return errors


def table_errors(table):
    return [f"{name}({argument:#x}) = {function(argument):#x}, expected {expected:#x}"
            for name, function, argument, expected in table
            if function(argument) != expected]


def traffic_errors(model, operations, shadow=None):
    """Random reads and writes against a shadow memory of the data."""
    shadow = {} if shadow is None else shadow
    errors = []
    for kind, addr, data in operations:
        if kind == "write":
            model.write(addr, data)
            shadow[addr] = data
        else:
            response = model.read(addr)
            expected = shadow.get(addr, 0)
            if response.data != expected or response.status != (0, 0):
                errors.append(f"read {addr:#x}: status {response.status}")
    return errors


def random_operations(seed, count, addresses):
    rng = random.Random(seed)
    operations = []
    for _ in range(count):
        addr = rng.choice(addresses)
        if rng.random() < 0.4:
            operations.append(("write", addr, rng.getrandbits(512)))
        else:
            operations.append(("read", addr, None))
    return operations


# Data lines spread over three L1 sets and two L2 sets, enough to evict dirty
# lines at both levels.
TRAFFIC_ADDRESSES = [base + 0x8000 * n + 0x40 * word
                     for base in (0x1000, 0x1200, 0x41000, 0x81000)
                     for n in range(7) for word in (0, 5)]

WORDS = [0, secded.MASK64, 0x0123_4567_89AB_CDEF, 1 << 63] + [random.Random(7).getrandbits(64) for _ in range(4)]

BAD_COLUMNS = list(secded.COLUMNS)
BAD_COLUMNS[10] = BAD_COLUMNS[11]


# code

def test_columns():
    assert column_errors(secded.COLUMNS) == []
    assert secded.COLUMNS[:3] == (0x07, 0x0B, 0x0D)
    assert secded.COLUMNS[56:] == (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57)


def test_columns_check_fails_on_bad_table():
    assert column_errors(BAD_COLUMNS)
    assert column_errors(secded.COLUMNS[:63] + (0x03,))


def test_single_and_double_errors():
    assert code_errors(secded.encode, secded.decode, WORDS) == []


def test_code_check_fails_on_bad_code():
    # two equal columns make two single errors indistinguishable
    encode = make_encoder(BAD_COLUMNS)

    def decode(word, check):
        syndrome = check ^ encode(word)
        if syndrome == 0:
            return secded.NONE, word, 0
        if syndrome in BAD_COLUMNS:
            return secded.DATA_BIT, word ^ 1 << BAD_COLUMNS.index(syndrome), syndrome
        if syndrome.bit_count() == 1:
            return secded.CHECK_BIT, word, syndrome
        return secded.UNCORRECTABLE, word, syndrome

    assert code_errors(encode, decode, WORDS[:1])


def test_parity_prediction():
    words = WORDS + [random.Random(3).getrandbits(64) for _ in range(200)]
    assert parity_errors(secded.encode, words) == []
    line = sum(word << 64 * k for k, word in enumerate(WORDS))
    assert secded.predicted_parity(line) == secded.byte_parity(secded.encode_line(line), 8)


def test_parity_check_fails_on_even_column():
    columns = list(secded.COLUMNS)
    columns[0] = 0x03
    assert parity_errors(make_encoder(columns), WORDS)


def tag_values(width):
    mask = (1 << width) - 1
    return [0, mask, 0x12345 & mask] + [random.Random(width).getrandbits(width) for _ in range(3)]


def test_tag_columns():
    assert tag_column_errors(secded.TAG_COLUMNS) == []
    assert secded.TAG_COLUMNS[:4] == (0x07, 0x0B, 0x0D, 0x0E)
    assert secded.tag_row(1 << 20, secded.L1_TAG_BITS) == 1 << 20 | 0x1F << 21


def test_tag_columns_check_fails_on_bad_table():
    assert tag_column_errors(secded.TAG_COLUMNS[:20] + (0x2F,))
    assert tag_column_errors((secded.TAG_COLUMNS[1],) + secded.TAG_COLUMNS[1:])


@pytest.mark.parametrize("width", [secded.L1_TAG_BITS, secded.L2_TAG_BITS])
def test_tag_single_and_double_errors(width):
    assert tag_code_errors(width, tag_values(width)) == []


def test_l2_tag_code_has_no_columns_past_bit_17():
    # a syndrome equal to g[18] names no bit of an L2 tag
    row = secded.tag_row(0x2_1234, secded.L2_TAG_BITS) ^ secded.TAG_COLUMNS[18] << secded.L2_TAG_BITS
    assert secded.decode_tag_row(row, secded.L2_TAG_BITS)[0] == secded.UNCORRECTABLE


def test_tag_code_check_fails_on_bad_code(monkeypatch):
    columns = list(secded.TAG_COLUMNS)
    columns[4] = columns[5]
    monkeypatch.setattr(secded, "TAG_COLUMNS", tuple(columns))
    assert tag_code_errors(secded.L2_TAG_BITS, [0])


# SEC-DED vectors

def test_vectors_file_is_current():
    assert gen_vectors.is_current(CASES / "secded_vectors.hex")
    assert gen_vectors.main(["--check"]) == 0


def vector_set_errors(records):
    errors = [error for record in records for error in gen_vectors.check_record(record)]
    if [record["index"] for record in records] != list(range(320)):
        errors.append("not records 0 to 319 in order")
    if {record["outcome"] for record in records} != {0, 1, 2, 3}:
        errors.append("an outcome is missing")
    if {record["flip_a"] for record in records if record["outcome"] == 1} != set(range(64)):
        errors.append("a data bit position is missing")
    return errors


def test_vectors_agree_with_code():
    assert vector_set_errors(gen_vectors.read_records(CASES / "secded_vectors.hex")) == []


def test_vector_set_check_fails_on_short_set():
    records = gen_vectors.read_records(CASES / "secded_vectors.hex")
    assert len(vector_set_errors(records[:-1])) == 1
    assert len(vector_set_errors([record for record in records if record["outcome"] != 2])) == 2


@pytest.mark.parametrize("field, change", [
    ("check", 0x01), ("rx_data", 1 << 40), ("syndrome", 0x80), ("outcome", 0x01), ("decoded", 1 << 3),
])
def test_vector_check_fails_on_wrong_vector(field, change):
    records = gen_vectors.read_records(CASES / "secded_vectors.hex")
    record = dict(records[1])
    record[field] ^= change
    assert gen_vectors.check_record(record)
    text = gen_vectors.format_record(record)
    assert gen_vectors.check_record(gen_vectors.parse_record(text))


@pytest.mark.parametrize("name", [gen_vectors.DATA_FILE, gen_vectors.TAG_FILE])
def test_vectors_file_check_fails_on_edit(tmp_path, name):
    for other in (gen_vectors.DATA_FILE, gen_vectors.TAG_FILE):
        (tmp_path / other).write_text((CASES / other).read_text())
    assert gen_vectors.main(["--check", "--directory", str(tmp_path)]) == 0
    path = tmp_path / name
    path.write_text(path.read_text().replace("_ff_ff_0000", "_ff_ff_0001", 1))
    assert not gen_vectors.is_current(path)
    assert gen_vectors.main(["--check", "--directory", str(tmp_path)]) == 1


def read_tag_vectors():
    return gen_vectors.read_records(CASES / gen_vectors.TAG_FILE, gen_vectors.TAG_LAYOUT)


def tag_vector_set_errors(records):
    errors = [error for record in records for error in gen_vectors.check_tag_record(record)]
    if [record["index"] for record in records] != list(range(240)):
        errors.append("not records 0 to 239 in order")
    for level, width in gen_vectors.TAG_BITS.items():
        single = {record["flip_a"] for record in records
                  if record["level"] == level and record["outcome"] in (1, 2)}
        if single != set(range(width + 6)):
            errors.append(f"a single-error position of level {level} is missing")
        if {record["outcome"] for record in records if record["level"] == level} != {0, 1, 2, 3}:
            errors.append(f"an outcome of level {level} is missing")
    return errors


def test_tag_vectors_agree_with_code():
    assert tag_vector_set_errors(read_tag_vectors()) == []
    first = (CASES / gen_vectors.TAG_FILE).read_text().splitlines()[0]
    assert first.startswith("// Generated by model/gen_vectors.py")


def test_tag_vector_set_check_fails_on_short_set():
    records = read_tag_vectors()
    assert len(tag_vector_set_errors(records[:-1])) == 1
    assert len(tag_vector_set_errors([record for record in records if record["level"] == 1])) == 3


@pytest.mark.parametrize("field, change", [
    ("level", 0x04), ("row", 1 << 27), ("rx_row", 1 << 3),
    ("syndrome", 0x01), ("outcome", 0x02), ("decoded", 1 << 21),
])
def test_tag_vector_check_fails_on_wrong_vector(field, change):
    record = dict(read_tag_vectors()[1])
    record[field] ^= change
    assert gen_vectors.check_tag_record(record)
    text = gen_vectors.format_record(record, gen_vectors.TAG_LAYOUT)
    assert gen_vectors.check_tag_record(gen_vectors.parse_record(text, gen_vectors.TAG_LAYOUT))


# address map, with figures from the specification

ADDRESS_TABLE = [
    ("check_line_addr", addrmap.check_line_addr, 0, 0xE_0000_0000),
    ("parent_line_addr", addrmap.parent_line_addr, 0, 0xF_C000_0000),
    ("root_line_addr", addrmap.root_line_addr, 0, 0xF_F800_0000),
    # last check, parent and root line of the data region end below the next table
    ("check_line_addr", addrmap.check_line_addr, addrmap.check_index(0xD_FFFF_FFC0), 0xF_BFFF_FFC0),
    ("parent_line_addr", addrmap.parent_line_addr, addrmap.parent_index(0xD_FFFF_FFC0), 0xF_F7FF_FFC0),
    ("root_line_addr", addrmap.root_line_addr, addrmap.root_index(0xD_FFFF_FFC0), 0xF_FEFF_FFC0),
    ("l1_set", lambda addr: addrmap.l1_set(addrmap.check_index(addr)), 0x0000_9000, 8),
    ("l1_tag", lambda addr: addrmap.l1_tag(addrmap.check_index(addr)), 0x0000_9000, 1),
    ("l2_set", lambda addr: addrmap.l2_set(addrmap.parent_index(addr)), 0x0004_5000, 5),
    ("l2_tag", lambda addr: addrmap.l2_tag(addrmap.parent_index(addr)), 0x0004_5000, 1),
    ("check_word", addrmap.check_word, 0x0000_11C0, 7),
    ("is_meta", addrmap.is_meta, 0xD_FFFF_FFC0, False),
    ("is_meta", addrmap.is_meta, 0xE_0000_0000, True),
]


def test_address_map():
    assert table_errors(ADDRESS_TABLE) == []


def test_address_check_fails_on_wrong_entry():
    table = list(ADDRESS_TABLE)
    name, function, argument, expected = table[0]
    table[0] = (name, function, argument, expected + 64)
    assert len(table_errors(table)) == 1


# replacement

def victims(cache, touches):
    for way in cache.sets[0]:
        way.valid = True
    result = []
    for touched in touches:
        cache.touch(0, touched)
        result.append(cache.victim(0))
    return result


# after 0, 1, 2, 3 the victim is 0, and touching 0 and 2 leaves 1
PLRU_TOUCHES = (0, 1, 2, 3, 0, 2)
PLRU_VICTIMS = [2, 2, 0, 0, 2, 1]


def test_plru():
    cache = mdc_model.Cache(ways=4, tag_bits=21, data_macros=4, data_target=0)
    assert victims(cache, PLRU_TOUCHES) == PLRU_VICTIMS
    cache.sets[0][3].valid = False
    assert cache.victim(0) == 3
    lru = mdc_model.Cache(ways=2, tag_bits=18, data_macros=8, data_target=3)
    assert victims(lru, (0, 1, 1, 0)) == [1, 0, 0, 1]


def test_plru_check_fails_on_plain_rotation():
    class Rotation(mdc_model.Cache):
        def touch(self, set_index, way_index):
            self.replace[set_index] = (self.replace[set_index] + 1) % 4

        def victim(self, set_index):
            return self.replace[set_index]

    assert victims(Rotation(ways=4, tag_bits=21, data_macros=4, data_target=0), PLRU_TOUCHES) != PLRU_VICTIMS


# whole model

def test_random_traffic_and_flush():
    model = mdc_model.Mdc()
    shadow = {}
    assert traffic_errors(model, random_operations(1, 3000, TRAFFIC_ADDRESSES), shadow) == []
    assert model.counters == dict.fromkeys(mdc_model.COUNTERS, 0)
    assert mdc_model.metadata_errors(model.dram)
    model.flush()
    assert mdc_model.metadata_errors(model.dram) == []

    # a clk reset after the flush loses nothing
    model.clk_reset()
    reads = [("read", addr, None) for addr in TRAFFIC_ADDRESSES]
    assert traffic_errors(model, reads, shadow) == []


def tag_upset_errors(model, operations, seed):
    """Random traffic with single tag errors upset into cached ways; none may change an outcome."""
    rng = random.Random(seed)
    shadow = {}
    upsets = 0
    errors = []
    for operation in operations:
        errors += traffic_errors(model, [operation], shadow)
        if rng.random() < 0.2:
            cache = rng.choice((model.l1, model.l2))
            ways = [way for ways in cache.sets for way in ways if way.valid
                    and secded.decode_tag_row(way.tag_row, cache.tag_bits)[0] == secded.NONE]
            if ways:
                rng.choice(ways).tag_row ^= 1 << rng.randrange(cache.tag_bits + secded.TAG_CHECK_BITS)
                upsets += 1

    # the flush and a full scrub pass look up every set that still holds an upset
    model.flush()
    model.scrub(mdc_model.SCRUB_ROWS)
    if model.counters["TAG"] != upsets:
        errors.append(f"TAG {model.counters['TAG']}, {upsets} upsets")
    if model.counters["LOST"]:
        errors.append(f"LOST {model.counters['LOST']}")
    if mdc_model.metadata_errors(model.dram):
        errors.append("metadata inconsistent after the flush")
    return errors


def test_single_tag_errors_change_nothing():
    operations = random_operations(2, 1500, TRAFFIC_ADDRESSES)
    assert tag_upset_errors(mdc_model.Mdc(), operations, 3) == []


def test_tag_upset_check_fails_without_repair(monkeypatch):
    # a decoder that gives up on single errors invalidates dirty ways
    decode = secded.decode_tag_row

    def no_repair(row, width):
        outcome, corrected, syndrome = decode(row, width)
        return (secded.UNCORRECTABLE if syndrome else outcome), corrected, syndrome

    monkeypatch.setattr(secded, "decode_tag_row", no_repair)
    operations = random_operations(2, 1500, TRAFFIC_ADDRESSES)
    assert tag_upset_errors(mdc_model.Mdc(), operations, 3)


def test_traffic_check_fails_on_wrong_data():
    model = mdc_model.Mdc()
    model.write(0x1000, 5)
    assert traffic_errors(model, [("read", 0x1000, None)], {0x1000: 6})


@pytest.mark.parametrize("kind", ["data", "check", "parent", "root"])
def test_metadata_check_fails_on_flipped_bit(kind):
    model = mdc_model.Mdc()
    model.write(0x0004_1040, 0x1234)
    model.flush()
    assert mdc_model.metadata_errors(model.dram) == []
    model.dram_flip(run.flip_target(kind, 0x0004_1040), 100)
    assert mdc_model.metadata_errors(model.dram)


def test_dirty_l2_victim_parity():
    # a parent update carries the flip, and the flush's victim read finds it
    model = mdc_model.Mdc()
    model.write(0x8400, 0x77)
    model.reg_write(mdc_model.REGISTERS["INJECT"], 1 << 31 | mdc_model.L2_DATA << 28 | 130)
    model.flush()
    assert model.counters["PARITY"] == 1
    assert model.counters["LOST"] == 1
    assert mdc_model.metadata_errors(model.dram)


def test_merge_check_fails_on_wrong_prediction(monkeypatch):
    model = mdc_model.Mdc()
    model.write(0x1000, 1)
    model.write(0x1040, 2)
    assert model.counters["MERGE"] == 0
    monkeypatch.setattr(secded, "predicted_parity", lambda line: 0)
    model.write(0x1000, 1)
    assert model.counters["MERGE"] == 1
    model.write(0x2000, 1)
    assert model.counters["MERGE"] == 2


def test_counters_saturate_and_clear():
    model = mdc_model.Mdc()
    model.count("DATA_CE", 0xFFFE)
    model.count("DATA_CE", 5)
    assert model.reg_read(mdc_model.REGISTERS["DATA_CE"]) == 0xFFFF
    model.reg_write(mdc_model.REGISTERS["DATA_CE"], 0)
    assert model.reg_read(mdc_model.REGISTERS["DATA_CE"]) == 0


def test_crc_of_zero_line():
    assert mdc_model.line_crc(0) == 0x758D6336


# traces

def test_traces_present():
    assert len(TRACES) >= 4


@pytest.mark.parametrize("path", TRACES, ids=[path.stem for path in TRACES])
def test_trace(path):
    runner = run.run_trace(path)
    assert runner.checks > 10
    assert runner.mismatches == 0, "\n".join(line for line in runner.output if "MISMATCH" in line)


def test_traces_drive_every_counter():
    seen = set()
    for path in TRACES:
        seen |= run.run_trace(path).counted
    assert seen == set(mdc_model.COUNTERS)


@pytest.mark.parametrize("trace, old, new", [
    ("ordering", "status=00,00", "status=01,00"),
    ("ordering", "l2 0x0000_1e00 dirty", "l2 0x0000_1e00 clean"),
    ("ordering", "data=rep:1111111111111111", "data=rep:1111111111111110"),
    ("ordering", "ADDR_ERR=3", "ADDR_ERR=2"),
    ("ordering", "metadata consistent", "metadata inconsistent"),
    ("ordering", "l1 0x0000_1000 dirty", "l1 0x0000_1000 clean"),
    ("ordering", "reg_read STATUS 0x2", "reg_read STATUS 0x0"),
    ("tag_errors", "counters TAG=1 LOST=0", "counters TAG=0 LOST=0"),
    ("tag_errors", "counters TAG=3 LOST=1 DATA_UE=8", "counters TAG=3 LOST=0 DATA_UE=8"),
    ("tag_errors", "read  0x0000_9c00 17 status=00,00 data=rep:9c009c009c009c00",
     "read  0x0000_9c00 17 status=00,00 data=rep:1c001c001c001c00"),
    ("array_errors", "counters PARITY=5 LOST=3\nl1", "counters PARITY=4 LOST=3\nl1"),
    ("array_errors", "counters MERGE=1", "counters MERGE=0"),
    ("dram_errors", "counters PL_UE=3 LOST=1", "counters PL_UE=3 LOST=0"),
    ("dram_errors", "l1 0x0001_a800 clean", "l1 0x0001_a800 absent"),
])
def test_trace_check_fails_on_wrong_expectation(tmp_path, trace, old, new):
    text = (CASES / f"{trace}.trace").read_text()
    assert old in text
    path = tmp_path / "bad.trace"
    path.write_text(text.replace(old, new, 1))
    assert run.run_trace(path).mismatches == 1
    assert run.main([str(path)]) == 1


@pytest.mark.parametrize("text", [
    "read 0x1000\n",
    "write 0x1000 1 zero predict=0\n",
    "upset l1_tag 0x1000 3\n",
    "read 0x1000 1\nupset l1_tag 0x1000 28\n",
    "read 0x1000 1\nupset l3_tag 0x1000 1\n",
])
def test_trace_syntax_error(tmp_path, text):
    path = tmp_path / "bad.trace"
    path.write_text(text)
    with pytest.raises(run.TraceError):
        run.run_trace(path)
    assert run.main([str(path)]) == 2
    assert run.main([str(CASES / "ordering.trace")]) == 0


def test_reset_without_flush_can_leave_check_line_unusable():
    # A dirty L1 victim reaches DRAM but its parent update dies in L2 with the
    # reset, so the check line no longer verifies and a rewrite cannot mend it.
    model = mdc_model.Mdc()
    addresses = [0x1000 + 0x8000 * n for n in range(5)]
    for addr in addresses:
        model.write(addr, 0x55)
    model.clk_reset()
    for addr in addresses:
        model.read(addr)
    assert model.counters["CL_UE"] == 1
    for addr in addresses:
        model.write(addr, 0x55)
    model.flush()
    assert [model.read(addr).status for addr in addresses].count((2, 2)) == 1
    assert len(mdc_model.metadata_errors(model.dram)) == 1
