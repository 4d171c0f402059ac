Top clock gates held their registers in shift
==============================================

The scan shift simulation of the top failed on every top-owned chain, while the
partitions' chains passed. Synthesis ties the test enable of every clock gate
that it infers low, and the partition's scan swap moves each gate's test
enable to ``scan_en``, but the top's did not. With ``scan_en`` high the
gates then held the clock of any register whose functional enable was low,
so those registers shifted nothing.

The top's scan swap now takes every gate's test enable to ``scan_en`` and
removes the ties left idle (ee272b6). Its report::

    scan flops 6116
    clock gates 140
    clock gates tied to scan_en 44

=========================  ===========  ===========
Scan shift                 before       after
=========================  ===========  ===========
partition chains (8)       pass         pass
top chains (2)             fail         pass
=========================  ===========  ===========

The shift simulation after the fix flushed 10 chains with 24,444 flops and
compared 896 bits on each partition chain and 129 on each top chain, with no
difference (``first_pass``). Sign-off
does not trace chains, so only this simulation shows such a fault.
