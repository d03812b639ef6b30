Port interface
==============

This page describes what you see at the pins and registers of lmp_port, the live-migration
fabric port, in enough detail to verify the block from outside. The fabric engine talks to it on
the west edge, the storage back end on the east edge, and the peer port and the register ring on
the north edge. Everything except the ring runs on clk at 900 MHz. The ring runs on ring_clk at
250 MHz, asynchronous to clk. The reasons behind the rules are given in the Live-migration port
specification.

Ports
-----

Every stream is a valid/ready handshake on the rising edge of its clock. A transfer happens in a
cycle in which valid and ready are both 1. A valid output stays at 1 with its data and side-band
unchanged until the transfer, and the port expects the same of its inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 9 61

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     - 
     - Core clock, 1.111 ns. 10 ns in scan shift.
   * - rst_n
     - in
     - 1
     - async
     - Reset of the clk domain, active low, synchronised inside.
   * - ring_clk
     - in
     - 1
     - 
     - Ring clock, 4.0 ns. 10 ns in scan shift.
   * - ring_rst_n
     - in
     - 1
     - async
     - Reset of the ring domain, active low, synchronised inside.
   * - scan_en
     - in
     - 1
     - clk
     - Scan shift enable.
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan and BIST test. Forces the migration domain powered, unclamped, clocked and out
       of reset.
   * - scan_in, scan_out
     - in, out
     - 8
     - clk, ring_clk
     - Scan chains. Bit 6 is the ring_clk chain, bit 7 the migration partition's chain.
   * - mig_pwr_en
     - out
     - 1
     - clk
     - Request for the switched rail VDDM. 1 whenever test_mode is 1.
   * - mig_pwr_good
     - in
     - 1
     - async
     - VDDM is up, synchronised inside.
   * - fab_sq_valid, fab_sq_ready
     - in, out
     - 1
     - clk
     - Capsule handshake.
   * - fab_sq_data
     - in
     - 256
     - clk
     - Capsule beat.
   * - fab_sq_last
     - in
     - 1
     - clk
     - 0 on the first beat of a capsule, 1 on the second.
   * - fab_sq_qid
     - in
     - 8
     - clk
     - Host queue ID, equal on both beats.
   * - fab_cq_valid, fab_cq_ready
     - out, in
     - 1
     - clk
     - Completion handshake toward the host.
   * - fab_cq_data
     - out
     - 128
     - clk
     - Rewritten completion entry, or 0 on an interrupt-only beat.
   * - fab_cq_irq
     - out
     - 1
     - clk
     - Raise the interrupt fab_cq_vector with this beat.
   * - fab_cq_irq_only
     - out
     - 1
     - clk
     - The beat carries only an interrupt released by an unmask.
   * - fab_cq_vector
     - out
     - 8
     - clk
     - Interrupt vector. Valid when fab_cq_irq is 1.
   * - fab_db_valid, fab_db_ready
     - in, out
     - 1
     - clk
     - Doorbell handshake.
   * - fab_db_data
     - in
     - 64
     - clk
     - Doorbell word.
   * - fab_rej_valid, fab_rej_ready
     - out, in
     - 1
     - clk
     - Reject handshake.
   * - fab_rej_kind
     - out
     - 1
     - clk
     - 0 for a capsule, 1 for a doorbell.
   * - fab_rej_qid
     - out
     - 8
     - clk
     - Host queue ID of the rejected item.
   * - fab_rej_data
     - out
     - 64
     - clk
     - Bits 63:0 of the capsule's first beat, or the doorbell word.
   * - be_sq_valid, be_sq_ready
     - out, in
     - 1
     - clk
     - Capsule handshake toward the back end.
   * - be_sq_data
     - out
     - 256
     - clk
     - Remapped capsule beat.
   * - be_sq_last
     - out
     - 1
     - clk
     - 0 on the first beat, 1 on the second.
   * - be_sq_qid
     - out
     - 8
     - clk
     - Back-end queue binding of the host queue, equal on both beats.
   * - be_cq_valid, be_cq_ready
     - in, out
     - 1
     - clk
     - Completion handshake from the back end.
   * - be_cq_data
     - in
     - 128
     - clk
     - Completion entry with the back-end CID.
   * - peer_tx_valid, peer_tx_ready
     - out, in
     - 1
     - clk
     - Message beats toward the peer port.
   * - peer_tx_data, peer_tx_last
     - out
     - 128, 1
     - clk
     - Beat, and 1 on the last beat of a message.
   * - peer_rx_valid, peer_rx_ready
     - in, out
     - 1
     - clk
     - Message beats from the peer port.
   * - peer_rx_data, peer_rx_last
     - in
     - 128, 1
     - clk
     - Beat, and 1 on the last beat of a message.
   * - ring_in_data, ring_in_frame
     - in
     - 16, 1
     - ring_clk
     - Ring words from the previous node.
   * - ring_out_data, ring_out_frame
     - out
     - 16, 1
     - ring_clk
     - Ring words to the next node, one ring_clk cycle after they came in.

