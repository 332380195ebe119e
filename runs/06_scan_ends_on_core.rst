Scan chains that begin and end on core flops
============================================

This run places the newest RTL with the stitching that ``05_ci_from_clean``
called for. The register-clock flops go as one group after the first core flop
of chain 0, so that every chain begins and ends on a core flop. It was made with
``make place`` on 8 threads. The stitch log reads:

.. code-block:: text

   flow: stitched 19523 flops into 24 chains of 813 to 814, with 2 lockup latches

The floorplan and scan check passed, with 24 chains traced and no fault. The
crossings check, run with a copy of the configuration that named this DEF,
passed every entry:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 222 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/rst_core_n

The early check on this DEF, with the reset input delays of
``07_clock_tree_and_global_route``, passes everything that it judges:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 361 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  exceptions   3 of 3 items passed, 361 s
   PASS  sdc          21 of 21 items passed, 362 s
   SIGNOFF PARTIAL orrisroot_tbm (not signed off): 5 passed

The worst path is new in the RTL, from the bucket write pipeline of
prioritization:

.. code-block:: text

   -562.87 u_prioritization/bucket_write_ue[6]$_DFF_P_ -> u_prioritization/bucket_write_row[185]$_DFF_P_

================================= ================ ================
Figure                            run 05           this run
================================= ================ ================
placed cells                      121,133          122,451
worst setup slack, SS             -242 ps          -563 ps
total setup slack, SS             -70,447 ps       -121,107 ps
worst hold slack (ideal clocks)   -13.6 ps         -15.8 ps
routing estimate, violations      10,262           11,334
die over 100% of easy demand      20%              26%
tracks over 115%                  3,419            5,112
cell area (utilization)           53,749 um2 (67%) 54,036 um2 (67%)
worst local density (10 um)       59.2%            62.4%
SLVT share of cells               18.0%            20.9%
================================= ================ ================

The RTL changed between the runs, and the slack figures follow the RTL rather
than the flow.
