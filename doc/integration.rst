Holbaek-SCH integration notes
=============================

Holbaek-SCH reaches chip integration as one block, the top ``holbaek_sch``,
which holds four copies of the hardened carrier partition ``holbaek_carrier``
and the four queue SRAMs. It takes packets on a 32-bit AXI4-Stream on its west
edge, answers configuration reads on an 8-bit status stream beside it, and
drives one 16-bit frame stream per carrier out of its east edge to the
modulator front ends. It runs on one clock and has one reset.

Ports and registers are specified in *Holbaek-SCH interface*, and the
floorplan and clocking in *Holbaek-SCH plan*. These notes give what the chip
receives and what it must provide. ``make handoff-2.1-153`` and ``make
handoff-2.1-134`` gather release 2.1's views below for each clock grade in
``build/release_2_1_153/handoff`` and ``build/release_2_1_134/handoff``.

Release 2.1
-----------

Release 2.1 builds both clock grades from one RTL. Its selector grants early
closes so that one carrier that can take the next first word stays free,
preferably one with room for a 1,500-byte packet, and a frame that fills
does not hold its carrier (*Holbaek-SCH interface*, Finish times and Early
close). No port, pin or register address of the interface changes, and
``ID`` reads 0x48420003 at 134.4 MHz and 0x48420103 at 153.6 MHz.

For the integrator:

* The reorder bound T holds G, the wait of an early close for its grant
  (*Holbaek-SCH interface*, Reorder window). While a word is in ingress G is
  at most L[c] cycles whose word the carrier could take (its data field in
  words plus 20) and the ingress time of the words that do not count, such
  as the tail of a long packet on another carrier. With ingress empty it is
  at most 14 cycles for each other active carrier. A carrier that the select
  stage cannot choose, because the waiting stream's mask leaves it out or it
  is above its skew bound, is granted at once, so D = 15 cycles holds for
  its frame. The receiver's reorder buffer must cover G, with J.
* A first word can go to a carrier whose F is up to its skew bound above
  the lowest, where the lowest-F carrier lacks room for a 1,500-byte
  packet, or to a carrier whose filled frame's charge of at most 15 bytes
  has not landed yet (H). The skew bound limits this as before.
* Both grades are new layouts in release 1.4's outlines, with every pin and
  supply strap of the pin tables, so a chip routed to 1.4 or 2.0 takes
  either grade of 2.1. The 134.4 MHz grade replaces release 1.4's
  metal-only top.
* ``make handoff-2.1-153`` and ``make handoff-2.1-134`` gather each grade's
  views in its build folder, with the flat clock arrival table of that
  layout as ``clock_arrival.csv`` (see Clock arrival).

Release 1.4
-----------

Release 1.4 changes two registers and nothing else that the chip sees at
the ports. ``KEEP_ERRORS`` counts packets that hold at least one keep error,
once per packet, where releases 1.0 to 1.3 count beats, and ``ID`` reads
0x48420002 (*Holbaek-SCH interface*, Ingress and Top registers). The low
byte of ``ID`` is now the block's revision field, drawn by revision cells
that a later change can move in metal only.

For the integrator:

* Every pin of both levels has the shape, layer and place that it has in
  release 1.3, so a chip routed to the 1.3 block's pins, supply straps
  included, takes the 1.4 block unchanged. The pin map below holds for both
  releases. From 1.4 on, both levels place their pins from committed tables
  (``flow/pins/``) and the build stops when a port is missing from them.
* Both levels hold spare cells for later metal-only changes: 14 groups in
  the partition and 52 in the top, each a scan flop, an XOR, XNOR, AND,
  NAND, NOR, mux, inverter, delay cell and two antenna diodes. The hand-off
  gives each level's spare list (``holbaek_carrier_spares.csv``,
  ``holbaek_sch_spares.csv``: instance, group, kind, cell, place in um,
  orientation and whether a change has taken it). A spare flop is clocked,
  reset and on its scan chain; a change joins only its D and Q. The top's
  list shows the seven spares that release 1.4's change took.
* The 1.4 top is the routed base top changed in metal only: every cell of
  the base is where it was, at its size, and only Metal1 and the layers
  above it changed, on 18 nets (``runs/eco_1_4.rst``).
