Crombec-ETM interface
=====================

This note gives what is seen at the pins and registers of etm_top and etm_partition, cycle by cycle, so that a testbench can be written from it alone.
Cycles are counted in edges of clk.
A transfer on a valid/ready link happens at a rising edge at which valid and ready are both high.
"Edge n" is the n-th rising edge after a reference edge, which is edge 0.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - tod_clk
     - in
     - 1
     -
     - time-of-day clock, 3.2 ns, asynchronous to clk
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - tod_rst_n
     - in
     - 1
     - async
     - time-of-day reset, active low
   * - scan_en, test_mode
     - in
     - 1 each
     - static
     - 0 in functional mode, 1 in scan shift
   * - scan_in, scan_out
     - in, out
     - 21 each
     - clk, tod_clk
     - scan chains (below)
   * - fab_valid, fab_data, fab_ready
     - in, in, out
     - 1, 64, 1
     - clk
     - fabric link: descriptors and configuration words
   * - crd_valid, crd_data
     - out
     - 1, 40
     - clk
     - credit bus: credits and read responses, no ready
   * - mfc_xoff
     - out
     - 1
     - clk
     - multicast flow control
   * - tx_valid, tx_data, tx_ready
     - out, out, in
     - 16, 1024, 16
     - clk
     - transmit links, port n on tx_data[64n+63:64n]

Every output is driven by a register.
tx_valid, tx_data and their enable from tx_ready belong to the partitions, whose output registers are the top's transmit port registers. The top puts only a buffer of its own on each of these ports.

Scan chains are numbered by their scan_in bit.
Bit 4p+k is chain k of partition p, bits 16 to 19 are the top's own clk chains and bit 20 is the tod_clk chain.
The RTL ties the top's own scan_out bits low and passes each partition's chains through.
After scan insertion, with scan_en low, each scan_out bit carries the last register of its chain, so outside shift its value is free and only known.
Chains are stitched after placement.

Words on the fabric link
------------------------

The kind field in bits 63:62 decides how a word is handled.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Fields
   * - 0
     - unicast descriptor
     - port [61:58], class [57:55], group [54:45], length [44:31], handle [30:0]
   * - 1
     - multicast descriptor
     - as unicast, with group naming the replication group; port and class are ignored
   * - 2
     - configuration write
     - address [61:46], data [31:0]
   * - 3
     - configuration read
     - address [61:46], tag [45:40]

Class 0 is the highest priority.
Bits of a configuration word outside its fields are ignored.
A multicast copy keeps every field of its descriptor, the kind included, but takes port and class from its target.

Words are handled in fabric order up to the point where they part: unicast descriptors to their partition, multicast descriptors to the replication queue, configuration words to the configuration unit.
There is no order between these three paths.

fab_ready is a register.
It is low while the core logic is in reset and while the input register and the skid together hold two words.
The skid fills when the word at its head cannot move on: a unicast descriptor whose partition's unicast staging FIFO is full, a multicast descriptor while the replication queue is full, or a configuration word while an earlier configuration access is still in progress.
The link can carry one descriptor in every cycle when nothing downstream is full.

Credit bus
----------

crd_valid is high for one cycle for each word on crd_data.
At most one word is sent per cycle, and a read response goes ahead of a credit in the same cycle.

.. list-table::
   :header-rows: 1

   * - Word
     - crd_data[39]
     - Fields
   * - credit
     - 0
     - port [35:32], count [3:0] (1 to 15 descriptors); other bits 0
   * - read response
     - 1
     - tag [37:32], data [31:0]; other bits 0

A credit allows the fabric to send count more unicast descriptors to that port.
The block does not police credits, so a unicast descriptor sent without one is still handled, and may be dropped at admission.
A core reset cancels every credit that the fabric holds, and the fabric must discard them when it sees the reset (fab_ready low and mfc_xoff high, see "Resets").

Credit generation
-----------------

