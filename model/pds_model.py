import heapq
from dataclasses import dataclass, field

# SIZES
BITMAP_WINDOW = 128
CONTEXTS = 128
STASH_ENTRIES = 32
SLICES = 4
SETS = 128
RESERVE = 8
PSN_MASK = 0xFFFF_FFFF

# RETENTION
RETAIN_UNIT = 1024              # clk_core cycles per unit of RETAIN_TIME
RETAINED_TICKS = 2              # a closed context is reclaimable at this age

# DELIVERY MODES
ORDERED = 0
UNORDERED = 1
IDEMPOTENT = 2

# DECISION CODES
DELIVER = 0
DELIVER_DUP = 1
DROP_DUP = 2
DROP_ORDER = 3
DROP_WINDOW = 4
NO_CONTEXT = 5
TABLE_FULL = 6

# ACKNOWLEDGMENT REASONS
COALESCE = 0
GAP = 1
DUPLICATE = 2
FINAL = 3
REQUEST = 4

# Lower value wins when several reasons apply to one event.
REASON_PRIORITY = {FINAL: 0, REQUEST: 1, DUPLICATE: 2, GAP: 3, COALESCE: 4}

# SEND EVENT OPERATIONS
ACK_REQUEST = 0
CLOSE_REQUEST = 1

# CLOSE REASONS
CLOSE_PSN_REACHED = 0
CLOSE_REQUESTED = 1

# SLICE COUNTERS
COUNTER_NAMES = ("DELIVERED", "DUPLICATE", "DROPPED", "NO_CONTEXT",
                 "TABLE_FULL", "OPENED", "RETIRED", "RECLAIMED")

# REGISTERS
ID_VALUE = 0x5044_5301
CTRL_RESET = 0x0000_0004
RETAIN_RESET = 0x0000_0040

HASH_MASKS = (
    0xac83_42ec_ebbf, 0xdc36_dd87_7743, 0xd786_43a8_0827, 0xce4c_7c99_e5ba,
    0x738b_1ce5_b83e, 0xe85a_4492_2e6b, 0x435d_b3a3_e6ae, 0x0333_b569_2a31,
    0x88fb_2d84_86d0, 0x9264_b172_8505, 0x6b4c_8a68_782e, 0xcf2a_31d4_5a8e,
    0x96bb_8035_3261, 0xd5be_49ee_07db, 0x0103_d1e2_7569, 0x9fda_9de9_32f5,
)


# KEY AND HASH

def source_key(src_addr, src_pdc):
    return ((src_addr & PSN_MASK) << 16) | (src_pdc & 0xFFFF)


def key_hash(key):
    value = 0
    for bit, mask in enumerate(HASH_MASKS):
        value |= ((key & mask).bit_count() & 1) << bit
    return value


def split_hash(value):
    return value & 0x3, (value >> 2) & 0x7F, (value >> 9) & 0x7F


def keys_with_hash(hash_value, count, skip=0):
    """Distinct 48-bit keys whose hash is hash_value, by solving over GF(2)."""
    rows = [[mask, (hash_value >> bit) & 1] for bit, mask in enumerate(HASH_MASKS)]
    pivots = []
    rank = 0
    for column in range(47, -1, -1):
        found = None
        for r in range(rank, len(rows)):
            if (rows[r][0] >> column) & 1:
                found = r
                break
        if found is None:
            continue
        rows[rank], rows[found] = rows[found], rows[rank]
        for r in range(len(rows)):
            if r != rank and (rows[r][0] >> column) & 1:
                rows[r][0] ^= rows[rank][0]
                rows[r][1] ^= rows[rank][1]
        pivots.append(column)
        rank += 1
    if any(rows[r][1] for r in range(rank, len(rows))):
        raise ValueError("hash value not reachable")

    free_columns = [c for c in range(48) if c not in pivots]
    keys = []
    for n in range(skip, skip + count):
        key = 0
        for i, column in enumerate(free_columns):
            if (n >> i) & 1:
                key |= 1 << column
        for r, column in enumerate(pivots):
            parity = ((rows[r][0] & key).bit_count() & 1) ^ rows[r][1]
            if parity:
                key |= 1 << column
        keys.append(key)
    return keys


