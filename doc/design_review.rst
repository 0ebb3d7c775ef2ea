======================
Rewa-EQ design review
======================

Reviewers who had no part in the plan read it against the requirements and worked concrete cases
through it, one looking at ordinary operation, one at limits, errors and mode changes, and one at
the budgets. A second reading of the plan added cases D12 to D15. Every finding below held for the
plan and was fixed in it before design work. Testbench runs go by their names (workload, resets,
channel_hold, registers, mbist, protocol, settings and reset_recovery), and a run marked planned
does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A load of tone 11 accepted while its block sat between its pass-one read and its pass-two read
       was written at once, so pass two used a channel that the block's decisions never refined.
     - serious
     - Such a load is held until the tone's pass-two read and keeps its credit until then. The
       specification gives the longest hold.
     - channel_hold (planned)
   * - D2
     - The first tone dealt to a partition needed the noise variance, but no partition port carried
       it.
     - serious
     - Each partition keeps its own copy of the settings, written by a broadcast frame and captured
       per block at the block's first tone.
     - settings (planned)
   * - D3
     - With partition registers in the ring domain, a ring reset cleared settings and an erasure
       counter could miss events 16 core cycles apart.
     - moderate
     - Registers and counters live in the core domain, reached by request and acknowledge.
     - resets, ring alone in mid-traffic (planned), registers (planned)
   * - D4
     - A tone taken in the cycle the top left reset was lost in a partition still in reset, and loads
       on the spine at a reset returned credits above the full count.
     - serious
     - One pipelined reset wavefront per domain, so every unit leaves reset in the same cycle and the
       ports accept only from then.
     - resets, each alone in mid-traffic (planned), reset_recovery (planned)
   * - D5
     - A gated partition clock with no traffic never clocked in its synchronous reset, so stale
       valids, a stuck ring write and a BIST that never ran followed.
     - serious
     - The partition's root clock runs free. Only datapath groups and macros are gated, with
       enables forced on during reset and BIST.
     - four-state reset simulation (planned), registers and mbist before any traffic (planned)
   * - D6
     - A start left set restarted BIST over live traffic after a core reset, and a core reset could
       show done without fail.
     - serious
     - The start must be seen low after reset. A core reset clears neither done nor fail, the next
       start does. The ports are closed while BIST runs.
     - mbist (planned), MBIST fault test (planned)
   * - D7
     - The kit's 256x128 model ORs each write into the old word, so a march w0 over a 1 read back 1
       and a new channel mixed with the old one.
     - moderate
     - Whole-word models for both macros behind their wrappers, named as the sign-off macro models.
     - mbist (planned), channel_hold (planned), MBIST fault test (planned)
   * - D8
     - Stitching by location could end a chain on a synchronizer's first stage, which fails the
       crossing check.
     - moderate
     - The stitcher keeps each synchronizer's stages consecutive and never last in a chain. The
       chain map lists them.
     - floorplan and scan check (planned), shift simulation (planned), sign-off crossing check
   * - D9
     - At the symbol boundary a later block's pass one pre-empted an earlier block's pass two, and
       the last tone of that block finished at 2,850 cycles.
     - serious
     - Oldest-ready-first order. L is derived from the model's schedule at the boundary with margin
       below 3,072.
     - workload over several symbols of 273 blocks, latency exactly L and no erasure (planned)
   * - D10
     - A credit from column 3 crossed about 590 um in one cycle, 440 to 530 ps against the 400 ps
       outside budget.
     - moderate
     - Each spine stage registers credit returns westwards, and the counters cover the longer round
       trip.
     - flat timing (planned), protocol with the channel port saturated (planned)
   * - D11
     - Four complex lanes per column at N = 4 came to 55,000 to 70,000 instances per partition
       against 41,000.
     - moderate
     - One pipelined complex multiply-accumulate lane per column, fed from operand registers. The
       outline is re-derived from the first synthesis.
     - cell count of the first synthesis in the run table (planned)
   * - D12
     - A core reset just before tone 1,000 left partition 5 with a block of eight tones that never
       reached pass two. Its next load was held for good and ``ch_ready`` stayed low for every
       partition. BIST ending in mid-symbol did the same.
     - serious
     - After a core reset or BIST the top drops tones until tone_first. A block that gets a tone of
       another block before its twelfth tone is aborted, its tones leave as erasures and its held
       loads are freed.
     - resets, core alone in mid-symbol (planned), reset_recovery (planned), mbist (planned)
   * - D13
     - Whether a tone used a new load depended on when the sequencer read the channel. A load at 250
       changed a tone that entered at 192, and a load accepted at 30 waited behind a hold and missed
       the tone at 192.
     - serious
     - The order is defined at the ports. A tone uses the loads accepted before it entered, the hold
       starts at the tone's arrival, loads to other words pass a held one, and ``ch_ready`` rises only
       when every partition has two free credits, so accepted beats reach the partition in port
       order.
     - channel_hold (planned), protocol (planned)
   * - D14
     - A two-flop synchronizer on ``trst_n`` kept the TAP in reset for the first two ``tck`` edges, so
       it missed the first TMS bits, and with ``tck`` stopped the reset did nothing.
     - serious
     - ``trst_n`` is not synchronized and resets the TAP asynchronously. The tester holds ``tms``
       high while ``trst_n`` rises.
     - resets, TAP alone with IDCODE read from the first edge (planned), mbist (planned)
   * - D15
     - A noise-variance write acknowledged just before a core reset was written again after it, and
       with core reset held the ring still took frames for the core.
     - serious
     - The ring node sees the core reset through a synchronizer, refuses frames and cancels a
       pending request. After the reset the core accepts a new request only after seeing it low.
     - resets, core alone with ring traffic (planned), reset_recovery (planned), registers (planned)
