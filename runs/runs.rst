Runs
====

One row for each run that reached a stage worth recording. Slack figures are
at the slow corner (1.08 V, 125 C) in functional mode, hold at the fast
corner unless stated. Ovfl is the global router's last overflow in tracks,
and DRC the sign-off count. Records of the runs that decided something are in
this folder: ``sizing.rst``, ``partition_outline.rst``, ``first_pass.rst``,
``top_scan_gates.rst``, ``freeze.rst``, ``correlation.rst``, ``closure.rst``,
``release_1_0.rst``, ``eco_1_1.rst``, ``release_1_1.rst`` and the later
releases' records, the last of them ``area_1_4.rst``, ``held_pins_1_4.rst``,
``eco_1_4.rst`` and ``release_1_4.rst``, and for the 153.6 MHz grade
``clock_tree_2_0.rst`` and ``release_2_0.rst``. ``signoff.csv``
holds the main figures of the last recorded sign-off of each level and of the
ECO top.

============  ================  ==========  ==============  =======  =======  ========  =====  ===========  ==============
Run           Level             Commit      Stage reached   WNS ns   TNS ns   Hold ns   Ovfl   DRC          Area um2
============  ================  ==========  ==============  =======  =======  ========  =====  ===========  ==============
sizing        both              982d98c     synthesis       n/a      n/a      n/a       n/a    n/a          see sizing.rst
outline       carrier           610f755     sign-off        +1.046   0.000    +0.097    n/a    0            die 1,222,688
first_pass    carrier           ee272b6     sign-off        +0.760   0.000    +0.103    3      0            cells 428,538
first_pass    top               ee272b6     sign-off        +0.130   0.000    +0.090    2      0            cells 640,915
first_pass    flat              ee272b6     flat timing     +0.057   0.000    +0.036    n/a    n/a          n/a
freeze        carrier           ce30f5b     sign-off        +0.760   0.000    +0.103    3      0            cells 428,538
freeze        top               8bdcf19     sign-off        +0.102   0.000    +0.095    2      0            cells 638,469
freeze        flat              8bdcf19     flat timing     -0.005   -0.005   +0.080    n/a    n/a          n/a
aspect        carrier           7854264     sign-off        +0.391   0.000    +0.107    n/a    0            die 1,311,231
extraction    top               29c31f7     final stage     +0.010   0.000    +0.090    n/a    n/a          cells 638,623
slew          carrier           da6427d     sign-off        +1.327   0.000    +0.086    n/a    0            cells 429,360
slew          top               da6427d     sign-off fail   n/a      n/a      n/a       n/a    n/a          38 slew pins
limits        top               fd32e56     sign-off fail   n/a      n/a      n/a       n/a    n/a          9 slew pins
ties          top               8493eb7     final stage     +0.090   0.000    +0.090    n/a    n/a          49 slew pins
tight         top               af166d0     sign-off fail   +0.240   0.000    +0.090    n/a    n/a          31 slew pins
candidate     carrier           1510b22     sign-off        +1.327   0.000    +0.086    n/a    0            cells 429,360
candidate     top               1510b22     sign-off        +0.404   0.000    +0.099    n/a    0            cells 661,857
candidate     flat              1510b22     flat timing     +0.306   0.000    +0.058    n/a    n/a          n/a
release_1_0   carrier           d0c7af9     sign-off        +1.327   0.000    +0.086    n/a    0            cells 429,360
release_1_0   top               d0c7af9     sign-off        +0.438   0.000    +0.098    n/a    0            cells 660,390
release_1_0   flat              d0c7af9     flat timing     +0.282   0.000    +0.069    n/a    n/a          n/a
eco_first     top ECO           a8cac70     sign-off fail   +0.335   0.000    +0.098    n/a    n/a          12 registers
eco_1_1       top ECO           7fd7ff8     sign-off        +0.280   0.000    +0.097    n/a    0            cells 690,109
eco_1_1       flat              7fd7ff8     flat timing     +0.172   0.000    +0.075    n/a    n/a          n/a
release_1_1   carrier           447021b     sign-off        +1.327   0.000    +0.086    n/a    0            cells 429,360
release_1_1   top 1.0           447021b     sign-off        +0.438   0.000    +0.098    n/a    0            cells 660,390
release_1_1   top ECO           447021b     sign-off        +0.280   0.000    +0.097    n/a    0            cells 690,109
release_1_1   flat ECO          447021b     flat timing     +0.172   0.000    +0.075    n/a    n/a          n/a
release_1_2   carrier           4d52a1d     sign-off        +1.327   0.000    +0.086    n/a    0            cells 429,360
release_1_2   top 1.0           4d52a1d     sign-off        +0.438   0.000    +0.098    n/a    0            cells 660,390
release_1_2   top ECO           4d52a1d     sign-off        +0.280   0.000    +0.097    n/a    0            cells 690,109
release_1_2   flat ECO          4d52a1d     flat timing     +0.172   0.000    +0.075    n/a    n/a          n/a
rebuild_1_2   carrier           342e0a9     sign-off        +1.327   0.000    +0.086    n/a    0            cells 429,360
rebuild_1_2   top ECO           342e0a9     sign-off        +0.280   0.000    +0.097    n/a    0            cells 690,109
power_a1      carrier 1.3       see note    power only      n/a      n/a      n/a       n/a    n/a          8.168 mW
power_a2      top 1.3           see note    power only      n/a      n/a      n/a       n/a    n/a          19.551 mW own
first_1_3     carrier 1.3       see note    sign-off fail   +1.297   0.000    +0.100    n/a    0            17 slew pins
first_1_3     top 1.3           see note    sign-off fail   n/a      n/a      n/a       n/a    n/a          662 opens
pertie_1_3    carrier 1.3       bef6f25     sign-off        +1.338   0.000    +0.118    n/a    0            util 52.99%
pertie_1_3    top 1.3           bef6f25     sign-off        +0.222   0.000    +0.108    n/a    0            51.787 mW
cluster_1_3   carrier 1.3       26506c1     sign-off        +1.313   0.000    +0.093    n/a    0            cells 431,851
cluster_1_3   top 1.3           26506c1     sign-off        +0.381   0.000    +0.111    n/a    0            cells 668,055
cluster_1_3   flat 1.3          26506c1     flat timing     +0.307   0.000    +0.072    n/a    n/a          n/a
release_1_3   carrier 1.3       90cb288     sign-off        +1.313   0.000    +0.093    n/a    0            cells 431,851
release_1_3   top 1.3           90cb288     sign-off        +0.381   0.000    +0.111    n/a    0            52.735 mW
release_1_3   flat 1.3          90cb288     flat timing     +0.307   0.000    +0.072    n/a    n/a          n/a
area_1_4      carrier 1.4       6678f05     sign-off part   +1.150   0.000    +0.111    n/a    0            cells 423,329
lead_1_4      top base          a157ef5     final stage     +0.110   0.000    +0.090    n/a    n/a          cells 681,004
base1_1_4     carrier 1.4       a157ef5     sign-off        +1.186   0.000    +0.092    n/a    0            cells 428,565
base1_1_4     top base          a157ef5     sign-off part   +0.362   0.000    +0.110    n/a    n/a          53.659 mW
base1_1_4     top 1.4           a157ef5     sign-off part   +0.362   0.000    +0.110    n/a    n/a          53.660 mW
release_1_4   carrier 1.4       7c6804b     sign-off        +1.186   0.000    +0.092    n/a    0            cells 428,565
release_1_4   top base          7c6804b     sign-off        +0.362   0.000    +0.110    n/a    0            53.659 mW
release_1_4   top 1.4           7c6804b     sign-off        +0.362   0.000    +0.110    n/a    0            53.660 mW
release_1_4   flat 1.4          7c6804b     flat timing     +0.116   0.000    +0.044    n/a    n/a          n/a
deficit_2_0   flat 1.4 @6.51    7c6804b     flat timing     -0.814   n/a      n/a       n/a    n/a          25 groups miss
grade_work    carrier 2.0       c5457df     sign-off        +0.303   0.000    +0.071    n/a    0            9.490 mW
grade_work    top 2.0           c5457df     sign-off        +0.202   0.000    +0.108    n/a    0            62.638 mW
grade_work    flat 2.0          c5457df     flat timing     +0.060   0.000    +0.050    n/a    n/a          n/a
release_2_0   carrier 2.0       c5457df     sign-off        +0.303   0.000    +0.071    n/a    0            9.490 mW
release_2_0   top 2.0           20bd405     sign-off        +0.202   0.000    +0.108    n/a    0            62.638 mW
release_2_0   flat 2.0          c5457df     flat timing     +0.060   0.000    +0.050    n/a    n/a          n/a
confirm_2_0   carrier 2.0       52a7eba     sign-off        +0.303   0.000    +0.071    n/a    0            9.490 mW
confirm_2_0   top 2.0           52a7eba     sign-off        +0.202   0.000    +0.108    n/a    0            62.638 mW
confirm_2_0   flat 2.0          52a7eba     flat timing     +0.060   0.000    +0.050    n/a    n/a          n/a
normal_1      carrier 3.0       e706046     sign-off        +1.131   0.000    +0.067    0      0            cells 443,075
normal_1      top 3.0           e706046     sign-off        +0.587   0.000    +0.106    932    0            cells 738,410
normal_1      flat 3.0          e706046     flat timing     +0.474   0.000    +0.026    n/a    n/a          n/a
normal_2      carrier 3.0       baceed2     sign-off        +1.131   0.000    +0.067    0      0            cells 443,075
normal_2      top 3.0           baceed2     sign-off        +0.587   0.000    +0.106    932    0            cells 738,410
release_2_1   carrier 153       d847347     sign-off        +0.303   0.000    +0.071    n/a    0            9.160 mW
release_2_1   carrier 134       d847347     sign-off        +1.074   0.000    +0.097    n/a    0            7.904 mW
release_2_1   top 153 first     d847347     sign-off fail   +0.247   0.000    +0.109    n/a    0            65.184 mW
release_2_1   top 134 first     d847347     sign-off        +0.341   0.000    +0.098    n/a    0            56.046 mW
release_2_1   top 153           eae215b     sign-off fail   +0.108   0.000    +0.093    n/a    0            64.051 mW
release_2_1   top 134           eae215b     sign-off fail   +0.146   0.000    +0.041    n/a    0            55.076 mW
release_2_1   flat 153          eae215b     flat timing     -0.005   -0.005   +0.035    n/a    n/a          n/a
release_2_1   flat 134          eae215b     flat timing     +0.040   0.000    +0.018    n/a    n/a          n/a
release_2_1   carrier 153       eae215b     sign-off        +0.303   0.000    +0.071    n/a    0            9.160 mW
release_2_1   carrier 134       eae215b     sign-off        +1.074   0.000    +0.097    n/a    0            7.904 mW
release_2_1   top 153           3dde2df     sign-off        +0.205   0.000    +0.093    n/a    0            64.052 mW
release_2_1   top 134           3dde2df     sign-off        +0.146   0.000    +0.041    n/a    0            55.076 mW
release_2_1   flat 153          3dde2df     flat timing     +0.087   0.000    +0.035    n/a    n/a          n/a
release_2_1   flat 134          3dde2df     flat timing     +0.040   0.000    +0.018    n/a    n/a          n/a
normal_3      carrier 3.0       eae215b     sign-off        +1.131   0.000    +0.067    n/a    0            5.909 mW
normal_3      top 3.0           3dde2df     sign-off        +0.219   0.000    +0.094    n/a    0            45.765 mW
normal_3      flat 3.0          3dde2df     flat timing     +0.085   0.000    +0.026    n/a    n/a          n/a
grants_2_1    carrier 153       301fb58     sign-off        +0.303   0.000    +0.071    n/a    0            9.160 mW
grants_2_1    carrier 134       301fb58     sign-off        +1.074   0.000    +0.097    n/a    0            7.904 mW
grants_2_1    carrier 3.0       301fb58     sign-off        +1.131   0.000    +0.067    n/a    0            5.909 mW
grants_2_1    top 153 first     301fb58     sign-off fail   +0.161   0.000    +0.090    n/a    0            63.361 mW
grants_2_1    top 134 first     301fb58     sign-off fail   +0.372   0.000    +0.085    n/a    0            55.603 mW
grants_2_1    top 3.0 first     301fb58     sign-off fail   +0.260   0.000    +0.096    n/a    0            45.621 mW
grants_2_1    top 3.0           301fb58     sign-off        +0.260   0.000    +0.096    n/a    0            45.621 mW
grants_2_1    top 153           301fb58     sign-off        +0.161   0.000    +0.090    n/a    0            63.361 mW
grants_2_1    top 134           301fb58     sign-off        +0.372   0.000    +0.085    n/a    0            55.603 mW
grants_2_1    flat 153          301fb58     flat timing     +0.039   0.000    +0.042    n/a    n/a          n/a
grants_2_1    flat 134          301fb58     flat timing     +0.300   0.000    +0.062    n/a    n/a          n/a
grants_2_1    flat 3.0          301fb58     flat timing     +0.104   0.000    +0.005    n/a    n/a          n/a
waits_2_1     top 153 layout   6ea96f8     final stage     -0.370   -15.986  +0.200    n/a    n/a          6,407,209
waits_2_1     top 153 layout   b92b2cd     final stage     -0.230   -8.173   +0.280    n/a    n/a          6,467,721
waits_2_1     carrier 153       5d1d991     sign-off        +0.303   0.000    +0.071    n/a    0            9.160 mW
waits_2_1     carrier 134       5d1d991     sign-off        +1.074   0.000    +0.097    n/a    0            7.904 mW
waits_2_1     carrier 3.0       5d1d991     sign-off        +1.131   0.000    +0.067    n/a    0            5.909 mW
waits_2_1     top 153           5d1d991     sign-off        +0.258   0.000    +0.096    n/a    0            64.250 mW
waits_2_1     top 134           5d1d991     sign-off        +0.459   0.000    +0.086    n/a    0            55.158 mW
waits_2_1     flat 153          5d1d991     flat timing     +0.131   0.000    +0.050    n/a    n/a          n/a
waits_2_1     flat 134          5d1d991     flat timing     +0.268   0.000    +0.057    n/a    n/a          n/a
waits_2_1     top 3.0           5d1d991     sign-off        +0.242   0.000    +0.105    n/a    0            45.817 mW
waits_2_1     flat 3.0          5d1d991     flat timing     +0.072   0.000    +0.026    n/a    n/a          n/a
============  ================  ==========  ==============  =======  =======  ========  =====  ===========  ==============

