# Crombec-ETM

Crombec-ETM is the egress traffic manager of one pipe of a VOQ line-card packet processor.
It takes one 64-bit descriptor per cycle from the switch fabric, replicates multicast descriptors through group chains, queues every descriptor in one of 128 queues and schedules them by strict priority and DWRR onto sixteen 100GbE transmit links.
It is built on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as one top level, etm_top, and four placements of one hardened partition, etm_partition, with 22 SRAMs.

The design is **signed off** as release 1.0, made by the release run of commit `dec626e` (partition run P11, top run T25): SIGNOFF PASS at etm_partition and at etm_top in both modes, plain and with `--release`, with every project check passed and every hand-off view written (runs/release.rst).

Release 1.1, the same design with spare cells for metal-only fixes, is **signed off**, made by the release run of commit `d2f33e9` (partition P15, top T28, equal byte for byte to the record builds P14 and T27): SIGNOFF PASS at both levels, plain and with `--release` inside the one `make release`, with the record compared, every project check passed and every hand-off view written, the spare tables included (section "Release 1.1", runs/release.rst).
Hold at FF is +7.3 ps in the partition and +9.8 ps in the top, and +7.9 ps in flat timing.
The table below gives release 1.0's figures; section "Release 1.1" gives 1.1's.

![Top level after routing, release run T25](runs/images/etm_top_final.png)

## Targets and results

The layout and sign-off figures come from the release run on commit `dec626e`: partition P11 and top T25, whose databases equal P10's and T24's byte for byte (runs/release.rst). runs/signoff.csv at commit `e272f7e` is the record that its sign-off runs compared against, written by the record runs of P9 and T24; every figure in it equals the release run's. From commit `d2f33e9` on, it holds release 1.1's record: the etm_partition rows from the record run of P14 (commit `ae9edd1`) and the etm_top rows from that of T27 (the same flow).
Bench figures come from `make test` on the frozen RTL (commit `c3d7def`), which every sign-off run repeats.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS | partition +17.0 ps setup, +0.9 ps hold; top +11.3 ps setup, +4.4 ps hold, in both modes at SS, TT and FF | P11 and T25 sign-off |
| Flat timing across the hierarchy | no negative slack at SS and FF, both modes | func: setup +13.2 ps at SS, hold +4.4 ps at FF; shift: hold +5.3 ps at FF | P11 and T25, scripts/flat_timing.sh |
| Unicast fabric input to scheduler-eligible | at most 8 cycles | 5 | bench, `+test=latency` |
| Grant to transmit output | at most 7 cycles | 4 | bench, `+test=latency` |
| Dequeue rate under sustained load | 1.0 per cycle per partition | 1.000 | bench, `+test=workload` |
| Partition size (estimate) | 24,000 cells | 31,758 cells at synthesis | P11 |
| Top size (estimate) | 17,000 cells of its own | 27,568 cells at synthesis | T25 |
| TX_SKID_DEPTH | 2 to 6, planned 4 | 2 | runs/skid_depth.rst |
| Partition utilization | 54% after routing | 53.8% routed (core 112.32 x 99.36 um) | P11, scripts/check_floorplan.py |
| Outline | partition at most 11,700 um2, top at most 86,000 um2 | 11,622 um2 and 84,068 um2 (502.2 x 167.4 um) | P11 and T25 sign-off |
| Channels between partitions | at most 12 um, no cells | 9.9 um, no cells | T25, scripts/check_channels.py |
| Scan chains | at most about 1,600 flops | 1,487 (partition) and 1,580 (top); the shift simulation passes through all 21 chains of the routed top, the partitions' own among them | P11 and T25, scripts/scan_shift_sim.py |
| SLVT share | at most 32% of cells | 3.6% (partition), 2.8% (top), 3.4% with the four partitions | P11 and T25, scripts/check_slvt_share.py |
| Clock insertion | 350 ps in a partition, 595 ps from the pin | 258.8 ps in the partition at SS; 406.9 ps across the hierarchy at SS, 264.3 ps at FF | P11 and T25, scripts/flat_timing.sh --clock-tree |
| Clock skew | 80 ps per partition, 100 ps across | 56.7 ps in the partition at SS; 70.4 ps across the hierarchy at SS, 48.2 ps at FF | P11 and T25, scripts/flat_timing.sh --clock-tree |
| Port registers around the mean arrival | within 45 ps | within 9.9 ps (partition) and 14.8 ps (top) at SS, TT and FF | P11 and T25 sign-off |
| Clock-pin slew at TT | at most 60 ps (sign-off, ASAP7) | 35.2 ps (partition), 34.7 ps (top) | P11 and T25 sign-off |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.586% VDD, 0.626% VSS; top 1.934% VDD, 1.927% VSS at partition supply pins (estimates: typical-only SRAM views) | P11 and T25 sign-off |
| Power | none | 167.2 mW for the block, 32.4 mW for each partition (estimate) | T25 and P11 sign-off |
| DRC, LVS, antennas | clean | partition clean; top DRC clean (deck on 174 of 867 windows, no marker outside the 18 rules that stock blocks break), LVS clean; the kit has no antenna rules | P11 and T25 sign-off |

