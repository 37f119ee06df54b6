from dataclasses import dataclass, field

from . import arith
from .packets import (BinSize, Camera, Clear, Flush, Meshlet, Plane, Projection,
                      decode_header, decode_record, decode_triangle_lane, decode_vertex_lane,
                      encode_replay, encode_survivor)

BATCH_SLOTS = 32
OVERFLOW_ENTRIES = 2
BINS = arith.GRID * arith.GRID
CULL_LATENCY = 22
ISSUE_INTERVAL = 10

ERROR_PACKET = 1 << 0
ERROR_RADIUS = 1 << 1
ERROR_HEADER = 1 << 2
ERROR_INDEX = 1 << 3
PAYLOAD_FLAGS = ERROR_HEADER | ERROR_INDEX


class OrderError(Exception):
    """Raised when an input stream would make the outcome depend on timing."""


@dataclass
class Config:
    """Configuration registers, zero at reset and bin size 64."""

    planes: list = field(default_factory=lambda: [[0, 0, 0, 0] for _ in range(6)])
    camera: list = field(default_factory=lambda: [0, 0, 0])
    scale_x: int = 0
    scale_y: int = 0
    centre_x: int = 0
    centre_y: int = 0
    near: int = 0
    bin_size: int = 64


@dataclass
class Decision:
    """Outcome of one record-stream item."""

    item: int
    kind: str
    survive: bool = False
    reason: str = ""
    rectangle: object = None
    bin_size: int = 0
    batch: int = -1
    slot: int = -1
    survivor_count: int = 0


@dataclass
class SlotEntry:
    """Descriptor of one slot of a batch."""

    slot: int
    meshlet_id: int
    triangles: int
    vertices: int
    x0: int
    x1: int
    y0: int
    y1: int
    bin_size: int
    survivor_count: int
    item: int

    @property
    def beat(self):
        return encode_survivor(self.meshlet_id, self.slot)


@dataclass
class Batch:
    """A batch in closing order; closed_by is 'full', 'flush', 'bin size' or '' while open."""

    number: int
    slots: list = field(default_factory=list)
    closed_by: str = ""

    @property
    def bin_size(self):
        return self.slots[0].bin_size if self.slots else 0

    @property
    def full(self):
        return len(self.slots) == BATCH_SLOTS


@dataclass
class StreamResult:
    decisions: list
    batches: list
    survivors: list
    error_flags: int
    config: Config
    cleared: int = 0


def cull(meshlet, config, bin_size):
    """(survive, reason, rectangle) of one meshlet record under a configuration."""
    cx = arith.flush(meshlet.centre_x)
    cy = arith.flush(meshlet.centre_y)
    cz = arith.flush(meshlet.centre_z)
    r = arith.flush(meshlet.radius)
    rectangle = arith.screen_rectangle(cx, cy, cz, r, config.scale_x, config.scale_y,
                                       config.centre_x, config.centre_y, config.near, bin_size)
    if arith.radius_bad(r):
        return False, "radius", rectangle
    for index, (nx, ny, nz, w) in enumerate(config.planes):
        if arith.plane_culled(nx, ny, nz, w, cx, cy, cz, r):
            return False, "plane %d" % index, rectangle
    if arith.cone_culled(meshlet.axis_x, meshlet.axis_y, meshlet.axis_z, meshlet.cutoff,
                         cx, cy, cz, r, *config.camera):
        return False, "cone", rectangle
    if rectangle.off_grid:
        return False, "off grid", rectangle
    return True, "", rectangle


