Reference model
===============

The reference model describes the function of Holbaek-SCH in Python 3.11 with
the standard library only. It was written from the Holbaek-SCH interface
specification, not from the RTL. It takes ingress beats as they appear on
``s_axis_*`` and gives the read replies of ``m_status_*``, the frames of each
carrier as byte strings of Kbch/8, the counters and the finish-time state. The
receiver half of the model turns one carrier's frames back into packets and
checks every header field on the way, so the testbench can use it as its
scoreboard.

Modules
-------

===========================  ==================================================
Module                       Contents
===========================  ==================================================
``model/frames.py``          Kbch by ModCod for short and normal frames, CRC-8,
                             the baseband header, the 5-byte packet header and
                             the packer
``model/receiver.py``        frame checks, packet recovery from one carrier's
                             frames, per-stream order and the reorder window
``model/selector.py``        F and W per carrier, eligibility, the choice,
                             overhead charges and the setting rebuild
``model/taglog.py``          the 128-slot tag log and the table of the last
                             four frames
``model/carrier.py``         the partition: packer, two frame buffers, drain,
                             credits, setting switch, early close, read-back
``model/config.py``          command words, the register map and reply bytes
``model/holbaek_model.py``   the block: ingress rules, drops, sequence tags,
                             configuration decoder and the cycle loop
``model/gen_cases.py``       writes the vectors in ``tests/cases``
===========================  ==================================================

What is exact
-------------

Given the carrier that each packet went to and the cycle in which each frame
closed, the model gives the frame bytes exactly: packet headers, segment
lengths and ``more``, SYNCD, DFL, padding and CRC-8. ``CONFIG_ERRORS``,
``KEEP_ERRORS``, ``DROPPED``, sequence numbers, the top's per-stream counters
and the replies of the configuration registers are exact in any traffic, apart
from the active setting in MODCOD and COST, which follows the switch. Replies
that read F, W or a carrier's registers are exact while the block is idle, and
during traffic only within the timing below. F is held in units of 1/256 cycle,
so a byte at cost k (u8.6 cycles per word) adds exactly k, and the rebuild at a
setting switch follows the specification's formula. The tag log gives the
slots, LOGLOST and the overwritten marks exactly for a given frame sequence.

What is abstracted
------------------

The carrier choice and the early close are modelled at transaction level. The
model steps one cycle at a time, but with a shorter pipeline than the RTL, so
the choice and the frame close points can differ from the RTL. The selector's
rules are those of a release (``model/selector.py``, ``SELECTOR_RULES``): the
1.x rules by default, the rules after release 2.1 with ``grant_rules`` or in
the derivative, and release 2.1's own with ``selector_rules="grant_2_1"``.
A testbench should therefore check each carrier's frames through the receiver
and the order through the reorder window, and not expect the model's choice
for a given packet.

=====================================  =========================================
RTL timing                             Model
=====================================  =========================================
9 edges from ingress to the first      a word can be packed in the cycle after
frame buffer write                     it is accepted
registered eligibility, one cycle      eligibility is evaluated from F of the
behind F                               previous cycle, as the choice is
overhead multiplier pipeline           3 cycles; every charge holds its
                                       carrier meanwhile on the 1.x rules and
                                       release 2.1's, and after 2.1 only the
                                       charge of a granted early close and a
                                       charge reported behind it do
F rebuild at a setting switch          at once, carrier held for 2 cycles
``q_stall`` and the input FIFO         not modelled; the packer takes at most
                                       one word per cycle when a frame buffer
                                       is free
descriptor FIFO                        16 packets per bank
status stream and reply FIFO           replies are collected whole, in order,
                                       without back-pressure
carrier read-back                      answered in the cycle of the command,
                                       including tag-log reads during traffic
``m_frameC_tready``                    a function of the cycle per carrier
=====================================  =========================================

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the following one.

* DFL counts the data field without padding, and a frame closes as soon as
  fewer than 6 bytes are left after a packet ends.
* A continuation that fills a whole data field ends its packet when the next
  frame of that carrier has SYNCD 0. The receiver completes such a packet one
  frame late, or at the end of the frames.
* A configuration beat whose ``tkeep`` is not 1111 counts once in
  ``CONFIG_ERRORS`` and, when it is also a keep error by the ingress rule, once
  in ``KEEP_ERRORS``. Keep errors in dropped packets are counted.
* ``Holbaek(..., normal_frames=True)`` is the normal-frame derivative (release
  3.0). MODCOD writes take the frame type from bit 5, and a write is valid
  when its ModCod has a frame of that type. MODCOD reads give the active type
  in [5] and the pending type in [13], FRAMEB gives the frame's type in [21],
  and ``frame_beats`` puts it in tuser [5]. ``ID`` reads 0x484E0001 and
  ``KEEP_ERRORS`` counts packets. Without it the model has no frame type, and
  bit 5 of a MODCOD write is ignored as in release 2.0.
* The model takes the block's revision (``Holbaek(..., revision=...)``). At
  0x01, the default, it is releases 1.0 to 1.3 and the release 1.4 base:
  ``KEEP_ERRORS`` counts beats. At 0x02 it is the release 1.4 top:
  ``KEEP_ERRORS`` counts a packet once, at its first beat with a keep error,
  so a configuration packet's keep errors then count once in
  ``KEEP_ERRORS`` and once a beat in ``CONFIG_ERRORS``. ``ID`` reads
  0x484200 followed by the revision byte.
* A MODCOD write with an invalid ModCod leaves the pending setting and the
  staged cost as they were. After a switch, MODCOD reads keep the last pending
  ModCod in [12:8] with [15] clear.
