CI from an empty build folder
=============================

``make ci`` was run on a fresh clone of the repository, with the working files
of ``04_slvt_buffers_and_scan_order`` copied in and an empty build folder,
pinned to 8 cores. It runs four steps in order: sign-off's lock, design and
testbench checks, ``make place`` (synthesis, floorplan and placement),
``make check-floorplan`` and ``make early``.

=================== ======== =========================================
Step                Time     Result
=================== ======== =========================================
bench               58 s     passed, SIGNOFF PARTIAL with bench open
place               423 s    passed
check-floorplan     49 s     passed
early               366 s    failed, SIGNOFF FAIL on ``constrained``
whole ``make ci``   14:56    ``3 passed, 1 failed``, exit status 2
=================== ======== =========================================

The testbench step is open on the workload run, which signoff/pending lists
(grant latency 18 cycles against 16). The lock check had nothing to compare in
the clone, because the locked copies sit outside the repository.

Early check
-----------

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 363 s
           fail crossings/func: clk_core to clk_reg: no bound on the paths to
           u_register_port/request_wdata[7]$_DFFE_PP_/SI

Chain 0 began on a register-clock flop after the change of run 04, so
``scan_in[0]``, which functional mode times on the core clock and cuts by a false
path, reached a register-clock flop. The false path removes the bound that a
crossing needs. Both ends of every chain must therefore be core flops. The
stitching now puts the register-clock flops as one group after the first core
flop of chain 0, with a lockup latch at each change of clock, and the core snake
runs from north to south so that the group sits beside its neighbours.

Placement
---------

The RTL in this run was newer than in run 04. Setup repair within reach cost
0.15% of area this time.

================================= ================ ================
Figure                            run 04           this run
================================= ================ ================
placed cells                      122,493          121,133
worst setup slack, SS             -355 ps          -242 ps
total setup slack, SS             -156,974 ps      -70,447 ps
worst hold slack (ideal clocks)   -27.5 ps         -13.6 ps
routing estimate, violations      9,896            10,262
die over 100% of easy demand      27%              20%
tracks over 115%                  5,317            3,419
cell area (utilization)           53,821 um2 (67%) 53,749 um2 (67%)
worst local density (10 um)       60.7%            59.2%
SLVT share of cells               21.1%            18.0%
================================= ================ ================

The whole CI took 15 minutes, inside its 30-minute aim. Placement (7 minutes,
half of it setup repair within reach) and the early check (6 minutes) take most
of it.

Second run
----------

``make ci`` was repeated the same way after ``06_scan_ends_on_core`` and the
reset input delays of ``07_clock_tree_and_global_route``, on newer RTL. Its
placement equalled that of run 06.

=================== ======== =========================================
Step                Time     Result
=================== ======== =========================================
bench               74 s     passed, SIGNOFF PARTIAL with bench open
place               625 s    passed
check-floorplan     41 s     passed
early               357 s    passed, SIGNOFF PARTIAL
whole ``make ci``   18:17    ``4 passed, 0 failed``, exit status 0
=================== ======== =========================================

Setup repair within reach took 6 of the 10 minutes of placement on this RTL.
