Bench failing on the RTL as the mutant check reads it
=====================================================

Once every run of the bench passed on the RTL (commit f06aca5), the mutant
check was added to CI and run on main. It stopped before drawing a mutant:

.. code-block:: text

   error run: with no mutant on, run test=workload of tbm_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL, after: ERROR at cycle 2175: unexpected
   record: kind 3 ue 1 lane 0 channel 4 count 1 bytes 1 split 0 rsv 0

All eleven runs failed the same way there, each on a drop record (kind 3),
while the same bench passed on the RTL read directly. The mutant flow was
rebuilt by hand for each RTL commit since 5815ace. The first that failed was
40f5528, which decodes the ingress ring on entry with sixteen compares on the
stream's user bits, inside the port register's clocked block. Once read and
written out by synthesis, those are sixteen compare nets that share one
5-bit term made of the port bits alone. The simulator build of that netlist
computes the shared term in its start-up code only, so it never followed the
testbench, which drives the stream from a class through a virtual interface.
Every beat then looked up ring 0, and PDUs were dropped.

The decode is now one shift of the same bits (commit 8fd54c3), which leaves no
shared term and gives the same one-hot register. All eleven runs pass on both
readings, with the same figures as before (workload 22,460 cycles).

The mutant check then ran to its tally and caught 24 of 30 over all modules,
under the bar of 26, and 18 of 20 in control logic. The bench gained a ring
layout in the upper half of the store with wrapping rings, nonzero null bytes
outside ``TKEEP`` and idle cycles inside packets on the stream, which caught
four more. The tally is now 27 of 30 and 19 of 20 (commit 8e6bef9). The three
left are the status queue's round-robin order between lanes, which the
interface leaves free, the release cycle of the core reset synchronizer, which
the interface does not state, and the acknowledge synchronizer's reset, which
is cleared within the stated minimum reset in any case.

The fix of the LCP run in the same commit clears the buckets of the UEs that
the refill phase ran over before their configuration was written. From a
nonzero start state that run had failed on a bucket the model did not know.

The hazard stays in the simulator. Another term made of port bits alone and
shared by several registers could bring it back, and the gate-level runs of
the sign-off may meet it too.
