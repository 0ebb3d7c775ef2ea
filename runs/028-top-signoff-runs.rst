Run 028: the top's sign-off, the partition's gate-level runs, and a trial of port slew
=====================================================================================

Build
-----

The build folder was empty on this machine. Commit ``79bb949`` was built from it at ten threads,
and its figures equal run 026's (partition +8.5 / +10.8 ps, top +21.6 / +6.5 ps; the partition's
routed netlist and its three timing views have the same checksums). Commit ``09b0c72`` then added
a slew repair to the top's routed ECO (``ECO_SLEW_MARGIN`` = 15%): ``repair_design`` inserted 30
buffers on 24 nets ahead of the timing repair, and warned that 17 drivers, such as the input
port ``scan_in[203]``, still missed the limit less the margin. Only the top was rebuilt; the
partition's netlist and views kept their checksums.

===================================  ==================  ==================
Figure (flow extraction)             eq_partition        rewa_eq
===================================  ==================  ==================
setup WNS, func, SS                  +8.5 ps             +21.6 ps
hold WNS, FF                         +10.8 ps            +6.3 ps
setup WNS, shift                     +4,695.8 ps         +138.7 ps
cells after routing                  153,949             27,767
===================================  ==================  ==================

Sign-off of the top
-------------------

The whole run (``signoff run signoff/rewa_eq.toml -j 3 --record``) on the top of ``09b0c72`` was
stopped by the kernel's out-of-memory killer after about 45 minutes, while the gate-level
simulation, coverage, mutants, DRC and LVS ran side by side with a partition simulation and a
trial build. Its sign-off process then held 17 GB. The checks that had reported stand below; the
rest were run afterwards on the same layout with ``--only``, each group with its own output
folder, and the top's power table and crossing list corrected in between (commit ``c13b489``).
The run therefore gives no whole verdict, and ``runs/signoff.csv``, which sign-off writes with
``--record``, holds only the five figures of the constraint and routing group.

===========================  ======================================================================
Check                        Result
===========================  ======================================================================
lock, design, bench          pass
size, structure, placement   pass (a failure there was only the stale pending row)
equiv, rtl                   pass; scan outputs not compared, scan_en and test_mode held at 0
grid, macros, power          pass
antenna                      pass; the kit has no antenna rules
slack, corners               pass in func, bist and shift at SS, TT and FF
parasitics                   pass
electrical                   open: 17 pins over the 0.32 ns slew limit at SS
crossings                    open in the whole run (200 scan inputs unlisted); pass in the rerun
                             with the scan inputs listed as static
ir                           error in the whole run (the power table held bump centres, which lie
                             on no strap); pass in the rerun: 1.168% (7.36 mV) against 1.6%
routing, clocks              pass (clocks 33 items)
sdc, constrained, exceptions pass; the false path through the partitions' scan_out pins needs the
                             project's proof, now ``checks/scan_out_paths.py``
gatesim                      pass, 16 items (synthesized and final netlist, four starts each)
coverage                     pass
goals                        pass: 92.18 tones per us, 2,600 cycles of latency
mutants                      open: 23 of 30 (bar 26) and 12 of 20 in control (bar 14); with the
                             ring data check of commit ``2bab5e1``, 24 of 30 and 12 of 20
levels                       open: the partition has no passing whole run on its GDS
lvs                          pass (8 items); the kit has no LVS deck, so the GDS's metal and vias
                             were traced to the cells' pins, and the partitions to their pins
drc                          not judged: the merged GDS is cut into 1,199 windows. At two jobs
                             19 were checked in 18 minutes; a second attempt at twelve jobs
                             checked 36 in about five minutes after half an hour of cutting,
                             which puts a whole run over three hours. Both were stopped.
===========================  ======================================================================

