# Scheat-ILX reference model self-test

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scheat_model import (  # noqa: E402
    Bench, LaneTransmitter, PortMap, metaframe_crc, crc_word, crc_word_bitwise,
    CRC_INIT, MASK32, MASK64, PORT_RELEASED, PORT_HUNT, PORT_DISABLED, LANES,
)

MF = 128


def report(text):
    print("  " + text, flush=True)


def locked_bench(lanes, leads=None, **options):
    bench = Bench(mf_length=MF, **options)
    for lane, words in (leads or {}).items():
        bench.lead(lane, words)
    model = bench.model
    assert bench.run_until(lambda: all(model.lanes[lane].locked for lane in lanes))
    return bench


def start_port(bench, port, first, lanes, reference, before_sync=10):
    """Commit a port when the reference lane is a few words before its sync word."""
    assert bench.run_until(lambda: bench.position(reference) == MF - before_sync)
    bench.model.commit(port, PortMap(True, first, lanes))


class TransmitterAndReceiver(unittest.TestCase):

    def test_crc_of_generated_metaframe(self):
        transmitter = LaneTransmitter(MF, 7)
        words = [transmitter.next_word() for _ in range(MF)]
        plain = [(kind, payload) for _, _, payload, kind in words]
        carried = plain[-1][1] & MASK32
        computed = metaframe_crc(plain)
        report("metaframe CRC carried %08x computed %08x" % (carried, computed))
        self.assertEqual(carried, computed)

        corrupted = list(plain)
        corrupted[40] = ("data", plain[40][1] ^ (1 << 17))
        self.assertNotEqual(carried, metaframe_crc(corrupted))
        self.assertEqual(crc_word(CRC_INIT, 0x0123456789ABCDEF), crc_word_bitwise(CRC_INIT, 0x0123456789ABCDEF))

    def test_lock_after_four_sync_words(self):
        bench = Bench(mf_length=MF)
        model = bench.model
        lane = model.lanes[0]
        # stop right after the fourth sync word (word 3 * MF) is on the pins
        bench.run_until(lambda: bench.index[0] == 3 * MF + 1)
        pin_cycle = model.cycle - 1
        self.assertFalse(lane.locked)
        bench.run_until(lambda: lane.locked)
        report("lane 0 locked on word %d, %d cycles after its pin cycle" % (3 * MF, model.cycle - pin_cycle))
        self.assertEqual(model.dropped[0].get("unlocked"), 3 * MF)
        self.assertEqual(model.cycle - pin_cycle, 3)

    def test_crc_error_counted_by_receiver(self):
        bench = locked_bench(range(LANES))
        model = bench.model
        target = (bench.index[2] // MF + 2) * MF + 50
        bench.corrupt.add((2, target))
        bench.run(3 * MF * 4 // 3)
        errors = [lane.crc_errors for lane in model.lanes]
        report("CRC errors per lane %s after corrupting lane 2 word %d" % (errors, target))
        self.assertEqual(errors[2], 1)
        self.assertEqual(sum(errors), 1)


class Deskew(unittest.TestCase):

    def skew_run(self, skew, **options):
        bench = locked_bench([0, 1], {0: skew}, **options)
        start_port(bench, 0, 0, [0, 1], reference=0)
        bench.run(800)
        model = bench.model
        errors, latency, rows = bench.check_rows()
        return bench, errors, latency, rows

    def test_skew_within_window(self):
        for skew in (45, 46, 56):
            bench, errors, latency, rows = self.skew_run(skew)
            model = bench.model
            report("skew %d: released %d, rows %d, latency %d, lost %d, early lane peak %d entries"
                   % (skew, model.releases[0], rows, latency, len(model.lost()), model.max_count[0]))
            self.assertEqual(model.port_state[0], PORT_RELEASED)
            self.assertEqual(model.align_errors[0], 0)
            self.assertEqual(errors + model.errors, [])
            self.assertEqual(len(model.lost()), 0)
            self.assertEqual(latency, 9)
            self.assertGreater(rows, 400)

    def test_skew_past_window_times_out(self):
        bench, errors, latency, rows = self.skew_run(57)
        model = bench.model
        report("skew 57: released %d, alignment errors %d, lost %d"
               % (model.releases[0], model.align_errors[0], len(model.lost())))
        self.assertEqual(model.releases[0], 0)
        self.assertGreater(model.align_errors[0], 0)
        self.assertEqual(rows, 0)
        self.assertEqual(len(model.lost()), 0)

    def test_timeout_then_rehunt(self):
        # hunt starts between the two sync words, so the late lane holds first and times out
        bench = locked_bench([0, 1], {0: 40})
        start_port(bench, 0, 0, [0, 1], reference=0, before_sync=MF - 10)
        bench.run(1200)
        model = bench.model
        errors, latency, rows = bench.check_rows()
        report("skew 40, hunt between sync words: alignment errors %d, released %d, latency %d, lost %d"
               % (model.align_errors[0], model.releases[0], latency, len(model.lost())))
        self.assertEqual(model.align_errors[0], 1)
        self.assertEqual(model.port_state[0], PORT_RELEASED)
        self.assertEqual(errors + model.errors, [])
        self.assertLessEqual(latency, 12)
        self.assertEqual(len(model.lost()), 0)

    def test_crossbar_stages_latency(self):
        for stages, expected in ((1, 8), (2, 9), (3, 10)):
            bench = locked_bench([3, 4], {3: 5}, xbar_stages=stages)
            start_port(bench, 2, 7, [4, 3], reference=3)
            bench.run(400)
            errors, latency, rows = bench.check_rows()
            report("XBAR_STAGES %d: latency %d over %d rows" % (stages, latency, rows))
            self.assertEqual(errors + bench.model.errors, [])
            self.assertEqual(latency, expected)


class Workload(unittest.TestCase):

    def test_sustained_four_ports(self):
        ports = {0: (7, [4, 0, 3, 1, 2]), 1: (0, [7, 5, 6]), 2: (3, [9, 8]), 3: (5, [11, 10])}
        leads = {0: 3, 2: 9, 3: 1, 5: 12, 7: 4, 8: 20, 11: 6}
        bench = locked_bench(range(LANES), leads)
        model = bench.model
        for port, (first, lanes) in ports.items():
            model.commit(port, PortMap(True, first, lanes))
        assert bench.run_until(lambda: all(state == PORT_RELEASED for state in model.port_state))
        released = model.cycle
        start = (released + 100 + 3) // 4 * 4
        bench.run(start - model.cycle + 2000 + 50)
        minimum, figures = bench.throughput(start, 2000)
        errors, latency, rows = bench.check_rows(since=start)
        report("all ports released at cycle %d, window %d..%d" % (released, start, start + 2000))
        report("FIGURE lane_words_per_kcycle %.1f (per lane %s)" % (minimum, sorted(set(figures))))
        report("FIGURE words_lost %d" % len(model.lost()))
        report("FIGURE latency_cycles %d over %d rows" % (latency, rows))
        self.assertEqual(errors + model.errors, [])
        self.assertGreaterEqual(minimum, 750)
        self.assertEqual(len(model.lost()), 0)
        self.assertLessEqual(latency, 12)


class Reconfiguration(unittest.TestCase):

    def released(self, lanes, leads, port=0, first=0):
        bench = locked_bench(range(LANES), leads)
        start_port(bench, port, first, lanes, reference=lanes[0])
        bench.run(300)
        self.assertEqual(bench.model.port_state[port], PORT_RELEASED)
        return bench

    def test_swap_at_sync_row(self):
        bench = self.released([0, 1, 2], {0: 2, 2: 4})
        model = bench.model
        model.commit(0, PortMap(True, 5, [2, 1]))
        bench.run(400)
        rows = [(cycle, row) for port, cycle, row in model.rows if port == 0]
        swap = next(k for k, (_, row) in enumerate(rows) if row[0][0] == 5)
        first_new = rows[swap][1]
        report("swap to slots 5-6 at row index %d (metaframe position %d), pending %s"
               % (first_new[0][2][1], first_new[0][2][1] % MF, model.pending[0]))
        errors, latency, count = bench.check_rows()
        self.assertEqual(first_new[0][2][1] % MF, 0)
        self.assertEqual([lane for _, lane, _, _, _ in first_new], [2, 1])
        self.assertEqual(errors + model.errors, [])
        self.assertEqual(len(model.lost()), 0)
        self.assertEqual(model.align_errors[0], 0)

    def test_added_lane_rehunts_without_flush(self):
        bench = self.released([0, 1], {0: 6, 1: 4})
        model = bench.model
        model.commit(0, PortMap(True, 0, [0, 1, 2]))
        flushes_before = model.dropped[0].get("flush", 0)
        bench.run(500)
        rows = [row for port, _, row in model.rows if port == 0]
        widths = sorted({len(row) for row in rows})
        report("added lane 2: releases %d, alignment errors %d, row widths %s, lost %d"
               % (model.releases[0], model.align_errors[0], widths, len(model.lost())))
        self.assertEqual(model.releases[0], 2)
        self.assertEqual(model.align_errors[0], 0)
        self.assertEqual(model.dropped[0].get("flush", 0), flushes_before)
        self.assertEqual(len(model.lost()), 0)
        self.assertEqual(model.errors, [])
        self.assertEqual(widths, [2, 3])

    def test_commit_checked_against_pending(self):
        bench = self.released([3, 4, 5], {}, port=1, first=3)
        model = bench.model
        assert bench.run_until(lambda: model.row[1] == 40)
        model.commit(1, PortMap(True, 9, [3, 4, 5]))
        model.commit(2, PortMap(True, 10, [6]))
        model.commit(2, PortMap(True, 3, [6]))
        model.commit(2, PortMap(True, 0, [6, 7]))
        bench.run(6)
        results = [result for _, _, _, result in model.commit_results[-4:]]
        report("port 1 swap pending %s, port 2 commits %s" % (model.pending[1], results[1:]))
        self.assertEqual(results, ["accepted", "refused", "refused", "accepted"])
        self.assertEqual(model.port_state[2], PORT_HUNT)

    def test_release_ends_after_idle_limit(self):
        bench = self.released([0, 1], {})
        model = bench.model
        bench.sending[0] = bench.sending[1] = False
        stopped = model.cycle
        assert bench.run_until(lambda: model.port_state[0] != PORT_RELEASED, limit=400)
        report("lanes 0 and 1 stopped at cycle %d, release ended at cycle %d" % (stopped, model.cycle))
        self.assertEqual(model.align_errors[0], 1)
        self.assertGreater(model.cycle - stopped, 256)
        self.assertEqual(model.errors, [])

    def test_stopped_member_ends_release_by_overflow(self):
        bench = self.released([0, 1], {})
        model = bench.model
        bench.sending[1] = False
        stopped = model.cycle
        assert bench.run_until(lambda: model.port_state[0] != PORT_RELEASED, limit=400)
        report("lane 1 alone stopped at cycle %d, lane 0 overflow ended the release at cycle %d, dropped %s"
               % (stopped, model.cycle, model.dropped[0]))
        self.assertEqual(model.dropped[0].get("overflow"), 1)
        self.assertEqual(len(model.lost()), 0)
        self.assertEqual(model.errors, [])

    def test_lane_moves_between_ports(self):
        # lane 2 runs two words behind, so port 0 releases again without a time-out
        bench = locked_bench(range(LANES), {0: 2, 1: 2})
        model = bench.model
        start_port(bench, 1, 2, [2], reference=2)
        start_port(bench, 0, 0, [0, 1], reference=0)
        bench.run(300)
        self.assertEqual(model.port_state, [PORT_RELEASED, PORT_RELEASED, PORT_DISABLED, PORT_DISABLED])
        model.commit(1, PortMap())
        model.commit(0, PortMap(True, 0, [0, 1, 2]))
        assert bench.run_until(lambda: model.port_state[1] == PORT_DISABLED)
        model.commit(0, PortMap(True, 0, [0, 1, 2]))
        bench.run(600)
        results = [result for _, _, _, result in model.commit_results[-3:]]
        rows = [row for port, _, row in model.rows if port == 0]
        widths = sorted({len(row) for row in rows})
        errors, latency, count = bench.check_rows()
        report("lane 2 moved from port 1 to port 0: commits %s, port 0 row widths %s, alignment errors %s, lost %d"
               % (results, widths, model.align_errors[:2], len(model.lost())))
        self.assertEqual(results, ["accepted", "refused", "accepted"])
        self.assertEqual(model.align_errors[:2], [0, 0])
        self.assertEqual(widths, [2, 3])
        self.assertEqual(errors + model.errors, [])
        self.assertEqual(len(model.lost()), 0)

    def test_disable_port_at_sync_row(self):
        bench = self.released([6, 7], {6: 3})
        model = bench.model
        model.commit(0, PortMap())
        bench.run(300)
        report("port 0 state %d after disabling commit, lost %d" % (model.port_state[0], len(model.lost())))
        self.assertEqual(model.port_state[0], PORT_DISABLED)
        self.assertEqual(len(model.lost()), 0)
        self.assertEqual(model.errors, [])


class ContractFindings(unittest.TestCase):

    def test_state_type_in_scrambled_diagnostic_word(self):
        # lane 1 of seed 1 sends diagnostic word 767 whose line bits 63:58 read 001010
        transmitter = LaneTransmitter(MF, 1001)
        for _ in range(767):
            transmitter.next_word()
        word, framing, plain, kind = transmitter.next_word()
        line = word & MASK64
        if (word >> 66) & 1:
            line ^= MASK64
        report("word 767 kind %s, line bits 63:58 = %s" % (kind, format(line >> 58, "06b")))
        self.assertEqual((kind, line >> 58), ("diag", 0b001010))

        for rule, expected in (("position", 0), ("after_sync", 0), ("type", 1)):
            bench = locked_bench([0, 1], {0: 45}, state_rule=rule)
            start_port(bench, 0, 0, [0, 1], reference=0)
            bench.run(700)
            errors, latency, rows = bench.check_rows()
            report("state word rule %s: row errors %d, lane 1 CRC errors %d"
                   % (rule, len(errors), bench.model.lanes[1].crc_errors))
            self.assertEqual(len(errors), expected)

    def test_state_word_after_damaged_sync(self):
        for rule, expected in (("position", True), ("after_sync", False)):
            bench = locked_bench([0], state_rule=rule)
            model = bench.model
            sync_index = (bench.index[0] // MF + 1) * MF
            bench.corrupt.add((0, sync_index))
            assert bench.run_until(lambda: model.lanes[0].rx_word is not None
                                   and model.lanes[0].rx_word["tag"][1] == sync_index + 2)
            word = model.lanes[0].rx_word
            right = word["payload"] == bench.expected[(0, sync_index + 2)][1]
            report("state word rule %s, sync word %d damaged: word after the state word descrambled %s, locked %s"
                   % (rule, sync_index, "right" if right else "wrong", model.lanes[0].locked))
            self.assertTrue(model.lanes[0].locked)
            self.assertEqual(right, expected)

    def test_disabled_member_lane_ends_release(self):
        for follows, expected in ((True, 0), (False, 1)):
            bench = locked_bench(range(LANES), {0: 3}, disabled_lane_follows_port=follows)
            model = bench.model
            start_port(bench, 0, 0, [0, 1], reference=0)
            bench.run(300)
            self.assertEqual(model.port_state[0], PORT_RELEASED)
            enables = [True] * LANES
            enables[1] = False
            model.configure(enables, MF)
            bench.run(20)
            errors, latency, rows = bench.check_rows()
            report("lane 1 disabled in a released port, follows port %s: state %d, alignment errors %d, "
                   "model errors %d, row errors %d, lost %d"
                   % (follows, model.port_state[0], model.align_errors[0], len(model.errors), len(errors),
                      len(model.lost())))
            self.assertEqual(model.port_state[0], PORT_HUNT)
            self.assertEqual(model.align_errors[0], 1)
            self.assertEqual(min(len(model.errors), 1), expected)
            if follows:
                self.assertEqual(errors, [])
                self.assertEqual(len(model.lost()), 0)

    def test_stale_rows_keep_latency(self):
        for guard, stale_expected in ((True, True), (False, False)):
            bench = locked_bench(range(LANES), {0: 3, 1: 1}, stale_guard=guard)
            model = bench.model
            start_port(bench, 0, 0, [0, 1, 2], reference=0)
            bench.run(300)
            self.assertEqual(model.port_state[0], PORT_RELEASED)
            start = model.cycle
            model.hold_reads(0, 8)
            bench.run(200)
            errors, latency, rows = bench.check_rows(since=start)
            report("reads held 8 cycles, stale guard %s: stale rows %d, latency %d, row errors %d, lost %d"
                   % (guard, model.stale_rows[0], latency, len(errors), len(model.lost())))
            self.assertEqual(errors + model.errors, [])
            self.assertEqual(len(model.lost()), 0)
            self.assertEqual(model.stale_rows[0] > 0, stale_expected)
            self.assertEqual(latency <= 12, guard)

    def test_window_edge_needs_timeout_priority(self):
        bench = locked_bench([0, 1], {0: 57}, timeout_priority=False)
        start_port(bench, 0, 0, [0, 1], reference=0)
        bench.run(400)
        report("skew 57 with release ahead of time-out: released %d, early lane peak %d entries"
               % (bench.model.releases[0], bench.model.max_count[0]))
        self.assertEqual(bench.model.releases[0], 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
