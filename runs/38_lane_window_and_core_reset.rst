Lane window, register access across a core reset, and run 38
=============================================================

Two faults of the RTL frozen at 7704807 were mended, the RTL was frozen again
at 4651929, and the block was laid out again from synthesis as run 38, with
its late kit update ECO made again on the new database. The builds and both
sign-off runs were made in the project's checkout, with ``flow/signoff.sh``
started by hand on the views that ``make views-frozen`` built there, not by
``make signoff`` from a clean checkout.

The two faults
--------------

A lane placed a subheader that ended in the last two bytes of an output word
(three for a 3-byte subheader) by a step of its own, with no store read, since
the subheader and the first 32 data bytes would not fit the shifter's window of
two words. Each such subPDU cost the lane a cycle. The testbench's new
``lane_rate`` test times one lane from its first to its last output word:

=================================================== ========= ===========
Case                                                2d66cfe   4651929
=================================================== ========= ===========
A: 224 PDUs of 62 bytes behind one of 28 bytes,     673       449
449 store words, 449 output words
B: 256 PDUs of 33 bytes, 512 store words,           528       512
280 output words
=================================================== ========= ===========

The test allows the larger of the store and output word counts plus one
cycle. The shifter's window now reaches two bytes into a third word and its
partial word holds up to 34 bytes. Where a step leaves a whole word in the
shifter, the next step that starts a subPDU or the padding first sends that
word alone, which only happens where the subheaders make the output longer
than the store reads.

A core reset cleared the core side of the register port's handshake, but not
the ``clk_reg`` side, so an acknowledge already in the ``clk_reg``
synchronizer completed the access inside the reset, and the core, once out of
reset, served the still-raised request again and loaded the read word while
``clk_reg`` could be sampling it. ``rst_core_n`` now also has a synchronizer
on ``clk_reg``, which drops the port's request from the reset's assertion
until the core domain runs again and any earlier acknowledge has fallen. The
new ``reg_across_reset`` test sweeps a read of ``SLOT_PERIOD`` and a write over
an 8-cycle core reset at 60 offsets around the acknowledge:

=============================== ============================ =================
Check                           2d66cfe                      4651929
=============================== ============================ =================
``reg_ack`` inside the reset    reads at offsets 16 to 25,   none
                                writes at 16 to 26 (16
                                errors)
one acknowledge per access,     pass                         pass
whole word, written value kept
=============================== ============================ =================

The RTL testbench cannot show a word sampled while it changes. The mend holds
the word from before the acknowledge until the request falls, and ``clk_reg``
takes it only in the cycle in which it sees the acknowledge to a request that
it raised after the last core reset. Both tests run inside two of the twelve
bench runs (``reg_reset,reg_across_reset`` and ``descriptors,lane_rate``),
since the bench allows twelve runs. The other bench figures did not move:
``bench_cycles`` stayed 27,572, the small-PDU rate 1,138 permille and 945 with
ingress beside it.

Run 38
------

The new RTL synthesized to 12,311 um2 of cells, which gives the same core
(204.12 x 408.24 um, 62.23%). The pin placer ordered 335 of the 1,222 pins
differently within their edge ranges, by 3.5 um in the median and 22.0 um at
most, so the floorplan and views checks failed on the committed pin order
file. No pin changed edge or layer, and ``flow/orrisroot_tbm/pin_order.txt``
was written again from the placed design (commit 5722c7b), after which both
checks passed.

The first pass ended with the clock tree over both limits. The routed tree
reached its registers at 351.2 to 419.6 ps at SS, with the prioritization taps
the latest, since the delay buffers that the tree stage had set on its wire
estimate held them back. The trim stage barred every delay buffer whose
removal left the arrivals over its 56 ps skew target, and they already started
68.4 ps apart, so it took none out. It now bars only a removal that spreads the
arrivals beyond the target or beyond the spread at the start of the pass:

========================== ================================ ==================================
Trim step                  First pass                       With the change (552c3f3)
========================== ================================ ==================================
delay buffers taken out    0 of 649                         431, 17 and 12 in three passes
registers reached at SS    351.2 to 419.6 ps                324.8 to 372.6 ps
sizing                     round undone (61.6 ps spread)    63 cells in three rounds
after sizing and routing   351.2 to 419.6 ps                324.8 to 369.1 ps
final setup at SS          +16.7 ps                         -0.9 ps (one end)
========================== ================================ ==================================

With the prioritization registers earlier, the input path from
``grant_data[7]`` into ``u_prioritization/bucket_forward[0]`` missed setup by
0.9 ps, through hold buffers set for the later clock. The fix stage now
repairs setup to 4 ps by sizing and buffering only, ahead of its hold repair.
It sized 4 cells and then met setup, and the final report read +4.1 ps at SS
and hold +7.6 ps at FF, +16.9 at TT and +31.7 at SS, with 0 router violations
and no unrouted net.

The first sign-off run on this layout failed its electrical check on two pins
of the ``test_mode`` net, an ``INVx1`` that drove 76 um of wire towards the
bypass gate of the core reset's synchronizer on ``clk_reg``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 2 pins over; worst rebuffer66518/A 0.3279 ns (at most 0.32), rebuffer28881/Y 0.3221 ns (at most 0.32)

Both modes hold ``test_mode`` constant, so the flow's slew repair never saw the
net. The fix stage now frees ``test_mode`` beside ``scan_en`` for that repair,
as the ECO's repair already did (commit a675d6d). It found the two pins,
resized the driver, and left the final report as it was. That run was stopped
and both sign-off runs started again on the repaired layout.

