Release 1.1
===========

The release run rebuilt both levels of release 1.0 and then the ECO from a
fresh clone of commit 447021b, with an empty build folder, by ``make
signoff``. It then ran ``signoff run --release`` on the ECO configuration
with its own output folder, ``make handoff``, ``make handoff-compare``
against a hand-off of release 1.0 (commit d0c7af9, built from its own fresh
clone), ``make boundary-timing`` and ``make model``. A tag ``v1.1`` was set
in the working checkout but did not land, so the release is named by its
commit. Later commits change documents and records only.

Sign-off
--------

``make signoff`` ran from 08:10 to 10:38 (148 minutes) and ended without a
failure::

    SIGNOFF PASS holbaek_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS holbaek_sch: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS holbaek_sch_eco: 33 passed; not applicable: faults

The clone sat where the locked limits could not be found while the
partition's sign-off ran, so its ``lock`` check was not applicable there. It
was run on its own on the same build once the lock was in reach
(``--only lock``: 2 of 2 items passed), and the top's and the ECO's runs
passed ``lock`` themselves. The 1.0 top rebuilt to the same figures as in
release 1.0, with a sign-off clock latency of 2.950 ns. Every figure of the
ECO top equalled that of the ``eco_1_1`` run (``runs/eco_1_1.rst``): setup
+0.280 ns, hold +0.097 ns, 6,674 cells added, 3,128 removed, none moved or
resized, 73,657 cells over all levels.

Own checks on the ECO top
-------------------------

``make signoff`` runs the project's checks on the 1.0 top and then
``make eco-checks`` on the ECO top. All passed. On the ECO top:

==================================  ======================================
Check                               Result
==================================  ======================================
equivalence, ECO netlist            proved, test_mode at 0 and at 1
flat setup, func, slow              +0.172 ns
flat hold, func, slow and fast      +0.215 ns, +0.075 ns
flat setup and hold, shift          +4.023 ns, +0.075 ns
insertion, slow and fast            3.191 ns, 1.364 ns (limit 5.1)
skew over all sinks, slow and fast  0.185 ns, 0.092 ns (limit 0.7)
partition port spread               0.002 ns at both corners (limit 0.25)
hold cells, partition and top       1.59%, 0.96% (limit 10%)
IR drop, partition and top          0.051%, 0.084% (shares 1.0%, 2.0%)
scan shift                          10 chains, 24,448 flops
four-state reset                    pass
latency                             9 cycles (limit 11)
unit testbench                      23 of 23, and 1.0 fails as it must
==================================  ======================================

``runs/clock_arrival.csv`` is this run's table from the ECO layout. On the
1.0 top the flat figures were those of release 1.0 (setup +0.282 ns, hold
+0.194 and +0.069 ns).

Release bars
------------

``signoff run signoff/holbaek_sch_eco.toml --release`` on the same build,
with its own output folder, in 2,717 s::

    SIGNOFF PASS holbaek_sch_eco: 33 passed; not applicable: faults

Hand-off
--------

``make handoff`` wrote the partition's views unchanged and the ECO top's
GDS, netlist, SPEF at three corners and SDC. ``make handoff-compare``
against the 1.0 hand-off::

    all 11 views equal to build/handoff_1_0/holbaek_carrier, dates aside

``make boundary-timing`` (on the 1.0 top, one port reference) exits 1 as
listed in the README: in functional mode every row agrees within 1 ps but
the known control and reply rows, and in shift mode the reset group's setup
reads 1.817 ns (slow) and 1.141 ns (typical) more slack in the model than
flat, with the shift reset hold rows untimed in the model.

Protocol models
---------------

``make model`` in the same clone: 22 checks, 0 failed, in 19 minutes on 4
threads beside the sign-off jobs. The patched loop's ``finish`` check passed
with 3,715,855 states in 54 s, and ``finish_built`` kept the 1.0
counterexample (*Protocol models*, Finish-time model).

What was not run
----------------

``make correlation`` and ``make view-insertion`` were not rerun, since the
partition and its views did not change. ``make boundary-timing`` was run on
the 1.0 top, not on the ECO top. CI was not timed on this commit; on
7fd7ff8 it passed in 24 min 42 s beside a sign-off run. The partition's
``lock`` check ran separately, as above.
