Power of release 1.2
====================

Release 1.2 draws 66.53 mW at the sign-off workload (``+test=workload
+seed=1``, the whole run of 19,926 cycles at 7.44 ns, typical corner), all
levels included. This record breaks that figure down from the release's own
sign-off reports: ``power/instances.tsv``, ``activity/activity.tcl`` and
``report.json`` of the ECO top (``signoff_eco``) and of the partition
(``signoff_carrier``), both from the rebuild of 4d52a1d on 2026-12-23, whose
figures equal the release run's (``runs/release_1_2.rst``). The tables come
from ``make power-breakdown`` (``scripts/power_breakdown.py`` and its OpenSTA
session), which fails unless the parts add up to sign-off's ``power_mw``.

At the top, each of the four partitions counts with the 10.281 mW of the
partition's own sign-off run, so the block's figure is the top's own 25.403 mW
(its four queue SRAMs included) plus 4 x 10.281 mW.

Where the power goes
--------------------

All levels, each partition counted with its own breakdown:

====================================================  ======  ===========  ============  ==========  ========  =======
kind                                                  cells   internal mW  switching mW  leakage mW  total mW  share %
====================================================  ======  ===========  ============  ==========  ========  =======
clock root and trunk repeaters                        39      0.458        0.312         0.000       0.770     1.2
clock tree buffers, full rate                         1051    7.418        8.617         0.001       16.036    24.1
clock tree buffers, behind gates                      4112    0.919        1.033         0.002       1.954     2.9
clock gates                                           740     1.793        0.056         0.000       1.850     2.8
registers, clock pin                                  24450   26.605       0.000         0.000       26.605    40.0
registers, data and leakage                           24450   5.392        0.812         0.017       6.220     9.3
combinational logic                                   48988   0.898        1.903         0.006       2.807     4.2
repair buffers                                        23092   0.524        2.166         0.003       2.693     4.0
hold buffers                                          2200    0.314        0.084         0.001       0.398     0.6
SRAM, frame buffer (RM_IHPSG13_1P_256x64_c2_bm_bist)  8       5.231        0.015         0.002       5.247     7.9
SRAM, tag log (RM_IHPSG13_2P_256x16_c2_bm_bist)       4       0.002        0.000         0.000       0.002     0.0
SRAM, queue (RM_IHPSG13_2P_256x32_c2_bm_bist)         4       1.925        0.019         0.001       1.945     2.9
tie, antenna and fill cells                           277093  0.000        0.000         0.000       0.000     0.0
sum of parts                                          381781  51.478       15.017        0.033       66.527    100.0
====================================================  ======  ===========  ============  ==========  ========  =======

The parts add up to 66.527 mW, equal to ``power_mw`` (difference
0.000 mW). Leakage is 0.033 mW at the typical corner. Ports draw nothing of
their own: sign-off's ``pad_power_mw`` is 0 and the net from the clock port
has no driving cell. A register's clock-pin part is its internal power with
every other pin held still at its annotated duty, from a second power session
on the same layout, activity and parasitics. The data part is the rest of
its power. SRAM power is per access and comes in on the clock pin with the
enables, so it is given by memory kind rather than split by pin.

The clock network and the registers' clock pins together take 47.2 mW, 71% of
the block: the pins 26.6 mW, the tree buffers that run at the full clock rate
16.0 mW, the buffers behind gates 2.0 mW, the gates 1.9 mW and the root and
trunks 0.8 mW. The clock nets' switching power splits about evenly between
wire and pins (45% wire at the top, 51% in the partition).

The top's own logic
-------------------

