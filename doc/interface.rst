===================
Rewa-EQ interface
===================

Rewa-EQ takes received tones and channel loads on its west edge and delivers LLRs on its east edge,
all in ``core_clk``. A register ring in ``ring_clk`` carries settings and status, and an IEEE 1149.1
TAP in ``tck`` starts memory BIST and reads its result. This document gives what a testbench can
see and drive at the ports of ``rewa_eq`` and ``eq_partition``. The algorithms behind the LLRs are
defined in Rewa-EQ specification, section Numerics.

A transfer is taken at the rising edge of its clock. "Cycle t" is the core cycle that ends with the
edge at which a signal is sampled.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1474.56 MHz, enters at the middle of the edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``tone_valid``
     - in
     - 1
     - core
     - west
     - one received tone
   * - ``tone_first``
     - in
     - 1
     - core
     - west
     - the tone is the first of a symbol
   * - ``tone_data``
     - in
     - 128
     - core
     - west
     - antenna a in bits 32a+31:32a, I in the upper and Q in the lower 16 bits
   * - ``ch_valid``
     - in
     - 1
     - core
     - west
     - one channel load beat
   * - ``ch_ready``
     - out
     - 1
     - core
     - west
     - registered, the port takes a beat in a cycle with both high
   * - ``ch_tone``
     - in
     - 12
     - core
     - west
     - tone number within the symbol, 0 to 12K-1 for a carrier of K blocks
   * - ``ch_half``
     - in
     - 1
     - core
     - west
     - 0 carries antenna rows 0 and 1, 1 carries rows 2 and 3
   * - ``ch_data``
     - in
     - 192
     - core
     - west
     - entry e (0 to 7) in bits 24e+23:24e is h[2 ch_half + e div 4][e mod 4], I in the upper and Q
       in the lower 12 bits
   * - ``llr_valid``
     - out
     - 1
     - core
     - east
     - the LLRs of one tone
   * - ``llr_first``
     - out
     - 1
     - core
     - east
     - the tone was the first of a symbol
   * - ``llr_data``
     - out
     - 192
     - core
     - east
     - layer l in bits 48l+47:48l, bit b (0 to 7) of that layer in 6b+5:6b
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 125 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - north
     - frame beat in
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - north
     -
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - north
     - frame beat out
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - north
     -
   * - ``tck``
     - in
     - 1
     -
     - north
     - TAP clock, 25 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - north
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - north
     - sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - tck
     - north
     - changes on the falling edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - north
     - both high in shift, both low otherwise
   * - ``scan_in``
     - in
     - 212
     - shift
     - north
     - one bit per chain (``SCAN_CHAINS``)
   * - ``scan_out``
     - out
     - 212
     - shift
     - north
     - one bit per chain. Tied low in the RTL and driven after stitching

Tone input
==========

The tone port has no ready. A tone is taken in cycle t when ``tone_valid`` is high, the core domain
is out of reset, BIST is not running, and at least 16 cycles have passed since the previous taken
tone (tones in cycles t and t+16 are both taken). A ``tone_valid`` that comes earlier is ignored and
counts in SPACING_ERRORS. A taken tone is dealt, unless the port is waiting for tone_first (see
below), in which case the tone is dropped and counts in DROPPED_TONES.

The top counts dealt tones from ``tone_first``. Tone n of the symbol (0 to 12K-1, with K the
carrier size in effect) belongs to block r = n div 12 with tone index n mod 12, and goes to
partition r mod 8 as local block r div 8. A tone with ``tone_first`` restarts the count at n = 0
and takes the carrier size from CARRIER_BLOCKS. After tone 12K-1 the count wraps to 0 without a
tone_first. A tone_first on a tone whose count would not have been 0 counts in FIRST_ERRORS and
still restarts the count.

For example, with K = 273, tone 1,000 is tone 4 of block 83, which partition 3 keeps as local block
10. Block 272 (tones 3,264 to 3,275) goes to partition 0 as local block 34.

