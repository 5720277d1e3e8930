Top global and detailed route
=============================

Runs T15 to T17 took the top of the frozen RTL from placement through global routing with repair, with the partition's views from its global route (``ABSTRACT_SOURCE = 6_grt``), as in T11 to T14.
T18 repeats T17's settings on the views of the routed partition P7 and goes on to detailed routing.
Every timing figure below is the flow's own estimate, with the partition as a timing view, and none of it comes from sign-off.

What the runs carry
-------------------

- The strip above the partitions is 62 um high in place of 55 um (T15).
- The clock trunk's four arms to the partition pins keep the default routing rule (T16).
- The top's global routes use the router's resistance-aware layer assignment (T17).

Cause and fix
-------------

**Taller strip (T15).**
T14 had stopped in repair with GRT-0232 in the steering units' band, which was 11 um high between the partitions' north pins and the SRAMs' halo.
At 62 um the band is 18 um, each steering fence is 22% full against 38%, and the die is 502.2 x 166.3 um (3.0:1).
The global route again took five rounds of ten iterations, and in each of the first four the router gave up the wide rule of one partition arm::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_partition_0_output
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_partition_1_output
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_partition_2_output
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_partition_3_output

It then ended without overflow, but the incremental route after repair_design stopped the stage once more, although repair had added only 9 buffers on 3 nets::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

**Arms on the default rule (T16).**
The congestion report of that incremental route holds only the gcell of u_part2's clock pin, with a usage that no real demand reaches::

   violation type: Horizontal congestion
   	srcs: net:clock_partition_2_output
   	comment: capacity:0 usage:200 overflow:200

Each arm drops about 20 um from the trunk row onto a clock pin that stands among the partition's pins at 0.34 um pitch.
The router cannot keep the wide rule there and drops it, and its incremental update then miscounts the usage of that net.
The arms now keep the default rule, and the trunk, its halves and the taps keep the wide one.
The edge usage of 65534 and 65535 in the GRT-0228 and GRT-0229 stops of T5 to T8 may be the same miscount, a count gone below zero, but no run here shows it, so the top still takes one round of setup repair.

T16 routed in one round of four iterations and 30 s, against five rounds and 4 min 42 s in T15, and repair ran through::

   grt_routed: setup WNS -62.4 ps, TNS -4115.9 ps at SS, hold WNS -20.4 ps at FF
   grt_setup_1: setup WNS 1.6 ps, TNS 0.0 ps at SS, hold WNS -10.9 ps at FF
   grt: setup WNS 1.6 ps, TNS 0.0 ps at SS, hold WNS -0.0 ps at FF

The arms' rule, not the band, had stopped T14 and T15.
We kept the 62 um strip for the lower density in the band, but no run shows that 55 um would fail now.

**Trunk halves on different layers (T17).**
T16 met setup, but its clock was out of balance and tx_ready at u_part1 had no hold margin left::

   grt: clk at SS, insertion 498.8 ps, skew 110.8 ps over 6340 sinks (u_part2/clk (first register) to u_mcast_walker.u_chain_ram.u_macro/clk), mean 435.9 ps
   grt: clk at FF, 4 block clock pins at 102.9 to 121.1 ps, their registers 134.6 to 175.6 ps later

The west half of the trunk reached its buffer 15 ps after the east half at SS (92.2 ps against 76.9 ps), and the west partitions and taps came late with it.
The router had taken 95 um of the west half on M4, at the default width, because the wide rule covers only M6 and M7, and the whole east half on M6.
A fresh route of the same tree put the east half on M4 instead, so the repair's incremental routes had rerouted the trunk, and the slow half changes from one route to the next.
Delay buffers balanced on a trial route, as T13 tried, would therefore not hold through repair.

The router's resistance-aware layer assignment takes both halves to the upper layers.
On the tree of T16 it brought both half buffers to 66.8 and 66.5 ps at SS, and the four partition pins to within 0.3 ps of each other at FF.
The top's own hook ahead of global routing makes every global route of the stage resistance-aware, so that the incremental routes keep the same costs.
The global route takes 3 min in place of 30 s.
T17 reads after repair::

   grt: clk at SS, insertion 459.2 ps, skew 90.4 ps over 6340 sinks (u_part0/clk (first register) to u_repl_queue.u_ram.u_macro/wclk), mean 406.9 ps
   grt: clk at SS, 4 block clock pins at 144.9 to 148.7 ps, their registers 196.0 to 254.3 ps later
   grt: clk at SS, 70 port registers, 0 outside 45 ps of the mean, worst +8.8 ps at u_fabric_rx.input_word[38]_reg/CLK
   grt: clk at FF, insertion 275.9 ps, skew 44.1 ps over 6340 sinks (u_part0/clk (first register) to u_part2/clk (last register)), mean 241.8 ps
   grt: setup WNS 0.2 ps, TNS 0.0 ps at SS, hold WNS 10.1 ps at FF

