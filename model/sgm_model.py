#!/usr/bin/env python3
"""Quartzite-SGM reference model."""

import argparse
import sys

WIDTH = 32
HEIGHT = 8
COST_MAX = 15
PATH_MAX = 46
SUM_MAX = 184
PATHS = ("left", "top_left", "top", "top_right")

KIND_EVENT = 0
KIND_OPEN = 1
KIND_CLOSE = 2
KIND_RESERVED = 3

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x04
ADDRESS_PENALTY = 0x08
ADDRESS_COST_LOW = 0x0C
ADDRESS_COST_HIGH = 0x10
ADDRESS_STATUS = 0x14
ADDRESS_ERRORS = 0x18
ADDRESS_REGIONS = 0x1C

RESET_CONTROL = 0x0000_0001
RESET_PENALTY = 0x0000_1004
RESET_COST_LOW = 0x7654_3210
RESET_COST_HIGH = 0xFEDC_BA98
RESET_STATUS = 0x0001_0000
SLOTS = 5


def reset_id(disparities):
    return 0x5347_0100 | disparities


# Coincidence beats

def event_beat(x, y, pairs, region_column=0, region_row=0):
    """Event for pixel (x, y) of a region; pairs is a list of up to eight (d, code) or None."""
    word = KIND_EVENT
    word |= ((region_column << 5) | x) << 2
    word |= ((region_row << 3) | y) << 12
    mask = 0
    for index, pair in enumerate(pairs):
        if pair is None:
            continue
        disparity, code = pair
        mask |= 1 << index
        word |= (disparity & 0x1F) << (30 + 9 * index)
        word |= (code & 0xF) << (35 + 9 * index)
    word |= mask << 22
    return word


def command_beat(kind, region_column, region_row, x_low=0, y_low=0):
    word = kind & 3
    word |= ((region_column << 5) | x_low) << 2
    word |= ((region_row << 3) | y_low) << 12
    return word


def open_beat(region_column, region_row, **low):
    return command_beat(KIND_OPEN, region_column, region_row, **low)


def close_beat(region_column, region_row, **low):
    return command_beat(KIND_CLOSE, region_column, region_row, **low)


def decode_beat(word):
    kind = word & 3
    x = (word >> 2) & 0x3FF
    y = (word >> 12) & 0x3FF
    mask = (word >> 22) & 0xFF
    pairs = []
    for index in range(8):
        if mask >> index & 1:
            disparity = (word >> (30 + 9 * index)) & 0x1F
            code = (word >> (35 + 9 * index)) & 0xF
            pairs.append((disparity, code))
    region = ((y >> 3) << 5) | (x >> 5)
    return {"kind": kind, "x": x & 31, "y": y & 7, "region": region, "pairs": pairs}


def region_key(region_column, region_row):
    return (region_row << 5) | region_column


# Cost table

def cost_table(cost_low=RESET_COST_LOW, cost_high=RESET_COST_HIGH):
    return [(cost_low >> (4 * i)) & 0xF for i in range(8)] + [(cost_high >> (4 * i)) & 0xF for i in range(8)]


# Cost volume

def empty_volume(disparities):
    return [[[COST_MAX] * disparities for _ in range(WIDTH)] for _ in range(HEIGHT)]


def merge_event(volume, word, table, disparities):
    beat = decode_beat(word)
    pixel = volume[beat["y"]][beat["x"]]
    for disparity, code in beat["pairs"]:
        if disparity < disparities:
            pixel[disparity] = min(pixel[disparity], table[code])


def cost_volume(beats, table, disparities):
    """C[y][x][d] of one region from its event beats (other kinds are skipped)."""
    volume = empty_volume(disparities)
    for word in beats:
        if word & 3 == KIND_EVENT:
            merge_event(volume, word, table, disparities)
    return volume


# Path costs

def step(cost, previous, p1, p2, disparities):
    """One recursion step, with candidates kept at full width before the minimum."""
    minimum = min(previous)
    result = []
    for d in range(disparities):
        candidates = [previous[d], minimum + p2]
        if d > 0:
            candidates.append(previous[d - 1] + p1)
        if d < disparities - 1:
            candidates.append(previous[d + 1] + p1)
        value = cost[d] + min(candidates) - minimum
        assert 0 <= value <= PATH_MAX
        result.append(value)
    return result


