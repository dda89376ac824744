"""Tests of the reference model, including the review cases."""

import itertools

import pytest

from nqs_model import (
    IoDie, LINK_INIT, LINK_RESET, LINK_RUN, ModelError, NqsModel, REG_COMPLETED, REG_DISPATCHED,
    REG_ERRORS, REG_ID, REG_NS_CFG, REG_STATUS, STATUS_INVALID_FIELD, STATUS_INVALID_NS,
    bank_row, dispatch_interval_bound, field_of, link_cid, make_cqe, make_sqe,
)


def ns_cfg(enable, drive, quantum=8):
    return enable | drive << 8 | quantum << 16


def capsule(cid, nsid, data_beats=0, opcode=0x01):
    return make_sqe(opcode, cid, nsid) + [0x1000 + n for n in range(data_beats)]


@pytest.fixture
def model():
    return NqsModel()


@pytest.fixture
def bench(model):
    die = IoDie(model)
    assert die.start()
    return model, die


def cid_of(cqe):
    return field_of(cqe, 111, 96)


def status_of(cqe):
    return field_of(cqe, 127, 113)


def transmit_all(model, die):
    """Hand every command the lanes may send to the I/O die."""
    sent = []
    for lane in (0, 1):
        while True:
            command = model.transmit(lane)
            if command is None:
                break
            die.take(command)
            sent.append(command)
    return sent


def send_all(model, die):
    """Pick and transmit until nothing moves, the I/O die taking each command."""
    sent = []
    while True:
        more = transmit_all(model, die)
        sent += more
        if model.pick() is None and not more:
            return sent


def settle(model, die, lane=0, pick=True):
    """Move every command and completion through the link until nothing moves."""
    while True:
        commands = send_all(model, die) if pick else transmit_all(model, die)
        for drive in range(16):
            die.execute(drive, count=len(die.sq[drive]))
        sent = 0
        for port in range(4):
            while die.done[port] and die.port_room(port):
                die.send(port, lane)
                model.pop(lane)
                sent += 1
            while model.te_pop(port) is not None:
                pass
        if not commands and not sent:
            return


def complete_one(model, die, drive, lane=0):
    """Let a drive finish its oldest command and return it on a lane."""
    die.execute(drive)
    port = next(port for port in range(4) if die.done[port])
    die.send(port, lane)
    return model.pop(lane)


def require(condition, what):
    """Fail outright, so that a known miss cannot pass as expected on a broken setup."""
    if not condition:
        pytest.fail(f"setup broken: {what}", pytrace=False)


def in_block(model, ns):
    """Commands of a namespace from the transfer of their last beat until they leave on a lane."""
    picked = sum(dispatch.command.ns == ns for link in model.lanes for dispatch in link.queue)
    return len(model.ns_queue[ns]) + picked


def share_rounds(model, die, flows, rounds, stalled=lambda lane, round_index: False,
                 held=lambda drive, round_index: False):
    """Pick once a round with every (port, ns, data_beats) flow keeping six commands or more in
    the block, each lane moving one command a round unless stalled and each drive completing at
    once unless held; return the flits of each namespace after every round."""
    sent = {ns: 0 for _, ns, _ in flows}
    history = [dict(sent)]
    cids = itertools.count()

    # eight after the pick leaves six once both lanes have moved
    def top_up():
        for port, ns, data_beats in flows:
            while in_block(model, ns) < 8 and model.cmd_ready(port):
                cid = next(cids) & 0xFFFF
                model.submit_capsule(port, capsule(cid=cid, nsid=ns + 1, data_beats=data_beats))

    top_up()
    for round_index in range(rounds):
        for _, ns, _ in flows:
            require(in_block(model, ns) >= 6, f"namespace {ns} below six commands")
        for port in range(4):
            queued = sum(command.port == port for queue in model.ns_queue for command in queue)
            outstanding = 64 - len(model.free_tags[port])
            require(queued + outstanding < 64, f"port {port} at 64 commands")
        require(all(model.drive_eligible(drive) for drive in range(16)),
                "a drive with 16 commands whose head has not come back")

        dispatch = model.pick()
        if dispatch:
            sent[dispatch.command.ns] += dispatch.command.cost
        history.append(dict(sent))

        top_up()
        for lane in (0, 1):
            if not stalled(lane, round_index):
                command = model.transmit(lane)
                if command:
                    die.take(command)
        for drive in range(16):
            die.execute(drive, count=len(die.sq[drive]))

        # the drive has fetched a held command but returns its completion later
        for port in range(4):
            skipped = 0
            while len(die.done[port]) > skipped and die.port_room(port):
                if held(field_of(die.done[port][skipped][0], 11, 8), round_index):
                    skipped += 1
                    continue
                die.send(port, 0, skipped)
                model.pop(0)
            while model.te_pop(port) is not None:
                pass
    return history


def assert_drr_bound(history, quanta, step=50):
    """Judge every pair of namespaces by the DRR bound over the intervals between every step-th round."""
    marks = history[::step] + [history[-1]]
    for index, begin in enumerate(marks):
        for end in marks[index + 1:]:
            for a in quanta:
                for b in quanta:
                    if a >= b:
                        continue
                    gap = abs((end[a] - begin[a]) / quanta[a] - (end[b] - begin[b]) / quanta[b])
                    assert gap <= 4 + 20 / quanta[a] + 20 / quanta[b], (a, b, begin, end)


# registers

def test_register_reset_values(model):
    assert model.ring_read(REG_ID) == 0x4E515301
    assert model.ring_read(REG_STATUS) == 0
    assert model.ring_read(REG_NS_CFG + 5) == ns_cfg(1, 5)
    assert model.ring_read(REG_NS_CFG + 20) == ns_cfg(1, 4)
    assert model.ring_read(REG_NS_CFG + 32) == 0
    assert model.ring_read(0x10) == 0
    assert model.ring_write(0x10, 123) == 0
    assert model.ring_write(REG_NS_CFG + 40, ns_cfg(0, 9)) == 0


