===========================
Rewa-EQ integration notes
===========================

Rewa-EQ is delivered as one hard block, ``rewa_eq``, a rectangle of 1,083.024 x 541.62 um with its
long axis west to east. Inside it stand eight placed and routed copies of the partition
``eq_partition``, in two rows of four with the top's spine between them, and each partition holds
nine of the 72 SRAM macros. Tones and channel loads enter on the west edge, LLRs leave on the east
edge, and the clocks, resets, register ring, TAP and scan ports are on the north edge. What the
ports do is specified in Rewa-EQ interface, and the floorplan is derived in Rewa-EQ specification,
section Floorplan. These notes give what the chip needs to place, time, power, start and test the
block.

Figures come from run 034, the layouts of both levels built from commit ``b221f53`` (the RTL of
the freeze at ``8eb6036``), unless a table or sentence names another run. The partition's layout
and the top's placement and clock tree are those of run 033. The partition is signed off on these
layouts and the top is open on its mutant check (see Views), and the hand-off views of run 034
were written from them. Each figure is given once, so a later release run replaces it in one
place.

Views
=====

``make handoff RUN=NNN`` writes the views of both levels from their final databases into
``build/handoff/``, where NNN is the run in ``runs/`` that made the layouts. Each session of the
layout tool writes one corner or one mode, and on the layouts of run 031 the whole job took 98 s
at four threads. The folder also holds a manifest (``manifest.json``, and ``manifest.txt`` to read)
with every file's size and SHA-256, the routed databases' SHA-256, the commit and whether the work
tree was clean, the run, and how each kind of view was made. ``make signoff`` leaves its shift and
BIST simulation logs in ``build/handoff/logs/``, and the manifest lists them when they are there.
The job fails, and leaves no manifest, when a view is missing, empty or cut short.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - ``rewa_eq.gds`` as the flow streamed it, with the eight partitions in it, and
       ``eq_partition.gds``. The job checks that the top's ``eq_partition`` cell equals the
       partition's own GDS (and merges that GDS in with KLayout where it does not). The 72 SRAMs
       are placed as empty cells, because the kit has an abstract only for ``fakeram_256x128`` and
       ``fakeram7_64x256``.
   * - LEF
     - an abstract of each level with every used layer blocked over the outline. Signal pins are on
       their edges on M4 to M7. The top's supply pins are the ends of its grid at the die edge (M1,
       M2, M6 and M8) and its 345 M9 straps under the bumps (172 VDD, 173 VSS), which
       ``scripts/supply_pins.py`` adds from the routed DEF. M9 holds nothing but those straps, so
       the top's abstract has no M9 obstruction.
   * - Liberty
     - one timing model a corner for each level, SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), from the routed database with the layout's constraints less the input
       drivers, so ``scan_en`` keeps its arcs. Each model is written in a session with only its
       own corner loaded, because with several loaded the fast model takes the slow
       clock-to-output. The partition's clock-to-output tables span 216 to 535 ps at FF, 255 to
       708 ps at TT and 327 to 1,026 ps at SS (run 032).
   * - netlist
     - the routed Verilog netlist of the top and of ``eq_partition``, with scan stitched
   * - SPEF
     - one file a corner (slow and fast) for each level, to read with ``-path`` for each
       partition instance in flat timing. The platform's extraction rules hold one model, so the
       two corners carry the same parasitics.
   * - SDC
     - one file a mode (func, shift and bist) for each level, in ps and fF, written out after the
       mode's constraints were read on the routed database, so nothing is sourced. Port delays name
       the register pin nearest the clock tree's mean arrival in that layout. The bist file equals
       the func file.

