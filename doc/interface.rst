==================
Ossa-KMB interface
==================

``kmb_top`` takes a layer's voxels on a 64-bit stream, returns the kernel map
on eight credit lanes of 64 bits, and is configured through a
request/acknowledge register port on its own clock. The function behind the
ports is given in the Ossa-KMB specification.

Ports
=====

===============  ===  =====  ======  ==========  ==============================================
port             dir  width  edge    clock       description
===============  ===  =====  ======  ==========  ==============================================
``core_clk``     in   1      west                core clock, 1.176 ns
``core_rst_n``   in   1      west                core reset, asynchronous, active low
``vox_valid``    in   1      west    core_clk    a voxel is offered
``vox_ready``    out  1      west    core_clk    the block takes a voxel
``vox_data``     in   64     west    core_clk    x [11:0], y [23:12], z [35:24], tag [39:36], zero above
``vox_last``     in   1      west    core_clk    last voxel of the layer
``km_valid``     out  8      north   core_clk    an entry on lane i
``km_data``      out  512    north   core_clk    lane i in bits 64i+63:64i
``km_credit``    in   8      north   core_clk    one credit returned on lane i
``km_done``      out  1      north   core_clk    the layer's map is complete
``reg_clk``      in   1      south               register clock, 10 ns
``reg_rst_n``    in   1      south               register reset, asynchronous, active low
``csr_req``      in   1      south   reg_clk     access request
``csr_ack``      out  1      south   reg_clk     access acknowledge
``csr_we``       in   1      south   reg_clk     1 for a write
``csr_addr``     in   8      south   reg_clk     word address
``csr_wdata``    in   32     south   reg_clk     write data
``csr_rdata``    out  32     south   reg_clk     read data, valid while ``csr_ack`` is high
``scan_en``      in   1      south               scan shift enable
``scan_mode``    in   1      south               test mode
``scan_in``      in   41     south               chain inputs
``scan_out``     out  41     south               chain outputs
===============  ===  =====  ======  ==========  ==============================================

Every input goes straight to a register, and every output comes straight
from one, so a port's timing is that of one flip-flop and its wire. In the
``func`` mode ``scan_en`` and ``scan_mode`` are 0, and ``scan_in`` is ignored.

Voxel stream
============

A voxel is transferred on each rising edge of ``core_clk`` at which
``vox_valid`` and ``vox_ready`` are both high. ``vox_data`` and ``vox_last``
are sampled with it. The sender may offer a voxel at any time and may
withdraw it. ``vox_ready`` is low while the core is in reset, from the cycle
after the beat that carries ``vox_last`` until the layer's clear is complete,
and after a core reset until the clear that follows it is complete. It may
also fall for back-pressure while a layer is inserted. Because ``vox_ready``
comes from a register, a beat can still be taken in the cycle right after the
``vox_last`` beat. That beat is held in the intake and opens the next layer
once the clear is complete. After a layer, unless a beat held in the intake
carries ``vox_last``, ``vox_ready`` rises 265 cycles after the edge at which
``km_done`` rises, and the 266th edge after that edge is the first that can
transfer a beat.

Voxels arrive in Morton order of their scaled coordinates. Beats that break
the order, repeat a voxel, carry another tag or are misaligned are dropped
and counted, and never stop the stream. The bits above 39 are ignored.

Kernel map
==========

Lane ``i`` carries the entries of slice ``i``. An entry is transferred in each
cycle in which ``km_valid[i]`` is high. There is no ready: each lane holds a
credit counter, which starts at 8 after a core reset, falls by one for each
entry sent and rises by one in each cycle in which ``km_credit[i]`` is high.
A lane sends only while its counter is above zero. The receiver must
therefore hold at least 8 entries a lane, and must be reset with
``core_rst_n``. Credits returned while the core is in reset are ignored.

=======  ==========================================
bits     field
=======  ==========================================
63:48    the voxel's own index
47:32    index of the neighbor at dx = +1
31:16    index of the neighbor at dx = 0
15:0     index of the neighbor at dx = -1
=======  ==========================================

An absent neighbor reads 0xFFFF. Each voxel gives nine consecutive entries on
its lane, for ``(dy, dz)`` in the order given in the specification, and the
voxels of a lane follow the slice's enumeration order. Entries of different
lanes are independent.

``km_done`` is high for one cycle after the last entry of the layer has been
sent on every lane, at least two cycles after the last of them. It also pulses for a
layer whose voxels were all dropped. A core reset in mid-layer ends the layer
without ``km_done``.

Register port
=============

An access is a four-phase handshake on ``reg_clk``. The requester drives
``csr_we``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``, and holds
them all steady until ``csr_ack`` rises. The block carries out the access in
the core domain, then raises ``csr_ack`` with ``csr_rdata``. The requester
lowers ``csr_req``, and the block lowers ``csr_ack``. A new request may rise
only after ``csr_ack`` has fallen. An access takes about ten ``reg_clk``
cycles.

``csr_rdata`` is zero for a write. Reads of unlisted addresses return zero,
and writes to them and to read-only registers are acknowledged and have no
effect.