def test_quantum_zero_reads_as_one(model):
    assert model.ring_write(REG_NS_CFG + 3, ns_cfg(1, 3, 0)) == 0
    assert model.ring_read(REG_NS_CFG + 3) == ns_cfg(1, 3, 1)


def test_link_state_in_status(bench):
    model, _ = bench
    assert model.ring_read(REG_STATUS) == LINK_RUN << 4 | LINK_RUN << 6
    model.reset_rx(1)
    assert model.ring_read(REG_STATUS) == LINK_RUN << 4 | LINK_RESET << 6


# capsule parsing

def test_command_round_trip(bench):
    model, die = bench
    model.submit_capsule(2, capsule(cid=0xBEEF, nsid=6))
    commands = send_all(model, die)
    assert len(commands) == 1
    command = commands[0]
    assert command.kinds == ["HEAD", "BODY", "BODY", "LAST"]
    assert field_of(command.flits[0], 31, 16) == link_cid(5, command.tag)
    assert command.tag >> 6 == 2

    die.execute(5, dw0=0x1234, status=0)
    die.send(2, lane=1)
    event = model.pop(1)
    assert event.delivered and event.port == 2
    cqe = model.te_pop(2)
    assert cid_of(cqe) == 0xBEEF
    assert field_of(cqe, 31, 0) == 0x1234
    assert field_of(cqe, 95, 32) == 0
    assert field_of(cqe, 112, 112) == 0
    assert model.port_count[2] == 1
    assert model.ring_read(REG_DISPATCHED) == 1
    assert model.ring_read(REG_COMPLETED) == 1


def test_inline_data_flits(bench):
    model, die = bench
    model.submit_capsule(0, capsule(cid=7, nsid=1, data_beats=3))
    command = send_all(model, die)[0]
    assert command.kinds == ["HEAD", "BODY", "BODY", "BODY", "BODY", "BODY", "LAST"]
    assert command.flits[4:] == [0x1000, 0x1001, 0x1002]


@pytest.mark.parametrize("nsid", [0, 33, 0xFFFFFFFF])
def test_invalid_namespace(model, nsid):
    model.submit_capsule(1, capsule(cid=0x55, nsid=nsid, data_beats=2))
    cqe = model.te_pop(1)
    assert cid_of(cqe) == 0x55 and status_of(cqe) == STATUS_INVALID_NS
    assert model.te_pop(1) is None
    assert model.ring_read(REG_ERRORS) == 1
    assert not any(model.ns_queue[ns] for ns in range(model.num_ns))


def test_disabled_namespace(model):
    model.ring_write(REG_NS_CFG + 4, ns_cfg(0, 4))
    model.submit_capsule(0, capsule(cid=9, nsid=5))
    assert status_of(model.te_pop(0)) == STATUS_INVALID_NS
    assert not model.ns_hold(4)


def test_beats_without_first_are_dropped(model):
    beats = capsule(cid=3, nsid=1)
    model.submit_beats(0, [(beat, False, n == 3) for n, beat in enumerate(beats)])
    assert model.cmd_ready(0)
    assert not model.ns_queue[0]
    assert model.te_pop(0) is None


def test_last_before_beat_three(model):
    beats = capsule(cid=0x21, nsid=2)
    model.submit_beats(0, [(beats[0], True, False), (beats[1], False, True)])
    cqe = model.te_pop(0)
    assert cid_of(cqe) == 0x21 and status_of(cqe) == STATUS_INVALID_FIELD
    assert not model.ns_hold(1)
    assert model.bank_slots[1].count(True) == 0


def test_first_in_mid_capsule(model):
    old = capsule(cid=0x31, nsid=2)
    new = capsule(cid=0x32, nsid=2)
    model.submit_beats(0, [(old[0], True, False), (old[1], False, False)])
    model.submit_capsule(0, new)
    cqe = model.te_pop(0)
    assert cid_of(cqe) == 0x31 and status_of(cqe) == STATUS_INVALID_FIELD
    assert len(model.ns_queue[1]) == 1 and model.ns_queue[1][0].cid == 0x32
    assert model.bank_slots[1].count(True) == 1
    assert model.ns_hold_count[1] == 1


def test_too_many_data_beats(model):
    model.submit_capsule(3, capsule(cid=0x41, nsid=1, data_beats=20))
    cqe = model.te_pop(3)
    assert cid_of(cqe) == 0x41 and status_of(cqe) == STATUS_INVALID_FIELD
    assert model.te_pop(3) is None
    assert not model.ns_queue[0]
    assert model.data_slots[0].count(True) == 0 and model.bank_slots[0].count(True) == 0
    model.submit_capsule(3, capsule(cid=0x42, nsid=1, data_beats=16))
    assert model.ns_queue[0][0].data_flits == 16


def test_error_queue_stall(model):
    for cid in range(3):
        model.submit_capsule(0, capsule(cid=cid, nsid=0))
    assert not model.cmd_ready(0)
    assert cid_of(model.te_pop(0)) == 0
    assert model.cmd_ready(0)
    assert [cid_of(model.te_pop(0)) for _ in range(2)] == [1, 2]


def test_error_and_link_completions_alternate(bench):
    model, die = bench
    for cid in range(2):
        model.submit_capsule(0, capsule(cid=0x100 + cid, nsid=1))
    send_all(model, die)
    die.execute(0, count=2)
    die.send(0, 0)
    die.send(0, 0)
    model.drain()
    for cid in range(2):
        model.submit_capsule(0, capsule(cid=0x200 + cid, nsid=0))
    order = [cid_of(model.te_pop(0)) for _ in range(4)]
    assert order == [0x100, 0x200, 0x101, 0x201]


# slots

def test_bank_slot_stall(model):
    for cid in range(17):
        model.submit_capsule(0, capsule(cid=cid, nsid=3))
    assert len(model.ns_queue[2]) == 16
    assert not model.cmd_ready(0)


def test_data_slot_choice(model):
    for cid in range(3):
        model.submit_capsule(cid, capsule(cid=cid, nsid=cid + 1, data_beats=1))
    lanes = [model.ns_queue[ns][0].data_lane for ns in range(3)]
    assert lanes == [0, 1, 0]


