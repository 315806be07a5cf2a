# ==========================================================================
# test_rsj_model.py: pytest checks of the rsj reference model
# ==========================================================================

import pytest

import gen_directed
from rsj_model import (ADDRESS_LIMIT, MAX_LENGTH, Block, ModelError, bits,
                       default_remote, header, make_descriptor, unpack_subrequest)

TOP = ADDRESS_LIMIT


def new_block(planes=(0, 1, 2, 3), parent_slots=128):
    block = Block(parent_slots)
    for plane in planes:
        block.set_enable(plane, True)
    return block


def deliver(block, sub, beats=None, remote=default_remote):
    requests = block.planes[sub.plane].requests
    if sub in requests:
        requests.remove(sub)

    response = sub.response(remote)
    for beat in range(sub.beats) if beats is None else beats:
        block.accept_beat(sub.plane, *response[beat])
    while block.write_host(sub.plane) is not None:
        pass


def run_out(block):
    completions = []
    while block.serve() or block.completions:
        while (value := block.take_completion()) is not None:
            completions.append(value)
    return completions


# --------------------------------------------------------------------------
# Descriptor checks
# --------------------------------------------------------------------------

@pytest.mark.parametrize("host, length, remote, length_error, address_error", [
    (0x1000,          1,              0x2000,          False, False),
    (0x1000,          MAX_LENGTH,     0x2000,          False, False),
    (0x1000,          0,              0x2000,          True,  False),
    (0x1000,          MAX_LENGTH + 1, 0x2000,          True,  False),
    (TOP - 4096,      4096,           0x2000,          False, False),
    (0x1000,          4096,           TOP - 4096,      False, False),
    (TOP - 4095,      4096,           0x2000,          False, True),
    (0x1000,          4096,           TOP - 4095,      False, True),
    (TOP - 1,         1,              TOP - 1,         False, False),
    (TOP,             1,              0x2000,          False, True),
    (TOP,             0,              0x2000,          True,  False),
    (0xFFF0 << 48,    64,             0x2000,          False, True),
    ((1 << 64) - 1,   1,              0x2000,          False, True),
    (0xFFF0 << 48,    0,              0x2000,          True,  True),
    (TOP - 100,       MAX_LENGTH + 1, 0x2000,          True,  True),
])
def test_descriptor_checks(host, length, remote, length_error, address_error):
    block = new_block()
    read = block.submit(make_descriptor(host, length, remote, context=0x123))

    assert (read.length_error, read.address_error) == (length_error, address_error)
    value = block.take_completion() if read.error else run_out(block)[0]
    assert bits(value, 61, 0) == 0x123
    assert bits(value, 62, 62) == length_error
    assert bits(value, 63, 63) == address_error


def test_error_read_takes_slot_and_issues_nothing():
    block = new_block(parent_slots=1)
    read = block.submit(make_descriptor(0x1000, 0, 0x2000))

    assert block.submit(make_descriptor(0x1000, 64, 0x2000)) is None
    assert block.issue() is None
    assert read.sub_count == 0 and not block.host
    assert block.take_completion() == 1 << 62
    assert block.counters["ERROR_COUNT"] == 1
    assert block.submit(make_descriptor(0x1000, 64, 0x2000)) is not None


def test_reserved_bits_ignored():
    block = new_block()
    descriptor = make_descriptor(0x1000, 64, 0x2000, 0x1FFFF, (1 << 62) - 1,
                                 reserved=0x1FFFF)
    block.submit(descriptor)
    sub = block.issue()

    assert unpack_subrequest(sub.pack())["queue_pair"] == 0x1FFFF
    assert run_out(block) == [(1 << 62) - 1]


# --------------------------------------------------------------------------
# Sub-request cut
# --------------------------------------------------------------------------

