Routability-driven placement and repair within reach
====================================================

The repaired placement of ``02_placement_repair`` left three findings in its
logs, and this run took one fix for each:

* 3,750 nets met their slew or load limits too narrowly for the wire that
  routing adds.
* The repair went by the worst endpoint alone, while some of the 2,295
  failing endpoints were within reach.
* The routing estimate put 23% of the die over 100% of what detailed routing
  fills with ease, and 2,126 tracks over 115%.

The placement tool's own lines for these are kept with its other log excerpts
in ``tools/log_excerpts.rst``.

``repair_design`` now keeps 10% of each slew and capacitance limit in hand.
Setup repair closes every endpoint within reach, not only the worst, so that the
paths left failing are those that the RTL must shorten. The second global
placement was made routability-driven, with its density held to the 70% local
limit. The run was made with ``make place`` on 8 threads, on newer RTL.

Results
-------

Repair within reach cut the failing endpoints from 1,882 to 1,200 for 1.6% of
cell area. The worst paths are still logic depth, now from the descriptor
queues' head words into the packer lane's quota and into the queue's own fetch
address:

.. code-block:: text

   -446.65 u_descriptor_queues/g_ring[14].head_word[11]$_DFF_P_ -> g_lane[1].u_packer_lane/quota_left_q[6]$_DFFE_PP_
   -297.43 u_descriptor_queues/head_full[2]$_SDFF_PP0_ -> u_descriptor_queues/fetch_addr[0]$_DFFE_PP_

Routability-driven placement did not help. The estimate grew to 9,879 violations
and 4,553 tracks over 115%, with the tightest area again at the pin edge of the
east store column (93.5, 192.7 um). Swelling cells cannot relieve a macro pin
edge, and it packed the store channel to 67.5%, close to the 70% limit. The
option was taken out again for the next run. The store channel's width, which
the floorplan keeps at 27.75 um, is the fix that these maps point to, and it was
not tried here.

SLVT rose to 22.9% of cells. Buffers and inverters were 11,900 of the 27,821
SLVT cells (BUFx3 2,089, INVx1 1,903, INVx2 1,791, BUFx2 1,158, HB1xp67
1,039). Repeaters on long wires gain little from SLVT, so the next run bars the
SLVT buffers and keeps SLVT for logic on the failing paths.

================================= ================ ================
Figure                            run 02           this run
================================= ================ ================
placed cells                      120,965          121,340
worst setup slack, SS             -521 ps          -447 ps
total setup slack, SS             -396,926 ps      -179,650 ps
worst hold slack (ideal clocks)   -15.9 ps         -20.4 ps
routing estimate, violations      8,075            9,879
tracks over 115%                  2,126            4,553
cell area (utilization)           53,495 um2 (67%) 53,708 um2 (67%)
worst local density (10 um)       61.6%            67.5%
SLVT share of cells               20.0%            22.9%
================================= ================ ================

The RTL changed between the runs, so the slack change is not all due to the
repair. The early check was not repeated on this DEF.