def test_data_slots_exhausted(model):
    for cid in range(65):
        model.submit_capsule(0, capsule(cid=cid, nsid=cid % 32 + 1, data_beats=1))
    assert sum(len(queue) for queue in model.ns_queue) == 64
    assert not model.cmd_ready(0)


# scheduler

def test_lane_choice_without_data(bench):
    model, die = bench
    for cid in range(3):
        model.submit_capsule(0, capsule(cid=cid, nsid=1))
    picks = [model.pick() for _ in range(3)]
    assert [dispatch.lane for dispatch in picks] == [0, 0, 1]


def test_lane_choice_with_data(bench):
    model, die = bench
    model.submit_capsule(0, capsule(cid=1, nsid=1))
    model.submit_capsule(0, capsule(cid=2, nsid=1))
    model.submit_capsule(1, capsule(cid=3, nsid=2, data_beats=2))
    assert model.ns_queue[1][0].data_lane == 0
    model.pick()
    model.pick()
    assert model.pick() is None
    assert model.lane_room(1)
    assert model.transmit(0)
    assert model.pick().lane == 0


def test_drr_follows_quantum(model):
    model.ring_write(REG_NS_CFG + 0, ns_cfg(1, 0, 8))
    model.ring_write(REG_NS_CFG + 1, ns_cfg(1, 1, 16))
    for cid in range(30):
        model.submit_capsule(0, capsule(cid=cid, nsid=1))
        model.submit_capsule(1, capsule(cid=cid, nsid=2))
    die = IoDie(model)
    die.start()
    picks = []
    for _ in range(24):
        picks.append(model.pick().command.ns)
        settle(model, die, pick=False)
    assert picks[:6] == [0, 0, 1, 1, 1, 1]
    assert picks.count(1) == 2 * picks.count(0)


def test_drr_counts_data_flits(bench):
    model, die = bench
    for cid in range(12):
        model.submit_capsule(0, capsule(cid=cid, nsid=1, data_beats=16))
        model.submit_capsule(1, capsule(cid=cid, nsid=2))
    picks = []
    for _ in range(12):
        picks.append(model.pick().command.ns)
        settle(model, die, pick=False)
    assert picks.count(1) >= 4 * picks.count(0)


def test_drr_refill_stops_at_twice_the_quantum(bench):
    model, die = bench
    model.ring_write(REG_NS_CFG + 1, ns_cfg(1, 1, 4))
    for cid in range(6):
        model.submit_capsule(1, capsule(cid=cid, nsid=2))
    for _ in range(6):
        assert model.pick().command.ns == 1
        settle(model, die, pick=False)
    # each pick of namespace 1 needed a refill, and idle namespace 0 stopped at its ceiling
    assert model.credit[0] == 16
    assert model.credit[1] == 0


def test_drr_debt_carries(bench):
    model, die = bench
    for cid in range(2):
        model.submit_capsule(0, capsule(cid=cid, nsid=1, data_beats=16))
    for cid in range(3):
        model.submit_capsule(1, capsule(cid=2 + cid, nsid=2))
    assert model.pick().command.ns == 0
    assert model.credit[0] == 8 - 20
    for _ in range(3):
        settle(model, die, pick=False)
        assert model.pick().command.ns == 1
    # the third pick of namespace 1 came after a refill
    assert model.credit[0] == 8 - 20 + 8
    assert model.ns_queue[0]


def test_drr_credit_kept_when_queue_empties(bench):
    model, die = bench
    model.ring_write(REG_NS_CFG + 0, ns_cfg(1, 0, 16))
    model.submit_capsule(0, capsule(cid=1, nsid=1))
    model.pick()
    settle(model, die, pick=False)
    assert model.credit[0] == 12
    model.submit_capsule(0, capsule(cid=2, nsid=1))
    model.pick()
    assert model.credit[0] == 8
    assert model.credit[1] == 8


def lower_quantum_with_credit(model, die):
    """Raise idle namespace 0 of quantum 200 to its ceiling of 400 by refills that namespace 1
    needs, then lower its quantum to 1 and refill once more."""
    model.ring_write(REG_NS_CFG + 0, ns_cfg(1, 0, 200))
    model.ring_write(REG_NS_CFG + 1, ns_cfg(1, 1, 4))
    for cid in range(3):
        model.submit_capsule(1, capsule(cid=cid, nsid=2))
    for _ in range(2):
        model.pick()
        settle(model, die, pick=False)
    assert model.credit[0] == 400

    # 400 flits are far above the new ceiling of 2, and the next refill keeps them
    model.ring_write(REG_NS_CFG + 0, ns_cfg(1, 0, 1))
    model.pick()
    settle(model, die, pick=False)
    assert model.credit[0] == 400


def test_drr_quantum_change_keeps_credit(bench):
    model, die = bench
    lower_quantum_with_credit(model, die)
    for cid in range(101):
        model.submit_capsule(0, capsule(cid=cid, nsid=1))
        model.submit_capsule(1, capsule(cid=100 + cid, nsid=2))
    picks = []
    for _ in range(101):
        picks.append(model.pick().command.ns)
        settle(model, die, pick=False)
    assert picks[:100] == [0] * 100
    assert picks[100] == 1


def test_drr_debt_cleared_when_queue_empties(bench):
    model, die = bench
    model.ring_write(REG_NS_CFG + 0, ns_cfg(1, 0, 1))
    model.submit_capsule(0, capsule(cid=1, nsid=1, data_beats=16))
    assert model.pick().command.ns == 0
    assert model.credit[0] == 0
    settle(model, die, pick=False)

    # one refill of a single flit is enough for the next command
    refills = model.refills
    model.submit_capsule(0, capsule(cid=2, nsid=1))
    assert model.pick().command.ns == 0
    assert model.refills == refills + 1
    assert model.credit[0] == 0


