=======================
Rewa-EQ specification
=======================

Rewa-EQ equalizes the four receive antennas of one 100 MHz 5G NR carrier (273 resource blocks at
30 kHz spacing) with a 4x4 MMSE detector and decision-directed channel refinement, and hands 192 bits
of LLRs per tone to the decoder. It is built in ASAP7 at 1474.56 MHz, twelve times the 122.88 Msps
sample rate. The top level ``rewa_eq`` holds eight copies of one hardened partition,
``eq_partition`` (instances ``u_partition_0`` to ``u_partition_7``), about 346,000 instances and
72 SRAMs in all.

Figures called planned or estimated in this document come from the plan and the reference model.
They are replaced by measured figures from the RTL and the layout at RTL freeze. The ports, the
registers and every rule that is visible at them are given in Rewa-EQ interface.

Data flow
=========

Tones arrive on the west edge in frequency order, at most one every 16 core cycles. The top counts
tones from ``tone_first`` and deals resource block r (twelve tones) to partition r mod 8, where it
is local block r div 8. A pipelined spine between the two rows of partitions carries each tone east
to its partition. The partition runs pass one on each tone as it arrives, which forms the Gram
matrix, inverts it with regularization, equalizes and takes a hard 256-QAM decision. Once the
twelve decisions of a block exist, the refinement unit re-estimates the block's channel from them
and writes the refined channel of each tone back. Pass two then inverts the refined channel again
and runs max-log soft detection.

Each partition releases a tone's LLRs a fixed number of cycles after the tone reached it, and the
spine carries them east to the output. A partition in column c sits c spine stages from the west
end and 3 - c stages from the east end, so every tone passes the same number of stages and leaves
exactly L cycles after it entered. The schedule therefore restores tone order without a reorder
buffer. Two partitions never emit in the same cycle, because their tones never entered in the same
cycle.

Rates
-----

We size the design for back-to-back 256-QAM symbols on the full carrier. At 30 kHz there are 28,000
symbols a second.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Derivation
   * - Tones needed
     - 273 x 12 = 3,276 tones a symbol, and 3,276 x 28,000 = 91.7 M tones/s
   * - Input limit
     - 1474.56 MHz / 16 = 92.16 M tones/s, 0.5% above the need
   * - Symbol period
     - 1474.56 MHz / 28,000 = 52,663 cycles, of which 3,276 x 16 = 52,416 carry tones
   * - Block period per partition
     - 8 partitions x 12 tones x 16 cycles = 1,536 cycles
   * - Array cost
     - about 420 complex multiply-accumulates a tone, so 420/N cycles a tone on N one-lane columns.
       At N = 4 this is 105 cycles a tone and 1,260 a block, 82% of 1,536
   * - Capacity
     - 8 x 1474.56 MHz / 105 = 112 M tones/s at N = 4
   * - Channel loads
     - one load per tone and slot of 14 symbols, 3,276 loads in 0.5 ms. That is 6.55 M loads/s or
       13.1 M beats/s, one beat every 112 cycles on average

N is the parameter ``MAC_COLUMNS`` of ``eq_partition``. The RTL takes 2 or 4, because a task puts
the four tones of a quad on the lanes and five lanes would leave one idle. N = 2 gives
8 x 1474.56 MHz / 210 = 56 M tones/s, which carries a 60 MHz carrier (162 blocks, 54.4 M tones/s)
without erasures only when its tones are spread over the symbol, each partition's blocks about 2,600
cycles apart (52,663 cycles for 20.25 blocks), because a partition then needs about 2,350 cycles a
block, more than the 1,536-cycle block period of the full tone rate.
N = 3 would give 84 M tones/s, too little for 100 MHz. The design is therefore built at N = 4.

The symbol boundary is the tightest point of the schedule. Because 273 mod 8 = 1, partition 0
receives block 272 and the next symbol's block 0 only 192 cycles apart, once a symbol. The schedule
below shows that the partition absorbs this and drains the backlog within four blocks.

Units
=====

Top ``rewa_eq``, about 18,000 instances:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``tone_ingress``
     - tone port register, spacing and tone_first rules, tone counter and dealer
   * - ``channel_ingress``
     - channel port, pairing check of the two halves, tone to partition and local address, one
       credit counter per partition
   * - ``spine_stage`` (four)
     - one per column. East-going tone and channel pipeline with a valid per partition, LLR merge,
       and a west-going register for credit returns
   * - ``llr_egress``
     - LLR output registers
   * - ``ring_node``
     - ring frame logic of the top node, ring busy tracking
   * - ``top_registers``
     - identity, latency, carrier size, status and error counters (core domain)
   * - ``tap_controller``
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS and SCAN_SETUP
   * - ``mbist_control``
     - BIST start from the TAP into the core domain, done and fail bits back into TCK
   * - ``reset_control``
     - reset synchronizers and the reset wavefront of each domain, BIST start distribution

