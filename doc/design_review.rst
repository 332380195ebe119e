Orrisroot-TBM design review
===========================

The plan was reviewed before design work against the requirements, and a
second pass worked four more cases through it. The change that took two
registers out of the grant latency (S4) was reviewed the same way, against the
requirements, the plan and the specification, and gave S5 to S9. A review of
the first full pass to sign-off gave F1 to F10. Each row gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. The ``tbm_tb`` runs are those of ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring shared by two UEs: a grant smaller than UE 5's staged data leaves
       UE 5's PDUs at the head, and UE 9's next grant on the lane sends them
       or blocks behind them.
     - critical
     - Each descriptor carries its UE. A head of another UE ends the channel. At
       block close the lane sweeps the granted UE's PDUs from the heads of its
       rings and reports them as ``RETURNED``.
     - ``tbm_tb`` run with interleaved UEs in one ring
   * - R2
     - A 300-byte AM PDU split at 200 bytes keeps SI = 00, and the rest goes out
       without an RLC header.
     - critical
     - ``rlc_tuser`` carries the RLC header kind. TM PDUs are never split. On a
       split the lane sets the low bit of SI in the first piece and returns the
       rest for the RLC to stage again. A piece holds at least 8 bytes, which
       covers the longest RLC header and one data byte.
     - ``tbm_tb`` split run (TM, UM, AM)
   * - R3
     - Output buffer banks used as even and odd words: after a two-cycle encoder
       stall a read and a write need the same bank every cycle, and a word is
       lost.
     - high
     - The two banks form one 64 x 512 memory, with pair writes alternating with
       pair reads.
     - ``tbm_tb`` encoder stall run, stalls of 1 to 8 cycles and random
   * - R4
     - Words striped over all 16 banks: two lanes that change rings in the same
       cycle collide, and the worst lane reaches 985 permille.
     - high
     - Words are striped over a group of four banks, and the reset layout gives
       each lane its own group. The crossbar still reads any bank.
     - ``small_lane_permille`` in the workload run, and a shared-group layout run
   * - R5
     - Ingress and a lane share the lane's descriptor bank, so a lane fed by
       ingress loses up to a quarter of its cycles.
     - high
     - The per-lane rate is measured on staged data with ingress idle, splits
       write no descriptor back, and the specification states the rate with
       ingress running. Since F1 each lane has two banks, and ingress writing
       one holds only a lane read of that bank.
     - workload run, and the run that measures a lane fed by ingress
   * - R6
     - The large-PDU figure counted accepted beats, so it read 1000 while half
       of the PDUs were dropped.
     - high
     - The figure counts beats of packed PDUs in a window after the store has
       filled, and any drop in the window fails the run.
     - workload run, and the ``stall_lane`` fault in the sign-off configuration
   * - R7
     - The bucket clear after reset zeroes row 200 after a register write to it
       was acknowledged.
     - high
     - The clear runs through the bucket pipeline, and register accesses to the
       bucket and configuration memories are acknowledged only after it ends.
       ``STATUS`` bit 0 shows the end.
     - ``tbm_tb`` reset runs, with an access in the first cycle after each reset
   * - R8
     - 1-byte PDUs need eleven loop steps for the first word, so it appears at
       cycle 21.
     - high
     - Two short PDUs of one ring and UE share a store word and a descriptor and
       close in one step, and the first head word is requested when the plan
       arrives.
     - ``grant_latency_cycles`` in the workload run. Pairs on one channel give
       11 cycles, and eleven unpaired 1-byte PDUs 16 (see F2).
   * - R9
     - Below a hand-built trunk the tree builder does not balance gated against
       ungated branches (84 ps against 25 ps).
     - medium
     - Every leaf tree has exactly one clock-gate level below its tap.
     - the project's skew and insertion script on the clock tree
   * - R10
     - The cell estimate (82,000 plus buffering) is above the 78,000 placed
       target at four lanes.
     - medium
     - ``LANES`` is set at the first synthesis to come nearest 78,000 placed
       cells, and the estimate is corrected. No logic is trimmed or added.
     - first synthesis and placement, counts in ``runs/``
   * - R11
     - Floorplan coordinates did not fit the macros, and a 12 um channel kept
       rows without taps.
     - medium
     - Coordinates follow the LEF sizes, macros sit flush with the core edges,
       every channel with rows is at least 14 um wide, and narrower gaps are
       blocked.
     - ``signoff run --early`` (tap rule) and the floorplan check
   * - R12
     - ``cells = 156000`` lets the size check pass far beyond this machine's
       capacity.
     - low
     - None. The limit is a ceiling at twice the planned size; the planned size
       is held by the sizing rule and the recorded count.
     - first synthesis count in ``runs/``
   * - S1
     - A complete UM PDU (SI = 00) has no sequence number, so a first segment
       made from it is unreadable at the UE.
     - critical
     - A complete UM PDU is never split. It ends its channel when it does not
       fit, and stays in its ring or is returned by the sweep.
     - ``tbm_tb`` split run
   * - S2
     - An AM STATUS PDU marked AM is split, and its control PDU type becomes a
       reserved value.
     - critical
     - Header kind 3 marks AM control PDUs, which are never split.
     - ``tbm_tb`` split run
   * - S3
     - A PDU larger than its quota has no defined service, and a debit made at
       grant time can only be refunded.
     - high
     - A PDU started with quota left is sent whole if it fits the grant. At close
       each bucket is corrected by its quota minus the bytes sent, and buckets may
       go negative.
     - ``tbm_tb`` quota run
   * - S4
     - One 1-byte PDU on each of seven channels and four on the eighth need nine
       loop steps, so the first word is out after 16 cycles.
     - high
     - The first word now comes 6 + k cycles after the grant, since the
       store's bank control register and the output buffer's bypass register
       were removed. The workload run measures 15 cycles for this case and at
       most 16 over every PDU size (commit 6000215). Eleven unpaired 1-byte
       PDUs needed 17 cycles, which F2 closed.
     - ``grant_latency_cycles`` in the workload run
   * - S5
     - The store's SRAM address now comes from the lane's request register
       through the bank decode and arbitration in one cycle, over up to about
       450 um. Placement left it 56 ps of slack (``12_latency_stages``), and the
       planned SRAM clock lead of 40 ps and the 27 ps margin for the late kit
       update would take that below the margin.
     - high
     - Not built. The request address is a mux of three lane registers, so a
       one-hot vector beside it needs a bank register beside each of them in
       the lane and a wire to the store. The routed design of
       ``27_four_descriptor_banks`` meets setup at SS over the whole design
       (+16.6 ps in the flow's report), so the path stands with that slack.
     - setup at the store SRAM pins after the clock tree and after routing
   * - S6
     - ``encN_tready`` now reaches the output buffer's stored-word count, its
       bypass select and the enables of the gather and write registers' clock
       gates. Placement left 12 ps on the count, under the 27 ps margin, and a
       gate's clock pin leads its registers.
     - medium
     - The output buffer works out its decisions and next state for both
       values of ``tready`` from registers, and ``tready`` only selects one of
       the two results ahead of the registers and gate enables. Synthesis
       keeps both copies.
     - setup from ``enc*_tready`` after the clock tree
   * - S7
     - One bypass select register drives 306 mux selects per lane before the
       encoder port. Placement met only once the repair sized the muxes, and
       the port budget of the block is 517 ps from the registers' mean clock
       arrival, less the launching register's own skew.
     - medium
     - Ten copies of the select register are loaded with it, one for each
       32-bit group of ``tdata``, one for ``tkeep`` and one for the control
       bits, so that each drives 64 select pins at most.
     - output port slack after the clock tree and after routing
   * - S8
     - A refused word keeps ``encN_tvalid`` high until the first ``clk_core``
       edge after ``rst_core_n`` falls, since reset acts on that edge. This
       was so before the change as well.
     - low
     - The interface states that the ports are idle from the first clock edge
       after each reset is asserted, and that a block cut by reset ends without
       ``tlast``.
     - ``doc/interface.rst``
   * - S9
     - While the bypass shows the lane's output register, ``enc_tuser`` is not
       reset, so it is unknown after reset until the first word.
     - low
     - The lane's 16 user bits are reset with ``tkeep`` and ``tlast``. The
       four-state check judges ``tvalid``, ``tlast`` and ``tkeep``, and a check
       of ``enc_tuser`` ran outside it.
     - four-state check
   * - F1
     - The design had one 256x64 descriptor bank per lane, 512 entries at two
       lanes against the specification's four banks and 1,024 entries, so
       small PDUs were staged only half as deep.
     - high
     - Four banks whatever the lane count, two per lane at two lanes, ring r in
       bank r / 4, 64 entries a ring at reset. Each bank chooses its own access,
       so ingress writing one bank holds only a lane read of that bank. The
       floorplan stacks each lane's two banks in its band.
     - ``tbm_tb`` descriptors run (1,024 entries, and a 256-entry ring in
       each bank), model cases, floorplan check
   * - F2
     - Eleven unpaired 1-byte PDUs reached the first word in 17 cycles, and no
       bench run staged the case, so the latency goal could not see it.
     - high
     - The workload run times unpaired 1- and 2-byte PDUs over eight channels
       with every set of CEs due (17 cycles before the fix). An idle lane now
       takes its plan in the compute cycle and the padding step follows the
       loop's last step at once, so the worst case is 16 cycles. A PDU
       refused ahead of the first word still costs a step, and the PDU
       behind it a second one. The workload run stages a refused 40-byte TM
       PDU on every channel under a 33-byte grant, which takes 32 cycles
       (sign-off's bench and goals on commit e882d43). That miss is open and
       listed.
     - ``grant_latency_cycles`` in the workload run, and the goal on it
   * - F3
     - The flow timed late port delays up to 30% longer than sign-off, with
       its own crosstalk and share factors, and took an SRAM clock pin as the
       port budgets' reference, so repair worked on paths that sign-off did
       not fail.
     - high
     - The flow times with the constraints' derates alone and port delays as
       given, marks the SRAM views as macros, reads the constraints again on
       the built tree, and reads the extraction per scene in the final report
       (``23_flow_timing_against_signoff``). The last gap, 13.6 ps of hold at
       FF, was the layout tool's own extractor: the fix and final stages now
       extract with OpenRCX as sign-off does, and on run B's routed layout
       the flow then read hold at FF -11.0 ps on 34 ends against sign-off's
       -11.1 ps on 35, and setup +12.7 against +12.9 ps.
     - the fix stage's first report in ``30_hold_fixed_after_routing``
   * - F4
     - The tree was balanced on an estimate that routing did not keep: 399 to
       430 ps after the tree became 411 to 513 ps routed.
     - high
     - With the flow's timing as sign-off reads it and hold repaired at both
       corners, the tree stage's estimate gave 29.4 ps of skew at SS on run B,
       but on the final extraction run C reads 420.6 to 485.0 ps with 64.4 ps
       of skew at SS (run B: 418.8 to 486.3 ps, 67.5 ps), so both limits are
       missed at SS and met at TT and FF (``30_hold_fixed_after_routing``).
       The register clock, no longer delayed, meets both. A fifth tree, with a
       budget per level, balanced on a routed extraction and with SLVT gates
       of more drive, met both limits at every corner on the earlier 26-SRAM
       build (280.6 to 318.8 ps, 38.3 ps at SS, ``25_budgeted_clock_tree``),
       but left four router violations and 32.6% SLVT, and is not in the
       landed flow. A sixth attempt worked on run C's routed database: every
       clock cell went to its SLVT twin, and the delay buffers that the tree
       stage counted on its estimate were taken out above the latest registers
       and their nets routed again, which read 339.1 to 380.8 ps and 41.7 ps
       of skew at SS (``35_clock_cells_and_delays_after_routing``). The
       seventh, in the flow since commit cd7c247, is that trim stage with
       the clock gates, leaf drivers and delay buffers above the latest
       registers sized up in rounds on the routed extraction. Run D's final
       layout reaches the core registers at 334.3 to 373.1 ps with 38.8 ps of
       skew at SS, and ``make check-clock`` passes at every corner and mode
       (``36_clock_cells_sized_after_trim``). The ECO runs the same stage on
       its own routed database. Since commit 552c3f3 the trim also takes
       delay buffers out of a tree that routing spread over its skew target,
       which the repaired RTL's first layout needed (351.2 to 419.6 ps). Run
       39 reaches the core registers at 324.4 to 371.2 ps with 46.8 ps of
       skew at SS, and its ECO 331.4 to 378.8 ps with 47.4 ps on the raised
       capacitance, which passes by 1.2 ps
       (``39_ingress_room_at_a_free``).
     - ``make check-clock`` on the final extraction
   * - F5
     - Hold was repaired at SS only, sign-off failed 201 endpoints at FF, and
       hold buffers made up about 8% of the routed cells.
     - high
     - Hold is repaired at SS and FF in both modes behind the tree, at SS,
       TT and FF at global route, and once more after routing on an
       extraction equal to sign-off's, with plain buffers only and 27 ps of
       setup kept on the padded paths. Run C's final report reads hold
       +10.2 ps at FF and setup +24.8 ps at SS, with 6,525 hold buffers
       (BUFx2 and BUFx4; 11,018 of the kit's hold buffers before). Sign-off
       reads hold +10.2 ps at FF and setup +24.7 ps at SS on run C, in both
       modes, and the slack check passes.
     - sign-off slack in ``30_hold_fixed_after_routing``
   * - F6
     - Shift-mode hold on the register port's crossings was met by delaying the
       whole register clock, which took its insertion over 380 ps.
     - medium
     - Fixed at the cause: with ``scan_en`` high the scan flop takes SI, but
       the kit's SDFH keeps unconditional checks on D, so shift mode now
       leaves hold untimed from registers to scan flops' D pins, with its
       reason in the constraints, and the register clock is no longer
       delayed (88.0 to 93.2 ps at SS on run C's final extraction). The
       floorplan check's scan enable check, that every SE pin is driven from
       ``scan_en`` through buffers alone, is the exception's proof.
     - shift-mode hold at sign-off, floorplan check
   * - F7
     - The worst setup path ran from ``grant_valid`` into a configuration
       SRAM's address, some 250 um from the grant pins, through three hold
       buffers.
     - high
     - The grant pins moved over the prioritization channel, the rows'
       grant slot is a register settled a cycle ahead, and hold repair no
       longer pads this path, since the flow now times it as sign-off does.
     - setup at SS at sign-off
   * - F8
     - ``rst_reg_n`` met logic with no buffer, three hold buffers were over the
       slew limit and one port register was 0.5 ps over its skew limit.
     - medium
     - ``rst_reg_n`` now gets a buffer after its pin. Repair may no longer
       use fractional-drive inverters, and slew is repaired with ``scan_en``
       free at global route and after routing, since both modes hold it
       constant. The inputs' buffers are held and their ports' nets left
       free, so that repair buffers a long port wire (run B had 314 um on
       ``rlc_tuser[6]``, 323 ps of slew). Port-register skew passed on run B.
       Sign-off's electrical check passes on run C: slew, capacitance and
       every port's buffer (``30_hold_fixed_after_routing``).
     - sign-off electrical and clocks checks
   * - F9
     - The equivalence proof of the final netlist ended with no answer.
     - medium
     - The final netlist is proved equal to the placed netlist with registers
       paired by name and clock gates read as enables, and the placed netlist
       equal to the RTL (``24_final_equivalence``).
     - ``make ci`` equivalence-final
   * - F10
     - CI took 54 to 77 minutes against the 30 it aims at.
     - low
     - Open, at 35 minutes. The bench and the checks on the placement run
       beside the layout, and the final proof reuses the placed netlist's
       proof; the layout keeps the thread count of the recorded runs, so
       that CI reproduces their figures. A fresh clone of commit 4c48fb2
       passed all 14 steps in 2,110 s, 1,846 s of them the layout stages in
       line (``29_ci_beside_the_layout``). The layout stages (48 minutes on 8
       threads) and the final proof's second link (4 to 6) stay in line. The
       clock trim stage of commit cd7c247 adds about 13 minutes to the layout
       and takes about 2 out of the fix stage: a fresh clone of commit
       2b08372 passed all 14 steps in 2,688 s (45 minutes), 1,181 s of them
       the final step (``37_signoff_of_run_d``).
     - ``make ci``
