Budgeted clock tree, balanced on its routed extraction
======================================================

This trial's scripts (the budgeted tree, the shift-mode exception and the
register clock without its delay) are not in the landed flow. They were
written on the 26-SRAM build of ``22_port_names_and_shift_hold`` while the
four-bank design of ``27_four_descriptor_banks`` was built with the branch
tree, and they still miss the SLVT share and leave four router violations, so
they were kept apart until they run on the four-bank design. In this record,
"the landed build" and "the landed tree" are those of
``22_port_names_and_shift_hold``. Only the scan enable check of
``flow/check_floorplan.tcl`` is in the landed flow.

Four trees had missed the clock limits of 380 ps of insertion and 60 ps of
skew at SS. The last of them, in ``22_port_names_and_shift_hold``, read 420.4
to 498.1 ps with 77.6 ps of skew routed, and its register clock was delayed to
411.3 to 421.5 ps for shift-mode hold. This run takes the placement of that
flow (the build of commit 4531939, 26 SRAMs) through a fifth tree, built to a
delay budget per level and balanced on a routed extraction, and through a
shift-mode exception that lets the register clock's delay go. The clock tree,
routing and final stages were run by hand with the Makefile's environment and
4 threads. Figures are at SS unless a corner is named.

Cause
-----

The landed tree was balanced on the placement's estimate, which routing did
not keep. Read level by level on the landed build, the estimate after the tree
and the final extraction gave these late arrivals at each level's inputs:

============================ ==================== ====================
Level inputs                 estimate (ps)        routed (ps)
============================ ==================== ====================
spine repeaters              59.1 to 123.4        51.0 to 122.6
branch buffers               141.9 to 205.2       139.8 to 239.6
taps                         226.7 to 291.7       236.4 to 344.2
leaf drivers                 267.8 to 326.0       279.8 to 381.2
gates                        292.9 to 374.1       307.8 to 432.7
buffers below the gates      357.3 to 410.4       372.2 to 469.0
registers                    410.4 to 437.8       420.4 to 498.1
============================ ==================== ====================

Routing moved the spines apart. Averaged over each spine's gates, the latest
register came 12.3 ps later than estimated on the lane spine, 44.7 ps on the
prioritization spine and 59.3 ps on the store spine. Two things made it so.
The trunk's rule of double width asked for 64 nm on M6 and M7, whose width
table holds only 32, 160, 288 nm and up, so the router drew all 1,230 of its
segments at the default width (``TAPER`` in the DEF), and a spine read 14 ohm
per um. In the store channel, the routing hot spot, a branch net of 188 um
carried 47.5 fF, 36.2 fF of it coupling, against 30.4 and 15.7 fF on the lane
spine.

The rest of the insertion was stages. Below each tap the clock passed a
``BUFx12`` leaf driver, an ``ICGx1_ASAP7_75t_R`` (40 ps into the 2.6 fF of one
buffer) and a ``BUFx16f`` of its own tree, about 140 ps in all, and six LVT
stages reached the farthest taps.

Budget and tree
---------------

The budget per level is in the specification's clock section: 305 ps of
stages, 35 ps of balancing delay and trim and 40 ps of margin against the
380 ps limit, and a skew budget of 60 ps. The tree was changed as follows.

* Each netlist gate is copied as an ``ICGx8DC_ASAP7_75t_SL``, which drives up
  to 30 registers directly, so the tree below each gate is gone. The RTL
  wrapper keeps its ``ICGx1``.
* The root, spine, branch and tap buffers are ``BUFx24_ASAP7_75t_SL``, the leaf
  drivers ``BUFx16f_ASAP7_75t_SL``. Each spine has one repeater and one branch
  buffer for all its taps, on 160 nm wide M7.
* Each spine keeps 1 um clear of the M7 supply straps. The prioritization
  spine lay on a strap pair at x = 24.7 to 25.6 um and moved to 23.4 um.
* The SRAM gates drive their SRAMs directly, one stage above the registers.
* The delays are ``BUFx4f_ASAP7_75t_L``. A ``BUFx2`` ahead of the new gate's
  5.9 fF clock pin added up to 45 ps, where the balance counted 24.

Three trees were built on the same placement, each changed by what the
previous one showed.

Tree 1 was balanced on global routes, routed afresh in each of five rounds.
The latest gate moved by up to 50 ps from round to round, and the stage's
repair of long clock wires then put a ``BUFx12f`` behind each spine's first
repeater (``wire135190`` to ``wire135192``), after the balance. On global routes
it read 347.0 to 405.8 ps with 58.7 ps of skew, and it was not routed. Repair
of long clock wires was taken out and the trunk's nets held by dont_touch.