Sustained rates
~~~~~~~~~~~~~~~

The port takes one capsule (two beats) every two cycles and one completion every two cycles,
also while a migration of other queues runs. be_cq_ready is 0 in the cycle after each completion
that it takes, so back-end completions arrive at most every other cycle. A completion taken in
cycle 0 with nothing in its way has fab_cq_valid at 1 in cycle 6.

Formats
-------

Submission capsule
~~~~~~~~~~~~~~~~~~

A capsule is a 64-byte NVMe submission entry in two beats, bytes 0 to 31 first, byte 0 in bits
7:0. Bits 31:16 of the first beat hold the command ID (CID).

On be_sq the port sends exactly the beats it took, except that bits 31:16 of the first beat hold
the back-end CID ``{generation[5:0], tag[9:0]}``. The tag is the tracker entry, 0 to 1,023, and is
not given out again while its command is in flight. The generation is the port's choice. Your
back end returns this CID unchanged in its completion.

Completion entry
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - On be_cq_data
     - On fab_cq_data
   * - 63:0
     - command specific
     - unchanged
   * - 79:64
     - ignored
     - SQ head: the newest head reported for the queue, never moving backward
   * - 95:80
     - ignored
     - SQ ID: the host queue ID
   * - 111:96
     - back-end CID
     - host CID of the command
   * - 112
     - ignored
     - phase of the CQ slot that the entry takes
   * - 127:113
     - status
     - unchanged

A back-end CID that matches no command in flight, or the generation of a finished one, is a
stray. The port drops it, sets ERR_STATUS bit 0 and counts it in STRAY_COUNT. A late duplicate
is taken as a completion when its tag has been given out again with the same generation, which
the port's 6-bit count of allocations repeats every 64 allocations.

The SQ head of a command is the queue's head after that capsule. A completion reports it unless
the queue already reported a newer head. The port compares heads within half the SQ size, so an
SQ whose outstanding commands span half its size or more can report either.

Entries of one queue leave in the order their completions arrived on be_cq. The port writes CQ
slots from the queue's CQ tail and advances it by one per entry, and the phase starts at 1 and
flips each time the tail wraps. An entry for slot s leaves only while
``(s - head) mod 2^size < 2^size - 1``, where head is the CQ head that the host last wrote. Until
then the entry is parked inside the port, and entries of other queues pass it.

The port takes a capsule only while the queue's CQ has a slot for its completion. A capsule is
rejected when the queue's outstanding commands and the entries between CQ head and CQ tail
already fill the ``2^size - 1`` usable slots, which is when ``(submitted - head) mod 2^size =
2^size - 1``, where submitted counts the capsules that the queue took before this one. The head
is the last CQ head written by the doorbells taken on fab_db in the same cycle as the capsule's
first beat or earlier. A doorbell taken later may or may not count. A capsule rejected for room
sets ERR_STATUS bit 2, as one rejected for its queue's state does. An entry therefore waits for
room only for the few cycles until the port has applied the CQ head that let its capsule in, and
a host that leaves its CQ full holds back only its own capsules. This holds while each host
moves its CQ head only forward over entries it has taken. A CQ head written backward, or beyond
the CQ tail, can park entries until the host corrects it, and while that queue's entries fill
the port's ordering window no completion of any queue is taken.

Each completion reads the queue's interrupt word. With the mask clear it leaves with fab_cq_irq
at 1 and fab_cq_vector set. With the mask set it leaves with fab_cq_irq at 0 and sets pending. A
Q_IRQ write that leaves the mask clear while pending is set sends one beat with fab_cq_irq_only
and fab_cq_irq at 1, fab_cq_vector set to the vector written and fab_cq_data at 0, and clears
pending.

