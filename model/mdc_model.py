"""Transaction-level reference model of the mdc metadata cache."""

import zlib

from model import addrmap, secded

LINE_BYTES = 64

COUNTERS = ("DATA_CE", "DATA_UE", "CL_CE", "CL_UE", "PL_CE", "PL_UE",
            "PARITY", "MERGE", "TAG", "LOST", "ADDR_ERR")

REGISTERS = {"ID": 0x00, "CTRL": 0x01, "COMMAND": 0x02, "STATUS": 0x03,
             "SCRUB_INTERVAL": 0x04, "SCRUB_PTR": 0x05, "INJECT": 0x06}
REGISTERS.update({name: 0x10 + i for i, name in enumerate(COUNTERS)})
COUNTER_OF_ADDR = {REGISTERS[name]: name for name in COUNTERS}

ID_VALUE = 0x4D44_4301
CTRL_RESET = 0xF
SCRUB_INTERVAL_RESET = 1024
COUNTER_MAX = 0xFFFF
INJECT_FIELDS = 1 << 31 | 7 << 28 | 0x1FF
INJECT_ARM = 1 << 31

# rsp_status
STATUS_OK = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2
STATUS_META = 3

# INJECT targets
L1_DATA, L1_PARITY, L1_TAG, L2_DATA, L2_PARITY, L2_TAG = range(6)

L1_SCRUB_ROWS = 256
SCRUB_ROWS = 384
TAG_ROW_BITS = 28

# bits of a cached row that a testbench can deposit into, by array
ARRAY_BITS = {"data": 512, "parity": 64, "tag": TAG_ROW_BITS}


class Way:
    __slots__ = ("valid", "dirty", "tag_row", "data", "parity")

    def __init__(self):
        self.valid = False
        self.dirty = False
        self.tag_row = 0
        self.data = 0
        self.parity = 0


class Cache:
    """One level: 64 sets, SEC-DED coded tags, 64-byte lines with byte parity."""

    def __init__(self, ways, tag_bits, data_macros, data_target):
        self.ways = ways
        self.tag_bits = tag_bits
        self.macro_bits = 512 // data_macros
        self.data_macros = data_macros
        self.data_target = data_target
        self.sets = [[Way() for _ in range(ways)] for _ in range(64)]
        self.replace = [0] * 64

    def tag_of(self, way):
        return self.tag_of_row(way.tag_row)

    def encode_tag(self, tag):
        return secded.tag_row(tag, self.tag_bits)

    def tag_of_row(self, row):
        return row & ((1 << self.tag_bits) - 1)

    # hits compare the raw stored tag, as the tag stage does
    def find(self, set_index, tag):
        for index, way in enumerate(self.sets[set_index]):
            if way.valid and self.tag_of(way) == tag:
                return index
        return None

    # Tree PLRU for four ways (bit 0 picks the pair, bits 1 and 2 the way
    # within it), and one LRU bit for two. Both name the next victim.
    def touch(self, set_index, way_index):
        if self.ways == 2:
            self.replace[set_index] = 1 - way_index
            return
        bits = self.replace[set_index]
        if way_index < 2:
            bits = bits | 1
            bits = bits & ~2 | (1 - way_index) << 1
        else:
            bits = bits & ~1
            bits = bits & ~4 | (3 - way_index) << 2
        self.replace[set_index] = bits

    def victim(self, set_index):
        for index, way in enumerate(self.sets[set_index]):
            if not way.valid:
                return index
        bits = self.replace[set_index]
        if self.ways == 2:
            return bits
        if bits & 1 == 0:
            return bits >> 1 & 1
        return 2 + (bits >> 2 & 1)

    def state(self, set_index, tag):
        index = self.find(set_index, tag)
        if index is None:
            return "absent"
        return "dirty" if self.sets[set_index][index].dirty else "clean"


class Response:
    __slots__ = ("req_id", "data", "status")

    def __init__(self, req_id, data, status):
        self.req_id = req_id
        self.data = data
        self.status = status

    @property
    def crc(self):
        return line_crc(self.data)


def line_crc(line):
    """CRC-32 (IEEE) of the 64 bytes of a line, byte 0 first."""
    return zlib.crc32(line.to_bytes(LINE_BYTES, "little"))