The port waits for tone_first after a core reset and after BIST. While it waits, STATUS bit 1 is
high.

LLR output
==========

A dealt tone taken in cycle t leaves with ``llr_valid`` high in cycle t + L, where L = 2,600 cycles
(rewa_pkg ``LATENCY``, readable in the LATENCY register). ``llr_first`` repeats the tone's
``tone_first``. Because taken tones are at least 16 cycles apart and L is the same for all, outputs
are at least 16 cycles apart and leave in tone order. A dropped or ignored tone has no output.

A tone whose LLRs are not ready at its time leaves as an erasure, with ``llr_valid`` high,
``llr_data`` all zero and ``llr_first`` as for any tone. Erasures count in the partition's ERASURES
register. A tone also leaves as an erasure when its block was aborted (see Requests that meet).
Under tones 16 cycles apart within each block, with any gaps between blocks, no tone becomes an
erasure.

Channel port
============

A load carries one tone's 4x4 channel in two beats with the same ``ch_tone``, half 0 then half 1.
The beats need not come in consecutive cycles, but no beat of another load may come between them.
The port drops and counts in CH_ERRORS a half 1 that does not follow a half 0 of the same tone, a
half 0 while a load is open, and a half 0 whose ``ch_tone`` is 12K or more, with K the current value
of CARRIER_BLOCKS. A dropped half 0, or a dropped half 1 of another tone, leaves the open load open.
A half 1 that follows the half 0 of its tone is taken even if CARRIER_BLOCKS has been lowered below
its tone in between, and the load is then written and its credit returns as for any other.

Credits
-------

The top keeps one credit counter per partition, which starts at ``CH_CREDITS`` = 8. A half-0 beat
that the port accepts takes one credit of its partition. The partition returns the credit when it
writes the load to its channel store, or when a newer load for the same tone replaces it before it
is written (see below). ``ch_ready`` is a register and is high only when every partition has at
least two free credits, the core domain is out of reset and BIST is not running. The second credit
covers the half 0 that can be taken in the cycle before ``ch_ready`` falls. An accepted beat is
therefore never held at the top. Each accepted beat and each taken tone reach their partition after
the same number of cycles through the same spine registers, so the partition sees them in port
order.

Which channel a tone uses
-------------------------

A tone uses the last load for its tone number whose half 1 was accepted in a cycle before the cycle
in which the tone was taken. A load whose half 1 is accepted in the same cycle as its tone, or
later, is used by the same tone of the next symbol. When no load for the tone number came since the
same tone of the previous symbol was taken, the tone uses the channel that this earlier tone's
refinement wrote back.

A load whose tone has entered its partition but not yet been read for pass two is held there until
that read, and keeps its credit meanwhile. A load for a tone of an aborted block is not held. The
hold belongs to the instances of the tone that had entered before the load. It ends at their
pass-two reads, or when their block is aborted, and a later instance of the tone uses the load. A
newer load for the same tone replaces the held one when both wait for the same instances, and the
replaced load's credit then returns at once. Otherwise the newer load is written after it. At the
planned task lengths a hold lasts up to 2,088 cycles, and never longer than PART_LATENCY. Loads to
other tones pass a held one. If seven loads wait in one partition, ``ch_ready`` stays low for every
partition until a credit returns. An estimator that loads each tone of a slot before that tone's
first symbol enters never meets a hold.

After a core reset or BIST the channel store holds an unspecified value or zero, and the host loads
every tone before it relies on the LLRs.

Register ring
=============

The ring is a daisy chain in ``ring_clk`` from ``ring_in`` through the top node, partition 0 to
partition 7, and back out through a register to ``ring_out``. A frame is two beats with
``ring_in_valid`` high in consecutive cycles, a header and then a data word.

.. list-table:: Header
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 15:14
     - command. 0 read, 1 write, 2 broadcast write to every partition, 3 reserved
   * - 13:10
     - hop count. 0 is the top node, 1 to 8 are partitions 0 to 7
   * - 9:8
     - status. 0 as sent, 1 done, 2 refused because the core domain was in reset, 3 error (no such
       register, a write to a read-only register, an illegal value, a reserved command, or no node
       reached)
   * - 7:0
     - register address