## Closed and open

Closed:
- Specification, interface and review table (doc/), with three protocol models (`make model`): the pointer pipeline, the link protocol and the credit and multicast-space loops. They pass and their broken variants fail.
- RTL of both levels at full size, one module per file, frozen at `c3d7def`.
- Credit accounting (outstanding credits against fill_threshold), separate unicast and multicast shares with the walker's space check, head initialisation after core reset with empty-group and walk-limit counters, and head_write_mark for the group-change procedure (review rows R16 to R19).
- Self-checking testbench with reference model, twelve runs with seven directed steps. Coverage (100% of lines at both levels, 100% and 99.7% of branches) and mutants pass at both levels, and CI runs them. The bench checks tx_data while tx_valid is low, which catches a bank read enable stuck at 1.
- Constraints by mode for both levels, with partition budgets derived from the top's boundary.
- Sign-off: SIGNOFF PASS at etm_partition and etm_top in both modes, plain and with `--release`, in the release run (P11 and T25). The partition meets setup by 17.0 ps and hold by 0.9 ps with a static drop of 0.586% and 0.626% against its 1.0% share; the top meets setup by 11.3 ps and hold by 4.4 ps with 1.934% and 1.927% against its 2.0%. The bank clock buffers, the banks' own M5 straps, repair at global route with margin, the routed ECO, the tx_ port strip and the trunk's M6 band closed the items that the first full pass missed.
- Repeatable builds: two builds of one commit from empty folders gave the same databases through routing (runs/repeatability.rst), and in the release run P11 and T25 gave P10's and T24's netlists, databases and DEF byte for byte, from synthesis to the final database.
- The top's strip of tx_ port buffers (review row R21), each port with a BUFx4 (tx_ready a BUFx2) of the top's own, on a grid of its own.
- The partition's timing views measure input arcs again with the derates, without a driving cell on the clock and with one corner per session, and the top's views carry its clock tree arcs measured again (review row R20, runs/handoff.rst).
- The hand-off: `make release` wrote every view of both levels in build/handoff, with the macro table and a manifest that names the commit; its written SDC read back gives the committed SDC's slack, and its scan chain files agree with the scan shift simulation (runs/release.rst, doc/integration.rst).
- Withdrawn-macro check (fakeregfile_128x64) on every netlist and database, the four-state simulation and the link-array assertions, all in CI.

Open:
- The release bars ran by hand after the make rather than inside it (above). A `make release` of commit `e272f7e` or later runs them in the one command; it has not been run.
- In 1.0 the margins are thin: hold +4.4 ps at FF in the top (into head bank 2), +0.9 ps in the partition, and flat hold +4.4 ps. The top's IR drop keeps 0.07 points of its 2.0% share, and 0.06 in T26 and T27.
- After detailed routing the four partition clock pins spread by 10.9 ps at SS (1.4 ps at global route). It is traced in part to the trunk's routed wires (runs/release.rst, T24) and not changed: the hierarchy's skew of 70.4 ps keeps 29.6 ps of the 100 ps limit.
- The top's DRC ran on 174 of its 867 windows, as sign-off draws them.
- Mutant survivors at the partition's draw: the admission term of the link-array write enable and the link array's reset enable. Both change only link rows that no pop uses, so no port shows them. The verification plan in the specification gives the reasoning, and scripts/link_array_check.sh asserts it in every partition under the bench's twelve runs (runs/partition_mutants.rst). One branch of the steering unit (enq_valid high with enq_ready low outside reset) is not reached, since enq_ready falls and rises with the unit's reset and test_mode is static.
- Both levels are over their cell estimates, the top by 62% since the per-port credit and space accounting (review rows R16 and R17).
- Timing, power and IR figures that include the SRAMs rest on the kit's typical-only SRAM views and are estimates.

## Release 1.1

Release 1.1 is release 1.0 with spare cells designed into both levels, so that a functional fix found after tape-out can be made in metal and vias alone.
The RTL, the ports, pins, outline and modes, and every target stay as in 1.0.
The specification gives the design ("Crombec-ETM specification", section "Spare cells") and doc/design_review.rst its review (rows R23 to R28).

