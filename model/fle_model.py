#!/usr/bin/env python3
"""Reference model of the filter lookup engine, written from the interface manual."""

import argparse
import pathlib
import re
import sys

HEADER_BITS = 256
KEY_BITS = 48
ROWS = 256
EMPTY_RESULT = 0xFFFF
CONFIG_TYPE = 0xFF

# a configuration packet's window, in clk cycles after each event that can end it
WINDOW_AFTER_TAKEN = 48
WINDOW_AFTER_PREVIOUS = 24
WINDOW_AFTER_READBACK = 24
WINDOW_AFTER_BIST = 48

OP_WRITE = 0
OP_READ = 1
TABLE_EXACT = 0
TABLE_RANGE = 1
TABLE_SELECT = 2

MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


def read_stages(package=None):
    if package is None:
        package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "fle_pkg.sv"
    text = pathlib.Path(package).read_text()
    match = re.search(r"localparam\s+int\s+STAGES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no STAGES in {package}")
    return int(match.group(1))


def result_width(stages):
    return max(64, 16 * stages)


def crc8(value, bits=KEY_BITS):
    crc = 0
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc8_by_division(value, bits=KEY_BITS):
    # remainder of value * x^8 divided by x^8 + x^2 + x + 1, done independently of crc8
    remainder = value << 8
    for position in range(bits + 7, 7, -1):
        if (remainder >> position) & 1:
            remainder ^= 0x107 << (position - 8)
    return remainder


def field(header, offset):
    if offset == 31:
        return (header >> 248) & 0xFF
    return (header >> (8 * offset)) & MASK16


def pack_selects(a, b, c):
    return (c << 10) | (b << 5) | a


def unpack_selects(selects):
    return selects & 0x1F, (selects >> 5) & 0x1F, (selects >> 10) & 0x1F


def pack_way(key, result):
    return ((key & ((1 << KEY_BITS) - 1)) << 16) | (result & MASK16)


def pack_range(base, bound0, bound1, bound2):
    return (base << 48) | (bound2 << 32) | (bound1 << 16) | bound0


def range_result(row, c):
    base = (row >> 48) & MASK16
    bounds = [(row >> (16 * i)) & MASK16 for i in range(3)]
    return (base + sum(1 for bound in bounds if bound <= c)) & MASK16


def exact_result(row, key):
    for way in range(2):
        word = (row >> (64 * way)) & MASK64
        result = word & MASK16
        if result != EMPTY_RESULT and (word >> 16) == key:
            return way, result
    return None, None


def exact_bypass_word(write_data, row, enable, write):
    """Read data of the exact-match macro while the bypass is on: the write data, with bits 7:0
    inverted where the row has ones, bit 8 where the enable is high and bit 9 where the write is."""
    fold = (row & 0xFF) | ((enable & 1) << 8) | ((write & 1) << 9)
    return (write_data & MASK128) ^ fold


def range_bypass_word(write_data, row, enable, write):
    """Read data of the range macro while the bypass is on: bits 63:0 of the write data, with the
    same fold in bits 57:48, the base."""
    fold = (row & 0xFF) | ((enable & 1) << 8) | ((write & 1) << 9)
    return (write_data & MASK64) ^ (fold << 48)


def make_packet(operation, table, stage, row=0, way=0, data=0, filler=0):
    header = CONFIG_TYPE << 248
    header |= (operation & 3) << 246
    header |= (table & 3) << 244
    header |= (stage & 0xF) << 240
    header |= (row & 0xFF) << 232
    header |= (way & 1) << 231
    header |= (filler & ((1 << 103) - 1)) << 128
    header |= data & ((1 << 128) - 1)
    return header