def signed32(value):
    value &= PSN_MASK
    return value - (1 << 32) if value & 0x8000_0000 else value


# RECORDS

@dataclass(frozen=True)
class AckRecord:
    src_addr: int
    src_pdc: int
    pdc: int
    psn: int
    reason: int
    sack_base: int
    sack: int

    def pack(self):
        return ((self.src_addr << 96) | (self.src_pdc << 80) | (self.pdc << 71)
                | (self.psn << 39) | (self.reason << 36) | (self.sack_base << 32)
                | self.sack)


@dataclass(frozen=True)
class CloseRecord:
    src_addr: int
    src_pdc: int
    pdc: int
    reason: int


@dataclass
class HeaderResult:
    code: int
    pdc: int
    acks: list = field(default_factory=list)
    closes: list = field(default_factory=list)


@dataclass
class EventResult:
    acks: list = field(default_factory=list)
    closes: list = field(default_factory=list)


# CONTEXT TABLE

@dataclass
class Context:
    key: int
    place: tuple                # ("way", way, set) or ("stash", entry)
    mode: int = ORDERED
    cumulative: int = 0
    close_psn: int = 0
    close_held: bool = False
    advanced: bool = False      # cumulative PSN moved since the start
    coalesce_count: int = 0
    bitmap: int = 0             # ring, bit (psn mod window)
    closed: bool = False
    age: int = 0                # retention ticks since retirement or the last event that found it


class ContextTable:
    """Hash ways, stash and free indices of one slice."""

    def __init__(self, contexts=CONTEXTS, stash_entries=STASH_ENTRIES, sets=SETS):
        self.ways = ([None] * sets, [None] * sets)   # (key, index) per row
        self.stash = [None] * stash_entries           # (key, index) per entry
        self.stash_index = {}                         # key -> entry
        self.free_stash = list(range(stash_entries))
        self.rows = [None] * contexts
        self.free_indices = list(range(contexts))

    def lookup(self, key, set0, set1):
        for way, row in ((0, set0), (1, set1)):
            entry = self.ways[way][row]
            if entry is not None and entry[0] == key:
                return entry[1]
        entry = self.stash_index.get(key)
        if entry is not None:
            return self.stash[entry][1]
        return None

    def free_place(self, set0, set1):
        if self.ways[0][set0] is None:
            return ("way", 0, set0)
        if self.ways[1][set1] is None:
            return ("way", 1, set1)
        if self.free_stash:
            return ("stash", self.free_stash[0])
        return None

    def create(self, key, set0, set1):
        """Return (index, None) or (None, cause) with cause "index" or "slot"."""
        place = self.free_place(set0, set1)
        if not self.free_indices:
            return None, "index"
        if place is None:
            return None, "slot"

        index = heapq.heappop(self.free_indices)
        if place[0] == "way":
            self.ways[place[1]][place[2]] = (key, index)
        else:
            entry = heapq.heappop(self.free_stash)
            self.stash[entry] = (key, index)
            self.stash_index[key] = entry
        self.rows[index] = Context(key=key, place=place)
        return index, None

    def close(self, index):
        self.rows[index].closed = True

    def slot_holders(self, set0, set1):
        """Indices in the key's way-0 slot, its way-1 slot, then the stash from the lowest index."""
        holders = [entry[1] for entry in (self.ways[0][set0], self.ways[1][set1]) if entry is not None]
        return holders + sorted(entry[1] for entry in self.stash if entry is not None)

    def remove(self, index):
        context = self.rows[index]
        if context.place[0] == "way":
            self.ways[context.place[1]][context.place[2]] = None
        else:
            entry = context.place[1]
            self.stash[entry] = None
            del self.stash_index[context.key]
            heapq.heappush(self.free_stash, entry)
        self.rows[index] = None
        heapq.heappush(self.free_indices, index)


# SLICE

