=============================
Flat timing across the slices
=============================

``kmb_top`` is placed and timed on the Liberty views of ``kmb_slice``, which
it holds eight times (``u_slice0`` to ``u_slice7``). The flat run times the
two levels together instead: the routed netlists of both are linked as one
design, the top's parasitics are read as they are, and the slice's are read
once for each copy with ``read_spef -path``. Each corner runs in a session of
its own, because the views and the clock arrivals of several corners mix in
one session. The run uses the top's mode constraints with their 5% derate,
adds the memories' 10% derate that the slice's constraints set, and
propagates every clock. The script is ``scripts/flat_timing.tcl``, and
``make flat-timing`` runs it through the layout tool on 3 threads.

Setup and hold are checked at SS and FF in both modes. The clock arrival of
``core_clk`` at every register of both levels, the 48 memories' clock pins
included, is measured at SS, TT and FF in the functional mode, midway between
the early and the late arrival. The specification limits its spread to
100 ps across the hierarchy. A run fails on a missing input, a warning while
linking or reading parasitics or constraints, a driver with loads and no
parasitics, a failing setup, hold, slew, load, pulse width or period check, a
spread over the limit, an unparsed report line or a tool error. Its last line
is ``FLAT TIMING PASS`` or ``FLAT TIMING FAIL``.

Inputs
======

=========================================  ===================
file                                       modified (UTC)
=========================================  ===================
``build/flow/kmb_top/6_route.v``           2026-12-22 16:06:10
``build/flow/kmb_top/6_route.spef``        2026-12-22 16:06:12
``build/flow/kmb_slice/6_route.v``         2026-12-22 16:04:42
``build/flow/kmb_slice/6_route.spef``      2026-12-22 16:04:43
``constraints/kmb_top.func.sdc``           2026-12-22 15:55:41
``constraints/kmb_top.shift.sdc``          2026-12-22 15:55:41
=========================================  ===================

Every driver without parasitics has no load: 68 at the top and 113 in each
copy, 636 spare carry outputs (``CON``) of adders and 336 unused read bits
(``rd_out[63:43]``) of the two table memories of each slice. The extraction
writes no entry for such a net. No driver is annotated in part.

Results
=======

All five runs passed. The figures are in ps, and paths through the memories
are estimates, because the memories' views are typical only.

======  =====  =========  ===  ========  ===  ===========================
corner  mode   setup WNS  TNS  hold WNS  TNS  ``core_clk`` arrival spread
======  =====  =========  ===  ========  ===  ===========================
SS      func   +57.8      0    +18.9     0    66.1
SS      shift  +696.3     0    +18.9     0    --
TT      func   --         --   --        --   58.3
FF      func   +338.0     0    +1.5      0    54.1
FF      shift  +940.2     0    +1.5      0    --
======  =====  =========  ===  ========  ===  ===========================

No endpoint fails, and no slew, load, pulse width or period limit is
exceeded. The worst setup path at SS runs from a slice's scan flip-flop
through the top's buffers to a port::

   Startpoint: u_slice0/u_walk.u_miss.response_data_q[85]$_DFF_P_
   Endpoint: scan_out[2] (output port clocked by core_clk)
            57.8   slack (MET)

The worst hold paths lie within the top (``u_distributor`` into
``u_response_xbar`` at SS, and between two entries of ``u_link`` lane 5 at FF,
+1.5 ps). Across the slice ports the worst hold is +50.4 ps at SS and
+15.3 ps at FF, into ``u_link.g_lane[7].pipe_data_q``. Into a memory, hold is
+7.1 ps at FF (``u_slice2/u_bank1.u_ram/wd_in[42]``), and setup out of a
memory is +65.9 ps at SS, both estimates.

Against the top's own run
=========================

=====================================  ======================  ======================
figure                                 top on slice views      flat
=====================================  ======================  ======================
SS setup WNS                           +76.3                   +57.8
``scan_out[2]`` path at SS             +84.2                   +57.8
SS hold WNS                            +18.9                   +18.9
FF setup WNS                           +348.3                  +338.0
FF hold WNS                            +1.5                    +1.5
``core_clk`` arrival at registers      150.2 to 524.4          422.5 to 488.6
                                       (FF early, SS late)     (SS, midway)
=====================================  ======================  ======================

Paths inside the top time the same in both. The ``scan_out[2]`` path
arrives at 1,038.6 ps in both, but the output delay counts from a different
register. The constraints take the register nearest the mean clock arrival,
and in the flat design the mean includes the slices' 55,760 registers, so the
reference is ``u_slice7/u_walk.u_cache.g_entry[12].row_q[57]`` instead of a
top register of ``u_request_xbar``. Its earlier capture edge and smaller
reconvergence credit cost 26.4 ps on the core ports, and the flat run is the
stricter of the two there.

