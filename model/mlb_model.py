# =============================================================================
# mlb_model.py    Transaction-level reference model of the MLB block
# =============================================================================

from __future__ import annotations

import heapq
import math
from collections import deque
from dataclasses import dataclass, field

# =============================================================================
# Constants
# =============================================================================

BEAT_BYTES     = 64
STAMP_BYTES    = 16
DATA_CELLS     = 120
CLASSES        = 8
STATS_ENTRIES  = 64
MAX_SESSIONS   = 64

SEQUENCE_BITS  = 32
PACKET_BITS    = 29
BYTE_BITS      = 35
DROP_BITS      = 48
COUNTER_BITS   = 32

TIME_STEP      = 14913081
FRACTION_BITS  = 24
TIME_BITS      = 64

CORE_PERIOD_NS = 1.0 / 1.125
CFG_PER_CORE   = 2
TOD_PERIOD_NS  = 3.2

ID_VALUE       = 0x4D4C4231

RESP_OKAY      = 0
RESP_SLVERR    = 2
RESP_DECERR    = 3

# =============================================================================
# Register map
# =============================================================================

ID             = 0x0000
PARAMS         = 0x0004
STATUS         = 0x0008
CLASS_THRESH   = 0x0010
CLASS_WEIGHT   = 0x0030
CLASS_RATE     = 0x0050
BUCKET_ENABLE  = 0x0070
RESERVED_RATE  = 0x0074
SESSION_CFG    = 0x0100
DROPS          = 0x0200
LENGTH_ERRORS  = 0x0240
DISABLED_DROPS = 0x0244
STRAY_GRANTS   = 0x0248
OCCUPANCY      = 0x024C
TIME           = 0x0250
STATS          = 0x0400



@dataclass(frozen=True)
class Register:
    name: str
    index: int
    word: int
    core: bool
    writable: bool
    wide: bool


