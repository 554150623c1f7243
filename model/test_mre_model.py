import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mre_model as model


def build(lists):
    group_table = [0] * model.GROUPS
    node_table = [0] * model.NODES
    position = 0
    for group, ports in lists.items():
        entries = [model.pack_entry(port, 0x100 + port) for port in ports]
        if len(entries) % 2:
            entries.append(0)
        count = len(entries) // 2
        group_table[group] = model.pack_group_entry(1, position)
        for k in range(count):
            last = k == count - 1
            next_node = 0 if last else position + k + 1
            node_table[position + k] = model.pack_node(entries[2 * k], entries[2 * k + 1], next_node, last)
        position += count
    return group_table, node_table


def ports_of(released):
    return [port for port in range(model.PORTS) if released[port]]


class FunctionTest(unittest.TestCase):

    def test_copy_fields(self):
        group_table, node_table = build({3: [9]})
        descriptor = model.pack_descriptor(0x2ABCDE, 3, tc=5)
        released, _ = model.reference(group_table, node_table, [descriptor])
        self.assertEqual(released[9], [model.pack_copy(0x2ABCDE, 0x109, 9, 5)])
        self.assertEqual(model.unpack_copy(released[9][0]), (0x2ABCDE, 0x109, 9, 5))

    def test_prune(self):
        group_table, node_table = build({1: [4, 20, 41]})
        pruned = model.pack_descriptor(1, 1, prune_en=1, prune_port=20)
        kept = model.pack_descriptor(2, 1, prune_en=0, prune_port=20)
        released, flags = model.reference(group_table, node_table, [pruned, kept])
        self.assertEqual([model.unpack_copy(copy)[0] for copy in released[20]], [2])
        self.assertEqual(len(released[4]), 2)
        self.assertEqual(flags, {"duplicate_port": False, "walk_limit": False})

    def test_invalid_entry(self):
        group_table, node_table = build({0: [7]})
        node_table[0] = model.pack_node(model.pack_entry(7, 1, valid=0), model.pack_entry(8, 2), 0, 1)
        released, _ = model.reference(group_table, node_table, [model.pack_descriptor(1, 0)])
        self.assertEqual(ports_of(released), [8])

    def test_duplicate(self):
        group_table, node_table = build({2: [5, 5, 6]})
        released, flags = model.reference(group_table, node_table, [model.pack_descriptor(1, 2)])
        self.assertEqual(len(released[5]), 1)
        self.assertEqual(model.unpack_copy(released[5][0])[1], 0x105)
        self.assertEqual(len(released[6]), 1)
        self.assertTrue(flags["duplicate_port"])
        self.assertFalse(flags["walk_limit"])

    def test_looped_list(self):
        group_table, node_table = build({0: [10, 11]})
        node_table[0] = model.pack_node(model.pack_entry(10, 1), model.pack_entry(11, 2), 0, 0)
        slots, duplicate, walk_limit = model.walk(group_table, node_table, model.pack_descriptor(1, 0))
        self.assertEqual(len(slots), 2 * model.WALK_LIMIT)
        self.assertTrue(walk_limit)
        self.assertTrue(duplicate)

    def test_walk_limit_boundary(self):
        group_table, node_table = build({})
        for group, length in ((0, 32), (1, 33)):
            base = group * 64
            group_table[group] = model.pack_group_entry(1, base)
            for k in range(length):
                entry = model.pack_entry(k, k)
                last = k == length - 1
                node_table[base + k] = model.pack_node(entry, 0, base + k + 1, last)
        released, flags = model.reference(group_table, node_table, [model.pack_descriptor(1, 0)])
        self.assertEqual(ports_of(released), list(range(32)))
        self.assertFalse(flags["walk_limit"])
        released, flags = model.reference(group_table, node_table, [model.pack_descriptor(1, 1)])
        self.assertEqual(ports_of(released), list(range(32)))
        self.assertTrue(flags["walk_limit"])

    def test_empty_group(self):
        group_table, node_table = build({5: [1, 2]})
        group_table[6] = model.pack_group_entry(0, 0)
        descriptors = [model.pack_descriptor(1, 6), model.pack_descriptor(2, 5)]
        released, flags = model.reference(group_table, node_table, descriptors)
        self.assertEqual(ports_of(released), [1, 2])
        self.assertEqual([model.unpack_copy(copy)[0] for copy in released[1]], [2])
        self.assertEqual(flags, {"duplicate_port": False, "walk_limit": False})

    def test_rewrite_gives_one_list_whole(self):
        group_table, node_table = build({5: [1, 2, 3], 9: [40, 41]})
        new_entry = group_table[9]
        outcomes = model.rewrite_outcomes(group_table, node_table, model.pack_descriptor(7, 5), 5, new_entry)
        ports = [[slot[0] for slot in slots if slot is not None] for slots, _, _ in outcomes]
        self.assertEqual(ports, [[1, 2, 3], [40, 41]])

    def test_end_flag(self):
        group_table, node_table = build({0: [1, 2, 3, 4], 1: [50, 51]})
        node_table[1] = node_table[1] | 2 << 48
        released, _ = model.reference(group_table, node_table, [model.pack_descriptor(1, 0)])
        self.assertEqual(ports_of(released), [1, 2, 3, 4])

    def test_order_across_packets(self):
        group_table, node_table = build({0: [3, 9], 1: [9, 12]})
        descriptors = [model.pack_descriptor(handle, group) for handle, group in ((7, 1), (8, 0), (9, 1))]
        released, _ = model.reference(group_table, node_table, descriptors)
        self.assertEqual([model.unpack_copy(copy)[0] for copy in released[9]], [7, 8, 9])
        self.assertEqual([model.unpack_copy(copy)[0] for copy in released[3]], [8])