The flag stands in the top's hook and not in a setting, because the top's make exports its settings into the make that builds the partition's views.
A first try with a setting routed the partition resistance-aware and changed its views.

Before repair, the worst paths of T17 are the credit generator's tick and event registers into its buckets and headroom (-15.3 ps), against -95.7 ps in T14.
SLVT cells are 3.3% of the top's cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Change
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Overflow
     - Insertion SS (ps)
     - Skew SS (ps)
     - Cells
     - Utilization
     - Runtime (s)
   * - T15
     - placement
     - strip 62 um
     - -55.4
     - -3,394.6
     - -13.4
     - not routed
     - ideal
     - ideal
     - 30,734
     - 67.2%
     - 124
   * - T15
     - clock tree
     -
     - +1.9
     - 0
     - +7.8
     - not routed
     - 477.5
     - 86.9
     - 32,983
     - 67.6%
     - 539
   * - T15
     - global route, before repair
     -
     - -51.4
     - -4,879.8
     - -5.6
     - 0
     -
     -
     -
     -
     - stopped (GRT-0232)
   * - T16
     - global route
     - arms on the default rule
     - +1.6
     - 0
     - -0.0
     - 0
     - 498.8
     - 110.8
     - 33,321
     - 67.7%
     - 273
   * - T17
     - global route
     - resistance-aware layer assignment
     - +0.2
     - 0
     - +10.1
     - 0
     - 459.2
     - 90.4
     - 33,042
     - 67.6%
     - 458

   * - T18
     - placement
     - P7's routed views, partition latency 135 ps
     - -63.4
     - -4,618.0
     - -13.5
     - not routed
     - ideal
     - ideal
     - 30,731
     - 67.2%
     - 249
   * - T18
     - clock tree
     -
     - +1.4
     - 0
     - +8.9
     - not routed
     - 447.4
     - 86.3
     - 32,652
     - 67.6%
     - 690
   * - T18
     - global route
     -
     - +0.1
     - 0
     - +10.0
     - 0
     - 428.6
     - 93.4
     - 32,743
     - 67.6%
     - 396

T16 and T17 start from the placement and tree of T15, which the changes do not touch.
Insertion and skew are the flow's report, in which each partition clock pin stands for its earliest and latest register as its view gives them.
Utilization is cells and macros over the core.

T18 on the routed partition
---------------------------

T18 is the top of T17's settings built from synthesis on the views of the routed partition P7, in place of P6's global route.
The top balances its sinks to 135 ps at FF, the mean arrival of P7's routed tree, in place of 149 ps.
After repair it reads::

   grt: clk at SS, insertion 428.6 ps, skew 93.4 ps over 6340 sinks, mean 378.3 ps
   grt: clk at SS, 4 block clock pins at 140.7 to 145.3 ps, their registers 168.5 to 221.8 ps later
   grt: clk at SS, 70 port registers, 0 outside 45 ps of the mean, worst -12.3 ps
   grt: setup WNS 0.1 ps, TNS 0.0 ps at SS, hold WNS 10.0 ps at FF

Before repair setup missed by 29.7 ps, against 62.4 ps in T16, and one round of repair met it.

T18 detailed route, GDS and sign-off
------------------------------------

Detailed routing on eight threads went 10,839, 1,164, 747 and then a few markers to 0 in its sixth iteration, in 99 minutes (5,964 s, 19.6 GB), beside a partition sign-off run and a CI run on the same machine.
The flow's own extraction of the routed top reads::

   route: clk at SS, insertion 427.1 ps, skew 88.2 ps over 6340 sinks, mean 372.2 ps
   route: clk at SS, 4 block clock pins at 144.1 to 152.2 ps, their registers 168.5 to 221.8 ps later
   route: clk at SS, 70 port registers, 0 outside 45 ps of the mean, worst -17.0 ps
   route: setup WNS -36.9 ps, TNS -402.7 ps at SS, hold WNS -4.1 ps at FF

