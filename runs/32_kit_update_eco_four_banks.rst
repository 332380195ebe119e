Kit update ECO on the four-bank build
=====================================

``make eco`` took the routed four-bank design onto the late kit update. The
start is run B of ``27_four_descriptor_banks``, the flow of commit aa375ed
with the RTL frozen at 7704807 (130,604 cells, 28 SRAMs). Its ``final.odb``,
``final.def``, ``final.v`` and ``synth.v`` were copied into
``build/orrisroot_tbm``, and make was given ``-o`` with the paths of
``final.odb`` and ``synth.v``, so that it did not build them again. Three ECO
runs were made with 4 threads: ECO 1 with the scripts of commit 038f37e,
ECO 2 with those of commit d8e2527, which repairs slew with the scan enable free
and buffers far inputs at their pins, followed by one round of ``make
eco-again``, and ECO 3 with those of commit ceb206c, which frees test mode
too.

Cause
-----

On the 26-SRAM build of ``26_kit_update_eco``, the ECO repaired on the
layout tool's own extraction of the start and on estimated wires, at SS and
FF. That extraction reads hold at FF up to 15 ps better than sign-off's
OpenRCX (``23_flow_timing_against_signoff``), so 17,817 hold buffers still
left 11 endpoints 22.5 ps short of hold at FF in sign-off, and TT was not
repaired at all.

Fix
---

The ECO now repairs on OpenRCX extractions that openroad makes from a DEF in
a step of its own (``eco/extract.tcl`` in these runs, with the kit copy's
raised rules and the via resistances of sign-off: V1 to V3 17.2, V4 and V5
11.8, V6 and V7 8.2, V8 and V9 6.3 ohm; since the ECO came into the main
flow it uses the flow's ``flow/extract.tcl``, which reads the same
resistances from the kit copy's wire figures, V9 aside, which no signal net
uses). The layout tool reads each file for every scene, after
its placement estimate, so that only the nets that repair makes or changes
are estimated:

#. ``start.spef``: the signed-off DEF.
#. ``eco/eco.tcl``: swap and split the banned cells, buffer far inputs at
   their pins, repair slew (with scan enable and test mode free), setup at
   SS and hold
   at SS, TT and FF in both modes, aiming hold 5 ps past zero and keeping
   27 ps of setup on the paths it pads, legalize, route the changed nets.
#. ``routed.spef``: the routed ECO.
#. ``eco/repair.tcl``: the same repair on that extraction with 2 ps of hold,
   route the few changed nets, fill, and check outline, macros, pins and
   banned cells against the start.
#. ``final.spef`` and ``eco/report.tcl``: the final report.

The main flow bars the HB hold buffers from now on, so a signed-off database
will hold fewer banned cells than this test bed, whose 7,635 ``HB*xp67``
became plain buffers of the same or the next width.

ECO 1 left two misses that the layout tool did not see. Under the case
analysis of the scan enable and test mode the tool gives their buffer trees
no slew, while sign-off reads up to 0.387 ns there (39 pins over at SS), and
the input buffer of ``rlc_tuser[6]`` stands 313.7 um from its pin, so that
the port's wire reaches it at 0.335 ns. ``rst_reg_n`` met logic with no
buffer, as at the start. ECO 2 repairs slew with the scan enable's case
analysis taken off and put back, and puts a buffer beside the pin of each
input whose net meets logic or reaches over 250 um (``rlc_tlast``,
``rlc_tuser[6]``, ``rlc_tuser[7]``, ``rst_reg_n`` and ``test_mode``), which
repair then sizes. Commit ceb206c frees test mode too.

Replacements
------------

