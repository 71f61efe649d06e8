Size at first synthesis and the choice of COEF_WIDTH
====================================================

Run at commit 13a5ce1 (tile flow synthesis, ``make tile-synth``) with ``COEF_WIDTH``
set to each accepted width in a scratch copy of ``rtl/common/dcg_pkg.sv``. The top's
own logic was counted by a Yosys synthesis with the tile and the SRAM as black boxes
(RVT, SS). The flow's figure for the top replaces it once the top flow synthesizes.

Counts
------

=============  ===========  ==================  ================================
COEF_WIDTH     Tile cells   Tile area (um2)     Whole block (8 tiles + top)
=============  ===========  ==================  ================================
13             13,910       1,777.7             117,424
14             14,193       1,817.0             119,688
15             14,624       1,883.9             123,136
16             14,897       1,914.6             125,320
=============  ===========  ==================  ================================

Each tile holds 2,061 flip-flops and 15 clock gates at width 16. The top's own logic is
6,144 cells, 1,613 of them flip-flops and 46 clock gates.

Decision
--------

The requirements estimate 186,000 cells in all. Every accepted width gives fewer, and
width 16 comes nearest, so ``COEF_WIDTH`` stays at 16. The block is about 33% smaller
than the estimate. The count falls only slowly with the width, because the Booth
recoding of a 15- or 16-bit coefficient has eight digits and of a 13- or 14-bit one
seven, and most of the tile is the two rotators, the decoders and the pipeline
registers, which do not depend on the width. No logic was added to reach the
estimate.

The tile floorplan follows from the width-16 figure: 1,914.6 um2 at 52% gives a core
of 85.8 x 42.7 um and a die of 88.0 x 45.1 um, close to the planned 92 x 46 um.