Doorbell and reject
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - fab_db_data bits
     - Field
   * - 15:0
     - new pointer value; the port keeps the bits below the queue's size
   * - 23:16
     - queue ID
   * - 24
     - 0 for SQ tail, 1 for CQ head
   * - 63:25
     - reserved, returned unchanged in a reject

A capsule is rejected when its queue is not ACTIVE, or when the queue's CQ has no slot for its
completion (see Completion entry). A reject has no effect on any queue. For a rejected capsule
the fabric engine sends the whole capsule again to the queue's current owner. A capsule rejected
for room is taken only after a CQ head doorbell of its queue, so the fabric engine holds it back
until it has sent one and goes on with the capsules of other queues meanwhile. The port treats
each capsule alone. Either command of a fused pair can be rejected while the other is taken, and
a fused pair needs a CQ with at least two usable slots (CQ size 2 or more). For a rejected
doorbell it sends the newest value it holds for that queue and pointer, in order with its other
doorbells, and never the returned word, because a stale pointer sent again would move the
pointer backward.

Queue states
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Capsules
     - Doorbells
     - Q_IRQ writes
   * - 0
     - FREE
     - rejected
     - rejected
     - taken
   * - 1
     - ACTIVE
     - forwarded while the CQ has room
     - applied
     - taken
   * - 2
     - QUIESCED
     - rejected
     - applied
     - taken
   * - 3
     - FROZEN
     - rejected
     - applied
     - taken
   * - 4
     - PENDING
     - rejected
     - rejected
     - refused
   * - 5
     - RELEASING
     - rejected
     - rejected
     - refused

Completions are never rejected.

Peer messages
~~~~~~~~~~~~~

Every message starts with a header beat, and peer_tx_last or peer_rx_last marks its last beat.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 127:112
     - start code 0x4C4D
   * - 111:104
     - type: 1 IMAGE, 2 ACK, 3 NAK, 4 COMMIT
   * - 103:96
     - image number
   * - 95:88
     - first target slot at the receiver
   * - 87:79
     - queue count, 1 to 256 (256 is 0x100)
   * - 78:76
     - NAK reason: 1 CRC error, 2 a target slot not FREE, 3 malformed message
   * - 75:0
     - 0

An IMAGE is the header, the payload, and a trailer beat with the CRC-32 in bits 31:0 and 0 above.
The CRC uses the IEEE 802.3 polynomial, reflected, with initial and final value 0xFFFFFFFF, over
every earlier beat of the message, bit 0 of each beat first. This is the common CRC-32 of the
beats' bytes in order, byte 0 of a beat being bits 7:0. Each queue is a 192-bit record: word S in
bits 63:0, word C in 127:64 and the interrupt word in 191:128, laid out as in the Live-migration
port specification, section Queue context. Queues go in pairs, in range order. A pair takes three
beats: the context (bits 127:0) of the even queue, the context of the odd queue, then both
interrupt words, the even queue's in bits 63:0. An odd last queue takes two beats: its context,
then its interrupt word in bits 63:0 with 0 above. An IMAGE of n queues is 2 + (3n + 1) / 2
beats, rounded down, which is 386 for 256 queues.

A COMMIT is the header, one 64-bit record per queue, two to a beat with the even queue in bits
63:0 (0 in the upper half after an odd last queue), and a CRC trailer. A record holds the SQ tail
in bits 11:0, the CQ head in 23:12 and the interrupt word bits 9:0 in 33:24, with 0 above. The
COMMIT carries the IMAGE's image number, target slot and count.

ACK and NAK are one header beat. They carry the image number, target slot and count of the IMAGE
they answer, and a NAK its reason. The receiver also answers an applied COMMIT with an ACK of the
same form, which carries the COMMIT's image number, target slot and count. Answers go only between
messages, never inside one.

An outgoing message that the port gives up after its header has left ends early with a trailer
whose CRC is wrong, so the receiver always sees it fail.

Register ring
-------------

Frames
~~~~~~

A frame is two 16-bit words, each marked by ring_in_frame. The node registers every word and
drives it on ring_out one ring_clk cycle later. It takes the cycle after a framed word 0 as word 1
whether or not it is framed, so a short frame cannot shift the alignment of later frames. Words
outside a frame pass unchanged.