Partition ``eq_partition``, planned at 132,000 cells at N = 4 (first estimated at 41,000
instances, see section Floorplan):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``tone_intake``
     - port registers, arrival stamp, block slot allocation, vector store write, quad readiness
   * - ``channel_store``
     - six 256x128 macros as two banks of three 128-bit slices, load staging of both halves, holds,
       refinement write-back
   * - ``vector_store``
     - one 64x256 macro holding the received vector and decisions, later the LLRs
   * - ``inverse_store``
     - two 64x256 macros holding one 512-bit regularized inverse per tone slot
   * - ``mac_array``
     - operand registers that take one 384-bit channel word and one 512-bit inverse word a cycle,
       and N columns, each a pipelined complex multiply-accumulate lane
   * - ``reciprocal``
     - pipelined reciprocal for the pivots of each inversion and the bias gains
   * - ``slicer_demapper``
     - hard decisions in pass one, max-log 256-QAM LLRs in pass two
   * - ``refine_unit``
     - block-level re-estimation from the twelve decisions
   * - ``tone_sequencer``
     - task queue, memory port arbitration, fixed-latency release
   * - ``ring_node``
     - ring frame logic in the ring domain, reaching the registers by request and acknowledge
   * - ``partition_registers``
     - noise variance, refinement step, LLR scale and the counters (core domain)
   * - ``mbist_engine``
     - March C- on all nine macros at once, a sticky fail bit per macro

The loop of ``tone_sequencer``, ``mac_array`` and ``reciprocal`` is the hardest part. An inversion
is serial through its four reciprocals, so the lanes work on four tones at once, one cycle apart,
and each lane's reciprocal and memory accesses fall in successive cycles.

Numerics
========

This section is the bit-exact definition that the reference model and the RTL both follow.

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 36 24 16 24

   * - Quantity
     - Width
     - Scale
     - Source
   * - received sample y[a], antenna a
     - 16-bit I and Q
     - 2^-12
     - tone port
   * - channel h[a][l], antenna row a, layer l
     - 12-bit I and Q
     - 2^-11
     - channel port, channel store
   * - noise variance nv
     - 16-bit unsigned
     - 2^-12
     - NOISE_VAR
   * - refinement step mu
     - 16-bit unsigned
     - 2^-16
     - REFINE_STEP
   * - LLR scale ls
     - 16-bit unsigned
     - 2^-8
     - LLR_SCALE
   * - Gram, matched filter, inversion (G, z, A)
     - 18-bit I and Q
     - 2^-12
     -
   * - inverse W
     - 16-bit I and Q
     - 2^-10
     - inverse store
   * - estimates xh, xt, v
     - 18-bit I and Q
     - 2^-12
     -
   * - decision m
     - 4 bits per dimension
     - level 2m - 15
     - vector store
   * - LLR
     - 6-bit signed
     - 1
     - LLR port

The settings nv, mu and ls are captured for each block when the block's first tone enters its
partition, and the whole block uses them.

Notation
--------

All values are two's-complement integers. Products and sums are exact, because the lanes keep wide
accumulators. Rounding and saturation act on I and Q separately. A complex times a real multiplies
both parts.

.. code-block:: text

   rnd(x, s)  = (x + 2^(s-1)) >> s          arithmetic shift, halves round up
   satB(x)    = min(max(x, -2^(B-1)), 2^(B-1) - 1)
   recip(d)   = min(floor(2^24 / max(d, 1)), 2^17 - 1)
   conj(x)    = (x.I, -x.Q)

Detection
---------

Both passes run the same detection on a channel H, a received vector y and the block's nv.

