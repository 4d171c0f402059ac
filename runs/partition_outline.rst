Partition outline for 52% after routing
=======================================

The first outline that synthesis sized put the partition's cells, counted at
their scan flops' size, and its macros at 52% of the core at the floorplan.
Routed, the partition filled 55.8%, because the clock tree, hold cells,
repair buffers and input diodes grew the cell area by 12% from the scan
netlist. The specification asks for 52% at the outline that RTL freeze fixes.

The floorplan now adds that growth before it divides by the target
(``layout_growth`` 1.12 in the partition's layout settings), and the
floorplan check holds the placed design to 52% within 0.5 points.

=======================  ==============  ==============
Figure                   earlier         52% outline
=======================  ==============  ==============
die, um                  2,378.4 x       2,551.2 x
                         514.08          514.08
utilization, routed      55.8%           52.2%
setup WNS, slow          +1.046 ns       +0.760 ns
hold WNS, fast           +0.097 ns       +0.103 ns
=======================  ==============  ==============

The earlier column is the partition's first sign-off at 610f755, the later
the ``first_pass`` sign-off. Setup lost 0.29 ns on the longer rows, which
still leaves the partition 0.76 ns of margin at the slow corner.