Tree 2 was balanced on global routes that later rounds changed only
incrementally, which converged (gates' registers at 308.0 to 346.8 ps). Routed,
it gave 259.8 to 339.5 ps with 79.8 ps of skew. Global routing had put the
prioritization and store branch nets partly on M4 and M5 (31 guides on M5 and
24 on M4 for the store branch), where the router kept 345 um of it on M7, so
those spines were routed 25 to 70 ps earlier than global routes said, and the
lane spine 3 to 19 ps earlier.

Tree 3, the one committed, is balanced on the extraction of a full route in
the clock tree stage. The stage logged:

.. code-block:: text

   flow: gates' registers reached from 235.3 to 304.5 ps on the routed tree, before balancing
   flow: gates' registers reached from 260.5 to 307.2 ps on the routed tree, after 227 delay buffers
   flow: added 405 delay buffers and slowed 1090 gates by their Vt, balanced to 304.5 ps, registers' mean arrival 285.2 ps

Of the 1,388 gates, 530 became LVT and 560 RVT. The two routes took about
13 minutes each, and the stage 54 minutes in all. After the stage, with the
wires removed, the placement's estimate read 321.2 to 409.6 ps with 88.4 ps of
skew and global routes 294.3 to 369.6 ps with 75.3 ps, while the final
extraction gave 280.6 to 318.8 ps with 38.3 ps. Neither estimate would have
served to balance this tree.

Figures of ``make check-clock``
-------------------------------

On the final extraction of tree 3 (``CHECK_DB`` and ``CHECK_SPEF`` of the final
stage). The shift mode gives the same figures.

======== ========== ================= ========= ================= ==============
Corner   Clock      Insertion (ps)    Skew (ps) SRAM lead (ps)    Result
======== ========== ================= ========= ================= ==============
SS       clk_core   280.6 to 318.8    38.3      28.1 to 64.4      pass
TT       clk_core   219.1 to 249.5    30.4      18.0 to 51.3      pass
FF       clk_core   186.2 to 215.5    29.4      11.0 to 44.3      pass
SS       clk_reg    140.9 to 160.7    19.8      none              pass
TT       clk_reg    107.5 to 122.3    14.8      none              pass
FF       clk_reg    89.1 to 100.8     11.8      none              pass
======== ========== ================= ========= ================= ==============

Tree 2 passed at TT and FF and failed skew at SS:

.. code-block:: text

   flow: func SS clk_core: 20245 registers, insertion 259.8 to 339.5 ps, skew 79.8 ps, earliest arrival 224.2 ps, 26 SRAMs lead by 5.3 to 69.9 ps
   flow: ERROR clk_core: skew 79.8 ps is over 60 ps

Late arrivals at each level's inputs at SS, routed:

============================ ==================== ==================== ====================
Level inputs                 landed tree          tree 2               tree 3
============================ ==================== ==================== ====================
spine repeaters              51.0 to 122.6        42.3 to 47.0         45.1 to 68.0
branch buffers               139.8 to 239.6       91.7 to 96.5         95.7 to 116.2
taps                         236.4 to 344.2       154.9 to 224.9       153.8 to 210.8
leaf drivers                 279.8 to 381.2       202.2 to 294.4       201.9 to 256.8
gates                        307.8 to 432.7       204.0 to 325.8       201.6 to 299.6
registers                    420.4 to 498.1       259.8 to 339.5       280.6 to 318.8
============================ ==================== ==================== ====================

The latest register of tree 3 (``u_segment_store/write_data[230]``, on the
prioritization spine) is reached through the root at 37.1 ps, one delay at the
spine's repeater (30.4 ps), the repeater and trunk wire (27.5 ps), the spine
wire and branch buffer (69.7 ps), the branch wire and tap (66.5 ps), the leaf
driver (38.8 ps) and an RVT gate (46.3 ps), 318.8 ps in all.

Shift-mode hold
---------------

In shift mode ``scan_en`` selects SI at every scan flop, yet the kit's
``SDFHx1`` to ``SDFHx4`` have hold and setup checks on D with no condition,
beside those under ``!SE``. The timer turns the conditional ones off under the
case analysis and keeps the others, so shift mode timed every functional path
into a scan flop's D pin, among them the register port's crossings from
``request_addr`` into ``access_addr``, which the delayed register clock had been
balancing. These paths do not exist in shift. ``constraints/shift.sdc`` now cuts
hold from the registers to the scan flops' D pins. The first form, a full
false path to the D pins, failed sign-off's ``constrained`` check (crossings in
shift lost their bound), and a hold-only form failed it too, for 441 ports
whose hold it cut. The form kept for tree 3 keeps setup and the ports' hold.

