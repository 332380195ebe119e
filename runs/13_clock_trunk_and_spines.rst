Clock trunk, spines and one gate level per leaf tree
====================================================

``make cts`` was run on the placed database of the current design, whose
placement figures are those of ``09_pipelined_units``, with 2 threads, and took 13.5 minutes: 5.3 to
build the tree, 7.3 for setup repair and 0.5 for hold repair. The tree is the
one described in the specification. The builder made the leaf trees below 24
taps on three spines, 367 copies of the netlist's 62 clock gates and 95
always-enabled gates (26 of them for the SRAMs), and 2,734 delay buffers
balanced the leaf trees afterwards.

Balancing
---------

The builder balances each listed net alone. Before the delay buffers, the
registers' mean arrival per gate ranged from 215 to 446 ps at SS, because the
taps at the foot of the spines are reached some 150 ps before those at the top.
Three rounds of delay buffers brought the gates within 23 ps of each other, at
440 to 463 ps. Each round raises the latest gate a little, since the buffers
load the tap trees.

Two earlier tries on the same placement failed and were changed. With the SRAMs
hung on the input net of a leaf buffer, that net was at times an always-enabled
gate's own output, which then took 352 ps to drive the SRAMs over up to 126 um,
and registers were reached up to 924 ps after the pin. With 100 um bands and
gates of up to 300 registers, the latest gate was reached at 472 ps before
balancing, against 446 ps now.

Figures of ``make check-clock``
-------------------------------

Insertion is the latest late arrival at a register clock pin and skew the
spread of late arrivals, derates included, on the placement's wire estimate.
The SRAM lead is the registers' mean arrival less each SRAM's arrival. The two
modes gave the same figures.

======== ========== ================= ========= ================= ==============
Corner   Clock      Insertion (ps)    Skew (ps) SRAM lead (ps)    Result
======== ========== ================= ========= ================= ==============
SS       clk_core   452.8 to 480.2    27.4      -54.4 to 51.7     insertion over
TT       clk_core   330.8 to 360.3    29.5      -29.3 to 60.7     pass
FF       clk_core   258.4 to 297.6    39.2      -16.8 to 63.4     pass
SS       clk_reg    98.3 to 103.6     5.3       none              pass
TT       clk_reg    73.5 to 77.7      4.3       none              pass
FF       clk_reg    59.7 to 63.5      3.7       none              pass
======== ========== ================= ========= ================= ==============

Every one of the 20,257 core and 96 register-port clock pins has an arrival, so
the always-enabled gates leave no register untimed.

At SS the pin reaches the taps at the top of the lane spine in about 255 ps
(root 38 ps, then about 40 ps a stage along the trunk and spine, on the
estimate of single-width M6 and M7), against the 200 ps of the budget. The tap
trees, the gate and the gate's own tree add about 200 ps more, against 140.
Insertion misses the 380 ps limit by 100 ps at SS, so the trunk needs fewer
stages or the leaf trees fewer levels.

The SRAM lead is not held. It was set to 40 ps at SS before repair, and repair
moved it, so that some SRAMs trail the registers by up to 54 ps. Hold repair
then inserted 23,931 hold buffers. Where they stand was not counted, and the
SRAMs' input pins, which a trailing SRAM clock makes short for hold, are the
first suspects.

The check fails as it should on a bad tree. A copy of this database with eight
BUFx2 cells added ahead of one gate copy's clock pin
(``build/clock_work/unbalanced.odb``, made by a scratch script that is not
kept) was checked at FF, where the real tree passes, with
``make check-clock CHECK_DB=build/clock_work/unbalanced.odb CHECK_CORNERS=FF
CHECK_MODES=func``. Make stopped with an error:

.. code-block:: text

   flow: func FF clk_core: 20257 registers, insertion 258.4 to 350.3 ps, skew 91.9 ps, earliest arrival 224.3 ps, 26 SRAMs lead by -16.4 to 63.9 ps
   flow: ERROR clk_core: skew 91.9 ps is over 60 ps
   flow: CLOCK FAIL func FF: 1 checks over their limits
   make: *** [Makefile:94: check-clock] Error 1

Timing after the tree
---------------------

.. code-block:: text

   Design area 56730 um^2 70% utilization.
   tns max -201403.22
   wns max -328.59
   worst slack max -328.59
   worst slack min -16.47

The worst paths are grant inputs into the prioritization unit (``grant_valid``
to a configuration SRAM at -329 ps, ``grant_data[26]`` to
``config_forward`` at -317 ps). Each clock gate is reached about 170 ps before
its registers, so every enable path loses that time. Hold is -16.5 ps after
hold repair, from ``grant_valid`` into a bucket SRAM.

Global route
------------

The global route ran on a copy of the routing stage's first steps
(``global_route`` and ``estimate_parasitics -global_routing``, no repair) on this
database, with 2 threads, in 29 s. It wrote no congestion report, so it ended
without overflow. The late arrivals at the register clock pins were read
there at SS in functional mode by the same property as the check, outside
``make check-clock``, which reads the placement's estimate only.

