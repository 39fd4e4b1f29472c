==========================
Ossa-KMB integration notes
==========================

``kmb_top`` is delivered as a hard block of 734.43 x 364.51 um in ASAP7. It
holds eight ``kmb_slice`` blocks in two rows around a band of top-level logic,
routes its signals up to M7, and takes its supply on M9. It takes voxels on
the west edge, returns the kernel map on the north or east edge, and has its
register and scan ports on the south edge. The PLL keep-out of 60 x 60 um at
the south-east corner is empty on every layer. The function, ports and
registers are specified in the Ossa-KMB interface.

The block comes in two revisions, which differ at their ports only in the
place of the kernel-map pins and in the budgets of the voxel and kernel-map
interfaces. The ECO revision is made from the base's routed database with
the clock tree and the slices frozen (Ossa-KMB specification, ECO revision).
The figures of both revisions come from one whole sign-off run of every
level, run release5 of the run table, with its hand-off and flat timing;
its verdicts are in the Release 1.2 record.

========  ======================  ============================  ============================
revision  kernel-map pins         voxel and kernel-map budgets  figures
========  ======================  ============================  ============================
base      north edge, M5 and M7   470 ps and 470 ps             from the routed database,
                                                                runs of the run table
ECO       east edge, M4 and M6    588 ps and 647 ps             run release5
========  ======================  ============================  ============================

Pins
====

Every signal pin lies in one region of one edge. Pins on the west and east
edges are on M4 and M6, and pins on the north and south edges on M5 and M7, at
least two tracks apart. Within its region the pin placer orders the pins to
shorten their wires to the port registers, so the order is not the bit order.
The block's LEF gives the place and layer of every pin. The supply pins are M9
straps over the whole block (Power).

Base revision
-------------

=================================================  =====  =====  ==========================================
pins                                               count  edge   region (places in run top-so1)
=================================================  =====  =====  ==========================================
``vox_*``, ``core_clk``, ``core_rst_n``            69     west   the band between the slice rows,
                                                                 y = 148.2 to 216.3 um
``km_*``                                           529    north  above the north-east column,
                                                                 x = 664.5 to 701.1 um
``csr_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``  161    south  the channel between slices S5 and S6,
                                                                 x = 325.8 to 337.4 um
=================================================  =====  =====  ==========================================

ECO revision
------------

The 529 ``km_*`` pins move to the upper part of the east edge, on M4 and M6,
between the link's output bank at the north-east corner and the PLL
keep-out, at least 20 um clear of the keep-out (above y = 80 um). They keep
the order that they have on the north edge. Every other pin stays where it
is in the base. In run release5 they lie from y = 316.3 to 353.1 um, below
the top of the output bank's region at 354.5 um.

Clocks
======

``core_clk`` and ``reg_clk`` are asynchronous to each other, and the SoC
needs to hold no phase between them in either mode. The only crossings are
the register handshake and the core-not-ready status, both through two-flop
synchronizers inside the block.

==============  ==========  ==========  ================================
clock           ``func``    ``shift``   arrival at the registers,
                                        SS / TT / FF
==============  ==========  ==========  ================================
``core_clk``    1.176 ns    10 ns       476 / 362 / 297 ps
``reg_clk``     10 ns       10 ns       163 / 118 / 95 ps
==============  ==========  ==========  ================================

The arrival is that of each clock at the block's registers, counted from its
pin, as the base's sign-off run release5 reports it. Timing uses 35 ps of setup
and 8 ps of hold uncertainty on both clocks and a 5% derate for on-chip
variation. The specification limits the spread of ``core_clk`` across the
hierarchy to 100 ps. Flat timing of run release5 measured 56.8 ps at SS,
54.8 ps at TT and 53.5 ps at FF in the base, and 54.9 ps at TT in the ECO
revision, whose clock nets are the base's.

Port budgets
============

A budget is the largest delay outside the block, as input delay on an input
and output delay on an output. It counts from the clock's mean arrival at the
block's registers, so the block's own clock insertion delay is not part of
it. The least delay is 0 on every port. Every port has a register directly
behind it, and the block's timing assumes a ``BUFx2_ASAP7_75t_R`` driving
each input and 4 fF on each output.

========================================================  ============  ========  ========  =========
ports                                                     clock         base      ECO       ``shift``
========================================================  ============  ========  ========  =========
``vox_valid``, ``vox_data``, ``vox_last``, ``vox_ready``  ``core_clk``  470 ps    588 ps    4.5 ns
``km_valid``, ``km_data``, ``km_done``, ``km_credit``     ``core_clk``  470 ps    647 ps    4.5 ns
``csr_*``                                                 ``reg_clk``   4.5 ns    4.5 ns    4.5 ns
``scan_in[39:0]``, ``scan_out[39:0]``                     ``core_clk``  470 ps    470 ps    4.5 ns
``scan_in[40]``, ``scan_out[40]``                         ``reg_clk``   4.5 ns    4.5 ns    4.5 ns
========================================================  ============  ========  ========  =========

