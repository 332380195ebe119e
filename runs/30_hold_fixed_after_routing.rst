Hold fixed after routing
========================

Run C is the flow of commit 7961e90 from synthesis to GDS, on the frozen RTL
of commit 7704807, at 8 threads. It follows run B of
``27_four_descriptor_banks``, whose sign-off missed hold at FF by 11.1 ps on
35 endpoints, broke the slew limit on 253 pins of the scan enable's tree and
left ``rst_reg_n`` without a buffer. The flow changed in these commits:

* e52c913: shift mode leaves hold untimed from registers to the scan flops'
  D pins, with its reason in ``constraints/shift.sdc``; the floorplan check's
  scan enable check is its proof.
* ebe04a7: the register clock's delay to the core registers' mean arrival is
  gone, since shift mode no longer times those crossings for hold.
* ff2be1d: ``rst_reg_n`` gets a buffer of its own.
* 2a82b2e: repair may not use the fractional-drive inverters and buffers,
  the kit's hold buffers among them, which the late kit update bans; hold
  repair aims at 5 ps and keeps 27 ps of setup on the paths that it pads.
* 98fb6cf: slew is repaired at global route with ``scan_en`` free, and
  hold at TT as well.
* 7600066: a fix stage between routing and the final database extracts the
  routed layout with OpenRCX, as sign-off does, repairs slew and hold to 4 ps
  on that extraction, and routes the changed nets again; the final stage
  extracts the same way.
* 7961e90: the input buffers are held, not the inputs' nets, so that repair
  can buffer a long wire from a pin.

The extraction
--------------

``flow/extract.tcl`` reads the stage's DEF in OpenROAD, gives each cut layer
the resistance of the kit's wire figures (``setRC.tcl``, 17.2 ohm on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8) and runs OpenRCX with the
kit's rules. On run B's final DEF its SPEF equalled sign-off's
``parasitics/SS.spef`` of that run byte for byte, the date line aside
(compared with ``cmp`` after the header).

The fix stage on a copy of run B
--------------------------------

The fix stage ran first on a copy of run B's routed database (with the
constraints of commit e52c913). On the new extraction its report read what
sign-off had read on run B's final layout: hold at FF -11.0 ps on 34 ends
(sign-off: -11.1 ps on 35) and setup at SS +12.7 ps (+12.9 ps). Repair with
``scan_en`` free found 31 slew and 6 capacitance violations, resized 28
cells and added 4 buffers; hold repair found 69 ends under the 4 ps margin
and added 993 buffers. The router then left no violation, and the final
stage read setup +12.8 ps at SS and hold +10.3 ps at FF in both modes. A
session of the layout tool on that final layout then listed one pin over
the slew limit, ``input_buffer_rlc_tuser_6_/A`` at 323 ps, 314 um of port
wire from its pin, which led to commit 7961e90.

Input buffers away from their pins
----------------------------------

On run B's final layout 152 port loads stood more than 50 um from their pin,
the worst being the input buffers of ``rlc_tuser[6]`` (314 um),
``rlc_tuser[7]`` (301 um) and ``rlc_tlast`` (275 um). The placer had pulled
them toward their logic, and the inputs' nets were held, so repair could not
buffer the port wire. A first try of run C with the nets still held read
-51.2 ps at placement and -112.4 ps behind the tree, on ``rlc_tuser[7]``
into ``u_ingress/port_user[7]``, where the input buffer alone took 390 ps. A
second try put the port buffers back at their pins after placement and fixed
them there, with the input buffers held at their size: placement read
-258.6 ps on 1,745 ends, since a BUFx2 at the pin, sized down by the placer
before it was held, drove the whole fanout. Both tries were stopped. Commit
7961e90 holds the input buffers as cells from the start and leaves the ports'
nets free.

Run C
-----

Slack in ps at SS (setup) and worst over the scenes that the stage times
(hold), from the flow's own reports; hold buffers as the repairs report
them.

=================== ========== ======== ======= ============= ===============
Stage               setup WNS  TNS      hold    hold buffers  SLVT share
=================== ========== ======== ======= ============= ===============
placement           +8.6       0        +20.4   none          10.6%
clock tree          -14.1      -27.6    +6.4    3,003         15.2%
global route        +8.1       0        +8.9    2,729         16.7%
fix, on entry       +23.9      0        +2.4    none          16.7%
final               +24.8      0        +10.2   793           16.6%
=================== ========== ======== ======= ============= ===============