Clock arrival
=============

======  ==============  ==============  ==============  ======
corner  top             slices          all             spread
======  ==============  ==============  ==============  ======
SS      446.8 to 488.6  422.5 to 481.1  422.5 to 488.6  66.1
TT      342.3 to 381.2  322.9 to 366.3  322.9 to 381.2  58.3
FF      282.0 to 320.9  266.8 to 302.7  266.8 to 320.9  54.1
======  ==============  ==============  ==============  ======

At every corner the earliest register is ``u_slice1/u_walk.walk_done`` and
the latest ``u_link.g_lane[3].g_entry[0].stored_q[22]``. The slice pins are
reached at about 246 ps at SS, and the slice's registers and memories follow
about 177 to 227 ps later. Within each copy the spread is 50.1 ps at SS, and
within the top 41.8 ps.

The levels' own reports had suggested a spread of about 300 ps, with the top
registers at up to 524 ps, the slice pins at 150 ps and 100 ps inside the
slice. Those reports time SS and FF in one session, and their range runs from
the earliest early arrival at FF to the latest late arrival at SS. At one
corner the top's tree is balanced to the slices' insertion delay within the
limit, so no change follows from this run.

Final layout
============

The tables above come from the first run, on the layout of commit 907cbef,
whose top still had 69 router violations. The run was repeated on the
layout of the first full pass (flow scripts of commit 3f7d565, run flat1 in
the run table), and all five sessions passed again, in 97 s.

======  =====  =========  ===  ========  ===  ===========================
corner  mode   setup WNS  TNS  hold WNS  TNS  ``core_clk`` arrival spread
======  =====  =========  ===  ========  ===  ===========================
SS      func   +50.7      0    +0.4      0    51.6
SS      shift  +709.7     0    +0.4      0    --
TT      func   --         --   --        --   34.0
FF      func   +354.0     0    +0.7      0    31.4
FF      shift  +954.9     0    +0.7      0    --
======  =====  =========  ===  ========  ===  ===========================

The worst setup path at SS now lies inside slice 4, from
``u_walk.u_issue.window_q[2]`` to ``u_walk.u_issue.port_owner[4]``, and the
worst hold path runs from ``scan_in[34]`` into the distributor. Across the
slice ports the worst paths leave 108.2 ps of setup and 81.9 ps of hold at
SS, and 34.1 ps of hold at FF. The earliest register is a memory's clock pin
in slice 3 at SS and a register of slice 1 at FF, and the latest a register
of the top (``u_register_file`` at SS and TT, ``u_link`` at FF). Hold at SS
is 0.4 ps, thinner than either level's own run shows.

Failing inputs
==============

Each check was seen to fail on a bad input, with the make variables pointing
a run at altered copies under ``build/flat/bad/``.

===========================================  =========================================================
input                                        what the run printed
===========================================  =========================================================
slice SPEF missing (``SLICE=``)              ``fail: missing input .../kmb_slice/6_route.spef``
slice SPEF without the net ``_00002_``       ``fail: 8 drivers with loads lack parasitics, the first:
                                             u_slice0/u_insert.u_brick.out_code_q\[1\]$_DFF_P_/QN, ...``
slice SPEF with that net renamed             ``fail: u_slice0 parasitics: [WARNING STA-1650] ...: there
                                             is no net _nosuchnet_.``, once for each copy
top SPEF cut off at 80 MB (``TOP=``)         ``fail: top parasitics: [ERROR STA-1670] ... syntax error
                                             at the end of the file.``
``core_clk`` at 1,000 ps (``SDC_DIR=``)      ``fail: setup: worst slack -118.2 ps at 3778 endpoints``
hold uncertainty 30 ps, FF shift             ``fail: hold: worst slack -20.5 ps at 45249 endpoints``
skew limit 50 ps (``FLAT_SKEW_LIMIT=50``)    ``fail: core_clk arrival spread 66.1 ps exceeds 50 ps at SS``
===========================================  =========================================================

Every one ended with ``FLAT TIMING FAIL`` and make exit code 2.

Run time
========

A session takes 13 to 16 s and at most 2.0 GB, and ``make flat-timing``
took 74 s for all five.

What is not covered
===================

The parasitics carry no coupling, so crosstalk is not timed. The memories'
views are typical only, so their paths are estimates at every corner. The
spread is measured at the midway arrival, and the difference between early
and late arrivals is left to the setup and hold checks, which carry the
derate. The top's own sign-off and this run count the port delays from
different registers, as described above.
