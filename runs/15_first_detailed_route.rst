First detailed route, GDS and views
===================================

The flow ran from synthesis to the routed database on 2 threads
(``make cts``, then ``make route``), with the clock tree of ``flow/cts.tcl`` as
it stood at commit 5815ace. Timing was not worked on beyond the stages' own
repair, since the RTL is being changed for it.

Rails against the SRAMs
-----------------------

The first detailed route converged to 21 violations in its own passes, but its
final check counted 11,929:

.. code-block:: text

   Viol/Layer          M1     M2     M4
   Metal Spacing     3161   3161     22
   Short             2774   2774      1
   EOL                  0     16      0
   19 at ( 93.09 155.51 ) - ( 93.13 156.88 ): pins or wires hemmed in by obstructions or supply wires

All but about 30 name ``VDD`` or ``VSS`` against an SRAM, 10,524 of them the
segment-store banks. The rows ran flush to each macro's sides, so the M1 and M2
rails ended on the macro's obstruction (which covers M1 to M4 over the whole
macro) or 14 nm short of it. The rest were M4 wires at SRAM pins and three M4
supply shapes next to a descriptor bank.

The rows now stop 0.216 um short of every macro side (``tapcell
-halo_width_x`` and ``-halo_width_y``). Checked with the router's checker on
the new floorplan (no cells placed yet), no supply shape lies against a macro,
the descriptor bank's three markers included.

Global route
------------

Both global routes ended without overflow. The router wrote no congestion
report, which it does only for overflow, and did not stop, as it does on
overflow without ``-allow_congestion``. Its crowding estimate after repair:

.. code-block:: text

   crowding after repair: 19% of the die over what detailed routing fills with
   ease, up to 137% near (95.8, 25.1) um, 5,055 tracks over 115%, no gcell edge
   short of free tracks

The peak lies at the south end of the east store column's channel side, where
the crossbar buses turn into the lanes.

Second route, rows clear of the macros
--------------------------------------

With the row halo, the flow was rebuilt from the floorplan on 2 threads. The
router's own passes and its final check now agree, and 19 markers are left,
all M4 spacing at one pin of each SRAM, the pin nearest a corner of its pin
edge:

.. code-block:: text

   19 Metal Spacing on M4, the first at (65.34, 62.98) - (65.38, 63.02) um
   flow: router violations 19, unrouted nets 0

So ``make route`` fails, as it must, and make stops there. The router's
``finish_route`` on a copy left the same 19. Each marker lies between a wire
and the SRAM's obstruction just past the top corner of the pin edge, where the
first pin (``rd_out[0]`` on a rotated 64x256 bank) sits 48 nm from the
macro's edge.

To try the later stages, the final stage, the GDS merge and the views were run
by hand on a copy of this routed database, outside make. The final stage failed
first on fillers (DPL-0050, no filler for the RVT implant), since the list
held LVT fillers only. It now fills with the plain fillers of every Vt and
placed 840,358 of them. Extracted timing at SS on that copy:

.. code-block:: text

   Design area 56304 um^2 70% utilization.
   tns max -375084.93
   wns max -283.71
   worst slack min -4.69

================================ ============ ============ ============
Figure (SS, estimated wires)     placement    clock tree   global route
================================ ============ ============ ============
WNS (ps)                         -229         -168         -304
TNS (ps)                         -7,522       -203,706     -865,980
worst hold (ps)                  -19.6        -23.8        +1.3
cells (L, R, SL)                 126,070      146,224      152,579
SLVT share of cells              14.4%        16.5%        15.8%
hold buffers added               none         16,918       9,701 more
================================ ============ ============ ============

Detailed route: 2,052,420 um of wire and 1,957,733 vias, 19 violations, no
unrouted net. Global route: no overflow.

========================= ===================== ========================
Stage (2 threads)         first build           rebuild with the halo
========================= ===================== ========================
floorplan                 about 1 min           10 s
placement                 about 14 min          8 min
clock tree                16 min                15.5 min
route                     18 min (13 in detail) 18.4 min (12.8 in detail)
========================= ===================== ========================

The clock tree's hold repair added 16,918 buffers, and its insertion delay is
484 to 534 ps against the 380 ps limit. Both belong to the tree, which
``13_clock_trunk_and_spines`` rebuilt.

On the same copy the GDS merge wrote the layout (203.04 x 406.08 um, SRAM
cells empty, vias present), and the SS and FF timing models, the abstract
(1,224 pins), the netlist and the functional SDC were written. The TT view, the
shift SDC and ``signoff run --only slack,electrical`` had not finished when
this record was written, so they are unchecked here.

The 19 markers lie at the 19 places where two SRAMs are stacked with no gap
(three in the prioritization column, seven in each store column and one in
each lane's pair of output banks). The marker's net is always the upper
macro's ``rd_out[0]``, whose pin sits 48 nm above that macro's lower edge,
and the wire into it comes too close to the lower macro's obstruction. The
floorplan now leaves 0.144 um between stacked macros.
