Power recovery of release 1.3
=============================

Release 1.2 drew 32.4 mW in a partition and 167.5 mW at the block on the bench's workload, and the SRAM clock pins alone were 19.4 mW of a partition (power_breakdown_r12.rst).
Release 1.3 clocks each SRAM pin through a gate of its own ("Crombec-ETM specification", sections "Levels and memories" and "Power").
This record covers its first builds from RTL: partition P17 and the tops T30 and T31.

Change
------

- RTL: each SRAM wrapper drives each clock pin through an etm_clock_gate with scan_en on its test enable. The store's write clock opens on the input register's valid and the prefetched slot's bank, its read clock on the pop of the registered head slot, and the top's SRAMs on registered supersets of their port enables.
- Flow: the clock tree stage takes each SRAM gate off the clock net before the tree is built, as it took the SRAM pins in 1.2, and puts it back as ICGx5_ASAP7_75t_SL beside its pin, fed from the net above the nearest register's leaf, where 1.2's macro buffer stood. In the top the tree hook moves the gate up to that net once the trunk is balanced.
- The RTL count of clock edges on the workload (scripts/sram_clock_count.sh) predicts 6.28 mW of SRAM a partition, against 24.67 mW in 1.2.

The locked bench passes at both levels, and coverage and mutants pass their bars.
The gates bring three survivors that 1.2 did not have, all in the store: the bank compare of a write clock enable stuck at 1, and ren_in stuck at 1 at the partition level, where the read gate shares its enable, and a bank's write_enable stuck at 1 at the top, which now writes only while a descriptor waits and so never over a slot in use on the bench's traffic.
The bench cannot be changed, so they are listed here and in the review.

Partition P17
-------------

At global route P17 read setup +10.0 ps and hold +8.3 ps at the flow's own estimate, as 1.2's P16 did (+10.0 and +8.6 ps), with no overflow.
The SRAM clock pins stayed where 1.2 had them (``make part-macro_clock``, sign-off's corners, the flow's extraction on the final layout)::

                        1.2 (P16)                 1.3 (P17)
   pin arrival at FF    144.2 to 153.9 ps         145.8 to 156.6 ps
   pin arrival at SS    230.4 to 240.7 ps         234.5 to 244.7 ps
   macro input hold FF  +8.7 ps worst             +9.5 ps worst
   gate enable          (no gate)                 setup +343.1 ps at SS, hold +76.9 ps at FF

The partition's sign-off run passed every check except the record, whose power figure no longer matches 1.2's row of runs/signoff.csv::

   figures: ... synth_cells=31738 ... cell_area_um2=5140.5 wire_length_um=1.9686e+05 power_mw=13.892 period_ns=1.111
            setup_slack_ns=0.018155 hold_slack_ns=0.006647 ...

=============================  ==========  ==========  =========
Partition (mW)                 1.2 (P16)   expected    1.3 (P17)
=============================  ==========  ==========  =========
SRAM clock pins                    19.353       0.967      0.949
SRAM allowance and leakage          5.316       5.316      5.316
cells                               7.737       7.737      7.616
power_mw                           32.418      14.020     13.892
=============================  ==========  ==========  =========

The expected figures are 1.2's cells with the edge count above.
Bank 0 takes most of the traffic, since the free list hands out the lowest slot, and its two pins draw 0.82 mW. Banks 1 and 2 draw 0.05 mW each, bank 3 0.03 mW.
The eight gates draw 0.012 mW in all.
IR drop fell from 0.665% to 0.553%.

Top T30 and T31
---------------

T30 reached global route with setup -5.5 ps at SS, on the tx_ready inputs of partition ports 0 and 1 alone. Timed with SS alone it read -3.3 ps, with +21.4 ps of hold at FF on the same pins::

   tx_ready[1] (in)                  560.00 after the reference register, at 403.1 ps
   tx_ready_1_buffer/Y (BUFx2 LVT)    30.93
   u_part0/tx_ready[1]               library setup 210.28
                                      -3.31   slack (VIOLATED)

Two things had moved against 1.2.
P17 puts two hold buffers behind tx_ready[1] and loads the pin with 3.6 fF against 2.7, which the partition's own budget allows.
And at SS the top's registers stood 12 ps later than in 1.2 against the partition pins, with the trunk balanced at FF as before. Its delay chains were mostly LVT BUFx4, which stretch more at SS than the partition's SLVT tree.

T31 takes an SLVT BUFx2 at each tx_ready pin (25 ps at SS for 1.8 ps less at FF) and builds the delay chains of SLVT buffers only.
At global route the top's mean arrival at SS fell from 376.6 to 363.1 ps, skew at SS from 96.1 to 82.0 ps, and setup rose to +16.4 ps (+13.9 ps on tx_ready[1] timed with SS alone, with +16.5 ps of hold at FF).

Routing left two hold paths at FF under the +5 ps reserve, +3.5 ps from a spare flop's QN into the next scan input and +4.7 ps on tx_ready[9], 13 to 18 ps under the global route's estimate.
The final stage now slows such paths by Vt swaps alone (FINAL_ECO_HOLD_MARGIN of the top): the tx_ready[9] buffer goes to LVT, the spare's launch leaf buffer to LVT and the capturing clock gate to SLVT, and no wire changes.

T31's sign-off with ``--record`` ended SIGNOFF PASS with 29 checks::

   figures: ... synth_cells=27578 die_area_um2=84068 cell_area_um2=5773.1 wire_length_um=3.9962e+05 power_mw=76.83
            setup_slack_ns=0.018682 hold_slack_ns=0.00595 ...

The top's six SRAMs draw 14.94 mW, as the edge count predicted, its own cells 6.32 mW (6.41 mW in 1.2) and the four partitions 55.57 mW.
IR drop fell from 1.938% to 0.837%.
Every project check of ``make checks`` passed on P17 and T31, the hand-off SDC and scan chain checks included: flat setup +18.7 ps at SS and hold +6.8 ps at FF in both modes, every register clocked in shift, clock skew 72.8 ps across the hierarchy and insertion 422.3 ps at SS, SLVT 3.3%.

Not done: the release run of one commit from an empty folder, and the further levers of the breakdown (deficit gates, hold and repair buffers, Vt), which the targets did not need.