``scan_en`` and ``scan_mode`` are constant in each mode: 0 in ``func`` and 1
in ``shift``. ``core_rst_n`` and ``reg_rst_n`` are asynchronous. Each reaches
only the first stage of its own synchronizer, within one core clock period,
and has no hold check.

Both revisions meet these budgets in run release5. The sign-off command
holds the base's; the revision's 588 and 647 ps are held by its own count
(``make eco-check``), because the specification's 470 ps entries bind those
ports first in the sign-off configuration.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low, and each is synchronized
inside the block in its own clock domain. Three rules concern the SoC beyond
the block's ports:

* The accelerator's link receiver must be reset with ``core_rst_n``. A core
  reset returns every lane's credit counter to 8, so a receiver that kept its
  entries would take more entries than it can hold.
* ``core_rst_n`` must be held low for at least three ``core_clk`` periods
  (3.53 ns). The receiver samples the same reset through its own
  synchronizer, and the credits stay in step only when both sides see it.
* ``reg_rst_n`` must be low at two or more rising edges of ``reg_clk``,
  which a pulse longer than two ``reg_clk`` periods (20 ns) ensures. After a
  one-edge pulse the register port can still raise the acknowledge of the
  abandoned access, and a requester reset by the same pulse would take it as
  the answer to its next request.

What a reset of one domain alone does, when the voxel stream is taken again
after a core reset, and what becomes of a register access that meets a reset
are given in the Ossa-KMB interface.

Register port
=============

An access is a four-phase handshake on ``reg_clk``:

#. The requester drives ``csr_we``, ``csr_addr`` and ``csr_wdata``, raises
   ``csr_req``, and holds all four steady until ``csr_ack`` rises.
#. The block carries out the access in the core domain, then raises
   ``csr_ack`` with ``csr_rdata``, which is valid while ``csr_ack`` is high
   and zero for a write.
#. The requester lowers ``csr_req``.
#. The block lowers ``csr_ack``. A new request may rise only after it has
   fallen.

An access takes about ten ``reg_clk`` cycles. The address and data cross into
the core domain as held values, captured after the request has passed its
synchronizer, which is why they must not change while ``csr_req`` is high.
The registers are listed in the interface specification (Ossa-KMB interface,
Registers).

Metal revisions
===============

Two metal revisions can be taken in place of the two revisions above:
``kmb_top_metal``, made from the base, and ``kmb_top_eco_metal``, made from
the ECO revision, since either may be the die that ships. Each keeps its
start's base layers, cells, pins, port budgets, clock tree, slices, power
grid and M8 and M9 wiring, and changes signal wiring on M1 to M7 alone, so
the SoC's floorplan, pin plan, power plan and clock plan do not change.

==================  ===================  ==========  ===========================
revision            made from            ``ID``      ``STATUS`` bit 3
==================  ===================  ==========  ===========================
base                RTL                  4B4D4201    0
ECO                 base                 4B4D4201    0
metal               base                 4B4D4202    credit stall
ECO metal           ECO                  4B4D4202    credit stall
==================  ===================  ==========  ===========================

Software tells the revisions apart by ``ID``. In a metal revision
``STATUS`` bit 3 reads 1 when some lane of the kernel-map link held no credit
in the core cycle of the read, so a driver that polls it sees the
accelerator's back-pressure (Ossa-KMB interface, Metal revisions). The
metal revisions' views differ from their start's in the netlist, the
extraction and the timing views only; their GDS differs on M1 to M7.

Scan
====

The block has 41 scan chains, each within one clock domain, without lockup
latches. In the ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both
clocks run at 10 ns. Chain ``j`` of slice ``i`` is on ``scan_in[4i + j]`` and
``scan_out[4i + j]``.

=========================  ========  ============  ==========  ============
scan ports                 level     clock         flip-flops  output
=========================  ========  ============  ==========  ============
0 to 31                    slices    ``core_clk``  1,741       inverted
32, 34 and 36              top       ``core_clk``  1,554       inverted
38                         top       ``core_clk``  1,554       not inverted
33, 35 and 37              top       ``core_clk``  1,555       not inverted
39                         top       ``core_clk``  1,555       inverted
40                         top       ``reg_clk``   124         inverted
=========================  ========  ============  ==========  ============

