Release 1.4 metal-only change: KEEP_ERRORS by packet and revision 0x02
=========================================================================

Release 1.4's top is the routed base top with new wiring. The base carries
release 1.3's function, 52 spare groups and the eight revision bits behind
``hb_revision``. The change moves two revision bits, so that ``ID`` reads
0x48420002, and builds the flag that makes ``KEEP_ERRORS`` count a packet
once from spare cells. No cell is added, removed, moved or resized, and the
partition's layout and views are the base's.

The figures below are those of the first release run (commit 7948ef0,
``runs/release_1_4.rst``), where the stage ran inside ``make signoff`` on
the base that signed off there. Release 1.4 is commit 7c6804b, whose run
(``release_1_4``) repeated the stage on the same base. The spare list of
that run's change (which spare takes which gate and its distance, 206.9 um
the longest) was compared with the table below and is the same; its timing
figures were not compared line by line, so the slack figures below name the
7948ef0 run. The trial runs before it are listed under
Runs. The release's spares, edits and timing came out equal to those of the
trial ``trial_1_4``, whose base was built from the same settings.

The change
----------

In the base, the counter's clock gate (``u_config.u_keep_error_gate``) is
enabled by every beat with a keep error. The change adds one register,
``keep_error_counted``, and enables the gate only for the first such beat
of a packet::

    packet_counted    = keep_error_counted & ~beat_first
    keep_error_seen   = keep_error_beat & ~packet_counted
    next flag         = keep_error_beat | packet_counted

The counter itself is not touched. Bit 0 of the revision field moves from
its tie-high to its tie-low cell and bit 1 from its tie-low to its tie-high
cell.

The stage
---------