.. list-table::
   :header-rows: 1

   * - Word 0 bits
     - Field
   * - 7:0
     - register address
   * - 11:8
     - hop count; a node that sees a non-zero count decrements it and serves nothing
   * - 12
     - not taken, set by the addressed node
   * - 13
     - done, set by the addressed node
   * - 15:14
     - operation: 0 none, 1 read request, 2 write, 3 read fetch

Word 1 carries the write data, or the read data on a served fetch, and otherwise passes
unchanged. A frame with hop count 0, an operation, and neither done nor not taken is addressed to
this node, which marks it done or not taken and nothing else.

The node has one request buffer. A write or read request is done when the buffer is free, and
not taken while it holds an earlier request. The clk side applies the buffered request and then
frees the buffer, so a write has taken effect before the node serves any later write or read
request. A fetch returns the data of the last read request with done set, or comes back not taken
while that read is still being served. A fetch that meets a buffered write returns the last read
data with done set. Software sends a frame again when it comes back not taken.

Register map
~~~~~~~~~~~~

Registers are 16 bits. Unused bits and unused addresses read 0, and writes to them or to
read-only registers outside 0x21 to 0x28 are ignored. W1C bits clear when written with 1, and an
event in the same cycle wins over the clear.

.. list-table::
   :header-rows: 1
   :widths: 7 20 9 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x4C50
     - 
   * - 0x01
     - PWR_CTRL
     - RW
     - 0
     - [0] migration domain on
   * - 0x02
     - PWR_STATUS
     - RO, W1C
     - 0x0010
     - [2:0] power state: 0 OFF, 1 RAMP, 2 RESET, 3 WAKE, 4 ON, 5 STOP, 6 DOWN;
       [3] mig_pwr_good synchronised; [4] outputs of the migration domain clamped;
       [5] rail lost without a request (W1C); [6] RAMP timeout (W1C); [7] STOP timeout (W1C)
   * - 0x03
     - MBIST_CTRL
     - WO
     - 
     - [0] start the BIST of the top's memories, [1] start the partition's
   * - 0x04
     - MBIST_STATUS
     - RO
     - 0
     - [0] top done, [1] top fail, [2] partition done, [3] partition fail
   * - 0x05
     - ERR_STATUS
     - W1C
     - 0
     - [0] stray completion, [1] doorbell rejected, [2] capsule rejected,
       [3] register write refused
   * - 0x06
     - STRAY_COUNT
     - RO
     - 0
     - stray completions dropped, stops at 0xFFFF
   * - 0x07
     - PWR_TIMEOUT
     - RW
     - 0x0100
     - timeout of the power states RAMP and STOP, in units of 1,024 cycles
   * - 0x10
     - MIG_CTRL
     - WO
     - 
     - [0] start outgoing migration, [1] abort it. An abort written with a start, or while the
       engine is idle, has no effect.
   * - 0x11
     - MIG_BASE
     - RW
     - 0
     - [7:0] first queue of the outgoing range
   * - 0x12
     - MIG_COUNT
     - RW
     - 1
     - [8:0] queues in the range, 1 to 256
   * - 0x13
     - MIG_TARGET
     - RW
     - 0
     - [7:0] first target slot at the peer
   * - 0x14
     - MIG_STATUS
     - RO, W1C
     - 0
     - [3:0] outgoing state; [4] outgoing done (W1C); [7:5] outgoing error, cleared by writing
       any non-zero value to the field; [11:8] incoming state; [12] incoming done (W1C);
       [15:13] incoming error, cleared like the outgoing one
   * - 0x15
     - MIG_DRAIN_TIMEOUT
     - RW
     - 0x0100
     - drain timeout in units of 16 cycles
   * - 0x16
     - MIG_ACK_TIMEOUT
     - RW
     - 0x0100
     - timeout for a stalled IMAGE and for the ACK of an IMAGE, in units of 16 cycles
   * - 0x17
     - MIG_COMMIT_TIMEOUT
     - RW
     - 0x0100
     - receiver's wait for COMMIT after its ACK and gap between IMAGE beats, and sender's
       COMMIT from its reread to the ACK of COMMIT, in units of 16 cycles
   * - 0x18
     - MIG_RX_CTRL
     - RW
     - 0
     - [0] incoming images taken
   * - 0x19
     - MIG_IMAGE
     - RO
     - 0
     - [7:0] last outgoing image number, [15:8] last incoming image number
   * - 0x20
     - Q_SEL
     - RW
     - 0
     - [7:0] queue that registers 0x21 to 0x28 address
   * - 0x21
     - Q_STATE
     - RW
     - 
     - [2:0] state code
   * - 0x22
     - Q_CFG
     - RW
     - 0
     - [3:0] SQ size log2, [7:4] CQ size log2, [15:8] back-end binding
   * - 0x23
     - Q_IRQ
     - RW
     - 
     - [7:0] vector, [8] mask, [9] pending (read only)
   * - 0x24
     - Q_SQ
     - RO
     - 
     - [11:0] SQ tail
   * - 0x25
     - Q_SQH
     - RO
     - 
     - [11:0] SQ head
   * - 0x26
     - Q_CQ
     - RO
     - 
     - [11:0] CQ tail, [12] phase
   * - 0x27
     - Q_CQH
     - RO
     - 
     - [11:0] CQ head
   * - 0x28
     - Q_OUTSTANDING
     - RO
     - 
     - [15:0] submitted minus completed