What changed in the flow:
- Each spare group holds 15 LVT gates and ties (two INVx1, two BUFx2, two NAND2x1, two NOR2x1, AND2x2, OR2x2, XOR2x1, AOI22x1, OAI22x1, TIELOx1, TIEHIx1) and two SDFHx1, 17 cells of 2.04 um2. The plans are flow/LEVEL/spares.json.
- The scan stage creates the spare flops on scan_en and their clock, so that the chains and the tree take them; after global placement the flow creates the gates and ties, ties every input to the group's TIELO, and places the whole group firm at its grid site (flow/spares.tcl). Gates and ties are dont-touch from then on, and the flops after the last hold repair at global route.
- The partition's floorplan leaves the spares out of the sizing area, so its core stays at 112.32 x 99.36 um.
- Hold is repaired with 15 ps in hand in the partition (20 ps in the top, as before), and each scan chain starts on the earliest at FF of its first 16 leaves, since a chain's first flop has only about 20 ps between setup and hold on its scan input in func mode (runs/spares.rst).
- scripts/check_spares.py holds a database to its plan (placement, ties, dont-touch, clock, chains, and the distance from every logic cell to a group). `make signoff` runs it on both final databases and CI on the placed partition, and tests/cases/spares/break_spares.py shows it failing on a broken copy (doc/checks.rst).
- The hand-off writes each level's spare-cell table, LEVEL.spares.csv, from the final database (scripts/spare_table.py), and doc/integration.rst says how a metal-only fix uses it.

| Spares | Groups | Cells | Share of the level's cells | Farthest logic cell from a group |
|---|---|---|---|---|
| etm_partition | 12 on a 4 x 3 grid | 204 (24 flops) | 0.6% of 34,000 | 22.2 um (at most 25) |
| etm_top, north band | 18 on a 9 x 2 grid | 306 (36 flops) | | 31.5 um (at most 40) |
| etm_top, south strip | 4, one under each partition, no flops | 60 | | 55.2 um (at most 60) |
| etm_top, tod_clk | 1 flop pair with its TIELO, by the time-of-day counter | 3 (2 flops) | 0.9% of the top's 39,000 in all | |

