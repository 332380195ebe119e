Orrisroot-TBM interface
=======================

Orrisroot-TBM builds downlink MAC PDUs. You stage RLC PDUs in the block over the
ingress stream, you send one grant per transport block, and the block returns the
MAC PDU of that transport block on the encoder stream of the granted lane. For
every block it reports back to the RLC what it took, split and returned. This
page gives what is seen at the ports and registers, fully enough to verify the
block from. Byte 0 of any word is bits 7:0, and a multi-byte field of a MAC or
RLC header is big-endian, as in the 3GPP specifications.

The block has two lanes (``LANES`` = 2, set by the sizing rule of ``doc/specification.rst``) and eight logical channels per UE. All
ports except the register port are synchronous to ``clk_core``.

Clocks and resets
-----------------

============== ====== ==============================================================
Port           Dir    Description
============== ====== ==============================================================
``clk_core``   in     core clock, 1,105.92 MHz (904.224 ps)
``clk_reg``    in     register-port clock, 125 MHz, asynchronous to ``clk_core``
``rst_core_n`` in     core reset, active low, asserted asynchronously
``rst_reg_n``  in     register-port reset, active low, asserted asynchronously
============== ====== ==============================================================

Both clocks must run while their reset is asserted, because every register
outside the reset synchronizers has a synchronous reset.

Reset of the core domain alone
   Every lane, ring, queue, output buffer and the status queue is emptied, the
   control and ring registers return to their reset values, and staged PDUs
   are lost. The memories keep their contents, but the bucket state is cleared
   row by row after the reset ends, one row every second core cycle (512
   cycles). ``grant_ready`` stays low until the clear has ended. ``rlc_tready``,
   ``rlc_sts_valid`` and every ``encN_tvalid`` are low from the first
   ``clk_core`` edge after ``rst_core_n`` is asserted until the reset ends,
   because the reset acts on the clock. The reset ends inside the block on the
   third ``clk_core`` edge after ``rst_core_n`` rises, once it has passed the
   two synchronizer stages: ``rlc_tready`` is low after the first and second
   of those edges and high after the third. A block that the reset cuts short
   ends without ``encN_tlast``. The block takes the first beat after the reset
   as the first beat of a PDU, so the RLC must drop a PDU that the reset cut
   and start again at the first beat of a PDU.
   A register request that is pending on the register port is held (no
   ``reg_ack``) until the core domain is out of reset and has then carried it
   out, so a write that the reset cuts can be carried out both before and after
   the reset. A request to the bucket or channel configuration memories is held
   until the clear has ended.

Reset of the register domain alone
   The register port returns to idle and ``reg_ack`` goes low. The core domain
   keeps running, and every register keeps its value, because only the core
   reset returns the registers to their reset values. A request that was in
   flight when ``rst_reg_n`` was asserted may or may not have been carried out.

Minimum reset length
   ``rst_core_n`` must be low for at least 8 ``clk_core`` cycles and
   ``rst_reg_n`` for at least 4 ``clk_reg`` cycles. These lengths cover the two
   synchronizer stages and the pipelines and handshakes that each reset clears.
   The resets may be asserted and released in any order and at any time.

No port accepts a transfer while the logic behind it is in reset or, for the
grant port, while the bucket clear runs.

Grant input
-----------

================= ====== ======================================================
Port              Dir    Description
================= ====== ======================================================
``grant_valid``   in     grant word valid
``grant_ready``   out    the block accepts the grant word in this cycle
``grant_data``    in     96-bit grant word, fields below
================= ====== ======================================================

A grant is accepted in a cycle in which ``grant_valid`` and ``grant_ready`` are
both high. ``grant_data`` must be stable while ``grant_valid`` is high and
``grant_ready`` is low.

============ ======== ==========================================================
Field        Bits     Description
============ ======== ==========================================================
``ue``       7:0      UE index, 0 to 255
``tb_bytes`` 25:8     transport block size in bytes, 1 to 262,143
``lane``     28:26    lane that builds the block, 0 or 1
``harq``     32:29    HARQ process, copied to the encoder stream's TUSER
``ce_due``   36:33    MAC CEs due: bit 33 timing advance, 34 DRX, 35 long DRX,
                      36 contention resolution identity
