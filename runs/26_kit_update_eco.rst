Kit update ECO on the routed test bed
=====================================

The ECO was run again on the four-bank build, with its repairs on OpenRCX
extractions, in ``32_kit_update_eco_four_banks``.

``make eco`` moves the signed-off layout onto the late kit update. This run
took it on a copy of the final layout of the flow of commit f78271b (142,626
cells, the figures of run E in ``22_port_names_and_shift_hold``), whose RTL is
one revision older than the one that will be signed off: two descriptor SRAMs
are still to come. The ECO's script finds every object by query, so it takes
the newer layout as it is. The copy went into ``build/orrisroot_tbm``, and make
was given ``-o`` with the paths of its ``final.odb`` and ``synth.v``, so that it
did not rebuild them from the newer RTL.

ECO steps
---------

``eco/eco.tcl`` runs in the layout tool on the kit copy of ``make kit``:

#. Read the updated Liberty at SS and FF before the flow's own bars, take the
   banned cells from their ``dont_use`` (45 cells in the Vts read), and hold
   them to ``build/kit/banned.txt``.
#. Read ``final.odb``, both modes' constraints and the raised wire RC, extract
   with the raised rules and time the start.
#. Remove the fillers and open an incremental global route.
#. Swap each banned instance to the allowed cell of the same pins and truth
   tables, nearest in Vt and then in width, and split the full adders and
   majority gates into allowed gates, each split proved by truth tables.
#. Hold the clock nets and their drivers, repair slew and load, setup at SS,
   hold at FF, then setup again, in both modes, with allowed cells and no
   moves of the start's cells.
#. Legalize with the start's cells of unchanged width locked, destroy the
   wires of the nets whose pins changed or moved, route globally and in
   detail, and route the nets of any violation again.
#. Fill, check outline, macros, pins and banned instances against the start,
   save, extract with the raised rules and report.

``eco/synth.tcl`` gives the signed-off synthesized netlist the same swaps and
splits, so that sign-off's ``equiv`` and size checks get a netlist without
banned cells.

Replacements
------------

========================================= ============================================== =========
Banned cell                               Replacement                                    Instances
========================================= ============================================== =========
``INVxp33``, ``INVxp67`` (L, R, SL)       ``INVx1`` of the same Vt, same footprint       11,354
``HB1xp67`` (L, R)                        ``BUFx2``, one site wider                      11,565
``HB2xp67`` (L, R)                        ``BUFx2``, same footprint                      1,344
``HB3xp67`` (L, R), ``HB4xp67`` (R)       ``BUFx3``, ``BUFx4``, same footprint           973
SLVT ``XOR2`` and ``XNOR2``               the LVT cell, same footprint                   451
``FAx1`` (L, R, SL)                       ``XOR2xp5``, ``XNOR2xp5``, ``AOI22xp5``        1,156
``MAJIxp5``, ``MAJx2``, ``MAJx3``         ``OR2x2``, ``AND2x2`` and ``AOI21xp5`` or      205
                                          ``AO21x2``
========================================= ============================================== =========

The XOR and XNOR gates of a split full adder take LVT where the adder was SLVT.
In a split, the input with the least setup slack reaches each output through
one gate (``B1`` of the AOI22, or ``A1`` of the AOI21).

A first run split each majority gate into one ``AOI222xp33``. Its stack of three
made the prioritization's chains of about ten majority gates the worst paths, -195.8
ps at SS after routing, against -149.2 ps with the split above:

.. code-block:: text

   57.67  693.43 v _122466__eco_out/Y (AO222x2_ASAP7_75t_SL)
   48.07  741.50 ^ remap68934_eco_out/Y (AOI222xp33_ASAP7_75t_SL)
   45.37  786.87 v remap68935_eco_out/Y (AOI222xp33_ASAP7_75t_SL)
   63.07  849.93 ^ remap65008_eco_out/Y (AOI222xp33_ASAP7_75t_SL)

Its frozen check also stopped in sign-off's netlist reader, because a split's
internal net had its gate's name. Those nets now end in ``_y``.

Instances changed
-----------------

========= ======== ===================================================
Change    Count    Content
========= ======== ===================================================
added     21,836   4,019 gates of the splits, 17,817 hold buffers
removed   1,361    the split full adders and majority gates
resized   25,865   25,687 swaps and 178 start cells sized in repair
moved     5,991    widened cells that legalization moved
changed   49,062   added, removed and resized
========= ======== ===================================================

Hold repair at FF took most of the additions. The flow does not repair hold at
FF, so the start already missed it by 72.6 ps (TNS -120.7 ns) on the raised
capacitance, and the hold buffers lost delay as ``BUFx2``. 42,505 nets lost
their wires before routing. The global route left 64 gcell edges one track
over capacity, which detailed routing resolved with no violation and no open
net.

Timing
------

Slack in ps from the ECO's own reports on the raised capacitance, the start
extracted with the updated rules:

============== ================== ================== ================== ==================
Corner, mode   Start setup        Final setup        Start hold         Final hold
============== ================== ================== ================== ==================
SS func        -179.3 / -159,263  -149.2 / -165,976  -39.6 / -2,983     -45.8 / -1,456
FF func        +80.1              +102.5             -72.6 / -120,677   -58.4 / -35,289
SS shift       +4,307             +4,306             -27.9 / -882       -32.7 / -224
FF shift       +4,504             +4,509             -60.4 / -74,345    -43.5 / -19,653
============== ================== ================== ================== ==================

The same start on the installed kit reads -143.4 ps of setup at SS and -70.3
ps of hold at FF, so the raised capacitance costs it 36 ps. Before repair the
swaps and splits left -181.5 ps at SS, and repair on estimated wires reached
-135.0 ps, which routing took back to -149.2 ps. SLVT fell from 30.0% to 26.2%
of the cells, under the limit of 28%.

Worst setup and hold in functional mode still miss, and the ECO cannot mend
them, since both ends miss setup as well. The worst hold at SS, lane 0's
``correction_q[149]``, takes its clock 116 ps after its start register does
and misses setup by 41.3 ps. The worst hold at FF, a configuration SRAM's
``addr_in[4]`` (65 ps hold time), misses setup at SS by 52.3 ps. Hold repair
keeps setup, so it left both ends, and at SS the first is 6.2 ps worse than at
the start.

The ECO took 2,110 s on 4 threads, 1,866 s of it in detailed routing, then
about 4 minutes for the GDS merge and 2 for the synthesized netlist.

Sign-off
--------

``signoff run signoff/orrisroot_tbm_eco.toml -D results=build/orrisroot_tbm_eco
--only slack,electrical,clocks,frozen`` on the ECO's build, with the updated
kit's Liberty and extraction rules:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1537 s
         note: placement: frozen.except allows 7352 changes
   FAIL  electrical   12 of 13 items passed, 2880 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n
   FAIL  slack        37 of 42 items passed, 2884 s
         fail setup/func/SS: -0.034217 ns (at least 0), enc1_tready to g_lane[1].u_output_buffer/u_clock_gate_odd/u_icg_tap_lane_7_1/ENA; 25 of 47606 endpoints miss, by 0.5475 ns in all
         fail hold/func/FF: -0.022504 ns (at least 0), u_segment_store/write_data[212]$_DFF_P_/QN to u_segment_store/g_bank[0].u_bank/u_macro/wd_in[212]; 11 of 47604 endpoints miss, by 0.1235 ns in all
   FAIL  clocks       15 of 16 items passed, 5824 s
         fail port_skew/func/SS/clk_core: 0.049283 ns (at most 0.045211), u_ingress/ready_q$_SDFF_PP0_/CLK at 0.4835, mean 0.4342; 1 of 3829 port registers over

Sign-off counts the same changes as the ECO (cells_added 21,836,
cells_removed 1,361, cells_resized 25,865, cells_moved 5,991), and every name
of the except list matched one. The start's figures below are from run E's
sign-off on the installed kit, since the start was not judged on the updated
one.

============================= ============================ ============================
Figure                        Start (installed kit)        ECO (updated kit)
============================= ============================ ============================
setup func SS                 -56.3 ps, 116 endpoints      -34.2 ps, 25 endpoints
hold func TT                  -5.8 ps, 3 endpoints         -6.1 ps, 3 endpoints
hold func FF                  -23.9 ps, 201 endpoints      -22.5 ps, 11 endpoints
hold shift SS, TT, FF         -11.2, -36.3, -56.5 ps       +15.9, -6.1, -22.5 ps
slew over 0.32 ns at SS       3 hold buffers, 0.441 ns     none, worst 0.271 ns
ports with no buffer          rst_reg_n                    rst_reg_n
port-register skew at SS      45.7 of 45.2 ps              49.3 of 45.2 ps
============================= ============================ ============================

Sign-off's setup reads 115 ps better than the flow's own report (87 ps for
the start), because the flow counts port delays longer. Its hold misses in
shift mode are the functional ones, the store's write data into the segment
store SRAMs. ``u_ingress/ready_q`` takes its clock at 483.5 ps against a mean
of 434.2 ps, where the start read 472.1 against 426.4 ps on the installed kit.
The ECO held the clock tree's cells and nets, so the raised capacitance of its
wires accounts for at least part of the rise, but the start was not judged on
the updated kit to tell how much.

Checks seen to fail
-------------------

The script's check for banned instances, run on the unchanged start, failed
with all 29 banned masters and their counts (``flow: ERROR banned instances
left: INVxp33_ASAP7_75t_R 5266 ...``). With ``INVxp33_ASAP7_75t_R`` taken out
of a copy of the kit's list, the script stopped before reading the database
(``flow: ERROR the Liberty bars 45 cells, the kit lists 44 of those read``).

Not run
-------

The whole sign-off of the ECO (equiv, rtl, gatesim, drc, lvs, antenna, power,
goals and the rest) and the equivalence proof of its final netlist were not
run, nor ``make check-clock``, the scan shift simulation or the floorplan check
on its layout. The GDS was merged but not checked.
