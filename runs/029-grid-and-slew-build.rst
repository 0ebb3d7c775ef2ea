Run 029: the partition's grid, port slew and the top's lockup latches, with sign-off runs
=========================================================================================

Build
-----

Three changes went into one build, made from an empty build folder at ten threads.

* The partition's M5 straps stand 2.7 um apart instead of 5.4 um, and the SRAMs' grid halo is
  1 um, half the rows' halo (Rewa-EQ design review, W14). With equal halos the core straps
  stopped on the rail of the first row beside each macro, which got no via stack. Sign-off's
  worst drop of run 027 sat on such a row.
* The partition bounds its outputs' transition to 200 ps, and its routed ECO first swaps the
  floorplan's input port buffers on paths short of the setup margin to SLVT (33 of them). The
  top's routed ECO buffers an input port at its pin where its loads see more than 272 ps, and
  calls the router again while violations remain (W11). The first call of the top's ECO had left
  43 violations in one crowded patch.
* The top's flow constraints bound the way from each chain-end lockup latch to its ``scan_out``
  pin to 850 ps (W15). Without the bound one latch stood 435 um from its pin and the top missed
  setup in shift by 33 ps in the flow's report.

The layouts were built from the content of commit ``c913f57``.

===================================  ==================  ==================
Figure (flow extraction)             eq_partition        rewa_eq
===================================  ==================  ==================
setup WNS after placement, func      +16.8 ps            +29.0 ps
setup WNS, func, SS                  +0.9 ps             +34.1 ps
hold WNS, FF                         +13.1 ps            +7.0 ps
setup WNS, shift                     +4,657.5 ps         +227.6 ps
global route overflow, last pass     4,178 tracks        22 tracks
router violations after the ECO      0                   0
cells after routing                  151,980             26,652
worst drop, flow's own analysis      11.0 / 9.8 mV       not judged here
===================================  ==================  ==================

The partition's flow drop fell from 35.8 mV on VDD and 29.8 mV on VSS (run 026's layout, same
analysis) and its global-route overflow rose from 1,357 tracks, which detailed routing cleared.
The partition's setup is thin. Its worst paths run from ``ch_data`` pins through a hold buffer
and the port buffer to registers up to 45 ps of wire away.

Own checks on the routed netlists
---------------------------------

Scan shift passes on all 204 chains, memory BIST through the TAP on all 72 macros, and both
routed netlists are equivalent to the RTL. The proof that nothing but buffers, lockup latches
and ``scan_out`` ports loads the partitions' ``scan_out`` pins passes, and fails with an injected
functional load.

Flat timing of the whole design on the sign-off parasitics of this layout:

=====  ======  ====================  =======  ========================================================================
Mode   Corner  Across partitions     Design   Worst miss
=====  ======  ====================  =======  ========================================================================
func   SS      +31.8 / +104.1 ps     pass
bist   SS      +31.8 / +104.1 ps     pass
shift  SS      +3,845 / +104.1 ps    fail     -5.3 ps hold, a ring crossing in a partition (W13)
func   FF      +283.6 / +37.2 ps     fail     -1.3 ps hold, ``ch_data[35]`` (W16)
bist   FF      +283.6 / +37.2 ps     fail     -1.3 ps hold, ``ch_data[35]`` (W16)
shift  FF      +4,525 / +37.2 ps     fail     -67.3 ps hold, ``header[4]`` to ``reg_address[4]`` in a partition (W13)
=====  ======  ====================  =======  ========================================================================

The check first stopped in every mode, because some full-adder outputs of these netlists sit on
no net at all. Such a driver now counts as unloaded (commit ``74e7059``).

Sign-off
--------

Both whole runs started side by side (``signoff run signoff/NAME.toml --record``, the partition at
four jobs and the top at ten) and both were killed by the kernel's out-of-memory killer. The
top's run went first, after 14 minutes, when its own process held 17 GB beside the partition's
gate-level compiles. The partition's run went after 2 hours 34 minutes, during its IR check,
when a group of the top's checks had been started beside it. Neither run gave a verdict or wrote
to ``runs/signoff.csv``. The checks that had reported stand below, and the rest were run on the
same layouts with ``--only``, one group at a time, each in its own output folder.

Partition, from the whole run:

===========================  ======================================================================
Check                        Result
===========================  ======================================================================
lock, design, bench          pass
size                         open: 131,840 cells against at most 123,000, as in run 027
structure, placement, grid   pass
crossings                    pass (10 items)
lvs                          pass (7 items); the kit has no LVS deck, so metal and vias were traced
                             to the cells' pins
