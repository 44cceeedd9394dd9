from dataclasses import dataclass, field

# SIZES
KEY_W = 42
SETS = 256
WAYS = 4
ST_ENTRIES = 32
COUNT_MAX = 63
WALKS = 16
TABLE_LIMIT = 1 << 47

# OPCODES AND CAUSES
OP_READ = 0x0
OP_WRITE = 0x1
OP_ATOMIC = 0x3
CAUSE_NONE = 0
CAUSE_RANGE = 1
CAUSE_CROSSING = 2
CAUSE_UNMAPPED = 3
CAUSE_PERM = 4
CAUSE_DOMAIN = 5
CAUSE_WALK_ERR = 6
CAUSE_DISABLED = 7

PERM_READ = 1
PERM_WRITE = 2

# GA bits that index each level, root first
LEVEL_SHIFT = (48, 39, 30, 21, 12)


def mask(width):
    return (1 << width) - 1


def key_of(ga):
    return (ga >> 15) & mask(KEY_W)


def page_of(ga):
    return (ga >> 12) & 7


def slice_of(key):
    fold = 0
    for i in range(0, KEY_W, 2):
        fold ^= (key >> i) & 3
    return fold


def set_of(key):
    return key & 0xFF


def tag_of(key):
    return key >> 8


def is_store(opcode):
    return opcode & 1 == 1


# HEADERS
@dataclass
class Request:
    ga: int
    opcode: int = OP_READ
    length: int = 1
    source: int = 0
    tag: int = 0
    domain: int = 0
    reserved: int = 0

    def pack(self):
        return (self.ga
                | (self.opcode & 0xF) << 64
                | (self.length & 0xFF) << 68
                | (self.source & 0xFFF) << 76
                | (self.tag & 0xFFF) << 88
                | (self.domain & 0xFF) << 100
                | (self.reserved & mask(20)) << 108)

    @classmethod
    def unpack(cls, word):
        return cls(ga=word & mask(64),
                   opcode=(word >> 64) & 0xF,
                   length=(word >> 68) & 0xFF,
                   source=(word >> 76) & 0xFFF,
                   tag=(word >> 88) & 0xFFF,
                   domain=(word >> 100) & 0xFF,
                   reserved=(word >> 108) & mask(20))

    @property
    def key(self):
        return key_of(self.ga)

    @property
    def page(self):
        return page_of(self.ga)


@dataclass
class Result:
    request: Request
    rpa: int = 0
    node: int = 0
    handle: int = 0
    fault: bool = False
    cause: int = CAUSE_NONE

    def pack(self):
        r = self.request
        return (self.rpa & mask(52)
                | (self.node & 0xFFF) << 52
                | (r.pack() & (mask(44) << 64))
                | (self.handle & 0xFF) << 108
                | int(self.fault) << 116
                | (self.cause & 7) << 117)

    def same_translation(self, other):
        """Equal apart from the entry index of a store handle."""
        return (self.pack() & ~(0x3F << 108)) == (other.pack() & ~(0x3F << 108))


def fault_result(request, cause):
    return Result(request, rpa=request.ga & mask(52), node=0, handle=0, fault=True, cause=cause)


# PAGE-TABLE ENTRIES
@dataclass
class Entry:
    valid: bool = False
    perm: int = 0
    domain: int = 0
    frame: int = 0
    node: int = 0

    def pack(self):
        return (int(self.valid)
                | (self.perm & 3) << 1
                | (self.domain & 0xFF) << 3
                | (self.frame & mask(40)) << 12
                | (self.node & 0xFFF) << 52)

    @classmethod
    def unpack(cls, word):
        return cls(valid=bool(word & 1),
                   perm=(word >> 1) & 3,
                   domain=(word >> 3) & 0xFF,
                   frame=(word >> 12) & mask(40),
                   node=(word >> 52) & 0xFFF)

    @property
    def address(self):
        return self.frame << 12


def directory(address):
    return Entry(valid=True, frame=address >> 12)


# MEMORY IMAGE
class Memory:
    """Page-table memory as 64-byte lines of eight entries; error lines answer a read error."""

    def __init__(self):
        self.lines = {}
        self.errors = set()

    def read_line(self, line):
        return list(self.lines.get(line, [0] * 8))

    def read_entry(self, address):
        return self.lines.get(address >> 6, [0] * 8)[(address >> 3) & 7]

    def write_entry(self, address, word):
        line = self.lines.setdefault(address >> 6, [0] * 8)
        line[(address >> 3) & 7] = word & mask(64)


