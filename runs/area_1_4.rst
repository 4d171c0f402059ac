Partition area for spare cells, release 1.4
===========================================

The carrier partition keeps its outline in release 1.4, and its standard
cells and macros must fill 52% of the core within 0.5 points. Release 1.3's
partition reads 52.48% (431,851 um2 of standard cells and 243,882 um2 of
macros over a core of 1,287,491 um2), 200 um2 under the upper bound, so the
spare cells of release 1.4 have to come out of area that the partition does
not need. This record measures release 1.3's repair cells, takes out the
causes that the layout flow can mend, and gives the area that the spare set
may use.

Every run was made on work trees from d42e19d to 6678f05 with the changes
below, from release 1.3's partition RTL, by
``make release-1.4-carrier-final`` in build folders under
``/var/cache/holbaek/work/area``, at 4 threads. A partition from synthesis
to the final stage took 24 to 37 s. No spare cells were placed in any of
these runs. The new settings are off by default, and with the changed
stages release 1.3's settings still give release 1.3's final DEF byte for
byte, and release 1.0's the shared build's.

Release 1.3's repair cells
--------------------------

We counted every cell of release 1.3's final partition by the name that its
stage gives it, and found each kind's stage in the release build's
checkpoints. A rebuild with release 1.3's settings (folder ``base``) gave
the same layout, and sign-off's figures of the release (+1.313 ns setup,
+0.093 ns hold).

====================================  ==============================  ======  =======
Cells                                 Made at                         Count   um2
====================================  ==============================  ======  =======
synthesized and rebuilt logic         synthesis, repairs              12,343  371,908
placement trees (``rebuffer``)        global placement                3,475   24,171
fanout repair (``fanout``)            scan stage, detailed placement  372     2,725
slew and load repair (``load_slew``)  scan stage, detailed placement  132     1,559
clock tree and trunk                  clock tree                      900     17,949
hold cells                            clock tree, global route        444     6,604
tie clusters of reset pins            global placement                387     2,809
ties of SRAM pins                     scan stage                      356     2,584
port and scan-out buffers             global placement, scan stage    138     1,074
input diodes                          global route                    86      468
all                                   \                               18,633  431,851
====================================  ==============================  ======  =======

The placement trees are the largest part. Timing-driven global placement
repairs the netlist twice while its cells still lie clumped (the stage's
log gives +21,815 and +1,390 um2, at a density overflow of 0.34 and 0.22),
and drops 1,048 of synthesis's buffers and inverters (8,393 um2) on the way.
Its trees outlast it, mostly of the smallest cells (1,621 ``sg13g2_buf_1``,
1,302 ``sg13g2_inv_1``, 341 ``sg13g2_buf_2``, 139 ``sg13g2_inv_2``). Traced
from each root net through all three kinds of repair cells, they serve:

=====================================  =====  ======  =====
Trees                                  Cells  um2     Sinks
=====================================  =====  ======  =====
``scan_en``                            894    5,951   4,743
the reset, behind its port buffer      484    4,304   2,728
38 other trees of over 64 sinks        572    3,903   2,665
344 trees of 9 to 64 sinks             1,304  8,294   7,328
619 trees of 8 sinks or fewer          725    6,004   1,777
=====================================  =====  ======  =====

On the trees of more than eight sinks the fanout limit of 8 alone needs
2,252 cells, where 3,254 stand. The 725 cells on trees of eight sinks or
fewer answer slew, load or polarity, not fanout. The scan stage's fanout
cells drive the flops and the ``a22oi`` selects of the read-select muxes,
and its slew cells the frame buffers' data and mask inputs. Its repair holds
every net, not only ``scan_en``, 20% under the slew limit, but without that
margin it placed 379 cells against 380, so the margin costs nothing worth
taking back.

No repair cell lies on a path near its setup limit. The worst setup slack at
the final stage is 1.293 ns, every repair cell sits on paths with at least
1.0 ns, and 1,365 of the placement tree cells on paths with 4 ns or more. Of
the final layout's 12,019 logic cells and flops, 11,849 are of drive 1. Of
the 475 ``sg13g2_buf_8`` and 37 ``sg13g2_buf_16``, 451 and 32 are clock tree
buffers and 6 are the trunk, so only 15 and 3 are placement tree cells, 2
and 2 slew repair and one the reset's port buffer.

Three kinds were left alone:

- The clock tree of release 1.3 is built of buffers alone (451
  ``sg13g2_buf_8``, 369 ``sg13g2_buf_4``, 32 ``sg13g2_buf_16``). On most other
  placements of the same netlist the tree builder takes inverters, and the
  tree comes to 12,291 to 14,649 um2. Over the 34 placements of this record
  it came out in the large form four times (16,754 to 19,401 um2), release
  1.3's included. None of the tree options we tried (a buffer list, the
  leaves' buffer, a skew limit of 0.15 or 0.2 ns) gave a small tree on every
  placement (11,861 to 40,904 um2), so the tree stays as it is, and the
  steps below are judged without it.
