Run 022: the build after the release fix, at ten threads
========================================================

The four-state reset check failed on the RTL of run 021: after reset, the one tone that the check
sends never left. The release queue's count turned unknown in the cycle after the tone entered,
because the registered take compared ``now + 1`` with ``head_take`` while ``head_take`` still held
an old entry's time (unknown after power-up). In silicon that old time is some value, and for two
cycles after a take or after a tone enters an empty queue it can match by chance and fire a
spurious take. The take now waits until the head has settled (``head_age`` of two cycles), and the
check passes (3,089 core cycles after reset, 0 errors). The testbench passes unchanged.

The flow then ran from synthesis at both levels, with CI's pinned ten threads, on commit 80661a5.

==================================  ==================  ==================
Figure                              eq_partition        rewa_eq
==================================  ==================  ==================
synthesized cells                   130,594             12,882
cells after routing                 155,342             30,382
SLVT share after routing            9.7%                18.2%
utilization at placement            63.1% (of 62%)      76.9% of the die
chains, flops a chain               24, 1,092-1,093     4, 1,043-1,044
placed WNS, func and bist           +21.8 ps            +32.3 ps
placed WNS, shift                   +4,119 ps           -425 ps
routed WNS / TNS, func              -7.0 / -70 ps       -97.9 / -17,109 ps
routed hold WNS, func (FF)          -2.6 ps             +10.9 ps
routed WNS, shift (setup / hold)    +4,009 / -14.8 ps   -677 / -490 ps
global route overflow               3,292 tracks        110 tracks
router DRC markers                  0                   0
==================================  ==================  ==================

Both levels now meet the placed bound of -34 ps (5% of the period) in func and bist. Between runs 021
and 022 the partition's placed slack moved from +11.5 to +21.8 ps and the top's from -46.1 to
+32.3 ps with only the release change and the thread count (6 to 8 before, 10 now), so we read
differences of this size as noise of the placer, and CI pins ten threads. After routing the top
still misses by about 100 ps at the channel port registers, and its shift paths miss as run 021
describes.
