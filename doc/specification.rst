============================
Meshlet binner specification
============================

Design
======

The meshlet binner sits in each graphics processing cluster between the
mesh-shader dispatcher and raster setup, so the chip carries twelve of them.
The dispatcher sends a stream of meshlet records, each with a view-space
bounding sphere, a normal cone, a meshlet ID and its triangle and vertex
counts. The block culls every record against six frustum planes and its
normal cone, projects the sphere of a survivor to a screen rectangle that
contains every pixel the sphere can cover, and marks each bin of a 16 x 16
grid that the rectangle touches. Survivors go back to the dispatcher, which
runs the mesh shader and returns the meshlet's triangles and vertex screen
positions. Once a batch of up to 32 survivors is complete, the block replays
it bin by bin. For every meshlet that touches a bin it sends raster setup a
mask of the triangles whose bounding boxes touch that bin.

The block is one level, ``meshlet_binner``, hardened flat on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C). It holds about 60,000 cells and ten SRAM
macros. Data flows from west to east. Records arrive and survivors leave on
the west edge towards the dispatcher, payload arrives on the north edge, and
replay beats leave on the east edge towards raster setup.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Instance (module)
     - Function
   * - Reset distribution
     - ``u_reset`` (``mlb_reset``)
     - Pin register and one registered reset copy for each unit
   * - Record unpacker
     - ``u_unpacker`` (``mlb_record_unpacker``)
     - Input register, packet decode, configuration registers, admission
   * - Cull pipeline
     - ``u_cull`` (``mlb_cull_pipeline``)
     - Dot-product lane, adders, multipliers, reciprocal units, cone
       compare, screen rectangle, division by the bin size
   * - Binner
     - ``u_binner`` (``mlb_binner``)
     - Batch state, slot assignment, descriptors, survivor output, overflow
       buffer, bitmask update
   * - Payload writer
     - ``u_payload`` (``mlb_payload_writer``)
     - Input register, header decode, triangle words, vertex bin coordinates
   * - Replay expander
     - ``u_replay`` (``mlb_replay_expander``)
     - Bin walk, vertex register file, triangle testers, replay output
   * - Memories
     - ``u_bitmask_ram``, ``u_vertex_ram``, ``g_bank[0..7].u_bank_ram``
     - Bin bitmasks, vertex bin coordinates, triangle indices

The package ``mlb_pkg`` holds two sizing parameters. ``TESTERS``, the
number of triangle testers, is 4, so a meshlet-bin pair takes 16 cycles.
Only 4 and 8 in the accepted range of 4 to 8 divide the 64 triangles of a
meshlet into whole test cycles, and of the two, 4 gives a cell count nearer
the planned 50,000 (section Size_). Any other value fails elaboration,
because the package then declares an array of negative size and the replay
expander instantiates a module that does not exist. ``SCAN_CHAINS``, the
width of the scan ports, is 21 (section `Clock gating and scan`_).

A clear packet on the record stream (type 0x07) clears chosen error flags
without a reset (section `Error flags`_). Release 1.0 of the block had no
clear packet. Release 1.1 added it after the release 1.0 sign-off, and the
reason for that change is given with the outline (section `Core size`_).

Ports
=====

Every data input lands in a flop with at most one gate in front of it, and
every output is driven straight from a flop. The payload input has a
single input register and a registered ``payload_ready``. The payload writer
takes one beat every cycle and never stalls, so a second entry could never
fill. The survivor and replay outputs are driven from their output buffers,
so ``survivor_ready`` and ``replay_ready`` each load only a flop. The record
input has a single input register too, because a record must enter the cull
pipeline in the cycle after its transfer. The handshake of each
stream is defined in the Meshlet binner interface specification.

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 18 38

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west, centre
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - west, centre
     - Reset, active low, synchronous to ``clk``
   * - ``record_valid``
     - in
     - 1
     - west
     - Record stream
   * - ``record_data``
     - in
     - 256
     - west
     - Record packet
   * - ``record_ready``
     - out
     - 1
     - west
     - Record stream
   * - ``survivor_valid``
     - out
     - 1
     - west
     - Survivor stream
   * - ``survivor_data``
     - out
     - 32
     - west
     - Survivor beat
   * - ``survivor_ready``
     - in
     - 1
     - west
     - Survivor stream
   * - ``payload_valid``
     - in
     - 1
     - north
     - Payload stream
   * - ``payload_data``
     - in
     - 128
     - north
     - Payload beat
   * - ``payload_ready``
     - out
     - 1
     - north
     - Payload stream
   * - ``replay_valid``
     - out
     - 1
     - east
     - Replay stream
   * - ``replay_data``
     - out
     - 96
     - east
     - Replay beat
   * - ``replay_ready``
     - in
     - 1
     - east
     - Replay stream
   * - ``error_flags``
     - out
     - 4
     - west
     - Sticky error flags
   * - ``scan_en``
     - in
     - 1
     - west, south end
     - Scan shift enable, test enable of every clock gate
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - west, south end
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - west, south end
     - Scan chain outputs, tied low in the RTL and connected by scan
       insertion

Clocking and modes
==================

There is one clock, ``clk``, and one clock domain. No signal crosses between
clocks, and ``rst_n`` is synchronous to ``clk``. One clock tree drives the
flops, the clock gates and the ten SRAM macros. Each SRAM has a leaf buffer of
its own beside its clock pin, driven from the net that feeds the register
leaf nearest that pin, so that its 25 fF clock pin does not slow a register
leaf and the SRAM is clocked with the flops around it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Mode
     - ``scan_en``
     - Period
     - Use
   * - ``func``
     - 0
     - 1.0 ns
     - Functional operation and scan capture
   * - ``shift``
     - 1
     - 10 ns (100 MHz)
     - Scan shift

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Timing is
signed off at the SS and FF corners with 5% OCV.

Reset
=====

``rst_n`` is sampled by a pin register, ``rst_pin_q``. Each unit has its own
registered copy of ``rst_pin_q`` and resets synchronously from it. The ready
and valid flops of the ports are held in reset while ``rst_pin_q`` is low or
while a port copy, registered once more from the unit copy, is low. The
ports therefore stop one edge before the units enter reset and start one
edge after the units leave it, and no port completes a transfer while the
logic behind it is in reset. Every control flop (valid bits, states,
counters, flags, occupancy) has a synchronous reset. Datapath flops have
none. A clock gate in front of a register group with a reset has the reset
folded into its enable, so the group is clocked at the reset edges.

Edges are counted from e0, the first rising edge of ``clk`` that samples
``rst_n`` low, and from r0, the first edge that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - e0
     - ``rst_pin_q`` goes low.
   * - e1
     - Port ready and valid flops are cleared. This is the last edge at
       which a transfer can complete on any stream. Unit copies go low.
   * - e2
     - First reset edge of the units. Items taken at e0 and e1 are lost.
   * - r0
     - ``rst_pin_q`` goes high.
   * - r0+1
     - Last reset edge of the units. Unit copies go high.
   * - r0+2
     - Units run. Last edge at which the port flops are held.
   * - r0+3
     - Port flops run. ``record_ready`` and ``payload_ready`` rise.
   * - r0+4
     - First edge at which a transfer can complete.

``rst_n`` must be low for at least three consecutive sampled edges. The port
hold is the OR of two terms. The pin-register term holds the port flops at
edges e1 to r0, and the port-copy term, two registers later, holds them at
e3 to r0+2. The terms meet without a gap only when r0 is e2 or later, that
is with two low samples, and a single reset edge at the units clears every
control flop. One edge is added to that as margin, and the reset runs of the
testbench use exactly three.

A reset returns the block to idle. The configuration registers are zero and
the bin size is 64. The batch is open and empty, no slot is assigned, every
occupancy flop is clear, the queues, the overflow buffer, the input
registers and the output buffers are empty, no replay runs and
``error_flags`` is zero. Memory contents and datapath flops keep their
values but are unused, because no slot or occupancy flop refers to them. A
reset clears the whole block, since it has one clock domain and one reset.

Record packets
==============

