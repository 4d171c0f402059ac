First full pass: both levels to GDS and sign-off
=================================================

Both levels were built from a clean build folder with ``make carrier-final
carrier-gds carrier-views carrier-picture top-final top-gds`` at commit
ee272b6, on 4 threads, and signed off with ``signoff run --record`` (signoff
1.6d). The project's own checks ran on the same layouts (``make scan-shift
reset-x ir-split grid-em checks-clock``). The partition had the 52% outline of
0c5b64c, and the top the north-west bank placement that the plan describes.

Sign-off
--------

The partition passed every check but ``gatesim``, and the top every check but
``levels``, which fails while the partition is not signed off::

    SIGNOFF FAIL holbaek_carrier (not signed off): 27 passed; failed: gatesim;
      not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL holbaek_sch (not signed off): 29 passed; failed: levels;
      not applicable: frozen, rebuilt, faults, record

The partition's ``gatesim`` ran the top-level bench with the partition's
netlist and the top's RTL, from random start states. Seeds 1 and 2 failed in
every run, the all-ones start and seed 3 passed::

    fail synth/test=reset,seed=1: fails from seed1, seed2: BENCH FAIL: 10 errors,
      after: ERROR cycle 1: s_axis_tready is not low while the block is in reset

The bench drove ``rst_n`` low 0.3 cycles after time zero. Where the random
start left the top's synchronizer output low, ``rst_n`` fell with no edge on
the synchronized reset, so the top's RTL registers, which are written with an
asynchronous reset, took their reset only at the first clock edge. The bench
judged the ports before that edge. In the top's own ``gatesim`` the top is a
netlist of library cells, whose models hold a register in reset by level, and
all 24 runs passed. This is a start-up artefact of the bench, not of the
design: silicon holds every register in reset while ``rst_n`` is low.

========================  =============  =============
Figure                    partition      top
========================  =============  =============
synthesized cells         13,471         22,778
placed cells              18,703         31,814
die, um                   2,551.2 x      3,481.2 x
                          514.08         2,209.96
utilization               52.2%          (82.3% with
                                         partitions)
setup WNS, slow           +0.760 ns      +0.130 ns
hold WNS, fast            +0.103 ns      +0.090 ns
clock insertion, slow     1.90 ns        2.73 ns
clock skew                0.085 ns       0.203 ns
static IR drop            0.049%         0.068%
DRC, LVS                  clean          clean
lines, branches covered   100%, 99.6%    100%, 99.6%
mutants killed            86.7%          90.0%
========================  =============  =============

Project checks
--------------

Flat timing read both final netlists with the extracted parasitics of each
partition copy (``make flat-timing``)::

    mode   corner             check      WNS ns       TNS ns    boundary ns
    func   slow_1p08V_125C    setup      0.0571       0.0000         0.2372
    func   slow_1p08V_125C    hold       0.2351       0.0000         0.6204
    func   fast_1p32V_m40C    hold       0.0363       0.0000         0.1705
    shift  slow_1p08V_125C    setup      3.2057       0.0000         3.2057
    shift  slow_1p08V_125C    hold       0.2351       0.0000         0.6203
    shift  fast_1p32V_m40C    hold       0.0363       0.0000         0.1705

The worst path across the boundary runs from a partition's ``credit_setting``
register into the finish-time unit's ``old_bytes``, with 0.237 ns to spare.
Flat hold at the fast corner is 0.036 ns, against 0.090 ns in the top's own
sign-off, which reads the partition through its timing view.

================================  ===========  ===========  ========
Clock check                       slow         fast         limit
================================  ===========  ===========  ========
insertion, pin to any sink        3.024 ns     1.296 ns     5.1 ns
skew over 24,470 sinks            0.203 ns     0.098 ns     0.7 ns
partition port spread             0.002 ns     0.002 ns     0.25 ns
================================  ===========  ===========  ========

Arrivals at the partition ports ran from 0.904 to 0.905 ns at the slow corner,
and at the 24 SRAM clock pins from 2.710 ns (queue bank 0) to 2.835 ns (queue
bank 1). Hold buffers took 1.60% of the partition's cell area
and 0.99% of the top's. The channels between partitions are 30.24 um, and the
routed partition fills 52.23% of its core.

The scan shift simulation flushed all 10 chains (24,444 flops) and compared
896 bits on each partition chain and 129 on each top chain, with no
difference. The four-state reset check passed on the
RTL of both levels, the partition's synthesized and stitched netlists, and the
top's stitched netlist with the partitions linked in. The IR split summed to
0.054% on VDD and 0.058% on VSS against 3%, and the worst grid segment carried
26% of its DC current limit (Metal1 of the top).

What was not checked
--------------------

Sign-off's IR drop feeds each grid over all its top straps, because the
project has no pad or bump plan, so the drop figures are lower than a
packaged die would see. The partition's ``gatesim`` failure stands until the
bench starts from a defined reset edge. The earlier placements of the queue
banks, in the carriers' bands, were not kept as records, so this record gives
only the chosen north-west placement.
