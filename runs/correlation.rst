=============================
Flow and sign-off correlation
=============================

The flow times each routed level at the end of its route stage in one
session that holds both corners, on its own extraction, with the port
budgets' reference register chosen when the constraints are read. It
repairs hold and slew earlier, on the global route's estimate of the
wires. Sign-off extracts the routed layout again and times one corner a
session. This record measures how far the flow's figures lie from
sign-off's on the same routed databases, names the causes with their
sizes, and gives the hold and slew margins that follow.

The run is the base rebuild of release3 on commit 596a1a6: all three levels
rebuilt from that commit and run through sign-off. ``kmb_slice`` and
``kmb_top`` gave SIGNOFF PASS with release3's worst slacks (+38.0 and +1.2
ps, +68.2 and +3.8 ps). The revision's sign-off stopped after its power
check and wrote no ``report.json``, but its timing folders were complete
and hold the same worst slacks as the top's. ``make correlation`` of commit
10094f4, with ``CORRELATION_FLOW`` and ``CORRELATION_SIGNOFF`` set to that
build, timed it and wrote ``build/correlation/LEVEL/timing.rpt`` and
``parasitics.rpt``. For the revision it stopped at the report for want of
``report.json``, and the report was written by running
``scripts/correlate.py report`` on the same dumps with a record of those
two figures.

Views
=====

``scripts/correlate.tcl`` dumps, in the layout tool, every endpoint's
setup slack at SS and hold slack at FF and every net's worst slew at SS.
Each level is timed in the views below, in this order, so that each step
changes one input. ``scripts/correlate.py`` joins the dumps by endpoint and
net and tables each step by path class.

=========  ============================  ==================  ====================================  ========
view       wires                         netlist, libraries  constraints                           corners
=========  ============================  ==================  ====================================  ========
estimate   the global route's estimate   flow's database     the flow's, reference without wires   together
flow       the flow's extraction         flow's database     the flow's, reference without wires   together
wired      the flow's extraction         flow's database     the flow's, reference on the wires    together
corners    the flow's extraction         flow's database     the flow's, reference on the wires    apart
reference  the flow's extraction         flow's database     sign-off's as read                    apart
libraries  the flow's extraction         sign-off's          sign-off's as read                    apart
signoff    sign-off's extraction         sign-off's          sign-off's as read                    apart
=========  ============================  ==================  ====================================  ========

The flow view reproduces the flow's own setup at SS and hold at FF: 28.6
and 7.0 ps at the slice, 59.2 and 4.4 ps at the top and 51.2 and 4.4 ps at
the revision, as its route stage printed them. The estimate reads hold at
FF 9.7 ps at the slice and the top, where the flow printed 10.0 ps after
its repair. The revision has no estimate view, because its database comes
from a session that read DEF and routed no global route.

Classes: a path from an input port is an input port path, one to an output
port an output port path, one that starts or ends on a macro pin a memory
path (the memories at the slice, the slices' pins at the top), one that
ends on a scan input a scan-in link, and any other a register path. A net
is classed by its ports and pins the same way, and clock nets stand apart.

Sign-off's view against sign-off
================================

The sign-off view takes sign-off's netlist, extraction, libraries and
constraints as read, one corner a session. It reproduces sign-off's worst
hold within 0.04 ps at every level and the top's worst setup within
1.1 ps.

===========  ============  ==============  ============  ==============
level        setup (view)  setup (record)  hold (view)   hold (record)
===========  ============  ==============  ============  ==============
kmb_slice    +26.70        +37.98          +1.27         +1.23
kmb_top      +67.20        +68.24          +3.85         +3.85
kmb_top_eco  +29.03        +68.24          +3.85         +3.85
===========  ============  ==============  ============  ==============

Compared endpoint by endpoint with the slacks in sign-off's own timing
folders, the view is never more than 0.8 ps above sign-off. Apart from
output ports it is lower by more than 0.5 ps on 1,450 to 1,730 endpoints a
level, by up to 32 ps, all with at least 18.7 ps of hold and 62.9 ps of
setup slack at sign-off, because the layout tool times some multi-input
cells on other arcs (an ``AO332x1`` hold arc of 17.7 ps against 28.1 ps).
Output ports read lower throughout. The layout tool times the capture edge
at the reference register early, with the 5% derate, where sign-off's timer
takes it late, so the view reads output ports 14 to 41 ps lower on average.
The slice's worst setup in the view is therefore ``scan_out[2]`` at 26.7 ps
(53.4 ps in sign-off), and the revision's is ``vox_ready`` at 29.0 ps (79.2
ps in sign-off). The same difference accounts for most of the revision's
failing hand-off reading (Release 1.1), which times ``vox_ready`` in the
layout tool at 39.0 ps. The view's input port path ``xr_in_data[125]``,
sign-off's worst at the slice, reads 37.97 ps.