class TableBuilder:
    """Builds a five-level table in a Memory, taking 4 KB tables from a bump allocator."""

    def __init__(self, memory, root, next_table):
        self.memory = memory
        self.root = root
        self.next_table = next_table
        self.leaf_lines = set()

    def allocate(self):
        address = self.next_table
        self.next_table += 0x1000
        return address

    def entry_address(self, table, ga, level):
        return table + (((ga >> LEVEL_SHIFT[level]) & 0x1FF) << 3)

    def leaf_table(self, ga):
        table = self.root
        for level in range(4):
            address = self.entry_address(table, ga, level)
            entry = Entry.unpack(self.memory.read_entry(address))
            if not entry.valid:
                entry = directory(self.allocate())
                self.memory.write_entry(address, entry.pack())
            table = entry.address
        return table

    def map_page(self, ga, entry):
        address = self.entry_address(self.leaf_table(ga), ga, 4)
        self.memory.write_entry(address, entry.pack())
        self.leaf_lines.add(address >> 6)

    def map_cluster(self, key, node, frame, perm, domain):
        for page in range(8):
            ga = (key << 15) | (page << 12)
            self.map_page(ga, Entry(True, perm, domain, frame + page, node))

    def directory_address(self, ga, level):
        """Address of the directory entry of a level (0 to 3) on the path of ga."""
        table = self.root
        for current in range(level):
            table = Entry.unpack(self.memory.read_entry(self.entry_address(table, ga, current))).address
        return self.entry_address(table, ga, level)


# C1 CHECKS
def c1_cause(request, enable):
    """Range, crossing and enable, in the order the causes are numbered."""
    if request.ga >> 57:
        return CAUSE_RANGE
    if request.length == 0 or ((request.ga >> 6) & 0x3F) + request.length > 64:
        return CAUSE_CROSSING
    if not enable:
        return CAUSE_DISABLED
    return CAUSE_NONE


# WALK
@dataclass
class WalkCache:
    """Leaf-table cache (GA[28:21]) and level-3 cache (GA[37:30]), both direct mapped."""
    leaf: dict = field(default_factory=dict)
    level3: dict = field(default_factory=dict)

    def flush(self):
        self.leaf.clear()
        self.level3.clear()


@dataclass
class WalkResult:
    cause: int
    leaf_line: list
    reads: list


def walk(memory, root, ga, cache=None, fill_cache=True):
    """Walk from the root or the deepest cached directory entry, as the walker does."""
    reads = []
    table = root
    start = 0
    if cache is not None:
        leaf_index, leaf_tag = (ga >> 21) & 0xFF, ga >> 29 & mask(28)
        l3_index, l3_tag = (ga >> 30) & 0xFF, ga >> 38 & mask(19)
        if cache.leaf.get(leaf_index, (None,))[0] == leaf_tag:
            table, start = cache.leaf[leaf_index][1], 4
        elif cache.level3.get(l3_index, (None,))[0] == l3_tag:
            table, start = cache.level3[l3_index][1], 3
    for level in range(start, 4):
        address = table + (((ga >> LEVEL_SHIFT[level]) & 0x1FF) << 3)
        reads.append(address >> 6)
        if address >> 6 in memory.errors:
            return WalkResult(CAUSE_WALK_ERR, None, reads)
        entry = Entry.unpack(memory.read_entry(address))
        if not entry.valid:
            return WalkResult(CAUSE_UNMAPPED, None, reads)
        if entry.address >= TABLE_LIMIT:
            return WalkResult(CAUSE_WALK_ERR, None, reads)
        table = entry.address
        if cache is not None and fill_cache:
            if level == 2:
                cache.level3[(ga >> 30) & 0xFF] = (ga >> 38 & mask(19), table)
            elif level == 3:
                cache.leaf[(ga >> 21) & 0xFF] = (ga >> 29 & mask(28), table)
    line = (table >> 6) + ((ga >> 15) & 0x3F)
    reads.append(line)
    if line in memory.errors:
        return WalkResult(CAUSE_WALK_ERR, None, reads)
    leaf_line = memory.read_line(line)
    if not Entry.unpack(leaf_line[page_of(ga)]).valid:
        return WalkResult(CAUSE_UNMAPPED, leaf_line, reads)
    return WalkResult(CAUSE_NONE, leaf_line, reads)


# CLUSTER ENTRY
@dataclass
class ClusterEntry:
    node: int
    base: int
    perm: int
    domain: int
    valid: int  # sub-block bits

    def pack(self):
        """The 62-bit cluster entry of the slice; the domain travels in the tag word."""
        return (self.node & 0xFFF
                | (self.base & mask(40)) << 12
                | (self.perm & 3) << 52
                | (self.valid & 0xFF) << 54)