.. code-block:: text

   1. Gram matrix, for r <= c
        G[r][c] = sat18(rnd(sum_a conj(h[a][r]) * h[a][c], 10))
        G[r][r] = (sat18(G[r][r].I + nv), 0)
        G[c][r] = conj(G[r][c])                                    for r < c

   2. Matched filter
        z[l] = sat18(rnd(sum_a conj(h[a][l]) * y[a], 11))

   3. Gauss-Jordan inversion in place, A = G, for k = 0, 1, 2, 3
        r       = recip(A[k][k].I)
        f[i]    = A[i][k] for i != k, as it was before step k
        A[k][j] = sat18(rnd(A[k][j] * r, 12))                       for j != k
        A[k][k] = (r, 0)
        A[i][k] = sat18(rnd(-(f[i] * r), 12))                       for i != k
        A[i][j] = sat18(rnd(A[i][j] * 2^12 - f[i] * A[k][j], 12))   for i != k, j != k,
                                                                    with the new A[k][j]
      then
        W[i][j] = sat16(rnd(A[i][j], 2))

   4. Equalization
        xh[l] = sat18(rnd(sum_c W[l][c] * z[c], 10))

   5. Bias removal
        b[l]  = max(rnd(2^22 - nv * W[l][l].I, 10), 1)
        g[l]  = recip(b[l])
        xt[l] = sat18(rnd(xh[l] * g[l], 12))

   6. Constellation scale, 53405 = round(sqrt(170) * 2^12)
        v[l]  = sat18(rnd(xt[l] * 53405, 12))

W is the word that the inverse store keeps and that every later step uses. In v the 256-QAM levels
are the odd integers -15 to 15 times 2^12. The bias b[l] is 1 - nv W[l][l] at scale 2^-12, and
g[l] removes it from the MMSE estimate.

Pass one
--------

Pass one runs detection with the channel from the channel store and takes a hard decision on each
dimension of v[l].

.. code-block:: text

   m = min(max((v >> 13) + 8, 0), 15)        level 2m - 15

The decision word has 32 bits, with layer l in bits 8l+7:8l, mI in the upper and mQ in the lower
four bits. For example, v.I = 21,480 (5.24 levels) gives 21,480 >> 13 = 2 and m = 10, which is
level 5, and v.I = -12,288 (level -3) gives -2 and m = 6.

Refinement
----------

Refinement runs once per block, after the twelve decisions exist. It uses each tone's channel h,
received vector y and decisions.

.. code-block:: text

   xd[l]    = ((2 mI - 15) * 314, (2 mQ - 15) * 314)        scale 2^-12, 314 = round(2^12 / sqrt(170))
   e[a]     = sat18(rnd(y[a] * 2^11 - sum_l h[a][l] * xd[l], 11))
   C[a][l]  = sum over the twelve tones of e[a] * conj(xd[l])   exact, scale 2^-24
   Cr[a][l] = sat18(rnd(C[a][l], 13))                          scale 2^-11
   D[a][l]  = rnd(Cr[a][l] * mu, 16)                           scale 2^-11
   h'[a][l] = sat12(h[a][l] + D[a][l])                         for each tone of the block

The correction D is common to the block and is added to each tone's own channel, which is then
written back to the channel store. With the default step of 0x1555 (1/12) D is the mean of the
twelve tones' error correlations.

Pass two
--------

Pass two runs detection again with the refined channel H' and the same y and nv, which gives v[l]
and b[l] for the refined channel. For each layer it then forms the reliability and the LLRs.

.. code-block:: text

   nu[l]    = max(2^12 - b[l], 1)
   q[l]     = recip(nu[l])
   rho[l]   = sat18(rnd(b[l] * q[l], 12))                       scale 2^-12
   kappa[l] = sat18(rnd(rho[l] * ls, 8))                        scale 2^-12

   for each dimension d (I or Q) of v[l], with V = 2^12
     t0 = v.d
     t1 = 8V - |t0|
     t2 = 4V - |t1|
     t3 = 2V - |t2|
     LLR(t) = sat6(rnd(t * kappa[l], 24))

The I dimension gives bits b0, b2, b4 and b6 from t0, t1, t2 and t3, and the Q dimension gives b1,
b3, b5 and b7, in the bit order of 3GPP TS 38.211 (256QAM modulation mapping). A positive LLR means
that the bit is more likely 0. The layer word has 48 bits with bit b in 6b+5:6b, and layer l sits
in bits 48l+47:48l of the 192-bit LLR word. The LLR word is written to the vector store and leaves
at release.

As an example, take b = 3,686 (0.9), so nu = 410, q = 40,920, rho = 36,824 (about 9.0) and, with
ls = 256, kappa = 36,824. A value v.I = 21,709 (5.3 levels) gives t = 21,709, 11,059, 5,325 and
2,867, so b0 saturates at 31 and b2, b4, b6 are 24, 12 and 6.

Partition operation
===================

Blocks and slots
----------------

A partition allocates a block slot (0 to 4, in turn) to each new block when its first tone arrives.
The vector store and the inverse store use word slot x 12 + tone index. A block is processed when
its tones arrive with tone_index 0 to 11 in order under one tone_block. A tone that breaks that
order aborts the block being filled (if it has fewer than twelve tones) and starts a new block.
With tone_first where it belongs, at most three blocks of a partition are in flight at once (see
the schedule below), so five slots leave room for the aborted block that a misplaced tone_first
adds.

