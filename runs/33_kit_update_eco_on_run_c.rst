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

@ECO_SIGNOFF@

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
