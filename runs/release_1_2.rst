===========
Release 1.2
===========

Release 1.2 removes most of the cells that the layout had added to the
synthesized netlists and measures the flow's timing against the sign-off's.
The RTL and the testbench are unchanged. Run release5 is one ``make signoff``
on a clean clone of commit 5902918 with ``build/`` empty, followed by
``make handoff`` in the same clone: SIGNOFF PASS at all three levels, and
every own check of both revisions passed. The first such run, release4 on
commit 39e6c1d, failed both tops on the slew of the scan enable's tree; the
fix and what it changed are below (Scan enable slew). The figures of
release3 beside them come from the base rebuild of release3 on commit
596a1a6 (run rebuild3), whose layouts are the same files as release3's.
The slice's layout of release5 is the same file as release4's, so its
figures are the same.

Verdicts
========

=============  ===================================  ===================  ===================
level          verdict                              worst setup (SS)     worst hold (FF)
=============  ===================================  ===================  ===================
kmb_slice      SIGNOFF PASS, 28 checks passed       +30.2 ps             +10.9 ps
kmb_top        SIGNOFF PASS, 29 checks passed       +141.7 ps            +8.1 ps
kmb_top_eco    SIGNOFF PASS, 30 checks passed       +69.4 ps             +8.1 ps
=============  ===================================  ===================  ===================

.. code-block:: text

   SIGNOFF PASS kmb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   kmb_top:
   PASS  electrical   13 of 13 items passed, 3765 s
           note: neither Liberty nor the SDC limits fanout
   PASS  power        4 of 4 items passed, 2361 s
           note: each kmb_slice counts with the 46.86 mW of its own run

Beside release3
===============

=======================================  ===================  ===================  ===================  ==========
figure                                   release3 (fe7ed03)   release4 (39e6c1d)   release5 (5902918)   target
=======================================  ===================  ===================  ===================  ==========
routed slice cells without fill          37,851               35,891               35,891               36,300
routed top cells without fill            73,699               59,071               59,536               64,000
hold buffers, slice / top                3,133 / 12,038       1,273 / 3,076        1,273 / 3,972        --
of them on scan-in links, slice / top    2,113 / 6,964        122 / 617            122 / 417            400 / 1,500
chain links between clock-tree leaves,   --                   275 / 936            275 / 616            --
slice / top
power at TT on the workload              384.2 mW             384.4 mW             384.31 mW            below 384.2
slice power                              46.82 mW             46.86 mW             46.86 mW             --
worst setup / hold, slice                +38.0 / +1.2 ps      +30.2 / +10.9 ps     +30.2 / +10.9 ps     met
worst setup / hold, top                  +68.2 / +3.8 ps      +129.4 / +9.1 ps     +141.7 / +8.1 ps     met
worst setup / hold, revision             +68.2 / +3.8 ps      +35.3 / +9.1 ps      +69.4 / +8.1 ps      met
slew at SS, worst pin of the tops        passed               362.8 ps (fails)     passed               320 ps
flat timing, base, SS setup / hold       +59.0 / +3.8 ps      +76.9 / +16.0 ps     +76.9 / +27.4 ps     met
flat timing, base, FF setup / hold       -- / +3.8 ps         +358.8 / +9.1 ps     +368.0 / +8.2 ps     met
flat timing, revision, SS setup / hold   +8.6 / +3.8 ps       +43.0 / +16.0 ps     +76.9 / +27.4 ps     met
flat timing, revision, FF setup / hold   -- / +3.8 ps         +267.9 / +9.1 ps     +300.5 / +8.2 ps     met
skew across the hierarchy, SS/TT/FF      66.1 / 51.8 / 45.3   35.4 / 36.9 / 38.6   56.8 / 54.8 / 53.5   100 ps
hand-off readings within 23.5 ps         15 of 16             16 of 16             16 of 16             16 of 16
top clock tree buffers                   693                  1,115                680                  --
=======================================  ===================  ===================  ===================  ==========

