Interface
=========

Abersoch-RRE has one clock, ``clk``, and one reset, ``rst_n``. Every port
below is sampled or driven on the rising edge of ``clk``. Valid/ready ports
transfer a word in each cycle in which both are high; a valid that has been
raised stays high, with its data unchanged, until the transfer. Every ready
and every credit is driven from a register.

The top level is ``rre_top``. The rebuild lane ``rre_lane`` is placed
``LANES`` times inside it (``LANES`` is set in ``rre_pkg``; 6 to 8). Lane
numbers run from 0 to ``LANES`` - 1, and context numbers from 0 to 2 in each
lane. Bit 0 is the least significant bit of every field.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 909 ps in mission mode, 10 ns in scan shift.
   * - ``rst_n``
     - in
     - Reset, active low, asynchronous at the port. See `Reset`_.
   * - ``req_valid``, ``req_ready``, ``req_data[63:0]``
     - in
     - Read requests and configuration packets.
   * - ``prq_valid``, ``prq_ready``, ``prq_data[63:0]``
     - out
     - Peer read requests to the flash scheduler.
   * - ``evt_valid``, ``evt_ready``, ``evt_data[15:0]``
     - in
     - Die events from the flash scheduler.
   * - ``rdc_valid``, ``rdc_ready``, ``rdc_data[15:0]``
     - in
     - Die read completions and failed peer reads from the flash scheduler.
   * - ``cst_valid``, ``cst_ready``, ``cst_data[31:0]``
     - out
     - Completion status: decision, completion, register and error records.
   * - ``rbd0_tvalid``, ``rbd0_tready``, ``rbd0_tdata[127:0]``,
       ``rbd0_tlast``, ``rbd0_tid[8:0]``, ``rbd0_tuser[0:0]``
     - out
     - Rebuilt data, AXI4-Stream port 0.
   * - ``rbd1_*``
     - out
     - Rebuilt data, AXI4-Stream port 1, as port 0.
   * - ``ch<k>_valid``, ``ch<k>_data[127:0]``, ``ch<k>_tag[15:0]``
     - in
     - Channel data port k (k = 0 to 7): one 16-byte beat of a peer page.
   * - ``ch<k>_credit``
     - out
     - One credit for channel k's beat buffer, a pulse per credit.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode. Both are 0 in mission mode.
   * - ``scan_in[SCAN_CHAINS-1:0]``, ``scan_out[SCAN_CHAINS-1:0]``
     - in, out
     - Scan chains. See `Test ports`_.

The rebuilt-data ID ``rbd<n>_tid`` carries the generation bit above the tag,
so that a packet of an earlier use of a tag can be told from a packet of its
next use.

Stripes, chunks and beats
-------------------------

The 32 dies are numbered ``die = channel * 4 + group``. A stripe is the set of
eight dies of one group, one on each channel, at one page address. Two of its
channels, named in each read request, hold P and Q. The other six hold the
data chunks D0 to D5, numbered in ascending channel order: the data index of a
channel is the number of data channels below it.

A chunk is 4 KiB, sent as 256 beats of 16 bytes. Beat b carries bytes 16b to
16b + 15, with byte i of the beat on ``data[8i+7:8i]``. The beats of a chunk
form 128 pairs (2m, 2m + 1).

The parity chunks are, byte by byte, P = D0 + D1 + ... + D5 and
Q = g^0·D0 + g^1·D1 + ... + g^5·D5, in GF(2^8) with the polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and g = 2. Addition is XOR.

A chunk holds eight sectors of 512 bytes. The last four bytes of each sector
hold the CRC-32 (IEEE 802.3, reflected, initial value and final XOR all ones)
of its first 508 bytes, least significant byte first.

Read requests and configuration
-------------------------------

``req_data[63:62]`` gives the request kind.

.. list-table:: Read request (kind 0)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 0
   * - 61:54
     - tag
     - Host tag
   * - 53
     - gen
     - Generation bit. The host inverts it each time it reuses a tag.
   * - 52:48
     - die
     - Target die (channel in 52:50, group in 49:48)
   * - 47:45
     - pchan
     - Channel that holds P in this stripe
   * - 44:42
     - qchan
     - Channel that holds Q in this stripe
   * - 41:24
     - --
     - Ignored
   * - 23:0
     - page
     - Page address, the same on every die of the stripe

