# Scheat-ILX reference model

import random

LANES = 12
SLOTS = 12
PORTS = 4
DEPTH = 64
WINDOW = 56
IDLE_LIMIT = 256
STALE_BACKLOG = 4
HIGH_WATER = 48
SETTLE = 3
MF_DEFAULT = 2048
MF_MIN = 128
MF_MAX = 4095

MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1
MASK32 = 0xFFFFFFFF

SYNC_WORD = 0x78F678F678F678F6
SKIP_WORD = 0x1E1E1E1E1E1E1E1E
STATE_TYPE = 0b001010
DIAG_TYPE = 0b011001
FRAMING_DATA = 0b01
FRAMING_CONTROL = 0b10

CRC_POLY = 0x1EDC6F41
CRC_INIT = 0xFFFFFFFF

MODE_NONE, MODE_HUNT, MODE_RUN = 0, 1, 2
PORT_DISABLED, PORT_HUNT, PORT_RELEASED = 0, 1, 2


# CRC32C, MSB first, not reflected
def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ CRC_POLY) & MASK32
            else:
                crc = (crc << 1) & MASK32
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc_word(crc, payload):
    for shift in range(56, -8, -8):
        byte = (payload >> shift) & 0xFF
        crc = ((crc << 8) & MASK32) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def crc_word_bitwise(crc, payload):
    for k in range(63, -1, -1):
        feedback = ((crc >> 31) ^ (payload >> k)) & 1
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc_field_masked(payload, kind):
    if kind == "state":
        return payload & ~MASK58 & MASK64
    if kind == "diag":
        return payload & ~MASK32 & MASK64
    return payload


# Additive scrambler x^58 + x^39 + 1, payload bit 63 first
def scramble(payload, state):
    for k in range(63, -1, -1):
        key = ((state >> 57) ^ (state >> 38)) & 1
        state = ((state << 1) | key) & MASK58
        payload ^= key << k
    return payload, state


def skip_word(word):
    return word is not None and word["framing"] == FRAMING_CONTROL and word["payload"] == SKIP_WORD


def metaframe_crc(words):
    """CRC of a list of (kind, plain payload) from the sync word to the diagnostic word."""
    crc = CRC_INIT
    for kind, payload in words:
        crc = crc_word(crc, crc_field_masked(payload, kind))
    return crc


class LaneTransmitter:

    def __init__(self, mf_length, seed, skip_positions=(2,)):
        self.rng = random.Random(seed)
        self.mf_length = mf_length
        self.skip_positions = set(skip_positions)
        self.state = self.rng.getrandbits(58) | 1
        self.position = 0
        self.crc = CRC_INIT
        self.disparity = 0
        self.diag_status = 0b11

    def next_word(self):
        """Return (67-bit line word, framing, plain payload, kind)."""
        position = self.position
        scrambled = True
        framing = FRAMING_CONTROL
        if position == 0:
            kind, plain, scrambled = "sync", SYNC_WORD, False
            self.crc = CRC_INIT
        elif position == 1:
            kind, plain, scrambled = "state", (STATE_TYPE << 58) | self.state, False
        elif position == self.mf_length - 1:
            kind, plain = "diag", (DIAG_TYPE << 58) | (self.diag_status << 32)
        elif position in self.skip_positions:
            kind, plain = "skip", SKIP_WORD
        else:
            kind, plain, framing = "data", self.rng.getrandbits(64), FRAMING_DATA

        self.crc = crc_word(self.crc, crc_field_masked(plain, kind))
        if kind == "diag":
            plain |= self.crc

        line = plain
        if scrambled:
            line, self.state = scramble(plain, self.state)

        # Invert to keep the running disparity bounded
        ones = bin(line).count("1") - 32
        invert = 1 if ones * self.disparity > 0 else 0
        if invert:
            line ^= MASK64
            ones = -ones
        self.disparity += ones

        self.position = (position + 1) % self.mf_length
        word = (invert << 66) | (framing << 64) | line
        return word, framing, plain, kind