``ta``       44:37    timing advance command CE byte (TAG ID in 44:43, command 42:37)
``cri``      92:45    UE contention resolution identity, CE byte k is bits 45+8k+7:45+8k
reserved     95:93    ignored
============ ======== ==========================================================

A grant whose ``lane`` is 2 or more, or names a lane disabled in ``CONTROL``, is
accepted and discarded, and ``GRANT_ERRORS`` counts it. The lane enable is
checked when a grant is accepted and at the first beat of a PDU, so blocks
accepted before ``CONTROL`` clears it are built in full and PDUs begun before
it are kept. Grants for one lane are built in the order they are accepted. The
next grant for a lane starts only after that lane has closed its previous
block, including the sweep described below. Grants for different lanes are
built at the same time.

RLC PDU ingress
---------------

================ ====== ============================================================
Port             Dir    Description
================ ====== ============================================================
``rlc_tdata``    in     256-bit data, PDU byte 32w+k in bits 8k+7:8k of beat w
``rlc_tkeep``    in     byte enables, all ones except possibly on the last beat
``rlc_tuser``    in     PDU attributes, fields below, equal on every beat of a PDU
``rlc_tlast``    in     last beat of the PDU
``rlc_tvalid``   in     beat valid
``rlc_tready``   out    the block accepts the beat in this cycle
================ ====== ============================================================

One AXI4-Stream packet is one RLC PDU. On the last beat ``rlc_tkeep`` must be a
contiguous run of ones from bit 0, with at least one bit set.

=========== ======= ==============================================================
Field       Bits    Description
=========== ======= ==============================================================
``ue``      7:0     UE index
``lane``    10:8    lane whose ring receives the PDU
``channel`` 13:11   logical channel 0 to 7 (MAC LCID is channel + 1)
``kind``    15:14   RLC header kind: 0 TM, 1 UM, 2 AM data, 3 AM control
=========== ======= ==============================================================

Each (lane, channel) pair has its own ring in the segment store and in one of
the two descriptor banks of its lane, and each PDU, or pair, takes one entry
of its descriptor ring. A PDU is dropped, and reported as ``DROPPED`` on the
status port, if its lane is 2 or more or disabled, if its ring has no free word
for one of its beats, if its descriptor ring is full at its last beat, or if it
is longer than 8,191 bytes. A dropped PDU never stalls the stream: ``rlc_tready``
stays high. ``rlc_tready`` goes low only in reset and while drop reports wait
to enter the status queue. It stays high until at least four reports wait, and
the exact number is free.

A PDU occupies ceil(length / 32) consecutive words of its ring, from byte 0 of a
word. Two consecutive PDUs on the stream that go to the same ring, belong to the
same UE and are each 14 bytes or shorter share one word (the first at bytes 0
to 13, the second at bytes 16 to 29) and one descriptor, so that a lane can
close both in one cycle. The block holds a lone short PDU for up to 8 cycles to
find its partner and then writes it alone. Pairing therefore needs the RLC to
stage the PDUs of one UE and channel back to back.

The RLC must keep its own count of free space in each ring from the status
reports, so that it rarely sends a PDU that is dropped. The space of the PDUs
that a ``RETURNED`` record reports is free when the record is sent. That of the
PDUs that a block's ``SERVED`` records report, the split PDU included, is free
only once the block's ``BLOCK`` record is sent, because the lane reads those
PDUs after the ``SERVED`` records leave and reads nothing while its encoder
stream is stalled.

Consumption status
------------------

================== ====== ==========================================
Port               Dir    Description
================== ====== ==========================================
``rlc_sts_valid``  out    status record valid
``rlc_sts_ready``  in     the RLC accepts the record in this cycle
``rlc_sts_data``   out    64-bit status record, fields below
================== ====== ==========================================

=============== ======= ===================================================================
Field           Bits    Description
=============== ======= ===================================================================
``kind``        2:0     1 ``SERVED``, 2 ``RETURNED``, 3 ``DROPPED``, 4 ``BLOCK``
``ue``          10:3    UE
``lane``        13:11   lane
``channel``     16:14   channel (0 for ``BLOCK``)
``count``       26:17   PDUs (see below)
``bytes``       44:27   bytes (see below)
``split_bytes`` 58:45   bytes taken from a split PDU, or HARQ process for ``BLOCK``
reserved        63:59   0
=============== ======= ===================================================================

