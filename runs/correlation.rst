Timing correlation of the routed top
====================================

At the ``freeze`` run three timers disagreed on the top's worst path, from
``u_queue.g_bank[1].u_bank.write_pointer[8]`` to the clock gate of
``u_select.g_stream[14]``:

======================================  ===========
Reading                                 Setup slack
======================================  ===========
final stage, router's own extraction    +0.29 ns
top sign-off, partition model           +0.102 ns
flat timing, both levels' SPEF          -0.005 ns
======================================  ===========

The final stage had left the path alone, so the flow repaired the whole top
to a 0.25 ns setup margin to cover the gap. We took the routed top of that
run apart one input at a time, with ``make correlation``
(``scripts/correlation.tcl``), which times the same database at the slow
corner in four ways and compares the worst endpoints.

Timer
-----

The layout tool's timer, given sign-off's SPEF and the Liberty that sign-off
reads, matched sign-off's endpoint slacks within 2 ps on the worst 100
endpoints (mean -0.3 ps). The timer is not the cause.

Liberty
-------

Sign-off reads the standard cells from the open flow's platform copy
(revision 0.1.3), and the project reads the kit's ``libs.ref`` (revision
0.1.4). On sign-off's parasitics the kit's library reads the worst 100
endpoints 0.08 to 0.31 ns slower (mean 0.16 ns), and the path above 0.107 ns
slower. That is the whole gap between the top's sign-off and flat timing: the
top timed through the partition model with the kit's library gives -0.0054
ns, as flat timing does. We keep the kit's library in every stage and in flat
timing, since it is the kit's own and the later of the two, so the project's
figures are the stricter ones.

Extraction
----------

On the kit's library, the router's own extraction read the worst 100
endpoints 0.07 to 0.44 ns more slack than sign-off's parasitics (mean 0.24
ns). The two differ in three ways. Sign-off extracts with OpenROAD and reads
the slow corner at the rules' capacitance times 1.12 and the fast corner
times 0.88, and the router extracts at the rules' nominal values. Scaling the
rules' capacitance for the router did not close the gap, because its engine
differs net by net:

=============================  ========  ========  ========
Router's rules, capacitance    mean      least     most
=============================  ========  ========  ========
x 1.00                         +0.140    -0.002    +0.357
x 1.04                         +0.100    -0.015    +0.314
x 1.08                         +0.034    -0.040    +0.186
x 1.12                         -0.058    -0.087    +0.058
x 1.12, older engine           +0.016    -0.056    +0.089
=============================  ========  ========  ========

(slack difference, router minus sign-off's parasitics, in ns, over the worst
100 endpoints of the router's own list)

No scale brings the spread under 0.1 ns, so the stages time on OpenROAD's
extraction instead (``flow/extracted.tcl``), with the same corner scaling as
sign-off. The router's extraction now only serves inside its routed repair,
whose margin each round is set from the measured gap and judged on
OpenROAD's parasitics.

Slews
-----

The disagreement was largest on nets with slews over 1 ns, where a few fF
move a delay most. The failing path had two of them, an ``sg13g2_xnor2_1``
on 0.135 pF (1.73 ns) and an ``sg13g2_nor3_1`` on 0.069 pF (1.36 ns). At the
1.5 : 1 outline the worst path again ran through two, an ``a221oi_1`` at
1.35 ns and a ``nand2b_1`` at 1.08 ns, and 770 nets of the routed top were over
1.0 ns at the slow corner. Every SDC now holds transitions to 1.0 ns, and the
repairs keep 15% of that in hand.

Before and after
----------------

``make correlation`` on the ``freeze`` run's top and on the release run's
(``release_1_0``), over the worst 100 endpoints by sign-off's parasitics with
the kit's Liberty. Differences are in slack, the named reading less sign-off's
parasitics.

==========================================  ===================  ===================
Figure                                      ``freeze``           ``release_1_0``
==========================================  ===================  ===================
final stage's timing                        router's extraction  OpenROAD's, scaled
final stage minus sign-off parasitics       +0.07 to +0.44 ns    0.000 ns on every
                                            (mean +0.24)         endpoint
router's extraction minus sign-off          +0.07 to +0.44 ns    +0.01 to +0.37 ns
parasitics                                  (mean +0.24)         (mean +0.13)
sign-off's Liberty minus the kit's          +0.08 to +0.31 ns    +0.02 to +0.29 ns
                                            (mean +0.16)         (mean +0.17)
worst setup, final stage                    +0.29 ns             +0.28 ns
worst setup, top sign-off                   +0.102 ns            +0.438 ns
worst setup, flat timing                    -0.005 ns            +0.282 ns
routed setup margin                         0.25 ns, fixed       from the measured
                                                                 gap each round
==========================================  ===================  ===================

The final stage now reads exactly the parasitics that sign-off reads, so the
stage and flat timing agree to the picosecond on the same Liberty. The top's
sign-off stays 0.16 ns more optimistic than both on the worst path, and that
is the Liberty revision alone. The router's margin now covers only its own
extraction inside the repair rounds, whose results are judged on OpenROAD's.
