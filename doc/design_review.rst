Crombec-ETM design review
=========================

The plan was reviewed once before any design work, against the requirements alone.
Each finding below was worked through with a concrete case, and the plan, now "Crombec-ETM specification", carries each fix.
A later change to the architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pop and an admission on one queue in one cycle corrupt a short queue. A, B and C go to one idle queue in three consecutive fabric cycles. In the cycle in which the pop of A refreshes head_next from link[B], the admission of C writes link[B]. head_next takes a stale slot, C is lost and the stale slot is freed twice. With A and B one cycle apart, the pop meets the admission at count 1, and head is wrong whichever write wins.
     - serious
     - The admission's writes to head and head_next win, and the admitted slot is forwarded to the pop in place of its read of link at the old tail.
     - model/pointer.m, +test=pointer
   * - R2
     - A queue holding one descriptor is granted twice. A is admitted and granted in the next cycle. With the count falling only at the pop, the scheduler grants A again in the pop's cycle, and the second pop sends a stale descriptor and frees a slot twice.
     - serious
     - The count and the port occupancy fall at the grant.
     - model/pointer.m, +test=pointer
   * - R3
     - An admission to a drained queue writes link at its stale tail. X is the last descriptor of queue q and is popped. X is reused by queue r, behind W and before Y. Z is admitted to q and writes link[X] = Z, so r loses Y and Z leaves from both queues.
     - serious
     - Admission writes link[tail] only when the queue's list is not empty.
     - model/pointer.m, +test=pointer
   * - R4
     - Registered tx ports at both levels lose or repeat a descriptor. Port 0 sends in every cycle and tx_ready falls in cycle 10. The top's register must keep W9 while the partition counts W10 as sent, so W9 or W10 is lost. A registered tx_ready also transfers one descriptor twice.
     - serious
     - The top's ``tx_`` ports connect directly to the partition pins. The partition's output register advances on the tx_ready pin, and the registered transfer returns the credit.
     - +test=tx_patterns
   * - R5
     - Grants that wait for tx_ready can deadlock. A receiver may raise tx_ready only while tx_valid is high. If the scheduler waits for tx_ready, tx_valid never rises and the port stops for good.
     - serious
     - Grants depend on transmit credits alone, and the skid fills ahead of tx_ready.
     - +test=tx_patterns
   * - R6
     - Gated registers miss the reset and the credit returns. A core reset alone while the configuration registers' gate is shut leaves the old shares and quanta. The walker's credits that return after its gate has shut are lost, and after a few isolated multicast descriptors the walker has no credit left for u_part0.
     - serious
     - Each gate's enable includes its domain's reset. Credit counters stay on the ungated clock.
     - +test=core_reset, +test=multicast
   * - R7
     - fab_ready accepts a descriptor in the first cycle of reset. As a synchronously reset register it is still high in that cycle, and a descriptor sent then is discarded. crd_valid and tx_valid have the same fault.
     - serious
     - Port registers take their reset one stage ahead of the logic. The partition clears enq_ready and tx_valid from its reset input.
     - +test=core_reset, +test=tod_reset
   * - R8
     - Shift hold is not repaired behind clock gates. With scan_en held at 1, OpenSTA propagates no clock through an ASAP7 ICG, so the flow repairs no shift hold on the link array, skids, staging entries or configuration registers, which sign-off does time.
     - serious
     - The flow's SDC leaves scan_en and test_mode free. The sign-off SDC of each mode sets them by case analysis.
     - signoff timing in mode shift at FF, scan shift simulation (scripts/scan_shift_sim.py)
   * - R9
     - The partition core reaches 54% at synthesis, not after routing. A core of 96 x 88 um (8,448 um2) with 3,626 um2 of scan netlist and 936 um2 of banks is at 54% at synthesis and at 57 to 64% after 8 to 24% growth.
     - serious
     - The core is sized for 54% after routing, about 9,500 um2 (104 x 92 um), and the die grows to about 462 x 150 um.
     - utilization check on the routed partition (scripts/check_floorplan.py)
   * - R10
     - Point-fed bumps break the top's 2.0% IR share at the macro cluster. The six top SRAMs draw 13.7 mW near the north edge, 1.5 to 3.7 W/mm2 there. With one source point for each bump, the drop on this kit reads 2.7% at 1.6 W/mm2.
     - serious
     - Sources along the M9 straps under each bump pad, head banks spread along the north edge, and a VDD and a VSS bump over the cluster.
     - signoff ir at the top
   * - R11
     - Rows in the bank channel get no taps. The platform's 2 um macro halo cuts a 16 um channel to 12 um rows, below the 14 um that taps need, while the channel holds the bank mux and hold buffers.
     - serious
     - A 20 um channel, leaving 16 um rows.
     - signoff placement (taps) on the partition, scripts/check_floorplan.py
   * - R12
     - Port registers fall outside sign-off's window around the mean arrival. The top's port registers next to the clk pin arrive about 70 ps before the top's mean, inside the 100 ps skew budget but outside 5% of the period (56 ps).
     - serious
     - Port registers on balanced leaves within 45 ps of their level's mean at SS and FF.
     - signoff timing (clocks) at both levels, scripts/check_clock_tree.tcl
   * - R13
     - The link array does not fit north of the banks. A 96 x 16 um north band holds 1,536 um2, and the link array with its select and read logic needs about 1,040 um2 before growth, about 2,200 um2 at 54% after growth.
     - minor
     - The link array spans the north band and the upper halves of the side regions.
     - placement picture, timing of the head_next refresh path
   * - R14
     - The dequeue latency is miscounted. Measured from tx_ready rising with a registered ready gate, it is 5 cycles, or 7 with the top's registers, not 4.
     - minor
     - Grants no longer wait for tx_ready and the top adds no tx register. The specification gives the stage accounting.
     - +test=latency
   * - R15
     - TX_SKID_DEPTH also sets the credit loop. A credit goes round in 5 cycles, so a single backlogged port gets (TX_SKID_DEPTH + 1) / 5 per cycle, 0.6 at depth 2 and 0.8 at depth 3, short of one dequeue per cycle.
     - minor
     - The output register counts as a credit (depth + 1). The sustained workload backlogs all four ports of each partition, which reach one dequeue per cycle at any accepted depth.
     - +test=workload (dequeue_rate) at the chosen depth