========== ===================================================================================
Kind       Meaning
========== ===================================================================================
SERVED     one per channel that sent any bytes in the block: ``count`` PDUs were sent whole
           (a pair counts as two), with ``bytes`` bytes of RLC PDU in total, the split
           piece not included; if ``split_bytes`` is not 0, the next PDU of the ring
           was split and its first ``split_bytes`` bytes were sent. The RLC must stage
           the rest again.
RETURNED   one per channel from which the closing sweep removed PDUs: the next ``count``
           PDUs of the ring, ``bytes`` bytes in total, were removed unsent
DROPPED    one per dropped PDU, ``count`` = 1 and ``bytes`` its length as received
BLOCK      one per block, last: ``count`` MAC SDU subPDUs in the block (saturating at
           1,023), ``bytes`` = ``tb_bytes``, ``split_bytes`` [3:0] = HARQ process and
           [13:4] = 0
========== ===================================================================================

At the close of a block the lane sends its ``SERVED`` records in channel order 0 to
7, then its ``RETURNED`` records in channel order, then ``BLOCK``. Records of one
lane keep this order. Records of different lanes and ``DROPPED`` records
interleave, and no source waits behind another for long: the drop reports and
each lane have a buffer of one record, and while the status queue (four
records) has room it takes one record a cycle from these buffers in turn
(round robin over the drop reports, lane 0 and lane 1). A record that is
waiting in its buffer therefore enters the queue behind at most one record of
each other source, even under a steady stream of dropped PDUs.

Encoder streams
---------------

Each lane N has one AXI4-Stream master.

=================== ====== ===============================================================
Port                Dir    Description
=================== ====== ===============================================================
``encN_tdata``      out    MAC PDU byte 32w+k in bits 8k+7:8k of word w
``encN_tkeep``      out    all ones, except on the last word: the low (tb_bytes mod 32)
                           bits, or all ones when tb_bytes is a multiple of 32
``encN_tuser``      out    [7:0] UE, [11:8] HARQ process, [14:12] lane, [15] first word
``encN_tlast``      out    last word of the transport block
``encN_tvalid``     out    word valid
``encN_tready``     in     the encoder accepts the word in this cycle
=================== ====== ===============================================================

A block of ``tb_bytes`` bytes is exactly ceil(tb_bytes / 32) words. The encoder may
hold ``encN_tready`` low for any time. The output buffer of the lane absorbs at
least 120 words or 23 whole blocks, whichever comes first, before the lane
stops.

MAC PDU content
---------------

The lane fills the transport block in this order.

1. MAC CEs that are due, each as a 1-byte subheader (R, R, LCID) and its body, in
   this order. Each CE that fits whole into the bytes left is placed, and one
   that does not fit is left out:

   ============================== ====== ===========================================
   CE                             LCID   Body
   ============================== ====== ===========================================
   contention resolution identity 62     6 bytes, ``cri`` byte 0 first
   timing advance command         61     1 byte, ``ta``
   DRX command                    60     none
   long DRX command               59     none
   ============================== ====== ===========================================

2. MAC SDU subPDUs in logical-channel priority order. A subPDU is a subheader and
   one RLC PDU or the first piece of one. The subheader is 2 bytes (R = 0, F = 0,
   LCID, 8-bit L) when L is 255 or less, else 3 bytes (R = 0, F = 1, LCID, 16-bit L).
   The LCID is the channel number plus one.

3. Padding: if any bytes are left, one padding subheader (LCID 63, the byte
   0x3F) followed by zero bytes up to ``tb_bytes``.

Logical-channel prioritization
------------------------------

Each UE has per channel a configuration (rate in bytes per slot, bucket depth in
bytes, priority 0 to 15, 0 first) and a signed 32-bit bucket. The block reads
the UE's buckets when the grant enters the bucket pipeline. That is at or
shortly after acceptance or, while an earlier grant for the same lane still
waits for that lane, once the lane starts the earlier grant's block. The
correction of an earlier block of the UE may or may not be applied by then.
The block sorts the UE's channels by priority, ties by channel number, and
gives each channel a round-1 quota of its bucket where that is positive and 0
otherwise, at most 262,143 bytes. It debits every bucket by its quota at once,
so that a second grant for the same UE sees the debit.

