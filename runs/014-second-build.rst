Run 014: both levels to GDS
===========================

Both levels were rebuilt from synthesis with ``make final`` (6 threads) on
the constraints of run 011, the pin windows of run 012 and the top's
floorplan of run 013. One more change went in: the flow's constraints now
keep hold checks between ``ring_clk`` and ``core_clk`` (``keep_ring_hold``
before the crossings file is read), while the mode files still drop them.
In shift the two clocks come from one tester edge, and the flow never
repaired hold there, because it took them as asynchronous. Core and ring
clocks start on the same edge, so the tightest hold relation between them
is the same as in shift; setup stays under the crossing bound.

=====================  ==================  ==================  ========  ===========
Level, stage           func WNS / TNS      shift WNS, hold     Router    Cells
=====================  ==================  ==================  ========  ===========
partition placed       +16.0 / 0           +4,236.0, +2.1                151,022
partition routed       -28.9 / -60.4       +4,193.6, +4.5      0 viol.   160,579
top placed             -73.3 / -316.8      -1,053.2, +12.1               23,845
top routed             -48.4 / -493.2      -1,370.5, -460.6    0 viol.   31,753
=====================  ==================  ==================  ========  ===========

Times are in ps, setup at the slow corner and hold at the fast one; the
routed partition is timed with extracted parasitics, the top with the
partition's views. func and bist are equal. Cells exclude fill and taps.
Global routing left an overflow of 633 tracks in the partition (1.7% of
its area above 100%) and 1 at the top; detailed routing ended with no
violation at both levels, and both merged to GDS. The partition has 24
chains of 1,060 to 1,061 flops and the top 4 chains of 1,040 to 1,041;
``make checks`` passed all 24 partition and 27 top checks. SLVT is 11.9%
of the routed partition's instances and 16.7% of the top's.

The ring-core hold in shift closed: the partition went from -23.7 to
+4.5 ps, and the top's ring node paths (-30 to -130 ps in run 013) now meet
with 13 ps or more. On ``u_ring_node.reg_write_data[11]`` in the partition
the repair put five hold buffers, and that path stays 290 ps inside its
678 ps bound in func.

Open at the top, routed:

- func setup, -48.4 ps: partition LLR outputs into the spine stages
  (``u_spine_stage_1.llr_data_out[186]``).
- func hold, -19.6 ps (TNS -860): channel port registers against the
  port's zero minimum delay. At the fast corner
  ``u_channel_ingress.port_data[134]`` is clocked at 437.7 ps against the
  mean of 386.5 ps that the port delay counts from, and its path is the
  port buffer alone (42 ps). That is 51 ps of skew at a port register,
  more than the 30 ps that sign-off's clock check allows on ASAP7, so the
  mend belongs in the tree, not in hold buffers. After placement, with
  ideal clocks, these paths met (+12.1 ps).
- shift setup, -1,370.5 ps: partition scan outputs to the north scan ports
  (run 013).
- shift hold, -460.6 ps: the TCK-to-ring chain step at ``scan_lockup_3_0``
  (run 013), which hold buffers can't mend.

Open in the partition: the ``ch_data_q`` port registers (-28.9 ps).

The SRAM clock taps were not changed. In this build they arrive 41 to
54 ps ahead of the partition's registers (mean 380.9 ps), against the
60 ps that the hook aims at.

Not run: the sign-off command's whole run at either level, equivalence of
the routed netlists, and shift and BIST simulation on them.
