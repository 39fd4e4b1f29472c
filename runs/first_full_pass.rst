================
First full pass
================

Both levels were taken from their RTL through scan, clock trees, routing,
fill and GDS, and the sign-off command was run whole on each. The slice's
run passes every check. The top's run passes 28 checks and fails routing, where the sign-off
command finds 4,800 end-of-line faults on M5 at the slices' pins that the
router did not report.

Top route
=========

The first top route (run top-r0, flow of commit f4a21e2) ended with 7,741
router violations, nearly all shorts on M5 and M6 at y = 147 um and 217 um,
the pin edges of the two rows of slices:

.. code-block:: text

   [WARNING DRT-9910] 7741 violations are left after 5 rounds; this layout does not close.
   Short  M5  4064      Short  M6  3453      Lef58EolKeepOut  M6  62

The slice's abstract had blocked each layer over the whole outline, its own
pins included, so every wire that reached a pin touched the blockage. The
abstract now keeps the drawn shapes within 2 um of the edge and blocks only
the inside (run top-r1, 69 violations left, each a top wire beside the
slice's own wire on a pin). With those edge shapes written as drawn rather
than merged, the top routes with no violation (run top-r2).

Slew
====

The slice's first whole run failed one check, at 21 clock-gate enables:

.. code-block:: text

   fail slew/func/SS: 21 pins over; worst u_walk.u_cache.g_entry[4].u_gate.u_icg/SE 0.3218 ns (at most 0.32)

One buffer drove the scan enable to 60 loads, which placement's repair had
left exactly at the limit. A fanout bound of 24 at placement gives the scan
enable a buffer tree (15 loads on that net), and the slice's next run passed
every check. The top's first run showed the same on 129 pins, up to 45 ps
over, on long scan enable and repair nets. The top now repairs slew to 10%
under the limit at every stage, and the flow's own report then shows 221.7 ps
as its worst slew against 320.

GDS merge
=========

The top's first whole run failed LVS before any trace, because the lower
row of slices was not in place in the GDS:

.. code-block:: text

   fail gds/cells: 8 cells differ between the GDS and the database: u_slice4 (kmb_slice) is not at its place in the GDS, ...

The layout reader mirrors a flipped block (DEF orientation FS) about its
placement point rather than within its outline, so the four lower slices
lay 137 um below the die. The merge script now places every block again
from the DEF with its outline's lower-left corner on the placement point,
and the top's next run passed LVS.

Results
=======

=====================  ========================  ========================
figure                 kmb_slice                 kmb_top
=====================  ========================  ========================
verdict                SIGNOFF PASS, 27 checks   SIGNOFF FAIL, 28 of 29 
setup WNS, any corner  +38.0 ps                  +72.0 ps  
hold WNS, any corner   +1.2 ps (FF)              +7.8 ps (FF)
IR drop                0.189% VSS, 0.187% VDD    1.59% VDD, 1.48% VSS
DRC, LVS               0, pass                   0, pass
power at TT            46.8 mW (40.7 memories)   384.3 mW, the slices in
cells at synthesis     29,106                    33,680
cells routed           35,455                    62,779
=====================  ========================  ========================

The slice's worst setup path runs from ``xr_in_data[125]`` into
``u_walk.u_miss.response_data_q[125]``, and its worst hold path from
``num_mark[2]`` into ``u_insert.u_numbers.num_mark_q[2]`` at FF. The figures
of both runs are in ``runs/signoff.csv``. Paths through the memories are
estimates, because their views are typical only.

Routing at the top
==================

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 5068 s
           fail rules/Lef58EolKeepOut/M5: 4800 in .../routing/violations.txt: _12566_ and inst:u_slice0 at 31.824 217.434 um, ...

Each fault is a top wire that ends on a slice pin beside the slice's own wire
on that pin, which the abstract writes as an obstruction. The two are one
net in the merged layout, and the deck's DRC of the merged GDS passes, but
the check reads the top against the abstract and counts the obstruction as
another object. The fix is to write the slice's own metal that touches a
pin into that pin's shape. It was not run before this record, so routing at
the top stays open.

What is open
============

The scan chains are longer than about 1,100 flip-flops, because the plan
fixes the chain counts. Hold is thin: 1.2 ps inside the slice and 0.4 ps in
the flat run at SS. The ECO revision has not started.
