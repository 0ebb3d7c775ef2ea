===========================
Rewa-EQ integration notes
===========================

Rewa-EQ is delivered as one hardened block, ``rewa_eq``, with its eight ``eq_partition`` copies
already placed and routed inside it. The chip sees one rectangle of about 820 x 410 um (the
measured outline replaces this figure at RTL freeze) with tone and channel pins on the west edge,
LLR pins on the east edge, and clock, ring, TAP and scan pins on the north edge. Port behaviour is
specified in Rewa-EQ interface. This note covers what the chip needs to place, time, power and test
the block.

Hand-off views
==============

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
   :widths: 22 78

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
       M2, M6 and M8); the M9 straps under the bumps are not pins in it.
   * - Liberty
     - one timing model a corner for each level, SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), from the routed database with the layout's constraints less the input
       drivers, so ``scan_en`` keeps its arcs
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

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - func and bist
     - shift
     - Relation
   * - ``core_clk``
     - 1474.56 MHz (0.678 ns)
     - 100 MHz (10 ns)
     - 12 times the 122.88 Msps sample rate
   * - ``ring_clk``
     - 125 MHz (8 ns)
     - 100 MHz (10 ns)
     - asynchronous to ``core_clk`` in func and bist, the same tester edge in shift
   * - ``tck``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - asynchronous to both in every mode

The block's budgets assume 20 ps of setup and 8 ps of hold uncertainty at the pins and count from the
mean clock arrival at the port registers. Every crossing between the clocks is inside the block
behind synchronizers, so the chip needs no constraint between them.

That mean covers the top's own registers, since sign-off times the top with the partitions as
Liberty views. A flat run with the partitions' netlists must keep it so, or the partitions'
later registers move every port budget. The flat timing check reads the SDC once for the clocks,
sets ``port_reference(CLOCK)`` to the top register nearest that mean and reads the SDC again
(Rewa-EQ design checks, section Flat timing).

Resets
======

All three resets are active low and asynchronous at the pins, and the block synchronizes
``core_rst_n`` and ``ring_rst_n`` itself. The chip must hold each of these two low for at least 16
cycles of its clock with the clock running. The resets are independent and may come in any order.
A sensible power-up order is the following:

1. Assert all three resets and start ``core_clk`` and ``ring_clk``.
2. Release ``ring_rst_n`` and ``core_rst_n``. The core ports open seven core cycles later, which is
   seen as ``ch_ready`` rising.
3. Release ``trst_n`` with ``tms`` held high.
4. Write the settings over the ring (a broadcast frame reaches all partitions), load the channels,
   and start the tones with ``tone_first``. The reset values of LLR_SCALE and REFINE_STEP are not
   the ones to run with: LLR_SCALE = 0x0100 saturates most LLRs, so we recommend 0x000C (about two
   LLR steps per natural-log unit) and REFINE_STEP = 0x0AAA, which the model found to leave less
   channel error than the reset value.

``trst_n`` resets the TAP asynchronously and works with ``tck`` stopped, so a handset that leaves
``tck`` idle can keep ``trst_n`` low and the TAP stays harmless. The other resets may be asserted
alone at any time. What each does is given in Rewa-EQ interface, section Resets at the ports.

Port budgets
============

Each budget is the share of the period that the chip takes outside the block. Inputs are taken as
driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - Ports
     - Clock
     - Outside
     - Inside (period minus outside minus 20 ps)
     - Reason
   * - ``tone_*``
     - ``core_clk``
     - 270 ps
     - 388 ps
     - tone source beside the block
   * - ``ch_*``, both ways
     - ``core_clk``
     - 340 ps
     - 318 ps
     - the channel estimator sits farther away
   * - ``llr_*``
     - ``core_clk``
     - 305 ps
     - 353 ps
     - decoder input
   * - ``ring_*``
     - ``ring_clk``
     - 3.2 ns (40%)
     - 4.78 ns
     -
   * - ``tms``, ``tdi``
     - ``tck``
     - 16 ns (40%)
     - 24 ns
     -
   * - ``tdo``
     - ``tck``, falling edge
     - 16 ns (40%)
     - 4 ns after the falling edge
     - launched on the falling edge
   * - every other port, and all ports in shift
     - its clock
     - 40%
     - 60% less 20 ps
     -

Every port of both levels is registered next to its pin, so the block adds no combinational path
between its ports. The partitions give their ports 400 ps outside at the top's spine, and flat
timing across both levels confirms the split.

Power and bumps
===============

The block takes its supply from bumps on a 50 um array over its whole area, VDD and VSS
alternating, 64 of each over 820 x 410 um. The top's grid uses M8 and M9 and lands on the
partitions' M6 straps through M7. The chip's bump array must line up with the block's grid at the
50 um pitch.

Static drop is signed off at SS with the activity of the workload run, 1.6% at the top and 0.8% in
each partition, which together meet the specification's limit of 3% at 1.25 times that power. The
macros count 2.8 mW for each 256x128 and 2.2 mW for each 64x256, 187 mW for the 72 macros. The
total power of the workload run is recorded with the sign-off results.

Test access
===========

Scan has 204 chains (``SCAN_CHAINS``), 25 in each partition and four at the top, shifted at
100 MHz with ``scan_en`` and ``test_mode`` high. No chain may hold more than 1,200 flops and every
chain must be within 5% of the longest. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, with
chains 0 to 199 in partition k div 25 and chains 200 to 203 at the top.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Flops per chain
   * - 0 to 199
     - 25 per partition, each leaving through a lockup latch at the top
     - given in the chain map
   * - 200 to 203
     - top
     - given in the chain map

The chain map also lists the flops left off the chains (the reset synchronizers and every register
clocked by ``tck``) with the reason. The SDFHx1 flops have only a QN output, so a chain inverts where it holds an odd number of
them.

Memory BIST runs through the TAP on all 72 macros at once. The tester loads MBIST_CTRL with 0 and
then 1, polls MBIST_STATUS until the eight done bits are set, reads the 72 fail bits, and loads
MBIST_CTRL with 0 again. The steps and the bit map are in Rewa-EQ interface, section TAP. The IDCODE
is 0x1EA01001.

Checks
======

Sign-off is the installed ``signoff`` command with one configuration per level:

.. code-block:: sh

   signoff run signoff/eq_partition.toml
   signoff run signoff/rewa_eq.toml

The partition must pass before the top, because the top reads its views. ``make signoff`` rebuilds
both levels from a clean checkout to GDS and runs these two and the project's own checks: the
floorplan and scan check, flat timing across both levels, the shift simulation through every chain
and the MBIST fault test. The block is signed off when both levels give ``SIGNOFF PASS`` and those
checks pass. Open items stand in ``signoff/pending`` with their figures until then.
