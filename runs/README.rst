====
Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Stages after placement have not run yet, so hold, overflow and DRC
are open for every row. Timing is at SS with ideal clocks, 5% OCV and the
35 ps setup uncertainty.

==========  =========  ===========  ============  =========  ==========  ====  ========  ===  ===================  ===============================
run         commit     level        stage         WNS (ps)   TNS (ps)    hold  overflow  DRC  area                 record
==========  =========  ===========  ============  =========  ==========  ====  ========  ===  ===================  ===============================
lanes3-p    3dc4eb3    kmb_slice    placement     +89.9      0           --    --        --   158.1 x 126.4 um     First placement
lanes3-t    3dc4eb3    kmb_top      placement     +112.3     0           --    --        --   744.8 x 342.9 um     First placement
lanes4-p    d06c7b6    kmb_slice    placement     +79.4      0           --    --        --   155.5 x 137.2 um     First placement
lanes4-t    d06c7b6    kmb_top      placement     +118.5     0           --    --        --   734.4 x 364.5 um     First placement
bench4      383d854    kmb_top      bench         --         --          --    --        --   --                   First bench and mutant runs
mutants3    3dc4eb3    kmb_top      mutants       --         --          --    --        --   --                   First bench and mutant runs
==========  =========  ===========  ============  =========  ==========  ====  ========  ===  ===================  ===============================

The records are the Lane trial, First placement, and First bench and mutant
runs, each in this folder under its title.