The proof is the new scan enable check of ``flow/check_floorplan.tcl``, which
traces each scan flop's SE pin through buffers and inverters to ``scan_en``.
It passed on the landed placement (20,335 of 20,335 scan flops) and failed on a
copy of that DEF with one SE tied low and one behind an inverter:

.. code-block:: text

   check:   g_lane[0].u_output_buffer/assign_pointer[0]$_SDFFE_PP0P_/SE is driven from TIELOx1_ASAP7_75t_L
   check:   g_lane[0].u_output_buffer/assign_pointer[1]$_SDFFE_PP0P_/SE is driven from scan_en inverted
   check: FAIL scan_enable: 20333 of 20335 scan flops take SE from scan_en through buffers

On the landed build's final extraction, timed by a scratch script in shift
mode alone, the scan flops' D pins held 59 failing hold ends at SS (worst
-25.1 ps) and 1,157 at FF (worst -56.3 ps, ``control_access``); with the
exception 2 and 48 remain, all from input ports. With the register clock's
source latency set 240 ps earlier, to stand for its delay taken out, the
exception left no new miss at either corner: the chains cross between the
clocks only through lockup latches, which hold for half a cycle.

Sign-off on the landed build (``signoff run signoff/orrisroot_tbm.toml --only
slack,exceptions,constrained -D results=BUILD``), with the landed constraints in
``22_port_names_and_shift_hold`` and with the exception here:

============================= ========================= =========================
Shift-mode hold               landed constraints        with the exception
============================= ========================= =========================
SS                            -11.2 ps                  met
TT                            -36.3 ps                  -5.8 ps, 3 ends
FF                            -56.5 ps                  -23.9 ps, 174 ends
worst path                    request_addr to           the store's write data
                              access_addr               into an SRAM
============================= ========================= =========================

What shift mode misses now is the same store write data into the segment store
SRAMs that functional mode misses at TT and FF. The register clock's delay was
then taken out of the trial's clock tree script.

Flow figures
------------

Slack in ps at SS from the stages' own reports; hold over the stage's scenes,
and at the final stage over both modes at SS and FF.

============================= ====================== ====================== ======================
Figure                        landed build           tree 2                 tree 3
============================= ====================== ====================== ======================
clock tree WNS / TNS          -206.8 / -101,224      -150.8 / -51,750       -204.9 / -72,079
global route WNS / TNS        -132.2 / -78,623       -178.4 / -84,806       -161.4 / -111,058
final WNS / TNS               -143.4 / -84,557       -169.3 / -19,142       -145.9 / -51,797
final hold, func SS           -37.5                  -2.2                   +3.9
final hold, shift SS          -25.1                  +6.8                   +9.4
final hold, func FF           -70.3                  -47.6                  -37.3
final hold, shift FF          -58.7                  -34.3                  -31.4
SLVT share, final             30.0%                  31.2%                  32.6%
router violations             0                      0                      4
============================= ====================== ====================== ======================

Tree 2 was built and routed with the first form of the shift exception (a
full false path to the D pins), and tree 3's clock tree and routing stages with
the hold-only form; only tree 3's final report read the form kept, so
the routing stage did not repair the input ports' hold in shift. The tree's own
SLVT cells (32 ``BUFx24``, 242 ``BUFx16f`` and 298 gates) are 0.4% of the cells;
the rest of the SLVT share is the routing stage's repair, which took it from
24.2% after the tree to 32.6%, over the 28% limit, as it had taken the landed
build to 30.0%.

Open and not run
----------------

The routing stage of tree 3 ended with four M2 end-of-line violations on two
signal nets (``_098279_`` at x = 23.2 um, y = 72.7 um and ``net21203`` at
x = 149.6 um, y = 366.3 um), which its two rounds of new routes and a third
round with another seed did not clear, so the stage stopped after saving its
database, and the final stage was run by hand on it.

On tree 3's final netlist the scan shift simulation passed (``make scan-shift``
with the chain list of the clock tree stage, 24 chains), and on its final DEF
the scan enable check passed for all 20,335 scan flops. Not run on this build:
the sign-off and the equivalence check of the final netlist, whose gates are
now other cells of the same function. The next design, with 28 SRAMs, was not
built.