A bit sent on ``scan_in`` leaves ``scan_out`` after as many ``shift`` cycles
as the chain has flip-flops, inverted where the table says. A load of the
longest chain takes 1,741 cycles, 17.4 us at 10 ns. The lengths and
inversions are those that the scan shift simulation measured on the routed
netlists of run release5. The chains are stitched in the order of the clock
tree's leaves, so their inversions follow the layout and can change with it. The ECO revision adds no flip-flop and keeps the
base's chains, and the same run shifted all 41 chains of its netlist with the
same lengths and inversions.

Every flip-flop is on a chain except the first stage of each synchronizer.
``scan_mode`` is not read inside the block, because every register resets
synchronously through its scan flip-flop's data input. Only shifting has
been simulated: no capture cycle and no test pattern.

Power
=====

The supply pins are ``VDD`` and ``VSS`` on M9 only: 129 VDD straps at
x = 8.552 + 5.6k um and 130 VSS straps at x = 5.752 + 5.6k um, each 1.8 um
wide, so that a VDD strap has a VSS strap 1.0 um to its west. They run the
height of the core, from y = 10.0 to 354.5 um, and the ten of each rail east
of x = 672 um start at y = 61.0 um, above the PLL keep-out. Under them the
block's M8 straps of the same width and pitch cross the whole die. The pin
model and the split of the drop between the levels are derived in the
specification (Ossa-KMB specification, Power).

Bump array
----------

The block's IR figure signs off fed from an array of micro-bumps, which is a
requirement on the SoC's bump map over the block:

==========================  ===============================================================
item                        requirement
==========================  ===============================================================
pitch and pad               50 um in x and y, square pads of 25 um on the block's M9 straps
rails                       VDD and VSS alternating in a checkerboard, VDD where i + j is
                            even
positions                   x = 17.216 + 50i um (i = 0 to 14) and y = 32.255 + 50j um
                            (j = 0 to 6) from the block's origin; the VDD bump at
                            (717.216, 32.255) um lies over the PLL keep-out and feeds
                            nothing, which leaves 52 bumps a rail
feed                        each pad contacts every M9 strap of its rail under it, four or
                            five straps, along the pad's whole height
shifted maps checked        the same lattice moved by 25 um in x, in y and in both, as
                            analyses, each with the slice's drop within 3% a rail
==========================  ===============================================================

The drop from the SoC's bumps down to the M9 straps, through the pads and
any redistribution metal above M9, is not in the block's figures. A bump
map that leaves a rail's straps without a pad over any 50 um of their
length, or contacts fewer straps under a pad, is outside what the block was
signed off with.

==================================  ==================  ==================
figure, typical corner              base                ECO
==================================  ==================  ==================
power on the workload run           384.31 mW           384.35 mW
static IR drop at the top, fed      1.22% VDD,          1.22% VDD,
from the bump array                 1.13% VSS           1.13% VSS
static IR drop in a slice           0.19% VDD and VSS   the base's
sum of the two, per rail            1.41% VDD,          1.41% VDD,
                                    1.32% VSS           1.32% VSS
sum with the array shifted by       1.39% VDD,          the base's grid
half a pitch, worst of three        1.31% VSS
==================================  ==================  ==================

Every figure comes from run release5, the shifted arrays from the
analyses on its databases. The slices are frozen, so their own figure
carries over to the ECO revision. The memories' view power, 40.7 mW a slice
against the 26 mW that the requirements assume, makes every drop figure
conservative.

Memories
========

Each slice holds two ``fakeram_256x64`` and four ``fakeram_256x128``, 48 in
the block. The kit gives them a typical view only, which is used at every
corner with its 218 ps read and 50 ps setup and a 10% derate. Every figure
that passes through the memories is therefore an estimate: setup and hold of
paths into and out of them at every corner, the block's power, of which they
take 40.7 mW a slice, and the IR drop that follows from it.

The kit's simulation models OR each write into the stored word. Every
simulation of the block uses the project's own models of both memories
(``tb/models``), which replace the word on a write and drive X on the read
data in a cycle without a read. A simulation of the block's netlist in the
SoC must use them as well.

Hand-off views
==============

``make handoff`` builds the views from the routed databases into
``build/handoff/base``, ``build/handoff/eco``, ``build/handoff/metal`` and
``build/handoff/eco_metal``. Each folder holds the views
of ``kmb_top`` and of ``kmb_slice``, whose netlist the top's instantiates,
named after their level (``LEVEL`` below), and a manifest that lists every
file with its size, its SHA-256 checksum and the commit it was built from.

