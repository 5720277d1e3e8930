Crombec-ETM project checks
==========================

The signoff command checks timing, power, layout and the testbench at each level.
The scripts below cover what it does not measure: scan shift through every chain, a four-state simulation after reset, the link-array assertions, the proof that multicast never waits for the replication queue, the configuration address decode bench against decode faults, timing across the hierarchy, the SLVT share, the clock tree against the specification's insertion and skew limits, the channels between the partitions, the spare cells against their plan, the hand-off's SDCs and scan chain lists against the committed constraints and the simulated chains, and the SRAM clock edges and power split that the power targets rest on.
They take their inputs as arguments, so that the same commands run on placed databases while the flow is built up and on the final netlists, SPEF and databases.

Every script exits 0 when its target holds and 1 when it is missed.
A script that cannot run (missing tool, file or report section, a line it cannot parse, a time-out) prints ``FAIL the check can't run`` and exits 2, so it never passes by accident.
The clock tree check exits 3 when the database has no tree.
Work files go to build/checks.

.. list-table::
   :header-rows: 1

   * - Script
     - Holds
     - Input
     - Run time
   * - scripts/scan_shift_sim.py
     - every chain shifts at 4 ns with its traced length and polarity
     - database or netlist of a level
     - 1 min (partition), 7 min (top)
   * - scripts/four_state_sim.sh
     - no unknown control output after reset
     - RTL folder
     - 15 s
   * - scripts/link_array_check.sh
     - link rows used only after their slot's successor is written, and written only while unused
     - RTL folder
     - 1 min
   * - scripts/xoff_margin_proof.sh with scripts/xoff_margin/
     - a fabric that keeps to mfc_xoff never leaves a multicast descriptor waiting for the replication queue, by k-induction, and the queue can fill
     - RTL folder
     - 1 min
   * - scripts/config_decode_check.sh with tests/config_decode/
     - the address decode bench passes on the RTL and fails on each decode fault of tests/cases/config_decode
     - RTL folder, folder of faults
     - 2 min
   * - scripts/flat_timing.sh with scripts/flat_timing.tcl
     - setup and hold slack at SS and FF in func and shift, across the hierarchy
     - databases or netlists with SPEF of both levels
     - 2.5 min
   * - scripts/check_slvt_share.py
     - SLVT at most 32% of cells
     - databases or netlists
     - seconds
   * - scripts/flat_timing.sh --clock-tree with scripts/check_clock_tree.tcl
     - insertion, skew and port registers around the mean arrival
     - databases or netlists with SPEF of both levels, after the tree
     - 5 min
   * - scripts/check_channels.py
     - partitions in a row on the south edge, channels at most 12 um and empty
     - placed database of etm_top
     - seconds
   * - scripts/check_spares.py
     - every planned spare at its site, tied, dont-touch and, for flops, on its clock and chain, and every logic cell near a group
     - placed or routed database of a level
     - seconds
   * - scripts/check_handoff_sdc.sh with scripts/check_handoff_sdc.tcl
     - each hand-off SDC (LEVEL.MODE.CORNER.sdc) times as the committed SDC of its mode at its corner, each in a session with that corner alone.
       Worst setup and hold slack, TNS, failing endpoints, the worst slack of each clock and the slack of each port must agree within 0.01 ps.
       Any figure further apart fails the check and is listed, and so does an SDC in the hand-off that belongs to no mode and corner of the level.
       The kit's clock gates are read without the condition that drops their rising edge while scan_en is held at 1, as sign-off reads them.
     - final database, hand-off SPEF and SDC of each level
     - 8 min
   * - scripts/sram_clock_count.sh with scripts/sram_clock_count.sv
     - the workload run passes, and every SRAM clock pin's rising edges are counted; prints the SRAMs' power that the counts predict
     - RTL folder
     - 40 s
   * - scripts/power_breakdown.py
     - sign-off's power of a level split by macro, cell class and RTL unit, adding up to its total within 0.005 mW
     - a sign-off run folder and the final database that it read
     - 5 s (partition), 25 s (top)
   * - scripts/check_scan_chains.py
     - each chain of the hand-off's list (LEVEL.scan_chains) has the scan ports, length and inversions that the scan shift simulation traces in the level's final database, and shifts there.
       A chain missing on either side, a field that differs or a chain that does not shift fails the check.
     - final database and hand-off chain list of each level
     - 0.5 min (partition), 5 min (top)

Scan shift simulation
---------------------

The script writes the level's netlist from its database (OpenROAD ``write_verilog``), traces every chain from scan_in[n] to scan_out[n] through buffers, inverters and, at the top, the partition's own chains, and then shifts a pseudo-random pattern through all chains at once in Icarus Verilog.
Clocks run at 4 ns with scan_en and test_mode at 1.
The pattern is longer than the longest chain by 192 bits and one bit in eight is set, which keeps the gate-level run short while every flop still carries both values and both edges.

Every SDFH flop drives its successor from QN, so a chain inverts once for each flop and for each inverter on its path.
The script predicts the polarity from the traced netlist and requires that the chain's output equals the pattern, in that polarity, delayed by exactly the traced number of flops, with no unknown bit after the chain has filled.
Each chain's length is printed.