A read is malformed when ``pchan`` equals ``qchan`` or the target channel is
``pchan`` or ``qchan``. A malformed read is refused with an error record
(reason 1), also when its tag is open. The target chunk index x of a read is
the data index of the target channel.

.. list-table:: Configuration packet (kind 1 write, kind 2 read)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 1 register write, 2 register read
   * - 61:54
     - addr
     - Register address
   * - 53:16
     - --
     - Ignored
   * - 15:0
     - data
     - Write data (ignored for a read)

Kind 3 is answered with an error record (reason 4).

``req_ready`` is low in reset, for the five cycles after each accepted
request, and while the peer request queue and the reads still in the request
pipeline hold more than six peer requests. It also falls while the record
queue towards ``cst`` is close to full. With ``prq_ready`` high, this spacing
lets the six peer requests of every read leave within 12 cycles.

Requests are processed in the order of acceptance. A register write is seen
by every request accepted after it and by none accepted before it. A register
read answers with a register record, and a write gives no record unless it is
refused.

Registers
---------

Times are in ticks of ``2^TICK_SHIFT`` cycles, counted by a free-running
16-bit tick counter. Unused bits read as 0. A write to a read-only register is
ignored. An address not listed is answered with an error record (reason 3),
for a read or a write.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``T_READ``
     - rw
     - 0x0036
     - Read time
   * - 0x01
     - ``T_PROGRAM``
     - rw
     - 0x02F0
     - Program time
   * - 0x02
     - ``T_ERASE``
     - rw
     - 0x0DDE
     - Erase time
   * - 0x03
     - ``T_SUSPEND``
     - rw
     - 0x0014
     - Suspend latency
   * - 0x04
     - ``WAIT_THRESHOLD``
     - rw
     - 0x0040
     - Remaining time at or under which a read waits
   * - 0x05
     - ``SUSPEND_LIMIT``
     - rw [3:0]
     - 4
     - Suspends allowed per program or erase
   * - 0x06
     - ``LANE_ENABLE``
     - rw [LANES-1:0]
     - all ones
     - Lanes that may take new rebuilds
   * - 0x07
     - ``TICK_SHIFT``
     - rw [3:0]
     - 10
     - Tick length as a power of two of cycles
   * - 0x08
     - ``BIST_START``
     - w [2:0]
     - --
     - Starts the memory BIST of the lane written. Reads as 0.
   * - 0x09
     - ``STALE_COUNT``
     - r
     - 0
     - Stale results dropped by the race table, saturating at 0xFFFF
   * - 0x0A
     - ``TICK``
     - r
     - 0
     - Tick counter
   * - 0x10 + l
     - ``BIST_STATUS``
     - r
     - 0
     - Lane l: busy [15], done [14], pass [13], fail mask [5:0] (bit = macro)
   * - 0x18 + l
     - ``DROP_COUNT``
     - r [7:0]
     - 0
     - Lane l: beats dropped (unarmed context or broken pair), saturating

A ``BIST_START`` write is accepted only for a lane below ``LANES`` that is
disabled in ``LANE_ENABLE``, has no live context and is not already running
its BIST. Otherwise it is answered with an error record (reason 2) and
nothing starts. Clearing a lane's enable bit stops only new rebuilds in that
lane. A lane running its BIST takes no rebuild even if it is enabled again.

A context is live from the decision that arms it until the race table has
taken its result.

A start sets busy and clears done, pass and the fail mask in the lane's
``BIST_STATUS``.

Die events
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - 4:0
     - Die
   * - 7:5
     - 0 idle, 1 read started, 2 program started, 3 erase started,
       4 operation suspended; 5 to 7 are ignored
   * - 15:8
     - Ignored

A start event records the operation, takes the tick counter in the cycle of
its acceptance as its start time, and clears the die's suspend count. A
suspend event adds one to the count, saturating at 15, and leaves the
operation and its start time as they are. An event accepted in cycle n is
seen by every read accepted in cycle n + 2 or later. A read accepted within
one cycle of it may or may not see it.

Decision
--------

For a read to die d, the elapsed time is the tick counter two cycles after
the read's acceptance minus d's start time (modulo 2^16), and the remaining
time is the operation's configured time minus the elapsed time, or zero if
that is negative. A die is busy when its operation is a program or an erase.
The decision is the first that applies:

