Metal-only fix for release 1.2: multicast threshold floor
=========================================================

Release 1.2 floors multicast_threshold at 3 with spare gates on 1.1's routed top, in metal and vias alone ("Crombec-ETM interface", section "Multicast replication").
The fix stage (eco/mcast_floor/) starts from 1.1's final top as make rebuilds it, with the checksums in eco/mcast_floor/start.sha256.
Those checksums come from the rebuild of commit fc2f162, whose partition and top pictures equal runs/images/etm_partition_final_p14.png and etm_top_final_t27.png byte for byte and whose sign-off of the partition gave P14's figures (setup +11.7 ps, hold +7.3 ps).
The first build of the fix, F1, ran the stage scripts of commit 81d8456.

Logic and spares
----------------

The floor is request_data[8:2] == 0, taken once from the inverters after the request_data registers, and ORed into bits 1 and 0 of the 32 D pins, with bit 0 through an AND with the logic_rst_n leaf so that it stays 0 in reset.
Each gate takes the free spare of its kind nearest its target, the detect gates the middle of request_data[8:2]'s registers and the bit gates the middle of the 32 registers.
The 16 registers of a bit stand in two rows about 130 um apart, and one OR2x2 drove them at 345 ps of slew against Liberty's 320 ps in a trial on 1.1's global-route database, so each bit gate drives the nearer half and a spare BUFx2 by the far half drives that.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Distance to target (um)
     - Output
   * - NOR request_data[3:2]
     - spare_g05_NOR2x1_0
     - 20.5
     - floor_nor23
   * - NOR request_data[5:4]
     - spare_g05_NOR2x1_1
     - 22.2
     - floor_nor45
   * - NOR request_data[7:6]
     - spare_g04_NOR2x1_0
     - 39.9
     - floor_nor67
   * - NAND of the first two
     - spare_g05_NAND2x1_0
     - 20.6
     - floor_low_n
   * - NAND with request_data[8] inverted
     - spare_g05_NAND2x1_1
     - 21.6
     - floor_high_n
   * - NOR, the floor
     - spare_g04_NOR2x1_1
     - 40.0
     - floor_detect
   * - OR into bit 1
     - spare_g04_OR2x2_0
     - 25.6
     - floor_d1
   * - AND with logic_rst_n
     - spare_g04_AND2x2_0
     - 23.8
     - floor_run
   * - OR into bit 0
     - spare_g05_OR2x2_0
     - 41.7
     - floor_d0
   * - buffer for bit 0, ports 0 to 7
     - spare_g03_BUFx2_1
     - 8.5
     - floor_d0_far
   * - buffer for bit 1, ports 8 to 15
     - spare_g06_BUFx2_1
     - 19.1
     - floor_d1_far