The cells are simulated from the kit's Verilog models, which exist for RVT only.
A run-time copy under build/checks takes each flavour's suffix (_L, _SL) and keeps each cell's function without its timing section.
Flop outputs get 50 ps of delay, because the zero-delay clock buffers would otherwise let a flop see its predecessor's new value at the same edge.
The SRAMs use the models in models/.
The netlist must be legal Verilog for Icarus, so an instance and a net that share a name in one module stop the run.

.. code-block:: sh

   python3 scripts/scan_shift_sim.py build/etm_partition/4_place.odb
   python3 scripts/scan_shift_sim.py build/etm_top/4_place.odb --partition build/etm_partition/4_place.odb

tests/cases/scan_shift/stuck_flop.v has two chains of three flops.
Chain 0 passes an inverter and shifts correctly.
In chain 1 the middle flop's scan enable is tied low, so it loads its D input in shift.

.. code-block:: text

   $ python3 scripts/scan_shift_sim.py tests/cases/scan_shift/stuck_flop.v
   scan_case: 2 chains traced in the netlist, longest 3 flops
   FAIL chain 1: 3 flops, 0 inverters, expected inverted, pattern not seen (0 unknown bits after 3 cycles)
   PASS chain 0: 3 flops, 1 inverter, expected true, pattern out after 3 cycles
   scan shift: FAIL

Four-state simulation
---------------------

The RTL etm_top runs in Icarus Verilog (``-g2012 -gsupported-assertions``) with a short stimulus of its own, tests/cases/four_state/four_state_bench.sv.
Both clocks run from time 0 with rst_n and tod_rst_n low for 16 clk cycles.
Then 96 unicast descriptors go to all 16 ports with tx_ready sometimes low, followed by a core reset alone in mid-traffic and a time-of-day reset alone.

From the clk cycle after edge 2, counted from the first edge that samples rst_n low, fab_ready, crd_valid, mfc_xoff, tx_valid and scan_out must never be X or Z.
This is when the interface note puts the port registers in reset.
The run also counts the descriptors transferred on tx and fails when none arrive, because the check would then have exercised nothing.
An assertion message in the log also fails the check.

The kit's clock gate ICGx1_ASAP7_75t_L gets a model written at run time from its Liberty statetable: the enable latch is open while CLK is low, and GCLK is CLK and the latch.

.. code-block:: sh

   scripts/four_state_sim.sh
   scripts/four_state_sim.sh --rtl DIR

The bad input is a copy of the RTL in which the fabric receiver's skid count loses its reset (tests/cases/four_state/no_skid_reset.sed).
fab_ready then stays unknown after reset.

.. code-block:: text

   $ mkdir -p build/checks/four_state_bad && cp -r rtl build/checks/four_state_bad/
   $ sed -i -f tests/cases/four_state/no_skid_reset.sed build/checks/four_state_bad/rtl/etm_fabric_rx.sv
   $ scripts/four_state_sim.sh --rtl build/checks/four_state_bad/rtl --work build/checks/four_state_bad/run
   unknown at 22220 ps: fab_ready x crd_valid 0 mfc_xoff 0 tx_valid 0000000000000000 scan_out 000000000000000000000
   four-state: 281 cycles checked, 259 with an unknown control output, 0 transfers on tx
   four-state: FAIL

Link-array assertions
---------------------

The two mutants of the link array that sign-off leaves (see "Verification" in the specification) change only rows that no pop uses, and no port shows them.
tests/cases/link_array/link_array_checks.sv states why as two assertions, link_read_live and link_write_dead, and binds them into etm_part_queue_table, so that each partition has its own copy.
The script builds the top with the testbench of design.json and the assertions in Verilator (``--assert``), with the clock gate model of scripts/icg_model.sv.
It then runs the testbench's twelve runs, six at a time.
Each run must end with BENCH PASS and no failed assertion.
Each checker prints how many link reads a pop used and in how many cycles the write guard held without an admission, and the script fails when either sum is zero.
The sign-off bench may not reach inside the design, so the assertions run here and not there.

.. code-block:: sh

   scripts/link_array_check.sh
   scripts/link_array_check.sh --rtl DIR --work DIR

There are two bad inputs, each a copy of the RTL with one edit to the queue table.
In tests/cases/link_array/list_term_lost.sed the link is written only when an admission meets a pop, so a queue of three reads a row that was never written.
In tests/cases/link_array/head_linked.sed admission writes the link of the queue's head instead of its tail, which rewrites a live row.

.. code-block:: text

   $ mkdir -p build/checks/link_array_bad && cp -r rtl build/checks/link_array_bad/
   $ sed -i -f tests/cases/link_array/list_term_lost.sed build/checks/link_array_bad/rtl/etm_part_queue_table.sv
   $ scripts/link_array_check.sh --rtl build/checks/link_array_bad/rtl --work build/checks/link_array_bad/run
   FAIL +test=workload: Assertion failed in etm_tb.dut.u_part0.u_queue_table.u_link_array_checks.link_read_live
   ...
   FAIL +test=counterexamples: Assertion failed in etm_tb.dut.u_part0.u_queue_table.u_link_array_checks.link_read_live
   link array: 12 runs, 12 link reads that a pop uses, 4825 cycles with the write guard but no admission
   link array: FAIL

