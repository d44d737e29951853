#!/usr/bin/env python3
"""Context table allocation under load, for pairs of hash polynomials."""

import argparse
import multiprocessing
import random
import sys

ROWS = 256
BANKS = 4
CAM_SIZE = 16
CONTEXTS = ROWS * BANKS
CHECKPOINTS = (768, 820, 870, 922, 973, 1024)
CHURN_LOAD = 768

PAIRS = {
    "current": (0x07, 0x2F),
    "irreducible": (0x1D, 0x4D),
    "h1-only": (0x07, 0x1D),
}


# Hash, as the plane computes it

def crc8_28(value, poly):
    crc = 0
    for i in range(27, -1, -1):
        feedback = ((crc >> 7) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= poly
    return crc


def seed_value(seed):
    return ((seed & 0xFFF) << 16) | seed


class Hash:
    # The CRC is linear with initial value 0, so a key's index is the XOR of
    # per-chunk tables, as the plane's XOR trees are.
    def __init__(self, poly, seed):
        self.tables = []
        for chunk in range(4):
            table = []
            for part in range(128):
                table.append(crc8_28(part << (7 * chunk), poly))
            self.tables.append(table)
        self.seed_hash = crc8_28(seed_value(seed), poly)

    def __call__(self, key):
        t = self.tables
        return (t[0][key & 0x7F] ^ t[1][(key >> 7) & 0x7F] ^ t[2][(key >> 14) & 0x7F]
                ^ t[3][key >> 21] ^ self.seed_hash)


def self_check():
    rng = random.Random(1)
    for poly in sorted({p for pair in PAIRS.values() for p in pair}):
        seed = rng.getrandbits(16)
        fast = Hash(poly, seed)
        for _ in range(2000):
            key = rng.getrandbits(28)
            if fast(key) != crc8_28(key ^ seed_value(seed), poly):
                sys.exit(f"hash tables disagree with the CRC for poly 0x{poly:02X}")
    if crc8_28(0, 0x07) != 0 or crc8_28(0, 0x2F) != 0:
        sys.exit("CRC of key 0 is not 0")
    # key 1 feeds one bit at the last step, which leaves the polynomial
    if crc8_28(1, 0x07) != 0x07:
        sys.exit("CRC of key 1 is not the polynomial")


# Joint map of a key to (h0, h1) over GF(2)

def rank(vectors):
    basis = []
    for vector in vectors:
        for base in basis:
            vector = min(vector, vector ^ base)
        if vector:
            basis.append(vector)
    return len(basis), basis


def joint_rank(poly0, poly1):
    columns = [(crc8_28(1 << i, poly1) << 8) | crc8_28(1 << i, poly0) for i in range(28)]
    return rank(columns)[0]


def one_row_possible(poly0, poly1, seed0, seed1):
    # some key has h0 = h1 when the seeds' offset lies in the span of the
    # key's own h0 ^ h1
    _, basis = rank([crc8_28(1 << i, poly0) ^ crc8_28(1 << i, poly1) for i in range(28)])
    offset = crc8_28(seed_value(seed0), poly0) ^ crc8_28(seed_value(seed1), poly1)
    for base in basis:
        offset = min(offset, offset ^ base)
    return offset == 0


# Context table with the engine's placement and relocation

class Table:
    def __init__(self, hash0, hash1):
        self.hash0 = hash0
        self.hash1 = hash1
        self.rows = [[None] * BANKS for _ in range(ROWS)]
        self.cam = [None] * CAM_SIZE
        self.where = {}
        self.live = []
        self.slot = {}
        self.born = {}
        self.move_ptr = 0
        self.victim_turn = 0

    def free_banks(self, row):
        return [b for b in range(BANKS) if self.rows[row][b] is None]

    def count(self):
        return len(self.where)

    def cam_count(self):
        return sum(1 for entry in self.cam if entry is not None)

    def put_row(self, key, row, bank, alt):
        self.rows[row][bank] = (key, alt)
        self.where[key] = ("row", row, bank)

    def add_live(self, key):
        self.born[key] = len(self.born)
        self.slot[key] = len(self.live)
        self.live.append(key)

    # A new flow: the candidate row with more free slots, h0 on a tie, lowest
    # free bank; then the lowest free CAM entry; else no room.
    def insert(self, key):
        row0 = self.hash0(key)
        row1 = self.hash1(key)
        free0 = self.free_banks(row0)
        free1 = self.free_banks(row1)
        if free0 or free1:
            if len(free1) > len(free0):
                self.put_row(key, row1, free1[0], row0)
            else:
                self.put_row(key, row0, free0[0], row1)
            self.add_live(key)
            return "row"
        for index in range(CAM_SIZE):
            if self.cam[index] is None:
                self.cam[index] = (key, row0, row1)
                self.where[key] = ("cam", index)
                self.add_live(key)
                return "cam"
        return "fail"

    def remove(self, key):
        last = self.live.pop()
        if last != key:
            position = self.slot[key]
            self.live[position] = last
            self.slot[last] = position
        del self.slot[key]
        place = self.where.pop(key)
        if place[0] == "row":
            self.rows[place[1]][place[2]] = None
        else:
            self.cam[place[1]] = None

    # One relocation burst: the next CAM flow from move_ptr goes to a free
    # slot of its rows, or takes the slot of the victim that victim_turn
    # names, which goes to a free bank of its own alternate row other than
    # its bank.
    def relocate(self):
        index = None
        for step in range(CAM_SIZE):
            candidate = (self.move_ptr + step) % CAM_SIZE
            if self.cam[candidate] is not None:
                index = candidate
                break
        if index is None:
            return False
        self.move_ptr = (index + 1) % CAM_SIZE
        key, row0, row1 = self.cam[index]
        free0 = self.free_banks(row0)
        free1 = self.free_banks(row1)
        if free0 or free1:
            self.cam[index] = None
            if len(free1) > len(free0):
                self.put_row(key, row1, free1[0], row0)
            else:
                self.put_row(key, row0, free0[0], row1)
            return True
        turn = self.victim_turn
        self.victim_turn = (turn + 1) % 8
        victim_row = row1 if turn & 4 else row0
        victim_bank = turn & 3
        victim = self.rows[victim_row][victim_bank]
        if victim is None:
            return False
        victim_key, victim_alt = victim
        if victim_alt in (victim_row, row0, row1):
            return False
        second_free = [b for b in self.free_banks(victim_alt) if b != victim_bank]
        if not second_free:
            return False
        self.put_row(victim_key, victim_alt, second_free[0], victim_row)
        self.cam[index] = None
        self.put_row(key, victim_row, victim_bank, row1 if victim_row == row0 else row0)
        return True


# Keys

def random_keys(rng, count):
    keys = set()
    while len(keys) < count:
        keys.add((rng.getrandbits(16) << 12) | rng.getrandbits(12))
    keys = list(keys)
    rng.shuffle(keys)
    return keys


def port_keys(rng, count):
    # consecutive groups, each over source ports 0 to 63
    base = rng.getrandbits(16)
    keys = []
    group = 0
    while len(keys) < count:
        for source in range(64):
            keys.append(((base + group) & 0xFFFF) << 12 | source)
        group += 1
    keys = keys[:count]
    rng.shuffle(keys)
    return keys


KEY_MODELS = {"random": random_keys, "ports": port_keys}


# One trial: fill to full, then fill again to 75% and churn

def relocations(table, moves, credit):
    credit += moves
    while credit >= 1:
        table.relocate()
        credit -= 1
    return credit


def trial(job):
    pair_name, key_model, moves, churn, order, seed = job
    rng = random.Random(seed)
    register = rng.getrandbits(32)
    seed0 = register & 0xFFFF
    seed1 = register >> 16
    poly0, poly1 = PAIRS[pair_name]
    hash0 = Hash(poly0, seed0)
    hash1 = Hash(poly1, seed1)
    keys = KEY_MODELS[key_model](rng, CONTEXTS + 64 + churn)

    table = Table(hash0, hash1)
    failures = {point: 0 for point in CHECKPOINTS}
    cam_at_churn_load = 0
    attempts = 0
    credit = 0.0
    for key in keys[:CHECKPOINTS[-1]]:
        attempts += 1
        if table.insert(key) == "fail":
            for point in CHECKPOINTS:
                if attempts <= point:
                    failures[point] += 1
        credit = relocations(table, moves, credit)
        if attempts == CHURN_LOAD:
            cam_at_churn_load = table.cam_count()

    table = Table(hash0, hash1)
    credit = 0.0
    for key in keys[:CHURN_LOAD]:
        if table.insert(key) == "fail":
            break
        credit = relocations(table, moves, credit)
    churn_failures = 0
    cam_peak = table.cam_count()
    fresh = iter(keys[CHURN_LOAD:])
    for _ in range(churn):
        if order == "oldest":
            table.remove(min(table.live, key=lambda key: table.born[key]))
        else:
            table.remove(rng.choice(table.live))
        while table.count() < CHURN_LOAD:
            if table.insert(next(fresh)) == "fail":
                churn_failures += 1
                break
        credit = relocations(table, moves, credit)
        cam_peak = max(cam_peak, table.cam_count())
    one_row = sum(1 for key in keys[:CHURN_LOAD] if hash0(key) == hash1(key))
    possible = one_row_possible(poly0, poly1, seed0, seed1)
    return failures, cam_at_churn_load, churn_failures, cam_peak, one_row, possible


def summary(label, results):
    fail_trials = [sum(1 for r in results if r[0][p] > 0) for p in CHECKPOINTS]
    failed_flows = sum(r[0][CHURN_LOAD] for r in results)
    cams = [r[1] for r in results]
    churn_fail_trials = sum(1 for r in results if r[2] > 0)
    churn_failed = sum(r[2] for r in results)
    churn_cam = max(r[3] for r in results)
    one_row = sum(r[4] for r in results) / len(results)
    return (f"{label},{len(results)}," + ",".join(str(v) for v in fail_trials)
            + f",{failed_flows},{sum(cams) / len(cams):.2f},{max(cams)},"
            + f"{churn_fail_trials},{churn_failed},{churn_cam},{one_row:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--churn", type=int, default=1536)
    parser.add_argument("--order", choices=("random", "oldest"), default="random")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--pairs", default=",".join(PAIRS))
    parser.add_argument("--keys", default=",".join(KEY_MODELS))
    parser.add_argument("--moves", default="0,0.125,1")
    args = parser.parse_args()

    self_check()
    configs = [(pair, keys, float(moves))
               for pair in args.pairs.split(",")
               for keys in args.keys.split(",")
               for moves in args.moves.split(",")]

    print("pair,polys,rank,keys,moves,seeds,trials,"
          + ",".join(f"fail_trials@{p}" for p in CHECKPOINTS)
          + ",failed_flows@768,cam_mean@768,cam_max@768,churn_fail_trials,churn_failed_flows,"
          + "churn_cam_max,one_row_flows_per_768")
    with multiprocessing.Pool(args.jobs) as pool:
        for pair, keys, moves in configs:
            polys = PAIRS[pair]
            head = f"{pair},0x{polys[0]:02X}/0x{polys[1]:02X},{joint_rank(*polys)},{keys},{moves:g}"
            jobs = [(pair, keys, moves, args.churn, args.order, 1000003 * t + 17)
                    for t in range(args.trials)]
            results = pool.map(trial, jobs, chunksize=16)
            print(summary(head + ",all", results), flush=True)
            possible = [r for r in results if r[5]]
            never = [r for r in results if not r[5]]
            if possible and never:
                print(summary(head + ",one-row", possible), flush=True)
                print(summary(head + ",two-rows", never), flush=True)


if __name__ == "__main__":
    main()
