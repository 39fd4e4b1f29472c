===========
Release 1.2
===========

Release 1.2 removes most of the cells that the layout had added to the
synthesized netlists and measures the flow's timing against the sign-off's.
The RTL and the testbench are unchanged. Run release4 is one ``make signoff``
on a clean clone of commit 39e6c1d with ``build/`` empty, followed by
``make handoff`` in the same clone. The slice signs off. Both tops fail one
check, the slew of the scan enable's tree (below), and every other check of
both tops passed. The figures of release3 beside them come from the base
rebuild of release3 on commit 596a1a6 (run rebuild3), whose layouts are the same
files as release3's.

Verdicts
========

=============  ===================================  ===================  ===================
level          verdict                              worst setup (SS)     worst hold (FF)
=============  ===================================  ===================  ===================
kmb_slice      SIGNOFF PASS, 28 checks passed       +30.2 ps             +10.9 ps
kmb_top        SIGNOFF FAIL, electrical             +129.4 ps            +9.1 ps
kmb_top_eco    SIGNOFF FAIL, electrical             +35.3 ps             +9.1 ps
=============  ===================================  ===================  ===================

.. code-block:: text

   SIGNOFF PASS kmb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 2723 s
           fail slew/func/SS: 32 pins over; worst rebuffer900/A 0.3628 ns (at most 0.32), rebuffer18764/A 0.3628 ns (at most 0.32)
           fail slew/shift/SS: 32 pins over; worst rebuffer900/A 0.3628 ns (at most 0.32), rebuffer18764/A 0.3628 ns (at most 0.32)

Beside release3
===============

=======================================  ===================  ===================  ==========
figure                                   release3 (fe7ed03)   release4 (39e6c1d)   target
=======================================  ===================  ===================  ==========
routed slice cells without fill          37,851               35,891               36,300
routed top cells without fill            73,699               59,071               64,000
hold buffers, slice / top                3,133 / 12,038       1,273 / 3,076        --
of them on scan-in links, slice / top    2,113 / 6,964        122 / 617            400 / 1,500
chain links between clock-tree leaves,   --                   275 / 936            --
slice / top
power at TT on the workload              384.2 mW             384.4 mW             below 384.2
slice power                              46.82 mW             46.86 mW             --
worst setup / hold, slice                +38.0 / +1.2 ps      +30.2 / +10.9 ps     met
worst setup / hold, top                  +68.2 / +3.8 ps      +129.4 / +9.1 ps     met
worst setup / hold, revision             +68.2 / +3.8 ps      +35.3 / +9.1 ps      met
flat timing, base, SS setup / hold       +59.0 / +3.8 ps      +76.9 / +16.0 ps     met
flat timing, base, FF setup / hold       -- / +3.8 ps         +358.8 / +9.1 ps     met
flat timing, revision, SS setup / hold   +8.6 / +3.8 ps       +43.0 / +16.0 ps     met
flat timing, revision, FF setup / hold   -- / +3.8 ps         +267.9 / +9.1 ps     met
skew across the hierarchy, SS/TT/FF      66.1 / 51.8 / 45.3   35.4 / 36.9 / 38.6   100 ps
hand-off readings within 23.5 ps         15 of 16             16 of 16             16 of 16
top clock tree buffers                   693                  1,115                --
=======================================  ===================  ===================  ==========

The hold buffer counts are the flow's stage report (``hold buffers on
scan-in links`` counts a hold buffer whose output reaches a scan input
through buffers alone); release3's were counted the same way on run rebuild3's
databases. Flat timing and skew are ``make flat-timing`` and
``make eco-flat-timing`` on the sign-off runs' netlists and extraction:
run after4 for release4 and run handoff-t2 for release3, whose hold figure
is the worst over both corners. The release commit's own flat timing, on the
flow's extraction, also passed: base SS +64.5 / +17.2 ps and FF +371.3 /
+9.6 ps, revision SS +42.4 ps, skew 33.8, 30.0 and 32.1 ps.

Cells by kind
=============

Counted by ``scripts/cell_kinds.py`` on the synthesized netlist, the placed
DEF and the routed DEF.

