import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'model'))

import rmu_model as m  # noqa: E402

ROOT = 0x0012_3450_0000
DOMAIN = 0x5A


def cluster_ga(key, page=0, offset=0):
    return (key << 15) | (page << 12) | offset


def fresh(keys=(), node=0x123, perm=3, domain=DOMAIN):
    memory = m.Memory()
    builder = m.TableBuilder(memory, ROOT, 0x0040_0000_0000)
    for i, key in enumerate(keys):
        builder.map_cluster(key, node, 0x100000 + 0x100 * i, perm, domain)
    return memory, builder


def load(ga, domain=DOMAIN, source=1, tag=0):
    return m.Request(ga, m.OP_READ, 1, source, tag, domain)


def store(ga, domain=DOMAIN, source=2, tag=0):
    return m.Request(ga, m.OP_WRITE, 1, source, tag, domain)


def key_in_slice(number, seed):
    key = (seed * 0x9E3779B1) & m.mask(m.KEY_W)
    return key ^ (m.slice_of(key) ^ number)


# HEADERS AND HASH
def test_slice_fold():
    assert m.slice_of(0b11) == 3
    assert m.slice_of(0b0111) == 2
    assert m.slice_of(1 << 41) == 2
    assert m.slice_of(m.mask(42)) == 3
    for number in range(4):
        assert m.slice_of(key_in_slice(number, 7)) == number


def test_header_fields():
    request = m.Request(0x0123_4567_89AB_CDEF, 0x3, 0x40, 0xABC, 0x123, 0x5A, 0xFFFFF)
    word = request.pack()
    assert word & m.mask(64) == request.ga
    assert (word >> 64) & 0xF == 0x3
    assert (word >> 68) & 0xFF == 0x40
    assert (word >> 76) & 0xFFF == 0xABC
    assert (word >> 88) & 0xFFF == 0x123
    assert (word >> 100) & 0xFF == 0x5A
    assert m.Request.unpack(word) == request
    result = m.fault_result(request, m.CAUSE_RANGE).pack()
    assert result & m.mask(52) == request.ga & m.mask(52)
    assert (result >> 52) & 0xFFF == 0
    assert (result >> 64) & m.mask(44) == (word >> 64) & m.mask(44)
    assert (result >> 116) & 1 == 1
    assert (result >> 117) & 7 == m.CAUSE_RANGE
    assert result >> 120 == 0


# C1 CHECKS
@pytest.mark.parametrize('ga, length, enable, cause', [
    (1 << 57, 1, True, m.CAUSE_RANGE),
    (1 << 63, 1, True, m.CAUSE_RANGE),
    (0x1000, 0, True, m.CAUSE_CROSSING),
    (0x1FC0, 1, True, m.CAUSE_NONE),
    (0x1FC0, 2, True, m.CAUSE_CROSSING),
    (0x1000, 64, True, m.CAUSE_NONE),
    (0x1000, 65, True, m.CAUSE_CROSSING),
    (0x1000, 1, False, m.CAUSE_DISABLED),
    (1 << 57, 0, False, m.CAUSE_RANGE),
    (0x1000, 0, False, m.CAUSE_CROSSING),
])
def test_c1_causes(ga, length, enable, cause):
    assert m.c1_cause(m.Request(ga, length=length), enable) == cause


# WALK
def test_translation():
    key = 0x2_3456_789A
    memory, _ = fresh([key])
    result = m.translate(memory, ROOT, True, load(cluster_ga(key, 5, 0x123)))
    assert not result.fault
    assert result.rpa == ((0x100000 + 5) << 12) | 0x123
    assert result.node == 0x123
    assert result.handle == 0


@pytest.mark.parametrize('level', range(5))
def test_unmapped_at_every_level(level):
    key = 0x1_0000_0040
    memory, builder = fresh([key])
    ga = cluster_ga(key, 3)
    if level < 4:
        address = builder.directory_address(ga, level)
    else:
        address = builder.entry_address(builder.leaf_table(ga), ga, 4)
    memory.write_entry(address, 0)
    assert m.translate(memory, ROOT, True, load(ga)).cause == m.CAUSE_UNMAPPED


@pytest.mark.parametrize('level', range(4))
def test_invalid_directory_entry_with_high_address(level):
    key = 0x1_0000_0040
    memory, builder = fresh([key])
    ga = cluster_ga(key, 3)
    memory.write_entry(builder.directory_address(ga, level), 0x0002_0000_0012_3000)
    assert m.translate(memory, ROOT, True, load(ga)).cause == m.CAUSE_UNMAPPED


@pytest.mark.parametrize('level', range(5))
def test_read_error_at_every_level(level):
    key = 0x1_0000_0080
    memory, builder = fresh([key])
    ga = cluster_ga(key, 1)
    reads = m.walk(memory, ROOT, ga).reads
    memory.errors.add(reads[level])
    assert m.translate(memory, ROOT, True, load(ga)).cause == m.CAUSE_WALK_ERR


