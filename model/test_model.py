import pathlib
import sys
import unittest
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from pombal_btb_model import (
    Branch,
    PombalBtbModel,
    pack_install_entry,
    pack_writeback_entry,
    parity,
    read_hex_words,
    replay,
    table_entry_of,
    unpack_install_entry,
    unpack_table_entry,
    unpack_writeback_entry,
    way_hash,
)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# region 0x40000, quarters at 0x000, 0x400, 0x800 and 0xC00 from this base
BASE = 0x0000_4000_0000


def installed(words):
    return sorted((entry.pc, entry.target, entry.type, entry.counter) for entry in map(unpack_install_entry, words))


class FormatTest(unittest.TestCase):
    def test_way_hash(self):
        pc = (0x1F << 34) | (0x81 << 26) | (0x13 << 18) | (0x2D << 2)
        self.assertEqual(way_hash(pc), 4)
        self.assertEqual(way_hash(pc | (0x1FF << 39) | (0xFF << 10) | 0x3), 4)
        self.assertEqual(way_hash(0xFF << 2), 3)
        self.assertEqual(way_hash(0), 0)
        self.assertEqual(way_hash(BASE + 0x010), 8)
        self.assertEqual(way_hash(BASE + 0x020), 0)
        self.assertEqual(way_hash(0x0004_8D14_F294), 2)

    def test_parity(self):
        self.assertEqual(parity(0), 0)
        self.assertEqual(parity(0b111), 1)
        self.assertEqual(parity((1 << 62) | 1), 0)
        self.assertEqual(parity(1 << 63), 0)

    def test_table_entry(self):
        branch = Branch(pc=0x0004_8D14_F294, target=0x0004_1234_5678, type=3, counter=2)
        word = table_entry_of(branch)
        self.assertEqual(word, 0xDD28_48D1_448D_159E)
        entry = unpack_table_entry(word)
        self.assertTrue(entry.parity_good)
        self.assertEqual((entry.counter, entry.type, entry.offset, entry.tag, entry.target),
                         (2, 3, 0xA5, 0x12345, 0x048D_159E))
        self.assertFalse(unpack_table_entry(word ^ (1 << 40)).parity_good)
        self.assertFalse(unpack_table_entry(word ^ (1 << 63)).parity_good)

    def test_unstorable_entries_write_zero(self):
        near = Branch(pc=0x0004_8D14_F294, target=0x0004_1234_5678, type=3, counter=2)
        self.assertEqual(table_entry_of(Branch(near.pc, 0x0005_1234_5678, 3, 2)), 0)
        self.assertEqual(table_entry_of(Branch(near.pc, near.target, 0, 2)), 0)

    def test_writeback_entry(self):
        branch = Branch(pc=0x0004_8D14_F294, target=0x0004_1234_5678, type=3, counter=2)
        word = pack_writeback_entry(branch)
        self.assertEqual(word, 0x4_8D14_F294_0010_48D1_59EE)
        self.assertEqual(unpack_writeback_entry(word), branch)

    def test_install_entry(self):
        branch = Branch(pc=0x0004_8D14_F294, target=0x0004_1234_5678, type=3, counter=2)
        self.assertEqual(pack_install_entry(branch), 0x4_8D14_F294_48D1_59EE)
        self.assertEqual(unpack_install_entry(0x4_8D14_F294_48D1_59EE), branch)
        self.assertEqual(pack_install_entry(Branch(BASE + 0x010, BASE + 0x404, 1, 1)), 0x4000_0011_0000_1015)