Second review
-------------

A second reading of the plan against the requirements, after the RTL was written, found four more cases.
Each was first shown by a directed step of the testbench that failed on the design as it stood, and passes on the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - Credits were gated only by the port's fill, so a fabric that held its credits while the port was idle could later spend more of them than the port's share holds. With 40 held credits spent back to back into a stopped port, the old design had issued 41 and more.
     - serious
     - The credit generator counts credits outstanding until their descriptors reach admission, and sends a credit only while outstanding credits and unicast occupancy stay within fill_threshold. A core reset cancels the fabric's credits.
     - model/credit.m, +test=credit (step credit_hold)
   * - R17
     - Multicast flow control stopped only the fabric, not the walker. Copies queued for a stopped port filled its share and the unicast sent on earlier credits was then dropped.
     - serious
     - Unicast and multicast have separate shares in each port. The walker issues a chain entry only when every target port's multicast occupancy, copies in flight and the entry's copies fit its multicast_threshold.
     - model/credit.m, +test=drops (step multicast_space)
   * - R18
     - The group head banks power up with random contents. A descriptor for an unwritten group could follow a looped chain and send copies to random ports until the replication queue blocked the fabric link, configuration words included.
     - serious
     - The walker writes an invalid head into every row after core reset and holds table accesses until then. A descriptor for an invalid head is dropped and counted, and a walk that reaches 256 entries ends and is counted.
     - +test=core_reset (step table_init)
   * - R19
     - walks_completed alone could not tell software when old chain entries are free, because it reads the same with the walker idle as with a walk of the old chain waiting for room.
     - serious
     - multicast_accepted is captured in head_write_mark at each head write, and old entries are reused once walks_completed reaches the mark.
     - +test=multicast (step head_change)

