Power breakdown of release 1.2
==============================

Before any change for release 1.3 we measured where the power of 1.2 goes ("Crombec-ETM specification", section "Power").
The build is the release run of commit 669c421 (P16 and F5), with the sign-off runs that ``make release`` left in its build folder.
Sign-off's power check computed them at TT with TT.spef and the activity of the bench's workload run, which clocks clk at 1.112 ns for 6,918.9 ns.
We read each level's report.json, power/instances.tsv and the final database that the check read::

   openroad -python -no_splash -exit scripts/power_breakdown.py build/signoff/etm_partition \
     --odb build/etm_partition/final.odb --limits signoff/etm_partition.limits.toml
   openroad -python -no_splash -exit scripts/power_breakdown.py build/signoff/etm_top_mcast_floor \
     --odb build/etm_top_mcast_floor/final.odb --limits signoff/etm_top.limits.toml \
     --partition-run build/signoff/etm_partition

The runs took 6 s and 25 s on one thread.
The script stops with an error when an input is missing, a row of instances.tsv or a line of the activity does not parse, the database differs from the one the power check read, an instance fits no class, or the instances with the SRAM allowances and the partitions' own runs miss sign-off's total by more than 0.005 mW.
We made it fail on copies of the partition's run with one instance renamed in the database and the table (``cannot classify mystery_29837 (INVx1_ASAP7_75t_L)``), with one power field unparsed, with a row missing and without report.json, and on 6_grt.odb and the top without ``--partition-run``.
1.1's top (build/signoff/etm_top) gives the same tables within 0.002 mW, because the fix only rewires spares.

Sign-off's figures
------------------

=============  =========  =======
Figure (mW)    Partition  Top
=============  =========  =======
internal          24.720   20.923
switching          2.259    2.298
leakage            0.639    0.899
clock              3.408    2.275
sequential         3.303    2.301
combinational      1.027    1.836
macro             24.681  161.081
power_mw          32.418  167.494
=============  =========  =======

Internal, switching and leakage add up to instances.tsv alone (27.618 and 24.120 mW).
They leave out the allowance of power.macro_mw (4.8 and 13.7 mW) and, at the top, the four partitions at 32.418 mW each, which only the macro figure carries.
Clock, sequential, combinational and macro add up to power_mw, and each equals the script's own sum of its cells to 0.001 mW.

Macros
------

Each SRAM clock pin charges 1.345 pJ on every edge in the kit's Liberty (the same values as macro0.lib and macro1.lib of the power folder), whatever the enables, and the workload toggles every pin at 1.799e9 edges a second.

===================================  =================  ==========  =======  =========  ======
Instance                             Cell               Clock pins  Leakage  Allowance   Total
===================================  =================  ==========  =======  =========  ======
u_store.g_bank[0] (partition)        fakeregfile_64x64       4.838    0.129      1.200   6.178
u_store.g_bank[1] to [3]             fakeregfile_64x64       4.838    0.129      1.200   6.167
u_repl_queue                         fakeregfile_64x64       4.838    0.129      1.200   6.167
u_mcast_walker head banks and chain  fakeram_256x64          2.419    0.129      2.500   5.048
u_part0 to u_part3                   etm_partition                                      32.418
===================================  =================  ==========  =======  =========  ======

The split that the specification derives from the Liberty holds.
A 64x64 is 6.17 mW and a 256x64 5.05 mW, a partition 24.681 mW of SRAM and 7.737 mW of cells, and the top 31.407 mW of SRAM and 6.413 mW of its own cells, so the block is 130.13 mW of SRAM and 37.36 mW of cells.
The clock pins read 4.838 mW rather than 4.84 because the workload runs at 899.3 MHz, and bank 0 draws 0.011 mW more for its data pins.
Two premises differ.
The store's banks are read on 19.6% of cycles and written on 19.6%, and bank 0 takes 16.9% of each (banks 1 to 3 take 1.0, 1.0 and 0.6%).
At the top the chain table and the replication queue are idle, but the four head banks hold ce_in and we_in high for 4.8% of the run, one stretch of about 300 cycles.

Cell classes
------------

The script traces each clock pin back through buffers and inverters to an ICG or to the clock port, and names the other classes by the instance names that the flow gives (hold, repair, port and scan-enable buffers, spare groups, synthesis names).

============================  ===============  ============  =========  =======
Class                         Partition cells  Partition mW  Top cells   Top mW
============================  ===============  ============  =========  =======
SRAM macros (Liberty)                       4        19.881          6   17.707
SRAM allowance                              4         4.800          6   13.700
partitions (own run)                                                 4  129.674
clock buffers, free clock                 221         3.148        143    1.931
clock buffers below a gate                972         0.150        802    0.283
clock gates                               308         0.110        134    0.062
flip-flops behind a gate                 3112         0.116       4790    0.417
flip-flops on the free clock             2833         3.160       1564    1.843
hold buffers                             1345         0.029       5864    0.180
repair buffers                            960         0.304       3402    0.847
port buffers                              483         0.063       1209    0.247
scan-enable tree                          873         0.002       1365    0.003
spare cells                               204         0.027        369    0.043
tie cells and other logic               22779         0.629      19407    0.558
============================  ===============  ============  =========  =======

