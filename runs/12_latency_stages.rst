Placement after taking two stages out of the grant latency
==========================================================

This is ``make place`` with 2 threads on commit 6000215, after two changes that
brought the workload run's grant latency from 18 to 16 cycles: the store's bank
control registers were removed, so that a granted lane request drives the
SRAM's address and enables in its own cycle, and the output buffer's bypass
register became a mux from the lane's output register to the encoder port. The
parent commit 5815ace was placed the same way for comparison and gave exactly
the figures of ``09_pipelined_units``. Commit 737b98a, which has the store change
alone, was placed as well to tell the two changes apart.

.. code-block:: text

   Design area 54060 um^2 67% utilization.
   tns max -61319.35
   wns max -172.98
   vt SL   20837 cells  17.0%
   routing estimate: 8678 violations forecast among 129707 nets

The changed paths, worst slack at SS on the placement's wire estimate:

=============================================== ========== ========== ==========
Path                                            5815ace    737b98a    6000215
=============================================== ========== ========== ==========
encoder output ports                            -331.2     -69.2      -148.1
encoder output ports failing                    21         11         70
lane request to bank control register           +80.2      removed    removed
bank control register to SRAM address           +186.0     removed    removed
store SRAM address (lane or write to the pin)   not a path +58.1      +55.9
store SRAM enable                               +340.2     +81.4      +109.8
store SRAM write enable                         +315.4     +198.6     +186.5
lane read line, mask register                   +119.8     +93.3      +71.0
output buffer gather flag from ``encN_tready``  +137.3     +106.7     +51.6
output buffer bypass count from ``encN_tready`` not a path not a path +11.8
=============================================== ========== ========== ==========

The worst port path runs from the bypass select register of lane 1 through
three buffers (126 ps), an ``AO22x1`` mux that drives the wire to the edge
(215 ps) and an ``HB1xp67`` port buffer (200 ps). The paths from the lane's
output register are as late (-140 ps), and so are those from the output
buffer's own output register (-89 ps). The port buffers are inserted as
``BUFx2`` and come out of repair as ``HB1xp67``, and the -331 ps path of the
parent had the same buffer behind an ``INVxp33`` (492 ps), so the ports fail on
sizing more than on logic depth. On the placed database of this run, resizing
the 612 port buffers to ``BUFx4f`` and the 455 ``AO22x1`` muxes in front of them
to ``AO22x2`` leaves every encoder port at +49.5 ps or better. That was a trial
on the database, not a flow step.

The store's SRAM inputs meet with 55.9 ps (58.1 ps with the store change
alone). The SRAM clock pins are to lead the register leaves by about 40 ps at SS
once the clock tree is built, which will leave about 16 ps there. Each lane's
request reaches all 16 banks, so its address registers are pulled toward the
store. In both placements lane 0's ``cont_addr_q`` sits at y 362 to 368 um, in
the north half, while its banks are in the south half.

The totals move far more than the changed paths explain. With the store change
alone, TNS is -3,753 ps over 153 endpoints, and the worst path is in ingress
(-281 ps, ``beat_user`` to ``last_used``). With both changes, 712 of the 837
failing endpoints are in lane 0's loop and pick cone, all from ``s_channel_q``
(-171 ps at lane 0's descriptor bank address), whose logic neither change
touched. Both placements start from the same floorplan script and differ only
in these RTL changes, so the lane and ingress figures here show how much a
placement moves, not a cost of either change.

============================ ============ ============ ============
Figure                       5815ace      737b98a      6000215
============================ ============ ============ ============
WNS (ps)                     -331         -281         -173
TNS (ps)                     -34,233      -3,753       -61,319
failing endpoints            766          153          837
worst hold before the tree   -19.8        -20.0        -20.0
SLVT share of cells          16.1%        16.8%        17.0%
placed cells, without taps   121,918      120,837      122,486
routing estimate, violations 7,685        8,258        8,678
tracks over 115%             2,422        2,041        3,377
============================ ============ ============ ============

Next: keep the port buffers from being downsized (or insert them at
``BUFx4f``) and let repair size the port muxes, and give the select of the
port muxes a register per group of ports if the buffer tree still shows. The
clock tree, hold at FF and routing were not run on these placements.

These two placements were made with the flow of commit 5815ace, which buffered
the ports and repaired once. ``11_placement_met`` changed both, and the next
placement of the whole RTL is ``14_whole_rtl_placed``.