@pytest.mark.parametrize('level', range(4))
def test_table_above_limit(level):
    key = 0x1_0000_00C0
    memory, builder = fresh([key])
    ga = cluster_ga(key, 1)
    address = builder.directory_address(ga, level)
    entry = m.Entry.unpack(memory.read_entry(address))
    entry.frame |= 1 << (35 + level % 5)
    memory.write_entry(address, entry.pack())
    assert m.translate(memory, ROOT, True, load(ga)).cause == m.CAUSE_WALK_ERR


@pytest.mark.parametrize('perm, request_op, domain, cause', [
    (0b10, m.OP_READ, DOMAIN, m.CAUSE_PERM),
    (0b01, m.OP_WRITE, DOMAIN, m.CAUSE_PERM),
    (0b01, m.OP_ATOMIC, DOMAIN, m.CAUSE_PERM),
    (0b11, m.OP_READ, DOMAIN ^ 1, m.CAUSE_DOMAIN),
    (0b10, m.OP_READ, DOMAIN ^ 1, m.CAUSE_DOMAIN),
    (0b01, m.OP_WRITE, DOMAIN, m.CAUSE_PERM),
    (0b10, m.OP_WRITE, DOMAIN, m.CAUSE_NONE),
    (0b01, m.OP_READ, DOMAIN, m.CAUSE_NONE),
])
def test_domain_then_permission(perm, request_op, domain, cause):
    key = 0x3_0000_0100
    memory, _ = fresh([key], perm=perm)
    request = m.Request(cluster_ga(key, 2), request_op, 1, 0, 0, domain)
    assert m.translate(memory, ROOT, True, request).cause == cause


# CLUSTER ENTRY
def test_sub_block_bits():
    line = [m.Entry(True, 3, 7, 0x500 + i, 9).pack() for i in range(8)]
    line[1] = m.Entry(True, 3, 7, 0x501, 8).pack()     # other node
    line[2] = m.Entry(True, 1, 7, 0x502, 9).pack()     # other permissions
    line[3] = m.Entry(True, 3, 6, 0x503, 9).pack()     # other domain
    line[4] = m.Entry(True, 3, 7, 0x999, 9).pack()     # frame out of place
    line[5] = m.Entry(False, 3, 7, 0x505, 9).pack()    # invalid
    entry = m.cluster_entry(line, 6)
    assert entry.base == 0x500
    assert entry.valid == 0b1100_0001
    assert m.cluster_entry(line, 4).base == 0x999 - 4
    assert m.cluster_entry(line, 4).valid == 0b0001_0000


def test_cached_entry_translates_like_its_pte():
    line = [m.Entry(True, 3, DOMAIN, 0x700 + i, 0x42).pack() for i in range(8)]
    entry = m.cluster_entry(line, 3)
    for page in range(8):
        request = load(cluster_ga(0x77, page, 0x40))
        result = m.check_hit(entry, request)
        assert result.rpa == ((0x700 + page) << 12) | 0x40
        assert result.node == 0x42


# WALK CACHES
def test_walk_cache_reads():
    keys = [0x4_0000_1540, 0x4_0000_1541, 0x4_0000_1580]
    memory, _ = fresh(keys)
    cache = m.WalkCache()
    assert len(m.walk(memory, ROOT, cluster_ga(keys[0]), cache).reads) == 5
    assert len(m.walk(memory, ROOT, cluster_ga(keys[1]), cache).reads) == 1
    assert len(m.walk(memory, ROOT, cluster_ga(keys[2]), cache).reads) == 2
    cache.flush()
    assert len(m.walk(memory, ROOT, cluster_ga(keys[1]), cache).reads) == 5
    cache.flush()
    m.walk(memory, ROOT, cluster_ga(keys[0]), cache, fill_cache=False)
    assert len(m.walk(memory, ROOT, cluster_ga(keys[1]), cache).reads) == 5


def test_flush_uses_new_directory():
    keys = [0x5_0000_0000, 0x5_0000_0001]
    memory, builder = fresh(keys)
    cache = m.WalkCache()
    m.walk(memory, ROOT, cluster_ga(keys[0]), cache)
    new_leaf = builder.allocate()
    ga = cluster_ga(keys[1], 2)
    memory.write_entry(builder.entry_address(new_leaf, ga, 4), m.Entry(True, 3, DOMAIN, 0xABC, 0x11).pack())
    memory.write_entry(builder.directory_address(ga, 3), m.directory(new_leaf).pack())
    stale = m.walk(memory, ROOT, ga, cache)
    assert m.Entry.unpack(stale.leaf_line[2]).frame != 0xABC
    cache.flush()
    fresh_walk = m.walk(memory, ROOT, ga, cache)
    assert m.Entry.unpack(fresh_walk.leaf_line[2]).frame == 0xABC


