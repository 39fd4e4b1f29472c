======================
Ossa-KMB specification
======================

Ossa-KMB builds the kernel map of one layer of a submanifold sparse
convolution at a time. The voxels of a layer are inserted into hashed tables
spread over eight slices. Each slice then walks its own voxels and emits, for
every voxel, the indices of its active neighbors in the 3x3x3 kernel. The
block is implemented in ASAP7 as two levels: ``kmb_slice``, hardened once and
placed eight times, and ``kmb_top``, which holds the intake, distributor,
sequencer, crossbar, link and register port.

The ports and registers are given in the interface specification
(Ossa-KMB interface), and the pins, budgets and views that the SoC receives
in the integration notes (Ossa-KMB integration notes). This document gives
the function, the data structures, the floorplan, the clocking and the ECO
revision.

Coordinates and stride
======================

A voxel carries three 12-bit coordinates ``x``, ``y`` and ``z`` and a 4-bit
layer tag. The register ``STRIDE`` holds a 2-bit shift code for each of the
16 tags. Code 0 is stride 1, code 1 stride 2, and codes 2 and 3 stride 4. The
shift ``k`` of a layer is 0, 1 or 2.

The scaled coordinates are ``xs = x >> k``, ``ys = y >> k`` and
``zs = z >> k``. A voxel whose coordinates are not all multiples of the stride
is dropped as misaligned. Because the coordinates are scaled, every neighbor
lies at an offset of -1, 0 or +1 on each axis. A scaled coordinate is in range
when it lies between 0 and ``4095 >> k``. A neighbor with any coordinate out
of range is absent, and its lookup returns 0xFFFF without touching a table.

The Morton code of a voxel interleaves its scaled coordinates, with ``x`` in
the lowest position: bit ``3i`` is ``xs[i]``, bit ``3i+1`` is ``ys[i]`` and
bit ``3i+2`` is ``zs[i]``, for a 36-bit code.

Data structures
===============

Objects
-------

======================  ===========================  ==========================================
object                  size in scaled voxels        storage
======================  ===========================  ==========================================
row                     2x2x2, 8 indices of 16 bits  one 128-bit word of one brick-store bank
brick                   4x4x4, 8 rows                two words in each of the four banks
coarse block            8x8x8, 2x2x2 bricks          one table entry
======================  ===========================  ==========================================

The fields of a scaled coordinate are named as follows, for each axis
``a`` in ``x``, ``y`` and ``z``.

=======================  ===================  =====================================
field                    bits                 meaning
=======================  ===================  =====================================
``ca``                   ``as[11:3]``         coarse coordinate, 9 bits
``ba``                   ``as[2]``            brick within the coarse block
``ra``                   ``as[1]``            row within the brick
``sa``                   ``as[0]``            slot within the row
=======================  ===================  =====================================

The key of a coarse block is ``{cz, cy, cx}`` (27 bits). The brick bit is
``b = {bz, by, bx}``, the row position ``{rz, ry, rx}`` and the slot
``{sz, sy, sx}``. Slot ``s`` of a row occupies bits ``16s+15:16s`` of its
word. Index 0xFFFF marks an empty slot.

Table entry
-----------

A table entry is one 64-bit word of a table way.

========  ======  ==================================================
bits      field   meaning
========  ======  ==================================================
26:0      key     coarse key
27        valid   the entry holds a block
35:28     mask    bit ``b`` is set when brick ``b`` is allocated
42:36     base    brick-store address of the block's first brick
63:43     zero    written as zero
========  ======  ==================================================

The brick-store address of brick ``b`` of a block is ``base`` plus the number
of mask bits below ``b``. Row ``{rz, ry, rx}`` of the brick at address ``p``
is word ``{p, rz}`` of bank ``{ry, rx}`` (bank 0 to 3). A slice holds 128
bricks and 512 table entries, two ways of 256 sets.

Hashes
------

``rotl8(v, n)`` rotates the 8-bit value ``v`` left by ``n`` bits. ``^`` is
exclusive or.

The owning slice of a coarse block is