The macros' Liberty is typical only, so the SS and FF models carry a 10% derate on the macro paths
and their figures are estimates. The timing models hold no exception given with ``-through`` or
``-to`` (the false paths through the partitions' ``scan_out`` pins, for one), so a path that such
an exception relaxes is timed in full at the chip. The top's abstract opens no window over its
pins, as the partition's does for the top's router.

``make signoff`` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on
the partition and then on the top (the top reads the partition's views), runs the project's own
checks and writes the logs of the scan shift simulation and of memory BIST on the routed netlists
into ``build/handoff/logs/``. The block is signed off when both levels give ``SIGNOFF PASS`` and
those checks pass. Until then every open item stands in ``signoff/pending`` with its figure.

.. list-table:: Sign-off, release run 034 (commit ``b221f53``)
   :header-rows: 1
   :widths: 16 18 10 30 13 13

   * - Level
     - Verdict
     - Checks passed
     - Open
     - Setup (SS)
     - Hold (FF)
   * - ``eq_partition``
     - SIGNOFF PASS
     - 29
     - none
     - +10.4 ps
     - +11.3 ps
   * - ``rewa_eq``
     - SIGNOFF FAIL at the release bars
     - 26, then 3 of 4 in a run of their own
     - mutants, 23 of 30 caught (bar 26)
     - +16.2 ps
     - +13.1 ps

The partition is signed off and the top is not, although every mode meets setup and hold at both
levels and every check of the project's own passes on the same layouts. In the top's release run
crossings failed on a stale entry of the configuration, now removed, and a full disk stopped DRC,
IR drop and the mutant check, which then ran again in a run of their own (the record of run 034).
The top's open check is a fault of the sign-off command, whose mutant proofs can't run at the
top's size. Run 035 extended the bench on the same layouts: the partition's release run passed
again at commit ``231e94a``, and at commit ``79ff7b3`` the top's mutant check catches 25 of 30
(bar 26).

Pins
====

All signal pins sit on the die edge. Each group is laid out in name order, so a bus keeps its bit
order with bit 0 at the south end of the west and east edges and at the west end of the north edge.
Neighbouring pins alternate between the edge's two layers, about 0.48 um apart. The positions below
are pin centres read from the routed DEF.

.. list-table:: Signal pins, run 033 (commit ``8eb6036``, RTL freeze)
   :header-rows: 1
   :widths: 13 35 7 8 9 28

   * - Group
     - Ports
     - Pins
     - Side
     - Layers
     - Centres along the edge (um)
   * - channel
     - ``ch_data[191:0]``, ``ch_tone[11:0]``, ``ch_half``, ``ch_valid`` in, ``ch_ready`` out
     - 207
     - west
     - M4, M6
     - y 189.948 to 288.828
   * - tone
     - ``tone_data[127:0]``, ``tone_first``, ``tone_valid`` in
     - 130
     - west
     - M4, M6
     - y 289.296 to 351.228
   * - LLR
     - ``llr_data[191:0]``, ``llr_first``, ``llr_valid`` out
     - 194
     - east
     - M4, M6
     - y 224.268 to 316.880
   * - ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]`` in,
       ``ring_out_valid``, ``ring_out_data[15:0]`` out
     - 36
     - north
     - M5, M7
     - x 424.284 to 441.104
   * - scan enable
     - ``scan_en`` in
     - 1
     - north
     - M5
     - x 441.564
   * - scan in
     - ``scan_in[211:0]``
     - 212
     - north
     - M5, M7
     - x 442.064 to 554.128
   * - core clock
     - ``core_clk``, ``core_rst_n`` in, amid the scan inputs over the middle channel
     - 2
     - north
     - M5
     - x 541.260 and 541.740
   * - scan out
     - ``scan_out[211:0]``
     - 212
     - north
     - M5, M7
     - x 554.604 to 655.888
   * - TAP and test mode
     - ``tck``, ``tdi``, ``tdo`` out, ``test_mode``, ``tms``, ``trst_n``
     - 6
     - north
     - M5, M7
     - x 656.364 to 658.768

The block routes signals on M1 to M7 and its supplies on M8 and M9. Over the partitions the top
uses M7 alone, so the north inputs run about 235 um down to the spine on M7 before their first
buffer, at three times the minimum spacing (Rewa-EQ design review, W11 and W29). Their transition holds with the driver that sign-off assumes,
``BUFx4_ASAP7_75t_R``, with little to spare (see Known weaknesses), so the chip should drive the
north pins at least that strongly.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - func and bist
     - shift
     - Relation
   * - ``core_clk``
     - 0.678 ns (1474.56 MHz)
     - 10 ns
     - twelve times the 122.88 Msps sample rate
   * - ``ring_clk``
     - 8 ns (125 MHz)
     - 10 ns
     - asynchronous to ``core_clk`` in func and bist, the same tester edge in shift
   * - ``tck``
     - 40 ns (25 MHz)
     - 40 ns, held low while the chains shift
     - asynchronous to both in every mode

Every crossing between the three clocks is inside the block behind synchronizers, so the chip
needs no constraint between them. The timing of every mode uses 20 ps of setup and 8 ps of hold
uncertainty, a 5% derate on cells and wires, and 10% on the macros.

The clock report of each level gives the insertion delay from the clock pin to every register and
the spread of the port registers, which are the first registers behind each input and the last
ones ahead of each output. A port register passes when it lies within 5% of the period of the
clock's mean arrival (30 ps at least). The partition's figures run from its own clock pin, so a
register inside a partition sees the top's tree to that pin and then the partition's tree.

.. list-table:: Clock trees after routing, run 034 for ``rewa_eq`` and run 033 for ``eq_partition`` (flow extraction)
   :header-rows: 1
   :widths: 13 10 7 10 22 8 8 22

   * - Level
     - Clock
     - Corner
     - Registers
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Port registers
     - Port registers: span, worst off the mean, limit (ps)
   * - ``rewa_eq``
     - ``core_clk``
     - SS
     - 3,966
     - 498.4 / 508.4 / 528.4
     - 30.0
     - 537
     - 504.0 to 517.4, 8.9, 33.9
   * - ``rewa_eq``
     - ``core_clk``
     - FF
     - 3,966
     - 338.9 / 349.6 / 369.5
     - 30.5
     - 537
     - 344.1 to 359.2, 9.6, 33.9
   * - ``rewa_eq``
     - ``ring_clk``
     - SS
     - 108
     - 506.7 / 514.9 / 518.2
     - 11.5
     - 35
     - 506.7 to 518.1, 8.3, 400
   * - ``rewa_eq``
     - ``ring_clk``
     - FF
     - 108
     - 342.5 / 349.4 / 352.1
     - 9.6
     - 35
     - 342.5 to 352.1, 7.0, 400
   * - ``rewa_eq``
     - ``tck``
     - SS
     - 199
     - 202.9 / 212.1 / 222.8
     - 19.9
     - 8
     - 206.2 to 222.5, 10.3, 2,000
   * - ``rewa_eq``
     - ``tck``
     - FF
     - 199
     - 133.2 / 141.5 / 152.9
     - 19.7
     - 8
     - 135.0 to 152.5, 11.0, 2,000
   * - ``eq_partition``
     - ``core_clk``
     - SS
     - 27,092
     - 243.3 / 256.7 / 276.3
     - 33.0
     - 598
     - 245.4 to 271.8, 15.1, 33.9
   * - ``eq_partition``
     - ``core_clk``
     - FF
     - 27,092
     - 155.2 / 170.2 / 191.2
     - 36.0
     - 598
     - 160.6 to 191.0, 20.8, 33.9
   * - ``eq_partition``
     - ``ring_clk``
     - SS
     - 75
     - 237.9 / 239.3 / 240.1
     - 2.2
     - 34
     - 237.9 to 240.1, 1.5, 400
   * - ``eq_partition``
     - ``ring_clk``
     - FF
     - 75
     - 125.0 / 126.4 / 127.0
     - 2.1
     - 34
     - 125.0 to 126.8, 1.4, 400

Port budgets
------------

Each budget is the share of the cycle that the chip takes outside the block. It counts from the
port register nearest the clock's mean arrival, not from the edge at the clock pin. Take the tone
inputs as an example. The chip has 270 ps from the edge at the block's tone registers, which
arrives the mean insertion delay of ``core_clk`` in the table above after the edge at the pin. The
chip's tree should therefore reach its own tone source that much later than the block's
``core_clk`` pin. A source clocked later takes the difference from the 270 ps, and one clocked
earlier takes it from the block's hold margin.

Inputs are taken as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 10 fF. The least
input and output delay is 0 on every port.

.. list-table:: func and bist
   :header-rows: 1
   :widths: 34 14 18 34

   * - Ports
     - Clock
     - Outside
     - Inside at setup (period less outside less 20 ps)
   * - ``tone_*``
     - ``core_clk``
     - 270 ps
     - 388 ps
   * - ``ch_valid``, ``ch_tone``, ``ch_half``, ``ch_data`` in, ``ch_ready`` out
     - ``core_clk``
     - 340 ps, because the channel estimator sits farther away
     - 318 ps
   * - ``llr_*``
     - ``core_clk``
     - 305 ps
     - 353 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 3.2 ns (40%)
     - 4.78 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - 16 ns (40%)
     - 23.98 ns
   * - ``tdo``
     - ``tck``
     - 16 ns (40%)
     - 4 ns from the falling edge, which launches it (half a period less the budget)
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40%
     - setup not checked, since the chains carry data only in shift
   * - ``core_rst_n``, ``ring_rst_n``, ``trst_n``
     - asynchronous
     - none
     - one period of the pin's own clock to its synchronizer (to the TAP for ``trst_n``), with no
       removal check

In shift every port gets 40% of its clock's period outside, which is 4 ns on the 10 ns shift
clock and 16 ns on ``tck``.

Flat timing
-----------

Sign-off times the top with the partitions as Liberty views, so each clock's mean arrival counts
the top's own registers alone. In a flat run with the partitions' netlists and SPEF, the
partitions' registers join the mean and pull it about 100 ps later, which moves every port budget.
A flat run must therefore take each clock's port reference from the top's own register nearest
that mean, as the project's flat timing check does (Rewa-EQ design checks, section Flat timing,
and Rewa-EQ design review, W12).

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains. In the DEF their pins
are the ends of the grid at the die edge (M1 and M2 rails, M6 straps and M8 straps). The chip feeds
the block from bumps over its whole area, which land on the M9 straps. Those straps are pins in the
hand-off LEF but not in the DEF or the GDS, whose labels stand only at the die edge, so the chip's
LVS joins a bump to the block's supply through the metal of the strap.