def path_costs(volume, p1, p2, disparities):
    """L[path][y][x][d] for the four paths of one region."""
    offsets = {"left": (-1, 0), "top_left": (-1, -1), "top": (0, -1), "top_right": (1, -1)}
    paths = {}
    for name, (dx, dy) in offsets.items():
        costs = [[None] * WIDTH for _ in range(HEIGHT)]
        for y in range(HEIGHT):
            for x in range(WIDTH):
                qx = x + dx
                qy = y + dy
                cost = volume[y][x]
                if 0 <= qx < WIDTH and 0 <= qy < HEIGHT:
                    costs[y][x] = step(cost, costs[qy][qx], p1, p2, disparities)
                else:
                    costs[y][x] = list(cost)
        paths[name] = costs
    return paths


def path_sum(paths, disparities):
    total = [[[0] * disparities for _ in range(WIDTH)] for _ in range(HEIGHT)]
    for y in range(HEIGHT):
        for x in range(WIDTH):
            for d in range(disparities):
                value = sum(paths[name][y][x][d] for name in PATHS)
                assert value <= SUM_MAX
                total[y][x][d] = value
    return total


# Winner and check

def argmin(values):
    best = 0
    for index, value in enumerate(values):
        if value < values[best]:
            best = index
    return best


def winners(total, disparities):
    """Per row: left winners, costs, right winners (None outside 0..32-D), checked, consistent."""
    rows = []
    for y in range(HEIGHT):
        left = [argmin(total[y][x]) for x in range(WIDTH)]
        cost = [total[y][x][left[x]] for x in range(WIDTH)]
        right = [None] * WIDTH
        for xr in range(WIDTH - disparities + 1):
            diagonal = [total[y][xr + d][d] for d in range(disparities)]
            right[xr] = argmin(diagonal)
        checked = []
        consistent = []
        for x in range(WIDTH):
            xr = x - left[x]
            is_checked = 0 <= xr <= WIDTH - disparities
            checked.append(is_checked)
            consistent.append(is_checked and abs(left[x] - right[xr]) <= 1)
        rows.append({"left": left, "cost": cost, "right": right,
                     "checked": checked, "consistent": consistent})
    return rows


# Result beats

def pixel_field(disparity, cost, checked, consistent):
    return disparity | (cost << 5) | (int(checked) << 13) | (int(consistent) << 14)


def result_beats(region, rows):
    """The 32 result beats of one region pass, in output order."""
    region_column = region & 31
    region_row = region >> 5
    beats = []
    for y in range(HEIGHT):
        row = rows[y]
        for group in range(4):
            word = 0
            for i in range(8):
                x = 8 * group + i
                field = pixel_field(row["left"][x], row["cost"][x], row["checked"][x], row["consistent"][x])
                word |= field << (15 * i)
            word |= region_column << 120
            word |= region_row << 125
            word |= y << 132
            word |= group << 135
            if y == HEIGHT - 1 and group == 3:
                word |= 1 << 137
            beats.append(word)
    return beats


def region_pass(region, volume, p1, p2, disparities):
    total = path_sum(path_costs(volume, p1, p2, disparities), disparities)
    return result_beats(region, winners(total, disparities))


# Stream model

