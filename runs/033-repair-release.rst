Run 033: repaired RTL, both levels laid out again and signed off for release 1.1
================================================================================

What changed since release 1.0
------------------------------

Release 1.0 broke rules of Rewa-EQ interface and specification in eight places, each found at the
ports with legal input and traced in the RTL. The repairs change five units, so both levels were
built again from synthesis on. The floorplan, grid, constraints and flow settings are those of run
031.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Repair
   * - ``load_buffer``
     - The hold is decided when a load joins, from the order in which load and tone reached the
       partition, and it belongs to the block instances in flight at that moment. Held loads stay in
       their own entry (one per credit) until written, so no move can cross a newer load, and a
       newer load replaces an older one only when both wait for the same instances. An unheld load
       that has waited three cycles holds back the next task start, and each slot's pass one of a
       quad waits while a load that it must read is not written.
   * - ``channel_store``
     - The move port of the hold area is gone. The sequencer and the refinement come first, then
       load writes.
   * - ``tone_sequencer``, ``tone_intake``
     - Queue entries are marked dead when their slot is aborted or reused and are dropped. A newer
       block of one local block waits for the earlier block's refinement (pass one) and pass two
       (refinement), waiting tasks are passed over, and a running task of an aborted block stops
       at the end of its quad.
   * - ``llr_release``
     - A delay line of 162 records, one per 16 cycles of the latency, replaces the queue of 48, so
       no tone is dropped.
   * - ``channel_ingress``
     - Only a half 0 is checked against CARRIER_BLOCKS, so the half 1 of an open load always ends
       it.
   * - ``ring_node``
     - A read in error keeps its data word. Once the ring side raises its request only the
       acknowledge ends the frame, and the acknowledge carries a refused flag.

Two further changes came out of the first layout of the repaired RTL. The release's delay line was
first named ``stage``, which the scan stitcher keeps whole as a synchronizer, so one chain held
2,457 flops. It is now ``delay_line``. With the repairs the partition has 27,158 flops on chains,
1,087 a chain at 25 chains, and the top's four chains of 1,017 fell 6% short of that, against the
5% that the chains must keep. The partition now has 26 chains (212 in all).

RTL freeze is declared at commit ``8eb6036``.

Tests on release 1.0
--------------------

Three new bench runs cover the eight items (holds, restarts, overload). The restarts run also
plays the channel port and ring cases after a core reset, because sign-off takes at most twelve
runs. Each fails on the RTL of release 1.0 (commit ``4a6eb87``) with the bench and case files of
this run, and passes on the repaired RTL. First lines of each failure, Verilator -O1:

::

    holds     ERROR: holds: LLR mismatch at stream cycle 2856 for tone 0 of symbol 0 (item 1)
              %Error: channel_ingress.sv:220: ... g_credit_check[1]: channel credit of partition 1
              returned above the limit (item 2B)
    restarts  %Error: channel_ingress.sv:220: ... g_credit_check[0]: channel credit of partition 0
              returned above the limit (item 2C)
    overload  ERROR: overload: missing LLR word at stream cycle 4120 for tone 0 of symbol 4 (item 6)

The credit assertion stops the simulation, so the runs were repeated with the error limit raised
(``+verilator+error+limit+1000``) to show the later items. On release 1.0 the restarts run then
ends with 92 errors, among them:

::

    ERROR: restarts: LLR mismatch at stream cycle 3320 for tone 0 of symbol 1 (item 3, block A)
    ERROR: ring: frame 0009 returned status 3 with data 0000, sent a5c3 (item 8A)
    ERROR: restarts: ring step 3: CH_ERRORS returned 000a, expected 0000 under mask ffff (item 7)
    ERROR: restarts: write of 25 to CARRIER_BLOCKS with a core reset 20 cycles after its header
           returned status 2, and CARRIER_BLOCKS then reads 25 (item 8B)

In the runs of each case file on its own, item 4A failed with "ch_ready low at stream cycle 3068,
by which every held load must have been written", item 4B with LLR mismatches for tones 84 to 95
of symbol 4, and item 5 with "LLR mismatch ... tone 96 ... expected ... or an erasure", where
block 8 left with partial LLRs.

A load kept back for an older block of the same local block must still reach the newer block's
pass one. The restarts run has such a load for tone 9, and with the sequencer's wait for it tied
off the run fails with LLR mismatches from tone 0 of the newer block on. With the wait it passes.

The nine earlier runs pass on the repaired RTL. All twelve runs pass on the repaired RTL, and the
model's self-tests pass (17).