The closure of both levels changed the partition's views and the top's boundary, and the change was read once more against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The top's sign-off, timing the partitions by their views, met hold from tx_ready into a partition's transmit registers by 1.2 ps at FF, where flat timing of both netlists read -14.3 ps (runs P8 and T20). write_timing_model builds an input's hold arc without the derates, from an ideal clock slew and with the view's driving cell counted again, so the arc was 14.4 ps short. The top's hold repair trusted it, and the block would have missed hold inside.
     - serious
     - The abstract stage measures each input's setup and hold arcs again with the derates in force, from the first load inside, and the clock pin takes the top tree's slew. Flat timing runs one corner a session, as sign-off does. The top's hold repair then pads each tx_ready between the top's own buffer and the partition pin.
     - top sign-off and scripts/flat_timing.sh on the release run, P11 and T25: the top's worst setup, tx_ready[7] into u_part1, reads +11.3 ps by the view and flat setup +13.2 ps at SS; flat hold +4.4 ps at FF
   * - R21
     - The buffers of the 1,056 tx_ ports stand in a strip of four rows below the partitions, 1.08 um high, with a pin column every 0.42 um. The core grid's M5 straps, every 5.4 um, would cross pin columns there, and the core grid's M9 mesh reaches the strip only through the partitions' own straps.
     - minor
     - The strip below each partition has a grid of its own: rails on its rows, short M5 straps midway between two pin columns every fourth pin, an M6 pair along the strip, and stacks from the M6 pair to every M9 strap above it.
     - check_power_grid in the grid stage, and the top's IR check in sign-off (release run T25: 1.934% on VDD, 1.927% on VSS)
   * - R22
     - A register of the top's own on each tx_ port would add one cycle to the dequeue latency, and on a valid and ready link it needs a skid entry beside it, so that tx_ready stays registered. That is 130 flops in each of the 16 ports, about 2,100 in all, which have no room in a strip 1.08 um high. The ports are not registered again.
     - minor
     - The partitions' output registers stay the transmit port registers, and the top adds only a buffer at each port, BUFx4 on the outputs and BUFx2 on tx_ready, inside the 50 ps and 35 ps that the partition's budget leaves the top.
     - the port budgets in both levels' sign-off, and the bench's latency runs

Spare cells for release 1.1
---------------------------

