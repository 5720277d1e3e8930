Crombec-ETM integration notes
=============================

Crombec-ETM is the egress traffic manager of one pipe, and the chip places four copies of it.
It is handed over as one hard block, etm_top, 502.2 x 167.4 um (84,068 um2), which contains four placements of the hardened partition etm_partition, 114.48 x 101.52 um each.
The block routes signals on M1 to M7 and leaves M8 and M9 to power.
Ports, registers and cycle behaviour are specified in "Crombec-ETM interface", and the structure and budgets in "Crombec-ETM specification".

What we hand over
-----------------

``make handoff`` writes the views of both levels into build/handoff, one folder for each level, from the level builds that make keeps up to date.
``make signoff`` ends with the same step. The hand-off carries the parasitics that sign-off extracts, from a run of its parasitics check in a folder of its own.
build/handoff/MANIFEST gives the commit that the views were built from and the checksum of each file.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - etm_top
     - etm_partition
     - Notes
   * - GDS
     - LEVEL.gds
     - yes
     - yes
     - the top's GDS contains the partitions, and the kit's SRAMs are empty cells
   * - netlist
     - LEVEL.v
     - yes
     - yes
     - final netlist after scan insertion and ECOs, with supplies and every physical cell
   * - netlist for simulation
     - LEVEL.sim.v
     - yes
     - yes
     - the same without supplies, fill and taps
   * - DEF
     - LEVEL.def
     - yes
     - yes
     - final layout
   * - constraints
     - LEVEL.MODE.CORNER.sdc (func and shift, SS and FF)
     - yes
     - yes
     - the sign-off SDC of each mode as read on the final layout with only that corner loaded, with budgets and reference registers written out, since the register nearest the mean arrival differs by corner. The shift files assume the kit's clock gates without their scan condition (section "Modes")
   * - abstract LEF
     - LEVEL.lef
     - yes
     - yes
     - signal pins to M7 and supply on M8 and M9 (top), supply pins on M6 (partition)
   * - Liberty
     - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - yes
     - yes
     - one corner per file, written from an SDC without a driving cell on the clock pins; the top's read the partition's at the same corner
   * - SPEF
     - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - yes
     - yes
     - sign-off's extraction at each of its corners (the kit has one set of rules, so the three are equal)
   * - scan chains
     - LEVEL.scan_chains
     - 21 chains
     - 4 chains
     - scan ports, clock, length, inversions and the flops in shift order
   * - macro mapping
     - macros.rst
     - 6 SRAMs
     - 4 SRAMs in each placement
     - the table below
   * - spare cells
     - LEVEL.spares.csv
     - 23 groups, 369 cells
     - 12 groups, 204 cells
     - instance, group, cell, lower-left corner, orientation and, for flops, clock and leaf net, written from the final database by scripts/spare_table.py

Macro mapping
~~~~~~~~~~~~~

Each SRAM is instantiated through a wrapper and maps to one macro of the installed ASAP7 platform.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Kit macro
     - Per partition
     - In the top
     - Total
     - Use
   * - etm_ram_1r1w_64x64
     - fakeregfile_64x64
     - 4
     - 1
     - 17
     - descriptor store banks, replication queue
   * - etm_ram_1rw_256x64
     - fakeram_256x64
     - 0
     - 5
     - 5
     - four group head banks, chain table
   * - none
     - fakeregfile_128x64
     - 0
     - 0
     - 0
     - withdrawn by the memory release and not used

scripts/macro_table.py writes the table of every SRAM instance into build/handoff/macros.rst from the final databases.
Locations are the placement points of the DEF, in um from the origin of the instance's level, and each partition's SRAMs stand at the same place in every placement.
This table comes from the hand-off of the release run (P11 and T25).