class StreamModel:
    """Region passes and error counters of an accepted beat sequence, with no timing-dependent case."""

    def __init__(self, disparities):
        self.disparities = disparities
        self.reset()

    def reset(self):
        self.control = RESET_CONTROL
        self.penalty = RESET_PENALTY
        self.cost_low = RESET_COST_LOW
        self.cost_high = RESET_COST_HIGH
        self.table = cost_table(self.cost_low, self.cost_high)
        self.errors = [0, 0, 0, 0]
        self.filling = {}
        self.slots = ["free"] * SLOTS
        self.slots_known = True
        self.last_closed_slot = None
        self.passes = []

    def count(self, field):
        self.errors[field] = min(255, self.errors[field] + 1)

    def error_word(self):
        return self.errors[0] | self.errors[1] << 8 | self.errors[2] << 16 | self.errors[3] << 24

    def write(self, address, data):
        address &= 0xFC
        if address == ADDRESS_CONTROL:
            self.control = data & 1
        elif address == ADDRESS_PENALTY:
            self.penalty = data & 0x1F1F
        elif address == ADDRESS_COST_LOW:
            self.cost_low = data
        elif address == ADDRESS_COST_HIGH:
            self.cost_high = data
        elif address == ADDRESS_ERRORS:
            for field in range(4):
                if (data >> (8 * field)) & 0xFF == 0xFF:
                    self.errors[field] = 0
        self.table = cost_table(self.cost_low, self.cost_high)

    def read(self, address):
        """Register value while the block is idle (drained), as far as the model knows it."""
        address &= 0xFC
        values = {
            ADDRESS_ID: reset_id(self.disparities),
            ADDRESS_CONTROL: self.control,
            ADDRESS_PENALTY: self.penalty,
            ADDRESS_COST_LOW: self.cost_low,
            ADDRESS_COST_HIGH: self.cost_high,
            ADDRESS_ERRORS: self.error_word(),
        }
        return values.get(address, 0)

    def drained(self):
        """Every queued or aggregating slot is free once all results have left."""
        self.slots = ["free" if state == "busy" else state for state in self.slots]
        if all(state == "free" for state in self.slots):
            self.slots_known = True

    def status_slots(self):
        """Slot field of STATUS after a drain, or None when the slot choice depended on timing."""
        if not self.slots_known:
            return None
        word = 0
        for index, state in enumerate(self.slots):
            word |= {"free": 0, "filling": 1}[state] << (2 * index)
        return word

    def beat(self, word):
        beat = decode_beat(word)
        kind = beat["kind"]
        region = beat["region"]
        if kind == KIND_EVENT:
            if region in self.filling:
                merge_event(self.filling[region]["volume"], word, self.table, self.disparities)
            else:
                self.count(1)
        elif kind == KIND_OPEN:
            if region in self.filling:
                self.count(2)
            elif len(self.filling) == SLOTS:
                self.count(0)
            else:
                self.take_slot(region)
        elif kind == KIND_CLOSE:
            if region in self.filling:
                entry = self.filling.pop(region)
                self.slots[entry["slot"]] = "busy"
                self.last_closed_slot = entry["slot"]
                p1 = self.penalty & 0x1F
                p2 = (self.penalty >> 8) & 0x1F
                beats = region_pass(region, entry["volume"], p1, p2, self.disparities)
                self.passes.append({"region": region, "beats": beats, "p1": p1, "p2": p2})
            else:
                self.count(3)
        else:
            self.count(1)

    def take_slot(self, region):
        free = [index for index, state in enumerate(self.slots) if state == "free"]
        busy = [index for index, state in enumerate(self.slots) if state == "busy"]
        if busy and (not free or min(busy) < min(free)):
            self.slots_known = False
        if free:
            slot = min(free)
        else:
            slot = min(busy)
        self.slots[slot] = "filling"
        self.filling[region] = {"slot": slot, "volume": empty_volume(self.disparities)}


def run_stream(beats, disparities, cost_low=RESET_COST_LOW, cost_high=RESET_COST_HIGH,
               penalty=RESET_PENALTY):
    """Region passes (dicts with region and beats) and error counters of a beat list."""
    model = StreamModel(disparities)
    model.write(ADDRESS_COST_LOW, cost_low)
    model.write(ADDRESS_COST_HIGH, cost_high)
    model.write(ADDRESS_PENALTY, penalty)
    for word in beats:
        model.beat(word)
    names = ("rejected_opens", "dropped_events", "repeated_opens", "repeated_closes")
    return model.passes, dict(zip(names, model.errors))


# Self-test

