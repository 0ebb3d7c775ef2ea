Run 008: partition clock tree, routing and GDS
==============================================

The RTL changed several times during the session; each change re-ran the
partition from synthesis, as its stamps require. This run is on the RTL of
22 December 02:52 (134,095 cells and 24,837 flops after synthesis, estimated
slack -185 ps), through the clock tree, routing, fill and GDS
(``make build/eq_partition/final.def``).

=====================  ==========  ==========  ==========  ======
Stage                  WNS (ps)    TNS (ps)    Hold (ps)   SLVT
=====================  ==========  ==========  ==========  ======
placement, func        -257.6      -69,737     +4.8        16.0%
routed, func           -275.8      -178,913    +1.4        9.6%
routed, bist           -275.8      -178,913    +1.4
routed, shift          +4,233.6    0           -124.0
=====================  ==========  ==========  ==========  ======

Routed figures use the extracted parasitics read for each corner; setup is
at the slow corner and hold at the fast one. Placement is at 64.1%
utilization; the routed partition has 159,365 cells besides fill and taps.

The router's detailed stage finished with no violation. Global routing took
eleven extra rounds and ended with 4.5% of the area above what detailed
routing can fill, the tightest spot at (170, 89) um, beside the south-east
corner of the high inverse store.

The tree reached 24,781 sinks with a latency of 260 to 275 ps (15 ps of
skew); the ring clock's tree is 114 ps deep. The SRAM clock taps did not reach their aim: the pins arrive between
11 ps late and 18 ps early against the 60 ps planned. The hook tries each
net up to three levels above the macro's leaf, behind a tap buffer, but the
upper branches of the tree lie far from the macros' clock pins (which are at
the macros' north corners) and the wire eats the stages saved. The hold
repair after the tree then padded the paths into the macros instead.

In shift mode the hold misses are the ring node's request fields into the
core domain (worst ``u_ring_node.reg_address[4]``): in shift the two clocks
are timed together, the ring tree is about 150 ps shorter than the core
tree, and
the flow repairs hold only against the flow's constraints, where the two
clocks are asynchronous. These paths carry no data in shift (``SE`` selects
the scan input), but they are timed.

Runtimes (8 threads): floorplan 16 s, placement with stitching and repair
1 min 48 s, clock tree with the hook's repair 1 min 42 s, global route 39 s,
detailed route 44 s, fill, report and GDS merge 42 s.

After this run the hook after the tree also puts delay buffers at the ring
clock's root until that tree arrives within 25 ps of the core clock. The
partition was routed again on the RTL of 03:05 (143,164 cells, 26,857 flops,
estimated slack -52 ps):

=====================  ==========  ==========  ==========
Stage                  WNS (ps)    TNS (ps)    Hold (ps)
=====================  ==========  ==========  ==========
placement, func        -248.1      -87,002     +2.5
routed, func           -249.8      -154,312    +0.2
routed, shift          +4,396.4    0           -24.6
=====================  ==========  ==========  ==========

Eight buffers brought the ring tree to 285.5 ps against the core tree's
292.7 ps, and the shift-mode hold miss fell from -124.0 to -24.6 ps (TNS
from -2,158 to -463 ps). Detailed routing again ended with no violation;
the routed partition has 168,818 cells besides fill and taps, 8.9% SLVT.
The placed misses are still inside the units (``u_refine`` -229.5 ps,
``u_release`` -202.3, ``u_array`` -189.7, ``u_channel_store`` -184.4), on
paths of 20 to 24 cells whose loads are 1 to 3 fF; the synthesis estimate
of -52 ps does not foresee them.

Not done: the partition's sign-off run and equivalence of the routed
netlist.