=============================================  ==================  =================  =============  ================  ===========  ===============================================
Instance                                       Wrapper             Kit macro          Level          Location (um)     Orientation  Function
=============================================  ==================  =================  =============  ================  ===========  ===============================================
u_mcast_walker.gen_head_bank[0].u_ram.u_macro  etm_ram_1rw_256x64  fakeram_256x64     etm_top        52.704, 123.936   FN           group heads, groups 0 to 255
u_mcast_walker.gen_head_bank[1].u_ram.u_macro  etm_ram_1rw_256x64  fakeram_256x64     etm_top        142.722, 123.936  FN           group heads, groups 256 to 511
u_mcast_walker.gen_head_bank[2].u_ram.u_macro  etm_ram_1rw_256x64  fakeram_256x64     etm_top        342.738, 123.936  N            group heads, groups 512 to 767
u_mcast_walker.gen_head_bank[3].u_ram.u_macro  etm_ram_1rw_256x64  fakeram_256x64     etm_top        432.756, 123.936  N            group heads, groups 768 to 1023
u_mcast_walker.u_chain_ram.u_macro             etm_ram_1rw_256x64  fakeram_256x64     etm_top        222.372, 123.936  FN           chain table, 256 entries of up to three targets
u_repl_queue.u_ram.u_macro                     etm_ram_1r1w_64x64  fakeregfile_64x64  etm_top        263.088, 138.000  N            replication queue, 64 multicast descriptors
u_part0/u_store.g_bank[0].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  38.870, 51.072    FN           descriptor store bank 0, slots 0 to 63
u_part0/u_store.g_bank[1].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  38.870, 22.512    FN           descriptor store bank 1, slots 64 to 127
u_part0/u_store.g_bank[2].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  67.230, 51.072    N            descriptor store bank 2, slots 128 to 191
u_part0/u_store.g_bank[3].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  67.230, 22.512    N            descriptor store bank 3, slots 192 to 255
u_part1/u_store.g_bank[0].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  38.870, 51.072    FN           descriptor store bank 0, slots 0 to 63
u_part1/u_store.g_bank[1].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  38.870, 22.512    FN           descriptor store bank 1, slots 64 to 127
u_part1/u_store.g_bank[2].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  67.230, 51.072    N            descriptor store bank 2, slots 128 to 191
u_part1/u_store.g_bank[3].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  67.230, 22.512    N            descriptor store bank 3, slots 192 to 255
u_part2/u_store.g_bank[0].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  38.870, 51.072    FN           descriptor store bank 0, slots 0 to 63
u_part2/u_store.g_bank[1].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  38.870, 22.512    FN           descriptor store bank 1, slots 64 to 127
u_part2/u_store.g_bank[2].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  67.230, 51.072    N            descriptor store bank 2, slots 128 to 191
u_part2/u_store.g_bank[3].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  67.230, 22.512    N            descriptor store bank 3, slots 192 to 255
u_part3/u_store.g_bank[0].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  38.870, 51.072    FN           descriptor store bank 0, slots 0 to 63
u_part3/u_store.g_bank[1].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  38.870, 22.512    FN           descriptor store bank 1, slots 64 to 127
u_part3/u_store.g_bank[2].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  67.230, 51.072    N            descriptor store bank 2, slots 128 to 191
u_part3/u_store.g_bank[3].u_bank.u_macro       etm_ram_1r1w_64x64  fakeregfile_64x64  etm_partition  67.230, 22.512    N            descriptor store bank 3, slots 192 to 255
=============================================  ==================  =================  =============  ================  ===========  ===============================================

scripts/check_withdrawn_macro.py fails when fakeregfile_128x64 appears in any netlist, DEF, database or GDS of either level.
The SRAM Liberty views are typical only, so the SRAM timing carries a 10% derate, and any figure that rests on those views is an estimate.

Clock
-----

The clk pin is at the centre of the north edge.
The chip tree must tap it level with the neighbouring ingress pipeline and egress packet processor.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Specification's target
     - Planned (target, not a result)
     - Measured on the release run, P11 and T25
   * - insertion, block pin to any flop or SRAM
     - at most 595 ps
     - 520 ps
     - 406.9 ps at SS, 264.3 ps at FF
   * - insertion, partition pin to any flop or SRAM
     - at most 350 ps
     - 300 ps
     - 258.8 ps at SS, 166.9 ps at FF
   * - trunk, block pin to partition pin
     - 245 ps left by the two limits above
     - 220 ps
     - 138.4 to 149.3 ps at SS, 87.7 to 97.5 ps at FF
   * - skew within a partition
     - at most 80 ps
     - held to the target
     - 56.7 ps at SS, 37.8 ps at FF
   * - skew across the hierarchy
     - at most 100 ps
     - held to the target
     - 70.4 ps at SS, 48.2 ps at FF
   * - port registers from their level's mean arrival
     - at most 56 ps
     - 45 ps
     - within 9.9 ps (partition) and 14.8 ps (top), sign-off at SS, TT and FF

