Runs
====

One row for each run that reached a stage worth recording. Slack figures are
at the slow corner (1.08 V, 125 C) in functional mode, hold at the fast
corner unless stated. Records of the runs that decided something are in this
folder.

=======  ================  ==========  ==============  =======  =======  ========  =====  ===========  ==============
Run      Level             Commit      Stage reached   WNS ns   TNS ns   Hold ns   Ovfl   DRC          Area um2
=======  ================  ==========  ==============  =======  =======  ========  =====  ===========  ==============
sizing   both              982d98c     synthesis       n/a      n/a      n/a       n/a    n/a          see sizing.rst
=======  ================  ==========  ==============  =======  =======  ========  =====  ===========  ==============