With head_linked.sed every run fails on link_write_dead instead.

Multicast flow control
----------------------

xoff_queue_threshold acts as 60 at most, so that the replication queue's 64 entries take what the fabric still sends before it sees mfc_xoff ("Crombec-ETM interface", section "Credit generation").
The bench's step xoff_margin shows this for one traffic pattern, and scripts/xoff_margin/xoff_margin.sv proves it for all.
The harness holds the design's own reset synchronizer, fabric receiver, replication queue and credit generator, and a fabric that may present any word at any time except a new multicast descriptor in the cycle after an edge at which it sampled mfc_xoff high, and that holds a presented word until it is taken.
The threshold registers, the partitions' free counts, config_idle, unicast_room and every other input are free in every cycle, and walks end at any rate up to the level.
rst_n is low for the first three cycles and free after them.
SymbiYosys proves by k-induction that a multicast descriptor at the receiver's head never finds the queue full while the logic is out of reset.
Two assertions make the induction close, and both are proven with it: the receiver holds at most two words, and the level plus the multicast words in the receiver and the one the fabric holds is at most 64.
A cover of the full queue must be reached as well, so that the proof does not pass for want of traffic.
The walker, the configuration unit and the partitions stay outside the proof, and scan mode is not covered.
The credit generator is read without its own assertions, as synthesis reads it.

.. code-block:: sh

   scripts/xoff_margin_proof.sh
   scripts/xoff_margin_proof.sh --rtl DIR --work DIR

The bad input, tests/cases/xoff_margin/queue_limit_61.sed, raises the limit to 61.
In the counterexample the fabric sends one multicast descriptor a cycle from reset while no walk ends, and a fifth descriptor after the level reaches 61 finds the queue full.

.. code-block:: text

   $ mkdir -p build/checks/xoff_margin_bad && cp -r rtl build/checks/xoff_margin_bad/
   $ sed -i -f tests/cases/xoff_margin/queue_limit_61.sed build/checks/xoff_margin_bad/rtl/etm_credit_gen.sv
   $ scripts/xoff_margin_proof.sh --rtl build/checks/xoff_margin_bad/rtl --work build/checks/xoff_margin_bad/run
   FAIL failed assertion xoff_margin.committed_within_queue in cycle 72 (step 143)
   FAIL failed assertion xoff_margin.multicast_never_waits in cycle 72 (step 143)
   proof: FAIL, counterexample in build/checks/xoff_margin_bad/run/run_prove/engine_0/trace.vcd
   full queue: reached in cycle 72 (step 143)
   xoff margin: FAIL

The RTL before the limit, which compares the level with the register as written, fails the same way at a written 64.

Configuration address decode
----------------------------

tests/config_decode/etm_decode_tb.sv is a second bench of etm_top.
It uses the testbench's stimulus and reference model and has one run, +test=decode.
It takes eight offsets within a 512-address block, 0x000, 0x001, 0x0FE, 0x0FF, 0x100, 0x101, 0x1FE and 0x1FF, under each of the 128 values of address bits 15:9, 1,024 addresses in all.
It writes random data to every address in ascending order and reads every address, then writes again in descending order and reads again, and ends with the testbench's drain and its final register reads.
The reference model holds the whole map of "Crombec-ETM interface", section "Configuration access": an address that no target holds reads as 0, and a write to it changes no register and no table entry.
A decoder that takes such an address for a target therefore shows in a read of the address itself or in a read of the target's own address after the stray write, whichever of the two writes came last in a pass.
The offsets hold both halves of the first and last entries of each block, and both sides of address bit 8, which splits the top registers from the addresses above them.

The testbench's config run writes and reads 34 addresses that no target holds, and none of them lies in 0x8800 to 0x8FFF or in 0x9000 to 0x91FF.
A decoder that leaves address bit 15 out of the group head table's compare or out of the chain table's compare therefore takes those addresses for the table unseen.
scripts/link_array_check.sh, which runs the testbench's twelve runs in Verilator, passes on a copy of the RTL with either fault, and every run ends BENCH PASS:

.. code-block:: text

   $ mkdir -p build/checks/decode_faults/chain_bit15 && cp -r rtl build/checks/decode_faults/chain_bit15/
   $ sed -i -f tests/cases/config_decode/chain_bit15.sed build/checks/decode_faults/chain_bit15/rtl/etm_config.sv
   $ scripts/link_array_check.sh --rtl build/checks/decode_faults/chain_bit15/rtl --work build/checks/decode_faults/chain_bit15/run
   link array: 12 runs, 11414 link reads that a pop uses, 60876 cycles with the write guard but no admission
   link array: PASS

head_bit15.sed gives the same two lines.
The run decode catches both.

