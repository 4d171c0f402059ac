Early close waits that the select stage can end
===============================================

The grant rules of ``grants_2_1`` keep one carrier that can take the next
first word, and where none would be left one asking carrier waits (rules 2
and 4 of *Holbaek-SCH interface*, Early close). They picked that carrier by
bank, descriptor FIFO, closed frames and room, and never asked whether the
select stage could choose it. Two cases at the top's ports, the same in
both grades and in the derivative, showed waits without end.

A lone packet beside another stream group
-----------------------------------------

Streams A (mask 0x1) and B (mask 0x2), every carrier at ModCod 1 and cost
0x0080, 64-byte packets of B back to back. A lone 33-byte packet of A went
to idle carrier 0, which asked to close. Carrier 1 never had room for a long
packet, so rule 2 made carrier 0 wait, while only B's words came and nothing
filled its frame. Its first beat had not come 8,000 cycles after the last
word (594 cycles at ModCod 10).

A slow carrier above its skew bound
-----------------------------------

Carrier 0 at cost 0x0400, ModCod 4, skew bound 245 cycles, with its
modulator at one beat in eight; carrier 1 at full rate; every stream masked
to both. Carrier 0's second frame asked while carrier 0 stood above its skew
bound, took no packet and waited until the source stopped, 36,488 cycles
after the frame ahead.

The mend
--------

A carrier now waits only while it is eligible and the stream of the data
word at the select stage holds it in its mask (a84dbc3). Every wait also has
a limit, L[c], the carrier's data field in words plus 20. The first form of
the limit counted every cycle, and a review of the rule against the
requirements, the plan and the interface found that the tail of a 1,500-byte
packet on another carrier (375 cycles) could use it up at ModCods 1 to 6:
the grant then left no carrier with room for a long packet, and the next
1,500-byte packet filled a bank behind two closed frames. The limit now
counts only cycles whose word the waiting carrier could take (6ea96f8).

The first layouts of the mended rules missed at 153.6 MHz: by 0.37 ns from
a partition's ``close_request`` into the limit's register, by 0.32 ns from
one partition's ``close_request`` to another's ``close_ready``, and, in the
next layout, by 0.23 ns on 79 paths from W[c] through a 20-bit zero test
into F[c]. The wait is now worked out for each of the 16 request patterns
from registers, and the requests only select one (b92b2cd, proved equal to
6ea96f8 given that a setting switch comes only with a pending setting), and
the zero test of W is a register loaded from the uncharged outcome's own
zero test (5d1d991, held by an assertion).

Bench runs
----------

Three runs hold the cases, in both benches: ``lone_beside_group`` (case 1 at
ModCods 1, 2 and 10), ``above_skew_bound`` (case 2 at ModCod 4 with skew
bounds of 245, 10 and 32 cycles, at ModCod 10, and in the derivative at
normal frames) and ``wait_after_tail`` (the review's case, swept over 24
lengths of the packet whose tail passes, with register reads and with a
dropped packet in the wait).

==============================  ==================  ==================  ===========
Case                            f921483             a84dbc3             now
==============================  ==================  ==================  ===========
lone packet, ModCod 1 and 2     no frame in 8,000   13 cycles           13 cycles
lone packet, ModCod 10          594 cycles          13 cycles           13 cycles
above skew bound, 5 forms       1 frame, then       largest gap 8       largest gap
                                12,480 to 36,488                        8 cycles
                                cycles of gap
tail of 988 to 1,024 bytes      not run             0.1045 to 0.1047    1.0000
tail with reads, with a drop    not run             0.1045              1.0000
==============================  ==================  ==================  ===========

The first two rows' limits are 18 cycles from the last word at the pins and
L[0] + 23 cycles between frames, and the third fails below one word per
cycle over the following 1,500-byte packet. The throughput runs give 1.0000
in every case on the final RTL, in all three builds.

Layouts
-------

Each delivered build's top was laid out again at 4 threads, with the flow
of 91af174 and its partition's layout and views unchanged. The 153.6 MHz
top decided the RTL's last two changes. Extracted slow-corner setup at the
end of the top's final stage (134.4 MHz and derivative in the last rows):

===========================  ============  ============  =================
RTL                          153.6 at CTS  153.6 final   worst paths
===========================  ============  ============  =================
6ea96f8 (mended rules)       -0.370 ns     -0.370 ns     ``close_request``
                                                         into the limit and
                                                         to ``close_ready``
