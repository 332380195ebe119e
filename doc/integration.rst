Orrisroot-TBM integration notes
===============================

Orrisroot-TBM is delivered as a hard block for the baseband SoC, which carries
two instances, one per cell group. Both instances are the same block with the
same views. This page gives what you need to place, connect and time an
instance. The behaviour at the ports is in ``doc/interface.rst``.

Outline and pins
----------------

The die is 206.28 x 412.56 um (85,103 um2), a 2:1 rectangle with its long
edges east and west. ``flow/orrisroot_tbm/pin_order.txt`` lists every signal
pin with its edge, its place along the edge counted from the west or south
end, its layer and its centre, so that you can place the SoC's wiring against
it. The floorplan check and ``make check-views`` fail on any pin that the
layout or the abstract does not hold where the file puts it.

====== ===== ===== ============================================ ==================
Edge   Layer Pins  Ports                                        Span (um)
====== ===== ===== ============================================ ==================
north  M5    98    ``grant_*``                                  x 14.1 to 60.4
north  M5    85    ``reg_*``, ``clk_reg``, ``rst_reg_n``        x 112.4 to 120.5
east   M6    307   ``enc0_*``                                   y 70.9 to 149.3
east   M6    307   ``enc1_*``                                   y 258.6 to 337.0
west   M4    373   ``rlc_t*``, ``rlc_sts_*``                    y 34.2 to 69.9
south  M5    1     ``clk_core``                                 x 3.08
south  M5    51    ``scan_*``, ``test_mode``, ``rst_core_n``    x 5.1 to 201.1
====== ===== ===== ============================================ ==================

Each encoder stream leaves within its lane's band, and the grant pins lie over
the prioritization logic. Signals use M1 to M7 only. The abstract blocks every
layer that the block uses over the whole die, M8 and M9 included, so no SoC
wiring can cross the block. Note that the M9 obstruction covers the supply
straps too.

Clocks
------

Connect ``clk_core`` to the 1,105.92 MHz core clock from the clock block below
the instance. The pin is on the south edge at x 3.08 um, at the southwest
corner. ``clk_reg`` is the 125 MHz register clock, on the north edge beside
the register port, and may have any phase relation to ``clk_core``.

