============
ECO revision
============

The SoC floorplan revision moves the kernel-map bus to the east edge above the
PLL keep-out and raises the kernel-map budget to 647 ps and the voxel budget
to 588 ps. ``make eco`` applies it to the base's routed database of the
release run (run release1, commit 186908c) as one script, and writes the
revision into ``build/flow/kmb_top_eco``. The figures below come from that
run's ECO log and own checks.

Result
======

The script found the interfaces within their new budgets on the base's
wiring, so it added, moved and resized no cell. Only the moved pins' nets were
routed again.

=============================================  ===============================
figure                                         revision against the base
=============================================  ===============================
instances added, moved or resized              0 of 68,061 (0.0%, limit 15%)
flip-flops                                     12,565, unchanged by name
clock nets held as special wiring              1,510 (92,782 shapes)
clock nets changed, wire by wire               0
nets routed again                              548: 529 moved-pin nets laid
                                               anew, 19 moved by the router
router violations                              0
kernel-map pins                                529 on M4 and M6, y = 316.2 to
                                               352.9 um, at least 20 um above
                                               the keep-out
run time                                       about 4 minutes
=============================================  ===============================

Slack on the moved interfaces, from the script's own timing at SS (setup) and
FF (hold) with the revision's constraints:

==================  ========================  ========================
interface           base wiring, new budgets  revision
==================  ========================  ========================
km_* inputs         +62.3 / +58.6 ps          +42.4 / +69.4 ps
km_* outputs        +275.7 / +56.8 ps         +187.6 / +48.8 ps
vox_* inputs        +29.2 / +19.0 ps          +29.0 / +19.0 ps
vox_* outputs       +187.9 / +143.1 ps        +137.0 / +113.1 ps
whole design        --                        +29.0 / +7.7 ps
==================  ========================  ========================

The voxel inputs bind: their registers stand right behind the west pins, and
the 118 ps taken from the budget leaves 29 ps. The kernel-map inputs lose 20 ps
to the longer route from the east pins to the output bank.

Sign-off
========

