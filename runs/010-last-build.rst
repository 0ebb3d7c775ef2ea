Run 010: last build of the session
==================================

Both levels were rebuilt from the working tree of 22 December 03:34, the
partition through GDS and the top through its clock tree (the top's routing
stops at the partitions' pins, run 009).

=============  ========  ==========  ==========  =========  ========  ======
Level, stage   Cells     WNS (ps)    TNS (ps)    Hold (ps)  Util.     SLVT
=============  ========  ==========  ==========  =========  ========  ======
partition syn  132,094   -21 (est.)                                   10.0%
partition pl   153,118   -225.2      -40,434     +2.5       63.6%     7.6%
partition fin  157,278   -275.3      -139,234    +5.5                 8.0%
top synthesis  13,425    +3 (est.)                                    0.6%
top placement  21,436    -3,468.4    -292,963    +5.8                 24.4%
top tree                 -3,474.5    -305,580    +14.9
=============  ========  ==========  ==========  =========  ========  ======

Timing is in the functional mode (BIST reads the same constraints), setup at
the slow corner and hold at the fast one; the routed partition's figures
use extracted parasitics. In shift the partition has +4,360 ps of setup and
-6.4 ps of hold (ring to core, TNS -22 ps); the top has -499 ps of hold on
chain steps between clock domains. The partition has 25,441 flops, the top
4,261, and detailed routing of the partition ended with no violation.

The partition's failing endpoints after placement:

================  =========  ===========
Unit              Endpoints  Worst (ps)
================  =========  ===========
ports             24         -225.2
u_array           472        -143.7
u_channel_store   12         -135.2
u_refine          515        -118.7
u_loads           19         -97.8
u_sequencer       19         -83.5
u_release         8          -68.7
u_vector_store    21         -64.7
u_inverse_store   156        -61.7
u_intake          18         -18.6
================  =========  ===========

The port misses are the ``scan_out`` ports behind the chains' end latches
and the ``ch_data_q`` port registers. The SRAM clocks arrived between 8 ps
late and 31 ps early, and the ring tree at 256.8 ps against the core tree's
267.7 ps with seven delay buffers.

Runtimes, partition (8 threads): synthesis 16 s, floorplan 13 s, placement
with stitching and repair 1 min 39 s, clock tree 1 min 39 s, global route
31 s, detailed route 43 s, fill, report and GDS 34 s. Top: synthesis 2 s,
floorplan 5 s, placement 31 s, clock tree 24 s.