The top's grid has 0.544 um pairs of M7 straps every 5.265 um, with a VSS and VDD pair on each
partition column's centre line, and 2 um pairs of M8 and M9 straps every 6.25 um. The M7 straps land
on the partitions' M6 supply pins (Rewa-EQ design review, W17).

The bump plan is a 50 um array counted from the die's origin, with the first bump centred at
(25, 25) um. VDD and VSS alternate along both axes, and a bump whose row and column add up to an even
number is VDD, so the first bump is VDD. The die holds 21 columns and 10 rows, 210 bumps, 105 for
each rail. Sign-off takes each bump's 16 um pad as feeding the three M9 straps of its net that pass
under it, which gives 315 supply sources a rail in the top's sign-off configuration
(``scripts/power_bumps.py`` writes them from the routed DEF). The chip's bump array must follow the
same pitch, origin and rail order, or the drop figures below do not hold.

Static drop is signed off at SS with the activity of the testbench's workload run (back-to-back
four-layer 256-QAM slots at the full tone rate). The specification's limit is 3% at 1.25 times that
power, which is 2.4% at the workload's power. The drops of the two levels add, so each level has
its own share of the 2.4%, given as its limit below.

.. list-table:: Static IR drop at the workload's power, run 034 sign-off
   :header-rows: 1
   :widths: 34 18 18 18 12

   * - Level
     - VDD
     - VSS
     - Worst rail
     - Limit
   * - ``eq_partition``, its pins to its cells
     - 0.72% (4.55 mV)
     - 0.36% (2.24 mV)
     - 0.72%
     - 0.8%
   * - ``rewa_eq``, bumps to the partition pins, with the partitions' power
     - 1.02% (6.43 mV)
     - 1.01% (6.38 mV)
     - 1.02%
     - 1.6%
   * - both levels added (``checks/ir_total.py``)
     -
     -
     - 1.74% (10.98 mV)
     - 2.4%