- The 444 hold cells pad mostly the frame buffers' inputs (135 chains end
  on ``A_DIN``), whose hold times need up to 0.7 ns at the slow corner.
- The scan stage's repair gives each tied pin of an SRAM a tie cell of its
  own. Shared again by up to eight within 40 um at detailed placement, they
  were split by the next repair, down to two pins 3 um apart.

Steps
-----

Since the clock tree's form changes with the smallest change of placement,
one layout can't tell what a step is worth. Each setting was built at five
placement densities, 0.548 to 0.552 (0.55 is the release's own, and was set
in the release settings for these runs only), and is compared on the cells
without the clock tree. Folders are named by setting and density, such as
``n_H_0.551``.

Step 1, placement trees built again. With ``rebuild_placement_trees``,
detailed placement takes out every tree of placement's and the scan stage's
repair cells, joins its sinks to the root net, and lets its repair build the
tree anew on the legal placement. A tree with a sink of the other polarity
keeps its inverters, and the trees on port nets or behind port buffers stay,
since they carry the reset, ``scan_en`` and the boundary paths. On the
release's draw, 1,383 cells of 654 trees were taken out. Earlier versions
that took the port trees too lost ten input ports' buffers (sign-off's
``port_buffers`` failed) and, on another draw, made the reset a chain of ten
buffers with 0.504 ns of recovery slack. Global placement without its own
repairs was tried too, on a copy of its stage. The scan stage then added
3,034 cells, and detailed placement came out 2,615 um2 larger.

Step 2, slack given back after the tree. After the tree's setup repair the
partition still has about 1.1 ns of slack that no path needs. With
``recover_setup_margin``, ``repair_timing -recover_power`` gives back what
lies beyond that margin, before hold repair. Margins of 0.6 and 0.8 ns
freed 1,272 and 1,140 um2 on one placement of an earlier version of step
1, for 0.40 and 0.27 ns of final slack. On three other placements of that
version, 1.0 ns freed 962 to 1,128 um2 for up to 0.33 ns, and 1.2 ns at
most 519 um2. We kept 1.0 ns.

Step 3, tie squares of 80 um. The reset pins of flops without a reset share
tie cells by eight within squares of ``tie_cluster_um``. At 40 um many
squares hold fewer than eight pins, and 69 ties served a single pin. At 80
um the partition has 329 ties on the release's draw, and 60 um gave 348.

===================  =========  =======  ==================  ======  ======  =====  =====  =====
Setting, cumulative  Folders    Mean     Range               Change  Trees   Hold   Ties   Setup
===================  =========  =======  ==================  ======  ======  =====  =====  =====
release 1.3          ``n_A_*``  413,155  410,757 to 415,639  \       27,324  6,934  5,443  1.149
step 1, trees        ``n_J_*``  411,643  410,495 to 412,466  −1,512  25,653  7,375  5,443  1.149
step 2, slack        ``n_K_*``  410,896  410,083 to 411,978  −2,259  25,128  7,350  5,443  0.652
step 3, ties         ``n_H_*``  410,454  409,866 to 410,807  −2,701  25,325  7,202  4,964  0.776
===================  =========  =======  ==================  ======  ======  =====  =====  =====