Targets against release 1.1. The figures are the record runs of P14 (commit `ae9edd1`) and T27 (the top on P14's views, the same flow) and the project's checks on them (runs/spares.rst); the release run of commit `d2f33e9` rebuilt both levels from an empty folder with databases, DEF and netlists equal byte for byte to P14's and T27's, and its sign-off runs gave the same figures (runs/release.rst).

| Target | Specification | 1.0 (P11, T25) | 1.1 so far | From |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, plain and with `--release` | met | met: SIGNOFF PASS at both levels, plain and with `--release` (29 and 30 passed, lock and record compared), inside the one `make release` | release run of `d2f33e9` |
| Setup at SS | no negative slack | +17.0 ps, +11.3 ps | partition +11.7 ps (scan_in[1] into its chain's first flop); top +19.2 ps (the walker's entry_first into its walk gate) | P14 and T27 record runs |
| Hold at FF, both modes | at least +5 ps for a metal-only fix | +0.9 ps, +4.4 ps | partition +7.3 ps (scan_in[0] into its chain's first flop); top +9.8 ps (scan_in[16] into the first flop of chain 16) | P14 and T27 record runs |
| Flat timing | no negative slack, hold at least +5 ps | func setup +13.2 ps, hold +4.4 ps; shift hold +5.3 ps | func setup +17.2 ps at SS, hold +7.9 ps at SS and +8.7 ps at FF; shift hold +8.7 ps at FF | P14 and T27, scripts/flat_timing.sh |
| Clock insertion and skew | 350 ps and 80 ps in a partition, 595 ps and 100 ps across | 258.8 and 56.7 ps; 406.9 and 70.4 ps | 255.2 and 46.6 ps in the partition; 437.7 and 83.0 ps across the hierarchy, at SS | P14 and T27, scripts/flat_timing.sh --clock-tree |
| Port registers | within 45 ps of the mean | 9.9 ps and 14.8 ps | partition 26.9 ps at SS (the first flop of chain 0, now on an early leaf); top 21.8 ps at SS | P14 and T27 record runs |
| Partition utilization | 54% after routing | 53.8% | 54.6% with the spares | P14, scripts/check_floorplan.py |
| Outline | partition at most 11,700 um2, top at most 86,000 um2 | 11,622 and 84,068 um2 | unchanged | P14 and T27 record runs |
| Static IR drop | 1.0% partition, 2.0% top | 0.586/0.626%, 1.934/1.927% | partition 0.602% VDD, 0.665% VSS; top 1.938% VDD, 1.930% VSS (estimates) | P14 and T27 record runs |
| Power | none | 32.4 mW a partition, 167.2 mW | partition 32.4 mW; top 167.5 mW (estimates) | P14 and T27 record runs |
| Scan chains | at most about 1,600 flops | 1,487 and 1,580 | 1,493 and 1,589; the shift simulation passes through all 21 chains | P14 and T27, scripts/scan_shift_sim.py |
| SLVT share | at most 32% of cells | 3.6%, 2.8%, 3.4% with the partitions | 3.5%, 2.8%, 3.4% with the partitions | P14 and T27, scripts/check_slvt_share.py |
| Channels | at most 12 um, no cells | 9.9 um, no cells | 9.9 um, no cells | T27, scripts/check_channels.py |
| Spare cells | every planned spare in place, every logic cell near a group | none | partition and top pass scripts/check_spares.py | P14 and T27 |

The release run of 1.1, `make release` on commit `d2f33e9` in a clean clone with an empty build folder, ran from 09:56 to 13:38 (3 h 42 min) on one machine, the partition's route stage 45 minutes; 1.0's took 4 h 15 min on one machine, and on another the partition's detailed routing alone took 2 h 7 min.

Open in 1.1:
- The clock skew across the hierarchy rose from 70.4 ps (1.0) and 71.5 ps (T26) to 83.0 ps at SS on T27, to the top's walker registers; it is inside the 100 ps limit. The latest sink, u_mcast_walker.gen_entry[1].body[14]_reg at 437.7 ps, stands behind its entry's clock gate with three buffer levels after the gate (95 ps from the gate's output at SS), where the walk gate's branch has two; why the tree builder made that branch deeper than on T26 is not traced.

## Release 1.0

Release 1.0 is the release run on commit `dec626e` (runs/release.rst).
It can be built again from commit `e272f7e`, which holds `dec626e`'s design, flow and record and the corrected release recipe: `git checkout e272f7e` in a clean clone, then `make release`.
Its exit criteria:

| Exit criterion | State |
|---|---|
| Sign-off at partition and top in both modes | met: SIGNOFF PASS at etm_partition and etm_top in the make's plain runs (28 and 29 passed) and with `--release` (29 and 30 passed), the `--release` runs started by hand in the same build folder after the make |
| The testbench measures both latencies and the dequeue rate under sustained load | met: 5 and 4 cycles and 1.000 per cycle, at both levels and on the final netlists |
| No withdrawn macro in any netlist or layout | met: scripts/check_withdrawn_macro.py finds fakeregfile_128x64 in no netlist, DEF, database or GDS of the release run |
| Every hand-off view from the one run | met: build/handoff of the release run, whose MANIFEST names commit `dec626e` with no local changes |

## Running

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and rumur (for `make model` only: `apt-get install rumur`), with the ASAP7 platform in `$FLOW_HOME/platforms/asap7` (FLOW_HOME defaults to /opt/orfs/flow).

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make model` | the Murphi models, outside CI |
| `make part-place`, `make top-grt` and so on | the flow of a level up to a stage; stages are synth, scan, floorplan, pdn, place, cts, grt, route and final, and part-abstract and top-abstract write a level's LEF and Liberty views |
| `make handoff` | the hand-off views of both levels in build/handoff/ (GDS, netlists, DEF, SPEF, SDC by mode, LEF and Liberty, scan chains, spare cells), the macro table and a manifest, building whatever is out of date first; part-handoff and top-handoff write one level |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each, then the project's own checks and the hand-off; outside CI, it took 4 h 15 min in 1.0's release run on one machine, where another machine needed 2 h 7 min for the partition's detailed routing alone |
| `make release` | `make signoff` with a `signoff run --release` at each level beside the plain run, in build/signoff/LEVEL-release; the release bars compare the figures with the committed runs/signoff.csv |
| `make record` | after a change that moves the figures: a `signoff run --record` at each level in a run of its own, which writes runs/signoff.csv for the next commit |
| `make bump-sources` | writes the feed points under the top's bumps, from its layout, into signoff/etm_top.sources.toml; `make signoff` stops if the committed points no longer match |
| `bash .ci/run` | what CI runs: `make test`, the partition flow through placement, `signoff run --early` at both levels, and the floorplan, spare-cell, withdrawn-macro, four-state and link-array checks |

build/ is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioural models of the kit's SRAM macros |
| tb/ | testbench and reference model |
| model/ | Murphi models |
| constraints/ | SDC by level and mode, partition budgets |
| flow/ | Yosys and OpenROAD scripts by stage, settings by level |
| scripts/ | the project's own checks and the macro table |
| signoff/ | sign-off configurations and locked limits |
| doc/ | specification, interface, review, constraints and integration notes |
| runs/ | run table, run records and pictures |
| tests/cases/ | inputs written for the project's own checks |
