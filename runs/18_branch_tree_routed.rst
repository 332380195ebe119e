Branch tree, routed
===================

This run takes the placement of ``17_first_signoff`` (commit 8fd54c3, the
frozen RTL) through the clock tree of ``13_clock_trunk_and_spines`` as last
changed: each spine feeds its taps through a binary tree of branch buffers,
hand-placed leaf drivers on each tap net drive up to eight gate copies, each
gate copy takes at most 30 registers within 20 um, and each SRAM's
always-enabled gate hangs on the tap net with a buffer of its own to lead the
registers. The scan chains are put in order of clock leaf ahead of hold repair.
It then routes and extracts. The flow is that of commit f233e76, run by
``make final`` on eight threads. It is the flow that ``make ci`` runs.

.. code-block:: text

   clock tree     tns max -77829.02    wns max -202.02   worst slack min -1.83
   global route   tns max -206856.00   wns max -235.87   worst slack min -9.29
   final          tns max -202797.53   wns max -224.66   worst slack min -41.90
   flow: router violations 0, unrouted nets 0

The worst setup paths on the final extraction:

.. code-block:: text

   -224.66 grant_valid -> u_prioritization/g_row[1].u_config/u_macro
   -202.95 u_register_port/access_addr[0] -> u_register_port/response_data[18]
   -187.18 u_segment_store/active_select[27] -> u_segment_store/g_lane[1].read_word[96]

and the worst hold paths, at SS:

.. code-block:: text

   -41.90 g_lane[0].u_packer_lane/s_valid_q -> g_lane[0].u_packer_lane/correction_q[23]
   -39.38 g_lane[0].u_packer_lane/quota_q[117] -> g_lane[0].u_packer_lane/correction_q[124]

``make check-clock`` on the final database with its extraction:

======== ========== ================= ========= ================= ==============
Corner   Clock      Insertion (ps)    Skew (ps) SRAM lead (ps)    Result
======== ========== ================= ========= ================= ==============
SS       clk_core   411.1 to 512.6    101.5     -22.0 to 63.3     both over
TT       clk_core   312.1 to 393.4    81.3      -22.0 to 47.3     both over
FF       clk_core   257.2 to 326.6    69.4      -21.3 to 39.1     skew over
SS       clk_reg    161.6 to 178.8    17.2      none              pass
TT       clk_reg    120.5 to 133.8    13.3      none              pass
FF       clk_reg    97.8 to 108.5     10.7      none              pass
======== ========== ================= ========= ================= ==============

The shift mode gives the same figures. After the tree, on the placement's
estimate, the same tree read 399 to 430 ps and 31.5 ps of skew. Routing made
it worse than the estimate by up to 82 ps of insertion and 70 ps of skew,
more than the tree of ``17_first_signoff`` lost (438 to 511 ps and 72.7 ps
routed). The tap nets to the leaf drivers and the branch tree run on M6 and M7
at double width and spacing, and their routed RC is not what the estimate
assumed. That was not looked into further in this run.

=============================== ==================== ====================
Figure                          ``17_first_signoff`` this run
=============================== ==================== ====================
setup WNS after the tree (ps)   -261                 -202
setup TNS after the tree (ps)   -176,937             -77,829
setup WNS, final (ps)           -263                 -225
setup TNS, final (ps)           -92,202              -202,798
hold, final, SS (ps)            -50.6                -41.9
hold buffers of the flow        19,013               10,989
cells, final (L, R, SL)         149,326              140,147
SLVT share of cells             25.9%                18.2%
insertion at SS, routed (ps)    438 to 511           411 to 513
skew at SS, routed (ps)         72.7                 101.5
router violations               0                    0
=============================== ==================== ====================

The scan shift simulation passed on the final netlist with the reordered chain
list, and the equivalence check of the final netlist is given below. The
whole sign-off was not run on this design, only on that of
``17_first_signoff``.