A record packet is 256 bits on ``record_data``. Its type is in bits
[255:248], and bits that the type does not use are ignored. FP32 fields are
IEEE 754 binary32 bit patterns. Coordinates are in view space, with depth
along +z in front of the camera, and the projection maps a point (x, y, z)
to pixel (ox + sx*x/z, oy + sy*y/z).

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Type
     - Name
     - Action
   * - 0x01
     - meshlet
     - Culled and binned along the cull schedule
   * - 0x02
     - plane
     - Sets one frustum plane
   * - 0x03
     - camera
     - Sets the camera position
   * - 0x04
     - projection
     - Sets the scales, the screen centre and the near distance
   * - 0x05
     - bin size
     - Token that sets the bin size of the next batch and closes the
       current one
   * - 0x06
     - flush
     - Token that closes the current batch
   * - 0x07
     - clear flags
     - Clears the error flags that its mask names
   * - other
     -
     - Dropped, error flag 0. These are types 0x00 and 0x08 to 0xFF

Meshlet (0x01):

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Bits
     - Field
     - Format
   * - [31:0]
     - Sphere centre x
     - FP32
   * - [63:32]
     - Sphere centre y
     - FP32
   * - [95:64]
     - Sphere centre z
     - FP32
   * - [127:96]
     - Radius r
     - FP32
   * - [135:128]
     - Cone axis x
     - signed 8-bit, value axis/128
   * - [143:136]
     - Cone axis y
     - signed 8-bit, value axis/128
   * - [151:144]
     - Cone axis z
     - signed 8-bit, value axis/128
   * - [159:152]
     - Cone cutoff
     - signed 8-bit, value cutoff/128; -128 (0x80) turns the cone test off
   * - [183:160]
     - Meshlet ID
     - 24 bits
   * - [189:184]
     - Triangle count T minus one
     - T from 1 to 64
   * - [195:190]
     - Vertex count V minus one
     - V from 1 to 64

Plane (0x02), camera (0x03) and projection (0x04):

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 34

   * - Type
     - Bits
     - Field
     - Format
   * - plane
     - [31:0], [63:32], [95:64]
     - Normal nx, ny, nz
     - FP32
   * - plane
     - [127:96]
     - Offset w
     - FP32
   * - plane
     - [242:240]
     - Plane index
     - 0 to 5. 6 and 7 drop the packet with error flag 0
   * - camera
     - [31:0], [63:32], [95:64]
     - Camera position x, y, z
     - FP32
   * - projection
     - [31:0], [63:32]
     - Scales sx, sy
     - FP32, positive
   * - projection
     - [79:64], [95:80]
     - Screen centre ox, oy
     - Unsigned pixels
   * - projection
     - [127:96]
     - Near distance
     - FP32, not negative

Bin size (0x05) carries the bin size B in bits [8:0]. Values from 64 to 256
pixels are valid, and any other value drops the packet with error flag 0.
Flush (0x06) has no fields. The axis and cutoff values are exact in FP32,
and every FP32 field is flushed as it is unpacked.

Clear flags (0x07):

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Bits
     - Field
     - Format
   * - [3:0]
     - Mask, bit i for ``error_flags[i]``
     - Write one to clear
   * - [247:4]
     - Unused
     - Ignored

A plane keeps the points p with nx*px + ny*py + nz*pz + w >= 0, so its normal
points into the frustum. A record is culled by it when nx*cx + ny*cy + nz*cz
+ w < -r (section `Plane test`_), which is a distance in radii only for a
normal of unit length. The camera position is used only by the cone test
(section `Cone test`_). The scales sx and sy are in pixels for a unit of x/z
and y/z. A sphere whose near depth z - r is at or below the near distance
covers the whole grid (section `Screen rectangle`_). The projection packet
is not checked.

After reset every configuration register is zero and the bin size is 64,
so a stream starts with the six planes, the camera and the projection, and
with a bin-size packet unless 64 is wanted. Packets take effect in stream
order (section `Admission and configuration`_). The words below are those of
the reference model's ``encode_record``, with bit 255 first:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Packet
     - ``record_data``
   * - Plane 4: normal (0, 0, 1), w = -0.1, the near plane at 0.1
     - ``02040000 00000000 00000000 00000000 bdcccccd 3f800000 00000000 00000000``
   * - Camera at the origin
     - ``03000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000``
   * - Projection: sx = sy = 1000, ox = 960, oy = 540, near 0.1
     - ``04000000 00000000 00000000 00000000 3dcccccd 021c03c0 447a0000 447a0000``
   * - Bin size 128
     - ``05000000 00000000 00000000 00000000 00000000 00000000 00000000 00000080``
   * - Meshlet 0x001234: centre (1, -0.5, 10), r = 0.8, no cone test,
       40 triangles, 30 vertices
     - ``01000000 00000007 67001234 80000000 3f4ccccd 41200000 bf000000 3f800000``
   * - Clear flags 0 and 2
     - ``07000000 00000000 00000000 00000000 00000000 00000000 00000000 00000005``

Beats
=====

The survivor beat names the slot that a survivor holds in its batch.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Survivor beat (32 bits)
   * - [23:0]
     - Meshlet ID
   * - [28:24]
     - Slot
   * - [31:29]
     - Zero

The payload of one survivor is a run of beats with no other beat between
them: a header, then ceil(T/4) triangle beats, then ceil(V/4) vertex beats,
with T and V taken from the survivor's record. Cycles without a beat may
come between them. Lane j of a beat is bits [32j+31:32j]. In the
k-th triangle beat lane j holds triangle 4k+j, and in the k-th vertex beat
lane j holds vertex 4k+j. Lanes past the count in the last beat are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Beat
     - Bits of a lane
     - Field
   * - Header
     - [4:0] of the beat
     - Slot. The rest of the beat is ignored
   * - Triangle
     - [7:0], [15:8], [23:16]
     - Vertex indices i0, i1, i2
   * - Triangle
     - [31:24]
     - Zero, ignored
   * - Vertex
     - [15:0]
     - Screen x, unsigned 12.4 fixed point
   * - Vertex
     - [31:16]
     - Screen y, unsigned 12.4 fixed point

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Replay beat (96 bits)
   * - [63:0]
     - Primitive mask, bit t for triangle t
   * - [71:64]
     - Bin, row*16 + column
   * - [95:72]
     - Meshlet ID

Arithmetic
==========

The cull pipeline's arithmetic is defined bit-exactly in this section, and
the reference model implements the same definitions. Values are binary32 bit
patterns.

Conventions
-----------

An FP32 input whose exponent field is 0 is taken as zero with its sign, so
subnormal inputs are flushed. Every NaN result is 0x7FC00000. Comparisons are
exact on the values, +0 equals -0, and a comparison with a NaN operand is
false.

For an exact nonzero rational x with sign s, round24(x) rounds the magnitude
to 24 significant bits, nearest-even, with an unbounded exponent. A rounded
magnitude below 2^-126 then gives zero with sign s, and one of 2^128 or more
gives infinity with sign s. The range check comes after the rounding, so a
value that rounds up to 2^-126 is kept.

Add, multiply and reciprocal
----------------------------

The adders form the depths z - r and z + r and the view vector centre -
camera. Each computes a + b with binary32 semantics on flushed inputs,
giving round24 of the exact sum. An exact zero
sum is +0, except that (-0) + (-0) is -0. A NaN input or inf + (-inf) gives
NaN. a - b is a + (-b).

A product is round24 of the exact product. A zero result takes the exclusive
OR of the signs, 0 x inf is NaN, and an infinite factor with a nonzero one
gives infinity.

The two reciprocal units compute round24(1/d) of the two depths. 1/(+0) is
+inf, 1/(-0) is -inf, 1/(+inf) is +0, 1/(-inf) is -0, and NaN gives NaN.

Dot-product lane
----------------

The lane computes a0*b0 + a1*b1 + a2*b2 + c with a single rounding. A term
is one of the three products or the addend c.

1. Special values. A NaN operand, a product of an infinity and a zero, or
   infinite terms of opposite signs give NaN. Otherwise an infinite term
   gives infinity of its sign. A product of finite operands is not an
   infinite term, and its overflow is handled in step 5.