Release 1.1 adds spare cells to both levels for later metal-only fixes ("Crombec-ETM specification", section "Spare cells").
The change was reviewed against the requirements, the specification and the figures of the 1.0 release run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - A spare flop created at the floorplan is never swapped to SDFH, so the stitcher leaves it off every chain and full scan is false. A flop that is already dont-touch stops the scan swap (ODB-0362), SI stitching (ODB-0369) and the tree builder (ODB-0370), and hold repair on its SI hop.
     - serious
     - Spare flops are created as SDFHx1 in the scan stage, placed firm with their group, clocked by the tree and stitched, and become dont-touch only after the last hold repair. Spare gates and ties are dont-touch from the start.
     - scripts/check_spares.py on each level's final database (flops on their clock's leaf and on a chain, dont-touch), and the scan shift simulation through every chain
   * - R24
     - The floorplan sizes the core from the scan netlist's cell area in 1.08 um steps, and 1.0's core was 11.6 um2 of cells below the next step. Twelve groups of 2.04 um2 would grow the die to 115.56 x 101.52 um, 11,731.7 um2, over the 11,700 um2 goal, and move the partition pins.
     - serious
     - The floorplan leaves spare cells out of the sizing area, so the core stays at 112.32 x 99.36 um, and they count in the routed utilization.
     - sign-off's die_area_um2 goal and scripts/check_floorplan.py's routed utilization
   * - R25
     - A metal-only fix can add no buffer and swap no cell, and 1.0 held hold at FF by only +0.9 ps in the partition. An inserted spare gate with up to 50 um of wire costs about 50 ps at SS, against setup slack of +17.0 ps and +11.3 ps.
     - serious
     - Hold at FF keeps at least +5 ps at sign-off in both levels and modes. The specification states that a path with less than about 50 ps of setup slack at SS needs a base-layer fix, and that a fix routes only its changed nets.
     - sign-off hold at FF at both levels, and flat timing across the hierarchy
   * - R26
     - Tied spare inputs, unconnected outputs and tie nets are not structure findings, and an allowance that matches no finding fails sign-off.
     - serious
     - No allowance is listed for spare cells.
     - sign-off's structure check at both levels
   * - R27
     - Chains never mix clock domains, so a tod_clk register cannot be made from a clk spare. The strip's tx_ buffers are about 105 um from the nearest north-band group, across partitions that the top crosses on M7 only.
     - minor
     - One spare flop pair on tod_clk by the time-of-day counter, on its chain, and one group without flops in the strip's spare rows under each partition.
     - scripts/check_spares.py's distance and clock figures at the top
   * - R28
     - SDFHx1 has only QN, which drives the next flop's SI, and without a TIEHI each constant 1 would cost a spare inverter.
     - minor
     - QN drives scan only, and each group has a TIEHI.
     - none needed

Metal-only fix for release 1.2
------------------------------

Release 1.2 floors multicast_threshold at 3 with spare gates on 1.1's routed top ("Crombec-ETM specification", section "Reach of a metal-only fix").
The plan of the fix was read against the requirements, the specification and the figures of 1.1's release run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - Edits made before global_route -start_incremental raise no callback, so the rewired nets are never marked. In the right order, detailed_route on a routed database routes every net again (T18's trial restarted all of them) and moves clock trunks, and a full reroute of 1.0's top moved the partition clock pins by 10.9 ps against 9.8 ps of top hold at FF. The frozen check's clock_tree item compares cells, places and sinks, so a rerouted trunk would pass it.
     - serious
     - Every edit comes after -start_incremental. The changed nets are routed in a scratch session where every other net stands as fixed special wiring, and their wires are copied into the edited database. The goal on nets_rerouted, at the number of changed nets, is the gate.
     - the frozen figures and goals of the fix's sign-off, and its hold at FF
   * - R30
     - Bit 0 of the reset value is 0 in six register kinds, so synthesis shares one request_data[0] AND logic_rst_n net over 51 D pins. Moving the 16 multicast pins off it leaves 35 pins on a lighter, rerouted net that arrives earlier at FF.
     - serious
     - Setup at SS and hold at FF, both modes, are read on every load of every net whose pin list changes, on 1.1 and on the routed fix, and each load keeps +5 ps of hold at FF.
     - the reach check (eco/mcast_floor/reach_table.py), the fix's sign-off hold at FF and flat timing
   * - R31
     - The spare check asks every spare_GROUP_low net to be dont-touch, the fix clears it on each group that it uses, and a list of used spares excuses cells only.
     - minor
     - The used tie nets are set dont-touch again after the edit, and the spare check takes the fix's list of used spares.
     - scripts/check_spares.py with --used on the fixed top
   * - R32
     - The credit model holds multicast_threshold constant and runs at thresholds 2 and 1, the values that the floor removes. A run at 3 with three copies to one port has an unknown state count.
     - minor
     - A run at the floor is added if it ends within five minutes, and otherwise the documents say that the floor rests on the bench and equivalence.
     - make model, or the model notes
   * - R33
     - The register keeps bits 8:0, so writes of 512, 513 and 514 stop multicast in 1.1 and take the floor in 1.2. A bench that writes only 0 to 4 misses a compare that drops bit 8.
     - minor
     - The floor is stated on bits 8:0, and the bench's floor case writes 512.
     - the bench's floor case and its mutants

