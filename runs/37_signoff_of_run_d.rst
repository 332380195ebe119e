Sign-off of run D and of its ECO
================================

Run D is run C's placement with the trimmed clock tree of
``36_clock_cells_sized_after_trim``, built by ``make final gds`` in the
project's checkout with the flow of commit cd7c247. Its ECO is ``make eco``
on run D's final database with the same commit's ECO scripts, which now run
the trim stage between the ECO's routing and its repair, then one more round
of repair (``make eco-again``, then ``make eco``). Commit 2b08372 then made
``make eco`` run that second round by itself while the final report misses;
the loop as committed has not yet run, though it runs the same two commands. The builds and both sign-off
runs were made in the project's checkout, not from a clean checkout.

The ECO
-------

============================== ============================================
Step                           Result
============================== ============================================
kit update, replacements and   routed with 0 router violations, 9,882 nets
repair on the start's          routed again
extraction
trim stage, pass 1             339.9 to 380.9 ps at SS on the ECO's own
                               extraction; 3 delay buffers taken out
trim stage, pass 2             338.5 to 379.2 ps, none to take out
trim stage, sizing             8,499 registers over 368 ps; the round took
                               859 cells one size up, forecast 391.7 ps,
                               undone
repair on the trimmed          80 cells added, 45 resized, 6 moved; final
extraction                     report: setup -1.0 ps at SS on 2 ends
                               (the configuration SRAM's read into
                               ``g_lane[0].u_packer_lane/ahead_q[40]``, and
                               ``rlc_tuser[8]`` into
                               ``u_ingress/port_select[4]``)
second round (eco-again)       trim found nothing; 2 added, 4 resized, 1
                               moved; final report: setup +1.1 ps at SS,
                               hold +10.8 ps at FF, +17.9 at TT, +32.7 at SS
changes against run D          7,954 instances: 3,823 added, 1,228 removed,
                               2,903 resized, 32 moved; none banned
============================== ============================================

Without the trim the ECO's tree would have reached its registers at up to
380.9 ps at SS on the raised capacitance, over the limit. With it,
``make check-clock-eco`` passes at every corner and mode: 338.5 to 379.2 ps
with 40.7 ps of skew at SS, 272.0 to 307.3 ps at TT and 235.9 to 270.1 ps at
FF. The sizing finds nothing here: over 8,000 registers stand above its
368 ps target, so that one round sizes most of the tree, and the gates of
more drive load their leaf drivers more than they gain.

Own checks
----------

Each ran on run D and on its ECO in the checkout, one after another beside
the sign-off runs:

========================== ========================================================
Check                      Result
========================== ========================================================
floorplan and scan         passes (run D's placement is run C's)
four-state, model cases    pass
kit update                 passes
views, both designs        built, and ``make check-views-frozen`` and
                           ``make check-views-eco`` pass
clock, both designs        pass at SS, TT and FF in both modes
scan shift, both designs   pass on the final netlists
equivalence, both designs  the layout link stopped on run D's final netlist
                           at first, with no model for ``ICGx2_ASAP7_75t_SL``;
                           with the clock gate modelled at every size and Vt
                           (commit 2b7b241) both pass
========================== ========================================================

Sign-off
--------

``signoff run signoff/orrisroot_tbm.toml -j 4 --record`` on run D, in the
project's checkout at commit 20f5105 (the flow of cd7c247), took 2 hours 44
minutes beside the ECO's build and sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 103553 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   OPEN  goals        3 of 4 items passed
           fail bench_grant_latency_cycles: 32 (at most 16) [open: ...]
   PASS  faults       1 of 1 items passed
   SIGNOFF OPEN orrisroot_tbm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

================================ ======================== ========================
Figure                           Run C (runs/34)          Run D
================================ ======================== ========================
setup at SS, functional          +24.7 ps                 +11.4 ps
hold at FF / TT / SS             +10.2 / +16.7 / +29.3 ps +10.0 / +17.0 / +32.1 ps
port-register skew               34.4 ps                  21.3 ps
power, workload at TT            163.7 mW                 166.2 mW
IR drop, VDD / VSS               2.40% / 1.88%            2.41% / 1.89%
cell area                        17,186.7 um2             17,203.6 um2
mutants, all / control           27 of 30, 19 of 20       29 of 30, 19 of 20
================================ ======================== ========================

The worst setup path now runs from the input ``rlc_sts_ready`` into
``u_status/queue_record[16]``, whose clock the trim brought earlier; the
worst hold path at FF is the store's write data into its SRAM, as on run C.
``runs/signoff.csv`` holds the run's 18 figures. The goal's miss is the
grant latency that ``signoff/pending`` lists; every other check passes.

``signoff run signoff/orrisroot_tbm_eco.toml -D results=build/orrisroot_tbm_eco
-j 6 --record`` on the ECO, started 45 minutes after the frozen run, took 2
hours 15 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 103871 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  goals        ...
           fail bench_grant_latency_cycles: 32 (at most 16) [open: ...]
   PASS  faults       1 of 1 items passed
   SIGNOFF OPEN orrisroot_tbm_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

Setup at SS is +1.1 ps (``rlc_tuser[8]`` into ``u_ingress/port_select[4]``),
hold +10.8 ps at FF, +17.9 at TT and +32.7 at SS, port-register skew 22.4 ps,
IR drop 2.41% on VDD and 1.89% on VSS, power 166.6 mW in the workload run at
TT. The frozen check finds no change of ports, pins, pin order, outline or
placement beyond the listed ones, and sign-off counts 7,954 instances changed,
as the ECO does. ``runs/signoff.csv`` holds the run's 19 figures.

The kernel stopped the release's ECO sign-off (run C's ECO, in the clean
checkout of ``34_release_signoff``) a second time for memory while the frozen
run and this ECO's build were running beside it. By then 25 of its checks had
passed, ir had passed in the earlier stopped run, and routing, goals and
faults had not run. That ECO is no longer the current one, and it was not run
again.

CI
--

``.ci/run`` in a fresh clone of commit 2b08372, with an empty ``HOME``, on 15
cores, for its first 13 minutes beside the ECO's sign-off run, passed all 14
steps in 2,688 s (``14 passed, 0 open and listed in signoff/pending, 0
failed``). Its final DEF was run D's byte for byte.

=================== ========== ================== ==========
Step                Seconds    Step               Seconds
=================== ========== ================== ==========
model-cases         38         cts                528
four-state          0          early              368
place               285        route              446
bench               636        final              1,181
check-floorplan     47         final-slack        0
scan-shift          7          equivalence-final  248
equivalence-placed  48         placed-slack       0
=================== ========== ================== ==========

The final step holds the trim, fix and final stages. In the project's build
of run D they took 13.4, 3.1 and 4.1 minutes (the times of their logs), so the
trim is most of the step. CI is 45 minutes against the 30 it aims at.