def test_drr_positive_credit_kept_while_empty(bench):
    model, die = bench
    model.submit_capsule(0, capsule(cid=1, nsid=1, data_beats=16))
    assert model.pick().command.ns == 0
    settle(model, die, pick=False)

    # namespace 1 alone drives the refills, two picks each
    credits = [model.credit[0]]
    for burst in range(4):
        for cid in range(2):
            model.submit_capsule(1, capsule(cid=0x10 * burst + cid, nsid=2))
        send_all(model, die)
        credits.append(model.credit[0])
    assert credits == [0, 0, 8, 16, 16]

    refills = model.refills
    for cid in range(3):
        model.submit_capsule(0, capsule(cid=0x40 + cid, nsid=1))
        model.submit_capsule(1, capsule(cid=0x40 + cid, nsid=2))
    picks = [model.pick().command.ns for _ in range(3)]
    assert picks == [0, 0, 0]
    assert model.refills == refills
    assert model.credit[0] == 4


def test_drr_lower_quantum_leaves_no_debt(bench):
    model, die = bench
    lower_quantum_with_credit(model, die)

    # 34 commands of 12 flits spend the 400 and overdraw by 8 as the queue empties
    refills = model.refills
    for cid in range(34):
        model.submit_capsule(0, capsule(cid=0x100 + cid, nsid=1, data_beats=8))
    picks = 0
    while model.pick():
        picks += 1
        settle(model, die, pick=False)
    assert picks == 34
    assert model.refills == refills
    assert model.credit[0] == 0

    model.submit_capsule(0, capsule(cid=0x200, nsid=1))
    assert model.pick().command.ns == 0
    assert model.refills == refills + 1


def test_drr_waiting_namespace_holds_refill(bench):
    model, die = bench
    for cid in range(4):
        model.submit_capsule(1, capsule(cid=cid, nsid=2))
    model.submit_capsule(2, capsule(cid=9, nsid=3, data_beats=2))
    assert model.ns_queue[2][0].data_lane == 0

    # namespace 1 fills lane 0, so namespace 2 keeps its credit behind its data lane
    assert [model.pick().lane for _ in range(2)] == [0, 0]
    assert model.credit[1] == 0 and model.credit[2] == 8

    # namespace 1 borrows on lane 1, and the refill waits for namespace 2
    dispatch = model.pick()
    assert dispatch is not None and dispatch.command.ns == 1 and dispatch.lane == 1
    assert model.credit[1] == -4
    assert model.refills == 1
    model.transmit(0)
    assert model.pick().command.ns == 2
    assert model.pick().command.ns == 1
    assert model.refills == 2

    # a namespace whose drive SQ is full holds nothing back
    settle(model, die)
    model.ring_write(REG_NS_CFG + 3, ns_cfg(1, 3, 255))
    for cid in range(17):
        model.submit_capsule(3, capsule(cid=0x20 + cid, nsid=4))
    send_all(model, die)
    assert not model.drive_eligible(3) and model.ns_queue[3] and model.credit[3] > 0
    assert model.credit[1] == 8
    refills = model.refills
    for cid in range(3):
        model.submit_capsule(1, capsule(cid=0x40 + cid, nsid=2))
    assert [model.pick().command.ns for _ in range(3)] == [1, 1, 1]
    assert model.refills == refills + 1


def borrow_behind_lane_zero(model, borrows):
    """Leave namespace 3 with its credit behind a data command for full lane 0 while namespaces 1
    and 2 spend theirs on both lanes, then let lane 1 send one command before each of the borrows;
    return the namespaces picked."""
    model.submit_capsule(3, capsule(cid=0x30, nsid=4, data_beats=2))
    for cid in range(5):
        model.submit_capsule(1, capsule(cid=0x10 + cid, nsid=2))
        model.submit_capsule(2, capsule(cid=0x20 + cid, nsid=3))
    spent = [(dispatch.command.ns, dispatch.lane) for dispatch in (model.pick() for _ in range(4))]
    require(spent == [(1, 0), (1, 0), (2, 1), (2, 1)], "lanes filled by namespaces 1 and 2")
    require(model.credit[1:4] == [0, 0, 8] and model.turn == 3, "credit left to namespace 3")

    picked = []
    for _ in range(borrows):
        model.transmit(1)
        dispatch = model.pick()
        picked.append(dispatch.command.ns if dispatch else None)
    return picked


def test_drr_borrowers_take_turns(bench):
    model, _ = bench
    assert borrow_behind_lane_zero(model, 3) == [1, 2, 1]
    assert model.turn == 3


def test_drr_refill_repays_borrowed_debt(bench):
    model, _ = bench
    borrow_behind_lane_zero(model, 3)
    assert model.credit[1:4] == [-8, -4, 8]
    assert model.refills == 1

    # once namespace 3 has sent, one refill clears the debt of 8 and leaves 4 to namespace 2
    model.transmit(0)
    assert model.pick().command.ns == 3
    model.transmit(1)
    assert model.pick().command.ns == 2
    assert model.refills == 2
    assert model.credit[1:3] == [0, 0]


# Namespace 0 is alone, so nothing holds credit while it is in debt. Every pick after the first
# comes after 20 refills of a single flit, and none borrows. The 17th command waits for a bank
# slot and then for SQ credit, which keeps the debt.
def test_drr_lone_namespace_never_borrows(bench):
    model, die = bench
    model.ring_write(REG_NS_CFG + 0, ns_cfg(1, 0, 1))
    for cid in range(17):
        model.submit_capsule(0, capsule(cid=cid, nsid=1, data_beats=16))
    assert len(send_all(model, die)) == 16
    assert model.credit[0] == -19
    assert model.refills == 1 + 15 * 20


def hold_credit_behind_lane_zero(model, die):
    """Leave namespace 3 with its credit behind two data commands for lane 0 while namespace 1
    fills that lane, so that lane 1 has more free data slots and takes the data of new commands."""
    model.submit_capsule(3, capsule(cid=0x30, nsid=4, data_beats=16))
    model.submit_capsule(2, capsule(cid=0x20, nsid=3, data_beats=1))
    model.submit_capsule(3, capsule(cid=0x31, nsid=4, data_beats=1))
    for cid in range(2):
        model.submit_capsule(1, capsule(cid=0x10 + cid, nsid=2))
    spent = [(dispatch.command.ns, dispatch.lane) for dispatch in (model.pick() for _ in range(3))]
    require(spent == [(1, 0), (1, 0), (2, 1)], "lane 0 filled by namespace 1")
    die.take(model.transmit(1))
    require([command.data_lane for command in model.ns_queue[3]] == [0, 0], "namespace 3 on lane 0")
    require(model.credit[3] == 8, "credit left to namespace 3")