def self_test():
    results = {"passed": 0, "failed": 0}

    def check(name, condition):
        if condition:
            results["passed"] += 1
            print(f"  ok    {name}")
        else:
            results["failed"] += 1
            print(f"  FAIL  {name}")

    table = cost_table()

    print("beat layout")
    word = event_beat(5, 3, [(7, 2), None, (31, 9)], region_column=17, region_row=100)
    beat = decode_beat(word)
    check("event decodes", beat["x"] == 5 and beat["y"] == 3 and beat["pairs"] == [(7, 2), (31, 9)])
    check("event region", beat["region"] == (100 << 5 | 17))
    check("pair 2 code bits", (word >> 53) & 0xF == 9 and (word >> 48) & 0x1F == 31)
    check("reset table is identity", table == list(range(16)))

    print("single event, P1 = 4, P2 = 16")
    volume = cost_volume([event_beat(5, 3, [(7, 2)])], table, 32)
    paths = path_costs(volume, 4, 16, 32)
    total = path_sum(paths, 32)
    rows = winners(total, 32)
    check("event pixel sum 4 x 2", total[3][5][7] == 8 and total[3][5][6] == 60)
    check("left path after event", paths["left"][3][6][7] == 15 and paths["left"][3][6][6] == 19
          and paths["left"][3][6][0] == 28)
    check("sum right of event", total[3][6][7] == 60 and total[3][6][8] == 64 and total[3][6][20] == 73)
    check("sum below event", total[4][5][7] == 60 and total[4][5][6] == 64 and total[4][5][0] == 73)
    check("top-right path below left", paths["top_right"][4][4][7] == 15 and paths["top_right"][4][4][8] == 19)
    check("event pixel winner", rows[3]["left"][5] == 7 and rows[3]["cost"][5] == 8)
    check("event pixel unchecked (xr = -2)", not rows[3]["checked"][5] and not rows[3]["consistent"][5])
    check("untouched pixel ties to d = 0", rows[0]["left"][20] == 0 and rows[0]["cost"][20] == 60)

    print("P1 = P2 = 31, cost 15 except d = 0")
    volume = [[[0] + [15] * 31 for _ in range(WIDTH)] for _ in range(HEIGHT)]
    paths = path_costs(volume, 31, 31, 32)
    check("left path grows 15, 30, 45, 46", [paths["left"][0][x][1] for x in range(5)] == [15, 30, 45, 46, 46])
    check("left path d = 0 stays 0", all(paths["left"][0][x][0] == 0 for x in range(WIDTH)))
    check("top path at row 3 is 46", paths["top"][3][9][5] == 46)
    check("no 6-bit wrap (77 would be 13)", paths["left"][0][4][1] == 46 and paths["left"][0][4][30] == 46)
    rows = winners(path_sum(paths, 32), 32)
    check("winner 0 with cost 0", rows[5]["left"][17] == 0 and rows[5]["cost"][17] == 0)
    check("D = 32: x = 0 checked and consistent", rows[0]["checked"][0] and rows[0]["consistent"][0])
    check("D = 32: x = 1 unchecked", not rows[0]["checked"][1])
    rows24 = winners(path_sum(path_costs([[row[x][:24] for x in range(WIDTH)] for row in volume],
                                         31, 31, 24), 24), 24)
    check("D = 24: x = 8 checked, x = 9 not", rows24[2]["checked"][8] and not rows24[2]["checked"][9])

    print("diagonal edges")
    beats = [event_beat(7, 0, [(7, 2)]), event_beat(31, 1, [(0, 2)]), event_beat(31, 2, [(1, 2)])]
    rows = winners(path_sum(path_costs(cost_volume(beats, table, 32), 4, 16, 32), 32), 32)
    check("x = d = 7: checked, right winner 7", rows[0]["checked"][7] and rows[0]["right"][0] == 7)
    check("x = d = 7: consistent", rows[0]["consistent"][7])
    check("x = 31, d = 0: unchecked", rows[1]["left"][31] == 0 and not rows[1]["checked"][31])
    check("x = 31, d = 1: unchecked", rows[2]["left"][31] == 1 and not rows[2]["checked"][31])
    check("x = 0, d = 0: checked against diagonal", rows[0]["checked"][0] and not rows[0]["consistent"][0])
    beats = [event_beat(13, 0, [(5, 2)]), event_beat(14, 1, [(5, 2)]), event_beat(8, 2, [(0, 1)])]
    rows = winners(path_sum(path_costs(cost_volume(beats, table, 24), 4, 16, 24), 24), 24)
    check("D = 24: xr = 8 checked and consistent", rows[0]["checked"][13] and rows[0]["consistent"][13])
    check("D = 24: xr = 9 unchecked", rows[1]["left"][14] == 5 and not rows[1]["checked"][14])
    check("D = 24: x = 8, d = 0 checked", rows[2]["checked"][8] and rows[2]["right"][8] == 0)
    beats = [event_beat(3, 0, [(3, 5)]), event_beat(10, 0, [(10, 1)])]
    rows = winners(path_sum(path_costs(cost_volume(beats, table, 32), 4, 16, 32), 32), 32)
    check("right winner takes the lower sum", rows[0]["right"][0] == 10)
    check("winners 3 and 10 differ: inconsistent", rows[0]["checked"][3] and not rows[0]["consistent"][3])
    check("x = 10, d = 10 consistent", rows[0]["consistent"][10])

    print("merge")
    beats = [event_beat(2, 2, [(4, 9), (4, 3), (40 % 32, 1)]), event_beat(2, 2, [(4, 7), (30, 12)])]
    volume = cost_volume(beats, table, 32)
    check("same disparity keeps the smaller", volume[2][2][4] == 3)
    check("second beat merges by minimum", volume[2][2][8] == 1 and volume[2][2][30] == 12)
    volume = cost_volume([event_beat(2, 2, [(30, 0), (23, 0)])], table, 24)
    check("D = 24 ignores d = 30", len(volume[2][2]) == 24 and volume[2][2][23] == 0)

    print("result beat")
    rows = winners(path_sum(path_costs(cost_volume([event_beat(31, 7, [(2, 1)])], table, 32),
                                       4, 16, 32), 32), 32)
    beats = result_beats(region_key(9, 77), rows)
    last = beats[31]
    check("32 beats", len(beats) == 32)
    check("header of last beat", (last >> 120) & 31 == 9 and (last >> 125) & 127 == 77
          and (last >> 132) & 7 == 7 and (last >> 135) & 3 == 3 and (last >> 137) & 1 == 1)
    check("only the last beat ends the region", sum((b >> 137) & 1 for b in beats) == 1)
    check("pixel 7 of last beat", (last >> 105) & 0x7FFF == pixel_field(2, 4, False, False))
    check("reserved bits clear", all(b >> 138 == 0 for b in beats))

    print("stream")
    region_a = (3, 10)
    region_b = (4, 10)
    stream = [open_beat(*region_a), event_beat(1, 1, [(2, 3)], *region_a), close_beat(*region_a, x_low=7, y_low=5)]
    passes, errors = run_stream(stream, 32)
    check("one pass, no errors", len(passes) == 1 and sum(errors.values()) == 0)
    check("pass region", passes[0]["region"] == region_key(*region_a))
    stream = [event_beat(0, 0, [(1, 1)], *region_a), open_beat(*region_a), open_beat(*region_a),
              close_beat(*region_a), close_beat(*region_a), event_beat(0, 0, [(1, 1)], *region_a),
              KIND_RESERVED]
    passes, errors = run_stream(stream, 32)
    check("dropped, repeated open, repeated close", errors == {"rejected_opens": 0, "dropped_events": 3,
                                                               "repeated_opens": 1, "repeated_closes": 1})
    stream = [open_beat(column, 1) for column in range(6)] + [close_beat(column, 1) for column in range(6)]
    passes, errors = run_stream(stream, 32)
    check("sixth open rejected with five filling", errors["rejected_opens"] == 1 and len(passes) == 5)
    check("close of rejected region counted", errors["repeated_closes"] == 1)
    stream = [open_beat(*region_a), close_beat(*region_a), open_beat(*region_a),
              event_beat(0, 0, [(1, 1)], *region_a), close_beat(*region_a), open_beat(*region_b)]
    passes, errors = run_stream(stream, 32)
    check("reopen of a queued region gives a second pass", len(passes) == 2 and sum(errors.values()) == 0)
    check("second pass differs", passes[0]["beats"] != passes[1]["beats"])
    model = StreamModel(32)
    for _ in range(300):
        model.beat(KIND_RESERVED)
    check("counter stops at 255", model.errors[1] == 255)
    model.write(ADDRESS_ERRORS, 0x0000_FF00)
    check("W1C clears a field written 0xFF", model.errors[1] == 0)

    print(f"{results['passed']} passed, {results['failed']} failed")
    return results["failed"] == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