# SLICE
def test_refill_order():
    unit = m.SliceCache()
    keys = [0x100 * i + 0x21 for i in range(1, 7)]
    entry = m.ClusterEntry(0, 0, 3, 0, 0xFF)
    ways = [unit.fill(key, entry) for key in keys]
    assert ways == [0, 1, 2, 3, 0, 1]
    assert unit.lookup(keys[0]) is None
    assert unit.lookup(keys[4]) is entry
    assert unit.fill(keys[4], entry) == 0
    unit.invalidate(keys[2])
    assert unit.fill(keys[0], entry) == 2


def test_search_table_full_stalls_until_completion():
    keys = [key_in_slice(1, i) for i in range(1, 34)]
    memory, _ = fresh(keys)
    rmu = m.Rmu(memory, ROOT)
    for key in keys:
        rmu.send(load(cluster_ga(key)))
    rmu.run()
    rmu.results.clear()
    for key in keys[:32]:
        rmu.send(store(cluster_ga(key)))
    handles = [r.handle for r in rmu.results]
    assert len(set(handles)) == 32
    assert all(h >> 6 == 1 for h in handles)
    rmu.send(store(cluster_ga(keys[32])))
    rmu.send(load(cluster_ga(keys[0])))
    assert len(rmu.results) == 32
    rmu.complete(handles[5])
    assert len(rmu.results) == 34
    assert rmu.results[32].handle == handles[5]
    assert not rmu.cpl_error


def test_count_maximum():
    key = key_in_slice(2, 3)
    memory, _ = fresh([key])
    rmu = m.Rmu(memory, ROOT)
    rmu.send(load(cluster_ga(key)))
    rmu.run()
    for _ in range(64):
        rmu.send(store(cluster_ga(key)))
    assert len(rmu.results) == 1 + 63
    rmu.complete(rmu.results[1].handle)
    assert len(rmu.results) == 1 + 64


def test_zero_count_completion():
    key = key_in_slice(0, 4)
    memory, _ = fresh([key])
    rmu = m.Rmu(memory, ROOT)
    rmu.send(load(cluster_ga(key)))
    rmu.run()
    rmu.send(store(cluster_ga(key)))
    handle = rmu.results[-1].handle
    other = handle ^ 1
    rmu.complete(other)
    assert rmu.cpl_error
    assert rmu.slices[0].table.entries[handle & 0x3F].count == 1
    assert rmu.slices[0].table.entries[other & 0x3F].count == 0
    rmu.slices[0].table.cpl_error = False
    rmu.complete(40)
    assert rmu.cpl_error
    rmu.slices[0].table.cpl_error = False
    rmu.complete(handle)
    assert not rmu.cpl_error
    rmu.complete(handle)
    assert rmu.cpl_error


def test_store_miss_and_fault_are_undone():
    key = key_in_slice(3, 5)
    memory, _ = fresh([key], perm=1)
    rmu = m.Rmu(memory, ROOT)
    rmu.send(store(cluster_ga(key)))
    rmu.run()
    assert rmu.results[-1].cause == m.CAUSE_PERM
    assert rmu.results[-1].handle == 0
    assert all(e.count == 0 for e in rmu.slices[3].table.entries)


# WALK REPORTS
def test_only_the_starter_page_faults():
    key = key_in_slice(1, 9)
    memory, builder = fresh([key])
    builder.map_page(cluster_ga(key, 2), m.Entry())
    for first, second in ((2, 5), (5, 2)):
        rmu = m.Rmu(memory, ROOT)
        a, b = load(cluster_ga(key, first), tag=1), load(cluster_ga(key, second), tag=2)
        rmu.send(a)
        rmu.send(b)
        assert len(rmu.walks) == 1
        rmu.run()
        by_page = {r.request.page: r for r in rmu.results}
        assert by_page[2].cause == m.CAUSE_UNMAPPED
        assert not by_page[5].fault


def test_join_after_map_is_translated():
    key = key_in_slice(2, 11)
    memory, builder = fresh([key])
    builder.map_page(cluster_ga(key, 6), m.Entry())
    rmu = m.Rmu(memory, ROOT)
    rmu.send(load(cluster_ga(key, 1), tag=1))
    number = rmu.walk_for(key)
    rmu.read(number)
    builder.map_page(cluster_ga(key, 6), m.Entry(True, 3, DOMAIN, 0x100006, 0x123))
    rmu.send(load(cluster_ga(key, 6), tag=2))
    assert len(rmu.walks) == 1
    rmu.finish(number)
    rmu.run()
    assert [r.fault for r in rmu.results] == [False, False]


