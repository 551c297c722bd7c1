import argparse
import sys
from collections import deque
from dataclasses import dataclass, field


SETS = 256
WAYS = 12
STAGING_BANKS = 2
REQUEST_FILTER_ENTRIES = 16
INSTALL_FILTER_DEPTH = 64
COUNTER_WIDTH = 32

KIND_END = 0
KIND_REQUEST = 1
KIND_VICTIM = 2
KIND_RESOLVED = 3
KIND_VICTIM_AND_RESOLVED = 4

COUNTER_REGISTERS = {
    "REQUESTS": 0x010,
    "REQUESTS_DROPPED": 0x014,
    "SET_READS": 0x018,
    "INSTALLS": 0x01C,
    "DUPLICATES": 0x020,
    "DISCARDS": 0x024,
    "VICTIMS": 0x028,
    "RESOLVED": 0x02C,
    "NOT_STORED": 0x030,
    "PARITY_ERRORS": 0x034,
    "REFRESHES": 0x038,
}


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def region_of(pc):
    return bits(pc, 47, 12)


def quarter_of(pc):
    return bits(pc, 11, 10)


def set_index(pc):
    return bits(pc, 17, 10)


def branch_address(pc):
    return bits(pc, 47, 2)


def first_level_bank(pc):
    return bits(pc, 4, 2)


def way_hash(pc):
    fold = bits(pc, 9, 2) ^ bits(pc, 25, 18) ^ bits(pc, 33, 26) ^ bits(pc, 38, 34)
    return fold % WAYS


def parity(word):
    return bin(bits(word, 62, 0)).count("1") & 1


# entry formats

@dataclass(frozen=True)
class Branch:
    pc: int
    target: int
    type: int
    counter: int

    def storable(self):
        return self.type != 0 and bits(self.target, 47, 32) == bits(self.pc, 47, 32)


@dataclass(frozen=True)
class TableEntry:
    parity_good: bool
    counter: int
    type: int
    offset: int
    tag: int
    target: int


def pack_table_entry(counter, type, offset, tag, target):
    word = (counter << 61) | (type << 59) | (offset << 51) | (tag << 30) | target
    return (parity(word) << 63) | word


def unpack_table_entry(word):
    return TableEntry(
        parity_good=bits(word, 63, 63) == parity(word),
        counter=bits(word, 62, 61),
        type=bits(word, 60, 59),
        offset=bits(word, 58, 51),
        tag=bits(word, 50, 30),
        target=bits(word, 29, 0),
    )


def table_entry_of(branch):
    if not branch.storable():
        return 0
    return pack_table_entry(branch.counter, branch.type, bits(branch.pc, 9, 2),
                            bits(branch.pc, 38, 18), bits(branch.target, 31, 2))


def pack_writeback_entry(branch):
    return ((branch_address(branch.pc) << 50) | (bits(branch.target, 47, 2) << 4)
            | (branch.type << 2) | branch.counter)


def unpack_writeback_entry(word):
    return Branch(pc=bits(word, 95, 50) << 2, target=bits(word, 49, 4) << 2,
                  type=bits(word, 3, 2), counter=bits(word, 1, 0))


def pack_install_entry(branch):
    return ((branch_address(branch.pc) << 34) | (bits(branch.target, 31, 2) << 4)
            | (branch.type << 2) | branch.counter)


def unpack_install_entry(word):
    pc = bits(word, 79, 34) << 2
    target = (bits(pc, 47, 32) << 32) | (bits(word, 33, 4) << 2)
    return Branch(pc=pc, target=target, type=bits(word, 3, 2), counter=bits(word, 1, 0))


# way_array

class WayArray:
    def __init__(self):
        self.words = [[0] * WAYS for _ in range(SETS)]

    def read(self, index):
        return list(self.words[index])

    def write(self, index, way, word):
        self.words[index][way] = word


# request_filter

@dataclass
class RegionEntry:
    valid: bool = False
    region: int = 0
    read_mask: int = 0


