Flow timing against sign-off
============================

On the routed design of run E in ``22_port_names_and_shift_hold`` (flow of
commit 4531939), the flow's final report read setup -143.4 ps at SS, while
sign-off read -56.3 ps on the same layout. Setup and hold repair therefore
worked on paths that sign-off does not fail and left others. This record
traces the difference, makes the flow time the design as sign-off does, and
reruns the clock tree and routing stages from run E's placement with that
timing (run F).

Causes
------

Sign-off times each mode and corner in an OpenSTA session of its own: it
reads the SPEF of its own extraction, sets ``::clock_tree_built``, sources
the SDC, sets the clocks propagated with on-chip variation, and reads the
SPEF again. Its only derates are those of the SDC, 5% early and late on
cells and nets of clock and data paths alike and 10% on the SRAMs. The flow
differed in five ways.

* The layout tool's aim at sign-off (``set_signoff_aim``, in the hook after
  the constraints) put a share of 4% on late data and counted the crosstalk
  of neighbours twice on top of those derates. On run E's layout and
  sign-off's SPEF at SS, the aim read setup -163.0 ps and hold -56.9 ps,
  against -52.1 and +14.4 ps without it. The crosstalk term alone cost
  88 ps of setup and the share 18 ps.
* Under the aim, repair also grew late port delays by up to 30% with the
  period of a missed clock (``tools/log_excerpts.rst``). Reports are not
  affected, and the repairs worked on longer port paths than sign-off times.
* Port budgets count from the registers' mean clock arrival, which leaves
  macros out. The layout tool knows a macro only by Liberty's
  ``is_macro_cell``, which the kit's SRAM views lack, so it took an SRAM's
  clock pin (``u_segment_store/g_bank[12].u_bank/u_macro/clk``, 456.4 ps) as
  the budgets' reference, where sign-off took
  ``u_ingress/held_data[24]$_DFF_P_/CLK`` (460.6 ps). Every input path read
  4.2 ps better.
* The final stage read the constraints before extraction, so that the
  reference pins were chosen on a tree without wires, and read one SPEF for
  all scenes, unlike sign-off. How much each of these two moved was not
  measured apart from the rest.
* The final report did not time the typical corner, nor setup in shift mode.

Fixes
-----

* The hook now sets ``set_signoff_aim -share 1 -early 1 -coupling 1
  -stacks 0 -ports 0``: the layout parts of the aim stay, its timing terms go
  (commit 3c54289).
* The SRAM views are read from run-time copies under ``build/`` that carry
  ``is_macro_cell : true`` (commit 9e215c4). On run E's layout and sign-off's
  SPEF, one slow scene then reads setup -56.3 ps, TNS -2.24 ns and 116
  failing ends, exactly sign-off's figures.
* The final stage times both modes at SS, TT and FF, reads the extraction
  once per scene (``read_spef -corner``), reads the constraints again on the
  extracted tree and the extraction after them, and lists worst slack, TNS
  and failing ends of every scene (commit 399ad8e). Shift mode gets its
  scenes before its constraints, and the scan enable keeps its case analysis
  where shift mode is timed, as in sign-off.
* The clock tree and routing stages time both modes at SS and FF, read the
  constraints again on the estimated tree, and keep the tree's own clock
  wire values through that reading (commit daea8df).

The final report on run E's layout
----------------------------------

Worst slack in ps, with failing ends in brackets, from the flow's final
report on its own extraction and on sign-off's SPEF (the same file at every
corner), against sign-off's report on run E. Setup and hold here are the
register ends; the output ports follow below.

