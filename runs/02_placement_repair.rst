Placement repair and the early constraint check
===============================================

The first placement had no timing repair, and ``signoff run --early`` on its DEF
failed ``sdc`` and ``constrained``. This run adds ``repair_design`` and
``repair_timing -setup`` after the second global placement, on the functional
constraints with their 5% derates, 10% SRAM derate and uncertainty. It was made
with ``make place`` on 8 threads, on the RTL as it stood at the time.

Early check
-----------

The failures of the earlier early run were these:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail input_delay/func: 2 inputs have no set_input_delay: rst_core_n, rst_reg_n
   FAIL  sdc          15 of 21 items passed
           fail driver/func: clk_core, clk_reg, rst_core_n and 25 more: driven by BUFx4_ASAP7_75t_R,
                and no [[timing.port]] gives its driver
           fail load/func: scan_out[0], ... no [[timing.port]] gives load_ff (the SDC has 4)
           fail input_delay/shift: enc0_tready, grant_data[0] and 93 more: no [[timing.port]] gives input_ns

The locked port budgets cover the functional ports in ``func`` only. The
configuration now gives the shift mode the same budgets, and gives the clock,
reset, scan and ``test_mode`` ports their drivers, loads and delays in both
modes, equal to the SDC's. Each reset has an input delay of 0 on its own clock,
a ``set_max_delay -ignore_clock_latency`` of one period of that clock to the
synchronizer's asynchronous pins and a ``set_false_path -hold``. The reset
bypass is now two kit cells, so case analysis on ``test_mode`` blocks the raw
reset in functional mode, and the false path to the register data pins that the
old bypass needed was removed.

On this run's DEF the early check passes everything that it judges:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 394 s
   PASS  constrained  19 of 19 items passed, 395 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  sdc          21 of 21 items passed, 398 s
   SIGNOFF PARTIAL orrisroot_tbm (not signed off): 5 passed

Timing
------

Repair took the worst slack from -848 ps to -521 ps after legalization. The
worst paths are logic depth in the RTL, not placement. The worst runs from a
descriptor-queue occupancy count through about 40 cells, nearly all SLVT already,
into the address of descriptor bank 0:

.. code-block:: text

   Startpoint: u_descriptor_queues/count[57]$_SDFF_PP0_
   Endpoint: u_descriptor_queues/g_desc[0].u_desc_bank/u_macro
   1348.16   data arrival time
   -520.93   slack (VIOLATED)

These paths are being pipelined in the RTL. The congestion estimate finds the
tightest area at the pin edges of the store banks, with 23% of the die asking
for more than 100% of what detailed routing fills with ease.

================================= ================ ================
Figure                            before           after
================================= ================ ================
placed cells                      126,154          120,965
worst setup slack, SS             -1,244 ps        -521 ps
total setup slack, SS             -1,549,857 ps    -396,926 ps
worst hold slack (ideal clocks)   -9.2 ps          -15.9 ps
routing estimate, violations      7,474            8,075
die over 100% of easy demand      20%              23%
cell area (utilization)           53,956 um2 (68%) 53,495 um2 (67%)
worst local density (10 um)       58.8%            61.6%
SLVT share of cells               not measured     20.0%
================================= ================ ================

The RTL changed between the two runs, so the slack change is not all due to the
repair. The crossings check was not run here, because it needs the whole run.