Power recovery for release 1.3
------------------------------

Release 1.3 takes a third off the power of both levels on the bench's workload, with 1.2's function and testbench ("Crombec-ETM specification", section "Power").
The change was read against the requirements, the specification, the kit's SRAM Liberty, the RTL, the bench's workload and the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R34
     - fakeregfile_64x64 charges 1.345 pJ on each edge of rclk and wclk, both on the free clock, which is 4.84 mW a macro at 900 MHz and 6.17 mW with leakage and the 1.2 mW allowance. A partition is then 24.7 mW of SRAM and 7.7 mW of cells, so a third off the partition from its cells alone would take more than all of them. No earlier lever touched a macro pin.
     - serious
     - Each SRAM clock pin gets its own gate, enabled from registers: the write side from the input register's valid and the prefetched slot's bank, the read side from the grant and the registered head slot. The gated pins keep 1.2's arrival, and the power targets follow from this lever.
     - the power breakdown of 1.2 before any change, sign-off's power at both levels, hold at FF on the macro inputs
   * - R35
     - The workload sends unicast only, so the walker, the replication queue, the group tables and the staging are idle, and most of their registers already sit behind gates. The deficits (544 flip-flops a partition) are the largest ungated group and draw under 1 mW. The top's six SRAMs, always clocked, are most of its power.
     - serious
     - The top's six SRAM clocks are gated as in R34. Other levers are taken only as the measured breakdown ranks them, and the documents say that the figure rests on a unicast workload and on the kit's SRAM model.
     - sign-off's power at the top, the breakdown record
   * - R36
     - A unit gate over counters of returns loses returns. A walk sends copies to port 5, the walker goes idle and its gate shuts, the admission event arrives and in_flight for port 5 never falls. Once it reaches the threshold of 22, no entry with a copy for port 5 issues until core reset.
     - minor
     - Counters of returns stay on the free clock.
     - the locked bench's multicast, credit and random runs
   * - R37
     - CI's step for the fix's bench applied floor.patch to copies of rtl/ and tb/ that already hold its hunks, so patch refuses it on every landing once the floor is on main.
     - minor
     - The fix stage leaves main's make with its CI step, its record rows and its place in make record and make release. Release 1.2 builds from its commit.
     - CI on the first landing of 1.3

Multicast flow-control limit
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R38
     - xoff_queue_threshold is compared with the replication level as written. Once the level reaches it, a fabric that keeps to mfc_xoff still delivers four descriptors, so above 60 a stopped port's multicast fills the 64-entry queue, waits at the head of the fabric receiver and holds unicast and configuration words behind it.
     - serious
     - The compared value is capped at 60, and the register reads back as written.
     - the locked bench's step xoff_margin, scripts/xoff_margin_proof.sh

Configuration address decode
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - The testbench writes and reads no address in 0x8800 to 0x8FFF or 0x9000 to 0x91FF, so a decoder that leaves address bit 15 out of the chain table's or the group head table's compare passes every run, and takes writes meant for no target into the table.
     - minor
     - A second bench, run decode, meets every target's window under all values of address bits 15:9. The RTL is unchanged.
     - scripts/config_decode_check.sh, sign-off's coverage and mutant checks at the top

Runs that cover R8 to R12
-------------------------