def test_upper_level_invalid_faults_every_waiter():
    key = key_in_slice(0, 12)
    memory, builder = fresh([key])
    memory.write_entry(builder.directory_address(cluster_ga(key), 2), 0)
    rmu = m.Rmu(memory, ROOT)
    for page in range(3):
        rmu.send(load(cluster_ga(key, page), tag=page))
    rmu.run()
    assert sorted(r.cause for r in rmu.results) == [m.CAUSE_UNMAPPED] * 3


def test_non_contiguous_pages_progress():
    key = key_in_slice(3, 13)
    memory, builder = fresh()
    builder.map_page(cluster_ga(key, 1), m.Entry(True, 3, DOMAIN, 0x2001, 0x10))
    builder.map_page(cluster_ga(key, 6), m.Entry(True, 1, DOMAIN, 0x9006, 0x20))
    rmu = m.Rmu(memory, ROOT)
    for round_ in range(4):
        rmu.send(load(cluster_ga(key, 1), tag=2 * round_))
        rmu.send(load(cluster_ga(key, 6), tag=2 * round_ + 1))
        rmu.run()
    assert len(rmu.results) == 8
    assert {r.node for r in rmu.results} == {0x10, 0x20}
    assert not any(r.fault for r in rmu.results)


# SHOOTDOWN
def test_block_waits_for_stores_and_parks_requests():
    key = key_in_slice(1, 21)
    memory, builder = fresh([key])
    rmu = m.Rmu(memory, ROOT)
    rmu.send(load(cluster_ga(key)))
    rmu.run()
    rmu.send(store(cluster_ga(key, 1)))
    handle = rmu.results[-1].handle
    rmu.block(key)
    assert not rmu.block_done
    rmu.send(load(cluster_ga(key, 2), tag=7))
    assert len(rmu.parked) == 1
    rmu.complete(handle)
    assert rmu.block_done
    builder.map_cluster(key, 0x321, 0x200000, 3, DOMAIN)
    rmu.release()
    assert rmu.release_done
    assert rmu.walk_for(key) is not None
    rmu.run()
    assert rmu.results[-1].node == 0x321
    assert rmu.results[-1].rpa >> 12 == 0x200002


@pytest.mark.parametrize('fill_first', [True, False])
def test_walk_live_at_block(fill_first):
    key = key_in_slice(2, 22)
    memory, builder = fresh([key])
    rmu = m.Rmu(memory, ROOT)
    rmu.send(load(cluster_ga(key, 4), tag=1))
    number = rmu.walk_for(key)
    rmu.read(number)
    if fill_first:
        rmu.finish(number)
        rmu.block(key)
        assert rmu.slice_for(key).cache.lookup(key) is None
    else:
        rmu.block(key)
        rmu.finish(number)
        assert rmu.parked
    rmu.send(load(cluster_ga(key, 3), tag=2))
    rmu.run()
    assert rmu.block_done
    builder.map_cluster(key, 0x777, 0x300000, 3, DOMAIN)
    rmu.release()
    rmu.run()
    late = [r for r in rmu.results if r.request.tag == 2]
    assert late[0].node == 0x777
    if not fill_first:
        assert [r for r in rmu.results if r.request.tag == 1][0].node == 0x777


def test_walk_of_a_blocked_key_writes_no_cache():
    key = key_in_slice(1, 25)
    memory, _ = fresh([key])
    rmu = m.Rmu(memory, ROOT)
    rmu.send(load(cluster_ga(key), tag=1))
    rmu.block(key)
    rmu.read(rmu.walk_for(key))
    assert not rmu.cache.leaf and not rmu.cache.level3


def test_fill_meeting_a_block_is_dropped():
    key = key_in_slice(0, 23)
    unit = m.Slice(0)
    unit.table.block(key)
    assert unit.fill(key, m.ClusterEntry(1, 2, 3, 4, 0xFF)) == 'dropped'
    assert unit.cache.lookup(key) is None
    unit.table.release(key)
    assert unit.fill(key, m.ClusterEntry(1, 2, 3, 4, 0xFF)) == 'filled'


def test_command_errors():
    memory, _ = fresh()
    rmu = m.Rmu(memory, ROOT)
    rmu.release()
    assert rmu.cmd_error
    rmu.cmd_error = False
    rmu.block(0x42)
    rmu.block(0x43)
    assert rmu.cmd_error
    rmu.cmd_error = False
    rmu.release()
    assert not rmu.cmd_error and rmu.release_done


def test_flush_marks_live_walks_stale():
    key = key_in_slice(3, 24)
    memory, _ = fresh([key])
    rmu = m.Rmu(memory, ROOT)
    rmu.send(load(cluster_ga(key), tag=1))
    number = rmu.walk_for(key)
    rmu.flush()
    rmu.read(number)
    assert not rmu.cache.leaf and not rmu.cache.level3
    rmu.finish(number)
    assert not rmu.results
    rmu.run()
    assert not rmu.results[0].fault