In the same runs the block draws 663.8 mW at SS on the workload, with each partition at 81.5 mW.
The macros count 2.8 mW for each 256x128 and 2.2 mW for each 64x256 on top of their Liberty power.

Resets and start-up
===================

``core_rst_n``, ``ring_rst_n`` and ``trst_n`` are active low and asynchronous at the pins. The block
synchronizes ``core_rst_n`` and ``ring_rst_n`` itself, and each must be held low for at least 16
cycles of its clock with the clock running, so that the reset reaches every unit of its domain.
``trst_n`` resets the TAP directly and needs no clock. The resets are independent, and what each
does alone is given in Rewa-EQ interface, section Resets at the ports. We recommend this order at
power-up:

1. Assert all three resets and start ``core_clk`` and ``ring_clk``.
2. Release ``ring_rst_n`` and ``core_rst_n``, in either order. Counting the first edge that samples
   the reset high as edge 1, ``ch_ready`` is high after core edge 6 and the ring takes a header from
   ring edge 6.
3. Release ``trst_n`` with ``tms`` held high. The first ``tck`` edge after that is taken by the TAP.
   A chip that never uses the TAP can leave ``trst_n`` low and ``tck`` stopped.
4. Program the registers below over the ring, load the channel of every tone, and start the tones
   with ``tone_first``.

