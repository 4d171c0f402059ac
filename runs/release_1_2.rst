Release 1.2
===========

The release run rebuilt both levels of release 1.0 and then the ECO from a
fresh clone of commit 4d52a1d beside the locked limits, with an empty build
folder, by ``make signoff``. It then ran ``signoff run --release`` on the ECO
configuration with its own output folder, ``make handoff`` and ``make
handoff-compare`` against the 1.1 hand-off (from the 1.1 release run's
build), and ``make bench`` in the same clone. No tag was set; the release is
named by its commit. Later commits change documents and records only.

Sign-off
--------

``make signoff`` ran from 17:51 to 19:48 (116 minutes, 6,981 s) and ended
without a failure::

    SIGNOFF PASS holbaek_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS holbaek_sch: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS holbaek_sch_eco: 33 passed; not applicable: faults

Each level's own run passed ``lock``. Both levels rebuilt to the figures of
release 1.1. The tops' timing figures moved only where the shift constraint
on ``rst_n`` moved them: 7 exceptions where 1.1 had 8, 8 excepted endpoints
where it had 6,046, and the same worst setup and hold (ECO top +0.280 and
+0.097 ns, 1.0 top +0.438 and +0.098 ns). The sign-off clock latency of the
ECO top was 2.962 ns. ECO: 6,674 cells added, 3,128 removed, none moved or
resized, 73,657 cells over all levels.

Own checks on the ECO top
-------------------------

``make signoff`` runs the project's checks on the 1.0 top and then ``make
eco-checks`` on the ECO top, which now ends with ``make boundary-timing``.
All passed. On the ECO top:

==================================  ======================================
Check                               Result
==================================  ======================================
equivalence, ECO netlist            proved, test_mode at 0 and at 1
flat setup, func, slow              +0.172 ns
flat hold, func, slow and fast      +0.215 ns, +0.075 ns
flat setup and hold, shift          +23.392 ns, +0.075 ns
insertion, slow and fast            3.191 ns, 1.364 ns (limit 5.1)
skew over all sinks, slow and fast  0.185 ns, 0.092 ns (limit 0.7)
partition port spread               0.002 ns at both corners (limit 0.25)
hold cells, partition and top       1.59%, 0.96% (limit 10%)
IR drop, partition and top          0.051%, 0.084% (shares 1.0%, 2.0%)
scan shift                          10 chains, 24,448 flops
four-state reset                    pass
latency                             9 cycles (limit 11)
unit testbench                      23 of 23, and 1.0 fails as it must
boundary timing, ECO top            no row optimistic or untimed
==================================  ======================================

The flat shift setup is now the reset tree's clocked recovery (+23.392 ns
against 4.023 ns under 1.1's unclocked bound). ``make boundary-timing``
ended with::

    boundary comparison: 18 of 400 rows read more than 30 ps less slack in the model than flat
    boundary comparison: no row reads more than 30 ps more slack in the model than flat

The 18 rows are the ``close_request`` to ``close_ready`` loop (control and
reply groups), which the model reads up to 0.150 ns pessimistic. Every other
row agreed within 1 ps. The table is in *Holbaek-SCH integration notes*,
Partition model against flat timing.

Release bars
------------

``signoff run signoff/holbaek_sch_eco.toml --release`` on the same build,
with its own output folder, started once the ECO's sign-off had ended, in 1,133 s::

    SIGNOFF PASS holbaek_sch_eco: 33 passed; not applicable: faults

Hand-off
--------

``make handoff`` wrote the partition's views and the ECO top's GDS, netlist,
SPEF at three corners and SDC. ``make handoff-compare`` against the 1.1
hand-off, whose folder was the 1.1 release run's build::

    all 11 views equal to /var/cache/holbaek/release11build/handoff/holbaek_carrier, dates aside

So no Liberty file changed either. The top's ``shift`` SDC is the one file of
the hand-off that differs from 1.1 in content.

Bench and CI
------------

``make bench`` in the same clone passed 13 of 13 runs in 331 s, the whole
burst sweep in 239 s (25,056 bursts, largest delay 15 cycles in 4 of them,
``runs/reorder_bound.rst``). CI (``.ci/run``) passed on a fresh clone of
4d52a1d with an empty home folder on an otherwise idle machine in 7 min 2 s,
just before this run.

What was not run
----------------

``make model``, ``make correlation`` and ``make view-insertion`` were not
rerun, since neither the protocol models nor the layouts nor the views
changed. The four-state simulator ran the bench's runs only in the
sign-off's checks, not the whole burst sweep in this run.