Each of the 16 ports has a token bucket of 16 bits in units of 1/256 descriptor.
The time of day advances once per tod_clk cycle.
For each tick the credit generator adds the port's rate to the bucket, saturating at the port's burst limit times 256.
The ticks are taken from the synchronized time of day one at a time: when the synchronized value differs from the generator's reference, one tick is added and the reference advances by one, so a backlog of ticks is worked off at one per clk cycle.
A tod_clk rising edge adds its tick to the buckets at the fifth clk edge after it, or at the sixth when the two edges nearly meet.
A write to credit_burst cuts the bucket to the new limit at the edge after the write, whatever the tick.
A credit chosen in the cycle after the write is still sized from the bucket before the cut, and the bucket is then left at the new limit less that credit, or at 0.

For each port the generator also counts the credits outstanding, which are descriptors credited and not yet seen at admission.
A credit word adds its count.
Each admission event of a unicast descriptor of the port, admitted or dropped, takes one away, and an event that finds the count at 0 leaves it at 0, because the fabric may send without a credit.
A credit is sent only while the outstanding credits and the port's unicast occupancy add up to less than fill_threshold, and never for more descriptors than the difference.

The generator registers the partitions' fill_unicast and admission events at the edge after the partition drives them.
With the values after edge n written O(n) for the port's outstanding credits, F(n) for its registered fill_unicast and T(n) for its fill_threshold, the port's headroom in the cycle after edge n is

   headroom = max(0, T(n-1) - F(n-1) - O(n) - u),

where u is 1 when an admission event of the port registered at edge n finds O(n) at 0, and 0 otherwise.
Using the fill of the cycle before is conservative, because the fill rises only together with an admission event of the same cycle, and that event lowers the outstanding credits by as much.

A port is eligible for a credit when its bucket holds at least 256 and its headroom is at least 1.
Among eligible ports one is chosen per cycle in round-robin order, starting after the port last served, and at port 0 after a core reset.
Its credit word carries count = min(bucket / 256, 15, headroom), and that many descriptors are taken from the bucket and added to the outstanding credits.
When a tick and a credit meet at one edge, the tick's rate is added and held to the burst limit first, and the credit's count is taken off after.
No credit is chosen in a cycle that carries a read response: no bucket is debited, no outstanding count rises, the round robin stays, and the next cycle chooses afresh.
A credit chosen in the cycle after edge n is on crd_data after edge n + 1.

While the fabric sends no unicast descriptor without a credit and fill_threshold is not written, the following holds for each port at every edge.
The credits sent, less the port's unicast descriptors that have reached admission (admitted or dropped), plus its unicast occupancy, are at most fill_threshold.
A testbench that sees only the top's pins can count the unicast descriptors transferred on the fabric link in place of those that reached admission, which makes the sum smaller, and check the same bound.

mfc_xoff is a register.
It is high when the replication level (accepted multicast descriptors whose walk has not ended) is at least the queue threshold, or when any partition's fill_free output is below xoff_free_threshold.
It follows the replication level and the partitions' fill_free outputs two cycles later.
The queue threshold is xoff_queue_threshold as written from 0 to 60, and 60 for every value from 61 to 127, which read back as written.
The fabric is expected to keep to mfc_xoff: it presents no new multicast descriptor in the cycle after an edge at which it samples mfc_xoff high, and holds a word that it presents until the word is taken.
Once the level reaches the queue threshold, such a fabric can still deliver four multicast descriptors, one waiting in the fabric receiver and three on the link, and the queue's 64 entries leave room for them.
A multicast descriptor then never waits at the head of the fabric receiver for the replication queue, and unicast descriptors and configuration words behind it are not held.

Multicast replication
---------------------

Multicast descriptors are walked one at a time in the order in which they were accepted into the replication queue.
A walk reads the group head once and then the chain entries one per cycle, and each entry issues up to three copies at once.

