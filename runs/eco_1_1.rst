Release 1.1 ECO: the finish-time deficit
=========================================

Release 1.1 changes one rule of the top's finish-time unit (``sch_finish``)
as a functional ECO on the routed 1.0 top. The partition and its views are
not touched. These runs were made at 4 threads on the 1.0 layouts, rebuilt
from the frozen RTL and scripts.

The failing test
----------------

The unit testbench of the finish-time loop (``tb/finish``) holds the
finish-time model's counterexample as the case ``deficit_rebuild``, cycle by
cycle as the top sees it. On the 1.0 RTL it fails with the F value it reads
against the exact one (``make finish-bench-frozen``)::

    cycle 28 carrier 0 F read 2048 expected 1920 (exact)
    cycle 29 carrier 0 F read 1792 expected 0 or 1664 (W 13)
    cycle 32 carrier 0 F read 1024 expected 896 (exact)
    cycle 35 carrier 0 F read 256 expected 128 (W 1)
    deficit_rebuild fails on rtl/top/sch_finish.sv as it must

In cycle 26 a rebuild job of carrier 0 lands while the carrier's overhead
charge is in the product stage, and the 1.0 top sets the negative sum to
zero. F then reads one byte's cost (128) high until the carrier drains.

The bench drives the unit as a partition that keeps the interface's message
rules but neither reach rule, and reaches what the 1.0 README listed as
unreached: F below zero (``deficit_below_zero``), the drop of a rebuild
(``rebuild_drop``), a second switch while a rebuild waits
(``second_switch``), and two charges of one carrier in flight
(``two_charges``). It has 23 cases, in 4 s, in ``make`` and CI.

The patch
---------

``eco/sch_finish_deficit.patch`` changes which cycles keep a negative F. The
1.0 rule kept it while a charge was open and no multiplier job of the
carrier landed. The 1.1 rule keeps it while the carrier's overhead charge is
pending or in the operand or product stage, in the cycle in which a rebuild
of the carrier takes its snapshot, and while a live rebuild of the carrier
runs. Two assertions come with it: ``a_deficit_kept`` (no negative sum is
dropped while bytes remain, but while a rebuild waits for its snapshot) and
``a_snapshot_not_negative``.

The first form of the rule (the charge terms alone, which the model had
checked) failed the bench case ``deficit_during_rebuild``, and a second
review found that the bench's guarded random runs could not tell the rule
from two weaker ones (review rows E3 and E4 in the design review). Eight
unguarded random runs now fail on both weaker forms. ``make model`` checks the
patched loop (``FIX_DEFICIT`` = 2, 3,715,855 states in 49 s) and keeps the
1.0 counterexample (``finish_built``).

The ECO stage
-------------

``flow/eco.mk`` applies the patch to a copy of the RTL, synthesizes it like
the released netlist, and ``flow/eco/cones.py`` compares the two synthesis
netlists by simulation signatures. The patch changes the next state of 116
registers, the ``finish_time`` bits. Their fan-in cones are built into the
routed database from the patched netlist, reusing every released net whose
structure matches. ``flow/eco/patch.tcl`` then removes the released cells
that fed only the old cones, with their antenna diodes, places the new cells
with every released cell locked, and repairs them with the released cells
held. ``route.tcl`` fills and routes incrementally, and ``final.tcl``
extracts, repairs on the routed layout where needed and writes the DEF,
netlist and GDS. Each stage stops if a released cell has moved, changed
size or gone other than by the sweep.

eco_first (a8cac70)
    The first stage reused 838 released nets whose simulation signature
    (16,384 random patterns) equalled a new function, added 1,047 cells and
    removed 576. It routed clean at +0.130 ns, and sign-off passed every
    layout and timing check but failed ``equiv`` and ``rtl``::

        fail registers: 12 of 6122 registers' next states differ from the
          synthesised netlist: u_finish.finish_time[29], u_finish.finish_time[34],
          u_finish.finish_time[35], u_finish.finish_time[36],
          u_finish.finish_time[38] and 7 more

    The counterexamples set only a few input bits. Nets that agree on
    random patterns can still differ where a rare condition holds, so
    equal signatures are no proof. The stage now reuses a released net only
    where its structure matches.

eco_1_1 (1817508, signed off at 7fd7ff8)
    With reuse by structure alone, the stage carried in 3,689 cells and
    removed 3,128 of the 4,520 released cells in the old cones. The new
    cones are larger but come straight from synthesis of the patched RTL, and
    placement's repair, with a setup margin of 0.45 ns, took the estimate
    from -0.780 to +0.470 ns. The routed layout read +0.170 ns on OpenROAD's
    extraction, so the routed repair had nothing to do. ``equiv`` and ``rtl``
    passed, and so did every other check of the ECO's sign-off.