::

   u     = cx[8:1] ^ rotl8(cy[8:1], 3) ^ rotl8(cz[8:1], 6)
   owner = {cz[0], cy[0], cx[0]} ^ u[2:0] ^ u[5:3] ^ {1'b0, u[7:6]}

so that two blocks that differ by one in a single coarse coordinate with an
even lower value always belong to different slices.

The set of a key in way 0 and way 1 is

::

   set0 = cx[7:0] ^ rotl8(cy[7:0], 3) ^ rotl8(cz[7:0], 6) ^ {cx[8], cy[8], cz[8], 4'b0, cy[0]}
   set1 = rotl8(cx[7:0], 4) ^ rotl8(cy[7:0], 7) ^ rotl8(cz[7:0], 1) ^ {cx[0], 4'b0, cz[8], cy[8], cx[8]}

Each set hash takes one low key bit twice. Without it every key bit would
enter the owner and both set hashes once, each hash would have the parity of
the key, and the blocks of one slice would reach only half the sets of each
way.
Operation
=========

A layer passes through four phases: insert, drain, walk and clear. The top
holds the phase for all slices. ``STATUS`` shows it.

Insert
------

The first beat that the intake passes after a clear opens a layer, and its
tag and the stride of that tag are latched for the layer. ``STRIDE`` may be
written at any time, and a write takes effect at the next layer to open. A
layer opened by a beat held in the intake takes the value in force when the
clear is complete. Every beat of the layer passes the intake checks in this
order, and the first that fails drops it:

#. tag: the beat's tag differs from the layer's tag;
#. align: a coordinate is not a multiple of the stride;
#. duplicate: the scaled Morton code equals the reference code;
#. order: the scaled Morton code is lower than the reference code.

The reference code is the highest code that has passed all four checks in
this layer. A dropped beat never changes it. A beat that passes is hashed to
its owning slice and sent there through that slice's insert queue, and it
takes the next place in the reorder buffer.

Each slice keeps the entry of its open coarse block in registers, and writes
it through to its way when the block takes its entry and whenever a brick is
added, so the table never holds a stale copy. When a voxel belongs to another
block, the slice reads both ways at the new key's sets, at least one cycle
after the last write. A block change adds up to three cycles to the slice's
one cycle a voxel, and up to five with a displacement step. The block takes
way 0 if its entry there is free, else way 1 if free. If both are taken, one
displacement step follows: the occupant of way 0 moves to its set in way 1 if
that entry is free, and the new block takes its place in way 0. Otherwise the
whole block is dropped, and so is every later voxel of it (reason way).

The occupant of way 1 never needs to move, because a block is placed in way 1
only when its way-0 entry is taken, and no entry is freed during a layer. A
block never finds its own key in the table either, because codes that pass
the intake rise strictly, so a block's voxels reach its slice in one run. A new
block's base is the slice's brick pointer. A block takes its entry at its
first voxel, before the brick check, so a block that arrives with the brick
store full holds an entry with an empty mask.

The first voxel in a brick that is not yet allocated sets its mask bit and
advances the brick pointer. When the pointer has reached 128, the voxel is
dropped (reason brick) and the mask is left unchanged. Because the voxels
arrive in Morton order, every block's bricks are allocated consecutively and
in ascending order of ``b``.

The slice returns one outcome for each voxel, in its own arrival order:
accepted, dropped for way, or dropped for brick. An accepted voxel's row
position and slot enter the slice's number queue, which holds 32 entries,
as many as the reorder buffer. Insertion stalls while the queue holds 30 or
more, because numbers reach the slice some cycles after they retire. A
place that is the slice's own but receives no number passes through row
assembly as an empty slot.

Numbering
---------

The sequencer's reorder buffer holds 32 places in arrival order. A place is
complete when its outcome has returned, and up to eight complete places
retire in each cycle, oldest first. The sequencer numbers the accepted
voxels among them from a 16-bit counter that starts at 0 in each layer. A
voxel that retires with the counter at 0xFFFF is dropped (reason index), so a
layer holds at most 65,535 voxels.

Each cycle's retirement is broadcast to every slice as the counter before the
cycle, the mask of retiring places that receive a number, and for each slice
the mask of its own places among those that it accepted. A slice pairs its own
places with its number queue in order and computes each number as the
counter plus the count of numbered places before it. A place that is the
slice's own but did not receive a number leaves its slot empty.

Row assembly takes one entry of the number queue a cycle. It keeps one open
row. An entry in the open row writes its number into its slot. An entry in
another row first writes the open row to its bank, then opens the new row with
all slots empty. A row is written once, because all voxels of a row arrive
together, and the banks have no write mask.

Drain
-----

Every beat that carries ``vox_last`` enters the reorder buffer as a layer-end
mark, whether or not the voxel is dropped. The intake passes no beat after
it until the clear is complete, and holds the beat taken in the cycle after
it, if any, for the next layer. When the mark retires, every slice empties
its number queue, writes its open row, and reports itself drained. The walk
starts in no slice before all eight have drained.

Walk
----

A slice enumerates its voxels in a fixed order: set 0 to 255; in each set the
entry of way 0, then way 1; in each entry the bricks in ascending ``b``; in
each brick the rows in ascending ``{rz, ry, rx}``; in each row the slots in
ascending ``{sz, sy, sx}`` that hold an index.

Each voxel gives nine kernel-map entries, one for each group
``g = 3 (dz + 1) + (dy + 1)``, in ascending ``g``. An entry holds, from the
most significant 16 bits down, the voxel's own index and the indices at
``dx = +1``, ``0`` and ``-1`` of the neighbor row and column that the group
names. The entry of group 4 therefore holds the voxel's own index twice.

A lookup is served from one of three places:

* a neighbor outside the coordinate range is absent (0xFFFF);
* a neighbor in the voxel's own coarse block is read from the local banks,
  or is absent if its brick is not allocated;
* any other neighbor is read from the row cache, and a miss fetches the row
  from the owning slice through the crossbar.

The lanes take the 27 lookups of a voxel in order, ``LANES`` a cycle. With
three lanes a slice emits one entry a cycle, so on cache hits the block
sustains eight voxels every nine cycles. With two lanes a slice walks a voxel
in 14 cycles on hits.

The row cache holds 16 rows with their tags (key, brick and row position). It
is invalidated when a walk starts and by the clear. A fill replaces the
entries in turn. A lane that misses stalls its slice's walk until the row
arrives, and the group is then looked up again. A fetched row of a block or
brick that the owner does not hold returns with every slot empty.

Each slice serves the requests of every slice, itself included, ahead of its
own walk: a request reads both table ways at the key's sets, then the bank
that holds the row, and returns the row. Service never waits on a walk.

Within a group the lanes take the lookups at ``dx = +1``, ``0`` and ``-1``
in that order, so that a window of lookups that spans two groups never needs
one bank at two addresses. The ``dx = 0`` lookup shares the row of
``dx = +1`` when ``x`` is even and of ``dx = -1`` when it is odd, so a group
reads at most two rows. With three lanes the walk has two row ports, and with
two or four lanes one port a lane. A request's tag is the number of the row
port that missed. Every missing row of a window is requested, one a cycle,
and a row that two lanes miss is requested once. A response fills the cache
in the cycle after it arrives, and the window is looked up again once every
row it waits for has arrived. A fill can evict a row that the same window
has already hit, and that row is then requested again.

The enumerator runs ahead of the lanes through a queue of blocks and voxels,
and skips rows whose slots are all empty and blocks whose mask is empty. The
server takes requests only while the walk side owns the memories, from the
walk start to the clear. Requests that arrive earlier wait in its buffer. A
slice takes every response in the cycle it arrives, so the response network
always drains, and the request network then drains too.

Clear
-----

When every slice has walked all its voxels, every request is answered and
every entry has left the block, ``km_done`` rises for one cycle and the clear
starts. Each lane's walk-done report travels with its entries through the
link, so ``km_done`` follows the last entry by at least two cycles. Each slice writes zero into every table word and all ones into every
bank word, in 256 cycles, and invalidates its row cache. The same clear runs
after every core reset, started by the top four cycles after the reset ends.
The clear also returns the slice's brick pointer to zero. ``vox_ready`` is low from the end of insertion until
the clear is complete. A layer whose voxels were all dropped drains, walks
nothing, pulses ``km_done`` and clears.

Queues
======

=========================  =======  ===================================================
queue                      entries  where
=========================  =======  ===================================================
intake skid buffer         8        top, behind the voxel port registers
distributor queue          3        top, one a slice
reorder buffer             32       top, sequencer
insert queue               8        slice, with credits from the distributor
number queue               32       slice
crossbar input buffer      2        top, each input of each network
request buffer             2        slice, server input
response buffer            2        slice, fill input
entry queue                6        slice, walk output with four lanes (4 with two or three)
link receive buffer        8        top, one a lane, with credits to the slice
kernel-map credits         8        top, one counter a lane
row cache                  16 rows  slice
=========================  =======  ===================================================

Drop reasons and counters
=========================

=========  ===============================================================
reason     the voxel is dropped because
=========  ===============================================================
tag        its layer tag differs from the layer's
align      a coordinate is not a multiple of the stride
duplicate  its scaled code equals the reference code
order      its scaled code is below the reference code
way        its block has no free table way after the displacement step
brick      its brick is new and the brick store is full
index      it retires with the counter at 0xFFFF
=========  ===============================================================

Each reason has a 32-bit counter, and further counters count the beats, the
numbered voxels, the dropped blocks, the displacements, the layers and the
entries. They are listed in the interface specification.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs. Each is
synchronized in its own clock domain by two flip-flops and acts
synchronously inside it. Behind each synchronizer a two-bit counter, cleared
while the synchronized reset is low, holds the domain's reset low until it
has counted three more cycles. A pulse that the synchronizer samples at one
edge therefore keeps the domain in reset for at least four cycles, and every
register of the domain sees it. The top's registers take their reset values
at the third edge after the input falls.

In the core domain the stretched reset drives the slices' reset pins. A
slice takes the pin directly only in its input port registers and registers
it once more for the rest of its logic. The top's registers enter reset with
the pins and leave it through one more flip-flop, in the same cycle as the
slices' inner logic. Every core register is therefore in reset together for
at least three cycles, and the slices leave reset no later than the top. A
transfer on any path between a slice and the top (``ent_``, ``out_``,
``xq_``, ``xr_``, ``num_``, ``ins_``, ``sts_`` and ``cfg_``, with their
credits) that was launched before the reset meets a register in reset and is
never taken after it. The core domain runs again at the seventh edge after
the input rises, and the register domain at the sixth.

A core reset alone clears every core register: the phase, the reorder buffer,
the queues, the row caches, the counters and the configuration registers,
which live in the core domain. It returns each lane's credit counter to 8 and
starts a clear, and ``vox_ready`` rises when the clear is complete. The
accelerator's link receiver must be reset with ``core_rst_n``.
It samples that input through its own synchronizer, so the input's least
width is set for the receiver, not for the block (interface specification,
Resets).

The register side treats the core as not ready from a core reset until the
clear that follows it is complete, about 320 ns after a one-edge pulse. A
stretched core reset of four cycles (4.7 ns) is shorter than one ``reg_clk``
period and could slip past the register side's synchronizer, but the
not-ready time cannot. A register access that meets a core reset is not
acknowledged until the core has left reset, completed the clear and carried
the access out.

A register reset alone clears the handshake and leaves the configuration
registers unchanged. An access that it interrupts is abandoned. A write that
the core had already carried out stays done. ``reg_rst_n`` must be low at two
or more edges, because after a one-edge pulse the port can still raise the
abandoned access's acknowledge at the second edge, before its synchronized
reset acts, and a requester reset by the same pulse would take it as the
answer to its next request. The register domain then stays in reset for at
least five ``reg_clk`` cycles, long enough for the core to drop the
acknowledge of the abandoned access before the port can start the next.

Clocks and modes
================

``core_clk`` has a period of 1.176 ns and ``reg_clk`` 10 ns. The two are
asynchronous. The only crossings are the register handshake (request and
acknowledge through two-flop synchronizers, with address, write data and read
data held stable while they are sampled) and the core-in-reset status,
synchronized into the register domain.

There are two modes. In ``func`` both clocks run. In ``shift`` both clocks run
at 10 ns, ``scan_en`` and ``scan_mode`` are 1, and every flip-flop but a
synchronizer's first stage is on a scan chain. Chains stay within one clock
domain, so no lockup latch is needed. Clock gates are the kit's ICG cells with
their test enable on ``scan_en``.

Scan chains
-----------

A slice has four chains. It holds 6,964 scan flip-flops, so each of its
chains is about 1,750 long, and the slice's chains are the longest in the
block. The top's own flip-flops are cut into chains no longer than the
slice's: its 12,438 ``core_clk`` flip-flops take eight chains, the fewest
that stay within that length, and its 124 ``reg_clk`` flip-flops on chains form one.
The top's scan ports carry every chain, the slices' included, so the top has
41 chains.

=================  =====  ============  ==================  ===============
chains             count  clock         flip-flops a chain  top scan ports
=================  =====  ============  ==================  ===============
each slice         4      ``core_clk``  1,741               0 to 31
top, core          8      ``core_clk``  1,554 or 1,555      32 to 39
top, register      1      ``reg_clk``   124                 40
=================  =====  ============  ==================  ===============

Chain ``j`` of slice ``i`` is on ``scan_in[4i + j]`` and ``scan_out[4i + j]``.
The lengths are those of the routed netlists (Scan shift simulation record).
No chain may hold more than 1,750 flip-flops, a bound that the floorplan and
scan check holds at both levels. A load of the longest chain takes
1,741 shift cycles, 17.4 us at 10 ns.

An earlier bound of about 1,100 flip-flops a chain is withdrawn, because four
chains could never hold a slice's flip-flops within it.

Chains are stitched twice. After the first global placement each clock
domain is cut into upright strips of equal count, one a chain, so that the
port buffers and the placement see every scan net. Once the clock tree is
built the chains are stitched again in the order of the tree's leaves, before
any repair: the leaves are cut into the same number of strips of equal count
by their centroids, each chain runs north through the west half of its strip
and south through the east half, and each leaf is walked nearest first. A
link between two flip-flops on one leaf needs no hold buffer, because both
registers see the same clock edge. The chains keep their ports and clocks,
and the clock-tree stage's chain report is the one that the routed netlists
hold and that the scan shift simulation reads.

Slice ports
===========

``kmb_slice`` is hardened once and placed eight times, so it has no
parameter that differs between copies and no slice number. Every input is
registered inside the slice, and every output comes from a register. Every
link that can be held back uses credits: the sender starts with as many
credits as the receiver's buffer has entries, spends one a transfer, and
gets one back for each pulse on the matching ``*_credit`` wire.

======================  ===  =====  ========================================================================
port                    dir  width  description
======================  ===  =====  ========================================================================
``core_clk``            in   1      core clock
``core_rst_n``          in   1      synchronous reset from the top, active low
``scan_en``             in   1      scan shift enable
``scan_in``             in   4      chain inputs
``scan_out``            out  4      chain outputs
``ins_valid``           in   1      an insert
``ins_data``            in   36     scaled coordinates ``{zs, ys, xs}``
``ins_credit``          out  1      one insert left the 8-entry insert queue
``out_valid``           out  1      an outcome, in the slice's arrival order
``out_code``            out  2      0 accepted, 1 dropped for way, 2 dropped for brick
``num_valid``           in   1      a retirement cycle
``num_base``            in   16     the counter before this cycle
``num_mark``            in   8      retiring places that receive a number
``num_own``             in   8      retiring places of this slice that it accepted
``num_drain``           in   1      the layer-end mark retired, with or after the last ``num_valid``
``xq_out_valid``        out  1      a row request
``xq_out_dest``         out  3      owning slice
``xq_out_data``         out  35     ``{tag[1:0], key[26:0], b[2:0], row[2:0]}``
``xq_out_credit``       in   1      the crossbar took a request (buffer of 2)
``xq_in_valid``         in   1      a request to serve
``xq_in_src``           in   3      requesting slice
``xq_in_data``          in   35     as ``xq_out_data``
``xq_in_credit``        out  1      the slice took a request (buffer of 2)
``xr_out_valid``        out  1      a response
``xr_out_dest``         out  3      requesting slice
``xr_out_data``         out  130    ``{tag[1:0], row[127:0]}``, all ones for a row that is not held
``xr_out_credit``       in   1      the crossbar took a response (buffer of 2)
``xr_in_valid``         in   1      a response to this slice's request
``xr_in_data``          in   130    as ``xr_out_data``
``xr_in_credit``        out  1      the slice took a response (buffer of 2)
``ent_valid``           out  1      a kernel-map entry
``ent_data``            out  64     the entry
``ent_credit``          in   1      the link took an entry (buffer of 8)
``cfg_shift``           in   2      the layer's shift ``k``, steady from drain to clear
``cfg_walk``            in   1      pulse: start the walk
``cfg_clear``           in   1      pulse: start the clear
``sts_drained``         out  1      pulse: drain complete
``sts_walked``          out  1      pulse: every voxel walked, every own request answered, every entry sent
``sts_cleared``         out  1      pulse: clear complete
``sts_displaced``       out  1      pulse: one displacement step moved a block
``sts_block_drop``      out  1      pulse: a block was dropped for way
======================  ===  =====  ========================================================================

The request tag is the requester's own, and comes back unchanged in the
response. Responses may return in any order.

Floorplan
=========

Sizes
-----

The requirements' estimates are kept as the planned sizes, and the cell
counts after synthesis stand beside them. The slice's count is that of four
lanes, which came nearest its estimate (Lane trial record). Both counts are
those of the whole sign-off runs slice-so1 and top-so1 of the run table.

=============  ======  =============  ===============  ==========
level          copies  planned cells  after synthesis  difference
=============  ======  =============  ===============  ==========
``kmb_slice``  8       27,000         29,106           +7.8%
``kmb_top``    1       18,000         33,654           +87%
block                  234,000        266,502          +13.9%
=============  ======  =============  ===============  ==========

The block is 32,502 cells over the requirements' 234,000, of which the eight
slices add 16,848 and the top 15,654. The top's excess lies in the link's
receive buffers (8 lanes of 8 entries of 64 bits) and the response network
(8 inputs of 2 entries of 130 bits, with output registers), which hold about
9,500 and 11,000 cells at the credit depths that this specification sets
(Queues). Neither is padded, and neither can be cut without changing those
depths.

After synthesis, placement, the clock tree and hold repair add buffers. The
routed levels hold 35,455 and 62,779 cells, fill and taps left out, so the
block places 346,419. Of the top's 29,125 added cells, about 10,300 were
added for slew, 8,200 for setup and 8,200 for hold (routed database of run
top-so1).

Slice
-----

The slice is a rectangle whose ports all lie on its band edge, the south edge
in its own coordinates. The two table ways and two of the banks stand in
columns on the west and east edges, a bank at the south and a table way above
it in each column, with their pins, which the memories have on one side only,
facing the cell region. Banks 2 and 3 stand back to back in the middle of the
north edge, with their pins facing west and east. The ports are grouped by
prefix along the band edge in the order ``ins_``, ``out_``, ``num_``,
``cfg_``, ``sts_``, clock, reset and scan, ``xq_``, ``xr_`` and ``ent_``, so
that the insert and number groups face the distributor and sequencer and the
request, response and entry groups face the crossbar and the link.

The slice is sized from its starting utilization, cells and macros over the
core. Trial synthesis with four lanes gave 4,488 um2 of cells beside
7,022 um2 of macros, so the core holds 21,281 um2 at 54%. Its height is set
to 137.16 um (508 rows), above the 126 um macro columns, because that height
gives the top an outline about twice as wide as tall. The width is then
155.52 um. Routing uses M1 to M6. Supply runs on M1 and M2 rails with M5 and
M6 straps at a 5.4 um pitch, and the supply pins are on M6.

Top
---

Slices S0 to S3 form the upper row, west to east, and S4 to S7 the lower
row, mirrored about the x axis, so that every slice's ports face the band
between the rows. The band holds the distributor, sequencer, crossbar and
register port, with the intake at its west end behind the voxel pins. A
column east of S3 and S7 holds the link's output bank at its north end,
under the kernel-map pins, and the 60 x 60 um keep-out of the camera PLL at
its south end. The keep-out is a placement blockage with rows cut and a
routing obstruction on every layer.

===========================  ========  ====================================
item                         size      reason
===========================  ========  ====================================
slice                        155.52    starting utilization 54%
                             x 137.16
channels between slices      at most   plain channels, no cells
                             12 um
band                         70 um     distributor, sequencer, crossbar,
                                       register port and their buffers
north-east column            65 um     output bank, PLL keep-out
edge margin                  5 um x,   pin access and the supply ring
                             10 um y
===========================  ========  ====================================

The outline follows from these items. The width is fixed by the two rows of
four slices and the column, and the height by the two rows and the band:

=========================  =============================================  ==========
dimension                  sum                                            um
=========================  =============================================  ==========
width                      4 slices (4 x 155.52), channels (10 + 12 +     about 729
                           10), slice halos, column 65, edge margins
                           (2 x 5)
height                     2 slices (2 x 137.16), band 70, edge margins   about 364
                           (2 x 10)
=========================  =============================================  ==========

The column must hold the 60 um keep-out with room for the PLL's clearance, so
it is 65 um wide, and that makes the narrowest width about 729 um. A 2 to 1
outline then asks for a height of about 365 um, which leaves 70 um for the
band. The band's own need is far less. The top's cells took 9,742 um2 after
routing in run top-r1 of the run table, about a fifth of the band, and the rest
carries the crossbar's and link's wires between the rows.

After the placement grid, the site rows and the 0.432 um slice step, the
floorplan stage reports a die of 734.43 x 364.51 um, 2.01 to 1, with an area
of 0.268 mm2.

Routing uses M1 to M7, and power uses an M8 and M9 mesh of 1.8 um straps,
a VDD and a VSS strap every 5.6 um (Power), which reaches the slices' M6 pins
through M7 straps at a 10.8 um pitch.

=================================================  =====  ======================================
pins                                               edge   place
=================================================  =====  ======================================
``vox_*``, ``core_clk``, ``core_rst_n``            west   at the band
``km_*`` (529)                                     north  above the north-east column, M5 and M7
``csr_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``  south  in the channel between S5 and S6
=================================================  =====  ======================================

The register behind each port of these groups is held near its pin by a
region of the floorplan, found by tracing the port through buffers and
inverters. The voxel interface's registers stand in a strip 10 um deep along
the west edge of the band, the link's credit registers join the output bank
under the kernel-map pins, and the register port's registers stand in a box
40 um wide and 10 um deep at the mouth of the south channel, whose 12 um
between the slices' halos hold no rows. ``make port-delays`` reports the wire
and buffer delay between every port and its register, and the hold buffers'
part of it, for both revisions.

The south group's inputs reach their first cells at the band through about
150 um of that channel, each from the one input driver that the constraints
give it, among the other port wires. These 86 nets keep twice the layers'
spacing, which halves their coupling: ``scan_in[19]`` carried 33.1 fF and
the sign-off read its first cell at 342.6 ps against the 320 ps limit (run
slew1); at twice the spacing it carries 19.3 fF, and the south inputs read
201.8 ps at most at the flow's extraction (run slew2), where the sign-off's
electrical check passes.

Timing budgets
==============

At SS, 0.63 V and 100 C, a register-to-register stage inside one level has
1,176 ps less 35 ps of uncertainty, about 60 ps of derate, 40 ps of skew and
113 ps for an LVT scan flip-flop's clock to output and setup, which leaves
about 930 ps for logic and wire. A stage between a slice and the top carries
up to 100 ps of skew and about 80 ps of derate on its unshared clock path,
which leaves about 850 ps.

Every slice port has a register directly behind it. Of the 850 ps, the slice
keeps 150 ps for the port wire and one buffer, and the top keeps 700 ps. The
slice's constraints therefore give its inputs 910 ps of external delay
(100 ps of skew, 40 ps of derate, 70 ps of clock to output and the top's
700 ps) and its outputs 885 ps (the top's 700 ps, 43 ps of setup, 100 ps of
skew and 40 ps of derate). The fakeram read of 218 ps and setup of 50 ps come
from a typical-only view and carry a 10% derate, so paths through the
memories are estimates.

Margins of the flow
-------------------

The flow repairs hold on the global route's estimate of the wires at both
corners, so its hold margins cover the gap between that estimate and the
sign-off's extraction, measured endpoint by endpoint on the same routed
database (``make correlation``). Each margin covers the most that the
sign-off read an endpoint's hold slack below the estimate, among the
endpoints that the estimate put within 15 ps of the least slack of their
kind, since those are the ones that the repair leaves at its margin.

=====================  =============  ============  =======================  =======
paths                  level          margin        largest gap near the     run
                                                    least slack
=====================  =============  ============  =======================  =======
scan-in links          top            10 ps         2.9 ps at the 99th       corr2
                                                    percentile
scan-in links          slice          10 ps         6.2 ps                   corr1
between registers      top            15 ps         11.7 ps                  corr2
from input ports       top            25 ps         23.4 ps                  corr2
from input ports       slice          15 ps         13.9 ps                  corr1
between registers      slice          10 ps         5.2 ps                   corr1
=====================  =============  ============  =======================  =======

Paths from the input ports start at the reference register of the port
budgets, elsewhere in the tree, so the error of the estimated clock wires
does not cancel on them. Slew is repaired to 10% under the Liberty limits at
the top, since the sign-off read the slew of nets between registers up to 14
ps above the estimate at the 99th percentile (run corr2), and to the limits
at the slice. The constraints hold the scan enable constant in each mode, at
0 in the functional mode that the flow repairs in, and the layout tool's
timer gives a net held constant no slew, so slew repair lifts that case
analysis while it runs at the top (``scan_en`` and ``scan_mode``): held, the
enable's buffer tree went unrepaired and the sign-off read 32 of its pins at
up to 362.8 ps (run release4). The slice's tree read 317.1 ps of 320 ps (run
corr1) and passed without it. The layout tool's own buffering of nets into
and over the slices against crosstalk is off: no limit asks for it, the
sign-off does not time crosstalk, and at the top it had put about 9,800
buffers on the nets at global route.

Power
=====

The assumed power at the typical corner is 3 mW for each 256x64 memory and
5 mW for each 256x128 memory, 26 mW of memory a slice. The static drop is
split as 0.4% inside a slice and 2.6% at the top, because the drops of the
levels add.

Which figure signs off
----------------------

In the chip the block is fed through flip-chip bumps that land on its M9
straps, so the top's drop signs off fed at the bump array below (Bumps): the
sign-off configurations of both revisions give the IR check one feed point
for every micro-metre of M9 strap under each pad of the rail's bumps, and the
check judges the drop against the top's 2.6% a rail. The figure fed along
every M9 strap, which held each strap at the supply over its whole length, is
the drop of the grid alone: no chip feeds a block that way, so it stays an
analysis beside the sign-off (``make ir-straps``). The slice keeps its own
figure, fed on its M6 pins, and the sum of the two is held to 3% a rail
(``make ir-sum``).

Grid
----

The top's grid has the cells' rails on M1 and M2, M5 and M6 straps in the
band and the column, M7 straps over the whole die, and a mesh of M8 and M9
over the whole die. Signal and clock routing end at M7, so M8 and M9 carry
nothing but power, and the mesh takes as much of both layers as the kit
allows.

=====  ==========  ======  =============  ============  =====================================================
layer  direction   width   pitch, a rail  share a rail  the kit's limit that bounds it
=====  ==========  ======  =============  ============  =====================================================
M7     vertical    0.544   10.8 um        5.0%          a signal layer; unchanged
M8     horizontal  1.8 um  5.6 um         32.1%         width at most 2.0 um (the LEF's MAXWIDTH, rule
                                                        M8.W.5); 1.0 um apart, the spacing of edges 1 um
                                                        long or more (the LEF's table, rule M8.S.8)
M9     vertical    1.8 um  5.6 um         32.1%         the same (rules M9.W.5 and M9.S.8)
=====  ==========  ======  =============  ============  =====================================================

On M8 and M9 each VDD strap has a VSS strap 1.0 um away, and the pair
repeats every 5.6 um, so each layer is 64.3% metal with 1.0 um between all
straps. M9 holds 129 VDD straps at x = 8.552 + 5.6k um and 130 VSS straps at
x = 5.752 + 5.6k um, from y = 10.0 to 354.5 um; the ten of each rail east of
x = 672 um start at y = 61.0 um, above the PLL keep-out. M8 holds 61 VDD
straps at y = 13.79 + 5.6k um and 62 VSS straps at y = 10.99 + 5.6k um. The
straps are 1.8 um wide rather than 2.0 um: the share a rail is nearly the
same (32.1% against 33.3% at a 6.0 um pitch), and below 1.805 um the LEF asks
no second cut within 1.705 um of each connection (MINIMUMCUT). Each crossing
of an M7 strap with an M8 strap of its rail has 27 V7 cuts (9 by 3 at a
0.2 um pitch), and each crossing of M8 and M9 straps of one rail 36 V8 cuts
(6 by 6 at 0.3 um).

The grid follows from the drop maps and current files of run ir-bumps1, the
old grid of 1.6 um straps at a 25 um pitch (6.4% of each layer a rail) fed
from the same bumps. Of the 20.6 mV at VDD's worst point, a supply pin of
slice S4, about 9 mV lay in the slice's M6 pins between the pin and the
nearest M7 strap and in the M7 straps, which the top cannot change without
changing a signal layer or the slice, and 9.5 mV in spreading each bump's
current through the M8 and M9 straps, whose losses were 2.79 mW and 1.72 mW
against 1.41 mW in M7. Five times the metal a rail in both layers cuts that
spreading about five times. With straps 5.6 um apart every 25 um pad covers
four or five straps of its rail wherever it lies, so the straps need no
alignment with the bump columns, and an array shifted against the block
sees the same grid. The cut arrays fill each crossing at the pitches above;
in run release3 the largest current through one M8-M9
crossing is 1.69 mA on VDD, 47 uA a cut, and through one M7-M8 crossing
1.41 mA on VSS, 52 uA a cut, and the largest current along one M9 strap out
of a bump's pad is 2.51 mA on VDD (``make bump-currents``, from the IR
check's current files; the check does not judge current density, and
these figures are not held to a limit). The block draws about 0.55 A a rail
(384 mW at 0.7 V), 10.6 mA a bump on average.

Global routing keeps its zero overflow. The V7 cuts take some M7 tracks
over the M7 straps: M7's capacity fell from 4,891,767 to 4,889,706 tracks
and its demand rose from 127,903 to 131,489, from 2.61% to 2.69% of it (runs
grid0 and grid3). The gcell edges that exceed the adjusted capacity, all
with free tracks, went from 25 to 28, none of them on M7.

Bumps
-----

The specification assumes micro-bumps on a 50 um pitch with 25 um square
pads, VDD and VSS alternating in a checkerboard, because C4 bumps at 150 um
or more would leave this die about five bumps a rail. The array is centered
on the die in 15 columns and 7 rows, at x = 17.216 + 50i um and
y = 32.255 + 50j um from the block's origin, VDD where i + j is even. The VDD
bump at (717.2, 32.3) um lies over the PLL keep-out, where no strap runs,
and feeds nothing, which leaves 52 bumps a rail. Each pad covers four or five
M9 straps of its rail, and each bump is fed at 26 points 1 um apart along
each of them: 5,954 points on VDD and 6,006 on VSS.

``make bump-points`` writes the points from the routed base's straps into
``signoff/kmb_top.bumps.toml``, which says that it is generated, and both
revisions' sign-off configurations include it. ``make bump-points-check``
writes them again and fails on any difference, and ``make bump-check`` and
``make bump-check-eco`` fail on a point that does not lie on a routed M9
strap of its rail in each revision; with one VDD strap moved by 2 um the
check failed on 104 points (Release 1.1 record).

The SoC's bump map is not yet fixed, so the same lattice shifted by half a
pitch, 25 um in x, in y and in both, runs through the same power and IR
checks as analyses (``make ir-shift-x``, ``ir-shift-y``, ``ir-shift-xy``).
A shifted array holds every bump whose pad overlaps the die, so its edge
bumps feed only the straps under the part of the pad on the die.

Results
-------

=================================  =====  ======  ======  ===============
drop                               limit  VDD     VSS     run
=================================  =====  ======  ======  ===============
slice                              0.4%   0.187%  0.189%  release3
top, bump-fed (signs off)          2.6%   1.22%   1.13%   release3
sum, bump-fed                      3%     1.41%   1.32%   release3
sum, array shifted 25 um in x      3%     1.39%   1.31%   ir-rel3
sum, array shifted 25 um in y      3%     1.39%   1.30%   ir-rel3
sum, array shifted in both         3%     1.38%   1.28%   ir-rel3
top, fed along every M9 strap      --     0.96%   0.86%   ir-rel3
top, bump-fed, old grid            2.6%   2.94%   3.11%   ir-bumps1
=================================  =====  ======  ======  ===============

The figures are at the typical corner (0.7 V) with the power of the
workload run of release3: 46.8 mW a slice, 40.7 mW of it in the memories,
and 384.2 mW for the block, the same in both revisions. The memories' power
is that of their typical-only views, well above the 26 mW a slice that the
requirements assume, so every drop figure here is conservative. The worst
points are supply pins of the slices: VDD at S0 (82.5, 285.7 um, 8.55 mV)
and VSS at S6 (415.2, 79.1 um, 7.91 mV), against 20.6 and 21.8 mV on the
old grid. The shifted arrays and the strap feed (run ir-rel3) ran on the
release run's databases with the slices at that run's power; the release
commit's own analyses were stopped, because their configurations counted
the slices at no power (Release 1.1 record). The top's shifted drops are
1.20% to 1.21% on VDD and 1.09% to 1.12% on VSS, so the array's place
against the straps moves the drop by less than 0.05 points. Fed along every
strap the top drops 0.96% and 0.86%, against 1.59% and 1.48% on the old
grid.

ECO revision
============

The SoC's floorplan revision moves the accelerator's gather unit east, and
reaches the block as an ECO on the base's routed database. The kernel-map
pins move to the upper part of the east edge, the kernel-map and voxel
interfaces take longer delays, and the register and scan ports keep theirs.
The pins and port budgets of both revisions are given in the integration
notes (Ossa-KMB integration notes, Pins and Port budgets).

The clock tree and the slices are frozen. The revision adds, moves or
resizes at most 15% of the base's top instances, fill and taps left out of
both counts, and adds no flip-flop, because the latency of every path is
fixed. The base is built for this: the link's output bank stands at the
north-east corner, every port register stands directly behind its pin, and
the voxel path holds no logic ahead of its first register.

The ECO is one script on the base's routed database, run as a flow stage of
its own into a build folder of its own, so that the base stays buildable
beside it. It moves the pins, removes the fill, places and sizes buffers
only on the nets whose pins moved and on the paths that the new delays
break, legalizes only its new and resized cells with every other cell
locked, routes incrementally, fills again, and writes the database, netlist,
parasitics and GDS. It starts from the base after closure, so it carries
every fix of the base. The reset fix in particular needs flip-flops, which
the ECO could not add.

The router moves clock wires near the nets that it reroutes unless they are
held. The reroute passes the link's registers in the north-east column, where
hold at FF had 0.7 ps of margin in flat timing, so every clock net's wiring
is held through the ECO's route. Held clock wires near the reroute keep the
spacing of their non-default rule against new wiring, and the stage fails
where a new wire lands inside it. Hold buffers on data nets that the reroute
disturbs are allowed and counted in the 15%.

The revision's own count compares it with the base:

* instances added, moved or resized, over the base's top instances, at most
  15%;
* flip-flops unchanged by name and count;
* every clock net's cells, places, sinks and wires unchanged, wire by wire;
* each slice's master, place and orientation unchanged, and its views
  byte-identical.

The revision has its own sign-off configuration with the same locked limits,
its own constraints and the sign-off command's frozen comparison with the
base's routed database. It is proved equal to the frozen RTL there and by an
equivalence run of its own.

Spare cells
===========

Both levels carry spare gates, so that a functional change made after the
base layers are fixed can be made in metal alone. They are placed after the
first global placement and before the clock tree, in islands. Each region of
rows (rows of one span stacked without a gap) is cut into shares of about
40 um in each direction, the count along each side being the side's length
over 40 um rounded to the nearest whole number and at least one, and each
share gets one island at its center. The first legalization places the
islands among the logic, and they stay there through repair, the tree and
routing.

Every island holds the same gates, all LVT:

============  =========================  =====
gate          cell                       count
============  =========================  =====
inverter      ``INVx2_ASAP7_75t_L``      2
buffer        ``BUFx6f_ASAP7_75t_L``     2
NAND          ``NAND2x1_ASAP7_75t_L``    2
NOR           ``NOR2x1_ASAP7_75t_L``     2
AND-OR        ``AO21x1_ASAP7_75t_L``     1
OR-AND        ``OA21x2_ASAP7_75t_L``     1
XOR           ``XOR2x1_ASAP7_75t_L``     1
multiplexer   ``AO22x1_ASAP7_75t_L``     1
tie low       ``TIELOx1_ASAP7_75t_L``    2
============  =========================  =====

The library has no multiplexer cell, so the AO22 serves as one with one of
the island's inverters on its select. The two ties hold the island's 22
inputs low, and every output is open. Spares are set dont_touch, so repair
neither sizes nor removes them, and they lie off the scan chains and off
the clock tree.

===============================================  ===========================  ===============
figure                                           top                          slice
===============================================  ===========================  ===============
regions of rows                                  the band, the north-east     the cell region
                                                 column
islands                                          47                           9
spare gates                                      564                          108
share of the level's cells without fill          at most 1%                   at most 1%
farthest point of a row from an island           at most 50 um (Manhattan)    at most 50 um
===============================================  ===========================  ===============

The islands' count and their spread follow from the rows, so the floorplan
check recomputes the island that each share should hold and fails on a
missing or extra island, on an island whose gates differ from the table, on
an input that is not on its island's ties, on an output that drives a load,
on a row farther than 50 um from every island, and on spares over 1% of the
level's cells without fill.

There are no spare flip-flops. A spare register would have to be a sink of a
clock tree that a metal change keeps wire by wire, would sit outside the
scan chains, and would match nothing in equivalence, so a change that needs
a register is made in the base layers.

Metal revisions
===============

A functional change after the base layers are fixed is made from the spares
in metal alone, on both revisions, because either may be the die that ships:
``kmb_top_metal`` is made from the base and ``kmb_top_eco_metal`` from the
floorplan revision, each compared with its own start. Their function differs
from the frozen RTL in two registers, ``STATUS`` bit 3 (credit stall) and
``ID`` (Ossa-KMB interface, Metal revisions). The change is written as a patch
of the RTL in ``eco/metal``, with the model's and the testbench's patches
beside it, and make applies them to copies. The patched RTL's synthesis is
the reference for equivalence of both metal revisions.

The credit stall is formed in the output bank next to the credit counters and
carried about 600 um down the column and along the band to the read-data
register of the register file, through spare buffers. It is a one-cycle path
in the core domain, and it reaches the register side through the read data's
existing crossing. The new terms join the read value at the read-data
register's input, which holds by its clock gate, so a captured word stays as
it is while the acknowledge crosses.

The change is one script on a routed database, named by a make variable and
run as a flow stage of its own. It finds the read-data register's input cones
and the nets that already carry a needed term by query, checks each reused
net by simulating its cone, makes the rest from the nearest spares, and
rewires the register's data pins. No cell is added, removed, moved or
resized, and the fill stays. The changed nets are routed with every other
net's wiring held as fixed special wiring, and with the clock nets and the
spaced input nets near them held as obstructions at their rule's spacing, so
that only the changed nets' signal wires and vias on M1 to M7 differ. The
stage fails on new metal inside a held net's spacing.

Each metal revision has its own sign-off configuration, with ``kmb_top``'s
locked limits and bump feed, the patched RTL and testbench, and a frozen
comparison with its start that keeps the base layers, the clock tree, the
ports, the pins and their order, the outline, and the wires and vias of V7
to M9. An own check (``make metal-check-LEVEL``) compares the result with its
start and fails on any change of a component, a pin, a special net, any
clock net's wiring or the wiring of any net that the change does not touch,
and on changed wiring above M7. It gives the spares used, the cells rewired,
the nets rerouted and the layers touched. The other own checks are those of
the floorplan revision.

Crosstalk
=========

The sign-off's extraction carries no coupling, and the layout tool's own
buffering against crosstalk is off, so the project bounds coupling itself
(``make crosstalk``). Each routed level is extracted again with every
coupling capacitor kept (no threshold), and each net is put in a class: clock
(tree and leaf nets), scan (links, enable and scan ports), input port, output
port, memory pins (the memories' pins in the slice, the slices' pins at the
top), routed over a slice, and register (every other data net). The
extraction is then timed twice, with the coupling moved to ground at a factor
for each class.

* Hold, at FF: every data net's coupling at zero, the clock nets' at their
  extracted value, and the hold uncertainty raised by the largest change of a
  clock leaf net's delay (its driver and its wire) between its coupling at
  zero and at twice its value, since a capture leaf can be slowed while a
  launch leaf is sped up. This bound must be met at every level and in flat
  timing, where the largest leaf change of either level counts.
* Setup, at SS: every data net's coupling at twice its value. This assumes
  that every neighbor switches against every net at once, so it is a report,
  not a target. A net whose coupling share stands out in its class is cured
  by spacing or a buffer.

Hold is closed for the bound in the flow. After the usual hold repair at
global route, a last pass counts 40% of each signal layer's capacitance, which
is about the part that goes to ground on long wires, and repairs hold with the
leaf change of 7.7 ps plus 3 ps as its margin, at both levels.
