Ingress room at a ring's free, and run 39
=========================================

A fault of the RTL frozen at 4651929 was mended, the RTL was frozen again at
6f3af56, and the block was laid out again from synthesis as run 39, with its
late kit update ECO made again on the new database. The builds and both
sign-off runs were made in the project's checkout, started by hand one after
the other, not by ``make signoff`` from a clean checkout.

The fault
---------

Ingress dropped a PDU for lack of ring space although its ring had a free
word for each of its beats, when the lanes freed words of that ring in the
cycle of the PDU's first beat or in the cycle before. The first beat took the
ring's word count from a lookup a cycle ahead, before a free of that cycle
reached the count, and its own room margin and room flag left out a free of
the beat's cycle. Later beats add only the frees of their own cycles, so the
PDU was judged against too little room for all its beats. The lookup now
takes a free of its own cycle off the count, and the first beat counts a free
of its cycle in its margin and its room flag.

The new ``room_free`` test, in the bench run ``drops,room_free``, stages a
PDU of UE 1 and one of UE 2 on a ring, so that a PDU of UE 3 fits only once
UE 1's block frees its words, and sweeps UE 3's first beat across that free:

============================================== ================== ===========
Sweep                                          4651929            6f3af56
============================================== ================== ===========
lane 0 channel 3, 1,312-byte PDU against the   dropped at g = 15  kept at all
free of a 30-byte PDU, g 0 to 44               and 16             45
lane 1 channel 6, 1,280-byte PDU behind a      dropped at g = 15  kept at all
20-byte PDU, against a 30-byte free, g 1 to 44                    44
lane 1 channel 1, 496-byte PDU against the     dropped at g = 19  kept at all
free of a 147-byte PDU, g 14 to 40             and 20             27
============================================== ================== ===========

The second sweep makes the first beat follow a commit on the same ring, so it
covers the forwarded count. The other bench figures did not move:
``bench_cycles`` stayed 27,572, the small-PDU rate 1,138 permille and 945
with ingress beside it, and the grant latency 32 cycles. A first beat that
meets a full ring in the cycle of a free is now kept, and no test stages that
case, since the bench's model cannot judge a beat that needs a word before
the block's ``BLOCK`` record.

Run 39
------

The new RTL synthesized to 12,338.1 um2 of cells, which gives the same core
(204.12 x 408.24 um, 62.27%). The pin placer ordered 395 of the 1,222 pins
differently within their edge ranges, by 2.3 um in the median and 23.2 um at
most, with no pin on another edge or layer, so
``flow/orrisroot_tbm/pin_order.txt`` was written again from the placed design
(commit c981a49).

The layout closed in one pass with the flow as it stood. The routed tree
reached its registers at 350.6 to 431.1 ps at SS. The trim took out 648, 10
and 11 delay buffers in three passes and sized 517 clock cells in three
rounds (a fourth was undone), which left the registers at 324.3 to 371.2 ps.
The fix stage started from -19.8 ps of setup at SS on five ends, all from
input ports (``grant_valid`` into the prioritization's bucket registers and a
configuration SRAM, ``rlc_tlast`` and ``rlc_sts_ready``), and -19.7 ps of hold
at FF on 60 ends,
added 1,261 cells and resized 103, and the final report read:

.. code-block:: text

   slow        setup worst      3.1 ps  TNS        0.0 ps      0 ends failing
   slow        hold  worst     32.7 ps  TNS        0.0 ps      0 ends failing
   typical     hold  worst     17.5 ps  TNS        0.0 ps      0 ends failing
   fast        hold  worst      5.5 ps  TNS        0.0 ps      0 ends failing

with 0 router violations and no unrouted net. ``make check-clock`` on the
final extraction passes at every corner and mode:

======== ============================= ============================= =========================
Corner   ``clk_core``, run 39          ``clk_core``, ECO             ``clk_reg``, run 39
======== ============================= ============================= =========================
SS       324.4 to 371.2, skew 46.8     331.4 to 378.8, skew 47.4     207.3 to 240.7, skew 33.4
TT       260.1 to 302.9, skew 42.8     265.9 to 309.4, skew 43.5     163.2 to 191.6, skew 28.4
FF       226.6 to 268.5, skew 41.9     231.8 to 274.3, skew 42.5     139.9 to 165.8, skew 25.8
======== ============================= ============================= =========================

The SRAMs are clocked from 14.7 ps behind to 38.4 ps ahead of the registers'
mean arrival at SS.

The ECO
-------

``make eco`` on run 39's final database first ended its first repair round at
-4.5 ps of setup at SS on two ends and its second at -0.02 ps on one, from a
lane register into a descriptor bank's address. Aimed at zero, the ECO's
setup repair found no step worth its cost for that miss, and the third round
changed nothing. Its two setup repairs now aim at the fix stage's 4 ps
(commit e0433c3). Made again, the ECO met setup in its first round:

