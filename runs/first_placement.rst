===============
First placement
===============

Both levels were placed on the designed floorplan, first with three lanes
(commit 3dc4eb3) and then with four (commit d06c7b6). Scan flip-flops are
swapped in after the floorplan, and chains are stitched by location after a
first global placement. The placement stage repairs setup timing and fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply.

Results
=======

=============  ================  ================  ================  ================
figure         slice, 3 lanes    top, 3 lanes      slice, 4 lanes    top, 4 lanes
=============  ================  ================  ================  ================
die (um)       158.1 x 126.4     744.8 x 342.9     155.5 x 137.2     734.4 x 364.5
WNS before     +46.4             -164.7            -51.9             -103.4
repair (ps)
WNS (ps)       +89.9             +112.3            +79.4             +118.5
TNS (ps)       0                 0                 0                 0
placed cells   --                46,882            31,849            44,699
SLVT share     1.1%              1.2%              1.2%              2.3%
=============  ================  ================  ================  ================

Outline
=======

With three lanes the slice was sized from its 126.4 um macro columns, and
the top's outline came out 2.32 to 1 against about 2 to 1, as the floorplan
check reported::

   check_floorplan/kmb_top  outline 770.7 x 332.8 um, 2.32 to 1

The slice is now 137.16 um tall, which keeps 54% starting utilization at a
width of 155.52 um, and the top is 734.4 x 364.5 um, 2.01 to 1.

Constraint check at the top
===========================

The first top placement failed its own check::

   check failed: check_setup: Warning: There are 2 input ports missing set_input_delay.
   check failed: check_setup: Warning: There are 18 unconstrained endpoints.

Two endpoints were the first stages of the reset synchronizers. The reset
inputs are asynchronous and bounded by set_max_delay alone, which the timer
does not count, so the check now lets through the ports and first stages that
the top's settings name. The sign-off command's early run judges the same
inputs as bounded. The other 16 endpoints were the request tag's upper bit,
which the slice ties low with three lanes and so has no timing arc in the
slice's view. With four lanes the bit is live.

Worst paths
===========

Before repair, the slice's worst path ran from a lane's neighbor tag through
the row cache compare and row select into the entry assembly (about 1.06 ns
of arrival). The top's ran from a link register at the north-east corner
along scan chain 39 to ``scan_out[39]`` in the south channel, which carries
470 ps of output delay in the functional mode. Repair buffered both.

Unchecked
=========

No clock tree, hold repair, global route in the flow, or FF corner. Scan
chains are longer than about 1,100 flip-flops: the slice has four of about
1,750 and the top eight of about 1,555, because the plan fixes four chains a
slice and the top's eight core chains.