class Mdc:
    def __init__(self):
        self.dram = {}
        self.clk_reset()

    # resets
    def clk_reset(self):
        """Empty both caches and set every clk register to its reset value. DRAM keeps its contents."""
        self.l1 = Cache(ways=4, tag_bits=secded.L1_TAG_BITS, data_macros=4, data_target=L1_DATA)
        self.l2 = Cache(ways=2, tag_bits=secded.L2_TAG_BITS, data_macros=8, data_target=L2_DATA)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.ctrl = CTRL_RESET
        self.scrub_interval = SCRUB_INTERVAL_RESET
        self.scrub_ptr = 0
        self.inject = 0
        self.flush_done = False

    def cfg_reset(self):
        """Nothing in the clk domain changes."""

    # DRAM
    def dram_read(self, addr):
        return self.dram.get(addr, 0)

    def dram_write(self, addr, data, byte_mask=(1 << LINE_BYTES) - 1):
        old = self.dram_read(addr)
        for i in range(LINE_BYTES):
            if byte_mask >> i & 1:
                old = old & ~(0xFF << 8 * i) | (data >> 8 * i & 0xFF) << 8 * i
        self.dram[addr] = old

    def dram_flip(self, addr, bit):
        self.dram[addr] = self.dram_read(addr) ^ 1 << bit

    @property
    def correct_on(self):
        return bool(self.ctrl & 1)

    @property
    def parity_on(self):
        return bool(self.ctrl & 2)

    @property
    def scrub_on(self):
        return bool(self.ctrl & 4)

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    # requests
    def write(self, addr, data, parity=None):
        """Posted write. `parity` replaces the front end's parity prediction, as a forced fault would."""
        if addrmap.is_meta(addr):
            self.count("ADDR_ERR")
            return
        self.dram_write(addrmap.line_addr(addr), data)

        check = addrmap.check_index(addr)
        word_index = addrmap.check_word(addr)
        predicted = secded.predicted_parity(data) if parity is None else parity & 0xFF
        update = (word_index, secded.encode_line(data), predicted)
        while True:
            way = self._l1_lookup(check)
            if way is None:
                self._l1_fill(check, update)
                return

            # The merge keeps the other word of the row, so its old parity is
            # checked first. A clean line is dropped and the write replays as a miss.
            if not self._word_parity_ok(way, word_index ^ 1):
                self.count("PARITY")
                if not way.dirty:
                    way.valid = False
                    continue
                self.count("LOST")
            self._l1_merge(way, *update)
            return

    def read(self, addr, req_id=0):
        if addrmap.is_meta(addr):
            self.count("ADDR_ERR")
            return Response(req_id, 0, (STATUS_META, STATUS_META))
        line = self.dram_read(addrmap.line_addr(addr))

        check_word = self._read_check_word(addrmap.check_index(addr), addrmap.check_word(addr))
        if check_word is None:
            return Response(req_id, line, (STATUS_UNCORRECTABLE, STATUS_UNCORRECTABLE))

        corrected, outcomes = secded.decode_line(line, check_word)
        status = []
        for beat in (outcomes[:4], outcomes[4:]):
            single = sum(outcome in (secded.DATA_BIT, secded.CHECK_BIT) for outcome in beat)
            double = beat.count(secded.UNCORRECTABLE)
            self.count("DATA_CE", single)
            self.count("DATA_UE", double)
            if double:
                status.append(STATUS_UNCORRECTABLE)
            elif single:
                status.append(STATUS_CORRECTED)
            else:
                status.append(STATUS_OK)
        return Response(req_id, corrected if self.correct_on else line, tuple(status))

    def _read_check_word(self, check, word_index):
        # A clean line with bad parity is dropped and the read goes round again as a miss.
        while True:
            way = self._l1_lookup(check)
            if way is None:
                image = self._l1_fill(check)
                return None if image is None else secded.word(image, word_index)
            if self._word_parity_ok(way, word_index):
                return secded.word(way.data, word_index)
            self.count("PARITY")
            if way.dirty:
                self.count("LOST")
                return None
            way.valid = False

    # L1
    def _l1_lookup(self, check):
        set_index = addrmap.l1_set(check)
        self._tag_check(self.l1, set_index)
        way_index = self.l1.find(set_index, addrmap.l1_tag(check))
        if way_index is None:
            return None
        self.l1.touch(set_index, way_index)
        return self.l1.sets[set_index][way_index]

    def _l1_merge(self, way, word_index, check_word, parity):
        if self.parity_on and secded.byte_parity(check_word, 8) != parity:
            self.count("MERGE")
        shift = 64 * word_index
        way.data = way.data & ~(secded.MASK64 << shift) | check_word << shift
        way.parity = way.parity & ~(0xFF << 8 * word_index) | parity << 8 * word_index
        way.dirty = True
        self._array_write(self.l1, way, {word_index // 2}, parity=True, tag=False)

    def _l1_fill(self, check, update=None):
        """Fetch, verify and install a check line, applying a waiting write. Return the line image or None."""
        raw = self.dram_read(addrmap.check_line_addr(check))
        parent_word = self._parent_word(check)
        if parent_word is None:
            return None
        image, outcomes = secded.decode_line(raw, parent_word)
        self.count("CL_CE", sum(outcome in (secded.DATA_BIT, secded.CHECK_BIT) for outcome in outcomes))
        uncorrectable = outcomes.count(secded.UNCORRECTABLE)
        if uncorrectable:
            self.count("CL_UE", uncorrectable)
            return None

        parity = secded.byte_parity(image, 64)
        if update is not None:
            word_index, check_word, predicted = update
            shift = 64 * word_index
            image = image & ~(secded.MASK64 << shift) | check_word << shift
            parity = parity & ~(0xFF << 8 * word_index) | predicted << 8 * word_index
            if self.parity_on and secded.byte_parity(check_word, 8) != predicted:
                self.count("MERGE")

        set_index = addrmap.l1_set(check)
        way_index = self.l1.victim(set_index)
        way = self.l1.sets[set_index][way_index]
        if way.valid and way.dirty:
            self._l1_writeback(set_index, way_index)

        way.valid = True
        way.dirty = update is not None
        way.tag_row = self.l1.encode_tag(addrmap.l1_tag(check))
        way.data = image
        way.parity = parity
        self.l1.touch(set_index, way_index)
        self._array_write(self.l1, way, set(range(4)), parity=True, tag=True)
        return image

    def _l1_writeback(self, set_index, way_index):
        way = self.l1.sets[set_index][way_index]
        self._victim_parity(way)
        check = self.l1.tag_of(way) << 6 | set_index
        self.dram_write(addrmap.check_line_addr(check), way.data)
        self._parent_update(check, secded.encode_line(way.data))
        way.dirty = False

    # L2
    def _l2_lookup(self, parent):
        set_index = addrmap.l2_set(parent)
        self._tag_check(self.l2, set_index)
        way_index = self.l2.find(set_index, addrmap.l2_tag(parent))
        if way_index is None:
            return None
        self.l2.touch(set_index, way_index)
        return self.l2.sets[set_index][way_index]

    def _parent_word(self, check):
        parent = check >> 3
        word_index = check & 7
        while True:
            way = self._l2_lookup(parent)
            if way is None:
                filled = self._l2_fill(parent)
                return None if filled is None else secded.word(filled[0], word_index)
            if self._word_parity_ok(way, word_index):
                return secded.word(way.data, word_index)
            self.count("PARITY")
            if way.dirty:
                self.count("LOST")
                return None
            way.valid = False

    def _l2_fill(self, parent):
        """Fetch a parent line and its root line, verify and install. Return (image, way) or None."""
        raw = self.dram_read(addrmap.parent_line_addr(parent))
        root_line = self.dram_read(addrmap.root_line_addr(parent >> 3))
        image, outcomes = secded.decode_line(raw, secded.word(root_line, parent & 7))
        self.count("PL_CE", sum(outcome in (secded.DATA_BIT, secded.CHECK_BIT) for outcome in outcomes))
        uncorrectable = outcomes.count(secded.UNCORRECTABLE)
        if uncorrectable:
            self.count("PL_UE", uncorrectable)
            return None

        set_index = addrmap.l2_set(parent)
        way_index = self.l2.victim(set_index)
        way = self.l2.sets[set_index][way_index]
        if way.valid and way.dirty:
            self._l2_writeback(set_index, way_index)

        way.valid = True
        way.dirty = False
        way.tag_row = self.l2.encode_tag(addrmap.l2_tag(parent))
        way.data = image
        way.parity = secded.byte_parity(image, 64)
        self.l2.touch(set_index, way_index)
        self._array_write(self.l2, way, set(range(8)), parity=True, tag=True)
        return image, way

    def _parent_update(self, check, parent_word):
        # An uncorrectable parent line is not installed, and the update is
        # dropped with it. The check line has already gone to DRAM.
        parent = check >> 3
        word_index = check & 7
        way = self._l2_lookup(parent)
        if way is None:
            filled = self._l2_fill(parent)
            if filled is None:
                self.count("LOST")
                return
            way = filled[1]
        shift = 64 * word_index
        way.data = way.data & ~(secded.MASK64 << shift) | parent_word << shift
        way.parity = (way.parity & ~(0xFF << 8 * word_index)
                      | secded.byte_parity(parent_word, 8) << 8 * word_index)
        way.dirty = True
        self._array_write(self.l2, way, {word_index}, parity=True, tag=False)

    def _l2_writeback(self, set_index, way_index):
        way = self.l2.sets[set_index][way_index]
        self._victim_parity(way)
        parent = self.l2.tag_of(way) << 6 | set_index
        self.dram_write(addrmap.parent_line_addr(parent), way.data)
        word_index = parent & 7
        self.dram_write(addrmap.root_line_addr(parent >> 3),
                        secded.encode_line(way.data) << 64 * word_index,
                        0xFF << 8 * word_index)
        way.dirty = False

    # checks shared by both levels
    def _tag_check(self, cache, set_index):
        # The operation that finds an error replays after the repair, so the set
        # is checked again. Only an INJECT flip carried by the repair write
        # itself can make that second pass find anything.
        if not self.parity_on:
            return
        found = True
        while found:
            found = False
            for way in cache.sets[set_index]:
                if not way.valid:
                    continue
                outcome, row, _ = secded.decode_tag_row(way.tag_row, cache.tag_bits)
                if outcome == secded.NONE:
                    continue
                found = True
                self.count("TAG")
                if outcome == secded.UNCORRECTABLE:
                    if way.dirty:
                        self.count("LOST")
                    way.valid = False
                    way.dirty = False
                else:
                    way.tag_row = cache.encode_tag(cache.tag_of_row(row))
                    self._array_write(cache, way, set(), parity=False, tag=True)

    def _word_parity_ok(self, way, word_index):
        stored = way.parity >> 8 * word_index & 0xFF
        return not self.parity_on or secded.byte_parity(secded.word(way.data, word_index), 8) == stored

    def _victim_parity(self, way):
        # A dirty victim with bad parity is still written back, bad bit and all.
        if self.parity_on and secded.byte_parity(way.data, 64) != way.parity:
            self.count("PARITY")
            self.count("LOST")

    def _array_write(self, cache, way, macros, parity, tag):
        if not self.inject & INJECT_ARM:
            return
        target = self.inject >> 28 & 7
        bit = self.inject & 0x1FF
        if target == cache.data_target and bit < 512 and bit // cache.macro_bits in macros:
            way.data ^= 1 << bit
        elif target == cache.data_target + 1 and parity and bit < 64:
            way.parity ^= 1 << bit
        elif target == cache.data_target + 2 and tag and bit < TAG_ROW_BITS:
            way.tag_row ^= 1 << bit
        else:
            return
        self.inject &= ~INJECT_ARM

    # flush and scrub
    def flush(self):
        # Requests run to completion one at a time here, so the pipeline,
        # tracker and writeback buffer are already empty.
        self.flush_done = False
        for set_index in range(64):
            if not any(way.valid and way.dirty for way in self.l1.sets[set_index]):
                continue
            self._tag_check(self.l1, set_index)
            for way_index, way in enumerate(self.l1.sets[set_index]):
                if way.valid and way.dirty:
                    self._l1_writeback(set_index, way_index)
        for set_index in range(64):
            if not any(way.valid and way.dirty for way in self.l2.sets[set_index]):
                continue
            self._tag_check(self.l2, set_index)
            for way_index, way in enumerate(self.l2.sets[set_index]):
                if way.valid and way.dirty:
                    self._l2_writeback(set_index, way_index)
        self.flush_done = True

    def scrub(self, rows=1):
        """Visit `rows` rows from SCRUB_PTR on, as the scrub unit does one per interval."""
        for _ in range(rows):
            if not self.scrub_on:
                return
            row = self.scrub_ptr
            self.scrub_ptr = (row + 1) % SCRUB_ROWS
            if row < L1_SCRUB_ROWS:
                cache, set_index, way_index = self.l1, row >> 2, row & 3
            else:
                cache, set_index, way_index = self.l2, (row - L1_SCRUB_ROWS) >> 1, row & 1
            way = cache.sets[set_index][way_index]
            if not way.valid:
                continue
            self._tag_check(cache, set_index)
            if not way.valid or not self.parity_on:
                continue
            if secded.byte_parity(way.data, 64) != way.parity:
                self.count("PARITY")
                if way.dirty:
                    self.count("LOST")
                else:
                    way.valid = False

    # register port
    def reg_write(self, addr, value):
        value &= 0xFFFF_FFFF
        if addr == REGISTERS["CTRL"]:
            self.ctrl = value & 0xF
        elif addr == REGISTERS["COMMAND"]:
            if value & 1:
                self.flush()
        elif addr == REGISTERS["SCRUB_INTERVAL"]:
            self.scrub_interval = value & 0xFFFF
        elif addr == REGISTERS["SCRUB_PTR"]:
            row = value & 0x1FF
            self.scrub_ptr = row if row < SCRUB_ROWS else 0
        elif addr == REGISTERS["INJECT"]:
            self.inject = value & INJECT_FIELDS
        elif addr in COUNTER_OF_ADDR:
            self.counters[COUNTER_OF_ADDR[addr]] = 0

    def reg_read(self, addr):
        if addr == REGISTERS["ID"]:
            return ID_VALUE
        if addr == REGISTERS["CTRL"]:
            return self.ctrl
        if addr == REGISTERS["STATUS"]:
            return int(self.flush_done) << 1
        if addr == REGISTERS["SCRUB_INTERVAL"]:
            return self.scrub_interval
        if addr == REGISTERS["SCRUB_PTR"]:
            return self.scrub_ptr
        if addr == REGISTERS["INJECT"]:
            return self.inject
        if addr in COUNTER_OF_ADDR:
            return self.counters[COUNTER_OF_ADDR[addr]]
        return 0

    def upset(self, array, addr, bits):
        """Flip bits of the cached row holding ADDR's check line (l1_*) or parent line (l2_*).

        This stands for a testbench deposit into a macro, not for INJECT.
        Return the set and way.
        """
        level, _, field = array.partition("_")
        if level not in ("l1", "l2") or field not in ARRAY_BITS:
            raise ValueError(f"unknown array: {array}")
        if level == "l1":
            cache, index = self.l1, addrmap.check_index(addr)
            set_index, tag = addrmap.l1_set(index), addrmap.l1_tag(index)
        else:
            cache, index = self.l2, addrmap.parent_index(addr)
            set_index, tag = addrmap.l2_set(index), addrmap.l2_tag(index)
        way_index = cache.find(set_index, tag)
        if way_index is None:
            raise ValueError(f"{level} line of {addr:#x} is not cached")
        way = cache.sets[set_index][way_index]
        for bit in bits:
            if not 0 <= bit < ARRAY_BITS[field]:
                raise ValueError(f"bit {bit} out of range for {array}")
            if field == "data":
                way.data ^= 1 << bit
            elif field == "parity":
                way.parity ^= 1 << bit
            else:
                way.tag_row ^= 1 << bit
        return set_index, way_index

    # state queries for traces and tests
    def l1_state(self, addr):
        check = addrmap.check_index(addr)
        return self.l1.state(addrmap.l1_set(check), addrmap.l1_tag(check))

    def l2_state(self, addr):
        parent = addrmap.parent_index(addr)
        return self.l2.state(addrmap.l2_set(parent), addrmap.l2_tag(parent))


def metadata_errors(dram):
    """DRAM addresses of metadata lines that disagree with the lines they protect."""
    checks = set()
    parents = set()
    roots = set()
    for addr in dram:
        if not addrmap.is_meta(addr):
            checks.add(addrmap.check_index(addr))
        elif addr < addrmap.PARENT_BASE:
            checks.add((addr - addrmap.CHECK_BASE) // LINE_BYTES)
        elif addr < addrmap.ROOT_BASE:
            parents.add((addr - addrmap.PARENT_BASE) // LINE_BYTES)
        else:
            roots.add((addr - addrmap.ROOT_BASE) // LINE_BYTES)
    parents |= {check >> 3 for check in checks}
    roots |= {parent >> 3 for parent in parents}

    def expected(first_line_addr, stride):
        line = 0
        for j in range(8):
            line |= secded.encode_line(dram.get(first_line_addr + j * stride, 0)) << 64 * j
        return line

    errors = []
    for check in sorted(checks):
        addr = addrmap.check_line_addr(check)
        if dram.get(addr, 0) != expected(check * 512, LINE_BYTES):
            errors.append(addr)
    for parent in sorted(parents):
        addr = addrmap.parent_line_addr(parent)
        if dram.get(addr, 0) != expected(addrmap.check_line_addr(8 * parent), LINE_BYTES):
            errors.append(addr)
    for root in sorted(roots):
        addr = addrmap.root_line_addr(root)
        if dram.get(addr, 0) != expected(addrmap.parent_line_addr(8 * root), LINE_BYTES):
            errors.append(addr)
    return errors