Each run below is recorded in runs/, and each figure is sign-off's own unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - ID
     - Run
     - Result
   * - R8
     - release run: partition P11 and top T25, full sign-off runs, and scripts/flat_timing.sh on both
     - Partition met: +0.9 ps at FF is its worst hold in any mode and corner, shift included; the scan shift simulation passes on the routed chains of both levels. Top met: hold +4.4 ps at FF in both modes, into head bank 2. Flat timing meets hold by 4.4 ps in func and 5.3 ps in shift at FF. All of these are thin.
   * - R9
     - release run: partition P11, scripts/check_floorplan.py on the routed database
     - Met. 53.8% of the 11,160 um2 core after routing, inside the window of 52 to 56%.
   * - R10
     - release run: top T25, full sign-off run with the feed points of scripts/bump_sources.tcl
     - Met, thinly. Static drop 1.934% on VDD and 1.927% on VSS against the top's 2.0% share, both at partition supply pins (u_part1 and u_part3); T18's 21.6 um mesh read 3.2% and 3.6%. The feed points stand on every M9 strap of the bump's net under each 16 um pad, 30 VDD and 27 VSS bumps on a 50 um grid, 840 points in all.
   * - R11
     - release run: partition P11, full sign-off run (placement) and scripts/check_floorplan.py
     - Met. Every cell lies within 12.42 um of a tap against 30, and the bank channel is 20 um.
   * - R12
     - release run: partition P11 and top T25, sign-off runs (clocks)
     - Met. Partition port registers lie within 9.9 ps of the mean arrival at SS, 8.9 ps at TT and 8.5 ps at FF, and the top's within 12.4, 13.7 and 14.8 ps, against 55.5 ps. The top passes all 16 items of the clocks check, port skew in both modes at SS, TT and FF among them.

Runs that cover R23 to R28
--------------------------