signoff/etm_top.toml lists the bench as an extra bench, so sign-off's coverage and mutant checks run it beside the testbench's twelve runs.
Sign-off does not count an extra bench at a release, and its bench check runs only the testbench.
The script runs the bench in Verilator (``--assert``, with the clock gate model of scripts/icg_model.sv) on the RTL and on one copy of the RTL for each sed script in the folder of faults, all built side by side.
The bench must end BENCH PASS on the RTL and fail on every fault.
A fault that changes nothing in the RTL, a failed build and a run that does not end are reported as ``FAIL the check can't run``.

.. list-table::
   :header-rows: 1

   * - Fault in tests/cases/config_decode
     - Edit in etm_config.sv
     - Testbench's twelve runs
   * - chain_bit15.sed
     - word_chain compares address bits 14:9 with 7'b0001000, so 0x9000 to 0x91FF take the chain table
     - all pass
   * - head_bit15.sed
     - word_head compares bits 14:11, so 0x8800 to 0x8FFF take the group head table
     - all pass
   * - top_bit15.sed
     - word_top compares bits 14:8, so 0x8000 to 0x80FF take the top registers
     - config fails
   * - partition_bit15.sed
     - word_partition compares bits 14:10, so 0xA000 to 0xA3FF take the partition registers
     - config fails

.. code-block:: sh

   scripts/config_decode_check.sh
   scripts/config_decode_check.sh --rtl DIR --work DIR --cases DIR

.. code-block:: text

   $ scripts/config_decode_check.sh
   rtl: BENCH PASS, 2234 reads answered in 6 to 12 cycles, 570 credit words
   fault chain_bit15: caught: BENCH FAIL edge 2486: read of 1000 returned 19364b33, expected cb591f5d
   fault head_bit15: caught: BENCH FAIL edge 2358: read of 0800 returned fab65212, expected 9a83c385
   fault partition_bit15: caught: BENCH FAIL edge 2630: read of 2000 returned 00000133, expected 000000ba
   fault top_bit15: caught: BENCH FAIL edge 2292: read of 0000 returned 0000ad4c, expected 0000cd65
   config decode: PASS, the bench passes on rtl and catches 4 of 4 faults

There are two bad inputs.
In the first the RTL itself has a decode fault, tests/cases/config_decode_bad/table_without_chain.sed, which takes the chain table out of the table accesses, and the bench fails on it.
In the second the folder of faults is tests/cases/config_decode_bad. The bench catches two of its three faults, chain_moved.sed (the chain table at 0x1200) and table_without_chain.sed, but chain_same_function.sed writes the same compare with 7'd8, changes nothing that a port shows, and the bench passes on it.

.. code-block:: text

   $ mkdir -p build/checks/config_decode_bad && cp -r rtl build/checks/config_decode_bad/
   $ sed -i -f tests/cases/config_decode_bad/table_without_chain.sed build/checks/config_decode_bad/rtl/etm_config.sv
   $ scripts/config_decode_check.sh --rtl build/checks/config_decode_bad/rtl --work build/checks/config_decode_bad/run
   FAIL build/checks/config_decode_bad/rtl: the bench fails: BENCH FAIL edge 2484: read of 1000 returned 00000000, expected cb591f5d
   ...
   config decode: FAIL
   $ scripts/config_decode_check.sh --cases tests/cases/config_decode_bad --work build/checks/config_decode_bad/cases
   rtl: BENCH PASS, 2234 reads answered in 6 to 12 cycles, 570 credit words
   fault chain_moved: caught: BENCH FAIL edge 2484: read of 1000 returned 00000000, expected cb591f5d
   FAIL fault chain_same_function: not caught, the bench passes
   fault table_without_chain: caught: BENCH FAIL edge 2484: read of 1000 returned 00000000, expected cb591f5d
   config decode: FAIL

Flat timing
-----------

OpenSTA reads the top's netlist with the four partition instances linked to the partition's netlist, the top's SPEF and the partition's SPEF once for each instance (``read_spef -path u_partN``), and the mode's SDC (constraints/etm_top.func.sdc or etm_top.shift.sdc).
Each corner runs in a session of its own, as in sign-off, with the cell libraries of every flavour that the netlists use at that corner and the SRAMs' one typical view.
With both corners in one session, the fast corner took the slow corner's pin capacitances and the port budgets took one reference register for both, which moved hold by up to 1.6 ps against one corner alone on P8 and T20.
The kit's clock gates put the condition (ENA) + (!ENA * SE) on a falling CLK to GCLK arc, and with scan_en held at 1 OpenSTA then disables the gate's rising arc, which left 17,238 of the 30,290 registers on release 1.2's flat top without a rising clock in shift.
Each library with a clock gate is therefore read from a copy without that condition (flow/gate_libs.tcl), as sign-off reads it, and the check cannot run when a gate lacks that exact condition.
The check also fails when any register's clock pin gets no rising edge. A session of the same test on P17's partition in shift, with the kit's libraries read unchanged, found 3,116 of 5,973 registers unclocked, and none with the copies.
The script reports the worst setup and hold slack for each mode at SS and FF and writes the worst paths to build/checks/flat_timing.
It fails on negative slack, on a corner without a constrained path, and on any net whose driver is not fully annotated.
A driver without a load gets no parasitics and is only counted.

