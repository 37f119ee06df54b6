# Meshlet binner reference model

The reference model is a Python package, `mlb_model`, that computes what the
meshlet binner sends on its survivor and replay streams and which error flags
it sets, for a record stream and the payload returned for it. It follows the
Meshlet binner specification bit for bit, in particular the sections Record
packets, Beats, Arithmetic and Batches, and it defines the packet format
that a driver builds. It does not model cycle timing: it gives the order and
content of every beat, and the testbench checks the timing rules.

It needs Python 3.8 or later and nothing outside the standard library. The
commands below run from the root of the repository and need neither the
flow nor any other tool.

| File | Contents |
|---|---|
| `mlb_model/packets.py` | encoding and decoding of records, configuration packets and beats |
| `mlb_model/arith.py` | FP32 operations, the dot-product lane, the plane and cone tests, the screen rectangle |
| `mlb_model/binner.py` | cull decisions, batches, payload writer, bitmask and replay; `run_case` |
| `generate_cases.py` | the testbench cases |
| `tests/` | unit tests of the model and a check that `tests/cases` matches the generator |

## Tests

    python3 -m unittest discover -s model/tests -t .

## Building packets

A record is a 256-bit integer. FP32 fields are given as bit patterns, which
`arith.from_real` makes from a Python float with the block's rounding.

    python3 - <<'EOF'
    from model.mlb_model import arith, packets
    from model.mlb_model.packets import BinSize, Camera, Meshlet, Plane, Projection
    fp = arith.from_real
    stream = [
        Plane(4, fp(0.0), fp(0.0), fp(1.0), fp(-0.1)),
        Camera(fp(0.0), fp(0.0), fp(0.0)),
        Projection(fp(1000.0), fp(1000.0), 960, 540, fp(0.1)),
        BinSize(128),
        Meshlet(fp(1.0), fp(-0.5), fp(10.0), fp(0.8), meshlet_id=0x1234, triangles=40, vertices=30),
    ]
    for packet in stream:
        print("%064x" % packets.encode_record(packet))
    EOF

`packets.decode_record` turns a word back into a packet, and
`encode_payload(slot, triangles, vertices)` gives the header, triangle and
vertex beats of one survivor's payload, with triangles as (i0, i1, i2) and
vertices as (x, y) in unsigned 12.4.

| Type | Packet | Fields |
|---|---|---|
| 0x01 | `Meshlet` | centre and radius (FP32), cone axis and cutoff (signed 8-bit), meshlet ID, triangle and vertex counts |
| 0x02 | `Plane` | index, normal and offset (FP32) |
| 0x03 | `Camera` | position (FP32) |
| 0x04 | `Projection` | scales and near distance (FP32), screen centre in pixels |
| 0x05 | `BinSize` | bin size in pixels |
| 0x06 | `Flush` | none |
| 0x07 | `Clear` | write-one-to-clear mask over `error_flags[3:0]` in bits [3:0] |
| other | `Unknown` | the raw word |

The type is in bits [255:248], and `encode_record(packet, unused)` ORs
`unused` into the bits that the type leaves free, which the block ignores.

## Running a case

`binner.run_case(words, payload)` takes the record words and the payload
as (after, beat) pairs, where a beat may be offered once `after` survivor
beats have been taken. It returns the survivor beats, the replay beats with
their pair indices, and the error flags. This runs the stored case `short`
and compares it with the expected output that the testbench uses:

    python3 - <<'EOF'
    from model.mlb_model import binner

    def read(name):
        with open("tests/cases/short/%s.mem" % name) as file:
            return [int(line, 16) for line in file if line.strip() and not line.startswith("//")]

    words = [word & ((1 << 256) - 1) for word in read("records")]
    payload = [(word >> 144, word & ((1 << 128) - 1)) for word in read("payload")]
    result = binner.run_case(words, payload)
    replay = [(pair << 96) | beat for pair, beat in result.replay]
    print("survivors", len(result.survivors), result.survivors == read("survivors"))
    print("replay beats", len(replay), replay == read("replay"))
    print("error flags %x" % result.error_flags)
    EOF

A stream whose outcome would depend on timing, such as payload for a batch
that is offered before that batch's first survivor beat, raises
`binner.OrderError`. A payload item may carry a third element, `released`,
for a header naming a held slot (a survivor decided while the batch ahead
was full) that the case offers only once the replay releasing that slot has
started: the slot waits from the end of that replay, so the header starts
its payload before the slot's survivor beat has left. The model cannot tell
from the stream which survivors are held or when a replay starts; the case
states both, and the testbench shows a wrong statement as error flag 2. A header naming a slot that its batch never assigns is
refused in any batch that it meets, so it may come at any point.

## Testbench cases

    python3 model/generate_cases.py

rewrites every case in `tests/cases` and prints a line for each. `--cases
FOLDER` writes them to another folder, and `--check` compares the folder with
the generator, writes nothing and exits with 1 on a difference:

    python3 model/generate_cases.py --check

A case is a folder of hexadecimal files, one word a line, read by the
testbench with `$readmemh`:

| File | Word |
|---|---|
| `records.mem` | {gap[15:0], record[255:0]}: idle cycles before the record is offered, and the record |
| `payload.mem` | {after[15:0], gap[15:0], beat[127:0]}: survivor beats to wait for, idle cycles, and the beat |
| `survivors.mem` | expected survivor beat[31:0] |
| `replay.mem` | {pair[15:0], beat[95:0]}: pair index within its replay, and the expected beat |
| `meta.mem` | counts of records, payload beats, survivor beats and replay beats, then the error flags and the pair count, and the count of `align.mem` words where there is one |
| `align.mem` | {kind[7:0], offset[7:0], record[15:0], beat[15:0]}: a clear and a payload beat that the testbench times against each other |

Bits [3:0] of the error-flags word are the flags at the end of the case, and
bits [7:4] mark flags that the model does not predict. In `align.mem`, kind 1
puts the payload beat `offset` edges after the clear (a negative offset puts
it before), and kind 2 puts the beat on the edge at which a replay starts and
offers the clear from the next cycle.

The generated files are committed. `tests/test_cases.py` fails when they
differ from what the generator writes, so run the generator after every
change to the model or to a case.

## Clears

A clear packet (type 0x07) carries a write-one-to-clear mask over
`error_flags[3:0]` in bits [3:0], and every other bit is ignored. It takes no
slot and closes no batch.

The model clears flags 0 and 1 in stream order. This holds in the block
because records and packets are taken at least two edges apart, so the flag
of one taken before a clear has risen by the time the clear acts. Flags 2 and
3 come from the payload stream, which has no order against the record
stream, so the clock edge at which a clear acts decides them. The model
leaves such a flag out of `error_flags` and sets it in the result's
`unpredicted` when a clear's mask covers it and some beat raises it, and the
testbench predicts it from the timing.

The case `clear` holds the stream of the testbench's clear run, with an
`align.mem` that puts clears on the edges of chosen payload beats. The drop
case `payload_order_errors` uses the unknown types 0x00, 0x08 and 0xFF.