Tasks
-----

The sequencer runs three kinds of task, one at a time:

- P1(block, q) runs pass one on quad q (tones 4q to 4q+3). It becomes ready when tone 4q+3 has
  arrived.
- R(block) runs refinement and the write-back of all twelve channels. It becomes ready when the
  block's three P1 tasks are done.
- P2(block, q) runs pass two on quad q. The three P2 tasks become ready when R is done.

Ready tasks wait in one queue and normally run in the order in which they became ready (oldest
ready first). Two blocks in flight with the same local block share their channel words, so the
later block's P1 tasks wait until the earlier block's R has started, and its R waits until the
earlier block's P2 has started. A P1 of the later block also waits while a load that reached the
partition before the later block's tone of that quad is not yet written, which happens when the
load is held for the earlier block until its pass-two read. A waiting task is passed over and the
oldest ready task that is not waiting runs. The wait on an earlier block ends when it is aborted or
its slot is given to a new block. A later block's pass one therefore never overtakes the refinement
of an earlier block of the same local block, and its refinement never overtakes that block's pass
two. With four lanes each tone of a quad has its own lane, and the lanes run the same program one
cycle apart. With two lanes each lane takes two tones in turn.

.. list-table:: Task lengths at N = 4
   :header-rows: 1

   * - Task
     - Planning estimate (cycles)
     - RTL (cycles)
   * - P1, one quad
     - 170
     - 168
   * - R, one block
     - 170
     - 136
   * - P2, one quad
     - 200
     - 192 (the block's three quads run as one queue entry of 576)
   * - Start of a task
     - 4
     - 0 when the next task is already queued, 2 when the task that just ended made it ready, plus
       any wait for an unheld load (at most 17 cycles) and 2 for each dropped task of an aborted
       block
   * - Quad ready after its last tone reaches the partition's pins
     - 0
     - 14, first step one cycle later
   * - One block (3 P1 + R + 3 P2)
     - 1,308 of the 1,536-cycle block period (85%)
     - 1,220 (79%)

The reference model's schedule keeps the planning estimates, which are longer than the RTL's
lengths by 88 cycles a block against 15 cycles of queueing, so the latency it derives is an upper
bound for the RTL. The RTL's own test of the symbol boundary in the partition (blocks arriving at
0, 192, 1,728 and 3,264) had its latest LLRs written 2,127 cycles after their tone reached the pins.

Latency
-------

Every tone leaves exactly L cycles after it entered, with L = 2,600 cycles (rewa_pkg ``LATENCY``).
The top pipeline takes TOP_IN_DEPTH + TOP_OUT_DEPTH cycles (10 at present) for every column, and
the partition releases each tone PART_LATENCY = L - 10 = 2,590 cycles after its port register held
the tone.

We derive L from the worst case of the schedule, which is partition 0 at the symbol boundary. Block
272 (A) arrives at cycles 0 to 176, the next symbol's block 0 (B) at 192 to 368, its block 8 (C) at
1,728 and block 16 (D) at 3,264. With the estimated task lengths the queue runs as follows.

.. list-table:: Schedule of partition 0 at the symbol boundary (estimated task lengths)
   :header-rows: 1

   * - Tasks
     - Ready
     - Run
   * - A P1 q0, q1, q2
     - 48, 112, 176
     - 48 to 558
   * - B P1 q0, q1, q2
     - 240, 304, 368
     - 558 to 1,068
   * - A R
     - 558
     - 1,068 to 1,238
   * - B R
     - 1,068
     - 1,238 to 1,408
   * - A P2 q0, q1, q2
     - 1,238
     - 1,408 to 2,008
   * - B P2 q0, q1, q2
     - 1,408
     - 2,008 to 2,608
   * - C P1 q0, q1, q2
     - 1,776, 1,840, 1,904
     - 2,608 to 3,118
   * - C R, C P2
     - 3,118
     - 3,118 to 3,888
   * - D P1 to D P2
     - from 3,312
     - 3,888 to 5,168

The last tone to be ready is B's tone 8. It arrived at 320 and its quad's P2 ends at 2,608, a
partition latency of 2,288 cycles. In terms of the task lengths this is
6 P1 + 2 R + 6 P2 - 272 cycles, as long as the queue keeps the order above. The reference model's
schedule (``python3 model/schedule.py``), which adds the start overhead of every task and runs
every carrier size, gives a worst partition latency of 2,344 cycles, both at K = 273 and over all
supported carrier sizes (the worst is also reached at K = 41). Adding the top pipeline gives a
least L of 2,354 cycles. With L = 2,600 the schedule keeps 246 cycles (about 10%) for anything the
estimates miss, and L stays 472 cycles below the specification's limit of 3,072. A lone block at
full rate has a worst tone latency of about 1,200 cycles.