From release 1.3 every SRAM clock pin sits behind a clock gate of its own, an ICGx5_ASAP7_75t_SL beside the pin, fed from the tree at the depth of the nearest registers' leaf, so the SRAMs arrive with the registers around them as in 1.2.
The gates have scan_en on their test enable, so every SRAM is clocked in shift mode.
The partition's views carry write_timing_model's clock tree arcs as written: 180.5 to 234.1 ps at SS and 119.7 to 154.7 ps at FF from the clock pin to the first and last register (P17), against 175.8 to 228.9 ps and 116.3 to 152.9 ps in 1.2 (P16).

tod_clk (3.2 ns) enters on the west edge and drives only the time-of-day counter and its Gray register.
It is asynchronous to clk, and its insertion delay does not need to match the neighbours.

Power
-----

The specification allows a static IR drop of 3% per rail inside the block, shared as 1.0% in each partition and 2.0% in the top grid.
That figure assumes the sources that sign-off uses, so the chip must provide them.

- VDD and VSS bumps on a 50 um pitch for each rail, fed into every M9 strap of the bump's net under each 16 um bump pad (three straps of each net, since they alternate every 2.7 um).
- A VDD and a VSS bump over the north macro cluster, which draws 13.7 mW.

Any drop in the chip's grid and package above the bumps is outside the block's 3%.
SRAM power is assumed at 1.2 mW per fakeregfile_64x64 and 2.5 mW per fakeram_256x64.
Sign-off's power check, with the activity of the testbench's workload run, puts the block at 167.2 mW at TT, 32.4 mW of it in each partition (release run, T25 and P11). It is an estimate, because the SRAMs' power is the assumption above.
The static drop with these sources is 1.934% on VDD and 1.927% on VSS in the top grid, at partition supply pins, and 0.586% and 0.626% inside a partition, so the block uses 2.56% of its 3% per rail and leaves nothing to the chip inside it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - clk at the centre, fab_valid, fab_data, fab_ready, crd_valid, crd_data, mfc_xoff
   * - south
     - M5
     - tx_valid, tx_data and tx_ready, port 4p+k below partition p, partitions west to east, one pin every 0.42 um
   * - west
     - M4
     - tod_clk, rst_n, tod_rst_n, scan_en, test_mode, scan_in, scan_out

Signals are routed on M2 to M7 in the top and on M2 to M6 inside the partitions, and M8 and M9 carry only the top's power mesh.
The chip can route over the block on M8 and above only where the mesh leaves tracks free, so we expect it to route around the block.

The port budgets are given in "Crombec-ETM specification", section "Constraints and budgets".
Budgets count from the mean clock arrival at the block's port registers.
Each input is timed as driven by BUFx4_ASAP7_75t_L, and each output with a 10 fF load.
The transmit outputs are driven by the partitions' output registers through a BUFx4 of the top's own at each pin, and each tx_ready reaches their enables through a BUFx2 of the top's own and the hold buffers that the top's repair adds behind it.

Resets
------

rst_n and tod_rst_n are active low and may be asserted and released asynchronously.
Each is synchronized inside the block, and the reset takes effect two clk edges after it is sampled (see "Crombec-ETM interface", section "Resets").

- While the core is in reset, fab_ready, crd_valid and every tx_valid are low and mfc_xoff is high. The first fabric transfer after release is accepted at the third edge after rst_n is sampled high.
- A core reset empties the queues and reloads the configuration defaults. Descriptors in flight are lost, and no read response is sent for a read in progress.
- A time-of-day reset alone restarts the time of day. The credit generator sends no credits while the reset is seen in clk and for four clk cycles after, so no burst of credits follows. Traffic and configuration carry on.

The two resets are independent, and either can be asserted alone.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - clk
     - tod_clk
     - Notes
   * - func
     - 0
     - 0
     - 1.111 ns
     - 3.2 ns
     - clk and tod_clk asynchronous, crossings bounded by set_max_delay
   * - shift
     - 1
     - 1
     - 4.0 ns
     - 4.0 ns
     - synchronized resets held inactive, every port at 50% of the period

