import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mre_model as model
from gen_cases import Packet, internet_checksum, ipv4, ipv6, pseudo_header, udp_checksum


def engine_with_stream(family, stream=0x005, **fields):
    engine = model.Engine()
    engine.relay[0] = model.RelayEntry(ipv6('2001:db8:100::10') if family else ipv4('198.51.100.10'), True, family)
    engine.relay[1] = model.RelayEntry(ipv6('2001:db8:100::20') if family else ipv4('198.51.100.20'), True, family)
    engine.addresses[1] = ipv6('2001:db8:a::1') if family else ipv4('203.0.113.1')
    engine.addresses[2] = ipv6('2001:db8:b::2') if family else ipv4('192.0.2.2')
    context = model.Context(ssrc=0x11223344, remote_port=16384, peer_port=5004, egress_port=30002,
                            remote_pointer=1, peer_pointer=2, egress_relay=1, enabled=True, ipv6=family)
    for name, value in fields.items():
        setattr(context, name, value)
    engine.contexts[stream] = context.value()
    key = 30000
    engine.key_banks[0][model.key_rows(key)[0]] = model.key_way(key, stream)
    return engine


def packet_for(engine, family, **fields):
    values = dict(ipv6=family, source=engine.addresses[1], destination=engine.relay[0].address,
                  source_port=16384, destination_port=30000, sequence=10, timestamp=1000, ssrc=0x11223344)
    values.update(fields)
    return Packet(**values)


def run(engine, packet, arrival=0):
    frame = packet.frame()
    return engine.header(frame[:64].ljust(64, b'\0'), len(frame), arrival)


class Crc32c(unittest.TestCase):
    def test_check_values(self):
        self.assertEqual(model.crc32c(b'123456789'), 0xE3069283)
        self.assertEqual(model.crc32c(b''), 0)
        self.assertEqual(model.key_hash(0x51234), 0x422D548D)
        self.assertEqual(model.key_rows(0x51234), (0x8D, 0x54))