class Slice:
    def __init__(self, number, window=BITMAP_WINDOW, stash_entries=STASH_ENTRIES):
        self.number = number
        self.window = window
        self.table = ContextTable(stash_entries=stash_entries)
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.retention_off = False
        self.reclaim_victim = None      # index of the reclaim in flight
        self.slot_victim = None         # a refusal's reclaim, waiting for the one in flight

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & PSN_MASK

    def pdc(self, index):
        return (self.number << 7) | index

    def selective(self, context):
        window = self.window
        shift = (context.cumulative + 1) % window
        received = ((context.bitmap >> shift) | (context.bitmap << (window - shift)))
        received &= (1 << window) - 1
        if received == 0:
            return 0, 0
        lowest = (received & -received).bit_length() - 1
        base = min(lowest // 8, window // 8 - 4)
        return base, (received >> (8 * base)) & PSN_MASK

    def ack(self, index, reason):
        context = self.table.rows[index]
        context.coalesce_count = 0
        base, sack = self.selective(context)
        return AckRecord(src_addr=context.key >> 16, src_pdc=context.key & 0xFFFF,
                         pdc=self.pdc(index), psn=context.cumulative, reason=reason,
                         sack_base=base, sack=sack)

    def open(self, index, mode, start):
        context = self.table.rows[index]
        context.mode = ORDERED if mode == 3 else mode
        context.cumulative = (start - 1) & PSN_MASK
        context.bitmap = 0
        context.close_psn = 0
        context.close_held = False
        context.advanced = False
        context.coalesce_count = 0
        context.closed = False
        self.count("OPENED")

    def retire(self, index, close_reason):
        context = self.table.rows[index]
        context.bitmap = 0
        context.age = 0
        # A close request without a close PSN ends the connection at the cumulative PSN, which a
        # reopening header's start PSN must then pass. While the cumulative PSN has not moved, the
        # start PSN itself must be passed, so that a late first packet stays a duplicate.
        if not context.close_held:
            context.close_psn = context.cumulative if context.advanced else (context.cumulative + 1) & PSN_MASK
        self.table.close(index)
        self.count("RETIRED")
        return CloseRecord(src_addr=context.key >> 16, src_pdc=context.key & 0xFFFF,
                           pdc=self.pdc(index), reason=close_reason)

    def deliver(self, context, psn):
        window = self.window
        context.bitmap |= 1 << (psn % window)
        while (context.bitmap >> ((context.cumulative + 1) % window)) & 1:
            context.cumulative = (context.cumulative + 1) & PSN_MASK
            context.bitmap &= ~(1 << (context.cumulative % window))
            context.advanced = True
        context.coalesce_count += 1

    def header(self, key, set0, set1, psn, psn_offset, mode, open_flag, close_flag,
               ack_coalesce):
        result = self.handle_header(key, set0, set1, psn & PSN_MASK, psn_offset, mode,
                                    open_flag, close_flag, ack_coalesce)
        self.request_reclaim()
        return result

    def handle_header(self, key, set0, set1, psn, psn_offset, mode, open_flag, close_flag,
                      ack_coalesce):
        table = self.table
        start = (psn - psn_offset) & PSN_MASK

        # LOOKUP, CREATION AND REOPENING
        index = table.lookup(key, set0, set1)
        if index is None:
            if not open_flag:
                self.count("NO_CONTEXT")
                return HeaderResult(NO_CONTEXT, 0)
            index, cause = table.create(key, set0, set1)
            if index is None:
                self.count("TABLE_FULL")
                if cause == "slot":
                    self.refuse_slot(set0, set1)
                return HeaderResult(TABLE_FULL, 0)
            self.open(index, mode, start)
        else:
            context = table.rows[index]
            context.age = 0
            if context.closed and open_flag and signed32(start - context.close_psn) > 0:
                self.open(index, mode, start)
        context = table.rows[index]
        result = HeaderResult(DROP_DUP, self.pdc(index))

        # CLOSED CONTEXT
        if context.closed:
            self.count("DUPLICATE")
            result.acks.append(self.ack(index, FINAL))
            return result

        # DECISION
        window = self.window
        distance = signed32(psn - context.cumulative - 1)
        in_window = 0 <= distance < window
        bit_set = in_window and (context.bitmap >> (psn % window)) & 1
        if distance < 0 or bit_set:
            code = DELIVER_DUP if context.mode == IDEMPOTENT else DROP_DUP
        elif context.mode == ORDERED:
            code = DELIVER if distance == 0 else DROP_ORDER
        else:
            code = DELIVER if in_window else DROP_WINDOW
        result.code = code

        # UPDATE
        reasons = []
        if code == DELIVER:
            self.deliver(context, psn)
            if close_flag:
                context.close_psn = psn
                context.close_held = True
            if distance > 0:
                reasons.append(GAP)
            if context.coalesce_count >= max(ack_coalesce, 1):
                reasons.append(COALESCE)
        elif code in (DELIVER_DUP, DROP_DUP):
            reasons.append(DUPLICATE)
        else:
            reasons.append(GAP)

        if code in (DELIVER, DELIVER_DUP):
            self.count("DELIVERED")
        if code in (DELIVER_DUP, DROP_DUP):
            self.count("DUPLICATE")
        if code in (DROP_ORDER, DROP_WINDOW):
            self.count("DROPPED")

        # RETIREMENT
        if context.close_held and signed32(context.cumulative - context.close_psn) >= 0:
            result.closes.append(self.retire(index, CLOSE_PSN_REACHED))
            reasons.append(FINAL)

        if reasons:
            reason = min(reasons, key=REASON_PRIORITY.__getitem__)
            result.acks.append(self.ack(index, reason))
        return result

    def event(self, key, set0, set1, op):
        index = self.table.lookup(key, set0, set1)
        result = EventResult()
        if index is None:
            self.count("NO_CONTEXT")
            return result
        context = self.table.rows[index]
        context.age = 0
        if context.closed:
            result.acks.append(self.ack(index, FINAL))
        elif op == CLOSE_REQUEST:
            close = self.retire(index, CLOSE_REQUESTED)
            result.acks.append(self.ack(index, FINAL))
            result.closes.append(close)
        else:
            result.acks.append(self.ack(index, REQUEST))
        self.request_reclaim()
        return result

    # RETENTION AND RECLAIM

    def reclaimable(self, index):
        context = self.table.rows[index]
        if context is None or not context.closed:
            return False
        return self.retention_off or context.age >= RETAINED_TICKS

    def tick(self):
        for context in self.table.rows:
            if context is not None and context.age < RETAINED_TICKS:
                context.age += 1
        self.request_reclaim()

    def refuse_slot(self, set0, set1):
        if self.slot_victim is not None:
            return
        holders = self.table.slot_holders(set0, set1)
        self.slot_victim = next((index for index in holders if self.reclaimable(index)), None)

    def request_reclaim(self):
        """Put the next owed reclaim in flight, a refusal's before the reserve's."""
        if self.reclaim_victim is not None:
            return
        if self.slot_victim is not None:
            self.reclaim_victim = self.slot_victim
            self.slot_victim = None
        elif len(self.table.free_indices) < RESERVE:
            candidates = (index for index in range(len(self.table.rows)) if self.reclaimable(index))
            self.reclaim_victim = next(candidates, None)

    def reclaim(self):
        """Idle cycle in which the reclaim in flight reaches the lookup stage.

        Return the freed index, or None when nothing was in flight or the victim stopped
        being reclaimable on the way."""
        index = self.reclaim_victim
        self.reclaim_victim = None
        freed = None
        if index is not None and self.reclaimable(index):
            self.table.remove(index)
            self.count("RECLAIMED")
            freed = index
        self.request_reclaim()
        return freed


# BLOCK

class PdsModel:
    """Function-level model of pds: every header and event is handled whole,
    in the order given, against the state the earlier ones left.

    Headers and events take no time. Time passes in advance(), which also gives
    each slice the idle cycles for the reclaims it owes. reclaim() gives one
    slice a single idle cycle, for tests of the reclaim in flight."""

    def __init__(self, window=BITMAP_WINDOW, ack_coalesce=CTRL_RESET, stash_entries=STASH_ENTRIES):
        if window not in (64, 128):
            raise ValueError("BITMAP_WINDOW is 64 or 128")
        self.window = window
        self.ctrl = ack_coalesce & 0xFF
        self.slices = [Slice(s, window, stash_entries) for s in range(SLICES)]
        self.header_count = 0
        self.event_count = 0
        self.retain = RETAIN_RESET
        self.since_tick = 0             # clk_core cycles since the last retention tick

    @property
    def ack_coalesce(self):
        return self.ctrl & 0xFF

    @ack_coalesce.setter
    def ack_coalesce(self, value):
        self.ctrl = (self.ctrl & ~0xFF) | (value & 0xFF)

    @staticmethod
    def place(src_addr, src_pdc):
        """Return (key, slice, set0, set1) of a source."""
        key = source_key(src_addr, src_pdc)
        slice_number, set0, set1 = split_hash(key_hash(key))
        return key, slice_number, set0, set1

    def header(self, src_addr, src_pdc, psn, psn_offset=0, mode=ORDERED, open_flag=False,
               close_flag=False):
        key, slice_number, set0, set1 = self.place(src_addr, src_pdc)
        self.header_count = (self.header_count + 1) & PSN_MASK
        return self.slices[slice_number].header(key, set0, set1, psn, psn_offset & 0xFF,
                                                mode & 0x3, open_flag, close_flag,
                                                self.ack_coalesce)

    def event(self, src_addr, src_pdc, op):
        key, slice_number, set0, set1 = self.place(src_addr, src_pdc)
        self.event_count = (self.event_count + 1) & PSN_MASK
        return self.slices[slice_number].event(key, set0, set1, op)

    def reclaim_victim(self, slice_number):
        return self.slices[slice_number].reclaim_victim

    def reclaim(self, slice_number):
        """Idle cycle of one slice. Return the reclaimed index or None."""
        return self.slices[slice_number].reclaim()

    # TIME

    @property
    def retention_period(self):
        return self.retain * RETAIN_UNIT

    def settle(self):
        for slice_ in self.slices:
            while slice_.reclaim_victim is not None:
                slice_.reclaim()

    def advance(self, cycles):
        """Let cycles of clk_core pass without headers or events.

        A retention tick falls every retention period from reset or from the
        last write of RETAIN. Every reclaim owed is served as soon as it
        arises, which is within the 32 cycles that a reclaim may take, so a
        test that checks for one advances 32 or more."""
        self.settle()
        period = self.retention_period
        if period == 0:
            return
        ticks, self.since_tick = divmod(self.since_tick + cycles, period)

        # Ages stop at RETAINED_TICKS, so later ticks change nothing.
        for _ in range(min(ticks, RETAINED_TICKS)):
            for slice_ in self.slices:
                slice_.tick()
            self.settle()

    def counters(self, slice_number):
        return dict(self.slices[slice_number].counters)

    def read(self, address):
        """Registers whose value does not depend on port timing."""
        address &= 0xFC
        if address in (0x08, 0x18, 0x1C, 0x20):
            raise KeyError(f"register 0x{address:02x} depends on port timing")
        if address == 0x00:
            return ID_VALUE
        if address == 0x04:
            return self.ctrl
        if address == 0x0C:
            return self.window | (CONTEXTS << 8) | (len(self.slices[0].table.stash) << 16)
        if address == 0x10:
            return self.header_count
        if address == 0x14:
            return self.event_count
        if address == 0x24:
            return self.retain
        if 0x40 <= address <= 0xBC:
            slice_number, counter = divmod(address - 0x40, 0x20)
            return self.slices[slice_number].counters[COUNTER_NAMES[counter // 4]]
        return 0

    def write(self, address, value):
        address &= 0xFC
        value &= PSN_MASK
        if address == 0x04:
            self.ctrl = value & 0xFF
        elif address == 0x10:
            self.header_count = value
        elif address == 0x14:
            self.event_count = value
        elif address == 0x24:
            self.retain = value & 0xFFFF
            self.since_tick = 0
            for slice_ in self.slices:
                slice_.retention_off = self.retain == 0
                slice_.request_reclaim()
        elif 0x40 <= address <= 0xBC:
            slice_number, counter = divmod(address - 0x40, 0x20)
            self.slices[slice_number].counters[COUNTER_NAMES[counter // 4]] = value
