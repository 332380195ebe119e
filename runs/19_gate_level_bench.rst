Bench failing on the netlists
=============================

The sign-off's gate-level check (gatesim) had failed every run of the bench on
both the synthesized and the final netlist since the first full sign-off
(``17_first_signoff``). The same netlists were proved equal to the RTL by the
sign-off's own equiv and rtl checks, so the failures pointed at the simulation
and not at the netlists. The earlier reading of ``16_mutant_reader_mismatch``
(terms made of port bits alone, computed only at start-up) had not been shown
on a small case, so the power and IR rows that named it stayed unproven.

Failures
--------

The sign-off's build of the synthesized netlist of commit e724da4 was run by
hand from a zero start and from a random one:

.. code-block:: text

   start zero:   ERROR at cycle 1679: unexpected record: kind 3 ue 1 lane 0 channel 4 count 1 bytes 1 split 0 rsv 0
   start random: ERROR at cycle 6257: bucket clear never finished
                 ERROR at cycle 7812: unexpected record: kind 3 ue 1 lane 0 channel 4 count 1 bytes 1 split 0 rsv 0

The zero start fails exactly as the Yosys reading of the old ring decode did
in ``16_mutant_reader_mismatch``. The RTL bench, built with random register
and memory start values (``--x-initial unique``, ``+verilator+rand+reset+2``),
passed every run, so no missing reset explains it.

Cause and fix
-------------

The bench's drivers are classes that write the ports through a virtual
interface, at the falling clock edge. In the netlist, logic between a port
and the registers is made of separate cells, and a cell whose inputs are all
port bits is evaluated by the simulator only when it counts a change on them.
It did not count writes made through the virtual interface, so those cells
kept their start-up values. In the RTL, the registers read the ports in their
own clocked blocks, which is why the RTL runs passed.

The top-level bench module now copies each input of the design from the
interface in a process of its own (``initial forever``, with an event control
on the interface signal), and the design reads the copies. Outputs still go
straight to the interface. The copies change in the same time step as the
interface, so the drivers' timing is unchanged.

Results
-------

The sign-off's build command for the synthesized netlist, pointed at the new
bench, was run by hand for all eleven runs from all ones and three random
starts (the gatesim starts), and the RTL bench from zeros and a random start.

======================================== ================ =================
Runs                                     Before           After
======================================== ================ =================
Synthesized netlist, 11 runs x 4 starts  all failed       44 of 44 pass
RTL, 11 runs x 2 starts                  22 of 22 pass    22 of 22 pass
Workload figures on the RTL              22,460 cycles    22,460 cycles
======================================== ================ =================

The final netlist was not simulated by hand. The sign-off's gatesim, power
and IR checks on the routed design are in ``20_full_signoff_branch_tree``.
