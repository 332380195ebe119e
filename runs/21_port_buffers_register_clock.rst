Output port buffers, a delayed register clock and a finer mesh
==============================================================

The full sign-off of ``20_full_signoff`` left misses that the layout might
take without RTL changes. The electrical check found 315 encoder outputs that
met logic with no buffer, because the placement leaves timed ports
unbuffered. Hold in shift mode failed by up to 259 ps on the crossings from
``clk_reg`` to ``clk_core`` in the register port, because shift mode runs both
clocks from one tester edge while the register clock reached its registers
about 250 ps before the core clock. IR drop read 3.56% on VDD. The flow also
counted late port delays up to 30% longer than sign-off does, as for the
longer period of a missed clock (``tools/log_excerpts.rst``).

None of the three runs below landed. The flow stays that of commit e724da4.

Changes tried
-------------

* Run A: the layout tool's aim at sign-off kept port delays as given, and each
  switching output port got a ``BUFx4_ASAP7_75t_L`` of its own after scan
  stitching, kept through repair (736 ports). Setup at placement fell from
  +2.9 to -32.1 ps, and behind the clock tree from -202.0 to -312.5 ps with
  twice the TNS, on the same grant_valid paths into the configuration SRAMs,
  now with hold buffers on their setup side. The longer port delays had
  worked as a margin on the port paths, so the aim was dropped and the run
  was stopped after the clock tree.
* Run B: the port buffers, and delay buffers ahead of the register clock's
  root until its registers meet the core registers' mean arrival, in up to
  four passes on the placement's estimate (commit 3571f0d).
* Run C: run B with the M8 and M9 supply straps at 21.6 um in place of
  43.2 um, and a routing step that routes the nets of a violation again from
  new guides (commit ba93990). The router left one M2 short between two nets
  after its last pass, and one such round cleared it.

Run B's clock tree stage logged:

.. code-block:: text

   flow: added 636 delay buffers, registers' mean arrival 420.9 ps
   flow: register clock reached at 156.6 ps over 96 registers, 11 delay buffers to add
   flow: register clock reached at 362.8 ps over 96 registers, 2 delay buffers to add
   flow: register clock reached at 399.9 ps over 96 registers, 1 delay buffers to add
   flow: register clock reached at 418.4 ps over 96 registers, 0 delay buffers to add

Figures
-------

Slack in ps at SS from the flow's own reports, then ``make check-clock`` on
the final extraction, then the sign-off (``--only slack,electrical,clocks``
for run B, with ``power`` and ``ir`` for run C).

============================= ====================== ================= ================= =================
Figure                        e724da4 (landed)       Run A             Run B             Run C
============================= ====================== ================= ================= =================
placement WNS / TNS           +2.9 / 0               -32.1 / -137      -25.0 / -133      -11.1 / -43
clock tree WNS / TNS          -202.0 / -77,829       -312.5 / -156,950 -225.5 / -78,400  -157.9 / -86,594
global route WNS / TNS        -235.9 / -206,856      not run           -262.0 / -146,328 -195.6 / -196,735
final WNS / TNS               -224.7 / -202,798      not run           -236.1 / -122,902 -227.4 / -225,271
final hold                    -41.9                  not run           -40.1             -50.5
routed cells                  140,147                not run           140,789           139,819
clk_core insertion, skew      411.1 to 512.6, 101.5  not run           411.0 to 505.7,   413.0 to 524.3,
                                                                       94.8              111.3
clk_reg insertion             161.6 to 178.8         not run           404.6 to 421.0    403.7 to 420.1
sign-off setup func SS        -69.1                  not run           -125.1            not finished
sign-off hold func FF         -25.6                  not run           -6.0              not finished
sign-off hold shift SS        -258.8                 not run           -77.0             not finished
ports with no buffer          315 outputs            not run           32 grant_data     not finished
                                                                       inputs
port-register skew at SS      47.0 of 45.2 allowed   not run           35.0, passes      not finished
workload on final netlist     passes                 not run           not run           fails
============================= ====================== ================= ================= =================

Run B moved hold and the port buffers the right way, but setup at SS fell by
56 ps on grant_valid into the configuration forward registers, and shift hold
still missed on the same crossings and on scan inputs. The register clock
reached the core registers' mean, but the core registers of the register port
take their clock about 50 to 75 ps later than that mean.

Run C's final netlist failed the sign-off's workload run, from which power
and IR drop take their activity:

.. code-block:: text

   ERROR at cycle 5366: register access to 0x0002 never acknowledged
   ERROR at cycle 5381: register read of 0x0002 not acknowledged
   ERROR at cycle 5381: bucket clear never finished

The same bench passes on every netlist of commit e724da4. The register clock's
delay chain and the port buffers are the netlist changes of runs B and C, and
the equivalence of run C's placed netlist (with the port buffers) to the RTL
passed in ``make ci``. The final netlist was not proved and the failure was not
traced, so the three changes were taken back (commit ac79f64), and no IR drop
figure exists for the finer mesh.

Not run: the sign-off's gatesim, equiv and rtl checks on runs B and C, and
the workload on run B's final netlist.

The failure was traced later, in ``22_port_names_and_shift_hold``: the port
buffers left each port's name on the logic's net, which a netlist joins to
the port, so the figures of runs B and C were timed on looped nets.