class Checksums(unittest.TestCase):
    def test_incremental_matches_recomputation(self):
        rng = random.Random(7)
        for number in range(2000):
            family = bool(number & 1)
            engine = model.Engine()
            address_bits = 128 if family else 32
            engine.relay[0] = model.RelayEntry(rng.getrandbits(address_bits), True, family)
            engine.relay[3] = model.RelayEntry(rng.getrandbits(address_bits), True, family)
            source = rng.getrandbits(address_bits)
            engine.addresses[9] = source
            engine.addresses[200] = rng.getrandbits(address_bits)
            context = model.Context(ssrc=rng.getrandbits(32), remote_port=rng.getrandbits(16),
                                    peer_port=rng.getrandbits(16), egress_port=rng.getrandbits(16),
                                    remote_pointer=9, peer_pointer=200, egress_relay=3, enabled=True,
                                    ipv6=family)
            engine.contexts[0x123] = context.value()
            port = rng.getrandbits(16)
            key = port
            engine.key_banks[1][model.key_rows(key)[1]] = model.key_way(key, 0x123)
            engine.statistics[0x123] = model.StatisticsRow(highest=99, seen=True, bad=model.BAD_SEQUENCE_RESET)
            packet = Packet(family, source, engine.relay[0].address, context.remote_port, port, 100,
                            rng.getrandbits(32), context.ssrc, payload=rng.randbytes(rng.randrange(0, 300)),
                            ihl=rng.randrange(5, 12), identification=rng.getrandbits(16),
                            ttl=rng.randrange(256))
            frame = packet.frame()
            if family and int.from_bytes(frame[46:48], 'big') == 0:
                continue
            result = run(engine, packet)
            self.assertEqual(result.reason, model.FORWARDED)

            rewritten = bytearray(result.tdata[:len(frame)] + frame[64:])
            offset = 40 if family else 4 * packet.ihl
            if not family:
                header = bytearray(rewritten[:offset])
                header[10:12] = bytes(2)
                self.assertEqual(int.from_bytes(rewritten[10:12], 'big'), internet_checksum(bytes(header)))
                new_source = int.from_bytes(rewritten[12:16], 'big')
                new_destination = int.from_bytes(rewritten[16:20], 'big')
            else:
                new_source = int.from_bytes(rewritten[8:24], 'big')
                new_destination = int.from_bytes(rewritten[24:40], 'big')
            udp = bytearray(rewritten[offset:])
            udp[6:8] = bytes(2)
            self.assertEqual(int.from_bytes(rewritten[offset + 6:offset + 8], 'big'),
                             udp_checksum(family, new_source, new_destination, bytes(udp)))

    def test_fold_and_formula(self):
        self.assertEqual(model.fold(0x2FFFD), 0xFFFF)
        self.assertEqual(model.fold(0x1FFFF), 0x1)
        # RFC 1624 section 4 example: checksum 0xDD2F, word 0x5555 becomes 0x3285
        self.assertEqual(model.update_checksum(0xDD2F, [0x5555], [0x3285]), 0x0000)

    def test_computed_zero_sent_as_ffff(self):
        for family in (False, True):
            engine = engine_with_stream(family)
            engine.statistics[0x005] = model.StatisticsRow(highest=9, seen=True, bad=model.BAD_SEQUENCE_RESET)
            offset = 40 if family else 20
            trial = run(engine, packet_for(engine, family))
            udp = bytearray(trial.tdata[offset:offset + 8]) + packet_for(engine, family).frame()[offset + 8:]
            udp[6:8] = bytes(2)
            source = int.from_bytes(trial.tdata[8:24] if family else trial.tdata[12:16], 'big')
            destination = int.from_bytes(trial.tdata[24:40] if family else trial.tdata[16:20], 'big')
            total = model.fold(sum(model.words16(pseudo_header(family, source, destination, len(udp)) + udp)))
            payload = ((model.MASK16 - total) % model.MASK16).to_bytes(2, 'big') + bytes(158)

            engine.statistics[0x005] = model.StatisticsRow(highest=9, seen=True, bad=model.BAD_SEQUENCE_RESET)
            result = run(engine, packet_for(engine, family, payload=payload))
            self.assertEqual(result.reason, model.FORWARDED)
            self.assertEqual(result.tdata[offset + 6:offset + 8], b'\xff\xff')

    def test_zero_udp_checksum(self):
        engine = engine_with_stream(False)
        engine.statistics[0x005] = model.StatisticsRow(highest=9, seen=True, bad=model.BAD_SEQUENCE_RESET)
        result = run(engine, packet_for(engine, False, udp_checksum=0))
        self.assertEqual(result.reason, model.FORWARDED)
        self.assertEqual(result.tdata[26:28], bytes(2))

        engine = engine_with_stream(True)
        packet = packet_for(engine, True, udp_checksum=0)
        result = run(engine, packet)
        self.assertEqual((result.verdict, result.reason), (model.PUNT, model.ZERO_CHECKSUM_V6))
        self.assertEqual(result.tdata, packet.frame()[:64])


class Sequence(unittest.TestCase):
    def sequence(self, row, numbers):
        return [row.check_sequence(number)[0] for number in numbers]

    def test_new_source_and_probation(self):
        row = model.StatisticsRow()
        self.assertEqual(self.sequence(row, [100, 101, 102]), [False, True, True])
        self.assertEqual((row.base, row.highest, row.received, row.drops), (101, 102, 2, 1))

        row = model.StatisticsRow()
        self.assertEqual(self.sequence(row, [100, 105, 106]), [False, False, True])
        self.assertEqual((row.base, row.probation, row.received), (106, 0, 1))

    def test_wrap(self):
        row = model.StatisticsRow()
        self.assertEqual(self.sequence(row, [65533, 65534, 65535, 0, 1]), [False] + [True] * 4)
        self.assertEqual((row.cycles, row.highest, row.received), (1, 1, 4))

    def test_jump_and_restart(self):
        row = model.StatisticsRow()
        self.sequence(row, [199, 200])
        self.assertEqual(self.sequence(row, [200 + 2999]), [True])
        self.assertEqual(row.check_sequence(3199 + 3000), (False, False, False))
        self.assertEqual(row.bad, 6200)
        self.assertEqual(row.check_sequence(6200), (True, False, True))
        self.assertEqual((row.base, row.highest, row.received, row.cycles), (6200, 6200, 1, 0))

    def test_misorder_and_duplicate(self):
        row = model.StatisticsRow()
        self.sequence(row, [299, 300])
        self.assertEqual(self.sequence(row, [300, 250, 200]), [True, True, False])
        self.assertEqual((row.highest, row.received, row.bad), (300, 3, 201))