=============================================  ======  ===========  ============  ==========  ========  =======
kind                                           cells   internal mW  switching mW  leakage mW  total mW  share %
=============================================  ======  ===========  ============  ==========  ========  =======
clock root and trunk repeaters                 15      0.220        0.146         0.000       0.366     0.6
clock tree buffers, full rate                  503     3.501        3.614         0.000       7.115     10.7
clock tree buffers, behind gates               1336    0.001        0.001         0.001       0.003     0.0
clock gates                                    140     0.283        0.000         0.000       0.283     0.4
registers, clock pin                           6122    12.147       0.000         0.000       12.147    18.3
registers, data and leakage                    6122    0.812        0.318         0.004       1.134     1.7
combinational logic                            18016   0.407        0.794         0.002       1.203     1.8
repair buffers                                 5896    0.299        0.814         0.001       1.114     1.7
hold buffers                                   408     0.068        0.024         0.000       0.092     0.1
SRAM, queue (RM_IHPSG13_2P_256x32_c2_bm_bist)  4       1.925        0.019         0.001       1.945     2.9
partitions (holbaek_carrier)                   4       31.813       9.287         0.023       41.123    61.8
tie, antenna and fill cells                    96301   0.000        0.000         0.000       0.000     0.0
sum of parts                                   128745  51.478       15.017        0.033       66.527    100.0
=============================================  ======  ===========  ============  ==========  ========  =======

==========  =========  =======  ========  ============
clock rate  registers  share %  total mW  clock pin mW
==========  =========  =======  ========  ============
full rate   2266       37.0     13.088    12.145
above 50 %  0          0.0      0.000     0.000
10 to 50 %  0          0.0      0.000     0.000
1 to 10 %   0          0.0      0.000     0.000
below 1 %   3856       63.0     0.194     0.003
all         6122       100.0    13.281    12.147
==========  =========  =======  ========  ============

Gating coverage at the top is 63.0%: 3,856 of 6,122 registers are behind a
gate, and those gates almost never open (median run fraction 0.0001, 140
gates, 0.283 mW). The other 2,266 registers take their clock in every cycle.
They draw 13.09 mW, 12.15 mW of it in their clock pins, and most of the 7.1
mW of full-rate tree buffers drive them. The largest groups:

==========================================  ====  ========  ============  =================
register                                    bits  total mW  clock pin mW  toggles per cycle
==========================================  ====  ========  ============  =================
``u_queue.g_bank[*].u_bank.q_data``         128   0.779     0.580         0.0951
``u_select.mask_table``                     128   0.748     0.747         0.0001
``u_config.reply_value``                    128   0.735     0.733         0.0006
``u_finish.finish_time``                    116   0.718     0.570         0.1043
``u_finish.setting_cost``                   112   0.649     0.648         0.0000
``u_queue.g_bank[*].u_bank.read_meta``      104   0.559     0.555         0.0012
``u_queue.g_bank[*].u_bank.access_meta``    104   0.558     0.555         0.0012
``u_queue.g_bank[*].u_bank.output_meta``    104   0.557     0.555         0.0012
``u_ingress.skid_beat``                     86    0.507     0.482         0.0005
``u_config.skew``                           64    0.372     0.372         0.0000
``u_finish.outstanding``                    64    0.354     0.309         0.0687
``u_ingress.pin_beat``                      43    0.353     0.195         0.2854
==========================================  ====  ========  ============  =================

Many of these hold their value in nearly every cycle: configuration copies
(``skew``, ``staged_cost``, ``latest_cost`` and its delayed copies), the
error counters, the reply FIFO, the selector's masks and the finish-time
unit's cost registers, under 0.001 output toggles per cycle. The queue
banks' read pipelines (``read_meta``, ``access_meta``, ``output_meta``) and
read captures (``q_data``) load in every cycle whether a word is read or not.
Synthesis gated none of them: some have no enable in the RTL and load in
every cycle, and for 506 bits with an enable it kept the multiplexer, taking
the enable as late or untimed.

The partition
-------------

