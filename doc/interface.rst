=======================================
Meshlet binner interface specification
=======================================

Seen from outside, the meshlet binner has four valid/ready streams, a set of
sticky error flags, one clock with a synchronous reset, and the scan ports.
The dispatcher sends records and receives survivors on the west edge and
returns each survivor's payload on the north edge. Raster setup receives the
replay on the east edge. The formats of packets and beats and the arithmetic
that decides each record are given in the Meshlet binner specification,
sections Record packets, Beats and Arithmetic.

The error flags are sticky. A reset clears them all, and a clear packet on
the record stream clears the ones that its mask names without a reset
(section `Clearing the flags`_). Release 1.0 had no clear packet and dropped
type 0x07 as an unknown type. Everything else seen at the ports is the same
in every release.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 56

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, 1.0 GHz in functional mode and 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, sampled at the rising edge of ``clk``
   * - ``record_valid``, ``record_data``
     - in
     - 1, 256
     - Record packet offered
   * - ``record_ready``
     - out
     - 1
     - Record packet taken at the next edge if offered
   * - ``survivor_valid``, ``survivor_data``
     - out
     - 1, 32
     - Survivor beat offered
   * - ``survivor_ready``
     - in
     - 1
     - Survivor beat taken
   * - ``payload_valid``, ``payload_data``
     - in
     - 1, 128
     - Payload beat offered
   * - ``payload_ready``
     - out
     - 1
     - Payload beat taken at the next edge if offered
   * - ``replay_valid``, ``replay_data``
     - out
     - 1, 96
     - Replay beat offered
   * - ``replay_ready``
     - in
     - 1
     - Replay beat taken
   * - ``error_flags``
     - out
     - 4
     - Error flags, sticky until reset or a clear
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` each
     - Scan chains

Transfers
=========

A transfer completes at a rising edge of ``clk`` at which valid and ready are
both high. ``record_ready`` and ``payload_ready`` are flops and do not depend
on the valid input in the same cycle. ``survivor_valid`` and
``replay_valid`` are flops, and once high they stay high with stable data
until the transfer or a reset. The block samples ``record_data`` and
``payload_data`` only at the edge of a transfer, so a sender may change or
withdraw an offer while ready is low.

Cycle k of a record is the clock period that follows the k-th rising edge
after the edge h at which its transfer completed. Cycle 0 is the period that
follows h.

Record stream
=============

The record stream carries meshlet records, configuration packets, tokens
and clears in one order, and packets take effect in that
order. ``record_ready`` is low in the cycle after every transfer. After a
meshlet record or a token (flush or valid bin-size packet) is taken at edge
h, the next packet of any type is taken at edge h + 10 at the earliest.
Configuration packets, dropped packets and clears take no such window of
their own. With records offered in every cycle and nothing else holding them
back, one record is taken every ten cycles.

``record_ready`` is the same for every packet type, and it is high only when

- the batch is open, that is fewer than 32 survivors are in it, no token
  that closes it is pending, no replay runs and no survivor is held for the
  next batch,
- the survivor queue (four entries, the beat on the port among them) and
  the rectangle queue (four entries) have room for one more entry and for
  every record in flight, and
- no configuration packet waits to be applied.

The batch is full from the decision of its 32nd survivor. With that
survivor's record taken at edge h, a packet can still be taken at edge h +
23, and none from h + 24 until the batch opens again. After a replay
``record_ready`` is high again in cycle X, the first cycle with
``payload_ready`` high, when no survivor is held for the new batch and
nothing else holds it low. With one held survivor it is high from cycle X +
1 and with two from X + 2, or later while the survivor or rectangle queue
lacks room for a held survivor, or for one more entry once the last held
survivor has entered it.

A record or token is in flight from its transfer through its decision in
cycle 22. A plane, camera or projection packet holds ``record_ready`` low
after its transfer until every record and token ahead of it has reached its
decision, and it then takes effect. With a record taken at edge h and a
configuration packet behind it, taken at edge h + 22 or earlier, the packet
is applied in cycle 23 of the record, ``record_ready`` is high in cycle 24,
and the next record is taken at edge h + 25 at the earliest. With nothing in
flight the packet is applied at once, and the next packet can be taken at
the second edge after it at the earliest, as after a dropped packet.

A clear is taken under the same conditions as any other
packet. Like a dropped packet it holds ``record_ready`` low only in the
cycle after its transfer, so the next packet can be taken at the second edge
after it at the earliest. A clear offered while a replay runs or while a
closed batch waits for its replay is taken at the first edge at which
``record_ready`` is high again.

Survivor stream
===============

The block sends one survivor beat for each record that survives, in
acceptance order. When no earlier beat waits, ``survivor_valid`` is high
with the beat in cycle 23 of the survivor's record, and the beat then waits
for ``survivor_ready``. A held-back beat holds the beats behind it, and
while the survivor queue lacks room for every record in flight,
``record_ready`` stays low. Survivors decided while the batch is full are
held with their beats for the next batch and leave after the current replay
ends, ahead of every survivor of the next batch.

Payload stream
==============

``payload_ready`` is low in reset and in every cycle of a replay, and high
otherwise, so the block takes one beat every cycle outside a replay. The
payload of one survivor is a header beat naming its slot, then its triangle
beats, then its vertex beats, with no other beat between them. Cycles
without a beat may come between them. Meshlets may return in any order.

A slot waits for payload from edge h + 23 of its record until its last
vertex beat, so a header for it taken at edge h + 22 or earlier sets error
flag 2. A held survivor's slot waits from the end of the replay that
releases it. A header for a waiting slot is taken even if that slot's
survivor beat is still inside the block. A header for any other slot sets
error flag 2 and is dropped, and the next beat is read as a header again. A
triangle with an index at or above the meshlet's vertex count sets error
flag 3, and that triangle does not set a mask bit.

Replay stream
=============

A replay starts when the batch is closed, every record and token ahead has
reached its decision, every bitmask update is done and every slot's payload
is complete. The cycle in which it starts once these hold is not specified,
and neither is the cycle in which ``payload_ready`` falls. It sends one beat
for each meshlet-bin pair whose primitive mask is not zero. Bins come in
ascending index (row*16 + column) and, within a bin, meshlets in ascending
slot order. Bit t of the mask is set when triangle t exists, its indices are
below the vertex count, and the bounding box of its three vertices' bins
contains the bin.

With ``replay_ready`` high the replay handles one pair every 64/``TESTERS``
cycles, 16 with the four testers of the package, pairs with a zero mask
included, across bin changes too. A low
``replay_ready`` stalls the replay and changes neither the order nor the
content of the beats. The delay from the start of a replay to its first beat
is not specified. A batch whose survivors set no bin still replays, with no
pair and no beat, and ``payload_ready`` is then low for six cycles.

Error flags
===========

Each flag bit is set by its first cause. It stays set until reset, or until
a clear whose mask names it. A flag caused by a record
packet taken at edge h is raised at edge h + 1, and one caused by a payload
beat taken at edge P is raised at edge P + 1. ``error_flags`` is driven from
the flag flops, so it shows a change in the cycle after the edge.

.. list-table::
   :header-rows: 1
   :widths: 8 46 30 16

   * - Bit
     - Cause
     - What happens to the item
     - Raised at
   * - 0
     - Record packet of unknown type, plane index 6 or 7, or bin size
       outside 64 to 256
     - Packet dropped
     - h + 1
   * - 1
     - Meshlet record with a NaN radius, or a negative one that is not zero
     - Record culled
     - h + 1
   * - 2
     - Payload header naming a slot that is not waiting for payload
     - Beat dropped
     - P + 1
   * - 3
     - Triangle index at or above the meshlet's vertex count
     - Triangle stored invalid
     - P + 1

Clearing the flags
------------------

A clear is a record packet with type 0x07 in bits [255:248] and a mask in
bits [3:0], in which bit i names ``error_flags[i]``. Every other bit is
ignored. A clear transferred at edge T acts at edge T + 1. Every flag whose
mask bit is 1 reads 0 after T + 1, unless its cause raises it at T + 1, and
the other flags keep their values. A flag raised at the edge at which the
clear acts stays set, so no error is lost. The clear raises no flag and
changes no configuration register or batch.

For flags 0 and 1 stream order decides. A packet sent before the clear has
raised its flag by T - 1 and is cleared, and one sent after it raises its
flag at T + 3 or later and stays. This includes a bad record that is still
in flight when the clear acts. For flags 2 and 3 the acting edge decides,
because the payload stream has no order against the record stream.

.. list-table::
   :header-rows: 1
   :widths: 12 56 32

   * - Flag
     - Cause transferred at
     - Flag after T + 1, mask bit 1
   * - 0, 1
     - Edge T - 2 or earlier, before the clear
     - Cleared
   * - 0, 1
     - Edge T + 2 or later, after the clear
     - Set from T + 3 or later
   * - 2, 3
     - Edge P = T - 1 or earlier
     - Cleared
   * - 2, 3
     - Edge P = T, raised at T + 1
     - Set
   * - 2, 3
     - Edge P = T + 1 or later
     - Set from P + 1

A driver that clears the flags it has seen reads ``error_flags`` and then
sends a clear whose mask holds the bits that it read. A flag that read 0 is
not named, so an error that raises it before the clear acts is kept. A
second error behind a flag that read 1 is merged with the first, as it would
be without the clear. The driver knows T from its own transfer, and
``error_flags`` shows the result from the cycle after T + 1. A clear can be
held at the port for the length of a replay (section `Record stream`_).

``scan_en`` must be low in functional operation. With ``scan_en`` high the
flag flops shift scan data and a clear has no defined effect.

Configuration registers
=======================

The configuration registers are written only by record packets, and no port
reads them.

.. list-table::
   :header-rows: 1
   :widths: 32 18 16 34

   * - Register
     - Packet
     - Reset value
     - Takes effect
   * - Plane normal and offset (six planes)
     - plane
     - zero
     - From the next record
   * - Camera position
     - camera
     - zero
     - From the next record
   * - Scales sx, sy, screen centre ox, oy, near distance
     - projection
     - zero
     - From the next record
   * - Bin size
     - bin size
     - 64
     - From the next batch

Reset
=====

The reset edges are named as in the Meshlet binner specification, section
Reset, with e0 the first edge that samples ``rst_n`` low and r0 the first
that samples it high again. ``rst_n`` must be low for at least three
consecutive sampled edges. ``record_ready``, ``payload_ready``,
``survivor_valid`` and ``replay_valid`` are low from the cycle after e1 to
the cycle after r0+2, and ``error_flags`` is zero from the cycle after e2 at
the latest. In the cycle after r0+3 ``record_ready`` and ``payload_ready``
are high, so an offer made then completes at r0+4. A clear offered from the
end of reset is therefore taken at r0+4 and acts at r0+5.
No flag can be raised before r0+5, so that clear changes nothing.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Consecutive survivors on one bin
     - Bins are updated one at a time, with a read and a write for a bin
       that already holds a survivor, so the bin keeps both slot bits.
   * - A survivor covering many bins, followed by more records
     - The rectangle waits in the rectangle queue. When the queue lacks room
       for every record in flight, ``record_ready`` stays low. Decisions and
       survivor beats are not delayed. A survivor whose rectangle sets no
       bin takes no rectangle queue entry.
   * - Configuration packet behind records or tokens in flight
     - The packet waits until every item ahead of it has reached its
       decision. Items ahead use the old values and items after it the new
       ones.
   * - Configuration packet while the batch is closed or replaying
     - Not taken until the batch opens again.
   * - Configuration packet applied as the replay of a full batch can
       start
     - The order is free. The replay starts in the cycle in which the packet
       is applied or in the next one. The replay reads no configuration
       register and the packet reads nothing that the replay writes, so the
       replay beats are the same either way, and the records after the
       replay use the new values.
   * - Bin-size token and records in flight
     - Records ahead of the token are divided with the old size and belong
       to the batch that the token closes. The new size holds from the next
       batch.
   * - Closing token and records in flight
     - The token closes the batch in its cycle 22, after every record taken
       before it. No record is taken after the token until its batch has
       finished its replay or closed empty.
   * - Closing token and a full batch
     - If the batch already holds 32 survivors when the token reaches the
       binner, the token closes the next batch, which holds only the held
       survivors or none. An empty batch closes without a replay, and
       ``record_ready`` is high again in cycle 24 of the token, so the next
       packet can be taken at edge h + 25.
   * - Records in flight when the batch fills
     - At most two. Culled ones leave no trace. Survivors are held with
       their beats in the overflow buffer and become slots 0 and 1 of the
       next batch when the current replay ends.
   * - Held survivors and the replay
     - They write neither the bitmask memory nor the slot state during the
       replay, so the replay does not see them. Their beats leave and their
       payload is taken after the replay ends.
   * - Survivor beats of the next batch and the last replay beats
     - The order between the two streams is free.
   * - Two headers for one slot
     - The second finds the slot complete, sets error flag 2 and is dropped.
       Each following beat is then read as a header in turn, and one whose
       bits [4:0] name a waiting slot starts that slot's payload.
   * - Header before its slot is assigned
     - Error flag 2 and the beat is dropped, as above.
   * - Payload and the replay
     - ``payload_ready`` is low while a replay runs. A beat taken at the
       edge at which the replay starts is still read. No slot waits during
       a replay, so it is a header that sets error flag 2 and is dropped,
       and no memory is written.
   * - Last payload beat and the replay start
     - The replay starts only after the last vertex word of the batch is
       written.
   * - Two error causes in one cycle
     - Both flag bits are set.
   * - Clear while the batch is closed or replaying
     - Not taken until the batch opens again, and then taken at the first
       edge with ``record_ready`` high. It clears the flags that its mask
       names, including flag 2 raised by a beat taken at the edge at which
       the replay started.
   * - Clear and the replay start
     - A clear never delays a replay. It is taken only while the batch is
       open and is done at the edge after its transfer, before that batch
       can start its replay.
   * - Clear and error causes on the record stream
     - Stream order decides. Flags of packets sent before the clear are
       cleared, and those of packets sent after it stay.
   * - Clear and error causes on the payload stream
     - The acting edge decides. With the clear taken at T, a beat taken at
       T - 1 or earlier has its flag cleared, and a beat taken at T or later
       keeps it.
   * - Clear and a flag raised at the acting edge
     - The flag stays set. Only flag 2 or 3 can be raised at T + 1, by a
       payload beat taken at T, because the record packet taken at T is the
       clear itself.
   * - Reset and the record stream
     - Packets taken at e0 or e1 are lost. No packet is taken from e2 to
       r0+3.
   * - Reset and the survivor stream
     - Beats sent at e0 or e1 name slots that the reset frees. Payload sent
       after the reset is read against the new batch.
   * - Reset and the payload stream
     - Beats taken at e0 or e1 are lost, with any meshlet payload in
       progress. No beat is taken from e2 to r0+3.
   * - Reset and the replay stream
     - Beats sent at e0 or e1 are delivered and the rest of the replay is
       dropped. The bitmasks and payload of the batch are lost.