These rows rest on the record runs of partition P14 and top T27 (runs/spares.rst); the release run of commit d2f33e9 (P15 and T28) repeated both builds byte for byte and passed the same checks (runs/release.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - ID
     - Run
     - Result
   * - R23
     - P14 and T27: scripts/check_spares.py on both final databases, scripts/scan_shift_sim.py
     - Met. 24 spare flops in the partition and 38 in the top are on scan_en, on their clocks without a gate, chained and dont-touch; the shift simulation passes through all 21 chains.
   * - R24
     - P14: record run (die_area_um2) and scripts/check_floorplan.py
     - Met. The die stays at 11,622 um2 and the core at 112.32 x 99.36 um; routed utilization 54.6% with the spares.
   * - R25
     - P14 and T27: record runs, scripts/flat_timing.sh on both
     - Met. Hold at FF is +7.3 ps in the partition and +9.8 ps in the top in both modes; flat hold +7.9 ps at SS and +8.7 ps at FF in func, +8.7 ps at FF in shift.
   * - R26
     - P14 and T27: record runs (structure)
     - Met. The structure check passes at both levels with no allowance for spare cells.
   * - R27
     - T27: scripts/check_spares.py
     - Met. Every logic cell of the north band lies within 31.5 um of a group (at most 40), and of the strip within 55.2 um (at most 60); chain 20 (tod_clk) holds the tod_clk pair.
   * - R28
     - none needed
     - The spare check holds each spare flop's QN to scan only.

Runs that cover R29 to R33
--------------------------

These rows rest on the fix builds F1 and F4 on a rebuild of 1.1 equal to P14 and T27 (runs/mcast_floor.rst).
F4, routed in corner rounds, is F1 with the corner-spacing markers closed; its record run ended SIGNOFF PASS.
Release 1.2's release run of commit 669c421 (P16, T29 and F5) built the fix again from an empty folder and passed the same checks with F4's figures (runs/release.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - ID
     - Run
     - Result
   * - R29
     - F1 and F4: sign-off's frozen check, goals, routing and DRC
     - Met. 0 cells added, removed, moved or resized, 30 nets rerouted against the goal of 30, clock tree, base layers and pins unchanged, and route.py found every other net's wires equal to 1.1's. F1 left 9 corner-spacing markers between changed and held nets, which the router does not see against held wiring; F4 routes in rounds with the router's own check after each, and its sign-off finds 0 routing and DRC violations.
   * - R30
     - F1 and F4: make fix-reach, sign-off hold, flat timing with --hold-ps 5
     - Met. On the 81 loads of the changed nets hold at FF is at least +31.7 ps on the fix (+25.7 ps on 1.1) and setup at least +133.1 ps; sign-off hold +9.7 ps; flat hold +8.7 ps at FF in both modes (the same on F1 and F4).
   * - R31
     - F1 and F4: scripts/check_spares.py --used
     - Met. 7 of 7 checks pass with the fix's 11 used spares, and the four used tie nets are dont-touch again.
   * - R32
     - make model
     - Met. The run at the floor (threshold and share 3, three copies to one port) passes in about 50 s with 77,241 states; the model holds the threshold constant, so the floor logic itself rests on the bench and equivalence.
   * - R33
     - the bench's threshold_floor case, F1's and F4's equivalence check
     - Met. The case writes 0, 1, 2, 3, 4, 512 and 258, and seven mutants of the floor logic made by hand (among them a compare that drops bit 8) fail it; the random mutant draw did not land in the floor. Equivalence of F1 and of F4 with the patched RTL's synthesis passes.

Runs that cover R34 to R37
--------------------------

These rows rest on the working builds of release 1.3, partition P17 and top T31, in one build folder, and on the breakdown of 1.2's release run (runs/power_breakdown_r12.rst and runs/power_recovery.rst).
1.3's release run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - ID
     - Run
     - Result
   * - R34
     - the breakdown of 1.2, P17's sign-off with --record, make part-macro_clock on P16 and P17
     - Met in the partition. The SRAM clock pins drew 19.35 of 1.2's 32.42 mW and draw 0.95 mW in P17, which measures 13.89 mW against the goal of 21.6 mW and the 14.0 mW that the RTL edge count predicted. The gated pins arrive 145.8 to 156.6 ps at FF against 144.2 to 153.9 ps in 1.2, the macro inputs keep at least +9.5 ps of hold at FF (+8.7 ps in 1.2), and the gate enables at least +343 ps of setup at SS and +77 ps of hold at FF.
   * - R35
     - T31's sign-off with --record
     - Met at the top. T31 measures 76.83 mW against the goal of 111.6 mW (167.49 mW in 1.2): the top's six SRAMs draw 14.94 mW, as the edge count predicted, and its own cells 6.32 mW. The figure rests on the unicast workload and the kit's SRAM model, as the specification says.
   * - R36
     - the locked bench's multicast, credit and random runs at both levels
     - Met. No counter of returns moved behind a gate, and all twelve runs pass at both levels.
   * - R37
     - the CI script on a clean clone
     - Met. The fix stage, its configuration and its CI step are out of main's make and CI, and its scripts stay in eco/ for commit 669c421; a dry run of the CI script on a clean clone passed 11 of 11 steps in about 14 minutes.

Run that covers R38
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - ID
     - Run
     - Result
   * - R38
     - the locked bench at both levels, scripts/xoff_margin_proof.sh, top T32's sign-off
     - Met. xoff_margin passes with the cap of 60 and fails without it and with a cap of 61. The proof closes by k-induction for any fabric that keeps to mfc_xoff and reaches the full queue, and fails with a counterexample at 61 (runs/xoff_margin.rst). T32, built with the limit, ends SIGNOFF PASS plain and with --record, with setup +11.3 ps at SS and hold +6.9 ps at FF.

Run that covers R39
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - ID
     - Run
     - Result
   * - R39
     - scripts/config_decode_check.sh on the RTL of main, scripts/link_array_check.sh on the two faults, make test at the top
     - Met. The run decode passes on the RTL and fails on all four decode faults of tests/cases/config_decode, and the testbench's twelve runs pass on the chain and head faults (runs/config_decode.rst). With the bench as an extra bench, lock, design, bench, coverage and mutants pass at the top.
