Run 002 to 005: partition floorplan and placement
=================================================

The partition was taken from its netlist (run 001) through floorplan, macro
placement, pins, power grid, scan swap, a first global placement, stitching,
timing-driven placement and a setup repair (``make place``). Timing is at the
slow corner with ideal clocks, in the functional mode; BIST mode reads the
same constraints and gives the same figures.

======================  ==========  ============  =======  ===========  =====
Run                     WNS (ps)    TNS (ps)      Hold     Utilization  SLVT
======================  ==========  ============  =======  ===========  =====
002 first placement     -318.5      -218,487      +4.4     not taken    no
003 barred cells        -262.9      -414,193      +3.4     not taken    no
004 scan_en to repair   -235.2      -117,421      +3.4     67.4%        28.0%
005 outline 242 x 231   -246.4      -106,120      +2.3     61.7%        24.3%
======================  ==========  ============  =======  ===========  =====

Run 002. The floorplan stage's repair and the repair after placement set no
barred cells of their own, so they put in cells of the ``xp`` sizes that the
platform bars. A hook now sets the barred list in both steps. The same run
also showed that repair could not size the scan flops, since the list barred
every scan flop; the layout's list now bars only the platform's cells and the
Q flops, while synthesis still maps to no scan flop.

Run 003. With the barred list in force the repair first met the ``SE`` pins:
the flow's constraints time ``scan_en`` as a core input with 400 ps outside
the partition, and the stitcher's buffer tree was held untouchable, so
those paths could not be mended and the repair spent its effort on them. Its
last round still had its worst endpoint on an ``SE`` pin
(``u_array.u_lane_gate.u_cell/SE``, -356 ps).

Run 004. The tree is now kept whole through timing-driven placement (which
removes buffers) and handed to repair from the resizing step on. TNS fell to
a quarter. Repair added about 2,800 um2 of cells, so the outline sized on
synthesis area (232.8 x 221.4 um) ended at 67.4%.

Run 005. The outline was set from the placed area of run 004 (34,740 um2
with macros and taps) to 242.244 x 231.120 um, 11 um wider than high, and
the placement now lands at 61.7%. Its failing endpoints by unit:

================  =========  ===========  ==========
Unit              Endpoints  Worst (ps)   Total (ps)
================  =========  ===========  ==========
ports             169        -246.4       -3,361
u_refine          908        -185.7       -71,708
u_sequencer       43         -129.9       -2,357
u_release         38         -85.8        -1,263
u_array           1,291      -81.7        -25,600
u_channel_store   105        -77.5        -1,364
u_inverse_store   38         -38.6        -458
u_loads           1          -7.4         -7
================  =========  ===========  ==========

The port misses are of two kinds. Nine are the ``scan_out`` ports behind the
chains' end latches, which open on the falling edge and so can't meet a
400 ps output budget in the functional mode, where the chains carry no
function; the constraints need an exception for them there. The rest are
``ch_data_q`` and ``tone_*_q`` port registers (up to -28 ps), whose enable
comes straight from ``ch_valid`` and fans out to 192 flops.

Inside the partition the worst paths are logic, not wire: in ``u_refine``
a product and a sum in one cycle (``sum_q[3][23]``, 22 cells deep), and in
``u_array`` chains of eight full adders between ``op_a_q`` and ``rows_qq``.
Loads on these paths are 1 to 3 fF. The placed target of -34 ps therefore
needs more pipeline stages in those units, which the flow can't supply.

Runtimes of run 005 (8 threads): floorplan 8 s, macros 4 s, taps 1 s, grid
1 s, first placement and stitching 12 s, global placement 21 s, resizing
6 s, detailed placement 6 s, setup repair 29 s.

Not done: hold is only meaningful after the clock tree; the scan chains
hold 2,199 flops each, over the limit of 1,200, because the RTL has 10
partition chains (run 001).
