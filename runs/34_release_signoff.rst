Sign-off of both designs from a clean checkout
==============================================

``make signoff`` ran on a fresh clone of commit 828a977 (the RTL of 7704807,
the flow of run C, the ECO scripts of e5d9246), outside the project's own
folder, with an empty environment apart from ``PATH``, ``PDK_ROOT`` and
``PYTHON_EXE``, on 15 cores:

.. code-block:: text

   git clone /work/main release
   make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4

It cleaned the build folders, rebuilt the frozen design to GDS and its views,
started the frozen design's sign-off, rebuilt the ECO and its views, and ran
the project's own checks beside the sign-off runs. The layout took 27 minutes
on 8 threads, and its final DEF is byte for byte run C's
(``30_hold_fixed_after_routing``).

The frozen design
-----------------

The whole sign-off ran in about 2 h 40 min on 4 cores:

.. code-block:: text

   PASS  design       14 of 14 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 923 s
   PASS  lvs          7 of 7 items passed, 2168 s
   PASS  gatesim      24 of 24 items passed, 3304 s
   PASS  slack        42 of 42 items passed, 3343 s
   PASS  power        4 of 4 items passed, 3452 s
   PASS  clocks       16 of 16 items passed, 6981 s
   PASS  ir           2 of 2 items passed, 7629 s
   PASS  routing      6 of 6 items passed, 9066 s
   PASS  drc          3 of 3 items passed, 9148 s
   PASS  mutants      2 of 2 items passed, 9239 s
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN orrisroot_tbm (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lines above are an excerpt of the 33 checks. The one open item is the
goal ``bench_grant_latency_cycles`` (32 cycles against 16), which
``signoff/pending`` lists. ``lock`` has nothing to compare in a clone outside
the project's folder. In the project's own checkout ``signoff lock`` passes.
``runs/signoff.csv`` now holds this run's 18 figures.

=============================== ======================================================
Figure                          Sign-off's value
=============================== ======================================================
setup, worst                    +24.7 ps at SS, ``rlc_sts_ready`` into ``u_status``
hold, worst                     +10.2 ps at FF, both modes, a scan path in
                                ``u_prioritization``
port-register skew              34.4 ps at SS, limit 45.2 ps
slew, capacitance               0.296 ns and 13.65 fF at worst, limits 0.32 ns and
                                23.04 fF
power                           163.7 mW in the workload run at TT, 100% of pins
                                annotated
static IR drop                  2.40% on VDD, 1.88% on VSS
mutants                         27 of 30 and 19 of 20 caught
coverage                        99.41% of lines, 98.18% of branches
gate-level runs                 24 of 24, synthesized and final netlists, four starts
routing, LVS                    0 router violations, 0 opens, 0 shorts
die                             85,103 um2, at most 87,000
=============================== ======================================================

The DRC deck ran its 258 rules on 177 of the die's 882 windows. Its 103,292
markers lie in 15 rules that stock blocks break too, which the check does not
judge (V5.M6.AUX.2 33,116, V4.M5.AUX.2 22,316, V7.M8.AUX.2 10,926 and less).
The SRAMs are black boxes there, taken as their LEF pins.

The project's own checks
------------------------

The floorplan check, the four-state check, the model cases, the kit check,
both views checks, both scan shift simulations (24 chains each) and both
equivalence proofs passed. The ECO's netlist was proved equal to the RTL
through the frozen placed netlist. The two clock checks did not measure
anything: the recipe that they share doubled its dollar signs once too
often, so the shell read its process id in place of each corner
(``no Liberty for corner 18550corner``). Commit 9b0036c corrects the recipe.
Both checks then ran in the same checkout and measured what the pending row
``check_clock`` gives:

.. code-block:: text

   flow: func SS clk_core: 20266 registers, insertion 420.6 to 485.0 ps, skew 64.4 ps, ...
   flow: CLOCK FAIL func SS: 2 checks over their limits
   flow: CLOCK PASS func TT
   flow: CLOCK PASS func FF

and on the ECO:

.. code-block:: text

   flow: func SS clk_core: 20266 registers, insertion 428.6 to 492.9 ps, skew 64.3 ps, ...
   flow: CLOCK FAIL func SS: 2 checks over their limits

Shift mode reads the same figures. TT and FF pass in both modes, for both
designs.

The ECO
-------

The ECO's sign-off did not finish in this run. Three things went wrong:

* make signoff built the ECO's views but not the ECO's synthesized netlist,
  which its sign-off reads, so ``size`` and ``equiv`` stopped with "there is
  no file build/orrisroot_tbm_eco/synth.v". ``make eco`` then built it in the
  same checkout. Commit 482254f makes the script build it.
* The kernel stopped the ECO's sign-off for memory twice, while the frozen
  design's sign-off and the work on ``35_clock_cells_and_delays_after_routing``
  ran beside it. The two sign-off processes alone held 12 to 16 GB each.
* The kernel also stopped ``make signoff`` itself, so its last lines and its
  exit status are lost.

The ECO's sign-off was then started again alone, with the same command and
``-j 8``. When this record was written, one hour and ten minutes in, 22 of its
checks had passed and none had failed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 105 s
   PASS  bench        16 of 16 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 725 s
   PASS  mutants      2 of 2 items passed, 727 s
   PASS  frozen       6 of 6 items passed, 1018 s
   PASS  gatesim      24 of 24 items passed, 1544 s
   PASS  lvs          7 of 7 items passed, 1739 s
   PASS  power        4 of 4 items passed, 1987 s
   PASS  ir           2 of 2 items passed, 3097 s
   PASS  electrical   13 of 13 items passed, 3447 s
   PASS  slack        42 of 42 items passed, 3466 s
   PASS  drc          3 of 3 items passed, 3491 s

The lines above are an excerpt. The IR check's logs read 2.40% on VDD and
1.89% on VSS. Design, structure, placement, coverage, rtl,
grid, crossings, macros, parasitics and corners passed as well. Exceptions,
clocks, constrained, sdc, routing, goals and faults had not ended, and the
ECO has no verdict yet. Its goals will read the same
``bench_grant_latency_cycles`` as the frozen design's, since the ECO keeps the
frozen RTL.

Also found
----------

``make -n signoff`` started both sign-off runs, because a recipe line that
names make runs under ``-n``. Commit ff8a024 moves the steps into
``flow/signoff.sh``. The three script faults were found by this run and were
fixed after it, so ``make signoff`` has not yet run to its end as committed.
The script's order and exit status were tried with stand-in commands for
make and signoff: it exits 0 when all pass, and 1 when a check or the ECO's
build fails, with the frozen sign-off still run and waited for.