=====================================  ==============  ==============
Figure                                 eco_first       eco_1_1
=====================================  ==============  ==============
released nets reused, by structure     81              2,139
released nets reused, by signature     838             0
cells carried in from the new cones    1,047           3,689
released cells removed                 576             3,128
new cells after placement repair       2,980           6,674
new cells in the final layout          3,070           6,678
released cells moved or resized        0               0
setup, patched, before repair (est.)   -0.320 ns       -0.780 ns
setup, after placement repair (est.)   +0.090 ns       +0.470 ns
setup, routed, extracted               +0.130 ns       +0.170 ns
sign-off ``equiv`` and ``rtl``         12 registers    pass
=====================================  ==============  ==============

The released fan-in cones of the 116 registers hold 4,520 cells. No flop and
no clock cell was added: the new cells are logic, buffers and antenna
diodes, and sign-off's ``frozen`` check holds the clock tree.

The loop's slack
----------------

The finish-time loop was the top's worst path at 1.0. The ECO rebuilt the
loop's input cones, so its paths were timed before routing, at the patch
stage, and again flat on the routed layout:

===========================================  ===============  ===============
Path, slow corner                            1.0              1.1 (ECO)
===========================================  ===============  ===============
patch stage estimate, before repair          n/a              -0.780 ns
patch stage estimate, after repair           n/a              +0.470 ns
credit into ``finish_time``, flat            +0.282 ns        +0.466 ns
``finish_time`` to ``eligible``, flat        above +0.343        +0.328 ns
whole block, flat                            +0.282 ns        +0.172 ns
whole block, sign-off (partition models)     +0.438 ns        +0.280 ns
===========================================  ===============  ===============

The loop gained 0.18 ns, since its cones now come from a synthesis of the
patched RTL and were repaired against a 0.45 ns margin. The block's worst
flat path moved to a configuration read-back path,
``u_ingress.beat_table_index[2]`` to ``u_config.reply_value[3][3]``, at
+0.172 ns, which the patch does not change. Every cell on that path is a released one with its 1.0 loads. In 1.0 it was
not among the 20 worst paths, all of which had at most +0.343 ns, so the
ECO's rerouting of nets around the new cells (12,043 nets in sign-off's
count) took at least 0.17 ns from it. It still meets with margin, and the
same holds for ``finish_time`` to ``eligible``. Which of its nets took the
detour was not traced.

Sign-off
--------

``signoff run signoff/holbaek_sch_eco.toml`` on this layout::

    PASS  frozen       7 of 7 items passed, 322 s
            note: placement: frozen.except allows 3128 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 24 of 20057 compare points rest on 20000
              random cycles (u_finish.product[10], u_finish.product[11],
              u_finish.product[12] and 21 more)
    PASS  bench        15 of 15 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS holbaek_sch_eco: 32 passed; not applicable: faults, record

That run wrote the ECO's figures to ``runs/signoff.csv`` (``--record``).
The goals hold no released cell moved or resized, at most 4,520 cells
removed and at most 9,040 added. The sign-off figures were 6,674 added,
3,128 removed and 12,043 nets rerouted, setup +0.280 ns and hold +0.097 ns.

The equivalence checker proved the ECO netlist equal to the patched RTL,
with ``test_mode`` held at 0 and at 1 (``make eco-equivalence``, about 30 s
each). Every own check passed on the ECO layout (``make eco-checks``):

==================================  ======================================
Check                               Result
==================================  ======================================
flat setup, func, slow              +0.172 ns
flat hold, func, slow and fast      +0.215 ns, +0.075 ns
flat setup and hold, shift          +4.023 ns, +0.075 ns
insertion, slow and fast            3.191 ns, 1.364 ns (limit 5.1)
skew over all sinks, slow and fast  0.185 ns, 0.092 ns (limit 0.7)
partition port spread               0.002 ns at both corners (limit 0.25)
hold cells, partition and top       1.59%, 0.96% (limit 10%)
IR drop, partition and top          0.051%, 0.084% (shares 1.0%, 2.0%)
grid current                        17% of the Metal1 limit at most
scan shift                          10 chains, 24,448 flops
four-state reset                    RTL, patched RTL and ECO netlist pass
latency                             9 cycles (limit 11)
unit testbench                      23 of 23 cases, and the 1.0 RTL fails
                                    ``deficit_rebuild`` as it must
==================================  ======================================

``runs/clock_arrival.csv`` now comes from this layout.

What was not run
----------------

The finish-time model was not run with the rebuild terms of the rule in
reach, and not with four carriers. The top-level testbench does not carry F
below zero, so the deficit rule is exercised only by the unit testbench, the
model and the assertions. A fault planted in the ECO's cones was seen to end
the equivalence check without an answer, not with a failure, so a wrong
cone fails ``make eco-equivalence`` but without a counterexample. The
first ECO's failure was found by sign-off, not by the stage's own check,
which compares simulation signatures only.
