Power recovery of release 1.3
=============================

Release 1.2 drew 66.53 mW at the sign-off workload, and release 1.3's goal is
56.5 mW for the whole block, 15% less, on the same workload, period, corner
and power settings. The breakdown of release 1.2 (``runs/power_1_2.rst``)
put 71% of the power in the clock network and the registers' clock pins, and
most of that in registers that took their clock in every cycle while their
value went unread or did not change. Release 1.3 gates those registers in the
RTL, with patches on top of release 1.1's (``eco/release_1_3/``), and builds
both levels again. Two attempts were enough. The release's sign-off runs
give 52.735 mW for the block and 8.127 mW for the partition.

=============================  ===========  ================  ===========
Figure, mW                     release 1.2  first layouts of  release 1.3
                                            attempts 1 and 2  sign-off
=============================  ===========  ================  ===========
partition, own run             10.281       8.168             8.127
top's own logic and queue      25.403       19.551            20.228
block, all levels              66.527       52.22 (sum)       52.735
=============================  ===========  ================  ===========

The first layouts' figures come from power-only sign-off runs on the first
1.3 layouts (``power_a1`` and ``power_a2`` in ``runs/runs.rst``). The top's run counted the partitions at 0, because a power-only
run of the partition leaves no report that the top takes, so the block's
figure there is the sum of the two runs. The release figures come from the
full sign-off runs of the partition and the top in the release run
(``release_1_3``), whose figures equal those of ``cluster_1_3``. A variant
with a tie cell for every tied pin (``pertie_1_3``) read 51.787 mW but failed
the partition's utilization. The layouts built with the tie clusters read
0.95 mW more, 0.38 mW of it in the four partitions and most of the rest in
the top's full-rate clock tree buffers (5.74 against 5.44 mW).

Attempt 1: the partition's ungated registers
--------------------------------------------

A partition counts four times in the block, so its 526 ungated registers
(2.87 mW, with most of the 2.23 mW of full-rate tree buffers above them) were
worth more than any group at the top. The patch ``carrier_clock_gates``
gives them gates whose enables come from flops or from ``q_valid``:

==============================  ====  ============================================
Registers                       bits  Gate enable
==============================  ====  ============================================
frame buffer read captures      128   a read issued in the cycle before, from a
                                      flop; the macro holds its output until its
                                      next read
input word                      61    ``q_valid``; nothing reads the word while
                                      ``in_valid`` is low
counter update pipeline         136   an update entering or leaving the stage;
                                      the row select then clears as before
tag log port registers          48    an access of the tag log
tag log read capture            16    a port B read in the cycle before
==============================  ====  ============================================

On the first 1.3 partition the power-only run read 8.168 mW. The released
partition reads 8.127 mW:

===================================  ===========  ===========
Partition, mW                        release 1.2  release 1.3
===================================  ===========  ===========
registers, clock pin                 3.614        2.005
clock tree buffers, full rate        2.230        1.445
clock tree buffers, behind gates     0.488        0.715
clock gates                          0.392        0.412
registers, data and leakage          1.271        1.290
frame buffers                        1.312        1.312
logic, repair and hold buffers       0.873        0.852
root and trunk                       0.101        0.097
all                                  10.281       8.127
===================================  ===========  ===========

Gating coverage went from 88.5% to 96.9%, and 140 registers still take every
clock (the drain's outstanding byte and beat counts, which move whenever the
drain sends, and a few control flops).

Attempt 2: the top's ungated registers
--------------------------------------

The top's 2,266 ungated registers drew 13.09 mW and the full-rate tree 7.1
mW. The patch ``top_clock_gates`` gates the groups whose load condition is
known a cycle ahead or comes from a register:

=================================  ====  ========================================
Registers                          bits  Gate enable
=================================  ====  ========================================
queue bank read pipeline           472   the word's valid at each stage (issue,
(address, three metadata stages,         read enable, access valid); the bank
read capture)                            holds its output until its next read
queue write data and address       64    a write to some bank, a write to the bank
configuration copies of cost and   152   ``modcod_recent`` and its delayed copy,
ModCod                                   so that each copy loads only after its
                                         source changed
skew and staged cost               120   the configuration write of that register
error counters                     96    the counted event
=================================  ====  ========================================

The top's own power went from 25.403 to 20.228 mW in the release, and
its gating coverage from 63.0% to 77.8%, with 1,362 registers still clocked in every cycle: the finish-time loop, the
selector's mask table, the reply FIFO and the ingress skid buffer, which were
left as they are because the finish-time loop is the top's hardest path and
the target was met without them.

Checks of the change
--------------------

The patches are meant to leave every output unchanged. The equivalence
checker proves each level's layout netlist equal to the patched RTL, but it
cannot compare 1.1's RTL with 1.3's, because the gated registers hold other
values in cycles where nothing reads them. The lockstep runs
(``make lockstep-1.3``) run 1.1's and 1.3's RTL side by side on every bench
run, and the workload and random ready runs at seeds 2 and 3, and compare
every output of the top and of each partition in every cycle: 17 of 17 runs
pass in the compiled simulator and 17 of 17 in the four-state one, and all
three planted differences fail. The locked bench, coverage and mutants pass
on the patched RTL in both levels' sign-off.

Layout fixes that the gates needed
----------------------------------

The first sign-off of the 1.3 partition failed its electrical check: 17 pins
of ``scan_en`` read up to 1.183 ns against the 1.0 ns slew limit. The scan
enable's tree is built at the scan stage and every later repair holds the
net constant, and the new gates added loads. Building that tree with a 20%
slew margin moved the failure to the tie net of reset pins of flops without
a reset (1.29 ns, then 1.045 ns), which the timing-driven placement had
buffered and no repair saw again. The partition's release 1.3 settings
(``flow/carrier/release_1_3.tcl``) now keep the timing-driven placement off
the tie nets and then share the tied pins out to new tie cells, eight at most
to a cell within a 40 um square, build the scan enable tree with the margin,
and repair the routed scan enable tree with ``scan_en`` free. A tie cell for
each of the 1,864 pins was tried first: it passed the electrical check, but
put the partition at 52.99% utilization, over the half point that the
channel check allows around the 52% target. With clusters the partition
reads 52.48% in the same outline (52.29% in release 1.2).

The first 1.3 top was built against release 1.2's partition abstract,
because the release 1.0 make exports its partition views to the release's
make. Sign-off found 662 open nets at the partition pins. The release's make
now names its own partition views, and the top was built again.

What was not tried
------------------

The frame buffers take two writes for each word read (5.25 mW in the four
partitions), and the top still clocks 1,362 registers in every cycle (7.94
mW in their clock pins, with 5.74 mW of full-rate tree buffers). Neither was needed for the goal,
and neither was changed.