Flow against sign-off
=====================

Each cell is the mean, the spread (standard deviation) and the worst 1% of
(flow minus sign-off view), in ps. The worst 1% is taken on the side where
the flow is optimistic: the 99th percentile of the slack differences and
the 1st of the slew differences.

kmb_slice:

======================  ====================  ====================  ====================
class                   setup at SS           hold at FF            slew at SS
======================  ====================  ====================  ====================
register to register    -8.2 / 3.1 / -1.9     +1.6 / 1.3 / +4.7     +1.0 / 1.2 / +0.0
scan-in link (SI)       -1.1 / 0.9 / +0.2     +0.5 / 0.4 / +2.0     +0.1 / 0.1 / +0.0
input port              -9.2 / 0.5 / -8.4     +5.0 / 0.2 / +5.7     +0.2 / 0.4 / -0.3
output port             -2.8 / 12.4 / +17.0   -6.0 / 2.4 / -1.2     +0.4 / 0.3 / -0.0
memory pins             -6.9 / 2.5 / -1.0     +0.4 / 1.6 / +3.6     -0.9 / 3.0 / -11.1
clock nets              --                    --                    +1.0 / 0.7 / -0.9
======================  ====================  ====================  ====================

kmb_top:

======================  ====================  ====================  ====================
class                   setup at SS           hold at FF            slew at SS
======================  ====================  ====================  ====================
register to register    -8.6 / 6.0 / +4.9     +1.8 / 2.6 / +9.2     +1.6 / 2.3 / -3.5
scan-in link (SI)       -1.2 / 1.2 / +2.5     +0.5 / 0.8 / +3.4     +0.2 / 0.4 / +0.0
input port              -10.1 / 12.3 / +16.6  +4.6 / 8.9 / +23.4    -6.3 / 13.5 / -37.5
output port             -20.7 / 13.3 / +28.0  -10.4 / 2.2 / -2.0    +0.4 / 3.0 / -6.4
memory pins             -8.8 / 7.2 / +3.1     +3.4 / 3.3 / +11.3    +1.5 / 2.8 / -6.8
clock nets              --                    --                    +1.1 / 1.0 / -1.8
======================  ====================  ====================  ====================

kmb_top_eco:

======================  ====================  ====================  ====================
class                   setup at SS           hold at FF            slew at SS
======================  ====================  ====================  ====================
register to register    -8.6 / 6.0 / +4.8     +1.9 / 2.6 / +9.2     +1.6 / 2.3 / -3.4
scan-in link (SI)       -1.2 / 1.2 / +2.5     +0.5 / 0.8 / +3.4     +0.2 / 0.4 / +0.0
input port              -10.0 / 12.3 / +16.6  +4.5 / 8.8 / +23.0    -5.9 / 13.7 / -37.5
output port             +4.1 / 5.2 / +28.7    -10.6 / 2.3 / -2.0    +3.1 / 4.8 / -7.6
memory pins             -8.8 / 7.2 / +3.1     +3.4 / 3.3 / +11.3    +1.5 / 2.8 / -6.8
clock nets              --                    --                    +1.1 / 1.0 / -1.8
======================  ====================  ====================  ====================