A node passes a frame whose hop count is not 0 with the count decremented, two ring cycles after it
arrived. The node whose count is 0 serves the frame, sets the status and, for a read, the data word,
and passes it on. Frames whose status is not 0 pass every later node unchanged, so a served frame
leaves with hop count 0. A broadcast, and a frame that the top node ends with status 3, leave with
the hop count as sent. The top node gives status 3 at once to a reserved command, or to a read or
write with a hop count above 8. Every partition serves a broadcast whatever its hop count, and the
broadcast leaves with the highest status code that any partition gave. The data word of a write, and
of a frame refused or in error, leaves as it was sent.

One frame may be in the ring at a time. The host sends the next frame only after both beats of the
previous one have left at ``ring_out``. The top node ignores beats that arrive while a frame is in
the ring. The time a frame takes is not fixed, because a serving node holds it while the request
crosses into the core domain and back.

A register is served by four-phase request and acknowledge. While the core domain is in reset the
ring node returns every frame that it serves as refused, whatever its address. Once a node has
raised its request, the frame ends only with the acknowledge, which tells whether the access was
made or the request was refused. The core side refuses every request that it sees while the core
domain is in reset, and every request that is still high when the reset ends, because it takes a
request only once it has seen the request low after the reset. A node that already sees the core
domain in reset returns the frame refused without raising its request. A refused read or write has
made no access, and one that made its access never returns refused.

Top registers (hop 0)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 10 50

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0xEA01
     - identity
   * - 0x01
     - LATENCY
     - RO
     - L
     - the latency in core cycles (2,600)
   * - 0x02
     - CARRIER_BLOCKS
     - RW
     - 273
     - carrier size K, bits 8:0. A write of 0 or of more than 273 returns status 3 and leaves the
       register as it was. The tone path takes the value at the next tone with tone_first, and the
       channel port's range check takes it at once
   * - 0x03
     - STATUS
     - RO
     - 0x0002
     - bit 0 BIST running, bit 1 waiting for tone_first, other bits 0
   * - 0x04
     - SPACING_ERRORS
     - RO, write clears
     - 0
     - tones ignored for spacing, 16-bit saturating
   * - 0x05
     - FIRST_ERRORS
     - RO, write clears
     - 0
     - misplaced tone_first, 16-bit saturating
   * - 0x06
     - CH_ERRORS
     - RO, write clears
     - 0
     - dropped channel beats, 16-bit saturating
   * - 0x07
     - DROPPED_TONES
     - RO, write clears
     - 0
     - tones dropped while waiting for tone_first, 16-bit saturating

A write of any value to a counter clears it and returns status 1. A write to ID, LATENCY or STATUS,
and any access to another address, returns status 3.

Partition registers (hop 1 + p)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 10 50

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - NOISE_VAR
     - RW, broadcast
     - 0x0100
     - nv, unsigned, scale 2^-12 (0.0625)
   * - 0x01
     - REFINE_STEP
     - RW, broadcast
     - 0x1555
     - mu, unsigned, scale 2^-16 (1/12)
   * - 0x02
     - LLR_SCALE
     - RW, broadcast
     - 0x0100
     - ls, unsigned, scale 2^-8 (1.0)
   * - 0x03
     - ERASURES
     - RO, write clears
     - 0
     - erasures released, 16-bit saturating
   * - 0x04
     - TONES
     - RO, write clears
     - 0
     - tones received, 16-bit wrapping
   * - 0x05
     - HELD_LOADS
     - RO, write clears
     - 0
     - loads that were held, 16-bit saturating

Any other address returns status 3, for a broadcast too. A broadcast to a counter clears it in every
partition.

