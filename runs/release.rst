Release runs
============

A release run is ``make release`` on one commit, uninterrupted, from an empty build folder of a clean clone.
It builds both levels to GDS, runs ``signoff run`` and ``signoff run --release`` at each level (``--release --record`` before commit e272f7e), the project's checks and the hand-off.

First release run: P10 and T23, commit 0831eab
----------------------------------------------

The run started at 07:40 and stopped at 10:49 in the top's final stage, so neither level was judged in it and no hand-off was written.

The partition, P10, came out with P9's figures at every stage (P9 was built by cbab1d6, and no later commit changes the partition's inputs)::

   grt: setup WNS 2.8 ps, TNS 0.0 ps at SS, hold WNS 0.7 ps at FF
   route: setup WNS 9.3 ps, TNS 0.0 ps at SS, hold WNS 0.8 ps at FF
   eco: 4 cells swapped to SLVT, 0 left for their hold slack; setup WNS 16.5 ps at SS, hold WNS 0.8 ps at FF

Detailed routing went from 10,147 markers after its first pass to 0, and the route stage took 49 minutes on four threads (14.3 GB).
We copied P10's build folder and ran sign-off on it beside the top's flow, once plain and once with ``--release`` (four cores each, about 18 minutes).
Both ended ``SIGNOFF PASS etm_partition: 29 passed`` with setup +17.0 ps, hold +0.9 ps and 32.4 mW, as P9.

The top, T23, repeated T22's figures through global route::

   grt: clk at SS, insertion 415.6 ps, skew 89.5 ps over 6340 sinks
   grt: setup WNS 4.5 ps, TNS 0.0 ps at SS, hold WNS 14.0 ps at FF

Detailed routing went 10,351, 1,890, 1,379, 33, 6, 6 and 0 markers, and the route stage took 101 minutes on four threads (20.5 GB). The routed wires broke the trunk's balance::

   grt:   clk at SS, 4 block clock pins at 133.1 to 135.5 ps
   route: clk at SS, 4 block clock pins at 140.9 to 171.4 ps
   route: clk at SS, insertion 423.6 ps, skew 93.5 ps over 6340 sinks
   route: setup WNS -3.4 ps, TNS -3.4 ps at SS, hold WNS -13.6 ps at FF

The routed ECO then stopped the final stage on the first swap that it tried::

   [ERROR ODB-0368] Attempt to change master of dont_touch instance tx_ready_7_buffer

Causes
~~~~~~

- The ECO took the strip's tx_ready buffer for a candidate because it sat on the failing path, from tx_ready[7] into u_part1. The strip's buffers and their nets are dont-touch by design, and the ECO had not met them before, since T22's final stage never finished. The ECO now leaves every dont-touch cell as it is (flow/eco.tcl).
- The east arm of the trunk's root net ran 22.3 um on M2 between x 334.5 and 356.9 um, in front of head bank 2's pin edge. There every M6 track from y 118.5 to 125 um carried a signal wire, most of them the head banks' read data and the walker's nets, and the supply straps of M6 cross at 122.7 to 123.4 um. The M2 detour put the east half of the trunk 28 ps behind the west at SS::

     v clock_trunk_west/Y (BUFx12f_ASAP7_75t_L)   64.8 ps
     v clock_trunk_east/Y (BUFx12f_ASAP7_75t_L)   93.1 ps

  The worst hold path runs from a west register (u_mcast_walker.init_row[7]_reg) into head bank 2 on the east, whose clock now came late. The setup miss ran from tx_ready[7] into u_part1, whose clock now came early against the reference register of the port budget.
  Global routing now holds back 80% of M6 along the trunk row, one row above and below the trunk's buffers (flow/etm_top/grt_pre.tcl), so that the signal wires turn onto M6 elsewhere.

Both fixes change only the top's global route and final stages, so we judged them on T23's own tree database before a new release run (T24 below).

T24: the top with both fixes
----------------------------

