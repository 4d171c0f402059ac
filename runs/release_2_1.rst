Release 2.1 and the derivative laid out again
============================================

Release 2.1's selector (``runs/throughput_2_1.rst``) changes the top of both
clock grades and of the normal-frame derivative, so every delivered build
was laid out again at 4 threads in the work folder: the 153.6 MHz grade in
``build/release_2_1_153``, the 134.4 MHz grade in ``build/release_2_1_134``
with release 2.0's settings and the 134.4 MHz constraints, and the
derivative in ``build/normal``. The partitions' RTL did not change, and each
partition was built once and signed off once, at the RTL of d847347.

Runs
----

The first layouts, at 188f30d, met at the partitions. The 153.6 MHz top
ended its final stage 0.06 ns short at the slow corner on the configuration
read path (``u_ingress.beat_data[17]`` to ``u_config.reply_value``), the
derivative's top stopped on the flow's tree check with its latest sinks
0.112 ns after the partitions' window, and the 134.4 MHz top met. Those
layouts were not signed off: the selector changed twice more (afa2c68,
d847347) after the plan's review and the bench.

At d847347 the three partitions passed sign-off (``holbaek_carrier_153``
and ``holbaek_carrier_134`` 30 passed, ``holbaek_carrier_normal`` 28) and so
did the 134.4 MHz top (31 passed, 56.046 mW against its 56.5 mW goal). The
153.6 MHz top failed one goal:

::

    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 65.184 (at most 64.5)

The power breakdown of that run (``make power-breakdown``) listed the new
registers among those clocked at full rate with no gate: the data fields of
both setting bits (104 bits, 0.694 mW with their clock pins), the room (60
bits, 0.330 mW) and the newest frame's length, which load rarely or in one
cycle of four. Each carrier's group of them now has its own clock gate
(eae215b).

The derivative's top, built in a second clone from the layout flow of
3d8c3b7's parent with the balance aimed 0.06 ns early, passed the tree check
at both corners, and its sign-off failed ``electrical``:

::

    FAIL  electrical   18 of 19 items passed, 1384 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The timing repair after the port buffering had removed the reset
distribution's own port buffer as one it could do without. It is now kept
like the rest of the distribution (3d8c3b7).

The selector and flow of eae215b and 1ff2c59 were then laid out once more
in all three builds and signed off again. At the tops:

=============================  ==============  ==============
Figure                         153.6 MHz       134.4 MHz
=============================  ==============  ==============
top sign-off                   30 of 31        30 of 31
sign-off setup, top            +0.108 ns       +0.146 ns
sign-off hold, top             +0.093 ns       +0.041 ns
power, all levels              64.051 mW       55.076 mW
flat setup                     -0.005 ns       +0.040 ns
=============================  ==============  ==============

The tops' one failed check was ``levels``:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail holbaek_carrier: build/release_2_1_153/signoff_carrier/report.json says PASS,
            but changed since: build/release_2_1_153/rtl/top/holbaek_sch.sv, build/release_2_1_153/rtl/top/sch_finish.sv

The partition's configuration lists the top's RTL, which its bench reads,
so the gating change made the partitions' reports stale. The partitions were
signed off again at eae215b (``holbaek_carrier_153`` and
``holbaek_carrier_134`` PASS, 30 passed each, with the figures above, and
``holbaek_carrier_normal`` PASS, 28 passed), and ``levels`` alone then
passed for both grades' tops (``--only levels``).

The 153.6 MHz grade's flat setup missed by 0.005 ns on the configuration
read path from the command register to ``reply_value``, sixteen levels of
mostly drive-1 cells. The final stage's three routed repair rounds had left
it 0.010 ns short in the flow's extraction, while the router's repair,
which judges slack on its own extraction, counted it as met at margins up
to 0.26 ns (its extraction read the routed design's worst path 0.18 ns
better before the first round). The final stage now
sizes up the cells of any path still under +0.03 ns after those rounds
(``flow/top/sizing_eco.tcl``, 3dde2df). On the 153.6 MHz top it resized 15
cells in one round (``reports/final_sizing.txt``), the extracted setup went
from -0.010 to +0.090 ns, and hold did not move. The 134.4 MHz top and the
derivative's skip the step, and their final DEF came out byte for byte as
before.

Final run
---------

The tops were then signed off in full, at 3dde2df with the partitions'
second sign-off, and the project's checks run on each build (``make
release-2.1-153-checks``, ``make release-2.1-134-checks``, ``make
normal-checks``):

::

    SIGNOFF PASS holbaek_sch_153: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS holbaek_sch_134: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS holbaek_sch_normal: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================  ==============  ==============  ==============
Figure                         153.6 MHz       134.4 MHz       derivative
=============================  ==============  ==============  ==============
partition sign-off             PASS, 30        PASS, 30        PASS, 28
top sign-off                   PASS, 31        PASS, 31        PASS, 30
sign-off setup, partition      +0.303 ns       +1.074 ns       +1.131 ns
sign-off hold, partition       +0.071 ns       +0.097 ns       +0.067 ns
sign-off setup, top            +0.205 ns       +0.146 ns       +0.219 ns
sign-off hold, top             +0.093 ns       +0.041 ns       +0.094 ns
power, all levels              64.052 mW       55.076 mW       45.765 mW
top cells, synthesis           30,807          29,217          29,899
flat setup                     +0.087 ns       +0.040 ns       +0.085 ns
flat hold, slow and fast       +0.237,         +0.205,         +0.261,
                               +0.035 ns       +0.018 ns       +0.026 ns
clock insertion, slow, fast    3.426,          3.406,          3.558,
                               1.482 ns        1.443 ns        1.511 ns
clock skew, all sinks, slow    0.327 ns        0.385 ns        0.202 ns
static IR drop, summed         0.046%          0.044%          0.036%
                               (VDD), 0.052%   (VDD), 0.055%   (VDD), 0.063%
                               (VSS)           (VSS)           (VSS)
project checks                 all pass        all pass        spares fail
=============================  ==============  ==============  ==============

The derivative's checks fail only on spares: bank 0's output registers in
the spine are 247.1 um from the nearest spare flop against 200 um
(``signoff/pending``, normal-check-spares). Its partition model no longer
reads any loop output more than 30 ps above flat timing, so the earlier
boundary row is closed.

The first run of the project's checks on the eae215b layouts also failed
``latency``: the test pulled reset low before any clock edge had released
the synchronizer, so the internal reset never fell and the gated data
fields kept the simulator's start values, which
``a_closed_within_outstanding`` caught (4ddd458).

Not run: ``make signoff`` and ``make normal-signoff`` from an empty build
folder, and the hand-off targets.