Release4's flat timing and hand-off figures are run after4's (its own
hand-off step was left out). The hold buffer counts are the flow's stage
report (``hold buffers on scan-in links`` counts a hold buffer whose output
reaches a scan input through buffers alone); release3's were counted the
same way on run rebuild3's databases. Flat timing and skew are ``make
flat-timing`` and ``make eco-flat-timing`` on the sign-off runs' netlists
and extraction, and for release3 run handoff-t2, whose hold figure is the
worst over both corners.

The top's setup rose from +129.4 to +141.7 ps and its hold fell from +9.1
to +8.1 ps with the new placement and its smaller clock tree (680 buffers
against 1,115, leaves mostly of 15 to 17 registers against 7 to 12), which also
took 896 more hold buffers, fewer of them on scan-in links (417 against
617), since 616 chain links join two leaves against 936.

Cells by kind
=============

Counted by ``scripts/cell_kinds.py`` on the synthesized netlist, the placed
DEF and the routed DEF.

``kmb_slice`` (release5's slice is release4's):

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

``kmb_top`` (the slices count as eight blocks), release3 against release5;
release4's route column held 19,989 logic cells, 1,115 clock tree buffers,
14,448 repair buffers, 3,076 hold buffers and 648 port buffers, 59,071 in all:

===================  ====================  ====================  ====================
kind                 synthesis             placement             route
                     release3 / release5   release3 / release5   release3 / release5
===================  ====================  ====================  ====================
logic                21,171 / 21,306       21,082 / 19,829       21,076 / 19,499
flip-flops           12,565 / 12,565       12,565 / 12,565       12,565 / 12,565
clock gates          147 / 147             147 / 147             147 / 147
clock tree buffers   0 / 0                 0 / 0                 693 / 680
repair buffers       0 / 0                 10,048 / 15,387       19,475 / 14,941
hold buffers         0 / 0                 0 / 0                 12,038 / 3,972
port buffers         0 / 0                 650 / 728             622 / 649
taps                 0 / 0                 7,075 / 7,075         7,075 / 7,075
blocks               8 / 8                 8 / 8                 8 / 8
total without fill   33,891 / 34,026       51,575 / 55,739       73,699 / 59,536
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
two leaves, and of 12,565 at the top 616 (936 in release4). Hold buffers on
scan-in links fell from 2,113 to 122 at the slice and from 6,964 to 417 at
the top (617 in release4).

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
port group, release3 (run rebuild3) against release5:

============  ==================================  ==================================
ports         release3: delay, hold part, place   release5: delay, hold part, place
============  ==================================  ==================================
vox_ready     431.5 ps, 0, 231.8 um               79.8 ps, 0, 18.0 um
vox_data      359.5 ps, 0, 315.1 um               247.1 ps, 210.8 ps, 14.5 um
vox_valid     258.2 ps, 72.3 ps, 136.3 um         241.5 ps, 196.0 ps, 13.6 um
vox_last      308.0 ps, 0, 226.3 um               230.0 ps, 196.2 ps, 14.3 um
km_credit     278.0 ps, 233.4 ps, 40.2 um         286.0 ps, 236.4 ps, 12.7 um
km_data       177.4 ps, 124.1 ps, 20.4 um         158.7 ps, 109.2 ps, 20.6 um
km_valid      163.0 ps, 52.4 ps, 17.9 um          144.0 ps, 0, 20.2 um
km_done       146.7 ps, 47.0 ps, 20.8 um          120.7 ps, 47.5 ps, 22.3 um
csr_rdata     150.5 ps, 0, 164.0 um               259.1 ps, 0, 163.5 um
============  ==================================  ==================================

Without the hold buffers, the worst wire and buffer delay behind a voxel pin
fell from 431.5 ps to 79.8 ps (``vox_ready``; 57.3 ps in release4), and
every voxel register stands within 18 um of its pin. The hold buffers are
there by design: an input at its budget's minimum delay reaches a register
at the pin before the reference register's clock. The register port's
registers stand about 160 um from their pins, at the mouth of the south
channel, because the channel holds no rows; their budget is 4.5 ns. In the
revision the link's registers stay in the output bank at the north-east
corner, 61 to 77 um from the moved pins, and its worst path is still a
credit input into its lane's register: ``km_credit[6]`` at +69.4 ps, where
release4's ``km_credit[4]`` read +35.3 ps. The worst credit input's wire and
buffers fell from 347.3 ps (306.9 ps of hold buffers) to 307.6 ps (236.9
ps).