``kmb_slice``:

===================  ====================  ====================  ====================
kind                 synthesis             placement             route
                     release3 / release4   release3 / release4   release3 / release4
===================  ====================  ====================  ====================
logic                22,122 / 22,122       21,940 / 21,966       21,888 / 21,949
flip-flops           6,964 / 6,964         6,964 / 6,964         6,964 / 6,964
clock gates          20 / 20               20 / 20               20 / 20
clock tree buffers   0 / 0                 0 / 0                 409 / 322
repair buffers       0 / 0                 2,585 / 2,539         2,535 / 2,461
hold buffers         0 / 0                 0 / 0                 3,133 / 1,273
port buffers         0 / 0                 506 / 506             506 / 506
taps                 0 / 0                 2,390 / 2,390         2,390 / 2,390
memories             6 / 6                 6 / 6                 6 / 6
total without fill   29,112 / 29,112       34,411 / 34,391       37,851 / 35,891
===================  ====================  ====================  ====================

``kmb_top`` (the slices count as eight blocks):

===================  ====================  ====================  ====================
kind                 synthesis             placement             route
                     release3 / release4   release3 / release4   release3 / release4
===================  ====================  ====================  ====================
logic                21,171 / 21,306       21,082 / 20,221       21,076 / 19,989
flip-flops           12,565 / 12,565       12,565 / 12,565       12,565 / 12,565
clock gates          147 / 147             147 / 147             147 / 147
clock tree buffers   0 / 0                 0 / 0                 693 / 1,115
repair buffers       0 / 0                 10,048 / 14,457       19,475 / 14,448
hold buffers         0 / 0                 0 / 0                 12,038 / 3,076
port buffers         0 / 0                 650 / 728             622 / 648
taps                 0 / 0                 7,075 / 7,075         7,075 / 7,075
blocks               8 / 8                 8 / 8                 8 / 8
total without fill   33,891 / 34,026       51,575 / 55,201       73,699 / 59,071
===================  ====================  ====================  ====================

The top's synthesis differs because it reads the new slice's timing view.

Where the cells went
====================

Three changes removed the growth, each at its cause.

