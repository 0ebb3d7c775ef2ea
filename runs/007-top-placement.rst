Run 007: top floorplan and placement over the partition's views
===============================================================

The top was placed with the eight partitions as hard blocks, from the
LEF and timing views of the routed partition (run 008; one session per
corner, constraints without input drivers). The die follows from the
partition's outline (``scripts/floorplan_size.py``). Earlier rounds used the
views of the partition's placement, with the same floorplan.

==========================  ============================================
Figure                      Value
==========================  ============================================
partition                   242.244 x 231.120 um, north row R0, south row MX
die                         1022.976 x 511.650 um (1.999 to 1)
spine                       40.77 um between the rows
plain channels              11.00, 10.90, 10.50 um
west and east margins       10.8 um, north and south 4.32 um
top cells                   22,196 placed (4,261 flops), 24.4% SLVT
==========================  ============================================

Pins. The 337 tone and channel pins stand on the west edge and the 194 LLR
pins on the east edge, both centred on the spine; at two pins a micron
(alternating M4 and M6 every 0.48 um) they need 162 and 93 um, four and two
times the spine's height, so the west and east margins are as wide as a
plain channel for the wires beside the partitions. The 213 north pins need
more of the edge than the three channels offer, so they stand along the
middle 110 um of the north edge and come down on M7, the one layer that the
top has over the partitions, with the clock and reset over the middle
channel. The pins are placed by the script in name order: the pin placer
refused its regions (no slots in regions with thousands of them) once when
pins had been fixed before it and at other times with several regions on
one edge.

Columns start on a multiple of 0.432 um, so that the partitions' M5 pins
land on the top's tracks; this makes the channels 11.00, 10.90 and 10.50 um.

Spine order. With no placement regions the ingress logic drifted east of
spine stage 0 (centroids 196 and 189 um) and the control units sat at
346 um of 1,023. Regions now hold ingress at the west end, egress at the
east end and the TAP, ring node, BIST control and registers in the middle;
a region shuts out all other cells, so the spine stages have none and find
their columns from the partitions' pins. The check then gives ingress 69,
stage 0 146, stage 1 378, stage 2 591, stage 3 765 and egress 964 um, and the
control units at 525 um of 1,023.

Timing at the slow corner, functional mode, ideal clocks::

    mode func stage place setup_wns_ps -3487.2 setup_tns_ps -301939.9 hold_wns_ps 7.3 hold_tns_ps 0.0
    mode shift stage place setup_wns_ps 345.5 setup_tns_ps 0.0 hold_wns_ps 7.3 hold_tns_ps 0.0

===================  =========  ==========  ========================================
Endpoints            Count      Worst (ps)  Cause
===================  =========  ==========  ========================================
scan_out ports       165        -3483.8     scan paths timed in the functional mode,
                                            some against ring_clk's 3,200 ps budget
partition scan_in    74         -545.2      scan paths from the north pins
u_channel_ingress    14         -145.1      dealer arithmetic: ``check_sum`` to
                                            ``deal_block``, nine adder cells deep
u_tone_ingress       3          -17.1       tone counter
u_llr_egress         1          -329.5      scan input of ``llr_data[19]``
u_spine_stage_3      1          -95.7       scan input of ``tone_index_out[2]``
===================  =========  ==========  ========================================

Only ``u_channel_ingress`` and ``u_tone_ingress`` miss in function; the
rest are scan paths, which meet timing in the shift mode (+345.5 ps). The
top's three chains hold 1,388 flops each and the partition's 2,686, over the
limit of 1,200.

Runtimes (8 threads): floorplan 3 s, first placement and stitching 10 s,
global placement 8 s, resizing 4 s, detailed placement 2 s, repair 11 s.

Figures rest on the partition's views (typical-only SRAM views inside), so
they are estimates; flat timing was not run.
