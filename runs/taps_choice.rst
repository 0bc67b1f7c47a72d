========================
Run record: TAPS choice
========================

1 Question
==========

TAPS sets the size of the slice. The block owner plans about 310,000 placed instances, 34,000 in
each tile and 38,000 at the top, and accepts 7 to 13 taps. TAPS was therefore set once, from the
first synthesis of both levels, to the odd value that brings the placed count nearest that figure.

2 Figures
=========

The trial synthesis of each level gave the cell counts below (SS libraries, 727 ps, tile as a
black box at the top).

============  =======  ========  ==============  ===================================
Level         TAPS     Cells     Registers       Run
============  =======  ========  ==============  ===================================
meq_tile      9        16,506    1,903           trial-taps9, commit 99a8ee1
meq_tile      11       19,553    2,281           trial-taps11, commit 99a8ee1
meq_tile      13       23,156    2,659           trial-taps13, commit 99a8ee1
meq_slice     11       58,404    8,995           trial-taps11, commit d9b633d
meq_slice     13       67,234    10,263          synth-1, commit 6a4b8b1
============  =======  ========  ==============  ===================================

At 11 taps the sixth window SRAM held only the padding above bit 28 x TAPS, and synthesis removed
it. At 13 taps the window word uses 364 of its 384 bits and all six SRAMs remain.

3 Decision
==========

TAPS is 13. The first placements at 13 taps (place-1 in runs.csv) count 24,541 instances in a tile
(746 of them taps) and 112,861 at the top (10,682 taps, seven SRAMs and eight tile instances), so
the slice holds about 8 x 24,541 + 112,853 = 309,200 placed instances. The tile is smaller and the
top larger than the plan's estimate of 34,000 and 38,000: the top carries the 13-tap gradient
engine, 1,664 accumulator bits, the spine, the correlator and the window fan-out, and its long
wires need repeaters.
