Run 035: bench tests for the top's mutant survivors, the saturation run at the partition
========================================================================================

What changed since run 034
--------------------------

Only the bench and the partition's design file. The RTL (frozen at ``8eb6036``) and the layouts
of release 1.1 (commit ``b221f53``) are unchanged: CI's build of commit ``231e94a`` wrote DEFs
identical to those of run 034 at both levels.

- The top's mutant draw of run 034 left mutants 2 and 7, which change an output in legal use and
  had no test. The loads run now ends with two loads for tone 95 that pass in turn through entry
  4 of partition 7's load buffer behind held loads for tones 84 to 87 (stream
  ``loads_same_word``), and the overload run ends with fifteen blocks of partition 0 whose last
  tone comes late, so that tone 8, 4 or 0 misses its release in each of the five slots while its
  vector store word holds an earlier block's LLRs (stream ``overload_late``). Rewa-EQ testbench,
  sections Runs and Mutants, describes both (commit ``4a93461``).
- The partition's design file listed eleven of the twelve bench runs and left out saturation,
  which catches the partition's control survivor 94 (commit ``231e94a``).
- The mbist run now reads MBIST_STATUS once right after the start and requires no done bit there,
  which catches the top's control survivor 106, a march that ends after its first element
  (commit ``79ff7b3``).

Checks on copies of the RTL
---------------------------

Both new streams were checked on copies of the RTL outside the repository, with plusargs that keep
one term stuck, built as sign-off builds the bench (Verilator, -O1), and on sign-off's mutated top
netlist of run 034 built into the new bench with sign-off's own command lines.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Change
     - Run
     - Result
   * - none (RTL)
     - loads, overload
     - pass
   * - load buffer entry e of partition p kept matching
     - loads
     - fails for p = 7, e = 4 (12 LLR mismatches in block 7) and for p = 0, e = 0 or 1 and
       p = 7, e = 0; passes for the other entries of partitions 0 and 7
   * - release word w of partition 0 kept marked
     - overload
     - fails for exactly the 15 words at tones 0, 4 and 8 of each slot, passes for the other 45
   * - sign-off's mutant 2 (top, run 034)
     - loads
     - fails: 12 LLR mismatches, the first "LLR mismatch at stream cycle 4200 for tone 84 of
       symbol 0"
   * - sign-off's mutant 7 (top, run 034)
     - overload
     - fails: "LLR mismatch at stream cycle 21076 for tone 4 of symbol 13" and ERASURES 0x77
       against 0x78
   * - no mutant on the mutated netlist
     - loads, overload
     - pass (3.8 s and 8.1 s of CPU)
   * - sign-off's control mutant 94 (partition, run 034)
     - saturation
     - fails: "partition 3 HELD_LOADS returned 01d2, expected ffff" (11 s of CPU)
   * - sign-off's control mutant 106 (top, run 034), bench of ``79ff7b3``
     - mbist
     - fails: "MBIST done bits 00100000 914 core cycles after the start, before ten passes of 256
       accesses"; passes with no mutant (5.2 s of CPU each)

On the RTL the loads run took 1.9 to 2.0 s of CPU before and after the change, and the overload
run 2.2 to 2.4 s before and 2.9 to 3.0 s after, measured one after the other on this machine.

CI
--

``.ci/run`` from a clean clone of commit ``231e94a`` with an empty HOME passed in 24 min 24 s
(1,464 s): synthesis 23 s, layout 692 s, the function runs 1,389 s (partition) and 1,405 s (top),
the early runs 749 s and 142 s, and every check of the layouts. Sign-off's bench notes that the
runs took 64 s (partition) and 65 s (top) together, over the 40 s that it aims at, while the
machine ran the other CI steps beside them.

.. list-table:: Function checks in CI at ``231e94a``
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Coverage (lines, branches)
     - Mutants over all modules (bar 26 of 30)
     - Mutants in control logic (bar 14 of 20)
   * - ``eq_partition``
     - 99.57%, 99.02%
     - 29 caught, survivor 29
     - 17 caught (94 now caught; 91, 100 and 109 proved to change no output and redrawn),
       survivors 98, 99 and 110
   * - ``rewa_eq``
     - 99.47%, 97.36%
     - 25 caught (2 and 7 now caught), survivors 1, 3, 4, 14 and 18
     - 14 caught, survivors 92, 95, 96, 101, 106 and 107