@pytest.mark.parametrize("length, lengths", [
    (1,          [1]),
    (31,         [31]),
    (33,         [33]),
    (4096,       [4096]),
    (4097,       [4096, 1]),
    (8195,       [4096, 4096, 3]),
    (MAX_LENGTH, [4096] * 64),
])
def test_subrequest_cut(length, lengths):
    block = new_block()
    block.set_limits(0, read_limit=128, beat_limit=0x7FFF)
    read = block.submit(make_descriptor(0x40_0000, length, 0x0123_4567, 0x0ABCD))
    subs = [block.issue(plane=0) for _ in lengths]

    assert block.issue() is None
    assert read.count == len(lengths)
    for k, (sub, size) in enumerate(zip(subs, lengths)):
        fields = unpack_subrequest(sub.pack())
        assert fields == {"remote_address": 0x0123_4567 + 4096 * k,
                          "byte_count":     size - 1,
                          "tag":            k,
                          "generation":     0,
                          "queue_pair":     0x0ABCD}
        assert sub.beats == -(-size // 32)


def test_reads_issued_in_order():
    block = new_block()
    first = block.submit(make_descriptor(0x1000, 8192, 0x10_0000))
    second = block.submit(make_descriptor(0x9000, 100, 0x20_0000))

    order = [(sub.read, sub.index) for sub in iter(block.issue, None)]
    assert order == [(first, 0), (first, 1), (second, 0)]


# --------------------------------------------------------------------------
# Host writes at unaligned addresses
# --------------------------------------------------------------------------

def test_unaligned_host_writes():
    block = new_block(planes=(0,))
    block.submit(make_descriptor(0x8_0FFD, 8195, 0x73_0011))
    subs = [block.issue() for _ in range(3)]

    writes = []
    for sub in subs:
        response = sub.response()
        for beat in range(sub.beats):
            block.accept_beat(0, *response[beat])
            writes.append(block.write_host(0))

    assert writes[0].address == 0x8_0FFD
    assert writes[1].address == 0x8_101D
    assert writes[127].address == 0x8_0FFD + 4064
    assert writes[128].address == 0x8_1FFD
    assert writes[-1].address == 0x8_2FFD
    assert [write.strobe for write in writes[:2]] == [0xFFFF_FFFF] * 2
    assert writes[-1].strobe == 0x7

    # byte lanes are not rotated, so lane i of every beat lands at address + i
    for address in (0x8_0FFD, 0x8_1000, 0x8_1FFC, 0x8_2FFF):
        assert block.host[address] == default_remote(address - 0x8_0FFD + 0x73_0011)
    assert 0x8_3000 not in block.host and 0x8_0FFC not in block.host
    assert run_out(block) == [0]


def test_beat_crossing_32_byte_boundary():
    block = new_block(planes=(2,))
    block.submit(make_descriptor(0x1F, 33, 0x500))
    sub = block.issue()
    response = sub.response()
    block.accept_beat(2, *response[1])
    block.accept_beat(2, *response[0])
    second, first = block.write_host(2), block.write_host(2)

    assert (second.address, second.strobe) == (0x3F, 0x1)
    assert (first.address, first.strobe) == (0x1F, 0xFFFF_FFFF)
    assert first.data == response[0][1]
    assert block.take_completion() == 0


# --------------------------------------------------------------------------
# Plane choice
# --------------------------------------------------------------------------

def test_round_robin_skips_ineligible_planes():
    block = new_block(planes=(0, 1, 3))
    block.set_limits(1, read_limit=1)
    for _ in range(6):
        block.submit(make_descriptor(0x1000, 64, 0x2000))

    assert [sub.plane for sub in iter(block.issue, None)] == [0, 1, 3, 0, 3, 0]


def test_beat_limit_and_free_tags():
    block = new_block(planes=(0,))
    block.set_limits(0, read_limit=128, beat_limit=130)
    block.submit(make_descriptor(0x1000, 4096 + 64, 0x2000))
    block.submit(make_descriptor(0x1000, 32, 0x2000))

    assert block.issue().beats == 128
    assert block.issue().beats == 2
    assert block.issue() is None
    assert block.planes[0].beats == 130

    block.set_limits(0, beat_limit=0x7FFF, read_limit=2)
    assert block.issue() is None
    block.set_limits(0, read_limit=3)
    assert block.issue().tag == 2


# --------------------------------------------------------------------------
# Fence, drain and reissue
# --------------------------------------------------------------------------

def test_tag_finishing_during_drain_is_not_reissued():
    block = new_block(planes=(0,))
    first = block.submit(make_descriptor(0x1000, 64, 0x10_0000))
    second = block.submit(make_descriptor(0x2000, 64, 0x20_0000))
    old_first = block.issue()
    old_second = block.issue()
    block.take_request(0)
    block.take_request(0)

    # final beat of the first tag already in the lane at the fence
    response = old_first.response()
    block.accept_beat(0, *response[0])
    block.accept_beat(0, *response[1])
    block.accept_beat(0, *old_second.response()[0])
    block.set_plane_down(0, 1)

    assert block.planes[0].generation == 1
    assert not block.planes[0].drained
    assert block.accept_beat(0, *old_second.response()[1]) is None

    for _ in range(3):
        block.write_host(0)
    assert block.planes[0].drained
    assert list(block.planes[0].pending) == [old_second.tag]
    assert block.completions == [first]
    assert second.count == 1

    block.set_enable(1, True)
    new_second = block.issue()
    assert (new_second.read, new_second.plane, new_second.generation) == (second, 1, 0)
    assert block.issue() is None
    assert block.counters["REISSUE_COUNT"] == 1

    deliver(block, new_second)
    assert sorted(run_out(block)) == [0, 0]
    assert len(second.written) == 64


def test_withdrawn_request_is_reissued():
    block = new_block(planes=(0, 1))
    block.submit(make_descriptor(0x1000, 4096, 0x2000))
    sub = block.issue(plane=0)
    block.set_enable(0, False)

    assert block.take_request(0) is None
    assert block.planes[0].pending == {sub.tag: sub}
    again = block.issue()
    assert again.plane == 1 and block.take_request(1) is again
    deliver(block, again)
    assert run_out(block) == [0]


def test_plane_down_edges_while_fenced_are_ignored():
    block = new_block(planes=(0,))
    block.set_plane_down(0, 1)
    block.set_plane_down(0, 0)
    block.set_plane_down(0, 1)

    assert block.planes[0].generation == 1
    block.set_plane_down(0, 0)
    assert block.planes[0].fenced and not block.planes[0].enabled
    block.set_enable(0, True)
    assert block.planes[0].in_service


def test_enable_before_plane_down_falls():
    block = new_block(planes=(0,))
    block.set_plane_down(0, 1)
    block.set_enable(0, True)
    assert block.planes[0].fenced

    block.set_plane_down(0, 0)
    assert block.planes[0].in_service
    block.set_enable(0, True)
    assert block.planes[0].generation == 1


def test_pending_tag_not_free_until_walker_takes_it():
    block = new_block(planes=(0,))
    block.submit(make_descriptor(0x1000, 64, 0x2000))
    sub = block.issue()
    block.set_plane_down(0, 1)
    block.set_plane_down(0, 0)
    block.set_enable(0, True)

    assert block.planes[0].in_service and block.walk
    assert block.planes[0].free_tag() == 1
    again = block.issue()
    assert (again.plane, again.tag, again.generation) == (0, sub.tag, 1)


def test_parent_count_kept_across_reissue():
    block = new_block(planes=(0, 1))
    read = block.submit(make_descriptor(0x1000, 3 * 4096, 0x2000))
    subs = [block.issue() for _ in range(3)]
    deliver(block, subs[0])
    assert read.count == 2

    block.set_plane_down(1, 1)
    assert read.count == 2
    assert [sub.plane for sub in iter(block.issue, None)] == [0]
    assert read.count == 2
    assert run_out(block) == [0]


def test_all_planes_lost_at_limits_return_without_deadlock():
    block = new_block(parent_slots=512)
    for plane in range(4):
        block.set_limits(plane, read_limit=128)
    reads = [block.submit(make_descriptor(0x10_0000 + 64 * n, 64, 0x20_0000 + 64 * n))
             for n in range(513)]
    assert reads[-1] is None
    subs = list(iter(block.issue, None))
    assert len(subs) == 512
    assert all(plane.reads == 128 and plane.free_tag() is None for plane in block.planes)

    # first beats are written before the loss, so the reissue repeats them
    for sub in subs:
        deliver(block, sub, beats=[0])
    for plane in range(4):
        block.set_plane_down(plane, 1)
    assert all(len(plane.pending) == 128 for plane in block.planes)
    assert block.issue() is None and not block.serve()

    for plane in range(4):
        block.set_plane_down(plane, 0)
        block.set_enable(plane, True)
    assert all(plane.in_service for plane in block.planes)

    # the walker already holds one rebuilt sub-request, its old tag freed
    assert len(block.walk) == 511 and block.walker_held is not None

    assert len(run_out(block)) == 512
    assert block.counters["REISSUE_COUNT"] == 512
    assert block.idle
    assert all(len(read.written) == 64 for read in reads[:-1])


def test_duplicate_with_other_data_is_flagged():
    block = new_block(planes=(0, 1))
    block.submit(make_descriptor(0x1000, 64, 0x2000))
    sub = block.issue(plane=0)
    deliver(block, sub, beats=[0])
    block.set_enable(0, False)
    again = block.issue()

    block.accept_beat(1, *again.response(lambda address: 0xEE)[0])
    with pytest.raises(ModelError):
        block.write_host(1)


# --------------------------------------------------------------------------
# Generations
# --------------------------------------------------------------------------

def test_late_beats_of_old_generation_dropped():
    block = new_block(planes=(0,))
    block.submit(make_descriptor(0x1000, 64, 0x2000))
    old = block.issue()
    late = old.response(lambda address: 0x11)
    block.set_enable(0, False)
    block.set_enable(0, True)
    new = block.issue()

    # the reissue reuses tag 0, so only the generation tells the copies apart
    assert (new.tag, new.generation) == (old.tag, 1)
    assert block.accept_beat(0, *late[0]) is None
    assert block.planes[0].drops == 1
    deliver(block, new)
    assert block.accept_beat(0, *late[1]) is None
    assert block.planes[0].drops == 2
    assert all(block.host[0x1000 + i] == default_remote(0x2000 + i) for i in range(64))
    assert run_out(block) == [0]


def test_generation_wraps_at_255():
    block = new_block(planes=(0, 1))
    for _ in range(255):
        block.set_plane_down(0, 1)
        block.set_plane_down(0, 0)
        block.set_enable(0, True)
    assert block.planes[0].generation == 255

    block.submit(make_descriptor(0x1000, 96, 0x2000))
    old = block.issue(plane=0)
    assert unpack_subrequest(old.pack())["generation"] == 255
    deliver(block, old, beats=[0])

    block.set_plane_down(0, 1)
    block.set_plane_down(0, 0)
    block.set_enable(0, True)
    assert block.planes[0].generation == 0
    new = block.issue(plane=0)
    assert (new.tag, new.generation) == (old.tag, 0)

    late = old.response()
    assert block.accept_beat(0, *late[1]) is None
    assert block.accept_beat(0, *new.response()[1]) is not None
    block.accept_beat(0, header(new.tag, 0, 0, 32), late[0][1])
    block.accept_beat(0, *new.response()[2])
    while block.write_host(0) is not None:
        pass
    assert run_out(block) == [0]


def test_stored_generation_bits_checked():
    block = new_block(planes=(0,))
    block.submit(make_descriptor(0x1000, 64, 0x2000))
    sub = block.issue()
    sub.generation = 0x20

    # bits 4:0 still agree, so the beat passes
    assert block.accept_beat(0, header(sub.tag, 0, 0, 32), 0) is not None
    sub.generation = 0x01
    assert block.accept_beat(0, header(sub.tag, 0, 1, 32), 0) is None


# --------------------------------------------------------------------------
# Directed vectors
# --------------------------------------------------------------------------

def test_directed_files_are_current():
    descriptors, expected = gen_directed.render(gen_directed.directed())
    directory = gen_directed.DIRECTORY

    assert (directory / "descriptors.hex").read_text() == descriptors
    assert (directory / "expected.hex").read_text() == expected
