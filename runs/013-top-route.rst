Run 013: top through detailed routing and GDS
=============================================

With the partitions' pins reachable (run 012), the top's global routing
failed on congestion instead::

    [INFO GRT-9038] Overflow: 28532 tracks on 16655 gcell edges, 10499 edges short of tracks.
    [WARNING GRT-1285] 1922 nets must cross the edge of the area from (0.0, 0.0) to (70.7, 511.6) um,
    but at these settings the router counts 1696 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Over the partitions the top has only M7, which is vertical, so every
east-west wire runs in the spine. At the cut of 70.7 um we counted 1,939
crossing nets on the clock-tree database: 325 port nets (``ch_data``,
``tone_data``, ``ch_tone``), whose input buffers were placed east of the
ingress registers, about 780 outputs of the ingress registers
(``port_data``, ``check_data`` and ``deal_data`` stages of 192 and 128 bits)
and about 800 nets of their unnamed dealing logic. The 40.8 um spine holds
about 1,790 horizontal tracks on M2, M4 and M6 before any adjustment, and
the congestion report put the overflow in the spine at 50 to 150 um, with
detours over the partitions' zero-capacity gcells. Lowering the layer
adjustment alone did not help: at 0.0 the overflow was still 8,892 tracks.

The die's height follows from its width (2:1), so we made the spine taller
by widening the west and east margins (``DIE_EDGE_X``), which the column
channel limit does not cover. Trials at global route, each on its own
clock-tree database:

==============  ==========  ==================  =======================
Margin (um)     Spine (um)  Layer adjustment    Overflow (tracks)
==============  ==========  ==================  =======================
10.8            40.8        0.25 (platform)     28,532
10.8            40.8        0.0                 8,892
30.24           60.2        0.25                5,209
30.24           60.2        0.15                1,515
40.824          70.7        0.25                876
40.824          70.7        0.15                147
40.824          70.7        0.10 (flow)         4, then 1
==============  ==========  ==================  =======================

The top now uses a 40.824 um margin (die 1,083.0 x 541.6 um, still 2:1)
and a layer adjustment of 0.10 on M2 to M7 (``flow/rewa_eq/fastroute.tcl``);
the spine's cells stand at 45% density, so its layers keep more tracks for
signals than the platform's 0.25 assumes. Detailed routing then ended with
no violation in 57 s, and once the partition's GDS was named for the merge
(``ADDITIONAL_GDS``) the top reached GDS.

Timing of the first routed top, setup at the slow corner and hold at the
fast one, from the layout's estimates:

==============  ======================  ======================
Mode            Run 010 (clock tree)    Routed
==============  ======================  ======================
func, bist      -3,474.5 / -305,580     -75.9 / -9,696, hold +0.8
shift           setup +232, hold -468   setup -1,047.3, hold -439.3
==============  ======================  ======================

Open misses, each traced:

- func: the channel port registers (``u_channel_ingress.port_data[82]``,
  -75.9 ps). The west pins stand up to 81 um from the spine's middle, so
  their wires run that far in the margin before they reach the registers.
- shift setup: partition scan outputs to the top's north ports, for
  example ``u_partition_1/scan_out[20]`` to ``scan_out[44]``. The chain's end
  latch opens on the falling edge, which leaves half a shift cycle less
  the 40% budget (1 ns), and the route from the west columns to the middle
  of the north edge is buffered through about 50 cells (1.9 ns).
- shift hold, -439 to -567 ps: the chain step from the TCK domain into the
  ring domain at ``scan_lockup_3_0``, which launches on the fall of tck
  while ring_clk captures on its rise at the same time. In shift tck is
  asynchronous to the shift clock, so a chain that includes TCK-domain
  flops cannot shift reliably; that is a question for the scan
  architecture, not for hold buffers.
- shift hold, -30 to -130 ps: functional core-to-ring paths at the ring
  node, where the ring tree arrives after the core tree. The flow's
  constraints now keep hold on the ring and core crossings, so that repair
  covers them (run 014 reports the result).

Not done: the top's sign-off run, its DRC and LVS, and the power bumps in
its sign-off configuration, which were generated for an 820 x 410 um die.
