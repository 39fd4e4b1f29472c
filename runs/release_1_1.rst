===========
Release 1.1
===========

Release 1.1 feeds the top's IR check from the micro-bump array and carries
the M8 and M9 mesh that meets the drop so fed (Ossa-KMB specification,
Power). Run release3 is one ``make signoff`` on a clean clone of commit
fe7ed03, with ``build/`` empty, followed by ``make handoff`` in the same
clone. It rebuilt both levels and the ECO revision from their sources to GDS,
ran the sign-off command whole on ``kmb_slice``, ``kmb_top`` and
``kmb_top_eco`` with ``--record``, ran every own check of both revisions, and
after the two tops' sign-off the drop sums and the strap and cut currents;
its four IR analyses were stopped and ran again (Supply drop). The sign-off took 2 hours 37 minutes and the hand-off
3 minutes. A CI run of the same commit passed in 1,116 s beside run
rel-try2, and one of commit b479dbb in 1,240 s, both with an empty home.

Two attempts came before it and were stopped: run
rel-try1 on commit 3058259 failed the netlist simulation (below) and was
stopped once that was known, and run rel-try2, the first clone of fe7ed03, was
stopped after its slice sign-off (SIGNOFF PASS) by a command that was meant
to stop the earlier run. Neither gives a figure here.

Verdicts
========

=============  ===============================  ===================  ===================
level          verdict                          worst setup (SS)     worst hold (FF)
=============  ===============================  ===================  ===================
kmb_slice      SIGNOFF PASS, 28 checks passed   +38.0 ps             +1.2 ps
kmb_top        SIGNOFF PASS, 29 checks passed   +68.2 ps             +3.8 ps
kmb_top_eco    SIGNOFF PASS, 30 checks passed   +68.2 ps             +3.8 ps
=============  ===============================  ===================  ===================

.. code-block:: text

   SIGNOFF PASS kmb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Beside release2
===============

=====================================  ===========================  ===========================
figure                                 release2 (6b37a51)           release3 (fe7ed03)
=====================================  ===========================  ===========================
worst setup at SS, top                 +60.9 ps                     +68.2 ps
worst hold at FF, top                  +8.0 ps                      +3.8 ps
worst setup at SS, revision            +41.8 ps                     +68.2 ps
worst hold at FF, revision             +8.0 ps                      +3.8 ps
flat timing, base, SS setup / hold     +50.4 / +10.1 ps             +50.7 / +16.4 ps
flat timing, base, FF setup / hold     +340.2 / +7.7 ps             +333.1 / +4.4 ps
flat timing, revision, SS setup        +50.4 ps                     +13.1 ps
flat timing, revision, FF setup/hold   +289.2 / +7.7 ps             +288.3 / +4.4 ps
skew across the hierarchy, SS/TT/FF    65.6 / 43.3 / 36.3 ps        65.0 / 49.2 / 44.5 ps
power at TT, base / revision           384.7 / 384.8 mW             384.2 / 384.2 mW
routed top cells without fill          75,136                       73,699
of them clock tree / hold buffers      1,361 / 13,056               693 / 12,038
top signal wire                        1,177,810 um                 1,199,587 um
slice                                  every figure                 unchanged
=====================================  ===========================  ===========================


Runs repeat exactly at a fixed thread count (the routed DEF of run grid3
and of this run are the same file, byte for byte), so no move is noise: each
follows from the new layout. The V7 cuts of the new mesh take M7 tracks,
which the routability-driven placement reads, so placement took another
course from its first iterations, and every later stage with it. The clock
tree builder then did not pair cells for a deep tree, as it had on
release2's placement: 693 clock buffers against 1,361, leaves of up to 16
registers against 8 to 11, 12 levels against 15, and latency 309 to 557 ps
against 304 to 548 ps in the tree builder's own estimate. Larger leaves put more neighbouring registers on one
buffer, so about 1,000 fewer hold buffers were needed, and the flat skew at
TT and FF rose by 5.9 and 8.2 ps, within its 100 ps.

The worst setup of the base is the same path as in release2, the
sequencer's ``place_accepted_q[0]`` to ``index_q[15]``, now 7.3 ps longer in
slack. The revision's worst setup was the voxel input ``vox_data[37]`` at
the locked 470 ps in release2; in the new layout the revision's port paths
all have more than the base's worst, so both revisions record the
sequencer path. The worst hold at FF moved to the distributor's queue 5,
``data_q[1]`` to ``data_q[24]``, a register path that the flow repaired on
the global route to the data paths' 20 ps margin and that the routed wires read
about 16 ps shorter; the flow's own figure for it is 4.4 ps. In the revision's
flat timing at SS the worst path is ``u_intake.ready_q`` to ``vox_ready``
at the revision's 588 ps: in this placement the register's output takes
431 ps of buffers and wire to its pin, and the path keeps 13.1 ps. Power
fell by 0.5 mW, 0.1%, in the direction of the smaller clock tree and the
fewer hold buffers; it was not split further.


