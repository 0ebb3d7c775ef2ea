Run 001: first synthesis of both levels
=======================================

Both levels were synthesized at full size from the RTL as committed
(``MAC_COLUMNS`` = 4, its default), at the slow corner with all three
thresholds, registers kept as written and the partition read as a black box
at the top (``make synth``, 8 threads).

===============  ==============  ==========
Figure           eq_partition    rewa_eq
===============  ==============  ==========
cells            129,803         13,425
flops            21,992          4,261
clock gates      11              0
macros           9               8 (partitions)
SLVT             17,388 (13.4%)  86 (0.6%)
LVT              23,189 (17.9%)  407 (3.0%)
cell area        17,330 um2      2,021 um2
estimated slack  -206 ps         +3 ps
runtime          19 s            2 s
===============  ==============  ==========

Cell area leaves out the partition's nine SRAMs (13,095 um2). The counts are
from ``scripts/cell_counts.py`` on ``build/*/synth.v``; the slack is the
synthesis estimate of the layout, before any repair.

The partition is 3.2 times the planned 41,000 instances. The MAC array holds
13,406 of its 21,992 flops (the operand registers and about 3,000 flops a
lane), then come the refinement unit (2,193), the load buffer (1,607) and
the release queue (1,466). A side run with ``MAC_COLUMNS`` = 2 (not
committed) gave 89,653 cells, 15,986 flops (7,400 in the array) and an
estimated slack of -288 ps. Both sizes are above the 82,000 cells that the
partition's sign-off limit allows, and N = 2 gives only 56 M tones/s against
the 91.7 M needed, so the sizing is a decision for the architecture.

The estimate's worst paths are all inside the RTL's own pipeline stages:

==================  ===============  =========================================
Unit                Estimated slack  Path
==================  ===============  =========================================
u_refine            -206 ps          ``input_q`` to ``sum_i[4][27]``: decode,
                                     product and accumulate in one cycle
u_array             -205 ps          lane accumulator behind the product
u_mbist             -86 ps           ``bist_fail`` outputs behind logic, not
                                     straight from flops
ports               -27 ps           ``ch_valid`` enables 192 ``ch_data_q``
                                     flops directly
==================  ===============  =========================================

Consequences for the layout:

- The partition outline grows from about 190 x 170 um to 232.8 x 221.4 um
  (macros, cells and about 1,500 um2 of scan growth at 62%), and the die
  from about 820 x 410 um to 985 x 493 um.
- With 10 partition chains each chain holds 2,199 flops, over the limit
  of 1,200; the top's 3 chains hold 1,387 each. With 21 partition chains
  (1,047 flops) and 4 top chains (1,040) every chain would be under the
  limit and within 1% of the longest.

Not checked: equivalence of either netlist (the stages are written, the job
is not yet).
