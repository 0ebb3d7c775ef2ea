Run 026: scan, clock tree and routed ECO, rebuilt from a clean checkout
=======================================================================

Run 022 left the top 98 ps short after routing and its shift paths several hundred picoseconds
short. Three causes stood behind that. The flow constraints held the scan paths as multicycles,
which gave the shift mode's hold checks a full period the wrong way; the top's port registers
sat on a 736 ps tree whose 5% derates, with no common-path credit for input delays taken against
a reference pin, ate the port budget; and the ECO stage that the flow lacked left the last tens
of picoseconds of setup and hold to the router.

Runs 023 to 025 took these in turn, and run 026 is the same commit (``0d1802e``) built again from
an empty build folder at ten threads. Its figures equal run 025's to the tenth of a picosecond.

* Run 023 replaced the multicycles by false paths from ``scan_en`` and ``test_mode``, bounded
  ``scan_in`` and ``scan_out`` by ``set_max_delay`` (6,000 ps at the ports, 4,000 ps through a
  partition's ``scan_out`` at the top), and moved to 25 chains a partition with a lockup latch at
  each top block exit. The partition closed to -3.0 ps and the top to -8.5 ps, but the top's hold
  at SS fell to -50.8 ps.
* Run 024 built both trees from ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` in SLVT, which shortened
  the top's tree from 736 to about 470 ps and with it the derated part of every port path. The
  partition read -5.3 ps and the top -4.5 ps.
* Run 025 added the routed ECO stage (extraction, setup then hold repair, incremental routing of
  the changed nets, fill) with 10 ps of setup margin and 3 ps of hold margin. Both levels then met
  setup and hold in every mode.

==================================  ==================  ==================
Figure                              eq_partition        rewa_eq
==================================  ==================  ==================
synthesized cells                   132,142             12,981
cells after routing                 153,949             27,737
SLVT share after routing            10.3%               15.1%
utilization at placement            63.1% (of 62%)      77.0% of the die
chains, flops a chain               25, 1,048-1,049     4, 1,017-1,018
placed WNS, func and bist           +18.7 ps            +31.9 ps
placed WNS, shift                   +4,708.7 ps         +175.3 ps
ECO, setup WNS before / after       -12.2 / +7.7 ps     +33.1 / +27.6 ps
ECO, hold WNS before / after        +12.2 / +13.6 ps    -11.0 / +2.3 ps
routed WNS, func and bist           +8.5 ps             +21.6 ps
routed hold WNS, func (FF)          +10.8 ps            +6.5 ps
routed WNS, shift (setup / hold)    +4,695.8 / +10.8    +140.8 / +6.5 ps
global route overflow, last pass    1,357 tracks        9 tracks
router DRC markers                  0                   0
==================================  ==================  ==================

Slack here is the flow's own, from its extraction, with setup at SS and hold at FF. The sign-off
figures are in the record of the whole sign-off run.

The clock report (``final_clock.txt``) measures each tree at the registers.

===========  ======  ===================  ==========  ==================================
Level        Clock   Insertion, SS        Skew, SS    Port registers off the mean, SS
===========  ======  ===================  ==========  ==================================
partition    core    240 to 264 ps        23.8 ps     11.7 ps (bound 33.9 ps)
partition    ring    236 to 237 ps        0.8 ps      0.4 ps
top          core    452 to 481 ps        29.2 ps     15.3 ps (bound 33.9 ps)
top          ring    574 to 584 ps        10.2 ps     5.5 ps
top          tck     186 to 207 ps        20.9 ps     7.8 ps
===========  ======  ===================  ==========  ==================================

On the routed netlists of the whole design, the scan shift simulation passed on all 204 chains
and memory BIST through the TAP passed on all 72 macros, every fail bit clear. Both routed
netlists were proved equal to the RTL with ``scan_en`` held at 0.

Two things stay weak. The partition's global route still ends with 1,357 tracks of overflow,
which the detailed router clears with no violation but which leaves little room for a later ECO.
And the partition is 132,142 synthesized cells against the specification's bound of 123,000,
as signoff/pending says.