================== =========== ============ ============ =========== ============
Figure             sign-off    before, own  before, SPEF after, own  after, SPEF
================== =========== ============ ============ =========== ============
setup func SS      -56.3 (116) -143.4       -168.1       -59.0 (114) -59.0 (121)
TNS func SS        -2,239      -84,557      -110,373     -1,961      -2,558
setup func TT      +77.4       not timed    not timed    +92.9       +78.4
setup func FF      +152.4      +90.2        +71.8        +166.7      +156.2
hold func SS       +14.4       -37.5        -60.7        +14.6       +14.4
hold func TT       -5.8 (3)    not timed    not timed    +5.5        -5.7 (3)
hold func FF       -23.9 (201) -70.3        -90.1        -8.9 (47)   -23.9 (197)
setup shift SS     +4,522.8    +4,332.5     +4,364.9     +4,462.5    +4,479.9
hold shift SS      -11.2 (5)   -25.1        -47.2        +9.3        -12.3 (5)
hold shift TT      -36.3 (28)  not timed    not timed    -16.6 (11)  -37.2 (28)
hold shift FF      -56.5 (248) -58.7        -78.5        -37.4 (81)  -57.2 (244)
================== =========== ============ ============ =========== ============

The flow's final report on run E, after the fixes:

.. code-block:: text

   slow        setup worst    -59.0 ps  TNS    -1960.8 ps    114 ends failing
   typical     hold  worst      5.5 ps  TNS        0.0 ps      0 ends failing
   fast        hold  worst     -8.9 ps  TNS      -80.3 ps     47 ends failing
   shift_fast  hold  worst    -37.4 ps  TNS     -681.7 ps     81 ends failing

On sign-off's SPEF the flow now agrees with sign-off within 3.8 ps on
register ends. What is left:

* The reference pins. Sign-off picks each corner's pin in a session of that
  corner alone, and the flow one pin for all scenes of a mode, the register
  nearest the mean at every corner. On run E it took
  ``g_lane[0].u_packer_lane/close_q[0]`` in place of
  ``u_ingress/held_data[24]``, which moves the input paths by up to 3.8 ps
  (setup at SS -59.0 against -56.3 ps, at FF +156.2 against +152.4 ps).
* Output ports. The layout tool times an output against the reference pin's
  opposite arrival (early for setup, late for hold) with credit for the
  common clock path, while OpenSTA takes the same side as the data. The flow
  reads outputs 32 to 64 ps worse: output hold at SS +10.0 against sign-off's
  +74.2 ps, at FF +0.1 against +32.4 ps, output setup at SS +130.8 against
  +189.2 ps. The layout tool has no setting for this. The flow's reading is
  the safer, and it costs hold buffers at the output ports.
* Shift setup on the lockup latches, 43 ps worse (+4,479.9 against
  +4,522.8 ps). With ``-coupling 1`` the aim counts reconvergence between a
  rising launch and a falling capture as OpenSTA's same_transition mode does,
  and gives those paths no credit; with the aim off the flow read
  +4,510.4 ps. The slack is over 4 ns.
* The flow's own extraction. The layout tool's extractor spreads a wire's
  capacitance along it, while sign-off's OpenRCX merges segments up to
  50 ohm and puts more of it near the loads. On the spine net
  ``clock_spine_store_1_out`` both give 1.44 kohm and 25 to 26 fF, but an
  Elmore delay of 18.0 ps in the flow's SPEF and 25.8 ps in sign-off's. On
  run E's layout this made the flow's own extraction read TT and FF up to
  15 ps better than sign-off (hold at FF -8.9 against -23.9 ps) and shift
  hold up to 20 ps better. The extractor's options (``-max_res``,
  ``-coupling_threshold``) and its older versions did not change it.

Run F: the stages again
-----------------------

Run F reran the clock tree stage from run E's placement and the routing stage
after it, with the fixes above. Slack in ps from the flow's own reports (setup
at SS, hold worst over SS and FF in both modes; run E's hold at SS only), and
hold buffers as the repairs report them.

============================= =================== ===================
Figure                        run E (before)      run F
============================= =================== ===================
clock tree WNS / TNS          -206.8 / -101,224   +2.9 / 0
clock tree hold               +0.3                +4.6
global route WNS / TNS        -132.2 / -78,623    +2.7 / 0
global route hold             -7.7                +8.9
final WNS / TNS (own)         -143.4 / -84,557    -3.8 / -5.1
final hold (own)              -70.3 (FF)          -0.7 (shift FF)
hold buffers, clock tree      4,868               1,798
hold buffers, routing         6,150               2,818
routed cells                  142,626             128,391
SLVT share                    30.0%               11.4%
router violations             0                   0, after a move
============================= =================== ===================