A carrier size is supported when no partition gets more blocks in a symbol than it can finish in
that symbol's time. At N = 4 with the planning estimates these are K = 7 to 8, 14 to 16, 21 to 24,
28 to 32 and 35 to 273. CARRIER_BLOCKS accepts 1 to 273, and a carrier outside the supported sizes
runs but can produce erasures at full tone rate.

Other partitions are less loaded. For a carrier of K blocks the shortest distance between a
partition's last block and the next symbol's block for it is 192 cycles only for partition 0 and
K mod 8 = 1. Every other case is at least 384 cycles.

The guarantee that no tone becomes an erasure holds for tones 16 cycles apart within each block,
with gaps of any length between blocks and symbols. Gaps inside a block delay that block's pass two
by the same amount and use up the margin above.

Release and erasures
--------------------

The partition stamps each tone's arrival and releases it PART_LATENCY cycles later. A tone whose
pass two is finished leaves with its LLRs from the vector store. A tone whose pass two is not
finished leaves as an erasure (192 zero bits with llr_valid high) and counts in ERASURES. Its block
is then aborted, so the block's remaining tasks are dropped and its held loads are written at once.
Every queued task belongs to one block instance, so a task of an aborted block is dropped even when
a new block has taken its slot. A pass one or pass two that is running when its block is aborted
stops at the end of the quad it is working on (at N = 2, the pair of tones), and a refinement runs
to its end. From three cycles after the abort such a task makes no access to the stores and the
refinement writes nothing back, so a held load written at the abort keeps its word. The slot can be
given to a new block while the task ends.

The release keeps one record for every 16 cycles of the latency, 162 in all, so every tone leaves at
its time however many tones the partition has in flight (at most PART_LATENCY / 16 + 1 = 162 at the
minimum spacing).
A block that is aborted while filling never runs pass two, so each of its tones leaves as an
erasure at its own release time. The latency never moves.

Channel loads and holds
-----------------------

A load carries both halves of one tone's channel. The partition stages the halves and writes the
384-bit word in one access. The order is defined at the ports. A tone uses the last load for its
tone number that was accepted before the tone entered. Without one it uses the refined channel
that the same tone of the previous symbol wrote back.

To keep that rule, a load is held when its tone reached the partition before it, or in the same
cycle, and that tone's pass-two read has not happened. When the load arrives the partition records
the blocks in flight that it waits for, and the hold ends at the pass-two read of the tone in each
of them, or when that block is aborted or its slot is reused, so a later block with the same tone
uses the load. Held loads wait in the load buffer, one entry for each credit, and are written right
after the hold ends, so they land after the refinement write-back and win. Loads to other words
pass a held one. A newer load for the same tone replaces an older one that waits for the same
blocks, and otherwise is written after it, so loads to one word keep their order. A load that is not
held is written before any later pass-one read of its word. The partition returns a credit when a
load is written, or when a newer load for the same tone replaces it before it is written. Up to
``CH_CREDITS`` = 8 loads wait in a partition.

A hold lasts from the tone's arrival to its pass-two read. The longest hold is B's tone 8 in the
schedule above, from 320 to 2,408, which is 2,088 cycles at the estimated task lengths. No hold can
outlast PART_LATENCY, because a block that has not finished by its first release is aborted and its
held loads are written then.

Memory ports
------------

Each macro has one port, and requests meet there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Store
     - Priority, highest first
   * - vector store
     - release read, intake write of an arriving vector, sequencer reads and writes
   * - channel store
     - sequencer reads and the refinement write-back, then load writes
   * - inverse store
     - sequencer only

A release read happens at its fixed cycle. The intake write waits at most one cycle behind it, and
the sequencer loses at most two cycles in 16 on the vector store. These stalls are part of the
measured task lengths. Loads take the cycles that the sequencer and the refinement leave free. A
task does not start while a load that is not held has waited three cycles or more, which delays a
start by at most 17 cycles. None of this is visible at the ports.

While BIST runs, the engine owns every macro port of its partition.

Memories
========

All 72 macros are single-port with a one-cycle read, read-during-write returning the old word, and
no write mask. Every write is a whole word. The kit's 256x128 model ORs each write into the old word
and the 64x256 has no model, so the project provides whole-word behavioural models with the kit's
module names. These are the models named for sign-off. The macros' Liberty is typical only (218 ps
clock to output, 50 ps setup and hold), so the macro paths carry a 10% derate and every figure that
rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count per partition
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 6
     - 16.72 x 84.0
     - channel store, macros 0 to 5
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - vector store, macro 6
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - inverse store, macros 7 and 8