The top's SPEF is read before the partitions'.
In the other order OpenSTA leaves every net that crosses a partition boundary partly annotated.

Without SPEF the script stops, unless ``--estimate`` is given.
It then takes OpenROAD's placement parasitics (``estimate_parasitics -placement``) from each database, keeps the clocks ideal, and marks every result as an estimate.
With SPEF the clocks are propagated.

.. code-block:: sh

   scripts/flat_timing.sh --top build/etm_top/final.odb --partition build/etm_partition/final.odb \
     --top-spef build/etm_top/final.spef --partition-spef build/etm_partition/final.spef
   scripts/flat_timing.sh --top build/etm_top/4_place.odb --partition build/etm_partition/4_place.odb --estimate

A netlist can stand for a database, but it must come without tap and filler cells, which have no timing view.

The bad input is the partition's SPEF without its first net (tests/cases/flat_timing/drop_first_net.awk), read with the partition netlist that an estimate run leaves in build/checks/flat_timing.
The net is then missing in all four instances, and the unannotated count goes from 0 to 4.

.. code-block:: text

   $ mkdir -p build/checks/flat_timing_bad
   $ awk -f tests/cases/flat_timing/drop_first_net.awk build/checks/flat_timing/partition.placement.spef \
       > build/checks/flat_timing_bad/partition.spef
   dropped net _00000_
   $ scripts/flat_timing.sh --top build/etm_top/4_place.odb --partition build/checks/flat_timing/partition.v \
       --partition-spef build/checks/flat_timing_bad/partition.spef --estimate --modes func --work build/checks/flat_timing_bad/run
   flat timing, mode func at SS
   FAIL parasitics: 4 drivers unannotated, 0 partially annotated, first u_part0/u_config.request_write_reg/QN (see build/checks/flat_timing_bad/run/func.SS.annotation.rpt)
   ...
   flat timing, mode func at FF
   FAIL parasitics: 4 drivers unannotated, 0 partially annotated, first u_part0/u_config.request_write_reg/QN (see build/checks/flat_timing_bad/run/func.FF.annotation.rpt)
   ...
   flat timing: FAIL (estimate)

``--hold-ps`` asks a least hold slack at FF, the reserve that a metal-only fix keeps, and make asks +5 ps of it on release 1.2's fixed top.
Asked +20 ps on 1.1's top (T27's rebuild), whose hold at FF is +8.7 ps, the check fails::

   $ scripts/flat_timing.sh --top build/etm_top/final.odb --partition build/etm_partition/final.odb \
       --top-spef build/etm_top/final.spef --partition-spef build/etm_partition/final.spef --modes func --hold-ps 20
   FAIL func FF hold: worst slack 8.7 ps (at least +20.0)
   flat timing: FAIL

Reach of the metal-only fix
---------------------------

This check served release 1.2's fix and left main with the fix stage; it stands at commit 669c421.
eco/mcast_floor/reach.tcl reads setup at SS and hold at FF, with sign-off's parasitics, on every load of every net whose pin list release 1.2's fix changes, on 1.1's top and on the fixed top, in both modes (``make fix-reach``).
eco/mcast_floor/reach_table.py fails when a pin misses setup or keeps less than ``--hold-ps`` of hold at FF on the fix, when a pin timed on 1.1 is on no timed path on the fix, and when a table is missing or holds an unparsed line.
A pin that 1.1 does not time in that mode either, or that drives nothing after the fix, is listed and not judged.
Its first version read no slack from the report and failed on every pin (``FAIL reach: ... is on no timed path on the fix``).

SLVT share
----------

The script counts the standard cells of a netlist or database by flavour and requires that cells ending in _SL are at most 32% of them.
Taps, fillers, decaps and end caps carry no logic and are left out of the count, and so are the macros.
Given a top and ``--partition``, it also checks the top with each partition instance counted in full.

.. code-block:: sh

   python3 scripts/check_slvt_share.py build/etm_partition/4_place.odb build/etm_top/4_place.odb \
     --partition build/etm_partition/4_place.odb

A database needs OpenROAD's Python, and the script starts itself under ``openroad -python`` when it is run with plain Python.
tests/cases/slvt_share/slvt_heavy.v has four SLVT cells among ten logic cells and two taps.

.. code-block:: text

   $ python3 scripts/check_slvt_share.py tests/cases/slvt_share/slvt_heavy.v
   FAIL slvt_heavy (tests/cases/slvt_share/slvt_heavy.v): 4 SLVT of 10 cells, 40.0% (at most 32%), 2 taps, fillers and decaps left out

Clock tree
----------

The check loads the same netlists and parasitics as flat timing and runs four times: the partition alone from its clk pin, and the flat top from its clk pin, each at SS and at FF.
The sinks are every register clock pin and every SRAM clock pin.
Clock gates are stages of the tree, not sinks.
A sink's latency is taken midway between its early and late arrival, so that the 5% derates do not count as skew, and insertion takes the late arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition alone
     - Flat top
   * - insertion from the clock pin
     - at most 350 ps
     - at most 595 ps
   * - skew over the sinks of one clock
     - at most 80 ps
     - at most 100 ps
   * - port registers around the level's mean latency
     - within 45 ps
     - within 45 ps

