Release 1.3
===========

The release run built both levels of release 1.3 from a fresh clone of
commit 90cb288 beside the locked limits, with an empty build folder, by
``make signoff``. It then ran ``signoff run --release`` on the 1.3 top with
its own output folder, ``make handoff``, ``make handoff-timing`` and ``make
handoff-compare`` against the 1.2 hand-off. No tag was set; the release is
named by its commit. Later commits change documents, records and the
README's picture only.

Sign-off
--------

``make signoff`` ran from 01:21 to 02:02 on 2026-12-24 (40 min 39 s, 4
threads) and ended without a failure::

    SIGNOFF PASS holbaek_carrier_1_3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS holbaek_sch_1_3: 31 passed; not applicable: frozen, rebuilt, faults

Each level's run passed ``lock`` and ``record`` (figures within 2% of
``runs/signoff.csv``). ``signoff run --release`` on the top, in its own
folder, also gave SIGNOFF PASS, 31 passed, in 6 min 43 s. The goal
``power_mw`` passed at 52.735 mW against 56.5 mW::

    power total: 52.74 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    goals power_mw: 52.735 (at most 56.5)

========================  ===========  ===========  ===========
Figure                    partition    top          release 1.2
========================  ===========  ===========  ===========
setup slack, slow         +1.313 ns    +0.381 ns    +1.327, +0.280
hold slack                +0.093 ns    +0.111 ns    +0.086, +0.097
power at the workload     8.127 mW     52.735 mW    10.281, 66.527
sign-off clock latency    2.061 ns     3.015 ns     2.004, 2.962
utilization               52.48%       82.15%       52.29%, n/a
mutants killed            93.3%        100%         96.7%, 96.7%
cells, all levels         12,631       72,784       73,657
========================  ===========  ===========  ===========

The partition's mutant survivors are ``open_tags[12]`` and ``u_packer.start``,
as in 1.2, and ``table_first`` without its reset, which the 1.3 draw added
(its sign-off configuration gives the reason). The top's draw left none.

Own checks
----------

All ran inside ``make signoff`` (``release-1.3-checks``) and passed:

==================================  ======================================
Check                               Result
==================================  ======================================
equivalence, layout netlists        proved, partition, and top with
                                    test_mode at 0 and at 1
lockstep, 1.1 against 1.3 RTL       17 of 17 runs compiled, 17 of 17
                                    four-state, 3 of 3 planted caught
flat setup, func, slow              +0.307 ns
flat hold, func, slow and fast      +0.309 ns, +0.072 ns
flat setup and hold, shift          +23.532 ns, +0.072 ns
insertion, slow and fast            3.302 ns, 1.420 ns (limit 5.1)
skew over all sinks, slow and fast  0.247 ns, 0.134 ns (limit 0.7)
partition port spread               0.002 ns at both corners (limit 0.25)
hold cells, partition and top       1.53%, 1.24% (limit 10%)
partition utilization               52.48% (52% within 0.5 points)
channels                            30.24 um (limit 40)
IR drop, partition and top          0.040%, 0.066% (shares 1.0%, 2.0%)
grid DC current                     26% of the limit at worst (Metal1)
scan shift                          10 chains, 24,460 flops
four-state reset                    pass, RTL and layout netlists
latency                             9 cycles (limit 11)
floorplan and scan                  45 of 45
boundary timing, 1.3 top            no row optimistic or untimed
power breakdown                     parts equal power_mw, 0.000 mW apart
==================================  ======================================

``make boundary-timing`` ended with::

    boundary comparison: 16 of 400 rows read more than 30 ps less slack in the model than flat
    boundary comparison: no row reads more than 30 ps more slack in the model than flat

The pessimistic rows are the ``close_request`` to ``close_ready`` loop, as
in 1.2 (0.155 ns at the slow corner, 0.097 ns typical).

Hand-off
--------

``make handoff`` gathered both levels' views with the plain constraints in 2
min 10 s, and ``make handoff-timing`` timed the folder alone in OpenSTA in 1
min 45 s::

    Result: 108 rows pass and 0 fail.

``make handoff-compare`` against the 1.2 hand-off lists all fifteen partition
views as changed, as the new layout must, and so ends with exit status 2.

What was not run
----------------

``make signoff-1.2`` was not run after this release's script changes. Release
1.2 was rebuilt from an empty folder with them instead (both levels and the
ECO, to its hand-off), and its hand-off came out equal in content to the one
built from 342e0a9 before the changes, whose ECO top signed off with SIGNOFF
PASS, 33 passed. ``make bench``, ``make model`` and ``make correlation`` were
not run on 1.3: the bench runs inside both sign-offs and the lockstep runs,
and the model and the correlation read nothing that changed.
