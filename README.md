# Crombec-ETM

Crombec-ETM is the egress traffic manager of one pipe of a VOQ line-card packet processor.
It takes one 64-bit descriptor per cycle from the switch fabric, replicates multicast descriptors through group chains, queues every descriptor in one of 128 queues and schedules them by strict priority and DWRR onto sixteen 100GbE transmit links.
It is built on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as one top level, etm_top, and four placements of one hardened partition, etm_partition, with 22 SRAMs.

The current release is 1.2, and it is **signed off**.
It was made by the release run of commit `669c421` (4 h 17 min): partition P16 and top T29 rebuild release 1.1, their final databases, DEF and netlists equal byte for byte to the checksums that the fix starts from, and F5 is the metal-only fix on T29.
In that run the partition, 1.1's top and the fixed top ended SIGNOFF PASS, plain and with `--release`, with the lock and the record compared, every project check passed and every hand-off view was written (runs/release.rst).

![Top level after routing, record run T27; the fixed top F5 of the release run draws this picture byte for byte, since the fix adds no cell](runs/images/etm_top_final_t27.png)

![The fix's region on F5, changed nets highlighted](runs/images/etm_top_mcast_floor_fix.png)

## Release 1.2

Release 1.2 is a metal-only fix on 1.1's routed top that floors multicast_threshold at 3, so that one wrong write can no longer stop multicast ("Crombec-ETM interface", section "Multicast replication").
A write whose bits 8:0 are below 3 (0, 1, 2, 512, 513, 514 and so on) stores 3, reads return the stored value, and the reset value stays 22.
A multicast_share below 3 now gives drops where 1.1 gave a stop, since the no-drop rule still needs the threshold at most the share.
The partition is 1.1's, untouched.

The RTL, reference-model and bench changes are one patch, eco/mcast_floor/floor.patch, which `make fix-src` applies to a copy of 1.1's sources under build/, so that make still rebuilds 1.1 byte for byte.
`make fix` rebuilds 1.1, checks its layouts against eco/mcast_floor/start.sha256 (the checksums of a rebuild of 1.1 whose pictures and figures equal P14's and T27's, runs/mcast_floor.rst), and runs the fix stage on 1.1's final top with sign-off's parasitics: 11 spare cells of the north band's groups g03 to g06 rewired (five NOR2 and NAND2 gates for the floor, two OR2 and an AND2 into bits 1 and 0, two BUFx2 for the far row of each bit), 30 nets routed again with every other net held, no cell added, moved, resized or removed.
The changed nets are routed in rounds: after each, the router's own check on the spliced database finds corner-spacing markers between a changed net and a held one, which become blockages of the next round, since the router keeps only the plain spacing against held wiring.
The fix's sign-off configuration is signoff/etm_top_mcast_floor.toml, with 1.1's locked limits and a frozen table against 1.1's final top.
The design of the fix is in "Crombec-ETM specification", section "Reach of a metal-only fix", its review in "Crombec-ETM design review", section "Metal-only fix for release 1.2", and its builds in runs/mcast_floor.rst.

The figures below come from the release run of commit `669c421` (P16, T29 and F5): the partition's from P16, the top's from the fixed top F5 with the partitions of P16.
Bench figures come from the bench that F5's sign-off repeats on the patched RTL.
Timing, power and IR figures that include the SRAMs rest on the kit's typical-only SRAM views and are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, plain and with `--release` | met: partition 29, 1.1's top 30 and the fixed top 31 passed, lock and record compared | P16, T29 and F5 sign-off |
| The fix in metal alone | no cell added, removed, moved or resized; only the fix's nets rerouted | 0 cells changed, 30 nets rerouted (goal 30), ports, base layers, placement, clock tree, pins and outline equal to 1.1's | F5 sign-off, frozen and goals |
| Routing and DRC of the fix | no violation | 0 violations, shorts and opens in 40,776 signal nets; DRC 0 violations on 174 windows (83,079 markers of the rules that stock blocks break, 83,014 on T29) | F5 sign-off |
| Setup at SS | no negative slack | partition +11.7 ps, top +17.3 ps (1.1: +19.2 ps) | P16 and F5 sign-off |
| Hold at FF, both modes | no negative slack, and our own reserve of +5 ps | partition +7.3 ps, top +9.7 ps (1.1: +9.8 ps) | P16 and F5 sign-off |
| Flat timing across the hierarchy | no negative slack at SS and FF, both modes, +5 ps of hold asked at FF | func setup +12.1 ps at SS, hold +8.7 ps at FF in both modes | F5 with P16, scripts/flat_timing.sh --hold-ps 5 |
| Reach of the fix | +5 ps of hold at FF on every load of a changed net | 81 pins over both modes pass; in func hold at least +31.7 ps at FF and setup at least +133.1 ps at SS | F5, make fix-reach |
| Unicast fabric input to scheduler-eligible | at most 8 cycles | 5 | F5 sign-off, bench `+test=latency` |
| Grant to transmit output | at most 7 cycles | 4 | F5 sign-off, bench `+test=latency` |
| Dequeue rate under sustained load | 1.0 per cycle per partition | 1.000 | F5 sign-off, bench `+test=workload` |
| Clock insertion | 350 ps in a partition, 595 ps from the pin | 255.2 ps in the partition, 437.9 ps across the hierarchy, at SS | P16 and F5, scripts/flat_timing.sh --clock-tree |
| Clock skew | 80 ps per partition, 100 ps across | 46.6 ps in the partition, 83.2 ps across the hierarchy, at SS | P16 and F5, scripts/flat_timing.sh --clock-tree |
| Outline | partition at most 11,700 um2, top at most 86,000 um2 | 11,622 um2 and 84,068 um2 | P16 and F5 sign-off |
| Channels between partitions | at most 12 um, no cells | 9.9 um, no cells | F5, scripts/check_channels.py |
| Scan chains | at most about 1,600 flops | 1,493 flops (partition) and 1,589 (top), shift simulation through all 21 chains of the fixed top | P16 and F5, scripts/check_floorplan.py and scripts/scan_shift_sim.py |
| SLVT share | at most 32% of cells | 3.4% with the four partitions | P16 and F5, scripts/check_slvt_share.py |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.602% (VDD) and 0.665% (VSS), top 1.938% and 1.930% | P16 and F5 sign-off |
| Power | none | 32.4 mW a partition, 167.5 mW the block | P16 and F5 sign-off |
| Spare cells | used spares connected as listed, every other spare tied and dont-touch, a group within 25 um (partition) and 40 um (north band) | top: 11 of 369 used with exactly their 31 listed pins, worst 31.5 um in the north band and 55.2 um in the south strip (at most 60); partition: 204 of 204 unused, worst 22.2 um | F5 and P16, scripts/check_spares.py |
| Port registers around the mean arrival | within 45 ps | partition 26.9 ps, top 21.8 ps, at SS | P16 and F5 sign-off |
| Partition utilization | 54% after routing | 54.6% with the spares (core 112.32 x 99.36 um) | P16, scripts/check_floorplan.py |
| Partition size (estimate) | 24,000 cells | 31,758 cells at synthesis | P16 sign-off |
| Top size (estimate) | 17,000 cells of its own | 27,533 cells at the patched RTL's synthesis (27,568 in 1.1) | F5 and T29 sign-off |
| TX_SKID_DEPTH | 2 to 6, planned 4 | 2 | runs/skid_depth.rst |

## Releases

| Release | Commit | Runs | Build again with |
|---|---|---|---|
| 1.2 | `669c421` | release run P16, T29 and F5; P16 and T29 equal 1.1's rebuild (start.sha256), F5 equals the record run F4 in its figures | `git checkout 669c421 && make release` |
| 1.1 | `d2f33e9` | release run P15 and T28, equal to the record runs P14 and T27 | `git checkout d2f33e9 && make release` |
| 1.0 | `dec626e` | release run P11 and T25, equal to P10 and T24 | `git checkout e272f7e && make release` |

Commit `e272f7e` holds 1.0's design, flow and record with the corrected release recipe.
In 1.0 hold at FF was +0.9 ps in the partition and +4.4 ps in the top (P11 and T25 sign-off).
The record of each release run, with its figures, is in runs/release.rst, and every run is in the table of runs/README.rst.

## Running

Tools: the machine's `signoff` command, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and rumur (for `make model` only, `apt-get install rumur`), with the ASAP7 platform in `$FLOW_HOME/platforms/asap7` (FLOW_HOME defaults to /opt/orfs/flow).

The project needs `signoff` for its sign-off, configured in signoff/ for each level.
A level is signed off only when its run ends SIGNOFF PASS. SIGNOFF OPEN, PARTIAL and FAIL are not sign-off.
A miss that is not closed stands in signoff/pending with its figure, and that file is empty.

| Command | What it does |
|---|---|
| `make test` | the test command that CI calls, `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `bash .ci/run` | everything CI runs: `make test`, the partition flow through placement, the top's synthesis, `signoff run --early` at both levels, and the floorplan, spare-cell, withdrawn-macro, four-state and link-array checks |
| `make model` | the Murphi models, outside CI |
| `make part-place`, `make top-grt` and so on | the flow of a level up to a stage (synth, scan, floorplan, pdn, place, cts, grt, route, final), and part-abstract and top-abstract for a level's LEF and Liberty views |
| `make handoff` | 1.1's hand-off views of both levels in build/handoff/, with the macro table, the spare tables and a manifest that names the commit |
| `make signoff` | rebuilds both levels of 1.1 and the fix, runs `signoff run` on the partition, 1.1's top and the fixed top, each as soon as its layout is built (flow/signoff_runs.sh), the project's checks on 1.1 and on the fix (`make checks`, `make fix-checks`) and the fix's hand-off (top views from the fixed database, the partition's from 1.1) |
| `make release` | `make signoff` with a `signoff run --release` beside each plain run, whose release bars compare the figures with the committed runs/signoff.csv (1.2's release run took 4 h 17 min from an empty folder on one machine, 15 cores; with the layouts up to date, the six runs, the checks and the hand-off took 1 h 34 min). 1.1 is released from its own commit, d2f33e9 |
| `make record` | a `signoff run --record` for each of the three configurations in a run of its own, which writes runs/signoff.csv after a change that moves the figures |
| `make bump-sources` | writes the feed points under the top's bumps into signoff/etm_top.sources.toml, and `make signoff` stops if the committed points no longer match |
| `make fix-src` | writes the sources of release 1.2's fix under build/, a copy of 1.1's RTL and bench with the patch from eco/ applied |
| `make fix` | 1.1's layouts checked against eco/mcast_floor/start.sha256, the patched RTL's synthesis and the fixed top in build/etm_top_mcast_floor/ (final database, GDS, SPEF and pictures) |
| `make fix-reach` | setup at SS and hold at FF on every load of every net that the fix rewires, on 1.1 and on the fix, with sign-off's parasitics, and +5 ps of hold asked at FF |
| `make fix-handoff` | the 1.2 hand-off in build/handoff/ |

build/ is a scratch folder and is never committed.

## Closed and open

Closed:
- Specification, interface and review table (doc/), with the protocol models of the pointer pipeline, the link protocol and the credit and multicast-space loops (`make model`). They pass and their broken variants fail.
- RTL of both levels at full size, one module per file, frozen at `c3d7def`.
- Self-checking testbench with reference model, twelve runs. Coverage and mutants pass at both levels, and CI runs them.
- Sign-off of release 1.2 inside the one `make release` of commit `669c421`: the partition, 1.1's top and the fixed top, each plain and with `--release`, with every project check passed and the hand-off written (P16, T29 and F5).
- Release 1.2's metal-only fix: 11 spares rewired and 30 nets rerouted on 1.1's top, no cell changed, with +5 ps of hold kept at FF on every load of a changed net (runs/mcast_floor.rst).
- Sign-off of release 1.1 at both levels in both modes, plain and with `--release`, inside the one `make release`, with every project check passed (P15 and T28).
- Spare cells in both levels with the +5 ps hold reserve at FF, held to their plan by scripts/check_spares.py.
- Repeatable builds: the release runs of 1.0 and 1.1 gave their record builds' databases byte for byte, and 1.2's release run gave 1.1's final databases, DEF and netlists byte for byte on a new machine (runs/release.rst, runs/repeatability.rst).
- The hand-off of every view of both levels from one run, with the macro table, the spare tables and a manifest that names the commit ("Crombec-ETM integration notes").

Open:
- The clock skew across the hierarchy is 83.0 ps at SS on T27 and 83.2 ps on the fixed top F5, against 70.4 ps in 1.0 (T25), inside the 100 ps limit. The latest sink stands behind walker entry 1's clock gate, whose 114 sinks spread over 107.6 um, so the tree builder gives every sink of that gate a third buffer level (runs/top_skew_t27.rst). CTS_SCAN_HEAD_LEAVES takes no part; what moved it by 11.5 ps from T26 is not shown, since T26's database is gone.
- The top's static drop keeps 0.06 points of its 2.0% share (T27 record and F5).
- Sign-off's DRC of the top runs on the windows that it draws, 174 of the die's 867 (T25, and F5 in 1.2's release run).
- Two mutant survivors at the partition change only link rows that no pop uses. scripts/link_array_check.sh asserts this under every bench run (runs/partition_mutants.rst).
- Both levels are over their cell estimates, the top by 62%, since the per-port credit and space accounting.
- F5's final database was not compared with F4's, which is gone with its machine; their figures agree to the record's digits and their pictures byte for byte.
- The read-back of the hand-off's SDC and the comparison of its scan chain files with the scan shift simulation were run on 1.0's hand-off only.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioural models of the kit's SRAM macros |
| tb/ | testbench and reference model |
| model/ | Murphi models |
| constraints/ | SDC by level and mode, partition budgets |
| flow/ | Yosys and OpenROAD scripts by stage, settings by level |
| scripts/ | the project's own checks, the macro table and the spare table |
| eco/ | release 1.2's metal-only fix: its patch, design description and scripts |
| signoff/ | sign-off configurations and locked limits |
| doc/ | specification, interface, review, constraints, checks and integration notes |
| runs/ | run table, run records and pictures |
| tests/cases/ | inputs written for the project's own checks |
| .ci/ | the script that CI runs |