T24 starts from T23's tree database (5_cts.odb), which the fixes do not reach, and reruns global route, detailed route and the final stage, built by commit 9b520f8 on four threads.
Global route held M6 back between y 120.42 and 124.20 um along the trunk row and ended with no overflow::

   grt: M6 held back by 0.8 between 120.42 and 124.20 um, from x 64.10 to 438.32 um
   grt: clk at SS, 4 block clock pins at 134.5 to 135.9 ps
   grt: setup WNS 3.8 ps, TNS 0.0 ps at SS, hold WNS 14.1 ps at FF

Detailed routing went 10,226, 1,899, 1,163, 50, 1, 1 and 0 markers (route stage 89 minutes, 21.2 GB).
The trunk now runs on M6 and M7 from end to end, with under 1 um of M2 on any of its three nets, where T23's root net had 25.8 um::

   route: clk at SS, 4 block clock pins at 138.4 to 149.3 ps
   route: clk at SS, insertion 406.9 ps, skew 74.0 ps over 6340 sinks
   route: setup WNS 11.2 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF
   eco: 0 cells swapped to SLVT, 0 left for their hold slack; setup WNS 11.2 ps at SS, hold WNS 4.4 ps at FF

Setup was above the ECO's 10 ps margin, so the final stage swapped nothing.
The partition pins still spread by 10.9 ps after detailed routing, against 1.4 ps at global route.
We traced it afterwards on T24's routed database (7_route.odb and its SPEF, rising edge at SS, one report_checks to each partition clock pin)::

   u_part0/clk 147.4 ps   trunk to west arm 22.2, west arm 37.6, wire 7.5, clock_partition_0 27.6
   u_part1/clk 150.1 ps   trunk to west arm 22.2, west arm 37.6, wire 8.9, clock_partition_1 27.7
   u_part2/clk 159.0 ps   trunk to east arm 27.2, east arm 39.2, wire 10.3, clock_partition_2 28.4
   u_part3/clk 155.1 ps   trunk to east arm 27.2, east arm 39.2, wire 7.4, clock_partition_3 27.5

Of the 11.6 ps between u_part0 and u_part2 in this session, 5.0 ps lies in the root net's wire to the east arm, 1.6 ps in the east arm itself and 2.9 ps in the wire to clock_partition_2.
The root net runs on M6 at y 119.04 um, 1.4 um below the band that global route held back, for all 124 um of its east half; its west half runs 89 um there and 34 um inside the band at y 124.22 um.
The two halves have nearly the same resistance in the SPEF (1,868 and 1,836 ohm) and Elmore delays of 19.2 and 17.8 ps, so Elmore's sum gives 1.4 of the 5.0 ps that OpenSTA reports; we have not split the rest, which comes with a slower slew at the east arm's input (90.2 against 78.9 ps).
The east arm also drives a heavier tap of the top's own tree (a BUFx12f against a BUFx4 on the west arm, 1.8 fF more).
We did not change the flow for it: the hierarchy's skew keeps 29.6 ps of its 100 ps limit, and a change would need a new release run.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, routed)
     - T23
     - T24
   * - setup at SS
     - -3.4 ps
     - +11.2 ps
   * - hold at FF
     - -13.6 ps
     - +4.4 ps
   * - partition clock pins at SS
     - 140.9 to 171.4 ps
     - 138.4 to 149.3 ps
   * - skew across the hierarchy at SS
     - 93.5 ps
     - 74.0 ps
   * - M2 on the trunk's root net
     - 25.8 um
     - 0.8 um

The project's checks on P10 and T24 (flat timing, clock tree, floorplan, chains, SLVT share and channels) read::

   PASS func SS setup: worst slack 13.2 ps
   PASS func FF hold: worst slack 4.4 ps
   PASS shift FF hold: worst slack 5.3 ps
   PASS etm_top clk SS insertion: 406.9 ps at u_mcast_walker.gen_entry[1].copies[0]_reg/CLK (at most 595)
   PASS etm_top clk SS skew: 70.4 ps ... 30121 sinks (at most 100)
   PASS etm_top with 4 partitions: 5875 SLVT of 171488 cells, 3.4% (at most 32%)