Access and reset
----------------

The register side treats the core as not ready from a core reset until the
clear that follows it is complete (see Resets). In that time the core
carries out no access, and ``csr_ack`` does not rise for an access that is
still waiting for the core.

===================================  ==============================================================
event                                outcome
===================================  ==============================================================
core reset before the core acts      ``csr_ack`` stays low, and the access is carried out and
                                     acknowledged once the clear after the reset is complete
core reset after the core acted,     the reset undoes a write, and the access is carried out again
before the register side has seen    and acknowledged once the clear is complete; a read returns a
its acknowledge                      value from after the clear
core reset after the register side   ``csr_ack`` rises with the read data from before the reset; a
has seen the acknowledge             write is undone by the reset and not repeated
core reset while ``csr_ack`` is      ``csr_ack`` stays high until ``csr_req`` falls, and the read
high                                 data stay as they were
request while the core is in reset   waits, and is carried out and acknowledged once the clear is
or in the clear after it, the first  complete
cycle after the reset included
register reset                       ``csr_ack`` falls and the access is abandoned; a write that
                                     the core had carried out stays done
request in the first cycle after a   taken as a new access
register reset
===================================  ==============================================================

The register side sees the core's acknowledge at the ``reg_clk`` edge at
which its synchronizer first samples it high, two ``reg_clk`` cycles before
``csr_ack`` rises. A core reset that acts at about that edge can give either
of the two outcomes above.

``vox_ready`` rises in the same core cycle in which the core becomes ready
for accesses, and a waiting ``STRIDE`` write is carried out a few cycles
later, after the layer's first beat may have been taken. After a core reset
the sender must therefore wait for ``csr_ack`` of a ``STRIDE`` write before it
offers the first voxel of a layer that needs the new value.

A write that meets a layer in progress takes effect as the register table
says. A read of a counter returns its value in the core cycle in which the
request is seen, and a counter incremented in that same cycle shows the
value before the increment. ``BEATS`` counts a beat at the second rising edge
of ``core_clk`` after the edge that transfers it, a beat held in the intake
included. ``ENTRIES`` counts an entry at the second edge after the edge that
puts it on its lane. ``LAYERS`` and ``LAYER_VOXELS`` change at the edge that
ends the cycle in which ``km_done`` is high. Every other count of a layer is
made before the layer's first entry, or before its ``km_done`` when it has
none.

While the core is ready for accesses, a read is carried out in the core
cycle that ends at the fourth rising edge of ``core_clk`` after the second
rising edge of ``reg_clk`` at which ``csr_req`` is high. For a request that
is high at edge L + 5 of a register reset (see Resets), edge L + 6 takes the
place of that second edge.

Registers
---------

All registers are 32 bits. Counters count up, wrap at 2^32, and are cleared,
together with ``LAYER_VOXELS``, by a core reset and by a ``CONTROL`` write with
bit 0 set.

=======  ===================  ====  =========  ==================================================
address  name                 type  reset      description
=======  ===================  ====  =========  ==================================================
0x00     ``ID``               RO    4B4D4201   block identifier
0x01     ``CONTROL``          WO    0          reads 0, bit 0 of a write clears every counter
0x02     ``STATUS``           RO    see below  phase and layer state
0x03     ``LANES``            RO    LANES      lookup lanes a slice
0x04     ``STRIDE``           RW    0          bits 2t+1:2t: shift code of tag t
0x08     ``BEATS``            RO    0          beats taken on the voxel stream
0x09     ``NUMBERED``         RO    0          voxels that received an index
0x0A     ``DROP_TAG``         RO    0          voxels dropped for tag
0x0B     ``DROP_ALIGN``       RO    0          voxels dropped for align
0x0C     ``DROP_DUPLICATE``   RO    0          voxels dropped for duplicate
0x0D     ``DROP_ORDER``       RO    0          voxels dropped for order
0x0E     ``DROP_WAY``         RO    0          voxels dropped for way
0x0F     ``DROP_BRICK``       RO    0          voxels dropped for brick
0x10     ``DROP_INDEX``       RO    0          voxels dropped for index
0x11     ``BLOCKS_DROPPED``   RO    0          coarse blocks dropped for way
0x12     ``DISPLACEMENTS``    RO    0          blocks moved by a displacement step
0x13     ``LAYERS``           RO    0          ``km_done`` pulses
0x14     ``ENTRIES``          RO    0          entries sent on all lanes
0x15     ``LAYER_VOXELS``     RO    0          voxels numbered in the last complete layer
=======  ===================  ====  =========  ==================================================

``STATUS``:

=====  ==========================================================
bits   field
=====  ==========================================================
1:0    phase: 0 insert, 1 drain, 2 walk, 3 clear
2      a layer is open, from its first beat until its clear is complete
7:4    the layer's tag
9:8    the layer's shift
=====  ==========================================================

