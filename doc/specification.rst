Orrisroot-TBM specification
===========================

Orrisroot-TBM is the downlink MAC transport-block multiplexer of the 5G NR
base-station baseband SoC. It takes one grant per transport block from the
downlink scheduler, serves the granted UE's logical channels in priority order
from RLC PDUs that the RLC has staged in the block, and packs MAC control
elements, subheaders, PDU bytes and padding into 256-bit words for the CRC and
LDPC encoder chain. The SoC carries two instances, one per cell group. The block
is implemented flat on ASAP7 as one level, ``orrisroot_tbm``, at 1,105.92 MHz,
nine times the 122.88 MHz carrier sample clock.

What the block does at its ports and registers is given in ``doc/interface.rst``. This
page gives how it is built: the units, the memories, the pipeline, the sizes and
margins, the floorplan, the clock tree and the power grid.

Clocks and modes
----------------

============= ========== ================= =============================================
Clock         Period     Uncertainty       Notes
============= ========== ================= =============================================
``clk_core``  904.224 ps setup 27, hold 8  enters at the southwest corner
``clk_reg``   8 ns       setup 240, hold 8 register port, asynchronous to the core
============= ========== ================= =============================================

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation on cells and nets and 10% on the SRAM macros, which have only a
typical timing view.

============ ======================== ===================================================
Mode         Case analysis            Clocks
============ ======================== ===================================================
``func``     scan_en 0, test_mode 0   both clocks at their own periods
``shift``    scan_en 1, test_mode 1   both clocks at 10 ns from one tester edge
============ ======================== ===================================================

Every flip-flop outside the three reset synchronizers has a synchronous reset or
none, so that every one maps to an ASAP7 scan flop (the kit has no scan flop
with an asynchronous reset). Only control state is reset. The memories are not
cleared by reset. ``rst_core_n`` has a second synchronizer on ``clk_reg``, which
drops the register port's request as soon as the core reset is asserted and
lets it rise again only once the core domain runs, so that an acknowledge from
before a core reset never completes an access. In shift mode ``test_mode``
takes the reset synchronizers out of the path and every clock gate passes the
clock through its test enable.

Units
-----

=========================== ====================================== ===============================================
Unit                        Memories                               Job
=========================== ====================================== ===============================================
``tbm_prioritization``      bucket state 2 x 256x128,              reads the UE's buckets and configurations,
                            channel configuration 2 x 256x128      sorts the channels, hands the lane its round-1
                                                                   quotas and debits the buckets, applies the
                                                                   corrections at close, refills every slot
``tbm_ingress``             none                                   receives RLC PDUs, pairs short ones, keeps
                                                                   the ring tails and free counts, drops
``tbm_descriptor_queues``   descriptors 4 x 256x64                 one ring per lane and channel, two banks per
                                                                   lane, head prefetch
``tbm_segment_store``       16 x 64x256                            staged PDU words, bank arbitration, the
                                                                   bank-to-lane read crossbar
``tbm_packer_lane`` (x2)    none                                   the LCP rounds, the remaining-grant loop, the
                                                                   byte barrel shifter, the closing sweep
``tbm_output_buffer`` (x2)  2 x 64x256 each                        absorbs encoder backpressure
``tbm_status``              none                                   merges status records toward the RLC
``tbm_register_port``       none                                   the register clock domain, control and ring
                                                                   registers, indirect memory access
=========================== ====================================== ===============================================

SRAMs, clock gates and synchronizers stand behind the wrappers
``tbm_sram_64x256``, ``tbm_sram_256x128``, ``tbm_sram_256x64``, ``tbm_clock_gate``,
``tbm_sync`` and ``tbm_reset_sync``. The kit's macros are ``fakeram7_64x256``,
``fakeram_256x128`` and ``fakeram_256x64``. The kit ships only an empty stub for
``fakeram7_64x256``, and its models of the other two combine a write with the old
word, so the project has its own simulation models of all three.

Memories
--------

======================= ========================= ===== ==========================================
Memory                  Macro                     Count Organization
======================= ========================= ===== ==========================================
segment store           ``fakeram7_64x256``       16    1,024 words of 32 bytes, 32 KB
bucket state            ``fakeram_256x128``       2     256 UEs x 8 channels x 32 bits
channel configuration   ``fakeram_256x128``       2     256 UEs x 8 channels x 32 bits
segment descriptors     ``fakeram_256x64``        4     two banks of 256 entries per lane
output buffers          ``fakeram7_64x256``       4     two per lane, 128 words per lane
======================= ========================= ===== ==========================================

