===========
Release 1.0
===========

Run release1 is one ``make signoff`` on a clean clone of commit 186908c, with
``build/`` empty, followed by ``make handoff`` in the same clone. It rebuilt
both levels and the ECO revision from their sources to GDS, ran the sign-off
command whole on ``kmb_slice``, ``kmb_top`` and ``kmb_top_eco`` with
``--record``, and ran the own checks of both revisions. The run took
2 hours 12 minutes on the shared machine, while a CI run of the same commit went on
beside it.

Verdicts
========

=============  ===========================================  ==================================
level          verdict                                      worst setup (SS) and hold (FF)
=============  ===========================================  ==================================
kmb_slice      SIGNOFF PASS, 28 checks passed               +38.0 ps, +1.2 ps
kmb_top        SIGNOFF PASS, 29 checks passed                                 +60.9 ps, +8.0 ps
kmb_top_eco    SIGNOFF PASS, 30 checks passed                                 +40.6 ps, +8.0 ps
=============  ===========================================  ==================================

``kmb_slice`` passed lock, size, structure, design, lvs, equiv, placement,
parasitics, electrical, slack, corners, crossings, rtl, grid, bench, routing,
exceptions, constrained, clocks, sdc, macros, power, ir, drc, coverage,
gatesim, mutants and goals; frozen, antenna, rebuilt, levels, faults and
record were not applicable. ``kmb_top`` passed lock, size, structure, design, equiv, rtl, coverage, bench, gatesim, crossings, placement, lvs, grid, macros, parasitics, electrical, slack, corners, power, mutants, ir, clocks, exceptions, constrained, sdc, routing, drc, levels and goals; frozen, antenna,
rebuilt, faults and record were not applicable. ``kmb_top_eco`` passed
the same 29 and frozen; antenna, rebuilt, faults and record were not applicable.
Record printed N/A on each level because it writes the figures to
``runs/signoff.csv`` and compares none.

.. code-block:: text

   SIGNOFF PASS kmb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Power at TT on the workload is 384.7 mW for the base and 384.8 mW for the
revision, each slice counting with the 46.8 mW of its own run. IR drop at the
top is 1.59% on VDD and 1.48% on VSS in both revisions, and 0.19% inside the
slice. The two tops were signed off side by side, each at four jobs.

Own checks
==========

=========================  =====================================================================
check                      result
=========================  =====================================================================
floorplan, base            PASS: slice at 54.0% (57.7% placed), outline 734.4 x 364.5 um (2.01),
                           keep-out empty, six channels of at most 12 um, chains of at most
                           1,741 (slice) and 1,555 (top) against 1,750
floorplan, revision        PASS: 529 kernel-map pins on M4 and M6 of the east edge, at least
                           20 um above the keep-out, in the base's order
SLVT share                 PASS: 0.23% slice, 3.18% top, 0.80% in all
four-state reset           PASS on the RTL: no control output unknown after reset
scan shift, base           PASS: 41 chains, 32 through the slices
scan shift, revision       PASS: 41 chains
flat timing, base          PASS: setup +50.4 ps and hold +10.1 ps at SS, setup +340.2 ps and
                           hold +7.7 ps at FF; skew 65.6 / 43.3 / 36.3 ps at SS / TT / FF
flat timing, revision      PASS: setup +50.4 ps and hold +9.6 ps at SS, setup +289.7 ps and
                           hold +7.7 ps at FF; skew 65.6 / 43.9 / 36.9 ps
ECO count                  PASS: 0 of 68,061 instances added, moved or resized (limit 15%);
                           12,565 flip-flops unchanged; 1,510 clock nets with 14,081 cells and
                           92,782 wires, vias and patches unchanged; slices and their views
                           unchanged; 596 ports at their budgets (km 647 ps, vox 588 ps)
=========================  =====================================================================

Hand-off
========

``make handoff`` wrote ``build/handoff/base`` (29 files, 2.1 GB) and
``build/handoff/eco`` (28 files, 2.0 GB). Each manifest names commit 186908c
and says that the tree held uncommitted changes: the run's own
``runs/signoff.csv`` rows and layout picture, which this record's commit
adds. The slice's views are byte-identical in both folders. The top's
manifest lines of the two revisions are:

.. code-block:: text

   base: kmb_top/kmb_top.gds             311451964  0681695f8ae5a321...
   base: kmb_top/kmb_top.lef                208191  d33dcbc48b785d65...
   base: kmb_top/kmb_top.odb             581859785  c95a523e8f2336d8...
   base: kmb_top/kmb_top.v                 8012571  c78a9e20ad212af9...
   base: kmb_top/kmb_top_SS.lib            1782458  ca2e05dde1606dd2...
   eco: kmb_top/kmb_top.gds              311799114  e972b3b28904d1db...
   eco: kmb_top/kmb_top.lef                 226340  fbd034404695438c...
   eco: kmb_top/kmb_top.odb              526674993  24c2adfd99c6e1d7...
   eco: kmb_top/kmb_top.v                  8012571  647f44699a5a19b9...
   eco: kmb_top/kmb_top_SS.lib             1682751  16a155894d479393...

Not run or open
===============

The four-state reset simulation ran on the RTL, not on either netlist. The
project's own equivalence run was not run on the revision's netlist. The
revision's own budgets are held by its own count, not by the sign-off
command. Five mutants survive the slice's mutant run, among them the request
server's credit counter. No run fed the top at discrete bump points.