====================================================  =====  ===========  ============  ==========  ========  =======
kind                                                  cells  internal mW  switching mW  leakage mW  total mW  share %
====================================================  =====  ===========  ============  ==========  ========  =======
clock root and trunk repeaters                        6      0.060        0.041         0.000       0.101     1.0
clock tree buffers, full rate                         137    0.979        1.251         0.000       2.230     21.7
clock tree buffers, behind gates                      694    0.229        0.258         0.000       0.488     4.7
clock gates                                           150    0.378        0.014         0.000       0.392     3.8
registers, clock pin                                  4582   3.614        0.000         0.000       3.614     35.2
registers, data and leakage                           4582   1.145        0.123         0.003       1.271     12.4
combinational logic                                   7743   0.123        0.277         0.001       0.401     3.9
repair buffers                                        4299   0.056        0.338         0.000       0.395     3.8
hold buffers                                          448    0.061        0.015         0.000       0.077     0.7
SRAM, frame buffer (RM_IHPSG13_1P_256x64_c2_bm_bist)  2      1.308        0.004         0.000       1.312     12.8
SRAM, tag log (RM_IHPSG13_2P_256x16_c2_bm_bist)       1      0.000        0.000         0.000       0.001     0.0
tie, antenna and fill cells                           45198  0.000        0.000         0.000       0.000     0.0
sum of parts                                          63260  7.953        2.322         0.006       10.281    100.0
====================================================  =====  ===========  ============  ==========  ========  =======

==========  =========  =======  ========  ============
clock rate  registers  share %  total mW  clock pin mW
==========  =========  =======  ========  ============
full rate   526        11.5     2.869     2.691
above 50 %  123        2.7      0.523     0.345
10 to 50 %  327        7.1      0.707     0.379
1 to 10 %   1339       29.2     0.410     0.168
below 1 %   2267       49.5     0.377     0.032
all         4582       100.0    4.886     3.614
==========  =========  =======  ========  ============

Coverage in the partition is 88.5%, and its 150 gates run a mean 9.1% of the
cycles. The 526 ungated registers still draw 2.87 of the 4.89 mW of register
power, and 137 full-rate tree buffers 2.23 mW:

==================================  ====  ========  ============  =================
register                            bits  total mW  clock pin mW  toggles per cycle
==================================  ====  ========  ============  =================
``u_input.in_word``                 61    0.354     0.298         0.0763
``u_store.u_buffer0.read_word``     64    0.317     0.289         0.0342
``u_store.u_buffer1.read_word``     64    0.312     0.284         0.0389
``u_counters.bytes_held``           32    0.183     0.178         0.0184
``u_counters.update_select``        32    0.183     0.183         0.0002
``u_counters.packets_held``         32    0.183     0.183         0.0002
``u_counters.read_select``          32    0.183     0.182         0.0002
``u_drain.outstanding``             26    0.148     0.135         0.0515
``u_taglog.log_data``               16    0.092     0.092         0.0000
``u_taglog.a_data``                 16    0.087     0.086         0.0007
``u_taglog.b_data``                 16    0.082     0.081         0.0004
``u_drain.beats_pending``           12    0.067     0.055         0.1115
==================================  ====  ========  ============  =================

The input word and the frame buffers' read captures load in every cycle, as
does the per-stream counters' update pipeline (row selects and the held row),
whose rows are gated already.

Memories
--------

Every enabled cycle of every SRAM is an access: the queue banks write on
port A and read on port B only, and a frame buffer's enabled cycles are its
writes plus its reads. No enable is active in a cycle whose access is thrown
away.

===========================================  ====  ========  ==========  ========  ==========  ========  ==========
memory                                       port  MEN duty  MEN cycles  WEN duty  WEN cycles  REN duty  REN cycles
===========================================  ====  ========  ==========  ========  ==========  ========  ==========
``u_queue.g_bank[0].u_bank.u_bank.u_macro``  A     0.2889    5757        0.2889    5757        0.0000    0
``u_queue.g_bank[0].u_bank.u_bank.u_macro``  B     0.2889    5757        0.0000    0           0.2889    5757
``u_queue.g_bank[1].u_bank.u_bank.u_macro``  A     0.2202    4387        0.2202    4387        0.0000    0
``u_queue.g_bank[1].u_bank.u_bank.u_macro``  B     0.2202    4387        0.0000    0           0.2202    4387
``u_queue.g_bank[2].u_bank.u_bank.u_macro``  A     0.1243    2477        0.1243    2477        0.0000    0
``u_queue.g_bank[2].u_bank.u_bank.u_macro``  B     0.1243    2477        0.0000    0           0.1243    2477
``u_queue.g_bank[3].u_bank.u_bank.u_macro``  A     0.1285    2561        0.1285    2561        0.0000    0
``u_queue.g_bank[3].u_bank.u_bank.u_macro``  B     0.1285    2561        0.0000    0           0.1285    2561
===========================================  ====  ========  ==========  ========  ==========  ========  ==========