A core reset returns the settings to their reset values, so step 4 follows every core reset. A ring
frame that meets a core reset returns refused (status 2) or done, and the host sends a refused one
again. After a core reset or a BIST run the tone port drops tones until the next ``tone_first``,
and the channel store must be loaded again before the LLRs are used.

Registers to program
--------------------

The partition settings are written to all eight partitions at once with a broadcast frame. For
example, the header 0x8402 (broadcast, hop count 1, address 0x02) followed by the data word 0x000C
sets LLR_SCALE in every partition, and the frame returns with status 1. A partition takes the
settings for a block at the block's first tone, so a change made between symbols switches every
partition at the same point.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 14 42

   * - Register
     - Node, address
     - Reset
     - Program to
     - Reason
   * - LLR_SCALE
     - partitions, 0x02
     - 0x0100
     - 0x000C
     - The reset value drives most LLRs to plus or minus 31 (Rewa-EQ design review, W3).
   * - REFINE_STEP
     - partitions, 0x01
     - 0x1555
     - 0x0AAA
     - The reference model leaves 0.36 of the channel error with 0x0AAA against 0.47 with the
       reset value (W3).
   * - NOISE_VAR
     - partitions, 0x00
     - 0x0100
     - the receiver's noise variance, scale 2^-12
     - It regularizes every inversion and enters the bias removal. Below 0x0040 (2^-6), the least
       value that the testbench runs, more tones come out wrong (W1).
   * - CARRIER_BLOCKS
     - top, 0x02
     - 273
     - the carrier's number of resource blocks
     - Only for a carrier below 100 MHz. The supported sizes are listed in Rewa-EQ specification,
       section Latency, and the new size applies from the next ``tone_first``.

Test access
===========

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001. Data
registers shift least significant bit first, and there is no boundary-scan register. ``tdo``
changes on the falling edge of ``tck`` and has no high-impedance state, which matters if the chip
chains this TAP with others. Test-Logic-Reset selects IDCODE and clears MBIST_CTRL and SCAN_SETUP.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - IR
     - Instruction
     - DR bits
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - 0x1EA01001: version 0x1, part number 0xEA01, manufacturer identity 0x000 (no JEDEC code is
       claimed), bit 0 set
   * - 0x8
     - MBIST_CTRL
     - 1
     - BIST start level
   * - 0x9
     - MBIST_STATUS
     - 80
     - fail bit of macro m in partition p at bit 9p+m, done bit of partition p at bit 72+p
   * - 0xA
     - SCAN_SETUP
     - 1
     - bit 0 forces every datapath clock gate on
   * - 0xF and every other code
     - BYPASS
     - 1
     - captures 0

Memory BIST runs through the TAP on all 72 macros at once. The tester loads MBIST_CTRL with 0 and
then 1, reads MBIST_STATUS until the eight done bits are set, checks the 72 fail bits and loads
MBIST_CTRL with 0 again. The march takes a few microseconds at core speed, and the ports are closed
while it runs. Rewa-EQ interface, section TAP, gives the steps and the macro numbers, and Rewa-EQ memory BIST
map names the macro behind every fail bit.

Scan chains
-----------

There are 212 chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 26p to 26p+25 are
the chains of partition p, and chains 208 to 211 are the top's. Every partition chain leaves
through a lockup latch beside its ``scan_out`` pin, clocked like the chain's last flop, so
``scan_out`` changes half a shift period after the rising edge. Each scan flop passes its inverted
state on, so a chain of odd length inverts, and the latches do not invert. The top's own chains end
on a flop, so their ``scan_out`` changes just after the rising edge. Rewa-EQ scan chain map gives
every chain's flops, domains and latches, and lists the flops left off the chains.

.. list-table:: Chains, run 033 (commit ``8eb6036``, RTL freeze)
   :header-rows: 1
   :widths: 24 12 18 46

   * - Chains
     - Flops
     - Polarity
     - Domains and lockup latches
   * - 26p to 26p+13
     - 1,045
     - inverting
     - ``core_clk``
   * - 26p+14 to 26p+24
     - 1,044
     - not inverting
     - ``core_clk``
   * - 26p+25
     - 1,044
     - not inverting
     - ``ring_clk`` then ``core_clk``, with a lockup latch between them
   * - 208 and 209
     - 1,018
     - not inverting
     - ``core_clk``
   * - 210
     - 1,017
     - inverting
     - ``core_clk``
   * - 211
     - 1,017
     - inverting
     - ``ring_clk`` then ``core_clk``, with a lockup latch between them

