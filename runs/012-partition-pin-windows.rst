Run 012: partition pins reachable from the top
=============================================

The top's router found no access point on the partitions' pins (run 009),
because the abstract closes every occupied layer with one rectangle over
the whole block, and the pins are 24 x 84 nm shapes on M5 inside it.

We now open the M5 obstruction over each signal pin after the views are
written (``scripts/pin_windows.py``, called by the views' make rules). Each
window is the pin widened by one minimum spacing (24 nm) on either side and
reaches out to the spine edge. Another net's shape inside the partition must
keep that spacing from the pin, so only the pin's own net can lie in a
window, and the top's wire enters on the pin's own track with the pin's
width. The partition itself is unchanged: no stub, keep-out or routing
blockage, so its grid and routing stay as they were.

The check was the router's pin access step on the top's placement, with the
partition's abstract swapped in (4 threads)::

    [ERROR DRT-0073] No access point for u_partition_7/llr_valid (eq_partition).
    1248 pins have none (eq_partition/bist_done FS: 4, eq_partition/bist_done N: 4, ...

With windows alone, 156 of the 611 pins still had no access point, and all
of them had a wider obstruction beside them than the 24 nm strips between
close neighbours. M5's spacing table asks 72 nm from any shape wider than
25 nm, and the router takes an obstruction at its drawn width. The strip
along the edge is therefore written with ``DESIGNRULEWIDTH 0.024``, the
layer's least width. This is safe because the real shapes under it already
keep the spacing that the pin needs, and the top's wire in a window runs
exactly where the pin lies.

==============================  ==========================
Abstract                        Pins without access point
==============================  ==========================
whole-block M5 obstruction      4,888 pin shapes (run 009)
windows of pin + 24 nm          1,248 (156 pins x 8)
windows, edge strip at 24 nm    0
==============================  ==========================

The partition, rebuilt from synthesis with the constraints of run 011,
routed with no violation in the router's detailed stage, and its views now
include a typical corner, which the top's early check needs. The top then
routed with no violation too (run 013).

Not checked: the top's GDS against the partition's under the DRC deck.
