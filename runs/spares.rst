Spare cells and the hold reserve (release 1.1)
==============================================

These runs build release 1.1 with the spare groups of "Crombec-ETM specification", section "Spare cells", from the frozen RTL.
Each aims at hold of at least +5 ps at FF at sign-off, since a metal-only fix can add no hold buffer.

Spare placement
---------------

The first placements put every group at the free site nearest its grid point, cell by cell.
Two partition groups whose points fell on the banks split to both sides of them (g05 spanned 36.0 to 50.7 um), and the top's strip groups landed under the channels and at the die's sides, about 60 um from their points, because the search grew every partition by the 2 um macro halo on all sides and the strip's spare rows lie 0.27 um below the partitions.
The flow now takes each block's own halo, and the rest of a group packs round its first cell.
On P13's placed database every group lies within 7.7 um of its point, and the check passes:

.. code-block:: text

   etm_partition, placed: 12 groups, 180 gates and ties, 24 flops planned
   box core: worst 22.18 um, u_config.g_queue\[28\].quantum_register\[2\]_reg to g07 (at most 25)
   spares: PASS (6 of 6 checks passed)

On the top's final database of T26 (below), with 18 groups over the north band:

.. code-block:: text

   etm_top, routed: 23 groups, 331 gates and ties, 38 flops planned
   worst site offset 1.33 um, spare_s00_TIEHIx1_0 from the anchor of s00 (at most 10)
   chain 20 (tod_clk): 37 flops, 2 spare
   box north_band: worst 31.53 um, place8256 to g15 (at most 40)
   box strip: worst 55.19 um, tx_valid_0_buffer to s00 (at most 60)
   spares: PASS (6 of 6 checks passed)

Hold at the chains' scan inputs
-------------------------------

In func mode a partition's scan input may arrive 920.5 ps after the mean arrival of its port registers (half the period and the top's 365 ps of west wire), and as early as that mean.
The first flop of a chain therefore has a window of about 20 ps between setup and hold, and one on a late leaf cannot be padded for hold without missing setup.
This was the partition's worst hold in 1.0 (+0.9 ps at sign-off).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst hold at FF, global route
     - Worst hold at FF, routed
   * - P12
     - spare cells, hold repaired with 15 ps in hand
     - +3.8 ps (scan_in[0], setup +13.7 ps on the same path)
     - not routed
   * - P13
     - each chain starts on the earliest of its first 4 leaves at FF
     - +5.8 ps (scan_in[3])
     - +2.7 ps (scan_in[3])
   * - P14
     - the earliest of its first 16 leaves
     - +8.6 ps (scan_in[2])
     - +8.1 ps (scan_in[0])

Hold repair stopped at these endpoints with RSZ-0064, and the leftover pass at global route (a buffer at each endpoint that keeps twice the margin in setup) found none to pad, since each had less than 30 ps of setup.
In P13 the head of chain 3, u_free_list.free_total[1]_reg, is clocked 17.8 ps after the mean arrival at FF on the routed wires, and its input path lost 5.8 ps of wire delay from global route to routing::

   0.0  133.2 v input external delay
   9.9  143.7 v hold5612/Y (BUFx2_ASAP7_75t_L)
   9.4  153.1 v hold4417/Y (BUFx2_ASAP7_75t_L)
  13.0  166.1 v scan_in_3_port/Y (BUFx2_ASAP7_75t_L)
 151.0  151.0   clock network delay (propagated)
          2.7   slack (MET)

Every other endpoint of P13 keeps at least +8.0 ps after routing, the worst into store bank 0.
P13 routed clean in 54 minutes on eight threads (10,169, 1,246, 715, 16, 1 and 0 markers) at 54.6% utilization, with setup +13.9 ps at SS, insertion 256.4 ps and skew 50.1 ps at SS.

After P13's place and cts stages, scan_chains.tcl took a guard that passes by a leaf without a fast latency, which T26's first tree needed and which no stage of P13 reaches, and we advanced P13's place and cts stamps to it by hand instead of running them again. P14 ran its own place and cts with it, and a later `make part-final part-abstract` found every stage of P14 up to date with the committed flow.

P14 starts chains 0, 2 and 3 on leaves 8, 13 and 8 of their first 16, at 129.4, 143.1 and 129.9 ps at FF after the tree, and chain 1 on its first.
It routed clean in 56 minutes, with setup +13.4 ps at SS and hold +8.1 ps at FF, and its record run ended::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=32.418 period_ns=1.111 setup_slack_ns=0.011719 hold_slack_ns=0.007299 ...
   SIGNOFF PASS etm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF is +7.3 ps in both modes (scan_in[0] into the head of chain 0), and setup +11.7 ps at SS (scan_in[1] into the head of chain 1), against 1.0's +0.9 and +17.0 ps.
The head of chain 0 now stands 26.9 ps before the mean arrival of the port registers at SS, against 9.9 ps for the worst port register of 1.0, inside the 45 ps of the specification.
The static drop is 0.602% on VDD and 0.665% on VSS, and the partition draws 32.4 mW.
P13's sign-off run had passed every check with hold +2.2 ps, so the spares raise no structure, equivalence, gate-level or crossing finding.

The top
-------