========================================= ============================================== =========
Banned cell                               Replacement                                    Instances
========================================= ============================================== =========
``INVxp33``, ``INVxp67`` (L, R, SL)       ``INVx1`` of the same Vt, same footprint       10,355
``HB1xp67`` (L, R)                        ``BUFx2``, one site wider                      6,342
``HB2xp67`` (R)                           ``BUFx2``, same footprint                      688
``HB3xp67``, ``HB4xp67`` (R)              ``BUFx3``, ``BUFx4``, same footprint           605
SLVT ``XOR2`` and ``XNOR2``               the LVT cell, same footprint                   372
``FAx1`` (L, R, SL)                       ``XOR2xp5``, ``XNOR2xp5``, ``AOI22xp5``        1,041
``MAJIxp5``, ``MAJx2``, ``MAJx3``         ``OR2x2``, ``AND2x2`` and ``AOI21xp5`` or      195
                                          ``AO21x2``
========================================= ============================================== =========

The split gates come to 3,670 gates in place of 1,236 cells.

Timing
------

Worst slack in ps from the ECO's own reports (``eco_timing.rpt``), the start
read on its OpenRCX extraction with the raised rules. Functional and shift
mode read alike in hold, and shift setup is over 4.6 ns everywhere.

=============== ======== ======== ======== ======== ======== ======== ========
Figure          start    swaps    ECO 1    ECO 1    ECO 2    ECO 2    ECO 2
                                  routed   final    routed   round 2  round 3
=============== ======== ======== ======== ======== ======== ======== ========
setup SS        +9.8     -2.9     +0.9     +0.9     +0.3     -8.9     +0.3
setup TT        +133.4   +145.2   +141.9   +141.9   +142.5   +129.5   +142.5
hold SS         +15.5    -5.8     +30.9    +30.9    +30.9    +30.9    +30.9
hold TT         +1.1     -9.0     +17.4    +17.4    +17.4    +17.4    +17.4
hold FF func    -10.5    -17.2    +6.4     +6.4     +7.7     +9.8     +9.8
hold FF shift   -10.5    -23.5    +6.4     +6.4     +7.7     +9.8     +9.8
=============== ======== ======== ======== ======== ======== ======== ========

The start reads -10.5 ps of hold at FF on the raised capacitance, where
sign-off read -11.1 ps on the installed kit, and +9.8 ps of setup at SS
against +12.9 ps. The swaps cost hold at every corner, where ``BUFx2``
replaces the slower ``HB1xp67`` on padded paths. The first round's hold
repair took 2,941 buffers (2,940 in ECO 1) and resized 548 cells, where the
26-SRAM build took 17,817, and the routed extraction then read no miss. Hold repair in
later rounds still padded ends that met hold narrowly: 97 buffers
in ECO 2's second round and 3 in its third.

In ECO 2 the second round's slew repair put a ``BUFx2`` on the 300 um wire
from the new buffer at ``rlc_tuser[6]``'s pin, which repair on estimated
wires had sized down to ``BUFx2`` as well. Its extraction then read the path
to ``u_ingress/port_user[6]`` 9.2 ps worse than the estimate, -8.9 ps at SS:

.. code-block:: text

   450.00  903.81 ^ input external delay
     1.65  905.46 ^ rlc_tuser[6] (in)
    59.32  964.77 ^ eco_port_buffer116768/Y (BUFx2_ASAP7_75t_L)
   177.32 1142.09 ^ load_slew119727/Y (BUFx2_ASAP7_75t_R)
   122.57 1264.67 ^ input_buffer_rlc_tuser_6_/Y (BUFx3_ASAP7_75t_L)
            -8.91   slack (VIOLATED)

``make eco-again`` took that layout as the routed one, and a third round on
its extraction mended the path with one buffer and one resize, +0.3 ps at
SS on its own extraction. The worst setup path is now an SRAM read into
``g_lane[0].u_packer_lane/ahead_q[4]``.

Instances changed
-----------------

From the ECO's own count against the start (``eco_changes.rpt``). Sign-off's
frozen check passed on both, every name of the except list (4,089 removed or
moved cells) matching one.

========= ======== ======== ===================================================
Change    ECO 1    ECO 2    Content in ECO 2
========= ======== ======== ===================================================
added     6,715    6,724    3,670 split gates, 3,041 hold buffers, 8 slew
                            buffers, 5 port buffers
