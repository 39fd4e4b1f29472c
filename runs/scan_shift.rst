=====================
Scan shift simulation
=====================

The routed netlists of both levels (``6_route.v`` of ``kmb_slice`` and of
``kmb_top``, the top read with the slice's) were simulated in the shift mode
with ``make scan-shift``. The simulator runs the netlists from X with the
kit's cell models and no timing. The kit has functional models of the RVT
cells only, so the LVT and SLVT cells of the netlists are simulated through
wrappers around their RVT twins, which have the same function.

Method
======

``scripts/scan_shift.py`` traces every chain in the netlist, from each
``scan_in`` bit through buffers and inverters to a scan flip-flop's ``SI``,
from its ``QN`` to the next one, and so on to the ``scan_out`` bit of the same
index. At the top a slice copy's chain counts with the length and parity
traced in the slice. The trace fails on a fork, a loop, a tie, a chain that
ends at another index or crosses clocks, a scan flip-flop on no chain, and a
plain flip-flop outside the synchronizers' first stages. Each chain's length,
clock and end flip-flops are compared with the placement's chain report, and
its clock with the chains set in the flow settings.

The testbench holds ``scan_en`` and ``scan_mode`` at the shift mode's case
values (1), runs each clock at the shift constraints' 10 ns, with ``reg_clk``
3 ns behind ``core_clk``, and holds every other input at 0. Every chain gets
its own xorshift pattern for its length plus 64 cycles of its clock, and from
the cycle equal to its length on, each ``scan_out`` bit must equal the bit
sent that many cycles before, inverted where the chain inverts. A chain that
does not shift shows X and fails, and a length one off fails on about half
the bits compared. The chains hold only ``SDFH`` flip-flops, which give
``QN``, so a chain of odd length inverts. The routed slice has 2,060 buffers
and inverters in front of its flip-flops' scan inputs and the top 7,783 in
front of its own, and the inverters cancel on every chain.

Results
=======

All 45 chains passed with seed 1, and again with seed 7.

=========  ========  ========  ======  =============  ========  ======
level      chains    clock     length  parity         compared  result
=========  ========  ========  ======  =============  ========  ======
kmb_slice  0 to 3    core_clk  1,741   inverting      65        PASS
kmb_top    0 to 31   core_clk  1,741   inverting      65        PASS
kmb_top    32, 36    core_clk  1,554   non-inverting  252       PASS
kmb_top    33 to 35  core_clk  1,555   inverting      251       PASS
kmb_top    37 to 39  core_clk  1,555   inverting      251       PASS
kmb_top    40        reg_clk   122     non-inverting  65        PASS
=========  ========  ========  ======  =============  ========  ======

The top's chains 0 to 31 are the four chains of slices 0 to 7 in order
(``scan_in[4 i + j]`` is chain j of slice i). The slice holds 6,964 scan
flip-flops and the top 12,560 of its own, 68,272 in all. The top's five plain
flip-flops are the first stages of its synchronizers.

=============================  ==============  ===============
run                            wall time       peak memory
=============================  ==============  ===============
``make slice-scan-shift``      5.0 s           0.25 GB
``make top-scan-shift``        12.2 s          0.80 GB
simulation alone, slice / top  0.9 s / 3.9 s
=============================  ==============  ===============

Most of the top's time is spent reading its two netlists (about 8 s).

Broken chain
============

``SCAN_FLAGS='--break-chain 2'`` reconnects, in a copy of the netlist in the
build folder, the ``SI`` of one flip-flop in the middle of chain 2 to the
output of the flip-flop three places earlier, so the chain skips two
flip-flops and keeps its parity. The expected length still comes from the
intact netlist. The run fails on that chain alone::

   broken copy: SI of u_walk.u_assembly.field_q[1][12]$_DFFE_PP_ taken from u_walk.u_enumerator.g_row[1].data_q[119]$_DFF_P_, so chain 2 skips 2 flip-flops
   chain 2   core_clk  length 1741  inverting      FAIL  (65 bits compared, 34 wrong from edge 1741)
   simulator exit status 1
   SCAN SHIFT FAIL

==============  ========  ==========  ======
slice chain 2   compared  mismatches  result
==============  ========  ==========  ======
intact          65        0           PASS
skips two       65        34          FAIL
==============  ========  ==========  ======

The same flag on the top's chain 40 failed that chain with 28 of 65 bits
wrong. Given as the slice's netlist, the broken copy is refused by the trace
before any simulation::

   scan_shift: ERROR u_walk.u_enumerator.g_row[1].data_q[119]$_DFF_P_ feeds both u_walk.u_assembly.field_q[1][12]$_DFFE_PP_ and u_walk.u_enumerator.g_row[1].data_q[115]$_DFF_P_

``tests/test_scan_shift.py`` runs the same targets on small hand-written
netlists (``tests/cases/scan``) in about 6 s: a slice of four chains, a top
of two slice copies with an inverter on one chain and a chain on ``reg_clk``,
chains that skip one or two flip-flops, a clock gate whose test enable is not
``scan_en``, a reconnected scan input, reports and settings that disagree
with the netlist, and missing or unreadable inputs.

Unchecked
=========

The simulation has no delays, so hold on the scan paths rests on the shift
mode's timing, not on this run. Only shifting is simulated: no capture cycle
and no test patterns. The slice's chains hold 1,741 flip-flops and the top's
up to 1,555, over the flow settings' limit of 1,100 that the placement
reports, and this run does not judge chain length.