Excerpts::

   OPEN  electrical   10 of 19 items passed, 2154 s
           fail slew/func/SS: 17 pins over; worst max_length21128/A 0.4449 ns (at most 0.32),
                u_partition_2/scan_out[22] 0.3667 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed, 2455 s
           fail pending/*: nothing fails under the pending row rewa_eq:ir: remove the row
   figures: bench_tones_per_us=92.18 bench_latency_cycles=2600
   OPEN  mutants      0 of 2 items passed, 2967 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
           fail control: 60 % (at least 70), 12 of 20 caught

The 17 slew misses are the eight partitions' ``scan_out[22]`` pins with the buffers behind them
(0.367 ns), whose wire inside the partition runs 192 um from the output buffer beside the chain's
last flop to the pin, and the input port ``scan_in[203]``, whose wire runs 250 um from the pin to
the first buffer (0.445 ns in sign-off, 0.313 ns in the flow's extraction). The ECO's slew repair
cannot reach either: the first sits inside the partition, and the second is the port's own wire
ahead of its first load.

The static drop of the top, 1.168%, and the partition's own 1.99% of run 027 add up to 3.16%,
over the 2.4% that the specification leaves at the workload's power. ``checks/ir_total.py`` was
not run, since the partition's sign-off report of run 027 is not on this machine.

Partition gate-level simulation
-------------------------------

Every run on the partition's synthesized netlist had failed at time zero on the spine's emission
assertion (run 027). The cause was the bench: gate-level runs start every register from a random
value, and the top's spine registers its reset, so at the first edge the reset could read
released while the valids it guards were still random. The bench now turns assertions off until
the power-on reset has been held (commit ``1ec9867``; Rewa-EQ design review, W10). With it,
``--only gatesim`` passed all 16 items: 32 runs on each netlist, every test from three random
starts and from all ones, in 7,775 s at two jobs.

Trial: partition outputs bounded to 200 ps
------------------------------------------

A trial build in a separate folder, not landed, added ``set_max_transition 200 [all_outputs]``
to the partition's port constraints and an ECO step that buffers a slow input port at its pin.
The partition's output transitions at a 10 fF load fell from up to 0.438 ns (``scan_out[22]``;
``scan_out[11]`` 0.366 ns, ``ring_out_data[12]`` 0.336 ns) to 0.108 ns at most, and the top met
setup by 31.2 ps and hold by 9.5 ps with no port needing the new buffer. But the partition's
changed placement missed setup by 1.6 ps (flow extraction) on the input port path into
``ch_data_q[136]``, whose input buffer was placed far from its pin (24 fF of port wire), so the
trial is not taken. Both figures are in ``runs.csv`` as ``028-partition-output-slew-trial``.

Flat timing
-----------

``tools/check_flat_timing.sh`` ran on the sign-off parasitics of both levels (the top's from the
crossings group, the partition's from ``--only parasitics``), every mode at SS and FF. It fails.
Across a partition's pins every path passes:

=========  ===============================  ===============================
Corner     worst setup across a boundary    worst hold across a boundary
=========  ===============================  ===============================
SS         +24.0 ps (partition 2's           +69.2 ps (spine to partition 1's
           ``llr_valid`` to the spine)       ``ch_data_q``)
FF         +241.3 ps                         +18.2 ps (reset to partition 6)
=========  ===============================  ===============================

The misses are on the top's own port paths: ``ch_data[39]`` to its port register -45.4 ps of
setup at SS, and ``ring_in_data[1]`` -26.3 ps of hold at FF. In the flattened design the port
delays are taken from a partition register (572 ps on the tree at SS) as the clock's mean
arrival, about 100 ps later than the top's own mean, so these paths are budgeted differently from
sign-off's top timing, which passes them. 1,288 tie-cell outputs have no parasitics, which the
check also fails. Both stand in Rewa-EQ design review as W12.

Partition checks on the layout of run 026
-----------------------------------------

* ``--only drc`` (eight jobs): pass, 1,741 s. The deck ran on 120 of the die's 600 windows,
  which sign-off draws; the SRAMs count as their LEF pins.
* The CI function step at the partition (``--only lock,design,bench,coverage,mutants``) with the
  bench of commit ``2bab5e1``: pass, mutants included.
* ``--only parasitics``: pass; its SPEF files served the flat timing above.
* ``--only clocks,sdc,constrained,exceptions`` (two jobs, 13,892 s, most of it in one timing
  audit an hour long for each mode): all four pass (clocks 24 items; 11 exceptions over 292
  endpoints).

Other checks of this run
------------------------

* ``make gate-checks`` on the routed netlists of ``09b0c72``: the scan shift passed on 204 of 204
  chains, and memory BIST through the TAP on all 72 macros with every fail bit clear.
  ``make equiv``: both routed netlists proved equal to the RTL (exit 0 at both levels).
* ``make clock-report-fault``: the clock report failed, as it must, on a copy of the routed
  partition whose register ahead of ``ch_credit`` takes its clock through eight added buffers
  (184.8 ps off the mean at SS against 33.9 ps).
* ``make scan-out-paths``: the 200 partition ``scan_out`` pins of the routed top reach only
  buffers, 200 lockup latches and the top's ``scan_out`` ports; with an injected functional load
  the check fails.
* The new ring check of the bench (``ring_out_data`` zero from a ring reset to the first beat)
  passed the registers run on the RTL and failed it with the last node's reset value changed to
  0x0008.

The build folder was remade once during these runs (21:42 to 22:01), when a change to a comment in
a constraint file restamped synthesis. The partition's routed netlist and views came out with the
same checksums, and sign-off's export of the rebuilt top (its DEF and netlists) has the same
checksums as that of the first build. The sign-off runs had exported their layouts before the rebuild, except the top's
DRC, which cut its windows from the GDS at 22:11, after it, and the mutants run, which started
after it.
