from dataclasses import dataclass

TYPE_MESHLET = 0x01
TYPE_PLANE = 0x02
TYPE_CAMERA = 0x03
TYPE_PROJECTION = 0x04
TYPE_BIN_SIZE = 0x05
TYPE_FLUSH = 0x06
TYPE_CLEAR = 0x07

RECORD_BITS = 256
SURVIVOR_BITS = 32
PAYLOAD_BITS = 128
REPLAY_BITS = 96


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def _put(value, low, width):
    if value < 0 or value >= 1 << width:
        raise ValueError("value %d does not fit %d bits" % (value, width))
    return value << low


@dataclass
class Meshlet:
    """Meshlet record; FP32 fields are bit patterns, axis and cutoff signed -128..127."""

    centre_x: int
    centre_y: int
    centre_z: int
    radius: int
    axis_x: int = 0
    axis_y: int = 0
    axis_z: int = 0
    cutoff: int = -128
    meshlet_id: int = 0
    triangles: int = 1
    vertices: int = 3


@dataclass
class Plane:
    """Frustum plane n.p + w; index 6 and 7 are invalid."""

    index: int
    nx: int
    ny: int
    nz: int
    w: int


@dataclass
class Camera:
    x: int
    y: int
    z: int


@dataclass
class Projection:
    """Scales and near distance are FP32 patterns, the centre is in whole pixels."""

    scale_x: int
    scale_y: int
    centre_x: int
    centre_y: int
    near: int


@dataclass
class BinSize:
    size: int


@dataclass
class Flush:
    pass


@dataclass
class Clear:
    """Write-one-to-clear mask over error_flags[3:0]."""

    mask: int


@dataclass
class Unknown:
    """Any other packet type, kept with its raw word."""

    word: int

    @property
    def packet_type(self):
        return _field(self.word, 248, 8)


def _s8(value):
    if not -128 <= value <= 127:
        raise ValueError("signed 8-bit value out of range: %d" % value)
    return value & 0xFF


def encode_record(packet, unused=0):
    """256-bit record word of a packet; unused is ORed into bits the type leaves free."""
    if isinstance(packet, Unknown):
        return packet.word
    if isinstance(packet, Meshlet):
        if not 1 <= packet.triangles <= 64 or not 1 <= packet.vertices <= 64:
            raise ValueError("counts must be 1..64")
        word = (_put(packet.centre_x, 0, 32) | _put(packet.centre_y, 32, 32)
                | _put(packet.centre_z, 64, 32) | _put(packet.radius, 96, 32)
                | _put(_s8(packet.axis_x), 128, 8) | _put(_s8(packet.axis_y), 136, 8)
                | _put(_s8(packet.axis_z), 144, 8) | _put(_s8(packet.cutoff), 152, 8)
                | _put(packet.meshlet_id, 160, 24) | _put(packet.triangles - 1, 184, 6)
                | _put(packet.vertices - 1, 190, 6))
        used = (1 << 196) - 1
        kind = TYPE_MESHLET
    elif isinstance(packet, Plane):
        word = (_put(packet.nx, 0, 32) | _put(packet.ny, 32, 32) | _put(packet.nz, 64, 32)
                | _put(packet.w, 96, 32) | _put(packet.index, 240, 3))
        used = ((1 << 128) - 1) | (7 << 240)
        kind = TYPE_PLANE
    elif isinstance(packet, Camera):
        word = _put(packet.x, 0, 32) | _put(packet.y, 32, 32) | _put(packet.z, 64, 32)
        used = (1 << 96) - 1
        kind = TYPE_CAMERA
    elif isinstance(packet, Projection):
        word = (_put(packet.scale_x, 0, 32) | _put(packet.scale_y, 32, 32)
                | _put(packet.centre_x, 64, 16) | _put(packet.centre_y, 80, 16)
                | _put(packet.near, 96, 32))
        used = (1 << 128) - 1
        kind = TYPE_PROJECTION
    elif isinstance(packet, BinSize):
        word = _put(packet.size, 0, 9)
        used = (1 << 9) - 1
        kind = TYPE_BIN_SIZE
    elif isinstance(packet, Flush):
        word = 0
        used = 0
        kind = TYPE_FLUSH
    elif isinstance(packet, Clear):
        word = _put(packet.mask, 0, 4)
        used = 0xF
        kind = TYPE_CLEAR
    else:
        raise TypeError("not a record packet: %r" % (packet,))
    used |= 0xFF << 248
    return word | (unused & ~used & ((1 << RECORD_BITS) - 1)) | (kind << 248)