2. Terms. A nonzero operand has the significand M, the 24-bit integer with
   the hidden bit, and the exponent E = field - 150, so its value is
   M*2^E. A product term has T = Ma*Mb and X = Ea + Eb, and the addend has
   T = Mc and X = Ec. Zero terms are dropped, and with no term left the
   result is +0.
3. Alignment. Each term has top = X + bitlen(T), and base = max(top) - 50
   sets a 50-bit window. A term is aligned as A = floor(T * 2^(X - base)),
   which truncates the bits that fall below the window. ``sticky`` is the OR
   over all terms of their truncated bits. S is the sum of the A with their
   signs, an exact integer.
4. Rounding. S = 0 gives +0. Otherwise R = abs(S) and n = bitlen(R). For
   n <= 24 the value is R*2^base and ``sticky`` is ignored. For n > 24, let
   shift = n - 24, kept = R >> shift, rem = R mod 2^shift and
   half = 2^(shift-1). kept is incremented when rem > half, or when
   rem = half and either ``sticky`` is set or kept is odd, and a carry to
   2^24 renormalises. The value is kept*2^(base+shift).
5. Range. The value takes the sign of S, and the range rule of round24
   applies.

Note that ``sticky`` breaks a tie upward in magnitude whatever the signs of
the truncated terms. The lane therefore differs from an IEEE fused operation
when terms lie more than 50 bits apart, and the model follows this
definition.

Plane test
----------

For plane i (0 to 5) the distance is d_i = lane(nx_i, cx, ny_i, cy, nz_i, cz,
w_i). The record is culled when d_i < -r for any plane. A NaN distance does not
cull.

Cone test
---------

The adders form v = centre - camera. The lane computes
L = lane(ax, vx, ay, vy, az, vz, -r) and Q = lane(vx, vx, vy, vy, vz, vz, +0),
with a = axis/128. The test is skipped when the cutoff code is -128 or when L
or Q is infinite or NaN. Otherwise, with cut = cutoff/128 and exact real
products without rounding, the record is culled when

- cutoff >= 0, L >= 0 and L*L >= cut*cut*Q, or
- cutoff < 0, and either L >= 0 or L*L <= cut*cut*Q.

L >= 0 means that the sign bit of L is clear. This is the squared form of the
normal-cone test L >= cut*sqrt(Q) and needs no square root. In hardware the
compare is 2^14*L*L against cutoff*cutoff*Q.

A cutoff code of -128 stands for a cone that spans every direction. Without
the exception the squared form would cull a sphere of zero radius wherever it
lies, because L*L <= Q for any axis of length one or less.

Radius
------

A record whose radius is NaN, or negative and nonzero after flush, is culled
and sets error flag 1. A radius of -0 is zero.

Screen rectangle
----------------

The rectangle is formed per axis. The steps for x follow, and y uses sy, cy,
oy, Ny and Ry in the same way with the same depths.

1. Depths. dn = z - r and df = z + r. Unless dn > near (an exact compare,
   false when either is NaN), the record covers the whole grid, so a NaN
   near distance also gives the whole grid.
2. Operands. rn = 1/dn and rf = 1/df from the reciprocal units, Rx = sx*r
   from a multiply, and Nx = lane(sx, cx, 0, 0, 0, 0, 0) from projection slot
   0.
3. Depth choice. The right edge uses rn when Nx >= -Rx and rf otherwise. The
   left edge uses rn when Nx <= Rx and rf otherwise.
4. Terms. C = Nx*rsel and D = Rx*rsel, each rounded as a product, with rsel
   the reciprocal that the edge chose.
5. Special values. If rn, rf, Rx, Nx or a term used by either edge is
   infinite or NaN, in either axis, the record covers the whole grid.
6. Saturation. If abs(C) >= 2^20 or abs(D) >= 2^20 for an edge, that edge
   saturates outward, the right edge to pixel 16B - 1 and the left edge to
   pixel 0.
7. Fixed point. Otherwise C and D are converted to fixed point with 8
   fraction bits, each rounded down (toward minus infinity), and
   E_right = C + D and E_left = C - D are formed exactly.
8. Pixel edges. pR = floor(E_right) + 1 + ox and pL = floor(E_left) - 1 + ox,
   as integers.
9. Off-grid rule. If pR < 0 or pL > 16B - 1 in either axis, the record is
   culled, because it covers no bin.
10. Bins. pL and pR are clamped to [0, 16B - 1], and x0 = floor(pL/B) and
    x1 = floor(pR/B) by a four-step restoring division, which is exact for
    every B from 64 to 256.

B is the bin size that the division stage holds when the record passes it.
A record that covers the whole grid has x0 = y0 = 0 and x1 = y1 = 15, and the
off-grid rule does not apply to it. With positive scales and a near distance
that is not negative, x0 <= x1 and y0 <= y1. The projection packet is not
checked, and a rectangle with x0 > x1 or y0 > y1, which other values can
give, sets no bin and takes no rectangle queue entry.

A record survives when neither its radius, nor a plane, nor the cone test,
nor the off-grid rule culls it.

Why the rectangle is conservative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a point p of the sphere. Its depth pz lies between dn and df, and it is
positive, because dn is above a near distance that is not negative. Its
screen offset is sx*px/pz with px <= cx + r. When cx + r >= 0,
px/pz <= (cx + r)/pz <= (cx + r)/dn. When cx + r < 0, px/pz <= (cx + r)/pz
<= (cx + r)/df. The right edge sx*(cx + r)/d thus bounds every point when d
is the near depth for a numerator that is not negative and the far depth
otherwise, and the left edge follows with the signs reversed. A single
division by z - r fails for spheres off the axis. With scale 960, screen
centre 960 and bin size 128, the sphere at (4, 0, 10) with radius 1 reaches
pixel 1243.9 in column 9, while the edge (4 - 1)*960/9 + 960 = 1280 starts
at column 10.

Rounding is monotone and symmetric, so the comparison Nx >= -Rx fails only
for a negative exact numerator. Where it passes with a negative exact
numerator, Nx equals -Rx, C + D rounds to zero and the bound still holds.
Each of C and D carries four roundings (the numerator, the depth, its
reciprocal and the product), a relative error of at most about 4*2^-24, which
is at most 0.25 pixel below 2^20. The two conversions to fixed point lose
less than 1/128 pixel together, so the computed edge lies within 0.51 pixel
of the exact one, and the pixel added outward on each side covers that. The
argument assumes that no intermediate value is flushed to zero, which only
happens with depths or products far outside the range of view-space
coordinates.

Near depth
~~~~~~~~~~

When dn is not above the near distance, the sphere reaches the near plane or
lies across the camera plane, and the division would invert or overflow the
rectangle. A centre at z = 0.5 with radius 1 gives dn = -0.5, and its
reciprocal turns the rectangle inside out. Such a sphere covers the whole
grid and survives unless a plane or the cone test culls it. The same holds
when a term is infinite or NaN, as at z - r = 0.

Cull schedule
=============

Cycle k of an item is the clock period that follows rising edge h + k, where
h is the edge at which its transfer completed. In cycle 0 the item is in the
input register. The lane issues one operation a cycle in ten slots, numbered
0 to 9 in issue order, and registers each result seven cycles after issue. It
does not stall.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - 0
     - Item in the input register
   * - 1
     - Fields unpacked, flushed and registered at the issue interface. The
       adders start the depths dn and df
   * - 2, 3
     - Issue slots 0 and 1, projection numerators Nx and Ny
   * - 4 to 9
     - Issue slots 2 to 7, planes 0 to 5
   * - 10, 11
     - Issue slots 8 and 9, cone terms L and Q
   * - 9 to 18
     - Lane results registered, Nx and Ny in cycles 9 and 10, L and Q in
       cycles 17 and 18
   * - 11 to 16
     - Plane compares
   * - 3 to 21
     - Reciprocals, radius terms, depth choice, edge terms, edges, cone
       compare, on the shared units below
   * - 21
     - Decision formed from the plane, cone, radius and off-grid results
   * - 22
     - Bin decision registered (``u_cull`` output)
   * - 23
     - Survivor beat on the survivor port when no earlier beat waits

