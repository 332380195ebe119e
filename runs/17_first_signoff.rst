First full sign-off
===================

This is the first pass of the whole flow to GDS with the frozen RTL (commit
8fd54c3), and the first run of the whole sign-off command on it. The flow ran
by ``make final`` on eight threads, with the trunk-and-spine tree of
``13_clock_trunk_and_spines`` as first built, the 0.144 um gap between stacked
SRAMs and the scan order by clock leaf. The clock tree's cells and nets were
given names of their own before this run (commit ff70a72), because the
sign-off's netlist reader had stopped on 232 cells that shared a name with
their net. ``make gds`` merged the GDS, and the sign-off ran as

.. code-block:: text

   signoff run signoff/orrisroot_tbm.toml -D results=build/run2 -j 2

Stage figures at SS:

.. code-block:: text

   placement      tns max 0.00         wns max 0.00     worst slack max 2.92   worst slack min -14.44
   clock tree     tns max -176936.90   wns max -261.18  worst slack min -4.29
   global route   tns max -134726.08   wns max -304.80  worst slack min 0.06
   final          tns max -92201.70    wns max -263.28  worst slack min -50.61
   flow: router violations 0, unrouted nets 0

The placement meets setup, and the floorplan check, the scan shift
simulation, the early sign-off run and the equivalence check pass on it
(``14_whole_rtl_placed`` for the same checks on the RTL before the ring decode
fix). Behind the tree setup fails by up to 261 ps, and hold repair added 19,013
buffers over the clock tree and global route stages, so that the routed design
has 149,326 cells. The worst routed paths are the encoder ports behind the
output buffer's bypass select (-263 ps), the descriptor SRAM address from the
lane's pop (-240 ps) and, for hold, the store's write data into the SRAMs
(-50.6 ps), which the tree clocks late. Design review rows S5 to S7 name the
first two.

``make check-clock`` on the final database and extraction read 438.0 to
510.7 ps of insertion and 72.7 ps of skew at SS, over both limits, and the
scan shift simulation passed on the final netlist with the reordered chain
list.

Sign-off
--------

The sign-off had reported these checks when this record was written; the
others (gatesim, mutants, macros, routing, drc, clocks, sdc, constrained,
exceptions, levels, goals, faults) had not reported yet, so no verdict is
given here:

.. code-block:: text

   N/A frozen the configuration freezes nothing
   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 2 of 2 items passed,
   PASS size 2 of 2 items passed,
   PASS design 14 of 14 items passed,
   FAIL structure 3 of 6 items passed,
   N/A antenna the kit has no antenna
   PASS equiv 6 of 6 items passed,
   PASS placement 4 of 4 items passed,
   PASS crossings 8 of 8 items passed,
   PASS grid 7 of 7 items passed,
   PASS lvs 7 of 7 items passed,
   PASS rtl 7 of 7 items passed,
   ERROR power 0 of 1 items passed,
   ERROR ir 0 of 1 items passed,
   PASS bench 15 of 15 items passed,
   PASS coverage 3 of 3 items passed,
   FAIL electrical 10 of 13 items passed,
   PASS parasitics 3 of 3 items passed,
   FAIL slack 34 of 42 items passed,
   PASS corners 11 of 11 items passed,

The slack check on the extraction, one corner at a time, is far closer to
meeting than the flow's own report: setup misses at func SS by 39.3 ps on 18
endpoints (the descriptor SRAM address from the lane's ``ue_q``) and by 26.8 ps
on 6 encoder ports behind the bypass select, and hold misses at SS, TT and FF
by 11 to 34 ps on input ports into prioritization's grant register and in
shift mode by up to 304 ps in the register port. The electrical check names
66 hold buffers over the slew limit at SS and 305 encoder output ports with no
buffer between logic and port.

The structure check named two lockup latches, five reserved status bits that
are driven 0 and three reserved grant bits that are ignored. Each is now
listed under ``[[allow]]`` with its reason (commit f233e76).

The power and IR checks take their activity from the workload run on the
final netlist, and that run failed on a drop record in its first block, as the
mutant check's run on the RTL read by synthesis had (``16_mutant_reader_
mismatch``). The rtl and equiv checks prove this netlist equal to the RTL, and
the same bench passes on the RTL, so the failure lies in the simulator's build
of the netlist: a term made of port bits alone and shared by several
registers is computed at start-up only when the bench drives the ports from a
class. The items stay open with a ``tool:`` reason in ``signoff/pending``.
Driving the stream ports from a module-level process in the bench would avoid
it, and was not done.
