Closure at the 1.5 : 1 outline
==============================

The ``freeze`` run passed sign-off at both levels but missed flat setup by
0.005 ns, on a die of 1.575 : 1. These runs brought the outline to 1.5 : 1
and closed timing and the electrical limits against sign-off's own
extraction. Each run is a full rebuild of the levels that its change
touched, at 4 threads.

Runs
----

``outline`` (7854264)
    The partition became 140 rows tall at the same 52% area, 2,477.76 x
    529.2 um (1,311,231 um2), and the die 3,407.76 x 2,270.44 um, 1.501 : 1.
    The partition passed every sign-off check but ``record`` (its figures
    had moved from the recorded ones), with setup +0.391 ns and hold
    +0.107 ns. The top's final stage, still on the router's extraction,
    read +0.19 ns after repair, where OpenROAD's extraction read -0.08 ns.

``extraction`` (29c31f7)
    The final stages and the partition views time on OpenROAD's extraction
    at sign-off's RC corners (``runs/correlation.rst``). The top's routed
    repair needed two rounds (margins 0.29 and 0.39 ns over the router's
    extraction) to reach +0.010 ns on OpenROAD's. The worst path again ran
    through one-drive gates on long wires: an ``a221oi_1`` at 1.35 ns of
    slew and a ``nand2b_1`` at 1.08 ns, into ``u_config.reply_value``.

``slew`` (da6427d)
    Every SDC holds transitions to 1.0 ns. The top came out of routing at
    +0.100 ns on OpenROAD's extraction with no routed repair, and the
    partition's sign-off setup rose from +0.391 to +1.327 ns. The top's
    sign-off then failed ``electrical``::

        fail slew/func/slow_1p08V_125C: 38 pins over; worst
          u_queue.g_bank[2].u_bank.q_data[0]$_DFF_P_/SCE 1.476 ns (at most 1)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
          u_queue.g_bank[2].u_bank.u_bank.u_macro/B_DOUT[28] 67.42 fF (at most 64)

    The top's repairs ran with ``scan_en`` held by case analysis, so its tree
    was never buffered, and the final stage repaired for timing only.

``limits`` (fd32e56)
    The repairs buffer the scan enable too and keep 15% of the slew and 10%
    of the capacitance limits in hand, and the final stage repairs until no
    pin is over a limit. Sign-off then failed on nine reset pins::

        fail slew/func/slow_1p08V_125C: 9 pins over; worst
          u_queue.g_bank[3].u_bank.q_data[24]$_DFF_P_/RESET_B 1.191 ns (at most 1)

    Those pins were tied high through a tree of ``sg13g2_buf_1`` that repair
    had built to fan one tie cell out. The layout tool's timer takes tied
    nets as constant and never reported them.

``ties`` (8493eb7)
    Every tied pin gets its own tie cell before placement repair. The final
    stage then found 49 pins at 1.01 to 1.08 ns on OpenROAD's extraction and
    could not mend them in three rounds, because the router's repair mends a
    slew only where its own, lighter extraction breaks a limit.

``tight`` (af166d0)
    The routed repair rounds run under a transition limit 20% below the
    SDC's. One round cleared all 49 pins, and the top's final stage read
    +0.240 ns of setup. Sign-off now failed on 31 reset pins at up to
    1.77 ns: splitting the tie cells had changed nothing, because
    timing-driven placement had already fanned each tie cell out through
    trees of ``sg13g2_buf_1``, and the split only put new ties at the roots
    of those trees.

``candidate`` (1510b22)
    Before the ties are split, the buffers behind every tie cell are taken
    out. The routed top holds 4,151 tie cells, each with one load and no
    buffer behind it, for 0.3% more die cell area. The final stage reads
    +0.310 ns of setup at the slow corner and +0.090 ns of hold at the fast
    one on OpenROAD's extraction, after one routed repair round, with no pin
    over a limit.

``release`` (d0c7af9)
    The four-state reset check failed on the candidate's top netlist, with
    ``scan_out[1]`` unknown in every cycle after reset: scan chain 1 ended on
    a queue data flop without a reset. The stitch now ends each chain on the
    reset flop nearest the end of its order, tracing a tied reset through the
    buffers that placement puts on the tie. That layout is the release
    (``runs/release_1_0.rst``).

Before and after
----------------

===========================================  ==============  ==============
Figure                                       ``freeze``      ``candidate``
===========================================  ==============  ==============
die                                          3,481.2 x       3,407.76 x
                                             2,209.96 um     2,270.44 um
aspect                                       1.575           1.501
partition                                    2,551.2 x       2,477.76 x
                                             514.08 um       529.2 um
top final stage, slow setup                  +0.29 ns        +0.310 ns
                                             (router)        (OpenROAD)
top final stage, fast hold                   +0.09 ns        +0.090 ns
routed setup margin                          0.25 ns fixed   0.26 ns, from
                                                             the measured
                                                             gap
top hold cells                               0.96%           1.00% (release)
===========================================  ==============  ==============

The candidate passed sign-off at both levels (+0.404 ns setup at the top) and
flat timing (+0.306 ns setup, +0.058 ns hold), and failed only the four-state
reset check. The release layout differs from it in the top's scan chain ends.