class RequestFilter:
    def __init__(self):
        self.entries = [RegionEntry() for _ in range(REQUEST_FILTER_ENTRIES)]
        self.pointer = 0

    def find(self, region):
        for entry in self.entries:
            if entry.valid and entry.region == region:
                return entry
        return None

    def accept(self, region, quarter, drop_enabled):
        entry = self.find(region)
        if entry is None:
            entry = self.entries[self.pointer]
            entry.valid = True
            entry.region = region
            entry.read_mask = 0
            self.pointer = (self.pointer + 1) % REQUEST_FILTER_ENTRIES
            return True
        return not (drop_enabled and entry.read_mask >> quarter & 1)

    def quarter_read(self, region, quarter):
        entry = self.find(region)
        return entry is not None and bool(entry.read_mask >> quarter & 1)

    def set_quarter(self, region, quarter):
        entry = self.find(region)
        if entry is not None:
            entry.read_mask |= 1 << quarter

    def clear_quarter(self, region, quarter):
        entry = self.find(region)
        if entry is not None:
            entry.read_mask &= ~(1 << quarter)

    def state(self):
        return (self.pointer, tuple((entry.valid, entry.region, entry.read_mask) for entry in self.entries))


# install_filter

class InstallFilter:
    def __init__(self, depth):
        self.entries = [None] * depth
        self.pointer = 0

    def holds(self, address):
        return address in self.entries

    def insert(self, address):
        self.entries[self.pointer] = address
        self.pointer = (self.pointer + 1) % len(self.entries)

    def invalidate(self, address):
        self.entries = [None if entry == address else entry for entry in self.entries]


# tag_compare

def tag_compare(read_pc, words):
    hits = [None] * WAYS
    parity_errors = 0
    for way, word in enumerate(words):
        entry = unpack_table_entry(word)
        if not entry.parity_good:
            parity_errors += 1
            continue
        if entry.type == 0 or entry.tag != bits(read_pc, 38, 18):
            continue
        pc = (bits(read_pc, 47, 10) << 10) | (entry.offset << 2)
        target = (bits(read_pc, 47, 32) << 32) | (entry.target << 2)
        hits[way] = Branch(pc=pc, target=target, type=entry.type, counter=entry.counter)
    return hits, parity_errors


# staging_buffer

@dataclass
class SetRead:
    pc: int
    bank: int
    granted: int
    demand: bool
    words: list
    hits: list = None

    def compare_cycle(self):
        return self.granted + 3

    def staging_cycle(self):
        return self.granted + 4


@dataclass
class StagingBank:
    slots: list = field(default_factory=lambda: [None] * WAYS)
    in_flight: SetRead = None
    holds_read: SetRead = None

    def has_entries(self):
        return any(self.slots)

    def free(self):
        return self.in_flight is None and not self.has_entries()


class StagingBuffer:
    def __init__(self):
        self.banks = [StagingBank() for _ in range(STAGING_BANKS)]

    def empty(self):
        return all(bank.free() for bank in self.banks)

    def bank_for_demand_read(self):
        # only rule (1) applies when operations are applied one at a time
        for index, bank in enumerate(self.banks):
            if bank.free():
                return index
        raise AssertionError("demand read while the staging buffer is busy")

    def free_bank(self):
        for index, bank in enumerate(self.banks):
            if bank.free():
                return index
        return None

    def write(self, read, install_filter, filter_enabled):
        bank = self.banks[read.bank]
        other = self.banks[1 - read.bank]
        other_addresses = {branch_address(entry.pc) for entry in other.slots if entry}
        duplicates = 0
        for way, hit in enumerate(read.hits):
            if hit is None:
                continue
            address = branch_address(hit.pc)
            # the other-bank check (C2) can only fire when a new read overlaps a
            # bank still holding the same quarter, never between quiet operations
            if (filter_enabled and install_filter.holds(address)) or address in other_addresses:
                duplicates += 1
                continue
            bank.slots[way] = hit
        bank.in_flight = None
        bank.holds_read = read
        return duplicates


# install_picker

def install_picker(banks, l1_busy=0):
    def bank_order(index):
        read = banks[index].holds_read
        return (not read.demand, read.granted)

    occupied = sorted((index for index, bank in enumerate(banks) if bank.has_entries()), key=bank_order)
    candidates = [(index, slot) for index in occupied for slot in range(WAYS) if banks[index].slots[slot]]

    picks = []
    for index, slot in candidates:
        bank = first_level_bank(banks[index].slots[slot].pc)
        if l1_busy >> bank & 1:
            continue
        if picks and first_level_bank(banks[picks[0][0]].slots[picks[0][1]].pc) == bank:
            continue
        picks.append((index, slot))
        if len(picks) == 2:
            break
    return picks