The fix changes 30 nets: the 11 new ones, 15 that gain or lose pins (request_data[7:2] at the net of each tree nearest its gate, request_data[8]'s QN net, the logic_rst_n leaf, and the six nets of the two old D trees), and the tie nets of groups g03 to g06.

Reach before the edit
---------------------

eco/mcast_floor/reach.tcl reads setup at SS and hold at FF on all 81 loads of those 15 nets, on 1.1 and on the fix, each with sign-off's parasitics, and eco/mcast_floor/reach_table.py asks +5 ps of hold at FF on the fix::

   func: 80 pins, worst setup +133.1 ps at SS (place8731/A), worst hold +31.7 ps at FF (hold12448/A)
     wire9850/A (func): it drives no load after the fix
   reach: PASS (81 pins, both modes, hold at least +5.0 ps at FF)

On 1.1 the same pins read +136.8 ps of setup and +25.7 ps of hold at worst.
The 32 D pins go from +304.1 to +149.9 ps of setup and from +109.3 to +122.1 ps of hold.
Shift mode times none of these pins on either side, because each is behind a D input.
The buffer pair on the old bit 1 tree for ports 8 to 15 (wire9850, place7945) drives nothing after the fix, since all its loads moved.
The first version of the check failed on every pin, because its parse of the report read no slack, which is how the check was seen to fail.

Routing the changed nets
------------------------

The changed nets are routed in a scratch session read from the edited DEF, where the other 40,731 nets stand as fixed special wiring, and their wires are copied into the edited database, which route.py compares wire by wire against 1.1 for every other net.
The router went 132, 6, 3 and 0 violations and laid 1,491 um of wire and 1,253 vias in 83 s.
Sign-off's frozen check then counts 0 cells added, removed, moved or resized and 30 nets rerouted, and passes ports, base layers, placement, clock tree, pins, pin order and outline.

Sign-off of F1
--------------

``signoff run signoff/etm_top_mcast_floor.toml --record`` ended SIGNOFF FAIL with 28 checks passed.
Equivalence with the patched RTL's synthesis, the rtl check, gate simulation, the bench (16 runs), coverage, mutants, frozen, slack, electrical, IR and the goals passed.
Routing and DRC failed on the same 9 places::

   fail rules/Corner_Spacing/M3: 8 ... _06835_ and _08694_ at 252.855 133.620 um, _06835_ and _21320_ at 279.027 132.090 um ...
   fail rules/Corner_Spacing/M2: 1 ... scan_en_tree_396_net and spare_g03_low at 195.541 120.591 um
   fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm'

Every marker lies between a changed net and a held one.
The router keeps the LEF's spacing (0.018 um) against the special wiring but not the corner spacing of M2 and M3 (0.020 um), which it does keep between ordinary nets (1.1's top has none).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (T27 record)
     - F1
   * - setup at SS
     - +19.2 ps
     - +17.3 ps
   * - hold at FF
     - +9.8 ps
     - +9.7 ps
   * - IR drop, VDD
     - 1.938%
     - 1.938%
   * - power
     - 167.5 mW
     - 167.5 mW
   * - flat timing, func setup at SS
     - +17.2 ps
     - +12.1 ps
   * - flat timing, hold at FF, both modes
     - +8.7 ps
     - +8.7 ps
   * - clock skew across the hierarchy at SS
     - 83.0 ps
     - 83.2 ps

The setup figures moved through coupling, since no held wire changed.
The walker's worst path lost 1.9 ps, all of it in its launch clock, and the flat path from scan_in[14] lost 5.1 ps in one buffer (place9115) whose output net runs beside the new wires.

The project's checks on F1 passed: the spare check with the fix's list of used spares (7 of 7), flat timing with +5 ps asked at FF, the clock tree, scan shift through all 21 chains, four-state simulation of the patched RTL, the withdrawn macro, the floorplan, the channels and the SLVT share (2.8% of the top, 3.4% with the partitions).

Spacing-rule attempts (F2, F3)
------------------------------

A non-default rule on the changed nets in the scratch session, at twice the spacing on every layer (F2), left 145 violations after eight iterations, and at 0.022 um on M2 and M3 only (F3) it stopped at 58.
Both were stopped.
The rule also holds the nets away from the neighbouring cells' own pins, which lie at the layer's spacing by the cells' design, so the router cannot clear those markers.

Corner rounds (F4)
------------------

The router's own check, drt::check_drc, finds the corner-spacing markers once every net is an ordinary routed net again, as in the spliced database.
On F1's final database, with guides cleared and a 5 um gcell grid, a check over the changed nets' region (2 um around their wires) took 34 s and gave 13 markers: F1's 9, which all name a changed net, and four on one held net (_10221_, a Metal Spacing and three Lef58EolKeepOut markers at 284.004 140.459 um) that sign-off's routing check did not report on 1.1's top or on F1.

So the fix stage now routes in rounds (eco/mcast_floor/rounds.sh).
After each scratch route and splice, eco/mcast_floor/corners.py runs that check on the spliced database, and every marker that names a changed net becomes a routing blockage on its layer in the next round's scratch session: the marker's box grown by 0.005 um on each side.
The blockages live only in the scratch session, so nothing of them reaches the database.
A marker of another kind on a changed net, a report line that it cannot read, or markers left after four rounds stop the stage.
The step only steers the router, and sign-off judges the result.
Read on F1, it found the 9 markers of F1's sign-off, at the same places; that is how it was seen to fail.

