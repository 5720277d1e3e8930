# Crombec-ETM

Crombec-ETM is the egress traffic manager of one pipe of a VOQ line-card packet processor.
It takes one 64-bit descriptor per cycle from the switch fabric, replicates multicast descriptors through group chains, queues every descriptor in one of 128 queues and schedules them by strict priority and DWRR onto sixteen 100GbE transmit links.
It is built on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as one top level, etm_top, and four placements of one hardened partition, etm_partition, with 22 SRAMs.

![Top level after routing, T27, drawn byte for byte again by 1.2's release run](runs/images/etm_top_final_t27.png)

The signed-off release is 1.2, made by the release run of commit `669c421`.
Main holds two design changes over 1.2, the multicast flow-control limit and the SRAM clock gates, and its build of commit `c8ef7f2` is signed off at both levels with every project check of that commit; no release run has been made of it (see "Main after 1.2" below).
The configuration address decode bench came later, changes no design file, and passes on main's RTL.

## Release 1.2

The figures come from the release run of commit `669c421` (P16, T29 and F5): the partition's from P16, the top's from the fixed top F5 with the partitions of P16.
Timing, power and IR figures that include the SRAMs rest on the kit's typical-only SRAM views and are estimates.

| Target | Specification | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS, plain and with `--release` | met at the partition (29 checks), 1.1's top (30) and the fixed top (31) |
| Setup at SS | no negative slack | partition +11.7 ps, top +17.3 ps, flat +12.1 ps |
| Hold at FF, both modes | no negative slack, and our own reserve of +5 ps | partition +7.3 ps, top +9.7 ps, flat +8.7 ps |
| Latency, fabric input to scheduler-eligible | at most 8 cycles | 5 |
| Latency, grant to transmit output | at most 7 cycles | 4 |
| Dequeue rate under sustained load | 1.0 per cycle per partition | 1.000 |
| Clock insertion | 350 ps in a partition, 595 ps from the pin | 255.2 ps and 437.9 ps at SS |
| Clock skew | 80 ps per partition, 100 ps across | 46.6 ps and 83.2 ps at SS |
| Outline | partition at most 11,700 um2, top at most 86,000 um2 | 11,622 um2 and 84,068 um2 |
| Static IR drop | 1.0% partition, 2.0% top | 0.665% and 1.938% |
| SLVT share | at most 32% of cells | 3.4% |
| Power on the bench's workload | none in 1.2 | 32.4 mW a partition, 167.5 mW the block |

The full table, with the metal-only fix, spares, scan and channels, is in runs/release.rst, section "Targets of release 1.2".

In 1.2 an xoff_queue_threshold above 60 can let a stopped port's multicast hold the fabric link, so software keeps it at 60 or below ("Crombec-ETM integration notes", section "Multicast flow-control limit").

## Main after 1.2

- Multicast flow control: xoff_queue_threshold values from 61 to 127 act as 60 and read back as written, so the replication queue takes every descriptor that the fabric sends before it sees mfc_xoff ("Crombec-ETM interface", section "Credit generation"). The locked bench's step xoff_margin fails on 1.2's RTL and passes on main, and scripts/xoff_margin_proof.sh proves the limit for every fabric that keeps to mfc_xoff (runs/xoff_margin.rst).
- Configuration address decode: a second bench of etm_top, run decode, meets every target's window of the configuration map under all values of address bits 15:9. It catches decoders that leave address bit 15 out of the chain table's or the group head table's compare, which pass all twelve runs of the testbench; scripts/config_decode_check.sh runs it on the RTL and on four such faults (runs/config_decode.rst). The RTL is unchanged.
- SRAM clock gates: each SRAM clock pin has its own clock gate, enabled from registers, so that a port that is neither read nor written gets no edge (runs/power_recovery.rst). The power work of release 1.3 beyond this is deferred, and the power goals of 21.6 mW (partition) and 111.6 mW (block) stay as `[[goal]]` entries in signoff/.

The figures below come from partition P18 and top T32, built from RTL in one build folder with the RTL and flow of commit `a52f467` and signed off with the configuration of `c8ef7f2`, which changes only the top's crossing entry and a comment.
P18 equals P17 in every sign-off figure, since the partition's sources did not change.

| Target | Specification | 1.2 | Main (P18, T32) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | met | partition PASS (29 checks, and 28 with `--record`); top PASS (30 checks, and 29 with `--record`) |
| Setup at SS | no negative slack | +11.7 ps and +17.3 ps | +18.2 ps and +11.3 ps, flat +10.4 ps |
| Hold at FF | no negative slack, and our own reserve of +5 ps | +7.3 ps and +9.7 ps | +6.6 ps and +6.9 ps, flat +7.0 ps |
| Static IR drop | 1.0% partition, 2.0% top | 0.665% and 1.938% | 0.553% and 0.838% |
| Clock skew across the hierarchy | at most 100 ps | 83.2 ps | 53.8 ps at SS |
| Power on the bench's workload | goals of 21.6 mW and 111.6 mW | 32.4 mW and 167.5 mW | 13.9 mW and 76.8 mW |

## Releases

| Release | Commit | Runs | Build again with |
|---|---|---|---|
| 1.2 | `669c421` | release run P16, T29 and F5 | `git checkout 669c421 && make release` |
| 1.1 | `d2f33e9` | release run P15 and T28 | `git checkout d2f33e9 && make release` |
| 1.0 | `dec626e` | release run P11 and T25 | `git checkout e272f7e && make release` |

The lock now holds 1.2's testbench, with the floor's changes to the bench and the reference model.
A rebuild of 1.0 to 1.2 from its commit therefore fails sign-off's lock check on tb/etm_bench.sv and tb/etm_ref_model.sv, and the rest of its checks run as before.
The record of each release run is in runs/release.rst, and every run is in the table of runs/README.rst.

## Running

Tools: the machine's `signoff` command, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and rumur (for `make model` only, `apt-get install rumur`), with the ASAP7 platform in `$FLOW_HOME/platforms/asap7` (FLOW_HOME defaults to /opt/orfs/flow).

The project needs `signoff` for its sign-off, configured in signoff/ for each level.
A level is signed off only when its run ends SIGNOFF PASS.
A miss that is not closed stands in signoff/pending with its figure.

| Command | What it does |
|---|---|
| `make test` | the test command that CI calls, `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `bash .ci/run` | everything CI runs: `make test`, the partition flow through placement, the top's synthesis, `signoff run --early` at both levels, and the floorplan, spare-cell, withdrawn-macro, four-state and link-array checks, the multicast flow-control proof, the configuration address decode bench with its faults and the SRAM clock edge count |
| `make part-place`, `make top-grt` and so on | the flow of a level up to a stage (synth, scan, floorplan, pdn, place, cts, grt, route, final), part-abstract and top-abstract for a level's views |
| `make part-macro_clock` | arrival of each SRAM clock pin and slack on its macro's inputs and its gate's enable, at SS and FF (MACRO_CLOCK_SOURCE=6_grt for global route) |
| `make signoff` | rebuilds both levels and runs `signoff run` on each as soon as its layout is built (flow/signoff_runs.sh), then the project's checks (`make checks`) and the hand-off |
| `make release` | `make signoff` with a `signoff run --release` beside each plain run, which compares the figures with runs/signoff.csv |
| `make record` | a `signoff run --record` for each level, which writes runs/signoff.csv |
| `make handoff` | the views of both levels in build/handoff/, with the macro table, spare tables and a manifest that names the commit |
| `make bump-sources` | writes the feed points under the top's bumps into signoff/etm_top.sources.toml |
| `make model` | the Murphi models, outside CI |

build/ is a scratch folder and is never committed.

## Closed and open

Closed:
- Specification, interface and review (doc/), with the protocol models (`make model`).
- Release 1.2, signed off by the release run of `669c421`, and releases 1.1 and 1.0 before it.
- The lock's testbench with the step xoff_margin: lock, design, bench, coverage and mutants pass at both levels.
- The multicast flow-control limit, with its proof, and main's layouts P18 and T32 signed off with every project check.
- The configuration address decode bench: it passes on the RTL, catches the four decode faults of tests/cases/config_decode, and sign-off's lock, design, bench, coverage and mutant checks pass at the top with it as an extra bench (runs/config_decode.rst).
- The power breakdown of 1.2 (runs/power_breakdown_r12.rst) and the SRAM clock gates.
- The hand-off's SDC read-back and scan chain comparison as project checks of `make release` (runs/handoff_checks.rst).

Open:
- No release carries the multicast flow-control limit yet: main's build is signed off, but its release run, one `make release` of one commit from an empty folder, has not been made.
- The power work of release 1.3 beyond the SRAM clock gates is deferred.
- Synthesis keeps one of the two equal time-of-day registers gray[15] and counter[15], counter[15] on main's netlist, and the crossing entry names that one. An RTL change elsewhere can make it keep the other, and the entry then needs changing again (runs/xoff_margin.rst).
- The testbench's twelve runs took 43 s and 45 s together in two runs of sign-off's bench check of the top on this machine, against the specification's 40 s; the check passes with a note (runs/config_decode.rst).
- Sign-off counts the decode bench in coverage and mutants but not at a release, so a release's mutant figures rest on the testbench alone.
- The gates bring three mutant survivors in the store that the locked bench cannot catch (runs/power_recovery.rst), within the mutant bars.
- The clock skew across the hierarchy is 83.2 ps in 1.2 (limit 100 ps), set by walker entry 1's clock gate (runs/top_skew_t27.rst).
- The top's static drop keeps 0.06 points of its 2.0% share in 1.2.
- Sign-off's DRC of the top runs on the windows that it draws, 174 of the die's 867.
- Both levels are over their cell estimates, the top by 62%.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioural models of the kit's SRAM macros |
| tb/ | testbench and reference model (locked) |
| model/ | Murphi models |
| constraints/ | SDC by level and mode, partition budgets |
| flow/ | Yosys and OpenROAD scripts by stage, settings by level |
| scripts/ | the project's own checks and tables |
| signoff/ | sign-off configurations and locked limits |
| doc/ | specification, interface, review, constraints, checks and integration notes |
| runs/ | run table, run records and pictures |
| tests/config_decode/ | the address decode bench, a second bench of etm_top |
| tests/cases/ | inputs written for the project's own checks |
| eco/ | release 1.2's metal-only fix, which runs at commit `669c421` and not on main |
| .ci/ | the script that CI runs |
