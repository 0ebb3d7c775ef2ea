Run 009: top clock tree, and routing stopped at the partitions' pins
====================================================================

The top went on from its placement (run 007) through the clock tree. The
tree builder took the partitions' clock pins as sinks, with the latency
that the routed views give:

==========  ===============  ==========
Clock       Latency (ps)     Skew (ps)
==========  ===============  ==========
core_clk    354 to 633       280
ring_clk    368 to 669       302
tck         200 to 202       2
==========  ===============  ==========

The ring clock already arrived after the core clock (637 against 610 ps at
the top's registers), so the hook added no delay buffers. The skew is the
partitions' own tree (about 290 ps) against the top's registers; the tree
builder does not balance a block's clock pin to the latency in its view.

Timing after the tree, slow corner for setup and fast for hold::

    mode func stage cts setup_wns_ps -3488.5 setup_tns_ps -321511.7 hold_wns_ps 13.6 hold_tns_ps 0.0
    mode shift stage cts setup_wns_ps 232.0 setup_tns_ps 0.0 hold_wns_ps -468.3 hold_tns_ps -984.2

The functional misses are the scan ports of run 007. In shift the worst
hold miss is the scan input of ``u_reset_control.partition_ring_rst_n[6]``
(-468 ps), a chain step between clock domains at the top, and the ring
node's synchronizers (-74 and -14 ps).

A first tree, built from the views of the partition's placement, gave
1,000 ps of latency and 2.3 ns of slew at a register: before its own tree
exists, the partition's clock pin carries the load of all its 24,000 clock
pins (3.1 pF in the view). The routed views give 2.4 fF.

Global routing then stopped: the router found no access point on 4,888 pin
shapes of the partitions. The abstract written with the occupied layers
closed has an M5 obstruction over the whole partition, and the partition's
pins are 84 nm M5 shapes on its spine edge, inside that obstruction. A
first cause, pins off the top's M5 tracks because the columns were placed
exactly on the nominal pitch, was mended by putting the columns on a 0.432
um grid. Writing the abstract with edge detail instead leaves routing
shapes over the pins too.

One attempt gave every partition pin a 0.6 um stub and kept a 0.45 um strip
along the spine edge free of M3 to M6, with the abstract written with edge
detail. The partition's own detailed routing then failed (unrouted nets,
4,551 violations after the fifth pass), and the change was taken back. The
next step is an abstract whose obstructions leave a window at each pin,
with a matching routing keep-out inside the partition that the bottom row's
cells can still route under.

Not done: routing, GDS and final views of the top.
