#!/usr/bin/env python3
"""Writes the testbench's table contents, lookups and expected results into tests/cases."""

import argparse
import itertools
import pathlib
import random
import shlex
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fle_model as fm  # noqa: E402

EXACT_KINDS = ["hit0", "hit1", "both", "empty0", "miss", "miss_empty", "hit0", "miss"]
RANGE_KINDS = ["equal", "equal_all", "below", "above", "wrap", "plain"]
TARGET_KINDS = ["result", "empty", "base", "insert"]
RESULT_BITS = 16


class Builder:
    def __init__(self, stages, rng):
        self.stages = stages
        self.rng = rng
        self.slots = [[None] * fm.ROWS for _ in range(stages)]
        self.ranges = [[None] * fm.ROWS for _ in range(stages)]
        self.engine = None

    def result(self):
        value = self.rng.randrange(0xFFFF)
        return value

    def junk_key(self):
        return self.rng.getrandbits(fm.KEY_BITS)

    def exact_outcome(self, stage, row, key):
        ways = self.slots[stage][row]
        if ways is None:
            return None
        for way in ways:
            if way is not None and way[0] == key and way[1] != fm.EMPTY_RESULT:
                return way[1]
        return None

    def allocate_range(self, stage, c, kind):
        row = c >> 8
        if self.ranges[stage][row] is not None:
            return fm.range_result(self.ranges[stage][row], c)
        rng = self.rng
        above = [rng.randrange(c + 1, 0x10000) for _ in range(3)] if c < 0xFFFF else [c] * 3
        below = [rng.randrange(0, c) for _ in range(3)] if c > 0 else [c] * 3
        base = rng.randrange(0x10000)
        if kind == "equal":
            bounds = [c, above[1], below[2]]
        elif kind == "equal_all":
            bounds = [c, c, c]
        elif kind == "below":
            bounds = above
        elif kind == "above":
            bounds = below
        elif kind == "wrap":
            bounds = [below[0], c, above[2]]
            base = 0xFFFF - rng.randrange(2)
        else:
            bounds = [rng.randrange(0x10000) for _ in range(3)]
        rng.shuffle(bounds)
        self.ranges[stage][row] = fm.pack_range(base, *bounds)
        return fm.range_result(self.ranges[stage][row], c)

    def allocate_stage(self, stage, key, c, kind, range_kind, value=None):
        row = fm.crc8(key)
        if self.slots[stage][row] is None:
            self.slots[stage][row] = [None, None]
        ways = self.slots[stage][row]
        if any(way is not None and way[0] == key for way in ways):
            hit = self.exact_outcome(stage, row, key)
            return hit if hit is not None else self.allocate_range(stage, c, range_kind)
        if value is None:
            value = self.result()
        if kind == "hit0":
            if ways[0] is not None:
                return None
            ways[0] = (key, value)
            return ways[0][1]
        if kind == "hit1":
            if ways[1] is not None:
                return None
            ways[1] = (key, value)
            return ways[1][1]
        if kind in ("both", "empty0"):
            if ways[0] is not None or ways[1] is not None:
                return None
            if kind == "both":
                ways[0] = (key, value)
                ways[1] = (key, self.result())
                return value
            ways[0] = (key, fm.EMPTY_RESULT)
            ways[1] = (key, value)
            return value
        if kind == "miss_empty":
            if ways[0] is not None:
                return None
            ways[0] = (key, fm.EMPTY_RESULT)
        return self.allocate_range(stage, c, range_kind)

    def build_case(self, header, selects, first_stage, previous, plan):
        """Allocates rows along one lookup from first_stage on; returns False on a conflict."""
        saved_slots = [[None if ways is None else list(ways) for ways in stage] for stage in self.slots]
        saved_ranges = [list(stage) for stage in self.ranges]
        for stage in range(first_stage, self.stages):
            a, b, c = (fm.field(header, offset) for offset in fm.unpack_selects(selects[stage]))
            key = (a << 32) | (b << 16) | previous
            kind, range_kind, *value = plan[stage]
            result = self.allocate_stage(stage, key, c, kind, range_kind, *value)
            if result is None:
                self.slots = saved_slots
                self.ranges = saved_ranges
                return False
            previous = result
        return True

    def finalize(self):
        engine = fm.Engine(self.stages)
        for stage in range(self.stages):
            for row in range(fm.ROWS):
                ways = self.slots[stage][row]
                if ways is not None:
                    words = []
                    for way in ways:
                        if way is None:
                            result = fm.EMPTY_RESULT if self.rng.random() < 0.25 else self.result()
                            way = (self.junk_key(), result)
                        words.append(fm.pack_way(*way))
                    engine.exact[stage][row] = words[0] | (words[1] << 64)
                if self.ranges[stage][row] is not None:
                    engine.range[stage][row] = self.ranges[stage][row]
        self.engine = engine
        return engine

    def junk_exact(self):
        words = []
        for _ in range(2):
            result = fm.EMPTY_RESULT if self.rng.random() < 0.25 else self.result()
            words.append(fm.pack_way(self.junk_key(), result))
        return words[0] | (words[1] << 64)

    def close(self, engine, headers, touched):
        """Gives every row that the lookups reach a value; records the rows reached."""
        for header in headers:
            while True:
                steps, vector = engine.trace(header)
                if vector is not None:
                    break
                stage = len(steps)
                previous = steps[-1][4] if steps else 0
                a, b, c = (fm.field(header, offset) for offset in fm.unpack_selects(engine.selects[stage]))
                key = (a << 32) | (b << 16) | previous
                row = fm.crc8(key)
                if engine.exact[stage][row] is None:
                    engine.exact[stage][row] = self.junk_exact()
                elif engine.range[stage][c >> 8] is None:
                    engine.range[stage][c >> 8] = fm.pack_range(*(self.rng.randrange(0x10000) for _ in range(4)))
            for stage, step in enumerate(steps):
                touched.add((stage, fm.TABLE_EXACT, step[1]))
                if step[3] is None:
                    touched.add((stage, fm.TABLE_RANGE, step[2]))