The block's tree is built for at most 380 ps of insertion at SS with 60 ps of
skew, and meets both at every corner. Balance the scheduler and encoder
clocks to the arrivals at the block's registers, which ``make check-clock``
measures on the final layout with the extraction that sign-off makes (ps, both
modes alike; the frozen design is run 39 of
``runs/39_ingress_room_at_a_free``, the ECO that of run 39 on the
updated kit's raised wire capacitance):

======== ============================= ============================= =========================
Corner   ``clk_core``, frozen          ``clk_core``, ECO             ``clk_reg``, frozen
======== ============================= ============================= =========================
SS       324.4 to 371.2, skew 46.8     331.4 to 378.8, skew 47.4     207.3 to 240.7, skew 33.4
TT       260.1 to 302.9, skew 42.8     265.9 to 309.4, skew 43.5     163.2 to 191.6, skew 28.4
FF       226.6 to 268.5, skew 41.9     231.8 to 274.3, skew 42.5     139.9 to 165.8, skew 25.8
======== ============================= ============================= =========================

The register clock's tree reaches from its pin on the north edge to the core
reset's synchronizer on ``clk_reg``, which is placed beside ``rst_core_n`` on
the south edge, and is balanced over that length. It is not delayed further to
the core clock's arrival, since shift mode does not time hold into the scan
flops' D pins. The timing models carry the tree as their clock tree path arcs,
so an SoC timer that reads them sees it.

Resets
------

Both resets are active low and may be asserted asynchronously. Each is
synchronized inside the block to its own clock, and ``rst_core_n`` to
``clk_reg`` as well, for the register port. Keep both clocks running while a
reset is asserted, because every register outside the synchronizers has a
synchronous reset. Hold ``rst_core_n`` low for at least 8 ``clk_core`` cycles
and ``rst_reg_n`` for at least 4 ``clk_reg`` cycles. The resets may be asserted
and released in any order. What each reset does alone is given in
``doc/interface.rst`` under "Clocks and resets". ``rst_core_n`` is on the south
edge and ``rst_reg_n`` on the north edge.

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
``scan_*`` (shift only)      both        2 ns at 100 MHz        tester
============================ =========== ====================== ==========================

Every minimum delay is 0. Inputs are driven as by a ``BUFx4_ASAP7_75t_R``
(``BUFx2`` on the register port), and outputs see 4 fF (6 fF on ``rlc_*``). No
port meets logic. Each data input and scan input drives one
``BUFx4_ASAP7_75t_L`` of its own, and each switching output and scan output is
driven by one. The placer puts these buffers near their logic, not at the pin:
on run C the farthest input buffer (``rlc_tlast``) stands 110 um from its pin
and the farthest output buffers about 80 um, so the SoC's wire to a pin sees
that much more of the block's own wire. ``rst_core_n`` is bounded by one core period to
both of its synchronizers and ``rst_reg_n`` by one ``clk_reg`` period to its
own, with no hold check. The scan ports are untimed in
functional mode.

Power
-----

VDD and VSS are M9 straps 1.6 um wide that run the height of the block, each
net every 21.6 um, where the SoC grid lands. The static IR-drop limit of 3% per rail is
shared between the block and the SoC grid, because their drops add. Fed at its
M9 straps, the block itself drops 2.41% on VDD and 1.89% on VSS at the
workload's 166.18 mW (sign-off on run D, ``runs/37_signoff_of_run_d``; an
estimate, since the SRAMs' power comes from their typical-only Liberty). The
SoC grid must therefore hold its own drop at the block's straps to 0.59% on
VDD (4.1 mV at 0.70 V) and 1.11% on VSS (7.8 mV). The ECO design drops 2.41% on VDD and 1.89% on VSS at its
166.61 mW (its sign-off, same record).

Registers
---------

The register map, with each register's address, access, reset value and
fields, is in ``doc/interface.rst`` under "Register port", and the order of
accesses that meet on one address or memory is under "Where requests meet".
Each instance answers every address on its own port, unmapped ones as 0, so
the SoC's register bus must select the instance before its port.

Test
----

In shift mode drive ``scan_en`` and ``test_mode`` high and clock both clocks at
up to 100 MHz from one tester edge. There are 24 chains from ``scan_in[i]`` to
``scan_out[i]``. The scan flops have only an inverted output, so each chain
inverts or passes its data depending on the number of inversions along it,
which the test program takes from the chain listing of the hand-off. Stitching
writes that listing as ``scan_chains.txt``, one line for each flop and lockup
latch in shift order with its clock, and a chain of n flops inverts when n is
odd.

Shift mode times the crossings from ``clk_reg`` into ``clk_core`` for setup
only, and the register clock reaches its registers about 0.05 to 0.15 ns
before the core clock. A capture cycle must therefore pulse one clock only, or the
test program must mask the core flops that take data from the register clock,
because they would capture values from the same cycle. These are the request
synchronizer's first stage and the registers that take the request's write
enable, address, write data and address decode.

Hand-off views
--------------

``make views`` builds the views of the frozen design into
``build/orrisroot_tbm/views/`` and those of the late kit update's ECO design
into ``build/orrisroot_tbm_eco/views/``. ``make check-views`` then checks both
sets, and fails on any view that is missing or does not read.

============================== ================================================= ==================================================
File                           Built from                                        Checked by ``make check-views``
============================== ================================================= ==================================================
``orrisroot_tbm.gds``          the final DEF merged with the kit's cell layouts, top cell named as the block, outline equal to
                               SRAMs as empty cells named as the kit's macros    the die
``orrisroot_tbm.lef``          the final database, every used layer blocked      size equal to the die, CLASS BLOCK, VDD and VSS,
                               over the die                                      every pin on its layer, centre and edge of the
                                                                                 pin order file
``orrisroot_tbm.v``            the final database, taps and fillers included     module and end read, ports equal to the pin
                                                                                 order, every master in the kit's LEFs
``orrisroot_tbm_func.sdc``     ``constraints/func.sdc`` read on the final        clocks present, ``scan_en`` held at 0, only ports
                               database with the views' extraction               and leaf pins named
``orrisroot_tbm_shift.sdc``    ``constraints/shift.sdc``, the same way           clocks present, ``scan_en`` held at 1, only ports
                                                                                 and leaf pins named
``orrisroot_tbm_CORNER.lib``   the final database at SS, TT or FF, one corner    every pin, and clock to output, clock insertion and
                               a session, from the functional constraints        setup plus insertion falling from SS to TT to FF
                               without the port drivers and the views'
                               extraction
``orrisroot_tbm_CORNER.spef``  OpenROAD's extraction of the final DEF with the   design name, every net closed
                               kit's rules and via resistances
============================== ================================================= ==================================================

The kit draws no layout for its SRAMs. Merge your SRAM layouts into their empty
cells before you stream the SoC. The netlist holds the taps and fillers, which
have no timing view, so a timer reads them as empty boxes.

The SPEF is the final stage's, which OpenROAD extracts as sign-off does: on
run B it was equal to sign-off's line for line. The kit has one set of
extraction rules, so the three SPEF files are equal. The layout tool's own
extraction, which the final stage used before, read 5% more capacitance and put
the models' clock insertion up to 23 ps early.

Each timing model is written in a session that loads only its corner, so that
the fast model cannot take the slow corner's clock-to-output delays. The port drivers are left out of the model's constraints, since they
name the slow library and would add the slow driver's delay to every arc from
an input. The model writer leaves out the exceptions with ``-to`` or
``-through`` in the constraints, so the models time the reset bound and the
scan outputs as ordinary paths, which is tighter than the block's own timing.
The port budgets in the SDC files are resolved against the built tree, with
``-reference_pin`` at the register nearest the mean clock arrival at SS.

The ECO design's views come from ``build/orrisroot_tbm_eco/``, which
``make eco`` writes, on the updated kit copy of ``make kit``, whose Liberty and
extraction rules carry the raised wire capacitance. They are held to the frozen
design's die and pin order, since the ECO must keep both.

What was run
------------

The views of both designs were built and checked on run D and on its late
kit update ECO (``make views-frozen``, ``make views-eco`` and their checks,
``runs/37_signoff_of_run_d``), and every check passed. Before that they had
run on run C and its ECO (``runs/33_kit_update_eco_on_run_c``, and again from
a clean checkout in ``runs/34_release_signoff``), and first on run B
(``runs/28_hand_off_views``), where the netlist read and linked in OpenSTA
with the SS libraries. Sign-off's DRC and LVS passed on run D's GDS, which the
views copy, and on its ECO's. No SoC-level
timing has read the models, and sign-off has not run on the abstract or the
timing models. The README lists what is closed and what is open.
