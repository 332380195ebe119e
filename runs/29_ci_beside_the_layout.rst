CI steps beside the layout
==========================

``make ci`` ran its twelve steps one after another. By the step times of the
last fresh-clone run (commit 4e97a0e, 77 minutes), the layout stages took 48
minutes on 8 threads and the other steps 29, none of which the layout waits
for. ``flow/ci.sh`` now runs those checks in a lane beside the layout, on a
quarter of the cores, and the final proof takes its first link from the
placed netlist's proof. This record gives the figures that set the lane's
share and the expected time. The whole of ``make ci`` has not run in the new
form.

Checks on four threads
----------------------

The lane's longest steps were run alone with 4 threads on the RTL of commit
81b6d8d, beside other layout runs on the machine (load 9 to 11). The early run
and the final proof read the placement and netlists of the fresh-clone build,
whose flow is older than this commit's.

=================================== ============== ==============
Step                                Fresh clone    4 threads
=================================== ============== ==============
bench, coverage and mutants         337 s          647 s
model cases                         29 s           36 s
four-state check                    0 s            0.2 s
early sign-off run                  367 s          346 s
placed netlist's proof              39 s           50 s
final proof                         903 s          230 s
=================================== ============== ==============

Mutants take most of the bench, and their time follows the cores. The early
run does not, so 4 threads cost it nothing. The final proof of the fresh
clone ended with no answer at its wall budget, before the proof went to two
links. Here its first link came from the record of the placed netlist's
proof in 2 s, the lowering of both netlists took 167 s and ABC's comparison
59 s:

.. code-block:: text

   equivalence: link 1 passed in .../placed_proof on the same inputs (proved.txt)
   equivalence: link 1 took 2 s
   equivalence: lowered in 167 s
   Networks are equivalent.  Time =    58.10 sec
   equivalence: PASS, the netlist is equivalent to the RTL through the placed netlist

A record with one hash changed, and a missing record, each made the first
link run again. A proof of the same placed netlist against the newer RTL
ended with no answer and removed the record that its work folder held. The
model cases, the four-state check and the bench passed with ``HOME`` set to
an empty folder.

Expected time
-------------

On 15 cores the lane has 4 threads, placement and the clock tree 11, and
routing, the final stage and the final proof all 15. The lane's steps add up
to about 19 minutes and end during the clock tree, so routing does not wait
for them.

==================================== ============== ===============================
Step                                 Before         Expected
==================================== ============== ===============================
model cases, four-state check, bench 366 s          in the lane, about 11 minutes
placement (with synthesis)           597 s          530 to 600 s on 11 threads
checks on the placement              454 s          in the lane, about 8 minutes
clock tree                           1,171 s        1,000 to 1,170 s on 11 threads
routing and final stage              1,120 s        880 to 1,120 s on 15 threads
final slack                          0 s            0 s
final proof                          903 s          210 to 370 s, second link only
whole ``make ci``                    77 minutes     44 to 54 minutes
==================================== ============== ===============================

The lower figures assume that repair and detailed routing scale with threads
as their logs show at 8 (CPU time 4.9 and 4.0 times the wall time), and the
upper ones that the extra threads give nothing. The layout stages stay in
line, so CI remains over its aim of 30 minutes until they are faster.

Control of the steps
--------------------

The new ``flow/ci.sh`` and ``.ci/run`` ran on a copy of the repository in
which stand-in commands, which slept and logged their thread counts, took the
place of the tools. Every step was counted, and at no time did the thread
counts add up to more than the cores given:

================================================ ===============================
Case                                             Result
================================================ ===============================
scan shift fails, final proof gives no answer    12 passed, 1 open, 1 failed,
with a pending row, ``HOME`` empty               exit 2
placement fails, ``HOME`` empty                  3 passed, 11 failed
clock tree fails, ``HOME`` an empty folder       9 passed, 5 failed
routing fails                                    10 passed, 4 failed
the lane is killed during the early run          13 passed, 1 failed ("it left
                                                 no result")
routed hold below 0 and not pending              13 passed, 1 failed
4 cores, early run longer than the clock tree    14 passed, routing waited
================================================ ===============================

Not run
-------

The whole of ``make ci`` and the layout stages at 11 and 15 threads were not
run, so the expected times are not measured. Whether the layout tools give
the same layout at 11 or 15 threads as at 8 is not known. The memory of the
lane and the layout together was not measured.

Thread count of the layout
--------------------------

The layout stages in CI were then fixed at 8 threads, the count of the
recorded runs, in place of 11 and 15: the layout tool's results repeat
exactly only at one thread count, and CI must reproduce the figures of the
runs. The expected times of the placement, clock tree and routing rows above
are therefore those of the fresh clone, and the whole is about 50 to 60
minutes on 15 cores, with the fix stage after routing in line as well. This
was not measured.

The fresh clone
---------------

``.ci/run`` on a fresh clone of commit 4c48fb2, with an empty HOME, on 15
cores and beside a sign-off run of the ECO design, passed all 14 steps:

.. code-block:: text

   ci: 15 cores: the layout stages on 8, the checks beside them on 4
   model-cases 34 s, four-state 1 s, bench 667 s, placed-slack 0 s,
   check-floorplan 52 s, scan-shift 5 s, equivalence-placed 44 s, early 421 s
   place 277 s, cts 514 s, route 455 s, final 600 s (with the fix stage),
   final-slack 0 s, equivalence-final 264 s
   ci: took 2110 s
   14 passed, 0 open and listed in signoff/pending, 0 failed

The layout lane took 1,846 s and the final proof 264 s after it; the checks
beside the layout ended before routing did. The final DEF equalled run C's
(``30_hold_fixed_after_routing``) byte for byte, and so did its final report.
