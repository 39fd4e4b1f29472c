=============
Release 1.0.1
=============

Run release2 is one ``make signoff`` on a clean clone of commit 6b37a51, with
``build/`` empty, followed by ``make handoff`` in the same clone. It rebuilt
both levels and the ECO revision from their sources to GDS, ran the sign-off
command whole on ``kmb_slice``, ``kmb_top`` and ``kmb_top_eco`` with
``--record``, and ran every own check of both revisions. The sign-off took
2 hours 4 minutes and the hand-off 2 minutes, while a CI run of the same commit
went on beside it (passed, 18 minutes). The design and the base's layout are
those of Release 1.0. The revision was routed again with the clock nets' spacing
held (ECO revision, Clock spacing in the reroute).

Verdicts
========

=============  ===============================  ===================  ===================
level          verdict                          worst setup (SS)     worst hold (FF)
=============  ===============================  ===================  ===================
kmb_slice      SIGNOFF PASS, 28 checks passed   +38.0 ps             +1.2 ps
kmb_top        SIGNOFF PASS, 29 checks passed   +60.9 ps             +8.0 ps
kmb_top_eco    SIGNOFF PASS, 30 checks passed   +41.8 ps             +8.0 ps
=============  ===============================  ===================  ===================

.. code-block:: text

   SIGNOFF PASS kmb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The base's figures equal those of run release1. In the revision the worst
setup moved from +40.6 to +41.8 ps and the power from 384.769 to 384.767 mW,
which are the only changes to ``runs/signoff.csv``. Power at TT on the
workload is 384.7 mW for the base and 384.8 mW for the revision. The drop fed
along every M9 strap is 1.59% on VDD and 1.48% on VSS at the top, in both
revisions, and 0.19% inside the slice. The mutant runs caught 28 of 30 and 18
of 20 at each level. The slice's survivors are 5, 23, 97 and 110, and the
row-cache mutant (31) is now caught by the ``cache`` run.

Own checks
==========

==========================  =====================================================================
check                       result
==========================  =====================================================================
floorplan, both revisions   PASS, as in Release 1.0
SLVT share                  PASS: 0.23% slice, 3.18% top, 0.80% in all
four-state reset            PASS on the RTL and on the routed netlists of both revisions
equivalence of the routed   EQUIVALENT (exit 0) for the slice, the base's top and the revision's
netlists                    top
scan shift                  PASS: 41 chains in each revision, 1,741 through each slice, 1,554 or
                            1,555 at the top, 124 on ``reg_clk``
flat timing, base           PASS: SS setup +50.4 ps and hold +10.1 ps, FF setup +340.2 ps and
                            hold +7.7 ps; skew 65.6 / 43.3 / 36.3 ps at SS / TT / FF
flat timing, revision       PASS: SS setup +50.4 ps and hold +10.6 ps, FF setup +289.2 ps and
                            hold +7.7 ps; skew 65.6 / 43.3 / 36.3 ps
ECO count                   PASS: 0 of 68,061 instances changed; 12,565 flip-flops; 1,510
                            clock nets with 92,782 wires, vias and patches unchanged; slices and
                            views unchanged; 596 ports at 647 and 588 ps
ECO clock spacing           none of the router's warnings of metal inside a clock rule's spacing
                            (69 in run release1)
unit bench and mutants      UNIT PASS; kmb_slice 23 caught at pattern 8,041, kmb_top 4 at
                            21,008, kmb_slice 110 survives, as expected
bump-fed IR (analysis)      top 2.94% VDD and 3.11% VSS; with the slice 3.13% and 3.30% against
                            3%, which misses and stands in ``signoff/pending``
==========================  =====================================================================

Hand-off
========

``make handoff`` wrote ``build/handoff/base`` (28 files, 2.1 GB) and
``build/handoff/eco`` (28 files, 2.0 GB). Each manifest names commit 6b37a51
with no uncommitted change outside ``runs/``, where the run itself renewed
``runs/signoff.csv``. Each folder holds its own two constraint files a level,
written by the timer, and no crossings file. ``make handoff-check`` read each
folder in fresh sessions, one a level, mode and corner, and all 16 passed:

==============  =======================  ======================
level           setup at SS (record)     hold at FF (record)
==============  =======================  ======================
kmb_slice       26.0 ps (38.0)           2.3 ps (1.2)
kmb_top         50.4 ps (60.9)           7.7 ps (8.0)
kmb_top_eco     35.1 ps (41.8)           7.7 ps (8.0)
==============  =======================  ======================

.. code-block:: text

   commit	6b37a51df2b466a86a8b68745c6936b59401ee3b
   setup against the sign-off record: 35.1 ps here, 41.8 ps recorded, -6.7 ps (tolerance 23.5 ps)

Not run or open
===============

Crosstalk is not timed, because the parasitics carry no coupling. The
bump-fed drop misses the 3% sum, and the grid change that is estimated to
close it was not run. The sign-off command holds the revision's port delays
only to the locked 470 ps, and the own count holds them to 647 and 588 ps.
The request server's credit mutants survive the block bench and are caught
only by the unit bench. Setup read from the hand-off folders lies 6 to 12 ps
below the sign-off's, because their SPEF is the flow's extraction. The ECO
script's repair rounds have not run with the clock obstructions.