Supply drop
===========

=======================================  ================  ================  ==================
drop at TT                               VDD               VSS               run
=======================================  ================  ================  ==================
top, bump-fed, sign-off, both revisions  1.22% (8.55 mV)   1.13% (7.91 mV)   release3
slice                                    0.19%             0.19%             release3
sum, bump-fed                            1.41%             1.32%             release3 (ir-sum)
top / sum, array shifted 25 um in x      1.20% / 1.39%     1.12% / 1.31%     ir-rel3 (b479dbb)
top / sum, array shifted 25 um in y      1.21% / 1.39%     1.11% / 1.30%     ir-rel3 (b479dbb)
top / sum, array shifted in both         1.20% / 1.38%     1.09% / 1.28%     ir-rel3 (b479dbb)
top / sum, fed along every M9 strap      0.96% / 1.15%     0.86% / 1.05%     ir-rel3 (b479dbb)
top, bump-fed, old grid                  2.94%             3.11%             ir-bumps1
=======================================  ================  ================  ==================

The limits are 2.6% at the top and 3% for the sum, a rail. The sign-off
check held VDD at 5,954 points and VSS at 6,006, the committed points, which
``make bump-points-check`` wrote again from the routed base without a
difference and ``make bump-check`` and ``make bump-check-eco`` found on a
routed M9 strap of their rail in each revision. ``make bump-currents``
read the largest currents of the feed: 2.51 mA along one M9 strap out of a
pad (VDD), 1.69 mA through one crossing of 36 V8 cuts (VDD, 47 uA a cut)
and 1.41 mA through one crossing of 27 V7 cuts (VSS, 52 uA a cut).

The release run's own last step, ``make ir-analyses`` of commit fe7ed03,
was stopped once it had started: its configurations, written under names of
their own, did not find the slice's sign-off run, so the slices counted at
no power (9.6 mW in all, found on a trial of the strap-fed analysis while
the release run was under way),
and the sums would have met without them. Commit b479dbb writes the slice's
power into those configurations and fails a sum whose slices are not at
eight times the slice run's power. Its ``make ir-analyses`` then ran on the
release run's routed base, which is the same DEF, with the slice report of
run release3; the rows above marked b479dbb are that run (ir-rel3), each with the slices
at 374.6 mW, eight times the slice run's 46.8 mW. The release run's
``make signoff`` therefore ended with status 1 on that step alone, after all
three verdicts and every other own check had passed.

The bump check was seen to fail once: with the VDD strap at x = 322.152 um
moved 2 um east in a copy of the routed DEF, ``scripts/bump_sources.py
check`` found 104 of the 5,954 VDD points off every strap of their rail and
failed:

.. code-block:: text

   bump-check: VDD 5850 of 5954 points on a M9 strap of VDD
   bump-check: VDD point off every M9 strap of its rail: M9 (322.152, 19.755)
   bump-check: VSS 6006 of 6006 points on a M9 strap of VSS
   bump-check: FAIL moved_strap.def

Own checks
==========

==========================  =====================================================================
check                       result
==========================  =====================================================================
bump points and on-strap    PASS: the committed points are the routed base's; 5,954 VDD and 6,006
check, both revisions       VSS points on a strap of their rail in each revision
IR sums, both revisions     MEETS: 1.41% and 1.32% against 3%
floorplan, both revisions   PASS
SLVT share                  PASS: 0.23% slice, 2.52% top, 0.67% in all
four-state reset            PASS on the RTL and on the routed netlists of both revisions
equivalence of the routed   EQUIVALENT (exit 0) for the slice, the base's top and the revision's
netlists                    top
scan shift                  PASS: 41 chains in each revision, 1,741 through each slice, 1,554 or
                            1,555 at the top, 124 on ``reg_clk``
flat timing, base           PASS: SS setup +50.7 ps and hold +16.4 ps, FF setup +333.1 ps and
                            hold +4.4 ps; skew 65.0 / 49.2 / 44.5 ps at SS / TT / FF
flat timing, revision       PASS: SS setup +13.1 ps and hold +16.4 ps, FF setup +288.3 ps and
                            hold +4.4 ps; skew 65.0 / 49.2 / 44.5 ps
ECO count                   PASS: 0 of 66,624 instances changed; 12,565 flip-flops; 842 clock nets
                            with 85,682 wires, vias and patches unchanged; slices and views
                            unchanged; 596 ports at 647 and 588 ps
ECO clock spacing           none of the router's warnings of metal inside a clock rule's spacing
unit bench and mutants      UNIT PASS; kmb_slice 110 survives, as expected
IR analyses                 stopped in the release run (above); run again by b479dbb
==========================  =====================================================================


