Pins held from release 1.3
==========================

From release 1.4 on, both levels take every pin from a committed pin table
instead of placing their pins anew. Up to release 1.3 the partition's pin
placer ran again on every netlist, and the top's ``m_frame`` pins, which line
up with the partition's, moved with it. A chip that routes to the block's
pins can't follow such moves. The tables ``flow/pins/holbaek_carrier.csv``
and ``flow/pins/holbaek_sch.csv`` are written by ``scripts/pin_table.py``
from release 1.3's final layouts (``make pin-tables``), and each level's
floorplan places its pins from its table when the release's settings name
it (``pin_table``). This record covers the tables, the floorplan stage with
and without them, and sign-off's frozen check against a pins-only start
layout.

Every run below was made on the work tree of d42e19d with this change, from
release 1.3's synthesis netlists and final layouts, in the build folder
``/var/cache/holbaek/work/pins``. No release 1.4 layout existed yet.

Tables
------

A table has one row per pin shape, with the shape's corners on the die in
database units (1,000 a micron), its layer, and the pin's direction, use,
status, placement point and orientation. Its header names the generator,
the source, the design, the units and the die. Written back as DEF, both
tables give PINS sections identical to those of release 1.3's final DEFs,
and ``make check-pin-tables`` confirms that the committed tables are what
the generator writes today.

=====================  ====================  ====================
Figure                 Partition             Top
=====================  ====================  ====================
die, um                2,477.76 x 529.2      3,407.76 x 2,270.44
pins                   182                   186
shapes                 235                   260
west edge              153 on Metal3,        56 on Metal3
                       ``clk`` on Metal5
east edge              26 on Metal3          104 on Metal3
south edge                                   24 on Metal2
supply pins            VDD 27 and VSS 28     VDD 38 and VSS 38
                       TopMetal1 straps      TopMetal2 straps
status in release 1.3  PLACED, ``clk``       FIXED
                       FIXED
=====================  ====================  ====================

The tables hold every pin of the 1.3 DEFs, the supply pins included. The
floorplan places the signal pins only, because the netlist has no supply
terminals before the power grid stage, which draws VDD and VSS from its own
straps. Each signal pin keeps its 1.3 status. The partition's pins stay
PLACED, which is safe because no stage after the floorplan places pins.

Floorplan stage
---------------

With ``pin_table`` unset, both floorplan scripts run as before. We ran the
floorplan stage of both levels on release 1.3's netlists with release 1.3's
settings, and on release 1.0's netlists with release 1.0's, and every
``floorplan.odb`` came out byte for byte equal to the one of that release's
own build. Each stage took under a second.

With ``pin_table`` set, in a scratch settings file that sources release
1.3's and names the table, the partition skips its pin constraints and the
pin placer, and the top skips its computed pins. On release 1.3's netlists
the held floorplans, written as DEF, equal release 1.3's own floorplan DEFs
line for line::

    held pins: 180 pins placed from flow/pins/holbaek_carrier.csv
    held pins: 184 pins placed from flow/pins/holbaek_sch.csv

A table without ``scan_en``, and a table with a pin that the netlist lacks,
stop the stage and leave no checkpoint::

    Error: floorplan.tcl, 227 held pins: 1 terminals of the netlist are missing from .../carrier_missing.csv: scan_en
    Error: floorplan.tcl, 307 held pins: 1 pins of .../top_extra.csv are not in the netlist: spare_out

The stage also stops when the die differs from the table's, because a pin
held on a die of another size would leave the edge. That case ran only on
the small case of ``tests/test_pin_table.py``.

Sign-off's frozen check
-----------------------

``make pins-start`` writes ``pins/holbaek_carrier.def`` and
``pins/holbaek_sch.def`` under the build folder from the tables alone, so
the check needs no release 1.3 layout. Sign-off read a DEF with only a
header, the die and the pins, but then stopped with ``start.v holds no cell
in holbaek_carrier``. A single unplaced cell is enough, so every pins-only
DEF holds one fill cell (``sg13g2_fill_1``), and the check's figures count no
removed cell with it.

We ran ``signoff run CONFIG --only frozen`` with copies of the 1.3
configurations whose build folder is release 1.3's and whose ``[frozen]``
table has the pins-only DEF as its start and keeps ``pins`` and
``pin_order``. Both levels pass. With ``m_frame_tvalid`` of the partition
and ``m_frame0_tvalid`` of the top moved one track (0.42 um) north in a copy
of the start, both fail::

    PASS  frozen       2 of 2 items passed, 10 s
    PASS  frozen       2 of 2 items passed, 20 s
    FAIL  frozen       1 of 2 items passed, 12 s
            fail pins: 1 changes: m_frame_tvalid (was Metal3 2477.04 222.5 2477.76 222.7, is Metal3 2477.04 222.08 2477.76 222.28)
    FAIL  frozen       1 of 2 items passed, 20 s
            fail pins: 1 changes: m_frame0_tvalid (was Metal3 3406.76 1953.71 3407.76 1953.97, is Metal3 3406.76 1953.29 3407.76 1953.55)

A start without ``test_mode`` failed both items, ``pins`` and
``pin_order``. A start with one of the partition's VDD straps 0.42 um
shorter still passed, because the check passes over supply pins.

Supply pins
-----------

``make check-held-pins`` compares every pin of both levels' final DEFs with
the tables, supply pins included, and fails on any difference of die, pin,
status or shape. On release 1.3's final DEFs it finds none. On the
shortened strap and on the moved top pin it fails::

    FAIL VDD port 0 has TopMetal1 ( 2408300 3560 ) ( 2411300 525220 ) in place of TopMetal1 ( 2408300 3560 ) ( 2411300 525640 )
    FAIL m_frame0_tvalid port 0 has Metal3 ( 3406760 1953710 ) ( 3407760 1953970 ) in place of Metal3 ( 3406760 1953290 ) ( 3407760 1953550 )

``tests/test_pin_table.py`` runs the table, the DEF writer, the comparison
and the floorplan hook on a small case of seven pins, one of them with two
ports. A missing pin, an extra pin and another die each fail there.

Not run
-------

- No release 1.4 netlist was put through the floorplan, and no stage after
  the floorplan ran with held pins. The partition's outline follows from its
  cell area, so a 1.4 netlist whose area gives another row length stops the
  floorplan on the die check until the outline is held as well.
- The supply pins are held only by the power grid's settings. Sign-off's
  frozen check does not look at them, and ``make check-held-pins`` does only
  where it is run.
- A pin table only holds what release 1.3 has. A new port needs a new table,
  and with it a new interface.