Bits 31:10 read 0. Bits 7:4 and 9:8 are free while bit 2 is 0. The phase is
0 until after the layer's ``vox_last`` beat, becomes 1 and then 2 before the
layer's first entry, and is 3 from the edge that ends the ``km_done`` cycle
until two edges before ``vox_ready`` rises.

A ``STRIDE`` write takes effect at the next layer to open. A layer opened by a
beat held in the intake takes the value in force when the clear is complete.
A ``CONTROL`` write with bit 0 set in the cycle in which a counter would count
leaves that counter at zero.

Metal revisions
---------------

A metal revision is made from the routed database of the base or of the ECO
revision with its base layers unchanged. It has the ports, pins and port
budgets of the revision it is made from, and differs from it in two registers
alone.

=======================  ===================  ==========  ====================
revision                 made from            ``ID``      ``STATUS`` bit 3
=======================  ===================  ==========  ====================
``kmb_top``              RTL                  4B4D4201    0
``kmb_top_eco``          ``kmb_top``          4B4D4201    0
``kmb_top_metal``        ``kmb_top``          4B4D4202    credit stall
``kmb_top_eco_metal``    ``kmb_top_eco``      4B4D4202    credit stall
=======================  ===================  ==========  ====================

In both metal revisions these rows replace those of the register table:

=======  ============  ====  =========  ==============================================
address  name          type  reset      description
=======  ============  ====  =========  ==============================================
0x00     ``ID``        RO    4B4D4202   block identifier of a metal revision
0x02     ``STATUS``    RO    see below  phase, layer state and credit stall
=======  ============  ====  =========  ==============================================

=====  ====================================================================
bits   field
=====  ====================================================================
3      credit stall: some lane's credit counter is at zero
=====  ====================================================================

The other bits of ``STATUS`` are as above. Bit 3 is 1 when some lane's credit
counter (see Kernel map) is at zero in the core cycle in which the read is
carried out (see Access and reset), and 0 when every lane holds at least one
credit in that cycle. The word read in that cycle then stays as it is while
the acknowledge crosses to the register port, however the credits change. A
credit that ``km_credit[i]`` brings at a rising edge of ``core_clk`` is
counted at the next edge, and an entry is counted at the edge that puts it on
the lane. A lane that has sent 8 entries with no credit returned therefore
sets the bit until a credit is counted.

Every credit counter returns to 8 with a core reset, so bit 3 reads 0 after
every core reset until entries are sent. A read that meets a core reset
returns either the value after the clear, with bit 3 at 0, or the word read
before the reset, as Access and reset gives. A write reads zero, as for every
register.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is
sampled by a two-flop synchronizer on its own clock and acts synchronously
behind it. A low level that the synchronizer samples at a single rising edge
resets the whole domain, because the synchronized reset is then held low for
at least four cycles of that clock. Nothing that the block took before a
core reset appears at its ports after it.

The table counts rising edges of the domain's own clock from edge 1, the
first at which the input is low. Edge L is the last at which it is low, so
L is 1 for a pulse that one edge samples.

==============================================  ==================  ==================
event                                           ``core_rst_n``      ``reg_rst_n``
==============================================  ==================  ==================
outputs at their reset values                   after edge 3        after edge 3
first edge at which the domain runs again       edge L + 7          edge L + 6
least time in reset                             5 cycles, at L = 1  5 cycles, at L = 2
==============================================  ==================  ==================

The outputs are ``vox_ready``, ``km_valid`` and ``km_done`` in the core
domain and ``csr_ack`` in the register domain. A ``km_credit`` pulse at any
edge from 1 to L + 6 is not counted.

A core reset alone clears every core register, including the configuration
registers and the counters, and returns each lane's credit counter to 8.
Once the domain runs again, the block clears every slice's tables, banks and
row cache, and ``vox_ready`` rises 265 cycles after the first edge at which
the domain runs. The register side treats the core as not ready until that
clear is complete. The not-ready time is far longer than a ``reg_clk``
period, so the register side sees every core reset, however short, and a
register access that meets it behaves as in Access and reset.

A register reset alone clears the register port's handshake and abandons
the access in progress. It leaves the configuration registers and counters,
which are in the core domain, and the voxel stream and link unchanged.

The accelerator's link receiver must be reset with ``core_rst_n``. It samples
that input through its own synchronizer, and both sides must see the same
reset for the credits to stay in step. ``core_rst_n`` must therefore be held
low for at least three ``core_clk`` periods. ``reg_rst_n`` must be low at two
or more rising edges of ``reg_clk``.

Shared resources
================

=============================================  ==================================================
requests that meet                             outcome
=============================================  ==================================================
two voxels in one row                          both numbers land in their slots; the row is written
                                               once, after the last of them is numbered
up to eight numbers for one slice in a cycle   all are queued and written in arrival order
a remote request and the owner's own walk      the request is served first; the walk waits
requests of several slices to one owner        served in round-robin order; responses may return
                                               in any order
a lookup and a fill of the same cache entry    the lookup sees the old row or misses and replays
credits and a core reset                       see Kernel map
a register access and a reset                  see Access and reset
=============================================  ==================================================
