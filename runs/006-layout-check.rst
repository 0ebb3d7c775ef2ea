Run 006: the layout check on a broken placement
===============================================

``scripts/check_layout.py`` holds a placed level and its flow settings to the
floorplan and scan targets: utilization, keep-outs around macros, pin sides
and layers, macro orientation and the channel in front of each macro's pins,
routing layers, and the chains (length, balance across levels, lockup
latches, synchronizers, off-chain list, and a trace of every chain through
the DEF from its ``scan_in`` to its ``scan_out`` port).

To see it fail, the partition's placed DEF of run 005 was copied and broken
in three ways: channel macro 2 turned to R90, the ``llr_valid`` pin moved to
the north edge, and a clock domain added to chain 3 in a copy of the chain
map without a latch. The check then reported::

    FAIL pin sides: 611 signal pins, 1 on a wrong edge, 0 unplaced, such as llr_valid on the north edge, wanted south
    FAIL orientation u_channel_store.g_macro\[2\].u_ram.u_macro: R90 turns the pin edge off the vertical
    FAIL macro keep-outs: 5752 cells within 2.0 um of a macro, such as PHY_EDGE_ROW_536_4_Left_320 near u_channel_store.g_macro\[2\].u_ram.u_macro
    FAIL chain limit: 10 chains, longest 2200 flops (at most 1200)
    FAIL lockup latches: 1 domain changes or chain ends without a latch, such as chain 3
    eq_partition: 5 of 24 checks failed (...)

and ended with exit code 1. On the unbroken placement only the chain limit
fails, which is a real miss (run 001).

Two faults of the check itself were found on the way and mended: DEF
orientations (N, FN, ...) were read as if they were OpenROAD's names, and
the chain trace stopped at a clock inverter that repair had put into a scan
path as a buffer pair.
