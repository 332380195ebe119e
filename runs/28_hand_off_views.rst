Hand-off views of run B
=======================

``make views`` was run for the first time on this design, on run B of
``27_four_descriptor_banks`` (flow of commit aa375ed). Its final database,
DEF, netlist, SPEF and GDS were copied into a fresh build folder, and make got
``-o`` with the full path of ``final.odb``, so that no stage ran again. The
views were written at 4 threads in about two minutes, each corner's model in a
session that loads only that corner.

Extraction
----------

The first views carried and were timed on the final stage's SPEF, which the
layout tool extracts itself. Sign-off extracts again in OpenROAD, with each
cut layer's resistance set from the kit's RC file. The two extractions of the
same routed design, net by net:

======================= ================== ================== ==========
Figure                  Layout tool        Sign-off           Difference
======================= ================== ================== ==========
nets                    137,867            137,864
total capacitance       411.19 pF          390.74 pF          +5.2%
total resistance        68.30 Mohm         69.28 Mohm         -1.4%
======================= ================== ================== ==========

Setting the cut layers' resistance in the layout tool's session left its
result unchanged. OpenROAD's extraction with the kit's via resistances
(``flow/extract.tcl``) gave a SPEF equal to the one in sign-off's run on
run B line for line, the date aside. The views now take that extraction,
which the final stage writes as ``final.spef`` since the fix stage landed.
The timing models moved as follows (sign-off's extraction less the layout
tool's, first table entry of every arc, in ps):

=================== ============ ============ ============ ============
Arcs                SS mean      SS largest   FF mean      FF largest
=================== ============ ============ ============ ============
clock to output     +5.5         +42.9        +5.9         +29.6
setup               -11.0        -24.5        -7.9         -18.7
hold                +11.4        +24.8        +8.9         +22.3
clock insertion     +6.0         +15.2        +10.1        +23.2
=================== ============ ============ ============ ============

The clock arrives later with sign-off's extraction, so an SoC balanced to the
first models would have been balanced up to 23 ps early.

Corners
-------

The models fall from SS to TT to FF on every arc that ``make check-views``
compares: 2,924 clock-to-output tables, the four clock insertion tables, and
908 setup tables with the clock's insertion added. A setup alone can rise
towards FF where it is negative, since the clock insertion shrinks faster than
the data path (511 of 908 do).

.. code-block:: text

   check: pass lib_voltages: SS 0.63 V < TT 0.7 V < FF 0.77 V
   check: pass lib_order_clock_to_output: 2924 of 2924 arcs fall from SS to FF (e.g. enc0_tlast from clk_core cell_rise: SS 529.1, TT 397.7, FF 323.7 ps); out of order: none
   check: pass lib_order_insertion: 4 of 4 arcs fall from SS to FF (e.g. clk_core cell_rise: SS 451.0, TT 345.1, FF 287.1 ps); out of order: none
   check: pass lib_order_setup: 908 of 908 arcs fall from SS to FF (e.g. enc0_tready from clk_core rise_constraint: SS 448.8, TT 321.9, FF 256.1 ps); out of order: none

The abstract is 206.28 x 412.56 um, the die, with all 1,222 signal pins of
``flow/orrisroot_tbm/pin_order.txt`` on their layer, centre and edge, and VDD
and VSS on M9. The netlist has the 1,222 ports and 1,044,241 instances, taps
and fillers included, each of a master that the kit's LEFs hold, and it reads
and links in OpenSTA with the SS libraries. The constraints of each mode name
ten and two leaf pins, all register clock and reset pins, and no hierarchical
pin. The check passes on every view.

The check fails
---------------

Each bad view was the built set with one file replaced:

.. code-block:: text

   SS model written under the FF name, with FF's voltage and temperature
   check: FAIL lib_order_clock_to_output: 0 of 2924 arcs fall from SS to FF (e.g. enc0_tlast from clk_core cell_rise: SS 529.1, TT 397.7, FF 529.1 ps)
   check: FAIL lib_order_insertion: 0 of 4 arcs fall from SS to FF
   check: FAIL lib_order_setup: 0 of 908 arcs fall from SS to FF

   abstract without grant_valid
   check: FAIL lef_pins: 1221 signal pins against 1222 in the pin order; missing ['grant_valid'], extra []

   no shift constraints
   check: FAIL sdc_shift_read: FileNotFoundError: [Errno 2] No such file or directory: .../orrisroot_tbm_shift.sdc

   TT model cut off halfway
   check: FAIL lib_TT_read: ValueError: .../orrisroot_tbm_TT.lib: not one closed library group
   check: FAIL lib_order: ValueError: a corner's Liberty did not read

With no views at all, 12 checks fail and none is skipped.

Clock tree on the final layout
------------------------------

The clock figures of ``27_four_descriptor_banks`` came from ``make check-clock``
without ``CHECK_DB``, whose logs read ``cts.odb, ... parasitics estimated``,
so they describe the tree before routing. On the final database the check
gives:

============ ============================ ============================ ===============================
Corner       Before routing, estimated    Final, layout tool's SPEF    Final, sign-off's extraction
============ ============================ ============================ ===============================
SS, core     407.2 to 436.5, skew 29.4    404.3 to 472.0, skew 67.7    418.8 to 486.3, skew 67.5
SS, register 420.7 to 430.0, skew 9.3     420.5 to 429.8, skew 9.3     417.6 to 426.5, skew 8.9
TT, core     303.2 to 328.5, skew 25.3    306.0 to 353.4, skew 47.4    319.8 to 370.3, skew 50.4
TT, register 304.7 to 312.0, skew 7.4     304.3 to 311.0, skew 6.6     302.6 to 308.9, skew 6.3
FF, core     244.4 to 268.7, skew 24.3    251.2 to 287.4, skew 36.2    263.9 to 307.1, skew 43.2
FF, register 236.9 to 243.1, skew 6.3     236.4 to 241.3, skew 5.0     235.2 to 240.2, skew 5.0
============ ============================ ============================ ===============================

All figures are in ps at the registers' clock pins. On the final layout the
core tree's latest arrival at SS is 36 to 50 ps later than before routing,
and its skew there is 67.5 ps against the 60 ps limit. ``make check-clock`` fails at SS in both modes, on the core
clock's skew and insertion and the register clock's insertion, and passes at
TT and FF.

Not run
-------

The ECO design's views were not built, since this build folder holds no ECO
database, and ``make check-views`` fails on them. No SoC-level timing read
the models, and sign-off did not run on the views.
