Port buffers that keep the port's net, and shift mode in the flow
=================================================================

Run C of ``21_port_buffers_register_clock`` failed the workload run on its
final netlist, and its three changes were taken back. This record traces that
failure and takes the changes again, with two more: the flow now times shift
mode, and the register clock is delayed to the core registers' mean arrival.

Cause of run C's failure
------------------------

The trial's port buffers moved each output port onto a new net
``output_NAME`` and left the logic on the port's old net, which kept the
port's name. The final DEF of run C shows it for ``enc0_tlast``:

.. code-block:: text

   - enc0_tlast ( remap65623 Y ) ( hold247319 A ) + USE SIGNAL
   - net184574 ( hold247319 Y ) ( output_buffer_enc0_tlast A ) + USE SIGNAL
   - output_enc0_tlast ( PIN enc0_tlast ) ( output_buffer_enc0_tlast Y ) + USE SIGNAL

A Verilog netlist joins a port and a net of one name, so the netlist that the
sign-off's simulator built from this DEF tied each buffer's output back to its
own input: its flattened netlist held 673 assignments of a net to itself
(``assign n_so4 = n_so4;  // output_buffer_enc0_tlast``), and ``reg_ack`` was
one of those nets, hence the register access never acknowledged. The layout
tool's own Verilog writer renamed the logic's net (the DEF's ``reg_ack`` net
became ``net_reg_ack``), so the placed netlist that ``make ci`` proved had no
loop. Renaming the nets in a copy of run C's DEF to the
ports' names only merged the two nets, so that copy was not simulated.

The figures of runs B and C in ``21_port_buffers_register_clock`` were timed
on those looped nets and are not a guide to the port buffers.

Changes
-------

* Port buffers (commit 5db72f5): each switching output gets a ``BUFx4`` held
  by dont_touch (736 ports), and each data input (``grant_*``, ``rlc_*``,
  ``enc*_tready``, ``reg_*``, ``scan_in``) a ``BUFx4`` that repair may size,
  with dont_touch on the input's net (477 ports). The port keeps its net and
  its name; the logic moves to a new net. A first try gave the inputs an
  unsized ``BUFx2`` with dont_touch, which cost ``enc1_tready`` 84 ps into its
  fanout and the placement -75.2 ps; it was stopped after placement.
* The finer mesh and the second routing round of run C (commit 5ae4c7c).
* Shift mode in the flow (commit 4531939): the clock tree and routing stages
  read both modes' constraints as scenes, so that hold repair sees what shift
  times as synchronous paths. Run D repaired at SS and FF in the routing stage,
  run E (the commits) at SS alone; the final stage reports both modes at SS
  and FF.
* The register clock delayed to the core registers' mean arrival (commit
  d74f78a), in run E only.

Run E's clock tree stage logged:

.. code-block:: text

   flow: added 723 delay buffers, registers' mean arrival 423.0 ps
   flow: register clock reached at 163.5 ps over 96 registers, 11 delay buffers to add
   flow: register clock reached at 369.7 ps over 96 registers, 2 delay buffers to add
   flow: register clock reached at 406.8 ps over 96 registers, 1 delay buffers to add
   flow: register clock reached at 425.3 ps over 96 registers, 0 delay buffers to add

Figures
-------