Areas are those of the cells without the clock tree, in um2, over five
draws, with ``base`` as the draw at 0.55 of release 1.3's settings.
``n_H_0.55`` and ``release_1_4`` are the same layout. Trees, hold cells and
ties are means, and trees are the three kinds of repair cells together.
Setup is the final stage's worst over the five draws, in ns. With the clock
tree, the means are 427,377, 424,498, 423,750 and 423,980 um2, and the
largest draws 431,851 (release 1.3's), 425,475, 424,987 and 424,553 um2.
The worst hold at the final stage was 0.060, 0.052, 0.053 and 0.062 ns.

Release 1.4's draw
------------------

The release's settings and density give the layout in ``release_1_4``.
Its final checks, detailed placement and hold reports read::

    setup_worst_slack_ns 1.015
    hold_worst_slack_ns 0.084
    sram_input_hold_worst_slack_ns 0.129
    rebuilt_trees 654
    rebuilt_tree_cells 1383
    hold_cell_share_pct 1.70

=======================  =================  ===================
Cells, count and um2     Release 1.3        Release 1.4 settings
=======================  =================  ===================
placement trees          3,475 / 24,171     2,755 / 18,427
fanout repair            372 / 2,725        208 / 1,528
slew and load repair     132 / 1,559        699 / 5,539
hold cells               444 / 6,604        506 / 7,218
tie clusters             387 / 2,809        329 / 2,388
ties of SRAM pins        356 / 2,584        356 / 2,584
clock tree and trunk     900 / 17,949       914 / 12,572
logic and the rest       12,567 / 373,450   12,487 / 373,073
all                      18,633 / 431,851   18,254 / 423,329
utilization              52.48%             51.82%
setup, sign-off          +1.313 ns          +1.150 ns
hold, sign-off           +0.093 ns          +0.111 ns
hold cell share          1.53%              1.70%
power at the workload    8.127 mW           8.074 mW
=======================  =================  ===================

Utilization is the partition check's own computation on the final DEF.
Sign-off ran on this layout in groups, each in its own folder::

    PASS  electrical   19 of 19 items passed, 33 s
    PASS  slack        42 of 42 items passed, 33 s
    PASS  clocks       10 of 10 items passed, 63 s
    figures: period_ns=7.44 setup_slack_ns=1.1503 hold_slack_ns=0.11128

``equiv``, ``structure``, ``placement``, ``routing``, ``antenna``, ``drc``
(13 min), ``lvs``, ``grid``, ``ir``, ``parasitics``, ``corners``,
``macros``, ``gatesim``, ``power``, ``size`` and ``goals`` passed as well,
and ``make release-1.4-carrier-equivalence-final`` proved the final netlist
equal to the RTL in 6 s, since the trees built again come after the stitched
netlist that the stage's own equivalence check reads. The other four draws
of the last setting gave +0.888 to +1.235 ns setup and +0.097 to +0.124 ns
hold in ``slack``, and passed ``electrical`` and ``clocks``.

Area for the spare set
----------------------

The steps free 2,701 um2 on average against release 1.3's settings, and
3,146 um2 on the release's draw against release 1.3's own layout (3,096 to
4,037 um2 over the five draws), with the clock tree left out in both. We
would size the spare set to 2,700 um2. With the tree in its usual form the
partition would then read about 52.1%. A tree as large as release 1.3's
(17,948 um2) would put it at 52.45%, and the largest seen here (19,401 um2)
at 52.57%, over the bound. The recovered area does not cover that case, so
the layout with spares must be checked for it.

The partition with its spares
-----------------------------

Two things changed once the spares went in. First, step 2 had taken setup
slack back from the partition's register-to-output paths (1.438 to 1.121 ns
at the final stage), and a base top built on those views read its credit and
overhead outputs up to 0.35 ns later than release 1.3's (``switch_old_bytes``
by 0.53 ns), on the top's finish-time loop. The recovery now keeps every
cell on a path from a data input or to an output at its size
(``recover_keep_inputs``, 494 cells), and the top's worst slack moved off the
partition's ports.

Second, the clock tree's form follows the placement. With 13 groups in one
row along the middle of the core the tree came out in its buffer form
(20,648 um2 against 12,431 um2 without spares) and the partition read
52.61%, over the check. We placed the groups in other patterns in trial
folders under ``/var/cache/holbaek/work`` (``sp13``, ``sp16``, ``tb`` to
``th``), each a whole partition build of about a minute and a half:

================================  ======  ============  ===========
Spares                            Groups  Clock tree    Utilization
================================  ======  ============  ===========
none (``ta``)                     0       12,431 um2    51.82%
one row, middle (``sp13``)        13      20,648 um2    52.61%
one row, middle (``sp16``)        16      19,038 um2    52.53%
one row, lower quarter (``tc``)   13      12,931 um2    52.00%
one row, upper quarter (``te``)   13      17,803 um2    n/a
two rows of six (``tf``)          12      13,113 um2    51.98%
two rows of eight (``tg``)        16      17,899 um2    52.44%
two rows of seven (``th``)        14      15,565 um2    52.23%
================================  ======  ============  ===========

One row in the lower quarter would leave registers at the top edge about
490 um from a group, over the plan's 400 um. Two rows of seven take the 14
groups that the recovered 2,701 um2 pays for (2,540 um2) and keep 0.27
points under the check, more than the plan's 0.05. The partition of the
release's settings (folder ``base1``, the same settings as the release run)
reads:

=======================  ===================
Figure                   Release 1.4 settings
=======================  ===================
standard cells           428,565 um2
spare cells              2,540 um2 (14 groups)
clock tree               15,565 um2
utilization              52.23%
hold cell share          1.62%
farthest register        303 um from a spare of each kind
sign-off                 SIGNOFF PASS, 30 passed
setup, hold              +1.186 ns, +0.092 ns
power at the workload    8.314 mW
=======================  ===================

The tree's form remains a matter of the placement, so the figure holds for
this layout only. Any change of the partition's settings or netlist must be
checked against the utilization again.

What was not run
----------------

The steps themselves were judged on partition layouts and sign-off groups
only. The whole sign-off, the top on the new partition, flat and boundary
timing, the hold share at the top, the channels and the hand-off ran in the
release run (``runs/release_1_4.rst``).

Two figures moved the wrong way. The hold cells grew by 268 um2 on average,
and by 1,002 um2 on one draw (``n_K_0.551``), where 152 scan inputs needed
padding that release 1.3's settings did not give them. The SRAM inputs' hold
at the final stage, held at 0.10 ns by repair, fell to 0.026 ns on one draw
of step 3 without step 2 (``n_I_0.551``, +0.068 ns at sign-off), because the
routed repair holds 0.03 ns only. With release 1.3's settings it stayed at
0.103 ns or more. ``scan_en``'s tree (5,951 um2) and the reset's (4,304 um2)
keep the form that global placement gave them.