The sign-off SDC of each mode fixes scan_en and test_mode by case analysis, and the chip must hold them at these values.
Shift leaves every register with scan data, so a core reset must follow shift before func traffic ("Crombec-ETM interface", section "Resets").

Every ICGx* cell of the installed ASAP7 kit has a CLK to GCLK timing group with the condition (ENA) + (!ENA * SE).
With scan_en at 1 by the shift SDC's case analysis, OpenSTA finds the condition true and drops the gate's rising arc, so every register and every SRAM clock pin behind a gate would be untimed in shift, and port budgets would move to another reference register.
The hand-off's shift SDCs (LEVEL.shift.CORNER.sdc) were written, and are to be read, with the kit's Liberty edited to drop that one condition from each ICG cell, as flow/gate_libs.tcl does for the project's sign-off, hand-off writer and flat timing.
There are 21 scan chains, numbered as in "Crombec-ETM interface", section "Top-level ports", and none is longer than about 1,600 flops.
Chains do not mix clocks, so no lock-up latch is needed inside the block.

Spare cells and metal-only fixes
--------------------------------

From release 1.1 both levels carry spare groups for fixes in metal and vias alone ("Crombec-ETM specification", section "Spare cells").
Each group holds two INVx1, two BUFx2, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, an XOR2x1, an AOI22x1, an OAI22x1, a TIELOx1, a TIEHIx1 and, except in the top's south strip, two SDFHx1.
The partition has 12 groups on a 4 x 3 grid, so every logic cell lies within 25 um of one.
The top has 18 on a 9 x 2 grid over the band above the partitions (40 um), one without flops in the strip's spare rows under each partition, and a flop pair on tod_clk beside the time-of-day counter.

A fix starts from the final database of the release and the level's spare table.

1. Pick the nearest group for each new gate from LEVEL.spares.csv.
2. Clear dont-touch on the spares and on the group's tie net spare_GROUP_low, take the used inputs off the tie net and connect the new nets. A spare flop keeps SI, SE and CLK, takes D from the new logic and drives the new loads from QN.
3. Route only the changed nets with every other net held, because the detailed router otherwise reroutes neighbouring nets and the clock trunk.
4. Run sign-off with its frozen check against the release's final database (base layers, pins and outline) and its equivalence check against the changed RTL.

A spare gate inserted with up to 50 um of wire costs about 50 ps at SS, so a fix can reach paths with at least that much setup slack.
Hold at FF keeps at least 5 ps in both levels and modes, because a fix can add no buffer.
A fix that needs more cells than the groups within reach hold, or that touches a path with less setup slack, needs new base layers.

Multicast threshold floor
-------------------------

From release 1.2 the top holds multicast_threshold (address 0x0040 + port) at 3 or more in hardware.
The register keeps bits 8:0 of a write, and a write whose bits 8:0 are below 3 stores 3.
Writes of 0, 1 and 2, and also of 512, 513 and 514, therefore store 3, and every other value is stored as its bits 8:0 were written.
A read returns the stored value, so software that writes 0 reads back 3.
The reset value stays 22.

In 1.0 and 1.1 a threshold below 3 stops multicast.
An entry that sends three copies to one port never issues, and every later multicast descriptor of the pipe waits behind it until software writes the threshold again.

The floor does not lift the rule that multicast_threshold is at most the port's multicast_share, on which the no-drop guarantee rests ("Crombec-ETM interface", section "Admission").
With a multicast_share below 3 the stored threshold is above the share, so the port's multicast copies can be dropped at admission and counted in its drops register, where 1.1 stopped multicast.
Software that keeps the threshold between 3 and the share sees no change.

The fix is made in metal and vias on 1.1's top, and the partition stays as in 1.1.
It uses 11 spares of the north band's groups g03 to g06 (five NOR2 and NAND2 gates for the floor, two OR2 and an AND2 into bits 1 and 0, and two BUFx2 that drive the far row of each bit), and the spare table of the 1.2 hand-off (etm_top.spares.csv) marks them with their nets.
Release 1.2's release run (commit 669c421, fixed top F5 on 1.1's rebuilt top T29) signed it off and wrote its hand-off (runs/release.rst); the fix's builds are recorded in runs/mcast_floor.rst.

