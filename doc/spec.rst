Crombec-ETM specification
=========================

Crombec-ETM is the egress traffic manager of one pipe of our VOQ line-card packet processor.
It takes 64-bit descriptors from the switch fabric, replicates multicast descriptors, holds each descriptor in one of 128 queues and schedules the queues onto sixteen transmit links, one for each 100GbE port of the pipe.
The chip carries four of these blocks.
We build it on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as one top level that places four copies of one hardened partition.

What is seen at the ports and registers, cycle by cycle, is specified in "Crombec-ETM interface".
This document gives the structure behind those ports and the sizes, budgets and margins that the implementation is held to.

A 100GbE port that sends 256-byte packets puts 276 bytes on the wire for each packet, because preamble and gap add 20.
It therefore needs 100 Gb/s / (276 x 8 bit) = 45.3 M descriptors per second, and the sixteen ports of a pipe need 16 x 45.3 M = 725 M descriptors per second.
The fabric link takes one descriptor per cycle, which is 900 M per second and 1.24 times the load.
Each partition serves four ports (181 M descriptors per second) and dequeues one descriptor per cycle, about five times their line rate.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells (planned)
     - SRAMs
   * - etm_top
     - 1
     - 27,600 outside the partitions
     - 1 fakeregfile_64x64 (replication queue), 5 fakeram_256x64 (four group head banks and the chain table)
   * - etm_partition
     - u_part0 to u_part3
     - 31,800 each
     - 4 fakeregfile_64x64 (descriptor store)

The block therefore holds 22 SRAMs and about 155,000 cells at synthesis.
The first plan gave 24,000 cells to each partition and 17,000 to the top, which was about 113,000 in all.
The planned sizes are now the measured synthesis, at a transmit skid depth of 2 (run record "Transmit skid depth").
They grew with the per-port credit accounting and the separate unicast and multicast shares (review rows R16 and R17), which count outstanding credits, occupancy and copies in flight for every port in the top and the partitions.
Every SRAM sits behind one of two wrappers, and each wrapper carries our behavioural model of its kit macro.
We write these models because the kit's Verilog model of fakeregfile_64x64 has a single address and clock, while its LEF and Liberty have separate read and write ports.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Kit macro
     - Size (um)
     - Count
     - Use
   * - etm_ram_1r1w_64x64
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 17
     - four store banks per partition, replication queue
   * - etm_ram_1rw_256x64
     - fakeram_256x64
     - 16.72 x 42.0
     - 5
     - group head banks (by group[9:8]), chain table

Each wrapper drives each clock pin of its macro through an etm_clock_gate of its own, with scan_en on the test enable.
The kit's SRAM models charge their clock energy on every edge, whatever the enables, so a port that is neither read nor written gets no edge.
A port without an edge holds its contents and its output, as it does with its enable low.
The gate's enable is a superset of the port's enable that comes from registers, because the gate sits earlier in the tree than the macro pin and needs its enable sooner.

.. list-table::
   :header-rows: 1

   * - Macro port
     - Clock enable
     - Port enable
   * - store bank b, write
     - input register valid and the prefetched slot in bank b
     - admission to a slot of bank b
   * - store bank b, read
     - pop of a head slot in bank b (grant register and registered head)
     - the same
   * - replication queue, write
     - multicast descriptor at the fabric receiver's head
     - that descriptor accepted (room)
   * - replication queue, read
     - unread descriptors in the queue
     - read of the next descriptor
   * - group head bank b
     - initialisation, a waiting head request for bank b, or a table access to bank b
     - the same, with the head request issued
   * - chain table
     - a chain return, a stalled walk, a waiting start or a table access
     - chain read issued, or a table access

The admission loop (select the queue, take the prefetched slot, write) ends on the bank's write enable and never on a gate.
The gated pins are balanced to the arrival that the SRAM clock pins had before they were gated, so the macros' input hold needs no new buffers.

The memory release withdraws the 1R1W 128x64 (fakeregfile_128x64), on which the 256-descriptor store was first planned as two macros.
The flow removes it from the macro list that it reads from the installed kit, and scripts/check_withdrawn_macro.py fails when its name appears in any netlist, DEF, database or GDS.

We rebank the store on four fakeregfile_64x64 and keep the old plan's latencies.
The four-to-one bank mux sits between the banks' read data and the register of the bank read stage, so the dequeue latency stays at 4 cycles (see "Partition").
Each bank has a read port and a write port, so one admission and one pop in a cycle do not conflict, whichever banks they address.

The per-port transmit skid depth (parameter TX_SKID_DEPTH) moves the partition's size more than anything else.
It was planned at 4, and any value from 2 to 6 is accepted.
We set it once, after the first synthesis, to the value that brings the partition nearest the first plan's 24,000 cells.
That value is 2: the flow's synthesis gives 32,668 cells at depth 4 and 31,769 at depth 2 (run record "Transmit skid depth").

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - func
     - shift
     - Registers
   * - clk
     - clk
     - 1.111 ns
     - 4.0 ns
     - all but the time-of-day counter, both levels
   * - tod_clk
     - tod_clk
     - 3.2 ns
     - 4.0 ns
     - time-of-day counter and its Gray register, top only

In func, clk and tod_clk are asynchronous.
The block has two modes, ``func`` (scan_en = 0, test_mode = 0) and ``shift`` (scan_en = 1, test_mode = 1).
Scan is full and every flip-flop is a scan flop.
A chain stays in one clock domain, so no lock-up latch is needed, and no chain holds more than about 1,600 flops.
There are 21 chains: four in each partition, four on clk in the top and one on tod_clk.
Their numbering at the pins is given in "Crombec-ETM interface", section "Top-level ports".

Resets are rst_n (core) and tod_rst_n (time of day), both active low and asynchronous at the pins.
Each passes a two-stage synchronizer (etm_reset_sync) clocked in its domain.
Every register resets synchronously, because no ASAP7 scan flop has an asynchronous reset.
Datapath registers that do not drive control, such as descriptor storage and skid entries, have no reset.

The port registers take their reset one stage ahead of the logic behind them.
They reset from the synchronizer's second stage, and the logic from a third stage.
The partition receives the synchronized core reset through a register at its boundary and clears enq_ready and tx_valid directly from its rst_n input.
A port therefore closes in the first cycle of reset and opens in the first cycle in which the logic behind it is out of reset.
In shift, test_mode holds both synchronized resets inactive.