The walker counts, for each port, the copies in flight, which are copies issued and not yet seen at admission.
An entry issues in a cycle only when, for every port to which it sends c copies (c from 1 to 3), c is at most the port's space.
The walker registers the partitions' fill_multicast and admission events at the edge after the partition drives them.
With the values after edge n written C(n) for the port's copies in flight, M(n) for its registered fill_multicast and T(n) for its multicast_threshold, the space in the cycle after edge n is

   space = T(n-1) - M(n-1) - C(n).

An issue adds c to the copies in flight, and each multicast admission event of the port, admitted or dropped, takes one away.
An entry also needs room in the multicast staging FIFO of every partition that it sends to.
An entry that cannot issue holds every later multicast descriptor behind it, and the replication queue fills until mfc_xoff rises.
Unicast descriptors are not held by it.
In release 1.1, with multicast_threshold below 3, an entry that sends three copies to one port never issues.
Release 1.2 puts a floor of 3 on the register, so that no value written to it can hold an entry for good.
The register keeps bits 8:0 of a write, and a write whose bits 8:0 are below 3 stores 3 (0, 1 and 2, but also 512, 513 and 514).
Every other write stores its bits 8:0, a read returns the stored value, and the reset value stays 22.
The no-drop rule of section "Admission" still needs multicast_threshold at most multicast_share, so in release 1.2 a multicast_share below 3 gives drops where release 1.1 gave a stop.

Configuration access
--------------------

Configuration addresses are 16 bits.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Target
   * - 0x0000 to 0x00FF
     - top registers
   * - 0x0800 to 0x0FFF
     - group head table, 0x0800 + 2 x group + half
   * - 0x1000 to 0x11FF
     - chain table, 0x1000 + 2 x index + half
   * - 0x2000 to 0x23FF
     - partition registers, 0x2000 + 0x100 x partition + register

Any other address reads as 0 and ignores writes.
Unused bits of a register read as 0.

Only one configuration access is in progress at a time.
A configuration word is taken by the configuration unit when the previous access has finished, and later configuration words wait in the fabric skid.
A write transferred on the fabric link at edge F, with no word ahead of it in the fabric receiver and no access in progress, changes a top register at edge F + 2 and a partition register at edge F + 3.
A read returns exactly one read response on the credit bus, with the tag of its request, in the order of the requests.

Table entries are 64 bits and are written as two halves.
A write to half 0 (the low 32 bits) is held in a staging register of the configuration unit.
A write to half 1 writes the whole entry to the memory in one write, with the staged low half and the written high half.
A read of either half reads the memory and returns that half.
One staging register serves both tables, so software writes half 0 and then half 1 of the same entry.

The group head and chain memories are single-port.
A configuration access to one of them takes the memory in the cycle it is issued, and the walker waits for that cycle.
After a core reset the walker initialises the head banks, and an access to a table address (0x0800 to 0x11FF) waits until that has ended (see "Resets").

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x0000 + port
     - credit_rate
     - 15:0
     - 37
     - RW
     - bucket increment per tod tick, 1/256 descriptor
   * - 0x0010 + port
     - credit_burst
     - 7:0
     - 8
     - RW
     - bucket limit, descriptors
   * - 0x0020 + port
     - fill_threshold
     - 8:0
     - 40
     - RW
     - most unicast descriptors of the port that are credited and not yet admitted, or held in its unicast occupancy
   * - 0x0030
     - xoff_queue_threshold
     - 6:0
     - 48
     - RW
     - replication queue level that raises mfc_xoff, with 61 to 127 acting as 60 (see "Credit generation")
   * - 0x0031
     - xoff_free_threshold
     - 8:0
     - 32
     - RW
     - a partition with fewer free slots raises mfc_xoff
   * - 0x0032
     - walks_completed
     - 31:0
     - 0
     - RO
     - multicast descriptors whose walk has ended, wraps
   * - 0x0033
     - replication_level
     - 6:0
     - 0
     - RO
     - multicast descriptors accepted and not yet walked to their end
   * - 0x0034
     - multicast_accepted
     - 31:0
     - 0
     - RO
     - multicast descriptors accepted into the replication queue, each counted from the edge after it is written there, wraps
   * - 0x0035
     - head_write_mark
     - 31:0
     - 0
     - RO
     - multicast_accepted as it stood at the edge of the last group head write
   * - 0x0036
     - empty_group_drops
     - 31:0
     - 0
     - RO
     - multicast descriptors dropped because their group head was invalid, wraps
   * - 0x0037
     - walk_limit_errors
     - 31:0
     - 0
     - RO
     - walks ended at 256 chain entries without a last mark, wraps
   * - 0x0040 + port
     - multicast_threshold
     - 8:0
     - 22
     - RW
     - most multicast copies of the port in flight or held in its multicast occupancy, at least 3 (in release 1.2 a write below 3 stores 3)

