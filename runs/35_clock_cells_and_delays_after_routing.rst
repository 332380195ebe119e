SLVT clock cells and delay buffers trimmed after routing
========================================================

Run C's tree reaches the core registers at 420.6 to 485.0 ps at SS on the
final extraction, with 64.4 ps of skew, against 380 and 60 ps
(``30_hold_fixed_after_routing``). This record is the sixth attempt at the
insertion limit, made on run C's routed database in a work build of the
branch ``h/clock6``. It is not in the flow of the main branch, and neither
the fix stage nor a sign-off run followed it.

Cause
-----

The routed tree holds 3,619 cells that drive clock nets:

============================= ======
Cell                          Count
============================= ======
``BUFx16f_ASAP7_75t_L``       1,385
``ICGx1_ASAP7_75t_R``         1,371
``BUFx2_ASAP7_75t_L``         591
``BUFx12_ASAP7_75t_L``        270
``BUFx8_ASAP7_75t_L``         2
============================= ======

The 591 ``BUFx2`` cells are the tree stage's delay buffers
(``flow/orrisroot_tbm/clock.tcl``), which it counts on its own wire estimate
to bring each gate's registers up to the latest leaf tree. Routed, the latest
register (``u_prioritization/close_reg[71]``) has four of them on its path,
two of them between the root and the prioritization spine:

.. code-block:: text

   clock_root/Y (BUFx16f_ASAP7_75t_L)                    ...
   clock_delay67762/Y (BUFx2_ASAP7_75t_L)
   clock_delay67763/Y (BUFx2_ASAP7_75t_L)
   clock_spine_prioritization_0/Y (BUFx16f_ASAP7_75t_L)
   ...
   clock_delay68284/Y (BUFx2_ASAP7_75t_L)
   u_prioritization/u_clock_gate_close/u_icg_tap_prioritization_4_2/GCLK (ICGx1_ASAP7_75t_R)

So the far taps are not the only cause. The estimate that set the delays
gave the near spines delay that routing did not need, and every level runs on
LVT buffers and RVT gates of the weakest drive.

Trials
------

Both trials ran at one thread on the final extraction of run C, with
``flow/check_clock.tcl`` in functional mode.

First, every clock cell was swapped for its SLVT twin, which shares its
footprint and pins, so that the routed wires stay valid. Then a new stage
(``flow/trim.tcl`` on the branch, between routing and the fix stage) made the
same swap on the routed database and took out the delay buffers above the
latest registers, the one nearest to the register first, while the
arrivals kept under 56 ps of spread. It routed the 52 changed clock nets
again (0 router violations; the incremental global route put 8 gcell edges
one track over their adjusted capacity, as the ECO's routes do, and detailed
routing resolved them) and was extracted again.

============================ ================== ========= ================= =================
Tree                         SS insertion (ps)  SS skew   TT insertion      FF insertion
============================ ================== ========= ================= =================
run C                        420.6 to 485.0     64.4 ps   321.9 to 367.1    266.3 to 300.2
SLVT cells, wires kept       348.3 to 401.8     53.6 ps   not measured      not measured
first trim pass, routed      339.1 to 384.1     45.0 ps   269.8 to 306.5    233.4 to 266.4
second trim pass, routed     339.1 to 380.8     41.7 ps   269.8 to 305.8    233.4 to 266.4
ICGx2 gates, not legalized   333.7 to 374.6     41.0 ps   not measured      not measured
============================ ================== ========= ================= =================

The first trim pass took out 194 of the 591 delay buffers and the second 8
more.
The register clock went from 88.0 to 93.2 ps to 76.7 to 80.9 ps at SS. The
stage's own forecast for the trim was 326.8 to 376.4 ps. The routed result
is about 8 to 12 ps later across the whole tree, since each buffer taken out
hands its loads to the cell above it. The latest register after the trim is
``u_status/buffer_record[43]``, on the store spine, which still has two delay
buffers on its path. The trim left them, because its forecast put this
register below the latest one. By spine, at SS after the trim:

=================== ========== ================== ==================
Spine               Registers  Arrivals (ps)      Delay buffers above
=================== ========== ================== ==================
store               3,305      347.5 to 384.1     1 to 3
lane                13,107     348.3 to 377.6     0 to 2
prioritization      3,854      339.1 to 372.9     1 to 2
=================== ========== ================== ==================

A second pass on the new extraction took out 8 more delay buffers and routed
5 nets again, and a third found none to take out. Shift mode reads the same
tree, 339.1 to 380.8 ps and 41.7 ps at SS, and both modes meet both limits at
TT and FF. The latest register is now ``g_lane[0].u_packer_lane/ahead_q[47]``,
0.8 ps over the limit, below the store spine's first delay buffer:

.. code-block:: text

   clock_root/Y (BUFx16f_ASAP7_75t_SL)                     928.9
   clock_delay67764/Y (BUFx2_ASAP7_75t_SL)           34.4  963.3
   clock_spine_store_0/Y (BUFx16f_ASAP7_75t_SL)      18.6  981.9
   ...
   clock_leaf_store_3_1/Y (BUFx12_ASAP7_75t_SL)      40.3 1185.9
   .../u_icg_tap_store_3_0/GCLK (ICGx1_ASAP7_75t_SL) 20.4 1206.3
   clkbuf_0_..._gclk_out/Y (BUFx16f_ASAP7_75t_SL)    22.3 1228.5

Taking that buffer out would move the whole store spine by about 34 ps and
spread the arrivals over the skew target, so the trim keeps it. A last probe
took every clock gate from ``ICGx1`` to ``ICGx2`` in place, without
legalizing the wider cells, and read 333.7 to 374.6 ps at SS. It shows the
gates' drive as the next lever, not a layout.

The first run of the two-pass stage was stopped by the kernel for memory,
while both sign-off runs of ``34_release_signoff`` were using about 27 GB.
The figures above come from its second run.

What follows
------------

By count the SLVT share rises from 16.6% to about 19.2%, against 28%. This is
not yet measured by a report. After two passes the trim is 0.8 ps over the
insertion limit at SS, and skew meets its limit at every corner and mode.
Still to be done, in this order: the clock gates of the latest leaf trees at
``ICGx2``, legalized and routed, the fix stage's hold repair on the trimmed
tree, then the final report and a sign-off run. The stage's congestion count repeats nine lines of
``eco/lib.tcl``, which the duplicate check reports. It should become one
procedure in ``flow/lib.tcl`` when the stage joins the flow.