A reset of one domain alone works as follows (the edges are given in "Crombec-ETM interface", section "Resets").

- Core reset empties the queues, staging FIFOs and skids and reloads the configuration defaults. It also clears every port's count of outstanding credits, so the fabric must discard the credits it holds, and the walker then writes an invalid head into every group before it reads one. The time-of-day counter keeps running, and the credit generator takes its new time reference from the first sample after the reset.
- Time-of-day reset restarts the counter at zero. Its reset state reaches clk through a separate synchronizer, and the credit generator holds its buckets while that flag is set and for four cycles after it clears, then takes a new reference. The jump of the Gray value at the reset is never counted as elapsed time. Traffic and configuration carry on.

Clock gates are ICGx*_ASAP7_75t cells behind etm_clock_gate, with scan_en on the test enable.
We gate the skid entries, the link array in groups of rows, the staging FIFO entries, the configuration registers and the walker's pipeline when it is idle.
Each gate's enable includes its domain's synchronized reset, so gated registers take their reset values.
Every SRAM clock pin has a gate of its own, whose enable needs no reset term because the SRAMs hold no reset state (see "Levels and memories").
The group head banks' gates stay open through reset and the initialisation that follows it, so the first row written after each reset reaches its macro.
Credit counters and any other register that counts returns stay on the ungated clock, because a return can arrive after the gate has shut.

The time of day is Gray-coded in tod_clk and crosses into clk through etm_sync, and the time-of-day reset state crosses on a separate synchronizer.
Nothing else crosses between the two clocks.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - etm_fabric_rx
     - input register and two-entry skid on the fabric link, so that fab_ready comes from a register, and decoding of the word kind
   * - etm_config
     - configuration writes and reads, top registers, group table access, a registered configuration bus to each partition, read responses onto the credit bus
   * - etm_repl_queue
     - 64 multicast descriptors in one fakeregfile_64x64, run as a FIFO, and the multicast flow-control threshold
   * - etm_mcast_walker
     - group head read from one of four fakeram_256x64 banks, then one chain entry per cycle from the chain table, each with up to three (port, class) targets and the next index, and up to three copies per cycle while every target port has multicast space, head initialisation after reset
   * - etm_steer
     - for each partition a unicast staging FIFO (4 entries), a multicast staging FIFO (8 entries, up to three writes per cycle), a round-robin enqueue arbiter and a registered enqueue link
   * - etm_credit_gen
     - per-port token buckets refilled from time-of-day ticks, each port's credits limited by its outstanding credits and unicast fill, driving the credit bus and mfc_xoff
   * - etm_tod
     - time-of-day counter in tod_clk, Gray-coded and synchronized into clk

The walker steers up to three copies into four partitions across the full die width, and it must not wait on a combinational ready from the far partitions.
It keeps one credit counter for each partition's multicast staging FIFO and issues a chain entry only when each target FIFO has room for all copies that the entry sends it.
Credits come back through a pipeline register.
The head read and the first chain read of the next descriptor overlap the current walk, so the walker sustains one chain entry per cycle.
A 24-copy group takes one head read and eight chain reads.

The walker also keeps, for each of the sixteen ports, the copies in flight, which are copies issued and not yet seen at the partition's admission.
It issues an entry only when, for every port that the entry sends to, the port's multicast occupancy, its copies in flight and the entry's copies to it add up to at most the port's multicast_threshold.
An entry that fails this check waits, and every later multicast descriptor waits behind it, whichever ports it sends to.
This is head-of-line blocking for multicast, and we accept it to keep the walker in order and small.
While the walker waits, the replication queue fills and mfc_xoff rises.
Unicast traffic is not held, since it has its own staging FIFOs, share and occupancy, provided that the fabric stops sending multicast descriptors while mfc_xoff is high.
For that, the level that raises mfc_xoff is at most 60, so that the replication queue's 64 entries take the four descriptors that the fabric can still send before it sees mfc_xoff, whatever xoff_queue_threshold holds ("Crombec-ETM interface", section "Credit generation").
In release 1.1 a multicast_threshold below 3 stops for good an entry that sends three copies to one port, so software keeps it at 3 or more.
Release 1.2 stores 3 for every write whose bits 8:0 are below 3, as section "Multicast replication" of Crombec-ETM interface gives, so that the walker never stops on a written value.

The issue decision compares registered values only.
Each entry's copies to each port are counted as the entry enters the entry buffer, and each port's space (room for one, two or three more copies) is a register.
The space for the next cycle is formed for both outcomes of the issue, and the issue only selects.
It is formed from the multicast fill of the previous cycle, which is conservative, because the fill rises only together with an admission event of the same cycle, and that event lowers the copies in flight by as much.

Power-up leaves the head banks random, and a random head can name a looped chain or random targets.
After core reset the walker therefore writes an invalid head into every row of the four head banks, one row of all four banks in each cycle, 256 cycles in all.
Until it ends no head read is issued, and the configuration unit holds any access to the group head or chain table, while register accesses go on.
The chain table is not initialised, because only a valid head leads a walk into it.
A walk that reaches 256 chain entries without a last mark still ends there, and it is counted in walk_limit_errors.
A descriptor whose group head is invalid is dropped and counted in empty_group_drops.
Both count as completed walks.

Software changes a group by writing a new chain and then rewriting the group's head in one write.
A walk reads its head once, so it follows either the old chain or the new one, whole.
Descriptors already in the replication queue are walked with the table as it stands when their walk starts.
At the head write the block copies multicast_accepted, the count of multicast descriptors accepted into the replication queue, into head_write_mark.
The count takes each acceptance one cycle late, because the acceptance is decided late in its cycle by the fabric receiver.
Old chain entries may be reused once walks_completed has reached head_write_mark.
This is safe for two reasons.

- Every multicast descriptor ahead of the configuration word on the fabric link is in the replication queue before the configuration unit takes the word, at least two edges before the table write, so the mark counts it.
- Walks end in the order in which their descriptors were accepted, and a walk ends at its last chain read, when its copies are already out of the chain table.

Partition
---------

A partition holds 32 queues (4 ports by 8 classes, queue index {port[1:0], class}) as linked lists in a 256-descriptor store of four fakeregfile_64x64 banks.
A slot number is {bank[1:0], row[5:0]}.
The pointer state is in flip-flops.