Rate 37 gives 37 / 256 x 312.5 MHz = 45.2 M descriptors per second, the rate of a 100GbE port at 256-byte packets.

Group head and chain entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Entry
     - Bits
     - Field
   * - group head
     - 8
     - valid: the group has a chain
   * - group head
     - 7:0
     - index of the first chain entry
   * - chain entry
     - 7:0, 15:8, 23:16
     - targets 0, 1 and 2, each {valid [7], port [6:3], class [2:0]}
   * - chain entry
     - 39:32
     - index of the next chain entry
   * - chain entry
     - 40
     - last: the walk ends after this entry

Other bits are stored and read back but have no effect.
After a core reset every group head reads as 0 (invalid), and a descriptor for such a group is dropped and counted in empty_group_drops.
The chain table is not initialised, so software writes a group's chain before the head that points to it.
A walk ends after 256 chain entries even without a last mark, and counts in walk_limit_errors.
Both kinds of walk count in walks_completed.

Software changes a group as follows.

1. Write the new chain into unused chain entries.
2. Write the group's head, half 0 and then half 1.
3. Read head_write_mark.
4. Reuse the old chain entries only once walks_completed - head_write_mark, taken as a signed 32-bit difference, is 0 or more.

Partition registers
~~~~~~~~~~~~~~~~~~~

Register numbers are the low 8 bits of the address.
Port is 0 to 3 within the partition and queue is {port, class}.

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x00 + port
     - unicast_share
     - 8:0
     - 40
     - RW
     - unicast occupancy at which the port's unicast descriptors are dropped
   * - 0x04 + port
     - strict_mask
     - 7:0
     - 0x00
     - RW
     - bit c set: class c is served by strict priority
   * - 0x08 + port
     - multicast_share
     - 8:0
     - 22
     - RW
     - multicast occupancy at which the port's multicast copies are dropped
   * - 0x20 + queue
     - quantum
     - 13:0
     - 512
     - RW
     - DWRR quantum, bytes, 1 or more (0 is not allowed)
   * - 0x40 + port
     - drops
     - 31:0
     - 0
     - RO
     - descriptors dropped at admission, wraps
   * - 0x44 + port
     - unicast_occupancy
     - 8:0
     - 0
     - RO
     - unicast descriptors of the port admitted and not yet read from the store
   * - 0x48
     - free_slots
     - 8:0
     - 256
     - RO
     - store slots not holding a descriptor
   * - 0x50 + port
     - multicast_occupancy
     - 8:0
     - 0
     - RO
     - multicast copies of the port admitted and not yet read from the store
   * - 0x60 + queue
     - queue_count
     - 8:0
     - 0
     - RO
     - descriptors of the queue admitted and not yet granted

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous core reset from the top's port reset stage, active low
   * - scan_en, test_mode
     - in
     - 1 each
     - as at the top
   * - scan_in, scan_out
     - in, out
     - 4 each
     - scan chains
   * - enq_valid, enq_data, enq_ready
     - in, in, out
     - 1, 64, 1
     - enqueue link from the top
   * - cfg_valid, cfg_write, cfg_address, cfg_write_data
     - in
     - 1, 1, 8, 32
     - configuration request, one cycle each
   * - cfg_read_valid, cfg_read_data
     - out
     - 1, 32
     - read response
   * - fill_unicast
     - out
     - 36
     - port k unicast occupancy on bits 9k+8:9k
   * - fill_multicast
     - out
     - 36
     - port k multicast occupancy on bits 9k+8:9k
   * - fill_free
     - out
     - 9
     - free store slots
   * - admission_valid, admission_multicast, admission_port
     - out
     - 1, 1, 2
     - one event for each descriptor that left admission, admitted or dropped, with its kind and port
   * - tx_valid, tx_data, tx_ready
     - out, out, in
     - 4, 256, 4
     - transmit links, port k on tx_data[64k+63:64k]