Store words are striped over groups of four banks. Word w lies in bank
4 (w / 256) + (w mod 4), so a lane that streams a PDU visits the four banks of
its group in turn and each bank is read at most every fourth cycle. The reset
ring layout gives each lane its own group, so lanes never contend for a bank.
The crossbar still lets any lane read any bank, for other layouts.

Ring r (lane r / 8, channel r mod 8) keeps its descriptors in descriptor bank
r / 4, so a lane's channels 0 to 3 use its even bank and channels 4 to 7 its
odd bank. A ring may hold up to 256 entries, inside its bank. Each bank
chooses its own access in every cycle. The push write goes first. Otherwise
the bank prefetches for one of its four rings, and a pop refill from the lane
takes the bank instead, late in the cycle. A lane's two banks therefore work
independently, and an ingress write holds only a lane read of the same bank.

Each output buffer is used as one 64 x 512 memory. A gather register pairs the
incoming words, and pair writes alternate with pair reads, so that one word per
cycle moves each way on single-port banks. A block's odd last word is written
alone. An empty buffer passes the lane's word straight to the encoder port.
Using the two banks as even and odd words instead loses a word on a two-cycle
encoder stall (design review R3).

Pipeline and latency
--------------------

The numbers are cycles after the grant is accepted, when nothing contends.

===== =========================================================================================
Cycle Step
===== =========================================================================================
0     grant accepted, bucket and configuration rows read when the pipeline slot is free
1     channels sorted by priority, round-1 quotas, buckets debited, plan taken by the idle lane
2     first segment picked from the prefetched heads, CE subPDUs set up
3     remaining-grant loop closes the step, and its granted request addresses the bank
4     SRAM read and crossbar into the register at the lane's input
5     byte rotation and merge into the lane's output register
6     lane's output register drives ``encN_tvalid`` through the output buffer's bypass
===== =========================================================================================

An idle lane takes its plan straight from the compute stage. The plan register
holds a plan only while its lane is still busy with the previous block, and the
lane takes it from there in its first idle cycle. Closing two heads in one loop
step would save the same cycle, but it needs two descriptor pops and two store
reads per lane and cycle, and a second subtract in the loop.

The hand-off puts the sort, the quotas and the lane's first pick behind the
configuration and bucket SRAMs in one cycle. The placement of the flow of
commit 7961e90 meets setup there, and sign-off reads setup at SS with 24.7 ps
to spare on the routed design (``runs/30_hold_fixed_after_routing``).

The first word is out 5 + k cycles after the grant, where k is the number of
loop steps up to the one that fills it. A lane reads one store word and pops one
descriptor per cycle, so a step closes one MAC SDU subPDU, or two PDUs of up to
14 bytes for one ring and UE that share a store word as a pair. The word starts
with the CEs that fit, c bytes in all (7 for the contention resolution identity,
2 for the timing advance and 1 each for DRX and long DRX). A segment of 30 bytes
or more fills the word in its first step, and the shortest subPDU is an unpaired
1-byte PDU with its 2-byte subheader, so the word is full after at most
ceil((32 - c) / 3) steps. If the loop ends first, because fewer than 3 bytes are
left, a split piece has filled the block or no channel has more to send, the
padding step follows in the next cycle. At most ten 3-byte subPDUs lie below
byte 32, so that step is step 11 at the latest.

================================================ ========= ===== ======
CEs due                                          c (bytes) k     Cycles
================================================ ========= ===== ======
none, DRX alone or long DRX alone                0 or 1    11    16
any other mix of timing advance, DRX, long DRX   2 to 4    10    15
contention resolution identity alone             7         9     14
identity and one or two of the others            8 to 10   8     13
all four                                         11        7     12
================================================ ========= ===== ======

The worst uncontended case is therefore 16 cycles: eleven unpaired 1-byte PDUs
spread over any of the eight channels with no CE, DRX alone or long DRX alone, or
ten of them with the padding closing the word. A pair that its channel's round-1
quota cuts sends its PDUs in two steps, as unpaired PDUs do, and a long
segment's continuation words follow the step that filled the first word, so
neither gives a longer case. One channel of 1-byte pairs fills the word in 6
steps (11 cycles). A simulator probe on commit addd934, which adds two timing
changes to the frozen RTL, gave each row of the table with eleven unpaired
1-byte PDUs on eight channels, and 16 cycles for ten of them under a 30- to
34-byte grant and under a 500-byte grant whose rings run dry. On the frozen RTL
the workload run, which times these unpaired cases with every set of CEs due,
measures at most 16 cycles.