def window_ends(packets, holds=()):
    """The cycle at which each packet's window ends, in packet order, counting only packets taken
    since the last core reset, or None while it waits on an outstanding read-back. packets lists
    those packets; each gives the cycle it was taken at key port 0 ("taken") and, for a read,
    the cycle its read-back was taken at result port 0 ("readback", None while outstanding).
    holds lists the (start, release) cycles of BIST holds at key port 0."""
    ends = []
    previous = None
    readback = None
    outstanding = False
    for packet in packets:
        if outstanding or (ends and ends[-1] is None):
            ends.append(None)
            continue
        end = packet["taken"] + WINDOW_AFTER_TAKEN
        if previous is not None:
            end = max(end, previous + WINDOW_AFTER_PREVIOUS)
        if readback is not None:
            end = max(end, readback + WINDOW_AFTER_READBACK)
        for start, release in holds:
            if start < end:
                end = max(end, release + WINDOW_AFTER_BIST)
        ends.append(end)
        previous = end
        if "readback" in packet:
            if packet["readback"] is None:
                outstanding = True
            else:
                readback = packet["readback"] if readback is None else max(readback, packet["readback"])
    return ends


class Engine:
    def __init__(self, stages):
        self.stages = stages
        self.width = result_width(stages)
        self.exact = [[None] * ROWS for _ in range(stages)]
        self.range = [[None] * ROWS for _ in range(stages)]
        self.selects = [None] * stages

    def trace(self, header):
        """Stage by stage: (key, exact row, range row, hit way, result); None where a row is undefined."""
        steps = []
        previous = 0
        for stage in range(self.stages):
            selects = self.selects[stage]
            if selects is None:
                return steps, None
            a, b, c = (field(header, offset) for offset in unpack_selects(selects))
            key = (a << 32) | (b << 16) | previous
            exact_row = crc8(key)
            range_row = c >> 8
            exact = self.exact[stage][exact_row]
            if exact is None:
                return steps, None
            way, result = exact_result(exact, key)
            if way is None:
                ranged = self.range[stage][range_row]
                if ranged is None:
                    return steps, None
                result = range_result(ranged, c)
            steps.append((key, exact_row, range_row, way, result, c))
            previous = result
        vector = 0
        for stage, step in enumerate(steps):
            vector |= step[4] << (16 * stage)
        return steps, vector

    def lookup(self, header):
        return self.trace(header)[1]

    def decode(self, header):
        if (header >> 248) & 0xFF != CONFIG_TYPE:
            return None
        operation = (header >> 246) & 3
        table = (header >> 244) & 3
        stage = (header >> 240) & 0xF
        if operation > OP_READ or table > TABLE_SELECT or stage >= self.stages:
            return None
        return {
            "operation": operation,
            "table": table,
            "stage": stage,
            "row": (header >> 232) & 0xFF,
            "way": (header >> 231) & 1,
            "data": header & ((1 << 128) - 1),
        }

    def apply(self, header):
        """Performs one configuration packet and returns the 64-bit read-back, or None."""
        command = self.decode(header)
        if command is None:
            return None
        stage = command["stage"]
        row = command["row"]
        table = command["table"]
        if command["operation"] == OP_WRITE:
            if table == TABLE_EXACT:
                self.exact[stage][row] = command["data"]
            elif table == TABLE_RANGE:
                self.range[stage][row] = command["data"] & MASK64
            else:
                self.selects[stage] = command["data"] & 0x7FFF
            return None
        if table == TABLE_EXACT:
            value = self.exact[stage][row]
            return None if value is None else (value >> (64 * command["way"])) & MASK64
        if table == TABLE_RANGE:
            return self.range[stage][row]
        return self.selects[stage]

    def core_reset(self, packets, reset, waiting=(), bist_aborted=False):
        """A core reset keeps the tables, but every row or field select named by a packet whose
        window had not ended when rst_n fell, or that was still waiting in the decoder, is
        undefined, and a BIST run that the reset aborts leaves every one undefined. The windows are
        those of window_ends, counting only packets taken since the last core reset before this
        one, and packets lists those packets."""
        if bist_aborted:
            self.memory_test()
            return
        ends = window_ends(packets)
        cut = [packet["header"] for packet, end in zip(packets, ends) if end is None or end > reset]
        for header in cut + list(waiting):
            command = self.decode(header)
            if command is None or command["operation"] != OP_WRITE:
                continue
            stage = command["stage"]
            if command["table"] == TABLE_EXACT:
                self.exact[stage][command["row"]] = None
            elif command["table"] == TABLE_RANGE:
                self.range[stage][command["row"]] = None
            else:
                self.selects[stage] = None

    def memory_test(self):
        """A BIST run leaves every row and field select undefined."""
        self.exact = [[None] * ROWS for _ in range(self.stages)]
        self.range = [[None] * ROWS for _ in range(self.stages)]
        self.selects = [None] * self.stages

    def returns_data(self, header):
        command = self.decode(header)
        return command is not None and command["operation"] == OP_READ