T26 is a development build of the top on P13's routed views, with CTS_SCAN_HEAD_LEAVES at 4; the flow has 16 since P14.
Global route repaired hold to +20.0 ps at FF everywhere, and detailed routing left +5.9 ps, the worst from tx_ready[11] into u_part2 and +8.5 ps inside the top.
Setup is +16.3 ps at SS after routing, and the routed ECO swapped no cell.
Flat timing of T26 with P13 meets setup by 16.3 ps at SS and hold by 8.0 ps at FF in both modes, and the clock tree check gives 415.8 ps of insertion and 71.5 ps of skew across the hierarchy at SS.
The scan shift simulation passes through all 21 chains, and the SLVT share (3.4% with the partitions), channels, floorplan and withdrawn-macro checks pass on T26 and P13.
Its sign-off run, with P13 beside it, ended::

   slack pass hold/func/FF: 0.005621 ns (at least 0), tx_ready[11] to u_part2/tx_ready[3]
   slack pass setup/func/SS: 0.016283 ns (at least 0), u_mcast_walker.entry_first_reg/QN to u_mcast_walker.u_walk_gate.u_icg/ENA
   ir pass drop/VDD: 1.9376 % (at most 2), 13.6 mV at u_part1 (189, 53.007)
   ir pass drop/VSS: 1.9299 % (at most 2), 13.5 mV at u_part3 (437.832, 52.623)
   SIGNOFF PASS etm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

That run had no locked limits beside it, so lock was not compared, and it timed the top against P13's views, which P14 replaces.
The top on P14's views (T27) follows.

T27: the top on P14's views
---------------------------

T27 is the top built by the committed flow (flow content of commit ae9edd1) on P14's routed views, in the build folder that holds P14, on four threads and eight for detailed routing.
Global route repaired hold to +20.0 ps at FF and left setup at +28.4 ps at SS.
Detailed routing went 10,420, 1,897, 1,349, 29, 3, 2, 2 and 0 markers (route stage 90 minutes, 20.3 GB); after it setup is +19.2 ps at SS and hold +8.8 ps at FF in the flow's own timing, and the routed ECO swapped no cell.
Its record run (``signoff run signoff/etm_top.toml -j 7 --record``, beside P14's record run, lock compared) ended::

   PASS  lock         2 of 2 items passed, 0 s
   slack pass setup/func/SS 0.01922 ns (at least 0), u_mcast_walker.entry_first_reg/QN to u_mcast_walker.u_walk_gate.u_icg/ENA
   slack pass hold/func/FF 0.009785 ns (at least 0), scan_in[16] to u_tod.gen_gray_sync[12].u_sync.first_stage_reg/SI
   slack pass hold/shift/FF 0.009785 ns (at least 0), scan_in[16] to u_tod.gen_gray_sync[12].u_sync.first_stage_reg/SI
   clocks pass port_skew/func/SS/clk: 0.021786 ns (at most 0.05555), u_mcast_walker.gen_space[12].in_flight[4]_reg/CLK at 0.3434, mean 0.3651; 0 of 115 port registers over
   ir pass drop/VDD: 1.9376 % (at most 2), 13.6 mV at u_part1 (189, 53.007)
   ir pass drop/VSS: 1.9301 % (at most 2), 13.5 mV at u_part3 (437.832, 52.623)
   figures: ... cell_area_um2=5750.4 wire_length_um=3.8757e+05 power_mw=167.49 period_ns=1.111 setup_slack_ns=0.01922 hold_slack_ns=0.009785 ...
   SIGNOFF PASS etm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's rows of runs/signoff.csv (commit d2f33e9); the partition's rows are P14's record run.
Hold at the top is +9.8 ps at FF in both modes, on the scan input of chain 16's first flop, against +5.6 ps on T26 and +4.4 ps in 1.0; tx_ready into the partitions, T26's worst, is no longer the worst path.
The project's checks, run one by one with the commands of ``make signoff`` on P14 and T27, all passed.
Flat timing::

   PASS func SS setup: worst slack 17.2 ps
   PASS func SS hold: worst slack 7.9 ps
   PASS func FF hold: worst slack 8.7 ps
   PASS shift SS hold: worst slack 10.4 ps
   PASS shift FF hold: worst slack 8.7 ps

The clock tree check gives 255.2 ps of insertion and 46.6 ps of skew in the partition at SS, and 437.7 ps and 83.0 ps across the hierarchy at SS (279.0 and 51.1 ps at FF), against T26's 415.8 and 71.5 ps at SS.
The widest pair runs from a register of u_part0 to u_mcast_walker.gen_entry[1].body[14]_reg, the latest sink, in the top's own tree, and the skew keeps 17.0 ps of the 100 ps limit.
A report_checks on T27's final database and SPEF at SS (to that register's D, full clock expanded) shows the sink behind its entry's clock gate, u_mcast_walker.gen_entry[1].u_gate, with three buffer levels after the gate, 95.3 ps from the gate's output to the register's clock pin on the late path, where the walk gate's branch has two levels; we have not traced why the tree builder made that branch deeper than on T26.
The scan shift simulation passes through all 21 chains, the SLVT share is 3.4% with the four partitions (2.8% in the top's own cells, 3.5% in the partition), channels are 9.9 um with no cells, and the floorplan, withdrawn-macro, four-state and link-array checks pass.
The spare check passes at both levels::

   etm_partition: 204 of 204 planned spares present, box core: worst 22.18 um (at most 25)
   etm_top: 369 of 369 planned spares present, box north_band: worst 31.51 um (at most 40), box strip: worst 55.19 um (at most 60)

T27 is a development build: the release run of 1.1 builds both levels again from an empty folder.

.. image:: images/etm_partition_final_p14.png

.. image:: images/etm_top_final_t26.png

.. image:: images/etm_top_final_t27.png
