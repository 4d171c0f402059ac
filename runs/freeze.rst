Both levels at the RTL freeze
=============================

Both levels were rebuilt at the frozen RTL (74f5714) with the 52% partition
outline and signed off with ``signoff run --record``. The partition's run is
at ce30f5b, and the top's at 8bdcf19, after the routed repair to a setup
margin of 0.25 ns.
The project's checks ran on the same layouts.

Sign-off
--------

Both levels pass::

    SIGNOFF PASS holbaek_carrier: 28 passed; not applicable: frozen, rebuilt,
      levels, goals, faults, record
    SIGNOFF PASS holbaek_sch: 30 passed; not applicable: frozen, rebuilt,
      faults, record

The partition's ``gatesim`` failure of ``first_pass`` went once the bench took
its first reset in test mode, so that a random start state can no longer hide
the reset edge.

========================  =============  =============
Figure                    partition      top
========================  =============  =============
synthesized cells         13,471         22,923
placed cells              18,703         31,385
utilization               52.2%          (82% with
                                         partitions)
setup WNS, slow           +0.760 ns      +0.102 ns
hold WNS, fast            +0.103 ns      +0.095 ns
clock insertion, slow     1.90 ns        2.81 ns
static IR drop            0.049%         0.056%
DRC, LVS                  clean          clean
lines, branches covered   100%, 100%     100%, 99.8%
mutants killed            86.7%          96.7%
========================  =============  =============

The top's figures are those after the routed repair, which took its sign-off
setup slack from +0.084 to +0.102 ns with hold unchanged at +0.095 ns. They
stand in ``signoff.csv``. The IR split summed to 0.054% on VDD and 0.058% on
VSS, and the worst grid segment carried 26% of its DC current limit. The scan
shift simulation flushed all 10 chains and the four-state reset check passed
on every netlist.

Flat timing
-----------

Flat timing before the routed repair missed setup by 0.023 ns, on a path inside
the top. The top's final stage had read +0.170 ns on it and the top's sign-off
+0.084 ns. The stage now repairs the routed top whenever slow setup is under
0.25 ns, and read +0.290 ns after it::

    mode   corner             check      WNS ns       TNS ns    boundary ns
    func   slow_1p08V_125C    setup     -0.0054      -0.0054         0.1484
    func   slow_1p08V_125C    hold       0.2761       0.0000         0.4306
    func   fast_1p32V_m40C    hold       0.0799       0.0000         0.1027
    shift  slow_1p08V_125C    setup      3.6614       0.0000         3.6614
    shift  slow_1p08V_125C    hold       0.2762       0.0000         0.4306
    shift  fast_1p32V_m40C    hold       0.0799       0.0000         0.1027

The one failing path runs from ``u_queue.g_bank[1].u_bank.write_pointer[8]``
to the clock gate of ``u_select.g_stream[14]``. Its first gate, an
``sg13g2_xnor2_1``, drives a 0.135 pF wire with a 1.73 ns slew, 1.38 ns of
the path's delay. The repair did not take it, because the stage's own
extraction gives that wire less load than sign-off's. A buffer at the gate's
output, as an ECO on the routed top, is the next step. The miss stands in
``signoff/pending``.

Clock and other checks
----------------------

================================  ===========  ===========  ========
Clock check                       slow         fast         limit
================================  ===========  ===========  ========
insertion, pin to any sink        3.058 ns     1.324 ns     5.1 ns
skew over all sinks               0.154 ns     0.098 ns     0.7 ns
partition port spread             0.002 ns     0.002 ns     0.25 ns
================================  ===========  ===========  ========

``clock_arrival.csv`` is the flat table of arrival at every partition clock
port and SRAM clock pin at both corners, from this run. Hold buffers took
1.60% of the partition's cell area and 0.96% of the top's, the channels are
30.24 um and the routed partition fills 52.23% of its core. The latency test
measured 9 cycles from the pins to the first frame buffer write.