The detailed route of run F left two end-of-line violations on M2 between
net ``_076403_`` and the pins of ``g_lane[1].u_packer_lane/d3_mask_a_q[10]``,
and the stage's two rounds of routing the net again from new guides did not
clear them. Moved by two sites and its nets routed again (a step outside the
flow), the layout routed clean. The stage still routes only the nets of a
violation again.

The hold repairs of run F pad ends that already meet, as the layout tool keeps
some slack in hand. At global route hold repair found two ends under 0 ps and
inserted 2,717 buffers.

Sign-off of run F
-----------------

``signoff run signoff/orrisroot_tbm.toml --only slack,clocks,electrical -D
results=build/orrisroot_tbm`` on run F's final design, against the flow's own
final report on the same layout (worst slack in ps, failing ends in brackets):

================== ================= ==================
Figure             flow (own)        sign-off
================== ================= ==================
setup func SS      -3.8 (3)          -4.0 (2)
setup func TT      +125.0            +128.9
setup func FF      +194.2            +197.1
hold func SS       +27.2             +23.0
hold func TT       +14.8             +10.8
hold func FF       +2.3              -0.5 (1)
hold shift SS      +27.2             +23.0
hold shift TT      +14.8             +1.0
hold shift FF      -0.7 (1)          -17.8 (15)
================== ================= ==================

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 2062 s
         fail setup/func/SS: -0.004045 ns (at least 0), grant_valid to u_prioritization/g_row[0].u_bucket/u_macro/addr_in[7]; 2 of 47606 endpoints miss, by 0.007521 ns in all
         fail hold/func/FF: -0.000537 ns (at least 0), g_lane[1].u_packer_lane/report_tb_q[9]$_DFFE_PP_/QN to g_lane[1].u_packer_lane/sts_rec_q[36]$_DFFE_PP_/D; 1 of 47604 endpoints miss
         fail hold/shift/FF: -0.017756 ns (at least 0), u_register_port/request_addr[0]$_DFFE_PP_/QN to u_register_port/access_addr[0]$_DFFE_PP_/D; 15 of 47630 endpoints miss, by 0.1603 ns in all
   OPEN  electrical   8 of 13 items passed, 2059 s
         fail slew/func/SS: 3 pins over; worst hold147872/Y 0.4331 ns (at most 0.32), hold147871/Y 0.4155 ns (at most 0.32)

The clocks check passed: port-register skew at SS 32.9 ps against 45.2 ps
(45.7 ps on run E), clock skew 62.3 ps (90.4 ps on run E). The flow now
foretells sign-off within 4 ps on every functional figure. The
register port's crossings in shift mode read 14 to 17 ps worse in sign-off,
the extraction gap above, and the global route's estimate read them 27 ps
better (+8.9 ps at FF). The slow outputs are again those of hold buffers
(``HB1xp67``), and ``rst_reg_n`` still meets logic without a buffer.

Hold at every corner with plain buffers
---------------------------------------

Run F left sign-off's hold at FF failing on one functional end by 0.5 ps and
on 15 of the register port's crossings in shift mode (``request_addr`` into
``access_addr``) by up to 17.8 ps. On those crossings the global route's
estimate had read +8.9 ps, 27 ps better than sign-off. Two runs followed,
each from run E's placement:

* Run G: the kit's hold buffers barred (``HB1xp67`` to ``HB4xp67`` are
  fractional-drive, so the late kit update bans them, and ASAP7 has no other
  delay cell), hold repair at SS, TT and FF in both modes with a hold margin
  of 20 ps and a setup margin of 27 ps (3% of the period). The tree builder
  ran out of memory twice with the third corner beside other jobs on the
  machine (14.5 GB when it was stopped); with SS and FF behind the tree the
  hold repair found 13,406 ends under 20 ps and inserted 13,877 buffers. The
  run was stopped there.
