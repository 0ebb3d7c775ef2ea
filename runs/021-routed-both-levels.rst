Run 021: both levels routed in the CI flow
==========================================

This is the CI flow (``make ci-flow ci-early``, 6 to 8 threads) on a fresh clone of commit d09854f,
which joins the second RTL timing round with the scan-port constraints, the partition's pin
windows and the 70.7 um spine of runs 011 to 014. Setup is at SS and hold at FF, from the flow's
own extraction, not from sign-off's.

==================================  ==================  ==================
Figure                              eq_partition        rewa_eq
==================================  ==================  ==================
synthesized cells                   130,460             12,882
cells after routing                 155,087             29,814
SLVT share after routing            9.6%                18.8%
utilization at placement            63.7% (of 62%)      76.9% of the die
chains, flops a chain               24, 1,092-1,093     4, 1,043-1,044
placed WNS, func                    +11.5 ps            -46.1 ps
placed WNS, shift                   +4,207 ps           -1,066 ps
routed WNS / TNS, func              -2.7 / -15 ps       -104 / -15,215 ps
routed hold WNS, func (FF)          -1.5 ps             +2.1 ps
routed hold WNS, shift              -1.5 ps             -587 ps
global route overflow               28 tracks           26 tracks
router DRC markers                  0                   0
==================================  ==================  ==================

Before the scan-port constraints of run 011 the partition placed at -237 ps, almost all of it on
scan paths that func mode timed though no scan data moves there. With them, and with the RTL
changes of the second timing round, the partition meets setup at placement and misses by 2.7 ps
after routing. Its hold miss of 1.5 ps sits at the tone port registers, which take the 400 ps
input budget from outside.

At the top the worst functional paths after routing end at the channel port registers
(``u_channel_ingress.port_data``), clocked later than the mean arrival that their budget counts
from. In shift, the partitions' chain ends reach the north scan pins through about 50 buffers
after a lockup latch that launches on the falling edge, and the chain step from the TAP's flops
into the ring domain misses hold by 587 ps because tck is asynchronous to the shift clock. Those
TAP flops must leave the chains; that is the next scan change.

Both equivalence proofs pass on this build, and the layout check and the early sign-off runs pass
at both levels.