Scan chains by clock-tree leaf. The chains had been stitched by place
after the first global placement, in bands 5 um high that cross the leaves
of the tree that is built later, so most links joined registers on
different leaves, up to 50 ps apart at FF, and each such link took hold
buffers. The clock-tree stage now stitches the chains again, leaf by leaf,
before any repair (specification, Scan chains). The same 41 chains keep
their ports, clocks and lengths (1,741 a slice chain, 1,554 or 1,555 for the
top's core chains, 124 on ``reg_clk``). Of 6,964 links in the slice 275 join
two leaves, and of 12,565 at the top 936. Hold buffers on scan-in links fell
from 2,113 to 122 at the slice and from 6,964 to 617 at the top.

Buffering against crosstalk. The release3 record gave about 10,000 of the
top's repair buffers to slew repair at global route with its 10% margin.
The route log says otherwise: of the 9,825 buffers that repair put in at
global route, nearly all went on the 9,960 nets that the layout tool found
``into or over blocks that need sharper edges``, its own buffering against
crosstalk on nets into and over the slices, while only 6 nets broke a slew
limit and 277 a length limit. No limit asks for that buffering and the
sign-off does not time crosstalk, so it is off (``tools/``, Layout). A
trial of the slew margin at 0 on the top gave more cells, 63,730 against
57,339, because the weaker placement repair left setup missed at global
route and repair bought it back with buffers; that trial still had the
crosstalk buffering on. The margin stays at 10%.

Hold margins from the measured gap. The flow repairs hold on the global
route's estimate, and each margin now covers the gap to sign-off that was
measured on the same databases (Flow and sign-off correlation, and
specification, Margins of the flow): scan-in links 10 ps at both levels,
register paths 15 ps at the top (20 before), paths from the input ports
25 ps at the top (50 before) and 15 ps at the slice (10 before). The slice's
worst hold, 1.2 ps on an input port path in release3, is 10.9 ps.

Port registers at their pins
============================

The top's floorplan holds each port's register near its pin by a region
(specification, Floorplan). ``make port-delays`` gives the wire and buffer
delay at SS between each port and its register, with the part that hold
buffers take and the register's distance from its pin. The worst of each
port group, release3 (run rebuild3) against release4:

============  ==================================  ==================================
ports         release3: delay, hold part, place   release4: delay, hold part, place
============  ==================================  ==================================
vox_ready     431.5 ps, 0, 231.8 um               174.2 ps, 116.9 ps, 18.0 um
vox_data      359.5 ps, 0, 315.1 um               193.4 ps, 157.6 ps, 15.0 um
vox_valid     258.2 ps, 72.3 ps, 136.3 um         186.5 ps, 153.3 ps, 12.9 um
vox_last      308.0 ps, 0, 226.3 um               179.4 ps, 144.9 ps, 14.1 um
km_credit     278.0 ps, 233.4 ps, 40.2 um         438.4 ps, 391.3 ps, 12.3 um
km_data       177.4 ps, 124.1 ps, 20.4 um         100.1 ps, 0, 17.2 um
km_valid      163.0 ps, 52.4 ps, 17.9 um          174.2 ps, 0, 25.1 um
km_done       146.7 ps, 47.0 ps, 20.8 um          97.1 ps, 0, 22.2 um
csr_rdata     150.5 ps, 0, 164.0 um               263.9 ps, 0, 163.5 um
============  ==================================  ==================================

Without the hold buffers, the worst wire and buffer delay behind a voxel pin
fell from 431.5 ps to 57.3 ps (``vox_ready``), and every voxel register
stands within 18 um of its pin. The hold buffers are there by design: an
input at its budget's minimum delay reaches a register at the pin before
the reference register's clock. The register port's registers stand about
160 um from their pins, at the mouth of the south channel, because the
channel holds no rows; their budget is 4.5 ns. In the revision the link's
registers stay in the output bank at the north-east corner, 65 to 77 um
from the moved pins. The revision's flat setup at SS rose from +8.6 ps to
+43.0 ps on the sign-off's extraction.

Power
=====

The block's power at TT on the sign-off's workload is 384.40 mW for the
base and 384.45 mW for the revision, against release3's 384.2 mW: the target
of Release 1.2, below release3's figure, is missed by 0.2 mW, 0.05%. The
slices count at 46.86 mW each, 0.03 mW over release3's, and the top's own
cells fell from 9.61 to 9.54 mW.

Split by ``scripts/power_split.py`` from the sign-off's instance tables of
runs rebuild3 and release4, with each slice at its own run's power and the
memories at the Liberty power plus the specification's 26 mW a slice:

===================  ====================  ====================
group or kind, mW    slice (one copy)      top, own cells
                     release3 / release4   release3 / release4
===================  ====================  ====================
clock tree           1.78 / 1.81           3.04 / 3.20
registers            3.95 / 3.94           4.80 / 4.85
logic                0.43 / 0.43           1.77 / 1.49
of it repair bufs.   0.13 / 0.13           1.19 / 0.88
of it hold buffers   0.01 / 0.01           0.18 / 0.07
memories             40.67 / 40.67         --
total                46.82 / 46.86         9.61 / 9.54
===================  ====================  ====================

The removed buffers carried little of the workload's activity: the repair
buffers' 5,027 fewer cells saved 0.31 mW and the 8,962 fewer hold buffers
0.11 mW at the top, and the slice's 1,860 fewer hold buffers less than
0.01 mW. The top's clock tree grew from 693 to 1,115 buffers, with leaves of
7 to 12 registers where release3's had 13 to 17, and took 0.16 mW more; the
slice's took 0.03 mW more, eight times over at the top.

Scan enable slew
================

Both tops fail the sign-off's slew limit: 32 pins at up to 362.8 ps against
320 ps, all on the scan enable's buffer tree and the scan and clock-gate
enable pins that it drives (``rebuffer891/Y`` drives the worst). The
constraints hold ``scan_en`` at 0 in the functional mode, and the layout
tool's timer gives a net held constant no slew, so repair never saw that
tree. On the layout of commit b7e7b4d the same tree read 272.4 ps at the
sign-off (run q1) and passed by chance, and at the slice the sign-off reads
317.1 ps of 320 (run corr1).

A fix was run on commit 39e6c1d with one change (run slew1, not
committed): the case analysis of ``scan_en`` and ``scan_mode`` lifted while
slew is repaired at the top. The slice's layout and views came out the same
files. The sign-off's slew check of the new top (``--only electrical``)
then found one pin over, ``rebuffer23796/A`` at 342.6 ps, the first cell
behind ``scan_in[19]``: the scan ports' pins stand in the south channel,
which holds no rows, so the port's external driver carries about 160 um of
wire to the band, and the flow's estimate reads the slew of such port wires
up to 93 ps low (run corr2). The ECO stage on that base also stopped on its
own check, with metal of net ``_14665_`` inside a clock net's spacing rule,
until the clock nets held as obstructions reached 10 um from the pins to
route instead of 5. Neither change is committed, and the item stays open
(``signoff/pending``): the port wires need a layer or a row in the channel,
and the enable's tree needs its case analysis lifted during repair.

Hand-off
========

Run after4 wrote both revisions' hand-off folders from the release run's
databases with the sign-off runs' own extraction for each corner and
constraints written at each corner alone (Hand-off reading record), and read
each folder alone in fresh timer sessions. All 16 readings lie within the
23.5 ps tolerance of the sign-off record of run release4:

==============================  ==========  ==========  ==========
reading, functional mode        folder      record      difference
==============================  ==========  ==========  ==========
slice, SS setup                 +30.0 ps    +30.2 ps    -0.2 ps
slice, FF hold                  +10.9 ps    +10.9 ps    0.0 ps
top, SS setup                   +129.4 ps   +129.4 ps   0.0 ps
top, FF hold                    +9.1 ps     +9.1 ps     0.0 ps
revision, SS setup              +33.8 ps    +35.3 ps    -1.4 ps
revision, FF hold               +9.1 ps     +9.1 ps     0.0 ps
==============================  ==========  ==========  ==========

The shift readings and both revisions' slice folders pass as well. The
record compared is the release run's ``runs/signoff.csv``; against
release3's record the top's setup reads 61.1 ps over, which is the new
layout and not the reading.

Runs and checks
===============

The sign-off took 3 hours 24 minutes, with the machine shared with run
rebuild3's sign-offs and the trials of this record for its first hour. Every own check of both revisions passed:
bump points and the bump check of both revisions, the floorplan and scan
checks (the slice's chains also on its routed design), the SLVT check, the
four-state runs of the RTL and of both revisions' routed netlists, the scan
shift simulation of all 41 chains on both revisions' routed netlists, flat
timing of both revisions, equivalence of the routed netlists of both levels
and of the revision, the unit bench's mutants, the port delays and the ECO
count. After both tops' sign-off the drop sums met (top 1.22% VDD and 1.13%
VSS, slice 0.19%, sums 1.41% and 1.32% against 3%), the bump feed's largest
currents were 2.51 mA along an M9 strap, 1.69 mA through a V8 crossing and
1.41 mA through a V7 crossing, as in release3, and the four IR analyses met
the 3% sum (worst sum 1.39% VDD and 1.31% VSS, with the array shifted
in x). ``make signoff`` therefore exited 1 on the two tops' verdicts alone.

Open items
==========

* Both tops fail the slew limit on the scan enable's tree, and a fix of
  that leaves a scan input's port wire over the limit (above).
* Power is 384.4 mW, 0.2 mW over release3's (above). Two trials for a
  smaller top clock tree, a leaf bound of 16 registers and a clock slew aim
  of 55 ps, gave 1,335 and 1,173 tree buffers on commit 39e6c1d's placement
  and were not taken further; the memories hold 374.9 mW of the total.
* The csr register port's registers stand about 160 um from their pins,
  because the south channel holds no rows.
* The slice's scan enable tree reads 317.1 ps of its 320 ps limit at the
  sign-off (run corr1), close to the limit.
* Hold stays at 9.1 ps at the top and 10.9 ps at the slice; crosstalk is
  not timed.
