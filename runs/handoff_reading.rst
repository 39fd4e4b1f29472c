================
Hand-off reading
================

``make handoff-check`` reads each hand-off folder alone, one level, mode and
corner a session, and holds the functional mode's worst setup at SS and hold
at FF to within 23.5 ps of the sign-off record. In run release3 it failed
one of its 16 readings: the revision's top read 39.0 ps of setup at SS
against the 68.2 ps recorded. The Release 1.1 record put this down to the
sign-off binding the revision's ports to the locked 470 ps entries. That was
wrong. The sign-off times the committed constraints as written, at 588 and
647 ps, and holds their values against the locked entries only. It read
the same path, ``u_intake.ready_q`` to ``vox_ready`` at 588 ps, with
79.2 ps of slack, and recorded the sequencer path at 68.2 ps as the worst.

Runs
====

Run rebuild3 rebuilt release3 on commit 596a1a6, which differs from fe7ed03
only in records, documents and the IR analysis script: the slice's layout, the two tops' layouts and the ECO, the
sign-off of all three levels with ``--record``, then ``make handoff``,
``make handoff-check`` and both flat timings. It repeats release3 exactly.
The sign-off record came out unchanged to the last digit, and the hand-off
readings and flat timing figures are those of release3. The revision's
sign-off ran out of memory in its DRC check, beside the base's, after its
extraction and timing had finished with release3's figures (setup +68.2 ps,
hold +3.8 ps), so it reached no verdict in this run.

Run handoff-t2 is ``make handoff`` and ``make handoff-check`` of commit
767849f, then ``make flat-timing`` and ``make eco-flat-timing``, on the
databases and sign-off runs of rebuild3.

Cause
=====

The two readings of the path were taken apart by changing one input at a
time, on rebuild3's databases. Each row is the slack of ``vox_ready`` at SS
in the functional mode.

======================================================================  =====  ======
reading                                                                 slack  change
======================================================================  =====  ======
release3's folder in the layout tool's timer (the failed reading)       39.0   --
the same files in OpenSTA, the sign-off's timer                         74.1   +35.1
with the sign-off's extraction in place of the flow's                   77.7   +3.6
with constraints written at SS alone, not at SS, TT and FF together     78.6   +0.9
with the reference register of the sign-off's own session               79.2   +0.6
the sign-off (its own netlist and its copy of the kit's Liberty)        79.2   0.0
======================================================================  =====  ======

The parts, in ps, are these:

* Timer, 35.1. Both files derate by 0.95 early and 1.05 late, but the
  timers apply them differently at an output delay's reference pin. The
  layout tool's timer takes the reference register's clock at its early,
  derated arrival and credits the clock path that it shares with the
  launching register. OpenSTA takes the late arrival with no credit, as
  the sign-off does. Their path reports, with the same register:

  .. code-block:: text

     layout tool    0.5 1626.3 ^ u_response_xbar.g_output[6].data_q[126]$_DFF_P_/CLK
                  -35.0 1591.3   clock uncertainty
                   36.5 1627.8   clock reconvergence pessimism
     OpenSTA        0.7 1697.7 ^ u_response_xbar.g_output[6].data_q[126]$_DFF_P_/CLK
                  -35.0 1662.7   clock uncertainty
                    0.0 1662.7   clock reconvergence pessimism

* Parasitics, 3.6. The sign-off's extraction sets the launch clock at
  ``ready_q`` 10.8 ps later (517.4 ps), the data path 8.8 ps shorter
  (485.1 ps) and the reference register's clock 5.6 ps later.
* Reference register, 1.5. The folder's constraints were written with SS,
  TT and FF loaded together, so one register served all three and lay
  1.2 ps from the mean arrival at SS. Written at SS alone, the register
  gains 0.9 ps. The sign-off's own choice,
  ``u_link.g_lane[1].g_entry[7].stored_q[12]``, gains 0.6 ps more. The
  constraints are written in the layout tool's timer, which finds another
  register nearest the mean, and 1,699 registers lie within a picosecond
  of it.
* The slice's Liberty view is the same file in the folder and in the
  sign-off (0 ps), and the sign-off's copy of the kit's clock-gate views
  changes nothing in the functional mode (0 ps).

The check compares each reading's worst path with the record's worst, so the
40.2 ps on ``vox_ready`` showed as 29.3 ps against the sequencer path. With
the sign-off's extraction and constraints written at SS the layout tool's
timer still read 44.4 ps, 23.9 ps from the record, because the timer part
remained.

Fix
===

* The hand-off folders carry the sign-off run's own extraction of each
  corner, and constraints written in a session of one corner with that
  extraction, one file a mode and corner (``LEVEL_SS.func.sdc`` beside
  ``LEVEL_SS.spef`` and ``LEVEL_SS.lib``). Commit d29a6d6.
* Flat timing reads the sign-off runs' netlists and extraction, and runs
  after the tops' sign-off in ``make signoff``. Commit ac8c06b.
* The hand-off check reads the functional mode in OpenSTA. The shift mode
  stays in the layout tool's timer, because OpenSTA passes no clock edge
  through the kit's clock gates with their scan enable held at 1, and then
  times no register behind them (the slice's hold at FF read 9.1 ps there,
  against 1.2 ps at sign-off). Commit 767849f.

The hand-off and flat timing stop with a plain message where a sign-off run
is missing or older than its routed database. The check fails on a folder
that lacks one corner's SPEF or constraints, on constraints written at
another corner, on a SPEF of another netlist and on a driver with loads but
no parasitics. ``tests/test_handoff_timing.py`` sees each of these fail on a
small folder.

Results
=======

Functional readings of both folders, in ps, with the sign-off record in
brackets. The base's and the revision's slice folders read the same.

============================  ==================  ==================
reading                       rebuild3            handoff-t2
============================  ==================  ==================
slice, setup at SS            26.0 (38.0)         39.3 (38.0)
slice, hold at FF             2.3 (1.2)           0.9 (1.2)
base top, setup at SS         59.2 (68.2)         68.2 (68.2)
base top, hold at FF          4.4 (3.8)           3.8 (3.8)
revision top, setup at SS     39.0 (68.2), fails  68.2 (68.2)
revision top, hold at FF      4.4 (3.8)           3.8 (3.8)
============================  ==================  ==================

All 16 readings passed in run handoff-t2, the shift mode's included. Flat
timing on the sign-off runs' files passed at every corner and mode:

==================================  ====================  ====================
figure                              rebuild3              handoff-t2
==================================  ====================  ====================
base, SS setup / FF hold            +50.7 / +4.4 ps       +59.0 / +3.8 ps
revision, SS setup / FF hold        +13.1 / +4.4 ps       +8.6 / +3.8 ps
skew across the hierarchy,          65.0 / 49.2 / 44.5    66.1 / 51.8 / 45.3
SS / TT / FF
==================================  ====================  ====================

Not run or open
===============

Flat timing still runs in the layout tool's timer, so its port paths count
from the reference register's early arrival. The revision's worst, +8.6 ps,
is ``vox_ready``, which the sign-off's timer reads at 79.2 ps. The hand-off
constraints name a register other than the sign-off's at each corner, each
within a picosecond of the mean arrival. The revision's sign-off in run
rebuild3 gave no verdict, as above. A whole ``make signoff`` with these
changes has not run.