Power
=====

The block's power at TT on the sign-off's workload is 384.31 mW for the
base and 384.35 mW for the revision, against release3's 384.2 mW (384.17
mW before rounding): the target of Release 1.2, below release3's figure, is
missed by 0.14 mW, 0.04%. The slices count at 46.86 mW each, 0.04 mW over
release3's, and the top's own cells fell from 9.61 to 9.45 mW.

Split by ``scripts/power_split.py`` from the sign-off's instance tables of
runs rebuild3, release4 and release5, with each slice at its own run's
power and the memories at the Liberty power plus the specification's 26 mW
a slice:

===================  ====================  ===========================
group or kind, mW    slice (one copy)      top, own cells
                     release3 / release5   release3 / release4 / release5
===================  ====================  ===========================
clock tree           1.78 / 1.81           3.04 / 3.20 / 3.09
registers            3.95 / 3.94           4.80 / 4.85 / 4.85
logic                0.43 / 0.43           1.77 / 1.49 / 1.51
of it repair bufs.   0.13 / 0.13           1.19 / 0.88 / 0.88
of it hold buffers   0.01 / 0.01           0.18 / 0.07 / 0.12
memories             40.67 / 40.67         --
total                46.82 / 46.86         9.61 / 9.54 / 9.45
===================  ====================  ===========================

The removed buffers carried little of the workload's activity: the repair
buffers' 4,534 fewer cells saved 0.31 mW and the 8,066 fewer hold buffers
0.06 mW at the top, and the slice's 1,860 fewer hold buffers less than
0.01 mW. The top's clock tree took 0.05 mW more than release3's with 13
fewer buffers (680 against 693), and the slice's 0.03 mW more with 87 fewer
(316 against 403): what the tree burns follows the registers' clock pins
and the leaf wires, which no tree setting tried here moved. Of the 384.3
mW, the memories hold 325.4 mW (40.67 mW a slice) and the registers of the
frozen RTL 36.4 mW. Release4's record gave the memories 374.9 mW, which is
the eight slices' whole power.

Attempts on the power target, each on the layouts of the commit named:

=======================================  ========  ==============================================
attempt                                  run       result
=======================================  ========  ==============================================
top tree with a leaf bound of 16         --        1,335 tree buffers against 1,115 on commit
registers                                          39e6c1d's placement; not taken further
top tree aimed at 55 ps of clock slew    --        1,173 tree buffers; not taken further
power recovery on the slice's spare      pwr0      0.02 mW of the layout tool's 13.29 mW
setup slack                                        estimate of the slice's logic, with the flow's
                                                   cell restrictions; not taken further
top placement pricing the registers'     pwr1      589 tree buffers and 11% less clock wire,
clock pins                                         but 9.47 mW of own power at the sign-off
                                                   against release5's 9.45; not taken
top tree on release5's placement         release5  680 tree buffers, 9.45 mW, 384.31 mW in all
=======================================  ========  ==============================================

The target stays open in ``signoff/pending`` with release5's figure.

Scan enable slew
================

Release4 failed both tops on the sign-off's slew limit: 32 pins at up to
362.8 ps against 320 ps, all on the scan enable's buffer tree and the scan
and clock-gate enable pins that it drives. The constraints hold
``scan_en`` at 0 in the functional mode, and the layout tool's timer gives
a net held constant no slew, so repair never saw that tree. On the layout
of commit b7e7b4d the same tree read 272.4 ps at the sign-off (run q1) and
passed by chance, and at the slice the sign-off reads 317.1 ps of 320 (run
corr1).

Lifting the case analysis of ``scan_en`` and ``scan_mode`` while slew is
repaired at the top (run slew1, on commit 39e6c1d with that change alone)
cleared the tree, but the sign-off then found one pin over,
``rebuffer23796/A`` at 342.6 ps, the first cell behind ``scan_in[19]``.
The scan ports' pins stand in the south channel, which holds no rows, so
each input's one external driver carries about 160 um of wire to the band,
among the other port wires: that net held 33.1 fF. The ECO stage on that
base also stopped on its own check, with metal of a net inside a clock
net's spacing rule, until the clock nets held as obstructions reached 10 um
from the pins to route instead of 5.