# region_steering

class RegionSteering:
    def __init__(self):
        self.region = None
        self.pending = set()

    def start(self, region):
        self.region = region
        self.pending = set()

    def add_targets(self, hits, request_filter):
        for hit in hits:
            if hit is None or region_of(hit.target) != self.region:
                continue
            quarter = quarter_of(hit.target)
            if not request_filter.quarter_read(self.region, quarter):
                self.pending.add(quarter)

    def next_quarter(self, request_filter):
        for quarter in sorted(self.pending):
            if request_filter.quarter_read(self.region, quarter):
                self.pending.discard(quarter)
                continue
            return quarter
        return None


# writeback_queue

class WritebackQueue:
    def __init__(self):
        self.entries = deque()

    def offer(self, victim=None, resolved=None):
        if victim is not None:
            self.entries.append(("victim", victim))
        if resolved is not None:
            self.entries.append(("resolved", resolved))

    def drain(self):
        while self.entries:
            yield self.entries.popleft()


# block

class PombalBtbModel:
    def __init__(self, install_filter_depth=INSTALL_FILTER_DEPTH, steer_enable=True,
                 request_filter_enable=True, install_filter_enable=True,
                 single_target_read=True, filter_fill_order=(0, 1)):
        self.install_filter_depth = install_filter_depth
        self.steer_enable = steer_enable
        self.request_filter_enable = request_filter_enable
        self.install_filter_enable = install_filter_enable
        self.single_target_read = single_target_read
        self.filter_fill_order = filter_fill_order
        self.reset()

    def reset(self):
        self.way_array = WayArray()
        self.request_filter = RequestFilter()
        self.install_filter = InstallFilter(self.install_filter_depth)
        self.steering = RegionSteering()
        self.staging = StagingBuffer()
        self.writeback_queue = WritebackQueue()
        self.counts = {name: 0 for name in COUNTER_REGISTERS}
        self.last_beat_cycle = 0

    def count(self, name, amount=1):
        self.counts[name] += amount

    def counter_registers(self):
        return {name: value % (1 << COUNTER_WIDTH) for name, value in self.counts.items()}

    # request path

    def request(self, address):
        self.count("REQUESTS")
        region = region_of(address)
        quarter = quarter_of(address)
        if not self.request_filter.accept(region, quarter, self.request_filter_enable):
            self.count("REQUESTS_DROPPED")
            self.last_beat_cycle = 0
            return []
        beats = self.serve_region(region, quarter)
        self.last_beat_cycle = max((cycle for cycle, _, _ in beats), default=0)
        return [pack_install_entry(branch) for _, _, branch in beats]

    def grant_read(self, region, quarter, bank, cycle, demand):
        pc = (region << 12) | (quarter << 10)
        words = self.way_array.read(set_index(pc))
        read = SetRead(pc=pc, bank=bank, granted=cycle, demand=demand, words=words)
        self.staging.banks[bank].in_flight = read
        self.request_filter.set_quarter(region, quarter)
        self.count("SET_READS")
        return read

    def target_read_allowed(self):
        if not self.single_target_read:
            return True
        return not any(bank.in_flight is not None and not bank.in_flight.demand for bank in self.staging.banks)

    def serve_region(self, region, quarter):
        # cycles are counted from the edge that accepts the request
        self.steering.start(region)
        cycle = 1
        reads = [self.grant_read(region, quarter, self.staging.bank_for_demand_read(), cycle, True)]
        beats = []

        while True:
            cycle += 1
            if cycle > 400:
                raise AssertionError("request did not settle")

            # target-quarter grant, decided on the state at the start of the cycle
            grant = None
            if self.steer_enable and self.target_read_allowed():
                next_quarter = self.steering.next_quarter(self.request_filter)
                bank = self.staging.free_bank()
                if next_quarter is not None and bank is not None:
                    grant = (next_quarter, bank)

            # pick under l1_busy
            picks = install_picker(self.staging.banks)

            # tag compare and steering
            for read in reads:
                if read.compare_cycle() == cycle:
                    read.hits, parity_errors = tag_compare(read.pc, read.words)
                    self.count("PARITY_ERRORS", parity_errors)
                    if self.steer_enable:
                        self.steering.add_targets(read.hits, self.request_filter)

            # staging write
            for read in reads:
                if read.staging_cycle() == cycle:
                    duplicates = self.staging.write(read, self.install_filter, self.install_filter_enable)
                    self.count("DUPLICATES", duplicates)

            # end of cycle: picked entries leave, their addresses enter the installed-tag filter
            picked = []
            for lane, (index, slot) in enumerate(picks):
                branch = self.staging.banks[index].slots[slot]
                self.staging.banks[index].slots[slot] = None
                picked.append((lane, branch))
                beats.append((cycle + 1, lane, branch))
            self.count("INSTALLS", len(picked))
            for lane in self.filter_fill_order:
                for picked_lane, branch in picked:
                    if picked_lane == lane:
                        self.install_filter.insert(branch_address(branch.pc))

            if grant is not None:
                target_quarter, bank = grant
                self.steering.pending.discard(target_quarter)
                reads.append(self.grant_read(region, target_quarter, bank, cycle, False))

            pending = self.steering.next_quarter(self.request_filter) if self.steer_enable else None
            if self.staging.empty() and pending is None:
                return beats

    # write-back path

    def write_back(self, source, branch):
        index = set_index(branch.pc)
        self.way_array.write(index, way_hash(branch.pc), table_entry_of(branch))
        if not branch.storable():
            self.count("NOT_STORED")

        # both kinds clear the branch from the installed-tag filter and its quarter's bit; a
        # resolved branch that found its branch held there is a refresh
        address = branch_address(branch.pc)
        if source == "victim":
            self.count("VICTIMS")
        else:
            self.count("RESOLVED")
            if self.install_filter.holds(address):
                self.count("REFRESHES")
        self.install_filter.invalidate(address)
        self.request_filter.clear_quarter(region_of(branch.pc), quarter_of(branch.pc))

    # operations are applied to a quiet block, so a resolved branch never meets a read of its set
    # in flight or staged entries of its quarter, and the hold-off and discard at the head of the
    # queue have nothing to act on here
    def offer_writebacks(self, victim=None, resolved=None):
        self.writeback_queue.offer(victim, resolved)
        for source, branch in self.writeback_queue.drain():
            self.write_back(source, branch)
        return []

    def victim(self, word):
        return self.offer_writebacks(victim=unpack_writeback_entry(word))

    def resolved(self, word):
        return self.offer_writebacks(resolved=unpack_writeback_entry(word))

    def victim_and_resolved(self, victim_word, resolved_word):
        return self.offer_writebacks(victim=unpack_writeback_entry(victim_word),
                                     resolved=unpack_writeback_entry(resolved_word))

    def apply(self, kind, payload, resolved_payload=None):
        if kind == KIND_REQUEST:
            return self.request(bits(payload, 47, 0))
        if kind == KIND_VICTIM:
            return self.victim(bits(payload, 95, 0))
        if kind == KIND_RESOLVED:
            return self.resolved(bits(payload, 95, 0))
        if kind == KIND_VICTIM_AND_RESOLVED:
            return self.victim_and_resolved(bits(payload, 95, 0), bits(resolved_payload, 95, 0))
        raise ValueError(f"unknown operation kind {kind}")


# case replay

def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def replay(stimulus_words, model):
    results = []
    position = 0
    while position < len(stimulus_words):
        word = stimulus_words[position]
        kind = bits(word, 127, 124)
        if kind == KIND_END:
            break
        if kind == KIND_VICTIM_AND_RESOLVED:
            installs = model.apply(kind, word, stimulus_words[position + 1])
            position += 2
        else:
            installs = model.apply(kind, word)
            position += 1
        results.append(installs)
    return results


def main():
    parser = argparse.ArgumentParser(description="replay a case stimulus file through the reference model")
    parser.add_argument("stimulus")
    parser.add_argument("--depth", type=int, default=INSTALL_FILTER_DEPTH)
    arguments = parser.parse_args()

    model = PombalBtbModel(install_filter_depth=arguments.depth)
    results = replay(read_hex_words(arguments.stimulus), model)
    print(f"operations {len(results)}, install entries {sum(len(installs) for installs in results)}")
    for name, value in model.counter_registers().items():
        print(f"{name:16s} 0x{COUNTER_REGISTERS[name]:03X} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