Hand-off
========

``make handoff`` wrote ``build/handoff/base`` and ``build/handoff/eco``, each
manifest naming commit fe7ed03. ``make handoff-check`` read each folder in
fresh sessions, one a level, mode and corner, and 15 of 16 passed; it
failed the revision's top in the functional mode at SS:

==============  =======================  ======================
level           setup at SS (record)     hold at FF (record)
==============  =======================  ======================
kmb_slice       26.0 ps (38.0)           2.3 ps (1.2)
kmb_top         59.2 ps (68.2)           4.4 ps (3.8)
kmb_top_eco     39.0 ps (68.2)           4.4 ps (3.8)
==============  =======================  ======================

.. code-block:: text

   setup against the sign-off record: 39.0 ps here, 68.2 ps recorded, -29.3 ps (tolerance 23.5 ps)
   fail: setup slack 39.0 ps differs from the recorded 68.2 ps by more than 23.5 ps

The folder's worst path is ``u_intake.ready_q`` to ``vox_ready`` at the
revision's 588 ps. The sign-off timed that path at 588 ps as well, with
79.2 ps of slack, and recorded the sequencer path as the worst. The cause
was found in run rebuild3, the rebuild of release3 on commit 596a1a6, which
repeats release3 exactly (Hand-off reading). The layout tool's timer, which
read the folders, takes an output delay's reference register at its early,
derated clock arrival with credit for the shared clock path, while the
sign-off's timer takes the late arrival, which made 35.1 ps of the 40.2 ps
on that path. The folder's SPEF was the flow's extraction (3.6 ps), and its
constraints took one reference register for SS, TT and FF together (1.5 ps
with the sign-off's own choice). The slack is met in every reading. Since
commit 767849f all 16 readings pass on the same databases (run handoff-t2).

How the grid and the hold repair came about
===========================================

The runs are in the run table. Run grid0 rebuilt the layout of commit
de2ca04 (the release 1.0.1 design) to read the global route before the
change. Run grid1 (commit 71f23d3) is the new mesh: its power and IR trials
(run ir-grid1, with the slices at release2's 46.8 mW) gave 1.22% on VDD and
1.13% on VSS fed from the bumps, and 1.20% and 1.12% (x), 1.20% and 1.09%
(both) with the array shifted; five trials side by side ran out of memory,
which stopped the VDD analyses of the y shift and of the strap feed.

The new mesh changes the V7 cuts over the M7 straps and so the global
router's M7 capacity, which the routability-driven placement reads: from
placement on, the layout is a new one. Its clock tree was built without the
tree builder's paired joins for deep trees, 693 clock buffers against 1,361,
with leaves of up to 16 registers. On that layout sign-off's timing (run
sta-grid1) read hold at FF 12.8 ps short on ``scan_in[34]``, a scan input
whose chain's first register sits on a gated leaf about 60 ps later than the
reference register of the port budgets. The flow repaired that path on the
global route to the scan chains' 10 ps margin, and routing and sign-off's
extraction took at least 22.5 ps from it. A margin of its own for the input ports'
paths was tried at 30 ps (run grid2, not committed), where the flow read
+8.1 ps and sign-off -6.4 ps on the same path: the flow read it 18.3 ps
longer than sign-off (4.1 ps in the reference register's clock, 5.9 ps in
the port wire and buffer, 8.5 ps in the capture clock). At 50 ps (run grid3,
commit de2f97a) the flow reads +37.2 ps on it, and sign-off's slack check
gave +3.8 ps at FF, on a register path.

Run rel-try1 then failed the netlist simulation of both tops from one of
the three random starts: at the first edges, before the core reset had
reached it, the routed top's ``vox_ready`` register held 1, and the bench
judged that as a rise after reset, since its own synchronizer starts out of
reset. The same netlist passes from the other starts and from all ones, and
release2's netlist had held 0 there by chance. The bench now starts that
check at the first reset that it sees, as its unknown check always did
(commit fe7ed03); the netlist simulation then passed 24 of 24 (run
gsim-grid3).

Not run or open
===============

The revision's hand-off check failed as above, and passes since commit
767849f. Crosstalk is not timed,
because the parasitics carry no coupling. The sign-off command holds the
revision's port delays only to the locked 470 ps; the own count holds them
to 647 and 588 ps. Hold is thin: 1.2 ps in the slice, 3.8 ps at the top and
4.4 ps in flat timing. The request server's credit mutants survive the block
bench and are caught only by the unit bench. The strap and cut currents are
reported and not held to a limit, since the specification gives none; the
drop from the SoC's bumps through the pads to M9 is not in the figures. The
M9 straps were not aligned with the bump columns, since every pad covers
four or five straps of its rail wherever it lies. The hold repair's margin
for the input ports' paths, 50 ps, was set from one path's readings and
not swept.