A PDU that does not fit the bytes left and is not split is returned in a step
that moves no bytes, and it ends its channel for the block, as a pair that fits
only its first PDU does. The pick may already have taken the next PDU of that
ring for the following step, which then returns it unsent as well. Each channel
can end once ahead of the first word, so a grant smaller than the PDUs staged
for it can take up to 16 more steps. Ten 1-byte PDUs and, on every channel, a
refused 40-byte TM PDU with a 1-byte PDU behind it, under a 33-byte grant, took
32 cycles in the same probe, and one refused PDU after ten 1-byte ones took 17.
The 16-cycle limit therefore holds only while no PDU is refused ahead of the
first word. This case is open. The workload run stages it on each lane, with
two of the ten 1-byte PDUs on channels 0 and 1, and measures 32 cycles.

To meet this latency, the store and the output buffer leave out two registers.
The store has no bank control register, so a granted lane request drives the SRAM's address and
enables through the bank arbitration in its own cycle. Only the ingress write is
registered, with its data, in the store channel. The pending write blocks its
bank for the lanes' reads, so a read of a word that is still being written waits
for it. The output buffer's bypass is a mux instead of a register. While the
buffer holds no word, the encoder port shows the lane's output register through
one mux whose select is a register. A word that the encoder refuses moves into
the output buffer's own output register and stays on the port from there. Both
paths now end at a fixed pin in the cycle in which they start. The SRAM inputs
will lose the SRAM clock lead of about 40 ps once the clock tree is built, and
the port paths must fit the lane's register, the mux and the port buffer into
the 360 ps output budget.

Remaining-grant loop
--------------------

The loop closes in one cycle. It subtracts the next segment's length plus its
2- or 3-byte subheader (both PDUs for a pair) from the 18-bit remainder, decides
whether the segment fits or must be split, and adds the consumed bytes to the
5-bit alignment. The stage before it precomputes each head's length with its
subheader and the L-field format, so the loop holds one subtract, one compare and
the selection of the next channel. Its budget is 60% of the period after
placement.

The loop ends when fewer than 3 bytes are left, after a split, or when the pick
finds no channel with more to send. The padding step follows in the next cycle,
because it starts from those conditions rather than from the loop's done flag,
which is set a cycle later.

Throughput
----------

With PDUs of 32 bytes or more the block packs one 32-byte ingress word per cycle
(``large_ingress_permille``, goal 1000). Ingress writes one store word per cycle,
and each lane streams one word per cycle from its own bank group. The first step
of a segment reads its first store word and places the subheader and up to 32
data bytes behind the partial output word, so it can end two bytes into a third
word. The lane's shifter therefore holds up to 34 bytes, and when it holds a
whole word the next step that starts a subPDU or the padding sends that word
alone. That step reads nothing, and it only comes where the subheaders make the
output longer than the store reads, so a lane takes one cycle per store word or
per output word, whichever is more, and the padding that closes a block takes
one more cycle for each word that the loop leaves unsent.

With PDUs of 1 to 30 bytes each lane closes one MAC SDU subPDU per cycle
(``small_lane_permille``, goal 1000), on data staged before the grants. Four lanes
at one subPDU per cycle need four PDUs per cycle, and ingress delivers at most
one, so the rate is measured with ingress idle. While ingress runs, a lane loses
each cycle in which ingress writes the descriptor bank of the ring it reads, or
its bank group. With ingress spread evenly over the four descriptor banks, that
costs a lane one cycle in four at most, and only while it reads the bank being
written. The workload run measures 951 permille for one lane while ingress
writes to every lane (``small_lane_with_ingress_permille``, sign-off bench run
on commit 99170ab), against 783 with one descriptor bank per lane (commit
2780594). A 31-byte PDU makes a 33-byte subPDU, and a lane closes 32 such subPDUs
in 33 cycles.

Sizing
------

``LANES`` on ``orrisroot_tbm`` sets the size, within 2 to 5, planned at 4. Each lane
brings a packer lane, an output buffer with its two SRAMs and an encoder stream. ``LANES`` is chosen at the first synthesis to come nearest
78,000 placed cells, and the memories, streams and floorplan follow it. The first
synthesis gave 163,603 cells at four lanes and 93,853 at two (counts by unit in
``runs/01_first_synthesis.rst``). With 10 to 15% of buffering added at placement,
two lanes come nearest, so ``LANES`` = 2. The block then has 28 SRAMs (16 store,
4 bucket and configuration, 4 descriptor and 4 output buffer banks) and two
encoder streams. The reset ring layout gives each of the 16 rings 64 store
words, so that the whole store is in use and each lane reads only its own two
bank groups.