A partition captures NOISE_VAR, REFINE_STEP and LLR_SCALE for a block when the block's first tone
enters the partition, and the whole block uses them. Seen from the ports, a block whose first tone is
taken after the write's frame has left ``ring_out`` uses the new value, and a block whose first tone
was taken before the frame entered ``ring_in`` uses the old one. A block in between may use either.
A broadcast reaches the partitions one after another, so a change made between symbols gives every
partition the same switch point.

TAP
===

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register. Capture-IR loads
0b0001. Test-Logic-Reset, entered by ``trst_n`` low or by five ``tck`` rising edges with ``tms``
high, selects IDCODE and clears MBIST_CTRL and SCAN_SETUP. ``tdo`` changes on the falling edge of
``tck`` and is meaningful only in Shift-IR and Shift-DR. It has no high-impedance state. Data
registers shift least significant bit first. There is no boundary-scan register.

``trst_n`` is not synchronized and resets the TAP asynchronously, also with ``tck`` stopped. The
tester must hold ``tms`` high while ``trst_n`` rises. The TAP then stays in Test-Logic-Reset whether
or not the first ``tck`` edge sees the reset, so the release needs no timing against ``tck`` and the
tester may drive its first state sequence from the next edge on.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 20 10 58

   * - IR
     - Instruction
     - DR bits
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - captures 0x1EA01001
   * - 0x8
     - MBIST_CTRL
     - 1
     - BIST start level. Capture-DR loads the current level and Update-DR sets it
   * - 0x9
     - MBIST_STATUS
     - 80
     - read only. Capture-DR loads the status below
   * - 0xA
     - SCAN_SETUP
     - 1
     - bit 0 forces every datapath clock gate on. Capture-DR loads the current value and Update-DR
       sets it
   * - 0xF and every other code
     - BYPASS
     - 1
     - captures 0

.. list-table:: IDCODE fields
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xEA01
   * - 11:1
     - manufacturer identity
     - 0x000, no JEDEC code is claimed
   * - 0
     - fixed
     - 1

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Meaning
   * - 9p+m, for p = 0 to 7 and m = 0 to 8 (bits 71:0)
     - fail bit of macro m in partition p
   * - 72+p (bits 79:72)
     - done bit of partition p

Macro m is 0 to 2 for channel bank 0 slices 0 to 2, 3 to 5 for bank 1 slices 0 to 2, 6 for the
vector store, 7 for the low half and 8 for the high half of the inverse store. A fail bit is valid
only with its partition's done bit high. MBIST_STATUS is defined from the first start after
power-up.

A test runs as follows:

1. Load MBIST_CTRL with 0 and then 1. The start passes into the core domain only after it has been
   seen low since the last core reset ended, so a start left at 1 never restarts a test.
2. BIST runs on all 72 macros at once. ``ch_ready`` is low, ``tone_valid`` is ignored and STATUS bit 0
   is high. Tones and loads in flight are dropped with no output.
3. Read MBIST_STATUS until the eight done bits are set. The march makes ten passes of 256
   accesses, a few microseconds at core speed.
4. Load MBIST_CTRL with 0. The macros return to the datapath, STATUS bit 0 falls 16 core cycles
   later, and the tone port waits for tone_first. The tone port accepts again two cycles before
   ``ch_ready`` rises.

Scan ports
==========

In shift mode ``scan_en`` and ``test_mode`` are high, ``core_clk`` and ``ring_clk`` carry the
tester's 100 MHz shift clock, ``tck`` is held low and the three resets are held high. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``. Chains 26p to 26p+25 are the 26 chains of partition p, and
chains 208 to 211 are the top's. The chain map gives each chain's length, clock domains, lockup
latches and first and last flops. A bit leaves ``scan_out[k]`` after as many shift edges as the
chain has flops, inverted where that number is odd, because every scan flop passes its inverted
state on and the lockup latches do not invert.

Partition ports
===============