- Link array, 256 entries of 8 bits.
- For each queue the head, the prefetched next head (head_next), the tail and the count.
- Free map of 256 bits, with a two-entry buffer of prefetched free slots that refills one slot per cycle.

The queue count falls at the grant, not at the pop, so a queue that holds one descriptor cannot be granted twice.
The port occupancies fall later, at the bank read, where the stored kind tells a unicast descriptor from a multicast copy.
The pipelined pointer handling follows the approach of G. J. Jeong and B. C. Lee, "Architecture of Multiple-Queue Manager for Input-Queued Switch Tolerating Arbitration Latency", with a free map in place of its idle-address list.

Pointer rules
~~~~~~~~~~~~~

A queue's list is the set of its descriptors that have been admitted and not yet popped.

- Admission writes link[tail] only when the queue's list is not empty. A drained queue keeps a stale tail, and that slot may already belong to another queue.
- Admission writes head when the queue's count is zero and head_next when it is one. The count already excludes a descriptor granted and about to be popped, so the rule holds when an admission and a pop meet on one queue in one cycle. The list itself would not serve here: the model of the pointer pipeline shows a descriptor popped twice when head is judged by the list before the pop.
- When an admission and a pop meet on one queue in one cycle, the admission's writes to head and head_next win, and the admitted slot is forwarded to the pop in place of its read of link at the old tail.
- Back-to-back pops from one queue use head_next, so no link-array read sits in the grant loop.

The Murphi model of the pointer pipeline checks these rules before the RTL is written (see "Verification").

Admission
~~~~~~~~~

Admission never stalls the enqueue link.
Each port has two shares of the store, unicast_share for unicast descriptors and multicast_share for multicast copies, and a unicast and a multicast occupancy.
A descriptor is admitted when its port's occupancy of its kind is below the share of that kind and a free slot is ready.
Otherwise it is dropped and counted.
An occupancy rises at the admission and falls at the bank read, two cycles after the grant, when the descriptor's kind is known.
The slot returns to the free map one cycle earlier, at the pop, so the occupancies never count fewer descriptors than the store holds.

Two loops keep both kinds inside their shares, so that no descriptor is dropped in normal operation.

- The credit generator sends a port's credits only while the credits outstanding (sent, and not yet matched by an admission event) and the port's unicast occupancy stay below fill_threshold. A credited unicast descriptor therefore finds room while fill_threshold is at most unicast_share.
- The walker issues copies for a port only while its copies in flight and its multicast occupancy stay within multicast_threshold. No copy is dropped while multicast_threshold is at most multicast_share. With the floor of release 1.2 a multicast_share below 3 can therefore drop copies.

The defaults meet both rules (fill_threshold and unicast_share 40, multicast_threshold and multicast_share 22).
Their sum over the four ports of a partition is 4 x (40 + 22) = 248 slots, so at least eight slots hold no descriptor and every admission finds a ready slot.
Software that changes the shares keeps their sum at 254 or less for the same reason.

The partition reports both occupancies of every port and an admission event for each descriptor that leaves admission, admitted or dropped, on its ``fill_`` and ``admission_`` pins.
An event leaves in the same cycle as the first fill value that counts its admission.
The credit generator and the walker take the event off their own counts in that cycle, so a descriptor is never missed or counted twice in their sums.
Their registered headroom and space are formed from the previous cycle's fill, which can only be conservative, since the fill rises only together with an event.

Each occupancy keeps a registered flag of being below its share.
The flag is formed for each outcome of the cycle ahead, and the admission and the bank read only select among them, so the admission decision starts at flip-flops and adds nothing to the admission loop.

Enqueue
~~~~~~~