====================================  ====  ========  ==========  ========  ==========  ========  ==========
memory                                port  MEN duty  MEN cycles  WEN duty  WEN cycles  REN duty  REN cycles
====================================  ====  ========  ==========  ========  ==========  ========  ==========
``u_store.u_buffer0.u_sram.u_macro``  A     0.2050    4085        0.1367    2723        0.0684    1362
``u_store.u_buffer1.u_sram.u_macro``  A     0.2320    4622        0.1546    3080        0.0774    1542
``u_taglog.u_sram.u_macro``           A     0.0022    44          0.0022    44          0.0000    0
``u_taglog.u_sram.u_macro``           B     0.0022    44          0.0022    44          0.0000    0
====================================  ====  ========  ==========  ========  ==========  ========  ==========

Each queue word is written once and read once. A frame buffer takes two
writes for each word that the drain reads (2,723 and 1,362 cycles in
partition 0's first buffer), because the packer writes a 64-bit word as it
fills; both writes carry bytes that the drain sends, with byte masks. The
frame buffers draw 1.31 mW a partition, 5.25 mW in all, and the queue banks
1.95 mW. The tag log is written 44 times and read back never in this
workload, and draws nothing to speak of.

Clock wire and pins
-------------------

==========================  =====  =======  ======  ============  =======  =======  ======
nets                        count  wire pF  pin pF  switching mW  wire mW  pins mW  wire %
==========================  =====  =======  ======  ============  =======  =======  ======
clock port                  1      0.003    0.017   0.000         0.000    0.000    0.0
root and trunk repeaters    15     0.500    0.254   0.146         0.097    0.049    66.3
tree buffers, full rate     503    8.317    10.355  3.614         1.610    2.004    44.5
tree buffers, behind gates  1336   17.016   18.374  0.001         0.000    0.000    48.5
clock gate outputs          140    0.370    2.085   0.000         0.000    0.000    14.9
all                         1995   26.206   31.085  3.761         1.707    2.054    45.4
==========================  =====  =======  ======  ============  =======  =======  ======

==========================  =====  =======  ======  ============  =======  =======  ======
nets                        count  wire pF  pin pF  switching mW  wire mW  pins mW  wire %
==========================  =====  =======  ======  ============  =======  =======  ======
clock port                  1      0.003    0.010   0.000         0.000    0.000    0.0
root and trunk repeaters    6      0.153    0.061   0.041         0.030    0.012    71.6
tree buffers, full rate     137    3.314    3.148   1.251         0.641    0.609    51.3
tree buffers, behind gates  694    17.043   15.659  0.258         0.120    0.138    46.7
clock gate outputs          150    0.169    0.775   0.014         0.002    0.012    17.3
all                         988    20.682   19.653  1.564         0.794    0.770    50.8
==========================  =====  =======  ======  ============  =======  =======  ======

Largest recoverable items
-------------------------

================================================  ===============  ==========================
Item                                              Power, release   Cause
                                                  1.2
================================================  ===============  ==========================
Partition registers clocked in every cycle, and   4 x (2.87 +      no enable in the RTL (input
their share of the full-rate tree                 part of 2.23)    word, read captures,
                                                                   counter pipeline, tag log
                                                                   port registers)
Top registers clocked in every cycle, and the     13.09 + 7.12     no enable in the RTL, or
full-rate tree                                                     an enable that synthesis
                                                                   did not gate
Frame buffer writes, two a word                   4 x 1.31         the packer writes each
                                                                   word as it fills
================================================  ===============  ==========================

The partition's items count four times in the block, so a register there is
worth about four at the top. Release 1.3 takes the first two
(``runs/power_1_3.rst``).