* The partition is a new layout in the same outline, with the spares in it.
  Its clock insertion, midway between early and late at its registers, is
  2.082 ns at the slow corner, 1.307 ns typical and 0.880 ns fast (1.3:
  2.061, 1.288 and 0.864 ns). It draws 8.31 mW at the workload (1.3:
  8.13 mW), and the block 53.66 mW (1.3: 52.74 mW), of which the spares draw
  0.92 mW.
* The hand-off views are new at both levels, and ``make handoff-compare``
  against release 1.3's hand-off lists every partition view as changed
  (``runs/release_1_4.rst``).

Release 1.3
-----------

Release 1.3 lowers the block's power at the workload from 66.53 to 52.74 mW
and the partition's own from 10.28 to 8.13 mW, with clock gates in front of
registers that took their clock in every cycle (``runs/power_1_3.rst``).
Every output of the top and of each partition is the same as in release 1.1
in every cycle of the bench's runs, so the interface does not change. Both
levels are new layouts in the same outlines and floorplan.

For the integrator:

* Every hand-off view is new, and ``make handoff-compare`` against the 1.2
  hand-off lists all fifteen partition views as changed. The abstract keeps
  the outline and every pin's side and layer, but 174 of the partition's 182
  pins moved along its edges, by up to 142.8 um, and all 104 of the top's
  ``m_frame`` pins moved with them, by up to 50.4 um (Pin map). An earlier
  form of these notes gave 3.3 um, which was wrong. Release 1.4 holds every
  pin where release 1.3 placed it.
* The partition's clock insertion, midway between early and late at its
  registers, is 2.061 ns at the slow corner, 1.288 ns typical and 0.864 ns
  fast (1.2: 2.004, 1.254 and 0.839 ns). Its timing views carry it, and the
  top balances its own sinks to them.
* The partition draws 8.13 mW at the workload (typical corner), of which
  2.67 mW is in its clock network and 1.31 mW in its frame buffers. The four
  queue SRAMs and the top's own logic draw 20.23 mW.
* The constraints are now plain SDC, one file for each level, mode and
  corner (``holbaek_carrier_func_slow_1p08V_125C.sdc`` and so on). Each port
  budget names its reference register clock pin, which sign-off's session
  found nearest the mean clock arrival at that corner. Read the file of the
  corner that is timed, with propagated clocks and recovery and removal
  checks turned on. They were timed in OpenSTA from the hand-off folder alone
  against sign-off (``make handoff-timing``), with the open flow's copy of
  the cell library that sign-off reads; the kit's own copy moves the worst
  slack by up to 0.11 ns.
* The partition's chains hold 2,293 and 2,292 flops, three more than in
  1.2 (the read flags behind the new read-capture gates), and the top's
  3,060 each. The table under Scan gives the first pass's counts.

Release 1.2
-----------

Release 1.2 changes no layout, netlist or timing view. It corrects the top's
shift-mode constraint on ``rst_n`` and the reorder bound D of the interface.

While shifting, ``test_mode`` passes ``rst_n`` around the reset synchronizer
to every flop of both levels. The top's shift constraints of 1.0 and 1.1
bounded that path with ``set_max_delay 10.0 -ignore_clock_latency`` and no
hold check. The partition's timing view, like any clock-relative model,
carries the partition's clock insertion inside its ``rst_n`` recovery and
removal arcs, so with the clock latency ignored the model read the reset
group's recovery 1.817 ns optimistic at the slow corner (1.141 ns typical)
against flat timing, and neither view timed removal. In 1.2 the top times
``rst_n`` in the ``shift`` mode as the tester drives it, at the scan pins'
strobe with their 10 ns budget, which is also the budget of the partition's
own ``rst_n`` port. Recovery and removal are then clocked checks at every
flop, and the model agrees with flat timing on them.

For the integrator:

* The partition's abstract, timing views, netlist, GDS, SPEF and SDC are
  those of 1.0 and 1.1. No arc of the Liberty views changed, and
  ``make handoff-compare`` holds all eleven partition views against the 1.1
  hand-off, dates aside.
* The top's netlist, SPEF and GDS are those of 1.1. Its ``shift`` SDC is new
  (``rst_n`` budget), and its ``func`` SDC is unchanged.
