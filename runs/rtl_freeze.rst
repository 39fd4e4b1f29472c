==========
RTL freeze
==========

The RTL is frozen at commit 383d854, the last commit that changed ``rtl/``.
Every later change to ``rtl/`` cites a sign-off report, a review finding or a
failing test in its commit message. From this freeze on, CI runs the
sign-off command's coverage check at both levels beside the bench and
mutant checks.

Coverage
========

Coverage was measured by the sign-off command's coverage check over all
bench runs, at commit 2860618 with the bench of commit f09f8eb.

=========  ================  ================  ===========
level      lines             branches          not reached
=========  ================  ================  ===========
kmb_top    100% (1370/1370)  100% (448/448)    none
kmb_slice  100% (818/818)    100% (268/268)    none
=========  ================  ================  ===========

No exclusion is listed. Two points in constant functions are not counted by
the check itself.

Mutants
=======

Both levels pass the mutant check with the draw of the default seed: the top
catches 28 of 30 overall and 18 of 20 in control logic, the slice 27 of 30
and 18 of 20. The survivors and the reason that no bench run catches each are
listed in the testbench description (Top-level testbench, Survivors that no test can catch and Known misses). The
request server's credit counter is a known miss at both levels. Catching it
needs one server's crossbar inputs to wait about six cycles in eight, and
none of about 1,900 generated scenes did that.

Found while adding tests
========================

A core reset that only one rising edge of ``core_clk`` samples corrupts the
next layer. In bench ``remote`` a one-edge reset after cycle 1199 hung the
next layer, and one cycle earlier ``ENTRIES`` read 0x1201 against 0x1200.
The slices take the reset one cycle after the top, so with a one-edge pulse
the two levels are never in reset together. The RTL was left as it is, and
the interface now requires each reset to be held for at least three edges of
its clock. The ``core_reset`` run ends with a three-edge reset in mid-walk.
The same question for ``reg_rst_n`` was not examined.