Q_CFG is a plain register in the ring node. It reads back as written and acts only when a queue
is created.

Registers 0x21 and 0x23 to 0x28 belong to the queue that Q_SEL names and are served by the
queue-context engine. Writing 1 to Q_STATE of a FREE queue creates it when both sizes in Q_CFG
are 1 to 12. Creation sets SQ tail, SQ head, CQ tail, CQ head, the last SQ head reported and
both counts to 0, the phase to 1, the binding and sizes from Q_CFG, and the interrupt word to 0.
Writing 0 to Q_STATE of an ACTIVE queue with nothing outstanding deletes it. While the outgoing
and incoming states in MIG_STATUS are both 0, Q_STATE also takes the recovery writes: 0 to a
PENDING or RELEASING queue frees it, and 1 to a RELEASING queue makes it ACTIVE with its context
as it is. Both states read 0 while the migration domain is clamped. The queue-context engine
refuses every other Q_STATE write, a Q_IRQ write while the queue is PENDING or RELEASING, and
any write to 0x24 to 0x28. A refused write changes nothing but ERR_STATUS bit 3, and its frame
still comes back done, because writes are posted. Reads of 0x23 to 0x28 return 0 while the queue
is FREE. A delete leaves the interrupt word as it was, so a Q_IRQ write to a FREE queue can send
an interrupt-only beat. Creation clears the word.

The outgoing state in MIG_STATUS is 0 idle, 1 quiesce, 2 drain, 3 snapshot and stream, 4 wait for
ACK, 5 release, 6 COMMIT, 7 free, 8 abort, 9 wait for the ACK of COMMIT. The incoming state is
0 idle, 1 receive IMAGE, 2 check, 3 reserve, 4 install, 5 answer, 6 wait for COMMIT, 7 receive
COMMIT, 8 check COMMIT, 9 apply, 10 activate, 11 check that the range is PENDING. Outgoing
errors are 1 start refused (a queue of the range not ACTIVE, or MIG_COUNT out of range), 2 drain
timeout, 3 NAK, 4 ACK timeout or stalled stream, 5 aborted by MIG_CTRL or power-down, 6 no ACK of
COMMIT within the COMMIT timeout (range left RELEASING). Incoming errors are 1 CRC, 2 target
slot not FREE, 3 malformed or unexpected message, 4 COMMIT timeout. While the migration domain is clamped, both
engine states and MIG_IMAGE read 0, and the done and error bits keep what they hold.

Migration
---------

An outgoing migration starts with MIG_CTRL bit 0 and uses MIG_BASE, MIG_COUNT and MIG_TARGET as
they are at that moment. Queue MIG_BASE + i, modulo 256, goes to peer slot MIG_TARGET + i. Each
IMAGE carries the next image number (1 after rst_n), and one given up before its header leaves
uses a number too. The whole range goes from ACTIVE to QUIESCED, 16 queues a cycle in queue-ID
order, or nothing changes and the start fails with error 1. Each queue then drains and goes to
FROZEN as the IMAGE carries it. On an ACK with the IMAGE's number the range goes to RELEASING.
The port then sends a COMMIT with each queue's SQ tail and CQ head after every doorbell it
applied, and its interrupt bits 9:0, and waits for the peer's ACK of the COMMIT. On that ACK the
range goes to FREE and MIG_STATUS bit 4 is set. Without it within MIG_COMMIT_TIMEOUT, counted
from the start of the COMMIT, the range stays RELEASING and the outgoing error is 6. A start
while the engine is busy is ignored.