The lane then serves the channels.

* Round 1 visits the channels with a quota above 0, in priority order. A channel
  sends PDUs while its quota is not used up (bytes sent so far are below the
  quota). A PDU started with quota left is sent whole if it fits the bytes left.
* Round 2 visits every channel again in priority order and sends PDUs without a
  quota, until the block is full or no channel has more to send.
* A channel takes part only while the head PDU of its ring belongs to the
  granted UE. A head PDU of another UE ends the channel for the block. An empty
  ring only passes the channel over, and a PDU that reaches it later in the
  block may still be sent.
* A PDU that fits the bytes left (subheader included) is sent whole. One that
  does not fit is split if it is a UM PDU whose SI field is not 00 or an AM data
  PDU, and if the piece after its subheader holds at least 8 bytes. The piece
  then fills the block to its last byte, or to one byte short when a 3-byte
  subheader would not leave room. Otherwise the PDU ends its channel for the
  block. TM PDUs, AM control PDUs, complete UM PDUs (SI = 00, which carry no
  sequence number) and the PDUs of a pair are never split.
* In the first piece of a split the lane sets the low bit of SI, the
  "more segments follow" bit (bit 6 of byte 0 for UM, bit 4 for AM), so that
  00 becomes 01 and 10 becomes 11. The rest of the PDU is returned through the
  ``SERVED`` record, and the RLC stages it again with its own segment header.
* A block ends when fewer than 3 bytes are left, after a split, or when no
  channel can send more. The rest is padding.

When a block closes, each channel's bucket is corrected by its quota minus the
RLC PDU bytes that it sent (subheaders not counted), so that the bucket is
debited by exactly what was sent. Buckets may go negative, and bucket
arithmetic saturates at -2^31 and 2^31 - 1. Once per slot (``SLOT_PERIOD`` core
cycles) every bucket of every UE gains its rate and is then limited to its
depth. A refill pass over the 256 UEs takes 512 to 2,048 core cycles, and at
most one cycle more for each grant that is discarded or waits for its lane. A
slot that ends during a pass is merged into one more pass after it.

Closing sweep
-------------

Once the loop has ended and the block's last store word has been requested, the
lane removes from the head of each of its eight rings every PDU of the granted UE,
until the ring is empty or its head belongs to another UE, and reports them as
``RETURNED``. The sweep stops on a head that ingress has not yet finished
writing. A ring therefore never blocks on a UE that is not granted again, and
the RLC stages the returned PDUs again when it wishes. The status records of a
block may reach the status port before its last word reaches the encoder
stream.

Latency and throughput
----------------------

