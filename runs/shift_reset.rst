Shift-mode reset and the partition's timing views
=================================================

``make boundary-timing`` compared the partition's Liberty views with flat
timing on the 1.0 top and exited 1 in the release 1.1 run. In the ``shift``
mode the model read the reset group's setup (recovery) at 5.860 ns where flat
timing read 4.042 ns at the slow corner, and neither view timed removal.

Cause
-----

While shifting, ``test_mode`` passes ``rst_n`` around the synchronizer to
every flop. The top's shift constraints bounded that path with
``set_max_delay 10.0 -ignore_clock_latency`` and a false path for hold. The
view's recovery arc on ``rst_n`` is written against the partition's ``clk``
pin and so holds the partition's insertion, about 1.8 ns at the slow corner,
inside it. Flat timing took the recovery at the flop with no clock latency
at all, while the model took the arc, insertion included, against a ``clk``
pin whose latency the constraint ignored::

    model   u_carrier0/rst_n   arrival 3.283   max_delay 10.000   library setup time -0.644   slack 6.073
    flat    .../RESET_B        arrival 5.492   max_delay 10.000   library recovery time -0.252   slack 4.256

The partition's own shift constraints give ``rst_n`` a clocked budget of
10 ns, so the two levels also disagreed on whether removal is checked.

Fix
---

The top's shift constraints time ``rst_n`` against ``scan_clk`` with the scan
pins' budget (10 ns maximum, 0 minimum, against the mean clock arrival), as
the partition does (commit 2520431). Recovery and removal are then clocked
checks at every flop, and the view's arcs hold for them. The two synchronizer
flops then missed removal by 10 ps at the fast corner. Nothing reads them
while ``test_mode`` bypasses them, so they leave the removal check, and the
flat timing check fails if any path leaves the synchronizer's second stage
in the ``shift`` mode. It did so on a copy of the constraints without
``test_mode`` held::

    FAIL shift/slow_1p08V_125C: 20 paths leave the reset synchronizer while shifting, where its removal exception takes it as unread

The sign-off configurations of both tops give ``rst_n`` its ``shift`` budget
and no longer list it as a crossing in that mode. Sign-off's timing checks on
the ECO top passed (48 of 48 slack items, ``sdc``, ``exceptions``,
``constrained`` and ``crossings``), with the worst setup and hold unchanged.

Result
------

On the 1.1 layouts, ECO top, worst over the four copies:

=============================  ============  ============  ============
Shift reset row                1.1 model     1.2 model     flat
=============================  ============  ============  ============
setup, slow                    5.841 ns      23.341 ns     23.340 ns
setup, typical                 7.459 ns      25.802 ns     25.802 ns
hold, slow                     untimed       2.265 ns      2.265 ns
hold, fast                     untimed       0.811 ns      0.811 ns
=============================  ============  ============  ============

The 1.1 flat setup was 4.023 ns at the slow corner. Every other row of both
modes at the three corners agrees within 1 ps, but the ``close_request`` to
``close_ready`` loop, which the model reads 0.150 ns pessimistic (common clock
credit only down to the ``clk`` pin). Under 1.1's shift constraints the
comparison fails on 20 rows (8 optimistic, 12 untimed). No arc of the
partition's views changed.