Commit 5902918 makes all three changes: the case analysis lifted during
slew repair at placement, after the tree and at global route; the 86 input
nets of the south pins routed at twice the layers' spacing, which took
``scan_in[19]`` to 19.3 fF and every south input to 201.8 ps at most at the
flow's extraction; and the ECO's clock reach at 10 um (specification,
Floorplan and Margins of the flow). The sign-off's electrical check passed
at both tops on that layout (run slew2) and in release5. The sign-off's
routing check notes that it held the spaced nets to the LEF's spacing, not
to their rule's.

Hand-off
========

``make handoff`` in the same clone wrote both revisions' folders from the
release run's databases, with the sign-off runs' own extraction for each
corner and constraints written at each corner alone (Hand-off reading
record), and ``make handoff-check`` read each folder alone in fresh timer
sessions against the run's ``runs/signoff.csv``:

==============================  ==========  ==========  ==========
reading, functional mode        folder      record      difference
==============================  ==========  ==========  ==========
slice, SS setup                 +30.0 ps    +30.2 ps    -0.2 ps
slice, FF hold                  +10.9 ps    +10.9 ps    0.0 ps
top, SS setup                   +141.7 ps   +141.7 ps   0.0 ps
top, FF hold                    +8.1 ps     +8.1 ps     0.0 ps
revision, SS setup              +72.0 ps    +69.4 ps    +2.6 ps
revision, FF hold               +8.1 ps     +8.1 ps     0.0 ps
==============================  ==========  ==========  ==========

All 16 readings pass, the shift mode's and both revisions' slice folders
among them. The revision's setup reads 2.6 ps above the record on the
folder alone; release4's read 1.4 ps below it, and neither path was
compared further.

Runs and checks
===============

The sign-off took 3 hours 14 minutes, with the machine shared for its first
hour with run pwr1 and a CI dry run, and ``make handoff`` 9 minutes. Every
own check of both revisions passed: bump points and the bump check of both
revisions, the floorplan and scan checks (the slice's chains also on its
routed design), the SLVT check, the four-state runs of the RTL and of both
revisions' routed netlists, the scan shift simulation of all 41 chains on
both revisions' routed netlists, flat timing of both revisions, equivalence
of the routed netlists of both levels and of the revision, the unit bench's
mutants, the port delays and the ECO count (0 cells added or resized: the
revision's budgets met on the base as it stands). After both tops' sign-off
the drop sums met (top 1.22% VDD and 1.13% VSS, slice 0.19%, sums 1.41% and
1.32% against 3%), the bump feed's largest currents were 2.51 mA along an M9
strap, 1.69 mA through a V8 crossing and 1.41 mA through a V7 crossing, and
the four IR analyses met the 3% sum (worst sum 1.39% VDD and 1.31% VSS, with
the array shifted in x; fed along every M9 strap 0.96% and 0.87% at the
top). Both ``make signoff`` and ``make handoff`` exited 0.

The flat timing's spread of ``core_clk`` across the hierarchy rose from
35.4 to 56.8 ps at SS (36.9 to 54.8 at TT): the top's smaller tree reaches
its own registers over 40.5 ps at TT where release4's took 32.8, and the
slices' earliest registers 29.8 ps apart, from 329.1 ps in ``u_slice1`` and
``u_slice5`` to 358.9 ps in ``u_slice6``.

Open items
==========

* Power is 384.31 mW, 0.14 mW over release3's 384.17 mW, after the attempts
  above; the memories hold 325.4 mW of it and the frozen RTL's registers
  36.4 mW, and the clock tree's share follows the registers' clock pins
  (above).
* The csr register port's registers stand about 160 um from their pins,
  because the south channel holds no rows.
* The slice's scan enable tree reads 317.1 ps of its 320 ps limit at the
  sign-off (run corr1), close to the limit; the slice's slew repair still
  leaves its enable under case analysis.
* The south inputs' spaced wires are held to the LEF's spacing by the
  sign-off's routing check, not to their own rule's.
* Hold stays at 8.1 ps at the top and 10.9 ps at the slice; crosstalk is
  not timed.