The flow reads setup about 8 ps lower than sign-off on register and memory
paths and is optimistic on hold by a few ps, most on input ports. Against
the global route's estimate, on which hold and slew are repaired, the
distance is far larger (Causes).

Causes
======

The sizes come from the step table of each ``timing.rpt`` (the mean, and
the worst 1% where given), first at the slice and then at the top, in ps.
A positive figure is slack that the earlier view reads above the later one.

Global route estimate
   The repair's estimate of the clock tree is late: the top's reference
   register is clocked 108 ps later at SS and 87 ps later at FF than on
   the extracted wires, and the slice's 19 and 15 ps later. Where launch
   and capture share little of the tree this does not cancel. Against the
   flow's extraction the estimate reads hold +2.6 mean and +25.1 at 1% on
   the slice's memory pins, and at the top +3.3 and +30.5 on register
   paths, +23.7 and +81.2 on input ports and -2.2 and +52.3 on the slices'
   pins. It reads slews 12.9 ps lower at 1% on the top's register nets and
   23.6 ps lower on its input port nets.

Extraction
   On the same routed DEF the flow's extraction holds 8.6% more capacitance
   than sign-off's at the slice and 7.0% more at the top, and 1 to 2% less
   resistance. Fitted by layer over every net, the flow has 0.035 to 0.037
   fF/um more on M2 (17 to 19%), 0.016 to 0.018 more on M3, 0.011 to 0.013
   on M4, 0.006 to 0.011 on M5 and up to 0.005 less on M6 and M7, and 0.44
   to 0.75 ohm less a via. Sign-off's extraction also lumps a long wire
   into fewer segments, which raises the slew at its far end: 54 ps on the
   top's ``scan_in[35]`` net, whose total resistance is the same in both
   and whose capacitance is 6% higher in sign-off's, and up to 14 ps on
   nets into the memories. The flow's extraction reads register setup -8.2
   and -8.6, register hold +1.6 and +1.8 (+4.7 and +9.2 at 1%), memory hold
   +0.4 and +3.4 (+3.6 and +11.3 at 1%) and scan-in hold +0.5 (+2.0 and
   +3.4 at 1%). The layout tool's extraction options were tried on the
   slice (sign-off's coupling threshold and segment limit, a coupling reach
   of 5 and of 20 tracks, a context depth of 2 and of 8 layers), and none
   moved the total capacitance by more than 1.3%, so the difference lies in
   the two extraction engines and not in a setting.

Reference register without wires
   The constraints pick the register nearest the mean clock arrival when
   they are read. The flow reads them at the start of its route stage,
   before any parasitics, when the slice's mean arrival is 136.5 ps at SS
   and 80.0 ps at FF against 201.7 and 124.5 ps on the extracted wires. The
   register so chosen is clocked 8.6 ps after the wired mean at SS and
   6.5 ps after it at FF. Against a register chosen on the extracted wires,
   the flow reads input hold +4.7 at the slice and +5.7 (+8.6 at 1%) at the
   top, input setup -10.4 and -8.7, and output setup +9.3 and +11.5, which
   is optimistic.

Two corners in one session
   With both corners loaded the constraints take the register nearest the
   mean at both at once. Against one corner a session this reads input hold
   +0.4 and +0.6 and output hold -2.9 and -4.6. The kit's fast RVT XOR and
   XNOR cells lose a third timing arc when both corners are linked (the
   four STA-1122 notices). That moved two register paths of the top's
   crossbar counters by +4.0 and +0.7 of hold, both with over 50 ps of
   slack, and nothing at the slice.