* A chip that times the partition's view must constrain ``rst_n`` against the
  clock, as the top does, in both modes. A ``set_max_delay`` with
  ``-ignore_clock_latency`` onto the partition's ``rst_n`` reads the view
  optimistic by the partition's insertion (1.9 to 2.1 ns at the slow corner).
* D is 15 cycles, not 14 (*Holbaek-SCH interface*, Reorder window), and the
  receiver's reorder buffer grows by one cycle's delivery. The bound also
  holds J, the wait for packets that join the packet's frame before the early
  close holds its carrier, and the buffer must cover it too. J reaches about
  442 cycles at rate 8/9 in short frames and 1,816 at rate 9/10 in normal
  frames.

Release 1.1
-----------

Release 1.1 changes the top's finish-time unit (``sch_finish``) and nothing
else. In 1.0 a rebuild job that landed while the same carrier's overhead
charge was still in the multiplier set a negative finish time to zero, and
the carrier's F then read up to one byte's cost high until it drained. The
partition's credit latency and least frame size kept that out of the block's
reach. Release 1.1 keeps the deficit in those cycles, so the top no longer
needs either partition behaviour (*Holbaek-SCH interface*, Carrier choice).
The change is a functional ECO on the routed 1.0 top: the patched RTL's new
logic was placed and routed around the released cells, none of which moved
or changed size, and ports, pins, outline, partitions and clock tree are
those of 1.0.

For the integrator:

* The partition is unchanged. Its abstract, timing views, netlist, GDS, SPEF
  and SDC are those of 1.0, and ``make handoff-compare`` holds them against
  a 1.0 hand-off, dates aside.
* The top's netlist, SPEF, and assembled GDS are new and replace 1.0's. Its
  SDC, pin map and port budgets are unchanged.
* The flat clock arrival table came from the 1.1 layout.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 40 20

   * - View
     - Level
     - Content
     - State
   * - abstract LEF
     - partition
     - 2,477.76 x 529.2 um, signal pins on Metal3 on the west and east edges,
       one obstruction over the whole partition on each of Metal1 to Metal5
       and TopMetal1, and the vertical TopMetal1 straps as ``VDD`` and ``VSS``
       pins
     - ``holbaek_carrier.lef``, written with the final layout
   * - Liberty timing model
     - partition
     - one file per corner (slow, typical, fast), with the clock insertion
       from the clock port to the registers in every arc
     - ``holbaek_carrier_<corner>.lib``, each in a session of its own
   * - port budgets
     - partition
     - constraints that hold the partition to the budgets below, in both
       modes
     - the partition's SDC of each mode, and its sign-off configuration
   * - assembled GDS
     - top
     - the top with the four partitions and all 16 SRAMs merged
     - ``holbaek_sch.gds``, merged from the partition's GDS and the kit's cells and SRAMs
   * - netlists
     - both
     - synthesized and routed, with scan stitched in the routed one
     - ``<level>.v`` from the final layout; the synthesized netlist stays in the build folder
   * - SPEF
     - both
     - extracted parasitics per level and corner: typical at the rules'
       nominal values, slow at 1.12 times their capacitance (max RC), fast at
       0.88 times (min RC)
     - ``<level>_<corner>.spef``, from the final stage's extraction
   * - SDC
     - both
     - one file per mode, ``func`` and ``shift``
     - ``<level>_func.sdc`` and ``<level>_shift.sdc``
   * - flat clock arrival table
     - both
     - the clock arrival at each of the 4 partition clock ports and the 24
       SRAM clock pins, at the slow and the fast corner, with the port spread
       and the skew over all sinks
     - ``clock_arrival.csv``, written by ``make checks-clock`` on the layout
       that is handed off

The partition's Liberty model is written one corner at a time, from
constraints that put no driving cell on the clock port, so that the port's
drive is not counted into the insertion a second time. Each corner's view
carries the partition's own clock tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of its ``clk`` pin. At a port slew of 0.05 ns
they give (``make view-insertion``, ``release_1_0`` run):

======================  ==========  ==========
Corner                  Earliest    Latest
======================  ==========  ==========
slow (1.08 V, 125 C)    1.904 ns    2.063 ns
typical (1.2 V, 25 C)   1.197 ns    1.302 ns
fast (1.32 V, -40 C)    0.800 ns    0.881 ns
======================  ==========  ==========