With MIG_RX_CTRL set and its engine idle, the port takes an IMAGE and checks it at the trailer.
It answers NAK on a CRC error, on a target slot that is not FREE, or on a malformed message, and
changes no slot. Otherwise it marks the slots PENDING, installs the records and answers ACK. On a
COMMIT with the same image number, slot and count it writes the three fields of each slot, makes
the slots ACTIVE and then answers with the ACK of COMMIT. While its engine is idle the port takes
a COMMIT with any image number, even with MIG_RX_CTRL clear, so a COMMIT that comes after the
COMMIT timeout or after a power-down of the migration domain is still applied when every slot of
its range is PENDING. A COMMIT whose range is not entirely PENDING is dropped with incoming
error 3. A COMMIT that fails its CRC, or none within the COMMIT timeout, leaves the slots PENDING
and sets the incoming error. An IMAGE that arrives while the engine is
busy or disabled, an ACK or NAK that matches no open IMAGE, and a message without the start code
are dropped with incoming error 3.

An abort returns every QUIESCED and FROZEN queue of the range to ACTIVE. It follows MIG_CTRL bit
1, a drain timeout, a NAK, an ACK timeout, a power-down and a lost rail. Once the IMAGE's last
beat is queued toward the peer, MIG_CTRL bit 1 has no effect.

Known protocol faults
~~~~~~~~~~~~~~~~~~~~~

The protocol models found five faults in an earlier version of the protocol (P1 to P5 in the
Live-migration port specification, section Known protocol faults). The port implements the
fixes that the models proved, so you see the following:

1. The sender frees its range only on the receiver's ACK of the applied COMMIT. Without that ACK
   within the COMMIT timeout the range stays RELEASING, with outgoing error 6.
2. A receiver applies a late COMMIT after its COMMIT timeout or a power-down, as long as every
   slot of the range is still PENDING.
3. A power-down waits from the outgoing IMAGE until its exchange ends, and from the incoming
   IMAGE's trailer until the receiver's exchange ends.
4. The outgoing image number continues across a power-down of the migration domain.
5. With both engines idle, software clears a PENDING or RELEASING copy that a fault left behind
   through Q_STATE, as described under Register map.

Power
-----

PWR_CTRL bit 0 at 1 raises mig_pwr_en. When mig_pwr_good follows, the partition gets its clock
with its reset held for 32 cycles, then 8 more cycles before its outputs are unclamped (PWR_STATUS
state 4). PWR_CTRL bit 0 at 0 waits while mstat_commit_busy is 1, from the snapshot and stream state
until the exchange ends at the sender, and from the incoming IMAGE's trailer until the COMMIT is
applied or timed out and the last answer has left at the receiver. It then aborts an
open migration, clamps the partition, holds it in reset, stops its clock after four cycles and
drops mig_pwr_en one cycle later. A fall of mig_pwr_good without a request clamps at once, sets
PWR_STATUS bit 5 and ends in OFF. The port then waits for PWR_CTRL bit 0 to be written 0 before it
powers up again. The wait for mig_pwr_good after a request, and the wait for a migration
exchange at power-down, each end after PWR_TIMEOUT. A board that never raises mig_pwr_good ends
in OFF with PWR_STATUS bit 6 set, and the port waits for PWR_CTRL bit 0 to be written 0 as after a
loss. A power-down that waits too long goes ahead with PWR_STATUS bit 7 set, and may leave a
PENDING or RELEASING copy as a lost rail does. While the partition is clamped, peer_tx_valid
and peer_rx_ready are 0. A MIG_CTRL start written while the partition is held in reset is lost.
One written in the 8 cycles before the outputs are unclamped is kept and runs once they are.

A fall of mig_pwr_good reaches the clamps through the two-stage synchronizer and the isolation
register, three clk edges later. The board must therefore hold VDDM in regulation for at least
three clk cycles (3.4 ns) after it lowers mig_pwr_good. The power-off simulation on the netlist
shows unknowns on the always-on side when the rail collapses two cycles after mig_pwr_good falls,
and none at three (``make check-poweroff POWEROFF_ARGS="+rail_loss +rail_lead=N"``).

Where requests meet
-------------------