From the cycle in which a grant is accepted to the cycle in which the first word
of its block is valid on ``encN_tvalid`` must take at most 16 cycles when nothing
contends (the lane is idle, the buckets and rings are ready, and no other lane
or ingress uses the lane's banks). The present design takes 5 + k cycles, where k
is the number of loop steps up to the one that fills the first 32 bytes of the
block, which is at most 16 cycles for every mix of PDU sizes and CEs due. A PDU
that is refused ahead of the first word, because it does not fit the grant and
cannot be split, costs a step of its own, so a grant smaller than the PDUs
staged for it can take up to 32 cycles. This miss is open.

With PDUs of 32 bytes or more, the block packs one 32-byte ingress word per
cycle. With PDUs of 1 to 30 bytes staged before the grants in the default ring
layout, each lane closes one MAC SDU subPDU per cycle, and a pair of short PDUs
counts as two. A lane loses the cycles in which ingress writes its descriptor
bank or its store banks. A 31-byte PDU gives a 33-byte subPDU, and a lane
closes 32 such subPDUs in 33 cycles.

Register port
-------------

============== ====== ==================================================================
Port           Dir    Description
============== ====== ==================================================================
``reg_req``    in     request, held high until ``reg_ack``
``reg_we``     in     1 write, 0 read, stable while ``reg_req`` is high
``reg_addr``   in     register (word) address, stable while ``reg_req`` is high
``reg_wdata``  in     write data, stable while ``reg_req`` is high
``reg_ack``    out    one ``clk_reg`` cycle: the access is done, ``reg_rdata`` is valid
``reg_rdata``  out    read data, valid in the ``reg_ack`` cycle
============== ====== ==================================================================

All register-port signals are synchronous to ``clk_reg``. After ``reg_ack`` the
requester drops ``reg_req`` for at least one ``clk_reg`` cycle before the next
request. An access takes about 8 ``clk_reg`` cycles. Unmapped addresses read as 0,
ignore writes and are acknowledged. Bits outside a register's fields read as 0
and ignore writes.

================= ========================= ==== ============ ====================================================================================
Address           Name                      Acc  Reset        Fields
================= ========================= ==== ============ ====================================================================================
0x0000            ``ID``                    RO   0x54424D01   block identifier
0x0001            ``CONTROL``               RW   0x00000003   [1:0] lane enable
0x0002            ``STATUS``                RO   0            [0] bucket clear done
0x0003            ``SLOT_PERIOD``           RW   552,960      [19:0] core cycles per slot, 0 stops refill, 1 to 2,047 not allowed
0x0004            ``DROPS``                 RO   0            dropped PDUs, wraps, counted as each report leaves ingress (up to five behind)
0x0005            ``GRANT_ERRORS``          RO   0            discarded grants, wraps
0x0100 + r        ``RING_WORDS[r]``         RW   see below    [9:0] first store word, [26:16] size in words
0x0200 + r        ``RING_DESC[r]``          RW   see below    [7:0] first entry in its bank, [24:16] size
0x1000 + 8u + c   ``CHANNEL_CONFIG[u][c]``  RW   none         [13:0] rate, [27:14] depth, [31:28] priority
0x2000 + 8u + c   ``BUCKET[u][c]``          RW   cleared      signed 32-bit bucket in bytes
================= ========================= ==== ============ ====================================================================================

Ring r (0 to 15) is lane r / 8, channel r mod 8. Store word w lies in bank
4 (w / 256) + (w mod 4), at row (w mod 256) / 4. The descriptors of ring r lie
in descriptor bank r / 4, one of 4 banks of 256 entries. Lane n thus owns
banks 2n and 2n + 1, with channels 0 to 3 in the even bank and 4 to 7 in the
odd one. ``RING_DESC`` gives the ring's first entry inside its bank and its
size in entries, 1 to 256. A size of 0 leaves the ring without entries, so
every PDU for it is dropped.

The reset layout gives ring r the store words 64r to 64r + 63 and the entries
64 (r mod 4) to 64 (r mod 4) + 63 of descriptor bank r / 4, so the 16 rings
use all 1,024 entries. Lane 0 then reads only store bank groups 0 and 1 and
lane 1 only groups 2 and 3. Change the ring registers only while the block is
idle (no staged PDUs and no grant in progress). A ring of any other layout
must lie inside the store and inside its descriptor bank (first entry plus
size at most 256), and rings must not overlap.

``CHANNEL_CONFIG`` is not reset. Write it for every UE and channel in use before
its first grant. ``BUCKET`` and ``CHANNEL_CONFIG`` accesses run through the bucket
pipeline and are acknowledged only after the clear has ended.

Where requests meet
-------------------

============================================= ====================================================
Case                                          Outcome
============================================= ====================================================
two grants for one UE on different lanes      the second sees the first one's debit; the
                                              corrections at close are applied in close order
grant and ``BUCKET`` write on one row         applied in the order they enter the bucket
                                              pipeline, which is free; no update is lost
grant and ``CHANNEL_CONFIG`` write, one row   the grant uses the old or the new value; free
refill and a debit, correction or write       each is one read-modify-write in one pipeline;
on one row                                    none is lost, their order is free
ingress and a lane on one store bank          ingress writes first, the lane waits a cycle
ingress and a lane on one descriptor bank     ingress writes first and the lane's read of that
                                              bank waits a cycle, while a read of the lane's
                                              other bank goes ahead
two lanes on one store bank                   the bank serves them in turn (round robin)
ingress push and a lane on one ring           a PDU whose descriptor is written while the lane
                                              examines the ring may or may not join the block
register write to a ring while busy           not allowed; the outcome is undefined
============================================= ====================================================