enq_ready is low only while the partition is in reset.
Admission never stalls the link.

A configuration request is held on the ``cfg_`` pins for exactly one cycle and is taken at that edge (edge 0).
A write updates its register at edge 1.
A read drives cfg_read_valid high with cfg_read_data for the one cycle after edge 1.
The top sends no new request before the response of a read.

Every ``fill_`` and ``admission_`` output is a register.
fill_unicast, fill_multicast and fill_free follow the partition's counts one cycle later.

Admission
---------

A descriptor on the enqueue link goes to queue {port[1:0], class}, since port[3:2] chose the partition.
The partition tells a multicast copy (kind 1) from a unicast descriptor (kind 0) by bit 62, because the top sends no other kind.
A unicast descriptor is admitted when its port's unicast occupancy is below unicast_share and a free slot is ready.
A multicast copy is admitted when its port's multicast occupancy is below multicast_share and a free slot is ready.
A descriptor that is not admitted is dropped and counted in the port's drops register.

The edges are counted from the transfer on the enqueue link (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - transfer on the enqueue link
   * - 1
     - admission or drop. An admitted descriptor raises its queue's count and its port's occupancy of its kind.
   * - 2
     - admission_valid is high for one cycle after this edge, with admission_multicast and admission_port. fill_unicast and fill_multicast count the admission from this edge on. A drop is counted in drops.

The admission at edge 1 compares the occupancy as it stands after edge 0 with the share as it stood before edge 0.

A slot is ready once it has been free for two cycles: a slot returned by a pop at edge P can be taken by an admission at edge P+2 or later.
Every admission finds a ready slot while at least two slots hold no descriptor.
With a single free slot an admission is dropped if that slot was returned at the edge before it.
No credited unicast descriptor and no multicast copy is dropped while these three rules hold, and the reset values meet them.

- fill_threshold is at most the port's unicast_share.
- multicast_threshold is at most the port's multicast_share.
- The eight shares of a partition add up to 254 or less, so that every admission finds a ready slot.

The grant lowers the queue count by one, so a queue is never granted more descriptors than it holds.
The port's occupancy of the descriptor's kind falls two edges after the grant, when the bank read returns the descriptor.
A descriptor in the transmit skid or output register is therefore no longer counted in either occupancy.

Scheduler
---------

Each partition grants at most one queue per cycle.
A queue can be granted when its count is above zero, and its port has a transmit credit.

Within a port, classes in strict_mask are served first, lowest class number first.
The other classes share what is left by deficit-weighted round robin.
Each has a signed deficit counter, which starts at 0.
A DWRR class can be granted when its count is above zero and its deficit is not negative.
When every backlogged DWRR class of the port has a negative deficit, each of them gains its quantum at the next edge at which the port is not granted.
A class that has not been served since reset therefore goes without a refill cycle, and the latency of the first descriptor is the same as any other's.
A grant is charged to the class's deficit with the descriptor's length two cycles after the grant, and only when the class was a DWRR class at the grant, whatever strict_mask holds at the charge.
Among DWRR classes that can be granted the choice is round robin, starting after the DWRR class last granted.
A class whose queue empties keeps its deficit.

Among ports that have a queue that can be granted, the choice is round robin, starting after the port last granted.
After a core reset the port round robin starts at port 0 and each port's DWRR round robin at class 0.

A port has TX_SKID_DEPTH + 1 transmit credits (TX_SKID_DEPTH is 2).
A grant takes one and a transfer on the port's tx link returns it one cycle later.
The scheduler never looks at tx_ready.

Transmit link
-------------

Each port has an output register, which drives tx_valid and tx_data, and TX_SKID_DEPTH skid entries behind it.
Descriptors leave each queue in the order they were admitted, and each port in the order they were granted.
A transfer happens at an edge at which tx_valid and tx_ready are high.
tx_data holds its value while tx_valid is high and tx_ready is low.
A receiver may wait for tx_valid before it raises tx_ready.

In a cycle in which a port's tx_valid is low, its tx_data is the descriptor that the partition last moved into the output register or a skid entry of any of its four ports.
The store's read register has no reset, so this value is undefined from a core reset until the partition's first such move after it.
Receivers ignore it, but the testbench checks it, because a bank read outside a pop changes it.

Latency
-------

We count the enqueue latency from the fabric transfer (edge 0) to the first edge at which a grant can be registered for the descriptor, on an idle partition with no contention.
The dequeue latency counts from the grant edge to the edge of the first possible transfer of the granted descriptor.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - fabric transfer, fabric input register
   * - 1
     - decode, partition's unicast staging FIFO
   * - 2
     - enqueue arbiter, enqueue link register
   * - 3
     - partition input register
   * - 4
     - admission: bank, link, tail, count and occupancy written
   * - 5
     - grant register
   * - 6
     - pop, bank read address taken by the bank
   * - 7
     - bank mux register, occupancy falls
   * - 8
     - output register, tx_valid high after this edge
   * - 9
     - first possible transfer

Unicast latency is 5 cycles and dequeue latency 4, against the specification's limits of 8 and 7.
A testbench sees them from the ports as follows.

- unicast latency: with tx_ready held high on an idle port, the transfer of a descriptor at tx happens 9 edges after its fabric transfer, which is the unicast latency plus the dequeue latency.
- dequeue latency: a port whose queue is backlogged and whose credits are used up restarts when tx_ready rises. The transfer at that edge returns a credit one edge later, which is granted at once, and the descriptor granted on it is transferred 5 edges after the first transfer, which is one cycle of credit return plus the dequeue latency. It is the (TX_SKID_DEPTH + 2)-th descriptor of the queue after the restart, counting the one in the output register. This holds for TX_SKID_DEPTH up to 4; with a deeper skid the skid's own contents take longer to leave.

Resets
------

rst_n and tod_rst_n are asynchronous at the pins and each passes a two-stage synchronizer in its own clock.
Every register resets synchronously.

Core reset.
If rst_n is sampled low at edge 0, the port registers (fab_ready, crd_valid, mfc_xoff, the enqueue link's enq_ready and every tx_valid) reset at edge 2, and all other core logic is in reset from edge 2 on.
fab_ready, crd_valid and tx_valid are low, and mfc_xoff is high, from edge 2.
A word transferred on the fabric link at edge 2 or earlier, and not yet delivered, is lost.
If rst_n is sampled high at edge 0 after a reset, the logic leaves reset at edge 2, fab_ready is high from edge 2, and a fabric transfer at edge 3 is accepted and handled.
A core reset empties every queue, staging FIFO, skid and output register, and reloads every register's reset value.
The time of day keeps running, and the credit generator takes the synchronized value four cycles after the logic leaves reset as its reference, so the ticks counted during reset give no credits.
Descriptors dropped or in flight in the reset are gone, and no read response is sent for a read in progress.
The outstanding credits of every port restart at 0, so the credits that the fabric holds are cancelled, and every bucket is emptied.

After a core reset the walker writes 0 (invalid) into every row of the four group head banks, one row of all four banks at each edge.
If rst_n is sampled high at edge 0, row r is written at edge 3 + r, and the last at edge 258.
The first head read of a multicast descriptor is at edge 259 or later.
A configuration word for a table address that the configuration unit takes before edge 259 is held there, and its memory access is at edge 260.
A configuration word transferred on the fabric link at edge F, with no word ahead of it in the fabric receiver and no configuration access in progress, therefore reaches the table memory at edge max(F + 2, 260).
Register accesses, descriptors and credits are not held.

Time-of-day reset.
The time-of-day counter restarts at zero.
The credit generator holds every bucket (no refill, no credit) while the synchronized time-of-day reset is set and for four clk cycles after it clears, and then takes the synchronized value as its new reference.
The jump of the time of day at its reset never counts as elapsed time.
Nothing else changes: traffic, queues and configuration carry on.

In scan shift, test_mode holds both synchronized resets inactive.
Shift leaves every register with scan data, credit_rate, the round-robin pointers and the queue state among them, so a core reset must follow shift before func traffic.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - admission and pop on one queue in one cycle
     - both take effect. With the queue holding 0, 1 or 2 descriptors the order out is still the order in, and no slot is lost or held twice.
   * - admission to a queue that has drained
     - the queue restarts at the admitted slot; a stale tail is never written through
   * - a unicast descriptor at its port's unicast_share, a multicast copy at its port's multicast_share, or either with no ready slot
     - dropped and counted in drops, with an admission event as for an admitted one. Nothing else changes.
   * - unicast descriptor sent without a credit
     - handled as any other. Its admission event leaves the port's outstanding credits at 0 when they are 0 already.
   * - admission event and credit word for one port in one cycle
     - both are counted. The credit adds its count to the outstanding credits and the event takes one away.
   * - multicast copies and unicast descriptors for one port
     - each kind has its own share and occupancy, so copies never take the room of credited unicast descriptors. A chain entry waiting for multicast space holds the later multicast descriptors but no unicast descriptor.
   * - credit return and grant on one port in one cycle
     - the returned credit can be granted in the cycle after the transfer
   * - configuration write to a partition register and admissions or grants
     - a write to unicast_share or multicast_share, which changes the register at edge 1, applies to admissions at edge 3 and later. A write to strict_mask or quantum applies from the scheduler's next decision after edge 1. Descriptors already admitted stay.
   * - configuration write to a group head while descriptors are walked
     - a walk reads its head once and follows either the old or the new chain, whole. Descriptors queued before the write may be walked with the new head
   * - reuse of chain entries after a head change
     - safe once walks_completed - head_write_mark, read after the head write, is 0 or more as a signed 32-bit difference. Earlier, a walk may read the new contents of a reused entry.
   * - multicast descriptors accepted around a group head write
     - every descriptor ahead of the head write's configuration word on the fabric link is counted in head_write_mark, because it is written into the replication queue at least two edges before the table write. A descriptor behind the word may be counted too.
   * - configuration access to a table while the head banks are initialised
     - held until the initialisation ends, then carried out. Later configuration words wait in the fabric skid.
   * - configuration read of a partition's occupancies, drops or counts during traffic
     - returns a value that the register held at some edge between the read's arrival and its response
   * - configuration word and descriptors around it on the fabric link
     - the order between them is free once they have parted at the fabric receiver
   * - multicast copy and unicast descriptor to one partition in one cycle
     - the enqueue arbiter alternates between the unicast and the multicast staging FIFO; their order is free
   * - a walk that finds the group head invalid
     - the descriptor is dropped and counted in empty_group_drops and in walks_completed
   * - a chain longer than 256 entries, or a loop
     - the walk ends after 256 chain entries and counts in walk_limit_errors and in walks_completed