The clock tree stage's two failing ends are the enables of two copies of the
ingress port's clock gate, ``u_icg_tap_store_7_0`` and
``u_icg_tap_prioritization_7_0`` of ``u_ingress/u_clock_gate_port``, from
``rlc_tvalid`` through eight repeaters (-14.1 ps); global route meets them. The routing stage and the fix stage each left no
router violation and no unrouted net. The final design has 132,758 cells
(121,656 placed), 57,064 um2 of cells at 68% of the core, and 6,525 hold
buffers, all of them BUFx2 or BUFx4, where run B had 4,465 of the kit's hold
buffers. The fix stage's repair found 1 slew violation and added 793 hold
buffers for the ends under its 4 ps margin, more than their slack asked for;
it resized 74 cells and moved 1.

The clock tree on the final extraction
--------------------------------------

``make check-clock CHECK_DB=build/orrisroot_tbm/final.odb
CHECK_SPEF=build/orrisroot_tbm/final.spef`` (ps, both modes alike):

======== ============================= =========================
Corner   ``clk_core``                  ``clk_reg``
======== ============================= =========================
SS       420.6 to 485.0, skew 64.4     88.0 to 93.2, skew 5.1
TT       321.9 to 367.1, skew 45.2     65.4 to 69.3, skew 3.9
FF       266.3 to 300.2, skew 33.9     53.1 to 56.4, skew 3.3
======== ============================= =========================

The core clock misses both limits at SS and meets them at TT and FF. The
register clock, no longer delayed, meets them everywhere. The tree stage had
put the registers' mean arrival at 418.3 ps on its estimate. Run B's figures
of 29.4 ps skew at SS in ``27_four_descriptor_banks`` were read on the tree
stage's database with estimated wires; on its final extraction the same
check read 418.8 to 486.3 ps with 67.5 ps of skew (``28_hand_off_views``).

Sign-off of run C
-----------------

``signoff run signoff/orrisroot_tbm.toml --only slack,electrical,clocks,power,ir
--out build/signoff/r30`` on run C's final design. Worst slack in ps from the
run's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), against the
flow's final report on the same layout:

================== ============ ============
Figure             flow         sign-off
================== ============ ============
setup func SS      +24.8        +24.7
setup func TT      +124.5       +123.8
setup func FF      +169.7       +169.1
hold func SS       +29.3        +29.3
hold func TT       +16.8        +16.7
hold func FF       +10.2        +10.2
hold shift SS      +29.3        +29.3
hold shift TT      +16.8        +16.7
hold shift FF      +10.2        +10.2
================== ============ ============

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 2024 s
         fail pending/*: nothing fails under the pending row orrisroot_tbm:electrical:*: remove the row
         note: neither Liberty nor the SDC limits fanout
   FAIL  slack        42 of 43 items passed, 2028 s
         fail pending/*: nothing fails under the pending row orrisroot_tbm:slack:*: remove the row

   PASS  clocks       16 of 16 items passed, 5086 s
   PASS  power        4 of 4 items passed, 5276 s
   PASS  ir           2 of 2 items passed, 6005 s
   figures: power_mw=163.74 period_ns=0.90422 setup_slack_ns=0.024671 hold_slack_ns=0.010239

Every slack and electrical item passed: setup and hold at every corner in both
modes, slew, capacitance and the port buffers. The only failures were the two
pending rows that nothing failed under any more, and both rows are gone. The
clocks check passed with port-register skew of 34.4 ps at SS on the core
clock (limit 45.2 ps) and 0.5 ps on the register clock, and clock slew of
23.9 ps at TT (limit 60 ps); sign-off's own clock skew figure is 60.5 ps, which
it does not bar. Power is 163.74 mW in the workload run at TT, of which the
SRAMs' Liberty gives 133.9 mW, and static IR drop 2.40% on VDD and 1.88% on
VSS (limit 3%), worst at the first descriptor bank. The whole sign-off run,
with its gate-level simulation, equivalence, DRC, LVS and the rest, was not
made on run C.

The fix stage again
-------------------

After commits that moved the fix stage's clock-tree hold and its
legalization into procedures shared with the ECO (``flow/lib.tcl``), the fix
stage ran once more at 8 threads on a copy of run C's routed database. Its
``fixed.def`` was byte for byte run C's, so those commits change no result.