b92b2cd (request patterns)   -0.020 ns     -0.230 ns     W[c] zero test
                                                         into F[c], 79
5d1d991 (W zero registered)  +0.140 ns     +0.130 ns     met
134.4 MHz at 5d1d991         +0.440 ns     +0.270 ns     met
derivative at 5d1d991        -0.010 ns     +0.070 ns     met
===========================  ============  ============  =================

The 16 request patterns cost the top about 2,700 cells at synthesis in the
153.6 MHz grade (31,302 against 28,571), within sign-off's size limit.

Sign-off
--------

Each partition's layout is unchanged and was signed off again, since its
bench reads the top's RTL. Before the full runs, ``signoff run --only
size,placement,routing,slack --record`` wrote the tops' moved figures to
``runs/signoff.csv``, and the partitions' full runs ran with ``--record``,
so their ``record`` reads not applicable. The grades' partitions and first
full top runs read the benches as patched at f921483, without the three new
runs. Those benches differ from the final ones only by the added runs, so
the twelve runs that sign-off simulates are the same, and each grade's top
was signed off again in full with the final bench (``signoff_top_pass`` in
its build folder). The project's checks read the first runs.

::

    SIGNOFF PASS holbaek_carrier_153: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS holbaek_carrier_134: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS holbaek_carrier_normal: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS holbaek_sch_153: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS holbaek_sch_134: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS holbaek_sch_normal: 31 passed; not applicable: frozen, rebuilt, faults

The derivative's partition ran with its bench as at e6913c7 (before
``wait_after_tail``), its top with the final one. The grades' tops, signed
off again in full with the final bench:

::

    SIGNOFF PASS holbaek_sch_153: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS holbaek_sch_134: 32 passed; not applicable: rebuilt, faults

``.ci/run`` from a clean clone of d2780e8 with an empty HOME passed in 19 min
58 s beside one of those sign-off runs.

=============================  ==============  ==============  ==============
Figure                         153.6 MHz       134.4 MHz       derivative
=============================  ==============  ==============  ==============
partition sign-off             PASS, 30        PASS, 30        PASS, 28
sign-off setup, partition      +0.303 ns       +1.074 ns       +1.131 ns
sign-off hold, partition       +0.071 ns       +0.097 ns       +0.067 ns
sign-off setup, top            +0.258 ns       +0.459 ns       +0.242 ns
sign-off hold, top             +0.096 ns       +0.086 ns       +0.105 ns
power, all levels              64.250 mW       55.158 mW       45.817 mW
top cells, synthesis           31,302          28,337          28,805
flat setup                     +0.131 ns       +0.268 ns       +0.072 ns
flat hold, slow and fast       +0.246,         +0.239,         +0.248,
                               +0.050 ns       +0.057 ns       +0.026 ns
clock insertion, slow, fast    3.403,          3.390,          3.568,
                               1.468 ns        1.475 ns        1.540 ns
clock skew, all sinks, slow    0.302 ns        0.368 ns        0.198 ns
static IR drop, summed         0.046% (VDD),   0.044% (VDD),   0.036% (VDD),
                               0.052% (VSS)    0.055% (VSS)    0.063% (VSS)
top spares, farthest           184.5 um        184.0 um        250.8 um
project checks                 all pass        all pass        spares fail
=============================  ==============  ==============  ==============

The project's checks ran as ``make release-2.1-153-checks``, ``make
release-2.1-134-checks`` and ``make normal-checks`` on the final layouts and
the first full top runs. The derivative's fail only on spares, now 248.1 um
from a spare flop and up to 250.8 um for the other kinds
(``signoff/pending``). The throughput runs give 1.0000 in all 84 cases of
each grade and all 88 of the derivative, and the full benches pass
(``make bench-2.1-153`` and ``-134`` 20 of 20, ``make normal-bench`` 31 of
31, ``make normal-bench-2.0`` 13 of 13). ``make handoff-2.1-153`` and
``-134`` gathered each grade's views again, and ``make
handoff-timing-2.1-153`` and ``-134`` each gave "108 rows pass and 0 fail".
The unit bench of ``sch_finish`` passes 30 of 30 cases with 13 planted
faults and 27 mutants caught, pytest 353 passed and 1 expected failure, and
the selector's 18 protocol model checks pass (*Protocol models*). Not run:
``make signoff`` and ``make normal-signoff`` from an empty build folder, and
``make model``'s message and finish-time models, which did not change.