The abstract is not checked against the layout on its own. The top's
sign-off DRC and LVS run on the assembled GDS, in which each copy is the
partition's own layout, so a pin or an obstruction of the abstract that
disagreed with the layout would show there as a short, an open or a spacing
error.

The flat clock arrival table is written by ``scripts/clock_arrival.py``, which
``make signoff`` runs on the flat timing of both levels with extracted
parasitics. The sign-off command counts skew over one level's own registers
only, so this table is where skew across the hierarchy and the spread of the
partition clock ports are measured. A sink with no arrival fails the table.

Pin map
-------

The block's pins, as placed in the release run's layout. Positions are in um
from the die's south-west corner (3,407.76 x 2,270.44 um), along the edge.

=====  ==========================  ======  =====  ==========================
Edge   Pins                        Layer   Count  Position
=====  ==========================  ======  =====  ==========================
west   ``s_axis_*``                Metal3  45     y = 802.6 to 1,501.1
west   ``m_status_*``              Metal3  11     y = 627.9 to 786.7
east   ``m_frame0_*``              Metal3  26     y = 1,952.6 to 2,074.4
east   ``m_frame1_*``              Metal3  26     y = 1,393.1 to 1,514.9
east   ``m_frame2_*``              Metal3  26     y = 833.7 to 955.5
east   ``m_frame3_*``              Metal3  26     y = 274.3 to 396.1
south  ``clk``                     Metal2  1      x = 1,703.5, the middle
south  ``rst_n``, ``test_mode``,   Metal2  3      x = 466.1 to 498.7
       ``scan_en``
south  ``scan_in[9:0]``,           Metal2  20     x = 514.6 to 823.7
       ``scan_out[9:0]``
=====  ==========================  ======  =====  ==========================

Each ``m_frameC_*`` group lies in line with partition C, whose outline spans
y = 1,731.24 to 2,260.44 (carrier 0), 1,171.8 to 1,701.0, 612.36 to 1,141.56
and 52.92 to 582.12 um (carrier 3). The supply pins are the top's horizontal
TopMetal2 straps over the whole die.

Placing the partitions
----------------------

The four copies share one netlist and one layout, and all are placed in R0.
None is mirrored, so every copy has its feeds on its west edge and its frame
stream on its east edge. They stack north to south along the east side of
the die, ``u_carrier0`` northmost, with plain 30 um channels between them. The
frame stream of ``u_carrierC`` leaves the die on ``m_frameC_*`` pins in line
with it, through port buffers in the east strip.

The partition's abstract carries no antenna data. The top therefore places an
antenna diode (sg13g2_antennanp) beside each partition input and beside each
gate that a partition output drives. The top routes over the partitions on
TopMetal2 for its supply straps only, and its signals run in the channels, the
strips and its own region.

Clock
-----

``clk`` enters at the centre of the south edge. A root buffer beside the pin
drives the top's trunk west in the south strip and north in the spine channel
beside the partitions' west edges. The top balances each partition port's
arrival plus the partition's insertion, taken from its Liberty model, against
its own flops and SRAMs. The insertion and skew budgets are given in
*Holbaek-SCH plan*, Clocking.

The same pin carries the 25 MHz scan shift clock in the ``shift`` mode. The
block has no clock mux, so the chip's clock control selects between the
functional clock and the tester's shift clock, and must do so without a
glitch. The block never sees both clocks at once and has no crossing between
them.

Scan
----

The block has ten scan chains, with their ``scan_in`` and ``scan_out`` pins on
the south edge. The chains are stitched after placement, and the RTL ties the
scan outputs low until then. No chain crosses a partition boundary, since each
partition stitches its own two chains between its west-edge scan pins, and the
top routes them to the south pins.

=====  ==========================  ================  ======
Chain  Pins                        Flops             Length
=====  ==========================  ================  ======
0, 1   ``scan_in[1:0]``,           the top's own     3,058
       ``scan_out[1:0]``
2, 3   ``scan_in[3:2]``,           ``u_carrier0``    2,291
       ``scan_out[3:2]``
4, 5   ``scan_in[5:4]``,           ``u_carrier1``    2,291
       ``scan_out[5:4]``