1. wait, when d is idle or reading, or the remaining time is at most
   ``WAIT_THRESHOLD``;
2. rebuild, when at most two dies of the stripe are busy (d included) and a
   context is free in a lane that is enabled and not running its BIST;
3. suspend, when the remaining time is greater than ``T_SUSPEND`` and d's
   suspend count is below ``SUSPEND_LIMIT``;
4. wait.

A rebuild reads six peers of the stripe, in ascending channel order, and
keeps P' and Q' as below. The other busy die, if any, is y.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - Case
     - Peers
     - Kept
     - (c1, c2)
   * - d alone busy, or Q busy
     - the five other data chunks and P
     - P'
     - (1, 0)
   * - P busy
     - the five other data chunks and Q
     - Q'
     - (0, g^-x)
   * - data chunk y busy
     - the four other data chunks, P and Q
     - P' and Q'
     - (g^y / (g^x + g^y), 1 / (g^x + g^y))

P' is the sum of the peers that it takes (data chunks and P) and Q' is the sum
of g^i·Di over its data peers plus Q. The rebuilt chunk is c1·P' + c2·Q'.

Which lane and context take a rebuild is free. The decision record names
them.

Peer read requests
------------------

A rebuild sends six peer read requests, one for each peer, in ascending
channel order.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - rtag
     - Return tag {lane[2:0], context[1:0], peer[2:0], beat[7:0]}, beat = 0
   * - 47:43
     - die
     - Peer die
   * - 42:24
     - --
     - 0
   * - 23:0
     - page
     - The read's page address

Peer p is the p-th peer in channel order (0 to 5). The return tag lets the
crossbar and the lane place each beat without a lookup. The lane's context is
armed before its first peer request leaves.

Channel data ports
------------------

A channel sends a peer page as 256 beats, each with ``tag`` set to the
request's return tag and the beat index in ``tag[7:0]``. It sends the beats
of a page in order, and the 256 beats of a page follow each other on the port
with no beat of another page between them (gaps are allowed). A channel may
send a beat only against a credit: each cycle with ``ch<k>_credit`` high gives
one. After reset the engine gives each channel 6 credits, one a cycle, and
then one for each beat that leaves its buffer.

A beat whose lane field is ``LANES`` or more is dropped. Each lane takes one
page at a time: once a lane has taken the first beat of a page from a
channel, it takes beats only from that channel until the page's last beat, or
until that channel's next beat belongs to another lane. Channels waiting for a
busy lane wait in their buffers, so a channel may have to stop; the order in
which waiting channels are served is free.

A beat for a context that is not armed, or a second beat that does not
complete the pair of the beat before it, is dropped and counted in the lane's
``DROP_COUNT``. Neither happens in normal operation.

Die read completions
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - 15:14
     - Kind: 0 original read good, 1 original read failed, 2 original read
       dropped, 3 peer read failed
   * - 13:9
     - Ignored
   * - 8
     - gen (kinds 0 to 2); ignored for kind 3
   * - 7:0
     - tag (kinds 0 to 2); {lane[2:0], context[1:0], peer[2:0]} of the
       return tag (kind 3)

The scheduler reports every original read exactly once, with kind 0, 1 or 2,
and reports it only after the read's decision record has been accepted on
``cst``. A read that is refused with an error record has no original read and
is never reported. It drops an original read whose tag has completed by rebuild, and
reports that as kind 2. A peer page that cannot be read is reported as kind 3
and no beat of it is sent. The lane then counts that page as arrived and the
rebuild fails: the context sends no data and reports failure.

Race table
----------

Every accepted read that is not refused opens the entry of its tag. The entry
also keeps, for each generation, whether an original read and a rebuild of
that tag and generation can still report. A read is refused with an error
record (reason 0) when its tag's entry is open, or when an original or a
rebuild of the same tag and generation can still report. A refused read opens
nothing. A host that inverts the generation on every reuse is never refused
for a result that is still outstanding from the tag's previous use.

The first good result of an open entry emits its completion record and closes
the entry, so the host may reuse the tag at once. When every result of an
entry has failed, one error completion is emitted after the last. When an
original read completes good while the rebuild can still report, the context
is cancelled by tag and generation.

A result for a tag and generation that is not open (the loser of a finished
race) is dropped and counted in ``STALE_COUNT``. Events that reach the table
in the same cycle are taken in this order: a read's decision, then die read
completions, then rebuild results.