def self_test(corrupt=False):
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got:#x}, expected {want:#x}")

    # known value of this crc (init 0, no reflection) over the ascii digits 1 to 9
    digits = int.from_bytes(b"123456789", "big")
    expect("crc8 check value", crc8(digits, 72), 0xF4 ^ (1 if corrupt else 0))
    expect("crc8 by division", crc8_by_division(digits, 72), 0xF4)
    state = 0x1234_5678
    for _ in range(2000):
        state = (state * 6364136223846793005 + 1442695040888963407) & MASK64
        key = state >> 16
        expect(f"crc8 of {key:#014x}", crc8(key), crc8_by_division(key))

    header = 0
    for offset in range(32):
        header |= (0xA0 + offset) << (8 * offset)
    expect("field 0", field(header, 0), 0xA1A0)
    expect("field 30", field(header, 30), 0xBFBE)
    expect("field 31", field(header, 31), 0x00BF)

    engine = Engine(1)
    engine.selects[0] = pack_selects(0, 2, 4)
    a, b, c = 0x1111, 0x2222, 0x5A40
    header = a | (b << 16) | (c << 32)
    key = (a << 32) | (b << 16)
    row = crc8(key)
    engine.exact[0] = [pack_way(0, EMPTY_RESULT) | (pack_way(0, EMPTY_RESULT) << 64)] * ROWS
    engine.range[0] = [pack_range(0, 0, 0, 0)] * ROWS
    engine.range[0][0x5A] = pack_range(0xFFFE, 0x5A40, 0x5A41, 0x0001)
    expect("range at a bound, wrapping", engine.lookup(header), 0x0000)
    engine.exact[0][row] = pack_way(key, 0x0101) | (pack_way(key, 0x0202) << 64)
    expect("both ways hit", engine.lookup(header), 0x0101)
    engine.exact[0][row] = pack_way(key, EMPTY_RESULT) | (pack_way(key, 0x0202) << 64)
    expect("way 0 empty", engine.lookup(header), 0x0202)
    engine.exact[0][row] = pack_way(key ^ 1, 0x0303) | (pack_way(key, EMPTY_RESULT) << 64)
    expect("miss", engine.lookup(header), 0x0000)

    packet = make_packet(OP_WRITE, TABLE_RANGE, 0, 0x5A, data=pack_range(7, 0, 0, 0))
    expect("range write", engine.apply(packet) is None, True)
    expect("range read", engine.apply(make_packet(OP_READ, TABLE_RANGE, 0, 0x5A)), pack_range(7, 0, 0, 0))
    expect("reserved stage", engine.apply(make_packet(OP_READ, TABLE_RANGE, 1, 0x5A)) is None, True)
    expect("reserved operation", engine.apply(make_packet(2, TABLE_RANGE, 0, 0x5A)) is None, True)
    expect("reserved table", engine.apply(make_packet(OP_WRITE, 3, 0, 0x5A)) is None, True)
    expect("range after reserved", engine.range[0][0x5A], pack_range(7, 0, 0, 0))

    engine.exact[0][row] = pack_way(key, 0x0404) | (pack_way(key, 0x0505) << 64)
    read = {"header": make_packet(OP_READ, TABLE_EXACT, 0, row), "taken": 100, "readback": 130}
    engine.core_reset([read], 120)
    expect("read before a reset", engine.lookup(header), 0x0404)
    written = {"header": make_packet(OP_WRITE, TABLE_EXACT, 0, row, data=0), "taken": 100}
    engine.core_reset([written], 148)
    expect("row written 48 cycles before a reset", engine.lookup(header), 0x0404)
    engine.core_reset([written], 147)
    expect("row written 47 cycles before a reset", engine.lookup(header) is None, True)

    # windows of a burst, behind a read-back and across a BIST hold
    burst = [{"taken": 0}, {"taken": 1}, {"taken": 2}]
    expect("burst windows", window_ends(burst) == [48, 72, 96], True)
    behind = [{"taken": 0, "readback": 300}, {"taken": 1}, {"taken": 2}]
    expect("windows behind a read-back", window_ends(behind) == [48, 324, 348], True)
    waiting = [{"taken": 0, "readback": None}, {"taken": 1}]
    expect("window behind an outstanding read-back", window_ends(waiting) == [48, None], True)
    expect("window across a hold", window_ends([{"taken": 0}], [(40, 5200)]) == [5248], True)
    expect("window before a hold", window_ends([{"taken": 0}], [(48, 5200)]) == [48], True)
    engine.exact[0][row] = pack_way(key, 0x0404) | (pack_way(key, 0x0505) << 64)
    engine.core_reset([{"header": make_packet(OP_WRITE, TABLE_EXACT, 0, row, data=0), "taken": 1000},
                       {"header": make_packet(OP_WRITE, TABLE_RANGE, 0, 0x5A, data=0), "taken": 1001}], 1060)
    expect("first row of a burst before a reset", engine.lookup(header), 0x0404)
    expect("second row of a burst before a reset", engine.range[0][0x5A] is None, True)
    engine.core_reset([], 0, waiting=[make_packet(OP_WRITE, TABLE_EXACT, 0, row, data=0)])
    expect("row waiting in the decoder at a reset", engine.lookup(header) is None, True)
    engine.exact[0][row] = pack_way(key, 0x0404) | (pack_way(key, 0x0505) << 64)
    engine.range[0][0x5A] = pack_range(7, 0, 0, 0)
    engine.core_reset([], 0, bist_aborted=True)
    expect("rows after a reset that aborts a BIST run", engine.exact[0][row] is None, True)
    engine.memory_test()
    expect("range after a memory test", engine.range[0][0x5A] is None, True)
    expect("selects after a memory test", engine.selects[0] is None, True)

    # bypass: words behind a lookup whose rows are 0x5A and 0x33 and behind writes at row 0x0F, from
    # write data with bounds around field C, then with the lookup's key in way 0
    data = pack_way(key, 0x0123) | (pack_way(key ^ 1, 0x0456) << 64)
    data = (data & ~MASK64) | pack_range(0x4000, 0x5A3F, 0x5A40, 0x5A41)
    expect("exact word, all pins low", exact_bypass_word(data, 0, 0, 0), data)
    expect("exact word fold", exact_bypass_word(data, 0xFF, 1, 1) ^ data, 0x3FF)
    expect("range word fold", range_bypass_word(data, 0xFF, 1, 1) ^ (data & MASK64), 0x3FF << 48)
    word = exact_bypass_word(data, 0x5A, 1, 0)
    expect("way 0 miss through the bypass", exact_result(word, key)[0] is None, True)
    expect("range through the bypass", range_result(range_bypass_word(data, 0x33, 1, 0), c), 0x4135)
    data = pack_way(key, 0x0123) | (pack_way(key ^ 1, 0x0456) << 64)
    for name, row, enable, write, want in [
        ("behind a lookup", 0x5A, 1, 0, 0x0079),
        ("behind a range write", 0x0F, 0, 0, 0x012C),
        ("behind an exact write", 0x0F, 1, 1, 0x022C),
    ]:
        way, result = exact_result(exact_bypass_word(data, row, enable, write), key)
        expect(f"way 0 hit {name}", way == 0, True)
        expect(f"way 0 result {name}", result, want)
    data = pack_way(key, 0xFC00 | (0x3FF ^ 0x15A)) | (pack_way(key, 0x0456) << 64)
    way, result = exact_result(exact_bypass_word(data, 0x5A, 1, 0), key)
    expect("way 0 emptied by the fold", way == 1, True)
    expect("way 1 result behind a lookup", result, 0x0456)

    for line in failures:
        print(f"model self-test: {line}")
    print(f"model self-test: {'FAIL' if failures else 'PASS'}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the model against known values")
    parser.add_argument("--corrupt", action="store_true", help="feed the self-test a wrong check value")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.corrupt) else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
