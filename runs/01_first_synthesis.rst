First synthesis and the lane count
==================================

The full RTL was synthesized at SS with the project's synthesis script, once
with ``LANES`` = 4 and once with ``LANES`` = 2, each unit kept as its own module so
that the cells can be counted by unit. Both runs used 4 threads and the
functional constraints. Slack figures at this stage use ideal clocks and
fan-out wires and are not judged here.

========================== ============== ==============
Unit                       LANES = 4      LANES = 2
========================== ============== ==============
packer lane, each          19,714-20,114  19,976-20,180
output buffer, each        4,078-9,441    9,426-9,490
descriptor queues          16,264         8,244
segment store              14,278         7,519
prioritization             10,627         9,048
ingress                    7,803          5,168
register port              5,901          3,429
status merge               1,836          1,317
total cells                163,603        93,853
registers                  31,361         18,799
cell and macro area (um2)  64,512         48,789
========================== ============== ==============

The architecture's estimate was 82,000 synthesized cells and 18,600 flip-flops
at four lanes. The RTL as written has about twice that: each lane carries two
byte rotators, a 64-byte merge window and per-channel quota precomputation
(about 20,000 cells), each output buffer about 2,700 registers, and the
descriptor queues a two-deep head prefetch for every ring. Hold, scan and repair
buffering add about 10 to 15% at placement.

The sizing rule sets ``LANES`` within 2 to 5 to come nearest 78,000 placed cells.
Four lanes give about 180,000 placed cells, three about 145,000 and two about
105,000, so ``LANES`` = 2. Two lanes also stay inside the 110,000 synthesized
cells that sign-off handles on this machine in one level. The memories follow
the count: 16 store banks, 4 bucket and configuration banks, 2 descriptor banks
and 4 output buffer banks, 26 SRAMs, and two encoder streams. The estimate is
corrected here. No logic was trimmed or added to reach a size.

At four lanes the output buffers of lanes 2 and 3 count about 4,100 cells
against 9,400 for lanes 0 and 1. The cause was not looked into, because the
choice of two lanes does not depend on it.