The descriptor memory does not follow the lane count. It is always four banks
of 256 entries, 1,024 in all, shared out evenly over the lanes, so ``LANES``
must divide 4 (2 or 4 within the range). At two lanes each lane has two banks
of four rings, and at four lanes each has one bank of eight. The reset layout
gives each ring an equal share of its bank, 64 entries at two lanes, to match
its 64 store words, so that the 16 rings use all 1,024 entries.

Floorplan
---------

The outline is a 2:1 rectangle, long edges east and west, at 62% starting
utilization (cells and macros over the core). With A the synthesized cell area
and M the macro area, the core is W = sqrt((A + M) / 0.62 / 2) wide and 2W tall.
At two lanes the 28 macros take M = 39,549 um2 (20 x 1,556 + 4 x 1,404 +
4 x 702). The outline was fixed at RTL freeze from the synthesis of commit
7704807, whose cells take A = 12,268 um2 with scan flops, so the core is
204.12 x 408.24 um (62.18% utilization) and the die 206.28 x 412.56 um, or
85,103 um2 against the 87,000 um2 that the outline goal allows. The frozen RTL
of commit 6f3af56 synthesizes to 12,338 um2, which gives the same core at
62.27%. The scripts
derive it from the netlist, so that the late kit update's ECO keeps it by
keeping the netlist's area.

The data flows from west to east: RLC ingress enters on the west edge, crosses
the west store column into the store channel, the lanes read the store through
the crossbar, and each lane's stream leaves over its output buffers on the east
edge. Lane N sits level with its two bank groups (store rows 4N to 4N + 3 of
both columns) and its output buffers, so its common read path runs straight
east. Coordinates are in the die, as placed.

======================== ===================== =================================================
Region                   x (um)                Content
======================== ===================== =================================================
south band               whole width, y < 16   clock root, reset and scan ports
prioritization column    1.1 to 17.8           bucket SRAMs above configuration SRAMs, y 74 to 410
prioritization channel   17.8 to 32.1          prioritization logic and ingress below it
store column west        32.1 to 65.4          eight store banks (even numbers)
store channel            65.4 to 93.1          write bus, bank arbitration, crossbar
store column east        93.1 to 126.4         eight store banks (odd numbers)
lane strip               126.4 to 172.0        lane 0 south, lane 1 north, each with its two
                                               descriptor banks stacked against the store
output buffer column     172.0 to 205.2        each lane's two output buffer banks
north band               y above 391.6         grant input, register port
======================== ===================== =================================================

The north band is 18.83 um high at this size. Its rows run along the band, so
they keep their tap cells.

Every channel that holds rows is at least 14 um wide, because narrower rows get
no tap cells, and any narrower gap is blocked. Stacked SRAMs stand 0.144 um
apart, because the pin nearest a macro's lower corner sits 48 nm above its edge
and a wire into it broke M4 spacing to an abutting macro below. Rows stop
0.216 um short of every macro side, so that the M1 and M2 rails end clear of
the macros' obstructions. The macros block M1 to M4 only, so
M5 to M7 route over them. The store channel carries two 256-bit read buses and
the write bus, and is the routing hot spot. Its width is checked on the first
placement's congestion map.

============ ================================================================
Edge         Pins
============ ================================================================
north        grant over the prioritization channel, register port with
             ``clk_reg`` and ``rst_reg_n``
west         RLC ingress and status, y 16 to 100 um
east         each lane's encoder stream within its lane band
south        ``clk_core`` at x = 2 um, ``rst_core_n``, scan and test ports
============ ================================================================

The grant pins lie between x 14 and 60 um, over the prioritization channel,
because the grant's UE addresses all four prioritization SRAMs in the cycle in
which it arrives. The file ``flow/orrisroot_tbm/pin_order.txt`` gives every
pin's edge, place, layer and centre. It is written by ``make pin-order`` from
the placed design, and the floorplan check fails on any pin that is not where
the file puts it.

Clock tree
----------

