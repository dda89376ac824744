"""Transaction-level reference model of the nqs block and of the I/O die's link duties."""

from collections import deque
from dataclasses import dataclass, field

DRIVES = 16
PORTS = 4
LANES = 2
SLOTS_PER_DRIVE = 16
SQ_DEPTH = 16
TAGS_PER_PORT = 64
DATA_SLOTS = 32
LANE_QUEUE_DEPTH = 2
LANE_CREDITS = 16
PORT_QUEUE_DEPTH = 16
ERROR_QUEUE_DEPTH = 2
RX_FIFO_DEPTH = 8
MAX_DATA_BEATS = 16
DEBT_FLOOR = 256

STATUS_INVALID_NS = 0x400B
STATUS_INVALID_FIELD = 0x4002

LINK_RESET = 0
LINK_INIT = 1
LINK_RUN = 2

REG_ID = 0x00
REG_STATUS = 0x01
REG_DISPATCHED = 0x02
REG_COMPLETED = 0x03
REG_ERRORS = 0x04
REG_NS_CFG = 0x40
ID_VALUE = 0x4E515301

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    """A peer broke the interface rules (overflow, credit or protocol violation)."""


def field_of(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def make_sqe(opcode, cid, nsid, words=None):
    """Return the four 128-bit beats of a submission queue entry."""
    raw = bytearray(64)
    if words:
        for index, word in words.items():
            raw[4 * index:4 * index + 4] = (word & MASK32).to_bytes(4, "little")
    cdw0 = (opcode & 0xFF) | ((cid & MASK16) << 16)
    raw[0:4] = cdw0.to_bytes(4, "little")
    raw[4:8] = (nsid & MASK32).to_bytes(4, "little")
    return [int.from_bytes(raw[16 * n:16 * n + 16], "little") for n in range(4)]


def make_cqe(dw0=0, sqhd=0, sqid=0, cid=0, status=0, dw1=0, phase=0):
    return ((dw0 & MASK32)
            | (dw1 & MASK32) << 32
            | (sqhd & MASK16) << 64
            | (sqid & 0xF) << 80
            | (cid & MASK16) << 96
            | (phase & 1) << 112
            | (status & 0x7FFF) << 113)


def link_cid(drive, tag):
    return (drive & 0xF) << 8 | (tag & 0xFF)


def bank_of(drive):
    return drive & 3


def bank_row(drive, slot, beat):
    return (drive >> 2) << 6 | slot << 2 | beat


def dispatch_interval_bound(commands):
    """Least mean core cycles between dispatches for a list of (drive, data_flits).

    Each lane moves one flit per two core cycles, and a bank serves one access a
    cycle, four writes and four reads per command.
    """
    if not commands:
        return 0.0
    count = len(commands)
    flits = sum(4 + data for _, data in commands)
    lane_bound = 2.0 * flits / LANES / count
    per_bank = [0] * 4
    for drive, _ in commands:
        per_bank[bank_of(drive)] += 1
    bank_bound = 8.0 * max(per_bank) / count
    return max(lane_bound, bank_bound)


@dataclass
class Command:
    port: int
    ns: int
    drive: int
    slot: int
    cid: int
    sqe: list
    data: list = field(default_factory=list)
    data_lane: int = 0
    data_slot: int = 0

    @property
    def has_data(self):
        return bool(self.data)

    @property
    def data_flits(self):
        return len(self.data)

    @property
    def cost(self):
        return 4 + self.data_flits


@dataclass
class Dispatch:
    command: Command
    tag: int
    lane: int
    bank: int
    rows: list


@dataclass
class LinkCommand:
    lane: int
    tag: int
    drive: int
    flits: list
    kinds: list


@dataclass
class CompletionEvent:
    lane: int
    tag: int
    drive: int
    head_accepted: bool
    delivered: bool
    port: int = None
    cqe: int = None


class CapsuleUnit:
    def __init__(self):
        self.clear()

    def clear(self):
        self.state = "idle"
        self.beats = 0
        self.cid = 0
        self.ns = None
        self.drive = None
        self.slot = None
        self.data_lane = None
        self.data_slot = None
        self.sqe = []
        self.data = []
        self.claimed = False


class LinkLane:
    def __init__(self):
        self.clear()

    def clear(self):
        self.state = LINK_RESET
        self.rx_reset_active = False
        self.die_reset_seen = False
        self.io_state = LINK_RESET
        self.sent = 0
        self.consumed = 0
        self.queue = deque()
        self.fifo = deque()
        self.receipt = 0


class NqsModel:
    def __init__(self, num_ns=32):
        if not 16 <= num_ns <= 48:
            raise ValueError("NUM_NS must be 16..48")
        self.num_ns = num_ns
        self.te_pending = [deque() for _ in range(PORTS)]
        self.reset_core()

    # core reset

    def reset_core(self):
        self.ns_enable = [1] * self.num_ns
        self.ns_drive = [ns & 0xF for ns in range(self.num_ns)]
        self.ns_quantum = [8] * self.num_ns
        self.map_refused = 0
        self.dispatched = 0
        self.completed = 0
        self.errors = 0

        self.capsule = [CapsuleUnit() for _ in range(PORTS)]
        self.stage = [None] * PORTS
        self.bank_slots = [[False] * SLOTS_PER_DRIVE for _ in range(DRIVES)]
        self.data_slots = [[False] * DATA_SLOTS for _ in range(LANES)]
        self.bank_reads = [0] * 4

        self.ns_queue = [deque() for _ in range(self.num_ns)]
        self.credit = [0] * self.num_ns
        self.refills = 0
        self.turn = 0
        self.borrow_search = 0
        self.ns_hold_count = [0] * self.num_ns
        self.head = [0] * DRIVES
        self.tail = [0] * DRIVES
        self.free_tags = [deque(range(port * TAGS_PER_PORT, (port + 1) * TAGS_PER_PORT))
                          for port in range(PORTS)]
        self.reserved_tags = [0] * PORTS
        self.context = [None] * 256

        self.port_queue = [deque() for _ in range(PORTS)]
        self.error_queue = [deque() for _ in range(PORTS)]
        self.port_count = [0] * PORTS
        self.te_prefer_error = [False] * PORTS
        self.merge_lane = 0
        self.dropped_completions = 0

        self.lanes = [LinkLane() for _ in range(LANES)]
        self.core_reset_flag = True

        # the transport engines keep presenting their beats
        for port in range(PORTS):
            self._advance(port)

    # register ring

    def quantum(self, ns):
        return self.ns_quantum[ns] or 1

    def ns_hold(self, ns):
        return self.ns_hold_count[ns] != 0

    def ring_read(self, addr):
        addr &= 0xFF
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_STATUS:
            return self.map_refused | self.lanes[0].state << 4 | self.lanes[1].state << 6
        if addr == REG_DISPATCHED:
            return self.dispatched & MASK32
        if addr == REG_COMPLETED:
            return self.completed & MASK32
        if addr == REG_ERRORS:
            return self.errors & MASK32
        ns = addr - REG_NS_CFG
        if 0 <= ns < self.num_ns:
            return self.ns_enable[ns] | self.ns_drive[ns] << 8 | self.quantum(ns) << 16
        return 0

    def ring_write(self, addr, value):
        """Perform a register write; return the response data (1 when refused)."""
        addr &= 0xFF
        value &= MASK32
        if addr == REG_STATUS:
            if value & 1:
                self.map_refused = 0
            return 0
        ns = addr - REG_NS_CFG
        if not 0 <= ns < self.num_ns:
            return 0
        drive = field_of(value, 11, 8)
        if drive != self.ns_drive[ns] and (self.ns_enable[ns] or self.ns_hold(ns)):
            self.map_refused = 1
            return 1
        self.ns_enable[ns] = value & 1
        self.ns_drive[ns] = drive
        self.ns_quantum[ns] = field_of(value, 23, 16)
        return 0

    # capsule input

    def submit_beats(self, port, beats):
        """Queue (data, first, last) beats at te{port}_cmd; they transfer as ready allows."""
        for data, first, last in beats:
            self.te_pending[port].append((data, bool(first), bool(last)))
        self._advance(port)

    def submit_capsule(self, port, beats):
        count = len(beats)
        self.submit_beats(port, [(data, n == 0, n == count - 1) for n, data in enumerate(beats)])

    def cmd_ready(self, port):
        return self.stage[port] is None

    def _advance(self, port):
        while True:
            if self.stage[port] is not None:
                if not self._process(port, *self.stage[port]):
                    return
                self.stage[port] = None
            if not self.te_pending[port]:
                return
            self.stage[port] = self.te_pending[port].popleft()

    def _retry_all(self):
        for port in range(PORTS):
            self._advance(port)

    def _error(self, port, cid, status):
        if len(self.error_queue[port]) >= ERROR_QUEUE_DEPTH:
            return False
        self.error_queue[port].append(make_cqe(cid=cid, status=status))
        self.errors += 1
        return True

    def _drop_capsule(self, port, unit):
        ns = unit.ns if unit.claimed else None
        if ns is not None:
            self.ns_hold_count[ns] -= 1
        if unit.slot is not None:
            self.bank_slots[unit.drive][unit.slot] = False
            self.reserved_tags[port] -= 1
        if unit.data_slot is not None:
            self.data_slots[unit.data_lane][unit.data_slot] = False
        unit.clear()

        # a debt goes with the last command of its namespace
        if ns is not None and not self._has_command(ns):
            self.credit[ns] = max(self.credit[ns], 0)

    def _process(self, port, data, first, last):
        """Process one accepted beat; return False while the unit must stall."""
        unit = self.capsule[port]

        # first beat in mid-capsule ends the partial one
        if first and unit.state == "cmd":
            if not self._error(port, unit.cid, STATUS_INVALID_FIELD):
                return False
            self._drop_capsule(port, unit)
        if first and unit.state == "drop":
            unit.clear()

        if unit.state == "idle":
            if not first:
                return True
            return self._start(port, unit, data, last)

        if unit.state == "drop":
            if last:
                unit.clear()
            return True

        return self._command_beat(port, unit, data, last)

    def _start(self, port, unit, data, last):
        # a unit stalled for a bank slot keeps the drive it read from the map
        if not unit.claimed:
            cid = field_of(data, 31, 16)
            nsid = field_of(data, 63, 32)
            if not (1 <= nsid <= self.num_ns and self.ns_enable[nsid - 1]):
                if not self._error(port, cid, STATUS_INVALID_NS):
                    return False
                unit.cid = cid
                unit.state = "idle" if last else "drop"
                return True
            if last:
                return self._error(port, cid, STATUS_INVALID_FIELD)
            unit.cid = cid
            unit.ns = nsid - 1
            unit.drive = self.ns_drive[unit.ns]
            unit.claimed = True
            self.ns_hold_count[unit.ns] += 1

        # the slot comes with a tag of the port, reserved until the pick
        if len(self.free_tags[port]) <= self.reserved_tags[port]:
            return False
        slot = self._alloc_bank_slot(unit.drive)
        if slot is None:
            return False
        self.reserved_tags[port] += 1
        unit.slot = slot
        unit.sqe = [data]
        unit.beats = 1
        unit.state = "cmd"
        return True

    def _command_beat(self, port, unit, data, last):
        if unit.beats < 3:
            if last:
                if not self._error(port, unit.cid, STATUS_INVALID_FIELD):
                    return False
                self._drop_capsule(port, unit)
                return True
            unit.sqe.append(data)
            unit.beats += 1
            return True

        if unit.beats == 3:
            if last:
                unit.sqe.append(data)
                self._enqueue(port, unit)
                return True
            if unit.data_slot is None:
                allocated = self._alloc_data_slot()
                if allocated is None:
                    return False
                unit.data_lane, unit.data_slot = allocated
            unit.sqe.append(data)
            unit.beats = 4
            return True

        if len(unit.data) >= MAX_DATA_BEATS:
            if not self._error(port, unit.cid, STATUS_INVALID_FIELD):
                return False
            self._drop_capsule(port, unit)
            unit.state = "idle" if last else "drop"
            return True
        unit.data.append(data)
        if last:
            self._enqueue(port, unit)
        return True

    def _alloc_bank_slot(self, drive):
        for slot, used in enumerate(self.bank_slots[drive]):
            if not used:
                self.bank_slots[drive][slot] = True
                return slot
        return None

    def _alloc_data_slot(self):
        free = [self.data_slots[lane].count(False) for lane in range(LANES)]
        lane = 1 if free[1] > free[0] else 0
        if free[lane] == 0:
            return None
        slot = self.data_slots[lane].index(False)
        self.data_slots[lane][slot] = True
        return lane, slot

    def _enqueue(self, port, unit):
        command = Command(port=port, ns=unit.ns, drive=unit.drive, slot=unit.slot, cid=unit.cid,
                          sqe=list(unit.sqe), data=list(unit.data),
                          data_lane=unit.data_lane or 0, data_slot=unit.data_slot or 0)
        self.ns_queue[unit.ns].append(command)
        unit.clear()

    # scheduler

    def sq_used(self, drive):
        return (self.tail[drive] - self.head[drive]) & MASK16

    def drive_eligible(self, drive):
        return self.sq_used(drive) < SQ_DEPTH

    def lane_room(self, lane):
        return len(self.lanes[lane].queue) < LANE_QUEUE_DEPTH

    def _choose_lane(self, command):
        if command.has_data:
            return command.data_lane if self.lane_room(command.data_lane) else None
        for lane in range(LANES):
            if self.lane_room(lane):
                return lane
        return None

    def _eligible(self, ns):
        if not self.ns_queue[ns]:
            return False
        command = self.ns_queue[ns][0]
        return (self.drive_eligible(command.drive)
                and bool(self.free_tags[command.port])
                and self._choose_lane(command) is not None)

    def _has_command(self, ns):
        return bool(self.ns_queue[ns]) or any(unit.claimed and unit.ns == ns for unit in self.capsule)

    def _waiting(self, ns):
        if self.ns_queue[ns]:
            return self.drive_eligible(self.ns_queue[ns][0].drive)

        # A claimed command that is not queued here waits for its transport engine's next beat, for
        # a tag, for a slot of a drive with all 16 slots in use or for a data slot while none is
        # free, since the model writes beats without cycles, and none of these counts as waiting.
        # A capsule dropped as bad never reaches the queue, so it never counts either.
        return False

    def _first_from(self, start, namespaces):
        order = [(start + step) % self.num_ns for step in range(self.num_ns)]
        return next(ns for ns in order if ns in namespaces)

    def pick(self):
        """Dispatch one command by DRR, borrowed when only a waiting namespace that cannot be picked
        has credit; None when nothing is eligible."""
        waiting = [ns for ns in range(self.num_ns) if self._waiting(ns)]

        # Cycles are not modelled, so the refills of successive cycles without credit in any
        # waiting namespace come here in a row, and the context write buffer never delays them.
        while waiting and not any(self.credit[ns] > 0 for ns in waiting):
            self._refill()

        eligible = [ns for ns in waiting if self._eligible(ns)]
        if not eligible:
            return None
        on_credit = [ns for ns in eligible if self.credit[ns] > 0]
        if on_credit:
            return self._dispatch(self._first_from(self.turn, on_credit))

        # A waiting namespace that cannot be picked holds credit, so this cycle has no refill and
        # borrows. A command claimed but not queued never counts as waiting here (see _waiting),
        # so no namespace of the borrower's bank can hold the borrow back for one.
        return self._dispatch(self._first_from(self.borrow_search, eligible), borrowed=True)

    def _refill(self):
        self.refills += 1
        for ns in range(self.num_ns):
            ceiling = 2 * self.quantum(ns)
            if self.credit[ns] < ceiling:
                self.credit[ns] = min(self.credit[ns] + self.quantum(ns), ceiling)

    def _dispatch(self, ns, borrowed=False):
        command = self.ns_queue[ns].popleft()
        self.credit[ns] = max(self.credit[ns] - command.cost, -DEBT_FLOOR)
        if not self._has_command(ns):
            self.credit[ns] = max(self.credit[ns], 0)

        # a borrow leaves the turn, but a holder that borrows still passes it on after its charge
        if borrowed:
            self.borrow_search = (ns + 1) % self.num_ns
            if ns == self.turn:
                self.turn = (ns + 1) % self.num_ns
        else:
            self.turn = ns if self.credit[ns] > 0 else (ns + 1) % self.num_ns

        lane = self._choose_lane(command)
        tag = self.free_tags[command.port].popleft()
        self.reserved_tags[command.port] -= 1
        self.context[tag] = (command.cid, ns)
        self.tail[command.drive] = (self.tail[command.drive] + 1) & MASK16
        self.bank_slots[command.drive][command.slot] = False
        bank = bank_of(command.drive)
        self.bank_reads[bank] += 1
        self.dispatched += 1

        dispatch = Dispatch(command=command, tag=tag, lane=lane, bank=bank,
                            rows=[bank_row(command.drive, command.slot, beat) for beat in range(4)])
        self.lanes[lane].queue.append(dispatch)
        self._retry_all()
        return dispatch

    # transmit lanes

    def lane_credit(self, lane):
        link = self.lanes[lane]
        return (link.sent - link.consumed) & 0xFF < LANE_CREDITS

    def transmit(self, lane):
        """Send the next queued command on a lane, or None while the lane may not send."""
        link = self.lanes[lane]
        if link.state != LINK_RUN or not link.queue or not self.lane_credit(lane):
            return None
        dispatch = link.queue.popleft()
        link.sent = (link.sent + 1) & 0xFF
        command = dispatch.command

        flits = list(command.sqe)
        flits[0] = (flits[0] & ~(MASK16 << 16)) | link_cid(command.drive, dispatch.tag) << 16
        flits += command.data
        kinds = ["HEAD", "BODY", "BODY", "LAST"] if not command.has_data else \
            ["HEAD", "BODY", "BODY", "BODY"] + ["BODY"] * (command.data_flits - 1) + ["LAST"]
        if command.has_data:
            self.data_slots[command.data_lane][command.data_slot] = False
            self._retry_all()
        return LinkCommand(lane=lane, tag=dispatch.tag, drive=command.drive, flits=flits, kinds=kinds)

    def run(self):
        """Pick and transmit until nothing moves; return the commands sent."""
        sent = []
        while True:
            moved = False
            for lane in range(LANES):
                command = self.transmit(lane)
                if command:
                    sent.append(command)
                    moved = True
            if self.pick():
                moved = True
            if not moved:
                return sent

    # link state

    def _answered(self, lane):
        link = self.lanes[lane]
        return link.die_reset_seen and not link.rx_reset_active

    def _update_lanes(self):
        for lane in range(LANES):
            self._update_lane(lane)

    def _update_lane(self, lane):
        link = self.lanes[lane]
        if link.state == LINK_RESET:
            if not self._answered(lane):
                return
            # after a core reset every lane must have its answer before any sends INIT
            if self.core_reset_flag and not all(
                    self.lanes[other].state != LINK_RESET or self._answered(other)
                    for other in range(LANES)):
                return
            link.state = LINK_INIT
            link.sent = 0
            link.consumed = 0
        if link.state == LINK_INIT and link.io_state in (LINK_INIT, LINK_RUN):
            link.state = LINK_RUN
            self.core_reset_flag = False
        elif link.state == LINK_RUN and link.io_state == LINK_RESET:
            link.state = LINK_INIT
            link.sent = 0
            link.consumed = 0

    def rx_link(self, lane, state, count=None):
        """A LINK flit from the I/O die: its state and, optionally, its consumed command count."""
        link = self.lanes[lane]
        if link.rx_reset_active:
            return
        if state == LINK_RESET:
            link.die_reset_seen = True
            link.io_state = LINK_RESET
        elif link.die_reset_seen:
            link.io_state = state
            if count is not None and link.state != LINK_RESET:
                link.consumed = count & 0xFF
        self._update_lanes()

    def tx_link(self, lane):
        """Data of our LINK flit on a lane (all zero while the lane sends the reset code)."""
        link = self.lanes[lane]
        if link.state == LINK_RESET:
            return {"state": LINK_RESET, "core_reset": 0, "port_count": [0] * PORTS, "receipt": 0}
        return {"state": link.state, "core_reset": int(self.core_reset_flag),
                "port_count": list(self.port_count), "receipt": link.receipt}

    def reset_rx(self, lane, hold=False):
        """Assert rx{lane}_rst_n (and release it unless hold is set)."""
        link = self.lanes[lane]
        link.rx_reset_active = True
        link.fifo.clear()
        link.state = LINK_RESET
        link.die_reset_seen = False
        link.io_state = LINK_RESET
        if not hold:
            self.release_rx(lane)

    def release_rx(self, lane):
        self.lanes[lane].rx_reset_active = False
        self._update_lanes()

    # completion path

    def receive(self, lane, cqe):
        """A HEAD flit arrives on rx{lane}; return False when the lane drops it."""
        link = self.lanes[lane]
        if link.rx_reset_active or link.state == LINK_RESET:
            return False
        if len(link.fifo) >= RX_FIFO_DEPTH:
            raise ModelError(f"rx{lane} FIFO overflow")
        link.fifo.append(cqe)
        return True

    def pop(self, lane=None):
        """Take one completion from the receive FIFOs (alternating when both hold one)."""
        if lane is None:
            ready = [index for index in range(LANES) if self.lanes[index].fifo]
            if not ready:
                return None
            lane = self.merge_lane if self.merge_lane in ready else ready[0]
        link = self.lanes[lane]
        if not link.fifo:
            return None
        self.merge_lane = 1 - lane
        cqe = link.fifo.popleft()
        link.receipt = (link.receipt + 1) & MASK16
        return self._complete(lane, cqe)

    def complete(self, lane, cqe):
        if not self.receive(lane, cqe):
            return None
        return self.pop(lane)

    def drain(self):
        events = []
        while True:
            event = self.pop()
            if event is None:
                return events
            events.append(event)

    def _complete(self, lane, cqe):
        sqhd = field_of(cqe, 79, 64)
        drive = field_of(cqe, 83, 80)
        tag = field_of(cqe, 103, 96)

        # credit decode never waits for the context
        accepted = (sqhd - self.head[drive]) & MASK16 <= self.sq_used(drive)
        if accepted:
            self.head[drive] = sqhd

        event = CompletionEvent(lane=lane, tag=tag, drive=drive, head_accepted=accepted, delivered=False)
        if self.context[tag] is None:
            self.dropped_completions += 1
            return event

        host_cid, ns = self.context[tag]
        port = tag >> 6
        if len(self.port_queue[port]) >= PORT_QUEUE_DEPTH:
            raise ModelError(f"port {port} completion queue overflow")
        out = make_cqe(dw0=field_of(cqe, 31, 0), cid=host_cid, status=field_of(cqe, 127, 113))
        self.port_queue[port].append(out)
        self.context[tag] = None
        self.free_tags[port].append(tag)
        self.ns_hold_count[ns] -= 1
        self._advance(port)
        event.delivered = True
        event.port = port
        event.cqe = out
        return event

    def te_pop(self, port):
        """te{port}_cpl transfers one completion; link and error queues alternate."""
        link_queue = self.port_queue[port]
        error_queue = self.error_queue[port]
        use_error = bool(error_queue) and (not link_queue or self.te_prefer_error[port])
        if use_error:
            cqe = error_queue.popleft()
            self.te_prefer_error[port] = False
            self._advance(port)
            return cqe
        if not link_queue:
            return None
        cqe = link_queue.popleft()
        self.te_prefer_error[port] = True
        self.port_count[port] = (self.port_count[port] + 1) & 0x3F
        self.completed += 1
        return cqe


class IoDie:
    """The I/O die as the link expects it: drive queues, completions and the reset duties."""

    def __init__(self, model):
        self.model = model
        self.reset_queues()

    def reset_queues(self):
        self.sq = [deque() for _ in range(DRIVES)]
        self.freed = [0] * DRIVES
        self.done = [deque() for _ in range(PORTS)]
        self.sent_per_port = [0] * PORTS
        self.log = [[] for _ in range(LANES)]
        self.log_base = [0] * LANES
        self.consumed = [0] * LANES

    def start(self):
        """Answer our reset code on every lane that is not in RUN; True once both run.

        After a core reset the queues are recreated only when both lanes show the
        core reset flag in their INIT flits.
        """
        model = self.model
        lanes = [lane for lane in range(LANES) if model.lanes[lane].state != LINK_RUN]
        for lane in lanes:
            model.rx_link(lane, LINK_RESET)
        ours = {lane: model.tx_link(lane) for lane in lanes}
        waiting = [lane for lane in lanes if ours[lane]["state"] == LINK_INIT]
        core = any(ours[lane]["core_reset"] for lane in waiting)
        if core:
            if len(waiting) != LANES:
                return False
            self.reset_queues()
        for lane in waiting:
            if not core:
                self.trim(lane, ours[lane]["receipt"])
            self.consumed[lane] = 0
            model.rx_link(lane, LINK_RUN, 0)
            for cqe in self.log[lane]:
                self._send(lane, cqe, record=False)
        return all(model.lanes[lane].state == LINK_RUN for lane in range(LANES))

    def trim(self, lane, receipt):
        drop = (receipt - self.log_base[lane]) & MASK16
        if drop > len(self.log[lane]):
            raise ModelError("receipt count beyond what was sent")
        del self.log[lane][:drop]
        self.log_base[lane] = receipt

    def take(self, command):
        """Accept one command from our transmit lane into its drive queue."""
        cid = field_of(command.flits[0], 31, 16)
        drive = field_of(cid, 11, 8)
        if len(self.sq[drive]) >= SQ_DEPTH:
            raise ModelError(f"drive {drive} submission queue overflow")
        self.sq[drive].append(cid)
        self.consumed[command.lane] = (self.consumed[command.lane] + 1) & 0xFF
        self.model.rx_link(command.lane, LINK_RUN, self.consumed[command.lane])

    def execute(self, drive, count=1, dw0=0, status=0):
        for _ in range(count):
            cid = self.sq[drive].popleft()
            self.freed[drive] = (self.freed[drive] + 1) & MASK16
            self.done[field_of(cid, 7, 6)].append((cid, dw0, status))

    def port_room(self, port):
        return (self.sent_per_port[port] - self.model.port_count[port]) & 0x3F < PORT_QUEUE_DEPTH

    def send(self, port, lane, index=0):
        """Send a finished completion of a port on a lane, its SQHD stamped now."""
        if not self.port_room(port):
            raise ModelError(f"port {port} has no completion credit")
        cid, dw0, status = self.done[port][index]
        del self.done[port][index]
        self.sent_per_port[port] = (self.sent_per_port[port] + 1) & 0x3F
        return self._send(lane, make_cqe(dw0=dw0, sqid=field_of(cid, 11, 8), cid=cid, status=status))

    def _send(self, lane, cqe, record=True):
        drive = field_of(cqe, 83, 80)
        cqe = (cqe & ~(MASK16 << 64)) | self.freed[drive] << 64
        if record:
            self.log[lane].append(cqe)
        self.model.receive(lane, cqe)
        return cqe
