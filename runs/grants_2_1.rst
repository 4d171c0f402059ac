Early close grants that keep a carrier for the next first word
==============================================================

Release 2.1's first selector rules still let ingress stop while the four
carriers had drain to spare, in two more cases of the causes that
``runs/throughput_2_1.rst`` records. Both were run at the top's ports in
simulation of both clock grades and of the derivative, with the same result
in each.

An early close granted beside carriers that take no word
--------------------------------------------------------

Carriers at ModCods 1, 10, 27 and 1, cost 0x0080, full-rate modulators,
masks 0xF, a one-beat 2-byte packet in every cycle. ``s_axis_tready`` fell
for one or two cycles at a time. An early close waited only where every
other active carrier was held, and a carrier whose bank or descriptor FIFO
could take no first word counted as free. Carriers 1 and 2 held two closed
1,779-byte frames each, so their partitions took no word, and once carrier 3
was granted beside carrier 0's hold no carrier could take the next first
word.

The grant now keeps one carrier that can take the next first word: held by
nothing, with bank and descriptor FIFO room and no pending setting, and with
room for a long packet where any carrier has it (*Holbaek-SCH interface*,
Early close, four rules in order). The first form of that rule (57ab820)
still missed the run in 3 of 20,000 cycles: carriers 1 and 2 had FIFO room
at the grant, and their FIFOs filled two or three cycles later because
their partitions held two closed frames. A carrier whose closed bytes not
yet sent exceed its newest frame's length now counts as unable (b471f98).

A frame that fills no longer holds its carrier: its header and padding, at
most 15 bytes, are within the reorder window's H term, so a full frame's
report in the cycle after another carrier's grant can no longer leave every
carrier held. With ingress empty a carrier waits only while another carrier
is held or asks, so the carriers that ask during a pause of the source are
not all held when it resumes.

A long packet sent to the only eligible carrier, which lacked room for it
--------------------------------------------------------------------------

Every carrier at ModCod 1 (or 2), cost 0x0080, full-rate modulators, 1- and
2-byte packets back to back with 1.8% of them 100 to 1,500 bytes. The grant
rule kept one carrier free but not one with room for a long packet, and a
first word that found no eligible carrier with that room took the one with
the most room however little. Carriers that the lowest-F choice fills alike
asked in step, so those with room were held together and the free one could
be the carrier that had taken the last long packet. Its bank filled behind
the packet's later words, and ingress stopped for up to 105 cycles. The
second rule of the grant now keeps a carrier with room for a long packet.

Bench runs
----------

The runs ``close_beside_full`` and ``long_after_held`` hold both inputs, in
both benches, and print words per cycle for each case. ``close_beside_full``
runs the reported order of ModCods and every other order of {1, 1, 10, 27},
five other mixes of short and long frames, with 2-byte and 1-byte packets.
``long_after_held`` runs the reported mix at ModCods 1, 2, 5 and 10 and at
{1, 1, 1, 2}, with fixed seeds, and two directed cases that send a second
long packet while the other carriers' early closes are held.

=============================  ===================  ===============  =============
Case                           Release 2.1 first    Grant rule of    Now
                               rules (84e8026)      57ab820
=============================  ===================  ===============  =============
1, 10, 27, 1, 2-byte packets   0.9997               0.9999           1.0000
other orders of {1,1,10,27}    0.9952 to 0.9996     9 of 11 miss     1.0000
long mix, ModCod 1, 3 seeds    0.9916 to 0.9971     1.0000           1.0000
long mix, directed, ModCod 1   0.9804               1.0000           1.0000
long mix, directed, ModCod 2   0.9592               1.0000           1.0000
long mix, {1,1,1,2}, 3 seeds   0.9980 to 0.9999     not run          1.0000
=============================  ===================  ===============  =============

The figures are the same at 153.6 MHz, at 134.4 MHz and in the derivative.
Eleven of the new cases (every 1-byte case, four of the mixes and the
ModCod 5 and 10 forms) miss on neither earlier selector, so they widen the
search without being shown to catch a known fault.

Three of the bench's older cases encoded the earlier rules and were brought
to the new ones: the fill at the crossing (a frame that fills holds nothing,
timed from the ports), the late charge (carrier 2 left free so that the
three requests are granted at once) and the burst sweep (each burst is
allowed D plus 14 cycles for every other carrier closing meanwhile, and the
bursts with none must reach D exactly).

Layouts
-------

The selector's change is in the top, so each delivered build's top was laid
out again at 4 threads on the RTL of b471f98, with its partition's layout
and views unchanged, and both levels signed off again (run ``grants_2_1``).

