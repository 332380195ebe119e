Clock cells sized above the latest registers
============================================

``35_clock_cells_and_delays_after_routing`` took run C's routed tree to SLVT
clock cells and took out the delay buffers that routing did not need. After
two passes it read 339.1 to 380.8 ps at SS with 41.7 ps of skew, 0.8 ps over
the insertion limit. This record is the seventh attempt at that limit. It
sizes the clock cells above the latest registers, in the same trim stage
(``flow/trim.tcl``), and then runs the fix and final stages behind it.

Cause
-----

A probe on the trimmed database timed every register clock pin at SS on the
routed extraction. The arrivals stand as a wall below the latest register:

================= =========
Arrival (ps)      Registers
================= =========
375 to 380        102
370 to 375        744
365 to 370        2,874
360 to 365        5,852
355 to 360        6,829
335 to 355        3,865
================= =========

The latest registers lie under many leaf trees, so no one cell moves the
latest by much. The probe tried each cell above the latest register one or
more sizes up, in place, on the routed wires. The best single change, the
leaf driver or its clock gate, moved the latest register by 0.2 ps, because the
next leaf tree was then the latest. A bigger trunk, spine or branch buffer was
later, not earlier, since it loads the cell above it more.

A second probe took, above every register over a target, the nearest clock
gate, leaf driver and delay buffer one size up at once, and timed the whole
tree again. With a 368 ps target, one round gave 335.3 to 371.2 ps. A second
round gave 368.4 ps with delay buffers included, and 370.8 ps without them, and
further rounds were later again: a gate of more drive also loads its leaf
driver more.

Change
------

The trim stage now sizes in rounds after its delay-buffer passes. Above every
register over 368 ps it takes the nearest clock gate, leaf driver and delay
buffer one size up (``ICGx1`` to ``ICGx2`` to ``ICGx3``, ``BUFx12`` to
``BUFx16f``, ``BUFx2`` to ``BUFx3`` to ``BUFx4``, all SLVT), times the tree,
and keeps the round only while the latest register comes earlier and the
arrivals keep within 56 ps. The sized cells are then legalized with every
other cell locked, and their nets are routed again. The stage ends with an
extraction of its database, which the fix stage reads.

The incremental global route puts some of the rerouted clock nets, which keep
their double width and spacing, a track over their gcell edges' adjusted
capacity. Detailed routing resolves them with no violation. The fix stage had
failed on any such edge. It now counts the edges that it carries from the
trim and fails only on an edge over capacity on a net that it routes itself.

Run
---

The stage, the fix stage and the final stage ran in a work build on run C's
routed database, at 8 threads, with the scripts of commit 177cdc0. ``make
final gds`` in the project's checkout then rebuilt the clock tree and routing
from run C's placement with the flow of commit cd7c247: its routed DEF was run
C's byte for byte, the trim stage logged the same figures, and its final DEF
equalled the work build's byte for byte. This layout is run D.

============================== ============================================
Step                           Result
============================== ============================================
SLVT swap                      3,619 clock cells
delay-buffer pass 1            194 of 591 taken out, 52 nets routed again
delay-buffer pass 2            8 more, 5 nets; pass 3 found none
sizing round 1                 2,118 registers over 368 ps; 356 cells one
                               size up (179 gates to ``ICGx2``, 109 delay
                               buffers to ``BUFx3``, 68 leaf drivers to
                               ``BUFx16f``); forecast 335.3 to 371.2 ps
sizing round 2                 146 registers over; forecast 374.3 ps, undone
routing of the sized cells     646 nets, 21 gcell edges over adjusted
                               capacity, 0 router violations
trim stage, routed             334.3 to 373.1 ps at SS, 38.8 ps of skew
fix stage                      1,058 buffers added, 114 cells resized, 7
                               moved; 183 nets routed again, 0 violations
final stage                    setup +11.9 ps at SS, hold +10.0 ps at FF,
                               +17.0 at TT, +32.1 at SS, both modes;
                               SLVT 19.2% of cells
============================== ============================================

``make check-clock`` with the final database and extraction (six runs of
``flow/check_clock.tcl``) passes at every corner and mode:

====== ============================== ============================
Corner ``clk_core``, both modes (ps)  ``clk_reg`` (ps)
====== ============================== ============================
SS     334.3 to 373.1, skew 38.8      76.7 to 80.9, skew 4.2
TT     266.6 to 300.4, skew 33.8      58.8 to 62.2, skew 3.3
FF     230.9 to 263.4, skew 32.5      49.7 to 52.6, skew 3.0
====== ============================== ============================

The SRAMs lead the registers' mean arrival by 4.8 to 39.2 ps at SS, against
the 40 ps that the tree stage aims at: the sizing brought registers earlier
and left the SRAMs' gates alone. The fix stage repairs hold into the SRAMs, and
hold passes at every corner.

Setup at SS fell from +24.7 ps (run C at sign-off) to +11.9 ps in the final
report. The worst paths now run from the input ``rlc_sts_ready`` into the
enables of ``u_status/queue_record``: the capture registers' clock arrives
earlier, and the port's input delay does not follow it.

The 1,058 hold buffers of the fix stage are 265 more than run C's 793. The
trim moved the arrivals, and the fix stage's hold repair, which is known to
over-insert, repairs on that new tree.

What follows
------------

The stage joins the flow, and the ECO runs it on its own routed database with
the updated kit, since the raised wire capacitance made run C's ECO tree
about 8 ps later. The whole sign-off runs of both designs follow.