The clock arrives at the southwest corner, while the lanes and output buffers,
which hold most of the flip-flops, sit against the far east edge. A hand-placed
trunk at double width and spacing runs east along the south band on M6 from a
root buffer at the pin, and feeds three spines on M7: up the prioritization
channel, the store channel and the lane strip. Tap buffers at each spine's load
centres drive leaf trees that the tree builder balances to the latest tap. Every
leaf tree has exactly one clock-gate level below its tap (a functional gate, or
an always-enabled gate of the same cell at the head of an ungated tree), because
the tree builder does not balance gated against ungated branches below a
hand-built trunk (design review R9).

============================== ========
Budget at SS                   ps
============================== ========
pin to taps                    200
taps to registers              140
margin                         40
insertion limit                380
skew over all registers        60
============================== ========

The SRAM clock pins are clocked one stage above the registers' gates, so that
they lead the registers' mean arrival by about 40 ps at SS and 20 ps at FF. That takes most of the
SRAMs' 50 ps hold requirement off their input pins and gives the read paths the
same time. ``clk_reg`` gets a root buffer at its pin and a small tree of its own
in the north band, with the same limits. Shift mode runs both clocks from
one tester edge, and the register port's crossings from ``clk_reg`` into
``clk_core`` end at scan flops' D pins. With ``scan_en`` high every scan flop
takes SI, so D never reaches its latch, but the kit's scan flop keeps setup
and hold checks on D that no condition turns off. The shift-mode constraints
therefore leave hold untimed from registers to the D pins of the scan flops,
with the reason written beside the exception; setup stays, and so do the
chains, their lockup latches, the SRAMs and the clock gates. The proof is the
floorplan check's scan enable check, which fails unless every scan flop's SE
pin is driven from ``scan_en`` through buffers alone. The register clock
therefore gets no delay: until commit ebe04a7 delay buffers ahead of its root
brought its registers to the core registers' mean arrival, over the 380 ps
limit at SS, since an early register clock had broken those crossings' hold
by 259 ps at SS (``runs/20_full_signoff``).

The tree is built by ``flow/orrisroot_tbm/clock.tcl`` on the placed design, and
every object in it is found by query. The spines run midway between the macro
columns that bound each channel. The core is cut into bands of 50 um, and each
spine's share of a band is a region with one tap at the median height of its
clock pins. Repeaters spaced evenly at about 100 um carry each spine from the
trunk to the middle of its taps, where a binary tree of branch buffers splits
each group of taps at its middle, so that all taps of a spine are reached
after the same number of stages and nearly the same wire. One branch buffer
drives the taps within 200 um. The root, trunk, spine, branch and tap buffers
are BUFx16f cells, and their nets have a rule of double width and spacing and
are held to M6 and M7.

The leaf trees below the taps are built as follows.

* Each clock gate of the netlist is copied into every region where its
  registers lie, with the same enable and test enable, and a copy drives at
  most 30 registers within 20 um, so that the tree below it has one level.
  The original gate is then removed.
* The registers that no gate drives are grouped the same way behind
  always-enabled gates of the same cell (ICGx1), whose enable is tied high and
  test enable tied low by tie cells. They are created in the layout with
  ``set_dont_touch``, because synthesis removes a gate with a constant enable.
* Hand-placed leaf drivers (BUFx12) on the tap net drive the gates' clock
  pins, at most 8 gates within 30 um each.
* Each SRAM gets an always-enabled gate of its own on the tap net, which
  drives the clock pin through a BUFx12 beside it. The SRAM is thus one stage
  above the registers' gates.
* The tree builder makes a tree on every gated net. It balances each of these
  nets alone, so delay buffers are then added until the registers' mean
  arrivals meet. The delay that every gate below a spine, tap or leaf driver
  needs is put once ahead of that cell, and the rest ahead of the gate. Last,
  each SRAM's gate gets delay until the SRAM leads the registers' mean arrival
  by 40 ps at SS.

``make check-clock`` reads the built tree at SS, TT and FF in both modes, and
measures insertion and skew over the register clock pins of each clock on the
placement's wire estimate. It reports the SRAMs' lead on the registers' mean
arrival beside them, and fails where a register clock pin has no arrival or a
limit is passed. Insertion is the latest late arrival and skew the spread of
late arrivals, with the constraints' derates. ``CHECK_DB`` and ``CHECK_SPEF``
take it to the final extraction. The tree is balanced on the placement's wire
estimate, which put the registers' mean arrival at 418.3 ps, and routing
spreads the far taps: untrimmed, run C's final layout reached its registers at
420.6 to 485.0 ps with 64.4 ps of skew at SS
(``runs/30_hold_fixed_after_routing.rst``).