def cluster_entry(leaf_line, page):
    """Entry built from the leaf line and the page that started the walk."""
    start = Entry.unpack(leaf_line[page])
    base = (start.frame - page) & mask(40)
    valid = 0
    for i in range(8):
        pte = Entry.unpack(leaf_line[i])
        if (pte.valid and pte.node == start.node and pte.domain == start.domain
                and pte.perm == start.perm and pte.frame == (base + i) & mask(40)):
            valid |= 1 << i
    return ClusterEntry(start.node, base, start.perm, start.domain, valid)


def check_hit(entry, request):
    """Result of a lookup whose sub-block bit is set: domain first, then permission."""
    if entry.domain != request.domain:
        return fault_result(request, CAUSE_DOMAIN)
    needed = PERM_WRITE if is_store(request.opcode) else PERM_READ
    if not entry.perm & needed:
        return fault_result(request, CAUSE_PERM)
    frame = (entry.base + request.page) & mask(40)
    return Result(request, rpa=(frame << 12) | (request.ga & 0xFFF), node=entry.node)


def translate(memory, root, enable, request):
    """The result a request ends with when the tables do not change while it is in flight."""
    cause = c1_cause(request, enable)
    if cause:
        return fault_result(request, cause)
    outcome = walk(memory, root, request.ga)
    if outcome.cause:
        return fault_result(request, outcome.cause)
    return check_hit(cluster_entry(outcome.leaf_line, request.page), request)


# SLICE
class SliceCache:
    """256 sets of four ways with a refill-order pointer a set."""

    def __init__(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]  # (key, entry)
        self.pointer = [0] * SETS

    def lookup(self, key):
        for way in self.ways[set_of(key)]:
            if way is not None and way[0] == key:
                return way[1]
        return None

    def fill(self, key, entry):
        ways = self.ways[set_of(key)]
        for i, way in enumerate(ways):
            if way is not None and way[0] == key:
                ways[i] = (key, entry)
                return i
        for i, way in enumerate(ways):
            if way is None:
                ways[i] = (key, entry)
                return i
        victim = self.pointer[set_of(key)]
        ways[victim] = (key, entry)
        self.pointer[set_of(key)] = (victim + 1) % WAYS
        return victim

    def invalidate(self, key):
        ways = self.ways[set_of(key)]
        for i, way in enumerate(ways):
            if way is not None and way[0] == key:
                ways[i] = None


@dataclass
class TableEntry:
    key: int = 0
    count: int = 0
    block: bool = False

    @property
    def free(self):
        return self.count == 0 and not self.block


class SearchTable:
    """In-flight store counts and block flags by cluster key."""

    def __init__(self, entries=ST_ENTRIES):
        self.entries = [TableEntry() for _ in range(entries)]
        self.cpl_error = False

    def find(self, key):
        for index, entry in enumerate(self.entries):
            if not entry.free and entry.key == key:
                return index
        return None

    def allocate(self, key):
        index = self.find(key)
        if index is not None:
            return index
        for index, entry in enumerate(self.entries):
            if entry.free:
                entry.key = key
                return index
        return None

    def blocked(self, key):
        index = self.find(key)
        return index is not None and self.entries[index].block

    def store(self, key):
        """Entry index for a store, or None when the slice must stall."""
        index = self.allocate(key)
        if index is None or self.entries[index].count == COUNT_MAX:
            return None
        self.entries[index].count += 1
        return index

    def decrement(self, index):
        if index >= len(self.entries) or self.entries[index].count == 0:
            self.cpl_error = True
            return False
        self.entries[index].count -= 1
        return True

    def block(self, key):
        index = self.allocate(key)
        if index is None:
            return None
        self.entries[index].block = True
        return index

    def release(self, key):
        index = self.find(key)
        if index is not None:
            self.entries[index].block = False

    def drained(self, key):
        index = self.find(key)
        return index is None or self.entries[index].count == 0


class Slice:
    def __init__(self, number):
        self.number = number
        self.cache = SliceCache()
        self.table = SearchTable()

    def lookup(self, request):
        """('done', result), ('miss', None), ('blocked', None) or ('stall', None)."""
        key = request.key
        if self.table.blocked(key):
            return 'blocked', None

        # A store takes its count at S1, before the hit is known, and is undone at S3.
        index = None
        if is_store(request.opcode):
            index = self.table.store(key)
            if index is None:
                return 'stall', None
        entry = self.cache.lookup(key)
        if entry is None or not entry.valid >> request.page & 1:
            self.undo(index)
            return 'miss', None
        result = check_hit(entry, request)
        if result.fault:
            self.undo(index)
        elif index is not None:
            result.handle = self.number << 6 | index
        return 'done', result

    def undo(self, index):
        if index is not None:
            self.table.entries[index].count -= 1

    def fill(self, key, entry):
        if self.table.blocked(key):
            return 'dropped'
        self.cache.fill(key, entry)
        return 'filled'


