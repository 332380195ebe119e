Four descriptor banks, the grant latency and timing as sign-off reads it
========================================================================

The RTL was changed once more before a new freeze: four descriptor banks of
256 entries (1,024 in all, two banks a lane), the plan handed to an idle lane
in the compute cycle, so that eleven unpaired 1-byte PDUs reach the first
word in 16 cycles, the grant slot of the row memories settled a cycle ahead,
the output buffer's cycle worked out for both values of ``tready`` (review
row S6), copies of its bypass select (S7) and reset user bits (S9). The
flow took three changes to its timing at the same time (commits 3c54289,
9e215c4, 399ad8e and daea8df):
the constraints' derates alone and port delays as given, the SRAM views
marked as macros, and hold repair at SS and FF in both modes behind the tree
and at global route. Two runs were made at 8 threads from a clean build folder: run A on commit
7704807, with the first three of those flow changes and the earlier
floorplan of the descriptor banks, and run B on commit aa375ed, with all of
them and the descriptor stacks moved.

Run A: two violations at the descriptor stacks
----------------------------------------------

Run A placed each lane's two descriptor banks centred in the lane's band and
met setup at placement (+4.6 ps). Detailed routing ended with two M4 spacing
violations that eight rounds did not clear:

.. code-block:: text

   Violations left: 2 Metal Spacing on M4.
     1 at ( 126.35 110.02 ) - ( 126.35 110.06 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 126.35 297.79 ) - ( 126.35 297.84 ): pins or wires hemmed in by obstructions or supply wires

Both lie on the line where the descriptor banks abut the east store column,
in each lane's band. There the top of the lower descriptor bank (y 110.016)
and the bottom of the store bank beside it (y 110.064) missed each other by
48 nm, so the two macros' obstructions met corner to corner inside the
0.144 um stack gaps. The floorplan now stacks each lane's descriptor banks
around the store row boundary nearest the band's middle, so that their gap
lines up with the store column's own gap (commit aa375ed). The floorplan
check passes on both placements.

Run B
-----

The outline, from the synthesis of the frozen RTL, is a core of
204.12 x 408.24 um at 62.18% utilization and a die of 206.28 x 412.56 um, or
85,103 um2. The layout tool's reports of run B:

.. code-block:: text

   placement   default     setup worst     -2.7 ps  TNS       -2.7 ps      1 ends failing
   clock tree  slow        setup worst    -32.8 ps  TNS      -52.8 ps      2 ends failing
               fast        hold  worst      3.5 ps  TNS        0.0 ps      0 ends failing
   global      slow        setup worst     13.5 ps  TNS        0.0 ps      0 ends failing
               fast        hold  worst      6.8 ps  TNS        0.0 ps      0 ends failing
   final       slow        setup worst     16.6 ps  TNS        0.0 ps      0 ends failing
               fast        hold  worst      2.5 ps  TNS        0.0 ps      0 ends failing
               shift_fast  hold  worst      2.5 ps  TNS        0.0 ps      0 ends failing

The one miss at placement is the recovery check of ``rst_core_n`` at the core
reset synchronizer's second stage, on ideal clocks. The router left no
violation and no unrouted net, and global routing had no overflow. The final
design holds 4,465 hold buffers (11,018 in run E of
``22_port_names_and_shift_hold``) among 130,604 cells, with SLVT at 18.6%.

``make check-clock`` on the final extraction:

.. code-block:: text

   flow: func SS clk_core: 20266 registers, insertion 407.2 to 436.5 ps, skew 29.4 ps, earliest arrival 347.8 ps, 28 SRAMs lead by 26.7 to 51.2 ps
   flow: func SS clk_reg: 96 registers, insertion 420.7 to 430.0 ps, skew 9.3 ps, earliest arrival 367.0 ps
   flow: func FF clk_core: 20266 registers, insertion 244.4 to 268.7 ps, skew 24.3 ps, earliest arrival 210.1 ps, 28 SRAMs lead by 16.6 to 30.3 ps

Skew meets 60 ps at every corner and mode (77.6 ps at SS in run E), and the
insertion delay at SS is still over 380 ps on both clocks.

The bench, coverage and mutants pass on the frozen RTL (16 of 16 bench items,
four survivors within the bars), and the workload run's latency figure is
16 cycles. The placed netlist is proved equal to the RTL.

==================== ============ ============ ============ ============
Figure               Run E (22)   Run B        Limit        Source
==================== ============ ============ ============ ============
setup at placement   -30.6 ps     -2.7 ps      -45.2 ps     flow
routed setup at SS   -143.4 ps    +16.6 ps     0            flow
routed hold at FF    -70.3 ps     +2.5 ps      0            flow
hold buffers         11,018       4,465        none         final DEF
routed cells         142,626      130,604      about 78,000 final DEF
skew at SS           77.6 ps      29.4 ps      60 ps        check-clock
insertion at SS      498.1 ps     436.5 ps     380 ps       check-clock
grant latency        17, not      16           16 cycles    workload run
                     staged
==================== ============ ============ ============ ============

Flow against sign-off
---------------------

``signoff run --only slack,electrical,clocks,power,ir`` ran on run B's build.
Its worst slacks, read from its setup and hold reports, against the flow's
final report on its own extraction:

============== ============= ============= ============= =============
Mode, corner   Setup, flow   Setup,        Hold, flow    Hold,
                             sign-off                    sign-off
============== ============= ============= ============= =============
func, SS       +16.6 ps      +12.9 ps      +23.9 ps      +15.8 ps
func, TT       +139.5 ps     +135.5 ps     +12.6 ps      +1.0 ps
func, FF       +195.6 ps     +192.6 ps     +2.5 ps       -11.1 ps
shift, SS      +4,632.0 ps   +4,611.3 ps   +23.9 ps      +15.8 ps
shift, TT      +4,648.5 ps   +4,629.8 ps   +12.6 ps      +1.0 ps
shift, FF      +4,657.1 ps   +4,640.3 ps   +2.5 ps       -11.1 ps
============== ============= ============= ============= =============

Setup agrees within 4 ps in functional mode, where run E of
``22_port_names_and_shift_hold`` read -143.4 ps in the flow against -56.3 ps
at sign-off. Hold reads 8 to 14 ps better in the flow than at sign-off, and
the 35 endpoints that miss at FF by up to 11.1 ps (the store's write data into
``wd_in`` of the SRAMs) come from that gap; its cause is not yet traced.
Sign-off also found 253 pins over the 0.32 ns slew limit at SS, all on the
buffer tree of ``scan_en``, which repair built of xp33 and xp67 inverters
over long wires (worst 0.997 ns at ``rebuffer16472/A``), and ``rst_reg_n``
still meets logic with no buffer. The clocks check passed, port-register
skew included, and so did power (163.57 mW) and IR drop (2.40% on VDD, 1.89%
on VSS).

Not run on this build: the full sign-off with its figure record, the
equivalence proof of the final netlist, and ``make views``.
