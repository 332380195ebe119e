Refusal flags for the grant latency
===================================

The workload run's refused-PDU grants took 32 cycles from grant to first word
against the 16-cycle limit (commit e882d43), because each PDU refused ahead of
the first word cost a loop step and the PDU behind it a second. Commit 2733b2f
gives each lane a registered flag per ring for a head that the loop is sure to
refuse, and the pick passes a flagged ring over. This record gives the bench
figures, the synthesis counts of the flag designs that were tried, and the
depth of the new paths in the synthesized netlist. No placement or routing was
run on the change.

Commits 2733b2f and 6477b54 stand on a work branch and are not in the frozen
RTL of commit 7704807, which the layout runs use. They leave the latency over
its limit (18 cycles on the near-refusal grant), grow the core by one 1.08 um
step against the committed pin order, and add paths whose timing no layout
has measured. Main carries the bench of commit e882d43 alone: its workload
run stages the refused-PDU grants, its own latency check covers the grants
timed ahead of them, so that its 16 items pass, and sign-off's goal
``bench_grant_latency_cycles`` judges the whole figure, 32 cycles, which
``signoff/pending`` lists.

Bench
-----

The figures come from ``signoff run --only design,bench,goals``. The probe is a
simulator run outside the bench that times 6,819 grants with refused PDUs: a
sweep of 0 to 2 small PDUs and one TM PDU of 8 to 44 bytes on every channel
under grants of 20 to 48 bytes, 600 random mixes with CEs, and 3,000 random
mixes of small and refused PDUs under grants of 24 to 48 bytes.

========================================== =========== ===========
Figure                                     7704807     2733b2f
========================================== =========== ===========
refused-PDU grants, both lanes (cycles)    32          16
near-refusal grant, lane 0 (cycles)        20          18
probe grants over 16 cycles                2,464       12
probe's worst grant (cycles)               30          18
bench items passing                        15 of 16    16 of 16
========================================== =========== ===========

The near-refusal grant is staged by commit 6477b54, whose workload run checks
the limit on every timed grant. With that bench on 7704807 the workload run
fails its own latency check on the refused-PDU grants, which is the one item
missing there. On commit 6477b54, ``signoff run --only coverage`` passes with
99.4% of lines and 98.2% of branches, and ``--only mutants`` passes with 27 of
30 and 19 of 20 caught and four survivors, none of them in the flag logic:

.. code-block:: text

   survivor 8 (all): rtl/tbm_status.sv:93: bit 1 of the value after 'if (pick[s]) begin' stuck at 1
   survivor 14 (all): rtl/tbm_reset_sync.sv:14: u_rst_core.stage1 stuck at 1
   survivor 16 (all): rtl/tbm_sync.sv:15: u_register_port.u_sync_acknowledge.rst_n stuck at 1
   survivor 107 (control): rtl/tbm_packer_lane.sv:920: acct_valid_q stuck at 1, in the logic of served_bytes_q

Synthesis
---------

Each design was synthesized with ``make synth`` on 3 threads. The cell counts
include the SRAMs, and the area is cell and macro area.

================================================ ======= ============ ===========
Design                                           Cells   Area (um2)   Probe > 16
================================================ ======= ============ ===========
7704807, no flags                                96,885  50,872.1     2,464
exact 19-bit bounds, first pick from the plan    103,462 51,467.1     not run
exact 16-bit bounds, first pick from the plan    99,113  51,034.5     5
compares alone, no sums                          98,092  50,997.2     350
compares and 8-bit sums for both flags           101,383 51,265.7     9
compares, 8-bit sums behind a popped head only   99,644  51,125.9     12
================================================ ======= ============ ===========

The designs with exact bounds took the grant from the plan for the block's
first pick. Their worst path ran from the plan register through the plan's
multiplexer and three chained subtractions into a flag, 1,028 ps against
854.6 ps required before repair, on the plan's path. The last design was kept.
Its cells grow by 2,759 and its cell area by 253.8 um2 (2.1%) over 7704807.
The floorplan derives the core from the netlist, so this area would widen the
core by one 1.08 um step, to 205.20 x 410.40 um (61.83% utilization) and a die
of 85,996 um2.

Paths
-----

The synthesized netlists were timed with ``sta`` at SS with ideal clocks, no
wires and no repair, so only the differences mean something.

================================================ ============ ============
Path, arrival at the endpoint (ps)               7704807      2733b2f
================================================ ============ ============
pick to a descriptor bank's address              680.1        700.3
descriptor bank read data to a register          316.6        757.0
pick to its passed-channel register              577.6        644.3
worst path into a refusal flag                   none         785.3
================================================ ============ ============

The required time is 854.6 ps at a flag and 827.2 ps at a bank's address. The
worst flag path runs from ``ce_pending_q`` through the bound's multiplexer and
the 8-bit sum behind a popped head. The new path from the descriptor banks'
read data adds 14 cells after the SRAM's 240 ps, and its wire from the lane
strip's descriptor banks to the lane is not in these figures.