Slack in ps from the flow's own reports (setup at SS; hold over the stage's
scenes), then ``make check-clock`` on the final extraction, then the sign-off
(``signoff run --only slack,electrical,clocks,power,ir`` on run E's build).

============================= ====================== ====================== ======================
Figure                        e724da4 (before)       Run D                  Run E (the commits)
============================= ====================== ====================== ======================
placement WNS / TNS           +2.9 / 0               -30.6 / -237           -30.6 / -237
clock tree WNS / TNS          -202.0 / -77,829       -192.6 / -99,686       -206.8 / -101,224
global route WNS / TNS        -235.9 / -206,856      -246.7 / -333,004      -132.2 / -78,623
final WNS / TNS               -224.7 / -202,798      -265.9 / -414,667      -143.4 / -84,557
final hold, func SS           -41.9                  -55.2                  -37.5
final hold, shift SS          not timed              -65.2                  -25.1
final hold, func FF           not timed              -70.8                  -70.3
final hold, shift FF          not timed              -92.9                  -58.7
hold buffers                  10,989                 13,637                 11,018
routed cells                  140,147                142,594                142,626
clk_core insertion, skew, SS  411.1 to 512.6, 101.5  not measured           420.4 to 498.1, 77.6
clk_core at TT, FF            both miss at TT,       not measured           pass
                              skew misses at FF
clk_reg insertion, SS         161.6 to 178.8         not measured           411.3 to 421.5
============================= ====================== ====================== ======================

In run D the routing stage's hold repair at FF found 8,267 ends, inserted
8,575 buffers, and left 1,685 ends that missed hold because mending them took
setup slack. The worst setup paths then ran from ``request_addr`` into
``access_addr``, -92.5 ps against their functional bound of one core period:
without the delayed register clock, hold repair had padded the register
port's crossings for shift mode at FF, and the padding is about twice as slow
at SS. Run E kept the fast corner out of repair and delayed the register
clock, which took those crossings out of the worst paths and gave the best
routed setup of the flow so far. Hold at FF is not repaired by the flow.

Sign-off of run E
-----------------

``signoff run signoff/orrisroot_tbm.toml --only slack,electrical,clocks,power,ir
-D results=BUILD`` on run E's build, which a fresh clone of commit 4e97a0e
rebuilt byte for byte in ``make ci`` (11 passed, 1 open, 0 failed):

.. code-block:: text

   PASS  power        4 of 4 items passed
   OPEN  electrical   10 of 13 items passed
   OPEN  slack        36 of 42 items passed
   OPEN  clocks       15 of 16 items passed
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row orrisroot_tbm:ir:*: remove the row
   figures: power_mw=158.53 period_ns=0.90422 setup_slack_ns=-0.056272 hold_slack_ns=-0.056451

The ir check failed only on its pending row, which the run no longer needed;
the row is gone. The run was started with ``--record``, but the full run of
``20_full_signoff`` ended later and wrote ``runs/signoff.csv`` over its
figures, so the record holds the flow of commit e724da4.

=============================== ========================= =========================
Figure                          e724da4 (full sign-off)   run E
=============================== ========================= =========================
setup func SS                   -69.1 ps, 76 endpoints    -56.3 ps, 116 endpoints
hold func TT                    +1.0 ps                   -5.8 ps, 3 endpoints
hold func FF                    -25.6 ps, 77 endpoints    -23.9 ps, 201 endpoints
hold shift SS, TT, FF           -258.8, -209.7, -189.5 ps -11.2, -36.3, -56.5 ps
ports with no buffer            315 encoder outputs       rst_reg_n
slew over 0.32 ns at SS         none                      3 hold buffers, 0.441 ns
port-register skew at SS        47.0 of 45.2 ps           45.7 of 45.2 ps
static IR drop VDD, VSS         3.56%, 2.88%              2.27%, 1.77%
power in the workload run       156.97 mW                 158.53 mW
workload on the final netlist   passes                    passes (power check)
=============================== ========================= =========================

The worst setup path is still grant_valid into a configuration SRAM's address.
Shift hold now misses on request_addr into access_addr, which hold repair at
SS padded and which are fastest at FF. Hold at FF in functional mode is still
the store's write data into the segment store SRAMs, which the flow does not
repair at FF. The three slow hold buffers and the unbuffered reset input are
new. IR drop now meets its limit on both rails with the M8 and M9 straps at
21.6 um.

Not run on run E: the sign-off's gatesim, equiv, rtl, drc, lvs, routing and the
other layout checks, and the full run; ``make ci`` proved the placed netlist
and ran the scan shift simulation and the floorplan check on it.