Capsule and completion of one queue
  A capsule changes word S and a completion word C, and the completion reports the SQ head from
  its own tracker entry. They do not interact, and their relative order is free.

Capsule and CQ head doorbell of one queue
  The capsule's room check counts the doorbell when the doorbell was taken in the same cycle as
  the capsule's first beat or earlier (see Completion entry). For a doorbell taken later the
  order is free.

Two completions, or two capsules, of one queue
  Each read-modify-write loop forwards the newest value to the next item of the same queue, so
  back-to-back items take consecutive slots and heads.

Doorbell during a read-modify-write
  A doorbell writes only its own pointer field, and capsule and completion writes leave that
  field alone, so neither is lost. Doorbells that wait for a write slot merge per queue and
  pointer, and the last value wins. A completion's room check may use a CQ head that is older
  than the newest doorbell, never a newer one, so an entry can wait a few cycles longer but never
  overwrite an unread slot.

Migration access against traffic
  Capsule and completion traffic reads the context memories first, and migration reads and
  writes use the cycles left, which are at least every other cycle. Every migration read of a
  queue is ordered behind every doorbell accepted for that queue. A capsule is counted in the same
  stage that checks its queue's state, so a capsule either passed the check before QUIESCED and
  is drained, or is rejected.

Two requesters on one tracker bank
  The completion lookup wins the bank. A new entry written behind a tag allocation waits one cycle,
  or two, and is in place before the back end can return the command's completion.

Q_IRQ write against a completion of the same queue
  The completion sees the old or the new word, and the order is free. A pending interrupt is
  never lost: a completion masked under the old word is released by the unmask.

Ring write against a reset
  While either reset is low, frames addressed to the node come back not taken, from the time
  the ring side sees the reset. Both resets reach the ring side through a three-stage
  synchroniser, so a frame that reaches the node less than four ring_clk cycles (16 ns) after
  either reset falls can be marked done and then lost with the handshake. Software writes its
  registers again after any reset.

Capsule reject against doorbell reject on fab_rej
  When both wait, the two kinds take turns. Capsule rejects keep their order, and so do doorbell
  rejects, and the order between the two kinds is free.

Incoming image against an outgoing RELEASING slot
  A RELEASING slot is not FREE, so the IMAGE is refused with NAK reason 2. The same holds for a
  slot that is QUIESCED, FROZEN or PENDING.

Two ports migrating to each other
  Outgoing and incoming engines run at once and share the migration access port in turns. Each
  receiver reserves its target slots at the IMAGE trailer, so an IMAGE for a slot that the other
  port has reserved is refused with NAK reason 2.

Power-down against a COMMIT
  The power-down waits, as described under Power. A lost rail does not wait, and can leave a
  RELEASING range or PENDING slots, which software clears with the recovery writes of Q_STATE.

Q_STATE recovery write against a migration
  A recovery write is refused when either engine state is not 0 in the cycle in which the
  queue-context engine decodes it. The order against a migration that starts in the same cycle
  is free, so software writes nothing while a message of the queue may still be on its way.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves as they were
   * - rst_n alone
     - 32 clk cycles
     - every clk-domain register: queue states (all FREE), trackers, ordering unit, interrupt
       write buffers, ring registers on the clk side, power control (rail off, partition clamped
       and in reset), and both halves of the ring handshake
     - the ring pass-through, and the contents of every SRAM
   * - ring_rst_n alone
     - 8 ring_clk cycles
     - the ring node's request buffer and last read data, and both halves of the ring handshake
     - the ring pass-through, every clk-domain register and all traffic

Both resets are synchronised into both domains. Frames keep passing the node during either
reset, with frames addressed to it marked not taken.

The minimum lengths come from the ring handshake, which must see the reset on both sides: the
handshake needs rst_n low for longer than 17.1 ns and ring_rst_n low for longer than 17.1 ns,
which is 5 ring_clk cycles. 32 clk cycles are 35.6 ns and 8 ring_clk cycles are 32 ns, so both
cover the synchronisers, the handshake and the port pipelines with margin.

No port takes or offers a transfer while the logic behind it is in reset. From at most four clk
cycles after rst_n falls, the synchroniser's latency, until the synchroniser's latency after it
rises, every ready output and every valid output is 0. A transfer in those first four cycles is
lost with the rest of the clk-domain state. The first cycle in which a ready output is 1 again
may carry a transfer.