class PipelineTest(unittest.TestCase):

    def run_model(self, **options):
        group_table, node_table, descriptors = model.sustained_workload(3)
        pipeline = model.ThroughputModel(group_table, node_table, descriptors, **options)
        pipeline.run(4000)
        return pipeline, group_table, node_table

    def test_limit_and_order(self):
        for allocator in ("islip", "wavefront"):
            with self.subTest(allocator=allocator):
                pipeline, group_table, node_table = self.run_model(queue_depth=3, allocator=allocator)
                self.assertLessEqual(pipeline.max_in_flight, model.IN_FLIGHT_LIMIT)
                self.assertLessEqual(pipeline.max_fifo, model.DESCRIPTOR_FIFO)
                expected, _ = model.reference(group_table, node_table, pipeline.accepted)
                for port in range(model.PORTS):
                    sequence = [seq for seq, _ in pipeline.released[port]]
                    self.assertEqual(sequence, sorted(sequence))
                    copies = [copy for _, copy in pipeline.released[port]]
                    self.assertGreater(len(copies), 100)
                    self.assertEqual(copies, expected[port][:len(copies)])

    def test_notice_overtaking_detected(self):
        with self.assertRaises(model.PipelineError):
            self.run_model(queue_depth=4, notice_stages=-2)


class WavefrontTest(unittest.TestCase):

    def random_requests(self, generator):
        density = generator.choice((0.1, 0.25, 0.5, 0.75, 1.0))
        return [[generator.random() < density for _ in range(model.PARTITIONS)] for _ in range(model.PARTITIONS)]

    def test_maximal_and_single(self):
        generator = random.Random(5)
        for _ in range(3000):
            requests = self.random_requests(generator)
            priority = generator.randrange(model.PARTITIONS)
            matches = model.wavefront_match(requests, priority)
            sources = [source for source, _ in matches]
            destinations = [destination for _, destination in matches]
            self.assertEqual(len(set(sources)), len(sources))
            self.assertEqual(len(set(destinations)), len(destinations))
            for source, destination in matches:
                self.assertTrue(requests[source][destination])
            for source in range(model.PARTITIONS):
                for destination in range(model.PARTITIONS):
                    left = requests[source][destination] and source not in sources and destination not in destinations
                    self.assertFalse(left, "request %d to %d left unmatched" % (source, destination))

    def test_priority_diagonal_wins(self):
        generator = random.Random(6)
        for _ in range(1000):
            requests = self.random_requests(generator)
            priority = generator.randrange(model.PARTITIONS)
            matches = model.wavefront_match(requests, priority)
            for source in range(model.PARTITIONS):
                destination = (source + priority) % model.PARTITIONS
                if requests[source][destination]:
                    self.assertIn((source, destination), matches)


if __name__ == "__main__":
    unittest.main()