6, 7   ``scan_in[7:6]``,           ``u_carrier2``    2,291
       ``scan_out[7:6]``
8, 9   ``scan_in[9:8]``,           ``u_carrier3``    2,291
       ``scan_out[9:8]``
=====  ==========================  ================  ======

Every flop is on a chain but the two of the reset synchronizer. The clock
gates take ``scan_en`` as their test enable, so every gated register shifts.
The lengths are those of the ``first_pass`` run, where the scan shift
simulation flushed every chain.

Reset
-----

``rst_n`` is asynchronous and active low, and the chip may assert it at any
time. The block clears every flop at once and releases through a two-flop
synchronizer in the top, whose output resets the four partitions too. The
logic leaves reset on the second rising edge of ``clk`` after ``rst_n`` rises,
so the clock must run for the release. SRAM contents are not cleared and are
never read before they are written.

While in reset, ``s_axis_tready``, ``m_status_tvalid`` and every
``m_frameC_tvalid`` are low. A frame that is being sent when reset asserts is
dropped without its last beat, so a modulator front end must be reset with
the block or discard a frame whose ``tvalid`` falls before ``tlast``. In test
mode the synchronizer is bypassed and the tester drives reset directly.

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``. Each partition's supply
pins are its vertical TopMetal1 straps, and the SRAMs' ``VDDARRAY!`` joins
``VDD`` inside the block. The top's horizontal TopMetal2 straps run over the
whole die and tie down to the partitions' TopMetal1 pins at every crossing.
The top's TopMetal2 straps are the block's supply pins, and the chip's grid
connects to them.

The 3% static drop limit per rail runs from the block's TopMetal2 pins to the
cells, split between the top and the partitions as *Holbaek-SCH plan*, Power
grid and IR drop gives. Any drop upstream of the block's pins, in the chip's
grid, pads and package, is outside that limit.

Port budgets
------------

Each budget is the delay outside a level, against the mean clock arrival at
the registers on that port's paths. Every port ends at a flop, with no logic
between, except a tready input, which drives the advance of its own output
stage in the cycle of the transfer.

Top
~~~

These budgets are the specification's limits, in the ``func`` mode. Every
port is driven by an sg13g2_buf_4 and loaded with 10 fF.

=====================================  =====  =============  ===========
Ports                                  Edge   Delay          Time inside
=====================================  =====  =============  ===========
``s_axis_*`` inputs                    west   3.0 ns         4.22 ns
``m_status_tready``                    west   3.0 ns         4.22 ns
``s_axis_tready``, ``m_status_*``      west   3.0 ns         4.22 ns
outputs
``m_frameC_*`` outputs                 east   3.35 ns        3.87 ns
``m_frameC_tready``                    east   3.7 ns         3.52 ns
``scan_in``, ``scan_out`` (``shift``)  south  10 ns (25%)    29.78 ns
``rst_n`` (``shift``)                  south  10 ns (25%)    29.78 ns
=====================================  =====  =============  ===========

The time inside is the period less the delay and the 0.22 ns setup
uncertainty. For ``m_frameC_tready`` it is 7.44 - 3.7 - 0.22 = 3.52 ns, and
it must cover the east strip's input buffer, the wire into the partition and
the select of the output register and read pointer.

Partition
~~~~~~~~~