class PortMap:

    def __init__(self, enable=False, first=0, lanes=()):
        self.enable = enable
        self.first = first
        self.lanes = tuple(lanes) if enable else ()

    def valid(self):
        if not self.enable:
            return True
        count = len(self.lanes)
        if count < 1 or count > LANES or self.first + count > SLOTS:
            return False
        if len(set(self.lanes)) != count:
            return False
        return all(0 <= lane < LANES for lane in self.lanes)

    def slots(self):
        return set(range(self.first, self.first + len(self.lanes)))

    def __repr__(self):
        if not self.enable:
            return "PortMap(disabled)"
        return "PortMap(first=%d, lanes=%s)" % (self.first, list(self.lanes))


class LaneState:

    def __init__(self):
        self.clear()
        self.crc_errors = 0
        self.lock_losses = 0
        self.framing_errors = 0

    def clear(self):
        # input and receive registers
        self.in_word = None
        self.rx_word = None
        self.descrambler = 0
        self.after_sync = False
        # lock and CRC
        self.locked = False
        self.candidate = False
        self.candidate_count = 0
        self.position = 0
        self.frame_length = MF_DEFAULT
        self.misses = 0
        self.crc = CRC_INIT
        # deskew buffer
        self.entries = [None] * DEPTH
        self.write_pointer = 0
        self.read_pointer = 0
        self.count = 0
        # status registers
        self.st_count = 0
        self.st_hold = False
        self.st_over_window = False
        self.st_overflow = False
        self.st_misaligned = False
        self.st_locked = False
        # controls from the aligner
        self.mode = MODE_NONE
        self.read = False
        self.read_previous = False
        self.flush = False
        self.expect_sync = False
        # macro output register
        self.macro_out = None