After routing, the trim stage (``flow/trim.tcl``) extracts the routed layout
with OpenRCX as sign-off does (``flow/extract.tcl``: the kit's rules and each
cut layer's resistance from the kit's wire figures) and corrects the tree on
that extraction, in three steps:

* Every clock cell goes to its SLVT twin, which shares its footprint and pins,
  so that the routed wires stay.
* Delay buffers are taken out above the latest register, the one nearest to
  the register first, while the latest register is over 368 ps and the
  arrivals keep within 56 ps, or within their spread at the start of the pass
  where routing spread them further. Each buffer's loads join its input net,
  which is routed again. The stage extracts again and repeats, up to three
  passes.
* Then, in rounds, the nearest clock gate, leaf driver and delay buffer above
  every register still over 368 ps go one size up (``ICGx1`` to ``ICGx2`` to
  ``ICGx3``, ``BUFx12`` to ``BUFx16f``, ``BUFx2`` to ``BUFx3`` to
  ``BUFx4``). A round stands only if the latest register comes earlier and
  the arrivals keep within the skew target, or within their spread at the
  start where that is larger. The sized cells are legalized with every other
  cell locked and their nets routed again.

The targets stand 12 ps under the insertion limit and 4 ps under the skew
limit, for the wires routed again, the hold repair behind the stage and the
late kit update's heavier wires. The stage ends with an extraction of its
database. Run 39's routed tree reached its registers at 350.6 to 431.1 ps at
SS. The stage took out 669 of its 922 delay buffers in three passes and sized
517 cells, and the final layout reaches the core registers at 324.4 to 371.2 ps
with 46.8 ps of skew at SS, 260.1 to 302.9 ps at TT and 226.6 to 268.5 ps at
FF, in both modes, with the SRAMs from 14.7 ps behind to 38.4 ps ahead of the
registers' mean arrival at SS (``runs/39_ingress_room_at_a_free.rst``).
The register clock reaches its registers at 207.3 to 240.7 ps at SS, because
its tree runs to the core reset's synchronizer on ``clk_reg``, which is placed
beside ``rst_core_n`` on the south edge.

The fix stage (``flow/fix.tcl``) then reads that extraction and repairs slew
with ``scan_en`` and ``test_mode`` free, setup to 4 ps by sizing and
buffering, and hold at every corner and mode to 4 ps, keeping 27 ps of setup
and the clock tree. It routes the changed nets again. The late kit update's
ECO aims its setup repair at the same 4 ps. The trim's
rerouted clock nets, with their double width and spacing, can stand a track
over their gcell edges' adjusted capacity in the global route, which detailed
routing resolves; the fix stage fails on such an edge only on a net that it
routes itself. The final stage extracts as sign-off does, so that its report
agrees with sign-off.

Power grid
----------

The cells' rails are on M1 and M2. M5 straps run over the whole core and land on
the macros' M4 rails. M6 and M7 straps are sparse, at most a tenth of their
tracks, because M7 is the top signal layer. M8 and M9 carry a mesh whose M9
straps are the block's VDD and VSS pins. Static IR drop is at most 3% per rail at
the workload's power, with 1.8 mW per 64x256, 1.6 mW per 256x128 and 1.0 mW per
256x64 macro (53.6 mW for the 32 macros).

Scan and clock gating
---------------------

There are 24 scan chains, balanced to within one flop and stitched by location
after global placement. Behind the clock tree, each chain's flops are put in
order of their clock leaf, with the chain's members and ends kept, so that a
shift path seldom crosses between leaves. That cut the leaf changes along the
chains from about 14,000 to about 2,000, and with them the hold buffers on scan
inputs. ASAP7's SDFH scan flops have only QN, so the chains
invert, and the scan shift test accounts for it. A chain that passes between the
two clock domains gets a lockup latch. No chain ends on a synchronizer's first
stage, and the asynchronous flops of the reset synchronizers stay off the chains.
Clock gates are ASAP7 ICG cells behind ``tbm_clock_gate``, with the test enable on
``scan_en``. Every lane, every output buffer, the store write path, the refill
engine and the register file have their own gates.

RTL freeze
----------

The RTL was first frozen at commit 8fd54c3, after the first full pass to GDS.
Four descriptor banks (F1 of ``doc/design_review.rst``), the grant latency
(F2), the grant's path into the prioritization SRAMs (F7) and the review rows
S6, S7 and S9 changed it again, up to commit 7704807. Two failing tests, the
lane's rate on segments whose subheader ends in the last bytes of an output
word and a register access across a core reset, changed it at commit 4651929.
A third, a PDU dropped for room that its ring frees in the cycle of its first
beat or the cycle before, changed it last, and it is frozen at commit 6f3af56.
A later RTL change needs a reason from a report, a review finding or a failing
test.