The table gives the budgets of the partition's constraints by port group.
The time inside is the 7.44 ns period less the budget and the 0.22 ns setup
uncertainty. In the ``shift`` mode every port gets 10 ns of the 40 ns period,
which leaves 29.78 ns inside. ``scan_en`` and ``test_mode`` are held by case
analysis in each mode and have no budget.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 12 10 24

   * - Ports
     - Dir
     - Budget (``func``)
     - Time inside
     - ``shift``
     - Flat slack, ns (setup slow, hold fast)
   * - ``q_valid``, ``q_data``, ``q_nbytes``, ``q_sop``, ``q_eop``,
       ``q_tag``
     - in
     - 4.0 ns
     - 3.22 ns
     - 10 ns
     - +3.183, +0.318
   * - ``modcod_valid``, ``modcod_value``, ``cfg_rd_valid``,
       ``cfg_rd_addr``, ``close_ready``
     - in
     - 4.0 ns
     - 3.22 ns
     - 10 ns
     - +2.052, +0.241
   * - ``rst_n``
     - in
     - 3.0 ns
     - 4.22 ns
     - 10 ns
     - +0.877, +0.858
   * - ``credit``, ``credit_setting``, ``overhead_valid``,
       ``overhead_bytes``, ``overhead_setting``, ``setting_switch``,
       ``switch_old_bytes``
     - out
     - 4.0 ns
     - 3.22 ns
     - 10 ns
     - +0.466, +0.316
   * - ``q_stall``
     - out
     - 3.5 ns
     - 3.72 ns
     - 10 ns
     - +1.866, +0.529
   * - ``close_request``, ``cfg_rd_ack``, ``cfg_rd_data``
     - out
     - 3.0 ns
     - 4.22 ns
     - 10 ns
     - +1.917, +0.297
   * - ``scan_in``
     - in
     - 3.0 ns
     - 4.22 ns
     - 10 ns
     - +3.118, +0.146
   * - ``scan_out``
     - out
     - 3.0 ns
     - 4.22 ns
     - 10 ns
     - +2.716, +0.274
   * - ``m_frame_tdata``, ``m_frame_tkeep``, ``m_frame_tuser``,
       ``m_frame_tlast``, ``m_frame_tvalid``
     - out
     - 3.55 ns
     - 3.67 ns
     - 10 ns
     - +2.030, +0.303
   * - ``m_frame_tready``
     - in
     - 3.9 ns
     - 3.32 ns
     - 10 ns
     - +1.352, +0.115

The flat slack is the worst over the four copies on the ECO top in the
release run (``make boundary-timing``, ``release_1_2``), setup at the slow
corner and hold at the fast one, both in the ``func`` mode. In the ``shift``
mode ``rst_n`` has +23.340 ns of setup at the slow corner and +0.811 ns of
hold at the fast one.

On the loop outputs the top takes 4.0 ns, for up to 1.5 mm of wire to the
selector and the last charge select and add of the finish-time loop, and the
partition keeps 3.22 ns for flops that sit at its west edge. The queue inputs
split the period the same way, with 4.0 ns for the capture flops under the
queue bank and their buffered wire, and 3.22 ns for the partition's input
register at its west edge. The specification lets us rebudget the partition's
ports from flat timing. These values have stood since the partition's
constraints were first written, because the ``freeze`` run's flat timing met
every path across the boundary, by 0.148 ns in setup at the slow corner and
0.103 ns in hold at the fast one.

On the east ports each budget is the top's plus 0.2 ns for the east strip's
port buffer and wire. The minimum delay is zero on every partition port, and
hold across the boundary is met flat.

What the chip must provide
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Requirement
   * - functional clock
     - 134.4 MHz on ``clk``, a quarter of the 537.6 MS/s DAC clock that the
       modulator back ends share. The modulator front ends take the frame
       streams on this clock or its phase at the block's boundary.
   * - shift clock
     - 25 MHz from the tester, on the same ``clk`` pin through the chip's
       clock control, never together with the functional clock.
   * - mode pins
     - ``scan_en`` = 0 and ``test_mode`` = 0 in functional operation, both 1
       while shifting.
   * - reset
     - ``rst_n``, asynchronous and active low, with ``clk`` running for the
       release. While shifting, the tester drives ``rst_n`` at the scan pins'
       strobe, within the 10 ns budget of the ``shift`` mode.
   * - SRAM BIST
     - Nothing. The BIST inputs of all 16 SRAMs are held inactive inside the
       block, so the chip has no memory BIST access to them.
   * - modulators
     - One front end per carrier on ``m_frameC_*``, at most 2 bytes per cycle,
       with ``m_frameC_tready`` inside the east budget.
   * - configuration
     - Configuration packets on the ingress stream and a reader of the status
       stream (*Holbaek-SCH interface*, Configuration).
   * - supply
     - ``VDD`` at 1.2 V and ``VSS`` on the top's horizontal TopMetal2 straps,
       fed along their whole length. The block takes 3% of the chip's static
       drop budget from those straps to the cells (1.0% in a partition and
       2.0% in the top). Its measured drop assumes the straps are held at
       the supply everywhere, so the chip's grid and pads must deliver that
       at the straps.

Release figures
---------------