F4 is the fix stage of commit beaf978 on the same rebuild of 1.1 (start.sha256 passed)::

   corners: round 1: 13 markers in the region, 9 on changed nets
   corners: round 2: 6 markers in the region, 2 on changed nets
   corners:   Corner Spacing M3 _06835_ net11465 at 270.342 132.089
   corners:   Corner Spacing M3 _06835_ net16453 at 273.042 132.089
   corners: round 3: 4 markers in the region, 0 on changed nets
   rounds: no corner marker on a changed net after round 3

In round 2, _06835_'s M3 wire had moved one track from two of the blocked places and met the same held nets again; round 3 blocked those as well.
Each round's router went 132, 6, 3 and 0 violations, and the last one laid 1,491 um of wire and 1,251 vias (detailed routing 3 min 36 s on eight threads).
A second build of the stage, beside 1.1's sign-off runs, took 1,575 s for the three rounds and gave the same final database byte for byte.
The four markers left in the region in round 3 are _10221_'s, on a held net.

Sign-off of F4
--------------

``signoff run signoff/etm_top_mcast_floor.toml --record`` on F4 ended::

   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS etm_top_mcast_floor: 30 passed; not applicable: antenna, rebuilt, faults, record

Routing found 0 violations and 0 opens in 40,776 signal nets, and DRC 0 violations on the deck's 174 windows.
Frozen and the goals count 0 cells added, removed, moved or resized and 30 nets rerouted.
The run wrote the fix's 16 rows of runs/signoff.csv.
``make record`` afterwards ran ``--record`` on all three configurations of the same build folder (partition 28, 1.1's top 29 and the fix 30 checks passed, each SIGNOFF PASS) and wrote runs/signoff.csv unchanged, so the rows of the partition and 1.1's top are still those of P14 and T27.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (T27 record)
     - F4 (record)
   * - setup at SS
     - +19.2 ps
     - +17.3 ps
   * - hold at FF
     - +9.8 ps
     - +9.7 ps
   * - IR drop, VDD and VSS
     - 1.938% and 1.930%
     - 1.938% and 1.930%
   * - power
     - 167.5 mW
     - 167.5 mW
   * - wire length
     - 387,573 um
     - 388,206 um
   * - flat timing, func setup at SS
     - +17.2 ps
     - +12.1 ps
   * - flat timing, hold at FF, both modes
     - +8.7 ps
     - +8.7 ps
   * - clock skew across the hierarchy at SS
     - 83.0 ps
     - 83.2 ps

Slack, IR and power equal F1's at the precision shown.
The project's checks passed on F4 (make fix-checks): reach (80 pins in func, worst setup +133.1 ps at SS and hold +31.7 ps at FF, with +5 ps asked), the spare check with the used list (7 of 7), flat timing with +5 ps asked at FF, the clock tree (83.2 ps of skew), scan shift through all 21 chains, four-state simulation of the patched RTL, the withdrawn macro, the floorplan, the channels and the SLVT share.

The fixed top is signed off: F4's record run ended SIGNOFF PASS.

``make release`` then ran on the same build folder, with the layouts up to date, as a trial of its recipe (flow/signoff_runs.sh) and not as the release run, and ended with status 0 in 1 h 34 min::

   etm_partition: SIGNOFF PASS etm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   etm_partition-release: SIGNOFF PASS etm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   etm_top: SIGNOFF PASS etm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   etm_top-release: SIGNOFF PASS etm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   etm_top_mcast_floor: SIGNOFF PASS etm_top_mcast_floor: 31 passed; not applicable: antenna, rebuilt, faults
   etm_top_mcast_floor-release: SIGNOFF PASS etm_top_mcast_floor: 31 passed; not applicable: antenna, rebuilt, faults

The partition's pair took 15 minutes, 1.1's top's pair 45 minutes beside the fix stage (built again, equal byte for byte) and 1.1's checks, and the fix's pair 34 minutes beside the fix's checks and its hand-off.
Every project check passed, and the hand-off's top views came from the fixed database, with the used spares marked in etm_top.spares.csv.
An earlier try of ``make fix-handoff`` had started the fix stage again with the partition's settings (route layers M2-M6), because the fix's make passed its BUILD_DIR down to the partition's make; it was stopped before it wrote a database, and the partition's make now names its own folder and sources.
Release 1.2's release run, ``make release`` of commit 669c421 from an empty build folder of a clean clone, then built the fix again as F5 and ended with all six runs SIGNOFF PASS (runs/release.rst).