class Jitter(unittest.TestCase):
    def test_scaled_estimate(self):
        engine = engine_with_stream(False)
        arrival_clock = 0
        stamps = [1000 + 160 * number + (40 if number % 2 else 0) for number in range(400)]
        for number, stamp in enumerate(stamps):
            run(engine, packet_for(engine, False, sequence=10 + number, timestamp=stamp))
        row = engine.statistics[0x005]

        expected = 0
        for previous, current in zip(stamps, stamps[1:]):
            difference = abs((arrival_clock - current) - (arrival_clock - previous))
            expected += (difference - expected) / 16
        self.assertLessEqual(abs(row.jitter / 16 - expected), 1)
        self.assertEqual((row.received, row.timestamp), (399, stamps[-1]))

    def test_first_packet_loads_only(self):
        engine = engine_with_stream(False)
        result = run(engine, packet_for(engine, False, sequence=0, timestamp=5000))
        self.assertEqual(result.reason, model.PROBATION)
        row = engine.statistics[0x005]
        self.assertEqual((row.jitter, row.transit, row.highest, row.cycles), (0, -5000 & model.MASK32, 0, 0))

    def test_power_of_two_clock_is_exact(self):
        engine = engine_with_stream(False, clock=5)
        engine.write_increment(5, 1 << 28)
        for number in range(20):
            arrival = 48 * number + 3
            run(engine, packet_for(engine, False, sequence=number, timestamp=3 * number + number % 3), arrival)
        row = engine.statistics[0x005]
        self.assertTrue(row.jitter_known)
        self.assertNotEqual(row.known() >> 128 & model.MASK32, model.MASK32)
        run(engine, packet_for(engine, False, sequence=20, timestamp=60), 48 * 20 + 4)
        self.assertFalse(engine.statistics[0x005].jitter_known)


class Relay(unittest.TestCase):
    def test_lowest_valid_entry_of_the_family(self):
        engine = model.Engine()
        address = ipv4('198.51.100.10')
        engine.relay[0] = model.RelayEntry(address, False, False)
        engine.relay[1] = model.RelayEntry((0xFFFF << 32) | address, True, True)
        engine.relay[2] = model.RelayEntry((0xABCD << 96) | address, True, False)
        engine.relay[3] = model.RelayEntry(address, True, False)
        self.assertEqual(engine.cam_lookup(False, address), 2)
        self.assertEqual(engine.cam_lookup(True, (0xFFFF << 32) | address), 1)
        self.assertIsNone(engine.cam_lookup(True, address))
        engine.relay[2].valid = False
        self.assertEqual(engine.cam_lookup(False, address), 3)

    def test_entries_from_the_depth_up(self):
        engine = model.Engine()
        self.assertEqual(engine.read(model.REGISTER_CONFIGURATION), (model.CAM_DEPTH, model.MASK32))
        last = model.REGISTER_RELAY + model.RELAY_STRIDE * (model.CAM_DEPTH - 1)
        engine.write(last, 0x0A000001)
        engine.write(last + 0x10, 1)
        for entry in range(model.CAM_DEPTH, 16):
            base = model.REGISTER_RELAY + model.RELAY_STRIDE * entry
            for offset in (0x0, 0x4, 0x8, 0xC, 0x10):
                engine.write(base + offset, model.MASK32)
                self.assertEqual(engine.read(base + offset), (0, model.MASK32))
        self.assertEqual(engine.read(last), (0x0A000001, model.MASK32))
        self.assertEqual(engine.read(last + 0x10), (1, model.MASK32))
        self.assertIsNone(engine.cam_lookup(False, model.MASK32))
        self.assertEqual(engine.cam_lookup(False, 0x0A000001), model.CAM_DEPTH - 1)


class Latch(unittest.TestCase):
    def test_paired_latch_and_keep(self):
        engine = engine_with_stream(False, latch_allowed=True, paired=True)
        peer = model.Context(peer_port=16384)
        engine.contexts[0x205] = peer.value()
        result = run(engine, packet_for(engine, False, source_port=40000))
        self.assertTrue(result.latched)
        self.assertEqual(model.Context.from_value(engine.contexts[0x205]).peer_port, 40000)

        engine.load_staging(peer.value(), (1 << 128) - 1, 4)
        engine.write(model.REGISTER_COMMAND, model.command_word(model.TABLE_CONTEXT, True, 0x205, keep=True))
        self.assertEqual(model.Context.from_value(engine.contexts[0x205]).peer_port, 40000)
        engine.write(model.REGISTER_COMMAND, model.command_word(model.TABLE_CONTEXT, True, 0x205))
        self.assertEqual(model.Context.from_value(engine.contexts[0x205]).peer_port, 16384)


if __name__ == '__main__':
    unittest.main()
