Orrisroot-TBM integration notes
===============================

Orrisroot-TBM is delivered as a hard block for the baseband SoC, which carries
two instances, one per cell group. This page gives what you need to place, connect
and time an instance. The behaviour at the ports is in ``doc/interface.rst``.

Clocks and resets
-----------------

Connect ``clk_core`` to the 1,105.92 MHz core clock from the clock block below the
instance. The pin is at the southwest corner. The block's own tree is built to an
insertion delay of at most 380 ps at SS with 60 ps of skew, and you balance the
scheduler and encoder clocks to its measured figure. ``clk_reg`` is the 125 MHz register clock and may have any
phase relation to ``clk_core``.

Both resets are active low and may be driven asynchronously. Each is
synchronized inside the block. Keep the clocks running while a reset is
asserted, and hold ``rst_core_n`` low for at least 8 core cycles and ``rst_reg_n``
for at least 4 register cycles.

Port timing
-----------

The block is timed against these budgets, counted from the mean clock arrival
at its registers. Leave the rest of each period to the neighbour.

============================ =========== ====================== ==========================
Ports                        Clock       Outside delay (max)    Neighbour
============================ =========== ====================== ==========================
``grant_*``                  clk_core    360 ps                 scheduler, adjacent
``enc*``                     clk_core    360 ps                 CRC and LDPC encoder chain
``rlc_*``                    clk_core    450 ps                 RLC DMA, across the die
``reg_*``                    clk_reg     3.6 ns                 register bus
============================ =========== ====================== ==========================

Inputs are driven as by a ``BUFx4_ASAP7_75t_R`` (``BUFx2`` on the register port),
and outputs see 4 fF (6 fF on ``rlc_*``). No port meets logic: each data input
and scan input drives one buffer beside its pin, and each switching output and
scan output is driven by a ``BUFx4_ASAP7_75t_L`` of its own.

Pins and power
--------------

The outline is a 2:1 rectangle with its long edges east and west. The encoder
streams leave on the east edge, each within its lane's band. RLC ingress and
status are on the west edge, the grant and register ports on the north edge, and
``clk_core``, ``rst_core_n`` and the test ports on the south edge. The die is
206.28 x 412.56 um. The grant pins lie between x 14 and 60 um, over the
prioritization logic. ``flow/orrisroot_tbm/pin_order.txt`` lists every signal
pin with its edge, its place along the edge counted from the west or south
end, its layer and its centre, so that you can place the SoC's wiring against
it. The floorplan check fails on any pin that the layout does not hold where
the file puts it. Signals use M1 to M7 only. VDD and VSS are M9 straps over the whole block, 21.6 um apart,
where the SoC grid lands. The 3% static IR-drop limit is shared between the block and the SoC
grid, because their drops add.

Test
----

In shift mode drive ``scan_en`` and ``test_mode`` high and clock both clocks at up to
100 MHz from one tester edge. There are 24 chains from ``scan_in[i]`` to
``scan_out[i]``. The scan flops have only an inverted output, so each chain
inverts or passes its data depending on the number of inversions along it, which
the test program takes from the chain listing of the hand-off. Stitching writes
that listing as ``scan_chains.txt``, one line for each flop and lockup latch in
shift order with its clock, and a chain of n flops inverts when n is odd.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/orrisroot_tbm/views/``:

================================ =============================================
File                             Content
================================ =============================================
``orrisroot_tbm.gds``            layout, with the SRAMs as empty cells
``orrisroot_tbm.lef``            abstract, every used layer blocked over the die
``orrisroot_tbm.v``              final netlist
``orrisroot_tbm_func.sdc``       functional constraints
``orrisroot_tbm_shift.sdc``      scan shift constraints
``orrisroot_tbm_CORNER.lib``     timing model at SS, TT and FF
``orrisroot_tbm_CORNER.spef``    parasitics at SS, TT and FF
================================ =============================================

The kit draws no layout for its SRAMs, so their cells in the GDS are empty and
named as the kit's macros. Merge your SRAM layouts into those cells before you
stream the SoC.

Each timing model is written in a session that loads only its corner, from the
functional constraints without the port drivers, so that no arc carries the
slow driver's delay. The port budgets in the SDC files are resolved against
the built tree, with ``-reference_pin`` at the register nearest the mean clock
arrival. The kit's extraction rules have one model, so the three SPEF files
are equal.

The late kit update is not built yet. The README lists what is closed and what
is open.
