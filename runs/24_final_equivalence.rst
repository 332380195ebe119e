Equivalence of the final netlist
================================

The proof of the final netlist against the RTL had ended with no answer since
the branch tree (``18_branch_tree_routed``), while the placed netlist of the
same build passed. The tree copies each synthesized clock gate into every
region that its registers reach (1,026 copies of 62 gates) and puts an
always-enabled gate before the other registers (336 gates) and the SRAMs (26),
their enables tied high. The final netlist has 1,388 clock gates where the
placed one has 62. This record takes the final netlist of run E in
``22_port_names_and_shift_hold`` (flow of commit 4531939) and its placed
netlist. Every run below was pinned to two threads.

Tries with the equivalence checker
----------------------------------

The earlier attempts in ``signoff/pending`` left the registers free. These
tries pair them one to one, with the checker's keys for copied clock gates and
for library clock gates read as enables. Each had a wall budget of 1,800 s.

========================================== ======== ====== ==========================================
Job                                        Netlist  Time   Outcome
========================================== ======== ====== ==========================================
paired, copied gates, x of the RTL free    final    0 s    refused: x as any value needs free registers
paired, copied gates                       final    83 s   no answer, 41,553 registers without partner
paired, gates as enables                   final    266 s  no answer, 41,201 registers without partner
paired, both keys                          final    239 s  no answer, 41,125 registers without partner
paired, copied gates                       placed   121 s  no answer, 39,813 registers without partner
paired, both keys, placed against final    final    116 s  no answer, all 1,450 clock gates unpaired
========================================== ======== ====== ==========================================

A paired job cannot pair the RTL's registers with those of either netlist.
The reference gives them the names of its own cells, and the placed netlist,
which passes with free registers, fails the same way. Paired against the
placed netlist, where every register has its partner by name, the final
netlist is left with its clock gates. Small hand-written netlists showed why:

* With gates read as enables, copies and always-enabled gates both pass, until
  one gate drives the clock pin of an SRAM. Then no gate of the design is read
  as an enable, and every gate is a register without partner. The tree puts an
  always-enabled gate before each SRAM.
* With copied gates alone, copies pair with their gate, but an always-enabled
  gate has no gate to be a copy of.

The x that the RTL gives for a few reads past the end of an array
(``tools/README.rst``) is let off only with free registers, so a paired
comparison against the RTL would also have had to prove those reads.

Tries with open tools
---------------------

Yosys and ABC stand in for the checker, as ``tools/README.rst`` describes.
Sequential proofs with ``dsec`` did not answer. With the clocks lowered to
edges on a global step, the RTL against the final netlist ran 35 minutes
without an answer, and the placed against the final netlist stopped after
latch correspondence had merged 2,925 of 77,463 registers. With the tick
model below, the same proof merged 218 of 39,806. ABC's random simulation
finds most nodes constant (480,211 of 700,380 before the induction, for the
placed netlist against itself), so the induction refutes its classes a few at
a time. None of these runs answered before it was stopped, after 5 to 35
minutes.

The placed and the final netlist hold the same 20,341 registers under the same
names, so a combinational comparison with the registers paired by name proves
them equal. Each step is read as a tick of either clock, and a clock gate as
the enable of its registers. ABC's ``cec`` proved that in 59 s:

.. code-block:: text

   equivalence: placed: 6244 inputs, 20341 registers, 6718 outputs, 366799 and gates
   equivalence: netlist: 6244 inputs, 20341 registers, 6718 outputs, 370054 and gates
   Networks are equivalent.  Time =    58.72 sec
   equivalence: PASS, the netlist is equivalent to the RTL through the placed netlist

The final netlist is now proved in two links. The checker proves the placed
netlist equal to the RTL, as in CI, and Yosys and ABC prove the final netlist
equal to the placed one. ``make equivalence`` takes this route for the netlists
after the clock tree, so the final step of ``make ci`` uses it.

A copy of the final netlist with the buffer of ``enc0_tlast`` turned into an
inverter (``INVx4_ASAP7_75t_L``) failed the second link with exit 1, 9 s
after the lowering:

.. code-block:: text

   Networks are NOT EQUIVALENT after structural hashing.  INPUT: clk_core = 1'h0, ...
   equivalence: FAIL, the netlist differs from the placed netlist (exit 1, ...)

A second copy, with the ``D`` and ``SI`` nets of
``u_register_port/access_addr[10]`` swapped and lowered and compared by hand
with the same steps, failed the comparison on that register's next state, so the registers are compared by name and not only the
ports.

Figures
-------

=========================== ======================== ========== ==========
Final netlist proof         Before (make ci, run E)  First run  Second run
=========================== ======================== ========== ==========
outcome                     no answer                pass       pass
time at the step            903 s                    351 s      449 s
placed netlist link         not a part               62 s       79 s
lowering both netlists      not a part               225 s      304 s
comparison                  not a part               61 s       64 s
=========================== ======================== ========== ==========

The 903 s ran in ``make ci`` with the default of four threads. Both runs here
had two threads, and the second, with the scripts as committed, shared the
machine with a load of about 18 on 15 cores.

Not checked
-----------

The second link reads the clock gates as enables and each step as a tick, so
glitches, the tree's timing and the clock-domain crossings are not checked,
as in the first link. ``scan_en`` and ``test_mode`` are held at 0 in both
links. The SRAMs are compared at their pins. ``make ci`` has not run with this
step yet, and the proof has run on this one build only.
