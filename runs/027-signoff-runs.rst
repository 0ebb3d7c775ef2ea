Run 027: sign-off runs on the layouts of run 026
================================================

The partition's whole sign-off ran on the routed layout of run 026 (commit ``0d1802e``) with three
jobs. At the top, where a whole run did not fit in the time left, we ran the timing checks
(``--only slack,corners,clocks,electrical,parasitics``) and the coverage check, each with its own
output folder. A row that reads "stale row" passed, and failed only because signoff/pending still
listed it. Those rows are gone from the list.

===========  ==============  ==============================================================
Level        Check           Result
===========  ==============  ==============================================================
partition    design, bench   pass (14 and 12 items)
partition    structure       pass (7 items), one latch and one unread input listed
partition    placement       pass
partition    grid, LVS       pass
partition    equiv           pass
partition    rtl             stale row: passes, 1,064 of 80,638 compare points rest on
                             20,000 random cycles rather than a proof
partition    crossings       pass (10 items; shift mode only shifts, and was not searched)
partition    slack, corners  stale rows: pass at SS, TT and FF in func, shift and bist
partition    parasitics      stale row: pass
partition    electrical      stale row: pass
partition    macros          stale row: pass
partition    coverage        stale row: pass
partition    power           stale row: pass
partition    routing         stale row: pass
partition    size            open: 131,840 cells against at most 123,000
partition    ir              open: 1.99% on VDD and 0.83% on VSS against 0.8% each
top          slack, corners  stale rows: pass, setup +13.6 ps and hold +10.1 ps
top          clocks          stale row: pass (33 items)
top          parasitics      stale row: pass
top          electrical      open: 17 pins over the 0.32 ns slew limit at SS
top          coverage        stale row: pass with the committed testbench
===========  ==============  ==============================================================

Excerpts from the logs::

   OPEN  size         1 of 2 items passed, 88 s
           fail cells: 1.3184e+05 cells (at most 1.23e+05), buffers and ties aside; 82000 planned
   OPEN  ir           0 of 2 items passed, 10648 s
           fail drop/VDD: 1.9868 % (at most 0.8), 12.5 mV at clkbuf_6_4__f_core_clk (59.4, 139.05)
           fail drop/VSS: 0.83444 % (at most 0.8), 5.26 mV at _197323_ (70.956, 147.42)
   figures: period_ns=0.678 setup_slack_ns=0.013611 hold_slack_ns=0.010102
   OPEN  electrical   10 of 19 items passed, 598 s
           fail slew/func/SS: 17 pins over; worst rebuffer20130/A 0.4335 ns (at most 0.32),
                u_partition_2/scan_out[22] 0.3669 ns (at most 0.32)

The top is timed by the partition's Liberty views, not flat. Flat timing across the hierarchy
has not been run on these layouts.

The partition's gate-level simulation failed every run on the synthesized netlist at the spine
assertion of column 3 ("two LLR words met"), from every start. It is not analyzed yet and stands
in signoff/pending.

Not run or not finished: the partition's DRC, clocks, constraint checks,
mutants and the record step had not reported when these figures were taken, so the run gave no
final verdict and wrote no row to a sign-off record. At the top, the whole run (DRC on the merged
GDS, LVS, IR drop, gate-level simulation, goals and the rest) has not been made. Both stay in
signoff/pending.
