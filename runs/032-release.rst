Run 032: release 1.0, the whole sign-off from a clean checkout
================================================================

What changed since run 031
--------------------------

No input of the layouts changed. The specification's limits now plan the partition at 132,000
cells (size bar 198,000) and add the frozen outline as a die-area goal at both levels. The shift
constraints of the top drop hold on ring and core crossings that end on a scan flop's D pin, with
``checks/scan_d_pins.py`` as their proof (Rewa-EQ design review, W13). The top's sign-off
configuration sets ``patience = 10``. The sign-off record of the top's timing was renewed for the
two new exceptions in a timing run of its own, since a release run compares with the record and
cannot write it.

The run
-------

A fresh clone of commit ``a4296a3`` with an empty build folder ran
``make signoff THREADS=10 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release RUN=032`` (15 cores, 47 GB).
It took 3 h 0 min: 9 min of build, 1 h 8 min of partition sign-off, 1 h 34 min of top sign-off
(DRC alone 1 h 33 min of it) and 9 min of own checks and hand-off views. The routed netlists and
DEF files equal those of run 031 line for line, so every layout figure of run 031 holds.

::

    build                        PASS
    signoff eq_partition         PASS
    signoff rewa_eq              FAIL: SIGNOFF FAIL rewa_eq (not signed off): 29 passed; failed: mutants
    scan_shift                   PASS      SCAN SHIFT PASS: 204 chains, 4220 edges
    mbist                        PASS      MBIST GATE PASS: 72 macros in 8 partitions, every fail bit clear
    xprop                        PASS
    flat_timing                  PASS      (func, bist, shift at SS and FF)
    ir_total                     PASS      sum 1.424 % (8.97 mV), limit 2.40 %
    layout_check                 PASS
    clock_report                 PASS
    slvt, open_slack, route_drc  PASS      (both levels)
    proofs                       PASS      (equivalence, scan-out paths, scan D pins, maps, manifest fault)
    handoff                      PASS

Sign-off
--------

``eq_partition``: ``SIGNOFF PASS eq_partition: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. The release bars hold, the lock was compared and the record check
passed on 17 figures.

``rewa_eq``: ``SIGNOFF FAIL rewa_eq (not signed off): 29 passed; failed: mutants``. At the release
bars an open item fails, and the mutants check stays at 25 of 30 over all modules (bar 26; control
logic 15 of 20, bar 14). Patience did not reach the mutant proofs, whose command lines still
carry a 20 s CPU limit, so mutants 4 and 14 stayed undecided. The levels check passed on the
partition's passing run of the same GDS and RTL.

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - Level
     - Check
     - Slack
     - Worst path (sign-off, func)
   * - partition
     - setup SS
     - +5.1 ps
     - ``ch_data[153]`` to ``ch_data_q[153]`` (port budget)
   * - partition
     - hold FF
     - +12.8 ps
     - ``u_inverse_store.macro_data[214]`` to ``macro_data[148]``
   * - top
     - setup SS
     - +10.3 ps
     - ``ch_data[89]`` to ``u_channel_ingress.port_data[89]`` (port budget)
   * - top
     - hold FF
     - +14.4 ps
     - ``u_spine_stage_0.llr_data_out[131]`` to ``llr_data_out[123]``

Flat timing of the whole design passes in every mode at both corners: worst setup +10.8 ps (func
and bist, SS), worst hold +12.7 ps (FF); shift passes at +26.2 ps hold at SS and +12.7 ps at FF.
IR drop: partition 0.43%, top 0.99% (VDD), sum 1.42% against 2.4%. Power 643.7 mW for the top
with its partitions.

Hand-off
--------

``make handoff RUN=032`` wrote 22 views and a manifest naming commit ``a4296a3`` (clean tree)
and run 032. The macros are empty cells in the GDS, since the kit ships only their abstracts, and
the two SPEF corners are equal, since the platform has one set of RC rules.

Not run or open
---------------

The top's mutants row stays in ``signoff/pending``. CI's new parallel layout of ``make ci`` was not
timed here, since the release run held the machine.