The revision's whole sign-off run in run release1 gave SIGNOFF PASS with 30
checks, among them frozen (ports, logic, clock tree and outline against the
base's routed DEF), equiv against the frozen RTL, gatesim of every bench run
on the revision's netlist, the one-edge reset runs included, and drc, lvs and
routing of the revision's layout. Its worst setup is +40.6 ps at SS, on
``vox_data[37]`` into its intake register, and its worst hold +8.0 ps at FF,
on a scan-in link.

In run release2, with the clock spacing held in the reroute, the revision
gave SIGNOFF PASS again with 30 checks, worst setup +41.8 ps at SS and hold
+8.0 ps at FF, and the stage reported no clock spacing warning (Release 1.0.1).

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS kmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Clock spacing in the reroute
============================

The clock nets carry the tree's non-default rule, which doubles the spacing
on every routing layer (36 nm on M2 and M3, 48 nm on M4 and M5, 64 nm on M6
and M7). The script held every clock net through the route as special
wiring, and the router keeps only the layer's own spacing from special
wiring. New wires could therefore pass a clock wire at single spacing, which
is a crosstalk risk that the extracted parasitics do not time and that the
sign-off routing check, which holds such nets to the LEF spacing, does not
report. In run release1 the routing check of the finishing session warned of
69 such places, the first on ``clknet_9_3_0_core_clk``. An earlier version of
this record gave 44, a figure that no log of the run holds. The base's routed
layout has none.

The script now takes every clock net whose wiring comes within 5 um
(``eco_clock_reach``) of the pins of a net to route out of the router's copy
of the design, and passes each of its wires, vias and patches to the router
as an obstruction. Shapes under the rule carry the rule's spacing as the
obstruction's minimum spacing, while tapered shapes at pins keep the layer's
own. Clock nets further away stay special wiring. The splice still takes
every clock net's wiring from the edited DEF, so the wire-by-wire comparison
is unaffected. Only nearby nets are held this way because the router redoes
the pin access of signal wires beside an obstruction. In trial route sessions
on the edit of run release1, holding all 1,510 clock nets as obstructions
moved 1,126 signal nets across the die, and holding the 577 nets with the
rule moved 135 and left 13 markers where an obstruction met a leaf net's
special wiring at a clock buffer.

The stage now fails when the route or finishing session warns of metal
inside a non-default rule's spacing (the pattern is named in ``tools/``), and
when that pattern is not set. The old holding, run again with this check
(run eco-sp0), routed as in run release1 and then stopped on the finishing
session's warning of the same 69 places:

.. code-block:: text

   eco: 1510 clock nets written as special wiring (92782 shapes) for the router
   eco: 548 signal nets have new wiring: 529 laid anew and 19 moved by the router; 1510 clock nets keep their own
   eco: 0 violations in the revision's layout

With the fix (run eco-sp1) the script printed:

.. code-block:: text

   eco: 37 clock nets near the nets to route held as obstructions (3668 shapes), 1473 as special wiring (89114 shapes)
   eco: 580 signal nets have new wiring: 529 laid anew and 51 moved by the router; 1510 clock nets keep their own
   eco: 0 violations in the revision's layout
   eco: metal inside a clock net's spacing rule: none

==========================================  ========================  ========================
figure                                      release1 (special         eco-sp1 (obstructions
                                            wiring only)              near the reroute)
==========================================  ========================  ========================
places inside a clock net's rule spacing    69                        0
clock nets held as obstructions             0                         37 (3,668 shapes, 255
                                                                      at the rule's spacing)
clock nets held as special wiring           1,510 (92,782 shapes)     1,473 (89,114 shapes)
signal nets moved by the router             19                        51, all in the
                                                                      north-east column
router violations, layout violations        0, 0                      0, 0
km_* inputs, setup SS / hold FF             +42.4 / +69.4 ps          +41.0 / +70.5 ps
km_* outputs                                +187.6 / +48.8 ps         +205.2 / +46.4 ps
vox_* inputs and outputs                    +29.0 / +19.0,            unchanged
                                            +137.0 / +113.1 ps
whole design                                +29.0 / +7.7 ps           +29.0 / +7.7 ps
own count                                   pass                      pass
==========================================  ========================  ========================

Runs eco-sp0 and eco-sp1 started from the routed base of run release1 in
folders of their own. The reach of 5 um rests on this one edit, and the
failing check stands behind it. The repair rounds, which reroute the nets of
new and resized cells, have not run with the obstructions. The router noted
three spacing items against obstructions that it does not count, and the
finishing check on the real wiring found none. Crosstalk is still not timed,
but no new wire now runs nearer a clock wire than its rule allows.

Equivalence and reset on the netlist
====================================

The revision's routed netlist is proved equal to the frozen RTL by the
project's own equivalence run (``make eco-equiv``), in the job that proves
the base's placed netlist. The slices are black boxes compared at their
pins, ``scan_en`` and ``scan_mode`` are held at 0, ``scan_out`` is taken off
both sides, and the tap cells are dropped. The routed netlist holds no fill
cells. The revision has no synthesis of its own, so the base's synthesis
stages guide the proof. The same job runs on the base's routed top and on the
routed slice. On the netlists of run release1:

=============  =========  =====  ==============  ===============  ==========  =====
netlist        instances  taps   compare points  registers        verdict     time
=============  =========  =====  ==============  ===============  ==========  =====
revision top   62,424     7,075  3,036           12,712           equivalent  7.6 s
base top       62,424     7,075  3,036           12,712           equivalent  7.8 s
slice          30,806     2,390  1,015           7,002 / 6,984    equivalent  6.8 s
=============  =========  =====  ==============  ===============  ==========  =====

At the top the compare points are the 555 outputs and the 2,040 slice input
pins among others. The slice's registers are counted in the RTL and in the
netlist. A copy of the revision's netlist in which one AND3 cell in the
fan-in of ``u_link.done_q`` was made an OR3 was found not equivalent in
30 s, with ``km_done`` as the differing output.

``make four-state-base`` and ``make four-state-eco`` run the reset bench on
each revision's routed top with the routed slice, from unknown flip-flops,
clock-gate latches and memory words. Both pass, and ``vox_ready`` rises
320 ns (272 core cycles) after the resets are released, as in the RTL run.
No control output was unknown after reset, and the bench was not changed.
A copy of the revision's netlist in which ``u_link.done_q`` takes its own
output in place of its reset logic failed:

.. code-block:: text

   unknown control output at 76000: vox_ready 0 km_valid 00000000 km_done x csr_ack 0
   FOUR-STATE FAIL: 599 cycles with an unknown control output, vox_ready 1

The cells run without delays, so the run says nothing about races in the
clock tree.

What was not checked
====================

The repair path of the script (buffers and sizing on interface paths, and hold
buffers on disturbed data nets) was not needed on this base. It was run once,
on an earlier base with the kernel-map output budget tightened to 800 ps,
where one resized cell in a second round took ``km_done`` from -28.4 ps to
+21.8 ps; hold buffers were never exercised. The revision's budgets of 647
and 588 ps are held by ``make eco-check`` on the constraints that the timer
read, because the specification's locked port entries bind these ports first
in the sign-off command, which then holds them to 470 ps only. Crosstalk is
not timed at either level.