Word layouts:

- Channel store. Bank = local block mod 2, word = (local block div 2) x 12 + tone index. Bank b is
  macros 3b, 3b+1 and 3b+2, read together as one 384-bit word, with slice k in bits 128k+127:128k.
  Entry e = 4a + l of the word is h[a][l] in bits 24e+23:24e, I in the upper 12 bits. Load half 0 is
  bits 191:0 and half 1 is bits 383:192. Local blocks 0 to 34 use words 0 to 215 of bank 0 and 0 to
  203 of bank 1.
- Vector store. Word slot x 12 + tone index, 60 of 64 words used. The received vector is in bits
  127:0 (as tone_data) and the pass-one decisions in bits 159:128. After pass two the LLR word
  replaces bits 191:0. Unused bits are written as zero.
- Inverse store. Same word as the vector store. Entry e = 4i + j of W is in bits 32e+31:32e of the
  512-bit word, I in the upper 16 bits. Macro 7 holds bits 255:0 and macro 8 bits 511:256.

The channel store holds 35 x 12 x 16 x 24 = 161,280 bits of the 196,608 that six macros offer.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - bist
     - shift
   * - ``core_clk``
     - 0.678 ns
     - 0.678 ns
     - 10 ns
   * - ``ring_clk``
     - 8 ns
     - 8 ns
     - 10 ns
   * - ``tck``
     - 40 ns
     - 40 ns
     - 40 ns

The three clocks are asynchronous to each other in func and bist. In shift, ``core_clk`` and
``ring_clk`` come from one tester edge and are timed together, so the lockup latches between them
are timed. ``tck`` stays asynchronous. Uncertainty is 20 ps for setup and 8 ps for hold, with 5%
OCV, at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).

The modes are func (``scan_en`` and ``test_mode`` low), bist (the pins of func while BIST owns the
macro ports) and shift (``scan_en`` and ``test_mode`` high).

Each partition's root clock runs free, because reset, release timing, the ring crossing and BIST
need it. Datapath groups and macros are gated with ``ICGx1`` cells behind the ``clock_gate``
wrapper. Their enables are forced on during reset, during BIST and while SCAN_SETUP bit 0 is set,
and SE comes from ``scan_en``.

The macros' clock pins are tapped about 60 ps ahead of the registers that drive them. That meets
the macros' 50 ps hold without about five delay buffers on each of the 1,620 macro inputs, and the
read path gains the same 60 ps. The input paths give it up, so every macro input is driven from a
register placed beside the macro.

Resets
------

``core_rst_n``, ``ring_rst_n`` and ``trst_n`` are active low and asynchronous at the pins.
``core_rst_n`` and ``ring_rst_n`` are each synchronized once at the top and then pipelined as one
wavefront. Every unit of a domain, partitions included, takes a tap of equal depth, so the whole
domain enters and leaves reset in the same cycle and the ports accept transfers only from then.
Datapath registers use synchronous resets, because the ASAP7 scan flops have no reset pin.
``trst_n`` is not synchronized. It resets the TAP's state, instruction, MBIST_CTRL and SCAN_SETUP
flops asynchronously, which also works while ``tck`` is stopped.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - core
     - Drops every tone and load in flight with no output for them, holds ``ch_ready`` low, ignores
       ``tone_valid``, and returns settings and counters to their defaults. BIST done and fail bits
       are kept. A ring read or write that meets it returns refused, with no access made, or done,
       with its access made before the reset, which undoes it, or after it; a broadcast can return
       either with only some partitions written. After it ends the top drops tones until the next
       tone with tone_first.
   * - ring
     - Loses only the frame in flight. Settings live in the core domain and keep their values.
   * - TAP
     - Aborts BIST (the start level falls), clears SCAN_SETUP and selects IDCODE.

Clock domain crossings
----------------------

- Ring to core, by a four-phase request and acknowledge over two-flop synchronizers. The
  acknowledge comes with the read data, the error flag and a refused flag, which the core side
  holds still until the next request. The ring side also sees the core reset through a synchronizer
  and uses it only to refuse a frame before it raises the request.
- TAP to core, by the BIST start level, which passes only after it has been seen low since the last
  core reset ended.
- Core to TAP, by synchronized done bits, which qualify the fail bits.
- SCAN_SETUP bit 0 is static while it matters and reaches the clock gates without a synchronizer.

Synchronizers, clock gates and lockup latches are wrapper modules, which the crossing check and the
scan stitcher find by name.