def choose_selects(stages, rng, forced):
    """The second set is the first with every offset bit inverted, so each select bit of each stage is
    written and looked up both set and clear."""
    first = []
    for stage in range(stages):
        offsets = [rng.randrange(31) for _ in range(3)]
        for (which, position), offset in forced.items():
            if position[0] == stage % stages:
                offsets[position[1]] = offset if which == 0 else 31 - offset
        first.append(offsets)
    return [[fm.pack_selects(*offsets) for offsets in first],
            [fm.pack_selects(*(31 - offset for offset in offsets)) for offsets in first]]


def random_header(rng, config_type=False):
    header = rng.getrandbits(fm.HEADER_BITS) & ~(0xFF << 248)
    type_byte = 0xFF if config_type else rng.randrange(0xFF)
    return header | (type_byte << 248)


def build_cases(builder, selects, count, rng, salt, type_ff_every=0):
    headers = []
    stages = builder.stages
    for index in range(count):
        plan = [
            (EXACT_KINDS[(index + salt + stage) % len(EXACT_KINDS)],
             RANGE_KINDS[(index * stages + stage + salt) % len(RANGE_KINDS)])
            for stage in range(stages)
        ]
        config_type = type_ff_every and index % type_ff_every == type_ff_every - 1
        for attempt in range(400):
            header = random_header(rng, config_type)
            use_plan = plan if attempt < 200 else [("miss", kinds[1]) for kinds in plan]
            if builder.build_case(header, selects, 0, 0, use_plan):
                headers.append(header)
                break
        else:
            raise RuntimeError(f"no room for case {index}")
    return headers


