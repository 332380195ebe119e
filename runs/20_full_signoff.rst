Full sign-off of the routed design
==================================

The flow of commit e724da4 was rebuilt from a clean build folder by ``make gds``
on eight threads. It gave the routed design of ``18_branch_tree_routed`` again,
figure for figure (final WNS -224.66 ps, TNS -202,797.53 ps, worst hold
-41.90 ps at SS, 140,147 cells), so the flow repeats exactly at a fixed thread
count. The whole sign-off then ran on it with the bench of commit a71e652
(``19_gate_level_bench``):

.. code-block:: text

   signoff run signoff/orrisroot_tbm.toml -j 2 --out build/signoff/full

Verdict
-------

The run took 4 h 26 min. Each check, judged against the pending file of the
run's start (commit a71e652):

.. code-block:: text

   N/A frozen the configuration freezes nothing
   PASS lock 2 of 2 items passed, 0 s
   N/A rebuilt no [[rebuilt]] view is listed
   PASS size 2 of 2 items passed, 69 s
   FAIL structure 7 of 8 items passed, 110 s
   PASS design 14 of 14 items passed, 125 s
   N/A antenna the kit has no antenna rules
   PASS equiv 6 of 6 items passed, 791 s
   PASS crossings 8 of 8 items passed, 1038 s
   PASS placement 4 of 4 items passed, 1094 s
   PASS rtl 7 of 7 items passed, 1425 s
   PASS lvs 7 of 7 items passed, 2184 s
   PASS bench 15 of 15 items passed, 2310 s
   PASS grid 7 of 7 items passed, 2739 s
   PASS power 4 of 4 items passed, 2955 s
   PASS coverage 3 of 3 items passed, 3603 s
   OPEN ir 1 of 2 items passed, 4211 s
   OPEN electrical 12 of 13 items passed, 4846 s
   PASS parasitics 3 of 3 items passed, 4851 s
   OPEN slack 37 of 42 items passed, 4858 s
   PASS corners 11 of 11 items passed, 4863 s
   PASS macros 15 of 15 items passed, 5157 s
   PASS gatesim 22 of 22 items passed, 8707 s
   PASS exceptions 3 of 3 items passed, 10322 s
   FAIL clocks 15 of 16 items passed, 10323 s
   PASS constrained 19 of 19 items passed, 10323 s
   PASS sdc 21 of 21 items passed, 10325 s
   PASS routing 6 of 6 items passed, 13253 s
   PASS drc 3 of 3 items passed, 15547 s
   PASS mutants 2 of 2 items passed, 15938 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 3 of 3 items passed, 0 s
   PASS faults 1 of 1 items passed, 130 s
   ERROR record 0 of 1 items passed, 0 s

   SIGNOFF FAIL orrisroot_tbm (not signed off): 24 passed; failed: structure, clocks, record; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels

structure failed only because its pending row had nothing left to excuse,
and the row was removed. clocks failed on one port register's skew, which now
has a row of its own. record failed because this run was made without
``--record``, so ``runs/signoff.csv`` holds no figures to compare with. The
report's figures include 94,257 synthesized cells and 156.97 mW of power at
the workload. The mutant check caught enough, with two survivors named
(``rtl/tbm_status.sv`` line 93, the round-robin order, and the core reset
synchronizer's first stage stuck at 1). The DRC deck ran on 173 of the die's
861 windows.

Findings
--------

The gate-level runs pass on both netlists from all ones and three random
starts, and with them the power check, which takes its activity from the
workload run on the final netlist, and reports 156.97 mW. The
``tool:`` rows that had blamed the simulator for these failures are gone.
The cause was in the bench (``19_gate_level_bench``).

Static IR drop now has an activity and reads 3.56% on VDD and 2.88% on VSS,
against 3% for each rail:

.. code-block:: text

   VDD  Worstcase IR drop: 2.49e-02 V   Percentage drop : 3.56 %   Average IR drop : 1.32e-02 V
   VSS  Worstcase IR drop: 2.02e-02 V   Percentage drop : 2.88 %

The worst VDD points are the segment store SRAMs beside the M9 strap at
x = 51 um (0.6751 V), and the worst standard cell reads 3.20%. Since the
average drop is already 1.9% and the worst points lie close to a supply pin,
most of the drop is in the M7 to M9 levels, where the M8 and M9 straps stood
43.2 um apart. Run C of ``21_port_buffers_register_clock`` tried half that
pitch, but its drop could not be measured.

Timing at SS, TT and FF in both modes, from the sign-off's own reports:

============ =========== ============ ====================================================
Mode, corner Worst setup Worst hold   Worst endpoints
============ =========== ============ ====================================================
func SS      -69.1 ps    +17.4 ps     grant_valid into a configuration SRAM's address
func TT      met         +1.0 ps
func FF      met         -25.6 ps     store write data into a segment store SRAM
shift SS     met         -258.8 ps    ``request_level`` into ``u_sync_request/stage1``,
                                      ``request_addr`` into ``access_addr``
shift TT     met         -209.7 ps    the same crossings
shift FF     met         -189.5 ps    the same crossings
============ =========== ============ ====================================================

Shift mode runs both clocks from one tester edge and times the register
port's crossings as synchronous paths. The register clock's own small tree
reached its registers at 162 to 179 ps, and the core clock's registers there
at about 420 to 470 ps, which is the hold miss. Run B of
``21_port_buffers_register_clock`` delayed the register clock to the core
registers' mean, which left -77 ps.

The electrical check failed one item: 315 encoder outputs met logic with no
buffer, because the placement left timed ports unbuffered. The clock check
failed one item: port-register skew at SS, where ``u_ingress/ready_q`` took
its clock at 468.5 ps against a mean of 421.5 ps (47.0 ps, limit 45.2 ps,
one of 3,829 port registers).

The structure check now passes its items, and its pending row, under which
nothing failed, was removed.

The run repeated with the figure record
---------------------------------------

The same build of the flow of commit e724da4 was judged again, with the bench
of commit a71e652 and the pending file of commit f78271b less its record row:

.. code-block:: text

   signoff run signoff/orrisroot_tbm.toml -j 2 --record --out build/signoff/full

It took 4 h 44 min, partly beside the layout runs of
``22_port_names_and_shift_hold``, and ended:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=94257 ... power_mw=156.97 period_ns=0.90422 setup_slack_ns=-0.069068 hold_slack_ns=-0.25882 ...
   SIGNOFF OPEN orrisroot_tbm (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Every failing item was on the pending list, and the structure check passed.
The slack, electrical, clocks and IR figures equal those above. ``runs/signoff.csv``
is the file that this run wrote, committed unchanged.
