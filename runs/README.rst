Runs
====

Each row is a run that reached the stage named.
Setup is at SS and hold at FF, both with 35 ps and 8 ps of uncertainty and 5% derates (10% on the SRAMs).
At placement the clocks are ideal and the parasitics are estimated from placement, and after the tree the parasitics come from global routing, so all of these are the flow's own estimates, not sign-off figures.
Area is standard-cell area without taps and fill.
A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - etm_partition
     - placement
     - -35.5
     - -109.1
     - -9.2
     - not routed
     - not routed
     - 4,888
     - partition_placement.rst
   * - P2
     - etm_partition
     - placement
     - +17.3
     - 0
     - -1.1
     - not routed
     - not routed
     - 4,590
     - partition_placement.rst
   * - P3
     - etm_partition
     - clock tree
     - +9.7
     - 0
     - +8.7
     - not routed
     - not routed
     - 5,090
     - partition_clock_route.rst
   * - P3
     - etm_partition
     - global route
     - +3.3
     - 0
     - +8.0
     - 0
     - not routed
     - 5,101
     - partition_clock_route.rst
   * - P4
     - etm_partition
     - placement
     - +26.6
     - 0
     - -3.4
     - not routed
     - not routed
     - 4,573
     - partition_route.rst
   * - P4
     - etm_partition
     - clock tree
     - +4.4
     - 0
     - +7.4
     - not routed
     - not routed
     - 4,937
     - partition_route.rst
   * - P4
     - etm_partition
     - global route
     - +0.5
     - 0
     - +9.0
     - 0
     - not routed
     - 4,939
     - partition_route.rst
   * - P5
     - etm_partition
     - placement
     - +26.3
     - 0
     - -1.8
     - not routed
     - not routed
     - 4,746
     - partition_route.rst
   * - P5
     - etm_partition
     - clock tree
     - +4.0
     - 0
     - +9.0
     - not routed
     - not routed
     - 5,119
     - partition_route.rst
   * - P5
     - etm_partition
     - global route
     - +1.6
     - 0
     - +8.9
     - 0
     - not routed
     - 5,120
     - partition_route.rst
   * - P5
     - etm_partition
     - detailed route (running)
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 4 markers at iteration 43, still running
     - 5,120
     - partition_route.rst
   * - T1
     - etm_top
     - placement
     - -762.2
     - -1,239.5
     - -10.8
     - not routed
     - not routed
     - 3,460
     - top_placement.rst
   * - T2
     - etm_top
     - placement
     - -25.1
     - -50.4
     - -8.3
     - not routed
     - not routed
     - 3,416
     - top_placement.rst
   * - T3
     - etm_top
     - placement
     - -32.6
     - -50.4
     - -8.1
     - not routed
     - not routed
     - not recorded
     - top_clock.rst
   * - T6
     - etm_top
     - clock tree
     - +2.3
     - 0
     - +9.2
     - not routed
     - not routed
     - not recorded
     - top_clock.rst
   * - T9
     - etm_top
     - global route
     - -18.5
     - -84.1
     - +9.9
     - 0
     - not routed
     - not recorded
     - top_clock.rst
   * - T10
     - etm_top
     - global route (scratch)
     - +2.3
     - 0
     - -12.3
     - 0
     - not routed
     - not recorded
     - top_clock.rst
   * - T11
     - etm_top
     - clock tree
     - +0.9
     - 0
     - +7.7
     - not routed
     - not routed
     - not recorded
     - top_clock.rst
   * - T14
     - etm_top
     - global route, before repair
     - -95.7
     - -8,867.5
     - -8.7
     - 0
     - not routed
     - not recorded
     - top_clock.rst
   * - P7
     - etm_partition
     - detailed route
     - +2.9
     - 0
     - +6.6
     - 0
     - 0
     - 5,056.6
     - partition_route.rst
   * - P8
     - etm_partition
     - detailed route
     - -3.8
     - -32.4
     - +0.1
     - 0
     - 0
     - 5,056.0
     - partition_route.rst
   * - P9
     - etm_partition
     - detailed route and routed ECO
     - +16.5
     - 0
     - +0.8
     - 0
     - 0
     - 5,072.2
     - partition_route.rst
   * - T18
     - etm_top
     - detailed route
     - -36.9
     - -402.7
     - -4.1
     - 0
     - 0
     - 5,241.6
     - top_route.rst
   * - T19
     - etm_top
     - global route, after repair
     - +20.9
     - 0
     - +20.0
     - 0
     - not routed
     - 5,589.6
     - top_route.rst
   * - T20
     - etm_top
     - detailed route and routed ECO
     - +10.1
     - 0
     - +1.7
     - 0
     - 0
     - 5,600.2
     - top_route.rst
   * - T21
     - etm_top
     - global route, after repair
     - +37.3
     - 0
     - +16.7
     - 0
     - not routed
     - 5,721.7
     - top_strip.rst
   * - T22
     - etm_top
     - global route, after repair
     - +4.5
     - 0
     - +14.0
     - 0
     - not routed to the end
     - not recorded
     - top_strip.rst
   * - P10
     - etm_partition
     - detailed route and routed ECO
     - +16.5
     - 0
     - +0.8
     - 0
     - 0
     - 5,072.2
     - release.rst
   * - T23
     - etm_top
     - detailed route
     - -3.4
     - -3.4
     - -13.6
     - 0
     - 0
     - not recorded
     - release.rst
   * - T24
     - etm_top
     - detailed route and routed ECO
     - +11.2
     - 0
     - +4.4
     - 0
     - 0
     - 5,728.8
     - release.rst
   * - P11
     - etm_partition
     - detailed route and routed ECO (release run)
     - +16.5
     - 0
     - +0.8
     - 0
     - 0
     - 5,072.2
     - release.rst
   * - T25
     - etm_top
     - detailed route and routed ECO (release run)
     - +11.2
     - 0
     - +4.4
     - 0
     - 0
     - 5,728.8
     - release.rst
   * - P12
     - etm_partition
     - global route
     - +1.9
     - 0
     - +3.8
     - 0
     - not routed
     - 5,155.3
     - spares.rst
   * - P13
     - etm_partition
     - detailed route and routed ECO
     - +13.9
     - 0
     - +2.7
     - 0
     - 0
     - 5,155.1
     - spares.rst
   * - P14
     - etm_partition
     - detailed route and routed ECO
     - +13.4
     - 0
     - +8.1
     - 0
     - 0
     - 5,155.1
     - spares.rst
   * - T26
     - etm_top
     - detailed route and routed ECO (on P13's views)
     - +16.3
     - 0
     - +5.9
     - 0
     - 0
     - 5,749.3
     - spares.rst
   * - T27
     - etm_top
     - detailed route and routed ECO
     - +19.2
     - 0
     - +8.8
     - 0
     - 0
     - 5,750.4
     - spares.rst
   * - P15
     - etm_partition
     - detailed route and routed ECO (release run)
     - +13.4
     - 0
     - +8.1
     - 0
     - 0
     - 5,155.1
     - release.rst
   * - T28
     - etm_top
     - detailed route and routed ECO (release run)
     - +19.2
     - 0
     - +8.8
     - 0
     - 0
     - 5,750.4
     - release.rst
   * - F1
     - etm_top_mcast_floor
     - metal-only fix on T27's rebuild
     - +17.3
     - 0
     - +9.7
     - 0
     - 9 corner-spacing markers (sign-off)
     - 5,750.4
     - mcast_floor.rst
   * - F3
     - etm_top_mcast_floor
     - fix with a spacing rule on M2 and M3, stopped in detailed routing
     - not finished
     - not finished
     - not finished
     - 0
     - 58 violations after 6 iterations
     - 5,750.4
     - mcast_floor.rst
   * - F4
     - etm_top_mcast_floor
     - fix routed in corner rounds (sign-off)
     - +17.3
     - 0
     - +9.7
     - 0
     - 0
     - 5,750.4
     - mcast_floor.rst
   * - P16
     - etm_partition
     - detailed route and routed ECO (release run of 1.2)
     - +13.4
     - 0
     - +8.1
     - 0
     - 0
     - 5,155.1
     - release.rst
   * - T29
     - etm_top
     - detailed route and routed ECO (release run of 1.2)
     - +19.2
     - 0
     - +8.8
     - 0
     - 0
     - 5,750.4
     - release.rst
   * - F5
     - etm_top_mcast_floor
     - fix routed in corner rounds (release run of 1.2, sign-off)
     - +17.3
     - 0
     - +9.7
     - 0
     - 0
     - 5,750.4
     - release.rst
   * - P17
     - etm_partition
     - detailed route and routed ECO (release 1.3, SRAM clock gates)
     - +17.4
     - 0
     - +5.7
     - 0
     - 0
     - 5,140.5
     - power_recovery.rst
   * - T30
     - etm_top
     - global route (release 1.3, LVT tx_ready buffers and delay chains)
     - -5.5
     - -22.5
     - +20.0
     - 0
     - not routed
     - 5,768.4
     - power_recovery.rst
   * - T31
     - etm_top
     - detailed route and routed ECO (release 1.3, sign-off)
     - +18.7
     - 0
     - +6.0
     - 0
     - 0
     - 5,773.1
     - power_recovery.rst
   * - P18
     - etm_partition
     - detailed route and routed ECO (main with the multicast flow-control limit)
     - +17.4
     - 0
     - +5.7
     - 0
     - 0
     - 5,140.5
     - xoff_margin.rst
   * - T32
     - etm_top
     - detailed route and routed ECO (main with the multicast flow-control limit, sign-off)
     - +11.7
     - 0
     - +6.6
     - 0
     - 0
     - 5,778.8
     - xoff_margin.rst

P1 ran at TX_SKID_DEPTH 4 and P2 at 2 (see skid_depth.rst).
P1 to P4 and T1 to T10 ran on RTL before the freeze at commit c3d7def, and every later run on the frozen RTL.
P6 and T15 to T17 are in their records only. T20's figures are after the routed ECO of its final stage; before it, setup read -21.4 ps. T22's build was lost with its machine during its final stage, and T23's final stage stopped on the ECO's fault, so both have no figures after detailed routing. P11 and T25 are the release run of commit dec626e, equal byte for byte to P10 and T24. P12 to P14, T26 and T27 build release 1.1 with spare cells, whose area counts in the table; P15 and T28 are its release run of commit d2f33e9, equal byte for byte to P14 and T27. F1 to F4 are the metal-only fix of release 1.2 on a rebuild of 1.1 equal to P14 and T27 (F2 was stopped after eight iterations with 145 violations and has no row); F1 and F4 figures are their sign-off runs, F4's with --record, and runs/top_skew_t27.rst traces T27's clock skew on the same rebuild. P16, T29 and F5 are the release run of 1.2, commit 669c421: P16 and T29 equal 1.1's rebuild byte for byte (eco/mcast_floor/start.sha256 of that commit), and F5's figures are those of its sign-off runs.
P17, T30 and T31 build release 1.3 from RTL, with every SRAM clock pin behind a gate of its own; T30 stopped at global route, and T31 takes SLVT tx_ready buffers and delay chains.
P18 and T32 build main from RTL with the multicast flow-control limit, on a new machine; P18 equals P17 in every figure, since the partition's sources did not change.
The top's area counts its own cells only.