Test
====

Scan
----

Every flop except the reset synchronizers and the TAP is on a scan chain. The TAP here means every
register clocked by ``tck``: the controller itself and the status and start registers of the BIST
control on its side of the synchronizers, because ``tck`` stays asynchronous to the shift clock.
Flops become ``SDFHx1`` after the floorplan (QN output only, so chains invert) and are stitched in
placement order after global placement. There are ``SCAN_CHAINS`` = 8 x 26 + 4 = 212 chains, 26 in
each partition and four at the top. At the 27,158 partition flops and 4,070 top flops on chains
that the layout counts, a partition chain holds 1,044 or 1,045 flops and a top chain 1,017 or 1,018,
so the shortest is 3% below the longest. With 25 partition chains the top's chains came out 6%
short of the partition's 1,087. No chain has more than 1,200 flops, and every chain of both levels is within 5% of the
longest. A ``DLLx1`` lockup latch sits wherever a chain changes clock domain. A partition chain
ends on a flop, and at the top it passes a lockup latch next to its ``scan_out`` pin, clocked like
the chain's last flop, so the pin changes half a shift period after the edge and the way out of the
partition has half a period. The stitcher keeps the stages of each synchronizer consecutive and
never ends a chain on one. The chain map lists every chain with its length, domains and lockup
latches, and the flops left off with the reason.

Memory BIST
-----------

BIST is started through the TAP on all 72 macros at once. Each partition's engine runs March C-
at core speed on whole words of all zeros and all ones:

.. code-block:: text

   up(w0)  up(r0, w1)  up(r1, w0)  down(r0, w1)  down(r1, w0)  up(r0)

The 256x128 macros take 256 words and the 64x256 macros 64. A mismatch sets the macro's sticky fail
bit. Done rises when the march has finished. The next start clears done and fail, and a core reset
clears neither, so after a start the TAP can never read a false pass. A completed march leaves zero
in every word, so the host reloads the channels after BIST.

Floorplan
=========

The die is a 2:1 rectangle, long axis west to east. Partitions stand in two rows of four. The north
row is placed R0 and the south row MX, so that every partition's signal pins face the spine between
the rows. Tone and channel pins are on the west edge, LLR pins on the east edge, and ring, TAP and
scan pins on the north edge. ``core_clk`` enters at the middle of the north edge.

The planned sizes below are followed by the measured ones of run 014 and run 020. The outline was
frozen at RTL freeze (commit ``0d1802e``) as the partition of 242.244 x 231.120 um and the die of
1,083.0 x 541.6 um that the arithmetic below derives, with the partition at 62% utilization.

Partition
---------

The macros of one partition take 6 x 16.72 x 84.0 + 3 x 33.25 x 46.8 = 8,427 + 4,668 = 13,095 um2.
A partition of 190 x 170 um (32,300 um2) at 62% utilization, counting cells and macros, leaves
0.62 x 32,300 - 13,095 = 6,931 um2 for standard cells. That is 0.17 um2 per instance at 41,000
instances, against 0.36 um2 for an ``SDFHx1`` and 0.06 um2 for a ``NAND2xp5``. The outline is
re-derived from the first synthesis and kept about 20 um wider than high, so that the die stays 2:1.

The channel store's two banks stand on the west and east halves with each macro's pin edge facing
the logic that uses it. The vector and inverse stores sit beside the MAC array in the middle. The
384-bit and 512-bit words reach the array through one register stage beside the macros. Intake
and release logic sit along the spine edge. The macro pins are on M4.

A partition has 611 signal ports, all on its spine edge. At four M5 tracks (0.192 um) a pin they
need 117 um of the 190 um edge.

Measured, the partition synthesizes to about 132,000 cells with 26,000 flops, because each lane
holds a whole tone's working set (see Rewa-EQ design review, weakness W5). The estimate of 41,000
instances counted the lanes' datapath but not those registers, so the planned size of the partition
is corrected to 132,000 cells, as first synthesized at MAC_COLUMNS = 4, and the specification's
size limit is 1.5 times that (198,000). Its cells and macros
then need 35,600 um2 at placement, and the outline is 242.244 x 231.120 um (55,987 um2), which the
flow sets from the placed area at 62% and which places at 63.1%. The abstract opens a window in
its M5 obstruction over every signal pin, so that the top's router can reach the pins.

Die
---

.. code-block:: text

   width   4 x 190 + 3 x 12 (channels) + 2 x 12 (west and east edges)  = 820 um
   height  2 x 170 + 40 (spine) + 2 x 15 (north and south edges)         = 410 um