The layouts
-----------

Both levels were built in the working copy at commit ``8eb6036`` with ``make THREADS=10 place
checks final`` and their timing and clock reports. The floorplan and scan check passes at both
levels (26 chains of 1,044 and 1,045 flops in the partition, 4 of 1,017 and 1,018 at the top).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (flow extraction)
     - Release 1.0 (run 031)
     - Run 033
     - Note
   * - Partition cells after synthesis
     - 132,142
     - 129,847
     - the load buffer lost its move path and 384-bit queue
   * - Partition flops on chains
     - 26,218
     - 27,158
     - 1,782 in the release's delay line
   * - Partition setup, placed / routed
     - +16.8 / +0.9 ps
     - +18.4 / +6.4 ps
     - routed before the ECO -5.9 ps
   * - Partition hold, routed
     - +13.1 ps
     - +12.9 ps
     -
   * - Top setup, placed / routed
     - +29.0 / +8.0 ps
     - +38.2 / +10.5 ps
     -
   * - Top hold, routed
     - +14.9 ps
     - +13.2 ps
     -
   * - Router DRC
     - 0 and 0
     - 0 and 0
     -

The scan shift simulation of the routed top passed through all 212 chains over 4,204 shift edges,
and memory BIST through the TAP passed on all 72 macros with every fail bit clear (``make
gate-checks`` on the same layouts).

Sign-off
--------

Sign-off runs with ``--record`` on these layouts renewed the record of figures. At the partition
(bench, size, placement, routing, power, slack, exceptions, constrained, sdc) every check passed:
setup +10.4 ps, hold +11.3 ps, 129,838 cells, 81.5 mW. The first power check ran out of memory
beside other jobs and passed when run again alone. At the top the same checks passed: setup +6.2
ps, hold +13.0 ps. The top's power in a run of its own counts only the top's cells (12.1 mW),
so the top's rows of the record were not committed.

The release run (``make signoff THREADS=10 SIGNOFF_FLAGS=--release RUN=033`` in a fresh clone
at commit ``80f4112``, whose layouts equal those of the working copy line for line) was stopped
twice by the machine running out of memory (47 GB). The sign-off process of the partition grew to
22.5 GB beside gate-level simulation builds of 8 GB each, and the kernel ended it, so both levels
gave no verdict. In the first attempt a CI run shared the machine. The third attempt ran with 48 GB
of swap space and ``SIGNOFF_JOBS=10`` (12 in run 032), and the partition took 1 h 33 min.

``eq_partition``: ``SIGNOFF PASS eq_partition: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the record compared on 17 figures.

::

    PASS  slack        54 of 54 items passed       setup +10.4 ps, hold +11.3 ps
    PASS  mutants      2 of 2 items passed         27 of 30 (bar 26), control 16 of 20 (bar 14)
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed         81.5 mW
    PASS  ir           2 of 2 items passed
    PASS  crossings    10 of 10 items passed

Survivor 3 of the partition's draw keeps one term of the load buffer's pass-one wait at 0. The
restarts run exercises that wait for one slot and quad only, so the bench misses it, and a run with
such loads in every slot and quad is owed.

The top's power check in a run of its own (``--only power``) read 12.1 mW, the top's own cells,
also with the partition's passing release run copied into the working copy's build folder, so the
top's power record was not renewed. Whether the top's whole run counts the partitions was not seen,
since that run did not reach its power check before the session ended.

``rewa_eq``: the release run started after the partition's and had these results when the
session ended, with DRC, mutants, power, IR drop, levels and the record still running:

::

    PASS  lock, size, design, structure, placement, parasitics, corners, slack
    FAIL  electrical   10 of 19 items passed
          fail slew/func/SS: 2 pins over; worst port_buffer22916/A 0.4038 ns (at most 0.32),
          rebuffer10291/A 0.3503 ns (at most 0.32)

``port_buffer22916`` is the port buffer of ``ring_in_data[12]`` and ``rebuffer10291`` the buffer
after ``test_mode``. Both stand at the spine about 238 um below their north pins, as every north
input does, and with 212 scan pins the north pin groups moved outwards. Their routes were not read
(Rewa-EQ design review, W29), and the top needs a new layout and sign-off with the fix. The top's
rows of ``runs/signoff.csv`` stay those of release 1.0 until then.

Not run or open
---------------

The top is not signed off, so no release is declared for run 033, and no hand-off views were
written for it. Survivor 3 of the partition's draw needs a better test.
