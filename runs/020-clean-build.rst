Run 020: the CI flow on a clean checkout
========================================

We ran the flow part of ``make ci`` (``make ci-flow ci-early``, 6 threads) on a fresh clone of
commit 6c1c15d, then once more at commit dbfe821 after the scan and clock-tap fixes, which re-ran
only the stages whose inputs changed. The figures below are from the second build. This is the first build with 24 chains per
partition and four at the top, and with the RTL changes of the second timing round.

==================================  ================  ================
Figure                              eq_partition      rewa_eq
==================================  ================  ================
synthesized cells                   130,460           12,882
flops                               26,216            4,273
SLVT share (synthesis)              11.0%             0.6%
utilization                         63.1% (of 62%)    not applicable
chains, flops a chain               24, 1,092-1,093   4, 1,043-1,044
placed WNS, func (SS)               -237.1 ps         -3,449.1 ps
placed TNS, func (SS)               -49,741 ps        -689,688 ps
placed hold WNS                     +2.6 ps           +7.2 ps
routed WNS, func (SS)               -247.2 ps         not routed
routed hold WNS, shift              -12.5 ps          not routed
router DRC markers                  0                 not routed
equivalence with the RTL            equivalent (39 s) equivalent (3 s)
==================================  ================  ================

The layout check passes at both levels (pin sides, macro orientations and channels, chain
limits and balance, lockup latches, synchronizers, plain channels of 11.00, 10.90 and 10.50 um,
die 1,023.0 x 511.6 um at 1.999 to 1). The early sign-off run passes sdc, constrained, exceptions
and the tap rule at both levels.

The first equivalence attempt on the routed partition failed at every macro clock pin: the clock
tap hook had climbed through each macro's clock gate and fed the macros from the ungated net. The
climb now stops at the gate. The top's placed netlist was refused because the scan swap had turned
84 TAP flops into scan flops that the stitcher then left off the chains with floating scan inputs;
the stitcher now ties each such scan input to the flop's own data input. Both proofs pass after
these two changes.

The setup misses are unchanged in kind. At the partition the worst endpoints are the scan_out
ports behind the chain-end lockup latches, which func mode times although they carry no data
there, then the lane product stage, the sequencer decode and refinement. At the top almost every
miss is a scan path timed in func mode; the functional misses are in the channel dealer. Neither
level meets the placed bound of -34 ps (5% of the period).
