# Scheat-ILX reference model self-test

import copy
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scheat_model import (  # noqa: E402
    Bench, LaneTransmitter, PortMap, metaframe_crc, crc_word, crc_word_bitwise, scramble,
    CRC_INIT, MASK32, MASK64, PORT_RELEASED, PORT_HUNT, PORT_DISABLED, LANES, SKIP_WORD, SYNC_WORD,
    DIAG_TYPE,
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

    def test_diagnostic_word_taken_by_position(self):
        # Damage every other metaframe of lanes 0 and 2 to 5, three times, by one change on the wire
        bench = locked_bench(range(LANES))
        model = bench.model
        first = bench.index[0] // MF + 2
        frames = [first + 2 * k for k in range(3)]
        for frame in frames:
            start = frame * MF
            bench.flips[(0, start + MF - 1)] = 1 << 60
            bench.flips[(2, start + MF - 1)] = 1 << 3
            bench.flips[(3, start + 1)] = 1 << 10
            bench.flips[(4, start + 1)] = 1 << 59

        # Damage lane 5's sync word so that it descrambles to the diagnostic type
        for frame in frames:
            assert bench.run_until(lambda: bench.index[5] == frame * MF)
            key, _ = scramble(0, bench.transmitters[5].state)
            top = (DIAG_TYPE ^ (SYNC_WORD >> 58) ^ (key >> 58)) & 0x3F
            self.assertNotEqual(top, 0)
            bench.flips[(5, frame * MF)] = top << 58
        assert bench.run_until(lambda: bench.index[0] == (frames[-1] + 1) * MF + 8)

        errors = [lane.crc_errors for lane in model.lanes]
        report("metaframes %s damaged: CRC errors per lane %s" % (frames, errors))
        report("lane 0 diagnostic type, 2 CRC field, 3 state field, 4 state type, 5 sync word as diagnostic type")
        self.assertEqual(errors, [3, 0, 3, 3, 3, 3] + [0] * (LANES - 6))
        self.assertTrue(all(lane.locked for lane in model.lanes))

    def test_new_metaframe_length_from_next_sync_word(self):
        # Send metaframes of 200 words and commit 128 words in the middle of one
        bench = Bench(mf_length=200)
        model = bench.model
        lane = model.lanes[0]
        assert bench.run_until(lambda: lane.locked)
        assert bench.run_until(lambda: bench.position(0) == 150)
        model.configure([True] * LANES, MF)
        next_sync = bench.index[0] + 50

        # Step until the lock falls, noting the word that drops it
        dropped_on = None
        crc_before = None
        for _ in range(1000):
            word = lane.rx_word
            model.step(bench.lane_inputs())
            if word is not None and word["tag"][1] == next_sync:
                crc_before = lane.crc_errors
            if not lane.locked:
                dropped_on = word["tag"][1]
                break
        report("length 128 committed at position 150 of 200: lock lost on word %s, sync word %d + %s, "
               "CRC errors %s up to that sync word and %d in all, lock losses %d"
               % (dropped_on, next_sync, dropped_on - next_sync if dropped_on else None, crc_before,
                  lane.crc_errors, lane.lock_losses))
        self.assertEqual(dropped_on, next_sync + 4 * MF)
        self.assertEqual(crc_before, 0)
        self.assertEqual(lane.crc_errors, 4)
        self.assertEqual(lane.lock_losses, 1)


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


class LockAndEnable(unittest.TestCase):

    def test_unlocked_member_keeps_no_sync_word(self):
        # Let lane 1 run 20 words early and lane 0's PCS lose two words, so that lane 0 misses its sync words
        bench = locked_bench([0, 1], {1: 20})
        model = bench.model
        bench.lead(0, 2)
        assert bench.run_until(lambda: model.lanes[0].misses == 3)

        # Start the hunt after lane 1's sync word, so that lane 0 holds first and then loses lock
        assert bench.run_until(lambda: bench.position(1) == 5)
        model.commit(0, PortMap(True, 0, [0, 1]))
        assert bench.run_until(lambda: not model.lanes[0].locked)
        lost_lock = model.cycle
        bench.run(1200)
        rows = port_rows(model, 0)
        errors, latency, count = bench.check_rows()
        first = rows[0][1][0][2][1] if rows else None
        report("lane 0 lost lock at cycle %d; first row at cycle %s, index %s, releases %d, alignment errors %d"
               % (lost_lock, rows[0][0] if rows else None, first, model.releases[0], model.align_errors[0]))
        report("row errors %d %s, model errors %d, lost %d"
               % (len(errors), errors[:1], len(model.errors), len(model.lost())))
        self.assertEqual(errors + model.errors, [])
        self.assertEqual(first % MF, 0)
        self.assertGreater(model.align_errors[0], 0)
        self.assertTrue(model.lanes[0].locked)
        self.assertEqual(model.port_state[0], PORT_RELEASED)
        self.assertEqual(len(model.lost()), 0)

    def released_on_bad_member(self, bench, cycles):
        """Step the bench; count releases of port 0 on a member not locked or not enabled in that cycle."""
        model = bench.model
        count = 0
        for _ in range(cycles):
            hunting = model.port_state[0] == PORT_HUNT
            locked = [model.lanes[lane].locked for lane in (0, 1)]
            model.step(bench.lane_inputs())
            if hunting and model.port_state[0] == PORT_RELEASED:
                count += not all(locked[lane] and model.lane_enable[lane] for lane in (0, 1))
        return count

    def check_hunt(self, bench, case, released, failed):
        model = bench.model
        errors, latency, rows = bench.check_rows()

        # Count every accepted word of lanes 0 and 1 once, as delivered, dropped or still held
        held = model.held()
        miscounted = sum(abs(model.accepted[lane] - model.delivered[lane] - sum(model.dropped[lane].values())
                             - sum(1 for tag in held if tag[0] == lane)) for lane in (0, 1))
        report("%s: releases on a bad member %d, state %d, alignment errors %d, row errors %d, model errors %d %s, "
               "miscounted words %d" % (case, released, model.port_state[0], model.align_errors[0], len(errors),
                                        len(model.errors), model.errors[:1], miscounted))
        if (released or errors or model.errors or model.port_state[0] != PORT_HUNT
                or model.align_errors[0] == 0 or model.lost() or miscounted):
            failed.append(case)

    def test_release_needs_locked_and_enabled_members(self):
        failed = []

        # Let lane 0's PCS lose two words, so that lane 0 loses lock two words after a sync word
        start = locked_bench([0, 1])
        start.lead(0, 2)
        assert start.run_until(lambda: start.model.lanes[0].misses == 3)
        start.model.commit(0, PortMap(True, 0, [0, 1]))

        # Hold lane 1 back for a few cycles, so that its sync word shows around lane 0's lost lock
        for pause in range(4):
            bench = copy.deepcopy(start)
            bench.sending[1] = False
            bench.run(pause)
            bench.sending[1] = True
            released = self.released_on_bad_member(bench, 400)
            self.check_hunt(bench, "lane 1 held back %d cycles" % pause, released, failed)

        # Let lane 1 run 20 words late, and start the hunt just after lane 1's sync word
        start = locked_bench([0, 1], {0: 20})
        assert start.run_until(lambda: start.position(1) == 3)
        start.model.commit(0, PortMap(True, 0, [0, 1]))
        plain = copy.deepcopy(start)
        assert plain.run_until(lambda: plain.model.port_state[0] == PORT_RELEASED)
        release = plain.model.cycle - 1

        # Clear one member's enable in cycles around the release
        for lane in (0, 1):
            for offset in range(-3, 3):
                bench = copy.deepcopy(start)
                model = bench.model
                assert bench.run_until(lambda: model.cycle == release + offset)
                enables = [True] * LANES
                enables[lane] = False
                model.configure(enables, MF)
                released = self.released_on_bad_member(bench, 300)
                self.check_hunt(bench, "lane %d disabled at release cycle %+d" % (lane, offset), released, failed)
        self.assertEqual(failed, [])


def port_rows(model, port):
    return [(cycle, row) for row_port, cycle, row in model.rows if row_port == port]


class SkipRows(unittest.TestCase):

    def released(self, lanes, leads, revision="B", **options):
        bench = locked_bench(range(LANES), leads, revision=revision, **options)
        start_port(bench, 0, 0, lanes, reference=lanes[0])
        bench.run(300)
        self.assertEqual(bench.model.port_state[0], PORT_RELEASED)
        return bench

    def test_whole_skip_row_dropped(self):
        for revision, shown in (("A", True), ("eco1", False), ("B", False)):
            bench = self.released([0, 1], {0: 3}, revision=revision)
            model = bench.model
            held = []
            for _ in range(600):
                dropped = model.dropped[0].get("skip", 0)
                before = (list(model.slot_data[:2]), list(model.slot_ctrl[:2]), list(model.slot_port[:2]))
                model.step(bench.lane_inputs())
                if model.dropped[0].get("skip", 0) > dropped:
                    held.append(not any(model.slot_valid[:2])
                                and before == (model.slot_data[:2], model.slot_ctrl[:2], model.slot_port[:2]))
            positions = {row[0][2][1] % MF for _, row in port_rows(model, 0)}
            errors, latency, count = bench.check_rows()
            report("revision %s: rows shown at position 2 %s, skip rows dropped %d, outputs held %s, lost %d"
                   % (revision, 2 in positions, len(held), all(held), len(model.lost())))
            self.assertEqual(2 in positions, shown)
            self.assertEqual(len(held) > 0, not shown)
            self.assertTrue(all(held))
            self.assertEqual(errors + model.errors, [])
            self.assertEqual(len(model.lost()), 0)
            self.assertEqual(model.stale_rows[0], 0)

    def test_partial_skip_row_shown(self):
        bench = self.released([0, 1], {0: 3}, skip_positions={0: (2, 5)})
        model = bench.model
        bench.run(400)
        partial = [row for _, row in port_rows(model, 0) if row[0][2][1] % MF == 5]
        words = {(lane, framing, payload) for row in partial for _, lane, _, framing, payload in row}
        errors, latency, count = bench.check_rows()
        report("rows at position 5 shown %d, lane 0 words all skip %s, skip rows dropped %d"
               % (len(partial), all(payload == SKIP_WORD for lane, _, payload in words if lane == 0),
                  len(model.skip_rows[0])))
        self.assertGreater(len(partial), 0)
        self.assertTrue(all(len(row) == 2 for row in partial))
        self.assertTrue(all(payload == SKIP_WORD and framing == 0b10 for lane, framing, payload in words if lane == 0))
        self.assertTrue(all(payload != SKIP_WORD for lane, _, payload in words if lane == 1))
        self.assertTrue(all(index % MF == 2 for index in model.skip_rows[0]))
        self.assertEqual(errors + model.errors, [])

    def test_row_counter_and_sync_rows_keep_their_place(self):
        # lanes 0 and 1 send skip words at positions 2 to 4, three dropped rows in a row
        skips = (2, 3, 4)
        bench = self.released([0, 1], {0: 3}, skip_positions={0: skips, 1: skips})
        model = bench.model
        start = model.cycle
        bench.run(3 * MF * 4 // 3)
        rows = port_rows(model, 0)
        indices = [row[0][2][1] for cycle, row in rows if cycle > start]
        syncs = [row for cycle, row in rows if cycle > start and row[0][2][1] % MF == 0]
        expected = list(range(indices[0], indices[-1] + 1))
        expected = [index for index in expected if index % MF not in skips]
        errors, latency, count = bench.check_rows()
        report("rows %d..%d shown, sync rows %d, row counter %d at index %d, alignment errors %d, latency %d"
               % (indices[0], indices[-1], len(syncs), model.row[0], bench.index[0], model.align_errors[0], latency))
        self.assertEqual(indices, expected)
        self.assertGreaterEqual(len(syncs), 2)
        self.assertTrue(all(payload == SYNC_WORD for row in syncs for _, _, _, _, payload in row))
        self.assertEqual(model.align_errors[0], 0)
        self.assertEqual(model.releases[0], 1)
        self.assertEqual(errors + model.errors, [])
        self.assertLessEqual(latency, 12)

    def test_skip_row_judged_on_its_own_map(self):
        # Rows MF-3 and MF-2 hold skip words on lanes 1 and 2 only: shown under [0, 1, 2],
        # dropped if judged on [2, 1]
        tail = (2, MF - 3, MF - 2)
        for on_row_bank in (True, False):
            bench = self.released([0, 1, 2], {0: 2, 2: 4}, skip_positions={1: tail, 2: tail},
                                  skip_on_row_bank=on_row_bank)
            model = bench.model
            model.commit(0, PortMap(True, 5, [2, 1]))
            bench.run(400)
            rows = port_rows(model, 0)
            swap = next(k for k, (_, row) in enumerate(rows) if row[0][0] == 5)
            before = [row[0][2][1] % MF for _, row in rows[swap - 3:swap]]
            errors, latency, count = bench.check_rows()
            report("judged on the row's bank %s: last rows under the old map at positions %s, "
                   "first under the new map at %d, row errors %d"
                   % (on_row_bank, before, rows[swap][1][0][2][1] % MF, len(errors)))
            self.assertEqual(rows[swap][1][0][2][1] % MF, 0)
            self.assertEqual(before == [MF - 3, MF - 2, MF - 1], on_row_bank)
            self.assertEqual(errors == [], on_row_bank)
            self.assertEqual(model.errors, [])

            # A port disabled at its sync row still shows the rows read before it
            bench = self.released([6, 7], {6: 3}, skip_on_row_bank=on_row_bank)
            model = bench.model
            model.commit(0, PortMap())
            bench.run(300)
            last = port_rows(model, 0)[-1][1][0][2][1] % MF
            report("judged on the row's bank %s: port disabled, last row shown at position %d" % (on_row_bank, last))
            self.assertEqual(model.port_state[0], PORT_DISABLED)
            self.assertEqual(last == MF - 1, on_row_bank)

    def test_stale_rule_applies_first(self):
        bench = locked_bench(range(LANES), {0: 3, 1: 1}, revision="B")
        model = bench.model
        start_port(bench, 0, 0, [0, 1, 2], reference=0)
        bench.run(300)
        assert bench.run_until(lambda: model.row[0] == 1)
        model.hold_reads(0, 8)
        bench.run(400)
        stale = model.stale_indices[0]
        skipped = set(model.skip_rows[0])
        errors, latency, count = bench.check_rows()
        report("stale rows %d at positions %s, skip rows dropped at %s, latency %d"
               % (model.stale_rows[0], sorted(index % MF for index in stale), sorted(skipped), latency))
        self.assertIn(2, {index % MF for index in stale})
        self.assertEqual(model.stale_rows[0], len(stale))
        self.assertGreaterEqual(len(skipped), 2)
        self.assertFalse(stale & skipped)
        self.assertEqual(errors + model.errors, [])
        self.assertLessEqual(latency, 12)
        self.assertEqual(len(model.lost()), 0)


class HighWaterFlag(unittest.TestCase):

    def flagged(self, skew=46, revision="B"):
        bench = locked_bench(range(LANES), {0: skew}, revision=revision)
        model = bench.model
        start_port(bench, 0, 0, [0, 1], reference=0)
        model.commit(1, PortMap(True, 4, [4, 5]))
        bench.run(400)
        self.assertEqual(model.port_state[0], PORT_RELEASED)
        return bench

    def drain(self, bench):
        # Pause the early lane for 8 cycles, so it holds six words fewer and stays below 49
        bench.sending[0] = False
        bench.run(8)
        bench.sending[0] = True
        bench.run(20)
        self.assertLess(max(bench.model.lanes[0].st_count, bench.model.lanes[1].st_count), 47)

    def test_set_above_48_entries(self):
        for skew, revision, expected in ((45, "B", False), (46, "B", True), (46, "A", False)):
            bench = self.flagged(skew, revision)
            model = bench.model
            report("skew %d revision %s: early lane peak %d entries, flag %s"
                   % (skew, revision, model.max_count[0], model.high_water[0]))
            self.assertEqual(model.max_count[0], skew + 3)
            self.assertEqual(model.high_water[0], expected)
            self.assertFalse(model.high_water[1])

    def test_cleared_by_accepted_flag_commit_only(self):
        bench = self.flagged()
        model = bench.model
        self.drain(bench)
        self.assertTrue(model.high_water[0])

        # neither a map commit nor a flag commit for another port clears it
        model.commit(0, PortMap(True, 0, [0, 1]))
        model.clear_flags([1])
        bench.run(10)
        kept = model.high_water[0]
        self.assertEqual([result[3] for result in model.commit_results[-2:]], ["accepted", "accepted"])

        model.clear_flags([0])
        bench.run(1)
        result = model.commit_results[-1]
        cleared = not model.high_water[0]
        bench.run(400)
        errors, latency, count = bench.check_rows()
        report("flag kept through a map commit and a clear of port 1 %s, cleared by %s %s, later %s, "
               "alignment errors %d" % (kept, result[1:], cleared, model.high_water[0], model.align_errors[0]))
        self.assertTrue(kept)
        self.assertEqual(result[1:], ("flags", (0,), "accepted"))
        self.assertTrue(cleared)
        self.assertFalse(model.high_water[0])
        self.assertEqual(model.port_state[0], PORT_RELEASED)
        self.assertEqual(model.align_errors[0], 0)
        self.assertEqual(errors + model.errors, [])

    def test_refused_flag_commit_keeps_flag(self):
        bench = self.flagged()
        model = bench.model
        model.core_reset()

        # reload lanes and ports 0 and 1 only, so the reload flag stays high
        model.configure([True] * LANES, MF, reload=True)
        model.commit(0, PortMap(True, 0, [0, 1]), reload=True)
        model.commit(1, PortMap(True, 4, [4, 5]), reload=True)
        assert bench.run_until(lambda: model.high_water[0])
        self.drain(bench)
        model.clear_flags([0])
        bench.run(1)
        refused = model.commit_results[-1][3]
        after_refused = model.high_water[0]

        model.commit(2, PortMap(), reload=True)
        model.commit(3, PortMap(), reload=True)
        model.clear_flags([0])
        bench.run(3)
        accepted = model.commit_results[-1][3]
        report("reload flag high: flag commit %s, flag %s; reload done: flag commit %s, flag %s"
               % (refused, after_refused, accepted, model.high_water[0]))
        self.assertEqual((refused, accepted), ("refused", "accepted"))
        self.assertTrue(after_refused)
        self.assertFalse(model.high_water[0])
        self.assertFalse(model.reload_request)

    def test_set_wins_over_clear(self):
        bench = self.flagged()
        model = bench.model
        assert bench.run_until(lambda: model.lanes[0].st_count > 48)
        model.clear_flags([0])
        cycle = model.cycle
        entries = model.lanes[0].st_count
        bench.run(1)
        applied = model.commit_results[-1]
        report("flag commit applied in cycle %d with lane 0 at %d entries, flag %s"
               % (applied[0], entries, model.high_water[0]))
        self.assertEqual((applied[0], applied[3]), (cycle, "accepted"))
        self.assertTrue(model.high_water[0])

    def test_core_reset_clears_and_ring_reset_keeps(self):
        bench = self.flagged()
        model = bench.model
        self.drain(bench)

        # ring reset: the flag commit waits for its end, and the flag holds
        model.ring_reset(40)
        model.clear_flags([0])
        bench.run(39)
        during = model.high_water[0]
        bench.run(2)
        report("ring reset: flag %s through the reset, %s after the flag commit that follows it"
               % (during, model.high_water[0]))
        self.assertTrue(during)
        self.assertFalse(model.high_water[0])

        # core reset and the reload after it
        bench = self.flagged()
        model = bench.model
        model.core_reset()
        cleared = model.high_water[0]
        model.configure([True] * LANES, MF, reload=True)
        model.commit(0, PortMap(True, 0, [0, 1]), reload=True)
        model.commit(1, PortMap(True, 4, [4, 5]), reload=True)
        model.commit(2, PortMap(), reload=True)
        model.commit(3, PortMap(), reload=True)
        bench.run(100)
        report("core reset: flag %s after the reset, %s after the reload, reload flag %s, port 0 state %d"
               % (cleared, model.high_water[0], model.reload_request, model.port_state[0]))
        self.assertFalse(cleared)
        self.assertFalse(model.high_water[0])
        self.assertFalse(model.reload_request)
        self.assertEqual(model.port_state[0], PORT_HUNT)
        self.assertEqual(len(model.lost()), 0)

if __name__ == "__main__":
    unittest.main(verbosity=2)