.. code-block:: text

   clk_core: 20257 registers, insertion 450.0 to 509.9 ps, skew 59.9 ps, SRAMs lead by -48.9 to 48.1 ps
   tns max -544536.11
   wns max -375.64
   worst slack min -43.40

Skew at global route is 0.1 ps inside its limit.

============================ ============ ============ ====================
Figure                       placement    clock tree   global route
============================ ============ ============ ====================
worst setup slack, SS        -331 ps      -329 ps      -376 ps
total setup slack, SS        -34,233 ps   -201,403 ps  -544,536 ps
worst hold slack             -19.8 ps     -16.5 ps     -43.4 ps (no repair)
cell area (utilization)      54,140 um2   56,730 um2   56,730 um2
SLVT share of cells          16.1%        14.8%        14.8%
============================ ============ ============ ====================

Not run: detailed routing, extraction, the sign-off run and the equivalence
check of the netlist after the tree (its gate copies and always-enabled gates
are new logic). Skew and insertion at global route were read by
``report_clock_latency`` only.

Branch tree, leaf drivers and SRAM buffers
------------------------------------------

On the tree above, each SRAM clock pin was driven by an ICGx1 that took 170 to
190 ps to charge the pin, so the SRAMs trailed the registers, and the taps at
the foot of each spine were reached some 150 ps before those at the top. The
delay buffers that made up the difference stood ahead of single gates, up to
ten in a row, and their derates turned into skew between neighbouring leaf
trees. Hold repair paid for both.

The tree was changed in four ways. Each spine now feeds its taps through a
binary tree of branch buffers, so the taps of a spine are reached within about
6 ps of each other. A hand-placed BUFx12 leaf driver stands between each tap
and up to 8 of its gates, and a gate copy takes at most 30 registers within
20 um, so that the tree builder gives every gate one level. The delay common
to the gates below a spine, a tap or a leaf driver goes once ahead of that
cell. Each SRAM's always-enabled gate hangs on the tap net, a stage above the
registers' gates, and drives the pin through a BUFx12.

Both columns below were made by ``make cts`` with 4 threads on the placed
database of the current design (placement of 24 December, 05:20), the first by
the tree described above and the second by the new one. The hold and delay
buffers are the instances named ``hold*`` and ``clock_delay*`` in ``cts.odb``.
Insertion, skew and the SRAM lead are from ``make check-clock``, whose two
modes gave the same figures.

============================== ===================== =====================
Figure                         previous tree         branch tree
============================== ===================== =====================
insertion at SS                446.4 to 474.8 ps     398.6 to 430.1 ps
insertion at TT                327.3 to 356.0 ps     294.7 to 322.8 ps
insertion at FF                257.1 to 293.2 ps     237.0 to 264.0 ps
skew at SS, TT, FF             28.4, 28.7, 36.1 ps   31.5, 28.1, 27.0 ps
SRAM lead at SS                -54.8 to 43.8 ps      31.4 to 51.4 ps
SRAM lead at TT                -30.1 to 54.7 ps      22.8 to 39.3 ps
SRAM lead at FF                -17.8 to 58.6 ps      18.8 to 33.9 ps
delay buffers                  2,801                 488
hold buffers                   10,357                4,365
cells after the stage          151,585               145,141
worst setup slack, SS          -261 ps               -202 ps
total setup slack, SS          -176,937 ps           -77,829 ps
worst hold slack               -4.3 ps               -1.8 ps
============================== ===================== =====================

Counted by the pin that the last buffer of each chain drives, the hold buffers
ahead of the SRAMs' write data pins fell from 1,557 to 308 and those ahead of
scan inputs from 1,680 to 512. The worst setup paths are still the
grant inputs into the prioritization unit (``grant_valid`` to a configuration
SRAM at -202 ps), which an SRAM lead can only make harder.

Insertion still misses its limit at SS by 50 ps. On the same tree built without
repair on the placement of 04:29, the taps were reached at about 240 ps on the
prioritization spine and 270 ps on the lane spine, against the 200 ps of the
budget, and the leaf driver, the gate and the one level below it added about
160 ps. The stages on the way are close to what the distance from the
pin to the lane strip needs, so a further cut needs fewer levels below the taps
(for example stronger gates that drive their registers without a tree).

Two changes to the balancing were tried on the same placement and dropped.
Rounding each gate's delay to the nearest step raised the latest gate by
35 ps over five rounds (2,000 delay buffers), and was stopped before repair. A
last round that closed gaps of more than 60% of a step gave 405.3 to 439.8 ps
at SS, 34.5 ps of skew, 5,751 hold buffers and a total setup slack of
-118,288 ps, all worse than the floor-rounded balancing above.

``clk_reg`` reads 172 to 185 ps at SS after the stage in both trees, against
about 100 ps before repair, which was not looked into. The global route, the
detailed route and sign-off were not run on the new tree.