def decide(words):
    """Walk the record stream in order and build decisions, batches and survivor beats.

    Survivors behind the 32nd of a batch start the next batch in order, whether
    they were in flight (overflow) or accepted after the replay, so batch and
    slot depend on stream order only. A clear acts on flags 0 and 1 in stream
    order, and the masks of all clears are kept for the payload flags.
    """
    config = Config()
    error_flags = 0
    cleared = 0
    decisions = []
    batches = [Batch(0)]
    survivors = []

    for item, word in enumerate(words):
        packet = decode_record(word)
        batch = batches[-1]

        # clear
        if isinstance(packet, Clear):
            error_flags &= ~packet.mask
            cleared |= packet.mask
            decisions.append(Decision(item, "clear"))
            continue

        # meshlet records
        if isinstance(packet, Meshlet):
            survive, reason, rectangle = cull(packet, config, config.bin_size)
            if reason == "radius":
                error_flags |= ERROR_RADIUS
            decision = Decision(item, "meshlet", survive, reason, rectangle, config.bin_size)
            if survive:
                survivors.append(encode_survivor(packet.meshlet_id, len(batch.slots)))
                entry = SlotEntry(len(batch.slots), packet.meshlet_id, packet.triangles,
                                  packet.vertices, rectangle.x0, rectangle.x1, rectangle.y0,
                                  rectangle.y1, config.bin_size, len(survivors), item)
                batch.slots.append(entry)
                decision.batch = batch.number
                decision.slot = entry.slot
                decision.survivor_count = entry.survivor_count
                if batch.full:
                    batch.closed_by = "full"
                    batches.append(Batch(batch.number + 1))
            decisions.append(decision)
            continue

        # tokens
        if isinstance(packet, Flush) or (isinstance(packet, BinSize) and 64 <= packet.size <= 256):
            kind = "flush" if isinstance(packet, Flush) else "bin size"
            if kind == "bin size":
                config.bin_size = packet.size
            batch.closed_by = kind
            decisions.append(Decision(item, kind, batch=batch.number, bin_size=config.bin_size))
            batches.append(Batch(batch.number + 1))
            continue

        # configuration
        if isinstance(packet, Plane) and packet.index < 6:
            config.planes[packet.index] = [packet.nx, packet.ny, packet.nz, packet.w]
        elif isinstance(packet, Camera):
            config.camera = [packet.x, packet.y, packet.z]
        elif isinstance(packet, Projection):
            config.scale_x = packet.scale_x
            config.scale_y = packet.scale_y
            config.centre_x = packet.centre_x
            config.centre_y = packet.centre_y
            config.near = packet.near
        else:
            error_flags |= ERROR_PACKET
            decisions.append(Decision(item, "dropped"))
            continue
        decisions.append(Decision(item, "config"))

    if not batches[-1].slots and not batches[-1].closed_by:
        batches.pop()
    return StreamResult(decisions, batches, survivors, error_flags, config, cleared)


class Memories:
    """Contents of the ten memories; None marks a word or byte never written."""

    def __init__(self):
        self.banks = [[None] * 256 for _ in range(8)]
        self.vertex = [[None] * 32 for _ in range(64)]
        self.bitmask = [None] * BINS


@dataclass
class SlotPayload:
    state: str = "waiting"


