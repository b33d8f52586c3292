#!/usr/bin/env python3
# ============================================================================
# test_noc_model.py  Unit tests of the reference model
# ============================================================================

import pathlib
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import noc_model as model  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
BENCH_DATA = REPOSITORY / "tests" / "cases" / "bench"


class Routing(unittest.TestCase):

    def test_south_row(self):
        self.assertEqual(model.path(0, 7), [(0, model.EAST), (1, model.EAST), (2, model.EAST),
                                            (3, model.NORTH), (7, model.LOCAL)])
        self.assertEqual(model.path(2, 1), [(2, model.WEST), (1, model.LOCAL)])

    def test_mirrored_row_reaches_south_through_its_north_port(self):
        self.assertEqual(model.path(4, 0), [(4, model.NORTH), (0, model.LOCAL)])
        self.assertEqual(model.path(7, 0), [(7, model.WEST), (6, model.WEST), (5, model.WEST),
                                            (4, model.NORTH), (0, model.LOCAL)])
        self.assertEqual(model.path(0, 4), [(0, model.NORTH), (4, model.LOCAL)])

    def test_south_ports_are_never_used(self):
        for source in range(model.ROUTERS):
            for destination in range(model.ROUTERS):
                ports = [port for _, port in model.path(source, destination)]
                self.assertNotIn(model.SOUTH, ports)

    def test_north_ports_face_each_other(self):
        for column in range(model.COLUMNS):
            self.assertEqual(model.facing_port(column, model.NORTH), model.NORTH)
            self.assertEqual(model.facing_port(column + 4, model.NORTH), model.NORTH)
        self.assertEqual(model.facing_port(1, model.EAST), model.WEST)

    def test_hop_count_is_manhattan_distance_plus_one(self):
        for source in range(model.ROUTERS):
            for destination in range(model.ROUTERS):
                sx, sy = model.position(source)
                dx, dy = model.position(destination)
                self.assertEqual(model.hop_count(source, destination), abs(sx - dx) + abs(sy - dy) + 1)

    def test_latency(self):
        self.assertEqual(model.latency(3, 3), 6)
        self.assertEqual(model.latency(0, 7), 18)
        self.assertEqual(model.DISPLAY_LATENCY, 5)


class Delivery(unittest.TestCase):

    def test_order_per_source_vc_destination(self):
        packets = model.uniform_packets(7, set(range(model.ROUTERS)), 50)
        received = model.deliver(packets)
        for (source, vc, destination), listed in received.items():
            sent = [p for p in packets[source] if p.vc == vc and p.destination == destination]
            self.assertEqual(listed, sent)

    def test_every_flit_leaves_one_local_output(self):
        packets = model.uniform_packets(8, {1, 6}, 30)
        counts = model.port_counts(packets)
        sent = sum(p.length for listed in packets.values() for p in listed)
        self.assertEqual(sum(counts[r][model.LOCAL] for r in range(model.ROUTERS)), sent)

    def test_events_of_isolated_packets(self):
        self.assertEqual(model.packet_events(0, 0, 1), ([1] + [0] * 7, [3] + [0] * 7))
        self.assertEqual(model.packet_events(0, 1, 0), ([0] * 8, [3, 5] + [0] * 6))


class Registers(unittest.TestCase):

    def test_reset_values(self):
        registers = model.RegisterFile()
        self.assertEqual(registers.read(0x000), (0x1, model.OKAY))
        self.assertEqual(registers.read(0x704), (0x4, model.OKAY))
        self.assertEqual(registers.read(0x308), (0x0005_0000, model.OKAY))
        self.assertEqual(registers.read(0x528), (0, model.OKAY))
        self.assertEqual(registers.read(0x800), (0, model.OKAY))

    def test_strobes_and_unused_bits(self):
        registers = model.RegisterFile()
        self.assertEqual(registers.write(0x208, 0xFFFF_FFFF, 0b1000), model.OKAY)
        self.assertEqual(registers.read(0x208)[0], 0x0105_0000)
        registers.write(0x204, 0xABCD_EF3A, 0b0001)
        self.assertEqual(registers.read(0x204)[0], 0xA)

    def test_counter_clear_ignores_data(self):
        registers = model.RegisterFile()
        registers.count(2, 0x14, 9)
        registers.write(0x214, 0x1234, 0b0000)
        self.assertEqual(registers.read(0x214)[0], 9)
        registers.write(0x214, 0x1234, 0b0100)
        self.assertEqual(registers.read(0x214)[0], 0)

    def test_counters_during_core_reset(self):
        registers = model.RegisterFile()
        registers.count(1, 0x20, 5)
        registers.reset_core(True)
        self.assertEqual(registers.read(0x120), (0, model.SLVERR))
        self.assertEqual(registers.write(0x120, 0, 0xF), model.SLVERR)
        self.assertEqual(registers.read(0x800), (1, model.OKAY))
        self.assertEqual(registers.write(0x104, 7, 0xF), model.OKAY)
        registers.reset_core(False)
        self.assertEqual(registers.read(0x120), (0, model.OKAY))
        self.assertEqual(registers.read(0x104), (7, model.OKAY))

    def test_unmapped_and_unaligned(self):
        registers = model.RegisterFile()
        self.assertEqual(registers.read(0x00C), (0, model.SLVERR))
        self.assertEqual(registers.write(0x804, 1, 0xF), model.SLVERR)
        self.assertEqual(registers.read(0x30A), (0x0005_0000, model.OKAY))
        self.assertEqual(registers.write(0x800, 1, 0xF), model.OKAY)
        self.assertEqual(registers.read(0x800), (0, model.OKAY))

    def test_axi_reset_restores_configuration(self):
        registers = model.RegisterFile()
        registers.write(0x600, 0, 0xF)
        registers.count(6, 0x28, 3)
        registers.reset_axi()
        self.assertEqual(registers.read(0x600)[0], 1)
        self.assertEqual(registers.read(0x628)[0], 3)

    def test_write_goes_before_read_in_one_cycle(self):
        registers = model.RegisterFile()
        registers.count(0, 0x24, 4)
        self.assertEqual(registers.write_and_read(0x024, 0, 0x1, 0x024), (model.OKAY, (0, model.OKAY)))
        self.assertEqual(registers.write_and_read(0x004, 9, 0xF, 0x004), (model.OKAY, (9, model.OKAY)))


class BenchData(unittest.TestCase):

    def test_committed_data_agrees_with_model(self):
        self.assertEqual(model.check_bench_files(BENCH_DATA), [])

    def test_planted_bad_entry_is_found(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = pathlib.Path(scratch) / "bench"
            shutil.copytree(BENCH_DATA, copy)
            lines = (copy / "paths.hex").read_text().splitlines()
            lines[9] = "0015"
            (copy / "paths.hex").write_text("\n".join(lines) + "\n")
            problems = model.check_bench_files(copy)
            self.assertEqual(len(problems), 1)
            self.assertIn("paths.hex:10", problems[0])


if __name__ == "__main__":
    unittest.main()