Late kit update
---------------

After first sign-off the kit update bans the fractional-drive inverters and
buffers, the full-adder and majority cells and the SLVT XOR and XNOR gates, and
raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7. The frozen design
is closed on the kit as installed, with a setup margin of 3% of the period at SS
and a local cell density of at most 70% everywhere, to leave room for the ECO,
which swaps each banned instance, repairs by sizing and buffering, and routes
incrementally with macros, pins and outline unchanged.

``make kit`` applies the update by script (``flow/kit/update.py``) over the
installed kit and writes the updated copy into ``build/kit``. The installed kit
is never edited. The copy rewrites only what the update changes and links every
other file to the installed one, so it takes about 10 MB.

======================== =================================================================
Path                     Content
======================== =================================================================
``build/kit/asap7``      the platform for the ECO's flow (``PLATFORM_DIR``), with the banned
                         cells barred by ``dont_use`` in the Liberty files that hold them,
                         and scaled ``setRC.tcl`` and ``rcx_patterns.rules``
``build/kit/signoff``    the Liberty of the sign-off corners (LVT, RVT and SLVT at SS, TT
                         and FF) with the banned cells removed
``build/kit/banned.txt`` each banned cell with its rule, for the ECO
======================== =================================================================

Banned cells
~~~~~~~~~~~~

The script finds the banned cells by query in every Liberty file of the kit, of
all four Vts (LVT, RVT, SLVT and SRAM) at SS, TT and FF. A cell's kind comes from
the truth tables of its output functions: an inverter or buffer has one input
and one output, a full adder a majority and a three-input parity output, a
majority gate one majority output and an XOR gate one parity output, either
polarity. The kind must agree with the name (``INV``, ``CKINV``, ``BUF``, ``HB``,
``FA``, ``MAJ``, ``XOR``, ``XNOR``), and the Vt of the name with that of the file,
or the update stops.

ASAP7 writes the drive after ``x`` with ``p`` for the decimal point. Among its
inverters and buffers the drives are xp33 and xp67 (``INV`` and the hold buffers
``HB1`` to ``HB4``), x5p33, x6p67 and x9p33 (``CKINVDC``), and whole drives from x1
to x24, some with ``f`` or ``DC`` after them. A drive counts as fractional when
its name holds ``p``, so that the three clock inverters with such drives fall
under the ban too. This wider reading cannot leave a banned cell in the design,
and the kit keeps ``CKINVDC`` at x8 and x10 to x20, of which the final layout
below uses x14, x16 and x20. Other cells with such drives (x1p5, xp5, xp25 and so on) are not
inverters or buffers and stay. The half adder ``HAxp5`` is neither a full adder nor an XOR
gate and stays too.

================================== ========== ===== ============================================= ==========
Rule                               Cells/Vt   Cells Names                                         Instances
================================== ========== ===== ============================================= ==========
fractional inverters and buffers   9          36    ``INVxp33``, ``INVxp67``, ``HB1xp67`` to          25,236
                                                    ``HB4xp67``, ``CKINVDCx5p33``, ``x6p67``,
                                                    ``x9p33``
full adders                        1          4     ``FAx1``                                      1,156
majority gates                     3          12    ``MAJIxp5``, ``MAJx2``, ``MAJx3``             205
SLVT XOR and XNOR gates            6 (SLVT)   6     ``XOR2`` and ``XNOR2`` at xp5, x1 and x2      451
================================== ========== ===== ============================================= ==========

The instance counts are those of the final layout of the flow of commit
f78271b, 27,048 of its 142,626 placed cells other than fill, decap, taps and
macros, so the ECO will touch about one cell in five. The flow has changed
since, so these counts only give the ECO's scale. Most are the hold buffers
``HB1xp67`` and the inverters ``INVxp33`` and ``INVxp67`` in RVT. Since commit
2a82b2e repair may not use the fractional-drive inverters and buffers, so
only synthesis maps them: run C's final layout (``runs/30_hold_fixed_after_routing``)
holds 2,487 of them (5 of them ``HB1xp67``), 1,225 full adders and majority gates and 348 SLVT XOR and
XNOR gates, and its ECO changed 7,912 instances
(``runs/33_kit_update_eco_on_run_c``).