* Run H (the commit): a hold margin of 5 ps, and in repair alone a hold
  uncertainty of 35 ps (the constraints' 8 ps and 27 ps more) on shift
  mode's crossings from ``clk_reg`` into ``clk_core``. The clock tree stage
  repairs at SS and FF, global route at SS, TT and FF.

Hold repair used ``BUFx2_ASAP7_75t_R`` for 4,612 of the 5,851 cells named
``hold*`` after global route in run H and ``BUFx4_ASAP7_75t_R`` for 1,219. 19
are ``HB`` cells, and 1,258 ``HB`` cells stand in all, mostly from run E's
placement, which still had them; a new placement will not add them.

============================= ============= ============= =============
Figure                        run F         run G         run H
============================= ============= ============= =============
clock tree WNS / TNS          +2.9 / 0      +0.9 / 0      +0.9 / 0
clock tree hold (FF)          +4.6          +19.9         +6.2
hold buffers, clock tree      1,798         13,925        3,219
global route WNS / TNS        +2.7 / 0      not run       +14.8 / 0
global route hold (FF)        +8.9          not run       +9.4
hold buffers, global route    2,818         not run       2,612
cell area at global route     55,066 um2    not run       55,224 um2
============================= ============= ============= =============

Sign-off of run H
-----------------

Run H was routed in detail without router violations, and ``signoff run
signoff/orrisroot_tbm.toml --only slack,electrical`` judged its final design:

================== ================= ================= =================
Figure             sign-off, run E   flow, run H       sign-off, run H
================== ================= ================= =================
setup func SS      -56.3 (116)       +17.3             +13.4
setup func TT      +77.4             +146.6            +147.6
setup func FF      +152.4            +212.0            +210.8
hold func SS       +14.4             +21.9             +13.8
hold func TT       -5.8 (3)          +11.2             +4.0
hold func FF       -23.9 (201)       +0.7              -5.5 (23)
hold shift SS      -11.2 (5)         +21.9             +13.8
hold shift TT      -36.3 (28)        +11.2             +4.0
hold shift FF      -56.5 (248)       +0.7              -6.6 (24)
================== ================= ================= =================

.. code-block:: text

   OPEN  slack        40 of 42 items passed, 1857 s
         fail hold/func/FF: -0.005507 ns (at least 0), u_register_port/ring_reg[329]$_SDFFE_PP0P_/QN to u_register_port/ring_reg[92]$_SDFFE_PP1P_/SI; 23 of 47604 endpoints miss, by 0.05548 ns in all
         fail hold/shift/FF: -0.006565 ns (at least 0), u_register_port/request_addr_decode[0]$_DFFE_PP_/QN to u_register_port/memory_access$_DFFE_PP_/D; 24 of 47630 endpoints miss, by 0.06205 ns in all
   OPEN  electrical   10 of 13 items passed, 1853 s
         fail slew/func/SS: 9 pins over; worst rebuffer20330/A 0.3291 ns (at most 0.32), rebuffer55493/A 0.3285 ns (at most 0.32)
   figures: period_ns=0.90422 setup_slack_ns=0.013382 hold_slack_ns=-0.006565

Run H holds 5,831 hold buffers and 129,342 cells, against 11,018 and 142,626
in run E. Setup now meets at every corner, and hold at SS and TT. At FF 23
ends miss by up to 5.5 ps, spread over the store's write data into the
segment store SRAMs, the ingress into the store's write data and the register
port, and shift mode adds the crossing from ``request_addr_decode[0]`` into
``memory_access`` at -6.6 ps. The flow read all of them at +0.7 ps or better,
so the margin of 5 ps fell about 6 ps short of sign-off's extraction. The slow
hold buffers of run E are gone, and 9 pins at the inputs of repair buffers
read up to 329 ps against 320 ps.

Not run: the clocks check and the rest of sign-off on run H, the full
sign-off, the workload and power on either run, and ``make ci``. Placement was
not run again, so 1,258 ``HB`` cells of run E's placement remain. Run G was not
routed. The hold margin of run H was chosen from one layout, run F.