The 153.6 MHz top's final stage first stopped on the flow's tree check: its
latest sinks, the queue banks' capture flops, ended 0.273 ns after the
partitions' window at the slow corner against 0.25 ns, while the four ports
landed within 0.002 ns. Aiming the balance early moves the top's mean by one
delay cell, about 0.13 ns, whether the aim is 0.03 or 0.06 ns:

==========================  ======================  ====================  ==================
Balance aim                 Lead at CTS             Setup at CTS, slow    Final stage
==========================  ======================  ====================  ==================
0 ns                        +0.055 ns               -0.180 ns             +0.040 ns, tree
                                                                          0.273 ns after
-0.03 ns and -0.06 ns       one delay cell earlier  -0.280 ns             -1.220 ns
==========================  ======================  ====================  ==================

The early aim cost the finish-time loop from the partitions' ``credit``
outputs 0.1 ns, and the sizing rounds then made it worse: they resized 186
and 61 cells on those paths, the stronger first cells loaded the partitions'
output pins, whose delay in the partition's view grows with the load, and the
extracted miss grew from 0.18 to 0.60 and 1.22 ns. The sizing rounds now
leave the cells that a partition drives alone and undo a round that leaves
the miss larger (91af174), and the grades' tops take half of the ports'
unused 0.1 ns share of the skew budget after the window, 0.3 ns in all
(0a889dd). The 0.7 ns skew limit and its flat check are unchanged.

Sign-off
--------

Each partition's layout is unchanged and was signed off again, since its
bench reads the top's RTL. The tops' first full runs passed every check but
``record``: the selector change took about 2,200 cells out of each top's
synthesis, and moved the 153.6 MHz top's wire length and the 134.4 MHz
top's setup slack by more than 2%.

::

    fail wire_length_um: 2.6862e+06, recorded as 2.816e+06 (within 5.63e+04)
    fail setup_slack_ns: 0.37174, recorded as 0.14619 (within 0.149)

Those figures, and the synthesis and placement figures of all three tops,
were recorded again from ``signoff run --only ... --record`` on the same
layouts, and each top was then signed off again in full:

::

    SIGNOFF PASS holbaek_carrier_153: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS holbaek_carrier_134: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS holbaek_carrier_normal: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS holbaek_sch_153: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS holbaek_sch_134: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS holbaek_sch_normal: 31 passed; not applicable: frozen, rebuilt, faults

The grades' second runs went to their own folders (``signoff_top_pass`` in
each grade's build folder), beside the first runs that the checks read.

=============================  ==============  ==============  ==============
Figure                         153.6 MHz       134.4 MHz       derivative
=============================  ==============  ==============  ==============
partition sign-off             PASS, 31        PASS, 31        PASS, 29
sign-off setup, partition      +0.303 ns       +1.074 ns       +1.131 ns
sign-off hold, partition       +0.071 ns       +0.097 ns       +0.067 ns
sign-off setup, top            +0.161 ns       +0.372 ns       +0.260 ns
sign-off hold, top             +0.090 ns       +0.085 ns       +0.096 ns
power, all levels              63.361 mW       55.603 mW       45.621 mW
top cells, synthesis           28,571          27,874          28,301
flat setup                     +0.039 ns       +0.300 ns       +0.104 ns
flat hold, slow and fast       +0.279,         +0.233,         +0.175,
                               +0.042 ns       +0.062 ns       +0.005 ns
clock insertion, slow, fast    3.534,          3.421,          3.598,
                               1.528 ns        1.490 ns        1.534 ns
clock skew, all sinks, slow    0.426 ns        0.392 ns        0.255 ns
static IR drop, summed         0.046%          0.044%          0.036%
                               (VDD), 0.052%   (VDD), 0.055%   (VDD), 0.063%
                               (VSS)           (VSS)           (VSS)
project checks                 all pass        all pass        spares fail
=============================  ==============  ==============  ==============

The project's checks ran in ``make signoff-2.1-153``, ``make
signoff-2.1-134`` and ``make normal-signoff`` after the first full runs,
on the same layouts. The derivative's fail only on spares, now 245.2 um
from a spare flop and up to 250.7 um for the other kinds
(``signoff/pending``). The 153.6 MHz grade's flat setup, +0.039 ns, is on the
path from a queue bank's read pointer to a partition's ``close_ready``. The derivative's flat hold at the fast
corner is +0.005 ns (+0.026 ns in ``normal_3``), on a path that does not cross the boundary.

``make handoff-2.1-153`` and ``make handoff-2.1-134`` gathered each grade's
views again, and ``make handoff-timing-2.1-153`` and ``-134`` each gave
"108 rows pass and 0 fail". Not run: ``make signoff`` and ``make
normal-signoff`` from an empty build folder.