.. code-block:: text

   slow        setup worst      3.1 ps  TNS        0.0 ps      0 ends failing
   slow        hold  worst     33.3 ps  TNS        0.0 ps      0 ends failing
   typical     hold  worst     18.0 ps  TNS        0.0 ps      0 ends failing
   fast        hold  worst     10.7 ps  TNS        0.0 ps      0 ends failing

It changed 9,483 instances (4,013 added, 1,191 removed, 4,279 resized) and
moved 122, and left no banned one. Its trim took out no delay buffer and
undid its sizing round, since that made the latest register later, so the
tree reaches the registers at up to 378.8 ps at SS, 1.2 ps under the limit.

Own checks
----------

Each ran in the checkout on run 39 and on its ECO and passed: the floorplan
and scan check, the four-state check, the model cases, the kit check, the
views of both designs, the clock check at every corner and mode, the scan
shift simulation (24 chains of 849 to 850 flops) and the equivalence proofs
of both final netlists.

Sign-off
--------

``signoff run signoff/orrisroot_tbm.toml -j 6 --record`` on run 39, started in
the project's checkout at commit c981a49, took 1 hour 25 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 16 (all): rtl/tbm_sync.sv:15: u_register_port.u_sync_acknowledge.rst_n stuck at 1 ...
           note: survivor 107 (control): rtl/tbm_packer_lane.sv:842: g_lane[1].u_packer_lane.acct_valid_q stuck at 1 ...
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   OPEN  goals        3 of 4 items passed
           fail bench_grant_latency_cycles: 32 (at most 16) [open: ...]
   PASS  faults       1 of 1 items passed
   SIGNOFF OPEN orrisroot_tbm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

================================ ======================== ========================
Figure                           Run 38 (runs/38)         Run 39
================================ ======================== ========================
setup at SS, functional          +4.1 ps                  +4.4 ps
hold at FF / TT / SS             +7.2 / +16.9 / +31.8 ps  +5.5 / +17.5 / +32.7 ps
port-register skew               20.0 ps                  28.5 ps
sign-off's own clock skew        59.0 ps                  60.6 ps
power, workload at TT            165.5 mW                 166.4 mW
IR drop, VDD / VSS               2.42% / 1.91%            2.42% / 1.89%
cell area                        17,449.4 um2             17,145.6 um2
coverage, lines / branches       99.2% / 97.8%            99.2% / 97.8%
mutants, all / control           28 of 30, 19 of 20       29 of 30, 19 of 20
================================ ======================== ========================

``runs/signoff.csv`` holds the run's 18 figures. The goal's miss is the grant
latency that ``signoff/pending`` lists, whose reason still named run 38 during
this run, and every other check passes. The ``pair_rounds`` test now catches
the store bank's write enable held at 1, the survivor of run 38's sign-off.
Sign-off's own clock skew figure counts every clock pin, the SRAMs and clock
gates with the registers, and reads 60.6 ps, over the 60 ps of the clock tree
target. No check judges it. The registers' skew is 46.8 ps, and the SRAMs are
clocked up to 38.4 ps ahead of the registers' mean arrival, which gives their
inputs hold margin.

``signoff run signoff/orrisroot_tbm_eco.toml -D results=build/orrisroot_tbm_eco
-j 6 --record`` on the ECO, started once the frozen run had ended, took 1 hour
37 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   OPEN  goals        3 of 4 items passed
           fail bench_grant_latency_cycles: 32 (at most 16) [open: ...]
   PASS  faults       1 of 1 items passed
   SIGNOFF OPEN orrisroot_tbm_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

Setup at SS is +3.1 ps, hold +10.7 ps at FF, +18.0 at TT and +33.3 at SS,
port-register skew 29.2 ps, IR drop 2.43% on VDD and 1.89% on VSS, power
166.8 mW in the workload run at TT. The frozen check finds no change of ports,
pins, pin order, outline or placement beyond the listed ones, and sign-off
counts 9,483 instances changed, as the ECO does. ``runs/signoff.csv`` holds
the run's 19 figures. Sign-off's own clock skew figure reads 61.2 ps on the
ECO.

After both runs the reason of the grant latency's row in ``signoff/pending``
was written again to name run 39 and commit 6f3af56. Its key and figure are
unchanged.

What was not run
----------------

``make signoff`` from a clean checkout did not run on this layout. The two
sign-off runs went one after the other by hand, since ``flow/signoff.sh``
starts them side by side. CI from a fresh clone of commit 3dc3ac2, with an
empty HOME, passed its 14 steps in 2,659 s, and its final DEF was byte for
byte run 39's.