Port registers are those on a timing path from a data input or to a data output.
Clocks, resets, scan_en, test_mode and the scan ports are not data ports.
The mean is taken over the level's own registers, without the SRAMs, as sign-off takes it.
At the top the partitions' transmit registers count as port registers, because they drive the top's tx ports.

The check first asks whether a tree exists.
A built tree drives no more than a cluster of sinks from one net, so a net driving more than 64 sinks means that clock tree synthesis has not run.
The check then prints N/A with that net and exits 3 without measuring.

.. code-block:: sh

   scripts/flat_timing.sh --clock-tree --top build/etm_top/final.odb --partition build/etm_partition/final.odb \
     --top-spef build/etm_top/final.spef --partition-spef build/etm_partition/final.spef

The placed databases have no tree, and that is the bad input.

.. code-block:: text

   $ scripts/flat_timing.sh --clock-tree --top build/etm_top/4_place.odb --partition build/etm_partition/4_place.odb --estimate
   N/A etm_partition SS: no clock tree, net clk drives 2749 sinks (a tree keeps at most 64 on one net)
   N/A etm_top SS: no clock tree, net u_part0/clk drives 2749 sinks (a tree keeps at most 64 on one net)
   clock tree: N/A, no clock tree (estimate)

To exercise the measurements before the flow has a tree, tests/cases/clock_tree/trial_tree.tcl builds one with stock settings on a copy of a placed level.
Its figures describe that trial, not the design.

.. code-block:: sh

   KIT_DIR=$FLOW_HOME/platforms/asap7 KIT_WITHDRAWN=fakeregfile_128x64 \
     TRIAL_SOURCE=build/etm_partition/4_place.odb TRIAL_SDC=constraints/etm_partition.flow.sdc \
     TRIAL_TARGET=build/checks/trial/etm_partition.tree.odb \
     openroad -no_init -no_splash -exit tests/cases/clock_tree/trial_tree.tcl

The same command with the top's database and flow SDC gives build/checks/trial/etm_top.tree.odb.
The trial tree of the partition misses both limits at SS and is a second bad input.

.. code-block:: text

   $ scripts/flat_timing.sh --clock-tree --top build/checks/trial/etm_top.tree.odb \
       --partition build/checks/trial/etm_partition.tree.odb --estimate --work build/checks/clock_tree_trial
   FAIL etm_partition clk SS insertion: 418.8 ps at u_store.g_bank[3].u_bank.u_macro/rclk (at most 350)
   FAIL etm_partition clk SS skew: 109.5 ps, u_queue_table.u_link_array.g_row[66].row[6]_reg/CLK to u_store.g_bank[3].u_bank.u_macro/rclk, 5825 sinks (at most 80)
   PASS etm_partition clk SS port registers: 389 within 45 ps of the mean 351.8 ps

Channels
--------

On the top's placed database the four etm_partition instances must be u_part0 to u_part3, stand from west to east in that order, and stand on the strip of tx_ port buffers at the core's south edge (at most 2 um above it).
The channel between two neighbours spans the gap between them over their common height.
It must be at most 12 um wide and overlap no standard cell, taps and fillers included.

.. code-block:: sh

   python3 scripts/check_channels.py build/etm_top/4_place.odb

The bad input is a copy of the placed top with u_part1 and u_part2 swapped, u_part3 moved 4 um east and one cell pulled into the first channel (tests/cases/channels/misplace_partitions.py).

.. code-block:: text

   $ openroad -python -no_splash -exit tests/cases/channels/misplace_partitions.py build/etm_top/4_place.odb \
       build/checks/channels/misplaced.odb
   $ python3 scripts/check_channels.py build/checks/channels/misplaced.odb
   FAIL order: u_part0 u_part2 u_part1 u_part3 from west to east
   FAIL channel u_part0-u_part2 cells: 1 standard cells, first _18364_
   FAIL channel u_part1-u_part3 width: 13.936 um (at most 12)
   channels: FAIL (3 checks)

Spare cells
-----------

The check reads a level's database and its plan (flow/LEVEL/spares.json) and works out the groups, their cells, their names and their anchors the same way flow/spares.tcl does.
A grid group's anchor is a point of the plan's grid over its box.
A strip group's anchor is the middle of its partition's span, partitions counted from west to east, at the height of the strip's spare rows.
The anchor of the time-of-day group is the centre of the registers whose clock pins trace back to tod_clk.
The check then holds the database to the plan as follows.

* Every planned spare exists, has its cell, is placed firm and stands with its centre within site_tolerance_um of its group's anchor, and no other cell is named spare_*.
* Gates, ties and each group's tie net are dont-touch. Every gate input and every flop's D is on its group's TIELO, and no gate or TIEHI output is connected.
* Each spare flop has SE on scan_en through the buffer tree, and CLK on its clock port (clk, or tod_clk in the time-of-day group) through buffers and inverters with no clock gate. QN drives scan inputs or the chain's scan output alone, and the flop is on a chain of its own clock.
* With ``--stage routed`` every spare flop is also dont-touch and hangs on a leaf of the tree, not on the port's net. With ``--stage placed`` no flop may be dont-touch yet, because the tree, the chain reordering and hold repair still rewire it.
* Every logic cell whose centre lies in one of the plan's distance boxes is within that box's max_um of a group's centre, the middle of the group's bounding box, in a straight line. Taps, fillers, end caps and the spares themselves are left out.

