Placement meets setup at SS
===========================

This placement is of commit 40f5528, run by ``make place`` on four threads
(20 minutes from synthesis). It takes in three changes to the flow and two
to the RTL, each read off the paths of ``09_pipelined_units``.

The repair had left weak drivers on long wires. The output port of
``09_pipelined_units`` shows it:

.. code-block:: text

   78.10   78.10 v g_lane[1].u_output_buffer/enc_tkeep[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
  492.27  570.37 ^ _112604_/Y (INVxp33_ASAP7_75t_R)
  251.57  821.95 ^ output36415/Y (HB1xp67_ASAP7_75t_R)
                                -331.20   slack (VIOLATED)

With the inverter at INVx3 and the port buffer at BUFx4, the same path met
with 280 ps to spare. Three causes were found and fixed in turn, each tried on
the netlist of ``09`` first:

* The repair prices 1% of the period at 1.2% of area by default, so long
  wires kept small drivers. A price of 10 took WNS from -331 to -239 ps and
  TNS from -34,233 to -12,609 ps.
* The port buffers that placement added were never sized up. Without them
  no port was among the worst paths (TNS -12,084 ps).
* Legalizing after the repair moved cells of late paths by up to 34 um, and
  the slack fell from -74 ps (the repair's last figure) to -245 ps. A second
  repair on the legal placement gave -64 ps, and a timer-driven pass of the
  detailed placer -54 ps with 8 failing registers.

The RTL changes took the long cones off the lane's close report and record
choice (the correction is registered when the report starts, records owed are
kept as per-channel flags), and off ingress, the descriptor queues and
prioritization (the held PDU's fields picked after the push register, one-hot
ring selects, the descriptor fetch choice from registers, and a copy of the
plan flag beside the row memories). The testbench gave the same ten passing
runs and the workload figures after each.

.. code-block:: text

   Design area 54031 um^2 67% utilization.
   tns max 0.00
   wns max 0.00
   worst slack max 9.42
   worst slack min -15.71
   vt SL   19797 cells  16.4%
   routing estimate: 7930 violations forecast among 128224 nets

============================ ============ ============
Figure                       run 09       this run
============================ ============ ============
WNS (ps)                     -331         +9.4
TNS (ps)                     -34,233      0
failing endpoints            766          0
worst hold before the tree   -19.8        -15.7
SLVT share of cells          16.1%        16.4%
placed cells, without taps   121,918      121,003
routing estimate, violations 7,685        7,930
tracks over 115%             2,422        2,257
============================ ============ ============

The setup margin of 3% of the period (27 ps) that the late kit update needs is
not reached yet. The latency change to the output buffer and the store, which
comes next, changes paths to the output ports and the store's SRAM inputs.
The floorplan check, the early sign-off run and the equivalence check were not
run on this placement.