The largest shares of a partition are the SRAM clock pins (19.35 mW, 59.7%), the allowance (14.8%), the free clock's buffers (9.7%) and the flip-flops on it (9.7%).
Half the partition's flip-flops are behind gates and draw 0.116 mW, while the other half draw 3.160 mW and their leaf buffers 1.581 mW more.

RTL units
---------

Registers, gates and macros count by their names.
A clock buffer is split over the units of the sinks below it by their count, and any other cell goes evenly to the units of the registers, gates and macros that its outputs reach first through combinational cells (backwards to its input registers where it reaches none).
One tie cell at the top, driving crd_data[38], reaches no register and draws nothing.

===========================  ======  =========================  =======
Partition unit                   mW  Top unit                        mW
===========================  ======  =========================  =======
u_store                      25.002  u_part0 to u_part3         129.982
u_queue_table                 3.466  u_mcast_walker              26.389
u_ingress                     0.556  u_repl_queue                 6.447
u_free_list                   0.533  u_credit_gen                 1.948
g_port[0..3].u_scheduler      1.399  gen_steer[0..3].u_steer      1.782
u_config                      0.349  u_config                     0.368
g_transmit[0..3].u_transmit   0.775  u_fabric_rx                  0.330
partition's own registers     0.160  u_tod                        0.141
u_port_arbiter                0.110  spare cells                  0.094
spare cells and u_dequeue     0.070  u_core_reset, u_tod_reset    0.012
===========================  ======  =========================  =======

Levers
------

Each saving is taken from the breakdown on the same workload and period.

==================  =========  =======  =======  ==================================================
Lever               Partition  Top      Block    Derivation
==================  =========  =======  =======  ==================================================
SRAM clock gates       18.405   16.468   90.09   clock-pin power times (1 - enable duty) per pin
deficit gates           0.82             3.3     (0.579 + 0.319 leaf) x (1 - 0.072) - 32 gates
hold buffers          < 0.029  < 0.180  < 0.30   the whole class
repair buffers        < 0.047  < 0.251  < 0.44   their internal and leakage power
SLVT to LVT           < 0.07   < 0.06   < 0.34   SLVT leakage, 65 nW a BUFx12 against 6 nW
==================  =========  =======  =======  ==================================================

- SRAM clock gates take each pin's power times the fraction of cycles that the activity holds its port's enable high (ren_in, wen_in, ce_in). The partition keeps 0.948 mW of its 19.353 mW, eight gates at the level's mean of 0.36 uW cost 0.003 mW, and the macro buffers stay ahead of the gates. This is above the bound of 14.5 mW that two pins clocked on every cycle would leave. The top gives 16.468 mW rather than 16.9 because of the head banks' writes.
- The deficits are 544 flip-flops in 32 words of 17 bits. A word changes on 0.77 to 7.18% of cycles on average (its busiest bit's toggles against the sum of its bits'), so one gate a word saves 0.82 to 0.88 mW. The 0.050 mW of tree above their leaves is not counted, since it still reaches the gates.
- The queue table's count, head, tail and head_next (1,056 flip-flops) and the free map (256) are also on the free clock, and their bits toggle on under 0.4% of cycles on average. They draw 2.15 mW with their leaf buffers, more than the deficits, but they lie on the admission loop, which must not end on a gate, so we count no saving for them.
- Hold buffers draw 21 nW each at the partition. A chain of them ends on a scan input for 646 of 1,345 (4,311 of 5,864 at the top), and scan inputs do not toggle in func mode.
- Removing a repair buffer leaves its wire switching, so only its internal and leakage power is saved (of 0.304 and 0.847 mW).
- Cell leakage is 0.123 mW a partition and 0.126 mW at the top, of which the SLVT clock buffers of the trees take 0.076 and 0.060 mW. Vt is no lever here.

With the SRAM gates a partition draws 14.01 mW and the block 77.41 mW, and with the deficit gates about 13.19 and 74.1 mW, against 21.6 and 111.6 mW.

Caveats and what was not checked
--------------------------------

- Every figure rests on the kit's SRAM model, which charges each clock edge whatever the enables, and on the unicast workload. Multicast traffic is not measured.
- A gate's duty is the time that the enable is high in a run without cell delays, taken as the fraction of cycles with an edge. The buffers that the tree builder will put after the new gates are not estimated.
- Clock buffers are shared by sink count, not by pin capacitance. No timing was run, so the hold and repair figures are bounds, and the paths under 50 ps are not counted here.
