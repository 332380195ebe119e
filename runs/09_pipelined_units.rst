Placement after pipelining prioritization, ingress and the descriptor queues
=============================================================================

This is the placement of ``make ci``, run on commit 733c141 with 8 threads,
after three RTL changes taken from the failing paths of ``06_scan_ends_on_core``
(986 failing endpoints: ingress 361, prioritization 299, descriptor queues 166):
the bucket read-modify-write split into a compute and a modify cycle, the
ingress port registered before any ring lookup, and the descriptor queues
applying pushes, pops and reads to their pointers a cycle late. The lane's
close and pick stage were rebuilt before this run as well (``08``).

.. code-block:: text

   Design area 54140 um^2 67% utilization.
   tns max -34232.52
   wns max -331.20
   vt SL   19650 cells  16.1%
   routing estimate: 7685 violations forecast among 128914 nets

Worst paths now:

.. code-block:: text

   -331.20 g_lane[1].u_output_buffer/enc_tkeep[2] -> enc1_tkeep[2]
   -263.37 g_lane[1].u_packer_lane/quota_q[130] -> g_lane[1].u_packer_lane/close_q[147]
   -173.53 u_ingress/held -> u_ingress/dq_push_desc[2]

Of 766 failing endpoints, 663 are in the lanes (the close report's
correction arithmetic and the pick stage, worst -263 ps), 44 in ingress (the
held short PDU into the descriptor push, -174 ps), 16 in the descriptor queues
and 11 in prioritization. The worst path is an output port: the keep register
of lane 1's output buffer, which now has a synchronous reset, reaches
``enc1_tkeep`` 331 ps late against the 360 ps output budget. Its placement
relative to the east edge was not looked at yet.

The early sign-off run passes everything it judges, the floorplan check passes
(start utilization 62.22%), and the placed netlist is proved equal to the RTL.

============================ ============ ============
Figure                       run 06       this run
============================ ============ ============
WNS (ps)                     -563         -331
TNS (ps)                     -121,107     -34,233
failing endpoints            986          766
worst hold before the tree   -15.8        -19.8
SLVT share of cells          20.9%        16.1%
placed cells, without taps   122,451      121,918
routing estimate, violations 11,334       7,685
tracks over 115%             5,112        2,422
============================ ============ ============

Next: the lane's close correction (register the served byte totals before the
subtraction), the held-PDU path in ingress, the output port registers' place,
and then the clock trunk, which the first tree showed is needed for the 380 ps
insertion limit.