class ScheatModel:
    """Cycle model of the core clock domain, fed with lane pins and commits."""

    def __init__(self, xbar_stages=2, timeout_priority=True, flush_guard=True, state_rule="position",
                 stale_guard=True, disabled_lane_follows_port=True, commit_guard_any_port=True,
                 revision="A", skip_on_row_bank=True):
        assert 1 <= xbar_stages <= 3
        assert state_rule in ("position", "after_sync", "type")
        # Revision eco1 is revision A with ECO 1 alone, and revision B carries both ECOs
        assert revision in ("A", "eco1", "B")
        self.revision = revision
        self.skip_drop = revision in ("eco1", "B")
        self.high_water_flag = revision == "B"
        self.skip_on_row_bank = skip_on_row_bank
        self.xbar_stages = xbar_stages
        self.state_rule = state_rule
        self.timeout_priority = timeout_priority
        self.flush_guard = flush_guard
        self.stale_guard = stale_guard
        self.disabled_lane_follows_port = disabled_lane_follows_port
        self.commit_guard_any_port = commit_guard_any_port
        self.cycle = 0
        self.commits = []
        self.commit_results = []
        self.releases = [0] * PORTS
        self.stale_indices = [set() for _ in range(PORTS)]
        self.skip_rows = [dict() for _ in range(PORTS)]
        self.ring_reset_cycles = 0
        self._clear_core()
        # The model starts with the maps of the power-up reload applied
        self.reload_request = False

        # accounting
        self.live = set()
        self.accepted = [0] * LANES
        self.delivered = [0] * LANES
        self.dropped = [dict() for _ in range(LANES)]
        self.leave_cycles = [[] for _ in range(LANES)]
        self.rows = []
        self.errors = []
        self.max_count = [0] * LANES

    def _clear_core(self):
        self.lane_enable = [True] * LANES
        self.mf_length = MF_DEFAULT
        self.lanes = [LaneState() for _ in range(LANES)]

        self.port_state = [PORT_DISABLED] * PORTS
        self.banks = [[PortMap(), PortMap()] for _ in range(PORTS)]
        self.bank = [0] * PORTS
        self.pending = [False] * PORTS
        self.row = [0] * PORTS
        self.idle = [0] * PORTS
        self.guard = [0] * PORTS
        self.align_errors = [0] * PORTS
        self.stale_rows = [0] * PORTS
        self.high_water = [False] * PORTS
        self.flag_clear = [False] * PORTS
        self.reload_request = True
        self.reload_steps = 0
        self.read_hold = [0] * PORTS
        self.join_flush = set()

        # row pipeline: aligner register, read issue, read register, crossbar stages
        empty_row = ([False] * PORTS, [0] * PORTS, [False] * PORTS)
        self.row_aligner = empty_row
        self.row_issue = empty_row
        self.row_read = (empty_row, [None] * LANES)
        self.row_xbar = [(empty_row, [None] * LANES) for _ in range(self.xbar_stages - 1)]
        self.slot_rows = []

        self.slot_valid = [False] * SLOTS
        self.slot_data = [0] * SLOTS
        self.slot_ctrl = [False] * SLOTS
        self.slot_port = [0] * SLOTS

    # resets

    def core_reset(self):
        """Reset the core between two cycles; the test then reloads the maps as reload steps."""
        for tag in self.held():
            self._drop(tag, "reset")
        self.commits = []
        self._clear_core()

    def ring_reset(self, cycles):
        """Hold the ring in reset, so the core takes no commit for this many cycles."""
        self.ring_reset_cycles = cycles

    # commit side of the reconfiguration controller

    def commit(self, port, port_map, reload=False):
        self.commits.append(("port", port, port_map, reload))

    def configure(self, lane_enable, mf_length, reload=False):
        self.commits.append(("lanes", tuple(lane_enable), mf_length, reload))

    def clear_flags(self, ports):
        assert self.high_water_flag
        self.commits.append(("flags", tuple(ports), None, False))

    def _count_reload_step(self, target):
        # Lane configuration (target 4), then ports 0 to 3, each applied or refused in order
        expected = 4 if self.reload_steps == 0 else self.reload_steps - 1
        if target == expected and self.reload_steps == 4:
            self.reload_steps = 0
            self.reload_request = False
        elif target == expected:
            self.reload_steps += 1
        else:
            self.reload_steps = 1 if target == 4 else 0

    def _bank_busy(self, port, bank):
        stages = [self.row_aligner, self.row_issue, self.row_read[0]]
        stages += [stage[0] for stage in self.row_xbar]
        stages += self.slot_rows
        for go, banks, _ in stages:
            if go[port] and banks[port] == bank:
                return True
        return False

    def _conflict(self, port, port_map):
        if not port_map.valid():
            return True
        if not port_map.enable:
            return False
        for other in range(PORTS):
            if other == port or self.port_state[other] == PORT_DISABLED:
                continue
            maps = [self.banks[other][self.bank[other]]]
            if self.pending[other]:
                maps.append(self.banks[other][1 - self.bank[other]])
            for other_map in maps:
                if set(other_map.lanes) & set(port_map.lanes):
                    return True
                if other_map.slots() & port_map.slots():
                    return True
        return False

    def _take_pending(self, port):
        # Flush lanes that join the port, so words from before the join are dropped
        old = self.banks[port][self.bank[port]]
        new = self.banks[port][1 - self.bank[port]]
        old_lanes = set(old.lanes) if self.port_state[port] != PORT_DISABLED else set()
        self.join_flush.update(set(new.lanes) - old_lanes)
        self.bank[port] = 1 - self.bank[port]
        self.pending[port] = False
        active = self.banks[port][self.bank[port]]
        self.port_state[port] = PORT_HUNT if active.enable else PORT_DISABLED
        self.row[port] = 0
        self.idle[port] = 0
        # Member status is stale for a few cycles after the member set changes
        self.guard[port] = SETTLE if active.enable and self.flush_guard else 0

    def _intake_commit(self):
        # The core takes no commit while the ring is in reset
        if self.ring_reset_cycles:
            self.ring_reset_cycles -= 1
            return
        if not self.commits:
            return
        # Hold every commit while a bank that left service still has rows in flight
        if self.commit_guard_any_port:
            if any(self._bank_busy(port, 1 - self.bank[port]) for port in range(PORTS)):
                return
        kind, target, data, reload = self.commits[0]

        # Refuse all but reload steps until the maps are reloaded after a core reset
        if self.reload_request and not reload:
            self.commits.pop(0)
            self.commit_results.append((self.cycle, kind, target, "refused"))
            return

        if kind == "flags":
            self.commits.pop(0)
            for port in target:
                self.flag_clear[port] = True
            self.commit_results.append((self.cycle, kind, target, "accepted"))
            return

        if kind == "lanes":
            self.commits.pop(0)
            if reload:
                self._count_reload_step(4)
            if not MF_MIN <= data <= MF_MAX:
                self.commit_results.append((self.cycle, kind, target, "refused"))
                return
            self.lane_enable = list(target)
            self.mf_length = data
            for lane in range(LANES):
                if not self.lane_enable[lane]:
                    self._disable_lane(lane, keep_buffer=self._in_released_port(lane))
            self.commit_results.append((self.cycle, kind, target, "accepted"))
            return

        port, port_map = target, data
        if self._conflict(port, port_map):
            self.commits.pop(0)
            if reload:
                self._count_reload_step(port)
            self.commit_results.append((self.cycle, kind, port, "refused"))
            return
        # Hold the commit while rows of the bank it overwrites are still in the pipeline
        spare = 1 - self.bank[port]
        if self._bank_busy(port, spare):
            return
        self.commits.pop(0)
        if reload:
            self._count_reload_step(port)
        self.banks[port][spare] = port_map
        self.pending[port] = True
        if self.port_state[port] != PORT_RELEASED:
            self._take_pending(port)
        self.commit_results.append((self.cycle, kind, port, "accepted"))

    def _in_released_port(self, lane):
        if not self.disabled_lane_follows_port:
            return False
        for port in range(PORTS):
            if self.port_state[port] == PORT_RELEASED and lane in self.banks[port][self.bank[port]].lanes:
                return True
        return False

    def _disable_lane(self, lane, keep_buffer=False):
        state = self.lanes[lane]

        # Forget the received word, which this cycle's lock stage has already written or dropped
        state.rx_word = None
        if keep_buffer:
            # Stop the receiver only, so the reads already issued find their words
            if state.in_word is not None:
                self._drop(state.in_word[1], "disabled")
            state.in_word = None
            return
        for tag in self._held_in_lane(state):
            self._drop(tag, "disabled")

        # Keep the lock, which the next lock stage clears as the receiver does at the edge after the enable
        kept = (state.crc_errors, state.lock_losses, state.framing_errors, state.locked)
        state.clear()
        state.crc_errors, state.lock_losses, state.framing_errors, state.locked = kept

    # accounting

    def _drop(self, tag, reason):
        lane = tag[0]
        self.live.discard(tag)
        self.dropped[lane][reason] = self.dropped[lane].get(reason, 0) + 1
        self.leave_cycles[lane].append(self.cycle + 1)

    def _held_in_lane(self, state):
        held = []
        if state.in_word is not None:
            held.append(state.in_word[1])
        if state.rx_word is not None:
            held.append(state.rx_word["tag"])
        for k in range(state.count):
            held.append(state.entries[(state.read_pointer + k) % DEPTH]["tag"])
        if state.macro_out is not None:
            held.append(state.macro_out["tag"])
        return held

    def held(self):
        tags = set()
        for state in self.lanes:
            tags.update(self._held_in_lane(state))
        stages = [self.row_read] + self.row_xbar
        for _, words in stages:
            tags.update(word["tag"] for word in words if word is not None)
        return tags

    def lost(self):
        return self.live - self.held()

    # one core clock cycle

    def step(self, lane_inputs):
        self._slot_stage()
        self._crossbar_stages()

        # Show the aligner each receiver's lock of this cycle, one edge ahead of the buffer status
        for state in self.lanes:
            state.st_locked = state.locked
        status_next = self._buffers()
        self._aligners()
        for lane, state in enumerate(self.lanes):
            (state.st_count, state.st_hold, state.st_over_window, state.st_overflow,
             state.st_misaligned) = status_next[lane]
        self._receive()
        self._capture(lane_inputs)
        self.cycle += 1

    def _slot_stage(self):
        if self.xbar_stages == 1:
            (go, banks, stale), words = self.row_read
        else:
            (go, banks, stale), words = self.row_xbar[-1]
        valid = [False] * SLOTS
        pins_cycle = self.cycle + 1
        for port in range(PORTS):
            if not go[port]:
                continue
            port_map = self.banks[port][banks[port]]
            # Drop a stale row by rule
            if stale[port]:
                for lane in port_map.lanes:
                    if words[lane] is not None:
                        self.stale_indices[port].add(words[lane]["tag"][1])
                        self._drop(words[lane]["tag"], "stale")
                continue
            # Drop a row of skip words by rule, judged on the members of the map it was read under
            if self.skip_drop:
                judged = port_map if self.skip_on_row_bank else self.banks[port][self.bank[port]]
                if all(skip_word(words[lane]) for lane in judged.lanes):
                    tags = [words[lane]["tag"] for lane in port_map.lanes if words[lane] is not None]
                    for tag in tags:
                        self._drop(tag, "skip")
                    self.skip_rows[port][tags[0][1]] = [tag[0] for tag in tags]
                    continue
            row = []
            for k, lane in enumerate(port_map.lanes):
                slot = port_map.first + k
                word = words[lane]
                if word is None:
                    self.errors.append("cycle %d: port %d slot %d has no word from lane %d"
                                       % (self.cycle, port, slot, lane))
                    continue
                if valid[slot]:
                    self.errors.append("cycle %d: slot %d driven twice" % (self.cycle, slot))
                valid[slot] = True
                self.slot_data[slot] = word["payload"]
                self.slot_ctrl[slot] = word["framing"] == FRAMING_CONTROL
                self.slot_port[slot] = port
                tag = word["tag"]
                if tag not in self.live:
                    self.errors.append("cycle %d: word %s delivered twice" % (self.cycle, tag))
                self.live.discard(tag)
                self.delivered[lane] += 1
                self.leave_cycles[lane].append(pins_cycle)
                row.append((slot, lane, tag, word["framing"], word["payload"]))
            self.rows.append((port, pins_cycle, row))
        self.slot_valid = valid
        self.slot_rows = [(go, banks, stale)]

    def _crossbar_stages(self):
        for index in range(len(self.row_xbar) - 1, 0, -1):
            self.row_xbar[index] = self.row_xbar[index - 1]
        if self.row_xbar:
            self.row_xbar[0] = self.row_read
        words = [state.macro_out for state in self.lanes]
        self.row_read = (self.row_issue, words)
        self.row_issue = self.row_aligner

    def _lock_stage(self, lane, state):
        """Lock and CRC on the receive register; returns the word to write or None."""
        word = state.rx_word
        if word is None:
            return None
        sync = word["sync"]

        if sync:
            state.crc = CRC_INIT
        state.crc = crc_word(state.crc, crc_field_masked(word["payload"], word["kind"]))
        if word["kind"] == "diag" and state.locked:
            if (word["payload"] & MASK32) != state.crc:
                state.crc_errors += 1

        # Count positions in the metaframe length taken at the last sync position
        # A new mf_length therefore applies from the next expected sync word, which still comes at the old spacing.
        if state.locked:
            state.position += 1
            if state.position == state.frame_length:
                state.position = 0
                state.frame_length = self.mf_length
                if sync:
                    state.misses = 0
                else:
                    state.misses += 1
                    if state.misses == 4:
                        state.locked = False
                        state.candidate = False
                        state.lock_losses += 1
        elif state.candidate:
            state.position += 1
            if state.position == state.frame_length:
                state.position = 0
                state.frame_length = self.mf_length
                if sync:
                    state.candidate_count += 1
                    if state.candidate_count == 4:
                        state.locked = True
                        state.misses = 0
                else:
                    state.candidate = False
        elif sync:
            state.candidate = True
            state.candidate_count = 1
            state.position = 0
            state.frame_length = self.mf_length

        if state.locked:
            return word
        self._drop(word["tag"], "unlocked")
        return None

    def _buffers(self):
        status_next = []
        for lane, state in enumerate(self.lanes):
            # status from the buffer before this edge
            head = state.entries[state.read_pointer] if state.count else None
            hold = state.mode == MODE_HUNT and head is not None and head["sync"]
            over_window = hold and state.count >= WINDOW + 2
            overflow = False
            misaligned = False
            locked = state.locked

            # Clear a disabled lane's lock without counting a loss
            if self.lane_enable[lane]:
                write = self._lock_stage(lane, state)
            else:
                write = None
                state.locked = False
                state.candidate = False
            state.macro_out = None
            count_before = state.count

            if state.mode == MODE_NONE:
                for k in range(state.count):
                    self._drop(state.entries[(state.read_pointer + k) % DEPTH]["tag"], "none")
                state.read_pointer = state.write_pointer
                state.count = 0
                if write is not None:
                    self._drop(write["tag"], "none")
                    write = None
                if state.read:
                    self.errors.append("cycle %d: read of lane %d in mode NONE" % (self.cycle, lane))
            elif state.flush:
                for k in range(state.count):
                    self._drop(state.entries[(state.read_pointer + k) % DEPTH]["tag"], "flush")
                state.read_pointer = state.write_pointer
                state.count = 0
            elif state.mode == MODE_HUNT:
                if state.read:
                    self.errors.append("cycle %d: read of lane %d in mode HUNT" % (self.cycle, lane))
                if head is not None and not head["sync"]:
                    self._drop(head["tag"], "hunt")
                    state.read_pointer = (state.read_pointer + 1) % DEPTH
                    state.count -= 1
            elif state.read:
                if head is None:
                    self.errors.append("cycle %d: read of empty lane %d" % (self.cycle, lane))
                else:
                    state.macro_out = head
                    misaligned = head["sync"] != state.expect_sync
                    state.read_pointer = (state.read_pointer + 1) % DEPTH
                    state.count -= 1

            # Empty the buffer while the lane is not locked, so that it holds no word from before the current lock
            # A read issued in the cycle before the lock fell still takes its head word, as in the buffer.
            if not locked:
                for k in range(state.count):
                    self._drop(state.entries[(state.read_pointer + k) % DEPTH]["tag"], "unlocked")
                state.read_pointer = state.write_pointer
                state.count = 0

            # A write into a full buffer is refused even with a read in the same edge, so the macro
            # never reads and writes one address together.
            if write is not None:
                if count_before == DEPTH and not state.flush:
                    overflow = True
                    self._drop(write["tag"], "overflow")
                else:
                    state.entries[state.write_pointer] = write
                    state.write_pointer = (state.write_pointer + 1) % DEPTH
                    state.count += 1
            self.max_count[lane] = max(self.max_count[lane], state.count)
            status_next.append((count_before, hold, over_window, overflow, misaligned))
        return status_next

    def _available(self, lane):
        state = self.lanes[lane]
        in_flight = int(state.read) + int(state.read_previous)
        return state.st_count - in_flight >= 1

    def _backlog(self, lane):
        state = self.lanes[lane]
        in_flight = int(state.read) + int(state.read_previous)
        return state.st_count - in_flight >= STALE_BACKLOG

    def hold_reads(self, port, cycles):
        """Issue no read for the port for some cycles, as at a sync row while its commit is checked."""
        self.read_hold[port] = cycles

    def _aligners(self):
        # Find members above 48 entries before a commit can change the members
        deep = [False] * PORTS
        for port in range(PORTS):
            if self.port_state[port] != PORT_DISABLED:
                members = self.banks[port][self.bank[port]].lanes
                deep[port] = any(self.lanes[lane].st_count > HIGH_WATER for lane in members)
        self.flag_clear = [False] * PORTS
        self._intake_commit()

        # Set wins over a clear in the same cycle
        if self.high_water_flag:
            for port in range(PORTS):
                self.high_water[port] = deep[port] or (self.high_water[port] and not self.flag_clear[port])
        reads = [False] * LANES
        flushes = [False] * LANES
        expects = [False] * LANES
        go = [False] * PORTS
        stale = [False] * PORTS
        banks = list(self.bank)

        for port in range(PORTS):
            state = self.port_state[port]
            if state == PORT_DISABLED:
                continue
            members = self.banks[port][self.bank[port]].lanes
            status = [self.lanes[lane] for lane in members]

            # Ignore member status for a few cycles after a flush or a new member set
            if self.guard[port]:
                self.guard[port] -= 1
                continue

            if state == PORT_HUNT:
                # Release only on members that are enabled and locked now, because a hold registered before a
                # disable or a lost lock can still show
                all_hold = all(s.st_hold and s.st_locked and self.lane_enable[lane]
                               for lane, s in zip(members, status))
                overflow = any(s.st_overflow for s in status)
                over_window = any(s.st_over_window for s in status)
                timeout = over_window and (self.timeout_priority or not all_hold)
                if overflow or timeout:
                    self._flush(port, members, flushes)
                elif all_hold and all(self._available(lane) for lane in members):
                    self.port_state[port] = PORT_RELEASED
                    self.releases[port] += 1
                    self.row[port] = 0
                    self.idle[port] = 0
                    self._read_row(port, members, reads, expects, go, banks, stale)
                continue

            ended = any(s.st_misaligned or s.st_overflow or not s.st_locked for s in status)
            if ended or self.idle[port] >= IDLE_LIMIT:
                self._flush(port, members, flushes)
                if self.pending[port]:
                    self._take_pending(port)
                else:
                    self.port_state[port] = PORT_HUNT
                continue

            read_map = self.banks[port][self.bank[port]]
            if self.pending[port] and self.row[port] == 0:
                new_map = self.banks[port][1 - self.bank[port]]
                if not new_map.enable or set(new_map.lanes) - set(read_map.lanes):
                    self._take_pending(port)
                    continue
                read_map = new_map

            if self.read_hold[port]:
                self.read_hold[port] -= 1
                self.idle[port] += 1
            elif all(self._available(lane) for lane in read_map.lanes):
                if read_map is not self.banks[port][self.bank[port]]:
                    self.bank[port] = 1 - self.bank[port]
                    self.pending[port] = False
                    banks[port] = self.bank[port]
                self._read_row(port, read_map.lanes, reads, expects, go, banks, stale)
            else:
                self.idle[port] += 1

        # lane controls, registered
        modes = [MODE_NONE] * LANES
        for port in range(PORTS):
            state = self.port_state[port]
            if state == PORT_DISABLED:
                continue
            # A disabled lane follows its released port until the release ends
            for lane in self.banks[port][self.bank[port]].lanes:
                if state == PORT_RELEASED and self.disabled_lane_follows_port:
                    modes[lane] = MODE_RUN
                elif self.lane_enable[lane]:
                    modes[lane] = MODE_RUN if state == PORT_RELEASED else MODE_HUNT
        for lane, state in enumerate(self.lanes):
            state.read_previous = state.read
            state.read = reads[lane]
            state.flush = flushes[lane] or lane in self.join_flush
            state.expect_sync = expects[lane]
            state.mode = modes[lane]
        self.join_flush = set()
        self.row_aligner = (go, banks, stale)

    def _flush(self, port, members, flushes):
        for lane in members:
            flushes[lane] = True
        self.align_errors[port] += 1
        self.port_state[port] = PORT_HUNT
        self.row[port] = 0
        self.idle[port] = 0
        if self.flush_guard:
            self.guard[port] = SETTLE

    def _read_row(self, port, members, reads, expects, go, banks, stale):
        for lane in members:
            reads[lane] = True
            expects[lane] = self.row[port] == 0
        go[port] = True
        banks[port] = self.bank[port]
        # Read but do not deliver a row that would leave the slots too late
        if self.stale_guard and all(self._backlog(lane) for lane in members):
            stale[port] = True
            self.stale_rows[port] = (self.stale_rows[port] + 1) % 256
        self.row[port] = (self.row[port] + 1) % self.mf_length
        self.idle[port] = 0

    def _receive(self):
        for lane, state in enumerate(self.lanes):
            captured = state.in_word
            state.rx_word = None
            if captured is None:
                continue
            word, tag = captured
            framing = (word >> 64) & 3
            payload = word & MASK64
            if (word >> 66) & 1:
                payload ^= MASK64
            if framing in (0, 3):
                state.framing_errors += 1
            sync = framing == FRAMING_CONTROL and payload == SYNC_WORD
            state_word = framing == FRAMING_CONTROL and payload >> 58 == STATE_TYPE
            # Take the state word only at metaframe position 1
            # A scrambled skip or diagnostic word can show the state type in its line bits. A locked
            # lane finds position 1 from its position counter, so a damaged sync word does not hide it.
            if self.state_rule == "position":
                at_one = state.position == 0 if state.locked else state.after_sync
                state_word = state_word and at_one
            elif self.state_rule == "after_sync":
                state_word = state_word and state.after_sync
            state.after_sync = sync
            kind = "data"
            if sync:
                kind = "sync"
            elif state_word:
                kind = "state"
                state.descrambler = payload & MASK58
            else:
                payload, state.descrambler = scramble(payload, state.descrambler)

            # Take the word at position mf_length - 1 of a locked lane as the diagnostic word
            # Its framing and type bits are not looked at, so one bit error on the wire can neither hide a
            # metaframe from the CRC check nor add a check of its own.
            if state.locked and state.position == state.frame_length - 2:
                kind = "diag"
            state.rx_word = {"framing": framing, "payload": payload, "sync": sync,
                             "kind": kind, "tag": tag}

    def _capture(self, lane_inputs):
        for lane, state in enumerate(self.lanes):
            valid, word, tag = lane_inputs[lane]
            state.in_word = None
            if not valid:
                continue
            tag = (lane, tag, self.cycle)
            self.live.add(tag)
            self.accepted[lane] += 1
            if not self.lane_enable[lane]:
                self._drop(tag, "disabled")
                continue
            state.in_word = (word, tag)


