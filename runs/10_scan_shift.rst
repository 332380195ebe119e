Scan shift simulation and the scan checks
=========================================

This run adds the shift simulation and holds the placement of
``09_pipelined_units`` to the scan and Vt targets. Stitching now writes the
chain list (``scan_chains.txt``), so ``make place`` was run again on one thread
(27 minutes). Its ``placed.v`` and ``placed.def`` are the same, byte for byte,
as those of ``09_pipelined_units``. The stitch log reads:

.. code-block:: text

   flow: stitched 20347 flops into 24 chains of 847 to 848, with 2 lockup latches, order in .../scan_chains.txt

``make scan-shift`` then simulated the placed netlist with the kit's cell
models in shift mode, with both clocks at 100 MHz from one edge. A random
pattern of 1,696 bits went through each chain. Every flop was compared with its
place in the list once the chains were full, and each chain's output was
compared bit by bit. It took 9 s on two threads:

.. code-block:: text

   scan: chain 0 passed, 848 flops, 849 bits compared at scan_out
   scan: chain 23 passed, 847 flops, 850 bits compared at scan_out
   SCAN PASS: 24 chains shifted

The netlist of ``make cts`` on this placement (16 minutes on two threads), with
its clock tree and hold buffers, passed the same way in 8 s.

``make check-floorplan`` passed all 25 checks in 54 s. The scan and Vt lines
read:

.. code-block:: text

   check: pass outline: die 203.04 x 406.08 um, height over width 2.0000
   check: pass start_utilization: 62.22% (cells 12072.1 um2 and macros 38144.4 um2 of synth.v over core 80705.5 um2), target 62%
   check: pass pin_sides: 0 of 1222 signal pins off their edge, band or layer
   check: pass scan_ports: 24 scan inputs and 24 scan outputs for 24 chains
   check: pass scan_chains: 24 chains traced, 0 faults
   check: pass scan_balance: chains of 847 to 848 flops
   check: pass slvt_share: 19650 of 121918 cells are SLVT (16.1%), limit 28%

Bad inputs
----------

Each check was run once on a copy of the placed netlist or DEF with one fault,
and each failed as shown. A flop is named by chain and place in the list, so
3/300 is the 300th flop of chain 3. The synchronizer fault moved the first
stage of the request synchronizer to the end of chain 0.

============================================== =============== ==============================================================================
Fault in the copy                              Check           Result
============================================== =============== ==============================================================================
scan inputs of flops 3/300 and 9/500 swapped   scan shift      chains 3 and 9 fail: 523 and 408 bits wrong, 364 and 165 flops off their place
scan input of flop 14/601 tied to 0            scan shift      chain 14 fails: 445 bits wrong, 126 flops off their place
every SDFHx1 made SLVT                         floorplan check slvt_share fails at 31.2%
die 10 um wider                                floorplan check outline fails at height over width 1.9061
rows above y = 365 um removed                  floorplan check start_utilization fails at 68.89%, and macro_flush
``grant_valid`` moved to the east edge         floorplan check pin_sides fails, 1 of 1222 pins
flop 5/401 moved into chain 6                  floorplan check scan_balance fails, chains of 847 to 849 flops
lockup latch of chain 0 bypassed               floorplan check scan_chains fails, clk_core to clk_reg without a lockup latch
lockup latch of chain 0 clocked by ``clk_reg`` floorplan check scan_chains fails, through a latch on clk_reg
synchronizer first stage made last of chain 0  floorplan check scan_chains fails, chain 0 ends on synchronizer stage
scan ports of chain 23 removed                 floorplan check scan_ports, scan_chains and scan_coverage fail
============================================== =============== ==============================================================================

The floorplan check as it stood before this run passed the copy with the
lockup latch on the capturing clock. It now requires the latch to be on the
launching clock.

What this does not cover
------------------------

The simulation has no delays, and both clocks come from one net, so it shows
the order and polarity of the chains but neither hold across the lockup
latches nor shift timing, which the shift mode of sign-off times. It runs no
capture cycle, so the paths into D and the clock gates' functional enables
are not exercised. It has run on the placed and clock-tree netlists, and the
routed netlist still needs its own run with ``SCAN_NETLIST``.
