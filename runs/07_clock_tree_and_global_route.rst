First clock tree and global route
=================================

``make cts`` and a global route were run on the placement of
``05_ci_from_clean``, the best one so far (-242 ps). The global route used the
routing stage's first steps only (``global_route`` and
``estimate_parasitics -global_routing``). Detailed routing was not started,
because timing is far from met. Both ran on 8 threads.

Clock tree
----------

The tree is the builder's own, from the LVT buffers with ``-max_skew 60``. The
planned trunk and spines are not built yet.

.. code-block:: text

   [INFO CTS-0901]  Latency 481.2 - 537.9 ps, skew 56.7 ps, largest slew at a register 36.5 ps, wire 52775 um
   [WARNING CTS-0912] The tree of clk_core has a skew of 56.7 ps, and routing may add 29.0 ps.
   [WARNING CTS-0927] clk_core reaches a clock gate or divider 324.0 ps before its last register.
   [WARNING CTS-0928] By the timer the registers of clk_core lie 117.4 ps apart, over all ways and edges, derates included.
   [INFO CTS-0901]  Latency 70.6 - 71.4 ps, skew 0.8 ps, largest slew at a register 23.3 ps, wire 189 um

The core clock's insertion delay is 481 to 538 ps against the limit of 380 ps,
and its skew of 56.7 ps leaves 3 ps of the 60 ps limit before routing. By the
timer, with derates, the registers lie 117 ps apart. The clock gates are reached
324 ps before the last register, so every enable path loses that time. Reaching
380 ps needs the trunk and spines of the plan.

After the tree, the worst paths run from input ports into clock-gate enables
(``rlc_tuser[9]`` to ``u_ingress/u_clock_gate_held/u_icg`` at -426 ps, and
``enc1_tready`` to an output buffer's gate at -390 ps). Port delays count from
the registers' mean arrival, and the gates are clocked about 300 ps earlier.
Hold repair added about 1,900 buffers and left hold at +1.2 ps, with RSZ-0066
(not all hold violations repaired) in the log. SLVT rose from 18.0% to 24.1% of
cells, because repair behind the tree swapped cells to SLVT.

Global route
------------

Global routing finished without ``-allow_congestion`` and wrote no congestion
report, so it ended without overflow. Setup read -517 ps there.

The worst paths at global route were the reset inputs, at -57 ps:

.. code-block:: text

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: u_rst_core/stage2$_DFF_PN0_ (recovery check against rising-edge clock clk_core)
    0.00  643.37 ^ input external delay
         -50.15   slack (VIOLATED)

The reset's input delay counted from the registers' mean clock arrival (643 ps),
while its ``set_max_delay`` is absolute. Both SDC files now give the reset
inputs a plain ``-clock`` delay of 0, since the resets hold no port budget.
Timed again with that SDC on the same database, the path had +624 ps.

========================== ============ ============ ============
Figure                     placement    clock tree   global route
========================== ============ ============ ============
worst setup slack, SS      -242 ps      -426 ps      -517 ps
total setup slack, SS      -70,447 ps   -239,216 ps  -914,392 ps
worst hold slack           -13.6 ps     +1.2 ps      -22.0 ps
cell area (utilization)    53,749 um2   55,838 um2   55,838 um2
SLVT share of cells        18.0%        24.1%        24.1%
========================== ============ ============ ============

The hold figure at global route has no repair after the route. Skew and
insertion delay are the tree builder's figures on estimated wires. The
project's own skew and insertion script was not run.
