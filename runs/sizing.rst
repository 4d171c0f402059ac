Sizing: NUM_STREAMS from the first synthesis
============================================

The number of tracked streams sets most of the per-stream state at both
levels, so we synthesized both levels at four settings and took the one whose
total comes nearest the planned 74,000 cells. Each level was built with the
project's own synthesis rules (``make carrier-synth top-synth``) from commit
982d98c, with only ``NUM_STREAMS`` changed in the package. The top counts its
own logic with the four partitions as black boxes.

===========  =============  ===========  ===================  ==========
NUM_STREAMS  carrier cells  top cells    total (top + 4 x)    registers
                                                              (top, carrier)
===========  =============  ===========  ===================  ==========
8            8,996          20,073       56,057               4,710, 2,998
16           10,524         20,938       63,034               5,126, 3,526
24           11,945         21,677       69,457               5,542, 4,054
32           13,474         22,699       76,595               5,958, 4,582
===========  =============  ===========  ===================  ==========

Cells include buffers and ties. Without buffers the totals are 48,159,
54,588, 60,210 and 66,388, and the choice is the same.

We set ``NUM_STREAMS`` to 32, which lands 3.5% over the plan, against 6.1%
under at 24. The split still misses the plan's proportions. The top carries
22,699 cells against 14,000 planned, mostly because of its 64 descriptor
entries (about 2,000 flops) and the finish-time loop, which builds both
outcomes of every carrier's update in parallel to close its one-cycle loop.
Each partition carries 13,474 against 15,000. Nothing was padded or cut to
move these figures.

At 32 every 5-bit stream ID is tracked, so the drop of an out-of-range ID is
no longer reachable; a mask of zero still drops a packet.
