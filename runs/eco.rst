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
on a scan-in link. The project's own equivalence run covers the base's
placed netlist only; it was not run on the revision's netlist, which the
sign-off command's equiv check proved equal to the RTL. That own run on the
revision stays open.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS kmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

What was not checked
====================

The repair path of the script (buffers and sizing on interface paths, and hold
buffers on disturbed data nets) was not needed on this base. It was run once,
on an earlier base with the kernel-map output budget tightened to 800 ps,
where one resized cell in a second round took ``km_done`` from -28.4 ps to
+21.8 ps; hold buffers were never exercised. The revision's budgets of 647
and 588 ps are held by ``make eco-check`` on the constraints that the timer
read, because the specification's locked port entries bind these ports first
in the sign-off command, which then holds them to 470 ps only. At 44 places
new wires run closer to clock wires than the clock nets' double-spacing rule
asks; the router only warns, and the sign-off routing check does not judge
that rule. The four-state reset simulation runs on the RTL only, not on the
revision's netlist; the bench's reset runs are run on the revision's netlist
by the sign-off command's gate-level simulation.
