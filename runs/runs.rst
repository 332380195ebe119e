Runs
====

Each row is one run of the flow at full size, at ``LANES`` = 2. Slack is at SS
in functional mode, from the stage's own report, with ideal clocks before the
clock tree. Hold before the tree is only a guide. Overflow before global routing
is the router's estimate at placement (tracks over 115% of what detailed routing
fills with ease), and the DRC count there is its forecast of first-pass
violations. Area is standard-cell area with the utilization of the core,
macros included. The ECO rows are timed on the raised wire capacitance of the
late kit update, those of ``32_kit_update_eco_four_banks`` on OpenRCX
extractions, and their overflow is that of the incremental global route,
which detailed routing resolved. So is the overflow of the rows of the clock
trim stage, ``35``, ``36``, ``38`` and ``39``, on the clock nets that it routes again.

================================== ============ ========= ========== ========= ============ ============= ==================
Run                                Stage        WNS (ps)  TNS (ps)   Hold (ps) Overflow     DRC count     Area (um2)
================================== ============ ========= ========== ========= ============ ============= ==================
``01_first_synthesis``             synthesis    not timed not timed  not timed none         none          48,789 with macros
first placement, no repair         placement    -1,244    -1,549,857 -9.2      2,039 (est.) 7,474 (est.)  53,956 (68%)
``02_placement_repair``            placement    -521      -396,926   -15.9     2,126 (est.) 8,075 (est.)  53,495 (67%)
``03_routability_and_reach``       placement    -447      -179,650   -20.4     4,553 (est.) 9,879 (est.)  53,708 (67%)
``04_slvt_buffers_and_scan_order`` placement    -355      -156,974   -27.5     5,317 (est.) 9,896 (est.)  53,821 (67%)
``05_ci_from_clean``               placement    -242      -70,447    -13.6     3,419 (est.) 10,262 (est.) 53,749 (67%)
``06_scan_ends_on_core``           placement    -563      -121,107   -15.8     5,112 (est.) 11,334 (est.) 54,036 (67%)
``07_clock_tree_and_global_route`` clock tree   -426      -239,216   +1.2      not routed   not routed    55,838 (69%)
``07_clock_tree_and_global_route`` global route -517      -914,392   -22.0     none         not routed    55,838 (69%)
``09_pipelined_units``             placement    -331      -34,233    -19.8     2,422 (est.) 7,685 (est.)  54,140 (67%)
``10_scan_shift``                  placement    -331      -34,233    -19.8     2,422 (est.) 7,685 (est.)  54,140 (67%)
``11_placement_met``               placement    +9.4      0          -15.7     2,257 (est.) 7,930 (est.)  54,031 (67%)
``12_latency_stages`` (store)      placement    -281      -3,753     -20.0     2,041 (est.) 8,258 (est.)  53,853 (67%)
``12_latency_stages``              placement    -173      -61,319    -20.0     3,377 (est.) 8,678 (est.)  54,060 (67%)
``13_clock_trunk_and_spines``      clock tree   -329      -201,403   -16.5     not routed   not routed    56,730 (70%)
``13_clock_trunk_and_spines``      global route -376      -544,536   -43.4     none         not routed    56,730 (70%)
``14_whole_rtl_placed``            placement    +5.6      0          -18.2     2,436 (est.) 6,613 (est.)  54,260 (67%)
``15_first_detailed_route``        placement    -229      -7,522     -19.6     3,551 (est.) 7,592 (est.)  54,286 (67%)
``15_first_detailed_route``        clock tree   -168      -203,706   -23.8     not routed   not routed    55,847 (69%)
``15_first_detailed_route``        global route -304      -865,980   +1.3      none         not routed    56,304 (70%)
``15_first_detailed_route``        detail route not timed not timed  not timed none         19            56,304 (70%)
``16_mutant_reader_mismatch``      bench        not timed not timed  not timed none         none          none
``17_first_signoff``               placement    +2.9      0          -14.4     2,301 (est.) 6,836 (est.)  54,123 (67%)
``17_first_signoff``               clock tree   -261      -176,937   -4.3      not routed   not routed    55,966 (69%)
``17_first_signoff``               global route -305      -134,726   +0.1      none         not routed    56,881 (70%)
``17_first_signoff``               final        -263      -92,202    -50.6     none         0             56,881 (70%)
``18_branch_tree_routed``          clock tree   -202      -77,829    -1.8      not routed   not routed    55,650 (69%)
``18_branch_tree_routed``          global route -236      -206,856   -9.3      none         not routed    56,105 (70%)
``18_branch_tree_routed``          final        -225      -202,798   -41.9     none         0             56,105 (70%)
``19_gate_level_bench``            bench        not timed not timed  not timed none         none          none
``20_full_signoff``                final        -225      -202,798   -41.9     none         0             56,105 (70%)
``21_port_buffers...`` (run B)     final        -236      -122,902   -40.1     none         0             56,282 (70%)
``21_port_buffers...`` (run C)     final        -227      -225,271   -50.5     none         0             56,045 (69%)
``22_port_names...`` (runs D, E)   placement    -30.6     -237       -17.2     2,776 (est.) 6,832 (est.)  54,115 (67%)
``22_port_names...`` (run D)       global route -247      -333,004   -25.2     none         not routed    56,347 (70%)
``22_port_names...`` (run D)       final        -266      -414,667   -55.2     none         0             56,347 (70%)
``22_port_names...`` (run E)       clock tree   -207      -101,224   +0.3      not routed   not routed    55,674 (69%)
``22_port_names...`` (run E)       global route -132      -78,623    -7.7      none         not routed    56,717 (70%)
``22_port_names...`` (run E)       final        -143      -84,557    -37.5     none         0             56,717 (70%)
``23_flow_timing...`` (run E)      final        -59.0     -1,961     -37.4     none         0             56,717 (70%)
``23_flow_timing...`` (run F)      clock tree   +2.9      0          +4.6      not routed   not routed    54,803 (68%)
``23_flow_timing...`` (run F)      global route +2.7      0          +8.9      none         not routed    55,066 (68%)
``23_flow_timing...`` (run F)      final        -3.8      -5.1       -0.7      none         0             55,066 (68%)
``23_flow_timing...`` (run G)      clock tree   +0.9      0          +19.9     not routed   not routed    55,748 (69%)
``23_flow_timing...`` (run H)      clock tree   +0.9      0          +6.2      not routed   not routed    54,954 (68%)
``23_flow_timing...`` (run H)      global route +14.8     0          +9.4      none         not routed    55,224 (68%)
``23_flow_timing...`` (run H)      final        +17.3     0          +0.7      none         0             55,224 (68%)
``25_budgeted_clock_tree`` (2)     clock tree   -151      -51,750    +0.3      not routed   not routed    55,961 (69%)
``25_budgeted_clock_tree`` (2)     global route -178      -84,806    +0.7      none         not routed    56,871 (70%)
``25_budgeted_clock_tree`` (2)     final        -169      -19,142    -2.2      none         0             56,871 (70%)
``25_budgeted_clock_tree`` (3)     clock tree   -205      -72,079    +0.4      not routed   not routed    55,564 (69%)
``25_budgeted_clock_tree`` (3)     global route -161      -111,058   +0.2      none         not routed    56,105 (70%)
``25_budgeted_clock_tree`` (3)     final        -146      -51,797    +3.9      none         4             56,105 (70%)
``24_final_equivalence``           equivalence  not timed not timed  not timed none         none          none
``26_kit_update_eco``              ECO final    -149      -165,976   -45.8     64 edges     0             58,557 (73%)
``27_four_descriptor...`` (A)      placement    +4.6      0          +21.2     3,281 (est.) 7,941 (est.)  55,352 (66%)
``27_four_descriptor...`` (A)      detail route not timed not timed  not timed none         2             not recorded
``27_four_descriptor...`` (B)      placement    -2.7      -2.7       +18.3     2,866 (est.) 7,201 (est.)  55,399 (66%)
``27_four_descriptor...`` (B)      clock tree   -32.8     -52.8      +3.5 FF   not routed   not routed    56,826 (68%)
``27_four_descriptor...`` (B)      global route +13.5     0          +6.8 FF   none         not routed    56,992 (68%)
``27_four_descriptor...`` (B)      final        +16.6     0          +2.5 FF   none         0             56,992 (68%)
``28_hand_off_views`` (B)          views        not timed not timed  not timed none         none          56,992 (68%)
``29_ci_beside_the_layout``        CI steps     not timed not timed  not timed none         none          none
``30_hold_fixed...`` (C)           placement    +8.6      0          +20.4     not recorded not recorded  55,405 (66%)
``30_hold_fixed...`` (C)           clock tree   -14.1     -27.6      +6.4 FF   not routed   not routed    56,730 (68%)
``30_hold_fixed...`` (C)           global route +8.1      0          +8.9 FF   none         not routed    57,002 (68%)
``30_hold_fixed...`` (C)           fix          +23.9     0          +2.4 FF   none         0             57,002 (68%)
``30_hold_fixed...`` (C)           final        +24.8     0          +10.2 FF  none         0             57,064 (68%)
``31_refused_pdu_flags``           synthesis    not timed not timed  not timed none         none          51,126 with macros
``32_kit_update_eco...`` (1)       ECO final    +0.9      0          +6.4 FF   12 edges     0             57,507 (69%)
``32_kit_update_eco...`` (2)       ECO final    +0.3      0          +9.8 FF   14 edges     0             57,508 (69%)
``32_kit_update_eco...`` (3)       ECO final    +0.9      0          +8.1 FF   16 edges     0             57,508 (69%)
``33_kit_update_eco_on_run_c``     ECO final    +1.0      0          +11.4 FF  1 edge       0             57,253 (69%)
``34_release_signoff`` (C)         sign-off     +24.7     0          +10.2 FF  none         0             57,064 (68%)
``35_clock_cells...`` (2 passes)   clock trim   not timed not timed  not timed 8 edges      0             not recorded
``36_clock_cells_sized...``        final        +11.9     0          +10.0 FF  21 edges     0             57,081 (68%)
``37_signoff_of_run_d`` (D)        sign-off     +11.4     0          +10.0 FF  21 edges     0             57,081 (68%)
``37_signoff_of_run_d`` (ECO)      sign-off     +1.1      0          +10.8 FF  21 edges     0             57,271 (69%)
``38_lane_window...`` (38)         placement    +16.2     0          +21.2     not recorded not recorded  55,388 (66%)
``38_lane_window...`` (38)         clock tree   -18.7     -20.9      +5.9 FF   not routed   not routed    56,618 (68%)
``38_lane_window...`` (38)         global route -17.4     -191.3     +5.5 FF   none         not routed    57,272 (69%)
``38_lane_window...`` (1st trim)   final        +16.7     0          +9.9 FF   none         0             not recorded
``38_lane_window...`` (2nd trim)   final        -0.9      -0.9       +7.7 FF   21 edges     0             not recorded
``38_lane_window...`` (38)         final        +4.1      0          +7.6 FF   21 edges     0             57,326 (69%)
``38_lane_window...`` (ECO)        ECO final    +0.9      0          +10.6 FF  1 edge       0             57,509 (69%)
``38_lane_window...`` (38)         sign-off     +4.1      0          +7.2 FF   21 edges     0             57,326 (69%)
``38_lane_window...`` (ECO)        sign-off     +0.4      0          +10.5 FF  1 edge       0             57,509 (69%)
``39_ingress_room...`` (39)        placement    +16.2     0          +21.5     not recorded not recorded  55,555 (67%)
``39_ingress_room...`` (39)        clock tree   -22.2     -44.1      +5.9 FF   not routed   not routed    56,665 (68%)
``39_ingress_room...`` (39)        global route -15.1     -15.1      +7.1 FF   none         not routed    56,960 (68%)
``39_ingress_room...`` (39)        final        +3.1      0          +5.5 FF   33 edges     0             57,023 (68%)
``39_ingress_room...`` (ECO 1st)   ECO final    -0.02     -0.02      +10.7 FF  4 edges      0             57,283 (69%)
``39_ingress_room...`` (ECO)       ECO final    +3.1      0          +10.7 FF  4 edges      0             57,216 (69%)
``39_ingress_room...`` (39)        sign-off     +4.4      0          +5.5 FF   33 edges     0             57,023 (68%)
``39_ingress_room...`` (ECO)       sign-off     +3.1      0          +10.7 FF  4 edges      0             57,216 (69%)
================================== ============ ========= ========== ========= ============ ============= ==================
