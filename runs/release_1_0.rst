Release 1.0
===========

The release run rebuilt both levels from a fresh clone of commit d0c7af9, with
an empty build folder, by ``make signoff``, and then ran ``make handoff``,
``signoff run --release`` on both levels, ``make correlation``,
``make boundary-timing`` and ``make view-insertion``. The commit is tagged
``v1.0``. Later commits change documents and records only.

Sign-off
--------

``make signoff`` ended with exit 0::

    SIGNOFF PASS holbaek_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS holbaek_sch: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed ``record`` against the figures recorded from the candidate
layout (``runs/signoff.csv``), and the top passed its die area goal.

======================  ==============  ==============
Figure                  partition       top
======================  ==============  ==============
setup slack, slow       +1.327 ns       +0.438 ns
hold slack, fast        +0.086 ns       +0.098 ns
clock latency           2.004 ns        2.950 ns
die area                1,311,231 um2   7,737,115 um2
synthesized cells       13,471          22,923
cell area               429,360 um2     660,390 um2
power                   10.28 mW        65.96 mW
======================  ==============  ==============

Own checks
----------

==================================  ======================================
Check                               Result
==================================  ======================================
flat setup, func, slow              +0.282 ns (boundary +0.283 ns)
flat hold, func, slow and fast      +0.194 ns, +0.069 ns
flat setup and hold, shift          +4.042 ns, +0.069 ns
insertion, slow and fast            3.183 ns, 1.361 ns (limit 5.1)
skew over all sinks, slow and fast  0.179 ns, 0.088 ns (limit 0.7)
partition port spread               0.002 ns at both corners (limit 0.25)
hold cells, partition and top       1.59%, 1.00% (limit 10%)
partition utilization               52.29%
channels                            30.24 um (limit 40)
aspect                              1.501 : 1 (1.50 within 0.03)
IR drop, partition and top          0.051%, 0.083% (shares 1.0%, 2.0%)
grid current                        17% of the Metal1 limit at most
scan shift                          10 chains, 24,448 flops
four-state reset                    RTL, synthesized and routed, both
                                    levels
latency                             9 cycles (limit 11)
==================================  ======================================

Worst paths
-----------

===============  =======  =======================================  =================================
Level            Slack    From                                     To
===============  =======  =======================================  =================================
partition setup  +1.327   ``u_readback.request_address[4]``        ``u_readback.cfg_rd_data[12]``
partition hold   +0.086   ``cfg_rd_addr[6]``                       ``u_readback.request_address[6]``
top setup        +0.438   ``u_carrier0`` (model)                   ``u_finish.finish_time[8]``
top hold         +0.098   ``u_queue.g_bank[1].u_bank               queue bank 1's SRAM
                          .read_address_q[3]``
flat setup       +0.282   ``u_carrier0/u_drain.credit[0]``         ``u_finish.finish_time[8]``
flat hold        +0.069   ``u_config.m_status_tvalid``             port ``m_status_tvalid``
===============  =======  =======================================  =================================

The top's worst path is the finish-time loop from a partition's credit, as
the plan expects. Flat timing reads it 0.156 ns worse than sign-off, which is
the kit's later Liberty (``runs/correlation.rst``). The queue banks' read
path has +0.474 ns at the slow corner on sign-off's parasitics, against the
plan's estimate of 1.24 ns.

Hand-off
--------

``make handoff`` wrote the partition's LEF, Liberty at three corners, GDS,
netlist, SPEF at three corners and SDC of both modes, and the top's GDS with
the partitions merged, netlist, SPEF at three corners and SDC. The partition
views carry 1.904 to 2.063 ns of insertion at the slow corner, 1.197 to
1.302 ns at typical and 0.800 to 0.881 ns at fast (``make view-insertion``).

``make boundary-timing`` reads the model within 1 ps of flat timing on every
partition-internal boundary group at both corners, except where flat timing
gives common clock credit inside a copy (control inputs, up to 0.15 ns more
pessimistic in the model). It exits 1 on 14 rows of the chip-port groups
(frame and scan), which read 0.02 to 0.04 ns more slack in the model. Those
are not the model's: the port budgets count from the mean clock arrival at
the registers, and in the flat session that mean takes in the partitions'
registers and lies 0.040 to 0.047 ns earlier than in the model session, while
the data arrivals agree. The integration notes give the table.

Release bars
------------

``signoff run --release`` on both levels, on the same build, each with its own
output folder::

    SIGNOFF PASS holbaek_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS holbaek_sch: 31 passed; not applicable: frozen, rebuilt, faults

What was not run
----------------

Gate-level simulation of the new ``config_change`` cases ran only inside
sign-off's ``gatesim`` check. The typical corner was not compared in
``make boundary-timing``, and the stricter antenna deck of the kit was not
run on the assembled GDS. ``make model`` ran outside this release run.

Correction
----------

An earlier copy of this record gave the top's clock latency as 2.898 ns.
That was the candidate layout's figure (1510b22), taken before the scan
stitch of 20cccef changed the end of chain 1 and with it the top's tree.
The release layout gives 2.950 ns, and the 1.1 release run, which rebuilds
the 1.0 top from the same sources, gave 2.950 ns again. The ``record`` check
did not catch it, since ``runs/signoff.csv`` holds no clock latency.