removed   1,236    1,236    the split full adders and majority gates
resized   18,373   18,381   18,362 swaps and 19 start cells sized in repair
moved     2,853    2,853    widened cells that legalization moved
changed   26,324   26,341   added, removed and resized
========= ======== ======== ===================================================

The first round destroyed and routed the wires of 34,870 nets (34,867 in
ECO 2). Its global route left 12 gcell edges one track over (14 in ECO 2),
which detailed routing resolved with no violation and no open net in every
round. SLVT is 17.8% of the cells (18.6% at the start). The whole of ECO 1
took about 21 minutes on 4 threads; ECO 2's rounds ran beside a sign-off run
on the same 4 cores and took longer.

Sign-off
--------

``signoff run signoff/orrisroot_tbm_eco.toml -D results=build/orrisroot_tbm_eco
-j 4 --only ...`` on each ECO's build, with the updated kit's Liberty and
extraction rules. ECO 1's run was stopped once slack, electrical, frozen and
size had reported, so that ECO 2's could start. ECO 1 passed slack, frozen
and size, and failed electrical on 39 pins over the slew limit and on
``rst_reg_n``. ECO 2's run:

.. code-block:: text

   PASS  size         2 of 2 items passed, 91 s
   PASS  frozen       6 of 6 items passed, 504 s
         note: placement: frozen.except allows 4089 changes
   FAIL  electrical   11 of 13 items passed, 1910 s
         fail slew/func/SS: 2 pins over; worst rebuffer6/A 0.3699 ns (at most 0.32), rebuffer41492/Y 0.3639 ns (at most 0.32)
         fail slew/shift/SS: 2 pins over; worst rebuffer6/A 0.3699 ns (at most 0.32), rebuffer41492/Y 0.3639 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 1914 s

Worst slack in ps from sign-off's setup and hold reports, against the start's
sign-off on the installed kit (``27_four_descriptor_banks``):

============== ================ ================ ================
Corner, mode   start, installed ECO 1, updated   ECO 2, updated
============== ================ ================ ================
setup func SS  +12.9            +0.8             +0.2
setup func TT  +135.5           +141.7           +141.8
setup func FF  +192.6           +188.8           +189.0
hold SS        +15.8            +30.9            +30.9
hold TT        +1.0             +17.4            +17.4
hold FF        -11.1 (35 ends)  +6.6             +9.8
slew at SS     253 pins over    39 pins over     2 pins over
ports without  rst_reg_n        rst_reg_n        none
a buffer
============== ================ ================ ================

Hold is alike in both modes at every corner, and shift setup is over 4.6 ns.
Sign-off reads within 0.7 ps of the ECO's own final report at every corner.
The two slew misses of ECO 2 lie on the test mode's buffer tree (the net from
``rebuffer41492`` to ``rebuffer6``), which the layout tool, like the scan
enable's, gives no slew under case analysis. Commit ceb206c frees test mode
as well for slew repair.

ECO 3 ran the scripts of commit ceb206c from the start on a build folder of
its own, then one round of ``make eco-again``. Its own reports read setup
+0.9 ps at SS after the first round's routing, -16.1 ps after the second
round, as in ECO 2, and +0.9 ps after the third, with hold +8.1 ps at FF and
+17.4 ps at TT, and 26,346 instances changed. Sign-off was not run on it, so
its slew on the test mode's tree is not judged.

The second round's repair on estimated wires along the long input wires
costs setup that only its extraction shows, in both ECO 2 and ECO 3. Until
the ECO holds the size of its port buffers, ``make eco-again`` and a further
``make eco`` mend that.

Not run
-------

The whole ECO sign-off (equiv, rtl, gatesim, structure, crossings,
placement, routing, power, ir, drc, lvs and the rest) and the equivalence
proof of the ECO's final netlist were not run, nor ``make check-clock``, the
scan shift simulation or the floorplan check on its layout. The GDS was merged
but not checked. The clocks, constrained and goals checks of
ECO 2's sign-off run had not reported when this record was written, so its
port-register skew, clock slew and the ``instances_changed`` goal are not
given here.