A rebuild's result, good or with a failed sector, is taken after the last
beat of its packet has been accepted on ``rbd``, so its completion record
follows its data. Die read completions accepted no later than the cycle
after that beat are taken before the result, and those accepted later are
taken after it. If an original and its rebuild both complete good within
those cycles, the record therefore says original. A rebuild that is
cancelled before its drain starts, or loses a peer, sends no packet and gives
its result when the context is released.

While the record queue towards ``cst`` is full or close to full, the table
takes no die read completion and no rebuild result. Rebuild results that wait
for the table, as they do then, are taken in a free order among themselves.
An original's good report can wait in the same way for as long as
``cst_ready`` stays low, so the cancel that it causes can come after the
rebuild's drain has started. That rebuild then sends its whole packet (see
`Rebuilt data`_).

Completion status
-----------------

``cst_data[31:29]`` gives the record kind. Decision records go ahead of other
records. Their order otherwise follows the order in which their causes were
taken. Because rebuild results that wait can be taken in a free order (see
`Race table`_), completion records by rebuild of different tags can leave in
another order than their packets' last beats.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Fields
   * - 0 decision
     - [28:27] 0 wait, 1 suspend, 2 rebuild; [26:24] lane and [23:22]
       context (rebuild only, else 0); [8] gen; [7:0] tag
   * - 1 completion
     - [28:27] 0 good by original, 1 good by rebuild, 2 error; [26:24] lane
       (good by rebuild only, else 0); [8] gen; [7:0] tag
   * - 2 register
     - [23:16] address; [15:0] data
   * - 3 error
     - [28:26] reason: 0 tag open or its results outstanding, 1 malformed
       read, 2 BIST refused, 3 unknown register, 4 unknown request kind;
       [23:16] address (reasons 2 and 3); [8] gen and [7:0] tag (reasons 0
       and 1)

Unused bits are 0. With ``cst_ready`` and ``prq_ready`` high, a read's
decision record leaves within 6 cycles of its acceptance, and its six peer
requests leave in consecutive cycles, the last within 12 cycles. A read's
peer requests and its decision record leave in a free order (with
``cst_ready`` low, the peer requests leave first).

Rebuilt data
------------

Each rebuild that completes its accumulation sends its chunk as one packet of
256 beats on ``rbd0`` or ``rbd1`` (which one is free), in beat order, with
``tlast`` on the last beat and ``tid`` = {gen, tag}. ``tuser[0]`` is 1 on the
last beat of a sector (beat 32s + 31) whose CRC-32 check failed, and 0 on
every other beat. The rebuild is good when no sector failed. A packet is never
split across ports and, once begun, always ends with ``tlast``.

A context cancelled before its drain starts sends nothing. One cancelled
later sends its whole packet, with the generation and tag of a read
that has already completed by its original read: the host discards it. A
failed peer read also suppresses the packet.

Reset
-----

``rst_n`` resets the whole engine and its port partners. It must stay low for
at least four cycles of ``clk``. It is synchronized and then registered on its
way across the die, so the internal reset follows the port by three cycles at
each edge in the top logic and by four in the lanes.

The ports keep their state in the cycle in which ``rst_n`` falls and in the
three cycles after it. After that, until the internal reset ends, every
ready and every credit is low, and ``prq_valid``, ``cst_valid`` and the
``tvalid`` outputs are low. The least width of four cycles makes the outputs
low by the first cycle after ``rst_n`` rises, when the port partners leave
reset. Every
register, queue, die table entry, race table entry, context and counter
returns to its reset value, and the registers to the values in the table
above.

The port partners are in reset while ``rst_n`` is low and take nothing from
the engine then. The channels hold their credit counts at zero. The flash
scheduler drops every outstanding peer read and original read, running ones
too, and reports none of them afterwards. The host forgets every outstanding
tag. A packet that was half sent on ``rbd`` is cut without ``tlast``, and the
receiver discards it.

After reset every ready rises once the internal reset has ended, and the
channels get their 6 credits each. A transfer offered in the first cycle
after ``rst_n`` rises is accepted as soon as its ready is high.

Test ports
----------

