Partition clock tree of the grade
=================================

Release 1.4 left the partition's clock tree to the builder, which took an
inverter form of 12,000 to 15,000 um2 on most placements and a buffer form
of 18,000 to 21,000 um2 on others (``area_1_4.rst``). The grade plans the
tree (see *Holbaek-SCH plan*, Clock tree of the grade), so we first measured
which builder settings give which form.

Runs
----

All runs build the tree stage alone on the grade's partition (commit
``0b80371``'s RTL and constraints, 6.51 ns), from the detailed placement of
the grade's settings at the placement density given, in trial folders under
``/var/cache/holbaek``. The trunk is the same in every run. Cells and area
count every cell that drives a clock net, but the trunk, the clock gates and
the SRAMs.

=================================================  =======  =====  ==========
Builder settings                                   Density  Cells  Area um2
=================================================  =======  =====  ==========
library's choice                                   0.550    952    13,174
library's choice                                   0.546    933    12,552
buffers 4, 8 and 16 only                           0.550    877    20,401
inverters 4, 8 and 16 only                         0.550    1,575  22,949
library's choice, built without the data paths     0.550    946    19,407
buffers only, built without the data paths         0.550    874    20,851
plan's cells (inv 1 to 8, buf 2 to 8)              0.550    1,022  13,632
plan's cells                                       0.546    1,035  18,340
plan's cells                                       0.548    1,037  13,858
plan's cells                                       0.552    1,042  13,911
plan's cells                                       0.554    1,046  14,513
leaf driver sg13g2_inv_4                           0.550    1,041  14,488
leaf driver sg13g2_inv_4                           0.546    1,071  14,731
leaf driver sg13g2_inv_4                           0.548    1,075  15,272
leaf driver sg13g2_inv_4                           0.552    1,011  13,860
leaf driver sg13g2_inv_4                           0.554    1,482  20,766
leaf driver sg13g2_inv_4, tree cell sg13g2_inv_8   0.546    1,093  14,962
leaf driver sg13g2_inv_4, tree cell sg13g2_inv_8   0.548    1,323  19,516
leaf driver sg13g2_inv_4, tree cell sg13g2_inv_8   0.552    1,316  19,487
leaf driver sg13g2_inv_4, tree cell sg13g2_inv_8   0.554    1,055  14,238
leaf driver sg13g2_inv_4, tree cell sg13g2_inv_8   0.550    1,344  19,880
=================================================  =======  =====  ==========

No single setting gave the small form on every placement, and a fixed list
of buffers or of inverters gave a large tree every time. The large form of
one setting fell on a different placement from the large form of another
(the plan's cells at 0.546, the inverter leaf driver at 0.554). Building
without regard to the data paths did not steady the form either.

Outcome
-------

The flow tries the plan's cells first, then the inverter leaf driver, then
that driver with sg13g2_inv_8 in the tree, and keeps the first tree of 11,000
to 16,500 um2 (``clock_tree_forms`` and ``clock_tree_area_um2`` in
``flow/carrier/release_2_0.tcl``). Over the five placements above the first
or the second set was kept, 13,632 to 14,731 um2 with 1,022 to 1,071 cells.
The grade's own partition build kept the first set: 1,016 cells, 13,490 um2,
insertion 1.94 to 2.04 ns at the slow corner after the tree and 2.06 ns
routed (``build/release_2_0/carrier/reports/cts_tree_form.txt``).

On the 0.546 placement, where the plan's cells give the large form, the
flow's own sequence built it (1,029 cells, 18,198 um2) and then replaced it
with the second set's tree (1,072 cells, 14,842 um2), which it kept. Each
build replaces the one before rather than adding to it. The stage also holds
the tree's cell count to 900 to 1,150 since this run.

A placement on which all three sets give the large form would stop the
stage. None of the eleven placements tried did so, but this rests on the
sweep, not on a property of the builder.
