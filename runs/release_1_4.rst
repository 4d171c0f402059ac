Release 1.4
===========

The release run built release 1.4 from a fresh clone of commit 7c6804b
beside the locked limits, with an empty build folder, by ``make signoff``:
the partition, the base top and the 1.4 top, which is the routed base top
changed in metal only. It then ran ``make handoff``, ``make
handoff-timing``, ``make handoff-compare`` against release 1.3's hand-off,
and ``signoff run --release`` on the 1.4 top with its own output folder. No
tag was set; the release is named by its commit.

Sign-off
--------

``make signoff`` ran from 07:21 to 08:00 on 2026-12-24 (38 min 40 s, 4
threads) and ended without a failure::

    SIGNOFF PASS holbaek_carrier_1_4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS holbaek_sch_1_4_base: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS holbaek_sch_1_4: 32 passed; not applicable: rebuilt, faults

Every level's run passed ``lock`` and ``record``, and the base levels passed
``frozen`` against the pins-only DEFs written from the pin tables.
``signoff run --release`` on the 1.4 top, in its own folder, gave SIGNOFF PASS,
32 passed, in 10 min 49 s. The
goal ``power_mw`` passed at 53.660 mW against 56.5 mW.

========================  ===========  ===========  ===========  ==============
Figure                    partition    base top     1.4 top      release 1.3
========================  ===========  ===========  ===========  ==============
setup slack, slow         +1.186 ns    +0.362 ns    +0.362 ns    +1.313, +0.381
hold slack                +0.092 ns    +0.110 ns    +0.110 ns    +0.093, +0.111
power at the workload     8.314 mW     53.659 mW    53.660 mW    8.127, 52.735
sign-off clock latency    2.082 ns     2.966 ns     2.966 ns     2.061, 3.015
standard cell area        428,565 um2  681,004 um2  681,004 um2  431,851, 668,055
utilization               52.23%       n/a          n/a          52.48%
mutants caught            28 of 30     30 of 30     30 of 30     93.3%, 100%
synthesis cells           13,398       22,731       22,800       13,398, 22,779
========================  ===========  ===========  ===========  ==============

The spare flops and their share of the clock tree cost 0.19 mW in each
partition and 0.18 mW in the top, 0.92 mW for the block. The partition's
mutant survivors are ``open_tags[12]``, ``u_packer.start`` and
``read_issued`` without its reset, which the 1.4 draw added. Its sign-off
configuration gives the reason for each. ``table_first`` without its reset,
1.3's survivor, is not in the 1.4 draw; on 1.3's draw the ``taglog`` run now
catches it (mutant 31). The tops' draws left none.

The 1.4 top's ``frozen`` check held ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline`` against the routed base top, with no
exception::

    PASS  frozen       5 of 5 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 18

Own checks
----------

All ran inside ``make signoff`` (``release-1.4-checks``) and passed:

==================================  ======================================
Check                               Result
==================================  ======================================
equivalence, layout netlists        proved: the partition's routed netlist,
                                    the base top's and the 1.4 top's, each
                                    top with test_mode at 0 and at 1
floorplan and scan                  15 of 15 partition, 45 of 45 top
pins against the pin tables         0 differences at both levels, supply
                                    straps included
spares, farthest register           303 um in the partition (limit 400),
                                    187 um in the top (limit 200), 22 of 22
flat setup, func, slow              +0.116 ns (base and 1.4 top)
flat hold, func, slow and fast      +0.242 ns, +0.045 ns (1.4 top +0.243,
                                    +0.044)
flat setup and hold, shift          +23.66 ns, +0.045 ns
insertion, slow and fast            3.268 ns, 1.402 ns (limit 5.1)
skew, slow and fast                 0.192 ns, 0.099 ns (limit 0.7)
partition port spread               0.002 ns at both corners (limit 0.25)
hold cells                          1.65% partition, 1.22% top, idle
                                    spare delay cells (14 and 52) apart
utilization, channels               52.23%, 30.24 um
IR drop, partition and top          0.064% and 0.050%, 0.072% together
                                    (split 1% + 2%)
grid current                        EM PASS, both grids
scan shift                          10 chains, 24,568 flops, spare flops
                                    included
four-state reset                    pass, RTL and layout netlists
latency                             9 cycles, base and 1.4 top (limit 11)
boundary timing, 1.4 top            no row optimistic, 10 of 400
                                    pessimistic by up to 0.104 ns (the
                                    close_request loop)
power breakdown                     parts equal power_mw, 53.660 mW
==================================  ======================================

The flat figures read the kit's own cell library, about 0.16 ns slower on
the worst path than the copy that sign-off reads. The fast-corner flat hold
of +0.045 ns is release 1.3's +0.072 ns less the new partition's tree.

Hand-off
--------

``make handoff`` gathered both levels' views in ``build/release_1_4/handoff``
with each level's spare list (``holbaek_carrier_spares.csv``, 182 spares,
all idle; ``holbaek_sch_spares.csv``, 676 spares, seven marked as taken by
the change). ``make handoff-timing`` timed the folder alone in OpenSTA::

    Result: 108 rows pass and 0 fail.

with every worst slack within 0.5 ps of sign-off's. ``make handoff-compare
HANDOFF_REFERENCE=`` release 1.3's hand-off exits 2, as it must when a view
differs: all 15 partition views differ, and the spare list is new. The
abstract's pins and obstructions are release 1.3's line for line, and only
the antenna figures of its pins changed, since the wiring behind the pins is
new. The Liberty views carry the new partition's insertion (2.082, 1.307 and
0.880 ns, against 1.3's 2.061, 1.288 and 0.864 ns), and the GDS, netlist,
SPEF and constraints are those of the new layout.

An earlier run
--------------

A first release run, from a fresh clone of 7948ef0, passed ``make signoff``
in 44 min 6 s with the same three verdicts and figures, but its ``make
handoff`` stopped: the metal-only change's final stage extracted its layout
only when it had taken a spare diode, so the 1.4 top had no final SPEF for
the hand-off. 7c6804b extracts it always, and the release run above started
again from an empty folder.

What was not run
----------------

The lockstep runs of 1.1's and 1.3's RTL were not repeated, since 1.3's RTL
did not change; the base's equality with 1.3 rests on the equivalence of
its netlists with the base's RTL, which differs from 1.3's by the revision
wrapper only. ``make signoff-1.3`` was not rerun after the ``taglog`` run
took in the frame table read-back. The record rows of both tops were written
before the release run from runs of sign-off's groups in a work folder
outside the checkout (``runs/runs.rst``, ``base1_1_4``), and the release
run's figures lie within 2% of them.