``flow/metal_eco/spares.py`` reads the base synthesis, the synthesis of the
changed RTL (made with the base's choices of operators), the routed base's
netlist and DEF. It first checks that the routed base has the base
synthesis's function at every endpoint, with ``scan_en`` held at 0 and the
scan outputs left out. The revision swaps come next: a scope with exactly
one tie-high and one tie-low cell is a revision bit, and a swap trades the
two cells' nets. The endpoints that still differ from the changed netlist,
and the new registers, define the new logic. Its cone is walked back from
each endpoint until a net of the layout carries the same function, found by
structure, or else by simulation signature and the same support. The cone
is mapped onto the spare kinds as synthesis built it and as rebuilt from its
truth table, and the form with fewer gates is kept. Each gate then takes the
nearest free spare of its kind, and a new register a free spare flop on the
same clock and reset. The tool simulates the edited netlist against the
changed one before it writes the edits, which are ``disconnect_pin`` and
``connect_pin`` lines only.

``flow/metal_eco/patch.tcl`` times the edited pins on the extracted base,
applies the edits inside an incremental global route and clears the wires of
every net whose pins changed. ``route.tcl`` routes those nets, curing
antennas with metal bridges, and a net that the bridges leave would take a
free spare diode. ``final.tcl`` extracts the layout and times it at both
corners. An endpoint that missed hold would take a free spare delay cell in
front of it, and no repair sizes or adds a cell. The equivalence checker
then proves the final netlist equal to the changed RTL with scan held off,
once with ``test_mode`` at 0 and once at 1, and sign-off's ``frozen`` check
compares the layout with the routed base's DEF.

Runs
----

proto_1_3
    The layout stages on release 1.3's routed top, with a rewiring that keeps
    the function: one flop's tied reset pin moved to another tie-high cell,
    and the two inputs of one nand2 swapped. Patch, route and final took
    32 s at 4 threads, both equivalence checks passed, and ``frozen`` passed
    with ``base_layers`` unchanged and 4 nets rerouted.

proto_spares
    The keep-error logic alone on a base built with the spare groups but
    before the revision cells were kept in layout. It took four gates and a
    spare flop. Both equivalence checks passed. Sign-off's netlist reader
    refused that base because each spare tie net had its tie cell's name, so
    ``frozen`` ran on copies of both DEFs with the tie nets renamed, and
    passed with 12 nets rerouted. The spare script has named the tie nets
    apart since.

fault_probe
    proto_spares with one input of the and2 that drives the clock gate's
    enable moved to a wrong net. It routed clean and the equivalence checker
    answered NOT-EQUIVALENT (exit 1) after 6 min 19 s, so a wrong edit stops
    the stage.

trial_1_4
    The whole change on a base built at a157ef5 from the release 1.4 flow
    before its sign-off, through the stage's make targets. Synthesis of the
    changed RTL and the mapping took about a minute, the three layout stages
    53 s, each equivalence check under 15 s and ``frozen`` 45 s.

hold_probe
    The final stage on the routed change of an earlier trial, on a base built
    at 702f27f, with the hold margin raised from 0 to 0.09 ns, so that the
    cure had work. The one endpoint under it, an SRAM's ``B_REN`` at
    +0.080 ns, took ``spare_47_delay`` 114.3 um away, and the fast corner's
    hold WNS went to +0.090 ns after one round and a reroute.

The spares used
---------------

The mapping took two layout nets by signature and support, each for the
complement of a net of the changed netlist: ``_03423_``, the base's enable
of the clock gate, and ``u_ingress.beat_valid``. The new logic took six
gates and one flop from three groups. The mapping counted the free spares
within 200 um of the pins that the change joins, and each gate took the
nearest free spare of its kind.

=================  =====  =============  ====================================
Spare              Kind   Place (um)     Longest join
=================  =====  =============  ====================================
spare_21_inverter  inv    278.2, 856.2   184.1 um from ``_03423_``
spare_21_nand      nand2  265.4, 856.2   180.3 um from spare_22_nand
spare_22_and       and2   461.5, 852.4   206.9 um from ``_03423_``
spare_22_flop      flop   448.1, 852.4   179.1 um from spare_21_nand
spare_22_nand      nand2  444.5, 856.2   189.2 um from spare_27_nand
spare_27_inverter  inv    457.2, 1045.2  68.6 um from ``_01904_``
spare_27_nand      nand2  444.5, 1045.2  189.2 um to spare_22_nand
=================  =====  =============  ====================================

The full list, with the distance from every pin of a spare to each pin that
it joins, is the stage's ``reports/spares.txt``. The flop's D comes from
the group beside its own, because each group holds one nand2 and the logic
needs three.

Timing
------

Both are read on OpenROAD's extraction of the routed layout, the base in
the patch stage and the change in the final stage.

==========================================  ===============  ===============
Figure                                      Base             Release 1.4
==========================================  ===============  ===============
setup WNS, slow corner                      +0.120 ns        +0.120 ns
hold WNS, fast corner                       +0.100 ns        +0.100 ns
clock gate enable, setup slow               +1.57 ns         +1.17 ns
clock gate enable, hold fast                +0.45 ns         +0.54 ns
new flag register D, setup slow             n/a              +1.64 ns
new flag register D, hold fast              n/a              +0.40 ns
hold rounds on spare delay cells            n/a              0
spare diodes taken                          n/a              0
==========================================  ===============  ===============

The worst paths of the block are the base's own and do not pass the
change.

Sign-off
--------

The 1.4 top's sign-off configuration (``signoff/holbaek_sch_1_4.toml``)
starts its ``frozen`` table from the routed base top's DEF and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` with no
exception. In the release run the 1.4 top gave SIGNOFF PASS, 32 passed, with
``lock``, and its equivalence, RTL and bench checks ran on the changed RTL
and the patched bench::

    PASS  frozen       5 of 5 items passed
    SIGNOFF PASS holbaek_sch_1_4: 32 passed; not applicable: rebuilt, faults

====================  ============
Figure                Release 1.4
====================  ============
cells_added           0
cells_removed         0
cells_resized         0
cells_moved           0
nets_rerouted         18
setup slack, slow     +0.362 ns (base +0.362 ns)
hold slack            +0.110 ns (base +0.110 ns)
power_mw              53.660 mW (base 53.659 mW)
====================  ============

The project's equivalence checker proved the change's routed netlist equal
to the changed RTL with scan held off, once with ``test_mode`` at 0 and once
at 1, and flat timing across the hierarchy read +0.116 ns setup and
+0.243 / +0.044 ns hold, as on the base.

What the spares could not have done
-----------------------------------

A group holds one cell of each kind, and the groups stand about 179 um by
188 um apart, so a change that needs two cells of a kind reaches into a
neighbouring group, as the third nand2 did here. Each new register needs a
spare flop on its own clock and reset. Every spare flop is on the clock
port's tree and the block's common reset, so a register behind a clock gate,
on another reset or with a reset value of 1 (without an inverter pair around
it) could not have been made. The spare groups have tie-low cells only, and
the stage stops where new logic needs a constant 1. There is no spare buffer
but the delay cell, so a long new wire is driven by a spare gate's own X1
output, and a setup miss on the new logic has no cure but another choice of
spare. A change inside the partition cannot be made, because its layout is
held. A cone that the layout's repairs restructured beyond what signatures
find is copied as synthesis built it, which can take more spares than a
group has. An earlier base lacked the revision cells in its layout, and the
mapping then built the two read-back bits from logic: 35 gates and a flop in
all, from spares up to 400 um away, where the swap takes none. The stage now
stops on such a base.

What was not run
----------------

The antenna cure on spare diodes had nothing to do in any run. Its reading
of the antenna report was checked on a report with 24 violating nets from a
scratch route, but no diode was taken on a layout. The hold cure ran only in
hold_probe, under a raised margin. The mapping's signatures and the
simulation of the edited netlist are no proof; reuse by signature rests on
the equivalence checker. The partition's spares took no change.