These come from the release runs, with both levels flat and their extracted
parasitics. The clock figures are those of release 2.1's two grades
(``waits_2_1``, the tops laid out from the RTL of 5d1d991), the layouts that
their hand-offs carry. The boundary table is release 1.2's, on the ECO top.

Clock arrival
~~~~~~~~~~~~~

The full table of arrivals at the four partition clock ports and the 24 SRAM
clock pins, earliest, latest and midway at each corner, is
``clock_arrival.csv`` in each grade's hand-off (``scripts/clock_arrival.py``).
Its midway figures, in ns from the clock pin:

===========================================  ============  ============  ============  ============
Figure                                       153.6 slow    153.6 fast    134.4 slow    134.4 fast
===========================================  ============  ============  ============  ============
partition clock ports                        0.916 to      0.395 to      0.913 to      0.394 to
                                             0.917         0.396         0.915         0.396
port spread                                  0.002         0.002         0.002         0.002
queue bank clock pins                        2.990 to      1.271 to      3.009 to      1.270 to
                                             3.106         1.337         3.101         1.299
partition SRAM clock pins                    2.917 to      1.195 to      2.862 to      1.171 to
                                             2.998         1.229         2.893         1.190
insertion, pin to the latest sink            3.403         1.468         3.390         1.475
skew over all sinks                          0.302         0.184         0.368         0.216
===========================================  ============  ============  ============  ============

The queue banks' read data flops are clocked 0.15 ns after their bank in
both grades, as release 2.0 planned, so the latest sinks are those flops.

Partition model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make boundary-timing`` times the boundary paths of every copy of the ECO
top twice, once with the Liberty model and once flat, in both modes and at
the slow, typical and fast corners, and gives the worst slack of each port
group. It fails when the model reads more than 30 ps more slack than flat
timing, or when one view times a check that the other does not. The table
is the ``func`` mode, setup at the slow corner and hold at the fast one.
Slack is in ns, and the difference is the model's less flat timing.

========  ====  ===========  ===========  ===========  ===========  ===========  ===========
Group     Dir   Setup model  Setup flat   Setup diff   Hold model   Hold flat    Hold diff
========  ====  ===========  ===========  ===========  ===========  ===========  ===========
queue     in    3.183        3.183        0.000        0.318        0.318        -0.000
control   in    1.902        2.052        -0.150       0.241        0.241        -0.000
reset     in    0.877        0.877        0.000        0.858        0.858        0.000
loop      out   0.466        0.466        0.000        0.315        0.316        -0.001
stall     out   1.865        1.866        -0.001       0.529        0.529        -0.001
reply     out   1.902        1.917        -0.014       0.296        0.297        -0.000
frame     out   2.029        2.030        -0.001       0.303        0.303        0.000
frame     in    1.352        1.352        0.000        0.115        0.115        -0.000
scan      in    3.118        3.118        0.000        0.146        0.146        0.000
scan      out   2.715        2.716        -0.001       0.274        0.274        -0.001
========  ====  ===========  ===========  ===========  ===========  ===========  ===========

Every row of both modes at every corner agrees within 1 ps, with one
exception, pessimistic in the model. The control and reply rows hold the loop
from ``close_request`` out of a copy and back into its ``close_ready``, and
flat timing gives that loop common clock credit down to the copy's own tree,
where the model can give it only down to the ``clk`` pin. The model reads it
0.150 ns short at the slow corner and 0.098 ns at the typical one (up to
0.048 ns on the reply row of one copy). In the ``shift`` mode the reset group
reads +23.341 ns of setup in the model and +23.340 ns flat at the slow corner,
and +0.811 ns of hold in both at the fast one.

Under 1.1's shift constraints the same comparison fails on the ECO top: the
reset group's setup reads 5.841 ns in the model and 4.023 ns flat (1.817 ns
optimistic), and its hold is untimed in both views. The frame and scan rows,
which run to or from the top's ports, count their budgets in both views from
the register that the model session finds nearest the mean clock arrival,
so the 0.051 ns that the partitions' registers move the mean flat stays out
of the rows.

Parasitics
----------

The final stage of each level extracts its routed layout with OpenROAD on the
kit's rules, which hold one RC corner, and writes the slow and fast corners
with the capacitance scaled as sign-off reads them. The top's SPEF holds the
top's wiring only, with each partition as a macro. A flat analysis reads the
partition's SPEF for each of the four copies, as ``make flat-timing`` does.