* ``MASK``, ``SEQ`` and ``PKTS`` exist for streams below ``NUM_STREAMS`` only;
  the addresses above reply with first byte ``{11, address[13:8]}``.
* Every address in the carrier window (0x1000 to 0x1FFF) is forwarded and
  replies with first byte ``{10, address[13:8]}``; addresses there that hold no
  carrier register read 0. A write there counts in ``CONFIG_ERRORS``.
* The frame byte of a log entry is the number of the frame that the tag is
  packed in, and FRAMEA [7:0] holds the slot number (0 to 127).
* F also saturates at its top value (2^28 - 1), which W of 16 bits cannot
  reach at any cost below 0x1000.
* Log slots that were not written since reset have no defined value, and the
  model refuses to form a reply for them.

Running it
----------

The tests run with pytest from the repository root::

    python3 -m pytest tests/test_model.py tests/test_model_normal.py

A run of the block model queues beats with ``Holbaek.send`` (``None`` stands
for a cycle with ``s_axis_tvalid`` low) and steps with ``Holbaek.run`` until
every frame has left. The frames of carrier c are then in ``frames(c)``, the
replies in ``replies`` and the accepted packets in ``accepted``.

The vectors are written, or compared with the files in ``tests/cases``, by::

    python3 model/gen_cases.py
    python3 model/gen_cases.py --check

``--check`` exits with 1 when a file is missing or differs, and
``test_cases_are_current`` fails in the same case. ``--num-streams`` regenerates
the vectors for another ``NUM_STREAMS``, since the STREAMS reply and the
unmapped MASK address depend on it.

Vectors
-------

=========================  ===========================================  =======
File                       Line                                         Lines
=========================  ===========================================  =======
``crc8.hex``               9 header bytes, then the CRC-8 (20 digits)   32
``config_commands.hex``    one 32-bit command word (8 digits)           54
``config_replies.hex``     one reply byte (2 digits), in reply order    204
=========================  ===========================================  =======

The CRC headers hold the full DFL of every valid ModCod, the two frames of
the worked example, early-closed frames down to a DFL of 8 bits, and SYNCD
values of 0, 0xFFFF and inside the field. The commands form one configuration
packet (``tuser[5]`` = 1, ``tkeep`` = 1111 on every beat, ``tlast`` on the
last) sent right after reset with no data traffic, so no setting switch takes
place and every MODCOD written stays pending. They read ID and STREAMS, write
and read COST, MODCOD, SKEW and MASK for several carriers and streams, and
include two invalid ModCods, a reserved operation, a no-operation, writes to
three read-only registers and one unmapped address, reads of three unmapped
addresses and three carrier registers, and end with a read of
``CONFIG_ERRORS`` (7). Every reply is 6 bytes with ``tlast`` on the sixth.

Results
-------

The suite holds 80 tests and runs in about three seconds.

=============================================  ======  ==========================
Tests                                          Result  Note
=============================================  ======  ==========================
worked example, round trip at all 24 ModCods   pass
CRC-8 by hand, by division and the vectors     pass
receiver field checks on valid and corrupted   pass    24 corrupted inputs
frames and beats, reorder wait checks
selector, tag log, configuration, ingress      pass
block runs: random traffic, ModCod switches    pass
under load, setting guards, reset in traffic,
early close
reorder wait against the time bound,           pass
worked example, long packet on a slow carrier
64-packet window with two frame times of skew  miss    kept as an expected
                                                       failure
=============================================  ======  ==========================

Every test was seen to fail at least once, against a copy of the model or of
the vectors with one deliberate fault (73 faults in all, each caught by at
least one test). ``gen_cases.py --check`` was seen to fail on a changed and on
a missing vector file.

The normal-frame tests (``tests/test_model_normal.py``, 59 tests, about four
seconds) hold the normal-frame table, the valid settings of each type, a round
trip through packer and receiver at all 28 ModCods, the last beat of the odd
frames (2,001 and 6,051 bytes), packets continued across a change of type in
both directions, MODCOD read-back of [5] and [13], invalid writes, ``ID``,
FRAMEB [21], ``LOGLOST`` after a 9/10 frame of 1,210 tags, a type switch
under traffic and carriers of both types at once. The early close of a frame
that holds one 1-byte packet reports 7,268 bytes of overhead at rate 9/10 and
4,830 at rate 3/5, and with the output stalled W reads 7,274 and 4,836 bytes
and F that many bytes at the cost. All pass. Each was seen to fail against a
copy of the model with one of ten deliberate faults (a Kbch value, the type
not taken at a switch, the FRAMEB and MODCOD bit positions, the type bit taken
without the derivative, the ID, a 12-bit overhead, the last beat's tkeep and
the receiver's tuser check).

The 64-packet window miss is a weakness of an earlier claim of the
specification, seen in the model and kept as a test. The specification now
gives the window in time (*Holbaek-SCH interface*, Reorder window), and the
receiver checks every packet's wait against that bound. One stream masked to all four carriers sends 1,500 one-byte packets.
The carriers run ModCods 1, 4, 7 and 10 with drains of 1, 1/2, 1/3 and 1/4 beat
per cycle, costs matched to them, and skew bounds of two frame times. When the
fastest carrier is held by an overhead charge or an early close, packets go to
a carrier whose F is up to the skew bound later, and packet 1196 reaches the
receiver before packet 982. The window holds in the same run with skew bounds
of 64 cycles, while two frame times of these carriers are 384 to 7,120 cycles
and a shorter bound throttles its carrier. Since the holds and the skew rule
are the specification's, the RTL is expected to behave alike. Arrival is taken
as the cycle of the beat that carries a packet's last byte.