Multicast flow-control limit
----------------------------

After release 1.2 the top acts on xoff_queue_threshold (address 0x0030) as 60 whenever it holds 61 to 127, and a read still returns the written value ("Crombec-ETM interface", section "Credit generation").
Once the replication level reaches the threshold, a fabric that keeps to mfc_xoff can still deliver four multicast descriptors, and the queue holds 64.

In 1.2 and earlier the level is compared with the written value.
Above 60 a stopped port's multicast can then fill the queue before mfc_xoff stops the fabric, and a multicast descriptor waits at the head of the fabric receiver.
fab_ready stays low, and unicast descriptors and configuration words behind it wait until the port takes traffic again, so the threshold cannot be lowered over the link either.
Software for 1.2 keeps xoff_queue_threshold at 60 or below (the reset value is 48).

Results
-------

Each release hands over the views that its own release run wrote, and build/handoff/MANIFEST names the commit of that run.

Release 1.2
~~~~~~~~~~~

``make release`` on commit 669c421 built both levels of 1.1 from an empty folder, partition P16 and top T29, checked them against 1.1's checksums (equal byte for byte), made the metal-only fix F5 on T29 and wrote the 1.2 hand-off (runs/release.rst).
Its MANIFEST names commit 669c421.
The top's views come from the fixed database F5 and the partition's from P16, which is 1.1's partition; the top's spare table etm_top.spares.csv marks the 11 used spares with their nets.
The partition, 1.1's top and the fixed top ended SIGNOFF PASS, plain and with ``--release``, and passed the record check, so their figures are those of runs/signoff.csv.
Hold at FF keeps the +5 ps reserve at both levels, across the hierarchy and on every load of a net that the fix changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - etm_partition
     - etm_top (fixed)
     - Run
   * - sign-off, plain and ``--release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed
     - P16 and F5
   * - cells changed by the fix, nets rerouted
     -
     - 0 and 30
     - F5 sign-off, frozen and goals
   * - setup at SS
     - +11.7 ps
     - +17.3 ps
     - P16 and F5 sign-off
   * - hold at FF, both modes
     - +7.3 ps
     - +9.7 ps
     - P16 and F5 sign-off
   * - static IR drop, VDD and VSS
     - 0.602% and 0.665%
     - 1.938% and 1.930%
     - P16 and F5 sign-off
   * - power (estimate)
     - 32.4 mW
     - 167.5 mW
     - P16 and F5 sign-off
   * - port registers from the mean, at SS
     - 26.9 ps
     - 21.8 ps
     - P16 and F5 sign-off
   * - flat timing across the hierarchy
     -
     - setup +12.1 ps at SS, hold +8.7 ps at FF in both modes (+5 ps asked)
     - F5 with P16, scripts/flat_timing.sh --hold-ps 5
   * - loads of the changed nets
     -
     - hold at least +31.7 ps at FF, setup at least +133.1 ps at SS (func)
     - F5, make fix-reach
   * - clock insertion and skew
     - 255.2 ps and 46.6 ps at SS
     - 437.9 ps and 83.2 ps across the hierarchy at SS
     - P16 and F5, scripts/flat_timing.sh --clock-tree

Release 1.1
~~~~~~~~~~~

``make release`` on commit d2f33e9 built both levels from an empty folder, partition P15 and top T28, and wrote the hand-off (runs/release.rst).
Its MANIFEST names commit d2f33e9 with no local changes.
P15 and T28 equal the record runs P14 and T27 byte for byte in every stage database that was compared, and their sign-off runs passed the record check (17 items at the partition, 18 at the top), so their figures are those of the record.
The hand-off holds every view of both levels, the spare tables etm_partition.spares.csv and etm_top.spares.csv among them, and the macro table with 22 SRAM instances.
Hold at FF keeps the +5 ps reserve for metal-only fixes at both levels and across the hierarchy.

