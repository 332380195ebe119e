Late kit update ECO of run C
============================

``make eco`` ran on run C's routed database (``30_hold_fixed_after_routing``,
flow of commit 7961e90) with the ECO scripts and constraints of commit
e5d9246 (later commits leave them as they are), on the kit copy that ``make kit`` writes, at 8 threads:

.. code-block:: text

   make kit
   make eco NUM_CORES=8 -o $PWD/build/orrisroot_tbm/final.odb \
     -o $PWD/build/orrisroot_tbm/synth.v -o $PWD/build/orrisroot_tbm/final.def

The ``-o`` words keep make from rebuilding run C, whose database the ECO
reads with its DEF and synthesized netlist. The record of the ECO's method is
``26_kit_update_eco`` and ``32_kit_update_eco_four_banks``; this run is the
first on a start that repair built without the fractional-drive cells (commit
2a82b2e).

A first ECO of run C ran from a work branch whose shift-mode constraints
lacked the hold exception into the scan flops' D pins (commit e52c913). On
those constraints its start read shift-mode hold -301.9 ps at SS, since run C
no longer delays the register clock, and the ECO padded those paths (9,038
instances changed). It was stopped during its sign-off and is not counted
here.

The ECO's own report
--------------------

Worst slack in ps from the ECO's reports, each on an OpenRCX extraction of
the layout with the kit copy's raised wire capacitance. The start is run C
on the updated kit before any change.

=============== ========= ========= ========= ========= ========= =========
Step            setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=============== ========= ========= ========= ========= ========= =========
start           +11.7     +117.8    +164.0    +29.8     +17.1     +10.4
swaps, splits   -7.6      +117.8    +164.0    +29.8     +17.1     +10.1
first repair    -0.1      +105.0    +154.1    +31.1     +18.1     +11.4
routed          -3.6      +104.9    +154.0    +31.1     +18.2     +11.4
second repair   +0.4      +104.9    +154.0    +31.1     +18.2     +11.4
final           +1.0      +104.9    +154.0    +31.1     +18.2     +11.4
=============== ========= ========= ========= ========= ========= =========

Shift mode reads the same hold and over 4.3 ns of setup at every step.

What the ECO changed
--------------------

The kit copy bars 45 cells. The ECO swapped 2,469 + 2 INVxp33 and 8 + 3
INVxp67 for INVx1 of the same Vt, and 348 SLVT XOR and XNOR gates for their
LVT twins, 5 HB1xp67 for BUFx2, and split 1,225 full adders and majority
gates into 3,634 allowed gates. All of these came from synthesis, since run
C's repair may not use the banned cells. Five inputs got a buffer at their pin, and hold repair added 171 and then
2 buffers. The ECO's own count against run C:

.. code-block:: text

   flow: no banned instance left
   flow: outline, macros and pins as at the start
   flow: instances added      3812
   flow: instances removed    1225
   flow: instances resized    2875
   flow: instances moved        20
   flow: instances changed (added, removed, resized) 7912

The router left no violation and no net without wire; the incremental global
route allowed 1 gcell edge over capacity, which detailed routing resolved.
The final layout has 16.2% SLVT cells.

Sign-off of the ECO
-------------------

``signoff run signoff/orrisroot_tbm_eco.toml -D results=build/orrisroot_tbm_eco
--only slack,electrical,clocks,frozen,goals,size,structure,constrained
--out build/signoff/eco33``. Its Liberty comes from the kit copy with the
banned cells removed, and its extraction from the copy's raised rules. Worst
slack in ps from its reports:

================== ============ ============
Figure             ECO report   sign-off
================== ============ ============
setup func SS      +1.0         +1.0
setup func TT      +104.9       +104.3
setup func FF      +154.0       +153.1
hold func SS       +31.1        +31.2
hold func TT       +18.2        +18.1
hold func FF       +11.4        +11.4
================== ============ ============

Shift mode reads the same hold and over 4.3 ns of setup.

.. code-block:: text

   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  frozen       6 of 6 items passed, 467 s
   PASS  electrical   13 of 13 items passed, 2089 s
   PASS  slack        42 of 42 items passed, 2093 s
   PASS  constrained  19 of 19 items passed, 5498 s
   PASS  clocks       16 of 16 items passed, 5498 s
   ERROR goals        0 of 4 items passed, 0 s
   figures: synth_cells=99195 period_ns=0.90422 setup_slack_ns=0.000955 hold_slack_ns=0.01137 timed_endpoints=97058 instances_changed=7912

Every check that ran passed but goals. The goals of the included limits
(the bench figures and the die area) measure nothing in a run that leaves out
the bench and the layout's size, so that check could not be judged here; it
is no miss of the ECO. The constrained check's views item found no cell or
macro without a Liberty view, so no banned instance is left. Sign-off's own
change figures are those of the ECO: cells_added 3,812, cells_removed 1,225,
cells_resized 2,875 and cells_moved 20, 7,912 instances changed. The frozen
check holds ports, pins, pin order, outline and placement to run C.
Port-register skew is 33.3 ps at SS (limit 45.2 ps).

The project's own checks on the ECO
-----------------------------------

* The clock check on the ECO's final extraction (``flow/check_clock.tcl`` with
  the kit copy as the platform; ps, both modes alike): the core clock 428.6
  to 492.9 ps with 64.3 ps of skew at SS, over both limits as on run C; 328.4
  to 373.4 ps and 45.0 ps at TT and 271.6 to 305.5 ps and 33.9 ps at FF,
  within them; the register clock 88.9 to 94.1 ps at SS with 5.3 ps.
* ``make scan-shift`` on the ECO's final netlist with run C's chain list:
  all 24 chains shifted.
* ``make equivalence`` on the ECO's final netlist, with run C's placed
  netlist as the middle of the two links and run C's proof of it as the
  first: passes, with registers paired by name and clock gates read as
  enables.
* ``make views`` and ``make check-views`` for the ECO: every check passes.

What was not run
----------------

The ECO's whole sign-off run, with its gate-level simulation, equivalence,
DRC, LVS, power and IR checks, and the floorplan check on the ECO were not
run.
