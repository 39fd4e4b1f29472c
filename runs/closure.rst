=======
Closure
=======

The first full pass left ``kmb_slice`` at SIGNOFF PASS and ``kmb_top`` at
SIGNOFF FAIL on routing alone (run top-so1, layout of commit 0481205). This
record follows each class of violation from that pass to the closing runs,
with the cause and the fix of each, and gives the cell counts by kind and
the worst paths of both levels.

Violations by class
===================

=====================  =======================  =======================  ==============================================
class                  before (run)             after (run)              cause and fix
=====================  =======================  =======================  ==============================================
router DRC             7,741 (top-r0)           0 (release1)             the slice abstract blocked its own pins; the
                                                                         abstract now keeps the shapes near its edge
                                                                         as drawn (First full pass)
routing rule faults    4,800 on M5 (top-so1)    0 (so-cuts, release1)    the slice's own wire on a pin was written as an
                                                                         obstruction beside the pin; that metal now
                                                                         belongs to the pin's shape in the abstract
deck DRC, V4 spacing   35 in the sampled        0 (so-cuts, release1)    the top's router dropped vias beside the
                       windows (top-pre)                                 slice's own V4 on a pin; the slice's cuts near
                                                                         its edge are now obstructions
slew and capacitance   21 slice pins, 129 top   0 (release1)             the scan enable had no buffer tree; a fanout
                       pins (first whole runs)                           bound of 24 gives it one, and the top repairs
                                                                         slew with a 10% margin (First full pass)
setup                  none: +38.0 ps slice,    none: +38.0 ps slice,    no miss; the worst paths are port budgets,
                       +72.0 ps top             +60.9 ps top, +40.6 ps   the sequencer and the crossbar (below)
                       (slice-so1, top-so1)     revision (release1)
hold                   none: +1.2 ps slice,     none: +1.2 ps slice,     no miss; the top's hold margin is 20 ps on data
                       +7.8 ps top at FF        +8.0 ps top and          paths and 10 ps on scan-in links (below)
                                                revision (release1)
IR drop                none: 0.19% slice,       none: 0.19% slice,       no miss; the top's figure rests on a feed along
                       1.59% top                1.59% VDD and 1.48% VSS  every M9 strap (specification, Power)
                                                top (release1)
crossings              none (top-so1)           2 on top-pre, then 0     the reset fix clears the handshake's
                                                (release1)               synchronizers from the stretched reset, which
                                                                         the configuration now lists under gated_by
=====================  =======================  =======================  ==============================================

Routing at the top
------------------

The top's routing check read the slice's abstract, in which the slice's own
wire on a pin stood as an obstruction beside the pin. Every top wire that
ended on that pin then broke the end-of-line keep-out against it, although
both are one net in the merged layout and the deck's DRC of the merged GDS
passed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 5068 s
           fail rules/Lef58EolKeepOut/M5: 4800 in .../routing/violations.txt: _12566_ and inst:u_slice0 at 31.824 217.434 um, ...

The abstract step now moves every obstruction shape that overlaps or abuts a
signal pin on its layer into that pin. The slice's layout did not change,
only its views. On the top rebuilt with it, the routing check found no rule
fault, and the pending row was dropped.

With the pin metal in the pin, the top's router could land a via anywhere on
it, and the view held no cut layer. The deck's DRC of the merged GDS then
found the top's V4 within 33 nm of the slice's own V4 on a pin, 35 times in
the windows it sampled:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3694 s
           fail rule/V4.S.1-2-3: 35 of 'Min. spacing between V4 : 33nm' at (374.12, 147.06) in kmb_top, ...

The abstract step now reads the routed slice's DEF and writes the cut shapes
of every via within the 2 um edge band, on V2 to V5, as obstructions (9,555
shapes). The top rebuilt with that view passed the drc and routing checks
(run so-cuts). The release run's drc and routing checks passed on both tops.

Hold buffers and scan-in links
------------------------------

With a 20 ps hold margin on every path, the top held 15,490 hold buffers,
13,053 of them on scan-in links. Neighbours on a chain hang on different
leaves of the clock tree, and with the flip-flop's clock-to-output of about
30 ps at FF, 10,393 of the top's 12,565 scan-in links had less than 20 ps of
hold slack before repair. Only the port paths needed the larger margin: the
sign-off extraction at FF read them 9 ps shorter than the flow did. Repair
now runs at 10 ps on every path, then at 20 ps with the scan-in checks
disabled. On the rebuilt top 8,078 hold buffers sit on scan-in links.