def pick_on_lane_one(model, die, picks, first_cid=0):
    """Keep two commands of 20 flits queued for namespace 0 before each pick and let lane 1 send
    after it; return the credit of namespace 0 after each of its picks, None for any other."""
    cids = itertools.count(first_cid)
    credits = []
    for _ in range(picks):
        while len(model.ns_queue[0]) < 2:
            model.submit_capsule(0, capsule(cid=next(cids), nsid=1, data_beats=16))
            require(model.ns_queue[0][-1].data_lane == 1, "data of namespace 0 for lane 1")
        dispatch = model.pick()
        credits.append(model.credit[0] if dispatch and dispatch.command.ns == 0 else None)
        command = model.transmit(1)
        if command:
            die.take(command)
    return credits


# The first pick of namespace 0 spends its refilled 8 flits and the rest borrow. The 14th charge
# stops at the floor, and the 15th costs nothing.
def test_drr_debt_floor(bench):
    model, die = bench
    hold_credit_behind_lane_zero(model, die)
    credits = pick_on_lane_one(model, die, 15)
    assert credits == [-12 - 20 * borrows for borrows in range(13)] + [-256, -256]
    assert model.refills == 1
    assert model.credit[3] == 8


# Namespace 3 spends its credit once lane 0 moves and then waits in debt behind it again. The
# refill cycles go on until namespace 3 holds credit, and only then does namespace 0 borrow.
def test_drr_borrow_waits_for_refills(bench):
    model, die = bench
    hold_credit_behind_lane_zero(model, die)
    assert pick_on_lane_one(model, die, 2) == [-12, -32]
    die.take(model.transmit(0))
    assert model.pick().command.ns == 3
    require(model.credit[3] == -12 and not model.lane_room(0), "namespace 3 in debt behind lane 0")

    refills = model.refills
    assert pick_on_lane_one(model, die, 1, first_cid=0x40) == [-32 + 2 * 8 - 20]
    assert model.refills == refills + 2
    assert model.credit[3] == 4


# A command whose capsule unit waits for the transport engine's next beat does not wait in the
# DRR sense, so namespace 0 keeps its credit and the refill comes without it.
def test_drr_capsule_waiting_for_beats_holds_nothing(bench):
    model, die = bench
    for cid in range(3):
        model.submit_capsule(1, capsule(cid=cid, nsid=2))
    beats = capsule(cid=9, nsid=1)
    model.submit_beats(0, [(beats[0], True, False), (beats[1], False, False)])
    assert not model.ns_queue[0] and model.ns_hold(0)

    assert [model.pick().command.ns for _ in range(3)] == [1, 1, 1]
    assert model.credit[0] == 16 and model.refills == 2

    model.submit_beats(0, [(beats[2], False, False), (beats[3], False, True)])
    assert model.pick().command.ns == 0


def test_drr_unit_without_slot_holds_nothing_back(bench):
    model, die = bench

    # namespace 3 holds all 16 slots of drive 3 and has spent its credit
    for cid in range(18):
        model.submit_capsule(0, capsule(cid=cid, nsid=4))
    assert [model.pick().command.ns for _ in range(2)] == [3, 3]
    assert len(model.ns_queue[3]) == 16 and model.credit[3] == 0

    # namespace 19 maps to drive 3 too and waits for a slot with credit in hand
    refills = model.refills
    model.submit_capsule(1, capsule(cid=0x40, nsid=20))
    assert model.ns_hold(19) and not model.cmd_ready(1) and model.credit[19] == 8
    assert model.pick().command.ns == 3
    assert model.refills == refills + 1
    assert model.ns_queue[19]

    # every tag of port 2 is outstanding, and namespace 20 waits for one
    settle(model, die)
    for cid in range(64):
        model.submit_capsule(2, capsule(cid=0x100 + cid, nsid=cid % 16 + 1))
    send_all(model, die)
    assert not model.free_tags[2]
    model.submit_capsule(2, capsule(cid=0x200, nsid=21))
    assert model.ns_hold(20) and model.credit[20] > 0
    for cid in range(6):
        model.submit_capsule(3, capsule(cid=0x300 + cid, nsid=22))
    refills = model.refills
    picks = []
    for _ in range(6):
        picks.append(model.pick().command.ns)
        transmit_all(model, die)
    assert picks == [21] * 6
    assert model.refills > refills


def test_drr_debt_kept_while_claimed(bench):
    model, die = bench
    model.submit_capsule(0, capsule(cid=1, nsid=1, data_beats=16))
    beats = capsule(cid=2, nsid=1)
    model.submit_beats(1, [(beats[0], True, False)])
    assert model.pick().command.ns == 0
    assert model.credit[0] == 8 - 20

    # the debt stays with the command that ends its capsule later, which needs two refills
    refills = model.refills
    model.submit_beats(1, [(beats[1], False, False), (beats[2], False, False), (beats[3], False, True)])
    assert model.pick().command.ns == 0
    assert model.refills == refills + 2
    assert model.credit[0] == 0

    # a capsule cut short leaves the namespace with nothing, so the debt goes
    model.submit_capsule(0, capsule(cid=3, nsid=1, data_beats=16))
    beats = capsule(cid=4, nsid=1)
    model.submit_beats(1, [(beats[0], True, False)])
    assert model.pick().command.ns == 0
    assert model.credit[0] == 8 - 20
    model.submit_beats(1, [(beats[1], False, True)])
    assert status_of(model.te_pop(1)) == STATUS_INVALID_FIELD
    assert model.credit[0] == 0