Setup lost 37 ps from global route to the routed wires, on the walker's paths from entry_first to its walk gate and from its copies to its space counters.
Fill and GDS followed (130 cells in the GDS, the kit's SRAMs and register files empty).

The sign-off run of T18 covered timing, layout, LVS and structure (``signoff run signoff/etm_top.toml --only timing,layout,lvs,structure``, 484 s on twelve cores)::

   FAIL  structure    constant_output: crd_data[38]
   ERROR power, ir    the workload test=workload fails on the final netlist: BENCH FAIL edge 4: the top's own scan_out bits 11111 are not tied low
   FAIL  electrical   slew/func/SS: 4 pins over; worst u_mcast_walker.copy_body[53]_reg/SI 0.3777 ns (at most 0.32)
                      port_buffers: 1056 ports meet logic with no buffer or pad between: tx_data[0], ...
   FAIL  slack        setup/func/SS: -0.036896 ns, u_mcast_walker.entry_first_reg/QN to u_mcast_walker.u_walk_gate.u_icg/ENA; 34 of 13670 endpoints miss
                      hold/func/FF and hold/shift/FF: -0.004103 ns, u_fabric_rx.input_word[11]_reg/QN to u_repl_queue.u_ram.u_macro/wdata_in[11]; 7 endpoints miss

It passed placement, grid, parasitics, corners, LVS, macros, exceptions, clocks (16 of 16, port skew in both modes), constrained, sdc and routing.
A second run over size, equivalence and crossings passed size and equivalence, and failed crossings, whose entries named the Gray and reset-flag registers by their RTL outputs; after scan insertion those are QN nets.
The same run's DRC, on 174 of the die's 867 windows, found three rules that stock blocks do not break, near the clock trunk's wide-rule wires::

   FAIL  drc  rule/M7.W.2: 296 of 'Max. horizontal width of M7 : 640nm'
              rule/M6.W.3: 26 of 'M6 vertical width may not be an even integer multiple of its minimum width'
              rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

With the entries naming the registers (u_tod.counter[15]_reg, u_tod.gray[*]_reg and u_tod.reset_flag_reg, the last as a reset scheme) a crossings run passed, 5 of 5.

Flat timing across the hierarchy (``scripts/flat_timing.sh`` with both final databases and SPEFs) reads::

   FAIL func SS setup: worst slack -36.9 ps
   FAIL func SS hold: worst slack -1.9 ps
   FAIL func FF hold: worst slack -6.4 ps
   FAIL shift SS hold: worst slack -6.2 ps
   FAIL shift FF hold: worst slack -6.4 ps

Setup at FF and in shift passes. The worst hold at FF is the same SRAM input as sign-off's, 2.3 ps worse flat, and the SS hold in func runs from scan_in[17] into the core reset synchronizer.
Each miss stands in signoff/pending with its figure.
The setup and hold misses call for a timing ECO on the routed database, as a stage of its own.
The workload's failure is the bench's: it checks that the top's scan_out ports are tied low, which holds in the RTL but not once the chains drive them.


T18 after the bench fix: power and IR
-------------------------------------

With the bench no longer holding the top's scan_out low outside shift, power and IR ran on T18's final netlist (``signoff run --only power,ir``)::

   PASS  power  power_mw=166.84
   OPEN  ir     drop/VSS: 3.6081 % (at most 2), 25.3 mV at u_part0 (64.584, 51.273)
                drop/VDD: 3.2037 % (at most 2), 22.4 mV at u_part3 (437.832, 51.657)

The worst node is the partition's own: the solver ties each instance to one node, joined to the middle and both ends of every supply pin shape, so a partition draws its 46 mA (32.35 mW) at the middle and the ends of its M6 pins.
From there the current runs along 0.288 um of M6 to the nearest via stack of the 21.6 um mesh, and up to three M9 straps of 1.6 um fed at one strap under each 16 um bump pad.

Grid trials, on the top's floorplan
-----------------------------------

The solver's script that sign-off wrote for T18 was run again on trial grids, with the feed points that ``scripts/bump_sources.tcl`` writes for each, on the database after the grid stage.
That database holds only the partitions and SRAMs placed, and on T18's own grid it read 22.40 mV and 25.21 mV against sign-off's 22.43 mV and 25.26 mV on the final database, so the standard cells of the strip do not move the worst node.
Worst drop of the partitions and SRAMs, VDD and VSS:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - T18: M8 and M9 of 1.6 um, each net every 21.6 um, 14-column stacks
     - 3.20%
     - 3.60%
   * - as T18 with 4-column stacks (M7 pads under 0.64 um)
     - 3.47%
     - 3.79% (replication queue SRAM)
   * - M8 and M9 each net every 10.8 um, one strap fed a bump
     - 3.30%
     - 3.18%
   * - as above with 2.0 um straps
     - 3.10%
     - 2.97%
   * - as T18 with M7 straps over each partition's middle and ends
     - 3.70%
     - 3.79%
   * - M9 each net every 10.8 um, fed on every strap under the pad
     - 2.41%
     - 2.43%
   * - M9 each net every 5.4 um, fed on every strap under the pad, M8 every 10.8 um
     - 2.24% (SRAM)
     - 2.33% (SRAM)
   * - as above, with SRAM M5 straps every 1.08 um
     - 1.99%
     - 1.96%
   * - as above, with 2-column stacks
     - 2.08%
     - 2.07%
   * - as above with 4-column stacks and 2.0 um M8 (T19's grid)
     - 1.96%
     - 1.95%

The mesh's pitch alone moved little; what moved the drop was feeding every M9 strap of the bump's net under the 16 um pad, which a denser M9 allows, and straps close to the middle of the partitions' pins.
The replication queue's SRAM, an 8.4 um wide fakeregfile_64x64 to which sign-off's power list gives 6.17 mW, was crossed by one strip M5 strap of each net and read 3.8% once the partitions were fed better; M5 straps of its own every 1.08 um cured that.
M7 straps over the partitions made it worse, since the grid generator then leaves out the via stacks that they cross.
T19's grid keeps 0.05 points of the 2.0% share, which is thin; the next step would be bumps nearer the partitions' middles, which the bump map does not give.

T18's DRC, read again
---------------------

The 296 M7.W.2 markers are not the clock trunk's: each is a 1.54 um by 0.26 um M7 pad of a via stack from an M6 strap to an M9 strap, at the strap crossings in the strip and over the partitions.
The stack took as many cut columns as the 1.6 um M9 strap holds, and the deck takes M7 no wider than 0.64 um.
At four columns the pads are 0.374 and 0.63 um.
M6.W.3 and M7.W.3 are the trunk's wide rule: twice the default width (64 nm) is an even multiple of the minimum, which the deck forbids, and the technology's width table lists 0.032, 0.16, 0.288, 0.416 and 0.544 um.
T19's trunk takes 0.16 um.

A timing ECO on T18's routed database
-------------------------------------

A first ECO in the final stage repaired T18 on its extracted wires (slew, then setup with SLVT allowed, then hold) and legalized only new and resized cells: 4 buffers for 3 slews, 87 cells resized for setup (+10.1 ps), and 72 hold buffers (+8.0 ps), 157 cells and 356 nets in all.
The detailed router then started over on every net of the design with the old wires in place (track assignment of 204,690 vertical wires, 702,882 violations half way through its first pass), so it was stopped after 18 minutes.
The router of this flow only routes incrementally within a session in which it has routed before, and the final stage starts from the routed database.

The ECO of the final stage now swaps cells only to their SLVT twins, which keep outline and pins, so no wire changes.
With ``repair_timing -sequence vt_swap`` on T18's routed database setup went from -36.9 ps to +10.1 ps at SS with 64 swaps, but the repair marks each swapped cell's nets for the global router's incremental update, which took the detailed wires off 169 nets (the final database had 169 open nets, and a scan input read 0 ps of wire and -17.0 ps of hold).
The swaps are therefore made by the stage's own loop (``flow/etm_top/final_pre.tcl``): every combinational LVT cell on a path with less than 10 ps of setup slack goes to its SLVT twin, unless its outputs have less than 10 ps of hold slack, and the paths are read again until setup has 10 ps in hand.
On T18's routed database that took six rounds and 412 swaps (34 cells kept for their hold slack) to +10.5 ps at SS, hold at FF read -1.2 ps, and no net lost its wires.
Hold therefore keeps 20 ps at the tree and at global route in T19, and setup 40 ps at global route, the loss that T18 showed.

T19: the new grid and trunk rule through global route
------------------------------------------------------

T19 is T18's top on P7's views with the grid, trunk width and timing margins above (not yet the 25% slew margin), built from synthesis to global route to judge them before routing.
The global route ended with no overflow (M7 1.1% used, M6 19.8%), and after repair::

   grt_routed: setup WNS -29.3 ps, TNS -1026.6 ps at SS, hold WNS -5.4 ps at FF
   grt_setup_1: setup WNS 39.0 ps, TNS 0.0 ps at SS, hold WNS 10.0 ps at FF
   grt: clk at SS, insertion 419.4 ps, skew 89.1 ps over 6340 sinks
   grt: setup WNS 20.9 ps, TNS 0.0 ps at SS, hold WNS 20.0 ps at FF

It was not routed further: the release run's top, T20, is the same flow on the partition that run built.

T20: the release run's top
--------------------------

T20 is the top that ``make signoff`` built from an empty build folder, on the views of P8.
Global route ended with no overflow and, after repair, setup +40.2 ps at SS and hold +6.1 ps at FF, the worst hold being tx_ready into the partitions, which no top cell can pad.
Detailed routing reached 0 markers (8,059 and 1,073 after its first two passes).
The routed wires cost 61.6 ps of setup, more than T18's 37 ps, and the final stage's ECO swapped 197 cells to their SLVT twins in six rounds::

   route: setup WNS -21.4 ps, TNS -164.2 ps at SS, hold WNS 4.9 ps at FF
   eco: 197 cells swapped to SLVT, 0 left for their hold slack; setup WNS 10.1 ps at SS, hold WNS 0.7 ps at FF
   final: setup WNS 10.1 ps, TNS 0.0 ps at SS, hold WNS 1.7 ps at FF
   final: clk at SS, insertion 391.4 ps, skew 70.2 ps over 6340 sinks, mean 340.8 ps
   final: clk at FF, insertion 257.5 ps, skew 44.4 ps over 6340 sinks, mean 220.9 ps
   final: clk at SS, 70 port registers, 0 outside 45 ps of the mean, worst +13.1 ps

The first final stage of T20 extracted the routed wires for its ECO before it wrote the database, and extraction drops the router's patches.
Sign-off's routing check then found 18,078 M2 minimum-area misses and over 4,000 corner-spacing misses on M2 to M7, and its LVS check four M2 shapes of the database missing from the GDS.
That first sign-off run of the top otherwise passed slack (setup and hold in both modes), electrical slew, IR drop (within the 2.0% share), power, clocks (16 of 16), structure with crd_data[38] listed, gate-level simulation, equivalence and crossings.
The ECO now reads the route stage's SPEF, and ``make signoff`` ran again from the top's final stage.

After the fix the final stage made the same 197 swaps and the same figures, and the database kept its patches.
A sign-off run of the top with ``--record`` (six cores, about 30 minutes) and then ``make signoff``'s own run both ended with everything passing but::

   OPEN  electrical  port_buffers: 1056 ports meet logic with no buffer or pad between: tx_data[0], ...
   OPEN  levels      (make signoff's run) the partition's run is OPEN, which leaves the top open

The ``--record`` run read FAIL for levels, since it met the partition's own ``--record`` run, made before P8's two new misses were listed.
Among the passes: slack (setup +10.1 ps at SS, u_mcast_walker.entry_first_reg to the walk gate's enable; hold +1.2 ps at FF, tx_ready[9] into u_part2), IR drop (1.9713% on VDD at u_part1, 1.9511% on VSS at u_part3, 13.8 and 13.7 mV, over 450 and 390 feed points), DRC (0 markers outside the 18 rules that stock blocks break, on 174 of the die's 867 windows), LVS, routing, clocks (16 of 16, clock-pin slew at TT 35.1 ps), power (166.9 mW, of which 160.8 mW in the partitions and SRAMs), gate-level simulation, mutants, equivalence and crossings.
The figures are in runs/signoff.csv.

The project's checks of the same ``make signoff`` passed the floorplan and chain checks of both levels, the withdrawn-macro check, the scan shift through all 21 chains of the top and the four of the partition, the four-state simulation, the clock-tree check at SS and FF (insertion 391.4 ps and skew 61.7 ps across the hierarchy at SS), the SLVT share (3.5% with the four partitions) and the channels (9.936 um, no cells).
Flat timing failed::

   FAIL func SS setup: worst slack -3.8 ps
   FAIL func FF hold: worst slack -14.3 ps
   FAIL shift SS hold: worst slack -0.4 ps
   FAIL shift FF hold: worst slack -14.4 ps

The setup miss is P8's own.
The worst hold runs from tx_ready[9] through the partition's input buffer into g_transmit[1].u_transmit.credit_return_reg of u_part2, whose clock arrives at 228.6 ps flat at FF, while the top's sign-off, timing the partition by its view, met the same path by 1.2 ps.

What was not checked
--------------------

- T15 stopped in repair, so it has no figures after repair and no database.
- The strip of 55 um was not routed with the arms on the default rule.
- In T15 to T17 the partition's clock tree arcs in its views come from its global route, so the hierarchy figures rest on them, as in T11 to T14. T18's come from the routed partition.
- T17's detailed route was stopped in its first iteration, to leave the cores to T18.
- T18's sign-off runs left out the function checks, rtl, gatesim and the project group.
- T19 was not routed, and the ECO trials on T18's routed database were judged by the flow's own timing and an open-net count, not by sign-off.
- Sign-off's DRC ran on 174 of T20's 867 windows, the ones that its seed draws.
- The grid trials ran sign-off's own solver script on databases of the grid stage, which hold the partitions and SRAMs but no placed standard cells.