macros, equiv                pass
coverage                     pass
electrical                   pass (19 items): every port's transition within the limit
parasitics, corners          pass
slack                        pass (54 items): setup +5.1 ps at SS, hold +12.8 ps at FF
rtl                          pass; 1,054 of 80,638 compare points rest on 20,000 random cycles
power                        pass (4 items)
===========================  ======================================================================

Top, from the whole run:

===========================  ======================================================================
Check                        Result
===========================  ======================================================================
lock, design, size           pass
structure, placement         pass
equiv, rtl                   pass
parasitics, corners          pass
crossings                    pass (17 items)
grid, macros                 pass
coverage                     pass
electrical                   open: one pin over the 0.32 ns limit, ``port_buffer22358/A`` at
                             0.363 ns at SS, the buffer of ``scan_in[202]`` (W11)
slack                        fail: hold -0.9 ps at FF on ``ch_data[35]`` into
                             ``u_channel_ingress.port_data[35]``, two endpoints by 1.0 ps in all
                             (W16); setup passes
===========================  ======================================================================

Excerpts from the logs::

   OPEN  size         1 of 2 items passed, 108 s
           fail cells: 1.3184e+05 cells (at most 1.23e+05), buffers and ties aside; 82000 planned
   PASS  electrical   19 of 19 items passed, 7736 s
   PASS  slack        54 of 54 items passed, 7762 s
   PASS  power        4 of 4 items passed, 8650 s

   OPEN  electrical   13 of 19 items passed, 291 s
           fail slew/func/SS: 1 pins over; worst port_buffer22358/A 0.3626 ns (at most 0.32)
   FAIL  slack        60 of 63 items passed, 294 s
           fail hold/func/FF: -0.000874 ns (at least 0), ch_data[35] to
                u_channel_ingress.port_data[35]$_DFF_P_/D; 2 of 11810 endpoints miss, by 0.000988 ns in all

Top, by groups afterwards (``--only``, each with ``--record``):

===========================  ======================================================================
Check                        Result
===========================  ======================================================================
routing                      pass (6 items)
lvs                          pass (7 items)
clocks                       pass (33 items)
sdc, constrained             pass (31 and 26 items)
exceptions                   pass (3 items)
drc                          pass: the deck's 258 rules on 1,199 of the die's 5,995 windows (the
                             draw of the default seed), no wire, via, pin or cell of the database
                             missing from the GDS; 730,891 markers lie in 16 rules that sign-off
                             does not judge because stock blocks break them too. The run took
                             3 h 47 min at ten jobs beside the other runs
power, ir                    pass: 11.67 mW of the top's own cells on the workload; drop 1.031%
                             (6.5 mV) on VDD and 0.842% on VSS against 1.6%
goals, bench                 pass: 92.18 tones per us and 2,600 cycles with the bench of commit
                             ``ca2c111``
===========================  ======================================================================

Partition, by groups afterwards:

===========================  ======================================================================
Check                        Result
===========================  ======================================================================
ir                           pass: 0.422% (2.66 mV) on VDD and 0.434% (2.73 mV) on VSS against
                             0.8%, fed over the 129 M6 pin shapes of each net; run 027 read 1.99%
                             and 0.83% on the old grid
routing                      pass (6 items)
drc                          pass (3 items), on the sampled windows of the default seed
===========================  ======================================================================

With the top's 1.031%, ``checks/ir_total.py`` adds up 1.466% (9.23 mV) against the 2.4% left at
the workload's power, and passes.

The DRC run's record step reported an error, since a run of DRC alone gives no figure to record.
The partition's IR run reported the same error for its record step. Not judged when this record
was written: the partition's gate-level simulation, mutants, clocks and constraint
checks, and the top's gate-level
simulation and mutants. The top's mutants check on the same RTL and bench
(commit ``ca2c111``) catches 24 of 30 over all modules and 15 of 20 in control logic. They stay in
``signoff/pending`` with their last judged figures, or as not judged.

A trial that raised the top's ECO hold margin from 3 to 12 ps (not taken) moved the top's hold
miss to ``ch_data[186]`` (-0.3 ps at sign-off), because its own extraction already read 7.6 ps
after the padding and the final report 5.3 ps, and it added a second slew pin
(``rebuffer21260/A``, 0.367 ns).
