==========
Lane trial
==========

The slice was synthesized with two, three and four lookup lanes side by side
(``make lanes-trial``) at commit 3dc4eb3, at SS with the LVT, RVT and SLVT
cells and every flip-flop LVT. Cells are logic cells, buffers and ties aside.

=====  ======  =========  =============  ==========
lanes  cells   registers  cell area um2  SLVT share
=====  ======  =========  =============  ==========
2      22,982  6,707      3,658.1        1.2%
3      23,786  6,717      3,756.6        1.2%
4      29,101  6,984      4,488.4        2.4%
=====  ======  =========  =============  ==========

Four lanes come nearest the estimate of 27,000 cells a slice, 7.8% above it,
so ``LANES`` is 4. Three lanes would be 11.9% below. A first version of the
RTL had given 27,497 cells with three lanes. Most of the difference between
three and four lanes lies in the walk's row ports and cache compares, which
grow with the lanes.

With four lanes the lookups of a voxel take seven cycles, and the link still
bounds the walk at nine. The bench measured 888.9 voxels per kilocycle on
hits with four lanes, as with three, and 220.7 on the room scene against
216.6 with three, because a voxel's window recovers sooner after misses.

The top synthesized to 33,725 cells, 87% above its estimate of 18,000. The
response crossbar (about 11,000 cells) and the link (about 9,500) hold most of
it: 8 lanes of 8 entries of 64 bits in the link's receive buffers, and 8
inputs of 2 entries of 130 bits with output registers in the response
network. Neither is padded, and neither can be cut without changing the
credit depths that the specification sets.