===========  ==============================================  ==========================================
view         files                                           content
===========  ==============================================  ==========================================
database     ``LEVEL.odb``, ``LEVEL.def``                    the routed database, and its DEF
layout       ``LEVEL.gds``                                   the top's with the slices merged in
abstract     ``LEVEL.lef``                                   pins, obstructions and supply pins
timing       ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,             timing model, each corner written in a
             ``LEVEL_FF.lib``                                session of its own, from constraints
                                                             without a driving cell
netlist      ``LEVEL.v``, ``LEVEL.physical.v``               routed netlist without and with the fill
                                                             and tap cells
parasitics   ``LEVEL_SS.spef``, ``LEVEL_TT.spef``,           the sign-off run's own extraction; the
             ``LEVEL_FF.spef``                               kit's rules have one corner, so the three
                                                             files hold the same extraction
constraints  ``LEVEL_SS.func.sdc``, ``LEVEL_SS.shift.sdc``,  one a mode and corner, written by the
             and the same for TT and FF                      flow; they read no other file
===========  ==============================================  ==========================================

Each file of a corner is read with the other files of that corner only. The
constraint files are written by the timer. The project's constraints of the
level and revision are applied to the routed database with the sign-off's
extraction, in a session of one corner, and the timer writes them out. Each
port delay therefore names its reference pin, the clock pin of the register
nearest the mean clock arrival at that corner, chosen as the sign-off chooses
it in its session of one corner, and no file is sourced. The register differs between
corners, and a file of one corner read at another would count the ports
from the wrong clock arrival. The crossing exceptions, derates, uncertainty, case analysis,
drivers and loads stand in the same file. Every setting of the project's
constraints is compared with the written file before it is kept. The files
carry no comments, so the reasons for the exceptions are found in the
project's constraints.

``make handoff-check`` reads each folder as the chip reads it: the kit's cell
Liberty and the memories' Liberty from the platform, the folder's netlist,
SPEF and constraints, and at the top the slice's Liberty view, one corner a
session. Any warning from reading a file fails, and so does a driver with
loads but no parasitics. In the functional mode the worst setup slack at SS
and hold slack at FF must lie within 23.5 ps (2% of the core period) of the
sign-off record. ``make handoff`` runs it last. A folder with a SPEF or a
Liberty file taken out, or with a port name changed in a constraint file,
failed the check.

The functional mode is read in OpenSTA, the timer of the sign-off. Timers
differ at an output delay's reference pin. OpenSTA counts from the
register's late clock arrival, while the layout tool's timer counts from its
early, derated arrival and credits the clock path that the register shares
with the launching one. On the revision's ``vox_ready`` path the two
differed by 35.1 ps with the same files. A chip timer of the second kind
reads the port paths lower than the figures below.

==============  ===================  ===================
level           setup at SS          hold at FF
==============  ===================  ===================
kmb_slice       30.0 ps (30.2)       10.9 ps (10.9)
kmb_top         141.7 ps (141.7)     8.1 ps (8.1)
kmb_top_eco     72.0 ps (69.4)       8.1 ps (8.1)
==============  ===================  ===================

The figures come from run release5's ``make handoff``, with the sign-off
record in brackets. All 16 readings pass. In run release3 the revision's top had
read 39.0 ps, on the same path that the sign-off times at 79.2 ps, and
failed the check (Hand-off reading record).

The slices are frozen, so the ECO revision's slice views are those of the
base, byte for byte, as the manifests of run release5 show.

Open items
==========

Run release5 (Release 1.2 record) gives SIGNOFF PASS at the slice and at
both tops. The items below are open.

==============================================  ==========================================================
item                                            state
==============================================  ==========================================================
request server's credit counter                 the block bench does not catch its two mutants; the unit
                                                bench does, with requests queued for servers that start
                                                late, which the block never does
flat timing of port paths                       read in the layout tool's timer, which counts them from
                                                the reference register's early arrival: in run rebuild3
                                                the revision's ``vox_ready`` read +8.6 ps there and
                                                79.2 ps at sign-off
revision budgets                                the sign-off command holds the revision's port delays only
                                                to 470 ps; the own count holds them to 647 and 588 ps
power                                           384.31 mW at TT on the workload, 0.14 mW over
                                                release3's 384.17 mW, which Release 1.2 aimed below
south input wires                               the 86 inputs in the south channel keep twice the
                                                spacing by a routing rule, which the sign-off's
                                                routing check holds to the LEF's spacing only
register port                                   the ``csr_*`` registers stand about 160 um from their
                                                pins, because the south channel holds no rows
hold margin                                     10.9 ps at FF inside the slice and 8.1 ps at the top
crosstalk                                       not timed, because the parasitics carry no coupling; the
                                                revision's new wires keep the clock nets' double spacing
hand-off constraints                            each corner's file names a reference register other than
                                                the sign-off's, within a picosecond of the mean arrival
==============================================  ==========================================================
