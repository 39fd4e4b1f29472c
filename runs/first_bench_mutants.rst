===========================
First bench and mutant runs
===========================

The sign-off command's bench check ran all ten runs of the top-level
testbench on the RTL with four lanes (commit 383d854) and passed them, in
86 s including the build. The workload run measured 888.9 voxels per
kilocycle while all eight slices walked the all-hit layer, against the goal
of 888. The whole all-hit layer gave 462.3 and the room scene 220.7, because
the table scan, the drain and the room scene's cache misses fall outside the
measuring window::

   PASS  bench        14 of 14 items passed, 86 s
   figures: bench_voxels_per_kcycle=888.9 bench_layer0_voxels_per_kcycle=462.3 bench_room_voxels_per_kcycle=220.7

The first mutant run (three lanes, commit 3dc4eb3, 760 s at six cores)
passed the control-logic bar and missed the bar over all modules by one::

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

=====================================  =====================================================
survivor                               what it changes
=====================================  =====================================================
distributor queue full, bit 0 of the   a queue reports full one entry early, so insertion
depth inverted                         slows
request server response credits, bit   credits toward the crossbar go wrong, seen only when
0 of the sum inverted                  responses are held back
walk entry queue room, bit 1 stuck     the room is overestimated, seen only when a lane's
                                       credits run out in full flow
clear address bit 7 inverted           the clear writes every address in another order
displaced block's way-1 set, one bit   the displaced block lands in a wrong set, seen only
inverted                               with a displacement in that slice
=====================================  =====================================================

Each survivor is answered by a sharper bench check or case, listed in the
testbench's test plan.