The projection slots issue first because the rectangle needs an add, two
multiplies, a fixed-point add, the clamp and a four-step division after the
numerators. That work does not fit between cycle 18 and cycle 22, where the
numerators would land if they issued last. Tokens travel the same schedule
without lane work. Every accepted record and token reaches its decision in
cycle 22, culled or not, two cycles inside the limit of 24, and an RTL
assertion checks this for every item.

The lane is pipelined in seven stages behind its issue registers. The
operands are Booth-encoded as they enter the issue registers, and for a slot
issued in cycle c the stages register their results as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Registered in
     - Lane stage
   * - c
     - Operands and Booth digits
   * - c + 1
     - Partial products, through every carry-save level
   * - c + 2
     - 48-bit product adds, alignment distances decoded into one-hot selects
       and sticky masks
   * - c + 3
     - Alignment into the 50-bit window
   * - c + 4
     - Add and absolute value
   * - c + 5
     - Normalization
   * - c + 6
     - Rounding
   * - c + 7
     - Packing and special values, the lane result

Besides the lane, the cull pipeline has two FP adders, two FP multipliers,
two reciprocal units, the edge pipeline of the rectangle and the cone
compare. Records can follow each other every ten cycles, so each of these
units does its work for one record within a span shorter than ten cycles
(cycles 8 to 17 for the first multiplier and 9 to 18 for the second), and
two records never meet on it. The depth choice for x is made in cycle 11 and
for y in cycle 12, as the radius terms leave the multipliers.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Unit
     - Cycles
     - Work
   * - Adders
     - 1 to 3
     - dn and df issued in cycle 1, the view vector in cycles 2 (x, y) and
       3 (z)
   * - Reciprocal units
     - 3 to 12
     - Radix-8 restoring division, three quotient bits a cycle. The depths
       are taken in cycle 3 and the correctly rounded reciprocals are ready
       in cycle 12
   * - Multipliers
     - 8, 9
     - Radius terms Rx (first multiplier) and Ry (second)
   * - Multipliers
     - 12 to 15
     - Edge terms C (first) and D (second), one edge a cycle: x right, x
       left, y right, y left
   * - Multipliers
     - 17, 18
     - Cone squares L*L (first) and cutoff*cutoff*Q (second), as exact
       48-bit significand products
   * - Edge pipeline
     - 15 to 18
     - Takes one edge a cycle for fixed point, screen centre, off-grid
       rule, clamp and division by the bin size
   * - Cone compare
     - 20
     - Squared cone test on the two products

Admission and configuration
===========================

``record_ready`` is a flop that predicts admission one cycle ahead. It is
low in the cycle after every transfer on the record stream and does not
depend on the packet's type. After a record or token is accepted at edge h,
the next packet of any type can be accepted at edge h + 10 at the earliest.
Configuration packets, dropped packets and clears take no issue window of
their own. With records offered in every cycle and nothing else holding them
back, records are accepted every ten cycles.

A packet is admitted only when

- the batch is open, that is fewer than 32 slots are assigned, no closing
  token has been accepted and left unresolved, no replay runs and the
  overflow buffer is empty,
- the survivor output queue (four entries, the beat on the port among them)
  and the rectangle queue (four entries) have room for one more entry, for
  every record in flight and for an overflow entry that enters the queue in
  the same cycle, and
- no configuration packet waits in the input register.

A record or token is in flight from its acceptance through its decision in
cycle 22. The ten-cycle window and the batch state allow at most two records
in flight behind the survivor that fills a batch. They are decided normally,
and survivors among them go to the overflow buffer (section Batches_).

A plane, camera or projection packet is admitted like any other packet. It
waits in the input register until no record or token is in flight, is then
written to the configuration registers, and ``record_ready`` can rise again
after that. Records accepted before it use the old values throughout and
records after it the new ones. The configuration outputs of the unpacker are
stable while anything is in flight.

A packet of unknown type, a plane packet with index 6 or 7 and a bin-size
packet outside 64 to 256 are dropped at once and set error flag 0.

A clear is admitted like any other packet. It stays in the
input register for one cycle, as a dropped packet does, and acts on the
error flags as it leaves (section `Error flags`_). It is never in flight, so
the next packet can be accepted at the second edge after it at the
earliest. A clear offered while a replay runs or while a closed batch waits
for its replay is held at the port, because the batch is not open, and is
accepted at the first admission after it.

Flush and valid bin-size packets become tokens. A token takes an issue window
and travels the schedule to cycle 22. A bin-size token writes the division
stage's bin size as it passes that stage, so the records ahead of it are
divided with the old size. Either token closes the batch when it reaches the
binner in cycle 22, behind every record accepted before it. A token is
resolved when the batch it closed has finished its replay or has closed
empty.

Batches
=======

A batch holds up to 32 survivors. Slots are assigned in decision order from
0. The batch closes at its 32nd survivor or when a token reaches the binner.
Its bin size is the one its first survivor was divided with, which each
decision carries, and the binner and the payload writer use that size for
the whole batch.

The replay starts when the batch is closed, no record or token is in flight,
the rectangle queue is empty with the last bitmask write done, and every
slot's payload is complete. The cycle in which it starts is not fixed. The
binner also waits while a packet is in the input register, so a
configuration packet taken before the 32nd decision and applied in the first
cycle in which these conditions hold delays the start by one cycle. The
replay reads no configuration register and the packet reads nothing that the
replay writes, so both orders give the same beats. A clear cannot delay the
start. It is accepted only while the batch is open and leaves the input
register at the edge after its transfer. That edge comes before a closing
token reaches the binner, and before the last slot of a full batch can have
its payload complete. When the replay ends, the
occupancy flops and the slot states are cleared and the batch opens again,
unless a token has already closed it. A batch closed by a token before its
first survivor is empty. It closes without a replay and opens again at once.

A record still in flight when its batch fills is decided normally. If it
survives while 32 slots are assigned, its decision and its survivor beat go
to a two-entry overflow buffer. When the replay ends, the overflow entries
become slots 0 and 1 of the next batch, in decision order. Their descriptors
are written at the last edge of the replay, so both slots wait for payload
from then on. Their survivor beats and rectangles then enter the queues one
a cycle as room allows, and the batch opens once both have. An entry that
enters a queue in this way is in neither the queue's free count nor the
records in flight of that cycle, so admission, which is decided a cycle
ahead, counts it as well.
A token that reaches the binner while the batch is full closes this next
batch instead, which then holds the overflow entries or nothing.

Admission looks at the batch state and queue room and reserves no slots for
records in flight. A reservation would let each culled record hold the last
free slot until its decision, and with 31 slots taken a run of culled
records would enter only every 23 cycles.

Binner
======

At a survivor's decision the binner assigns the next slot and writes the
slot's descriptor. The survivor beat enters the survivor output queue in the
next cycle on a path of its own, and only the rectangle waits, in the
rectangle queue. Beats leave in decision order.

The descriptors are flops, one set for each of the 32 slots. The rectangle
is not part of a descriptor, because it travels in the rectangle queue.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Descriptor field
     - Bits
     - Content
   * - Meshlet ID
     - 24
     - From the record
   * - Triangle count T
     - 7
     - 1 to 64
   * - Vertex count V
     - 7
     - 1 to 64
   * - Allocated
     - 1
     - Slot assigned in this batch
   * - Complete
     - 1
     - Last vertex beat of the slot's payload taken

The binner sets the slot's bit in every bin of the rectangle in raster
order, rows y0 to y1 and within a row columns x0 to x1. A bin whose occupancy
flop is clear is written with only the slot's bit in one cycle, and its
occupancy flop is set. Otherwise the word is read and written back with the
slot's bit added, in two cycles. Bins are handled one at a time, so
consecutive survivors on one bin both keep their bits. The bitmask memory is
never cleared, because the occupancy flops say which words belong to the
batch.

A survivor covering four bins takes at most eight cycles, within the issue
window. Larger rectangles, up to 512 cycles for the whole grid, fill the
rectangle queue and hold admission back.

