Reorder bound D
===============

The interface gave D = 14 cycles, from the choice of a packet's last word to
the first beat of its frame on an idle carrier. A probe of the partition had
found bursts that took 15, and none of them was in the bench. We added a
sweep of such bursts to the bench (commit 2df2340) and ran it on the released
RTL, which 1.2 does not change.

Failing patterns
----------------

The two bursts that the bench now checks, each a burst of back-to-back
packets of one stream into the idle carrier 0, with headers at lanes 0, 7, 7,
0 and 0, 4, 7, 0 of the packer's 64-bit word. With the bench's D set to 14
(``make bench-build``, then the ``back_to_back`` run)::

    ERROR cycle 28379: burst of 2 11 4 4 bytes on carrier 0: first beat offered 15 cycles after the choice of the last word, D is 14
    ERROR cycle 29733: burst of 7 6 4 4 bytes on carrier 0: first beat offered 15 cycles after the choice of the last word, D is 14
    BENCH FAIL: 2 errors

The short sweep failed on the same build with ``burst sweep: the largest delay
is 15 cycles, D is 14``.

Sweep
-----

Bursts go into an idle carrier, one carrier at a time, with the modulator
always ready. A burst shares one frame only while its first words reach the
select stage within 7 cycles, so every packet but the last is at most 6 words
and the last can be any length. The sweep covers every header lane of the
last packet with every last length from 1 to 32 bytes (every ``tkeep``
ending), every lead-in of up to six words, bursts that end 0 to 17 bytes
short of the data field at all ten frame sizes, and random bursts of the same
space with a fixed seed. Times are those of ``make bench`` in the release 1.2
run; the short form runs inside ``back_to_back``. The ModCod reaches the packer only through the frame
size, which matters only at the frame end. The sweep counts the lane and
length pairs that it reached, and fails if one is missing.

==============  =======  ==============================================  =========
Form            Bursts   Delay, cycles (bursts)                          Time
==============  =======  ==============================================  =========
short (CI)      1,108    11 (450), 12 (564), 13 (75), 14 (11), 15 (8)    about 2 s
whole (bench)   25,056   11 (9,854), 12 (11,891), 13 (2,940), 14 (367),  239 s
                         15 (4)
==============  =======  ==============================================  =========

A wider trial outside the bench, every lead-in of up to five words with every
last length (100,000 bursts), also ended at 15. No delay grows with the
length or the count of a burst, so the bound is fixed and the packer is not
at fault.

Cause
-----

In a burst the close handshake is done before the last word lands, and the
packer sets the time. A header at lane 7 leaves 3 bytes of room, so the tag
of a packet of 4 bytes or more takes a second cycle, and the packer runs that
cycle behind the queue for the rest of the burst. A header at lane 4 puts its
segment field across two words, whose patch takes two writes, and patches
take the write port only in cycles without a whole word. The frame closes once
every patch and the last partial word are written. The worst bursts seen have
five such cycles between them, one more than the four that the lone one-word
packet's 14 cycles allow. That limit comes from the sweep, not from a proof.

Fix
---

The interface states D = 15 with the split header's cycle in its derivation,
and the example's T becomes 6,335 cycles (commit 90afd59). The reference
model's reorder wait takes 15 (commit 33a9051). The bench holds 15 as the
bound of every burst and as the sweep's largest delay, and 14 exactly for a
lone one-word packet. The RTL is unchanged.

Not covered
-----------

Lead-ins of six words are swept with one last length each, and the frame-end
bursts with two lead-ins only. The sweep sends about 30,000 packets of a
stream, well inside the receiver check's 16-bit sequence range.
