SLVT buffers barred and scan chains ending in the core
======================================================

This run makes three changes to the placement of ``03_routability_and_reach``.
The SLVT buffers (``BUF*`` and ``HB*``) are barred from repair, since they were
half of the SLVT cells. The second global placement is no longer
routability-driven. The scan chains are stitched with the register clock first
and the core snake from north to south, so that every chain ends on a core flop.

The scan order came from a crossings check on the placement of
``02_placement_repair``, run with a copy of the configuration that named the
placed DEF. It failed one item:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 413 s
           fail qualified/u_register_port/request_we*: scan_out[23] takes
           u_register_port.request_wdata with no select, enable or clock gate
           that follows from a listed synchroniser out of clk_reg

The last chain ended on a register-port flop, and in functional mode
``scan_out[23]`` is timed on the core clock, so the chain's end was a crossing.
The other seven items, the two reset entries, both synchronizers and both
qualified words, matched the netlist and passed. The run was made with ``make
place`` on 8 threads, on newer RTL.

Results
-------

SLVT fell from 22.9% to 21.1% of cells although repair went further. Repair put
SLVT inverters in place of the barred buffers (9,022 SLVT inverters against
7,237), so the bar moves about half of what the buffers held. Setup repair
within reach cost 2.2% of cell area and left 1,228 endpoints failing. The worst
paths are again logic depth from the descriptor queues' head words into the
packer lane's quota:

.. code-block:: text

   -354.57 u_descriptor_queues/g_ring[7].head_word[9]$_DFF_P_ -> g_lane[0].u_packer_lane/quota_left_q[9]$_DFFE_PP_
   -321.03 u_descriptor_queues/g_ring[7].head_word[9]$_DFF_P_ -> g_lane[0].u_packer_lane/quota_done_q$_DFFE_PP_

Without routability-driven placement the worst local density fell back from
67.5% to 60.7%. The routing estimate did not improve, with the tightest area now
in the lane strip beside the east store column (123.1, 256.5 um). The RTL
changed between the runs, so the two routing estimates do not isolate the
option's effect. The store channel and lane strip widths remain the open fix.

================================= ================ ================
Figure                            run 03           this run
================================= ================ ================
placed cells                      121,340          122,493
worst setup slack, SS             -447 ps          -355 ps
total setup slack, SS             -179,650 ps      -156,974 ps
worst hold slack (ideal clocks)   -20.4 ps         -27.5 ps
routing estimate, violations      9,879            9,896
die over 100% of easy demand      23%              27%
tracks over 115%                  4,553            5,317
cell area (utilization)           53,708 um2 (67%) 53,821 um2 (67%)
worst local density (10 um)       67.5%            60.7%
SLVT share of cells               22.9%            21.1%
================================= ================ ================

The floorplan and scan check passed on this placement, with 24 chains of 794 to
795 flops and one lockup latch. The crossings check was not repeated on it. The
order with the register clock first moved the crossing to the other end of the
chain: chain 0 then began on a register-clock flop, which the early check of
``05_ci_from_clean`` failed.