Sign-off runs on P10 and T24 (the top's with ``--record``, beside one with ``--release``, six cores each, 38 minutes) ended::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS etm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS etm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T20
     - T24
   * - setup at SS
     - +10.1 ps
     - +11.3 ps (tx_ready[7] into u_part1)
   * - hold at FF
     - +1.2 ps
     - +4.4 ps (u_mcast_walker.request_body[53]_reg into head bank 2)
   * - static IR drop, VDD and VSS
     - 1.971% and 1.951%
     - 1.934% and 1.927%
   * - clock-pin slew at TT
     - 35.1 ps
     - 34.7 ps
   * - port registers from the mean, worst corner
     - 13.8 ps
     - 14.8 ps
   * - power
     - 166.9 mW
     - 167.2 mW
   * - tx_ port buffers (port_buffers)
     - open
     - passed

The levels check read the partition's plain run on P10, in the same build folder.
The project's checks all passed on P10 and T24: floorplan and chains at both levels, withdrawn macro, scan shift through all 21 chains, four-state simulation, link-array assertions, flat timing, clock tree, SLVT share and channels.

What was not run
~~~~~~~~~~~~~~~~

T24 is not a release run: it started from T23's tree database, in a build folder that held copies of P10 and T23.
The top's DRC ran on 174 of the die's 867 windows, the windows that sign-off draws.

Second release run: P11 and T25, commit dec626e
-----------------------------------------------

``make release`` on commit dec626e started at 13:38 in an empty build folder of a clean clone and ran without a stop.
Commit dec626e carries both of T23's fixes; the commits after it up to this record change only the sign-off recipe of ``make release`` (below) and documents.
Both levels were built to GDS on four threads by 16:32 (2 h 54 min): the partition's route stage took 54 minutes (14.1 GB), the top's 85 minutes (20.6 GB).

The partition, P11, gave P10's figures at every stage, and its netlists, databases through routing, final database and DEF are equal byte for byte to P10's::

   grt: setup WNS 2.8 ps, TNS 0.0 ps at SS, hold WNS 0.7 ps at FF
   route: setup WNS 9.3 ps, TNS 0.0 ps at SS, hold WNS 0.8 ps at FF
   eco: 4 cells swapped to SLVT, 0 left for their hold slack; setup WNS 16.5 ps at SS, hold WNS 0.8 ps at FF

The top, T25, gave T24's figures, its detailed routing went 10,226, 1,899, 1,163, 50, 1, 1 and 0 markers as T24's did, and its databases from synthesis to the final one, its DEF and its netlist are equal byte for byte to T24's::

   grt: clk at SS, 4 block clock pins at 134.5 to 135.9 ps
   grt: setup WNS 3.8 ps, TNS 0.0 ps at SS, hold WNS 14.1 ps at FF
   final: clk at SS, 4 block clock pins at 138.4 to 149.3 ps
   eco: 0 cells swapped to SLVT, 0 left for their hold slack; setup WNS 11.2 ps at SS, hold WNS 4.4 ps at FF

So T24, which was built from T23's tree database, is now repeated from an empty folder.

Sign-off
~~~~~~~~

The plain sign-off runs of the make (seven jobs each, the partition's in 12 minutes and the top's in 35) ended::

   SIGNOFF PASS etm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in them, since the clone stood in a folder with no copy of the locked limits beside it; it passed in the two ``--release`` runs below.
The ``--release --record`` runs that the make started beside them stopped at once, at both levels::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

signoff 1.6d no longer records in a release run: a release compares its figures with the committed runs/signoff.csv instead.
Commit e272f7e takes ``--record`` out of ``make release`` and adds ``make record`` for the record's own runs.
In the same clone and build folder, after the make's plain runs, we then ran the command that ``make release`` now runs at each level, ``signoff run signoff/LEVEL.toml -j 7 --release``, with the locked limits placed beside the clone so that the lock check compared them::

   SIGNOFF PASS etm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed in all four runs (17 items at the partition, 18 at the top): every figure of runs/signoff.csv, written by the record runs of P9 and T24, equals the release run's to the digits that the file holds, so the file stands as the release run's record and was not written again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - P11
     - T25
   * - setup at SS
     - +17.0 ps
     - +11.3 ps (tx_ready[7] into u_part1)
   * - hold at FF
     - +0.9 ps
     - +4.4 ps (into head bank 2)
   * - static IR drop, VDD and VSS
     - 0.586% and 0.626%
     - 1.934% and 1.927%
   * - clock-pin slew at TT
     - 35.2 ps
     - 34.7 ps
   * - port registers from the mean, worst corner
     - 9.9 ps
     - 14.8 ps
   * - power at TT
     - 32.4 mW
     - 167.2 mW
   * - DRC and LVS
     - clean
     - clean (174 of 867 windows)

The project's checks
~~~~~~~~~~~~~~~~~~~~

Every project check of ``make signoff`` passed on P11 and T25, in the make: floorplan and chains (17 items at the partition, 21 at the top), withdrawn macro (26 items), scan shift through the partition's 4 and the top's 21 chains, four-state simulation (281 cycles, no unknown control output), link-array assertions (12 runs), flat timing, clock tree, SLVT share and channels::

   PASS func SS setup: worst slack 13.2 ps
   PASS func FF hold: worst slack 4.4 ps
   PASS shift FF hold: worst slack 5.3 ps
   PASS etm_top clk SS insertion: 406.9 ps at u_mcast_walker.gen_entry[1].copies[0]_reg/CLK (at most 595)
   PASS etm_top clk SS skew: 70.4 ps ... 30121 sinks (at most 100)
   PASS etm_top with 4 partitions: 5875 SLVT of 171488 cells, 3.4% (at most 32%)
   PASS channel u_part1-u_part2 width: 9.936 um (at most 12)

Hand-off
~~~~~~~~

The make then wrote the hand-off (about 30 minutes, sign-off's parasitics check at both levels included): every view of both levels, the macro table with 22 SRAM instances, and build/handoff/MANIFEST, whose first line reads ``commit dec626e1391943212c082f657b7904577cb0ed2d`` with no local changes.
Each view equals the one that ``make handoff`` wrote from P10 and T24, byte for byte, except the two GDS files and the six SPEF files, which carry their date.
We read back the hand-off's SDC of each mode and level on the release run's layouts with the hand-off's SPEFs, in an OpenROAD session with all three corners, against the committed SDC::

   etm_top func        committed and hand-off: setup +11.23 ps at SS, hold +4.36 ps at FF
   etm_top shift       committed and hand-off: setup +599.18 ps at SS, hold +5.35 ps at FF
   etm_partition func  committed and hand-off: setup +16.54 ps at SS, hold +0.82 ps at FF
   etm_partition shift committed and hand-off: setup +1464.30 ps at SS, hold +3.96 ps at FF

The scan chain files agree with the scan shift simulation of the run in length and polarity on all 21 chains of the top and the 4 of the partition; with one chain's length shortened in a copy of the top's file, the comparison reported that chain.
The make itself ended with an error status, from the two ``--release --record`` runs that stopped.
The whole run, the two ``--release`` runs by hand included, ended at 18:00, 4 h 22 min after its start.

Tried as a new user would
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the README's commands as written: on clean clones, ``make model`` (after ``apt-get install rumur``, which the README now names; the four models passed in 91 s), ``bash .ci/run`` with an empty HOME (9 of 9 steps in about 15 minutes) and ``make release`` itself, above; in the working checkout, ``make bump-sources`` on T24's layout, which equals the release run's byte for byte (no change to the committed feed points).
``make handoff``, ``make signoff``, ``make record`` and the single-stage targets did not run on their own; ``make release`` runs the first two.

Release run of 1.1: P15 and T28, commit d2f33e9
-----------------------------------------------

``make release`` on commit d2f33e9 started at 09:56 in an empty build folder of a clean clone, with the locked limits beside the clone, and ran without a stop to 13:38 (3 h 42 min).
Commit d2f33e9 holds the flow of ae9edd1 and the record of P14 and T27 in runs/signoff.csv.
The partition's route stage took 45 minutes (14.3 GB).
The partition, P15, and the top, T28, are equal byte for byte to P14 and T27 in every stage database we compared (synthesis and scan netlists, databases from scan to global route, routed and final databases, final netlist and DEF of the partition; synthesis netlist and the scan, placement, tree, global-route, routed and final databases of the top), and their layout pictures are byte for byte those of runs/images/etm_partition_final_p14.png and etm_top_final_t27.png.

The make's four sign-off runs ended::

   SIGNOFF PASS etm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS etm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--release`` runs passed the lock check (2 of 2) and the record check (17 of 17 at the partition, 18 of 18 at the top), and their figures are those of runs/signoff.csv::

   figures: ... power_mw=32.418 period_ns=1.111 setup_slack_ns=0.011719 hold_slack_ns=0.007299 ...
   figures: ... power_mw=167.49 period_ns=1.111 setup_slack_ns=0.01922 hold_slack_ns=0.009785 ...

Every project check of the make passed: floorplan and chains (17 items at the partition, 21 at the top), withdrawn macro (26 items), scan shift through the partition's and the top's chains, four-state simulation (281 cycles, no unknown control output), link-array assertions (12 runs), flat timing, clock tree, SLVT share (3.4% with the four partitions), channels and the spare check at both levels.
The hand-off holds every view of both levels, the spare tables etm_partition.spares.csv and etm_top.spares.csv among them, and the macro table with 22 SRAM instances; its MANIFEST's first line reads ``commit d2f33e909c783d80eddc364350dffe97fcff4493`` with no local changes.
The make's log holds no error and no check reported FAIL; the make's exit status was not captured.

Release run of 1.2: P16, T29 and F5, commit 669c421
----------------------------------------------------

``make release`` on commit 669c421 started at 01:52 in an empty build folder of a clean clone, with the locked limits beside the clone and an empty HOME, and ran without a stop to 06:09 (4 h 16 min 48 s by ``time``, exit status 0, 21.7 GB at most).
Commit 669c421 holds 1.1's frozen RTL, flow and settings, the fix of eco/mcast_floor/ (its stage as of commit beaf978), the recipe of flow/signoff_runs.sh and the record of runs/signoff.csv written by ``make record`` on F4's build folder.
The partition's layout took 58 minutes (route stage 47 minutes, 14.7 GB), the top's 1 h 48 min (route stage 86 minutes, 21.7 GB), on four threads.

The partition P16 and 1.1's top T29 passed the check against eco/mcast_floor/start.sha256 (final database, DEF and netlist of both levels), so they equal the rebuild of 1.1 that the fix was made on byte for byte, and their pictures equal runs/images/etm_partition_final_p14.png and etm_top_final_t27.png byte for byte.
The fix stage F5 then took 27 minutes and went as F4's did::

   corners: round 1: 13 markers in the region, 9 on changed nets
   corners: round 2: 6 markers in the region, 2 on changed nets
   corners:   Corner Spacing M3 _06835_ net11465 at 270.342 132.089
   corners:   Corner Spacing M3 _06835_ net16453 at 273.042 132.089
   corners: round 3: 4 markers in the region, 0 on changed nets
   rounds: no corner marker on a changed net after round 3

F5's picture of the fix's region equals F4's (runs/images/etm_top_mcast_floor_fix.png) byte for byte, and its picture of the whole top equals T27's, since the fix draws no cell.
F4's database is gone with its machine, so F5's final database was not compared with it; its checksum is 66b62669...df7d (sha256 of build/etm_top_mcast_floor/final.odb).

The make's six sign-off runs ended::

   etm_partition: SIGNOFF PASS etm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   etm_partition-release: SIGNOFF PASS etm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   etm_top: SIGNOFF PASS etm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   etm_top-release: SIGNOFF PASS etm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   etm_top_mcast_floor: SIGNOFF PASS etm_top_mcast_floor: 31 passed; not applicable: antenna, rebuilt, faults
   etm_top_mcast_floor-release: SIGNOFF PASS etm_top_mcast_floor: 31 passed; not applicable: antenna, rebuilt, faults

The partition's pair took 14 minutes beside the top's flow, 1.1's top's pair 29 minutes beside the fix stage and 1.1's checks, and the fix's pair 29 minutes beside the fix's checks and hand-off.
Every run passed the lock check and the record check (17 items at the partition, 18 at each top), so the figures are those of runs/signoff.csv::

   figures: ... power_mw=32.418 period_ns=1.111 setup_slack_ns=0.011719 hold_slack_ns=0.007299 ...
   figures: ... synth_cells=27568 ... wire_length_um=3.8757e+05 power_mw=167.49 ... setup_slack_ns=0.01922 hold_slack_ns=0.009785 ...
   figures: ... synth_cells=27533 ... wire_length_um=3.8821e+05 power_mw=167.49 ... setup_slack_ns=0.017348 hold_slack_ns=0.009744 ...

In the fix's ``--release`` run frozen found 0 changes in ports, base layers, placement, clock tree, pins, pin order and outline; the goals counted 0 cells added, removed, moved or resized and 30 nets rerouted (goal 30); routing found 0 violations, 0 shorts and 0 opens in 40,776 signal nets; DRC counted 0 violations on 174 windows, with 83,079 markers of the rules that stock blocks break (83,014 on T29); equivalence with the patched RTL's synthesis and with the patched RTL passed; the bench passed 16 of 16 runs on the patched design, coverage and mutants passed; IR drop is 1.938% on VDD and 1.930% on VSS.

Every project check of the make passed.
On 1.1 (P16 and T29): floorplan and chains (17 items at the partition, 21 at the top), withdrawn macro (26 items), scan shift through the partition's 4 and the top's 21 chains, four-state simulation (281 cycles, no unknown control output), link-array assertions (12 runs), flat timing (func setup +17.2 ps at SS, hold +8.7 ps at FF in both modes), clock tree (83.0 ps of skew across the hierarchy at SS), SLVT share (3.4% with the four partitions), channels (9.9 um, no cells) and the spare check at both levels.
On the fix (F5 with P16): the reach check (80 pins in func, worst setup +133.1 ps at SS and hold +31.7 ps at FF; 81 pins over both modes with hold at least +5 ps), the spare check with the fix's list of used spares (7 of 7: 11 used spares dont-touch with exactly their 31 listed pins), flat timing with +5 ps of hold asked at FF (func setup +12.1 ps at SS, hold +8.7 ps at FF in both modes), clock tree (437.9 ps of insertion and 83.2 ps of skew across the hierarchy at SS), scan shift through all 21 chains, four-state simulation of the patched RTL (281 cycles), withdrawn macro, floorplan (21 items), channels and SLVT share.

The hand-off in build/handoff holds every view of both levels, the top's from the fixed database F5 and the partition's from P16, with the macro table; its MANIFEST's first line reads ``commit 669c421524f0b85cc711a090b9420e152342b69b``.
Its top spare table, etm_top.spares.csv, lists 369 spares and marks the 11 used ones with their nets.
The read-back of the hand-off's SDC and the comparison of its scan chain files with the scan shift simulation were not part of this make; both became project checks later and passed on 1.2's layouts (runs/handoff_checks.rst).

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures come from this run: the partition's from P16, the top's from the fixed top F5 with the partitions of P16.
Bench figures come from the bench that F5's sign-off repeats on the patched RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - From
   * - Sign-off
     - SIGNOFF PASS, plain and with ``--release``
     - met: partition 29, 1.1's top 30 and the fixed top 31 passed, lock and record compared
     - P16, T29 and F5 sign-off
   * - The fix in metal alone
     - no cell added, removed, moved or resized; only the fix's nets rerouted
     - 0 cells changed, 30 nets rerouted (goal 30), ports, base layers, placement, clock tree, pins and outline equal to 1.1's
     - F5 sign-off, frozen and goals
   * - Routing and DRC of the fix
     - no violation
     - 0 violations, shorts and opens in 40,776 signal nets; DRC 0 violations on 174 windows (83,079 markers of the rules that stock blocks break, 83,014 on T29)
     - F5 sign-off
   * - Setup at SS
     - no negative slack
     - partition +11.7 ps, top +17.3 ps (1.1: +19.2 ps)
     - P16 and F5 sign-off
   * - Hold at FF, both modes
     - no negative slack, and our own reserve of +5 ps
     - partition +7.3 ps, top +9.7 ps (1.1: +9.8 ps)
     - P16 and F5 sign-off
   * - Flat timing across the hierarchy
     - no negative slack at SS and FF, both modes, +5 ps of hold asked at FF
     - func setup +12.1 ps at SS, hold +8.7 ps at FF in both modes
     - F5 with P16, scripts/flat_timing.sh --hold-ps 5
   * - Reach of the fix
     - +5 ps of hold at FF on every load of a changed net
     - 81 pins over both modes pass; in func hold at least +31.7 ps at FF and setup at least +133.1 ps at SS
     - F5, make fix-reach
   * - Unicast fabric input to scheduler-eligible
     - at most 8 cycles
     - 5
     - F5 sign-off, bench ``+test=latency``
   * - Grant to transmit output
     - at most 7 cycles
     - 4
     - F5 sign-off, bench ``+test=latency``
   * - Dequeue rate under sustained load
     - 1.0 per cycle per partition
     - 1.000
     - F5 sign-off, bench ``+test=workload``
   * - Clock insertion
     - 350 ps in a partition, 595 ps from the pin
     - 255.2 ps in the partition, 437.9 ps across the hierarchy, at SS
     - P16 and F5, scripts/flat_timing.sh --clock-tree
   * - Clock skew
     - 80 ps per partition, 100 ps across
     - 46.6 ps in the partition, 83.2 ps across the hierarchy, at SS
     - P16 and F5, scripts/flat_timing.sh --clock-tree
   * - Outline
     - partition at most 11,700 um2, top at most 86,000 um2
     - 11,622 um2 and 84,068 um2
     - P16 and F5 sign-off
   * - Channels between partitions
     - at most 12 um, no cells
     - 9.9 um, no cells
     - F5, scripts/check_channels.py
   * - Scan chains
     - at most about 1,600 flops
     - 1,493 flops (partition) and 1,589 (top), shift simulation through all 21 chains of the fixed top
     - P16 and F5, scripts/check_floorplan.py and scripts/scan_shift_sim.py
   * - SLVT share
     - at most 32% of cells
     - 3.4% with the four partitions
     - P16 and F5, scripts/check_slvt_share.py
   * - Static IR drop
     - 1.0% partition, 2.0% top
     - partition 0.602% (VDD) and 0.665% (VSS), top 1.938% and 1.930%
     - P16 and F5 sign-off
   * - Power
     - none
     - 32.4 mW a partition, 167.5 mW the block
     - P16 and F5 sign-off
   * - Spare cells
     - used spares connected as listed, every other spare tied and dont-touch, a group within 25 um (partition) and 40 um (north band)
     - top: 11 of 369 used with exactly their 31 listed pins, worst 31.5 um in the north band and 55.2 um in the south strip (at most 60); partition: 204 of 204 unused, worst 22.2 um
     - F5 and P16, scripts/check_spares.py
   * - Port registers around the mean arrival
     - within 45 ps
     - partition 26.9 ps, top 21.8 ps, at SS
     - P16 and F5 sign-off
   * - Partition utilization
     - 54% after routing
     - 54.6% with the spares (core 112.32 x 99.36 um)
     - P16, scripts/check_floorplan.py
   * - Partition size (estimate)
     - 24,000 cells
     - 31,758 cells at synthesis
     - P16 sign-off
   * - Top size (estimate)
     - 17,000 cells of its own
     - 27,533 cells at the patched RTL's synthesis (27,568 in 1.1)
     - F5 and T29 sign-off
   * - TX_SKID_DEPTH
     - 2 to 6, planned 4
     - 2
     - runs/skid_depth.rst