class ScenarioTest(unittest.TestCase):
    def setUp(self):
        self.model = PombalBtbModel()

    def resolved(self, pc, target, type, counter):
        self.model.resolved(pack_writeback_entry(Branch(pc, target, type, counter)))

    def victim(self, pc, target, type, counter):
        self.model.victim(pack_writeback_entry(Branch(pc, target, type, counter)))

    def request(self, address):
        return installed(self.model.request(address))

    def test_unread_quarter_of_recent_region(self):
        self.resolved(BASE + 0x010, BASE + 0x404, 1, 1)
        self.resolved(BASE + 0x420, 0x9000_0800, 1, 1)
        self.resolved(BASE + 0x830, BASE + 0x838, 2, 3)
        self.assertEqual(self.request(BASE + 0x000),
                         [(0x4000_0010, 0x4000_0404, 1, 1), (0x4000_0420, 0x9000_0800, 1, 1)])
        self.assertEqual(self.request(BASE + 0x800), [(0x4000_0830, 0x4000_0838, 2, 3)])
        self.assertEqual(self.request(BASE + 0x404), [])
        counters = self.model.counter_registers()
        self.assertEqual((counters["REQUESTS"], counters["REQUESTS_DROPPED"], counters["SET_READS"]), (3, 1, 3))

    def test_oldest_region_is_forgotten(self):
        for region in range(1, 17):
            self.request(region << 12)
        self.request((1 << 12) + 0x400)
        self.request(17 << 12)
        self.request(1 << 12)
        counters = self.model.counter_registers()
        self.assertEqual((counters["REQUESTS"], counters["REQUESTS_DROPPED"], counters["SET_READS"]), (19, 0, 19))
        self.request(2 << 12)
        self.request(17 << 12)
        self.assertEqual(self.model.counter_registers()["REQUESTS_DROPPED"], 1)

    def test_far_target_writes_type_zero(self):
        self.resolved(BASE + 0x010, BASE + 0x100, 1, 1)
        self.resolved(BASE + 0x020, BASE + 0x200, 2, 2)
        self.resolved(BASE + 0x010, 0x0001_4000_0100, 1, 1)
        self.assertEqual(self.model.way_array.words[0][8], 0)
        self.assertEqual(self.request(BASE), [(0x4000_0020, 0x4000_0200, 2, 2)])
        self.victim(BASE + 0x020, BASE + 0x200, 0, 2)
        self.assertEqual(self.model.way_array.words[0][0], 0)
        self.assertEqual(self.request(BASE), [])
        counters = self.model.counter_registers()
        self.assertEqual((counters["NOT_STORED"], counters["SET_READS"], counters["REQUESTS_DROPPED"]), (2, 2, 0))

    def test_victim_of_installed_branch(self):
        self.resolved(BASE + 0x010, BASE + 0x100, 1, 1)
        self.resolved(BASE + 0x020, BASE + 0x104, 1, 0)
        self.assertEqual(self.request(BASE), [(0x4000_0010, 0x4000_0100, 1, 1), (0x4000_0020, 0x4000_0104, 1, 0)])
        self.victim(BASE + 0x010, BASE + 0x100, 1, 3)
        self.assertEqual(self.request(BASE), [(0x4000_0010, 0x4000_0100, 1, 3)])
        self.assertEqual(self.request(BASE), [])
        counters = self.model.counter_registers()
        self.assertEqual((counters["DUPLICATES"], counters["VICTIMS"], counters["REQUESTS_DROPPED"]), (1, 1, 1))

    def test_resolved_branch_after_its_quarter_was_read(self):
        self.resolved(BASE + 0x010, 0x9000_0000, 1, 1)
        self.assertEqual(self.request(BASE), [(0x4000_0010, 0x9000_0000, 1, 1)])
        self.resolved(BASE + 0x040, 0x9000_0040, 3, 2)
        self.assertEqual(self.request(BASE), [(0x4000_0040, 0x9000_0040, 3, 2)])
        self.resolved(BASE + 0x010, 0x9000_0000, 1, 0)
        self.assertEqual(self.request(BASE), [(0x4000_0010, 0x9000_0000, 1, 0)])
        self.assertEqual(self.request(BASE), [])
        counters = self.model.counter_registers()
        self.assertEqual((counters["DUPLICATES"], counters["REQUESTS_DROPPED"], counters["SET_READS"]), (2, 1, 3))
        self.assertEqual(counters["REFRESHES"], 1)

    def test_resolved_branch_refreshes_an_installed_branch(self):
        self.resolved(BASE + 0x010, 0x9000_0000, 1, 1)
        self.resolved(BASE + 0x020, 0x9000_0020, 2, 2)
        self.assertEqual(self.request(BASE), [(0x4000_0010, 0x9000_0000, 1, 1), (0x4000_0020, 0x9000_0020, 2, 2)])
        self.assertEqual(self.request(BASE), [])
        self.resolved(BASE + 0x010, 0x9000_0100, 3, 0)
        self.assertEqual(self.model.counter_registers()["REFRESHES"], 1)
        self.assertFalse(self.model.install_filter.holds((BASE + 0x010) >> 2))
        self.assertTrue(self.model.install_filter.holds((BASE + 0x020) >> 2))
        self.assertEqual(self.request(BASE), [(0x4000_0010, 0x9000_0100, 3, 0)])
        self.assertEqual(self.request(BASE), [])

        # not held: written and clearing the bit, but no refresh
        self.resolved(BASE + 0x030, 0x9000_0030, 1, 3)
        self.assertEqual(self.model.counter_registers()["REFRESHES"], 1)
        self.assertEqual(self.request(BASE), [(0x4000_0030, 0x9000_0030, 1, 3)])

        # not storable: a refresh that empties the way
        self.resolved(BASE + 0x020, 0x0001_9000_0020, 2, 2)
        self.assertEqual(self.request(BASE), [])
        counters = self.model.counter_registers()
        self.assertEqual((counters["REFRESHES"], counters["NOT_STORED"], counters["RESOLVED"]), (2, 1, 5))
        self.assertEqual((counters["REQUESTS"], counters["REQUESTS_DROPPED"], counters["DUPLICATES"]), (6, 2, 5))

        # the victim removes the branch first, so the resolved branch taken with it is no refresh
        self.model.victim_and_resolved(pack_writeback_entry(Branch(BASE + 0x030, 0x9000_0030, 1, 2)),
                                       pack_writeback_entry(Branch(BASE + 0x030, 0x9000_0034, 2, 1)))
        self.assertEqual(self.model.counter_registers()["REFRESHES"], 2)
        self.assertEqual(self.request(BASE), [(0x4000_0030, 0x9000_0034, 2, 1)])

    def test_refresh_counter_wraps_and_resets(self):
        self.resolved(BASE + 0x010, 0x9000_0000, 1, 1)
        self.request(BASE)
        self.model.counts["REFRESHES"] = 0xFFFF_FFFF
        self.resolved(BASE + 0x010, 0x9000_0004, 1, 2)
        self.assertEqual(self.model.counter_registers()["REFRESHES"], 0)
        self.request(BASE)
        self.resolved(BASE + 0x010, 0x9000_0008, 1, 3)
        self.assertEqual(self.model.counter_registers()["REFRESHES"], 1)
        self.model.reset()
        self.assertEqual(self.model.counter_registers()["REFRESHES"], 0)

    def test_bad_parity_is_no_hit(self):
        self.resolved(BASE + 0x010, BASE + 0x100, 1, 1)
        self.resolved(BASE + 0x020, BASE + 0x200, 2, 2)
        self.assertEqual(self.model.way_array.words[0][8], 0x2820_0400_1000_0040)
        self.model.way_array.write(0, 8, 0x2820_0400_1000_0041)
        self.model.way_array.write(0, 5, 0x8000_0000_0000_0000)
        self.assertEqual(self.request(BASE), [(0x4000_0020, 0x4000_0200, 2, 2)])
        self.assertEqual(self.model.counter_registers()["PARITY_ERRORS"], 2)

    def test_victim_and_resolved_in_one_cycle(self):
        self.resolved(BASE + 0x010, BASE + 0x100, 1, 0)
        self.assertEqual(self.request(BASE), [(0x4000_0010, 0x4000_0100, 1, 0)])
        self.model.victim_and_resolved(pack_writeback_entry(Branch(BASE + 0x010, BASE + 0x200, 1, 1)),
                                       pack_writeback_entry(Branch(BASE + 0x010, BASE + 0x300, 2, 2)))
        self.assertEqual(self.request(BASE), [(0x4000_0010, 0x4000_0300, 2, 2)])
        self.resolved(BASE + 0x010, BASE + 0x304, 3, 3)
        self.victim(BASE + 0x010, BASE + 0x308, 1, 1)
        self.assertEqual(self.request(BASE), [(0x4000_0010, 0x4000_0308, 1, 1)])
        counters = self.model.counter_registers()
        self.assertEqual((counters["VICTIMS"], counters["RESOLVED"]), (2, 3))


class CaseFileTest(unittest.TestCase):
    def test_case_files_match_the_model(self):
        stimulus_files = sorted(CASES.glob("*.stim.hex"))
        self.assertTrue(stimulus_files, f"no case files in {CASES}")
        for stimulus_file in stimulus_files:
            with self.subTest(case=stimulus_file.name):
                expect_file = stimulus_file.with_name(stimulus_file.name.replace(".stim.", ".expect."))
                for path in (stimulus_file, expect_file):
                    for line in path.read_text().splitlines():
                        if not line.startswith("//"):
                            self.assertRegex(line, r"^[0-9a-f]{32}$")

                results = replay(read_hex_words(stimulus_file), PombalBtbModel())
                expected = read_hex_words(expect_file)
                position = 0
                for installs in results:
                    header = expected[position]
                    self.assertEqual(header >> 124, 0xF)
                    count = header & 0xFFFF
                    self.assertEqual(Counter(expected[position + 1:position + 1 + count]), Counter(installs))
                    position += 1 + count
                self.assertEqual(position, len(expected))


if __name__ == "__main__":
    unittest.main()