Every input of ``eq_partition`` is registered at its pin inside the partition and every output comes
straight from a flop. There is no combinational path through a partition.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous core reset from the top's wavefront
   * - ``ring_clk``
     - in
     - 1
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - synchronous ring reset from the top's wavefront
   * - ``tone_valid``
     - in
     - 1
     - one tone, at most one every 16 cycles
   * - ``tone_first``
     - in
     - 1
     - the tone started a symbol
   * - ``tone_block``
     - in
     - 6
     - local block, 0 to 34
   * - ``tone_index``
     - in
     - 4
     - tone within the block, 0 to 11
   * - ``tone_data``
     - in
     - 128
     - as the top port
   * - ``ch_valid``
     - in
     - 1
     - one load beat
   * - ``ch_half``
     - in
     - 1
     - as the top port
   * - ``ch_block``
     - in
     - 6
     - local block of the loaded tone
   * - ``ch_index``
     - in
     - 4
     - tone within the block
   * - ``ch_data``
     - in
     - 192
     - as the top port
   * - ``ch_credit``
     - out
     - 1
     - one-cycle pulse when a load (both halves) has been written
   * - ``llr_valid``
     - out
     - 1
     - LLRs of one tone, in cycle t + PART_LATENCY + 1 for a tone sampled at the pin in cycle t
   * - ``llr_first``
     - out
     - 1
     - as the top port
   * - ``llr_data``
     - out
     - 192
     - as the top port
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring beats from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring beats to the next node
   * - ``bist_start``
     - in
     - 1
     - core-domain start level, already synchronized at the top
   * - ``bist_done``
     - out
     - 1
     - sticky, cleared by the next start
   * - ``bist_fail``
     - out
     - 9
     - sticky, one per macro m as in MBIST_STATUS
   * - ``scan_cg_force``
     - in
     - 1
     - static, SCAN_SETUP bit 0
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as the top ports
   * - ``scan_in``, ``scan_out``
     - in, out
     - 26
     - ``PART_SCAN_CHAINS`` chains, ``scan_out`` tied low in the RTL

The partition takes a tone or load beat from the third edge that samples ``core_rst_n`` high. It
sees tones and load beats in the order the top took them. It holds at most ``CH_CREDITS`` loads,
and the top never sends a ninth. The top pipeline takes ``TOP_IN_DEPTH`` + c
cycles to a partition in column c = p div 2 and ``TOP_OUT_DEPTH`` - c back, so PART_LATENCY =
L - ``TOP_IN_DEPTH`` - ``TOP_OUT_DEPTH``.

Resets at the ports
===================

The specification's rule is that no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After it ends
   * - core
     - ``ch_ready`` low, ``tone_valid`` ignored and not counted, no ``llr_valid``. Tones and loads in
       flight are lost. Ring frames for registers return refused.
     - ``ch_ready`` rises in the first cycle in which both core ports accept, and the tone port
       accepts from that cycle. Counting the first ``core_clk`` edge that samples ``core_rst_n``
       high as edge 1, ``ch_ready`` is high after edge 6 and the first transfer is taken at edge 7.
       The tone port waits for tone_first. Settings, counters and credits are at their reset values.
   * - ring
     - Beats at ``ring_in`` are ignored and nothing leaves at ``ring_out``. ``ring_out_data`` is 0
       from a ring reset until the first beat leaves, and while ``ring_out_valid`` is low it keeps
       the last beat.
     - Counting the first ``ring_clk`` edge that samples ``ring_rst_n`` high as edge 1, the ring
       takes a header at ``ring_in`` from edge 6 and ignores every earlier beat.
   * - TAP
     - The TAP is in Test-Logic-Reset, MBIST_CTRL and SCAN_SETUP are 0, and a running test is
       aborted.
     - With ``tms`` high while ``trst_n`` rises, the first ``tck`` edge after it is taken by the
       state machine.

A reset must be held low for at least 16 cycles of its clock, with the clock running, for
``core_rst_n`` and ``ring_rst_n``, so that the wavefront reaches every unit. ``trst_n`` needs no
clock.

Requests that meet
==================

