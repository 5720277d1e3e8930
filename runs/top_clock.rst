Top clock tree
==============

Runs T3 to T9 took the top from the fenced floorplan through the clock tree, and T5 to T9 on to global routing.
The partition was rebuilt through its global route (P4), and its views were written from there (``ABSTRACT_SOURCE = 6_grt`` on make's command line), so the top sees the partition's clock pin at 10.6 fF and its tree folded into the arcs.
The views written from the placed partition had shown that pin at 2,775 fF and no tree at all.
Every figure below is the flow's own estimate, with the partition as a timing view, and none of it comes from sign-off.

The partition in P4 reports at its global route::

   grt: clk at SS, insertion 285.7 ps, skew 46.9 ps over 5833 sinks, mean 238.2 ps
   grt: clk at FF, insertion 181.8 ps, skew 28.7 ps over 5833 sinks, mean 151.8 ps
   grt: setup WNS 3.8 ps, TNS 0.0 ps at SS, hold WNS 9.5 ps at FF

Its global route had no overflow.

What the runs carry
-------------------

- Fences hold each steering unit above its partition during global placement, and a hook removes them before detailed placement.
- The scan chains turn until their last flop is no synchronizer's first stage, at stitching and again after the tree.
- Our trunk runs from the clk pin to a root buffer under the SRAMs, then on M6 and M7 at double width and spacing to a driver above each partition pin and to eight taps for the top's own sinks. The tree builder grows only the leaves below the taps and the clock gates.
- After the tree, delay buffers bring each tap's mean arrival to the partition pins' mean arrival plus the partition's own mean latency, and each SRAM gets a clock buffer of its own.
- The flow's clock report counts each partition clock pin as two sinks, its earliest and its latest register, from the clock tree arcs of the partition's view.

Cause and fix
-------------

**tx_ready setup (T3).**
After the tree, setup missed by 53 ps on tx_ready only::

   cts: setup WNS -53.2 ps, TNS -457.3 ps at SS, hold WNS 8.5 ps at FF

   -560.0  991.3 v input external delay
     47.6 1039.0 v tx_ready[14] (in)
     73.6 1112.6 v hold6592/Y (BUFx2_ASAP7_75t_L)
     38.8 1151.4 v u_part3/tx_ready[2] (etm_partition)

Hold repair had put a buffer on 12 of the 16 tx_ready nets.
The top's tx_ready pin and the partition's pin stand a micron apart at the south edge, and no row is nearer than the strip above the partition, so each such buffer took its net 200 um up and back.
Without the buffer the same path has 102 ps of setup slack.
We now keep every net between a top port and a partition pin away from repair in each stage that repairs (T4).

**tx_ready hold (T4).**
Without those buffers, hold on tx_ready at FF was 0.1 ps short::

   cts: setup WNS 0.1 ps, TNS 0.0 ps at SS, hold WNS -0.1 ps at FF

tx_ready has no delay on the top's side, so its hold at the partition's transmit registers rests on the top's mean arrival (the reference of its input delay) against those registers.
The top was balanced at SS, where it stood 2 ps after the partition's mean, but at FF its own tree is relatively faster and it stood 10 ps before.
The partition budgets tx_ready's hold at a minimum delay of 0 against its own mean and repairs it with 10 ps of margin, which that difference and the trunk's derate used up.
From T5 on, the top is balanced at FF (``CTS_BALANCE_CORNER = FF``, 152 ps of partition latency), and at SS it then stands 21 ps after the partition's mean.

**Trunk net names (T4).**
The trunk's nets had the names of their buffers.
A SPEF reader takes a node such as ``clock_top_registers_3:0`` for a pin of the instance of that name, so the flat check left 41 trunk nets partly unannotated.
The nets now end in ``_output``, and the delay and SRAM buffers' nets have names of their own.

**Long scan wires (T5 to T8).**
At global routing, the partitions' scan inputs from the west edge missed setup by up to 190 ps::

   grt_routed: setup WNS -208.8 ps, TNS -1932.2 ps at SS, hold WNS -31.8 ps at FF

     27.0   40.1   25.2 1060.6 v place5943/Y (BUFx6f_ASAP7_75t_L)
     62.3   35.3  112.6 1173.3 v place5942/Y (BUFx6f_ASAP7_75t_L)
          1029.1  343.5 1516.7 v u_part2/scan_in[3] (etm_partition)

Placement's repair had left the last 250 um into the partition pin to one driver.
T6 caps the wire between repeaters at 80 um in the top's placement (``PLACE_MAX_WIRE_LENGTH``), which added about 1,190 repeaters, but the global router still took one 180 um hop on 277 um of M2 and 239 um of M3 and missed by 556 ps.
Layer adjustments of 0.5 on M2, 0.4 on M3 and 0.15 above, as in the partition, moved those wires up (T8), while 0.7 and 0.6 overflowed the steering units' band in repair (T7).

**Global router fault (T5 to T8).**
The second round of setup repair at global routing stopped three times out of four in the router's incremental update::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (409, 181) usage=65534 limit=3400

Each time repair had just removed a buffer.
The top now takes one round (``GRT_SETUP_ROUNDS = 1``).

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
   * - T3
     - placement
     - fences, hook, scan rotation
     - -32.6
     - -50.4
     - -8.1
     - not routed
     - ideal
     - ideal
     - 20,325
     - 68.4%
     - 300
   * - T3
     - clock tree
     - trunk, balanced at SS
     - -53.2
     - -457.3
     - +8.5
     - not routed
     - 479.0
     - 83.1
     - 22,005
     - 68.7%
     - 626
   * - T4
     - clock tree
     - no repair on partition port nets
     - +0.1
     - 0
     - -0.1
     - not routed
     - 479.0
     - 83.1
     - 21,993
     - 68.7%
     - 850
   * - T5
     - clock tree
     - balanced at FF
     - -15.8
     - -22.3
     - +7.1
     - not routed
     - 491.2
     - 94.7
     - 22,090
     - 68.7%
     - not kept
   * - T6
     - placement
     - 80 um wire cap
     - -26.9
     - -29.6
     - -8.8
     - not routed
     - ideal
     - ideal
     - 21,514
     - 68.7%
     - 171
   * - T6
     - clock tree
     -
     - +2.3
     - 0
     - +9.2
     - not routed
     - 484.9
     - 90.1
     - 23,313
     - 69.0%
     - 584
   * - T6
     - global route, before repair
     - adjustments 0.25
     - -556.3
     - -1,447.7
     - -33.2
     - 0
     -
     -
     -
     -
     - stopped (GRT-0228)
   * - T9
     - global route
     - adjustments 0.5, 0.4, 0.15, one round
     - -18.5
     - -84.1
     - +9.9
     - 0
     - 539.0
     - 138.8
     - 23,588
     - 69.0%
     - 328
   * - T10
     - global route
     - as T9, clock on M4 to M7
     - +2.3
     - 0
     - -12.3
     - 0
     - 496.8
     - 116.2
     - 23,598
     - 69.0%
     - 244

Insertion and skew are the flow's report, in which each partition clock pin stands for its earliest and latest register as its view gives them.
Port registers stayed within 24 ps of the mean in every run.
T7 and T8 stopped in global routing and are described above.

T9 is the database that the committed settings build.
With the clock on M6 and M7 only, the top's leaves come out 36 ps slower at global routing than the tree stage estimated, so the top's mean moved from 426 ps to 462 ps and hierarchy skew rose to 139 ps::

   grt: clk at SS, insertion 539.0 ps, skew 138.8 ps over 5239 sinks (u_part3/clk (first register) to gen_steer[1].u_steer.gen_multicast_entry[0].entry[2]_reg/CLK), mean 462.0 ps
   grt: clk at SS, 4 block clock pins at 163.3 to 173.6 ps, their registers 202.5 to 255.1 ps later
   grt: setup WNS -18.5 ps, TNS -84.1 ps at SS, hold WNS 9.9 ps at FF

T10 routed the clock on M4 to M7 from the same tree, outside make.
The leaves then held, but the trunk's arms no longer matched (partition pins 148 to 175 ps), and tx_ready at u_part2 and u_part3 missed hold by up to 12 ps.
The trunk needs M6 and M7 and the leaves need the lower layers, and the flow gives all clock nets one layer range.


What was not checked
--------------------

- Detailed routing, fill, GDS, sign-off and the IR drop under the bump pads were not run.
- The flat clock check (scripts/flat_timing.sh with ``--clock-tree --estimate``) ran only on T3 and T4 after the tree. On T4 it read 559 ps of insertion and 106.8 ps of skew at SS, with the platform's clock wire estimate of 51 ohm/um.
- The partition's clock tree arcs in its views come from placement estimates on its global-routed database and read 202 to 255 ps at SS, against about 226 to 272 ps in the partition's own report, so the hierarchy figures in the flow's report are estimates, pessimistic by about 20 ps on the early side.
- tx_ready's hold at FF has about 10 ps at the tree stage in T6 and T9. It rests on the partition's own hold margin for tx_ready, and the partition budgets that input's hold at a minimum delay of 0 against its own mean.

New RTL (T11 to T14)
--------------------

The credit generator and the walker now keep per-port accounting, and the partition has fill_unicast, fill_multicast and admission outputs.
Synthesis gives the top 27,578 cells (4,040 um2) of its own, against 19,537 before.
The partition views come from the partition's global route with ``ABSTRACT_SOURCE = 6_grt``.
At SS the partition's registers arrive 196.0 to 254.3 ps after its clock pin, and at FF 134.6 to 175.6 ps, with a mean of 149.1 ps at FF, so ``CTS_PARTITION_LATENCY`` is now 149.

The floorplan was kept.
The strip's rows hold 21,500 um2, of which the top's cells take 4,950 um2 after placement, and each steering fence is 38% full.

**Clock layers and congestion (T11 to T13).**
T11 built the committed tree on the new netlist, with the clock on M6 and M7.
Its global route did not converge.
On the same tree built with an earlier view of the partition (same pins), five rounds left 80 edges overflowed, all in the gcells at the partitions' north edges, where the 240 pins of each partition meet the steering units' 11 um band::

   M6   626389   150576   24.04%   2 / 2 / 37
   M7   679653     7328    1.08%   1 / 2 / 17
   Total                           5 / 7 / 80

Half of those edges carried the gated clocks of the steering units.
The global router holds every clock net that drives no register to the clock layers, so each of them climbed to M6 and M7 and back inside the band.
Ten rounds on T11's tree had not cleared it when we stopped them.
With the clock layers at M4 to M7, T11's tree routed without overflow, and that is now the setting (``ROUTE_CLOCK_LAYERS``).
Rounds of fifty kept the router at one cost setting for too long: T12 still had overflow after 58 rounds and 12 minutes, and we stopped it.
Rounds of ten (``GRT_ITERATIONS = 10``) cleared it in 11 minutes.

**Balance on routed wires (T13).**
T13 tried to balance the trunk again inside the global-route stage: a trial global route, then the partition arms and the taps brought level on its wires, each change routed incrementally.
On the trial route the four partition pins arrived at 109.0, 114.5, 123.3 and 117.3 ps at FF, 14 ps apart, because the arms now share M4 with the signals.
The first inserted buffer stopped the stage with ``[ERROR EST-0104] inconsistent parasitics state``.
In a separate session, estimating placement parasitics before each change and global-route parasitics after it inserted the buffers without the error, but a full stage with that change did not fit in this round, so the global-route stage is unchanged.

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
   * - T11
     - placement
     - new RTL and partition views
     - -55.2
     - -1,792.0
     - -13.1
     - not routed
     - ideal
     - ideal
     - 30,761
     - 70.5%
     - 146
   * - T11
     - clock tree
     - partition latency 149 ps
     - +0.9
     - 0
     - +7.7
     - not routed
     - 477.7
     - 88.5
     - 33,124
     - 70.9%
     - 593
   * - T11
     - global route, five rounds
     - clock on M6 and M7
     -
     -
     -
     - 80
     -
     -
     -
     -
     - not kept
   * - T12
     - global route
     - clock on M4 to M7, rounds of 50
     -
     -
     -
     - not converged
     -
     -
     -
     -
     - stopped
   * - T13
     - global route
     - rounds of 10, balance on a trial route
     -
     -
     -
     - 0 (trial)
     -
     -
     -
     -
     - stopped (EST-0104)
   * - T14
     - global route, before repair
     - rounds of 10, no balance on routed wires
     - -95.7
     - -8,867.5
     - -8.7
     - 0
     -
     -
     -
     -
     - stopped (GRT-0232)

T14 routed without overflow, and its timing before repair was::

   grt_routed: setup WNS -95.7 ps, TNS -8867.5 ps at SS, hold WNS -8.7 ps at FF

The incremental route after repair_design then stopped the stage::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the settings build no global-routed database yet.

The worst paths before repair are the new accounting logic, about twenty gates deep: the credit generator's hold_count to its buckets (-95.7 ps), the walker's entry_first to its clock gate (-92.1 ps) and the walker's events to crd_data (-91.5 ps).
After the tree the worst of them had +0.9 ps, and at placement the walker's space counters missed by 55 ps before repair.
The router also dropped the double-width rule on the four partition arms and on two gated leaves to relieve congestion (GRT-0273).

What was not checked in T11 to T14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- T14 stopped in repair, so it has no setup, hold or clock figures after repair, and no database.
- Detailed routing of the top was not run.
- The balance of the trunk on routed wires is not in the flow (T13), so the hierarchy skew at global routing rests on the tree stage's estimate.

.. image:: images/etm_top_cts.png