The top leaves 204 flops off the chains: the four stages of its two reset synchronizers and the
200 registers clocked by ``tck``. The shift simulation of the routed netlists of run 031 passed on
all 204 chains over 4,220 shift edges, and memory BIST through the TAP passed on all 72 macros with
every fail bit clear.

Shift and capture
-----------------

To shift, the tester holds ``scan_en`` and ``test_mode`` high, holds the three resets high and
``tck`` low, and drives ``core_clk`` and ``ring_clk`` from one 100 MHz shift clock. The simulation
changes the inputs a quarter period before each rising edge and strobes ``scan_out`` a quarter
period after the falling edge, once the lockup latches have passed their bit. Shift needs no
setting of SCAN_SETUP, because every clock gate takes its test enable from ``scan_en``. For capture
the tester loads SCAN_SETUP with 1 first, so that every gated register receives the capture
clock. TAP reset clears it.

The two clock trees of the top do not reach a partition's clock pins together, so a ring and core
crossing inside a partition can miss hold when both clocks pulse on one edge (Rewa-EQ design review,
W13). Every such path ends on the D pin of a scan flop, which a shift never selects. The shift
mode's constraints therefore leave out hold on these paths, and ``checks/scan_d_pins.py`` proves
on the routed netlists that the SE pin of every scan flop is driven from ``scan_en``. Flat timing
of the whole design then passes in shift at both corners (run 032: hold +26.2 ps at SS and +12.7 ps at FF).

No mode times a capture cycle in which both clocks pulse together, so the tester must apply
capture with one clock at a time: a capture pulse on ``core_clk`` alone or on ``ring_clk`` alone,
with the other clock held still. A slower capture rate does not help, because these paths miss
hold, and hold does not depend on the period.

Known weaknesses
================

Rewa-EQ design review keeps every finding. These are the ones that stay open or that bear on the
chip. The rest are fixed inside the block and leave nothing for the chip to do.

.. list-table::
   :header-rows: 1
   :widths: 6 58 12 24

   * - No.
     - Weakness
     - State
     - For the chip
   * - W1
     - The inversion works in too few bits for channels with a small eigenvalue. At low noise
       variance (high SNR) some tones come out wrong: 12.9% lie more than half a level off at a
       noise variance of 2^-8, 1.7% at 2^-6 and none at 2^-3.
     - open
     - LLR quality drops at high SNR
   * - W2
     - The reliability weight stops growing at about 15 dB, so layers above it get the same LLR
       weight.
     - open
     - the LLRs of strong layers are understated
   * - W3
     - The reset values of LLR_SCALE and REFINE_STEP are poor choices.
     - by programming
     - program both, see Registers to program
   * - W4
     - The inverse is written to its two macros per partition but never read back. Those macros
       serve only BIST.
     - open
     - none, since nothing is seen at the ports
   * - W5
     - Each MAC lane keeps a whole tone's working set, so a partition has about 130,000 cells
       (129,847 after synthesis in run 033) against the planned 41,000. This is the partition's
       open sign-off item.
     - open
     - area and power stand as measured
   * - W9
     - The C++ simulator mis-simulates the kit's flops behind deep clock branches.
     - worked around
     - check a gate-level failure in a C++ simulator against this before suspecting the netlist
   * - W11
     - The north inputs run a long way on M7 to their first buffer (see Pins), on wires kept at
       three times the minimum spacing. Their worst transition at sign-off is 0.294 ns at SS
       against the 0.32 ns limit, at the first load of ``core_rst_n`` (run 034).
     - fixed, small margin
     - drive the north pins as Pins says
   * - W12
     - A flat run counts the partitions' registers into the mean clock arrival and moves the port
       budgets.
     - fixed in the check
     - take the port reference from the top's registers, see Flat timing
   * - W13
     - In shift the two clock trees reach a partition at different times, and ring and core
       crossings that end on scan flops' D pins miss hold if both clocks pulse together.
     - excepted in shift
     - capture with one clock at a time
   * - W16
     - Hold on the tone and channel port registers is padded beyond the other paths, which costs
       them setup.
     - fixed
     - keep to those ports' budgets, since the block's worst setup path at sign-off is a channel
       input