def build_near_empty(builder, selects, rng):
    """Lookups that hit at every stage with a result one bit away from the empty marker: over each stage,
    way 0 and way 1 win with every bit position cleared, way 1 half the time behind an empty way 0."""
    headers = []
    stages = builder.stages
    for index in range(2 * RESULT_BITS):
        plan = []
        for stage in range(stages):
            bit = (index // 2 + 5 * stage) % RESULT_BITS
            if index % 2 == 0:
                kind = "hit0"
            else:
                kind = "hit1" if (index // 2 + stage) % 2 == 0 else "empty0"
            plan.append((kind, "plain", fm.EMPTY_RESULT ^ (1 << bit)))
        for _ in range(400):
            header = random_header(rng)
            if builder.build_case(header, selects, 0, 0, plan):
                headers.append(header)
                break
        else:
            raise RuntimeError(f"no room for near-empty case {index}")
    return headers


def near_empty_coverage(engine, headers):
    """(stage, way, bit) of every hit whose result differs from the empty marker in one bit."""
    seen = set()
    for header in headers:
        steps, _ = engine.trace(header)
        for stage, step in enumerate(steps):
            way, result = step[3], step[4]
            flipped = result ^ fm.EMPTY_RESULT
            if way is not None and flipped != 0 and flipped & (flipped - 1) == 0:
                seen.add((stage, way, flipped.bit_length() - 1))
    return seen


def build_variant(builder, headers, base_selects, last_selects, rng, salt):
    """Allocates the last stage of each lookup under other last-stage field selects."""
    stages = builder.stages
    engine = builder.finalize()
    selects = list(base_selects)
    for stage in range(stages):
        engine.selects[stage] = selects[stage]
    selects[stages - 1] = last_selects
    for index, header in enumerate(headers):
        steps, _ = engine.trace(header)
        previous = steps[stages - 2][4] if stages > 1 else 0
        kinds = [(EXACT_KINDS[(index + salt) % len(EXACT_KINDS)], RANGE_KINDS[(index + salt) % len(RANGE_KINDS)])]
        plan = [None] * (stages - 1) + kinds
        if not builder.build_case(header, selects, stages - 1, previous, plan):
            builder.build_case(header, selects, stages - 1, previous, [None] * (stages - 1) + [("miss", "plain")])


def make_target(engine, builder, header, stage, kind, rng):
    steps, _ = engine.trace(header)
    key, exact_row, range_row, way, result, c = steps[stage]
    row_value = engine.exact[stage][exact_row]
    if kind == "base" and way is None:
        value = engine.range[stage][range_row]
        base = (value >> 48) & 0xFFFF
        return (stage, fm.TABLE_RANGE, range_row, (value & ((1 << 48) - 1)) | (((base + 0x0111) & 0xFFFF) << 48))
    if kind == "insert" and way is None:
        word = fm.pack_way(key, builder.result())
        return (stage, fm.TABLE_EXACT, exact_row, (row_value & ~(fm.MASK64 << 64)) | (word << 64))
    if way is None:
        return None
    word = (row_value >> (64 * way)) & fm.MASK64
    if kind == "empty":
        word = (word & ~fm.MASK16) | fm.EMPTY_RESULT
    else:
        word = (word & ~fm.MASK16) | ((result + 0x0101) % 0xFFFF)
    shift = 64 * way
    return (stage, fm.TABLE_EXACT, exact_row, (row_value & ~(fm.MASK64 << shift)) | (word << shift))


def table_value(engine, stage, table, row):
    if table == fm.TABLE_EXACT:
        return engine.exact[stage][row]
    if table == fm.TABLE_RANGE:
        return engine.range[stage][row]
    return engine.selects[stage]


def set_table(engine, stage, table, row, value):
    if table == fm.TABLE_EXACT:
        engine.exact[stage][row] = value
    elif table == fm.TABLE_RANGE:
        engine.range[stage][row] = value
    else:
        engine.selects[stage] = value


def command_script(engine, targets, selects, stages, rng):
    """Packets of the configuration run and the gap in cycles before each."""
    script = []

    def add(gap, operation, table, stage, row=0, way=0, data=0):
        filler = rng.getrandbits(103)
        script.append((gap, fm.make_packet(operation, table, stage, row, way, data, filler)))

    for stage in range(stages):
        add(4, fm.OP_READ, fm.TABLE_SELECT, stage, row=rng.randrange(256), way=rng.randrange(2))
    for stage, table, row, value in targets:
        original = table_value(engine, stage, table, row)
        if table == fm.TABLE_EXACT:
            add(2, fm.OP_READ, table, stage, row, 0)
            add(0, fm.OP_READ, table, stage, row, 1)
        else:
            add(2, fm.OP_READ, table, stage, row, rng.randrange(2))
        add(0, fm.OP_WRITE, table, stage, row, rng.randrange(2), value)
        add(0, fm.OP_READ, table, stage, row, 1 if table == fm.TABLE_EXACT else 0)
        add(64, 2, table, stage, row, 0, original)
        add(0, 3, table, stage, row, 0, original)
        add(0, fm.OP_WRITE, 3, stage, row, 0, original)
        add(0, fm.OP_WRITE, table, stages + rng.randrange(16 - stages), row, 0, original)
        add(0, fm.OP_READ, 3, stage, row, 0)
        add(0, fm.OP_READ, table, 15, row, 0)
        add(0, fm.OP_READ, table, stage, row, 0)
        add(64, fm.OP_WRITE, table, stage, row, 0, original)
        add(0, fm.OP_WRITE, table, stage, row, 0, value)
        add(0, fm.OP_WRITE, table, stage, row, 1, original)
        add(0, fm.OP_READ, table, stage, row, 0)
        add(64, fm.OP_READ, table, stage, row, 1)
    for stage in range(stages):
        add(8, fm.OP_WRITE, fm.TABLE_SELECT, stage, row=rng.randrange(256), data=selects[stage])
        add(0, fm.OP_READ, fm.TABLE_SELECT, stage, row=rng.randrange(256))
    return script


def hexline(value, bits):
    return f"{value:0{(bits + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--stages", type=int, default=None, help="default: STAGES of rtl/fle_pkg.sv")
    parser.add_argument("--main", type=int, default=32, help="lookups under the first field selects")
    parser.add_argument("--config", type=int, default=16, help="lookups under the second field selects")
    arguments = parser.parse_args()

    stages = arguments.stages or fm.read_stages()
    width = fm.result_width(stages)
    rng = random.Random(arguments.seed)
    builder = Builder(stages, rng)

    # field selects, with the type byte, the last full field and odd offsets in use
    forced = {(0, (1, 1)): 30, (0, (2, 2)): 31, (0, (0, 0)): 7, (1, (1, 0)): 31, (1, (0, 2)): 29}
    select_sets = choose_selects(stages, rng, forced)

    # lookups under each set, then under the other set at the last stage
    main_headers = build_cases(builder, select_sets[0], arguments.main, rng, 0, type_ff_every=8)
    main_headers += build_near_empty(builder, select_sets[0], rng)
    config_headers = build_cases(builder, select_sets[1], arguments.config, rng, 3)
    build_variant(builder, main_headers, select_sets[0], select_sets[1][stages - 1], rng, 1)
    build_variant(builder, config_headers, select_sets[1], select_sets[0][stages - 1], rng, 2)
    engine = builder.finalize()
    for stage in range(stages):
        engine.selects[stage] = select_sets[0][stage]

    # rewrite targets, spread over stages and kinds
    targets = []
    for index, header in enumerate(main_headers):
        stage = index % stages
        kind = TARGET_KINDS[(index // stages) % len(TARGET_KINDS)]
        target = make_target(engine, builder, header, stage, kind, rng)
        taken = {(t[0], t[1], t[2]) for t in targets}
        if target is not None and target[:3] not in taken:
            targets.append(target)
        if len(targets) == 8:
            break

    # every row that the lookups reach under any set of rewrites is given a value
    main_rows = set()
    for count in range(len(targets) + 1):
        for subset in itertools.combinations(targets, count):
            saved = [(t, table_value(engine, *t[:3])) for t in subset]
            for stage, table, row, value in subset:
                set_table(engine, stage, table, row, value)
            builder.close(engine, main_headers, main_rows)
            for (stage, table, row, _), value in saved:
                set_table(engine, stage, table, row, value)
    for stage, table, row, _ in targets:
        main_rows.add((stage, table, row))

    config_rows = set()
    variants = [
        (main_headers, select_sets[0][:stages - 1] + [select_sets[1][stages - 1]]),
        (config_headers, select_sets[1]),
        (config_headers, select_sets[1][:stages - 1] + [select_sets[0][stages - 1]]),
    ]
    for headers, selects in variants:
        for stage in range(stages):
            engine.selects[stage] = selects[stage]
        builder.close(engine, headers, config_rows)
    for stage in range(stages):
        engine.selects[stage] = select_sets[0][stage]

    # rows that no lookup reaches are filled for the full load
    for stage in range(stages):
        for row in range(fm.ROWS):
            if engine.exact[stage][row] is None:
                engine.exact[stage][row] = builder.junk_exact()
            if engine.range[stage][row] is None:
                engine.range[stage][row] = fm.pack_range(*(rng.randrange(0x10000) for _ in range(4)))

    # expected results
    expected = [engine.lookup(header) for header in main_headers]
    near_empty = near_empty_coverage(engine, main_headers)
    missing = [(stage, way, bit) for stage in range(stages) for way in range(2) for bit in range(RESULT_BITS)
               if (stage, way, bit) not in near_empty]
    if missing:
        raise RuntimeError(f"no main lookup hits with a result one bit from empty at (stage, way, bit) {missing}")
    with_targets = fm.Engine(stages)
    with_targets.exact = [list(rows) for rows in engine.exact]
    with_targets.range = [list(rows) for rows in engine.range]
    with_targets.selects = list(engine.selects)
    for stage, table, row, value in targets:
        set_table(with_targets, stage, table, row, value)
    expected_targets = [with_targets.lookup(header) for header in main_headers]
    for stage in range(stages):
        engine.selects[stage] = select_sets[1][stage]
    expected += [engine.lookup(header) for header in config_headers]
    for stage in range(stages):
        engine.selects[stage] = select_sets[0][stage]
    changed = sum(1 for a, b in zip(expected, expected_targets) if a != b)

    script = command_script(engine, targets, select_sets[0], stages, rng)
    readback = []
    replay = fm.Engine(stages)
    replay.exact = [list(rows) for rows in engine.exact]
    replay.range = [list(rows) for rows in engine.range]
    replay.selects = list(engine.selects)
    for _, packet in script:
        data = replay.apply(packet)
        if replay.returns_data(packet):
            readback.append(data)
    for stage in range(stages):
        for row in range(fm.ROWS):
            if replay.exact[stage][row] != engine.exact[stage][row] or replay.range[stage][row] != engine.range[stage][row]:
                raise RuntimeError("the command script does not restore the tables")

    # coverage of the cases
    outcomes = {"way0": 0, "way1": 0, "both": 0, "empty way": 0, "miss": 0, "bound equal": 0, "wrap": 0}
    for header in main_headers:
        steps, _ = engine.trace(header)
        for step in steps:
            key, exact_row, range_row, way, result, c = step
            row = engine.exact[steps.index(step)][exact_row]
            words = [(row >> (64 * w)) & fm.MASK64 for w in range(2)]
            match = [(word >> 16) == key for word in words]
            empty = [(word & fm.MASK16) == fm.EMPTY_RESULT for word in words]
            if way == 0:
                outcomes["both" if match[1] and not empty[1] else "way0"] += 1
            elif way == 1:
                outcomes["empty way" if match[0] and empty[0] else "way1"] += 1
            else:
                outcomes["miss"] += 1
                ranged = engine.range[steps.index(step)][range_row]
                bounds = [(ranged >> (16 * i)) & fm.MASK16 for i in range(3)]
                if c in bounds:
                    outcomes["bound equal"] += 1
                if ((ranged >> 48) + sum(1 for bound in bounds if bound <= c)) > 0xFFFF:
                    outcomes["wrap"] += 1

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    command = shlex.join(["python3", "model/gen_cases.py"] + sys.argv[1:])
    first = f"// generated by model/gen_cases.py: {command}\n"

    def write(name, lines):
        (out / name).write_text(first + "".join(line + "\n" for line in lines))

    used = []
    for stage in range(stages):
        for row in range(fm.ROWS):
            flags = 0
            flags |= 1 if (stage, fm.TABLE_EXACT, row) in main_rows else 0
            flags |= 2 if (stage, fm.TABLE_RANGE, row) in main_rows else 0
            flags |= 4 if (stage, fm.TABLE_EXACT, row) in config_rows else 0
            flags |= 8 if (stage, fm.TABLE_RANGE, row) in config_rows else 0
            used.append(f"{flags:x}")
    write("meta.hex", [hexline(value, 32) for value in (
        stages, width, len(main_headers), len(config_headers), len(targets), len(script), len(readback))])
    write("selects.hex", [hexline(value, 15) for value in select_sets[0] + select_sets[1]])
    write("exact.hex", [hexline(engine.exact[s][r], 128) for s in range(stages) for r in range(fm.ROWS)])
    write("range.hex", [hexline(engine.range[s][r], 64) for s in range(stages) for r in range(fm.ROWS)])
    write("used.hex", used)
    write("lookups.hex", [hexline(header, 256) for header in main_headers + config_headers])
    write("expect.hex", [hexline(value, width) for value in expected])
    write("expect_targets.hex", [hexline(value, width) for value in expected_targets])
    write("targets.hex", [hexline((s << 140) | (t << 136) | (r << 128) | v, 144) for s, t, r, v in targets])
    write("script.hex", [hexline(packet, 256) for _, packet in script])
    write("script_gap.hex", [hexline(gap, 8) for gap, _ in script])
    write("readback.hex", [hexline(value, 64) for value in readback])

    main_exact = sum(1 for item in main_rows if item[1] == fm.TABLE_EXACT)
    print(f"stages {stages}, lookups {len(main_headers)} + {len(config_headers)}, targets {len(targets)} "
          f"(changing {changed} results), rows {len(main_rows)} main ({main_exact} exact) and "
          f"{len(config_rows - main_rows)} more for configuration, script {len(script)} packets, "
          f"{len(readback)} reads")
    print("stage outcomes of the main lookups: " + ", ".join(f"{k} {v}" for k, v in outcomes.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
