.. ============================================================================
.. r11_partition_rebuilt.rst: the partition rebuilt from committed files
.. ============================================================================

===========================================================
R11: the partition rebuilt from committed files, signed off
===========================================================

The build folder of R09 held results of scripts that had changed since, so the
partition was rebuilt by make from the committed files, with the new step that
gives every port a buffer of its own (flow/common/port_buffers.tcl), and run whole
through sign-off at 8 cores.

1 Result
========

The rebuilt partition reproduced R09's cell count before the port-buffer step
(28,268) and gained one buffer with it (28,300 cells, "port_buffers: 1 buffers
inserted, 341 port buffers kept from removal"). Flow figures at SS:

==============  ===========  =========  ========  ========
Stage           WNS (ps)     TNS (ps)   Cells     Util.
==============  ===========  =========  ========  ========
placement       +41.8        0          26,745
clock tree      +28.1        0          27,722
global route    +14.7        0          28,300
routed          +21.3        0          28,300    48.2%
==============  ===========  =========  ========  ========

The whole sign-off run ended::

    SIGNOFF PASS antenna_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup slack +26.2 ps, hold slack +6.4 ps and power 43.0 mW at the workload;
its ir check passed.

2 Two runs that were not kept
=============================

A first whole run of the same layout also ended SIGNOFF PASS (setup +30.6 ps, hold
+6.4 ps), but the flow rebuilt the partition's placement and routing while it ran,
because a shared placement script changed; its verdict therefore rests on files of
two builds, and the run above repeated it on one. The GDS of that build was then
merged again and differed from the one that sign-off had read only in its
timestamps (the same records with BGNLIB and BGNSTR dates left out); the merge now
writes none, so that a rebuilt GDS is the same file.

3 What followed
===============

The partition stood at 48.2% against the specification's 53%, because the outline
had been sized for 24% cell growth from the scan netlist to routing and the cells
grew by 3.7%. R13 resizes it.
