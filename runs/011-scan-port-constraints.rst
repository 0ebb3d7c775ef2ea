Run 011: scan ports in the functional and flow constraints
==========================================================

After run 010 the partition's worst functional endpoints were the
``scan_out`` ports behind the chains' end latches, and the top's functional
slack of -3.47 ns was the scan outputs timed against ``ring_clk``. A first
placement in this session, with the old constraints on the same netlist,
started its last setup repair at -391 ps on 31,612 endpoints, the worst
``u_array.u_lane_gate.u_cell/SE``: the scan enable, timed as a core input
with 400 ps outside, reached every clock gate's SE pin at 678 ps.

Three causes, and what we changed:

- Scan outputs carried a second output delay against ``ring_clk``
  (``-add_delay``), since a chain may end in either domain. From a
  core-domain chain end that is a core-to-ring crossing, whose
  ``set_max_delay 678`` then wins over the port delay (at the top
  678 - 3,200 ps). Chains carry data only in shift, where both clocks come
  from one tester edge, so the core clock's budget serves a chain ending in
  either domain. The ring budget on ``scan_out`` is gone at both levels, and
  every port keeps its budget against ``core_clk``.
- In ``func`` and ``bist`` (``scan_en`` held low) ``scan_in`` reaches only
  SI pins and ``scan_out`` shows a functional flop's state that nothing
  samples. Both mode files now have ``set_false_path -setup`` from
  ``scan_in*`` to ``core_clk`` and to ``scan_out*``, with the reason above
  them; hold stays. A chain that starts in another domain (ring in the
  partition, ring and TCK at the top) is a crossing, which must keep a
  bound, so ``scan_in`` into those domains gets ``set_max_delay
  -ignore_clock_latency`` of one shift period (10 ns) in place of the
  678 ps bound on functional words. With that bound at 678 ps the worst
  routed partition path was ``scan_in[23]`` into the ring-domain SI of
  ``u_ring_node.u_acknowledge_sync.stage[1]`` (-219 ps), and a plain false
  path failed the early check at the top (``crossings/func: core_clk to
  ring_clk: no bound on the paths to u_partition_0/scan_in[23]``).
- The flow constraints, which keep ``scan_en`` and ``test_mode`` free so
  that shift paths get hold repair, now give paths from ``scan_en``,
  ``test_mode`` and ``scan_in`` and paths to ``scan_out`` a multicycle of 14
  core cycles (9.5 ns, under the 10 ns shift period) for setup, with hold at
  the launch edge. The chains that start in another domain get the same
  10 ns bound as above, because the crossing bound would win over the
  multicycle there.

Early checks on the last build's placements, ``signoff run
signoff/NAME.toml --early build/NAME/placed.def --out build/sdc/NAME_early``::

    eq_partition
    PASS  exceptions   3 of 3 items passed, 336 s
    PASS  constrained  26 of 26 items passed, 336 s
    PASS  sdc          30 of 30 items passed, 337 s
    figures: timed_endpoints=1.5574e+05 exceptions=11 excepted_endpoints=288 max_delays_ns=10.678
    SIGNOFF PARTIAL eq_partition (not signed off): 5 passed

    rewa_eq
    PASS  constrained  26 of 26 items passed, 71 s
    PASS  exceptions   3 of 3 items passed, 71 s
    PASS  sdc          31 of 31 items passed, 72 s
    figures: timed_endpoints=35105 exceptions=25 excepted_endpoints=1736 max_delays_ns=58.678
    SIGNOFF PARTIAL rewa_eq (not signed off): 5 passed

The top's early check needs the partition's typical view, which the views'
make rule now writes beside the slow and fast ones.

Partition, setup at the slow corner and hold at the fast one (routed with
extracted parasitics):

==================  ====================  ====================  ====================
Stage, mode         Run 010               Second build          Last build (run 014)
==================  ====================  ====================  ====================
placement, func     -225.2 / -40,434      +12.5 / 0             +16.0 / 0
routed, func        -275.3 / -139,234     -27.2 / -1,011        -28.9 / -60
routed, shift       +4,360, hold -6.4     +4,237.5, hold -23.7  +4,193.6, hold +4.5
==================  ====================  ====================  ====================

(WNS / TNS in ps; func and bist are equal.) The last setup repair after
placement now starts at -85.6 ps on 271 endpoints and ends at +2.1 ps. The
routed misses are inside the partition, on the ``ch_data_q`` port registers
(-28.9 ps) and, in the second build, the macro read data into
``u_inverse_store.macro_data`` (-27.2 ps). The shift hold misses of the
second build were the ring node's functional core-to-ring paths
(``u_ring_node.reg_address[5]``, as in run 008); run 014 says how they were
closed.

The RTL at this run already holds other changes since run 010, so the
before column counts more than the constraints; the -391 ps against
-85.6 ps at the start of the same repair, on netlists synthesized from the
same RTL, is the constraints' share.