We run it with ``--stage placed`` on the placed database and with ``--stage routed`` from global routing on, since the flops become dont-touch only after the last hold repair.
The chains are those of SCAN_CHAINS, walked from scan_in[n] through buffers and inverters to each SI and on from QN to scan_out[n].
At the top these are the top's own chains 16 to 20, so a chain that runs through a partition is left to the scan shift simulation.
The check prints the planned counts, the worst site offset, each flop's leaf net with the distance to the leaf's driver, the length of every chain with its spare flops, and the worst distance in each box with its cell and nearest group.
A plan key, kind, contents or box that the check does not know stops it with ``FAIL the check can't run``, as does a database of another level.
It takes about 2 s on the partition.

.. code-block:: sh

   openroad -python -no_splash -exit scripts/check_spares.py build/etm_partition/4_place.odb --level etm_partition --stage placed
   openroad -python -no_splash -exit scripts/check_spares.py build/etm_partition/6_grt.odb --level etm_partition --stage routed

The bad input is a copy of the partition's database with one fault in each of eleven groups (tests/cases/spares/break_spares.py).
A NAND2 of g00 is moved 20 um north and a flop of g01 takes SE from test_mode.
g02's TIEHI and g09's tie net lose dont-touch, an inverter of g03 drives a logic net and a NOR2 input of g04 is left open.
g05's AND2 becomes an AND2x4, g06's XOR2 is only placed and g08's AOI22 is removed.
A flop of g07 leaves its chain, and a flop of g11 is clocked behind a clock gate.
The moved NAND2 also pulls g00's centre north, so that 77 cells in the core's south-west corner end up more than 25 um from every group.

.. code-block:: text

   $ openroad -python -no_splash -exit tests/cases/spares/break_spares.py build/etm_partition/4_place.odb \
       build/checks/spares/broken.odb
   $ openroad -python -no_splash -exit scripts/check_spares.py build/checks/spares/broken.odb --level etm_partition --stage placed
   etm_partition, placed: 12 groups, 180 gates and ties, 24 flops planned
   worst site offset 20.32 um, spare_g00_NAND2x1_1 from the anchor of g00 (at most 10)
   ...
   chain 3 (clk): 1489 flops, 5 spare
   4 of 4 chains hold spare flops
   box core: worst 26.60 um, output694 to g00 (at most 25)
   FAIL spares: spare_g05_AND2x2_0 is AND2x4_ASAP7_75t_L
   FAIL spares: spare_g06_XOR2x1_0 is PLACED, not FIRM
   FAIL spares: spare_g08_AOI22x1_0 is missing
   FAIL sites: spare_g00_NAND2x1_1 stands 20.32 um from its anchor (at most 10)
   FAIL ties: spare_g02_TIEHIx1_0 is not dont-touch
   FAIL ties: spare_g03_INVx1_0/Y drives _00000_
   FAIL ties: spare_g04_NOR2x1_0/B is on no net, not its group's TIELO
   FAIL ties: spare_g09_low is not dont-touch
   FAIL flops: spare_g01_SDFHx1_0/SE does not reach scan_en through buffers, reaches test_mode
   FAIL flops: spare_g07_SDFHx1_0/QN drives nothing
   FAIL flops: spare_g07_SDFHx1_0 is on no chain
   FAIL flops: spare_g11_SDFHx1_1/CLK does not reach clk through buffers and inverters, clock gate g_transmit\[0\].u_transmit.g_entry\[0\].u_gate.u_icg
   PASS chains: 4 chains traced
   FAIL distances: box core: 77 cells farther than 25 um from every group, worst output694 at 26.60 um from g00
   spares: FAIL (1 of 6 checks passed)

On a routed database the script adds two faults, since the flops are dont-touch there.
g10's first flop loses dont-touch and its second is moved onto the clk port's net.
There g07's flop drives its successor through a hold buffer, so the script only takes its SI off the predecessor's net. The trace of chain 3 stops at that net, and both of g07's flops, which lie beyond it, are reported off the chains.

.. code-block:: text

   FAIL flops: spare_g07_SDFHx1_0 is on no chain
   FAIL flops: spare_g07_SDFHx1_1 is on no chain
   FAIL flops: spare_g10_SDFHx1_0 is not dont-touch
   FAIL flops: spare_g10_SDFHx1_1/CLK is on clk, no leaf of the tree
   FAIL chains: chain 3: _02770_ reaches 0 scan inputs or ends after 1242 flops
   spares: FAIL (0 of 6 checks passed)