``.ci/run`` from a clean clone of commit ``79ff7b3``, which adds the mbist run's check, passed in
56 min 20 s (3,380 s) while the partition's release run (stopped after 25 minutes, see below) and
then its gate simulation shared the machine: layout 1,740 s, function runs 2,157 s (partition)
and 3,354 s (top), every step passing. The partition's function check gave the same figures as at
``231e94a``. The top's mutant check caught 25 of 30 and 15 of 20 in control logic (106 now
caught), with survivors 1, 3, 4, 14 and 18 and, in control logic, 92, 95, 96, 101 and 107. The
bench noted 78 s for the runs together on the loaded machine. The layouts' DEFs were again
identical to run 034's.

In CI at ``231e94a`` the top's mutant proofs did not get as far as in run 034: the step that builds their model
was killed for memory after about eight minutes (the kernel's log names yosys at 20 GB), while
the partition's function run and the early runs ran beside it.

The top's mutant check in a run of its own
------------------------------------------

``signoff run signoff/rewa_eq.toml --only mutants -j 5`` on a clean clone of ``231e94a``, alone on
the machine after the first minutes, took 1,929 s. The proof model was built this time (about 19
minutes, up to 20 GB), but every proof command still runs under ``prlimit --cpu=20`` and every
proof log is empty, so no survivor was replaced: 25 of 30 caught (bar 26, open) and 14 of 20 in
control logic (bar 14, pass), with the same survivors as in CI. The project's survivor proofs
cover mutants 1 and 3, which leaves 25 of 28 (89%, against 85%). The item stays in
``signoff/pending`` as a fault of the sign-off command.

The partition's release run
---------------------------

``signoff run signoff/eq_partition.toml --release -j 9`` on a clean clone of ``231e94a`` (the
layouts of CI's build, identical to run 034's) gave SIGNOFF PASS: 29 checks passed, not
applicable frozen, antenna, rebuilt, levels and faults, in 91 min 19 s. It ran beside the top's
mutant check for its first minutes and beside the top's gate simulation for six more.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 751 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1065 s
   PASS  slack        54 of 54 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 3827 s
   PASS  gatesim      24 of 24 items passed, 4094 s
   PASS  mutants      2 of 2 items passed, 4370 s
           all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   PASS  power        4 of 4 items passed, 5102 s
   PASS  ir           2 of 2 items passed, 5430 s
           drop/VDD 0.72222 % (at most 0.8), drop/VSS 0.35603 % (at most 0.8)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eq_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 034's record (setup +10.4 ps, hold +11.3 ps, 81.46 mW), which the record
check compared. The mutant survivors are 29 (all modules) and 98, 99 and 110 (control logic), as
in CI. An earlier start of this run was stopped after ten minutes, when it and the top's mutant
check together filled the memory and the swap; every check it had reached had passed. A release
run of the partition at ``79ff7b3`` was started beside CI and stopped after 25 minutes, because the
two together filled the memory and the swap; the checks it had reached (lock, design, size,
placement, structure, grid, equiv) had passed. The partition's gate simulation at ``79ff7b3`` ran
in its own run instead (below).

Gate simulations
----------------

``signoff run signoff/rewa_eq.toml --only gatesim -j 5`` on a clean clone passed 24 of 24 items,
each of the twelve runs on the top's synthesized netlist and on its final netlist: in 358 s at
``231e94a`` and in 429 s at ``79ff7b3``. The partition's gate simulation at ``231e94a`` passed
within its release run (24 of 24, above). At ``79ff7b3`` it ran on its own
(``signoff run signoff/eq_partition.toml --only gatesim -j 6``) and passed 24 of 24 items in
4,284 s (71 min 33 s), with CI's last steps sharing the machine for its first 17 minutes and the
top's gate simulation for 7 more.

Not run
-------

The top's other sign-off checks were not run again: they read the layouts, the constraints and the
limits, none of which changed, and the top's bench, coverage and mutant checks ran in CI. The
record of run 034 holds them. The partition's release run was not repeated at ``79ff7b3``, whose
only change is the mbist run's added read; CI's function checks and the gate simulation cover the
bench there.