Reference register position
   Among registers equally near the mean, each gives the port paths
   another common clock path. The layout tool's pick against sign-off's
   reads output setup -9.4 and -30.2 and input hold -0.3 and +1.9. This is
   a spread between any two picks, not a bias of the flow.

Libraries
   Sign-off reads copies of the kit's sequential libraries without the
   condition on the clock gates' clock arcs, and at the top the same slice
   views as the flow, ``kmb_slice_SS.lib`` and ``kmb_slice_FF.lib``, which
   the flow writes from the slice's routed database and its own
   extraction. No endpoint moved. Through the slice's own ports, sign-off's
   extraction would move those views' hold arcs by 0.9 ps on inputs and
   2.1 ps on outputs at 1% (the slice's extraction step).

Constant scan enable
   The functional mode holds ``scan_en`` at 0, and the layout tool gives a
   net held constant no slew, so the flow never sees the slew of the
   scan-enable tree. Sign-off's timer does: its worst slew at the slice is
   317.1 ps of 320 on ``u_walk.u_cache.g_entry[2].u_gate.u_icg/SE``, which
   the flow reads as 31.3 ps. With ``scan_en`` free, the flow's own
   extraction reads that pin at 331.4 ps and finds 16 pins over the limit
   at the slice, and reads 279.8 ps at the top, whose sign-off worst is the
   same kind of pin at 272.4 ps.

Margins
=======

A hold margin must cover the optimism of the global route's estimate
against sign-off on the paths that the repair leaves near it, and the view
against sign-off's own slacks adds at most 0.8 ps there. The figures are
the worst (estimate minus sign-off view) hold at FF, in ps, over the
endpoints whose estimate lies within 10 ps above the margin (30 ps for the
top's ports, which are few), with the 99th percentile where it helps.

=====================  ===========  ===  ===========  ===============================================
setting                level        now  recommended  figure (base rebuild of release3)
=====================  ===========  ===  ===========  ===============================================
hold_margin            kmb_top      10   12           scan-in links: 10.8 worst, 3.7 at 99%, 6,661
                                                      links (``u_distributor.g_queue[5].data_q[4]/SI``,
                                                      15.1 ps estimated, 4.3 ps at sign-off)
hold_margin            kmb_slice    10   10           scan-in links 6.3, register paths 2.6, memory
                                                      pins 6.9
data_hold_margin       kmb_top      20   15           register paths 5.7 worst within 10 ps and 11.8
                                                      within 20 ps of the margin
port_hold_margin       kmb_top      50   50           input ports 41.6 worst, 62 endpoints
                                                      (``csr_addr[2]`` to ``addr_q[2]``, 70.1 ps
                                                      estimated, 28.5 ps at sign-off)
port_hold_margin       kmb_slice    --   15           input ports 13.9 worst (``num_own[1]`` to
                                                      ``num_own_q[1]``, 19.6 ps estimated, 5.7 ps at
                                                      sign-off)
data_hold_margin       kmb_slice    --   12           only so that the port pass of ``repair_hold``
                                                      runs; register paths need 2.6
slew_margin            kmb_top      10   20           17.3% of the limit (``reg_clk`` net, 172 ps
                                                      estimated, 228 ps at sign-off)
slew_margin            kmb_slice    0    15           14.8% of the limit on a net into the memories
                                                      (161 ps estimated, 208 ps at sign-off)
=====================  ===========  ===  ===========  ===============================================

The slice's worst sign-off hold, 1.2 ps on ``num_mark[2]``, is an input
port path that its common 10 ps margin does not cover. ``repair_hold`` runs
its port pass only when ``data_hold_margin`` exceeds ``hold_margin``, hence
the slice's two new settings. The top's ports keep 50 ps, 8 ps over the
figure, because the optimism on them follows the estimate of the clock
trees and moves with the layout. The flow sets no setup margin, and none is
recommended. Against sign-off's own slacks the flow's setup is optimistic
by at most 18.4 ps (a register path at the top) and 6.1 ps at the slice,
well inside the 68.2 and 38.0 ps that sign-off records.

Two changes remove a difference at its cause instead. Reading the
constraints again once the wires are estimated, and again after the
extraction at the end of the route stage, would choose the reference
register on wired arrivals and remove 4.7 to 8.6 ps from the input ports'
hold optimism. Repairing slew with ``scan_en`` (and ``scan_mode`` at the
top) free of its case analysis would let the flow see the scan-enable tree
that sign-off checks at 317.1 ps. The extraction itself can't be matched by
a setting of the layout tool, as above.

Margins as set
==============

The flow's margins were set from a second run, corr2, on the layouts of
commit b7e7b4d (scan chains by leaf, ports held at their pins), with the
sign-off's extraction of run q1 and the same scripts. There the gap was
taken over the endpoints that the estimate put within 15 ps of the least
slack of their kind: scan-in links 2.9 ps at the 99th percentile (sign-off's
least 6.7 ps), register paths 11.7 ps, paths from the input ports 23.4 ps.
The flow therefore keeps 10 ps on scan-in links, takes 15 ps on register
paths and 25 ps on the input ports at the top, and 15 ps on the slice's
input ports (specification, Margins of the flow). On those settings run
release4 read hold at +10.9 ps in the slice and +9.1 ps at both tops. The
slew margins stayed at 10% and 0%. Release4 failed slew on the top's scan
enable tree, which no margin reaches because the flow's timer gives the
held enable no slew (Release 1.2 record).

Run after4 repeated the correlation on run release4's databases and
sign-off runs. There the flow's extraction read hold at most 1% of
endpoints more than 4.8 ps above the sign-off in the slice's register paths
and 13.8 ps at the top's, 2.9 ps on scan-in links and 6.6 ps on the top's
input ports, in line with the figures above.

Run release5 repeated it in ``make signoff`` on commit 5902918's layouts,
whose top places its scan enable tree and spaces its south input wires.
The flow's extraction read hold at most 1% of endpoints more than 4.8 ps
above the sign-off in the slice's register paths and 9.6 ps at the top's,
3.1 ps on scan-in links and 4.4 ps on the top's input ports, and the
slew of the top's input port nets up to 47.6 ps below the sign-off's at
the worst 1% (51.9 ps at most). Release5 met hold at +10.9 ps in the slice and +8.1 ps
at both tops.

Report excerpt
==============

From ``build/correlation/kmb_top/timing.rpt``:

.. code-block:: text

   recorded       setup      68.24  sign-off's own figure; signoff reads -1.05 ps from it
   recorded       hold        3.85  sign-off's own figure; signoff reads -0.00 ps from it

   flow minus signoff

   class                  metric   count     mean   spread  worst 1%    worst
   --------------------------------------------------------------------------
   register to register   hold      9252     1.83     2.56      9.17    13.54
   scan-in link (SI)      hold     12551     0.50     0.75      3.39     8.48
   input port             hold       133     4.62     8.88     23.36    27.26

   step                         metric         register             scan            input           output           memory
   flow to wired                hold      0.00     0.00    0.00     0.00    5.68     8.64   -9.29     0.45    0.00     0.00
   libraries to signoff         hold      1.83     9.17    0.50     3.39   -3.63    10.92    2.04     4.21    3.38    11.33

Not measured
============

The revision's sign-off in the base rebuild did not finish, so its verdict
and its own ``report.json`` are missing. Only the functional mode was
timed, at SS for setup and slew and at FF for hold, and the shift mode and
TT were not. Slews are compared against the
cells' 320 ps limit, since the dumps carry no per-pin limit. The
recommended margins come from this one layout and were not tried in a
flow run. The endpoint-by-endpoint comparison with sign-off's own slacks
was made once on this run's timing folders and is not part of
``make correlation``. The revision has no estimate view. Crosstalk is not
timed on either side.