The spine is 40 um high and holds the top's logic: tone and channel ingress at the west end beside
their pins, one spine stage at each column, LLR egress at the east end, and the TAP, ring node,
MBIST control and clock root near the middle. About 560 signals cross any section of the spine
(the east-going tone and channel buses with their valids, the LLR bus and the credit returns).
The 40 um give 833 tracks on M4 and 625 on M6, so the buses take 38% of the two horizontal layers
that we use for them. A path across 590 um takes 440 to 530 ps, more than the 400 ps that a
partition port leaves outside, so a spine stage every 205 um keeps each segment near 200 um.

Measured, the 40 um spine did not route. At the west end 1,939 nets cross a section of the spine
(the port nets, about 780 outputs of the ingress registers and 800 nets of the dealing logic),
against about 1,790 horizontal tracks, and global routing overflowed by 28,532 tracks (run 013).
Because the die's height follows from its width, we made the spine taller by widening the west and
east margins to 40.824 um, which the channel limit does not cover:

.. code-block:: text

   width   4 x 242.244 + 11.0 + 10.9 + 10.5 (channels) + 2 x 40.824   = 1,083.0 um
   height  2 x 231.120 + 70.74 (spine) + 2 x 4.32 (edges)            = 541.6 um (2.000 to 1)

With a layer adjustment of 0.10 on M2 to M7 the top then routes with no violation.

The three vertical channels between columns are plain routing channels of 12 um. They carry the
north pins down to the spine on M3, M5 and M7, which offer about 770 tracks in each channel for the
roughly 210 north signals. Over the partitions the top routes only on M7.

Layers
------

Partitions route signals and supplies on M1 to M6 and offer their supply straps on M6 as pins. The
top routes signals on M1 to M7 and supplies on M8 and M9, which land on the partitions' M6 straps
through M7.

Power
=====

Power bumps sit on a 50 um array over the whole die, VDD and VSS alternating, so each rail has one
bump per 5,000 um2. The planned 820 x 410 um die held 16 x 8 = 128 bumps, 64 per rail. The measured
1,083.0 x 541.6 um die holds 21 x 10 = 210 bumps, 105 per rail, and about ten VDD bumps stand over
each partition. Sign-off takes the bumps as the top's supply sources.

The specification's limit is a static drop of 3% per rail at 1.25 times the workload's power. Static
drop scales with current, so this is 3% / 1.25 = 2.4% at the workload's power. The drops of the two
levels add, and we split the 2.4% as follows:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - top, bumps to partition pins
     - 1.6%
     - 10.1 mV
   * - partition, its pins to its cells
     - 0.8%
     - 5.0 mV

Power and drop are taken at SS, the corner of the specification's targets, with the activity of the
workload run (back-to-back four-layer 256-QAM slots at the full tone rate). Each macro adds the
specification's 2.8 mW (256x128) or 2.2 mW (64x256) to its Liberty power. That is
6 x 2.8 + 3 x 2.2 = 23.4 mW per partition and 187 mW for the 72 macros. The logic's power comes from
the workload run.

Vt mix
======

Synthesis and repair may use the RVT, LVT and SLVT cells of the kit. SLVT cells are at most 28% of
the instances, counted on every netlist of both levels. We expect them on the MAC lanes and on the
macro read paths.

Risks
=====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Risk
     - Answer
   * - Pass two of a block waits for all twelve decisions and the refined channel, and the loop has
       to fit the latency bound.
     - Oldest-ready-first order and L derived from the symbol boundary case with 13% margin. A tone
       that is late leaves as an erasure at its time, so the latency never moves.
   * - Each inversion is a serial chain of four reciprocals.
     - A pipelined reciprocal that four lanes use in turn, one cycle apart, so four inversions
       overlap.
   * - The channel write-back goes into single-port macros that loads also write.
     - Two banks by block parity, whole-word writes, loads ahead of the sequencer, and holds that
       keep the port order of loads and tones.
   * - Each partition moves a 384-bit and a 512-bit word into the MAC array every 678 ps cycle.
     - Macros beside the array, one register stage beside the macros, and the macro clock tapped
       60 ps early.
   * - 512 bits of input and output bus cross the top from west to east.
     - A registered spine stage at each column, 38% of the spine's horizontal tracks, and credits
       returned west through a register in each stage.
   * - The macros have typical-only Liberty.
     - A 10% derate on macro paths. Figures that rest on them are marked as estimates.
   * - The partition size rested on an estimate of 41,000 instances, which left out the lanes'
       working registers.
     - One multiply-accumulate lane per column. The outline is re-derived from the first
       synthesis, the planned size is corrected to 132,000 cells, and the function is neither
       cut nor padded.
