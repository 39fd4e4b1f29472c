======================
Ossa-KMB design review
======================

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding below is a case
that failed on the plan as first written, with the change that followed and
the test or run that covers it. Findings D1 to D3 came from a second reading
of the plan and the requirements. Bench runs are named by their ``+test``
argument, and the protocol models by their file in the model folder.

=====  ========  =================================================  ==============================================  =====================================
id     severity  failing case                                       fix                                             covered by
=====  ========  =================================================  ==============================================  =====================================
R1     serious   two voxels of one row are numbered after the       a queue of accepted row positions, rows built   insert_pipeline model; bench
                 row is written, and two read-modify-writes race    from the numbers in order and written once      ``collide`` (dense rows)
R2     serious   a dropped ``vox_last`` beat never retires, so      every ``vox_last`` beat enters the reorder      bench ``drops`` (each drop reason on
                 the drain never starts                             buffer as a layer-end mark                      the last beat, all-dropped layer)
R3     serious   first-free-way insertion drops about 11 blocks     one displacement step to the occupant's other   reference model report; bench
                 a layer at 128 single-brick blocks a slice         way                                             ``collide`` (displacement and drop)
R4     moderate  a uniform owner hash loads the busiest slice       owner from the low coarse bits XORed with a     reference model report; bench
                 1.3 times the mean                                 hash of the upper bits; throughput measured     ``workload``
                                                                    while all eight slices walk
R5     moderate  a block change writes the old entry and reads      write back first, read one cycle later; the     insert_pipeline model; bench
                 the new sets in one cycle of a single-port macro   drain flushes the open entry                    ``collide`` (colliding sets)
R6     serious   a core reset alone leaves the receiver holding     the receiver is reset with ``core_rst_n``,      bench ``core_reset`` (credits)
                 entries while the credit counters restart          stated in the interface
R7     serious   a cached row of one layer is hit in the next       the cache is invalidated at the clear and at    bench ``cache``
                                                                    each walk start
R8     serious   ``csr_ack`` rises while the core is in reset       no acknowledge while the core is in reset; the  bench ``reg_reset`` and
                                                                    access completes after it                       ``core_reset``
R9     moderate  the 65,536th accepted voxel is numbered 0xFFFF     a third drop reason, index space full           bench ``index_full``
R10    moderate  a tag change within a layer puts two voxels in     tag and stride latched from the first beat;     bench ``drops`` (tag change)
                 one slot                                           other tags dropped; order checked on scaled
                                                                    codes
R11    moderate  the kit's memory model ORs writes, so X survives   project models that replace the word and drive  every simulation; four-state reset
                 the clear                                          X without a read                                simulation (open)
R12    serious   a 42 um and an 84 um macro stacked are taller      slice sized from its 126 um macro columns       floorplan check in CI
                 than a 125 um slice
R13    moderate  kernel-map pins across the north edge lie up to    all 529 pins above the north-east column        floorplan check in CI (pin sides)
                 600 um from the output bank
R14    moderate  the stage budget assumed SLVT flip-flops           930 ps within a level, 850 ps across levels,    placed timing of both levels
                                                                    LVT flip-flops
R15    serious   single-point bump feeds give 3.9% drop at the top  feed points spread over each bump's pad area    IR-drop runs of both levels (open)
D1     serious   one slice receives seven numbers in one cycle      a 32-entry number queue per slice that takes    insert_pipeline model; bench
                 and has one open row                               eight numbers a cycle; drain waits for it       ``collide`` (number burst)
D2     serious   an order check against the previous beat accepts   the reference is the highest code that passed   bench ``drops`` (order after a
                 a voxel that reopens a written row                 every intake check; drops never change it       dropped repeat)
D3     serious   a lookup at coordinate 0 with dx = -1 wraps to     a neighbor outside the coordinate range is      bench ``edges``
                 4095 and finds a false neighbor                    absent, detected per axis before any lookup
=====  ========  =================================================  ==============================================  =====================================