# Namespaces 0 to 3 hold all 64 write-data slots with their queued commands and have no credit.
# The command of namespace 4 waits in its capsule unit for a data slot while none is free, which
# does not count as waiting, so the refill comes and the others go on.
def test_data_slot_wait_holds_up_only_its_port(bench):
    model, die = bench
    for ns in range(4):
        for cid in range(2):
            model.submit_capsule(ns % 3, capsule(cid=0x10 * ns + cid, nsid=ns + 1, data_beats=1))
    send_all(model, die)
    require(model.credit[:5] == [0, 0, 0, 0, 8], "credits")

    for cid in range(64):
        model.submit_capsule(cid % 4 % 3, capsule(cid=0x100 + cid, nsid=cid % 4 + 1, data_beats=1))
    require(not any(False in slots for slots in model.data_slots), "free data slot")
    model.submit_capsule(3, capsule(cid=0x200, nsid=5, data_beats=1))
    require(model.ns_hold(4) and not model.ns_queue[4], "namespace 4 not in its capsule unit")
    assert model.pick() is not None


def test_drr_equal_quanta_equal_shares(bench):
    model, die = bench
    model.ring_write(REG_NS_CFG + 1, ns_cfg(1, 1, 1))

    # namespaces 0 and 4 share bank 0, and quantum-1 namespace 1 shares port 0
    flows = [(0, 0, 4), (1, 4, 0), (0, 1, 0)]
    history = share_rounds(model, die, flows, 2000,
                           stalled=lambda lane, round_index: lane == 0 and round_index // 30 % 2 == 1)
    assert history[-1][0] > 2000

    # bank 0 holds 16 of the 17 quanta, so the DRR bound covers only the pair that shares it
    assert_drr_bound(history, {0: 8, 4: 8})


def test_drr_quanta_one_two_four_eight(bench):
    model, die = bench
    for ns, quantum in enumerate((1, 2, 4, 8)):
        model.ring_write(REG_NS_CFG + ns, ns_cfg(1, ns, quantum))

    # lanes 0 and 1 take turns standing still
    def stalled(lane, round_index):
        return round_index % 30 < 10 and lane == round_index // 30 % 2

    # one data beat a command lets a stalled lane hold a namespace back
    flows = [(ns, ns, 1) for ns in range(4)]
    history = share_rounds(model, die, flows, 3000, stalled)
    assert history[-1][3] > 4000
    assert_drr_bound(history, {0: 1, 1: 2, 2: 4, 3: 8})


# Feeding one command at a time is not judged, as the DRR bound asks for six in the block.
def test_drr_bound_with_six_commands_in_block(bench):
    model, die = bench
    model.ring_write(REG_NS_CFG + 0, ns_cfg(1, 0, 1))
    history = share_rounds(model, die, [(0, 0, 16), (1, 1, 0)], 400)
    assert history[-1][0] >= 180
    assert_drr_bound(history, {0: 1, 1: 8})


# Drive 0 fetches every command at once but returns its completions, and with them its heads,
# only after 200 rounds. The scheduler then sees the drive full, which the DRR bound's premise
# leaves out, so share_rounds stops on the premise instead of judging the bound.
def test_drr_bound_premise_with_completions_held(bench):
    model, die = bench
    with pytest.raises(pytest.fail.Exception, match="head has not come back"):
        share_rounds(model, die, [(0, 0, 0), (1, 1, 0)], 400,
                     held=lambda drive, round_index: drive == 0 and round_index < 200)


def test_drive_credit_is_sq_depth(bench):
    model, die = bench
    for cid in range(20):
        model.submit_capsule(cid % 4, capsule(cid=cid, nsid=8))
    commands = send_all(model, die)
    assert len(commands) == 16
    assert not model.drive_eligible(7)
    complete_one(model, die, 7)
    assert model.head[7] == 1
    assert len(send_all(model, die)) == 1


def test_tags_per_port(bench):
    model, die = bench
    for cid in range(64):
        model.submit_capsule(0, capsule(cid=cid, nsid=cid % 16 + 1))
    send_all(model, die)
    assert not model.free_tags[0]
    assert model.dispatched == 64

    # port 0 waits in its capsule unit, and port 1 goes on in the same namespace
    model.submit_capsule(0, capsule(cid=64, nsid=1))
    assert not model.cmd_ready(0)
    model.submit_capsule(1, capsule(cid=1, nsid=1))
    model.submit_capsule(1, capsule(cid=2, nsid=20))
    assert [command.tag >> 6 for command in send_all(model, die)] == [1, 1]
    assert not model.ns_queue[0]

    # a returned tag lets the waiting capsule in
    complete_one(model, die, 0)
    assert model.cmd_ready(0)
    assert [command.tag >> 6 for command in send_all(model, die)] == [0]


def test_queued_commands_reserve_tags(model):
    for cid in range(65):
        model.submit_capsule(0, capsule(cid=cid, nsid=cid % 16 + 1))
    assert sum(len(queue) for queue in model.ns_queue) == 64
    assert len(model.free_tags[0]) == 64
    assert not model.cmd_ready(0)

    # the pick turns a reservation into an outstanding tag, so the capsule still waits
    model.pick()
    assert not model.cmd_ready(0)


def test_bad_capsule_returns_its_tag(model):
    for cid in range(63):
        model.submit_capsule(0, capsule(cid=cid, nsid=cid % 16 + 1))
    model.submit_beats(0, [(make_sqe(0x01, 0x99, 2)[0], True, False), (0, False, True)])
    assert model.cmd_ready(0)
    assert model.reserved_tags[0] == 63
    model.submit_capsule(0, capsule(cid=0x98, nsid=3))
    assert model.cmd_ready(0)
    model.submit_capsule(0, capsule(cid=0x97, nsid=4))
    assert not model.cmd_ready(0)


# drive SQ head and tail

def test_stale_head_on_full_queue_grants_nothing(bench):
    model, die = bench
    for cid in range(17):
        model.submit_capsule(cid % 2, capsule(cid=cid, nsid=1))
    send_all(model, die)
    assert model.sq_used(0) == 16
    die.execute(0, count=2)

    # completion A (port 0) is held while B (port 1) returns with the newer count
    stale = make_cqe(sqhd=1, sqid=0, cid=die.done[0][0][0])
    die.send(1, lane=1)
    event = model.pop(1)
    assert event.head_accepted and model.head[0] == 2
    send_all(model, die)
    assert model.sq_used(0) == 15

    tail = model.tail[0]
    model.receive(0, stale)
    event = model.pop(0)
    assert not event.head_accepted
    assert model.head[0] == 2 and model.tail[0] == tail
    assert event.delivered


def test_reordered_heads_across_lanes(bench):
    model, die = bench
    for cid in range(12):
        model.submit_capsule(0, capsule(cid=cid, nsid=6))
    send_all(model, die)
    model.receive(0, make_cqe(sqhd=10, sqid=5, cid=link_cid(5, 0)))
    model.receive(1, make_cqe(sqhd=11, sqid=5, cid=link_cid(5, 1)))
    model.pop(1)
    model.pop(0)
    assert model.head[5] == 11
    assert model.sq_used(5) == 1


def test_head_counts_wrap(bench):
    model, _ = bench
    model.head[3] = 0xFFFE
    model.tail[3] = 0x000D
    assert model.sq_used(3) == 15
    assert not model.complete(0, make_cqe(sqhd=0xFFFD, sqid=3, cid=link_cid(3, 9))).head_accepted
    assert model.complete(0, make_cqe(sqhd=0x0003, sqid=3, cid=link_cid(3, 9))).head_accepted
    assert model.head[3] == 3 and model.sq_used(3) == 10
    assert not model.complete(0, make_cqe(sqhd=0x000E, sqid=3, cid=link_cid(3, 9))).head_accepted


def test_unknown_tag_is_dropped_but_credit_counts(bench):
    model, die = bench
    model.submit_capsule(0, capsule(cid=1, nsid=1))
    send_all(model, die)
    event = model.complete(0, make_cqe(sqhd=1, sqid=0, cid=link_cid(0, 77)))
    assert not event.delivered and event.head_accepted
    assert model.dropped_completions == 1


# link credits

def test_lane_command_credits_wrap(bench):
    model, die = bench
    for cid in range(300):
        model.submit_capsule(cid % 4, capsule(cid=cid, nsid=cid % 16 + 1))
        settle(model, die, lane=cid % 2)
    assert model.dispatched == 300 and model.completed == 300
    assert model.lanes[0].sent == 300 % 256
    assert model.lanes[0].consumed == model.lanes[0].sent


def test_lane_stops_at_sixteen_credits(bench):
    model, die = bench
    for cid in range(40):
        model.submit_capsule(cid % 4, capsule(cid=cid, nsid=cid % 16 + 1))
    sent = model.run()
    assert len(sent) == 32
    assert sum(1 for command in sent if command.lane == 0) == 16
    assert not model.lane_credit(0) and not model.lane_credit(1)
    die.take(sent[0])
    assert model.lane_credit(sent[0].lane)


def test_port_completion_credit(bench):
    model, die = bench
    for cid in range(17):
        model.submit_capsule(0, capsule(cid=cid, nsid=cid + 1))
    send_all(model, die)
    for drive in range(16):
        die.execute(drive)
    die.execute(0)
    for _ in range(16):
        die.send(0, 0)
        model.pop(0)
    assert not die.port_room(0)
    with pytest.raises(ModelError):
        die.send(0, 0)
    model.te_pop(0)
    assert die.port_room(0)


# resets

def test_resend_after_rx_reset_is_exactly_once(bench):
    model, die = bench
    for cid in range(3):
        model.submit_capsule(0, capsule(cid=0x70 + cid, nsid=1))
    send_all(model, die)
    die.execute(0, count=3)

    # te0 holds ready low; the first completion is popped, two stay in the FIFO
    for _ in range(3):
        die.send(0, lane=0)
    model.pop(0)
    assert model.lanes[0].receipt == 1 and len(model.port_queue[0]) == 1

    model.reset_rx(0)
    assert not model.lanes[0].fifo
    assert model.tx_link(0)["state"] == LINK_RESET
    assert die.start()
    assert model.tx_link(0)["receipt"] == 1
    events = model.drain()
    assert len(events) == 2 and all(event.delivered for event in events)
    assert model.lanes[0].receipt == 3

    cids = [cid_of(model.te_pop(0)) for _ in range(3)]
    assert sorted(cids) == [0x70, 0x71, 0x72]
    assert model.te_pop(0) is None
    assert model.port_count[0] == 3
    assert model.dropped_completions == 0


def test_rx_reset_drops_flits_until_die_reset_code(bench):
    model, die = bench
    model.submit_capsule(0, capsule(cid=5, nsid=1))
    send_all(model, die)
    die.execute(0)
    model.reset_rx(0)

    # sent before the I/O die saw our reset code: dropped, so it comes back by resend
    cqe = die.send(0, lane=0)
    assert model.lanes[0].receipt == 0 and not model.lanes[0].fifo
    model.rx_link(0, LINK_RUN, 9)
    assert model.lanes[0].state == LINK_RESET
    assert die.start()
    assert model.lanes[0].consumed == 0
    event = model.pop(0)
    assert event.delivered and cid_of(model.te_pop(0)) == 5
    assert field_of(cqe, 111, 96) == link_cid(0, event.tag)


def test_port_counts_survive_rx_reset(bench):
    model, die = bench
    model.submit_capsule(1, capsule(cid=5, nsid=1))
    send_all(model, die)
    complete_one(model, die, 0)
    model.te_pop(1)
    model.reset_rx(0)
    model.reset_rx(1)
    assert model.port_count[1] == 1
    assert die.start()
    assert model.tx_link(1)["port_count"] == [0, 1, 0, 0]


def test_core_reset_with_nonzero_drive_pointers(bench):
    model, die = bench
    model.submit_capsule(0, capsule(cid=1, nsid=3))
    send_all(model, die)
    complete_one(model, die, 2)
    model.submit_capsule(0, capsule(cid=2, nsid=3))
    send_all(model, die)
    assert die.freed[2] == 1 and len(die.sq[2]) == 1

    model.reset_core()
    assert model.head[2] == 0 and model.tail[2] == 0
    assert all(model.tx_link(lane)["state"] == LINK_RESET for lane in range(2))
    assert die.start()
    assert die.freed[2] == 0 and not die.sq[2]

    # one command at a time keeps flowing past the old pointer values
    for cid in range(40):
        model.submit_capsule(0, capsule(cid=cid, nsid=3))
        assert len(send_all(model, die)) == 1
        event = complete_one(model, die, 2)
        assert event.head_accepted and event.delivered
        assert model.sq_used(2) == 0
        assert cid_of(model.te_pop(0)) == cid


def test_old_drive_pointers_would_hang(bench):
    model, die = bench
    die.freed[2] = 1
    for n in range(1, 15):
        model.tail[2] = n
        assert not model.complete(0, make_cqe(sqhd=n + 1, sqid=2, cid=link_cid(2, 0))).head_accepted


def test_core_reset_waits_for_both_lanes(bench):
    model, die = bench
    model.reset_core()
    model.reset_rx(1, hold=True)
    assert not die.start()
    assert model.lanes[0].state == LINK_RESET
    model.release_rx(1)
    assert die.start()
    assert all(model.lanes[lane].state == LINK_RUN for lane in range(2))
    assert model.tx_link(0)["core_reset"] == 0


def test_core_flag_clears_when_a_lane_runs(bench):
    model, die = bench
    model.reset_core()
    for lane in (0, 1):
        model.rx_link(lane, LINK_RESET)
    assert all(model.tx_link(lane)["state"] == LINK_INIT for lane in (0, 1))
    assert model.tx_link(0)["core_reset"] == 1
    die.reset_queues()
    model.rx_link(1, LINK_RUN, 0)
    assert model.lanes[1].state == LINK_RUN

    # lane 0 is reset again before it runs; its next INIT is an ordinary one
    model.reset_rx(0)
    model.rx_link(0, LINK_RESET)
    assert model.tx_link(0) == {"state": LINK_INIT, "core_reset": 0,
                                "port_count": [0, 0, 0, 0], "receipt": 0}
    assert die.start()


def test_core_reset_drops_capsule_and_config(bench):
    model, die = bench
    model.ring_write(REG_NS_CFG + 1, ns_cfg(0, 1))
    beats = capsule(cid=9, nsid=1)
    model.submit_beats(0, [(beats[0], True, False), (beats[1], False, False)])
    model.reset_core()
    assert model.ring_read(REG_NS_CFG + 1) == ns_cfg(1, 1)
    assert not model.ns_hold(0)
    model.submit_beats(0, [(beats[2], False, False), (beats[3], False, True)])
    assert not model.ns_queue[0]
    model.submit_capsule(0, capsule(cid=10, nsid=1))
    assert model.ns_queue[0][0].cid == 10


# namespace map

def test_remap_rules(model):
    assert model.ring_write(REG_NS_CFG + 7, ns_cfg(1, 3)) == 1
    assert model.ring_read(REG_STATUS) & 1
    assert model.ring_read(REG_NS_CFG + 7) == ns_cfg(1, 7)
    assert model.ring_write(REG_STATUS, 1) == 0
    assert model.ring_read(REG_STATUS) & 1 == 0
    assert model.ring_write(REG_NS_CFG + 7, ns_cfg(1, 7, 20)) == 0
    assert model.ring_write(REG_NS_CFG + 7, ns_cfg(0, 7, 20)) == 0
    assert model.ring_write(REG_NS_CFG + 7, ns_cfg(0, 3, 20)) == 0
    assert model.ring_read(REG_NS_CFG + 7) == ns_cfg(0, 3, 20)


def test_remap_refused_while_capsule_unit_holds_command(bench):
    model, die = bench
    model.ring_write(REG_NS_CFG + 6, ns_cfg(0, 6))
    assert model.ring_write(REG_NS_CFG + 6, ns_cfg(0, 2)) == 0
    model.ring_write(REG_NS_CFG + 6, ns_cfg(1, 2))
    for cid in range(16):
        model.submit_capsule(1, capsule(cid=cid, nsid=3))
    model.submit_capsule(0, capsule(cid=0x77, nsid=7))
    assert not model.cmd_ready(0)
    assert model.ns_hold(6) and not model.ns_queue[6]

    assert model.ring_write(REG_NS_CFG + 6, ns_cfg(0, 2)) == 0
    assert model.ring_write(REG_NS_CFG + 6, ns_cfg(0, 3)) == 1
    assert model.ring_read(REG_STATUS) & 1

    # a freed slot lets the held command in, with the drive it read from the map
    model.pick()
    assert model.ns_queue[6][0].drive == 2
    assert model.ring_write(REG_NS_CFG + 6, ns_cfg(0, 3)) == 1
    send_all(model, die)
    while die.sq[2]:
        complete_one(model, die, 2)
    assert not model.ns_hold(6)
    assert model.ring_write(REG_NS_CFG + 6, ns_cfg(0, 3)) == 0


# banks

def test_bank_rows(bench):
    model, die = bench
    model.submit_capsule(0, capsule(cid=1, nsid=14))
    dispatch = model.pick()
    assert dispatch.bank == 1
    assert dispatch.rows == [bank_row(13, 0, beat) for beat in range(4)]
    assert dispatch.rows[0] == 3 << 6


def test_dispatch_per_bank(bench):
    model, die = bench
    for cid in range(64):
        model.submit_capsule(cid % 4, capsule(cid=cid, nsid=cid % 4 + 1))
    dispatched = []
    while len(dispatched) < 64:
        for command in send_all(model, die):
            dispatched.append(command.drive)
        for drive in range(16):
            while die.sq[drive]:
                complete_one(model, die, drive)
        for port in range(4):
            while model.te_pop(port) is not None:
                pass
    assert model.bank_reads == [16, 16, 16, 16]
    assert dispatch_interval_bound([(drive, 0) for drive in dispatched]) == 4.0


def test_bank_skew_bound():
    assert dispatch_interval_bound([(drive, 0) for drive in (0, 4) * 50]) == 8.0
    assert dispatch_interval_bound([(drive, 0) for drive in (0, 1, 4, 5) * 50]) == 4.0
    assert dispatch_interval_bound([(drive, 0) for drive in (0, 4, 8, 12) * 50]) == 8.0
    assert dispatch_interval_bound([(drive, 4) for drive in range(16)]) == 8.0