Cycles are counted from the fabric transfer (cycle 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - fabric input register
   * - 1
     - decode, write to the partition's staging FIFO
   * - 2
     - enqueue arbiter, registered enqueue link at the top's boundary
   * - 3
     - partition input register
   * - 4
     - admission: take the prefetched free slot, write the bank, link[tail] and tail, count + 1, the port's occupancy of the descriptor's kind + 1, and head or head_next when the count was zero or one
   * - 5
     - the queue is eligible and can be granted, the admission event and the fill that counts it leave the partition

Back-to-back admissions to one queue form the critical loop of the partition (select the queue, take the prefetched slot, write the tail), and it closes in one cycle.

Dequeue
~~~~~~~

Cycles are counted from the grant (cycle 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - grant register, queue count falls
   * - 1
     - pop: the slot is head, head takes head_next, head_next refreshes from the link array, the bank read address is registered, the slot returns to the free map
   * - 2
     - bank read, four-to-one bank mux, register, the port's occupancy of the descriptor's kind falls
   * - 3
     - transmit skid and output register, tx_valid rises
   * - 4
     - first possible transfer on the transmit link

Scheduler and transmit credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has one strict-priority and DWRR stage (a configurable strict-priority mask over the eight classes, deficit counters and quanta for the other classes).
A round-robin choice follows among the ports that have an eligible queue and a transmit credit.
The scheduler does not wait for tx_ready, because a valid/ready receiver may wait for tx_valid before it raises tx_ready.
The deficit is charged with the descriptor's length when the bank read returns, two cycles after the grant, so a queue can overdraw by at most its descriptors in flight.
The policy itself is specified in "Crombec-ETM interface", section "Scheduler".

Each port has TX_SKID_DEPTH skid entries and its output register, and holds TX_SKID_DEPTH + 1 credits.
A grant takes a credit.
The output register advances on the tx_ready pin itself, and the registered transfer returns the credit, so the skid cannot overflow.

A credit goes round in 5 cycles (4 from grant to transfer, 1 to return), so one port can take (TX_SKID_DEPTH + 1) / 5 descriptors per cycle.

.. list-table::
   :header-rows: 1

   * - TX_SKID_DEPTH
     - Credits per port
     - One backlogged port (per cycle)
     - Four backlogged ports (per cycle)
   * - 2
     - 3
     - 0.6
     - 1.0 (scheduler limit, 2.4 offered)
   * - 3
     - 4
     - 0.8
     - 1.0 (3.2 offered)
   * - 4
     - 5
     - 1.0
     - 1.0 (4.0 offered)
   * - 5
     - 6
     - 1.0 (scheduler limit, 1.2 offered)
     - 1.0 (4.8 offered)
   * - 6
     - 7
     - 1.0 (scheduler limit, 1.4 offered)
     - 1.0 (5.6 offered)

At every accepted depth, four backlogged ports reach one dequeue per cycle.
At depths 2 and 3 a single backlogged port cannot, which is acceptable because one port's line rate is a fifth of a cycle.

The table counts transmit credits alone, so it holds for strict classes, and its four-port column also holds on the bench's workload of 256-byte descriptors at the default quantum of 512 (sign-off's dequeue-rate figure, 1.000 per cycle).
A DWRR port also loses a cycle to each refill, and a class charged more than its quantum needs one refill cycle per quantum ("Crombec-ETM interface", section "Scheduler").
A port whose k backlogged DWRR classes are charged L bytes per grant at quantum Q therefore takes at most kQ / (kQ + L) descriptors per cycle.
With all eight classes backlogged at quantum 512 this is 0.985 for 64-byte and 0.94 for 256-byte descriptors, and 0.2 for 16,383-byte descriptors, which leaves four such ports at 0.8 per cycle at most.
These bounds follow from the refill rule and were not measured.
Longer packets need far fewer descriptors per second, so the line rate is still met.

Latency accounting
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Specification's limit
     - Planned
     - In hand
   * - unicast fabric input to scheduler-eligible, no contention
     - 8 cycles
     - 5 cycles
     - 3 cycles
   * - grant to transmit output
     - 7 cycles
     - 4 cycles
     - 3 cycles

Both latencies end inside the partition, so the testbench measures them from port events and maps them to the limits by the stage tables above.
On an idle port with tx_ready held high, a descriptor leaves 9 cycles after its fabric transfer, which is the sum of the two latencies.
The dequeue latency shows when a port whose credits are used up restarts.
After tx_ready rises, the descriptor granted on the first returned credit leaves 5 cycles after the first transfer, which is one cycle of credit return and the dequeue latency.
The edges are listed in "Crombec-ETM interface", section "Latency".
Assertions in the partition RTL check the internal stage counts.

Floorplan
---------

These are first estimates, and we redraw them from the first synthesis.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

Utilization is measured on the routed partition as standard cells (without fill and taps) and macros over the core area.
The scan netlist is about 3,600 um2 of cells, the four banks are 4 x 8.36 x 28.0 = 936 um2, and cell area grows by 8 to 24% from synthesis to routing on this kit.
Sizing for 54% after routing at the middle of that range gives

   core = (3,600 x 1.16 + 936) / 0.54 = 9,470 um2,

which we round to 104 x 92 um (9,568 um2).
Over the whole growth range this core reaches 50 to 56%, so it holds 54% only up to 17% growth.
We redraw it once the first routed partition gives the real growth.
The runs through global routing measured 6.7 to 7.9% from the scan netlist (run record "Partition detailed route"), so the flow now sizes the core for 7% of growth, which gives 112.32 x 99.36 um for the current netlist and 54.3% at global routing.

The four banks stand as two facing pairs in the centre, each pair two banks one above the other.
The kit macro has its pins on its west edge, so the west pair is flipped (FN) and the pins of all four banks face the channel between the pairs.
The channel holds the write drivers, the bank mux and the banks' hold buffers.
It is 20 um wide, so that its rows stay 16 um long inside the 2 um macro halos, above the 14 um that a row needs to take taps.

The enqueue input lies at the north edge.
The link array spans the north band and the upper halves of the side regions, because the north band alone is too small for it.
The skids and transmit registers lie south of the banks, next to the tx pins.

Top floorplan
~~~~~~~~~~~~~

The die was first planned at about 462 x 150 um.
With the partition at 114.48 x 101.52 um, the floorplan script makes it 502.2 x 167.4 um (84,068 um2, 3.0:1), against the goal of at most 86,000 um2.
The four partitions stand in a row along the south edge, u_part0 at the west, with 10 um channels between them that hold no cells (the specification allows 12 um).
The row is 4 x 114.48 + 3 x 10 = 488 um wide, which leaves about 6 um at each side for the west pins and the core margin.
The top strip above the partitions is 62 um high and holds the 42 um tall fakeram_256x64 with their halos.

Below the partitions a strip of four rows holds a buffer of the top's own on every tx_ port, right below its partition pin.
A BUFx4 with a site of space beside it (0.432 um) is wider than the 0.42 um pin pitch, so neighbouring pin columns take turns between two buffer rows.
The two rows above them hold any hold buffers that tx_ready takes, and one free row separates the strip from the partitions' own rails.
The strip adds 1.35 um to the die height, which rounds up to one more 1.08 um step (84,068 um2 against the goal of 86,000).
Its grid has short M5 straps midway between pin columns every fourth pin, an M6 pair along the strip and via stacks to the M9 mesh.

The chain table and the replication queue sit near the centre of the north edge with the walker.
The four head banks are spread along the north edge on both sides of them, since they are outside the chain-read loop, and their pins face the walker.
Each partition's staging FIFOs and enqueue arbiter sit directly above it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Top
     - Partition
   * - north
     - clk (centre), ``fab_``, ``crd_``, ``mfc_``
     - clk, rst_n, scan_en, test_mode, scan_in, scan_out, ``enq_``, ``cfg_``, ``fill_``, ``admission_``
   * - south
     - ``tx_``, port 4p+k in partition p, west to east
     - ``tx_``
   * - west
     - tod_clk, rst_n, tod_rst_n, scan_en, test_mode, scan_in, scan_out
     -

The partition's ``tx_`` pins stand directly above the top's ``tx_`` pins, with the top's buffer of each port between them.
The top brings the partitions' scan chains to its west edge.

Partitions route M1 to M6 and have their supply pins on M6.
The top routes signals up to M7, and only on M7 over the partitions.
M8 and M9 carry power alone.

Clock tree
----------

The clk pin sits at the centre of the north edge, and each partition's clock pin at the centre of that partition's north edge, about 200 um of trunk away for all four.
The trunk is our own H-tree of placed buffers on M6 and M7 with a wide rule: twice the default spacing, and 0.16 um of width, the first entry of the technology's width table above twice the default, since the deck takes these layers only at an odd multiple of the minimum width.
The top's registers and SRAMs are balanced to the partition registers.

The chip tree taps our clock pin level with the neighbouring ingress pipeline and egress packet processor, whose latencies are already set.
Of the 595 ps allowed from the block pin, a partition that used its full 350 ps would leave 245 ps for the trunk.
We plan 300 ps inside the partition and 220 ps of trunk, which keeps 50 ps inside the partition and 75 ps at the block pin.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned
     - Specification's limit
     - Margin
   * - insertion, partition pin to any flop or SRAM
     - 300 ps
     - 350 ps
     - 50 ps
   * - trunk, block pin to partition pin
     - 220 ps
     - (245 ps left by the partition's limit)
     - 25 ps
   * - insertion, block pin to any flop or SRAM
     - 520 ps
     - 595 ps
     - 75 ps
   * - port registers from their level's mean arrival, SS and FF
     - 45 ps
     - 56 ps (5% of the period)
     - 11 ps

Skew is held to the specification's 80 ps within a partition and 100 ps across the hierarchy.
The port registers of both levels sit on balanced leaves, which we check after clock tree synthesis.
Without that, the top's port registers next to the clk pin would arrive about 70 ps before the top's mean.
Partition timing views are written one corner per session from an SDC without a driving cell on clk, because the model writer otherwise adds the clock port's driver (25 ps on ASAP7) to each arc.

Power
-----

Static IR drops of the two levels add, so the 3% per rail is shared out between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of static IR drop
     - Grid
   * - etm_partition
     - 1.0%
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - etm_top
     - 2.0%
     - M8 and M9 mesh (M9 straps of alternate nets every 2.7 um, M8 straps every 5.4 um), via stacks down to the partitions' M6 pins and to the top strip's M5 and M6 straps, M5 straps over the SRAMs every 1.08 um
   * - total per rail
     - 3.0%
     -

The top grid is fed at bumps on a 50 um pitch for each rail.
In sign-off the sources are points along every M9 strap of the bump's net under each 16 um bump pad, not one point for each bump.
A VDD and a VSS bump stand over the north macro cluster.

Sign-off adds an allowance to each SRAM for the power that its Liberty leaves out, 1.2 mW for a fakeregfile_64x64 and 2.5 mW for a fakeram_256x64.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Power is sign-off's figure for each level: the final netlist with its extracted parasitics at TT, with the activity of the testbench's workload run (+test=workload) simulated on that netlist at the func period, plus the SRAM allowances.
The top counts each partition at the power of the partition's own run.
The figure is an estimate, because it rests on the kit's SRAM model, which charges 1.345 pJ on each edge of a clock pin whatever the enables, and on a workload that sends unicast traffic only, so multicast traffic is not measured.

Release 1.3 draws at most 21.6 mW in a partition and 111.6 mW at the block, a third below release 1.2's 32.4 mW and 167.5 mW on the same workload and period.
These are goals of the project's sign-off configurations, beside the specification's limits, and every other target of 1.2 stays met.
In 1.2 every SRAM clock pin toggled on every cycle, 4.84 mW for a fakeregfile_64x64 (both pins) and 2.42 mW for a fakeram_256x64, so a partition drew 24.7 mW of SRAM and 7.7 mW of cells, and the top 31.4 mW of SRAM and 6.4 mW of its own cells.
The gates of "Levels and memories" leave a pin an edge only on the cycles that its port may be used.

.. list-table::
   :header-rows: 1

   * - Share (mW)
     - 1.2, partition
     - 1.3 expected, partition
     - 1.2, top's own
     - 1.3 expected, top's own
   * - SRAM clock pins
     - 19.35
     - 0.97
     - 16.93
     - 0.47
   * - SRAM allowance and leakage
     - 5.32
     - 5.32
     - 14.47
     - 14.47
   * - cells
     - 7.74
     - 7.74
     - 6.41
     - 6.41
   * - level
     - 32.42
     - 14.0
     - 167.49 (block)
     - 77.3 (block)

The expected clock-pin figures count the edges of each pin in an RTL run of the workload (scripts/sram_clock_count.sh), and the cell figures are 1.2's (run record "Power breakdown of release 1.2").
Counters of returns stay on the free clock, because a return can arrive after a unit's gate has shut.
Further levers were ranked by that record and not taken, since the targets hold with margin: gates on the deficit registers (about 0.85 mW a partition), hold and repair buffers (under 0.05 mW a partition together) and Vt (under 0.1 mW).

Threshold voltage
-----------------

Cells come from the LVT library.
SLVT cells are allowed on critical paths, up to 32% of the cells of each level.

Spare cells
-----------

From release 1.1 both levels carry groups of spare cells, so that a functional fix found after tape-out can be made in metal and vias alone.
Every cell, tap and filler of the base stays where it is, and a fix reconnects spares that are already placed and powered.

Group contents
~~~~~~~~~~~~~~

A group holds the cells below, all LVT and all in drive sizes that the flow allows (no fractional drives).
It takes 7.56 um of row, or 2.04 um2.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - INVx1
     - 2
     - inverts a signal, or two in series add delay to a short path
   * - BUFx2
     - 2
     - repeats a long patch wire or isolates a new load
   * - NAND2x1
     - 2
     - a product term; two make an AND with an inverted input, or an OR of inverted inputs
   * - NOR2x1
     - 2
     - a sum term or an active-low enable
   * - AND2x2
     - 1
     - gates a term without spending an inverter
   * - OR2x2
     - 1
     - merges two conditions without spending an inverter
   * - XOR2x1
     - 1
     - a compare bit or a conditional inversion
   * - AOI22x1
     - 1
     - a two-way select, which with an inverter is a 2:1 multiplexer
   * - OAI22x1
     - 1
     - the same select for active-low terms
   * - TIELOx1
     - 1
     - holds every spare input of the group low, and gives a fix a constant 0
   * - TIEHIx1
     - 1
     - gives a fix a constant 1, since a spare inverter on the low tie would cost a gate
   * - SDFHx1
     - 2
     - a new register bit, already clocked and on a scan chain

SDFHx1 has only an inverted output, QN, which drives the next flop's SI.
A spare flop has D on the group's TIELO and SE on scan_en, and QN drives scan only.
A fix that uses one takes D from its new logic and its QN into the new loads, with the chain left as it is.

Quantity and grid
~~~~~~~~~~~~~~~~~

The groups stand on a regular grid over each level's placeable core, so that a fix never needs a long wire to its nearest spare.
A group whose grid point falls on a macro takes the free site nearest to it.

.. list-table::
   :header-rows: 1

   * - Level and region
     - Groups
     - Anchors
     - Spare cells
     - Every logic cell within
   * - partition
     - 12 full groups
     - 4 x 3 grid over the core
     - 204
     - 25 um of a group
   * - top, north band
     - 18 full groups
     - 9 x 2 grid over the band above the partitions
     - 306
     - 40 um of a group
   * - top, south strip
     - 4 groups without flops
     - middle of each partition's span, in the strip's spare rows
     - 60
     - 60 um of a group
   * - top, tod_clk
     - 1 flop pair with its TIELO
     - centre of the tod_clk registers
     - 3
     -

The partition's 204 spares are about 0.6% of its 34,000 cells, and the top's 369 about 0.9% of its own 39,000.
The strip is 4 rows high and runs under the partitions, so its groups cannot stand closer than half a partition's width (57 um) to its farthest cell.
The channels between the partitions hold no cells, so they get no group.
Scan chains never mix clock domains, so a tod_clk register can only come from the tod_clk pair, which is stitched into the tod_clk chain.

Creation
~~~~~~~~

Spare gates and ties are created after global placement at their group's site, placed firm and set dont-touch, with each input on the group's TIELO and each output unconnected.
Spare flops are created in the scan stage, because the scan swap, scan_en buffering, stitching, the tree builder, chain reordering and hold repair all rewire them, and none of these may meet a dont-touch cell.
They are placed firm with the gates, take their clock from the nearest leaf of the ungated tree, are stitched into the chains and become dont-touch after the last hold repair, at global routing.
Every spare is named spare_GROUP_CELL_K (spare_g03_NAND2x1_1), and its group's tie net spare_GROUP_low.
Sign-off's structure check finds nothing in tied spares, so no allowance is listed for them.

The partition's core stays at 1.0's 112.32 x 99.36 um.
The floorplan leaves the spare cells out of the area that it sizes the core from, and they count in the routed utilization.
The chains stay under 1,600 flops with the spare flops in them.

Reach of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~

A fix can add no buffer and swap no cell, so hold must be met with a reserve from the start.
We keep a hold reserve of at least +5 ps at FF for metal-only fixes in both levels and both modes, as a target of the project's own and not a bar of the sign-off command.
It is read from the hold figure at FF of each level's sign-off run in both modes and from the project's flat timing check across the hierarchy (hold at FF).
The flow repairs hold with 15 ps in hand in the partition and 20 ps in the top, and gives any endpoint that repair leaves short of its margin a buffer at its pin.

A spare gate inserted with up to 50 um of wire costs about 50 ps at SS.
A path with less than 50 ps of setup slack at SS therefore cannot take a spare in series and needs a base-layer fix, as does any fix that needs more cells than the groups within reach hold.
A fix routes only its changed nets, with every other net held, because the detailed router otherwise reroutes neighbouring nets and the clock trunk.
The tie nets are dont-touch, so a fix clears that flag before it takes a spare's input off the TIELO.

Constraints and budgets
-----------------------

The flow's SDC leaves scan_en and test_mode free, so that placement, clock tree and hold repair see the shift paths behind the clock gates as well as the functional ones.
The sign-off SDC of each mode sets them by case analysis.
The SDC is in ps and fF and is arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - uncertainty
     - 35 ps setup, 8 ps hold, both modes
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAMs, whose views are typical only
   * - input drive
     - BUFx4_ASAP7_75t_L on each input
   * - output load
     - 10 fF on each output
   * - port delays
     - from the mean clock arrival at the registers (at_mean_arrival)

The top's port budgets in func are given below.
What is left inside is the period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget outside
     - Left inside
   * - fab_valid, fab_data
     - in
     - 560 ps
     - 516 ps
   * - fab_ready
     - out
     - 500 ps
     - 576 ps
   * - crd_valid, crd_data, mfc_xoff
     - out
     - 500 ps
     - 576 ps
   * - tx_valid, tx_data
     - out
     - 440 ps
     - 636 ps
   * - tx_ready
     - in
     - 560 ps
     - 516 ps
   * - scan_in, scan_out, scan_en, test_mode
     - in, out
     - 50% of the period
     - 50% of the period

In shift, all ports have 50% of the 4.0 ns period.

Every port of both levels is registered next to its pin, with one exception.
The top's ``tx_`` ports connect directly to the partitions' ``tx_`` pins, because a second register stage on a valid/ready link loses or repeats a descriptor when tx_ready falls.
The partition's output registers are therefore the top's transmit port registers, and tx_ready must reach their enables within the 516 ps left inside.

The partition's port budgets follow from the top's registered boundary and are kept in the partition's sign-off configuration.
Its ``tx_`` ports take the top's ``tx_`` budgets.
Each ``enq_``, ``cfg_``, ``fill_`` and ``admission_`` path runs from a register in the top strip to a register next to a partition pin, or back, and the two sides share the 1,076 ps left after uncertainty.
The credit generator and the walker therefore capture the partitions' ``fill_`` and ``admission_`` registers with no logic in front.

Verification
------------

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A SystemVerilog reference model and this specification come before the RTL.
The model predicts, for the same inputs, the descriptors and their order at each transmit port, the drops, the credit words and the read responses.
Where it predicts a partition cycle by cycle, it also gives tx_data in the cycles in which tx_valid is low (see "Transmit link" in "Crombec-ETM interface"), so a bank read outside a pop shows at the pins.
It also keeps the fabric's side of the credit loop.
It counts the credits that the fabric holds for each port, spends one with every unicast descriptor it sends, and can keep them or spend each as it arrives.
For a port that has been sent no unicast descriptor without a credit since the last core reset, every credit word is checked against the rule that the credits outstanding at the block and the port's unicast occupancy stay within fill_threshold.
For each multicast descriptor the model records whether its walk ends at a last mark, finds an invalid head or reaches 256 entries, and multicast_accepted, head_write_mark, empty_group_drops and walk_limit_errors are checked against these records.
Cycle timing is checked by the latency and workload runs instead.

The self-checking top-level testbench is written from this specification and "Crombec-ETM interface", not from the RTL.
It has twelve runs, which together must finish within 40 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - +test=workload
     - sustained load with all ports of every partition backlogged, dequeue rate, activity for power
   * - +test=latency
     - single unicast descriptors on an idle block, then a backlogged port restarted by tx_ready
   * - +test=multicast
     - groups of 1 to 24 and more copies, head changes during walks with reuse of the old chain entries once walks_completed reaches head_write_mark, invalid heads, long chains and loops, isolated multicast descriptors, and the steps head_change, threshold_stop and mark_edge
   * - +test=config
     - reads and writes of all registers and both tables, read response order, effect of both shares, strict_mask and quantum, and the step refill_charge
   * - +test=credit
     - bucket rates and bursts, the fill threshold against outstanding credits and unicast occupancy, credit round robin, read responses ahead of credits, mfc_xoff thresholds, and the step credit_hold. Core resets between steps cancel the fabric's credits
   * - +test=drops
     - unicast and multicast share and store exhaustion, shares lowered below what a port holds, more than 128 descriptors of each kind at one port, drop counters, occupancies and free counts, and the step multicast_space
   * - +test=core_reset
     - core reset alone in mid-traffic and after configuration, with accesses in the first cycle of reset and the first cycle after it, from random register and memory contents, and the step table_init
   * - +test=tod_reset
     - time-of-day reset alone in mid-traffic, buckets held, no credit burst, traffic unchanged
   * - +test=tx_patterns
     - random and one-cycle tx_ready pulses on every port and a receiver that waits for tx_valid, checked descriptor by descriptor
   * - +test=pointer
     - back-to-back enqueue and dequeue on one queue at lengths 0, 1 and 2, single descriptors to idle queues at full rate, reuse of a drained queue's last slot
   * - +test=random
     - random mixes of all traffic and configuration, over several seeds
   * - +test=counterexamples
     - each counterexample of the Murphi models, replayed from the ports

A second bench of etm_top, tests/config_decode/etm_decode_tb.sv, uses the same stimulus and reference model for one run, +test=decode.
It writes and reads eight offsets of every 512-address block under all 128 values of address bits 15:9, so that each target's window is met with any of its upper address bits changed, and an address that no target holds must read as 0 and change nothing.
Sign-off's coverage and mutant checks run it beside the twelve runs, and scripts/config_decode_check.sh runs it on the RTL and on four decode faults, two of which pass all twelve runs (see "Crombec-ETM project checks", section "Configuration address decode").

Eight directed steps cover the credit gate, the multicast space check, the head initialisation, the head-change mark, a multicast_threshold below 3, the latest descriptor that the mark must count, a deficit charge that meets a refill, and an xoff_queue_threshold above what the replication queue can take.
Each is part of the run named below, so that the testbench keeps to twelve runs, and each also runs alone with +test=NAME.
Each fails on a design without its rule.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - What it drives and checks
   * - credit_hold
     - credit
     - every port idle while the fabric keeps its credits for 10 us, so each stops at fill_threshold. They are then spent back to back into a port that sends one descriptor in 20 cycles and one that sends none, and later as they arrive. No descriptor is dropped.
   * - multicast_space
     - drops
     - a stopped port, 32 descriptors with three copies each for it, then unicast on every credit the fabric holds. The walker waits and mfc_xoff rises, nothing is dropped, and every queue drains in order once tx_ready rises.
   * - table_init
     - core_reset
     - multicast descriptors for unwritten groups and table reads in the first cycles after power-on and after a core reset that leaves a looped chain. Each descriptor counts in empty_group_drops and sends no copy, table reads are answered at the edge that "Crombec-ETM interface" gives, register reads are not held, and a written looped chain ends at 256 entries in walk_limit_errors.
   * - head_change
     - multicast
     - a group head rewritten with no walk in progress and while a walk of the group waits at a stopped port. head_write_mark equals multicast_accepted at the write, walks_completed stays below it while the walk waits, and old entries reused once it is reached never appear in a copy.
   * - threshold_stop
     - multicast
     - multicast_threshold 2 at one port. Chain entries with two copies for the port issue. An entry with three copies sends nothing for 1,000 cycles, the multicast descriptors behind it send nothing either, walks_completed and replication_level stay put, and unicast to the port and to another is delivered. mfc_xoff rises once xoff_queue_threshold is written to the replication level. With the threshold at 3 every waiting descriptor is replicated in order.
   * - mark_edge
     - multicast
     - in each of the four head banks, a group head whose second half follows a multicast descriptor at the next edge of the fabric link. head_write_mark must count that descriptor, which reaches the replication queue two edges before the table write.
   * - refill_charge
     - config
     - every port backlogged with 36 descriptors of one DWRR class in each of six rounds, with quanta of 64 to 255 and lengths of 256 to 1,023 bytes, so that most charges land in a refill cycle. Every partition is predicted, so a wrong sum of deficit, quantum and length shows as a grant at the wrong edge.
   * - xoff_margin
     - multicast
     - a stopped port's multicast at xoff_queue_threshold 64 and 127 with the fabric keeping to mfc_xoff, so that the walker waits and the replication queue fills. 16 unicast descriptors for another partition and a register read behind the multicast must pass within 4,000 cycles.

In release 1.2 the testbench, patched with the fix, runs the step threshold_floor in place of threshold_stop, in the run multicast.
It writes 0, 1, 2, 3, 4, 512 and 258 to one port's multicast_threshold and reads back 3, 3, 3, 3, 4, 3 and 258.
It then writes 2 to the threshold in mid-traffic and sends entries with three copies to that port, which must issue and be delivered.
The step fails on release 1.1's RTL.

Coverage and mutants leave three items that no stimulus at the pins reaches.

- The steering unit's hold of its enqueue link while enq_ready is low outside reset. enq_ready falls at the same edge at which the steering unit enters reset and rises at the edge at which it leaves it, so the branch is never taken in func. Only a rise of test_mode in the cycle in which a core reset reaches the logic would take it, and test_mode is static.
- Admission left out of the link-array write enable. The extra write puts the prefetched free slot into the link of a queue's tail, or of the slot being popped. That link has no successor to name yet, and the admission that gives the slot a successor writes it again before any pop uses it.
- The link array's reset. After a core reset every queue is empty, and a pop uses a link only after an admission has written it.

The two link-array items rest on one property of the queue table, which no port shows.
We call a link row live once it has been written after its slot was last admitted, and reset and the admission of the slot make it dead again.

- link_read_live: a pop that leaves two or more descriptors in its queue reads a live row. The slot that the row names becomes head_next and is popped later. A pop that leaves fewer also reads the array, but the next admission to the queue writes head or head_next before any pop uses that word (see "Pointer rules").
- link_write_dead: every link write lands on a dead row, and so does the write that the enable's queue terms would make without an admission.

No word read from a dead row is used, and a dead row turns live only at the write that names its slot's successor.
So neither a row that keeps its contents through reset nor an extra write to a dead row reaches a pop slot, a bank read or the free map.
tests/cases/link_array/link_array_checks.sv binds both assertions into every partition's queue table, and scripts/link_array_check.sh runs the testbench's twelve runs with them.
They stay out of the sign-off bench, which may not reach inside the design.

The core_reset run starts from random register and memory contents (+verilator+rand+reset+2), and the testbench holds the design's assertions off until the power-on reset has reached every register.

The testbench prints three figures, which sign-off compares with the specification's goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Goal
   * - dequeue_rate
     - workload
     - dequeues per cycle under sustained load, minimum over the partitions
     - at least 1.0
   * - dequeue_latency
     - latency
     - cycles from the first transfer after tx_ready rises on a port with no credits to the transfer of the descriptor granted on the first returned credit, less one cycle of credit return
     - at most 7
   * - unicast_latency
     - latency
     - fabric transfer to transmit transfer on an idle port, less dequeue_latency
     - at most 8

Model checking
~~~~~~~~~~~~~~

The pointer pipeline, the link protocol and the two flow-control loops are model-checked in Murphi.
make model runs them with rumur, outside CI, and the models' own note, "Protocol models", gives their sizes, what they leave out and each counterexample.

- model/pointer.m is the partition's pointer pipeline, cycle by cycle, with the link array, head, head_next, tail, count, free map and free-slot buffer, and only the stall and forward stated under "Pointer rules". It runs at two queues and four slots (1,036 states, under a second).
- model/link.m covers the messages between the walker's credits, a multicast staging FIFO, the enqueue arbiter and link, admission, the transmit credits and the tx handshake, at one port with two classes, a staging FIFO of two and a skid of two (123,744 states, 39 s). A message that a state does not expect is an error.

- model/credit.m covers the unicast credit loop (outstanding credits, registered headroom, admission against unicast_share, admission events) and the walker's multicast space loop (copies in flight, registered space, admission against multicast_share), with the registers and delays of the RTL. A fabric may hold credits and spend them at any later edge. It runs at one port (17,749 states, 7 s) and at two ports (97,477 states, 59 s).

They check ownership of slots and credits, data, order within a queue and deadlock, and credit.m also that no credited unicast descriptor and no multicast copy is dropped.
make model also runs variants with the fixes of review findings R1 to R5 taken out, and variants of the credit and space loops without the outstanding count, without the space check or with each of their alignments off by one edge, and each of them fails.

The models changed the specification in three places.

- Head and head_next are written by the count, not by the list (see "Pointer rules").
- A ready slot is guaranteed only while two slots hold no descriptor, because a slot returned at one edge is ready at the second edge after it.
- A multicast staging FIFO must hold at least three entries, one for each target of a chain entry. It holds eight.

Each counterexample is a step of +test=counterexamples.

Sign-off
~~~~~~~~

Sign-off is the installed signoff command, with one configuration for etm_partition and one for etm_top, each including the locked limits.
The partition is run whole first, then the top.
Both modes are timed at SS and FF.

Project scripts cover the checks that the command does not make.

- Insertion delay and skew across the hierarchy (scripts/check_clock_tree.tcl, run by scripts/flat_timing.sh --clock-tree), because the command's clock figures count only the registers of one level.
- Flat timing across the hierarchy in every mode and corner (scripts/flat_timing.sh).
- Channel widths between the partitions (scripts/check_channels.py), and utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers (scripts/check_floorplan.py).
- SLVT share of the cells (scripts/check_slvt_share.py).
- A scan shift simulation through every chain (scripts/scan_shift_sim.py).
- A four-state simulation in which no control output is unknown after reset (scripts/four_state_sim.sh).
- The link-array assertions under the testbench's runs (scripts/link_array_check.sh).
- A proof that a fabric keeping to mfc_xoff never leaves a multicast descriptor waiting for the replication queue (scripts/xoff_margin_proof.sh).
- The address decode bench on the RTL and on decode faults of the configuration unit (scripts/config_decode_check.sh).
- No withdrawn macro (scripts/check_withdrawn_macro.py).
- The hand-off's SDC of each mode and corner against the committed SDC (scripts/check_handoff_sdc.sh), and its scan chain files against the scan shift simulation (scripts/check_scan_chains.py).
- The SRAM clock edges on the workload run (scripts/sram_clock_count.sh), which predicts the SRAMs' power before layout.

CI runs the lock, design and bench checks, mutants, coverage from RTL freeze on, the flow through global placement of the partition, and the early check on each level.
make signoff rebuilds every level from a clean checkout and runs the command and the scripts.
A miss stands in signoff/pending with its figure until it is closed.

The specification's targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Results are kept in the table of targets of the README, with the run that made each.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Checked by
   * - clock, func
     - 900 MHz at SS, hold also at FF
     - signoff slack
   * - clock, shift
     - 250 MHz
     - signoff slack
   * - dequeue rate
     - 1.0 per cycle per partition
     - +test=workload
   * - unicast latency
     - at most 8 cycles
     - +test=latency
   * - dequeue latency
     - at most 7 cycles
     - +test=latency
   * - insertion delay
     - 350 ps in a partition, 595 ps from the block pin
     - scripts/check_clock_tree.tcl
   * - skew
     - 80 ps in a partition, 100 ps across the hierarchy
     - scripts/check_clock_tree.tcl
   * - static IR drop
     - 3% per rail (1.0% partition, 2.0% top)
     - signoff ir
   * - SLVT share
     - at most 32% of cells
     - scripts/check_slvt_share.py
   * - partition utilization
     - 54% after routing
     - scripts/check_floorplan.py
   * - channels between partitions
     - at most 12 um
     - scripts/check_floorplan.py
   * - withdrawn macro
     - absent from every netlist and layout
     - scripts/check_withdrawn_macro.py
   * - power on the workload (from release 1.3)
     - at most 21.6 mW a partition and 111.6 mW at the block
     - signoff power and goals