Cells by kind
=============

Counted by ``scripts/cell_kinds.py`` on the synthesized netlist, the placed
DEF and the routed DEF of the release run (release1). Flip-flops include the scan flip-flops
that replace them after the floorplan, and clock tree buffers include the
memory clock buffers. Fill is counted apart.

``kmb_slice`` (one copy):

===================  ==========  ==========  ==========
kind                 synthesis   placement   route
===================  ==========  ==========  ==========
logic                22,122      21,940      21,888
flip-flops           6,964       6,964       6,964
clock gates          20          20          20
clock tree buffers   0           0           409
repair buffers       0           2,585       2,535
hold buffers         0           0           3,133
port buffers         0           506         506
taps                 0           2,390       2,390
memories             6           6           6
total without fill   29,112      34,411      37,851
fill                 0           0           269,468
===================  ==========  ==========  ==========

``kmb_top`` (the slices count as eight blocks):

===================  ==========  ==========  ==========
kind                 synthesis   placement   route
===================  ==========  ==========  ==========
logic                21,171      21,162      21,162
flip-flops           12,565      12,565      12,565
clock gates          147         147         147
clock tree buffers   0           0           1,361
repair buffers       0           9,930       19,111
hold buffers         0           0           13,056
port buffers         0           651         651
taps                 0           7,075       7,075
blocks               8           8           8
total without fill   33,891      51,538      75,136
fill                 0           0           1,882,426
===================  ==========  ==========  ==========

The ECO revision holds exactly the base's cells.

Growth from synthesis to route
------------------------------

The slice grows by 8,739 cells from synthesis to route: 2,390 taps, 3,133
hold buffers, 2,535 repair buffers, 506 port buffers and 409 clock tree
buffers. Of the hold buffers, 2,112 sit on scan-in links, 495 on data inputs
of flip-flops, 417 on memory inputs and 83 on ports. The memories need about
50 ps of hold at every corner, which sets the memory share.

The top grows by 41,245 cells. Taps are 7,075. Repair buffers are 19,111:
8,262 for setup and 648 for fanout from placement, and 10,182 for slew, of
which 9,173 come at global route, where the long wires of the band and the
north-east column are first seen and the top repairs slew to 10% under the
limit. Hold buffers are 13,056: 8,078 on scan-in links, at the 10 ps margin,
and about 4,900 on data and port paths at the 20 ps margin. Clock tree
buffers are 1,361 for 12,712 sinks and eight slice clock pins.

Two parts of this growth have a cause that could be removed. The scan-in
hold buffers exist because the chains are stitched by place, so neighbours
on a chain often hang on different leaves of the clock tree, up to 50 ps
apart at FF; a stitch order that follows the tree's leaves would remove most
of them. The slew buffers added at global route follow from the 10% slew
margin on long wires; a margin set from the difference between the flow's
and the sign-off's slews would need fewer. Neither was tried in this pass.
Splitting the hold margin between scan-in links and data paths (above)
already took the scan-in share from 13,053 to 8,078 buffers, measured on
builds of the old and the new RTL, which differ in their reset logic.

Worst paths
===========

The five worst setup paths at SS and hold paths at FF of each level, from
the sign-off command's timing reports of run release1 (functional mode).

``kmb_slice``, setup at SS:

==========  ===============  ===================================  ===========
slack (ps)  from             to                                   bound by
==========  ===============  ===================================  ===========
+38.0       xr_in_data[125]  u_walk.u_miss.response_data_q[125]   port budget
+41.3       xr_in_valid      u_walk.u_miss.u_response_gate.u_icg  port budget
+50.9       xr_in_data[21]   u_walk.u_miss.response_data_q[21]    port budget
+51.2       xr_in_data[66]   u_walk.u_miss.response_data_q[66]    port budget
+51.4       xr_in_data[12]   u_walk.u_miss.response_data_q[12]    port budget
==========  ===============  ===================================  ===========

``kmb_slice``, hold at FF:

==========  ==============  ====================================  ===========
slack (ps)  from            to                                    bound by
==========  ==============  ====================================  ===========
+1.2        num_mark[2]     u_insert.u_numbers.num_mark_q[2]/D    port budget
+2.2        xq_in_data[17]  u_walk.u_server.arrival_data_q[17]/D  port budget
+3.6        xq_in_data[6]   u_walk.u_server.arrival_data_q[6]/D   port budget
+3.8        xq_in_data[34]  u_walk.u_server.arrival_data_q[34]/D  port budget
+3.9        xq_in_data[9]   u_walk.u_server.arrival_data_q[9]/D   port budget
==========  ==============  ====================================  ===========

``kmb_top``, setup at SS:

==========  =======================================  ======================================  ================
slack (ps)  from                                     to                                      bound by
==========  =======================================  ======================================  ================
+60.9       u_sequencer.place_accepted_q[0]          u_sequencer.index_q[15]                 sequencer retire
+67.8       u_sequencer.place_accepted_q[0]          u_sequencer.index_q[14]                 sequencer retire
+80.7       u_response_xbar.g_input[0].read_index_q  u_response_xbar.g_input[6].count_q[0]   crossbar
+92.7       u_response_xbar.g_input[0].read_index_q  u_response_xbar.g_input[6].count_q[1]   crossbar
+98.0       u_response_xbar.g_input[0].read_index_q  u_response_xbar.g_output[7].data_q[63]  crossbar
==========  =======================================  ======================================  ================

``kmb_top``, hold at FF:

==========  ================================================  ===================================================  ============
slack (ps)  from                                              to                                                   bound by
==========  ================================================  ===================================================  ============
+8.0        u_response_xbar.g_input[6].credit_q               u_response_xbar.g_output[6].data_q[92]/SI            scan-in link
+9.0        u_response_xbar.g_input[7].g_entry[1].data_q[73]  u_response_xbar.g_input[6].g_entry[0].data_q[92]/SI  scan-in link
+9.1        u_distributor.g_queue[7].g_entry[0].coords_q[6]   u_distributor.g_queue[7].g_entry[1].coords_q[29]/SI  scan-in link
+9.1        u_link.g_lane[2].g_entry[6].stored_q[0]           u_link.g_lane[2].g_entry[4].stored_q[35]/SI          scan-in link
+9.1        u_response_xbar.g_input[7].g_entry[1].data_q[83]  u_response_xbar.g_input[6].g_entry[0].data_q[78]/SI  scan-in link
==========  ================================================  ===================================================  ============

``kmb_top_eco``, setup at SS:

==========  ===============================  ============================  ================
slack (ps)  from                             to                            bound by
==========  ===============================  ============================  ================
+40.6       vox_data[37]                     u_intake.pin_data_q[37]       port budget
+55.0       km_credit[0]                     u_link.g_lane[0].km_credit_q  port budget
+59.0       vox_data[38]                     u_intake.pin_data_q[38]       port budget
+60.9       u_sequencer.place_accepted_q[0]  u_sequencer.index_q[15]       sequencer retire
+62.7       km_credit[4]                     u_link.g_lane[4].km_credit_q  port budget
==========  ===============================  ============================  ================

``kmb_top_eco``, hold at FF:

==========  ================================================  ===================================================  ============
slack (ps)  from                                              to                                                   bound by
==========  ================================================  ===================================================  ============
+8.0        u_response_xbar.g_input[6].credit_q               u_response_xbar.g_output[6].data_q[92]/SI            scan-in link
+8.6        u_link.g_lane[0].data_q[3]                        u_link.g_lane[5].data_q[36]/SI                       scan-in link
+9.0        u_response_xbar.g_input[7].g_entry[1].data_q[73]  u_response_xbar.g_input[6].g_entry[0].data_q[92]/SI  scan-in link
+9.1        u_link.g_lane[2].g_entry[6].stored_q[0]           u_link.g_lane[2].g_entry[4].stored_q[35]/SI          scan-in link
+9.1        u_response_xbar.g_input[7].g_entry[1].data_q[83]  u_response_xbar.g_input[6].g_entry[0].data_q[78]/SI  scan-in link
==========  ================================================  ===================================================  ============

The slice's setup paths are bounded by the budget of its response-network
inputs, and its hold paths by the port hold of its number and request
inputs, which the top's hold repair leaves at a few picoseconds. The top's
setup is bounded by the sequencer's retire step into the index counter and
by the crossbar's response arbitration; the revision's by the voxel input
budget, which rose from 470 to 588 ps at unchanged wiring, and by the
kernel-map credit inputs, now fed from the east edge. Hold at the top is
bounded by scan-in links at the 10 ps repair margin.