class Bench:
    """Drives every lane from its own transmitter, with lane lead (skew) and a valid pattern."""

    def __init__(self, mf_length=128, xbar_stages=2, seed=1, skip_positions=None, **options):
        self.model = ScheatModel(xbar_stages=xbar_stages, **options)
        self.mf_length = mf_length
        skip_positions = skip_positions or {}
        self.transmitters = [LaneTransmitter(mf_length, seed * 1000 + lane, skip_positions.get(lane, (2,)))
                             for lane in range(LANES)]
        self.index = [0] * LANES
        self.expected = {}
        self.sending = [True] * LANES
        self.valid_phase = [3] * LANES
        self.corrupt = set()
        # XOR masks on the 67-bit line word, by (lane, transmit index)
        self.flips = {}
        self.model.configure([True] * LANES, mf_length)

    def lead(self, lane, words):
        """Start a lane this many words further on, so it runs early by that many words."""
        for _ in range(words):
            self.transmitters[lane].next_word()
        self.index[lane] += words

    def lane_inputs(self):
        cycle = self.model.cycle
        inputs = []
        for lane in range(LANES):
            if not self.sending[lane] or cycle % 4 == self.valid_phase[lane]:
                inputs.append((False, 0, None))
                continue
            word, framing, plain, kind = self.transmitters[lane].next_word()
            index = self.index[lane]
            if (lane, index) in self.corrupt:
                word ^= 1 << 5
            word ^= self.flips.get((lane, index), 0)
            self.expected[(lane, index)] = (framing, plain, kind)
            self.index[lane] += 1
            inputs.append((True, word, index))
        return inputs

    def run(self, cycles):
        for _ in range(cycles):
            self.model.step(self.lane_inputs())

    def run_until(self, condition, limit=20000):
        for _ in range(limit):
            if condition():
                return True
            self.model.step(self.lane_inputs())
        return False

    def position(self, lane):
        return self.index[lane] % self.mf_length

    def check_rows(self, since=0):
        """Check rows on the slots; return (errors, max latency, row count)."""
        errors = []
        latency = 0
        last_index = {}
        count = 0
        for port, pins_cycle, row in self.model.rows:
            if pins_cycle < since:
                continue
            count += 1
            indices = {tag[1] for _, _, tag, _, _ in row}
            if len(indices) != 1:
                errors.append("cycle %d: port %d row mixes indices %s" % (pins_cycle, port, sorted(indices)))
                continue
            index = indices.pop()
            for slot, lane, tag, framing, payload in row:
                expected = self.expected[(lane, tag[1])]
                if (framing, payload) != expected[:2]:
                    errors.append("cycle %d: slot %d lane %d word %d data mismatch"
                                  % (pins_cycle, slot, lane, tag[1]))
            previous = last_index.get(port)
            dropped = self.model.stale_indices[port] | set(self.model.skip_rows[port])
            if previous is not None:
                while previous + 1 in dropped and previous + 1 != index:
                    previous += 1
            if previous is not None and index != previous + 1:
                errors.append("cycle %d: port %d row %d follows row %d" % (pins_cycle, port, index, previous))
            last_index[port] = index
            latency = max(latency, pins_cycle - max(tag[2] for _, _, tag, _, _ in row))
        for port in range(len(self.model.skip_rows)):
            for index, lanes in sorted(self.model.skip_rows[port].items()):
                if any(self.expected[(lane, index)][2] != "skip" for lane in lanes):
                    errors.append("port %d row %d dropped, but not every word of it is a skip word" % (port, index))
        return errors, latency, count

    def throughput(self, start, length):
        """Lane words leaving (slot or rule) per 1000 cycles, minimum over lanes."""
        assert length % 4 == 0
        figures = []
        for lane in range(LANES):
            left = sum(1 for cycle in self.model.leave_cycles[lane] if start <= cycle < start + length)
            figures.append(left * 1000 / length)
        return min(figures), figures