``make check-clock`` on the final extraction passes at every corner and mode.
The core clock reaches its registers at 324.8 to 369.1 ps with 44.3 ps of skew
at SS. The register clock now reaches its 98 registers at 222.6 to 250.9 ps at
SS, against 76.7 to 80.9 ps on run D, because the core reset's synchronizer on
``clk_reg`` was placed beside the ``rst_core_n`` pin on the south edge and the
register clock's tree is balanced down to it. Both limits hold.

The ECO
-------

``make eco``, started by ``flow/signoff.sh`` on run 38's final database,
swapped the banned cells and repaired on the updated kit, which left setup at
+0.5 ps at SS. Its trim took out 15, 2 and 2 delay buffers in three passes,
and its sizing round was undone, since it made the latest register later. The
tree reaches the registers at 331.6 to 376.4 ps with 44.8 ps of skew at SS,
266.6 to 302.6 ps at TT and 232.6 to 265.4 ps at FF. The repair round behind
the trim left the final report at setup +0.9 ps at SS and hold +10.6 ps at FF,
+17.7 at TT and +32.5 at SS, so ``make eco`` ran no second round. The ECO
changed 7,661 instances (3,725 added, 1,228 removed, 2,708 resized) and moved
17, and left no banned one.

Own checks
----------

Each ran in the checkout on run 38 and on its ECO, through
``flow/signoff.sh`` beside the sign-off runs, and passed: the floorplan and
scan check, the four-state check, the model cases, the kit check, the views of
both designs, the clock check at every corner and mode, the scan shift
simulation (24 chains of 849 to 850 flops) and the equivalence proofs of both
final netlists. The floorplan and views checks first failed on the old pin
order file and passed once it was written again. The ECO's proof was stopped
for memory beside the two sign-off runs and passed when run again alone.

Sign-off
--------

``signoff run signoff/orrisroot_tbm.toml -j 6 --record`` on run 38, started in the
project's checkout at commit a675d6d, took 1 hour 30 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 13 (all): rtl/tbm_sram_64x256.sv:11: u_segment_store.write_pending[13] stuck at 1 at pin we_in of u_segment_store.g_bank[13].u_bank.u_macro
           note: survivor 16 (all): rtl/tbm_sync.sv:15: u_register_port.u_sync_acknowledge.rst_n stuck at 1 ...
           note: survivor 107 (control): rtl/tbm_packer_lane.sv:842: g_lane[1].u_packer_lane.acct_valid_q stuck at 1 ...
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   OPEN  goals        3 of 4 items passed
           fail bench_grant_latency_cycles: 32 (at most 16) [open: ...]
   PASS  faults       1 of 1 items passed
   SIGNOFF OPEN orrisroot_tbm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

================================ ======================== ========================
Figure                           Run D (runs/37)          Run 38
================================ ======================== ========================
setup at SS, functional          +11.4 ps                 +4.1 ps
hold at FF / TT / SS             +10.0 / +17.0 / +32.1 ps +7.2 / +16.9 / +31.8 ps
port-register skew               21.3 ps                  20.0 ps
sign-off's own clock skew        50.6 ps                  59.0 ps
power, workload at TT            166.2 mW                 165.5 mW
IR drop, VDD / VSS               2.41% / 1.89%            2.42% / 1.91%
cell area                        17,203.6 um2             17,449.4 um2
coverage, lines / branches       99.4% / 98.2%            99.2% / 97.8%
mutants, all / control           29 of 30, 19 of 20       28 of 30, 19 of 20
================================ ======================== ========================

``runs/signoff.csv`` holds the run's 18 figures. The goal's miss is the grant
latency that ``signoff/pending`` lists, and every other check passes. The
mutation check drew a new survivor, store bank 13's write enable held at 1 at
its SRAM pin, which a single read of a word does not see.

``signoff run signoff/orrisroot_tbm_eco.toml -D results=build/orrisroot_tbm_eco
-j 6 --record`` on the ECO took 1 hour 40 minutes. ``flow/signoff.sh`` had
started it beside the frozen run, and the kernel stopped it for memory twice,
once with the own checks beside it and once started by hand at 4 threads
beside the frozen run's last checks, so it ran again alone once the frozen run had
ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        3 of 4 items passed
           fail bench_grant_latency_cycles: 32 (at most 16) [open: ...]
   PASS  faults       1 of 1 items passed
   SIGNOFF OPEN orrisroot_tbm_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

Setup at SS is +0.4 ps, hold +10.5 ps at FF, +17.7 at TT and +32.5 at SS,
port-register skew 19.4 ps, IR drop 2.43% on VDD and 1.91% on VSS, power
165.9 mW in the workload run at TT. The frozen check finds no change of ports,
pins, pin order, outline or placement beyond the listed ones, and sign-off
counts 7,661 instances changed, as the ECO does. ``runs/signoff.csv`` holds
the run's 19 figures. Sign-off's own clock skew figure, over every clock pin
with the SRAMs and gates, reads 60.1 ps on the ECO and 59.0 ps on run 38; no
check judges it, and the registers' skew is 44.8 and 44.3 ps.

What was not run
----------------

``make signoff`` from a clean checkout and CI from a fresh clone did not run
on this layout. The ``pair_rounds`` test, which catches the new mutant
survivor on a hand-made copy of the fault, came after both sign-off runs; it
passes in ``signoff run --only design,bench``, and no sign-off mutation check
has counted it yet.