Where two requests can meet on one address or resource, the table gives the outcome, or says that
the order is free and what stays defined.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A load for a tone whose block is in flight
     - The load is held in the partition until the tone's pass-two read, and its credit returns
       then. The tone in flight uses the earlier channel, refined as usual, and the load applies to
       the same tone of the next symbol. HELD_LOADS counts it.
   * - Further loads for a tone whose block is in flight
     - Each replaces the held load, whose credit returns at once, and HELD_LOADS counts each of
       them. Only the last is written after the pass-two read.
   * - A load and its tone taken in the same cycle
     - The load counts as after the tone.
   * - Two loads for one tone
     - They are written in port order and the later one wins.
   * - Memory ports inside the partition (release read, intake write, loads, sequencer)
     - The order is free at the ports. Release reads are never delayed, loads are written before any
       later pass-one read, and the sequencer waits. Latency and the channel rule above hold in
       every case.
   * - A tone earlier than 16 cycles after the previous taken tone
     - The tone is ignored, gives no output and counts in SPACING_ERRORS. The spacing still counts
       from the previous taken tone.
   * - A misplaced tone_first
     - FIRST_ERRORS counts it and the count restarts at 0. The partition whose block was being
       filled gets a tone of another block before its twelfth tone, aborts that block and frees its
       held loads. The aborted block's tones leave as erasures at their times. Until a load is
       written for them, those tones of later symbols use a channel that is not defined.
   * - Erasures
     - The first erasure of a block aborts it. The block's remaining tasks are dropped, also when a
       new block has taken its slot, its held
       loads are written at once and their credits return, and each later tone of the block also
       leaves as an erasure. The block's channels in the store are then not defined until loaded
       again.
   * - Two misplaced tone_first within one latency
     - If more than five blocks of one partition start within PART_LATENCY + 176 cycles, block
       slots are reused early and the LLR values of the blocks involved are not defined. Every tone
       still leaves at its time, every hold ends and every credit returns.
   * - A core reset in mid-symbol
     - Tones in flight give no output, loads in flight are lost with their credits restored. After
       the reset the top drops tones until tone_first, so the partitions start on whole blocks and
       traffic recovers at the next symbol. The channel store keeps what it held, which the host
       reloads.
   * - BIST ending in mid-symbol
     - The same as a core reset ending. The tone port waits for tone_first and the store holds the
       march's pattern.
   * - BIST started against traffic
     - At the start tones in flight give no output and loads in flight are lost, with every credit
       restored by the time BIST ends. While BIST runs ``ch_ready`` is low and ``tone_valid`` is
       ignored and not counted.
   * - A core reset while BIST runs
     - The test stops. Done stays low and the fail bits found so far stay set, so MBIST_STATUS never
       shows a pass. The start must be seen low before a new test starts.
   * - A TAP reset while BIST runs
     - The start level falls and the test is aborted with done low. The macros return to the
       datapath and the tone port waits for tone_first.
   * - A ring access during a core reset
     - A read or write leaves refused (status 2), with no access made, or done, with its access
       made either before the reset, which the reset undoes, or after it, where it stays in effect.
       A broadcast does this in each partition, so it can leave refused or done with only some
       partitions written. A frame that reaches its node after the node has seen the reset end is
       served as usual, even if it was sent before the reset, so a broadcast can leave with only
       some partitions written. The host rewrites every setting after a core reset. A frame whose
       node has not yet seen the reset end, at most three ring cycles after it, is still refused.
       The host repeats refused frames.
   * - A ring reset while a frame is in the ring
     - The frame is lost and does not leave. A write in it may or may not have taken effect, and the
       host repeats it. The ring side raises a new request only after it sees the acknowledge low.
   * - A ring write and a counter event on one register in the same core cycle
     - The counter is cleared and the event is counted, so it reads 1.
   * - A ring read and a counter event in the same core cycle
     - The read returns the value before the event.
   * - A settings write while blocks are in flight
     - Blocks keep the values they captured. The switch point is free within the frame's time in
       the ring, as given under Partition registers.
   * - A beat at ``ring_in`` while a frame is in the ring
     - The beat is ignored.