153.6 MHz grade
---------------

Release 2.0 is the block for a 6.51 ns clock, a quarter of a 614.4 MS/s DAC
clock. It drops into the place of release 1.4: the outline, every pin and
supply strap, the function and every cycle figure are the same, and only
the figures in time below differ. ``ID`` reads 0x48420101, whose second
byte (0x01) marks the grade (*Holbaek-SCH interface*, Top registers). The
hand-off holds the same views, written at 6.51 ns.

==========================================  ==========  ==========  ==========
Figure                                      1.4         2.0         Unit
==========================================  ==========  ==========  ==========
clock period                                7.44        6.51        ns
time inside, west ports (3.0 ns outside)    4.22        3.29        ns
time inside, ``m_frameC_*`` outputs         3.87        2.94        ns
time inside, ``m_frameC_tready``            3.52        2.59        ns
partition budget, ``credit``,               4.0         4.2         ns
``overhead_*``, ``credit_setting``,
``setting_switch``, ``switch_old_bytes``
partition budget, ``q_stall``               3.5         4.2         ns
other partition budgets                     as 1.4      as 1.4      ns
partition clock ports, slow (flat)          0.92        0.92        ns
insertion to the latest sink, slow          3.27        3.41        ns
skew over all sinks, slow                   0.19        0.31        ns
block power at the workload                 53.66       62.64       mW
partition power, its own run                8.31        9.49        mW
==========================================  ==========  ==========  ==========

The latest sinks of the grade are the queue banks' read data flops, which
are clocked 0.15 ns after their bank by plan. One word per cycle is
4.9 Gb/s at 153.6 MHz.

Known limitations
-----------------

* The block's IR drop was measured with its TopMetal2 straps fed along their
  whole length, as the project has no pad plan. A chip that feeds them from a
  few points adds the straps' own drop, which the chip's analysis must take.
* The SRAMs' BIST ports are tied inactive, so the chip has no memory test
  access to any of the 16 SRAMs.
* The timing views hold the partition's clock tree as arcs of the ``clk`` pin.
  A path that leaves a copy and comes back into the same copy, such as
  ``close_request`` to ``close_ready``, gets common clock credit only down to
  the ``clk`` pin in the model, so the model reads it up to 0.15 ns more
  pessimistic than flat timing.
* Sign-off reads the open flow's copy of the standard-cell Liberty (revision
  0.1.3), and the project times with the kit's own (revision 0.1.4), which is
  about 0.1 to 0.3 ns slower on the block's longest paths. The project's
  figures are the stricter ones.
* The top relies on one partition behaviour in its finish-time loop: a frame
  is credited only from the cycle after its ``overhead_valid`` (*Holbaek-SCH
  interface*, Carrier choice). A partition that credited in the report's own
  cycle would leave a carrier's finish time one credit high until it drained.


Normal-frame derivative
-----------------------

The derivative (release 3.0) takes the same place in a chip at
134.4 MHz, on a larger outline: a die of 4,002.48 x 2,663.56 um with
partitions of 3,172.32 x 627.48 um. It has no hand-off yet, so
these notes cover what differs at the pins.

* ``m_frameC_tuser`` is 6 bits, ``[5]`` = 1 for a normal frame. Note that
  this is the inverse of the TYPE bit of the DVB-S2 PLS code, so a
  modulator that builds the PLS code from it must invert the bit.
* A MODCOD write sets the frame type in bit 5, 0 for short frames. Software
  written for the short-frame releases keeps short frames.
* ``ID`` reads 0x484E0001, with the variant byte 0x4E.
* A normal frame takes about four times as long to send as a short one, so
  a carrier's skew bound covers two of its frames only up to a cost of about
  18 cycles a word. Ingress holds one word per cycle at normal frames on
  the same terms as at short ones, whatever the carriers' frame times
  (*Holbaek-SCH interface*, Normal-frame derivative).
* The clock reaches the four partition ports at 1.05 ns (slow) and 0.46 ns
  (fast) after ``clk``, and the latest sink at 3.57 ns (slow) and 1.54 ns
  (fast), in the layout of ``waits_2_1``.