After a metal-only fix the check takes the fix's list of used spares with ``--used FILE``.
The list is a CSV with the header instance,pin,net and one row for each connected pin of each used spare, as the fix's edit step writes it to eco/used_spares.csv in its build folder.
A seventh check, used, then holds the listed spares to the list, and the other checks treat them as no longer spare:

* Every listed instance exists, is a planned spare and is dont-touch.
* Each of its signal pins is on the listed net, and a pin that the list does not give is open. No pin of a used spare may stay on a tie net.
* Every spare that is not listed passes the tie and flop checks above unchanged.
* Every tie net is dont-touch, those of the groups that the fix used included. The fix clears dont-touch on them to rewire and must set it again.

Cells, sites and distances are checked for all spares alike, because a metal-only fix moves no cell.
A list that is missing, unreadable, without that header, with an empty field or with a pin given twice stops the check with ``FAIL the check can't run``.
Without ``--used`` the check is the one of release 1.1.
On the partition's final database the committed script of 1.1 and this one print the same lines and both end with ``spares: PASS (6 of 6 checks passed)``.

.. code-block:: sh

   openroad -python -no_splash -exit scripts/check_spares.py build/etm_top_mcast_floor/final.odb --level etm_top --stage routed \
     --used build/etm_top_mcast_floor/eco/used_spares.csv

tests/cases/spares/use_spares.py rewires three spares of a database the way a fix does and writes its list.
g03's first NOR2 takes the two nearest logic nets and drives a new net eco_nor, g03's first NAND2 takes eco_nor and a third logic net and drives eco_nand, and g04's first inverter takes eco_nand and drives eco_inv.
The spares and their tie nets lose dont-touch for the edit and get it back afterwards.
The script writes this good copy as fixed.odb with fixed.used.csv, and one copy with a single fault for each of these cases:

* wrong_net.odb has the NAND2's B on another logic net than the listed one.
* input_tied.odb leaves the NOR2's B on the tie.
* unlisted_untied.odb moves A of g03's second NOR2, which is not listed, from the tie to a logic net.
* tie_touchable.odb leaves spare_g04_low without dont-touch.
* missing.odb has g04's inverter removed, while the list still gives it.

Two more lists go with the good copy.
not_spare.used.csv adds a logic cell, and malformed.used.csv has no net in its last row.
On the partition's final database the script takes 30 s, and the check takes about 3 s on each copy.

.. code-block:: text

   $ openroad -python -no_splash -exit tests/cases/spares/use_spares.py build/etm_partition/final.odb build/checks/spares_used/partition
   fixed: spare_g03_NOR2x1_0/A on _18069_
   ...
   $ openroad -python -no_splash -exit scripts/check_spares.py build/checks/spares_used/partition/fixed.odb \
       --level etm_partition --stage routed --used build/checks/spares_used/partition/fixed.used.csv
   ...
   PASS ties: gates and ties dont-touch, inputs on their group's TIELO, outputs open, 3 used spares excepted
   ...
   PASS used: 3 used spares dont-touch, with exactly their 8 listed pins on their nets
   spares: PASS (7 of 7 checks passed)

With the same list, each faulty copy fails on its fault alone.
The missing inverter also fails the spares check.

.. code-block:: text

   wrong_net.odb        FAIL used: spare_g03_NAND2x1_0/B is on _18018_, not _18060_
   input_tied.odb       FAIL used: spare_g03_NOR2x1_0/B is still on the tie net spare_g03_low
   unlisted_untied.odb  FAIL ties: spare_g03_NOR2x1_1/A is on _18069_, not its group's TIELO
   tie_touchable.odb    FAIL ties: spare_g04_low is not dont-touch
   missing.odb          FAIL spares: spare_g04_INVx1_0 is missing
                        FAIL used: spare_g04_INVx1_0 is missing
   not_spare.used.csv   FAIL used: _41016_ is no planned spare
   malformed.used.csv   FAIL the check can't run: build/checks/spares_used/partition/malformed.used.csv line 9:
                        ['spare_g04_INVx1_0', 'Y'] is not an instance, a pin and a net

The good copy also fails without ``--used``, in eight ties lines, and the unfixed final database fails with fixed.used.csv, in eight used lines, since its listed pins are still tied or open.

scripts/spare_table.py writes the spare-cell table of the hand-off from a level's final database as CSV, one row for each spare with its group, cell, lower-left corner in um, orientation and, for flops, the clock port and the leaf net, and exits 1 when the database holds no spare.
With ``--used FILE`` it adds a column used, which gives each listed spare's connected pins as the database has them (A=eco_nor;B=_18060_;Y=eco_nand) and is empty for every other spare.
A listed instance that is no spare in the table makes it exit 1.
Without ``--used`` the table has no such column, and on the partition's final database it is byte for byte the table of 1.1's script.

.. code-block:: sh

   openroad -python -no_splash -exit scripts/spare_table.py build/etm_partition/final.odb build/handoff/etm_partition/etm_partition.spares.csv \
     --level etm_partition
   openroad -python -no_splash -exit scripts/spare_table.py build/checks/spares_used/partition/fixed.odb \
     build/checks/spares_used/partition/fixed.spares.csv --level etm_partition --used build/checks/spares_used/partition/fixed.used.csv