.. list-table::
   :header-rows: 1

   * - Figure
     - etm_partition
     - etm_top
     - Run
   * - sign-off, plain and ``--release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - P15 and T28
   * - setup at SS
     - +11.7 ps
     - +19.2 ps
     - P15 and T28 sign-off, as the P14 and T27 record
   * - hold at FF, both modes
     - +7.3 ps
     - +9.8 ps
     - P15 and T28 sign-off, as the P14 and T27 record
   * - static IR drop, VDD and VSS
     - 0.602% and 0.665%
     - 1.938% and 1.930%
     - P14 and T27 record
   * - power (estimate)
     - 32.4 mW
     - 167.5 mW
     - P15 and T28 sign-off, as the P14 and T27 record
   * - port registers from the mean, at SS
     - 26.9 ps
     - 21.8 ps
     - P14 and T27 record
   * - flat timing across the hierarchy
     -
     - setup +17.2 ps at SS, hold +8.7 ps at FF in both modes
     - P14 and T27, scripts/flat_timing.sh
   * - clock insertion and skew
     - 255.2 ps and 46.6 ps at SS
     - 437.7 ps and 83.0 ps across the hierarchy at SS, 279.0 ps and 51.1 ps at FF
     - P14 and T27, scripts/flat_timing.sh --clock-tree

The macro table, the clock table and the power figures earlier in this note come from 1.0's release run (P11 and T25).
The read-back of the hand-off's SDC and the comparison of its scan chain files with the scan shift simulation are project checks of ``make release``, recorded on 1.2's layouts (runs/handoff_checks.rst).

Release 1.0
~~~~~~~~~~~

``make release`` on commit dec626e, partition P11 and top T25, wrote 1.0's hand-off, and its MANIFEST names that commit with no local changes.
P11 and T25 equal P10 and T24 byte for byte, and their views equal those written from P10 and T24 except the GDS and SPEF files, whose headers carry the date.
Both levels ended SIGNOFF PASS in both modes, with setup +17.0 ps and +11.3 ps at SS and hold +0.9 ps and +4.4 ps at FF, the ``--release`` runs started by hand after the make in its build folder.
The hand-off's SDC of each mode, read back on the run's layouts with the hand-off's SPEFs, gave the committed SDC's worst slack to 0.01 ps (setup +11.23 ps at SS and hold +4.36 ps at FF in the top's func mode).
The scan chain files gave the same length and polarity as the scan shift simulation on all 21 chains of the top and the 4 of the partition.
Commit e272f7e builds 1.0 again with the corrected release recipe.

Clock tree arcs of the top's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

write_timing_model got the top's clock tree arcs wrong wherever a partition's registers set them.
It chooses the earliest or latest sink with the partition's own insertion counted, and then writes the arrival at the partition's clock pin without it.
The top's abstract stage therefore measures the arcs again (flow/tree_arcs.tcl), nominal as the model's are, with each partition clock pin standing for its earliest and latest register from the partition's view, and writes them over the model's.
On the views of P8 and T20:

.. list-table::
   :header-rows: 1

   * - View
     - Arc (rise)
     - Written by the model
     - Written over it
   * - etm_top_SS.lib
     - min_clock_tree_path
     - 107.6 ps
     - 275.8 ps
   * - etm_top_FF.lib
     - max_clock_tree_path
     - 86.1 ps
     - 237.4 ps

At SS and FF every arc that the top's own registers set came out the same as the model's, within 0.01 ps. TT was not tried.
On the views of 1.0's release run (T25) the arcs written over the model's are 286.1 ps (minimum at SS) and 243.5 ps (maximum at FF).

Open items
----------

- The skew across the hierarchy is 83.0 ps at SS on T27, against the 100 ps limit and 70.4 ps in 1.0 (T25). The latest sink, a register of walker entry 1, has three buffer levels after its entry's clock gate, because that gate's 114 sinks spread over 107.6 um and the tree builder gives every sink of a gate the same depth (runs/top_skew_t27.rst). What moved the skew by 11.5 ps from T26 is not shown, since T26's database is gone.
- The top's static drop of 1.938% on VDD leaves 0.06 points of its 2.0% share (T27 record, and the same on F5).
- After routing, the four partition clock pins arrived within 10.9 ps of each other at SS on 1.0's T24, against 1.4 ps at global route, most of it in the trunk's routed wires to the east half. The flow was not changed for it, and no figure for 1.1 is recorded.
- The top's DRC covers the windows that sign-off draws, 174 of its 867 in 1.0's release run (T25).
- Timing and power of the SRAMs rest on typical-only views, so every figure that includes them is an estimate.