def decode_record(word):
    """Packet of a 256-bit record word."""
    kind = _field(word, 248, 8)

    def s8(low):
        value = _field(word, low, 8)
        return value - 256 if value >= 128 else value

    if kind == TYPE_MESHLET:
        return Meshlet(_field(word, 0, 32), _field(word, 32, 32), _field(word, 64, 32),
                       _field(word, 96, 32), s8(128), s8(136), s8(144), s8(152),
                       _field(word, 160, 24), _field(word, 184, 6) + 1, _field(word, 190, 6) + 1)
    if kind == TYPE_PLANE:
        return Plane(_field(word, 240, 3), _field(word, 0, 32), _field(word, 32, 32),
                     _field(word, 64, 32), _field(word, 96, 32))
    if kind == TYPE_CAMERA:
        return Camera(_field(word, 0, 32), _field(word, 32, 32), _field(word, 64, 32))
    if kind == TYPE_PROJECTION:
        return Projection(_field(word, 0, 32), _field(word, 32, 32), _field(word, 64, 16),
                          _field(word, 80, 16), _field(word, 96, 32))
    if kind == TYPE_BIN_SIZE:
        return BinSize(_field(word, 0, 9))
    if kind == TYPE_FLUSH:
        return Flush()
    if kind == TYPE_CLEAR:
        return Clear(_field(word, 0, 4))
    return Unknown(word)


def encode_survivor(meshlet_id, slot):
    """32-bit survivor beat."""
    return _put(meshlet_id, 0, 24) | _put(slot, 24, 5)


def decode_survivor(beat):
    """(meshlet ID, slot) of a survivor beat."""
    return _field(beat, 0, 24), _field(beat, 24, 5)


def encode_header(slot, unused=0):
    """Payload header beat naming a slot."""
    return _put(slot, 0, 5) | (unused & ~0x1F & ((1 << PAYLOAD_BITS) - 1))


def decode_header(beat):
    return _field(beat, 0, 5)


def encode_triangle_beats(triangles, filler=0):
    """Triangle beats, four (i0, i1, i2) triangles a beat; filler fills lanes past the count."""
    beats = []
    for first in range(0, len(triangles), 4):
        beat = 0
        for lane in range(4):
            if first + lane < len(triangles):
                i0, i1, i2 = triangles[first + lane]
                value = _put(i0, 0, 8) | _put(i1, 8, 8) | _put(i2, 16, 8)
            else:
                value = (filler >> (32 * lane)) & 0xFFFFFFFF
            beat |= value << (32 * lane)
        beats.append(beat)
    return beats


def decode_triangle_lane(beat, lane):
    """(i0, i1, i2) of one lane of a triangle beat."""
    value = _field(beat, 32 * lane, 32)
    return _field(value, 0, 8), _field(value, 8, 8), _field(value, 16, 8)


def encode_vertex_beats(vertices, filler=0):
    """Vertex beats, four (x, y) positions in unsigned 12.4 a beat."""
    beats = []
    for first in range(0, len(vertices), 4):
        beat = 0
        for lane in range(4):
            if first + lane < len(vertices):
                x, y = vertices[first + lane]
                value = _put(x, 0, 16) | _put(y, 16, 16)
            else:
                value = (filler >> (32 * lane)) & 0xFFFFFFFF
            beat |= value << (32 * lane)
        beats.append(beat)
    return beats


def decode_vertex_lane(beat, lane):
    """(x, y) of one lane of a vertex beat."""
    value = _field(beat, 32 * lane, 32)
    return _field(value, 0, 16), _field(value, 16, 16)


def encode_payload(slot, triangles, vertices):
    """Header, triangle and vertex beats of one meshlet."""
    return [encode_header(slot)] + encode_triangle_beats(triangles) + encode_vertex_beats(vertices)


def encode_replay(meshlet_id, bin_index, mask):
    """96-bit replay beat."""
    return _put(mask, 0, 64) | _put(bin_index, 64, 8) | _put(meshlet_id, 72, 24)


def decode_replay(beat):
    """(meshlet ID, bin, mask) of a replay beat."""
    return _field(beat, 72, 24), _field(beat, 64, 8), _field(beat, 0, 64)


def record_mem_word(gap, data):
    """records.mem word {gap[15:0], data[255:0]}."""
    return _put(gap, 256, 16) | _put(data, 0, 256)


def payload_mem_word(after, gap, beat):
    """payload.mem word {after[15:0], gap[15:0], beat[127:0]}."""
    return _put(after, 144, 16) | _put(gap, 128, 16) | _put(beat, 0, 128)


def replay_mem_word(pair_index, beat):
    """replay.mem word {pair_index[15:0], beat[95:0]}."""
    return _put(pair_index, 96, 16) | _put(beat, 0, 96)


def align_mem_word(kind, offset, record, payload):
    """align.mem word {kind[7:0], offset[7:0], record[15:0], payload[15:0]}; offset is signed."""
    if not -128 <= offset <= 127:
        raise ValueError("offset out of range: %d" % offset)
    return (_put(kind, 40, 8) | _put(offset & 0xFF, 32, 8) | _put(record, 16, 16)
            | _put(payload, 0, 16))


MEM_DIGITS = {"records": 68, "payload": 40, "survivors": 8, "replay": 28, "meta": 8, "align": 12}
