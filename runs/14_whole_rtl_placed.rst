Placement of the whole RTL
==========================

This placement is of commit 4d73a48, which holds every RTL change so far: the
lane's close report (``11_placement_met``), ingress, the descriptor queues and
prioritization, and the two stages taken out of the grant latency
(``12_latency_stages``), with the rows stopped short of each macro's side. It
was run by ``make place`` on six threads, with the flow of ``11``.

.. code-block:: text

   Design area 54260 um^2 67% utilization.
   tns max 0.00
   wns max 0.00
   worst slack max 5.55
   worst slack min -18.24
   vt SL   22093 cells  17.9%

The worst paths are in lane 0's step queue (``cont_valid_q`` to ``queue_q``,
+5.6 ps) and the store's read register into the lane's shifter (+17.3 ps). The
encoder ports, which failed by 148 ps in ``12_latency_stages``, now meet: the
repair sized the bypass muxes once the port buffers were gone.

On this placement, the floorplan and scan check passed all 26 checks (start
utilization 62.30%, worst local density 64.3%, SLVT 17.9%), the scan shift
simulation passed on all 24 chains, the early sign-off run passed every check
it judges, and the equivalence check proved the placed netlist equal to the
RTL.

============================ ============ ============
Figure                       run 11       this run
============================ ============ ============
WNS (ps)                     +9.4         +5.6
TNS (ps)                     0            0
worst hold before the tree   -15.7        -18.2
SLVT share of cells          16.4%        17.9%
placed cells, without taps   121,003      123,116
routing estimate, violations 7,930        6,613
tracks over 115%             2,257        2,436
============================ ============ ============

The setup margin of 27 ps that the late kit update needs is not reached.