A ban is applied in two ways, because the ECO and sign-off need different
things. In ``build/kit/asap7`` each banned cell keeps its Liberty group with
``dont_use : true`` added, so that the ECO can read and time the signed-off
database, which holds banned instances, while synthesis, repair and the ECO
never choose them. In ``build/kit/signoff`` the banned cells are removed, so that
a banned instance left in the ECO's layout or netlist has no timing view, and
sign-off fails on it (``constrained`` item ``views``, ``size``, ``structure``,
``gatesim`` and ``power``).

Wire capacitance
~~~~~~~~~~~~~~~~

The copy of ``setRC.tcl``, which sets the flow's wire estimate, and of
``rcx_patterns.rules``, the extraction rules that both the flow's final stage and
sign-off read for ASAP7, scale every capacitance of a wire on M1 to M3 by 1.10
and on M4 to M7 by 1.06, exactly, in decimal. A wire's coupling and fringe to
other layers count as its own layer's. Resistance, distances, vias, M8, M9 and
the resistance-only tables (``RESOVER``) are unchanged. The flow's signal and
clock wire figures stand for wires on every layer, so they take the larger share.

============= ================== ================== =================
Estimate      Installed (fF/um)  Updated (fF/um)    Share
============= ================== ================== =================
M1            1e-10              1.1E-10            1.10
M2            1.84542E-01        2.029962E-01       1.10
M3            1.53955E-01        1.693505E-01       1.10
M4            1.89434E-01        2.0080004E-01      1.06
M5            1.71593E-01        1.8188858E-01      1.06
M6            1.76146E-01        1.8671476E-01      1.06
M7            1.47030E-01        1.558518E-01       1.06
signal wires  1.73323E-01        1.906553E-01       1.10
clock wires   1.44549E-01        1.590039E-01       1.10
============= ================== ================== =================

The kit gives M1 a token capacitance in its estimate, since its own fit came out
negative, and the update scales that token too. Extracted with OpenRCX from the
final layout of the flow of commit f78271b, the wires of its 149,850 nets carry
386.63 pF with the installed rules and 413.89 pF with the updated ones, 7.05%
more, which lies between the two shares as the mix of layers gives.

Check and ECO sign-off
~~~~~~~~~~~~~~~~~~~~~~

``make check-kit`` holds the copy to this section. It finds the banned cells
again, compares every rewritten Liberty file with the installed one line by
line (one ``dont_use`` line in each banned cell and nothing else, or the banned
cells' groups gone and nothing else), has the timer (``sta``) read each of them
and list the barred, buffer and inverter cells, checks that every other file is
a link to the installed one, and compares each capacitance in ``setRC.tcl`` and
``rcx_patterns.rules`` with the installed value times its share, and every
other figure for equality. It prints ``KIT PASS`` or ``KIT FAIL``. Set
``KIT_COPY`` to check another copy. It failed on a copy whose M2 rules were
scaled by 1.05 (331 entries) and on one with ``INVx1_ASAP7_75t_R`` barred at TT
(two findings, the second from the timer).

``signoff/orrisroot_tbm_eco.toml`` judges the ECO at the same limits. It includes
the locked limits and the block's configuration, takes each corner's Liberty
from ``build/kit/signoff`` and its extraction rules from ``build/kit/asap7``,
freezes ports, pins, pin order, outline and placement against the signed-off
layout, and records the number of instances changed (``instances_changed``,
cells added, removed and resized). Run it with ``-D
results=build/orrisroot_tbm_eco``. It needs the ECO's ``final.def``, ``final.gds``
and a synthesized netlist ``synth.v`` without banned cells in that folder, the
signed-off ``build/orrisroot_tbm/final.def``, the copy from ``make kit``, and,
under ``[frozen]`` ``except``, the cells that the ECO removes or moves, which
``make eco`` writes as ``frozen_except.toml`` in its folder. The frozen table keeps no logic, since the start's banned
cells have no view there. The ``equiv`` and ``rtl`` checks judge the function.
An early run of this configuration (``signoff run --early``) on the final layout
of the flow of commit f78271b, which still holds banned cells, failed
``constrained`` on its ``views`` item with the 29 banned masters of that layout,
as it must before the ECO. ``make eco`` writes ``build/orrisroot_tbm_eco``,
and this configuration's slack, electrical, frozen and size checks judged
its run on the four-bank build (``runs/32_kit_update_eco_four_banks``) and
then on run C (``runs/33_kit_update_eco_on_run_c``).