# WHOLE UNIT
@dataclass
class Walk:
    key: int
    page: int
    starter: Request
    waiters: list
    stale: bool = False
    line: list = None
    cause: int = CAUSE_NONE


class Rmu:
    """Transaction-level model: requests, walks, completions and shootdowns, one step at a time.

    Walks run only when the caller says so (read and finish), so that a test can place table
    changes, joins and shootdowns between the read of a line and its fill.
    """

    def __init__(self, memory, root, enable=True):
        self.memory = memory
        self.root = root
        self.enable = enable
        self.slices = [Slice(i) for i in range(4)]
        self.cache = WalkCache()
        self.walks = {}
        self.waiting = []          # missed, no walk context yet
        self.parked = []           # met a block, wait for the release
        self.stalled = {i: [] for i in range(4)}
        self.results = []
        self.shootdown = None      # key of the active shootdown
        self.block_done = False
        self.release_done = False
        self.cmd_error = False

    @property
    def cpl_error(self):
        return any(s.table.cpl_error for s in self.slices)

    def slice_for(self, key):
        return self.slices[slice_of(key)]

    # requests
    def send(self, request):
        cause = c1_cause(request, self.enable)
        if cause:
            self.results.append(fault_result(request, cause))
            return
        self.lookup(request)

    def lookup(self, request):
        unit = self.slice_for(request.key)
        if self.stalled[unit.number]:
            self.stalled[unit.number].append(request)
            return
        kind, result = unit.lookup(request)
        if kind == 'done':
            self.results.append(result)
        elif kind == 'blocked':
            self.parked.append(request)
        elif kind == 'stall':
            self.stalled[unit.number].append(request)
        else:
            self.ask_walk(request)

    def ask_walk(self, request):
        for number, w in self.walks.items():
            if w.key == request.key:
                w.waiters.append(request)
                return number
        free = [n for n in range(WALKS) if n not in self.walks]
        if not free:
            self.waiting.append(request)
            return None
        number = free[0]
        stale = self.shootdown == request.key
        self.walks[number] = Walk(request.key, request.page, request, [request], stale=stale)
        return number

    # walks
    def walk_for(self, key):
        for number, w in self.walks.items():
            if w.key == key:
                return number
        return None

    def read(self, number):
        """Read the walk's lines now; the fill comes at finish."""
        w = self.walks[number]
        outcome = walk(self.memory, self.root, w.starter.ga, self.cache, fill_cache=not w.stale)
        w.cause, w.line = outcome.cause, outcome.leaf_line

    def finish(self, number):
        w = self.walks.pop(number)
        if w.line is None and w.cause == CAUSE_NONE:
            raise ValueError('walk finished before its read')
        retry = list(w.waiters)
        if w.stale:
            pass
        elif w.cause:
            retry.remove(w.starter)
            self.results.append(fault_result(w.starter, w.cause))
        else:
            self.slice_for(w.key).fill(w.key, cluster_entry(w.line, w.page))
        for request in retry:
            self.lookup(request)
        waiting, self.waiting = self.waiting, []
        for request in waiting:
            self.lookup(request)

    def run(self):
        """Read and finish every walk until none is live."""
        while self.walks:
            number = min(self.walks)
            self.read(number)
            self.finish(number)

    # completions
    def complete(self, handle):
        unit = self.slices[handle >> 6]
        unit.table.decrement(handle & 0x3F)
        self.retry_stalled(unit.number)
        self.check_block()

    def retry_stalled(self, number):
        stalled, self.stalled[number] = self.stalled[number], []
        for request in stalled:
            self.lookup(request)

    # shootdown and flush
    def block(self, key):
        if self.shootdown is not None:
            self.cmd_error = True
            return
        self.shootdown = key
        self.block_done = False
        self.release_done = False
        unit = self.slice_for(key)
        if unit.table.block(key) is None:
            raise ValueError('block step stalls: search table full')
        unit.cache.invalidate(key)
        for w in self.walks.values():
            if w.key == key:
                w.stale = True
        self.check_block()

    def check_block(self):
        if self.shootdown is not None and not self.block_done:
            self.block_done = self.slice_for(self.shootdown).table.drained(self.shootdown)

    def release(self):
        if self.shootdown is None or not self.block_done:
            self.cmd_error = True
            return
        key, self.shootdown = self.shootdown, None
        self.slice_for(key).table.release(key)
        self.release_done = True
        parked, self.parked = self.parked, []
        for request in parked:
            self.lookup(request)

    def flush(self):
        for w in self.walks.values():
            w.stale = True
        self.cache.flush()