class PayloadWriter:
    """Payload writer for one batch at a time."""

    def __init__(self, memories):
        self.memories = memories
        self.error_flags = 0
        self.batch = None
        self.states = []
        self.expect = "header"
        self.slot = None
        self.triangle_beats = 0
        self.vertex_beats = 0
        self.next_triangle = 0
        self.next_vertex = 0
        self.word = None

    def start(self, batch):
        self.batch = batch
        self.states = ["waiting"] * len(batch.slots)
        self.expect = "header"

    def complete(self):
        return all(state == "complete" for state in self.states) and self.expect == "header"

    def refuses(self, beat):
        """True for a header naming a slot that the batch never assigns.

        Such a beat is refused in every batch that it can meet, so it needs no
        survivor beat ahead of it.
        """
        return self.expect == "header" and decode_header(beat) >= len(self.batch.slots)

    def slot_state(self, slot, after, released=False):
        if slot >= len(self.batch.slots):
            return "free"
        if released:
            return self.states[slot]
        if after < self.batch.slots[slot].survivor_count:
            raise OrderError("header for slot %d of batch %d offered before its survivor beat"
                             % (slot, self.batch.number))
        return self.states[slot]

    def beat(self, beat, after, released=False):
        if self.expect == "header":
            slot = decode_header(beat)
            if self.slot_state(slot, after, released) != "waiting":
                self.error_flags |= ERROR_HEADER
                return
            entry = self.batch.slots[slot]
            self.slot = entry
            self.triangle_beats = (entry.triangles + 3) // 4
            self.vertex_beats = (entry.vertices + 3) // 4
            self.next_triangle = 0
            self.next_vertex = 0
            self.expect = "triangles"
            return

        entry = self.slot
        bin_size = self.batch.bin_size
        if self.expect == "triangles":
            for lane in range(4):
                t = self.next_triangle + lane
                if t >= entry.triangles:
                    break
                i0, i1, i2 = decode_triangle_lane(beat, lane)
                valid = max(i0, i1, i2) < entry.vertices
                if not valid:
                    self.error_flags |= ERROR_INDEX
                self.memories.banks[t % 8][8 * entry.slot + t // 8] = (valid, i0, i1, i2)
            self.next_triangle += 4
            self.triangle_beats -= 1
            if self.triangle_beats == 0:
                self.expect = "vertices"
                self.word = [None] * 32
            return

        for lane in range(4):
            v = self.next_vertex + lane
            if v >= entry.vertices:
                break
            x, y = decode_vertex_lane(beat, lane)
            self.word[v % 32] = (arith.vertex_bin(x, bin_size), arith.vertex_bin(y, bin_size))
            if v % 32 == 31 or v == entry.vertices - 1:
                self.memories.vertex[2 * entry.slot + v // 32] = self.word
                self.word = [None] * 32
        self.next_vertex += 4
        self.vertex_beats -= 1
        if self.vertex_beats == 0:
            self.states[entry.slot] = "complete"
            self.expect = "header"
            self.slot = None


def write_bitmask(memories, batch):
    """Bitmask writes of a batch in slot order; returns the occupied bins."""
    occupied = set()
    for entry in batch.slots:
        for row in range(entry.y0, entry.y1 + 1):
            for column in range(entry.x0, entry.x1 + 1):
                index = row * arith.GRID + column
                bit = 1 << entry.slot
                if index in occupied:
                    memories.bitmask[index] |= bit
                else:
                    memories.bitmask[index] = bit
                    occupied.add(index)
    return occupied


def triangle_mask(memories, entry, column, row):
    """Primitive mask of one meshlet-bin pair."""
    mask = 0
    vertices = memories.vertex[2 * entry.slot] + memories.vertex[2 * entry.slot + 1]
    for t in range(entry.triangles):
        stored = memories.banks[t % 8][8 * entry.slot + t // 8]
        if stored is None:
            raise AssertionError("replay read an unwritten triangle word")
        valid, i0, i1, i2 = stored
        if not valid:
            continue
        corners = [vertices[i] for i in (i0, i1, i2)]
        if any(corner is None for corner in corners):
            raise AssertionError("replay read an unwritten vertex byte")
        xs = [corner[0] for corner in corners]
        ys = [corner[1] for corner in corners]
        if min(xs) <= column <= max(xs) and min(ys) <= row <= max(ys):
            mask |= 1 << t
    return mask


def replay(memories, batch, occupied, first_pair):
    """Replay beats [(pair index, beat)] of a batch and the number of pairs walked."""
    beats = []
    pair = first_pair
    by_slot = {entry.slot: entry for entry in batch.slots}
    for index in sorted(occupied):
        word = memories.bitmask[index]
        row, column = divmod(index, arith.GRID)
        for slot in range(BATCH_SLOTS):
            if not word >> slot & 1:
                continue
            entry = by_slot[slot]
            mask = triangle_mask(memories, entry, column, row)
            if mask:
                beats.append((pair, encode_replay(entry.meshlet_id, index, mask)))
            pair += 1
    return beats, pair - first_pair


@dataclass
class CaseResult:
    stream: StreamResult
    survivors: list
    replay: list
    error_flags: int
    pairs: int
    batch_of_payload: list
    unpredicted: int = 0


def run_case(words, payload):
    """Run a whole case.

    words are 256-bit record words, payload a list of (after, beat) or (after,
    beat, released). Each payload beat is applied to the oldest batch that has
    not been replayed; a batch is replayed as soon as its last slot is complete.
    Inputs whose outcome would depend on timing raise OrderError.

    released marks a header that the case offers before its slot's survivor
    beat has left: for a held slot (a survivor decided while the batch ahead
    was full) once the replay releasing it has started, and for any other slot
    with a gap that puts it at least 23 edges after its record. Such a slot
    waits whether or not its survivor beat has left, so the header starts its
    payload. The model cannot tell from the stream which survivors are held,
    when a replay starts or when a record is taken: the case states them, and
    the testbench shows a wrong statement as a flag.

    The payload stream has no order against the record stream, so a payload flag
    that a clear's mask covers is left out of error_flags and set in unpredicted
    once a beat has raised it.
    """
    stream = decide(words)
    memories = Memories()
    writer = PayloadWriter(memories)
    pending = [batch for batch in stream.batches if batch.slots]
    if pending and not pending[-1].closed_by:
        raise OrderError("last batch is never closed")
    replay_beats = []
    pairs = 0
    replayed = 0
    batch_of_payload = []

    def advance():
        nonlocal pairs, replayed
        while pending and writer.batch is pending[0] and writer.complete():
            batch = pending.pop(0)
            replayed += 1
            occupied = write_bitmask(memories, batch)
            beats, count = replay(memories, batch, occupied, 0)
            replay_beats.extend(beats)
            pairs += count
            if pending:
                writer.start(pending[0])

    if pending:
        writer.start(pending[0])
    for item in payload:
        after, beat = item[0], item[1]
        released = len(item) > 2 and item[2]
        if not pending:
            raise OrderError("payload beat after the last replay")
        batch = pending[0]
        first = batch.slots[0].survivor_count
        if released and (not replayed or writer.expect != "header"
                         or decode_header(beat) >= len(batch.slots)):
            raise OrderError("released beat is no header for a slot of a later batch")
        if (batch is not stream.batches[0] and after < first and not released
                and writer.expect == "header" and not writer.refuses(beat)):
            raise OrderError("payload beat for batch %d offered before its first survivor beat"
                             % batch.number)
        writer.beat(beat, after, released)
        batch_of_payload.append(batch.number)
        advance()
    if pending:
        raise OrderError("batch %d never completes its payload" % pending[0].number)
    unpredicted = stream.cleared & writer.error_flags & PAYLOAD_FLAGS
    error_flags = (stream.error_flags | writer.error_flags) & ~unpredicted
    return CaseResult(stream, stream.survivors, replay_beats, error_flags, pairs,
                      batch_of_payload, unpredicted)


def admission_schedule(words, gaps, reopen_delay=None):
    """Estimated acceptance edges of the record stream items.

    Models the ten-cycle issue window, the gaps, the close of a batch at its 32nd
    survivor's decision (22 cycles after acceptance), the token rule and the
    configuration hold. Replay time is not modelled: reopen_delay(batch number)
    gives the cycles from the close until the batch reopens (default 1).
    Rectangle and survivor queue stalls are ignored.
    """
    if reopen_delay is None:
        def reopen_delay(number):
            return 1
    stream = decide(words)
    edges = []
    previous = -1
    window = 0
    last_issue = None
    close_edge = None
    reopen_edge = 0
    for decision, gap in zip(stream.decisions, gaps):
        edge = max(previous + 1 + gap, window)
        if close_edge is not None and edge >= close_edge:
            edge = max(edge, reopen_edge)
            close_edge = None
        edges.append(edge)
        previous = edge
        window = edge + ISSUE_INTERVAL

        # batch close at the 32nd survivor
        if decision.kind == "meshlet":
            last_issue = edge
            if decision.survive and decision.slot == BATCH_SLOTS - 1:
                close_edge = edge + CULL_LATENCY
                reopen_edge = close_edge + reopen_delay(decision.batch)

        # tokens hold admission until they resolve
        elif decision.kind in ("flush", "bin size"):
            last_issue = edge
            resolved = edge + CULL_LATENCY
            if close_edge is not None:
                resolved = max(resolved, reopen_edge)
            close_edge = edge + 1
            reopen_edge = resolved + reopen_delay(decision.batch)

        # configuration waits for the lane to drain
        elif decision.kind == "config" and last_issue is not None:
            window = max(window, last_issue + CULL_LATENCY + 2)
    return edges