``SCAN_CHAINS`` is ``TOP_CHAINS`` + ``LANES`` · ``LANE_CHAINS`` (``rre_pkg``).
Chains 0 to ``TOP_CHAINS`` - 1 hold the top's flip-flops, and chains
``TOP_CHAINS`` + l · ``LANE_CHAINS`` onwards those of lane l, which reach the
top's ports directly. ``scan_en`` shifts every chain and opens every clock
gate. ``test_mode`` replaces the synchronized reset by ``rst_n`` directly so
that a tester controls it, and the internal reset then follows ``rst_n`` by
one cycle in the top logic and by two in the lanes. Scan flip-flops are
inserted after synthesis: in the RTL the scan outputs are 0.

Rebuild lane ports
------------------

The lane's ports face the spine. Its reset is synchronous and comes from the
top. Every lane input is registered at the lane's edge, and every output
comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Clock; reset, active low, synchronous
   * - ``beat_valid``, ``beat_data[127:0]``, ``beat_tag[12:0]``
     - in
     - A peer beat, tag {context[1:0], peer[2:0], beat[7:0]}
   * - ``beat_credit``
     - out
     - A pulse for each entry freed in the lane's 8-beat input buffer
   * - ``ctl_valid``, ``ctl_op[1:0]``, ``ctl_ctx[1:0]``, ``ctl_data[63:0]``
     - in
     - Control: 0 arm, 1 cancel, 2 peer failed, 3 BIST start
   * - ``drain_request``
     - out
     - A context has a packet to send and the lane holds no grant
   * - ``drain_grant``
     - in
     - A pulse that gives the lane one output port for one packet, with 16
       credits
   * - ``drain_valid``, ``drain_data[127:0]``, ``drain_last``,
       ``drain_user``, ``drain_tid[8:0]``, ``drain_ctx[1:0]``
     - out
     - Rebuilt beats, sent against credits
   * - ``drain_credit``
     - in
     - A pulse for each entry freed in the granted port's 16-beat buffer
   * - ``release_valid``, ``release_ctx[1:0]``, ``release_status[1:0]``,
       ``release_tid[8:0]``
     - out
     - A context is free: 0 drained, 1 cancelled, 2 failed (a peer read
       failed)
   * - ``bist_busy``, ``bist_done``, ``bist_pass``, ``bist_fail[5:0]``
     - out
     - BIST state, held until the next start or reset
   * - ``drop_count[7:0]``
     - out
     - Dropped beats, saturating
   * - ``scan_en``, ``test_mode``, ``scan_in[LANE_CHAINS-1:0]``,
       ``scan_out[LANE_CHAINS-1:0]``
     - in, out
     - Test ports

.. list-table:: Arm descriptor (``ctl_data``, op 0)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7:0
     - tag
   * - 8
     - gen
   * - 9
     - P' kept
   * - 10
     - Q' kept
   * - 18:11
     - c1
   * - 26:19
     - c2
   * - 27 + 5p to 31 + 5p
     - peer p (0 to 5): {adds to P' [4], adds to Q' [3], exponent e [2:0]};
       a peer adds g^e times its data to Q'
   * - 63:57
     - 0

A cancel (op 1) carries {gen, tag} in ``ctl_data[8:0]`` and acts only if the
context is live with that tag and generation. A peer failure (op 2) carries
the peer in ``ctl_data[2:0]``. A BIST start (op 3) is sent only to an idle
lane.

The output merge has one 16-beat buffer for each of the two rebuilt-data
ports, not one for each lane. A lane with a packet to send raises
``drain_request``. When a port is free, its buffer is empty and the lane's
previous packet has left that buffer, the merge sends ``drain_grant``. The
lane then holds 16 credits, gains one for each ``drain_credit`` pulse and
sends a beat only against a credit. Sending ``drain_last`` ends the grant and
clears the credits. Credits that reach a lane without a grant are ignored.
Because grants and credits travel through the same registers, every credit
of a packet reaches the lane before its next grant.

A context's drain starts when the lane selects it to send next, which is
before the lane raises ``drain_request`` for it. From then on the context is
no longer cancelled and its packet is sent whole, so every grant finds a
packet to carry. A context is released after the
last beat of its packet has left the lane, or, when cancelled or failed, after
the last of its 768 pairs has been counted. The dispatcher takes a context for
a new rebuild only once it has been released and the race table has taken its
result. For a drained context that is when the packet's last beat has been
accepted on ``rbd``, so a packet held at the port also holds its context.