Payload writer
==============

Beats enter a single input register, and the writer decodes each beat in
the cycle after its transfer. It takes one beat every cycle and never
stalls. ``payload_ready`` is registered and follows the replay state
exactly. It is low in reset and in every cycle of a replay, and high
otherwise. A beat taken at the edge at which a replay starts is still
decoded. No slot waits during a replay, so it is read as a header, sets
error flag 2 and is dropped.

A beat is decoded as a header when no meshlet's payload is in progress. If
the slot it names is waiting for payload, the writer takes the next
ceil(T/4) triangle beats and ceil(V/4) vertex beats for that slot. A slot
waits for payload from its assignment until its last vertex beat, and is
then complete. A header naming a slot that is free, complete or not yet
assigned sets error flag 2 and is dropped, and the next beat is decoded as a
header again.

Triangle t of slot s is written to bank t mod 8 at address 8s + floor(t/8)
as {7'b0, valid, i2, i1, i0}, so one triangle beat writes four different
banks. A triangle with an index at or above V is stored with valid clear and
sets error flag 3.

Vertex v of slot s becomes the bin coordinates
bx = min(floor(floor(x/16)/B), 15) and by = min(floor(floor(y/16)/B), 15),
where x and y are the 12.4 fields and B is the batch's bin size. The byte
{by, bx} goes to bits [8(v mod 32)+7 : 8(v mod 32)] of vertex-memory word
2s + floor(v/32). A word is written when its 32 bytes are filled or at the
meshlet's last vertex. The bytes past the last vertex are left undefined,
which is safe because no valid triangle refers to them.

Replay expander
===============

The replay walks the bins in ascending index (row*16 + column) and skips
bins whose occupancy flop is clear with a pipelined priority search. Within a
bin it takes the slots whose bits are set in the bin's bitmask word, in
ascending slot order. For each meshlet-bin pair it loads the slot's 64 bin
coordinates, words 2s and 2s + 1, into the vertex register file. In test
cycle k, from 0 to 64/``TESTERS`` - 1, tester i tests triangle
t = k*``TESTERS`` + i, reading bank t mod 8 at address 8s + floor(t/8). With
four testers, tester i thus serves banks i and i + 4 on alternate cycles.

Triangle t passes when t < T, its valid bit is set, and the bounding box of
its three vertices' (bx, by) contains the bin's column and row. Bit t of the
mask is set for each passing triangle. A pair with a zero mask sends no beat.

A pair takes 64/``TESTERS`` cycles whatever T is, 16 cycles with four
testers. The next pair's coordinates load while the current pair is tested,
the first word into a staging half and the second straight into the active
file on the last test cycle. With ``replay_ready`` high the replay therefore
handles one pair every 64/``TESTERS`` cycles, across bin changes too. The
priority search and the bitmask read take about five cycles for each
occupied bin, well within the 16 cycles of a pair. The replay ends when its
last pair has been tested.

Each test step passes through five pipeline stages. Bank outputs are
registered before the testers, because the SRAM read, the register-file
select and the box test together take about 800 ps at SS (an estimate that
rests on the typical-only SRAM views).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - Issue
     - Bank addresses and chip enables of the step
   * - Read
     - Bank data registered, triangles at or above T disabled
   * - Select
     - Register-file read of each tester's three vertices
   * - Test
     - Box test, result registered
   * - Mask
     - Results shifted into the pair's mask, and the beat formed after the
       last step

Back-pressure from ``replay_ready`` stops the testers only at pair
boundaries. A pair starts only with a beat credit, and the two credits cover
the pairs in flight and both entries of the replay output buffer. A credit
returns when a beat leaves the port or a pair ends with a zero mask, so a
pair that has started always finds room for its beat.

Error flags
===========

The flags are sticky. A reset clears them all, and a clear packet clears
the ones that its mask names. A flag is raised at the edge
after the transfer of the packet or beat that causes it, h + 1 for a record
packet taken at edge h and P + 1 for a payload beat taken at edge P.

.. list-table::
   :header-rows: 1
   :widths: 8 44 20 14 14

   * - Bit
     - Cause
     - Effect
     - Set in
     - Raised at
   * - 0
     - Unknown packet type, plane index 6 or 7, or bin size outside 64 to
       256
     - Packet dropped
     - ``u_unpacker``
     - h + 1
   * - 1
     - Radius NaN, or negative and nonzero
     - Record culled
     - ``u_unpacker``
     - h + 1
   * - 2
     - Payload header for a slot that is not waiting for payload
     - Beat dropped
     - ``u_payload``
     - P + 1
   * - 3
     - Triangle index at or above the vertex count
     - Triangle stored invalid
     - ``u_payload``
     - P + 1

Clear
-----

A clear transferred at edge T acts at edge T + 1. Every flag whose mask bit
is 1 reads 0 after T + 1 unless its cause raises it at T + 1, and the other
flags keep their values. A flag raised at the edge at which the clear acts
stays set, so no error is lost. The clear raises no flag, and it changes no
configuration register, batch state or memory.

Flags 0 and 1 follow stream order. Record transfers are at least two edges
apart, so a packet taken before the clear was taken at T - 2 or earlier and
has raised its flag by T - 1, and the clear removes it. A packet taken after
the clear is taken at T + 2 or later and raises its flag at T + 3 or later,
so the flag stays. This holds for a bad record still in flight when the
clear acts, because flag 1 is raised at the first edge of the record and not
at its decision. Flags 2 and 3 come from the payload stream, which has no
order against the record stream, so the acting edge decides them.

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

After a reset the first clear can be taken at r0+4, the edge after
``record_ready`` first rises, and it acts at r0+5 (section Reset_). No flag
can be raised before r0+5, so that clear changes nothing. ``scan_en`` must
be low in functional operation. With ``scan_en`` high the flag flops shift
scan data and a clear has no defined effect.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 17 11 27 12 13

   * - Instance
     - Macro (um)
     - Words
     - Contents and address
     - Written by
     - Read by
   * - ``u_bitmask_ram``
     - ``fakeram7_256x32`` (8.36 x 42.0)
     - 256 x 32
     - Word per bin, bit per slot
     - Binner
     - Replay walk
   * - ``g_bank[0..7].u_bank_ram``
     - ``fakeram7_256x32`` (8.36 x 42.0)
     - 256 x 32
     - Bank b holds triangles with t mod 8 = b, word 8s + floor(t/8)
     - Payload writer
     - Testers
   * - ``u_vertex_ram``
     - ``fakeram7_64x256`` (33.25 x 46.8)
     - 64 x 256
     - Words 2s and 2s + 1, a byte per vertex
     - Payload writer
     - Replay loader

Each macro sits behind a wrapper (``mlb_sram_256x32``, ``mlb_sram_64x256``)
whose macro instance is ``u_macro``. Read data appears on ``rd_out`` after
the edge that samples ``ce_in`` high, a read comes before a write on the same
address, and ``rd_out`` is undefined after a cycle with ``ce_in`` low. The
wrappers hold ``ce_in`` low while ``scan_en`` is high. Outside a replay the
binner drives the bitmask memory and the payload writer writes the banks and
the vertex memory. During a replay the replay expander reads all three. The
multiplexers sit in ``meshlet_binner`` and are selected by the binner's
``replay_active``, and because the phases do not overlap, no read meets a
write on one address. The kit ships only a stub for the 64x256, so
simulation uses behavioural models of both macros with plain writes. Read
data arrives 218 ps after the clock, and setup and hold are 50 ps at every
corner. These figures are estimates, because the kit's SRAM views are
typical-only.

Clock gating and scan
=====================

Clock gates are instantiated in the RTL through ``clock_gate``, a wrapper
around ``ICGx1_ASAP7_75t_L`` (instance ``u_icg``), one gate for each register
group with a common enable: configuration registers, descriptors, vertex
file halves, occupancy, lane stages, input registers and output buffers.
``scan_en`` drives the test enable of every gate.

Every flop becomes a scan flop after the floorplan, and the chains are
stitched by placement after global placement. Once the clock tree is built
they are stitched again by clock leaf, whole leaves to a chain, so that most
links join two flops of one leaf and need no hold buffer. Each chain starts
behind a port buffer. ``scan_in`` and ``scan_out``
are declared in the RTL, with ``scan_out`` tied low there. The number of
chains is K = ceil(flops/450), fixed at the first synthesis. Chains may hold
500 flops, and the reserve of 50 a chain takes the register clones that the
fanout stage adds after placement. Shift runs at 100 MHz in mode ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Flops at the first synthesis
     - 9,002
   * - Scan chains K (``SCAN_CHAINS``)
     - 21 = ceil(9,002/450)
   * - Flops in the longest chain after stitching
     - At most 500

Size
====

Before synthesis the block was estimated at about 48,500 cells and 9,500
flops with eight testers. The first synthesis (Yosys, flat, mapped to the
ASAP7 SS libraries) gave the counts below, which the run record First
synthesis in runs/ holds. Four testers come nearer the planned 50,000 cells,
so ``TESTERS`` is 4.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``TESTERS``
     - Cells
     - Flops
   * - 8
     - 65,910
     - 9,176
   * - 4
     - 59,947
     - 9,002

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Estimate
   * - Flops (lane stages, configuration, descriptors, register file,
       port buffers)
     - about 9,500
   * - Lane, subtractors, reciprocal, cone compare, rectangle
     - about 17,000 cells
   * - Testers and register-file read multiplexers at ``TESTERS`` = 8
     - about 12,000 cells
   * - Binner, payload writer, replay control, port buffers, packet decode
     - about 9,000 cells
   * - Clock gates, reset copies, ties
     - about 1,000 cells
   * - Total
     - about 48,500 cells

The unit figures of the first synthesis come from syntheses of each unit
alone, so they do not add up exactly to the block's count. The cull pipeline
is about twice its estimate of 17,000 cells and accounts for most of the
difference.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells at the first synthesis
   * - Cull pipeline
     - about 35,800
   * - Dot-product lane, in the cull pipeline
     - about 14,000
   * - Two FP multipliers, in the cull pipeline
     - about 7,800
   * - Two reciprocal units, in the cull pipeline
     - about 6,200
   * - Two FP adders, in the cull pipeline
     - about 4,300
   * - Replay expander, ``TESTERS`` = 4
     - about 7,400
   * - Record unpacker
     - about 3,200
   * - Binner with descriptors
     - about 7,900
   * - Payload writer
     - about 4,200

Floorplan
=========

Core size
---------

The core is sized to 53% utilization counting the standard cells with every
flop at the size of its scan flop, the tap cells and the macros, with an
aspect of 1.2:1 (width to height). Scan insertion replaces every flop before
placement, so a flop is counted as ``SDFHx1_ASAP7_75t_L`` (1.35 x 0.27 um,
0.3645 um2) rather than the synthesized ``DFFHQNx1_ASAP7_75t_L`` (1.08 x
0.27 um, 0.2916 um2). For the 9,002 flops of the first synthesis the swap
adds 656 um2, which a core sized on the synthesized netlist would miss, and
placement would start near 56%. The floorplan script applies this rule to the
synthesized netlist. The table below applies it to the estimate made before
synthesis (section Size_).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Area
     - um2
   * - Standard cells, flops as ``SDFHx1``
     - 8,000
   * - Tap and end cells (``TAPCELL_ASAP7_75t_L``, about 6,000)
     - 175
   * - Nine 256x32 macros (351.1 each) and one 64x256 (1,556.1)
     - 4,716
   * - Placed area
     - 12,891
   * - Core at 53%
     - 24,323

At 1.2:1 the core is sqrt(1.2 x 24,323) = 170.8 um wide and 142.4 um high.
Rounded up to whole sites and rows it is 170.86 x 142.56 um (528 rows of
0.27 um), at 52.9%. The outline is fixed at RTL freeze and does not grow
after it, and the macro places below scale with it.

The RTL was frozen at commit 90a27bc. Its netlist (66,042 cells, 9,028
flops) sized by this rule gave the outline below, which the floorplan script
now takes as fixed. A later netlist that no longer fits it at 53% fails the
floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core (546 rows)
     - 176.904
     - 147.420
     - 26,079
   * - Die (1.08 um margin)
     - 179.064
     - 149.580
     - 26,784

Two RTL changes were made after the freeze for release 1.0. Neither changes
what is seen at a port or written to a memory.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Reason
     - Change
     - Effect
   * - Synthesis of run 13 kept 201 flops whose D input is tied to a
       constant (``9313 2.72E+03 DFFHQNx1_ASAP7_75t_L`` in the synthesis
       statistics), because ``opt -keepdc`` does not remove them.
     - Registers hold only the bits that can change: triangle bank words
       bits 24 to 0 (bits 31 to 25 are tied low at the macro), survivor
       beats bits 28 to 0, cone axis codes as sign, exponent and six
       fraction bits, cutoff squares without bit 1, their FP32 values
       without the sign and fraction bits 8 to 0, adder guard bits and
       carry bit 0, and booth rows without the bits that no digit can set.
     - The resynthesized netlist has 65,592 cells and 9,107 flops, none with
       a constant input, against 66,941 cells and 9,313 flops.
   * - The RTL assertions were armed by a 4-bit register that a random start
       state leaves at all ones in 1 of 16 starts, and that fills within 4
       cycles when the first reset comes late.
     - The assertions are armed only after a reset has been sampled at the
       unit for three edges in a row, longer than the two reset flops ahead
       of it can hold a random low value. The flags start at zero in
       simulation.
     - No cell, because synthesis reads no assertion.

``make row-masks`` proves with Yosys ``sat`` that every booth-row bit left out
by ``ROW_HELD`` in ``mlb_fp_mul`` and by ``PAIR_HELD`` in ``mlb_fp_lane`` equals,
for every input, the constant that the register stage puts in its place.

A third RTL change came after the release 1.0 sign-off and was released as
1.1: the clear packet. In release 1.0 a driver that sees a flag can clear it
only by resetting the block, which loses the batch in flight. Only the
next-state logic of four registers changes (``error_packet`` and
``error_radius`` in ``u_unpacker``, ``error_header`` and ``error_index`` in
``u_payload``), and no register, port or pin is added. The change adds one
path, a one-cycle path from the unpacker's input register across the die to
the payload writer's flag flops, which carries the mask bits of the payload
flags. Release 1.1 was laid out as a functional ECO on the release 1.0
database, so its ports, pins, outline and clock tree are those of release
1.0. The Design review keeps the review of the change in rows E1 to E5 and
C1 to C5. Rows E3 to E5, C3 and C5 concern the function and hold for the
block as it is. The others concern the ECO flow of release 1.1, which later
releases do not use, because they are laid out from this RTL.

Placement
---------

The record unpacker, the configuration registers and the cull lane fill the
north-west, with the binner and the descriptor file below them. The payload
writer sits at the centre of the north edge, with its input flops within
15 um of the payload pins. The replay expander, its register file and
testers fill the centre and east, with the replay output registers at the
north end of the east edge. Signals route on M1 to M7, and no pin lies above
M7.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 42

   * - Edge
     - Ports
     - Pins
     - Place
   * - West
     - ``record_*``, ``survivor_*``, ``clk``, ``rst_n``, ``error_flags``,
       ``scan_*``
     - 299 + 2K (341 at K = 21)
     - Record pins at the north end beside the unpacker, survivor pins below
       them beside the binner, ``clk`` and ``rst_n`` at the centre,
       ``error_flags`` and the scan pins at the south end
   * - North
     - ``payload_*``
     - 130
     - Centred over the payload writer
   * - East
     - ``replay_*``
     - 98
     - North end, beside the replay output registers
   * - South
     - none
     - 0
     - Holds the macros

The macros stand on the south edge, all upright (R0 or MY), with their pin
edges facing logic. Both macros have every pin on their west side in R0.
Coordinates are in um from the south-west corner of the core.

.. list-table::
   :header-rows: 1
   :widths: 22 28 14 36

   * - Macro
     - Place (approximate)
     - Orientation
     - Pin edge faces
   * - ``u_bitmask_ram``
     - x 40 to 48, y 0 to 42
     - R0
     - West, the binner
   * - ``u_vertex_ram``
     - x 70 to 103, y 0 to 47
     - MY
     - East, a 12 um channel holding the staging half of the register file
   * - ``g_bank[0..7].u_bank_ram``
     - Two rows of four against the east edge, x 123 to 170.9, y 0 to 86
     - MY in the west macro of each pair, R0 in the east one
     - Each pair faces across a 7 um channel, and pinless sides abut

The vertex memory's 521 signal pins lie on one 46.8 um edge at every M4
track, which is why its channel is wide. The channels leave room for hold
buffers on every macro input. The vertex register file and the testers sit
north of the vertex memory and west of the bank array, at about x 70 to 120
and y 47 to 100. Their 24 register-file reads make this the congestion hot
spot, and the first placement is judged on its congestion map before
anything else moves.

Power grid
----------

M1 and M2 rails follow the rows. M5 and M6 carry straps across the core, and
M8 and M9 carry straps connected down through M7. The M9 straps are the
block's supply pins, and M8 and M9 carry no signals. Over each SRAM a macro
grid on M5 connects the macro's M4 power pins.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Layer
     - Width (um)
     - Pitch (um)
     - Direction
     - Connects
   * - M1, M2
     - 0.018
     - 0.54
     - rows
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - vertical
     - M2 rails, M6
   * - M6
     - 0.288
     - 5.4
     - horizontal
     - M5, M7
   * - M7
     - 0.544
     - 10.8
     - vertical
     - M6, M8
   * - M8, M9
     - 2.0
     - 7.2
     - horizontal, vertical
     - M7, the bumps
   * - M5 over SRAMs
     - 0.12
     - 2.7
     - vertical
     - the macro's M4 pins, M6

Static IR drop is at most 3% of the supply on each rail. Sign-off analyses it
at the typical corner (0.7 V, so 21 mV) with the activity of the workload run
and 1.5 mW added for each 256x32 macro and 3 mW for the 64x256, 16.5 mW for
the ten. The macros draw most of the block's current, and eight of them stand
in the bank array, so the drop is set by the M8 and M9 straps that carry it to
the bumps. Those straps are at the deck's widest (2 um) and 7.2 um apart for
each pair. With the run-12 grid of 1.6 um straps 21.6 um apart, VSS dropped
12.9% there.

The chip's bump plan is not known yet. Sign-off assumes 16 um pads, 43.2 um
apart across and 50 um up for each rail and staggered between the rails, each
feeding the M9 straps of its net under it at points 2 um apart.
``make power-sources`` prints that list from the grid for the sign-off
configuration.

Timing
======

Port budgets are counted from the mean clock arrival at the port registers.
Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Left in the block (ps)
     - After uncertainty (ps)
   * - ``record_*``, ``survivor_*``
     - 450
     - 450
     - 550
     - 520
   * - ``payload_*``
     - 650
     - 650
     - 350
     - 320
   * - ``replay_*``
     - 500
     - 500
     - 500
     - 470
   * - ``rst_n``, ``error_flags``, scan ports in ``func``
     - 500
     - 500
     - 500
     - 470
   * - Every port in ``shift``
     - 5,000
     - 5,000
     - 5,000
     - 4,970

The payload return crosses the cluster with no retiming flops, so its 650 ps
input delay leaves 350 ps of the period inside the block, and 320 ps after
the 30 ps setup uncertainty, on data and on ready alike. On the input side
the 320 ps holds the wire from the pin, the one gate allowed in front of the
flop and the flop's setup, so the payload input flops sit within 15 um of the
north pins. On the output side it holds the clock-to-output delay of the
``payload_ready`` flop and the wire to the pin, so that flop sits beside its
pin.

Inside the block the critical paths are the lane's alignment and rounding
stage and the fanout of the plane-coefficient and slot-select registers into
the multiplier rows. The lane's stages are set in the RTL (section `Cull
schedule`_), and the slot select is a registered one-hot code. The alignment
shift of stage c + 3 takes its byte and bit selects, its sticky masks and
the extra place for a window without a top bit from registers of stage
c + 2, so that no select is decoded on the shift's own path. Synthesis keeps
the registers that the RTL replicates, because it is told not to merge flops
of equal content, which also lets the comparison with the RTL pair every
register by name. The fanout rule itself is met after placement: a scripted
stage clones every cull-pipeline register that still drives more than 32
sinks, and the clones are proved by equivalence. LVT is the main flavour and SLVT stays at
or below 25% of cells.

Once the clock tree is built, gated branches, leaf buffers and single
registers are moved or resized towards the mean arrival. A change counts only
if the clock slew at the register clock pins that it touches stays under
70 ps at SS on the placement estimate, or no worse than before. The guard is
set to keep them under sign-off's 60 ps limit at TT. A change is kept only if
every register below the nets that it changes stays within 15 ps (12 ps for
a memory's move) of the target, or no further out than the furthest of them
was before. Trials are timed exactly: the clock-tree stage stops if the
arrivals that the balancing records change by change differ from a full
estimate by more than 0.01 ps. The SRAM clock buffers are moved or resized
last, towards 60 ps ahead of the register mean, which gives the memory
inputs their hold time.

Hold is repaired after the clock tree and again at global route with a 10 ps
margin. The SRAMs' views ask 50 ps of hold on every input at every corner, so
each of the vertex memory's 264 inputs needs a delay in front of its pin.
Hold repair may use the HB delay cells for that, which the dont-use list bars
elsewhere. One HB4xp67 gives about as much delay as three BUFx2, and chains of
BUFx2 crowded the write-data window of the vertex memory in run 12.

After detailed routing, an ECO stage (``6_eco``) times the routed database
at both corners with extracted parasitics, and passes it on unchanged when
slew is met and setup and hold meet the stage's margins. Otherwise it
repairs slew, then setup by sizing and threshold swaps alone, which keep the
connections of every net, and then hold with the HB delay cells and a 10 ps
margin. New and resized cells are legalized with every other cell locked.
Only the nets whose cells or connections changed lose their wires. The
router then reads the block with every other wire in place as regular
wiring and routes those nets among them, so that it judges every rule
between them and their neighbours and may move a neighbour to clear one.
Each of its passes still visits the whole block. Nets whose pins it finds
without an access point lose their wires too, and the route starts again.
The stage ends by timing the database again at both corners with a new
extraction.

The repair times the cells that it adds without their wires until they are
routed, so a delay cell put on a long net can miss setup on the extraction.
A threshold-swap stage (``6_eco_vt``) follows on that extraction: each cell
on a path below a 12 ps setup margin at SS takes the SLVT master of its
footprint, whose LEF differs only in the threshold implant layer, so that
every wire stays as routed. The stage fails unless setup then meets the
margin at SS and hold at each corner keeps the 10 ps margin or its value
before the swaps, whichever is lower.

Verification
============

The reference model, in Python, implements this specification bit-exactly,
packet format included. It writes the stimulus and expected output of each
test case into ``tests/cases``, which the self-checking testbench reads. The
testbench drives all four streams, compares every survivor beat and replay
beat in order, checks ``error_flags`` after the last transfer of a run, and
prints its figures as lines ``FIGURE name value``.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Figure
     - Measured as
     - Goal
   * - ``record_interval_cycles``
     - Mean gap in cycles between consecutive accepted meshlet records in
       the workload run, counting only gaps in which no other packet was
       accepted and no replay ran
     - at most 10.0
   * - ``cull_latency_max_cycles``, ``cull_latency_min_cycles``
     - For each survivor, the cycle in which ``survivor_valid`` first shows
       its beat, less one, from runs that hold ``survivor_ready`` high
     - max at most 24, and max equal to min (22)
   * - ``replay_pair_cycles``
     - For each replay with two or more beats and ``replay_ready`` high,
       (edge of the last beat - edge of the first beat) / (pair index of
       the last beat - pair index of the first beat), largest over the run's
       replays
     - at most 64/``testers``, 16
   * - ``testers``
     - ``TESTERS`` of the package
     - 4

The pair index counts every meshlet-bin pair of a replay from 0, those with
a zero mask included, and comes from the model. The latency figures leave
out survivors held in the overflow buffer, because their beats wait for the
replay. Those are the survivors whose records were accepted before the beat
of slot 31 of the batch ahead of them left. The RTL assertion on the
decision cycle covers them and every culled record.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Content
   * - ``+test=workload``
     - Sustained mixed workload with records offered every cycle and every
       ready high. Payload vertices are projected from points inside the
       spheres. Gives the figures and the activity for power
   * - ``+test=back_to_back``
     - Records back to back across full batches, with survivors behind a
       full batch going through the overflow buffer
   * - ``+test=tokens``
     - Flush and bin-size packets in each of the ten cycles after a
       surviving record, tokens reaching a full batch, empty batches
   * - ``+test=config_between``
     - Plane, camera and projection packets between records in flight, and
       three full batches whose 32nd survivor is followed by one culled or
       held record and a projection or camera packet, which is applied in
       the first cycle in which the replay can start
   * - ``+test=output_stall``
     - ``survivor_ready`` and ``replay_ready`` held low and toggled, the
       survivor queue full and admission held back, on the ``boundaries``
       case: records whose decision or bins change with a single rounding
       bit (plane distances at ties and after cancellation, cone compares
       at equality, rectangle edges within 1/256 pixel of a bin boundary),
       and cone compares whose two 48-bit products first differ at a chosen
       bit, for most bits and both signs of the difference. Its last section
       fills a batch that keeps its last beats in the survivor queue through
       its replay, timed against a long low phase of ``survivor_ready``, so that
       the two held survivors fill the queue as the next batch opens, with
       records offered behind them. The unpacker asserts that no packet is
       taken while either queue lacks room for one more entry and every
       record in flight
   * - ``+test=full_and_empty``
     - 31 slots taken and then a long run of culled records, full batches
       with overflow, and empty batches. The run fails unless every record
       taken while 31 slots are in use follows the one before by exactly 10
       cycles, and prints ``near_full_record_interval_max_cycles``. A full
       batch is followed by clears offered in every cycle, which the
       unpacker's assertion checks against the batch state, and a held
       slot's header is offered inside the replay that releases it
   * - ``+test=payload_order_errors``
     - Payload in random slot order, duplicate and early headers, triangle
       indices at or above the vertex count
   * - ``+test=counts``
     - Triangle and vertex counts from 1 to 64, partial last beats and
       vertex words
   * - ``+test=fp_special``
     - Zeros, subnormals, infinities, NaNs, negative radius, spheres at and
       across the near depth, cone cutoff -128, infinite scales, zero
       depths in front of a negative near distance, and spheres at negative
       world depth in front of a camera at z = -50, across each of the six
       frustum planes moved to it, inside and out
   * - ``+test=reset``, ``+stream=record,payload,survivor,replay``
     - Resets of the minimum length in mid-traffic on each stream in turn,
       with traffic offered during the first reset, from a random start
       state, with an access in the first cycle after each release
   * - ``+test=reset``, ``+stream=all,idle,all,record``
     - Resets of the minimum length with traffic on every stream, with the
       streams idle and in record traffic, with ``survivor_ready`` and
       ``replay_ready`` toggled
   * - ``+test=clear``
     - Clears placed against the cause of every flag on both streams, one
       edge before, on and after the acting edge, and a clear held through
       a replay. ``error_flags`` is checked after every edge. The model
       gives flags 0 and 1 after a clear, and the bench predicts flags 2
       and 3 from the acting edge and the case's alignment file

The model's tests check the arithmetic and the batch rules against these
definitions.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Model test
     - Case
   * - ``test_off_axis_sphere_keeps_column_nine``
     - Off-axis sphere at (4, 0, 10) keeps column 9
   * - ``test_surface_points_inside_rectangle``
     - Surface points of random spheres fall inside their rectangles
   * - ``test_sphere_containing_camera``
     - Sphere around the camera covers the whole grid
   * - ``test_sphere_touching_near_plane``
     - Near depth equal to the near distance covers the whole grid, and
       one just above it does not
   * - ``test_near_depth_exactly_zero``
     - z - r exactly 0 covers the whole grid
   * - ``test_negative_radius_culls_with_flag``
     - Negative, NaN and infinite negative radii cull with error flag 1
   * - ``test_screen_centre_on_axis``, ``test_screen_centre_left_of_axis``
     - Screen centre added to the edges after the division by depth
   * - ``test_cutoff_minus_128_keeps_zero_radius``
     - Cutoff -128 disables the cone test
   * - ``test_overflow_lands_in_next_batch``, ``test_overflow_schedule``
     - Survivors behind a full batch become the first slots of the next
   * - ``test_negative_depth_records``
     - The ``fp_special`` case holds meshlets at negative world depth that
       survive only with the sign of the centre's z in the plane distances,
       and others that survive only without it, at least four of each
   * - ``test_equal_cone_records``
     - Cone records with L*L equal to cutoff^2 * v.v cull on both signs of
       the cutoff, and the neighbours one ulp away split as the cone test
       says
   * - ``test_order_against_records``, ``test_every_mask``,
       ``test_payload_flags_under_a_clear``
     - A clear removes flags 0 and 1 in stream order, and a payload flag
       that its mask covers is left to the bench

The mutation check draws 30 mutants of the RTL, 20 of them in control
logic. In the default draw the bench catches all 30 and 17 of the 20
(``signoff run --only lock,design,bench,coverage,mutants`` on the commit that
carries this table). The three mutants below survive. None changes a port in
the cases where it acts, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Reason it survives
   * - ``~dec_token`` stuck at 1 in ``u_binner.survivor_in``
     - Equivalent. A token decision never has ``dec_survive`` set, because
       both are loaded together and ``survive`` already contains the
       inverse of the token bit, so the term is redundant
   * - ``u_reset.g_port[3].port_release_q`` stuck at 1
     - It differs only for a reset pulse of one sampled edge, which is
       below the minimum reset length of section Reset_
   * - ``u_unpacker.in_valid_q`` stuck at 0 in ``items_in_flight``
     - The replay then starts one cycle earlier when a configuration packet
       is applied in the first cycle in which the replay can start. The
       start cycle is free (section Batches_), and the replay reads no
       configuration register. The ``config_between`` run builds this case
       three times, behind a culled record and behind a held survivor. With
       the mutant each of these replays starts one cycle earlier and every
       beat and flag still matches the model

A one-line fault outside the draw, the lane's b2 operand taking the
centre's z with its select replicated 31 times so that the plane distances
read it without its sign bit, stands in the sign-off configuration as the
planted fault ``centre_z_sign``; the ``fp_special`` run fails on it at the
first survivor beat that differs from the model's.

Before the change after freeze, the default draw of the same check also
kept ``u_radius_multiplier.a_max`` stuck at 0 in ``s1_inf`` alive (29 of
30). The RTL changes moved the draw, and that mutant is no longer drawn. The term differs only for an infinite first operand and a
finite, nonzero second one, and the NaN cases keep their own detection. The
first operand is sy in cycle 9, a depth reciprocal in cycles 12 to 15 and
cutoff^2, which is finite, in cycle 18. An infinite sy makes Ny infinite or
NaN, and an infinite reciprocal is a whole-grid term itself. Both are
registered into ``whole_early_q`` in cycle 13 from the lane result and the
reciprocal registers, not from this multiplier, and the whole-grid flag
overrides every other reader of its result. The ``fp_special`` run reaches
the term with infinite scales, radii below and above one, and zero depths in
front of a negative near distance, and its beats do not change. The
mutant is taken as equivalent on that argument and those cases, not on a
proof.

In the draw before the change after freeze the check also replaced two
mutants that its proof showed equivalent (``~b_zero`` stuck at 1 in
``u_plane_compare``, whose output is not connected, and a group propagate
term of the candidate adder of ``u_near_reciprocal``). In the current draw it
sets aside 16 mutants by rule, without proof, each of which changes only a
RAM's idle pins, unused reads or the order of words, or scan mode.