def decode(address, sessions=MAX_SESSIONS):
    """Register at a byte address, or None where unmapped."""
    word = address & 0xFFFC

    fixed = {
        ID:             ("ID", False),
        PARAMS:         ("PARAMS", False),
        STATUS:         ("STATUS", False),
        BUCKET_ENABLE:  ("BUCKET_ENABLE", False),
        RESERVED_RATE:  ("RESERVED_RATE", False),
        LENGTH_ERRORS:  ("LENGTH_ERRORS", True),
        DISABLED_DROPS: ("DISABLED_DROPS", True),
        STRAY_GRANTS:   ("STRAY_GRANTS", True),
        OCCUPANCY:      ("OCCUPANCY", True),
    }
    if word in fixed:
        name, core = fixed[word]
        writable = name in ("BUCKET_ENABLE", "RESERVED_RATE")
        return Register(name, 0, 0, core, writable, False)

    for base, name in ((CLASS_THRESH, "CLASS_THRESH"),
                       (CLASS_WEIGHT, "CLASS_WEIGHT"),
                       (CLASS_RATE, "CLASS_RATE")):
        if base <= word < base + 4 * CLASSES:
            return Register(name, (word - base) // 4, 0, False, True, False)

    if SESSION_CFG <= word < SESSION_CFG + 4 * MAX_SESSIONS:
        session = (word - SESSION_CFG) // 4
        if session < sessions:
            return Register("SESSION_CFG", session, 0, False, True, False)
        return None

    if DROPS <= word < DROPS + 8 * CLASSES:
        offset = word - DROPS
        return Register("DROPS", offset // 8, (offset // 4) & 1, True, False, True)

    if word in (TIME, TIME + 4):
        return Register("TIME", 0, (word - TIME) // 4, True, False, True)

    if STATS <= word < STATS + 8 * STATS_ENTRIES:
        offset = word - STATS
        return Register("STATS", offset // 8, (offset // 4) & 1, True, False, True)

    return None

# =============================================================================
# Copy geometry and bytes
# =============================================================================


def kept_payload(original, snap):
    return min(original, snap)


def copy_length(original, snap):
    return min(original, snap) + STAMP_BYTES


def cells_for(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def expected_beats(original):
    return max(1, (original + BEAT_BYTES - 1) // BEAT_BYTES)


def payload_byte(copy_id, index):
    return (copy_id * 31 + index) & 0xFF


def stamp_bytes(time_ns, original, session, port, sequence):
    return (
        (time_ns & (2 ** 64 - 1)).to_bytes(8, "little")
        + (original & 0xFFFF).to_bytes(2, "little")
        + bytes([session & 0xFF, port & 0xFF])
        + (sequence & 0xFFFFFFFF).to_bytes(4, "little")
    )


def input_bytes(copy_id, original, beats_sent):
    """Bytes the intake takes from mir_, zero where tkeep is low."""
    expected = expected_beats(original)
    taken = min(beats_sent, expected)
    data = bytearray()
    for beat in range(taken):
        for lane in range(BEAT_BYTES):
            index = beat * BEAT_BYTES + lane
            last_of_copy = beat == beats_sent - 1 and beat == expected - 1
            kept = not last_of_copy or index < original
            data.append(payload_byte(copy_id, index) if kept else 0)
    return bytes(data)


def output_bytes(copy_id, original, snap, beats_sent, time_ns, session, port,
                 sequence):
    """Every byte of the output copy, zero past L to the end of its last beat."""
    kept = kept_payload(original, snap)
    length = kept + STAMP_BYTES
    source = input_bytes(copy_id, original, beats_sent)
    payload = bytes(source[index] if index < len(source) else 0
                    for index in range(kept))
    body = stamp_bytes(time_ns, original, session, port, sequence) + payload
    return body + bytes(cells_for(length) * BEAT_BYTES - length)


def extra_intake_cycles(original, snap, beats_sent):
    """Cycles of mir_tready low that a copy costs the intake."""
    cells = cells_for(copy_length(original, snap))
    taken = min(beats_sent, expected_beats(original))
    return max(0, cells - taken)

# =============================================================================
# Configuration registers (cfg_clk domain)
# =============================================================================


class Config:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = [False] * MAX_SESSIONS
        self.snap = [0] * MAX_SESSIONS
        self.thresh = [64 + 8 * c for c in range(CLASSES)]
        self.weight = [1] * CLASSES
        self.rate = [0] * CLASSES
        self.burst = [0] * CLASSES
        self.bucket_enable = 0
        self.reserved_rate = 64
        self.reserved_burst = 8

    def threshold(self, cls):
        return min(self.thresh[cls], DATA_CELLS)

    def bucket_on(self, cls):
        return (self.bucket_enable >> cls) & 1 == 1

# =============================================================================
# Copies
# =============================================================================


@dataclass
class Copy:
    copy_id: int
    session: int
    port: int
    cls: int
    original: int
    beats_sent: int
    snap: int = 0
    length: int = 0
    cells: int = 0
    sequence: int = 0
    outcome: str = ""
    accepted: int = 0
    first_write: int = 0
    cells_read: int = 0
    departed: int | None = None
    epoch: int = 0

    @property
    def expected_beats(self):
        return expected_beats(self.original)

    @property
    def length_error(self):
        return self.beats_sent != self.expected_beats

# =============================================================================
# Block model
# =============================================================================


class Mlb:
    """State of the block, advanced by transactions and by cycles."""

    def __init__(self, sessions=MAX_SESSIONS, credit_reset="zero",
                 reserved_reset="zero"):
        self.sessions = sessions
        self.credit_reset = credit_reset
        self.reserved_reset = reserved_reset
        self.config = Config()
        self.time = 0
        self.running = True
        self.core_reset()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def core_reset(self):
        self.sequence = [0] * MAX_SESSIONS
        self.drops = [0] * CLASSES
        self.length_errors = 0
        self.disabled_drops = 0
        self.stray_grants = 0
        self.occupancy = 0
        self.queues = [deque() for _ in range(CLASSES)]
        self.packets = [0] * STATS_ENTRIES
        self.bytes = [0] * STATS_ENTRIES
        if self.credit_reset == "weight":
            self.credit = [max(1, w) for w in self.config.weight]
        else:
            self.credit = [0] * CLASSES
        self.last_pick = CLASSES - 1
        self.bucket = [0] * CLASSES
        if self.reserved_reset == "burst":
            self.reserved = self.config.reserved_burst * 256
        else:
            self.reserved = 0
        self.reserved_start = self.reserved
        self.time = 0
        self.hold = None

    def cfg_reset(self):
        self.config.reset()

    # -------------------------------------------------------------------------
    # Intake and admission
    # -------------------------------------------------------------------------

    def take_copy(self, copy):
        """Admission of one copy on its first beat."""
        config = self.config
        if copy.length_error:
            self.length_errors = (self.length_errors + 1) % 2 ** COUNTER_BITS

        enabled = copy.session < self.sessions and config.enable[copy.session]
        if not enabled:
            self.disabled_drops = (self.disabled_drops + 1) % 2 ** COUNTER_BITS
            copy.outcome = "disabled"
            return copy

        copy.snap = config.snap[copy.session]
        copy.length = copy_length(copy.original, copy.snap)
        copy.cells = cells_for(copy.length)
        copy.sequence = self.sequence[copy.session]
        self.sequence[copy.session] = (copy.sequence + 1) % 2 ** SEQUENCE_BITS

        if self.occupancy + copy.cells <= config.threshold(copy.cls):
            self.occupancy += copy.cells
            self.queues[copy.cls].append(copy)
            copy.outcome = "admitted"
        else:
            self.drops[copy.cls] = (self.drops[copy.cls] + 1) % 2 ** DROP_BITS
            copy.outcome = "dropped"
        return copy

    # -------------------------------------------------------------------------
    # Scheduler
    # -------------------------------------------------------------------------

    def eligible(self, cls):
        return not self.config.bucket_on(cls) or self.bucket[cls] >= 0

    def pick(self, waiting):
        """WRR pick among classes whose head copy has a whole first cell."""
        if not waiting:
            return None

        # A class held back by its bucket still counts as waiting, so its
        # credit keeps the others from being reloaded.
        if not any(self.credit[c] > 0 for c in waiting):
            self.credit = [max(1, w) for w in self.config.weight]
        for step in range(1, CLASSES + 1):
            cls = (self.last_pick + step) % CLASSES
            if cls in waiting and self.credit[cls] > 0 and self.eligible(cls):
                copy = self.queues[cls].popleft()
                self.credit[cls] -= 1
                self.last_pick = cls
                if self.config.bucket_on(cls):
                    self.bucket[cls] -= copy.length * 256
                return copy
        return None

    def refill(self, cycles=1):
        config = self.config
        for cls in range(CLASSES):
            cap = config.burst[cls] * 256
            self.bucket[cls] = min(self.bucket[cls] + config.rate[cls] * cycles, cap)
        cap = config.reserved_burst * 256
        self.reserved_start = self.reserved
        self.reserved = min(self.reserved + config.reserved_rate * cycles, cap)

    # A request is judged on the level at the start of its cycle, and the
    # beat is taken after that cycle's gain has been capped at the burst.
    # Where a burst of 0 came into force in that cycle, the cap leaves no
    # beat to take, so the take is dropped and the level stays at zero.
    def take_reserved(self):
        if self.reserved_start >= 256:
            self.reserved = max(self.reserved - 256, 0)
            self.reserved_start = -1
            return True
        return False

    # -------------------------------------------------------------------------
    # Statistics and time
    # -------------------------------------------------------------------------

    def count(self, copy):
        session = copy.session
        self.packets[session] = (self.packets[session] + 1) % 2 ** PACKET_BITS
        self.bytes[session] = (self.bytes[session] + copy.length) % 2 ** BYTE_BITS

    def stats_entry(self, session):
        return self.packets[session] | (self.bytes[session] << PACKET_BITS)

    def advance_time(self, cycles=1):
        self.time = (self.time + TIME_STEP * cycles) % 2 ** (TIME_BITS + FRACTION_BITS)

    def load_time(self, time_ns):
        self.time = (time_ns % 2 ** TIME_BITS) << FRACTION_BITS

    @property
    def time_ns(self):
        return self.time >> FRACTION_BITS

    # -------------------------------------------------------------------------
    # Register access
    # -------------------------------------------------------------------------

    def wide_value(self, register):
        if register.name == "DROPS":
            return self.drops[register.index]
        if register.name == "TIME":
            return self.time_ns
        return self.stats_entry(register.index)

    def word_value(self, register):
        config = self.config
        name, index = register.name, register.index
        if name == "ID":
            return ID_VALUE
        if name == "PARAMS":
            return self.sessions
        if name == "STATUS":
            return int(self.running)
        if name == "CLASS_THRESH":
            return config.thresh[index]
        if name == "CLASS_WEIGHT":
            return config.weight[index]
        if name == "CLASS_RATE":
            return config.rate[index] | config.burst[index] << 16
        if name == "BUCKET_ENABLE":
            return config.bucket_enable
        if name == "RESERVED_RATE":
            return config.reserved_rate | config.reserved_burst << 16
        if name == "SESSION_CFG":
            return int(config.enable[index]) | config.snap[index] << 16
        if name == "LENGTH_ERRORS":
            return self.length_errors
        if name == "DISABLED_DROPS":
            return self.disabled_drops
        if name == "STRAY_GRANTS":
            return self.stray_grants
        return self.occupancy

    def read(self, address):
        register = decode(address, self.sessions)
        hold, self.hold = self.hold, None
        if register is None:
            return 0, RESP_DECERR
        if not register.wide:
            return self.word_value(register) & 0xFFFFFFFF, RESP_OKAY

        value = self.wide_value(register)
        if register.word == 0:
            self.hold = (register.name, register.index, value >> 32)
            return value & 0xFFFFFFFF, RESP_OKAY
        if hold is not None and hold[:2] == (register.name, register.index):
            return hold[2], RESP_OKAY
        return value >> 32, RESP_OKAY

    def write(self, address, data, strobe=0xF):
        register = decode(address, self.sessions)
        if register is None:
            return RESP_DECERR
        if not register.writable:
            return RESP_SLVERR

        lanes = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
        value = (self.word_value(register) & ~lanes) | (data & lanes)
        config = self.config
        index = register.index

        if register.name == "CLASS_THRESH":
            config.thresh[index] = value & 0x7F
        elif register.name == "CLASS_WEIGHT":
            config.weight[index] = value & 0xFF
        elif register.name == "CLASS_RATE":
            config.rate[index] = value & 0xFFFF
            config.burst[index] = value >> 16 & 0xFFFF
        elif register.name == "BUCKET_ENABLE":
            config.bucket_enable = value & 0xFF
        elif register.name == "RESERVED_RATE":
            config.reserved_rate = value & 0x1FF
            config.reserved_burst = value >> 16 & 0xFF
        elif register.name == "SESSION_CFG":
            config.enable[index] = bool(value & 1)
            config.snap[index] = value >> 16 & 0xFFF
        return RESP_OKAY

# =============================================================================
# Stimulus operations
# =============================================================================


@dataclass
class CopyOp:
    session: int
    port: int
    cls: int
    original: int
    copy_id: int
    idle: int = 0
    beats: int = 0

    @property
    def beats_sent(self):
        return self.beats or expected_beats(self.original)


@dataclass
class RepeatOp:
    count: int


@dataclass
class WriteOp:
    address: int
    data: int


@dataclass
class IdleOp:
    cycles: int


@dataclass
class ReadOp:
    address: int
    mask: int = 0xFFFFFFFF
    expect: int | None = None
    resp: int | None = None
    data: int = 0
    rresp: int = 0


@dataclass
class PortOp:
    latency: int = 1
    enabled: bool = True
    demand: bool = False


@dataclass
class DrainOp:
    pass


@dataclass
class ResetOp:
    which: int
    length: int

    @property
    def core(self):
        return self.which in (0, 3)

    @property
    def cfg(self):
        return self.which in (1, 3)

    @property
    def tod(self):
        return self.which in (2, 3)


@dataclass
class TimeLoadOp:
    time_ns: int


@dataclass
class SweepOp:
    on: bool


@dataclass
class TimeCheckOp:
    pass

# =============================================================================
# Timing profile
# =============================================================================


@dataclass(frozen=True)
class Timing:
    """Latencies of the block and of the bench, in core_clk cycles."""
    name: str = "nominal"
    admit: int = 2
    write: int = 3
    pick: int = 1
    skid: int = 6
    beat: int = 2
    axi_write: int = 12
    axi_read: int = 16
    axi_done: int = 24
    core_start: int = 67
    cfg_apply: int = 2
    cfg_start: int = 6
    time_load: int = 40
    time_transfer: int = 16
    sweep_period: int = 65
    all_resets_in_tod: bool = False
    credit_reset: str = "zero"
    reserved_reset: str = "zero"


NOMINAL = Timing()

# Every case is replayed under each profile, and a case whose expected copies
# or masked register values differ between them is refused by the generator.
PROFILES = (
    NOMINAL,
    Timing("fast", admit=2, write=2, pick=1, skid=6, beat=1, axi_write=6,
           axi_read=8, axi_done=10, core_start=66, cfg_apply=1, cfg_start=4,
           time_load=20, time_transfer=8),
    Timing("slow", admit=3, write=5, pick=2, skid=8, beat=4, axi_write=40,
           axi_read=60, axi_done=80, core_start=72, cfg_apply=3, cfg_start=10,
           time_load=80, time_transfer=30, all_resets_in_tod=True,
           credit_reset="weight", reserved_reset="burst"),
    Timing("deep", admit=3, write=4, pick=2, skid=7, beat=3, axi_write=20,
           axi_read=30, axi_done=40, core_start=70, time_load=60,
           credit_reset="weight"),
)

# =============================================================================
# Replay of a case at copy level with a cycle count
# =============================================================================


class ModelError(Exception):
    pass


@dataclass
class Marker:
    reset: ResetOp
    settled: int


@dataclass
class Result:
    outputs: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    cycles: int = 0
    peak_occupancy: int = 0
    lowest_headroom: int = DATA_CELLS


class Replay:
    """Runs a list of stimulus operations as the bench does."""

    def __init__(self, sessions=MAX_SESSIONS, timing=NOMINAL):
        self.timing = timing
        self.mlb = Mlb(sessions, timing.credit_reset, timing.reserved_reset)
        self.now = 0
        self.clock = 0
        self.events = []
        self.order = 0

        self.intake_free = 0
        self.core_running_at = 0
        self.cfg_ready_at = 0

        self.reader = None
        self.skid = deque()
        self.pending_requests = 0
        self.outstanding = 0
        self.grants = deque()
        self.owed = 0
        self.last_grant = -1
        self.departures = deque()

        self.latency = 1
        self.grants_enabled = True
        self.demand = False
        self.sweep = False
        self.sweep_phase = 0

        self.time_known = True
        self.last_load = None
        self.load_pending = False

        self.in_flight = []
        self.last_copy = None
        self.result = Result()
        self.epoch = 0
        self.settled = 0

    # -------------------------------------------------------------------------
    # Event queue
    # -------------------------------------------------------------------------

    def at(self, time, action):
        heapq.heappush(self.events, (time, self.order, self.epoch, action))
        self.order += 1

    def busy(self):
        mlb = self.mlb
        return (self.reader is not None or self.skid or self.pending_requests
                or self.grants or self.departures
                or any(mlb.queues[c] for c in range(CLASSES))
                or (self.owed and self.grants_enabled))

    def run_until(self, target):
        while self.clock < target:
            if not self.busy():
                next_event = self.events[0][0] if self.events else target
                jump = min(next_event, target) - self.clock
                if jump > 1:
                    self.idle_cycles(jump - 1)
                    continue
            self.step()

    def idle_cycles(self, cycles):
        if self.clock < self.core_running_at < self.clock + cycles:
            held = self.core_running_at - self.clock
            self.idle_cycles(held)
            self.idle_cycles(cycles - held)
            return
        self.mlb.running = self.clock >= self.core_running_at
        if self.mlb.running:
            self.mlb.refill(cycles)
            self.mlb.advance_time(cycles)
        self.sweep_phase = (self.sweep_phase + cycles) % self.timing.sweep_period
        self.clock += cycles

    # -------------------------------------------------------------------------
    # One core_clk cycle
    # -------------------------------------------------------------------------

    def step(self):
        mlb = self.mlb
        timing = self.timing
        now = self.clock

        while self.events and self.events[0][0] <= now:
            _, _, epoch, action = heapq.heappop(self.events)
            if epoch == self.epoch:
                action()

        mlb.running = now >= self.core_running_at
        if mlb.running:
            mlb.refill()
            self.grant_arrivals(now)
            self.beat_departures(now)
            self.read_cell(now)
            self.request_slot(now)
            mlb.advance_time()
        else:
            while self.grants and self.grants[0] <= now:
                self.grants.popleft()

        self.sweep_phase = (self.sweep_phase + 1) % timing.sweep_period
        self.result.peak_occupancy = max(self.result.peak_occupancy, mlb.occupancy)
        self.clock += 1

    def grant_arrivals(self, now):
        while self.grants and self.grants[0] <= now:
            self.grants.popleft()
            if self.outstanding:
                self.outstanding -= 1
                self.departures.append(now + self.timing.beat)
            else:
                self.mlb.stray_grants = (self.mlb.stray_grants + 1) % 2 ** COUNTER_BITS

    def beat_departures(self, now):
        while self.departures and self.departures[0] <= now:
            self.departures.popleft()
            copy, last = self.skid.popleft()
            if last:
                copy.departed = now

    def read_cell(self, now):
        mlb = self.mlb
        timing = self.timing
        if self.sweep and self.sweep_phase == timing.sweep_period - 1:
            return
        if len(self.skid) >= timing.skid:
            return

        copy = self.reader
        if copy is None:
            waiting = [c for c in range(CLASSES)
                       if mlb.queues[c] and mlb.queues[c][0].first_write <= now - timing.pick]
            copy = mlb.pick(waiting)
            if copy is None:
                return
            mlb.count(copy)
            self.reader = copy
        elif copy.first_write + copy.cells_read > now - timing.pick:
            # cut-through: the next cell of the copy is not written yet
            return

        copy.cells_read += 1
        mlb.occupancy -= 1
        last = copy.cells_read == copy.cells
        self.skid.append((copy, last))
        self.pending_requests += 1
        if last:
            self.reader = None

    def request_slot(self, now):
        if not self.pending_requests:
            return
        if self.demand and not self.mlb.take_reserved():
            return
        self.pending_requests -= 1
        self.outstanding += 1
        if self.grants_enabled:
            self.schedule_grant(now + self.latency)
        else:
            self.owed += 1

    def schedule_grant(self, due):
        due = max(due, self.last_grant + 1)
        self.grants.append(due)
        self.last_grant = due

    # -------------------------------------------------------------------------
    # Bench operations
    # -------------------------------------------------------------------------

    def apply(self, op):
        handler = {
            CopyOp: self.op_copy,
            RepeatOp: self.op_repeat,
            WriteOp: self.op_write,
            IdleOp: self.op_idle,
            ReadOp: self.op_read,
            PortOp: self.op_port,
            DrainOp: self.op_drain,
            ResetOp: self.op_reset,
            TimeLoadOp: self.op_time_load,
            SweepOp: self.op_sweep,
            TimeCheckOp: self.op_time_check,
        }[type(op)]
        handler(op)

    def op_copy(self, op):
        timing = self.timing
        first = max(self.now + op.idle, self.intake_free, self.core_running_at)
        copy = Copy(op.copy_id, op.session, op.port, op.cls, op.original,
                    op.beats_sent, accepted=first)
        copy.first_write = first + timing.write
        self.in_flight.append(copy)
        self.at(first + timing.admit, lambda: self.admit(copy))

        snap = self.mlb.config.snap[op.session]
        extra = extra_intake_cycles(op.original, snap, op.beats_sent)
        self.now = first + op.beats_sent
        self.intake_free = self.now + extra
        self.last_copy = op
        self.run_until(self.now)

    # The copy before it, again with the next copy ids
    def op_repeat(self, op):
        if self.last_copy is None:
            raise ModelError("repeat record with no copy record before it")
        last = self.last_copy
        for index in range(1, op.count + 1):
            self.op_copy(CopyOp(last.session, last.port, last.cls, last.original,
                                last.copy_id + index, last.idle, last.beats))

    def admit(self, copy):
        mlb = self.mlb
        mlb.take_copy(copy)
        copy.epoch = self.epoch
        if copy.outcome == "admitted":
            headroom = mlb.config.threshold(copy.cls) - mlb.occupancy
            self.result.lowest_headroom = min(self.result.lowest_headroom, headroom)
            self.result.outputs.append(copy)

    def op_write(self, op):
        start = max(self.now, self.cfg_ready_at)
        self.run_until(start)
        self.at(start + self.timing.axi_write,
                lambda: self.mlb.write(op.address, op.data))
        self.now = start + self.timing.axi_done
        self.run_until(self.now)

    def op_idle(self, op):
        self.now += op.cycles
        self.run_until(self.now)

    def op_read(self, op):
        register = decode(op.address, self.mlb.sessions)
        start = max(self.now, self.cfg_ready_at)
        if register is not None and register.core:
            start = max(start, self.core_running_at)
        sample = start + self.timing.axi_read
        self.run_until(sample)
        data, resp = self.mlb.read(op.address)
        if register is not None and register.name == "TIME" and not self.time_known:
            data = None
        self.result.reads.append((op, data, resp))
        self.now = start + self.timing.axi_done
        self.run_until(self.now)

    def op_port(self, op):
        self.run_until(self.now)
        self.latency = op.latency
        self.demand = op.demand
        if op.enabled and not self.grants_enabled:
            self.grants_enabled = True
            for _ in range(self.owed):
                self.schedule_grant(self.now + self.latency)
            self.owed = 0
        elif not op.enabled and self.grants_enabled:
            self.grants_enabled = False
            self.owed += len(self.grants)
            self.grants.clear()
        self.now += 1
        self.run_until(self.now)

    def op_drain(self, op):
        limit = self.now + 2_000_000
        while True:
            waiting = [copy for copy in self.result.outputs
                       if isinstance(copy, Copy) and copy.departed is None
                       and copy.epoch == self.epoch]
            pending = any(copy.outcome == "" for copy in self.in_flight)
            if not waiting and not pending:
                break
            if self.clock > limit:
                raise ModelError("drain never completes: grants are off or the "
                                 "output is blocked")
            self.run_until(self.clock + 64)
        last = max([copy.departed for copy in self.result.outputs
                    if isinstance(copy, Copy) and copy.departed is not None]
                   + [self.now])
        self.now = max(self.now, last) + 32
        self.run_until(self.now)
        self.in_flight = []
        self.settled = len(self.result.outputs)

    def op_reset(self, op):
        self.run_until(self.now)
        self.result.outputs.append(Marker(op, self.settled))
        timing = self.timing

        # the length of a pulse of all three may be counted in tod_clk cycles
        if op.which == 3 and timing.all_resets_in_tod:
            hold = math.ceil(op.length * TOD_PERIOD_NS / CORE_PERIOD_NS)
        elif op.which == 1:
            hold = op.length * CFG_PER_CORE
        elif op.which == 2:
            hold = math.ceil(op.length * TOD_PERIOD_NS / CORE_PERIOD_NS)
        else:
            hold = op.length

        if op.core:
            self.core_running_at = self.now + hold + timing.core_start
            self.intake_free = self.core_running_at
            self.core_reset()
        if op.cfg:
            self.at(self.now + timing.cfg_apply, self.mlb.cfg_reset)
            self.cfg_ready_at = self.now + hold + timing.cfg_start
        if op.tod and self.load_pending:
            self.load_pending = False
            self.time_known = False

        self.now += hold
        self.run_until(self.now)

    def core_reset(self):
        self.epoch += 1
        self.mlb.core_reset()
        self.mlb.running = False
        self.reader = None
        self.skid.clear()
        self.pending_requests = 0
        self.outstanding = 0
        self.departures.clear()
        self.in_flight = []
        if self.load_pending:
            self.at(self.core_running_at + self.timing.time_load, self.finish_load)

    def op_time_load(self, op):
        start = max(self.now, self.core_running_at)
        self.run_until(start)
        self.load_pending = True
        self.last_load = op.time_ns
        self.at(start + self.timing.time_transfer + self.timing.time_load,
                self.finish_load)
        self.now = start + self.timing.time_transfer
        self.run_until(self.now)

    def finish_load(self):
        if self.load_pending and self.mlb.running:
            self.mlb.load_time(self.last_load)
            self.load_pending = False
            self.time_known = True

    def op_sweep(self, op):
        self.run_until(self.now)
        self.sweep = op.on
        self.now += 1
        self.run_until(self.now)

    def op_time_check(self, op):
        start = max(self.now, self.core_running_at)
        sample = start + self.timing.axi_read
        self.run_until(sample)
        if self.last_load is None or not self.time_known:
            raise ModelError("TIME is checked with no time load in force")
        time_ns = self.mlb.time_ns
        if not self.last_load <= time_ns <= self.last_load + 2000:
            raise ModelError(f"TIME {time_ns} is outside the window of the load "
                             f"{self.last_load} under profile {self.timing.name}")
        self.result.reads.append((op, time_ns, RESP_OKAY))
        self.now = start + self.timing.axi_done
        self.run_until(self.now)

    # -------------------------------------------------------------------------
    # Whole case
    # -------------------------------------------------------------------------

    def run(self, ops):
        for op in ops:
            self.apply(op)
        self.result.cycles = self.now
        return self.result