The runs ``power_a1``, ``power_a2`` and ``first_1_3`` were built from the
patches that landed in bef6f25 with release 1.0's layout settings, before the
release's own settings landed, and ``first_1_3``'s top against release 1.2's
partition views. ``pertie_1_3`` gave every tied pin its own tie cell: both
levels signed off, but the partition's utilization failed the channel check.
``cluster_1_3`` is the release's content in the working build, and
``release_1_3`` the release run. ``runs/power_1_3.rst`` records them.

``area_1_4`` is the partition of ``runs/area_1_4.rst`` without spares,
judged by sign-off's groups. ``lead_1_4`` was the first base top, whose
final stage read 0.11 ns on the queue banks' write pointer paths, and
``base1_1_4`` the release's settings in a work folder outside the
checkout: the partition signed off, and the two tops were judged by the
groups that give the recorded figures (size, placement, routing, slack,
exceptions, constrained, power, bench). Their power check saw the
partition's power only through Liberty there, because the partition's
report named no layout file under the checkout, so the recorded
``power_mw`` of both tops is the top's own figure (20.404 and 20.405 mW)
plus four times the partition's (8.314 mW), as sign-off adds them in a
run from the checkout. ``release_1_4`` is the release run
(``runs/release_1_4.rst``).

``deficit_2_0`` is release 1.4's routed layouts timed flat at 6.51 ns, the
start of the 153.6 MHz grade's plan. ``grade_work`` is the grade built in
the work folder, whose sign-off wrote the grade's record rows, and
``release_2_0`` the grade's release run (``runs/release_2_0.rst``). The
partition clock tree sweep is in ``runs/clock_tree_2_0.rst``.
``confirm_2_0`` is release 2.0 built again from empty at 52a7eba, whose
build inputs are 20bd405's, as the release's confirming run
(``runs/release_2_0.rst``, Confirming run). The clock tree cause is in
``runs/clock_tree_cause.rst``.
``signoff_1_3`` is ``make signoff-1.3`` from a clean clone of 042b999 with
an empty build folder (49 min 12 s): SIGNOFF PASS for the 1.3 partition (30
passed) and the 1.3 top (31 passed), with every check of the target passing.
It had last run before release 1.4's ``taglog`` run took in the frame
table's after-reset read-back.
``normal_1`` is the first full pass of the normal-frame derivative at its
frozen RTL (329f7dd), layouts from the flow of 8356301, sign-off with the
bench of e706046 (``runs/first_pass_3_0.rst``). The top's overflow is its
global router's last figure, which detailed routing cleared.
``normal_2`` is ``make normal-signoff`` from a fresh clone of baceed2 with
an empty build folder, equal to ``normal_1``.
``release_2_1`` is release 2.1's selector laid out again in every delivered
build (``runs/release_2_1.rst``): both grades' partitions at d847347, both
grades' tops first at d847347, where the 153.6 MHz top missed its power goal,
and then at eae215b with the room's registers gated and the flow of
1ff2c59, where both tops passed every check but ``levels``, whose partition
reports predated the top's RTL. The partitions were signed off again at
eae215b, and the tops in full at 3dde2df, whose final stage sized the
153.6 MHz top's last flat miss away; the 134.4 MHz top's layout is the same
as at eae215b. ``normal_3`` is the derivative at the same RTL and flow.
``grants_2_1`` is every delivered build laid out again with the early close
grants that keep a carrier for the next first word (``runs/grants_2_1.rst``):
tops from the RTL of b471f98 and the flow of 91af174, partitions unchanged,
every level signed off with the benches of 301fb58. The tops' first full
runs failed only ``record``, on figures that the change moved, which were
recorded again before the second full runs.
``waits_2_1`` is every delivered build's top laid out again with early close
waits that the select stage can end (``runs/waits_2_1.rst``): the first two
rows are the 153.6 MHz top's layouts at the RTL's earlier forms, whose final
stage missed; the rest are the RTL of 5d1d991 with the flow of 91af174,
partitions unchanged. The grades' tops were signed off again in full with
the bench of 165b769, the others with earlier benches that differ only by
runs that sign-off does not simulate.
